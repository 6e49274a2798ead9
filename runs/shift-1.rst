Shift-1: shift mode with every scan hop timed
=============================================

Fault
-----

Both levels' constraints held ``scan_en`` at 1 by case analysis in ``shift``. ``scan_en`` drives
the test enable of every clock gate too: the queue slots', heads' and DQ entries' gates, and from
release 2.3 the gates in front of every SRAM clock pin. With the test enable held at 1 the timer
propagates only the falling edge of ``clk`` through an ``ICGx1``, so no register behind a gate saw
a rising edge, and no path into or out of such a register was timed in ``shift``. The hand-off's
``shift`` SDCs were written from the same sessions. Only the flat timing check, which freed
``scan_en`` in ``shift``, timed those hops.

The clock checks (``clock-slice``, ``clock-column``, ``flat-timing``) already counted sinks of
``clk`` without a rising edge, but the flat script freed ``scan_en`` before counting, so they could
not see it. The script now reads the constraints as they are, counts the flops of every clock
and the SRAM clock pins without a rising edge, and counts the endpoints without a check from the
timer's own listing. On release 3.0's layouts, with the constraints of commit ``4f92174`` (``scan_en``
held at 1), both levels fail in ``shift`` at SS and FF and pass in ``func``:

.. code-block:: text

   slice   clock sinks without a rising clock edge (slow shift)     2259   <= 0  FAIL
           endpoints without a timing check (slow shift)            3597   <= 0  FAIL
   column  clock sinks without a rising clock edge (slow shift)     4700   <= 0  FAIL
           endpoints without a timing check (slow shift)            6488   <= 0  FAIL

(the same counts at FF). ``make shift-fault-slice`` and ``make shift-fault-column`` repeat this on
every judged layout: each runs its level's clock check on a copy of the present constraints with
the line that held ``scan_en`` at 1 put back, and fails unless the check fails on the unclocked
sinks in ``shift``. They are part of ``judge-slice`` and ``judge-column``.

Mend
----

``shift`` leaves ``scan_en`` free at both levels, so the gates pass both edges and every path is
timed at the shift period: the scan hops, those into and out of gated registers and SRAM clock
pins included, and the functional paths at 10 ns. ``func`` still holds it at 0. The first sign-off
run of the column with the mend failed one item, since ``scan_en``, now timed, had no budget in
``shift``:

.. code-block:: text

   FAIL  sdc          22 of 23 items passed
           fail input_delay/shift: scan_en: no [[timing.port]] gives input_ns (the SDC has [0, 0] ns ...)

In ``shift`` the column's ``scan_en`` now takes the core scan ports' budget (4 ns in, 0 at the
least), which ``signoff/spm_column.shared.toml`` states; the slice's ``scan_en`` had that budget
already. The flow's mode reads the same constraints as before, so every layout rebuilt to its
checksum in ``runs/layouts.sha256`` (releases 2.3 and 3.0 in the working tree, all releases in the
release run below). No layout changed and no ECO was needed.

Sign-off
--------

The layouts are release 3.0's, unchanged (pictures in runs narrow-1 and narrow-2).

``make signoff-3.0 RECORD=1`` and, after the budget, ``make GRADE=900 SPARES=1 LP=1 NARROW=1
signoff-column RECORD=1`` ran in the working tree at commit ``4f92174`` with the changes of commit
``fef8321``:

.. code-block:: text

   SIGNOFF PASS spm_slice_narrow: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS spm_column_narrow: 31 passed; not applicable: antenna, rebuilt, record

============  ===========  ============  ============  =============
Sign-off, ps  Slice func   Slice shift   Column func   Column shift
============  ===========  ============  ============  =============
Setup at SS   +49.3        +5,382.7      +83.9         +494.9
Hold at SS    +35.4        +35.4         +42.2         +35.1
Hold at FF    +13.1        +13.1         +12.0         +12.0
Setup at FF   +316.7       +5,650.1      +336.4        +802.7
============  ===========  ============  ============  =============

The ``func`` figures are those of run release-3.0. In ``shift`` the slice's worst setup is
``cfg_clear`` into an input queue's head gate enable, and its worst hold at SS ``scan_in[2]`` into a
gated slot of the operand queue; at FF it is a scan hop between two gated entries of the result
egress queue (+13.1 ps, through a hold buffer that the flow's repair had placed), a path that was
not timed before. The column's worst ``shift`` setup is a slice flag into the first stage of its
synchronizer in the ring node, under the crossing's bound of one core period; its worst hold at SS
is ``scan_en`` into a flop's scan enable in the result crossbar, and at FF a port input into an
operand queue slot, the ``func`` path. The record check's figures show what the mend adds:

.. code-block:: text

   spm_slice_narrow   timed_endpoints  14438 -> 17853   exceptions  2 -> 1
   spm_column_narrow  timed_endpoints  24236 -> 29860   exceptions 12 -> 11

The project's own timing script, run with the same layouts on the constraints before and after
the mend (``check_targets.py timing --slack``, each level alone, the column with the slice views),
gives the change in ``shift`` alone; ``func`` is the same in both:

==============================  ========================  ========================
Own script, ``shift``, ps       Before                    After
==============================  ========================  ========================
Slice setup SS, hold SS / FF    +5,373.1; +48.8 / +14.2   +5,379.7; +34.1 / +11.2
Column setup SS, hold SS / FF   +495.0; +42.8 / +14.1     +495.0; +37.2 / +12.3
Unclocked sinks, slice, column  2,259, 4,700              0, 0
==============================  ========================  ========================

Own checks
~~~~~~~~~~

Every own check of both levels passed, the two fault targets included, with the new counts at zero
in both modes and corners. Flat timing of both levels:

.. code-block:: text

   worst setup slack, ps (slow shift)                             590.70   >= 0.00  pass
   worst hold slack, ps (slow shift)                               38.90   >= 0.00  pass
   worst hold slack, ps (fast shift)                               12.30   >= 0.00  pass
   worst hold slack, ps across a block boundary (fast shift)       18.40   >= 0.00  pass
   clock sinks without a rising clock edge (slow shift)                0   <= 0  pass
   endpoints without a timing check (slow shift)                       0   <= 0  pass

Release run
-----------

``make -k release`` ran on a clean checkout of commit ``fef8321`` with an empty build folder, from
11:41 to 12:43 (62 minutes 3 seconds, with CI running beside it), and ended with exit 0. It built
releases 2.3 and 3.0, judged release 3.0 under the release bars with its own checks, rebuilt
releases 1.0 to 2.2 and compared every recorded layout file with its checksum:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  record       27 of 27 items passed
   SIGNOFF PASS spm_slice_narrow: 31 passed; not applicable: antenna, rebuilt, levels
   PASS  slack        36 of 36 items passed
   PASS  sdc          23 of 23 items passed
   PASS  record       28 of 28 items passed
   SIGNOFF PASS spm_column_narrow: 32 passed; not applicable: antenna, rebuilt
   shift fault of the slice: the clock check fails, as it must
   shift fault of the column: the clock check fails, as it must

The record check held the figures to those of the working-tree run within 2%, the timed endpoints
included. Every own check passed: scan shift through every chain, the four-state reset, targets,
clocks with the new counts at zero, flat timing (``shift``: setup +590.7 ps at SS, hold +38.9 and
+12.3 ps at SS and FF), the floorplan and spare checks. All 26 recorded layout files of releases
1.0 to 3.0 compared equal.

Hand-off
--------

The first trial of ``make handoff HANDOFF_RELEASE=3.0``, in the working tree, stopped at the
column's timing views: the view sessions were not given the build line's slice views, and the
flow settings' default, the 800 MHz line's, did not exist there. In a release checkout it does,
since the release rebuilds release 1.0, so by the same settings the hand-offs of releases 2.0 to
3.0, each built in such a checkout, read release 1.0's slice at SS and FF; only release 3.0's view
was made again to compare. Release 3.0's SS view made with release 1.0's slice views against one
made with its own, from the same column database:

.. code-block:: text

   arcs 2652, differing by more than 0.05 ps: 105, all from clk
   scan_out[14] clock to output, rise     off by 246.6 ps
   max_clock_tree_path, rise              479.8 against 501.0 ps (first index)
   min_clock_tree_path, rise              377.5 against 430.3 ps
   minimum_period                         1019.5 against 993.7 ps

The arcs of the column ports ``p0_`` to ``p3_`` and of the ring agree, since they start and end at
spine registers. Commit ``2c40373`` names the release's slice views in the sessions, and each
session's log must show that view read; a log of the session with release 1.0's views fails that
test.

``make handoff HANDOFF_RELEASE=3.0`` then ran in the release's checkout at commit ``2c40373`` (the
layouts, sign-off reports and own check reports of the release run), from 12:53 to 13:02. It wrote
46 files (280.3 MB) with a manifest that names commit ``2c40373`` and a clean work tree. No
``shift`` SDC holds a case analysis; the column's gives ``scan_en`` the 4 ns budget. Every hand-off
SDC gave the same worst setup and hold as the own constraints:

.. code-block:: text

   spm_slice  SS shift setup_slack_ps own  5379.688  hand-off  5379.688  difference   0.000  pass
   spm_slice  FF shift hold_slack_ps  own    11.159  hand-off    11.159  difference   0.000  pass
   spm_column SS shift setup_slack_ps own   495.023  hand-off   495.023  difference   0.000  pass
   spm_column SS shift hold_slack_ps  own    37.173  hand-off    37.173  difference   0.000  pass
   spm_column FF shift hold_slack_ps  own    12.299  hand-off    12.299  difference   0.000  pass
   MANIFEST.json: release 3.0, narrow column: ..., 46 files, 280.3 MB, commit 2c40373dcb47

CI
--

``.ci/run`` on a clean clone of commit ``fef8321`` with an empty HOME, beside the release run,
passed in 22 minutes 39 seconds (exit 0); its early sign-off runs of both release 3.0
configurations read the mended constraints. It passed again on commit ``7a6c034`` in 20 minutes 39
seconds, beside the judging of release 2.3, and on commit ``c469bc8``, alone, in 21 minutes 54
seconds, over the 20 minutes that CI aims at; the commit after it changes this record only.

Release 2.3 judged again
------------------------

``make signoff-2.3 RECORD=1`` ran in the release's checkout at commit ``2c40373``, from 13:04 to
13:58, on release 2.3's layouts as the release run had rebuilt them to their checksums. It judged
both of release 2.3's configurations with the mended constraints, outside the release bars, and
ran their own checks, the trace comparison and the gate clock test; everything passed, and the
two shift faults failed as they must:

.. code-block:: text

   SIGNOFF PASS spm_slice_lp: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS spm_column_lp: 31 passed; not applicable: antenna, rebuilt, record
   spm_slice_lp   timed_endpoints  14438 -> 17853   exceptions  2 -> 1
   spm_column_lp  timed_endpoints  24236 -> 29860   exceptions 12 -> 11

In ``shift`` the slice's setup is +5,439.6 ps at SS and its hold +16.4 and +5.2 ps at SS and FF; the
column's setup +574.6 ps and hold +18.1 and +10.4 ps. Each worst hold is the path that ``func``
already reports (the slice's ``scan_in[3]`` into a request queue slot, +5.2 ps). Flat timing in
``shift``: setup +669.7 ps, hold +11.6 and +3.8 ps at SS and FF, the latter the ``func`` path
from ``scan_in[11]`` into ``u_slice_2`` (README, Release 2.3).

Not run
-------

Releases 1.0 to 2.2 were not judged again with the mended constraints; their records hold the
endpoints timed before, so ``make signoff-older`` needs ``RECORD=1`` first. Release 2.3 was not
judged under the release bars, and no hand-off but release 3.0's was built again.
