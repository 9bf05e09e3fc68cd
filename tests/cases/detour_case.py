import sys

import odb

from odb_case import connect, place, read_kit, route, um

# Two databases for the route's detour check (scripts/route_detours.py): the
# one that a repair round's edits were made on, and the one that its route
# wrote. The net "kept" goes round an obstacle in both, about 4.7 times its
# span; the net "straight" runs straight. Modes of the routed database:
#   clean  both as before;
#   grown  "kept" 25% longer than before;
#   made   "straight" on a detour of its own, 4 times its span.


def build(out, kept_points, straight_points):
    db = odb.dbDatabase.create()
    lib = read_kit(db)
    tech = db.getTech()
    block = odb.dbBlock_create(odb.dbChip_create(db, tech), "detour_case")
    block.setDieArea(odb.Rect(0, 0, um(400.0), um(400.0)))
    layer = tech.findLayer("Metal3")
    for name, points, x0, x1, y in (("kept", kept_points, 10.0, 110.0, 10.0),
                                    ("straight", straight_points, 10.0, 60.0, 60.0)):
        net = odb.dbNet_create(block, name)
        connect(net, place(block, "sg13g2_buf_1", name + "_driver", x0, y, lib), "X")
        connect(net, place(block, "sg13g2_buf_1", name + "_load", x1, y, lib), "A")
        route(net, layer, points)
    odb.write_db(db, out)


def main():
    mode, before, after = sys.argv[1:4]
    kept = [(11.0, 12.0), (11.0, 200.0), (111.0, 200.0), (111.0, 12.0)]
    straight = [(11.0, 62.0), (61.0, 62.0)]
    build(before, kept, straight)
    if mode == "grown":
        kept = [(11.0, 12.0), (11.0, 260.0), (111.0, 260.0), (111.0, 12.0)]
    elif mode == "made":
        straight = [(11.0, 62.0), (11.0, 140.0), (61.0, 140.0), (61.0, 62.0)]
    elif mode != "clean":
        sys.exit(f"unknown mode {mode}")
    build(after, kept, straight)


main()
