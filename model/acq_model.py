# ---------------------------------------------------------------------------
# acq_model.py : reference model of the acquisition engine
# ---------------------------------------------------------------------------

import heapq
import math

import numpy as np

# ---------------------------------------------------------------------------
# Sizes and register map
# ---------------------------------------------------------------------------

CODE_LENGTH = 127
SYMBOL_CHIPS = 508
PAIR_CHIPS = 1016
HYPOTHESES = 508
PREROLL_CYCLES = 64
QUEUE_DEPTH = 4
TIME_MASK = (1 << 31) - 1

ADDR_CTRL = 0x000
ADDR_STATUS = 0x004
ADDR_DWELL = 0x008
ADDR_THRESHOLD = 0x00C
ADDR_PRESENCE_THRESHOLD = 0x010
ADDR_DROP_COUNT = 0x014
ADDR_CODE0 = 0x040

CTRL_ENABLE = 1 << 0
CTRL_REPLAY = 1 << 1
CTRL_GATE_OPEN = 1 << 2
CTRL_CLEAR = 1 << 3
CTRL_APPLY = 1 << 4

THRESHOLD_RESET = 0x0800
PRESENCE_THRESHOLD_RESET = 0x004000

OKAY = 0
SLVERR = 2

# Clocks in ns
CORE_PERIOD = 0.8889
ADC_PERIOD = 2.0032

# Nominal latencies in core cycles, each inside the range that the
# contract or the testbench's own protocol allows
FIFO_CYCLES = 6            # ADC edge to the writer
PREROLL_START_CYCLES = 10  # contract: 4 to 16
RECORD_CYCLES = 26         # contract: at most 40
WRITE_EFFECT_CYCLES = 8    # start of an AXI write to its effect in the core
WRITE_DONE_CYCLES = 10
READ_SAMPLE_CYCLES = 5
READ_DONE_CYCLES = 10
RESET_END_CYCLES = 6       # release of a reset to the logic leaving it
SWEEP_READ_CYCLES = 130    # a clear sweep's last drop to its last read
STATE_POLL_CYCLES = 10     # STATE change to the end of the first read that shows it: 5 to 15

# Smallest distance between two events whose order decides a result
MARGIN_CYCLES = 40


class Ambiguous(Exception):
    """A stimulus whose outcome depends on timing that the contract leaves open."""


# ---------------------------------------------------------------------------
# Code, chips and records
# ---------------------------------------------------------------------------

def code_value(raw):
    return {0: 0, 1: 1, 2: 0, 3: -1}[raw & 3]


def code_words(raws):
    words = [0] * 8
    for i, raw in enumerate(raws):
        words[i // 16] |= (raw & 3) << (2 * (i % 16))
    return words


def code_from_words(words):
    return [(words[i // 16] >> (2 * (i % 16))) & 3 for i in range(CODE_LENGTH)]


def spread(raws):
    s = np.zeros(SYMBOL_CHIPS, dtype=np.int64)
    for m, raw in enumerate(raws):
        s[4 * m] = code_value(raw)
    return s


def sample_field(value):
    return value & 0x3F


def pack_chip(samples):
    chip = 0
    for j, value in enumerate(samples):
        chip |= sample_field(value) << (6 * j)
    return chip


def chip_samples(chip):
    values = []
    for j in range(4):
        field = (chip >> (6 * j)) & 0x3F
        values.append(field - 64 if field & 0x20 else field)
    return values


def chip_sum(chip):
    return sum(chip_samples(chip))


_GATHER = (4 * np.arange(CODE_LENGTH)[None, :] + np.arange(HYPOTHESES)[:, None]) % SYMBOL_CHIPS


def coherent(x, raws):
    """C[h] = sum over k of x[k] * s[(k - h) mod 508]."""
    values = np.array([code_value(raw) for raw in raws], dtype=np.int64)
    return (np.asarray(x, dtype=np.int64)[_GATHER] * values[None, :]).sum(axis=1)


def presence_sum(x0, x1):
    return int(np.dot(np.asarray(x0, dtype=np.int64), np.asarray(x1, dtype=np.int64)))


def peak_exponent(peak):
    return max(0, peak.bit_length() - 16)


def is_hit(peak, total, threshold):
    return peak * (HYPOTHESES - 1) * 256 > threshold * (total - peak)


def pack_record(hit, phase, presence, in_dwell, peak, time):
    exponent = peak_exponent(peak)
    mantissa = peak >> exponent
    assert mantissa < (1 << 16) and exponent < 32
    return ((int(hit) << 63) | (phase << 54) | (int(presence) << 53) | (int(in_dwell) << 52)
            | (exponent << 47) | (mantissa << 31) | (time & TIME_MASK))


def unpack_record(record):
    return {
        "hit": record >> 63,
        "phase": (record >> 54) & 0x1FF,
        "presence": (record >> 53) & 1,
        "in_dwell": (record >> 52) & 1,
        "exponent": (record >> 47) & 0x1F,
        "mantissa": (record >> 31) & 0xFFFF,
        "time": record & TIME_MASK,
    }


def reduce_energies(energy):
    peak = int(energy.max())
    phase = int(np.argmax(energy))
    total = int(energy.sum())
    return peak, phase, total


# ---------------------------------------------------------------------------
# Stimulus: the ADC program that the testbench expands the same way
# ---------------------------------------------------------------------------

SEGMENT_GAP = 0
SEGMENT_SIGNAL = 1
SEGMENT_FULL = 2
SEGMENT_REPEAT = 3
SEGMENT_FIXED = 4

GAP_CHIP = 0x5A5A5A


class Xorshift:
    def __init__(self, seed):
        self.state = seed & 0xFFFFFFFF or 1

    def next(self):
        x = self.state
        x ^= (x << 13) & 0xFFFFFFFF
        x ^= x >> 17
        x ^= (x << 5) & 0xFFFFFFFF
        self.state = x
        return x


def noise_value(byte, bits):
    if bits == 0:
        return 0
    return (byte & ((1 << bits) - 1)) - (1 << (bits - 1))


def clamp_sample(value):
    return max(-32, min(31, value))


class Segment:
    def __init__(self, kind, length, slot=0, shift=0, amplitude=0, noise=0, hole=0, phase=None, chip=0):
        self.kind = kind
        self.chip = chip
        self.length = length
        self.slot = slot
        self.shift = shift
        self.amplitude = amplitude
        self.noise = noise
        self.hole = hole
        self.phase = phase

    def word(self):
        word = (self.kind << 60) | (self.length << 40)
        if self.kind == SEGMENT_SIGNAL:
            word |= (self.slot << 38) | (self.shift << 29) | (self.amplitude << 24) | (self.noise << 21) | (self.hole << 16)
        elif self.kind == SEGMENT_FIXED:
            word |= self.chip
        return word


def expand_adc(segments, codes, seed):
    """One (valid, chip) entry for each ADC edge, and the checksum of the valid chips."""
    entries = []
    history = []
    random = Xorshift(seed)
    checksum = 0
    spreads = [spread(raws) for raws in codes]
    for segment in segments:
        chips = 0
        for position in range(segment.length):
            if segment.kind == SEGMENT_GAP or (segment.hole and position % segment.hole == segment.hole - 1):
                entries.append((0, GAP_CHIP))
                continue
            if segment.kind == SEGMENT_SIGNAL:
                s = spreads[segment.slot]
                value = int(s[(chips - segment.shift) % SYMBOL_CHIPS]) * segment.amplitude
                r = random.next()
                chip = pack_chip([clamp_sample(value + noise_value(r >> (8 * j), segment.noise)) for j in range(4)])
            elif segment.kind == SEGMENT_FULL:
                chip = pack_chip([31] * 4 if chips % 2 == 0 else [-32] * 4)
            elif segment.kind == SEGMENT_FIXED:
                chip = segment.chip
            else:
                chip = history[-SYMBOL_CHIPS]
            chips += 1
            history.append(chip)
            checksum = (((checksum << 1) | (checksum >> 63)) & (2**64 - 1)) ^ chip
            entries.append((1, chip))
    return entries, checksum


# ---------------------------------------------------------------------------
# Commands of a run
# ---------------------------------------------------------------------------

OP_WAIT_ADC = 0x01
OP_WAIT_CORE = 0x02
OP_WAIT_RECORDS = 0x03
OP_WRITE = 0x04
OP_READ = 0x05
OP_WRITE_READ = 0x06
OP_RESET = 0x07
OP_READY = 0x08
OP_LATENCY = 0x09
OP_RATE = 0x0A
OP_TOGGLES = 0x0B
OP_JOIN = 0x0C
OP_READY_AT = 0x0D
OP_CLEAR_SWEEP = 0x0E
OP_END = 0x0F
OP_WAIT_STATE = 0x10
OP_FIGURE = 0x11

RESET_CORE = 0
RESET_ADC = 1
RESET_AXI = 2

READY_LOW = 0
READY_HIGH = 1
READY_RANDOM = 2

MODE_TOGETHER = 0
MODE_ADDRESS_FIRST = 1
MODE_DATA_FIRST = 2


class Command:
    def __init__(self, op, **fields):
        self.op = op
        self.background = 0
        self.abort = 0
        self.__dict__.update(fields)

    def words(self):
        op = self.op << 56
        if self.op in (OP_WAIT_ADC, OP_WAIT_CORE, OP_WAIT_RECORDS, OP_JOIN, OP_TOGGLES, OP_WAIT_STATE):
            return [op | self.value]
        if self.op == OP_FIGURE:
            text = self.name.encode("ascii").ljust(-(-len(self.name) // 8) * 8, b"\0")
            return [op | len(self.name)] + [int.from_bytes(text[i:i + 8], "big") for i in range(0, len(text), 8)]
        if self.op == OP_WRITE:
            return [op | self.write_header(), self.data]
        if self.op == OP_READ:
            return [op | self.read_header(), (self.mask << 32) | (self.expect or 0)]
        if self.op == OP_WRITE_READ:
            return [op | self.write_header(), self.data, self.read_header(),
                    (self.mask << 32) | self.expect, (self.mask << 32) | self.expect_new]
        if self.op == OP_RESET:
            return [op | (self.which << 48) | (self.delay_ps << 24) | self.length_ps]
        if self.op == OP_READY:
            return [op | self.mode]
        if self.op == OP_READY_AT:
            return [op | (self.record << 32) | (self.count << 16) | self.lead]
        if self.op == OP_CLEAR_SWEEP:
            return [op | (self.ctrl << 48) | (self.record << 32) | (self.count << 24) | (self.steps << 16)
                    | (self.first & 0xFFFF)]
        if self.op == OP_LATENCY:
            return [op | (self.record << 32) | (self.edge << 12) | self.chip]
        if self.op == OP_RATE:
            return [op | (self.last << 24) | self.first]
        if self.op == OP_END:
            return [op | self.quiet]
        raise ValueError(self.op)

    def write_header(self):
        return ((self.background << 55) | (self.abort << 54) | (self.mode << 52) | (self.gap << 48)
                | ((self.wresp or 0) << 46) | (self.strb << 40) | self.waddr)

    def read_header(self):
        return ((self.background << 55) | (self.abort << 54) | (self.rdelay << 48)
                | ((self.rresp or 0) << 46) | self.raddr)


class Run:
    """The commands, codes and ADC program of one testbench run."""

    def __init__(self, name, seed=1, adc_phase_ps=1300, watchdog=200000, plusargs=()):
        self.name = name
        self.seed = seed
        self.adc_phase_ps = adc_phase_ps
        self.watchdog = watchdog
        self.plusargs = list(plusargs)
        self.codes = [[0] * CODE_LENGTH for _ in range(4)]
        self.segments = []
        self.commands = []
        self.adc_edges = 0

    # ADC program
    def code(self, slot, raws):
        assert len(raws) == CODE_LENGTH
        self.codes[slot] = list(raws)

    def gap(self, edges):
        self.segments.append(Segment(SEGMENT_GAP, edges))
        self.adc_edges += edges

    def signal(self, chips, slot=0, phase=0, amplitude=8, noise=0, hole=0):
        """The code of a slot, received at a phase relative to the chip count."""
        edges = chips + (chips - 1) // (hole - 1) if hole else chips
        self.segments.append(Segment(SEGMENT_SIGNAL, edges, slot, 0, amplitude, noise, hole, phase))
        self.adc_edges += edges

    def noise(self, chips, noise=5, hole=0):
        self.signal(chips, amplitude=0, noise=noise, hole=hole)

    def full(self, chips):
        self.segments.append(Segment(SEGMENT_FULL, chips))
        self.adc_edges += chips

    def repeat(self, chips):
        self.segments.append(Segment(SEGMENT_REPEAT, chips))
        self.adc_edges += chips

    def fixed(self, chips, chip):
        self.segments.append(Segment(SEGMENT_FIXED, chips, chip=chip & 0xFFFFFF))
        self.adc_edges += chips

    # Sequence
    def add(self, op, **fields):
        self.commands.append(Command(op, **fields))

    def wait_adc(self, edge):
        self.add(OP_WAIT_ADC, value=edge)

    def wait_core(self, count):
        self.add(OP_WAIT_CORE, value=count)

    def wait_records(self, count):
        self.add(OP_WAIT_RECORDS, value=count)

    def write(self, addr, data, strb=0xF, wresp=None, mode=MODE_TOGETHER, gap=0, background=0, abort=0):
        self.add(OP_WRITE, waddr=addr, data=data & 0xFFFFFFFF, strb=strb, wresp=wresp, mode=mode, gap=gap,
                 background=background, abort=abort)

    def read(self, addr, expect=None, mask=0xFFFFFFFF, rresp=None, rdelay=0, background=0, abort=0):
        self.add(OP_READ, raddr=addr, expect=expect, mask=mask, rresp=rresp, rdelay=rdelay,
                 background=background, abort=abort)

    def write_read(self, waddr, data, raddr, strb=0xF):
        self.add(OP_WRITE_READ, waddr=waddr, data=data & 0xFFFFFFFF, strb=strb, wresp=None, mode=MODE_TOGETHER,
                 gap=0, raddr=raddr, expect=None, expect_new=None, mask=0xFFFFFFFF, rresp=None, rdelay=0)

    def reset(self, which, delay_ps, length_ps):
        self.add(OP_RESET, which=which, delay_ps=int(delay_ps), length_ps=int(length_ps))

    def ready(self, mode):
        self.add(OP_READY, mode=mode)

    def latency(self, record, edge, chip):
        self.add(OP_LATENCY, record=record, edge=edge, chip=chip)

    def rate(self, first, last):
        self.add(OP_RATE, first=first, last=last)

    def toggles(self, minimum):
        self.add(OP_TOGGLES, value=minimum)

    def ready_at(self, record, count, lead=0):
        """Raise det_ready lead cycles before the arrival that comes count symbols after record's."""
        self.add(OP_READY_AT, record=record, count=count, lead=lead)

    def clear_sweep(self, ctrl, record, count, steps, first):
        """CTRL.CLEAR across the drops that start count symbols after record's arrival."""
        self.add(OP_CLEAR_SWEEP, ctrl=ctrl, record=record, count=count, steps=steps, first=first)

    def join(self):
        self.add(OP_JOIN, value=0)

    def wait_state(self, state):
        """Read STATUS until STATE shows a value."""
        self.add(OP_WAIT_STATE, value=state)

    def figure(self, name):
        """A FIGURE line with the time in ns."""
        assert 0 < len(name) <= 64
        self.add(OP_FIGURE, name=name)

    def end(self, quiet=1200):
        self.add(OP_END, quiet=quiet)

    # Register sequences
    def write_code(self, slot):
        for i, word in enumerate(code_words(self.codes[slot])):
            self.write(ADDR_CODE0 + 4 * i, word)

    def configure(self, slot=0, length=0, threshold=THRESHOLD_RESET, presence=PRESENCE_THRESHOLD_RESET):
        self.write_code(slot)
        self.write(ADDR_DWELL, length)
        self.write(ADDR_THRESHOLD, threshold)
        self.write(ADDR_PRESENCE_THRESHOLD, presence)

    def start(self, core_ns=60.0, adc_ns=60.0, axi_ns=60.0):
        """Assert the three resets just after time 0 and release them."""
        self.reset(RESET_CORE, 50, core_ns * 1000)
        self.reset(RESET_ADC, 50, adc_ns * 1000)
        self.reset(RESET_AXI, 50, axi_ns * 1000)
        self.wait_core(int(max(core_ns, adc_ns, axi_ns) / CORE_PERIOD) + 20)


# ---------------------------------------------------------------------------
# Event model of the engine
# ---------------------------------------------------------------------------

def cycles(n):
    return n * CORE_PERIOD


def segment_valid(segment, position):
    return not (segment.kind == SEGMENT_GAP or (segment.hole and position % segment.hole == segment.hole - 1))


def adc_time(run, edge):
    return run.adc_phase_ps / 1000 + edge * ADC_PERIOD


def adc_resets(run):
    """(assert, release) times of the ADC resets, each placed from an ADC edge."""
    resets = []
    time = 0.0
    for command in run.commands:
        if command.op == OP_WAIT_ADC:
            time = adc_time(run, command.value)
        elif command.op == OP_RESET and command.which == RESET_ADC:
            if time is None:
                raise ValueError(f"{run.name}: an ADC reset must follow a wait for an ADC edge")
            begin = time + command.delay_ps / 1000
            resets.append((begin, begin + command.length_ps / 1000))
        elif command.op in (OP_WAIT_CORE, OP_WAIT_RECORDS, OP_JOIN, OP_WRITE, OP_READ, OP_WRITE_READ,
                            OP_WAIT_STATE):
            if not command.background:
                time = None
    return resets


def chip_counts(run):
    """{edge: chip count} of every chip that the ADC side counts."""
    resets = adc_resets(run)
    counts = {}
    count = None
    high = 0
    edge = 0
    for segment in run.segments:
        for position in range(segment.length):
            now = adc_time(run, edge)
            for begin, end in resets:
                for point in (begin, end):
                    if abs(now - point) < 0.1:
                        raise Ambiguous(f"{run.name}: ADC reset edge at {point:.3f} ns is too close to an ADC edge")
            if any(begin <= now < end for begin, end in resets):
                count, high = None, 0
            else:
                high += 1
                valid = segment_valid(segment, position)
                if count is None and high >= 5 and valid:
                    count = 0
                if count is not None and valid:
                    counts[edge] = count
                    count = (count + 1) & TIME_MASK
            edge += 1
    return counts


def resolve_phases(run, counts):
    """Turn each signal's phase into the shift of the testbench's generator."""
    edge = 0
    for segment in run.segments:
        first = None
        for position in range(segment.length):
            if first is None and segment_valid(segment, position):
                first = counts.get(edge)
            edge += 1
        if segment.kind == SEGMENT_SIGNAL and segment.phase is not None:
            if first is None:
                raise ValueError(f"{run.name}: a signal segment gets no chip count")
            segment.shift = (segment.phase - first) % SYMBOL_CHIPS


class Pair:
    def __init__(self, x, start, epoch, follows):
        self.x = x
        self.start = start
        self.epoch = epoch
        self.follows = follows


class Pass:
    def __init__(self, pair, start, origin, active):
        self.pair = pair
        self.start = start
        self.origin = origin
        self.active = active

    def symbol_end(self, symbol):
        return self.origin + cycles(SYMBOL_CHIPS * (symbol + 1) - 1)


class Engine:
    """Runs the commands of a run against the contract and collects the expected records."""

    def __init__(self, run):
        self.run = run
        self.time = 0.0
        self.events = []
        self.sequence = 0
        self.taken = []
        self.arrivals = []
        self.notes = []

        self.regs = self.reset_registers()
        self.drop_count = 0
        self.overflow = 0
        self.apply_pending = False
        self.apply_times = []
        self.clear_times = []

        self.enable = False
        self.replay = False

        self.core_reset = True
        self.axi_reset = True
        self.core_in_reset = True
        self.axi_in_reset = True
        self.epoch = 0
        self.resets = []

        self.active = None
        self.take_staging = True

        self.writer = "off"
        self.fill = None
        self.last_filled = None
        self.writer_changes = []

        self.pass_ = None
        self.pending_pair = None
        self.break_dwell = True
        self.previous_pair = None
        self.dwell = None
        self.last_check = None

        self.queue = []
        self.ready_mode = READY_LOW
        self.ready_changes = []
        self.ready_arrival = None

        self.history = {key: [(0.0, 0, False)] for key in ("state", "presence", "pending", "drop", "overflow")}
        self.writing = False

        self.program = 0
        self.waiting_records = None
        self.waiting_state = None
        self.background_done = 0.0
        self.finished = None

    # Events and margins
    def at(self, time, action, *args):
        self.sequence += 1
        heapq.heappush(self.events, (time, self.sequence, action, args))

    def pending_times(self, *actions):
        return [when for when, _, action, _ in self.events if action in actions]

    def margin(self, a, b, what, limit=MARGIN_CYCLES):
        if abs(a - b) < cycles(limit):
            raise Ambiguous(f"{self.run.name}: {what} at {a:.1f} ns is {abs(a - b) / CORE_PERIOD:.1f} cycles "
                            f"from an event at {b:.1f} ns")

    def margins(self, a, times, what, limit=MARGIN_CYCLES):
        for when in times:
            self.margin(a, when, what, limit)

    def note(self, key, value):
        if self.history[key][-1][1] != value:
            self.history[key].append((self.time, value, self.writing))

    def value_at(self, key, time):
        # A change that the testbench's own earlier write caused is ordered before the read.
        value = self.history[key][0][1]
        for when, changed, ordered in self.history[key][1:]:
            if not (ordered and when <= time):
                self.margin(time, when, f"read of {key}")
            if when <= time:
                value = changed
        return value

    # Register file
    @staticmethod
    def reset_registers():
        regs = {ADDR_CTRL: 0, ADDR_DWELL: 0, ADDR_THRESHOLD: THRESHOLD_RESET,
                ADDR_PRESENCE_THRESHOLD: PRESENCE_THRESHOLD_RESET}
        for i in range(8):
            regs[ADDR_CODE0 + 4 * i] = 0
        return regs

    @staticmethod
    def mapped(addr):
        return addr % 4 == 0 and (addr <= ADDR_DROP_COUNT or ADDR_CODE0 <= addr < ADDR_CODE0 + 32)

    @staticmethod
    def field_mask(addr):
        masks = {ADDR_CTRL: 0x7, ADDR_DWELL: 0xFF, ADDR_THRESHOLD: 0xFFFF, ADDR_PRESENCE_THRESHOLD: 0xFFFFFF,
                 ADDR_CODE0 + 28: 0x3FFFFFFF}
        return masks.get(addr, 0xFFFFFFFF)

    def read_value(self, addr, time, mask):
        if not self.mapped(addr):
            return SLVERR, 0
        if addr == ADDR_STATUS:
            value = 0
            if mask & 0x3:
                value |= self.value_at("state", time)
            if mask & 0x4:
                value |= self.value_at("presence", time) << 2
            if mask & 0x8:
                value |= self.value_at("overflow", time) << 3
            if mask & 0x10:
                value |= self.value_at("pending", time) << 4
            return OKAY, value
        if addr == ADDR_DROP_COUNT:
            return OKAY, self.value_at("drop", time) if mask & 0xFFFF else 0
        return OKAY, self.regs[addr]

    def write_register(self, addr, data, strb):
        if not self.mapped(addr):
            return SLVERR
        if addr in (ADDR_STATUS, ADDR_DROP_COUNT):
            return OKAY
        mask = 0
        for byte in range(4):
            if strb >> byte & 1:
                mask |= 0xFF << (8 * byte)
        if addr != ADDR_CTRL and self.apply_pending:
            raise Ambiguous(f"{self.run.name}: staging write at {self.time:.1f} ns while APPLY is pending")
        self.regs[addr] = (self.regs[addr] & ~mask | data & mask) & self.field_mask(addr)
        if addr == ADDR_CTRL:
            if strb & 1 and data & CTRL_CLEAR:
                self.margins(self.time, self.arrivals + self.pending_times(self.record_arrives), "CLEAR")
                self.clear_times.append(self.time)
                self.drop_count = 0
                self.overflow = 0
                self.note("drop", 0)
                self.note("overflow", 0)
            if strb & 1 and data & CTRL_APPLY:
                self.apply_times.append(self.time)
                self.apply_pending = True
                self.note("pending", 1)
            self.follow_ctrl()
        return OKAY

    def follow_ctrl(self):
        if self.axi_in_reset or self.core_in_reset:
            return
        ctrl = self.regs[ADDR_CTRL]
        enable = bool(ctrl & CTRL_ENABLE)
        replay = enable and bool(ctrl & CTRL_REPLAY)
        if (enable, replay) != (self.enable, self.replay):
            self.set_mode(enable, replay)

    def staging(self):
        return {"code": code_from_words([self.regs[ADDR_CODE0 + 4 * i] for i in range(8)]),
                "length": self.regs[ADDR_DWELL] + 1,
                "threshold": self.regs[ADDR_THRESHOLD],
                "presence": self.regs[ADDR_PRESENCE_THRESHOLD]}

    # Mode changes
    def set_mode(self, enable, replay):
        was_enable, was_replay = self.enable, self.replay
        self.enable, self.replay = enable, replay
        self.writer_changes.append(self.time)
        if not enable:
            self.writer = "off"
            self.fill = None
            self.last_filled = None
            self.complete_pass("ENABLE cleared")
            self.break_dwell = True
        elif not was_enable:
            self.writer = "wait"
            self.break_dwell = True
            self.last_filled = None
        elif replay and not was_replay:
            if self.last_filled is None and self.writer == "fill":
                raise Ambiguous(f"{self.run.name}: REPLAY set at {self.time:.1f} ns while the first pair fills")
            if self.pass_ is not None:
                raise Ambiguous(f"{self.run.name}: REPLAY set at {self.time:.1f} ns during a pass")
            self.margins(self.time, self.pending_times(self.start_pass), "REPLAY set")
            self.writer = "off"
            self.fill = None
        elif was_replay and not replay:
            self.complete_pass("REPLAY cleared")
            self.break_dwell = True
            self.writer = "wait"
            self.fill = None
        if enable and replay:
            if self.last_filled is None:
                self.writer = "wait" if self.fill is None else self.writer
            elif self.pass_ is None:
                self.at(self.time + cycles(PREROLL_START_CYCLES), self.start_pass, self.last_filled, True)
        self.update_state()

    def update_state(self):
        if not self.enable:
            state = 0
        elif self.pass_ is not None:
            state = 3 if self.replay else 2
        else:
            state = 1
        self.note("state", state)
        if self.waiting_state == state:
            self.waiting_state = None
            self.at(self.time + cycles(STATE_POLL_CYCLES), self.step)

    # Resets
    def assert_reset(self, which):
        self.resets.append((which, self.time))
        if which == RESET_CORE:
            if not self.core_reset:
                self.core_reset = True
                self.enter_core_reset()
        elif which == RESET_ADC:
            self.epoch += 1
            if self.enable:
                self.writer_changes.append(self.time)
            if self.writer == "fill":
                self.writer = "wait"
                self.fill = None
            self.break_dwell = True
        else:
            if not self.axi_reset:
                self.margins(self.time, self.pending_times(self.start_pass), "AXI reset against a pass start")
                self.apply_pending = False
                self.note("pending", 0)
                self.axi_reset = True
                self.axi_in_reset = True
                self.regs = self.reset_registers()
                self.drop_count = 0
                self.overflow = 0
                self.note("drop", 0)
                self.note("overflow", 0)

    def release_reset(self, which):
        if which == RESET_CORE:
            self.core_reset = False
            self.at(self.time + cycles(RESET_END_CYCLES), self.leave_reset)
        elif which == RESET_AXI:
            self.axi_reset = False
            self.at(self.time + cycles(RESET_END_CYCLES), self.leave_reset)

    def enter_core_reset(self):
        self.margins(self.time, self.pending_times(self.record_arrives, self.symbol_ends_at, self.start_pass),
                     "core reset")
        self.core_in_reset = True
        if self.enable:
            self.writer_changes.append(self.time)
        self.pass_ = None
        self.pending_pair = None
        self.queue = []
        self.dwell = None
        self.last_check = None
        self.note("presence", 0)
        self.writer = "off"
        self.fill = None
        self.last_filled = None
        self.previous_pair = None
        self.take_staging = True
        self.break_dwell = True
        self.enable = False
        self.replay = False
        self.update_state()

    def leave_reset(self):
        if not self.axi_reset:
            self.axi_in_reset = False
        if self.core_in_reset and not self.core_reset and not self.axi_reset:
            self.core_in_reset = False
            if self.regs[ADDR_CTRL] & CTRL_ENABLE:
                self.writer_changes.append(self.time)
        self.follow_ctrl()

    # Writer
    def chip_arrives(self, edge, count, value, epoch):
        if epoch != self.epoch:
            return
        position = count % PAIR_CHIPS
        if position == 0 or (position == PAIR_CHIPS - 1 and self.writer == "fill"):
            self.margins(self.time, self.writer_changes, f"chip {count} of a pair")
        if self.core_in_reset or self.writer == "off":
            return
        if self.writer == "wait":
            if position != 0:
                return
            self.writer = "fill"
            self.fill = {"start": count, "x": [], "follows": None}
        self.fill["x"].append(value)
        if len(self.fill["x"]) < PAIR_CHIPS:
            return
        pair = Pair(np.array(self.fill["x"], dtype=np.int64), self.fill["start"], epoch, self.fill["follows"])
        self.last_filled = pair
        self.fill = {"start": (count + 1) & TIME_MASK, "x": [], "follows": pair}
        if self.replay:
            self.writer = "off"
            self.fill = None
        start = adc_time(self.run, edge) + cycles(PREROLL_START_CYCLES)
        if self.pass_ is None and not self.pending_times(self.start_pass):
            self.at(start, self.start_pass, pair, True)
        else:
            self.pending_pair = pair

    # Reader
    def start_pass(self, pair, preroll):
        if not self.enable or self.core_in_reset or self.pass_ is not None:
            return
        start = self.time
        apply = self.apply_pending or self.take_staging
        self.margins(start, self.apply_times, "APPLY against a pass start")
        if apply:
            self.active = self.staging()
            self.apply_pending = False
            self.take_staging = False
            self.note("pending", 0)
            preroll = True
        continues = (not self.break_dwell and not apply and self.previous_pair is not None
                     and (pair is self.previous_pair or pair.follows is self.previous_pair))
        if not continues:
            self.abandon()
        self.break_dwell = False
        self.previous_pair = pair
        origin = start + cycles(PREROLL_CYCLES if preroll else 0)
        self.pass_ = Pass(pair, start, origin, self.active)
        for symbol in range(2):
            self.at(self.pass_.symbol_end(symbol), self.symbol_ends_at, self.pass_, symbol)
        self.update_state()

    def complete_pass(self, what):
        # The pass in progress is searched to its end, and no replay pass follows it.
        self.margins(self.time, self.pending_times(self.start_pass), f"{what} against a pass start")
        if self.pass_ is not None:
            self.margin(self.time, self.pass_.symbol_end(1), f"{what} against the end of a pass")

    def symbol_ends_at(self, current, symbol):
        if self.pass_ is not current:
            return
        pair = current.pair
        x = pair.x[SYMBOL_CHIPS * symbol:SYMBOL_CHIPS * (symbol + 1)]
        if symbol == 1:
            result = self.presence_result(current)
            self.last_check = (result, id(current))
            self.note("presence", result)
        self.dwell_symbol(x, (pair.start + SYMBOL_CHIPS * symbol) & TIME_MASK, current, symbol)
        if symbol == 0:
            return
        self.pass_ = None
        if self.enable and self.replay and self.last_filled is not None:
            self.at(self.time + cycles(1), self.start_pass, self.last_filled, False)
        elif self.pending_pair is not None:
            pair, self.pending_pair = self.pending_pair, None
            self.at(self.time + cycles(1), self.start_pass, pair, True)
        self.update_state()

    def presence_result(self, current):
        x = current.pair.x
        return int(presence_sum(x[:SYMBOL_CHIPS], x[SYMBOL_CHIPS:]) > current.active["presence"])

    def abandon(self):
        if self.dwell is not None:
            self.notes.append(f"dwell from chip {self.dwell['time']} abandoned at {self.time:.1f} ns")
        self.dwell = None

    def dwell_symbol(self, x, time, current, symbol):
        active = current.active
        energy = coherent(x, active["code"]) ** 2
        if self.dwell is None:
            self.dwell = {"energy": energy, "count": 0, "length": active["length"], "threshold": active["threshold"],
                          "time": time, "symbols": set()}
        else:
            self.dwell["energy"] = self.dwell["energy"] + energy
        self.dwell["count"] += 1
        self.dwell["symbols"].add((id(current), symbol))
        if self.dwell["count"] < self.dwell["length"]:
            return
        dwell, self.dwell = self.dwell, None
        peak, phase, total = reduce_energies(dwell["energy"])
        hit = is_hit(peak, total, dwell["threshold"])
        presence, in_dwell = 0, 0
        if self.last_check is not None:
            presence = self.last_check[0]
            in_dwell = int({(self.last_check[1], 0), (self.last_check[1], 1)} <= dwell["symbols"])
        record = pack_record(hit, phase, presence, in_dwell, peak, dwell["time"])
        info = {"peak": peak, "phase": phase, "total": total, "hit": int(hit), "time": dwell["time"],
                "origin": self.time, "symbols": dwell["count"]}
        self.at(self.time + cycles(RECORD_CYCLES), self.record_arrives, record, info)

    # Result queue
    def record_arrives(self, record, info):
        if self.core_in_reset:
            return
        info["arrival"] = len(self.arrivals)
        self.arrivals.append(self.time)
        self.margins(self.time, self.ready_changes + self.clear_times, "record arrival")
        if self.ready_arrival is not None and info["arrival"] == self.ready_arrival:
            # The testbench raises det_ready at most three cycles ahead of this
            # arrival, while the queue still holds records, so a record leaves
            # in the arrival's cycle and this one is kept.
            self.ready_arrival = None
            self.ready_mode = READY_HIGH
            self.drain()
            self.ready_changes.append(self.time)
        if len(self.queue) < QUEUE_DEPTH:
            self.queue.append((record, info))
            self.drain()
            return
        self.drop_count = min(self.drop_count + 1, 0xFFFF)
        self.overflow = 1
        self.note("drop", self.drop_count)
        self.note("overflow", 1)
        self.notes.append(f"record {record:016x} dropped at {self.time:.1f} ns")

    def drain(self):
        if self.ready_mode == READY_LOW:
            return
        step = 1 if self.ready_mode == READY_HIGH else 8
        for i, (record, info) in enumerate(self.queue):
            self.taken.append((record, info, self.time + cycles(step * (i + 1))))
        self.queue = []
        self.wake_sequencer()

    # Sequencer
    def wake_sequencer(self):
        if self.waiting_records is not None and len(self.taken) >= self.waiting_records:
            when = self.taken[self.waiting_records - 1][2]
            self.waiting_records = None
            self.at(max(self.time, when), self.step)

    def axi_start(self):
        # The testbench's master waits while the AXI domain is in reset.
        start = self.time
        if self.axi_in_reset:
            releases = [when for when, _, action, args in self.events
                        if action == self.release_reset and args == (RESET_AXI,)]
            start = (min(releases) if releases else start) + cycles(RESET_END_CYCLES + 4)
        return start

    def step(self):
        commands = self.run.commands
        while self.program < len(commands):
            command = commands[self.program]
            self.program += 1
            op = command.op
            if op == OP_WAIT_ADC:
                when = adc_time(self.run, command.value)
                following = commands[self.program] if self.program < len(commands) else None
                if following is not None and following.op == OP_RESET and when <= self.time:
                    raise ValueError(f"{self.run.name}: wait for ADC edge {command.value} is already past")
                if when > self.time:
                    self.at(when, self.step)
                    return
            elif op == OP_WAIT_CORE:
                self.at(self.time + cycles(command.value), self.step)
                return
            elif op == OP_WAIT_RECORDS:
                if len(self.taken) < command.value:
                    self.waiting_records = command.value
                    return
                when = self.taken[command.value - 1][2]
                if when > self.time:
                    self.at(when, self.step)
                    return
            elif op in (OP_WRITE, OP_READ, OP_WRITE_READ):
                start = self.axi_start()
                done = start + cycles(max(WRITE_DONE_CYCLES, READ_DONE_CYCLES) + 4 * getattr(command, "gap", 0)
                                      + 2 * getattr(command, "rdelay", 0))
                if not command.abort:
                    if op in (OP_READ, OP_WRITE_READ):
                        self.at(start + cycles(READ_SAMPLE_CYCLES), self.axi_read, command)
                    if op in (OP_WRITE, OP_WRITE_READ):
                        self.at(start + cycles(WRITE_EFFECT_CYCLES), self.axi_write, command)
                if command.background:
                    self.background_done = max(self.background_done, done)
                else:
                    self.at(done, self.step)
                    return
            elif op == OP_RESET:
                begin = self.time + command.delay_ps / 1000
                if command.which == RESET_ADC:
                    # Placed in advance, since the chip count depends on it.
                    if not any(abs(begin - placed) < 1e-6 for placed, _ in self.adc_reset_times):
                        raise ValueError(f"{self.run.name}: ADC reset at {begin:.3f} ns was not placed in advance")
                else:
                    self.at(begin, self.assert_reset, command.which)
                    self.at(begin + command.length_ps / 1000, self.release_reset, command.which)
            elif op == OP_READY:
                self.ready_mode = command.mode
                self.ready_changes.append(self.time)
                self.drain()
            elif op == OP_READY_AT:
                if command.record >= len(self.taken) or self.ready_mode != READY_LOW or command.lead > 3:
                    raise ValueError(f"{self.run.name}: det_ready can be raised only for an arrival at a full queue")
                self.ready_arrival = self.taken[command.record][1]["arrival"] + command.count
            elif op == OP_CLEAR_SWEEP:
                # The testbench judges DROP_COUNT during the sweep itself. The last
                # clear comes after its drop, so the count and OVERFLOW end at 0.
                if command.record >= len(self.taken) or self.ready_mode != READY_LOW or command.steps > 16:
                    raise ValueError(f"{self.run.name}: a clear sweep needs drops at a full queue")
                self.regs[ADDR_CTRL] = command.ctrl & 0x7
                arrival = self.arrivals[self.taken[command.record][1]["arrival"]]
                last = arrival + cycles(SYMBOL_CHIPS * (command.count + command.steps - 1))
                self.at(last + cycles(SWEEP_READ_CYCLES), self.sweep_done)
                self.at(last + cycles(SWEEP_READ_CYCLES), self.step)
                return
            elif op == OP_JOIN:
                if self.background_done > self.time:
                    self.at(self.background_done, self.step)
                    return
            elif op == OP_WAIT_STATE:
                if self.history["state"][-1][1] == command.value:
                    self.at(self.time + cycles(READ_DONE_CYCLES), self.step)
                else:
                    self.waiting_state = command.value
                return
            elif op == OP_FIGURE:
                pass
            elif op == OP_END:
                self.finished = self.time
                return

    def sweep_done(self):
        self.drop_count = 0
        self.overflow = 0
        self.note("drop", 0)
        self.note("overflow", 0)

    def axi_write(self, command):
        self.writing = True
        resp = self.write_register(command.waddr, command.data, command.strb)
        self.writing = False
        if command.op == OP_WRITE_READ:
            if command.raddr in (ADDR_STATUS, ADDR_DROP_COUNT):
                command.expect_new = command.expect
            else:
                command.expect_new = self.read_value(command.raddr, self.time, command.mask)[1] & command.mask
        if command.wresp is None:
            command.wresp = resp
        elif command.wresp != resp:
            raise ValueError(f"{self.run.name}: write to {command.waddr:#x} expects response {command.wresp}, "
                             f"the contract gives {resp}")

    def axi_read(self, command):
        resp, value = self.read_value(command.raddr, self.time, command.mask)
        if command.rresp is None:
            command.rresp = resp
        elif command.rresp != resp:
            raise ValueError(f"{self.run.name}: read of {command.raddr:#x} expects response {command.rresp}")
        if command.expect is None:
            command.expect = value & command.mask
        elif (command.expect ^ value) & command.mask:
            raise ValueError(f"{self.run.name}: read of {command.raddr:#x} expects {command.expect:#x}, "
                             f"the contract gives {value:#x}")

    # Whole run
    def simulate(self):
        run = self.run
        self.counts = chip_counts(run)
        resolve_phases(run, self.counts)
        self.entries, self.checksum = expand_adc(run.segments, run.codes, run.seed)
        for edge, (valid, chip) in enumerate(self.entries):
            if valid and edge in self.counts:
                self.at(adc_time(run, edge) + cycles(FIFO_CYCLES), self.chip_arrives_at, edge, chip)
        self.adc_reset_times = adc_resets(run)
        for begin, _ in self.adc_reset_times:
            self.at(begin, self.assert_reset, RESET_ADC)
        self.at(0.0, self.step)
        stop = math.inf
        while self.events:
            self.time, _, action, args = heapq.heappop(self.events)
            if self.time > stop:
                break
            action(*args)
            if self.finished is not None and math.isinf(stop):
                stop = self.finished + cycles(run.commands[-1].quiet)
        if self.finished is None:
            raise ValueError(f"{run.name}: the commands never reach their end")
        for when in self.arrivals:
            self.margin(stop, when, "end of the quiet time")
        return [record for record, _, when in self.taken if when <= stop]

    def chip_arrives_at(self, edge, chip):
        epoch = sum(1 for begin, _ in self.adc_reset_times if begin < adc_time(self.run, edge))
        self.chip_arrives(edge, self.counts[edge], chip_sum(chip), epoch)
