#!/usr/bin/env python3
# ============================================================================
# gen_cases.py : bench stimulus and expected results from the model
# ============================================================================

import argparse
import math
import pathlib
import random
import re
import sys
from fractions import Fraction

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model import olt_model as olt  # noqa: E402

CASES = ROOT / "tests" / "cases"
LAGS = int(re.search(r"localparam\s+int\s+LAGS\s*=\s*(\d+)",
                     (ROOT / "rtl" / "olt_pkg.sv").read_text()).group(1))

# ============================================================================
# Bench limits, kept equal to olt_tb.sv
# ============================================================================

STIMULUS_WORDS = 4096
REGISTER_WORDS = 32768
MAX_RECORDS    = 1024

# ============================================================================
# Timing
# ============================================================================

N             = olt.N
CYCLES        = olt.CYCLES
PROCESSING    = 12_000
QUIET_AFTER   = 13_000
QUIET_BEFORE  = 300
SPACING       = 16_500
TAIL          = 400
ACCESS_CYCLES = 60

# ============================================================================
# Program codes
# ============================================================================

S_SAMPLES = 0x1
S_STROBE  = 0x2
S_GAPS    = 0x3
S_IDLE    = 0x4
S_FLIP    = 0x5
S_BATCH   = 0x6
S_QUIET   = 0x7
S_SETTLE  = 0x8
S_FIGURES = 0x9
S_TABLE   = 0xA
S_SOURCE  = 0xB
S_END     = 0xF

R_WRITE       = 0x01
R_READ        = 0x02
R_READ_EITHER = 0x03
R_READ_SAME   = 0x04
R_CORE_RESET  = 0x05
R_HOLD_WRITE  = 0x06
R_CUT_WRITE   = 0x07
R_CUT_READ    = 0x08
R_REG_RESET   = 0x09
R_HOLD_READ   = 0x0A
R_READ_RESET  = 0x0B
R_END_BATCH   = 0x0F

MAY_WAIT     = 1 << 11
MID_RECORD   = 1 << 0
NO_BLOCK     = 1 << 1
AFTER_STROBE = 1 << 2

# ============================================================================
# Register map
# ============================================================================

ID          = olt.REG_ID
TIME        = olt.REG_TIME
STATUS      = olt.REG_STATUS
HIST_PAGE   = olt.REG_HIST_PAGE
HIST_NEWEST = olt.REG_HIST_NEWEST

CFG         = olt.CH_CFG
CODE_SEED   = olt.CH_CODE_SEED
START_PHASE = olt.CH_START_PHASE
START_EPOCH = olt.CH_START_EPOCH
CODE_FRAC   = olt.CH_CODE_FRAC
CODE_COUNT  = olt.CH_CODE_COUNT
CODE_STATE  = olt.CH_CODE_STATE
COMMAND     = olt.CH_COMMAND
STATE       = olt.CH_STATE
SEG_COMMIT  = olt.CH_SEG_COMMIT

START = 1
STOP  = 2
LOAD  = 4

MASK32 = olt.MASK32
MASK64 = (1 << 64) - 1


def channel_register(channel, offset):
    return 0x100 + 16 * channel + offset


def model_word(channel, slot, coefficient):
    return ((channel >> 3) << 8) | ((channel & 7) << 5) | (slot << 3) | coefficient


def history_address(millisecond, half):
    return 0x400 + 2 * (millisecond & 31) + half


# ============================================================================
# Code phase
# ============================================================================

_l2_cache = {}


def ca_state(count):
    register = olt.CA_START
    for _ in range((count + 1) % olt.CA_LENGTH):
        register = olt.ca_step(register)
    return register


def l2_state(seed, count):
    if count == olt.L2_LENGTH - 1:
        return seed
    steps = (count + 1) // 2
    start, register = _l2_cache.get(seed, (0, seed))
    if steps < start:
        start, register = 0, seed
    for _ in range(steps - start):
        register = olt.l2_step(register)
    _l2_cache[seed] = (steps, register)
    return register


def code_state(band, seed, count):
    return l2_state(seed, count) if band else ca_state(count)


def l2_chips(seed, first, count):
    register = l2_state(seed, 2 * first)
    chips = []
    for _ in range(count):
        chips.append(register & 1)
        register = olt.l2_step(register)
    return chips


# ============================================================================
# Signal in the shared sample table
# ============================================================================

# L1 C/A satellites: PRN, Doppler (kHz), carrier phase (cycles), code (chips), amplitude
L1_SATELLITES = (
    (3,   2, 0.10, 112.40, 1.3),
    (11, -3, 0.55, 407.70, 1.1),
    (19,  1, 0.80, 650.20, 1.2),
    (27, -1, 0.30, 903.90, 1.0),
)

# L2C satellites: CL initial state, Doppler (kHz), carrier phase, code (slots), amplitude
L2_SATELLITES = (
    (0x2A3B4C5,  2, 0.20,   3000.50, 1.3),
    (0x13579BD, -2, 0.70, 120077.25, 1.1),
)

NOISE = 1.6
CODE_STEP = 1.023e6 / 33.25e6


def make_table():
    rng = np.random.RandomState(20240611)
    n = np.arange(N)
    bands = []

    l1 = np.zeros(N, dtype=complex)
    for prn, doppler, phase, code, amplitude in L1_SATELLITES:
        chips = 1 - 2 * np.asarray(olt.ca_chips(prn, olt.CA_LENGTH))
        index = np.floor(code + n * CODE_STEP).astype(np.int64) % olt.CA_LENGTH
        carrier = np.exp(2j * np.pi * (phase + doppler * n / N))
        l1 += amplitude * chips[index] * carrier
    bands.append(l1)

    l2 = np.zeros(N, dtype=complex)
    for seed, doppler, phase, code, amplitude in L2_SATELLITES:
        slot = np.floor(code + n * CODE_STEP).astype(np.int64)
        first = int(slot[0]) // 2
        last = int(slot[-1]) // 2 + 1
        cl = 1 - 2 * np.asarray(l2_chips(seed, first, last - first + 1))
        cm = 1 - 2 * rng.randint(0, 2, size=last - first + 1)
        offset = slot // 2 - first
        value = np.where(slot % 2 == 1, cl[offset], cm[offset])
        carrier = np.exp(2j * np.pi * (phase + doppler * n / N))
        l2 += amplitude * value * carrier
    bands.append(l2)

    # Clip to -7..7 so that a sign flip of a nibble never overflows.
    word = np.zeros(N, dtype=np.int64)
    for band, signal in enumerate(bands):
        noisy = signal + NOISE * (rng.standard_normal(N) + 1j * rng.standard_normal(N))
        for part, values in enumerate((noisy.real, noisy.imag)):
            nibble = np.clip(np.round(values), -7, 7).astype(np.int64) & 0xF
            word |= nibble << (8 * band + 4 * part)
    return [int(value) for value in word]


TABLE = make_table()

# Coherent table: PRN 24 without noise at zero Doppler, code phase 0 at entry 0.
# I = Q = 7 or -8, so that an aligned prompt passes 2^20 within a missing strobe
# and saturates the history entry. The L2 nibbles are the shared table's.
COHERENT_PRN = 24


def make_coherent_table():
    chips = olt.ca_chips(COHERENT_PRN, olt.CA_LENGTH)
    table = []
    for index, sample in enumerate(TABLE):
        value = (-8 if chips[index * olt.CA_LENGTH // N] else 7) & 0xF
        table.append((sample & 0xFF00) | (value << 4) | value)
    return table


COHERENT = make_coherent_table()
TABLES = (TABLE, COHERENT)


def flipped(sample, mask):
    if mask & 1:
        for shift in (0, 4):
            nibble = (sample >> shift) & 0xF
            sample = (sample & ~(0xF << shift)) | (((-nibble) & 0xF) << shift)
    return sample


# ============================================================================
# Channel plans
# ============================================================================

class Plan:
    """One channel's settings and its phase model around a reference epoch."""

    def __init__(self, channel, band, seed, doppler, phase, code, reference,
                 rate=0.0, jerk=0.0, turns=0, extra=None, signal=False):
        self.channel = channel
        self.band = band
        self.seed = seed
        self.doppler = Fraction(doppler)
        self.phase = Fraction(phase).limit_denominator(1 << 20)
        self.code = code
        self.reference = reference
        self.rate = Fraction(rate).limit_denominator(1 << 40)
        self.jerk = Fraction(jerk).limit_denominator(1 << 50)
        self.turns = turns
        self.extra = extra or [0, 0, 0, 0]
        self.signal = signal
        self.start_offset = 0

    def coefficients(self, start):
        # Phase in cycles: turns + phase + f u + rate u^2 / 2 + jerk u^3 / 6, with
        # u the milliseconds from the reference epoch, expanded in tau = t - start.
        tau_ref = self.reference - start
        terms = [self.turns + self.phase, self.doppler, self.rate / 2, self.jerk / 6]
        power = [Fraction(0)] * 8
        for order, value in enumerate(terms):
            for i in range(order + 1):
                power[i] += value * math.comb(order, i) * Fraction(-tau_ref) ** (order - i)
        result = []
        for i in range(8):
            value = round(power[i] * (1 << (32 + 10 * i)))
            if i >= 4:
                value += self.extra[i - 4]
            result.append(value & MASK64)
        return result

    def code_load(self):
        length = olt.L2_LENGTH if self.band else olt.CA_LENGTH
        count = int(math.floor(self.code)) % length
        fraction = int((self.code - math.floor(self.code)) * (1 << 32)) & MASK32
        return fraction, count, code_state(self.band, self.seed, count)


def tracking_plan(channel, band, satellite, reference, rng, offset=0.0):
    """A channel on one of the table's satellites, or on an absent code."""
    if band == 0:
        if satellite is None:
            prn, doppler, phase, code = rng.choice((5, 8, 14, 30)), 4, 0.0, rng.uniform(0, 1023)
        else:
            prn, doppler, phase, code, _ = L1_SATELLITES[satellite]
        seed = olt.ca_seed(prn)
    else:
        if satellite is None:
            seed, doppler, phase, code = rng.getrandbits(27) | 1, -4, 0.0, 2 * rng.randrange(1, 600000)
        else:
            seed, doppler, phase, code, _ = L2_SATELLITES[satellite]
    extra = [rng.randrange(-(1 << 22), 1 << 22) for _ in range(4)]
    return Plan(channel, band, seed, doppler, phase, code + offset, reference,
                rate=rng.uniform(-3e-4, 3e-4), jerk=rng.uniform(-1e-7, 1e-7),
                turns=rng.randrange(-4000, 4000), extra=extra,
                signal=satellite is not None and offset == 0.0)


# ============================================================================
# Run builder
# ============================================================================

class ScenarioError(Exception):
    pass


class Run:

    def __init__(self, name):
        self.name = name
        self.tracker = olt.Tracker(lags=LAGS)
        self.tracker.reset_core()
        self.stimulus = []
        self.registers = []
        self.groups = []
        self.partial = set()
        self.cycle = 0
        self.since_strobe = None
        self.strobes_since_reset = 0
        self.table_index = 0
        self.source_table = 0
        self.flip_mask = 0
        self.batch_open = False
        self.batch_ops = 0
        self.batch_start = 0
        self.batch_end = 0
        self.batch_wait = False
        self.slack = 0
        self.accesses = 0
        self.last_strobe_cycle = None

    # ------------------------------------------------------------------
    # Sample stream
    # ------------------------------------------------------------------

    def _emit(self, op, argument=0):
        if op in (S_SAMPLES, S_GAPS, S_IDLE) and self.stimulus and self.stimulus[-1][0] == op:
            self.stimulus[-1] = (op, self.stimulus[-1][1] + argument)
        else:
            self.stimulus.append((op, argument))

    def _advance(self, cycles):
        self._close_batch()
        self.cycle += cycles
        if self.since_strobe is not None:
            self.since_strobe += cycles

    def _collect(self):
        records = self.tracker.records()
        if records:
            if not self.groups:
                raise ScenarioError("records before the first strobe")
            self.groups[-1].extend(records)

    def _next_sample(self):
        return flipped(TABLES[self.source_table][self.table_index], self.flip_mask)

    def samples(self, count):
        for _ in range(count):
            self._advance(4)
            self.tracker.slot(self._next_sample())
            self.table_index = (self.table_index + 1) % N
        self._emit(S_SAMPLES, count)

    def gaps(self, count):
        self._advance(4 * count)
        for _ in range(count):
            self.tracker.slot(None)
        self._emit(S_GAPS, count)

    def idle(self, cycles):
        self._advance(cycles)
        self.tracker.idle(cycles)
        self._emit(S_IDLE, cycles)

    def flip(self, mask):
        self.flip_mask = mask
        self._emit(S_FLIP, mask)

    def table(self, index):
        self.table_index = index % N
        self._emit(S_TABLE, self.table_index)

    def source(self, which):
        self.source_table = which
        self._emit(S_SOURCE, which)

    def figures(self):
        self._emit(S_FIGURES)

    def strobe(self, request=False):
        """A strobe; with `request`, the next batch starts together with it."""
        self._close_batch()
        if self.last_strobe_cycle is not None and self.since_strobe < 16_384:
            raise ScenarioError("strobes closer than 16,384 cycles")
        if self.batch_end > self.cycle - QUIET_BEFORE:
            raise ScenarioError(f"batch runs into the strobe at cycle {self.cycle}")
        self.groups.append([])
        self.cycle += 4
        self.tracker.slot(self._next_sample(), True)
        self.table_index = (self.table_index + 1) % N
        self._collect()
        self._emit(S_STROBE)
        self.since_strobe = 4
        self.last_strobe_cycle = self.cycle - 4
        self.strobes_since_reset += 1

        # The batch is started before the strobe slot in the stimulus, so its
        # first request rises in the slot and the core takes it after the strobe
        # has reached the west port register. The model serves it after the
        # slice's processing, as the slice does.
        if request:
            self._open_batch()
            self.batch_start = self.last_strobe_cycle
            self.stimulus[-2], self.stimulus[-1] = self.stimulus[-1], self.stimulus[-2]

    def fill(self, until, empty=False):
        """Samples (or empty slots) until `until` cycles after the last strobe."""
        count = max(0, -(-(until - self.since_strobe) // 4))
        (self.gaps if empty else self.samples)(count)

    def to_strobe(self, at):
        """Samples up to `at` cycles after the last strobe, checking the quiet window."""
        remaining = at - self.since_strobe
        if remaining < QUIET_BEFORE + 4:
            raise ScenarioError("no room before the strobe")
        self.samples((remaining - QUIET_BEFORE) // 4)
        self._emit(S_QUIET)
        remaining = at - self.since_strobe
        if remaining % 4:
            self.idle(remaining % 4)
        self.samples((at - self.since_strobe) // 4)

    def millisecond(self, at=CYCLES, request=False):
        self.to_strobe(at)
        self.strobe(request)

    def settle(self, estimate=5_000):
        """Hold the samples until the register batch is done; only before the first strobe."""
        if self.strobes_since_reset:
            raise ScenarioError("settle after a strobe")
        cost = self.batch_end - self.batch_start if self.batch_open else 0
        self._close_batch()
        self._emit(S_SETTLE)
        self.slack += 3 * cost
        self.cycle += estimate
        self.batch_end = 0
        self.tracker.idle(estimate)

    def finish(self):
        self.fill(TAIL)
        self._close_batch()
        self._emit(S_END)

    # ------------------------------------------------------------------
    # Register batches
    # ------------------------------------------------------------------

    def _open_batch(self):
        if self.batch_open:
            return
        self.batch_open = True
        self.batch_ops = 0
        self._emit(S_BATCH)
        self.batch_start = self.cycle
        waiting = self.since_strobe is not None and self.since_strobe < QUIET_AFTER \
            and self.strobes_since_reset > 0
        self.batch_wait = waiting
        self.batch_end = self.cycle
        if waiting:
            self.batch_end = self.last_strobe_cycle + PROCESSING

    def _close_batch(self):
        if self.batch_open:
            self.registers.append(R_END_BATCH << 24)
            self.batch_open = False

    def _op(self, code, address=0, argument=0, words=(), cost=ACCESS_CYCLES):
        self._open_batch()
        if self.batch_wait:
            argument |= MAY_WAIT
        self.registers.append((code << 24) | ((argument & 0xFFF) << 12) | (address & 0xFFF))
        self.registers.extend(word & MASK32 for word in words)
        self.batch_ops += 1
        self.batch_end += cost
        self.accesses += 1

    def write(self, address, data):
        self.tracker.write(address, data & MASK32)
        self._op(R_WRITE, address, words=[data])

    def read(self, address):
        value = self.tracker.read(address)
        self._op(R_READ, address, words=[value])
        return value

    def read_either(self, address, first, second):
        value = self.tracker.read(address)
        if value not in (first & MASK32, second & MASK32):
            raise ScenarioError(f"model reads {value:#x} at {address:#x}")
        self._op(R_READ_EITHER, address, words=[first, second])

    def read_same(self, address, first, second):
        value = self.tracker.read(address)
        if value not in (first & MASK32, second & MASK32):
            raise ScenarioError(f"model reads {value:#x} at {address:#x}")
        self._op(R_READ_SAME, address, words=[first, second])

    # The sample stream keeps its place after a reset, so a millisecond can
    # go on to its strobe. That strobe is the first after the reset, which
    # the spacing check leaves alone.
    def _mark_reset(self, mid_record):
        if self.since_strobe is not None and self.groups and \
                (mid_record or self.since_strobe < PROCESSING + 500):
            self.partial.add(len(self.groups) - 1)
        self.tracker.reset_core()
        self.strobes_since_reset = 0
        self.last_strobe_cycle = None

    def core_reset(self, length, mid_record=False, block=True, after_strobe=None):
        """Core reset; with `after_strobe`, rst_n falls that many cycles after the strobe."""
        if mid_record and (self.since_strobe is None or self.since_strobe > 4_000):
            raise ScenarioError("a record burst is only sure early in the processing")
        flags = (MID_RECORD if mid_record else 0) | (0 if block else NO_BLOCK)
        cost = length + (PROCESSING if mid_record else 0)
        if after_strobe is not None:
            due = self.cycle - self.since_strobe + after_strobe
            if not self.batch_open:
                reach = self.cycle + 4
            elif self.batch_ops == 0:
                reach = self.batch_start + 4
            else:
                reach = self.batch_end
            if reach > due:
                raise ScenarioError(f"the batch reaches the reset after cycle {after_strobe} of the millisecond")
            flags |= AFTER_STROBE
            cost += max(0, due - self.batch_end)
        self._op(R_CORE_RESET, 0, flags, words=[((after_strobe or 0) << 16) | length], cost=cost)
        self._mark_reset(mid_record)

    def hold_write(self, address, data, length, hold):
        """Write whose reg_req stays high across a short core reset."""
        self.tracker.write(address, data)
        self._mark_reset(False)
        self.tracker.write(address, data)
        self._op(R_HOLD_WRITE, address, words=[data, (hold << 16) | length], cost=3 * ACCESS_CYCLES)

    def hold_read(self, address, length, hold):
        """Read whose reg_req stays high across a short core reset."""
        value = self.tracker.read(address)
        self._mark_reset(False)
        again = self.tracker.read(address)
        if again != value:
            raise ScenarioError(f"model reads {again:#x} at {address:#x} after the reset, {value:#x} before")
        self._op(R_HOLD_READ, address, words=[value, (hold << 16) | length], cost=3 * ACCESS_CYCLES)

    def cut_write(self, address, data, delay, length):
        """Write cut by a register-domain reset; the model takes it as done."""
        self.tracker.write(address, data)
        self._op(R_CUT_WRITE, address, words=[data, (length << 16) | delay])

    def cut_read(self, address, delay, length):
        if 0x400 <= address < 0x440 or address >= 0x800:
            if address & 1 == 0:
                raise ScenarioError("a cut read of half 0 leaves the latch open")
        self._op(R_CUT_READ, address, words=[(length << 16) | delay])

    def reg_reset(self, length):
        self._op(R_REG_RESET, 0, words=[length])

    def read_reset(self, address, delay, length):
        """Read with a core reset while it waits; either side of the reset is right."""
        before = self.tracker.read(address)
        self._mark_reset(True)
        after = self.tracker.read(address)
        self._op(R_READ_RESET, address, words=[before, after, (length << 16) | delay],
                 cost=PROCESSING + ACCESS_CYCLES)

    # ------------------------------------------------------------------
    # Channel set-up
    # ------------------------------------------------------------------

    def write_word(self, base, value):
        self.write(base, value & MASK32)
        self.write(base + 1, (value >> 32) & MASK32)

    def load_segment(self, channel, slot, coefficients, start=None, commit=True):
        for index, value in enumerate(coefficients):
            self.write_word(0x800 + 2 * model_word(channel, slot, index), value)
        if commit:
            self.commit(channel, slot, start)

    def commit(self, channel, slot, start):
        self.write(channel_register(channel, SEG_COMMIT), (slot << 30) | (start & 0xFFFFFF))

    def configure(self, plan, start_epoch, start_phase=None, segment_start=None, slot=0,
                  start=True):
        channel = plan.channel
        segment_start = plan.reference - 400 if segment_start is None else segment_start
        coefficients = plan.coefficients(segment_start)
        if start_phase is None:
            model = olt.horner(coefficients, (start_epoch - segment_start) & olt.MASK24)
            start_phase = ((model >> 16) + plan.start_offset) & MASK32
        fraction, count, state = plan.code_load()
        self.write(channel_register(channel, CFG), plan.band)
        self.write(channel_register(channel, CODE_SEED), plan.seed)
        self.write(channel_register(channel, START_PHASE), start_phase)
        self.write(channel_register(channel, START_EPOCH), start_epoch)
        self.write(channel_register(channel, CODE_FRAC), fraction)
        self.write(channel_register(channel, CODE_COUNT), count)
        self.write(channel_register(channel, CODE_STATE), state)
        self.load_segment(channel, slot, coefficients, segment_start)
        if start:
            self.write(channel_register(channel, COMMAND), START)

    def status_reads(self, channels):
        self.read(TIME)
        self.read(STATUS)
        for channel in channels:
            self.read(channel_register(channel, STATE))

    # ------------------------------------------------------------------
    # Records
    # ------------------------------------------------------------------

    def records(self, group=None):
        groups = self.groups if group is None else [self.groups[group]]
        return [record for records in groups for record in records]

    def record(self, group, channel):
        for record in self.groups[group]:
            if (record[0] >> 16) & 31 == channel:
                return record
        raise ScenarioError(f"no record of channel {channel} in group {group}")

    @staticmethod
    def flags(record):
        return record[1] >> 17

    def expect(self, condition, text):
        if not condition:
            raise ScenarioError(f"{self.name}: {text}")

    # ------------------------------------------------------------------
    # Output
    # ------------------------------------------------------------------

    def write_files(self):
        directory = CASES / self.name
        directory.mkdir(parents=True, exist_ok=True)

        watchdog = self.cycle + self.slack + 400 * self.accesses + 200_000
        words = [(op << 28) | (argument & 0xFFFFFFF) for op, argument in self.stimulus]
        stimulus = [len(words), watchdog] + words
        registers = [len(self.registers)] + self.registers
        expected = []
        for group, records in enumerate(self.groups):
            flags = 1 if group in self.partial else 0
            for record in records:
                expected.append([(flags << 24) | group] + list(record))
        records = [len(expected)] + [word for record in expected for word in record]

        if len(stimulus) > STIMULUS_WORDS or len(registers) > REGISTER_WORDS \
                or len(expected) > MAX_RECORDS:
            raise ScenarioError(f"{self.name}: files exceed the bench's arrays")

        write_hex(directory / "stimulus.hex", stimulus, 8)
        write_hex(directory / "registers.hex", registers, 8)
        write_hex(directory / "records.hex", records, 8)
        return len(expected)


def write_hex(path, words, digits):
    path.write_text("".join(f"{word & ((1 << (4 * digits)) - 1):0{digits}x}\n" for word in words))


# ============================================================================
# Shared channel sets
# ============================================================================

def workload_band(channel):
    partition, local = divmod(channel, 8)
    return local & 1 if partition % 2 == 0 else local >> 2


def workload_plans(reference, rng):
    plans = []
    l1_count = l2_count = 0
    for channel in range(32):
        band = workload_band(channel)
        if band == 0:
            satellite = None if l1_count % 4 == 3 else l1_count % len(L1_SATELLITES)
            offset = (0.0, 0.5, -1.0, 0.0)[l1_count % 4]
            l1_count += 1
        else:
            satellite = None if l2_count % 4 == 3 else l2_count % len(L2_SATELLITES)
            offset = (0.0, 0.0, 2.0, 0.0)[l2_count % 4]
            l2_count += 1
        plans.append(tracking_plan(channel, band, satellite, reference, rng, offset))
    return plans


# ============================================================================
# Runs
# ============================================================================

RUNS = {}


def run(function):
    RUNS[function.__name__] = function
    return function


@run
def workload():
    """Every channel tracking at one sample every four cycles, with a data-bit edge."""
    trace = Run("workload")
    rng = random.Random(1)
    start = 200_000
    plans = workload_plans(start + 1, rng)

    trace.figures()
    trace.write(TIME, start)
    for plan in plans:
        trace.configure(plan, start + 1)
    trace.read(STATUS)
    trace.settle()

    # Early first strobe, so that the channels start on table sample 0
    trace.table(N - SPACING // 4)
    trace.strobe()
    trace.millisecond(SPACING)

    # L1 C/A data-bit edge after the second strobe
    for millisecond in range(2):
        trace.fill(QUIET_AFTER)
        trace.write(HIST_PAGE, 5 + 9 * millisecond)
        trace.status_reads([millisecond, 17 + millisecond])
        trace.read(HIST_NEWEST)
        trace.to_strobe(CYCLES)
        trace.flip(millisecond == 0)
        trace.strobe()
    trace.finish()

    trace.expect(len(trace.groups[0]) == 0, "records at the first strobe")
    for group in (2, 3):
        records = trace.records(group)
        trace.expect(len(records) == 32, "a millisecond without 32 records")
        trace.expect(all(trace.flags(r) & olt.FLAG_ACTIVE for r in records), "an idle channel")
        trace.expect(all(r[1] & 0x1FFFF == N for r in records), "a sample count off nominal")
    for plan in plans:
        if plan.band == 0 and plan.signal:
            bits = [bool(trace.flags(trace.record(g, plan.channel)) & olt.FLAG_DATA_BIT) for g in (2, 3)]
            trace.expect(bits == [False, True], f"channel {plan.channel} data bits {bits}")
    return trace


@run
def reset_core():
    """Core resets in mid-record, during a waiting read and under a held request."""
    trace = Run("reset_core")
    rng = random.Random(2)
    start = 5_000
    plans = [tracking_plan(2, 0, 0, start + 1, rng), tracking_plan(13, 1, 1, start + 1, rng)]

    # Held request across a short reset
    trace.hold_write(channel_register(9, CFG), 1, length=3, hold=16)
    trace.write(channel_register(10, CFG), 1)
    trace.read(channel_register(9, CFG))
    trace.read(channel_register(10, CFG))
    trace.read(STATUS)

    # Half-1 model accesses held across core resets of 4 to 24 cycles, so
    # that the core serves them again. Then half-1 reads with a core reset
    # 0, 5, 9 and 10 reg_clk cycles after the request rises, which at the
    # present latencies falls before the core takes the request, at the edge
    # that serves it and after its acknowledge.
    windows = [(0x800 + 2 * model_word(5, 1, 2), 4), (0x800 + 2 * model_word(12, 3, 7), 11),
               (0x800 + 2 * model_word(22, 0, 4), 17), (0x800 + 2 * model_word(31, 2, 1), 24)]
    for base, length in windows:
        value = rng.getrandbits(64)
        trace.write(base, value & MASK32)
        trace.hold_write(base + 1, value >> 32, length=length, hold=40)
    for base, _ in windows:
        trace.read(base)
        trace.read(base + 1)
    for base, length in windows:
        trace.read(base)
        trace.hold_read(base + 1, length=length, hold=40)
    for (base, length), delay in zip(windows, (0, 5, 9, 10)):
        trace.read(base)
        trace.read_reset(base + 1, delay=delay, length=length)
    trace.write(TIME, start)
    for plan in plans:
        trace.configure(plan, start + 1)
    trace.settle()

    trace.strobe()
    trace.millisecond(SPACING)
    trace.millisecond(SPACING)

    # Reset in mid-record
    trace.fill(20)
    trace.core_reset(20, mid_record=True)
    trace.write(TIME, start + 100)
    trace.read(STATUS)
    trace.read(TIME)
    trace.read(channel_register(2, STATE))
    trace.configure(plans[0], start + 101, segment_start=start - 300)
    trace.settle()

    trace.strobe()
    trace.millisecond(SPACING)
    trace.millisecond(SPACING)

    # Reset under a waiting read
    trace.fill(40)
    trace.read_reset(channel_register(2, CFG), delay=4, length=12)
    trace.read(channel_register(2, STATE))

    # Requests during a long reset
    trace.core_reset(400, block=False)
    trace.write(channel_register(25, CFG), 1)
    trace.read(channel_register(25, CFG))
    trace.write(TIME, start + 200)
    trace.configure(plans[1], start + 201, segment_start=start - 200)
    trace.settle()

    trace.strobe()
    trace.millisecond(SPACING)
    trace.fill(QUIET_AFTER)
    trace.status_reads([13, 25])

    # Core resets of 1 to 3 cycles while samples flow: two in the middle of a
    # millisecond with channel 13 tracking, one while the strobe is in the
    # partitions' pipelines, and one after a restart has sent its first record
    trace.core_reset(1, after_strobe=13_600)
    trace.status_reads([13])
    trace.core_reset(3, after_strobe=14_002)
    trace.read(STATUS)
    trace.millisecond(SPACING, request=True)
    trace.core_reset(2, after_strobe=4)
    trace.status_reads([2])
    trace.write(TIME, start + 300)
    trace.configure(plans[0], start + 301, segment_start=start - 100)
    for _ in range(3):
        trace.millisecond(SPACING)
    trace.fill(QUIET_AFTER)
    trace.status_reads([2])
    trace.core_reset(2, after_strobe=13_500)
    trace.status_reads([2])
    trace.fill(QUIET_AFTER + 2_000)
    trace.finish()

    trace.expect(2 in trace.partial and 5 in trace.partial, "resets missed the processing")
    active = [r for r in trace.records() if trace.flags(r) & olt.FLAG_ACTIVE]
    trace.expect(len(active) == 4, f"{len(active)} active records")
    restart = trace.record(len(trace.groups) - 1, 2)
    trace.expect(trace.flags(restart) & olt.FLAG_FIRST, "no first record after the short resets")
    return trace


@run
def reset_reg():
    """Register-domain resets in mid-transfer and at rest."""
    trace = Run("reset_reg")
    rng = random.Random(3)
    start = 7_000
    plans = [tracking_plan(c, workload_band(c), None, start + 1, rng) for c in (0, 8, 12)]
    word = 0x800 + 2 * model_word(9, 3, 5)
    old, new, final = 0x0123456789ABCDEF, 0xFEDCBA9876543210, 0x5A5AA5A5C3C33C3C

    trace.write_word(word, old)
    trace.reg_reset(3)
    trace.read(ID)
    trace.write(TIME, start)
    for plan in plans:
        trace.configure(plan, start + 1)
    trace.settle()

    trace.strobe()
    trace.millisecond(SPACING)
    trace.fill(QUIET_AFTER)
    trace.write(word, new & MASK32)
    trace.millisecond(SPACING)

    # Cut of a waiting model write
    trace.fill(40)
    trace.cut_write(word + 1, new >> 32, delay=10, length=4)
    trace.read_either(word, old, new)
    trace.read_same(word + 1, old >> 32, new >> 32)
    trace.write_word(word, final)
    trace.read(word)
    trace.read(word + 1)
    trace.read(channel_register(8, STATE))
    trace.millisecond(SPACING)

    # Cuts in a quiet window
    trace.fill(QUIET_AFTER)
    trace.cut_read(channel_register(12, STATE), delay=1, length=2)
    trace.read(TIME)
    trace.write(HIST_PAGE, 8)
    trace.cut_write(HIST_PAGE, 12, delay=1, length=3)
    trace.read_either(HIST_PAGE, 8, 12)
    trace.write(HIST_PAGE, 17)
    trace.read(HIST_PAGE)
    trace.reg_reset(2)
    trace.read(channel_register(0, STATE))
    trace.status_reads([8, 12])
    trace.millisecond(SPACING)
    trace.finish()
    return trace


@run
def strobes():
    """Gaps, a missing and an early strobe, late starts and commands in every slot."""
    trace = Run("strobes")
    rng = random.Random(4)
    start = 30_000
    running = [tracking_plan(1, 1, 0, start + 1, rng), tracking_plan(6, 0, 0, start + 1, rng),
               tracking_plan(11, 1, 1, start + 1, rng), tracking_plan(12, 0, 1, start + 1, rng)]
    running[1].start_offset = 0x1234 << 16
    later = tracking_plan(22, 0, 2, start + 3, rng)
    commanded = tracking_plan(27, 1, 1, start + 2, rng)

    # Frequency rates near the limit of the 16-bit rate shadow
    steep = []
    for channel, band, rate in ((30, 1, 0.08), (2, 0, -0.09), (15, 1, 0.1), (21, 0, -0.07)):
        plan = tracking_plan(channel, band, None, start + 1, rng)
        plan.rate = Fraction(rate).limit_denominator(1 << 40)
        steep.append(plan)

    # Coherent channels through the missing strobe. The carrier eighth picks the
    # prompt sum and the sign that saturate.
    saturated = {0: (48, 0x7FFF), 4: (48, 0x8000), 2: (32, 0x8000), 6: (32, 0x7FFF)}
    coherent = []
    for channel, eighth in ((3, 0), (9, 6), (17, 0), (18, 2), (19, 6), (20, 4), (26, 2)):
        coherent.append(Plan(channel, 0, olt.ca_seed(COHERENT_PRN), 0, Fraction(2 * eighth + 1, 16),
                             0.0, start + 2, turns=rng.randrange(-4000, 4000)))

    # Channel 4 of the first partition runs through the gaps below
    restored = tracking_plan(4, 0, 3, start + 1, rng)

    trace.write(TIME, start)
    trace.configure(running[0], start + 1, start_phase=0x80000000)
    for plan in running[1:]:
        trace.configure(plan, start + 1)
    trace.configure(later, start + 3, segment_start=start - 10)
    trace.configure(commanded, start + 2, start=False)
    trace.write(channel_register(29, CFG), 1)
    for plan in steep:
        trace.configure(plan, start + 1)
    for plan in coherent:
        trace.configure(plan, start + 2)
    trace.configure(restored, start + 1)
    trace.settle()

    # The sample phase moves by 1, 2, 3 and 0 cycles after successive strobes,
    # so that the slice's shadow writes meet each engine slot of a channel.
    trace.strobe()
    trace.idle(1)
    trace.millisecond(SPACING)

    # Sample gaps
    trace.idle(2)
    trace.fill(6_000)
    trace.gaps(1_000)
    trace.fill(QUIET_AFTER)
    trace.status_reads([6, 22])
    trace.fill(20_000 - 200)

    # 1,250 empty slots in all, so that the deficit term sets bit 19 of the
    # code rate that the next processing writes
    trace.gaps(250)
    trace.table(0)
    trace.source(1)
    trace.strobe()

    # Missing strobe on the coherent table, start by command
    trace.idle(3)
    trace.fill(QUIET_AFTER)
    trace.write(channel_register(27, COMMAND), START)
    trace.read(channel_register(27, STATE))
    trace.status_reads([1, 22])
    trace.millisecond(199_600)
    trace.source(0)
    restored_rate = trace.tracker.channels[restored.channel].code_rate

    # Saturated history entries, early strobes at the minimum spacing
    trace.fill(QUIET_AFTER)
    trace.status_reads([11, 27])
    for plan in coherent:
        trace.write(HIST_PAGE, plan.channel)
        trace.read(history_address(start + 2, 0))
        trace.read(history_address(start + 2, 1))
    trace.millisecond(16_400)
    trace.idle(1)
    trace.fill(QUIET_AFTER)
    trace.read(TIME)
    trace.millisecond(SPACING)
    trace.finish()

    trace.expect(all(trace.flags(r) & olt.FLAG_COUNT for r in trace.groups[2]
                     if trace.flags(r) & olt.FLAG_ACTIVE), "gap millisecond without the count flag")
    trace.expect(trace.records(3)[0][0] & 0xFFFF == (start + 2) & 0xFFFF, "missing strobe tag")
    trace.expect(trace.tracker.time == start + 6, "time base after the missing strobe")
    for channel, group in ((6, 2), (22, 4), (27, 5)):
        trace.expect(trace.flags(trace.record(group, channel)) & olt.FLAG_FIRST,
                     f"channel {channel} first record")
    trace.expect(restored_rate >> 19 & 1, f"channel 4 code rate {restored_rate:#010x} without bit 19")
    for plan in steep:
        rate = trace.tracker.channels[plan.channel].rate
        trace.expect(abs(rate) > 16_000, f"channel {plan.channel} rate {rate}")
    for plan in coherent:
        shift, value = saturated[int(plan.phase * 8)]
        memory = trace.tracker.history_sram[plan.channel >> 3]
        entry = memory[((plan.channel & 7) << 5) | ((start + 2) & 31)]
        trace.expect((entry >> shift) & 0xFFFF == value, f"channel {plan.channel} entry {entry:016x}")
    return trace


@run
def segments():
    """Segment boundary cases, stop, and code wraps with loads at the limits."""
    trace = Run("segments")
    rng = random.Random(7)
    boundary = 3_000_000
    start = boundary - 4
    old = boundary - 1000
    plans = {
        "on_time": tracking_plan(1, 1, 0, start + 1, rng),
        "late":    tracking_plan(10, 0, 1, start + 1, rng),
        "missing": tracking_plan(19, 0, 2, start + 1, rng),
        "overlap": tracking_plan(26, 1, 1, start + 1, rng),
        "stop":    tracking_plan(31, 0, 3, start + 1, rng),
        "double":  tracking_plan(7, 0, 0, start + 1, rng),
    }
    length = olt.L2_LENGTH
    wraps = []
    for channel, band, code in ((3, 1, length - 2 - 60.25), (24, 1, length - 2), (25, 1, length - 1),
                                (14, 1, 2 * 1234 + 1), (16, 0, olt.CA_LENGTH - 2 - 50.5),
                                (17, 0, olt.CA_LENGTH - 1)):
        plan = tracking_plan(channel, band, None, start + 1, rng)
        plan.code = code
        wraps.append(plan)

    trace.write(TIME, start)
    for name, plan in plans.items():
        slot = {"late": 2}.get(name, 0)
        trace.configure(plan, start + 1, segment_start=old, slot=slot)
        next_slot = (slot + 1) % 4
        coefficients = plan.coefficients(boundary)
        if name in ("on_time", "overlap", "stop"):
            trace.load_segment(plan.channel, next_slot, coefficients, boundary)
        elif name == "late":
            trace.load_segment(plan.channel, next_slot, coefficients, commit=False)
        elif name == "double":
            trace.load_segment(plan.channel, next_slot, coefficients, boundary + 5_000)
            trace.commit(plan.channel, next_slot, boundary)
    for plan in wraps:
        trace.configure(plan, start + 1, segment_start=boundary - 500)

    # Command precedence
    trace.configure(tracking_plan(20, 0, None, start + 1, rng), start + 1, start=False)
    trace.write(channel_register(20, COMMAND), START | STOP)
    trace.configure(tracking_plan(21, 1, None, start + 1, rng), start + 100)

    # Seeds rewritten while running, an L2C one ahead of its CL wrap
    reseeded = [tracking_plan(13, 1, None, start + 1, rng),
                tracking_plan(15, 0, None, start + 1, rng)]
    reseeded[0].code = length - 2 - 250.5
    for plan in reseeded:
        trace.configure(plan, start + 1, segment_start=boundary - 500)

    # Start and load together on a running channel, and a stop with both.
    # Two runs stopped before their first active record, one in its first
    # correlated millisecond and one before it, with START_PHASE away from
    # the model so that a prediction from history shows.
    commanded = {8: tracking_plan(8, 1, None, start + 1, rng), 9: tracking_plan(9, 0, None, start + 1, rng)}
    early = {27: tracking_plan(27, 0, 1, start + 1, rng), 28: tracking_plan(28, 1, 0, start + 1, rng)}
    for plan in early.values():
        plan.start_offset = 0x2345 << 16
    for plan in list(commanded.values()) + list(early.values()):
        trace.configure(plan, start + 1, segment_start=boundary - 500)
    trace.status_reads([1, 10, 7, 20, 21])
    trace.settle()

    trace.strobe()
    trace.fill(QUIET_AFTER)
    trace.read(channel_register(20, STATE))
    trace.write(channel_register(21, COMMAND), LOAD)
    trace.write(channel_register(21, COMMAND), START)
    trace.read(channel_register(21, STATE))
    trace.write(channel_register(28, COMMAND), STOP)
    trace.millisecond(SPACING)

    # The load on the late channel must survive its aim underrun. The start on a
    # running channel and the code write without a load must change nothing.
    trace.fill(QUIET_AFTER)
    trace.write(channel_register(10, CODE_COUNT), 100)
    trace.write(channel_register(10, CODE_STATE), ca_state(100))
    trace.write(channel_register(10, COMMAND), LOAD)
    trace.write(channel_register(1, COMMAND), START)
    trace.write(channel_register(3, CODE_COUNT), 5)
    trace.write(channel_register(13, CODE_SEED), reseeded[0].seed ^ 0x5A5A5A4)
    trace.write(channel_register(15, CODE_SEED), olt.ca_seed(9))
    trace.write(channel_register(21, COMMAND), STOP)
    trace.write(channel_register(27, COMMAND), STOP)
    moved_count = 2 * 20_000 + 1
    trace.write(channel_register(8, CODE_SEED), commanded[8].seed)
    trace.write(channel_register(8, CODE_FRAC), 0x80000000)
    trace.write(channel_register(8, CODE_COUNT), moved_count)
    trace.write(channel_register(8, CODE_STATE), l2_state(commanded[8].seed, moved_count))
    trace.write(channel_register(8, COMMAND), START | LOAD)

    # Release limit and stop on idle channels. The next processing must keep a
    # slot that starts 2^23 + 1002 ms before it and release one at 2^23 + 1001.
    ahead = trace.tracker.time + 1
    for channel, slot, age in ((2, 3, 1002), (4, 3, 1001), (18, 1, 1002), (22, 2, 1001)):
        trace.commit(channel, slot, ahead - (1 << 23) - age)
    for channel in (5, 23):
        trace.commit(channel, 0, boundary)
        trace.write(channel_register(channel, COMMAND), STOP)
    trace.status_reads([1, 21, 4, 22])
    trace.millisecond(SPACING)
    reseeded_count = trace.tracker.channels[13].count

    # Late and overlapping commits, code loads near the wraps
    trace.fill(QUIET_AFTER)
    trace.commit(10, 3, boundary)
    trace.read(channel_register(10, STATE))
    for channel in (2, 4, 5, 18, 22, 23):
        trace.read(channel_register(channel, STATE))
    trace.load_segment(26, 2, plans["overlap"].coefficients(boundary + 500), commit=False)
    trace.commit(26, 2, boundary + 500)
    trace.read(channel_register(26, STATE))
    count = length - 1 - 40
    trace.write(channel_register(14, CODE_FRAC), 0xC0000000)
    trace.write(channel_register(14, CODE_COUNT), count)
    trace.write(channel_register(14, CODE_STATE), l2_state(wraps[3].seed, count))
    trace.write(channel_register(14, COMMAND), LOAD)
    trace.write(channel_register(16, CODE_COUNT), olt.CA_LENGTH - 1)
    trace.write(channel_register(16, CODE_STATE), ca_state(olt.CA_LENGTH - 1))
    trace.write(channel_register(16, COMMAND), LOAD)
    trace.write(channel_register(9, COMMAND), START | STOP | LOAD)
    trace.read(channel_register(9, STATE))
    trace.millisecond(SPACING)
    commanded_count = trace.tracker.channels[8].count

    trace.fill(QUIET_AFTER)
    trace.write(channel_register(31, COMMAND), LOAD)
    trace.write(channel_register(31, COMMAND), STOP)
    trace.read(channel_register(31, STATE))
    for _ in range(3):
        trace.millisecond(SPACING)
        trace.fill(QUIET_AFTER)
        trace.status_reads([1, 10, 19, 26, 31, 7, 14, 21, 2, 18])

    # Code writes raised in the slot of the strobe that commits a code load.
    # The slice takes them after its processing, so the load keeps the code
    # phase written before them, and while they wait the slice's own commands
    # to partition 1 must keep their own data.
    window = 2 * 3000
    moved = window + 2 * 350
    seed = wraps[3].seed
    trace.write(channel_register(14, CODE_FRAC), 0x40000000)
    trace.write(channel_register(14, CODE_COUNT), window)
    trace.write(channel_register(14, CODE_STATE), l2_state(seed, window))
    trace.write(channel_register(14, COMMAND), LOAD)
    trace.millisecond(SPACING)
    trace.millisecond(SPACING, request=True)
    trace.write(channel_register(14, CODE_COUNT), moved)
    trace.write(channel_register(14, CODE_STATE), l2_state(seed, moved))
    trace.write(channel_register(14, CODE_FRAC), 0xC0000000)
    trace.millisecond(SPACING)
    trace.fill(QUIET_AFTER)
    trace.status_reads([14, 10, 13])
    trace.millisecond(SPACING)
    trace.finish()

    def flags_of(channel):
        return [trace.flags(trace.record(g, channel)) for g in range(2, len(trace.groups))]

    trouble = olt.FLAG_AIM | olt.FLAG_UNDERRUN
    trace.expect(not any(f & trouble for f in flags_of(1)), "on time")
    trace.expect(not any(f & trouble for f in flags_of(7)), "double")
    trace.expect(flags_of(10)[0] & olt.FLAG_AIM and not flags_of(10)[1] & olt.FLAG_AIM, "late")
    trace.expect(any(f & olt.FLAG_UNDERRUN for f in flags_of(19)), "missing")
    trace.expect(any(f & olt.FLAG_UNDERRUN for f in flags_of(26)), "overlap")
    trace.expect(not flags_of(31)[-1] & olt.FLAG_ACTIVE, "stop")
    trace.expect(trace.tracker.read(channel_register(1, STATE)) >> 4 & 15 == 2, "release")
    trace.expect(not any(trace.flags(r) & olt.FLAG_ACTIVE for c in (20, 21)
                         for r in trace.records() if (r[0] >> 16) & 31 == c), "stopped channels")
    for channel, slots in ((2, 8), (4, 0), (5, 0), (18, 2), (22, 0), (23, 0)):
        trace.expect(trace.tracker.read(channel_register(channel, STATE)) >> 4 & 15 == slots,
                     f"channel {channel} slots")
    trace.expect(length - 250 < reseeded_count < length and trace.tracker.channels[13].count < 1000,
                 "channel 13 must wrap after its seed write")
    loaded = trace.tracker.channels[14].count
    trace.expect(window < loaded < window + 700, f"channel 14 count {loaded} after the load in the window")
    trace.expect(commanded_count == moved_count, f"channel 8 count {commanded_count} after start and load")
    trace.expect([bool(f & olt.FLAG_ACTIVE) for f in flags_of(9)] == [True] * 3 + [False] * 6,
                 "channel 9 after start, stop and load")
    for channel in early:
        trace.expect([f & 3 for f in flags_of(channel)[:3]] ==
                     [olt.FLAG_ACTIVE | olt.FLAG_FIRST, olt.FLAG_ACTIVE if channel == 27 else 0, 0],
                     f"channel {channel} flags after an early stop")
        start_phase = trace.tracker.controls[channel].registers[START_PHASE]
        unwrapped = trace.record(2, channel)[3]
        trace.expect(abs(olt.sext(unwrapped - start_phase, 32)) < 0x8000,
                     f"channel {channel} first phase {unwrapped:#010x} from {start_phase:#010x}")
    return trace


@run
def history():
    """History wrap, a latched entry across the slice's write, HIST_NEWEST."""
    trace = Run("history")
    rng = random.Random(9)
    start = 29
    plans = [tracking_plan(12, 1, 0, start + 1, rng), tracking_plan(13, 0, 1, start + 1, rng),
             tracking_plan(0, 0, 2, start + 1, rng)]

    for channel in (12, 13):
        trace.write(HIST_PAGE, channel)
        for entry in range(32):
            trace.write_word(history_address(entry, 0), rng.getrandbits(64))
    trace.read(history_address(7, 0))
    trace.read(history_address(7, 1))
    trace.write(TIME, start)
    for plan in plans:
        trace.configure(plan, start + 1, segment_start=5)
    trace.settle()

    trace.strobe()
    trace.millisecond(SPACING)
    trace.millisecond(SPACING)

    # Half 0 before the slice writes entry 31, half 1 after it
    trace.fill(QUIET_AFTER)
    trace.write(HIST_PAGE, 12)
    trace.read(history_address(31, 0))
    trace.millisecond(SPACING)
    trace.fill(100)
    trace.read(history_address(31, 1))
    trace.read(history_address(31, 0))
    trace.read(history_address(31, 1))
    trace.read(HIST_NEWEST)
    trace.millisecond(SPACING)

    trace.fill(QUIET_AFTER)
    for page in (12, 13, 3):
        trace.write(HIST_PAGE, page)
        trace.read(HIST_NEWEST)
    trace.write(HIST_PAGE, 12)
    for entry in range(32):
        trace.read(history_address(entry, 0))
        trace.read(history_address(entry, 1))

    # Jump the time base so that entry 0 is written again 32 milliseconds on
    trace.write(TIME, 64)
    trace.millisecond(QUIET_AFTER + 80 * ACCESS_CYCLES)
    trace.millisecond(SPACING)
    trace.fill(QUIET_AFTER)
    trace.write(HIST_PAGE, 13)
    for entry in (0, 1, 2, 31):
        trace.read(history_address(entry, 0))
        trace.read(history_address(entry, 1))
    trace.read(HIST_NEWEST)
    trace.finish()

    times = [r[0] & 0xFFFF for r in trace.records() if (r[0] >> 16) & 31 == 12 and r[1] >> 17 & 1]
    trace.expect(times == [30, 31, 32, 33, 64], f"history times {times}")
    return trace


@run
def memories():
    """Every SRAM address and data bit through the windows, every register read-back."""
    trace = Run("memories")
    rng = random.Random(10)

    # Global registers, RO writes and unmapped addresses
    trace.read(ID)
    trace.write(ID, 0)
    trace.read(ID)
    trace.read(STATUS)
    trace.write(TIME, 0xA5C3F00F)
    trace.read(STATUS)
    trace.read(TIME)
    for page in (0x1F, 0x15, 0x0A, 0x00):
        trace.write(HIST_PAGE, page)
        trace.read(HIST_PAGE)
    for address in (0x005, 0x00F, 0x010, 0x0FF, 0x300, 0x3FF, 0x440, 0x7FF):
        trace.write(address, 0xFFFFFFFF)
        trace.read(address)

    # Channel registers: a pattern and its complement
    stored = (CFG, CODE_SEED, START_PHASE, START_EPOCH, CODE_FRAC, CODE_COUNT, CODE_STATE)
    patterns = {(c, o): rng.getrandbits(32) for c in range(32) for o in stored}
    for invert in (0, MASK32):
        for (channel, offset), value in patterns.items():
            trace.write(channel_register(channel, offset), value ^ invert)
        for (channel, offset) in patterns:
            trace.read(channel_register(channel, offset))
    # Reads of COMMAND and SEG_COMMIT, one channel in each slice, must leave every
    # channel's state alone although the port carries write data
    for channel in (0, 13, 18, 31):
        for offset in (STATE, COMMAND, SEG_COMMIT, 10, 15):
            trace.read(channel_register(channel, offset))
    for channel in range(32):
        trace.read(channel_register(channel, STATE))

    # Walking addresses and data in every SRAM
    walking = [0x00, 0xFF] + [1 << b for b in range(8)] + [0xFF ^ (1 << b) for b in range(8)]
    for memory in range(8):
        slice_index = memory & 3
        history = memory >= 4
        fillers = [a for a in rng.sample(range(256), 40) if a not in walking]
        addresses = walking + fillers[:32 - len(walking)]
        data = []
        for bit in range(32):
            one, zero = 1 << bit, MASK32 ^ (1 << bit)
            data.append((zero << 32) | one if history else (one << 32) | zero)
        rng.shuffle(data)

        def place(address):
            if history:
                page = 8 * slice_index + (address >> 5)
                if trace.tracker.hist_page != page:
                    trace.write(HIST_PAGE, page)
                return history_address(address & 31, 0)
            return 0x800 + 2 * ((slice_index << 8) | address)

        order = sorted(range(32), key=lambda i: addresses[i])
        for i in order:
            trace.write_word(place(addresses[i]), data[i])
        for i in order:
            base = place(addresses[i])
            trace.read(base)
            trace.read(base + 1)

    # A model write must leave the history entry of the same index alone
    for slice_index in range(4):
        trace.write_word(0x800 + 2 * ((slice_index << 8) | 0x01), rng.getrandbits(64))
        trace.write(HIST_PAGE, 8 * slice_index)
        trace.read(history_address(1, 0))
        trace.read(history_address(1, 1))
    trace.settle()

    trace.strobe()
    trace.millisecond(SPACING)
    trace.finish()
    return trace


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Write the bench's case files from the model.")
    parser.add_argument("runs", nargs="*", help="runs to write (default: all)")
    args = parser.parse_args()
    names = args.runs or list(RUNS)
    unknown = [name for name in names if name not in RUNS]
    if unknown:
        parser.error(f"unknown runs: {', '.join(unknown)}")

    CASES.mkdir(parents=True, exist_ok=True)
    write_hex(CASES / "samples.hex", TABLE, 4)
    write_hex(CASES / "coherent.hex", COHERENT, 4)

    print(f"{'run':<12} {'cycles':>9} {'strobes':>8} {'records':>8} {'accesses':>9}")
    for name in names:
        trace = RUNS[name]()
        records = trace.write_files()
        print(f"{name:<12} {trace.cycle:>9} {len(trace.groups):>8} {records:>8} {trace.accesses:>9}")


if __name__ == "__main__":
    main()
