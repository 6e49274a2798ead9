Release 2.0
===========

Release 2.0 is the 900 MHz grade (core clock 1.111 ns) with release 1.1's
function, laid out in runs grade-900-1 (slice) and grade-900-2 (column).
``make release`` ran on a clean clone of commit ``ed5955d`` beside the
locked files, with an empty build folder and an empty ``HOME``. It built and
judged release 1.0 (slice and column), then release 1.1 (ECO 1 on release
1.0's routed column), then release 2.0 (the grade's slice and column). Each
configuration ran its whole sign-off under the release bars, followed by
every own check on its layout. The release ended with ``release rc=0 after
7138 s`` (1 h 59 min). Releases 1.0 and 1.1 took the first 72 minutes and
the grade the last 47.

In the same checkout, ``make handoff HANDOFF_RELEASE=1.0`` and then ``1.1``
ran as soon as release 1.1 had been judged, while release 2.0 was still
being built. After the release, ``make handoff`` ran for 1.0, 1.1 and 2.0 in
turn. The logs are ``rel20b_release.log``, ``rel20b_early_handoff_1.0.log``
and ``_1.1.log``, and ``rel20b_handoff_1.0.log`` to ``_2.0.log``, all in
``/var/cache/spm_logs``.

.. image:: grade-900-2.png
   :width: 300

The picture is that of run grade-900-2. This run gave the same final DEF.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS spm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS spm_column: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS spm_column_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS spm_slice_900: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS spm_column_900: 31 passed; not applicable: antenna, rebuilt, faults
   SCAN SHIFT PASS: 4 chains, 2546 cycles        (both slices, placed and final netlists)
   SCAN SHIFT PASS: 21 chains, 4207 cycles       (columns 1.0 and 2.0, placed and final; column 1.1, final)
   RESET4 core period 1.250 ns                   (releases 1.0 and 1.1)
   RESET4 core period 1.111 ns                   (release 2.0)
   RESET4 PASS: 516 cycles, 4 pairs              (both slices, synthesized, placed and final)
   RESET4 PASS: 632 cycles, 8 pairs, STATUS 20   (column 1.0 synthesized, placed and final; 1.1 synthesized and final)
   RESET4 PASS: 635 cycles, 8 pairs, STATUS 20   (column 2.0, synthesized, placed and final)
   PASS top floorplan: outline 158.11 x 262.44 um (aspect 1.66), 770 north pins 4.0 M5 tracks apart, 63 south pins
                                                 (placed DEFs of columns 1.0 and 2.0, the ECO's final DEF)
   all targets met                               (targets and clocks of both levels, flat timing, in each release)
   release rc=0 after 7138 s

The lock check passed in all five runs. The grade's frozen tables passed
4 of 4 against release 1.0's slice DEF and release 1.1's column DEF, with no
change in ports, pins, pin order or outline, and the ECO's passed 6 of 6
against release 1.0's column. The grade's two configurations also passed
their record check. Runs grade-900-1 and grade-900-2 had written their
figures with ``--record``, and here each of the 25 slice and 26 column
figures matched ``runs/signoff.csv``.

First attempt
-------------

The first attempt ran on a clean clone of commit ``4c99f31``
(``rel20_release.log``). Releases 1.0 and 1.1 passed, with the same three
SIGNOFF PASS lines and every own check passing, and gave the same final DEFs
and databases as this run. The grade's slice was then built to the same
final DEF and database as well, but it failed its sign-off, and the release
stopped with ``release rc=2 after 4856 s``:

.. code-block:: text

   fail files: 12 named files do not exist: build/g900/eco/tree/rtl/spm_pkg.sv, ...
   error run: the design's bench: there is no file build/g900/eco/tree/rtl/spm_pkg.sv
   SIGNOFF FAIL spm_slice_900 (not signed off): 20 passed; failed: design, bench, coverage, mutants, gatesim, rtl, macros, power, ir, record; not applicable: antenna, rebuilt, levels, faults

The grade's design description (``designs/spm_slice_900.json``) names the
sources in ECO 1's patched copy under ``build/g900/eco/tree``. In the working
build the copy had long existed, made for the grade's column, but a clean
build judges the slice first, before anything has made it. The design check
failed on the missing files, every check that reads the RTL or runs the bench
ended in an error, and the record check missed the bench's figures. The
layout checks passed, and so did the slice's own checks (scan shift,
four-state reset at 1.111 ns, targets and clock). The grade's column was
not built. Commit ``ed5955d`` makes the copy (``eco-tree``) together with
the slice's views, ahead of the grade's slice sign-off.

Releases 1.0 and 1.1 rebuilt
----------------------------

The final files of releases 1.0 and 1.1 rebuilt on this commit have the
SHA-256 that the records of runs release-1.0 and release-1.1 give:

==========================  ======================  ======================  =====
File                        Recorded                This run                Equal
==========================  ======================  ======================  =====
slice DEF                   ``de8808711abb...``     ``de8808711abb...``     yes
slice ODB                   ``7c757ebbeeaf...``     ``7c757ebbeeaf...``     yes
column DEF, release 1.0     ``5f6f0bc5cb31...``     ``5f6f0bc5cb31...``     yes
column ODB, release 1.0     ``336ecabdda65...``     ``336ecabdda65...``     yes
column DEF, release 1.1     ``61a58cb2dae7...``     ``61a58cb2dae7...``     yes
==========================  ======================  ======================  =====

Release 1.1's record gives no checksum of the ECO's database. This run's
(``940c5abd290e...``) equals the one in release 1.1's hand-off manifest.
The sign-off figures compared (slacks, power, drop, cell counts, cell area
and mutants) equal those of the two records, and every figure of the three
reports equals the working build's except the bench's simulation time.
Setup at SS is +139.6, +155.4 and +69.5 ps, hold at FF +10.8, +10.6 and
+10.6 ps, and flat timing gives +142.8 / +9.3 ps for release 1.0 and
+57.3 / +10.3 ps for release 1.1.

Release 2.0's layouts
---------------------

Both levels of the grade rebuilt to the final DEF and database of the
working build:

==================  ======================  ======================  =====
File                Working build           This run                Equal
==================  ======================  ======================  =====
slice DEF           ``28b8bcc4ff48...``     ``28b8bcc4ff48...``     yes
slice ODB           ``820f010ac79d...``     ``820f010ac79d...``     yes
column DEF          ``c0d793d23ab5...``     ``c0d793d23ab5...``     yes
column ODB          ``47d87e77de81...``     ``47d87e77de81...``     yes
==================  ======================  ======================  =====

The records of runs grade-900-1 and grade-900-2 and the extra DRC draws below
therefore describe this very layout. Every figure in the two sign-off
reports (``report.json``) equals the working runs' except the bench's
simulation time, and so do the own checks' figures below.

Figures against the targets
---------------------------

The grade's figures from this run's ``g900/slice_signoff``,
``g900/column_signoff`` and ``g900/checks`` folders, at 1.111 ns:

==========================================  ======================  =======================  =======================
Target                                      Limit                   Slice                    Column
==========================================  ======================  =======================  =======================
setup at SS, ``func``                       >= 0                    +104.6 ps                +62.0 ps
hold at SS and FF                           >= 0                    +32.4 / +11.2 ps         +37.1 / +10.2 ps
setup at SS, ``shift``                      >= 0                    +5,438.0 ps              +554.8 ps
flat setup at SS, hold at SS and FF         >= 0                                             +63.5 / +37.9 / +11.6 ps
flat insertion, SS and FF                   <= 600 ps                                        465.8 / 255.6 ps
flat skew, SS and FF                        <= 100 ps                                        48.9 / 36.5 ps
slice pins against the budget, SS           187.7 +- 15.4 ps                                 183.2 to 190.5 ps
slice pins against the budget, FF           102.5 +- 26.6 ps                                 100.3 to 110.9 ps
clock window inside the slice, SS and FF    <= 70 ps                41.7 / 26.0 ps
top clock with the slice budget, SS         <= 600 / 100 ps                                  489.6 ps, skew 69.1 ps
hold buffers                                < 10%                   7.25%                    4.18%
SLVT cells                                  <= 28%                  0.30%                    3.79%
utilization at the floorplan                54%                     53.98%
plain channel                               <= 10 um                                         2.17 um
highest signal layer                        M6 slice, M7 top        M6                       M7
static IR drop                              0.75% slice, 2.25% top  0.53%                    1.93%
memory and operand tokens a cycle           >= 4.0                                           4.000 and 4.000
mode 3 spread, memory and operand tokens    >= 4.0                                           4.000 and 4.000
load to pair                                <= 13 cycles                                     11
mutants, all and control                    26/30, 14/20            30/30, 20/20             26/30, 18/20
synthesized cells (sign-off's count)        <= 33,000, 39,000       11,012 (11,007)          15,377 (15,373)
==========================================  ======================  =======================  =======================

The worst setup paths are those of the working runs: ``cfg_clear`` to the
operand queue's clock gate enable in the slice, and ``p0_opd_valid`` into
port 0's operand queue in the column. Global routing of the column again left
4 tracks of overflow, and detailed routing ended without violations.

Power at TT on sign-off's workload, against the 800 MHz layouts of this same
run (release 1.0's slice, release 1.1's column):

==================================  ===============  ===============  ======
Figure                              800 MHz          900 MHz          Change
==================================  ===============  ===============  ======
slice                               25.88 mW         29.11 mW         +12.5%
of which the SRAMs                  22.08 mW         24.76 mW         +12.2%
slice leakage                       0.647 mW (2.5%)  0.648 mW (2.2%)
column                              113.50 mW        127.52 mW        +12.4%
of which the four slices            103.53 mW        116.43 mW        +12.5%
leakage of the top's cells          0.016 mW         0.013 mW
column leakage with its slices      2.60 mW (2.3%)   2.60 mW (2.0%)
==================================  ===============  ===============  ======

Power follows the clock (1.25 / 1.111 is +12.5%), and leakage stays where it
was, so its share falls. The column's report gives leakage of the top's own
cells only (``power/instances.tsv``). The last row adds each slice's leakage
from the slice's own report. The bench clocks at 1.112 ns, 1 ps over the
period, as in the working runs.

Extra DRC draws
---------------

Sign-off's DRC runs the deck on a sample of each die's windows, 36 of 84 in
the slice and 87 of 432 in the column. Three more draws of each of the
grade's layouts ran in the working checkout on the same final DEFs
(``signoff run signoff/spm_slice_900.toml --only drc --seed N --out
build/g900/drc_slice_sN``, and the same with ``spm_column_900.toml``). Each
draw's report lists the checksum of the DEF that it read, ``28b8bcc4ff48...``
for the slice and ``c0d793d23ab5...`` for the column.

=======  ====  ==========  ====================================  ======
Level    Seed  Violations  Markers of stock rules, not judged    Time
=======  ====  ==========  ====================================  ======
slice    1     0           17,989 in 10 rules (the release run)  --
slice    2     0           17,232 in 10 rules                    608 s
slice    3     0           16,235 in 11 rules                    557 s
slice    4     0           17,005 in 11 rules                    649 s
column   1     0           92,111 in 14 rules (the release run)  --
column   2     0           92,021 in 14 rules                    1695 s
column   3     0           90,627 in 14 rules                    1413 s
column   4     0           92,327 in 15 rules                    1361 s
=======  ====  ==========  ====================================  ======

Every draw passed its DRC item (3 of 3). The logs are
``g900_drc_slice_s2.log`` to ``_s4.log`` and ``g900_drc_column_s2.log`` to
``_s4.log``, each ending with its elapsed seconds.

Hand-off
--------

==========  =====  ========  ===================  ===================
Release     Files  Size      While 2.0 was built  After the release
==========  =====  ========  ===================  ===================
1.0         43     262.3 MB  535 s                3 s
1.1         43     262.8 MB  554 s                3 s
2.0         43     262.0 MB                       537 s
==========  =====  ========  ===================  ===================

Each ``build/handoff/R/MANIFEST.json`` names its release, commit ``ed5955d``
with a clean work tree, and the two verdicts, each a release sign-off PASS.
There are 43 files where releases 1.0 and 1.1 used to have 39, because each
level now has one resolved SDC for each mode and corner. After the release,
the hand-offs of 1.0 and 1.1 found their signed-off inputs unchanged, made
no view again and wrote the same manifests, byte for byte.

Every view passed its own check before it was copied. The SDC check timed
each level's four SDCs against the level's own constraints in a plain
session. In every one of the 16 cases of each release, the worst setup and
hold slack of the hand-off SDC equalled the own one, to 0.000 ps (limit
1 ps). Release 2.0's cases, in ps:

==========  ======  =====  ==========  ==========
Level       Corner  Mode   Setup       Hold
==========  ======  =====  ==========  ==========
slice       SS      func   +100.053    +33.197
slice       SS      shift  +5432.144   +41.487
slice       FF      func   +332.551    +11.150
slice       FF      shift  +5663.348   +13.940
column      SS      func   +58.611     +37.923
column      SS      shift  +555.555    +37.923
column      FF      func   +325.341    +11.553
column      FF      shift  +837.562    +14.990
==========  ======  =====  ==========  ==========

In ``func`` mode the plain session's slacks differ from sign-off's by up to
4.5 ps (+100.053 against +104.6 ps for the slice's setup at SS), as the
integration notes give. The abstract checks found each LEF in agreement with
its DEF. The slice's abstract has no shape past its outline, and the
column's lists the same allowed shapes as before: obstructions 27 nm past
the north and south edges, the M9 straps of both supplies 9 nm, and the
ground rails on M1 and M2 9 nm past the north edge. Release 2.0's column
abstract was also compared with release 1.1's:

.. code-block:: text

   pins like .../handoff/1.1/spm_column/spm_column.lef: 835 of 835 pins with equal shapes, SIZE equal

Of release 2.0's files, the two abstracts (``spm_column.lef`` and
``spm_slice.lef``) are byte-identical to release 1.1's, and every other file
differs. Release 1.1's manifest check (``--unchanged``) found all 18 of the
slice's files, views and reports, equal to release 1.0's. Of the column's
files, the abstract and ``spm_column_shift_FF.sdc`` are equal to release
1.0's. The other three SDCs differ from release 1.0's only in the register
to which the port delays refer, and keep every delay value. The GDS,
netlist, SPEF, Liberty views, ``budgets.json`` and the column's and flat
reports change.

Against the hand-off that the working tree built at commit ``c70b564``,
which the integration notes describe, release 2.0's netlists, SPEF, Liberty
views, SDCs, abstracts, ``budgets.json`` and timing reports are
byte-identical. The two GDS files (same sizes), ``clock_budget.json`` and
the two SDC check reports differ, and the differences were not examined.

CI
--

CI (``.ci/run`` on a clean clone with an empty ``HOME``) passed on commit
``ed5955d`` in 885 s (``ci20b.log``) and on commit ``09f7087`` in 898 s
(``ci20.log``). Other runs shared the machine during both. CI runs the early
sign-off of each configuration, which ends in SIGNOFF PARTIAL by design, and
takes both grades' slices through placement. Both logs end with ``ci rc=0``.

Not run or not checked
----------------------

- The deck has now seen at most 4 x 36 of the grade slice's 84 windows and
  4 x 87 of the column's 432, and the draws may overlap. No abutment DRC with
  the processing-element column was run.
- SRAM paths, power and drop rest on typical-only SRAM views, with the SRAMs'
  power scaled by 9/8 for the grade, so they are estimates.
- The bench, and so the power workload, clocks at 1.112 ns, 1 ps over the
  period, because the bench's default time precision of 1 ps (the design
  description's bench timescale, 1ns/1ps) rounds the half period to 0.556 ns.
  The four-state reset runs rounded the same way. Release 2.1 sets 100 fs
  (run spare-1).
- The column's mutant run reads the design without its assertions, so the
  same six survivors stay as in release 1.1 (26 of 30 and 18 of 20, above the
  bars).
- Global routing of the grade's column left 4 tracks of overflow, which
  detailed routing resolved. The cause was not looked into.
- ``make model`` (the Murphi models) was not run for this release.
