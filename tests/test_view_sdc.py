import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "view_sdc"


def run(*args):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "view_sdc.py"), *map(str, args)],
                          capture_output=True, text=True, cwd=ROOT, timeout=60)


def test_written_sdc_gets_reasons_and_named_clocks(tmp_path):
    output = tmp_path / "view.sdc"
    result = run("write", "--source", CASES / "source.sdc", "--written", CASES / "written.sdc", "-o", output)
    assert result.returncode == 0, result.stdout + result.stderr
    lines = output.read_text().splitlines()
    assert lines[0] == "set_units -time ps -capacitance fF"
    assert not any("generated-by" in line or line.startswith("####") for line in lines)
    assert "set_clock_uncertainty -setup 40.0000 [get_clocks {clk}]" in lines
    assert lines[lines.index("set_false_path -hold\\") - 1] == "# the synchronizer releases the reset"
    assert lines[lines.index("set_case_analysis 0 [get_ports {scan_en}]") - 1] == "# shift stays off in functional use"
    assert lines[lines.index("set_timing_derate -late 1.0500") - 1] == "# on-chip variation"
    derate = "set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeram7_64x256/fakeram7_64x256}]"
    assert lines[lines.index(derate) - 1] == "# the macros have a typical view only"
    assert lines[lines.index(derate) - 2].startswith("set_timing_derate -late")
    assert any(line.startswith("# port budgets count from") for line in lines)


def test_exception_without_reason_fails(tmp_path):
    result = run("write", "--source", CASES / "source.sdc", "--written", CASES / "unexplained.sdc",
                 "-o", tmp_path / "view.sdc")
    assert result.returncode == 1
    assert "views-sdc: FAIL no command of the project's SDC explains: set_multicycle_path" in result.stdout


def test_equal_figures_pass():
    result = run("compare", "--label", "func ss", "--routed", CASES / "routed.txt", "--read", CASES / "routed.txt")
    assert result.returncode == 0, result.stdout
    assert result.stdout.startswith("views-sdc: PASS func ss")


def test_each_difference_fails():
    for case, message in (("unconstrained", "1 unconstrained endpoints: cpl_valid"),
                          ("no_input_delay", "no_input_delay differs from the routed session: added req_valid"),
                          ("hold", "worst hold slack 5.91 ps, routed 8.33 ps")):
        result = run("compare", "--label", "func ss", "--routed", CASES / "routed.txt", "--read", CASES / f"{case}.txt")
        assert result.returncode == 1, case
        assert message in result.stdout, result.stdout


def test_missing_figures_fail():
    result = run("compare", "--label", "func ss", "--routed", CASES / "routed.txt", "--read", CASES / "absent.txt")
    assert result.returncode == 1
    assert "views-sdc: FAIL" in result.stdout
