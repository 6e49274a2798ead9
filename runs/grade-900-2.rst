Grade 900 run 2: the column at 1.111 ns
=======================================

This run builds the column of the 900 MHz grade (release 2.0) around four
slices of run grade-900-1, inside release 1.1's outline and pins. The column
is synthesized from the sources patched by ECO 1 (``build/g900/eco/tree``),
so it has release 1.1's function, and is placed, clocked and routed afresh
at the default 5 threads:

.. code-block:: text

   make GRADE=900 synth-column column-place
   make GRADE=900 column-gds
   make GRADE=900 signoff-run-column RECORD=1
   make -k GRADE=900 column-floorplan-check scan-column reset4-column targets-column clock-column flat-timing

The logs are in ``/var/cache/spm_logs`` (``g900_column_*.log``). The layout
was built twice, before and after the change to ``constraints/spm_column.sdc``
below (``g900_column_place.log`` with ``g900_column_gds.log``, then
``g900_column_gds2.log``). The 27 reports that both passes log with a
checksum, from placement to the final stage, have the same checksums, and the
final report lines in the two logs are equal.

.. image:: grade-900-2.png
   :width: 300

Synthesis
---------

The patched sources map to 15,377 cells and 2,549.4 um2 at 1.111 ns
(``build/g900/synth/column/synth.log``), against 15,470 cells for ECO 1's
synthesis at 1.25 ns (``build/synth/column_eco``) and 15,634 for release 1.0
(``build/synth/column``). Sign-off's own synthesis counts 15,373.

The design plan (900 MHz grade, Limiting paths) expected a fresh synthesis
to fold ECO 1's mode 3 decode into the mapping. Release 1.1's worst path ran from ``u_config.mode[1]`` through the
ECO's cells to port 1's request queue, with +69.5 ps at 1.25 ns and about
-69.5 ps estimated at 1.111 ns as laid out. The grade's sign-off report of worst paths
(``timing/func/SS/setup.rpt`` in ``build/g900/column_signoff``, 15 paths)
holds none from ``u_config.mode``. The same folder's ``sta.tsv`` gives the
worst path at each of 11,748 setup endpoints. Of these paths, 61 start at
the mode register, and the worst of them comes 24th:

.. code-block:: text

   slack  max  setup  0  0.087121  g_port[3].u_port_in.u_request_queue.u_head_gate.u_icg/ENA  u_config.mode[0]$_DFFE_PP_/QN

The mode path keeps +87.1 ps, where the plan expected about +45 ps. The 23
endpoints ahead of it are limited by the column's valid inputs, so a mode
path into one of them, which the list would not show, keeps at least +62.0 ps.

Scan enable into the ring domain
--------------------------------

A trial placement on release 1.0's slice views
(``/var/cache/spm_build/g900/trial_column``, ``g900_trial_column_place.log``)
ended with -162.61 ps worst slack and -9,252.1 ps TNS, from ``scan_en`` into
a ring-domain synchronizer (``3_detailed_place.rpt``):

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_ring_node.g_status[2].u_sync.first_stage$_DFF_P_
                     0.00 9999.00 9999.00   clock clk (rise edge)
                     0.00 10000.00 10000.00   clock ring_clk (rise edge)
                                  -162.61   slack (VIOLATED)

The flow leaves ``scan_en`` free, so that shift paths get hold repair too,
and times it into chain 20's ring-domain flops between the nearest edges of
the two clocks. These come the greatest common divisor of the periods apart,
1,250 ps at 800 MHz but 1 ps at 900 MHz (9,999 against 10,000 ps), although
the tester changes ``scan_en`` only with the clocks stopped.
``constraints/spm_column.sdc`` now bounds the path at one core period in the
flow's mode wherever those edges come closer than a core period. Sign-off
holds ``scan_en`` by case analysis, so the bound does not reach it. The
grade's placement shows +750.25 ps on such a path against the 1,111 ps bound.

With the change, release 1.0's column rebuilt to its recorded final DEF
(``5f6f0bc5...``) on a clean clone with an empty build folder, and release
1.1's ECO stage to its own (``61a58cb2...``), in ``chk800_b.log`` to
``chk800_d.log``. A first form that bounded the path at every grade gave the
800 MHz column another DEF (``f39d1f51...``, ``chk800.log``), so the bound is
limited to the grades that need it.

Placement, tree and routing
---------------------------

Placement ended with +103.8 ps worst slack and no TNS at SS (reports in
``build/g900/column/reports/asap7/spm_column/base``), against +118.6 ps for
release 1.0's column at 1.25 ns. The post-tree hook aimed each slice clock
pin at 201.1 ps at SS, the mean of the top's flops less the grade's slice
insertion of 244.4 ps. Each pin took one buffer and came within 11.1 ps of
the target. Timing repair after the tree took setup from -56.0 ps to
positive. The final report (``6_final_column.rpt``) against release 1.1's,
arrivals in ps:

===============================  ======================  ======================
Figure                           Release 1.1             900 MHz
===============================  ======================  ======================
setup and hold, slow             +52.6, +43.8            +50.0, +37.9
setup and hold, fast             +434.4, +10.8           +319.3, +11.5
top's 5,468 flops, slow          410.5 to 430.3 (420.5)  389.1 to 415.4 (400.1)
top's 5,468 flops, fast          215.7 to 235.2 (226.2)  205.5 to 223.3 (214.7)
slice clock pins, slow           218.1 to 220.7          169.3 to 175.9
slice clock pins, fast           118.8 to 121.6          92.4 to 102.1
===============================  ======================  ======================

Global routing ended with an overflow of 4 tracks (``g900_column_gds2.log``),
where release 1.0's column had none. Detailed routing ended without
violations (``5_route_drc.rpt`` is empty). The wires total 262,774 um,
against 267,753 um in release 1.1.

Worst paths
-----------

From the sign-off reports in ``timing/func`` of
``build/column_eco_signoff`` (release 1.1) and ``build/g900/column_signoff``:

=========  =====  ===========================================  =============================================  ======
Check      Run    Start                                        End                                            Slack
=========  =====  ===========================================  =============================================  ======
setup, SS  1.1    ``u_config.mode[1]``                         ``g_port[1]`` request queue ``ring_count[0]``  +69.5
setup, SS  900    ``p0_opd_valid``                             ``g_port[0]`` operand queue ``ring_count[0]``  +62.0
hold, FF   1.1    ``scan_in[20]``                              ``u_ring_node.out_data[2]``, SI                +10.6
hold, FF   900    port 3 output queue, entry 0, bit 74         same queue, entry 1, bit 62, SI                +10.2
=========  =====  ===========================================  =============================================  ======

The grade's worst setup path is a column input with its 500 ps budget, which
does not shrink with the period. Four hold buffers lie on it, three of them
right after the input (``SS/setup.rpt``):

.. code-block:: text

                                 0.5000    0.9394 v input external delay
        1    0.3295    0.0123    0.0281    0.9692 v hold7042/Y (HB1xp67_ASAP7_75t_R)
        1    0.3595    0.0127    0.0291    0.9983 v hold10897/Y (HB1xp67_ASAP7_75t_R)
        1    0.5627    0.0157    0.0313    1.0296 v hold11788/Y (HB1xp67_ASAP7_75t_R)
        1    0.6205    0.0166    0.0348    1.2972 v hold11405/Y (HB1xp67_ASAP7_75t_R)
                       0.0219    0.0001    1.3498 ^ g_port[0].u_port_in.u_operand_queue.ring_count[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                                           0.0620   slack (MET)

The worst hold path is a scan hop from QN straight to SI in port 3's output
queue (``FF/hold.rpt``). Flat timing of both levels
(``slow_func.rpt``, ``fast_func.rpt`` and ``clock_budget.txt`` in
``build/checks_eco/flat`` and ``build/g900/checks/flat``), in ps:

=============================  ===============================  ===============================
Figure                         Release 1.1                      900 MHz
=============================  ===============================  ===============================
setup at SS                    +57.4 (release run +57.3)        +63.5
hold at SS and FF              +43.5, +10.3                     +37.9, +11.6
slice pins off budget, SS      -5.8 to -3.1 of 238.7 +- 22.0    -4.4 to +2.8 of 187.7 +- 15.4
slice pins off budget, FF      -2.0 to +0.9 of 129.2 +- 28.4    -2.1 to +8.4 of 102.5 +- 26.6
insertion, SS and FF           474.3, 257.7                     465.8, 255.6
skew, SS and FF                38.2, 26.5                       48.9, 36.5
=============================  ===============================  ===============================

Cell mix
--------

Standard cells of each final DEF (``build/column_eco`` and
``build/g900/column``) by threshold voltage, without taps, fill, decap cells
and the four slices, with hold buffers and area from the final reports:

==============  ========================  ========================
Cells           Release 1.1               900 MHz
==============  ========================  ========================
RVT (``_R``)    24,674 (90.83%)           24,296 (91.67%)
LVT (``_L``)    1,259 (4.63%)             1,203 (4.54%)
SLVT (``_SL``)  1,232 (4.54%)             1,004 (3.79%)
all             27,165, 3,939.4 um2       26,503, 3,914.8 um2
hold buffers    2,495, 173.1 um2 (4.4%)   2,377, 163.5 um2 (4.2%)
==============  ========================  ========================

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS spm_column_900: 30 passed; not applicable: antenna, rebuilt, faults, record

The frozen check passed 4 of 4, with no change in ports, pins, pin order or
outline against release 1.1's final DEF. The run wrote 26 figures to
``runs/signoff.csv``. The goals passed: 4 memory and 4 operand tokens a
cycle, 4 and 4 in the mode 3 spread run, 11 cycles from load to pair (at
most 13) and a die of 41,495 um2. Figures from each ``report.json``:

============================  ======================  ======================
Figure                        Release 1.1             900 MHz
============================  ======================  ======================
setup at SS, ``func``         +69.5 ps                +62.0 ps
hold at SS, TT and FF         +42.7, +23.0, +10.6     +37.1, +22.4, +10.2
setup at SS, ``shift``        +712.6 ps               +554.8 ps
static IR drop                1.72% (12.0 mV)         1.93% (13.5 mV)
power at TT                   113.5 mW                127.5 mW
of which the four slices      103.5 mW                116.4 mW
leakage of the top's cells    0.016 mW (0.16%)        0.013 mW (0.12%)
mutants, all and control      26/30, 18/20            26/30, 18/20
============================  ======================  ======================

Power rises by 12.4%, close to the clock's 12.5%. The power folder
(``instances.tsv``) gives leakage of the top's cells only. With each slice's
leakage from its own sign-off (0.647 and 0.648 mW), leakage is 2.3% of
release 1.1's column and 2.0% of the grade's.

An early sign-off run on the synthesized netlist (``g900_ci_early.log``)
failed its SDC check, because the shared sign-off settings gave the scan
ports 0.5 ns in ``func`` mode and the SDC writes 40% of the period
(0.4444 ns). The entries moved into each configuration
(``signoff/spm_column_900.toml``), and the check then passed 23 of 23 items.

The own checks passed (``g900_column_checks.log``). Scan shift ran through
all 21 chains (18,966 flops) on the placed and final netlists in 4,207
cycles, and the four-state reset at 1.111 ns on the synthesized, placed and
final netlists in 635 cycles with 8 pairs (632 at 1.25 ns). The targets read
4.18% hold buffers, 3.79% SLVT, top layer M7 and a 2.17 um channel. The
top's clock check gave a pin spread of 7.3 and 10.6 ps, insertion of 489.6
and 265.7 ps and skew of 69.1 and 45.4 ps at SS and FF with the slice budget.
The floorplan check read the outline of 158.11 x 262.44 um with 770 north and
63 south pins. Flat timing met the clock budget at all four slices as above.

Open and unchecked
------------------

- DRC ran only on sign-off's 87 of the column's 432 windows (92,111 markers
  of stock rules not judged). Extra draws are left to the release record.
- Global routing left 4 tracks of overflow, and detailed routing then ended
  without violations. The cause was not looked into.
- The first pass's final DEF checksum was not logged, so the passes are
  compared by their reports only.
- The bench, and so the power workload, clocks at 1.112 ns, 1 ps over the
  period, because the bench's default time precision of 1 ps (the design
  description's bench timescale, 1ns/1ps) rounds the half period to 0.556 ns.
  The four-state reset runs rounded the same way. Power, drop and the SRAM paths rest on typical-only SRAM views.
