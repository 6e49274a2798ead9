Narrow run 2: release 3.0's column
==================================

This run builds the column of release 3.0, the narrow column, around four copies of run narrow-1's
slice (doc/plan.rst, Release 3.0). ``make GRADE=900 SPARES=1 LP=1 NARROW=1 column-gds`` took it from
synthesis to GDS, ``signoff run signoff/spm_column_narrow.toml --record`` judged it, and the own
checks ran with ``make -k ... column-floorplan-check scan-column reset4-column targets-column
clock-column flat-timing spares-column``. Four layouts were built; the first three were judged at
global route, at flat timing or by sign-off, and each fix went into the next.

.. image:: narrow-2.png
   :width: 240

Verdict
-------

.. code-block:: text

   PASS  frozen       2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  power        4 of 4 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        8 of 8 items passed
   PASS  faults       1 of 1 items passed
   SIGNOFF PASS spm_column_narrow: 31 passed; not applicable: antenna, rebuilt, record

The frozen table holds the ports and their order on the north and south edges to release 2.3's
final column DEF, across the two outlines. The goals are the width (at most 126.5 um), the area (at
most 45,650 um2), the power (at most 101.8 mW) and the grade's throughput and latency. The fault
``unfiltered_mode_sync`` fails the bench, as it must.

Layouts
-------

===========================================  ============  ============  ============  ============
Figure                                       first         second        third         fourth
===========================================  ============  ============  ============  ============
Slice (run narrow-1)                         first         second        third         third
Slice insertion given to the tree            286.7 ps      288.2 ps      296.4 ps      296.4 ps
Delay buffers on the slice pins              BUFx2, 1-2    BUFx4, 1      none          one BUFx2
Setup at SS (flow's final report)            +22.7 ps      +29.3 ps      +62.3 ps      +84.9 ps
Flat insertion, skew at SS                   --            567.8, 59.9   519.2, 35.7   543.4, 55.9
Slice pins off budget at SS                  --            +5.5 to +6.1  -17.8 to -12  +8.7 to +14.3
Slice in place against alone, SS             --            1.4 to 1.6    5.5 to 6.2    1.4 to 1.8
Sign-off                                     not run       not run       FAIL (ir)     PASS
===========================================  ============  ============  ============  ============

The first layout drove each slice pin as release 2.3 does, with a BUFx2 delay buffer, but the
narrow slice's insertion had grown by 56 ps and the SRAM pins were its latest sinks, so the slices
were clocked late against the top. The worst path ran from ``u_slice_1`` into the result crossbar
beside ``u_slice_0`` (+22.7 ps), and from the flow's figures the south slices' latest sinks
would have reached about 610 ps, over the 600 ps limit. The second
layout took the slice with its SRAM gates one level up the tree (narrow-1), and flat timing met
every target, but the slice still failed its utilization target. The third took the final slice,
and the tree builder then brought the slice pins in early enough that no delay buffer went on. Flat
timing found each slice 5.5 to 6.2 ps later in place than alone at SS, over the own check's 5 ps:
with the root at the slice's pin the cell that drives the pin hardly matters, but the wire from the
spine's leaf to the pin sets the root's input slew. Its sign-off also failed the drop check, whose
bump plan was still the standard column's, with feed points beyond the narrow outline. The fourth
puts one BUFx2 beside every slice pin, and the column judges its drop against its own bump plan
(``signoff/spm_column_narrow.bumps.toml``, 21 bumps a rail).

Timing and clock
----------------

===========================================  ==============  ==============
Figure                                       power-2 (2.3)   narrow-2
===========================================  ==============  ==============
Setup at SS (sign-off)                       +115.2 ps       +83.9 ps
Hold at FF (sign-off)                        +10.4 ps        +12.0 ps
Flat setup at SS, hold at FF                 +98.1, +3.8     +46.7, +12.3
Across a slice boundary, setup SS, hold FF   --              +119.3, +18.4
Flat insertion, skew at SS                   505.5, 65.8     543.4, 55.9
With the slice budget                        528.9, 89.2     544.5, 57.0
Slice pin budget at SS                       223.1 +- 11.4   209.2 +- 18.5
Slice pins off budget at SS                  0.8 to 4.4      8.7 to 14.3
Slice in place against alone, SS             1.74 to 2.13    1.43 to 1.83
Four slice pins matched within               --              5.6 ps
===========================================  ==============  ==============

The column's worst path at sign-off runs from ``u_slice_0``'s ``scan_out[1]`` to its port in func
mode, under the 40% budget that the configuration gives the scan ports there; the slice's scan pins
sit at the south end of its edge, 160 um from the south edge for the upper slices. The plan's worst
estimate, the pair crossbar from a south slice to port 0 (+85 ps), came out at +119.3 ps across the
slice boundary. The flat run's worst setup, +46.7 ps, is a port path, which the flat run times with
the reference arrival of its own clock and does not judge (flow/README.rst, Flat timing).

The worst flat hold at FF, +12.3 ps, is a scan hop in port 0's request queue between two flops on
different leaves of the top's tree, with no logic between them. The worst across a slice boundary
is +18.4 ps. The path behind release 2.3's +3.8 ps, from ``scan_in[11]`` into ``u_slice_2``, now
has a hold cell at the top and two inverters inside the slice, about 90 ps against 51 ps at FF.

Spine and pins
--------------

``scripts/spine_cuts.py`` on the final DEF, over the spine (x = 45.198 to 81.27 um), against the
plan's figures from release 2.3's column:

==============================  ====================  ====================
Cut                             plan (M3, M5, M7)     narrow-2 (M3, M5, M7)
==============================  ====================  ====================
Strip's lower edge, y = 315.4   331, 347, 179         340, 338, 208
Between the upper slices        287, 292, 165         303, 261, 153
Between the lower slices        133, 121, 60          141, 117, 50
==============================  ====================  ====================

The busiest layer is M5 at the strip's edge, 45.0% of its free tracks. Global route ended with one
track over on one gcell edge that still has free tracks, as in release 2.3, and detailed route
with no violation. The 770 north pins stand on every third M5 track from x = 7.836 um, and the
router reached every one of them, those over the strap via pads included.

Area, grid and power
--------------------

============================  ================  ================
Figure                        power-2 (2.3)     narrow-2
============================  ================  ================
Outline (um)                  158.112 x 262.44  126.468 x 347.76
Area (goal at most 45,650)    41,494.9 um2      43,980.5 um2
Top's standard cells          4,024.5 um2       4,135.6 um2
Hold buffers, SLVT cells      --                4.3%, 5.1%
Wire length                   262,790 um        297,313 um
Static IR drop (limit 2.25%)  1.50%             1.38%
Power at TT (goal 101.8 mW)   88.27 mW          89.11 mW
Spare groups, worst distance  52, 18.6 um       60, 19.7 um
============================  ================  ================

The worst drop is 9.64 mV (1.38%) on VDD at the north strip's east end, and VSS drops 9.41 mV
(1.34%), also in the strip.
The plan's estimate was at most 1.50%. Power is under sign-off's workload, which counts each slice
at its own run's 19.4 mW; at one bank operation every cycle the bound is about 98.4 mW.

Own checks
----------

.. code-block:: text

   PASS top floorplan: outline 126.468 x 347.760 um, 43980.5 um2 (aspect 2.75),
     770 north pins 3.0 M5 tracks apart, 63 south pins
   SCAN SHIFT PASS: 21 chains, 4210 cycles                     (placed and final netlists)
   RESET4 PASS: 1287 cycles, 8 pairs, 20 STATUS reads          (synthesized, placed, final)
   widest plain channel between partitions, um (u_slice_1 to u_slice_3)       2.18   <= 10.00  pass
   clock insertion, ps with the slice budget (slow func)          544.50   <= 600.00  pass
   clock skew, ps with the slice budget (slow func)                57.00   <= 100.00  pass
   SPARE CHECK PASS: 60 groups, 720 spare cells, 89.23 um2, worst distance 19.7 um (limit 20),
     to an unused spare 19.7 um (limit 20)

The column's floorplan check was seen to fail on an outline 1 um too wide: the placed DEF with
its die widened to 127.468 um gave ``FAIL outline is 127.468 um wide, over 126.500 um``.

Extra DRC draws
---------------

Three more draws of the column's windows (``signoff run signoff/spm_column_narrow.toml --only drc
--seed N -j 2``), side by side and beside the column's own sign-off run:

======  ====  ==========  =====================================  =======
Level   Seed  Violations  Markers of stock rules, not judged     Time
======  ====  ==========  =====================================  =======
column  2     0           66,644 in 13 rules, 91 of 455 windows  1,942 s
column  3     0           66,347 in 13 rules, 91 of 455 windows  1,936 s
column  4     0           67,870 in 13 rules, 91 of 455 windows  1,896 s
======  ====  ==========  =====================================  =======

Not checked
-----------

- The DRC deck judges sign-off's sample of windows and the three draws above, not the whole die,
  and no DRC runs across the abutment with the processing-element column.
- Power, the drop and the paths through an SRAM rest on the kit's typical-only SRAM views and the
  specification's fixed active power per macro, so they are estimates.
- The first two layouts were judged at flat timing and by the flow's reports only, not by sign-off.

