# ============================================================================
# test_check_floorplan.py : floorplan check on good and bad cases
# ============================================================================

import importlib.util
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests/cases/floorplan"

spec = importlib.util.spec_from_file_location("check_floorplan", ROOT / "scripts/check_floorplan.py")
check_floorplan = importlib.util.module_from_spec(spec)
spec.loader.exec_module(check_floorplan)


def run(top_def, capsys):
    status = check_floorplan.main([
        str(CASES / top_def),
        "--config", str(ROOT / "flow/top/config.mk"),
        "--lane-def", str(CASES / "lane.def"),
        "--lane-config", str(ROOT / "flow/lane/config.mk"),
        "--lef", str(CASES / "cells.lef"),
    ])
    return status, capsys.readouterr().out


def test_good_floorplan_passes(capsys):
    status, output = run("good_top.def", capsys)
    assert status == 0, output
    assert "0 failed" in output


def test_bad_floorplan_fails(capsys):
    status, output = run("bad_top.def", capsys)
    assert status == 1
    for fault in ("FAIL  lanes/orientation: lanes not R0: ['u_lane3']",
                  "FAIL  memories/orientation",
                  "FAIL  channels: wider than 12 um or overlapping: lane 5 north 14.98 um",
                  "FAIL  pins: 1 pins off their side, first: line_rx7_data[0] on south",
                  "FAIL  scan: chain 25 does not run from scan_in to scan_out",
                  "FAIL  keepout/grid: 1 supply shapes on M5 or M6 over lanes",
                  "FAIL  pins/overlap: 1 overlapping pin pairs, first apb_clk and apb_psel"):
        assert fault in output, output


def run_lane(lane_def, capsys):
    status = check_floorplan.main([
        "--lane-def", str(CASES / lane_def),
        "--lane-config", str(ROOT / "flow/lane/config.mk"),
        "--lef", str(CASES / "cells.lef"),
    ])
    return status, capsys.readouterr().out


def test_good_lane_passes(capsys):
    status, output = run_lane("lane.def", capsys)
    assert status == 0, output
    assert "6 passed, 0 failed" in output


def test_bad_lane_fails(capsys):
    status, output = run_lane("bad_lane.def", capsys)
    assert status == 1
    for fault in ("FAIL  lane/pins: 2 pins off their side or layer, first: line_rx_data[0] on north",
                  "sys_rx_data[0] on M7, M5 expected",
                  "FAIL  lane/wires: lane wires or pins on ['M7']",
                  "FAIL  lane/scan: chain 1 does not run from scan_in to scan_out",
                  "FAIL  lane/m6_band: 1 open M6 stretches in the band"):
        assert fault in output, output


def test_missing_lane_def_fails(capsys):
    status, output = run_lane("absent.def", capsys)
    assert status == 1
    assert "FAIL  input:" in output
