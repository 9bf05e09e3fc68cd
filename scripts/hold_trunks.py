"""Hold the routed trunks as special nets for a route of the other nets
around them, and release them afterwards.

Run with OpenROAD's Python:
  hold_trunks.py hold ROUTED TARGET [--ports] [--unwired]
  hold_trunks.py release ROUTED TARGET HELD_SOURCE [--ports]

With --ports the clock port nets, which carry the trunk rule, are held and
released with the trunks (a level whose trunk route takes them).

With --unwired a trunk without a wire (a repair changed its pins) is not
held and is routed with the other nets; without it, such a trunk stops
the hold. The release takes a trunk that was not held as routed, if it
had no wire in the held source and has one now.

The functions serve trunk_repair.py too.
"""
import argparse
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_rules  # noqa: E402  (the rules script's wire walk)

HOLD, RELEASE = "hold", "release"


# Unless ports is set, a clock port net routes with the other nets, as in
# route_trunks.tcl.
def trunk_nets(block, ports=False):
    return [net for net in block.getNets() if net.getNonDefaultRule() is not None and (ports or not net.getBTerms())]


# HOLD
# On the trunk layers each shape is grown by the rule's extra spacing, so
# that the other nets keep the double spacing to the held shapes. The copy
# takes paths, vias and the router's patches (the small rectangles that
# give a via landing its minimum area). Without the patches, r21's trunks
# had 1,841 that the route around them did not see: the route after the
# release began at 91 violations, 85 of them on a patch, and routed the
# trunks again to clear them (23 shapes off the trunk layers to 36).
def rule_growth(db, rule):
    """The rule's spacing beyond each layer's own, by layer name."""
    extra = {}
    for layer in db.getTech().getLayers():
        layer_rule = rule.getLayerRule(layer)
        if layer_rule is not None and layer_rule.getSpacing() > layer.getSpacing():
            extra[layer.getName()] = layer_rule.getSpacing() - layer.getSpacing()
    return extra


# The Python binding of dbWireDecoder returns no rectangle for a patch
# (getRect takes its four deltas by reference), so they are read from the
# wire's own words: a patch is opcode WOP_RECT (14) followed by three
# operands, the deltas x1, y1, x2, y2 from the decoder's current point, on
# the current layer. The decoder's count of patches must equal the count
# of those opcodes.
WOP_RECT, WOP_OPCODE_MASK = 14, 0x1F


def wire_patches(wire, name):
    """The patches of wire as (layer, x0, y0, x1, y1)."""
    words = [index for index in range(wire.length()) if (wire.getOpcode(index) & WOP_OPCODE_MASK) == WOP_RECT]
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    patches, point = [], None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.POINT:
            point = decoder.getPoint()[:2]
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            point = decoder.getPoint_ext()[:2]
        elif opcode == odb.dbWireDecoder.RECT:
            if len(patches) >= len(words) or point is None:
                sys.exit(f"hold_trunks: net {name}: a patch that the wire's words do not hold")
            index = words[len(patches)]
            x1, y1, x2, y2 = (wire.getData(index + offset) for offset in range(4))
            patches.append((decoder.getLayer(), point[0] + min(x1, x2), point[1] + min(y1, y2),
                            point[0] + max(x1, x2), point[1] + max(y1, y2)))
    if len(patches) != len(words):
        sys.exit(f"hold_trunks: net {name}: {len(words)} patch words, {len(patches)} patches decoded")
    return patches


def hold_net(net, extra):
    """Copy the net's wire into a special wire, grown by extra on each
    layer, and make the net special. Returns the shapes (patches among
    them) and vias copied."""
    wire = net.getWire()
    if wire is None:
        sys.exit(f"hold_trunks: trunk {net.getName()} has no wire")
    if list(net.getSWires()):
        sys.exit(f"hold_trunks: trunk {net.getName()} already has special wires")
    swire = odb.dbSWire_create(net, "ROUTED")
    shapes = vias = 0
    for path_shape in check_rules.wire_path_shapes(wire):
        shape = path_shape.shape
        if shape.isVia():
            point = path_shape.point
            via = shape.getTechVia() if shape.getTechVia() is not None else shape.getVia()
            odb.dbSBox_create(swire, via, point.getX(), point.getY(), "NONE")
            vias += 1
            continue
        layer = shape.getTechLayer()
        grow = extra.get(layer.getName(), 0)
        odb.dbSBox_create(swire, layer, shape.xMin() - grow, shape.yMin() - grow,
                          shape.xMax() + grow, shape.yMax() + grow, "NONE")
        shapes += 1
    for layer, x0, y0, x1, y1 in wire_patches(wire, net.getName()):
        grow = extra.get(layer.getName(), 0)
        odb.dbSBox_create(swire, layer, x0 - grow, y0 - grow, x1 + grow, y1 + grow, "NONE")
        shapes += 1
    # the router refuses guides on a special net
    for guide in list(net.getGuides()):
        odb.dbGuide_destroy(guide)
    net.setSpecial()
    return shapes, vias


def clear_access_points(block):
    """The router writes access points back for every pin and crashes on the
    preferred access points that an earlier route left on the pins of a
    special net (signal 11 in dbITerm::setAccessPoint), so they are
    cleared. Returns the pins cleared."""
    cleared = 0
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            iterm.clearPrefAccessPoints()
            cleared += 1
    return cleared


def hold(db, block, ports, unwired=False):
    if not trunk_nets(block, ports):
        sys.exit("hold_trunks: no net with the trunk rule")
    extra = rule_growth(db, trunk_nets(block, ports)[0].getNonDefaultRule())
    held = shapes = vias = 0
    for net in trunk_nets(block, ports):
        if unwired and net.getWire() is None:
            print(f"trunk {net.getName()} has no wire: not held, routed with the other nets")
            continue
        net_shapes, net_vias = hold_net(net, extra)
        shapes += net_shapes
        vias += net_vias
        held += 1
    print(f"preferred access points cleared on {clear_access_points(block)} pins")
    print(f"held trunks {held}: {shapes} shapes, {vias} vias, grown by "
          + ", ".join(f"{name} {value / block.getDbUnitsPerMicron():.2f} um" for name, value in sorted(extra.items())))


# RELEASE
# The router drops the wires of special nets when it writes its results,
# so the trunk wires are copied back from the database that was held, and
# their guides with them: a trunk without guides that the finishing route's
# antenna rounds took the wire off was never routed again (r08 left two
# trunks of the partition without a wire so).
def shape_list(wire):
    found = []
    for shape in check_rules.wire_shapes(wire):
        layer = shape.getTechLayer().getName() if not shape.isVia() else "via"
        found.append((layer, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return sorted(found)


def copy_wire(net, source_net):
    """Give net the wire of source_net, another database's net."""
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    wire = odb.dbWire_create(net)
    wire.append(source_net.getWire())
    if shape_list(wire) != shape_list(source_net.getWire()):
        sys.exit(f"hold_trunks: trunk {net.getName()} was not copied exactly")


def release(block, held_path, ports):
    held_db = odb.dbDatabase.create()
    odb.read_db(held_db, held_path)
    held_block = held_db.getChip().getBlock()
    released = guides = 0
    for net in trunk_nets(block, ports):
        source_net = held_block.findNet(net.getName())
        if not net.isSpecial():
            if source_net is not None and source_net.getWire() is None and net.getWire() is not None:
                print(f"trunk {net.getName()} was not held and is routed")
                continue
            sys.exit(f"hold_trunks: trunk {net.getName()} is not held")
        if source_net is None or source_net.getWire() is None:
            sys.exit(f"hold_trunks: trunk {net.getName()} has no wire in {held_path}")
        copy_wire(net, source_net)
        for swire in list(net.getSWires()):
            odb.dbSWire_destroy(swire)
        for guide in list(net.getGuides()):
            odb.dbGuide_destroy(guide)
        for guide in source_net.getGuides():
            copy = odb.dbGuide.create(net, guide.getLayer(), guide.getViaLayer(), guide.getBox(), guide.isCongested())
            copy.setIsConnectedToTerm(guide.isConnectedToTerm())
            guides += 1
        if not list(net.getGuides()):
            sys.exit(f"hold_trunks: trunk {net.getName()} has no guides in {held_path}")
        net.clearSpecial()
        released += 1
    print(f"released trunks {released} with {guides} guides")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=(HOLD, RELEASE))
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("held_source", nargs="?")
    parser.add_argument("--ports", action="store_true")
    parser.add_argument("--unwired", action="store_true")
    arguments = parser.parse_args()
    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.source)
    block = db.getChip().getBlock()
    if arguments.mode == HOLD:
        hold(db, block, arguments.ports, arguments.unwired)
    else:
        if arguments.held_source is None:
            sys.exit("hold_trunks: release needs the held database")
        release(block, arguments.held_source, arguments.ports)
    odb.write_db(db, arguments.target)


if __name__ == "__main__":
    main()
