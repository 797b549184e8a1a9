import argparse
import sys

import odb

# the specification's cap on super-low-Vt cells
SLVT_SHARE_MAX = 25.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    if odb.read_db(db, args.db) is None or db.getChip() is None:
        print(f"FAIL slvt: cannot read {args.db}")
        return 1
    block = db.getChip().getBlock()

    # Fillers, taps and macros have no threshold flavor and are left out of the count.
    counts = {"L": 0, "R": 0, "SL": 0}
    unknown = []
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP") or name.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        suffix = name.rsplit("_", 1)[-1] if name.endswith(("_L", "_R", "_SL")) else None
        if suffix is None:
            unknown.append(name)
            continue
        counts[suffix] += 1

    total = sum(counts.values())
    if unknown or total == 0:
        print(f"FAIL slvt: {len(unknown)} cells of unknown flavor (first {sorted(set(unknown))[:5]}), {total} counted")
        return 1
    share = 100.0 * counts["SL"] / total
    ok = share <= SLVT_SHARE_MAX
    print(f"{'PASS' if ok else 'FAIL'} slvt: {counts['SL']} of {total} cells SLVT ({share:.1f}%, at most {SLVT_SHARE_MAX:.0f}%), "
          f"LVT {counts['L']}, RVT {counts['R']}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
