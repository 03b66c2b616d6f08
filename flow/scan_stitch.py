import os
import re
import sys

import odb
from openroad import Design, Tech

build = os.environ["FLOW_BUILD"]
tech = Tech()
design = Design(tech)
design.readDb(f"{build}/4_1_global_place.odb")
design.evalTclString("source flow/settings.tcl")
block = design.getBlock()
database = design.getDb()
scale = block.getDbUnitsPerMicron()

chain_count = 8
column_width = int(40 * scale)     # serpentine strip, about two flop pitches
lockup_master = database.findMaster("sky130_fd_sc_hd__dlxtn_1")


def fail(message):
    sys.exit(f"scan_stitch: {message}")


def family(inst):
    return re.sub(r"_\d+$", "", inst.getMaster().getName())


def driver_of(net):
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    return drivers[0].getInst() if drivers else None


def loads_of(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()] + list(net.getBTerms())


# SCAN FLOPS
words = design.evalTclString("set scan_twins").split()
scan_families = set(words[1::2])
with open(f"{build}/synchronizers.txt") as listing:
    synchronizers = {line.strip().split("/", 1)[1] for line in listing if "/" in line}

scan_enable = block.findBTerm("scan_en").getNet()
flops = [inst for inst in block.getInsts() if family(inst) in scan_families]
if not flops:
    fail("no scan flops in the database")
off_enable = [inst.getName() for inst in flops if inst.findITerm("SCE").getNet() != scan_enable]
if off_enable:
    fail(f"{len(off_enable)} scan flops have SCE off scan_en, first {off_enable[:3]}")
on_chain_synchronizers = [inst.getName() for inst in flops if inst.getName().replace("\\", "") in synchronizers]
if on_chain_synchronizers:
    fail(f"synchronizer flops are scan flops: {on_chain_synchronizers[:3]}")


# CLOCK DOMAINS
# A domain is the root clock mux that a flop's clock comes from, through clock gates and buffers. The
# tree is not built yet, so the walk is short.
def clock_domain(inst):
    net = inst.findITerm("CLK").getNet()
    inverted = False
    for _ in range(50):
        driver = driver_of(net) if net else None
        if driver is None:
            break
        name = driver.getMaster().getName()
        if "__mux2_" in name:
            return (driver.getName(), inverted)
        if "__sdlclkp_" in name or "__dlclkp_" in name:
            net = driver.findITerm("CLK").getNet()
        elif re.search(r"__(clk)?buf_\d+$", name):
            net = driver.findITerm("A").getNet()
        elif re.search(r"__(clk)?inv_\d+$", name):
            net = driver.findITerm("A").getNet()
            inverted = not inverted
        else:
            break
    fail(f"clock of {inst.getName()} does not lead to a root clock mux")


domains = {}
for inst in flops:
    domains.setdefault(clock_domain(inst), []).append(inst)


# ORDER BY LOCATION
# The macro row splits the core into a south and a north band. Each domain is swept east along the
# south band and back west along the north one, in vertical strips that alternate direction, so no
# step crosses the macro row except at the east end.
macro_boxes = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
split = (min(box.yMin() for box in macro_boxes) + max(box.yMax() for box in macro_boxes)) // 2


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def serpentine(insts):
    south = [inst for inst in insts if centre(inst)[1] < split]
    north = [inst for inst in insts if centre(inst)[1] >= split]

    def key(inst, eastward):
        x, y = centre(inst)
        column = x // column_width
        if not eastward:
            column = -column
        upward = column % 2 == 0
        return (column, y if upward else -y, x)

    return sorted(south, key=lambda inst: key(inst, True)) + sorted(north, key=lambda inst: key(inst, False))


# Domains follow each other west to east by the centre of their flops, so each one forms a single
# segment and a chain changes domain only where two segments meet.
def domain_centre(members):
    return sum(centre(inst)[0] for inst in members) / len(members)


order = []
for domain in sorted(domains, key=lambda domain: domain_centre(domains[domain])):
    order.extend((inst, domain) for inst in serpentine(domains[domain]))


# BALANCED CHAINS
chains = []
for index in range(chain_count):
    start = index * len(order) // chain_count
    end = (index + 1) * len(order) // chain_count
    chains.append(order[start:end])
for members in chains:
    if members[-1][0].getName().replace("\\", "") in synchronizers:
        fail(f"a chain ends on synchronizer flop {members[-1][0].getName()}")


# STITCH
def output_net(inst):
    pin = inst.findITerm("Q")
    if pin.getNet() is None:
        net = odb.dbNet_create(block, f"scan_q_{len(created_nets)}")
        created_nets.append(net)
        pin.connect(net)
    return pin.getNet()


created_nets = []
lockups = []
for index, members in enumerate(chains):
    port = block.findBTerm(f"scan_in[{index}]")
    if port is None:
        fail(f"no port scan_in[{index}]")
    previous_net = port.getNet()
    if previous_net is None:
        previous_net = odb.dbNet_create(block, f"scan_in[{index}]")
        port.connect(previous_net)
    previous_inst, previous_domain = None, None

    for inst, domain in members:
        # A lockup latch on the launching flop's clock holds its bit through the high phase, so the
        # next domain's flop, whose tree may be later, still captures the old bit.
        if previous_inst is not None and domain != previous_domain:
            latch = odb.dbInst_create(block, lockup_master, f"scan_lockup_{index}_{len(lockups)}")
            latch_net = odb.dbNet_create(block, f"scan_lockup_{index}_{len(lockups)}_q")
            latch.findITerm("D").connect(previous_net)
            latch.findITerm("GATE_N").connect(previous_inst.findITerm("CLK").getNet())
            latch.findITerm("Q").connect(latch_net)
            latch.setLocation(*previous_inst.getLocation())
            latch.setPlacementStatus("PLACED")
            lockups.append((latch, index, previous_inst, inst))
            previous_net = latch_net
        shift_input = inst.findITerm("SCD")
        shift_input.disconnect()
        shift_input.connect(previous_net)
        previous_net = output_net(inst)
        previous_inst, previous_domain = inst, domain

    # The RTL drives scan_out from a tie cell, usually through a buffer. That buffer is kept and fed
    # from the last flop, and the tie goes once it drives nothing.
    port = block.findBTerm(f"scan_out[{index}]")
    if port is None or port.getNet() is None:
        fail(f"no net on port scan_out[{index}]")
    pin, net = None, port.getNet()
    while True:
        driver = driver_of(net)
        if driver is None:
            fail(f"scan_out[{index}] has no driver")
        if family(driver) == "sky130_fd_sc_hd__conb":
            break
        if not re.search(r"__buf_\d+$", driver.getMaster().getName()):
            fail(f"scan_out[{index}] is driven by {driver.getName()}, not a tied buffer")
        pin = driver.findITerm("A")
        net = pin.getNet()
    if pin is None:
        port.disconnect()
        port.connect(previous_net)
    else:
        pin.disconnect()
        pin.connect(previous_net)
    tie_nets = [iterm.getNet() for iterm in driver.getITerms() if iterm.isOutputSignal() and iterm.getNet()]
    if not any(loads_of(tie_net) for tie_net in tie_nets):
        odb.dbInst_destroy(driver)
        for tie_net in tie_nets:
            odb.dbNet_destroy(tie_net)

design.writeDb(f"{build}/4_2_scan_stitch.odb")


# CHAIN FILE
def plain(inst):
    return inst.getName().replace("\\", "")


def domain_name(domain):
    root, inverted = domain
    name = re.sub(r"^u_|_clock_mux\..*$", "", root)
    return f"{name} inverted" if inverted else name


with open(f"{build}/reports/scan_chains.txt", "w") as listing:
    listing.write("# Generated by flow/scan_stitch.py: chain, flop count, then the flops from scan_in to scan_out\n")
    for index, members in enumerate(chains):
        listing.write(f"{index} {len(members)} {' '.join(plain(inst) for inst, _ in members)}\n")
    for latch, index, launch, capture in lockups:
        listing.write(f"# chain {index}: {plain(latch)} between {plain(launch)} ({domain_name(clock_domain(launch))})"
                      f" and {plain(capture)} ({domain_name(clock_domain(capture))})\n")

lengths = " ".join(str(len(members)) for members in chains)
print(f"scan_stitch: {len(order)} flops in {chain_count} chains of {lengths}, {len(lockups)} lockup latches")
for domain, members in sorted(domains.items(), key=lambda item: -len(item[1])):
    print(f"scan_stitch: domain {domain_name(domain)} {len(members)} flops")
