Release 2.2: ECO 2, the applied mode at STATUS [7:6]
===================================================

``make release`` ran on a clean checkout of commit ``f226c4f`` with an empty
build folder, at the default thread counts, from 10:47. It builds and judges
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

The same run then rebuilds and judges releases 1.0, 1.1, 2.0 and 2.1 under the
release bars. Release 2.0's slice, built at its start for release 2.1's slice
frozen table, and release 1.0's slice rebuilt to the checksums that their
records give (DEF ``28b8bcc4ff48...`` and ODB ``820f010ac79d...``; DEF
``de8808711abb...`` and ODB ``7c757ebbeeaf...``), and release 1.0's slice was
judged again:

.. code-block:: text

   SIGNOFF PASS spm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The rest of the run had not ended when this record was written; what it
reached is below.
