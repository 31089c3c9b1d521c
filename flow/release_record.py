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
    parser.add_argument("--run-name", default=None, help="name of the run, such as full-8")
    parser.add_argument("--record-log", default=None,
                        help="printed output of signoff run --record on the first run's build, its views committed")
    parser.add_argument("--second-build", default=None,
                        help="build folder of a second clean-checkout run of the release commit")
    parser.add_argument("--second-signoff-log", default=None, help="printed output of the second run's signoff")
    parser.add_argument("--second-commit", default=None, help="commit at which the second run was built")
    parser.add_argument("--second-name", default=None, help="name of the second run")
    args = parser.parse_args()
    if (args.second_build is None) != (args.second_signoff_log is None):
        parser.error("--second-build and --second-signoff-log go together")
    return args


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


# Databases of each stage, compared between two runs
DATABASES = ["1_synth.odb", "2_floorplan.odb", "3_place.odb", "4_cts.odb", "5_1_grt.odb", "5_2_route.odb", "5_route.odb",
             "6_final.odb"]
BUILT = ["6_final.gds", "6_final.spef", "6_final.odb", "6_final.v"]


def stage_rows(stages):
    rows = []
    for stage, _ in STAGES:
        entry = stages[stage]
        rows.append([stage, entry["steps"], f"{entry['seconds'] / 60:.1f}", f"{entry['peak_kb'] / 1048576:.1f}",
                     ", ".join(entry["untimed"]) or "none"])
    total = sum(entry["seconds"] for entry in stages.values())
    rows.append(["total", sum(entry["steps"] for entry in stages.values()), f"{total / 60:.1f}",
                 f"{max(entry['peak_kb'] for entry in stages.values()) / 1048576:.1f}", ""])
    return rows


def run_section(title, build, signoff_log, commit_text, record_log=None):
    """Verdict and stage table of one run, as record lines."""
    logs = build / "flow/logs/asap7/bru/base"
    stages = read_stage_times(logs)
    print(f"release record: {title}: {sum(entry['steps'] for entry in stages.values())} steps in {len(stages)} stages")
    checks, verdict = verdict_lines(signoff_log)
    print(f"release record: {title}: {verdict}")
    lines = [title, "-" * len(title), "", commit_text, "",
             "As printed by ``signoff run signoff/bru.toml`` at the end of ``make signoff``::", ""]
    lines += ["    " + line for line in checks] + ["    " + verdict, ""]
    if record_log is not None:
        record_checks, record_verdict = verdict_lines(record_log)
        print(f"release record: {title}, recorded: {record_verdict}")
        lines += ["With this run's views in ``views/``, as printed by ``signoff run signoff/bru.toml --record`` on",
                  "the same build::", ""]
        lines += ["    " + line for line in record_checks] + ["    " + record_verdict, ""]
    lines += ["Wall time and peak memory of each stage, summed and maximized over the steps whose logs end",
              "with a timing line. Steps without one are named in the last column and are not in the sums.", ""]
    lines += table(["Stage", "Timed steps", "Minutes", "Peak GB", "Untimed steps"], stage_rows(stages)) + [""]
    return lines


def main():
    args = parse_arguments()
    build = pathlib.Path(args.build)
    results = build / "flow/results/asap7/bru/base"
    views = pathlib.Path(args.views)

    # Read the checkout
    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                           capture_output=True, text=True, check=True).stdout.strip()
    print(f"release record: commit {commit}{' with local changes' if dirty else ''}")
    committed = sorted(path for path in views.iterdir() if path.is_file() and path.suffix in (".lef", ".lib"))
    if not committed:
        fail(f"no .lef or .lib views in {views}")

    # Write the record
    lines = [f"Release {args.release}", "=" * len(f"Release {args.release}"), ""]
    lines += [f"This record is written by ``flow/release_record.py`` at commit ``{commit}``"
              + (" (with local changes)." if dirty else "."), ""]
    first_name = args.run_name or "the release run"
    first_commit = args.run_commit or commit
    first_title = f"Run {args.run_name}" if args.run_name else "Release run"
    lines += run_section(first_title, build, pathlib.Path(args.signoff_log),
                         f"One ``make signoff`` from a clean checkout of ``{first_commit}``.",
                         pathlib.Path(args.record_log) if args.record_log else None)
    second = None
    if args.second_build is not None:
        second = pathlib.Path(args.second_build)
        second_title = f"Run {args.second_name}" if args.second_name else "Second run"
        lines += run_section(second_title, second, pathlib.Path(args.second_signoff_log),
                             f"One ``make signoff`` from a clean checkout of ``{args.second_commit or commit}``.")

    # Sum the files
    lines += ["Files", "-----", ""]
    if second is None:
        lines += [f"Committed views, and each stage's database and the final outputs of {first_name}, which stay",
                  "out of the repository.", ""]
        rows = []
        for path in committed + [results / name for name in DATABASES + [name for name in BUILT
                                                                          if name not in DATABASES]]:
            size, digest = checksum(path)
            rows.append([f"``{path.name}``", "committed" if path in committed else "built", size, digest])
        lines += table(["File", "Kept", "Bytes", "SHA-256"], rows) + [""]
    else:
        second_results = second / "flow/results/asap7/bru/base"
        names = [args.run_name or "first", args.second_name or "second"]
        lines += ["Each run's views, each stage's database and the final outputs of both runs (SHA-256, first 16",
                  "digits; the committed views in full below). A view agrees when both runs' copies equal the",
                  "committed one.", ""]
        rows = []
        agreed = 0
        entries = [(path.name, path, results / path.name, second_results / path.name, "view")
                   for path in committed]
        for name in DATABASES + [name for name in BUILT if name not in DATABASES]:
            entries.append((name, None, results / name, second_results / name, "built"))
        for name, committed_path, first_path, second_path, kind in entries:
            first_digest = checksum(first_path)[1]
            second_digest = checksum(second_path)[1]
            same = first_digest == second_digest
            if committed_path is not None:
                same = same and checksum(committed_path)[1] == first_digest
            agreed += same
            rows.append([f"``{name}``", kind, first_digest[:16], second_digest[:16], "yes" if same else "no"])
        lines += table(["File", "Kind", names[0], names[1], "Agree"], rows) + [""]
        lines += [f"{agreed} of {len(rows)} files agree.", ""]
        rows = []
        for path in committed:
            size, digest = checksum(path)
            rows.append([f"``{path.name}``", size, digest])
        lines += table(["Committed view", "Bytes", "SHA-256"], rows) + [""]
    pathlib.Path(args.output).write_text("\n".join(lines))
    print(f"release record: wrote {args.output}")


if __name__ == "__main__":
    main()
