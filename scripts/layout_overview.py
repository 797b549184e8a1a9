import argparse
import os
import re
import sys
from xml.sax.saxutils import escape

import odb

WIDTH_PX = 450
MARGIN_PX = 22
TICK_PX = 9
BIN_UM = 5.0
SHADES = 10
BAND_LAYER = "M7"
SKIPPED_TYPES = {"CORE_SPACER", "CORE_WELLTAP"}
MACRO_FILL = "#eadcb0"
MACRO_EDGE = "#7a6a35"
BAND_FILL = "#3b8fd9"
SPARE_FILL = "#e0218a"
SPARE_MARK_UM = 3.0
INTERFACES = (
    ("figure input (fig_*)", ("fig_",), "#0060c0"),
    ("shot output (shot_*)", ("shot_",), "#009e73"),
    ("register port (reg_*)", ("reg_",), "#b0409a"),
    ("clocks and resets (clk_*, rst_*)", ("clk_", "rst_"), "#d01c1c"),
    ("test (scan_*, test_mode)", ("scan_", "test_mode"), "#e69f00"),
)


class OverviewError(Exception):
    pass


def side_of(box, die):
    distances = {
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
        "south": box.yMin() - die.yMin(),
        "north": die.yMax() - box.yMax(),
    }
    return min(distances, key=distances.get)


def interface_of(name):
    for index, (_, prefixes, _) in enumerate(INTERFACES):
        if name.startswith(prefixes):
            return index
    raise OverviewError(f"pin {name} belongs to none of the interfaces in the legend")


def macro_label(inst):
    name = inst.getName().replace("\\", "")
    top = name.split(".")[0]
    top = top[2:] if top.startswith("u_") else top
    index = re.search(r"\[(\d+)\]", name)
    size = re.search(r"\d+x\d+", inst.getMaster().getName())
    return (f"{top}[{index.group(1)}]" if index else top), (size.group(0) if size else inst.getMaster().getName())


def overlap(low, high, bin_low, bin_size, count):
    first = max(0, int((low - bin_low) // bin_size))
    last = min(count - 1, int((high - bin_low) // bin_size))
    for index in range(first, last + 1):
        start = bin_low + index * bin_size
        length = min(high, start + bin_size) - max(low, start)
        if length > 0:
            yield index, length


def density_map(block, core, dbu):
    columns = max(1, round(core.dx() / dbu / BIN_UM))
    rows = max(1, round(core.dy() / dbu / BIN_UM))
    bin_width = core.dx() / columns
    bin_height = core.dy() / rows
    row_area = [[0.0] * columns for _ in range(rows)]
    cell_area = [[0.0] * columns for _ in range(rows)]

    def add(grid, box):
        for j, dy in overlap(box.yMin(), box.yMax(), core.yMin(), bin_height, rows):
            for i, dx in overlap(box.xMin(), box.xMax(), core.xMin(), bin_width, columns):
                grid[j][i] += dx * dy

    for row in block.getRows():
        add(row_area, row.getBBox())
    cells = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isCore() or master.getType() in SKIPPED_TYPES:
            continue
        add(cell_area, inst.getBBox())
        cells += 1
    if cells == 0:
        raise OverviewError("no standard cells outside taps and fill")

    density = [[None if row_area[j][i] <= 0 else min(1.0, cell_area[j][i] / row_area[j][i])
                for i in range(columns)] for j in range(rows)]
    return density, bin_width, bin_height, cells


def shade(level):
    value = round(240 - 170 * level / (SHADES - 1))
    return f"#{value:02x}{value:02x}{value:02x}"


def draw(block, dbu):
    die = block.getDieArea()
    core = block.getCoreArea()
    scale = (WIDTH_PX - 2 * MARGIN_PX) / die.dx()
    die_height_px = die.dy() * scale

    def x_of(x):
        return MARGIN_PX + (x - die.xMin()) * scale

    def y_of(y):
        return MARGIN_PX + (die.yMax() - y) * scale

    def rect(box, **style):
        attributes = " ".join(f'{key.replace("_", "-")}="{value}"' for key, value in style.items())
        return (f'<rect x="{x_of(box.xMin()):.1f}" y="{y_of(box.yMax()):.1f}" '
                f'width="{(box.xMax() - box.xMin()) * scale:.1f}" '
                f'height="{(box.yMax() - box.yMin()) * scale:.1f}" {attributes}/>')

    # inputs
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if not macros:
        raise OverviewError("no macros in the database")
    bands = [obstruction.getBBox() for obstruction in block.getObstructions()
             if obstruction.getBBox().getTechLayer().getName() == BAND_LAYER]
    if not bands:
        raise OverviewError(f"no {BAND_LAYER} obstructions (reserved bands) in the database")
    pins = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            raise OverviewError(f"pin {bterm.getName()} has no shape")
        pins.append((interface_of(bterm.getName()), boxes[0]))
    if not pins:
        raise OverviewError("no signal pins in the database")
    density, bin_width, bin_height, cells = density_map(block, core, dbu)

    top = MARGIN_PX + die_height_px + TICK_PX + 10
    height_px = round(top + len(INTERFACES) * 15 + 6)
    svg = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{WIDTH_PX}" height="{height_px}" '
           f'viewBox="0 0 {WIDTH_PX} {height_px}" font-family="sans-serif">',
           "<!-- Generated by scripts/layout_overview.py from the final database. "
           "Edit the generator, not this file. -->",
           f'<rect width="{WIDTH_PX}" height="{height_px}" fill="#ffffff"/>']

    # cell density, equal neighbours merged into one run
    svg.append('<g shape-rendering="crispEdges">')
    for j, line in enumerate(density):
        levels = [None if value is None else min(SHADES - 1, int(value * SHADES)) for value in line]
        i = 0
        while i < len(levels):
            end = i
            while end + 1 < len(levels) and levels[end + 1] == levels[i]:
                end += 1
            if levels[i] is not None:
                x = x_of(core.xMin() + i * bin_width)
                y = y_of(core.yMin() + (j + 1) * bin_height)
                svg.append(f'<rect x="{x:.1f}" y="{y:.1f}" width="{(end + 1 - i) * bin_width * scale:.1f}" '
                           f'height="{bin_height * scale:.1f}" fill="{shade(levels[i])}"/>')
            i = end + 1
    svg.append('</g>')

    # macros
    for inst in sorted(macros, key=lambda inst: inst.getName()):
        box = inst.getBBox()
        svg.append(rect(box, fill=MACRO_FILL, stroke=MACRO_EDGE, stroke_width="0.8"))
        name, size = macro_label(inst)
        width = box.xMax() - box.xMin()
        height = box.yMax() - box.yMin()
        font = min(9.0, width * scale / 2.4)
        cx = x_of((box.xMin() + box.xMax()) / 2)
        cy = y_of((box.yMin() + box.yMax()) / 2)
        turn = f' transform="rotate(-90 {cx:.1f} {cy:.1f})"' if height >= width else ""
        svg.append(f'<text x="{cx:.1f}" y="{cy - 0.15 * font:.1f}" font-size="{font:.1f}" text-anchor="middle" '
                   f'fill="#3d3416"{turn}>{escape(name)}</text>')
        svg.append(f'<text x="{cx:.1f}" y="{cy + 0.95 * font:.1f}" font-size="{0.85 * font:.1f}" '
                   f'text-anchor="middle" fill="#5e5230"{turn}>{escape(size)}</text>')

    # reserved M7 bands
    for box in bands:
        svg.append(rect(box, fill=BAND_FILL, fill_opacity="0.28", stroke=BAND_FILL, stroke_width="0.6"))

    # spare groups, a square at each group's centre
    groups = {}
    for inst in block.getInsts():
        match = re.match(r"spare_(g\d+)_", inst.getName())
        if match:
            groups.setdefault(match.group(1), []).append(inst.getBBox())
    half = SPARE_MARK_UM * dbu / 2
    for boxes in groups.values():
        x = (min(b.xMin() for b in boxes) + max(b.xMax() for b in boxes)) / 2
        y = (min(b.yMin() for b in boxes) + max(b.yMax() for b in boxes)) / 2
        svg.append(rect(odb.Rect(int(x - half), int(y - half), int(x + half), int(y + half)),
                        fill=SPARE_FILL, stroke="#ffffff", stroke_width="0.5"))

    # outlines
    svg.append(rect(core, fill="none", stroke="#606060", stroke_width="0.6", stroke_dasharray="3 2"))
    svg.append(rect(die, fill="none", stroke="#000000", stroke_width="1"))

    # pins, one tick each outside its edge
    for index, color in enumerate(interface[2] for interface in INTERFACES):
        path = []
        for _, box in (pin for pin in pins if pin[0] == index):
            side = side_of(box, die)
            if side in ("north", "south"):
                x = x_of((box.xMin() + box.xMax()) / 2)
                y = y_of(die.yMin()) if side == "south" else y_of(die.yMax())
                path.append(f"M{x:.1f} {y:.1f}v{TICK_PX if side == 'south' else -TICK_PX}")
            else:
                y = y_of((box.yMin() + box.yMax()) / 2)
                x = x_of(die.xMin()) if side == "west" else x_of(die.xMax())
                path.append(f"M{x:.1f} {y:.1f}h{-TICK_PX if side == 'west' else TICK_PX}")
        if path:
            svg.append(f'<path d="{"".join(path)}" stroke="{color}" stroke-width="0.9" fill="none"/>')

    # legend
    ruler = 10 * dbu * scale
    entries = [
        (f'<rect width="14" height="9" fill="{MACRO_FILL}" stroke="{MACRO_EDGE}" stroke-width="0.8"/>',
         "SRAM macro"),
        (f'<rect width="14" height="9" fill="{BAND_FILL}" fill-opacity="0.28" stroke="{BAND_FILL}" '
         'stroke-width="0.6"/>', f"reserved {BAND_LAYER} band"),
        ("".join(f'<rect x="{3 * k}" width="3" height="9" fill="{shade(level)}"/>'
                 for k, level in enumerate(range(0, SHADES, 2))),
         f"cell density ({BIN_UM:g} um bins)"),
        (f'<path d="M0 4.5h{ruler:.1f}M0 1v7M{ruler:.1f} 1v7" stroke="#000000" stroke-width="0.8"/>', "10 um"),
    ]
    if groups:
        entries.insert(2, (f'<rect x="3" width="8" height="8" fill="{SPARE_FILL}"/>', "spare cell group"))
    pin_entries = [(f'<path d="M3 0v9M7 0v9M11 0v9" stroke="{color}" stroke-width="1.2"/>', label)
                   for label, _, color in INTERFACES]
    for column, group in enumerate((entries, pin_entries)):
        for line, (mark, label) in enumerate(group):
            x = MARGIN_PX + column * 190
            y = top + line * 15
            svg.append(f'<g transform="translate({x:.1f} {y:.1f})">{mark}'
                       f'<text x="30" y="8.5" font-size="10" fill="#202020">{label}</text></g>')
    svg.append("</svg>")
    return "\n".join(svg) + "\n", len(macros), len(bands), len(pins), cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if not os.path.isfile(args.db):
        print(f"FAIL layout overview: no database {args.db}")
        return 1
    db = odb.dbDatabase.create()
    if odb.read_db(db, args.db) is None or db.getChip() is None or db.getChip().getBlock() is None:
        print(f"FAIL layout overview: cannot read {args.db}")
        return 1
    block = db.getChip().getBlock()
    try:
        text, macros, bands, pins, cells = draw(block, block.getDbUnitsPerMicron())
    except OverviewError as error:
        print(f"FAIL layout overview: {error}")
        return 1
    with open(args.out, "w") as out:
        out.write(text)
    print(f"PASS layout overview: {macros} macros, {bands} {BAND_LAYER} bands, {pins} pins and "
          f"{cells} cells drawn to {args.out} ({len(text.encode())} bytes)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
