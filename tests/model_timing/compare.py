# Timing model against flat timing, by port group

import argparse
import re
import sys
from pathlib import Path

TOLERANCE = 5.0
BUDGET_TOLERANCE = 0.01
CHECKS = ("setup", "hold")
VIEWS = ("ocv", "nominal")
PREFIXES = ("dig_", "prd_", "rot_", "ld_", "ul_", "reg_", "scan_")
RESETS = ("rst_n", "cfg_rst_n")
CORNER_NAMES = {"slow": "SS", "fast": "FF", "typ": "TT"}

CAUSES = ("derate", "latency", "table", "offset")
ARRIVALS = ("late_rise", "late_fall", "early_rise", "early_fall")

PORT_LINE = re.compile(r"^port (\S+) (input|output) (timed|clock|constant|unconnected) (\S+) (\S+)"
                       r" (\S+) (\S+) (\S+) (\S+)$")
LATENCY_LINE = re.compile(r"^latency (\S+) (\S+) (-?[0-9.]+)$")
DERATE_LINE = re.compile(r"^set_timing_derate -(early|late) ([0-9.]+)$")
ANCHOR_LINE = re.compile(r"^set insertion\((\w+),(late|early)\) (-?[0-9.]+)$")
DELAY_LINE = re.compile(r"^set_(input|output)_delay (-?[0-9.]+) -clock \[get_clocks \{(\S+)\}\](.*) \[get_ports \{([^}]*)\}\]$")
DELAY_FLAG = re.compile(r"\s*(-max|-min|-add_delay|-reference_pin \[get_pins \{[^}]*\}\])")
DRIVER_LINE = re.compile(r"^set_driving_cell -lib_cell (\S+) -pin \{(\S+)\}(.*) \[get_ports \{([^}]*)\}\]$")
LOAD_LINE = re.compile(r"^set_load -pin_load (-?[0-9.]+) \[get_ports \{([^}]*)\}\]$")
SAME_LINES = ("create_clock", "set_clock_uncertainty", "set_case_analysis", "set_propagated_clock")


class CheckError(Exception):
    pass


def group_of(name):
    if name in RESETS:
        return "reset"
    for prefix in PREFIXES:
        if name.startswith(prefix):
            return prefix
    raise CheckError(f"port {name} belongs to no group")


def read_ports(path):
    if not path.is_file():
        raise CheckError(f"missing report {path}")
    ports = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = PORT_LINE.match(line)
        if not match:
            raise CheckError(f"{path}:{number}: unparsed line: {line}")
        name, direction, kind = match.groups()[:3]
        values = {}
        for key, text in zip(CHECKS + ARRIVALS, match.groups()[3:]):
            if text in ("-", "none"):
                values[key] = None
            else:
                try:
                    values[key] = float(text)
                except ValueError:
                    raise CheckError(f"{path}:{number}: unparsed value {text}")
        ports[name] = {"direction": direction, "kind": kind, **values}
    if not ports:
        raise CheckError(f"{path} lists no port")
    return ports


def read_anchors(path):
    if not path.is_file():
        raise CheckError(f"missing budget reference {path}")
    anchors = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = ANCHOR_LINE.match(line)
        if not match:
            raise CheckError(f"{path}:{number}: unparsed line: {line}")
        clock, side, value = match.groups()
        anchors[(clock, side)] = float(value)
    return anchors


def read_latencies(path):
    if not path.is_file():
        raise CheckError(f"missing report {path}")
    latencies = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = LATENCY_LINE.match(line)
        if not match:
            raise CheckError(f"{path}:{number}: unparsed line: {line}")
        latencies[match.group(1)] = float(match.group(3))
    return latencies


def read_derate_ratio(path):
    # Early over late cell and net derate of the top, 1 where it sets none
    derates = {"early": 1.0, "late": 1.0}
    for line in sdc_commands(path):
        match = DERATE_LINE.match(line)
        if match:
            derates[match.group(1)] = float(match.group(2))
    return derates["early"] / derates["late"]


def sdc_commands(path):
    if not path.is_file():
        raise CheckError(f"missing constraints {path}")
    text = path.read_text().replace("\\\n", " ")
    return [re.sub(r"\s+", " ", line).strip() for line in text.splitlines()]


def read_budgets(path):
    delays = {}
    drivers = {}
    loads = {}
    others = set()
    for line in sdc_commands(path):
        if line.startswith(("set_input_delay", "set_output_delay")):
            match = DELAY_LINE.match(line)
            if not match:
                raise CheckError(f"{path}: unparsed delay: {line}")
            direction, value, clock, flags, names = match.groups()
            words = DELAY_FLAG.findall(flags)
            if "".join(DELAY_FLAG.sub("", flags).split()):
                raise CheckError(f"{path}: unparsed delay option: {line}")
            sides = [side[1:] for side in words if side in ("-max", "-min")] or ["max", "min"]
            for name in names.split():
                for side in sides:
                    delays.setdefault(name, {})[(direction, clock, side)] = float(value)
        elif line.startswith("set_driving_cell"):
            match = DRIVER_LINE.match(line)
            if not match:
                raise CheckError(f"{path}: unparsed driver: {line}")
            cell, pin, options, names = match.groups()
            for name in names.split():
                drivers[name] = (cell, pin, " ".join(options.split()))
        elif line.startswith("set_load"):
            match = LOAD_LINE.match(line)
            if not match:
                raise CheckError(f"{path}: unparsed load: {line}")
            for name in match.group(2).split():
                loads[name] = float(match.group(1))
        elif line.startswith(SAME_LINES):
            others.add(line)
    return delays, drivers, loads, others


def compare_budgets(corner_dir):
    # Take the insertion delay off the top's port delays
    flat_delays, flat_drivers, flat_loads, flat_others = read_budgets(corner_dir / "flat.sdc")
    model_delays, model_drivers, model_loads, model_others = read_budgets(corner_dir / "model_ocv.sdc")
    anchors = read_anchors(corner_dir / "anchors_ocv.tcl")
    problems = []
    clocks = {}
    for name in sorted(set(flat_delays) | set(model_delays)):
        shifted = {}
        for (direction, clock, side), value in model_delays.get(name, {}).items():
            anchor = anchors.get((clock, "late" if side == "max" else "early"))
            if anchor is None:
                raise CheckError(f"no budget reference for clock {clock}")
            shifted[(direction, clock, side)] = value - anchor if direction == "input" else value + anchor
        flat = flat_delays.get(name, {})
        if set(flat) != set(shifted) or any(abs(flat[key] - shifted[key]) > BUDGET_TOLERANCE for key in flat):
            problems.append(f"port {name}: budget {sorted(flat.items())} flat, {sorted(shifted.items())} in the top")
        clocks[name] = sorted({clock for _, clock, _ in flat})
    for name in sorted(set(flat_drivers) | set(model_drivers)):
        if flat_drivers.get(name) != model_drivers.get(name):
            problems.append(f"port {name}: driver {flat_drivers.get(name)} flat, {model_drivers.get(name)} in the top")
    for name in sorted(set(flat_loads) | set(model_loads)):
        if flat_loads.get(name) != model_loads.get(name):
            problems.append(f"port {name}: load {flat_loads.get(name)} flat, {model_loads.get(name)} in the top")
    for line in sorted(flat_others ^ model_others):
        where = "flat" if line in flat_others else "the top"
        problems.append(f"only in {where}: {line}")
    return clocks, problems


def read_accepted(path):
    accepted = {}
    if not path.is_file():
        raise CheckError(f"missing list of accepted differences {path}")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split(None, 6)
        try:
            group, direction, check, corner, cause, tolerance, reason = fields
            tolerance = float(tolerance)
        except ValueError:
            raise CheckError(f"{path}:{number}: expected GROUP DIRECTION CHECK CORNER CAUSE TOLERANCE REASON: {line}")
        if direction not in ("input", "output") or check not in CHECKS or cause not in CAUSES:
            raise CheckError(f"{path}:{number}: unknown direction, check or cause: {line}")
        if (direction == "input") != (cause in ("derate", "latency")):
            raise CheckError(f"{path}:{number}: cause {cause} does not apply to an {direction}: {line}")
        key = (group, direction, check, corner)
        if key in accepted:
            raise CheckError(f"{path}:{number}: a second line for {' '.join(key)}")
        accepted[key] = {"cause": cause, "tolerance": tolerance, "reason": reason, "used": False}
    return accepted


def find_accepted(accepted, group, direction, check, corner):
    # The line that names the group wins over one for every group, and a corner over every corner
    for key in ((group, corner), (group, "*"), ("*", corner), ("*", "*")):
        entry = accepted.get((key[0], direction, check, key[1]))
        if entry:
            return entry
    return None


def predict(cause, check, names, views, clocks, anchors, latencies, ratio):
    # The model's slack of each port as its cause gives it from the flat timing
    flat = views["flat_ocv"]
    nominal = views["flat_nominal"]
    model = views["model_ocv"]
    side = "late" if check == "setup" else "early"
    predicted = {}
    for name in names:
        if cause == "offset":
            predicted[name] = flat[name][check]
        elif cause in ("derate", "latency"):
            # Flat slack without derates, counted from the budget reference with them
            clock = (clocks.get(name) or [None])[0]
            if clock is None or (clock, side) not in anchors["ocv"] or (clock, side) not in anchors["nominal"]:
                raise CheckError(f"port {name}: no budget reference for its clock")
            if nominal[name][check] is None:
                raise CheckError(f"port {name}: no {check} slack without derates")
            shift = anchors["ocv"][(clock, side)] - anchors["nominal"][(clock, side)]
            value = nominal[name][check] + (-shift if check == "setup" else shift)
            if cause == "latency":
                if name not in latencies:
                    raise CheckError(f"port {name}: no first-stage latency in the flat timing")
                value += latencies[name]
            predicted[name] = value
        elif cause == "table":
            # The model's hold arrival is its latest arrival, derated early instead of late
            late = [model[name][key] for key in ("late_rise", "late_fall") if model[name][key] is not None]
            early = [model[name][key] for key in ("early_rise", "early_fall") if model[name][key] is not None]
            if not late or not early or model[name]["hold"] is None:
                raise CheckError(f"port {name}: no arrival at the model's output")
            predicted[name] = model[name]["hold"] + ratio * min(late) - min(early)
    return predicted


def worst(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def summarize(names, views, check):
    # Find the worst slack of each side and view
    row = {}
    for view in VIEWS:
        row[f"model_{view}"] = worst(views[f"model_{view}"][name][check] for name in names)
        row[f"flat_{view}"] = worst(views[f"flat_{view}"][name][check] for name in names)
    return row


def difference(row, view):
    model = row[f"model_{view}"]
    flat = row[f"flat_{view}"]
    return None if model is None or flat is None else model - flat


def number(value):
    return "none" if value is None else f"{value:.1f}"


def compare_corner(corner, corner_dir, accepted, lines):
    problems = []
    views = {}
    for side in ("model", "flat"):
        for view in VIEWS:
            views[f"{side}_{view}"] = read_ports(corner_dir / f"{side}_{view}.rpt")

    # Compare the ports and their kinds
    names = sorted(views["flat_ocv"])
    for key, ports in views.items():
        if sorted(ports) != names:
            missing = sorted(set(names) ^ set(ports))
            problems.append(f"{key}: ports differ from the flat netlist's: {' '.join(missing[:8])}")
    if problems:
        return 0, 0, problems
    for name in names:
        kinds = {views[key][name]["kind"] for key in views}
        if len(kinds) > 1:
            problems.append(f"port {name}: {' and '.join(sorted(kinds))} in different views")
    timed = [name for name in names if views["flat_ocv"][name]["kind"] == "timed"]
    for name in names:
        kind = views["flat_ocv"][name]["kind"]
        if kind == "unconnected":
            problems.append(f"port {name}: unconnected")
        for check in CHECKS:
            if kind != "timed":
                continue
            present = {key: views[key][name][check] is not None for key in views}
            if check == "setup" and not all(present.values()):
                problems.append(f"port {name}: no setup check in {', '.join(k for k, v in present.items() if not v)}")
            elif len(set(present.values())) > 1:
                problems.append(f"port {name}: {check} checked in {', '.join(k for k, v in present.items() if v)} only")

    # Compare budgets, drivers and loads
    clocks, budget_problems = compare_budgets(corner_dir)
    problems.extend(budget_problems)
    for name in timed:
        if not clocks.get(name):
            problems.append(f"port {name}: timed without a port delay")

    # Group by prefix and by clock, each by direction
    groups = {}
    for name in timed:
        direction = views["flat_ocv"][name]["direction"]
        groups.setdefault((group_of(name), direction), []).append(name)
        if group_of(name) != "reset":
            for clock in clocks.get(name, []):
                groups.setdefault((clock, direction), []).append(name)

    # Read what the causes are derived from
    anchors = {view: read_anchors(corner_dir / f"anchors_{view}.tcl") for view in VIEWS}
    latencies = read_latencies(corner_dir / "latency_nominal.rpt")
    ratio = read_derate_ratio(corner_dir / "model_ocv.sdc")

    title = f"{CORNER_NAMES.get(corner, corner)} ({corner})"
    lines.append("")
    lines.append(f"Corner {title}: worst slack of each group in ps, difference model - flat, the difference "
                 "that the group's cause predicts, and the difference without on-chip variation")
    columns = f"{'model':>8} {'flat':>8} {'diff':>7} {'expect':>7} {'no OCV':>7}"
    header = (f"{'group':<10} {'dir':<6} {'ports':>5} | {columns} | {columns} | "
              "cause and tolerance (setup, hold)")
    lines.append(f"{'':<24}| {'setup':^40} | {'hold':^40} |")
    lines.append(header)
    lines.append("-" * len(header))
    compared = 0
    differing = 0
    order = [(group, direction) for group in PREFIXES + ("reset",) for direction in ("input", "output")]
    order += sorted(key for key in groups if key not in order)
    for key in order:
        if key not in groups:
            continue
        group, direction = key
        members = groups[key]
        cells = []
        causes = []
        for check in CHECKS:
            row = summarize(members, views, check)
            diff = difference(row, "ocv")
            entry = find_accepted(accepted, group, direction, check, corner)
            cause = entry["cause"] if entry else "offset"
            tolerance = entry["tolerance"] if entry else TOLERANCE
            checked = [name for name in members if views["flat_ocv"][name][check] is not None]
            expected = None
            if diff is not None and checked:
                predicted = predict(cause, check, checked, views, clocks, anchors, latencies, ratio)
                expected = min(predicted.values()) - row["flat_ocv"]
            cells.append(f"{number(row['model_ocv']):>8} {number(row['flat_ocv']):>8} "
                         f"{number(diff):>7} {number(expected):>7} {number(difference(row, 'nominal')):>7}")
            if diff is None:
                continue
            causes.append(f"{cause} {tolerance:g}")
            compared += 1
            if entry:
                entry["used"] = True
            if abs(diff - expected) > tolerance:
                differing += 1
                problems.append(f"{group} {direction} {check} at {corner}: model {row['model_ocv']:.1f}, "
                                f"flat {row['flat_ocv']:.1f}, difference {diff:+.1f} ps, expected "
                                f"{expected:+.1f} ({cause}), off by {diff - expected:+.1f}, tolerance {tolerance:g} ps")
        lines.append(f"{group:<10} {direction:<6} {len(members):>5} | {cells[0]} | {cells[1]} | "
                     f"{', '.join(causes)}")
    untimed = [f"{name} ({views['flat_ocv'][name]['kind']})" for name in names if name not in timed]
    lines.append(f"Not timed as data: {', '.join(untimed) or 'none'}")
    cut = [name for name in timed if views["flat_ocv"][name]["hold"] is None]
    lines.append(f"No hold check in either view: {', '.join(cut) or 'none'}")
    lines.append("The clock groups leave out the resets, which are timed against a bound of their own.")
    return compared, differing, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--accepted", type=Path, required=True)
    parser.add_argument("corners", nargs="+")
    arguments = parser.parse_args()

    lines = []
    problems = []
    accepted = {}
    compared = 0
    differing = 0
    try:
        accepted = read_accepted(arguments.accepted)
        for corner in arguments.corners:
            print(f"model_timing: comparing {corner}")
            count, corner_differing, corner_problems = compare_corner(corner, arguments.out / corner, accepted, lines)
            compared += count
            differing += corner_differing
            problems.extend(corner_problems)
        for (group, direction, check, corner), entry in accepted.items():
            if (corner in arguments.corners or corner == "*") and not entry["used"]:
                problems.append(f"accepted {group} {direction} {check} {corner} matches no group")
    except CheckError as error:
        problems.append(str(error))

    lines.append("")
    lines.append("Accepted differences:" if accepted else "Accepted differences: none")
    for key, entry in accepted.items():
        lines.append(f"  {' '.join(key)}: {entry['cause']}, within {entry['tolerance']:g} ps of the "
                     f"expected difference: {entry['reason']}")
    lines.append("")
    lines.extend(f"FAIL: {problem}" for problem in problems)
    failed = len(problems)
    passed = compared - differing
    lines.append(f"model_timing: {'PASS' if not failed else 'FAIL'}, {passed} of {compared} group comparisons "
                 f"within the tolerance of their expected difference, {failed} problems")
    lines.append(f"{passed} passed, {failed} failed")
    text = "\n".join(lines)
    print(text)
    (arguments.out / "table.txt").write_text(text + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
