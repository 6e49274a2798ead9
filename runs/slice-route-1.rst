Slice route 1
=============

This run takes the placed bank slice through the clock tree, hold repair at
the slow and fast corners, routing on M2 to M6, fill, GDS and the views for
the column, and then through a whole sign-off run. Every stage runs from the
database of the stage before it (``slice-cts``, ``slice-route``,
``slice-final``, ``slice-views``).

Placement now repairs at the slow and the fast corner as well, so it was run
again. Its setup slack at SS came out at +119.7 ps, against +151.6 ps from
the placement that repaired the slow corner alone.

.. image:: slice-route-1.png
   :width: 300

Clock tree
----------

The tree is built from the slice's clock pin with a skew bound of 30 ps and
clock wires estimated as M5. The six SRAM clock pins are taken off the clock
net before the tree. Afterwards each gets a buffer of the same cell as the
nearest leaf driver, fed from that driver's input, so that it is clocked at
the depth of the flops around it.

Our first try took the nearest leaf of any kind, and two banks ended up on
branches behind the clock gates of the disambiguation queue. Those banks would
only have been clocked while one queue entry was enabled. The hook now takes
only leaves whose path up to the clock pin passes through buffers alone.

After the tree the constraints are read again, so that the port delays count
from the registers' mean arrival, and setup and hold are repaired at both
corners with a hold margin of 15 ps. Hold repair added 1,703 buffers after the
tree and 295 more at global route. Most of them sit on scan paths (QN straight
to SI) and on the SRAM inputs, which need 50 ps of hold.

The final report of the flow gives these arrivals, midway between early and
late, at the 3,360 flops and six SRAM clock pins:

.. code-block:: text

   slow  clock at 3366 sinks: 201.7 to 235.2 ps, mean 208.1, window 33.5; SRAM pins 223.4 to 235.2
   fast  clock at 3366 sinks: 104.4 to 125.1 ps, mean 110.8, window 20.8; SRAM pins 118.3 to 125.1

The insertion is about 12 ps under the 220 ps in the plan and the window is
half of the 70 ps allowed. The SRAMs sit at the late end of the window, up to
27 ps after the mean of the flops.

Detailed route
--------------

Global routing ended without overflow, but detailed routing stopped with 328
violations, all of them within 0.1 um of the tag table's west edge (M4
spacing, shorts and end-of-line keep-outs, and a few on M5). The tag table's
M4 obstruction stops 0.1 um short of its edge, where the banks' covers the
whole macro. The router used that strip to drop vias from M5 onto the table's
pins, and those vias crowded the table's own M4 supply bars, which start
0.048 um from the edge.

We put an M5 routing blockage over a 0.2 um strip along the table's west edge
before global routing, so that its pins are reached on M4 from the west, as
the banks' pins are. Detailed routing then closed with no violations. The
blockage is removed again before the final DEF is written. It costs some
setup at global route (the table's nets detour on a crowded M4), but the
extracted result still has 134 ps to spare. The router's messages for both
tries are in ``tools/logs/slice-route-1.txt``.

Results
-------

Setup is at SS, hold at SS and FF. The first four rows are the flow's own
estimates, the last is sign-off's extraction. Area is that of the standard
cells without taps, fill and decap cells.

==============================  =========  =====  =======  =======  ========  =====  ======  =========
Stage                           Setup WNS  TNS    Hold SS  Hold FF  Overflow  DRC    Cells   Area um2
==============================  =========  =====  =======  =======  ========  =====  ======  =========
Placed                          +119.7     0      +19.8    +5.1     --        --     11,964  2,122.8
Tree and repair                 +11.0      0      +38.7    +14.9    --        --     13,907  2,305.1
Global route, no blockage       +165.7     0      +45.0    +15.0    0         328    14,201  2,339.9
Global route, M5 blockage       +115.3     0      +45.1    +15.0    0         0      14,202  2,337.5
Final, extracted                +133.9     0      +40.6    +11.5    0         0      14,202  2,337.5
Sign-off                        +139.6     0      +38.5    +10.8    --        0      14,202  2,337.5
==============================  =========  =====  =======  =======  ========  =====  ======  =========

All slacks are in ps. The setup slack after the tree is that of a path into
the tag table's write data, which carried hold buffers at the time. Repair at
global route recovered it. The DRC column of the two global-route rows gives the
count that detailed routing left on that route. At sign-off, hold at TT is
+22.1 ps and shift mode has the same hold slacks as func.

==============================  ======================================
Figure                          Value
==============================  ======================================
Hold buffers                    1,998 cells, 160.0 um2 (6.8% of area)
SLVT cells                      11 (0.1%)
Clock latency at SS (mean)      207 ps
Clock skew at the registers     19 ps
Port register skew              12 ps
Clock slew at the registers     26.7 ps
Static IR drop                  0.48%
Power                           25.9 mW, 22.1 mW of it in the SRAMs
==============================  ======================================

Sign-off
--------

Every check on the layout passed: placement, grid, LVS, equivalence, routing,
macros, DRC, IR drop, power, slack, corners, clocks, electrical and the
constraint checks. The verdict was still FAIL:

.. code-block:: text

   FAIL  bench        13 of 14 items passed, 340 s
           fail run/test=reset_ring: BENCH FAIL, after: ERROR cycle 6799: first header after a ring reset taken in ring cycle 4, expected the third
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for spm_slice: run once with --record, and commit it
   SIGNOFF FAIL spm_slice (not signed off): 23 passed; failed: bench, coverage, mutants, gatesim, record

The column bench's ring-reset test fails in the ring, which lies outside the
slice, and the same test fails in coverage, mutants and gate-level
simulation. Those four rows stand in ``signoff/pending``. The record check
failed only because this was the first run of the slice. A second run with
``--record`` wrote the figures to ``runs/signoff.csv``, and a third on the
layout rebuilt from the final scripts (the same DEF, netlist and views)
gave:

.. code-block:: text

   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF OPEN spm_slice (not signed off): 24 passed; open: bench, coverage, mutants, gatesim

Open and unchecked
------------------

- The DRC deck ran on 36 of the die's 84 windows.
- Paths into and out of the SRAMs are estimates, since their views are
  typical only.
- Sign-off does not hold the slice's Liberty views to its layout, and the
  column has not yet been timed flat with the routed slice.
- The check that exactly six SRAM clock pins leave the clock net before the
  tree has not yet been seen to fail.
