Narrow run 1: release 3.0's slice
=================================

This run builds the slice of release 3.0, the narrow column: release 2.3's RTL and netlist
(``make change-tree`` and synthesis give release 2.3's netlist bit for bit) in the outline that a
column 126.5 um wide leaves it (doc/plan.rst, Release 3.0). ``make GRADE=900 SPARES=1 LP=1
NARROW=1 slice-final slice-views clock-slice`` took it from synthesis to GDS and views, ``signoff
run signoff/spm_slice_narrow.toml --record`` judged it, and the own checks ran with ``make -k ...
scan-slice reset4-slice targets-slice spares-slice slice-floorplan-check``. The slice was laid out
three times before it met every target, and the record keeps all three.

.. image:: narrow-1.png
   :width: 200

Verdict
-------

.. code-block:: text

   PASS  frozen       2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  power        3 of 3 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        3 of 3 items passed
   PASS  faults       1 of 1 items passed
   SIGNOFF PASS spm_slice_narrow: 30 passed; not applicable: antenna, rebuilt, levels, record

The frozen table holds the ports and their order along the spine-facing edge to release 2.3's
final slice DEF, across the two outlines. The goals are the width that the column leaves (at most
45.214 um), the plan's outline (at most 7,079 um2) and the power (at most 23.2 mW). The fault
``late_gate_enable`` fails the bench, as it must.

Layouts
-------

=============================  ===============  ===============  ===============
Figure                         first            second           third (final)
=============================  ===============  ===============  ===============
Core (um)                      44.118 x 154.98  44.118 x 154.98  44.118 x 155.52
Utilization at the floorplan   54.10% (fail)    54.10% (fail)    53.91%
SRAM clock gates hang on       leaf input       one level up     one level up
Clock window in the slice, SS  54.1 ps          43.4 ps          29.2 ps
Latest sink from the pin, SS   336.1 ps         324.2 ps         321.0 ps
Setup at SS (sign-off)         +84.5 ps         +87.9 ps         +49.3 ps
Hold at FF (sign-off)          +12.9 ps         +12.8 ps         +13.1 ps
Power at TT                    19.44 mW         19.43 mW         19.40 mW
=============================  ===============  ===============  ===============

The first layout put the SRAM clock gates where release 2.3 has them, on the input of the
nearest ungated leaf buffer. A gate takes about 35 ps more than a leaf buffer, so the SRAM pins
were the slice's latest sinks and set its window (54.1 ps, against 51.5 ps in release 2.3), which
leaves the column little of the 100 ps skew limit. In the second each gate hangs one level higher,
on the input of the buffer that drives that leaf (``flow/spm_slice/cts_post.tcl``).

The targets check then failed the first two layouts on the utilization at the floorplan, 54.10%
against 54%. The outline was sized from the netlist at 54% (574 rows, 53.98%), and the floorplan's
own timing repair added 34 buffers (8.5 um2) after that count. The third layout sizes the outline at
53.8%, which gives 576 rows and a die of 45.198 x 156.6 um, and starts at 53.91% with those
buffers. Its placement differs, and its worst path (``cfg_clear`` into an input queue's clock gate
enable) keeps +49.3 ps.

The spare step stopped twice at global placement before the first layout. The plan's site at
(30, 4) um fell in the tag table's halo, and it moved to (32.5, 4). With the plan's 19 groups a
cell that the global placer had left over the inner banks lay 21.3 um from a spare, so the channel
in front of the outer banks got five groups 20 um apart and the band's column moved to x = 11 um.

Clock
-----

The root clock buffer (a BUFx4) stands 1 um inside the clock pin, placed ahead of the tree, and the
tree is built from its output. From ``make clock-slice`` (third layout):

==========================================  ==============  ==============
Figure at SS                                power-1 (2.3)   narrow-1
==========================================  ==============  ==============
Clock entry, pin to the root's input        27.52 ps        3.00 ps
Mean insertion of flops and SRAM pins       258.03 ps       299.43 ps
Insertion for the column (mean less entry)  230.5 ps        296.4 ps
Earliest to latest sink                     252.0 to 303.5  291.8 to 321.0
Window                                      51.5 ps         29.2 ps
Window at FF                                --              23.1 ps
==========================================  ==============  ==============

The insertion is 66 ps longer than release 2.3's from the root: the root buffer itself takes about
35 ps with its wire to the tree's first buffer, and the slice is 40 um taller. The column's tree
takes that into account (``GRADE_SLICE_SINK_INSERTION_900n = 296.4`` in ``flow/grades.mk``). The
clock entry no longer depends on the cell that drives the pin. Run narrow-2 measures the slice in
place against the slice alone.

Area, grid and power
--------------------

==========================  ==============  ==============
Figure                      power-1 (2.3)   narrow-1
==========================  ==============  ==============
Die                         61.02 x 116.10  45.198 x 156.6
Die area                    7,084.4 um2     7,078.0 um2
Standard cells              2,360.6 um2     2,393.1 um2
Hold buffers                7.2%            8.15% (limit 10%)
SLVT cells                  0.3%            0.27% (limit 28%)
Static IR drop              0.42%           0.444% (limit 0.75%)
Power at TT                 19.28 mW        19.40 mW (goal 23.2)
Wire length                 87,898 um       98,864 um
==========================  ==============  ==============

The power is under sign-off's workload, the slice bench's, which accesses bank 0 alone. At one
bank operation every cycle the bound is about 21.8 mW, as in release 2.3.

Own checks
----------

.. code-block:: text

   SCAN SHIFT PASS: 4 chains, 2546 cycles                      (placed and final netlists)
   RESET4 PASS: 516 cycles, 4 pairs                            (synthesized, placed, final)
   utilization at the floorplan, %                                 53.91   <= 54.00  pass
   hold buffer area, % of standard-cell area                        8.15   < 10.00  pass
   SPARE CHECK PASS: 21 groups, 252 spare cells, 35.82 um2, worst distance 19.2 um (limit 20),
     to an unused spare 19.2 um (limit 20)
   die 45.198 x 156.600 um, width limit 45.214 um
   narrowest channel between macros side by side 6.760 um (at least 6.48)
   pin order north to south: 288 pins against tests/cases/slice_pin_order.txt
   floorplan check: passed

The floorplan check was seen to fail on an outline 1 um too wide: the placed DEF with its die
widened from 45.198 to 46.198 um gave ``FAIL: die is 46.198 um wide, over 45.214 um``.

Extra DRC draws
---------------

Three more draws of the slice's windows (``signoff run signoff/spm_slice_narrow.toml --only drc
--seed N -j 1``), side by side:

=======  ====  ==========  ====================================  ======
Level    Seed  Violations  Markers of stock rules, not judged    Time
=======  ====  ==========  ====================================  ======
slice    2     0           18,118 in 12 rules, 36 of 80 windows  922 s
slice    3     0           16,932 in 11 rules, 36 of 80 windows  868 s
slice    4     0           17,375 in 11 rules, 36 of 80 windows  935 s
=======  ====  ==========  ====================================  ======

Not checked
-----------

- The DRC deck judges sign-off's sample of windows and the three draws above, not the whole die.
- Power and the paths through an SRAM rest on the kit's typical-only SRAM views, with the
  specification's fixed active power per macro, so they are estimates.
