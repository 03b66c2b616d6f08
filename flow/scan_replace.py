import os
import re
import sys

import odb
from openroad import Design, Tech

build = os.environ["FLOW_BUILD"]
tech = Tech()
design = Design(tech)
design.readDb(f"{build}/3_pdn.odb")
design.evalTclString("source flow/settings.tcl")
block = design.getBlock()
database = design.getDb()

words = design.evalTclString("set scan_twins").split()
twins = dict(zip(words[::2], words[1::2]))

# Synthesis lists the flops that come from the synchronizer modules. They stay off the chains, so a
# shifted pattern never reaches a first stage or a domain reset.
with open(f"{build}/synchronizers.txt") as listing:
    synchronizers = {line.strip().split("/", 1)[1] for line in listing if "/" in line}
# OpenDB escapes the brackets of flattened names.
plain_names = {inst.getName().replace("\\", ""): inst.getName() for inst in block.getInsts()}
missing = [name for name in synchronizers if name not in plain_names]
synchronizers = {plain_names[name] for name in synchronizers if name in plain_names}
if missing:
    sys.exit(f"scan_replace: synchronizer flops not in the netlist: {' '.join(sorted(missing)[:5])}")

scan_enable = block.findBTerm("scan_en")
if scan_enable is None or scan_enable.getNet() is None:
    sys.exit("scan_replace: the netlist has no scan_en port")
scan_enable = scan_enable.getNet()

# SWAP
swapped, kept = 0, 0
for inst in list(block.getInsts()):
    master = inst.getMaster()
    match = re.fullmatch(r"(sky130_fd_sc_hd__[a-z]+)_(\d+)", master.getName())
    if not match or match.group(1) not in twins:
        continue
    if inst.getName() in synchronizers:
        kept += 1
        continue
    twin = database.findMaster(f"{twins[match.group(1)]}_{match.group(2)}")
    connections = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms() if iterm.getNet()}
    name = inst.getName()
    odb.dbInst_destroy(inst)
    scan_flop = odb.dbInst_create(block, twin, name)
    for pin, net in connections.items():
        scan_flop.findITerm(pin).connect(net)
    scan_flop.findITerm("SCE").connect(scan_enable)
    # Until the chains are stitched, each flop shifts its own output back in.
    scan_flop.findITerm("SCD").connect(connections.get("Q") or connections["Q_N"])
    swapped += 1

design.evalTclString("global_connect")
design.writeDb(f"{build}/3_scan.odb")
with open(f"{build}/reports/scan_replace.txt", "w") as report:
    report.write(f"scan flops {swapped}\nsynchronizer flops kept {kept}\n")
print(f"scan_replace: {swapped} flops swapped, {kept} synchronizer flops kept")
