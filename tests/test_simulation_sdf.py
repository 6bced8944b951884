# ---------------------------------------------------------------------------
# test_simulation_sdf.py   SDF adjustments for the timing simulation
# ---------------------------------------------------------------------------
import re
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "scripts" / "simulation_sdf.py"

SDF = """(DELAYFILE
 (SDFVERSION "3.0")
 (DESIGN "top")
 (DIVIDER /)
 (TIMESCALE 1ns)
 (CELL
  (CELLTYPE "RM_IHPSG13_1P_256x32_c2_bm_bist")
  (INSTANCE u_macro)
  (DELAY
   (ABSOLUTE
    (IOPATH A_CLK A_DOUT[0] (5.1000::5.2000) (5.0000::5.1000))
    (IOPATH A_CLK A_DOUT[1] (5.1000::5.2000) (5.0000::5.1000))
   )
  )
  (TIMINGCHECK
    (HOLD (posedge A_ADDR[0]) (posedge A_CLK) (0.7900::0.7900))
    (HOLD (negedge A_ADDR[0]) (posedge A_CLK) (0.6400::0.6400))
    (HOLD (posedge A_ADDR[1]) (posedge A_CLK) (0.8000::0.8000))
    (HOLD (negedge A_ADDR[1]) (posedge A_CLK) (0.6600::0.6600))
    (SETUP (posedge A_ADDR[0]) (posedge A_CLK) (-0.6800::-0.6800))
    (SETUP (negedge A_ADDR[0]) (posedge A_CLK) (-0.5400::-0.5400))
    (SETUP (posedge A_ADDR[1]) (posedge A_CLK) (-0.7000::-0.7000))
    (SETUP (negedge A_ADDR[1]) (posedge A_CLK) (-0.5600::-0.5600))
    (HOLD (posedge A_MEN) (posedge A_CLK) (0.2600::0.2600))
    (HOLD (negedge A_MEN) (posedge A_CLK) (0.2900::0.2900))
    (SETUP (posedge A_MEN) (posedge A_CLK) (0.4300::0.4300))
    (SETUP (negedge A_MEN) (posedge A_CLK) (0.5300::0.5300))
  )
 )
 (CELL
  (CELLTYPE "sg13g2_sdfrbpq_1")
  (INSTANCE u_sync\\/stage1\\$_DFF_PN0_)
  (DELAY
   (ABSOLUTE
    (IOPATH CLK Q (0.2750::0.2750) (0.2870::0.2870))
   )
  )
  (TIMINGCHECK
    (SETUP (posedge D) (posedge CLK) (0.3180::0.3180))
    (HOLD (posedge D) (posedge CLK) (-0.2400::-0.2400))
  )
 )
)
"""


def run(tmp_path, text, quiet=("*/stage1$_DFF_*",), pins=()):
    source = tmp_path / "in.sdf"
    target = tmp_path / "out.sdf"
    source.write_text(text)
    options = ["--quiet", *quiet] + (["--quiet-pins", *pins] if pins else [])
    result = subprocess.run([sys.executable, str(SCRIPT), str(source), str(target), *options],
                            capture_output=True, text=True)
    return result, target


def test_read_rows_are_copied_to_the_bist_clock(tmp_path):
    result, target = run(tmp_path, SDF)
    assert result.returncode == 0, result.stdout
    text = target.read_text()
    assert "(IOPATH A_BIST_CLK A_DOUT[1] (5.1000::5.2000) (5.0000::5.1000))" in text
    assert "2 read rows of 1 SRAMs" in result.stdout


def test_address_windows_are_merged_over_edges_and_bits(tmp_path):
    result, target = run(tmp_path, SDF)
    assert result.returncode == 0, result.stdout
    text = target.read_text()
    assert len(re.findall(r"\(SETUP \(\w+ A_ADDR\[\d\]\) \(posedge A_CLK\) \(-0.5400::-0.5400\)\)", text)) == 4
    assert len(re.findall(r"\(HOLD \(\w+ A_ADDR\[\d\]\) \(posedge A_CLK\) \(0.8000::0.8000\)\)", text)) == 4
    assert "(SETUP (negedge A_MEN) (posedge A_CLK) (0.5300::0.5300))" in text
    assert "(HOLD (posedge A_MEN) (posedge A_CLK) (0.2600::0.2600))" in text


def test_synchronizer_checks_are_left_out(tmp_path):
    result, target = run(tmp_path, SDF)
    assert result.returncode == 0, result.stdout
    text = target.read_text()
    assert "(SETUP (posedge D)" not in text
    assert "(IOPATH CLK Q (0.2750::0.2750)" in text
    assert "quiet: u_sync/stage1$_DFF_PN0_" in result.stdout


def test_scan_input_checks_are_left_out_on_request(tmp_path):
    text = SDF.replace("INSTANCE u_sync\\/stage1", "INSTANCE u_reg\\/value").replace("(posedge D)", "(posedge SCD)")
    result, target = run(tmp_path, text, quiet=(), pins=("SCD",))
    assert result.returncode == 0, result.stdout
    assert "(posedge SCD)" not in target.read_text()
    assert "2 rows of SCD pins left out" in result.stdout
    result, target = run(tmp_path, text, quiet=())
    assert result.returncode == 0, result.stdout
    assert "(SETUP (posedge SCD) (posedge CLK) (0.3180::0.3180))" in target.read_text()


def test_pattern_without_match_fails(tmp_path):
    result, _ = run(tmp_path, SDF, quiet=("*/nothing*",))
    assert result.returncode == 1
    assert "no instance matches" in result.stdout


def test_cut_file_fails(tmp_path):
    result, target = run(tmp_path, SDF[:SDF.index("  (TIMINGCHECK\n    (SETUP (posedge D)")])
    assert result.returncode == 1
    assert not target.exists()
