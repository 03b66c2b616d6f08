# Hebe-SIC

Hebe-SIC is the tap-weight adaptation engine of the analog canceller in a
full-duplex RF front end. It receives the transmit reference and the receive
residual on four 8b/10b lanes, captures 1,024 samples of each stream into four
SRAM banks, splits both into 64 subbands with a polyphase filter and a
streaming FFT, updates a normalized LMS estimate of the leakage in each bin,
and fits eight complex tap weights that it loads into the canceller's DAC bank.
It is one flat block in sky130hd at 82 MHz, with about 41,760 standard cells and
seven SRAM macros in a 4:1 strip.

![units of the r31 layout](runs/r31_units.png)

*Run r31's finished layout (4,575 x 1,160 um): standard cells coloured by unit, the seven SRAMs named, the core clock trunks, spines and taps in black.*

## Status

**Not signed off.** r31 is the run of record: the flow of commit 372c034
from the clock tree on, after r30's stages of 8c1fded, whose keys are the
same, then `make signoff` (`runs/r31_antenna_diodes.rst`). Its verdict is
`SIGNOFF OPEN` with 27 checks passed, none failed, `goals` open under its
pending row and `lock` not applicable in the build's checkout; `--only lock`
passed in the project's checkout. `runs/signoff.csv` holds its figures. Every
own check passes, among them `clock_report` with `core_clk` at 3.107 ns of
insertion and 0.619 ns of skew, routed and extracted at ss, against the chip's
3.5 ns and 0.7 ns caps, and `antenna_gds`, which finds no gate over the
antenna limit on the GDS with the SRAMs' own metal and gates.

The flow now judges an antenna diode by its diffusion alone: the kit's cell
LEF also gives the diode's pin a gate area, which made each diode seem to
lower the ratio, and r30 (the layout of 8c1fded) had three gates over the
limit on its GDS while the sign-off check passed (Hebe-SIC specification,
Antennas).

Open, in `signoff/pending`: the die, 5.31 mm2 against the 5.08 mm2 goal (one
row of SRAMs with the bin update's crossings cannot reach it after three
outline attempts).

Since release 1.1 (r26, below), the AXI slave keeps its ready outputs low from
three core cycles after `core_rst_n` falls, for a pulse of any width and
phase, and serves a transfer accepted after the fall once the core runs again
(RTL freeze, below). The locked limits plan 38,000 cells, so the `size` check
allows 57,000. The ECO gives a register that the tree builder hung on a branch
net of a lane or AXI tree a leaf buffer of its own, and puts a repeater on a
long route whose driver no size mends; r27, the first layout of the new RTL,
had failed on one of each (`runs/r29_clean_signoff.rst`).

## Targets

Figures are from r31 (the flow of commit 372c034), its sign-off run and own
checks on the final layout, unless the row says otherwise.

| target | limit | measured | run |
|---|---|---|---|
| iteration, last captured sample to `tap_load` | 5,400 cycles | 4,294 cycles at 3 taps per branch | bench `workload`, r31 |
| latency spread over 20 resets | 12.195 ns | 10.792 ns, RTL and final netlist (`runs/latency_results.rst`) | r31 |
| AXI ready after `core_rst_n` falls | low from 3 core cycles | met on 48 pulses of 1 ns to 16 core cycles in each of two bench runs, every answer as the interface states | bench `reset_core`, seeds 1 and 5 |
| setup, `func` | 0 ns | +0.231 ns at ss (bin update), +4.416 ns at tt | r31 |
| hold, `func` | 0 ns | +0.080 ns at ff, +0.180 ns at ss | r31 |
| hold, `shift` | 0 ns | +0.064 ns at ff, +0.351 ns at ss | r31 |
| `core_clk` insertion / skew | 3.5 / 0.7 ns | 3.107 / 0.619 ns | r31 |
| lane trees insertion / skew | 3.0 / 0.5 ns | at most 2.035 / 0.107 ns | r31 |
| `axi_clk` balance to `core_clk` | 0.3 ns | 0.036 ns ahead | r31 |
| clock pin slew at tt | 150 ps | 136.4 ps | r31 sign-off run |
| Gray pointers, launch to first synchronizer flop | 6.0 ns | at most 1.959 ns ss (`runs/gray_bus_report.txt`) | r31 |
| Gray pointer bit-to-bit spread | 2.0 ns | at most 0.245 ns ss | r31 |
| elastic storage to core read register | 10 ns | at most 3.604 ns ss | r31 |
| slew, capacitance, fanout | 0.75 ns and the Liberty limits | no pin over; worst slew 0.634 ns at an SRAM address pin (ss), worst capacitance 14.2 fF against 27.6 (tt) | r31 sign-off run |
| antenna ratios | the PDK's | no net over in the sign-off check; no gate over on the GDS, SRAMs' own metal and gates included (`scripts/antenna_gds.py`) | r31 sign-off run and own checks |
| scan chains, 0011 flush | 8 chains | 8 chains of 987, 7,896 flops, pass on the final netlist | r31 |
| control outputs known after reset | no X | pass on the final netlist | r31 |
| static IR drop per rail | 3% | 0.85% (VGND), 0.54% (VPWR) | r31 sign-off run |
| utilization, outline | 46%, 4:1 | 47.1%, core 4,554 x 1,137 um (4.0:1) | r31 |
| die, outline goal | 5.08 mm2 | 5.305 mm2 (4,575 x 1,160 um) (**miss**) | r31 |
| standard cells | 38,000 planned; the `size` check allows 1.5 times, 57,000 | 41,580 as the `size` check counts them (buffers and ties aside), 41,759 after synthesis, at 3 taps per branch | r31 sign-off run |

Timing figures that include an SRAM arc rest on the typical-only SRAM model and
are estimates. Runs and their records are in `runs/runs.rst`.

## Release 1.0

Release 1.0 is commit 41de5d1, the commit whose clean `make signoff` (r22)
gave the figures of `runs/r22_clean_signoff.rst`. It is **not signed off**: r22's verdict is `SIGNOFF
OPEN`, not `SIGNOFF PASS`. The misses that stand:

- die area 5,305,443 um2 against the 5,080,000 um2 goal. Cause: the macro row
  with the channels that the bin update's crossings need sets the width; three
  attempts (channel widths, channels sized to measured crossings, macro
  reorder) reached 5.305 mm2 at best.
- `core_clk` insertion 4.404 ns against the 3.5 ns cap (skew 0.554 ns meets
  0.7). Cause: about 4.5 mm of trunk and spine at ss through the macro row;
  three trunk designs missed by 0.53 to 1.06 ns routed (0.904 ns in r22), and
  the trunk's repeaters are needed for its slew.

`signoff run signoff/hebe.toml --release` on the final layout gave `SIGNOFF
FAIL` with 29 passed and `goals` failed: there the die-area goal, open under
its pending row in the normal run, counts as a failure (`runs/r22_clean_signoff.rst`). Tags are not kept, so no `v1.0` tag is set.
The hand-off views (`make handoff`) and the integration notes
(`doc/integration.rst`) are from this layout.

## Release 1.1

Release 1.1 is commit 0980fcb, the commit whose clean `make signoff` (r26)
gave the figures above (`runs/r26_clean_signoff.rst`). It is **not signed
off**: r26's verdict is `SIGNOFF OPEN`, not `SIGNOFF PASS`, with only the
die-area goal open (5.305 mm2 against 5.08 mm2). It brings the core clock
within the chip's 3.5 ns insertion budget: 3.104 ns at ss with 0.641 ns of
skew, on the inverter-repeated tree of `runs/r23_core_tree.rst` (release 1.0:
4.404 ns).

An earlier candidate, commit aead571 (r23), met the budget too but failed
three checks that release 1.0 passed: clock pin slew at tt (159.87 ps),
capacitance on `u_refbins.macro/dout0[2]` (40.9 fF) and one met1 antenna
ratio (414). Its `--release` run gave `SIGNOFF FAIL` with 25 passed. Commits
b5076f1 to eebf2bc mend those and the ECO's own slew misses of r24 and r25.

`signoff run signoff/hebe.toml --release` on r26's final layout, in its
clone at commit 851f4e5 (0980fcb with this run's `runs/signoff.csv` and
documents, no flow file changed), gave `SIGNOFF FAIL hebe (not signed off):
29 passed; failed: goals`. `record` passes against r26's committed figures;
the die-area goal, open under its pending row in the normal run, counts as a
failure in a release run (`runs/r26_clean_signoff.rst`).

Tags are not kept, so no `v1.1` tag is set. Release 1.1's hand-off views,
Gray-bus report, latency results and picture were made from r26's layout.
The committed Gray-bus report, latency results and picture are now r31's; the integration notes' tables are r29's (r31 has the same placement and clock tree stages).

## RTL freeze

The RTL has been frozen since commit 66ddc58. That commit changes the AXI
slave's handling of a core reset: the slave takes the reset from the first
stage of the core's synchronizer, so `axi_awready` and `axi_arready` are low
from three core cycles after `core_rst_n` falls, for a pulse of any width and
phase, and a transfer accepted after the fall is held and served once the core
runs again (Hebe-SIC interface, AXI4-Lite). It adds two registers to the slave.
Before it, the RTL had been frozen since commit b9e5af6, and after the freeze
declared at commit 555ac40 two changes were made, each with r13's timing
report as its reason: register reads start the read multiplexer from a core
register, one cycle later than before, and the memory read multiplexer is
selected by a core register that holds the accepted request's region. The
bench, coverage and mutants pass on the RTL of 66ddc58 in r29's and r31's sign-off runs.

| figure | value | source |
|---|---|---|
| standard cells after synthesis | 41,759 cells (41,766 with the seven SRAMs) | synthesis report, r29 |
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
| `make ci` | the test command: bench, coverage, mutants, model and case checks, four-state run, antenna check self-test, flow through placement, floorplan check, `signoff --early` |
| `make bench` | the testbench under `signoff` |
| `make bench-taps4` | the testbench at the other accepted `TAPS_PER_BRANCH` |
| `make place` | synthesis, floorplan, power grid, scan and placement |
| `make congestion` | the placement's routing-demand report and picture (with the global route's overflow once it has run) |
| `make route` | clock trees, global and detailed routing |
| `make eco` | three ECO rounds on the routed database's extraction, with the `shift` hold cells and the antenna diodes, then up to three electrical rounds until one has nothing to mend |
| `make finish` | fill, final database, netlist, extraction and GDS |
| `make own-checks` | the project's own checks on the final layout: clock report, clock parity and its self-test, Gray-bus and release-path reports, floorplan, scan flush, four-state run, antenna ratios on the GDS |
| `make signoff` | every stage as its keys demand, the whole `signoff run signoff/hebe.toml`, then `make own-checks` (r29 took 2 h 16 min from synthesis to the end of the own checks, at the pinned thread counts, beside other jobs) |
| `make handoff` | the hand-off views from the final database into `build/handoff` (GDS, abstract LEF, netlists, SPEF at three RC corners, self-contained SDC per mode and corner, timing models), each checked |
| `make gray-bus-report` | `runs/gray_bus_report.txt` from the final layout at ss and ff |
| `make latency-table` | `runs/latency_results.rst`, the bench's 20-reset latency run on the RTL and on the final netlist |
| `make unit-image` | the layout picture with the units in colour |
| `make model` | the model's self-check and the iteration budget |

`build/` holds every result and is not committed. Each stage saves its
database and reruns only when the content of its inputs changes.
