"""Tests of the ECO release step for a pin without access (flow/eco.tcl, ECO_STEP=release with ECO_PIN)

The database is tests/cases/eco_release/build_db.tcl's three cells: ff, whose CLK is on the wired clock net clk, an
inverter 2 um from it on the wired net d, and one 26 um away on far_net. The step runs with OpenROAD and the asap7
platform, as the flow runs it.
"""

import os
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASE = ROOT / "tests" / "cases" / "eco_release"
PLATFORM_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"

# Which nets still have a wire, one "name 0|1" line each
WIRES = 'read_db $::env(DATABASE)\nforeach net [[ord::get_db_block] getNets] { puts "WIRE [$net getName] ' \
        '[expr {[$net getWire] ne "NULL"}]" }\n'


@pytest.fixture(scope="module")
def database(tmp_path_factory):
    folder = tmp_path_factory.mktemp("eco_release")
    path = folder / "start.odb"
    result = subprocess.run(["openroad", "-exit", "-no_init", str(CASE / "build_db.tcl")], capture_output=True,
                            text=True, env={**os.environ, "OUT": str(path), "PLATFORM_DIR": str(PLATFORM_DIR)},
                            timeout=300)
    assert result.returncode == 0 and path.exists(), result.stdout + result.stderr
    return path


def release(database, tmp_path, pin, reroute=None):
    build = tmp_path / "build"
    (build / "reports").mkdir(parents=True)
    shutil.copy(database, build / "10_2_eco_unrouted.odb")
    environment = {**os.environ, "ECO_STEP": "release", "ECO_PIN": pin, "BUILD_DIR": str(build),
                   "PLATFORM_DIR": str(PLATFORM_DIR)}
    environment.pop("ECO_CLOCK_REROUTE", None)
    if reroute is not None:
        (tmp_path / "reroute.txt").write_text("\n".join(reroute) + "\n")
        environment["ECO_CLOCK_REROUTE"] = str(tmp_path / "reroute.txt")
    result = subprocess.run(["openroad", "-exit", "-no_init", "flow/eco.tcl"], cwd=ROOT, capture_output=True,
                            text=True, env=environment, timeout=600)
    script = tmp_path / "wires.tcl"
    script.write_text(WIRES)
    listing = subprocess.run(["openroad", "-exit", "-no_init", str(script)], capture_output=True, text=True,
                             env={**os.environ, "DATABASE": str(build / "10_2_eco_unrouted.odb")}, timeout=300)
    assert listing.returncode == 0, listing.stdout + listing.stderr
    wires = dict(line.split()[1:] for line in listing.stdout.splitlines() if line.startswith("WIRE "))
    return result, wires


def test_clock_pin_of_a_leaf_routed_again_frees_its_neighbours(database, tmp_path):
    result, wires = release(database, tmp_path, "ff/CLK", reroute=["clk"])
    assert result.returncode == 0, result.stdout + result.stderr
    assert "Released 1 nets around pin ff/CLK" in result.stdout
    assert wires == {"clk": "1", "d": "0", "far_net": "1"}


def test_clock_pin_of_a_held_clock_net_stops_the_step(database, tmp_path):
    result, wires = release(database, tmp_path, "ff/CLK")
    assert result.returncode != 0
    assert "the router has no access to pin ff/CLK of clock net clk, which it does not route" in result.stdout
    assert wires == {"clk": "1", "d": "1", "far_net": "1"}


def test_a_pin_that_the_cell_lacks_stops_the_step(database, tmp_path):
    result, _ = release(database, tmp_path, "ff/SE", reroute=["clk"])
    assert result.returncode != 0
    assert "no pin SE on ff" in result.stdout
