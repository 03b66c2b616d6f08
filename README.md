# Hebe-SIC

Hebe-SIC is the tap-weight adaptation engine of the analog canceller in a
full-duplex RF front end. It receives the transmit reference and the receive
residual on four 8b/10b lanes, captures 1,024 samples of each stream into four
SRAM banks, splits both into 64 subbands with a polyphase filter and a
streaming FFT, updates a normalized LMS estimate of the leakage in each bin,
and fits eight complex tap weights that it loads into the canceller's DAC bank.
It is one flat block in sky130hd at 82 MHz, with about 41,500 standard cells and
seven SRAM macros in a 4:1 strip.

![units of the r20 layout](runs/r20_units.png)

*Run r20's finished layout (4,575 x 1,160 um): standard cells coloured by unit, the seven SRAMs named, the core clock trunks in black.*

## Status

**Not signed off, and not released.** r20 is the run of record: `make
signoff` in a fresh clone of commit 0e27c2a, end to end without a stop
(`runs/r20_clean_signoff.rst`). Its verdict is `SIGNOFF FAIL` with 26 checks
passed, `slack` and `electrical` failed and `goals` open. `runs/signoff.csv`
holds its figures.

Closed in r20 (each was open after r17):

- the RTL comparison: synthesis keeps every RTL register, and `rtl` passes;
- antennas: diodes and layer jumpers go in on the global routes, and no net
  breaks the ratio;
- the ECO's routing: both rounds finish (the first routes every wire again);
- clock slew at tt and the `shift` port skew (`clocks` passes);
- setup at the SRAM read data (r17 -0.232 ns): the read data registers are
  placed in front of their macros' `dout` pins.

Open, each in `signoff/pending` with its figure and cause:

- setup -0.180 ns at ss on the bin update's `denominator` register, after the
  first ECO round's full routing;
- `shift` hold -0.286 ns at ss on lane-to-core synchronizer inputs: the lane
  delay cells meet one direction or the other, and hold repair in `shift` is
  not in the flow;
- 36 slew misses at ss (0.844 ns against 0.75), the north clock spine among
  them;
- the core clock's insertion, 4.556 ns against 3.5 ns (`scripts/clock_report.tcl`);
- the die, 5.31 mm2 against the 5.08 mm2 goal: one row of SRAMs with the bin
  update's crossings cannot reach it.

## Targets

Figures are from r20 (commit 0e27c2a), its sign-off run and own checks on the
final layout, unless the row says otherwise.

| target | limit | measured | run |
|---|---|---|---|
| iteration, last captured sample to `tap_load` | 5,400 cycles | 4,295 cycles at 3 taps per branch | bench `workload`, r20 |
| latency spread over 20 resets | 12.195 ns | 10.79 ns, RTL and final netlist (`runs/latency_results.rst`) | r20 |
| setup, ss, `func` | 0 ns | -0.180 ns, 19 endpoints | r20 |
| hold, `func` | 0 ns | met at every corner (0.053 ns at ff) | r20 |
| hold, `shift` | 0 ns | -0.286 ns at ss, lane-to-core synchronizer inputs | r20 |
| `core_clk` insertion / skew | 3.5 / 0.7 ns | 4.556 / 0.637 ns | r20 |
| lane trees insertion / skew | 3.0 / 0.5 ns | at most 2.051 / 0.373 ns | r20 |
| `axi_clk` balance to `core_clk` | 0.3 ns | 0.247 ns ahead | r20 |
| Gray pointers, launch to first synchronizer flop | 6.0 ns | at most 0.985 ns ss (`runs/gray_bus_report.txt`) | r20 |
| Gray pointer bit-to-bit spread | 2.0 ns | at most 0.219 ns ss | r20 |
| elastic storage to core read register | 10 ns | at most 3.521 ns ss | r20 |
| scan chains, 0011 flush | 8 chains | 8 chains, 7,894 flops, pass on the final netlist | r20 |
| control outputs known after reset | no X | pass on the final netlist | r20 |
| static IR drop per rail | 3% | 0.85% | r20 sign-off run |
| utilization, outline | 46%, 4:1 | 47.1%, core 4,554 x 1,137 um (4.0:1) | r20 |
| die, outline goal | 5.08 mm2 | 5.305 mm2 (4,575 x 1,160 um) | r20 |
| standard cells (estimate) | about 38,000 | 41,701 after synthesis at 3 taps per branch | r20 |

Timing figures that include an SRAM arc rest on the typical-only SRAM model and
are estimates. Runs and their records are in `runs/runs.rst`.

## Release 1.0

Release 1.0 has not been made. It is to be the commit whose clean `make
signoff` gives `SIGNOFF PASS`, and r20's gave `SIGNOFF FAIL`. No tag is set.
The hand-off views (`make handoff`) were built from r20's final database, and
the integration notes give their figures with r20's misses.

## RTL freeze

The RTL has been frozen since commit b9e5af6. After the freeze declared at
commit 555ac40, two changes were made, each with r13's timing report as its
reason: register reads start the read multiplexer from a core register, one
cycle later than before, and the memory read multiplexer is selected by a core
register that holds the accepted request's region. The bench, coverage and
mutants pass on it in r20's sign-off run.

| figure | value | source |
|---|---|---|
| standard cells after synthesis | 41,701 cells | synthesis report, r20 |
| standard cells as placed (scan flops and taps in, before repair) | 427,954 um2 | floorplan report, r17 |
| macros | 1,804,117 um2 | seven SRAMs |
| core at 46% utilization and 4:1, from the placed cells | 4,457 x 1,114 um (4.97 mm2); die 4,477 x 1,134 um (5.08 mm2) | floorplan report |
| core and die as built | core 4,555 x 1,140 um, die 4,575 x 1,160 um (5.305 mm2) | the macro row with its channels sets the width (r15) |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `hebe.sv` is the top |
| `model/` | bit-exact Python reference model and the case generator |
| `tb/` | self-checking top-level testbench |
| `tests/cases/` | generated stimulus, matrix, settings and expected taps |
| `constraints/` | one SDC per mode (`func`, `shift`) |
| `flow/` | OpenROAD and Yosys stages, with Python on OpenDB |
| `scripts/` | the project's own checks (what `signoff` does not measure) |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and records |

## Tools

The project needs the `signoff` command (the sign-off tool of this design
environment), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog,
KLayout with its Python module, Python 3 and the sky130A PDK with
`sky130_fd_sc_hd` and `sky130_sram_macros` under `$PDK_ROOT`. Only a
`SIGNOFF PASS` from `signoff run signoff/hebe.toml` signs the design off.

## Commands

| command | does |
|---|---|
| `make ci` | the test command: bench, coverage, mutants, model and case checks, four-state run, flow through placement, floorplan check, `signoff --early` |
| `make bench` | the testbench under `signoff` |
| `make bench-taps4` | the testbench at the other accepted `TAPS_PER_BRANCH` |
| `make place` | synthesis, floorplan, power grid, scan and placement |
| `make congestion` | the placement's routing-demand report and picture (with the global route's overflow once it has run) |
| `make route` | clock trees, global and detailed routing |
| `make eco` | two ECO rounds on the routed database's extraction, with the antenna diodes |
| `make finish` | fill, final database, netlist, extraction and GDS |
| `make own-checks` | the project's own checks on the final layout: clock, Gray-bus and release-path reports, floorplan, scan flush, four-state run |
| `make signoff` | every stage as its keys demand, the whole `signoff run signoff/hebe.toml`, then `make own-checks` (the stages of r12 and r13 took about two and a half hours from synthesis to the end of the sign-off run) |
| `make handoff` | the hand-off views from the final database into `build/handoff` (GDS, abstract LEF, netlists, SPEF at three RC corners, self-contained SDC per mode and corner, timing models), each checked |
| `make gray-bus-report` | `runs/gray_bus_report.txt` from the final layout at ss and ff |
| `make latency-table` | `runs/latency_results.rst`, the bench's 20-reset latency run on the RTL and on the final netlist |
| `make unit-image` | the layout picture with the units in colour |
| `make model` | the model's self-check and the iteration budget |

`build/` holds every result and is not committed. Each stage saves its
database and reruns only when the content of its inputs changes.
