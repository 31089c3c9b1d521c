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

PORT_LINE = re.compile(r"^port (\S+) (input|output) (timed|clock|constant|unconnected) (\S+) (\S+)$")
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
        name, direction, kind, setup, hold = match.groups()
        slacks = {}
        for check, text in zip(CHECKS, (setup, hold)):
            if text in ("-", "none"):
                slacks[check] = None
            else:
                try:
                    slacks[check] = float(text)
                except ValueError:
                    raise CheckError(f"{path}:{number}: unparsed slack {text}")
        ports[name] = {"direction": direction, "kind": kind, **slacks}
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
        fields = line.split(None, 5)
        try:
            group, direction, check, corner, limit, reason = fields
            limit = float(limit)
        except ValueError:
            raise CheckError(f"{path}:{number}: expected GROUP DIRECTION CHECK CORNER LIMIT REASON: {line}")
        if direction not in ("input", "output") or check not in CHECKS:
            raise CheckError(f"{path}:{number}: unknown direction or check: {line}")
        accepted[(group, direction, check, corner)] = {"limit": limit, "reason": reason, "used": False}
    return accepted


def find_accepted(accepted, group, direction, check, corner):
    return accepted.get((group, direction, check, corner)) or accepted.get((group, direction, check, "*"))


def worst(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def summarize(names, views, check):
    # Find the worst slack and the largest port difference
    row = {}
    for view in VIEWS:
        row[f"model_{view}"] = worst(views[f"model_{view}"][name][check] for name in names)
        row[f"flat_{view}"] = worst(views[f"flat_{view}"][name][check] for name in names)
    largest = None
    for name in names:
        model = views["model_ocv"][name][check]
        flat = views["flat_ocv"][name][check]
        if model is not None and flat is not None:
            if largest is None or abs(model - flat) > abs(largest[1]):
                largest = (name, model - flat)
    row["largest"] = largest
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

    title = f"{CORNER_NAMES.get(corner, corner)} ({corner})"
    lines.append("")
    lines.append(f"Corner {title}: worst slack of each group in ps, difference model - flat, "
                 "and the difference without on-chip variation")
    columns = f"{'model':>8} {'flat':>8} {'diff':>7} {'no OCV':>7}"
    header = (f"{'group':<10} {'dir':<6} {'ports':>5} | {columns} | {columns} | "
              "largest port difference (setup, hold)")
    lines.append(f"{'':<24}| {'setup':^32} | {'hold':^32} |")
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
        largest = []
        for check in CHECKS:
            row = summarize(members, views, check)
            diff = difference(row, "ocv")
            cells.append(f"{number(row['model_ocv']):>8} {number(row['flat_ocv']):>8} "
                         f"{number(diff):>7} {number(difference(row, 'nominal')):>7}")
            if row["largest"]:
                largest.append(f"{row['largest'][0]} {row['largest'][1]:+.1f}")
            if diff is None:
                continue
            compared += 1
            entry = find_accepted(accepted, group, direction, check, corner)
            limit = entry["limit"] if entry else TOLERANCE
            if entry:
                entry["used"] = True
            if abs(diff) > limit:
                differing += 1
                problems.append(f"{group} {direction} {check} at {corner}: model {row['model_ocv']:.1f}, "
                                f"flat {row['flat_ocv']:.1f}, difference {diff:+.1f} ps, limit {limit:.0f} ps")
            elif entry and abs(diff) <= TOLERANCE:
                problems.append(f"{group} {direction} {check} at {corner}: accepted, but within "
                                f"{TOLERANCE:.0f} ps ({diff:+.1f}); remove it from the list")
        lines.append(f"{group:<10} {direction:<6} {len(members):>5} | {cells[0]} | {cells[1]} | "
                     f"{', '.join(largest)}")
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
        lines.append(f"  {' '.join(key)} up to {entry['limit']:.0f} ps: {entry['reason']}")
    lines.append("")
    lines.extend(f"FAIL: {problem}" for problem in problems)
    failed = len(problems)
    passed = compared - differing
    lines.append(f"model_timing: {'PASS' if not failed else 'FAIL'}, {passed} of {compared} group comparisons "
                 f"within {TOLERANCE:.0f} ps or accepted, {failed} problems")
    lines.append(f"{passed} passed, {failed} failed")
    text = "\n".join(lines)
    print(text)
    (arguments.out / "table.txt").write_text(text + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
