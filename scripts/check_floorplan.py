import argparse
import math
import os
import re
import sys

import odb

UTILIZATION = (50.0, 54.0)
ASPECT = (1.5, 1.7)
PIN_CHANNEL = (16.0, 20.0)
SHORT_ROW_UM = 14.0
PIN_LAYERS = {"M4", "M5"}
SIGNAL_TOP = "M7"
POWER_LAYERS = {"M8", "M9"}
SCAN_CHAINS = 16
REG_CHAIN = 15
CHAIN_BALANCE = 1.01
RAM = "fakeram_256x128"
TABLE = "fakeram7_256x32"
NORTH_ORIENTS = {"R0", "MY"}
SOUTH_ORIENTS = {"MX", "R180"}
SPARE_PITCH_UM = 25.0
CHANNEL_GROUPS = 3
# a group lies within this distance of its grid point, Manhattan, from its cells' centre
SPARE_PLACE_UM = 2.0
SPARE_MIX = {"INVx1": 1, "INVx2": 1, "BUFx2": 1, "BUFx4": 1, "NAND2x1": 1, "NOR2x1": 1, "AND2x2": 1,
             "OR2x2": 1, "AOI21x1": 1, "OAI21x1": 1, "AO22x1": 1, "XOR2x2": 1, "SDFHx1": 2,
             "TIELOx1": 1, "TIEHIx1": 1}
SPARE_REG_GROUPS = 2
SPARE_REG_FLOPS = 2
# orientations that put a fakeram's pin edge on its east side
PINS_EAST = {"MY", "R180"}

failures = []


def report(ok, item, message):
    print(f"{'PASS' if ok else 'FAIL'} {item}: {message}")
    if not ok:
        failures.append(item)


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if not match:
            continue
        name, value = match.groups()
        expression = re.fullmatch(r"\[expr\s*\{([0-9.+\-*/() ]+)\}\]", value)
        if expression:
            settings[name] = eval(expression.group(1), {"__builtins__": {}})
        else:
            settings[name] = value.strip("{}")
    return settings


def netlist_area(path, masters):
    """Cell and macro area of a structural netlist, descending into its own modules."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*[(#;].*?\bendmodule\b", text, re.S):
        body = match.group(0)
        cells = re.findall(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(",
                           body, re.M | re.S)
        modules[match.group(1)] = [master for master, _ in cells]
    if "ssa" not in modules:
        raise RuntimeError(f"no module ssa in {path}")

    def area(module, depth=0):
        if depth > 50:
            raise RuntimeError("module recursion in netlist")
        total = 0.0
        for master in modules[module]:
            if master in masters:
                total += masters[master]
            elif master in modules:
                total += area(master, depth + 1)
            elif master not in ("module", "input", "output", "inout", "wire", "assign", "reg"):
                raise RuntimeError(f"cell {master} of module {module} is neither a library cell nor a module")
        return total

    return area("ssa")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--flow", required=True)
    parser.add_argument("--spares-used", help="spare cells that a metal change connects, one name a line")
    args = parser.parse_args()

    for path in (args.db, args.netlist, args.settings):
        if not os.path.isfile(path):
            raise RuntimeError(f"missing input {path}")
    settings = read_settings(args.settings)

    db = odb.dbDatabase.create()
    odb.read_db(db, args.db)
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()

    def um(value):
        return value / dbu

    core = block.getCoreArea()
    die = block.getDieArea()
    core_width = um(core.dx())
    core_height = um(core.dy())

    masters = {}
    for library in db.getLibs():
        for master in library.getMasters():
            masters[master.getName()] = um(master.getWidth()) * um(master.getHeight())

    # starting utilization and aspect ratio
    synthesized = netlist_area(args.netlist, masters)
    utilization = 100.0 * synthesized / (core_width * core_height)
    report(UTILIZATION[0] <= utilization <= UTILIZATION[1], "utilization",
           f"synthesized area {synthesized:.1f} um2 in a core of {core_width:.3f} x {core_height:.3f} um "
           f"gives {utilization:.1f}% (target 52 +/- 2)")
    aspect = core_height / core_width
    report(ASPECT[0] <= aspect <= ASPECT[1], "aspect", f"core height over width {aspect:.3f} (target 1.6 +/- 0.1)")
    setting_ok = abs(float(settings.get("core_utilization", 0)) - 0.52) < 1e-6 and \
        abs(float(settings.get("core_aspect", 0)) - 1.6) < 1e-6
    report(setting_ok, "outline settings",
           f"core_utilization {settings.get('core_utilization')}, core_aspect {settings.get('core_aspect')}")

    # frozen outline
    outline = settings.get("core_outline", "").split()
    margin = float(settings.get("core_margin", "nan"))
    if len(outline) != 2:
        report(False, "frozen outline", "settings give no core_outline")
    else:
        frozen_width, frozen_height = (float(value) for value in outline)
        die_width = um(die.dx())
        die_height = um(die.dy())
        outline_ok = abs(core_width - frozen_width) < 1e-3 and abs(core_height - frozen_height) < 1e-3 \
            and abs(die_width - frozen_width - 2 * margin) < 1e-3 and abs(die_height - frozen_height - 2 * margin) < 1e-3 \
            and abs(um(core.xMin()) - margin) < 1e-3 and abs(um(core.yMin()) - margin) < 1e-3
        report(outline_ok, "frozen outline",
               f"core {core_width:.3f} x {core_height:.3f} um, die {die_width:.3f} x {die_height:.3f} um "
               f"(frozen core {frozen_width:.3f} x {frozen_height:.3f} um, margin {margin:.3f} um)")

    # macros
    insts = list(block.getInsts())
    rams = [inst for inst in insts if inst.getMaster().getName() == RAM]
    tables = [inst for inst in insts if inst.getMaster().getName() == TABLE]
    report(len(rams) == 12 and len(tables) == 1, "macro count",
           f"{len(rams)} {RAM} and {len(tables)} {TABLE}")
    if len(rams) != 12 or len(tables) != 1:
        raise RuntimeError("macro count is wrong, no further macro checks")
    middle = (core.yMin() + core.yMax()) / 2
    north = sorted([r for r in rams if r.getBBox().yMin() > middle], key=lambda r: r.getBBox().xMin())
    south = sorted([r for r in rams if r.getBBox().yMin() <= middle], key=lambda r: r.getBBox().xMin())
    report(len(north) == 6 and len(south) == 6, "macro rows", f"{len(north)} north, {len(south)} south")

    for row_name, row, allowed, edge in (("north", north, NORTH_ORIENTS, core.yMax()),
                                         ("south", south, SOUTH_ORIENTS, core.yMin())):
        orients = [str(r.getOrient()) for r in row]
        report(all(o in allowed for o in orients), f"orientation {row_name}",
               f"{' '.join(orients)} (allowed {' '.join(sorted(allowed))})")
        distance = max(abs((r.getBBox().yMax() if row_name == "north" else r.getBBox().yMin()) - edge) for r in row)
        report(um(distance) <= 0.5, f"edge {row_name}", f"macros lie within {um(distance):.3f} um of the core edge")
        facing = []
        for left, right in zip(row[0::2], row[1::2]):
            channel = um(right.getBBox().xMin() - left.getBBox().xMax())
            faces = str(left.getOrient()) in PINS_EAST and str(right.getOrient()) not in PINS_EAST
            facing.append(faces and PIN_CHANNEL[0] <= channel <= PIN_CHANNEL[1])
            report(faces and PIN_CHANNEL[0] <= channel <= PIN_CHANNEL[1], f"pin channel {row_name}",
                   f"{left.getName()} {left.getOrient()} and {right.getName()} {right.getOrient()}, "
                   f"channel {channel:.3f} um (pins must face, {PIN_CHANNEL[0]:.0f} to {PIN_CHANNEL[1]:.0f} um)")

    table = tables[0]
    box = table.getBBox()
    in_band = box.yMin() >= max(r.getBBox().yMax() for r in south) and \
        box.yMax() <= min(r.getBBox().yMin() for r in north)
    east = box.xMin() > core.xMin() + 0.75 * core.dx()
    report(in_band and east, "table", f"{table.getName()} at {um(box.xMin()):.3f} {um(box.yMin()):.3f}, "
           f"in the logic band near the east edge")

    # keep-outs: halos, no cell or row inside them, blocked gaps between pair backs
    halo_setting = float(settings.get("macro_halo", 0))
    cells = [inst for inst in insts if not inst.getMaster().isBlock()]
    for macro in rams + tables:
        halo = macro.getHalo()
        box = macro.getBBox()
        if halo is None:
            report(False, "halo", f"{macro.getName()} has no halo")
            continue
        keep = odb.Rect(box.xMin() - halo.xMin(), box.yMin() - halo.yMin(),
                        box.xMax() + halo.xMax(), box.yMax() + halo.yMax())
        size_ok = min(halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) >= round(halo_setting * dbu)
        intruders = [c.getName() for c in cells if c.isPlaced()
                     and c.getBBox().xMax() > keep.xMin() and c.getBBox().xMin() < keep.xMax()
                     and c.getBBox().yMax() > keep.yMin() and c.getBBox().yMin() < keep.yMax()]
        rows = [r for r in block.getRows() if r.getBBox().xMax() > keep.xMin() and r.getBBox().xMin() < keep.xMax()
                and r.getBBox().yMax() > keep.yMin() and r.getBBox().yMin() < keep.yMax()]
        report(size_ok and not intruders and not rows, "keep-out",
               f"{macro.getName()} halo {um(halo.xMin()):.2f} um, {len(intruders)} cells and {len(rows)} rows inside"
               + (f" (first {intruders[0]})" if intruders else ""))
    blockages = [b.getBBox() for b in block.getBlockages() if not b.isSoft()]
    for row in (north, south):
        for west, east_macro in zip(row[1:-1:2], row[2::2]):
            gap = odb.Rect(west.getBBox().xMax(), west.getBBox().yMin(), east_macro.getBBox().xMin(),
                           west.getBBox().yMax())
            covered = gap.dx() == 0 or any(b.xMin() <= gap.xMin() and b.xMax() >= gap.xMax() and
                                           b.yMin() <= gap.yMin() and b.yMax() >= gap.yMax() for b in blockages)
            report(covered, "back gap", f"{west.getName()} to {east_macro.getName()}, {um(gap.dx()):.3f} um, "
                   f"{'under a placement blockage' if covered else 'not blocked'}")
    short_rows = [r for r in block.getRows() if um(r.getBBox().dx()) < SHORT_ROW_UM]
    report(not short_rows, "short rows", f"{len(short_rows)} rows under {SHORT_ROW_UM:.0f} um")

    # pins by side
    logic_low = max(r.getBBox().yMax() for r in south)
    logic_high = min(r.getBBox().yMin() for r in north)
    m7 = tech.findLayer("M7")
    bands = sorted([o.getBBox() for o in block.getObstructions() if o.getBBox().getTechLayer() == m7],
                   key=lambda b: b.xMin())
    wrong = []
    count = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        if name.startswith("fig_"):
            side = "west"
        elif name.startswith("shot_"):
            side = "east"
        else:
            side = "south"
        boxes = [b for pin in bterm.getBPins() for b in pin.getBoxes()]
        if not boxes:
            wrong.append(f"{name} unplaced")
            continue
        count += 1
        for b in boxes:
            layer = b.getTechLayer().getName()
            at = {"west": b.xMin() == die.xMin(), "east": b.xMax() == die.xMax(),
                  "south": b.yMin() == die.yMin()}[side]
            if side in ("west", "east"):
                at = at and b.yMin() >= logic_low and b.yMax() <= logic_high
            else:
                at = at and not any(b.xMax() > band.xMin() and b.xMin() < band.xMax() for band in bands)
            if not at or layer not in PIN_LAYERS:
                wrong.append(f"{name} on {layer} at {um(b.xMin()):.3f} {um(b.yMin()):.3f}")
    report(not wrong, "pin sides", f"{count} signal pins, {len(wrong)} off their edge, layer or span"
           + (f" (first: {wrong[0]})" if wrong else ""))
    try:
        check_pin_plan(block, tech, os.path.join(args.flow, "pin_plan.tcl"), south, logic_low, logic_high)
    except RuntimeError as error:
        report(False, "pin plan", str(error))

    # M7 reservation
    track_grid = block.findTrackGrid(m7)
    if track_grid is None:
        raise RuntimeError("no M7 track grid")
    tracks = sorted(track_grid.getGridX())
    half = m7.getWidth() // 2
    core_tracks = sum(1 for x in tracks if core.xMin() <= x <= core.xMax())
    needed = math.ceil(core_tracks * float(settings.get("m7_reserved_fraction", 0)) - 1e-9)
    needed = max(needed, math.ceil(core_tracks / 3))
    in_bands = [sum(1 for x in tracks if x - half >= b.xMin() and x + half <= b.xMax()) for b in bands]
    widths = sorted({b.xMax() - b.xMin() for b in bands})
    report(len(bands) == 6 and len(widths) == 1, "m7 band shape",
           f"{len(bands)} bands, widths {' '.join(f'{um(w):.3f}' for w in widths)} um")
    report(sum(in_bands) >= needed, "m7 band tracks",
           f"bands hold {' + '.join(map(str, in_bands))} = {sum(in_bands)} M7 tracks, one third of the "
           f"core's {core_tracks} is {needed}")
    for band in bands:
        over = [r for r in rams if r.getBBox().xMin() <= band.xMin() and band.xMax() <= r.getBBox().xMax()]
        full = band.yMin() <= core.yMin() and band.yMax() >= core.yMax()
        report(len(over) == 2 and full, "m7 band place",
               f"{um(band.xMin()):.3f} to {um(band.xMax()):.3f} um over {len(over)} macro bodies, "
               f"{'full' if full else 'partial'} height")
    intruding = []
    for net in block.getNets():
        for swire in net.getSWires():
            for b in swire.getWires():
                if b.isVia():
                    via = b.getBlockVia() or b.getTechVia()
                    layers = {via.getBottomLayer().getName(), via.getTopLayer().getName()}
                else:
                    layers = {b.getTechLayer().getName()}
                if "M7" in layers and any(b.xMax() > band.xMin() and b.xMin() < band.xMax() for band in bands):
                    intruding.append(f"{net.getName()} {'/'.join(sorted(layers))} at {um(b.xMin()):.3f}")
        wire = net.getWire()
        if wire is not None:
            for x_low, x_high, layer in wire_boxes(wire):
                if layer == "M7" and any(x_high > band.xMin() and x_low < band.xMax() for band in bands):
                    intruding.append(f"{net.getName()} M7 wire at {um(x_low):.3f}")
    report(not intruding, "m7 band clear", f"{len(intruding)} block shapes on M7 inside a band"
           + (f" (first: {intruding[0]})" if intruding else ""))

    # routing layers
    signal_top = str(settings.get("signal_layers", "")).split("-")[-1]
    clock_top = str(settings.get("clock_layers", "")).split("-")[-1]
    power = set(str(settings.get("power_layers", "")).split())
    report(signal_top == SIGNAL_TOP and clock_top == SIGNAL_TOP and power == POWER_LAYERS, "layer settings",
           f"signal {settings.get('signal_layers')}, clock {settings.get('clock_layers')}, "
           f"power {settings.get('power_layers')}")
    top_level = tech.findLayer(SIGNAL_TOP).getRoutingLevel()
    max_level = block.getMaxRoutingLayer()
    report(0 < max_level <= top_level, "routing layers", f"block top routing level {max_level} (M7 is {top_level})")
    misplaced = []
    for net in block.getNets():
        supply = net.getSigType() in ("POWER", "GROUND")
        for swire in net.getSWires():
            for b in swire.getWires():
                layer = None if b.isVia() else b.getTechLayer().getName()
                if layer in POWER_LAYERS and not supply:
                    misplaced.append(f"{net.getName()} on {layer}")
        if not supply and net.getWire() is not None:
            for _, _, layer in wire_boxes(net.getWire()):
                if tech.findLayer(layer).getRoutingLevel() > top_level:
                    misplaced.append(f"{net.getName()} on {layer}")
    loose = [inst.getName() for inst in insts for iterm in inst.getITerms()
             if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is None]
    report(not loose, "supply pins", f"{len(loose)} instance supply pins on no net"
           + (f" (first: {loose[0]})" if loose else ""))
    supply_pins = {b.getTechLayer().getName() for net in ("VDD", "VSS") if block.findNet(net)
                   for bterm in block.findNet(net).getBTerms() for pin in bterm.getBPins() for b in pin.getBoxes()}
    report(not misplaced and supply_pins == {"M9"}, "power layers",
           f"{len(misplaced)} signal shapes on M8 or M9, supply pins on {' '.join(sorted(supply_pins)) or 'nothing'}")

    # scan
    flops = [c for c in cells if re.match(r"(DFF|SDF)", c.getMaster().getName())]
    scan = [c for c in flops if c.getMaster().getName().startswith("SDF")]
    # flops with an asynchronous set or reset have no scan twin
    plain = [c for c in flops if re.match(r"DFF[HL]Q", c.getMaster().getName())]
    share = 100.0 * len(scan) / len(flops) if flops else 0.0
    if os.path.isfile(os.path.join(args.flow, "scan_swap.tcl")):
        report(flops and not plain, "scan share",
               f"{len(scan)} of {len(flops)} flops are scan flops ({share:.2f}%), "
               f"{len(plain)} without an asynchronous pin left unswapped")
    else:
        print(f"NOT JUDGED scan share: the flow has no scan_swap.tcl yet ({len(scan)} of {len(flops)} "
              f"flops are scan flops)")
    chains, clock_of = [], {}
    if os.path.isfile(os.path.join(args.flow, "scan_stitch.tcl")):
        chains, clock_of = check_chains(block, scan)
    else:
        print("NOT JUDGED scan chains: the flow has no scan_stitch.tcl yet")

    # spare cells
    if os.path.isfile(os.path.join(args.flow, "spare_cells.tcl")):
        keepouts = []
        for macro in rams + tables:
            halo = macro.getHalo()
            grow = halo.xMin() if halo is not None else 0
            box = macro.getBBox()
            keepouts.append((box.xMin() - grow, box.yMin() - grow, box.xMax() + grow, box.yMax() + grow))
        keepouts += [(b.xMin(), b.yMin(), b.xMax(), b.yMax()) for b in blockages]
        used = set()
        if args.spares_used:
            with open(args.spares_used) as names:
                used = {line.strip() for line in names if line.strip()}
        check_spares(block, core, north, south, keepouts, chains, clock_of, dbu, used)
    else:
        print("NOT JUDGED spare cells: the flow has no spare_cells.tcl")


def tcl_words(text):
    """Words and braced lists of a plain Tcl list, nested as lists."""
    stack = [[]]
    for token in re.findall(r"[{}]|[^\s{}]+", text):
        if token == "{":
            stack.append([])
        elif token == "}":
            if len(stack) == 1:
                raise RuntimeError(f"unbalanced braces in {text}")
            inner = stack.pop()
            stack[-1].append(inner)
        else:
            stack[-1].append(token)
    if len(stack) != 1:
        raise RuntimeError(f"unbalanced braces in {text}")
    return stack[0]


def check_pin_plan(block, tech, path, south, logic_low, logic_high):
    """Every signal pin where the floorplan's pin plan puts it, computed again from the plan's
    pitches and interface lists by the same rules."""
    if not os.path.isfile(path):
        report(False, "pin plan", f"no {path} to read the plan from")
        return
    wanted = ("side_pitch", "south_pitch", "west_run", "east_run", "test_run", "register_run")
    values = {}
    for line in open(path):
        match = re.match(r"set\s+(\w+)\s+(.+?)\s*$", line)
        if match and match.group(1) in wanted:
            values[match.group(1)] = tcl_words(match.group(2))
    missing = [name for name in wanted if name not in values]
    if missing:
        report(False, "pin plan", f"{path} sets no {', '.join(missing)}")
        return

    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    scalars = {}
    buses = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        match = re.fullmatch(r"(.+)\[(\d+)\]", bterm.getName())
        if match:
            buses.setdefault(match.group(1), {})[int(match.group(2))] = bterm
        else:
            scalars[bterm.getName()] = bterm

    def ports(names):
        found = []
        for name in names:
            if name in scalars:
                found.append(scalars.pop(name))
            elif name in buses:
                bits = buses.pop(name)
                if sorted(bits) != list(range(len(bits))):
                    raise RuntimeError(f"bus {name} has bits {min(bits)} to {max(bits)}, not 0 to {len(bits) - 1}")
                found += [bits[bit] for bit in range(len(bits))]
            else:
                raise RuntimeError(f"the pin plan names {name}, which is no port or is named twice")
        return found

    south = sorted(south, key=lambda ram: ram.getBBox().xMin())
    channels = [left.getBBox().xMax() + right.getBBox().xMin() for left, right in zip(south[0::2], south[1::2])]
    runs = [("west", "M4", logic_low + logic_high, values["side_pitch"][0], values["west_run"][0]),
            ("east", "M4", logic_low + logic_high, values["side_pitch"][0], values["east_run"][0]),
            ("south", "M5", channels[1], values["south_pitch"][0], values["test_run"][0]),
            ("south", "M5", channels[2], values["south_pitch"][0], values["register_run"][0])]
    planned = {}
    summary = []
    for edge, layer_name, centre2, pitch, interfaces in runs:
        layer = tech.findLayer(layer_name)
        grid = block.findTrackGrid(layer)
        origin, _, step = grid.getGridPatternX(0) if edge == "south" else grid.getGridPatternY(0)
        step_pitch = round(float(pitch) * dbu)
        run = []
        slot = 0
        for names in interfaces:
            for bterm in ports(names):
                run.append((bterm, slot))
                slot += 1
            slot += 1
        span = (run[-1][1] - run[0][1]) * step_pitch
        start = origin + (centre2 - span - 2 * origin + step) // (2 * step) * step
        half = layer.getWidth() // 2
        depth = math.ceil(layer.getArea() * dbu * dbu / layer.getWidth())
        for bterm, slot in run:
            at = start + slot * step_pitch
            box = {"west": (die.xMin(), at - half, die.xMin() + depth, at + half),
                   "east": (die.xMax() - depth, at - half, die.xMax(), at + half),
                   "south": (at - half, die.yMin(), at + half, die.yMin() + depth)}[edge]
            planned[bterm.getName()] = (layer_name, box)
        summary.append(f"{edge} {len(run)} at {float(pitch):.3f} um from {start / dbu:.3f} to {(start + span) / dbu:.3f}")
    unplanned = list(scalars) + list(buses)

    def centre(box):
        return f"{(box[0] + box[2]) / 2 / dbu:.3f} {(box[1] + box[3]) / 2 / dbu:.3f}"

    off = []
    for name, (layer_name, box) in planned.items():
        shapes = [(b.getTechLayer().getName(), (b.xMin(), b.yMin(), b.xMax(), b.yMax()))
                  for pin in block.findBTerm(name).getBPins() for b in pin.getBoxes()]
        if shapes != [(layer_name, box)]:
            where = " ".join(f"{layer} at {centre(shape)}" for layer, shape in shapes) or "nowhere"
            off.append(f"{name} on {where}, planned {layer_name} at {centre(box)}")
    report(not off and not unplanned, "pin plan",
           f"{len(planned)} pins planned ({'; '.join(summary)}), {len(off)} off their planned place"
           + (f", {len(unplanned)} ports outside the plan (first: {unplanned[0]})" if unplanned else "")
           + (f" (first: {'; '.join(off[:2])})" if off else ""))


def wire_boxes(wire):
    """x extent and layer of each segment, via and patch of a routed net."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    boxes = []
    layer = None
    last_x = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            last_x = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            x = decoder.getPoint()[0]
            low, high = (x, x) if last_x is None else (min(x, last_x), max(x, last_x))
            half = layer.getWidth() // 2
            boxes.append((low - half, high + half, layer.getName()))
            last_x = x
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
            for via_box in via.getBoxes():
                via_layer = via_box.getTechLayer()
                if via_layer is not None and via_layer.getType() == "ROUTING" and last_x is not None:
                    boxes.append((last_x + via_box.xMin(), last_x + via_box.xMax(), via_layer.getName()))
            layer = via.getTopLayer() if via.getBottomLayer() == layer else via.getBottomLayer()
        elif opcode == odb.dbWireDecoder.RECT and last_x is not None:
            # The decoder's patch offsets can't be read from Python. A patch lies within one
            # pitch of its point, so that span stands for it.
            pitch = layer.getPitch()
            boxes.append((last_x - pitch, last_x + pitch, layer.getName()))
    return boxes


BUFFERS = re.compile(r"(BUF|INV|HB|DLL)")


def port_cones(block, depth=4):
    """Nets within a few gates ahead of a scan output port, where chains end through gating.
    Buffers are not counted, because repair can put a row of them on a long port net."""
    cone = set()
    for bterm in block.getBTerms():
        if not bterm.getName().startswith("scan_out") or bterm.getNet() is None:
            continue
        waiting = [(bterm.getNet(), 0)]
        while waiting:
            net, gates = waiting.pop()
            if net.getId() in cone:
                continue
            cone.add(net.getId())
            for iterm in net.getITerms():
                inst = iterm.getInst()
                name = inst.getMaster().getName()
                if not iterm.isOutputSignal() or name.startswith(("SDF", "DFF")):
                    continue
                step = 0 if BUFFERS.match(name) else 1
                if gates + step >= depth:
                    continue
                waiting += [(i.getNet(), gates + step) for i in inst.getITerms() if i.isInputSignal() and i.getNet()]
    return cone


def follow(start, cone):
    """Scan inputs and scan output ports reachable from a net through buffers and lockups,
    or through any gate on the way to a scan output."""
    found = []
    seen = set()
    stack = [start]
    while stack:
        net = stack.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            name = inst.getMaster().getName()
            if iterm.getMTerm().getName() == "SI" and name.startswith("SDF"):
                found.append(inst)
            elif not name.startswith(("SDF", "DFF")) and not inst.getMaster().isBlock():
                for out in inst.getITerms():
                    if out.isOutputSignal() and out.getNet() is not None and \
                            (BUFFERS.match(name) or out.getNet().getId() in cone):
                        stack.append(out.getNet())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                found.append(bterm)
    return found


def check_chains(block, scan):
    chains = []
    on_chain = set()
    problems = []
    cone = port_cones(block)
    for index in range(SCAN_CHAINS):
        bterm = block.findBTerm(f"scan_in[{index}]")
        if bterm is None:
            problems.append(f"no port scan_in[{index}]")
            continue
        members = []
        net = bterm.getNet()
        ends = None
        for _ in range(len(scan) + 1):
            nexts = follow(net, cone)
            flops = [n for n in nexts if isinstance(n, odb.dbInst)]
            ports = [n for n in nexts if isinstance(n, odb.dbBTerm)]
            if len(flops) == 1:
                flop = flops[0]
                if flop.getId() in on_chain:
                    problems.append(f"{flop.getName()} on two chains")
                    break
                on_chain.add(flop.getId())
                members.append(flop)
                net = next(i.getNet() for i in flop.getITerms() if i.isOutputSignal())
                continue
            if not flops and len(ports) == 1:
                ends = ports[0].getName()
            else:
                problems.append(f"chain from scan_in[{index}] forks or stops after {len(members)} flops")
            break
        chains.append((index, members, ends))
    unchained = len(scan) - len(on_chain)
    lengths = [len(members) for _, members, _ in chains]
    report(not problems and unchained == 0 and all(end for _, _, end in chains), "scan chains",
           f"{len(chains)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, "
           f"{unchained} scan flops on no chain" + (f" (first: {problems[0]})" if problems else ""))
    clock_of = check_chain_clocks(block, scan, chains)
    return chains, clock_of


def clock_source(net):
    """Input port that clocks a net, through buffers, inverters and clock gates, or None."""
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            source = inst.findITerm("CLK")
        elif re.match(r"(BUF|INV|HB)", master):
            source = inst.findITerm("A")
        else:
            return None
        net = source.getNet() if source is not None else None
    return None


def check_chain_clocks(block, scan, chains):
    clock_of = {}
    untraced = []
    by_net = {}
    for flop in scan:
        pin = flop.findITerm("CLK")
        net = pin.getNet() if pin is not None else None
        if net is None:
            untraced.append(f"{flop.getName()} has no clock net")
            continue
        if net.getId() not in by_net:
            by_net[net.getId()] = clock_source(net)
        clock = by_net[net.getId()]
        if clock not in ("clk_core", "clk_reg"):
            untraced.append(f"{flop.getName()} clocked from {clock or 'no input port'}")
            continue
        clock_of[flop.getId()] = clock

    # A chain that was not traced to its port fails here too, because its length and members are unknown.
    traced = {index: members for index, members, end in chains if end}
    missing = [index for index in range(SCAN_CHAINS) if index not in traced]
    strays = []
    for index, members in sorted(traced.items()):
        wanted = "clk_reg" if index == REG_CHAIN else "clk_core"
        strays += [f"{flop.getName()} ({clock_of[flop.getId()]}) on chain {index}"
                   for flop in members if clock_of.get(flop.getId(), wanted) != wanted]
    core_lengths = [len(traced[index]) for index in range(SCAN_CHAINS) if index != REG_CHAIN and index in traced]
    reg_flops = sum(1 for clock in clock_of.values() if clock == "clk_reg")
    reg_length = len(traced.get(REG_CHAIN, []))
    shortest = min(core_lengths, default=0)
    longest = max(core_lengths, default=0)
    ratio = longest / shortest if shortest else math.inf
    ok = not untraced and not missing and not strays and ratio <= CHAIN_BALANCE and reg_length == reg_flops
    first = (untraced + strays)[:1]
    if missing:
        first.append(f"chains {' '.join(map(str, missing))} not traced to a port")
    report(ok, "scan chain clocks",
           f"clk_core chains of {shortest} to {longest} flops (ratio {ratio:.4f}, limit {CHAIN_BALANCE:.2f}), "
           f"clk_reg chain {REG_CHAIN} of {reg_length} flops with {reg_flops} clk_reg scan flops in the block, "
           f"{len(strays)} flops on a chain of the other clock, {len(untraced)} scan flops with no traceable clock"
           + (f" (first: {'; '.join(first)})" if first else ""))
    return clock_of


def spare_plan(core, north, south, keepouts, dbu):
    """Grid points of the spare groups, from the pitch, the logic band and the pin channels."""
    pitch = SPARE_PITCH_UM * dbu
    band_low = max(r.getBBox().yMax() for r in south)
    band_high = min(r.getBBox().yMin() for r in north)
    columns = math.ceil(core.dx() / pitch)
    rows = math.ceil((band_high - band_low) / pitch)
    points = []
    for row in range(rows):
        for column in range(columns):
            points.append((core.xMin() + (core.dx() - (columns - 1) * pitch) / 2 + column * pitch,
                           band_low + (band_high - band_low - (rows - 1) * pitch) / 2 + row * pitch))
    for row in (south, north):
        for west, east in zip(row[0::2], row[1::2]):
            x = (west.getBBox().xMax() + east.getBBox().xMin()) / 2
            low = max(west.getBBox().yMin(), core.yMin())
            high = min(west.getBBox().yMax(), core.yMax())
            points += [(x, low + (2 * index + 1) * (high - low) / (2 * CHANNEL_GROUPS))
                       for index in range(CHANNEL_GROUPS)]
    half_width, half_height = 3.0 * dbu, 0.6 * dbu
    kept = [(x, y) for x, y in points
            if not any(x - half_width < k[2] and x + half_width > k[0] and y - half_height < k[3]
                       and y + half_height > k[1] for k in keepouts)]
    return kept, len(points) - len(kept)


def scan_loads(net):
    """Loads of a flop output, through the buffers that hold repair puts on shift steps."""
    loads = []
    waiting = [net]
    while waiting:
        net = waiting.pop()
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            output = inst.findITerm("Y")
            if re.match(r"(BUF|HB)", inst.getMaster().getName()) and output is not None and output.getNet() is not None:
                waiting.append(output.getNet())
            else:
                loads.append(iterm)
    return loads


def check_spares(block, core, north, south, keepouts, chains, clock_of, dbu, used):
    plan, dropped = spare_plan(core, north, south, keepouts, dbu)
    groups = {}
    for inst in block.getInsts():
        match = re.match(r"spare_(g\d+)_(\w+)$", inst.getName())
        if match:
            groups.setdefault(match.group(1), []).append(inst)
    spares = [inst for members in groups.values() for inst in members]
    placed = sum(1 for inst in block.getInsts() if not inst.getMaster().isBlock()
                 and inst.getMaster().getType() != "CORE_WELLTAP" and not inst.getMaster().getName().startswith("FILLER")
                 and not inst.getMaster().getName().startswith("DECAP"))

    # places
    centres = {}
    for name, members in groups.items():
        boxes = [inst.getBBox() for inst in members]
        centres[name] = ((min(b.xMin() for b in boxes) + max(b.xMax() for b in boxes)) / 2,
                         (min(b.yMin() for b in boxes) + max(b.yMax() for b in boxes)) / 2)
    unmatched = list(plan)
    off = []
    for name, (x, y) in sorted(centres.items()):
        near = [point for point in unmatched if abs(point[0] - x) + abs(point[1] - y) <= SPARE_PLACE_UM * dbu]
        if near:
            unmatched.remove(near[0])
        else:
            off.append(f"{name} at {x / dbu:.3f} {y / dbu:.3f}")
    unfixed = [inst.getName() for inst in spares if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "FIXED")]
    report(not off and not unmatched and not unfixed, "spare places",
           f"{len(groups)} groups for {len(plan)} grid points ({dropped} dropped on macros or blockages), "
           f"{len(off)} groups off the grid, {len(unmatched)} points without a group, {len(unfixed)} cells not fixed"
           + (f" (first: {(off + [f'point {p[0] / dbu:.3f} {p[1] / dbu:.3f}' for p in unmatched] + unfixed)[0]})"
              if off or unmatched or unfixed else ""))

    # mix
    wrong_mix = []
    reg_groups = 0
    for name, members in sorted(groups.items()):
        counts = {}
        for inst in members:
            cell = inst.getMaster().getName().split("_ASAP7")[0]
            counts[cell] = counts.get(cell, 0) + 1
        reg_flops = [inst for inst in members if inst.getName().startswith(f"spare_{name}_regflop")]
        wanted = dict(SPARE_MIX)
        if reg_flops:
            reg_groups += 1
            wanted["SDFHx1"] += SPARE_REG_FLOPS
        if counts != wanted:
            wrong_mix.append(f"{name} holds {' '.join(f'{k}:{v}' for k, v in sorted(counts.items()))}")
    report(not wrong_mix and reg_groups == SPARE_REG_GROUPS, "spare mix",
           f"{len(spares)} spare cells ({100.0 * len(spares) / placed:.2f}% of {placed} placed cells), "
           f"{len(wrong_mix)} groups off the mix, {reg_groups} groups with clk_reg flops"
           + (f" (first: {wrong_mix[0]})" if wrong_mix else ""))

    # ties and loose outputs
    untied = []
    connected = []
    on_chain = {flop.getId(): index for index, members, end in chains for flop in members}
    enable = block.findBTerm("scan_en").getNet()
    missing = sorted(used - {inst.getName() for inst in spares})
    for name, members in sorted(groups.items()):
        ties = {inst.getId() for inst in members if inst.getMaster().getName().startswith("TIE")}
        for inst in members:
            if inst.getName() in used:
                continue
            cell = inst.getMaster().getName()
            flop = cell.startswith("SDF")
            for iterm in inst.getITerms():
                if iterm.getSigType() in ("POWER", "GROUND"):
                    continue
                pin = iterm.getMTerm().getName()
                net = iterm.getNet()
                if iterm.isInputSignal():
                    if flop and pin in ("CLK", "SI"):
                        continue
                    if flop and pin == "SE":
                        source = net
                        while source is not None and not source.getBTerms():
                            drivers = [i for i in source.getITerms() if i.isOutputSignal()]
                            source = drivers[0].getInst().findITerm("A").getNet() if len(drivers) == 1 \
                                and re.match(r"(BUF|HB)", drivers[0].getInst().getMaster().getName()) else None
                        if source is None or source.getId() != enable.getId():
                            untied.append(f"{inst.getName()}/SE")
                        continue
                    drivers = [i for i in net.getITerms() if i.isOutputSignal()] if net is not None else []
                    if len(drivers) != 1 or drivers[0].getInst().getId() not in ties:
                        untied.append(f"{inst.getName()}/{pin}")
                elif iterm.isOutputSignal() and net is not None:
                    loads = [i for i in net.getITerms() if i.getInst().getId() != inst.getId()]
                    if cell.startswith("TIE"):
                        stray = [i for i in loads if i.getInst().getId() not in {m.getId() for m in members}]
                    elif flop:
                        stray = [i for i in scan_loads(net) if i.getMTerm().getName() != "SI"
                                 and not i.getInst().getName().startswith("scan_out_gate_")]
                    else:
                        stray = loads
                    if stray or (net.getBTerms() and not flop):
                        connected.append(f"{inst.getName()}/{pin}")
    report(not untied and not connected and not missing, "spare connections",
           f"{len(untied)} spare inputs not tied to their group's tie cell, {len(connected)} spare outputs "
           f"driving logic, {len(used)} cells in use by a metal change"
           + (f", {len(missing)} of them not spare cells" if missing else "")
           + (f" (first: {(untied + connected + missing)[0]})" if untied or connected or missing else ""))

    # flops on the chains of their clocks
    stray_flops = []
    for name, members in sorted(groups.items()):
        for inst in members:
            if not inst.getMaster().getName().startswith("SDF"):
                continue
            wanted = "clk_reg" if inst.getName().startswith(f"spare_{name}_regflop") else "clk_core"
            chain = on_chain.get(inst.getId())
            if chain is None or clock_of.get(inst.getId()) != wanted or (chain == REG_CHAIN) != (wanted == "clk_reg"):
                stray_flops.append(f"{inst.getName()} ({clock_of.get(inst.getId(), 'no clock')}, "
                                   f"chain {chain})")
    spare_flops = sum(1 for inst in spares if inst.getMaster().getName().startswith("SDF"))
    report(not stray_flops and spare_flops, "spare flops",
           f"{spare_flops} spare flops, {len(stray_flops)} off their clock's chain"
           + (f" (first: {stray_flops[0]})" if stray_flops else ""))


if __name__ == "__main__":
    try:
        main()
        status = 1 if failures else 0
        print(f"floorplan check failed: {', '.join(dict.fromkeys(failures))}" if failures else
              "floorplan check passed")
    except Exception as error:
        print(f"FAIL check: {error}")
        status = 1
    sys.stdout.flush()
    os._exit(status)
