# ---------------------------------------------------------------------------
# test_check_floorplan.py   Floorplan check on a good and a broken placement
# ---------------------------------------------------------------------------
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
import check_floorplan  # noqa: E402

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


def test_chain_reach_keeps_polarity():
    # Q -> inverter -> inverter -> SCD passes, one inverter alone does not.
    components = {"inv_a": ("sg13g2_inv_1",), "inv_b": ("sg13g2_inv_2",), "buf": ("sg13g2_buf_1",)}
    nets = {"q": [("inv_a", "A"), ("buf", "A")], "middle": [("inv_a", "Y"), ("inv_b", "A")],
            "scd": [("inv_b", "Y")], "single": [("buf", "X")]}
    pins_of = {"inv_a": {"A": "q", "Y": "middle"}, "inv_b": {"A": "middle", "Y": "scd"},
               "buf": {"A": "q", "X": "single"}}
    layout = {"nets": nets}
    assert check_floorplan.reaches("q", "scd", layout, components, pins_of)
    assert check_floorplan.reaches("q", "single", layout, components, pins_of)
    assert not check_floorplan.reaches("q", "middle", layout, components, pins_of)
