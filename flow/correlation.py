#!/usr/bin/env python3
# Stage timing correlation tables

import csv
import json
import math
import re
import sys
from pathlib import Path

STAGE_ORDER = ["3_place", "4_cts", "5_1_grt", "6_final"]
CHECKS = {"setup": "slow", "hold": "fast"}
WORST_NETS = 20
OUTLIERS = 5


class CorrelationError(Exception):
    pass


def read_info(path):
    if not path.exists():
        raise CorrelationError(f"{path} missing, so that session did not finish")
    info = {}
    for line in path.read_text().splitlines():
        key, _, value = line.partition("\t")
        info[key] = value
    return info


def read_table(path):
    if not path.exists():
        raise CorrelationError(f"{path} missing")
    with path.open(newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def picoseconds(value):
    return float(value) * 1e12


# Split a path into clock, cell and wire delay
def decompose(check, clocks):
    launch = 0.0
    capture = 0.0
    if clocks == "propagated":
        if check.get("source_clock_path"):
            launch = picoseconds(check["source_clock_path"][-1]["arrival"])
        if check.get("target_clock_path"):
            capture = picoseconds(check["target_clock_path"][-1]["arrival"])
    points = check.get("source_path", [])
    if not points:
        raise CorrelationError(f"path to {check['endpoint']} has no data points")
    cells = 0.0
    wires = 0.0
    first = points[0]
    if first.get("instance"):
        cells += picoseconds(first["arrival"]) - launch
    else:
        # An input port launches at its arrival, the budget plus its reference pin's latency
        launch = picoseconds(first["arrival"])
    for previous, point in zip(points, points[1:]):
        delay = picoseconds(point["arrival"]) - picoseconds(previous["arrival"])
        if point.get("instance") and point["instance"] == previous.get("instance"):
            cells += delay
        else:
            wires += delay
    return {
        "startpoint": check["startpoint"],
        "slack": picoseconds(check["slack"]),
        "arrival": picoseconds(check["data_arrival_time"]),
        "required": picoseconds(check["required_time"]),
        "launch": launch,
        "capture": capture,
        "skew": capture - launch,
        "cells": cells,
        "wires": wires,
    }


def read_paths(path, clocks):
    if not path.exists():
        raise CorrelationError(f"{path} missing")
    text = path.read_text()
    start = text.find('{"checks"')
    if start < 0:
        raise CorrelationError(f"{path} holds no path report")
    # The timer's warnings land ahead of the report, and anything else there is an error
    for line in text[:start].splitlines():
        if line.strip() and not line.startswith("[WARNING"):
            raise CorrelationError(f"{path}: unexpected line ahead of the report: {line}")
    try:
        checks = json.loads(text[start:])["checks"]
    except (ValueError, KeyError) as error:
        raise CorrelationError(f"{path} does not parse: {error}") from error
    worst = {}
    for check in checks:
        figures = decompose(check, clocks)
        endpoint = check["endpoint"]
        if endpoint not in worst or figures["slack"] < worst[endpoint]["slack"]:
            worst[endpoint] = figures
    return worst


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# Sum the wire resistance and capacitance of the wanted nets from a SPEF file
def read_spef(path, wanted):
    units = {"R": None, "C": None}
    scale = {"OHM": 1.0, "KOHM": 1e3, "FF": 1.0, "PF": 1e3}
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
                    raise CorrelationError(f"{path}:{number}: unit line not understood: {line.strip()}")
                units[keyword[1]] = float(fields[1]) * scale[fields[2].upper()]
            elif keyword == "*NAME_MAP":
                section = "names"
            elif keyword == "*D_NET":
                name = names.get(fields[1], fields[1])
                name = unescape(name)
                current = name if name in wanted else None
                if current is not None:
                    figures[current] = {"r_ohm": 0.0, "c_ff": 0.0}
                section = None
            elif keyword in ("*CAP", "*RES", "*CONN", "*INDUC"):
                section = keyword
            elif keyword == "*END":
                current = None
                section = None
            elif keyword.startswith("*") and section == "names" and len(fields) == 2:
                names[keyword] = fields[1]
            elif keyword.startswith("*"):
                section = None
            elif current is not None and section in ("*CAP", "*RES"):
                try:
                    value = float(fields[-1])
                except ValueError as error:
                    raise CorrelationError(f"{path}:{number}: value not understood: {line.strip()}") from error
                if section == "*CAP":
                    figures[current]["c_ff"] += value * units["C"]
                else:
                    figures[current]["r_ohm"] += value * units["R"]
    if units["R"] is None or units["C"] is None:
        raise CorrelationError(f"{path} gives no R_UNIT or C_UNIT")
    return figures


def statistics(values):
    count = len(values)
    mean = sum(values) / count
    deviation = math.sqrt(sum((value - mean) ** 2 for value in values) / count)
    return mean, deviation, min(values), max(values)


def number(value, digits=2):
    return "" if value is None else f"{value:.{digits}f}"


def correlate(folder, stages, check, lines):
    corner = CHECKS[check]
    reference = stages[-1]
    infos = {stage: read_info(folder / f"{check}_{stage}.info") for stage in stages}
    if infos[reference].get("reference") != "1":
        raise CorrelationError(f"{check}: {reference} did not pick the endpoints")
    endpoints = (folder / f"{check}_endpoints.txt").read_text().split("\n")
    endpoints = [name for name in endpoints if name]

    # Match the endpoints on every stage
    paths = {}
    for stage in stages:
        paths[stage] = read_paths(folder / f"{check}_{stage}.json", infos[stage]["clocks"])
        missing = [name for name in endpoints if name not in paths[stage]]
        if missing:
            raise CorrelationError(f"{check}: {len(missing)} endpoints have no path in {stage}, first {missing[0]}")
    print(f"correlation: {check}, {len(endpoints)} endpoints matched on {', '.join(stages)}")

    # Write the endpoint table
    steps = list(zip(stages, stages[1:]))
    estimates = stages[:-1]
    endpoint_csv = folder / f"correlation_{check}.csv"
    with endpoint_csv.open("w", newline="") as handle:
        writer = csv.writer(handle)
        header = ["endpoint", "startpoint"]
        header += [f"slack_{stage}" for stage in stages]
        header += [f"change_{earlier}_to_{later}" for earlier, later in steps]
        header += [f"{reference}_minus_{stage}" for stage in estimates]
        for stage in stages:
            header += [f"launch_{stage}", f"capture_{stage}", f"cells_{stage}", f"wires_{stage}"]
        writer.writerow(header)
        for name in endpoints:
            row = [name, paths[reference][name]["startpoint"]]
            row += [number(paths[stage][name]["slack"]) for stage in stages]
            row += [number(paths[later][name]["slack"] - paths[earlier][name]["slack"]) for earlier, later in steps]
            row += [number(paths[reference][name]["slack"] - paths[stage][name]["slack"]) for stage in estimates]
            for stage in stages:
                figures = paths[stage][name]
                row += [number(figures[field]) for field in ("launch", "capture", "cells", "wires")]
            writer.writerow(row)

    # Measure the reference wires on every stage
    pairs = read_table(folder / f"{check}_pairs.tsv")
    wires = {}
    for stage in stages:
        rows = read_table(folder / f"{check}_{stage}_wires.tsv")
        wires[stage] = {(row["net"], row["driver"], row["load"]): row for row in rows}
    wanted = {pair["net"] for pair in pairs}
    parasitics = {}
    for stage in stages:
        spef = Path(infos[stage]["parasitics_file"])
        if not spef.exists():
            raise CorrelationError(f"{spef} missing for {stage}")
        parasitics[stage] = read_spef(spef, wanted)
        present = {key[0] for key, row in wires[stage].items() if row["present"] == "1"}
        unread = sorted(present - set(parasitics[stage]))
        if unread:
            raise CorrelationError(f"{check}: {len(unread)} nets of {stage} not in {spef}, first {unread[0]}")

    # Rank the nets by their wire-delay error against the reference
    through = {}
    for pair in pairs:
        through.setdefault((pair["net"], pair["driver"], pair["load"]), []).append(pair["endpoint"])
    nets = {}
    untimed = {stage: 0 for stage in estimates}
    for key, endpoints_through in through.items():
        delay_reference = wires[reference][key]["wire_ps"]
        if delay_reference == "":
            raise CorrelationError(f"{check}: wire {key[0]} has no delay on {reference}")
        errors = {}
        for stage in estimates:
            row = wires[stage][key]
            if row["present"] == "1" and row["wire_ps"] == "":
                untimed[stage] += 1
            elif row["present"] == "1":
                errors[stage] = float(delay_reference) - float(row["wire_ps"])
        worst_stage = max(errors, key=lambda stage: abs(errors[stage]), default=None)
        entry = {"key": key, "endpoints": len(endpoints_through), "errors": errors, "worst_stage": worst_stage,
                 "error": errors[worst_stage] if worst_stage else None}
        if key[0] not in nets or abs(entry["error"] or 0) > abs(nets[key[0]]["error"] or 0):
            nets[key[0]] = entry
    compared = [entry for entry in nets.values() if entry["error"] is not None]
    created = len(nets) - len(compared)
    ranked = sorted(compared, key=lambda entry: -abs(entry["error"]))[:WORST_NETS]

    net_csv = folder / f"correlation_{check}_nets.csv"
    with net_csv.open("w", newline="") as handle:
        writer = csv.writer(handle)
        header = ["net", "driver", "load", "paths", f"fanout_{reference}"]
        for stage in stages:
            header += [f"wire_ps_{stage}", f"r_ohm_{stage}", f"c_ff_{stage}"]
        header += ["worst_error_ps", "worst_error_stage"]
        writer.writerow(header)
        for entry in ranked:
            key = entry["key"]
            row = [key[0], key[1], key[2], entry["endpoints"], wires[reference][key]["fanout"]]
            for stage in stages:
                wire = wires[stage][key]
                if wire["present"] == "1":
                    spef = parasitics[stage][key[0]]
                    row += [wire["wire_ps"], number(spef["r_ohm"], 1), number(spef["c_ff"], 3)]
                else:
                    row += ["absent", "", ""]
            row += [number(entry["error"]), entry["worst_stage"]]
            writer.writerow(row)

    # Summarize
    lines.append(f"{check.capitalize()}, {corner} corner, worst {len(endpoints)} endpoints picked on {reference}")
    lines.append("")
    lines.append(f"{'Stage':<9} {'Clocks':<11} {'Worst':>9} {'TNS':>11} {'Time':>6} {'Memory':>8}  Parasitics")
    for stage in stages:
        info = infos[stage]
        lines.append(f"{stage:<9} {info['clocks']:<11} {float(info['worst_slack_ps']):>9.2f} "
                     f"{float(info['total_negative_slack_ps']):>11.1f} {info['seconds']:>5}s "
                     f"{info.get('peak_memory_mb', '?'):>6}MB  {info['parasitics']}")
    lines.append("")
    lines.append("Slack change over the endpoints, ps (later stage less earlier; negative means the earlier one was "
                 "optimistic)")
    lines.append(f"{'From':<9} {'To':<9} {'Mean':>8} {'Std dev':>8} {'Min':>8} {'Max':>8}   Mean split: clock, cells, "
                 "wires, other")
    comparisons = steps + [(stage, reference) for stage in estimates if (stage, reference) not in steps]
    sign = 1.0 if check == "setup" else -1.0
    for earlier, later in comparisons:
        changes = [paths[later][name]["slack"] - paths[earlier][name]["slack"] for name in endpoints]
        mean, deviation, least, most = statistics(changes)
        splits = [split(paths[earlier][name], paths[later][name], sign) for name in endpoints]
        clock, cells, wire, other = (sum(part[index] for part in splits) / len(splits) for index in range(4))
        lines.append(f"{earlier:<9} {later:<9} {mean:>8.2f} {deviation:>8.2f} {least:>8.2f} {most:>8.2f}   "
                     f"{clock:+.1f}, {cells:+.1f}, {wire:+.1f}, {other:+.1f}")
    lines.append("")
    lines.append(f"Worst outliers (most optimistic estimate against {reference})")
    for stage in estimates:
        errors = sorted(endpoints, key=lambda name: paths[reference][name]["slack"] - paths[stage][name]["slack"])
        for name in errors[:OUTLIERS]:
            change = paths[reference][name]["slack"] - paths[stage][name]["slack"]
            culprit = worst_wire(through, wires, name, stage, reference)
            lines.append(f"  {stage:<8} {change:+8.2f} ps  {name}")
            start = paths[stage][name]["startpoint"]
            if start.rpartition("/")[0] != paths[reference][name]["startpoint"].rpartition("/")[0]:
                lines.append(f"  {'':<8} {'':>11}  starts at {start} here, at "
                             f"{paths[reference][name]['startpoint']} on {reference}; {culprit}")
                continue
            clock, cells, wire, other = split(paths[stage][name], paths[reference][name], sign)
            lines.append(f"  {'':<8} {'':>11}  clock {clock:+.1f}, cells {cells:+.1f}, wires {wire:+.1f}, "
                         f"other {other:+.1f}; {culprit}")
    lines.append("")
    lines.append(f"The {len(ranked)} nets of these paths whose wire delay the estimates missed most "
                 f"(of {len(nets)} nets, {created} of which exist on {reference} alone)")
    for stage, count in untimed.items():
        if count:
            lines.append(f"{count} wires exist on {stage} without a timed arrival there, so they are not compared.")
    lines.append(f"{'Error':>8} {'Stage':<8} {'Fanout':>6}  Net, then wire ps / R ohm / C fF by stage")
    for entry in ranked:
        key = entry["key"]
        cells_text = []
        for stage in stages:
            wire = wires[stage][key]
            if wire["present"] == "1":
                spef = parasitics[stage][key[0]]
                cells_text.append(f"{stage} {float(wire['wire_ps']):.1f}/{spef['r_ohm']:.0f}/{spef['c_ff']:.2f}")
            else:
                cells_text.append(f"{stage} absent")
        lines.append(f"{entry['error']:>+8.2f} {entry['worst_stage']:<8} {wires[reference][key]['fanout']:>6}  "
                     f"{key[0]}")
        lines.append(f"{'':>24}{'; '.join(cells_text)}")
    lines.append("")
    lines.append(f"Tables: {endpoint_csv.name}, {net_csv.name}. The clock share is the change of capture less launch "
                 "latency, and a path from an input port launches at the port's arrival (its budget plus the "
                 "latency of its reference pin).")
    lines.append("")


# Share a slack change out to the clock, the data cells, the data wires and the rest
def split(earlier, later, sign):
    change = later["slack"] - earlier["slack"]
    clock = sign * (later["skew"] - earlier["skew"])
    cells = -sign * (later["cells"] - earlier["cells"])
    wires = -sign * (later["wires"] - earlier["wires"])
    return clock, cells, wires, change - clock - cells - wires


def worst_wire(through, wires, endpoint, stage, reference):
    best = None
    for key, endpoints in through.items():
        if endpoint not in endpoints:
            continue
        row = wires[stage][key]
        if row["present"] != "1" or row["wire_ps"] == "":
            continue
        error = float(wires[reference][key]["wire_ps"]) - float(row["wire_ps"])
        if best is None or abs(error) > abs(best[1]):
            best = (key[0], error)
    if best is None:
        return f"no wire of the path exists on {stage}"
    return f"worst wire {best[0]} {best[1]:+.1f} ps"


def main():
    if len(sys.argv) < 3:
        print("usage: correlation.py FOLDER STAGE...", file=sys.stderr)
        return 2
    folder = Path(sys.argv[1])
    stages = sorted(sys.argv[2:], key=STAGE_ORDER.index)
    missing = [stage for stage in STAGE_ORDER if stage not in stages]
    lines = ["Stage timing correlation", ""]
    lines.append(f"Stages read: {', '.join(stages)}. Missing: {', '.join(missing) if missing else 'none'}.")
    lines.append("Constraints: flow/constraints/bru_func.sdc with ideal clocks at placement, whose 3_place.sdc is a "
                 "copy of the floorplan's, and from the tree on the SDC that each stage wrote, whose port budgets "
                 "refer to the clock pin that the tree stage found at the mean arrival.")
    lines.append("")
    try:
        for check in CHECKS:
            correlate(folder, stages, check, lines)
    except CorrelationError as error:
        print(f"correlation: FAIL {error}", file=sys.stderr)
        return 1
    summary = folder / "correlation.txt"
    summary.write_text("\n".join(lines))
    print("\n".join(lines))
    print(f"correlation: wrote {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
