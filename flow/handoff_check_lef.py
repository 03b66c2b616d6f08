import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: handoff_check_lef.py ABSTRACT.lef NETLIST.v")
lef_path, netlist_path = sys.argv[1:]

# PORTS OF THE NETLIST
with open(netlist_path) as netlist:
    text = netlist.read()
module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S)
if not module:
    sys.exit(f"handoff_check_lef: FAIL no module in {netlist_path}")
ports = set()
for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", module.group(3), re.M):
    for name in (word.strip() for word in names.split(",")):
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            ports.update(f"{name}[{bit}]" for bit in range(low, high + 1))
        else:
            ports.add(name)
if not ports:
    sys.exit(f"handoff_check_lef: FAIL no port declared in {netlist_path}")

# ABSTRACT
with open(lef_path) as lef:
    lines = lef.read().splitlines()
size = None
pins = {}
obstructed = set()
section = None
for line in lines:
    words = line.split()
    if not words:
        continue
    if words[0] == "SIZE":
        size = (float(words[1]), float(words[3]))
    elif words[0] == "PIN":
        section = ("pin", words[1])
        pins[words[1]] = []
    elif words[0] == "OBS":
        section = ("obs", None)
    elif words[0] == "END" and len(words) > 1 and section and section[0] == "pin" and words[1] == section[1]:
        section = None
    elif words[0] == "END" and len(words) == 1 and section and section[0] == "obs":
        section = None
    elif words[0] == "LAYER" and section:
        layer = words[1]
        if section[0] == "obs":
            obstructed.add(layer)
    elif words[0] == "RECT" and section and section[0] == "pin":
        pins[section[1]].append([float(value) for value in words[1:5]])
if size is None:
    sys.exit(f"handoff_check_lef: FAIL {lef_path} has no SIZE")

# CHECKS
faults = []
faults += [f"port {name} has no PIN" for name in sorted(ports - set(pins))]
faults += [f"PIN {name} is no port of the netlist" for name in sorted(set(pins) - ports)]
width, height = size
for name, rects in sorted(pins.items()):
    on_edge = any(x1 <= 0 or y1 <= 0 or x2 >= width or y2 >= height for x1, y1, x2, y2 in rects)
    if not on_edge:
        faults.append(f"PIN {name} has no shape on the block's edge")
faults += [f"no OBS on {layer}" for layer in ("met1", "met2", "met3", "met4") if layer not in obstructed]
for fault in faults:
    print(f"handoff_check_lef: {fault}")
print(f"handoff_check_lef: {len(pins)} pins for {len(ports)} ports, OBS on {' '.join(sorted(obstructed))}")
if faults:
    sys.exit(f"handoff_check_lef: FAIL {len(faults)} faults in {lef_path}")
print(f"handoff_check_lef: PASS {lef_path}")
