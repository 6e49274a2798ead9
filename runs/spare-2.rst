Spare run 2: release 2.1's column
=================================

This run builds release 2.1's column on the slice of run spare-1, with 45
groups of SLVT spare cells added after global placement (doc/plan.rst, Spare
cells). ``make GRADE=900 SPARES=1 synth-column column-gds`` took it from
synthesis to GDS at 8 threads, ``make GRADE=900 SPARES=1 RECORD=1
signoff-run-column`` ran the whole sign-off of
``signoff/spm_column_spares.toml``, and ``make -k GRADE=900 SPARES=1
column-floorplan-check scan-column reset4-column targets-column clock-column
flat-timing spares-column`` ran the own checks. It took three passes, two of
which were stopped at global route or failed in sign-off. The logs are
``spare2_column_grt.log``, ``spare2_column_gds.log``,
``spare2_judge_column.log`` (first pass), ``spare2b_try_grt.log``,
``spare2c_try_grt.log`` (trials to global route in a scratch folder),
``spare2_column_gds2.log``, ``spare2_signoff_column.log`` and
``spare2_checks.log`` (final pass) in ``/var/cache/spm_logs``.

.. image:: spare-2.png
   :width: 320

The picture shows the routed column with its routing left out. Each spare
group is a small hatched box: two columns of thirteen in the spine, two rows
of seven in the north strip, one more beside each port's head register and one
below the mode register. The long hatched band down the middle of the spine is
the half-density placement blockage along the M7 strap (below).

Synthesis gave release 2.0's netlist (SHA-256 ``43a1c3a2...``, 15,377 cells).
The tree delays each slice clock pin to release 2.1's own slice insertion,
223.4 ps at SS (run spare-1).

Global-route overflow
---------------------

The first placement with 40 groups left 5 tracks of overflow on 5 edges at
global route, each one track over, at x 78.1 to 78.7 um and y 222.9 to
227.4 um. Release 2.0 overflowed by 4 tracks at the same spot (run
grade-900-2), which had not been looked into. It lies in the middle of the
spine, just under the north strip, on the full-height M7 VDD strap at x =
78.3 um. The strap's via stacks down to the rails leave two vertical tracks a
gcell there, and the clock trunk from the ``clk`` pin at the north edge and
the spine's wires to the port strips cross it. A partial placement blockage
(at most 50% of cells) over x 74 to 83 um and y 216 to 234 um cleared it: the
second pass, with 45 groups, reached detailed routing with no overflow.

That pass failed sign-off's drop check (below). Keeping cells out of the two
rows at the north edge moved the congestion down the same strap, to one track
over on one edge at (78.7, 108.3) um, beside the channel between the slices.
The blockage was therefore taken over the whole height of the spine (x 74 to
83 um, y 0 to 234 um), and the final pass reached detailed routing with no
overflow and 0 violations after detailed routing.

.. code-block:: text

   pass 1  Total  2285859  464619  20.33%   1 /  1 /  5   (40 groups)
   pass 2  Total  2285859  464619  20.33%   0 /  0 /  0   tightest (85.5, 232.6) 96%
   trial   Total  2285831  467088  20.43%   1 /  0 /  1   tightest (78.7, 108.3) 94%
   final   Total  2285859  479545  20.98%   0 /  0 /  0   tightest (85.5, 232.6) 100%

Drop at the north edge
----------------------

The second pass failed sign-off's ``ir`` check on VDD:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 526 s
   VDD  Worstcase IR drop: 1.73e-02 V   Percentage drop  : 2.47 %   (limit 2.25%)

The worst nodes were fill cells in the top row, at the east end of the north
edge. Along that row's VDD rail (y = 262.17 um) the drop rises steadily from
2.9 mV at the west end to 17.3 mV at the east end, so the rail is fed from its
west end alone. The grid is the same as release 2.0's (the special nets of
both final DEFs are identical): of the M7 straps, only the one at x = 1.2 um
reaches that rail. In release 2.0 the same rail reached 12.5 mV at its east
end, under the slices' worst of 13.3 mV. Release 2.1 put a few more hold
buffers in the two rows on that rail (5.1 uW against 3.3 uW), which was
enough to make it the worst. The final pass keeps every cell but the taps out
of those two rows with an empty placement region (a full blockage there
stops the detailed placer, since the taps and end caps are fixed in those
rows). VDD then dropped 1.90% and VSS 1.93%, at the slices as in release 2.0.
The grid itself was left as it is, since the M9 and edge shapes are part of
release 2.0's abstract.

Spares
------

From ``make spares-column`` on the final DEF and netlist:

.. code-block:: text

   function master                  cells  area um2  worst distance um
   inv      INVx2_ASAP7_75t_SL         90      5.25  17.6 (hold12510)
   buf      BUFx4_ASAP7_75t_SL         45      4.59  18.6 (rebuffer5839)
   nand2    NAND2x1_ASAP7_75t_SL       45      3.94  18.2 (g_port[2].u_port_out.u_queue.g_entry[3].value[68]$_DFF_P_)
   nor2     NOR2x1_ASAP7_75t_SL        45      3.94  18.5 (_17493_)
   aoi21    AOI21x1_ASAP7_75t_SL       45      5.25  18.1 (hold7121)
   oai21    OAI21x1_ASAP7_75t_SL       45      5.25  18.2 (g_port[1].u_port_out.u_queue.g_entry[0].value[6]$_DFF_P_)
   xor2     XOR2x2_ASAP7_75t_SL        45      7.22  17.9 (g_port[2].u_port_out.pair_token[71]$_DFFE_PP_)
   tie      TIELOx1_ASAP7_75t_SL       45      1.97
   ao22     AO22x2_ASAP7_75t_SL        90     13.12  18.1 (_17473_)
   dff      SDFHx1_ASAP7_75t_SL        45     16.40  18.4 (_17481_)
   total                              540     66.92
   SPARE CHECK PASS: 45 groups, 540 spare cells, 66.92 um2, worst distance 18.6 um (limit 20)

The spares are 1.65% of the standard-cell area with them. Placed utilization,
counted over the whole core with the four slices as the floorplan check
counts it, is 78.17% with the spares and 78.01% without. Over the top's own
rows beside the slices (13,157 um2) the spares add 0.5 points. The placed
layout's worst distance is 18.4 um. The chain tracer left the 45 spare flops
out and traced 21 chains.

ECO 1 made again from the final placement's spares, with each select held to
the two head address flops that it reads, each decode to its port's head
register and each buffer to its mode flop, and each spare used once (the
matching of design review, spare cell review, row 1): 40 of ECO 1's 41
functions find a spare within 20 um. The fourth buffer for the mode register
does not, since the mode flops were placed at about (76, 238) um and the
nearest free BUFx4 is 21.9 um away.

Against release 2.0
-------------------

======================================  ===============  ===============
Figure (sign-off unless noted)          release 2.0      release 2.1
======================================  ===============  ===============
setup at SS, ps                         +62.0            +78.3
hold at FF, ps                          +10.2            +10.3
shift setup at SS, ps                   +554.8           +565.5
power, mW (the top's own leakage)       127.52 (0.013)   127.55 (0.023)
IR drop (VDD, VSS)                      1.90%, 1.93%     1.90%, 1.93%
hold buffers (area share)               2,377 (4.18%)    2,599 (4.52%)
SLVT cells (share)                      1,004 (3.79%)    1,209 (4.41%)
LVT / RVT cells                         1,203 / 24,296   1,722 / 24,500
spares (all SLVT)                       --               540
global-route overflow                   4                0
flat setup at SS / hold at FF, ps       +63.5 / +11.6    +58.6 / +10.4
flat insertion / skew at SS, ps         465.8 / 48.9     451.5 / 56.0
slice pin budget at SS, ps              187.7 +- 15.4    185.3 +- 16.6
worst slice pin off its budget, ps      --               14.3 (u_slice_2)
======================================  ===============  ===============

The hold buffer and SLVT shares leave the spares out. The power of release
2.0 was taken at the bench's 1.112 ns, release 2.1's at 1.111 ns. The top's
leakage grows by 10 uW with more SLVT cells from repair and the SLVT spares.

Release 2.0's worst setup path at SS, from ``p0_opd_valid`` into port 0's
operand queue (+62.0 ps), keeps +87.8 ps. The worst is now from
``u_slice_2`` into the result crossbar's input queue
(``u_result_xbar.g_input[0].g_queue.u_queue.count[1]``, +78.3 ps). The worst
hold path at FF runs inside the configuration register
(``u_config.pending`` to ``u_config.pending_mode[0]``, +10.3 ps), where
release 2.0's ran between two entries of port 3's output queue (+10.2 ps).

Sign-off
--------

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed, 538 s
   PASS  gatesim      24 of 24 items passed, 540 s
   SIGNOFF PASS spm_column_spares: 30 passed; not applicable: antenna, rebuilt, faults, record

The frozen table held ports, pins, pin order and outline to release 2.0's
final DEF. The top floorplan check, scan shift (21 chains, 4,207 cycles), the
four-state reset at 1.111 ns (635 cycles on the synthesized, placed and final
netlists), the targets, the clock checks and flat timing with the clock
budget at all four slices passed.

Not checked
-----------

- The VDD rail of the two rows at the north edge stays fed from one end in
  the grid of releases 1.0 to 2.1. Only the cells were kept off it.
- The spare check does not compare each group's place with its planned site.
- DRC judged sign-off's sample of windows only.
- No fix was made from the spares in the layout.

Correction (release 2.2 work)
-----------------------------

The blockage over x 74 to 83 um and y 0 to 234 um was given as a partial one
(at most 50% of cells), but the final layout holds no cell at all inside it:
no logic, fill, decap or tap, over the 867 rows from y 0 to 233.82 um, where
release 2.0 has 12,400 cells. The placer and the fill step took it as a full
blockage. The band's top edge gives the column's only top-level GATE.S.1
place. Sign-off's DRC and LVS passed on their windows; the band was not
checked in full against well, implant or density rules. Filling it needs base
layers (doc/design_review.rst, Release 2.1 findings, row 4).
