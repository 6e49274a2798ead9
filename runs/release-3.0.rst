Release 3.0 run: the narrow column on a clean checkout
======================================================

Release run
-----------

``make -k release`` ran on a clean checkout of commit ``9f724c2`` with an empty build folder, from
23:54 to 00:40 (46 minutes 20 seconds), and ended with exit 0. It builds release 2.3's layouts
(which release 3.0's frozen tables read) beside release 3.0's, judges release 3.0's slice and column
with the release bars (``--release``) and their own checks, then rebuilds releases 1.0 to 2.2 to GDS,
three build lines side by side, and compares every signed-off layout with its checksum in
``runs/layouts.sha256``. The narrow line's flows ran at eight threads, the others at the default
counts. The log is ``rel30.log`` in ``/var/cache/spm_logs``; the checkout lay in a folder from which
sign-off reaches the project's locked limits. CI ran on another clean checkout beside it (below).

Verdicts
~~~~~~~~

.. code-block:: text

   PASS  record       27 of 27 items passed
   SIGNOFF PASS spm_slice_narrow: 31 passed; not applicable: antenna, rebuilt, levels
   PASS  record       28 of 28 items passed
   SIGNOFF PASS spm_column_narrow: 32 passed; not applicable: antenna, rebuilt

Both configurations passed under the release bars, with their lock, frozen (ports and pin order
against release 2.3's final DEFs), goals, faults and record checks:

==========================  ==================  ==============  ==============
Goal                        Bound               Slice           Column
==========================  ==================  ==============  ==============
Width                       45.214 / 126.5 um   45.198 um       126.468 um
Area                        7,079 / 45,650 um2  7,078.0 um2     43,980.5 um2
Power at TT                 23.2 / 101.8 mW     19.40 mW        89.11 mW
Setup at SS, hold at FF     slack >= 0          +49.3, +13.1    +83.9, +12.0
Static IR drop              0.75% / 2.25%       0.444%          1.38%
==========================  ==================  ==============  ==============

Release 3.0's final DEFs and databases equal those of runs narrow-1 and narrow-2 bit for bit
(slice DEF ``1d929c6ea4ae...``, column DEF ``c237e9a340bc...``).

Own checks
~~~~~~~~~~

Every own check of both levels passed: scan shift through every chain (4 chains of 3,360 flops in
the slice, 21 chains at the top, 4,210 cycles), the four-state reset on the synthesized, placed and
final netlists, the targets (starting utilization 53.91%, channel 2.18 um), the clocks, both
floorplan checks with the narrow outline's width, area and pin order, the spare check (21 and 60
groups, worst distance 19.2 and 19.7 um) and flat timing:

.. code-block:: text

   worst setup slack, ps (slow func)                               46.70   >= 0.00  pass
   worst hold slack, ps (fast func)                                12.30   >= 0.00  pass
   slice clock pin latency off its budget, ps u_slice_0 (slow func)      14.33   <= 18.55  pass
   slice insertion in place off the slice alone, ps u_slice_0 (slow func)       1.83   <= 5.00  pass
   flat insertion 543.4 (limit 600.0), skew 55.9 (limit 100.0)

Earlier releases
~~~~~~~~~~~~~~~~

Releases 1.0, 1.1, 2.0, 2.1, 2.2 and 2.3 were rebuilt from the committed files, and all 22 recorded
layout files compared equal (``make layouts-check``). They were not judged again in this run, which
``make release-older`` does. Release 3.0's own layouts joined ``runs/layouts.sha256``
after this run (commit ``d11bf7a``).

Hand-off
~~~~~~~~

``make handoff HANDOFF_RELEASE=3.0`` ran in the release's checkout once the release had ended, from
00:42 to 00:51. It wrote 46 files (280.2 MB) with a manifest that names commit ``9f724c2`` and a
clean work tree. Release 3.0's abstracts are new, so no earlier pins or masks are compared; the
north pins' positions come with the views:

.. code-block:: text

   north pins: 770 from x = 7.836 to 118.572 um, closest 0.144 um apart
   feed points of VDD: 105, 105 on its pins
   feed points of VSS: 105, 105 on its pins
   spm_slice_TT.lib: cell_leakage_power 647526536.3 pW, 10416.0 fJ each clk edge (19.3982 mW at 1.111 ns)
   spm_column_TT.lib: cell_leakage_power 21315565.0 pW, 49486.0 fJ each clk edge (89.1051 mW at 1.111 ns)
   spm_column SS func  setup_slack_ps own    83.548  hand-off    83.548  difference   0.000  pass
   MANIFEST.json: release 3.0, narrow column: ..., 46 files, 280.2 MB, commit 9f724c286ef8

Every hand-off SDC gave the same worst setup and hold as the own constraints at SS and FF in both
modes (0.000 ps apart).

CI
~~

``.ci/run`` on a clean clone of commit ``680f7f0`` with an empty HOME, beside the release run,
passed in 18 minutes 14 seconds. It takes release 3.0's slice through placement at eight threads
with the floorplan, equivalence and spare checks and runs ``--early`` on both narrow configurations,
in place of release 2.3's slice. It passed again on commit ``897f34c``, alone, in 17 minutes 11
seconds; the commit after it changes this record only.
