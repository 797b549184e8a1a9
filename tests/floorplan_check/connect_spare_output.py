import sys

import odb

source, target = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

# one input of a synthesized gate is moved onto the output of a spare NAND2
spare = block.findInst("spare_g10_nand2")
if spare is None:
    sys.exit(f"no spare_g10_nand2 in {source}")
load = None
for inst in block.getInsts():
    if inst.getName().startswith("_") and inst.getMaster().getName().startswith("NAND2"):
        load = inst.findITerm("A")
        break
if load is None:
    sys.exit("no synthesized NAND2 found")
spare.setDoNotTouch(False)
output = odb.dbNet_create(block, "spare_g10_nand2_used")
spare.findITerm("Y").connect(output)
load.disconnect()
load.connect(output)
print(f"{load.getInst().getName()}/A moved onto spare_g10_nand2/Y")
odb.write_db(db, target)
