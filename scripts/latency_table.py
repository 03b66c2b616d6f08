#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SRAMS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]
ROUNDS = 20


def fail(message):
    print(f"latency_table: FAIL {message}")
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
        tail = Path(log).read_text(errors="replace").strip().splitlines()[-5:]
        fail(f"{command[0]} exited with {result.returncode}, see {log}\n" + "\n".join(tail))
    return Path(log).read_text(errors="replace")


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True, cwd=ROOT)
    if result.returncode != 0:
        fail(f"git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout.strip()


parser = argparse.ArgumentParser()
parser.add_argument("--netlist", help="final netlist, simulated after the RTL")
parser.add_argument("--seed", type=int, default=1, help="bench seed, as in the sign-off run")
parser.add_argument("--output", default="runs/latency_results.rst", help="table, relative to the checkout")
parser.add_argument("--work", default="build/checks/latency", help="scratch folder")
parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool")
options = parser.parse_args()

pdk = os.environ.get("PDK_ROOT")
if not pdk:
    fail("PDK_ROOT is not set")
kit = Path(pdk) / "sky130A" / "libs.ref"
cell_models = [kit / "sky130_fd_sc_hd/verilog/primitives.v", kit / "sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"]
for path in cell_models:
    if not path.is_file():
        fail(f"missing cell model {path}")

manifest = json.loads((ROOT / "design.json").read_text())
bench = manifest["bench"]
period_ns = manifest["clocks"][0]["period_ns"]
netlist = Path(options.netlist).resolve() if options.netlist else None
if netlist and not netlist.is_file():
    fail(f"no netlist at {netlist}")

# The scratch folder is emptied first, so it must not hold the checkout.
work = (ROOT / options.work).resolve()
if work == ROOT or work in ROOT.parents:
    fail(f"{work} holds the checkout and cannot be the scratch folder")
shutil.rmtree(work, ignore_errors=True)
work.mkdir(parents=True)

# SRAM MODELS
# The kit's models print every access, which would bury the bench output, so a run-time copy has
# VERBOSE set to 0, as in the sign-off gate simulation.
sram_models = []
for sram in SRAMS:
    source = kit / "sky130_sram_macros" / "verilog" / f"{sram}.v"
    if not source.is_file():
        fail(f"missing SRAM model {source}")
    text, count = re.subn(r"parameter VERBOSE = 1 ;", "parameter VERBOSE = 0 ;", source.read_text())
    if count != 1:
        fail(f"no VERBOSE parameter to clear in {source}")
    (work / source.name).write_text(text)
    sram_models.append(work / source.name)


# BUILD AND RUN
# The flags follow the sign-off bench: Verilator with timing, zero-delay cells, and X bits
# replaced by random values from the run's seed.
def latency_run(name, design_files):
    folder = work / name
    folder.mkdir()
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=",
               "--x-initial", "unique", "--x-assign", "unique", "--output-split-cfuncs", "1000",
               "--build-jobs", "4", "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1",
               "--Mdir", str(folder / "obj"), "--top-module", bench["top"], "-o", "bench",
               "-I" + str(ROOT / "tb"), "-I" + str(ROOT / "rtl"),
               *map(str, sram_models), *map(str, cell_models), *design_files,
               *[str(ROOT / name) for name in bench["files"]]]
    start = time.monotonic()
    run(command, folder / "build.log", options.timeout)
    build_seconds = time.monotonic() - start

    start = time.monotonic()
    output = run([str(folder / "obj" / "bench"), "+verilator+seed+1", "+verilator+rand+reset+2", "+test=latency",
                  f"+seed={options.seed}", f"+period_ns={period_ns}"], folder / "simulation.log", options.timeout)
    run_seconds = time.monotonic() - start

    lines = output.splitlines()
    if "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
        errors = [line for line in lines if line.startswith("ERROR")][:5]
        fail(f"the {name} latency run did not pass, see {folder / 'simulation.log'}\n" + "\n".join(errors))
    arrangements = {int(match.group(1)): match.group(2) for match in
                    re.finditer(r"round +(\d+): (words .*), latency [-\d.]+ ns$", output, re.MULTILINE)}
    rounds = []
    for match in re.finditer(r"^LATENCY round (\d+) lanes ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) spread ([-\d.]+)$",
                             output, re.MULTILINE):
        number = int(match.group(1))
        if number not in arrangements:
            fail(f"round {number} of the {name} run has no arrangement line")
        rounds.append((number, arrangements[number], [float(value) for value in match.group(2, 3, 4, 5)],
                       float(match.group(6))))
    if [entry[0] for entry in rounds] != list(range(ROUNDS)):
        fail(f"the {name} run printed {len(rounds)} LATENCY lines, not rounds 0 to {ROUNDS - 1}")
    figure = re.search(r"^FIGURE latency_spread_ns ([-\d.]+)$", output, re.MULTILINE)
    if not figure:
        fail(f"the {name} run printed no FIGURE latency_spread_ns")
    print(f"latency_table: {name} built in {build_seconds:.0f} s, ran in {run_seconds:.0f} s, "
          f"spread over {ROUNDS} resets {figure.group(1)} ns")
    return {"rounds": rounds, "figure": float(figure.group(1)), "build": build_seconds, "run": run_seconds}


results = {"RTL": latency_run("rtl", [str(ROOT / name) for name in manifest["files"]])}
if netlist:
    results["netlist"] = latency_run("netlist", [str(netlist)])

# TABLE
def simple_table(header, rows):
    widths = [max(len(row[column]) for row in [header, *rows]) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


# Paths in the build folder are given from the checkout, whatever the build folder links to.
def shown(path):
    for base, name in ((ROOT / "build").resolve(), "build"), (ROOT, "."):
        if path.is_relative_to(base):
            return str(Path(name) / path.relative_to(base))
    return str(path)


commit = git("rev-parse", "--short", "HEAD")
changed = git("diff", "--name-only", "HEAD", "--", "rtl", "tb/*.sv", "tests/cases", "design.json").split()
source = f"commit {commit}" + (f" with uncommitted changes to {', '.join(changed)}" if changed else "")
title = "Latency test results"
text = [title, "=" * len(title), "",
        f"Generated by ``scripts/latency_table.py`` from {source}, with the netlist "
        f"``{shown(netlist) if netlist else 'none'}``. Do not edit.", "",
        f"The bench's ``latency`` run (seed {options.seed}) resets the core and lanes {ROUNDS} times with random "
        "lane phase, bit offset and skew of up to 4 words. A lane's latency runs from the arrival of the capture "
        "frame's marker at that lane's pins to the first snapshot write. The lanes of one round therefore differ "
        "by their skew, and the spread of a round is that difference. The specification's latency is the last "
        "lane's, which is the smallest of the four, and its spread over the resets is ``FIGURE latency_spread_ns``. "
        "The netlist runs on the kit's functional cell models with no delay, as in the sign-off gate simulation, "
        "so it repeats the RTL's cycle timing.", ""]

summary = []
for name, result in results.items():
    last_lane = [min(lanes) for _, _, lanes, _ in result["rounds"]]
    summary.append([name, f"{min(last_lane):.3f}", f"{max(last_lane):.3f}", f"{result['figure']:.3f}",
                    f"{result['build']:.0f}", f"{result['run']:.1f}"])
text += simple_table(["run", "last lane, least (ns)", "last lane, most (ns)", "spread over resets (ns)",
                      "build (s)", "run (s)"], summary)

for name, result in results.items():
    text += [name, "-" * len(name), ""]
    rows = [[str(number), arrangement, *[f"{value:.3f}" for value in lanes], f"{spread:.3f}"]
            for number, arrangement, lanes, spread in result["rounds"]]
    text += simple_table(["round", "lane arrangement", "lane 0 (ns)", "lane 1 (ns)", "lane 2 (ns)", "lane 3 (ns)",
                          "spread (ns)"], rows)

output_path = ROOT / options.output
output_path.parent.mkdir(parents=True, exist_ok=True)
output_path.write_text("\n".join(text))
print(f"latency_table: PASS {len(results)} runs of {ROUNDS} rounds, table in {output_path}")
