import argparse
import concurrent.futures
import os
import subprocess
import sys
import tempfile

import numpy
import odb

ROUTING_LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]
CUT_BELOW = {"li1": "mcon", "met1": "via", "met2": "via2", "met3": "via3", "met4": "via4"}
CUT_LAYERS = ["mcon", "via", "via2", "via3", "via4"]
MIN_FIT_LENGTH = 10000.0             # um routed on a layer before its figure is fitted
MIN_FIT_VIAS = 1000
PROBE_RESISTANCE = 1e-3              # kohm per um, so a probe's resistance in ohm is its length in um


def parse_arguments():
    parser = argparse.ArgumentParser(description="Fit per-layer and average wire RC to an extraction")
    parser.add_argument("--db", required=True, help="detail-routed database")
    parser.add_argument("--spef", required=True, help="its extraction")
    parser.add_argument("--global-route", required=True, help="database of the same netlist with its route guides")
    parser.add_argument("--sram-lib", required=True, help="folder of the run's SRAM Liberty files")
    parser.add_argument("--run", required=True, help="run name written into the output")
    parser.add_argument("--check", nargs=2, metavar=("DB", "SPEF"), action="append", default=[],
                        help="another routed database and its extraction, fitted alone for comparison")
    parser.add_argument("--output", help="Tcl file to write")
    return parser.parse_args()


def plain(name):
    return name.replace("\\", "")


# ROUTED LENGTH AND VIAS
def read_routes(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    if database.getChip() is None:
        sys.exit(f"wire_rc: cannot read {path}")
    block = database.getChip().getBlock()
    unit = float(block.getDbUnitsPerMicron())
    routes = {}
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        lengths = dict.fromkeys(ROUTING_LAYERS, 0.0)
        vias = dict.fromkeys(CUT_LAYERS, 0)
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        while paths.getNextPath(path):
            last = (path.point.x(), path.point.y())
            step = odb.dbWirePathShape()
            while paths.getNextShape(step):
                shape = step.shape
                point = (step.point.x(), step.point.y())
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    vias[CUT_BELOW[via.getBottomLayer().getName()]] += 1
                elif shape.isSegment():
                    layer = step.layer.getName()
                    if layer not in lengths:
                        sys.exit(f"wire_rc: net {net.getName()} has a segment on {layer}")
                    lengths[layer] += (abs(point[0] - last[0]) + abs(point[1] - last[1])) / unit
                last = point
        routes[plain(net.getName())] = {"clock": net.getSigType() == "CLOCK", "lengths": lengths, "vias": vias}
    return routes, technology_figures(database)


def technology_figures(database):
    tech = database.getTech()
    figures = {}
    for layer in tech.getLayers():
        width = layer.getWidth() / tech.getDbUnitsPerMicron()
        if layer.getType() == "ROUTING":
            figures[layer.getName()] = (layer.getResistance() / width,
                                        (layer.getCapacitance() * width + 2 * layer.getEdgeCapacitance()) * 1e-12)
        elif layer.getType() == "CUT":
            figures[layer.getName()] = (layer.getResistance(), None)
    return figures


# EXTRACTED TOTALS
# Each net's total capacitance (ground and coupling) in F and the sum of its resistors in ohm.
def read_spef(path):
    names = {}
    totals = {}
    units = {"C": None, "R": None}
    scale = {"PF": 1e-12, "FF": 1e-15, "OHM": 1.0, "KOHM": 1e3}
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT") or line.startswith("*R_UNIT"):
                _, value, unit = line.split()
                units[line[1]] = float(value) * scale[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                _, name, capacitance = line.split()
                net = plain(names.get(name, name))
                totals[net] = [float(capacitance) * units["C"], 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
                net = None
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif section == "map" and line.startswith("*"):
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = fields[1]
                else:
                    section = None
            elif section == "res" and line.strip():
                fields = line.split()
                if len(fields) != 4:
                    sys.exit(f"wire_rc: unparsed resistor line in {path}: {line.strip()}")
                totals[net][1] += float(fields[3]) * units["R"]
    if units["C"] is None or units["R"] is None:
        sys.exit(f"wire_rc: {path} gives no C_UNIT or R_UNIT")
    if not totals:
        sys.exit(f"wire_rc: {path} holds no net")
    return totals


# ESTIMATED LENGTHS
# The estimates are run with probe figures of 1 ohm per um and nearly nothing elsewhere, so each net's
# resistance in their SPEF is the length that the estimate sees: the Steiner tree at placement and, for
# the global route, the guides on one layer per run.
def probe_script(folder, name, database, sram_lib, settings):
    spef = os.path.join(folder, f"{name}.spef")
    script = os.path.join(folder, f"{name}.tcl")
    lines = [
        "source flow/settings.tcl",
        "read_liberty $lib_ss",
        f"foreach master $sram_masters {{ read_liberty {sram_lib}/$master.lib }}",
        f"read_db {database}",
        "set_routing_layers -signal $signal_layers -clock $clock_layers",
    ] + settings + [
        f"estimate_parasitics -{'placement' if name == 'placement' else 'global_routing'} -spef_file {spef}",
    ]
    with open(script, "w") as tcl:
        tcl.write("\n".join(lines) + "\n")
    return script, spef


def estimated_lengths(routed, guides, layers, sram_lib):
    with tempfile.TemporaryDirectory(prefix="wire_rc_") as folder:
        return probe_lengths(folder, routed, guides, layers, sram_lib)


def probe_lengths(folder, routed, guides, layers, sram_lib):
    nothing = "-resistance 1e-12 -capacitance 1e-12"
    probes = {"placement": probe_script(folder, "placement", routed, sram_lib, [
        f"set_wire_rc -signal -resistance {PROBE_RESISTANCE} -capacitance 1e-4",
        f"set_wire_rc -clock -resistance {PROBE_RESISTANCE} -capacitance 1e-4",
    ])}
    for layer in layers:
        settings = [f"set_layer_rc -layer {other} {nothing}" for other in ROUTING_LAYERS[1:] if other != layer]
        settings += [f"set_layer_rc -layer {layer} -resistance {PROBE_RESISTANCE} -capacitance 1e-4"]
        settings += [f"set_layer_rc -via {cut} -resistance 1e-12" for cut in CUT_LAYERS]
        settings += [f"set_wire_rc -signal {nothing}", f"set_wire_rc -clock {nothing}"]
        probes[layer] = probe_script(folder, layer, guides, sram_lib, settings)

    # At most four single-thread sessions at once
    def run(script):
        return subprocess.run(["openroad", "-threads", "1", "-no_init", "-exit", script],
                              stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)

    with concurrent.futures.ThreadPoolExecutor(max_workers=4) as pool:
        finished = dict(zip(probes, pool.map(run, [script for script, _ in probes.values()])))
    lengths = {}
    for name, process in finished.items():
        spef = probes[name][1]
        if process.returncode != 0 or not os.path.exists(spef):
            sys.exit(f"wire_rc: the estimate '{name}' failed:\n{process.stdout[-3000:]}")
        lengths[name] = {net: resistance / (PROBE_RESISTANCE * 1e3) for net, (_, resistance) in read_spef(spef).items()}
    return lengths


def join(routes, totals, label):
    nets = sorted(name for name in routes if name in totals and sum(routes[name]["lengths"].values()) > 0)
    missing = [name for name in routes if name not in totals]
    if not nets:
        sys.exit(f"wire_rc: {label}: no routed net with a SPEF entry")
    if len(missing) > 0.01 * len(routes):
        sys.exit(f"wire_rc: {label}: {len(missing)} of {len(routes)} routed nets are not in the SPEF")
    print(f"wire_rc: {label}: {len(nets)} routed nets matched, {len(missing)} without a SPEF entry")
    return nets


# LEAST SQUARES
def quality(actual, predicted):
    residual = actual - predicted
    square = 1.0 - numpy.sum(residual ** 2) / numpy.sum((actual - actual.mean()) ** 2)
    relative = numpy.sqrt(numpy.mean((residual / numpy.maximum(actual, 1e-30)) ** 2))
    return {"r2": square, "relative_rms": relative, "sum_ratio": predicted.sum() / actual.sum()}


def length_matrix(table, nets, layers):
    return numpy.array([[table[name][layer] for layer in layers] for name in nets], dtype=float)


def routed_fit(routes, totals, nets):
    length_by_layer = {layer: sum(routes[name]["lengths"][layer] for name in nets) for layer in ROUTING_LAYERS}
    vias_by_cut = {cut: sum(routes[name]["vias"][cut] for name in nets) for cut in CUT_LAYERS}
    layers = [layer for layer in ROUTING_LAYERS if length_by_layer[layer] >= MIN_FIT_LENGTH]
    cuts = [cut for cut in CUT_LAYERS if vias_by_cut[cut] >= MIN_FIT_VIAS]
    lengths = length_matrix({name: routes[name]["lengths"] for name in nets}, nets, layers)
    vias = length_matrix({name: routes[name]["vias"] for name in nets}, nets, cuts)
    capacitance = numpy.array([totals[name][0] for name in nets])
    resistance = numpy.array([totals[name][1] for name in nets])

    # Capacitance on wire length alone: the vias' share is small and is spread over the lengths.
    capacitance_fit = numpy.linalg.lstsq(lengths, capacitance, rcond=None)[0]
    matrix = numpy.hstack([lengths, vias])
    resistance_fit = numpy.linalg.lstsq(matrix, resistance, rcond=None)[0]
    return {
        "layers": layers,
        "cuts": cuts,
        "length_by_layer": length_by_layer,
        "vias_by_cut": vias_by_cut,
        "capacitance": dict(zip(layers, capacitance_fit)),
        "resistance": dict(zip(layers + cuts, resistance_fit)),
        "capacitance_quality": quality(capacitance, lengths @ capacitance_fit),
        "resistance_quality": quality(resistance, matrix @ resistance_fit),
        "nets": len(nets),
    }


def wire_resistance(routed, routes, totals, nets):
    # Extracted resistance less that of the vias, which sits mostly in the contact stack at each pin
    return numpy.array([totals[name][1] - sum(routed["resistance"][cut] * routes[name]["vias"][cut] for cut in routed["cuts"])
                        for name in nets])


def guide_fit(routed, routes, totals, nets, estimated):
    layers = routed["layers"]
    nets = [name for name in nets if all(name in estimated[layer] for layer in layers)]
    guides = length_matrix({name: {layer: estimated[layer][name] for layer in layers} for name in nets}, nets, layers)
    capacitance = numpy.array([totals[name][0] for name in nets])
    resistance = wire_resistance(routed, routes, totals, nets)
    capacitance_fit = numpy.linalg.lstsq(guides, capacitance, rcond=None)[0]
    resistance_fit = numpy.linalg.lstsq(guides, resistance, rcond=None)[0]
    routed_capacitance = guides @ numpy.array([routed["capacitance"][layer] for layer in layers])
    return {
        "nets": len(nets),
        "length_by_layer": dict(zip(layers, guides.sum(axis=0))),
        "capacitance": dict(zip(layers, capacitance_fit)),
        "resistance": dict(zip(layers, resistance_fit)),
        "capacitance_quality": quality(capacitance, guides @ capacitance_fit),
        "resistance_quality": quality(resistance, guides @ resistance_fit),
        "routed_figures_quality": quality(capacitance, routed_capacitance),
    }


def clock_layers():
    with open("flow/settings.tcl") as settings:
        for line in settings:
            fields = line.split()
            if fields[:2] == ["set", "clock_layers"]:
                low, high = fields[2].split("-")
                return ROUTING_LAYERS[ROUTING_LAYERS.index(low):ROUTING_LAYERS.index(high) + 1]
    sys.exit("wire_rc: flow/settings.tcl sets no clock_layers")


# Averages for the estimates that know no layer. The capacitance is the ratio of the totals, so that every
# stage sees its extracted load. The signal resistance is a least-squares fit of the wire resistance, which
# the long nets decide: they run on met3 and met4, and only on them does the wire add delay.
def average_fit(routed, routes, totals, nets, steiner):
    averages = {}
    trunk_layers = clock_layers()
    for kind, clock in (("signal", False), ("clock", True)):
        chosen = [name for name in nets if routes[name]["clock"] == clock and steiner.get(name, 0) > 0]
        length = numpy.array([steiner[name] for name in chosen])
        routed_length = sum(sum(routes[name]["lengths"].values()) for name in chosen)
        capacitance = numpy.array([totals[name][0] for name in chosen])
        resistance = wire_resistance(routed, routes, totals, chosen)
        average_capacitance = capacitance.sum() / length.sum()
        average_resistance = float(resistance @ length / (length @ length))
        if clock:
            # The clock resistance is that of the clock layers. The clock nets' met1 and met2 are mostly the
            # access to each sink, which drives one pin and adds little delay, yet would double the fitted figure.
            trunk = {layer: sum(routes[name]["lengths"][layer] for name in chosen) for layer in trunk_layers}
            average_resistance = sum(routed["resistance"][layer] * trunk[layer] for layer in trunk_layers) / sum(trunk.values())
        averages[kind] = {
            "nets": len(chosen),
            "steiner_length": length.sum(),
            "routed_length": routed_length,
            "share": {layer: sum(routes[name]["lengths"][layer] for name in chosen) / routed_length for layer in ROUTING_LAYERS},
            "capacitance": average_capacitance,
            "resistance": average_resistance,
            "capacitance_quality": quality(capacitance, average_capacitance * length),
            "resistance_quality": quality(resistance, average_resistance * length),
        }
    return averages


# REPORT AND TCL
def describe(label, figures):
    return (f"{label}: R2 {figures['r2']:.3f}, relative rms {figures['relative_rms']:.3f}, "
            f"fitted/extracted total {figures['sum_ratio']:.3f}")


def report(arguments, routed, guided, averages, lef):
    print(f"wire_rc: {arguments.run}: {routed['nets']} nets, fitted layers {' '.join(routed['layers'])}, "
          f"vias {' '.join(routed['cuts'])}")
    print(f"{'layer':6s} {'routed um':>10s} {'guide um':>10s} {'R routed':>9s} {'R guide':>8s} {'R LEF':>8s} "
          f"{'C routed':>9s} {'C guide':>8s} {'C LEF':>7s}   (ohm/um, fF/um)")
    for layer in ROUTING_LAYERS:
        fitted = layer in routed["layers"]
        print(f"{layer:6s} {routed['length_by_layer'][layer]:10.0f} {guided['length_by_layer'].get(layer, 0):10.0f} "
              f"{routed['resistance'][layer] if fitted else float('nan'):9.4f} {guided['resistance'].get(layer, float('nan')):8.4f} "
              f"{lef[layer][0]:8.4f} {routed['capacitance'][layer] * 1e15 if fitted else float('nan'):9.4f} "
              f"{guided['capacitance'].get(layer, float('nan')) * 1e15:8.4f} {lef[layer][1] * 1e15:7.4f}")
    print(f"{'via':6s} {'count':>10s} {'R ohm':>10s} {'R LEF':>8s}")
    for cut in CUT_LAYERS:
        print(f"{cut:6s} {routed['vias_by_cut'][cut]:10d} {routed['resistance'].get(cut, float('nan')):10.3f} {lef[cut][0]:8.3f}")
    print("wire_rc: " + describe("C on routed length per layer", routed["capacitance_quality"]))
    print("wire_rc: " + describe("R on routed length per layer and vias", routed["resistance_quality"]))
    print("wire_rc: " + describe(f"C on guide length per layer ({guided['nets']} nets)", guided["capacitance_quality"]))
    print("wire_rc: " + describe("R of the wire on guide length per layer", guided["resistance_quality"]))
    print("wire_rc: " + describe("routed-length C figures applied to the guides", guided["routed_figures_quality"]))
    for kind, figures in averages.items():
        shares = " ".join(f"{layer} {figures['share'][layer]:.3f}" for layer in ROUTING_LAYERS if figures["share"][layer] > 0)
        print(f"wire_rc: {kind}: {figures['nets']} nets, {figures['routed_length']:.0f} um routed against "
              f"{figures['steiner_length']:.0f} um Steiner ({figures['routed_length'] / figures['steiner_length']:.3f}); {shares}")
        print(f"wire_rc: {kind}: per Steiner um R {figures['resistance']:.4f} ohm, C {figures['capacitance'] * 1e15:.4f} fF")
        print("wire_rc: " + describe(f"{kind} C on Steiner length", figures["capacitance_quality"]))
        print("wire_rc: " + describe(f"{kind} wire R on Steiner length", figures["resistance_quality"]))
        if kind == "clock":
            print(f"wire_rc: clock R is that of the clock layers {' '.join(clock_layers())}")


def write_tcl(path, arguments, routed, guided, averages, lef):
    lines = [
        f"# Generated by flow/wire_rc.py from run {arguments.run}: {os.path.basename(arguments.db)} extracted at ss "
        f"(rules.openrcx.sky130A.max.calibre), {os.path.basename(arguments.global_route)} for the guides.",
        "# Do not edit: run " + " ".join(["flow/wire_rc.py"] + sys.argv[1:]) + " again.",
        "# Layer figures are fitted on the global-route guide lengths, via figures on the routed vias,",
        "# and the averages on the placement Steiner lengths (the clock resistance is that of the clock layers).",
        f"# Fit quality (R2): layer C {guided['capacitance_quality']['r2']:.3f}, layer R {guided['resistance_quality']['r2']:.3f}, "
        f"signal C {averages['signal']['capacitance_quality']['r2']:.3f}, clock C {averages['clock']['capacitance_quality']['r2']:.3f}.",
        "# Units are those of the Liberty files: kohm and pF per um, kohm per via.",
        "",
        "# LAYERS",
    ]
    for layer in ROUTING_LAYERS[1:]:
        if layer in guided["capacitance"]:
            lines.append(f"set_layer_rc -layer {layer} -resistance {guided['resistance'][layer] * 1e-3:.4e} "
                         f"-capacitance {guided['capacitance'][layer] * 1e12:.4e}")
        else:
            resistance, capacitance = lef[layer]
            lines.append(f"set_layer_rc -layer {layer} -resistance {resistance * 1e-3:.4e} -capacitance {capacitance * 1e12:.4e}"
                         f"  ;# {routed['length_by_layer'][layer]:.0f} um routed, technology LEF figure")
    lines += ["", "# VIAS"]
    for cut in CUT_LAYERS:
        if cut in routed["cuts"]:
            lines.append(f"set_layer_rc -via {cut} -resistance {routed['resistance'][cut] * 1e-3:.4e}")
        else:
            lines.append(f"set_layer_rc -via {cut} -resistance {lef[cut][0] * 1e-3:.4e}"
                         f"  ;# {routed['vias_by_cut'][cut]} vias routed, technology LEF figure")
    lines += ["", "# PLACEMENT AND CLOCK TREE"]
    for kind in ("signal", "clock"):
        lines.append(f"set_wire_rc -{kind} -resistance {averages[kind]['resistance'] * 1e-3:.4e} "
                     f"-capacitance {averages[kind]['capacitance'] * 1e12:.4e}")
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"wire_rc: wrote {path}")


def main():
    arguments = parse_arguments()
    routes, lef = read_routes(arguments.db)
    totals = read_spef(arguments.spef)
    nets = join(routes, totals, arguments.run)
    routed = routed_fit(routes, totals, nets)
    estimated = estimated_lengths(arguments.db, arguments.global_route, routed["layers"], arguments.sram_lib)
    guided = guide_fit(routed, routes, totals, nets, estimated)
    averages = average_fit(routed, routes, totals, nets, estimated["placement"])
    report(arguments, routed, guided, averages, lef)

    figures = list(guided["capacitance"].values()) + list(guided["resistance"].values())
    figures += [averages[kind][name] for kind in averages for name in ("capacitance", "resistance")]
    figures += [routed["resistance"][cut] for cut in routed["cuts"]]
    if any(value <= 0 for value in figures):
        sys.exit("wire_rc: a fitted figure is not positive")

    for database, spef in arguments.check:
        other_routes, _ = read_routes(database)
        other_totals = read_spef(spef)
        other_nets = join(other_routes, other_totals, os.path.basename(database))
        other = routed_fit(other_routes, other_totals, other_nets)
        print(f"wire_rc: {os.path.basename(database)}: " + describe("C on routed length per layer", other["capacitance_quality"]))
        print(f"wire_rc: {os.path.basename(database)}: own fit (ohm/um, fF/um) " + " ".join(
            f"{layer} {other['resistance'][layer]:.4f} {other['capacitance'][layer] * 1e15:.4f}" for layer in other["layers"]))

    if arguments.output:
        write_tcl(arguments.output, arguments, routed, guided, averages, lef)


main()
