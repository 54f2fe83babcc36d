# ============================================================================
# test_xcheck.py : unknown-output check on good and bad cases
# ============================================================================

import json
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests/cases/xcheck"


def make(target, build, **settings):
    command = ["make", "--no-print-directory", "-f", "tools/xcheck.mk", target, f"XCHECK_BUILD={build}"]
    command += [f"{name}={value}" for name, value in settings.items()]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


def test_unreset_valid_fails(tmp_path):
    status, output = make("xcheck-case", tmp_path, XCHECK_CASE=CASES / "unreset_valid.sv")
    assert status != 0, output
    assert "XCHECK UNKNOWN out_valid (clk): 256 of 256 cycles" in output, output
    assert "xcheck case_unreset_valid: FAIL" in output, output


def test_reset_valid_passes(tmp_path):
    status, output = make("xcheck-case", tmp_path, XCHECK_CASE=CASES / "reset_valid.sv")
    assert status == 0, output
    assert "XCHECK clk: 1 outputs, 256 cycles checked, 0 unknown" in output, output
    assert "xcheck case_reset_valid: PASS" in output, output


def test_compile_failure_fails(tmp_path):
    broken = tmp_path / "broken.sv"
    broken.write_text((CASES / "reset_valid.sv").read_text().replace("out_valid <= 1'b0;", "out_valid <= 1'b0"))
    status, output = make("xcheck-case", tmp_path / "build", XCHECK_CASE=broken)
    assert status != 0, output
    assert "xcheck case_broken: FAIL" in output, output
    assert "XCHECK PASS" not in output, output


def test_missing_case_fails(tmp_path):
    status, output = make("xcheck-case", tmp_path, XCHECK_CASE=tmp_path / "absent.sv")
    assert status != 0, output
    assert f"missing {tmp_path / 'absent.sv'}" in output, output


def test_missing_netlist_fails(tmp_path):
    status, output = make("lane-xcheck", tmp_path, XCHECK_LANE_NETLIST=tmp_path / "6_final.v")
    assert status != 0, output
    assert f"missing {tmp_path / '6_final.v'}" in output, output


def test_file_lists_follow_designs():
    for design, listing in (("design.json", "top_rtl.f"), ("designs/ohp_lane.json", "lane_rtl.f")):
        files = json.loads((ROOT / design).read_text())["files"]
        assert (ROOT / "tb/xcheck" / listing).read_text().split() == files, listing
