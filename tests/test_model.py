import filecmp
import os
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import make_vectors  # noqa: E402
import rce_model as m  # noqa: E402

CONFIG = m.Config(meta_base=0xC0_0000_0000, ovf_base=0xE0_0012_3000, home_sectors=256)


def test_request_round_trip():
    request = m.Request(page=0xABCDEF1, line=63, new=8, old=7, ident=0xA5, op=1, rsvd=1 << 43)
    word = request.encode()
    assert word >> 95 == 1
    assert m.Request.decode(word) == request


def test_span_of_line_10_growing_4_to_6():
    memory = m.Memory()
    codes = [4] * 64
    plan = m.plan_grow(CONFIG, 7, 3, codes, 10, 4, 6, memory)
    assert (plan.start, plan.end, plan.growth) == (44, 256, 2)
    assert plan.read_beats[0] == 7 * 4096 + 11 * 32
    assert len(plan.read_beats) == 53
    assert len(plan.write_beats) == 54
    assert plan.write_beats[0].strobe == 0xFFFF0000
    overflow = plan.write_beats[-1]
    assert overflow.address == CONFIG.ovf_base + 3 * 4096
    assert overflow.strobe == 0x0000FFFF
    assert overflow.sectors[0] == memory.read(7 * 4096 + 8 * 254)
    assert plan.windows == [m.Window(7 * 64 + 5, 7 * 64 + 31), m.Window((CONFIG.ovf_base >> 6) + 3 * 64, (CONFIG.ovf_base >> 6) + 3 * 64)]


def test_empty_span_has_no_traffic():
    codes = [2] * 10 + [0] * 54
    plan = m.plan_grow(CONFIG, 7, 3, codes, 9, 2, 5, m.Memory())
    assert plan.start == plan.end == 20
    assert plan.read_beats == [] and plan.write_beats == []


@pytest.mark.parametrize("line", [0, 31, 63])
def test_record_check(line):
    codes = [8] * 64
    assert m.record_legal(m.record_sectors(codes, 0xFFF))
    codes[line] = 9
    assert not m.record_legal(m.record_sectors(codes, 0))
    assert not m.record_legal(m.record_sectors([0] * 64, 0, {33: 0x10}))
    assert not m.record_legal(m.record_sectors([0] * 64, 0, {34 + line % 30: 1}))


def test_static_errors():
    assert m.static_error(m.Request(1, 0, 5, 4)) is None
    assert m.static_error(m.Request(1, 0, 4, 4)) == m.REQUEST
    assert m.static_error(m.Request(1, 0, 9, 4)) == m.REQUEST
    assert m.static_error(m.Request(1, op=2)) == m.REQUEST
    assert m.static_error(m.Request(1, op=m.INVALIDATE)) is None
    assert m.static_error(m.Request(1, op=m.INVALIDATE, rsvd=4)) == m.REQUEST


def new_engine(codes, page=0x1234, ovf=5):
    memory = m.Memory()
    for i, sector in enumerate(m.record_sectors(codes, ovf)):
        memory.write(m.record_address(CONFIG, page) + 8 * i, sector)
    return m.Engine(CONFIG, memory, {page: ovf})


def test_grow_moves_the_span_and_rewrites_the_vector():
    codes = [4] * 64
    engine = new_engine(codes)
    before = engine.memory.copy()
    outcome = engine.run(m.Request(0x1234, 20, 7, 4, 9))
    assert outcome.status == m.OK and outcome.fill == "required"
    start = 84
    for sector in range(start, 256):
        moved = m.sector_address(CONFIG, 0x1234, 5, sector + 3)
        assert engine.memory.read(moved) == before.read(m.sector_address(CONFIG, 0x1234, 5, sector))
    for sector in range(0, start + 3):
        address = m.sector_address(CONFIG, 0x1234, 5, sector)
        assert engine.memory.read(address) == before.read(address)
    sectors = [engine.memory.read(m.record_address(CONFIG, 0x1234) + 8 * i) for i in range(8)]
    assert m.record_fields(sectors)[0][20] == 7
    assert engine.run(m.Request(0x1234, 20, 8, 7, 10)).fill == "forbidden"
    assert engine.run(m.Request(0x1234, op=m.INVALIDATE)).fill == "none"
    assert engine.run(m.Request(0x1234, 1, 5, 4, 11)).fill == "required"


def test_error_outcomes():
    engine = new_engine([4] * 64)
    assert engine.run(m.Request(0x1234, 3, 6, 5)).status == m.REQUEST
    assert engine.run(m.Request(0x1234, 3, 5, 4), m.Fault("read")).status == m.BUS
    outcome = engine.run(m.Request(0x1234, 3, 5, 4), m.Fault("vector"))
    assert outcome.status == m.BUS and outcome.release == "vector"
    assert engine.run(m.Request(0x1234, 3, 5, 4)).fill == "required"
    bad = new_engine([4] * 63 + [12])
    assert bad.run(m.Request(0x1234, 3, 5, 4)).status == m.RECORD
    assert bad.run(m.Request(0x1234, 3, 5, 4)).fill == "required"


def test_span_read_bursts_split_at_home_and_sixteen_beats():
    config = m.Config(meta_base=CONFIG.meta_base, ovf_base=CONFIG.ovf_base, home_sectors=128)
    plan = m.plan_grow(config, 7, 3, [4] * 64, 10, 4, 6, m.Memory())
    bursts = m.read_bursts(plan)
    assert [burst.beats for burst in bursts] == [16, 5, 16, 16]
    assert bursts[0].address == 7 * 4096 + 11 * 32
    assert bursts[2].address == config.ovf_base + 3 * 4096
    assert sum(burst.beats for burst in bursts) == len(plan.read_beats)
    for burst in bursts:
        assert burst.address // 4096 == (burst.address + 32 * burst.beats - 1) // 4096


@pytest.mark.parametrize("beat, burst", [(0, 0), (20, 1), (21, 2), (52, 3)])
def test_read_error_waits_for_every_issued_burst(beat, burst):
    config = m.Config(meta_base=CONFIG.meta_base, ovf_base=CONFIG.ovf_base, home_sectors=128)
    memory = m.Memory()
    for i, sector in enumerate(m.record_sectors([4] * 64, 3)):
        memory.write(m.record_address(config, 7) + 8 * i, sector)
    engine = m.Engine(config, memory, {7: 3})
    before = engine.memory.copy()
    outcome = engine.run(m.Request(7, 10, 6, 4, 1), m.Fault("read", beat=beat))
    assert outcome.status == m.BUS and outcome.release == "completion"
    assert outcome.drain and outcome.failing_burst == burst
    assert engine.memory.sectors == before.sectors
    fill = m.Engine(config, before.copy(), {7: 3}).run(m.Request(7, 10, 6, 4, 1), m.Fault("fill", beat=1))
    assert fill.status == m.RECORD and fill.drain and fill.failing_burst == 0


def test_id_width_follows_the_contexts_and_fills():
    assert [m.id_count(moves) for moves in range(2, 7)] == [12, 16, 20, 24, 28]
    assert [m.id_width(moves) for moves in range(2, 7)] == [4, 4, 5, 5, 5]


def test_third_page_of_a_set_may_evict():
    engine = new_engine([1] * 64, page=0x100)
    for page, ovf in ((0x200, 6), (0x300, 7)):
        for i, sector in enumerate(m.record_sectors([1] * 64, ovf)):
            engine.memory.write(m.record_address(CONFIG, page) + 8 * i, sector)
        engine.pages[page] = ovf
    for page in (0x100, 0x200):
        assert engine.run(m.Request(page, 0, 2, 1)).fill == "required"
    engine.run(m.Request(0x300, 0, 2, 1))
    assert engine.run(m.Request(0x100, 0, 3, 2)).fill == "allowed"


def test_lookup_window_rules():
    timing = [(100, 130, 400, 16)]
    assert m.lookup_answer(100, timing) == 0
    assert m.lookup_answer(105, timing) is None
    assert m.lookup_answer(114, timing) == 1
    assert m.lookup_answer(400, timing) == 1
    assert m.lookup_answer(401, timing) is None
    assert m.lookup_answer(402, timing) is None
    assert m.lookup_answer(403, timing) == 0
    assert m.lookup_answer(200, [(100, 130, None, 16)]) == 1
    assert m.lookup_answer(50, [], in_reset=True) == 1


def test_vectors_are_current(tmp_path):
    make_vectors.write(tmp_path)
    for name in ("cases.hex", "workload.hex"):
        assert filecmp.cmp(tmp_path / name, ROOT / "tb" / "vectors" / name, shallow=False), name


def build_reference_check(directory):
    if shutil.which("verilator") is None:
        pytest.fail("verilator is not on PATH")
    sources = [str(ROOT / "tb" / "rce_ref_pkg.sv"), str(ROOT / "tb" / "rce_ref_check.sv")]
    subprocess.run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "4",
                    "--top-module", "rce_ref_check", "--Mdir", str(directory), "-o", "check"] + sources,
                   check=True, capture_output=True)
    return directory / "check"


def test_bench_functions_agree_with_the_model(tmp_path):
    binary = build_reference_check(tmp_path / "build")
    result = subprocess.run([str(binary)], cwd=ROOT, capture_output=True, text=True, check=True)
    assert "checked, 0 differ" in result.stdout, result.stdout

    lines = (ROOT / "tb" / "vectors" / "cases.hex").read_text().splitlines()
    expected = next(i for i, line in enumerate(lines) if not line.startswith("//")) + 4
    lines[expected] = lines[expected][:-3] + ("000" if lines[expected][-3:] != "000" else "001")
    (tmp_path / "tb" / "vectors").mkdir(parents=True)
    (tmp_path / "tb" / "vectors" / "cases.hex").write_text("\n".join(lines) + "\n")
    result = subprocess.run([str(binary)], cwd=tmp_path, capture_output=True, text=True, check=True)
    assert "checked, 1 differ" in result.stdout, result.stdout
