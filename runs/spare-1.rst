Spare run 1: release 2.1's slice
================================

This run builds release 2.1's slice: the 900 MHz grade of release 2.0 with 21
groups of spare cells added after global placement (doc/plan.rst, Spare
cells). ``make GRADE=900 SPARES=1 THREADS=8 slice-final slice-views`` took it
from synthesis to GDS and views, ``make GRADE=900 SPARES=1 clock-slice``
measured its tree, and ``make -k GRADE=900 SPARES=1 RECORD=1 judge-slice`` ran
the whole sign-off of ``signoff/spm_slice_spares.toml`` and the own checks
(scan shift, four-state reset, targets, clocks and the spare check). CI's part
of ``make GRADE=900 SPARES=1 slice-ci`` after placement (the equivalence
check of the placed netlist, the floorplan check and the placed spare check)
ran on its own. The logs are ``spare1_slice.log``,
``spare1_clock_slice2.log``, ``spare1_judge_slice.log`` and
``spare1_ci_checks.log`` in ``/var/cache/spm_logs``.

.. image:: spare-1.png
   :width: 300

The picture shows the routed slice with each spare group in a hatched box: two
columns of seven west of the SRAMs and the register file, three in the channel
between the SRAM columns, and two each below and above them.

Synthesis gave the same netlist as release 2.0's (SHA-256 ``47355b80...``,
11,012 cells), which starts at 53.90% of release 1.0's die. The first pass of
this run (before the review's fixes, same slice settings) had stopped at the
placed check, which counts every unclocked register pin. The spare flops'
clock pins are tied low, so the check now allows exactly those 42 pins by name
and count.

Spares
------

From ``make spares-slice`` on the final DEF and netlist
(``build/g900s/checks/spares_slice_6_final.log``):

.. code-block:: text

   function master                  cells  area um2  worst distance um
   inv      INVx2_ASAP7_75t_R          42      2.45  17.6 (hold1974)
   buf      BUFx4_ASAP7_75t_R          21      2.14  17.9 (output237)
   nand2    NAND2x1_ASAP7_75t_R        21      1.84  17.8 (_13150_)
   nor2     NOR2x1_ASAP7_75t_R         21      1.84  18.3 (u_dq.g_entry[11].data[7]$_DFF_P_)
   aoi21    AOI21x1_ASAP7_75t_R        21      2.45  17.9 (_14778_)
   oai21    OAI21x1_ASAP7_75t_R        21      2.45  17.7 (u_tag_match.meta[66][2]$_SDFFE_PP0P_)
   xor2     XOR2x2_ASAP7_75t_R         21      3.37  17.8 (_13020_)
   tie      TIELOx1_ASAP7_75t_R        21      0.92
   ao22     AO22x2_ASAP7_75t_R         21      3.06  17.7 (_12073_)
   dff      SDFHx1_ASAP7_75t_R         42     15.31  17.1 (u_dq.g_entry[22].data[7]$_DFF_P_)
   total                              252     35.82
   standard cells without spares 2351.2 um2, spares 1.50% of the standard-cell area
   placed utilization 59.90% with spares, 59.38% without
   SPARE CHECK PASS: 21 groups, 252 spare cells, 35.82 um2, worst distance 18.3 um (limit 20)

Utilization here is standard cells, macros and taps over the core, as the
floorplan check counts it. Placed, it is 56.59% with the spares and 56.07%
without. Every spare was present with its ties and open outputs after every
stage, and detailed placement moved no spare more than 1.89 um from its
planned place. The 42 spare flops are on no chain: the chain tracer left them
out and traced 4 chains of 840 flops, and the scan shift passed on the placed
and final netlists.

Against release 2.0
-------------------

======================================  ===============  ===============
Figure (sign-off unless noted)          release 2.0      release 2.1
======================================  ===============  ===============
setup at SS, ps                         +104.6           +63.6
hold at FF, ps                          +11.2            +12.8
power, mW (leakage)                     29.11 (0.65)     29.03 (0.65)
IR drop                                 0.53%            0.53%
hold buffers (area share)               2,124 (7.25%)    2,078 (6.98%)
SLVT cells (share)                      43 (0.30%)       66 (0.46%)
LVT / RVT cells                         172 / 14,282     211 / 14,092
spares (all RVT)                        --               252
global-route overflow                   0                0
clock insertion at SS, ps               258.8 - 300.5    231.0 - 270.1
clock window at SS, ps                  41.7             39.1
======================================  ===============  ===============

The hold buffer and SLVT shares leave the spares out. Release 2.0's power was
taken at the bench's 1.112 ns, release 2.1's at 1.111 ns (the design
description's bench timescale is now 1ns/100fs).

The worst setup path is release 2.0's: ``cfg_clear`` into the clock gate of
the operand queue's head (``u_operand_queue.u_head_gate.u_icg``). It lost
41.0 ps for two reasons. The hold buffer on ``cfg_clear`` (``hold1223``)
now drives four loads of 8.9 fF and takes 55.8 ps, where release 2.0's took
34.9 ps, and the clock tree has six levels and 331 buffers rather than seven
and 378, so the gate's clock pin is reached 29 ps sooner. No spare is on the
path or beside it. The worst hold path at FF is the same in both releases,
``scan_in[3]`` into ``u_request_queue.g_slot[0].value[3]``.

The top's tree delays each slice clock pin to the slice's own mean insertion
at SS, 238.99 - 15.54 = 223.4 ps (``GRADE_SLICE_SINK_INSERTION_900s``), 21.0
ps less than release 2.0's 244.4 ps.

Sign-off
--------

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 37 s
   PASS  equiv        6 of 6 items passed, 43 s
   PASS  electrical   13 of 13 items passed, 55 s
   PASS  slack        36 of 36 items passed, 56 s
   PASS  clocks       10 of 10 items passed, 168 s
   PASS  drc          3 of 3 items passed, 372 s
   PASS  ir           2 of 2 items passed, 431 s
   SIGNOFF PASS spm_slice_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen table held ports, pins, pin order and outline to release 2.0's
final DEF. Equivalence passed with the spares present, and so did the
project's equivalence check of the placed netlist (``EQUIVALENT (exit 0)``).
Scan shift (4 chains, 2,546 cycles), the four-state reset at 1.111 ns (516
cycles on the synthesized, placed and final netlists), the targets and the
clock check passed.

Not checked
-----------

- The spare check does not compare each group's place with its planned site.
  A group moved away is caught only where the distance rule then fails.
- DRC judged sign-off's sample of windows only.
- A fix made from the spares was not tried in the layout; design review
  worked fixes through on paper and in OpenSTA.
