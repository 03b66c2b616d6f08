# Hebe-SIC

Hebe-SIC is the tap-weight adaptation engine of the analog canceller in a
full-duplex RF front end. It receives the transmit reference and the receive
residual on four 8b/10b lanes, captures 1,024 samples of each stream into four
SRAM banks, splits both into 64 subbands with a polyphase filter and a
streaming FFT, updates a normalized LMS estimate of the leakage in each bin,
and fits eight complex tap weights that it loads into the canceller's DAC bank.
It is one flat block in sky130hd at 82 MHz, with about 42,000 standard cells and
seven SRAM macros in a 4:1 strip.

![placed design](runs/r02_placed.png)

**Status: not signed off.** The design is placed; clock trees, routing and a
whole sign-off run are in progress. Open items stand in `signoff/pending`.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| iteration, last captured sample to `tap_load` | 5,400 cycles | 4,295 cycles (3 taps per branch), 4,039 (4) | bench `workload`, commit with this README |
| lane-to-snapshot latency spread over 20 resets | 12.195 ns | 10.79 ns | bench `latency` |
| setup at ss, `func`, placed | 0 ns | -1.458 ns | r02 |
| hold at ff, placed | 0 ns | +0.073 ns | r02 |
| Gray pointers, launch to first synchronizer flop | 6.0 ns | 4.32 ns, global placement, ideal clocks | `scripts/gray_report.tcl` on r02 |
| Gray pointer bit-to-bit spread | 2.0 ns | 0.19 ns | same |
| elastic storage to core read register | 10 ns | 5.39 ns | same |
| deskew release in one core cycle | 0 ns slack | +0.65 ns | `scripts/release_path.tcl` on r02 |
| `core_clk` insertion / skew | 3.5 / 0.7 ns | not yet measured on a built tree | |
| lane tree insertion / skew | 3.0 / 0.5 ns | not yet measured on a built tree | |
| static IR drop per rail | 3% | not yet run | |
| utilization, outline | 46%, 4:1 | 46.6%, 4,476 x 1,121 um core (the macro row sets the width) | r01 |
| standard cells (estimate) | about 38,000 | 42,661 after synthesis | first synthesis |

Timing figures that include an SRAM arc rest on the typical-only SRAM model and
are estimates.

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
| `make ci` | the test command: bench, coverage, mutants, model and case checks, four-state run, flow through global placement, floorplan check, `signoff --early` |
| `make bench` | the testbench under `signoff` |
| `make bench-taps4` | the testbench at the other accepted `TAPS_PER_BRANCH` |
| `make place` | synthesis, floorplan, power grid, scan and placement |
| `make model` | the model's self-check and the iteration budget |

`build/` holds every result and is not committed.
