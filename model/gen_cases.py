#!/usr/bin/env python3
import argparse
import copy
import sys
import tempfile
from pathlib import Path

import numpy as np

import pimc_model as pm

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

APB_GAP = 100
FREE_GAP = 120
FREE_EFFECT_RANGE = (18, 40)
SEARCH_HORIZON = 1500
GAP_SLOTS_PER_BAND = 200
TAIL = 300

FLAG_LOCKED = 1
FLAG_CYCLES = 2

ENABLE = pm.CTRL_ENABLE
ADAPT = pm.CTRL_ADAPT
RESTART = pm.CTRL_RESTART

WORKLOAD_SHIFT = 27
WORKLOAD_NCO = 0x1C71C71C
UNIT_WEIGHT = 1 << 20

TONE_SHIFT = 31
TONE_FLOOR = 1000

PAIRING_SHIFT = 24
CADENCE_LEAD = 4
PHASE_GAP = 16
PHASE_FORMED = 40
PHASE_STEADY = 40


def reg(name):
    return pm.ADDRESS_OF[name]


def round_up(value, step=10):
    return -(-value // step) * step


class Case:
    def __init__(self, name, locked, seed):
        self.name = name
        self.locked = locked
        self.rng = np.random.default_rng(seed)
        self.lines = []
        self.ops = []
        self.variants = []
        self.notes = []
        self.garbage = False

    # stimulus

    def grow(self, length):
        while len(self.lines) < length:
            self.lines.append([0, 0, 0, 0, 0, 0])

    def core_reset(self, first, length):
        self.grow(first + length + 1)
        for cycle in range(first, first + length):
            self.lines[cycle][0] = 1

    def apb_reset(self, first, length):
        self.grow(first + length + 1)
        for cycle in range(first, first + length):
            self.lines[cycle][1] = 1

    def tx(self, cycle, sample):
        self.grow(cycle + 1)
        self.lines[cycle][2] = 1
        self.lines[cycle][3] = pm.pack16(*sample)

    def rx(self, cycle, sample):
        self.grow(cycle + 1)
        self.lines[cycle][4] = 1
        self.lines[cycle][5] = pm.pack16(*sample)

    def quiet(self, first, last):
        for cycle in range(first, min(last, len(self.lines))):
            self.lines[cycle][2:6] = [0, 0, 0, 0]

    def stream(self, first, tx, rx, period=3, lead=1):
        cycles = []
        for n, received in enumerate(rx):
            cycle = first + period * n
            self.rx(cycle, received)
            if tx is not None and tx[n] is not None:
                self.tx(cycle - lead, tx[n])
            cycles.append(cycle)
        return cycles

    def stim(self):
        if self.garbage:
            state = 0x2545F491
            lines = []
            for line in self.lines:
                state = (state * 6364136223846793005 + 1442695040888963407) & ((1 << 64) - 1)
                tx_data = line[3] if line[2] else (state >> 32) & 0xFFFFFFFF
                rx_data = line[5] if line[4] else state & 0xFFFFFFFF
                lines.append((line[0], line[1], line[2], tx_data, line[4], rx_data))
            return lines
        return [tuple(line) for line in self.lines]

    # APB

    def op(self, kind, start, address, data=0, mask=0xFFFFFFFF, figure=0):
        if self.locked:
            start = round_up(start)
        op = pm.ApbOp(kind, start, address, data, mask, figure)
        self.ops.append(op)
        return op

    def sequence(self, start, items):
        gap = APB_GAP if self.locked else FREE_GAP
        cycle = round_up(start) if self.locked else start
        for item in items:
            self.op(*((item[0], cycle) + tuple(item[1:])))
            cycle += gap
        return cycle

    def model(self, trace=False, **variant):
        timing = dict(variant.get("timing", {}))
        return pm.PimcModel(locked=self.locked, timing=timing, trace=trace, apb_skew=variant.get("skew", 0))


def base_variants(case):
    if case.locked:
        return [{"skew": -1}, {"skew": 1}]
    low, high = FREE_EFFECT_RANGE
    points = (low, (2 * low + high) // 3, (low + 2 * high) // 3, high)
    return [{"skew": point - pm.APB_EFFECT_FREE} for point in points if point != pm.APB_EFFECT_FREE]


WINDOW_VARIANTS = [
    {"timing": {"WIN_DELAY": pm.WIN_DELAY + 2}},
    {"timing": {"WIN_DELAY": max(pm.WIN_DELAY - 2, 0)}},
    {"timing": {"WIN_HOLD": pm.WIN_HOLD + 2}},
    {"timing": {"WIN_HOLD": max(pm.WIN_HOLD - 2, 0)}},
]
RESET_VARIANTS = [
    {"timing": {"RESET_OUT_CUT": pm.RESET_OUT_CUT - 1}},
    {"timing": {"RESET_OUT_CUT": pm.RESET_OUT_CUT + 1}},
]


# signals

def quantize(values):
    values = np.asarray(values)
    i = np.clip(np.round(values.real), -32768, 32767).astype(np.int64)
    q = np.clip(np.round(values.imag), -32768, 32767).astype(np.int64)
    return [(int(a), int(b)) for a, b in zip(i, q)]


def ofdm(rng, count, rms, size=64, used=40):
    symbols = []
    carriers = np.r_[1:used // 2 + 1, size - used // 2:size]
    while len(symbols) < count:
        spectrum = np.zeros(size, complex)
        spectrum[carriers] = rng.choice([-1, 1], len(carriers)) + 1j * rng.choice([-1, 1], len(carriers))
        symbols.extend(np.fft.ifft(spectrum) * size / np.sqrt(2 * len(carriers)))
    return np.array(symbols[:count]) * rms


def tone(count, amplitude, band):
    angles = 2 * np.pi * band * np.arange(count) / pm.BANDS
    return quantize(amplitude * np.exp(1j * angles))


def pim_channel(rng):
    taps = (rng.normal(size=5) + 1j * rng.normal(size=5)) * np.array([1.0, 0.5, 0.3, 0.15, 0.08])
    return 0.45 * taps / np.sqrt(np.sum(np.abs(taps) ** 2))


# receive samples of the accepted strobes: PIM of their basis samples plus noise
def receive_from_basis(case, channel, noise_rms):
    stim = case.stim()
    result = case.model(trace=True).run(stim, copy.deepcopy(case.ops))
    for epoch in result.trace.epochs:
        basis = np.array([complex(*b) if b is not None else 0 for b in epoch.basis])
        if not len(basis):
            continue
        pim = np.convolve(basis, channel)[:len(basis)]
        noise = case.rng.normal(0, noise_rms, len(basis)) + 1j * case.rng.normal(0, noise_rms, len(basis))
        for cycle, sample in zip(epoch.strobe_cycles, quantize(pim + noise)):
            case.lines[cycle][5] = pm.pack16(*sample)
    return result


def workload_setup(case, start=10, extra=()):
    items = [
        (pm.KIND_WRITE, reg("basis_shift"), WORKLOAD_SHIFT),
        (pm.KIND_WRITE, reg("nco_freq"), WORKLOAD_NCO),
    ]
    items.extend(extra)
    return case.sequence(start, items)


def unit_weights(case, start):
    items = [(pm.KIND_WRITE, pm.window_address(0, 0, 0, 0), UNIT_WEIGHT)]
    for band in range(pm.BANDS):
        items.append((pm.KIND_WRITE, pm.window_address(band % 4, band // 4, 0, 1), 0))
    return case.sequence(start, items)


def counter_reads(case, start, kinds=(pm.KIND_READ,), counters=(0, 1, 2)):
    items = []
    for kind in kinds:
        for counter in counters:
            for s in range(pm.SLICES):
                figure = counter if kind == pm.KIND_FIGURE else 0
                mask = 0 if kind == pm.KIND_FIGURE else 0xFFFFFFFF
                items.append((kind, pm.counter_address(s, counter), 0, mask, figure))
    return case.sequence(start, items)


# placement of writes in the middle of activity

def clone(model):
    return copy.deepcopy(model, {id(model.stim): model.stim})


def apply_variant(model, variant):
    model.apb_skew = variant.get("skew", 0)
    for name, value in variant.get("timing", {}).items():
        setattr(model, name.lower(), value)


def outcome(model, ops, horizon):
    model.advance(horizon)
    results = [(op.pslverr, None if op.rdata is None else op.rdata & op.mask) for op in ops]
    return model.outputs_before(horizon), results, model.signature()


# first start at or after `first` whose operations give the same outcome under every variant
def place(case, model, first, build, variants, accept=None, prefilter=None, horizon=SEARCH_HORIZON, tries=40):
    step = 10 if case.locked else 1
    start = round_up(first) if case.locked else first
    for attempt in range(tries):
        candidate = start + step * attempt
        if prefilter is not None and not prefilter(model, candidate):
            continue
        ops = build(candidate)
        trial = clone(model)
        trial.add_ops(copy.deepcopy(ops))
        reference = outcome(trial, trial.ops[-len(ops):], candidate + horizon)
        if accept is not None and not accept(trial, candidate):
            continue
        stable = True
        for variant in variants:
            other = clone(model)
            apply_variant(other, variant)
            other.add_ops(copy.deepcopy(ops))
            if outcome(other, other.ops[-len(ops):], candidate + horizon) != reference:
                stable = False
                break
        if stable:
            for op in ops:
                case.ops.append(op)
            model.add_ops(ops)
            model.advance(candidate)
            return candidate
    raise RuntimeError(f"{case.name}: no robust start found after cycle {first}")


def checkpoint(case, before):
    model = case.model(trace=True)
    model.start(case.stim(), copy.deepcopy(case.ops))
    model.advance(before)
    return model


# cases

def case_workload():
    case = Case("workload", True, 1)
    case.core_reset(0, 5)
    case.apb_reset(0, 5)
    workload_setup(case, extra=[(pm.KIND_WRITE, reg("ctrl"), ENABLE | ADAPT)])
    count = 8000
    tx = quantize(ofdm(case.rng, count, 5000))
    cycles = case.stream(400, tx, [(0, 0)] * count)
    receive_from_basis(case, pim_channel(case.rng), 4.0)
    end = cycles[-1] + 600
    end = case.sequence(end, [(pm.KIND_READ, pm.ADDR_STATUS, 0, 0x11F)])
    end = counter_reads(case, end)
    end = counter_reads(case, end, kinds=(pm.KIND_FIGURE,), counters=(1, 2))
    case.grow(end + TAIL)
    case.variants = base_variants(case)
    return case


def case_bypass():
    case = Case("bypass", True, 2)
    case.garbage = True
    case.core_reset(0, 5)
    case.apb_reset(0, 5)
    case.sequence(10, [(pm.KIND_WRITE, reg("align_delay"), 200)])
    rng = case.rng
    count = 1500
    rx = [(int(a), int(b)) for a, b in rng.integers(-32768, 32768, size=(count, 2))]
    for n in range(0, count, 97):
        rx[n] = ((-32768, 32767), (32767, -32768), (-32768, -32768), (32767, 32767))[(n // 97) % 4]
    cycle = 200
    for n in range(count):
        case.rx(cycle, rx[n])
        case.tx(cycle - 1, (int(rng.integers(-20000, 20000)), int(rng.integers(-20000, 20000))))
        cycle += 3 if rng.random() < 0.8 else int(rng.integers(4, 9))
    model = checkpoint(case, 1500)
    start = place(case, model, 1600, lambda t: [pm.ApbOp(pm.KIND_WRITE, t, reg("align_delay"), 0)],
                  base_variants(case))
    model.advance(3000)
    start = place(case, model, max(3100, start + 400), lambda t: [pm.ApbOp(pm.KIND_WRITE, t, reg("align_delay"), 255)],
                  base_variants(case))
    end = case.sequence(cycle + 300, [(pm.KIND_READ, reg("align_delay"), 0)])
    case.grow(end + TAIL)
    case.variants = base_variants(case)
    return case


def case_frozen():
    case = Case("frozen", False, 3)
    case.core_reset(0, 5)
    case.apb_reset(0, 5)
    rng = case.rng
    weights = []
    for band in range(pm.BANDS):
        amplitude = rng.uniform(0.4, 1.0) * UNIT_WEIGHT
        angle = rng.uniform(0, 2 * np.pi)
        weights.append((band % 4, band // 4, 0, int(amplitude * np.cos(angle)), int(amplitude * np.sin(angle))))
    extremes = [(-(1 << 22), (1 << 22) - 1), ((1 << 22) - 1, -(1 << 22)), (-(1 << 22), -(1 << 22)), (12345, -54321)]
    for index, (w_i, w_q) in enumerate(extremes):
        weights.append((index, (index + 1) % 4, 1 + 2 * index, w_i, w_q))
    items = [(pm.KIND_WRITE, reg("basis_shift"), WORKLOAD_SHIFT), (pm.KIND_WRITE, reg("nco_freq"), WORKLOAD_NCO)]
    for s, band, tap, w_i, w_q in weights:
        items.append((pm.KIND_WRITE, pm.window_address(s, band, tap, 0), w_i & 0xFFFFFFFF))
        items.append((pm.KIND_WRITE, pm.window_address(s, band, tap, 1), w_q & 0xFFFFFFFF))
    for s, band, tap, _, _ in weights[::5] + weights[-2:]:
        items.append((pm.KIND_READ, pm.window_address(s, band, tap, 0), 0))
        items.append((pm.KIND_READ, pm.window_address(s, band, tap, 1), 0))
    items.append((pm.KIND_READ, pm.window_address(3, 3, 7, 0), 0))
    items.append((pm.KIND_WRITE, reg("ctrl"), ENABLE))
    start = case.sequence(10, items) + 100
    count = 1200
    tx = quantize(ofdm(rng, count, 5000))
    rx = quantize(rng.normal(0, 300, count) + 1j * rng.normal(0, 300, count))
    cycles = case.stream(start, tx, rx)
    end = case.sequence(cycles[-1] + 300, [(pm.KIND_READ, pm.ADDR_STATUS, 0, 0x11F)])
    case.grow(end + TAIL)
    case.variants = base_variants(case) + WINDOW_VARIANTS
    return case


# residue of a reset start that keeps every output off the cut boundary
def reset_phase(first_strobe, period=3):
    output = (first_strobe + pm.L_OUT) % period
    return (output - pm.RESET_OUT_CUT - 1) % period


def case_reset_core():
    case = Case("reset_core", False, 4)
    case.core_reset(0, 5)
    case.apb_reset(0, 5)
    channel = pim_channel(case.rng)
    workload_setup(case, extra=[(pm.KIND_WRITE, reg("ctrl"), ENABLE | ADAPT)])
    first = 400
    reset_at = 6000
    reset_at += (reset_phase(first) - reset_at) % 3
    reset_length = 20
    count = (reset_at + reset_length - first) // 3
    case.stream(first, quantize(ofdm(case.rng, count, 5000)), [(0, 0)] * count)
    case.core_reset(reset_at, reset_length)
    release = reset_at + reset_length
    case.quiet(release, release + 600)

    # the core reset clears the Q part that this read stages, and the WIN_Q read after it shows that
    staged = (2, 1, 3)
    case.sequence(reset_at - 1000, [(pm.KIND_READ, pm.window_address(*staged, 0), 0, 0)])
    restart = case.sequence(release, [
        (pm.KIND_WRITE, reg("ctrl"), ENABLE | ADAPT),
        (pm.KIND_WRITE, reg("basis_shift"), WORKLOAD_SHIFT),
        (pm.KIND_WRITE, reg("nco_freq"), WORKLOAD_NCO),
        (pm.KIND_READ, reg("ctrl"), 0),
        (pm.KIND_READ, reg("basis_shift"), 0),
        (pm.KIND_READ, pm.window_address(*staged, 1), 0),
    ])
    count = 1400
    cycles = case.stream(restart + 100, quantize(ofdm(case.rng, count, 5000)), [(0, 0)] * count)
    receive_from_basis(case, channel, 4.0)
    end = case.sequence(cycles[-1] + 600, [(pm.KIND_READ, pm.ADDR_STATUS, 0, 0x11F)])
    end = counter_reads(case, end, counters=(0,))
    case.grow(end + TAIL)
    case.variants = base_variants(case) + RESET_VARIANTS
    case.notes.append(f"core reset at {reset_at} for {reset_length} cycles, first access at {release}")
    return case


def case_reset_apb():
    case = Case("reset_apb", False, 5)
    case.core_reset(0, 5)
    case.apb_reset(0, 5)
    workload_setup(case, extra=[(pm.KIND_WRITE, reg("ctrl"), ENABLE | ADAPT)])
    count = 2200
    cycles = case.stream(400, quantize(ofdm(case.rng, count, 5000)), [(0, 0)] * count)
    case.sequence(2500, [(pm.KIND_READ, pm.ADDR_ID, 0)])
    reset_at, reset_length = 3000, 25
    case.apb_reset(reset_at, reset_length)
    release = reset_at + reset_length
    case.sequence(release, [
        (pm.KIND_READ, reg("ctrl"), 0),
        (pm.KIND_WRITE, reg("lambda_shift"), 7),
        (pm.KIND_READ, reg("lambda_shift"), 0),
        (pm.KIND_READ, pm.ADDR_ID, 0),
    ])
    receive_from_basis(case, pim_channel(case.rng), 4.0)
    end = case.sequence(cycles[-1] + 600, [(pm.KIND_READ, pm.ADDR_STATUS, 0, 0x11F)])
    end = counter_reads(case, end, counters=(0,))
    case.grow(end + TAIL)
    case.variants = base_variants(case)
    case.notes.append(f"APB reset at {reset_at} for {reset_length} cycles, first access at {release}")
    return case


def case_reset_overlap():
    case = Case("reset_overlap", False, 6)
    case.core_reset(0, 5)
    case.apb_reset(0, 5)
    rng = case.rng
    scenarios = []
    base = 400
    for index, (offset, periods) in enumerate([(-5, 1), (3, 2), (12, 3), (22, 4), (35, 5), (0, 1), (8, 2)]):
        scenarios.append(("ambiguous", base, offset, 10 * periods, 0x1234567 * (index + 3)))
        base += 700
    scenarios.append(("read_in_reset", base, -5, 50, 0))
    base += 700
    scenarios.append(("write_in_reset", base, -8, 56, 0x55))
    base += 700
    scenarios.append(("write_before_reset", base, 300, 30, 9))
    base += 900
    releases = []
    for kind, start, offset, length, data in scenarios:
        reset_at = start + offset
        case.core_reset(reset_at, length)
        release = reset_at + length
        releases.append((reset_at, release))
        if kind == "ambiguous":
            case.op(pm.KIND_WRITE_RESET, start, reg("nco_freq"), data)
            case.op(pm.KIND_READ, release + 150, reg("nco_freq"), 0, mask=0)
        elif kind == "read_in_reset":
            case.op(pm.KIND_READ, start, reg("basis_shift"), 0)
            case.op(pm.KIND_READ, release + 150, reg("basis_shift"), 0)
        elif kind == "write_in_reset":
            case.op(pm.KIND_WRITE, start, reg("upd_floor"), data)
            case.op(pm.KIND_READ, release + 150, reg("upd_floor"), 0)
        else:
            case.op(pm.KIND_WRITE, start, reg("basis_shift"), data)
            case.op(pm.KIND_READ, start + 150, reg("basis_shift"), 0)
            case.op(pm.KIND_READ, release + 150, reg("basis_shift"), 0)
    end = base
    cycle = 60
    blocked = [(reset_at - pm.L_OUT - 8, release + pm.C_READY + 4) for reset_at, release in releases]
    while cycle < end:
        if not any(low <= cycle <= high for low, high in blocked) and \
                not any(low <= cycle - 1 <= high for low, high in blocked):
            case.rx(cycle, (int(rng.integers(-32768, 32768)), int(rng.integers(-32768, 32768))))
            case.tx(cycle - 1, (int(rng.integers(-30000, 30000)), int(rng.integers(-30000, 30000))))
        cycle += 3
    case.ops.sort(key=lambda op: op.start)
    case.grow(end + TAIL)
    case.variants = base_variants(case) + RESET_VARIANTS
    case.notes.append(f"{len(scenarios)} core resets of 10 to 56 cycles against APB transfers")
    return case


# first cycle at or after `low` with the given residues modulo 10 and modulo 3 from `origin`
def cycle_at(low, tens, phase, origin):
    cycle = low
    while cycle % 10 != tens or (cycle - origin) % 3 != phase:
        cycle += 1
    return cycle


# A register write applies to a strobe whose stage samples it in or after the write's
# decision cycle. Starts are moved on by whole APB periods until no strobe samples within
# one cycle of the decision, so that the timing variants agree.
STAGE_OF = {"ctrl": pm.OUT_STAGE, "basis_shift": pm.SHIFT_STAGE, "nco_freq": pm.NCO_STAGE}


def stream_clear(items, start, first):
    placed = []
    cycle = round_up(start)
    for item in items:
        name = pm.REG_ADDRESS.get(item[1])
        if item[0] == pm.KIND_WRITE and name in STAGE_OF:
            while (cycle + 20 + pm.APB_EFFECT_LOCKED + 1 - first - STAGE_OF[name]) % 3:
                cycle += 10
        placed.append((item[0], cycle) + tuple(item[1:]))
        cycle += APB_GAP
    return placed, cycle


def case_reset_phase():
    case = Case("reset_phase", True, 13)
    case.core_reset(0, 5)
    case.apb_reset(0, 5)
    channel = pim_channel(case.rng)
    restore = [
        (pm.KIND_WRITE, reg("ctrl"), ENABLE | ADAPT),
        (pm.KIND_WRITE, reg("basis_shift"), WORKLOAD_SHIFT),
        (pm.KIND_WRITE, reg("nco_freq"), WORKLOAD_NCO),
    ]
    status = (pm.KIND_READ, pm.ADDR_STATUS, 0, 0x1F)
    workload_setup(case, extra=[restore[0]])
    first = 400
    base = first + 900
    spacing = 1300

    # The phase is the reset's first cycle less the strobe cycle, modulo 3, and every
    # output comes two cycles after a strobe in that count. The locked APB clock puts
    # each decision exactly 24 cycles after the transfer's start.
    for scenario in ("completed", "decided", "before", "pending"):
        for phase in range(3):
            if scenario == "completed":
                # decided before a long reset and acknowledged inside it, then an access at the release
                release = round_up(base)
                length = 50 + (release - 50 - first - phase) % 3
                reset_at = release - length
                write_at = round_up(reset_at - 36)
                case.op(pm.KIND_WRITE, write_at, reg("upd_floor"), 0x5000 + phase)
                follow = [restore[0], (pm.KIND_READ, reg("upd_floor"), 0)] + restore[1:]
                after = release
            elif scenario in ("decided", "before"):
                # decided in the reset's first cycle, or in the cycle before it
                early = scenario == "before"
                reset_at = cycle_at(base, 4 + early, phase, first)
                length = 1 + phase
                release = reset_at + length
                case.op(pm.KIND_WRITE_RESET, reset_at - 24 - early, reg("nco_freq"), 0x0BAD0000 + phase)
                follow = [(pm.KIND_READ, reg("nco_freq"), 0, 0)] + restore
                after = release + 100
            else:
                # access phase opened inside the reset
                reset_at = cycle_at(base, 5, phase, first)
                length = 10 + 2 * phase
                release = reset_at + length
                if phase == 1:
                    case.op(pm.KIND_WRITE, reset_at - 15, reg("p_init"), 0x11)
                    follow = [(pm.KIND_READ, reg("p_init"), 0)] + restore
                else:
                    case.op(pm.KIND_READ, reset_at - 15, reg("basis_shift"), 0)
                    follow = restore + [(pm.KIND_READ, reg("basis_shift"), 0)]
                after = release + 100
            case.core_reset(reset_at, length)
            placed, end = stream_clear(follow, after, first)
            for item in placed:
                case.op(*item)
            case.sequence(end + 200, [status])
            case.notes.append(f"{scenario}, phase {phase}: core reset at {reset_at} for {length} cycles")
            base += spacing

    count = (base - first) // 3
    cycles = case.stream(first, quantize(ofdm(case.rng, count, 5000)), [(0, 0)] * count)
    receive_from_basis(case, channel, 4.0)
    end = case.sequence(cycles[-1] + 600, [status])
    end = counter_reads(case, end, counters=(0,))
    case.ops.sort(key=lambda op: op.start)
    case.grow(end + TAIL)
    case.variants = base_variants(case)
    return case


def slot_of(model, cycle):
    offset = cycle - model.release - model.s0
    index = offset // model.slot_cycles
    return index, model.release + model.s0 + index * model.slot_cycles


def restart_effect(model, start):
    return start + 20 + model.apb_effect_locked + model.pulse_delay


def restart_window(low, high):
    def prefilter(model, start):
        effect = restart_effect(model, start)
        return low <= effect - slot_of(model, effect)[1] <= high
    return prefilter


def restart_accept(in_writes=False):
    def accept(model, start):
        effect = restart_effect(model, start)
        index, slot_start = slot_of(model, effect)
        updates = [o for c, s, b, o in model.trace.slots if c == slot_start and o == "update"]
        if not updates:
            return False
        if in_writes:
            writes = [c for c, s, b, t in model.trace.weight_writes if slot_start <= c < effect]
            if not writes or len(writes) >= 8 * len(updates):
                return False
        return True
    return accept


def case_restart():
    case = Case("restart", True, 7)
    case.core_reset(0, 5)
    case.apb_reset(0, 5)
    workload_setup(case, extra=[(pm.KIND_WRITE, reg("ctrl"), ENABLE | ADAPT)])
    first = 400
    pauses = [0, 7, 19, 31, 43, 13, 25, 37, 2, 29]
    cycle = first
    cycles = []
    for pause in pauses:
        cycle += pause
        count = 400
        samples = quantize(ofdm(case.rng, count, 5000))
        cycles.extend(case.stream(cycle, samples, [(0, 0)] * count))
        cycle = cycles[-1] + 3
    receive_from_basis(case, pim_channel(case.rng), 4.0)
    targets = [
        ("early in pi", 3, 20, False),
        ("between weight writes", pm.W_OFF + 1, pm.W_OFF + 8, True),
        ("during write-back", 66, pm.UPD_LAST_WRITE - 2, False),
        ("between weight writes", pm.W_OFF + 1, pm.W_OFF + 8, True),
        ("early in pi", 3, 20, False),
    ]
    variants = base_variants(case)
    at = 3000
    for label, low, high, in_writes in targets:
        model = checkpoint(case, at - 200)
        start = place(case, model, at, lambda t: [pm.ApbOp(pm.KIND_WRITE, t, reg("ctrl"), ENABLE | ADAPT | RESTART)],
                      variants, accept=restart_accept(in_writes), prefilter=restart_window(low, high), tries=400)
        effect = restart_effect(model, start)
        case.notes.append(f"restart {label}: write at {start}, slot cycle {effect - slot_of(model, effect)[1]}")
        at = start + 1200
    end = case.sequence(cycles[-1] + 600, [(pm.KIND_READ, pm.ADDR_STATUS, 0, 0x11F)])
    end = counter_reads(case, end, counters=(0,))
    case.grow(end + TAIL)
    case.variants = variants
    return case


def case_gap():
    case = Case("gap", True, 8)
    case.core_reset(0, 5)
    case.apb_reset(0, 5)
    workload_setup(case, extra=[(pm.KIND_WRITE, reg("upd_floor"), 1000),
                                (pm.KIND_WRITE, reg("ctrl"), ENABLE | ADAPT)])
    before = 2000
    gap = GAP_SLOTS_PER_BAND * pm.LOCAL_BANDS * pm.SLOT_CYCLES // 3
    after = 2000
    count = before + gap + after
    tx = quantize(ofdm(case.rng, count, 5000))
    for n in range(before, before + gap):
        tx[n] = None
    cycles = case.stream(400, tx, [(0, 0)] * count)
    epoch = receive_from_basis(case, pim_channel(case.rng), 4.0).trace.epochs[0]
    lead = {n: cycle - taken[1] for n, (cycle, taken) in enumerate(zip(epoch.strobe_cycles, epoch.tx_taken)) if taken}
    pairing = ({lead[n] for n in range(2, before)}, {lead[n] for n in range(before + gap + 2, count)})
    if pairing != ({4}, {4}):
        raise RuntimeError(f"gap: transmit to receive pairing {pairing} before and after the gap")
    end = case.sequence(cycles[-1] + 600, [(pm.KIND_READ, pm.ADDR_STATUS, 0, 0x11F)])
    end = counter_reads(case, end, counters=(0, 1))
    case.grow(end + TAIL)
    case.variants = base_variants(case)
    case.notes.append(f"transmit gap of {gap} strobes from cycle {cycles[before]} to {cycles[before + gap]}, "
                      f"each basis sample from the transmit sample of the previous strobe before and after it")
    return case


def case_errors():
    case = Case("errors", True, 9)
    case.garbage = True
    case.core_reset(0, 5)
    case.apb_reset(0, 5)
    weight = pm.window_address(2, 1, 3, 0)
    items = [
        (pm.KIND_READ, pm.ADDR_ID, 0),
        (pm.KIND_WRITE, pm.ADDR_ID, 0x12345678),
        (pm.KIND_WRITE, pm.counter_address(0, 0), 1),
        (pm.KIND_WRITE, pm.counter_address(2, 1), 1),
        (pm.KIND_WRITE, pm.counter_address(3, 2), 1),
        (pm.KIND_READ, 0x024, 0),
        (pm.KIND_WRITE, 0x03C, 7),
        (pm.KIND_READ, 0x04C, 0),
        (pm.KIND_READ, 0x080, 0),
        (pm.KIND_WRITE, 0x3FC, 7),
        (pm.KIND_READ, 0x800, 0),
        (pm.KIND_WRITE, 0xFFC, 7),
        (pm.KIND_READ, 0x001, 0),
        (pm.KIND_WRITE, 0x402, 7),
        (pm.KIND_READ, 0x046, 0),
        (pm.KIND_WRITE, 0x00E, 7),
        (pm.KIND_READ, reg("nco_freq"), 0),
        (pm.KIND_WRITE, reg("lambda_shift"), 2),
        (pm.KIND_READ, reg("lambda_shift"), 0),
        (pm.KIND_WRITE, reg("lambda_shift"), 0x3F),
        (pm.KIND_READ, reg("lambda_shift"), 0),
        (pm.KIND_WRITE, reg("lambda_shift"), 0x19),
        (pm.KIND_READ, reg("lambda_shift"), 0),
        (pm.KIND_WRITE, reg("p_init"), 0x1F0),
        (pm.KIND_READ, reg("p_init"), 0),
        (pm.KIND_WRITE, reg("basis_shift"), 0xFF),
        (pm.KIND_READ, reg("basis_shift"), 0),
        (pm.KIND_WRITE, reg("ctrl"), 0xFFFFFFF0 | ADAPT),
        (pm.KIND_READ, reg("ctrl"), 0),
        (pm.KIND_WRITE, weight + 4, 0x1234),
        (pm.KIND_READ, weight, 0),
        (pm.KIND_READ, weight + 4, 0),
        (pm.KIND_WRITE, reg("ctrl"), 0),
        (pm.KIND_WRITE, reg("lambda_shift"), 7),
        (pm.KIND_WRITE, reg("p_init"), 0xD8),
        (pm.KIND_WRITE, reg("basis_shift"), WORKLOAD_SHIFT),
        (pm.KIND_WRITE, reg("nco_freq"), WORKLOAD_NCO),
        (pm.KIND_READ, pm.ADDR_STATUS, 0),
    ]
    start = case.sequence(10, items)
    start = unit_weights(case, start)
    start = case.sequence(start, [(pm.KIND_WRITE, reg("ctrl"), ENABLE)]) + 100
    rng = case.rng
    count = 1800
    tx = quantize(ofdm(rng, count + 40, 6000))
    cycle = start
    events = {300: "rx_overrun", 700: "tx_overrun", 1100: "tx_underrun", 1400: "rx_overrun_late"}
    marks = {}
    tx_index = 0
    n = 0
    while n < count:
        event = events.get(n)
        case.rx(cycle, quantize([rng.normal(0, 200) + 1j * rng.normal(0, 200)])[0])
        if not (1100 <= n < 1110):
            case.tx(cycle - 1, tx[tx_index])
            tx_index += 1
        if event == "rx_overrun":
            case.rx(cycle + 1, (1, 1))
            case.rx(cycle + 2, (2, 2))
            marks[event] = cycle
        elif event == "rx_overrun_late":
            case.rx(cycle + 2, (3, 3))
            marks[event] = cycle
        elif event == "tx_overrun":
            for extra in range(1, 5):
                case.tx(cycle + extra, tx[tx_index])
                tx_index += 1
            marks[event] = cycle
        elif event == "tx_underrun":
            marks[event] = cycle
        cycle += 3 if event is None else 6
        n += 1
    status = (pm.KIND_READ, pm.ADDR_STATUS, 0)
    clear = (pm.KIND_WRITE, pm.ADDR_STATUS, 0x1F)
    for event in ("rx_overrun", "tx_overrun", "tx_underrun", "rx_overrun_late"):
        at = marks[event] + 240
        case.sequence(at, [status, clear, status])
    end = case.sequence(cycle + 400, [status, (pm.KIND_READ, weight, 0), (pm.KIND_READ, weight + 4, 0)])
    case.ops.sort(key=lambda op: op.start)
    case.grow(end + TAIL)
    case.variants = base_variants(case) + WINDOW_VARIANTS
    return case


def case_nco_peak():
    case = Case("nco_peak", True, 10)
    case.core_reset(0, 5)
    case.apb_reset(0, 5)
    start = case.sequence(10, [(pm.KIND_WRITE, reg("basis_shift"), 31), (pm.KIND_WRITE, reg("nco_freq"), 0x0C4A3E71)])
    start = unit_weights(case, start)
    start = case.sequence(start, [(pm.KIND_WRITE, reg("ctrl"), ENABLE)]) + 100
    rng = case.rng
    corners = [(32767, 32767), (-32768, -32768), (32767, -32768), (-32768, 32767), (0, -32768), (-32768, 0),
               (32767, 0), (0, 32767), (23170, 23170), (-23170, 23170), (32767, 32767), (32767, 32767)]
    count = 2100
    tx = []
    for n in range(count):
        if n % 3 == 0:
            tx.append(corners[(n // 3) % len(corners)])
        elif n % 3 == 1:
            tx.append((int(rng.integers(-32768, 32768)), int(rng.integers(-32768, 32768))))
        else:
            angle = rng.uniform(0, 2 * np.pi)
            tx.append(quantize([32767 * np.exp(1j * angle)])[0])
    rx = [(0, 0)] * count
    cycles = case.stream(start, tx, rx)
    model = checkpoint(case, cycles[500])
    changes = [(700, reg("basis_shift"), 30), (1000, reg("nco_freq"), 0x40000001), (1300, reg("basis_shift"), 12),
               (1600, reg("nco_freq"), 0xF3B5C18F), (1800, reg("basis_shift"), 0)]
    at = cycles[600]
    for n, address, value in changes:
        at = place(case, model, max(cycles[n], at + 300), lambda t: [pm.ApbOp(pm.KIND_WRITE, t, address, value)],
                   base_variants(case))
    end = case.sequence(cycles[-1] + 400, [(pm.KIND_READ, pm.ADDR_STATUS, 0, 0x11F)])
    case.grow(end + TAIL)
    case.variants = base_variants(case) + WINDOW_VARIANTS
    return case


# traffic offset that starts a filter pass of the updating band in the cycle of its first weight write
def write_collision_offset(first, release=5, period=3):
    for offset in range(48):
        passes = set()
        for m in range(16):
            last = first + offset + period * (16 * m + 15)
            passes.update((last + pm.L_PASS + 10 * q, q) for q in range(pm.LOCAL_BANDS))
        slots = [(release + pm.S0 + pm.SLOT_CYCLES * k, k % pm.LOCAL_BANDS) for k in range(4, 24)]
        if any((start + pm.W_OFF, band) in passes for start, band in slots):
            return offset
    raise RuntimeError("no traffic phase puts a filter pass on a first weight write")


def case_modes():
    case = Case("modes", True, 11)
    case.core_reset(0, 5)
    case.apb_reset(0, 5)
    target = (1, 2, 5)
    target_i, target_q = 0x0ABCDE, (-0x054321) & 0xFFFFFFFF
    workload_setup(case, extra=[
        (pm.KIND_WRITE, pm.window_address(*target, 0), target_i),
        (pm.KIND_WRITE, reg("ctrl"), ENABLE | ADAPT),
    ])
    count = 5200
    first = 400 + write_collision_offset(400)
    cycles = case.stream(first, quantize(ofdm(case.rng, count, 5000)), [(0, 0)] * count)
    receive_from_basis(case, pim_channel(case.rng), 4.0)
    variants = base_variants(case) + WINDOW_VARIANTS

    def adapt_off_prefilter(model, start):
        effect = start + 20 + model.apb_effect_locked + model.cfg_delay
        index, slot_start = slot_of(model, effect)
        return index % pm.LOCAL_BANDS == target[1] and 2 <= effect - slot_start <= 12

    def adapt_off_accept(model, start):
        effect = start + 20 + model.apb_effect_locked + model.cfg_delay
        index, slot_start = slot_of(model, effect)
        held = any(c > slot_start + model.upd_last_write and (s, b) == target[:2]
                   for c, s, b, t in model.trace.window_writes)
        updated = any(c == slot_start and s == target[0] and o == "update" for c, s, b, o in model.trace.slots)
        return held and updated

    # the held write lands a fixed distance after the band's pass, so the tap is chosen to keep the
    # landing clear of that tap's read in every timing variant; slices 1 and 0 each get one
    at = 2800
    for held_slice, held_band in ((1, 2), (0, 1)):
        target = (held_slice, held_band, 5)
        model = checkpoint(case, at)
        for tap in (5, 6, 7, 0, 1, 2, 3, 4):
            target = target[:2] + (tap,)
            try:
                at = place(case, model, at + 200, lambda t: [
                    pm.ApbOp(pm.KIND_WRITE, t, reg("ctrl"), ENABLE),
                    pm.ApbOp(pm.KIND_WRITE, t + 70, pm.window_address(*target, 1), target_q)],
                    variants, accept=adapt_off_accept, prefilter=adapt_off_prefilter, tries=100)
                break
            except RuntimeError:
                continue
        else:
            raise RuntimeError("modes: no tap keeps the held window write robust")
        case.notes.append(f"ADAPT cleared at {at} inside an update of slice {target[0]} band {target[1]}, "
                          f"window write of tap {target[2]} at {at + 70}")
        at = case.sequence(at + 400, [(pm.KIND_READ, pm.window_address(*target, 0), 0),
                                      (pm.KIND_READ, pm.window_address(*target, 1), 0)])
        model = checkpoint(case, at - 100)
        at = place(case, model, at + 200, lambda t: [pm.ApbOp(pm.KIND_WRITE, t, reg("ctrl"), ENABLE | ADAPT)], variants)

    model = checkpoint(case, at + 800)
    at = place(case, model, at + 1000, lambda t: [pm.ApbOp(pm.KIND_WRITE, t, reg("align_delay"), 101)], variants)
    at = place(case, model, at + 500, lambda t: [pm.ApbOp(pm.KIND_WRITE, t, reg("ctrl"), ADAPT)], variants)
    at = place(case, model, at + 700, lambda t: [pm.ApbOp(pm.KIND_WRITE, t, reg("align_delay"), 128)], variants)
    at = place(case, model, at + 500, lambda t: [pm.ApbOp(pm.KIND_WRITE, t, reg("ctrl"), ENABLE | ADAPT)], variants)

    at = place(case, model, at + 800, lambda t: [pm.ApbOp(pm.KIND_WRITE, t, reg("ctrl"), ENABLE)], variants)
    at = place(case, model, at + 300, lambda t: [pm.ApbOp(pm.KIND_WRITE, t, reg("ctrl"), ENABLE | RESTART)],
               variants)
    case.notes.append(f"restart with ADAPT 0 at {at}")
    writes = [((2, 0, 0), 0x0F0000, 0x3F0000), ((2, 0, 1), (1 << 22) - 1, -(1 << 22)), ((0, 3, 0), -0x100000, 0x010000)]
    for address, w_i, w_q in writes:
        at = place(case, model, at + APB_GAP, lambda t: [
            pm.ApbOp(pm.KIND_WRITE, t, pm.window_address(*address, 0), w_i & 0xFFFFFFFF),
            pm.ApbOp(pm.KIND_WRITE, t + APB_GAP, pm.window_address(*address, 1), w_q & 0xFFFFFFFF)], variants)
        at += APB_GAP
    reads = [(pm.KIND_READ, pm.window_address(*address, part), 0) for address, _, _ in writes for part in (0, 1)]
    reads.append((pm.KIND_READ, pm.window_address(2, 0, 2, 0), 0))
    at = case.sequence(at + APB_GAP, reads)
    model = checkpoint(case, at - 100)
    at = place(case, model, at, lambda t: [pm.ApbOp(pm.KIND_WRITE, t, reg("ctrl"), ENABLE | ADAPT)], variants)
    if at + 2000 > cycles[-1]:
        raise RuntimeError("modes: stream too short for the scheduled mode changes")
    end = case.sequence(cycles[-1] + 600, [(pm.KIND_READ, pm.ADDR_STATUS, 0, 0x1F)])
    end = counter_reads(case, end, counters=(0,))
    case.grow(end + TAIL)
    case.variants = variants
    trace = case.model(trace=True).run(case.stim(), copy.deepcopy(case.ops)).trace
    starts = {c for c, s, b, o in trace.slots if o == "update"}
    moved = sorted(c - 1 - pm.W_OFF for c, s, b, t in trace.weight_writes if t == 0 and c - 1 - pm.W_OFF in starts)
    if not moved:
        raise RuntimeError("modes: no first weight write was moved by a filter pass")
    case.notes.append(f"{len(moved)} updates with the first weight write moved to cycle {pm.W_OFF + 1} by a filter pass")
    return case


# traffic offset of six-cycle strobes that starts every pass of local band 1 five cycles into the
# last T_CAP cycles of a slot, so that the pass of band 0 ten cycles earlier comes before them
def late_pass_offset(first, release=5, period=6):
    for offset in range(pm.SLOT_CYCLES):
        start = first + offset + period * 15 + pm.L_PASS + 10
        if (start - release - pm.S0) % pm.SLOT_CYCLES == pm.SLOT_CYCLES - pm.T_CAP + 5:
            return offset
    raise RuntimeError("no traffic phase puts a pass of band 1 at the end of a slot")


def case_tone():
    case = Case("tone", True, 12)
    case.core_reset(0, 5)
    case.apb_reset(0, 5)
    start = case.sequence(10, [
        (pm.KIND_WRITE, reg("basis_shift"), TONE_SHIFT),
        (pm.KIND_WRITE, reg("upd_floor"), TONE_FLOOR),
        (pm.KIND_WRITE, reg("ctrl"), ENABLE | ADAPT),
    ])

    # A tone at the centre of band 4 leaves every other band of slice 0 under the floor, so
    # REFRESH_CYCLES_MAX of slice 0 is that of its local band 1 alone. Blocks 96 cycles apart
    # keep each pass at one slot phase, and band 1 is captured for the slot after next.
    first = start + 100
    first += late_pass_offset(first)
    count = 500
    cycles = case.stream(first, tone(count, 10000, 4), [(0, 0)] * count, period=6)
    end = case.sequence(cycles[-1] + 600, [(pm.KIND_READ, pm.counter_address(0, counter), 0) for counter in range(3)])

    # band 7 at a level whose largest regressor part has its highest bit at 12
    count = 1200
    cycles = case.stream(end + 100, tone(count, 4900, 7), [(0, 0)] * count)
    receive_from_basis(case, pim_channel(case.rng), 4.0)
    end = case.sequence(cycles[-1] + 600, [(pm.KIND_READ, pm.ADDR_STATUS, 0, 0x11F)])
    end = counter_reads(case, end, counters=(0,))
    case.grow(end + TAIL)
    case.variants = base_variants(case)
    return case


def case_pairing():
    case = Case("pairing", True, 14)
    case.core_reset(0, 5)
    case.apb_reset(0, 5)
    start = case.sequence(10, [(pm.KIND_WRITE, reg("basis_shift"), PAIRING_SHIFT)])
    start = unit_weights(case, start)
    start = case.sequence(start, [(pm.KIND_WRITE, reg("ctrl"), ENABLE)]) + 100

    # one disturbance of the transmit buffer every `spacing` strobes
    steady, spacing = 400, 500
    count = steady + 3 * spacing
    tx = quantize(ofdm(case.rng, count + 1, 4000))
    extra = tx.pop()
    marks = {"missing transmit sample": steady, "extra transmit sample": steady + spacing,
             "extra receive strobe": steady + 2 * spacing}
    tx[marks["missing transmit sample"]] = None
    cycles = case.stream(start, tx, [(0, 0)] * count)
    case.tx(cycles[marks["extra transmit sample"]] + 1, extra)
    case.rx(cycles[marks["extra receive strobe"]] + 1, (0, 0))

    status = (pm.KIND_READ, pm.ADDR_STATUS, 0, 0x1F)
    clear = (pm.KIND_WRITE, pm.ADDR_STATUS, 0x1F)
    for n in marks.values():
        case.sequence(cycles[n] + 300, [status, clear])
    end = case.sequence(cycles[-1] + 300, [status])
    case.grow(end + TAIL)

    # every accepted strobe takes the previous strobe's transmit sample, except the first
    # and the three from each disturbance on
    result = case.model(trace=True).run(case.stim(), copy.deepcopy(case.ops))
    epoch = result.trace.epochs[0]
    lead = [cycle - taken[1] if taken else None for cycle, taken in zip(epoch.strobe_cycles, epoch.tx_taken)]
    settling = {0} | {n + step for n in marks.values() for step in (0, 1, 2)}
    wrong = [n for n in range(count) if n not in settling and lead[n] != 4]
    if len(lead) != count or wrong:
        raise RuntimeError(f"pairing: {len(lead)} strobes accepted, transmit pairing off at strobes {wrong[:8]}")

    # STATUS read after each disturbance and at the end
    flags = {"missing transmit sample": pm.STATUS_TX_UNDERRUN, "extra transmit sample": 0,
             "extra receive strobe": pm.STATUS_RX_OVERRUN | pm.STATUS_TX_UNDERRUN}
    reads = [op.rdata & op.mask for op in result.ops if op.kind == pm.KIND_READ and op.address == pm.ADDR_STATUS]
    if reads != [flags[label] for label in marks] + [0]:
        raise RuntimeError(f"pairing: STATUS reads {[hex(value) for value in reads]}")
    for label, n in marks.items():
        case.notes.append(f"{label} at strobe {n} (cycle {cycles[n]}), pairing back from strobe {n + 3}, "
                          f"STATUS {flags[label]:#x}")
    case.variants = base_variants(case)
    return case


def strobe_cadence(first, count, cycles, strobes, phase=0):
    return [first + (cycles * n + phase) // strobes for n in range(count)]


def case_cadence():
    case = Case("cadence", True, 15)
    case.core_reset(0, 5)
    case.apb_reset(0, 5)
    start = case.sequence(10, [(pm.KIND_WRITE, reg("basis_shift"), PAIRING_SHIFT)])
    start = unit_weights(case, start)
    start = case.sequence(start, [(pm.KIND_WRITE, reg("ctrl"), ENABLE)]) + 100

    # 952.32 MHz core clock against 245.76 Msps, so 31 cycles for every 8 strobes
    count = 512
    tx = quantize(ofdm(case.rng, count, 4000))
    cycles = strobe_cadence(start, count, 31, 8)
    for cycle, sample in zip(cycles, tx):
        case.rx(cycle, (0, 0))
        case.tx(cycle - CADENCE_LEAD, sample)

    status = (pm.KIND_READ, pm.ADDR_STATUS, 0, 0x1F)
    for n in range(128, count, 128):
        case.sequence(cycles[n], [status])
    end = case.sequence(cycles[-1] + 300, [status])
    case.grow(end + TAIL)

    # from strobe 8 on, every strobe takes the previous strobe's transmit sample
    result = case.model(trace=True).run(case.stim(), copy.deepcopy(case.ops))
    epoch = result.trace.epochs[0]
    if epoch.strobe_cycles != cycles:
        raise RuntimeError(f"cadence: {len(epoch.strobe_cycles)} of {count} strobes accepted")
    wrong = [n for n in range(8, count) if epoch.tx_taken[n] != (tx[n - 1], cycles[n - 1] - CADENCE_LEAD)]
    if wrong:
        raise RuntimeError(f"cadence: transmit pairing off at strobes {wrong[:8]}")
    reads = [op.rdata & op.mask for op in result.ops if op.kind == pm.KIND_READ and op.address == pm.ADDR_STATUS]
    if reads != [0] * (count // 128):
        raise RuntimeError(f"cadence: STATUS reads {[hex(value) for value in reads]}")
    case.notes.append(f"{count} strobes from cycle {cycles[0]} to {cycles[-1]}, transmit samples {CADENCE_LEAD} cycles "
                      f"ahead, each basis sample from the previous strobe's transmit sample, STATUS 0 in "
                      f"{len(reads)} reads")
    case.variants = base_variants(case)
    return case


# offset d of the pairing of b[n] with x[n - d], from the leads of eight samples in a row
def cadence_offset(leads):
    def fixed(lead):
        return 2 if lead <= 0 else 1 if lead <= 4 else 0

    values = sorted(set(leads))
    if values[0] < -3 or values[-1] > 8 or values[-1] - values[0] > 1:
        raise RuntimeError(f"no pairing is given for leads {values}")
    if fixed(values[0]) == fixed(values[-1]):
        return fixed(values[0])
    low = leads.count(values[0])
    if values == [0, 1]:
        return 1 if low == 1 else 2
    return 1 if low >= 3 else 0


def buffer_state(model):
    return (len(model.fifo), model.primed, model.tx_formed, model.tx_clean, model.tx_guard,
            tuple(model.tx_above), tuple(model.tx_below))


def case_tx_phase():
    case = Case("tx_phase", True, 16)
    case.core_reset(0, 5)
    case.apb_reset(0, 5)
    start = case.sequence(10, [(pm.KIND_WRITE, reg("basis_shift"), PAIRING_SHIFT)])
    start = unit_weights(case, start)
    start = case.sequence(start, [(pm.KIND_WRITE, reg("ctrl"), ENABLE)]) + 100

    # Transmit samples at 31 cycles per 8 with x[k] at the strobe cadence shifted by phase/8 of a
    # cycle, so the lead is `lead` at 8 - phase samples in eight and lead - 1 at the others.
    # Each combination starts after PHASE_GAP strobes without transmit samples, which drain the
    # buffer and bring it back to its reset state, so a core reset and the weights' writes are
    # not needed between combinations. Two samples beyond the judged strobes keep the end steady.
    combinations = [(phase, lead) for phase in range(8) for lead in range(-3 + (phase > 0), 9)]
    samples = PHASE_FORMED + PHASE_STEADY + 2
    length = PHASE_GAP + samples
    count = len(combinations) * length + PHASE_GAP
    cycles = strobe_cadence(start, count, 31, 8)
    tx = quantize(ofdm(case.rng, count, 4000))
    arrivals = {}
    for index, (phase, lead) in enumerate(combinations):
        first = index * length + PHASE_GAP
        for k in range(first, first + samples):
            arrivals[k] = start + (31 * k + phase) // 8 - lead
            case.tx(arrivals[k], tx[k])
    for cycle in cycles:
        case.rx(cycle, (0, 0))

    # STATUS is cleared once the pairing has formed, since the drain before it underruns
    status = (pm.KIND_READ, pm.ADDR_STATUS, 0, 0x1F)
    clear = (pm.KIND_WRITE, pm.ADDR_STATUS, 0x1F)
    for index in range(len(combinations)):
        case.sequence(cycles[index * length + PHASE_GAP + PHASE_FORMED], [clear, status])
    case.grow(cycles[-1] + pm.L_OUT + TAIL)

    # buffer state at each combination's first transmit sample
    model = case.model(trace=True)
    model.start(case.stim(), copy.deepcopy(case.ops))
    reset_state = buffer_state(model)
    for index, (phase, lead) in enumerate(combinations):
        model.advance(arrivals[index * length + PHASE_GAP])
        if buffer_state(model) != reset_state:
            raise RuntimeError(f"tx_phase: phase {phase}, lead {lead}: buffer state {buffer_state(model)} "
                               f"at the first transmit sample")
    result = model.finish()

    epoch = result.trace.epochs[0]
    if epoch.strobe_cycles != cycles:
        raise RuntimeError(f"tx_phase: {len(epoch.strobe_cycles)} of {count} strobes accepted")
    offsets = {}
    for index, (phase, lead) in enumerate(combinations):
        first = index * length + PHASE_GAP
        offset = cadence_offset([cycles[k] - arrivals[k] for k in range(first, first + 8)])
        offsets[offset] = offsets.get(offset, 0) + 1
        steady = range(first + PHASE_FORMED, first + PHASE_FORMED + PHASE_STEADY)
        wrong = [n for n in steady if epoch.tx_taken[n] != (tx[n - offset], arrivals[n - offset])]
        if wrong:
            raise RuntimeError(f"tx_phase: phase {phase}, lead {lead}: pairing x[n - {offset}] off at "
                               f"strobes {wrong[:8]}")
    reads = [op.rdata & op.mask for op in result.ops if op.kind == pm.KIND_READ and op.address == pm.ADDR_STATUS]
    if reads != [0] * len(combinations):
        raise RuntimeError(f"tx_phase: STATUS reads {[hex(value) for value in reads]}")
    case.notes.append(f"{len(combinations)} combinations of transmit phase and lead, {count} strobes from cycle "
                      f"{cycles[0]} to {cycles[-1]}, basis samples from x[n - 2], x[n - 1] and x[n] in "
                      f"{offsets.get(2, 0)}, {offsets.get(1, 0)} and {offsets.get(0, 0)} of them, "
                      f"STATUS 0 in {len(reads)} reads")
    case.variants = base_variants(case)
    return case


BUILDERS = [
    case_workload, case_bypass, case_frozen, case_reset_core, case_reset_apb, case_reset_overlap,
    case_restart, case_gap, case_errors, case_nco_peak, case_modes, case_tone, case_reset_phase,
    case_pairing, case_cadence, case_tx_phase,
]


# output

def compare(reference, result):
    if reference.outputs != result.outputs:
        for index, (a, b) in enumerate(zip(reference.outputs, result.outputs)):
            if a != b:
                return f"output {index}: {a} against {b}"
        return f"{len(reference.outputs)} outputs against {len(result.outputs)}"
    for a, b in zip(reference.ops, result.ops):
        if a.kind == pm.KIND_WRITE_RESET:
            continue
        if a.pslverr != b.pslverr:
            return f"PSLVERR of the operation at {a.start}"
        if a.kind == pm.KIND_READ and (a.rdata & a.mask) != (b.rdata & b.mask):
            return f"read data of the operation at {a.start}"
    return None


def check_spacing(case, result):
    ops = result.ops
    for previous, op in zip(ops, ops[1:]):
        if op.start < previous.end:
            raise RuntimeError(f"{case.name}: operation at {op.start} starts before the one at {previous.start} ends")


def evaluate(case):
    stim = case.stim()
    result = case.model().run(stim, copy.deepcopy(case.ops))
    check_spacing(case, result)
    for variant in case.variants:
        other = case.model(**variant).run(stim, copy.deepcopy(case.ops))
        difference = compare(result, other)
        if difference:
            raise RuntimeError(f"{case.name}: expected results depend on {variant}: {difference}")
    return stim, result


def write_case(case, stim, result, folder):
    target = folder / case.name
    target.mkdir(parents=True, exist_ok=True)
    flags = FLAG_CYCLES | (FLAG_LOCKED if case.locked else 0)
    meta = [len(stim), len(result.ops), len(result.outputs), flags]
    (target / "meta.mem").write_text("".join(f"{value:08x}\n" for value in meta))
    lines = []
    for core_reset, apb_reset, tx_valid, tx_data, rx_valid, rx_data in stim:
        word = (core_reset << 67) | (apb_reset << 66) | (tx_valid << 65) | (tx_data << 33) | (rx_valid << 32) | rx_data
        lines.append(f"{word:017x}\n")
    (target / "stim.mem").write_text("".join(lines))
    lines = []
    for op in result.ops:
        if op.kind == pm.KIND_READ:
            data, mask = op.rdata & op.mask, op.mask
        elif op.kind == pm.KIND_FIGURE:
            data, mask = op.rdata, 0
        else:
            data, mask = op.data, 0
        word = (op.kind << 124) | (op.start << 96) | (op.address << 84) | (op.pslverr << 83)
        if op.kind == pm.KIND_FIGURE:
            word |= op.figure << 80
        word |= (data << 32) | mask
        lines.append(f"{word:032x}\n")
    (target / "apb.mem").write_text("".join(lines))
    (target / "expect.mem").write_text("".join(f"{(cycle << 32) | data:016x}\n" for cycle, data in result.outputs))
    return meta


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", help="cases to write (all by default)")
    parser.add_argument("--out", type=Path, default=CASES)
    parser.add_argument("--check", action="store_true", help="compare with the written cases instead of writing")
    args = parser.parse_args()
    builders = {builder.__name__[len("case_"):]: builder for builder in BUILDERS}
    names = args.names or list(builders)
    unknown = [name for name in names if name not in builders]
    if unknown:
        parser.error(f"unknown cases {unknown}")
    if args.check:
        scratch = tempfile.TemporaryDirectory()
        target = Path(scratch.name)
    else:
        target = args.out
    total = 0
    stale = []
    for name in names:
        case = builders[name]()
        stim, result = evaluate(case)
        meta = write_case(case, stim, result, target)
        if args.check:
            for file in ("meta.mem", "stim.mem", "apb.mem", "expect.mem"):
                written = args.out / name / file
                if not written.exists() or written.read_text() != (target / name / file).read_text():
                    stale.append(str(written))
        total += meta[0]
        errors = sum(op.pslverr for op in result.ops if op.kind != pm.KIND_WRITE_RESET)
        mode = "locked" if case.locked else "free"
        print(f"{args.out / name}: {meta[0]} cycles, {meta[1]} APB operations ({errors} with PSLVERR), "
              f"{meta[2]} outputs, APB {mode}, {len(case.variants)} timing variants agree")
        for note in case.notes:
            print(f"  {note}")
    print(f"{len(names)} cases, {total} cycles")
    if stale:
        print("differ from the generator's output: " + ", ".join(stale))
        return 1
    if args.check:
        print("written cases match the generator's output")
    return 0


if __name__ == "__main__":
    sys.exit(main())
