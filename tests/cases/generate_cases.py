#!/usr/bin/env python3
"""Writes the testbench programs and highway tables in tests/cases from the reference model."""

from __future__ import annotations

import argparse
import copy
import dataclasses
import math
import pathlib
import random
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
CASES = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(ROOT / "model"))

import oleander_model as model  # noqa: E402

# clocks of design.json
FUNC_CORE_NS = 9.765625
FUNC_HOST_NS = 40.0
FUNC_TDM_NS = 122.0703125
TEST_NS = 40.0
SPI_BIT_NS = 100.0

# frame j starts at tdm_clk rising edge FIRST_EDGE + 1024 j, counted from 1
FRAME_EDGES = 1024
FIRST_EDGE = 512

# Bounds on the chip's timing that the schedules must tolerate. A stage takes
# at most 480 cycles, the shaper's search at least 384.
STAGE_CYCLES = 480
SEARCH_CYCLES = 384
FILL_EDGES = (2040, 2090)
SOFT_EFFECT_NS = 200.0

# A core reset holds the core for 14 cycles and releases it through a
# two-stage synchronizer. host_ready falls in the host stop, two to four
# cycles before the assertion, so the release comes 18 to 20 cycles after
# the fall; the bounds allow 16 to 20.
RELEASE_CYCLES = (16, 20)

# A correct drain ends within 4 x 480 cycles of the hold.
DRAIN_CYCLES = 4 * STAGE_CYCLES

# With host_clk stopped a core reset cannot see host_ready stop, so it is
# asserted at the drain's cut, this many cycles after the CTRL write takes
# effect, and sets RESET_CUT.
CUT_CYCLES = 4096

# A host reset clears the host side from cycle 25 of its 32, one or two
# cycles after its CTRL write takes effect.
HOST_LATE_CYCLES = (24, 27)

# A wait for irq that reads STATUS meanwhile sees irq up to one read and a
# 10 us pause late.
IRQ_POLL_NS = 15000.0

# pause bit of tb/spi_master.sv for a transfer that starts whole after the fall
SELECT_LATE = 255

# In test mode the SPI slave reads one register a byte of test_clk, forever.
STREAM_BYTE_NS = 8 * TEST_NS
STREAM_SWEEP_NS = 256 * STREAM_BYTE_NS


def set_clocks(core_ns: float = FUNC_CORE_NS, host_ns: float = FUNC_HOST_NS, tdm_ns: float = FUNC_TDM_NS):
    """Sets the clock periods of the next run, with the bounds that follow
    from them, and clears any frame-sync burst."""
    global CORE_NS, HOST_NS, TDM_NS, FRAME_NS, LATENCY_MIN_NS, LATENCY_MAX_NS, CROSSING_NS, LOADER_NS
    global VIEW_LAG_NS, DRAIN_LIMIT_NS, BURST
    CORE_NS, HOST_NS, TDM_NS = core_ns, host_ns, tdm_ns
    FRAME_NS = FRAME_EDGES * TDM_NS
    LATENCY_MIN_NS = 60 * CORE_NS
    LATENCY_MAX_NS = (3 * STAGE_CYCLES + 160) * CORE_NS
    CROSSING_NS = (30.0, 5 * max(HOST_NS, CORE_NS))
    LOADER_NS = (3 * CORE_NS, 30 * CORE_NS)
    VIEW_LAG_NS = 120.0 if TDM_NS > 3 * CORE_NS else 5 * max(TDM_NS, CORE_NS)
    DRAIN_LIMIT_NS = 2048 * CORE_NS
    BURST = None


set_clocks()

IDLE = 0xFF
FIFO_MESSAGES = 4

# table entry kinds of tb/highway_checker.sv
EXACT = 0
OR_IDLE = 1
ANY = 2
WHOLE_FIRST = 3
WHOLE_NEXT = 4

# registers
REG_ID = 0x00
REG_CONFIG = 0x01
REG_CTRL = 0x02
REG_STATUS = 0x03
REG_EVENT = 0x04
REG_REC_CALL = 0x06
REG_FRAMES = 0x08

RANGE = 0x01
UNDERRUN = 0x02
OVERRUN = 0x04
HOST_ERR = 0x08
RESET_CUT = 0x10
FILL_DONE = 0x20
FILL_END = 0x40
FILL_IRQ_EN = 0x40
IRQ_EN = 0x80
FLAG_BITS = {"range": RANGE, "underrun": UNDERRUN, "overrun": OVERRUN}

# opcodes of tb/oleander_tb.sv
OP = {
    "END": 0x00, "WATCHDOG": 0x01, "TDM_START": 0x02, "RST_N": 0x03, "WAIT_NS": 0x04,
    "WAIT_CORE": 0x05, "WAIT_EDGE": 0x06, "TEST_MODE": 0x07, "TDM_BURST": 0x08,
    "HOST_FRAME": 0x10, "HOST_RECORD": 0x11, "HOST_BYTES": 0x12, "HOST_SYNC": 0x13,
    "HOST_WAIT_LEFT": 0x14, "HOST_WAIT_READY": 0x15, "HOST_IDLE": 0x16,
    "SPI_WRITE": 0x20, "SPI_READ": 0x21, "SPI_READ_EITHER": 0x22, "SPI_RAW": 0x23,
    "RECORD_READ": 0x24, "ALTERNATIVE": 0x25, "GROUP_BEGIN": 0x26, "GROUP_END": 0x27,
    "FRAMES_MARK": 0x28, "FIGURE_RATE": 0x29, "READ_LANES": 0x2A, "LATENCY_REPORT": 0x2B,
    "STREAM_CHECK": 0x2C, "SPI_ACROSS": 0x2D,
    "EXPECT_IRQ": 0x30, "NOTE": 0x31, "FIGURE_TIME": 0x32,
    "IRQ_WAIT": 0x33, "IRQ_COUNT": 0x34, "WRITE_ALIGNED": 0x35, "FILL_TRIGGER": 0x36,
    "FILL_LEARN": 0x37, "FILL_RACE": 0x38, "RACE_COVER": 0x39, "WAIT_RANDOM": 0x3A,
    "CORE_CLOCK": 0x3B, "SPI_ZEROS": 0x3C, "SPI_PIN_RESET": 0x3D, "PIN_WINDOW": 0x3E, "WAIT_HOST_EDGE": 0x3F,
    "HOST_CLOCK": 0x40, "READY_FALL": 0x41,
}

# fill races of tb/oleander_tb.sv
RACE_TDM = 0
RACE_CLEAR = 1
RACE_CORE = 2


class ScheduleError(Exception):
    """A schedule whose outcome would depend on timing that the specification leaves free."""


def lanes_of_package() -> int:
    text = (ROOT / "rtl" / "oleander_pkg.sv").read_text()
    match = re.search(r"localparam\s+int\s+LANES\s*=\s*(\d+)", text)
    return int(match.group(1)) if match else 4


LANES = lanes_of_package()


def edge_time(edge: int) -> float:
    return TDM_NS / 2 + (edge - 1) * TDM_NS


def burst_edges() -> int:
    return 2 * (BURST[1] - 1) if BURST else 0


def frame_edge(frame: int) -> int:
    """A burst of n pulses at frame b moves frame b and later by 2 (n - 1) edges."""
    edge = FIRST_EDGE + FRAME_EDGES * frame
    if BURST and frame >= BURST[0]:
        edge += burst_edges()
    return edge


def frame_time(frame: int) -> float:
    return edge_time(frame_edge(frame))


def frame_at(time_ns: float) -> int:
    """Bench frame at a time; a burst counts as the end of the frame before it."""
    frame = math.floor((time_ns - frame_time(0)) / FRAME_NS)
    if BURST and frame >= BURST[0]:
        frame = max(BURST[0] - 1, math.floor((time_ns - frame_time(0) - burst_edges() * TDM_NS) / FRAME_NS))
    return frame


def spi_ns(count: int) -> float:
    return 8 * count * SPI_BIT_NS + 1.5 * SPI_BIT_NS


@dataclasses.dataclass
class Span:
    lo: float
    hi: float

    def shift(self, low: float, high: float | None = None) -> "Span":
        return Span(self.lo + low, self.hi + (low if high is None else high))

    def at_least(self, other: "Span") -> "Span":
        return Span(max(self.lo, other.lo), max(self.hi, other.hi))


# records

def record_words(record: model.Record) -> tuple:
    return tuple(record.to_words())


def random_masks(generator: random.Random, low: int, high: int) -> list:
    """Six masks without bit 0, so that no decided octet is 0xFF."""
    masks = []
    for _ in range(model.SYMBOLS):
        count = generator.randint(low, high)
        bits = generator.sample(range(1, model.MASK_BITS), count)
        masks.append(sum(1 << bit for bit in bits))
    return masks


def usable_k(masks) -> int:
    product = 1
    for mask in masks:
        product *= bin(mask).count("1")
    return min(product.bit_length() - 1, model.MAG_BITS)


def new_record(generator: random.Random, lookahead: int, held: int = 0, pointer: int = 0,
               active: bool = False, strong: bool = False, low: int = 40, high: int = 127) -> model.Record:
    masks = random_masks(generator, low, high)
    limit = 127 if strong else 100
    record = model.Record(
        masks=masks,
        a1=generator.randint(-limit, limit),
        b1=generator.randint(-limit, limit),
        a2=generator.randint(-limit, limit),
        b2=generator.randint(-limit, limit),
        lookahead=lookahead,
        k_bits=usable_k(masks),
        held_count=held,
        pointer=pointer,
        active=active,
        reserved=generator.randrange(8),
    )
    for index in range(held):
        record.held[index] = [generator.choice([0x00, 0x80]) | generator.randint(1, 127) for _ in range(model.SYMBOLS)]
    return record


def loud_record(generator: random.Random, lookahead: int, held: int = 0, pointer: int = 0,
                active: bool = False) -> model.Record:
    """High codes and poles near 1, so that the filter error runs in the
    hundreds and thousands and the large rows of the squarer decide."""
    record = new_record(generator, lookahead, held, pointer, active)
    low_code = generator.choice([64, 96])
    record.masks = [sum(1 << bit for bit in generator.sample(range(low_code, low_code + 32), generator.randint(16, 32)))
                    for _ in range(model.SYMBOLS)]
    record.k_bits = usable_k(record.masks)
    if low_code == 64:
        record.a1, record.a2 = generator.randint(90, 127), generator.randint(90, 127)
        record.b1, record.b2 = generator.randint(60, 127), generator.randint(60, 127)
    else:
        record.a1, record.a2 = generator.randint(-30, 30), generator.randint(-30, 30)
        record.b1, record.b2 = generator.randint(-127, -60), generator.randint(-127, -60)
    for index in range(held):
        record.held[index] = [generator.choice([0x00, 0x80]) | generator.randint(low_code, 127) for _ in range(model.SYMBOLS)]
    return record


def largest_error(record: model.Record, window) -> int:
    """The largest |e| of any candidate over the window."""
    coefficients = (record.a1, record.b1, record.a2, record.b2)
    largest = 0
    for pattern in range(1 << len(window)):
        state = (record.x_prev, record.y1_prev, record.y2_prev)
        for index, frame in enumerate(window):
            inversion = pattern >> index & 1
            for octet in frame:
                negative = (octet >> 7) ^ inversion
                x = -model.lin(octet & 0x7F) if negative else model.lin(octet & 0x7F)
                state, error = model.filter_step(coefficients, state, x)
                largest = max(largest, abs(error))
    return largest


def near_tie_call(generator: random.Random, pointer: int) -> tuple:
    """An L = 0 call with a loud filter state, and a frame whose two
    candidates end within 2^21 of each other while an error reaches 4,032 or
    more. The decision then turns on the upper rows of the squarer."""
    while True:
        record = new_record(generator, lookahead=0, pointer=pointer, active=True)
        low_code = generator.choice([80, 96, 112])
        record.masks = [sum(1 << bit for bit in generator.sample(range(low_code, 128), 16)) for _ in range(model.SYMBOLS)]
        record.k_bits = usable_k(record.masks)
        record.a1, record.b1, record.a2, record.b2 = (generator.randint(-127, 127) for _ in range(4))
        record.x_prev = generator.randint(-8031, 8031)
        record.y1_prev = generator.randint(-300000, 300000)
        record.y2_prev = generator.randint(-400000, 400000)
        for _ in range(40):
            magnitude, signs = random_frame(generator, record)
            result = model.process_frame(record, magnitude, signs, 0)
            if not result.in_range or abs(result.metrics[0] - result.metrics[1]) >= 1 << 21:
                continue
            codes = model.map_codes(record, model.encode(record, magnitude)[1])
            window = [[(sign << 7) | code for sign, code in zip(model.frame_signs(signs), codes)]]
            if largest_error(record, window) >= 4032:
                return record, magnitude, signs


def random_frame(generator: random.Random, record_or_words) -> tuple:
    record = record_or_words if isinstance(record_or_words, model.Record) else model.Record.from_words(list(record_or_words))
    return generator.getrandbits(record.k_bits) if record.k_bits else 0, generator.randrange(32)


# chip

@dataclasses.dataclass
class Epoch:
    """One run of the TDM side from a reset: fill, then frames from first_frame,
    which is chip frame offset. A burst of frame syncs at first_frame runs the
    chip's count from 0 to offset during zone."""
    down: Span
    fill_end: Span
    first_frame: int
    offset: int = 0
    zone: Span | None = None


@dataclasses.dataclass
class Event:
    span: Span
    kind: str
    value: int = 0
    maybe: bool = False
    settled: bool = False


@dataclasses.dataclass
class Write:
    """One octet of a decided frame. A frame that is in doubt only because
    the idle fill may still hold the window closed is dropped or played
    whole."""
    span: Span
    epoch: int
    chip_frame: int
    call: int
    octet: int
    maybe: bool = False
    index: int = 0
    whole: bool = False


@dataclasses.dataclass
class Job:
    kind: str
    call: int
    order: int
    arrive: Span
    dispatch: Span
    done: Span
    before: list
    after: list = dataclasses.field(default_factory=list)
    magnitude: int = 0
    signs: int = 0
    word: int = 0
    value: int = 0
    events: list = dataclasses.field(default_factory=list)
    writes: list = dataclasses.field(default_factory=list)
    fate: str = "done"
    data: bytes = b""
    play_frame: int = 0


class Chip:
    """What the pins must show, from the model and bounds on the chip's timing."""

    def __init__(self):
        self.states = [[(None,) * model.WORDS] for _ in range(model.CALLS)]
        self.history = {call: [] for call in range(model.CALLS)}
        self.jobs = []
        self.events = []
        self.epochs = []
        self.dispatch = Span(0.0, 0.0)
        self.chain = Span(-1e12, -1e12)
        self.in_flight = {}
        self.message_dispatch = []
        self.parser_open = False
        self.parser_bytes = []
        self.before_ready = []
        self.track_fill_end = False
        self.whole_at_core_reset = False
        self.drain_bound = False

    # TDM side

    def add_epoch(self, down: Span, release: Span):
        fill_end = Span(release.lo + FILL_EDGES[0] * TDM_NS, release.hi + FILL_EDGES[1] * TDM_NS)
        first = frame_at(fill_end.hi) + 1
        if frame_time(first - 1) > fill_end.lo - 2000.0 or frame_time(first) < fill_end.hi + 2000.0:
            raise ScheduleError(f"the idle fill ends within 2 us of a frame start ({fill_end})")
        self.epochs.append(Epoch(down, fill_end, first))
        if self.track_fill_end:
            self.events.append(Event(fill_end.shift(0, 5 * CORE_NS), "set", FILL_END))
        return self.epochs[-1]

    def views(self, span: Span) -> set:
        """(epoch, open, f) that the core may see during span: open is False
        while the idle fill keeps the window closed."""
        found = set()
        low, high = span.lo, span.hi + VIEW_LAG_NS
        for index, epoch in enumerate(self.epochs):
            later = self.epochs[index + 1] if index + 1 < len(self.epochs) else None
            end = later.down.hi + VIEW_LAG_NS if later else 1e18
            if high < epoch.down.lo or low > end:
                continue
            if low <= epoch.fill_end.hi + VIEW_LAG_NS and high >= epoch.down.lo:
                found.add((index, False, 0))
            if low <= frame_time(epoch.first_frame) + VIEW_LAG_NS and high >= epoch.fill_end.lo:
                found.add((index, True, 0))
            if epoch.zone and low <= epoch.zone.hi + VIEW_LAG_NS and high >= epoch.zone.lo:
                found.update((index, True, frame) for frame in range(epoch.offset + 1))
            first = max(0, frame_at(max(low, frame_time(epoch.first_frame))) - epoch.first_frame)
            last = frame_at(min(high, end)) - epoch.first_frame
            for number in range(first, last + 1):
                start = frame_time(epoch.first_frame + number)
                if start <= min(high, end) and start + FRAME_NS + VIEW_LAG_NS >= low:
                    found.add((index, True, (number + epoch.offset) % model.FRAME_MODULUS))
        return found

    def epoch_at(self, time_ns: float) -> int:
        index = -1
        for number, epoch in enumerate(self.epochs):
            if epoch.down.lo <= time_ns:
                index = number
        return index

    # host messages

    def host_piece(self, start: bool, data: bytes, span: Span):
        for byte in data:
            if start:
                if self.parser_open:
                    self.flag(span, HOST_ERR)
                self.parser_open = True
                self.parser_bytes = [byte]
                start = False
            elif not self.parser_open:
                self.flag(span, HOST_ERR)
                continue
            else:
                self.parser_bytes.append(byte)

            # A message of an unknown type has no length, so it ends at once and
            # whatever follows without host_start is outside a message.
            if len(self.parser_bytes) == 1 and byte >> 4 not in (model.MSG_FRAME, model.MSG_RECORD):
                self.flag(span, HOST_ERR)
                self.parser_open = False
                continue
            kind = self.parser_bytes[0] >> 4
            length = model.FRAME_MESSAGE_BYTES if kind == model.MSG_FRAME else model.RECORD_MESSAGE_BYTES
            if len(self.parser_bytes) == length:
                self.parser_open = False
                call = ((self.parser_bytes[0] & 1) << 8) | self.parser_bytes[1]
                if call >= model.CALLS:
                    self.flag(span, HOST_ERR)
                else:
                    self.message(bytes(self.parser_bytes), span)

    def host_reset(self):
        self.parser_open = False
        self.parser_bytes = []

    def flag(self, span: Span, bits: int, maybe: bool = False):
        self.events.append(Event(span, "set", bits, maybe))

    def message(self, data: bytes, host_done: Span):
        arrive = host_done.shift(*CROSSING_NS)
        call = ((data[0] & 1) << 8) | data[1]
        dispatch = arrive.at_least(self.dispatch)
        if call in self.in_flight:
            dispatch = dispatch.at_least(self.in_flight[call])
        order = len(self.jobs)
        before = list(self.states[call])

        if data[0] >> 4 == model.MSG_RECORD:
            word = data[2] & 0xF
            value = int.from_bytes(data[3:11], "big")
            done = dispatch.shift(*LOADER_NS)
            job = Job("record", call, order, arrive, dispatch, done, before, word=word, value=value, data=data)
            self.dispatch = Span(dispatch.lo, dispatch.hi)
            self.in_flight[call] = done
            self.jobs.append(job)
            self.apply_record(job)
        else:
            field = int.from_bytes(data[2:8], "big")
            magnitude = field & ((1 << model.MAG_BITS) - 1)
            signs = (field >> model.MAG_BITS) & 0x1F
            if len(before) != 1 or None in before[0]:
                raise ScheduleError(f"frame for call {call}, whose record is not known")
            record = model.Record.from_words(list(before[0]))
            full = record.held_count == 3 and record.lookahead == 3
            low = dispatch.lo + LATENCY_MIN_NS
            if full:
                low = max(low, self.chain.lo + SEARCH_CYCLES * CORE_NS / LANES)
                self.chain.lo = low
            high = max(dispatch.hi + LATENCY_MAX_NS, self.chain.hi + STAGE_CYCLES * CORE_NS / LANES)
            self.chain.hi = high
            done = Span(low, high)
            self.dispatch = Span(dispatch.lo, max(dispatch.hi, high - LATENCY_MAX_NS))
            self.in_flight[call] = done
            job = Job("frame", call, order, arrive, dispatch, done, before, magnitude=magnitude, signs=signs, data=data)
            self.jobs.append(job)
            self.decide(job)
        self.message_dispatch.append(self.dispatch.hi)
        self.history[call].append((job.done, job.after))

    def apply_record(self, job: Job):
        after = []
        for state in job.before:
            words = list(state)
            words[job.word] = job.value
            after.append(tuple(words))
        job.after = unique(after)
        self.states[job.call] = list(job.after)

    def decide(self, job: Job, allow_branches: bool = False):
        record = model.Record.from_words(list(job.before[0]))
        outcomes = {}
        for epoch, window_open, play_frame in sorted(self.views(job.done)):
            result = model.process_frame(record, job.magnitude, job.signs, play_frame)
            key = (result.in_range, result.decided, tuple(result.octets or ()), result.first_frame,
                   result.flag, record_words(result.record))
            outcomes.setdefault(key, []).append((epoch, window_open, result))
        if not outcomes:
            raise ScheduleError(f"call {job.call}: a decision before the first reset")
        if len(outcomes) > 1 and not allow_branches:
            frames = sorted({result.first_frame for group in outcomes.values() for _, _, result in group if result.decided})
            raise ScheduleError(f"call {job.call}: the outcome depends on the frame seen ({frames})")

        job.after = unique([key[5] for key in outcomes])
        job.play_frame = sorted(self.views(job.done))[0][2]
        branches = len(outcomes) > 1
        job.events = []
        job.writes = []
        for key, group in outcomes.items():
            result = group[0][2]
            if not result.in_range:
                job.events.append(Event(job.done, "set", RANGE, branches))
                job.events.append(Event(job.done, "event", job.call, branches))
            if result.flag:
                job.events.append(Event(job.done, "set", FLAG_BITS[result.flag], branches))
                job.events.append(Event(job.done, "event", job.call, branches))
            if result.decided:
                job.events.append(Event(job.done, "frame", 1, branches))
                fill_doubt = len({window_open for _, window_open, _ in group}) > 1
                maybe = branches or fill_doubt
                for epoch in sorted({epoch for epoch, window_open, _ in group if window_open}):
                    for index, octet in enumerate(result.octets):
                        frame = (result.first_frame + index) % model.FRAME_MODULUS
                        job.writes.append(Write(job.done, epoch, frame, job.call, octet, maybe, index,
                                                fill_doubt and not branches))
        self.states[job.call] = list(job.after)

    # resets

    def pending(self, after: float) -> list:
        return [job for job in self.jobs if job.fate != "lost" and job.done.hi > after]

    def settle(self, job: Job, fate: str):
        """Marks a job lost or uncertain and winds its call back to match."""
        later = [other for other in self.jobs if other.call == job.call and other.order > job.order and other.fate != "lost"]
        if later and fate != "lost" and not self.whole_at_core_reset:
            raise ScheduleError(f"call {job.call}: more than one message in doubt at a reset")
        job.fate = fate
        if fate == "lost":
            job.events = []
            job.writes = []
            self.states[job.call] = list(job.before)
        else:
            for event in job.events:
                event.maybe = True
            for write in job.writes:
                write.maybe = True
                write.whole = False
            self.states[job.call] = unique(list(job.before) + list(job.after))
        self.history[job.call].append((job.done, list(self.states[job.call])))

    def core_reset(self, effect: Span, restart_tdm: bool = False, host_stopped: bool = False):
        """Drain, then reset. Jobs dispatched before the stop finish, later ones are lost."""
        # Messages that the dispatcher has not taken when it stops fill the
        # FIFO and are lost. Once the FIFO is full the host waits on the bus,
        # and what it sends after the reset takes effect, so only the first
        # three are certainly lost.
        drain_end = Span(effect.lo, effect.hi)
        drained = []
        waiting = 0

        # With drain_bound the specification's own bound on a correct drain
        # (1,920 cycles from the hold) also bounds every frame that it holds.
        latest = effect.hi + DRAIN_CYCLES * CORE_NS
        if self.drain_bound:
            for job in self.pending(effect.lo):
                if job.dispatch.lo <= effect.hi and job.done.hi > latest:
                    job.done.hi = max(job.done.lo, latest)
        for job in self.pending(effect.lo):
            if job.dispatch.hi < effect.lo:
                drain_end = drain_end.at_least(Span(job.done.lo, job.done.hi))
                drained.append(job)
            elif (job.arrive.lo > effect.hi or job.dispatch.lo > effect.hi) and waiting < FIFO_MESSAGES - 1:
                self.settle(job, "lost")
                waiting += 1
            else:
                if job.kind == "frame" and job.dispatch.lo > effect.hi:
                    raise ScheduleError(f"call {job.call}: a frame that may be held on the bus through a core reset")
                self.settle(job, "maybe")

                # A frame that the dispatcher may not have taken is either
                # lost in the FIFO or drained whole. A call's messages stay
                # in order, so its frames in doubt run as a prefix.
                if self.whole_at_core_reset and job.kind == "frame":
                    for write in job.writes:
                        write.whole = True
                drain_end = drain_end.at_least(Span(effect.lo, job.done.hi))
                drained.append(job)
                waiting += 1
        if drain_end.hi - effect.lo > DRAIN_LIMIT_NS and not (self.drain_bound and drain_end.hi <= latest):
            raise ScheduleError("the drain would run past 2,048 cycles")
        asserted = Span(drain_end.lo, drain_end.hi + 2 * CORE_NS)
        if host_stopped:
            cut = Span(effect.lo + CUT_CYCLES * CORE_NS, effect.hi + (CUT_CYCLES + 2) * CORE_NS)
            if asserted.hi >= cut.lo:
                raise ScheduleError("the drain would reach the cut")
            asserted = cut
            self.events.append(Event(cut, "set", RESET_CUT))
        if self.track_fill_end:
            held = Span(effect.lo, asserted.hi + RELEASE_CYCLES[1] * CORE_NS + 10 * CORE_NS)
            for event in self.events:
                if event.kind == "set" and event.value == FILL_END and event.span.lo - 1000.0 < held.hi \
                        and event.span.hi + 1000.0 > held.lo:
                    raise ScheduleError("a fill may end near a core reset")
        epoch = None
        if restart_tdm:
            # the order of the TDM reset and the drain is left open
            down = Span(effect.lo, asserted.hi)
            epoch = self.tdm_reset(down, down.shift(64 * CORE_NS, 64 * CORE_NS + 4 * TDM_NS))
        self.before_ready = []
        for job in drained:
            for event in job.events:
                event.span = Span(min(event.span.lo, asserted.lo), min(event.span.hi, asserted.hi))
                self.before_ready.append(event)
        released = asserted.shift(16 * CORE_NS, 20 * CORE_NS)
        self.events.append(Event(Span(asserted.lo, released.hi), "reset", 0))
        self.before_ready.append(self.events[-1])
        self.dispatch = self.dispatch.at_least(released)
        self.chain = Span(-1e12, -1e12)
        self.in_flight = {}
        self.host_reset()
        return asserted, released, epoch

    def pin_reset(self, low: float, high: float):
        if self.track_fill_end:
            self.drop_fill_ends(low)
        for job in self.pending(low):
            job.fate = "maybe"
            job.writes = []
            for event in job.events:
                event.span = Span(min(event.span.lo, low), min(event.span.hi, low))
        if self.track_fill_end:
            self.cut_at(low - 1.0)
        self.events.append(Event(Span(low, high), "reset", 1))
        self.states = [[(None,) * model.WORDS] for _ in range(model.CALLS)]
        for call in range(model.CALLS):
            self.history[call].append((Span(low, high), [(None,) * model.WORDS]))
        self.dispatch = Span(high, high)
        self.chain = Span(-1e12, -1e12)
        self.in_flight = {}
        self.host_reset()
        return self.add_epoch(Span(low, low), Span(high, high + 3 * TDM_NS))

    def cut_at(self, time_ns: float):
        """rst_n ends whatever the chip was doing, so no earlier event or
        TDM reset reaches past it."""
        events = self.events + [event for job in self.jobs for event in job.events]
        for event in events:
            if event.span.lo > time_ns:
                event.span = Span(time_ns, time_ns)
                event.maybe = True
            elif event.span.hi > time_ns:
                event.span = Span(event.span.lo, time_ns)
        for epoch in self.epochs:
            if epoch.down.hi > time_ns:
                epoch.down = Span(min(epoch.down.lo, time_ns), time_ns)

    def drop_fill_ends(self, after: float):
        """A reset of the TDM side throws away a fill that has not ended."""
        for event in list(self.events):
            if event.kind == "set" and event.value == FILL_END and event.span.hi >= after:
                if event.span.lo >= after:
                    self.events.remove(event)
                else:
                    event.span = Span(event.span.lo, after - 1.0)
                    event.maybe = True

    def tdm_reset(self, down: Span, release: Span):
        # The clear of a TDM reset wins over any fill end until its pulse
        # ends, so no fill end of the old fill is left after it.
        if self.track_fill_end:
            self.drop_fill_ends(down.lo)
            self.events.append(Event(Span(down.lo, down.hi), "fill_clear", FILL_END))
        epoch = self.add_epoch(down, release)
        for job in self.pending(down.lo):
            if job.kind == "frame" and job.fate != "lost":
                self.decide(job, allow_branches=True)
                if len(job.after) > 1:
                    self.history[job.call].append((job.done, list(job.after)))
        return epoch

    def host_side_reset(self, window: Span):
        """Messages on the host bus or in the FIFO during window may be lost."""
        for job in self.pending(window.lo - 2000.0):
            if job.dispatch.hi >= window.lo and job.arrive.lo <= window.hi:
                if job.before != job.after:
                    self.settle(job, "maybe")
        self.flag(window.shift(0, 12 * HOST_NS), HOST_ERR, maybe=True)
        self.host_reset()

    # checks

    def status_at(self, span: Span):
        """STATUS bits 4 to 0, EVENT_CALL and FRAMES, with the bits that timing leaves open."""
        status, event_call, frames = 0, 0, 0
        open_until = {}
        event_open, frames_open = False, False

        def touch(bits, until):
            for bit in range(7):
                if bits >> bit & 1:
                    open_until[bit] = max(open_until.get(bit, -1e18), until)

        everything = self.events + [e for job in self.jobs for e in job.events]
        for event in sorted(everything, key=lambda e: (e.span.lo, e.kind == "reset", e.span.hi)):
            certain = (event.settled or event.span.hi < span.lo) and not event.maybe
            possible = event.span.lo <= span.hi
            if not possible:
                continue
            if not certain:
                until = -1e18 if event.settled else event.span.hi
                if event.kind == "set":
                    touch(event.value & ~status, until)
                elif event.kind in ("clear", "fill_clear"):
                    touch(event.value & status, until)
                elif event.kind == "event":
                    event_open = True
                elif event.kind == "frame":
                    frames_open = True
                elif event.kind == "reset":
                    touch(status, event.span.hi)
                    event_open = frames_open = True
                continue
            if event.kind == "set":
                status |= event.value
            elif event.kind == "clear":
                status &= ~event.value
                for bit in list(open_until):
                    if event.value >> bit & 1 and open_until[bit] < event.span.lo:
                        del open_until[bit]
            elif event.kind == "fill_clear":
                status &= ~event.value
                for bit in list(open_until):
                    if event.value >> bit & 1 and open_until[bit] <= event.span.hi:
                        del open_until[bit]
            elif event.kind == "event":
                event_call = event.value
            elif event.kind == "frame":
                frames = (frames + 1) & 0xFFFF
            elif event.kind == "reset":
                status &= RESET_CUT if event.value == 0 else 0
                event_call, frames = 0, 0
                open_until = {bit: until for bit, until in open_until.items() if until >= event.span.lo}
                event_open, frames_open = False, False
        open_bits = sum(1 << bit for bit in open_until)
        opens = {window_open for _, window_open, _ in self.views(span)}
        if opens == {True}:
            status |= FILL_DONE
        elif opens != {False}:
            open_bits |= FILL_DONE
        return status, open_bits, event_call, event_open, frames, frames_open

    def record_options(self, call: int, span: Span) -> list:
        """Record states that an SPI read during span may see, oldest first."""
        entries = self.history[call]
        options = []
        for index, (done, states) in enumerate(entries):
            later_certain = any(other.hi < span.lo for other, _ in entries[index + 1:])
            if done.lo <= span.hi and not later_certain:
                options.extend(state for state in states if state not in options)
        if not options:
            raise ScheduleError(f"call {call}: record read before any write")
        return options

    # playout

    def highway_table(self, frames: int) -> dict:
        """Expected octets a bench frame and slot, where they differ from an exact 0xFF."""
        table = {}
        sole = {}
        writes = [write for job in self.jobs if job.fate != "lost" for write in job.writes]
        by_epoch = {}
        for write in writes:
            epoch = self.epochs[write.epoch]
            target = epoch.first_frame + (write.chip_frame - epoch.offset) % model.FRAME_MODULUS
            if frame_time(target) < write.span.hi + 1000.0:
                raise ScheduleError(f"call {write.call}: octet for frame {write.chip_frame} may come after it starts")
            if frame_at(write.span.lo) > target - 2 and write.span.lo > frame_time(epoch.first_frame):
                raise ScheduleError(f"call {write.call}: octet for frame {write.chip_frame} is outside the window")
            slot = (write.call // model.CALLS_PER_HIGHWAY) * 128 + write.call % model.CALLS_PER_HIGHWAY
            by_epoch.setdefault((write.epoch, target, slot), []).append(write)

        for (epoch_index, target, slot), entries in by_epoch.items():
            later = self.epochs[epoch_index + 1] if epoch_index + 1 < len(self.epochs) else None
            if later and frame_time(target) + FRAME_NS > later.down.lo:
                if frame_time(target) <= later.down.hi:
                    table[(target, slot)] = (ANY, 0)
                continue
            entries.sort(key=lambda write: write.span.hi)
            certain = [write for write in entries if not write.maybe]
            last_certain = certain[-1] if certain else None
            tail = [write for write in entries if last_certain is None or write.span.hi >= last_certain.span.lo]
            values = {write.octet for write in tail}
            if last_certain is not None and values == {last_certain.octet}:
                kind, octet = EXACT, last_certain.octet
            elif last_certain is None and len(values) == 1:
                kind, octet = OR_IDLE, values.pop()
                if len(tail) == 1:
                    sole[(target, slot)] = tail[0]
            else:
                kind, octet = ANY, 0
            if target < frames:
                table[(target, slot)] = (kind, octet)

        # a frame cut by a reset of the TDM side plays part old, part idle
        for epoch in self.epochs[1:]:
            for frame in range(frame_at(epoch.down.lo), frame_at(epoch.down.hi) + 1):
                for key in [key for key in table if key[0] == frame]:
                    table[key] = (ANY, 0)

        # a frame that the fill may have dropped plays whole or not at all
        frames_of = {}
        for key, write in sole.items():
            if write.whole and table.get(key) == (OR_IDLE, write.octet):
                frames_of.setdefault((id(write.span), write.epoch, write.call), []).append((write.index, key))
        for entries in frames_of.values():
            if sorted(index for index, _ in entries) == list(range(model.SYMBOLS)):
                for index, key in entries:
                    table[key] = (WHOLE_FIRST if index == 0 else WHOLE_NEXT, table[key][1])
        return table


def unique(items) -> list:
    seen = []
    for item in items:
        if item not in seen:
            seen.append(item)
    return seen


# program

class Run:
    """One bench run: the program lines and the chip that they drive."""

    def __init__(self, name: str, seed: int):
        self.name = name
        self.random = random.Random(seed)
        self.lines = []
        self.now = Span(0.0, 0.0)
        self.host = Span(0.0, 0.0)
        self.chip = Chip()
        self.rec_call = None
        self.host_done = []
        self.ctrl = 0
        self.host_stopped = False
        self.emit("WATCHDOG", 0, 0)
        self.emit("TDM_START", 0, FIRST_EDGE, f"frame j starts at tdm_clk edge {FIRST_EDGE} + 1024 j")

    def emit(self, op: str, argument: int = 0, data: int = 0, comment: str | None = None):
        self.lines.append((OP[op], argument & 0xFFFFFF, data & 0xFFFF_FFFF_FFFF_FFFF, comment))

    def note(self, step: int, comment: str):
        self.emit("NOTE", step, 0, comment)

    def advance(self, low: float, high: float | None = None):
        self.now = self.now.shift(low, high)

    # waits

    def wait_ns(self, ns: float):
        self.emit("WAIT_NS", 0, int(round(ns)))
        self.advance(int(round(ns)))

    def wait_core(self, cycles: int):
        self.emit("WAIT_CORE", 0, cycles)
        self.advance((cycles - 1) * CORE_NS, cycles * CORE_NS)

    def sync_time(self):
        """Waits for a tdm_clk edge after every bound on the time, which is then known again."""
        edge = math.ceil((self.now.hi - TDM_NS / 2) / TDM_NS) + 2
        self.emit("WAIT_EDGE", 0, edge)
        self.now = Span(edge_time(edge), edge_time(edge))

    def wait_frame(self, frame: int, phase: int = 40, comment: str | None = None):
        edge = frame_edge(frame) + phase
        target = edge_time(edge)
        if self.now.hi > target:
            raise ScheduleError(f"{self.name}: cannot wait for frame {frame} phase {phase}, the run is already at {self.now.hi:.0f} ns")
        self.emit("WAIT_EDGE", 0, edge, comment or f"frame {frame}, bit {phase}")
        self.now = Span(target, target)

    # host bus

    def host_bytes(self, data: bytes, start: bool = True, last: bool = True, comment: str | None = None):
        for offset in range(0, len(data), 8):
            piece = data[offset:offset + 8]
            first = start and offset == 0
            final = last and offset + 8 >= len(data)
            self.emit("HOST_BYTES", (int(final) << 9) | (int(first) << 8) | len(piece),
                      int.from_bytes(piece, "big"), comment if offset == 0 else None)
            span = self.host_span(len(piece))
            self.chip.host_piece(first, piece, span)
            if final:
                self.message_sent()

    def host_span(self, count: int) -> Span:
        if self.host.lo >= self.now.hi:
            done = Span(self.host.lo + count * HOST_NS, self.host.hi + count * HOST_NS)
        else:
            begin = self.now.at_least(self.host)
            done = Span(begin.lo + count * HOST_NS, begin.hi + (count + 1) * HOST_NS)
        index = len(self.chip.message_dispatch) - FIFO_MESSAGES
        if index >= 0:
            done.hi = max(done.hi, self.chip.message_dispatch[index] + count * HOST_NS)
        self.host = done
        return done

    def message_sent(self):
        self.host_done.append(Span(self.host.lo, self.host.hi))

    def send_frame(self, call: int, magnitude: int, signs: int, comment: str | None = None):
        data = model.frame_message(call, magnitude, signs)
        self.emit("HOST_FRAME", call, int.from_bytes(data[2:8], "big"), comment)
        self.chip.host_piece(True, data, self.host_span(len(data)))
        self.message_sent()

    def send_words(self, call: int, words: dict, comment: str | None = None):
        for word, value in sorted(words.items()):
            self.emit("HOST_RECORD", (call << 4) | word, value, comment)
            comment = None
            data = model.record_message(call, word, value)
            self.chip.host_piece(True, data, self.host_span(len(data)))
            self.message_sent()

    def write_record(self, call: int, record: model.Record, words=range(model.WORDS), comment: str | None = None):
        all_words = record.to_words()
        self.send_words(call, {word: all_words[word] for word in words}, comment)

    def host_idle(self, cycles: int):
        """Holds the host bus idle before whatever is queued next."""
        self.emit("HOST_IDLE", 0, cycles, f"host bus idle for {cycles} cycles")
        begin = self.host if self.host.lo >= self.now.hi else self.now.at_least(self.host)
        self.host = Span(begin.lo + cycles * HOST_NS, begin.hi + (cycles + 1) * HOST_NS)

    def host_sync(self, timeout_us: int = 2000):
        self.emit("HOST_SYNC", 0, timeout_us * 1000)
        self.now = self.now.at_least(self.host)

    def host_messages_left(self, count: int, comment: str | None = None, timeout_us: int = 5000):
        self.emit("HOST_WAIT_LEFT", count, timeout_us * 1000, comment)
        done = self.host_done[len(self.host_done) - count - 1]
        self.now = self.now.at_least(done)

    # SPI

    def spi_write(self, address: int, values: list, comment: str | None = None):
        count = len(values)
        self.emit("SPI_WRITE", (count << 8) | address, int.from_bytes(bytes(values), "big"), comment)
        if address == REG_CTRL:
            self.ctrl = values[0] & (IRQ_EN | FILL_IRQ_EN)
        start = self.now
        self.advance(spi_ns(count + 2))
        return Span(start.lo + spi_ns(count + 2) - 1.5 * SPI_BIT_NS, start.hi + spi_ns(count + 2) + SOFT_EFFECT_NS)

    def spi_across(self, data: bytes, pause_bit: int, resume_ns: int, asserted: Span, earliest: float,
                   expect: int, either: bool, comment: str):
        """A transfer placed against a core reset. It clocks pause_bit bits,
        waits for host_ready to fall as the reset is asserted and gives bit
        pause_bit its rising edge resume_ns later. With SELECT_LATE the whole
        transfer starts resume_ns after the fall. It must read expect, or
        zeros where either is set. earliest bounds the fall from below."""
        bits = 8 * len(data)
        self.emit("SPI_ACROSS", (resume_ns << 12) | (pause_bit << 4) | len(data), int.from_bytes(data, "big"), comment)
        self.emit("ALTERNATIVE", int(either), expect)
        if pause_bit == SELECT_LATE:
            last_edge = resume_ns + (bits - 0.5) * SPI_BIT_NS
        else:
            pause = self.now.hi + 0.5 * SPI_BIT_NS + pause_bit * SPI_BIT_NS
            if pause >= max(asserted.lo, earliest) - 200.0:
                raise ScheduleError(f"{self.name}: the core reset may be asserted before bit {pause_bit} at {pause:.0f} ns")
            last_edge = resume_ns + (bits - pause_bit - 0.5) * SPI_BIT_NS
        if last_edge <= RELEASE_CYCLES[1] * CORE_NS:
            raise ScheduleError(f"{self.name}: a transfer may end before the release")
        end = asserted.shift(last_edge + 1.5 * SPI_BIT_NS)
        self.now = Span(max(self.now.lo, end.lo), max(self.now.hi, end.hi))

    def spi_zeros(self, command: int, address: int, count: int, comment: str):
        """A read whose every data byte must be 0x00."""
        self.emit("SPI_ZEROS", (count << 16) | (command << 8) | address, 0, comment)
        self.advance(spi_ns(count + 3))

    def spi_pin_reset(self, data: bytes, last_byte: int, rise_after: int, low: int, pause: int = 0,
                      comment: str | None = None):
        """A write burst with rst_n low for low ns, rising rise_after ns after
        the last falling edge of byte last_byte (from 0) while spi_sclk is
        low. With pause, spi_sclk stays low for pause ns after that edge."""
        edge = 8 * (last_byte + 1) * SPI_BIT_NS
        gap = max(pause, 0.5 * SPI_BIT_NS)
        if not 0 < rise_after < gap or rise_after - low < -(8 * SPI_BIT_NS - 0.5 * SPI_BIT_NS) or low < 250:
            raise ScheduleError(f"{self.name}: rst_n must rise with spi_sclk low after byte {last_byte}")
        self.emit("SPI_PIN_RESET", (last_byte << 4) | len(data), int.from_bytes(data, "big"), comment)
        self.emit("ALTERNATIVE", 0, (pause << 32) | (low << 16) | rise_after)
        fall, rise = edge + rise_after - low, edge + rise_after
        self.chip.pin_reset(self.now.hi + fall, self.now.lo + rise)
        self.ctrl = 0
        self.rec_call = None
        self.host = Span(self.now.lo + rise + 2 * HOST_NS, self.now.hi + rise + 5 * HOST_NS)
        self.advance(spi_ns(len(data)) + gap - 0.5 * SPI_BIT_NS)

    def core_clock(self, running: bool, comment: str):
        self.emit("CORE_CLOCK", int(running), 0, comment)
        self.advance(0, 2 * CORE_NS)

    def host_clock(self, running: bool, comment: str) -> Span:
        """Stops or restarts host_clk. After a restart host_ready may rise
        within the span returned, and no byte moves before it."""
        self.emit("HOST_CLOCK", int(running), 0, comment)
        self.advance(0, HOST_NS)
        self.host_stopped = not running
        ready = Span(self.now.lo + 2 * HOST_NS, self.now.hi + 5 * HOST_NS)
        if running:
            self.host = self.host.at_least(ready)
        return ready

    def ready_fall(self, fall: Span | None, comment: str):
        """Opens the window in which host_ready may fall with host_clk
        stopped, at a core reset cut short or a host reset, or with None
        checks that it fell there."""
        if fall is None:
            self.emit("READY_FALL", 1, 0, comment)
            return
        earliest = math.floor(fall.lo - self.now.hi) - 1
        latest = math.ceil(fall.hi - self.now.lo) + 1
        if earliest < 0:
            raise ScheduleError(f"{self.name}: the fall's window opens before the program reaches it")
        self.emit("READY_FALL", 0, (latest << 32) | earliest, comment)

    def wait_host_edge(self, offset_ns: float, comment: str | None = None):
        self.emit("WAIT_HOST_EDGE", 0, int(round(offset_ns * 1000)), comment)
        self.advance(offset_ns, HOST_NS + offset_ns)

    def fetch_span(self, count_before_data: int = 2) -> Span:
        return Span(self.now.lo + 0.5 * SPI_BIT_NS + 8 * count_before_data * SPI_BIT_NS,
                    self.now.hi + 0.5 * SPI_BIT_NS + 8 * (count_before_data + 1) * SPI_BIT_NS)

    def spi_read(self, address: int, expect: int, mask: int = 0xFF, count: int = 1, comment: str | None = None):
        self.emit("SPI_READ", (count << 8) | address, (mask << 32) | expect, comment)
        self.advance(spi_ns(count + 3))

    def spi_read_either(self, address: int, first: int, second: int, count: int = 1, comment: str | None = None):
        data = (first << 8) | second if count == 1 else (first << 32) | second
        self.emit("SPI_READ_EITHER", (count << 8) | address, data, comment)
        self.advance(spi_ns(count + 3))

    def read_id(self, comment: str = "ID"):
        self.spi_read(REG_ID, 0x4F, comment=comment)

    def check_status(self, ignore: int = 0, comment: str | None = None, event: bool = False, frames: bool = False,
                     bits: int = 0x3F):
        span = self.fetch_span()
        status, open_bits, event_call, event_open, frames_count, frames_open = self.chip.status_at(span)
        unexpected = open_bits & ~ignore & bits
        if unexpected:
            raise ScheduleError(f"{self.name}: STATUS bits {unexpected:#04x} are open at {span.lo:.0f} ns")
        mask = bits & ~ignore & ~open_bits
        self.spi_read(REG_STATUS, status & mask, mask, comment=comment or f"STATUS {status & mask:#04x}")
        if event:
            if event_open:
                raise ScheduleError(f"{self.name}: EVENT_CALL is open at {span.lo:.0f} ns")
            self.spi_read(REG_EVENT, event_call, 0x01FF, count=2, comment=f"EVENT_CALL {event_call}")
        if frames:
            if frames_open:
                raise ScheduleError(f"{self.name}: FRAMES is open at {span.lo:.0f} ns")
            self.spi_read(REG_FRAMES, frames_count, 0xFFFF, count=2, comment=f"FRAMES {frames_count}")
        return status

    def clear_status(self, bits: int = 0x1F):
        """A write takes effect within 200 ns, long before any later read fetches."""
        span = self.spi_write(REG_STATUS, [bits], f"clear STATUS {bits:#04x}")
        self.chip.events.append(Event(span, "clear", bits, settled=True))

    def set_rec_call(self, call: int):
        if self.rec_call != call:
            self.spi_write(REG_REC_CALL, [call >> 8, call & 0xFF], f"REC_CALL {call}")
            self.rec_call = call

    def read_record(self, call: int, words=range(12, 16), group: bool = False, comment: str | None = None):
        """Reads record words over SPI. In a group every word must come from one state."""
        self.set_rec_call(call)
        if group:
            self.emit("GROUP_BEGIN", 0, 0, comment or f"call {call}: words of one state")
            comment = None
        words = list(words)
        whole = Span(self.now.lo, self.now.hi + len(words) * spi_ns(11))
        group_options = self.chip.record_options(call, whole) if group else None
        for word in words:
            options = group_options or self.chip.record_options(call, self.fetch_span())
            values = [state[word] for state in options]
            if not group:
                values = unique(values)
            if any(value is None for value in values):
                raise ScheduleError(f"{self.name}: word {word} of call {call} is not defined")
            if len(values) > 16:
                raise ScheduleError(f"{self.name}: too many states of call {call}")
            self.emit("RECORD_READ", (int(group) << 12) | (len(values) << 4) | word, values[0],
                      comment or f"call {call} word {word}" + (f", {len(values)} states" if len(values) > 1 else ""))
            comment = None
            for value in values[1:]:
                self.emit("ALTERNATIVE", 0, value)
            self.advance(spi_ns(11))
        if group:
            self.emit("GROUP_END")

    # resets

    def pin_reset(self, length_ns: float = 250.0, during=None, comment: str = "rst_n", stream: int | None = None):
        """rst_n low for length_ns. during() queues what the host offers while in reset.
        In test mode the release waits for a falling edge of test_clk and
        starts the SPI stream {command, address}."""
        self.emit("RST_N", 0, 0, f"{comment}, {length_ns:.0f} ns")
        self.ctrl = 0
        low = self.now.hi
        high = self.now.lo + int(round(length_ns))
        align = TEST_NS + 5 if stream is not None else 0.0
        epoch = self.chip.pin_reset(low, high)
        self.rec_call = None
        self.host = Span(high + 2 * HOST_NS, high + align + 5 * HOST_NS)
        if during:
            during()
        self.wait_ns(length_ns)
        self.emit("RST_N", 1, stream or 0, None if stream is None else f"SPI stream, command {stream >> 8:#04x} from address {stream & 0xFF:#04x}")
        self.advance(0, align)
        self.wait_ns(5)
        return epoch

    def tdm_burst(self, epoch: Epoch, pulses: int):
        """Replaces the first frame sync after the fill by pulses two edges
        apart, so that the chip's frame count starts at pulses - 1."""
        global BURST
        if BURST or len(self.chip.epochs) != 1 or self.now.hi > frame_time(epoch.first_frame) - 1000.0:
            raise ScheduleError(f"{self.name}: a burst only opens the first epoch")
        nominal = edge_time(frame_edge(epoch.first_frame))
        self.emit("TDM_BURST", epoch.first_frame, pulses, f"{pulses} frame syncs two edges apart start bench frame {epoch.first_frame}")
        BURST = (epoch.first_frame, pulses)
        epoch.offset = pulses - 1
        epoch.zone = Span(nominal, frame_time(epoch.first_frame))

    def stream_check(self, address: int, values: list, masks: list | None = None, comment: str | None = None):
        """The next reads of up to four consecutive registers by the test-mode SPI stream."""
        masks = masks or [0xFF] * len(values)
        expect = sum(value << (24 - 8 * index) for index, value in enumerate(values))
        mask = sum(value << (24 - 8 * index) for index, value in enumerate(masks))
        self.emit("STREAM_CHECK", (len(values) << 8) | address, (mask << 32) | expect, comment)
        self.advance(0, STREAM_SWEEP_NS + 6 * STREAM_BYTE_NS)

    def stream_span(self) -> Span:
        return Span(self.now.lo, self.now.hi + STREAM_SWEEP_NS + 6 * STREAM_BYTE_NS)

    def soft_reset(self, bits: int, comment: str):
        """Writes CTRL, then waits for host_ready to drop and rise where a
        reset of the host FIFO follows. With host_clk stopped, host_ready
        rises only after the clock runs again, so ready is None, and a host
        reset's asserted span is the late clear, where host_ready falls."""
        written = self.spi_write(REG_CTRL, [bits], comment)
        effect = Span(written.lo, written.hi)
        epoch = None
        if self.host_stopped and bits not in (1, 2):
            raise ScheduleError(f"{self.name}: only a core or host reset alone is modelled with host_clk stopped")
        if self.host_stopped and bits == 2:
            asserted = effect.shift(HOST_LATE_CYCLES[0] * CORE_NS, HOST_LATE_CYCLES[1] * CORE_NS)
            self.chip.host_side_reset(Span(effect.lo, effect.hi + 32 * CORE_NS))
            self.ctrl = 0
            return effect, asserted, None, None
        if bits & 1:
            asserted, released, epoch = self.chip.core_reset(effect, restart_tdm=bool(bits & 4),
                                                             host_stopped=self.host_stopped)
            ready = None if self.host_stopped else released.shift(2 * HOST_NS, 5 * HOST_NS)
            self.rec_call = None
            self.ctrl = 0
        else:
            asserted = effect
            ready = effect.shift(32 * CORE_NS, 32 * CORE_NS + 5 * HOST_NS)
            if bits & 4:
                epoch = self.chip.tdm_reset(effect, effect.shift(64 * CORE_NS, 64 * CORE_NS + 4 * TDM_NS))
        if bits & 2 and not bits & 1:
            self.chip.host_side_reset(Span(effect.lo, ready.hi))
        if bits & 3 and ready:
            self.host = Span(self.host.lo, max(self.host.hi, ready.hi) + (ready.hi - effect.lo))
        return effect, asserted, ready, epoch

    def wait_ready(self, level: int, span: Span, timeout_us: int = 40):
        """host_ready rises only after a core reset has ended, so what came
        before the reset is settled for every later read."""
        self.emit("HOST_WAIT_READY", level, timeout_us * 1000, f"host_ready {level}")
        self.now = self.now.at_least(span.shift(0, HOST_NS))
        if level:
            for event in self.chip.before_ready:
                event.settled = True
            self.chip.before_ready = []

    # FILL_END and irq

    def set_ctrl(self, value: int, comment: str | None = None):
        self.spi_write(REG_CTRL, [value], comment or f"CTRL {value:#04x}")

    def irq_level(self) -> int:
        """irq where STATUS is settled now, from the enables that CTRL holds."""
        status, open_bits = self.chip.status_at(Span(self.now.lo - 200.0, self.now.hi))[:2]
        used = 0
        if self.ctrl & IRQ_EN:
            used = 0x1F | (FILL_END if self.ctrl & FILL_IRQ_EN else 0)
        if open_bits & used:
            raise ScheduleError(f"{self.name}: irq depends on open STATUS bits {open_bits & used:#04x} at {self.now.lo:.0f} ns")
        return int(bool(status & used))

    def expect_irq(self, comment: str | None = None):
        level = self.irq_level()
        self.emit("EXPECT_IRQ", level, 0, comment or f"irq {level}")

    def irq_mark(self, slot: int):
        self.emit("IRQ_COUNT", slot, 0, f"irq mark {slot}")

    def irq_count(self, slot: int, count: int, comment: str):
        self.emit("IRQ_COUNT", 0x10 | slot, count, comment)

    def wait_fill_end(self, epoch: Epoch, margin_ns: float = 5000.0):
        """Waits until the core has certainly seen the fill end."""
        self.wait_ns(max(0.0, epoch.fill_end.hi + margin_ns - self.now.lo))

    def wait_fill_irq(self, epoch: Epoch, poll: int | None = 0x00, comment: str = "irq at the fill's end"):
        """Waits for irq from FILL_END, within the bounds of the fill. STATUS
        is polled meanwhile and must read poll under 0x7F."""
        earliest_us = int((epoch.fill_end.lo - self.now.hi - 2000.0) // 1000)
        deadline_ns = int(epoch.fill_end.hi - self.now.lo + 20000.0)
        if earliest_us < 1:
            raise ScheduleError(f"{self.name}: the fill may already have ended at {self.now.hi:.0f} ns")
        data = (earliest_us << 32) | deadline_ns
        if poll is not None:
            data |= (poll << 56) | (0x7F << 48)
        self.emit("IRQ_WAIT", 1 | (2 if poll is not None else 0), data, comment)
        self.now = Span(epoch.fill_end.lo, epoch.fill_end.hi + IRQ_POLL_NS)

        # The bounds on the fill's end are wide, so what follows waits until
        # they have passed.
        self.wait_ns(epoch.fill_end.hi - epoch.fill_end.lo + 1000.0)

    def first_access(self, comment: str, ignore: int = 0):
        """CTRL and STATUS in one read, the enables and every STATUS bit but ignore."""
        span = self.fetch_span()
        status, open_bits = self.chip.status_at(Span(span.lo, span.hi + spi_ns(1)))[:2]
        if open_bits & ~ignore & 0x7F:
            raise ScheduleError(f"{self.name}: STATUS bits {open_bits & ~ignore & 0x7F:#04x} are open at {span.lo:.0f} ns")
        mask = 0x7F & ~ignore
        self.spi_read(REG_CTRL, (self.ctrl << 8) | (status & mask), 0xC000 | mask, count=2,
                      comment=f"{comment}: CTRL {self.ctrl:#04x}, STATUS {status & mask:#04x}")

    # end

    def finish(self):
        self.host_sync()
        watchdog_us = int(self.now.hi * 1.25 / 1000) + 200
        self.lines[0] = (OP["WATCHDOG"], 0, watchdog_us, f"watchdog {watchdog_us} us")
        last = frame_at(self.now.lo) - 1
        self.emit("END", max(last, 0), 0, f"at least {max(last, 0)} highway frames checked")
        self.last_frame = frame_at(self.now.hi) + 1
        self.table = self.chip.highway_table(self.last_frame + 1)

    def write(self, directory: pathlib.Path) -> dict:
        header = f"// Generated by tests/cases/generate_cases.py from model/oleander_model.py; do not edit.\n"
        lines = [header, f"// run {self.name}: program {{op, argument[23:0], data[63:0]}}\n"]
        for op, argument, data, comment in self.lines:
            text = f"{op:02x}{argument:06x}{data:016x}"
            lines.append(text + (f"  // {comment}\n" if comment else "\n"))
        table = [header, f"// run {self.name}: {{kind, bench frame, highway, slot, octet}}; other slots carry ff\n"]
        for (frame, slot), (kind, octet) in sorted(self.table.items()):
            if kind == EXACT and octet == IDLE:
                continue
            table.append(f"{kind:01x}{frame:03x}{slot // 128:01x}{slot % 128:02x}{octet:02x}\n")
        table.append("f00000000\n")
        return {f"{self.name}.hex": "".join(lines), f"{self.name}_highways.hex": "".join(table)}


def start_run(run: Run, reset_ns: float = 500.0):
    run.wait_ns(10)
    epoch = run.pin_reset(reset_ns, comment="power-on reset")
    run.read_id("ID, first transfer after rst_n")
    return epoch


# runs

def group_of(call: int) -> int:
    """Real-time group: every bank row of eight calls stays together."""
    return (call // model.BANKS) % 6


def workload(realtime_rounds: int = 1, tail_frames: int = 6) -> Run:
    run = Run("workload", seed=1)
    epoch = start_run(run)
    run.emit("READ_LANES", 0, 0, "LANES from CONFIG")

    # The burst starts at bench frame burst; group g decides around chip frame
    # burst_chip + 0.75 g, and plays from burst_chip + 6 + g.
    records_ns = model.CALLS * model.WORDS * model.RECORD_MESSAGE_BYTES * HOST_NS
    burst = frame_at(run.now.hi + records_ns) + 2
    burst_chip = burst - epoch.first_frame
    order = sorted(range(model.CALLS), key=lambda call: (group_of(call), call))

    run.note(1, "records: L = 3, three held frames, A = 1 with P in the middle of the window")
    for call in range(model.CALLS):
        pointer = (burst_chip + 6 + group_of(call)) % model.FRAME_MODULUS
        if call % 2:
            record = loud_record(run.random, lookahead=3, held=3, pointer=pointer, active=True)
        else:
            record = new_record(run.random, lookahead=3, held=3, pointer=pointer, active=True, strong=call % 16 == 4)
        run.write_record(call, record)
    run.host_sync(5000)
    run.check_status(comment="STATUS: fill done, no flags")

    run.wait_frame(burst, comment="burst: every call sends a frame, the lanes hold the host back")
    run.emit("FIGURE_TIME", 0, 0, "traffic_start_ns")
    for call in order:
        magnitude, signs = random_frame(run.random, run.chip.states[call][0])
        run.send_frame(call, magnitude, signs)
    run.host_messages_left(model.CALLS - 40, "FRAMES at the first mark")
    run.emit("FRAMES_MARK", 0)
    run.advance(spi_ns(5))
    run.host_messages_left(40, "FRAMES at the second mark")
    run.emit("FRAMES_MARK", 1)
    run.advance(spi_ns(5))
    run.emit("FIGURE_RATE", 0, 0, "lane_frame_cycles = LANES x cycles / frames decided")

    run.note(2, "real time: group g sends at chip frame burst + 6 + 6 r + g")
    for round_number in range(realtime_rounds):
        for group in range(6):
            run.wait_frame(burst + 6 + 6 * round_number + group)
            for call in order:
                if group_of(call) == group:
                    magnitude, signs = random_frame(run.random, run.chip.states[call][0])
                    run.send_frame(call, magnitude, signs)
    run.host_sync()
    run.wait_frame(burst + 6 + 6 * realtime_rounds + tail_frames)
    run.emit("FIGURE_TIME", 1, 0, "traffic_end_ns")
    run.check_status(comment="STATUS: no flags", event=True, frames=True)
    run.finish()
    return run


def latency() -> Run:
    run = Run("latency", seed=2)
    epoch = start_run(run)
    run.emit("READ_LANES", 0, 0, "LANES from CONFIG")

    # The dispatcher picks the lane, so we keep every lane busy with a stream
    # over 27 calls in four rounds. Taken in turn by four, five or six lanes,
    # that brings every bank to every lane, and any other choice mixes them.
    calls = list(range(27))
    for lanes in (4, 5, 6):
        pairs = {(index % lanes, calls[index % len(calls)] % model.BANKS) for index in range(4 * len(calls))}
        assert len(pairs) == lanes * model.BANKS
    run.note(1, "records: L = 3, none held")
    for call in calls:
        run.write_record(call, new_record(run.random, lookahead=3))
    run.note(2, "three rounds that fill the lookahead")
    for _ in range(3):
        for call in calls:
            magnitude, signs = random_frame(run.random, run.chip.states[call][0])
            run.send_frame(call, magnitude, signs)
    run.host_sync()
    run.note(3, "a fourth round that decides, in one TDM frame")
    run.wait_frame(epoch.first_frame + 1)
    for call in calls:
        magnitude, signs = random_frame(run.random, run.chip.states[call][0])
        run.send_frame(call, magnitude, signs)
    run.host_sync()
    run.wait_ns(40000)
    run.emit("LATENCY_REPORT", 0, 6, "every lane and bank reads in exactly six cycles")
    run.advance(LANES * spi_ns(11))
    run.check_status(comment="STATUS: no flags", frames=True)
    for call in (0, 13, 26):
        run.read_record(call, words=(12, 13), comment=f"call {call}")
    run.wait_frame(epoch.first_frame + 8)
    run.finish()
    return run


def out_of_range_record(generator: random.Random) -> model.Record:
    """K = 42 with a product of moduli below 2^42, so large values are out of range."""
    record = new_record(generator, lookahead=0, low=60, high=90)
    record.k_bits = 42
    return record


def product_of(record: model.Record) -> int:
    product = 1
    for modulus in model.moduli(record):
        product *= modulus
    return product


def errors() -> Run:
    run = Run("errors", seed=6)
    epoch = start_run(run)
    run.emit("READ_LANES", 0, 0, "LANES from CONFIG")

    run.note(1, "registers and SPI commands")
    run.spi_read(REG_CTRL, 0x00, comment="CTRL after reset")
    run.check_status(comment="STATUS after reset", event=True, frames=True)
    for address in (0x0A, 0x1F, 0x50, 0xFF):
        run.spi_read(address, 0x00, comment=f"unused address {address:#04x} reads 0")
    run.spi_write(REG_ID, [0x12], "write to ID is ignored")
    run.read_id("ID unchanged")
    run.spi_write(0x0A, [0x55], "write to an unused address is ignored")
    run.spi_read(0x0A, 0x00)
    for command in (0x00, 0x81, 0xFF):
        run.emit("SPI_RAW", 4, (command << 24) | 0x000000, f"command {command:#04x} reads zeros")
        run.advance(spi_ns(4))
    run.spi_write(REG_REC_CALL, [0x01, 0x55], "REC_CALL 341")
    run.spi_read(REG_REC_CALL, 0x0155, 0x01FF, count=2, comment="REC_CALL reads back")
    run.rec_call = 341
    event_call = run.chip.status_at(run.fetch_span())[2]
    run.spi_read(REG_EVENT, (event_call << 16) | 0x0155, 0x01FF_01FF, count=4,
                 comment="EVENT_CALL and REC_CALL in one burst of consecutive addresses")
    run.spi_write(REG_CTRL, [0x80], "IRQ_EN")
    run.spi_read(REG_CTRL, 0x80, comment="CTRL reads IRQ_EN")
    run.emit("EXPECT_IRQ", 0, 0, "no flag, no interrupt")

    wide, empty, long_k, normal, scratch = 37, 200, 301, 402, 88
    records = {
        wide: out_of_range_record(run.random),
        empty: new_record(run.random, lookahead=0),
        long_k: new_record(run.random, lookahead=0, low=127, high=127),
        normal: new_record(run.random, lookahead=3),
        scratch: new_record(run.random, lookahead=1),
    }
    records[empty].masks[3] = 0
    records[long_k].k_bits = 50

    # Poles and zeros at the limits with loud codes of one sign drive both
    # filter sections into saturation, positive and negative, in the search.
    loud = {119: 127, 238: -128}
    for call, coefficient in loud.items():
        record = new_record(run.random, lookahead=3, held=3)
        record.masks = [sum(1 << bit for bit in range(96, 128))] * model.SYMBOLS
        record.k_bits = usable_k(record.masks)
        record.a1 = record.a2 = 127
        record.b1 = record.b2 = coefficient
        record.held = [[0x7F - index for index in range(model.SYMBOLS)] for _ in range(3)]
        records[call] = record
    for call, record in records.items():
        run.write_record(call, record)
    run.host_sync()

    run.note(2, "host protocol errors, each flagged with no effect")
    run.wait_frame(epoch.first_frame)
    scratch_words = records[scratch].to_words()

    def error_case(data_pieces, comment, reads=()):
        for start, piece in data_pieces:
            run.host_bytes(bytes(piece), start=start, comment=comment)
            comment = None
        run.host_sync()
        run.wait_ns(1000)
        run.check_status(comment="STATUS shows HOST_ERR", frames=True)
        run.emit("EXPECT_IRQ", 1, 0, "HOST_ERR raises irq")
        for word in reads:
            run.read_record(scratch, words=(word,))
        run.clear_status(HOST_ERR)
        run.check_status(comment="HOST_ERR cleared")
        run.emit("EXPECT_IRQ", 0, 0, "irq falls with the flag")

    frame_bytes = model.frame_message(scratch, 5, 3)
    record_bytes = model.record_message(scratch, 12, scratch_words[12] ^ 0xFF)
    error_case([(True, bytes([0x30 | (scratch >> 8)]) + frame_bytes[1:])], "type 3", reads=(12,))
    error_case([(True, bytes([0x00]) + record_bytes[1:])], "type 0", reads=(12,))
    error_case([(True, model.frame_message(480, 1, 0))], "frame for call 480")
    error_case([(True, bytes([0x21, 0xFF]) + record_bytes[2:])], "record for call 511")
    error_case([(True, record_bytes[:6]), (True, model.record_message(scratch, 13, 0x1234_5678_9ABC_DEF0))],
               "host_start before the last byte: the first message is dropped, the second taken", reads=(12, 13))
    error_case([(False, bytes([0x11, 0x22, 0x33]))], "bytes outside a message", reads=(12, 13))
    error_case([(True, frame_bytes[:3]), (False, bytes(2)), (True, bytes([0x50, 0x00]))],
               "frame cut short by a message of type 5")

    run.note(3, "reserved bits are ignored")
    reserved = model.record_message(scratch, 14, 0x0F0E_0D0C_0B0A_0908)
    run.host_bytes(bytes([reserved[0] | 0x0E, reserved[1], reserved[2] | 0xF0]) + reserved[3:], comment="record with reserved bits set")
    run.host_sync()
    run.read_record(scratch, words=(14,))
    run.check_status(comment="no HOST_ERR")

    run.note(4, "out-of-range frames are dropped and flagged, the call goes on")
    first = frame_at(run.now.hi) + 1
    run.wait_frame(first)
    record = records[wide]
    product = product_of(record)
    run.send_frame(wide, run.random.randrange(product, 1 << 42), 0x15, "value above the product of the moduli")
    run.wait_ns(25000)
    run.check_status(comment="RANGE", event=True, frames=True)
    run.emit("EXPECT_IRQ", 1, 0, "RANGE raises irq")
    run.read_record(wide, words=(12, 13), comment="record not written")
    run.clear_status(0x00)
    run.clear_status(UNDERRUN | OVERRUN)
    run.check_status(comment="writes of 0 and of other bits keep RANGE")
    run.clear_status(RANGE)
    run.clear_status(RESET_CUT)
    run.send_frame(wide, run.random.randrange(product), 0x0A, "the call goes on")
    run.wait_ns(25000)
    run.check_status(comment="decided, no flag", frames=True)

    run.wait_frame(first + 1)
    run.send_frame(empty, run.random.getrandbits(20), 0, "a mask without set bits")
    run.wait_ns(25000)
    run.check_status(comment="RANGE", event=True)
    run.clear_status(RANGE)
    run.send_frame(long_k, run.random.randrange(product_of(records[long_k])), 0x1F, "K = 50 acts as 42")
    for call in loud:
        run.send_frame(call, (1 << records[call].k_bits) - 1, 0, "saturation")
    garbage = (run.random.getrandbits(42) >> records[normal].k_bits) << records[normal].k_bits
    for index in range(3):
        magnitude, signs = random_frame(run.random, records[normal])
        run.send_frame(normal, magnitude | garbage, signs, "bits at and above K are ignored" if index == 0 else None)
    reserved_frame = model.frame_message(normal, run.random.getrandbits(records[normal].k_bits), 7)
    run.host_bytes(bytes([reserved_frame[0] | 0x0E]) + reserved_frame[1:], comment="frame with reserved bits set")
    run.host_sync()
    run.wait_ns(70000)
    run.check_status(comment="no new flag", frames=True)
    run.read_record(normal, words=(12, 13, 14, 15))
    run.emit("EXPECT_IRQ", 0, 0, "irq low with no flag")

    run.note(5, "near ties at large errors, spread over every lane")
    ties = [3 + 10 * index for index in range(48)]
    records_ns = len(ties) * model.WORDS * model.RECORD_MESSAGE_BYTES * HOST_NS
    send = frame_at(run.now.hi + records_ns) + 2
    frames = {}
    for call in ties:
        record, magnitude, signs = near_tie_call(run.random, (send - epoch.first_frame + 6) % model.FRAME_MODULUS)
        run.write_record(call, record)
        frames[call] = (magnitude, signs)
    run.host_sync()
    run.wait_frame(send)
    for call in ties:
        run.send_frame(call, *frames[call])
    run.host_sync()
    settled = max(job.done.hi for job in run.chip.jobs)
    run.wait_ns(settled - run.now.lo + 1000.0)
    run.check_status(comment="no flag", frames=True)

    # With H = 0 the filter state written back after an inversion is the
    # second thread's, which only these reads see before a later frame.
    inverted = [job.call for job in run.chip.jobs if job.call in ties and job.writes and not job.writes[0].octet & 0x80]
    upright = [call for call in ties if call not in inverted]
    for call in inverted[:8] + upright[:4]:
        run.read_record(call, words=(12, 13), comment=f"call {call}: filter state after {'an inverted' if call in inverted else 'an upright'} frame")
    run.wait_frame(send + 13)
    run.finish()
    return run


def window() -> Run:
    run = Run("window", seed=5)
    epoch = start_run(run)
    first = epoch.first_frame

    # A burst of frame syncs moves the count to 0xCC0 before any call starts,
    # so the run sees every other bit of the Gray count high (0xAA0) and the
    # window works on the whole 12-bit difference.
    start = 0xCC0
    run.tdm_burst(epoch, start + 1)

    # Starter i begins at chip frame start + i, so that P = f + 6 meets every
    # buffer frame, and decides its next frame j frames off the middle of the
    # window.
    starters = [10 + 29 * index for index in range(16)]
    jitter = [-4, 4, -3, 3, -2, 2, -1, 1, 0, -4, 4, -4, 3, -2, -4, -3]
    # Boundary calls are preloaded with A = 1 and P = f + d for the frame f
    # that they are decided in.
    boundary = [(5, 2, None), (17, 10, None), (29, 1, "underrun"), (41, 11, "overrun"),
                (53, 2047, "overrun"), (65, 2048, "underrun"), (77, 4084, "underrun"), (89, 0, "underrun")]
    boundary_frame = {call: 1 + index // 3 for index, (call, _, _) in enumerate(boundary)}
    assert start % 16 == 0

    run.note(1, "records")
    for index, call in enumerate(starters):
        run.write_record(call, new_record(run.random, lookahead=index % 4, held=index % 4))
    for call, distance, _ in boundary:
        pointer = (start + boundary_frame[call] + distance) % model.FRAME_MODULUS
        run.write_record(call, new_record(run.random, lookahead=0, pointer=pointer, active=True))
    run.host_sync()

    last = 26
    for number in range(last):
        run.wait_frame(first + number)
        for index, call in enumerate(starters):
            if number in (index, index + 6 + jitter[index]):
                magnitude, signs = random_frame(run.random, run.chip.states[call][0])
                run.send_frame(call, magnitude, signs, f"call {call}" + (" starts" if number == index else f", jitter {jitter[index]:+d}"))
        for call, distance, flag in boundary:
            if boundary_frame[call] == number:
                magnitude, signs = random_frame(run.random, run.chip.states[call][0])
                run.send_frame(call, magnitude, signs, f"call {call} decided at P - f = {distance}")
                run.wait_ns(25000)
                run.check_status(comment=f"{flag or 'no flag'}", event=flag is not None)
                if flag:
                    run.clear_status(FLAG_BITS[flag])
    run.check_status(comment="no flag from any jittered decision", frames=True)
    for call in (starters[0], starters[15], boundary[0][0], boundary[7][0]):
        run.read_record(call, words=(12,), comment=f"call {call}: P and A")
    run.finish()
    return run


def testmode() -> Run:
    set_clocks(TEST_NS, TEST_NS, TEST_NS)
    run = Run("testmode", seed=7)
    run.emit("TEST_MODE", 0, 0, "test_mode high, scan_en low: every domain on test_clk")
    run.wait_ns(10)
    epoch = run.pin_reset(500.0, comment="power-on reset", stream=0x8000)
    first = epoch.first_frame
    run.stream_check(REG_ID, [0x4F, LANES, 0x00], comment="ID, CONFIG and CTRL from the stream")

    # One call a highway, two of them with the full search. P = 9 lies in the
    # window for every frame in which the decisions may fall.
    calls = [5, 130, 251, 372]
    pointer = 9
    wide = 44
    run.note(1, "records over the host bus on test_clk")
    for index, call in enumerate(calls):
        full = index % 2 == 0
        record = new_record(run.random, lookahead=3 if full else 0, held=3 if full else 0, pointer=pointer, active=True)
        run.write_record(call, record)
    run.write_record(wide, out_of_range_record(run.random))
    run.host_sync()

    run.note(2, "frames, decided at chip frame 2 to 4")
    run.wait_frame(first + 2)
    for call in calls:
        magnitude, signs = random_frame(run.random, run.chip.states[call][0])
        run.send_frame(call, magnitude, signs)
    product = product_of(model.Record.from_words(list(run.chip.states[wide][0])))
    run.send_frame(wide, run.random.randrange(product, 1 << 42), 0, "out of range")
    run.host_sync()
    run.wait_frame(first + 5)

    run.note(3, "registers from the stream")
    status, open_bits, event_call, event_open, frames, frames_open = run.chip.status_at(run.stream_span())
    if open_bits or event_open or frames_open:
        raise ScheduleError(f"{run.name}: STATUS, EVENT_CALL or FRAMES still open")
    run.stream_check(REG_STATUS, [status, event_call >> 8, event_call & 0xFF], [0x3F, 0x01, 0xFF],
                     comment=f"STATUS {status:#04x}, EVENT_CALL {event_call}")
    run.stream_check(REG_FRAMES, [frames >> 8, frames & 0xFF, 0x00, 0x00], comment=f"FRAMES {frames}, two unused addresses")
    run.wait_frame(first + pointer + 7)
    run.finish()
    return run


# Trials of the fill run. rst_n falls RESET_PHASE edges into a bench frame,
# so the fill ends early in a bench frame and every frame of a trial decides
# before chip frame 1. A trial sends its frames FILL_SEND_EDGES after rst_n
# falls. On the RTL the playout writer takes the first of four frames about
# 450 edges after the send and the other three back to back, so the core sees
# the fill end during that burst, at a different write in each trial.
RESET_PHASE = 100
FILL_SEND_EDGES = (1588, 1597, 1606, 1615)


def fill() -> Run:
    set_clocks(TEST_NS, TEST_NS, TEST_NS)
    run = Run("fill", seed=8)
    run.emit("TEST_MODE", 0, 0, "test_mode high, scan_en low: every domain on test_clk")
    run.wait_ns(10)

    # Calls in seven banks, L = 0 and P = 2, so every frame decides at once
    # and plays in chip frames 2 to 7 if it is decided after the fill ends.
    # Within the bounds on the lanes' rate an eighth frame could decide after
    # chip frame 1 starts.
    calls = [0, 121, 242, 363, 4, 125, 246]
    pointer = 2
    base = 0
    for trial, send in enumerate(FILL_SEND_EDGES):
        run.wait_frame(base, phase=RESET_PHASE, comment=f"trial {trial}")
        epoch = run.pin_reset(250.0, comment="rst_n, then the idle fill", stream=0x8000)

        # Word by word across the calls, so that no message waits on the
        # loader's write of the one before.
        run.note(trial, "records while the fill runs")
        records = {call: new_record(run.random, lookahead=0, pointer=pointer, active=True).to_words() for call in calls}
        for word in range(model.WORDS):
            for call in calls:
                run.send_words(call, {word: records[call][word]})
        run.host_sync()

        run.wait_frame(base, phase=RESET_PHASE + send, comment="frames that decide as the fill ends")
        for call in calls:
            magnitude, signs = random_frame(run.random, run.chip.states[call][0])
            run.send_frame(call, magnitude, signs)
        base = epoch.first_frame + pointer + 6
    run.wait_frame(base)

    run.note(len(FILL_SEND_EDGES), "registers from the stream")
    status, open_bits, event_call, event_open, frames, frames_open = run.chip.status_at(run.stream_span())
    if open_bits or event_open or frames_open:
        raise ScheduleError(f"{run.name}: STATUS, EVENT_CALL or FRAMES still open")
    run.stream_check(REG_ID, [0x4F, LANES], comment="ID and CONFIG")
    run.stream_check(REG_STATUS, [status, event_call >> 8, event_call & 0xFF], [0x3F, 0x01, 0xFF],
                     comment=f"STATUS {status:#04x}, EVENT_CALL {event_call}")
    run.stream_check(REG_FRAMES, [frames >> 8, frames & 0xFF], comment=f"FRAMES {frames}")
    run.finish()
    return run


def contention() -> Run:
    run = Run("contention", seed=4)
    epoch = start_run(run)
    first = epoch.first_frame

    bank0 = [8 * index for index in range(60)]
    busy = bank0[:20]
    loaded = bank0[20:26]
    ordered, changed = bank0[26], bank0[27]

    run.note(1, "records of bank 0")
    for call in busy:
        run.write_record(call, new_record(run.random, lookahead=3, held=3, strong=call % 3 == 0))
    run.write_record(ordered, new_record(run.random, lookahead=3))
    run.write_record(changed, new_record(run.random, lookahead=1))
    run.host_sync()

    run.note(2, "every lane and the loader on bank 0")
    run.wait_frame(first + 1)
    waiting = {call: new_record(run.random, lookahead=1, held=1) for call in loaded}
    pending_words = [(call, word) for word in range(model.WORDS) for call in loaded]
    for index, call in enumerate(busy):
        magnitude, signs = random_frame(run.random, run.chip.states[call][0])
        run.send_frame(call, magnitude, signs)
        for call_word in pending_words[index * 5:(index + 1) * 5]:
            loaded_call, word = call_word
            run.send_words(loaded_call, {word: waiting[loaded_call].to_words()[word]})
        if index == 6:
            for step in range(3):
                magnitude, signs = random_frame(run.random, run.chip.states[ordered][0])
                run.send_frame(ordered, magnitude, signs, "frames of a call still in a lane wait" if step == 0 else None)
        if index == 10:
            magnitude, signs = random_frame(run.random, run.chip.states[changed][0])
            run.send_frame(changed, magnitude, signs, "record write between two frames of a call")
            after = model.Record.from_words(list(run.chip.states[changed][0]))
            after.a1, after.b1 = -after.a1 // 2, 127 - abs(after.b1)
            run.send_words(changed, {12: after.to_words()[12]})
            magnitude, signs = random_frame(run.random, after)
            run.send_frame(changed, magnitude, signs)
    for call_word in pending_words[len(busy) * 5:]:
        loaded_call, word = call_word
        run.send_words(loaded_call, {word: waiting[loaded_call].to_words()[word]})
    run.wait_ns(3000)
    run.read_record(busy[3], words=(12, 13, 14, 15), comment="SPI reads during the call: each word whole")
    run.host_sync()
    run.wait_frame(first + 2)
    run.check_status(comment="no flag", frames=True)
    run.read_record(ordered, words=(12, 13, 14, 15), comment="held frames in the order sent")
    run.read_record(changed, words=(12, 13))
    run.read_record(loaded[0], words=(0, 5, 11, 12, 15), comment="words written by the loader under contention")

    run.note(3, "SPI record reads while the loader writes a stream of records")
    streamed = [1, 9, 17, 25]
    for call in streamed:
        run.write_record(call, new_record(run.random, lookahead=2), comment=f"call {call}")
    for index in range(4):
        run.read_record(ordered, words=(12 + index,))
    run.read_record(streamed[2], words=(3, 12), comment="a record being written: each word whole")
    run.host_sync()
    run.read_record(streamed[3], words=(0, 15))

    run.note(4, "second round")
    run.wait_frame(first + 7)
    for call in busy + loaded:
        magnitude, signs = random_frame(run.random, run.chip.states[call][0])
        run.send_frame(call, magnitude, signs)
    run.wait_ns(8000)
    run.read_record(busy[0], words=(12, 13, 14, 15), comment="SPI reads during the call: each word whole")
    run.host_sync()
    run.wait_frame(first + 16)
    run.check_status(comment="no flag", frames=True)
    run.finish()
    return run


def resets() -> Run:
    run = Run("resets", seed=3)
    traffic = [0, 121, 242, 363, 9, 130, 251, 372, 18, 139, 260, 381]
    marker, scratch = 479, 478
    marks = iter(range(0x5A00_0000_0000_0001, 0x5A00_0000_0000_0100))

    def send_group(calls, comment=None):
        for call in calls:
            magnitude, signs = random_frame(run.random, run.chip.states[call][0])
            run.send_frame(call, magnitude, signs, comment)
            comment = None

    def restart(calls):
        for call in calls:
            run.write_record(call, new_record(run.random, lookahead=1, held=1))

    def check_marker(word, value):
        run.host_sync()
        run.read_record(marker, words=(word,), comment=f"first host message after the reset took effect")

    run.note(1, "rst_n at its minimum length, a record write waiting and an SPI read first after it")
    run.wait_ns(10)
    first_mark = next(marks)
    epoch = run.pin_reset(250.0, during=lambda: run.send_words(marker, {0: first_mark}, "waits for host_ready"),
                          comment="rst_n")
    run.read_id("ID, first transfer after rst_n")
    check_marker(0, first_mark)
    restart(traffic)
    run.write_record(marker, new_record(run.random, lookahead=0))
    run.write_record(scratch, new_record(run.random, lookahead=0))
    loader_calls = list(range(470, 476))
    for call in loader_calls:
        run.send_words(call, {10: next(marks)})
    run.host_sync()

    group_a, group_b = traffic[:6], traffic[6:]
    first = epoch.first_frame
    run.wait_frame(first)
    send_group(group_a, "traffic, group a")
    run.wait_frame(first + 3)
    send_group(group_b, "traffic, group b")

    run.note(2, "core reset with frames in the lanes")
    run.wait_frame(first + 6)
    send_group(group_a, "group a in the lanes when the reset starts")
    for call in loader_calls:
        run.send_words(call, {10: next(marks)}, "record writes in the loader and the FIFO" if call == loader_calls[0] else None)
    effect, asserted, ready, _ = run.soft_reset(0x01, "CTRL.CORE_RST")
    run.wait_ready(0, asserted)
    core_mark = next(marks)
    run.send_words(marker, {1: core_mark}, "waits for host_ready")
    run.wait_ready(1, ready)
    run.read_id("ID, first transfer after the core reset")
    check_marker(1, core_mark)
    run.check_status(comment="STATUS cleared by the core reset", event=True, frames=True)
    for call in group_a:
        run.read_record(call, group=True, comment=f"call {call}: wholly before or after its frame")
    for call in loader_calls:
        run.read_record(call, words=(10,), comment=f"call {call}: the word before or after its write")
    restart(group_a)
    run.host_sync()

    run.note(3, "host resets during a stream of record writes, one core cycle later each time")
    run.wait_frame(first + 10)
    send_group(group_b, "group b")
    run.host_sync()
    run.wait_ns(20000)
    stream = model.Record.from_words(list(run.chip.states[scratch][0])).to_words()[5]
    for offset in range(4):
        for _ in range(24):
            run.send_words(scratch, {5: stream})
        run.wait_ns(3000 + offset * CORE_NS)
        effect, asserted, ready, _ = run.soft_reset(0x02, "CTRL.HOST_RST in the middle of a message")
        run.wait_ready(0, asserted)
        run.wait_ready(1, ready)
        run.read_id("ID, first transfer after the host reset")
        host_mark = next(marks)
        run.send_words(marker, {2: host_mark})
        check_marker(2, host_mark)
        run.read_record(scratch, words=(5,), comment="the interrupted stream wrote only its own value")
        run.check_status(ignore=HOST_ERR, comment="STATUS, HOST_ERR may be set by the cut message")
        run.clear_status(HOST_ERR)
        run.check_status(comment="no flag")

    run.note(4, "TDM reset while the highways play")
    run.wait_frame(first + 15, phase=470)
    effect, asserted, ready, epoch = run.soft_reset(0x04, "CTRL.TDM_RST")
    run.check_status(comment="first transfer after the TDM reset: FILL_DONE low")
    restart_frame = epoch.first_frame
    run.wait_frame(restart_frame - 1, phase=900)
    run.check_status(comment="FILL_DONE again")
    run.wait_frame(restart_frame)
    send_group(traffic, "every call meets a new frame count and resynchronizes")
    run.host_sync()
    run.wait_ns(40000)
    run.check_status(comment="resynchronization flagged")
    run.clear_status(UNDERRUN | OVERRUN)

    run.note(5, "core, host and TDM resets together, with frames in the lanes")
    run.wait_frame(restart_frame + 6, phase=200)
    send_group(group_a, "group a in the lanes")
    effect, asserted, ready, epoch = run.soft_reset(0x07, "CTRL, all three")
    run.wait_ready(0, asserted)
    all_mark = next(marks)
    run.send_words(marker, {3: all_mark}, "waits for host_ready")
    run.wait_ready(1, ready)

    # host_ready rises after the host reset, which can end during the drain,
    # so an SPI transfer must also wait the 25 us that a core reset may take.
    run.wait_ns(25000)
    run.read_id("ID, first transfer after the resets")
    check_marker(3, all_mark)
    for call in group_a[:3]:
        run.read_record(call, group=True, comment=f"call {call}: wholly before or after its frame")
    restart(traffic)
    run.host_sync()
    third = epoch.first_frame
    run.wait_frame(third, phase=4)
    run.check_status(comment="STATUS after the resets and the fill", event=True, frames=True)
    run.wait_frame(third, phase=120)
    send_group(group_a, "traffic again")
    run.wait_frame(third + 3)
    send_group(group_b)

    run.note(6, "rst_n in mid-traffic, then in each cycle of a host and an SPI crossing")
    run.wait_frame(third + 6)
    send_group(group_a, "group a in the lanes")
    run.wait_ns(2000)
    for offset in range(8):
        if offset % 2 == 0:
            run.send_words(scratch, {6: next(marks)}, "a record write crossing into the core")
            run.host_sync()
        else:
            run.spi_write(REG_REC_CALL, [0, offset], "a register write crossing into the core")
        run.wait_core(offset // 2 + 1)
        run.wait_ns(3)
        mark = next(marks)
        run.pin_reset(250.0, during=lambda: run.send_words(marker, {4: mark}, "waits for host_ready"),
                      comment=f"rst_n {offset // 2 + 1} core cycles after the crossing starts")
        run.read_id("ID, first transfer after rst_n")
        check_marker(4, mark)
    run.check_status(comment="STATUS after rst_n", event=True, frames=True)
    last_epoch = run.chip.epochs[-1]
    run.wait_frame(last_epoch.first_frame + 2, phase=10)
    run.finish()
    return run


def spi_reset() -> Run:
    run = Run("spi_reset", seed=9)
    epoch = start_run(run)
    call = 77
    run.note(1, "one call at L = 3 with three held frames, so that every frame runs the full search")
    run.write_record(call, new_record(run.random, lookahead=3, held=3))
    run.host_sync()

    read = bytes([0x80, REG_ID, 0x00]) + bytes(5)
    rec_call_write = bytes([0x40, REG_REC_CALL, 0x01, 0x55])
    ctrl_write = bytes([0x40, REG_CTRL, 0x80])

    # Offsets are from the fall of host_ready, which marks the assertion.
    # The release follows 16 to 20 cycles later (176 ns on this RTL). With a
    # pause bit of 0 the offset places the transfer's first rising edge, and
    # with SELECT_LATE its falling spi_cs_n.
    trials = [(read, 0, offset) for offset in (46, 96, 126, 146, 156, 166, 176, 186, 196, 216, 246)]
    trials += [(read, 15, offset) for offset in (196, 184, 171, 159, 146, 134, 121, 109)]
    trials += [(read, 23, offset) for offset in (196, 146, 121, 96)]
    trials += [(read, 28, offset) for offset in (196, 96)]
    trials += [(read, SELECT_LATE, offset) for offset in (10, 50, 90, 130, 150, 170)]
    trials += [(rec_call_write, 0, offset) for offset in (146, 176, 246)]
    trials += [(rec_call_write, 15, 146)] + [(rec_call_write, 23, offset) for offset in (196, 146, 96)]
    trials += [(rec_call_write, SELECT_LATE, 90), (ctrl_write, 23, 196)]

    # A transfer that starts in the reset is ignored whole, one that starts
    # after it is served, and one that starts within a core cycle of the
    # release may be either.
    ignored_before = (RELEASE_CYCLES[0] - 1) * CORE_NS
    served_after = (RELEASE_CYCLES[1] + 1) * CORE_NS

    run.note(2, "a core reset with the call's frame in a lane, and an SPI transfer placed against its end")
    first = epoch.first_frame
    for index, (transfer, pause_bit, offset) in enumerate(trials):
        run.wait_frame(first + index // 4, phase=40 + 250 * (index % 4))

        # The frame reaches the dispatcher just before the CTRL write takes
        # effect. Its search alone takes 384 cycles, so the drain outlasts the
        # pause of every transfer below.
        run.host_idle(44)
        magnitude, signs = random_frame(run.random, run.chip.states[call][0])
        run.send_frame(call, magnitude, signs)
        job = run.chip.jobs[-1]
        effect, asserted, ready, _ = run.soft_reset(0x01, "CTRL.CORE_RST")
        if job.dispatch.hi >= effect.lo:
            raise ScheduleError(f"spi_reset: in trial {index} the frame may reach the dispatcher after the reset starts")
        earliest = job.dispatch.lo + SEARCH_CYCLES * CORE_NS

        if pause_bit == SELECT_LATE:
            first_edge = offset + 0.5 * SPI_BIT_NS
        elif pause_bit == 0:
            first_edge = offset
        else:
            first_edge = -1.0
        if first_edge < 0:
            fate, where = "running", f"bit {pause_bit} rises"
        elif first_edge < ignored_before:
            fate, where = "ignored", "the first edge comes"
        elif first_edge > served_after:
            fate, where = "served", "the first edge comes"
        else:
            fate, where = "either", "the first edge comes"
        if pause_bit == SELECT_LATE:
            where = "spi_cs_n falls"

        # Nothing happens between the release and the end of the trial, so
        # STATUS is read where the release is certain.
        after = asserted.hi + served_after + 16 * SPI_BIT_NS
        status, open_bits = run.chip.status_at(Span(after, after))[:2]
        if fate in ("served", "either") and open_bits:
            raise ScheduleError(f"spi_reset: STATUS bits {open_bits:#04x} are open during trial {index}")
        answer = int.from_bytes(bytes([0, 0, 0, 0x4F, LANES, 0x00, status | FILL_DONE, 0x00]), "big")
        if transfer[0] == 0x40 or fate in ("ignored", "running"):
            expect = 0
        else:
            expect = answer

        # A data byte that MISO has begun before the assertion goes out whole.
        if transfer == read and 24 < pause_bit < 32:
            expect = 0x4F << 32
        run.spi_across(transfer, pause_bit, offset, asserted, earliest, expect, fate == "either",
                       f"{transfer.hex()}: {where} {offset} ns after host_ready falls, {fate}")
        run.spi_read(REG_ID, 0x4F00 | LANES, 0xFFFF, count=2, comment="the next transfer reads ID and CONFIG")
        if transfer == rec_call_write:
            if fate == "either":
                run.spi_read_either(REG_REC_CALL, 0x0155, 0x0000, count=2, comment="REC_CALL written whole or not at all")
            else:
                run.spi_read(REG_REC_CALL, 0x0155 if fate == "served" else 0x0000, 0x01FF, count=2, comment="REC_CALL")
        elif transfer == ctrl_write:
            run.spi_read(REG_CTRL, 0x00, comment="CTRL, IRQ_EN not written")
        run.rec_call = None
        run.wait_ready(1, ready)

        # nothing waited on the host bus through the reset
        run.host = Span(run.now.lo, run.now.hi)

    run.note(3, "the call's record after its last frame")
    run.read_record(call, words=(12, 13, 14, 15))
    run.wait_frame(first + len(trials) // 4 + 1)
    run.finish()
    return run


def fill_irq() -> Run:
    run = Run("fill_irq", seed=10)
    run.chip.track_fill_end = True
    traffic = [0, 121, 242, 363, 9, 130]
    marker, scratch = 479, 478
    marks = iter(range(0x5B00_0000_0000_0001, 0x5B00_0000_0000_0100))

    def send_traffic(comment=None):
        for call in traffic:
            magnitude, signs = random_frame(run.random, run.chip.states[call][0])
            run.send_frame(call, magnitude, signs, comment)
            comment = None

    def restart():
        for call in traffic:
            run.write_record(call, new_record(run.random, lookahead=1, held=1))

    run.note(1, "power-up and service as a release 1.1 host: ID, CONFIG, IRQ_EN only, STATUS & 0x1F cleared")
    run.wait_ns(10)
    epoch = run.pin_reset(500.0, comment="power-on reset")
    run.read_id("ID, first transfer after rst_n")
    run.emit("READ_LANES", 0, 0, "LANES from CONFIG")
    run.set_ctrl(IRQ_EN, "IRQ_EN only")
    run.check_status(bits=0x7F, comment="fill running: STATUS 0x00")
    run.irq_mark(0)
    run.wait_fill_end(epoch)
    run.irq_count(0, 0, "no irq at the end of the fill")
    run.check_status(comment="the release 1.1 view: FILL_DONE")
    run.check_status(bits=0x7F, comment="FILL_END is set once the fill has ended")
    run.expect_irq("irq low with IRQ_EN alone")
    run.host_bytes(bytes([0x11, 0x22]), start=False, comment="bytes outside a message flag HOST_ERR")
    run.host_sync()
    run.wait_ns(2000)
    run.check_status(comment="HOST_ERR and FILL_DONE")
    run.expect_irq("HOST_ERR raises irq")
    run.clear_status(0x1F)
    run.expect_irq("irq falls with STATUS & 0x1F cleared, although FILL_END stays")
    run.check_status(bits=0x7F, comment="FILL_END still set")

    epoch = run.soft_reset(IRQ_EN | 0x04, "CTRL.TDM_RST with IRQ_EN, as a release 1.1 host writes it")[3]
    run.spi_read(REG_CTRL, IRQ_EN, 0xFB, comment="CTRL keeps IRQ_EN, FILL_IRQ_EN reads 0")
    run.check_status(bits=0x7F, comment="the TDM reset cleared FILL_END and FILL_DONE")
    run.expect_irq()
    run.irq_mark(0)
    run.note(2, "records for the traffic of step 5 while the fill runs")
    restart()
    run.write_record(marker, new_record(run.random, lookahead=0))
    run.write_record(scratch, new_record(run.random, lookahead=0))
    run.host_sync()
    run.wait_fill_end(epoch)
    run.irq_count(0, 0, "no irq at the end of the fill after a TDM reset")
    run.check_status(bits=0x7F, comment="FILL_END set by the new fill")

    run.note(3, "CTRL bit 6 reads back, and FILL_END raises irq only with both enables")
    for value in (FILL_IRQ_EN, IRQ_EN, IRQ_EN | FILL_IRQ_EN, 0x00, IRQ_EN | FILL_IRQ_EN):
        run.set_ctrl(value)
        run.spi_read(REG_CTRL, value, 0xC7, comment=f"CTRL reads {value:#04x}")
        run.expect_irq()
    run.clear_status(FILL_END)
    run.expect_irq("irq falls with the write of 1 to FILL_END")
    run.check_status(bits=0x7F, comment="FILL_END cleared, FILL_DONE stays")
    run.clear_status(FILL_DONE)
    run.check_status(bits=0x7F, comment="FILL_DONE is read-only")

    run.note(4, "a TDM reset with both enables: one FILL_END, at the end of the new fill")
    epoch = run.soft_reset(IRQ_EN | FILL_IRQ_EN | 0x04, "CTRL.TDM_RST with both enables")[3]
    run.check_status(bits=0x7F, comment="first transfer after the TDM reset")
    run.expect_irq()
    run.irq_mark(1)
    run.wait_fill_irq(epoch)
    run.irq_count(1, 1, "one irq for the fill")
    run.check_status(bits=0x7F, comment="FILL_END and FILL_DONE")

    run.note(5, "a host reset alone in mid-traffic, FILL_END set: it stays, and so do the enables")
    first = frame_at(run.now.hi) + 1
    run.wait_frame(first)
    send_traffic("traffic")
    run.wait_frame(first + 2)
    send_traffic("traffic on the host bus during the host reset")
    run.wait_ns(2000)
    effect, asserted, ready, _ = run.soft_reset(IRQ_EN | FILL_IRQ_EN | 0x02, "CTRL.HOST_RST, both enables kept")
    run.wait_ready(0, asserted)
    run.wait_ready(1, ready)
    mark = next(marks)
    run.send_words(marker, {1: mark}, "first host message after the host reset")
    run.spi_read(REG_CTRL, IRQ_EN | FILL_IRQ_EN, 0xC0, comment="CTRL keeps both enables")
    run.check_status(bits=0x7F, ignore=HOST_ERR, comment="FILL_END kept, HOST_ERR may be set by a cut message")
    run.clear_status(HOST_ERR)
    run.expect_irq("irq from FILL_END")
    run.host_sync()
    run.read_record(marker, words=(1,), comment="the first host message took effect")
    restart()
    run.host_sync()
    run.irq_count(1, 1, "one FILL_END since the TDM reset")

    run.note(6, "core resets alone in mid-traffic with the fill done: FILL_END cleared, never set")
    for round_number, fill_end in enumerate((True, False)):
        if round_number:
            restart()
            run.host_sync()
        run.wait_frame(frame_at(run.now.hi) + 1)
        run.irq_mark(3)
        send_traffic("frames in the lanes when the reset starts")
        effect, asserted, ready, _ = run.soft_reset(IRQ_EN | FILL_IRQ_EN | 0x01,
                                                    "CTRL.CORE_RST with both enables" + (", FILL_END set" if fill_end else ""))
        run.wait_ready(0, asserted)
        mark = next(marks)
        run.send_words(marker, {2 + round_number: mark}, "waits for host_ready")
        run.wait_ready(1, ready)
        run.first_access("first transfer after the core reset")
        run.irq_count(3, 0, "no irq rise through the core reset")
        run.set_ctrl(IRQ_EN | FILL_IRQ_EN)
        run.expect_irq("no irq from the fill after the core reset")
        run.host_sync()
        run.read_record(marker, words=(2 + round_number,), comment="the first host message took effect")
        restart()
        run.host_sync()
        run.wait_frame(frame_at(run.now.hi) + 1)
        send_traffic("traffic after the core reset")
        run.host_sync()
        run.wait_ns(10000)
        run.check_status(bits=0x7F, comment="no FILL_END after the core reset")
        run.irq_count(3, 0, "no irq")

    run.note(7, "a host reset alone in mid-traffic, FILL_END clear")
    restart()
    run.host_sync()
    run.wait_frame(frame_at(run.now.hi) + 1)
    send_traffic("traffic on the host bus during the host reset")
    run.wait_ns(1500)
    effect, asserted, ready, _ = run.soft_reset(IRQ_EN | FILL_IRQ_EN | 0x02, "CTRL.HOST_RST")
    run.wait_ready(0, asserted)
    run.wait_ready(1, ready)
    run.check_status(bits=0x7F, ignore=HOST_ERR, comment="no FILL_END after the host reset")
    run.clear_status(HOST_ERR)
    run.expect_irq("no irq")
    run.irq_count(3, 0, "no irq from FILL_END")
    run.finish()
    return run


def fill_resets(seed: int = 11) -> Run:
    run = Run("fill_resets", seed=seed)
    run.chip.track_fill_end = True
    both = IRQ_EN | FILL_IRQ_EN
    call, marker = 77, 479
    marks = iter(range(0x5C00_0000_0000_0001, 0x5C00_0000_0000_0100))

    def fill_running() -> bool:
        return run.now.hi < run.chip.epochs[-1].fill_end.hi + 5000.0

    def frame_in_lane():
        """A frame whose full search holds a core reset's drain, dispatched
        before the CTRL write. A new record first, so that the frame is the
        call's first output and raises no flag."""
        run.write_record(call, new_record(run.random, lookahead=3, held=3))
        run.host_sync()
        run.sync_time()
        run.host_idle(20)
        magnitude, signs = random_frame(run.random, run.chip.states[call][0])
        run.send_frame(call, magnitude, signs, "a frame in a lane for the drain")
        return run.chip.jobs[-1]

    def start_state(index: int):
        run.sync_time()
        enables = run.random.choice([0x00, FILL_IRQ_EN, IRQ_EN, both])
        running = run.random.random() < 0.35
        run.note(10 + index, f"start state: CTRL {enables:#04x}, fill {'running' if running else 'done'}")
        if running:
            run.soft_reset(enables | 0x04, "a TDM reset, so that the case starts in a fill")
            run.wait_ns(run.random.randint(10, 60) * 1000)
        else:
            if fill_running():
                run.wait_fill_end(run.chip.epochs[-1])
            if run.random.random() < 0.5:
                run.clear_status(FILL_END)
        if run.random.random() < 0.5:
            run.host_bytes(bytes([0x11]), start=False, comment="a byte outside a message flags HOST_ERR")
            run.host_sync()
            run.sync_time()
            run.wait_ns(1000)
        run.set_ctrl(enables)
        run.check_status(bits=0x7F, comment="start state")
        run.expect_irq()

    def random_wait():
        run.emit("WAIT_RANDOM", 0, 50, "up to 50 core cycles more, from +seed")
        run.advance(0, 50 * CORE_NS)

    def core_first_access(bits: int, enables: int, comment: str):
        """CTRL.CORE_RST, alone or with TDM_RST, and the registers up to
        STATUS read by the first transfer after the release."""
        job = frame_in_lane()
        random_wait()
        effect, asserted, ready, _ = run.soft_reset(enables | bits, comment)
        if job.dispatch.hi >= effect.lo:
            raise ScheduleError(f"{run.name}: the frame may reach the dispatcher after the reset starts")
        after = asserted.hi + (RELEASE_CYCLES[1] + 1) * CORE_NS + 16 * SPI_BIT_NS
        status, open_bits = run.chip.status_at(Span(after, after + 2 * spi_ns(1)))[:2]
        if open_bits & 0x7F:
            raise ScheduleError(f"{run.name}: STATUS bits {open_bits:#04x} are open after the core reset")
        answer = int.from_bytes(bytes([0x4F, LANES, 0x00, status]), "big")
        run.spi_across(bytes([0x80, REG_ID, 0x00]) + bytes(4), SELECT_LATE, 160, asserted,
                       job.dispatch.lo + SEARCH_CYCLES * CORE_NS, answer, False,
                       f"ID, CONFIG, CTRL 0x00 and STATUS {status:#04x}, first transfer after the core reset")
        run.rec_call = None
        run.wait_ready(1, ready)
        run.spi_read(REG_CTRL, 0x00, 0xC0, comment="the core reset cleared both enables")

    run.note(1, "rst_n at its minimum length, with CTRL and STATUS read first after it")
    run.wait_ns(10)
    epoch = run.pin_reset(250.0, comment="rst_n")
    run.first_access("first transfer after rst_n")
    run.write_record(call, new_record(run.random, lookahead=3, held=3))
    run.write_record(marker, new_record(run.random, lookahead=0))
    run.host_sync()
    run.set_ctrl(both, "both enables")
    run.irq_mark(0)
    run.wait_fill_irq(epoch)
    run.irq_count(0, 1, "one FILL_END after rst_n")

    run.note(2, "each reset alone and together, from random start states")
    cases = [0x01, 0x02, 0x04, 0x03, 0x05, 0x06, 0x07, "rst_n", "rst_n in a drain"]
    run.random.shuffle(cases)

    def reset_case(index: int, case, delay_ns: float):
        if delay_ns:
            run.wait_ns(delay_ns)
        start_state(index)
        if delay_ns:
            run.wait_ns(delay_ns)
        enables = run.random.choice([0x00, FILL_IRQ_EN, IRQ_EN, both])
        if case == "rst_n":
            random_wait()
            run.pin_reset(250.0, comment="rst_n")
            run.first_access("first transfer after rst_n")
        elif case == "rst_n in a drain":
            job = frame_in_lane()
            random_wait()
            run.soft_reset(enables | 0x07, "CTRL, all three resets")
            run.pin_reset(250.0, comment="rst_n during the drain")
            run.first_access("first transfer after rst_n")
        elif case in (0x01, 0x05):
            core_first_access(case, enables, f"CTRL {enables | case:#04x}")
        elif case in (0x03, 0x07):
            run.host_sync()
            random_wait()
            effect, asserted, ready, _ = run.soft_reset(enables | case, f"CTRL {enables | case:#04x}")
            run.wait_ready(0, asserted)
            mark = next(marks)
            run.send_words(marker, {index % 16: mark}, "waits for host_ready")
            run.wait_ready(1, ready)
            run.wait_ns(25000)
            run.first_access("first transfer 25 us after host_ready rose", ignore=HOST_ERR)
            run.host_sync()
            run.read_record(marker, words=(index % 16,), comment="the first host message after the reset took effect")
        else:
            run.host_sync()
            random_wait()
            effect, asserted, ready, _ = run.soft_reset(enables | case, f"CTRL {enables | case:#04x}")
            if case & 0x02:
                run.wait_ready(0, asserted)
                mark = next(marks)
                run.send_words(marker, {index % 16: mark}, "waits for host_ready")
                run.wait_ready(1, ready)
            run.first_access("first transfer after the reset", ignore=HOST_ERR if case & 0x02 else 0)
            if case & 0x02:
                run.host_sync()
                run.read_record(marker, words=(index % 16,), comment="the first host message after the reset took effect")
        run.sync_time()
        run.check_status(bits=0x7F, ignore=HOST_ERR, comment="after the reset")
        run.clear_status(HOST_ERR)
        run.set_ctrl(both, "both enables")
        run.expect_irq("irq from FILL_END only where a fill ended since the reset")
        if fill_running() and run.random.random() < 0.5:
            run.irq_mark(1)
            run.wait_fill_irq(run.chip.epochs[-1])
            run.irq_count(1, 1, "one FILL_END for the new fill")
            run.check_status(bits=0x7F, comment="FILL_END and FILL_DONE")

    # A case whose fill would end too near a frame start, or near a core
    # reset, is put off by a few microseconds.
    for index, case in enumerate(cases):
        for attempt in range(20):
            saved = copy.deepcopy(run.__dict__)
            try:
                reset_case(index, case, 4000.0 * attempt)
                break
            except ScheduleError:
                run.__dict__.clear()
                run.__dict__.update(saved)
        else:
            raise ScheduleError(f"{run.name}: no time found for case {case}")

    run.sync_time()
    run.check_status(bits=0x7F, comment="the state at the end")
    run.finish()
    return run


# The trigger of a race is a TDM reset written just after an even tdm_clk
# edge. With the write latency of this RTL the reset ends 24 to 34 ns before a
# tdm_clk edge, so its fill ends the same number of edges after every trigger.
# If a change moves that end onto an edge, FILL_LEARN or the first race at a
# non-negative offset fails, and TRIGGER_CYCLES moves the write by whole core
# cycles.
TRIGGER_CYCLES = 0


def fill_race() -> Run:
    run = Run("fill_race", seed=12)
    both = IRQ_EN | FILL_IRQ_EN

    def trigger(comment: str) -> Span:
        """The trigger's fill end, as the core sees it."""
        run.emit("FILL_TRIGGER", TRIGGER_CYCLES, both | 0x04, comment)
        start = run.now.shift(TDM_NS, 3 * TDM_NS + (TRIGGER_CYCLES + 1) * CORE_NS + 1.0)
        run.now = start.shift(spi_ns(3))
        release = start.shift(spi_ns(3) + 60 * CORE_NS, spi_ns(3) + 80 * CORE_NS + 3 * TDM_NS)
        return Span(release.lo + FILL_EDGES[0] * TDM_NS, release.hi + FILL_EDGES[1] * TDM_NS + 10 * CORE_NS)

    def race(fill_end: Span, offset: int, kind: int, address: int, value: int, comment: str):
        run.emit("FILL_RACE", (1 << 12) | (kind << 8) | (offset & 0xFF), (address << 8) | value, comment)
        run.now = Span(fill_end.lo - 1000.0, fill_end.hi + 20000.0 + (30000.0 if kind == RACE_CORE else 0.0))

    def wait_irq(fill_end: Span, poll: int | None, comment: str):
        earliest_us = int((fill_end.lo - run.now.hi - 2000.0) // 1000)
        deadline_ns = int(fill_end.hi - run.now.lo + 20000.0)
        data = (earliest_us << 32) | deadline_ns
        if poll is not None:
            data |= (poll << 56) | (0x7F << 48)
        run.emit("IRQ_WAIT", 1 | (2 if poll is not None else 0), data, comment)
        run.now = Span(fill_end.lo, fill_end.hi + IRQ_POLL_NS)

    run.wait_ns(10)
    run.pin_reset(500.0, comment="power-on reset")
    run.read_id("ID, first transfer after rst_n")

    run.note(1, "latencies in core cycles: irq after a CTRL write, and host_ready after CTRL.CORE_RST")
    run.host_bytes(bytes([0x11]), start=False, comment="a byte outside a message flags HOST_ERR")
    run.host_sync()
    run.wait_ns(1000)
    run.spi_read(REG_STATUS, HOST_ERR, 0x7F, comment="HOST_ERR, fill running")
    run.emit("WRITE_ALIGNED", (REG_CTRL << 8) | 1, IRQ_EN, "IRQ_EN: irq rises a fixed number of cycles after the write's start")
    run.advance(spi_ns(3), spi_ns(3) + 2 * CORE_NS)
    run.emit("WRITE_ALIGNED", (REG_CTRL << 8) | 2, 0x01, "CTRL.CORE_RST: host_ready falls as the core reset is asserted")
    run.advance(spi_ns(3), spi_ns(3) + 2 * CORE_NS)
    run.wait_ns(25000)
    run.spi_read(REG_CTRL, 0x0000, 0xFF7F, count=2, comment="the core reset cleared IRQ_EN and HOST_ERR")

    run.note(2, "the fill of a trigger, seen through irq")
    fill_end = trigger("trigger: CTRL.TDM_RST with both enables")
    wait_irq(fill_end, 0x00, "irq at the end of the trigger's fill")
    run.emit("FILL_LEARN", 0, 0, "the fill's end in tdm_clk edges from the trigger, and irq's lag behind it")

    run.note(3, "a TDM reset in each core cycle around the fill's end: FILL_END never outlives it")
    for offset in range(-8, 9):
        fill_end = trigger(f"trigger for offset {offset}")
        race(fill_end, offset, RACE_TDM, REG_CTRL, both | 0x04,
             f"CTRL.TDM_RST, the clear starting {offset} cycles from the cycle in which FILL_END would be set")
        if offset == -1:
            # The race ends a few microseconds after its write, whatever the
            # bounds on the trigger's fill, and the new fill starts at that write.
            run.now = Span(fill_end.lo, fill_end.lo + 20000.0)
            new_fill = Span(run.now.lo + 60 * CORE_NS + FILL_EDGES[0] * TDM_NS,
                            run.now.lo + 80 * CORE_NS + (FILL_EDGES[1] + 3) * TDM_NS)
            run.emit("IRQ_COUNT", 4, 0, "irq mark 4")
            wait_irq(new_fill, 0x00, "one FILL_END for the racing TDM reset, at the end of its own fill")
            run.wait_ns(2000)
            run.emit("IRQ_COUNT", 0x14, 1, "exactly one irq")
            run.spi_read(REG_STATUS, FILL_END | FILL_DONE, 0x7F, comment="FILL_END and FILL_DONE")
    run.emit("RACE_COVER", RACE_TDM, (-8 & 0xFF) << 8 | 8, "every offset from -8 to 8")

    run.note(4, "a write of 1 to FILL_END around the fill's end: a fill end in the cycle of the write wins")
    for offset in (-1, 0, 1):
        fill_end = trigger(f"trigger for offset {offset}")
        race(fill_end, offset, RACE_CLEAR, REG_STATUS, FILL_END, f"write of 1 to FILL_END, {offset} cycles from the fill's end")
    run.emit("RACE_COVER", RACE_CLEAR, (-1 & 0xFF) << 8 | 1, "offsets -1, 0 and 1")

    run.note(5, "a fill that ends while a core reset holds the register file sets nothing")
    fill_end = trigger("trigger")
    race(fill_end, 0, RACE_CORE, REG_CTRL, both | 0x01, "CTRL.CORE_RST with both enables, asserted 9 cycles before the fill's irq edge")
    run.wait_ns(5000)
    run.spi_read(REG_STATUS, FILL_DONE, 0x7F, comment="FILL_DONE without FILL_END")
    run.finish()
    return run


def drain_writer() -> Run:
    run = Run("drain_writer", seed=13)
    run.chip.whole_at_core_reset = True
    run.chip.drain_bound = True
    epoch = start_run(run)

    # Six sets of twelve calls take turns, one set a TDM frame. Each trial
    # writes a call's vector afresh with P = f + 4 and H = L + 1 - n for its
    # n frames, so that only the last of them decides and a call decides once
    # every six frames.
    sets = [[(41 * index + 7 * turn) % model.CALLS for index in range(12)] for turn in range(6)]
    if len({call for calls in sets for call in calls}) != 72:
        raise ScheduleError(f"{run.name}: the sets share a call")
    run.note(1, "records of 72 calls, with the same masks in each set")
    for calls in sets:
        masks = random_masks(run.random, 40, 127)
        for call in calls:
            record = new_record(run.random, lookahead=0)
            record.masks, record.k_bits = masks, usable_k(masks)
            run.write_record(call, record)
    run.host_sync()
    start = max(epoch.first_frame, frame_at(run.now.hi) + 1)

    def trial(number: int, frame: int, offset: int):
        chip_frame = frame - epoch.first_frame
        calls = sets[number % 6]
        lookahead = run.random.randint(0, 3)
        template = new_record(run.random, lookahead=lookahead, held=lookahead,
                              pointer=(chip_frame + 4) % model.FRAME_MODULUS, active=True)
        template.masks = model.Record.from_words(list(run.chip.states[calls[0]][0])).masks
        template.k_bits = usable_k(template.masks)
        magnitude, signs = random_frame(run.random, template)
        run.wait_frame(frame, phase=10, comment=f"trial {number}")

        # The first call's second frame waits in the dispatcher until its
        # first has left the lane, and holds the rest behind it. The others
        # then enter the lanes within a few cycles and, being the same
        # frame of the same record, leave them together.
        for index, call in enumerate(calls):
            fresh = copy.deepcopy(template)
            if index == 0:
                fresh.lookahead = max(lookahead, 1)
                fresh.held_count = fresh.lookahead - 1
            run.send_words(call, {word: fresh.to_words()[word] for word in range(12, 16)})
        run.send_frame(calls[0], magnitude, signs, "a frame that holds the queue behind it")
        for call in calls:
            run.send_frame(call, magnitude, signs)
        run.host_sync()
        run.wait_core(max(offset, 1))
        run.soft_reset(0x01, f"CTRL.CORE_RST {offset} core cycles after the last host byte")
        run.wait_ns(25000)

    # The CTRL write starts 0 to 1,600 core cycles after the last host byte.
    # A round leaves the lanes within about 600 cycles, so most offsets lie
    # below that. A round whose drain the bounds leave open is drawn again.
    offsets = [0, 70, 140, 210, 280, 350, 420, 490, 640, 960, 1280, 1600]
    trials = len(offsets)
    run.note(2, "rounds of frames, each followed by a core reset")
    for number, offset in enumerate(offsets):
        for attempt in range(20):
            saved = copy.deepcopy(run.__dict__)
            try:
                trial(number, start + number, offset)
                break
            except ScheduleError as error:
                reason = error
                run.__dict__.clear()
                run.__dict__.update(saved)
        else:
            raise ScheduleError(f"{run.name}: no round found for trial {number}: {reason}")

    run.wait_frame(start + trials + 4 + 6)
    run.finish()
    return run


def spi_core_stopped() -> Run:
    run = Run("spi_core_stopped", seed=14)
    start_run(run)

    def restart(comment: str):
        run.core_clock(True, comment)
        run.wait_ns(2000)
        run.spi_read(REG_ID, (0x4F << 8) | LANES, count=2, mask=0xFFFF, comment="ID and CONFIG")

    run.note(1, "a record read and a register read with core_clk stopped, after a read that also fetched REC_CALL_HI")
    run.spi_write(REG_REC_CALL, [0x01, 0x23], "REC_CALL 0x123")
    run.spi_read(REG_EVENT + 1, 0x00, comment="EVENT_CALL_LO; the chip also fetches REC_CALL_HI (0x01)")
    run.core_clock(False, "core_clk stops low")
    run.spi_zeros(0xC0, 0x0C, 8, "record word 12: no answer, so zeros")
    run.spi_zeros(0x80, REG_ID, 3, "ID, CONFIG and CTRL: no answer, so zeros")
    restart("core_clk runs again")

    run.note(2, "a register read with core_clk stopped, after a read that ended at REC_CALL_HI")
    run.spi_read(REG_REC_CALL, 0x01, 0x01, comment="REC_CALL_HI, which also fetches REC_CALL_LO (0x23)")
    run.core_clock(False, "core_clk stops low")
    run.spi_zeros(0x80, REG_ID, 3, "ID, CONFIG and CTRL: no answer, so zeros")
    run.spi_zeros(0x80, REG_REC_CALL, 2, "REC_CALL: no answer, so zeros")
    restart("core_clk runs again")

    run.note(3, "a register read with core_clk stopped, after an unanswered write")
    run.spi_read(REG_ID, 0x4F, comment="ID, which also fetches CONFIG")
    run.core_clock(False, "core_clk stops low")
    run.spi_write(0x0A, [0x5A], "a write of an unused address, with no answer")
    run.spi_zeros(0x80, REG_ID, 3, "ID, CONFIG and CTRL: no answer, so zeros")
    run.spi_zeros(0xC0, 0x0C, 8, "record word 12: no answer, so zeros")
    restart("core_clk runs again")
    run.spi_read(REG_REC_CALL, 0x0123, 0x01FF, count=2, comment="REC_CALL as written")
    run.finish()
    return run


def spi_pin_reset() -> Run:
    run = Run("spi_pin_reset", seed=15)
    start_run(run)

    # rst_n falls inside byte 2 and rises 5 to 45 ns after its last falling
    # edge, or stays low inside a 1.5 us pause of spi_sclk after byte 2. The
    # rest of the burst would write REC_CALL_LO or CTRL if it were decoded
    # as a new transfer.
    cases = [(0x92, 5, 250, 0), (0x5A, 25, 400, 0), (0x33, 45, 550, 0),
             (0x92, 550, 250, 1500), (0x6C, 1250, 550, 1500), (0xA5, 900, 400, 1500)]
    tails = [(bytes([0x40, REG_CTRL, 0x80]), 15, 300, 0), (bytes([0x40, REG_CTRL, 0x80]), 800, 400, 1500)]
    trials = [(bytes([0x40, 0x0A, 0xC3, 0x40, REG_REC_CALL + 1, value]), rise, low, pause, "REC_CALL_LO")
              for value, rise, low, pause in cases]
    trials += [(bytes([0x40, 0x0A, 0xC3]) + tail, rise, low, pause, "CTRL") for tail, rise, low, pause in tails]

    run.note(1, "rst_n inside a register write burst, with spi_sclk low as it rises")
    for index, (burst, rise, low, pause, target) in enumerate(trials):
        # A trial whose idle fill would end near a frame start waits a little.
        for attempt in range(40):
            saved = copy.deepcopy(run.__dict__)
            try:
                run.wait_ns(2000 + 3000 * attempt)
                run.spi_pin_reset(burst, 2, rise, low, pause,
                                  f"burst {burst.hex()}, rst_n low {low} ns, rising {rise} ns after byte 2"
                                  + (f" in a {pause} ns pause" if pause else ""))
                break
            except ScheduleError:
                run.__dict__.clear()
                run.__dict__.update(saved)
        else:
            raise ScheduleError(f"{run.name}: no time found for trial {index}")
        run.spi_read(REG_REC_CALL, 0x0000, 0x01FF, count=2, comment=f"REC_CALL as rst_n left it, not written by the {target} tail")
        run.spi_read(REG_CTRL, 0x00, 0xFF, comment="CTRL as rst_n left it")
        run.read_id("ID")
    run.finish()
    return run


def soft_reset_edges() -> Run:
    run = Run("soft_reset_edges", seed=16)
    run.emit("PIN_WINDOW", 0, 12000, "host_ready and tdm_hwy change only within 12 ns after an edge of their own clock")
    epoch = start_run(run)
    first = epoch.first_frame
    scratch = 478

    run.note(1, "host resets while the host streams record words, one every 5 ns of host_clk phase")
    run.write_record(scratch, new_record(run.random, lookahead=0))
    run.host_sync()
    stream = model.Record.from_words(list(run.chip.states[scratch][0])).to_words()[5]
    for step in range(8):
        run.sync_time()
        for _ in range(24):
            run.send_words(scratch, {5: stream})
        run.wait_ns(2000)
        run.wait_host_edge(5.0 * step)
        effect, asserted, ready, _ = run.soft_reset(0x02, f"CTRL.HOST_RST, started {5 * step} ns after a host_clk edge")
        run.wait_ready(0, asserted)
        run.wait_ready(1, ready)
        run.host_sync()
        run.clear_status(HOST_ERR)

    run.note(2, "core resets with host_ready high and nothing to drain")
    for step in range(4):
        run.sync_time()
        run.wait_host_edge(10.0 * step + 2.5)
        effect, asserted, ready, _ = run.soft_reset(0x01, f"CTRL.CORE_RST, started {10 * step + 2.5} ns after a host_clk edge")
        run.wait_ready(0, asserted)
        run.wait_ready(1, ready)
        run.read_id("ID, first transfer after the core reset")

    # Every index at the top rank of codes 112 to 127 gives code 127, and a
    # large y2_prev with a2 near 1 makes the search invert the frame, so all
    # six octets are 0x00. P = 3 plays a decision of chip frame 0 in chip
    # frames 3 to 8, where highway 0 then sends 0 from slot 40 to slot 45.
    run.note(3, "a TDM reset while highway 0 sends 0 from slot 40 to slot 45")
    slots = range(40, 46)
    pointer = 3
    magnitude = (1 << 24) - 1
    for call in slots:
        record = new_record(run.random, lookahead=0, pointer=pointer, active=True)
        record.masks = [((1 << 16) - 1) << 112 for _ in range(model.SYMBOLS)]
        record.k_bits = usable_k(record.masks)
        record.a1, record.b1, record.a2, record.b2 = 0, 0, 127, 0
        record.y2_prev = 400000
        if model.process_frame(record, magnitude, 0, 0).octets != [0x00] * model.SYMBOLS:
            raise ScheduleError(f"{run.name}: call {call} does not decide a frame of 0x00 octets")
        run.write_record(call, record)
    run.wait_frame(first, phase=10)
    for call in slots:
        run.send_frame(call, magnitude, 0, f"decided in chip frame 0, plays 0x00 from frame {pointer}")
    run.host_sync()

    # The late clear of a TDM reset sets the highways to idle on a core edge
    # between cycles 57 and 64 of its pulse. A chip that does not stop them
    # on tdm_clk first then changes a highway in mid-cell only where it sends
    # 0, so highway 0 must send 0 from the CTRL write's effect to the pulse's
    # end. The write's last rising edge comes 2,350 ns after its start and
    # the reset acts within 200 ns of it. Starting at cell 1 of slot 40 keeps
    # that span about 20 cells inside both ends of the 48 zero cells.
    playing = first + pointer + 1
    run.wait_frame(playing, phase=8 * slots[0] + 2, comment=f"cell 1 of slot {slots[0]} in the calls' second octet")
    start = run.now.lo - frame_time(playing)
    low = (start + 23.5 * SPI_BIT_NS) / TDM_NS - 1 - 8 * slots[0]
    high = (start + 23.5 * SPI_BIT_NS + SOFT_EFFECT_NS + 65 * CORE_NS) / TDM_NS - 1 - 8 * slots[0]
    if low < 2.0 or high > 8 * len(slots) - 2.0:
        raise ScheduleError(f"{run.name}: the TDM reset spans cells {low:.2f} to {high:.2f} of the zero run")
    effect, asserted, ready, tdm_epoch = run.soft_reset(0x04, "CTRL.TDM_RST")
    run.wait_frame(tdm_epoch.first_frame + 1)
    run.check_status(ignore=UNDERRUN | OVERRUN, comment="FILL_DONE after the TDM reset")
    run.finish()
    return run


def core_reset_host_stopped() -> Run:
    run = Run("core_reset_host_stopped", seed=17)
    run.chip.track_fill_end = True
    epoch = start_run(run)
    calls = [37, 300]

    def ctrl_and_status(ctrl: int, comment: str):
        span = run.fetch_span()
        status, open_bits = run.chip.status_at(Span(span.lo, span.hi + spi_ns(1)))[:2]
        if open_bits & 0x7F:
            raise ScheduleError(f"{run.name}: STATUS bits {open_bits:#04x} are open at {span.lo:.0f} ns")
        run.spi_read(REG_CTRL, (ctrl << 8) | status, 0xFF7F, count=2,
                     comment=f"{comment}: CTRL {ctrl:#04x}, STATUS {status:#04x}")

    run.note(1, "records of two calls while the fill runs")
    for call in calls:
        run.write_record(call, new_record(run.random, lookahead=0))
    run.host_sync()
    run.wait_fill_end(epoch)
    run.check_status(bits=0x7F, comment="FILL_END and FILL_DONE")

    run.note(2, "a core reset with host_clk stopped goes ahead at the drain's cut and sets RESET_CUT")
    run.host_clock(False, "host_clk stops low, the host bus idle")
    start = run.now
    effect, asserted, _, _ = run.soft_reset(0x01, "CTRL.CORE_RST")
    run.ready_fall(asserted, "host_ready falls at the assertion, with no host_clk edge")
    released = asserted.shift(RELEASE_CYCLES[0] * CORE_NS, RELEASE_CYCLES[1] * CORE_NS)

    # Reads are timed from the last rising edge of the write's data byte.
    # The first must end well before the cut and the second must start well
    # after the release, so that neither can meet the reset itself. Each
    # reads CTRL and STATUS in one transfer, so a STATUS byte that is not
    # zero shows that the CTRL byte was served.
    edge = start.shift(spi_ns(3) - 2 * SPI_BIT_NS)
    run.wait_ns(edge.lo + 20000.0 - run.now.lo)
    if run.now.hi + spi_ns(5) > asserted.lo - 10000.0:
        raise ScheduleError(f"{run.name}: the read in the drain ends near the cut")
    ctrl_and_status(0x01, "in the drain, CORE_RST still running")
    run.wait_ns(edge.lo + 45000.0 - run.now.lo)
    if run.now.lo < released.hi + 2000.0:
        raise ScheduleError(f"{run.name}: the read after the cut starts near the release")
    ctrl_and_status(0x00, "after the release, RESET_CUT set and FILL_END cleared")
    run.ready_fall(None, "host_ready fell once, at the cut")
    run.expect_irq("irq low, IRQ_EN cleared")

    run.note(3, "IRQ_EN raises irq from RESET_CUT, and a write of 1 clears it")
    run.irq_mark(0)
    run.set_ctrl(IRQ_EN)
    run.spi_read(REG_CTRL, IRQ_EN, comment="CTRL reads IRQ_EN")
    run.expect_irq("irq from RESET_CUT")
    run.irq_count(0, 1, "one irq rise")
    run.clear_status(RESET_CUT)
    run.check_status(bits=0x7F, comment="RESET_CUT cleared, FILL_DONE stays")
    run.expect_irq("irq falls with RESET_CUT")

    # The masks written before the reset stay in the banks, so only the call
    # vectors are written again, with P two frames ahead.
    def restart_and_play():
        ready = run.host_clock(True, "host_clk runs again")
        run.wait_ready(1, ready)
        send = frame_at(run.now.hi) + 1
        run.wait_frame(send, phase=10, comment="call vectors and one frame a call")
        pointer = (send - epoch.first_frame + 2) % model.FRAME_MODULUS
        for call in calls:
            kept = model.Record.from_words(list(run.chip.states[call][0]))
            vector = new_record(run.random, lookahead=0, pointer=pointer, active=True)
            vector.masks, vector.k_bits = kept.masks, kept.k_bits
            run.send_words(call, {word: vector.to_words()[word] for word in range(12, 16)}, f"call {call}: P = {pointer}, A = 1")
        for call in calls:
            magnitude, signs = random_frame(run.random, run.chip.states[call][0])
            run.send_frame(call, magnitude, signs)
        run.host_sync()
        run.wait_frame(send + 2 + model.SYMBOLS)

    run.note(4, "host_clk runs again: host_ready rises and the calls decide with the records kept")
    restart_and_play()
    run.check_status(bits=0x7F, comment="no flag", frames=True)
    run.expect_irq()
    run.irq_count(0, 1, "no irq since RESET_CUT")

    # The host reset's late clear drops host_ready with no host_clk edge.
    # Its CTRL write also clears IRQ_EN.
    run.note(5, "a host reset with host_clk stopped clears host_ready at its 25th cycle")
    run.host_clock(False, "host_clk stops low, the host bus idle")
    effect, asserted, _, _ = run.soft_reset(0x02, "CTRL.HOST_RST")
    run.ready_fall(asserted, "host_ready falls at the late clear, with no host_clk edge")
    run.wait_ns(2000)
    run.ready_fall(None, "host_ready fell once, at the late clear")
    run.spi_read(REG_CTRL, 0x00, comment="CTRL after the host reset")
    run.check_status(ignore=HOST_ERR, bits=0x7F, comment="FILL_DONE after the host reset")
    run.clear_status(HOST_ERR)
    restart_and_play()
    run.check_status(bits=0x7F, comment="no flag after the host reset", frames=True)
    run.expect_irq()
    run.finish()
    return run


def cross_check(run: Run):
    """Replays a run without mid-run resets through the model's own ChipModel
    and compares records and octets with the generator's bookkeeping."""
    chip = model.ChipModel()
    written = set()
    for job in run.chip.jobs:
        if job.kind == "record" and None in job.before[0]:
            written.add(job.call)
        chip.message(job.data, job.play_frame)
    for call in range(model.CALLS):
        state = run.chip.states[call]
        if len(state) == 1 and None not in state[0] and chip.records[call].to_words() != list(state[0]):
            raise ScheduleError(f"{run.name}: call {call} differs from ChipModel")
    octets = {}
    for job in run.chip.jobs:
        for write in job.writes:
            octets.setdefault(write.call, []).append((write.chip_frame, write.octet))
    for call, expected in chip.octets_by_call.items():
        if octets.get(call, []) != expected:
            raise ScheduleError(f"{run.name}: octets of call {call} differ from ChipModel")


RUNS = {
    "workload": workload,
    "latency": latency,
    "resets": resets,
    "contention": contention,
    "window": window,
    "errors": errors,
    "testmode": testmode,
    "fill": fill,
    "spi_reset": spi_reset,
    "fill_irq": fill_irq,
    "fill_race": fill_race,
    "fill_resets": fill_resets,
    "drain_writer": drain_writer,
    "spi_core_stopped": spi_core_stopped,
    "spi_pin_reset": spi_pin_reset,
    "soft_reset_edges": soft_reset_edges,
    "core_reset_host_stopped": core_reset_host_stopped,
}


def main(argv=None) -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="*", help="runs to write (default: all)")
    parser.add_argument("--check", action="store_true", help="fail if a committed file differs from a fresh one")
    arguments = parser.parse_args(argv)

    stale = []
    for name in arguments.runs or RUNS:
        set_clocks()
        run = RUNS[name]()
        if len(run.chip.epochs) == 1:
            cross_check(run)
        run_files = run.write(CASES)
        for file_name, text in run_files.items():
            path = CASES / file_name
            if arguments.check:
                if not path.exists() or path.read_text() != text:
                    stale.append(file_name)
            else:
                path.write_text(text)
        print(f"{name}: {len(run.lines)} program lines, {len(run.table)} table entries, "
              f"{run.last_frame} frames, about {run.now.hi / 1e6:.2f} ms")
    if stale:
        print("out of date: " + ", ".join(stale))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
