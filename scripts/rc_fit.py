"""Fit wire resistance and capacitance per layer to a level's extraction.

Run with OpenROAD's Python: rc_fit.py DATABASE SPEF REPORT [--min-length UM]
The database is the routed level, the SPEF its nominal (typ) extraction.
"""

import argparse
import sys
from collections import defaultdict

import numpy
import odb

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]


def read_spef(path):
    names = {}
    nets = {}
    section = None
    current = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if line.startswith("*PORTS") or line.startswith("*D_NET"):
                section = None
            if section == "map":
                parts = line.split()
                if len(parts) == 2:
                    names[parts[0]] = parts[1]
            elif line.startswith("*D_NET"):
                _, key, cap = line.split()[:3]
                current = names.get(key, key).replace("\\", "")
                nets[current] = [float(cap), 0.0]
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
                current = None
            elif section == "res" and current is not None:
                parts = line.split()
                if len(parts) == 4:
                    nets[current][1] += float(parts[3])
    if not nets:
        sys.exit(f"rc_fit: no D_NET in {path}")
    return nets


def wire_lengths(net):
    lengths = defaultdict(float)
    vias = 0
    wire = net.getWire()
    if wire is None:
        return None, 0
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    last = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer().getName()
            last = None
        elif opcode in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            vias += 1
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()[:2] if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
            if last is not None:
                lengths[layer] += (abs(point[0] - last[0]) + abs(point[1] - last[1])) / 1000
            last = point
    return lengths, vias


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("spef")
    parser.add_argument("report")
    parser.add_argument("--min-length", type=float, default=100.0)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    extracted = read_spef(args.spef)

    lengths = []
    vias = []
    capacitance = []
    resistance = []
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        name = net.getName()
        if name not in extracted:
            continue
        layer_lengths, via_count = wire_lengths(net)
        if layer_lengths is None or sum(layer_lengths.values()) < args.min_length:
            continue
        lengths.append([layer_lengths[layer] for layer in LAYERS])
        vias.append(via_count)
        capacitance.append(extracted[name][0] * 1000)
        resistance.append(extracted[name][1])
    if len(lengths) < 50:
        sys.exit(f"rc_fit: only {len(lengths)} routed nets over {args.min_length} um matched the SPEF")

    # LEAST SQUARES
    # A layer that carries too little of the length is left out of the fit.
    lengths = numpy.array(lengths)
    totals = lengths.sum(axis=0)
    used = [index for index, total in enumerate(totals) if total > 0.02 * totals.sum()]
    cap_fit, *_ = numpy.linalg.lstsq(lengths[:, used], numpy.array(capacitance), rcond=None)
    res_matrix = numpy.column_stack([lengths[:, used], numpy.array(vias)])
    res_fit, *_ = numpy.linalg.lstsq(res_matrix, numpy.array(resistance), rcond=None)
    if any(value <= 0 for value in cap_fit) or any(value <= 0 for value in res_fit[:-1]):
        sys.exit(f"rc_fit: a fitted value is not positive (C {cap_fit}, R {res_fit})")

    lines = [f"nets      {len(lengths)} routed nets of at least {args.min_length:.0f} um",
             "layer     length_um  share  C_fF_per_um  R_ohm_per_um"]
    for position, index in enumerate(used):
        lines.append(f"{LAYERS[index]:9s} {totals[index]:10.0f} {totals[index] / totals.sum():6.3f} "
                     f"{cap_fit[position]:12.4f} {res_fit[position]:13.4f}")
    lines.append(f"via       {res_fit[-1]:.3f} ohm a via")
    for position, index in enumerate(used):
        lines.append(f"FIT {LAYERS[index]} {res_fit[position] / 1000:.5E} {cap_fit[position] / 1000:.5E}")
    text = "\n".join(lines) + "\n"
    with open(args.report, "w") as report:
        report.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
