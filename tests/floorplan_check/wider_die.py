import sys

import odb

source, target = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

# the die grows by one site to the east, the core stays
site = block.getRows()[0].getSite().getWidth()
die = block.getDieArea()
block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax() + site, die.yMax()))
odb.write_db(db, target)
