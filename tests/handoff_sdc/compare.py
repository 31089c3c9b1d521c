# Hand-off constraints against the committed ones

import argparse
import difflib
import re
import sys
from pathlib import Path

TOLERANCE = 0.01
CHECKS = ("setup", "hold")
GROUPS = (
    ("key-product", ("dig_", "prd_")),
    ("front-end", ("rot_", "ld_", "ul_")),
    ("register", ("reg_",)),
    ("scan", ("scan_",)),
    ("reset", ("rst_n", "cfg_rst_n")),
)
CORNER_NAMES = {"slow": "SS", "typ": "TT", "fast": "FF"}

PORT_LINE = re.compile(r"^port (\S+) (input|output) (timed|clock|constant) (\S+) (\S+)$")
DESIGN_LINE = re.compile(r"^design worst (\S+) (\S+)$")
PROC_USE = re.compile(r"at_mean_arrival|mean_clock_arrival|clock_arrival|sdc\.tcl|\{\*\}\$")
RESOLVED_DELAY = re.compile(r"^\s*set_(input|output)_delay -clock \S+ -(max|min) -?[0-9]+\.[0-9]+ \S.*$")
HEADER_FIELDS = {
    "generator": re.compile(r"^# Written by flow/handoff_sdc\.tcl from (\S+) on run (\S+)$"),
    "netlist": re.compile(r"^# Netlist 6_final\.v sha256 ([0-9a-f]{64})$"),
    "parasitics": re.compile(r"^# Parasitics \S+ sha256 ([0-9a-f]{64})$"),
}


class CheckError(Exception):
    pass


def group_of(name):
    for group, prefixes in GROUPS:
        if any(name == prefix or (prefix.endswith("_") and name.startswith(prefix)) for prefix in prefixes):
            return group
    raise CheckError(f"port {name} belongs to no group")


def slack(text, path, number):
    if text in ("-", "none"):
        return None
    try:
        return float(text)
    except ValueError:
        raise CheckError(f"{path}:{number}: unparsed slack {text}")


def read_slacks(path):
    if not path.is_file():
        raise CheckError(f"missing report {path}")
    ports = {}
    design = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = PORT_LINE.match(line)
        if match:
            name, direction, kind, setup, hold = match.groups()
            ports[name] = {"direction": direction, "kind": kind,
                           "setup": slack(setup, path, number), "hold": slack(hold, path, number)}
            continue
        match = DESIGN_LINE.match(line)
        if match:
            design = {"setup": slack(match.group(1), path, number), "hold": slack(match.group(2), path, number)}
            continue
        raise CheckError(f"{path}:{number}: unparsed line: {line}")
    if not ports or design is None:
        raise CheckError(f"{path} lists no port or no design slack")
    return ports, design


def check_text(committed, handoff, netlist_sha, spef_sha):
    # Check the header and that only the arrival script's uses changed
    problems = []
    lines = handoff.read_text().splitlines()
    if "" not in lines:
        return [f"{handoff}: no header"]
    split = lines.index("")
    header, body = lines[:split], lines[split + 1:]
    found = {}
    for line in header:
        for key, pattern in HEADER_FIELDS.items():
            match = pattern.match(line)
            if match:
                found[key] = match.groups()
    for key in HEADER_FIELDS:
        if key not in found:
            problems.append(f"{handoff}: the header does not give the {key}")
    if "generator" in found and found["generator"][0] != f"flow/constraints/{committed.name}":
        problems.append(f"{handoff}: written from {found['generator'][0]}, not flow/constraints/{committed.name}")
    if "netlist" in found and found["netlist"][0] != netlist_sha:
        problems.append(f"{handoff}: written from another netlist than the one timed")
    if "parasitics" in found and found["parasitics"][0] != spef_sha:
        problems.append(f"{handoff}: written from other parasitics than the ones timed")

    source = committed.read_text().splitlines()
    matcher = difflib.SequenceMatcher(None, source, body, autojunk=False)
    changed = 0
    for tag, first, last, start, end in matcher.get_opcodes():
        if tag == "equal":
            continue
        for line in source[first:last]:
            if not PROC_USE.search(line):
                problems.append(f"{handoff}: committed line changed or missing: {line}")
        for line in body[start:end]:
            if not (line.startswith("#") or RESOLVED_DELAY.match(line)):
                problems.append(f"{handoff}: line not in the committed SDC: {line}")
        changed += last - first
    for line in body:
        if (PROC_USE.search(line) and not line.startswith("#")) or "-reference_pin" in line:
            problems.append(f"{handoff}: unresolved use of the arrival script: {line}")
    if changed == 0:
        problems.append(f"{handoff}: no line resolved")
    return problems


def compare(committed_path, handoff_path, label, lines):
    committed, committed_design = read_slacks(committed_path)
    handoff, handoff_design = read_slacks(handoff_path)
    problems = []
    if sorted(committed) != sorted(handoff):
        raise CheckError(f"{handoff_path}: ports differ from {committed_path}")

    # Compare every port
    groups = {}
    differing = []
    for name in sorted(committed):
        first, second = committed[name], handoff[name]
        if first["kind"] != second["kind"]:
            problems.append(f"{label}: port {name} is {first['kind']} under the committed SDC, {second['kind']} under the hand-off")
            continue
        if first["kind"] != "timed":
            continue
        groups.setdefault((group_of(name), first["direction"]), []).append(name)
        for check in CHECKS:
            a, b = first[check], second[check]
            if (a is None) != (b is None) or (a is not None and abs(a - b) > TOLERANCE):
                differing.append(f"{name} {check} {a} and {b}")
    timed = sum(len(members) for members in groups.values())
    lines.append(f"Ports: {timed} timed, {len(differing)} slacks differ by more than {TOLERANCE} ps")
    if differing:
        more = f", and {len(differing) - 8} more" if len(differing) > 8 else ""
        problems.append(f"{label}: port slacks under the committed and the hand-off SDC: {'; '.join(differing[:8])}{more}")

    # Compare the worst slack of each group
    header = f"{'group':<12} {'dir':<7} {'ports':>5} | {'setup':>9} {'hand-off':>9} {'diff':>6} | {'hold':>9} {'hand-off':>9} {'diff':>6}"
    lines.append(header)
    lines.append("-" * len(header))
    rows = [(group, direction) for group, _ in GROUPS for direction in ("input", "output")]
    compared = 1
    failed = 1 if differing else 0
    for key in rows + [("design", "")]:
        if key == ("design", ""):
            members = None
            worst = {"committed": committed_design, "handoff": handoff_design}
        elif key in groups:
            members = groups[key]
            worst = {}
            for side, ports in (("committed", committed), ("handoff", handoff)):
                worst[side] = {}
                for check in CHECKS:
                    values = [ports[name][check] for name in members if ports[name][check] is not None]
                    worst[side][check] = min(values) if values else None
        else:
            continue
        cells = []
        for check in CHECKS:
            a, b = worst["committed"][check], worst["handoff"][check]
            text = lambda value: "none" if value is None else f"{value:.3f}"
            if a is None and b is None:
                cells.append(f"{'none':>9} {'none':>9} {'':>6}")
                continue
            compared += 1
            if a is None or b is None or abs(a - b) > TOLERANCE:
                failed += 1
                problems.append(f"{label}: {key[0]} {key[1]} {check}: worst slack {text(a)} under the committed SDC, "
                                f"{text(b)} under the hand-off")
                cells.append(f"{text(a):>9} {text(b):>9} {'FAIL':>6}")
            else:
                cells.append(f"{a:>9.3f} {b:>9.3f} {b - a:>+6.3f}")
        count = "" if members is None else len(members)
        lines.append(f"{key[0]:<12} {key[1]:<7} {count:>5} | {cells[0]} | {cells[1]}")
    return compared, failed, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--constraints", type=Path, required=True)
    parser.add_argument("--netlist-sha256", required=True)
    parser.add_argument("--spef-sha256", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    arguments = parser.parse_args()

    lines = []
    problems = []
    compared = 0
    failed = 0
    for mode in arguments.modes:
        for corner in arguments.corners:
            committed = arguments.constraints / f"bru_{mode}.sdc"
            handoff = arguments.views / f"bru_{mode}_handoff_{corner}.sdc"
            print(f"handoff_sdc: comparing {mode} at {corner}")
            lines.append("")
            lines.append(f"Mode {mode}, corner {CORNER_NAMES.get(corner, corner)} ({corner}): worst slack in ps "
                         "under the committed and the hand-off SDC")
            try:
                text_problems = check_text(committed, handoff, arguments.netlist_sha256, arguments.spef_sha256)
                problems.extend(text_problems)
                count, corner_failed, corner_problems = compare(
                    arguments.out / mode / corner / "committed.rpt",
                    arguments.out / mode / corner / "handoff.rpt", f"{mode} at {corner}", lines)
                compared += count + 1
                failed += corner_failed + (1 if text_problems else 0)
                problems.extend(corner_problems)
            except CheckError as error:
                problems.append(str(error))
                compared += 1
                failed += 1

    lines.append("")
    lines.extend(f"FAIL: {problem}" for problem in problems)
    verdict = "PASS" if not problems else "FAIL"
    lines.append(f"handoff_sdc: {verdict}, {compared - failed} of {compared} comparisons within "
                 f"{TOLERANCE} ps, {len(problems)} problems")
    lines.append(f"{compared - failed} passed, {failed} failed")
    text = "\n".join(lines)
    print(text)
    (arguments.out / "table.txt").write_text(text + "\n")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
