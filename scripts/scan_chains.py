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


def can_end_chain(inst, avoid_last):
    if any(fnmatch.fnmatchcase(inst.getName(), pattern) for pattern in avoid_last):
        return False
    output = inst.findITerm("Q")
    net = output.getNet() if output is not None else None
    return net is None or not list(net.getBTerms())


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
    # Each clock gets its chains and scan ports. SCAN_PORTS names them per
    # clock as CLOCK:FIRST-LAST bits; without it the one clock takes every
    # scan port.
    def scan_ports(prefix, bits):
        found = [bterm for bterm in block.getBTerms() if bterm.getName().startswith(prefix + "[")
                 and (bits is None or int(bterm.getName()[len(prefix) + 1:-1]) in bits)]
        return sorted(found, key=lambda bterm: bterm.getBBox().xMin())

    plan = {}
    if "SCAN_PORTS" in os.environ:
        for entry in os.environ["SCAN_PORTS"].split():
            clock, span = entry.split(":")
            first, _, last = span.partition("-")
            plan[clock] = range(int(first), int(last or first) + 1)
    else:
        if len(flops) != 1:
            sys.exit(f"scan_chains: one clock expected, found {' '.join(flops) or 'none'}")
        plan[next(iter(flops))] = None
    if set(flops) != set(plan):
        sys.exit(f"scan_chains: flops on {' '.join(sorted(flops))}, chains for {' '.join(sorted(plan))}")

    lines = []
    index = 0
    for clock, bits in plan.items():
        members = flops[clock]
        ports_in = scan_ports(os.environ["SCAN_IN"], bits)
        ports_out = scan_ports(os.environ["SCAN_OUT"], bits)
        chains = len(bits) if bits is not None else int(os.environ["SCAN_CHAINS"])
        if len(ports_in) != chains or len(ports_out) != chains:
            sys.exit(f"scan_chains: {chains} chains on {clock} need as many scan ports,"
                     f" found {len(ports_in)} and {len(ports_out)}")

        # CHAINS
        # Flops are cut into vertical strips of equal count, one chain each,
        # and walked from the north end, where the scan ports are.
        members.sort(key=lambda item: item[1][0])
        size = math.ceil(len(members) / chains)
        strips = [members[number * size:(number + 1) * size] for number in range(chains)]

        lines.append(f"clock {clock}: {len(members)} scan flops in {chains} chains")
        for strip, port_in, port_out in zip(strips, ports_in, ports_out):
            walk = [inst for inst, _ in order_by_place(strip)]

            # The last flop drives the scan output port. A synchroniser's first
            # stage must not, nor a flop that already drives an output port, so
            # the suitable flop nearest the end of the walk is moved there.
            for position in range(len(walk) - 1, -1, -1):
                if can_end_chain(walk[position], avoid_last):
                    walk.append(walk.pop(position))
                    break
            else:
                sys.exit(f"scan_chains: no flop of chain {port_in.getName()} can drive its scan output")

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
            index += 1

    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    design.writeDb(args.output)


if __name__ == "__main__":
    main()
