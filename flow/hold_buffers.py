# Hold buffer breakdown tables

import argparse
import collections
import csv
import sys

SLACK_EDGES = [-30.0, -20.0, -10.0, 0.0]


def parse_arguments():
    parser = argparse.ArgumentParser(description="Count the hold buffers of a database by endpoint, clock tree position and native slack")
    parser.add_argument("final", help="buffers table of the final database (report_hold_buffers.tcl, buffers step)")
    parser.add_argument("tree", help="buffers table of the clock tree stage's database, to tell its repair from the global route's")
    parser.add_argument("through", help="endpoints of the buffers that feed logic (through step)")
    parser.add_argument("native", nargs="+",
                        help="endpoints timed without the buffers (native step), one table a corner, the main corner first")
    parser.add_argument("--margin", type=float, default=15.0, help="the flow's hold margin, in ps")
    return parser.parse_args()


def read_table(path):
    try:
        with open(path, newline="") as stream:
            return list(csv.DictReader(stream, delimiter="\t"))
    except OSError as error:
        sys.exit(f"hold_buffers: cannot read {path}: {error}")


def bin_order(margin):
    labels = [f"< {SLACK_EDGES[0]:g}"]
    labels += [f"{low:g}..{high:g}" for low, high in zip(SLACK_EDGES, SLACK_EDGES[1:] + [margin])]
    return labels + [f">= {margin:g}", "no hold check"]


def slack_bin(slack, margin):
    labels = bin_order(margin)
    if slack is None:
        return labels[-1]
    for index, edge in enumerate(SLACK_EDGES + [margin]):
        if slack < edge:
            return labels[index]
    return labels[-2]


def relation(endpoint):
    launch = endpoint["launch"]
    if launch == "-":
        return "no hold check"
    if launch.startswith("port "):
        return "from an input port"
    launch_gate, capture_gate = endpoint["launch_gate"], endpoint["capture_gate"]
    if launch_gate == "-" or capture_gate == "-":
        return "no launch clock"
    launch_clock = launch_gate.split()[1] if launch_gate.startswith("ungated ") else "clk"
    capture_clock = capture_gate.split()[1] if capture_gate.startswith("ungated ") else "clk"
    if launch_clock != capture_clock:
        return "between clocks"
    if endpoint["launch_leaf"] == endpoint["capture_leaf"]:
        return "same leaf"
    if launch_gate == capture_gate:
        return "same gate, ungated tree" if launch_gate.startswith("ungated") else "same gate, one ICG"
    if launch_gate.startswith("ungated") and capture_gate.startswith("ungated"):
        return "different gates, two ungated branches"
    if launch_gate.startswith("ungated") or capture_gate.startswith("ungated"):
        return "different gates, gated and ungated"
    return "different gates, two ICGs"


RELATIONS = ["same leaf", "same gate, one ICG", "same gate, ungated tree", "different gates, two ICGs",
             "different gates, gated and ungated", "different gates, two ungated branches", "between clocks",
             "from an input port", "no launch clock", "no hold check"]


def table(title, rows, columns, counts):
    width = max([len(title)] + [len(str(row)) for row in rows]) + 2
    sizes = [max(len(column), 7) + 2 for column in columns]
    lines = [title.ljust(width) + "".join(column.rjust(size) for column, size in zip(columns, sizes)) + "all".rjust(9)]
    for row in rows:
        values = [counts.get((row, column), 0) for column in columns]
        if sum(values) == 0:
            continue
        lines.append(str(row).ljust(width) + "".join(f"{value:,}".rjust(size) for value, size in zip(values, sizes))
                     + f"{sum(values):,}".rjust(9))
    totals = [sum(counts.get((row, column), 0) for row in rows) for column in columns]
    lines.append("all".ljust(width) + "".join(f"{value:,}".rjust(size) for value, size in zip(totals, sizes))
                 + f"{sum(totals):,}".rjust(9))
    return lines


def main():
    arguments = parse_arguments()
    final = read_table(arguments.final)
    tree_names = {row["buffer"] for row in read_table(arguments.tree)}
    through = {row["buffer"]: row["endpoint"] for row in read_table(arguments.through)}
    native = {row["endpoint"]: row for row in read_table(arguments.native[0])}
    for row in native.values():
        row["slack_value"] = None if row["slack"] == "-" else float(row["slack"])
        row["worst_value"] = row["slack_value"]
        row["worst_table"] = 0
    for index, path in enumerate(arguments.native[1:], start=1):
        for row in read_table(path):
            if row["endpoint"] not in native:
                sys.exit(f"hold_buffers: {row['endpoint']} of {path} is missing from {arguments.native[0]}")
            if row["slack"] == "-":
                continue
            entry = native[row["endpoint"]]
            if entry["worst_value"] is None or float(row["slack"]) < entry["worst_value"]:
                entry["worst_value"] = float(row["slack"])
                entry["worst_table"] = index
    print(f"hold_buffers: {len(final)} buffers in the final database, {len(native)} endpoints timed without them")

    # Give each buffer the endpoint that it protects
    # A buffer that feeds several endpoints is counted at the one with the least native slack.
    buffers = []
    failures = []
    for row in final:
        if row["feeds"] == "logic":
            if row["buffer"] not in through:
                failures.append(f"{row['buffer']} feeds logic and was not traced")
                continue
            pins = [through[row["buffer"]]]
        else:
            pins = row["pins"].split(",")
        pins = [pin for pin in pins if pin != "-"]
        if not pins:
            failures.append(f"{row['buffer']} has no hold path through it")
            continue
        missing = [pin for pin in pins if pin not in native]
        if missing:
            failures.append(f"{row['buffer']} feeds {missing[0]}, which was not timed")
            continue
        endpoint = min((native[pin] for pin in pins),
                       key=lambda entry: 1e9 if entry["slack_value"] is None else entry["slack_value"])
        if row["origin"] == "eco":
            origin = "ECO"
        elif row["buffer"] in tree_names:
            origin = "tree repair"
        else:
            origin = "global route repair"
        buffers.append({"name": row["buffer"], "origin": origin, "feeds": row["feeds"], "endpoint": endpoint})
    if failures:
        for failure in failures[:10]:
            print(f"hold_buffers: FAIL {failure}")
        sys.exit(f"hold_buffers: {len(failures)} buffers could not be placed")

    def kind(endpoint):
        name = endpoint["class"]
        if name.startswith("macro"):
            return "macro input"
        return {"scan SI": "scan flip-flop SI", "flop D": "flip-flop D"}.get(name, f"other: {name}")

    origins = ["tree repair", "global route repair", "ECO"]
    lines = []

    # Scan links across leaves
    across = [entry for entry in buffers if entry["endpoint"]["class"] == "scan SI"
              and relation(entry["endpoint"]) not in ("same leaf", "from an input port", "no hold check", "no launch clock")]
    lines.append(f"Buffers on scan Q-to-SI links whose two flip-flops sit under different leaf buffers: {len(across):,} "
                 f"of {len(buffers):,} ({100.0 * len(across) / len(buffers):.1f}%), on "
                 f"{len({entry['endpoint']['endpoint'] for entry in across}):,} links")
    counts = collections.Counter((relation(entry["endpoint"]), entry["origin"]) for entry in across)
    lines += table("scan links across leaves", RELATIONS, origins, counts)
    lines.append("")

    # Endpoint pin
    counts = collections.Counter((kind(entry["endpoint"]), entry["origin"]) for entry in buffers)
    kinds = sorted({kind(entry["endpoint"]) for entry in buffers},
                   key=lambda name: (["scan flip-flop SI", "flip-flop D", "macro input"] + [name]).index(name))
    lines += table("(a) endpoint pin", kinds, origins, counts)
    endpoints = collections.Counter(kind(entry["endpoint"]) for entry in
                                    {entry["endpoint"]["endpoint"]: entry for entry in buffers}.values())
    lines.append("endpoints protected: " + ", ".join(f"{name} {endpoints[name]:,}" for name in kinds))
    macro_pins = collections.Counter(entry["endpoint"]["class"].split()[1] for entry in buffers
                                     if entry["endpoint"]["class"].startswith("macro"))
    lines.append("macro input pins: " + ", ".join(f"{name} {count:,}" for name, count in macro_pins.most_common()))
    lines.append("")

    # Tree position
    counts = collections.Counter((relation(entry["endpoint"]), kind(entry["endpoint"])) for entry in buffers)
    lines += table("(b) launch and capture in the tree", RELATIONS, kinds, counts)
    lines.append("")

    # Native slack
    order = bin_order(arguments.margin)
    counts = collections.Counter((slack_bin(entry["endpoint"]["slack_value"], arguments.margin), kind(entry["endpoint"]))
                                 for entry in buffers)
    lines += table("(c) native hold slack at the endpoint, ps", order, kinds, counts)
    lines.append("")
    counts = collections.Counter((slack_bin(entry["endpoint"]["slack_value"], arguments.margin), relation(entry["endpoint"]))
                                 for entry in buffers)
    columns = [name for name in RELATIONS if any(relation(entry["endpoint"]) == name for entry in buffers)]
    lines += table("(c) by tree position, ps", order, columns, counts)
    lines.append("")
    counts = collections.Counter((slack_bin(entry["endpoint"]["slack_value"], arguments.margin), entry["origin"]) for entry in buffers)
    lines += table("(c) by origin, ps", order, origins, counts)
    lines.append("")

    if len(arguments.native) > 1:
        tables = [path.rsplit("/", 1)[-1] for path in arguments.native]
        counts = collections.Counter((slack_bin(entry["endpoint"]["worst_value"], arguments.margin),
                                      tables[entry["endpoint"]["worst_table"]]) for entry in buffers)
        lines += table("(c) at the worse of the corners, ps", order, tables, counts)
        lines.append("columns: the table whose slack is the lower")
        lines.append("")

    # Buffers per endpoint
    per_endpoint = collections.Counter(entry["endpoint"]["endpoint"] for entry in buffers)
    depth = collections.Counter(per_endpoint.values())
    lines.append("Buffers per protected endpoint: " + ", ".join(f"{size}: {count:,}" for size, count in sorted(depth.items())))
    fed = collections.Counter(entry["feeds"] for entry in buffers)
    lines.append(f"Buffers that feed the endpoint pin (through other hold buffers at most): {fed['endpoints']:,}; "
                 f"that feed logic before it: {fed['logic']:,}")
    lines.append("")

    # Gates and subtrees
    def gate_name(name):
        return name.replace("u_store.gen_macro", "macro").replace(".u_cell", "")
    pairs = collections.Counter()
    for entry in buffers:
        endpoint = entry["endpoint"]
        if relation(endpoint).startswith("different gates") or relation(endpoint).startswith("same gate"):
            pairs[(gate_name(endpoint["launch_gate"]), gate_name(endpoint["capture_gate"]))] += 1
    lines.append("Launch and capture branches with most buffers (same gate: different leaves under one branch)")
    for (launch, capture), count in pairs.most_common(20):
        lines.append(f"  {count:>6,}  {launch} -> {capture}")
    captures = collections.Counter(gate_name(entry["endpoint"]["capture_gate"]) for entry in buffers)
    lines.append("Capture branches with most buffers")
    for gate, count in captures.most_common(12):
        lines.append(f"  {count:>6,}  {gate}")
    lines.append("")

    print("\n".join(lines))


if __name__ == "__main__":
    main()
