===================================
Scratchpad column integration notes
===================================

The scratchpad column ``spm_column`` is a hard block of 158.11 by 262.44 um in ASAP7, placed once
under each column of processing elements and clocked at 800 MHz. It holds four copies of one
hardened partition, the bank slice ``spm_slice`` (61.02 by 116.10 um), around a spine that the
top level implements with its own logic. The slices are placed two on each side of the spine,
``u_slice_0`` (NW) and ``u_slice_2`` (SW) in MY, ``u_slice_1`` (NE) and ``u_slice_3`` (SE) in R0,
so that every slice's pins face the spine. This page lists what is handed over and what the chip
has to provide around the block.


Hand-over
=========

Every item is built from a clean checkout by the make target in the table. Files go under
``build/``, which is never committed.

.. list-table::
   :header-rows: 1
   :widths: 30 14 22 34

   * - item
     - level
     - make target
     - file
   * - synthesized netlist
     - slice, column
     - ``synth-slice``, ``synth-column``
     - ``build/synth/slice/spm_slice.v``, ``build/synth/column/spm_column.v``
   * - routed netlist, SPEF, GDS
     - slice
     - ``slice-final``
     - ``6_final.v``, ``6_final.spef``, ``6_final.gds`` in
       ``build/slice/results/asap7/spm_slice/base``
   * - LEF abstract, Liberty for slow, typical and fast
     - slice
     - ``slice-views``
     - ``spm_slice.lef``, ``spm_slice_slow.lib``, ``spm_slice_typical.lib``,
       ``spm_slice_fast.lib`` in ``build/column/slice_views``
   * - routed netlist and SPEF
     - column
     - ``column-final``
     - ``6_final.v``, ``6_final.spef`` in ``build/column/results/asap7/spm_column/base``
   * - GDS with the slices merged
     - column
     - ``column-gds``
     - ``6_final.gds`` in the same folder
   * - constraints
     - slice, column
     - none
     - ``constraints/spm_slice.sdc``, ``constraints/spm_column.sdc``

Each level has one constraint file for both modes. The mode is taken from the Tcl variable
``SIGNOFF_MODE`` or the environment variable of the same name, ``func`` or ``shift``. Without
either the file gives the layout's ``flow`` mode, which times ``func`` with ``scan_en`` left free.
The port delays count from the mean clock arrival at the port registers and are computed by the
procedure ``at_mean_arrival`` of the sign-off installation, which must therefore be present
wherever the constraints are read.

The slice's Liberty views are written from the routed slice with propagated clocks and no source
latency, so their arcs count from the slice's clock pin and include its own tree. The SRAMs have
typical views only, so at the slow and fast corners every path into or out of an SRAM is an
estimate.


Clock
=====

The clock enters at ``clk`` in the middle of the north edge and runs down the spine. Each slice
has its clock pin on its spine-facing edge, near the middle of its height. All four slices are
the same abstract, so the tree inside each is the same in all four placed contexts.

.. list-table:: Clock inside the slice (run slice-route-1)
   :header-rows: 1
   :widths: 16 28 28 28

   * - corner
     - mean insertion
     - window over flops and SRAM pins
     - SRAM clock pins
   * - SS
     - 208 ps
     - 34 ps
     - 223 to 235 ps
   * - FF
     - 111 ps
     - 21 ps
     - 118 to 125 ps

The partition's budget is this insertion and window behind the latency at its clock pin. The top
must deliver each slice's clock pin at the mean latency of the top's own flops minus about
208 ps at SS (111 ps at FF). The flat skew over every core flop and SRAM clock pin is at most
100 ps, and the slice's window takes 34 ps of it, so the spread of the four pin arrivals and of
the top's flops around them must fit in the remaining 66 ps. The insertion from ``clk`` to any
sink is at most 600 ps, and the plan aims at 470 to 570 ps to leave room for OCV.

In the four contexts this works out as follows.

- The north slices sit about 118 um closer to the clock pin than the south slices, which tap the
  trunk at its far end. The north taps are padded to the latency of the south taps.
- The west pair is mirrored (MY). Mirroring moves the clock pin to the slice's east edge but
  leaves its internal tree unchanged, so every tap sees the same load.
- The top's flops near the clock pin are padded to the same mean latency as the slice sinks.

``make clock-column`` measures the top's tree and adds the slice's own insertion range, measured
on the slice alone, at each slice clock pin. ``make flat-timing`` times the routed top with the
routed slice netlist and its SPEF in all four places.


Port budgets
============

Every budget counts from the mean clock arrival at the registers behind the port, and every
minimum delay is 0. The SS setup uncertainty of 40 ps is charged inside.

.. list-table:: Column ports
   :header-rows: 1
   :widths: 34 18 24 24

   * - ports
     - clock
     - ``func``, in and out
     - ``shift``, in and out
   * - ``pN_*``
     - ``clk``
     - 500 ps
     - 500 ps
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 5 ns
     - 5 ns
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - ``clk``
     - 500 ps
     - 4 ns
   * - ``scan_in[20]``, ``scan_out[20]``
     - ``ring_clk``
     - 4 ns
     - 4 ns
   * - ``rst_n``, ``ring_rst_n``
     - own clock
     - 1.25 ns to the synchronizer
     - 1.25 ns to the synchronizer

``scan_en`` is held by case analysis in both modes. Column ports are loaded with 2 fF and ring
ports with 4 fF, and every input is driven by a ``BUFx2_ASAP7_75t_R``.

.. list-table:: Slice ports
   :header-rows: 1
   :widths: 52 24 24

   * - ports
     - ``func``
     - ``shift``
   * - ``rq_*``, ``op_*``, ``ri_*`` valid and token, ``cfg_clear``, ``rst_n``
     - input 500 ps
     - input 4 ns
   * - ``ro_credit``, ``pr_credit``
     - input 312.5 ps
     - input 2.5 ns
   * - ``ro_*``, ``pr_*`` valid and token, ``rq_credit``, ``op_credit``, ``ri_credit``,
       ``dup_tag``, ``tag_mismatch``, ``busy``
     - output 500 ps
     - output 4 ns
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 500 ps
     - 4 ns

The slice's budgets matter only to the top, which drives every slice input from a register a few
microns away and captures every slice output in the spine.


Pins
====

Column
------

The 770 north pins are on M5 at every fourth track (0.192 um), centred on the edge. Port 0 is
at the west and port 3 at the east, and ``clk`` and ``rst_n`` sit between ports 1 and 2. Each
port begins at its west end with its six single pins (``req_valid``, ``req_credit``,
``opd_valid``, ``opd_credit``, ``pair_valid``, ``pair_credit``) and continues with its three
token buses interleaved bit by bit from bit 0. Port 0's token pins therefore start with
``p0_req_token[0]``, ``p0_opd_token[0]``, ``p0_pair_token[0]``, ``p0_req_token[1]``. The operand
bus ends at bit 43 and the request bus at bit 65, and the pair bus runs on alone to bit 75.

The 63 south pins are on M5 at every tenth track (0.48 um), within the spine. From west to east
they are the scan chains of the west slices (chains 0 to 3 and 8 to 11), the top's core chains
(16 to 19), ``scan_en``, ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data``,
``ring_out_valid``, ``ring_out_data``, chain 20, and the chains of the east slices (4 to 7 and
12 to 15). Each chain has its ``scan_in`` bit just west of its ``scan_out`` bit, and bus bits run
from bit 0 eastward.

Slice
-----

All 288 signal pins of the slice are on M4 on its west edge as drawn, spread evenly over the core
height. From north to south they are ``rq_``, ``op_`` and ``ri_``, then ``clk``, then ``ro_`` and
``pr_``, then ``cfg_clear``, ``dup_tag``, ``tag_mismatch`` and ``busy``, and at the south end
``rst_n``, ``scan_en``, ``scan_in`` and ``scan_out``. Within a link the credit comes first, then
the valid, then the token from its top bit down.


Power
=====

The slice's supply pins are its M6 straps (0.288 um on a 5.4 um pitch). The top's M7 straps cross
them and connect by vias. The column's supply pins are its M9 straps (1.6 um on a 21.6 um pitch),
on which the bumps land, with feed points as wide as a pad. M8 and M9 carry power only.

The 3% static drop per rail is split between the levels, because their drops add. The slice may
lose 0.75% and the top 2.25%. The routed slice shows 0.48% (run slice-route-1). The analysis
takes 1.5 mW for each active 256x32 SRAM and 2.5 mW for each 128x64.


Resets
======

``rst_n`` and ``ring_rst_n`` are asynchronous, active low, and synchronized inside the column.
The chip drives them at any time, and each reaches only the first stage of its synchronizer
within 1.25 ns. ``rst_n`` must be held for at least 16 ``clk`` cycles and ``ring_rst_n`` for at
least 4 ``ring_clk`` cycles, with the clock running. Whenever both domains are reset together, as
at power-on, ``rst_n`` must not be released before ``ring_rst_n`` has been low for its minimum
length. The reasons and the behaviour of each reset alone are given in the interface description
(Scratchpad column interface, section Resets).


Scan
====

The column has 21 chains, and each stays within one clock domain.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - ``scan_in``, ``scan_out`` bits
     - chains
     - shift clock
   * - ``[4s+3:4s]``
     - the four chains of slice ``s``, 840 flops each
     - ``clk``
   * - ``[19:16]``
     - the top's core domain
     - ``clk``
   * - ``[20]``
     - the ring domain
     - ``ring_clk``

Shift runs at 100 MHz on both clocks with ``scan_en`` high, which also opens every clock gate.
ASAP7's scan flop has only an inverted output, so every stage of a chain inverts, and the
patterns must allow for it. The lengths of the top's chains are fixed when the top is stitched
and are given in its run record.


Neighbour
=========

The column relies on the processing-element column above it for the reset, credit, ordering,
tag and clear rules listed in the interface description (Scratchpad column interface, section
Neighbour). The neighbour's port logic must take the same ``rst_n``, and its tree must be
balanced to the column's insertion, since the 500 ps port budgets count from the mean arrival on
both sides.


Status
======

The column is not signed off.

- The slice's sign-off is open on one testbench run. The column testbench's ring-reset test
  fails in the ring node, which lies outside the slice, and coverage, mutants and gate-level
  simulation of the slice wait on it. Every check on the slice's layout passed.
- The top's layout is in progress. It has been placed (run trial-1) and is being routed, so its
  tree, its hold repair, its scan chains and the flat timing across both levels are not yet
  measured.
- The DRC deck ran on 36 of the slice die's 84 windows.
- Sign-off does not hold the slice's Liberty views to its layout.
