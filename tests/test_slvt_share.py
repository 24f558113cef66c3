import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "slvt_share"


def share(netlist):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "slvt_share.py"), str(netlist)],
                          capture_output=True, text=True, cwd=ROOT, timeout=60)


def test_half_slvt_fails():
    result = share(CASES / "over.v")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "cells 4, SLVT 2 (50.00%)" in result.stdout
    assert result.stdout.splitlines()[-1] == "SLVT FAIL"


def test_fill_is_not_counted():
    result = share(CASES / "under.v")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "cells 4, SLVT 1 (25.00%)" in result.stdout
    assert result.stdout.splitlines()[-1] == "SLVT PASS"


def test_missing_netlist_fails():
    result = share(CASES / "absent.v")
    assert result.returncode != 0
