#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gen_cases.py : testbench runs and their expected records
# ---------------------------------------------------------------------------

import argparse
import pathlib
import sys

import numpy as np

import acq_model as m
from acq_model import (ADDR_CODE0, ADDR_CTRL, ADDR_DROP_COUNT, ADDR_DWELL, ADDR_PRESENCE_THRESHOLD, ADDR_STATUS,
                       ADDR_THRESHOLD, CTRL_APPLY, CTRL_CLEAR, CTRL_ENABLE, CTRL_GATE_OPEN, CTRL_REPLAY, PAIR_CHIPS,
                       RESET_ADC, RESET_AXI, RESET_CORE, SYMBOL_CHIPS, Run)

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

# Layout of a case file, in 64-bit words
HEADER = 0x0000
CODES = 0x0010
SEGMENTS = 0x0040
COMMANDS = 0x0200
RECORDS = 0x1800
WORDS = 0x2000
MAGIC = 0x41435100

# Minimum reset lengths of the contract
CORE_RESET_PS = round(32 * m.CORE_PERIOD * 1000)
ADC_RESET_PS = round(16 * m.ADC_PERIOD * 1000)
AXI_RESET_PS = round(32 * m.CORE_PERIOD * 1000)

# Start of the chip stream
LEAD_EDGES = 200

# Idle ADC edges between the detection pairs and the margin dwells
MARGIN_GAP = 1400


# ---------------------------------------------------------------------------
# Codes
# ---------------------------------------------------------------------------

def ternary_code(seed, zeros=0.4):
    rng = np.random.default_rng(seed)
    raws = []
    for _ in range(m.CODE_LENGTH):
        raws.append(0 if rng.random() < zeros else int(rng.choice([1, 3])))
    return raws


def binary_code(seed):
    rng = np.random.default_rng(seed)
    return [int(rng.choice([1, 3])) for _ in range(m.CODE_LENGTH)]


def pair_edge(pair, chip=0):
    """Edge of a chip of a pair, for a stream of valid chips from LEAD_EDGES."""
    return LEAD_EDGES + pair * PAIR_CHIPS + chip


def fixed(value):
    """8.8 threshold."""
    return round(value * 256)


# ---------------------------------------------------------------------------
# Crafted symbols
# ---------------------------------------------------------------------------

def chip_of_sum(total):
    """A chip whose four samples add up to a chip sum."""
    base, extra = divmod(total, 4)
    return m.pack_chip([base + (1 if j < extra else 0) for j in range(4)])


def symbol_sums(raws, signal=None, chips=None):
    """Chip sums of a symbol: a clean code at (phase, amplitude) and isolated chips."""
    x = np.zeros(SYMBOL_CHIPS, dtype=np.int64)
    if signal is not None:
        phase, amplitude = signal
        for j, raw in enumerate(raws):
            x[(phase + 4 * j) % SYMBOL_CHIPS] = 4 * max(-32, min(31, m.code_value(raw) * amplitude))
    for position, total in (chips or {}).items():
        assert x[position] == 0, "an isolated chip must fall between the code's chips"
        x[position] = total
    return x


def add_symbol(run, signal=None, chips=None, slot=0):
    """ADC program of one symbol, which starts at a chip count that is a multiple of 508."""
    chips = chips or {}
    position = 0
    for chip in sorted(chips) + [SYMBOL_CHIPS]:
        if chip > position:
            if signal is None:
                run.fixed(chip - position, 0)
            else:
                run.signal(chip - position, slot=slot, phase=signal[0], amplitude=signal[1], noise=0)
        if chip < SYMBOL_CHIPS:
            run.fixed(1, chip_of_sum(chips[chip]))
        position = chip + 1


def edge_threshold(energy, limit=0xFFFF):
    """Largest threshold that still gives a hit, and the next one, which gives a miss."""
    peak, _, total = m.reduce_energies(energy)
    hit = -(-peak * (m.HYPOTHESES - 1) * 256 // (total - peak)) - 1
    return min(hit, limit), min(hit + 1, limit)


# Two-symbol dwells, one per pass: symbol 0, symbol 1, side of the threshold.
# Near ties put two code phases of different chip residues in the two
# symbols, and an isolated chip on the later phase's residue lifts it by the
# chip sum squared. Isolated chips give small exact energies, so a threshold
# one step from the test's edge flips on an error of 1 in the total. A weak
# code with isolated chips does the same for thresholds from 16 to 256. The
# last two keep their peak in lane 5 of a tile, and the energy of the first
# symbol has bit 18 set, so that bit is read back from the bank.
MARGIN_DWELLS = [
    (((205, 31), None), ((150, 31), {21: 22}), "hit"),
    (((229, 2), None), ((170, 2), {1: 22}), "hit"),
    (((27, 1), None), ((10, 1), {3: 11}), "hit"),
    (((393, 3), None), ((70, 3), None), "hit"),
    (((335, 5), None), ((100, 5), {7: 7}), "hit"),
    (((296, 4), None), ((267, 4), None), "hit"),
    ((None, {384: -1, 416: 1, 276: -1}), (None, {105: 1}), "hit"),
    ((None, {39: -1, 107: 1, 476: -1}), (None, {73: 2, 36: -1}), "miss"),
    ((None, {83: 1, 465: 1}), (None, {32: -14, 100: 12}), "hit"),
    ((None, {440: 1, 48: 1, 182: 1}), (None, {45: 22}), "miss"),
    ((None, {88: -8, 217: -7}), (None, {79: 40, 227: 22}), "hit"),
    ((None, {410: -29, 316: 23, 398: 17}), (None, {342: 1, 78: 1, 173: 1}), "miss"),
    ((None, {145: -96, 285: -106, 210: 24}), (None, {408: -16}), "hit"),
    ((None, {445: -105, 293: -41, 169: -105}), (None, {78: -8, 47: 9}), "miss"),
    (((373, 1), None), (None, {260: 124, 283: 54, 147: 122}), "hit"),
    (((269, 1), None), (None, {367: -117, 502: 105, 352: -106}), "miss"),
    (((230, 1), None), (None, {117: 118, 180: -94}), "hit"),
    (((507, 1), None), (None, {111: 63, 23: 111}), "miss"),
    (((70, 1), None), (None, {253: 97, 202: -39}), "hit"),
    (((303, 1), None), (None, {394: 87, 24: 1}), "miss"),
    (((39, 2), None), (None, {432: -49, 388: 92}), "hit"),
    (((333, 1), None), (None, {411: 71, 204: 10}), "miss"),
    (((241, 1), None), (None, {87: 40, 27: 79, 373: 37}), "miss"),
    (((398, 2), None), (None, {478: 7, 203: 88}), "miss"),
    (((109, 2), None), ((109, 1), None), "hit"),
    (((300, 2), None), ((300, 2), None), "hit"),
]

# Two-symbol dwells under a code of one nonzero chip, so that the energy of
# hypothesis h is the sum of its two chip sums squared. The first puts lane
# 1 of tile 5 within 199 of lane 0 at the same position, the second ties
# lanes 0 and 2 of tile 6, and the chips in other tiles bring each threshold
# edge into range.
SINGLE_CHIP_DWELLS = [
    ((None, {331: 100, 20: 70}), (None, {323: 99, 150: -70, 481: 70, 250: 70}), "hit"),
    ((None, {390: 100, 33: -80}), (None, {406: -100, 200: 80, 455: 80}), "miss"),
]


def single_chip_code():
    return [1] + [0] * (m.CODE_LENGTH - 1)


def margin_program(run, slot, dwells):
    """ADC program of the margin dwells, and the threshold of each."""
    raws = run.codes[slot]
    thresholds = []
    for first, second, side in dwells:
        energy = sum(m.coherent(symbol_sums(raws, *symbol), raws) ** 2 for symbol in (first, second))
        thresholds.append(edge_threshold(energy)[0 if side == "hit" else 1])
        add_symbol(run, *first, slot=slot)
        add_symbol(run, *second, slot=slot)
    return thresholds


# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

def edge_of(run, count, after=0):
    """ADC edge that offers a chip count, the first one at or after an edge."""
    for edge, value in sorted(m.chip_counts(run).items()):
        if edge >= after and value == count:
            return edge
    raise ValueError(f"{run.name}: no chip {count} after edge {after}")


def cut_program(run, edge):
    """End the ADC program at an edge, so that the run outlasts it."""
    total = 0
    for index, segment in enumerate(run.segments):
        if total + segment.length >= edge:
            segment.length = edge - total
            del run.segments[index + 1:]
            break
        total += segment.length
    run.adc_edges = edge
    run.gap(50)


def stop_replay(run, ctrl, records):
    """Clear ENABLE in replay without a dwell that could end in the pass it ends.

    The 256-symbol dwell is applied 100 cycles after a record that has just come, and ENABLE is
    cleared after that dwell's pass has started and away from its symbol ends.
    """
    run.wait_records(records)
    run.wait_core(100)
    run.write(ADDR_DWELL, 255)
    run.write(ADDR_CTRL, ctrl | CTRL_APPLY)
    run.wait_core(1180)
    run.write(ADDR_CTRL, 0)


def run_detect():
    run = Run("detect", seed=0x1D2E3F41, adc_phase_ps=1311, watchdog=95000)
    run.code(0, ternary_code(11))
    run.code(1, binary_code(121))
    run.code(2, single_chip_code())
    run.gap(LEAD_EDGES)
    for phase in (0, 63, 64, 447):
        run.signal(SYMBOL_CHIPS, phase=phase, amplitude=6, noise=4)
    run.signal(SYMBOL_CHIPS, phase=448, amplitude=5, noise=4, hole=7)
    run.signal(SYMBOL_CHIPS, phase=507, amplitude=5, noise=4, hole=7)
    run.noise(PAIR_CHIPS, noise=5)
    run.signal(SYMBOL_CHIPS, phase=200, amplitude=0, noise=0)
    run.full(SYMBOL_CHIPS)
    run.signal(PAIR_CHIPS, phase=300, amplitude=3, noise=0)
    run.gap(MARGIN_GAP)
    margins_start = run.adc_edges
    thresholds = margin_program(run, 1, MARGIN_DWELLS)
    thresholds += margin_program(run, 2, SINGLE_CHIP_DWELLS)
    run.gap(200)

    run.start()
    run.ready(m.READY_HIGH)
    run.configure(0, length=0, threshold=fixed(24.0))
    run.read(ADDR_THRESHOLD, fixed(24.0))
    run.write(ADDR_CTRL, CTRL_ENABLE)
    run.read(ADDR_STATUS, 1, mask=0x3)
    run.wait_records(1)
    run.wait_core(200)
    run.read(ADDR_STATUS, 2, mask=0x3)
    run.wait_records(12)
    run.wait_core(300)
    run.write(ADDR_CTRL, 0)
    run.read(ADDR_STATUS, 0, mask=0x3)

    # Margin dwells, each pass with its own threshold, written once the
    # previous pass has started
    run.write_code(1)
    run.write(ADDR_DWELL, 1)
    run.write(ADDR_THRESHOLD, thresholds[0])
    run.write(ADDR_CTRL, CTRL_ENABLE | CTRL_APPLY)
    for index, threshold in enumerate(thresholds[1:]):
        run.wait_adc(margins_start + (index + 1) * PAIR_CHIPS + 100)
        if index + 1 == len(MARGIN_DWELLS):
            run.write_code(2)
        run.write(ADDR_THRESHOLD, threshold)
        run.write(ADDR_CTRL, CTRL_ENABLE | CTRL_APPLY)
    run.wait_records(12 + len(thresholds))
    run.wait_core(300)
    run.write(ADDR_CTRL, 0)
    run.end()
    return run


def run_replay():
    run = Run("replay", seed=0x5EED0002, adc_phase_ps=1733, watchdog=170000)
    run.code(0, ternary_code(21))
    run.gap(LEAD_EDGES)
    run.signal(SYMBOL_CHIPS, phase=130, amplitude=4, noise=5)
    run.signal(SYMBOL_CHIPS, phase=131, amplitude=3, noise=5)
    run.gap(100)

    run.start()
    run.ready(m.READY_HIGH)
    run.configure(0, length=0)
    run.write(ADDR_CTRL, CTRL_ENABLE | CTRL_REPLAY)
    run.wait_records(2)
    run.wait_core(150)
    run.read(ADDR_STATUS, 3, mask=0x3)

    # DWELL = 1, then 2 from a pass start
    run.wait_records(5)
    run.wait_core(150)
    run.write(ADDR_DWELL, 1)
    run.write(ADDR_CTRL, CTRL_ENABLE | CTRL_REPLAY | CTRL_APPLY)
    run.read(ADDR_STATUS, 0x10, mask=0x10)

    # DWELL = 256
    run.wait_records(9)
    run.wait_core(150)
    run.write(ADDR_DWELL, 255)
    run.write(ADDR_CTRL, CTRL_ENABLE | CTRL_REPLAY | CTRL_APPLY)
    run.wait_records(11)
    run.wait_core(300)
    run.write(ADDR_CTRL, 0)
    run.end()
    return run


def run_backpressure():
    run = Run("backpressure", seed=0x5EED0003, adc_phase_ps=977, watchdog=60000)
    run.code(0, ternary_code(31))
    run.gap(LEAD_EDGES)
    run.signal(SYMBOL_CHIPS, phase=77, amplitude=4, noise=5)
    run.signal(SYMBOL_CHIPS, phase=78, amplitude=4, noise=5)
    run.gap(100)

    run.start()
    run.ready(m.READY_HIGH)
    run.configure(0, length=0)
    run.write(ADDR_CTRL, CTRL_ENABLE | CTRL_REPLAY)
    run.wait_records(2)
    run.wait_core(100)

    # Queue full: 4 kept, 3 dropped
    run.ready(m.READY_LOW)
    run.wait_core(2 * SYMBOL_CHIPS)
    run.read(ADDR_DROP_COUNT, 0)
    run.read(ADDR_STATUS, 0, mask=0x8)
    run.wait_core(5 * SYMBOL_CHIPS)
    run.read(ADDR_DROP_COUNT, 3)
    run.read(ADDR_STATUS, 0x8, mask=0x8)
    run.ready(m.READY_HIGH)
    run.wait_records(6)
    run.wait_core(100)
    run.read(ADDR_DROP_COUNT, 3)

    # Clear, then a ready that comes and goes
    run.write(ADDR_CTRL, CTRL_ENABLE | CTRL_REPLAY | CTRL_CLEAR)
    run.read(ADDR_CTRL, CTRL_ENABLE | CTRL_REPLAY)
    run.read(ADDR_DROP_COUNT, 0)
    run.read(ADDR_STATUS, 0, mask=0x8)
    run.ready(m.READY_RANDOM)
    run.wait_records(12)
    run.wait_core(100)

    # Full again: 4 kept, 1 dropped
    run.ready(m.READY_LOW)
    run.wait_core(5 * SYMBOL_CHIPS)
    run.read(ADDR_DROP_COUNT, 1)
    run.ready(m.READY_HIGH)
    run.wait_records(17)
    run.wait_core(150)

    # CTRL.CLEAR swept across nine drops at a full queue, one AXI cycle a step
    run.ready(m.READY_LOW)
    run.clear_sweep(CTRL_ENABLE | CTRL_REPLAY, 16, 5, 9, -7)
    run.ready(m.READY_HIGH)
    run.wait_records(22)
    run.wait_core(150)
    run.read(ADDR_DROP_COUNT, 0)
    run.read(ADDR_STATUS, 0, mask=0x8)

    # A full queue drops one record and then gives a record in the cycle that
    # the next one arrives
    run.ready(m.READY_LOW)
    run.ready_at(21, 6)
    run.wait_records(27)
    run.wait_core(150)
    run.read(ADDR_DROP_COUNT, 1)
    run.write(ADDR_CTRL, 0)
    run.wait_core(1200)

    # A core reset keeps the register file
    run.wait_core(100)
    run.reset(RESET_CORE, 0, CORE_RESET_PS)
    run.wait_core(60)
    run.read(ADDR_DROP_COUNT, 1)
    run.read(ADDR_STATUS, 0x8, mask=0x8)
    run.read(ADDR_DWELL, 0)
    run.end()
    return run


def run_config():
    run = Run("config", seed=0x5EED0004, adc_phase_ps=1555, watchdog=100000)
    code_a, code_b, code_c = ternary_code(41), ternary_code(42), binary_code(43)
    run.code(0, code_a)
    run.code(1, code_b)
    run.code(2, code_c)
    run.gap(LEAD_EDGES)
    run.signal(2 * PAIR_CHIPS, slot=0, phase=100, amplitude=5, noise=4)
    run.signal(5 * PAIR_CHIPS, slot=1, phase=350, amplitude=5, noise=4)
    run.gap(1000)
    run.signal(PAIR_CHIPS, slot=1, phase=20, amplitude=2, noise=5)
    run.gap(100)

    run.start()
    run.ready(m.READY_HIGH)
    run.configure(0, length=0, threshold=fixed(8.0))
    run.write(ADDR_CTRL, CTRL_ENABLE)

    # Half a code written: staging only, with every clock gate held open
    # across the next pass starts, which must not change a record
    words_b = m.code_words(code_b)
    run.wait_records(2)
    run.wait_core(200)
    run.write(ADDR_CTRL, CTRL_ENABLE | CTRL_GATE_OPEN)
    for i in range(4):
        run.write(ADDR_CODE0 + 4 * i, words_b[i])

    # Rest of the code, 3-symbol dwells, new thresholds, applied at the next pass
    run.wait_records(4)
    run.wait_core(100)
    for i in range(4, 8):
        run.write(ADDR_CODE0 + 4 * i, words_b[i])
    run.write(ADDR_DWELL, 2)
    run.write(ADDR_THRESHOLD, fixed(12.0))
    run.write(ADDR_PRESENCE_THRESHOLD, 0x100)
    run.write(ADDR_CTRL, CTRL_ENABLE | CTRL_APPLY)
    run.read(ADDR_STATUS, 0x10, mask=0x10)
    run.wait_records(5)
    run.wait_core(100)
    run.read(ADDR_STATUS, 0, mask=0x10)

    # APPLY between the passes of an open dwell abandons it
    run.wait_records(6)
    run.wait_core(2290 + 600)
    run.write(ADDR_DWELL, 0)
    run.write(ADDR_CTRL, CTRL_ENABLE | CTRL_APPLY)
    run.wait_records(8)
    run.wait_core(100)
    run.write(ADDR_CTRL, 0)

    # Replay: the threshold travels with its dwell
    run.write(ADDR_DWELL, 1)
    run.write(ADDR_THRESHOLD, fixed(4.0))
    run.write(ADDR_CTRL, CTRL_ENABLE | CTRL_REPLAY | CTRL_APPLY)
    run.wait_records(10)
    run.wait_core(150)
    run.write(ADDR_THRESHOLD, fixed(60.0))
    run.write(ADDR_CTRL, CTRL_ENABLE | CTRL_REPLAY | CTRL_APPLY)
    run.read(ADDR_STATUS, 0x13, mask=0x13)

    # New code in replay, switched in the preroll
    run.wait_records(13)
    run.wait_core(150)
    for i, word in enumerate(m.code_words(code_c)):
        run.write(ADDR_CODE0 + 4 * i, word)
    run.write(ADDR_THRESHOLD, fixed(4.0))
    run.write(ADDR_CTRL, CTRL_ENABLE | CTRL_REPLAY | CTRL_APPLY)
    stop_replay(run, CTRL_ENABLE | CTRL_REPLAY, 15)
    run.end()
    return run


def run_presence():
    run = Run("presence", seed=0x5EED0005, adc_phase_ps=1207, watchdog=60000)
    run.code(0, ternary_code(51))

    def repeated():
        run.noise(SYMBOL_CHIPS, noise=5)
        run.repeat(SYMBOL_CHIPS)

    def independent():
        run.noise(PAIR_CHIPS, noise=5)

    def opposite():
        run.signal(1, amplitude=0, noise=0)
        run.full(SYMBOL_CHIPS - 1)
        run.full(SYMBOL_CHIPS)

    run.gap(LEAD_EDGES)
    repeated()
    independent()
    opposite()
    run.signal(PAIR_CHIPS, phase=10, amplitude=4, noise=3)
    repeated()
    independent()
    opposite()
    repeated()
    repeated()
    repeated()
    opposite()
    run.gap(200)

    run.start()
    run.ready(m.READY_HIGH)
    run.configure(0, length=0)
    run.write(ADDR_CTRL, CTRL_ENABLE)
    run.wait_records(2)
    run.wait_core(100)
    run.read(ADDR_STATUS, 0x4, mask=0x4)
    run.wait_records(4)
    run.wait_core(100)
    run.read(ADDR_STATUS, 0x0, mask=0x4)

    # Odd dwell from the fourth pair on
    run.wait_records(6)
    run.wait_core(100)
    run.write(ADDR_DWELL, 2)
    run.write(ADDR_CTRL, CTRL_ENABLE | CTRL_APPLY)

    # Two-symbol dwells with a presence threshold above every sum
    run.wait_records(10)
    run.wait_core(100)
    run.write(ADDR_DWELL, 1)
    run.write(ADDR_PRESENCE_THRESHOLD, 0xFFFFFF)
    run.write(ADDR_CTRL, CTRL_ENABLE | CTRL_APPLY)
    run.wait_records(12)
    run.wait_core(100)
    run.read(ADDR_STATUS, 0x0, mask=0x4)
    run.write(ADDR_CTRL, 0)
    run.end()
    return run


def run_realtime():
    run = Run("realtime", seed=0x5EED0006, adc_phase_ps=1000, watchdog=80000)
    run.code(0, ternary_code(61))
    run.gap(LEAD_EDGES)
    run.signal(4 * PAIR_CHIPS, phase=222, amplitude=3, noise=5, hole=9)
    run.signal(12 * PAIR_CHIPS, phase=5, amplitude=3, noise=5)
    run.gap(200)

    run.start()
    run.ready(m.READY_HIGH)
    run.configure(0, length=1)
    run.write(ADDR_CTRL, CTRL_ENABLE)

    # Dwells of three symbols across passes
    run.wait_records(2)
    run.wait_core(100)
    run.write(ADDR_DWELL, 2)
    run.write(ADDR_CTRL, CTRL_ENABLE | CTRL_APPLY)

    # ENABLE cleared with a dwell open, set again in the middle of a pair
    run.wait_records(4)
    pair5_end = edge_of(run, 6 * PAIR_CHIPS - 1)
    run.wait_adc(pair5_end + 550)
    run.write(ADDR_CTRL, 0)
    run.wait_adc(edge_of(run, 6 * PAIR_CHIPS + 500))
    run.write(ADDR_CTRL, CTRL_ENABLE)

    # REPLAY set while idle continues the open dwell
    run.wait_records(5)
    pair8_end = edge_of(run, 9 * PAIR_CHIPS - 1)
    run.wait_adc(pair8_end + 550)
    run.write(ADDR_CTRL, CTRL_ENABLE | CTRL_REPLAY)

    # An ADC reset in replay: the pass completes and the next one starts a new dwell
    run.wait_adc(pair8_end + 1120)
    run.reset(RESET_ADC, 300, ADC_RESET_PS)

    # REPLAY cleared: the pass completes with a dwell that ends in it
    run.wait_records(7)
    run.wait_core(700)
    run.write(ADDR_CTRL, CTRL_ENABLE)
    run.wait_records(9)
    run.wait_core(100)
    run.write(ADDR_CTRL, 0)
    cut_program(run, edge_of(run, 4 * PAIR_CHIPS - 1, pair8_end + 1200) + 300)
    run.end()
    return run


def run_reset_each():
    run = Run("reset_each", seed=0x5EED0007, adc_phase_ps=1429, watchdog=70000)
    run.code(0, ternary_code(71))
    run.gap(LEAD_EDGES)
    run.signal(13 * PAIR_CHIPS, phase=250, amplitude=4, noise=4)
    run.gap(200)

    run.start()
    run.ready(m.READY_HIGH)
    run.configure(0, length=1, threshold=fixed(8.0))
    run.write(ADDR_CTRL, CTRL_ENABLE)

    # Core reset in the middle of a pass with an APPLY pending, AXI traffic through it
    pair1_end = edge_of(run, 2 * PAIR_CHIPS - 1)
    run.wait_adc(pair1_end + 250)
    run.write(ADDR_DWELL, 2)
    run.write(ADDR_CTRL, CTRL_ENABLE | CTRL_APPLY)
    run.wait_adc(pair1_end + 350)
    run.reset(RESET_CORE, 330, CORE_RESET_PS)
    run.read(ADDR_THRESHOLD, fixed(8.0), background=1)
    run.write(ADDR_CTRL, CTRL_ENABLE | CTRL_GATE_OPEN, background=1)
    run.join()
    run.wait_core(20)
    run.read(ADDR_CTRL, CTRL_ENABLE | CTRL_GATE_OPEN)
    run.read(ADDR_DWELL, 2)
    run.read(ADDR_STATUS, 0x10, mask=0x10)

    # ADC reset in the middle of a pass, chips offered through it: the pass
    # completes, and its open dwell is abandoned
    pair4_end = edge_of(run, 5 * PAIR_CHIPS - 1)
    run.wait_adc(pair4_end + 150)
    run.reset(RESET_ADC, 700, ADC_RESET_PS)
    run.wait_core(100)
    run.read(ADDR_STATUS, 0, mask=0x10)

    # AXI reset while the reader is idle, with a write and a read cut short
    # and a read offered through the release
    after = pair4_end + 200
    pair1_again = edge_of(run, 2 * PAIR_CHIPS - 1, after)
    run.wait_adc(pair1_again + 650)
    run.write(ADDR_THRESHOLD, fixed(100.0))
    run.write(ADDR_CTRL, CTRL_ENABLE | CTRL_APPLY)
    run.read(ADDR_STATUS, 0x10, mask=0x10)
    run.wait_adc(pair1_again + 700)
    run.write(ADDR_DWELL, 7, mode=m.MODE_ADDRESS_FIRST, gap=15, background=1, abort=1)
    run.read(ADDR_THRESHOLD, rdelay=15, background=1, abort=1)
    run.reset(RESET_AXI, 9000, AXI_RESET_PS)
    run.wait_core(16)
    run.read(ADDR_CTRL, 0, background=1)
    run.join()
    run.read(ADDR_THRESHOLD, m.THRESHOLD_RESET)
    run.read(ADDR_DWELL, 0)
    run.read(ADDR_CODE0, 0)
    run.read(ADDR_STATUS, 0, mask=0x13)

    # ENABLE again without APPLY: the active set was kept
    run.write(ADDR_CTRL, CTRL_ENABLE)
    run.wait_adc(edge_of(run, 7 * PAIR_CHIPS - 1, after) + 600)
    cut_program(run, edge_of(run, 7 * PAIR_CHIPS - 1, after) + 300)
    run.write(ADDR_CTRL, 0)
    run.end()
    return run


def run_reset_sweep():
    # Every flop and memory starts at 0 here, where a tile that never loads
    # hyp_active after reset has no active hypothesis. From all ones it
    # would search all 64 and pass unseen.
    run = Run("reset_sweep", seed=0x5EED0008, adc_phase_ps=1161, watchdog=90000,
              plusargs=["+verilator+rand+reset+0"])
    run.code(0, ternary_code(81))
    run.gap(LEAD_EDGES)
    run.signal(26 * PAIR_CHIPS, phase=400, amplitude=4, noise=4)
    run.gap(200)

    run.start()
    run.ready(m.READY_HIGH)
    run.configure(0, length=0)
    run.write(ADDR_CTRL, CTRL_ENABLE)

    # ADC reset swept across a FIFO transfer, each in the pass of the pair before
    last = edge_of(run, PAIR_CHIPS - 1)
    for step in range(10):
        edge = last + 100
        run.wait_adc(edge)
        run.reset(RESET_ADC, 200 + 400 * step, ADC_RESET_PS)
        last = edge_of(run, PAIR_CHIPS - 1, edge + 5)

    # Core reset swept the same way, each cutting the pair that fills
    pair = 1
    for step in range(6):
        edge = edge_of(run, (pair + 1) * PAIR_CHIPS - 60, last)
        run.wait_adc(edge)
        run.reset(RESET_CORE, 200 + 750 * step, CORE_RESET_PS)
        last = edge_of(run, (pair + 2) * PAIR_CHIPS - 1, edge)
        pair += 2
    run.wait_adc(last + 600)
    cut_program(run, last + 300)
    run.write(ADDR_CTRL, 0)
    run.end()
    return run


def run_reset_all():
    run = Run("reset_all", seed=0x5EED0009, adc_phase_ps=1289, watchdog=50000,
              plusargs=["+verilator+rand+reset+2", "+verilator+seed+7"])
    run.code(0, ternary_code(91))
    run.code(1, ternary_code(92))
    run.gap(LEAD_EDGES)
    run.signal(2 * PAIR_CHIPS + 600, slot=0, phase=255, amplitude=4, noise=4)
    run.signal(3 * PAIR_CHIPS, slot=1, phase=480, amplitude=4, noise=4)
    run.gap(200)

    # All three from a random start, each at its minimum length
    core_ns = CORE_RESET_PS / 1000
    run.start(core_ns=core_ns, adc_ns=ADC_RESET_PS / 1000, axi_ns=AXI_RESET_PS / 1000)
    run.ready(m.READY_HIGH)
    run.configure(0, length=0)
    run.write(ADDR_CTRL, CTRL_ENABLE)

    # All three together in the middle of a pass, a read offered through the release
    pair1_end = edge_of(run, 2 * PAIR_CHIPS - 1)
    run.wait_adc(pair1_end + 300)
    run.reset(RESET_CORE, 500, CORE_RESET_PS)
    run.reset(RESET_ADC, 500, ADC_RESET_PS)
    run.reset(RESET_AXI, 500, AXI_RESET_PS)
    run.wait_core(8)
    run.read(ADDR_THRESHOLD, m.THRESHOLD_RESET, background=1)
    run.join()
    run.read(ADDR_CTRL, 0)
    run.configure(1, length=1, threshold=fixed(10.0))
    run.write(ADDR_CTRL, CTRL_ENABLE)
    run.wait_records(5)
    run.wait_core(200)
    run.write(ADDR_CTRL, 0)
    run.end()
    return run


def run_axi():
    run = Run("axi", seed=0x5EED000A, adc_phase_ps=1501, watchdog=30000)
    reserved = ternary_code(101)
    for i in range(0, m.CODE_LENGTH, 5):
        if reserved[i] == 0:
            reserved[i] = 2
    run.code(0, reserved)
    run.gap(LEAD_EDGES + 800)
    run.signal(PAIR_CHIPS, phase=311, amplitude=4, noise=4)
    run.gap(200)

    run.start()
    run.ready(m.READY_HIGH)

    # Reset values and unnamed fields
    run.read(ADDR_CTRL, 0)
    run.read(ADDR_STATUS, 0)
    run.read(ADDR_DWELL, 0)
    run.read(ADDR_THRESHOLD, m.THRESHOLD_RESET)
    run.read(ADDR_PRESENCE_THRESHOLD, m.PRESENCE_THRESHOLD_RESET)
    run.read(ADDR_DROP_COUNT, 0)
    run.write(ADDR_DWELL, 0xFFFFFFFF)
    run.read(ADDR_DWELL, 0xFF)
    run.write(ADDR_THRESHOLD, 0xFFFFFFFF)
    run.read(ADDR_THRESHOLD, 0xFFFF)
    run.write(ADDR_PRESENCE_THRESHOLD, 0xFFFFFFFF)
    run.read(ADDR_PRESENCE_THRESHOLD, 0xFFFFFF)
    run.write(ADDR_CODE0 + 28, 0xFFFFFFFF)
    run.read(ADDR_CODE0 + 28, 0x3FFFFFFF)

    # Byte strobes
    run.write(ADDR_CODE0, 0x00000000)
    for lane in range(4):
        run.write(ADDR_CODE0, 0x11223344 * (lane + 1), strb=1 << lane)
    run.read(ADDR_CODE0)
    run.write(ADDR_PRESENCE_THRESHOLD, 0xA5A5A5A5, strb=0x6)
    run.read(ADDR_PRESENCE_THRESHOLD)
    run.write(ADDR_CODE0 + 4, 0xCAFEF00D, strb=0x0)
    run.read(ADDR_CODE0 + 4)

    # Unmapped and misaligned addresses, writes to RO registers
    for addr in (0x018, 0x03C, 0x060, 0x100, 0xFFC, 0x001, 0x002, 0x043, 0x00E):
        run.write(addr, 0xFFFFFFFF)
        run.read(addr)
    run.read(ADDR_CODE0)
    run.read(ADDR_DWELL)
    run.read(ADDR_THRESHOLD)
    run.write(ADDR_STATUS, 0xFFFFFFFF)
    run.write(ADDR_DROP_COUNT, 0xFFFFFFFF)
    run.read(ADDR_STATUS, 0)
    run.read(ADDR_DROP_COUNT, 0)

    # Address and data in either order
    run.write(ADDR_DWELL, 0x21, mode=m.MODE_ADDRESS_FIRST, gap=3)
    run.read(ADDR_DWELL, 0x21)
    run.write(ADDR_DWELL, 0x12, mode=m.MODE_DATA_FIRST, gap=5)
    run.read(ADDR_DWELL, 0x12, rdelay=4)

    # Write and read together, same and different addresses
    run.write_read(ADDR_THRESHOLD, 0x1234, ADDR_THRESHOLD)
    run.read(ADDR_THRESHOLD, 0x1234)
    run.write_read(ADDR_DWELL, 0x56, ADDR_THRESHOLD)
    run.write_read(ADDR_CODE0 + 8, 0x0BADCAFE, ADDR_CODE0 + 8)
    run.write_read(0x018, 0x1, ADDR_DWELL)

    # Reserved code values read back and act as 0
    run.write_code(0)
    for i, word in enumerate(m.code_words(reserved)):
        run.read(ADDR_CODE0 + 4 * i, word)
    run.write(ADDR_DWELL, 0)
    run.write(ADDR_THRESHOLD, fixed(8.0))
    run.write(ADDR_PRESENCE_THRESHOLD, m.PRESENCE_THRESHOLD_RESET)
    run.write(ADDR_CTRL, CTRL_APPLY)
    run.read(ADDR_STATUS, 0x10)
    run.read(ADDR_CTRL, 0)
    run.write(ADDR_CTRL, CTRL_ENABLE | CTRL_GATE_OPEN)
    run.read(ADDR_CTRL, CTRL_ENABLE | CTRL_GATE_OPEN)
    run.wait_records(2)
    run.wait_core(100)
    run.read(ADDR_STATUS, 0x1, mask=0x13)
    run.write(ADDR_CTRL, 0)
    run.end()
    return run


def run_virus():
    run = Run("virus", seed=0x5EED000B, adc_phase_ps=1117, watchdog=40000)
    run.code(0, binary_code(111))
    run.gap(LEAD_EDGES)
    run.full(PAIR_CHIPS)
    run.gap(100)

    run.start()
    run.ready(m.READY_HIGH)
    run.configure(0, length=0)
    run.write(ADDR_CTRL, CTRL_ENABLE | CTRL_GATE_OPEN)

    # Real-time pass of the full-scale pair: latency of both records
    last_edge = edge_of(run, PAIR_CHIPS - 1)
    run.latency(0, last_edge, SYMBOL_CHIPS - 1)
    run.latency(1, last_edge, PAIR_CHIPS - 1)
    run.wait_records(2)
    run.toggles(PAIR_CHIPS - 1)
    run.wait_core(200)

    # Replay, every gate open, for 20,000 cycles from the first replay pass.
    # The FIGUREs bound the power window.
    run.write(ADDR_CTRL, CTRL_ENABLE | CTRL_GATE_OPEN | CTRL_REPLAY)
    run.wait_state(3)
    run.figure("virus_start_ns")
    run.wait_core(20000)
    run.figure("virus_end_ns")
    run.rate(3, 40)
    run.end(quiet=250)
    return run


def run_axi_reset_fill():
    # An AXI reset asserted 8 ADC edges before the last chip of pair 1, with
    # ENABLE set. The core keeps ENABLE until the AXI domain has left reset,
    # so pair 1 still completes and is searched in full after ENABLE falls.
    run = Run("axi_reset_fill", seed=0x5EED0101, adc_phase_ps=1333, watchdog=40000)
    run.code(0, ternary_code(131))
    run.gap(LEAD_EDGES)
    run.signal(3 * PAIR_CHIPS, phase=123, amplitude=4, noise=4)
    run.gap(200)

    run.start()
    run.ready(m.READY_HIGH)
    run.configure(0, length=0)
    run.write(ADDR_CTRL, CTRL_ENABLE)
    run.wait_adc(edge_of(run, 2 * PAIR_CHIPS - 1) - 8)
    run.reset(RESET_AXI, 0, AXI_RESET_PS)
    run.wait_core(100)
    run.read(ADDR_CTRL, 0)
    run.wait_adc(run.adc_edges - 100)
    run.end()
    return run


RUNS = {
    "detect": run_detect,
    "replay": run_replay,
    "backpressure": run_backpressure,
    "config": run_config,
    "presence": run_presence,
    "realtime": run_realtime,
    "reset_each": run_reset_each,
    "reset_sweep": run_reset_sweep,
    "reset_all": run_reset_all,
    "axi": run_axi,
    "axi_reset_fill": run_axi_reset_fill,
    "virus": run_virus,
}

# Runs that the RTL fails, kept out of make test and listed as misses
MISSES = {}

# ---------------------------------------------------------------------------
# Case files
# ---------------------------------------------------------------------------

def case_words(run, engine, records):
    words = {}
    segment_words = [segment.word() for segment in run.segments]
    command_words = [word for command in run.commands for word in command.words()]
    assert len(segment_words) <= COMMANDS - SEGMENTS
    assert len(command_words) <= RECORDS - COMMANDS
    assert len(records) <= WORDS - RECORDS
    words[HEADER + 0] = (MAGIC << 32) | 1
    words[HEADER + 1] = (len(segment_words) << 32) | (len(command_words) << 16) | len(records)
    words[HEADER + 2] = (run.adc_phase_ps << 32) | run.seed
    words[HEADER + 3] = run.watchdog << 32
    words[HEADER + 4] = engine.checksum
    for slot in range(4):
        for i, word in enumerate(m.code_words(run.codes[slot])):
            words[CODES + 8 * slot + i] = word
    for i, word in enumerate(segment_words):
        words[SEGMENTS + i] = word
    for i, word in enumerate(command_words):
        words[COMMANDS + i] = word
    for i, record in enumerate(records):
        words[RECORDS + i] = record
    return words


def write_case(run, engine, records, folder):
    words = case_words(run, engine, records)
    lines = [f"// {run.name}: generated by model/gen_cases.py with model/acq_model.py, do not edit"]
    section = None
    for address in sorted(words):
        start = max(base for base in (HEADER, CODES, SEGMENTS, COMMANDS, RECORDS) if base <= address)
        if start != section or address - 1 not in words:
            lines.append(f"@{address:04x}")
            section = start
        lines.append(f"{words[address]:016x}")
    (folder / f"{run.name}.hex").write_text("\n".join(lines) + "\n")


def describe(run, engine, records):
    hits = sum(record >> 63 for record in records)
    end = engine.finished / m.CORE_PERIOD
    return f"{run.name:14s} {len(records):4d} records {hits:4d} hits  ends near cycle {end:8.0f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(CASES))
    parser.add_argument("--show", action="store_true")
    parser.add_argument("runs", nargs="*")
    args = parser.parse_args()
    folder = pathlib.Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    every = {**RUNS, **MISSES}
    names = args.runs or list(every)
    failed = 0
    for name in names:
        run = every[name]()
        engine = m.Engine(run)
        try:
            records = engine.simulate()
        except (m.Ambiguous, ValueError) as problem:
            print(f"{name}: {problem}")
            failed += 1
            records = None
        if records is not None:
            write_case(run, engine, records, folder)
            print(describe(run, engine, records))
        if args.show:
            for record, info, when in engine.taken:
                print(f"  {record:016x} {m.unpack_record(record)} at cycle {when / m.CORE_PERIOD:.0f}")
            for note in engine.notes:
                print("  note:", note)
    if not args.runs:
        for listing, runs in (("runs.txt", RUNS), ("misses.txt", MISSES)):
            lines = [" ".join([f"+test={name}"] + runs[name]().plusargs) + "\n" for name in runs]
            (folder / listing).write_text("".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
