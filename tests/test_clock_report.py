import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "clock_report"


def report(tmp_path, sdc, corner="SS", timer=True):
    environment = dict(os.environ)
    environment["CLOCK_TIMER"] = f"{sys.executable} {CASES / 'fake_timer.py'}" if timer else ""
    return subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "clock_report.py"), "--def", "routed.def",
         "--corner", f"{corner}=routed.spef", "--mode", f"func={CASES / sdc}", "--out", str(tmp_path)],
        capture_output=True, text=True, cwd=ROOT, env=environment, timeout=60)


def test_tree_without_slew_limit_passes(tmp_path):
    result = report(tmp_path, "unlimited.sdc")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "func\tSS\tclk\t2\t240.0\t260.0\t270.0\t20.0\t265.0\t265.0\t55.0\tu_gate/GCLK\t-" in result.stdout
    assert result.stdout.splitlines()[-1] == "CLOCKS PASS"


def test_slew_over_clock_path_limit_fails(tmp_path):
    result = report(tmp_path, "limited.sdc")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL  clk in func at SS: slew 55.0 at u_gate/GCLK, over 50.0" in result.stdout
    assert "FAIL  clk in func at SS: slew 54.0 at u_b/CLK, over 50.0" in result.stdout
    assert "u_a/CLK" not in result.stdout.split("FAIL", 1)[1]
    assert result.stdout.splitlines()[-1] == "CLOCKS FAIL"


def test_timer_failure_fails(tmp_path):
    result = report(tmp_path, "unlimited.sdc", corner="BROKEN")
    assert result.returncode == 1
    assert "the timer failed in func at BROKEN" in result.stdout


def test_no_timer_fails(tmp_path):
    result = report(tmp_path, "unlimited.sdc", timer=False)
    assert result.returncode != 0
    assert "CLOCK_TIMER" in result.stderr
