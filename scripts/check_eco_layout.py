import argparse
import collections
import sys

import odb


def read_block(path):
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        return None
    return db.getChip().getBlock()


def macros(block):
    placed = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            x, y = inst.getLocation()
            placed[inst.getName()] = (inst.getMaster().getName(), x, y, inst.getOrient(), inst.getPlacementStatus())
    return placed


def box_layer(box):
    if box.isVia():
        via = box.getTechVia() or box.getBlockVia()
        return via.getName() if via else "via"
    return box.getTechLayer().getName()


# Every shape of the supply nets, by layer, with its net, shape type and box. Vias are
# named by their definition, which gives their cut layer.
def supply_shapes(block):
    shapes = collections.defaultdict(collections.Counter)
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box_layer(box)
                shapes[layer][(net.getName(), box.getWireShapeType(), box.xMin(), box.yMin(), box.xMax(), box.yMax())] += 1
    return shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True)
    parser.add_argument("--eco", required=True)
    args = parser.parse_args()

    frozen = read_block(args.frozen)
    eco = read_block(args.eco)
    for path, block in ((args.frozen, frozen), (args.eco, eco)):
        if block is None:
            print(f"FAIL eco_layout: cannot read {path}")
            return 1

    failures = []

    # macros
    frozen_macros = macros(frozen)
    eco_macros = macros(eco)
    if not frozen_macros:
        failures.append("no macro in the frozen database")
    for name, place in sorted(frozen_macros.items()):
        if name not in eco_macros:
            failures.append(f"macro {name} is missing")
        elif eco_macros[name] != place:
            failures.append(f"macro {name} changed from {place} to {eco_macros[name]}")
    for name in sorted(set(eco_macros) - set(frozen_macros)):
        failures.append(f"macro {name} is new")

    # supply grid
    frozen_shapes = supply_shapes(frozen)
    eco_shapes = supply_shapes(eco)
    if not frozen_shapes:
        failures.append("no supply shape in the frozen database")
    shape_count = 0
    for layer in sorted(set(frozen_shapes) | set(eco_shapes)):
        before = frozen_shapes.get(layer, collections.Counter())
        after = eco_shapes.get(layer, collections.Counter())
        shape_count += sum(before.values())
        missing = before - after
        extra = after - before
        if missing or extra:
            example = next(iter(missing or extra))
            failures.append(f"{layer}: {sum(missing.values())} supply shapes missing and {sum(extra.values())} new, "
                            f"first {example}")

    for failure in failures:
        print(f"FAIL eco_layout: {failure}")
    if failures:
        return 1
    print(f"PASS eco_layout: {len(frozen_macros)} macros and {shape_count} supply shapes on "
          f"{len(frozen_shapes)} layers and via definitions unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
