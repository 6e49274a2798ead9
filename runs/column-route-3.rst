Column route 3: slice clock pins on their budget
================================================

This run rebuilt the top from its placement with each slice's clock pin
delayed to its budget, after run flat-clock-1 found the four pins about
40 ps early at SS. The slice and its views did not change. Both levels then
went through whole sign-off runs, with the figures written to
``runs/signoff.csv``, and through every own check.

.. image:: column-route-3.png
   :width: 320

Cause
-----

The tree builder balances a slice's clock pin against the insertion that the
slice's timing view states. The view's clock tree arcs give 170 to 219 ps at
SS for a sharp edge, while the slice's own sinks arrive 205.6 to 241.2 ps
after its pin with a mean of 213.2 ps, derates included. The tree therefore
reached the pins about 40 ps ahead of the point where the slice's sinks would
meet the top's flops on average, and the budget at SS was missed at all four
slices (run flat-clock-1).

Fix
---

After the tree is built and the constraints are read again, the post-tree
hook (``flow/spm_column/slice_clock.tcl``) reads the late arrival of the top's
5,468 flops at SS and of each slice clock pin. It adds one ``BUFx4`` at a time
on the pin's own leaf net until the pin is within half a buffer of the mean
of the flops less 213.2 ps, the slice's measured mean insertion, which is set
in ``flow/spm_column/config.mk`` with its source. Timing repair runs after
it, so hold and setup are repaired on the final tree. Each pin took one
buffer, which adds about 40 ps at SS:

.. code-block:: text

   Slice clock pin target at slow: 268.0 ps (flops' mean less 213.2 ps)
   u_slice_0 clock pin: 223.6 ps, 1 buffers, now 265.9 ps (-2.1)
   u_slice_1 clock pin: 221.0 ps, 1 buffers, now 259.3 ps (-8.7)
   u_slice_2 clock pin: 225.1 ps, 1 buffers, now 267.8 ps (-0.2)
   u_slice_3 clock pin: 224.3 ps, 1 buffers, now 261.5 ps (-6.4)

A first version stopped only within 8 ps of the target and gave ``u_slice_1``
a second buffer, which put it 24.6 ps past the target. The hook now measures
each buffer's step and stops within half of it.

Before and after
----------------

Figures of ``make flat-timing`` and of the whole sign-off runs, in ps. Pin
offsets are against the budget of each run.

=========================================  ====================  ====================
Figure                                     column-route-2        column-route-3
=========================================  ====================  ====================
slice pin latency at SS, off its budget    -39.3 to -40.4        -3.0 to -5.8
slice pin latency at FF, off its budget    -16.6 to -19.3        -1.9 to +0.9
budget at SS and FF                        missed at SS          met at both
flat insertion at SS                       463.7                 474.3
flat skew at SS and FF                     61.0, 35.2            38.2, 26.6
flat setup at SS                           +72.4                 +142.8
flat hold at FF                            +7.0                  +9.3
worst hold, slice to spine, FF             +43.3                 +45.7
worst hold, spine to slice, FF             +78.2                 +62.6
worst setup, spine to slice, SS            +303.4                +331.6
sign-off setup at SS, top                  +78.8                 +155.4
sign-off hold at FF, top                   +10.4                 +10.6
hold buffers, top                          2,847 (4.9%)          2,495 (4.4%)
SLVT cells, top                            3.4%                  4.4%
standard cells, top                        27,392                27,128
IR drop, top                               1.72%                 1.72%
=========================================  ====================  ====================

The worst setup path is still a token from a slice into a crossbar register,
now at +149.7 ps flat. The slices launch later than before, which costs these
paths setup, but it also gives their hold more room. In column-route-2 the
worst of them carried two ``HB1xp67`` hold cells (58 ps) that the early
launch had asked for, and the repair after the tree now puts fewer hold
buffers on them.

Checked and not checked
-----------------------

Both whole sign-off runs ended in SIGNOFF PASS (slice 28 passed, column 29
passed with levels), and ``make signoff RECORD=1`` wrote their figures to
``runs/signoff.csv``. The own checks passed on the same layouts: scan shift
through all 21 chains on the placed and final netlists, the four-state reset
runs, cell mix, layers and channel, the top's floorplan, the clock checks of
both levels, and flat timing with the clock budget at all four slices.

The figures of this run are those of the layouts that release 1.0 rebuilds,
and the release record repeats them from a clean checkout. The extra DRC
draws of the column (seeds 2 and 3) ran on the layout of column-route-2, and
the first of them passed. They were not repeated on this layout.
