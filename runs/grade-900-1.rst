Grade 900 run 1: the slice at 1.111 ns
======================================

This run builds the slice of the 900 MHz grade (release 2.0, core clock
1.111 ns from ``constraints/grade_900.sdc``) inside release 1.0's outline and
pins. ``make GRADE=900 slice-place slice-final slice-views`` took it from
synthesis to GDS and views at the default 6 threads, and ``make GRADE=900
clock-slice`` measured its tree. ``make GRADE=900 signoff-run-slice
RECORD=1`` ran the whole sign-off of ``signoff/spm_slice_900.toml`` and wrote
its 25 figures to ``runs/signoff.csv``. The own checks were ``make -k
GRADE=900 scan-slice reset4-slice targets-slice``, then ``make GRADE=900
slice-floorplan-check`` and the equivalence check of the placed netlist.

The logs are ``g900_slice_r2.log``, ``g900_clock_slice_r2.log`` (with
``build/g900/checks/clock_slice/*.log``), ``g900_slice_signoff.log``,
``g900_slice_checks.log`` and ``g900_slice_ci.log`` in
``/var/cache/spm_logs``. A first pass at 8 threads (``g900_slice_route.log``)
gave the same final report figures.

.. image:: grade-900-1.png
   :width: 300

Synthesis and floorplan
-----------------------

Both levels were synthesized at 1.111 ns. The column reads the patched copy
of the sources that ECO 1 builds, so the grade has release 1.1's function.

======  ============================  ============================
Level   1.25 ns                       1.111 ns
======  ============================  ============================
slice   10,980 cells, 3,434.714 um2   11,012 cells, 3,437.149 um2
column  15,470 cells, 2,551.4 um2     15,377 cells, 2,549.4 um2
======  ============================  ============================

The figures are from ``synth.log`` in ``build/synth/slice`` and
``column_eco`` (1.25 ns) and in ``build/g900/synth`` (1.111 ns). Release
1.0's column had 15,634 cells. The slice keeps release 1.0's die
(``GRADE_SLICE_DIE_900`` in ``flow/grades.mk``), and the floorplan stops if
the netlist starts above the 54% target. The netlist grew by 2.4 um2 of
cells and still fits (``2_1_floorplan.log``):

.. code-block:: text

   Slice die given: 61.020 x 116.100 um, starting utilization 53.90% against 54.00%

Cell count of the ECO column
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO tree synthesizes to 164 fewer cells than release 1.0 because the flat
synthesis maps the operand crossbar differently, not because the patch
removes logic. Assigning the gates of the flat runs to modules by the
registers they feed, the whole drop lies in the crossbars: u_operand_xbar
882.5 to 752.9 cells (-129.6), u_request_xbar -16.6, u_pair_xbar -12.3, while
spm_port_in changes by +0.7. The operand crossbar reads neither the
interleave mode nor the request address; in the ECO's run its 44-bit output
select reads the flops' inverted outputs directly and about 128 inverters go
(INVx1 -128, AO221x1 -42, OAI22x1 -42, AO21x1 -41 against OAI21x1 +84 and
OA332x1 +42). Synthesized alone, spm_port_in goes from 1,081 to 1,083 cells
at 1250 ps. The column meets 1250 ps in synthesis with about 3 ps (release
1.0) and 2 ps (ECO 1) to spare, so a small change moves the mapper's area
recovery: at 2500 ps the sign turns (15,507 to 15,627, +120), with no
constraints 15,266 to 15,313 (+47), and with hierarchy kept 15,986 to 15,991
(+5). The two synthesis logs differ only in the count of x points in the
warning on power-up values (95 against 87).

============================  ===========  ======  ======
Synthesis of the column       Release 1.0  ECO 1   Change
============================  ===========  ======  ======
flat, 1250 ps                 15,634       15,470  -164
flat, 2500 ps                 15,507       15,627  +120
flat, no constraints          15,266       15,313  +47
hierarchy kept, 1250 ps       15,986       15,991  +5
spm_port_in alone, 1250 ps    1,081        1,083   +2
============================  ===========  ======  ======

These runs used a scratch folder in the build area and a copy of the
synthesis script that takes the top, the constraints and whether to keep the
hierarchy as arguments, and otherwise maps as ``tools/synth.tcl`` does. The
assignment splits a gate that feeds several modules evenly between them and
misses 5 cells of each netlist, the same on both sides. The grade's column
(15,377 cells) is a third mapping of the same sources.

Four-state reset at the grade's period
--------------------------------------

The reset testbenches hold ``localparam real PERIOD_NS = 1.25`` and ``tb/``
is locked. The ``reset4`` recipe (``tools/tools.mk``) therefore runs a copy
of the bench with the grade's period, 1.111 ns from
``constraints/grade_900.sdc``, and stops if the line is missing. From
``g900_slice_checks.log``:

.. code-block:: text

   RESET4 core period 1.111 ns
   RESET4 PASS: 516 cycles, 4 pairs      (synthesized, placed and final netlists)

The guard was seen to fail on a scratch copy of the bench with the period
set to 1.3 (it exits 0 on ``tb/reset4/reset4_slice_tb.sv``):

.. code-block:: text

   $ grep -q '^  localparam real PERIOD_NS = 1.25;$' /tmp/reset4_bad/reset4_slice_tb.sv; echo $?
   1

Clock tree
----------

The flow's final report (``6_final_slice.rpt``) gives these arrivals,
midway between early and late, where run slice-route-1 had 201.7 to 235.2 ps
(mean 208.1) at slow and 104.4 to 125.1 ps (mean 110.8) at fast.

.. code-block:: text

   slow  clock at 3366 sinks: 238.2 to 278.2 ps, mean 244.2, window 40.1; SRAM pins 265.2 to 278.2
   fast  clock at 3366 sinks: 120.8 to 144.7 ps, mean 128.5, window 23.9; SRAM pins 135.1 to 144.7

``make clock-slice`` gives the late arrivals in ps. The 800 MHz column is from
release 1.0's slice (``build/checks/clock_slice``), as in slice-route-1.

============================  =============  =============  =====
Figure                        800 MHz        900 MHz        Limit
============================  =============  =============  =====
insertion at SS               220.9 - 256.5  258.8 - 300.5  600
mean and entry at SS          228.46, 15.30  265.45, 21.08
window at SS                  35.6           41.7           70
insertion at FF               113.6 - 136.0  130.3 - 156.3  600
mean and entry at FF          120.82, 7.74   139.00, 10.56
window at FF                  22.4           26.0           70
============================  =============  =============  =====

The tree arrives about 37 ps later at SS. The column balances each slice
clock pin against the slice's own insertion, the mean at SS less the entry:
265.45 - 21.08 = 244.4 ps (``GRADE_SLICE_SINK_INSERTION_900`` in
``flow/grades.mk``, against 213.2 ps at 800 MHz).

Worst paths
-----------

From sign-off's reports in ``build/slice_signoff/timing/func`` (release 1.0's
slice, as in run slice-route-1) and ``build/g900/slice_signoff/timing/func``:

===========  =====  ===============  ==========================================  ======
Check        Grade  Start            End                                         Slack
===========  =====  ===============  ==========================================  ======
setup, SS    800    ``cfg_clear``    ``u_tag_match.meta[58][0]``, D              +139.6
setup, SS    900    ``cfg_clear``    ``u_operand_queue.u_head_gate.u_icg``, ENA  +104.6
hold, FF     800    ``scan_in[3]``   ``u_request_queue.g_slot[1].value[6]``, SI  +10.8
hold, FF     900    ``scan_in[3]``   ``u_request_queue.g_slot[0].value[3]``, SI  +11.2
===========  =====  ===============  ==========================================  ======

The input delay of ``cfg_clear`` is 0.4 of the period (500 ps, now
444.4 ps), and at 900 MHz the worst path ends at a clock gate's enable
(``SS/setup.rpt``). The hold paths pass the input buffer and one hold buffer
(``FF/hold.rpt``):

.. code-block:: text

                         0.4444    0.7061 v input external delay
               0.0148    0.0004    1.0265 ^ u_operand_queue.u_head_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
                                   0.1046   slack (MET)

   1    0.5985    0.0049    0.0124    0.1638 v hold3279/Y (BUFx2_ASAP7_75t_R)
                  0.0049    0.0000    0.1639 v u_request_queue.g_slot[0].value[3]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                                      0.0112   slack (MET)

Cell mix
--------

Standard cells of each ``6_final.def`` (``build/slice`` and ``build/g900/slice``)
by threshold voltage, without taps, fill and decap cells, with hold buffers
and area from the final reports.

==============  =======================  =======================
Cells           Release 1.0              900 MHz
==============  =======================  =======================
RVT (``_R``)    14,108 (99.34%)          14,282 (98.52%)
LVT (``_L``)    83 (0.58%)               172 (1.19%)
SLVT (``_SL``)  11 (0.08%)               43 (0.30%)
all             14,202, 2,337.5 um2      14,497, 2,362.7 um2
hold buffers    1,998, 160.0 um2 (6.8%)  2,124, 171.3 um2 (7.2%)
==============  =======================  =======================

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS spm_slice_900: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check passed 4 of 4, with no change in ports, pins, pin order or
outline against release 1.0's final DEF. The figures are from each level's
``slice_signoff/report.json`` (the 800 MHz ones also in ``runs/signoff.csv``):

=========================  =====================  =====================
Figure                     800 MHz                900 MHz
=========================  =====================  =====================
setup at SS                +139.6 ps              +104.6 ps
hold at SS, TT and FF      +38.5, +22.1, +10.8    +32.4, +18.5, +11.2
power at TT (SRAMs)        25.88 mW (22.08)       29.11 mW (24.76)
leakage                    0.647 mW (2.5%)        0.648 mW (2.2%)
static IR drop, VSS        0.48%                  0.53% (3.73 mV)
SLVT cells                 0.1%                   0.3%
=========================  =====================  =====================

Power rises by 12.5%, as the clock does (1.25 / 1.111), and leakage stays.
The worst drop lies at the tag table. Sign-off's own synthesis counts 11,007
cells, 5 fewer than the build's, as at 800 MHz.

The own checks passed: scan shift through the 4 chains of the placed and
final netlists (2546 cycles), four-state reset as above, and the targets
(hold buffers 7.25% of cell area, SLVT 0.30%, 53.98% at the floorplan, top
layer M6). The floorplan check read 54.8% at the floorplan with taps and
56.1% placed, as for release 1.0, and the equivalence check found the placed
netlist equal to the RTL with ``scan_en`` at 0. Global routing ended without
overflow and detailed routing without violations.

Open and unchecked
------------------

- DRC ran only on sign-off's sampled windows (36 of 84). The extra DRC draws
  are still to run.
- ``g900_slice_ci.log`` ran on the first pass. Its placed DEF has the same
  SHA-256 (``55b26cc0...``, ``build/g900/stamps/slice_cts.sha256``) as this
  pass's, but the floorplan and equivalence checks were not run again.
- Sign-off's power workload clocks at 1.112 ns, 1 ps over the period, because
  the bench's default time precision of 1 ps (the design description's bench
  timescale, 1ns/1ps) rounds the half period to 0.556 ns. The four-state reset
  runs rounded the same way.
- SRAM paths, power and drop are estimates from typical-only views.
- The grade's column is synthesized only. Its layout and its timing with
  this slice are not part of this run.
