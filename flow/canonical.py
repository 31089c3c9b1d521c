# Canonical database order

import os
import re
import sys

import odb


def fail(message):
    print(f"canonical: {message}")
    sys.exit(1)


def sort_connections(entry):
    # Sort the ( instance pin ) pairs that follow a net's name, and keep what follows them as it is
    match = re.match(r"\s*- (\S+)", entry)
    if not match:
        fail(f"cannot read the entry {entry[:80]!r}")
    position = match.end()
    pairs = []
    while True:
        while position < len(entry) and entry[position].isspace():
            position += 1
        if position >= len(entry) or entry[position] != "(":
            break
        end = entry.index(")", position)
        pairs.append(" ".join(entry[position:end + 1].split()))
        position = end + 1
    rest = entry[position:]
    if not rest.startswith(("+", ";")):
        fail(f"cannot read the connections of {match.group(1)}")
    pairs.sort()
    lines = ["    - " + match.group(1)]
    lines += ["      " + " ".join(pairs[start:start + 8]) for start in range(0, len(pairs), 8)]
    return "\n".join(lines) + "\n      " + rest


def sorted_section(lines, connections):
    # Split a section into its entries, each from '- NAME' to the line that ends with ';'
    entries = []
    current = []
    for line in lines:
        if not current and not line.lstrip().startswith("- "):
            fail(f"unexpected line in a section: {line[:80]!r}")
        current.append(line)
        if line.rstrip().endswith(";"):
            entries.append("".join(current))
            current = []
    if current:
        fail("a section ends inside an entry")
    if connections:
        entries = [sort_connections(entry) for entry in entries]
    return sorted(entries, key=lambda entry: entry.split()[1])


def canonical_def(source, target):
    lines = open(source).readlines()
    output = []
    index = 0
    sections = {"COMPONENTS": False, "NETS": True, "SPECIALNETS": True}
    while index < len(lines):
        line = lines[index]
        word = line.split()[0] if line.split() else ""
        output.append(line)
        index += 1
        if word in sections and line.rstrip().endswith(";"):
            end = index
            while not lines[end].startswith(f"END {word}"):
                end += 1
            output += sorted_section(lines[index:end], sections[word])
            index = end
    open(target, "w").writelines(output)


def inst_record(inst):
    halo = inst.getHalo()
    return (
        inst.getMaster().getName(),
        inst.getLocation(),
        inst.getOrient(),
        inst.getPlacementStatus(),
        inst.getSourceType(),
        inst.isDoNotTouch(),
        None if halo is None else (halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()),
        tuple((iterm.getMTerm().getName(), iterm.getNet().getName() if iterm.getNet() else None)
              for iterm in inst.getITerms()),
    )


def net_record(net):
    rule = net.getNonDefaultRule()
    return (
        net.getSigType(),
        net.getWireType(),
        net.isSpecial(),
        net.isDoNotTouch(),
        None if rule is None else rule.getName(),
        tuple(sorted(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms())),
        tuple(sorted(bterm.getName() for bterm in net.getBTerms())),
        tuple(sorted((box.getTechLayer().getName() if box.getTechLayer() else "via:" + box.getBlockVia().getName()
                      if box.getBlockVia() else "via:" + box.getTechVia().getName(),
                      box.xMin(), box.yMin(), box.xMax(), box.yMax())
                     for swire in net.getSWires() for box in swire.getWires())),
        tuple(sorted((guide.getLayer().getName(), guide.getViaLayer().getName() if guide.getViaLayer() else None,
                      guide.getBox().xMin(), guide.getBox().yMin(), guide.getBox().xMax(), guide.getBox().yMax(),
                      guide.isCongested(), guide.isJumper(), guide.isConnectedToTerm())
                     for guide in net.getGuides())),
    )


def block_record(block):
    return (
        tuple((point.getX(), point.getY()) for point in block.getDieAreaPolygon().getPoints()),
        tuple((point.getX(), point.getY()) for point in block.getCoreAreaPolygon().getPoints()),
        len(block.getRows()), len(block.getTrackGrids()),
        sorted((box.getBBox().xMin(), box.getBBox().yMin(), box.getBBox().xMax(), box.getBBox().yMax())
               for box in block.getBlockages()),
        sorted((box.getBBox().getTechLayer().getName(), box.getBBox().xMin(), box.getBBox().yMin(),
                box.getBBox().xMax(), box.getBBox().yMax()) for box in block.getObstructions()),
        sorted((rule.getName(),) for rule in block.getNonDefaultRules()),
        sorted((bterm.getName(), bterm.getIoType(), bterm.getSigType(), bterm.getNet().getName(),
                tuple(sorted((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                             for pin in bterm.getBPins() for box in pin.getBoxes())))
               for bterm in block.getBTerms()),
        (block.getMinRoutingLayer(), block.getMaxRoutingLayer(), block.getMinLayerForClock(), block.getMaxLayerForClock()),
        sorted((rule.getNet().getName(), rule.getInstPattern(), rule.getPinPattern()) for rule in block.getGlobalConnects()),
    )


def read_database(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database


def carry_over(old_block, new_block):
    # Copy what DEF does not hold: the L-shaped core, supply rules, routing layers, locked placement,
    # do-not-touch marks and routing guides
    # Without the core polygon, the database derives one from the rows that encloses 28,154 um2 of the
    # 40,907 um2 core (run full-7).
    new_block.setCoreArea(old_block.getCoreAreaPolygon())
    for rule in old_block.getGlobalConnects():
        odb.dbGlobalConnect.create(new_block.findNet(rule.getNet().getName()), rule.getRegion(),
                                   rule.getInstPattern(), rule.getPinPattern())
    new_block.setMinRoutingLayer(old_block.getMinRoutingLayer())
    new_block.setMaxRoutingLayer(old_block.getMaxRoutingLayer())
    new_block.setMinLayerForClock(old_block.getMinLayerForClock())
    new_block.setMaxLayerForClock(old_block.getMaxLayerForClock())
    tech = new_block.getDb().getTech()
    guides = 0
    for new_net in new_block.getNets():
        old_net = old_block.findNet(new_net.getName())
        if old_net is None:
            fail(f"net {new_net.getName()} is not in the stage's database")
        if old_net.isDoNotTouch():
            new_net.setDoNotTouch(True)
        for guide in sorted(old_net.getGuides(), key=lambda guide: (
                guide.getLayer().getNumber(), guide.getBox().xMin(), guide.getBox().yMin(),
                guide.getBox().xMax(), guide.getBox().yMax())):
            layer = tech.findLayer(guide.getLayer().getName())
            if guide.getViaLayer() is None:
                copy = odb.dbGuide.create(new_net, layer, guide.getBox(), guide.isCongested())
            else:
                copy = odb.dbGuide.create(new_net, layer, tech.findLayer(guide.getViaLayer().getName()),
                                          guide.getBox(), guide.isCongested())
            copy.setIsJumper(guide.isJumper())
            copy.setIsConnectedToTerm(guide.isConnectedToTerm())
            guides += 1
    for old_inst in old_block.getInsts():
        new_inst = new_block.findInst(old_inst.getName())
        if new_inst is None:
            fail(f"instance {old_inst.getName()} is not in the sorted DEF")
        new_inst.setPlacementStatus(old_inst.getPlacementStatus())
        if old_inst.isDoNotTouch():
            new_inst.setDoNotTouch(True)
    return guides


def compare(old_block, new_block):
    if block_record(old_block) != block_record(new_block):
        fail("the block's outline, core, rows, blockages, pins, rules or layers differ")
    if len(old_block.getInsts()) != len(new_block.getInsts()) or len(old_block.getNets()) != len(new_block.getNets()):
        fail("the number of instances or nets differs")
    for old_inst in old_block.getInsts():
        new_inst = new_block.findInst(old_inst.getName())
        if new_inst is None:
            fail(f"instance {old_inst.getName()} is missing")
        if inst_record(old_inst) != inst_record(new_inst):
            fail(f"instance {old_inst.getName()} differs: {inst_record(old_inst)} against {inst_record(new_inst)}")
    for old_net in old_block.getNets():
        new_net = new_block.findNet(old_net.getName())
        if new_net is None:
            fail(f"net {old_net.getName()} is missing")
        if net_record(old_net) != net_record(new_net):
            fail(f"net {old_net.getName()} differs: {net_record(old_net)} against {net_record(new_net)}")


# Write the sorted DEF of a database and list its libraries in order
if sys.argv[1] == "sort":
    old_db = read_database(sys.argv[2])
    raw = sys.argv[3] + ".raw"
    odb.write_def(old_db.getChip().getBlock(), raw)
    canonical_def(raw, sys.argv[3])
    os.remove(raw)
    with open(sys.argv[4], "w") as stream:
        stream.write("\n".join(library.getName() for library in old_db.getLibs()) + "\n")

# Complete the database read from the sorted DEF, compare it with the stage's and replace that
elif sys.argv[1] == "finish":
    old_db = read_database(sys.argv[2])
    new_db = read_database(sys.argv[3])
    if [library.getName() for library in new_db.getLibs()] != [library.getName() for library in old_db.getLibs()]:
        fail("the libraries were read in another order")
    old_block = old_db.getChip().getBlock()
    new_block = new_db.getChip().getBlock()
    guides = carry_over(old_block, new_block)
    compare(old_block, new_block)
    odb.write_db(new_db, sys.argv[3])
    print(f"canonical: {len(new_block.getInsts())} instances, {len(new_block.getNets())} nets and {guides} routing "
          f"guides in name order, each equal to the stage's")
else:
    fail(f"unknown mode {sys.argv[1]}")
