# Hebe-SIC

Hebe-SIC is the tap-weight adaptation engine of the analog canceller in a
full-duplex RF front end. It receives the transmit reference and the receive
residual on four 8b/10b lanes, captures 1,024 samples of each stream into four
SRAM banks, splits both into 64 subbands with a polyphase filter and a
streaming FFT, updates a normalized LMS estimate of the leakage in each bin,
and fits eight complex tap weights that it loads into the canceller's DAC bank.
It is one flat block in sky130hd at 82 MHz, with about 41,500 standard cells and
seven SRAM macros in a 4:1 strip.

![routed design](runs/r13_routed.png)

*Run r13: the routed design, the seven SRAMs in one row with 40 um channels, lane groups under their PHYs on the south edge.*

**Status: not signed off.** The current RTL has been taken through the whole
flow (scan, designed clock trunks, routing on met1 to met4, two ECO rounds,
fill and GDS) and a whole `signoff run` has completed on the routed GDS in
both modes (`func`, `shift`) at every corner (run r13). 22 checks pass,
among them bench, equivalence with the synthesized netlist, gate-level
simulation, coverage, mutants, structure, crossings, placement, routing,
antenna, LVS, parasitics, power, IR and the constraint checks. It ended in
`SIGNOFF FAIL` because `signoff/pending` still held an antenna row that r13
no longer needed; that row is removed, and the open items are: setup
(-0.879 ns at ss on 9 endpoints), hold in `shift` (-1.205 ns on lane-to-core
synchronizer inputs), slew and capacitance (740 pins at ss, led by nets that
the antenna diodes load), the shift-mode port skew of `scan_clk` (1.505 ns
against 1.5), the RTL comparison (registers that synthesis renamed) and 15
npc.2 spacings in the GDS. The core clock misses its insertion cap routed
(4.100 ns against 3.5) and `axi_clk` arrives 0.765 ns before it (limit 0.3).
Utilization is 42.9% against 46%, because the channels that routing needs
make the macro row wider than the 46% strip. Every miss stands in
`signoff/pending` with its figure. r13's run was made in a copy of the
checkout beside it, where `lock` had no locked limits to compare and was not
applicable; in the run on r12 from the checkout, `lock` passed. The RTL is
frozen (below).

## RTL freeze

The RTL is frozen at this commit; it has not changed since commit 555ac40,
and r06 to r13 were all built from it. After freeze an RTL change needs a
reason from a report, a review finding or a failing test.

| figure | value | source |
|---|---|---|
| standard cells after synthesis | 41,509 cells, 378,817 um2 | `signoff` size figure and the synthesis report, r13 |
| standard cells as placed (scan flops and taps in, before repair) | 428,602 um2 | floorplan report, r13 |
| standard cells in the final layout (fill left out) | 506,879 um2 | `signoff` figure cell_area_um2, r13 |
| macros | 1,804,117 um2 | seven SRAMs |
| core at 46% utilization and 4:1, from the placed cells | 4,457 x 1,114 um (4.97 mm2); die 4,477 x 1,134 um (5.08 mm2) | floorplan report |
| core and die as built | core 4,706 x 1,178 um, die 4,726 x 1,198 um (5.66 mm2) | the macro row with 40 um channels sets the width (runs r08 to r10) |

## Targets

Figures are from commit f6f0cab unless the run says otherwise (r13 is its layout).

| target | limit | measured | run |
|---|---|---|---|
| iteration, last captured sample to `tap_load` | 5,400 cycles | 4,295 cycles at 3 taps per branch, 4,039 at 4 | bench `workload`, r13 sign-off run |
| latency spread over 20 resets | 12.195 ns | 10.79 ns | bench `latency`, r13 sign-off run |
| setup, ss, `func` | 0 ns | -0.879 ns routed (9 endpoints, AXI address decode to the register read mux) | r13 |
| hold, `func`, every corner | 0 ns | met (+0.172 ns ss, +0.043 ns ff in the flow's extraction) | r13 |
| hold, `shift` | 0 ns | -1.205 ns at ss, lane registers into core synchronizers on `scan_clk` | r13 |
| `core_clk` insertion / skew | 3.5 / 0.7 ns | 4.100 / 0.555 ns routed; 3.274 / 0.453 ns at CTS | r13; r12 |
| lane trees insertion / skew | 3.0 / 0.5 ns | at most 2.011 / 0.400 ns routed | r13 |
| `axi_clk` balance to `core_clk` | 0.3 ns | 0.765 ns early routed; 0.125 ns at CTS | r13; r12 |
| Gray pointers, launch to first synchronizer flop | 6.0 ns | at most 0.996 ns routed | r13 |
| Gray pointer bit-to-bit spread | 2.0 ns | at most 0.236 ns routed | r13 |
| elastic storage to core read register | 10 ns | at most 3.873 ns routed | r13 |
| deskew release in one core cycle | 0 ns slack | +3.356 ns routed | r13 |
| scan chains, 0011 flush | 8 chains | 8 chains, 7,853 flops, pass on the final netlist | r13 |
| control outputs known after reset | no X | pass on the final netlist | r13 |
| static IR drop per rail | 3% | passed in `signoff` | r13 |
| utilization, outline | 46%, 4:1 | 42.9%, 4,706 x 1,175 um core (4.0:1); the macro row sets the width | r13 |
| standard cells (estimate) | about 38,000 | 41,509 after synthesis at 3 taps per branch | r13 sign-off run |

Timing figures that include an SRAM arc rest on the typical-only SRAM model and
are estimates. Runs and their records are in `runs/runs.rst`.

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
