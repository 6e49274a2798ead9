===========================
Scratchpad column interface
===========================

The scratchpad column ``spm_column`` serves one column of processing elements in the dataflow
accelerator. The column above it sends load, store and operand tokens through four ports. A
store writes a 32-bit word of the 16 KiB scratchpad. A load reads a word, and its result waits in
a tag-match table until an operand with the same tag has arrived. The two then leave together as
one paired token on the port that the tag names. The block is a spine with four crossbars,
the port queues and an 8-bit configuration ring, around four identical bank slices
(``spm_slice``). Each slice owns a quarter of the words and a quarter of the tags. This page
gives everything that can be seen at the ports of the column and of the slice and in the ring
registers. The design behind it is in the design plan.


Ports
=====

Column
------

Every column port ``N`` (0 to 3) has the three links below with the prefix ``pN_``. No other
top-level port starts with ``p``.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 54

   * - port
     - dir
     - width
     - use
   * - ``pN_req_valid``
     - in
     - 1
     - a request token is on ``pN_req_token`` in this cycle
   * - ``pN_req_token``
     - in
     - 66
     - load or store request (see Tokens)
   * - ``pN_req_credit``
     - out
     - 1
     - one request slot freed
   * - ``pN_opd_valid``
     - in
     - 1
     - an operand token is on ``pN_opd_token`` in this cycle
   * - ``pN_opd_token``
     - in
     - 44
     - operand
   * - ``pN_opd_credit``
     - out
     - 1
     - one operand slot freed
   * - ``pN_pair_valid``
     - out
     - 1
     - a paired token is on ``pN_pair_token`` in this cycle
   * - ``pN_pair_token``
     - out
     - 76
     - paired token
   * - ``pN_pair_credit``
     - in
     - 1
     - one slot freed in the neighbour's pair queue
   * - ``clk``
     - in
     - 1
     - core clock, 800 MHz
   * - ``rst_n``
     - in
     - 1
     - core reset, asynchronous, active low
   * - ``ring_clk``
     - in
     - 1
     - ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, asynchronous, active low
   * - ``ring_in_valid``
     - in
     - 1
     - a flit is on ``ring_in_data``
   * - ``ring_in_data``
     - in
     - 8
     - flit from the previous column, ignored while ``ring_in_valid`` is low
   * - ``ring_out_valid``
     - out
     - 1
     - a flit is on ``ring_out_data``
   * - ``ring_out_data``
     - out
     - 8
     - flit to the next column, 0 while ``ring_out_valid`` is low
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, low in functional operation
   * - ``scan_in``
     - in
     - 21
     - scan chain inputs
   * - ``scan_out``
     - out
     - 21
     - scan chain outputs

The three links of a port take 192 pins, so the north edge carries 770 pins with ``clk`` and
``rst_n``. The ring and scan pins are on the south edge. Scan bits ``[4s+3:4s]`` belong to the
chains of slice ``s``, bits ``[19:16]`` to the four chains of the top's core domain and bit 20 to
the chain of the ring domain. In the RTL every ``scan_out`` bit reads 0, because the chains are
stitched in the layout.

Slice
-----

Every slice port is on the slice's spine-facing edge and every slice output is driven straight
from a register. The five links follow the same valid and credit protocol as the column ports.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 54

   * - port
     - dir
     - width
     - use
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - reset, synchronous, active low, from a spine register
   * - ``rq_valid``, ``rq_token``, ``rq_credit``
     - in, in, out
     - 1, 55, 1
     - requests from the request crossbar
   * - ``op_valid``, ``op_token``, ``op_credit``
     - in, in, out
     - 1, 44, 1
     - operands from the operand crossbar
   * - ``ri_valid``, ``ri_token``, ``ri_credit``
     - in, in, out
     - 1, 44, 1
     - results from the result crossbar, for this slice's tags
   * - ``ro_valid``, ``ro_token``, ``ro_credit``
     - out, out, in
     - 1, 44, 1
     - results of this slice's loads, to the result crossbar
   * - ``pr_valid``, ``pr_token``, ``pr_credit``
     - out, out, in
     - 1, 76, 1
     - paired tokens, to the pair crossbar
   * - ``cfg_clear``
     - in
     - 1
     - one-cycle pulse from a spine register that discards every parked half
   * - ``dup_tag``
     - out
     - 1
     - sticky duplicate-tag flag
   * - ``tag_mismatch``
     - out
     - 1
     - sticky tag-mismatch flag
   * - ``busy``
     - out
     - 1
     - a request, a DQ store or a result ahead of the tag table is in the slice (see below)
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - the slice's four scan chains, ``scan_out`` tied to 0 in the RTL

That is 288 pins per slice.

The slice raises ``busy`` while any of the following holds: ``rq_valid`` or ``ri_valid`` is high
at its pins, the request ingress queue or the result ingress queue holds a token, the DQ holds a
store, a load is in its stage, the result egress queue holds or has reserved a result, or
``ro_valid`` is high. Parked halves, operands and pairs do not count.


Tokens
======

Fields are listed from the most significant bit. Addresses are word addresses.

.. list-table::
   :header-rows: 1
   :widths: 26 8 66

   * - token
     - bits
     - layout
   * - request at a column port
     - 66
     - [65] kind (1 store, 0 load), [64:56] sequence number, [55:44] tag, [43:32] address,
       [31:0] data
   * - request into a slice
     - 55
     - [54] kind, [53:42] tag, [41:32] local address, [31:0] data
   * - operand
     - 44
     - [43:32] tag, [31:0] value
   * - result (slice to slice)
     - 44
     - [43:32] tag, [31:0] load data
   * - pair
     - 76
     - [75:64] tag, [63:32] load data, [31:0] operand value

A load's data field is ignored. A store makes no result and no pair, so its tag field is ignored.
A pair carries the tag of the token that completed it. That tag equals its partner's tag, because
port, colour and entry must match and the slice bits sent both tokens to the same slice.
The spine removes the sequence number and the slice bits of the address, which gives the 55-bit
slice request.

.. list-table:: Tag fields
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - [11:10]
     - destination port of the pair
   * - [9:8]
     - slice that owns the tag
   * - [7:1]
     - entry in that slice's tag-match table (128 entries)
   * - [0]
     - colour

Operands and results travel to slice ``tag[9:8]`` and pairs to port ``tag[11:10]``. The slice
that holds a load's word and the slice that owns its tag are independent, and a result passes
through the result crossbar even when the two are the same slice. A slice does not check the
slice bits of the tags it receives.

The slice that owns an address and the local address within it follow the interleave mode held
in the core. The local address selects bank ``local[9:8]`` and row ``local[7:0]``.

.. list-table:: Interleave modes
   :header-rows: 1
   :widths: 20 20 30 30

   * - mode
     - slice
     - local address [9:0]
     - consecutive words
   * - 0 (reset)
     - ``addr[1:0]``
     - ``addr[11:2]``
     - spread across slices
   * - 1
     - ``addr[3:2]``
     - ``{addr[11:4], addr[1:0]}``
     - four to a slice
   * - 2
     - ``addr[11:10]``
     - ``addr[9:0]``
     - one slice per kiloword
   * - 3 (release 1.1)
     - ``addr[5:4]``
     - ``{addr[11:6], addr[3:0]}``
     - sixteen to a slice

For example, address ``0x406`` goes to slice 2 at local address ``0x101`` in mode 0, to slice 1
at ``0x102`` in mode 1, to slice 1 at ``0x006`` in mode 2 and to slice 0 at ``0x106`` in mode 3.
In mode 3 the bank is ``addr[11:10]`` and the row ``{addr[9:6], addr[3:0]}``.

Mode 3 came with release 1.1 (ECO 1). Release 1.0 reserved it and routed every request made in
mode 3 exactly as in mode 0; a neighbour that wrote 3 to MODE under release 1.0 finds its words
at other places under release 1.1. The MODE register, its fields, the commit and every rule of a
mode change hold for mode 3 as for the other modes (see Configuration); mode 3 has no case of its
own.


Normal operation
================

Links
-----

Every link in the block, the column ports included, uses valid and credit. The sender drives
valid and token from registers and the receiver drives credit from a register. A cycle with valid
high carries exactly one token, which the receiver writes into its queue at the end of that cycle.
A credit pulse is high for one cycle and frees one slot. The sender's credit counter is 0 after
its reset and a token is sent only against a credit. A token sent without a credit is outside the
protocol and the block does not check for it. If such a token finds its queue full, it is lost.
Token outputs (``pN_pair_token``, ``ro_token``, ``pr_token``) are undefined while their valid is
low, and read X in four-state simulation until the first token has been sent.

Let ``t0`` be the first cycle in which a receiver's own reset is released (for a slice, the first
cycle with its ``rst_n`` high). The receiver sends its first credit pulse in cycle ``t0 + 8`` and
then grants its whole queue depth, one pulse a cycle. A token that leaves the queue in cycle ``t``
returns its credit pulse in cycle ``t + 1``. A receiver in reset grants nothing. The delay of 8
cycles runs from ``t0`` even while credits are withheld, as they are at the column ports until the
first commit. Withheld pulses, including those owed for tokens that have left, are kept and sent
one a cycle once granting is allowed. Inside the column a sender may use a credit pulse in the
cycle it arrives. At the column ports both sides register a credit before using it, so a credit
pulse at the pins in cycle ``c`` allows a token at the pins in cycle ``c + 2`` at the earliest. The
slice must use ``ro_credit`` and ``pr_credit`` in the cycle they arrive, with no register of its
own between pin and counter, because the spine queues that grant them have no spare cycle.

.. list-table:: Credits at the slice ports
   :header-rows: 1
   :widths: 30 15 55

   * - link
     - credits
     - granted by
   * - ``rq_``, ``op_``, ``ri_``
     - 3 each
     - the slice, from ``t0 + 8`` of the slice
   * - ``ro_``, ``pr_``
     - 2 each
     - the spine, from ``t0 + 8`` of the spine, one cycle before the slice's

.. list-table:: Credits at the column ports
   :header-rows: 1
   :widths: 30 15 55

   * - link
     - credits
     - first grant after a core reset
   * - ``pN_req``
     - 4
     - ``t0 + 8`` of the spine, and not before the core has applied the first configuration
       commit after the reset
   * - ``pN_opd``
     - 4
     - as ``pN_req``
   * - ``pN_pair``
     - the neighbour's pair queue depth
     - granted by the neighbour (see Neighbour)

While request and operand credits are withheld after a core reset, the column cannot receive a
request that would be routed by the reset mode before the configuration has been restored. The
first grant is due within 8 ``ring_clk`` cycles after the later of the two reset releases, with
both clocks running.

Memory requests
---------------

Each slice takes at most one request a cycle. A store is written into the disambiguation queue
(DQ), which keeps stores in the order the slice took them, and reaches its bank later. The DQ holds
32 stores (``DQ_DEPTH`` in the package). A load compares its local address with every store in the
DQ. The youngest matching store supplies the data, and otherwise the load reads its bank. A load is
taken only when a slot in the slice's result egress queue can be reserved for its result, so a load
never waits after it is taken.

The result and pair egress queues of a slice hold 4 tokens each. A slot can be reserved in a
cycle when the tokens stored in the queue plus the reservation made in the cycle before, if any,
number fewer than 4. This count is slightly cautious.

The DQ writes its oldest store to the bank in any cycle in which the slice takes no request, and
also in the cycle in which a store arrives at a full DQ. Under sustained traffic the DQ therefore
stays full, and when traffic stops it empties at one store a cycle. Every bank serves at most one
access a cycle.

Tag match
---------

Each tag-match entry holds two halves, the load data of a result and the value of an operand,
and remembers the destination port and colour of the half that is waiting. In every cycle the
slice looks at the head of its result queue and the head of its operand queue. A token whose
partner is waiting with the same port and colour pairs with it. The entry is then free again, and
the pair leaves the slice one cycle later. A token whose partner is not there parks its own half
in the entry. The table is read only when a token pairs with a half waiting in the table. The
outcome of every other combination is given in the table under Special cases.

At most one pair is issued by a slice in a cycle, and only against a reserved slot in the slice's
pair egress queue. A tag is live from the moment its first half parks until its pair has been issued, so an entry
may be used again while its pair is still on the way to the port. A direct pair never parks a
half, so its tag is never live.
The neighbour must give each live tag its own (slice, entry), and both tokens of a pair must
carry identical tags.

Order
-----

Accesses to one address take effect in the order in which the owning slice takes them. Every
path from a column port into a slice is first in, first out, so one port's requests to a slice
are taken in that port's order. The neighbour sends each port's requests in sequence order.
Between ports the order is free. Each slice takes its requests in one order that keeps every
port's order, and every load returns the data of the latest store before it in that order, or
the old word if there is none.

Tokens on one path keep their order. Pairs for one port from one slice leave in the order in
which the slice issued them, and pairs from different slices reach a port in a free order. The
testbench matches pairs by tag.

Every crossbar output serves one token a cycle and chooses round robin among the inputs that
want it, so an input that is waiting is served before any other input is served twice.

Sequence numbers
----------------

The spine checks every request on each port. A sequence number is newer than the last one if ``(seq
- last) mod 512`` lies between 1 and 255. The first request after a core reset is always accepted.
The check samples the pins in every cycle in which ``pN_req_valid`` is high, whether or not the
neighbour held a credit. A request that is not newer sets the port's sticky ``seq_error`` flag and
is still carried out. Every request, flagged or not, becomes the new ``last``. The flag may rise up
to two cycles after the request is at the pins. As an example, sequence 0 followed by 300 requests
to other slices and then sequence 301 raises no flag, because the check sees the whole stream of
the port, while 5 followed by 4 does.

Latency and throughput
----------------------

An uncontended load reaches its pair in 11 cycles, counted from the cycle in which the request
is valid at the port pins to the cycle in which the pair is valid at the pins. The limit is 13.
Uncontended means that the load's operand is already parked, the column is otherwise idle and the
port holds a pair credit. The count is the same when the word comes from the DQ and when the
word's slice also owns the tag.

Throughput is stated for spread traffic. In every cycle of spread traffic the four ports' requests
go to four different slices, the four operands name four different slices, the results that
follow name four different slices and the pairs go to four different ports. In addition every
operand reaches its entry no later than its load's result. An example is port ``p`` sending, in
cycle ``c``, a load of address ``4k + ((p + c) mod 4)`` in mode 0 with tag port ``p`` and tag
slice ``(p + c) mod 4``, and its operand in the same cycle. In mode 3 the same holds with
addresses ``64k + 16((p + c) mod 4) + j``, whose slice is ``(p + c) mod 4`` for any ``j`` from 0
to 15. Under spread traffic the column accepts 4.0 requests and 4.0 operands per cycle, in every
mode. The rate is the number of tokens accepted at the four ports divided by the cycles from the
first to the last accepted token, both included, over a run of at least 1,000 cycles. With
uniformly random destinations, head-of-line blocking at the crossbar inputs limits each crossbar
output to about 65% of a token a cycle. That rate and the rate with
a share of results arriving before their operands are measured and reported without a limit.


Configuration ring
==================

Frames
------

The ring carries 8-bit flits with a valid bit from column to column, one ``ring_clk`` cycle per
node. A frame is two flits in consecutive cycles, a header and a data flit. A valid flit is a
header when the cycle before had no valid flit or carried a data flit.

.. list-table:: Header flit
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - [7]
     - 1 write, 0 read
   * - [6:3]
     - hop count
   * - [2:0]
     - register address

Every flit is passed on to ``ring_out`` one cycle later. A header with a hop count above 0 is
passed on with the count decremented. A header with count 0 is taken by this node and passed on
with count 15. For a write the data flit is passed on unchanged and its value written into the
register. For a read the data flit is replaced by the register's value. With at most 16 columns
on the ring, a frame is taken by exactly one node. A header that is not followed by a valid flit
in the next cycle ends its frame and changes no register.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 8 12 10 50 20

   * - addr
     - name
     - access
     - bits
     - reset value
   * - 0
     - MODE
     - rw
     - Write [1:0] interleave mode. Read [7] is 1 once MODE has been written since the ring
       reset, [6:2] are 0 and [1:0] give the staged mode.
     - ``0x00``
   * - 1
     - CLEAR
     - w, r
     - Write [0] = 1 requests a table clear, and a write with [0] = 0 is ignored. Read [0] is
       1 from the write until the ring side sees the core acknowledge the commit that carries
       the clear, and 0 after that. [7:1] read 0.
     - ``0x00``
   * - 2
     - STATUS
     - r
     - [3:0] ``seq_error`` of ports 3 to 0, [4] ``busy``, [5] core configured, [7:6] the
       interleave mode that the core applies (release 2.2; read 0 before it)
     - follows the core
   * - 3
     - TAGS
     - r
     - [3:0] ``dup_tag`` of slices 3 to 0, [7:4] ``tag_mismatch`` of slices 3 to 0
     - follows the core
   * - 4 to 7
     - none
     - none
     - read 0, writes ignored
     - ``0x00``

Writes to STATUS and TAGS are ignored. The staged mode is the mode last written from the ring
since the ring reset, which the core may not have applied yet. From release 2.2 the mode that the
core applies reads at STATUS [7:6] (see Applied mode); before it, that mode could not be read. The shadow drops its clear bit when the ring side sees the acknowledge, so CLEAR
reads 0 once the core has taken the clear, although the core may apply it a few cycles later.

Commit
------

A write lands at once in staging registers and marks them dirty. A MODE write sets the staged
mode and the mode-written bit, which stays set until a ring reset. A CLEAR write with bit 0 set
sets the staged clear. The ring never stalls, so back-to-back writes are all kept. When the
handshake to the core is idle and the staging registers are dirty, they are copied into the
shadow registers, the dirty flag and the staged clear are dropped, and a request is raised to the
core. A write in the same ``ring_clk`` cycle as that copy stays staged and goes with the next
commit. The shadow does not change while the request is up. The core copies the whole shadow in
the first cycle in which it sees the request with its acknowledge low, and from then on the
acknowledge follows the synchronized request. The request falls once the ring side sees the
acknowledge, and the acknowledge falls after it. A commit therefore carries a mode, the
mode-written bit and a clear bit.

When the handshake is idle and the ring side sees the core's configured flag low, it commits the
shadow again with its clear bit forced to 0. If a staged write is due at the same time, either
may go first, and both orders leave the core on the last written mode. Because the configured
flag reaches the ring side through a synchronizer, the ring side can commit again more than once
after a core reset before it sees the flag high. These commits carry the same mode and no clear,
but each holds the port request and operand queues for a short time.

The core applies the copied commit once nothing has been in flight for 4 consecutive cycles. In
flight are requests, DQ stores and results that have not reached the tag table. The core counts the
heads and output registers of the request crossbar, the input pins, input queues and output
registers of the result crossbar, and any slice with ``busy`` high. Parked halves, operands and
pairs are not in flight. A result that waits for a pair egress slot has not reached its table, so
a commit can wait until the neighbour takes pairs. From the cycle after the one in which
the core copies a commit to the cycle in which it applies it, the crossbars take nothing from the
port request and operand queues. A head taken in the copy cycle itself leaves in the old mode and
counts as in flight, so the commit waits for it. A commit copied while an earlier one is still waiting is merged into it. A mode
marked written replaces the waiting mode, and the two clear bits are ORed. To apply a commit the
core takes the new mode if the commit marks its mode as written, pulses ``cfg_clear`` to every
slice if the commit carries a clear, and marks itself configured.

.. list-table:: Status flags
   :header-rows: 1
   :widths: 18 10 52 20

   * - flag
     - count
     - set when
     - cleared by
   * - ``seq_error``
     - one per port
     - a request's sequence number is not newer than the last on that port
     - core reset
   * - ``dup_tag``
     - one per slice
     - a token arrives whose own half of the entry is already waiting
     - core reset
   * - ``tag_mismatch``
     - one per slice
     - a token's partner is waiting with a different port or colour
     - core reset
   * - ``busy``
     - one
     - a commit is pending, or a port request queue, the request or result crossbar or any slice
       holds a request, a DQ store or a result ahead of the tag table
     - not sticky
   * - configured
     - one
     - the core has applied a commit since its reset
     - core reset

Each flag crosses to the ring domain through its own synchronizer, so a read shows a change two
to three ``ring_clk`` cycles after the core made it, counted to the ``ring_clk`` edge that ends the
cycle in which the read's data flit is on ``ring_in``. A table clear does not clear the flags.

Applied mode
------------

From release 2.2, STATUS [7:6] give the interleave mode that the core applies. STATUS [5:0],
MODE, CLEAR and TAGS read as before, and writes to STATUS are still ignored. In this section a
read is dated by the ``ring_clk`` cycle in which its data flit is on ``ring_in``, and the bound is
6 ``ring_clk`` cycles.

- Delay: once the core has applied a mode and applied nothing else for 6 ``ring_clk`` cycles,
  every read shows that mode.
- Coherence: every read shows a mode that the core held at some time in the 6 ``ring_clk`` cycles
  before the read. A read during a change from 0 to 3, 3 to 0, 1 to 2 or 2 to 1 therefore shows
  the old mode or the new one, never a mix of their bits.
- Two commits in one ``ring_clk`` cycle: a commit copied just after the previous one was applied,
  with nothing in flight, is applied 2 ``clk`` cycles after it. Reads in the next 6 ``ring_clk``
  cycles show the mode before the two, the first or the second, and reads after that show the
  second.
- A commit that leaves the mode unchanged, one whose mode is not marked written included, changes
  no read.

The core keeps a copy of its mode in a register of one bit per mode, one of them set, and each bit
crosses to the ring domain through its own two-flop synchronizer. The ring side takes a sample
only if exactly one bit is set, and otherwise keeps the last mode taken. A bit is set only while
its mode is the core's, so a sample with one bit set is a mode that the core held when that bit
was sampled, however the bits' arrival times spread. Two applied modes are at least 2 ``clk``
cycles apart, and an apply and a core reset at least 1.

Resets, as in the reset table:

- Core reset: the mode goes to 0 and reads show 0 within the bound. The ring side's commit of its
  shadow then brings the last written mode back, and reads show it within the bound after the core
  applies it.
- Ring reset: the core keeps its mode, and the ring side's copy is not reset, so reads after the
  reset show the core's mode.
- Both, and power-on: the ring side's copy has no reset. The ring side leaves its reset only once
  it sees the core's acknowledge low, which falls with the core's reset and the mode, and the copy
  holds the core's reset mode one ``ring_clk`` cycle before the first read that the ring side can
  answer, so no unknown value reaches a read.


Special cases
=============

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - case
     - outcome
   * - one port, two accesses to one address
     - They take effect in sequence order. A load after a store returns the store's data, and a
       store after a load does not change what the load returns.
   * - two ports, accesses to one address
     - The order between the ports is free, also in the same cycle. The slice takes one of them
       first, and loads return data consistent with that order.
   * - a load and an older store to its address in the DQ
     - The youngest such store supplies the data. The load does not wait.
   * - a load and an older store already written to its bank
     - The load reads the bank and sees the store.
   * - a store arriving at a full DQ
     - The oldest store is written to its bank in the same cycle, and the new store is appended.
   * - two ports' requests for one slice, or operands for one slice
     - One is taken a cycle, round robin. The others wait in their port queues.
   * - two slices' results for one slice
     - One is taken a cycle, round robin.
   * - two slices' pairs for one port
     - One is taken a cycle, round robin. Their order at the port is free.
   * - a load whose slice has no free result egress slot
     - The load waits at the head of the slice's request queue, and the requests behind it wait
       too. The DQ uses the idle cycle to write its oldest store.

Result and operand heads
------------------------

Each head token is judged against its entry as the entry was at the start of the cycle, in the
order of the rows below. An entry never holds both halves, because the second half to arrive
either pairs or is dropped. A half waiting in the write buffer counts as waiting. In the table,
"own half" is the half of the same kind as the token, and "partner" is the other half.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - entry at the start of the cycle
     - outcome for the token
   * - own half waiting
     - dropped, ``dup_tag`` set
   * - partner waiting with a different port or colour
     - dropped, ``tag_mismatch`` set
   * - partner waiting with the same port and colour
     - pairs when a pair egress slot is reserved, otherwise waits. The entry is freed.
   * - empty
     - parks its half through the table's write port, or into the write buffer if the write port
       is taken, and waits if neither is free

A dropped token leaves no other trace. Tags that differ only in colour are treated as different
tags, so a result with colour 0 and a waiting operand with colour 1 for the same entry give a
``tag_mismatch`` and no pair.

When both heads are handled in one cycle, these rules decide.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - case in one cycle
     - outcome
   * - result and operand for the same empty entry, all 12 tag bits equal
     - They pair directly without the table when a pair egress slot is reserved, and both wait
       otherwise.
   * - result and operand for the same empty entry, different port or colour
     - The result parks. The operand waits a cycle and is then dropped with ``tag_mismatch``.
   * - result and operand for the same entry, one half waiting
     - Each is judged by the table above on the entry at the start of the cycle, so with
       matching tags one pairs and the other is dropped with ``dup_tag``.
   * - both heads would pair
     - The result pairs and the operand waits a cycle.
   * - both heads would park
     - The result takes the write port. The operand goes into the write buffer, or waits if the
       buffer is full.
   * - a result pairs with an operand in the write buffer
     - The operand is taken from the buffer and its write to the table is cancelled in the same
       cycle. No other half drains from the buffer in that cycle, and the pair uses neither
       table port.
   * - use of the write port
     - A parking result comes first, then a parking operand, then the oldest half in the write
       buffer.

The table is never read and written at one entry in the same cycle. The write buffer holds two
halves, and because a parking result always wins the write port, only operands enter it.

Configuration
-------------

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - case
     - outcome
   * - a mode change with requests in flight
     - Every request uses exactly one mode. The requests of one port switch to the new mode once,
       in sequence order. Requests that reach the port pins around the write can use either
       mode. Words are not moved, so a word written under one mode is found at another address
       under a different mode. This holds for changes into and out of mode 3 as for the others:
       only addresses whose bits ``[1:0]``, ``[3:2]`` and ``[5:4]`` are equal keep their slice and
       local address between modes 0 and 3. A load after the change finds every earlier store to
       the same slice and local address, whichever mode the store used.
   * - a slice in the cycle in which it sees ``cfg_clear``
     - Tag match takes no token from either head and raises no flag in that cycle. Every
       presence bit, every stored port and colour and the write buffer are cleared, and the
       table's contents are left as they are. A pair already issued still leaves, and the DQ and
       the request path carry on.
   * - a clear with operands in flight
     - The column must be idle when a clear is written, and the neighbour sends no request or
       operand from the CLEAR write until a ring read of CLEAR returns 0. Idle means no load,
       operand or result between the port queues and the table. Stores may still be in flight,
       because they never reach the table. Parked halves may remain, and
       their tags are given up. A token sent between the write and the copy of the clear can
       park and then be discarded, so its pair would never leave. An operand in flight at the
       clear despite this rule is either discarded with the parked halves or parks after the
       clear, and which one is free. The neighbour can take the column as idle once, with
       nothing sent since, every request and operand credit has come back, every pair that it
       expects has arrived, and a STATUS read whose data flit is on ``ring_in`` at least 4
       ``ring_clk`` cycles after the last credit shows busy 0.
   * - a ring read during a commit
     - The read is answered at once with the values described under Registers, and the commit
       goes on unchanged. From release 2.2, STATUS [7:6] show the old mode or the new one, as
       Applied mode states.
   * - back-to-back writes
     - Every write lands in staging. Two mode writes before the next copy give one commit with
       the later mode, so the core may skip the earlier one. A clear written at any time is
       carried by the next commit.
   * - a clear after a ring reset alone
     - The shadow's mode is not marked written, so the commit clears the tables and leaves the
       core's mode as it was.


Resets
======

The core reset ``rst_n`` and the ring reset ``ring_rst_n`` are asynchronous inputs. Each passes
a two-flop synchronizer in its own domain and is used synchronously behind it, so both its
assertion and its release take effect 2 clock edges after the pin changes. The spine's ``t0`` is
therefore 2 cycles after the first cycle with ``rst_n`` high at the pins, and every slice leaves
reset one cycle after the spine. While the logic behind a port is in reset, the port accepts no
transfer. Credits stay 0, incoming valids are ignored, and ``pN_pair_valid`` and
``ring_out_valid`` stay 0. During the first 2 clock edges of a reset the outputs can still show
credits and valids from before it, on ``clk`` for the column ports and on ``ring_clk`` for the
ring. The same holds inside the column: a slice enters its reset a cycle after the spine, and in
that cycle the spine, already in reset, ignores the slice's valids and credits. A slice takes its
``rst_n`` synchronously, so its valids and credits are low from the first clock edge of its reset.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - reset
     - cleared
     - afterwards
   * - core alone
     - every queue, the DQ (its stores are lost), every presence bit and write buffer, the
       sticky flags, the mode (to 0), the pending commit, the configured flag and the sequence
       check. Scratchpad words and table data are not cleared.
     - The ring domain carries on. The ring side sees configured low and commits its shadow again
       with the clear dropped, so the core returns to the last written mode. Request and operand
       credits follow that commit.
   * - ring alone
     - the staging and shadow registers (mode 0, not written, no clear), the dirty flag, the
       handshake request and the ring node. Flits arriving during the reset and staged writes
       not yet copied are lost.
     - The core carries on in its mode and stays configured. The ring side stays in reset after
       ``ring_rst_n`` is released until it sees the synchronized acknowledge low. With ``clk``
       running, the acknowledge is always low by then, and the node ignores every flit up to the
       third rising ``ring_clk`` edge after ``ring_rst_n`` rises, and the first flit it samples
       at the fourth edge or later starts a frame. The ring must therefore start no frame before that edge. A commit that
       was being handed over is applied whole or not at all.
   * - both
     - all of the above
     - The ring side commits its reset shadow, the core is configured in mode 0, and credits are
       granted.

Each reset must be held for a minimum length with its clock running.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - reset
     - minimum
     - why that is long enough
   * - ``rst_n``
     - 16 ``clk`` cycles
     - The synchronizer can lose one cycle to sampling, and the spine register in front of each
       slice only delays the reset, so every flip-flop sees at least 15 cycles of it. One
       cycle clears every queue, pipeline register, credit counter and grant-delay counter. The
       rest covers the neighbour, whose port logic takes the same reset up to 4 cycles apart from
       ours. A credit or token sent just before one side's reset reaches the other side's counter
       or queue within 3 cycles, so an overlap of 8 cycles is enough to keep it from arriving after
       the other side's release. The handshake to the ring needs nothing more, because the
       configured flag falls with the reset and rises only through a commit.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - The ring domain then sees at least 3 cycles of reset. The first drops the handshake
       request and clears the node and the staging registers. The shadow is cleared one cycle
       after the request falls, because the core can still see the old request for up to 3
       ``clk`` cycles and must never copy the shadow while it changes. The handshake needs
       nothing more, because the ring side holds itself in reset until the acknowledge is low.

The two resets may overlap in any way, with one condition. Whenever both domains are reset
together, as at power-on, ``rst_n`` must not be released before ``ring_rst_n`` has been low for
its minimum length. The core reset drops the configured flag, and the ring side, which sees its own
reset two ``ring_clk`` cycles late, may answer with a commit of the shadow it held before. A core
released earlier can take that commit and come back in the old mode (or, at power-on, in whatever
the unreset shadow holds). Held this long, the core only ever sees the commit of the reset shadow.
A reset in any cycle of a commit handshake leaves the core on the old or the new configuration,
never on a mix of the two. A read of STATUS or TAGS during a core reset shows the flags
cleared once the synchronizers have followed.


Neighbour
=========

The block relies on the processing-element column above it for the following.

.. list-table::
   :header-rows: 1
   :widths: 100

   * - assumption
   * - ``rst_n`` also resets the neighbour's port logic, and the two releases lie within 4
       cycles of each other.
   * - The neighbour sends nothing while in reset, ignores the column's credits and valids
       while in reset and starts its credit counters at 0.
   * - The neighbour grants its pair queue depth no earlier than 8 cycles after its release, and
       never has more than 15 pair credits outstanding. A depth of 4 carries a pair on every
       cycle.
   * - The neighbour registers every incoming credit before using it.
   * - The neighbour's registers at the ports are clocked at the same insertion from the fabric's
       clock as the column's own port registers, so the port delays count from the mean clock
       arrival at the registers on both sides.
   * - Each port's requests are sent in sequence order.
   * - Each live tag has its own (slice, entry), and both tokens of a pair carry identical tags.
   * - A table clear is written only while the column is idle.
