# Gianfarrow-BRU floorplan and scan check

import argparse
import json
import re
import sys

import odb
from openroad import Design, Tech

TARGET_UTILIZATION = 0.46
UTILIZATION_TOLERANCE = 0.005
PLACED_UTILIZATION_MAX = 0.65
SIGNAL_TOP_LAYER = "M7"
SUPPLY_LAYERS = {"M1", "M2", "M5", "M8", "M9"}
PIN_LAYERS = {"vertical": {"M4", "M6"}, "horizontal": {"M5", "M7"}}
EDGE_BY_PREFIX = [
    ("dig_", "notch_east"),
    ("prd_", "notch_north"),
    ("rot_", "west"),
    ("ld_", "west"),
    ("ul_", "west"),
    ("reg_", "south"),
    ("scan_", "south"),
    ("test_mode", "south"),
    ("clk", "south"),
    ("cfg_clk", "south"),
    ("rst_n", "south"),
    ("cfg_rst_n", "south"),
]

results = []


def check(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def parse_arguments():
    parser = argparse.ArgumentParser(description="Hold a placed database to the floorplan and scan targets")
    parser.add_argument("odb", help="placed database")
    parser.add_argument("floorplan", help="floorplan.json written by floorplan.py")
    parser.add_argument("config", help="the flow's config.mk")
    return parser.parse_args()


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*:?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def overlaps(box, low_x, low_y, high_x, high_y):
    return box.xMin() < high_x and box.xMax() > low_x and box.yMin() < high_y and box.yMax() > low_y


def edge_of(box, width, height, half_width, half_height):
    if box.xMin() == 0:
        return "west"
    if box.yMin() == 0:
        return "south"
    if box.xMax() == half_width and box.yMin() >= half_height:
        return "notch_east"
    if box.yMax() == half_height and box.xMin() >= half_width:
        return "notch_north"
    if box.xMax() == width:
        return "east"
    if box.yMax() == height:
        return "north"
    return "inside"


def main():
    args = parse_arguments()
    plan = json.load(open(args.floorplan))
    settings = read_settings(args.config)

    # Read the database
    tech = Tech()
    design = Design(tech)
    design.readDb(args.odb)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    width, height, margin = plan["width"], plan["height"], plan["margin"]
    half_width, half_height = width // 2, height // 2
    notch = (half_width, half_height, width, height)
    print(f"check_floorplan: {args.odb}, W {width / dbu:.3f} um, H {height / dbu:.3f} um")

    # Check the outline
    die = block.getDieArea()
    polygon = [(point.getX(), point.getY()) for point in block.getDieAreaPolygon().getPoints()]
    expected = {(0, 0), (width, 0), (width, half_height), (half_width, half_height), (half_width, height),
                (0, height)}
    check("outline", die.xMax() == width and die.yMax() == height and set(polygon) == expected,
          f"die corners {sorted(set(polygon))}")

    # Check the utilization of the L-shaped core
    corners = [(point.getX(), point.getY()) for point in block.getCoreAreaPolygon().getPoints()]
    core_area = abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(corners, corners[1:] + corners[:1]))) \
        / 2 / dbu**2
    insts = list(block.getInsts())
    macros = [inst for inst in insts if inst.getMaster().isBlock()]
    # Fill cells are left out of the placed utilization, so that a filled database reads as a placed one
    cells = [inst for inst in insts if not inst.getMaster().isBlock() and inst.getMaster().getType() != "CORE_SPACER"]
    macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in macros) / dbu**2
    cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells) / dbu**2
    first = (plan["cell_area_um2"] + plan["macro_area_um2"]) / core_area
    check("starting utilization", abs(first - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
          f"{100 * first:.2f}% of {core_area:.1f} um2 at synthesis, target {100 * TARGET_UTILIZATION:.0f}%")
    placed = (cell_area + macro_area) / core_area
    check("placed utilization", placed <= PLACED_UTILIZATION_MAX,
          f"{100 * placed:.2f}% with {len(cells)} cells of {cell_area:.1f} um2, limit {100 * PLACED_UTILIZATION_MAX:.0f}%")

    # Check that every instance is placed
    unplaced = [inst.getName() for inst in insts if not inst.isPlaced()]
    check("placed", not unplaced, f"{len(unplaced)} unplaced {unplaced[:3]}")

    # Check the macro halos
    halo = plan["halo"]
    intruders = []
    for macro in macros:
        box = macro.getBBox()
        for inst in cells:
            if overlaps(inst.getBBox(), box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo):
                intruders.append(f"{inst.getName()} at {macro.getName()}")
    check("macro keep-out", not intruders, f"{len(intruders)} cells within {halo / dbu:.2f} um of a macro {intruders[:3]}")

    # Check that the notch is empty
    inside = []
    inside += [f"instance {inst.getName()}" for inst in insts if overlaps(inst.getBBox(), *notch)]
    inside += [f"row {row.getName()}" for row in block.getRows() if overlaps(row.getBBox(), *notch)]
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            inside += [f"pin {bterm.getName()}" for box in bpin.getBoxes() if overlaps(box, *notch)]
    for net in block.getNets():
        for swire in net.getSWires():
            inside += [f"strap {net.getName()} {box.getTechLayer().getName()}" for box in swire.getWires()
                       if overlaps(box, *notch)]
        if net.getSigType() not in ("POWER", "GROUND"):
            for layer, x, y in wire_points(net):
                if notch[0] < x < notch[2] and notch[1] < y < notch[3]:
                    inside.append(f"wire {net.getName()}")
                    break
    check("empty notch", not inside, f"{len(inside)} objects inside {inside[:3]}")

    # Check the pin edges and layers
    wrong = []
    counts = {}
    signal_bterms = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
    for bterm in signal_bterms:
        name = bterm.getName()
        side = None
        for prefix, edge in EDGE_BY_PREFIX:
            if name == prefix or (prefix.endswith("_") and name.startswith(prefix)):
                side = edge
                break
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                found = edge_of(box, width, height, half_width, half_height)
                layer = box.getTechLayer().getName()
                direction = "vertical" if found in ("west", "notch_east", "east") else "horizontal"
                if found != side or layer not in PIN_LAYERS[direction]:
                    wrong.append(f"{name} on {found} {layer}, expected {side}")
                counts[found] = counts.get(found, 0) + 1
    check("pin edges", not wrong and sum(counts.values()) == len(signal_bterms),
          f"{counts}, {len(wrong)} misplaced {wrong[:3]}")

    # Check the macro row and the facing pairs
    row = sorted(macros, key=lambda inst: inst.getBBox().xMin())
    flush = [inst.getName() for inst in row if inst.getBBox().yMin() != margin]
    check("macros on the south edge", len(row) == 8 and not flush,
          f"{len(row)} macros, {len(flush)} away from y = {margin / dbu:.2f} um {flush[:3]}")
    faults = []
    for left, right in zip(row[0::2], row[1::2]):
        left_pins = pin_side(left)
        right_pins = pin_side(right)
        if left_pins != "east" or right_pins != "west":
            faults.append(f"{left.getName()} pins {left_pins}, {right.getName()} pins {right_pins}")
        if [left.getName(), right.getName()] not in plan["pairs"]:
            faults.append(f"{left.getName()} and {right.getName()} are not a planned pair")
    check("facing macro pairs", not faults, f"{len(row) // 2} pairs, {faults[:3]}")
    grid = block.getTech().getManufacturingGrid()
    off_grid = [inst.getName() for inst in macros
                if inst.getLocation()[0] % grid or inst.getLocation()[1] % grid]
    check("macros on grid", not off_grid, f"{len(off_grid)} off the manufacturing grid")

    # Check the scan flip-flops
    scan_enable = block.findBTerm("scan_en").getNet()
    plain = [inst.getName() for inst in cells if re.match(r"DFF", inst.getMaster().getName())]
    scan = [inst for inst in cells if inst.getMaster().getName().startswith("SDF")]
    unhooked = [inst.getName() for inst in scan if not from_port(inst.findITerm("SE").getNet(), scan_enable)]
    check("scan flip-flops", not plain and scan and not unhooked,
          f"{len(scan)} scan flops, {len(plain)} plain flops {plain[:3]}, {len(unhooked)} with SE off scan_en")
    gates = [inst for inst in cells if inst.getMaster().getName().startswith("ICG")]
    loose = [inst.getName() for inst in gates if not from_port(inst.findITerm("SE").getNet(), scan_enable)]
    check("clock gate test enables", gates and not loose, f"{len(gates)} clock gates, {len(loose)} off scan_en")

    # Check the routing layers
    top = settings.get("MAX_ROUTING_LAYER")
    db_tech = block.getTech()
    top_level = db_tech.findLayer(SIGNAL_TOP_LAYER).getRoutingLevel()
    high = []
    for bterm in signal_bterms:
        for bpin in bterm.getBPins():
            high += [bterm.getName() for box in bpin.getBoxes()
                     if box.getTechLayer().getRoutingLevel() > top_level]
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        if any(layer.getRoutingLevel() > top_level for layer, x, y in wire_points(net)):
            high.append(net.getName())
    check("signal layers", top == SIGNAL_TOP_LAYER and not high,
          f"MAX_ROUTING_LAYER {top}, {len(high)} signals above {SIGNAL_TOP_LAYER} {high[:3]}")

    # Check the power grid layers
    layers = {}
    misdirected = []
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                # Via landing patches are not straps
                if box.isVia() or box.getWireShapeType() == "DRCFILL":
                    continue
                name = box.getTechLayer().getName()
                layers[name] = layers.get(name, 0) + 1
                long_x = box.getDX() > box.getDY()
                if (name == "M8" and not long_x) or (name == "M9" and long_x):
                    misdirected.append(name)
    check("power grid layers", set(layers) == SUPPLY_LAYERS and not misdirected,
          f"straps by layer {dict(sorted(layers.items()))}, {len(misdirected)} misdirected")
    uncrossed = []
    tolerance = dbu
    for macro in macros:
        box = macro.getBBox()
        for net_name in ("VDD", "VSS"):
            shapes = [wire for swire in block.findNet(net_name).getSWires() for wire in swire.getWires()]
            straps = [wire for wire in shapes if not wire.isVia() and wire.getTechLayer().getName() == "M5"
                      and wire.xMin() >= box.xMin() and wire.xMax() <= box.xMax()
                      and wire.yMin() <= box.yMin() + tolerance and wire.yMax() >= box.yMax() - tolerance]
            vias = [wire for wire in shapes if wire.isVia() and overlaps(wire, *box_corners(box))
                    and via_bottom(wire) == "M4"]
            if not straps or not vias:
                uncrossed.append(f"{macro.getName()} {net_name} {len(straps)} straps {len(vias)} vias")
    check("M5 straps across the macros", not uncrossed, f"{len(uncrossed)} macro supplies without a strap {uncrossed[:3]}")

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


def box_corners(box):
    return box.xMin(), box.yMin(), box.xMax(), box.yMax()


def via_bottom(wire):
    via = wire.getTechVia() or wire.getBlockVia()
    return via.getBottomLayer().getName() if via else None


def wire_points(net):
    """Layer and coordinates of every point of the net's routed wire."""
    wire = net.getWire()
    if not wire:
        return []
    points = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            x, y = decoder.getPoint()[:2]
            points.append((layer, x, y))
    return points


def pin_side(inst):
    """The side of the instance on which its signal pins lie."""
    box = inst.getBBox()
    xs = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        found, x, y = iterm.getAvgXY()
        if found:
            xs.append(x)
    if not xs:
        return "none"
    middle = sum(xs) / len(xs)
    return "west" if middle < (box.xMin() + box.xMax()) / 2 else "east"


def from_port(net, port_net):
    """True if the net is the port's net or is reached from it through buffers."""
    seen = set()
    while net and net.getName() not in seen:
        if net == port_net:
            return True
        seen.add(net.getName())
        driver = None
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                driver = iterm.getInst()
        if driver is None or not driver.getMaster().getName().startswith(("BUF", "HB")):
            return False
        inputs = [iterm for iterm in driver.getITerms() if iterm.isInputSignal()]
        net = inputs[0].getNet() if len(inputs) == 1 else None
    return False


main()
