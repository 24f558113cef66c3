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
    for name in ("floorplan_good/outline.v", "floorplan_good/reference.def", "floorplan_bad/swapped_pins.def",
                 "floorplan_bad/moved_pin.def"):
        assert filecmp.cmp(tmp_path / name, CASES / name, shallow=False), name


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


def run(def_file, *options):
    return subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"), str(def_file),
         "--settings", str(CASES / "floorplan_good" / "settings.tcl")] + [str(option) for option in options],
        capture_output=True, text=True, cwd=ROOT, timeout=120)


def line_of(result, name):
    return next(line for line in result.stdout.splitlines() if line[6:].startswith(name))


def test_clock_gate_on_the_scan_enable_passes():
    result = check("floorplan_good")
    assert result.returncode == 0, result.stdout + result.stderr
    assert line_of(result, "scan").startswith("PASS  scan")
    assert "1 clock gates, 0 spare gates" in line_of(result, "scan")
    assert "clock gate" not in result.stdout.replace("clock gates", "")


def test_clock_gate_with_its_test_enable_tied_low_fails():
    result = check("floorplan_bad")
    assert result.returncode == 1, result.stdout + result.stderr
    assert line_of(result, "scan").startswith("FAIL  scan")
    assert "clock gate cg_f2 has its test enable on net cg_f2_te, not scan_en" in result.stdout


def test_clock_gate_with_its_enable_tied_is_a_spare(tmp_path):
    # the bad case's gate, its enable moved onto the tie cell that holds its test enable low
    text = (CASES / "floorplan_bad" / "placed.def").read_text()
    assert " ( cg_f2 ENA )" in text and "( tie_cg_f2 L ) ( cg_f2 SE )" in text
    text = text.replace(" ( cg_f2 ENA )", "").replace("( tie_cg_f2 L ) ( cg_f2 SE )", "( tie_cg_f2 L ) ( cg_f2 SE ) ( cg_f2 ENA )")
    spare = tmp_path / "placed.def"
    spare.write_text(text)
    result = run(spare, "--netlist", CASES / "floorplan_bad" / "netlist.v", "--pending", "")
    assert "0 clock gates, 1 spare gates" in line_of(result, "scan"), result.stdout
    assert "clock gate cg_f2" not in result.stdout


def test_outline_netlist_holds_the_target_and_the_netlist_is_reported():
    good = CASES / "floorplan_good"
    alone = run(good / "placed.def", "--netlist", good / "netlist.v", "--pending", "")
    assert line_of(alone, "utilization").startswith("PASS  utilization  starting 13.95% (cells 2.2 um2,"), alone.stdout
    result = run(good / "placed.def", "--netlist", good / "netlist.v", "--outline-netlist", good / "outline.v",
                 "--pending", "")
    assert result.returncode == 0, result.stdout + result.stderr
    line = line_of(result, "utilization")
    assert line.startswith("PASS  utilization  starting 13.96%% of the outline netlist %s (cells 2.7 um2," % (good / "outline.v"))
    assert "this netlist 13.95% (cells 2.2 um2, macros 750.1 um2)" in line
    # the netlist's own figure is reported, not held to the target: one that fails it alone passes here
    over = run(good / "placed.def", "--netlist", CASES / "floorplan_bad" / "netlist.v", "--outline-netlist", good / "outline.v",
               "--pending", "")
    assert over.returncode == 0, over.stdout + over.stderr
    assert "this netlist 20.90%" in line_of(over, "utilization")


def test_outline_netlist_off_target_fails(tmp_path):
    good, bad = CASES / "floorplan_good", CASES / "floorplan_bad"
    options = ["--netlist", good / "netlist.v", "--outline-netlist", bad / "netlist.v"]
    result = run(good / "placed.def", *options, "--pending", "")
    assert result.returncode == 1, result.stdout + result.stderr
    assert line_of(result, "utilization").startswith("FAIL  utilization")
    assert "starting utilization 20.90%% of the outline netlist %s is not 14.0%%" % (bad / "netlist.v") in result.stdout
    assert result.stdout.splitlines()[-1] == "FLOORPLAN FAIL: utilization"
    # a pending row holds the outline netlist's miss open, and fails once it is met
    pending = tmp_path / "pending"
    pending.write_text("starting_utilization   over the specified figure in the fixed outline\n")
    held = run(good / "placed.def", *options, "--pending", pending)
    assert held.returncode == 0, held.stdout + held.stderr
    assert line_of(held, "utilization").startswith("OPEN  utilization  starting 20.90% of the outline netlist")
    met = run(good / "placed.def", "--netlist", good / "netlist.v", "--outline-netlist", good / "outline.v", "--pending", pending)
    assert met.returncode == 1, met.stdout + met.stderr
    assert "signoff/pending lists starting_utilization, which is met" in met.stdout


def test_outline_netlist_with_the_area_bound():
    good = CASES / "floorplan_good"
    within = run(good / "placed.def", "--netlist", good / "netlist.v", "--outline-netlist", good / "outline.v",
                 "--no-larger-than", good / "outline.v", "--pending", "")
    assert within.returncode == 0, within.stdout + within.stderr
    over = run(good / "placed.def", "--netlist", good / "outline.v", "--outline-netlist", good / "outline.v",
               "--no-larger-than", good / "netlist.v", "--pending", "")
    assert over.returncode == 1, over.stdout + over.stderr
    assert line_of(over, "utilization").startswith("FAIL  utilization")
    assert "netlist cell area 2.7 um2 is over the 2.2 um2 of %s" % (good / "netlist.v") in over.stdout


def test_missing_outline_netlist_fails():
    good = CASES / "floorplan_good"
    result = run(good / "placed.def", "--netlist", good / "netlist.v", "--outline-netlist", good / "absent.v", "--pending", "")
    assert result.returncode == 1, result.stdout + result.stderr
    assert line_of(result, "utilization") == "FAIL  utilization  could not be checked"
    assert "no netlist %s" % (good / "absent.v") in result.stdout


def pin_order(def_file, *options):
    good = CASES / "floorplan_good"
    return run(def_file, "--netlist", good / "netlist.v", "--pending", "", "--pin-order", good / "reference.def", *options)


def test_pin_order_of_a_smaller_layout_passes():
    good = CASES / "floorplan_good"
    result = pin_order(good / "placed.def", "--pin-order-absent", "axi_*id[4]")
    assert result.returncode == 0, result.stdout + result.stderr
    line = line_of(result, "pin order")
    assert line.startswith("PASS  pin order    14 pins in both layouts, compared on south 3, west 9, notch_west 1, "
                           "notch_south 1"), line
    assert line.endswith(", 1 only in the reference (axi_rid[4])"), line
    assert result.stdout.splitlines()[-1] == "FLOORPLAN PASS"
    # every other line reads as it does without the option
    alone = run(good / "placed.def", "--netlist", good / "netlist.v", "--pending", "")
    assert [other for other in result.stdout.splitlines() if other != line] == alone.stdout.splitlines()


def test_pin_only_in_the_reference_fails_without_its_pattern():
    result = pin_order(CASES / "floorplan_good" / "placed.def")
    assert result.returncode == 1, result.stdout + result.stderr
    assert line_of(result, "pin order").startswith("FAIL  pin order")
    assert "axi_rid[4] is in the reference, not in this layout" in result.stdout
    # a pattern that matches no port of the reference covers nothing and fails
    stale = pin_order(CASES / "floorplan_good" / "placed.def", "--pin-order-absent", "axi_*id[4]",
                      "--pin-order-absent", "axi_*id[5]")
    assert stale.returncode == 1, stale.stdout + stale.stderr
    assert "--pin-order-absent axi_*id[5] matches no port of the reference" in stale.stdout
    assert "axi_rid[4] is in the reference" not in stale.stdout


def failures_of(result, name):
    lines = result.stdout.splitlines()
    failures = []
    for line in lines[lines.index(line_of(result, name)) + 1:]:
        if not line.startswith("        "):
            break
        failures.append(line.strip())
    return failures


def test_swapped_pins_fail_the_pin_order():
    result = pin_order(CASES / "floorplan_bad" / "swapped_pins.def", "--pin-order-absent", "axi_*id[4]")
    assert result.returncode == 1, result.stdout + result.stderr
    assert result.stdout.splitlines()[-1] == "FLOORPLAN FAIL: pin order"
    assert line_of(result, "pins").startswith("PASS  pins")
    assert failures_of(result, "pin order") == ["west, pin 3 of 9: scan_en here, reg_req in the reference",
                                                "west, pin 4 of 9: reg_req here, scan_en in the reference"]


def test_pin_on_another_edge_fails_the_pin_order():
    result = pin_order(CASES / "floorplan_bad" / "moved_pin.def", "--pin-order-absent", "axi_*id[4]")
    assert result.returncode == 1, result.stdout + result.stderr
    assert result.stdout.splitlines()[-1] == "FLOORPLAN FAIL: pin order"
    # the notch's south edge is one the request port may take, so only the pin order sees the move
    assert line_of(result, "pins").startswith("PASS  pins")
    assert failures_of(result, "pin order") == ["req_valid is on notch_south, on notch_west in the reference"]


def test_missing_or_unreadable_reference_fails(tmp_path):
    good = CASES / "floorplan_good"
    for reference, cause in ((good / "absent.def", "no DEF file"), (tmp_path, "cannot read the reference"),
                             (good / "netlist.v", "has no UNITS or DIEAREA")):
        result = run(good / "placed.def", "--netlist", good / "netlist.v", "--pending", "", "--pin-order", reference)
        assert result.returncode == 1, result.stdout + result.stderr
        assert line_of(result, "pin order") == "FAIL  pin order    could not be checked"
        assert cause in result.stdout, cause
        assert result.stdout.splitlines()[-1] == "FLOORPLAN FAIL: pin order"
