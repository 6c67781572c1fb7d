"""Tests of the ECO route loops' ways out (flow/backend.mk, flow/revisions.mk): every failure says which step failed
and shows the tail of its log.

The loop's text is taken from `make -n`, as make would run it, and runs with a stand-in `openroad` on PATH that plays
the route, check and release steps of one case each.
"""

import os
import re
import stat
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent

# Each loop: the make arguments that print its recipe with its start taken as made, and the attempt's name in it
LOOPS = {
    "eco": (["-o", "build/pab/stamps/eco", "build/pab/10_eco.odb"], "route attempt", "10_eco_1.log"),
    "drive": (["-o", "build/pab/stamps/eco_drive", "build/pab/10_eco_drive.odb", "REVISION=pab_eco1",
               "REVISION_FROM=/nonexistent"], "drive route attempt", "10_eco_drive_1.log"),
}

# The stand-in openroad: ECO_STEP picks the case's line and exit code for the route, check and release steps
STAND_IN = """#!/bin/bash
case "$ECO_STEP" in
  route) echo "$CASE_ROUTE"; exit "${CASE_ROUTE_CODE:-0}" ;;
  check) echo "check done"; exit 0 ;;
  release) echo "$CASE_RELEASE"; exit "${CASE_RELEASE_CODE:-0}" ;;
  *) echo "unexpected step $ECO_STEP"; exit 3 ;;
esac
"""


def loop_text(name):
    arguments, _, _ = LOOPS[name]
    result = subprocess.run(["make", "-n", "--no-print-directory", *arguments], cwd=ROOT, capture_output=True,
                            text=True, env={**os.environ, "MAKEFLAGS": ""})
    assert result.returncode == 0, result.stderr
    found = re.search(r"^\s*for attempt in .*?^\s*done", result.stdout, re.MULTILINE | re.DOTALL)
    assert found, result.stdout
    text = found.group(0)
    return text + "\n"


def run_loop(name, tmp_path, **case):
    bin_folder = tmp_path / "bin"
    bin_folder.mkdir()
    stand_in = bin_folder / "openroad"
    stand_in.write_text(STAND_IN)
    stand_in.chmod(stand_in.stat().st_mode | stat.S_IEXEC)
    for folder in ("build/pab/logs", "build/pab/reports", "build/pab/drive/reports"):
        (tmp_path / folder).mkdir(parents=True)
    (tmp_path / "flow").symlink_to(ROOT / "flow")
    environment = {**os.environ, "PATH": f"{bin_folder}:{os.environ['PATH']}"}
    environment.update({key.upper(): str(value) for key, value in case.items()})
    return subprocess.run(["bash", "-o", "pipefail", "-c", loop_text(name)], cwd=tmp_path, capture_output=True,
                          text=True, env=environment, timeout=60)


@pytest.mark.parametrize("name", sorted(LOOPS))
def test_a_clean_first_attempt_ends_the_loop(name, tmp_path):
    result = run_loop(name, tmp_path, case_route="Wiring held on 10 nets; 2 nets to route")
    assert result.returncode == 0, result.stdout + result.stderr


@pytest.mark.parametrize("name", sorted(LOOPS))
def test_a_failed_release_says_so_with_its_log(name, tmp_path):
    pin = r"u_a/line\[3\]$_DFF_P_/CLK"
    result = run_loop(name, tmp_path, case_route_code=1,
                      case_route=f"[ERROR DRT-1231] Pin {pin} does not have access point",
                      case_release_code=1, case_release="Error: eco.tcl, 239: the release could not go on")
    _, attempt, _ = LOOPS[name]
    assert result.returncode == 1
    assert f"{attempt} 1: no access to {pin}" in result.stdout
    assert f"{attempt} 1: the release failed, see " in result.stdout
    assert "Error: eco.tcl, 239: the release could not go on" in result.stdout


@pytest.mark.parametrize("name", sorted(LOOPS))
def test_a_route_stopped_without_verdict_says_so_with_its_log(name, tmp_path):
    result = run_loop(name, tmp_path, case_route_code=137,
                      case_route="[INFO DRT-0195] Start 2nd optimization iteration.")
    _, attempt, log = LOOPS[name]
    assert result.returncode == 1
    assert f"{attempt} 1 failed (exit code 137), see " in result.stdout and log in result.stdout
    assert "[INFO DRT-0195] Start 2nd optimization iteration." in result.stdout
