import os
import subprocess

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def openroad_python(*arguments):
    command = ["openroad", "-python", "-no_init", "-exit", *arguments]
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=300)


def make_case(tmp_path, mode):
    path = str(tmp_path / f"{mode}.odb")
    made = openroad_python("tests/cases/trunk_repair_case.py", mode, path)
    assert made.returncode == 0, made.stdout + made.stderr
    return path


def inspect(path):
    shown = openroad_python("tests/cases/trunk_repair_case.py", "inspect", path)
    assert shown.returncode == 0, shown.stdout + shown.stderr
    return shown.stdout


# PLAN: the rules script names the dipping trunk and the port net, which has
# no wire; the plan lists the trunk and leaves the port net to the route of
# the other nets.
def test_plan_lists_the_trunks_that_the_rules_script_names(tmp_path):
    database = make_case(tmp_path, "dip")
    rules = openroad_python("scripts/check_rules.py", "top", database, str(tmp_path / "rules"))
    assert "trunks 2 shapes" in rules.stdout, rules.stdout + rules.stderr
    trunks = tmp_path / "trunks.txt"
    planned = openroad_python("scripts/trunk_repair.py", "plan", database, str(tmp_path / "rules" / "trunks.rpt"),
                              str(trunks))
    assert planned.returncode == 0, planned.stdout + planned.stderr
    assert "left to the other nets' route: mclk" in planned.stdout
    assert trunks.read_text() == "clknet_trunk\n"


def test_plan_fails_on_an_unparsed_line(tmp_path):
    database = make_case(tmp_path, "dip")
    report = tmp_path / "trunks.rpt"
    report.write_text("trunk clknet_trunk Metal3 80000 12080 90000 12280\nshape of no kind\n")
    planned = openroad_python("scripts/trunk_repair.py", "plan", database, str(report), str(tmp_path / "trunks.txt"))
    assert planned.returncode != 0
    assert "unparsed line" in planned.stdout + planned.stderr


# PREPARE: the trunk (or each of the trunks named) loses its wire, the
# routed signal is held as a special net with its wire copied, and the cell
# beyond reach leaves the scratch database.
def prepare(tmp_path, names):
    database = make_case(tmp_path, "dip")
    scratch, nets = str(tmp_path / "scratch.odb"), tmp_path / "net.txt"
    prepared = openroad_python("scripts/trunk_repair.py", "prepare", database, ",".join(names), scratch, str(nets),
                               "--reach", "20")
    assert prepared.returncode == 0, prepared.stdout + prepared.stderr
    assert nets.read_text() == "".join(f"{name}\n" for name in names)
    shown = inspect(scratch)
    assert "net signal special swires 1 layers Metal3" in shown
    assert "far_cell" not in shown
    return shown


def test_prepare_holds_the_other_nets(tmp_path):
    shown = prepare(tmp_path, ["clknet_trunk"])
    assert "net clknet_trunk regular swires 0 layers none" in shown
    assert "net mclk special swires 0 layers none" in shown
    assert "clkbuf_first" in shown and "beside_cell" in shown


def test_prepare_takes_trunks_together(tmp_path):
    shown = prepare(tmp_path, ["clknet_trunk", "clknet_next"])
    assert "net clknet_trunk regular swires 0 layers none" in shown
    assert "net clknet_next regular swires 0 layers none" in shown
    assert "clkbuf_third" in shown


def test_prepare_fails_on_a_trunk_without_a_wire(tmp_path):
    database = make_case(tmp_path, "unrouted")
    prepared = openroad_python("scripts/trunk_repair.py", "prepare", database, "clknet_trunk",
                               str(tmp_path / "scratch.odb"), str(tmp_path / "net.txt"))
    assert prepared.returncode != 0


# MERGE: the new route is taken only when it is clean, has fewer shapes
# off the trunk layers and is within the length bound; otherwise the first
# route stays.
def merge(tmp_path, database_mode, routed_mode, names, drc, *extra):
    database = make_case(tmp_path, database_mode)
    routed_dir = tmp_path / "routed"
    routed_dir.mkdir()
    routed = make_case(routed_dir, routed_mode)
    nets, report, log = tmp_path / "net.txt", tmp_path / "drc.rpt", tmp_path / "repair.txt"
    nets.write_text("".join(f"{name}\n" for name in names))
    report.write_text(drc)
    target = str(tmp_path / "merged.odb")
    merged = openroad_python("scripts/trunk_repair.py", "merge", database, routed, str(nets), str(report), target, "top",
                             str(log), "--growth", "10", "--slack", "20", *extra)
    assert merged.returncode == 0, merged.stdout + merged.stderr
    return log.read_text(), inspect(target)


SHORT = "violation type: Short\n\tsrcs: net:clknet_trunk net:{}\n"


@pytest.mark.parametrize("routed_mode, drc, verdict, layers", [
    ("clean", "", "routed again clknet_trunk", "Metal5"),
    ("dip", "", "first route kept clknet_trunk: 1 shapes off the trunk layers against 1", "Metal3,Metal5"),
    ("long", "", "first route kept clknet_trunk: 211.0 um against 130.6 um", "Metal3,Metal5"),
    ("clean", SHORT.format("signal"), "first route kept clknet_trunk: violations", "Metal3,Metal5"),
    ("unrouted", "", "first route kept clknet_trunk: not routed", "Metal3,Metal5"),
])
def test_merge(tmp_path, routed_mode, drc, verdict, layers):
    log, shown = merge(tmp_path, "dip", routed_mode, ["clknet_trunk"], drc)
    assert log.startswith(verdict), log
    assert f"net clknet_trunk regular swires 0 layers {layers}" in shown


# Trunks routed together are taken together when they have fewer shapes
# off the trunk layers between them, even if one of them has more, and
# kept together otherwise.
@pytest.mark.parametrize("database_mode, routed_mode, drc, verdict, layers", [
    ("dip2", "clean", "", "routed again", ("Metal5", "Metal5")),
    ("dip2", "dip", "", "routed again", ("Metal3,Metal5", "Metal5")),
    ("dip", "dip2", "", "first route kept", ("Metal3,Metal5", "Metal5")),
    ("dip", "clean", SHORT.format("signal"), "first route kept", ("Metal3,Metal5", "Metal5")),
])
def test_merge_together(tmp_path, database_mode, routed_mode, drc, verdict, layers):
    log, shown = merge(tmp_path, database_mode, routed_mode, ["clknet_trunk", "clknet_next"], drc)
    lines = log.splitlines()
    assert [line.split(" clknet")[0] for line in lines] == [verdict, verdict], log
    assert f"net clknet_trunk regular swires 0 layers {layers[0]}" in shown
    assert f"net clknet_next regular swires 0 layers {layers[1]}" in shown


def test_merge_together_names_the_trunk_in_its_verdict(tmp_path):
    log, _ = merge(tmp_path, "dip", "clean", ["clknet_trunk", "clknet_next"], SHORT.format("signal"))
    assert log.splitlines()[1] == "first route kept clknet_next: clknet_trunk violations", log


# A trunk kept for violations against another trunk is written down with
# it for a route together; a signal net in the way is not a partner, and
# a report that does not name the trunk itself writes nothing.
@pytest.mark.parametrize("routed_mode, drc, partners", [
    ("clean", SHORT.format("clknet_next") + SHORT.format("signal"), "clknet_trunk,clknet_next\n"),
    ("clean", SHORT.format("signal"), ""),
    ("dip", "violation type: Short\n\tsrcs: net:clknet_next net:signal\n", ""),
])
def test_merge_writes_partners(tmp_path, routed_mode, drc, partners):
    listed = tmp_path / "partners.txt"
    listed.write_text("")
    log, _ = merge(tmp_path, "dip", routed_mode, ["clknet_trunk"], drc, "--partners", str(listed))
    assert log.startswith("first route kept clknet_trunk"), log
    assert listed.read_text() == partners


# With --replace, a new route with as many shapes off the trunk layers is
# taken (a trunk routed again for a violation that the router missed), but
# not one with more.
@pytest.mark.parametrize("database_mode, routed_mode, verdict, layers", [
    ("dip", "dip", "routed again clknet_trunk", "Metal3,Metal5"),
    ("clean", "dip", "first route kept clknet_trunk: 1 shapes off the trunk layers against 0", "Metal5"),
])
def test_merge_replace(tmp_path, database_mode, routed_mode, verdict, layers):
    log, shown = merge(tmp_path, database_mode, routed_mode, ["clknet_trunk"], "", "--replace")
    assert log.startswith(verdict), log
    assert f"net clknet_trunk regular swires 0 layers {layers}" in shown


# With --reach, as prepare had it, a new route with a shape beyond that
# reach of the trunk's guides (14.4 to 158.4 um by 7.2 to 21.6 um) is not
# taken: the scratch database held nothing there. The long route's detour
# reaches 52.8 um north, within 40 um but not 20.
@pytest.mark.parametrize("routed_mode, reach, verdict", [
    ("clean", "20", "routed again clknet_trunk"),
    ("long", "20", "first route kept clknet_trunk: 3 shapes beyond the reach of its guides"),
    ("long", "40", "first route kept clknet_trunk: 211.0 um against 130.6 um"),
])
def test_merge_reach(tmp_path, routed_mode, reach, verdict):
    log, _ = merge(tmp_path, "dip", routed_mode, ["clknet_trunk"], "", "--reach", reach)
    assert log.startswith(verdict), log
