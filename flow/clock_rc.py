#!/usr/bin/env python3
# Clock net parasitics and slack split

import argparse
import csv
import json
import math
import os
import re
import sys
from pathlib import Path

CLASSES = ["root", "trunk", "gate feed", "gated trunk", "leaf", "gated leaf"]
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
CUTS = ["V1", "V2", "V3", "V4", "V5", "V6", "V7"]
LAYER_GROUPS = {"M1-M3": ["M1", "M2", "M3"], "M4-M5": ["M4", "M5"], "M6-M7": ["M6", "M7"]}
VIA_GROUPS = {"V1-V3": ["V1", "V2", "V3"], "V4-V5": ["V4", "V5"], "V6-V7": ["V6", "V7"]}
SETRC = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "setRC.tcl"


class ClockRcError(Exception):
    pass


# Read the platform's layer values, ohm/um and fF/um for wires and ohm for vias
# setRC.tcl gives kohm/um and fF/um in the Liberty units of the kit, and kohm for a via.
def read_setrc(path):
    if not path.exists():
        raise ClockRcError(f"{path} missing")
    wires = {}
    vias = {}
    pattern = re.compile(r"set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)(?:\s+-capacitance\s+(\S+))?")
    for line in path.read_text().splitlines():
        match = pattern.match(line.strip())
        if not match:
            continue
        kind, name, resistance, capacitance = match.groups()
        if kind == "layer":
            wires[name] = (float(resistance) * 1e3, float(capacitance))
        else:
            vias[name] = float(resistance) * 1e3
    missing = [layer for layer in LAYERS if layer not in wires] + [cut for cut in CUTS if cut not in vias]
    if missing:
        raise ClockRcError(f"{path} gives no value for {', '.join(missing)}")
    return wires, vias


def read_info(folder, label):
    path = folder / f"{label}.info"
    if not path.exists():
        raise ClockRcError(f"{path} missing, so session {label} did not finish")
    info = {}
    for line in path.read_text().splitlines():
        key, _, value = line.partition("\t")
        info[key] = value
    return info


def read_table(path):
    if not path.exists():
        raise ClockRcError(f"{path} missing")
    with path.open(newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# Sum resistance, ground and coupling capacitance of the wanted nets, ohm and fF
def read_spef(path, wanted):
    if not Path(path).exists():
        raise ClockRcError(f"{path} missing")
    scale = {"OHM": 1.0, "KOHM": 1e3, "FF": 1.0, "PF": 1e3}
    units = {}
    names = {}
    figures = {}
    current = None
    section = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("//"):
                continue
            keyword = fields[0]
            if keyword in ("*R_UNIT", "*C_UNIT"):
                if len(fields) != 3 or fields[2].upper() not in scale:
                    raise ClockRcError(f"{path}:{number}: unit line not understood: {line.strip()}")
                units[keyword[1]] = float(fields[1]) * scale[fields[2].upper()]
            elif keyword == "*NAME_MAP":
                section = "names"
            elif keyword == "*D_NET":
                if "R" not in units or "C" not in units:
                    raise ClockRcError(f"{path}:{number}: a net comes before R_UNIT and C_UNIT")
                name = unescape(names.get(fields[1], fields[1]))
                current = name if name in wanted else None
                if current is not None:
                    figures[current] = {"r_ohm": 0.0, "c_ground_ff": 0.0, "c_coupling_ff": 0.0}
                section = None
            elif keyword in ("*CAP", "*RES", "*CONN", "*INDUC"):
                section = keyword
            elif keyword == "*END":
                current = None
                section = None
            elif section == "names" and keyword.startswith("*") and len(fields) == 2:
                names[keyword] = fields[1]
            elif current is not None and section in ("*CAP", "*RES"):
                try:
                    value = float(fields[-1])
                except ValueError as error:
                    raise ClockRcError(f"{path}:{number}: value not understood: {line.strip()}") from error
                if section == "*RES":
                    figures[current]["r_ohm"] += value * units["R"]
                elif len(fields) == 3:
                    figures[current]["c_ground_ff"] += value * units["C"]
                elif len(fields) == 4:
                    figures[current]["c_coupling_ff"] += value * units["C"]
                else:
                    raise ClockRcError(f"{path}:{number}: capacitor line not understood: {line.strip()}")
    if "R" not in units or "C" not in units:
        raise ClockRcError(f"{path} gives no R_UNIT or C_UNIT")
    return figures


# Sum the global route of the wanted nets by layer, from the segment file that the estimate read
def read_segments(path, wanted, units_per_micron):
    if not Path(path).exists():
        raise ClockRcError(f"{path} missing")
    lengths = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) == 1 and fields[0] not in ("(", ")"):
                name = unescape(fields[0])
                current = name if name in wanted else None
                if current is not None:
                    lengths[current] = {key: 0.0 for key in LAYERS + CUTS}
            elif len(fields) == 6 and current is not None:
                x_low, y_low, bottom, x_high, y_high, top = fields
                if bottom == top:
                    distance = abs(int(x_high) - int(x_low)) + abs(int(y_high) - int(y_low))
                    lengths[current][bottom] = lengths[current].get(bottom, 0.0) + distance / units_per_micron
                else:
                    lower = min(int(bottom[1:]), int(top[1:]))
                    lengths[current][f"V{lower}"] = lengths[current].get(f"V{lower}", 0.0) + 1
            elif len(fields) not in (1, 6):
                raise ClockRcError(f"{path}:{number}: segment line not understood: {line.strip()}")
    return lengths


def routed_lengths(row):
    lengths = {layer: float(row[f"len_{layer}"]) for layer in LAYERS}
    lengths.update({cut: float(row[f"via_{cut}"]) for cut in CUTS})
    return lengths


def statistics(values):
    if not values:
        return float("nan"), float("nan")
    mean = sum(values) / len(values)
    return mean, math.sqrt(sum((value - mean) ** 2 for value in values) / len(values))


# Solve least squares by the normal equations, the columns named
def fit(rows, columns, target):
    size = len(columns)
    matrix = [[0.0] * size for _ in range(size)]
    vector = [0.0] * size
    for row in rows:
        for i, first in enumerate(columns):
            vector[i] += row[first] * row[target]
            for j, second in enumerate(columns):
                matrix[i][j] += row[first] * row[second]
    for pivot in range(size):
        best = max(range(pivot, size), key=lambda index: abs(matrix[index][pivot]))
        if abs(matrix[best][pivot]) < 1e-9:
            raise ClockRcError(f"fit of {target}: column {columns[pivot]} has no data")
        matrix[pivot], matrix[best] = matrix[best], matrix[pivot]
        vector[pivot], vector[best] = vector[best], vector[pivot]
        for index in range(size):
            if index != pivot:
                factor = matrix[index][pivot] / matrix[pivot][pivot]
                for column in range(pivot, size):
                    matrix[index][column] -= factor * matrix[pivot][column]
                vector[index] -= factor * vector[pivot]
    solution = {column: vector[index] / matrix[index][index] for index, column in enumerate(columns)}
    residuals = [row[target] - sum(solution[column] * row[column] for column in columns) for row in rows]
    total = sum(row[target] for row in rows)
    spread = math.sqrt(sum(value * value for value in residuals) / len(rows))
    return solution, spread, total / len(rows)


def grouped(lengths, groups):
    return {name: sum(lengths[key] for key in keys) for name, keys in groups.items()}


# Set up one table row a net of both stages
def measure_nets(folder, estimate, reference, lines, platform):
    infos = {label: read_info(folder, label) for label in (estimate, reference)}
    if infos[estimate]["stage"] != "5_1_grt" or infos[reference]["stage"] != "6_final":
        raise ClockRcError("nets: the estimate must be a 5_1_grt session and the reference a 6_final one")

    # Match the nets of both stages
    # The database keeps a bus bit of a name escaped, and the SPEF escapes more, so names are
    # compared unescaped.
    tables = {}
    pins = {}
    for label in (estimate, reference):
        tables[label], pins[label] = read_tree(folder, label)
    common = sorted(set(tables[estimate]) & set(tables[reference]))
    only_estimate = sorted(set(tables[estimate]) - set(tables[reference]))
    only_reference = sorted(set(tables[reference]) - set(tables[estimate]))
    wanted = set(common)
    segments = read_segments(infos[estimate]["segments_file"], wanted,
                             float(infos[estimate]["units_per_micron"]))
    spef = {label: read_spef(infos[label]["parasitics_file"], wanted) for label in (estimate, reference)}
    for label in (estimate, reference):
        unread = sorted(wanted - set(spef[label]))
        if unread:
            raise ClockRcError(f"nets: {len(unread)} clock nets not in {infos[label]['parasitics_file']}, "
                               f"first {unread[0]}")
    unrouted = sorted(wanted - set(segments))
    if unrouted:
        raise ClockRcError(f"nets: {len(unrouted)} clock nets have no global route, first {unrouted[0]}")
    print(f"clock_rc: {len(common)} clock nets on both stages, {len(only_estimate)} on {estimate} alone, "
          f"{len(only_reference)} on {reference} alone")

    # Gather each net's figures
    nets = []
    for name in common:
        row_estimate = tables[estimate][name]
        row_reference = tables[reference][name]
        entry = {"net": name, "class": row_reference["class"], "fanout": int(row_reference["fanout"]),
                 "registers": int(row_reference["registers"])}
        entry["guide"] = segments[name]
        entry["routed"] = routed_lengths(row_reference)
        for tag, label, row in (("est", estimate, row_estimate), ("ext", reference, row_reference)):
            figures = spef[label][name]
            entry[f"r_{tag}"] = figures["r_ohm"]
            entry[f"cg_{tag}"] = figures["c_ground_ff"]
            entry[f"cc_{tag}"] = figures["c_coupling_ff"]
            entry[f"c_{tag}"] = figures["c_ground_ff"] + figures["c_coupling_ff"]
            if row["driver_arrival_ps"] == "":
                entry[f"wire_{tag}"] = None
                entry[f"cell_{tag}"] = None
                continue
            entry[f"wire_{tag}"] = float(row["load_max_ps"]) - float(row["driver_arrival_ps"])
            instance = unescape(row["driver"]).rpartition("/")[0]
            inputs = [pins[label].get(f"{instance}/{pin}") for pin in ("A", "CLK")]
            inputs = [pin for pin in inputs if pin]
            entry[f"cell_{tag}"] = (float(row["driver_arrival_ps"]) - float(inputs[0]["arrival_ps"])
                                    if inputs else None)
        nets.append(entry)

    # Write the net table
    net_csv = folder / f"clock_nets_{estimate}_{reference}.csv"
    with net_csv.open("w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["net", "class", "fanout", "guide_um", "routed_um", "guide_M1_M3_um", "routed_M1_M3_um",
                         "r_est_ohm", "r_ext_ohm", "c_est_ff", "c_ext_ground_ff", "c_ext_coupling_ff",
                         "wire_est_ps", "wire_ext_ps", "cell_est_ps", "cell_ext_ps"])
        for entry in nets:
            writer.writerow([entry["net"], entry["class"], entry["fanout"],
                             f"{sum(entry['guide'][layer] for layer in LAYERS):.2f}",
                             f"{sum(entry['routed'][layer] for layer in LAYERS):.2f}",
                             f"{grouped(entry['guide'], LAYER_GROUPS)['M1-M3']:.2f}",
                             f"{grouped(entry['routed'], LAYER_GROUPS)['M1-M3']:.2f}",
                             f"{entry['r_est']:.1f}", f"{entry['r_ext']:.1f}", f"{entry['c_est']:.3f}",
                             f"{entry['cg_ext']:.3f}", f"{entry['cc_ext']:.3f}",
                             *(f"{entry[key]:.2f}" if entry[key] is not None else ""
                               for key in ("wire_est", "wire_ext", "cell_est", "cell_ext"))])

    # Summarize by class
    corner = infos[reference]["corner"]
    lines.append(f"Clock nets of clk, {estimate} (global route estimate) against {reference} (extraction), "
                 f"arrivals at {corner}")
    lines.append("")
    lines.append("| Class | Nets | Length est / ext (um a net) | M1-M3 share est / ext | M4-M5 | M6-M7 | "
                 "Vias est / ext | R est / ext (ohm a net) | C est / ext (fF a net) | Coupling share | "
                 "Wire delay est / ext (ps) | Driver delay est / ext (ps) |")
    lines.append("|---|---|---|---|---|---|---|---|---|---|---|---|")
    for name in CLASSES + ["all"]:
        members = [entry for entry in nets if name in ("all", entry["class"])]
        if not members:
            continue
        count = len(members)
        guide = sum(sum(entry["guide"][layer] for layer in LAYERS) for entry in members)
        routed = sum(sum(entry["routed"][layer] for layer in LAYERS) for entry in members)
        guide_groups = {key: sum(grouped(entry["guide"], LAYER_GROUPS)[key] for entry in members)
                        for key in LAYER_GROUPS}
        routed_groups = {key: sum(grouped(entry["routed"], LAYER_GROUPS)[key] for entry in members)
                         for key in LAYER_GROUPS}
        vias_guide = sum(sum(entry["guide"][cut] for cut in CUTS) for entry in members)
        vias_routed = sum(sum(entry["routed"][cut] for cut in CUTS) for entry in members)
        shares = [f"{100 * guide_groups[key] / guide:.0f}% / {100 * routed_groups[key] / routed:.0f}%"
                  for key in LAYER_GROUPS]
        r_est = sum(entry["r_est"] for entry in members) / count
        r_ext = sum(entry["r_ext"] for entry in members) / count
        c_est = sum(entry["c_est"] for entry in members) / count
        c_ext = sum(entry["c_ext"] for entry in members) / count
        coupling = sum(entry["cc_ext"] for entry in members) / max(sum(entry["c_ext"] for entry in members), 1e-9)
        timed = [entry for entry in members if entry["wire_est"] is not None and entry["wire_ext"] is not None]
        wire = (statistics([entry["wire_est"] for entry in timed])[0], statistics([entry["wire_ext"] for entry in timed])[0])
        driven = [entry for entry in members if entry["cell_est"] is not None and entry["cell_ext"] is not None]
        cell = (statistics([entry["cell_est"] for entry in driven])[0], statistics([entry["cell_ext"] for entry in driven])[0])
        driver = f"{cell[0]:.2f} / {cell[1]:.2f}" if driven else "port"
        lines.append(f"| {name} | {count} | {guide / count:.1f} / {routed / count:.1f} | {' | '.join(shares)} | "
                     f"{vias_guide / count:.1f} / {vias_routed / count:.1f} | {r_est:.0f} / {r_ext:.0f} | "
                     f"{c_est:.2f} / {c_ext:.2f} | {100 * coupling:.0f}% | {wire[0]:.2f} / {wire[1]:.2f} | "
                     f"{driver} |")
    lines.append("")

    # Set the capacitance error against the coupling share
    lines.append("Estimated against extracted capacitance by the extraction's coupling share (nets over 5 um)")
    lines.append("")
    lines.append("| Coupling share | Nets | Of them trunks | C est / ext | Extracted ground C (fF/um) |")
    lines.append("|---|---|---|---|---|")
    for low, high in ((0.0, 0.2), (0.2, 0.35), (0.35, 0.5), (0.5, 0.65), (0.65, 1.01)):
        members = [entry for entry in nets if sum(entry["routed"][layer] for layer in LAYERS) > 5.0
                   and entry["c_ext"] > 0 and low <= entry["cc_ext"] / entry["c_ext"] < high]
        if not members:
            continue
        trunks = sum(1 for entry in members if "leaf" not in entry["class"])
        ratio = statistics([entry["c_est"] / entry["c_ext"] for entry in members])
        ground = statistics([entry["cg_ext"] / sum(entry["routed"][layer] for layer in LAYERS) for entry in members])
        lines.append(f"| {100 * low:.0f} to {min(100, 100 * high):.0f}% | {len(members)} | {trunks} | "
                     f"{ratio[0]:.2f} (std dev {ratio[1]:.2f}) | {ground[0]:.3f} |")
    lines.append("")

    # Fit the layer values on each side
    # The estimate's own fit must give back the values it was built from, which checks the method.
    lines.append("Layer values fitted over the clock nets (least squares of each net's total against its "
                 "length on each layer and its vias), against the platform's setRC.tcl")
    lines.append("")
    fitted = {}
    for tag, source in (("est", "guide"), ("ext", "routed")):
        rows = []
        for entry in nets:
            row = dict(entry[source])
            row.update(grouped(entry[source], VIA_GROUPS))
            row["r"] = entry[f"r_{tag}"]
            row["c"] = entry[f"c_{tag}"]
            row["cg"] = entry[f"cg_{tag}"]
            rows.append(row)
        used = [layer for layer in LAYERS if sum(row[layer] for row in rows) > 10.0]
        vias = [group for group in VIA_GROUPS if sum(row[group] for row in rows) > 10]
        r_fit, r_spread, r_mean = fit(rows, used + vias, "r")
        c_fit, c_spread, c_mean = fit(rows, used, "c")
        g_fit, _, _ = fit(rows, used, "cg")
        fitted[tag] = {"r": r_fit, "c": c_fit, "cg": g_fit, "used": used, "vias": vias,
                       "spread": (r_spread, r_mean, c_spread, c_mean)}
    lines.append("| Layer | R setRC | R fit est | R fit ext (ohm/um) | C setRC | C fit est | C fit ext | "
                 "of which ground (fF/um) |")
    lines.append("|---|---|---|---|---|---|---|---|")
    for layer in LAYERS:
        if layer not in fitted["est"]["used"] and layer not in fitted["ext"]["used"]:
            continue
        values = [f"{platform[0][layer][0]:.1f}"]
        values += [f"{fitted[tag]['r'][layer]:.1f}" if layer in fitted[tag]["r"] else "" for tag in ("est", "ext")]
        values += [f"{platform[0][layer][1]:.3f}"]
        values += [f"{fitted[tag]['c'][layer]:.3f}" if layer in fitted[tag]["c"] else "" for tag in ("est", "ext")]
        values += [f"{fitted['ext']['cg'][layer]:.3f}" if layer in fitted["ext"]["cg"] else ""]
        lines.append(f"| {layer} | {' | '.join(values)} |")
    for group in VIA_GROUPS:
        given = ", ".join(f"{platform[1][cut]:.1f}" for cut in VIA_GROUPS[group])
        values = [f"{fitted[tag]['r'][group]:.1f}" if group in fitted[tag]["r"] else "" for tag in ("est", "ext")]
        lines.append(f"| {group} (ohm a via) | {given} | {' | '.join(values)} | | | | |")
    for tag in ("est", "ext"):
        r_spread, r_mean, c_spread, c_mean = fitted[tag]["spread"]
        lines.append("")
        lines.append(f"Fit on {tag}: residual {r_spread:.0f} ohm on a mean of {r_mean:.0f} ohm, "
                     f"{c_spread:.2f} fF on a mean of {c_mean:.2f} fF.")
    lines.append("")
    return nets, fitted


# Fit the layer values of the sampled signal nets
def measure_signals(folder, estimate, reference, lines, platform):
    infos = {label: read_info(folder, label) for label in (estimate, reference)}
    rows = read_table(folder / f"{reference}.signal_nets.tsv")
    if not rows:
        raise ClockRcError(f"{reference}.signal_nets.tsv holds no net")
    for row in rows:
        row["net"] = unescape(row["net"])
    wanted = {row["net"] for row in rows}
    segments = read_segments(infos[estimate]["segments_file"], wanted, float(infos[estimate]["units_per_micron"]))
    spef = {label: read_spef(infos[label]["parasitics_file"], wanted) for label in (estimate, reference)}
    samples = {"est": [], "ext": []}
    for row in rows:
        name = row["net"]
        if name not in segments or name not in spef[estimate] or name not in spef[reference]:
            continue
        for tag, lengths, label in (("est", segments[name], estimate), ("ext", routed_lengths(row), reference)):
            sample = dict(lengths)
            sample.update(grouped(lengths, VIA_GROUPS))
            figures = spef[label][name]
            sample["r"] = figures["r_ohm"]
            sample["c"] = figures["c_ground_ff"] + figures["c_coupling_ff"]
            sample["length"] = sum(lengths[layer] for layer in LAYERS)
            samples[tag].append(sample)
    print(f"clock_rc: {len(samples['ext'])} of {len(rows)} sampled signal nets on both stages")
    if len(samples["ext"]) < 100:
        raise ClockRcError("signals: fewer than 100 sampled nets on both stages")
    fitted = {}
    for tag, sample in samples.items():
        used = [layer for layer in LAYERS if sum(row[layer] for row in sample) > 10.0]
        vias = [group for group in VIA_GROUPS if sum(row[group] for row in sample) > 10]
        fitted[tag] = (fit(sample, used + vias, "r")[0], fit(sample, used, "c")[0])
    length = {tag: sum(row["length"] for row in sample) for tag, sample in samples.items()}
    resistance = {tag: sum(row["r"] for row in sample) for tag, sample in samples.items()}
    capacitance = {tag: sum(row["c"] for row in sample) for tag, sample in samples.items()}
    lines.append(f"Sampled signal nets ({len(samples['ext'])} nets, every tenth routed signal net): length "
                 f"{length['est']:.0f} um est / {length['ext']:.0f} um ext, R {resistance['est'] / 1e3:.0f} / "
                 f"{resistance['ext'] / 1e3:.0f} kohm, C {capacitance['est']:.0f} / {capacitance['ext']:.0f} fF in all.")
    lines.append("")
    lines.append("| Layer | R setRC | R fit est | R fit ext (ohm/um) | C setRC | C fit est | C fit ext (fF/um) |")
    lines.append("|---|---|---|---|---|---|---|")
    for layer in LAYERS:
        values = [f"{platform[0][layer][0]:.1f}"]
        values += [f"{fitted[tag][0][layer]:.1f}" if layer in fitted[tag][0] else "" for tag in ("est", "ext")]
        values += [f"{platform[0][layer][1]:.3f}"]
        values += [f"{fitted[tag][1][layer]:.3f}" if layer in fitted[tag][1] else "" for tag in ("est", "ext")]
        lines.append(f"| {layer} | {' | '.join(values)} |")
    for group in VIA_GROUPS:
        values = [f"{fitted[tag][0][group]:.1f}" if group in fitted[tag][0] else "" for tag in ("est", "ext")]
        lines.append(f"| {group} (ohm a via) | | {' | '.join(values)} | | | |")
    lines.append("")
    return {tag: {"r": pair[0], "c": pair[1]} for tag, pair in fitted.items()}


# Write set_layer_rc corrections from the fits
# Each value is the platform's value times the extracted fit over the estimate's fit, so that the
# estimate's own pin wiring, which the fit of the guides does not see, is scaled with it.
def write_layers(folder, clock_fit, signal_fit, platform, lines):
    folder.mkdir(parents=True, exist_ok=True)
    sources = {"clock": clock_fit}
    if signal_fit is not None:
        sources["signal"] = signal_fit
    lines.append("Layer corrections written (platform value x extracted fit / estimate fit)")
    lines.append("")
    lines.append("| Fit | Layer | R ohm/um | C fF/um |")
    lines.append("|---|---|---|---|")
    for name, fitted in sources.items():
        commands = []
        for layer in LAYERS[1:]:
            if layer not in fitted["ext"]["r"] or layer not in fitted["est"]["r"]:
                raise ClockRcError(f"layers: the {name} fit has no value for {layer}")
            resistance, capacitance = platform[0][layer]
            resistance *= fitted["ext"]["r"][layer] / fitted["est"]["r"][layer]
            capacitance *= fitted["ext"]["c"][layer] / fitted["est"]["c"][layer]
            commands.append(f"set_layer_rc -layer {layer} -resistance {resistance / 1e3:.4E} -capacitance {capacitance:.4E}")
            lines.append(f"| {name} | {layer} | {resistance:.2f} | {capacitance:.4f} |")
        path = folder / f"layers_{name}.tcl"
        path.write_text("\n".join(commands) + "\n")
        print(f"clock_rc: wrote {path}")
    lines.append("")


# Read a session's clock tree: nets by name and load pins by name, unescaped
def read_tree(folder, label):
    nets = {unescape(row["net"]): row for row in read_table(folder / f"{label}.clock_nets.tsv")}
    pins = {unescape(row["pin"]): row for row in read_table(folder / f"{label}.clock_pins.tsv")}
    if not nets or not pins:
        raise ClockRcError(f"{label}: empty clock tables")
    return nets, pins


# Name the clock gate above a clock pin, or "ungated"
def gate_of(pin, nets, pins):
    current = pin
    for _ in range(64):
        if current not in pins:
            return None
        row = nets[unescape(pins[current]["net"])]
        if row["driver_cell"].startswith("ICG"):
            return unescape(row["driver"]).rpartition("/")[0]
        if row["class"] == "root":
            return "ungated"
        current = unescape(row["driver"]).rpartition("/")[0] + "/A"
    raise ClockRcError(f"sinks: the tree above {pin} does not end at the port")


# Name the clock gate of an instance, by its register (CLK) or macro (clk) clock pin
def clock_gate(instance, nets, pins):
    for pin in ("CLK", "clk"):
        if f"{instance}/{pin}" in pins:
            return gate_of(f"{instance}/{pin}", nets, pins)
    return None


# Compare the clock arrival at every register and macro clock pin
def sinks(folder, labels, reference, lines):
    nets, pins = read_tree(folder, reference)
    check = read_info(folder, reference)["check"]
    lines.append(f"Clock arrival at the register and macro clock pins, {reference} less each estimate, ps "
                 f"(arrivals of the {check} check)")
    lines.append("")
    kinds = ["leaf", "gated leaf", "gate feed"]
    lines.append("| Estimate | Pins | All | " + " | ".join(f"Pins on {kind} nets" for kind in kinds) + " |")
    lines.append("|---|---|---|" + "---|" * len(kinds))
    for label in labels:
        other = read_tree(folder, label)[1]
        shifts = {kind: [] for kind in kinds + ["all"]}
        for name, row in pins.items():
            net = nets[unescape(row["net"])]
            if int(net["registers"]) + int(net["macros"]) == 0 or not name.rpartition("/")[2] in ("CLK", "clk"):
                continue
            if name not in other:
                continue
            shift = float(row["arrival_ps"]) - float(other[name]["arrival_ps"])
            shifts["all"].append(shift)
            if net["class"] in shifts:
                shifts[net["class"]].append(shift)
        if not shifts["all"]:
            raise ClockRcError(f"sinks: no clock pin of {reference} found in {label}")
        cells = [f"{statistics(shifts[kind])[0]:+.2f} ({statistics(shifts[kind])[1]:.2f})" for kind in ["all"] + kinds]
        lines.append(f"| {label} | {len(shifts['all'])} | " + " | ".join(cells) + " |")
    lines.append("")
    lines.append("Each figure is a mean (std dev). Gate feed nets also clock the macros.")
    lines.append("")


# Group the hold changes by the clock gates of launch and capture
def pairs(folder, estimate, reference, endpoints, paths, lines, count=12):
    nets, pins = read_tree(folder, reference)
    groups = {}
    for endpoint in endpoints:
        earlier = paths[estimate][endpoint]
        later = paths[reference][endpoint]
        start = earlier["startpoint"].rpartition("/")[0]
        launch = clock_gate(start, nets, pins) if start else "port"
        capture = clock_gate(endpoint.rpartition("/")[0], nets, pins)
        key = (launch or "not clocked by clk", capture or "not clocked by clk")
        groups.setdefault(key, []).append(later["slack"] - earlier["slack"])
    ranked = sorted(groups.items(), key=lambda item: sum(value for value in item[1] if value < -5.0))
    lines.append("Launch and capture clock gates of the same endpoints, ranked by the change below -5 ps")
    lines.append("")
    lines.append("| Launch gate | Capture gate | Endpoints | Change mean (std dev) | Below -5 ps | Below -10 ps |")
    lines.append("|---|---|---|---|---|---|")
    for (launch, capture), values in ranked[:count]:
        mean, deviation = statistics(values)
        lines.append(f"| {launch} | {capture} | {len(values)} | {mean:+.2f} ({deviation:.2f}) | "
                     f"{sum(1 for value in values if value < -5.0)} | {sum(1 for value in values if value < -10.0)} |")
    lines.append("")


# Write the estimate's SPEF with the reference's clock nets in it
# Only nets whose driver and loads are the same on both stages are taken, and the reference's values
# are converted to the estimate's units.
def merge_spef(folder, estimate, reference, output, lines):
    infos = {label: read_info(folder, label) for label in (estimate, reference)}
    trees = {label: read_tree(folder, label) for label in (estimate, reference)}
    loads = {}
    for label, (nets, pins) in trees.items():
        loads[label] = {}
        for name, row in pins.items():
            loads[label].setdefault(unescape(row["net"]), set()).add(name)
    kept = {name for name, row in trees[reference][0].items()
            if name in trees[estimate][0] and unescape(row["driver"]) == unescape(trees[estimate][0][name]["driver"])
            and loads[reference].get(name) == loads[estimate].get(name)}
    scale = {"OHM": 1.0, "KOHM": 1e3, "FF": 1.0, "PF": 1e3}

    def units_of(path):
        found = {}
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if fields and fields[0] in ("*R_UNIT", "*C_UNIT"):
                    found[fields[0][1]] = float(fields[1]) * scale[fields[2].upper()]
                if fields and fields[0] == "*D_NET":
                    break
        if set(found) != {"R", "C"}:
            raise ClockRcError(f"merge: {path} gives no R_UNIT or C_UNIT")
        return found

    source = infos[reference]["parasitics_file"]
    target = infos[estimate]["parasitics_file"]
    from_units = units_of(source)
    to_units = units_of(target)
    names = {}
    blocks = {}
    current = None
    section = None

    def named(token):
        base, colon, rest = token.partition(":")
        return names.get(base, base) + colon + rest

    with open(source) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "*NAME_MAP":
                section = "names"
            elif section == "names" and len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit():
                names[fields[0]] = fields[1]
            elif fields[0] == "*D_NET":
                section = None
                name = names.get(fields[1], fields[1])
                current = unescape(name) if unescape(name) in kept else None
                if current is not None:
                    total = float(fields[2]) * from_units["C"] / to_units["C"]
                    blocks[current] = [f"*D_NET {name} {total:.6g}"]
            elif current is None:
                continue
            elif fields[0] in ("*CONN", "*CAP", "*RES"):
                section = fields[0]
                blocks[current].append(fields[0])
            elif fields[0] == "*END":
                blocks[current].append("*END")
                current = None
            elif section == "*CONN":
                blocks[current].append(" ".join(named(token) if token.startswith("*") and token[1:2].isdigit()
                                                else token for token in fields))
            elif section in ("*CAP", "*RES"):
                factor = from_units["C"] / to_units["C"] if section == "*CAP" else from_units["R"] / to_units["R"]
                nodes = [named(token) if token.startswith("*") else token for token in fields[1:-1]]
                blocks[current].append(" ".join([fields[0]] + nodes + [f"{float(fields[-1]) * factor:.6g}"]))
    if len(blocks) != len(kept):
        raise ClockRcError(f"merge: {len(kept) - len(blocks)} kept clock nets not found in {source}")
    replaced = 0
    skipping = False
    with open(target) as handle, open(output, "w") as out:
        for line in handle:
            if line.startswith("*D_NET") and unescape(line.split()[1]) in blocks:
                out.write("\n".join(blocks[unescape(line.split()[1])]) + "\n")
                replaced += 1
                skipping = True
                continue
            if skipping:
                skipping = not line.startswith("*END")
                continue
            out.write(line)
    if replaced != len(blocks):
        raise ClockRcError(f"merge: {len(blocks) - replaced} clock nets not found in {target}")
    lines.append(f"Wrote {output}: {target} with {replaced} of {len(trees[reference][0])} clock nets from {source}; "
                 "the others changed between the stages and keep the estimate.")
    lines.append("")


def picoseconds(value):
    return float(value) * 1e12


def read_paths(path):
    if not path.exists():
        raise ClockRcError(f"{path} missing")
    text = path.read_text()
    start = text.find('{"checks"')
    if start < 0:
        raise ClockRcError(f"{path} holds no path report")
    for line in text[:start].splitlines():
        if line.strip() and not line.startswith("[WARNING"):
            raise ClockRcError(f"{path}: unexpected line ahead of the report: {line}")
    try:
        checks = json.loads(text[start:])["checks"]
    except (ValueError, KeyError) as error:
        raise ClockRcError(f"{path} does not parse: {error}") from error
    worst = {}
    for check in checks:
        points = check.get("source_path", [])
        if not points:
            raise ClockRcError(f"{path}: path to {check['endpoint']} has no data points")
        if check.get("source_clock_path"):
            launch = picoseconds(check["source_clock_path"][-1]["arrival"])
        else:
            launch = picoseconds(points[0]["arrival"])
        capture = picoseconds(check["target_clock_path"][-1]["arrival"]) if check.get("target_clock_path") else 0.0
        figures = {
            "slack": picoseconds(check["slack"]),
            "launch": launch,
            "capture": capture,
            "arrival": picoseconds(check["data_arrival_time"]),
            "crpr": picoseconds(check.get("crpr", 0.0)),
            "library": picoseconds(check.get("margin", 0.0)),
            "startpoint": check["startpoint"],
        }
        endpoint = check["endpoint"]
        if endpoint not in worst or figures["slack"] < worst[endpoint]["slack"]:
            worst[endpoint] = figures
    return worst


def read_names(path):
    if not path.exists():
        raise ClockRcError(f"{path} missing")
    names = []
    for line in path.read_text().splitlines():
        name = line.split("\t")[0]
        if name and name != "endpoint":
            names.append(name)
    return names


def read_slacks(path):
    return {row["endpoint"]: float(row["slack_ps"]) for row in read_table(path)}


# Split each endpoint's slack change into the clock and data parts
# Hold slack is launch plus data less capture, CRPR, library hold and uncertainty; setup slack is
# the reverse, so the parts change sign with the check. The report gives arrival and required
# time to four digits (1 ps above 1 ns), so the data part is what the slack leaves after the
# clock and library parts, and is held within 1.5 ps of the data arrival's own change.
def split_paths(folder, estimate, reference, worst_file, bound, lines, listed=None, by_gate=False):
    infos = {label: read_info(folder, label) for label in (estimate, reference)}
    check = infos[reference]["check"]
    if infos[estimate]["check"] != check:
        raise ClockRcError(f"paths: {estimate} times {infos[estimate]['check']}, {reference} times {check}")
    sign = 1.0 if check == "hold" else -1.0
    paths = {label: read_paths(folder / f"{label}.{check}.json") for label in (estimate, reference)}
    sets = {f"worst {len(read_names(worst_file))} at {reference}": read_names(worst_file)}
    if bound is not None:
        # The sets under the bound come from the named sessions' lists, so that a corrected estimate
        # can be compared on the same endpoints as the stage's own
        first, second = listed or (estimate, reference)
        under = {}
        for label in (first, second):
            slacks = read_slacks(folder / f"{label}.{check}_slack.tsv")
            under[label] = sorted(name for name, slack in slacks.items() if slack < bound)
        sets[f"under {bound:g} ps at {first} or {second}"] = sorted(set(under[first]) | set(under[second]))
        sets[f"under {bound:g} ps at {first}"] = under[first]
    lines.append(f"{check.capitalize()} slack change at {infos[reference]['corner']}, {estimate} to {reference} "
                 f"(later less earlier; negative means {estimate} was optimistic)")
    lines.append("")
    lines.append("| Endpoints | Count | Start moved | Slack change | Launch clock | Capture clock | CRPR | "
                 "Data | Library check | Clock in all |")
    lines.append("|---|---|---|---|---|---|---|---|---|---|")
    rows = {}
    for name, endpoints in sets.items():
        missing = [endpoint for endpoint in endpoints for label in paths if endpoint not in paths[label]]
        if missing:
            raise ClockRcError(f"paths: {len(missing)} endpoints of set '{name}' have no path, first {missing[0]}")
        parts = {key: [] for key in ("slack", "launch", "capture", "crpr", "data", "library", "clock")}
        moved = 0
        for endpoint in endpoints:
            earlier = paths[estimate][endpoint]
            later = paths[reference][endpoint]
            change = {key: later[key] - earlier[key] for key in later if key != "startpoint"}
            if earlier["startpoint"] != later["startpoint"]:
                moved += 1
                parts["slack"].append(change["slack"])
                continue
            launch = sign * change["launch"]
            capture = -sign * change["capture"]
            crpr = -sign * change["crpr"]
            library = -change["library"]
            data = change["slack"] - launch - capture - crpr - library
            reported = sign * (change["arrival"] - change["launch"])
            if abs(data - reported) > 1.5:
                raise ClockRcError(f"paths: data part of {endpoint} is {data:+.2f} ps, its arrival moved "
                                   f"{reported:+.2f} ps")
            parts["slack"].append(change["slack"])
            parts["launch"].append(launch)
            parts["capture"].append(capture)
            parts["crpr"].append(crpr)
            parts["data"].append(data)
            parts["library"].append(library)
            parts["clock"].append(launch + capture + crpr)
        summary = {key: statistics(values) for key, values in parts.items()}
        rows[name] = summary
        lines.append(f"| {name} | {len(endpoints)} | {moved} | {summary['slack'][0]:+.2f} ({summary['slack'][1]:.2f}) | "
                     + " | ".join(f"{summary[key][0]:+.2f} ({summary[key][1]:.2f})"
                                  for key in ("launch", "capture", "crpr", "data", "library"))
                     + f" | {summary['clock'][0]:+.2f} ({summary['clock'][1]:.2f}) |")
    lines.append("")
    lines.append("Each figure is a mean (std dev) in ps. The slack change is taken over every endpoint of the set, "
                 "its parts only over those whose worst path starts at the same pin on both stages. CRPR and the "
                 "library check are the credit for the clock's common path and the register's own hold or setup "
                 "time.")
    lines.append("")

    # Show the distribution of the change over the last set
    name, endpoints = list(sets.items())[-1]
    changes = sorted(paths[reference][endpoint]["slack"] - paths[estimate][endpoint]["slack"] for endpoint in endpoints)
    quantiles = [0.001, 0.01, 0.05, 0.5, 0.95]
    lines.append(f"Change over {name}: least {changes[0]:+.2f} ps, "
                 + ", ".join(f"{100 * quantile:g}% point {changes[int(quantile * (len(changes) - 1))]:+.2f}"
                             for quantile in quantiles)
                 + "; " + ", ".join(f"{sum(1 for value in changes if value < -limit)} below -{limit} ps"
                                    for limit in (5, 8, 10, 12, 15)) + ".")
    lines.append("")
    if by_gate:
        pairs(folder, estimate, reference, endpoints, paths, lines)
    return rows, paths, sets


# Count the endpoints in each 1 ps band of slack
def bands(folder, labels, low, high, lines):
    counts = {}
    check = None
    for label in labels:
        info = read_info(folder, label)
        check = info["check"]
        slacks = read_slacks(folder / f"{label}.{check}_slack.tsv")
        counts[label] = [0] * (high - low)
        for slack in slacks.values():
            index = math.floor(slack) - low
            if 0 <= index < high - low:
                counts[label][index] += 1
        lines.append(f"{label}: worst {min(slacks.values()):.2f} ps, {len(slacks)} endpoints listed")
    lines.append("")
    lines.append(f"{check.capitalize()} endpoints in each 1 ps band of slack")
    lines.append("")
    lines.append("| Band (ps) | " + " | ".join(labels) + " |")
    lines.append("|---|" + "---|" * len(labels))
    for index in range(high - low):
        lines.append(f"| {low + index} to {low + index + 1} | " + " | ".join(str(counts[label][index]) for label in labels) + " |")
    lines.append("")
    return counts


# Scale the hold buffer count with the margin
# The buffers that a repair inserts are taken in proportion to the delay that it has to add, the
# sum over the endpoints of the margin less their slack before repair, which is calibrated on the
# count at one margin. One more ps of margin then costs that count over the sum for each endpoint
# below the margin.
def margin_cost(folder, label, buffers, margin, lines):
    info = read_info(folder, label)
    if info.get("unbuffered") != "1":
        raise ClockRcError(f"cost: {label} still holds its hold buffers")
    slacks = list(read_slacks(folder / f"{label}.{info['check']}_slack.tsv").values())

    def deficit(value):
        return sum(value - slack for slack in slacks if slack < value)

    calibration = deficit(margin)
    if calibration <= 0:
        raise ClockRcError(f"cost: no endpoint of {label} is under {margin} ps")
    lines.append(f"Hold buffers against the margin, from {label} and {buffers} buffers at {margin:g} ps")
    lines.append("")
    lines.append("| Margin (ps) | Endpoints under it | Delay to add (ns in all) | Buffers | Buffers for one more ps |")
    lines.append("|---|---|---|---|---|")
    for value in (0, 2, 4, 5, 6, 8, 10, 12, 14, 15, 16, 18, 20):
        below = sum(1 for slack in slacks if slack < value)
        lines.append(f"| {value} | {below} | {deficit(value) / 1e3:.1f} | {buffers * deficit(value) / calibration:.0f} | "
                     f"{buffers * below / calibration:.0f} |")
    lines.append("")


def main():
    parser = argparse.ArgumentParser(description="Clock net parasitics and slack split")
    parser.add_argument("folder", type=Path)
    parser.add_argument("--nets", nargs=2, metavar=("ESTIMATE", "REFERENCE"))
    parser.add_argument("--signals", action="store_true")
    parser.add_argument("--setrc", type=Path, default=SETRC)
    parser.add_argument("--write-layers", type=Path, metavar="FOLDER")
    parser.add_argument("--paths", nargs=2, metavar=("ESTIMATE", "REFERENCE"), action="append", default=[])
    parser.add_argument("--worst", type=Path)
    parser.add_argument("--under", type=float)
    parser.add_argument("--listed", nargs=2, metavar=("FIRST", "SECOND"))
    parser.add_argument("--bands", nargs="+", metavar="LABEL")
    parser.add_argument("--range", nargs=2, type=int, default=[-30, 40])
    parser.add_argument("--cost", nargs=3, metavar=("LABEL", "BUFFERS", "MARGIN"))
    parser.add_argument("--by-gate", action="store_true")
    parser.add_argument("--sinks", nargs="+", metavar="LABEL", help="reference first, then the estimates")
    parser.add_argument("--merge-spef", nargs=3, metavar=("ESTIMATE", "REFERENCE", "OUTPUT"))
    parser.add_argument("--output", default="clock_rc.md")
    arguments = parser.parse_args()
    lines = []
    try:
        if arguments.nets:
            platform = read_setrc(arguments.setrc)
            nets, fitted = measure_nets(arguments.folder, *arguments.nets, lines, platform)
            signal_fit = None
            if arguments.signals:
                signal_fit = measure_signals(arguments.folder, *arguments.nets, lines, platform)
            if arguments.write_layers:
                write_layers(arguments.write_layers, fitted, signal_fit, platform, lines)
        for estimate, reference in arguments.paths:
            if arguments.worst is None:
                raise ClockRcError("paths: --worst names no endpoint file")
            split_paths(arguments.folder, estimate, reference, arguments.worst, arguments.under, lines,
                        arguments.listed, arguments.by_gate)
        if arguments.cost:
            margin_cost(arguments.folder, arguments.cost[0], int(arguments.cost[1]), float(arguments.cost[2]), lines)
        if arguments.sinks:
            if len(arguments.sinks) < 2:
                raise ClockRcError("sinks: name the reference and at least one estimate")
            sinks(arguments.folder, arguments.sinks[1:], arguments.sinks[0], lines)
        if arguments.merge_spef:
            merge_spef(arguments.folder, *arguments.merge_spef[:2], Path(arguments.merge_spef[2]), lines)
        if arguments.bands:
            bands(arguments.folder, arguments.bands, *arguments.range, lines)
    except ClockRcError as error:
        print(f"clock_rc: FAIL {error}", file=sys.stderr)
        return 1
    if not lines:
        print("clock_rc: FAIL nothing asked for", file=sys.stderr)
        return 1
    summary = arguments.folder / arguments.output
    summary.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"clock_rc: wrote {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
