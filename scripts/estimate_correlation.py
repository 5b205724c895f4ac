#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# estimate_correlation.py: parasitic estimate against extraction
# -----------------------------------------------------------------------------

"""Compares the flow's parasitic estimate with extraction.

judge: endpoint slacks and clock insertion of the estimates against the
extracted parasitics, from the sessions of estimate_correlation.tcl. Fails
when a figure of a judged estimate is off by more than the tolerance, and on
a missing file or a line that does not parse. Estimates given with
--reported are shown only.

nets: net by net, the estimated SPEFs against the extracted SPEF, with the
routed layer use from the final DEF and the global-route layer use. Every
input may be given once for each layout, and the layouts are fitted together.
"""

import argparse
import json
import re
import sys
from collections import defaultdict

import numpy

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
CUTS = ["V1", "V2", "V3", "V4", "V5", "V6"]
ENDPOINT_COUNT = 1000


class Unparsed(Exception):
    pass


def fail(message):
    print(f"estimate_correlation: FAIL: {message}")
    sys.exit(1)


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise Unparsed(f"missing input {path} ({error.strerror})")


# =============================================================================
# Session tables
# =============================================================================

def read_endpoints(path):
    endpoints = {}
    order = []
    for number, line in enumerate(read_lines(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        try:
            pin = fields[0]
            slack, arrival, required = (float(value) for value in fields[1:])
        except ValueError:
            raise Unparsed(f"{path}:{number}: unparsed line '{line}'")
        endpoints[pin] = (slack, arrival, required)
        order.append(pin)
    if not order:
        raise Unparsed(f"{path}: no endpoint")
    return endpoints, order


def read_sinks(path):
    sinks = {}
    for number, line in enumerate(read_lines(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 2:
            raise Unparsed(f"{path}:{number}: unparsed line '{line}'")
        try:
            sinks[fields[0]] = float(fields[1])
        except ValueError:
            raise Unparsed(f"{path}:{number}: unparsed line '{line}'")
    if not sinks:
        raise Unparsed(f"{path}: no sink")
    return sinks


def stage_delays(path):
    """Delay of each data-path stage (wire and driven cell) by net, in ps."""
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        raise Unparsed(f"missing input {path} ({error.strerror})")
    except json.JSONDecodeError as error:
        raise Unparsed(f"{path}: unparsed JSON ({error})")
    stages = {}
    for check in report.get("checks", []):
        points = check.get("source_path", [])
        for index in range(1, len(points) - 1):
            driver, load = points[index], points[index + 1]
            net = driver.get("net")
            if not net or "arrival" not in load or "arrival" not in points[index - 1]:
                continue
            stages[(net, load["pin"])] = (load["arrival"] - points[index - 1]["arrival"]) * 1e12
    return stages


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def judge(args):
    try:
        extracted, order = read_endpoints(f"{args.extracted}/endpoints.txt")
        extracted_sinks = read_sinks(f"{args.extracted}/sinks.txt")
        estimates = []
        for folder in args.estimate + args.reported:
            endpoints, _ = read_endpoints(f"{folder}/endpoints.txt")
            estimates.append((folder, endpoints, read_sinks(f"{folder}/sinks.txt")))
    except Unparsed as error:
        fail(str(error))

    worst = order[:ENDPOINT_COUNT]
    failures = []
    print(f"{'source':<34} {'wns_ps':>8} {'tns_ns':>8} {'failing':>7} "
          f"{'err_mean':>8} {'err_p90':>8} {'err_max':>8} {'ins_avg':>8} {'ins_max':>8} "
          f"{'ins_err_avg':>11} {'ins_err_max':>11}")
    rows = [(args.extracted, extracted, extracted_sinks)] + estimates
    for folder, endpoints, sinks in rows:
        missing = [pin for pin in worst if pin not in endpoints]
        if missing:
            failures.append(f"{folder}: {len(missing)} of the worst endpoints missing, {missing[0]} first")
            continue
        if set(sinks) != set(extracted_sinks):
            failures.append(f"{folder}: clock sinks differ from the extracted session's")
            continue
        errors = [endpoints[pin][0] - extracted[pin][0] for pin in worst]
        slacks = [value[0] for value in endpoints.values()]
        tns = sum(slack for slack in slacks if slack < 0) / 1000
        failing = sum(1 for slack in slacks if slack < 0)
        latency = list(sinks.values())
        latency_errors = [sinks[pin] - extracted_sinks[pin] for pin in sinks]
        average = sum(latency) / len(latency)
        average_error = average - sum(extracted_sinks.values()) / len(extracted_sinks)
        max_error = max(latency) - max(extracted_sinks.values())
        worst_error = max(errors, key=abs)
        print(f"{folder:<34} {min(slacks):8.1f} {tns:8.2f} {failing:7d} "
              f"{sum(errors) / len(errors):8.1f} {percentile([abs(e) for e in errors], 0.9):8.1f} "
              f"{worst_error:8.1f} {average:8.1f} {max(latency):8.1f} "
              f"{average_error:11.1f} {max_error:11.1f}")
        if folder == args.extracted:
            continue
        sink_error = max(latency_errors, key=abs)
        print(f"  {'':<32} sink error mean {sum(latency_errors) / len(latency_errors):.1f} ps, "
              f"90th percentile {percentile([abs(e) for e in latency_errors], 0.9):.1f} ps, "
              f"worst {sink_error:.1f} ps")
        if folder not in args.estimate:
            continue
        if abs(sum(errors) / len(errors)) > args.tolerance:
            failures.append(f"{folder}: mean endpoint error {sum(errors) / len(errors):.1f} ps")
        if percentile([abs(e) for e in errors], 0.9) > args.tolerance:
            failures.append(f"{folder}: 90th percentile endpoint error "
                            f"{percentile([abs(e) for e in errors], 0.9):.1f} ps")
        if abs(min(slacks) - min(value[0] for value in extracted.values())) > args.tolerance:
            failures.append(f"{folder}: WNS {min(slacks):.1f} ps")
        for label, value in (("average", average_error), ("max", max_error)):
            if abs(value) > args.tolerance:
                failures.append(f"{folder}: {label} clk_core insertion off by {value:.1f} ps")

    if args.stages:
        try:
            reference = stage_delays(f"{args.extracted}/paths.json")
            for folder, _, _ in estimates:
                stages = stage_delays(f"{folder}/paths.json")
                errors = [stages[key] - reference[key] for key in stages if key in reference]
                if errors:
                    print(f"{folder}: {len(errors)} stages on the worst paths, error mean "
                          f"{sum(errors) / len(errors):.2f} ps, 90th percentile "
                          f"{percentile([abs(e) for e in errors], 0.9):.2f} ps, worst "
                          f"{max(errors, key=abs):.2f} ps")
        except Unparsed as error:
            fail(str(error))

    if failures:
        for failure in failures:
            print(f"  {failure}")
        fail(f"{len(failures)} figures beyond {args.tolerance} ps of the extracted parasitics")
    print(f"estimate_correlation: PASS within {args.tolerance} ps on the worst {len(worst)} endpoints")


# =============================================================================
# Net by net
# =============================================================================

def read_spef(path):
    """Total, coupling and resistance of every net, in fF and ohm."""
    names = {}
    nets = {}
    scale_c = scale_r = None
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                scale_c = float(line.split()[1]) * {"PF": 1e3, "FF": 1.0}[line.split()[2]]
            elif line.startswith("*R_UNIT"):
                scale_r = float(line.split()[1]) * {"OHM": 1.0, "KOHM": 1e3}[line.split()[2]]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                fields = line.split()
                name = names.get(fields[1], fields[1])
                net = nets[name] = [float(fields[2]) * scale_c, 0.0, 0.0, 0]
                section = None
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
            elif line.startswith("*CONN") or line.startswith("*PORTS"):
                section = None
            elif section == "map" and line.startswith("*"):
                key, value = line.split()
                names[key] = value.replace("\\", "")
            elif section == "cap":
                fields = line.split()
                if len(fields) == 4:
                    net[1] += float(fields[3]) * scale_c
            elif section == "res":
                fields = line.split()
                net[2] += float(fields[3]) * scale_r
                net[3] += 1
    return {name.replace("\\", ""): value for name, value in nets.items()}


def read_def(path):
    """Use, pins, routed length by layer (um) and cuts of every net."""
    nets = {}
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    body = text[text.index("\nNETS "):text.index("END NETS")]
    for record in body.split("\n    - ")[1:]:
        name = record.split(None, 1)[0].replace("\\", "")
        use = re.search(r"\+ USE (\w+)", record)
        lengths = defaultdict(float)
        cuts = defaultdict(int)
        pins = len(re.findall(r"\( [^()*]+ [^()]+ \)", record.split("+ ROUTED")[0]))
        routed = record.split("+ ROUTED", 1)[1] if "+ ROUTED" in record else ""
        for segment in re.split(r"\+ ROUTED|NEW", routed):
            tokens = segment.split()
            if not tokens:
                continue
            layer = tokens[0]
            points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", segment)
            previous = None
            for x, y in points:
                if previous:
                    px, py = previous
                    x = px if x == "*" else x
                    y = py if y == "*" else y
                    lengths[layer] += (abs(int(x) - int(px)) + abs(int(y) - int(py))) / units
                previous = (x if x != "*" else previous[0], y if y != "*" else previous[1])
            via = re.search(r"\) (VIA(\d)\d\w*|via(\d)_\w+)", segment)
            if via:
                cuts["V" + (via.group(2) or via.group(3))] += 1
        nets[name] = (use.group(1) if use else "SIGNAL", pins, lengths, cuts)
    return nets


def read_groute_lengths(path):
    nets = {}
    lines = read_lines(path)
    header = lines[0].split()
    for line in lines[1:]:
        fields = line.split()
        if len(fields) < len(header) - 1:
            continue
        row = dict(zip(header, fields))
        nets[row["net"].replace("\\", "")] = {layer: float(row[f"{layer}_wl"]) for layer in LAYERS}
    return nets


def fit(rows, targets):
    """Least squares on relative error, without negative terms."""
    matrix = numpy.array(rows, dtype=float)
    target = numpy.array(targets, dtype=float)
    weight = 1.0 / numpy.maximum(target, 1e-9)
    active = list(range(matrix.shape[1]))
    for _ in range(matrix.shape[1]):
        solution, *_ = numpy.linalg.lstsq(matrix[:, active] * weight[:, None], target * weight, rcond=None)
        if (solution >= 0).all():
            break
        active.pop(int(numpy.argmin(solution)))
    full = numpy.zeros(matrix.shape[1])
    full[active] = solution
    return full


def read_values(path):
    """Layer and wire values of a parasitics script, in ohm and fF per um."""
    layers = {}
    wires = {}
    for line in read_lines(path):
        fields = line.split()
        if len(fields) < 5 or fields[0] not in ("set_layer_rc", "set_wire_rc"):
            continue
        flags = [field for field in fields[1:] if field in ("-signal", "-clock")]
        options = dict(zip(*[iter(field for field in fields[1:] if field not in flags)] * 2))
        values = (float(options.get("-resistance", 0)) * 1e3, float(options.get("-capacitance", 0)))
        if fields[0] == "set_layer_rc" and "-layer" in options:
            layers[options["-layer"]] = values
        elif fields[0] == "set_wire_rc":
            for flag in flags:
                wires[flag.lstrip("-")] = values
    return layers, wires


def path_nets(path):
    """Nets on the reported worst paths."""
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        raise Unparsed(f"{path}: {error}")
    found = set()
    for check in report.get("checks", []):
        for point in check.get("source_path", []):
            if point.get("net"):
                found.add(point["net"].replace("\\", ""))
    return found


def wire_fit(rows, targets, weights):
    """Weighted least squares of targets on lengths, without negative terms."""
    matrix = numpy.array(rows, dtype=float) * numpy.sqrt(weights)[:, None]
    target = numpy.array(targets, dtype=float) * numpy.sqrt(weights)
    active = [column for column in range(matrix.shape[1]) if matrix[:, column].any()]
    full = numpy.zeros(matrix.shape[1])
    while active:
        solution, *_ = numpy.linalg.lstsq(matrix[:, active], target, rcond=None)
        if (solution >= 0).all():
            full[active] = solution
            break
        active.pop(int(numpy.argmin(solution)))
    return full


def nets(args):
    layout_count = len(args.extracted_spef)
    for option in ("placement_spef", "groute_spef", "routed_def", "groute_lengths"):
        if len(getattr(args, option)) != layout_count:
            fail(f"--{option.replace('_', '-')} given {len(getattr(args, option))} times for {layout_count} layouts")
    if args.paths and len(args.paths) != layout_count:
        fail(f"--paths given {len(args.paths)} times for {layout_count} layouts")
    layer_values, wire_values = read_values(args.values)

    bins = defaultdict(lambda: defaultdict(list))
    rows = {kind: defaultdict(list) for kind in ("SIGNAL", "CLOCK")}
    for layout in range(layout_count):
        extracted = read_spef(args.extracted_spef[layout])
        estimates = {label: read_spef(path) for label, path in (
            ("placement", args.placement_spef[layout]), ("groute", args.groute_spef[layout]))}
        routed = read_def(args.routed_def[layout])
        groute = read_groute_lengths(args.groute_lengths[layout])
        critical = path_nets(args.paths[layout]) if args.paths else set()
        for name, (use, pins, lengths, cuts) in routed.items():
            if use not in ("SIGNAL", "CLOCK") or name not in extracted or name not in groute:
                continue
            total, coupling, resistance, _ = extracted[name]
            routed_length = sum(lengths.values())
            global_length = sum(groute[name].values())
            if routed_length <= 0 or total <= 0:
                continue
            top = max(LAYERS, key=lambda layer: lengths.get(layer, 0.0))
            span = next(label for limit, label in ((5, "0-5"), (20, "5-20"), (50, "20-50"),
                                                   (100, "50-100"), (1e9, "100+")) if routed_length < limit)
            key = (use, top, span)
            bins[key]["count"].append(1)
            bins[key]["routed"].append(routed_length)
            bins[key]["global"].append(global_length)
            bins[key]["coupling"].append(coupling / total)
            bins[key]["c_ext"].append(total)
            bins[key]["r_ext"].append(resistance)
            for label, estimate in estimates.items():
                if name in estimate:
                    bins[key][f"c_{label}"].append(estimate[name][0])
                    bins[key][f"r_{label}"].append(estimate[name][2])
            data = rows[use]
            data["layout"].append(layout)
            data["length"].append(routed_length)
            data["critical"].append(name in critical)
            data["routed"].append([lengths.get(layer, 0.0) for layer in LAYERS] + [pins])
            data["routed_r"].append([lengths.get(layer, 0.0) for layer in LAYERS] +
                                    [cuts.get(cut, 0) for cut in CUTS])
            data["global"].append([groute[name][layer] for layer in LAYERS] + [pins])
            data["c_ext"].append(total)
            data["r_ext"].append(resistance)
            for label in ("groute", "placement"):
                data[f"c_{label}"].append(estimates[label].get(name, (0, 0, 0, 0))[0])
                data[f"r_{label}"].append(estimates[label].get(name, (0, 0, 0, 0))[2])

    print("Nets by use, most used routed layer and routed length (um); sums over the bin.")
    print(f"{'use':<6} {'layer':<5} {'length':<7} {'nets':>6} {'routed':>9} {'detour':>6} "
          f"{'cpl':>5} {'C_ext':>9} {'C_gr/ext':>8} {'C_pl/ext':>8} {'R_ext':>10} {'R_gr/ext':>8} {'R_pl/ext':>8}")
    for key in sorted(bins, key=lambda k: (k[0], k[1], float(k[2].split("-")[0].rstrip("+")))):
        entry = bins[key]
        if len(entry["count"]) < 20:
            continue
        c_ext = sum(entry["c_ext"])
        r_ext = sum(entry["r_ext"])
        print(f"{key[0]:<6} {key[1]:<5} {key[2]:<7} {len(entry['count']):6d} {sum(entry['routed']):9.0f} "
              f"{sum(entry['routed']) / max(sum(entry['global']), 1e-9):6.2f} "
              f"{sum(entry['coupling']) / len(entry['coupling']):5.2f} {c_ext:9.1f} "
              f"{sum(entry['c_groute']) / c_ext:8.3f} {sum(entry['c_placement']) / c_ext:8.3f} "
              f"{r_ext:10.0f} {sum(entry['r_groute']) / r_ext:8.3f} {sum(entry['r_placement']) / r_ext:8.3f}")

    for use, data in rows.items():
        if len(data["c_ext"]) < 50:
            continue
        print(f"\n{use} nets ({len(data['c_ext'])}): fits per layer, C in fF/um, R in ohm/um, "
              f"per pin in fF, per cut in ohm")
        fits = {
            "C_ext on routed length": fit(data["routed"], data["c_ext"]),
            "C_ext on global length": fit(data["global"], data["c_ext"]),
            "C_groute on global length": fit(data["global"], data["c_groute"]),
            "R_ext on routed length and cuts": fit(data["routed_r"], data["r_ext"]),
            "R_ext on global length": fit([row[:-1] for row in data["global"]], data["r_ext"]),
            "R_groute on global length": fit([row[:-1] for row in data["global"]], data["r_groute"]),
        }
        for label, values in fits.items():
            labels = LAYERS + (CUTS if "cuts" in label else ["pin"] if label.startswith("C") else [])
            print(f"  {label:<32} " + " ".join(f"{name}={value:.4g}" for name, value in zip(labels, values)))

    # The estimate has no term per pin, so the wire values are fitted on
    # length alone, weighted by length, over nets of args.min_length or more.
    # The global-route estimate's vias and the placement estimate's pin
    # resistance are taken off the extracted resistance first, since the
    # estimate adds them itself.
    for use in ("SIGNAL", "CLOCK"):
        data = rows[use]
        if len(data["c_ext"]) < 50:
            continue
        kind = "signal" if use == "SIGNAL" else "clock"
        global_rows = numpy.array([row[:-1] for row in data["global"]])
        old_r = numpy.array([layer_values.get(layer, (0.0, 0.0))[0] for layer in LAYERS])
        old_c_wire, old_r_wire = wire_values[kind][1], wire_values[kind][0]
        c_ext = numpy.array(data["c_ext"])
        r_ext = numpy.array(data["r_ext"])
        c_groute = numpy.array(data["c_groute"])
        r_groute = numpy.array(data["r_groute"])
        c_placement = numpy.array(data["c_placement"])
        r_placement = numpy.array(data["r_placement"])
        r_vias = numpy.maximum(r_groute - global_rows @ old_r, 0.0)
        steiner = c_placement / old_c_wire
        r_pins = numpy.maximum(r_placement - steiner * old_r_wire, 0.0)
        length = numpy.array(data["length"])
        layout = numpy.array(data["layout"])
        critical = numpy.array(data["critical"])
        selections = [("every net", length >= args.min_length)]
        if critical.any():
            selections.append(("worst paths", (length >= args.min_length) & critical))
        print(f"\n{use} wire values on nets of {args.min_length:g} um or more, weighted by length")
        for label, chosen in selections:
            for part, members in [("both", chosen)] + [(f"layout {index + 1}", chosen & (layout == index))
                                                      for index in range(layout_count)]:
                if members.sum() < 20:
                    continue
                weight = 1.0 / numpy.maximum(length[members], 1.0)
                c_layer = wire_fit(global_rows[members], c_ext[members], weight)
                r_layer = wire_fit(global_rows[members], (r_ext - r_vias)[members], weight)
                c_wire = c_ext[members].sum() / max(steiner[members].sum(), 1e-9)
                r_wire = (r_ext - r_pins)[members].sum() / max(steiner[members].sum(), 1e-9)
                print(f"  {label:<12} {part:<9} nets {members.sum():6d} "
                      f"C_gr/ext {c_groute[members].sum() / c_ext[members].sum():.3f} "
                      f"R_gr/ext {r_groute[members].sum() / r_ext[members].sum():.3f} "
                      f"C_pl/ext {c_placement[members].sum() / c_ext[members].sum():.3f} "
                      f"R_pl/ext {r_placement[members].sum() / r_ext[members].sum():.3f}")
                print("    layer C " + " ".join(f"{name}={value:.4f}" for name, value in zip(LAYERS, c_layer)))
                print("    layer R " + " ".join(f"{name}={value:.2f}" for name, value in zip(LAYERS, r_layer)))
                print(f"    wire  C {c_wire:.4f}  R {r_wire:.2f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("judge")
    command.add_argument("--extracted", required=True)
    command.add_argument("--estimate", action="append", required=True)
    command.add_argument("--reported", action="append", default=[])
    command.add_argument("--tolerance", type=float, default=10.0)
    command.add_argument("--stages", action="store_true")
    command.set_defaults(run=judge)
    command = commands.add_parser("nets")
    command.add_argument("--extracted-spef", action="append", required=True)
    command.add_argument("--placement-spef", action="append", required=True)
    command.add_argument("--groute-spef", action="append", required=True)
    command.add_argument("--routed-def", action="append", required=True)
    command.add_argument("--groute-lengths", action="append", required=True)
    command.add_argument("--paths", action="append", default=[])
    command.add_argument("--values", default="flow/parasitics.tcl")
    command.add_argument("--min-length", type=float, default=20.0)
    command.set_defaults(run=nets)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
