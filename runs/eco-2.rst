ECO 2: the applied mode at STATUS [7:6] from release 2.1's spares
=================================================================

This run made ECO 2 on release 2.1's routed column: the core's one-hot copy of its applied mode,
four synchronizers, the filter and ``applied_mode`` in the ring node, and the STATUS read of
[7:6], all from release 2.1's spare cells (doc/plan.rst, ECO 2). The stage (``make
column-eco2-gds GRADE=900 SPARES=1 ECO_LEVEL=2``) reads release 2.1's ``6_final.odb``, wires 49
spares by name, routes the touched nets again on M2 to M4, and hands the database to the flow's
own final stage and GDS merge as flow variant ``eco2``, with release 2.1's slice views and GDS. It
ran at 8 threads in 20 s from an empty work folder, and two runs gave the same DEF and netlist.
The slices were not touched.

.. image:: eco-2.png
   :width: 320

The picture shows the column with its routing left out. Each group whose spares the fix uses is
marked by a small hatched box: four beside the mode register below the north strip, eight down
the spine for the crossing's repeaters, and ten by the ring node at the spine's south end. The
hatched band down the spine's middle is release 2.1's placement blockage along the M7 strap.

Change
------

.. code-block:: text

   start: release 2.1's column, 49 spares in 22 groups checked tied and open
   14 SDFHx1, 10 BUFx4 (2 taps, 8 repeaters), 9 INVx2, 6 NAND2x1, 3 XOR2x2, 6 AO22x2, 1 OAI21x1
   before: worst setup at SS 66.8 ps, hold at FF 10.4 ps   (flow's extraction)
   nets routed again: 84, router violations left: 0
   wiring faults: 0
   after: worst setup at SS 66.4 ps, hold at FF 10.4 ps

The first stage run gave the whole design one layer range (M2 to M5); the detailed router then
routed anew the 3,949 nets with wire above M5, and sign-off's frozen check failed on M6, M7, V5
and V6 with 95 nets rerouted (ECO 2 review, row 9). The second gave the range to the touched nets
alone, and the crossing's M5 wires pushed four neighbours' jogs up to M6 and M7. The third, kept,
routes the touched nets on M2 to M4: detailed routing went from 14 to 3, 1 and 0 violations.

Sign-off
--------

``signoff run signoff/spm_column_eco2.toml --record`` on the final layout ended in **SIGNOFF PASS
spm_column_eco2: 31 passed** (antenna, rebuilt and record not applicable), and wrote its figures
to ``runs/signoff.csv``. A run before it failed rtl and mutants, because sign-off's RTL reader does
not take ``$onehot``; the patch now writes the test out (the layout and its netlist did not change).

.. code-block:: text

   PASS  frozen       13 of 13 items passed
   PASS  equiv        6 of 6 items passed     (5540 of 5540 registers' next states)
   PASS  rtl          6 of 6 items passed     (5540 of 5540 registers' next states)
   PASS  crossings    6 of 6 items passed     (synchroniser/spare_g44_dff_0: 4 crossings)
   PASS  mutants      2 of 2 items passed     (26 of 30, 18 of 20)
   PASS  faults       1 of 1 items passed     (unfiltered_mode_sync caught by test=ring)
   PASS  drc          3 of 3 items passed     (87 of 432 windows)
   PASS  goals        11 of 11 items passed   (nets_rerouted 90, at most 94)
   SIGNOFF PASS spm_column_eco2: 31 passed; not applicable: antenna, rebuilt, record

Frozen against release 2.1's final DEF:

============================  =====  =====
Figure                        goal   eco-2
============================  =====  =====
cells_added                   0      0
cells_removed                 0      0
cells_resized                 0      0
cells_moved                   0      0
nets_rerouted                 <= 94  90
base layers, ports, pins      kept   kept
M6 to M9, V5 to V8            kept   0 changes
============================  =====  =====

Of the 90 nets, 84 are the plan's (13 existing signal and clock nets, 22 tie nets, 49 new) and 6
are neighbours that the router moved aside on M2 to M4.

Figures against release 2.1
---------------------------

===================================================  =============  ================
Figure                                               release 2.1    release 2.2
===================================================  =============  ================
Slice setup / hold (unchanged layout)                +63.6 / +12.8  +63.6 / +12.8
Column setup at SS / hold at FF                      +78.3 / +10.3  +78.0 / +10.3
Flat setup / hold                                    +58.6 / +10.4  +58.6 / +10.4
Flat skew, SS / FF                                   56.0 / 42.9    56.0 / 42.9
Crossing slack, H_i to S1_i at SS (bound 1,111 ps)   none           +864.8 to +900.2
Worst endpoint of a path from the mode register, SS  none           +158.8
Least hold of the new flops, FF (S1_3 to S2_3)       none           +14.8
Hold buffers / SLVT (2.2: the used spares as cells)  4.52 / 4.41%   4.51 / 4.58%
Power at TT, workload at 1.111 ns                    127.55 mW      127.31 mW
Static IR drop VDD / VSS                             1.90 / 1.93%   1.90 / 1.93%
Nets routed again                                    none           90
GDS layers whose shapes differ                       none           8
===================================================  =============  ================

Setup and hold are sign-off's, in ps, with the column's slice views; flat figures are the own
check's (``make flat-timing-eco2 GRADE=900 SPARES=1 ECO_LEVEL=2``, both netlists, budget met at all
four slices). The crossing's four paths arrive 170.8 to 206.2 ps after the core flop's clock pin.
Release 2.1's worst endpoint of a path from the mode register was not at that endpoint (+164.3 ps
from ``p0_req_valid`` there); the taps cost the mode register's own paths 22.7 ps in the plan's
what-if and 24.0 ps in the review's routed estimate.

Masks
-----

A layer-by-layer comparison of the two column GDS files (``scripts/gds_layer_diff.py``, the
flattened top cell, XOR of each merged layer) finds 8 of 50 layers with shapes that differ: M2,
M3, M4 and M5 (20/0, 30/0, 40/0, 50/0) and V1 to V4 (21/0, 25/0, 35/0, 45/0). M1 gains polygons
inside existing shapes at the pins reached again, so its merged shapes are equal; M6 to M9, V5 to
V8, every base layer, the labels and the outline are equal. M5 changes where the touched nets' old
M5 wires went.

Own checks
----------

All ran on the final layout in the working checkout: the top floorplan check, scan shift through
the 21 chains (18,966 flops; the fix's 14 flops are on none), the four-state reset on the
synthesized and final netlists (ECO 2's copy, reading STATUS from the first read that the node can
answer, 20 reads), targets (top layer M7, channel 2.17 um), clock insertion and skew with the slice
budget, flat timing, and the spare check, which finds the 49 spares of the plan's list used, none
used twice, and every other spare tied and open.

Extra DRC draws
---------------

Three more draws of the column's windows (``signoff run signoff/spm_column_eco2.toml --only drc
--seed N -j 3``), run side by side:

=======  ====  ==========  ====================================  ======
Level    Seed  Violations  Markers of stock rules, not judged    Time
=======  ====  ==========  ====================================  ======
column   2     0           94,246 in 15 rules                    1,554 s
column   3     0           92,706 in 15 rules                    1,522 s
column   4     0           93,963 in 15 rules                    1,576 s
=======  ====  ==========  ====================================  ======

Still open
----------

- The filter's reject and hold paths are covered by no production test pattern (plan, Production
  test), and the fix's flops are on no scan chain.
- Two of the seven mutants of the new RTL survive, each argued in ``scripts/eco2_mutants.py``: the
  filter dropped (zero-delay simulation changes all four bits at one edge; the fault file models
  the skew and the bench catches it) and the synchronizer bypassed (only shortens the delay).
- All ten spare flops by the ring node are now used; the nearest unused spare flop is about 105 um
  away. The spare check's distance rule counts every spare as placed, used ones included, so it
  does not show this.
