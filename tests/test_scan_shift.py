# ============================================================================
# test_scan_shift.py : scan chain trace and shift bench on small netlists
# ============================================================================

import importlib.util
import os
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests/cases/scan"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELLS = sorted(str(path) for path in (FLOW_HOME / "platforms/asap7/verilog/stdcell").glob("asap7sc7p5t_*.v"))
MEMORIES = sorted(str(path) for path in (ROOT / "rtl/macro_models").glob("*.sv"))
LANE_CLOCKS = "core_clk rx_clk tx_clk"
TOP_CLOCKS = "core_clk rx_clk0 tx_clk core_clk rx_clk1 tx_clk core_clk tx_clk apb_clk"

spec = importlib.util.spec_from_file_location("scan_chains", ROOT / "scripts/scan_chains.py")
scan_chains = importlib.util.module_from_spec(spec)
spec.loader.exec_module(scan_chains)


def trace(netlists, top, clocks, capsys, models=None):
    arguments = []
    for netlist in netlists:
        arguments += ["--netlist", str(netlist)]
    models = CELLS if models is None else models
    status = scan_chains.main(arguments + ["--top", top, "--clocks", clocks]
                              + (["--models", *models] if models else []))
    return status, capsys.readouterr().out


def shift(name, netlists, top, clocks, build, models=()):
    result = subprocess.run(
        ["make", "--no-print-directory", "-f", "tools/scan.mk", "scan-shift",
         f"FLOW_HOME={FLOW_HOME}", f"SCAN_BUILD={build}", f"SCAN_NAME={name}",
         f"SCAN_NETLISTS={' '.join(str(CASES / netlist) for netlist in netlists)}",
         f"SCAN_TOP={top}", f"SCAN_CLOCKS={clocks}", f"SCAN_EXTRA_MODELS={' '.join(models)}",
         "SCAN_THREADS=1"],
        cwd=ROOT, capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


# ============================================================================
# Trace
# ============================================================================

def test_cell_models_found():
    assert CELLS, f"no ASAP7 cell models under {FLOW_HOME}"


def test_good_lane_traces(capsys):
    status, output = trace([CASES / "good_lane.v"], "ohp_lane", LANE_CLOCKS, capsys)
    assert status == 0, output
    assert "chain  0  clock core_clk    length     4  inverting" in output
    assert "chain  1  clock rx_clk      length     3  inverting" in output
    assert "chain  2  clock tx_clk      length     2  true" in output
    assert "scan flops 9, on chains 9" in output


def test_broken_lane_fails(capsys):
    status, output = trace([CASES / "broken_lane.v"], "ohp_lane", LANE_CLOCKS, capsys)
    assert status == 1
    assert "scan input of \\core_reg[2]$_DFF_P_ comes from data_gate.Y" in output
    assert "chains hold 7 of 9 scan flops" in output
    assert "TRACE FAIL" in output


def test_swapped_lane_fails(capsys):
    status, output = trace([CASES / "swapped_lane.v"], "ohp_lane", LANE_CLOCKS, capsys)
    assert status == 1
    assert "chain 0 ends at scan_out[2]" in output
    assert "chain 2 ends at scan_out[0]" in output


def test_swapped_top_fails(capsys):
    status, output = trace([CASES / "good_lane.v", CASES / "swapped_top.v"], "hochtor_ohp", TOP_CLOCKS, capsys,
                           models=CELLS + MEMORIES)
    assert status == 1
    assert "chain 3 runs on rx_clk1, expected core_clk" in output
    assert "chain 3 ends at scan_out[4]" in output


def test_wrong_clock_order_fails(capsys):
    status, output = trace([CASES / "good_lane.v"], "ohp_lane", "rx_clk core_clk tx_clk", capsys)
    assert status == 1
    assert "chain 0 runs on core_clk, expected rx_clk" in output


def test_unparsed_line_fails(tmp_path, capsys):
    netlist = tmp_path / "lane.v"
    text = (CASES / "good_lane.v").read_text()
    netlist.write_text(text.replace(" wire rx_gclk;", " wire rx_gclk;\n specparam delay = 1;"))
    status, output = trace([netlist], "ohp_lane", LANE_CLOCKS, capsys)
    assert status == 1
    assert "lane.v:35: unparsed netlist line" in output


def test_missing_netlist_fails(tmp_path, capsys):
    status, output = trace([tmp_path / "absent.v"], "ohp_lane", LANE_CLOCKS, capsys)
    assert status == 1
    assert "missing file" in output


def test_missing_models_fail(capsys):
    status, output = trace([CASES / "good_lane.v"], "ohp_lane", LANE_CLOCKS, capsys, models=[])
    assert status == 1
    assert "no cell models" in output


# ============================================================================
# Shift in the simulator
# ============================================================================

def test_good_lane_shifts(tmp_path):
    status, output = shift("good", ["good_lane.v"], "ohp_lane", LANE_CLOCKS, tmp_path)
    assert status == 0, output
    assert "SCAN SHIFT PASS: 3 chains, 40 shifts" in output


def test_gated_lane_fails_in_simulation(tmp_path):
    status, output = shift("gated", ["gated_lane.v"], "ohp_lane", LANE_CLOCKS, tmp_path)
    assert status != 0, output
    assert "TRACE PASS" in output
    assert "misses    37  FAIL  rx_clk" in output
    assert "SCAN SHIFT FAIL: 1 of 3 chains" in output


def test_good_top_shifts(tmp_path):
    status, output = shift("top", ["good_lane.v", "good_top.v"], "hochtor_ohp", TOP_CLOCKS, tmp_path, MEMORIES)
    assert status == 0, output
    assert "SCAN SHIFT PASS: 9 chains, 40 shifts" in output


def test_swapped_lane_stops_before_simulation(tmp_path):
    status, output = shift("swapped", ["swapped_lane.v"], "ohp_lane", LANE_CLOCKS, tmp_path)
    assert status != 0
    assert "TRACE FAIL" in output
    assert not (tmp_path / "swapped/sim.log").exists()
