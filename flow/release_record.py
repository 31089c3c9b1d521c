# Release record

import argparse
import hashlib
import json
import pathlib
import re
import subprocess
import sys

STAGES = [
    ("synth", ("1_",)),
    ("floorplan", ("2_",)),
    ("place", ("3_",)),
    ("cts", ("4_",)),
    ("global_route", ("5_1_",)),
    ("route", ("5_2_", "5_3_")),
    ("eco", ("5_4_", "5_5_")),
    ("eco2", ("5_6_", "5_7_")),
    ("eco3", ("5_8_", "5_9_")),
    ("finish", ("6_1_", "6_report", "6_abstract")),
    ("views", ("6_model_",)),
]
ELAPSED = re.compile(r"Elapsed time: (?:(\d+):)?(\d+):(\d+(?:\.\d+)?)\[h:\]min:sec\..*Peak memory: (\d+)KB")


def fail(message):
    print(f"release record: FAIL: {message}")
    sys.exit(1)


def parse_arguments():
    parser = argparse.ArgumentParser(description="Write the release record of a full run.")
    parser.add_argument("--release", required=True, help="release name, such as 1.0")
    parser.add_argument("--build", default="build", help="build folder of the run")
    parser.add_argument("--signoff-log", required=True, help="printed output of the signoff run")
    parser.add_argument("--views", required=True, help="folder of the committed hand-off views")
    parser.add_argument("--output", required=True, help="record to write (.rst)")
    parser.add_argument("--run-commit", default=None,
                        help="commit at which make signoff built the run, when it differs from the checkout's")
    return parser.parse_args()


def stage_of(log_name):
    for stage, prefixes in STAGES:
        if log_name.startswith(prefixes):
            return stage
    return None


def read_stage_times(log_folder):
    stages = {}
    for log in sorted(log_folder.glob("*.log")):
        stage = stage_of(log.name)
        if stage is None:
            continue
        matches = [ELAPSED.search(line) for line in log.read_text(errors="replace").splitlines()]
        matches = [match for match in matches if match]
        entry = stages.setdefault(stage, {"seconds": 0.0, "peak_kb": 0, "steps": 0, "untimed": []})
        if not matches:
            entry["untimed"].append(log.stem)
            continue
        for match in matches:
            hours, minutes, seconds, peak = match.groups()
            elapsed = int(hours or 0) * 3600 + int(minutes) * 60 + float(seconds)
            entry["seconds"] += elapsed
            entry["peak_kb"] = max(entry["peak_kb"], int(peak))
            entry["steps"] += 1
    missing = [stage for stage, _ in STAGES if stage not in stages or not stages[stage]["steps"]]
    if missing:
        fail(f"no timed logs for the stages {', '.join(missing)} in {log_folder}")
    return stages


def checksum(path):
    if not path.is_file():
        fail(f"{path} is missing")
    digest = hashlib.sha256()
    with path.open("rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return path.stat().st_size, digest.hexdigest()


def verdict_lines(log_path):
    if not log_path.is_file():
        fail(f"{log_path} is missing")
    lines = log_path.read_text(errors="replace").splitlines()
    verdicts = [line for line in lines if line.startswith("SIGNOFF ")]
    if not verdicts:
        fail(f"{log_path} has no SIGNOFF verdict line")
    table = [line.rstrip() for line in lines
             if re.match(r"^\s*(PASS|FAIL|OPEN|N/A|SKIP|ERROR)\s+\S", line)]
    return table, verdicts[-1]


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    lines.append(rule)
    return lines


def main():
    args = parse_arguments()
    build = pathlib.Path(args.build)
    results = build / "flow/results/asap7/bru/base"
    logs = build / "flow/logs/asap7/bru/base"
    views = pathlib.Path(args.views)

    # Read the run
    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                           capture_output=True, text=True, check=True).stdout.strip()
    print(f"release record: commit {commit}{' with local changes' if dirty else ''}")
    stages = read_stage_times(logs)
    print(f"release record: {sum(entry['steps'] for entry in stages.values())} steps in {len(stages)} stages")
    checks, verdict = verdict_lines(pathlib.Path(args.signoff_log))
    print(f"release record: {verdict}")

    # Sum the files
    committed = sorted(path for path in views.iterdir() if path.is_file() and path.suffix in (".lef", ".lib"))
    if not committed:
        fail(f"no .lef or .lib views in {views}")
    built = [results / name for name in ("6_final.gds", "6_final.spef", "6_final.odb", "6_final.v")]

    # Write the record
    lines = [f"Release {args.release}", "=" * len(f"Release {args.release}"), ""]
    if args.run_commit is None:
        lines += [f"This record is written by ``flow/release_record.py`` from the run at commit ``{commit}``"
                  + (" (with local changes)." if dirty else "."), ""]
    else:
        lines += [f"This record is written by ``flow/release_record.py`` at commit ``{commit}``"
                  + (" (with local changes)" if dirty else "")
                  + f", from the run that ``make signoff`` built at commit ``{args.run_commit}``.", ""]
    lines += ["Verdict", "-------", "", "As printed by ``signoff run signoff/bru.toml``::", ""]
    lines += ["    " + line for line in checks] + ["    " + verdict, ""]
    lines += ["Stages", "------", "",
              "Wall time and peak memory of each stage, summed and maximized over the steps whose logs end",
              "with a timing line. Steps without one are named in the last column and are not in the sums.", ""]
    rows = []
    for stage, _ in STAGES:
        entry = stages[stage]
        rows.append([stage, entry["steps"], f"{entry['seconds'] / 60:.1f}", f"{entry['peak_kb'] / 1048576:.1f}",
                     ", ".join(entry["untimed"]) or "none"])
    total = sum(entry["seconds"] for entry in stages.values())
    rows.append(["total", sum(entry["steps"] for entry in stages.values()), f"{total / 60:.1f}",
                 f"{max(entry['peak_kb'] for entry in stages.values()) / 1048576:.1f}", ""])
    lines += table(["Stage", "Timed steps", "Minutes", "Peak GB", "Untimed steps"], rows) + [""]
    lines += ["Files", "-----", "",
              "Committed views, and the build outputs that stay out of the repository. A rebuild at the same",
              "commit and thread count repeats the stages through the clock tree in content, but from global",
              "routing on it can differ, and so can these files (``runs/closure.rst``).", ""]
    rows = []
    for path in committed + built:
        size, digest = checksum(path)
        rows.append([f"``{path.name}``", "committed" if path in committed else "built", size, digest])
    lines += table(["File", "Kept", "Bytes", "SHA-256"], rows) + [""]
    pathlib.Path(args.output).write_text("\n".join(lines))
    print(f"release record: wrote {args.output}")


if __name__ == "__main__":
    main()
