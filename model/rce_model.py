"""Reference model of the relocation engine, as seen at its ports.

Memory is held at sector granularity (8 bytes). The model processes requests
in arrival order, which gives the outcome of any legal interleaving because
moves to different pages touch disjoint memory and moves to one page are
serialized by the engine.
"""

from dataclasses import dataclass, field

OK = 0
REQUEST = 1
RECORD = 2
BUS = 3

GROW = 0
INVALIDATE = 1

OKAY = 0
SLVERR = 2
DECERR = 3

LINES = 64
MAX_CODE = 8
PAGE_BYTES = 4096
SECTOR_BYTES = 8
BEAT_SECTORS = 4
BEAT_BYTES = 32
BLOCK_BYTES = 64
MAX_BURST = 16
LOOKUP_CONTEXTS = 4

MASK64 = (1 << 64) - 1


def mix64(value):
    value = (value + 0x9E3779B97F4A7C15) & MASK64
    value ^= value >> 30
    value = (value * 0xBF58476D1CE4E5B9) & MASK64
    value ^= value >> 27
    value = (value * 0x94D049BB133111EB) & MASK64
    value ^= value >> 31
    return value


def initial_sector(address):
    return mix64(address >> 3)


def grown_sector(page, ident, sector):
    return mix64((page << 20) ^ (ident << 12) ^ sector ^ (1 << 62))


@dataclass
class Config:
    meta_base: int = 0
    ovf_base: int = 0
    home_sectors: int = 512
    hz_drain: int = 16


@dataclass
class Request:
    page: int
    line: int = 0
    new: int = 0
    old: int = 0
    ident: int = 0
    op: int = GROW
    rsvd: int = 0

    def encode(self):
        return (
            (self.page & ((1 << 28) - 1))
            | (self.line & 63) << 28
            | (self.new & 15) << 34
            | (self.old & 15) << 38
            | (self.ident & 255) << 42
            | (self.op & 3) << 50
            | (self.rsvd & ((1 << 44) - 1)) << 52
        )

    @staticmethod
    def decode(word):
        return Request(
            page=word & ((1 << 28) - 1),
            line=(word >> 28) & 63,
            new=(word >> 34) & 15,
            old=(word >> 38) & 15,
            ident=(word >> 42) & 255,
            op=(word >> 50) & 3,
            rsvd=word >> 52,
        )


def pack_vector(codes):
    vector = 0
    for line, code in enumerate(codes):
        vector |= (code & 15) << (4 * line)
    return vector


def unpack_vector(vector):
    return [(vector >> (4 * line)) & 15 for line in range(LINES)]


def offsets(codes):
    running = [0]
    for code in codes:
        running.append(running[-1] + code)
    return running


def record_sectors(codes, ovf, reserved=None):
    """The record's eight sectors; reserved maps a byte index (32 to 63) to a value."""
    data = bytearray(64)
    data[0:32] = pack_vector(codes).to_bytes(32, "little")
    data[32:34] = (ovf & 0xFFFF).to_bytes(2, "little")
    for index, value in (reserved or {}).items():
        data[index] = value
    return [int.from_bytes(data[8 * i:8 * i + 8], "little") for i in range(8)]


def record_legal(sectors):
    data = b"".join(s.to_bytes(8, "little") for s in sectors)
    codes = unpack_vector(int.from_bytes(data[0:32], "little"))
    if any(code > MAX_CODE for code in codes):
        return False
    if data[33] & 0xF0:
        return False
    return not any(data[34:64])


def record_fields(sectors):
    data = b"".join(s.to_bytes(8, "little") for s in sectors)
    vector = int.from_bytes(data[0:32], "little")
    ovf = int.from_bytes(data[32:34], "little") & 0xFFF
    return unpack_vector(vector), ovf


class Memory:
    def __init__(self):
        self.sectors = {}

    def read(self, address):
        return self.sectors.get(address >> 3, initial_sector(address))

    def write(self, address, value):
        self.sectors[address >> 3] = value & MASK64

    def read_beat(self, address):
        return [self.read(address + 8 * i) for i in range(BEAT_SECTORS)]

    def copy(self):
        other = Memory()
        other.sectors = dict(self.sectors)
        return other


def sector_address(config, page, ovf, sector):
    if sector < config.home_sectors:
        return page * PAGE_BYTES + SECTOR_BYTES * sector
    return config.ovf_base + PAGE_BYTES * ovf + SECTOR_BYTES * (sector - config.home_sectors)


def record_address(config, page):
    return config.meta_base + BLOCK_BYTES * page


def static_error(request):
    """REQUEST status that needs no vector, else None."""
    if request.rsvd or request.op > INVALIDATE:
        return REQUEST
    if request.op == GROW and (request.new > MAX_CODE or request.new <= request.old):
        return REQUEST
    return None


@dataclass
class Window:
    first_block: int
    last_block: int

    def holds(self, address):
        return self.first_block <= (address >> 6) <= self.last_block


@dataclass
class WriteBeat:
    address: int
    strobe: int
    sectors: list


@dataclass
class Plan:
    start: int
    end: int
    growth: int
    new_codes: list
    read_beats: list = field(default_factory=list)
    write_beats: list = field(default_factory=list)
    windows: list = field(default_factory=list)


def plan_grow(config, page, ovf, codes, line, old, new, memory):
    running = offsets(codes)
    start = running[line + 1]
    end = running[LINES]
    growth = new - old
    new_codes = list(codes)
    new_codes[line] = new
    plan = Plan(start, end, growth, new_codes)
    home = config.home_sectors

    def address(sector):
        return sector_address(config, page, ovf, sector)

    if start < end:
        for beat in range(start // BEAT_SECTORS, (end - 1) // BEAT_SECTORS + 1):
            plan.read_beats.append(address(BEAT_SECTORS * beat))
        first = start + growth
        last = end + growth
        for beat in range(first // BEAT_SECTORS, (last - 1) // BEAT_SECTORS + 1):
            strobe = 0
            data = []
            for lane in range(BEAT_SECTORS):
                sector = BEAT_SECTORS * beat + lane
                if first <= sector < last:
                    strobe |= 0xFF << (8 * lane)
                    data.append(memory.read(address(sector - growth)))
                else:
                    data.append(None)
            plan.write_beats.append(WriteBeat(address(BEAT_SECTORS * beat), strobe, data))

    window_end = end + growth
    if start < min(window_end, home):
        plan.windows.append(Window(address(start) >> 6, address(min(window_end, home) - 1) >> 6))
    if max(start, home) < window_end:
        plan.windows.append(Window(address(max(start, home)) >> 6, address(window_end - 1) >> 6))
    return plan


@dataclass
class Burst:
    address: int
    beats: int


def read_bursts(plan):
    """The span read as bursts in stream order: at most 16 beats, none across 4 KB or between regions."""
    bursts = []
    for address in plan.read_beats:
        if bursts:
            last = bursts[-1]
            follows = address == last.address + BEAT_BYTES * last.beats
            if follows and last.beats < MAX_BURST and address % PAGE_BYTES != 0:
                last.beats += 1
                continue
        bursts.append(Burst(address, 1))
    return bursts


def burst_of_beat(bursts, beat):
    for index, burst in enumerate(bursts):
        if beat < burst.beats:
            return index
        beat -= burst.beats
    raise ValueError("beat beyond the span read")


def id_count(moves):
    """AXI IDs in use at most: one for each move context (four a slot) and one for each fill."""
    return 4 * moves + LOOKUP_CONTEXTS


def id_width(moves):
    return (id_count(moves) - 1).bit_length()


def shifted_image(memory, plan):
    result = memory.copy()
    for beat in plan.write_beats:
        for lane, value in enumerate(beat.sectors):
            if value is not None:
                result.write(beat.address + 8 * lane, value)
    return result


@dataclass
class Fault:
    """A response other than OKAY on one part of a move; beat counts from 0 in the span read or the fill."""
    where: str
    resp: int = SLVERR
    beat: int = 0


@dataclass
class Outcome:
    request: Request
    status: int
    fill: str
    plan: Plan = None
    windows: list = field(default_factory=list)
    release: str = None
    also: tuple = ()
    memory_known: bool = True
    # a read error: the completion waits for the last beat of every burst the move issued,
    # at least those up to the failing one
    drain: bool = False
    failing_burst: int = None


class Engine:
    """Functional model: a page table, a configuration and the cache state.

    fill is 'required', 'forbidden' or 'allowed'; cache state per page is
    'cached', 'maybe' (possibly evicted) or absent (not cached).
    """

    def __init__(self, config, memory, pages):
        self.config = config
        self.memory = memory
        self.pages = dict(pages)
        self.cache = {}
        self.awaiting = {}

    def _fill_expectation(self, page):
        state = self.cache.get(page)
        if state == "cached":
            return "forbidden"
        if state == "maybe":
            return "allowed"
        return "required"

    def _evict_others(self, page):
        for other in list(self.cache):
            if other != page and (other & 0xFF) == (page & 0xFF) and self.cache[other] == "cached":
                self.cache[other] = "maybe"

    def _filled(self, page):
        self._evict_others(page)
        self.cache[page] = "cached"

    def drop_cache(self):
        self.cache.clear()

    def run(self, request, fault=None):
        page = request.page
        config = self.config
        sectors = [self.memory.read(record_address(config, page) + 8 * i) for i in range(8)]
        fill_fails = (fault is not None and fault.where == "fill") or not record_legal(sectors)
        error = static_error(request)

        if error is not None:
            # a request that fails on its own fields may still read the record of a page not known to be cached
            fill = "none" if self._fill_expectation(page) == "forbidden" else "allowed"
            state = self.cache.get(page)
            if fill == "allowed":
                self._evict_others(page)
                if not fill_fails:
                    state = "maybe"
            if request.op == INVALIDATE and state == "cached":
                state = "maybe"
            if state is not None:
                self.cache[page] = state
            also = (RECORD,) if fill == "allowed" and fill_fails else ()
            return Outcome(request, error, fill, also=also)

        if request.op == INVALIDATE:
            self.cache.pop(page, None)
            return Outcome(request, OK, "none")

        fill = self._fill_expectation(page)
        if fill != "forbidden":
            if fill_fails:
                self.cache.pop(page, None)
                read_error = fault is not None and fault.where == "fill"
                return Outcome(request, RECORD, fill, drain=read_error, failing_burst=0 if read_error else None)
            self._filled(page)

        codes, ovf = record_fields(sectors)
        if codes[request.line] != request.old:
            return Outcome(request, REQUEST, fill)

        plan = plan_grow(config, page, ovf, codes, request.line, request.old, request.new, self.memory)
        outcome = Outcome(request, OK, fill, plan, plan.windows, "vector")
        where = fault.where if fault else None
        if where == "read" and plan.read_beats:
            outcome.status = BUS
            outcome.release = "completion"
            outcome.drain = True
            outcome.failing_burst = burst_of_beat(read_bursts(plan), fault.beat)
            return outcome
        if where == "write" and plan.write_beats:
            outcome.status = BUS
            outcome.memory_known = False
            self.cache.pop(page, None)
            return outcome
        new_record = record_sectors(plan.new_codes, ovf)
        if where == "vector":
            outcome.status = BUS
            self.memory = shifted_image(self.memory, plan)
            self.cache.pop(page, None)
            return outcome
        self.memory = shifted_image(self.memory, plan)
        for i in range(4):
            self.memory.write(record_address(config, page) + 8 * i, new_record[i])
        return outcome

    def write_grown_line(self, request, ovf):
        """The compressor's write of the grown line after an OK completion."""
        sectors = [self.memory.read(record_address(self.config, request.page) + 8 * i) for i in range(8)]
        codes, _ = record_fields(sectors)
        start = offsets(codes)[request.line]
        for sector in range(start, start + codes[request.line]):
            self.memory.write(sector_address(self.config, request.page, ovf, sector),
                              grown_sector(request.page, request.ident, sector))


def lookup_answer(sample, windows_timing, in_reset=False):
    """The required answer to a lookup sampled at edge sample: 1, 0 or None (free).

    windows_timing lists, for each move whose window holds the block, a tuple
    (start, first_ar, drop, hz_drain): start is the edge before which the
    move cannot hold windows, first_ar the edge at which its first span AR is
    presented (None for an empty span), drop the edge of the vector write's
    W handshake, or of the completion for a move without one (None while
    the move runs).
    """
    if in_reset:
        return 1
    free = False
    for start, first_ar, drop, hz_drain in windows_timing:
        if drop is not None and sample > drop + 2:
            continue
        if sample <= start:
            continue
        if first_ar is not None and first_ar - hz_drain <= sample and (drop is None or sample <= drop):
            return 1
        free = True
    return None if free else 0


def digest(words, value=0xCBF29CE484222325):
    for word in words:
        value = ((value ^ word) * 0x100000001B3) & MASK64
    return value


def page_digest(config, memory, page, ovf):
    words = [memory.read(page * PAGE_BYTES + 8 * i) for i in range(PAGE_BYTES // 8)]
    words += [memory.read(config.ovf_base + PAGE_BYTES * ovf + 8 * i) for i in range(PAGE_BYTES // 8)]
    return digest(words)
