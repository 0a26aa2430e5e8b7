# ============================================================================
# test_olt_model.py : self-tests of the reference model
# ============================================================================

import copy
import math
import os
import random
import sys
import time
from fractions import Fraction

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import olt_model as olt  # noqa: E402

MASK = 0xFFFFFFFF


# ============================================================================
# Helpers
# ============================================================================

def channel_base(channel):
    return 0x100 + 16 * channel


def load_segment(tracker, channel, slot, coefficients, start):
    for i, value in enumerate(coefficients):
        word = ((channel >> 3) << 8) | ((channel & 7) << 5) | (slot << 3) | i
        tracker.write(0x800 + 2 * word, value & olt.MASK32)
        tracker.write(0x801 + 2 * word, (value >> 32) & olt.MASK32)
    tracker.write(channel_base(channel) + olt.CH_SEG_COMMIT, (slot << 30) | start)


def quadratic_model(phase, doppler, doppler_rate):
    """Coefficients for phase + doppler t + doppler_rate t^2 / 2 (cycles, Hz, Hz/s)."""
    coefficients = [0] * 8
    coefficients[0] = int(phase * 2**32)
    coefficients[1] = round(doppler / 1e3 * 1024 * 2**32)
    coefficients[2] = round(doppler_rate / 2e6 * 1024**2 * 2**32)
    return coefficients


def nibble_arrays(samples, band):
    values = np.asarray(samples, dtype=np.int64)
    shift = 8 if band else 0
    return ((((values >> shift) & 15) ^ 8) - 8,
            (((values >> (shift + 4)) & 15) ^ 8) - 8)


def run_millisecond(tracker, samples, strobe=True):
    tracker.slot(samples[0], strobe)
    for sample in samples[1:]:
        tracker.slot(sample)


def random_channel(rng):
    channel = olt.Channel(rng.choice([3, 4, 5, 6]))
    channel.active = 1
    channel.band = rng.randint(0, 1)
    if channel.band == 0:
        channel.seed = olt.ca_seed(rng.randint(1, 32))
        channel.code = rng.getrandbits(20)
    else:
        channel.seed = rng.getrandbits(27)
        channel.code = rng.getrandbits(27)
    length = channel.length()
    channel.count = rng.choice([length - 3, length - 2, length - 1, 0,
                                rng.randrange(length), rng.randrange(1 << 21)])
    channel.phase = rng.getrandbits(48)
    channel.freq = olt.sext(rng.getrandbits(40), 40)
    channel.rate = olt.sext(rng.getrandbits(16), 16)
    channel.fraction = rng.getrandbits(32)
    channel.code_rate = rng.choice([olt.C0, rng.getrandbits(32), olt.MASK32, 0])
    channel.h1, channel.h2, channel.h3 = (rng.choice([-1, 0, 1]) for _ in range(3))
    channel.sum_i = [olt.sext(rng.getrandbits(22), 22) for _ in range(channel.lags)]
    channel.sum_q = [olt.sext(rng.getrandbits(22), 22) for _ in range(channel.lags)]
    channel.samples = rng.choice([0, 100, olt.COUNT_MAX - 5])
    return channel


# ============================================================================
# Code generators
# ============================================================================

def test_ca_code_first_chips():
    # first ten chips of PRN 1 to 10, octal, from IS-GPS-200 table 3-Ia
    expected = (0o1440, 0o1620, 0o1710, 0o1744, 0o1133,
                0o1455, 0o1131, 0o1454, 0o1626, 0o1504)
    assert olt.CA_G2_TAPS[0] == (2, 6) and olt.CA_G2_TAPS[1] == (3, 7)
    for prn, octal in enumerate(expected, start=1):
        chips = olt.ca_chips(prn, 10)
        assert int("".join(map(str, chips)), 2) == octal, (prn, chips)


def test_ca_code_from_channel():
    # a code load of all ones at chip count L-1 puts chip 0 into h0
    channel = olt.Channel(4)
    channel.seed = olt.ca_seed(7)
    channel.shadow[olt.SH_STATE_LOAD] = olt.CA_START
    channel.shadow[olt.SH_COUNT_LOAD] = olt.CA_LENGTH - 1
    channel.load_code()
    reference = olt.ca_chips(7, olt.CA_LENGTH)
    values = []
    for _ in range(2 * olt.CA_LENGTH + 5):
        values.append(channel.head())
        channel.advance()
    expected = [1 - 2 * chip for chip in reference]
    assert values == (expected * 3)[:len(values)]
    assert channel.count == 4


def test_l2c_slots_and_reload():
    channel = olt.Channel(4)
    channel.band = 1
    channel.seed = 0x5A5A5A5
    channel.shadow[olt.SH_STATE_LOAD] = 0x1234567
    channel.shadow[olt.SH_COUNT_LOAD] = olt.L2_LENGTH - 406
    channel.load_code()

    # CM slots give 0, CL chips change only on even counts
    chips = []
    while channel.count != 2:
        count = channel.count
        value = channel.head()
        code = channel.code
        channel.advance()
        if count % 2:
            assert value == 0 and channel.code == code
        else:
            assert value in (1, -1)
            chips.append((1 - value) // 2)
    assert len(chips) == 203 + 1
    assert channel.code == olt.l2_step(channel.seed)

    # the chips before the reload follow 1 + x^3 + ... + x^27
    exponents = (0, 3, 4, 5, 6, 9, 11, 13, 16, 19, 21, 24, 27)
    for n in range(len(chips) - 1 - 27):
        assert sum(chips[n + 27 - e] for e in exponents) % 2 == 0, n

    # the reload starts again from the seed
    assert chips[-1] == channel.seed & 1


# ============================================================================
# CORDIC, model evaluation, unwrapping
# ============================================================================

def test_cordic_angles():
    table = [round(math.atan(2.0**-i) / (2 * math.pi) * 2**20) for i in range(16)]
    assert list(olt.CORDIC_ANGLES) == table


def test_cordic_against_atan2():
    # The shifts truncate, so small prompts lose about 2/|prompt| cycle.
    rng = random.Random(11)
    for _ in range(30000):
        angle = rng.random() * 2 * math.pi
        magnitude = 2.0 ** rng.uniform(4, 21)
        x = max(-(1 << 21), min((1 << 21) - 1, round(magnitude * math.cos(angle))))
        y = max(-(1 << 21), min((1 << 21) - 1, round(magnitude * math.sin(angle))))
        reference = math.atan2(y, x) / (2 * math.pi)
        error = abs((olt.cordic(x, y) / 2**16 - reference + 0.5) % 1.0 - 0.5)
        size = math.hypot(x, y)
        if size >= 1 << 14:
            assert error <= 2.0**-14, (x, y, error)
        assert error <= 2.0**-14 + 2 / size, (x, y, error)


def test_horner_exact():
    rng = random.Random(12)
    for _ in range(3000):
        coefficients = [rng.getrandbits(64) for _ in range(8)]
        if rng.random() < 0.5:
            coefficients = [olt.sext(value, 64) >> rng.randint(8, 60) for value in coefficients]
        tau = rng.randrange(1000)

        # nested floor with exact rationals, wrapped to 64 bits
        value = olt.sext(coefficients[7], 64)
        for i in range(6, -1, -1):
            value = olt.sext(olt.sext(coefficients[i], 64) + math.floor(Fraction(value * tau, 1024)), 64)
        assert olt.horner(coefficients, tau) == value

    # without wrap the floors lose less than one unit per step
    for _ in range(3000):
        coefficients = [rng.randint(-(1 << 40), 1 << 40) >> (6 * i) for i in range(8)]
        tau = rng.randrange(1000)
        exact = sum(Fraction(a) * Fraction(tau, 1024)**i for i, a in enumerate(coefficients))
        assert -7 < olt.horner(coefficients, tau) - exact <= 0


def test_unwrap_half_plane():
    # L1 C/A folds a half-cycle jump and flags it, L2C keeps it
    up = 0x00050000
    assert olt.unwrap(up, 0x8000, up, 0) == (up, 1)
    assert olt.unwrap(up, 0x3FFF, up, 0) == (up + 0x3FFF, 0)
    assert olt.unwrap(up, 0x4000, up, 0) == (up - 0x4000, 1)
    assert olt.unwrap(up, -0x4001, up, 0) == (up + 0x3FFF, 1)
    assert olt.unwrap(up, -0x4000, up, 1) == (up - 0x4000, 0)
    assert olt.unwrap(up, 0x7FFF, up, 1) == (up + 0x7FFF, 0)


# ============================================================================
# Correlator
# ============================================================================

def test_vector_against_scalar_channel():
    rng = random.Random(13)
    for _ in range(150):
        scalar = random_channel(rng)
        vector = copy.deepcopy(scalar)
        samples = [rng.getrandbits(16) for _ in range(rng.randint(1, 2500))]
        for sample in samples:
            scalar.step(sample)
        vector.run(*nibble_arrays(samples, vector.band))
        assert vars(scalar) == vars(vector)


def test_vector_against_scalar_tracker():
    trackers = [olt.Tracker(4, scalar=True), olt.Tracker(4)]
    rng = random.Random(14)
    streams = [[rng.getrandbits(16) for _ in range(4200)] for _ in range(5)]
    for tracker in trackers:
        for channel, band in ((3, 0), (12, 1)):
            load_segment(tracker, channel, 1, quadratic_model(0.7, 31e3 - channel * 1e3, -40), 0)
            tracker.write(channel_base(channel) + olt.CH_CFG, band)
            tracker.write(channel_base(channel) + olt.CH_CODE_SEED, olt.ca_seed(4) if band == 0 else 0x2A5F00D)
            tracker.write(channel_base(channel) + olt.CH_CODE_STATE, olt.CA_START if band == 0 else 0x0F0F0F0)
            tracker.write(channel_base(channel) + olt.CH_CODE_COUNT, 1000)
            tracker.write(channel_base(channel) + olt.CH_COMMAND, 1)
        for stream in streams:
            run_millisecond(tracker, stream[:3000])
            tracker.idle(400)
            for sample in stream[3000:]:
                tracker.slot(sample)
    scalar, vector = (tracker.records() for tracker in trackers)
    assert len(scalar) == 4 * 32
    assert scalar == vector
    assert any(record[1] & (olt.FLAG_ACTIVE << 17) for record in vector)


# ============================================================================
# Steering
# ============================================================================

def test_steering_lands_on_model():
    tracker = olt.Tracker(4)
    channel = 9
    load_segment(tracker, channel, 2, quadratic_model(0.3, 40e3, 50), 0)
    tracker.write(channel_base(channel) + olt.CH_COMMAND, 1)
    landed = []
    for _ in range(9):
        run_millisecond(tracker, [0] * olt.N)
        model = tracker.model(channel, tracker.time)
        error = olt.sext(tracker.channels[channel].phase - (model << 16), 48) / 2**48
        landed.append(abs(error))

    # Strobe 1 loads the phase, and every later strobe lands on the model.
    assert landed[1] < 1e-9
    assert max(landed[2:]) < 1e-3, landed


def test_steering_rates():
    # quadratic model: the second difference gives the rate directly
    second = 1 << 20
    m0, m1, m2 = 0, 5 << 32, (10 << 32) + second
    freq, rate, code_rate, phase_load = olt.steer(m0, m1, m2, 0, starting=True)
    assert rate == olt.sat((second * olt.K2) >> 32, 16)
    assert phase_load == 0
    assert abs(freq * 2**-40 * olt.N - (m2 - m1) / 2**32) < 1e-3
    assert code_rate == (olt.C0 + ((freq * olt.KB_L1) >> 32)) & olt.MASK32


# ============================================================================
# Time base
# ============================================================================

def test_time_base_advance():
    tracker = olt.Tracker(4)
    tracker.slot(0, True)
    assert tracker.time == 0 and tracker.records() == []

    steps = ((olt.CYCLES, 1), (2 * olt.CYCLES, 2), (20000, 1), (199_499, 1),
             (199_500, 2), (3 * olt.CYCLES, 3))
    for cycles, advance in steps:
        before = tracker.time
        tracker.idle(cycles - 4)
        tracker.slot(0, True)
        assert tracker.time == before + advance, (cycles, tracker.time - before)
        records = tracker.records()
        assert len(records) == 32
        assert all(record[0] == (0xA7 << 24) | (index << 16) | before for index, record in enumerate(records))

    # a pending write wins over the advance, also on the first strobe after reset
    tracker.write(olt.REG_TIME, 0xFFFFFFFF)
    tracker.idle(olt.CYCLES - 4)
    tracker.slot(0, True)
    assert tracker.time == 0xFFFFFFFF
    tracker.idle(olt.CYCLES - 4)
    tracker.slot(0, True)
    assert tracker.time == 0
    assert len(tracker.records()) == 64

    tracker.reset_core()
    tracker.write(olt.REG_TIME, 500)
    tracker.idle(3 * olt.CYCLES)
    tracker.slot(0, True)
    assert tracker.time == 500 and tracker.records() == []


# ============================================================================
# Registers
# ============================================================================

def test_register_readback():
    tracker = olt.Tracker(4)
    rng = random.Random(15)
    assert tracker.read(olt.REG_ID) == 0x4F4C5401

    # global registers
    tracker.write(olt.REG_ID, 0)
    tracker.write(olt.REG_HIST_NEWEST, 77)
    assert tracker.read(olt.REG_ID) == 0x4F4C5401
    assert tracker.read(olt.REG_HIST_NEWEST) == 0
    assert tracker.read(olt.REG_STATUS) == 0
    tracker.write(olt.REG_TIME, 0x12345678)
    assert tracker.read(olt.REG_TIME) == 0 and tracker.read(olt.REG_STATUS) == 1
    tracker.write(olt.REG_HIST_PAGE, 0xFFFFFFFF)
    assert tracker.read(olt.REG_HIST_PAGE) == 0x1F
    tracker.slot(0, True)
    assert tracker.read(olt.REG_TIME) == 0x12345678 and tracker.read(olt.REG_STATUS) == 2

    # channel registers
    widths = {olt.CH_CFG: 1, olt.CH_CODE_SEED: 27, olt.CH_START_PHASE: 32, olt.CH_START_EPOCH: 24,
              olt.CH_CODE_FRAC: 32, olt.CH_CODE_COUNT: 21, olt.CH_CODE_STATE: 27}
    written = {}
    sent = {}
    for channel in range(32):
        for offset, width in widths.items():
            mask = (1 << width) - 1
            if offset == olt.CH_CFG and channel == 0:
                continue
            value = rng.getrandbits(32)
            tracker.write(channel_base(channel) + offset, value)
            sent[channel, offset] = value & mask
            written[channel, offset] = value & mask if offset in olt.READ_BACK else 0
    for (channel, offset), value in written.items():
        assert tracker.read(channel_base(channel) + offset) == value, (channel, offset)
    for channel in range(32):
        for offset in (olt.CH_COMMAND, 10, 11, 12, 13, 14, 15):
            tracker.write(channel_base(channel) + offset, 0xFFFFFFF8 if offset == olt.CH_COMMAND else MASK)
            assert tracker.read(channel_base(channel) + offset) == 0
        tracker.write(channel_base(channel) + olt.CH_STATE, MASK)
        assert tracker.read(channel_base(channel) + olt.CH_STATE) == 0
        tracker.write(channel_base(channel) + olt.CH_SEG_COMMIT, (1 << 30) | (channel << 10))
        assert tracker.read(channel_base(channel) + olt.CH_SEG_COMMIT) == 0
        assert tracker.read(channel_base(channel) + olt.CH_STATE) == 1 << 5

    # forwarding of the code registers to the shadow set
    shadow = tracker.channels[5].shadow
    assert shadow[olt.SH_SEED] == sent[5, olt.CH_CODE_SEED]
    assert shadow[olt.SH_FRAC_LOAD] == sent[5, olt.CH_CODE_FRAC]
    assert shadow[olt.SH_COUNT_LOAD] == sent[5, olt.CH_CODE_COUNT]
    assert shadow[olt.SH_STATE_LOAD] == sent[5, olt.CH_CODE_STATE]

    # STATE: command, slots and stop
    base = channel_base(0)
    tracker.write(base + olt.CH_COMMAND, 1)
    tracker.write(base + olt.CH_SEG_COMMIT, (3 << 30) | 4000)
    tracker.write(base + olt.CH_SEG_COMMIT, (1 << 30) | 5000)
    tracker.write(base + olt.CH_SEG_COMMIT, (2 << 30) | 3000)
    assert tracker.read(base + olt.CH_STATE) == 1 | (0b1110 << 4)
    tracker.write(base + olt.CH_COMMAND, 2)
    assert tracker.read(base + olt.CH_STATE) & 3 == 3
    tracker.idle(olt.CYCLES - 4)
    tracker.slot(0, True)
    assert tracker.read(base + olt.CH_STATE) == 0

    # unmapped space
    for address in (0x005, 0x00F, 0x010, 0x0FF, 0x300, 0x3FF, 0x440, 0x7FF):
        tracker.write(address, MASK)
        assert tracker.read(address) == 0, hex(address)


def test_memory_windows():
    tracker = olt.Tracker(4)
    rng = random.Random(16)

    # every model word, every address bit
    words = {}
    for word in range(1024):
        value = rng.getrandbits(64)
        tracker.write(0x800 + 2 * word, value & olt.MASK32)
        tracker.write(0x801 + 2 * word, value >> 32)
        words[word] = value
    for word, value in words.items():
        assert tracker.read(0x800 + 2 * word) == value & olt.MASK32
        assert tracker.read(0x801 + 2 * word) == value >> 32
    assert tracker.model_sram[2][0x35] == words[0x235]

    # history pages
    for channel in (0, 9, 31):
        tracker.write(olt.REG_HIST_PAGE, channel)
        for entry in range(32):
            tracker.write(0x400 + 2 * entry, channel * 1000 + entry)
            tracker.write(0x401 + 2 * entry, entry << 8)
    for channel in (0, 9, 31):
        tracker.write(olt.REG_HIST_PAGE, channel)
        for entry in range(32):
            assert tracker.read(0x400 + 2 * entry) == channel * 1000 + entry
            assert tracker.read(0x401 + 2 * entry) == entry << 8
    assert tracker.history_sram[1][(1 << 5) | 7] == (7 << 40) | 9007

    # one latch and one buffer for both windows
    tracker.read(0x800)
    assert tracker.read(0x401 + 2 * 5) == words[0] >> 32
    tracker.write(0x800 + 2 * 3, 0xCAFE)
    tracker.write(0x401, 0xBEEF)
    assert tracker.history_sram[3][(7 << 5) | 0] == (0xBEEF << 32) | 0xCAFE
    assert tracker.read(0x800 + 2 * 3) == words[3] & olt.MASK32

    tracker.reset_core()
    assert tracker.model_sram[0][3] == words[3]


def test_window_across_core_reset():
    # a half-1 write or read served again after a core reset
    tracker = olt.Tracker(4)
    word = 0x800 + 2 * 0x1A5
    tracker.write(word, 0x89ABCDEF)
    tracker.write(word + 1, 0x01234567)
    tracker.reset_core()
    tracker.write(word + 1, 0x01234567)
    assert tracker.model_sram[1][0xA5] == 0x0123456789ABCDEF

    tracker.write(word, 0x76543210)
    tracker.reset_core()
    tracker.write(word + 1, 0xFEDCBA98)
    assert tracker.read(word) == 0x76543210
    tracker.reset_core()
    assert tracker.read(word + 1) == 0xFEDCBA98


# ============================================================================
# Segments and records
# ============================================================================

def test_segment_release():
    tracker = olt.Tracker(4)
    base = channel_base(17)
    tracker.write(olt.REG_TIME, 1999)
    tracker.slot(0, True)
    tracker.write(base + olt.CH_SEG_COMMIT, (0 << 30) | 1000)
    tracker.write(base + olt.CH_SEG_COMMIT, (1 << 30) | 2000)
    tracker.write(base + olt.CH_SEG_COMMIT, (2 << 30) | 1500)
    assert (tracker.read(base + olt.CH_STATE) >> 4) & 15 == 0b0100
    tracker.write(base + olt.CH_SEG_COMMIT, (0 << 30) | 1000)
    tracker.write(base + olt.CH_SEG_COMMIT, (1 << 30) | 2000)
    assert (tracker.read(base + olt.CH_STATE) >> 4) & 15 == 0b0011

    for expected in (0b0011, 0b0011, 0b0010):
        tracker.idle(olt.CYCLES - 4)
        tracker.slot(0, True)
        assert (tracker.read(base + olt.CH_STATE) >> 4) & 15 == expected, tracker.time
    assert tracker.time == 2002


def test_record_flow():
    tracker = olt.Tracker(4)
    channel = 22
    base = channel_base(channel)
    load_segment(tracker, channel, 0, quadratic_model(0.25, -12e3, 0), 10)
    tracker.write(base + olt.CH_CFG, 1)
    tracker.write(base + olt.CH_START_PHASE, 0x00070000)
    tracker.write(base + olt.CH_START_EPOCH, 12)
    tracker.write(base + olt.CH_COMMAND, 1)
    tracker.write(olt.REG_TIME, 9)

    kinds = []
    for _ in range(6):
        run_millisecond(tracker, [0x5300] * olt.N)
        records = tracker.records()
        if records:
            assert [len(record) for record in records] == [12] * 32
            kinds.append(records[channel][1] >> 17)
    band = olt.FLAG_BAND
    assert kinds[:3] == [band] * 3, kinds
    assert kinds[3] == band | olt.FLAG_ACTIVE | olt.FLAG_FIRST
    assert kinds[4] == band | olt.FLAG_ACTIVE

    # the first record starts from START_PHASE and is written to history
    tracker.write(olt.REG_HIST_PAGE, channel)
    assert tracker.read(olt.REG_HIST_NEWEST) == 13
    entry = tracker.read(0x400 + 2 * 12)
    assert abs(olt.sext(entry - 0x00070000, 32)) < 0x8000


def test_command_bits():
    tracker = olt.Tracker(4)
    loaded, stopped, idle = 3, 5, 6
    for channel in (loaded, stopped):
        load_segment(tracker, channel, 0, quadratic_model(0.5, 3e3, 0), 8)
        tracker.write(channel_base(channel) + olt.CH_START_EPOCH, 10)
        tracker.write(channel_base(channel) + olt.CH_COMMAND, 1)
    tracker.write(olt.REG_TIME, 9)
    for _ in range(2):
        run_millisecond(tracker, [0x0011] * olt.N)
    assert [tracker.controls[c].state for c in (loaded, stopped, idle)] == [olt.ACTIVE, olt.ACTIVE, olt.IDLE]

    # start and load together on an active channel: the load acts
    base = channel_base(loaded)
    tracker.write(base + olt.CH_CODE_FRAC, 0x40000000)
    tracker.write(base + olt.CH_CODE_COUNT, 500)
    tracker.write(base + olt.CH_CODE_STATE, 0x2AA55)
    tracker.write(base + olt.CH_COMMAND, 5)
    assert tracker.controls[loaded].state == olt.ACTIVE and tracker.controls[loaded].load_request

    # stop wins over start and load
    tracker.write(channel_base(stopped) + olt.CH_COMMAND, 7)
    assert tracker.controls[stopped].state == olt.STOPPING
    assert not tracker.controls[stopped].load_request

    # on an idle channel the start acts and the load does not, nor on an armed one
    tracker.write(channel_base(idle) + olt.CH_COMMAND, 5)
    tracker.write(channel_base(idle) + olt.CH_COMMAND, 4)
    assert tracker.controls[idle].state == olt.ARMED and not tracker.controls[idle].load_request

    run_millisecond(tracker, [0x0011] * olt.N)
    assert tracker.channels[loaded].shadow[olt.SH_CONTROL] & 8
    assert tracker.controls[stopped].state == olt.IDLE
    run_millisecond(tracker, [0x0011] * olt.N)
    assert tracker.channels[loaded].count == 500
    assert tracker.channels[loaded].fraction == 0x40000000
    assert not tracker.channels[stopped].active


def test_first_flag_after_early_stop():
    # stops before the first active record, in the first correlated
    # millisecond and between the starting processing and the next strobe
    tracker = olt.Tracker(4)
    in_first, before_first = 9, 20
    start_phase = 0x12345678
    for channel in (in_first, before_first):
        base = channel_base(channel)
        load_segment(tracker, channel, 1, quadratic_model(0.75, -2e3, 0), 8)
        tracker.write(base + olt.CH_START_PHASE, start_phase)
        tracker.write(base + olt.CH_START_EPOCH, 10)
        tracker.write(base + olt.CH_COMMAND, 1)
    tracker.write(olt.REG_TIME, 9)

    run_millisecond(tracker, [0x0033] * olt.N)
    tracker.write(channel_base(before_first) + olt.CH_COMMAND, 2)
    run_millisecond(tracker, [0x0033] * olt.N)
    tracker.write(channel_base(in_first) + olt.CH_COMMAND, 2)
    run_millisecond(tracker, [0x0033] * olt.N)
    records = tracker.records()
    for channel in (in_first, before_first):
        assert [record[1] >> 17 & 3 for record in records if record[0] >> 16 & 31 == channel] == \
            [0, olt.FLAG_ACTIVE | olt.FLAG_FIRST], channel
        record = records[-32 + channel]
        assert abs(olt.sext(record[3] - start_phase, 32)) < 0x8000, hex(record[3])

    # the later stop lets the channel run one more millisecond
    for flags in ((olt.FLAG_ACTIVE, 0), (0, 0)):
        run_millisecond(tracker, [0x0033] * olt.N)
        records = tracker.records()
        assert (records[in_first][1] >> 17 & 3, records[before_first][1] >> 17 & 3) == flags


def test_throughput_all_channels():
    tracker = olt.Tracker(4)
    rng = random.Random(17)
    for channel in range(32):
        band = channel % 2
        load_segment(tracker, channel, channel % 4,
                     quadratic_model(rng.random(), rng.uniform(-40e3, 40e3), rng.uniform(-60, 60)), 0)
        tracker.write(channel_base(channel) + olt.CH_CFG, band)
        tracker.write(channel_base(channel) + olt.CH_CODE_SEED,
                      olt.ca_seed(channel + 1) if band == 0 else rng.getrandbits(27))
        tracker.write(channel_base(channel) + olt.CH_CODE_STATE,
                      olt.CA_START if band == 0 else rng.getrandbits(27))
        tracker.write(channel_base(channel) + olt.CH_COMMAND, 1)
    generator = np.random.default_rng(17)
    for _ in range(3):
        run_millisecond(tracker, [0] * olt.N)
    tracker.records()

    started = time.perf_counter()
    for _ in range(4):
        run_millisecond(tracker, generator.integers(0, 1 << 16, olt.N).tolist())
    run_millisecond(tracker, [0] * 16)
    elapsed = time.perf_counter() - started
    records = tracker.records()
    assert len(records) == 5 * 32
    assert all(record[1] >> 17 & olt.FLAG_ACTIVE and record[1] & 0x1FFFF == olt.N for record in records)
    assert elapsed < 20, elapsed


# ============================================================================
# Runner
# ============================================================================

def main():
    tests = [(name, value) for name, value in sorted(globals().items())
             if name.startswith("test_") and callable(value)]
    failed = 0
    for name, function in tests:
        try:
            function()
            print("PASS  " + name)
        except Exception as error:
            failed += 1
            print("FAIL  %s: %s: %s" % (name, type(error).__name__, error))
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
