import filecmp
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"


def check(case, pending=""):
    folder = CASES / case
    return subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"), str(folder / "placed.def"),
         "--netlist", str(folder / "netlist.v"), "--settings", str(folder / "settings.tcl"), "--pending", str(pending)],
        capture_output=True, text=True, cwd=ROOT, timeout=120)


def test_good_case_passes():
    result = check("floorplan_good")
    assert result.returncode == 0, result.stdout + result.stderr
    assert result.stdout.splitlines()[-1] == "FLOORPLAN PASS"


def test_bad_case_fails_on_each_fault():
    result = check("floorplan_bad")
    assert result.returncode == 1, result.stdout + result.stderr
    lines = result.stdout.splitlines()
    for name in ("utilization", "orientation", "keep-outs", "pins", "scan", "layers"):
        assert any(line.startswith("FAIL  " + name) for line in lines), name
    assert any(line.startswith("PASS  outline") for line in lines)
    for cause in ("starting utilization 20.90% is not 14.0%", "u_tag_w1 is MX", "b_cpl lies in the halo of u_tag_w0",
                  "hz_rd_valid is on south, not west", "axi_rvalid is on M8", "chain 0 mixes the clocks clk and reg_clk",
                  "signal net req_valid is routed on M8"):
        assert cause in result.stdout, cause


def test_missing_def_fails():
    folder = CASES / "floorplan_good"
    result = subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"), str(folder / "absent.def"),
         "--netlist", str(folder / "netlist.v"), "--settings", str(folder / "settings.tcl")],
        capture_output=True, text=True, cwd=ROOT, timeout=120)
    assert result.returncode == 2
    assert "FLOORPLAN FAIL" in result.stdout


def test_cases_match_their_generator(tmp_path):
    subprocess.run([sys.executable, str(CASES / "make_floorplan_cases.py"), str(tmp_path)], check=True, timeout=60)
    for case in ("floorplan_good", "floorplan_bad"):
        for name in ("placed.def", "netlist.v", "settings.tcl"):
            assert filecmp.cmp(tmp_path / case / name, CASES / case / name, shallow=False), f"{case}/{name}"


def test_pending_row_holds_only_its_own_miss(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("starting_utilization   over the specified figure in the fixed outline\n")
    result = check("floorplan_bad", pending)
    assert result.returncode == 1, result.stdout + result.stderr
    lines = result.stdout.splitlines()
    assert any(line.startswith("OPEN  utilization") for line in lines)
    assert any(line.startswith("FAIL  orientation") for line in lines)


def test_pending_row_over_a_met_target_fails(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("starting_utilization   over the specified figure in the fixed outline\n")
    result = check("floorplan_good", pending)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "signoff/pending lists starting_utilization, which is met" in result.stdout


def test_netlist_over_the_reference_area_fails(tmp_path):
    folder = CASES / "floorplan_good"
    lines = (folder / "netlist.v").read_text().splitlines(keepends=True)
    cell = next(index for index, line in enumerate(lines) if "_ASAP7_75t_" in line and "(" in line)
    smaller = tmp_path / "smaller.v"
    smaller.write_text("".join(lines[:cell] + lines[cell + 1:]))
    command = [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"), str(folder / "placed.def"),
               "--netlist", str(folder / "netlist.v"), "--settings", str(folder / "settings.tcl"), "--pending", ""]
    same = subprocess.run(command + ["--no-larger-than", str(folder / "netlist.v")],
                          capture_output=True, text=True, cwd=ROOT, timeout=120)
    assert same.returncode == 0, same.stdout + same.stderr
    over = subprocess.run(command + ["--no-larger-than", str(smaller)], capture_output=True, text=True, cwd=ROOT, timeout=120)
    assert over.returncode == 1, over.stdout + over.stderr
    assert any(line.startswith("FAIL  utilization") for line in over.stdout.splitlines())
    assert "netlist cell area" in over.stdout and "is over the" in over.stdout
