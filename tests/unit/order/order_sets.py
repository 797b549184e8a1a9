# writes random directories for the order unit test, or checks the engine's answers against
# the reference model
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import ssa_model as ssa  # noqa: E402

SETS = 5000
CYCLE_LIMIT = 260


def draw(rng):
    kind = rng.random()
    if kind < 0.4:
        area = rng.choice([2, 3, 4, 5, 6, 8])
        x0, y0 = rng.randrange(17 - area), rng.randrange(17 - area)
        count = rng.randint(1, 14)
    elif kind < 0.7:
        return {rng.randrange(256) for _ in range(rng.randint(1, 30))}
    elif kind < 0.9:
        area = rng.choice([3, 4])
        x0, y0 = rng.randrange(13), rng.randrange(13)
        count = rng.randint(2, 9)
    else:
        return {rng.randrange(256) for _ in range(rng.randint(30, 256))}
    return {ssa.key_of(x0 + rng.randrange(area), y0 + rng.randrange(area)) for _ in range(count)}


def sets():
    rng = random.Random(11)
    return [sorted(draw(rng)) for _ in range(SETS)]


def key_of(cls, index):
    return (index >> 3) << 5 | (cls >> 1) << 4 | (index & 7) << 1 | ((cls >> 1) ^ (cls & 1))


def write(path):
    with open(path, "w") as out:
        for keys in sets():
            out.write(f"{sum(1 << key for key in keys):064x}\n")


def check(path):
    lines = Path(path).read_text().splitlines()
    results = [line.split() for line in lines if line.startswith("R ")]
    longest = [int(line.split()[1]) for line in lines if line.startswith("CYCLES ")]
    if len(results) != SETS or len(longest) != 1:
        print(f"BENCH FAIL {len(results)} results of {SETS}")
        return 1
    errors = 0
    for keys, (_, count, classes, firsts, lasts) in zip(sets(), results):
        members = ssa.class_members(keys)
        order = []
        for position in range(int(count)):
            cls = int(classes, 16) >> (2 * position) & 3
            first = key_of(cls, int(firsts, 16) >> (6 * position) & 63)
            last = key_of(cls, int(lasts, 16) >> (6 * position) & 63)
            order += ssa.pass_order(members[cls], first, last)
        expected = ssa.interleave_order(keys)
        if order != expected:
            errors += 1
            if errors <= 5:
                print("order differs for", [ssa.position(key) for key in keys])
                print("  engine", [ssa.position(key) for key in order])
                print("  model ", [ssa.position(key) for key in expected])
    if longest[0] > CYCLE_LIMIT:
        print(f"order computation took {longest[0]} cycles, more than {CYCLE_LIMIT}")
        errors += 1
    print(f"{SETS} directories, longest computation {longest[0]} cycles, {errors} errors")
    print("BENCH PASS" if errors == 0 else "BENCH FAIL")
    return 1 if errors else 0


if __name__ == "__main__":
    if sys.argv[1] == "write":
        write(sys.argv[2])
    else:
        sys.exit(check(sys.argv[2]))
