# Gianfarrow-BRU floorplan

import argparse
import json
import math
import os
import re
import sys

import odb
from openroad import Design, Tech

# Outline targets
# The outline was fixed at RTL freeze (78146ed) from a starting utilization of 46%, and the
# specification's die area limit holds it, so it is no longer derived from the synthesized area.
UTILIZATION = 0.46
FROZEN_WIDTH_UM = 241.056
FROZEN_HEIGHT_UM = 237.600
BAND_MIN_UM = 16.0
CHANNEL_MIN_UM = 8.0
PAIR_GAP_UM = 2.16
PIN_CORNER_UM = 2.0
MOUTH_MARGIN_UM = 1.5

# Pin and keep-out layers
VERTICAL_EDGE_LAYERS = ("M4", "M6")
HORIZONTAL_EDGE_LAYERS = ("M5", "M7")
OBSTRUCTED_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9")


def parse_arguments():
    # The flow's variables give the defaults, so the script runs as it is under 'make run'.
    environment = os.environ
    parser = argparse.ArgumentParser(description="Derive the L-shaped floorplan from the synthesized netlist")
    parser.add_argument("--odb", default=os.path.join(environment.get("RESULTS_DIR", "."), "1_synth.odb"),
                        help="synthesized database")
    parser.add_argument("--out", default=environment.get("BRU_FLOORPLAN"),
                        help="folder for floorplan.mk, floorplan.tcl, macros.tcl and floorplan.json")
    parser.add_argument("--tracks", default=environment.get("MAKE_TRACKS"), help="the platform's track script")
    parser.add_argument("--halo", type=float, default=float(environment.get("MACRO_ROWS_HALO_X", "1.08")),
                        help="row keep-out around each macro, um")
    arguments = parser.parse_args()
    if not arguments.out or not arguments.tracks:
        parser.error("give --out and --tracks, or run under the flow")
    return arguments


def lcm(a, b):
    return a * b // math.gcd(a, b)


def natural_key(name):
    return [int(text) if text.isdigit() else text for text in re.split(r"(\d+)", name)]


def ceil_to(value, grid):
    return -(-value // grid) * grid


def round_to(value, grid):
    return int(round(value / grid)) * grid


def l_core_area(width, height, margin):
    # South half across the whole width, then the north-west quarter
    half_width = width // 2
    half_height = height // 2
    south = (width - 2 * margin) * (half_height - 2 * margin)
    north_west = (half_width - 2 * margin) * half_height
    return south + north_west


def spread(names, low, high, layers, tracks):
    """Place names evenly over [low, high], alternating layers, each on its own layer's track."""
    step = (high - low) / len(names)
    placed = []
    for index, name in enumerate(names):
        layer = layers[index % len(layers)]
        origin, pitch = tracks[layer]
        nominal = low + (index + 0.5) * step
        position = origin + round((nominal - origin) / pitch) * pitch
        placed.append((name, layer, position))
    return placed, step


def main():
    args = parse_arguments()

    # Read the synthesized design
    tech = Tech()
    design = Design(tech)
    design.readDb(args.odb)
    block = design.getBlock()
    db_tech = block.getTech()
    dbu = db_tech.getDbUnitsPerMicron()

    def um(value):
        return value / dbu

    # Measure the cells and macros
    macros = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()),
                    key=lambda inst: natural_key(inst.getName()))
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
    cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells)
    macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in macros)
    if len(macros) != 8:
        sys.exit(f"floorplan: expected eight macros, found {len(macros)}")
    macro_master = macros[0].getMaster()
    macro_width = macro_master.getWidth()
    macro_height = macro_master.getHeight()
    print(f"floorplan: {len(cells)} cells, {cell_area / dbu**2:.1f} um2 of cells, "
          f"{len(macros)} macros, {macro_area / dbu**2:.1f} um2 of macros")

    # Find the row site and the layer directions
    site = None
    for lib in block.getDb().getLibs():
        for candidate in lib.getSites():
            if candidate.getClass() == "CORE":
                site = candidate
                break
        if site:
            break
    site_width = site.getWidth()
    row_height = site.getHeight()
    for name in VERTICAL_EDGE_LAYERS:
        if db_tech.findLayer(name).getDirection() != "HORIZONTAL":
            sys.exit(f"floorplan: {name} is not horizontal, so it cannot carry pins of a vertical edge")
    for name in HORIZONTAL_EDGE_LAYERS:
        if db_tech.findLayer(name).getDirection() != "VERTICAL":
            sys.exit(f"floorplan: {name} is not vertical, so it cannot carry pins of a horizontal edge")

    # Choose the grids
    # Heights step by rows and M4 tracks, widths by sites and M5 tracks, so macro pins land on tracks.
    m4_pitch = db_tech.findLayer("M4").getPitch()
    m5_pitch = db_tech.findLayer("M5").getPitch()
    grid_y = lcm(row_height, m4_pitch)
    grid_x = lcm(site_width, m5_pitch)
    margin = lcm(grid_x, grid_y)
    halo = round_to(int(args.halo * dbu), row_height)

    # Take the frozen outline
    # Its sides must stay on the grids and hold the macro row, its halo and the band.
    band_min = int(BAND_MIN_UM * dbu)
    channel_min = int(CHANNEL_MIN_UM * dbu)
    pair_gap = round_to(int(PAIR_GAP_UM * dbu), grid_x)
    half_height_min = ceil_to(2 * margin + macro_height + halo + band_min, grid_y)
    width_min = ceil_to(8 * macro_width + 3 * pair_gap + 4 * channel_min + 2 * margin, 2 * grid_x)
    width = int(round(FROZEN_WIDTH_UM * dbu))
    height = int(round(FROZEN_HEIGHT_UM * dbu))
    half_height = height // 2
    if width % (2 * grid_x) or half_height % grid_y or height != 2 * half_height:
        sys.exit(f"floorplan: the frozen outline {FROZEN_WIDTH_UM} x {FROZEN_HEIGHT_UM} um is off the grids")
    if width < width_min or half_height < half_height_min:
        sys.exit(f"floorplan: the frozen outline {FROZEN_WIDTH_UM} x {FROZEN_HEIGHT_UM} um cannot hold the macro row")
    half_width = width // 2
    core_area = l_core_area(width, height, margin)
    utilization = (cell_area + macro_area) / core_area
    print(f"floorplan: W {um(width):.3f} um, H {um(height):.3f} um, core {core_area / dbu**2:.1f} um2, "
          f"utilization {100 * utilization:.2f}% (target {100 * UTILIZATION:.0f}%)")

    die = [0, 0, width, 0, width, half_height, half_width, half_height, half_width, height, 0, height]
    core = [margin, margin, width - margin, margin, width - margin, half_height - margin,
            half_width - margin, half_height - margin, half_width - margin, height - margin,
            margin, height - margin]

    # Arrange the macros in four facing pairs along the south core edge
    # Macro i pairs with macro i + 4 because the update path selects word i from exactly these two,
    # so each pair shares one lane group of write data and its channel holds both macros' registers.
    free = width - 2 * margin - 8 * macro_width - 3 * pair_gap
    channel = free // 4
    placements = []
    mouths = []
    x = margin
    for pair in range(4):
        left = macros[pair]
        right = macros[pair + 4]
        left_x = round_to(x, grid_x)
        right_x = round_to(left_x + macro_width + channel, grid_x)
        placements.append((left.getName(), left_x, margin, "MY"))
        placements.append((right.getName(), right_x, margin, "R0"))
        mouths.append((left_x + macro_width + halo, right_x - halo))
        x = right_x + macro_width + pair_gap
    last_x = (width - margin - macro_width) // grid_x * grid_x
    placements[-1] = (placements[-1][0], last_x, margin, "R0")
    mouths[-1] = (placements[-2][1] + macro_width + halo, last_x - halo)
    macro_top = margin + macro_height

    # Build the tracks in a scratch floorplan to put every pin on one
    design.evalTclString("initialize_floorplan -die_area {%s} -core_area {%s} -site %s" % (
        " ".join(f"{um(value):.3f}" for value in die), " ".join(f"{um(value):.3f}" for value in core),
        site.getName()))
    design.evalTclString(f"source {args.tracks}")
    tracks = {}
    pin_shape = {}
    for name in VERTICAL_EDGE_LAYERS + HORIZONTAL_EDGE_LAYERS:
        layer = db_tech.findLayer(name)
        grid = block.findTrackGrid(layer)
        if name in VERTICAL_EDGE_LAYERS:
            origin, _, pitch = grid.getGridPatternY(0)
        else:
            origin, _, pitch = grid.getGridPatternX(0)
        tracks[name] = (origin, pitch)
        pin_width = layer.getWidth()
        pin_length = ceil_to(int(math.ceil(layer.getArea() * dbu * dbu / pin_width)), 2)
        pin_shape[name] = (pin_width, pin_length)

    # Order the ports of each interface, control first, then lane 0 upwards
    ports = {bterm.getName(): bterm for bterm in block.getBTerms()}

    def group(prefix, control):
        data = sorted((name for name in ports if name.startswith(prefix + "data[")), key=natural_key)
        others = sorted((name for name in ports if name.startswith(prefix) and name not in data
                         and name not in control), key=natural_key)
        return [name for name in control if name in ports] + others + data

    digits = group("dig_", ["dig_valid", "dig_ready", "dig_last"])
    products = group("prd_", ["prd_valid", "prd_ready", "prd_last"])
    front = group("ld_", ["ld_valid", "ld_ready"]) + group("ul_", ["ul_valid", "ul_ready"]) \
        + group("rot_", ["rot_valid", "rot_ready"])
    scan_inputs = ["scan_en", "test_mode"] + sorted((n for n in ports if n.startswith("scan_in[")), key=natural_key)
    register_inputs = ["reg_req", "reg_write"] + sorted(
        (n for n in ports if n.startswith("reg_addr[") or n.startswith("reg_wdata[")), key=natural_key) \
        + ["cfg_clk", "cfg_rst_n"]
    register_outputs = ["clk", "rst_n", "reg_ack"] + sorted(
        (n for n in ports if n.startswith("reg_rdata[")), key=natural_key)
    scan_outputs = sorted((n for n in ports if n.startswith("scan_out[")), key=natural_key)
    south = [scan_inputs, register_inputs, register_outputs, scan_outputs]
    assigned = set(digits + products + front + sum(south, []))
    missing = sorted(set(ports) - assigned)
    unknown = sorted(assigned - set(ports))
    if missing or unknown:
        sys.exit(f"floorplan: ports without an edge {missing}, names that are not ports {unknown}")

    # Spread the pins along their edges
    corner = int(PIN_CORNER_UM * dbu)
    pins = []
    sides = {}

    def add(side, names, low, high, layers):
        placed, step = spread(names, low, high, layers, tracks)
        for name, layer, position in placed:
            pins.append((side, name, layer, position))
            sides[name] = side
        if step < 2 * max(tracks[name][1] for name in layers):
            sys.exit(f"floorplan: {len(names)} pins on the {side} edge are closer than two tracks")
        print(f"floorplan: {len(names)} pins on the {side} edge, {um(step):.3f} um apart")

    add("notch_east", digits, half_height + corner, height - corner, VERTICAL_EDGE_LAYERS)
    add("notch_north", products, half_width + corner, width - corner, HORIZONTAL_EDGE_LAYERS)
    add("west", front, macro_top + halo + corner, height - corner, VERTICAL_EDGE_LAYERS)
    mouth_margin = int(MOUTH_MARGIN_UM * dbu)
    for names, (low, high) in zip(south, mouths):
        add("south", names, low + mouth_margin, high - mouth_margin, HORIZONTAL_EDGE_LAYERS)

    # Write the outline for the flow
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "floorplan.mk"), "w") as stream:
        stream.write("# Outline frozen at RTL freeze\n")
        stream.write("export DIE_AREA = %s\n" % " ".join(f"{um(value):.3f}" for value in die))
        stream.write("export CORE_AREA = %s\n" % " ".join(f"{um(value):.3f}" for value in core))

    # Write the notch keep-out and the pins
    with open(os.path.join(args.out, "floorplan.tcl"), "w") as stream:
        stream.write("# Notch keep-out and pins\n\n")
        stream.write("# Obstruct every layer over the notch\n")
        stream.write("set block [ord::get_db_block]\n")
        stream.write("set tech [ord::get_db_tech]\n")
        for name in OBSTRUCTED_LAYERS:
            stream.write(f"odb::dbObstruction_create $block [$tech findLayer {name}] "
                         f"{half_width} {half_height} {width} {height}\n")
        stream.write("\n# Place the pins on tracks, inside the die\n")
        for side, name, layer, position in pins:
            pin_width, pin_length = pin_shape[layer]
            if side == "west":
                location, size = (pin_length / 2, position), (pin_length, pin_width)
            elif side == "notch_east":
                location, size = (half_width - pin_length / 2, position), (pin_length, pin_width)
            elif side == "south":
                location, size = (position, pin_length / 2), (pin_width, pin_length)
            else:
                location, size = (position, half_height - pin_length / 2), (pin_width, pin_length)
            stream.write(f"place_pin -pin_name {{{name}}} -layer {layer} "
                         f"-location {{{um(location[0]):.4f} {um(location[1]):.4f}}} "
                         f"-pin_size {{{um(size[0]):.3f} {um(size[1]):.3f}}}\n")

    # Write the macro placement
    with open(os.path.join(args.out, "macros.tcl"), "w") as stream:
        stream.write("# Macro row along the south core edge\n")
        for name, x, y, orientation in placements:
            stream.write(f"place_macro -macro_name {{{name}}} -location {{{um(x):.3f} {um(y):.3f}}} "
                         f"-orientation {orientation}\n")

    # Record the targets for the floorplan check
    record = {
        "dbu": dbu,
        "width": width,
        "height": height,
        "margin": margin,
        "notch": [half_width, half_height, width, height],
        "halo": halo,
        "cell_area_um2": cell_area / dbu**2,
        "macro_area_um2": macro_area / dbu**2,
        "core_area_um2": core_area / dbu**2,
        "utilization": utilization,
        "target_utilization": UTILIZATION,
        "macros": [{"name": name, "x": x, "y": y, "orientation": orientation}
                   for name, x, y, orientation in placements],
        "pairs": [[macros[pair].getName(), macros[pair + 4].getName()] for pair in range(4)],
        "sides": sides,
    }
    with open(os.path.join(args.out, "floorplan.json"), "w") as stream:
        json.dump(record, stream, indent=1)
    print(f"floorplan: wrote {args.out}")


main()
