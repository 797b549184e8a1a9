import sys

import odb

source, target = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()


def scan_load(net):
    found = []
    waiting = [net]
    while waiting:
        net = waiting.pop()
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if (master.startswith("SDF") and pin == "SI") or \
                    (inst.getName().startswith("scan_out_gate_") and pin == "A"):
                found.append(iterm)
            elif master.startswith(("BUF", "HB")) and inst.findITerm("Y").getNet() is not None:
                waiting.append(inst.findITerm("Y").getNet())
    if len(found) != 1:
        sys.exit(f"net {net.getName()} reaches {len(found)} scan inputs")
    return found[0]


def chain(index):
    bterm = block.findBTerm(f"scan_in[{index}]")
    if bterm is None:
        sys.exit(f"no port scan_in[{index}] in {source}")
    flops = []
    iterm = scan_load(bterm.getNet())
    while iterm.getMTerm().getName() == "SI":
        flops.append(iterm.getInst())
        iterm = scan_load(iterm.getInst().findITerm("QN").getNet())
    return flops


# a flop whose next scan input hangs on its own QN net, near the middle of the chain
def movable(flops):
    middle = len(flops) // 2
    for position in sorted(range(len(flops)), key=lambda p: abs(p - middle)):
        flop = flops[position]
        output = flop.findITerm("QN").getNet()
        following = scan_load(output)
        if following.getNet() == output:
            return flop, following
    sys.exit("no flop on the chain drives the next scan input without a buffer")


# one clk_reg flop leaves chain 15 and is stitched into chain 0, so both stay single paths
moved, after_moved = movable(chain(15))
host, after_host = movable(chain(0))
before_moved = moved.findITerm("SI").getNet()
after_moved.disconnect()
after_moved.connect(before_moved)
moved.findITerm("SI").disconnect()
moved.findITerm("SI").connect(host.findITerm("QN").getNet())
after_host.disconnect()
after_host.connect(moved.findITerm("QN").getNet())
print(f"{moved.getName()} moved from chain 15 to chain 0 after {host.getName()}")
odb.write_db(db, target)
