# ---------------------------------------------------------------------------
# test_fold_gate_copies.py   Folding of clock gate copies for equivalence
# ---------------------------------------------------------------------------
import re
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "scripts" / "fold_gate_copies.py"

NETLIST = """module top (clk, en, se, d, q1, q2);
 input clk;
 input en;
 input se;
 input d;
 output q1;
 output q2;
 wire gclk;
 wire leaf_a;
 wire leaf_b;
 wire se_buffered;
 wire \\g/u_cell_copy_1_gclk ;
 sg13g2_buf_4 clock_a (.A(clk), .X(leaf_a));
 sg13g2_buf_4 clock_b (.A(clk), .X(leaf_b));
 sg13g2_buf_2 scan_buffer (.A(se), .X(se_buffered));
 sg13g2_slgcp_1 \\g/u_cell  (.GATE(en), .SCE(se), .CLK(leaf_a), .GCLK(gclk));
 sg13g2_slgcp_1 \\g/u_cell_copy_1  (.GATE(GATE_NET), .SCE(se_buffered), .CLK(leaf_b), .GCLK(\\g/u_cell_copy_1_gclk ));
 sg13g2_dfrbpq_1 r1 (.D(d), .CLK(gclk), .Q(q1));
 sg13g2_dfrbpq_1 r2 (.D(d), .CLK(\\g/u_cell_copy_1_gclk ), .Q(q2));
endmodule
"""


def run(tmp_path, gate_net):
    source = tmp_path / "in.v"
    target = tmp_path / "out.v"
    source.write_text(NETLIST.replace("GATE_NET", gate_net))
    result = subprocess.run([sys.executable, str(SCRIPT), str(source), str(target)], capture_output=True, text=True)
    return result, target


def test_copy_with_the_same_sources_is_folded(tmp_path):
    result, target = run(tmp_path, "en")
    assert result.returncode == 0, result.stdout
    text = target.read_text()
    assert "u_cell_copy_1 " not in text
    assert re.search(r"r2 \(\.D\(d\), \.CLK\(gclk\s*\), \.Q\(q2\)\)", text)
    assert text.count("wire gclk;") == 1


def test_copy_on_another_enable_is_refused(tmp_path):
    result, _ = run(tmp_path, "d")
    assert result.returncode == 1
    assert "pin GATE" in result.stdout


def run_inverted(tmp_path, inverters):
    chain = ["se"] + [f"se_{index}" for index in range(inverters)]
    cells = "".join(f" sg13g2_inv_1 scan_inverter_{index} (.A({chain[index]}), .Y({chain[index + 1]}));\n"
                    for index in range(inverters))
    text = NETLIST.replace("GATE_NET", "en").replace(".SCE(se_buffered)", f".SCE({chain[-1]})")
    text = text.replace(" sg13g2_slgcp_1", cells + " sg13g2_slgcp_1", 1)
    text = text.replace(" wire se_buffered;\n", " wire se_buffered;\n" + "".join(f" wire {net};\n" for net in chain[1:]))
    source = tmp_path / "in.v"
    target = tmp_path / "out.v"
    source.write_text(text)
    return subprocess.run([sys.executable, str(SCRIPT), str(source), str(target)], capture_output=True, text=True)


def test_copy_behind_two_inverters_is_folded(tmp_path):
    result = run_inverted(tmp_path, 2)
    assert result.returncode == 0, result.stdout


def test_copy_behind_one_inverter_is_refused(tmp_path):
    result = run_inverted(tmp_path, 1)
    assert result.returncode == 1, result.stdout
    assert "pin SCE" in result.stdout
