Release 2.3: SRAM clock gates
=============================

``make -k release`` ran on a clean checkout of commit ``b7c82c7`` with an empty build folder, at
the default thread counts, from 19:04 to 19:50 (45 minutes 52 seconds), and ended with exit 0. It
builds release 2.2's layouts (which release 2.3's frozen tables read) beside release 2.3's, runs
the trace comparison and the gate clock test, judges release 2.3's slice and column with the
release bars (``--release``) and their own checks, then rebuilds releases 1.0 to 2.2 to GDS, three
build lines side by side, and compares every signed-off layout with its checksum in
``runs/layouts.sha256``. Three DRC draws of the column ran beside it for their first 30 minutes
(run power-2). The log is ``rel23b.log`` in ``/var/cache/spm_logs``; the checkout lay in a folder
from which sign-off reaches the project's locked limits.

This is release 2.3's second release run. The first, on commit ``ee5b831``, failed one item of the
flat check (First release run, below); commit ``263916b`` then drove each slice clock pin with a
BUFx2, and the column was laid out again from its tree onwards (run power-2).

Verdicts
--------

.. code-block:: text

   12 of 12 runs equal, 9 s
   TRACE COMPARE PASS
   GATE CLOCK PASS
   PASS  record       27 of 27 items passed
   SIGNOFF PASS spm_slice_lp: 31 passed; not applicable: antenna, rebuilt, levels
   PASS  record       28 of 28 items passed
   SIGNOFF PASS spm_column_lp: 32 passed; not applicable: antenna, rebuilt

Both configurations passed under the release bars, with their lock, frozen, goals (power 19.28 mW
and 88.27 mW against 23.2 and 101.8), faults and record checks. Release 2.3's final DEFs and
databases equal those of runs power-1 and power-2 (second layout) bit for bit (slice DEF
``82342ee26e59...``, column DEF ``82677286179f...``, column database ``561e08917704...``).

Own checks
----------

Every own check of both levels passed: scan shift through every chain (4 chains of 3,360 flops in
the slice, 21 of 18,980 at the top), the four-state reset on the synthesized, placed and final
netlists, the targets (starting utilization 53.66%), the clocks, the top's floorplan, the spare
check with the unused-distance rule, and flat timing: setup +98.1 ps at SS, hold +3.8 ps at FF,
the pins within 0.8 to 4.4 ps of their budget, the skew 65.8 ps (89.2 ps with the slice budget),
and each slice's insertion in place within the 5 ps of alone:

.. code-block:: text

   slice insertion in place off the slice alone, ps u_slice_0 (slow func)       1.87   <= 5.00  pass
   slice insertion in place off the slice alone, ps u_slice_1 (slow func)       2.13   <= 5.00  pass
   slice insertion in place off the slice alone, ps u_slice_2 (slow func)       1.74   <= 5.00  pass
   slice insertion in place off the slice alone, ps u_slice_3 (slow func)       1.75   <= 5.00  pass

Earlier releases
----------------

Releases 1.0, 1.1, 2.0, 2.1 and 2.2 were rebuilt from the committed files, and all 18 recorded
layout files compared equal (``make layouts-check``), as in the first release run. They were not
judged again in this run, which ``make release-older`` does; the sign-off command and the kit are
those of runs release-2.2 and release-2.1, which judged them on these same layouts.

Hand-off
--------

``make handoff HANDOFF_RELEASE=2.3`` ran in the release's checkout once the release had ended, with
release 2.2's recorded hand-off (run release-2.2) in ``build/handoff/2.2`` of that checkout, in 12
minutes, and ended with exit 0. It wrote 47 files (260.4 MB) with a manifest that names commit
``b7c82c7`` and a clean work tree:

.. code-block:: text

   pins like .../handoff/2.2/spm_column/spm_column.lef: 835 of 835 pins with equal shapes, SIZE equal
   obstructions against .../handoff/2.2/spm_column/spm_column.lef: equal
   spm_slice_TT.lib: cell_leakage_power 647471169.2 pW, 10352.6 fJ each clk edge (19.2841 mW at 1.111 ns)
   spm_column_TT.lib: cell_leakage_power 22049399.0 pW, 49021.2 fJ each clk edge (88.2690 mW at 1.111 ns)
   spm_column: 33 of 50 layers differ from release 2.2
   MANIFEST.json: release 2.3, SRAM clock gates: ..., 47 files, 260.4 MB, commit b7c82c70b650

The column's abstract equals release 2.2's in every pin, supply pin and obstruction. All 16 SDC
cases (two levels, two modes, SS and FF, setup and hold) equal the levels' own constraints to
0.000 ps. The budgets carry release 2.3's slice insertion (224.5 to 276.0 ps behind pins at 223.9
to 227.5 ps at SS, budget 223.1 +- 11.4 ps). The spare lists hold 252 spares in the slice and 624
at the top, none used.

CI
--

``.ci/run`` on a clean clone of commit ``7bc45e9`` with an empty HOME passed in 1,051 s (17 minutes
31 seconds), with the hand-off running beside it for its first ten minutes. On commit ``6fe487c``,
alone on the machine, it passed in 994 s (16 minutes 34 seconds). The later commits change run
records only.

First release run
-----------------

``make -k release`` ran on a clean checkout of commit ``ee5b831`` with an empty build folder, at
the default thread counts, from 16:20 to 17:12 (51 minutes 23 seconds). It builds release 2.2's
layouts (which release 2.3's frozen tables read) beside release 2.3's, runs the trace comparison
and the gate clock test, judges release 2.3's slice and column with the release bars
(``--release``) and their own checks, then rebuilds releases 1.0 to 2.2 to GDS, three build lines
side by side, and compares every signed-off layout with its checksum in ``runs/layouts.sha256``.
``-k`` lets the run go on past a failing own check. The log is ``rel23.log`` in
``/var/cache/spm_logs``; the checkout lay in a folder from which sign-off reaches the project's
locked limits.

Verdicts
~~~~~~~~

.. code-block:: text

   TRACE COMPARE PASS   (12 of 12 runs equal)
   GATE CLOCK PASS
   PASS  record       27 of 27 items passed
   SIGNOFF PASS spm_slice_lp: 31 passed; not applicable: antenna, rebuilt, levels
   PASS  record       28 of 28 items passed
   SIGNOFF PASS spm_column_lp: 32 passed; not applicable: antenna, rebuilt

Both configurations passed under the release bars, with their lock, frozen, goals (power 19.28 mW
and 88.10 mW against 23.2 and 101.8), faults and record checks. Release 2.3's final DEFs and
databases equal those of runs power-1 and power-2 bit for bit (slice DEF ``82342ee26e59...``,
column DEF ``5934978477d5...``).

Own checks
~~~~~~~~~~

Every own check of both levels passed but one item of flat timing: scan shift through every chain
(4 chains of 3,360 flops in the slice, 21 of 18,980 at the top), the four-state reset on the
synthesized, placed and final netlists, the targets (starting utilization 53.66%), the clocks, the
top's floorplan and the spare check with the unused-distance rule. Flat timing met setup (+98.1
ps), hold (+6.3 ps), the pin budget and the skew (84.6 ps with the slice budget), and failed as in
run power-2 on the slice tolerance:

.. code-block:: text

   slice insertion in place off the slice alone, ps u_slice_2 (slow func)       5.56   <= 5.00  FAIL
   make[3]: *** [flow/checks.mk:57: flat-timing] Error 1

That is the run's only failure (exit 2).

Earlier releases
~~~~~~~~~~~~~~~~

Releases 1.0, 1.1, 2.0, 2.1 and 2.2 were rebuilt from the committed files, and all 18 recorded
layout files compared equal (``make layouts-check``):

.. code-block:: text

   slice/results/asap7/spm_slice/base/6_final.def: OK
   column_eco/results/asap7/spm_column/base/6_final.v: OK
   g900/column/results/asap7/spm_column/base/6_final.odb: OK
   g900s/column/results/asap7/spm_column/base/6_final.def: OK
   g900s/column_eco2/results/asap7/spm_column/eco2/6_final.def: OK
   (18 of 18 OK)

They were not judged again in this run, which ``make release-older`` does. The sign-off command and
the kit are those of run release-2.2, which judged releases 2.2, 1.0, 1.1 and 2.0 on these same
layouts, and of run release-2.1, which judged release 2.1.

Hand-off
~~~~~~~~

``make handoff HANDOFF_RELEASE=2.3`` ran in the release's checkout once the release had ended, with
release 2.2's recorded hand-off (run release-2.2) in ``build/handoff/2.2`` of that checkout. Its
first run (commit ``ee5b831``) wrote the views without power in the Liberty files; the checkout was
brought to commit ``47040d4``, which adds the typical views' power (scripts and Makefile only), and
the hand-off made again. It wrote 47 files (261.5 MB) with a manifest that names commit
``47040d4`` and a clean work tree:

.. code-block:: text

   pins like .../handoff/2.2/spm_column/spm_column.lef: 835 of 835 pins with equal shapes, SIZE equal
   obstructions against .../handoff/2.2/spm_column/spm_column.lef: equal
   spm_slice_TT.lib: cell_leakage_power 647471169.2 pW, 10352.6 fJ each clk edge (19.2841 mW at 1.111 ns)
   spm_column_TT.lib: cell_leakage_power 26394909.7 pW, 48927.2 fJ each clk edge (88.1041 mW at 1.111 ns)
   spm_column: 33 of 50 layers differ from release 2.2
   MANIFEST.json: release 2.3, SRAM clock gates: ..., 47 files, 261.5 MB, commit 47040d4f4283

The column's abstract equals release 2.2's in every pin, supply pin and obstruction. All 16 SDC
cases (two levels, two modes, SS and FF, setup and hold) equal the levels' own constraints to
0.000 ps. The budgets carry release 2.3's slice insertion (224.5 to 276.0 ps behind pins at 219.3 to
224.8 ps at SS). The spare lists hold 252 spares in the slice and 624 at the top, none used. Every
layer of the column's GDS differs from release 2.2's except those that neither level draws,
since both levels are laid out afresh.

CI
~~

``.ci/run`` on a clean clone of commit ``75a5fb0`` with an empty HOME passed in 1,064 s (17 minutes
44 seconds), with the hand-off running beside it; the later commits change the hand-off's Liberty
step, scripts' notes and documents only. A first try on commit ``ae8f359``, beside the column's
record run and DRC draws, passed in 1,299 s. On commit ``364da8e``, alone on the machine, it passed
in 1,073 s.
