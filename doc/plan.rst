=============================
Scratchpad column design plan
=============================

Each of the 16 columns of the accelerator owns a scratchpad column, ``spm_column``, which holds
4096 words of 32 bits. The processing-element column above it sends loads, stores and operands
through four ports, and gets back one paired token for every load, carrying the loaded word and
the operand that waited for it. The top level is a spine of four token crossbars, the port queues
and an 8-bit configuration ring. Four copies of one hardened partition, the bank slice
``spm_slice``, sit around the spine. Each slice holds four 256x32 single-port SRAMs for its
quarter of the words and a 128x64 two-port SRAM for its quarter of the tag-match table. What the
ports and registers do is specified in the interface description, and this plan explains how the
design does it and where its sizes come from.


Levels
======

.. list-table::
   :header-rows: 1
   :widths: 12 14 30 26 18

   * - level
     - module
     - instances
     - cells
     - macros
   * - partition
     - ``spm_slice``
     - ``u_slice_0`` (NW), ``u_slice_1`` (NE), ``u_slice_2`` (SW), ``u_slice_3`` (SE)
     - 10,970 each as synthesized, 14,202 as routed (run slice-route-1)
     - 4 ``fakeram7_256x32``, 1 ``fakeregfile_128x64``
   * - top
     - ``spm_column``
     - one
     - 15,630 of its own as synthesized, 27,128 as routed (run column-route-3)
     - the slices' 20

The slice is instantiated four times without parameter overrides, so the four copies are identical
and one abstract serves all of them. Its one sizing parameter is the depth of the disambiguation
queue (``DQ_DEPTH`` in the package), which may lie between 16 and 32. The statement of work
estimated the slice at about 22,000 cells and 24 entries, and the rule was to choose the depth
that brings the synthesized slice nearest to that estimate. Run trial-1 synthesized the slice at
the slow corner, before scan insertion and placement, and gave 9,762 cells (2,986 registers) at
24 entries and 10,980 cells (3,360 registers) at 32 entries. An entry therefore costs about 150
cells, of which about 47 are flip-flops, and the whole accepted range moves the slice by less than
2,500 cells. The rule sets the depth to its upper bound, and ``DQ_DEPTH`` is 32.

The estimate assumed about twice the logic that the slice needs, so the planned size is now what
the frozen design gives. A slice is planned at about 11,000 cells as synthesized and 14,200 as
routed, where scan, the clock tree, hold buffers and timing repair add about 3,200. The top is
planned at about 15,600 cells as synthesized and 27,100 as routed. The column as placed therefore
holds about 4 x 14,200 + 27,100 = 83,900 cells and 20 SRAMs, against the statement of work's
estimate of about 101,000. We neither pad the slice nor cut the top to meet the estimate. The
depth limits the stores in flight and not the throughput, and every cell serves the function.
The limits set each level's cell figure at twice its planned size (22,000 for the slice, 26,000
for the top), and sign-off holds each synthesized netlist to 1.5 times that figure.

.. list-table:: Planned size
   :header-rows: 1
   :widths: 22 26 26 26

   * - level
     - synthesized
     - routed
     - run
   * - slice, each
     - 10,970
     - 14,202
     - slice-route-1
   * - top, own logic
     - 15,630
     - 27,128
     - column-route-3
   * - column
     - 59,510
     - 83,936
     - column-route-3


Pipeline
========

The table follows an uncontended load whose operand is already parked. Every crossbar hop ends
in a spine register beside the pins of the slice or port that it feeds, so no path runs from one
partition into another without a top-level register between them.

.. list-table::
   :header-rows: 1
   :widths: 8 20 72

   * - cycle
     - where
     - step
   * - 0
     - top, north strip
     - request valid at the port pins and written into the port request queue
   * - 1
     - top, spine
     - request crossbar arbitration and mux into the spine register beside the slice
   * - 2
     - slice
     - request ingress queue written
   * - 3
     - slice
     - DQ compare and bank select, result egress slot reserved, SRAM address latched
   * - 4
     - slice
     - SRAM read or forwarded store data into the result egress register
   * - 5
     - top, spine
     - result crossbar into the spine register beside the slice that owns the tag
   * - 6
     - slice
     - result ingress queue written
   * - 7
     - slice
     - presence lookup, pair egress slot reserved, tag-table read address latched
   * - 8
     - slice
     - tag-table read data and the result into the pair egress register
   * - 9
     - top, spine
     - pair crossbar into the spine register below the port
   * - 10
     - top, north strip
     - port output register, pair valid at the pins from cycle 11

The count of 11 cycles leaves two spare against the limit of 13. The spare cycles are margin and
not planned stages. In particular no repeater stage is planned on any spine hop, because a
repeater lengthens the credit loops of all four identical slices. If placed timing ever needs
one, every queue depth on its loop is derived again and the change goes through design review.

Both loops that the architecture fixes at one cycle are closed in flip-flops, with the SRAMs
outside them. The DQ compare and forward mux run from the DQ registers to the result egress
register. The presence read, compare and update run from the presence registers back to themselves.


Data flow
=========

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 40

   * - crossbar
     - from
     - to
     - chosen by
   * - request
     - four port request queues
     - four slices (``rq_``)
     - the address, through the interleave mode
   * - operand
     - four port operand queues
     - four slices (``op_``)
     - the tag's slice bits
   * - result
     - four slices (``ro_``)
     - four slices (``ri_``)
     - the tag's slice bits
   * - pair
     - four slices (``pr_``)
     - four port output queues
     - the tag's port bits

Each crossbar is 4x4. Every output chooses round robin among the inputs that want it and holds a
credit counter for the queue it feeds. The result and pair crossbars have a two-entry input
queue per slice with a bypass, so a token at the slice pins can reach the output register in the
cycle it arrives. The port input checks the sequence number and drops it, so a port request
queue entry holds 57 bits. The request crossbar strips the slice bits of the address, using the
mode in force when the request leaves its port queue.

With uniformly random destinations each first-in, first-out input blocks the ones behind it, and
a 4x4 crossbar output saturates at about 65% of a token a cycle. We accept this and require full
rate for spread traffic only. Queues per destination would remove the blocking, but they would
quadruple the port buffering.


Queue depths
============

Every queue depth follows from its credit loop. A slot that is freed in one cycle can carry its
next token only after the credit has gone round the loop, so a loop of ``n`` cycles needs ``n``
slots for one token a cycle.

The port request and operand queues have the longest loop, because the neighbour registers our
credit before using it.

.. list-table:: Port request queue loop
   :header-rows: 1
   :widths: 12 44 44

   * - cycle
     - block
     - neighbour
   * - ``t``
     - token at the pins, written into a slot
     -
   * - ``t + 1``
     - head taken by the crossbar, credit register set
     -
   * - ``t + 2``
     - credit pulse at the pins
     - credit registered
   * - ``t + 3``
     -
     - counter updated, output register loaded
   * - ``t + 4``
     - next token at the pins, into the freed slot
     -

.. list-table:: Slice ingress loop (``rq_``, ``op_``, ``ri_``)
   :header-rows: 1
   :widths: 12 44 44

   * - cycle
     - spine
     - slice
   * - ``t``
     - arbiter spends a credit, spine register loaded
     -
   * - ``t + 1``
     -
     - token at the pins, written into the ingress queue
   * - ``t + 2``
     -
     - head processed and popped, credit register set
   * - ``t + 3``
     - credit arrives and is spent at once
     -

.. list-table:: Spine input queue loop (``ro_``, ``pr_``)
   :header-rows: 1
   :widths: 12 44 44

   * - cycle
     - slice
     - spine
   * - ``t``
     - token at the pins
     - taken through the bypass into the crossbar output register, credit register set
   * - ``t + 1``
     - credit arrives and loads the egress output register at once
     -
   * - ``t + 2``
     - next token at the pins
     -

This loop has no spare cycle. The spine drives ``ro_credit`` and ``pr_credit`` from a single
register, and the slice must not register them again.

.. list-table::
   :header-rows: 1
   :widths: 28 16 10 46

   * - queue
     - where
     - depth
     - loop
   * - port request, port operand
     - top, north strip
     - 4
     - 4 cycles, shown above
   * - slice request, operand, result ingress
     - slice
     - 3
     - 3 cycles, shown above
   * - result and pair crossbar input
     - top, spine
     - 2
     - 2 cycles, shown above
   * - slice result egress, pair egress
     - slice
     - 4
     - Reserved at issue (cycle 3 or 7), written a cycle later and sent the cycle after, so a
       slot returns after 3 cycles. The fourth slot absorbs one cycle in which the crossbar
       serves another slice.
   * - port output
     - top, north strip
     - 4
     - Crossbar output at ``t``, queue and port output register at ``t + 1``, pins and credit
       register at ``t + 2``, credit spent at ``t + 3``, so 3 slots keep the rate and the fourth
       is spare.
   * - DQ
     - slice
     - 32
     - none, it limits stores in flight
   * - tag-table write buffer
     - slice
     - 2
     - none, it takes the loser of a write-port conflict

On the neighbour's side the same reasoning gives 4 slots for its pair queue to take a pair every
cycle. Our pair credit counters are 4 bits wide.

Every queue ignores a write when it is full and a pop when it is empty. Neither happens within
the protocol, and neither is flagged.


Disambiguation queue
====================

The DQ holds stores in the order that the slice took them. Loads never wait in it. A load compares
its local address with every valid entry in one cycle, and the youngest matching store forwards its
data. An entry stops taking part in the compare once a younger store to the same address is
appended, so at most one entry can match. A load served from the DQ does not enable its bank.
Stores drain lazily, only in a cycle in which the slice takes no request or when a store arrives at
a full DQ. A bank therefore serves exactly one operation a cycle without an arbiter, because a load
and a drain never fall in the same cycle.

For example, suppose the slice takes these requests for local address ``0x015`` in consecutive
cycles with a DQ that already holds other stores.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - cycle
     - request
     - effect
   * - 1
     - store 1
     - appended, the DQ holds one store to ``0x015``
   * - 2
     - store 2
     - appended, store 1 stops matching
   * - 3
     - load
     - store 2 matches and forwards its data, the bank is not enabled
   * - 4
     - none
     - the oldest store in the DQ is written to its bank
   * - 5
     - store 3, DQ full
     - the oldest store leaves for its bank in the same cycle, store 3 is appended
   * - 6
     - load
     - forwards 3

Under sustained traffic the DQ stays full and loads of recent stores are served from it. When
traffic stops it drains at one store a cycle, in at most 32 cycles.


Tag match
=========

A tag names a destination port, an owning slice, one of 128 entries and a colour. Each entry keeps
its load-data half in bits 63:32 and its operand half in bits 31:0 of one 64-bit word of the
two-port SRAM. A half is written through the bit mask, in which a 1 writes its bit. Two presence
bits per entry and the three other tag bits (port and colour) of the waiting half are
flip-flops. In every cycle the heads of the result and operand queues look up their entries. A
token whose partner is present reads the table and leaves paired one cycle later. A token whose
partner is absent writes its own half and sets its presence bit. When both heads must write, the
result takes the write port and the operand goes into a two-entry write buffer of flip-flops,
which drains when the write port is free. A parking result always wins the write port, so only
operands enter the buffer and only a pairing result looks in it for its partner's data. The
presence bit is set when a half parks, wherever its data goes. A partner found in the buffer
pairs from it and is removed there. Its drain is cancelled in the same cycle, and no other half
drains in that cycle.

For example, the operand with tag ``0x123`` goes to slice 1 (tag bits 9 and 8), entry 17, and
parks with port 0 and colour 1. When the result with tag ``0x123`` arrives, it finds the partner
present with a matching port and colour, reads row 17 and leaves paired for port 0. A result with
tag ``0x122`` instead would name the same entry with colour 0. It is dropped and
``tag_mismatch`` is raised.

A harder case shows why one pair a cycle is enforced. Entries A and B are empty. In cycle 1
result A and operand B both park, so result A takes the write port and operand B goes into the
write buffer. In cycle 2 operand A could read result A from the table and result B could pair
from the buffer. Only one pair egress slot can be filled a cycle, so result B pairs from the
buffer, the buffered half is removed and its drain cancelled, and operand A waits one cycle.

At full rate the table's one read and one write port are both used every cycle, which is enough
when every operand reaches its entry no later than its load's result. With results first, both
heads often need the write port and the buffer only postpones the loss, so that rate is measured
and reported without a limit.


Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 14 14 22 50

   * - clock
     - period
     - pin
     - domain
   * - ``clk``
     - 1.25 ns
     - north edge, centre
     - everything except the ring node
   * - ``ring_clk``
     - 10 ns
     - south edge
     - the ring node and its side of the configuration handshake

The two clocks are asynchronous. The modes are ``func`` and ``shift``. In ``shift`` both clocks
run at 10 ns and ``scan_en`` is left free, since held at 1 it would also hold every clock gate's
test enable, and the timer passes no rising edge through such a gate. So every path is timed at
the shift period, the shift paths from each flop to the scan input of the next included, into and
out of the registers and SRAM clock pins behind clock gates too. ``func`` holds ``scan_en`` at 0.
Setup uncertainty is 40 ps and hold uncertainty 10 ps in both modes, with 5% OCV. Setup is closed
at SS (0.63 V, 100 C) and hold at SS and FF. The layout flow reads the same constraints in a third
mode, ``flow``, which has the timing of ``func`` but leaves ``scan_en`` free, so hold repair also
sees the shift paths.

Every signal between the domains passes a two-flop synchronizer wrapper, except the shadow
registers, which the core copies while the synchronized request holds them still. Those paths
are bounded to one core period. The shadow changes only at a ``ring_clk`` edge, and the core
copies it within three ``clk`` cycles of the request's rise, which is well inside one
``ring_clk`` period. For the same reason a ring reset drops the request first and clears the
shadow one ``ring_clk`` cycle later.

Both resets enter through a two-flop synchronizer in their own domain. ASAP7's scan flip-flop
has no reset pin, so every other control flip-flop resets synchronously. Payload registers (queue
entries, stage data, write-buffer data, ``ro_token`` and ``pr_token``) have no reset, because a
valid bit beside them is always reset. The core reset reaches each slice through a register in
the spine beside it, and the slice uses its ``rst_n`` directly with no second register. The grant
delay of 8 cycles covers the spine register, and it also covers the up to 4 cycles between our
release and the neighbour's.

After a core reset the configured flag is low and the port request and operand credits are
withheld. The ring side sees the flag low through its synchronizer and commits its shadow again
with the clear bit dropped, so the core always returns to the mode that was last written.
Without this, traffic in the first cycles after a reset would be routed by the reset mode and
later read back from another slice. The mode is taken from a commit only when the commit marks
it as written, and a ring reset clears that mark, so a clear written after a ring reset does not
change the mode.

The slice's ``busy`` is registered and reports a cycle late, which is one reason why the core
waits for 4 quiet cycles in a row before it applies a commit.

The ring never stalls, so writes land in staging registers with a dirty flag and reach the
shadow only between handshakes. The staged clear bit is dropped only when it has been copied, and
a second write during a handshake is carried by the next one.


Scan
====

The design has 21 chains, four in each slice, four in the top's core domain and one in the ring
domain. A chain stays within one clock domain and never ends on a synchronizer's first stage.
Chains are stitched in the layout after a first global placement and come out on the south edge
as ``scan_in`` and ``scan_out``. Shift runs at 100 MHz. The clock gates on the DQ and queue
entries are ASAP7 integrated clock gates whose test enable is ``scan_en``.

Every plain flop is replaced by its scan twin after the floorplan. ASAP7's scan flop has only an
inverted output, so each stage drives the next one's scan input from QN and a chain inverts at
every stage. The slice has 3,360 flops (run trial-1), stitched into four chains of 840. The top's
netlist has 5,526 registers in its two domains (run trial-1). With about 60 in the ring domain,
its four core chains come to about 1,370 flops each, and the stitched top gives their lengths.


Floorplan
=========

The column is 158.11 um wide and 262.44 um tall (run trial-1), 1.66 times taller than wide. Its
north edge abuts the processing-element column and carries the 770 port pins in that column's
order, port 0 at the west and port 3 at the east, each port's three buses bit-interleaved. The
pins are on M5 at every fourth track (0.192 um), so they take 148 um of the edge. The 4.6 tracks
a pin first assumed would need about 170 um, which is more than the column is wide. ``clk`` and
``rst_n`` sit at the centre of the north edge, between ports 1 and 2. The 63 ring and scan pins
are on the south edge, within the spine.

A north strip of 28.08 um holds the port queues and registers under their pins. The spine,
36.07 um wide, runs from the strip to the south edge. It holds the crossbar registers, the clock
trunk and, at its south end, the ring node and the scan ports. The slices sit two on each side of
the spine, the east pair in R0 and the west pair in MY, so that every slice's pins face the
spine. The plain channel between the north and south slice on each side is 2.16 um, against a
limit of 10 um. Partitions route on M1 to M6 and the top on M1 to M7. M8 and M9 carry power only.

The strip was planned at 25 um. The port logic and the spine registers beside each slice are
held in placement regions, and a cell outside every region cannot enter one. At 25 um the queue
pop logic and the crossbar arbiters, which belong to no single port, had no room between the port
regions and the north slices, and the top's placed slack swung from +88 to -284 ps with the
placement density. The strip is therefore 28.08 um, with a free band of 6.48 um below the port
regions and one of 3.24 um along the north edge for the port buffers. It then gave +88 to +195 ps
over densities of 0.55 to 0.70.

Slice outline
-------------

The slice outline follows from synthesis by a fixed rule. Its core area is the cell area, plus
the growth of every flop into its scan twin, plus the macros, divided by the utilization of 0.54.
The height is tied to the width so that the column stays near 1.7. With a 36 um spine, a 25 um
strip and a 10 um channel assumed, a slice of width ``W`` and height ``H`` gives a column
``2W + 36`` wide and ``2H + 35`` tall, and ``2H + 35 = 1.7 (2W + 36)`` gives
``H = 1.7 W + 13.1`` um. The width is rounded up to whole sites and the height to whole rows,
and the die adds 0.54 um on every side.

For the netlist of run trial-1 at 32 entries the rule reads ``(1,784 + 245 + 1,685) / 0.54 =
6,878`` um2 (cells, scan growth and macros). That gives a core of 59.94 by 115.02 um and a die of
61.02 by 116.10 um. These figures replace the first estimate of 57 by 113 um per slice and 150 by
256 um for the column, and the outline is locked at them.

Utilization is the area of the standard cells and macros over the core area. Taps, end caps, fill
and decap cells are left out, since they only fill what the logic leaves. The 54% of the
specification is judged at the floorplan, on the netlist with its flops already swapped for their
scan twins, and the figure then grows with the clock tree, hold buffers and repair.

.. list-table:: Slice utilization (run slice-route-1)
   :header-rows: 1
   :widths: 40 30 30

   * - stage
     - utilization
     - limit
   * - floorplan
     - 53.96%
     - 54%
   * - placed
     - 55.24%
     -
   * - routed
     - 58.35%
     -

Taps and end caps take another 0.83% of the core. Run trial-1 gave 54.8% at the floorplan with
them counted, and sign-off's own figure counts them too (59.2% on the routed slice).

The slice is 1.9 times taller than wide, because the constant of the rule is large against a
width of 60 um. That lets the column reach 1.66 around a spine of 36 um. It stays short of 1.7
because the strip and channel as built take 30.24 um of height where the rule assumed 35 um.

Inside the slice
----------------

Inside a slice the SRAMs have all their pins on one edge, on M4, and face the spine. The four
banks stand in two short columns of two (each SRAM is 8.36 by 42 um) along the slice's outer
edge. The tag table (8.36 by 33.6 um) stands nearest the spine-side band, which holds the
ingress and egress queues and the tag-match logic. The DQ and the bank ports sit between. Every
pin edge has a channel and halo with room for the hold buffers that the SRAM inputs need.

The tag table's M4 obstruction stops 0.1 um short of its west edge, where the banks' covers the
whole macro. In run slice-route-1 the router dropped vias from M5 onto the table's pins in that
strip, and detailed routing ended with 328 violations against the table's own supply bars. An M5
routing blockage 0.2 um wide along the table's west edge is therefore in place during routing,
so that its pins are reached on M4 as the banks' pins are. It is removed before the final DEF.


Clock plan
==========

The clock enters at the north centre and runs down the spine as a trunk on the upper layers.
Each slice's clock pin is tapped so that all four see the same latency. The SRAM clock pins hang
on the register tree, not on a tree of their own.

Slice tree
----------

The tree builder would give the six SRAM clock pins of a slice a tree of their own, clocked well
ahead of the flops. They are taken off the clock net before the tree is built, and afterwards
each gets its own buffer on an ungated leaf level of the register tree, fed like the leaf buffer
nearest to it. In run slice-route-1 a first version took the nearest leaf of any kind and put two
banks behind clock gates of the DQ, which would have clocked them only while one queue entry was
enabled. Only leaves whose path up to the clock pin passes through buffers alone are used now.

The tree is built with a skew bound of 30 ps. Run slice-route-1 measured these arrivals at the
3,360 flops and six SRAM clock pins, midway between early and late.

.. list-table:: Slice clock arrivals (run slice-route-1)
   :header-rows: 1
   :widths: 12 22 14 14 22

   * - corner
     - flops and SRAM pins
     - mean
     - window
     - SRAM pins
   * - SS
     - 201.7 to 235.2 ps
     - 208.1 ps
     - 33.5 ps
     - 223.4 to 235.2 ps
   * - FF
     - 104.4 to 125.1 ps
     - 110.8 ps
     - 20.8 ps
     - 118.3 to 125.1 ps

The SRAMs sit at the late end of the window, up to 27 ps after the mean of the flops. Sign-off
reads a latency of 207 ps at SS, 19 ps of skew at the registers and 12 ps at the port registers.

Budget
------

The partition's budget is a latency at its clock pin plus an internal window. The window is the
same in all four placed contexts, because the four slices are one abstract. The top meets the pin
latency at each of them, and sets it so that the slice's sinks arrive on average with its own
flops: the mean of the top's flops less the slice's own mean insertion. A pin may lie within X
of that latency, where X = (100 - W - T) / 2 for a slice window W and a spread T of the top's
flops. A pin that is e off moves its slice's sinks by e, so the flat skew stays within
W + T + 2X = 100 ps however the four pins fall. The four pins must also match within 100 - W.

All figures are late arrivals at SS in ``func`` mode, counted from the column's ``clk`` port,
and the slice's own figures are counted from its clock pin. The flat run measures them in each
placed slice, and the same table at FF is in the run record.

.. list-table:: Clock latency budget at SS (run column-route-3)
   :header-rows: 1
   :widths: 46 27 27

   * - item
     - measured
     - budget or limit
   * - insertion inside the slice alone, flops and SRAM clock pins
     - 205.6 to 241.2 ps, mean 213.2
     -
   * - window inside the slice, in each of the four places
     - 35.6 ps
     - at most 40.6 ps
   * - the top's own flops
     - 441.7 to 462.0 ps, mean 451.8
     -
   * - latency at the four slice clock pins
     - 232.9 to 235.6 ps
     - 238.7 +- 22.0 ps
   * - spread of the four pin latencies
     - 2.8 ps
     - at most 64.4 ps
   * - insertion from the column's ``clk`` pin, flat
     - 474.3 ps
     - 600 ps
   * - skew across every core flop and SRAM clock pin, flat
     - 38.2 ps
     - 100 ps

At FF the budget is 129.2 +- 28.4 ps and the pins arrive at 127.2 to 130.1 ps, with a flat skew
of 26.6 ps. The south slices tap the trunk at its far end, and the four pins still match within
3 ps, because the trunk's buffers are balanced to the slice pins as to any other sink.

The tree builder balances a slice pin against the insertion that the slice's timing view states,
which is about 40 ps short of the slice's real mean insertion at SS. In run column-route-2 the
pins therefore arrived about 40 ps early and missed this budget (run flat-clock-1), although the
flat skew of 61 ps stayed within its limit. The top's post-tree hook now delays each slice pin by
buffers on its own leaf net until it meets the budget (run column-route-3), and timing repair
follows on the final tree.


Port budgets
============

Port budgets count from the mean clock arrival at the registers behind the ports, not from the
clock pin. The neighbour abuts with its own tree balanced to the same insertion, so the 500 ps
port delays of the column do not add to the 600 ps insertion. At SS a column input has
1250 - 500 - 40 = 710 ps from the mean arrival to its register, and an output has the same from
its register to the pin. Hold at the inputs needs only the spread of the port registers around
their mean, at most 30 ps, plus the 10 ps hold uncertainty, not a delay as long as the insertion.

Slice
-----

The slice's budgets follow from the spine registers beside it, and every minimum delay is 0.
Every slice input is launched by a spine register a few microns from its pin. The spine side of
such a path is a clock-to-output and a short wire, well under 100 ps, so 40% of the period
(500 ps) leaves it ample room and the slice keeps 710 ps to its ingress queue. The credits
``ro_credit`` and ``pr_credit`` also come from a spine register straight to the pin, but the
slice uses them in their arrival cycle to load an egress register, so they get 25% (312.5 ps)
and the slice keeps 897.5 ps for the counter, the egress mux and the register. Every slice output
leaves a register, which needs little of the slice's 710 ps. The spine then has 500 ps from the
pin for the bypass, the round robin and the mux across the spine into a register beside the
destination. In run trial-1 the top's worst placed path was of this kind, the result crossbar's
credit loop from a slice's egress pins into a spine input queue's counter, and it kept +228.6 ps.

.. list-table:: Slice port budgets
   :header-rows: 1
   :widths: 34 30 12 12 12

   * - ports
     - outside the slice
     - ``func``
     - ``shift``
     - inside, ``func``
   * - ``rq_*``, ``op_*``, ``ri_*`` valid and token, ``cfg_clear``, ``rst_n``
     - spine register beside the slice
     - input 500 ps
     - input 4 ns
     - 710 ps
   * - ``ro_credit``, ``pr_credit``
     - spine credit register beside the slice
     - input 312.5 ps
     - input 2.5 ns
     - 897.5 ps
   * - ``ro_*``, ``pr_*`` valid and token
     - bypass, round robin and mux across the spine into a register
     - output 500 ps
     - output 4 ns
     - 710 ps
   * - ``rq_credit``, ``op_credit``, ``ri_credit``
     - crossbar arbiter beside the slice
     - output 500 ps
     - output 4 ns
     - 710 ps
   * - ``dup_tag``, ``tag_mismatch``, ``busy``
     - spine register or synchronizer
     - output 500 ps
     - output 4 ns
     - 710 ps
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - the top's scan path
     - 500 ps
     - 4 ns
     - 710 ps

In ``shift`` the same shares apply to the 10 ns period.

Top
---

.. list-table:: Column port budgets
   :header-rows: 1
   :widths: 34 22 22 22

   * - ports
     - clock
     - ``func``
     - ``shift``
   * - ``pN_*``
     - ``clk``
     - 500 ps in and out
     - 500 ps in and out
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 5 ns in and out
     - 5 ns in and out
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - ``clk``
     - 500 ps in and out
     - 4 ns in and out
   * - ``scan_in[20]``, ``scan_out[20]``
     - ``ring_clk``
     - 4 ns in and out
     - 4 ns in and out
   * - ``rst_n``, ``ring_rst_n``
     - own clock
     - at most 1.25 ns to the synchronizer
     - at most 1.25 ns to the synchronizer

The scan ports take 40% of the period on each side, and the column and ring ports keep their
functional budgets while the chains shift. The two resets reach only the first stage of their
synchronizers, so they are bounded like a clock crossing, by one core period and with no hold
check. ``func`` holds ``scan_en`` at 0 by case analysis; ``shift`` leaves it free, with the core
scan ports' budget of 4 ns in.


Results
=======

Setup is at SS and hold at the worse of SS and FF, in ps. Placed figures use ideal clocks and
wires estimated from placement. Paths into and out of the SRAMs rest on their typical-only views
with a doubled derate, so their slacks are estimates.

.. list-table::
   :header-rows: 1
   :widths: 16 10 38 18 18

   * - run
     - level
     - stage
     - setup
     - hold
   * - trial-1
     - slice
     - placed
     - +151.6
     - +20.0
   * - trial-1
     - top
     - placed
     - +228.6
     - -2.4, before hold repair
   * - slice-route-1
     - slice
     - placed again, repair at SS and FF
     - +119.7
     - +5.1
   * - slice-route-1
     - slice
     - sign-off, extracted
     - +139.6
     - +10.8
   * - column-route-1
     - top
     - global route
     - +29.6
     - +10.5
   * - column-route-2
     - top
     - sign-off, extracted
     - +78.8
     - +10.4
   * - column-route-2
     - flat column
     - both levels extracted, func and shift
     - +72.4
     - +7.0
   * - column-route-3
     - top
     - sign-off, extracted, slice pins on their budget
     - +155.4
     - +10.6
   * - column-route-3
     - flat column
     - both levels extracted, func and shift
     - +142.8
     - +9.3

Hold is repaired at SS and FF from placement on, with a margin of 15 ps in the slice. Neither
routed level of runs slice-route-1 and column-route-3 has routing overflow or DRC violations.

.. list-table:: Routed slice (run slice-route-1)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - value
     - limit
   * - standard cells
     - 14,202
     -
   * - hold buffers
     - 6.8% of standard-cell area
     - 10%
   * - SLVT cells
     - 0.1%
     - 28%

.. list-table:: Routed top (run column-route-3)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - value
     - limit
   * - standard cells of the top's own
     - 27,128
     -
   * - hold buffers
     - 4.4% of standard-cell area
     - 10%
   * - SLVT cells
     - 4.4%
     - 28%
   * - plain channel between stacked slices
     - 2.17 um
     - 10 um
   * - highest signal layer
     - M7
     - M7


Power grid
==========

The slice grid has M1 and M2 rails and M5 and M6 straps, with its supply pins on M6. The top
adds M7 straps and an M8 and M9 mesh fed from bump points, with pad-width feed points on the M9
straps. The 3% static drop per rail is shared out as 0.75% in the slice and 2.25% at the top,
because the two drops add. The slice's current crosses at most half a slice on its straps,
while the top's mesh carries the whole column from its feed points. At 0.7 V the shares are
about 5 mV and 16 mV. The routed slice of run slice-route-1 shows a static drop of 0.48%.

.. list-table:: Top-level straps
   :header-rows: 1
   :widths: 12 18 18 18 34

   * - layer
     - direction
     - width (um)
     - pitch per rail (um)
     - joined to
   * - M7
     - north to south
     - 0.544
     - 10.8
     - M2 rails, slice M6 pins, M8
   * - M8
     - east to west
     - 1.6
     - 10.8
     - M7, M9
   * - M9
     - north to south
     - 1.6
     - 21.6
     - M8, bumps

M8 runs at half the M9 pitch. A slice draws about 37 mA from each rail, and it reaches the mesh
through the M7 straps that cross its pins. With M8 at 21.6 um, that current ran up to 10.8 um
along M7 (about 0.74 ohm per um) before it met an M8 strap of its rail, and M8 itself carried the
column on half as many straps. At 10.8 um the M7 run is halved and the M7 to M8 and M8 to M9 vias
are doubled, while M9 and the bump plan stay as they are. M8 carries no signals, so the denser
straps cost no routing.

Each active 256x32 SRAM is taken as 1.5 mW and each 128x64 as 2.5 mW, which is 8.5 mW of macro
power per slice and 34 mW for the column. The standard cells add the power of the workload run.

Bump plan
---------

The column is fed from a flip-chip bump array that lands on its M9 straps. The straps run north to
south, 1.6 um wide, and alternate between VDD and VSS every 10.8 um, so each rail has a strap
every 21.6 um. The pads are 16 um wide and stand in rows 25 um apart. The rows alternate between
the rails, which gives each rail a row every 50 um. Within a row a pad is centred on every second
strap of its rail (43.2 um apart), and the rail's next row takes the straps in between, so every
strap has a pad every 100 um. Neighbouring pads of the two rails are 27.2 um apart, centre to
centre. Ten rows fit the height, centred on it, with VSS at the south edge.

.. list-table:: Bumps of each rail
   :header-rows: 1
   :widths: 10 40 40 10

   * - rail
     - rows (y, um)
     - pad centres (x, um), row by row in turn
     - bumps
   * - VSS
     - 18.72, 68.72, 118.72, 168.72, 218.72
     - 5.4, 48.6, 91.8, 135.0 and 27.0, 70.2, 113.4, 156.6
     - 20
   * - VDD
     - 43.72, 93.72, 143.72, 193.72, 243.72
     - 16.2, 59.4, 102.6, 145.8 and 37.8, 81.0, 124.2
     - 18

M9 is thin (about 0.4 ohm a square), so a bump that is modelled as one point crowds its current
into the strap right under its centre and reads far more drop than the real pad. Each pad
therefore feeds its strap at five points, 4 um apart, from one pad edge to the other. The pads on the outer VSS straps reach 2.6 um past the west edge and 6.5 um past the east
edge, which the chip's bump map must allow for. ``scripts/bump_sources.py`` writes these feed
points from the routed DEF into the top's sign-off configuration.

The top's drop is judged against 2.25% with these feed points and the slices' current included.
The slice's own drop, up to 0.75%, comes on top of it at the slice's cells. With each slice
drawing the 25.9 mW of its own sign-off run, whose SRAM power is the Liberty models' 22.1 mW,
the top draws 113.5 mW in all. The worst node on each rail is where the analysis draws a whole
slice's current at a single point, near the middle of the slice.

.. list-table:: Static drop of the top, each slice at 25.9 mW
   :header-rows: 1
   :widths: 28 18 18 36

   * - M8 pitch per rail
     - VDD
     - VSS
     - top's own cells, worst rail
   * - 21.6 um
     - 2.73% (19.1 mV)
     - 2.47% (17.3 mV)
     - 1.93%
   * - 10.8 um
     - 1.69% (11.8 mV)
     - 1.72% (12.0 mV)
     - 1.56%

These figures are estimates, because the slice enters only as a lumped load.


Verification
============

The ordering and tag-match rules are model-checked in Murphi before their RTL, at the smallest
size at which requests collide. ``model/murphi/messages.m`` covers the messages with two ports,
two slices, two addresses and two tags. ``model/murphi/pipeline.m`` follows one slice cycle by
cycle with its DQ, presence bits, write buffer and egress reservation. Both run with ``make
model``. The reference model and the self-checking testbench follow the interface description.
The slice is tested where it stands, inside the column. The kit's behavioural SRAM models OR new
data into the old word, and its two-port model has single-port pins, so the wrappers have their
own simulation models with the pins of the LEF.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 16 84

   * - run
     - content
   * - ``workload``
     - sustained spread traffic, measures the memory and operand rates and gives the activity for
       power
   * - ``latency``
     - uncontended loads with parked operands, measures the load to pair latency
   * - ``mixed``
     - sustained traffic with 10% and 50% of results before their operands, reports the rate
   * - ``random``
     - uniformly random addresses, tags and ports, reports the rate
   * - ``ordering``
     - same-address accesses from one and from several ports, DQ full and forwarding, sequence
       checks
   * - ``tags``
     - duplicate and mismatched tags, colour-only differences, write-buffer conflicts, one pair
       a cycle
   * - ``ring``
     - frames, register reads and writes, back-to-back writes, clears and mode changes around
       traffic
   * - ``reset_core``
     - core reset alone in mid-traffic and in each cycle of a commit, access in the first cycle
       after it
   * - ``reset_ring``
     - ring reset alone in each ring cycle of a commit, followed at once by a write
   * - ``reset_both``
     - both resets at their minimum length from a random start state and at every offset
   * - ``south``
     - full-rate traffic to the south slices only, the longest spine hops


ECO 1: interleave mode 3
========================

Release 1.1 gives mode 3 its own mapping, in which 16 consecutive words go to one slice (see the
interface description, Interleave modes). It is made as a functional ECO on release 1.0's routed
column. The slices, the outline, the pins and the clock tree stay as they were.

Change in the RTL
-----------------

Each port's request path takes its slice and local address from the mode as the head leaves the
port queue (``spm_port_in``). The patch ``eco/0001-mode3-rtl.patch`` selects ``addr[5:4]`` and
``{addr[11:6], addr[3:0]}`` there when the mode is 3 and keeps the package's mapping for modes 0
to 2. The package itself is not touched, because the slice reads it and would have to be judged
again. The mode register, the commit, the hold on the port queues during a commit and every rule
on a mode change stay as they are, so mode 3 follows them exactly as the other modes do.

Change in the layout
--------------------

The released mapping treats mode 3 as mode 0, which takes slice ``addr[1:0]`` and local address
``addr[11:2]``. Fed with ``{addr[11:6], addr[3:0], addr[5:4]}``, mode 0's mapping gives mode 3's
result. So the ECO leaves the mapping logic alone and rotates address bits 0 to 5 of each port's
head register in front of it whenever the mode is 3. Bit ``j`` takes bit ``(j + 4) mod 6`` in
mode 3. Each select is an AO22 of the bit, the rotated bit, mode 3 and its complement.

Each head address bit reaches the mapping through buffers and inverters that also feed the scan
chain. The ECO stage (``flow/spm_column/eco.tcl``) walks each bit's tree from the flop and cuts
every branch that leads only to logic off the last net that still leads to a scan input. The
select goes into that cut, beside the net's driver, and its rotated input is the net of the
other bit's tree with the same polarity that passes nearest, leaving out delay cells. The scan
path keeps its cells and connections, though nets that gain a select's input are routed again. The mode register sits in the spine's centre and its flops have
only a weak QN output, while the selects sit beside the ports. Each mode flop therefore gets two
BUFx12f beside it, one for the west ports and one for the east ports, and each port decodes mode
3 with a NOR2 and its complement with an OR2 beside its selects.

.. list-table:: Cells of ECO 1 (run eco-1)
   :header-rows: 1
   :widths: 40 20 40

   * - cells
     - count
     - place
   * - BUFx12f, mode buffers
     - 4
     - beside the mode register
   * - NOR2x2 and OR2x4, decode
     - 8
     - beside each port's selects
   * - AO22x2, selects
     - 25
     - beside the head register of each port
   * - total
     - 37
     -

Every new cell is SLVT, because the mode's path to the ports is the one that the ECO lengthens
most. The first try, with RVT cells and one buffer a mode flop for all four ports, missed setup by
3 ps in the flow's own timing, and a decode in the spine's centre missed by 23 to 61 ps. The
ECO's 37 SLVT cells add 0.1 points to the column's SLVT share.

Each new cell is placed by hand on the run of abutting fill and decap cells nearest to its target
that is wide enough, in the nearest rows first. Those cells are removed, the new cell is put at
the start of the run, and the rest of the run is filled again. Every start cell is locked while
the edited nets are routed, so none moves. Only the new and edited nets are routed again, apart
from a few neighbouring nets that the router moved: 73 nets were routed again in run eco-1, and
79 in release 1.1's layout, whose stage script only gained timing reports (run release-1.1).
Timing repair was not needed. In release 1.1's sign-off the column's worst setup slack is +69.5 ps
at SS, on the path from the mode register through the decode and a select into port 1's request
queue (+155.4 ps in release 1.0), and its hold slack at FF is +10.6 ps as before.

What the ECO keeps
------------------

The ECO's sign-off configuration (``signoff/spm_column_eco.toml``) compares the final layout with
release 1.0's routed column and keeps the ports, pin shapes, pin order, outline, clock tree and
the place of every start cell. The netlist and its logic change by the ECO's nature. The base
layers change where new cells take fill sites, and the wires of every routing layer change where
edited nets are routed again, so neither is kept. Its goals bound the ECO by the plan above:
at most 40 cells added, none removed, resized or moved, and at most 90 nets routed again (the 37
new nets, the 25 cut nets, the 25 nets that gain a rotated load and the two mode nets, less the
overlap). The new run ``mode3`` must measure 4.0 requests and 4.0 operands a cycle under spread
traffic in mode 3. Every run of release 1.0's bench passes on the ECO's RTL but ``ordering``, whose
step that reads words through mode 3 as mode 0 checks the behaviour that the ECO changes. The
ECO's bench keeps that step with its case regenerated from the revised model.


900 MHz grade
=============

The 900 MHz grade runs ``clk`` at 1.111 ns and becomes release 2.0. It has release 1.1's
function, so the column is synthesized from the released RTL with ECO 1's patches (``make
eco-tree``), and both levels are synthesized, placed, clocked and routed afresh. The column drops
into release 1.1's place with the same outline, ports, pin shapes and pin order, and the slice
keeps release 1.0's outline and pins. The RTL, its parameters and the testbench stay as they are,
so timing is closed in the layout alone. No grade run existed when this section was written, and
every figure at 1.111 ns ahead of Outcome is an estimate from the 800 MHz reports.

Limiting paths
--------------

The period shrinks by 139 ps, while the uncertainty (40 ps for setup, 10 ps for hold) and the 5%
derate stay. A path between two registers therefore loses 139 ps of setup slack. A slice port
path loses less, because the slice's port delays are shares of the period. A path from a link
input loses 83.4 ps and one from a credit input 104.3 ps. The column's ``pN_`` ports keep their
500 ps outside, so their paths lose the whole 139 ps. Hold does not depend on the period. The
estimates take the cells and wires of the 800 MHz layouts as they are.

.. list-table:: Limiting setup paths at SS, ``func`` mode (ps)
   :header-rows: 1
   :widths: 6 50 20 12 12

   * - no.
     - path
     - run
     - 1.25 ns
     - 1.111 ns
   * - 1
     - ``cfg_clear`` to ``u_tag_match.meta[58][0]``
     - slice-route-1
     - +139.6
     - +56.2
   * - 2
     - ``u_operand_queue.head_token[35]`` to the tag table's ``wdata_in[4]``
     - slice-route-1
     - +160.3
     - +21.3
   * - 3
     - ``u_operand_queue.head_token[35]`` to the enable of ``u_result_queue.u_head_gate``
     - slice-route-1
     - +161.5
     - +22.5
   * - 4
     - ``u_request_queue.head_token[39]`` to bank 2's ``ce_in``
     - slice-route-1
     - +188.6
     - +49.6
   * - 5
     - ``u_config.mode[1]`` through ECO 1's buffer, decode and select to
       ``g_port[1].u_port_in.u_request_queue.ring_count[0]``
     - release-1.1
     - +69.5
     - -69.5
   * - 6
     - ``p0_req_valid`` to the slot 2 clock gate of ``g_port[0]``'s request queue
     - column-route-3
     - +155.4
     - +16.4
   * - 7
     - ``u_slice_3/ro_token[40]`` to ``u_result_xbar.g_output[3].token[39]``
     - column-route-3
     - +157.7
     - +18.7
   * - 8
     - path 2 in ``u_slice_2``, flat
     - column-route-3
     - +142.8
     - +3.8

The slice's worst path (no. 1) would keep only +0.6 ps if it lost the whole 139 ps, but it starts
at ``cfg_clear``, whose 40% budget shrinks with the period. The slice is then limited by its
internal paths 2 and 3 at about +21 ps. Path 7 is the top's worst path away from the mode
register, and it keeps +10.7 ps in the flat run (+149.7 ps in run column-route-3).

As laid out in release 1.1, 117 endpoints at the top would fail, all of them on mode paths that
ECO 1 lengthened, and path 5 would fall to -81.7 ps in the flat run (+57.3 ps at 1.25 ns). The
fresh synthesis of the patched RTL folds the mode 3 decode into the mapping, so these paths
should again look like release 1.0's, where the same path kept +189.7 ps (run eco-1). The
synthesis reports of the 800 MHz build (``build/synth``) put the patched RTL's worst mode path
5.7 ps behind the released RTL's, both by ideal wires. Path 5 is therefore expected at about
+45 ps.

Paths 3, 5 and 7 lie in single-cycle steps of the credit loops (Queue depths). Path 3 is the pop
at ``t + 2`` of the slice ingress loop, because the operand head's tag decides whether the result
head pairs or parks in that cycle. Path 5 is step ``t + 1`` of the port request queue loop. The
mode picks the head's slice, the request crossbar arbitrates on it, and the grant pops port 1's
queue. Path 7 is the bypass of the spine input queue loop, which has no spare cycle. Path 1 ends
in the tag-match flops that hold the waiting half's port and colour, which are read, compared
and written in the same cycle. Path 6 is the write at ``t``, straight from the pins. None of them
can take a register without a change to the RTL.

Paths 2, 4 and 8 end at an SRAM, path 2 at the tag table (``fakeregfile_128x64``) and path 4 at a
bank (``fakeram7_256x32``). Both macros have typical views only. The doubled cell derate in
``constraints/spm_slice.sdc`` widens their read arcs, while the setup times at their inputs come
from the typical view as they stand, so these slacks are the least certain of the table. The
read side is far from limiting, at +768.5 ps into the pair egress register (run slice-route-1).

Levers
------

We apply the levers in order of cost, and threshold-voltage swaps come first. R, L and SL cells
of one function share a footprint, so a swap moves nothing. In the kit's SS tables a ``BUFx2``,
``AND2x2`` or ``AO22x2`` at a mid-table load is a fifth to a quarter faster in L than in R, and
over a third faster in SL. The cost is leakage. At TT an SL cell leaks about 10 nW and an R cell
about 0.15 nW (power reports of runs slice-route-1 and release-1.1). The SLVT share may reach 28%
of cells at each level, against 0.1% in the slice (run slice-route-1) and 4.5% at the top (run
release-1.1). The data path of path 5 in release 1.1 holds 16 R cells with 599 ps and 7 L cells
with 253 ps. Swapping them to SL would gain about 250 ps on paper, far more than the 69.5 ps it
lacks as laid out.

Sizing and buffering in repair come next. They add placed area but do not touch the starting
utilization, which is judged on the synthesized netlist. Faster cells also shorten the hold
paths that share them, so hold is repaired at SS and FF after every setup step, and hold buffers
must stay under 10% of the cell area (6.8% in the slice and 4.4% at the top, runs slice-route-1
and release-1.1).

The clock comes third. The partition budget is derived as in Clock plan (Budget), from the
grade's slice alone and the top's registers. ``make clock-slice`` on the grade's routed slice
gives the slice's own mean insertion, which the column's post-tree hook aims at
(``GRADE_SLICE_SINK_INSERTION_900`` in ``flow/grades.mk``, 213.2 ps at SS in run slice-route-1).
The flat skew limit of 100 ps and the insertion limit of 600 ps do not change with the period.
With release 1.1's figures, W = 35.6 ps and T = 20.3 ps give X = 22.0 ps, and the pin budget is
238.7 +- 22.0 ps at SS. The four pins lay 3.1 to 5.8 ps off it (run release-1.1). Every ps of
useful skew that widens W or T takes half a ps from X, so both levels together can spend about
30 ps of skew before pins placed like release 1.1's would fall outside.

Only path 5 justifies useful skew in these reports. Its start flop ``u_config.mode[1]`` is
clocked at 463.8 ps in release 1.1's sign-off, at the late end of the top's registers (441.7 to
462.1 ps in its flat run). Clocking both mode flops about 20 ps earlier gains as much on every
mode path and leaves T as it is. Their own inputs kept +227.5 ps at SS, about +88 ps at
1.111 ns (run release-1.1). The slice needs no skew by these estimates, and its SRAMs already sit
at the late end of its window, which helps the write paths.

Synthesis mapping is the last lever. The synthesized slice may not grow in area, because its
starting utilization was 53.96% of the 54% allowed (run slice-route-1), which leaves about
2.8 um2. Synthesis at 1.111 ns must therefore keep the slice's area, and a faster mapping is
tried only for a path that the other levers cannot close. Synthesis's own slacks use ideal clocks
and fan-out wire estimates before any repair (-406.2 ps for the slice at 1.25 ns against
+139.6 ps routed, ``build/synth``), so they rank paths but do not predict them.

Budgets
-------

.. list-table:: Port budgets at 1.111 ns, ``func`` mode
   :header-rows: 1
   :widths: 40 20 20 20

   * - ports
     - outside
     - inside, less 40 ps
     - inside at 1.25 ns
   * - slice link inputs, ``cfg_clear``, ``rst_n``, every slice output, slice scan ports
     - 444.4 ps (40%)
     - 626.6 ps
     - 710 ps
   * - ``ro_credit``, ``pr_credit``
     - 277.8 ps (25%)
     - 793.3 ps
     - 897.5 ps
   * - ``pN_*``
     - 500 ps
     - 571 ps
     - 710 ps
   * - column ``scan_in[19:0]``, ``scan_out[19:0]``
     - 444.4 ps (40%)
     - 626.6 ps
     - 710 ps

The column ports keep 611 ps of the period inside instead of 750. The ring ports and every
``shift`` budget stay as they are. Every crossing between ``clk`` and ``ring_clk``, the copy of
the shadow configuration and both reset inputs are bounded at one core period by
``set_max_delay`` in ``constraints/spm_column.sdc``, which reads the grade's period, so the bound
becomes 1.111 ns. The worst of them, ``u_slice_0``'s ``dup_tag`` into the ring node's status
synchronizer, kept +712.6 ps in run release-1.1, about +573.6 ps at the grade.

Power rises by 9/8 with the clock, as the limits' SRAM figures do (1.69 mW per 256x32 and
2.82 mW per 128x64). The drop was judged at the Liberty models' SRAM power, which is higher
(22.1 mW per slice against 8.5 mW stated, run slice-route-1), and we scale that. The slice drew
25.9 mW with 0.65 mW of leakage (2.5%), nearly all of it in the SRAMs, and a drop of 0.48%
(run slice-route-1). The top's own cells drew 10.0 mW of the column's 113.5 mW, with 15.6 uW of
leakage (0.16%), 11.3 uW of it in SLVT cells, and the top's drop was 1.72% (run release-1.1).
SLVT at 28% of cells adds about 0.04 mW of leakage per slice and 0.07 mW at the top. The grade
then draws about 29.1 mW per slice and 127.6 mW for the column, and the drops come to about
0.53% in the slice and 1.93% at the top, against 0.75% and 2.25%.

Targets
-------

.. list-table:: Targets of the grade
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - limit
     - 800 MHz, slice and top
   * - setup at SS, hold at SS and FF, each level, ``func`` and ``shift``
     - >= 0
     - +139.6 / +10.8 and +69.5 / +10.6 ps, worst hold at FF (release-1.1)
   * - flat setup and hold at SS and FF, both modes
     - >= 0
     - +57.3 / +10.3 ps (release-1.1)
   * - flat skew over core flops and SRAM clock pins, flat insertion
     - <= 100 ps, <= 600 ps
     - 38.2 and 474.3 ps at SS (release-1.1)
   * - slice clock pins
     - within the partition budget at all four slices, SS and FF
     - met (release-1.1)
   * - port budgets
     - as in the table above, per partition
     -
   * - crossings and reset inputs
     - ``set_max_delay`` 1.111 ns
     - +712.6 ps at 1.25 ns (release-1.1)
   * - hold buffers
     - < 10% of cell area
     - 6.8% and 4.4% (release-1.1)
   * - SLVT cells
     - <= 28% of cells
     - 0.1% and 4.5% (release-1.1)
   * - slice utilization at the floorplan
     - <= 54%
     - 53.96% (slice-route-1)
   * - plain channel between stacked slices
     - <= 10 um
     - 2.17 um (release-1.1)
   * - static IR drop
     - 0.75% in the slice, 2.25% at the top
     - 0.48% and 1.72% (release-1.1)
   * - die area, with the outline, ports, pins and pin order kept
     - 7,085 um2 and 41,500 um2
     - 7,084.4 and 41,494.9 um2 (release-1.1)
   * - memory and operand tokens a cycle, modes 0 and 3
     - >= 4.0
     - 4.0 (release-1.1)
   * - load to pair
     - <= 13 cycles
     - 11 (release-1.1)

Runs
----

Run grade-900-1 builds the slice with ``GRADE=900``. It synthesizes at 1.111 ns and floorplans
on release 1.0's outline and pins (``GRADE_SLICE_DIE_900``), and the floorplan stops if the
netlist starts above 54%. Placement, the tree and routing follow, then the slice's sign-off
(``signoff/spm_slice_900.toml``) and ``make clock-slice``. Run grade-900-2 then builds the
column on the grade's slice views. The patched RTL is synthesized and placed inside release
1.1's outline and pins, the tree delays each slice pin to the measured insertion, and repair and
routing follow. It ends with the column's sign-off (``signoff/spm_column_900.toml``) and ``make
flat-timing GRADE=900``.

Each idea is judged on the placed database first and then at global route, before any detailed
route or sign-off. A path that does not close gets at most three attempts, each founded on a
report that shows why it should help. After the third it is recorded as pending in its run
record, with its best figure and the run that gave it.

Outcome
-------

Runs grade-900-1 and grade-900-2 met every target of the grade, with more margin than the
estimates gave. The slice's worst setup at SS is +104.6 ps, from ``cfg_clear`` to a clock gate's
enable in the operand queue, where paths 1 to 3 were estimated at +21 to +56 ps. The column's is
+62.0 ps, from ``p0_opd_valid`` into port 0's operand queue, against about +16 ps estimated for the
port paths (path 6). The mode path (path 5), estimated at -69.5 ps as laid out and about +45 ps
after a fresh synthesis, came out at +87.1 ps at its worst endpoint. Flat setup is +63.5 ps, where
path 8 gave +3.8 ps. Hold at FF is +11.2 ps in the slice, +10.2 ps in the column and +11.6 ps
flat, against +10.8, +10.6 and +10.3 ps at 800 MHz (runs slice-route-1 and release-1.1). The
drop came to 0.53% in the slice and 1.93% at the top, as estimated, and power to 29.1 mW per
slice and 127.5 mW for the column, against 29.1 and 127.6 mW estimated.

No lever beyond the flow's stock repair was used. Synthesis ran at the grade's period and grew the
slice by 2.4 um2, which still started at 53.90% of release 1.0's die (run grade-900-1). Repair
picked among the three thresholds as it does at 800 MHz. The SLVT share grew from 0.1% to 0.3% in
the slice (11 to 43 cells, run slice-route-1 against grade-900-1) and fell from 4.5% to 3.8% at
the top (1,232 to 1,004 cells, run release-1.1 against grade-900-2), far below the 28% allowed.
No useful skew was set. The tree only aims each slice clock pin at the budget of Clock plan,
which is now 187.7 +- 15.4 ps at SS (run grade-900-2).

Spare cells (release 2.1)
=========================

Release 2.0 has no spare cells, so a fix after tape-out needs new base layers, as ECO 1 did
when it put 37 new cells on fill sites. Release 2.1 is release 2.0 laid out again with groups of
spare gates and flops at both levels, so that a later fix can be made in metal and vias alone. It
keeps release 1.1's function (``make eco-tree``), release 2.0's outline, ports, pins and pin
order, and the grade's limits. The netlist is the same as release 2.0's, so the slice still starts
at 53.90% of its die. The spares are added in the layout after global placement and appear in no
RTL. ``SPARES=1`` (with ``GRADE=900``) adds the spare step and uses the build folder
``build/g900s``. This section was written before the first run with spares, and its figures come
from release 2.0's final layouts (runs grade-900-1 and grade-900-2).

Mix
---

A group holds the small functions from which a fix is usually built. Release 2.0's final
netlists give the share of each function below. The AND-OR and OR-AND cells with three to eight
inputs that synthesis picks are left out of the groups, since a fix can build any of them from
the NAND, NOR, AOI and OAI cells beside an inverter.

=============================  ===============  ===============
Function (release 2.0, final)  Slice cells      Column cells
=============================  ===============  ===============
Scan flops (SDFHx1, SDFHx2)    3,360 (23.2%)    5,526 (20.9%)
Buffers, hold delay cells      3,166 (21.8%)    11,126 (42.0%)
Inverters                      2,679 (18.5%)    3,815 (14.4%)
Other AND-OR, OR-AND           3,175 (21.9%)    4,198 (15.8%)
AND, OR                        1,253 (8.6%)     660 (2.5%)
AO22, AO221, AO222             223 (1.5%)       529 (2.0%)
XOR, XNOR                      234 (1.6%)       40 (0.2%)
Two-input NAND, NOR            217 (1.5%)       75 (0.3%)
AOI, OAI                       138 (1.0%)       448 (1.7%)
Clock gates, ties, others      52               86
=============================  ===============  ===============

The kit has no multiplexer cell. Synthesis and ECO 1 both build a two-input multiplexer from an
AO22 (ECO 1 used 25 AO22x2 selects), with an inverter on the select where needed, so the AO22x2
stands for the multiplexer. Flops make up a fifth of each level, and a fix that adds state needs
a flop of the design's own kind (SDFHx1). Each level gets one kind of group. The slice's cells
are RVT. The column's are SLVT, since the top's port and mode paths keep the least slack, and a
threshold cannot be changed in metal later.

=============  ========  =====  ======
Function       Cell      Slice  Column
=============  ========  =====  ======
inv            INVx2     2      2
buf            BUFx4     1      1
nand2          NAND2x1   1      1
nor2           NOR2x1    1      1
aoi21          AOI21x1   1      1
oai21          OAI21x1   1      1
ao22           AO22x2    1      2
xor2           XOR2x2    1      1
dff            SDFHx1    2      1
tie            TIELOx1   1      1
Threshold                RVT    SLVT
Cells                    12     12
Area (um2)               1.71   1.49
=============  ========  =====  ======

The column's group has a second AO22x2 and one flop less than the slice's. ECO 1, the one fix
made so far, was a change at the top of 25 selects, 4 NOR2, 4 OR2 and 4 buffers and no flop.
The slice has more state per cell, and its queues are where a fix is likely to add a flop.

Amount
------

The groups take 1.5% of the slice's and 1.7% of the column's standard-cell area, inside the
range of 1% to 2% that we aim for. The standard-cell area counts every cell except fill, decap and tap cells (release 2.0,
final).

=====================================  ==========  ==========
Figure                                 Slice       Column
=====================================  ==========  ==========
Standard-cell area, release 2.0        2,362.7     3,914.8
Groups                                 21          45
Spare area (um2)                       35.8        66.9
Share of standard-cell area            1.52%       1.71%
Spare cells (ties included)            252         540
=====================================  ==========  ==========

ECO 1 is the sizing case at the top. It needed 25 AO22, 8 NOR2 (an OR2 is a NOR2 and an
inverter), 4 inverters and 4 buffers. Each port had six or seven selects and its mode decode
beside its head register, and the four buffers stood by the mode register. The 40 groups of the
regular sites below hold that three times over in count (80 AO22, 40 NOR2, 80 inverters, 40
buffers), but a matching of ECO 1's cells to the first placed spares found only 36 of 41 within
20 um, short of AO22s at ports 1 to 3 and of one buffer at the mode register (design review,
spare cells, rows 1 and 2). One more group beside each port's head register and one by the mode
register bring the column to 45 groups and the matching to 41 of 41.

ECO 1 itself would still not fit at 1.111 ns if it were made from spares. Its own SLVT cells cost
the mode path 120 ps at 800 MHz, and the grade's mode paths keep +87.1 ps (run grade-900-2), so a
fix of that shape on the mode paths needs new base layers at this grade, whatever the spares'
threshold (review row 3).

Spread
------

A fix reroutes two nets for each spare that it uses: the net into the spare and the net out of
it. We allow each rerouted net 30 ps at SS. The weakest spares (the x1 NAND, NOR, AOI and OAI
cells) add about 6.5 ps for each fF at SS, and a route is about 1.2 times the Manhattan distance
at 0.19 fF per um on M2 to M4, so a net gains 1.5 ps for each um between the spare and a cell.
30 ps then allows 20 um. At that length the wire's own RC adds under 3 ps. The distance rule is
therefore that every functional standard cell lies within 20 um of a spare of each function,
measured between cell centres in Manhattan distance.

The groups stand on fixed sites, chosen so that every final cell of release 2.0 lies within
18.3 um of a site. That leaves about 2 um for the detailed placer to move the spares.

======  ============================================================  ======
Level   Sites (group centre, um)                                      Groups
======  ============================================================  ======
Slice   x = 9 and 27.5, y = 8.5 to 110.5 in steps of 17               14
        between and around the SRAMs: (42, 6.5), (55, 6.5),           7
        (42, 107), (55, 107), (48.4, 27.5), (48.4, 56), (48.4, 84.5) 
Column  spine, x = 70 and 88, y = 9 to 225 in steps of 18             26
        north strip, x = 11 to 149 in steps of 23, y = 241.4, 255.4   14
        head registers (28, 249), (66, 249), (99, 246), (137, 249)    4
        mode register (72, 231)                                       1
======  ============================================================  ======

In the slice, the two columns of sites cover the queues, the disambiguation queue and the
tag-match logic west of the SRAMs and around the register file. The seven other sites cover the
channel between the two SRAM columns and the strips below and above them. At the top, the spine
sites cover the logic between the slices and the north strip sites cover the four ports' logic
and the ring node. The port strips are placement regions that keep every other cell out, so a
group whose site lies in one joins that region's group, and the legalizer keeps it there. The furthest final cells of release 2.0 from a site are 17.7 um away in the
slice and 18.3 um at the top. The slice is placed four times, so each of the four copies at the
top holds the same groups in the same places.

Handling
--------

Every input of a spare, the flop's data, scan and clock pins included, is tied to its group's
TIELOx1, and every output is left open. A flop's scan input and enable are therefore tied too,
so no spare joins a scan chain, and the chains of release 2.0 are stitched before the spares
exist.

The spare flops' clock pins are tied low with the rest, so they are not sinks of the clock
tree. They then cost no clock power, change neither skew nor insertion, and add no hold
buffers. On the tree, the column's spare flops would cost about 0.15 mW (review row 11). A fix
that uses one connects its clock pin to the nearest leaf net of ``clk`` whose path from the root
passes buffers alone. Most leaves in the slice sit behind clock gates (208 of 265), and a flop
on one of those is clocked only while that gate is enabled. The clock pin adds 0.45 fF at SS,
and a stub of 16 um slows its leaf by about 2 ps, against a window of about 40 ps in the slice.
OpenSTA reports the tied clock pins as unclocked register pins, so the flow's checks allow
exactly the ``spare_g*_dff_*/CLK`` pins, by name and count, and no other.

The gates, tie cells and tie nets are set dont_touch, so that repair, hold fixing and the tree leave them
as they are. The flops are not, because the tree builder stops on a dont_touch flop (ODB-0370).
Nothing in the flow resizes or removes a flop with no load, and each stage's result is checked
for every spare. Fill goes in after them, around them. A short check (``scripts/check_spares.py``)
reads each level's placed and final DEF and netlist and holds them to this section: ties and
open outputs, no spare on a chain, the mix and count, and the distance rule.

A fix reroutes nets of the design, and its cost must be set against the slack of the path that
it changes. A spare with 20 um of wire on each side adds 85 to 105 ps at SS (its own delay and
both nets), and about 55 ps with 5 um on each side. The slice's worst setup paths keep +104.6 ps
and the column's port input paths +62.0 ps and more (runs grade-900-1 and grade-900-2), so a
fix on those port paths fits only with spares within about 5 um, and one on the mode paths
does not fit. Where a fix taps a net that an xp33 or xp67 cell or a flop drives, the
group's BUFx4 goes first, since 20 um of wire adds up to 87 ps to such a driver. The spares
are left out of the hold buffer and SLVT shares (``make targets-slice`` and
``targets-column``), so that cells with no function yet ease no target.

A fix script finds the spares by name. Group ``NN`` (from 00, in the order of the sites above)
holds ``spare_gNN_FUNC_K``, where FUNC is one of the functions in the mix table and K counts from
0, and its tie cell ``spare_gNN_tie`` drives the net ``spare_gNN_lo``. In a session,
``get_cells spare_g*_ao22_*`` lists every spare AO22, and the hand-off's spare list gives each
spare's group and place.

Runs
----

Run spare-1 builds release 2.1's slice with ``GRADE=900 SPARES=1``, and run spare-2 its column. It is judged at placement
(the spare check, the floorplan check, timing against grade-900-1) and at global route before it
goes on. The column follows on its views, judged the same way at placement and global route, and
goes to detailed routing only with no global-route overflow. Each level then gets its sign-off
(``signoff/spm_slice_spares.toml``, ``signoff/spm_column_spares.toml``) and the own checks with the
spare check. The sign-off configurations' frozen tables hold each level to release 2.0's final
DEF.

Outcome
-------

Runs spare-1 and spare-2 built release 2.1 as planned: 21 RVT groups in the slice and 45 SLVT groups
at the top, 1.50% and 1.65% of each level's standard-cell area with the spares, and every
functional cell within 18.3 um (slice) and 18.6 um (column) of a spare of each function. Every
spare kept its ties and open outputs through every stage, legalization moved none more than about
2 um from its planned place, and none sits on a chain. The slice still starts at 53.90% of its die.
Both levels signed off with their frozen tables against release 2.0.

Two things were found on the way that the plan had not foreseen. The top's global route
overflowed along the M7 strap at x = 78.3 um, as release 2.0's had, and a half-density placement
blockage along that strap cleared it. The VDD rail of the top's two rows at the north edge reaches
the grid at its west end only, and a few more hold buffers there in release 2.1 raised the drop
to 2.47%, over the top's 2.25%. Those two rows now hold no cell but their taps (run spare-2). The
slice lost 41 ps of setup slack on release 2.0's worst path, through a slower hold buffer on
``cfg_clear`` and a shallower tree (run spare-1), and keeps +63.6 ps.


ECO 2: the applied mode at STATUS [7:6] (release 2.2)
=====================================================

Release 2.2 makes the interleave mode that the core applies readable at STATUS [7:6] (see the
interface description, Applied mode). It is release 2.1 with ECO 2, made in metal and vias alone
from release 2.1's spare cells at the top. Function, outline, ports, pins and pin order, the
slices and the 900 MHz grade's limits stay as release 2.1 has them. It is the first fix made from
the spares, so it also shows whether they serve.

Change in the RTL
-----------------

``eco/0003-mode-readout-rtl.patch`` goes on after ECO 1's pair, and ``eco/0004-mode-readout-tests.patch``
after it; ``make eco-tree ECO_LEVEL=2`` builds that tree beside ECO 1's, whose patches and tree
are unchanged (``ECO_LEVEL=1``, releases 1.1 to 2.1).

- Core side (``spm_config``): a register of one bit per mode, ``mode_hot_n``, low for the mode
  applied. It follows the mode register one ``clk`` cycle later and has no reset.
- Ring side (``spm_ring_node``): each bit passes a two-flop synchronizer of its own
  (``g_mode[i].u_sync``). The register ``applied_mode`` takes the synchronized sample only when
  exactly one bit is set, and keeps its value otherwise. It has no reset.
- STATUS [7:6] read ``applied_mode``; every other field is unchanged.

Crossing
--------

The scheme is four synchronizers, one a bit, of a one-hot code held in a register of the core
domain, with a filter after their last stages. Sign-off's crossings check sees four plain
synchronizers; what it does not judge, the stability of the code, rests on the argument below
and on the bench's assertion (Tests).

*Shortest time between two changes.* The mode register changes when the core applies a commit
or enters its reset. A commit is applied in a cycle in which none is captured, and a commit
captured in the cycle after an apply is applied at the earliest one cycle later, so two applied
modes are at least 2 ``clk`` cycles apart. A core reset can follow an apply at the next edge, so
two changes of the register are at least 1 ``clk`` cycle (1.111 ns) apart. The one-hot register
follows with the same spacing, since all four bits are launched from one edge.

*Coherence.* Bit ``i`` of the code is set only while the core's mode is ``i``. A first stage
that goes metastable resolves to the value before or after the change that it met. So a sample
with exactly one bit set, bit ``i``, took that bit while the core held mode ``i``, whatever the
other bits show and however far apart the four bits arrived; the filter takes only such
samples. A change from 0 to 3 gives 0001, 1001, 0000 or 1000, and only 0 or 3 is taken; the same
holds for 3 to 0, 1 to 2 and 2 to 1. Two commits applied 2 ``clk`` cycles apart give reads of the
mode before them, the first or the second. The layout's spread of one change over the four first
stages is 136 ps at SS (Cost), against at least 1,111 ps between two changes, so a sample meets
at most one change; coherence does not rest on that figure, the delay bound below does.

*Delay.* A change reaches the first stage within 2 ``clk`` cycles of the apply (one for the
one-hot register, one for the wire). The first ``ring_clk`` edge after that may resolve the old
value and the next takes the new one, the second stage follows one cycle later and
``applied_mode`` one more, so a read whose data flit arrives 4 ``ring_clk`` cycles plus 2 ``clk``
cycles after the apply, under 5 cycles, shows the new mode. A sample fails the filter only at an
edge that meets a change. Applies without a reset need captures several ``ring_clk`` cycles
apart, since the request falls only after the ring side sees the acknowledge and rises again only
after it sees it low, two edges or more each. Changes that meet three edges in a row therefore need
an apply, a second apply one ``ring_clk`` cycle later and a core reset one cycle after that. A core
reset holds mode 0 for at least 18 ``clk`` cycles (15 cycles of internal reset and the idle
window, 20.0 ns at 1.111 ns), even when a commit's request is still up and the core takes it again
in its first cycle out of reset, so the ring edge after the one that the reset meets samples 0
cleanly. ``applied_mode`` then holds a mode that the core held at most about 3.2 ``ring_clk``
cycles before the read, and the new mode shows within about 3.2 cycles of the last change. The
specification's bound is 6 cycles for both rules.

*Resets.* A core reset sends the mode to 0, which reads as any applied mode does; the ring side's
recommit brings the last written mode back. A ring reset leaves ``mode_hot_n``, the synchronizers
and ``applied_mode`` running. At power-on the ring node stays in reset until it sees the core's
acknowledge low, which falls at the same edge as the mode's reset. From that edge, the one-hot
register is known one ``clk`` cycle later, both stages within two ``ring_clk`` edges and
``applied_mode`` at the third, while the node leaves its reset at the second edge after the
acknowledge is sampled and answers a read's data flit at the fourth at the earliest, one edge
after ``applied_mode`` is known. No unknown value reaches a read. ECO 2's four-state reset copy
of the column reads STATUS from the first read that the node can answer after power-on, holds
every read to known values, and checks the mode after each reset (``make reset4-column-eco2``).

Gate-level fix
--------------

Each function of the fix takes one spare of release 2.1's column, found by name, and every
register of the fix is a register of the patched RTL with the same polarity, so that sign-off
compares them register by register: ``H0`` to ``H3`` are ``u_config.mode_hot_n``, ``S1_i`` and
``S2_i`` the first and second stages of ``u_ring_node.g_mode[i].u_sync``, and ``O1`` and ``O0``
``u_ring_node.applied_mode``. The spare flop has QN alone, so each stage that needs its true value
takes a group inverter, as the design's own synchronizers do. The table is the one at the head of
``flow/spm_column/eco2.tcl``. Distances are Manhattan, centre to centre, to the mode register
``u_config.mode[1]`` for the core side and to ``u_ring_node.out_data[7]`` for the ring side;
repeaters count to the nearer of the two.

- Core side: the group BUFx4 of g32 and g44 taps each mode flop's QN net first (``_01750_``,
  ``_01749_``), and the inverters and NANDs beside them decode the one-hot code into four spare
  flops of groups g44, g41, g33 and g32.
- Crossing: each of the four wires takes two BUFx4 of the spine's groups (g12 and g07, g11 and
  g06, g24 and g19, g25 and g20) on its way south.
- Ring side: the eight synchronizer flops and the two ``applied_mode`` flops are the single flops
  of groups g00 to g04 and g13 to g17, which stand by the ring node, and the filter's XORs, AO22s,
  OAI21, NANDs and inverters come from the same groups.
- Read: the STATUS read select already exists (``_07642_``, ``node_rst_n``, a read's data flit and
  ``target_addr`` = 2). A group AO22 ANDs it with ``ring_in_valid`` (``net461``), and one AO22 for
  each of ``out_data[7:6]`` ORs that with ``applied_mode`` into the flop's old next-state net. The
  flops' D pins move from ``_07677_`` and ``_07672_`` to the new gates.

.. list-table:: ECO 2 functions and the spares that take them (scratch edit of release 2.1, phase 1)
   :header-rows: 1
   :widths: 9 20 9 12 8 20 22

   * - function
     - spare
     - cell
     - place (um)
     - distance (um)
     - clock leaf
     - nets
   * - TAP1
     - ``spare_g32_buf_0``
     - BUFx4
     - 81.19, 240.71
     - 7.8
     -
     - A=_01750_ Y=eco2_qn1
   * - TAP0
     - ``spare_g44_buf_0``
     - BUFx4
     - 71.95, 232.34
     - 9.8
     -
     - A=_01749_ Y=eco2_qn0
   * - INV1
     - ``spare_g32_inv_0``
     - INVx2
     - 80.89, 240.71
     - 7.5
     -
     - A=eco2_qn1 Y=eco2_m1
   * - INV0
     - ``spare_g44_inv_0``
     - INVx2
     - 71.66, 230.99
     - 11.5
     -
     - A=eco2_qn0 Y=eco2_m0
   * - N0
     - ``spare_g44_nand2_0``
     - NAND2x1
     - 71.98, 230.44
     - 11.7
     -
     - A=eco2_qn1 B=eco2_qn0 Y=eco2_hn0
   * - N1
     - ``spare_g41_nand2_0``
     - NAND2x1
     - 66.64, 248.53
     - 20.5
     -
     - A=eco2_qn1 B=eco2_m0 Y=eco2_hn1
   * - N2
     - ``spare_g33_nand2_0``
     - NAND2x1
     - 80.62, 255.01
     - 21.5
     -
     - A=eco2_m1 B=eco2_qn0 Y=eco2_hn2
   * - N3
     - ``spare_g32_nand2_0``
     - NAND2x1
     - 81.65, 240.97
     - 8.5
     -
     - A=eco2_m1 B=eco2_m0 Y=eco2_hn3
   * - H0
     - ``spare_g44_dff_0``
     - SDFHx1
     - 71.04, 230.44
     - 12.6
     - ``clknet_leaf_43_clk``
     - D=eco2_hn0 QN=eco2_h0
   * - H1
     - ``spare_g41_dff_0``
     - SDFHx1
     - 65.69, 248.81
     - 21.8
     - ``clknet_leaf_44_clk``
     - D=eco2_hn1 QN=eco2_h1
   * - H2
     - ``spare_g33_dff_0``
     - SDFHx1
     - 79.78, 255.01
     - 20.7
     - ``clknet_leaf_86_clk``
     - D=eco2_hn2 QN=eco2_h2
   * - H3
     - ``spare_g32_dff_0``
     - SDFHx1
     - 79.08, 240.97
     - 5.9
     - ``clknet_leaf_86_clk``
     - D=eco2_hn3 QN=eco2_h3
   * - RP0A
     - ``spare_g12_buf_0``
     - BUFx4
     - 68.61, 225.59
     - 19.9
     -
     - A=eco2_h0 Y=eco2_h0_a
   * - RP0B
     - ``spare_g07_buf_0``
     - BUFx4
     - 69.63, 135.13
     - 144.8
     -
     - A=eco2_h0_a Y=eco2_h0_b
   * - RP1A
     - ``spare_g11_buf_0``
     - BUFx4
     - 70.28, 207.22
     - 36.6
     -
     - A=eco2_h1 Y=eco2_h1_a
   * - RP1B
     - ``spare_g06_buf_0``
     - BUFx4
     - 69.09, 117.31
     - 127.5
     -
     - A=eco2_h1_a Y=eco2_h1_b
   * - RP2A
     - ``spare_g24_buf_0``
     - BUFx4
     - 88.64, 206.96
     - 43.0
     -
     - A=eco2_h2 Y=eco2_h2_a
   * - RP2B
     - ``spare_g19_buf_0``
     - BUFx4
     - 88.10, 117.58
     - 115.3
     -
     - A=eco2_h2_a Y=eco2_h2_b
   * - RP3A
     - ``spare_g25_buf_0``
     - BUFx4
     - 89.34, 225.31
     - 25.4
     -
     - A=eco2_h3 Y=eco2_h3_a
   * - RP3B
     - ``spare_g20_buf_0``
     - BUFx4
     - 88.42, 135.41
     - 133.4
     -
     - A=eco2_h3_a Y=eco2_h3_b
   * - S1_0
     - ``spare_g04_dff_0``
     - SDFHx1
     - 69.74, 80.59
     - 90.2
     - ``clknet_leaf_6_ring_clk``
     - D=eco2_h0_b QN=eco2_s1n0
   * - SI_0
     - ``spare_g04_inv_0``
     - INVx2
     - 70.90, 81.14
     - 89.6
     -
     - A=eco2_s1n0 Y=eco2_s1_0
   * - S2_0
     - ``spare_g03_dff_0``
     - SDFHx1
     - 69.74, 62.77
     - 72.4
     - ``clknet_leaf_6_ring_clk``
     - D=eco2_s1_0 QN=eco2_n0
   * - S1_1
     - ``spare_g02_dff_0``
     - SDFHx1
     - 70.06, 44.69
     - 53.9
     - ``clknet_leaf_2_ring_clk``
     - D=eco2_h1_b QN=eco2_s1n1
   * - SI_1
     - ``spare_g02_inv_0``
     - INVx2
     - 70.63, 44.95
     - 53.6
     -
     - A=eco2_s1n1 Y=eco2_s1_1
   * - S2_1
     - ``spare_g01_dff_0``
     - SDFHx1
     - 69.69, 26.59
     - 36.2
     - ``clknet_leaf_2_ring_clk``
     - D=eco2_s1_1 QN=eco2_n1
   * - S1_2
     - ``spare_g15_dff_0``
     - SDFHx1
     - 87.56, 44.69
     - 41.9
     - ``clknet_leaf_2_ring_clk``
     - D=eco2_h2_b QN=eco2_s1n2
   * - SI_2
     - ``spare_g15_inv_0``
     - INVx2
     - 88.61, 45.23
     - 43.4
     -
     - A=eco2_s1n2 Y=eco2_s1_2
   * - S2_2
     - ``spare_g14_dff_0``
     - SDFHx1
     - 87.83, 26.59
     - 24.0
     - ``clknet_leaf_2_ring_clk``
     - D=eco2_s1_2 QN=eco2_n2
   * - S1_3
     - ``spare_g17_dff_0``
     - SDFHx1
     - 87.83, 80.59
     - 78.0
     - ``clknet_leaf_6_ring_clk``
     - D=eco2_h3_b QN=eco2_s1n3
   * - SI_3
     - ``spare_g17_inv_0``
     - INVx2
     - 88.45, 80.86
     - 78.9
     -
     - A=eco2_s1n3 Y=eco2_s1_3
   * - S2_3
     - ``spare_g16_dff_0``
     - SDFHx1
     - 87.83, 62.77
     - 60.2
     - ``clknet_leaf_6_ring_clk``
     - D=eco2_s1_3 QN=eco2_n3
   * - X01
     - ``spare_g02_xor2_0``
     - XOR2x2
     - 69.20, 44.95
     - 55.1
     -
     - A=eco2_n0 B=eco2_n1 Y=eco2_p1
   * - X23
     - ``spare_g15_xor2_0``
     - XOR2x2
     - 87.45, 44.95
     - 42.0
     -
     - A=eco2_n2 B=eco2_n3 Y=eco2_p2
   * - XP
     - ``spare_g14_xor2_0``
     - XOR2x2
     - 87.34, 26.86
     - 23.8
     -
     - A=eco2_p1 B=eco2_p2 Y=eco2_x
   * - B
     - ``spare_g14_ao22_0``
     - AO22x2
     - 87.43, 27.14
     - 24.2
     -
     - A1=eco2_x A2=eco2_n2 B1=eco2_x B2=eco2_n3 Y=eco2_b
   * - NV
     - ``spare_g01_oai21_0``
     - OAI21x1
     - 70.85, 26.86
     - 35.3
     -
     - A1=eco2_n0 A2=eco2_n1 B=eco2_b Y=eco2_nvalid
   * - V
     - ``spare_g01_inv_0``
     - INVx2
     - 70.63, 27.14
     - 35.8
     -
     - A=eco2_nvalid Y=eco2_valid
   * - D1
     - ``spare_g01_nand2_0``
     - NAND2x1
     - 70.52, 26.59
     - 35.4
     -
     - A=eco2_n2 B=eco2_n3 Y=eco2_d1
   * - D0
     - ``spare_g14_nand2_0``
     - NAND2x1
     - 88.72, 26.32
     - 24.7
     -
     - A=eco2_n1 B=eco2_n3 Y=eco2_d0
   * - M1
     - ``spare_g00_ao22_0``
     - AO22x2
     - 69.17, 9.31
     - 19.5
     -
     - A1=eco2_valid A2=eco2_d1 B1=eco2_nvalid B2=eco2_o1 Y=eco2_o1_next
   * - M0
     - ``spare_g14_ao22_1``
     - AO22x2
     - 88.67, 27.14
     - 25.4
     -
     - A1=eco2_valid A2=eco2_d0 B1=eco2_nvalid B2=eco2_o0 Y=eco2_o0_next
   * - O1
     - ``spare_g00_dff_0``
     - SDFHx1
     - 69.69, 8.78
     - 18.4
     - ``clknet_leaf_1_ring_clk``
     - D=eco2_o1_next QN=eco2_o1n
   * - O0
     - ``spare_g13_dff_0``
     - SDFHx1
     - 87.83, 8.78
     - 6.2
     - ``clknet_leaf_0_ring_clk``
     - D=eco2_o0_next QN=eco2_o0n
   * - OI1
     - ``spare_g00_inv_0``
     - INVx2
     - 70.36, 9.31
     - 18.3
     -
     - A=eco2_o1n Y=eco2_o1
   * - OI0
     - ``spare_g13_inv_0``
     - INVx2
     - 88.56, 9.31
     - 7.5
     -
     - A=eco2_o0n Y=eco2_o0
   * - SV
     - ``spare_g00_ao22_1``
     - AO22x2
     - 69.71, 9.59
     - 19.2
     -
     - A1=_07642_ A2=net461 Y=eco2_sv
   * - R7
     - ``spare_g13_ao22_0``
     - AO22x2
     - 87.43, 9.59
     - 6.6
     -
     - A1=eco2_sv A2=eco2_o1 B1=_07677_ B2=_07677_ Y=eco2_r7
   * - R6
     - ``spare_g13_ao22_1``
     - AO22x2
     - 88.02, 9.31
     - 6.9
     -
     - A1=eco2_sv A2=eco2_o0 B1=_07672_ B2=_07672_ Y=eco2_r6

49 spares of 22 groups are used: 14 SDFHx1, 10 BUFx4 (2 taps, 8 repeaters), 9 INVx2, 6 NAND2x1, 3
XOR2x2, 6 AO22x2 and an OAI21x1. The other 491 spares keep their ties. The spare check's list of
used spares is the table's (``SPARES_USED_COLUMN`` in ``flow/checks.mk``).

- Nets that gain pins: ``_01750_`` and ``_01749_`` (the taps), ``_07642_`` and ``net461`` (the read
  select), and seven clock leaf nets.
- Nets that lose a pin: ``_07677_`` and ``_07672_`` (each loses its flop's D pin and gains two AO22
  inputs).
- Tie connections removed: 90 input pins from the tie nets of the 22 groups; every flop keeps SE
  and SI tied, and so does the read select's unused half.
- New nets: 49, named ``eco2_*``; every used spare's output drives one of them.
- Clocks: H0 to H3 hang on three ungated ``clk`` leaves beside the mode register
  (``clknet_leaf_43_clk``, ``_44_clk`` and ``_86_clk``, reached from ``clk`` through buffers only).
  One leaf for all four was tried on a scratch copy and left: on the mode flops' own leaf their
  clock came 22.5 ps late and the mode paths lost 46 ps; on one other leaf its sinks' clock slew
  doubled to 67 ps. Each bit's two synchronizer flops share a ``ring_clk`` leaf
  (``clknet_leaf_6_ring_clk`` for bits 0 and 3, ``_2_ring_clk`` for bits 1 and 2), and each
  ``applied_mode`` flop takes the leaf of the ``out_data`` flop that it feeds. Leaves with wires on
  M6 or M7 were left out (Masks).
- Open outputs used: the QN or Y of every used spare, listed in the table.

Cost
----

Every figure is from a scratch edit of release 2.1's final column database, with the incremental
global route of the touched nets on M2 to M5 and sign-off's own extraction of release 2.1 for every
other net, one corner in a session (``make column-eco2-whatif``); the touched nets' figures are
estimates from the global route.

.. list-table:: Cost of the fix on release 2.1's column
   :header-rows: 1
   :widths: 40 30 30

   * - path
     - release 2.1
     - with the fix
   * - worst setup path through the mode register's QN, SS
     - +177.2 ps
     - +154.5 ps
   * - crossing, H_i clock pin to S1_i/D, SS (bound 1,111 ps)
     - none
     - 188.8 to 241.1 ps
   * - one change's spread over the four first stages, SS / FF
     - none
     - 136 ps / 80 ps
   * - least hold slack on the new ring paths, FF
     - none
     - +16.4 ps (S1 to S2)
   * - hold, mode register to H0 to H3, FF
     - none
     - +30.9 ps
   * - column's worst setup / hold
     - +78.3 / +10.3 ps
     - unchanged paths keep their figures

*Mode register.* The taps cost the worst path through the mode register 22.7 ps at SS: TAP0's
load of 3.4 to 6.1 fF, with 9.5 um of wire to g44, on a flop that has QN alone. That path is mode
0 through port 0's request queue to its head gate's clock-gate enable. Release 2.0's mode paths
kept +87.1 ps (run grade-900-2), and the plan's cost rule (Spare cells, Spread) says that a fix on
those paths does not fit; a tap is not on the path, and its cost stays within the slack that
release 2.1's layout has there (+177.2 ps at the path's endpoint in this timer; sign-off's own run
of release 2.1 has no path from the mode register among its 1,775 worst endpoints, the first at
+259.3 ps). The group's BUFx4 goes first, as the cost rule asks where a fix taps a flop's net.

*Crossing.* The mode register sits by the north strip and the ring node at the spine's south end,
about 230 um apart; the first stages sit 80 to 180 um south of the core-side flops. Each wire's
two BUFx4 (44.6 to 75.2 ps each at SS) keep every slew under 114 ps and the longest wire at
241.1 ps, within one core period, the bound that every ``clk`` to ``ring_clk`` crossing has in
``constraints/spm_column.sdc``. That file gets a block that names the four spare flops used as
first stages and applies the same bound and hold exception to them only where their D pin has
left its tie net, so that no earlier release gets a new constraint.

*Hold.* The new ring-domain flops sit close together, each bit's pair on one leaf. The least hold
slack is +16.4 ps (S1 to S2), above the column's worst and the flow's 10 ps margin, so no fix is
planned. Should routing lose it, the unused BUFx4 of the S1 group between the inverter and S2's D
adds about 15 ps.

*Slice.* The ECO leaves the slices alone. The slice's worst setup path, ``cfg_clear`` to the
operand queue head's clock gate, keeps +63.6 ps (run spare-1), 41 ps less than release 2.0's
with the same netlist; a later fix near that path is held to that figure.

Masks
-----

The touched nets of release 2.1 hold wires on M2 to M5 only (718, 335, 47 and 5 segments) and vias
up to VIA45; none has a wire, patch or via on M6 or M7. The ECO routes the touched nets on M2 to
M4, a range given to those nets alone, so the fix may change V1 (with its M1 enclosures at the
pins it reaches again), M2, V2, M3, V3, M4 and V4, and M5 where a neighbour's wire is moved aside
or a touched net's old M5 wire goes. M6 to M9 and V5 to V8 stay as release 2.1's, and sign-off's
frozen table holds them (``layers``). The base layers stay whole: no cell is added, moved, resized
or removed, and the fill stays in place. The count of nets routed again is 84 (13 existing signal
and clock nets, 22 tie nets and 49 new nets); the goal allows 94, for neighbours that the router
may move aside.

The plan first gave the ECO M2 to M5. A range for the whole design makes the detailed router
route anew every net with wire above it (3,949 nets, and sign-off's frozen check failed on M6, M7,
V5 and V6), so the range is given to the touched nets alone. On M5, the crossing's wires then
pushed four neighbours' jogs up to M6 and M7, so the touched nets keep to M2 to M4, where the
what-if reads the same to within 0.2 ps on the mode paths and 4 to 11 ps less slack on the
crossing (ECO 2 review, row 9).

Grid
----

Release 2.2 does not repair the north-edge VDD rail. Release 2.1 keeps cells off the two rows that
the rail feeds, so no current flows there and the drop is that of release 2.1's grid elsewhere
(1.93%, run spare-2). A repair would add straps and vias above M1 along the north edge, on layers
that ECO 2 otherwise leaves alone, for no gain while the rows are empty. The repair waits for the
next base-layer release, which may place cells on those rows again and mends the grid in its
script.

If no metal-only fix had fitted
-------------------------------

The plan would have ended the change as blocked with the figures above. It fits: the longest
crossing wire uses a fifth of its bound, the taps cost 22.7 ps of a path that has more than 150,
and no hold fix is needed.

Production test
---------------

The fix's flops keep their scan enable and scan input tied low, so none of the 14 joins a chain,
and the chains, their order and their length stay as release 2.1's. Scan test then cannot set or
observe the one-hot register, the eight synchronizer flops or ``applied_mode``. Stuck-at faults in
those flops, in the taps, inverters and NANDs in front of the one-hot register, on the crossing's
wires and repeaters, and in the filter and hold logic are not covered by scan. Of the two read
gates in front of ``out_data[7:6]``, whose flops are on chain 20, the outputs are covered; their
inputs from the old logic share one net, so a stuck-at-1 on one of them changes nothing and is
redundant; the read select's AND (``SV``) and the inputs from ``applied_mode`` can be seen only
with ``applied_mode`` at 1, which scan cannot set. A functional pattern, writing each of the four
modes over the ring and reading STATUS until [7:6] show it, covers the one-hot register, the
synchronizers, the decode and the read path. It does not cover the filter's reject and hold paths,
which act only on samples with no bit or two bits set: with the XOR output ``eco2_x`` stuck at 1,
for example, every one-hot sample still passes and the pattern passes, but a sample of 0110
during a change between modes 1 and 2 would be taken as mode 3. No pattern of the production test
covers those faults. The test program must add the functional pattern; the hand-off's integration
notes say so.

Sign-off and own checks
-----------------------

``signoff/spm_column_eco2.toml`` includes the 900 MHz grade's limits and the top's shared file, so
no limits file changes. Its design description names ECO 2's patched sources with the bench
timescale at 1ns/100fs. Its frozen table starts from release 2.1's final column DEF and keeps
base layers, ports, pins, pin order and outline, and the layers named under Masks. The goals are
no cell added, removed, moved or resized, and the nets rerouted within the count below; the
throughput and latency goals come from the included limits, as in release 2.1. The crossing
check gets one more synchronizer entry, for the four core-side flops.

The own checks of release 2.1's column run on release 2.2's: flat timing in both modes at SS and
FF with the clock budget at all four slices, scan shift through every chain and the four-state
reset on the ECO netlist, the top's floorplan, the targets (hold buffers and SLVT, in which the
spares that the fix uses now count as cells), channels and routing layers, and the spare check,
which now also states which spares are used, that none is used twice, and that the used set is
the one listed here.

Release 2.3: SRAM clock gates
=============================

Release 2.3 is a power release of the 900 MHz grade. Each SRAM clock pin of the slice gets a
clock gate that its own enable opens in the same cycle, so a macro sees a clock edge only in a
cycle in which it is accessed. Function (ECO 1 and ECO 2 included), the grade's limits, outline,
ports, pins and pin order stay as release 2.2 has them at both levels. Both levels are laid out
afresh on new base layers, which also lets us mend the grid and placement items that releases 2.1
and 2.2 left in the base layers. The targets are at most 23.2 mW for the slice and 101.8 mW for the
column, each under sign-off's own workload at 1.111 ns.

Power breakdown
---------------

Release 2.2's slice is release 2.1's (run spare-1) and its column is run eco-2's. The groups come
from the sign-off figures and ``power/instances.tsv``, sorted by ``scripts/power_breakdown.py``,
whose groups add up to sign-off's ``power_mw`` to 0.01%. All figures are at TT with sign-off's
activity.

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - Slice
     - Column
   * - SRAM clock pins, six a slice at 2.421 each
     - 14.53
     -
   * - SRAM active power from the limits (4 x 1.69 + 2.82)
     - 9.58
     -
   * - SRAM leakage and data pins
     - 0.67
     -
   * - Four slices, each charged its own run's power
     -
     - 116.13
   * - Clock tree (buffers, inverters, clock gates)
     - 1.01
     - 1.80
   * - Sequential
     - 2.09
     - 4.24
   * - Combinational
     - 1.17
     - 5.14
   * - Total
     - 29.03
     - 127.31
   * - of which internal, switching, leakage (cells and SRAM pins)
     - 17.36, 1.44, 0.65
     - 6.50, 4.66, 0.02

The kit's SRAM views charge 1.345 pJ on every clock edge, rise and fall, whether or not the macro is
enabled: 2.421 mW a pin at 900 MHz. The six pins take 14.53 mW, half of the slice's power, of which
9.50 mW falls in cycles in which the macro is idle. Through the four slices the pins take 45.6% of
the column's power. The top's own logic is 11.18 mW.

Estimated saving
----------------

A gated pin toggles only in enabled cycles, so its power becomes 2.421 mW times the enable's duty.
Duties are those of sign-off's workload (``activity/activity.tcl`` of run spare-1):

.. list-table::
   :header-rows: 1

   * - Pin
     - Enable
     - Duty
     - Now (mW)
     - Gated (mW)
   * - bank 0 ``clk``
     - ``ce_in``
     - 0.749
     - 2.42
     - 1.81
   * - banks 1 to 3 ``clk``
     - ``ce_in``
     - 0
     - 7.26
     - 0
   * - tag table ``rclk``
     - ``ren_in``
     - 0.664
     - 2.42
     - 1.61
   * - tag table ``wclk``
     - ``wen_in``
     - 0.664
     - 2.42
     - 1.61
   * - Total
     -
     -
     - 14.53
     - 5.03

The six gates and the changed clock load add 0.03 mW (a what-if power session at TT, below), and
the six SRAM clock buffers that the gates replace in the tree (below) take 0.09 mW away. The
estimate is 29.03 - 14.53 + 5.03 + 0.03 - 0.09 = 19.47 mW for the slice and 4 x 19.47 + 11.18 =
89.1 mW for the column, 3.7 mW and 12.7 mW under the targets. The saving rests on the kit's SRAM Liberty, which charges every edge. On
macros whose views charge clock power only when enabled, it would shrink to the gated branches'
wires and the clock pins' input load, well under 0.1 mW a slice.

The workload sends every access of the measured slice to bank 0. That does not flatter the
estimate: the disambiguation queue issues at most one bank operation a cycle, so the four bank
duties add up to at most 1 whatever the addresses, and the four gated bank clocks cost at most
2.42 mW together. With the tag table busy every cycle as well, the slice would still come to
29.03 - 7.26 + 0.03 = 21.8 mW, and the column to 98.4 mW, both under their targets.

Gating scheme
-------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Gate (instance)
     - Enable, known in
   * - bank N ``clk``
     - ``u_banks.g_bank[N].u_clock_gate``
     - ``op_valid && op_bank == N``, the bank's own ``ce_in``, in the access cycle
   * - tag table ``rclk``
     - ``u_tag_table.u_read_gate``
     - ``read_enable`` (``ren_in``), in the read cycle
   * - tag table ``wclk``
     - ``u_tag_table.u_write_gate``
     - ``write_enable`` (``wen_in``), in the write cycle

Each gate is an ICGx4_ASAP7_75t_R instantiated in the RTL. The gate's enable is the very net that
drives the macro's enable pin, which stays connected, so the gate is open in exactly the cycles in
which the macro would have acted on the edge and closed in the cycles in which it would have ignored
it. The macro models and the kit's views do nothing on an edge with the enable low, so every read,
write and held output stays as in release 2.2 in every cycle, whatever the traffic. Nothing in the
argument depends on the kind of cycle (load, store, drain, forward, clear or reset), which is why
the review below traces each of them anyway.

ICGx1 is too weak for a macro clock pin: the what-if gave 288 ps of slew at the pin, over the
macro's 227 ps, and 164 ps of added delay that broke hold at FF by 44 ps on the store data pins.
ICGx4 gives 77 ps. Synthesis keeps the other gates at ICGx1 and may not choose any other clock
gate, so release 2.3 frees ICGx4_ASAP7_75t_R for its own instances only.

*Test.* The test enable is ``scan_en``. In shift it holds every gate open, so each macro is clocked
on every shift edge with the enables that the shifting flops give, exactly as in release 2.2. In
capture ``scan_en`` is low and the gate follows the functional enable, as the macro's own enable
did, so a macro sees the same accesses in both releases and the patterns do not change. A stuck-at
0 on a gate's enable is seen as a missing read or write; a stuck-at 1 on its enable or test enable
only costs power and cannot be seen by any pattern.

*Resets, clear and mode.* The gates have no state beyond their latch and need no reset. During a
core reset the enables follow the queues, which reset synchronously, as the macro enables did, and
the ring reset does not reach the slice. ``cfg_clear`` stops the tag match's parking and pairing,
and the table enables, and with them the gates, follow. A mode change moves tokens between slices
in the crossbars, and each slice's gates follow its own traffic.

*Checks in the RTL.* Next to each gate an assertion holds the gate's enable (or ``scan_en``) high
in every cycle in which the macro's enable is high. The tag table's existing assertion, which fires
on X before reset and made the four-state simulator exit 1 on every column bench run, is held off
until reset has acted.

The change is ``changes/2.3-sram-clock-gates.patch``, applied after ECO 1's and ECO 2's patches by
``make change-tree`` (``GRADE=900 SPARES=1 LP=1``). It is a design change, so it lives apart from
the ECO patches in ``eco/``, which stay as released.

Enable timing
-------------

``flow/spm_slice/gating_whatif.tcl`` put the six gates on release 2.2's routed slice next to each
pin's clock buffer, with placement estimates for the 22 to 29 nets that it touched and sign-off's
extraction elsewhere. At SS in ``func``:

.. list-table::
   :header-rows: 1

   * - Gate
     - Worst path into the enable
     - Gate setup (ps)
     - Slack (ps)
     - Macro enable slack before, after (ps)
   * - bank 0
     - ``u_request_queue.head_token[36]``
     - 89.2
     - +115.5
     - +184.3, +220.2
   * - bank 1
     - ``u_request_queue.head_token[36]``
     - 73.9
     - +174.0
     - +210.6, +255.2
   * - bank 2
     - ``u_request_queue.head_token[36]``
     - 87.3
     - +118.9
     - +186.6, +221.0
   * - bank 3
     - ``u_request_queue.head_token[36]``
     - 78.1
     - +162.8
     - +212.7, +250.4
   * - tag ``rclk``
     - ``u_result_queue.head_token[35]``
     - 94.8
     - +61.7
     - +139.5, +172.8
   * - tag ``wclk``
     - ``u_result_queue.head_token[35]``
     - 56.3
     - +70.1
     - +96.5, +141.6

The gate's clock arrives 20 to 25 ps ahead of the macro pin and the gate's setup is 56 to 95 ps, so
each gate's enable path keeps 70 to 110 ps less slack than the macro enable that it joins. Every
enable makes its cycle. The slice's worst path, ``cfg_clear`` to the operand queue head's clock
gate, stays where it was (+61.7 ps in the what-if, whose reference register differs from sign-off's
by 1.9 ps; +63.6 ps in run spare-1), and the tag table's read gate ties it. Hold into the enables is
above +116 ps at FF.

The what-if hung the gates behind the existing SRAM clock buffers, so the macro pins arrived 50 ps
later and hold on the store data pins fell to +2.1 ps. The layout puts the gate in the buffer's
place in the tree instead (below). Its clock then comes 32 to 46 ps earlier than in the what-if,
and the tag table's gates keep about +20 ps (read) and +28 ps (write) on the same wires, which
makes the read gate's enable the slice's worst path. That is still inside the cycle with margin
for a fresh layout, so the enables are not registered earlier. The macro pins then arrive 12 to
22 ps later than in release 2.2 at SS and 2 to 8 ps later at FF, since the gate is slower than the
buffer that it replaces, and hold stays positive (release 2.3 review, row 2).

Clock tree
----------

In releases 2.0 to 2.2 each SRAM clock pin is taken off the clock net before the tree and hung,
after it, on a buffer of its own fed from the input of the nearest ungated leaf buffer, so that it
is clocked at the depth of the flops around it. In release 2.3 the gate takes that buffer's place in the tree:
its clock pin comes off the net before the tree and goes onto the same input after it, and its
output drives the macro pin alone. The gate itself stays where the placer put it, which weighs its
enable net against its short output net. The tree therefore has the same sinks as before, with the six
gates where the six SRAM pins were, and six new branches of one gate and one pin each. The tree
builder never sees the gated branches, so it does not try to balance them; the gate's delay
replaces the buffer's. Skew over flops and SRAM pins is checked after routing by ``make
clock-slice`` (at most 100 ps), and the slice's mean insertion, which the column's tree aims each
slice clock pin at, is measured again on release 2.3's routed slice and set in
``flow/grades.mk``. The partition budget is then derived again by the flat timing run with the
budget at all four slices.

Further cuts
------------

The top's own logic is 11.18 mW. Port flops take 2.29, crossbar flops 1.91, repeaters 3.55, the
clock tree 1.72 and the ring node 0.01 (9.48 mW), and the remaining 1.70 mW is other logic. The port queues and crossbars already gate their registers (80
clock gates), and no figure in the sign-off files separates the clock power of idle flops from the
rest. With the SRAM gates alone the column is estimated 12.7 mW under its target, and the slice
3.7 mW under. Release 2.3 therefore makes no further RTL change at the top, which keeps the spine,
whose timing and clock budget are the tightest of the column, as release 2.2 verified it.

Layout
------

Both levels keep release 2.2's floorplan: the slice's die (61.02 x 116.10 um), macro places and
pins, the column's outline, slice places, pins and regions. Spare groups are planned as in
release 2.1 from release 2.3's netlists, and the column gets spare flops beside the ring node
again, since ECO 2's logic there is now ordinary cells. Three base-layer items are fixed at their
cause:

#. The column's north-edge VDD rail, fed from its west end only since release 1.0, is fed from both
   ends in the grid script, and cells may stand on those two rows again. The drop at the east end
   is reported before and after.
#. Release 2.1's half-density placement blockage along the M7 strap at x = 78.3 um held no cell at
   all. Its cause is found, the band is made to hold the intended density, and the global-route
   overflow that it was meant to clear is cleared at its cause.
#. The spare check's distance rule counted used spares, so it did not show that ECO 2 used every
   spare flop by the ring node. It now counts unused spares only and reports the worst distance to
   an unused spare of each function.

The six gates add 1.8 um2 to the slice, 0.05% of its starting utilization, which release 2.1 left
at 53.98% against the limit of 54%. The default synthesis of release 2.3's RTL came to 54.02%, so
the slice is synthesized for area at high effort, which gives 1% less area from the same RTL
(53.66%). The column is synthesized as before.

The tree builder placed the slice's root buffer about 40 um from the clock pin on release 2.3's
placement, so the cell that drives the pin sets the root's input slew. The slice's insertion read
5.25 to 5.56 ps later alone, behind the SDC's BUFx2, than in place behind the BUFx4 that the
column's tree put beside each pin, over the flat check's 5 ps. The column therefore drives each
slice pin with a BUFx2, the cell that the slice's constraints name, beside the pin, and the slice
stays as built; in place it then reads 1.74 to 2.13 ps off alone. Four changes to the slice's own
clock entry were tried first and each upset its window or the pin budget (run power-2, Clock
budget).

Every change to the flow is guarded by ``SPM_LOW_POWER``, which only release 2.3's line sets, so
releases 1.0 to 2.2 rebuild from the same scripts to their recorded checksums
(``runs/layouts.sha256``).

Verification
------------

- Bench. The locked column bench runs on release 2.3's tree in sign-off, at both levels.
- Trace comparison. An own check runs every bench run on release 2.2's tree and on release 2.3's
  and compares every top-level port once a ``clk`` cycle and the ring ports once a ``ring_clk``
  cycle. It is seen to fail on ``changes/faults/late_gate_enable.patch``, a gate whose enable comes
  a cycle late.
- Fault. The same patch is a ``[[fault]]`` of the slice's configuration, which sign-off's bench must
  catch.
- Mutants of the lines that the change adds, run against the bench and the trace comparison. A
  survivor that only costs power (a gate held open) is argued, not hidden.
- Four-state runs of the column bench end with exit 0.
- CI runs the trace comparison, the fault check and the mutants, and stays under 20 minutes.

Sign-off and release
--------------------

``signoff/spm_slice_lp.toml`` and ``signoff/spm_column_lp.toml`` include the 900 MHz limits, so the
lock does not change. Each adds its power goal and a frozen table: the slice against release 2.1's
final slice DEF, the column against release 2.2's final column DEF, each keeping ports, pins, pin
order and outline. The own checks of release 2.1 run on both levels, the spare check with the new
distance rule.

``make release`` judges release 2.3 first, building release 2.2's layouts beside it for the frozen
tables, then rebuilds releases 1.0 to 2.2 to GDS and compares every signed-off layout with its
recorded checksum. Judging the older releases again is ``make release-older``, needed only when the
sign-off command or the kit changes; release 2.2's run showed that they pass unchanged, and its
last part did not fit in the session. This brings ``make release`` to about two hours.


Release 3.0: the narrow column
==============================

A 20-column accelerator keeps the die's width, so its column pitch falls from 158.1 to 126.5 um.
Release 3.0 is release 2.3's design in an outline at most 126.5 um wide: the same RTL, SRAM clock
gates and 900 MHz limits, the same power goals (23.2 mW a slice, 101.8 mW the column, under the same
workload) and at most 45,650 um2, 10% over release 2.3's 41,494.9 um2. The north edge keeps the four
ports in their order with ``clk`` at its centre, and the ring and scan pins stay on the south edge.
Two slices stand on each side of the spine, the west pair in MY, and every slice pin faces the spine.
The flat clock limits stay at 600 ps of insertion and 100 ps of skew, and the load to pair latency
goal at 13 cycles.

Figures marked 2.3 are measured on release 2.3's routed column (run power-2) or slice (run power-1).
Figures for release 3.0 are derived from them and are estimates until its layout is built.

Outline and area
----------------

The column's pitch sets the slice's width. Two slices and the 36.072 um spine in 126.5 um leave
45.21 um a slice, and the core is rounded down to 817 sites (44.118 um) with 0.54 um on each side,
so the slice is 45.198 um wide and the column 2 x 45.198 + 36.072 = 126.468 um. Its height is two
slices of 156.6 um (below), the 2.16 um channel and a north strip of 32.4 um, which makes 347.76 um.
The old rule that tied the slice's height to its width no longer applies, since the width is fixed
and the height follows from the area. The column is 2.75 times taller than wide.

.. list-table:: Column area (um2)
   :header-rows: 1
   :widths: 28 36 36

   * - part
     - release 2.3
     - release 3.0
   * - four slices
     - 4 x 61.02 x 116.10 = 28,337.7
     - 4 x 45.198 x 156.6 = 28,312.0
   * - spine, south edge to strip
     - 36.072 x 234.372 = 8,454.3
     - 36.072 x 315.36 = 11,375.7
   * - channels between stacked slices
     - 2 x 61.02 x 2.172 = 265.1
     - 2 x 45.198 x 2.16 = 195.3
   * - north strip
     - 158.112 x 28.068 = 4,437.9
     - 126.468 x 32.4 = 4,097.6
   * - column
     - 158.112 x 262.44 = 41,494.9
     - 126.468 x 347.76 = 43,980.5
   * - limit
     -
     - 45,650

The column stays 1,670 um2 under its limit, 6.0% over release 2.3. The slices keep their area and
the strip loses a little. The growth is the spine, which keeps its width and gets 81 um longer. In
release 2.3 it holds 1,673.7 um2 of cells, 19.8% of its area, so the longer spine costs area but
needs no more room. The channel in release 2.3 is 2.172 um because the placer snapped the north
slices up by 12 nm, and release 3.0's may come out the same way.

Slice
-----

Release 2.3's slice floorplan (run power-1) gives 1,760.4 um2 of cells, 244.9 um2 of scan growth and
1,685.4 um2 of macros. At the starting utilization of 54% the core needs 3,690.7 / 0.54 = 6,834.6
um2, and at 44.118 um wide that is 154.92 um, or 574 rows (154.98 um), where the slice starts at
53.98%. The floorplan's own timing repair then adds about 8.5 um2 of buffers, which took the first
narrow slice to 54.10% (run narrow-1). The outline is therefore sized at 53.8%: 155.49 um, rounded
up to 576 rows (155.52 um), and the die is 45.198 by 156.6 um. The slice then starts at 53.79% by the
netlist and 53.91% with the floorplan's buffers, against 53.53% and 53.66% in release 2.3's
outline.

The macros keep their orientation (R0, pins on the west edge on M4). The banks stand in two columns
of two at the east edge. The outer column sits on the core's east edge, with a 6.48 um channel in
front of it for its pin wires and hold buffers, and the inner column west of that channel. At 44 um
the tag table no longer fits beside the banks, so it stands in the inner column's line south of the
bank block, level with the outgoing pair pins, and its pins face the west band. The corners are on
a 0.432 um grid in x and a 2.16 um grid in y. The outer x is the core's east edge (44.658 um) less
the macro width, snapped down, and the inner x is the outer x less the channel and the macro width,
snapped down. The table stands 4.32 um above the die's origin, and the banks start on the first
2.16 um line at least 2.16 um above the table's top. The halos are 1.08 um in x and 0.54 um in y,
so seven rows stand between the table and the lower banks, and none between the stacked banks.

.. list-table:: Macros of the narrow slice (um, R0)
   :header-rows: 1
   :widths: 30 22 24 24

   * - macro
     - instance
     - lower left
     - upper right
   * - tag table ``fakeregfile_128x64``
     - ``u_tag_table.u_macro``
     - (21.168, 4.32)
     - (29.528, 37.92)
   * - bank 0, inner south
     - ``u_banks.g_bank[0].u_sram.u_macro``
     - (21.168, 41.04)
     - (29.528, 83.04)
   * - bank 1, inner north
     - ``u_banks.g_bank[1].u_sram.u_macro``
     - (21.168, 84.24)
     - (29.528, 126.24)
   * - bank 2, outer south
     - ``u_banks.g_bank[2].u_sram.u_macro``
     - (36.288, 41.04)
     - (44.648, 83.04)
   * - bank 3, outer north
     - ``u_banks.g_bank[3].u_sram.u_macro``
     - (36.288, 84.24)
     - (44.648, 126.24)

The channel between the two bank columns comes out at 6.76 um, and the outer column stops 10 nm
short of the core's edge. The west band runs from the core's west edge to the inner column's halo,
19.55 um of rows over the full height, and holds the ingress and egress queues and the tag-match
logic. The rows above the bank block, 29.28 um from its halo to the die's top and the full width,
take the disambiguation queue and the bank ports beside the request pins. The 3.24 um of rows under
the table and the rows south of the outer banks (14 by 39 um) hold logic as well.

The 288 pins stay on the west edge on M4 in release 2.3's order and are spread evenly over the
155.52 um core height, 0.54 um apart instead of 0.40 um. From the south they are ``scan_out``,
``scan_in``, ``scan_en``, ``rst_n``, ``busy``, ``tag_mismatch``, ``dup_tag``, ``cfg_clear``, then
the buses ``pr_``, ``ro_``, ``clk``, ``ri_``, ``op_`` and ``rq_``. The ``pr_`` pins then take about
8 to 50 um, in front of the table (4.32 to 37.92 um), and ``clk`` lands at about 75 um. In release
2.3 the table stood at 41.04 to 74.64 um while the ``pr_`` pins took 6 to 37 um.

The slice's root clock buffer is placed beside its clock pin, so the slice's insertion no longer
depends on the cell that drives the pin. In release 2.3 the root stood about 40 um inside the pin,
and the column had to drive each slice pin with a BUFx2 to match the slice's ``set_driving_cell``.
Run power-2 tried moving the root to the pin after the tree on release 2.3's slice, and the slice's
window grew from 51.5 to 66.3 ps and the flat skew to 101.1 ps, because the tree below the root had
been balanced for the root's old place. In release 3.0 the root is therefore placed before the tree.
Ahead of the tree builder a BUFx4 is put 1 um inside the clock pin, at the pin's height, and every
sink moves to its output, so the pin drives one short wire into one known input. The tree is then
built from that buffer's output and balanced from its place. The cell that drives the pin then
hardly matters, but the wire to it still sets the slew at the root's input: driven straight from a
leaf of the spine's tree, each slice came 5.5 to 6.2 ps later in place than alone at SS (run
narrow-2). The column therefore keeps one BUFx2 beside each slice pin, the cell that the slice's
constraints name, which brings that to 1.4 to 1.8 ps. The narrow slice's window is measured as soon
as its tree is built, against the budget under Clock below.

The first narrow slice (run narrow-1) had a window of 54.1 ps at SS, set by its SRAM pins: each
SRAM clock gate hung on the input of the nearest ungated leaf buffer, as in release 2.3, and the
gate takes about 35 ps more than a leaf buffer, so the SRAM pins came last. Each gate now hangs one
level higher, on the input of the buffer that drives that leaf, and the window fell to 43.4 ps.
In the final slice it is 29.2 ps, with the latest sink at 321.0 instead of 336.1 ps and the SRAM pins
at 298.9 to 316.0 ps. The SRAMs' inputs lose the same 35 ps of setup, which they can spare: the
tag table's worst input keeps +59.0 ps at sign-off and the banks' +201.7 ps.

Spine and north strip
---------------------

The spine keeps its 36.072 um and runs 315.36 um from the south edge to the strip, and the channel
between the north and south slice stays 2.16 um (the placer snaps the upper slices up by 24 nm, so
the built column has 2.184 um, a 315.384 um spine and a 32.376 um strip). The spine's crossings follow from the netlist.
Every wire that crosses a horizontal cut of the spine joins logic on one side of the cut to logic
on the other. Release 3.0 has the same netlist and the same order along the spine (strip, north
slices, south slices, ring node), and its slice pins keep their order along the slice edge, spread
over the same fraction of its height. Each net therefore keeps its ends on the same sides of each
cut, and the crossings stay as they are. Repeaters split a net but do not add crossings.

``scripts/spine_cuts.py`` counts the signal wires of a routed DEF that cross a cut, by layer, and
the vertical tracks that the supply wires leave. On release 2.3's routed column over the spine
(x = 61.02 to 97.092 um) it gives these counts, which release 3.0 keeps, against the tracks of
release 3.0's spine (x = 45.198 to 81.27 um). M3, M5 and M7 are the vertical signal layers. Seven
M7 supply straps cross each spine and take 60 of its M7 tracks.

.. list-table:: Wires across the spine and track usage
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - cut (y in release 2.3, 3.0)
     - M3 wires
     - M3 used
     - M5 wires
     - M5 used
     - M7 wires
     - M7 used
   * - strip's lower edge (234.5, 315.4 um)
     - 331
     - 33.0%
     - 347
     - 46.2%
     - 179
     - 35.5%
   * - between the upper slices (176.3, 236.3 um)
     - 287
     - 28.6%
     - 292
     - 38.9%
     - 165
     - 32.7%
   * - between the lower slices (58.1, 78.0 um)
     - 133
     - 13.3%
     - 121
     - 16.1%
     - 60
     - 11.9%
   * - free tracks, release 3.0 (2.3)
     - 1,002 (1,002)
     -
     - 751 (752)
     -
     - 504 (503)
     -

The script takes out only the tracks under a strap. The via stacks from the rails up to each M7
strap also leave M3 and M5 pads beside it, and with the spacing to them the free tracks of the new
spine are about 953 on M3, 699 on M5 and 486 on M7. The busiest cuts lie a few um inside the
strip's edge, where release 2.3 has 354 M5 wires (y = 232.5 um) and 394 M3 wires (y = 226.0 um),
which is 50.6% and 41.3% of those tracks. Release 2.3 routed the same wires on the same tracks with
no overflow there, so the spine keeps its width. The router may spread the wires differently over
the layers, and the split by layer is an estimate.

Release 2.3's strip is 28.08 um high: 3.24 um along the north edge for the port buffers, 17.28 um of
port regions, 6.48 um for the arbiters and 1.08 um of halo. At 126.468 um wide the port regions keep
their area if they grow to about 21.6 um. We checked this against the cells that release 2.3's routed
column places in each region (``port0_strip`` to ``port3_strip``).

.. list-table:: Port regions (release 2.3's routed column, run power-2)
   :header-rows: 1
   :widths: 16 18 18 16 16 16

   * - region
     - width 2.3 (um)
     - cell area (um2)
     - density 2.3
     - width 3.0 (um)
     - density at 21.6 um
   * - ``port0_strip``
     - 41.964
     - 477.0
     - 65.8%
     - 33.565
     - 65.8%
   * - ``port1_strip``
     - 37.056
     - 480.7
     - 75.1%
     - 29.640
     - 75.1%
   * - ``port2_strip``
     - 37.056
     - 467.5
     - 73.1%
     - 29.640
     - 73.0%
   * - ``port3_strip``
     - 42.036
     - 471.5
     - 65.0%
     - 33.623
     - 64.9%
   * - all four
     - 158.112
     - 1,896.7
     - 69.5%
     - 126.468
     - 69.4%

The 1,896.7 um2 need 21.58 um of rows at release 2.3's density, so 21.6 um (80 rows) holds, and
each region keeps its own density. The arbiter band holds 258.1 um2 (21.6% of its rows) and the edge
band 196.0 um2 (38.3%), which at the new width come to 31.5% and 47.8%, so both keep their heights.
The strip is 3.24 + 21.6 + 6.48 + 1.08 = 32.4 um, 120 rows.

Pins
----

The north edge carries 770 pins, 768 port pins with ``clk`` and ``rst_n`` between ports 1 and 2, in
release 2.3's order. At every fourth M5 track they would take 148 um, more than the column's width,
so they stand at every third track. M5 tracks lie at x = 0.012 + 0.048 k um, so the pins are 0.144 um
apart and span 769 x 0.144 = 110.736 um. As in release 2.3, the first pin stands on the track at or
west of the die's centre less half the span, which is 63.234 - 55.368 = 7.866 um.

.. list-table:: North pins
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - release 2.3
     - release 3.0
   * - M5 pitch, pin pitch
     - 0.048, 0.192 um (every 4th track)
     - 0.048, 0.144 um (every 3rd track)
   * - first pin (``p0_req_valid``)
     - x = 5.196 um
     - x = 7.836 um
   * - last pin (``p3_pair_token[75]``)
     - x = 152.844 um
     - x = 118.572 um
   * - ``clk``, ``rst_n``
     - x = 78.924, 79.116 um
     - x = 63.132, 63.276 um
   * - die centre
     - 79.056 um
     - 63.234 um

Each pin is 0.024 by 0.288 um on its own track, with two free M5 tracks between neighbours (0.12 um
edge to edge). Every pin can leave southward on its own track, so pin wires take a third of the M5
tracks in the edge band. At each M7 strap the via stacks onto the top two rails put M5 pads about
0.2 um south of the pins, and with the M5 spacing of 0.072 um every track within 0.174 um of the
strap is blocked there. Two or three pins a strap stand on such tracks (53 pins at the 21 straps
under the pins) and leave on M4 first. Release 2.3 had one or two a strap (51 pins at 24 straps)
and routed clean, so the access is judged at the first global and detailed route. The 63 south
pins keep their order within the spine.

Power grid
----------

The grid keeps release 2.3's layers, widths and pitches. The slice has M5 straps 0.12 um wide on
4.32 um and M6 straps 0.288 um wide on 5.4 um. The top has M7 straps 0.544 um wide on a 10.8 um
pitch per rail, with VSS at x = 2.7 + 10.8 k and VDD at x = 8.1 + 10.8 k, so a strap stands every
5.4 um. M8 (1.6 um on 10.8 um, offset 5.4) and M9 (1.6 um on 21.6 um, offset 5.4) stay as they are.
The narrow column has 23 M7 straps (2.7 to 121.5 um), and each slice is crossed by eight instead of
eleven. Seven straps fall inside the spine:

.. list-table:: M7 straps in release 3.0's spine (x = 45.198 to 81.27 um)
   :header-rows: 1
   :widths: 20 80

   * - rail
     - x (um)
   * - VSS
     - 45.9, 56.7, 67.5, 78.3
   * - VDD
     - 51.3, 62.1, 72.9

The bump plan's rule gives 14 rows of pads, 25 um apart from y = 11.38 um, VSS at the south, and
six M9 straps a rail, so each rail gets 21 bumps (release 2.3 has 20 for VSS and 18 for VDD).

The drop is an estimate until the grid of the new outline is analysed. Release 2.3's top drops
1.50% (run power-2) and its slice 0.42% (run power-1), against 2.25% and 0.75%. The top's worst
point is not a south corner but the VSS rail of the top row at the north edge, 10.48 mV at
(72.7, 259.2) um, between the M3 jumpers that feed it and 43.7 um from the nearest row of VSS
bumps. VDD's worst is 8.83 mV (1.26%) in ``u_slice_2``. The column draws the same 88.3 mW from 6.0%
more area, through 21 bumps a rail (release 2.3 has 20 VSS and 18 VDD), so each VSS bump carries
about 5% less current and each VDD bump about 14% less. The straps keep their pitches, and a slice
draws the same current from nearly the same area (7,078.0 against 7,084.4 um2), so its drop stays
about 0.42%. The north-edge rails keep the M3 jumpers at every M7 strap under the pins, and their
nearest VSS bumps are 36.4 um away instead of 43.7 um, while the south corners lie within 12 um of a
row of bumps. We therefore expect at most release 2.3's 1.50% at the top, worst on the north rails,
with the slice's 0.42% on top of it, under both limits. The routed column (run narrow-2) drops
1.38% on VDD at the strip's east end and 1.34% on VSS, and its slice 0.44%.

Clock
-----

In release 2.3 the trunk runs from the root at the north edge to one driver at the middle of the
spine, which feeds a leaf buffer beside each slice pin. A BUFx2 beside each pin then brings it to the
slice budget. The leaves beside the north and south slices are reached at 172.0 and 169.8 ps at SS,
and the buffered trunk from the root's output to the south leaf costs 118.9 ps over 212.7 um, 0.56
ps/um (STA on run power-2's routed column). The slices' clock pins move to about 75 um up their pin
edge, and the trunk, taken as the Manhattan distance from the ``clk`` pin to each slice pin, grows as
below.

.. list-table:: Trunk from the ``clk`` pin to each slice pin
   :header-rows: 1
   :widths: 16 18 22 22 22

   * - slice
     - orientation
     - trunk 2.3 (um)
     - trunk 3.0 (um)
     - pin latency 2.3 (ps)
   * - ``u_slice_0`` (NW)
     - MY
     - 106.2
     - 131.3
     - 227.2
   * - ``u_slice_1`` (NE)
     - R0
     - 106.4
     - 131.3
     - 227.5
   * - ``u_slice_2`` (SW)
     - MY
     - 224.5
     - 289.5
     - 224.0
   * - ``u_slice_3`` (SE)
     - R0
     - 224.5
     - 289.5
     - 223.9

The far (south) slices are 65 um farther from the root, which adds about 36 ps at 0.56 ps/um. The
tree balances every sink to the latest one, so at worst the insertion grows by the same amount,
505.5 + 36 = 542 ps against 600 ps. The skew stays near release 2.3's 65.8 ps (89.2 ps with the
slice budget) while the pins meet their budget, since the budget itself bounds the flat skew at
100 ps. The built column (run narrow-2) has a flat insertion of 543.4 ps and a skew of 55.9 ps at
SS, with one BUFx2 beside each slice pin as in release 2.3.

The budget is derived as in release 2.3 (Clock plan, Budget). A slice pin must arrive at the mean of
the top's flops less the slice's own mean insertion, within X = (100 - W - T) / 2, and the four pins
must match within 100 - W. The four slices are one abstract, so the same figures hold in all four
placed contexts. The estimate takes the slice window W and the spread T of the top's flops from
runs power-1 and power-2.

.. list-table:: Slice clock budget at SS, the same at ``u_slice_0`` to ``u_slice_3`` (estimate)
   :header-rows: 1
   :widths: 40 20 20 20

   * - item
     - release 2.3
     - release 3.0, W as now
     - release 3.0, W as in the trial
   * - slice window W
     - 51.5 ps
     - 51.5 ps
     - 66.3 ps
   * - spread T of the top's flops
     - 25.7 ps
     - 25.7 ps
     - 25.7 ps
   * - tolerance X at each pin
     - 11.4 ps
     - 11.4 ps
     - 4.0 ps
   * - match of the four pins
     - 48.5 ps
     - 48.5 ps
     - 33.7 ps
   * - pin latency (top's mean less 230.5 ps)
     - 223.1 ps
     - 223 to 259 ps
     - 223 to 259 ps

In release 2.3 the pins came within 0.8 to 4.4 ps of their budget, which fits 11.4 ps but not 4.0 ps.
The narrow slice's window must therefore stay near 51.5 ps, and the root's placement beside the pin
is judged by that window.

The built layouts set the figures anew (runs narrow-1 and narrow-2). The slice's insertion from its
pin is 296.4 ps and its window 29.2 ps at SS, and the top's flops spread over 33.7 ps, so the budget
is 209.2 +- 18.5 ps at each slice pin, with the four pins matched within 70.8 ps. The pins came
8.7 to 14.3 ps off it at SS and 1.1 to 5.1 ps at FF, where the budget is 121.9 +- 23.0 ps.

Timing
------

The longest paths across the spine were timed on release 2.3's routed column and its parasitics,
with the slices' slow timing views, at SS with 1.111 ns and 40 ps of setup uncertainty. This session
reads the top's worst path at +111.8 ps, where sign-off reads +115.2 ps. Each path's length is the
sum of the Manhattan distances between the pins along it. The delay per um is measured on the path's
longest chain of repeaters, and the added length places every pin of the path in the new outline
(slices 39.96 um taller each and scaled, strip 4.32 um taller, narrower in x).

.. list-table:: Setup across the spine at SS (ps, um)
   :header-rows: 1
   :widths: 34 10 10 10 10 13 13

   * - path (release 2.3's worst)
     - slack 2.3
     - length
     - ps/um
     - added
     - slack 3.0
     - note
   * - port 3 request head to the request crossbar beside ``u_slice_2``
     - +181.8
     - 221.3
     - 1.24
     - 33.4
     - +140.4
     - estimate
   * - ``u_core_reset`` to the reset register of ``u_slice_2``
     - +195.9
     - 261.4
     - 1.24
     - 66.2
     - +113.8
     - estimate
   * - ``u_slice_0`` ``pr_token[74]`` to the pair crossbar of port 0
     - +154.1
     - 170.5
     - 1.19
     - 17.6
     - +133.2
     - estimate
   * - ``u_slice_3`` ``pr_token[35]`` to the pair crossbar of port 0
     - +157.2
     - 307.2
     - 1.19
     - 60.7
     - +85.0
     - estimate
   * - ``ring_in_valid`` to the ring node (``ring_clk``, 10 ns)
     - +4,584.5
     - 25.8
     -
     - 7.0
     - +4,576
     - estimate
   * - ring node to ``ring_out_data[1]``
     - +4,798.5
     - 6.9
     -
     - 1.9
     - +4,796
     - estimate
   * - ``ring_rst_n`` to its synchronizer
     - +1,041.3
     - 4.3
     -
     - 0.7
     - +1,040
     - estimate
   * - ring node to ``u_config`` (1.111 ns bound)
     - +758.1
     - 102.1
     - 1.2
     - 32.6
     - +719
     - estimate

The rates are release 2.3's repeater chains: 116.9 um for 144.5 ps into the request crossbar, and
177.2 um of BUFx6f chain for 211.0 ps from ``u_slice_3``. For the crossbars the table shows the
worst estimate among the 40 worst paths of each kind. A path of these kinds can grow by at most 2 x 39.96 + 4.32 = 84.2
um, so any path beyond those 40 keeps at least +97 ps (ports to the south spine) and +89 ps (slices
to the ports). The worst estimate is the pair crossbar from a south slice to port 0, at +85 ps.
The result crossbar runs from a slice to the registers beside another slice. Its worst path in
release 2.3, ``u_slice_1`` ``ro_token[40]`` into the queue beside ``u_slice_2``, keeps +131.8 ps,
and grows by about 28.3 um to +96.7 to +98.2 ps, so it stays behind the pair crossbar. No bound
like those above holds for every path of this kind short of +32.7 ps (all 84.2 um added to the
worst), so these paths are timed first on the placed column. The
slice's own clock to ``pr_`` time (401.9 ps in its view) is taken as it is, and the clock is taken
as balanced at both ends as in release 2.3. The ring stays at the south end beside its pins, so its
paths barely change. The RTL is unchanged and no path needs another stage, so the load to pair
latency stays at release 2.3's 11 cycles (sign-off), under the goal of 13.

Spares
------

The groups follow release 2.1 (Spare cells), with the same mix, one group kind a level and the same
distance rule of 20 um to every functional cell. The sites leave about 2 um for legalization, so
every point of the free rows lies within 18.3 um of a site. In the slice the free rows are the
45.198 by 156.6 um die less the macros and their halos. A model over a 0.25 um grid of those rows
gave a worst distance of 18.2 um with 19 groups. The spare step judges the distance on the global
placement, though, and there the placer leaves some cells over the inner banks before they are
legalized; with 19 groups one of them lay 21.3 um from a spare (run narrow-1). The channel in front
of the outer banks therefore takes five groups 20 um apart, and the band's column moves to
x = 11 um, which brings every cell of the global placement within 19.1 um of a spare of each kind:

============================  ==================================================  ======
Place                         Sites (group centre, um)                            Groups
============================  ==================================================  ======
West band                     x = 11, y = 9 to 153 in steps of 16                 10
Channel of the outer banks    x = 33, y = 44 to 124 in steps of 20                5
South of the outer banks      (32.5, 4), (39, 20), (37, 36)                       3
Above the banks               (26, 136), (39, 136), (33, 151)                     3
============================  ==================================================  ======

The site south of the outer banks stands at x = 32.5 um, clear of the table's 1.08 um halo. The 21
groups take 35.9 um2, 1.5% of release 2.3's slice standard-cell area (2,360.6 um2).

At the top the spine keeps two columns of groups, 9 um inside its edges and now 17 groups tall,
and the strip has two rows of seven groups 18 um apart. The groups beside the head registers, the
mode register and the ring node keep their places against that logic. A model over a 0.5 um grid
gives a worst distance of 18.0 um in the spine and 17.7 um in the strip.

=======================  ============================================================  ======
Place                    Sites (group centre, um)                                      Groups
=======================  ============================================================  ======
Spine                    x = 54.2 and 72.2, y = 9 to 297 in steps of 18                34
North strip              x = 9 to 117 in steps of 18, y = 322 and 337                  14
Head registers           (21.6, 330), (49.3, 330), (77, 330), (104.7, 330)             4
Mode register            (56, 311)                                                     1
Ring node                (54.2, 2), (72.2, 2), (54.2, 18), (72.2, 18), (72.2, 72)      5
Above the upper slices   (36, 317.5), (90.5, 317.5)                                    2
=======================  ============================================================  ======

The 60 groups take 89.4 um2, 2.2% of release 2.3's top standard-cell area (4,024.5 um2), a little
over the 1% to 2% that we aim for. The spine alone needs 34 groups to keep every cell within reach,
and the longer spine's repeaters will add to the area that the share is counted against. The plan
first left out release 2.3's two groups above the upper slices, since the strip's groups now stand
18 um apart. The spare step judges the global placement, though, where repeaters still stand over
the slices' inner corners, and one of them lay 26.1 um from a spare (run narrow-2), so the two
groups are back, at the slices' inner corners.
