#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHAINS = 8
SRAMS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]

BENCH = """\
`timescale 1ns/1ps

module scan_bench;

  localparam int SHIFTS = @SHIFTS@;

  logic scan_clk = 0;
  logic [7:0] scan_in = 'x;
  logic [7:0] scan_out;

  always #25.0 scan_clk = !scan_clk;

  // Shift mode: the root muxes pass scan_clk, so the functional clocks are held low, and every
  // reset port is held inactive.
  hebe dut (
    .core_clk    (1'b0),
    .core_rst_n  (1'b1),
    .axi_clk     (1'b0),
    .axi_rst_n   (1'b1),
    .axi_awaddr  (16'h0000),
    .axi_awvalid (1'b0),
    .axi_awready (),
    .axi_wdata   (32'h0000_0000),
    .axi_wstrb   (4'h0),
    .axi_wvalid  (1'b0),
    .axi_wready  (),
    .axi_bresp   (),
    .axi_bvalid  (),
    .axi_bready  (1'b0),
    .axi_araddr  (16'h0000),
    .axi_arvalid (1'b0),
    .axi_arready (),
    .axi_rdata   (),
    .axi_rresp   (),
    .axi_rvalid  (),
    .axi_rready  (1'b0),
    .irq         (),
    .tap_weight  (),
    .tap_load    (),
    .lane_clk0   (1'b0),
    .lane_rst_n0 (1'b1),
    .lane_data0  (20'h00000),
    .lane_clk1   (1'b0),
    .lane_rst_n1 (1'b1),
    .lane_data1  (20'h00000),
    .lane_clk2   (1'b0),
    .lane_rst_n2 (1'b1),
    .lane_data2  (20'h00000),
    .lane_clk3   (1'b0),
    .lane_rst_n3 (1'b1),
    .lane_data3  (20'h00000),
    .scan_clk    (scan_clk),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // FLUSH PATTERN
  // Chain c carries 0011 shifted by c bits. Each falling edge samples scan_out and then sets the
  // bit that the next rising edge shifts in.
  initial begin
    for (int shift = 0; shift < SHIFTS; shift++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < 8; chain++) begin
        scan_in[chain] = ((shift + chain) >> 1) & 1;
      end
      $display("SHIFT %0d out %b in %b", shift, scan_out, scan_in);
    end
    $display("SHIFT done");
    $finish;
  end

endmodule
"""


def fail(message):
    print(f"scan_shift_sim: FAIL {message}")
    sys.exit(1)


def run(command, log, timeout):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} timed out after {timeout} s, see {log}")
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    if result.returncode != 0:
        tail = Path(log).read_text().strip().splitlines()[-5:]
        fail(f"{command[0]} exited with {result.returncode}, see {log}\n" + "\n".join(tail))
    return Path(log).read_text()


parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="gate-level netlist with stitched chains")
lengths_source = parser.add_mutually_exclusive_group(required=True)
lengths_source.add_argument("--lengths", help="flops in chains 0 to 7, comma separated")
lengths_source.add_argument("--chains", help="chain file: one line per chain, index then flop count")
parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool")
options = parser.parse_args()

# CHAIN LENGTHS
lengths = {}
if options.lengths:
    words = options.lengths.split(",")
    if len(words) != CHAINS or not all(word.strip().isdigit() for word in words):
        fail(f"--lengths needs {CHAINS} whole numbers, got '{options.lengths}'")
    lengths = {chain: int(word) for chain, word in enumerate(words)}
else:
    chain_file = Path(options.chains)
    if not chain_file.is_file():
        fail(f"no chain file at {chain_file}")
    for number, line in enumerate(chain_file.read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) < 2 or not fields[0].isdigit() or not fields[1].isdigit() or int(fields[0]) >= CHAINS:
            fail(f"{chain_file}:{number} is not 'index length ...': {line}")
        if int(fields[0]) in lengths:
            fail(f"{chain_file}:{number} repeats chain {fields[0]}")
        lengths[int(fields[0])] = int(fields[1])
    missing = [chain for chain in range(CHAINS) if chain not in lengths]
    if missing:
        fail(f"{chain_file} lists no chain {', '.join(map(str, missing))}")
if min(lengths.values()) == 0:
    fail("a chain of length 0 is no chain")

# MODELS
pdk = os.environ.get("PDK_ROOT")
if not pdk:
    fail("PDK_ROOT is not set")
kit = Path(pdk) / "sky130A" / "libs.ref"
cell_models = [kit / "sky130_fd_sc_hd/verilog/primitives.v", kit / "sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"]
for path in cell_models:
    if not path.is_file():
        fail(f"missing cell model {path}")
netlist = Path(options.netlist).resolve()
if not netlist.is_file():
    fail(f"no netlist at {netlist}")

work = ROOT / "build" / "checks" / f"scan_{netlist.stem}"
shutil.rmtree(work, ignore_errors=True)
work.mkdir(parents=True)

# Icarus rejects the $display calls that index mem with a variable, so a run-time copy has them
# replaced by a null statement.
sram_models = []
text = netlist.read_text()
for sram in SRAMS:
    if sram not in text:
        continue
    source = kit / "sky130_sram_macros" / "verilog" / f"{sram}.v"
    if not source.is_file():
        fail(f"missing SRAM model {source}")
    patched, count = re.subn(r"^(\s*)\$display\(.*mem\[.*$", r"\1;", source.read_text(), flags=re.MULTILINE)
    if count == 0:
        fail(f"no $display with a mem index found in {source}, so the patch no longer applies")
    (work / source.name).write_text(patched)
    sram_models.append(work / source.name)

# SIMULATION
# Every flop starts unknown, so the first known bit at scan_out marks the chain length. The
# pattern then has to follow for another 16 shifts.
shifts = max(lengths.values()) + 16
bench = work / "scan_bench.sv"
bench.write_text(BENCH.replace("@SHIFTS@", str(shifts)))
image = work / "scan.vvp"
# Flops and latches get a unit clock-to-output delay, because a zero-delay flop races the
# buffered clock of the next flop in a netlist with a clock tree.
run(["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "scan_bench", "-o", str(image),
     str(bench), str(netlist), *map(str, sram_models), *map(str, cell_models)],
    work / "compile.log", options.timeout)
output = run(["vvp", "-n", str(image)], work / "simulation.log", options.timeout)

samples = []
for line in output.splitlines():
    match = re.fullmatch(r"SHIFT (\d+) out ([01xz]{8}) in ([01]{8})", line.strip())
    if match:
        if int(match.group(1)) != len(samples):
            fail(f"shift {match.group(1)} is out of order in {work / 'simulation.log'}")
        samples.append((match.group(2)[::-1], match.group(3)[::-1]))
    elif line.startswith("SHIFT") and line.strip() != "SHIFT done":
        fail(f"unparsed line in {work / 'simulation.log'}: {line}")
if "SHIFT done" not in output or len(samples) != shifts:
    fail(f"the simulation stopped after {len(samples)} of {shifts} shifts, see {work / 'simulation.log'}")

# VERDICT
failures = []
print(f"{'chain':>5} {'expected':>9} {'measured':>9}  result")
for chain in range(CHAINS):
    length = lengths[chain]
    outputs = [sample[0][chain] for sample in samples]
    inputs = [sample[1][chain] for sample in samples]
    known = [shift for shift, bit in enumerate(outputs) if bit in "01"]
    measured = known[0] if known else None
    verdict = "pass"
    if measured is None:
        verdict = "FAIL"
        failures.append(f"chain {chain}: scan_out[{chain}] is still unknown after {shifts} shifts")
    elif measured == 0:
        verdict = "FAIL"
        failures.append(f"chain {chain}: scan_out[{chain}] is known before any shift, so no chain reaches it")
    elif measured != length:
        verdict = "FAIL"
        failures.append(f"chain {chain}: first known bit after {measured} shifts, expected {length}")
    else:
        wrong = [shift for shift in range(length, shifts) if outputs[shift] != inputs[shift - length]]
        if wrong:
            verdict = "FAIL"
            failures.append(f"chain {chain}: pattern differs at shift {wrong[0]} and {len(wrong) - 1} more")
    print(f"{chain:>5} {length:>9} {'-' if measured is None else measured:>9}  {verdict}")

for failure in failures:
    print(f"scan_shift_sim: FAIL {failure}")
if failures:
    sys.exit(1)
print(f"scan_shift_sim: PASS {CHAINS} chains, {sum(lengths.values())} flops, {shifts} shifts")
