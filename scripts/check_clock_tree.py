import argparse
import re
import sys

# the specification's tree targets, in ps, over every register and SRAM clock pin
LIMITS = {
    "clk_core": {"skew_ps": 108.0, "max_insertion_ps": 540.0},
    "clk_reg": {"skew_ps": 108.0, "max_insertion_ps": 540.0},
}
CORNERS = ("slow", "typical", "fast")

LINE = re.compile(r"clock (\S+) all sinks (\d+) mean_insertion_ps ([\d.]+) min_insertion_ps ([\d.]+) "
                  r"max_insertion_ps ([\d.]+) skew_ps ([\d.]+)$")

KNOWN = re.compile(r"parasitics .+|clock \S+ (registers|macros) sinks \d+ .*|clock \S+ \w+ (earliest|latest) \S+"
                   r"|clock_pins \d+ worst_slew_ps [\d.]+ at \S+$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="clock tree reports, one a corner")
    args = parser.parse_args()

    failures = 0
    seen = set()
    for path in args.reports:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            print(f"FAIL clock tree: {error}")
            failures += 1
            continue
        corner = lines[0].split()[1] if lines and lines[0].startswith("corner ") else None
        if corner not in CORNERS:
            print(f"FAIL clock tree: {path} names no corner")
            failures += 1
            continue
        seen.add(corner)
        found = set()
        for line in lines[1:]:
            match = LINE.match(line)
            if not match:
                if not KNOWN.match(line):
                    print(f"FAIL clock tree: unparsed line in {path}: {line}")
                    failures += 1
                continue
            clock, sinks, mean, _, latest, skew = match.groups()
            if clock not in LIMITS:
                print(f"FAIL clock tree: {path} reports unknown clock {clock}")
                failures += 1
                continue
            found.add(clock)
            limit = LIMITS[clock]
            ok = int(sinks) > 0 and float(skew) <= limit["skew_ps"] and float(latest) <= limit["max_insertion_ps"]
            print(f"{'PASS' if ok else 'FAIL'} clock tree {clock} {corner}: {sinks} sinks, skew {float(skew):.1f} ps "
                  f"(at most {limit['skew_ps']:.0f}), insertion mean {float(mean):.1f} ps, "
                  f"latest {float(latest):.1f} ps (at most {limit['max_insertion_ps']:.0f})")
            failures += 0 if ok else 1
        for clock in sorted(set(LIMITS) - found):
            print(f"FAIL clock tree {clock} {corner}: not in {path}")
            failures += 1
    for corner in CORNERS:
        if corner not in seen:
            print(f"FAIL clock tree: no report for the {corner} corner")
            failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
