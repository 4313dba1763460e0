#!/usr/bin/env python3

import argparse
import collections
import math
import os
import sys

import numpy

# Set from the routed nets: the metal layers that carry signal wire, and the cuts to them
SIGNAL_LAYERS = ["M2", "M3", "M4", "M5"]
CUT_LAYERS = ["V1", "V2", "V3", "V4"]
LENGTH_BINS = [0, 5, 10, 20, 50, 100, math.inf]


# PLATFORM RC
def read_platform(path):
    """Layer and wire values (kohm/um, fF/um) and cut resistances (ohm) of a
    setRC.tcl, with its lines kept for the proposed file."""
    values = {}
    cuts = {}
    lines = []
    with open(path) as rc:
        for line in rc:
            lines.append(line.rstrip("\n"))
            words = line.split()
            if len(words) < 2 or words[0] not in ("set_layer_rc", "set_wire_rc"):
                continue
            options = dict(zip(words[1::2], words[2::2]))
            if words[0] == "set_layer_rc" and "-via" in options:
                cuts[options["-via"]] = float(options["-resistance"]) * 1e3
            elif words[0] == "set_layer_rc":
                values[options["-layer"]] = (float(options["-resistance"]), float(options["-capacitance"]))
            elif words[1] in ("-signal", "-clock") and "-capacitance" in words:
                at = words.index
                values[words[1][1:]] = (float(words[at("-resistance") + 1]), float(words[at("-capacitance") + 1]))
    for key in SIGNAL_LAYERS + ["signal", "clock"]:
        if key not in values:
            raise SystemExit(f"{path}: no value for {key}")
    for layer in CUT_LAYERS:
        if layer not in cuts:
            raise SystemExit(f"{path}: no resistance for {layer}")
    return values, cuts, lines


# SPEF
def plain(name):
    """The extraction escapes dots as well as brackets, the database only brackets."""
    return name.replace("\\", "")


class Net:
    __slots__ = ("cap_ff", "res_ohm", "elmore_ps", "sinks", "loops")


def read_spef(path):
    """Total capacitance, summed resistance and the wire-only Elmore delay to
    the slowest sink of every net. Pin capacitance is left out on both sides."""
    nets = {}
    names = {}
    cap_scale = res_scale = None
    section = None
    with open(path) as spef:
        lines = iter(spef)
        for line in lines:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                cap_scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                res_scale = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*PORTS") or line.startswith("*D_NET"):
                section = None
            if section == "map" and line.startswith("*") and not line.startswith("*NAME_MAP"):
                key, value = line.split(None, 1)
                names[key] = value.strip()
            if line.startswith("*D_NET"):
                if cap_scale is None or res_scale is None:
                    raise SystemExit(f"{path}: no *C_UNIT or *R_UNIT before the first net")
                name, total = line.split()[1:3]
                name = plain(names.get(name, name))
                nets[name] = read_net(lines, float(total) * cap_scale, cap_scale, res_scale)
    if not nets:
        raise SystemExit(f"{path}: no *D_NET found")
    return nets


def read_net(lines, total_ff, cap_scale, res_scale):
    driver = None
    sinks = []
    caps = collections.defaultdict(float)
    edges = collections.defaultdict(list)
    res_ohm = 0.0
    section = None
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "*END":
            break
        if fields[0] in ("*CONN", "*CAP", "*RES"):
            section = fields[0]
            continue
        if section == "*CONN":
            kind, node, direction = fields[:3]
            drives = (kind == "*I" and direction == "O") or (kind == "*P" and direction == "I")
            if drives:
                driver = node
            else:
                sinks.append(node)
        elif section == "*CAP":
            caps[fields[1]] += float(fields[-1]) * cap_scale
        elif section == "*RES":
            ohms = float(fields[3]) * res_scale
            res_ohm += ohms
            edges[fields[1]].append((fields[2], ohms))
            edges[fields[2]].append((fields[1], ohms))
    net = Net()
    net.cap_ff = total_ff
    net.res_ohm = res_ohm
    net.sinks = len(sinks)
    net.elmore_ps, net.loops = elmore(driver, sinks, caps, edges)
    return net


def elmore(driver, sinks, caps, edges):
    """Worst Elmore delay (ps) over a spanning tree from the driver; edges
    that close a loop are counted and left out."""
    if driver is None or driver not in edges:
        return 0.0, 0
    parent = {driver: (None, 0.0)}
    order = [driver]
    loops = 0
    for node in order:
        for other, ohms in edges[node]:
            if other not in parent:
                parent[other] = (node, ohms)
                order.append(other)
            elif parent[node][0] != other:
                loops += 1
    downstream = {node: caps.get(node, 0.0) for node in order}
    for node in reversed(order[1:]):
        downstream[parent[node][0]] += downstream[node]
    delay = {driver: 0.0}
    for node in order[1:]:
        above, ohms = parent[node]
        delay[node] = delay[above] + ohms * downstream[node] * 1e-3
    worst = max((delay.get(sink, 0.0) for sink in sinks), default=0.0)
    return worst, loops // 2


# NET TABLES
def read_table(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        for column in ["net", "type", "pins", "pin_cap_ff", "wire_um"] + SIGNAL_LAYERS + CUT_LAYERS:
            if column not in header:
                raise SystemExit(f"{path}: no column {column}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise SystemExit(f"{path}:{number}: {len(fields)} fields, the header has {len(header)}")
            values = dict(zip(header, fields))
            rows[plain(values["net"])] = values
    if not rows:
        raise SystemExit(f"{path}: no nets")
    return rows


def lengths(row):
    return [float(row[layer]) for layer in SIGNAL_LAYERS]


def cuts(row):
    return [float(row[layer]) for layer in CUT_LAYERS]


def dominant(row):
    values = lengths(row)
    if max(values) == 0:
        return "none"
    return SIGNAL_LAYERS[values.index(max(values))]


def length_bin(um):
    for low, high in zip(LENGTH_BINS, LENGTH_BINS[1:]):
        if low <= um < high:
            return f"{low:g}-{high:g} um" if high != math.inf else f"{low:g} um and more"
    return "none"


# STATISTICS
def percentiles(values):
    if not values:
        return "no nets"
    p10, p25, p50, p75, p90 = numpy.percentile(values, [10, 25, 50, 75, 90])
    return f"{len(values):6d} {p10:6.2f} {p25:6.2f} {p50:6.2f} {p75:6.2f} {p90:6.2f}"


def scatter(out, title, pairs, groups):
    """Ratio of extracted to estimated value, overall and by group."""
    print(f"\n{title}", file=out)
    print(f"{'group':22s} {'nets':>6s} {'p10':>6s} {'p25':>6s} {'p50':>6s} {'p75':>6s} {'p90':>6s} {'sum ratio':>9s}", file=out)
    grouped = collections.defaultdict(list)
    for net, (extracted, estimated) in pairs.items():
        if estimated > 0 and extracted > 0:
            grouped["all"].append((extracted, estimated))
            grouped[groups(net)].append((extracted, estimated))
    for group in sorted(grouped, key=lambda name: (name != "all", group_order(name))):
        values = grouped[group]
        ratios = [extracted / estimated for extracted, estimated in values]
        total = sum(extracted for extracted, _ in values) / sum(estimated for _, estimated in values)
        print(f"{group:22s} {percentiles(ratios)} {total:9.3f}", file=out)


def group_order(name):
    for index, (low, high) in enumerate(zip(LENGTH_BINS, LENGTH_BINS[1:])):
        if name.startswith(f"{low:g}-") or name.startswith(f"{low:g} um"):
            return f"{index:02d}"
    return name


def least_squares(rows, targets, columns):
    matrix = numpy.array([columns(row) for row in rows])
    vector = numpy.array(targets)
    solution, *_ = numpy.linalg.lstsq(matrix, vector, rcond=None)
    residual = vector - matrix @ solution
    relative = numpy.abs(residual) / numpy.maximum(vector, 1e-9)
    return solution, float(numpy.sqrt(numpy.mean(residual ** 2))), float(numpy.median(relative))


# ANALYSIS
def used_layers(routed):
    metals = [f"M{number}" for number in range(2, 10)]
    used = [layer for layer in metals
            if layer in next(iter(routed.values())) and sum(float(row[layer]) for row in routed.values()) > 0]
    if not used:
        raise SystemExit("no routed wire on M2 and above")
    top = int(used[-1][1:])
    SIGNAL_LAYERS[:] = [f"M{number}" for number in range(2, top + 1)]
    CUT_LAYERS[:] = [f"V{number}" for number in range(1, top)]


def analyse(args):
    signoff = read_spef(args.signoff)
    routed = read_table(args.routed)
    used_layers(routed)
    platform, cut_ohms, platform_lines = read_platform(args.platform_rc)
    route = read_table(args.route)
    global_route = read_spef(args.global_route)
    placement = read_spef(args.placement)

    common = [name for name in routed if name in signoff and name in global_route
              and name in placement and name in route]
    if len(common) < 0.95 * len(routed):
        raise SystemExit(f"only {len(common)} of {len(routed)} nets are in every file")
    signal = [name for name in common if routed[name]["type"] == "SIGNAL" and signoff[name].sinks > 0]
    clock = [name for name in common if routed[name]["type"] == "CLOCK" and signoff[name].sinks > 0]

    out = open(args.report, "w") if args.report else sys.stdout
    print(f"Written by flow/scripts/rc_fit.py from {args.signoff}, {args.global_route}, {args.placement}", file=out)
    print(f"signal nets {len(signal)}, clock nets {len(clock)}, nets in the extraction {len(signoff)}", file=out)
    loops = sum(1 for name in common if signoff[name].loops)
    print(f"extracted nets with resistor loops (left out of the Elmore figures) {loops}", file=out)

    # Scatter
    by_length = lambda name: length_bin(float(routed[name]["wire_um"]))
    by_layer = lambda name: "mostly " + dominant(routed[name])
    for label, estimate in (("global route", global_route), ("placement", placement)):
        for quantity, value in (("capacitance", "cap_ff"), ("resistance", "res_ohm"), ("Elmore delay", "elmore_ps")):
            pairs = {name: (getattr(signoff[name], value), getattr(estimate[name], value)) for name in signal}
            scatter(out, f"{quantity}, extraction / {label} estimate, signal nets by routed length", pairs, by_length)
            scatter(out, f"{quantity}, extraction / {label} estimate, signal nets by dominant routed layer", pairs, by_layer)
        pairs = {name: (signoff[name].cap_ff, estimate[name].cap_ff) for name in clock}
        scatter(out, f"capacitance, extraction / {label} estimate, clock nets", pairs, by_length)

    # Lengths
    print("\nwire length of the signal nets, global route against detailed route (um)", file=out)
    print(f"{'layer':6s} {'global':>10s} {'detailed':>10s} {'ratio':>6s}", file=out)
    for index, layer in enumerate(SIGNAL_LAYERS + CUT_LAYERS):
        global_sum = sum(float(route[name][layer]) for name in signal)
        routed_sum = sum(float(routed[name][layer]) for name in signal)
        print(f"{layer:6s} {global_sum:10.0f} {routed_sum:10.0f} {routed_sum / max(global_sum, 1):6.3f}", file=out)

    # Capacitance fits
    extracted_cap = [signoff[name].cap_ff for name in signal]
    fit_routed, rms_routed, median_routed = least_squares(
        [routed[name] for name in signal], extracted_cap, lambda row: lengths(row) + cuts(row))
    fit_wire, rms_wire, median_wire = least_squares(
        [routed[name] for name in signal], extracted_cap, lengths)
    fit_route, rms_route, median_route = least_squares(
        [route[name] for name in signal], extracted_cap, lengths)
    print("\ncapacitance fits on the signal nets (fF/um, fF a cut)", file=out)
    print(f"{'term':6s} {'platform':>9s} {'detailed, cuts':>15s} {'detailed':>9s} {'global':>9s}", file=out)
    for index, layer in enumerate(SIGNAL_LAYERS):
        print(f"{layer:6s} {platform[layer][1]:9.4f} {fit_routed[index]:15.4f} {fit_wire[index]:9.4f} {fit_route[index]:9.4f}", file=out)
    for index, layer in enumerate(CUT_LAYERS):
        print(f"{layer:6s} {'':9s} {fit_routed[len(SIGNAL_LAYERS) + index]:15.4f}", file=out)
    print(f"{'rms fF':6s} {'':9s} {rms_routed:15.3f} {rms_wire:9.3f} {rms_route:9.3f}", file=out)
    print(f"{'median':6s} {'':9s} {median_routed:15.3f} {median_wire:9.3f} {median_route:9.3f}  (relative error)", file=out)

    # Steps from the estimate to the extraction
    print("\nwire capacitance of the signal nets (pF), from the estimate to the extraction", file=out)
    print(f"{'step':52s} {'all':>8s} {'under 20 um':>11s} {'20 um up':>9s}", file=out)
    short = [name for name in signal if float(routed[name]["wire_um"]) < 20]
    long = [name for name in signal if float(routed[name]["wire_um"]) >= 20]
    steps = (
        ("global route lengths, platform values (estimate)", lambda name: global_route[name].cap_ff),
        ("detailed route lengths, platform values",
         lambda name: sum(platform[layer][1] * value for layer, value in zip(SIGNAL_LAYERS, lengths(routed[name])))),
        ("detailed route lengths, fitted values without cuts",
         lambda name: float(numpy.dot(fit_wire, lengths(routed[name])))),
        ("extraction", lambda name: signoff[name].cap_ff),
    )
    for label, value in steps:
        totals = [sum(value(name) for name in names) * 1e-3 for names in (signal, short, long)]
        print(f"{label:52s} {totals[0]:8.2f} {totals[1]:11.2f} {totals[2]:9.2f}", file=out)

    # Resistance fits, with the cuts at the extraction's own values
    def wire_ohms(table, name):
        return signoff[name].res_ohm - sum(cut_ohms[layer] * float(table[name][layer]) for layer in CUT_LAYERS)
    fit_res_routed, rms_res_routed, _ = least_squares(
        [routed[name] for name in signal], [wire_ohms(routed, name) for name in signal], lengths)
    fit_res_route, rms_res_route, _ = least_squares(
        [route[name] for name in signal], [wire_ohms(route, name) for name in signal], lengths)
    fit_res_cuts, _, _ = least_squares(
        [routed[name] for name in signal], [signoff[name].res_ohm for name in signal],
        lambda row: lengths(row) + cuts(row))
    print("\nresistance fits on the signal nets (ohm/um, ohm a cut)", file=out)
    print(f"{'term':6s} {'platform':>9s} {'detailed':>9s} {'global':>9s} {'detailed, cuts free':>20s}", file=out)
    for index, layer in enumerate(SIGNAL_LAYERS):
        print(f"{layer:6s} {platform[layer][0] * 1e3:9.2f} {fit_res_routed[index]:9.2f} "
              f"{fit_res_route[index]:9.2f} {fit_res_cuts[index]:20.2f}", file=out)
    for index, layer in enumerate(CUT_LAYERS):
        print(f"{layer:6s} {cut_ohms[layer]:9.2f} {'':9s} {'':9s} {fit_res_cuts[len(SIGNAL_LAYERS) + index]:20.2f}", file=out)
    print(f"{'rms':6s} {'':9s} {rms_res_routed:9.2f} {rms_res_route:9.2f}  (ohm)", file=out)

    # Placement estimate: its wire is the Steiner length at one value per um.
    # The clock is estimated with M5's values (set_wire_rc -clock -layer M5).
    def wire_fit(names, platform):
        resistance, capacitance = platform
        steiner = sum(placement[name].cap_ff for name in names) / capacitance
        cap_per_um = sum(signoff[name].cap_ff for name in names) / steiner
        res_per_um = sum(signoff[name].res_ohm for name in names) / steiner * 1e-3
        return res_per_um, cap_per_um
    signal_wire = wire_fit(signal, platform["signal"])
    clock_wire = wire_fit(clock, platform["M5"])
    print("\nplacement estimate, one value per um over the Steiner length (kohm/um, fF/um)", file=out)
    print(f"signal: platform {platform['signal'][0]:.4e} {platform['signal'][1]:.4e}, "
          f"fitted {signal_wire[0]:.4e} {signal_wire[1]:.4e}", file=out)
    print(f"clock:  platform M5 {platform['M5'][0]:.4e} {platform['M5'][1]:.4e}, "
          f"fitted {clock_wire[0]:.4e} {clock_wire[1]:.4e}", file=out)

    # Clock nets at global route
    fit_clock, rms_clock, _ = least_squares(
        [route[name] for name in clock], [signoff[name].cap_ff for name in clock], lengths)
    print("clock nets at global route (fF/um): " + ", ".join(
        f"{layer} {value:.4f}" for layer, value in zip(SIGNAL_LAYERS, fit_clock)) + f", rms {rms_clock:.3f} fF", file=out)

    # Named nets
    for name in args.net or []:
        if name in signoff:
            print(f"\nnet {name}: extraction {signoff[name].cap_ff:.2f} fF {signoff[name].res_ohm:.0f} ohm "
                  f"{signoff[name].elmore_ps:.2f} ps, global route {global_route[name].cap_ff:.2f} fF "
                  f"{global_route[name].res_ohm:.0f} ohm {global_route[name].elmore_ps:.2f} ps, placement "
                  f"{placement[name].cap_ff:.2f} fF; routed " + ", ".join(
                      f"{layer} {float(routed[name][layer]):.1f}" for layer in SIGNAL_LAYERS + CUT_LAYERS), file=out)

    # Proposed layer RC
    # Capacitance is fitted on the global route's lengths, which the estimate
    # uses. Resistance is taken from the detailed route's fit: fitted on the
    # global route's lengths it takes up the detailed route's extra cuts, and
    # the estimate's Steiner trees already put more wire between driver and
    # far sinks than the detailed route did.
    if args.rc_file:
        proposed = {layer: (fit_res_routed[index] * 1e-3, fit_route[index]) for index, layer in enumerate(SIGNAL_LAYERS)}
        proposed["-signal"] = signal_wire
        proposed["-clock"] = clock_wire
        with open(args.rc_file, "w") as rc:
            print(f"# Written by flow/scripts/rc_fit.py from {args.signoff} and the routes of the same database,", file=rc)
            print(f"# with the other lines of {args.platform_rc}", file=rc)
            for line in platform_lines:
                words = line.split()
                key = words[2] if words[:2] == ["set_layer_rc", "-layer"] else words[1] if len(words) > 1 else None
                if words and words[0] in ("set_layer_rc", "set_wire_rc") and key in proposed:
                    resistance, capacitance = proposed.pop(key)
                    line = f"{' '.join(words[:3] if words[0] == 'set_layer_rc' else words[:2])} " \
                           f"-resistance {resistance:.4E} -capacitance {capacitance:.4E}"
                if not line.startswith("#"):
                    print(line, file=rc)
            if proposed:
                raise SystemExit(f"{args.platform_rc}: no line for {' '.join(proposed)}")
    if out is not sys.stdout:
        out.close()


# COMPARISON
def read_summary(path):
    with open(path) as summary:
        values = dict(line.rstrip("\n").split("\t", 1) for line in summary if "\t" in line)
    for key in ("corner", "setup_wns_ps", "setup_tns_ps", "setup_failing_endpoints", "hold_wns_ps",
                "max_slew_violations", "max_capacitance_violations"):
        if key not in values:
            raise SystemExit(f"{path}: no {key}")
    return values


def read_values(path, columns):
    values = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:len(columns) + 1] != ["pin"] + columns:
            raise SystemExit(f"{path}: expected the columns pin {' '.join(columns)}")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            numbers = [float(field) for field in fields[1:]]
            values[fields[0]] = [number if abs(number) < 1e6 else None for number in numbers]
    if not values:
        raise SystemExit(f"{path}: no pins")
    return values


def spread(values):
    p50, p90, p95, p99 = numpy.percentile(values, [50, 90, 95, 99])
    return f"{len(values):6d} {p50:8.2f} {p90:8.2f} {p95:8.2f} {p99:8.2f} {max(values):8.2f}"


def compare(args):
    signoff = read_summary(f"{args.signoff}/summary.tsv")
    estimate = read_summary(f"{args.estimate}/summary.tsv")
    if signoff["corner"] != estimate["corner"]:
        raise SystemExit(f"corners differ: {signoff['corner']} and {estimate['corner']}")
    print(f"{'figure':28s} {'estimate':>10s} {'extraction':>10s} {'gap':>9s}")
    for key in ("setup_wns_ps", "setup_tns_ps", "setup_failing_endpoints", "hold_wns_ps", "hold_tns_ps",
                "hold_failing_endpoints", "max_slew_violations", "max_capacitance_violations"):
        gap = float(estimate[key]) - float(signoff[key])
        print(f"{key:28s} {float(estimate[key]):10.2f} {float(signoff[key]):10.2f} {gap:9.2f}")

    # Margins: how far the estimate is optimistic, endpoint by endpoint and
    # pin by pin, and what it reads where the extraction fails
    print(f"\n{'estimate against extraction':44s} {'count':>6s} {'p50':>8s} {'p90':>8s} {'p95':>8s} {'p99':>8s} {'max':>8s}")
    extracted = read_values(f"{args.signoff}/endpoints.tsv", ["setup_ps", "hold_ps"])
    estimated = read_values(f"{args.estimate}/endpoints.tsv", ["setup_ps", "hold_ps"])
    both = {pin: (value, estimated[pin]) for pin, value in extracted.items() if pin in estimated}
    # The corner's own check must have endpoints to compare, the other one may not
    judged = "setup" if signoff["corner"] == "slow" else "hold"
    for index, kind, window in ((0, "setup", args.setup_window), (1, "hold", args.hold_window)):
        pairs = [(extraction[index], estimation[index]) for extraction, estimation in both.values()
                 if extraction[index] is not None and estimation[index] is not None]
        near = [estimation - extraction for extraction, estimation in pairs if min(extraction, estimation) < window]
        failing = [estimation for extraction, estimation in pairs if extraction < 0]
        if not near and kind == judged:
            raise SystemExit(f"no endpoint with {kind} slack under {window} ps in both views")
        if not near:
            print(f"{kind + ' slack, estimate - extraction (ps)':44s} no endpoint under {window:g} ps")
            continue
        print(f"{kind + ' slack, estimate - extraction (ps)':44s} {spread(near)}  (under {window:g} ps)")
        if failing:
            print(f"{kind + ' slack of the estimate at misses (ps)':44s} {spread(failing)}")
    extracted = read_values(f"{args.signoff}/slews.tsv", ["slew_ps"])
    estimated = read_values(f"{args.estimate}/slews.tsv", ["slew_ps"])
    ratios = [value[0] / estimated[pin][0] for pin, value in extracted.items()
              if pin in estimated and estimated[pin][0] and value[0] is not None and value[0] > args.slew_floor]
    if not ratios:
        raise SystemExit(f"no pin with a slew over {args.slew_floor} ps in the extraction")
    print(f"{'slew, extraction / estimate':44s} {spread(ratios)}  (over {args.slew_floor:g} ps)")
    misses = {}
    with open(f"{args.signoff}/electrical.rpt") as report:
        for line in report:
            fields = line.split()
            if len(fields) == 5 and fields[-1] == "(VIOLATED)":
                misses[fields[0]] = float(fields[1])
    missed = [100 * (1 - estimated[pin][0] / limit) for pin, limit in misses.items() if pin in estimated]
    if len(missed) != len(misses):
        raise SystemExit(f"{len(misses) - len(missed)} slew misses of the extraction have no slew in the estimate")
    if missed:
        print(f"{'slew margin to flag each slew miss (%)':44s} {spread(missed)}")
    else:
        print(f"{'slew margin to flag each slew miss (%)':44s} no slew miss in the extraction")
    if args.spef:
        extracted = read_spef(args.spef)
        estimated = read_spef(f"{args.estimate}/estimate.spef")
        ratios = [net.cap_ff / estimated[name].cap_ff for name, net in extracted.items()
                  if name in estimated and estimated[name].cap_ff > 0 and net.cap_ff > args.cap_floor]
        print(f"{'net capacitance, extraction / estimate':44s} {spread(ratios)}  (over {args.cap_floor:g} fF)")

    limit = args.setup_ps if judged == "setup" else args.hold_ps
    gap = abs(float(estimate[f"{judged}_wns_ps"]) - float(signoff[f"{judged}_wns_ps"]))
    if gap > limit:
        print(f"FAIL worst {judged} slack differs by {gap:.2f} ps, more than {limit:g} ps")
        return 1
    print(f"PASS worst {judged} slack within {limit:g} ps ({gap:.2f} ps)")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    fit = commands.add_parser("fit")
    fit.add_argument("--signoff", required=True, help="extracted SPEF")
    fit.add_argument("--routed", required=True, help="nets.tsv of the SPEF view")
    fit.add_argument("--route", required=True, help="nets.tsv of the global route view")
    fit.add_argument("--global-route", required=True, help="estimate.spef of the global route view")
    fit.add_argument("--placement", required=True, help="estimate.spef of the placement view")
    fit.add_argument("--platform-rc", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/setRC.tcl"))
    fit.add_argument("--report")
    fit.add_argument("--rc-file")
    fit.add_argument("--net", action="append")
    check = commands.add_parser("compare")
    check.add_argument("--signoff", required=True, help="folder of the SPEF view")
    check.add_argument("--estimate", required=True, help="folder of one estimate")
    check.add_argument("--spef", help="extracted SPEF, for the net capacitance")
    check.add_argument("--setup-ps", type=float, default=15.0)
    check.add_argument("--hold-ps", type=float, default=5.0)
    check.add_argument("--setup-window", type=float, default=50.0)
    check.add_argument("--hold-window", type=float, default=30.0)
    check.add_argument("--slew-floor", type=float, default=200.0)
    check.add_argument("--cap-floor", type=float, default=5.0)
    args = parser.parse_args()
    if args.command == "fit":
        analyse(args)
        return 0
    return compare(args)


if __name__ == "__main__":
    sys.exit(main())
