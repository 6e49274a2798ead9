Release 2.2: ECO 2, the applied mode at STATUS [7:6]
====================================================

``make release`` ran on a clean checkout of commit ``f226c4f`` with an empty
build folder, at the default thread counts, from 10:47 to the session's end
(release 2.2 by 11:39, releases 1.0, 1.1 and 2.0 by 13:37). It builds and judges
release 2.2 first, then releases 1.0, 1.1, 2.0 and 2.1. Release 2.2 builds
release 2.0's slice (which release 2.1's slice frozen table reads) and release
2.1's layouts, judges release 2.1's slice (the column's levels check reads its
report), and then makes ECO 2 on release 2.1's column from the committed files
and judges it. Every sign-off run used the release bars (``--release``), under
which an open item fails and the main figures must lie within 2% of
``runs/signoff.csv``. The hand-off of release 2.2 ran in the same checkout
once release 2.2 was judged. The logs are ``release22.log`` and
``rel22_handoff_2.2.log`` in ``/var/cache/spm_logs``. The checkout lay in a
folder from which sign-off reaches the project's locked limits.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS spm_slice_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS spm_column_eco2: 32 passed; not applicable: antenna, rebuilt

Release 2.2 was judged in 52 minutes from the start, release 2.1's slice and
the own checks included. Its lock, frozen, goals, faults and record checks
passed (record: 28 of 28 figures within 2% of run eco-2's). The own checks on
the ECO's layout passed: the top floorplan check, scan shift through the 21
chains (18,966 flops, 4,207 cycles), the four-state reset at 1.111 ns on the
synthesized and final netlists (ECO 2's copy, 20 STATUS reads each), the
targets, the clock checks with the slice budget (insertion 468.8 ps, skew
73.3 ps at SS), flat timing with the clock budget at all four slices, and the
spare check (49 used as listed, 540 spares, worst distance 18.6 um).

Layouts
-------

The ECO was made from the committed files on release 2.1's column as this
run rebuilt it, and every file equals those of run eco-2 and of release 2.1's
record:

==========================  ======================  ======================  =====
File                        Recorded                This run                Equal
==========================  ======================  ======================  =====
release 2.1 slice DEF       ``fc8abcd3bf48...``     ``fc8abcd3bf48...``     yes
release 2.1 slice ODB       ``6cb1533103e9...``     ``6cb1533103e9...``     yes
release 2.1 column DEF      ``d3672e10275c...``     ``d3672e10275c...``     yes
release 2.1 column ODB      ``8ea0c1198d98...``     ``8ea0c1198d98...``     yes
release 2.2 column DEF      ``a6a3b81ba489...``     ``a6a3b81ba489...``     yes
release 2.2 column ODB      ``8877bd71ba78...``     ``8877bd71ba78...``     yes
release 2.2 netlist         ``1863310671d5...``     ``1863310671d5...``     yes
==========================  ======================  ======================  =====

Release 2.1's "recorded" column is run release-2.1's, release 2.2's is run
eco-2's working build. ``constraints/spm_column.sdc`` gained ECO 2's guarded
block after release 2.1 was recorded, so this run shows that release 2.1's
layouts do not change with it.

Hand-off
--------

``make handoff HANDOFF_RELEASE=2.2`` ran in the release's checkout once release
2.2 was judged, with release 2.1's recorded hand-off (run release-2.1) in
``build/handoff/2.1`` of that checkout, since release 2.1's own hand-off could
only follow its sign-off at the end. Its first try stopped at the manifest:
the slice's views, taken unchanged from release 2.1, differed from release
2.1's manifest in two files, the slice GDS (its library and cell header dates)
and the slice's SDC check report (the absolute path of the checkout). The
manifest script now compares such files with those dates and paths left out,
and fails on any other difference (commit ``edf2a0c``, docs and that script
only against ``f226c4f``). The checkout was brought to ``edf2a0c`` and the
hand-off made again; only its manifest step ran. It wrote 47 files (273.1 MB)
with a manifest that names commit ``edf2a0c`` and a clean work tree:

.. code-block:: text

   signal pins: 833 in the LEF, 833 in the DEF, by layer {'M5': 833}
   feed points of VDD: 90, 90 on its pins
   feed points of VSS: 100, 100 on its pins
   pins like .../handoff/2.1/spm_column/spm_column.lef: 835 of 835 pins with equal shapes, SIZE equal
   spm_slice: all 19 files equal those of release 2.1; equal in content:
     reports/spm_slice_sdc_check.json (absolute paths aside), spm_slice/spm_slice.gds (GDS dates aside)
   spm_column: 8 of 50 layers differ from release 2.1: 20/0 M2, 21/0 V1, 25/0 V2, 30/0 M3,
     35/0 V3, 40/0 M4, 45/0 V4, 50/0 M5
   MANIFEST.json: release 2.2, ECO 2: ..., 47 files, 273.1 MB, commit edf2a0c8ec7a

All 16 SDC cases (two levels, two modes, SS and FF, setup and hold) equal the
levels' own constraints to 0.000 ps. The column's spare list marks 49 spares
used and 491 not.

Earlier releases
----------------

The same run then rebuilt and judged releases 1.0, 1.1 and 2.0 under the
release bars, and started on release 2.1, whose layouts it had already
rebuilt to their recorded checksums for release 2.2 (above). Every layout
rebuilt to the checksums that the records give (release 2.0's from run
release-2.0, 1.0's and 1.1's from runs release-1.0 and release-1.1, as run
release-2.1 compared them):

==========================  ======================  ======================  =====
File                        Recorded                This run                Equal
==========================  ======================  ======================  =====
release 2.0 slice DEF       ``28b8bcc4ff48...``     ``28b8bcc4ff48...``     yes
release 2.0 slice ODB       ``820f010ac79d...``     ``820f010ac79d...``     yes
release 2.0 column DEF      ``c0d793d23ab5...``     ``c0d793d23ab5...``     yes
release 2.0 column ODB      ``47d87e77de81...``     ``47d87e77de81...``     yes
release 1.0 slice DEF       ``de8808711abb...``     ``de8808711abb...``     yes
release 1.0 slice ODB       ``7c757ebbeeaf...``     ``7c757ebbeeaf...``     yes
release 1.0 column DEF      ``5f6f0bc5cb31...``     ``5f6f0bc5cb31...``     yes
release 1.0 column ODB      ``336ecabdda65...``     ``336ecabdda65...``     yes
release 1.1 column DEF      ``61a58cb2dae7...``     ``61a58cb2dae7...``     yes
release 1.1 column ODB      ``940c5abd290e...``     ``940c5abd290e...``     yes
==========================  ======================  ======================  =====

.. code-block:: text

   SIGNOFF PASS spm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS spm_column: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS spm_column_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS spm_slice_900: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS spm_column_900: 31 passed; not applicable: antenna, rebuilt, faults

Every own check of those releases passed as well (scan shift, four-state
reset, targets, clocks, floorplan checks and flat timing with the clock budget,
no make target failed), by 13:37. The run then went on to judge release 2.1
again (its slice, then its column). That last part had not ended when the
session's time ran out, and the session's end stopped it; release 2.1's
layouts had been rebuilt to their recorded checksums and its slice judged
under the release bars in this same run, as part of release 2.2 (above), and
release 2.1 itself passed whole in run release-2.1.

CI
--

``.ci/run`` on a clean clone of ``f226c4f`` with an empty HOME passed in
1,105 s, while this run went on beside it. The later commits change documents,
run records and the hand-off's manifest script only.
