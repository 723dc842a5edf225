#!/usr/bin/env python3
import argparse
import csv
import math
import re
import sys

import numpy

LENGTH_BINS = [(0, 20), (20, 50), (50, 100), (100, 200), (200, math.inf)]
CAP_UNITS = {"PF": 1e3, "FF": 1.0}
RES_UNITS = {"OHM": 1.0, "KOHM": 1e3}


class Refusal(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# SPEF
# Every net must parse: a total, *CONN, *CAP and *RES lines of the standard
# form, and *END. A net's C is its total (ground and coupling), its R the sum
# of its resistors.
def read_spef(path, design):
    nets = {}
    names = {}
    cap_scale = res_scale = None
    section = None
    net = None
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if net is None:
                if key == "*DESIGN":
                    found = line.split('"')[1] if '"' in line else ""
                    if found != design:
                        raise Refusal(f"{path} is of {found or 'no design'}, not {design}")
                elif key == "*C_UNIT":
                    cap_scale = float(fields[1]) * CAP_UNITS[fields[2].upper()]
                elif key == "*R_UNIT":
                    res_scale = float(fields[1]) * RES_UNITS[fields[2].upper()]
                elif key == "*NAME_MAP":
                    section = "map"
                elif key == "*PORTS":
                    section = "ports"
                elif key == "*D_NET":
                    if cap_scale is None or res_scale is None:
                        raise Refusal(f"{path} has no *C_UNIT or *R_UNIT before its first net")
                    if len(fields) != 3:
                        raise Refusal(f"SPEF net at {path}:{number} does not parse: {line.strip()}")
                    name = plain(names.get(fields[1], fields[1]))
                    try:
                        total = float(fields[2]) * cap_scale
                    except ValueError:
                        raise Refusal(f"SPEF net {name} does not parse at {path}:{number}: {line.strip()}")
                    net = [name, total, 0.0, 0]
                    section = None
                elif section == "map" and key.startswith("*"):
                    if len(fields) != 2:
                        raise Refusal(f"name map line does not parse at {path}:{number}: {line.strip()}")
                    names[key] = fields[1]
                continue

            try:
                if key in ("*CONN", "*CAP", "*RES"):
                    section = key
                elif key == "*END":
                    name, total, resistance, resistors = net
                    nets[name] = (total, resistance * res_scale, resistors)
                    net = None
                elif section == "*CONN" and key in ("*I", "*P", "*N"):
                    pass
                elif section == "*CAP" and len(fields) in (3, 4):
                    float(fields[-1])
                elif section == "*RES" and len(fields) == 4:
                    net[2] += float(fields[3])
                    net[3] += 1
                else:
                    raise ValueError
            except ValueError:
                raise Refusal(f"SPEF net {net[0]} does not parse at {path}:{number}: {line.strip()}")
    if net is not None:
        raise Refusal(f"SPEF net {net[0]} has no *END in {path}")
    if not nets:
        raise Refusal(f"{path} holds no net")
    return nets


# SESSION TABLES
def read_nets(path):
    with open(path) as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    if not rows or "delay_ps" not in rows[0]:
        raise Refusal(f"{path} is empty or has no delay column")
    return {plain(row["net"]): row for row in rows}


def read_vias(path):
    vias = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise Refusal(f"{path} does not parse: {line.strip()}")
            vias[fields[0]] = fields[1:]
    return vias


def read_global_route(path):
    lengths = {}
    with open(path) as table:
        header = table.readline().split()
        if header[:5] != ["tool", "net", "total_wl", "#pins", "#vias"]:
            raise Refusal(f"{path} does not have the columns of report_wire_length")
        layers = [field[:-3] for field in header[5:]]
        for number, line in enumerate(table, 2):
            fields = line.split()
            if not fields:
                continue
            try:
                values = [float(field) for field in fields[2:]]
                if len(values) != len(header) - 2:
                    raise ValueError
            except ValueError:
                raise Refusal(f"global route length does not parse at {path}:{number}: {line.strip()}")
            per_layer = {layer: value for layer, value in zip(layers, values[3:]) if value > 0}
            lengths[plain(fields[1])] = (values[0], int(values[2]), per_layer)
    if not lengths:
        raise Refusal(f"{path} holds no global route lengths")
    return lengths


# DETAILED ROUTE
# Lengths per layer between the points of each routed path of the DEF, and
# vias counted by the cut layer that they cross.
def read_def_routes(path, vias):
    routes = {}
    units = None
    in_nets = False
    statement = []
    with open(path) as def_file:
        for line in def_file:
            if not in_nets:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("NETS "):
                    in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            statement.extend(line.split())
            if statement and statement[-1] == ";":
                name, lengths, cuts = route_of(statement, vias, units)
                routes[plain(name)] = (lengths, cuts)
                statement = []
    if units is None or not in_nets:
        raise Refusal(f"{path} has no UNITS or NETS section")
    return routes


def route_of(tokens, vias, units):
    name = tokens[1]
    lengths = {}
    cuts = {}
    layer = None
    last = None
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "FIXED", "COVER", "NEW"):
            layer = tokens[index + 1]
            last = None
            index += 2
            continue
        if layer is None:
            index += 1
            continue
        if token == "(":
            close = tokens.index(")", index)
            point = tokens[index + 1:close]
            x = last[0] if point[0] == "*" else float(point[0])
            y = last[1] if point[1] == "*" else float(point[1])
            if last is not None:
                lengths[layer] = lengths.get(layer, 0.0) + (abs(x - last[0]) + abs(y - last[1])) / units
            last = (x, y)
            index = close + 1
        elif token == "RECT":
            index = tokens.index(")", index) + 1
        elif token == "VIRTUAL":
            close = tokens.index(")", index)
            point = tokens[index + 2:close]
            last = (last[0] if point[0] == "*" else float(point[0]), last[1] if point[1] == "*" else float(point[1]))
            index = close + 1
        elif token in ("MASK", "STYLE", "TAPERRULE", "SHAPE"):
            index += 2
        elif token in vias:
            cut, bottom, top = vias[token]
            cuts[cut] = cuts.get(cut, 0) + 1
            layer = top if layer == bottom else bottom
            index += 1
        elif token in ("+", ";", "TAPER", "-", "USE", "SIGNAL", "CLOCK", "SOURCE", "TIMING", "NETLIST", "DIST"):
            if token == "+":
                layer = None
            index += 1
        else:
            index += 1
    return name, lengths, cuts


# STATISTICS
def quantile(values, fraction):
    ordered = sorted(values)
    if not ordered:
        return math.nan
    position = fraction * (len(ordered) - 1)
    low = math.floor(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def ratio_cell(values):
    if not values:
        return "-"
    return f"{quantile(values, 0.5):.2f} ({quantile(values, 0.1):.2f}-{quantile(values, 0.9):.2f})"


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


RATIO_HEADER = ["nets", "wire C", "total C", "R", "delay"]


def ratio_row(records, min_delay):
    return [
        str(len(records)),
        ratio_cell([r["ext_c"] / r["est_c"] for r in records]),
        ratio_cell([(r["ext_c"] + r["pin_c"]) / (r["est_c"] + r["pin_c"]) for r in records]),
        ratio_cell([r["ext_r"] / r["est_r"] for r in records if r["est_r"] > 0]),
        ratio_cell([r["ext_d"] / r["est_d"] for r in records if r["est_d"] >= min_delay and r["ext_d"] >= 0]),
    ]


def group_tables(records, layers, min_delay):
    text = []
    for net_class in ("signal", "clock"):
        members = [r for r in records if r["class"] == net_class]
        if not members:
            raise Refusal(f"no matched {net_class} nets, so their tables cannot be produced")
        rows = [["all"] + ratio_row(members, min_delay)]
        for layer in layers:
            group = [r for r in members if r["layer"] == layer]
            if group:
                rows.append([layer] + ratio_row(group, min_delay))
        text.append(f"{net_class} nets by layer class (the layer of most of the route), extracted over estimated")
        text.append(rst_table(["layer"] + RATIO_HEADER, rows))
        rows = []
        for low, high in LENGTH_BINS:
            group = [r for r in members if low <= r["length"] < high]
            label = f"<{high:g} um" if low == 0 else (f">{low:g} um" if math.isinf(high) else f"{low:g}-{high:g} um")
            rows.append([label] + (ratio_row(group, min_delay) if group else ["0", "-", "-", "-", "-"]))
        text.append(f"{net_class} nets by routed length, extracted over estimated")
        text.append(rst_table(["length"] + RATIO_HEADER, rows))
    return "\n\n".join(text)


# FIT
# Least squares of the extracted wire C and R of each net on its routed
# lengths per layer (and vias per cut layer for R). A layer whose
# coefficient comes out negative is held at zero and the rest fitted again.
def fit(matrix, target):
    active = list(range(matrix.shape[1]))
    while True:
        solution, *_ = numpy.linalg.lstsq(matrix[:, active], target, rcond=None)
        negative = [column for column, value in zip(active, solution) if value < 0]
        if not negative:
            break
        active = [column for column in active if column not in negative]
        if not active:
            raise Refusal("the fit holds every layer at zero")
    coefficients = numpy.zeros(matrix.shape[1])
    coefficients[active] = solution
    predicted = matrix @ coefficients
    residual = numpy.abs(predicted - target) / numpy.maximum(target, 1e-12)
    return coefficients, float(numpy.median(residual))


def layer_fit(records, layers, cuts, min_length):
    chosen = [r for r in records if r["length"] >= min_length]
    if len(chosen) < 10 * (len(layers) + len(cuts)):
        raise Refusal(f"{len(chosen)} nets of {min_length:g} um or more are too few for a fit of {len(layers)} layers")
    lengths = numpy.array([[r["lengths"].get(layer, 0.0) for layer in layers] for r in chosen])
    counts = numpy.array([[r["cuts"].get(cut, 0) for cut in cuts] for r in chosen], dtype=float)
    capacitance, c_error = fit(lengths, numpy.array([r["ext_c"] for r in chosen]))
    resistance, r_error = fit(numpy.hstack([lengths, counts]), numpy.array([r["ext_r"] for r in chosen]))
    return len(chosen), capacitance, resistance[: len(layers)], resistance[len(layers):], c_error, r_error


def weighted(records, layers, values):
    totals = numpy.zeros(len(layers))
    for r in records:
        totals += numpy.array([r["lengths"].get(layer, 0.0) for layer in layers])
    if totals.sum() <= 0:
        raise Refusal("no routed length to weigh the wire RC by")
    return float(totals @ values / totals.sum())


def read_timing(path):
    figures = {}
    with open(path) as timing:
        for line in timing:
            match = re.match(r"^(wns|tns) max (\S+)", line.strip())
            if match:
                figures[match.group(1)] = match.group(2)
    if len(figures) != 2:
        raise Refusal(f"{path} gives no wns and tns")
    return figures


def match_nets(args):
    estimate_spef = read_spef(args.estimate_spef, args.design)
    extract_spef = read_spef(args.extract_spef, args.design)
    estimate_nets = read_nets(args.estimate_nets)
    extract_nets = read_nets(args.extract_nets)
    routes = read_def_routes(args.route_def, read_vias(args.vias))
    global_route = read_global_route(args.global_route)

    skipped = {}

    def skip(reason, name):
        skipped.setdefault(reason, []).append(name)

    records = []
    for name, row in extract_nets.items():
        if name not in estimate_nets:
            skip("added or renamed by the route stage (not in the global route database)", name)
            continue
        if name not in extract_spef:
            skip("no extracted wire", name)
            continue
        if name not in estimate_spef:
            skip("no global route estimate", name)
            continue
        est_c, est_r, _ = estimate_spef[name]
        ext_c, ext_r, _ = extract_spef[name]
        if est_c <= 0:
            skip("zero estimated wire capacitance", name)
            continue
        if name not in routes or not routes[name][0]:
            skip("no routed wire in the DEF", name)
            continue
        lengths, cuts = routes[name]
        length = sum(lengths.values())
        records.append({
            "name": name,
            "class": row["class"],
            "pin_c": float(row["pin_cap_ff"]),
            "est_c": est_c,
            "ext_c": ext_c,
            "est_r": est_r,
            "ext_r": ext_r,
            "est_d": float(estimate_nets[name]["delay_ps"]),
            "ext_d": float(row["delay_ps"]),
            "sta_est_c": float(estimate_nets[name]["wire_cap_ff"]),
            "sta_ext_c": float(row["wire_cap_ff"]),
            "lengths": lengths,
            "cuts": cuts,
            "length": length,
            "layer": max(lengths, key=lengths.get),
            "global_length": global_route.get(name, (0.0, 0, {}))[0],
        })
    for name in estimate_nets:
        if name not in extract_nets:
            skip("removed or renamed by the route stage (not in the routed database)", name)
    return records, skipped, len(extract_nets)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--run", required=True, help="run name for the report")
    parser.add_argument("--estimate-spef", required=True)
    parser.add_argument("--estimate-nets", required=True)
    parser.add_argument("--global-route", required=True)
    parser.add_argument("--estimate-timing", required=True)
    parser.add_argument("--extract-spef", required=True)
    parser.add_argument("--extract-nets", required=True)
    parser.add_argument("--extract-timing", required=True)
    parser.add_argument("--route-def", required=True)
    parser.add_argument("--vias", required=True)
    parser.add_argument("--kit-rc", required=True, help="the flow's RC script, for the values in force")
    parser.add_argument("--report", required=True)
    parser.add_argument("--proposal", help="set_layer_rc script of the fitted C and R")
    parser.add_argument("--proposal-c", help="set_layer_rc script of the fitted C with the kit's R")
    parser.add_argument("--min-matched", type=float, default=0.95, help="fraction of the routed nets")
    parser.add_argument("--min-delay", type=float, default=0.1, help="ps, smallest estimated delay in a delay ratio")
    parser.add_argument("--fit-length", type=float, default=5.0, help="um, shortest routed net in the fit")
    args = parser.parse_args()

    try:
        report = correlate(args)
    except (Refusal, OSError) as error:
        print(f"rc_correlation: {error}", file=sys.stderr)
        return 1
    with open(args.report, "w") as output:
        output.write(report)
    print(report)
    return 0


def kit_values(path):
    layers = {}
    wires = {}
    vias = {}
    with open(path) as script:
        for line in script:
            fields = line.split()
            if not fields or fields[0] not in ("set_layer_rc", "set_wire_rc"):
                continue
            options = {field: fields[index + 1] for index, field in enumerate(fields[:-1])
                       if field in ("-layer", "-via", "-resistance", "-capacitance")}
            if fields[0] == "set_wire_rc":
                kind = "clock" if "-clock" in fields else "signal"
                wires[kind] = (float(options.get("-resistance", "nan")), float(options.get("-capacitance", "nan")))
            elif "-via" in options:
                vias[options["-via"]] = float(options["-resistance"])
            else:
                layers[options["-layer"]] = (float(options.get("-resistance", "nan")), float(options.get("-capacitance", "nan")))
    if not layers:
        raise Refusal(f"{path} sets no layer RC")
    return layers, wires, vias


def correlate(args):
    records, skipped, routed = match_nets(args)
    matched = len(records)
    if matched < args.min_matched * routed:
        raise Refusal(f"only {matched} of {routed} routed nets matched ({matched / max(routed, 1):.1%}), "
                      f"under {args.min_matched:.0%}")

    disagree = [r["name"] for r in records
                if abs(r["ext_c"] - r["sta_ext_c"]) > 0.01 * r["ext_c"] + 0.001
                or abs(r["est_c"] - r["sta_est_c"]) > 0.01 * r["est_c"] + 0.001]
    if len(disagree) > 0.01 * matched:
        raise Refusal(f"the SPEF totals and the timer's wire capacitance differ on {len(disagree)} nets, "
                      f"for example {', '.join(disagree[:3])}")

    layers = sorted({layer for r in records for layer in r["lengths"]}, key=lambda name: int(name[1:]))
    cuts = sorted({cut for r in records for cut in r["cuts"]}, key=lambda name: int(name[1:]))
    kit_layers, kit_wires, kit_vias = kit_values(args.kit_rc)
    estimate_timing = read_timing(args.estimate_timing)
    extract_timing = read_timing(args.extract_timing)

    text = [f"{args.design}, run {args.run}: global route estimate against the first route's extraction at SS", ""]
    text.append(f"{routed} nets in the routed database, {matched} matched by name"
                f" ({sum(r['class'] == 'signal' for r in records)} signal, {sum(r['class'] == 'clock' for r in records)} clock)")
    for reason, names in sorted(skipped.items()):
        text.append(f"skipped: {len(names)} {reason}: {', '.join(names[:5])}{' ...' if len(names) > 5 else ''}")
    text.append(f"ratios are medians with the 10th and 90th percentiles; delay ratios only where the estimate"
                f" is {args.min_delay:g} ps or more")
    text.append("")
    text.append(rst_table(["", "WNS (ps)", "TNS (ps)"], [
        ["global route estimate", estimate_timing["wns"], estimate_timing["tns"]],
        ["first route extraction", extract_timing["wns"], extract_timing["tns"]]]))
    text.append("")

    text.append(group_tables(records, layers, args.min_delay))
    text.append("")

    rows = []
    for r in sorted(records, key=lambda r: r["ext_d"] - r["est_d"], reverse=True)[:10]:
        rows.append([r["name"], r["class"], f"{r['length']:.1f}", f"{r['global_length']:.1f}",
                     f"{r['est_c']:.2f} / {r['ext_c']:.2f}", f"{r['est_r']:.0f} / {r['ext_r']:.0f}",
                     f"{r['est_d']:.2f} / {r['ext_d']:.2f}"])
    text.append("nets whose wire delay grew most from the estimate to the extraction")
    text.append(rst_table(["net", "class", "routed um", "global um", "wire C fF", "R ohm", "delay ps"], rows))
    text.append("")

    total_length = sum(r["length"] for r in records)
    total_global = sum(r["global_length"] for r in records)
    text.append(f"routed length {total_length:.0f} um, global route length {total_global:.0f} um"
                f" (ratio {total_length / max(total_global, 1e-9):.3f})")
    text.append("")

    fits = {}
    for label, members in (("all", records), ("signal", [r for r in records if r["class"] == "signal"]),
                           ("clock", [r for r in records if r["class"] == "clock"])):
        min_length = args.fit_length if label != "clock" else 0.0
        fits[label] = layer_fit(members, layers, cuts, min_length)
    count, capacitance, resistance, via_resistance, c_error, r_error = fits["all"]
    rows = []
    for index, layer in enumerate(layers):
        kit_r, kit_c = kit_layers.get(layer, (math.nan, math.nan))
        rows.append([layer, f"{sum(r['lengths'].get(layer, 0.0) for r in records):.0f}",
                     f"{kit_c:.4g}", f"{capacitance[index]:.4g}",
                     f"{kit_r:.4g}", f"{resistance[index] * 1e-3:.4g}"])
    text.append(f"fit of every matched net of {args.fit_length:g} um or more ({count} nets) on its routed lengths;"
                f" median error {c_error:.1%} in C and {r_error:.1%} in R")
    text.append(rst_table(["layer", "routed um", "kit C fF/um", "fitted C fF/um", "kit R kohm/um", "fitted R kohm/um"], rows))
    rows = []
    for index, cut in enumerate(cuts):
        rows.append([cut, f"{sum(r['cuts'].get(cut, 0) for r in records)}",
                     f"{kit_vias.get(cut, math.nan):.4g}", f"{via_resistance[index] * 1e-3:.4g}"])
    text.append(rst_table(["cut", "vias", "kit R kohm", "fitted R kohm"], rows))
    text.append("")

    rows = []
    for label in ("signal", "clock"):
        count, capacitance_k, resistance_k, _, c_error_k, r_error_k = fits[label]
        members = [r for r in records if r["class"] == label]
        kit_r, kit_c = kit_wires.get(label, (math.nan, math.nan))
        rows.append([label, str(count), f"{kit_c:.4g}", f"{weighted(members, layers, capacitance_k):.4g}",
                     f"{kit_r:.4g}", f"{weighted(members, layers, resistance_k) * 1e-3:.4g}",
                     f"{c_error_k:.1%} / {r_error_k:.1%}"])
    text.append("wire RC of each class, its own fit weighted by its routed length per layer")
    text.append(rst_table(["class", "nets", "kit C fF/um", "fitted C fF/um", "kit R kohm/um", "fitted R kohm/um",
                           "median error C / R"], rows))
    text.append("")

    for path, fitted_r in ((args.proposal, True), (args.proposal_c, False)):
        if not path:
            continue
        lines = []
        for index, layer in enumerate(layers):
            kit_r, kit_c = kit_layers.get(layer, (math.nan, math.nan))
            new_c = capacitance[index] if capacitance[index] > 0 else kit_c
            new_r = resistance[index] * 1e-3 if fitted_r and resistance[index] > 0 else kit_r
            lines.append(f"set_layer_rc -layer {layer} -resistance {new_r:.5E} -capacitance {new_c:.5E}")
        for index, cut in enumerate(cuts):
            if fitted_r and via_resistance[index] > 0:
                lines.append(f"set_layer_rc -via {cut} -resistance {via_resistance[index] * 1e-3:.5E}")
        for label in ("signal", "clock"):
            _, capacitance_k, resistance_k, _, _, _ = fits[label]
            members = [r for r in records if r["class"] == label]
            new_r = weighted(members, layers, resistance_k) * 1e-3 if fitted_r else kit_wires[label][0]
            lines.append(f"set_wire_rc -{label} -resistance {new_r:.5E}"
                         f" -capacitance {weighted(members, layers, capacitance_k):.5E}")
        with open(path, "w") as output:
            output.write("\n".join(lines) + "\n")
        text.append(f"fitted values written to {path}")
    return "\n".join(text) + "\n"


if __name__ == "__main__":
    sys.exit(main())
