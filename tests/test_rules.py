import os
import subprocess

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def openroad_python(*arguments):
    command = ["openroad", "-python", "-no_init", "-exit", *arguments]
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=300)


@pytest.mark.parametrize("mode, code, counts", [
    ("clean", 0, ("padding 0 of 2", "trunks 0 shapes", "reserved 0 of 1")),
    ("faulty", 1, ("padding 2 of 2", "trunks 1 shapes", "reserved 1 of 1")),
    ("drop", 1, ("padding 0 of 2", "trunks 1 shapes", "reserved 0 of 1")),
    ("bridge", 0, ("padding 0 of 2", "trunks 0 shapes", "reserved 0 of 1")),
])
def test_rules_script(tmp_path, mode, code, counts):
    database = str(tmp_path / f"{mode}.odb")
    made = openroad_python("tests/cases/rules_case.py", mode, database)
    assert made.returncode == 0, made.stdout + made.stderr
    checked = openroad_python("scripts/check_rules.py", "partition", database, str(tmp_path / "reports"))
    assert checked.returncode == code, checked.stdout + checked.stderr
    for count in counts:
        assert count in checked.stdout


def test_rules_script_without_database(tmp_path):
    checked = openroad_python("scripts/check_rules.py", "partition", str(tmp_path / "missing.odb"), str(tmp_path))
    assert checked.returncode == 2
