# Content dump of a database for comparing two runs
# Usage: openroad -python -exit flow/dump_content.py DATABASE OUTPUT
# Writes the die, every instance (id, name, master, location, orientation, status) and every net
# (id, name, signal type, a hash of its decoded routed wire in order, count of special wires), so
# that two runs' databases can be compared by diff where their files differ in bytes.

import hashlib
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()

LAYER_OPS = (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
             odb.dbWireDecoder.VWIRE, odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA)
POINT_OPS = (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT)

with open(sys.argv[2], "w") as stream:
    stream.write(f"die {block.getDieArea().ll()} {block.getDieArea().ur()}\n")
    for inst in block.getInsts():
        x, y = inst.getLocation()
        stream.write(f"inst {inst.getId()} {inst.getName()} {inst.getMaster().getName()} {x} {y} "
                     f"{inst.getOrient()} {inst.getPlacementStatus()}\n")
    for net in block.getNets():
        wire = net.getWire()
        digest = ""
        if wire is not None:
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            wire_hash = hashlib.sha1()
            while True:
                op = decoder.next()
                if op == odb.dbWireDecoder.END_DECODE:
                    break
                wire_hash.update(str(op).encode())
                if op in POINT_OPS:
                    wire_hash.update(str(decoder.getPoint()).encode())
                elif op in LAYER_OPS:
                    wire_hash.update(decoder.getLayer().getName().encode())
            digest = wire_hash.hexdigest()
        special = sum(1 for _ in net.getSWires())
        stream.write(f"net {net.getId()} {net.getName()} {net.getSigType()} {digest} sw{special}\n")
