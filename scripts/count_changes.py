import argparse
import re
import sys

import odb

# the late change may touch at most this share of the frozen database's cells
CHANGED_SHARE_MAX = 4.0

FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def read_cells(path):
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        return None
    cells = {}
    # Fill, taps and macros carry no logic, and fill is placed again in every round.
    for inst in db.getChip().getBlock().getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP"):
            continue
        cells[inst.getName()] = master.getName()
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--max-percent", type=float, default=CHANGED_SHARE_MAX)
    parser.add_argument("--list", help="file for the names of the changed cells")
    args = parser.parse_args()

    frozen = read_cells(args.frozen)
    eco = read_cells(args.eco)
    for path, cells in ((args.frozen, frozen), (args.eco, eco)):
        if not cells:
            print(f"FAIL count_changes: cannot read cells of {path}")
            return 1

    added = sorted(set(eco) - set(frozen))
    removed = sorted(set(frozen) - set(eco))
    swapped = []
    resized = []
    for name in sorted(set(frozen) & set(eco)):
        old, new = frozen[name], eco[name]
        if old == new:
            continue
        if FLAVOR.sub("", old) == FLAVOR.sub("", new):
            swapped.append(name)
        else:
            resized.append(name)

    changed = len(added) + len(removed) + len(swapped) + len(resized)
    share = 100.0 * changed / len(frozen)
    print(f"frozen database {args.frozen}: {len(frozen)} cells")
    print(f"eco database    {args.eco}: {len(eco)} cells")
    print(f"{'added':<16}{len(added):>8}")
    print(f"{'removed':<16}{len(removed):>8}")
    print(f"{'resized':<16}{len(resized):>8}")
    print(f"{'flavor swapped':<16}{len(swapped):>8}")
    print(f"{'changed':<16}{changed:>8}")

    if args.list:
        with open(args.list, "w") as listing:
            for kind, names in (("added", added), ("removed", removed), ("resized", resized), ("swapped", swapped)):
                for name in names:
                    old = frozen.get(name, "-")
                    new = eco.get(name, "-")
                    listing.write(f"{kind} {name} {old} {new}\n")

    ok = share <= args.max_percent
    print(f"{'PASS' if ok else 'FAIL'} count_changes: {changed} of {len(frozen)} cells changed "
          f"({share:.2f}%, at most {args.max_percent:g}%)")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
