===================================
Scratchpad column integration notes
===================================

The scratchpad column ``spm_column`` is a hard block of 158.11 by 262.44 um in ASAP7, placed once
under each of the accelerator's 16 columns of processing elements and clocked at 800 MHz. It holds
four copies of one hardened partition, the bank slice ``spm_slice`` (61.02 by 116.10 um), around
a spine that the top level implements with its own logic. These notes give what the chip team
needs to place, clock, power, reset and test the block. Every figure names the run that made it,
and the runs are recorded in ``runs/``.


Placement and abutment
======================

The column is drawn for the orientation R0 with its north edge against the processing-element
column. The four ports, with ``clk`` and ``rst_n``, are on that edge (770 pins), and the ring,
scan and test pins are on the south edge. The east and west edges carry no pins.
Inside, the slices stand two on each side of a 36.07 um spine, ``u_slice_0`` (north-west) and
``u_slice_2`` (south-west) in MY, ``u_slice_1`` (north-east) and ``u_slice_3`` (south-east) in
R0, so that every slice's pins face the spine.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - edge
     - neighbour
     - pins
   * - north
     - processing-element column
     - ports 0 to 3 from west to east, ``clk`` and ``rst_n`` between ports 1 and 2
   * - south
     - chip-level ring and test wiring
     - scan chains, ``scan_en``, ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``
   * - east, west
     - other blocks or the die
     - none

The block uses M1 to M7 for signals and M8 and M9 for power only. The chip may route over it on
M8 and M9 only where it keeps clear of the block's straps, and its own grid must land on them.

North pins
----------

The 770 north pins are on M5 at every fourth track (0.192 um), centred on the edge. Port 0 is
at the west and port 3 at the east. Each port begins at its west end with its six single pins
(``req_valid``, ``req_credit``, ``opd_valid``, ``opd_credit``, ``pair_valid``, ``pair_credit``)
and continues with its three token buses interleaved bit by bit from bit 0. Port 0's token pins
therefore start with ``p0_req_token[0]``, ``p0_opd_token[0]``, ``p0_pair_token[0]``,
``p0_req_token[1]``. The operand bus ends at bit 43 and the request bus at bit 65, and the pair
bus runs on alone to bit 75. This is the processing-element column's own order, so its pins meet
the column's without crossing.

South pins
----------

The 63 south pins are on M5 at every tenth track (0.48 um), within the spine. From west to east
they are the scan chains of the west slices (chains 0 to 3 and 8 to 11), the top's core chains
(16 to 19), ``scan_en``, ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data``,
``ring_out_valid``, ``ring_out_data``, chain 20, and the chains of the east slices (4 to 7 and
12 to 15). Each chain has its ``scan_in`` bit just west of its ``scan_out`` bit, and bus bits run
from bit 0 eastward. The ring runs from one column's ``ring_out_*`` to the next column's
``ring_in_*`` through chip-level wiring, within the 5 ns budget below.

Slice pins
----------

The slice is handed over as well, for reuse and for reading the column's timing. All 288 of its
signal pins are on M4 on its west edge as drawn, spread evenly over the core height. From north
to south they are ``rq_``, ``op_`` and ``ri_``, then ``clk``, then ``ro_`` and ``pr_``, then
``cfg_clear``, ``dup_tag``, ``tag_mismatch`` and ``busy``, and at the south end ``rst_n``,
``scan_en``, ``scan_in`` and ``scan_out``.


Clock
=====

The core clock enters at ``clk`` in the middle of the north edge and runs down the spine as one
tree for the top's flops and the four slice clock pins. The chip delivers ``clk`` at the pin with
its own latency, and everything below is counted from the pin. ``ring_clk`` enters on the south
edge and drives only the ring node's 58 flops. It is asynchronous to ``clk``, and every crossing
is synchronized inside the column.

The partition's budget is a latency at its clock pin plus the window of its own tree behind it.
The slice's tree is the same in all four placed contexts, so its window is one figure. The pin
latency is set so that the slice's sinks arrive, on average, with the top's own flops: the mean
of the top's flops less the slice's own mean insertion. Each pin may lie within X of it, where
X = (100 - W - T) / 2 for a slice window W and a spread T of the top's flops, so that the flat
skew stays within 100 ps whatever the four pins do. The table gives the budget and the measured
figures at the four slices, as late arrivals from the column's ``clk`` port in ``func`` mode.

.. list-table:: Clock latency budget and the four slices (run column-route-3)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - SS
     - FF
   * - slice alone, from its clock pin
     - 205.6 to 241.2 ps, mean 213.2, window 35.6
     - 105.9 to 128.3 ps, mean 113.1, window 22.4
   * - top's own flops (5,468)
     - 441.7 to 462.0 ps, mean 451.8
     - 231.1 to 252.0 ps, mean 242.3
   * - pin latency budget
     - 238.7 +- 22.0 ps
     - 129.2 +- 28.4 ps
   * - pin latency, ``u_slice_0`` to ``u_slice_3``
     - 232.9, 232.9, 235.3, 235.6 ps
     - 127.2, 127.3, 129.8, 130.1 ps
   * - window of each slice in place
     - 35.6 ps (at most 40.6)
     - 22.4 ps (at most 27.4)
   * - flat insertion from ``clk``
     - 474.3 ps (at most 600)
     - 257.7 ps (at most 600)
   * - flat skew over every core flop and SRAM clock pin
     - 38.2 ps (at most 100)
     - 26.6 ps (at most 100)

The chip may add latency ahead of the ``clk`` pin, but no skew between the column's sinks, since
the whole tree is inside the block. The processing-element column's port registers must be
clocked at the column's mean insertion (about 450 ps at SS and 240 ps at FF after the pin),
because the 500 ps port budgets count from the mean arrival on both sides of the abutment. The
column's timing views count their arcs from ``clk`` and include this tree, so a chip-level run
with the views sees the same figures.

Every crossing between the slices passes a spine register, so results that cross from one side
to the other span two trees at a time, never three. The worst of these paths at SS is a result
from ``u_slice_3`` into the result crossbar (+149.7 ps of setup), and at FF a pair token from
``u_slice_0`` into the pair crossbar (+45.7 ps of hold).


Port budgets
============

Every budget counts from the mean clock arrival at the registers behind the port, and every
minimum delay is 0. The processing-element column balances its own tree to the column's
insertion, so an input's 500 ps belong to the neighbour's register and wire, and the column keeps
1250 - 500 - 40 = 710 ps at SS from the mean arrival to its own register. An output has the same
710 ps from its register to the pin, and the neighbour gets 500 ps from the pin.

.. list-table:: Column ports
   :header-rows: 1
   :widths: 34 18 24 24

   * - ports
     - clock
     - ``func``, in and out
     - ``shift``, in and out
   * - ``pN_*``
     - ``clk``
     - 500 ps
     - 500 ps
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 5 ns
     - 5 ns
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - ``clk``
     - 500 ps
     - 4 ns
   * - ``scan_in[20]``, ``scan_out[20]``
     - ``ring_clk``
     - 4 ns
     - 4 ns
   * - ``scan_en``
     - ``clk``
     - held at 0
     - 4 ns in
   * - ``rst_n``, ``ring_rst_n``
     - own clock
     - 1.25 ns to the synchronizer
     - 1.25 ns to the synchronizer

``func`` holds ``scan_en`` at 0 by case analysis, and ``shift`` leaves it free, so that the clock
gates pass both edges and every scan hop is timed. Column ports are loaded with 2 fF and ring
ports with 4 fF, and every input is driven by a ``BUFx2_ASAP7_75t_R``.

.. list-table:: Slice ports
   :header-rows: 1
   :widths: 52 24 24

   * - ports
     - ``func``
     - ``shift``
   * - ``rq_*``, ``op_*``, ``ri_*`` valid and token, ``cfg_clear``, ``rst_n``
     - input 500 ps
     - input 4 ns
   * - ``ro_credit``, ``pr_credit``
     - input 312.5 ps
     - input 2.5 ns
   * - ``ro_*``, ``pr_*`` valid and token, ``rq_credit``, ``op_credit``, ``ri_credit``,
       ``dup_tag``, ``tag_mismatch``, ``busy``
     - output 500 ps
     - output 4 ns
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 500 ps
     - 4 ns

The slice's budgets matter only to the column, which drives every slice input from a register a
few microns away and captures every slice output in the spine. The same budgets stand in the
hand-off's budget file with their mode and reference.


Power
=====

The column's supply pins are its M9 straps, 1.6 um wide, north to south, alternating between VDD
and VSS every 10.8 um, so each rail has a strap every 21.6 um. Below them M8 runs east to west at
10.8 um per rail and M7 north to south at 10.8 um, down to the slices' M6 straps (0.288 um on a
5.4 um pitch) and the top's M1 and M2 rails. The chip's bumps land on the M9 straps.

The drop figures assume this bump plan. The pads are 16 um wide in rows 25 um apart that
alternate between the rails, so each rail has a row every 50 um. In a row a pad sits on every
second strap of its rail, and the rail's next row takes the straps in between. Ten rows fit the
height, with VSS at the south edge. Each pad feeds its strap at five points 4 um apart across its
width, because M9 is thin (about 0.4 ohm a square) and a single point would crowd the current.
The pads on the outer VSS straps reach 2.6 um past the west edge and 6.5 um past the east edge,
which the chip's bump map must allow for. The M9 straps themselves end 9 nm past the north and
south edges. VSS via stacks from the edge rails up to M7 reach 27 nm past both edges, the VSS
M1 and M2 rails 9 nm, and GCut 22 nm in the GDS, so the abstract's obstructions on M1 to M9 reach
27 nm past. The processing-element column that abuts the north edge must allow for these shapes;
abutment DRC has not been run. ``scripts/bump_sources.py`` writes these feed points
from the routed layout.

The static drop limit of 3% per rail is shared between the levels, because their drops add: 2.25%
at the top and 0.75% in the slice. With each active 256x32 SRAM at 1.5 mW and each 128x64 at
2.5 mW, and the standard cells at the power of the sustained workload, the top reads 1.72% on
VSS and 1.69% on VDD with 113.5 mW in all (run column-route-3) and the slice 0.48% (run
slice-route-1). The chip's grid above the bumps and its package come on top of the 3%.


Resets
======

``rst_n`` and ``ring_rst_n`` are asynchronous, active low, and synchronized inside the column.
The chip drives them at any time, and each reaches only the first stage of its synchronizer
within 1.25 ns. ``rst_n`` must be held for at least 16 ``clk`` cycles and ``ring_rst_n`` for at
least 4 ``ring_clk`` cycles, with the clock running. Whenever both domains are reset together, as
at power-on, ``rst_n`` must not be released before ``ring_rst_n`` has been low for its minimum
length. ``rst_n`` also resets the processing-element column's port logic, and the two releases
must lie within 4 cycles of each other. The behaviour of each reset alone is given in the
interface description (Scratchpad column interface, section Resets).


Scan
====

The column has 21 chains, and each stays within one clock domain. Shift runs at 100 MHz on both
clocks with ``scan_en`` high, which also opens every clock gate. ASAP7's scan flop has only an
inverted output, so every stage inverts. The slice and ring chains have an even length and
return what was shifted in, while the top's core chains have an odd length and return its
complement.

.. list-table:: Scan chains (run column-route-3)
   :header-rows: 1
   :widths: 26 34 14 26

   * - ``scan_in``, ``scan_out`` bits
     - chains
     - flops each
     - shift clock
   * - ``[4s+3:4s]``
     - the four chains of slice ``s``
     - 840
     - ``clk``
   * - ``[19:16]``
     - the top's core domain
     - 1,367
     - ``clk``
   * - ``[20]``
     - the ring domain
     - 58
     - ``ring_clk``

``scan_en`` is a static control: ``func`` holds it at 0 by case analysis, and ``shift`` times it
at the shift period like the other scan ports, while the chip must let it settle before the first
shift edge and again before capture. The chain count, lengths and
inversions above are checked by a shift simulation of every chain on the final netlist
(``make scan-column``).


Neighbour
=========

The column relies on the processing-element column above it for the reset, credit, ordering,
tag and clear rules listed in the interface description (Scratchpad column interface, section
Neighbour). Its port logic must take the same ``rst_n``, and its tree must be balanced to the
column's insertion.


Hand-over
=========

``make handoff HANDOFF_RELEASE=1.0`` collects the views of both levels of release 1.0 into
``build/handoff/1.0``, and ``make handoff`` those of release 1.1 into ``build/handoff/1.1``, from
the layouts that the last ``make signoff`` or ``make release`` judged; release 1.1's column views
come from the ECO's layout. It refuses a layout whose checksum differs from what the sign-off report
of its level records, or a report whose verdict is not PASS, and it fails on any missing or empty
view. Release 1.1 is built after 1.0, and fails if any of the slice's files differs from release
1.0's. ``MANIFEST.json`` names the release and its change, and lists every file with its size and
sha256, the commit and whether the work tree was clean, each level's sign-off verdict, and the
checksums of the final database, DEF, GDS, netlist and SPEF of each level.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file (``NAME`` is ``spm_column`` or ``spm_slice``)
     - contents
   * - ``NAME/NAME.gds``
     - final layout; the column's holds the routed slice in its four places
   * - ``NAME/NAME.lef``
     - abstract with every signal pin, the supply pins (the column's M9 straps, the slice's M6
       straps) and obstructions over the layers the block uses
   * - ``NAME/NAME_SS.lib``, ``_TT``, ``_FF``
     - timing model at each corner, arcs counted from ``clk`` with the block's tree included;
       the column's includes the release's own slices. The column's SS and FF models in the
       hand-offs of releases 2.0 to 2.3, and in release 3.0's of commit ``9f724c2``, include
       release 1.0's slices instead
   * - ``NAME/NAME.v``
     - final netlist
   * - ``NAME/NAME_SS.spef``, ``_TT``, ``_FF``
     - parasitics; the kit has one set of RC rules, so the three files are one extraction
   * - ``NAME/NAME_func_SS.sdc``, ``_func_FF``, ``_shift_SS``, ``_shift_FF``
     - constraints with every value resolved, readable by any timing tool, one file for each mode
       and corner. An analysis at SS reads the ``_SS`` file of its mode, and one at FF the ``_FF``
       file. The ``shift`` files leave ``scan_en`` free, so every scan hop is timed, those into and
       out of the registers and SRAM clock pins behind clock gates included. Hand-offs written
       before release 3.0's of commit ``2c40373`` hold ``scan_en`` at 1 in ``shift``, which
       leaves those hops untimed
   * - ``budgets.json``
     - the partition's clock latency budget at SS and FF, and the port budgets of both levels
       with their mode, clock and reference
   * - ``reports/``
     - for each level, corner and mode the summary and the ten worst setup and hold paths; the
       flat run of both levels at SS and FF; the clock budget (``clock_budget.txt``); the paths
       between slices and spine
   * - ``MANIFEST.json``
     - the list above with sizes, checksums, commit and runs

The resolved SDCs come one for each mode and corner. Their port delays keep a ``-reference_pin``
on the register nearest the mean clock arrival at that file's corner, which the timing tool
resolves with the netlist and parasitics. That register is not the same at SS and FF. A single
file for both corners moved the 900 MHz slice's SS ``func`` slacks by up to 3.0 ps (release 2.0's
first hand-off), so each corner must be timed with its own file. Each file is checked in a plain
``sta`` session at its corner against the level's own constraints, and the worst setup and hold
slack must agree within 1 ps. The column's timing views time the reset and crossing inputs to a
full cycle, because the timing model leaves out the SDC's 1.25 ns bounds on them.


Caveats
=======

- The SRAM macros have typical timing views only. Paths into and out of them carry a 10% derate
  at every corner, against 5% elsewhere, and their slacks are estimates. Their power is the
  specification's 1.5 and 2.5 mW plus what the views state, so the drop figures are estimates
  too.
- The DRC deck judges a sample of each die's 10 um windows, as sign-off does: 87 of 432 windows
  of the column and 36 of 84 of the slice in each run. Three further draws of the slice (seeds
  2 to 4 of ``signoff run --only drc --seed``) found nothing beyond the stock rules either.
- The drop analysis at the top draws each slice's current onto its M6 straps along one line
  through the slice's middle, so the top's figure is pessimistic near the slices and the slice's
  own figure is added on top.
- The kit has one set of RC rules, so one extraction serves the slow, typical and fast views.


Release 1.1
===========

Release 1.1 (ECO 1) gives interleave mode 3 its own mapping. The ports, pin shapes, pin order,
outline and clock tree are those of release 1.0, and the ECO's sign-off run keeps them by its
frozen table (run release-1.1). The column gains 37 cells, so its GDS, netlist, SPEF, Liberty views
and resolved SDCs change; the slice's views do not, and the hand-off checks that each of its files
equals release 1.0's. Software that wrote mode 3 under release 1.0 got mode 0's mapping and now
gets the new one.

What changes for the chip's timing: the column's worst setup slack at SS falls from +155.4 to
+69.5 ps, on a path inside the column (mode register to port 1's request queue), and flat setup
from +142.8 to +57.3 ps; hold, the clock insertion, skew and the slice clock pins' budgets are as
in release 1.0 (run release-1.1). The column's abstract and its ``func`` SDC are the same files as
in release 1.0. The port budgets keep their values; in ``shift`` mode they refer to another
register near the mean clock arrival (``g_port[2].u_port_out.credit_seen``), and the measured
slice clock pin latencies in ``budgets.json`` differ by 0.01 ps. The shapes that reach past the
north and south edges (section Power) are the same in both releases.

Releases 1.0 and 1.1 handed off again
-------------------------------------

Since commit ``09f7087``, ``make handoff`` writes one SDC for each mode and corner in every release,
so a hand-off of release 1.0 or 1.1 made now holds 43 files where the recorded one held 39. Each
level's ``NAME_func.sdc`` and ``NAME_shift.sdc`` give way to ``NAME_func_SS.sdc``, ``_func_FF``,
``_shift_SS`` and ``_shift_FF``, and no other file is added, dropped or renamed. We compared the
hand-offs that run release-2.0 rebuilt on a clean checkout of ``ed5955d`` with the recorded form,
which is the hand-off of release 1.1 from a clean checkout of ``60c885f`` and a hand-off of release
1.0 from the working tree at ``927c181``. Of the 35 files found in both, 21 are byte-identical in
each release: the netlists, abstracts, Liberty views, SPEF, flat reports and ``clock_budget.txt``.
The GDS files differ only in the time stamps of their library and cell records.
``budgets.json`` keeps every value and changes only in the SDC names and the reference registers,
which it now takes from the ``_SS`` files. ``reports/clock_budget.json`` differs only in the build
folder it names. The eight timing reports and the two SDC check reports follow the new SDCs.

Within each mode, the rebuilt file of either corner holds the same constraints as the recorded file.
The clocks, uncertainty, derates, driving cells, loads, case analysis and crossing exceptions are
the same lines in the same order, and so is every port delay value. Two things differ. The port
delays refer to the register nearest the mean clock arrival at the file's corner, where the
recorded file used the one register that was closest at SS and FF together. The slice's ``func``
files, for example, name ``u_dq.g_entry[15].data[10]`` at SS and ``u_dq.g_entry[2].data[13]`` at FF
in place of ``u_dq.g_entry[11].data[28]``. Only the slice's ``shift`` file at SS keeps the recorded
register. The recorded file also carried each of the four derates on the SRAM library cells twice,
because it was written from a session that had read the SRAM views once for each corner, and the
constraints' wildcard found both copies. The rebuilt files come from a session of one corner, so
each derate appears once. A derate set twice on the same cell holds the same value, and the
recorded files timed with the repeated lines removed give the same slacks to the 0.001 ps printed.

Timing with the rebuilt files equals timing with the level's own constraints to 0.000 ps in all 16
cases of each release, while the recorded single file of a mode was off by up to 0.504 ps (limit
1 ps). The whole difference comes from the reference register. A recorded file with the rebuilt
file's register written in its place times exactly as the rebuilt file does. Worst slacks of
release 1.1 in a plain ``sta`` session, in ps:

==========  ======  =====  ===========  ===========  ===========  ===========
Level       Corner  Mode   Setup,       Setup,       Hold,        Hold,
                           rebuilt      recorded     rebuilt      recorded
==========  ======  =====  ===========  ===========  ===========  ===========
slice       SS      func   +137.993     +137.590     +38.590      +38.178
slice       SS      shift  +5389.969    +5389.969    +49.102      +49.102
slice       FF      func   +390.571     +390.075     +10.856      +10.352
slice       FF      shift  +5640.573    +5640.442    +14.369      +14.369
column      SS      func   +57.284      +57.284      +43.480      +43.525
column      SS      shift  +710.865     +710.865     +43.480      +43.525
column      FF      func   +435.019     +434.974     +10.549      +10.436
column      FF      shift  +986.969     +986.969     +10.549      +10.436
==========  ======  =====  ===========  ===========  ===========  ===========

The figures are those of ``reports/spm_slice_sdc_check.json`` and
``reports/spm_column_sdc_check.json`` in each hand-off. Release 1.0 has the same slice files and
figures. Its column differs only in ``func`` setup, which is +149.168 ps at SS in both forms and
+435.039 ps rebuilt against +434.979 ps recorded at FF. A recorded hand-off can stay in use, since
its slacks lie within 0.504 ps of the rebuilt ones. With a rebuilt hand-off, an analysis at SS must
read the ``_SS`` file of its mode and one at FF the ``_FF`` file.

The release 1.0 hand-off of run release-1.0 (commit ``f4ed7e2``) was not kept. The one compared
here has the final DEF and database checksums and the 39 files that run records, but it was made
from a work tree with uncommitted changes to the hand-off scripts. Its SDC check gives the recorded
figures in every row but one, the column's hold at SS in ``shift`` mode, which moves by +0.045 ps
where the record gives -0.113 ps.


Release 2.0
===========

Release 2.0 is the 900 MHz grade. It clocks ``clk`` at 1.111 ns with release 1.1's function, and
both levels were synthesized, placed, clocked and routed afresh at that period, the slice in run
grade-900-1 and the column in run grade-900-2. The slice keeps release 1.0's die and pins, and the
column keeps release 1.1's outline, ports, pin shapes and pin order, so the block drops into the
place of release 1.1 unchanged. ``ring_clk``, the scan shift rate and every ``shift`` budget stay
as they were. Slice figures below come from run grade-900-1 and column and flat figures from run
grade-900-2, unless a hand-off file is named.

The figures of this section were first read from ``make handoff HANDOFF_RELEASE=2.0`` in the
working tree. Run release-2.0 then built the release on a clean checkout of commit ``ed5955d``
under the release bars, with the same final DEFs and databases at both levels and every sign-off
figure equal, and its ``make handoff HANDOFF_RELEASE=2.0`` wrote the 43 files of the hand-off
(262.0 MB), with all eight SDC cases of each level at 0.000 ps and the column's abstract pins equal
to release 1.1's.

Timing views
------------

The Liberty views of both levels at SS, TT and FF are written from the grade's routed layouts,
with arcs counted from ``clk`` and each block's own tree included, as in release 1.1. The resolved
SDCs come one for each mode and corner (``NAME_func_SS.sdc``, ``_func_FF``, ``_shift_SS``,
``_shift_FF``), while the recorded hand-offs of releases 1.0 and 1.1 have one file for each
mode (``NAME_func.sdc``, ``NAME_shift.sdc``). A hand-off of those releases made now has the new
form (Release 1.1 above). Each file's port delays refer to a register chosen at its own corner, so the
files of one level name different registers. The hand-off's SDC check found the worst
setup and hold slack of every file equal to that of the level's own constraints
(``reports/spm_slice_sdc_check.json`` and ``reports/spm_column_sdc_check.json``).

The port budgets below are those of ``build/handoff/2.0/budgets.json`` in ``func`` mode. The
slice's shares of the period shrink with it, while the column's ``pN_`` ports keep 500 ps outside
on each side. The column therefore keeps 1111 - 500 - 40 = 571 ps at SS from the mean clock
arrival to its own register, against 710 ps at 800 MHz.

.. list-table:: Port budgets in ``func`` mode, release 2.0 against release 1.1
   :header-rows: 1
   :widths: 52 24 24

   * - ports
     - 1.111 ns
     - 1.25 ns
   * - slice ``rq_*``, ``op_*``, ``ri_*`` valid and token, ``cfg_clear``, ``rst_n``, every slice
       output, slice scan ports
     - 444.4 ps (40%)
     - 500 ps
   * - slice ``ro_credit``, ``pr_credit``
     - 277.75 ps (25%)
     - 312.5 ps
   * - column ``pN_*``, in and out
     - 500 ps
     - 500 ps
   * - column ``scan_in[19:0]``, ``scan_out[19:0]``
     - 444.4 ps (40%)
     - 500 ps
   * - ``ring_in_*``, ``ring_out_*``
     - 5 ns
     - 5 ns
   * - ``scan_in[20]``, ``scan_out[20]``
     - 4 ns
     - 4 ns
   * - ``rst_n``, ``ring_rst_n`` to the first synchronizer stage
     - 1.111 ns
     - 1.25 ns

The crossings between ``clk`` and ``ring_clk`` and the copy of the shadow configuration are
also bounded at one core period, by ``set_max_delay 1111`` in the column's SDCs. The reset
inputs of section Resets must therefore reach their synchronizers within 1.111 ns. The worst
crossing, into the first stage of ``u_ring_node.g_status[8]``, keeps +555.6 ps at SS
(``reports/spm_column_SS_func.rpt``). Loads and driving cells are those of release 1.1.

.. list-table:: Worst slack in ``func`` mode (ps)
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - slice
     - column
     - flat
   * - setup at SS, sign-off
     - +104.6
     - +62.0
     - +63.5
   * - hold at FF, sign-off
     - +11.2
     - +10.2
     - +11.6
   * - setup at SS, hand-off reports
     - +100.1
     - +58.6
     -
   * - hold at FF, hand-off reports
     - +11.2
     - +11.6
     -

The hand-off reports (``reports/spm_slice_SS_func.rpt`` and the like) come from a plain timing
session with the resolved SDCs and differ from sign-off by up to 4.5 ps, against up to 12.2 ps in
release 1.1's hand-off. The column's worst setup path runs from ``p0_opd_valid`` into port 0's
operand queue, so the processing-element column must meet its 500 ps on that input as before.

Clock budget
------------

The slice's own tree arrives later at 900 MHz, and the column's tree was balanced to it. The
slice's insertion from its clock pin is its mean insertion in ``make clock-slice`` less the SDC's
clock entry, 265.45 - 21.08 = 244.4 ps at SS (run grade-900-1), against 213.2 ps in release 1.0
(run slice-route-1). The pin budget follows from it as in section Clock, with
X = (100 - 41.7 - 27.5) / 2 = 15.4 ps at SS. The figures are from ``reports/clock_budget.txt``
of the hand-off, which is ``build/g900/checks/flat/clock_budget.txt`` of run grade-900-2, and
from ``partition_clock`` in ``budgets.json``.

.. list-table:: Clock latency budget and the four slices, release 2.0 (run grade-900-2)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - SS
     - FF
   * - slice alone, from its clock pin
     - 237.7 to 279.4 ps, mean 244.4, window 41.7
     - 119.7 to 145.7 ps, mean 128.4, window 26.0
   * - top's own flops (5,468)
     - 420.5 to 448.0 ps, mean 432.0
     - 220.3 to 241.1 ps, mean 230.9
   * - pin latency budget
     - 187.7 +- 15.4 ps
     - 102.5 +- 26.6 ps
   * - pin latency, ``u_slice_0`` to ``u_slice_3``
     - 183.2, 183.3, 190.3, 190.5 ps
     - 100.4, 100.3, 110.8, 110.9 ps
   * - window of each slice in place
     - 41.8 ps (at most 46.7)
     - 26.0 ps (at most 31.0)
   * - flat insertion from ``clk``
     - 465.8 ps (at most 600)
     - 255.6 ps (at most 600)
   * - flat skew over every core flop and SRAM clock pin
     - 48.9 ps (at most 100)
     - 36.5 ps (at most 100)

In release 1.1 the pin budget was 238.7 +- 22.0 ps at SS and 129.2 +- 28.4 ps at FF (run
release-1.1). The pins now sit about 50 ps earlier, because the slice's own tree takes about 31 ps
more and the top's flops arrive about 20 ps earlier. For the chip this matters in one place. The processing-element
column's port registers must be clocked at the column's new mean insertion, about 432 ps at SS and
231 ps at FF after the ``clk`` pin, instead of 452 and 242 ps.

Power and drop
--------------

Power rises with the clock, and leakage hardly moves. The SRAMs' active power is taken at the
specification's figures scaled by 9/8, 1.69 mW for each 256x32 and 2.82 mW for each 128x64
(``signoff/spm_slice_900.limits.toml``). The drop limits are those of section Power.

.. list-table:: Power at TT and static drop (runs/signoff.csv and the run records)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 800 MHz
     - 900 MHz
   * - slice
     - 25.9 mW (slice-route-1)
     - 29.1 mW (grade-900-1)
   * - slice leakage
     - 0.647 mW, 2.5%
     - 0.648 mW, 2.2%
   * - column, the four slices included
     - 113.5 mW (release-1.1)
     - 127.5 mW (grade-900-2)
   * - column leakage, the slices' included
     - 2.3%
     - 2.0%
   * - static drop in the slice, limit 0.75%
     - 0.48%
     - 0.53% (3.73 mV)
   * - static drop at the top, limit 2.25%
     - 1.72%
     - 1.93% (13.5 mV)

The slice draws 12.5% more and the column 12.4% more, close to the clock's 12.5%. The top's own
cells leak 0.013 mW of the column's total, and the rest of the leakage is in the slices. The
drop figures assume the bump plan of section Power, whose feed points the hand-off's abstract
check finds on the supply pins as in release 1.1 (90 on ``VDD`` and 100 on ``VSS``).

Abstract
--------

The abstracts of release 2.0 are the same files as release 1.1's. ``spm_column.lef`` and
``spm_slice.lef`` in ``build/handoff/2.0`` are byte for byte equal to those in
``build/handoff/1.1``, and a comparison of the parsed files agrees. Both have the same SIZE
(158.112 by 262.44 um and 61.02 by 116.1 um), the same 833 and 288 signal pins in the same order
with the same shapes, the same supply pins and the same obstructions. The hand-off still wrote
them from the new layouts. Their obstructions cover each layer that the block uses over the
whole outline (27 nm past the north and south edges for the column), and the supply pins are the
straps of an unchanged grid, so nothing inside the block shows in them.

The hand-off checks each abstract against its level's final DEF and the column's pins against
release 1.1's abstract. From its log:

.. code-block:: text

   pins like /work/main/build/handoff/1.1/spm_column/spm_column.lef: 835 of 835 pins with equal shapes, SIZE equal

The 835 pins are the 833 signal pins with ``VDD`` and ``VSS``. Against the grade's final DEF the
same check found the shapes past the north and south edges that section Power lists, 27 nm for
the obstructions and 9 nm for the supply pins. Sign-off's frozen check passed 4 of 4 against
release 1.0's slice DEF (run grade-900-1) and release 1.1's column DEF (run grade-900-2).

Swapping release 1.1 for 2.0
----------------------------

The chip's floorplan, pin assignment and power grid stay as they are, because the outline, ports,
pin shapes, pin order and supply straps are those of release 1.1. Every other view must be
replaced by release 2.0's, namely the GDS, netlists, SPEF, Liberty views, SDCs and
``budgets.json``. The chip's own constraints must take the new period, the 40% budgets of the
column's scan ports in ``func`` mode and the 1.111 ns bounds on the reset inputs. Its tree must
clock the processing-element column's port registers at the new mean insertion (Clock budget
above). Its power budget must allow about 12% more for the column. Software sees no change,
because the function is release 1.1's.


Release 2.1
===========

Release 2.1 is release 2.0 laid out again with groups of spare cells at both levels, so that a
later fix can be made in metal and vias alone. The function, the synthesized netlists, the outline,
ports, pin shapes and pin order are release 2.0's, and sign-off's frozen tables held both levels to
release 2.0's final DEFs (runs spare-1 and spare-2). The figures here come from those runs.

Spare cells
-----------

Each group stands in three abutting rows about 2 um wide. The slice has 21 groups of RVT cells:
two columns of seven west of the SRAMs and the register file (x = 9 and 27.5 um), three in the
channel between the SRAM columns and two each below and above them. The column has 45 groups of
SLVT cells: two columns of thirteen down the spine (x = 70 and 88 um), two rows of seven across the
north strip, one beside each port's head register and one below the mode register. Every
functional cell lies within 20 um of a spare of each function (18.3 um at worst in the slice,
18.6 um at the top). The four placed slices hold the same groups.

==========  =======================  ======  =======
Function    Cell                     Slice   Column
==========  =======================  ======  =======
inv         INVx2                    2       2
buf         BUFx4                    1       1
nand2       NAND2x1                  1       1
nor2        NOR2x1                   1       1
aoi21       AOI21x1                  1       1
oai21       OAI21x1                  1       1
ao22        AO22x2 (a 2:1 mux)       1       2
xor2        XOR2x2                   1       1
dff         SDFHx1                   2       1
tie         TIELOx1                  1       1
==========  =======================  ======  =======

Group ``NN`` holds ``spare_gNN_FUNC_K`` (K from 0) and its tie cell ``spare_gNN_tie``, which drives
the net ``spare_gNN_lo``. Every input of the group, the flops' data, scan, scan enable and clock
pins included, is on that net, and every output is open. The hand-off's spare lists
(``spm_slice/spm_slice_spares.csv``, ``spm_column/spm_column_spares.csv``) give each spare's
instance, cell, group, function and place. The slice's list holds the cells of one slice, and each
placed slice holds them at the same places in its own frame.

Metal-only fixes
----------------

A fix connects spares in metal and vias alone. For each spare that it uses, the fix takes the
spare's inputs off the group's tie net, wires them to the nets they must read, and wires the
spare's output to the loads it must drive, whose old driver is cut from them. The gates, tie cells
and tie nets carry dont_touch, which the fix script must clear on the cells and nets that it
changes. An input that a fix does not use stays on the tie net. A fix that uses a spare flop also
moves its clock pin from the tie net to the nearest leaf net of ``clk`` whose path from the root
passes buffers alone, since most leaves sit behind clock gates (208 of 265 in the slice). The clock
pin adds 0.45 fF at SS, and 16 um of stub slows the leaf by about 2 ps. A flop that is to shift
must also be stitched into a chain.

A spare with 20 um of wire on each side adds 85 to 105 ps at SS, and about 55 ps with 5 um, so a
fix must be set against the slack of the paths that it changes. The column's port input paths
keep +62 ps and more, so a fix there takes spares within about 5 um. The mode paths at the top do
not have room for a fix of ECO 1's shape at 900 MHz, whatever spares are used. Where a fix taps a
net driven by an xp33 or xp67 cell or a flop, the group's BUFx4 goes first.

A fix of either level changes that level's GDS, netlist, SPEF, Liberty views and SDCs, and its
spare list, and it needs its own sign-off. A fix in the slice changes all four placed slices and
the column's GDS, which holds them. The LEF abstracts, the outline, the pins and the supply grid
stay, and so does ``budgets.json`` unless the fix moves a clock arrival. The base layers stay,
which is the point.

Swapping release 2.0 for 2.1
----------------------------

The chip's floorplan, pin assignment and power grid stay as they are. The column's abstract has
release 2.0's pins and outline, which the hand-off checks. Every other view must be replaced by
release 2.1's. The slice's tree is shallower (223.4 ps of insertion at SS against 244.4 ps), so the
slice pin budget at SS is 185.3 +- 16.6 ps instead of 187.7 +- 15.4 ps, and flat insertion is
451.5 ps instead of 465.8 ps (run spare-2). Power changes by under 0.1 mW at either level. The top's
two rows at the north edge hold no cell but their taps, since their VDD rail reaches the grid at
its west end only. Software sees no change.

Release 2.2
===========

Release 2.2 is release 2.1 with ECO 2: STATUS [7:6] read the interleave mode that the core
applies (see the interface description, Applied mode). The fix was made in metal and vias alone
from release 2.1's spare cells at the top (doc/plan.rst, ECO 2). The slices, the outline, ports,
pin shapes and pin order, the clock tree's cells, the supply grid and every base layer are release
2.1's.

What changes for software
-------------------------

Before release 2.2, STATUS [7:6] read 0 and software could not tell when the core had applied a
new mode; ``busy`` rises with ordinary traffic too and is no substitute. From release 2.2 a mode
change goes as follows:

1. Write MODE with the new mode.
2. Read STATUS until [7:6] show the mode written. The read shows it within 6 ``ring_clk`` cycles
   of the core applying it, and the core applies a commit once nothing has been in flight for 4
   ``clk`` cycles.
3. Requests sent from then on use the new mode.

A read never shows a mode that the core did not hold within the 6 cycles before it, and during a
change it shows the old or the new mode, never a mix of their bits. After a core reset the
field reads 0 until the ring side's recommit is applied, and a ring reset leaves it showing the
core's mode. Software written for release 2.1 that masks STATUS [7:6] sees no change.

What changes for the chip team
------------------------------

The column's GDS changes in the metal and via layers that the hand-off's layer list names; every
other layer, and the slice's views, are release 2.1's. The column's abstract must equal release
2.1's, which the hand-off checks. The column's netlist, SPEF, Liberty views and SDCs are release
2.2's. The production test program gains one functional pattern: write each of the four modes over
the ring and read STATUS until [7:6] show it, because the fix's 14 flops are on no scan chain and
scan covers neither them nor the logic around them.

Release 2.3
===========

Release 2.3 is release 2.2's function with a clock gate in front of every SRAM clock pin of the
slice, laid out afresh at both levels on new base layers (doc/plan.rst, Release 2.3). The gates
cut the power that the kit's SRAM views charge on every clock edge, enabled or not. It drops into
release 2.2's place: outline, ports, pin shapes and pin order are release 2.2's at both levels,
which the sign-off runs' frozen tables and the hand-off's abstract check hold.

What changes for software
-------------------------

Nothing. Every port and the ring behave as in release 2.2, cycle for cycle, which the trace
comparison checks on every bench run. STATUS [7:6] read the applied mode as in release 2.2.

What changes for the chip team
------------------------------

- Power. The column's power under the workload falls by about a third (run power-2); the hand-off's
  Liberty views carry it. The saving rests on the kit's SRAM views, which charge every clock edge.
  On macros whose views charge clock power only when enabled, the saving would be mostly the gated
  branches' wires, well under a milliwatt for the column.
- Clock. Each slice's insertion from its clock pin is measured again on release 2.3's slice, and
  the column's tree aims each slice pin at it; the hand-off's budgets give the figures. Each slice
  pin is driven by a BUFx2 beside it, the cell that the slice's constraints name, since the
  slice's root clock buffer stands about 40 um inside the pin and the pin's driver sets its input
  slew. A column that drives a slice pin with a stronger cell clocks that slice up to about 5 ps
  earlier at SS than its budget says (run power-2, Clock budget). Flat insertion and skew stay
  within 600 ps and 100 ps.
- Grid. The column's two north-edge rails are fed at every M7 strap, and cells stand on those two
  rows again. The column's supply pins on M9 are release 2.2's; the hand-off lists any change to
  the supply pins and obstructions of the abstract.
- Masks. Every layer changes, since both levels are laid out afresh.
- Spares. The column has 52 spare groups (release 2.2 had 45), five of them beside the ring node,
  and the spare lists come with the views. No spare is used.
- Test. In shift the gates pass every edge, so the SRAMs see the same clocks as in release 2.2
  and the scan chains, their order and length are unchanged in function. In capture each gate
  follows its macro's enable, as the macro did. A stuck-at 1 on a gate's enable or test enable
  changes no data and is not covered by any pattern.

Swapping release 2.2 for 2.3
----------------------------

Replace both levels' views. The frozen tables and the abstract check guarantee the same outline,
pins and pin order; the timing views, SPEF, netlists and GDS are all new.

Release 3.0
===========

Release 3.0 is a derivative for an accelerator of 20 columns, whose column pitch leaves this block
126.5 um. It is release 2.3's design (function, ECO 1 and ECO 2, the SRAM clock gates and the
900 MHz limits) laid out afresh at both levels in a narrow outline (doc/plan.rst, Release 3.0).
Release 2.3 stays the release of the standard column.

What changes for software
-------------------------

Nothing. The RTL and both netlists are release 2.3's, and every port and the ring behave as in
release 2.3.

What changes for the chip team
------------------------------

- Outline. The column is 126.468 by 347.76 um (43,980.5 um2), 2.75 times taller than wide, and
  abuts its processing-element column along the north edge as before. Each slice is 45.198 by
  156.6 um. The ports and their order at both levels are release 2.3's, which the sign-off runs'
  frozen tables hold.
- North pins. The 770 north pins stand on every third M5 track (0.144 um apart), from x = 7.836 to
  118.572 um, with ``clk`` and ``rst_n`` at the centre. The hand-off lists each one's layer and
  centre in ``spm_column/spm_column_north_pins.csv``, from west to east, for the processing-element
  column's own pin plan. The 63 south pins stay within the spine, in release 2.3's order.
- Clock. Each slice's root clock buffer stands beside its clock pin, so the cell that drives the
  pin no longer sets the slice's insertion. The column still drives each slice pin with a BUFx2
  beside it, the cell that the slice's constraints name, because the wire to the pin sets the
  root's input slew. The slice's insertion from its pin and the pin budget are new; the hand-off's
  budgets give them, and the column's flat insertion and skew stay within 600 ps and 100 ps.
- Grid and bumps. The column's supply straps keep release 2.3's layers, widths and pitches. Its
  bump plan is its own, 21 bumps a rail (``signoff/spm_column_narrow.bumps.toml``), and the drop
  is judged against it.
- Spares. The slice has 21 spare groups and the column 60, at new sites; the spare lists come
  with the views.
- Masks. Every layer is new.

Placing a narrow column
-----------------------

Use release 3.0's views in place of release 2.3's wherever the column pitch is 126.5 um. The
abstracts, timing views, SPEF, netlists and GDS are all new, and no view of release 2.3 fits the
narrow outline.
