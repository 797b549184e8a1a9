import sys

import odb

source, target = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
m7 = db.getTech().findLayer("M7")
pitch = m7.getPitch()
bands = [o for o in block.getObstructions() if o.getBBox().getTechLayer() == m7]
if len(bands) != 6:
    sys.exit(f"expected six M7 bands in {source}, found {len(bands)}")

# each band loses its last track
for obstruction in bands:
    box = obstruction.getBBox()
    odb.dbObstruction_create(block, m7, box.xMin(), box.yMin(), box.xMax() - pitch, box.yMax())
    odb.dbObstruction_destroy(obstruction)
odb.write_db(db, target)
