import argparse
import fnmatch
import os
import re
import sys

import odb
from openroad import Design, Tech


def cell_name(port):
    return re.sub(r"[^A-Za-z0-9_]", "_", port).strip("_")


def insert_buffer(block, bterm, master):
    """Puts a buffer between a port and its net and returns the buffer and
    the net on the far side of it, the one that leaves the port."""
    net = bterm.getNet()
    name = cell_name(bterm.getName())
    buffer = odb.dbInst_create(block, master, f"port_buffer_{name}")

    # The port keeps the net of its own name. A net left inside under the
    # port's name would be written to Verilog as the port bit itself.
    port_name = net.getName()
    net.rename(f"port_inner_{name}")
    port_net = odb.dbNet_create(block, port_name)
    bterm.disconnect()
    bterm.connect(port_net)
    if bterm.getIoType() == "INPUT":
        buffer.findITerm("A").connect(port_net)
        buffer.findITerm("X").connect(net)
    else:
        buffer.findITerm("A").connect(net)
        buffer.findITerm("X").connect(port_net)
    return buffer, net


class Strip:
    """Standard-cell rows of the south strip, filled from west to east."""

    def __init__(self, rows):
        self.rows = sorted(rows, key=lambda row: row.getBBox().yMin())
        self.frontier = [row.getBBox().xMin() for row in self.rows]

    def place(self, inst, x, prefer_high):
        width = inst.getMaster().getWidth()
        best = None
        for index, row in enumerate(self.rows):
            box = row.getBBox()
            pitch = row.getSite().getWidth()
            wanted = box.xMin() + round((x - width / 2 - box.xMin()) / pitch) * pitch
            start = max(wanted, self.frontier[index])
            if start + width > box.xMax():
                continue
            rank = (start - wanted, -index if prefer_high else index)
            if best is None or rank < best[0]:
                best = (rank, index, start)
        if best is None:
            sys.exit(f"top_ports: no room in the south strip for {inst.getName()}")
        _, index, start = best
        row = self.rows[index]
        inst.setOrient(row.getOrient())
        inst.setLocation(start, row.getBBox().yMin())
        inst.setPlacementStatus("FIRM")
        self.frontier[index] = start + width
        return start - (x - width / 2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("part", choices=("streams", "others"))
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    tech = Tech()
    design = Design(tech)
    design.readDb(args.input)
    block = design.getBlock()
    db = design.getDb()
    dbu = block.getDbUnitsPerMicron()
    buffer_master = db.findMaster(os.environ["PORT_BUFFER"])
    diode_master = db.findMaster(os.environ["PORT_DIODE"])
    streams = os.environ["PORT_STREAMS"].split()
    clocks = os.environ["PORT_CLOCKS"].split()
    strip_top = int(round(float(os.environ["PORT_STRIP_HEIGHT"]) * dbu))

    def is_stream(name):
        return any(fnmatch.fnmatchcase(name, pattern) for pattern in streams)

    def pin_x(bterm):
        box = bterm.getBBox()
        return (box.xMin() + box.xMax()) // 2

    lines = []
    if args.part == "streams":
        # SOUTH STRIP
        # Each stream port gets its buffer and, on the net to the partition
        # pin, an antenna diode, because the partition's abstract carries no
        # antenna data. Both stand in the strip straight above the port.
        strip = Strip([row for row in block.getRows() if row.getBBox().yMax() <= strip_top])
        if not strip.rows:
            sys.exit("top_ports: no rows in the south strip")
        ports = sorted((bterm for bterm in block.getBTerms() if is_stream(bterm.getName())), key=pin_x)
        worst = 0
        branches = 0
        branch_master = db.findMaster(os.environ["PORT_BRANCH_BUFFER"])
        for bterm in ports:
            if bterm.getNet() is None:
                sys.exit(f"top_ports: stream port {bterm.getName()} has no net")
            buffer, inner = insert_buffer(block, bterm, buffer_master)
            diode = odb.dbInst_create(block, diode_master, f"port_diode_{cell_name(bterm.getName())}")
            diode.findITerm("A").connect(inner)
            worst = max(worst, abs(strip.place(buffer, pin_x(bterm), False)))
            worst = max(worst, abs(strip.place(diode, pin_x(bterm), True)))

            # A partition output that the top reads as well reaches the north
            # strip around the partition. A strong buffer in the strip drives
            # that long branch, so the partition pin sees only the strip.
            branch_loads = [iterm for iterm in inner.getITerms() if iterm.isInputSignal()
                            and iterm.getInst() not in (buffer, diode)]
            if bterm.getIoType() == "OUTPUT" and branch_loads:
                name = cell_name(bterm.getName())
                branch = odb.dbInst_create(block, branch_master, f"port_branch_{name}")
                branch_net = odb.dbNet_create(block, f"port_branch_net_{name}")
                for iterm in branch_loads:
                    iterm.disconnect()
                    iterm.connect(branch_net)
                branch.findITerm("A").connect(inner)
                branch.findITerm("X").connect(branch_net)
                strip.place(branch, pin_x(bterm), False)
                branches += 1

        # Only the port cells stand in the strip. The blockage keeps global
        # placement out of it.
        core = block.getCoreArea()
        odb.dbBlockage_create(block, core.xMin(), core.yMin(), core.xMax(), strip.rows[-1].getBBox().yMax())
        lines.append(f"south strip    {len(ports)} stream ports, each with {buffer_master.getName()} and"
                     f" {diode_master.getName()} in {len(strip.rows)} rows, {branches} branch buffers")
        lines.append(f"largest offset {worst / dbu:.2f} um from the port")
    else:
        # OTHER PORTS
        # Every other port that switches gets its buffer next to its pin.
        # Clock ports are left to the clock tree.
        core = block.getCoreArea()
        rows = list(block.getRows())
        count = 0
        for bterm in block.getBTerms():
            name = bterm.getName()
            if bterm.getSigType() in ("POWER", "GROUND") or name in clocks or is_stream(name):
                continue
            if bterm.getNet() is None:
                sys.exit(f"top_ports: port {name} has no net")
            buffer, _ = insert_buffer(block, bterm, buffer_master)
            x = min(max(pin_x(bterm), core.xMin()), core.xMax() - buffer_master.getWidth())
            y_pin = (bterm.getBBox().yMin() + bterm.getBBox().yMax()) // 2
            row = min(rows, key=lambda item: (abs(item.getBBox().yMin() - y_pin)
                                              + max(0, item.getBBox().xMin() - x, x - item.getBBox().xMax())))
            x = min(max(x, row.getBBox().xMin()), row.getBBox().xMax() - buffer_master.getWidth())
            buffer.setOrient(row.getOrient())
            buffer.setLocation(x, row.getBBox().yMin())
            buffer.setPlacementStatus("PLACED")
            count += 1
        lines.append(f"port buffers   {count} {buffer_master.getName()} beside their pins")

    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    design.writeDb(args.output)


if __name__ == "__main__":
    main()
