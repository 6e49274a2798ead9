Column route 2: the top's supply mesh, and sign-off of both levels
==================================================================

This run gave the top's sign-off the real bump feed points, found the drop
over its limit, moved M8 to half the M9 pitch, routed the top again and took
both levels through whole sign-off runs. Both ended in SIGNOFF PASS.

.. image:: column-route-2.png
   :width: 320

Cause
-----

Column route 1 fed each rail over all of its M9 straps, which hides most of
the mesh. With pads of 16 um on the M9 straps, rows alternating between the
rails every 25 um (a row of each rail every 50 um) and five feed points across
each pad, the top read:

.. code-block:: text

   fail drop/VDD: 2.7329 % (at most 2.25), 19.1 mV at u_slice_2 (30.51, 58.164)
   fail drop/VSS: 2.4684 % (at most 2.25), 17.3 mV at u_slice_0 (30.51, 176.052)

The analysis draws each slice's current (about 37 mA a rail at the slice's own
25.9 mW) onto its M6 straps along one line through its middle. From there the
current climbs to the top's M7 straps, and with M8 at 21.6 um per rail it ran
up to 10.8 um along the 0.544 um M7 straps before it reached an M8 strap of its
rail. Most of the loss sat in M7 and in the M8/M9 mesh, not in the vias.

Fix
---

M8 now runs at 10.8 um per rail, half the M9 pitch. That halves the M7 run to
the nearest M8 strap and doubles the M7-M8 and M8-M9 via sites. M9 and the
bump plan stay as they were, and M8 carries no signals, so routing is not
affected. The top was placed and routed again from its synthesized netlist.

=====================  ==============================  ==============================
Figure                 M8 at 21.6 um (column-1d)       M8 at 10.8 um (column-2a)
=====================  ==============================  ==============================
IR drop, VDD           2.73%, fail                     1.69%
IR drop, VSS           2.47%, fail                     1.72%
Setup at SS            +162.5 ps                       +78.8 ps
Hold at FF             +10.0 ps                        +10.4 ps
Hold buffers           3,485 (5.9%)                    2,847 (4.9%)
SLVT cells             6.6%                            3.4%
Router violations      0                               0
=====================  ==============================  ==============================

Global placement is the same with both grids. The runs part at detailed
placement, and the clock tree and repair then land differently, which moved
the worst setup path from the crossbars to port 1's operand queue. Setup slack
at SS fell by 84 ps and stays positive. We did not chase it.

Sign-off
--------

The slice's whole run passed first, on the GDS the top merges, and the top's
run then passed every check including levels:

.. code-block:: text

   SIGNOFF PASS spm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   PASS  ir           2 of 2 items passed, 411 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS spm_column: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The own checks on the routed top (``make scan-column reset4-column
targets-column clock-slice clock-column flat-timing``) all passed: all 21
chains traced and shifted, no unknown control output after reset, hold
buffers 4.91%, SLVT 3.42%, signal layers up to M7, the widest plain channel
2.17 um, and flat timing across both levels with every slice's own
parasitics:

=================  ============  ===========  ==============  ==========
Corner and mode    Setup (ps)    Hold (ps)    Insertion (ps)  Skew (ps)
=================  ============  ===========  ==============  ==========
SS, func           +72.4         +17.5        463.7           61.0
SS, shift          +672.1        +13.3        463.7           61.0
FF, func           +443.8        +7.8         252.0           35.2
FF, shift          +970.1        +7.0         252.0           35.2
=================  ============  ===========  ==============  ==========

`make signoff` on a clean checkout then rebuilt both levels from the RTL to GDS in a
build folder of its own, ran both whole sign-off runs and every own check, and
ended with exit 0 after 30 minutes:

.. code-block:: text

   SIGNOFF PASS spm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS spm_column: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SCAN SHIFT PASS: 21 chains, 4207 cycles
   RESET4 PASS: 632 cycles, 8 pairs, STATUS 20

Not checked: the DRC deck judged a sample of the die's windows (87 of 432 at
the top, 36 of 84 in the slice), as sign-off always does. Every path through
an SRAM rests on the kit's typical-only SRAM views, derated by 10%, so those
figures are estimates. The drop lumps each slice's current onto one line of
its M6 straps, which makes the top's figure pessimistic near the slices.
