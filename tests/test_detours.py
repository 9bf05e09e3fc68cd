import os
import subprocess

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def openroad_python(*arguments):
    command = ["openroad", "-python", "-no_init", "-exit", *arguments]
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=300)


# The detour check of a repair round: a detour that the earlier route had is
# kept, one that grows or that the round's route made fails.
@pytest.mark.parametrize("mode, code, counts", [
    ("clean", 0, ("over 3.0 times their span 1", "kept from the earlier route 1")),
    ("grown", 1, ("over 3.0 times their span 1", "kept from the earlier route 0")),
    ("made", 1, ("over 3.0 times their span 2", "kept from the earlier route 1")),
])
def test_detour_check(tmp_path, mode, code, counts):
    before, after = str(tmp_path / "before.odb"), str(tmp_path / "after.odb")
    made = openroad_python("tests/cases/detour_case.py", mode, before, after)
    assert made.returncode == 0, made.stdout + made.stderr
    nets = tmp_path / "nets.txt"
    nets.write_text("kept\nstraight\n")
    checked = openroad_python("scripts/route_detours.py", after, str(nets), str(tmp_path / "detours.txt"),
                              "--limit", "3", "--min-span", "20", "--kept-growth", "2", "--before", before)
    assert checked.returncode == code, checked.stdout + checked.stderr
    for count in counts:
        assert count in checked.stdout


def test_detour_check_without_before(tmp_path):
    before, after = str(tmp_path / "before.odb"), str(tmp_path / "after.odb")
    assert openroad_python("tests/cases/detour_case.py", "clean", before, after).returncode == 0
    nets = tmp_path / "nets.txt"
    nets.write_text("kept\nstraight\n")
    checked = openroad_python("scripts/route_detours.py", after, str(nets), str(tmp_path / "detours.txt"),
                              "--limit", "3", "--min-span", "20", "--before", str(tmp_path / "missing.odb"))
    assert checked.returncode != 0
