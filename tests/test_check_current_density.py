# ---------------------------------------------------------------------------
# test_check_current_density.py   Current density check on a small grid
# ---------------------------------------------------------------------------
import re
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "scripts" / "check_current_density.py"

TECH_LEF = """\
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

LAYER Metal4
  TYPE ROUTING ;
  DCCURRENTDENSITY AVERAGE 2 ;
END Metal4

LAYER Via4
  TYPE CUT ;
  DCCURRENTDENSITY AVERAGE 0.4 ;
END Via4

LAYER Metal5
  TYPE ROUTING ;
  DCCURRENTDENSITY AVERAGE 2 ;
END Metal5
"""

CELL_LEF = """\
MACRO pad_vdd
  CLASS PAD POWER ;
  SIZE 10 BY 20 ;
END pad_vdd
"""

# A Metal5 ring 2 um wide, a Metal4 strap 1 um wide and a via of four cuts
# where they cross, a Metal5 strap out to the pad, and the pad cell.
DEF = """\
VERSION 5.8 ;
DESIGN grid ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
VIAS 1 ;
    - via4_5_four + VIARULE via4Array + CUTSIZE 190 190  + LAYERS Metal4 Via4 Metal5  + CUTSPACING 290 290  + ENCLOSURE 50 50 50 50  + ROWCOL 2 2  ;
END VIAS
COMPONENTS 1 ;
    - pad_0 pad_vdd + FIXED ( 0 40000 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal5 2000 + SHAPE RING ( 20000 20000 ) ( 90000 20000 ) ( 90000 90000 ) ( 20000 90000 ) ( 20000 20000 )
      NEW Metal4 1000 + SHAPE STRIPE ( 50000 20000 ) ( 50000 90000 )
      NEW Metal5 2000 + SHAPE STRIPE ( 5000 50000 ) ( 20000 50000 )
      NEW Metal5 0 + SHAPE STRIPE ( 50000 20000 ) via4_5_four ;
END SPECIALNETS
END DESIGN
"""

HEADER = "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"

# Limits at 56%: 2.24 mA on the ring, 1.12 mA on the Metal4 strap, 0.224 mA
# a cut of the via
GOOD_ROWS = [
    "Metal5,5.0000,50.0000,Metal5,20.0000,50.0000,2.0e-03",
    "Metal5,20.0000,20.0000,Metal5,50.0000,20.0000,1.0e-03",
    "Metal5,50.0000,20.0000,Metal4,50.0000,20.0000,8.0e-04",
    "Metal4,50.0000,20.0000,Metal4,50.0000,90.0000,1.0e-03",
    "Metal5,3.0000,50.0000,Metal5,5.0000,50.0000,2.0e-03",
]


def write_inputs(folder, rows=GOOD_ROWS, def_text=DEF):
    (folder / "tech.lef").write_text(TECH_LEF)
    (folder / "cells.lef").write_text(CELL_LEF)
    (folder / "grid.def").write_text(def_text)
    currents = folder / "ir"
    currents.mkdir(exist_ok=True)
    (currents / "VDD.current.csv").write_text("\n".join([HEADER] + rows) + "\n")
    return folder


def run_check(folder, *extra):
    command = [sys.executable, str(SCRIPT), "--currents", str(folder / "ir"), "--lef", str(folder / "tech.lef"),
               "--def", str(folder / "grid.def"), "--cell-lef", str(folder / "cells.lef"),
               "--report", str(folder / "report.txt"), *extra]
    return subprocess.run(command, capture_output=True, text=True)


def replaced(rows, index, row):
    return rows[:index] + [row] + rows[index + 1:]


def test_grid_within_limits_passes(tmp_path):
    result = run_check(write_inputs(tmp_path))
    assert result.returncode == 0, result.stdout
    report = (tmp_path / "report.txt").read_text()
    assert "0 over the limit" in report
    assert "VDD pad connection" in report
    assert "in pad cells" in report


def test_strap_over_the_limit_fails(tmp_path):
    rows = replaced(GOOD_ROWS, 3, "Metal4,50.0000,20.0000,Metal4,50.0000,90.0000,1.2e-03")
    result = run_check(write_inputs(tmp_path, rows))
    assert result.returncode == 1, result.stdout
    assert "VIOLATION VDD Metal4 strap" in result.stdout


def test_via_over_the_limit_per_cut_fails(tmp_path):
    rows = replaced(GOOD_ROWS, 2, "Metal5,50.0000,20.0000,Metal4,50.0000,20.0000,1.0e-03")
    result = run_check(write_inputs(tmp_path, rows))
    assert result.returncode == 1, result.stdout
    assert "VIOLATION VDD Via4 via" in result.stdout


def test_split_via_takes_its_worst_part(tmp_path):
    # 0.5 and 0.3 mA over two halves of four cuts are 0.25 mA a cut at worst.
    rows = replaced(GOOD_ROWS, 2, "Metal5,49.8000,20.0000,Metal4,49.8000,20.0000,5.0e-04")
    rows.append("Metal5,50.2000,20.0000,Metal4,50.2000,20.0000,3.0e-04")
    result = run_check(write_inputs(tmp_path, rows))
    assert result.returncode == 1, result.stdout
    assert "VIOLATION VDD Via4 via" in result.stdout


def test_peak_scale_applies(tmp_path):
    result = run_check(write_inputs(tmp_path), "--peak-scale", "1.2")
    assert result.returncode == 1, result.stdout


def test_missing_current_file_fails(tmp_path):
    write_inputs(tmp_path)
    (tmp_path / "ir" / "VDD.current.csv").unlink()
    result = run_check(tmp_path)
    assert result.returncode == 2, result.stdout
    assert "FAIL currents" in result.stdout


def test_missing_def_fails(tmp_path):
    write_inputs(tmp_path)
    (tmp_path / "grid.def").unlink()
    result = run_check(tmp_path)
    assert result.returncode == 2, result.stdout


def test_unparsed_current_row_fails(tmp_path):
    rows = replaced(GOOD_ROWS, 1, "Metal5,20.0000,twenty,Metal5,50.0000,20.0000,1.0e-03")
    result = run_check(write_inputs(tmp_path, rows))
    assert result.returncode == 2, result.stdout
    assert "unparsed row" in result.stdout


def test_unparsed_def_wiring_fails(tmp_path):
    broken = DEF.replace("( 50000 20000 ) via4_5_four", "( 50000 20000 ) via4_5_eight")
    result = run_check(write_inputs(tmp_path, def_text=broken))
    assert result.returncode == 2, result.stdout
    assert "unknown via via4_5_eight" in result.stdout


def test_current_outside_every_shape_fails(tmp_path):
    rows = GOOD_ROWS + ["Metal4,70.0000,60.0000,Metal4,70.0000,80.0000,1.0e-05"]
    result = run_check(write_inputs(tmp_path, rows))
    assert result.returncode == 2, result.stdout
    assert "outside every cell" in result.stdout


# ---------------------------------------------------------------------------
# Kinds of shape
# ---------------------------------------------------------------------------
KIND_ROW = re.compile(r"^(?P<kind>[a-z][a-z ]*?) +(?P<layer>Metal\d|Via\d) +\d+ .* (?P<net>VDD) (?P<place>[a-z ]+)$")


def kind_rows(report):
    """Kind, layer and place of each row of the table by kind and layer."""
    table = report.split("Worst by kind and layer")[1]
    return [(match["kind"], match["layer"], match["place"])
            for match in map(KIND_ROW.match, table.splitlines()) if match]


def test_kinds_and_via_places(tmp_path):
    result = run_check(write_inputs(tmp_path))
    assert result.returncode == 0, result.stdout
    rows = kind_rows((tmp_path / "report.txt").read_text())
    assert ("ring", "Metal5", "ring") in rows
    assert ("strap", "Metal4", "strap") in rows
    assert ("pad connection", "Metal5", "pad connection") in rows
    assert ("via", "Via4", "ring") in rows


def test_macro_strap_layer(tmp_path):
    result = run_check(write_inputs(tmp_path), "--macro-strap-layer", "Metal4")
    assert result.returncode == 0, result.stdout
    rows = kind_rows((tmp_path / "report.txt").read_text())
    assert ("macro strap", "Metal4", "macro strap") in rows
    assert not [row for row in rows if row[0] == "strap"]


def test_macro_strap_layer_must_be_metal(tmp_path):
    result = run_check(write_inputs(tmp_path), "--macro-strap-layer", "Via4")
    assert result.returncode == 2, result.stdout
    assert "no routing layer" in result.stdout


def test_fill_and_pad_connection_via(tmp_path):
    # A Metal4 fill patch under the ring and a via on the pad connection
    # that reaches no wire below
    grid = DEF.replace("via4_5_four ;", """via4_5_four
      NEW Metal4 600 + SHAPE DRCFILL ( 60000 19000 ) ( 64000 19000 )
      NEW Metal5 0 + SHAPE STRIPE ( 12000 50000 ) via4_5_four ;""")
    rows = GOOD_ROWS + ["Metal4,60.0000,19.0000,Metal4,64.0000,19.0000,1.0e-04",
                        "Metal5,12.0000,50.0000,Metal4,12.0000,50.0000,1.0e-04"]
    result = run_check(write_inputs(tmp_path, rows, grid))
    assert result.returncode == 0, result.stdout
    rows = kind_rows((tmp_path / "report.txt").read_text())
    assert ("via pad", "Metal4", "stack") in rows
    assert ("via", "Via4", "pad connection") in rows
    assert ("via", "Via4", "ring") in rows
