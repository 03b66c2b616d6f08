# Hebe-SIC

Hebe-SIC is the tap-weight adaptation engine of the analog canceller in a
full-duplex RF front end. It receives the transmit reference and the receive
residual on four 8b/10b lanes, captures 1,024 samples of each stream into four
SRAM banks, splits both into 64 subbands with a polyphase filter and a
streaming FFT, updates a normalized LMS estimate of the leakage in each bin,
and fits eight complex tap weights that it loads into the canceller's DAC bank.
It is one flat block in sky130hd at 82 MHz, with about 41,500 standard cells and
seven SRAM macros in a 4:1 strip.

![units of the r13 layout](runs/r13_units.png)

*Run r13's layout (4,726 x 1,198 um): standard cells coloured by unit, the seven SRAMs named, the core clock trunks in black. r17's outline is 4,575 x 1,160 um.*

## Status

**Not signed off.** r13 (commit f6f0cab) was the last layout through a whole
`signoff run`: 22 checks passed and setup, shift-mode hold, slew and
capacitance, the shift-mode port skew, the RTL comparison and 15 npc.2
spacings were open. Each of those was then fixed at its cause, and r17 takes
the fixed flow of commit 640c840 through `make` in a fresh clone. At this
commit r17 has passed synthesis to detailed routing (0 violations) and is in
its ECO stage; its sign-off run has not been made yet, so no figure of r17
below is a sign-off figure. `runs/r17_clean_signoff.rst` records it.

What changed after r13, each judged at placement or global route:

- a wire model fitted to the flow's own extraction, which brings the
  global-route estimate within about 0.1 ns of the extracted route (it was
  1.4 ns optimistic), `runs/r14_wire_model.rst`;
- register and memory reads start their multiplexers from core registers
  (r13's setup miss), one core cycle more on a register read;
- delay cells on the lane muxes' `scan_clk` inputs, which balance the lane
  trees to the core trunk in `shift`;
- `axi_clk` balanced again on the extraction in the ECO;
- registers keep the RTL's names through synthesis, `and2_0` (all 15 npc.2
  spacings), `clkbuf_1`, `clkbuf_2`, `buf_1` and `buf_2` are not used, and
  repair takes a 600 um maximum wire length;
- the ECO legalizes around locked cells with tie cells free, and no longer
  falls back to legalizing every cell;
- each macro channel sized to the nets that cross it: die 5.31 mm2 from
  5.66 mm2 (`runs/r15_outline_channels.rst`).

Known misses: the die (5.31 mm2 against the 5.08 mm2 goal; one row of SRAMs
with the bin update's crossings cannot reach it) and the core clock's
insertion (about 4.0 ns against 3.5 ns on three trunks,
`runs/r16_core_trunk.rst`).

## Targets

| target | limit | measured | run |
|---|---|---|---|
| iteration, last captured sample to `tap_load` | 5,400 cycles | 4,295 cycles at 3 taps per branch | bench `workload`, RTL of b9e5af6 |
| latency spread over 20 resets | 12.195 ns | 10.79 ns | bench `latency`, RTL of b9e5af6 |
| setup, ss, `func` | 0 ns | -0.232 ns on the extracted route before the ECO (r13: -0.879 ns signed off) | r17 |
| hold, `func` | 0 ns | +0.280 ns ss, +0.034 ns ff on the extracted route before the ECO | r17 |
| hold, `shift` | 0 ns | -1.205 ns at ss in r13; lane trees balanced on `scan_clk` since, not yet measured routed | r13 |
| `core_clk` insertion / skew | 3.5 / 0.7 ns | 4.030 / 0.573 ns on the extracted route | r17 |
| lane trees insertion / skew | 3.0 / 0.5 ns | at most 2.036 / 0.437 ns on the extracted route | r17 |
| `axi_clk` balance to `core_clk` | 0.3 ns | 0.202 ns behind, extracted route | r17 |
| Gray pointers, launch to first synchronizer flop | 6.0 ns | at most 0.996 ns ss, 0.313 ns ff | r13 (`runs/gray_bus_report.txt`) |
| Gray pointer bit-to-bit spread | 2.0 ns | at most 0.236 ns ss, 0.081 ns ff | r13 |
| elastic storage to core read register | 10 ns | at most 3.873 ns ss | r13 |
| scan chains, 0011 flush | 8 chains | 8 chains, 7,853 flops, pass on the final netlist | r13 |
| static IR drop per rail | 3% | 0.79% (VPWR) | r13 sign-off run |
| die, outline goal | 5.08 mm2, 4:1 | 5.305 mm2, 4,575 x 1,160 um, core 4.0:1 | r17 floorplan |
| standard cells (estimate) | about 38,000 | 41,508 after synthesis at 3 taps per branch | r17 |

Timing figures that include an SRAM arc rest on the typical-only SRAM model and
are estimates. Runs and their records are in `runs/runs.rst`.

## RTL freeze

The RTL has been frozen since commit b9e5af6. After the freeze declared at
commit 555ac40, two changes were made, each with r13's timing report as its
reason: register reads start the read multiplexer from a core register, one
cycle later than before, and the memory read multiplexer is selected by a core
register that holds the accepted request's region. The bench passes on it;
coverage and mutants run again in r17's sign-off run.

| figure | value | source |
|---|---|---|
| standard cells after synthesis | 41,508 cells | synthesis report, r17 |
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
