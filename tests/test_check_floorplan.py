"""Floorplan check on bad reports"""

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts" / "check_floorplan.py"
CASES = ROOT / "tests" / "cases"


def run_check(report):
    return subprocess.run([sys.executable, str(CHECK), str(report)], capture_output=True, text=True)


def test_descriptor_pins_on_wrong_edge_fail():
    done = run_check(CASES / "floorplan_din_on_east.txt")
    print(done.stdout)
    assert done.returncode != 0
    assert "din_ pins" in done.stdout


def test_missing_scan_section_fails():
    done = run_check(CASES / "floorplan_no_scan_section.txt")
    print(done.stdout)
    assert done.returncode != 0
    assert "section [scan] missing" in done.stdout


def test_missing_report_fails(tmp_path):
    done = run_check(tmp_path / "absent.txt")
    assert done.returncode != 0


def test_hold_group_back_to_back_fails():
    # Floorplan report of the placed layout before the hold column (bank 0
    # facing west and bank 1 facing east, back to back)
    done = run_check(CASES / "floorplan_bad_hold_back_to_back.txt")
    print(done.stdout)
    assert done.returncode != 0
    assert "hold macros do not all face east" in done.stdout
