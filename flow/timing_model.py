"""Helpers of flow/timing_model.tcl, which writes the block's Liberty timing model.

slews      The transition that each input's driving cell, as the constraints name it, gives into the
           model's pin capacitance as a lumped load, from the kit's Liberty tables at an input
           transition of 0, as OpenSTA times a driving cell without -input_transition. The model
           writer times each input from this transition, and the model's scalar setup and hold arcs
           hold it.
calibrate  Moves each clock-to-output table so that at the load the top puts on the pin (the pin's
           own capacitance and the constraints' external load, which is the total capacitance of the
           port's net in the writer's session) it gives the output's latest arrival in that session,
           keeping the table's slope. write_timing_model places the session's arrival, which holds the
           external load, at the index of the pin's own capacitance, and the top adds that load again
           through the index.

Both fail on anything that they cannot read.
"""

import argparse
import bisect
import gzip
import re
import sys
from pathlib import Path


class ModelError(Exception):
    pass


# Liberty text

def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise ModelError(f"{path} not found")
    data = path.read_bytes()
    if data[:2] == b"\x1f\x8b":
        data = gzip.decompress(data)
    return data.decode("utf-8", errors="strict")


def block_end(text, start):
    """Index just past the closing brace of the group whose opening brace is at or after start."""
    open_index = text.index("{", start)
    depth = 0
    for index in range(open_index, len(text)):
        char = text[index]
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ModelError("unbalanced braces")


def groups(text, kind, start=0, end=None):
    """(name, start, end) of every group KIND (name) { ... } directly or deeper inside text[start:end]."""
    end = len(text) if end is None else end
    pattern = re.compile(r"\b" + kind + r"\s*\(\s*\"?([^\"\)]*?)\"?\s*\)\s*\{")
    found = []
    position = start
    while True:
        match = pattern.search(text, position, end)
        if not match:
            return found
        close = block_end(text, match.start())
        found.append((match.group(1), match.start(), close))
        position = close


def numbers(text):
    return [float(value) for value in re.split(r"[,\s\\]+", text.replace('"', " ").strip()) if value]


def table(text, start, end, kind):
    """Index lists and values (a list of rows) of the one table group KIND inside text[start:end]."""
    found = groups(text, kind, start, end)
    if len(found) != 1:
        raise ModelError(f"expected one {kind} table, found {len(found)}")
    _, table_start, table_end = found[0]
    body = text[table_start:table_end]
    indices = {}
    for axis in ("index_1", "index_2"):
        match = re.search(axis + r"\s*\(\s*\"([^\"]*)\"\s*\)", body)
        if match:
            indices[axis] = numbers(match.group(1))
    match = re.search(r"values\s*\((.*?)\)\s*;", body, re.S)
    if not match or "index_1" not in indices:
        raise ModelError(f"{kind} table without index_1 or values")
    rows = [numbers(row) for row in re.findall(r"\"([^\"]*)\"", match.group(1))]
    return indices, rows, (table_start + match.start(1), table_start + match.end(1))


def interpolate(axis, values, point):
    """Linear interpolation, extrapolated from the end segments outside the axis, as OpenSTA does."""
    if len(axis) != len(values) or len(axis) < 2:
        raise ModelError("a table axis needs two points or more and one value a point")
    index = bisect.bisect_right(axis, point) - 1
    index = min(max(index, 0), len(axis) - 2)
    x0, x1 = axis[index], axis[index + 1]
    y0, y1 = values[index], values[index + 1]
    return y0 + (y1 - y0) * (point - x0) / (x1 - x0)


def lookup(indices, rows, slew, load):
    """Value of a two-dimensional table indexed by input transition and output capacitance."""
    if "index_2" not in indices or len(rows) != len(indices["index_1"]):
        raise ModelError("expected a table of input transition by output capacitance")
    at_load = [interpolate(indices["index_2"], row, load) for row in rows]
    return interpolate(indices["index_1"], at_load, slew)


def model_pins(text):
    """Direction and capacitance of every pin of the model, by name."""
    pins = {}
    for name, start, end in groups(text, "pin"):
        body = text[start:end]
        direction = re.search(r"direction\s*:\s*(\w+)\s*;", body)
        capacitance = re.search(r"capacitance\s*:\s*([-0-9.eE+]+)\s*;", body)
        if not direction or not capacitance:
            raise ModelError(f"pin {name}: no direction or capacitance")
        pins[name] = {"direction": direction.group(1), "capacitance": float(capacitance.group(1)),
                      "start": start, "end": end}
    if not pins:
        raise ModelError("the model lists no pin")
    return pins


# Input transitions

def driver_tables(liberty_files, cell_name, pin_name):
    """Rise and fall transition tables of the one timing arc to PIN of CELL in the kit's Liberty."""
    for path in liberty_files:
        text = read_text(path)
        for name, start, end in groups(text, "cell"):
            if name != cell_name:
                continue
            pins = [(pin_start, pin_end) for pin, pin_start, pin_end in groups(text, "pin", start, end)
                    if pin == pin_name]
            if len(pins) != 1:
                raise ModelError(f"{cell_name} in {path}: expected one pin {pin_name}")
            arcs = groups(text, "timing", *pins[0])
            if len(arcs) != 1:
                raise ModelError(f"{cell_name}/{pin_name} in {path}: expected one timing arc, found {len(arcs)}")
            _, arc_start, arc_end = arcs[0]
            return {edge: table(text, arc_start, arc_end, edge + "_transition")[:2] for edge in ("rise", "fall")}
    raise ModelError(f"driving cell {cell_name} not found in {' '.join(str(path) for path in liberty_files)}")


def write_slews(arguments):
    pins = model_pins(read_text(arguments.model))
    drivers = []
    for number, line in enumerate(read_text(arguments.drivers).splitlines(), 1):
        words = line.split()
        if len(words) != 3:
            raise ModelError(f"{arguments.drivers}:{number}: expected PORT CELL PIN: {line}")
        drivers.append(words)
    if not drivers:
        raise ModelError(f"{arguments.drivers} lists no driver")
    tables = {}
    lines = []
    for port, cell, pin in drivers:
        if port not in pins or pins[port]["direction"] != "input":
            raise ModelError(f"driven port {port} is no input pin of the model")
        if (cell, pin) not in tables:
            tables[(cell, pin)] = driver_tables(arguments.liberty, cell, pin)
        load = pins[port]["capacitance"]
        for edge in ("rise", "fall"):
            slew = lookup(*tables[(cell, pin)][edge], 0.0, load)
            if not slew > 0:
                raise ModelError(f"port {port}: transition {slew} from {cell}/{pin} into {load} fF")
            lines.append(f"set_input_transition -{edge} {slew:.4f} [get_ports {{{port}}}]")
    Path(arguments.out).write_text(
        "# Written by flow/timing_model.py: the transition that each input's driving cell gives into the\n"
        "# model's pin capacitance\n" + "\n".join(lines) + "\n")
    print(f"timing_model: input transitions of {len(drivers)} ports into {arguments.out}")


# Clock-to-output tables

def calibrate(arguments):
    text = read_text(arguments.model)
    pins = model_pins(text)
    arrivals = {}
    for number, line in enumerate(read_text(arguments.arrivals).splitlines(), 1):
        words = line.split()
        try:
            port, rise, fall, load = words[0], float(words[1]), float(words[2]), float(words[3])
        except (IndexError, ValueError):
            raise ModelError(f"{arguments.arrivals}:{number}: expected PORT RISE FALL LOAD: {line}")
        if len(words) != 4:
            raise ModelError(f"{arguments.arrivals}:{number}: expected PORT RISE FALL LOAD: {line}")
        arrivals[port] = {"rise": rise, "fall": fall, "load": load}
    edits = []
    shifts = []
    for name, pin in sorted(pins.items(), key=lambda item: item[1]["start"]):
        if pin["direction"] != "output":
            continue
        arcs = groups(text, "timing", pin["start"], pin["end"])
        if not arcs:
            continue
        if len(arcs) != 1:
            raise ModelError(f"output {name}: expected one timing arc, found {len(arcs)}")
        _, arc_start, arc_end = arcs[0]
        kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", text[arc_start:arc_end])
        if not kind or kind.group(1) != "rising_edge":
            raise ModelError(f"output {name}: expected a rising_edge arc")
        if name not in arrivals:
            raise ModelError(f"output {name}: no arrival in {arguments.arrivals}")
        load = arrivals[name]["load"]
        if load < pin["capacitance"] - 0.001:
            raise ModelError(f"output {name}: net capacitance {load} below the pin's {pin['capacitance']}")
        for edge in ("rise", "fall"):
            indices, rows, span = table(text, arc_start, arc_end, "cell_" + edge)
            if len(rows) != 1:
                raise ModelError(f"output {name}: expected a one-dimensional cell_{edge} table")
            shift = arrivals[name][edge] - interpolate(indices["index_1"], rows[0], load)
            values = ",".join(f"{value + shift:.5f}" for value in rows[0])
            edits.append((span, f'"{values}"'))
            shifts.append((shift, name, edge))
    if not edits:
        raise ModelError("the model has no clock-to-output table")
    for (start, end), replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    Path(arguments.out).write_text(text)
    low, high = min(shifts), max(shifts)
    print(f"timing_model: {len(shifts)} clock-to-output tables moved by {low[0]:+.2f} ps ({low[1]} {low[2]}) "
          f"to {high[0]:+.2f} ps ({high[1]} {high[2]}) into {arguments.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    slews = commands.add_parser("slews")
    slews.add_argument("--model", required=True, help="a model written by write_timing_model")
    slews.add_argument("--drivers", required=True, help="lines PORT CELL PIN")
    slews.add_argument("--out", required=True)
    slews.add_argument("liberty", nargs="+", help="the corner's Liberty files")
    calibrated = commands.add_parser("calibrate")
    calibrated.add_argument("--model", required=True)
    calibrated.add_argument("--arrivals", required=True, help="lines PORT RISE FALL LOAD, LOAD the net's total capacitance")
    calibrated.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "slews":
            write_slews(arguments)
        else:
            calibrate(arguments)
    except (ModelError, ValueError, OSError) as error:
        print(f"timing_model: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
