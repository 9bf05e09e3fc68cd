import argparse
import fnmatch
import math
import os
import sys

import odb
from openroad import Design, Tech

CLOCK_THROUGH = {"CLK": "GCLK", "A": "X"}  # clock gate and buffer: input pin for each output


def clock_root(iterm):
    """Port that clocks a flop, traced back through buffers and clock gates."""
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0]
        drivers = [it for it in net.getITerms() if it.isOutputSignal()]
        if len(drivers) != 1:
            return None
        driver = drivers[0]
        inputs = [it for it in driver.getInst().getITerms()
                  if it.getMTerm().getName() in CLOCK_THROUGH and it.isInputSignal()]
        if len(inputs) != 1:
            return None
        net = inputs[0].getNet()
    return None


def order_by_place(flops):
    """Nearest-neighbour walk from the northmost flop."""
    left = list(flops)
    left.sort(key=lambda item: -item[1][1])
    walk = [left.pop(0)]
    while left:
        x, y = walk[-1][1]
        best = min(range(len(left)), key=lambda i: abs(left[i][1][0] - x) + abs(left[i][1][1] - y))
        walk.append(left.pop(best))
    return walk


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    tech = Tech()
    design = Design(tech)
    design.readDb(args.input)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    chains = int(os.environ["SCAN_CHAINS"])
    avoid_last = os.environ["SCAN_AVOID_LAST"].split()

    def port_net(name):
        bterm = block.findBTerm(name)
        if bterm is None:
            sys.exit(f"scan_chains: no port {name}")
        return bterm

    enable = port_net(os.environ["SCAN_ENABLE"]).getNet()

    # SCAN FLOPS BY CLOCK
    flops = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.findMTerm("SCD") is None or master.findMTerm("SCE") is None:
            continue
        if master.findMTerm("CLK") is None:
            continue
        root = clock_root(inst.findITerm("CLK"))
        if root is None:
            sys.exit(f"scan_chains: clock of {inst.getName()} leads to no input port")
        box = inst.getBBox()
        flops.setdefault(root, []).append((inst, ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)))
    if len(flops) != 1:
        sys.exit(f"scan_chains: one clock expected, found {' '.join(flops) or 'none'}")
    clock, members = next(iter(flops.items()))

    # CHAINS
    # Flops are cut into vertical strips of equal count, one chain each,
    # and walked from the north end, where the scan ports are.
    members.sort(key=lambda item: item[1][0])
    size = math.ceil(len(members) / chains)
    strips = [members[index * size:(index + 1) * size] for index in range(chains)]
    ports_in = sorted((bterm for bterm in block.getBTerms()
                       if bterm.getName().startswith(os.environ["SCAN_IN"] + "[")),
                      key=lambda bterm: bterm.getBBox().xMin())
    ports_out = sorted((bterm for bterm in block.getBTerms()
                        if bterm.getName().startswith(os.environ["SCAN_OUT"] + "[")),
                       key=lambda bterm: bterm.getBBox().xMin())
    if len(ports_in) != chains or len(ports_out) != chains:
        sys.exit(f"scan_chains: {chains} chains need as many scan ports, found {len(ports_in)} and {len(ports_out)}")

    lines = []
    for index, (strip, port_in, port_out) in enumerate(zip(strips, ports_in, ports_out)):
        walk = [inst for inst, _ in order_by_place(strip)]

        # A chain that ends on a synchroniser's first stage would put that
        # stage on a port, so such a flop is moved one place up.
        if any(fnmatch.fnmatchcase(walk[-1].getName(), pattern) for pattern in avoid_last):
            walk[-1], walk[-2] = walk[-2], walk[-1]

        # Scan enable and scan data
        previous = port_in.getNet()
        if previous is None:
            previous = odb.dbNet_create(block, port_in.getName())
            port_in.connect(previous)
        for inst in walk:
            inst.findITerm("SCE").connect(enable)
            inst.findITerm("SCD").connect(previous)
            output = inst.findITerm("Q")
            previous = output.getNet()
            if previous is None:
                previous = odb.dbNet_create(block, f"{inst.getName()}_scan_q")
                output.connect(previous)

        # The scan output port, tied low in the netlist, now follows the
        # chain's last flop.
        old = port_out.getNet()
        port_out.disconnect()
        if old is not None:
            for iterm in list(old.getITerms()):
                tie = iterm.getInst()
                iterm.disconnect()
                if tie.getMaster().getName().startswith("sg13g2_tie") and \
                        all(it.getNet() is None for it in tie.getITerms() if it.isOutputSignal()):
                    odb.dbInst_destroy(tie)
            if not list(old.getITerms()) and not list(old.getBTerms()):
                odb.dbNet_destroy(old)
        port_out.connect(previous)

        first = walk[0].getName()
        last = walk[-1].getName()
        lines.append(f"chain {index} {port_in.getName()} -> {port_out.getName()}: {len(walk)} flops,"
                     f" {first} ... {last}")

    lines.insert(0, f"clock {clock}: {len(members)} scan flops in {chains} chains")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    design.writeDb(args.output)


if __name__ == "__main__":
    main()
