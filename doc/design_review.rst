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
