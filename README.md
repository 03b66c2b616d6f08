# Hebe-SIC

Hebe-SIC is the tap-weight adaptation engine of the analog canceller in a
full-duplex RF front end. It receives the transmit reference and the receive
residual on four 8b/10b lanes, captures 1,024 samples of each stream into four
SRAM banks, splits both into 64 subbands with a polyphase filter and a
streaming FFT, updates a normalized LMS estimate of the leakage in each bin,
and fits eight complex tap weights that it loads into the canceller's DAC bank.
It is one flat block in sky130hd at 82 MHz, with about 42,000 standard cells and
seven SRAM macros in a 4:1 strip.

![placed design](runs/r04_placed.png)

*Run r04: the placed design, macros in one row, lane groups under their PHYs on the south edge.*

**Status: not signed off.** The RTL passes its bench, coverage and mutant
checks, and the design places with setup and hold met at ss and ff (r04).
A first routed pass (r05) was built from an older netlist and shows that the
10.9 um channels between the SRAMs cannot carry their pins and the nets that
cross the macro row, so routing, timing after extraction and the routed clock
tree all miss. The current RTL reaches global route with the clock caps met at
the clock tree stage but 2,194 overflowing edges, most of them on met2 under
the SRAMs' pin edges (r06). Every miss of the whole `signoff` run stands in
`signoff/pending`, and the whole run ends in `SIGNOFF OPEN`. RTL freeze is not declared yet.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| iteration, last captured sample to `tap_load` | 5,400 cycles | 4,295 cycles at 3 taps per branch, 4,039 at 4 | bench `workload`, commit 555ac40 |
| latency spread over 20 resets | 12.195 ns | 10.79 ns | bench `latency`, commit 555ac40 |
| setup, ss, `func` | 0 ns | +0.003 ns placed; -1.519 ns routed (older netlist) | r04; r05 |
| hold, ff | 0 ns | +0.084 ns placed; -0.081 ns routed | r04; r05 |
| `core_clk` insertion / skew | 3.5 / 0.7 ns | 3.208 / 0.449 ns at CTS; 4.029 / 0.744 ns routed (older netlist) | r06; r05 |
| lane trees insertion / skew | 3.0 / 0.5 ns | at most 2.062 / 0.389 ns routed | r05 |
| `axi_clk` balance to `core_clk` | 0.3 ns | 0.091 ns at CTS; 0.663 ns routed (older netlist) | r06; r05 |
| Gray pointers, launch to first synchronizer flop | 6.0 ns | 0.98 ns routed; 4.31 ns placed with ideal clocks | r05; r04 |
| Gray pointer bit-to-bit spread | 2.0 ns | 0.184 ns routed | r05 |
| elastic storage to core read register | 10 ns | 3.96 ns routed | r05 |
| deskew release in one core cycle | 0 ns slack | +3.61 ns routed; +0.59 ns placed | r05; r04 |
| static IR drop per rail | 3% | passed in `signoff` | r05 |
| utilization, outline | 46%, 4:1 | 45.7%, 4,476 x 1,121 um core; the macro row sets the width | r04 |
| standard cells (estimate) | about 38,000 | 42,661 after the first synthesis at 3 taps per branch (43,925 at 4), so 3 is built | first synthesis |

Timing figures that include an SRAM arc rest on the typical-only SRAM model and
are estimates. The routed figures of r05 come from a layout of an older
netlist at 4 taps per branch and stand only as a first measurement.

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
| `make finish` | clock trees, routing, fill and GDS (`make backend-checks` runs the project's clock, Gray-bus and release-path reports) |
| `signoff run signoff/hebe.toml` | the whole sign-off, in the background (it takes about 20 minutes and more) |
| `make model` | the model's self-check and the iteration budget |

`build/` holds every result and is not committed.
