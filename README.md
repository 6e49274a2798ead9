# Scratchpad column

`spm_column` is the tagged-token scratchpad column of a dataflow accelerator, in ASAP7.
The processing-element column above it sends load, store and operand tokens through four
valid/credit ports. A load reads a 32-bit word of the 16 KiB scratchpad, its result meets a waiting
operand with the same tag in a tag-match table, and the pair goes back to the column as one 76-bit
token. Four copies of one hardened bank slice (`spm_slice`: four 256x32 SRAM banks, a 128x64
two-port tag table and a 32-entry disambiguation queue) sit around a spine that holds four 4x4
token crossbars, the port queues and an 8-bit configuration ring on its own clock. The column
comes in two speed grades: 800 MHz (releases 1.0 and 1.1) and 900 MHz (releases 2.0 to 2.3).
Release 3.0 is a derivative of release 2.3 in a narrow outline, 126.468 um wide, for an
accelerator of 20 columns.

<img src="runs/power-2.png" width="240" alt="Routed column of release 2.3: four slices around the spine, north strip at the top">

*The routed column of release 2.3 (run power-2).*

Release 3.0 is release 2.3's design laid out afresh at both levels in the narrow outline (section
Release 3.0 below). It is signed off: `make -k release` on a clean checkout of commit `fef8321`
judged it in **SIGNOFF PASS** for spm_slice_narrow (31 passed) and spm_column_narrow (32 passed)
under the release bars of the derivative's locked limits, with the width, area and power goals and
the frozen ports and pin order met, every scan hop timed in `shift` and every own check passing,
and rebuilt releases 1.0 to 2.3 to the checksums of their records, in 62 minutes (run shift-1).
The hand-off of release 3.0 names commit `2c40373`, which reads the release's own slice views into
the column's timing views.

Release 2.3 lays release 2.2's function out afresh with a clock gate in front of every SRAM clock
pin, which cuts the column's power from 127.31 to 88.27 mW under sign-off's workload (section
Release 2.3 below). It is signed off: `make -k release` on a clean checkout of commit `b7c82c7`
judged it in **SIGNOFF PASS** for spm_slice_lp (31 passed) and spm_column_lp (32 passed) under the
release bars, with both power goals and the frozen tables met and every own check passing, and
rebuilt releases 1.0 to 2.2 to the checksums of their records, in 46 minutes (run release-2.3).
The hand-off of release 2.3 names the same commit.

Release 2.2 (ECO 2) makes the interleave mode that the core applies readable at STATUS [7:6],
as a fix in metal and vias alone from release 2.1's spare cells (section Release 2.2 below). Its
column is signed off in the working checkout: **SIGNOFF PASS spm_column_eco2** (31 passed), with
sign-off's frozen table holding it to release 2.1's final DEF (no cell added, moved, resized or
removed, 90 nets routed again, M6 to M9 and V5 to V8 unchanged) and every own check passing (run
eco-2, figures from commit `f226c4f`). `make release` on a clean checkout of commit `f226c4f`
judged it first and ended in **SIGNOFF PASS** for spm_slice_spares (30 passed) and spm_column_eco2
(32 passed) under the release bars, with every own check passing and the ECO's layout equal to run
eco-2's; it then rebuilt releases 1.0, 1.1, 2.0 and 2.1 to the checksums of their records and
judged 1.0, 1.1 and 2.0 again in **SIGNOFF PASS**, and the session's end stopped it while it judged
release 2.1 again (run release-2.2). The hand-off of release 2.2 names commit `edf2a0c`.

Release 2.1 is release 2.0 laid out again with 21 groups of spare gates and flops in the slice and
45 at the top, for fixes in metal alone (section Release 2.1 below). It is signed off: `make release` on a clean
checkout of commit `3650516` judged it first and ended in **SIGNOFF PASS** for both of its
configurations under the release bars (spm_slice_spares: 30 passed, spm_column_spares: 31
passed), with every own check passing, the spare check included, and its final DEFs and
databases equal to those of runs spare-1 and spare-2 (run release-2.1). The same run rebuilt releases 1.0,
1.1 and 2.0 to the checksums of their records and judged them again, all in **SIGNOFF PASS**.

Release 2.0 is the 900 MHz grade (core clock 1.111 ns) with release 1.1's function, laid out
afresh at both levels (section Release 2.0 below). It is signed off. `make release` on a clean
checkout of commit `ed5955d` rebuilt releases 1.0 and 1.1 to the checksums of their records,
built the grade's slice and column, and ended in **SIGNOFF PASS** for all five configurations
under the release bars (spm_slice_900: 30 passed, spm_column_900: 31 passed), with every own check
passing, in 119 minutes (run release-2.0). The grade's final DEFs and databases are those of runs
grade-900-1 and grade-900-2, bit for bit.

Release 1.1 (ECO 1: interleave mode 3) is signed off, on release 1.0's routed column: `make
release` on a clean checkout of commit `60c885f` ended in **SIGNOFF PASS** for the slice, release
1.0's column and the ECO's column under the release bars (run release-1.1, section Release 1.1
below).

Release 1.0 is signed off. `make release` on a clean checkout of commit `f4ed7e2` rebuilt both
levels from RTL to GDS and ended in **SIGNOFF PASS** at both levels under the release bars, with
every own check passing, in 40 minutes (run release-1.0). `make handoff` then built the
hand-off views from those layouts. The RTL is frozen at commit `33f2d5f`; since then only
assertions were added to it, and both synthesized netlists are unchanged.

## Targets

Each measured figure names the run record in `runs/` that made it. The table gives release 1.0.
Releases 1.1 and 2.0 change the figures that their sections list. Paths through an SRAM rest on
the kit's typical-only SRAM views, derated by 10%, so they are estimates.

Releases 1.0 to 2.3 were judged in `shift` with `scan_en` held at 1 by case analysis, which held
every clock gate's test enable too, and the timer passes no rising edge through such a gate. Their
shift-mode figures, and the `shift` SDCs and reports of their hand-offs, leave the scan hops into
and out of the registers and SRAM clock pins behind clock gates untimed. The constraints now leave
`scan_en` free in `shift`; release 3.0 is judged and handed off with them, release 2.3 judged
again (run shift-1), and an older release picks them up when it is judged or handed off again.

| Target | Limit | Slice | Column | Run |
|---|---|---|---|---|
| Setup at SS (0.63 V, 100 C), 5% OCV, 40 ps uncertainty | slack >= 0 at 1.25 ns | +139.6 ps | +155.4 ps; flat +142.8 ps | release-1.0 |
| Hold at SS and FF, 10 ps uncertainty | slack >= 0 | +38.5 / +10.8 ps | +42.7 / +10.6 ps; flat +43.4 / +9.3 ps | release-1.0 |
| Shift mode (both clocks at 100 MHz), setup at SS | slack >= 0 | +5,389.6 ps | +712.6 ps | release-1.0 |
| Ring clock 100 MHz, asynchronous | crossings bounded at 1.25 ns | | constrained and passing | release-1.0 |
| Insertion from the block pin, flat | <= 600 ps | | 474.3 ps | release-1.0 |
| Skew over core flops and SRAM clock pins, flat | <= 100 ps | 35.6 ps window inside | 38.2 ps | release-1.0 |
| Partition clock budget at each placed slice, SS | pin 238.7 +- 22.0 ps, window <= 40.6 ps | | pins 232.9 to 235.6 ps, window 35.6 ps | release-1.0 |
| Hold buffers | < 10% of cell area | 6.8% | 4.4% | release-1.0 |
| SLVT cells | <= 28% | 0.1% | 4.4% | release-1.0 |
| Starting utilization, partition (cells and macros over the core) | 54% | 53.96% at the floorplan; 55.24% placed, 58.35% routed | | release-1.0 |
| Plain channels between partitions | <= 10 um | | 2.17 um | release-1.0 |
| Routing layers | slice M1-M6, top M1-M7 | M6 | M7 | release-1.0 |
| Static IR drop per rail | 0.75% slice, 2.25% top | 0.48% | 1.72% | release-1.0 |
| Memory tokens a cycle, spread workload | >= 4.0 | | 4.000 | bench, workload run |
| Operand tokens a cycle, spread workload | >= 4.0 | | 4.000 | bench, workload run |
| Uncontended load to pair | <= 13 cycles | | 11 | bench, latency run |
| Synthesized cells | <= 1.5 x the limits' 22,000 (slice) and 26,000 (top) | 10,975 | 15,630 | release-1.0 |

## Size

The column as placed holds 4 x 14,202 + 27,128 = 83,936 cells and 20 SRAMs, against the
statement of work's estimate of about 101,000. With the disambiguation queue at its upper bound of
32 entries a slice synthesizes to about 11,000 cells, half the estimate of 22,000, and the plan's
sizes are now those of the frozen design (doc/plan.rst, Levels). Nothing was added or cut to meet
the estimate.

Two rates are measured without a limit: with 10% of results ahead of their operands the column
takes 3.98 memory and 3.27 operand tokens a cycle, and with uniformly random destinations 2.46 and
2.36, the head-of-line blocking of first-in first-out input queues.

## Release 1.0

The figures above come from the `make release` run on commit `f4ed7e2` (runs/release-1.0.rst).
`make handoff HANDOFF_RELEASE=1.0`, run after it in the same checkout, writes into
`build/handoff/1.0` (release 1.1's go to `build/handoff/1.1` and release 2.0's to
`build/handoff/2.0`):

| View | Slice | Column |
|---|---|---|
| GDS | `spm_slice.gds` | `spm_column.gds`, the four slices merged |
| LEF abstract | `spm_slice.lef` | `spm_column.lef`, with the M9 supply straps |
| Liberty, SS, TT and FF | `spm_slice_SS.lib` ... | `spm_column_SS.lib` ..., the slices included |
| Netlist, SPEF for each corner | `spm_slice.v`, `spm_slice_SS.spef` ... | `spm_column.v`, `spm_column_SS.spef` ... |
| SDC for each mode (`func`, `shift`) and corner (SS, FF), every value resolved | `spm_slice_func_SS.sdc`, `spm_slice_func_FF.sdc` ... | `spm_column_func_SS.sdc`, `spm_column_func_FF.sdc` ... |

Beside them are `budgets.json` (the partition's clock latency budget and the port budgets),
`reports/` (timing by level, corner and mode, the flat run, the clock budget) and `MANIFEST.json`
(size and checksum of every file, the commit, each level's verdict and database checksums). The
integration notes (doc/integration.rst) explain how to place, clock, power, reset and test the
column.

To rebuild the releases: `make release`, then `make handoff HANDOFF_RELEASE=1.0`, `make handoff`
and `make handoff HANDOFF_RELEASE=2.0`, from a clean checkout with the tools below. `make release`
is `make signoff` with the release bars, under which an open item fails.

## Release 1.1 (ECO 1)

Release 1.1 gives interleave mode 3 its own mapping (16 consecutive words to one slice, see
doc/interface.rst, Interleave modes), made as a functional ECO on release 1.0's routed column
(doc/plan.rst, ECO 1). The RTL and test changes are patches in `eco/`, applied to a copy under
`build/eco/tree` by `make eco-tree`. Release 1.0's RTL, bench and scripts are unchanged, and
`make signoff` builds and judges release 1.0 and then the ECO (`signoff/spm_column_eco.toml`) with
the same own checks.

Release 1.1 is signed off. `make release` on a clean checkout of commit `60c885f` rebuilt release
1.0 to the checksums of its final DEFs and databases, made the ECO on it, and ended in **SIGNOFF
PASS** for the slice, the column of release 1.0 and the ECO's column under the release bars, with
every own check passing on each layout, in 78 minutes (run release-1.1). The ECO added 37 cells on
fill sites, removed, resized and moved none, and routed 79 nets again; its frozen table kept the
ports, pins, pin order, outline, clock tree and the place of every start cell.

| Column figure | Limit | Release 1.0 | Release 1.1 |
|---|---|---|---|
| Setup at SS, `func` | slack >= 0 | +155.4 ps | +69.5 ps |
| Hold at SS and FF | slack >= 0 | +42.7 / +10.6 ps | +42.7 / +10.6 ps |
| Flat setup at SS, hold at FF | slack >= 0 | +142.8 / +9.3 ps | +57.3 / +10.3 ps |
| Flat insertion and skew at SS | <= 600 ps, <= 100 ps | 474.3 ps, 38.2 ps | 474.3 ps, 38.2 ps |
| SLVT cells | <= 28% | 4.4% | 4.5% |
| Static IR drop | 2.25% | 1.72% | 1.72% |
| Mode 3 spread, memory and operand tokens a cycle | >= 4.0 | (mode 3 was mode 0) | 4.000 and 4.000 |

The worst setup path of release 1.1 runs from the mode register through the ECO's decode and
selects into port 1's request queue. The slice and every other figure of the targets table are
release 1.0's.

For the chip team: the pins, pin order, outline and clock tree are those of release 1.0, and the
column's abstract and `func` SDC are the same files; the GDS, netlist, SPEF, Liberty views and
`shift` SDC of the column change (the `shift` port delays keep their values but refer to another
register). The slice is unchanged, and the hand-off checks that each of its files equals release
1.0's.
`make handoff` now builds release 1.1 into `build/handoff/1.1`; `make handoff HANDOFF_RELEASE=1.0`
builds release 1.0 into `build/handoff/1.0` (doc/integration.rst, Hand-over and Release 1.1).

## Release 2.0 (900 MHz grade)

Release 2.0 runs the core clock at 1.111 ns (900 MHz) and has release 1.1's function. Both levels
were synthesized, placed, clocked and routed afresh at that period, the column from ECO 1's
patched sources (doc/plan.rst, 900 MHz grade). The column has the same outline, ports, pin shapes
and pin order as release 1.1, and the slice keeps release 1.0's die (61.02 x 116.10 um). The RTL
and the testbench are unchanged, so timing was closed in the layout alone.

One set of scripts builds both grades. `GRADE=900` on a `make` target picks the grade's period
(`constraints/grade_900.sdc`), its sign-off configurations (`signoff/spm_slice_900.toml` and
`signoff/spm_column_900.toml`) and its build folders under `build/g900` (flow/README.rst, Speed
grades).

Release 2.0 is signed off. `make release` on a clean checkout of commit `ed5955d` built and judged
releases 1.0, 1.1 and 2.0 in turn and ended in **SIGNOFF PASS** for all five configurations under
the release bars, with every own check passing, in 119 minutes (run release-2.0). Releases 1.0
and 1.1 rebuilt to the checksums of their records, and the grade's slice and column to the final
DEFs and databases of runs grade-900-1 and grade-900-2. A first attempt, on commit `4c99f31`,
failed the grade's slice sign-off, because the clean build had not yet made ECO 1's patched
sources, which the grade's design description names. Commit `ed5955d` makes them first.

The figures below come from run release-2.0, and each equals that of run grade-900-1 (slice) or
grade-900-2 (column). Sign-off times the grade at 1.111 ns with the uncertainty and derates of
the 800 MHz grade.

| Target | Limit | Slice | Column | Run |
|---|---|---|---|---|
| Setup at SS (0.63 V, 100 C), 5% OCV, 40 ps uncertainty | slack >= 0 at 1.111 ns | +104.6 ps | +62.0 ps; flat +63.5 ps | release-2.0 |
| Hold at SS and FF, 10 ps uncertainty | slack >= 0 | +32.4 / +11.2 ps | +37.1 / +10.2 ps; flat +37.9 / +11.6 ps | release-2.0 |
| Shift mode (both clocks at 100 MHz), setup at SS | slack >= 0 | +5,438.0 ps | +554.8 ps | release-2.0 |
| Ring clock 100 MHz, asynchronous | crossings bounded at 1.111 ns | | constrained and passing | release-2.0 |
| Insertion from the block pin, flat | <= 600 ps | | 465.8 ps | release-2.0 |
| Skew over core flops and SRAM clock pins, flat | <= 100 ps | 41.7 ps window inside | 48.9 ps; 69.1 ps at the top with the slice's window added | release-2.0 |
| Partition clock budget at each placed slice, SS | pin 187.7 +- 15.4 ps, window <= 46.7 ps | | pins 183.2 to 190.5 ps, window 41.8 ps | release-2.0 |
| Hold buffers | < 10% of cell area | 7.2% | 4.2% | release-2.0 |
| SLVT cells | <= 28% | 0.3% | 3.8% | release-2.0 |
| Starting utilization, partition (cells and macros over the core) | 54% | 53.98% at the floorplan on release 1.0's die (53.90% by the floorplan stage's own check); 55.25% placed, 58.72% routed | | release-2.0 |
| Plain channels between partitions | <= 10 um | | 2.17 um | release-2.0 |
| Routing layers | slice M1-M6, top M1-M7 | M6 | M7 | release-2.0 |
| Static IR drop per rail, SRAM power scaled by 9/8 | 0.75% slice, 2.25% top | 0.53% | 1.93% | release-2.0 |
| Power at TT, sign-off workload | none | 29.1 mW (25.9 mW at 800 MHz) | 127.5 mW (113.5 mW in release 1.1) | release-2.0 |
| Memory tokens a cycle, spread workload, modes 0 and 3 | >= 4.0 | | 4.000 and 4.000 | release-2.0, sign-off bench |
| Operand tokens a cycle, spread workload, modes 0 and 3 | >= 4.0 | | 4.000 and 4.000 | release-2.0, sign-off bench |
| Uncontended load to pair | <= 13 cycles | | 11 | release-2.0, sign-off bench |
| Synthesized cells | <= 1.5 x the limits' 22,000 (slice) and 26,000 (top) | 11,012 (sign-off 11,007) | 15,377 (sign-off 15,373) | release-2.0 |

The column's worst setup path starts at `p0_opd_valid`, whose 500 ps outside does not shrink
with the period, and ends in port 0's operand queue. The paths from the mode register, which
limited release 1.1, are no longer among the worst, with +87.1 ps at the worst endpoint that
sign-off lists for them (run grade-900-2). The slice's worst setup path runs from `cfg_clear` to
a clock gate's enable in the operand queue (run grade-900-1).

For the chip team: the column has the same outline, ports, pin shapes and pin order as release 1.1,
and the slice the same as release 1.0. Sign-off's frozen tables passed against release 1.1's column
DEF and release 1.0's slice DEF (runs grade-900-1, grade-900-2 and release-2.0), and the hand-off
checks the pins of the column's abstract against release 1.1's. Everything inside changes: the GDS,
netlists, SPEF, Liberty views, the SDC at 1.111 ns and the budgets. The slice's pin latency budget moves with
the grade's slice tree, which has 244.4 ps of insertion at SS against 213.2 ps at 800 MHz (runs
grade-900-1 and slice-route-1), so the pin budget at SS is 187.7 +- 15.4 ps instead of
238.7 +- 22.0 ps (run grade-900-2). Power rises by about 12% at both levels. `make handoff
HANDOFF_RELEASE=2.0` builds the release into `build/handoff/2.0`. It needs release 1.1's hand-off
first, because it compares the column's abstract with that one. In run release-2.0 that check
found all 835 pins of the column's abstract equal in shape to release 1.1's, and both abstracts
of release 2.0 are byte-identical to release 1.1's.

## Release 2.1 (spare cells)

Release 2.1 is the 900 MHz grade of release 2.0, laid out again with groups of spare cells at both
levels, so that a later fix can be made by changing metal and vias alone (doc/plan.rst, Spare
cells). It has release 1.1's function and the same synthesized netlists as release 2.0, and keeps
release 2.0's outline, ports, pin shapes and pin order at both levels. `GRADE=900 SPARES=1` on a
`make` target picks its sign-off configurations (`signoff/spm_slice_spares.toml`,
`signoff/spm_column_spares.toml`) and its build folders under `build/g900s` (flow/README.rst,
Spare cells).

| Level | Groups | Cells a group | Threshold | Spare cells | Spare area | Share of standard-cell area |
|---|---|---|---|---|---|---|
| Slice | 21 | 2 INVx2, BUFx4, NAND2x1, NOR2x1, AOI21x1, OAI21x1, AO22x2, XOR2x2, 2 SDFHx1, TIELOx1 | RVT | 252 | 35.8 um2 | 1.50% |
| Column | 45 | the same with 2 AO22x2 and 1 SDFHx1 | SLVT | 540 | 66.9 um2 | 1.65% |

Every functional cell lies within 20 um of a spare of each function (18.3 um at worst in the
slice and 18.6 um at the top, runs spare-1 and spare-2). Every spare input, the flops' clock
pins included, is tied low, every output is open, and no spare is on a scan chain. A fix script
finds group `NN`'s cells as `spare_gNN_FUNC_K` and the hand-off's spare list gives each one's
group and place. Utilization with the spares is given beside the figure without them, since the
spares go in after global placement: the slice starts at 53.98% of its die (53.90% by the
floorplan stage's own count), as in release 2.0, and is placed at 56.59% with the spares and
56.07% without, routed at 59.90% and 59.38% (taps included, as the floorplan check counts).

The figures below come from runs spare-1 (slice) and spare-2 (column), at 1.111 ns, and run
release-2.1 repeated them on the same layouts.

| Target | Limit | Slice | Column | Run |
|---|---|---|---|---|
| Setup at SS, 5% OCV, 40 ps uncertainty | slack >= 0 at 1.111 ns | +63.6 ps | +78.3 ps; flat +58.6 ps | spare-1, spare-2 |
| Hold at FF, 10 ps uncertainty | slack >= 0 | +12.8 ps | +10.3 ps; flat +10.4 ps | spare-1, spare-2 |
| Insertion from the block pin, flat | <= 600 ps | | 451.5 ps | spare-2 |
| Skew over core flops and SRAM clock pins, flat | <= 100 ps | 39.1 ps window inside | 56.0 ps | spare-1, spare-2 |
| Partition clock budget at each placed slice, SS | pin 185.3 +- 16.6 ps, window <= 44.1 ps | | pins 192.6 to 199.6 ps, window 39.1 ps | spare-2 |
| Hold buffers, spares left out | < 10% of cell area | 6.98% | 4.52% | spare-1, spare-2 |
| SLVT cells, spares left out | <= 28% | 0.46% | 4.41% | spare-1, spare-2 |
| Static IR drop per rail | 0.75% slice, 2.25% top | 0.53% | 1.93% | spare-1, spare-2 |
| Power at TT, sign-off workload at 1.111 ns | none | 29.0 mW | 127.5 mW | spare-1, spare-2 |
| Global-route overflow before detailed routing | none | 0 | 0 | spare-1, spare-2 |

For the chip team, release 2.1 drops into release 2.0's place. Sign-off's frozen tables passed
against release 2.0's final DEFs of both levels (runs spare-1 and spare-2), and the hand-off checks
the pins and outline of the column's abstract against release 2.0's. Everything inside changes:
the GDS, netlists, SPEF, Liberty views, SDCs and budgets. The slice's tree is shallower than
release 2.0's (223.4 ps of insertion at SS against 244.4 ps), so the slice pin budget at SS is
185.3 +- 16.6 ps instead of 187.7 +- 15.4 ps. The slice's worst setup slack falls from +104.6 ps
to +63.6 ps, on the same path (`cfg_clear` into a clock gate of the operand queue), and the
column's rises from +62.0 ps to +78.3 ps. `make handoff HANDOFF_RELEASE=2.1` builds the release
into `build/handoff/2.1`, with a spare list for each level. The top's two rows at the north edge
hold no cell but their taps, because their VDD rail reaches the grid at its west end only (run
spare-2), and a half-density placement blockage runs down the spine along the M7 strap that
overflowed global route in release 2.0.

What a fix can use is set out in doc/integration.rst, Release 2.1. In short: a spare adds 85 to
105 ps at SS with 20 um of wire on each side and about 55 ps with 5 um, so the column's port input
paths (+62 ps and up) take spares within about 5 um only, and a fix of ECO 1's shape on the mode
paths still needs new base layers at 900 MHz. A spare flop's clock pin goes to the nearest leaf of
`clk` behind no clock gate.

## Release 2.3 (SRAM clock gates)

Release 2.3 is release 2.2's function laid out afresh at both levels with a clock gate in front of
each of the slice's six SRAM clock pins (doc/plan.rst, Release 2.3). The kit's SRAM views charge
1.345 pJ on every clock edge, enabled or not, and half of the slice's power went into clocking
macros that were idle. Each gate is an ICGx4 opened by its macro's own enable in the same cycle, so
every access happens in the same cycle as before and every port and the ring behave as in release
2.2, which an own check compares cycle for cycle on every bench run (`make trace-compare`). The
change is a design change, `changes/2.3-sram-clock-gates.patch`, applied after the ECO patches by
`make change-tree`; `GRADE=900 SPARES=1 LP=1` picks its folders under `build/g900lp`, and
`signoff/spm_slice_lp.toml` and `signoff/spm_column_lp.toml` judge it.

| Figure | Release 2.1 / 2.2 | Release 2.3 | Run |
|---|---|---|---|
| Slice power at TT (goal at most 23.2 mW) | 29.03 mW | 19.28 mW | power-1 |
| Column power at TT (goal at most 101.8 mW) | 127.31 mW | 88.27 mW | power-2 |
| Slice setup at SS / hold at FF | +63.6 / +12.8 ps | +106.2 / +5.2 ps | power-1 |
| Column setup at SS / hold at FF | +78.0 / +10.3 ps | +115.2 / +10.4 ps | power-2 |
| Shift, every scan hop timed: setup at SS; hold at SS / FF, slice and column | | +5,439.6; +16.4 / +5.2 ps and +574.6; +18.1 / +10.4 ps | shift-1 |
| Flat insertion / skew with the slice budget, SS | 468.8 / 73.3 ps | 528.9 / 89.2 ps | power-2 |
| Slice insertion in place off the slice alone, SS (own check, 5 ps) | -- | 1.74 to 2.13 ps | power-2 |
| Slice starting utilization (limit 54%) | 53.98% | 53.66% | power-1 |
| IR drop, slice / top | 0.53% / 1.93% | 0.42% / 1.50% | power-1, power-2 |

The saving rests on the kit's SRAM views, which charge every clock edge. On macros whose views
charge clock power only when enabled, the saving would be mostly the gated branches' wires and the
clock pins' load, well under a milliwatt for the column.

Both power figures come from sign-off's own workload, which is the slice bench's. It accesses bank 0
alone, in 74% of cycles, and never banks 1 to 3, so three of the four bank gates stay shut. The
column's figure counts each of its four slices at that slice's figure. With one bank operation
every cycle in every slice, the bound is 21.8 mW for the slice and 98.4 mW for the column, both
under their goals (doc/design_review.rst, Release 2.3 review).

The column's worst flat hold at FF is +3.8 ps, from `scan_in[11]` to the first flop of chain 11 in
`u_slice_2` (run power-2). In `func` the scan inputs keep sign-off's port budget, with an input
delay of 0 counted from the column's reference clock arrival (209.8 ps at FF). That flop sits late
in the flat window and is clocked at 240.2 ps, and the path is two buffers (51.2 ps), which leaves
51.2 - 30.4 - 10.0 (uncertainty) - 7.1 (hold time) = +3.8 ps. The column's own timing reads the
slice through its fast view, in which the same path keeps at least the column's worst hold of
+10.4 ps, so repair left it alone. The view's hold check at that pin stands for the slice's
average flop, and flat timing sees the actual one, 6.6 ps tighter. Every hold limit is met.

For the chip team nothing changes at the pins: outline, ports, pin shapes and pin order at both
levels are release 2.2's, which the frozen tables and the hand-off's abstract check hold. Power
falls, and each level's typical Liberty view carries its signed-off power (leakage, and the
workload's dynamic power as energy on each `clk` edge). The slice's clock insertion is measured
again, so the hand-off's budgets change, and the column drives each slice clock pin with a BUFx2
beside the pin, the cell that the slice's constraints name (doc/integration.rst, Release 2.3). `make handoff
HANDOFF_RELEASE=2.3` builds the views after release 2.2's hand-off (run release-2.3). Both levels are new base layers: the
column's north-edge rails are fed at every strap and cells stand on those rows again, the band
along the M7 strap at x = 78.3 um holds cells again, and the column has five more spare groups
beside the ring node and two above the upper slices.

## Release 3.0 (narrow column, a derivative)

Release 3.0 is a derivative for an accelerator of 20 columns, whose column pitch leaves this block
at most 126.5 um. It is release 2.3's design (the same RTL and netlists, the SRAM clock gates and the
900 MHz grade) laid out afresh at both levels in a narrow outline: 126.468 by 347.76 um, with two
slices of 45.198 by 156.6 um on each side of the 36.072 um spine and a 32.4 um north strip
(doc/plan.rst, Release 3.0). Release 2.3 stays the release of the standard column. `GRADE=900
SPARES=1 LP=1 NARROW=1` picks its folders under `build/g900n`, and `signoff/spm_slice_narrow.toml`
and `signoff/spm_column_narrow.toml` judge it under the locked limits of the derivative.

It is signed off: `make -k release` on a clean checkout of commit `fef8321` ended in **SIGNOFF
PASS** for spm_slice_narrow (31 passed) and spm_column_narrow (32 passed) under the release bars, with
every own check passing and the final layouts equal to those of runs narrow-1, narrow-2 and
release-3.0 bit for bit (run shift-1). In `shift`, `scan_en` is free, so every scan hop is timed,
those into and out of the registers and SRAM clock pins behind clock gates included: sign-off
times 17,853 endpoints of the slice and 29,860 of the column, against 14,438 and 24,236 with
`scan_en` held at 1 (run release-3.0).

| Target | Limit | Slice | Column | Run |
|---|---|---|---|---|
| Width | column at most 126.5 um | 45.198 um (45.214 left by the column) | 126.468 um | narrow-1, narrow-2 |
| Area | column at most 45,650 um2; plan 43,980.5 | 7,078.0 um2 | 43,980.5 um2 | narrow-2 |
| Starting utilization | at most 54% | 53.91% | | narrow-1 |
| Setup at SS, 1.111 ns, with 5% OCV | slack >= 0 | +49.3 ps | +83.9 ps; flat +46.7 ps | narrow-1, narrow-2 |
| Hold at FF | slack >= 0 | +13.1 ps | +12.0 ps; flat +12.3 ps | narrow-1, narrow-2 |
| Shift mode (both clocks at 10 ns), every scan hop timed: setup at SS; hold at SS / FF | slack >= 0 | +5,382.7; +35.4 / +13.1 ps | +494.9; +35.1 / +12.0 ps | shift-1 |
| Flat insertion and skew, SS | 600 ps, 100 ps | window 29.2 ps | 543.4 ps, 55.9 ps | narrow-2 |
| Slice pin budget at SS, all four slices | 209.2 +- 18.5 ps | | 8.7 to 14.3 ps off | narrow-2 |
| Slice in place against alone, SS | own check, 5 ps | | 1.4 to 1.8 ps | narrow-2 |
| Power at TT, sign-off's workload | slice 23.2 mW, column 101.8 mW | 19.40 mW | 89.11 mW | narrow-1, narrow-2 |
| Static IR drop | 0.75% slice, 2.25% top | 0.444% | 1.38% | narrow-1, narrow-2 |
| Hold buffers, SLVT cells | < 10%, <= 28% | 8.15%, 0.27% | 4.3%, 5.1% | narrow-1, narrow-2 |
| Memory and operand tokens a cycle, load to pair | >= 4.0, <= 13 cycles | | 4.000, 4.000, 11 | narrow-2 |

The power figures come from sign-off's workload, the slice bench's, which accesses bank 0 alone;
the column's counts each slice at the slice's figure. At one bank operation every cycle the bound
is about 21.8 mW for the slice and 98.4 mW for the column, as in release 2.3.

What the chip team gets: the outline above; the 770 north pins on every third M5 track (0.144 um
apart) from x = 7.836 to 118.572 um, port 0 at the west, with `clk` and `rst_n` at 63.13 and
63.28 um, listed pin by pin in the hand-off (`spm_column_north_pins.csv`); the slice clock budget
(pin latency 209.2 +- 18.5 ps at SS, window 29.2 ps) and the column's flat insertion of 543.4 ps;
and the bump plan of 21 bumps a rail (doc/integration.rst, Release 3.0). Each slice's root clock
buffer now stands beside its clock pin, and the column drives each slice pin with a BUFx2 beside
it. `make handoff HANDOFF_RELEASE=3.0` builds the views: the hand-off of release 3.0 at commit
`2c40373` holds 46 files (280.3 MB), the north pins' list among them; its `shift` SDCs and
reports time every scan hop, and the column's timing views include the release's own slices
(run shift-1).

The worst flat hold at FF is +12.3 ps, a scan hop in port 0's request queue between two flops on
different leaves of the top's tree, with no logic between them; across a slice boundary the worst
is +18.4 ps. The path behind release 2.3's +3.8 ps, from `scan_in[11]` into `u_slice_2`, now
passes a hold cell at the top and two inverters inside the new slice, about 90 ps against 51 ps,
and is no longer among the worst.

## Release 2.2 (ECO 2: the applied mode at STATUS [7:6])

Release 2.2 is release 2.1 with ECO 2 (doc/plan.rst, ECO 2). Software that writes MODE can now
tell when the core has applied the new mode: STATUS [7:6] read the interleave mode that the core
applies, within 6 `ring_clk` cycles of the apply, and a read during a change shows the old or the
new mode, never a mix of their bits (doc/interface.rst, Applied mode). The sequence for a mode
change is to write MODE and then read STATUS until [7:6] show the mode written (doc/integration.rst,
Release 2.2). STATUS [5:0], MODE, CLEAR and TAGS read as before.

The core keeps a one-hot copy of its mode; each bit crosses through its own two-flop synchronizer,
and the ring node takes a sample only when exactly one bit is set. In the layout this is 49 of
release 2.1's 540 spares at the top, in 22 groups, wired by name (`flow/spm_column/eco2.tcl`) and
routed on M2 to M4. The RTL change is a pair of patches in `eco/` after ECO 1's, which `make
eco-tree ECO_LEVEL=2` applies; `GRADE=900 SPARES=1 ECO_LEVEL=2` on a `make` target picks the ECO's
folders, and `signoff/spm_column_eco2.toml` judges it.

| Figure | Release 2.1 | Release 2.2 | Run |
|---|---|---|---|
| Column setup at SS / hold at FF | +78.3 / +10.3 ps | +78.0 / +10.3 ps | eco-2 |
| Flat setup / hold, budget at all four slices | +58.6 / +10.4 ps | +58.6 / +10.4 ps | eco-2 |
| Slice | +63.6 / +12.8 ps | unchanged layout | spare-1 |
| Crossing, core flop to first stage (bound 1,111 ps) | | slack +864.8 to +900.2 ps | eco-2 |
| Worst path from the mode register, SS | | +158.8 ps | eco-2 |
| Least hold on the new flops, FF | | +14.8 ps | eco-2 |
| Power at TT / IR drop | 127.55 mW / 1.93% | 127.31 mW / 1.93% | eco-2 |
| Cells added, moved, resized, removed | | 0 | eco-2 |
| Nets routed again | | 90 (goal at most 94) | eco-2 |
| GDS layers whose shapes differ from release 2.1's | | M2 to M5, V1 to V4 | eco-2 |

For the chip team, release 2.2 drops into release 2.1's place: the slices, the outline, ports,
pin shapes and order, the supply grid and every base layer are release 2.1's, and the column's
GDS changes in M2 to M5 and V1 to V4 only. The column's netlist, SPEF, Liberty views and SDCs
change; `make handoff HANDOFF_RELEASE=2.2` checks the column's abstract against release 2.1's,
takes the slice's views unchanged, marks the used spares in the column's spare list and lists the
mask layers that differ. The fix's 14 flops are on no scan chain, so the test program needs one
functional pattern (write each mode, read STATUS until [7:6] show it), and even that leaves the
filter's reject and hold paths untested (doc/plan.rst, ECO 2, Production test).

## What is closed and what is open

Closed: sign-off of both levels and of the ECO's column under the release bars, every own check on
each layout (scan shift through all chains, four-state reset, cell mix, utilization, layers,
channel, clock insertion and skew, the clock budget at each slice, flat timing), the hand-off views
of releases 1.0, 1.1 and 2.0 with their own checks (run release-2.0), and the findings of the
reviews of the plan and of the ECO's plan (doc/design_review.rst).

Closed for the 900 MHz grade: **SIGNOFF PASS** of both grade configurations under the release
bars, with frozen tables that passed against release 1.0's slice and release 1.1's column, and the
same own checks on the grade's layouts (run release-2.0, on the layouts of runs grade-900-1 and
grade-900-2). Releases 1.0 and 1.1 still rebuild to the checksums that their records give, at
commit `ed5955d` in run release-2.0 as at commit `6082102` before (run grade-900-2,
flow/README.rst, Speed grades).

Closed for release 2.1: **SIGNOFF PASS** of both release 2.1 configurations under the release
bars, with frozen tables that passed against release 2.0's final DEFs, equivalence with the spares
present, and every own check on release 2.1's layouts: scan shift through all chains, the
four-state reset at 1.111 ns, targets, clocks, the floorplan checks, flat timing with the clock
budget at all four slices, and the spare check (run release-2.1). The hand-off of release 2.1
with its spare lists (run release-2.1). The findings of the spare cell review
(doc/design_review.rst). The bench and the power workload of release 2.1 run at 1.111 ns.

Closed for release 2.2: **SIGNOFF PASS** of `spm_column_eco2` with its frozen table against
release 2.1, the bench's applied-mode assertion and the fault that it catches (a crossing with no
filter), five of seven mutants of the new RTL killed and two argued, and the own checks on the
ECO's layout with the spare check's used list (run eco-2); the ECO 2 review and the three findings
raised on release 2.1 (doc/design_review.rst).

Closed for release 2.3: **SIGNOFF PASS** of `spm_slice_lp` and `spm_column_lp` under the release
bars, with both power goals (19.28 and 88.27 mW against 23.2 and 101.8), frozen tables against
releases 2.1 and 2.2, the faults, and the record (run release-2.3); the trace comparison of all 12
bench runs with release 2.2, the gate clock test and the mutants of the change (20 of 22 killed,
two argued); the four-state column runs ending with exit 0; every own check, flat timing's slice
tolerance included (1.74 to 2.13 ps against 5 ps, with each slice clock pin driven by a BUFx2 beside
it); the north-edge rails, the M7 band and the spare check's distance rule; releases 1.0 to 2.2
rebuilt to their recorded checksums; the hand-off of release 2.3 (47 files, abstract equal to
release 2.2's); the release 2.3 review and the four findings on release 2.2
(doc/design_review.rst).

Closed for release 3.0: **SIGNOFF PASS** of `spm_slice_narrow` and `spm_column_narrow` under the
release bars of the derivative's locked limits, with the width, area and power goals, frozen ports
and pin order against release 2.3, the faults and the record, and `shift` timed with `scan_en`
free at both levels and both corners (run shift-1); the clock checks' count of sinks without a
rising clock edge and of endpoints without a check, none at either level, and their fault with
`scan_en` held at 1 in `shift`, which they fail (`make shift-fault-slice shift-fault-column`);
every own check, the floorplan checks of the narrow outline (each seen to fail on an outline 1 um too wide), flat
timing with the slice tolerance (1.4 to 1.8 ps) and the clock budget at all four slices; releases
1.0 to 2.3 rebuilt to their recorded checksums; the two reviews of the plan, before and after the
first layouts (doc/design_review.rst), and the three findings on release 2.3 (README, Release
2.3 and Release 3.0).

Open:

- Shift mode of releases 1.0 to 2.2: judged and handed off with `scan_en` held at 1, which left
  the scan hops into and out of the registers and SRAM clock pins behind clock gates untimed
  (Targets, above). Their layouts are unchanged; `make signoff-older` judges them with the mended
  constraints, after `RECORD=1`, since each record holds the fewer endpoints timed before. Not
  run. Release 2.3 was judged again with them, in **SIGNOFF PASS** outside the release bars
  (`make signoff-2.3 RECORD=1`, run shift-1); its hand-off was not built again.
- The column's timing views at SS and FF in the hand-offs of releases 2.0 to 2.3, and in release
  3.0's of commit `9f724c2`, were written with release 1.0's slice views, the flow settings'
  default; in release 3.0's views that moved the scan arcs by up to 247 ps and the clock tree path
  by 21 to 53 ps (run shift-1). `make handoff` now names each release's own slice views and checks
  each session's log for them. Those hand-offs were not built again.
- The sustained mode 0 workload's rate counts the tokens of a 1,200-cycle window of steady traffic,
  not the cycles from the first to the last accepted token as the specification defines the rate;
  the mode 3 run counts as the specification does. The column's RTL comment on the in-flight count
  still says that a commit never waits on a pair, which the specification now corrects; the RTL
  file is frozen.
- Release 3.0: the slice's worst setup path, `cfg_clear` into an input queue's clock gate enable,
  keeps +49.3 ps, and the column's, a slice's scan output in `func` under the scan ports' 40%
  budget, +83.9 ps; both met, but thinner than release 2.3's. The north pins and the abutment with
  the processing-element column are checked by the column's own DRC sample only. The power and the
  drop rest on sign-off's workload, which accesses bank 0 alone; the bound at one bank operation a
  cycle (21.8 and 98.4 mW) is computed, not simulated.
- Release 2.3: the slice's root clock buffer stands about 40 um inside its clock pin, so the
  slice's insertion depends on the cell that drives the pin: a column that drives it with a
  stronger cell than a BUFx2 clocks the slice up to about 5 ps early at SS (run power-2, Clock
  budget); release 3.0's slice has its root at the pin. The worst flat hold at FF is +3.8 ps, on a
  column scan input into a slice (cause in Release 2.3 above). A stuck-at 1 on an SRAM gate's
  enable or test enable is covered by no pattern, in release 3.0 as well. Two mutants of the change
  survive, argued (`scripts/change_mutants.py`). The spare plan's ring-node figures after a further
  fix are from a model on release 2.1's placement.
- Release 2.2: the filter's reject and hold paths are covered by no production test pattern, and
  the fix's flops by no scan chain. Two mutants of the new RTL survive, each argued
  (`scripts/eco2_mutants.py`). All ten spare flops by the ring node are used; the nearest unused
  one is about 105 um away, which the spare check's unused-distance rule now shows. Release 2.3
  adds five groups there.
- Release 2.1's half-density blockage along the M7 strap holds no cell at all, fill and taps
  included (doc/design_review.rst, Release 2.1 findings, row 4). Release 2.3 fills it (11.45%
  placed, run power-2); releases 2.1 and 2.2 stay as they are.
- The DRC deck judges a sample of each die's windows (87 of 432 at the top, 36 of 84 in the
  slice), as sign-off always does. Three more draws of release 1.0's slice (seeds 2 to 4) found
  nothing beyond the stock rules. Three more draws of the release 1.1 column (seeds 2 to 4) found
  no violation either (run release-1.1), and release 1.0's column had extra draws only on the
  layout of column-route-2. Three more draws of each of the grade's layouts (seeds 2 to 4, on the
  final DEFs that the release rebuilt) found no violation in the slice or the column, only the
  stock rules' markers (run release-2.0), and so did three more draws of each of release 2.1's
  layouts (run release-2.1). No abutment DRC with the processing-element column was run.
- The column's M9 supply straps end 9 nm past the north and south die edges, and VSS via stacks
  up to M7 reach 27 nm past them (GCut 22 nm), so the abstract's shapes reach up to 27 nm past the
  outline there, in releases 1.0, 1.1 and 2.0. The north edge abuts the processing-element column,
  whose grid must allow for it (doc/integration.rst, Power). The abstract check lists these
  shapes with their reach and fails on any other shape past the outline.
- The drop analysis draws each slice's current at one line of its M6 straps, so the top's drop is
  pessimistic near the slices. The SRAM power includes the views' own figures on top of the
  specification's 1.5 and 2.5 mW (1.69 and 2.82 mW in the 900 MHz grade, scaled by 9/8 with the
  clock), so power and drop are estimates.
- Release 2.0's bench, and with it the power workload, clocks at 1.112 ns, 1 ps over the period
  (runs grade-900-1 and grade-900-2). The bench's time precision, the design description's
  default timescale of 1ns/1ps, rounds the half period of 0.5555 ns to 0.556 ns. Release 2.1's
  design descriptions set 1ns/100fs, so its bench and power workload clock at 1.111 ns. The
  project's four-state reset benches rounded the same way in release 2.0 and now run at 100 fs
  precision.
- Global routing of release 2.0's column left 4 tracks of overflow, which detailed routing
  resolved. Run spare-2 found the cause: the via stacks of the full-height M7 strap at x = 78.3 um
  leave two vertical tracks a gcell where the clock trunk and the spine's wires to the port strips
  cross it. Release 2.1 places at most half the cells along that strap and reaches detailed
  routing with none. Release 2.0 is left as it is.
- The VDD rail of the column's two rows at the north edge reaches the grid at its west end only,
  in every release. Release 2.0's cells there dropped 12.5 mV at the east end, under the slices'
  worst, and releases 2.1 and 2.2 keep all cells but taps and decaps out of those rows (run
  spare-2). Release 2.3 feeds both north-edge rails at every strap and places cells there again
  (0.90 mV at the east end, run power-2); releases 1.0 to 2.2 keep their grids.
- Release 2.1's spares: the spare check does not compare each group's place with its planned
  site. A fix of ECO 1's shape made from the final spares finds 40 of its 41 functions within
  20 um (the fourth buffer by the mode register is 21.9 um away), and would miss setup on the mode
  paths at 900 MHz in any case. ECO 2 (release 2.2) is the first fix made from them.
- Release 2.1's DRC draws show markers of two rules that stock blocks break too, which sign-off
  does not judge: LIG.LISD.S.7 inside the groups' TIELOx1 cells, and GATE.S.1, which comes from
  gate lines that SDFHx1, OA332x1 and other masters draw 1.5 nm short where the next row draws
  nothing; release 2.0 holds the same places, which its draws did not sample (doc/design_review.rst,
  Release 2.1 findings, row 1).
- Mutants: the slice's run catches 30 of 30 and 20 of 20. The column's run catches 26 of 30 and
  18 of 20, above the bars, and six survive. The column's own run reads the design without its
  assertions, and the bench cannot see inside the design, so the assertions that catch the
  slice's survivors cannot act there. Two survivors move a slice's first credit grant earlier,
  which the first configuration commit hides at the column's ports. One reads the tag table in
  idle cycles, which changes no output. Two remove the guard against a write into a full queue.
  Neither queue takes tokens from the column's ports: one is a slice's request ingress queue
  (`u_slice_1.u_request_queue`), fed only by the request crossbar, which sends only against that
  queue's credits, and the other is the pair crossbar's input queue from slice 3
  (`u_pair_xbar.g_input[3]`), fed only by the slice, which sends only against its credits. So no
  token sent at a port can reach either guard, and a bench run at the ports cannot kill them.
  One counts a port queue's four initial credits in
  another order with the same result. The grade's column run catches the same 26 and 18 and
  leaves the same six survivors (run grade-900-2).
- The column's timing views hold the reset and crossing inputs to a full cycle, because the
  timing model leaves out the SDC's bounds of one core period on them.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/sim/` holds own models of the two SRAMs and the clock-gate cell |
| `tb/` | the self-checking top-level testbench; `tb/scan/` and `tb/reset4/` hold the scan shift and four-state reset benches |
| `model/` | the Python reference model and the Murphi models of the ordering rules |
| `doc/` | the specification (`plan.rst`, `interface.rst`), the design review and the integration notes |
| `constraints/` | the SDC of each level, modes `func` and `shift` |
| `flow/` | floorplan, grid, scan, clock tree, routing and check scripts and flow settings |
| `scripts/` | the project's own checks of the targets that sign-off does not measure, and the hand-off scripts |
| `signoff/` | sign-off configurations and the locked limits |
| `tools/` | everything that names the team's synthesis, place-and-route, simulation and equivalence tools; see `tools/README.rst` |
| `runs/` | the table of runs and a record of each run that decided something |

## Building

The project needs the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts
with its ASAP7 platform, OpenROAD, Verilator, KLayout and the tools listed in `tools/README.rst`.
`make model` installs the Debian package `rumur` if it is missing.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, mutants and coverage at both levels, the slice flow through placement with its equivalence and floorplan checks, and the early sign-off runs of both levels. It also runs release 2.3's bench, trace comparison, fault, gate clock test and mutants, and takes release 3.0's slice (the same RTL in the narrow outline) through placement with its equivalence, floorplan and spare checks and runs `--early` on both release 3.0 configurations. Releases 2.0's, 2.1's and 2.3's slices run the same scripts (`make ci-grade` for 2.1) and are no longer in CI. The 900 MHz grade's bench, mutants and coverage run once, in the ECO's configuration, because both judge the same sources (release 1.1's). ECO 2's bench runs on its tree, with the mutants of its new RTL (`make eco2-mutants`) |
| `make signoff` | builds and judges release 3.0 (`signoff-3.0`): both levels from synthesis to GDS beside release 2.3's layouts, which its frozen tables read, then both whole sign-off runs and the own checks. It then rebuilds releases 1.0 to 2.2 to GDS, three build lines side by side, and compares every signed-off layout with its checksum in `runs/layouts.sha256` (`layouts-older`, `layouts-check`). `RECORD=1` writes the figures to `runs/signoff.csv` |
| `make signoff-older` | judges releases 2.2, 1.0, 1.1, 2.0, 2.1 and 2.3 again in that order (`signoff-2.2` to `signoff-2.3` alone), needed only when the sign-off command or the kit changes |
| `make release` | `make signoff` with the release bars (`release-3.0` alone; `release-older` for the older releases) |
| `make handoff` | the hand-off views of both levels of release 1.1 in `build/handoff/1.1`, from the signed-off layouts. `HANDOFF_RELEASE=1.0` builds release 1.0, `HANDOFF_RELEASE=2.0` release 2.0 after release 1.1's hand-off, `HANDOFF_RELEASE=2.1` release 2.1 with its spare lists after release 2.0's, `HANDOFF_RELEASE=2.2` release 2.2 after release 2.1's, with the used spares marked and the GDS layers that differ from release 2.1's listed, `HANDOFF_RELEASE=2.3` release 2.3 after release 2.2's, with the abstract's pins checked against release 2.2's and its supply pins' and obstructions' changes listed, and `HANDOFF_RELEASE=3.0` release 3.0 with the north pins' positions |
| `make model` | the Murphi models, outside CI |

`GRADE=900` runs any flow or check target for the 900 MHz grade, with its build folders under
`build/g900` (tools/README.rst, Make targets), and `GRADE=900 SPARES=1` for release 2.1, under
`build/g900s`. `GRADE=900 SPARES=1 ECO_LEVEL=2` picks release 2.2's ECO 2 tree and layout in the
same folder, `GRADE=900 SPARES=1 LP=1` release 2.3, under `build/g900lp`, and `GRADE=900 SPARES=1
LP=1 NARROW=1` release 3.0, under `build/g900n`. Release 2.3's own tests are `make trace-compare`,
`trace-compare-fault`, `gate-clock-test` and `change-mutants`; they serve release 3.0, whose RTL is
release 2.3's.

`build/` holds everything that is built. It may be a link to a folder elsewhere. A stage is redone
when the content of one of its inputs changes.
