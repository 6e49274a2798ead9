Release 1.1
===========

Release 1.1 is release 1.0 with ECO 1 (interleave mode 3, doc/plan.rst,
ECO 1) made on its routed column. ``make release`` ran on a clean checkout of
commit ``60c885f``, cloned beside the locked files, with an empty build
folder. It synthesized both levels and built the slice and the column to GDS
as for release 1.0, then applied the ECO's patches to a copy of the sources,
synthesized the patched column, ran the ECO stage on release 1.0's routed
column, and ran each of the three sign-off configurations under the release
bars followed by every own check on each layout. ``make handoff
HANDOFF_RELEASE=1.0`` and then ``make handoff`` built the hand-off views of
both releases in the same checkout.

.. image:: eco-1.png
   :width: 320

The picture is that of run eco-1: the ECO's 37 cells, each a hatched box, at
the same places in this release's layout.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS spm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS spm_column: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS spm_column_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SCAN SHIFT PASS: 4 chains, 2546 cycles        (slice, placed and final netlists)
   SCAN SHIFT PASS: 21 chains, 4207 cycles       (column 1.0, placed and final; column 1.1, final)
   RESET4 PASS: 516 cycles, 4 pairs              (slice, synthesized, placed and final)
   RESET4 PASS: 632 cycles, 8 pairs, STATUS 20   (column 1.0 synthesized, placed and final; 1.1 synthesized and final)
   PASS top floorplan: outline 158.11 x 262.44 um (aspect 1.66), 770 north pins 4.0 M5 tracks apart, 63 south pins
                                                 (release 1.0's placed DEF and the ECO's final DEF)
   all targets met                               (targets and clocks of both levels, flat timing of 1.0 and 1.1)
   release rc=0, 78 min 29 s

Each run included the lock check, which passed: the clean checkout stood
beside the locked files this time. The ECO's run includes the frozen table
and its goals, its bench, mutants, coverage and gate simulation, and the
record check against the figures in ``runs/signoff.csv``. The ECO's rows
there were written by its whole sign-off run with ``--record`` (``make
signoff-run-column-eco RECORD=1``, SIGNOFF PASS, 30 checks) in the working
checkout at commit ``c9a6454``, on the same ECO layout (final DEF
``61a58cb2...``); the slice's and release 1.0's column rows are those of
release 1.0.

Release 1.0 rebuilt
-------------------

The slice's and the column's final DEF and database rebuilt on this commit
have the checksums that release-1.0 records (slice DEF ``de880871...``,
column DEF ``5f6f0bc5...``, and both databases), and every release 1.0
figure below equals that record's.

The ECO
-------

The ECO stage gave the same final DEF (SHA-256 ``61a58cb2...``) here as in
the working checkout on the same commit at the same thread count (8). It is
not eco-1's layout: the stage script gained its "before" reports after eco-1,
and the stage rebuilt with it routes the edited nets a little differently.

============================  =====  =====  ===========
Frozen figure                 goal   eco-1  release 1.1
============================  =====  =====  ===========
cells_added                   <= 40  37     37
cells_removed                 0      0      0
cells_resized                 0      0      0
cells_moved                   0      0      0
nets_rerouted                 <= 90  73     79
============================  =====  =====  ===========

Ports, pins, pin order, outline, clock tree and the place of every start
cell passed the frozen table. The flow's own reports of the stage read
setup +52.6 ps at SS through the ECO's cells (the mode register to port 1's
request queue), and before the edit +168.3 ps from the mode register and
+157.0 ps through the head address flops; hold at FF +77.2 ps through the
ECO's cells and +10.8 ps for the column.

Figures against the targets
---------------------------

Release 1.0's figures equal those of release-1.0; release 1.1's column is the
ECO's layout, with the same slice.

==========================================  ======================  ======================  ======================
Target                                      Limit                   Column 1.0              Column 1.1
==========================================  ======================  ======================  ======================
setup at SS, ``func``                       >= 0                    +155.4 ps               +69.5 ps
hold at SS and FF                           >= 0                    +42.7 / +10.6 ps        +42.7 / +10.6 ps
setup at SS, ``shift``                      >= 0                    +712.6 ps               +712.6 ps
flat setup at SS, hold at FF                >= 0                    +142.8 / +9.3 ps        +57.3 / +10.3 ps
flat insertion, SS                          <= 600 ps               474.3 ps                474.3 ps
flat skew, SS and FF                        <= 100 ps               38.2 / 26.6 ps          38.2 / 26.5 ps
slice pins against the budget, SS           238.7 +- 22.0 ps        232.9 to 235.6 ps       232.9 to 235.7 ps
hold buffers                                < 10%                   4.4%                    4.4%
SLVT cells                                  <= 28%                  4.4%                    4.5%
plain channel                               <= 10 um                2.17 um                 2.17 um
static IR drop                              2.25% top               1.72%                   1.72%
memory and operand tokens a cycle           >= 4.0                  4.000 and 4.000         4.000 and 4.000
mode 3 spread, memory and operand tokens    >= 4.0 (ECO goal)                               4.000 and 4.000
load to pair                                <= 13 cycles            11                      11
mutants, all and control                    26/30, 14/20            26/30, 18/20            26/30, 18/20
synthesized cells                           <= 39,000               15,630                  15,466
power                                                               113.5 mW                113.5 mW
==========================================  ======================  ======================  ======================

The slice is release 1.0's: setup +139.6 ps, hold +38.5 / +10.8 ps, 10,975
cells synthesized, every figure as in release-1.0. Synthesis of the patched
column gives 164 cells fewer than release 1.0's; the cause was not looked
into. The layout is release 1.0's netlist with the ECO's 37 cells, and
sign-off's equivalence check proves it equal to the patched RTL's netlist.

Extra DRC draws
---------------

Sign-off's DRC runs the deck on 87 of the column's 432 windows. Three more
draws ran on this layout (``signoff run signoff/spm_column_eco.toml --only
drc --seed N``, on the working checkout's build of the same DEF):

====  ==========  ====================================  =======
Seed  Violations  Markers of stock rules, not judged    Time
====  ==========  ====================================  =======
1     0           93,070 in 14 rules (the release run)  --
2     0           92,542 in 15 rules                    25 min
3     0           91,980 in 14 rules                    25 min
4     0           93,125 in 14 rules                    26 min
====  ==========  ====================================  =======

Hand-off
--------

``make handoff HANDOFF_RELEASE=1.0`` wrote release 1.0's 39 files (261.3 MB)
into ``build/handoff/1.0`` in 9 minutes, and ``make handoff`` release 1.1's
39 files (261.7 MB) into ``build/handoff/1.1``. Each ``MANIFEST.json`` names
its release (1.1 with the change "ECO 1: interleave mode 3"), commit
``60c885f`` with a clean work tree, and the two verdicts, each a release
sign-off PASS. Every view passed its own check before it was copied, as in
release 1.0: the GDS with the slice's own GDS in the column's four places,
the abstracts against each DEF, the Liberty views' corners and pins, and the
resolved SDCs against the own constraints. The column's abstract check listed
the shapes past the outline against their allowances (obstructions 27 nm past
the north and south edges, the M9 straps of both supplies 9 nm, the ground
rails on M1 and M2 9 nm past the north edge) and found no other.

Release 1.1's manifest check found all 16 of the slice's files equal to
release 1.0's. Of the column's files, the abstract and the ``func`` SDC are
equal to release 1.0's. The ``shift`` SDC keeps every delay value, but its
port delays refer to another register near the mean clock arrival
(``g_port[2].u_port_out.credit_seen`` in place of
``g_port[2].u_port_out.pair_token[38]``), and ``budgets.json`` differs in
those references and by 0.01 ps in the measured slice clock pin latencies.
The GDS, netlist, SPEF, Liberty views and reports change.

The resolved SDCs of release 1.1, timed in a plain session against the own
constraints, in ps:

==========  ======  =====  ===========  ===========  ==========
Level       Corner  Mode   Setup, own   Hand-off     Hold shift
==========  ======  =====  ===========  ===========  ==========
slice       SS      func   +137.993     +137.590     -0.412
slice       SS      shift  +5389.969    +5389.969    0.000
slice       FF      func   +390.571     +390.075     -0.504
slice       FF      shift  +5640.573    +5640.442    0.000
column      SS      func   +57.284      +57.284      +0.045
column      SS      shift  +710.865     +710.865     +0.045
column      FF      func   +435.019     +434.974     -0.113
column      FF      shift  +986.969     +986.969     -0.113
==========  ======  =====  ===========  ===========  ==========

The last column is the hand-off hold slack less the own one; no slack moved
by more than 0.504 ps, against a limit of 1 ps. The plain session times the
column with the slice's Liberty views and its own reading of the derates,
and gives +57.3 ps where sign-off gives +69.5 ps.

Not run or not checked
----------------------

- Even with the extra draws the deck has seen at most 4 x 87 of the
  column's 432 windows, and the draws may overlap. No abutment DRC with the
  processing-element column was run; the shapes that reach past the north
  and south edges are listed in the integration notes (Power).
- SRAM paths and power rest on typical-only views, derated by 10%, so their
  slacks, the power and the drop are estimates.
- The column's mutant run reads the design without its assertions, so six
  survivors stay (26 of 30 and 18 of 20, above the bars); the README names
  them.
- Release 1.0's ordering run reads words through mode 3 as mode 0, so it
  fails on the ECO's RTL by design; the ECO's bench carries the same run with
  the case regenerated from the revised model, and passes.
- ``make model`` (the Murphi models) was not run for this release; the
  ordering rules it models did not change.
