Column route 1
==============

This run takes the column top, ``spm_column``, from its synthesized netlist
through scan insertion, the clock tree, hold repair at SS and FF, routing on
M2 to M7, the GDS with the four slices merged, and a whole sign-off run. The
slices are the routed slice of slice route 1, read through its LEF and its
slow, typical and fast Liberty views. Every stage runs from the database of
the stage before it (``column-place`` to ``column-gds``).

.. image:: column-route-1.png
   :width: 300

Scan
----

The top's 5,526 flops are swapped for scan flops of the same drive after the
floorplan and stitched by location after a first global placement. The core
domain gets four chains of 1,367 flops and the ring domain one of 58:

.. code-block:: text

   Scan chain 16: 1367 flops, slice_rst_n\[2\]$_DFF_P_ to u_config.slice_clear\[2\]$_SDFF_PP0_
   Scan chain 20: 58 flops, u_ring_reset.first_stage$_DFF_P_ to u_ring_node.shadow_mode_valid$_DFFE_PP_

Our first stitch let chains end in the north strip, so that ``scan_out[18]``
was 101 ps short of its 500 ps functional budget after a 260 um wire to the
south edge. Each core chain now starts and ends on one of the eight flops
nearest the scan pins, and no synchronizer first stage is among them. The
long way up to a band of flops and back is then a shift path between two
flops.

Hold buffers
------------

With the chains in place and the stock cell list, hold repair put 6,048
buffers into the column (12.2% of the cell area, against a limit of 10%),
and global routing was left with 7 overflowing edges in the north strip. Two
groups needed them. Every column input has about 50 ps to make up at FF,
because its delay counts from the registers' mean arrival under early derate
and its register is clocked under late derate. The shift hops, from QN
straight to SI, had about 17 ps of slack on one leaf of the tree but lost the
skew between leaves, and the location order crossed leaves at 3,500 of the
5,500 hops.

We took two steps. The HB delay cells are freed for the flow, since an HB4
gives 34 ps for 0.10 um2 where a BUFx2 gives 13 ps for 0.07 um2. After the
tree, each chain is ordered again by clock leaf, keeping its flops, its first
and last flop and its rough path, so that a chain crosses from one leaf to the
next only once:

.. code-block:: text

   Scan chain 16: 1367 flops, 702 hops between leaves before, 57 after
   Scan chain 17: 1367 flops, 821 hops between leaves before, 117 after
   Scan chain 18: 1367 flops, 1008 hops between leaves before, 118 after
   Scan chain 19: 1367 flops, 998 hops between leaves before, 97 after
   Scan chain 20: 58 flops, 13 hops between leaves before, 6 after

The hold margin stays at 10 ps. The scan shift bench traced and shifted all
21 chains on the placed and the final netlist.

============================  =======  ========  ===========  =======  ========
Try                           Hold     Hold      Share of     Setup    Overflow
                              buffers  um2       cell area    SS
============================  =======  ========  ===========  =======  ========
BUFx2, location order         6,048    512.5     12.2%        +29.6    7
HB cells, location order      5,408    348.8     8.5%         +129.8   0
HB cells, new netlist         6,438    417.0     10.0%        +139.8   --
HB cells, leaf order          3,485    234.8     5.9%         +147.3   0
============================  =======  ========  ===========  =======  ========

The first row is at global route, the others are final. The third row shows
that 8.5% was luck: the same flow on the current netlist (next section)
reached the limit, and the final check stopped it.

Netlist
-------

The first sign-off run failed ``rtl`` on four registers of the ring node
(``shadow_clear``, ``shadow_mode[1:0]`` and ``shadow_mode_valid``), because
the netlist had been synthesized before the last change to the ring node's
RTL. The run below starts from a netlist synthesized again from the current
RTL with the project's synthesis script (15,634 cells, 5,526 registers).

Clock tree
----------

The tree is built from ``clk`` at the north centre with a skew bound of 30 ps,
clock wires estimated as M5 and the four slice clock pins as sinks. The tree
builder counts the slice's insertion from its Liberty view, so the slice pins
are clocked about 240 ps ahead of the top's flops. ``ring_clk`` has its own
tree of seven buffers at the south end. After the tree the constraints are read
again, so that the port budgets count from the tree's mean arrival, and setup
and hold are repaired at both corners.

Arrivals midway between early and late, from the final report:

.. code-block:: text

   slow  clk      flops  5468: 422.5 to 454.8 ps, mean 434.9, window 32.2
   slow  slice clock pins: 193.7 to 198.2 ps, spread 4.5
   fast  clk      flops  5468: 233.7 to 256.0 ps, mean 242.6, window 22.2
   fast  slice clock pins: 110.8 to 111.2 ps, spread 0.4

The flat run links the routed slice netlist in all four places, each with the
slice's own parasitics:

.. code-block:: text

   slow  top   clock pins  5468: 422.5 to 454.8 ps, mean 434.9
   slow  slice clock pins 13440: 380.9 to 407.6 ps, mean 391.3
   slow  sram  clock pins    24: 402.7 to 422.0 ps, mean 409.9
   slow  all   clock pins 18932: 380.9 to 454.8 ps, window 73.9
   fast  all   clock pins 18932: 210.4 to 256.0 ps, window 45.6

==============================  ===================  ======================
Figure                          Specification        This run (SS)
==============================  ===================  ======================
Latency at each slice clk pin   300 ps, within 15    194 to 198 ps
Slice insertion, flops, SRAMs   220 ps, window 70    187 to 224 ps
Top's own registers             470 to 570 ps        423 to 455 ps
Insertion, flat                 at most 600 ps       455 ps
Skew, flat                      at most 100 ps       74 ps
==============================  ===================  ======================

Every latency is lower than planned, and the slice pins are within 5 ps of
each other. The top's flops sit 44 ps after the mean of the slice's flops,
because the tree builder balances to the slice view's clock tree path, which
is longer than the routed slice's mean insertion.

Results
-------

Setup is at SS, hold at SS and FF, all in ps. The first four rows are the
flow's own estimates, the last two sign-off's extraction and the flat run.

==================  =========  =====  =======  =======  ========  =====  ======  =========
Stage               Setup WNS  TNS    Hold SS  Hold FF  Overflow  DRC    Cells   Area um2
==================  =========  =====  =======  =======  ========  =====  ======  =========
Placed              +118.5     0      +19.6    +2.5     --        --     20,908  3,435.6
Tree and repair     +171.6     0      +31.5    +10.0    --        --     22,669  3,575.0
Global route        +134.4     0      +41.2    +11.4    0         --     28,349  3,984.7
Final, extracted    +147.3     0      +38.5    +10.4    0         0      28,349  3,984.7
Flat, registers     +133.9     0      +38.5    +12.7    --        --     --      --
Sign-off            +162.5     0      +38.9    +10.0    --        0      28,349  3,984.7
==================  =========  =====  =======  =======  ========  =====  ======  =========

Cells and area are the top's standard cells without taps, fill and decap
cells. Before repair the tree left setup at -76.2 ps on 18 endpoints, the worst in
the result crossbar, and hold at -72.9 ps. The repair after the tree closed
both.

==============================  ======================================
Figure                          Value
==============================  ======================================
Hold buffers                    3,485 cells, 234.8 um2 (5.9% of area)
SLVT cells                      1,867 (6.6%)
Clock tree buffers              365 for ``clk``, 7 for ``ring_clk``
Detailed route                  0 violations
==============================  ======================================

Sign-off
--------

The first whole run, on the layout of the second row of the hold table,
failed ``rtl`` (the stale netlist), ``crossings`` (no entries yet for the
synchronized status flags, the handshake and the shadow configuration) and
the bench's ring-reset test, which the testbench has since settled. The
configuration now lists the flags and the handshake as synchronizers and the
shadow copy as qualified by the synchronized request.

The second run, on the final layout of this record, passed every check but
one:

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail spm_slice: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL spm_column (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

The slice's own whole run has not yet passed on its GDS, so that row stands
in ``signoff/pending``. The run wrote its figures to ``runs/signoff.csv`` for
the record check of later runs.

==============================  ======================================
Figure                          Sign-off
==============================  ======================================
Hold at TT                      +21.6 ps, shift mode as func
Clock latency at SS (mean)      449 ps
Clock skew at the registers     32 ps
Port register skew              19 ps
Clock slew at the registers     39.2 ps
Static IR drop                  1.33% (9.3 mV)
Power                           10.1 mW, the slices not counted
DRC                             0 on 87 of 432 windows
==============================  ======================================

Open and unchecked
------------------

- The slice's views are those of slice route 1. A new slice layout needs new
  views and this run again, and the levels check waits for the slice's own
  whole run to pass.
- The flat run judges only paths between registers, since the port budgets
  cannot be read on a linked hierarchy.
- The drop analysis feeds each supply over all of its M9 straps and counts
  no power inside the slices, which sign-off takes from the slice's own run
  once it passes. The bump pitch and pad width are not yet in the
  specification, so the feed points of the design review are not modelled.
- The final checks on hold-buffer share and SLVT share were seen to fail once,
  with limits of 5% and 2%.
