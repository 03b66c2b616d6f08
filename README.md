# Hebe-SIC

Hebe-SIC is the tap-weight adaptation engine of the analog canceller in a
full-duplex RF front end. It receives the transmit reference and the receive
residual on four 8b/10b lanes, captures 1,024 samples of each stream into four
SRAM banks, splits both into 64 subbands with a polyphase filter and a
streaming FFT, updates a normalized LMS estimate of the leakage in each bin,
and fits eight complex tap weights that it loads into the canceller's DAC bank.
It is one flat block in sky130hd at 82 MHz, with about 41,500 standard cells and
seven SRAM macros in a 4:1 strip.

![units of the r17 layout](runs/r17_units.png)

*Run r17's routed layout (4,575 x 1,160 um): standard cells coloured by unit, the seven SRAMs named, the core clock trunks in black.*

## Status

**Not signed off, and not released.** No `make signoff` has completed on the
current flow. r17 ran the flow of commit 640c840 with `make` in a fresh clone
(synthesis to detailed routing with 0 violations), but its first ECO round
held at 3 routing violations and did not finish. r17's routed database before
the ECO was then finished by hand and taken through a whole `signoff run`
(`runs/r17_clean_signoff.rst`); that run judges a layout without antenna
diodes or ECO repairs, so it signs nothing off. Its figures are below.

Closed since r13 (r13 is the last layout through its ECO, `runs/r11_r13_full_pass.rst`):

- npc.2: `and2_0`, which sat at all 15 of r13's spacings, is never used, and
  r17's GDS has no DRC finding;
- the setup miss on the memory read multiplexer (-0.879 ns): register and
  memory reads start their multiplexers from core registers;
- `axi_clk` balance: 0.202 ns behind `core_clk` routed (limit 0.3; r13 0.765 ns early);
- wire model: the global-route estimate is within about 0.1 ns of the
  extracted route (r13: 1.4 ns optimistic), `runs/r14_wire_model.rst`;
- utilization 46.4% on the finished layout, from channels sized to the nets
  that cross them (die 5.31 mm2, from 5.66), `runs/r15_outline_channels.rst`;
- the ECO legalizes around locked cells without falling back to a full legalization.

Open, each in `signoff/pending` with its figure and cause:

- `shift` hold (-2.604 ns) and `scan_clk` port skew (2.317 ns): the lane
  muxes' scan_clk delay cells were sized without the scan_clk wire to the
  lane muxes, and overshoot;
- the RTL comparison: 5 registers differ and 10 have no partner (booth
  multiplier rows), down from 262 without partner;
- the ECO's detailed routing, which held at 3 violations;
- the core clock's insertion, 4.030 ns against 3.5 ns after three trunks
  (`runs/r16_core_trunk.rst`);
- the die, 5.31 mm2 against the 5.08 mm2 goal: one row of SRAMs with the bin
  update's crossings cannot reach it;
- clock slew at tt (170.9 ps against 150 ps on 83 pins).

## Targets

Figures are from r17 (commit 640c840), measured on its routed layout before the
ECO, unless the row says otherwise.

| target | limit | measured | run |
|---|---|---|---|
| iteration, last captured sample to `tap_load` | 5,400 cycles | 4,295 cycles at 3 taps per branch | bench `workload`, r17 sign-off run |
| latency spread over 20 resets | 12.195 ns | 10.79 ns, RTL and final netlist (`runs/latency_results.rst`) | r17 |
| setup, ss, `func` | 0 ns | -0.232 ns before the ECO (r13 after its ECO: -0.879 ns) | r17 |
| hold, `func` | 0 ns | met at every corner | r17 sign-off run |
| hold, `shift` | 0 ns | -2.604 ns at ss, core-to-lane read pointers | r17 sign-off run |
| `core_clk` insertion / skew | 3.5 / 0.7 ns | 4.030 / 0.573 ns | r17 |
| lane trees insertion / skew | 3.0 / 0.5 ns | at most 2.036 / 0.437 ns | r17 |
| `axi_clk` balance to `core_clk` | 0.3 ns | 0.202 ns behind | r17 |
| Gray pointers, launch to first synchronizer flop | 6.0 ns | at most 0.987 ns ss (`runs/gray_bus_report.txt`) | r17 |
| Gray pointer bit-to-bit spread | 2.0 ns | at most 0.233 ns ss | r17 |
| elastic storage to core read register | 10 ns | at most 4.330 ns ss | r17 |
| scan chains, 0011 flush | 8 chains | 8 chains, 7,846 flops, pass on the final netlist | r17 |
| control outputs known after reset | no X | pass on the final netlist | r17 |
| static IR drop per rail | 3% | 0.85% | r17 sign-off run |
| utilization, outline | 46%, 4:1 | 46.4%, core 4,555 x 1,137 um (4.0:1) | r17 |
| die, outline goal | 5.08 mm2 | 5.305 mm2 (4,575 x 1,160 um) | r17 |
| standard cells (estimate) | about 38,000 | 41,508 after synthesis at 3 taps per branch | r17 |

Timing figures that include an SRAM arc rest on the typical-only SRAM model and
are estimates. Runs and their records are in `runs/runs.rst`.

## Release 1.0

Release 1.0 has not been made. It is to be the commit whose clean `make
signoff` gives this README's figures, and no such run has completed. `signoff
run signoff/hebe.toml --release` was run on r17's layout before the ECO, and
its verdict, `SIGNOFF FAIL` (23 passed; rtl, antenna, slack, clocks,
electrical, goals and record failed), is recorded in
`runs/r17_clean_signoff.rst`. No tag is set.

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
