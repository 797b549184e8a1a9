import os
import re
import sys

case, source, target = sys.argv[1:4]
for name in os.listdir(source):
    os.symlink(os.path.abspath(os.path.join(source, name)), os.path.join(target, name))


def rewrite(name, change):
    path = os.path.join(target, name)
    text = open(os.path.join(source, name)).read()
    changed = change(text)
    if changed == text:
        sys.exit(f"{case}: {name} is unchanged")
    os.remove(path)
    open(path, "w").write(changed)


def m7_obstructions(text):
    """The text before the obstructions, the obstructions, their M7 group and its rectangles."""
    start = text.index("\n  OBS")
    obs = text[start:]
    group = re.search(r"\n(\s*LAYER M7 ;\n)((?:\s*RECT[^\n]*\n)+)", obs)
    if group is None:
        sys.exit(f"{case}: no M7 obstruction in the abstract")
    rects = [tuple(map(float, line.split()[1:5])) for line in group.group(2).strip().splitlines()]
    return text[:start], obs, group, sorted(rects)


def band_obstruction(text):
    # a rectangle in the middle of the first gap between the M7 strips, which is a band
    head, obs, group, rects = m7_obstructions(text)
    if len(rects) < 2:
        sys.exit(f"{case}: the M7 obstruction has no gap")
    low, high = rects[0][2], rects[1][0]
    top = rects[0][3]
    inserted = f"     RECT  {low + (high - low) / 4:.3f} {top / 8:.3f} {high - (high - low) / 4:.3f} {top / 4:.3f} ;\n"
    return head + obs.replace(group.group(1), group.group(1) + inserted, 1)


def whole_layer(text):
    # the M7 obstruction as the writer's whole-layer bloat leaves it
    head, obs, group, rects = m7_obstructions(text)
    whole = f"     RECT  {rects[0][0]} {rects[0][1]} {rects[-1][2]} {rects[-1][3]} ;\n"
    return head + obs.replace(group.group(0), "\n" + group.group(1) + whole, 1)


def missing_pin(text):
    return re.sub(r"\n  PIN shot_data\[3\]\n.*?\n  END shot_data\[3\]", "", text, count=1, flags=re.S)


def missing_port(text):
    start = text.index('pin("reg_wdata[7]")')
    depth = 0
    for end in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            break
    return text[:start] + text[end + 1:]


def sdc_source(text):
    return "source /opt/signoff/sdc.tcl\n" + text


if case == "band_obstruction":
    rewrite("ssa.lef", band_obstruction)
elif case == "whole_layer":
    rewrite("ssa.lef", whole_layer)
elif case == "missing_pin":
    rewrite("ssa.lef", missing_pin)
elif case == "missing_port":
    rewrite("ssa_typical.lib", missing_port)
elif case == "same_corners":
    # the fast view made in a session that still holds the slow corner
    os.remove(os.path.join(target, "ssa_fast.lib"))
    slow = open(os.path.join(source, "ssa_slow.lib")).read()
    open(os.path.join(target, "ssa_fast.lib"), "w").write(slow.replace("library (ssa_slow)", "library (ssa_fast)", 1))
elif case == "sdc_source":
    rewrite("ssa_func.sdc", sdc_source)
elif case == "empty_spef":
    os.remove(os.path.join(target, "ssa.spef"))
    open(os.path.join(target, "ssa.spef"), "w").close()
else:
    sys.exit(f"unknown case {case}")
