import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "compare_macros"


def compare(layout):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "compare_macros.py"), str(CASES / layout),
                           "--reference", str(CASES / "reference.def")], capture_output=True, text=True, timeout=60)


def test_same_macros_pass_while_cells_move():
    result = compare("cells_moved.def")
    assert result.returncode == 0, result.stdout
    assert result.stdout.splitlines()[-1].startswith("macros: PASS 2 macros")


def test_flipped_macro_fails():
    result = compare("flipped.def")
    assert result.returncode == 1, result.stdout
    assert "u_stage.u_macro moved from (90.720, 38.880) FN to (90.720, 38.880) N" in result.stdout


def test_moved_macro_fails():
    result = compare("moved.def")
    assert result.returncode == 1, result.stdout
    assert "u_vector.u_macro moved from (2.160, 38.880) N to (2.160, 41.040) N" in result.stdout


def test_cut_off_and_missing_layouts_fail():
    for layout in ("truncated.def", "absent.def"):
        result = compare(layout)
        assert result.returncode == 2, result.stdout
        assert result.stdout.startswith("macros: FAIL")
