import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
LENGTHS = (3, 3, 3, 3, 3, 3, 3, 2)


def small_netlist(lengths=LENGTHS, wrong_clock=False, tied=False, plain_gate=False, stray=False):
    """Eight chains: chain 0 behind a clock gate, chain 1 behind a clock buffer,
    a hold buffer in chain 2, and chain 7 on axil_clk."""
    lines = [
        "module westerly_trs (clk, axil_clk, rst_n, axil_rst_n, test_mode, scan_en, scan_in, scan_out);",
        " input clk;", " input axil_clk;", " input rst_n;", " input axil_rst_n;",
        " input test_mode;", " input scan_en;", " input [7:0] scan_in;", " output [7:0] scan_out;",
        " sg13g2_tielo tie (.L_LO(low));",
        " sg13g2_mux2_1 core_reset (.A0(low), .A1(rst_n), .S(test_mode), .X(core_rst_n));",
        " sg13g2_mux2_1 axil_reset (.A0(low), .A1(axil_rst_n), .S(test_mode), .X(axil_rst_sync_n));",
        " sg13g2_buf_1 clock_buffer (.A(clk), .X(leaf_clk));",
        " RM_IHPSG13_2P_512x32_c2_bm_bist bank (.A_CLK(clk), .B_CLK(clk), .A_MEN(low), .B_MEN(low));",
    ]
    if plain_gate:
        lines.append(" sg13g2_lgcp_1 lane_gate (.GATE(low), .CLK(clk), .GCLK(lane_clk));")
    else:
        lines.append(" sg13g2_slgcp_1 lane_gate (.GATE(low), .SCE(test_mode), .CLK(clk), .GCLK(lane_clk));")
    for chain, length in enumerate(lengths):
        clock = {0: "lane_clk", 1: "leaf_clk", 7: "axil_clk"}.get(chain, "clk")
        reset = "axil_rst_sync_n" if chain == 7 else "core_rst_n"
        previous = f"scan_in[{chain}]"
        for index in range(length):
            flop_clock = "clk" if wrong_clock and chain == 7 and index == 1 else clock
            source = "low" if tied and chain == 3 and index == 1 else previous
            lines.append(f" sg13g2_sdfrbpq_1 flop_{chain}_{index} (.CLK({flop_clock}), .D(low),"
                         f" .RESET_B({reset}), .SCD({source}), .SCE(scan_en), .Q(q_{chain}_{index}));")
            previous = f"q_{chain}_{index}"
            if chain == 2 and index == 0:
                lines.append(f" sg13g2_dlygate4sd3_1 hold_{chain} (.A({previous}), .X(held_{chain}));")
                previous = f"held_{chain}"
        lines.append(f" sg13g2_buf_1 out_{chain} (.A({previous}), .X(scan_out[{chain}]));")
    if stray:
        lines.append(" sg13g2_sdfrbpq_1 stray (.CLK(clk), .D(low), .RESET_B(core_rst_n),"
                     " .SCD(low), .SCE(scan_en), .Q(stray_q));")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def simulate(tmp_path, text, *options):
    netlist = tmp_path / "small.v"
    netlist.write_text(text)
    return subprocess.run(
        [sys.executable, str(ROOT / "scripts/scan_shift/run.py"), str(netlist),
         "--work", str(tmp_path / "work"), "--threads", "2", "--spread", "0", *options],
        cwd=ROOT, capture_output=True, text=True, timeout=900)


def test_small_netlist_passes(tmp_path):
    result = simulate(tmp_path, small_netlist())
    assert result.returncode == 0, result.stdout + result.stderr
    assert "chains hold 23 of 23 scan flops" in result.stdout
    assert "scan_shift: PASS" in result.stdout


BREAKS = {
    "chain 7 loses the pattern with axil_clk shifting": {"wrong_clock": True},
    "chain 3 loses the pattern with clk shifting": {"tied": True},
    "chain 0 loses the pattern with clk shifting": {"plain_gate": True},
    "the chains hold 23 flops, the netlist 24": {"stray": True},
    "clk chains differ by 1 flops": {"lengths": (4,) + LENGTHS[1:]},
}


@pytest.mark.parametrize("miss", sorted(BREAKS))
def test_broken_netlist_fails(tmp_path, miss):
    result = simulate(tmp_path, small_netlist(**BREAKS[miss]))
    assert result.returncode != 0, result.stdout
    assert "scan_shift: FAIL" in result.stdout
    assert f"MISS {miss}" in result.stdout, result.stdout


def test_netlist_that_cannot_build_fails(tmp_path):
    result = simulate(tmp_path, small_netlist().replace("endmodule", ""))
    assert result.returncode != 0, result.stdout
    assert "cannot run" in result.stdout
