# ---------------------------------------------------------------------------
# test_scan_spares.py   Spare flops off the scan chains
# ---------------------------------------------------------------------------
import subprocess
import sys

CHAINS = "".join(f"{chain} 0 flop u_reg{chain} u_cg\n" for chain in range(4))
PLAN = "# plan\nspare_g000 0 0 N\n"


def netlist(spare_enable="tie_net", extra=""):
    cells = [f"  sg13g2_sdfrbpq_1 u_reg{chain} (.D(d), .SCD(s{chain}), .SCE(scan_en), .CLK(clk), .Q(q{chain}));"
             for chain in range(4)]
    cells.append("  sg13g2_tielo spare_g000_tie0 (.L_LO(tie_net));")
    cells.append(f"  sg13g2_sdfrbpq_1 spare_g000_dff (.D(tie_net), .SCD(tie_net), .SCE({spare_enable}), "
                 ".CLK(tie_net), .RESET_B(tie_net));")
    return "module top ();\n" + "\n".join(cells) + extra + "\nendmodule\n"


def run(tmp_path, text, plan=PLAN):
    (tmp_path / "chains.txt").write_text(CHAINS)
    (tmp_path / "plan.txt").write_text(plan)
    (tmp_path / "net.v").write_text(text)
    return subprocess.run([sys.executable, "scripts/scan_chain_lengths.py", "--chains", str(tmp_path / "chains.txt"),
                           "--netlist", str(tmp_path / "net.v"), "--spares", str(tmp_path / "plan.txt"),
                           "--output", str(tmp_path / "out.f")], capture_output=True, text=True)


def test_tied_spare_passes(tmp_path):
    result = run(tmp_path, netlist())
    assert result.returncode == 0, result.stdout
    assert "1 spare flops off the chains" in result.stdout


def test_spare_with_live_enable_fails(tmp_path):
    result = run(tmp_path, netlist(spare_enable="scan_en"))
    assert result.returncode == 1, result.stdout
    assert "without a tied-low scan enable" in result.stdout


def test_mission_flop_off_chain_still_fails(tmp_path):
    extra = "\n  sg13g2_sdfrbpq_1 u_lost (.D(d), .SCD(x), .SCE(scan_en), .CLK(clk), .Q(y));"
    result = run(tmp_path, netlist(extra=extra))
    assert result.returncode == 1, result.stdout
    assert "scan flops on no chain, first u_lost" in result.stdout


def test_spare_missing_from_netlist_fails(tmp_path):
    result = run(tmp_path, netlist(), plan=PLAN + "spare_g001 0 0 N\n")
    assert result.returncode == 1, result.stdout
    assert "not in the netlist, first spare_g001_dff" in result.stdout
