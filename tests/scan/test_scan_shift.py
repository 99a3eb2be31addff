"""The scan shift check on small chains: good ones, and each fault that it must catch."""

import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

# One chain of four SDFH cells with a buffer, an inverter and a clock gate on
# the way, so the chain inverts once more than its flops do.
GOOD = """
module gcd_row (clk, rst_n, scan_en, scan_in, scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input scan_in;
 output scan_out;

 wire gated_clk;
 wire link0;
 wire link1;
 wire link2;
 wire link3;
 wire link4;

 ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(1'b0), .SE(scan_en), .GCLK(gated_clk));
 BUFx2_ASAP7_75t_L in_buffer (.A(scan_in), .Y(link0));
 SDFHx1_ASAP7_75t_L first (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(link0), .QN(link1));
 SDFHx1_ASAP7_75t_L second (.CLK(clk), .D(link3), .SE(scan_en), .SI(link1), .QN(link2));
 INVx1_ASAP7_75t_L flip (.A(link2), .Y(link3));
 SDFHx2_ASAP7_75t_SL third (.CLK(gated_clk), .D(link1), .SE(scan_en), .SI(link3), .QN(link4));
 SDFHx1_ASAP7_75t_L fourth (.CLK(gated_clk), .D(link2), .SE(scan_en), .SI(link4), .QN(scan_out));
endmodule
"""

# Two chains of two flops, one in each clock domain of the top
TWO_CLOCKS = """
module garonne_gcd (clk, rr_clk, rst_n, rr_rst_n, scan_en, scan_in, scan_out);
 input clk;
 input rr_clk;
 input rst_n;
 input rr_rst_n;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire core_link;
 wire ring_link;

 SDFHx1_ASAP7_75t_L core_first (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[0]), .QN(core_link));
 SDFHx1_ASAP7_75t_L core_second (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(core_link), .QN(scan_out[0]));
 SDFHx1_ASAP7_75t_L ring_first (.CLK(rr_clk), .D(rr_rst_n), .SE(scan_en), .SI(scan_in[1]), .QN(ring_link));
 SDFHx1_ASAP7_75t_L ring_second (.CLK(rr_clk), .D(rr_rst_n), .SE(scan_en), .SI(ring_link), .QN(scan_out[1]));
endmodule
"""


def shift(tmp_path, netlist_text, environment=None, level="gcd_row"):
    netlist = tmp_path / "chain.v"
    netlist.write_text(netlist_text)
    result = subprocess.run([sys.executable, str(ROOT / "scripts/scan_shift.py"), level,
                             "--netlist", str(netlist), "--work", str(tmp_path / "work")],
                            capture_output=True, text=True, env=environment, timeout=600)
    print(result.stdout)
    print(result.stderr[-2000:])
    return result


def test_good_chain_passes(tmp_path):
    result = shift(tmp_path, GOOD)
    assert result.returncode == 0
    assert "PASS  scan_in -> scan_out: 4 flops, clock clk, shift 4 cycles inverted" in result.stdout
    assert "SCAN SHIFT PASS" in result.stdout


def test_skipped_flop_fails(tmp_path):
    # fourth takes its scan input from second, past third
    result = shift(tmp_path, GOOD.replace(".SI(link4)", ".SI(link3)"))
    assert result.returncode == 1
    assert "forks after second" in result.stdout
    assert "SCAN SHIFT FAIL" in result.stdout


def test_flop_out_of_shift_fails(tmp_path):
    # second never sees scan_en, so it loads its functional input instead
    result = shift(tmp_path, GOOD.replace(".D(link3), .SE(scan_en)", ".D(link3), .SE(1'b0)"))
    assert result.returncode == 1
    assert "expected 4 cycles inverted" in result.stdout
    assert "SCAN SHIFT FAIL" in result.stdout


def test_two_clocks_pass(tmp_path):
    result = shift(tmp_path, TWO_CLOCKS, level="garonne_gcd")
    assert result.returncode == 0
    assert "PASS  scan_in[0] -> scan_out[0]: 2 flops, clock clk, shift 2 cycles" in result.stdout
    assert "PASS  scan_in[1] -> scan_out[1]: 2 flops, clock rr_clk, shift 2 cycles" in result.stdout


def test_crossed_chains_fail(tmp_path):
    # the two chains' last flops trade outputs
    netlist = TWO_CLOCKS.replace(".QN(scan_out[0])", ".QN(swapped)").replace(".QN(scan_out[1])", ".QN(scan_out[0])")
    netlist = netlist.replace(".QN(swapped)", ".QN(scan_out[1])")
    result = shift(tmp_path, netlist, level="garonne_gcd")
    assert result.returncode == 1
    assert "ends at scan_out[1] instead of scan_out[0]" in result.stdout
    assert "SCAN SHIFT FAIL" in result.stdout


def test_mixed_clocks_fail(tmp_path):
    # ring_second on the core clock: the chain still shifts, but holds two domains
    result = shift(tmp_path, TWO_CLOCKS.replace("ring_second (.CLK(rr_clk)", "ring_second (.CLK(clk)"),
                   level="garonne_gcd")
    assert result.returncode == 1
    assert "clocks clk, rr_clk" in result.stdout
    assert "SCAN SHIFT FAIL" in result.stdout


def test_missing_netlist_fails(tmp_path):
    result = subprocess.run([sys.executable, str(ROOT / "scripts/scan_shift.py"), "gcd_row",
                             "--netlist", str(tmp_path / "absent.v"), "--work", str(tmp_path / "work")],
                            capture_output=True, text=True, timeout=60)
    print(result.stdout)
    assert result.returncode == 1
    assert "no netlist or database" in result.stdout
    assert "SCAN SHIFT FAIL" in result.stdout


def test_unparsable_netlist_fails(tmp_path):
    result = shift(tmp_path, GOOD.replace("endmodule", ""))
    assert result.returncode == 1
    assert "yosys failed" in result.stdout
    assert "SCAN SHIFT FAIL" in result.stdout


def test_missing_simulator_fails(tmp_path):
    tools = tmp_path / "tools"
    tools.mkdir()
    for name in ("make", "yosys", "sh", "bash"):
        os.symlink(shutil.which(name), tools / name)
    result = shift(tmp_path, GOOD, dict(os.environ, PATH=str(tools)))
    assert result.returncode == 1
    assert "verilator is not installed" in result.stdout
    assert "SCAN SHIFT FAIL" in result.stdout
