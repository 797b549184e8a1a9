import argparse
import mmap
import os
import re
import sys

import odb

CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")
BANDS = 6
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "M9"
BAND_LAYER = "M7"

failures = []


def report(ok, item, message):
    print(f"{'PASS' if ok else 'FAIL'} {item}: {message}")
    if not ok:
        failures.append(item)


def first(items):
    return f" (first: {items[0]})" if items else ""


def design_ports(block):
    """Bit names and directions of the signal ports."""
    ports = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        ports[bterm.getName()] = bterm.getIoType().lower()
    return ports


def read_lef(path, dbu):
    """Pins and obstructions of the one macro in an abstract, in database units."""
    macro = None
    size = None
    pins = {}
    obstructions = []
    unparsed = []
    section = None
    pin = None
    layer = None

    def units(value):
        return round(float(value) * dbu)

    for number, raw in enumerate(open(path), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        keyword = words[0]
        if section is None:
            if keyword == "MACRO":
                if macro is not None:
                    unparsed.append(f"line {number}: a second macro {words[1]}")
                macro = words[1]
                section = "macro"
            elif keyword not in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "END"):
                unparsed.append(f"line {number}: {line}")
        elif section == "macro":
            if keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
                size = (units(words[1]), units(words[3]))
            elif keyword == "PIN":
                pin = {"use": None, "direction": None, "shapes": []}
                pins[words[1]] = pin
                section = "pin"
            elif keyword == "OBS":
                section = "obs"
            elif keyword == "END" and words[1:] == [macro]:
                section = None
            elif keyword not in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE"):
                unparsed.append(f"line {number}: {line}")
        elif section in ("pin", "obs"):
            if keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT" and len(words) == 5:
                box = (layer, *[units(value) for value in words[1:]])
                (pin["shapes"] if section == "pin" else obstructions).append(box)
            elif section == "pin" and keyword == "USE":
                pin["use"] = words[1]
            elif section == "pin" and keyword == "DIRECTION":
                pin["direction"] = words[1].lower()
            elif section == "pin" and keyword == "END" and len(words) == 2 and words[1] in pins:
                section = "macro"
            elif section == "obs" and keyword == "END" and len(words) == 1:
                section = "macro"
            elif keyword not in ("PORT", "END", "SHAPE"):
                unparsed.append(f"line {number}: {line}")
    if section is not None:
        unparsed.append(f"macro {macro} is not closed")
    return macro, size, pins, obstructions, unparsed


LIBERTY_TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


def read_liberty(path):
    """The group tree of a Liberty file as (kind, arguments, attributes, children)."""
    text = open(path).read()
    tokens = []
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if match is None:
            if text[position:].strip():
                raise RuntimeError(f"unreadable Liberty near offset {position} of {path}")
            break
        position = match.end()
        if match.group(1) or match.group(4):
            continue
        tokens.append(match.group(2) or match.group(3) or match.group(5))

    index = 0

    def peek(offset=0):
        if index + offset >= len(tokens):
            raise RuntimeError(f"{path} ends inside a group")
        return tokens[index + offset]

    def take(expected=None):
        nonlocal index
        if index >= len(tokens):
            raise RuntimeError(f"{path} ends inside a group")
        token = tokens[index]
        if expected is not None and token != expected:
            raise RuntimeError(f"{path}: expected '{expected}', found '{token}'")
        index += 1
        return token

    def group_body():
        attributes = {}
        children = []
        while peek() != "}":
            name = take()
            if peek() == ":":
                take(":")
                value = take()
                while peek() not in (";", "}") and peek(1) != ":":
                    value += " " + take()
                if peek() == ";":
                    take(";")
                attributes[name] = value.strip('"')
            elif peek() == "(":
                take("(")
                arguments = []
                while peek() != ")":
                    token = take()
                    if token != ",":
                        arguments.append(token.strip('"'))
                take(")")
                if peek() == "{":
                    take("{")
                    child_attributes, grandchildren = group_body()
                    take("}")
                    children.append((name, arguments, child_attributes, grandchildren))
                else:
                    if peek() == ";":
                        take(";")
                    attributes.setdefault(name, arguments)
            else:
                raise RuntimeError(f"{path}: unexpected '{peek()}' after '{name}'")
        return attributes, children

    name = take()
    take("(")
    arguments = [take().strip('"')]
    take(")")
    take("{")
    attributes, children = group_body()
    take("}")
    if index != len(tokens):
        raise RuntimeError(f"{path}: text after the library group")
    return (name, arguments, attributes, children)


def liberty_pins(cell):
    """Pin name to (direction, clock-to-output delays) for the bits of a cell."""
    pins = {}

    def add(group):
        _, arguments, attributes, children = group
        delays = []
        for kind, _, timing, tables in children:
            if kind != "timing" or timing.get("timing_type") not in ("rising_edge", "falling_edge"):
                continue
            for table_kind, _, table, _ in tables:
                if table_kind in ("cell_rise", "cell_fall") and "values" in table:
                    delays += [float(v) for value in table["values"] for v in value.split(",") if v.strip()]
        pins[arguments[0]] = (attributes.get("direction"), delays)

    for group in cell[3]:
        if group[0] == "pin":
            add(group)
        elif group[0] == "bus":
            for child in group[3]:
                if child[0] == "pin":
                    add(child)
    return pins


def check_lef(path, block, bands, ports):
    dbu = block.getDbUnitsPerMicron()
    macro, size, pins, obstructions, unparsed = read_lef(path, dbu)
    report(not unparsed, "lef syntax", f"{len(unparsed)} statements not understood" + first(unparsed))
    die = block.getDieArea()
    report(macro == block.getName() and size == (die.dx(), die.dy()), "lef macro",
           f"macro {macro}, size {size[0] / dbu if size else '?'} by {size[1] / dbu if size else '?'} um "
           f"(die {die.dx() / dbu} by {die.dy() / dbu} um)")

    missing = sorted(set(ports) - set(pins))
    extra = sorted(set(pins) - set(ports) - set(SUPPLIES))
    wrong = [name for name in ports if name in pins and pins[name]["direction"] != ports[name]]
    unshaped = [name for name in ports if name in pins and not pins[name]["shapes"]]
    report(not missing and not extra and not wrong and not unshaped, "lef signal pins",
           f"{len(ports) - len(missing)} of {len(ports)} ports, {len(extra)} unknown, {len(wrong)} with the "
           f"wrong direction, {len(unshaped)} without a shape" + first(missing + extra + wrong + unshaped))
    for name, use in SUPPLIES.items():
        pin = pins.get(name)
        layers = sorted({shape[0] for shape in pin["shapes"]}) if pin else []
        report(pin is not None and pin["use"] == use and layers == [SUPPLY_LAYER], f"lef {name}",
               f"use {pin['use'] if pin else 'none'}, {len(pin['shapes']) if pin else 0} shapes on "
               f"{' '.join(layers) or 'no layer'}")

    report(len(bands) == BANDS, "bands", f"{len(bands)} {BAND_LAYER} bands in the database, {BANDS} expected")
    band_obstructions = [box for box in obstructions if box[0] == BAND_LAYER]
    inside = [f"{box[1] / dbu:.3f} {box[2] / dbu:.3f} {box[3] / dbu:.3f} {box[4] / dbu:.3f}"
              for box in band_obstructions if any(box[3] > low and box[1] < high for low, high in bands)]
    report(not inside, "lef bands free", f"{len(inside)} of {len(band_obstructions)} {BAND_LAYER} obstructions "
           f"overlap a band" + first(inside))
    open_strips = []
    low = die.xMin()
    for band_low, band_high in sorted(bands) + [(die.xMax(), die.xMax())]:
        if band_low > low and not any(box[1] <= low and box[3] >= band_low and box[2] <= die.yMin()
                                      and box[4] >= die.yMax() for box in band_obstructions):
            open_strips.append(f"{low / dbu:.3f} to {band_low / dbu:.3f} um")
        low = max(low, band_high)
    report(not open_strips, "lef outside bands", f"{len(open_strips)} strips between bands left open on "
           f"{BAND_LAYER}" + first(open_strips))


def check_liberty(paths, ports):
    delays = {}
    for corner, path in paths.items():
        try:
            library = read_liberty(path)
            cells = [group for group in library[3] if group[0] == "cell"]
            pins = liberty_pins(cells[0]) if len(cells) == 1 else {}
        except (RuntimeError, ValueError) as error:
            report(False, f"liberty {corner}", str(error))
            continue
        if len(cells) != 1 or cells[0][1] != ["ssa"]:
            report(False, f"liberty {corner}", f"{len(cells)} cells, expected the one cell ssa")
            continue
        missing = sorted(set(ports) - set(pins))
        wrong = [name for name in ports if name in pins and pins[name][0] != ports[name]]
        report(not missing and not wrong, f"liberty {corner}",
               f"library {library[1][0]}, {len(ports) - len(missing)} of {len(ports)} ports, "
               f"{len(wrong)} with the wrong direction" + first(missing + wrong))
        delays[corner] = {name: max(pin[1]) for name, pin in pins.items() if pin[1]}

    # A clock-to-output that does not fall from slow to typical to fast shows one corner's
    # timing in another view, as when several corners share a session.
    if len(delays) == len(CORNERS):
        outputs = sorted(set.intersection(*(set(found) for found in delays.values())))
        ordered = [name for name in outputs
                   if delays["fast"][name] < delays["typical"][name] < delays["slow"][name]]
        disordered = sorted(set(outputs) - set(ordered))
        report(outputs and not disordered, "liberty corners",
               f"{len(ordered)} of {len(outputs)} clocked outputs are faster at fast than at typical "
               f"than at slow" + first(disordered))
        if outputs:
            name = outputs[0]
            print(f"     {name} clock to output, worst entry: " +
                  ", ".join(f"{corner} {delays[corner][name]:.1f}" for corner in CORNERS))


def check_netlist(path, ports):
    text = open(path).read()
    module = re.search(r"\bmodule\s+ssa\b(.*?)\bendmodule\b", text, re.S)
    if module is None:
        report(False, "netlist", f"no module ssa in {path}")
        return
    declared = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);",
                                              module.group(1), re.M):
        for name in names.replace(",", " ").split():
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    declared[f"{name}[{bit}]"] = direction
            else:
                declared[name] = direction
    missing = sorted(set(ports) - set(declared))
    wrong = [name for name in ports if name in declared and declared[name] != ports[name]]
    fillers = re.findall(r"^\s*(FILLER\w*)\s", module.group(1), re.M)
    report(not missing and not wrong and not fillers, "netlist",
           f"{len(ports) - len(missing)} of {len(ports)} ports, {len(wrong)} with the wrong direction, "
           f"{len(fillers)} filler instances" + first(missing + wrong))


def check_spef(path):
    design = None
    nets = 0
    with open(path) as spef:
        for line in spef:
            if line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip().strip('"')
            elif line.startswith("*D_NET "):
                nets += 1
    report(design == "ssa" and nets > 0, "spef", f"design {design}, {nets} nets with parasitics")


def check_sdc(path, mode):
    text = open(path).read()
    commands = [line.split()[0] for line in text.splitlines() if line.strip() and not line.lstrip().startswith("#")
                and not line.startswith((" ", "\t"))]
    outside = sorted({c for c in commands if c in ("source", "read_sdc", "open", "load", "package", "proc")} |
                     set(re.findall(r"(?:^|[\s\"{])(/[\w.-]+(?:/[\w.$-]+)+)", text, re.M)))
    clocks = set(re.findall(r"^create_clock .*-name (\S+)", text, re.M))
    scan_value = "0" if mode == "func" else "1"
    scan_case = re.search(r"^set_case_analysis " + scan_value + r" \[get_ports \{?scan_en\}?\]", text, re.M)
    report(not outside and clocks == {"clk_core", "clk_reg"} and scan_case is not None, f"sdc {mode}",
           f"clocks {' '.join(sorted(clocks)) or 'none'}, scan_en case {'set' if scan_case else 'missing'}, "
           f"{len(outside)} references outside the file" + first(outside))


def check_gds(path):
    with open(path, "rb") as stream, mmap.mmap(stream.fileno(), 0, access=mmap.ACCESS_READ) as data:
        header = data[:4] == b"\x00\x06\x00\x02"
        top = data.find(b"\x00\x08\x06\x06ssa\x00") >= 0
    report(header and top, "gds", f"{'stream header' if header else 'no stream header'}, "
           f"{'a' if top else 'no'} structure named ssa")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--placed", action="store_true", help="views of a placed database, so no SPEF")
    args = parser.parse_args()

    if not os.path.isfile(args.db):
        raise RuntimeError(f"missing database {args.db}")
    db = odb.dbDatabase.create()
    odb.read_db(db, args.db)
    block = db.getChip().getBlock()
    ports = design_ports(block)
    bands = sorted((o.getBBox().xMin(), o.getBBox().xMax()) for o in block.getObstructions()
                   if o.getBBox().getTechLayer().getName() == BAND_LAYER)

    names = ["ssa.gds", "ssa.lef", "ssa.v"] + [f"ssa_{c}.lib" for c in CORNERS] + [f"ssa_{m}.sdc" for m in MODES]
    if args.placed:
        print("NOT CHECKED spef: views of a placed database")
    else:
        names.append("ssa.spef")
    paths = {name: os.path.join(args.views, name) for name in names}
    present = {name: os.path.isfile(path) and os.path.getsize(path) > 0 for name, path in paths.items()}
    for name in names:
        report(present[name], f"present {name}",
               f"{os.path.getsize(paths[name])} bytes" if present[name] else "missing or empty")

    if present["ssa.gds"]:
        check_gds(paths["ssa.gds"])
    if present["ssa.lef"]:
        check_lef(paths["ssa.lef"], block, bands, ports)
    check_liberty({c: paths[f"ssa_{c}.lib"] for c in CORNERS if present[f"ssa_{c}.lib"]}, ports)
    if present["ssa.v"]:
        check_netlist(paths["ssa.v"], ports)
    if not args.placed and present["ssa.spef"]:
        check_spef(paths["ssa.spef"])
    for mode in MODES:
        if present[f"ssa_{mode}.sdc"]:
            check_sdc(paths[f"ssa_{mode}.sdc"], mode)


if __name__ == "__main__":
    try:
        main()
        status = 1 if failures else 0
        print(f"view check failed: {', '.join(dict.fromkeys(failures))}" if failures else "view check passed")
    except Exception as error:
        print(f"FAIL check: {error}")
        status = 1
    sys.stdout.flush()
    os._exit(status)
