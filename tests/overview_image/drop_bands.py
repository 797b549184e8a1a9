import sys

import odb

source, target = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
bands = [o for o in block.getObstructions() if o.getBBox().getTechLayer().getName() == "M7"]
if not bands:
    sys.exit(f"no M7 obstructions in {source}")
for obstruction in bands:
    odb.dbObstruction_destroy(obstruction)
odb.write_db(db, target)
print(f"removed {len(bands)} M7 obstructions")
