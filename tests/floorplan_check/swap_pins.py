import sys

import odb

source, target = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

# fig_data[10] and fig_data[11] trade places, so both stay on the west edge
names = ("fig_data[10]", "fig_data[11]")
shapes = []
for name in names:
    bterm = block.findBTerm(name)
    if bterm is None:
        sys.exit(f"no port {name} in {source}")
    pins = list(bterm.getBPins())
    boxes = [box for pin in pins for box in pin.getBoxes()]
    if len(boxes) != 1:
        sys.exit(f"{name} has {len(boxes)} pin shapes, expected one")
    box = boxes[0]
    shapes.append((box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), pins[0].getPlacementStatus()))
    for pin in pins:
        odb.dbBPin_destroy(pin)
for name, (layer, x_low, y_low, x_high, y_high, status) in zip(names, reversed(shapes)):
    pin = odb.dbBPin_create(block.findBTerm(name))
    odb.dbBox_create(pin, layer, x_low, y_low, x_high, y_high)
    pin.setPlacementStatus(status)
odb.write_db(db, target)
