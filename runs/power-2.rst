Power run 2: release 2.3's column
=================================

This run builds release 2.3's column around four slices of run power-1: release 2.2's column RTL
(ECO 1 and ECO 2 as ordinary logic) synthesized from release 2.3's tree, placed, clocked and routed
afresh inside release 2.2's outline and pins, with the grid and placement changes of
doc/plan.rst (Release 2.3, Layout). ``make GRADE=900 SPARES=1 LP=1 column-gds`` built it,
``signoff run signoff/spm_column_lp.toml --record`` judged it, and the own checks ran with ``make
-k GRADE=900 SPARES=1 LP=1 column-floorplan-check scan-column reset4-column targets-column
clock-column flat-timing spares-column``.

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

=============================  =========  =========  =======  ==========
Group (mW)                     2.2        2.3        Saving   Estimate
=============================  =========  =========  =======  ==========
Four slices                    116.13     77.14      38.99    38.24
Clock tree (top)               1.80       2.04       -0.24    0
Sequential (top)               4.24       4.26       -0.01    0
Combinational (top)            5.14       4.67       0.47     0
Total                          127.31     88.10      39.21    38.24
=============================  =========  =========  =======  ==========

The goal is at most 101.8 mW. The plan's estimate for the column was 89.1 mW, with the top's
logic unchanged; the top's own logic came out 0.24 mW lower, with a larger clock tree (longer
insertion to the slices) and fewer repeaters. The saving rests on the kit's SRAM views, which
charge every clock edge, and on the typical corner.

Timing and clock
----------------

==========================================  ===================  ===================
Figure                                      eco-2                power-2
==========================================  ===================  ===================
Setup at SS / hold at FF (sign-off)         +78.0 / +10.3 ps     +115.6 / +10.9 ps
Flat setup at SS / hold at FF               +58.6 / +10.4 ps     +98.1 / +6.3 ps
Flat insertion / skew, SS                   --                   495.5 / 57.3 ps
Insertion / skew with the slice budget, SS  468.8 / 73.3 ps      526.1 / 84.6 ps
Slice pins off their budget, SS             --                   0.8 to 4.7 ps
IR drop (limit 2.25%)                       1.93%                1.48%
==========================================  ===================  ===================

Clock budget
------------

The slice's pin insertion for the column's tree is 230.5 ps (258.03 - 27.52 ps, make clock-slice on
run power-1), against 223.4 ps in release 2.1. The flat check holds every slice pin to its budget
and the flat skew to 100 ps, but it reads each slice's insertion in place 5.25 to 5.56 ps earlier
than alone at SS, over its own tolerance of 5 ps (1.1 to 1.3 ps at FF):

.. code-block:: text

   slice insertion in place off the slice alone, ps u_slice_0 (slow func)       5.38   <= 5.00  FAIL
   slice insertion in place off the slice alone, ps u_slice_2 (slow func)       5.56   <= 5.00  FAIL

The slice's root clock buffer stands about 40 um from its clock pin (release 2.1's stood 18 um
away), so the pin's driver sees that wire and the root's input slew. Alone, the slice's SDC drives
the pin with a BUFx2; in place the top's tree drives it, and the root switches faster. Four other
layouts were tried on this slice and column, each built through flat timing (the last in a scratch
build folder, with ``-distance_between_buffers 20`` given to the slice's tree builder):

===============================================  ============  ============  ==================
Slice clock entry                                In place off  Slice window  Flat check
===============================================  ============  ============  ==================
As built (root 40 um from the pin)               5.25 to 5.56  51.5 ps       fails the 5 ps
BUFx6f beside the pin, tree unchanged            13.2 (FF)     51.5 ps       pins 18 ps off, FF
Root moved to the pin after the tree             --            66.3 ps       flat skew 101.1 ps
Root moved halfway to the pin                    3.4 to 3.7    61.4 ps       pins 33 ps apart
Tree buffers at most 20 um apart, from the pin   1.3 to 1.6    64.9 ps       pin budget -1.6 ps
===============================================  ============  ============  ==================

A tree that buffers the pin's wire itself matches alone and in place, but its SRAM pins come
later, the slice window grows to 64.9 ps, and with the top's spread of 38.3 ps the skew limit
leaves the slice pins no budget at all. The layout as built is kept: it meets every limit of the
specification and misses only the flat check's own tolerance, by 0.56 ps at worst. The miss stays
open (README, What is open).

Grid and band
-------------

The north-edge rails are fed at every M7 strap by M3 jumpers (14 on VDD, 13 on VSS, ``pdn.tcl``),
and cells stand on those two rows again (4 placed, 31 after repair and routing). From sign-off's
``ir/VDD.voltage.csv``, the drop at the VDD rail's east end (x > 150 um):

=============================  ===============================  ===================
Figure                         Release 2.2 (eco-2)              Release 2.3
=============================  ===============================  ===================
East end of the north rail     1.49 mV (rows empty)             0.88 mV
Worst on the north rows        1.49 mV                          1.91 mV
Whole column, VDD              1.93%                            1.48%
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
Routed      0%           13.16%
==========  ===========  ===========

With the rail-to-M7 stacks three cuts wide, global routing ended with 2 tracks of overflow on 2
edges (M4 and M6), each with free tracks, and detailed routing with no violation.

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
Flat timing passed every item but the slice tolerance above. The trace comparison (12 of 12 runs
equal) and the gate clock test passed on release 2.3's RTL.

Extra DRC draws
---------------

Three more draws of the column's windows (``signoff run signoff/spm_column_lp.toml --only drc
--seed N -j 2``), side by side and beside the release run:

=======  ====  ==========  =====================================  ======
Level    Seed  Violations  Markers of stock rules, not judged     Time
=======  ====  ==========  =====================================  ======
column   2     0           64,746 in 13 rules, 87 of 432 windows  1,972 s
column   3     0           61,819 in 13 rules, 87 of 432 windows  2,009 s
column   4     0           64,193 in 14 rules, 87 of 432 windows  1,999 s
=======  ====  ==========  =====================================  ======

Not checked
-----------

- The DRC deck judges sign-off's sample of windows and the draws above, not the whole die; no
  abutment DRC with the processing-element column was run.
- The north rows' drop with the clock root on them is an estimate from the grid's resistances; no
  root buffer stands there in this layout.
