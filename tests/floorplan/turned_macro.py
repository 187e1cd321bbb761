# Bad input for check_floorplan: the placed maa with ring 2 turned to face away from the ring channel
# Run as: openroad -exit -no_init -python tests/floorplan/turned_macro.py PLACED.odb OUT.odb
import re
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
ring = next(inst for inst in block.getInsts()
            if inst.getMaster().isBlock() and re.search(r"u_ring(?:_|\\?\[)2", inst.getName()))
location = ring.getLocation()
ring.setPlacementStatus("PLACED")
ring.setOrient("R90")
ring.setLocation(location[0], location[1])
ring.setPlacementStatus("FIRM")
print(f"turned {ring.getName()} to R90")
odb.write_db(db, sys.argv[2])
