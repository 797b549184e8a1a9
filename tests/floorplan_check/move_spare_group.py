import sys

import odb

source, target = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

# every cell of one spare group moves 10 um east, as a group placed off its grid point
shift = 10 * block.getDbUnitsPerMicron()
moved = [inst for inst in block.getInsts() if inst.getName().startswith("spare_g10_")]
if not moved:
    sys.exit(f"no spare group g10 in {source}")
for inst in moved:
    status = inst.getPlacementStatus()
    inst.setPlacementStatus("PLACED")
    x, y = inst.getLocation()
    inst.setLocation(x + shift, y)
    inst.setPlacementStatus(status)
print(f"{len(moved)} cells of spare group g10 moved 10 um east")
odb.write_db(db, target)
