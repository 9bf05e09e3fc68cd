"""Hold the routed trunks as special nets for a route of the other nets
around them, and release them afterwards.

Run with OpenROAD's Python:
  hold_trunks.py hold ROUTED TARGET
  hold_trunks.py release ROUTED TARGET HELD_SOURCE
"""
import sys
import odb

HOLD, RELEASE = "hold", "release"
mode, source, target = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


# A clock port net routes with the other nets, as in route_trunks.tcl.
def trunk_nets():
    return [net for net in block.getNets() if net.getNonDefaultRule() is not None and not net.getBTerms()]


# HOLD
# On the trunk layers each shape is grown by the rule's extra spacing, so
# that the other nets keep the double spacing to the held shapes. The copy
# takes paths and vias, not the router's patches (the Python binding gives
# no patch rectangles), so the finishing route after the release repairs
# the few places where another net meets a patch.
def hold():
    if not trunk_nets():
        sys.exit("hold_trunks: no net with the trunk rule")
    rule = trunk_nets()[0].getNonDefaultRule()
    tech = db.getTech()
    extra = {}
    for layer in tech.getLayers():
        layer_rule = rule.getLayerRule(layer)
        if layer_rule is not None and layer_rule.getSpacing() > layer.getSpacing():
            extra[layer.getName()] = layer_rule.getSpacing() - layer.getSpacing()
    held = shapes = vias = 0
    for net in trunk_nets():
        wire = net.getWire()
        if wire is None:
            sys.exit(f"hold_trunks: trunk {net.getName()} has no wire")
        if list(net.getSWires()):
            sys.exit(f"hold_trunks: trunk {net.getName()} already has special wires")
        swire = odb.dbSWire_create(net, "ROUTED")
        iterator = odb.dbWirePathItr()
        iterator.begin(wire)
        path = odb.dbWirePath()
        while iterator.getNextPath(path):
            path_shape = odb.dbWirePathShape()
            while iterator.getNextShape(path_shape):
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
        # the router refuses guides on a special net
        for guide in list(net.getGuides()):
            odb.dbGuide_destroy(guide)
        net.setSpecial()
        held += 1
    # The router writes access points back for every pin and crashes on the
    # preferred access points that an earlier route left on the pins of a
    # special net (signal 11 in dbITerm::setAccessPoint), so they are cleared.
    cleared = 0
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            iterm.clearPrefAccessPoints()
            cleared += 1
    print(f"preferred access points cleared on {cleared} pins")
    print(f"held trunks {held}: {shapes} shapes, {vias} vias, grown by "
          + ", ".join(f"{name} {value / dbu:.2f} um" for name, value in sorted(extra.items())))


# RELEASE
# The router drops the wires of special nets when it writes its results,
# so the trunk wires are copied back from the database that was held, and
# their guides with them: a trunk without guides that the finishing route's
# antenna rounds took the wire off was never routed again (r08 left two
# trunks of the partition without a wire so).
def shape_list(wire):
    found = []
    iterator = odb.dbWirePathItr()
    iterator.begin(wire)
    path = odb.dbWirePath()
    while iterator.getNextPath(path):
        path_shape = odb.dbWirePathShape()
        while iterator.getNextShape(path_shape):
            shape = path_shape.shape
            layer = shape.getTechLayer().getName() if not shape.isVia() else "via"
            found.append((layer, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return sorted(found)


def release():
    held_db = odb.dbDatabase.create()
    odb.read_db(held_db, sys.argv[4])
    held_block = held_db.getChip().getBlock()
    released = guides = 0
    for net in trunk_nets():
        if not net.isSpecial():
            sys.exit(f"hold_trunks: trunk {net.getName()} is not held")
        source_net = held_block.findNet(net.getName())
        if source_net is None or source_net.getWire() is None:
            sys.exit(f"hold_trunks: trunk {net.getName()} has no wire in {sys.argv[4]}")
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        wire = odb.dbWire_create(net)
        wire.append(source_net.getWire())
        if shape_list(wire) != shape_list(source_net.getWire()):
            sys.exit(f"hold_trunks: trunk {net.getName()} was not copied exactly")
        for swire in list(net.getSWires()):
            odb.dbSWire_destroy(swire)
        for guide in list(net.getGuides()):
            odb.dbGuide_destroy(guide)
        for guide in source_net.getGuides():
            copy = odb.dbGuide.create(net, guide.getLayer(), guide.getViaLayer(), guide.getBox(), guide.isCongested())
            copy.setIsConnectedToTerm(guide.isConnectedToTerm())
            guides += 1
        if not list(net.getGuides()):
            sys.exit(f"hold_trunks: trunk {net.getName()} has no guides in {sys.argv[4]}")
        net.clearSpecial()
        released += 1
    print(f"released trunks {released} with {guides} guides")


if mode == HOLD:
    hold()
elif mode == RELEASE:
    release()
else:
    sys.exit(f"hold_trunks: unknown mode {mode}")
odb.write_db(db, target)
