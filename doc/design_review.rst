=============
Design review
=============

The plan was reviewed before any design work by working concrete cases through it, and again
later on the revised plan. Each row gives a case that failed, how serious it is, what was changed
or why nothing was, and the test or run that covers it. Testbench runs are named as they are
selected with ``+test=NAME``. The Murphi models run with ``make model``.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - no.
     - failing case
     - severity
     - fix or reason
     - covered by
   * - 1
     - Stores arrived only in cycles without a load and the oldest store retired in the same
       cycle, so the DQ never held more than one store and its depth served nothing.
     - serious
     - Stores drain lazily, only in a cycle with no request or when a store meets a full DQ.
     - ``pipeline.m`` (DQ reaches full and loses no store), ``ordering``, ``workload``
   * - 2
     - Each slice checked sequence numbers against the last one it had seen from a port, so
       seq 0, then 300 requests to other slices, then seq 301 raised ``seq_error``.
     - serious
     - The check sits at the port input in the spine, which sees the whole stream, and the first
       request after a reset is always accepted.
     - ``ordering`` (excursion and reversed pair), ``reset_core`` (first access after reset)
   * - 3
     - Uniformly random destinations saturate each crossbar output at about 65% through
       head-of-line blocking, so 4.0 tokens a cycle could not be met for arbitrary traffic.
     - serious
     - Spread traffic is defined and 4.0 is required for it. The random rate is reported.
       Queues per destination were rejected because they quadruple the port buffering.
     - ``workload``, ``random``
   * - 4
     - Repeater registers added after placement lengthen credit loops whose depths are fixed in
       the hardened slice, and one stage on each south leg drops the rate to about 3.3.
     - serious
     - Every spine hop is one cycle with no repeater. A repeater needed later re-derives every
       depth on its loop and is reviewed again.
     - the flow's placed timing of the longest hops, ``south``
   * - 5
     - Tags that differed only in port or colour shared one entry, so a waiting result was
       completed by an operand of colour 1 and a wrong pair left.
     - serious
     - One live tag per (slice, entry). The port and colour of the waiting half are kept, and a
       mismatch drops the token and raises ``tag_mismatch``.
     - ``messages.m`` (two tags differing only in colour), ``tags``
   * - 6
     - When both arriving tokens had to write the tag table, a cycle was lost for good, which
       with 10% of results first limits a slice to about 1.82 tokens a cycle.
     - serious
     - A two-entry write buffer takes the loser, is searched by the lookup and drains on a free
       write port. Full rate is required with operands first, and the mixed rate is reported.
     - ``mixed``, ``pipeline.m``
   * - 7
     - The shadow registers had no reset, and a ring reset while a commit waited could change the
       shadow while the core copied it.
     - serious
     - The core copies the shadow in its first cycle with the request and acknowledges at once.
       A ring reset clears the shadow, and the ring side leaves reset only with the acknowledge
       low.
     - ``reset_ring``, the four-state reset simulation of the sign-off run
   * - 8
     - A commit waiting for an empty column deadlocked on a parked result whose operand's load
       was held behind the commit, and a clear raced operands still arriving.
     - serious
     - Parked halves are not in flight. Port request and operand queues are held while a commit
       is pending, and a clear requires an idle column.
     - ``pipeline.m`` (commit in every cycle of the case), ``ring``
   * - 9
     - A core reset alone put the core in mode 0 while the shadow kept mode 2, and the next clear
       brought mode 2 back unasked.
     - serious
     - After every core reset the ring side commits its shadow again without the clear.
     - ``reset_core`` (reset in every cycle of the handshake, then a read and a clear)
   * - 10
     - The slice outline was set by a bank column for 22,000 cells, while the planned logic fills
       it to only 37 to 39%, and 54% at that height breaks the aspect ratio.
     - serious
     - The outline is sized from the first synthesis at 54%, with the height tied to the width,
       and the banks stand in columns of two. The first synthesis (trial-1) gave 9,762 cells at 24 DQ
       entries, so the depth is set to its upper bound of 32, and the slice stays well under
       22,000 cells without padding.
     - first synthesis, the floorplan check in CI
   * - 11
     - The IR split gave the slice about five times the drop it needs and the top less than its
       mesh needs.
     - minor
     - 0.75% in the slice and 2.25% at the top, with pad-width feed points on the M9 straps.
       With those feed points the top first read 2.73%, so its M8 straps now run at half the
       M9 pitch.
     - the sign-off run, IR drop at both levels (runs slice-route-1 and column-route-2)
   * - 12
     - The kit's behavioural SRAM models OR new data into the old word, and the two-port model has
       single-port pins.
     - minor
     - The SRAM wrappers have their own simulation models with the pins of the LEF.
     - the sign-off run, every testbench run on RTL

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - no.
     - failing case
     - severity
     - fix or reason
     - covered by
   * - 1
     - A core reset in mid-traffic left the neighbour's unused request credits alive, or lost
       credits that one side granted while the other was still in reset.
     - serious
     - The neighbour's port logic shares ``rst_n`` and the two releases lie within 4 cycles.
       Every receiver grants its depth 8 cycles after its own release.
     - ``reset_core``, ``reset_both``
   * - 2
     - After a core reset, stores accepted before the ring side had committed its shadow again
       were routed in mode 0, and later loads in mode 2 read another slice.
     - serious
     - Port request and operand credits are withheld until the first commit after a core reset.
     - ``reset_core`` (mode 2, a store and its load right after the reset)
   * - 3
     - The 600 ps insertion was said to leave 80 ps for output paths and to need about 600 ps of
       hold delay on every input pin.
     - none
     - No change, because the case does not hold. Port budgets count from the mean clock arrival
       at the port registers, and the neighbour is balanced to the same insertion, so 710 ps
       remain and hold needs only the port registers' spread.
     - the sign-off run (port budgets and skew at port registers)
   * - 4
     - Two pairs could form in one cycle, one from the table and one from the write buffer, and a
       buffered half could be paired and written to the table at once.
     - serious
     - One pair a cycle, always against a reserved egress slot. A buffered half that pairs is
       removed and its drain cancelled in the same cycle.
     - ``tags``, ``pipeline.m``
   * - 5
     - After a ring reset alone, a clear carried the reset shadow's mode 0 to a core running in
       mode 2.
     - serious
     - The shadow carries a mode-written bit, cleared by a ring reset. The core changes mode only
       on a commit whose mode is marked written.
     - ``reset_ring`` (ring reset, then a clear)
   * - 6
     - A write frame that arrived during a handshake was lost or changed the shadow without a
       commit, and a clear in it could be dropped by the earlier acknowledge.
     - serious
     - Writes land in staging registers with a dirty flag and are copied to the shadow between
       handshakes. The clear bit is dropped only once it has been copied.
     - ``ring`` (writes in consecutive frames)

Model checking
==============

The Murphi models of the ordering rules found two further cases.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - no.
     - failing case
     - severity
     - fix or reason
     - covered by
   * - 1
     - A result and an operand with equal tags reached one empty entry in the same cycle while
       the pair egress had no free slot. Had both parked, the entry would have held both halves
       and no pair would ever have been issued.
     - serious
     - No change, because both already wait until a slot is free and then pair directly.
     - ``pipeline.m``, ``tags`` (pair egress filled by withheld pair credits, both tokens for one
       empty entry in one cycle, exactly one pair after the credits return)
   * - 2
     - The neighbour wrote CLEAR and sent an operand before the core had copied the clear. The
       operand parked and was then discarded by the clear, so its load waited for ever.
     - serious
     - After a CLEAR write the neighbour sends no request or operand until a ring read of CLEAR
       returns 0. Tokens sent after that wait behind the pending commit and are carried out
       after the clear.
     - ``messages.m``, ``ring`` (CLEAR polled until 0, then a load and its operand while the
       commit waits on a DQ drain, one pair after the clear)

ECO 1 review
============

ECO 1 was reviewed on its plan, its RTL patch, the ECO stage's layout and its sign-off
configuration, by working the cases below through release 1.0's routed column and the ECO's
layout. Timing figures come from sign-off's own extraction unless the flow's is named.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - no.
     - failing case
     - severity
     - fix or reason
     - covered by
   * - 1
     - A switch from mode 0 to mode 3 with loads and stores of every port in flight. Port 0 stores
       ``0x406`` (sequence 20), and the store leaves its queue before the core copies the commit,
       so it goes in mode 0 to slice 2, local ``0x101``. Port 0's load of ``0x406`` (sequence 21)
       reaches the pins while the queues are held.
     - none
     - No change, because the rule holds. The commit is applied only after the store has left the
       DQ for bank 1 and four quiet cycles have passed, and the mode changes at the end of the
       apply cycle, in which the queues are still held. The load therefore leaves in mode 3 for
       slice 0, local ``0x106``, and returns that word's old value. Each port queue is first in,
       first out, so each port switches once and in sequence order. The neighbour finds the
       store at ``0x421`` in mode 3.
     - ``mode3`` part switch (mode 0 to 3, 64 requests a port, three loads to two stores),
       ``ring``
   * - 2
     - A switch out of mode 3 to modes 0, 1 and 2. A store of ``0x406`` in mode 3 goes to slice 0,
       local ``0x106``. A load of ``0x406`` after the switch reads slice 2 at ``0x101`` in mode 0,
       slice 1 at ``0x102`` in mode 1 and slice 1 at ``0x006`` in mode 2.
     - none
     - No change. The switch takes the same hold and drain as any other. The stored word is found
       at ``0x418`` in mode 0, ``0x412`` in mode 1 and ``0x106`` in mode 2, as the reference model
       and the testbench both compute.
     - ``mode3`` parts switch (3 to 1, 3 to 2 and 3 to 0) and map (edge words written in mode 3,
       read in modes 0 and 2)
   * - 3
     - The hold on the port queues starts one cycle after the copy. When no commit is waiting,
       the pending flag is still low in the cycle in which the core copies one, so a crossbar can
       take a head in the old mode, while the interface description (Configuration ring, Commit)
       says the crossbars take nothing from that cycle on.
     - minor
     - The design is right, because a head taken in that cycle is counted in flight and the commit
       waits for it. The sentence in Commit is changed to say that the crossbars take nothing from
       the cycle after the copy until the commit is applied.
     - ``mode3`` part switch, ``ring``, ``reset_core``
   * - 4
     - The interface description (Configuration, a mode change with requests in flight) says that
       a load returns the youngest earlier store to its slice and local address whichever mode
       each used. This reads as if a load in the new mode could be forwarded a DQ store of the old
       mode.
     - minor
     - DQ stores count as in flight, so every DQ has written its stores to the banks before a new
       mode is applied, and such a load reads the store from its bank. The outcome is the same.
       The sentence is changed to say that the DQs are empty when the new mode takes effect.
     - ``mode3`` parts switch (both words of every store read back) and dq
   * - 5
     - The ECO layout rotates bits 0 to 5 of each port's head address as ``{addr[3:0],
       addr[5:4]}`` into release 1.0's mapping, which takes mode 3 as mode 0.
     - none
     - No change. A script of the review finds that the rotation gives mode 3's slice and local
       address for all 4096 addresses and leaves modes 0 to 2 as they were (a rotation the other
       way gives 3,840 mismatches). In the final netlist each of the 25 selects takes its rotated
       input from the flop of bit (j + 4) mod 6 and its own input from bit j, through the same
       number of inverters, and no logic load of those bits bypasses a select.
     - sign-off checks ``rtl`` and ``equiv`` (325 outputs and 5,526 registers proved equal to the
       patched RTL), ``mode3`` part map
   * - 6
     - The mode flops have only a QN output, and the selects need mode 3 and its complement.
     - none
     - No change. Through the non-inverting BUFx12f, the NOR2 of the two QN outputs is the AND of
       both mode bits, so it is high in mode 3 and in no other mode, and the OR2 is its
       complement. The NOR2 drives A1 beside the rotated bit on A2, and the OR2 drives B1 beside
       the bit's own net on B2. Every cut net and rotated input has the polarity of QN.
     - sign-off checks ``rtl`` and ``equiv``, ``mode3`` part switch
   * - 7
     - The design plan (ECO 1, Change in the layout) says that the scan path keeps its cells and
       wires. The cut nets and the rotated inputs are scan-path nets, and 32 of them gain a select
       input and were routed again.
     - minor
     - Every one of the 5,526 scan inputs is driven through the same cells from the same flop as in
       release 1.0, so the chains are unchanged. The plan is changed to say that the scan path
       keeps its cells and connections. Shift timing still passes, with hold at FF at +10.6 ps as
       in release 1.0.
     - sign-off check ``slack`` (mode ``shift``), scan shift through all 21 chains of the ECO's
       final netlist
   * - 8
     - Setup at SS from the mode register through a buffer, decode and select into the mapping and
       the request crossbar's arbitration, ending in port 1's queue pointers and head clock gate.
     - none
     - No change. The path went from +189.7 ps in release 1.0 to +69.6 ps and is now the column's
       worst (release 1.0's worst was +155.4 ps elsewhere). Port by port, paths from the head
       address flops through the selects went from between +176.3 and +198.5 ps to between
       +139.4 and +166.8 ps. The flow's own extraction gives +52.7 ps for the worst path, so
       the margin holds with either extraction.
     - sign-off check ``slack`` (setup in ``func`` at SS), eco-1
   * - 9
     - Hold at FF through the new logic.
     - none
     - No change. The selects add delay, so hold from the head address flops to the request
       crossbar's token registers rose from +72.9 to +80.9 ps, and from the mode flops from +29.9
       to +52.5 ps. The column's worst hold at FF stays +10.6 ps, on the ring's scan input.
     - sign-off check ``slack`` (hold in ``func`` at FF)
   * - 10
     - The before and after timing in eco-1 sets the worst head address path before (+157.0 ps)
       against a mode register path after (+52.7 ps). The ECO stage now reports before the edit
       through the head address flops only, and it has not run since that report was added.
     - minor
     - The ECO stage's before reports also start at the mode flops' QN (setup +168.3 ps at SS,
       hold +30.0 ps at FF in the flow's extraction), and the stage was run again with them.
       eco-1 gives each path group before and after, from both extractions.
     - eco-1, release-1.1 (the ECO stage's reports)
   * - 11
     - The ``[frozen]`` table of the ECO's sign-off configuration keeps ports, pins, pin order,
       outline, clock tree and placement, and leaves out logic, netlist, base layers and layers.
     - none
     - No change, because each reason holds. The six kept items show no change. Logic and netlist
       change by the ECO's nature, the base layers change where 41 fill and decap cells gave way
       and were filled again, and the layers change on the 73 nets routed again. The supply straps
       fall under layers and are not compared, but the grid, IR drop, DRC and LVS checks pass on
       the ECO layout.
     - sign-off checks ``frozen``, ``grid``, ``ir``, ``drc`` and ``lvs``
   * - 12
     - The goals allow 40 cells added, none removed, resized or moved, and 90 nets routed again.
       The design plan (ECO 1, Change in the layout) says that only the new and edited nets are
       routed again.
     - minor
     - The goals follow from the plan, and the layout gives 37, 0, 0, 0 and 73. The cell figures
       leave out fill and decap cells, which the plan relies on, since 41 of them were removed.
       The edited nets number 71 (37 new, 32 cut or rotated, the two mode nets). The router moved
       two more that the ECO does not touch (``net5971`` and ``net8776``, outputs of two slew
       buffers), so the plan and eco-1 name them.
     - sign-off checks ``goals`` and ``frozen``, eco-1
   * - 13
     - Release 1.0's ordering run writes 3 to MODE and reads words as if mode 3 were mode 0. On the
       ECO's RTL it fails at cycle 1971, where port 0's pair with tag ``0x20a`` carries
       ``0x00000000`` instead of ``0x3e9b768f``. The other ten runs of release 1.0's testbench pass
       unchanged.
     - minor
     - The rule that every run of release 1.0's testbench still passes on the ECO's RTL cannot hold
       for a step that checks the mapping the ECO changes on purpose. The step is kept and its
       vectors are regenerated from the model with mode 3's own mapping, which changes lines 1735
       to 1819 of the case file and nothing else. The revised run fails on release 1.0's RTL at
       the same cycle, so the step checks mode 3's new mapping. The design plan (ECO 1) states the
       rule with this one exception, and eco-1 quotes the failing line.
     - ``ordering``, ``mode3`` part map, eco-1
   * - 14
     - The interface description (Interleave modes) says that release 1.0 reserved mode 3 and
       routed it as mode 0.
     - none
     - No change, because release 1.0's RTL takes mode 3 through the default branch of both
       mapping functions, and its testbench and model mapped mode 3 to mode 0. A MODE read gives
       the staged mode in both releases, so the neighbour cannot tell them apart, and the
       interface warns that words written in mode 3 under release 1.0 are found elsewhere.
     - ``ordering``, ``ring``
   * - 15
     - Spread traffic in mode 3 (Latency and throughput) uses addresses 64k + 16((p + c) mod 4) + j
       with tag slice (p + c) mod 4.
     - none
     - No change. Each such address lies in slice (p + c) mod 4 for every j, so the four ports meet
       four slices in every cycle and each slice takes one request a cycle. The ``mode3`` run
       sends 1,200 loads a port in that pattern and measures 4.0 requests and 4.0 operands a
       cycle over 1,200 cycles.
     - ``mode3`` part spread, sign-off check ``goals`` (both mode 3 rates)
   * - 16
     - Run eco-1 built the ECO stage at 8 threads, and the router's wires depend on the thread
       count, while a full sign-off or release builds the stage at the default of 5.
     - minor
     - Release 1.1 would be rebuilt with other wires than those signed off. The ECO stage's thread
       count is pinned to that of the recorded run, or eco-1 is made again at the default. The
       stage runs again in any case, because its script changed after eco-1.
     - eco-1, sign-off check ``rebuilt``
   * - 17
     - The ``[frozen]`` reason of the ECO's sign-off configuration and run eco-1 cite the design
       plan by its file name.
     - minor
     - Both cite the design plan, ECO 1, by title.
     - none, because style is not checked

900 MHz grade review
====================

The design plan's 900 MHz grade was reviewed before any grade run, by working the cases below
through the 800 MHz reports. Slice figures come from sign-off in run slice-route-1, column figures
from sign-off in run release-1.1 and flat figures from ``make flat-timing`` on release 1.1, unless
another run is named. Every figure at 1.111 ns is an estimate that keeps the cells, wires and
clock trees as they are laid out. A path between two registers, a column port path and a bounded
crossing then lose 139 ps, a slice link input or output 83.4 ps and a slice credit input
104.3 ps. Hold does not change with the period.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - no.
     - failing case
     - severity
     - fix or reason
     - covered by
   * - 1
     - Port request queue loop at SS. Step ``t``, ``p0_req_valid`` into the slot 2 clock gate of
       port 0's request queue, kept +155.7 ps. Step ``t + 1`` kept +69.5 ps from
       ``u_config.mode[1]`` into port 1's ``ring_count[0]``, and all 117 endpoints within 139 ps
       start at the mode flops. Step ``t + 2``, from the credit register to ``p2_req_credit``,
       kept +547.0 ps. In release 1.0 (run column-route-3) the mode flops reached the request
       crossbar at +190.5 ps and the queue heads at +254.1 ps.
     - none
     - The plan holds only with the fresh synthesis it counts on. The estimates are +16.7 ps for
       step ``t`` and +408.0 ps for ``t + 2``. Step ``t + 1`` falls to -69.5 ps as laid out in
       release 1.1. With release 1.0's mode paths it keeps about +51.5 ps, and the heads
       +115.1 ps, in line with the plan's +45 ps. If synthesis does not fold the decode, the SL
       swap of path 5 is the next lever.
     - sign-off check ``slack`` of ``signoff/spm_column_900.toml`` (setup in ``func`` at SS),
       ``make flat-timing GRADE=900``, run grade-900-2
   * - 2
     - Slice ingress loop at SS. Step ``t`` at the spine: the request crossbar's token registers
       are reached from the mode flops at +87.9 ps, and the operand crossbar's from the port
       operand queue heads at +195.7 ps. Step ``t + 1``: ``rq_valid`` into the request queue
       kept +307.9 ps, and the worst flat path from the spine into a slice +331.5 ps.
       Step ``t + 2``: the operand head into the result queue's head gate (path 3) kept
       +161.5 ps, into the operand queue's credit register +230.9 ps, and the credit registers
       reach ``op_credit`` at +531.6 ps. Step ``t + 3``: a query of release 1.1's routed column
       at SS, with its sign-off constraints and extraction, gives about +290 ps from
       ``u_slice_3/rq_credit`` through the arbitration into port 1's ``ring_count[0]``.
     - none
     - No change in the slice. The estimates are +224.5 ps for ``t + 1`` (+192.5 ps flat),
       +22.5 and +91.9 ps for ``t + 2``, +448.2 ps for the credit output and about +150 ps for
       ``t + 3``. Step ``t`` at the request crossbar is the mode path of row 1 (-51.1 ps as laid
       out) and closes with it. The operand crossbar keeps +56.7 ps.
     - sign-off check ``slack`` of ``signoff/spm_slice_900.toml`` and
       ``signoff/spm_column_900.toml``, ``make flat-timing GRADE=900``, runs grade-900-1 and
       grade-900-2
   * - 3
     - The design plan (900 MHz grade, Limiting paths) says that the slice is limited by paths 2
       and 3 at about +21 ps. Path 2, from the operand head into the tag table's write data,
       kept +160.3 ps in the slice's own sign-off but only +142.8 ps flat (path 8, run
       column-route-3).
     - minor
     - The plan does not hold as written. Flat, the slice is limited at about +3.8 ps, within the
       error of the estimate, on an SRAM write whose setup time comes from a typical view only.
       The plan should name +3.8 ps flat as the slice's limit, and run grade-900-1 should
       keep path 2 at +20 ps or more in the slice's own sign-off, because the flat run loses
       17.5 ps on it.
     - ``make flat-timing GRADE=900``, sign-off check ``slack`` of
       ``signoff/spm_slice_900.toml``, run grade-900-1
   * - 4
     - Spine input queue loop at SS, which has no spare cycle. Step ``t``:
       ``u_slice_3/ro_token[40]`` through the bypass into
       ``u_result_xbar.g_output[3].token[39]`` (path 7) kept +157.7 ps at sign-off and
       +149.7 ps flat, and into the input queue's count +165.1 ps. The egress registers reach
       ``ro_token`` at +487.9 ps in the slice. Step ``t + 1``: the spine's credit register
       reaches ``u_slice_1/pr_credit`` at +332.5 ps, ``pr_credit`` loads the pair egress count at
       +229.7 ps in the slice, and the flat path kept +331.5 ps.
     - none
     - The plan holds, with the thinnest margin of the three loops. The estimates are +10.7 ps
       flat and +18.7 ps at sign-off for path 7, +26.1 ps into the count, and for ``t + 1``
       +125.4 ps in the slice and +192.5 ps flat. In the flat path, six R buffers on the spine
       wire (``rebuffer3422`` and ``load_slew10966`` to ``load_slew10970``, all BUFx6f) take
       193.7 ps, so an L swap of these alone should gain about 40 ps.
     - ``make flat-timing GRADE=900``, sign-off check ``slack`` of
       ``signoff/spm_column_900.toml``, run grade-900-2
   * - 5
     - Hold at FF after swaps and useful skew. The worst holds are +10.8 ps in the slice
       (``scan_in[3]`` into a request queue scan input), +10.6 ps in the column (``scan_in[20]``
       into the ring node) and +10.3 ps flat (a scan hop in ``u_slice_3``). Each runs through one
       or two R buffers with no setup pressure (``input171`` and ``hold3010``, 36.3 ps in the
       slice). Functional paths start at +15.4 ps (the slice's ``op_token`` inputs). Across the
       trees, flat: slice to spine +45.7 ps (``u_slice_0``'s pair egress into the pair
       crossbar's input queue) and spine to slice +62.6 ps. The slice's own tree spans 105.9 to
       128.3 ps, the top's registers 231.2 to 252.0 ps, and the four slice pins lie between
       2.0 ps early and 0.9 ps late on the budget of 129.2 +- 28.4 ps.
     - none
     - No change, because hold is repaired at FF after every setup step. Swapping the scan
       path's buffers would cost 7 to 9 ps in L and about 12 ps in SL, so swaps stay on setup
       paths. The slice-to-spine path has 48.1 ps in three R cells of the kind path 7 uses. An SL
       swap takes about 16 ps and a pin at the early edge of its FF budget another 26.4 ps,
       leaving about +3 ps. Only the flat run sees this case, because each level times its
       ports from the mean arrival. Clocking the mode flops 20 ps earlier at SS moves them about
       11 ps at FF (the top's mean insertion is 242.3 ps at FF and 451.9 ps at SS). Their
       outgoing hold of +52.5 ps (ECO 1 review, row 9) then falls to about +41 ps.
     - sign-off check ``slack`` (hold at FF, both modes) of both grade configurations,
       ``make clock-column GRADE=900``, ``make flat-timing GRADE=900``
   * - 6
     - The design plan (900 MHz grade, Levers) gives the mode flops' own inputs +227.5 ps at SS,
       about +88 ps at 1.111 ns, as the room for clocking them 20 ps earlier.
     - minor
     - The +88 ps does not yet count the skew. Capturing the mode flops 20 ps earlier takes 20 ps
       from their inputs (``u_result_xbar.out_valid[1]`` into ``u_config.mode[1]``), so about
       +68 ps remain. The skew still fits, and the plan should give +68 ps.
     - sign-off check ``slack`` of ``signoff/spm_column_900.toml``, run grade-900-2
   * - 7
     - Crossings and asynchronous inputs, bounded at one core period. The worst is
       ``u_slice_0/dup_tag`` into the first stage of ``u_ring_node.g_status[4]`` at +712.6 ps
       in both modes. The ring request into ``u_config.u_req_sync`` kept +1,049.1 ps, ``rst_n``
       +1,171.2 ps and ``ring_rst_n`` +1,183.2 ps. The shadow copy is hidden at its endpoints
       behind a core path (+359.2 ps into ``u_config.pending_mode_valid``). The query of row 2
       gives about +859 ps from ``ring_clk`` into ``u_config.pending_mode[1]``.
     - none
     - No change. Each bound drops by 139 ps, so the estimates are +573.6, +910.1, +1,032.2,
       +1,044.2 and about +720 ps. The bound follows the grade's period in ``shift`` too, so the
       column's worst ``shift`` setup falls from +712.6 ps to about +573.6 ps, although every
       ``shift`` port budget stays.
     - sign-off checks ``slack`` (both modes) and ``exceptions`` (``max_delay_ns`` 1.111) of
       ``signoff/spm_column_900.toml``, ``make flat-timing GRADE=900``
   * - 8
     - Column port paths with 500 ps outside on each side. At the inputs, ``p0_req_valid`` into
       the slot 2 clock gate kept +155.7 ps (+155.4 ps in run column-route-3), ``p0_opd_valid``
       +182.3 ps, the worst token (``p3_req_token[10]``) +246.4 ps and ``p0_pair_credit``
       +369.1 ps. At the outputs, ``p0_pair_token[66]`` kept +484.9 ps, ``p2_opd_credit``
       +518.7 ps and ``p2_req_credit`` +547.0 ps. Hold at FF on these inputs is +20.1 ps or more.
     - none
     - No change. With 611 ps inside, 571 ps after the uncertainty, every path loses 139 ps. The
       estimates are +16.7, +43.3, +107.4 and +230.1 ps at the inputs and +345.9, +379.7 and
       +408.0 ps at the outputs. The valid inputs end at clock gate enables and are the
       thinnest. Hold does not change.
     - sign-off check ``slack`` of ``signoff/spm_column_900.toml``,
       ``make targets-column GRADE=900``, ``make flat-timing GRADE=900``
   * - 9
     - Static IR drop with the power scaled by 9/8. The slice drew 25.88 mW, with 0.65 mW of
       leakage and 22.08 mW in the SRAMs, and dropped 0.475% (run slice-route-1). The column drew
       113.50 mW, with 103.53 mW in the slices and 15.6 uW of the top's leakage, and the top
       dropped 1.717% (run release-1.1).
     - none
     - No change, because the arithmetic holds. All power but leakage scaled by 9/8, plus
       0.04 mW of SLVT leakage, gives 29.08 mW a slice, and with 0.07 mW more at the top the
       column draws 127.6 mW. The drop scales with the current at a fixed supply, so the slice
       comes to 0.53% and the top to 1.93%, as planned. The SLVT step is consistent, because
       11.3 uW in 4.5% of the top's 27,165 placed cells is about 9.2 nW a cell, close to the
       10 nW the plan takes.
       The limits leave about 12 mW a slice and 21 mW for the column for repair and hold cells.
     - sign-off checks ``power`` and ``ir`` of both grade configurations,
       ``make targets-slice GRADE=900`` and ``make targets-column GRADE=900``

Spare cell review
=================

The plan's spare cells (release 2.1) were reviewed on release 2.0's final layouts and on the first
placement and routing with spares, before any of it was signed off. Where a row names the first
placement, that is the slice of run spare-1 and the column placed with 40 groups ahead of run
spare-2. Timing figures come from OpenSTA on release 2.0's final netlists and SPEF, with the
flow's constraints, 2.5 to 9.4 ps below sign-off's, so a row relies on the change that a fix
causes. ECO 1's cells were matched to spares with each spare used once.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - no.
     - failing case
     - severity
     - fix or reason
     - covered by
   * - 1
     - ECO 1 made again from release 2.1's spares, on the first placement with spares (release
       2.1's placed column DEF, real spare places). Each select is held to the two head address
       flops it reads, the decode to its port's head register and each buffer to its mode flop,
       and every spare is used once. A maximum matching finds 36 of the 41 functions within
       20 um. Port 0 gets all nine (selects 6.6 to 19.7 um away). Port 1 gets five of six
       selects, and bit 5 finds its nearest free AO22 21.2 um away. Port 2 gets four of six,
       because only the groups at (103, 241.4) and (103, 255.4) reach its head register
       (x 97.0 to 100.8 um, y 245.6 to 246.9 um), and bits 4 and 5 find free AO22s at 22.8 and
       25.9 um. Port 3 gets six of seven, the second select of bit 0 at 20.5 um. All decodes
       and inverters fit (8.0 to 18.1 um). With release 2.0's positions and the planned group
       centres the matching finds 33 of 41, and with the selects at the request crossbar, where
       release 2.0 reads the head address bits (x 71.5 to 79.9 um, y 236.4 to 239.9 um), only 16.
     - moderate
     - One more group beside each head register, at (28, 249), (66, 249), (99, 246) and
       (137, 249) um in its port's region, and the group of row 2. The column has 45 groups,
       and the same matching then reached 41 of 41 (worst 19.8 um). Plan, spare cells, Amount
       and Spread. On the final placement of run spare-2 it found 40 of 41: the mode flops were
       placed at about (76, 238) um, and the fourth buffer's nearest free BUFx4 is 21.9 um away.
     - the spare check ``scripts/check_spares.py`` (``make spares-column GRADE=900
       SPARES=1``, 45 groups), the matching repeated on the placed spares of run spare-2
   * - 2
     - ECO 1's four buffers on release 2.1's spares. Within 20 um of the mode flops (77.9, 234.2
       and 78.1, 233.7 um placed) lie three BUFx4s, at 10.8, 17.9 and 19.1 um. The fourth is
       23.7 um away, and with release 2.0's positions only two of four fit. The plan (Spare
       cells, Amount) places one buffer beside each port's head register, but ECO 1 put all
       four BUFx12f beside the mode register (x 75.2 to 77.3 um, y 239.5 to 241.9 um in
       release 1.1's final column), because one buffer per mode flop missed setup (run eco-1).
       Port 3 also needed seven selects, not six.
     - minor
     - The plan now describes ECO 1 so. A group by the mode register at (72, 231) um, just
       below the strip and clear of the M7 strap at x = 78.3 um, gives it a fourth buffer.
     - the spare check via ``make spares-column GRADE=900 SPARES=1``, run spare-2
   * - 3
     - ECO 1's timing on RVT spares at 900 MHz. ECO 1 used SLVT cells throughout and still cost
       the mode path 120.1 ps (+189.7 to +69.6 ps at 1.25 ns, run eco-1), and +69.6 ps becomes
       about -69.5 ps at 1.111 ns. From the kit's SS Liberty, the port 0 branch (buffer driving
       88 um of branch wire and four decode pins, decode driving 20 um and six selects, select
       driving 5 um and 1 fF) takes 87.1 ps in ECO 1's BUFx12f, NOR2x2 and AO22x2 (SL), and
       233.5 ps in the spares' BUFx4, NOR2x1 and AO22x2 (R). The worst mode path of release
       2.0 keeps +87.1 ps (run grade-900-2).
     - serious
     - The column's spares are SLVT (the slice's stay RVT), which no later metal change could
       give them. Even ECO 1's own SLVT cells took 120 ps of a mode path that keeps +87.1 ps,
       so the plan says that a fix of ECO 1's shape on the mode paths needs new base layers at
       this grade.
     - none: no such fix is planned; the spare check holds the column's mix to SLVT
   * - 4
     - The seven north strip sites at y = 255.4 um lie inside the port regions (port0_strip to
       port3_strip, y 241.93 to 259.20 um), which act as fences. Release 2.0's final column holds
       11,918 region members and no other functional cell inside any of its eight regions. A
       spare group outside every region is pushed to the band above y = 259.2 um. With those
       seven groups at y = 259.6 um, 17 top cells lie more than 20 um from a spare (worst 20.5 um,
       ``g_port[2].u_port_out.u_queue.g_entry[2].value[24]``), and at y = 260.8 um 66 cells
       (21.0 um). The site at (80, 255.4) um is 0.98 um from the boundary of port1_strip and
       port2_strip.
     - moderate
     - The plan says that a strip group joins the port region that holds its site. The spare
       step puts each group in the region that holds its centre, so the group at (80, 255.4) um
       goes with its centre. The first placement with spares kept every group within 2.0 um of
       its site.
     - the spare check via ``make spares-column GRADE=900 SPARES=1`` (distance rule),
       run spare-2 at placement
   * - 5
     - A fix inside the DQ with two gates and one flop, at ``u_dq.load_forward_data[26]``, the
       DQ's worst setup endpoint (+149.6 ps at SS from ``u_request_queue.head_token[34]``,
       run grade-900-1). Its D pin is driven by an AO32x1 at (29.8, 60.9) um. In release 2.1's
       first routed slice the group at (27.5, 59.5) um holds a NAND2 3.1 um, a NOR2 3.2 um, an
       AOI21 3.6 um, an OAI21 3.0 um and two flops 4.1 and 4.2 um from the driver and the
       register. OpenSTA at SS on release 2.0's final slice and SPEF (+140.2 ps there) with a
       NAND2x1 and a NOR2x1 put before the D pin gives +80.0 ps at these distances, and +13.2 ps
       with 20 um on each outer net.
     - none
     - No change. The fix fits at this spot, using 60 ps of slack, and still fits at the
       distance limit with about 23 ps left at sign-off. The new flop's clock is the subject of
       row 9.
     - the spare check via ``make spares-slice GRADE=900 SPARES=1``, run spare-1
   * - 6
     - The plan's 30 ps per rerouted net, from the kit's SS Liberty and the platform's wire RC.
       The spare NAND2x1, NOR2x1, AOI21x1 and OAI21x1 add 6.40 to 6.62 ps per fF (input slews
       20 and 40 ps, loads 1 to 6 fF), so 24 um of route at 0.19 fF per um (4.56 fF) adds 29.2 to
       30.2 ps. At the platform's own signal wire (0.173 fF per um) it is 27 ps. The wire's own
       RC is 1.6 ps, and 2.5 ps if the route is all on M2.
     - none
     - No change, because the figure holds for a net that a spare drives.
     - the spare check via ``make spares-slice GRADE=900 SPARES=1`` and ``make spares-column
       GRADE=900 SPARES=1`` (distance rule)
   * - 7
     - The net into a spare is driven by the design's own cell, and the weakest of those are
       slower than the x1 spares. From the SS Liberty, a 20 um branch (4.56 fF) adds 87 ps to an
       INVxp33 (19.1 ps per fF, 951 of them in release 2.0's slice), 43 ps to an HB1xp67 (9.4 ps
       per fF, 3,140 of them at the top) and 36 ps to a flop's QN (SDFHx1, 7.9 ps per fF).
     - moderate
     - The plan says that a fix which taps a net driven by an xp33 or xp67 cell or a flop takes
       the group's BUFx4 first (1.9 ps per fF, 8.7 ps for 20 um).
     - sign-off check ``slack`` of ``signoff/spm_slice_spares.toml`` and
       ``signoff/spm_column_spares.toml`` on each fix
   * - 8
     - The 30 ps per net is not set against the grade's slack, and a spare's own delay is not
       counted. From the SS Liberty a spare driving 20 um and a 1 fF pin takes 54.8 ps (NOR2x1)
       to 75.5 ps (XOR2x2), so one spare with 20 um on each side costs 85 to 105 ps. OpenSTA at
       SS on release 2.0's final column and SPEF reads +59.5 ps from ``p0_opd_valid`` into port
       0's operand queue ``ring_count[0]`` (+62.0 ps at sign-off). One AO22x2 put before the D
       pin with 4.56 fF on both nets gives -42.1 ps. The same with a NAND2x1 before the slice's
       worst endpoint (``cfg_clear`` into the operand queue's head gate, +96.7 ps there and
       +104.6 ps at sign-off) gives +18.3 ps. Sign-off's SS endpoint list of run grade-900-2
       has 28 column endpoints under 90 ps, 26 of them from the ports' valid inputs and two from
       the mode flops. The slice has 34 under 130 ps (run grade-900-1). With 5 um on each side
       the same STA leaves +5.2 ps (AO22x2) and +4.9 ps (NAND2x1) at the column's worst endpoint.
     - serious
     - The plan gives the cost of a fix per spare beside the slack and says that a fix on the
       column's port input paths fits only with spares within about 5 um. The sites stay, since
       strip sites at half the pitch would take 14 more groups and the top past 2% of its area,
       and the SLVT spares of row 3 take some of the cost back.
     - sign-off check ``slack`` of ``signoff/spm_column_spares.toml`` and
       ``signoff/spm_slice_spares.toml``, ``make flat-timing GRADE=900 SPARES=1``
   * - 9
     - A spare flop joined to "the nearest leaf net of the tree". In release 2.1's first routed
       slice 208 of 265 leaf nets lie behind clock gates. The nearest leaf pin to
       ``spare_g10_dff_0`` is gated by ``u_result_egress.g_entry[2]`` (0.6 um), and the nearest
       to ``spare_g11_dff_0`` is gated by ``u_dq.g_entry[3]`` (0.7 um), whose nearest ungated
       leaf is 14.7 um away. In release 2.0's final column the nearest leaves to the spine
       groups at y = 27 um belong to ``ring_clk`` (13.5 and 14.0 um), and the groups at
       y = 153 um have no leaf within 23.8 um.
     - serious
     - A flop on a gated leaf is clocked only while that entry is enabled, as run slice-route-1
       found for the SRAM clock pins. The plan now joins a spare flop to the nearest leaf of
       ``clk`` whose path passes buffers alone, with the stub's cost and the pin's 0.45 fF at
       SS (0.48 fF at TT, 0.52 fF at FF). In release 2.0's
       slice a 0.5 um stub slows ``clknet_leaf_58_clk`` (BUFx5, 11 sinks) by 0.7 ps. The group
       at (27.5, 76.5) um has its nearest ungated leaf, ``clknet_leaf_6_clk`` (BUFx12f, 8
       sinks), 13.4 um away, and 16 um of stub (2.3 fF of clock wire) slows it by 1.7 ps, with
       1.3 ps more to the new flop, against a window of 41.7 ps.
     - ``make clock-slice GRADE=900 SPARES=1`` and ``make flat-timing GRADE=900 SPARES=1``
       on each fix that uses a spare flop
   * - 10
     - Spare flops with their clock pin tied low are unclocked registers. OpenSTA's
       ``check_setup -no_clock`` on a two-flop netlist with the tie reports "There is 1
       unclocked register/latch pin", and the first placement of release 2.1's slice logs "There
       are 42 unclocked register/latch pins". The placed slice's own check fails on every
       warning line, and the column's clock report takes every SDFH cell as a clock sink.
     - moderate
     - The plan names the exception. The placed slice's check allows exactly the CLK pins of
       ``spare_g*`` flops, by name and count, and the clock reports of both levels leave the
       spare flops out. Sign-off's own clock checks judge them in runs spare-1 and spare-2.
     - the placed slice check at detailed placement and ``make clock-slice GRADE=900
       SPARES=1``, run spare-1
   * - 11
     - Clock cost of the spare flops as planned and on the tree. Tied low they cost nothing and
       leave skew and insertion as they are. On the tree, an idle SDFHx1 draws 0.45 uW inside
       and the slice's clock buffers 0.31 uW per sink at TT (sign-off power of run
       grade-900-1), so 42 spare flops cost about 0.03 mW in a slice (0.11% of 29.11 mW) and
       the column about 0.15 mW (0.12% of 127.5 mW). They add 42 sinks to the slice's 3,366.
     - none
     - No change. Tying the clock low is cheaper, and the tree would only add these
       0.15 mW and 42 sinks. Their data and scan inputs are tied either way, so no hold buffer
       follows.
     - ``make clock-slice GRADE=900 SPARES=1``, sign-off check ``power`` of
       ``signoff/spm_slice_spares.toml``
   * - 12
     - Utilization and room for hold buffers. The slice starts at 53.90% of its die because the
       spares come after global placement. Placed, release 2.0's slice is 56.1% of the
       6,894.3 um2 core and 56.6% with 35.8 um2 of spares (56.6% in the first placement with
       spares). Routed, it is 59.5%, and 59.9% in release 2.1's first routed slice. The top's own
       rows (13,157 um2 beside the four slices) go from 26.6% to 27.1% placed and from 30.4% to
       30.8% routed. The hold limit of 10% allows 236.3 um2 in the slice, of which release 2.0
       used 171.3 um2 (7.25%), and 391.5 um2 at the top, of which it used 163.5 um2 (4.18%).
     - none
     - No change. The spares take 35.8 and 59.5 um2, and the slice keeps 40% of its core free.
       Release 2.1's first routed slice has 2,078 hold buffers of 164.1 um2 (6.98%), against
       2,124 of 171.3 um2 in release 2.0.
     - ``make targets-slice GRADE=900 SPARES=1``, ``make targets-column GRADE=900 SPARES=1``,
       the floorplan check
   * - 13
     - The spares count as standard cells in the hold buffer and SLVT targets. Added to release
       2.0's figures, they move the hold buffer share from 7.25% to 7.14% in the slice and from
       4.18% to 4.11% at the top, and the SLVT share from 0.30% to 0.29% and from 3.79% to
       3.72%, with no change in the design.
     - minor
     - Both shares now leave out the ``spare_g*`` cells (``scripts/layout_figures.tcl``), and
       utilization counts them.
     - ``make targets-slice GRADE=900 SPARES=1``, ``make targets-column GRADE=900 SPARES=1``
   * - 14
     - The Mix, Amount and Spread tables, recounted from release 2.0's final DEFs and the LEFs
       (standard cells less fill, decap and tap cells). Every Mix row matches (slice 14,497
       cells with 3,360 flops, 3,166 buffers, 2,679 inverters, 3,175 other AND-OR and OR-AND,
       1,253 AND and OR, 223 AO22, 234 XOR, 217 NAND2 and NOR2, 138 AOI and OAI, 52 others,
       column 26,503 cells with 5,526, 11,126, 3,815, 4,198, 660, 529, 40, 75, 448 and 86). A
       group is 1.706 um2 in the slice and 1.487 um2 at the top, 35.82 and 59.49 um2 in all,
       1.516% and 1.520% of 2,362.7 and 3,914.8 um2, with 252 and 480 cells. The farthest final
       cells lie 17.66 and 18.32 um from a site, and 6.5 ps per fF at 0.228 fF per um of distance
       gives 1.48 ps per um. In the first placement with spares every spare lies 1.0 to 2.3 um
       from its site, and the distance rule holds with a worst of 18.28 um in the routed slice
       and 18.85 um in the placed column.
     - none
     - No change, because every figure of the three tables holds.
     - the spare check via ``make spares-slice GRADE=900 SPARES=1`` and ``make spares-column
       GRADE=900 SPARES=1``, runs spare-1 and spare-2

ECO 2 review
============

The plan's ECO 2 (release 2.2) was reviewed after it was written, on release 2.1's final column
database, its sign-off extraction and OpenSTA, one corner a session, and on the ECO's first routed
layouts as they appeared. Protocol cases were worked cycle by cycle from the patched RTL with
``clk`` at 1.111 ns and ``ring_clk`` at 10 ns. "Run 1" is the ECO stage as the plan was written
(one layer range for the whole design), "run 2" the stage with the range on the touched nets.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - no.
     - failing case
     - severity
     - fix or reason
     - covered by
   * - 1
     - A read during each change of both bits. For 0 to 3 (0001 to 1000) with the apply 1.7 ns
       before a ring edge, the first stages at that edge can hold 0001, 1001, 0000 or 1000; the
       two mixes fail the filter and ``applied_mode`` keeps 0. The next edge samples 1000 and a
       read 31.7 ns after the apply shows 3. 3 to 0, 1 to 2 (0110 or 0000 rejected) and 2 to 1
       go the same way. No mix of bits is shown.
     - none
     - No change.
     - the bench's coherence assertion, with the fault ``unfiltered_mode_sync``
   * - 2
     - Shortest time between two changes. Two applies are 2 ``clk`` cycles apart, since an apply
       needs a cycle with no capture, but a core reset can follow an apply at the next edge, so
       the mode register can change 1 ``clk`` cycle apart. The interface description said 2.
       Coherence does not need any bound on the four wires' skew: a sample with one bit set took
       that bit while its mode was held, however many changes the sample spans.
     - minor
     - The interface description (Applied mode) gives 2 cycles between applies and 1 between an
       apply and a core reset, and rests coherence on the one-hot code; the plan's argument does
       too, with the layout's spread of 136 ps kept for the delay bound.
     - doc/interface.rst, doc/plan.rst (ECO 2, Crossing)
   * - 3
     - Core reset and recommit. The plan said the recommit comes more than 2 ``ring_clk`` cycles
       after a reset. With a commit's request still up at the reset, the core captures it again
       in its first cycle out of reset: 15 cycles of internal reset and 3 idle cycles, 18 ``clk``
       = 20.0 ns (an RTL run of ``spm_config`` showed mode 0 at cycle 33 and the commit's mode
       back at cycle 51). The run of three failed samples in a row (apply, apply one ring cycle
       later, reset) still holds, because the edge after the one that the reset meets samples 0
       cleanly. No allowed sequence was found that breaks either bound of 6 cycles; the worst
       read shows a mode held about 3.2 cycles before.
     - minor
     - The plan's sentence now gives the 18 ``clk`` cycles and the clean edge between.
     - doc/plan.rst (ECO 2, Crossing)
   * - 4
     - A ring reset with a commit being handed over. The one-hot register, the synchronizers
       and ``applied_mode`` have no reset and keep tracking the core; the commit is applied
       whole or not at all, and reads follow the apply within about 3.2 cycles.
     - none
     - No change.
     - the bench's ``reset_ring`` run
   * - 5
     - Power-on in four-state simulation. From the RTL and the netlist, ``applied_mode`` is known
       one ring edge before the first data flit that the node can answer. The column's four-state
       reset copy passes on both ECO netlists, but it reads STATUS only after 300 idle cycles, so
       the plan's "the reset copies check it" said too much. A scratch copy of that bench with
       back-to-back STATUS reads from the ring reset's release found every ring output known:
       ``applied_mode`` at 38 ns, the first answered data flit at 98 ns.
     - minor
     - ECO 2's test patch gives the column's reset copy reads of STATUS from the first read that
       the node can answer, every read held to known values, and the mode after each reset; the
       judging runs that copy from ECO 2's tree.
     - ``make reset4-column-eco2`` (20 STATUS reads, RESET4 PASS on both ECO netlists)
   * - 6
     - The mode register's taps at SS. Release 2.1 with sign-off's SS extraction: +177.5 ps on the
       worst path through the mode flops' QN; with TAP0's pin and 11 um of wire on ``_01749_``
       and 2.4 fF more on ``_01750_``, +154.3 ps, a cost of 23.2 ps (plan 22.7). On run 2 with the
       flow's extraction, 24.0 ps.
     - none
     - No change.
     - sign-off's timing on the ECO's layout (run eco-2)
   * - 7
     - Hold at FF between the new ring flops on run 2: S1 to S2 +17.8, +17.2, +17.0 and +15.4 ps
       (plan +16.4 at least), S2 to ``applied_mode`` +46.7 to +75.0, ``applied_mode`` to itself
       +29.3 and +34.4, to ``out_data`` +30.4 and +33.2, mode register to H +33.7 to +43.5 ps,
       every one above the 10 ps margin.
     - none
     - No change; no hold fix.
     - sign-off's timing on the ECO's layout (run eco-2)
   * - 8
     - Sign-off's crossings check on the new paths: each first stage has one foreign signal (the
       one-hot flop's QN through two BUFx4), S1 feeds only its inverter and S2, and the filter
       sits after the last stage. The check passed with 4 crossings on the new entry and none
       unlisted.
     - none
     - No change.
     - sign-off's crossings check (run eco-2)
   * - 9
     - The frozen table on run 1. One layer range M2 to M5 for the whole design made the
       detailed router route anew every net with wire above M5 (3,949 nets), and sign-off's frozen
       check failed on M6, M7, V5 and V6 (four neighbours' vias) with 95 nets rerouted against
       94. The stage's own layer check looked at the touched nets only.
     - serious
     - The layer range is given to the touched nets alone, M2 to M4, since on M5 the crossing's
       wires pushed four neighbours' jogs up to M6 and M7. That per-net setting is the router's own
       command, so it lives in ``tools/eco2_net_layers.tcl``, which the stage sources. Frozen then
       passed: no change on M6 to M9 or V5 to V8, no cell changed, 90 nets rerouted (84 planned, 6
       neighbours moved on M2 to M4). The plan's Masks section gives the range used.
     - sign-off's frozen check (run eco-2)
   * - 10
     - The RTL patch against the specification: STATUS is {``applied_mode``, configured, busy,
       ``seq_error``}, the one-hot copy has no reset and follows the mode a cycle later, the
       synchronizers and ``applied_mode`` have no reset, ``$onehot`` and the hold register make
       the filter, and the decode is right.
     - none
     - No change.
     - sign-off's bench, rtl and equiv checks (run eco-2)
   * - 11
     - The gate table against the RTL, register by register, with the cells' Liberty functions:
       each H flop's state is ``mode_hot_n[i]``, S1's the one-hot bit, S2's (behind the inverter)
       ``mode_hot_seen[i]``, ``valid`` = x (n0+n1)(n2+n3) is 1 only for one bit set, the decodes
       and the hold select are right, and the read gates OR ``applied_mode`` into a next state
       that is 0 on a STATUS data flit. A gate-level run read STATUS e0 and MODE 83 after a MODE
       write of 3.
     - none
     - No change.
     - sign-off's rtl and equiv checks (run eco-2)
   * - 12
     - Production test. The functional pattern (write each mode, read STATUS) does not cover the
       filter's reject and hold paths, which act only on samples with no bit or two bits set:
       with ``eco2_x`` stuck at 1 the pattern passes, but a 1 to 2 change's sample 0110 would be
       taken as mode 3. The read gates' two inputs from the old logic share one net, so their
       stuck-at-1 faults are redundant, and the read select's AND can be seen only with
       ``applied_mode`` at 1, which scan cannot set.
     - minor
     - The plan's Production test lists these faults as covered by no pattern; the integration
       notes ask the test program for the functional pattern.
     - doc/plan.rst (ECO 2, Production test)

Release 2.1 findings
====================

Three findings were raised on release 2.1 (commit 586bf89), none serious.

.. list-table::
   :header-rows: 1
   :widths: 4 40 56

   * - no.
     - finding
     - answer
   * - 1
     - GATE.S.1 markers are new in release 2.1 (11 in the slice, 11 to 22 in the column), and
       their cause was not examined.
     - They are not new. Every line of SDFHx1 (R and SL) and the left-edge line of OA332x1, with
       about 39 other masters, is drawn 1.5 nm shorter at each end than the lines of fillers,
       decaps, taps and most logic. Where the next row draws nothing at that x (a macro's halo, a
       row's end, empty sites), the short line sits between two longer ones and the deck's
       projection check reports the 88 nm space beside it, 11 markers a place. The same rule on
       the whole final GDS, without the deck's sampling of windows, finds 2 places in release
       2.0's slice and 3 in release 2.1's: ``u_dq.g_entry[22].data[21]`` (SDFHx1_R, own left edge,
       beside ``FILLER_364_651``) at (35.6, 98.8) um, where row 363 ends at an SRAM's halo, and the
       same two OA332x1 cells over the register file's halo in both releases (``_14702_``, own left
       edge, beside ``FILLER_277_384``; ``_12226_``, own left edge, beside ``FILLER_277_416``, where
       release 2.0 had DECAPx2 and DECAPx1). At the top it finds none in release 2.0 and one in
       release 2.1, ``_19096_`` (OA332x1_R) beside ``_24510_`` (INVx1_R) at (81.7, 234.1) um, at
       the top edge of the empty band below (finding 4). No spare is at any place, and the same
       master pairs abut 27 to 189 times in each release without a marker. The counts changed
       because detailed placement moved a few cells near macro edges, and the deck samples
       windows: release 2.0's sign-off draw did not sample the window around (21 to 23, 75.3), and
       release 2.1's draws 3 and 4 did (33 markers in the slice, not 11 as run release-2.1
       stated). Release 2.2 changes no base layer, so this is an explanation, not a fix.
   * - 2
     - The column's north-edge VDD rail is fed from its west end only, in every release.
     - The rail is the M1 and M2 follow-pin rail at y = 262.17 um, fed by one M7 stub at x = 1.2
       um; the VDD straps stop at 261.63 um, and no via stack reaches the rail past the 770 north
       signal pins on M5. Release 2.1 holds only taps and decaps on those two rows, and the rail
       reads a flat 1.5 mV (0.22%). M3 jumpers with V2 cuts beside each strap could feed it every
       10.8 um without changing the abstract, but they would edit the supply net in a metal-only
       release, for no gain while the rows are empty. It waits for the next base-layer release
       (doc/plan.rst, ECO 2, Grid).
   * - 3
     - The slice's setup slack at SS fell from +104.6 to +63.6 ps with the same netlist (cfg_clear
       to the operand queue head's clock gate).
     - ECO 2 leaves the slices alone. The plan's cost section quotes +63.6 ps (run spare-1) for any
       later fix near that path.
   * - 4
     - Found while answering finding 1: release 2.1's half-density placement blockage along the
       M7 strap at the top (x 74 to 83 um, y 0 to 234 um) holds no cell at all, no logic, fill,
       decap or tap, where release 2.0 had 12,400 cells. The placer and the fill step took the
       partial blockage as a full one, so run spare-2's statement that half the cells go there
       does not hold.
     - Listed as a weakness of release 2.1. Sign-off's DRC and LVS passed on their windows, and
       the band was not checked against well, implant or density rules in full. Filling it needs
       base layers, so it waits for the next base-layer release. Runs spare-2 and release-2.1
       carry a correction.

Release 2.3 review
==================

The plan's release 2.3 (SRAM clock gates) was reviewed once it was written, on release 2.2's RTL
with the change's patch applied, release 2.2's routed slice with its sign-off extraction (OpenSTA,
one corner a session) and the kit's Liberty. The review traced each macro enable cycle by cycle in
every kind of cycle that the plan lists, ran the trace comparison on the patched tree, and
recomputed the plan's power and timing figures.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - no.
     - failing case
     - severity
     - fix or reason
     - covered by
   * - 1
     - The deliberate fault, ``changes/faults/late_gate_enable.patch``, was written against the
       first version of the change (an ICGx1 wrapper) and no longer applied to the ICGx4 version:
       ``Hunk #1 FAILED``, so ``make trace-compare-fault`` stopped at its patch step, and the
       planned ``[[fault]]`` could not have built. Applied by hand, the fault is caught (tags run,
       ``p0_pair_token`` unknown from clk cycle 599).
     - serious
     - The fault was made again against the change as committed, and ``[[fault]]
       late_gate_enable`` is in ``signoff/spm_slice_lp.toml``.
     - ``make trace-compare-fault`` (first difference at clk cycle 773 of workload); sign-off's
       faults check, run power-1 (1 of 1)
   * - 2
     - The plan's enable timing came from the what-if, which hung each gate behind the SRAM's
       own clock buffer. With the gate in that buffer's place, its clock comes 32 to 46 ps
       earlier, and on the what-if's wires the tag table's read gate keeps about +20 ps (write
       +28 ps), the slice's worst path. The macro pins also arrive 12 to 22 ps later than in
       release 2.2 at SS, since the gate is slower than the buffer.
     - minor
     - The plan states both. The enables still make their cycle, so none is registered earlier.
       On release 2.3's own layout the gates' enables keep +130.2 to +195.9 ps at SS (bank 0 the
       least, the tag table's read gate +150.2 ps), and the slice's worst path is +106.2 ps,
       ``cfg_clear`` into the tag table.
     - run power-1 (sign-off slack, SS)
   * - 3
     - The power figures did not follow from their terms: 19.56 mW rather than 19.50 for the
       slice, 0.09 mW of SRAM clock buffers that the gates replace left out, 45.6% of the
       column's power in SRAM clock pins rather than 58%, and the top's groups adding up to 9.48
       of 11.18 mW.
     - minor
     - The plan states them from their terms: 19.47 mW for the slice, 89.1 mW for the column.
     - run power-1 (19.36 mW)
   * - 4
     - The ICGx4 cells are instantiated in the two units that use them, not behind a wrapper as
       ICGx1 is in ``spm_clock_gate``.
     - minor
     - No change. Six instances in two units name the cell beside their instance; a wrapper would
       add a unit to both levels' source lists and design descriptions and leave the netlist as
       it is. The cell's name stands in the RTL either way.
     - none
   * - 5
     - The plan said that each gate stands where the SRAM's buffer stood, but the flow moves only
       its clock pin there and leaves the gate where the placer put it.
     - note
     - The plan now says that the placer places the gate. The skew check covers the result.
     - make clock-slice, run power-1 (window 50.1 ps at SS, SRAM pins within it)
   * - 6
     - The slice's frozen table gave five clock gates where there are six.
     - note
     - Corrected.
     - ``signoff/spm_slice_lp.toml``

The other cases worked showed no fault. The trace comparison found all 12 bench runs equal at
every port. A load opens its bank's gate in the access cycle and the macro's output holds until it
is taken a cycle later. A store that is only appended, and a load served from the store queue, open
no gate. A drain on a full queue or in an idle cycle opens the oldest store's bank gate alone. A
tag-table read and write in one cycle open both gates, for different entries. Pairing from the
write buffer reads nothing, and its drain opens the write gate. ``cfg_clear`` is in every table
enable term, so both table gates stay closed during it. In shift every gate passes every edge as
in release 2.2, and in capture each follows its functional enable. The enables are known from the
first reset edge and low in the first cycle after reset, and the ring reset reaches the slice only
through logic on the core reset. The mode3 run is equal. The power per pin (2 x 1.345 pJ x 0.9 GHz
= 2.421 mW), the duties and the bound of one bank operation a cycle (21.8 mW for the slice, 98.4 mW
for the column at the worst) were confirmed.

Release 2.2 findings
====================

Four findings were raised on release 2.2 (commit 427e18f), none serious. Each is settled by
release 2.3.

.. list-table::
   :header-rows: 1
   :widths: 4 40 56

   * - no.
     - finding
     - answer
   * - 1
     - ``make release`` ran past a session: release 2.2's run was cut while it judged release 2.1
       again.
     - ``make release`` judges release 2.3 and rebuilds releases 1.0 to 2.2 to GDS, holding every
       signed-off layout to its checksum in ``runs/layouts.sha256``. Judging the older releases
       again is ``make release-older``, for a new sign-off command or kit.
   * - 2
     - No spare flop is left within about 105 um of the ring node, and the spare check did not
       show it.
     - Release 2.3's column has five more groups beside the ring node. The spare check's
       ``--unused-distance`` holds unused spares to the distance rule and gives the worst
       distance to an unused spare of each function (105.5 um for flops on release 2.2).
   * - 3
     - The four-state simulator exits 1 on every column bench run, from the tag table's assertion
       on X before reset.
     - Release 2.3's patch holds the assertion off until ``rst_n`` is known and high; the
       four-state runs of release 2.3 end with exit 0.
   * - 4
     - The north-edge rail and the empty M7 band (release 2.1 findings 2 and 4).
     - Release 2.3 feeds both north-edge rails at every strap and allows cells on those rows, and
       the band is removed ahead of detailed placement, so it holds cells again.

Release 3.0 review
==================

The plan's release 3.0 (the narrow column) was reviewed once it was written, against the statement
of work and release 2.3's routed layouts (OpenSTA on the column's DEF and extraction with the
slice's slow view, the wire counts of ``scripts/spine_cuts.py`` and a scan of every 0.5 um of the
spine's height, the grid analysis of run power-2, and the kit's layer rules). No layout of the new
outline existed then. The review found no serious fault and five minor ones, each corrected in the
plan.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - no.
     - failing case
     - severity
     - fix or reason
     - covered by
   * - 1
     - The free tracks of the spine took out only the tracks under each strap, not those beside
       the rail via pads, and the cut at the strip's edge is not the busiest: release 2.3 has 354
       M5 wires at y = 232.5 um, 50.6% of the tracks that the pads leave, against the plan's
       46.2%.
     - minor
     - The plan gives both counts. The spine keeps its width, since release 2.3 routed the same
       wires on the same tracks.
     - run narrow-2 (global route overflow of the spine)
   * - 2
     - With the M5 spacing the via pads under the top rails block two or three pin tracks at each
       strap (53 pins), not one or two.
     - minor
     - The plan gives the count. Pin access is judged at the first route.
     - run narrow-2 (detailed route violations)
   * - 3
     - The drop estimate looked at the south corners, but release 2.3's worst point is the VSS
       rail of the north edge (10.48 mV), and each VSS bump carries 5% less current, not 14%.
     - minor
     - The plan bases the estimate on the north rails and marks it as such until the grid
       analysis of the routed column.
     - run narrow-2 (static IR drop)
   * - 4
     - The plan's slice text used 1.08 um halos in y, where the flow sets 0.54 um: the rows above
       the banks are 28.74 um and under the table 3.24 um.
     - minor
     - Corrected.
     - ``scripts/check_floorplan.py`` (halos, channels), run narrow-1
   * - 5
     - The timing table left out the result crossbar, whose worst path in release 2.3 (+131.8 ps,
       ``u_slice_1`` into the queue beside ``u_slice_2``) grows with the slice height to about
       +97 ps, and no general bound covers that kind above +32.7 ps.
     - minor
     - The plan adds the path and times these paths first on the placed column.
     - run narrow-2 (placed and sign-off timing)

The other cases worked showed no fault. The area adds up to 43,844.0 um2 under 45,650 at a width
of 126.468 um, and the slice's north origin lies on the top's rail pitch. The slice starts at
53.98% and its macros, channel (6.76 um) and pins land where the plan says. At every third M5
track the 770 north pins span 110.736 um, with ``clk`` and ``rst_n`` beside the centre. The far
slices' trunk grows by 65 um, about 36 ps, for a flat insertion of about 542 ps, and the budget
(11.4 ps a pin, 48.5 ps between pins) holds in all four contexts, mirrored or not, with a worst
flat skew of about 74 ps at full tolerance. The timing figures of the plan's table were reproduced.

Release 3.0 changes after the first layouts
===========================================

The layouts of runs narrow-1 and narrow-2 changed the plan in five places: each SRAM clock gate of
the slice hangs one level higher in its tree, the slice's outline is sized at 53.8% (576 rows), the
column puts one BUFx2 beside every slice clock pin, the spare sites moved, and the narrow column has
a bump plan of its own. These changes were reviewed on the built layouts (the slice's and column's
sign-off reports, the flat timing and clock budget reports, the final DEFs and the bump plan). No
serious fault was found; eight minor ones, all figures of the plan or a record that no longer
matched the built layouts, were corrected (the two row counts share a row below).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - no.
     - failing case
     - severity
     - fix or reason
     - covered by
   * - 1
     - The plan's clock section still estimated the insertion with a faster driver at the slice
       pins and a budget from release 2.3's slice, where the column keeps a BUFx2 at each pin and
       the built budget is 209.2 +- 18.5 ps.
     - minor
     - The plan gives the built budget, insertion (543.4 ps) and skew (55.9 ps).
     - run narrow-2 (flat timing, clock budget)
   * - 2
     - The SRAM gate paragraph quoted the second slice (window 43.4 ps, +87.9 ps) rather than the
       final one.
     - minor
     - The plan gives the final slice: window 29.2 ps, latest sink 321.0 ps, the tag table's worst
       input +59.0 ps at SS. No SRAM pin comes before its enable or data settles; the worst SRAM
       input hold at FF is +21.7 ps.
     - run narrow-1 (sign-off timing)
   * - 3
     - The rows above the banks (28.74 um) and between the table and the banks (about six) used
       the wrong halo or count.
     - minor
     - 29.28 um and seven rows.
     - ``scripts/check_floorplan.py``, run narrow-1
   * - 4
     - The channel, spine and strip of the built column are 2.184, 315.384 and 32.376 um, since
       the placer snaps the upper slices up by 24 nm; the spine grows 81 um, not 80.
     - minor
     - The plan gives the built figures. The outline and its area are unchanged.
     - ``scripts/check_top_floorplan.py`` (channel 2.18 um), run narrow-2
   * - 5
     - The bump rows start at 11.38 um on the taller column, not 10.84 um, and the top VSS row is
       36.4 um from the north edge.
     - minor
     - Corrected.
     - ``signoff/spm_column_narrow.bumps.toml``
   * - 6
     - The record gave VSS's drop from the earlier run (9.58 mV) and the plan still called the
       drop an estimate.
     - minor
     - The record gives 9.41 mV (1.34%), and the plan the measured 1.38% on VDD.
     - run narrow-2 (static IR drop)
   * - 7
     - The column flow's comment named the first column for the 5.5 to 6.2 ps in-place lag, which
       was the third's.
     - minor
     - Corrected.
     - ``flow/spm_column/cts_post.tcl``

The other cases worked showed no fault. The SRAM inputs keep +59.0 ps (tag table) and +201.7 ps
(banks) at SS, the gate enables +83.0 ps or more, and the paths out of the SRAMs +669 ps or more.
The clock budget holds in all four contexts at SS and FF, with at least 4.2 ps of margin. The
BUFx2 is the cell of the slice's ``set_driving_cell``, and each stands about 5.3 um from its pin.
The outline adds up to 43,980.5 um2, 6.0% over release 2.3, and the slice starts at 53.91%, taps
left out as the project counts it. Every feed point of the bump plan lies on an M9 strap of its
rail.
