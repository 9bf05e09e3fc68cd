import os
import subprocess

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SLOW_LIB = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lib",
                        "sg13g2_stdcell_slow_1p08V_125C.lib")


def split(tmp_path, loads, **extra):
    database = str(tmp_path / "case.odb")
    made = subprocess.run(["openroad", "-python", "-no_init", "-exit", "tests/cases/fanout_case.py", str(loads),
                           database], cwd=ROOT, capture_output=True, text=True, timeout=300)
    assert made.returncode == 0, made.stdout + made.stderr
    run = subprocess.run(["openroad", "-no_init", "-exit", "tests/cases/fanout_split.tcl"], cwd=ROOT,
                         capture_output=True, text=True, timeout=300,
                         env=dict(os.environ, CASE_DB=database, SLOW_LIB=SLOW_LIB, **extra))
    return run


# 10 loads against 8: the driver keeps 7 and a new buffer takes the 3
# farthest, so that the driver drives 8.
def test_ten_loads_split_once(tmp_path):
    run = split(tmp_path, 10)
    assert run.returncode == 0, run.stdout + run.stderr
    assert "driver/X drove 10 loads against 8, 3 moved to 1 sg13g2_buf_2" in run.stdout, run.stdout
    assert "buffer driver sg13g2_buf_1 loads 8" in run.stdout
    assert "buffer fanout_split_0 sg13g2_buf_2 loads 3" in run.stdout
    assert "split 1" in run.stdout


# 20 loads: two buffers of at most 8, the driver at 8.
def test_twenty_loads_take_two_buffers(tmp_path):
    run = split(tmp_path, 20)
    assert run.returncode == 0, run.stdout + run.stderr
    assert "drove 20 loads against 8, 14 moved to 2 sg13g2_buf_2" in run.stdout, run.stdout
    assert "buffer driver sg13g2_buf_1 loads 8" in run.stdout
    assert "buffer fanout_split_0 sg13g2_buf_2 loads 8" in run.stdout
    assert "buffer fanout_split_1 sg13g2_buf_2 loads 6" in run.stdout


def test_eight_loads_are_left(tmp_path):
    run = split(tmp_path, 8)
    assert run.returncode == 0, run.stdout + run.stderr
    assert "split 0" in run.stdout
    assert "fanout_split" not in run.stdout


def test_an_unread_violation_stops_the_split(tmp_path):
    run = split(tmp_path, 10, MANGLE_REPORT="1")
    assert run.returncode != 0
    assert "FLOW CHECK FAILED: read 1 of 2 fanout violations from the report" in run.stdout, run.stdout


# 9 loads: the report leaves the slack of -1 blank; one buffer takes 2.
def test_nine_loads_with_a_blank_slack(tmp_path):
    run = split(tmp_path, 9)
    assert run.returncode == 0, run.stdout + run.stderr
    assert "driver/X drove 9 loads against 8, 2 moved to 1 sg13g2_buf_2" in run.stdout, run.stdout
    assert "buffer driver sg13g2_buf_1 loads 8" in run.stdout
