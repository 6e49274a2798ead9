Release 1.0
===========

``make release`` ran on a clean checkout of commit ``f4ed7e2`` with an empty
build folder. It synthesized both levels, built the slice and the column to
GDS, and ran each level's whole sign-off under the release bars followed by
every own check. ``make handoff`` then built the hand-off views in the same
checkout. The layouts are those of run column-route-3, and every figure below
equals that run's.

.. image:: column-route-3.png
   :width: 320

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS spm_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS spm_column: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SCAN SHIFT PASS: 4 chains, 2546 cycles        (slice, placed and final netlists)
   SCAN SHIFT PASS: 21 chains, 4207 cycles       (column, placed and final netlists)
   RESET4 PASS: 516 cycles, 4 pairs              (slice, synthesized, placed and final)
   RESET4 PASS: 632 cycles, 8 pairs, STATUS 20   (column, synthesized, placed and final)
   PASS top floorplan: outline 158.11 x 262.44 um (aspect 1.66), 770 north pins 4.0 M5 tracks apart, 63 south pins
   all targets met                               (targets and clock of both levels, flat timing)
   release rc=0 elapsed=2421
   handoff rc=0 elapsed=470

The lock check reads the locked limits beside the checkout, and the clean
checkout stood elsewhere, so it was not applicable there. The project's limits
equal the locked ones in the working checkout, where ``signoff run --only
lock`` passes, as it does in CI.

========================  ===========
Step                      Elapsed
========================  ===========
``make release``          40 min
``make handoff``          8 min
========================  ===========

Checksums of the final layouts
------------------------------

The manifest of this run's hand-off records the SHA-256 of each level's final
files. A later rebuild of release 1.0 is compared with these:

==========  ==========================================================================
File        SHA-256
==========  ==========================================================================
slice DEF   ``de8808711abb59d6e83ac9f18b3c70dc5283ee0c6e2d11737cf91d2108c25319``
slice ODB   ``7c757ebbeeaf505c67ffb298aefc3af8d6966a36f390b6d7ac509eec88af5e5b``
column DEF  ``5f6f0bc5cb3150428d2e9f5ff1f2363db3f89015868d7fcec5d0cddc2d499c7d``
column ODB  ``336ecabdda65ed5b4eb63ccdb75a7a047eab66c953da798ebfe0b4034775da90``
==========  ==========================================================================

Figures against the targets
---------------------------

Every figure equals run column-route-3's, and the final DEF of the top has the
same checksum in both runs (the GDS files differ only in their time stamps).

==========================================  ======================  =====================  ======================
Target                                      Limit                   Slice                  Column
==========================================  ======================  =====================  ======================
setup at SS, ``func``                       >= 0                    +139.6 ps              +155.4 ps
hold at SS and FF                           >= 0                    +38.5 / +10.8 ps       +42.7 / +10.6 ps
setup at SS, ``shift``                      >= 0                    +5,389.6 ps            +712.6 ps
flat setup at SS, hold at FF                >= 0                                           +142.8 / +9.3 ps
flat insertion, SS                          <= 600 ps                                      474.3 ps
flat skew, SS and FF                        <= 100 ps                                      38.2 / 26.6 ps
slice pins against the budget, SS           238.7 +- 22.0 ps                               232.9 to 235.6 ps
hold buffers                                < 10%                   6.8%                   4.4%
SLVT cells                                  <= 28%                  0.1%                   4.4%
utilization at the floorplan                54%                     53.96%
plain channel                               <= 10 um                                       2.17 um
static IR drop                              0.75% slice, 2.25% top  0.48%                  1.72%
memory and operand tokens a cycle           >= 4.0                                         4.000 and 4.000
load to pair                                <= 13 cycles                                   11
mutants, all and control                    26/30, 14/20            30/30, 20/20           26/30, 18/20
==========================================  ======================  =====================  ======================

Hand-off
--------

``make handoff`` wrote 39 files (261.3 MB) into ``build/handoff`` and
``MANIFEST.json`` with the commit, a clean work tree, both verdicts and the
checksums of each level's final database, DEF, GDS, netlist and SPEF. Every
view passed its own check before it was copied: the GDS against the slice's
own GDS in the column's four places, the abstracts against the DEF (288 slice
pins on M4, 833 column pins on M5, supply pins on M6 and M9, every bump feed
point on an M9 pin), the Liberty views' corners and pins, and the resolved
SDCs against each level's own constraints:

==========  ======  =====  ===========  ===========  ==========
Level       Corner  Mode   Setup, own   Hand-off     Hold shift
==========  ======  =====  ===========  ===========  ==========
slice       SS      func   +137.993     +137.590     -0.412
slice       FF      func   +390.571     +390.075     -0.504
slice       SS      shift  +5389.969    +5389.969    0.000
column      SS      func   +149.168     +149.168     +0.045
column      FF      func   +435.039     +434.979     -0.113
column      SS      shift  +710.865     +710.865     -0.113
==========  ======  =====  ===========  ===========  ==========

The last column is the hand-off hold slack less the own one. The largest
difference of any slack is 0.504 ps, against a limit of 1 ps. The
manifest's note on the reference register still says it was chosen at SS; the
note was corrected in the next commit and the SDC itself is as described.

The first hand-off of this release, on commit ``9d8258d``, failed that last
check: written from a session at SS alone, the column's ``func`` SDC gave an
FF setup slack 3.0 ps off its own constraints, because the register to which
the port delays refer was chosen at SS only. The writer now loads SS and FF,
and the release was built again from a clean checkout of the fixed commit.

Not run or not checked
----------------------

- The DRC deck ran on its usual sample of windows: 87 of 432 at the top and
  36 of 84 in the slice. The slice had three more draws (seeds 2 to 4) on
  this same layout, which found nothing beyond the stock rules. The top's
  extra draws ran on the layout of column-route-2 only.
- SRAM paths and power rest on typical-only views, derated by 10%, so their
  slacks, the power and the drop are estimates.
- The column's mutant run reads the design without its assertions, so six
  survivors stay at that level (26 of 30 and 18 of 20, above the bars).
- The Liberty views of the column hold its reset and crossing inputs to a
  full cycle, not to the SDC's 1.25 ns bounds.
- ``make model`` (the Murphi models) runs outside CI and outside the release,
  and was not run for this release.
