# Scratchpad column

`spm_column` is the tagged-token scratchpad column of a dataflow accelerator, in ASAP7 at 800 MHz.
The processing-element column above it sends load, store and operand tokens through four
valid/credit ports. A load reads a 32-bit word of the 16 KiB scratchpad, its result meets a waiting
operand with the same tag in a tag-match table, and the pair goes back to the column as one 76-bit
token. Four copies of one hardened bank slice (`spm_slice`: four 256x32 SRAM banks, a 128x64
two-port tag table and a 32-entry disambiguation queue) sit around a spine that holds four 4x4
token crossbars, the port queues and an 8-bit configuration ring on its own clock.

<img src="runs/column-route-2.png" width="240" alt="Routed column: four slices around the spine, north strip at the top">

Both levels ended their whole sign-off runs in **SIGNOFF PASS** (run column-route-2), and the
project's own checks pass on the same layouts. `make signoff` on a clean checkout of commit
`91daa57` rebuilt both levels from RTL to GDS and ended the same way in 30 minutes. The RTL is frozen at commit `33f2d5f`: from here on
an RTL change needs a reason from a report, a review or a failing test, named in its commit
message.

## Targets

Each measured figure names the run record in `runs/` that made it. Paths through an SRAM rest on the
kit's typical-only SRAM views, derated by 10%, so they are estimates.

| Target | Limit | Slice | Column | Run |
|---|---|---|---|---|
| Setup at SS (0.63 V, 100 C), 5% OCV, 40 ps uncertainty | slack >= 0 at 1.25 ns | +139.6 ps | +78.8 ps; flat +72.4 ps | slice-route-1, column-route-2 |
| Hold at SS and FF, 10 ps uncertainty | slack >= 0 | +38.5 / +10.8 ps | +37.0 / +10.4 ps; flat +17.5 / +7.0 ps | slice-route-1, column-route-2 |
| Shift mode (both clocks at 100 MHz), setup at SS | slack >= 0 | +5,389.6 ps | +682.8 ps | slice-route-1, column-route-2 |
| Ring clock 100 MHz, asynchronous | crossings bounded at 1.25 ns | | constrained and passing | column-route-2 |
| Insertion from the block pin, flat | <= 600 ps | 207 ps at the slice pin | 463.7 ps | column-route-2 |
| Skew over core flops and SRAM clock pins, flat | <= 100 ps | 34 ps window inside | 61.0 ps | column-route-2 |
| Hold buffers | < 10% of cell area | 6.8% | 4.9% | slice-route-1, column-route-2 |
| SLVT cells | <= 28% | 0.1% | 3.4% | slice-route-1, column-route-2 |
| Starting utilization, partition | 54% | 54.8% | | trial-1 |
| Plain channels between partitions | <= 10 um | | 2.17 um | column-route-2 |
| Routing layers | slice M1-M6, top M1-M7 | M6 | M7 | slice-route-1, column-route-2 |
| Static IR drop per rail | 0.75% slice, 2.25% top | 0.48% | 1.72% | slice-route-1, column-route-2 |
| Memory tokens a cycle, spread workload | >= 4.0 | | 4.000 | bench, workload run |
| Operand tokens a cycle, spread workload | >= 4.0 | | 4.000 | bench, workload run |
| Uncontended load to pair | <= 13 cycles | | 11 | bench, latency run |
| Synthesized cells | <= 1.5 x 44,000 slice, 26,000 top | 10,975 | 15,630 | slice-route-1, column-route-2 |

The column as placed holds 4 x 14,202 + 27,392 = 84,200 cells and 20 SRAMs, against the statement
of work's estimate of about 101,000. The slice stays well under its planned 22,000 cells with the
disambiguation queue at its upper bound of 32 entries, and the top's own logic is 20% over its
planned 13,000. Nothing was added or cut to meet the estimate.

Two rates are measured without a limit: with 10% of results ahead of their operands the column
takes 3.98 memory and 3.27 operand tokens a cycle, and with uniformly random destinations 2.46 and
2.36, the head-of-line blocking of first-in first-out input queues.

## What is open

- The DRC deck judges a sample of each die's windows (87 of 432 at the top, 36 of 84 in the
  slice), as sign-off always does.
- The drop analysis draws each slice's current at one line of its M6 straps, so the top's 1.72% is
  pessimistic near the slices. The slice's power includes the SRAM views' own figures on top of the
  specification's 1.5 and 2.5 mW.
- Nine mutants survive across both levels, above the bars (slice 28 of 30 and 19 of 20, column
  26 of 30 and 18 of 20), and no port can show any of them. Three move a receiver's first credit
  grant earlier, which the first configuration commit hides. Two remove the guard against a write
  into a full queue, which the credit protocol never makes. One needs a tag entry holding both
  halves, which never happens after reset. One adds unused tag-table reads, one counts a port
  queue's four initial credits in another order, and one acts only in the cycle a slice enters
  reset.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/sim/` holds own models of the two SRAMs and the clock-gate cell |
| `tb/` | the self-checking top-level testbench; `tb/scan/` and `tb/reset4/` hold the scan shift and four-state reset benches |
| `model/` | the Python reference model and the Murphi models of the ordering rules |
| `doc/` | the specification (`plan.rst`, `interface.rst`), the design review and the integration notes |
| `constraints/` | the SDC of each level, modes `func` and `shift` |
| `flow/` | floorplan, grid, scan, clock tree, routing and check scripts and flow settings |
| `scripts/` | the project's own checks of the targets that sign-off does not measure |
| `signoff/` | sign-off configurations and the locked limits |
| `tools/` | everything that names the team's synthesis, place-and-route, simulation and equivalence tools; see `tools/README.rst` |
| `runs/` | the table of runs and a record of each run that decided something |

## Building

The project needs the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts
with its ASAP7 platform, OpenROAD, Verilator and the tools listed in `tools/README.rst`. `make model`
installs the Debian package `rumur` if it is missing.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, mutants and coverage at both levels, the slice flow through placement with its equivalence and floorplan checks, and the early sign-off runs of both levels |
| `make signoff` | each level from synthesis to GDS, then its whole sign-off run and the own checks |
| `make handoff` | collects GDS, netlist, SPEF, SDC and the slice's LEF and Liberty views in `build/handoff` |
| `make model` | the Murphi models, outside CI |

`build/` holds everything that is built. It may be a link to a folder elsewhere.
