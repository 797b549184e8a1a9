# Scan wire of a placed or routed database.
# usage: openroad -python -exit scripts/scan_wire.py --db <database>
#
# Prints these figures:
# - step length: the sum over every scan input of the Manhattan distance from the pin that
#   drives its chain step (a flop's output or a scan-in port, found back through buffers) to
#   the scan input;
# - dedicated scan wire: the routed length of the nets that serve the chains alone, that is
#   nets whose every load is a scan input, a scan-out port, or a buffer or scan-out gate whose
#   own output net serves the chains alone. A flop output that also feeds logic is shared and
#   not counted there;
# - the routed length of all signal nets, the clock nets included.
# Fails when the database has no scan input, or when a scan input cannot be traced.
import argparse
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True)
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.db)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

BUFFER_PREFIXES = ("BUF", "HB")


def is_buffer(inst):
    return inst.getMaster().getName().startswith(BUFFER_PREFIXES)


def is_scan_gate(inst):
    return inst.getName().startswith("scan_out_gate_")


def output_iterm(inst):
    outputs = [it for it in inst.getITerms()
               if it.isOutputSignal() and it.getNet() is not None]
    return outputs[0] if len(outputs) == 1 else None


def driver_of(net):
    for it in net.getITerms():
        if it.isOutputSignal():
            return it
    for bt in net.getBTerms():
        if bt.getIoType() == "INPUT":
            return bt
    return None


def pin_xy(term):
    if isinstance(term, odb.dbITerm):
        ok, x, y = term.getAvgXY()
        if ok:
            return x, y
        box = term.getInst().getBBox()
        return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
    box = term.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


dedicated_memo = {}


def dedicated(net):
    key = net.getId()
    if key in dedicated_memo:
        return dedicated_memo[key]
    dedicated_memo[key] = False
    result = True
    loads = 0
    for it in net.getITerms():
        if it.isOutputSignal():
            continue
        loads += 1
        inst = it.getInst()
        if it.getMTerm().getName() == "SI":
            continue
        if is_buffer(inst) or is_scan_gate(inst):
            out = output_iterm(inst)
            if out is not None and dedicated(out.getNet()):
                continue
        result = False
        break
    if result:
        for bt in net.getBTerms():
            if bt.getIoType() == "INPUT":
                continue
            loads += 1
            if not bt.getName().startswith("scan_out"):
                result = False
                break
    result = result and loads > 0
    dedicated_memo[key] = result
    return result


scan_inputs = []
for inst in block.getInsts():
    if not inst.getMaster().getName().startswith("SDF"):
        continue
    it = inst.findITerm("SI")
    if it is None or it.getNet() is None:
        sys.exit(f"FAIL scan wire: scan input of {inst.getName()} is not connected")
    scan_inputs.append(it)
if not scan_inputs:
    sys.exit("FAIL scan wire: no scan input in the database")

step_length = 0
buffers_on_steps = 0
for si in scan_inputs:
    net = si.getNet()
    source = driver_of(net)
    depth = 0
    while (source is not None and isinstance(source, odb.dbITerm)
           and is_buffer(source.getInst())):
        inputs = [it for it in source.getInst().getITerms()
                  if it.isInputSignal() and it.getNet() is not None]
        if len(inputs) != 1:
            break
        source = driver_of(inputs[0].getNet())
        depth += 1
        if depth > 64:
            sys.exit(f"FAIL scan wire: no source within 64 buffers of "
                     f"{si.getInst().getName()}/SI")
    if source is None:
        sys.exit(f"FAIL scan wire: no driver behind {si.getInst().getName()}/SI")
    buffers_on_steps += depth
    sx, sy = pin_xy(source)
    tx, ty = pin_xy(si)
    step_length += abs(sx - tx) + abs(sy - ty)

dedicated_length = 0
dedicated_nets = 0
unrouted = 0
signal_length = 0
for net in block.getNets():
    if net.getSigType() not in ("SIGNAL",):
        continue
    if net.getWire() is not None:
        signal_length += net.getWire().getLength()
    if not dedicated(net):
        continue
    dedicated_nets += 1
    wire = net.getWire()
    if wire is None:
        unrouted += 1
        continue
    dedicated_length += wire.getLength()

print(f"scan inputs: {len(scan_inputs)}")
print(f"buffers on chain steps: {buffers_on_steps}")
print(f"step length: {step_length / dbu / 1000:.2f} mm")
if unrouted:
    print(f"dedicated scan nets: {dedicated_nets}, {unrouted} of them without wires "
          f"(placed database); routed length not given")
else:
    print(f"dedicated scan nets: {dedicated_nets}, routed length "
          f"{dedicated_length / dbu / 1000:.2f} mm")
    print(f"signal nets' routed length: {signal_length / dbu / 1000:.2f} mm")
print(f"PASS scan wire: {args.db}")
