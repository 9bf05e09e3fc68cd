import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LIMITS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                      "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json")


# The summary of the strict antenna deck: a metal ratio up to the allowance
# stands, a higher one fails, and so does a via ratio, any other rule's
# shape, and a log that stops before the deck's last rule.
@pytest.mark.parametrize("mode, code, line", [
    ("clean", 0, "0 nets over a ratio, 0 other rules broken; 0 failing, 0 standing"),
    ("standing", 0, "Ant.b_Metal3 210.0 against 200, highest 210.0, 2 rules: stands (up to 220)"),
    ("over", 1, "Ant.b_Metal3 250.0 against 200, highest 250.0, 2 rules: fails"),
    ("via", 1, "Ant.d_Via2 25.0 against 20, highest 25.0, 1 rules: fails"),
    ("well", 1, "Ant.h: 1 shapes: fails"),
    ("cut", 2, "the deck did not reach its last rule"),
])
def test_antenna_report(tmp_path, mode, code, line):
    report, log, out = str(tmp_path / "case.lyrdb"), str(tmp_path / "case.log"), str(tmp_path / "summary.txt")
    made = subprocess.run([sys.executable, "tests/cases/antenna_report_case.py", mode, report, log], cwd=ROOT,
                          capture_output=True, text=True)
    assert made.returncode == 0, made.stderr
    checked = subprocess.run([sys.executable, "scripts/antenna_report.py", report, log, "--limits", LIMITS,
                              "--allow", "220", "--out", out], cwd=ROOT, capture_output=True, text=True)
    assert checked.returncode == code, checked.stdout + checked.stderr
    assert line in checked.stdout + checked.stderr
