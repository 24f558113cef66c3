import pathlib
import shutil
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "eco_prove"
sys.path.insert(0, str(ROOT / "scripts"))

from eco_design import Cell, read_verilog, truth_tables  # noqa: E402
from eco_patch import Interner, View  # noqa: E402
from eco_prove import ConeProver  # noqa: E402



def test_solver_is_installed():
    # the proofs below need the SMT solver; a missing solver fails, it never skips
    assert shutil.which("z3") is not None, "the SMT solver z3 is not installed"


def library():
    cells = {}
    for name, inputs, function in [("INV", ["A"], "!A"), ("AND2", ["A", "B"], "(A * B)"),
                                   ("NAND2", ["A", "B"], "!(A * B)"), ("OR2", ["A", "B"], "(A + B)"),
                                   ("NOR2", ["A", "B"], "!(A + B)")]:
        cell = Cell(name)
        cell.directions = {pin: "input" for pin in inputs}
        cell.directions["Y"] = "output"
        cell.functions["Y"] = function
        cell.table = truth_tables(cell)
        cells[name] = cell
    return cells


def views(first, second):
    cells = library()
    left = View(read_verilog(CASES / first), cells)
    right = View(read_verilog(CASES / second), cells)
    left.table = right.table = Interner()
    for view in (left, right):
        for net in list(view.driver) + list(view.port_of_net):
            view.sig(net)
    return left, right


def test_equal_cones_of_other_structure_are_proved():
    left, right = views("nand_and.v", "and.v")
    assert left.sig("z") != right.sig("z")
    assert ConeProver(left, right).prove([("y", "y", False), ("z", "z", False)]) == [True, True]


def test_different_cones_are_not_proved():
    left, right = views("nand_and.v", "or.v")
    assert ConeProver(left, right).prove([("y", "y", False), ("z", "z", False)]) == [False, False]


def test_complement_is_proved_only_when_asked_for():
    left, right = views("nand_and.v", "and.v")
    assert ConeProver(left, right).prove([("n1", "y", True), ("n1", "y", False)]) == [True, False]
