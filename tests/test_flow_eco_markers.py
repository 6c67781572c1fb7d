"""Tests of flow/eco_markers.py, which sets aside the markers that an ECO revision's route loop made again unchanged"""

import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "eco_markers"
SCRIPT = ROOT / "flow" / "eco_markers.py"


def run(reports, attempt):
    return subprocess.run([sys.executable, str(SCRIPT), "--reports", str(reports), "--attempt", str(attempt)],
                          capture_output=True, text=True)


def markers(path):
    return [line for line in path.read_text().splitlines() if line.startswith("violation type:")]


def test_first_attempt_sets_nothing_aside(tmp_path):
    shutil.copy(CASES / "attempt_1.rpt", tmp_path / "10_eco_drc_1.rpt")
    result = run(tmp_path, 1)
    assert result.returncode == 0, result.stderr
    assert len(markers(tmp_path / "10_eco_drc_1.rpt")) == 3
    assert markers(tmp_path / "10_eco_check_accepted.rpt") == []


def test_repeat_is_set_aside_moved_marker_and_short_are_not(tmp_path):
    shutil.copy(CASES / "attempt_1.rpt", tmp_path / "10_eco_drc_1.rpt")
    assert run(tmp_path, 1).returncode == 0
    shutil.copy(CASES / "attempt_2.rpt", tmp_path / "10_eco_drc_2.rpt")
    result = run(tmp_path, 2)
    assert result.returncode == 0, result.stderr
    assert markers(tmp_path / "10_eco_check_accepted.rpt") == ["violation type: Corner Spacing"]
    left = (tmp_path / "10_eco_drc_2.rpt").read_text()
    assert "18.1850" in left and "violation type: Short" in left and "Corner Spacing" not in left
    assert (tmp_path / "10_eco_drc_2_all.rpt").read_text() == (CASES / "attempt_2.rpt").read_text()


def test_set_aside_marker_stays_aside(tmp_path):
    shutil.copy(CASES / "attempt_1.rpt", tmp_path / "10_eco_drc_1.rpt")
    assert run(tmp_path, 1).returncode == 0
    shutil.copy(CASES / "attempt_2.rpt", tmp_path / "10_eco_drc_2.rpt")
    assert run(tmp_path, 2).returncode == 0
    # The router's violations stopped attempt 3, so it has no full list; attempt 4's check shows the same marker.
    shutil.copy(CASES / "attempt_1.rpt", tmp_path / "10_eco_drc_4.rpt")
    assert run(tmp_path, 4).returncode == 0
    assert "Corner Spacing" not in (tmp_path / "10_eco_drc_4.rpt").read_text()
    assert len(markers(tmp_path / "10_eco_check_accepted.rpt")) == 1


def test_unreadable_marker_fails(tmp_path):
    (tmp_path / "10_eco_drc_1.rpt").write_text("violation type: Short\nsrcs: net:a net:b\n")
    result = run(tmp_path, 1)
    assert result.returncode != 0
    assert "cannot read the marker" in result.stderr


def test_empty_report_fails(tmp_path):
    (tmp_path / "10_eco_drc_1.rpt").write_text("")
    assert run(tmp_path, 1).returncode != 0
