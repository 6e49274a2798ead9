Power run 1: release 2.3's slice
================================

This run builds release 2.3's slice: release 2.2's RTL with an ICGx4 gate in front of each of
the six SRAM clock pins (``changes/2.3-sram-clock-gates.patch``), laid out afresh inside release
2.1's outline and pins (doc/plan.rst, Release 2.3). ``make GRADE=900 SPARES=1 LP=1 slice-final
slice-views`` took it from synthesis to GDS and views, ``make ... clock-slice`` measured its tree,
``signoff run signoff/spm_slice_lp.toml --record`` judged it, and the own checks ran with ``make
-k GRADE=900 SPARES=1 LP=1 scan-slice reset4-slice targets-slice clock-slice spares-slice``.

.. image:: power-1.png
   :width: 300

Verdict
-------

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  power        3 of 3 items passed
   PASS  goals        2 of 2 items passed
   PASS  faults       1 of 1 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS spm_slice_lp: 30 passed; not applicable: antenna, rebuilt, levels, record

The frozen table holds the outline, ports, pins and pin order to release 2.1's final slice DEF.
The fault ``late_gate_enable`` (the tag table's read gate opened a cycle late) fails the bench,
as it must.

Power
-----

``scripts/power_breakdown.py`` on release 2.1's sign-off run (spare-1, which release 2.2 keeps)
and this one, at TT under sign-off's workload at 1.111 ns:

=============================  =========  =========  =======  ==========
Group (mW)                     2.1 / 2.2  2.3        Saving   Estimate
=============================  =========  =========  =======  ==========
SRAM clock pins                14.53      4.91       9.62     9.50
SRAM active power (limits)     9.58       9.58       0        0
SRAM leakage and data pins     0.67       0.67       0        0
Clock tree                     1.01       0.95       0.06     0.06
Sequential                     2.09       2.05       0.04
Combinational                  1.17       1.14       0.03
Total                          29.03      19.28      9.75     9.56
=============================  =========  =========  =======  ==========

The goal is at most 23.2 mW. The gated pins toggle as their enables: bank 0 at 1.33e9 edges a
second (its enable is high in 74% of cycles), banks 1 to 3 never, the tag table's read and write
clocks at 1.16e9 each. The estimate's clock-tree figure is the six gates (+0.03 mW) less the six
SRAM clock buffers that they replace (-0.09 mW). The sequential and combinational groups moved by
0.07 mW with the new netlist. Every figure rests on the kit's SRAM views, which charge each clock
edge whether or not the macro is enabled, and on the typical corner.

Timing and clock
----------------

=================================  ===========  ===========
Figure                             spare-1      power-1
=================================  ===========  ===========
Setup at SS (func)                 +63.6 ps     +106.2 ps (cfg_clear to tag table)
Hold at FF                         +12.8 ps     +5.2 ps
Gate enables at SS, worst          --           +130.2 ps (bank 0)
Insertion mean less entry, SS      223.4 ps     230.5 ps
Clock window in the slice, SS      --           51.5 ps (limit 70)
Hold buffers                       6.9%         7.2% (limit 10%)
SLVT cells                         0.5%         0.3% (limit 28%)
Utilization at the floorplan       53.98%       53.66% (limit 54%)
Power                              29.03 mW     19.28 mW
IR drop                            0.53%        0.42% (limit 0.75%)
=================================  ===========  ===========

The SRAM pins arrive at the late end of the slice's window (273 to 279 ps at SS in the flow's
report, against 230 to 279 ps for the flops), since each gate replaces the SRAM's own clock buffer
one level up the tree and is slower than it.

Two first builds missed a target and were built again:

- The default synthesis of release 2.3's RTL gave 54.02% at the floorplan, over the limit of 54%:
  the six gates take 1.8 um2 and release 2.1 started at 53.98%. The slice is now synthesized for
  area at high effort (``tools/synth.tcl``), which gives 3,411.5 um2 against 3,440.9 from the same
  RTL (53.66%).
- The slice built for area came out with its root clock buffer about 40 um from the clock pin,
  and the column's flat check read its insertion 5.4 ps later alone than in place, over its 5 ps.
  A buffer at the pin (entry 4.7 ps) and a root moved halfway to the pin were tried; each upset
  the column's clock budget more (power-2, Clock budget), so the slice stays as built.

Own checks
----------

Scan shift through the 4 chains (3,360 flops, 2,546 cycles) on the placed and final netlists, the
four-state reset at 1.111 ns on the synthesized, placed and final netlists, the targets, the clock
checks and the spare check, with the unused-distance rule, passed:

.. code-block:: text

   utilization at the floorplan, %                                 53.66   <= 54.00  pass
   SPARE CHECK PASS: 21 groups, 252 spare cells, 35.82 um2, worst distance 18.1 um (limit 20),
     to an unused spare 18.1 um (limit 20)

Extra DRC draws
---------------

Three more draws of the slice's windows (``signoff run signoff/spm_slice_lp.toml --only drc
--seed N -j 2``), side by side:

=======  ====  ==========  ====================================  ======
Level    Seed  Violations  Markers of stock rules, not judged    Time
=======  ====  ==========  ====================================  ======
slice    2     0           16,697 in 12 rules, 36 of 84 windows  701 s
slice    3     0           16,502 in 12 rules, 36 of 84 windows  713 s
slice    4     0           16,783 in 12 rules, 36 of 84 windows  708 s
=======  ====  ==========  ====================================  ======

Not checked
-----------

- The DRC deck judges sign-off's sample of windows and the three draws above, not the whole die.
- The power figures are typical-corner figures on the kit's SRAM views, with the specification's
  fixed active power per macro from the limits.
