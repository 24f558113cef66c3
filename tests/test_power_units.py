import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "power_units"


def run(table, netlist="routed.v"):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "power_units.py"), str(CASES / table),
                           "--netlist", str(CASES / netlist)], capture_output=True, text=True, timeout=60)


def row(output, unit):
    return [float(value) for value in next(line for line in output.splitlines() if line.startswith(unit + " ")).split()[-6:]]


def test_cells_go_to_units_by_name_and_by_loads():
    result = run("instances.tsv")
    assert result.returncode == 0, result.stdout + result.stderr
    # the inferred gate and the logic before the flop count with the hazard table
    assert row(result.stdout, "u_hazard") == [1.6, 0.1, 0.0, 1.2, 0.0, 2.9]
    assert row(result.stdout, "slots") == [0.0, 0.0, 0.0, 0.0, 6.4, 6.4]
    assert row(result.stdout, "clock tree")[-1] == 0.2
    assert row(result.stdout, "ports and repairs")[-1] == 3.2
    assert row(result.stdout, "all")[-1] == 12.7


def test_cut_off_table_fails():
    result = run("truncated.tsv")
    assert result.returncode == 1
    assert "power-units: FAIL" in result.stdout and "has 3 fields" in result.stdout


def test_missing_netlist_fails():
    result = run("instances.tsv", "absent.v")
    assert result.returncode == 1
    assert result.stdout.startswith("power-units: FAIL")
