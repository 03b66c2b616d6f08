import os
import re
import sys

INVERTER = re.compile(r"__(clk)?inv")
BUFFER = re.compile(r"__(clk)?(buf|dly)")
GATE = re.compile(r"__s?dlclkp")


def output_iterm(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


# Every pin on core_clk must see an even count of inverters from the root mux, except an inverter's
# own input. A gate, tap or leaf buffer, register or macro clock pin that sees an odd count fails.
def check(block, root="u_core_clock_mux.multiplexer"):
    mux = block.findInst(root)
    if mux is None:
        return [f"no instance {root}"]
    failures = []
    visited = set()
    pending = [(output_iterm(mux).getNet(), 0, 0)]
    while pending:
        net, parity, depth = pending.pop()
        if net is None or net.getName() in visited:
            continue
        visited.add(net.getName())
        if depth > 64:
            failures.append(f"{net.getName()} is more than 64 stages from the root")
            continue
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if INVERTER.search(master):
                pending.append((output_iterm(inst).getNet(), parity + 1, depth + 1))
                continue
            if parity % 2:
                failures.append(f"{inst.getName()}/{iterm.getMTerm().getName()} sees {parity} inverters")
            if BUFFER.search(master) or GATE.search(master):
                pending.append((output_iterm(inst).getNet(), parity, depth + 1))
    return failures


if __name__ == "__main__":
    from openroad import Design, Tech

    database = os.environ.get("DATABASE")
    if not database or not os.path.exists(database):
        sys.exit(f"clock_parity: FAIL no database '{database}'")
    tech = Tech()
    design = Design(tech)
    design.readDb(database)
    found = check(design.getBlock())
    for failure in found[:20]:
        print(f"clock_parity: FAIL {failure}")
    if found:
        print(f"clock_parity: FAIL {len(found)} pins see an odd count of inverters in {database}")
        sys.exit(1)
    print(f"clock_parity: PASS every core_clk pin sees an even count of inverters in {database}")
