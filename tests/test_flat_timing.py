# ============================================================================
# test_flat_timing.py : flat timing, clock and SLVT checks on small cases
# ============================================================================

import os
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
FLAT = ROOT / "tests/cases/flat"
VT = ROOT / "tests/cases/vt"


# ============================================================================
# Flat timing and clock trees
# ============================================================================

# The timer comes from the make include (make flat-tests), so that no tool is
# named here. Without it the tests fail, since a check that cannot run fails.
@pytest.fixture
def timer():
    command = os.environ.get("FLAT_STA", "")
    assert command, "FLAT_STA names no timer; run these tests through make flat-tests"
    return command


def settings(out, **changes):
    libraries = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    values = {
        "FLAT_DESIGN": "mini_top",
        "FLAT_MODE": "func",
        "FLAT_CORNER": "slow",
        "FLAT_LIBS": f"{libraries}/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz "
                     f"{libraries}/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
        "FLAT_MACRO_LIBS": "",
        "FLAT_NETLISTS": f"{FLAT}/lane.v {FLAT}/top.v",
        "FLAT_SPEF": f"{FLAT}/top.spef",
        "FLAT_LANE_SPEF": f"{FLAT}/lane.spef",
        "FLAT_LANE_INSTANCES": "u_lane0 u_lane1",
        "FLAT_SDC": f"{FLAT}/top.sdc",
        "FLAT_OUT": str(out),
        "FLAT_TREE_CLOCKS": "core_clk",
        "FLAT_TREE_SKEW": "100",
        "FLAT_TREE_INSERTION": "595",
        "FLAT_RX_CLOCKS": "u_lane0/rx_clk rx_clk0 u_lane1/rx_clk rx_clk1",
        "FLAT_RX_SKEW": "80",
        "FLAT_RX_INSERTION": "350",
    }
    values.update(changes)
    return {**os.environ, **values}


def run(timer, script, tmp_path, **changes):
    result = subprocess.run([timer, "-exit", "-threads", "1", str(ROOT / "scripts" / script)],
                            cwd=ROOT, env=settings(tmp_path, **changes), capture_output=True, text=True,
                            timeout=120)
    return result.returncode, result.stdout + result.stderr


def test_good_design_passes(timer, tmp_path):
    status, output = run(timer, "flat_timing.tcl", tmp_path)
    assert status == 0, output
    assert "PASS flat timing mini_top func slow" in output
    assert "annotation: every driver with a load annotated, 2 drivers without a load" in output
    for group in ("core_clk", "rx_clk0", "rx_clk1", "path delay"):
        assert f"\n{group:14} " in output, output
    assert (tmp_path / "setup_paths.rpt").stat().st_size > 0


def test_negative_slack_fails(timer, tmp_path):
    status, output = run(timer, "flat_timing.tcl", tmp_path, FLAT_SDC=f"{FLAT}/top_tight.sdc")
    assert status == 1, output
    assert "FAIL setup core_clk: 4 endpoints" in output
    assert "FAIL hold rx_clk1: 1 endpoints" in output


def test_missing_file_fails(timer, tmp_path):
    status, output = run(timer, "flat_timing.tcl", tmp_path, FLAT_SPEF=f"{FLAT}/absent.spef")
    assert status == 1, output
    assert f"FAIL missing: {FLAT}/absent.spef" in output


def test_unlinked_instance_fails(timer, tmp_path):
    status, output = run(timer, "flat_timing.tcl", tmp_path, FLAT_NETLISTS=f"{FLAT}/lane.v {FLAT}/top_unlinked.v")
    assert status == 1, output
    assert "FAIL link: 1 instances without a Liberty cell, first: {u_lane0 (mini_lane_v2)}" in output


def test_missing_lane_netlist_fails(timer, tmp_path):
    status, output = run(timer, "flat_timing.tcl", tmp_path, FLAT_NETLISTS=f"{FLAT}/top.v")
    assert status == 1, output
    assert "FAIL link: 2 instances without a Liberty cell" in output


def test_truncated_spef_fails(timer, tmp_path):
    status, output = run(timer, "flat_timing.tcl", tmp_path, FLAT_LANE_SPEF=f"{FLAT}/lane_truncated.spef")
    assert status == 1, output
    assert "FAIL annotation:" in output and "{u_lane0/cf/QN (unannotated)}" in output


def test_clock_trees_pass(timer, tmp_path):
    status, output = run(timer, "clock_report.tcl", tmp_path)
    assert status == 0, output
    assert "PASS clock trees mini_top slow: 1 block trees, 2 receive trees" in output
    assert "rx_clk1    u_rx1_buf/Y" in output


def test_clock_skew_fails(timer, tmp_path):
    status, output = run(timer, "clock_report.tcl", tmp_path, FLAT_TREE_SKEW="20")
    assert status == 1, output
    assert "FAIL core_clk from core_clk: skew" in output


def test_receive_insertion_fails(timer, tmp_path):
    status, output = run(timer, "clock_report.tcl", tmp_path, FLAT_RX_INSERTION="40")
    assert status == 1, output
    assert "FAIL rx_clk0 from rx_clk0: insertion" in output
    assert "rx_clk1 from u_rx1_buf/Y" not in output


# ============================================================================
# SLVT share
# ============================================================================

def vt_share(*netlists, limit="28"):
    result = subprocess.run(["python3", str(ROOT / "scripts/vt_share.py"), "--top", "vt_top", "--limit", limit,
                             *[str(VT / name) for name in netlists]], capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout


def test_vt_share_passes():
    status, output = vt_share("lane.v", "top.v")
    assert status == 0, output
    assert "module vt_lane: 2 copies" in output
    assert "left out: 3 taps, fillers and decaps, 1 macros" in output
    assert "PASS SLVT share 20.0% of 10 cells, at most 28%" in output


def test_vt_share_over_limit_fails():
    status, output = vt_share("lane.v", "top_slvt.v")
    assert status == 1, output
    assert "FAIL SLVT share 45.5% of 11 cells, over 28%" in output


def test_vt_share_unparsed_netlist_fails():
    status, output = vt_share("lane.v", "top_broken.v")
    assert status == 1, output
    assert "FAIL netlist:" in output and "top_broken.v:9" in output


def test_vt_share_missing_block_fails():
    status, output = vt_share("top.v")
    assert status == 1, output
    assert "FAIL netlist: vt_lane in vt_top is neither a module" in output
