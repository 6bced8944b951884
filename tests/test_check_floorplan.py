# ---------------------------------------------------------------------------
# test_check_floorplan.py   Floorplan check on a good and a broken placement
# ---------------------------------------------------------------------------
import os
import re
import subprocess
import sys
from pathlib import Path

RESULTS = Path(os.environ.get("PNR_RESULTS", "build/pnr"))
PLACED = RESULTS / "4_place.def"
CHAINS = RESULTS / "scan_chains.txt"


def run_check(def_file):
    return subprocess.run([sys.executable, "scripts/check_floorplan.py", "--def", str(def_file), "--chains", str(CHAINS)],
                          capture_output=True, text=True)


def test_placed_design_passes():
    assert PLACED.exists(), f"{PLACED} is missing: run the flow through placement first"
    result = run_check(PLACED)
    assert result.returncode == 0, result.stdout


def test_pad_moved_to_another_edge_fails(tmp_path):
    assert PLACED.exists(), f"{PLACED} is missing: run the flow through placement first"
    text = PLACED.read_text()

    # Swap the places of the core clock pad (south) and the law_valid pad (east)
    place = r"(- {name}\\?[./]u_cell \S+ .*?\+ (?:FIXED|PLACED|FIRM) )(\( -?\d+ -?\d+ \) \w+)"
    clock = re.search(place.format(name="u_pad_core_clk"), text, re.S)
    valid = re.search(place.format(name="u_pad_law_valid"), text, re.S)
    assert clock and valid
    broken = text.replace(clock.group(0), clock.group(1) + "@VALID@").replace(valid.group(0), valid.group(1) + clock.group(2))
    broken = broken.replace("@VALID@", valid.group(2))
    bad = tmp_path / "moved_pad.def"
    bad.write_text(broken)

    result = run_check(bad)
    assert result.returncode == 1, result.stdout
    assert "VIOLATION south edge" in result.stdout
    assert "VIOLATION east edge" in result.stdout
