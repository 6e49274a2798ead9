Trial 1: first synthesis and placement of both levels
=====================================================

This run took the full RTL through synthesis at the slow corner and through a
designed floorplan and timing-driven placement at each level, with the real
clock, scan flops swapped in and clock gates kept. It decided the DQ depth,
the slice outline and the top outline.

.. image:: trial-1-column.png
   :width: 360

The picture shows the placed top: the four slices (east pair R0, west pair MY),
the port regions in the north strip, the spine regions beside each slice's
pins, and the pins on the north and south edges.

Cell counts
-----------

The first slice synthesis came out at less than half the planned 22,000 cells,
so the DQ depth went from 24 to its upper bound of 32. The slice still stays
well under the estimate. Nothing was added to reach it.

==================================  ======  =========  =============================
Netlist (slow corner, before scan)  Cells   Registers  Area um2
==================================  ======  =========  =============================
slice, DQ depth 24                  9,762   2,986      3,243 (1,651 of it SRAM)
slice, DQ depth 32                  10,980  3,360      3,435 (1,784 of cells by LEF)
top's own logic, slices as boxes    15,605  5,526      2,557
==================================  ======  =========  =============================

The column as placed holds about 4 x 12,000 + 16,000 = 64,000 cells and 20
SRAMs, against the plan's 101,000. The top's own logic is 20% over its plan
(13,000) and under its bound (26,000).

Placed timing
-------------

Both levels were timed at SS with 5% OCV, 10% on the SRAMs, 40 ps setup
uncertainty and ideal clocks, on placement-estimated wires.

=====  =========  ===  =====  =============================  ===============
Level  Setup WNS  TNS  Hold   Utilization                    Outline um
=====  =========  ===  =====  =============================  ===============
slice  +151.6     0    +20.0  54.8% floorplan, 56.1% placed  61.02 x 116.10
top    +228.6     0    -2.4   slices and regions             158.11 x 262.44
=====  =========  ===  =====  =============================  ===============

The slice's worst path runs from the result queue head through the tag-match
decision to the queue's count register (arrival 1,025.0 ps against 1,176.6 ps
required, 26 stages). The top's worst path is the result crossbar's credit
loop from a slice's egress pins into a spine input queue's counter. The
longest hops between the north strip and the south slices keep 282.5 ps
(pairs north) and 329.2 ps (requests south). No RTL path needed a fix.

At the top the north strip first was 25 um. Cells outside a placement region
cannot enter it, so the pop logic and the arbiters had no room below the port
regions, and placed slack swung from +88 to -284 ps with the placement
density. A strip of 28.08 um with a free band below the regions gave +88 to
+195 ps over densities of 0.55 to 0.70, and +228.6 ps on the final settings.

Not checked in this run: clock trees, routing, hold closure (the top's -2.4 ps
at FF is before any hold repair), and the top's scan stitching.
