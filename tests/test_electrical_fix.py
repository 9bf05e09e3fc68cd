import os
import re
import subprocess

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SLOW_LIB = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lib",
                        "sg13g2_stdcell_slow_1p08V_125C.lib")


# The fix stage's slew and capacitance fixes (flow/common/electrical_fix.tcl)
# on tests/cases/electrical_case.py, with a slew limit of 0.09 ns and a
# load limit of 0.17 pF on every pin, wires from a SPEF of the placement's
# estimates.
def fix(tmp_path, **extra):
    database = str(tmp_path / "case.odb")
    made = subprocess.run(["openroad", "-python", "-no_init", "-exit", "tests/cases/electrical_case.py", database],
                          cwd=ROOT, capture_output=True, text=True, timeout=300,
                          env=dict(os.environ, PYTHONPATH=os.path.join(ROOT, "tests", "cases")))
    assert made.returncode == 0, made.stdout + made.stderr
    env = dict(os.environ, CASE_DB=database, SLOW_LIB=SLOW_LIB, CASE_SLEW="0.09", CASE_LOAD="0.17",
               CASE_SPEF=str(tmp_path / "case.spef"), CASE_REPORT=str(tmp_path / "report.txt"), **extra)
    written = subprocess.run(["openroad", "-no_init", "-exit", "tests/cases/electrical_fix.tcl"], cwd=ROOT,
                             capture_output=True, text=True, timeout=300, env=env)
    assert written.returncode == 0, written.stdout + written.stderr
    return subprocess.run(["openroad", "-no_init", "-exit", "tests/cases/electrical_fix.tcl"], cwd=ROOT,
                          capture_output=True, text=True, timeout=300, env=env)


def test_each_kind_of_pin_is_mended(tmp_path):
    run = fix(tmp_path)
    out = run.stdout
    assert run.returncode == 0, out + run.stderr
    assert "2 outputs over their capacitance limit" in out, out
    # A gate over its load limit gets a buffer at its pin; the largest
    # buffer hands its farther half to a new one.
    assert "heavy_driver/Y: sg13g2_buf_4 inserted at its pin" in out
    assert "wide_driver/X: sg13g2_buf_16 is the largest buffer; its 5 farther loads move to sg13g2_buf_4" in out
    # A net that the load fix edited is taken too, on its new driver.
    assert re.search(r"heavy_load_0/A: driver fix_load\d+ \(sg13g2_buf_4\), fix_load\d+ sized to sg13g2_buf_16, "
                     r"the largest buffer: .*heavy_load_0/A move to sg13g2_buf_4", out), out
    # A small buffer is sized up until its load meets the limit.
    assert "small_load_0/A, small_driver/X: driver small_driver (sg13g2_buf_2), small_driver sized to " \
           "sg13g2_buf_8\n" in out
    # Any other driver gets a buffer at its output.
    assert "gate_load_0/A, gate_driver/Y: driver gate_driver (sg13g2_nor2_1) gets sg13g2_buf_4" in out
    # Behind the largest buffer the far loads move to a buffer of their own.
    assert "largest_load_3/A, largest_load_2/A: driver largest_driver (sg13g2_buf_16), the largest buffer: " \
           "largest_load_3/A, largest_load_2/A move to sg13g2_buf_4" in out
    # On a clock net the far sinks get a clock buffer beside the leaf's.
    assert "driver clock_leaf_driver (sg13g2_buf_16), the largest buffer on a clock net: 2 sinks within 30 um " \
           "to sg13g2_buf_8 fix_clock_slew_0 on clock_root" in out
    assert "net fix_clock_slew_0_net CLOCK: fix_clock_slew_0 sg13g2_buf_8 -> clock_flop_2 clock_flop_3" in out
    # Outputs over only through their input's slew are met once that is.
    assert "heavy_load_0/Y: met after the edits above" in out
    assert "near" not in out.split("edits ")[0]
    # On the wires estimated again, every load pin that was over meets the
    # limit.
    loads = re.findall(r"^after (\S+/(?:A|CLK)) (\S+) (\w+)$", out, re.M)
    assert len(loads) == 26, out
    assert all(verdict == "met" for _, _, verdict in loads), loads


# Listed weaknesses, each seen here: the clock split lengthens the parent
# trunk, which then drives the far sinks' wire (0.18 pF against 0.17), and
# a buffer sized up at a weak gate's output loads that gate (the nor2_1's
# own output at 0.258 ns against the case's 0.09 ns, where a standard
# cell's own limit is 2.5 ns).
def test_listed_weaknesses(tmp_path):
    run = fix(tmp_path)
    assert run.returncode == 0, run.stdout + run.stderr
    assert "capacitance violations after 1" in run.stdout
    assert re.search(r"clock_root_driver/X\s+0.17\s+0.18", run.stdout), run.stdout
    assert re.search(r"^after gate_driver/Y 0.2\d+ over$", run.stdout, re.M), run.stdout


def test_an_unread_violation_stops_the_fixes(tmp_path):
    run = fix(tmp_path, MANGLE_REPORT="1")
    assert run.returncode != 0
    assert "FLOW CHECK FAILED: read 42 of 43 slew violation lines, against the timer's 42" in run.stdout, run.stdout
