ECO 1: interleave mode 3 on the routed column
=============================================

This run made ECO 1 on release 1.0's routed column: each port's head address bits 0 to 5 are
rotated ahead of the released mapping whenever the mode is 3 (doc/plan.rst, ECO 1). The stage
(``make column-eco-gds``) reads release 1.0's ``6_final.odb``, adds the cells, routes the edited
nets, and hands the database to the flow's own final stage and GDS merge, with the four slices
merged as before. The slices were not touched. It ran at 8 threads. The router's result depends on the thread count, and a run of the same
stage at 4 threads gave wires that differ on a few nets and a worst setup slack of +52.6 ps, so
the ECO stage's count is pinned at 8 (``tools/eco.mk``).

.. image:: eco-1.png
   :width: 320

The picture shows the column with its routing left out and each of the ECO's 37 cells marked by a
hatched box: four groups in the port strip, one beside each port's head register, and the four
mode buffers beside the mode register below the strip.

Change
------

The ECO stage walks each head address bit from its flop through the buffers and inverters that
the release's repair put there, and cuts every branch that leads only to logic off the last net
that still reaches a scan input. 25 such cuts were found over the four ports (one or two for each
bit). Each gets an AO22x2 select whose rotated input is the nearest net of the other bit's tree
with the same polarity. Each port decodes mode 3 with a NOR2x2 and an OR2x4 beside its selects,
fed by one of four BUFx12f beside the mode register. All new cells are SLVT.

.. code-block:: text

   start cells locked: 73636
   port 0 bit 0: eco_mode3_port0_addr0_0, 2 pins moved from net1754 (polarity 0), rotated input _01728_
   port 0 bit 2: eco_mode3_port0_addr2_2, 1 pins moved from _01726_ (polarity 0), rotated input _01724_
   ...
   cells added: 37, loads moved: 32
   follow_edits: overflow 0.0 edges 0 violations 0 setup 60.98 hold 11.18 tns 0.0
   wiring faults: 0

Sign-off's frozen check on the ECO layout against release 1.0's final DEF:

============================  =====  =====
Figure                        goal   eco-1
============================  =====  =====
cells_added                   <= 40  37
cells_removed                 0      0
cells_resized                 0      0
cells_moved                   0      0
nets_rerouted                 <= 90  73
============================  =====  =====

Ports, pin shapes, pin order, outline, clock tree and the place of every start cell were kept.
Of the 73 nets routed again, 71 are the edited ones; the router also moved two neighbouring nets
(``net5971`` and ``net8776``). Every scan input is driven as in release 1.0, but 32 nets of the
scan path gained a select's input and were routed again.
The new cells took 41 fill and decap cells' sites, and what was left of those runs was filled
again (``ECO1_FILL_*``).

Timing
------

Worst paths of the logic that the ECO touches, in ps, like with like. The sign-off columns come
from sign-off's extraction of release 1.0's layout (column-route-3) and of this one; the flow
columns from the ECO stage's own reports.

==================================================  =============  ============  ======  ======
Path                                                sign-off 1.0   sign-off ECO  flow    flow
                                                                                 before  ECO
==================================================  =============  ============  ======  ======
mode flops to port 1's queue, setup at SS           +189.7         +69.6         +168.3  +52.7
head address flops through the selects, setup SS    +176.3         +139.4        +157.0  --
hold at FF through the new logic                    +72.9          +80.9         +19.1   +77.2
column worst hold at FF                             +10.6          +10.6         +10.6   +10.8
==================================================  =============  ============  ======  ======

The flow's "before" report of this run covered paths through the head address flops only, and its
worst hold there is a scan path (QN to the next flop's SI), which the ECO does not touch. The
stage later gained a "before" report from the mode register's flops, on the same start database:
setup +168.3 ps at SS and hold +30.0 ps at FF (run release-1.1, in the flow's extraction).

The worst setup path now starts at the mode register, passes the ECO's buffer, decode and select,
and runs through the request crossbar's arbitration into port 1's request queue. Earlier trials
of this run show why the cells are what they are: selects in the spine's centre with a decode
there missed setup by 61 ps, because their rotated inputs had to come from the ports; RVT cells
with one buffer a mode flop for all four ports missed by 3 to 23 ps, because the mode's QN output
is weak and the wire to the ports is long. No timing repair was needed.

Checks
------

* Sign-off of the ECO layout, ``--only logic,timing,layout,decks,levels`` (``SIGNOFF PARTIAL``, 23
  passed, antenna not applicable): equivalence with the patched RTL's synthesized netlist, the RTL
  check, structure, crossings, frozen, placement, grid, macros, routing, parasitics, corners,
  slack, clocks, electrical, SDC, constraints, exceptions, power, drop, DRC (87 of 432 windows),
  LVS and levels all passed. Its figures: setup +69.6 ps at SS, hold +10.6 ps, 15,466 cells
  synthesized from the patched RTL, 3,939.4 um2 of cells, 113.5 mW.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 90 s
   PASS  equiv        6 of 6 items passed, 93 s
   PASS  slack        36 of 36 items passed, 98 s
   PASS  drc ...
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PARTIAL spm_column_eco (not signed off): 23 passed; not applicable: antenna; not run: lock, design, bench, coverage, mutants, gatesim, rebuilt, goals, faults, record

* The ECO bench (``+test=mode3`` beside release 1.0's eleven runs) passes on the patched RTL and
  prints 4.0 requests and 4.0 operands a cycle for the mode 3 spread workload.
* Own checks on the ECO layout: scan shift through all 21 chains, four-state reset on the ECO's
  synthesized and final netlists, the targets (hold buffers 4.40% of cell area, SLVT 4.54% of
  cells, channel 2.17 um, top layer M7), the top's clocks and flat timing with the clock budget
  pass. Flat, both levels together: setup +57.4 ps at SS, hold +10.3 ps at FF, insertion 474.3 ps
  and skew 38.2 ps at SS, each slice clock pin 3.1 to 5.8 ps off its budget of 238.7 +- 22.0 ps.
* The bench's new run was seen to fail on release 1.0's RTL in each of its four parts (map,
  switch, dq, spread; spread reached 2.47 tokens a cycle there) and passes on the ECO's RTL.

Not run in this record: the ECO's gate simulation inside sign-off, its goals and record (the
ECO's bench, mutants and coverage ran in CI: 26 of 30 and 18 of 20, the six survivors of release
1.0), the whole ``make signoff`` and ``make release`` on a clean checkout,
extra DRC draws, and the hand-off of release 1.1. Release 1.0's ordering run reads words through mode 3 as if it were mode 0, so it
fails on the ECO's RTL by design; the ECO's bench carries the same run with the case file
regenerated from the revised model.
