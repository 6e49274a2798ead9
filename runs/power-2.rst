Power run 2: release 2.3's column
=================================

This run builds release 2.3's column around four slices of run power-1: release 2.2's column RTL
(ECO 1 and ECO 2 as ordinary logic) synthesized from release 2.3's tree, placed, clocked and routed
afresh inside release 2.2's outline and pins, with the grid and placement changes of
doc/plan.rst (Release 2.3, Layout). ``make GRADE=900 SPARES=1 LP=1 column-gds`` built it,
``signoff run signoff/spm_column_lp.toml --record`` judged it, and the own checks ran with ``make
-k GRADE=900 SPARES=1 LP=1 column-floorplan-check scan-column reset4-column targets-column
clock-column flat-timing spares-column``.

The run has two layouts. The first (commit ``ee5b831``) drove each slice clock pin with a BUFx4 and
missed the flat check's own 5 ps tolerance on the slices' insertion in place (Clock budget, below).
The second, from commit ``263916b`` on, drives each slice clock pin with a BUFx2 beside the pin and
was built again from the tree onwards; the figures below are the second layout's unless a column
says otherwise.

.. image:: power-2.png
   :width: 240

Verdict
-------

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  power        4 of 4 items passed
           note: each spm_slice counts with the 19.28 mW of its own run
   PASS  levels       1 of 1 items passed
   PASS  goals        7 of 7 items passed
   PASS  faults       1 of 1 items passed
   SIGNOFF PASS spm_column_lp: 31 passed; not applicable: antenna, rebuilt, record

The frozen table holds outline, ports, pins and pin order to release 2.2's final column DEF. The
fault ``unfiltered_mode_sync`` (ECO 2's crossing with no filter) fails the bench, as in release
2.2. The crossings check finds the four mode synchronizers on the new entry for
``u_config.mode_hot_n*``.

Power
-----

``scripts/power_breakdown.py`` on run eco-2 (release 2.2) and this run, at TT under sign-off's
workload at 1.111 ns. Each slice is charged with its own run's power (29.03 mW in release 2.2,
19.28 mW in run power-1):

=============================  =========  =========  ============  =======  ==========
Group (mW)                     2.2        2.3        2.3, first    Saving   Estimate
=============================  =========  =========  ============  =======  ==========
Four slices                    116.13     77.14      77.14         38.99    38.24
Clock tree (top)               1.80       2.04       2.04          -0.24    0
Sequential (top)               4.24       4.26       4.26          -0.01    0
Combinational (top)            5.14       4.83       4.67          0.31     0
Total                          127.31     88.27      88.10         39.04    38.24
=============================  =========  =========  ============  =======  ==========

The goal is at most 101.8 mW. The plan's estimate for the column was 89.1 mW, with the top's
logic unchanged; the top's own logic came out 0.07 mW lower, with a larger clock tree (longer
insertion to the slices) and fewer repeaters. The second layout has 0.16 mW more combinational
power than the first: its slice pins arrive 1.6 to 1.9 ps later, and hold repair on the spine's
paths into the slices added cells (cell area 4,024.5 against 3,991.1 um2). The saving rests on the kit's SRAM views, which
charge every clock edge, and on the typical corner.

Timing and clock
----------------

==========================================  ================  =================  =================
Figure                                      eco-2             power-2            power-2, first
==========================================  ================  =================  =================
Setup at SS / hold at FF (sign-off)         +78.0 / +10.3 ps  +115.2 / +10.4 ps  +115.6 / +10.9 ps
Flat setup at SS / hold at FF               +58.6 / +10.4 ps  +98.1 / +3.8 ps    +98.1 / +6.3 ps
Flat insertion / skew, SS                   --                505.5 / 65.8 ps    495.5 / 57.3 ps
Insertion / skew with the slice budget, SS  468.8 / 73.3 ps   528.9 / 89.2 ps    526.1 / 84.6 ps
Slice pins off their budget, SS             --                0.8 to 4.4 ps      0.8 to 4.7 ps
Slice insertion in place off alone, SS      --                1.74 to 2.13 ps    5.25 to 5.56 ps
IR drop (limit 2.25%)                       1.93%             1.50%              1.48%
==========================================  ================  =================  =================

Clock budget
------------

The slice's pin insertion for the column's tree is 230.5 ps (258.03 - 27.52 ps, make clock-slice on
run power-1), against 223.4 ps in release 2.1. The flat check holds every slice pin to its budget,
the flat skew to 100 ps, and each slice's insertion in place to within 5 ps of the slice alone.

The first layout missed that tolerance: it read each slice's insertion in place 5.25 to 5.56 ps
earlier than alone at SS (1.1 to 1.3 ps at FF):

.. code-block:: text

   slice insertion in place off the slice alone, ps u_slice_0 (slow func)       5.38   <= 5.00  FAIL
   slice insertion in place off the slice alone, ps u_slice_2 (slow func)       5.56   <= 5.00  FAIL

The slice's root clock buffer stands about 40 um from its clock pin (release 2.1's stood 18 um
away), so the cell that drives the pin sets the root's input slew. Alone, the slice's SDC drives
the pin with a BUFx2 (``set_driving_cell``); in place a BUFx4 of the column's tree, about 5 um from
the pin, drove it, and the root switched faster. Four changes to the slice's clock entry were tried
first, each built through flat timing (the last in a scratch build folder), and each did worse:

===============================================  ============  ============  ==================
Clock entry                                      In place off  Slice window  Flat check
===============================================  ============  ============  ==================
First layout (BUFx4 at the pin, root 40 um in)   5.25 to 5.56  51.5 ps       fails the 5 ps
BUFx6f beside the pin inside the slice           13.2 (FF)     51.5 ps       pins 18 ps off, FF
Root moved to the pin after the tree             --            66.3 ps       flat skew 101.1 ps
Root moved halfway to the pin                    3.4 to 3.7    61.4 ps       pins 33 ps apart
Tree buffers at most 20 um apart, from the pin   1.3 to 1.6    64.9 ps       pin budget -1.6 ps
BUFx2 at the pin, in the column (second layout)  1.74 to 2.13  51.5 ps       passes
===============================================  ============  ============  ==================

The second layout leaves the slice as signed off in run power-1 and changes the column's side of
the pin: ``flow/spm_column/cts_post.tcl`` gives each slice pin's delay buffer the cell that the
slice's constraints drive the pin with, a BUFx2, for release 2.3 only. It stands beside the pin,
as the BUFx4 did, so the slice's root sees in place the slew it was timed with alone. One BUFx2 a
pin met the budget, as one BUFx4 did; the pins came within 0.8 to 4.4 ps of their budget (limit
11.4 ps). From the flat check (``build/g900lp/checks/flat/clock_budget.txt``):

.. code-block:: text

   SS (met)
     slice alone from its clock pin  224.5 to 276.0, mean 230.5, window 51.5
     top's own registers (5472)      439.7 to 465.4, mean 453.6, spread 25.7
     slice pin budget                223.1 +- 11.4

     slice           pin      off   sinks             window    limit    from pin     alone
     u_slice_0     227.2     +4.2    453.6 to  505.1    51.5     56.5       232.4     230.5   met
     u_slice_1     227.5     +4.4    454.1 to  505.5    51.5     56.5       232.6     230.5   met
     u_slice_2     224.0     +0.9    450.2 to  501.6    51.5     56.5       232.2     230.5   met
     u_slice_3     223.9     +0.8    450.1 to  501.6    51.5     56.5       232.3     230.5   met

     four pins matched within 3.6 (limit 48.5)
     flat insertion 505.5 (limit 600.0), skew 65.8 (limit 100.0)

At FF the slices read 0.79 to 0.97 ps off alone. The slice pins now arrive 1.6 to 1.9 ps later in
place than in the first layout, the flat skew rises from 57.3 to 65.8 ps, and the worst flat hold
at FF falls from +6.3 to +3.8 ps, on ``scan_in[11]`` into ``u_slice_2``'s request queue, a column
input port. The column's own sign-off, which reads the slices by their views, gives +10.4 ps as its
worst hold at FF.

Grid and band
-------------

The north-edge rails are fed at every M7 strap by M3 jumpers (14 on VDD, 13 on VSS, ``pdn.tcl``),
and cells stand on those two rows again (4 placed, 26 after repair and routing; 31 in the first layout). From sign-off's
``ir/VDD.voltage.csv``, the drop at the VDD rail's east end (x > 150 um):

=============================  ===============================  ===================
Figure                         Release 2.2 (eco-2)              Release 2.3
=============================  ===============================  ===================
East end of the north rail     1.49 mV (rows empty)             0.90 mV (0.88 first)
Worst on the north rows        1.49 mV                          1.89 mV (1.91 first)
Whole column, VDD              1.93%                            1.50% (1.48% first)
=============================  ===============================  ===================

Release 2.0, with cells there and the rail fed from its west end, dropped 12.5 mV at the east end
(run spare-2).

The half-density band along the M7 strap at x = 78.3 um (x 74 to 83 um, y 0 to 234 um) held no
cell in release 2.1, because the detailed placer took the partial blockage as a full one. Release
2.3 removes it ahead of detailed placement, so it steers the global placer alone. Logic cell area
in the band over its row area:

==========  ===========  ===========
Stage       Release 2.1  Release 2.3
==========  ===========  ===========
Placed      0%           11.45%
Routed      0%           13.32%
==========  ===========  ===========

With the rail-to-M7 stacks three cuts wide, global routing ended with 1 track of overflow on one
horizontal edge at (78.1, 215.5) um, beside the M7 strap, with free tracks (2 tracks on 2 edges,
M4 and M6, in the first layout), and detailed routing with no violation. The second layout is
placed as the first (same placement), so the placed figures are the same.

Spares
------

.. code-block:: text

   SPARE CHECK PASS: 52 groups, 624 spare cells, 77.33 um2, worst distance 18.6 um (limit 20),
     to an unused spare 18.6 um (limit 20)
   dff          52  18.4 (_19336_)

Five groups stand beside the ring node and two above the upper slices. A model on release 2.1's
placement (the new flops at their sites) put the ring node's worst distance to an unused spare
flop at 15.9 um after a fix that takes ECO 2's spares, and 17.0 um if it also takes the nearest new
group; a fix that takes any one further group leaves 42.7 um. That is a model, not a layout.

Own checks
----------

The top's floorplan, scan shift through the 21 chains (18,980 flops) on the placed and final
netlists, the four-state reset at 1.111 ns on the synthesized, placed and final netlists (20
STATUS reads), the targets, the clock checks with the slice budget and the spare check passed.
Flat timing passed every item on the second layout, the slice tolerance included (1.74 to 2.13 ps
at SS); on the first it passed every item but that one. The trace comparison (12 of 12 runs equal)
and the gate clock test passed on release 2.3's RTL.

Extra DRC draws
---------------

Three more draws of the column's windows (``signoff run signoff/spm_column_lp.toml --only drc
--seed N -j 2``), side by side, on each layout (the second layout's beside its own checks and the
release run):

=======  ====  ==========  =====================================  ======
Layout   Seed  Violations  Markers of stock rules, not judged     Time
=======  ====  ==========  =====================================  ======
second   2     0           63,799 in 13 rules, 87 of 432 windows  1,883 s
second   3     0           60,736 in 13 rules, 87 of 432 windows  1,840 s
second   4     0           63,125 in 14 rules, 87 of 432 windows  1,885 s
first    2     0           64,746 in 13 rules, 87 of 432 windows  1,972 s
first    3     0           61,819 in 13 rules, 87 of 432 windows  2,009 s
first    4     0           64,193 in 14 rules, 87 of 432 windows  1,999 s
=======  ====  ==========  =====================================  ======

Not checked
-----------

- The DRC deck judges sign-off's sample of windows and the draws above, not the whole die; no
  abutment DRC with the processing-element column was run.
- The north rows' drop with the clock root on them is an estimate from the grid's resistances; no
  root buffer stands there in this layout.
