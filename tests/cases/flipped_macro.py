"""Flips the first macro of a placed database, so that its pins turn away from its channel.

Run under openroad -python: flipped_macro.py IN.odb OUT.odb
"""
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
macro = min((inst for inst in block.getInsts() if inst.getMaster().isBlock()), key=lambda inst: inst.getBBox().xMin())
origin = macro.getBBox().xMin(), macro.getBBox().yMin()
macro.setPlacementStatus("PLACED")
macro.setOrient("R0" if macro.getOrient() == "MY" else "MY")
macro.setLocation(*origin)
macro.setPlacementStatus("LOCKED")
odb.write_db(db, sys.argv[2])
print(f"flipped {macro.getName()} to {macro.getOrient()}")
