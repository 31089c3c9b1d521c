# Database dump for rebuild comparison

import argparse
import hashlib

import odb

parser = argparse.ArgumentParser(description="Write every instance and net of a database with its id, in id order")
parser.add_argument("database", help="an .odb file")
parser.add_argument("output", help="the dump to write")
arguments = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, arguments.database)
block = database.getChip().getBlock()

# Write instances, then nets with their sorted pins
with open(arguments.output, "w") as stream:
    for inst in block.getInsts():
        x, y = inst.getLocation()
        stream.write(f"inst {inst.getId()} {inst.getName()} {inst.getMaster().getName()} {x} {y} "
                     f"{inst.getOrient()} {inst.getPlacementStatus()}\n")
    for net in block.getNets():
        pins = sorted(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms())
        pins += sorted(f"port:{bterm.getName()}" for bterm in net.getBTerms())
        stream.write(f"net {net.getId()} {net.getName()} {' '.join(pins)}\n")

with open(arguments.database, "rb") as stream:
    checksum = hashlib.sha256(stream.read()).hexdigest()
print(f"dump_database: {arguments.database} sha256 {checksum}, {len(block.getInsts())} instances, "
      f"{len(block.getNets())} nets")
