#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SRAMS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]

BENCH = """\
`timescale 1ns/1ps

module xprop_bench;

  localparam real CORE_HALF = 6.0975;
  localparam int SETTLE_AXI_CYCLES = 10;
  localparam int RESET_AXI_CYCLES = 24;
  localparam int RUN_CORE_CYCLES = @CYCLES@;

  // CLOCKS
  logic core_clk = 0;
  logic axi_clk = 0;
  logic scan_clk = 0;
  logic [3:0] lane_clk = '0;

  // Core and AXI edges come from one process, so both rising edges fall in the same time step
  // exactly as at the chip divider.
  initial begin
    forever begin
      #(CORE_HALF) core_clk = 1;
      axi_clk = 1;
      #(CORE_HALF) core_clk = 0;
      #(CORE_HALF) core_clk = 1;
      axi_clk = 0;
      #(CORE_HALF) core_clk = 0;
    end
  end

  always #25.0 scan_clk = !scan_clk;

  for (genvar lane = 0; lane < 4; lane++) begin : lane_clocks
    initial begin
      #(3.0 + 7.3 * lane);
      forever #16.0 lane_clk[lane] = !lane_clk[lane];
    end
  end

  // STIMULUS
  logic core_rst_n = 0;
  logic axi_rst_n = 0;
  logic [3:0] lane_rst_n = '0;
  logic [19:0] lane_data [4];
  logic scan_en = 0;
  logic test_mode = 0;

  for (genvar lane = 0; lane < 4; lane++) begin : lane_stimulus
    initial lane_data[lane] = $urandom;
    always @(posedge lane_clk[lane]) lane_data[lane] <= $urandom;
  end

  // DESIGN
  logic axi_awready;
  logic axi_wready;
  logic [1:0] axi_bresp;
  logic axi_bvalid;
  logic axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rvalid;
  logic irq;
  logic [127:0] tap_weight;
  logic tap_load;
  logic [7:0] scan_out;

  hebe dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .axi_clk     (axi_clk),
    .axi_rst_n   (axi_rst_n),
    .axi_awaddr  (16'h0000),
    .axi_awvalid (1'b0),
    .axi_awready (axi_awready),
    .axi_wdata   (32'h0000_0000),
    .axi_wstrb   (4'h0),
    .axi_wvalid  (1'b0),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (1'b1),
    .axi_araddr  (16'h0000),
    .axi_arvalid (1'b0),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (1'b1),
    .irq         (irq),
    .tap_weight  (tap_weight),
    .tap_load    (tap_load),
    .lane_clk0   (lane_clk[0]),
    .lane_rst_n0 (lane_rst_n[0]),
    .lane_data0  (lane_data[0]),
    .lane_clk1   (lane_clk[1]),
    .lane_rst_n1 (lane_rst_n[1]),
    .lane_data1  (lane_data[1]),
    .lane_clk2   (lane_clk[2]),
    .lane_rst_n2 (lane_rst_n[2]),
    .lane_data2  (lane_data[2]),
    .lane_clk3   (lane_clk[3]),
    .lane_rst_n3 (lane_rst_n[3]),
    .lane_data3  (lane_data[3]),
    .scan_clk    (scan_clk),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (8'h00),
    .scan_out    (scan_out)
  );

  // CHECKS
  // Outputs are sampled at the falling edge of their own clock, half a cycle clear of any update.
  logic checking = 0;
  int samples = 0;
  int unknowns = 0;

  task automatic sample(input string name, input logic [31:0] value, input int width);
    logic [31:0] mask;
    mask = (width == 32) ? '1 : (32'd1 << width) - 1;
    samples++;
    if ($isunknown(value & mask)) begin
      unknowns++;
      if (unknowns <= 20) begin
        $display("XPROP unknown %s = %0b at %0.3f ns", name, value & mask, $realtime);
      end
    end
  endtask

  always @(negedge axi_clk) begin
    if (checking) begin
      sample("axi_awready", axi_awready, 1);
      sample("axi_wready", axi_wready, 1);
      sample("axi_bvalid", axi_bvalid, 1);
      sample("axi_arready", axi_arready, 1);
      sample("axi_rvalid", axi_rvalid, 1);
      sample("irq", irq, 1);
      if (axi_bvalid === 1'b1) sample("axi_bresp", axi_bresp, 2);
      if (axi_rvalid === 1'b1) sample("axi_rresp", axi_rresp, 2);
    end
  end

  always @(negedge core_clk) begin
    if (checking) sample("tap_load", tap_load, 1);
  end

  // SEQUENCE
  initial begin
    repeat (SETTLE_AXI_CYCLES) @(posedge axi_clk);
    checking = 1;
    repeat (RESET_AXI_CYCLES - SETTLE_AXI_CYCLES) @(posedge axi_clk);
    @(negedge core_clk);
    core_rst_n = 1;
    axi_rst_n = 1;
    lane_rst_n = '1;
    $display("XPROP reset released at %0.3f ns", $realtime);
    repeat (RUN_CORE_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    $display("XPROP done: %0d samples, %0d unknown", samples, unknowns);
    $finish;
  end

endmodule
"""

ELABORATE = """\
read_liberty -lib {cell_lib}
{sram_libs}
read_slang --top {top} {files}
hierarchy -check -top {top}
proc
flatten
bwmuxmap
chformal -remove
opt_clean
write_verilog -noattr {output}
"""


def fail(message):
    print(f"xprop_sim: FAIL {message}")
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
parser.add_argument("--netlist", help="gate-level netlist, instead of the RTL")
parser.add_argument("--cycles", type=int, default=400, help="core cycles after reset release")
parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool")
options = parser.parse_args()

pdk = os.environ.get("PDK_ROOT")
if not pdk:
    fail("PDK_ROOT is not set")
kit = Path(pdk) / "sky130A" / "libs.ref"
cell_models = [kit / "sky130_fd_sc_hd/verilog/primitives.v", kit / "sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"]
for path in cell_models:
    if not path.is_file():
        fail(f"missing cell model {path}")

work = ROOT / "build" / "checks" / ("xprop_" + Path(options.netlist).stem if options.netlist else "xprop_rtl")
shutil.rmtree(work, ignore_errors=True)
work.mkdir(parents=True)

# SRAM MODELS
# Icarus rejects the $display calls that index mem with a variable, so a run-time copy has them
# replaced by a null statement. The remaining model is unchanged.
sram_models = []
for sram in SRAMS:
    source = kit / "sky130_sram_macros" / "verilog" / f"{sram}.v"
    if not source.is_file():
        fail(f"missing SRAM model {source}")
    patched = work / source.name
    text = source.read_text()
    text, count = re.subn(r"^(\s*)\$display\(.*mem\[.*$", r"\1;", text, flags=re.MULTILINE)
    if count == 0:
        fail(f"no $display with a mem index found in {source}, so the patch no longer applies")
    patched.write_text(text)
    sram_models.append(patched)

# DESIGN UNDER TEST
# Icarus parses neither named assignment patterns nor variable indices into packed arrays, both of
# which the RTL uses, so the RTL is first elaborated by Yosys and the result is simulated.
if options.netlist:
    design = Path(options.netlist).resolve()
    if not design.is_file():
        fail(f"no netlist at {design}")
else:
    manifest = json.loads((ROOT / "design.json").read_text())
    files = [str(ROOT / name) for name in manifest["files"]]
    listed = {Path(name).name for name in files}
    files += [str(path) for path in sorted((ROOT / "rtl").glob("*.sv")) if path.name not in listed]
    design = work / "hebe_elaborated.v"
    script = work / "elaborate.ys"
    script.write_text(ELABORATE.format(
        cell_lib=kit / "sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib",
        sram_libs="\n".join(f"read_liberty -lib {kit}/sky130_sram_macros/lib/{sram}_TT_1p8V_25C.lib" for sram in SRAMS),
        top=manifest["top"],
        files=" ".join(files),
        output=design))
    run(["yosys", "-q", "-s", str(script)], work / "elaborate.log", options.timeout)

# COMPILE AND RUN
bench = work / "xprop_bench.sv"
bench.write_text(BENCH.replace("@CYCLES@", str(options.cycles)))
image = work / "xprop.vvp"
# Flops and latches get a unit clock-to-output delay, because a zero-delay flop races the
# buffered clock of the next flop in a netlist with a clock tree.
run(["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "xprop_bench", "-o", str(image),
     str(bench), str(design), *map(str, sram_models), *map(str, cell_models)],
    work / "compile.log", options.timeout)
output = run(["vvp", "-n", str(image)], work / "simulation.log", options.timeout)

# VERDICT
for line in output.splitlines():
    if line.startswith("XPROP"):
        print(line)
done = re.search(r"^XPROP done: (\d+) samples, (\d+) unknown", output, re.MULTILINE)
if not done:
    fail(f"the simulation ended without its summary line, see {work / 'simulation.log'}")
samples, unknowns = int(done.group(1)), int(done.group(2))
if samples == 0:
    fail("no output was sampled")
if unknowns:
    fail(f"{unknowns} of {samples} control output samples are X or Z after reset")
print(f"xprop_sim: PASS {samples} control output samples known over {options.cycles} core cycles")
