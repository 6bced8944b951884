# ---------------------------------------------------------------------------
# test_spares.py   Spare group check on a good and broken layouts
# ---------------------------------------------------------------------------
import os
import re
import subprocess
import sys
from pathlib import Path

RESULTS = Path(os.environ.get("PNR_RESULTS", "build/pnr"))
LAYOUT = Path(os.environ.get("SPARE_CHECK_DEF", str(RESULTS / "4_place.def")))
PLAN = RESULTS / "spares_plan.txt"
LEF = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"


def run_check(def_file, plan=PLAN, revision="0x01"):
    return subprocess.run([sys.executable, "scripts/spares.py", "check", "--def", str(def_file), "--lef", str(LEF),
                           "--plan", str(plan), "--revision", revision, "--base"], capture_output=True, text=True)


def layout_text():
    assert LAYOUT.exists(), f"{LAYOUT} is missing: run the flow through placement first"
    return LAYOUT.read_text()


def test_layout_passes():
    result = run_check(LAYOUT)
    assert result.returncode == 0, result.stdout


def test_moved_spare_fails(tmp_path):
    text = layout_text()
    line = re.search(r"- spare_g010_xor2 sg13g2_xor2_1 \+ FIXED \( (\d+) (\d+) \)", text)
    assert line
    moved = line.group(0).replace("( %s " % line.group(1), "( %d " % (int(line.group(1)) + 480))
    bad = tmp_path / "moved.def"
    bad.write_text(text.replace(line.group(0), moved))
    result = run_check(bad)
    assert result.returncode == 1, result.stdout
    assert "spare_g010_xor2: at" in result.stdout


def test_input_off_its_tie_fails(tmp_path):
    text = layout_text()
    assert "( spare_g020_dff D )" in text
    bad = tmp_path / "untied.def"
    bad.write_text(text.replace("( spare_g020_dff D )", "", 1))
    result = run_check(bad)
    assert result.returncode == 1, result.stdout
    assert "spare_g020_dff/D: floating" in result.stdout


def test_group_left_out_fails(tmp_path):
    # The group and its plan line go, so only the reach can show it
    text = layout_text()
    kept = [line for line in text.splitlines(keepends=True) if not re.match(r"\s*- spare_g050_\w+ sg13g2_", line)]
    bad = tmp_path / "no_group.def"
    bad.write_text("".join(kept))
    plan = tmp_path / "plan.txt"
    plan.write_text("".join(line for line in PLAN.read_text().splitlines(keepends=True)
                            if not line.startswith("spare_g050 ")))
    result = run_check(bad, plan)
    assert result.returncode == 1, result.stdout
    assert "row points lie beyond 150 um" in result.stdout


def test_other_revision_value_fails():
    result = run_check(LAYOUT, revision="0x02")
    assert result.returncode == 1, result.stdout
    assert "revision bit 0: tie-low cell drives nothing" in result.stdout
    assert "revision bit 1: tie-high cell drives nothing" in result.stdout


def test_split_revision_pair_fails(tmp_path):
    text = layout_text()
    line = re.search(r"(- u_core\\/u_regs\\/u_revision\\/g_bit\\\[3\\\]\.u_high sg13g2_tiehi \+ \w+ \( )(\d+) (\d+)", text)
    assert line
    bad = tmp_path / "split.def"
    bad.write_text(text.replace(line.group(0), "%s%d %s" % (line.group(1), int(line.group(2)) + 48000, line.group(3))))
    result = run_check(bad)
    assert result.returncode == 1, result.stdout
    assert "revision bit 3: tie cells" in result.stdout
