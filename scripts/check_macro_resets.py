import os
import sys

import odb

# CELL CLASSES
# A cell with a clock or gate pin holds its output between edges, so the
# trace stops there. Its RESET_B and SET_B pins change the output at once.
CLOCK_PINS = ("CLK", "GATE", "GATE_N")
ASYNC_PINS = ("RESET_B", "SET_B")
TIE_CELLS = ("sg13g2_tiehi", "sg13g2_tielo")


def fail(message):
    print(f"MACRO RESETS ERROR {message}")
    sys.exit(2)


def signal_mterms(master, direction):
    return [
        mterm
        for mterm in master.getMTerms()
        if mterm.getSigType() not in ("POWER", "GROUND") and mterm.getIoType() == direction
    ]


def is_sram(master):
    return master.isBlock() and master.getName().startswith("RM_IHPSG13_")


def is_constant(net):
    if net is None:
        return True
    if net.getSigType() in ("POWER", "GROUND"):
        return True
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    return bool(drivers) and all(iterm.getInst().getMaster().getName().startswith(TIE_CELLS) for iterm in drivers)


def live_async_pins(inst):
    pins = []
    for iterm in inst.getITerms():
        if iterm.getMTerm().getName() in ASYNC_PINS and not is_constant(iterm.getNet()):
            pins.append(iterm.getMTerm().getName())
    return pins


def has_clock_pin(master):
    return any(mterm.getName() in CLOCK_PINS for mterm in master.getMTerms())


# BACKWARD TRACE
# Walks from one macro input through combinational cells and returns every
# source that can change the pin between clock edges.
def trace(start_net, async_ports, seen):
    found = []
    stack = [start_net]
    while stack:
        net = stack.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        if is_constant(net):
            continue
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT" and bterm.getName() in async_ports:
                found.append(f"port {bterm.getName()}")
        for iterm in net.getITerms():
            if not iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            if master.isBlock():
                if not is_sram(master):
                    found.append(f"untraced output {inst.getName()}/{iterm.getMTerm().getName()}")
                continue
            if has_clock_pin(master):
                pins = live_async_pins(inst)
                if pins:
                    found.append(f"{inst.getName()} ({master.getName()}, {' '.join(pins)})")
                continue
            for mterm in signal_mterms(master, "INPUT"):
                stack.append(inst.getITerm(mterm).getNet())
    return found


def main():
    if len(sys.argv) < 3:
        fail("usage: check_macro_resets.py DATABASE REPORT [ASYNC_PORT ...]")
    database, report_path = sys.argv[1], sys.argv[2]
    async_ports = set(sys.argv[3:])
    if not os.path.isfile(database):
        fail(f"no database {database}")
    db = odb.dbDatabase.create()
    if odb.read_db(db, database) is None:
        fail(f"cannot read {database}")
    block = db.getChip().getBlock()

    macros = [inst for inst in block.getInsts() if is_sram(inst.getMaster())]
    if not macros:
        fail("no SRAM macro in the block")

    pins_checked = 0
    violations = []
    for inst in sorted(macros, key=lambda item: item.getName()):
        for mterm in signal_mterms(inst.getMaster(), "INPUT"):
            if mterm.getSigType() == "CLOCK" or mterm.getName().endswith("CLK"):
                continue
            pins_checked += 1
            sources = trace(inst.getITerm(mterm).getNet(), async_ports, set())
            for source in sources:
                violations.append(f"{inst.getName()}/{mterm.getName()} <- {source}")

    with open(report_path, "w") as report:
        report.write(f"macros {len(macros)}\n")
        report.write(f"macro inputs traced {pins_checked}\n")
        report.write(f"asynchronous sources {len(violations)}\n")
        sources = sorted({line.split(" <- ")[1] for line in violations})
        report.write(f"distinct sources {len(sources)}\n")
        for line in sources:
            report.write(f"source {line}\n")
        for line in violations:
            report.write(line + "\n")
    print(f"macro resets: {len(macros)} macros, {pins_checked} inputs, {len(violations)} asynchronous sources")
    if pins_checked == 0:
        fail("no macro input traced")
    sys.exit(1 if violations else 0)


if __name__ == "__main__":
    main()
