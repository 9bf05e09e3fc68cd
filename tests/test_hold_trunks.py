import shutil

from test_trunk_repair import inspect, make_case, openroad_python


# HOLD AND RELEASE around a repair round's route. In mode unrouted the
# first trunk has no wire, as after a repair that changed its pins; the
# second trunk is routed.
def hold(database, target, *options):
    return openroad_python("scripts/hold_trunks.py", "hold", database, target, "--ports", *options)


def release(routed, target, source):
    return openroad_python("scripts/hold_trunks.py", "release", routed, target, source, "--ports")


def held_case(tmp_path):
    """The unrouted case held with --unwired: the case and the held database."""
    database = make_case(tmp_path, "unrouted")
    target = str(tmp_path / "held.odb")
    held = hold(database, target, "--unwired")
    assert held.returncode == 0, held.stdout + held.stderr
    return database, target, held.stdout


def test_hold_stops_on_a_trunk_without_a_wire(tmp_path):
    database = make_case(tmp_path, "unrouted")
    held = hold(database, str(tmp_path / "held.odb"))
    assert held.returncode != 0
    assert "trunk clknet_trunk has no wire" in held.stdout + held.stderr


def test_hold_leaves_an_unwired_trunk_to_the_route(tmp_path):
    _, target, printed = held_case(tmp_path)
    assert "trunk clknet_trunk has no wire: not held" in printed
    shown = inspect(target)
    assert "net clknet_trunk regular swires 0 layers none" in shown
    assert "net clknet_next special swires 1 layers Metal5" in shown


def test_release_takes_the_unheld_trunk_as_routed(tmp_path):
    database, target, _ = held_case(tmp_path)
    routed = openroad_python("tests/cases/trunk_repair_case.py", "route", target)
    assert routed.returncode == 0, routed.stdout + routed.stderr
    released_path = str(tmp_path / "released.odb")
    released = release(target, released_path, database)
    assert released.returncode == 0, released.stdout + released.stderr
    assert "trunk clknet_trunk was not held and is routed" in released.stdout
    shown = inspect(released_path)
    assert "net clknet_trunk regular swires 0 layers Metal5" in shown
    assert "net clknet_next regular swires 0 layers Metal5" in shown


def test_release_stops_on_an_unheld_trunk_left_unrouted(tmp_path):
    database, target, _ = held_case(tmp_path)
    released = release(target, str(tmp_path / "released.odb"), database)
    assert released.returncode != 0
    assert "trunk clknet_trunk is not held" in released.stdout + released.stderr


def test_release_stops_on_an_unheld_trunk_that_had_a_wire(tmp_path):
    database = make_case(tmp_path, "clean")
    copy = str(tmp_path / "copy.odb")
    shutil.copy(database, copy)
    released = release(copy, str(tmp_path / "released.odb"), database)
    assert released.returncode != 0
    assert "trunk clknet_trunk is not held" in released.stdout + released.stderr


# The held copy takes the router's patches too: the patch of mode patch on
# Metal5 (59.5 to 60.5 um by 12.61 to 13.01 um, in database units) stands
# among the special wire's boxes, grown as the paths are (the case's rule
# has no layer rules, so by nothing).
def test_hold_copies_the_patches(tmp_path):
    database = make_case(tmp_path, "patch")
    target = str(tmp_path / "held.odb")
    held = hold(database, target)
    assert held.returncode == 0, held.stdout + held.stderr
    shown = inspect(target)
    assert "box clknet_trunk Metal5 59500 12610 60500 13010" in shown, shown


def test_hold_of_a_wire_without_patches_adds_none(tmp_path):
    database = make_case(tmp_path, "clean")
    target = str(tmp_path / "held.odb")
    assert hold(database, target).returncode == 0
    boxes = [line for line in inspect(target).splitlines() if line.startswith("  box clknet_trunk")]
    assert len(boxes) == 1, boxes
