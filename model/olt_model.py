# ============================================================================
# olt_model.py : bit-exact reference model of the tracker
# ============================================================================

import numpy as np

# ============================================================================
# Constants
# ============================================================================

N               = 33_250
T               = 552_764_625
CYCLES          = 133_000
K1              = 129_172
K2              = 254_599
C0              = 132_142_904
KB_L1           = 10_894
KB_L2           = 13_981
C0K1            = 17_069_163_195_488

CA_LENGTH       = 1_023
L2_LENGTH       = 1_534_500
L2_TAPS         = 0x494953C
CA_START        = 0xFFFFF

COUNT_MAX       = 131_071
STROBE_SPACING  = 16_384
SYNC            = 0xA7
ID_VALUE        = 0x4F4C5401

MASK24          = (1 << 24) - 1
MASK32          = (1 << 32) - 1
MASK48          = (1 << 48) - 1

CORDIC_ANGLES = (131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
                 652, 326, 163, 81, 41, 20, 10, 5)

# wipe-off table, index P[47:45]
COS_TABLE = (2, 1, -1, -2, -2, -1, 1, 2)
SIN_TABLE = (1, 2, 2, 1, -1, -2, -2, -1)

# channel states, encoded as in STATE[1:0]
IDLE            = 0
ARMED           = 1
ACTIVE          = 2
STOPPING        = 3

# record flags, beat 1 bit 17+k
FLAG_ACTIVE     = 1 << 0
FLAG_FIRST      = 1 << 1
FLAG_COUNT      = 1 << 2
FLAG_UNDERRUN   = 1 << 3
FLAG_AIM        = 1 << 4
FLAG_DATA_BIT   = 1 << 5
FLAG_BAND       = 1 << 6
FLAG_GAP        = 1 << 7

# global registers
REG_ID          = 0x000
REG_TIME        = 0x001
REG_STATUS      = 0x002
REG_HIST_PAGE   = 0x003
REG_HIST_NEWEST = 0x004

# channel register offsets
CH_CFG          = 0
CH_CODE_SEED    = 1
CH_START_PHASE  = 2
CH_START_EPOCH  = 3
CH_CODE_FRAC    = 4
CH_CODE_COUNT   = 5
CH_CODE_STATE   = 6
CH_COMMAND      = 7
CH_STATE        = 8
CH_SEG_COMMIT   = 9

# read-back mask of every stored channel register
CHANNEL_MASKS = {
    CH_CFG:         0x1,
    CH_CODE_SEED:   0x7FFFFFF,
    CH_START_PHASE: MASK32,
    CH_START_EPOCH: MASK24,
    CH_CODE_FRAC:   MASK32,
    CH_CODE_COUNT:  0x1FFFFF,
    CH_CODE_STATE:  0x7FFFFFF,
}

# code registers go straight to the partition and read as 0
READ_BACK = (CH_CFG, CH_START_PHASE, CH_START_EPOCH)

# shadow register codes on the cmd_ bus
SH_FREQ         = 0
SH_RATE         = 1
SH_CODE_RATE    = 2
SH_PHASE_LOAD   = 3
SH_FRAC_LOAD    = 4
SH_COUNT_LOAD   = 5
SH_STATE_LOAD   = 6
SH_SEED         = 7
SH_CONTROL      = 8

# largest block of samples handed to numpy at once, to keep int64 sums exact
BLOCK = 1 << 16

# IS-GPS-200, table 3-Ia: G2 tap pairs of the C/A code for PRN 1 to 32
CA_G2_TAPS = (
    (2, 6), (3, 7), (4, 8), (5, 9), (1, 9), (2, 10), (1, 8), (2, 9),
    (3, 10), (2, 3), (3, 4), (5, 6), (6, 7), (7, 8), (8, 9), (9, 10),
    (1, 4), (2, 5), (3, 6), (4, 7), (5, 8), (6, 9), (1, 3), (4, 6),
    (5, 7), (6, 8), (7, 9), (8, 10), (1, 6), (2, 7), (3, 8), (4, 9),
)


# ============================================================================
# Integer helpers
# ============================================================================

def sext(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def ca_seed(prn):
    first, second = CA_G2_TAPS[prn - 1]
    return ((second - 1) << 4) | (first - 1)


# ============================================================================
# Code generators
# ============================================================================

def _stage(register, stage):
    return (register >> (stage - 1)) & 1


def _lfsr_table(taps):
    table = []
    for state in range(1024):
        feedback = 0
        for tap in taps:
            feedback ^= _stage(state, tap)
        table.append(((state << 1) & 0x3FF) | feedback)
    return table


G1_NEXT = _lfsr_table((3, 10))
G2_NEXT = _lfsr_table((2, 3, 6, 8, 9, 10))


def ca_step(register):
    return G1_NEXT[register & 0x3FF] | (G2_NEXT[(register >> 10) & 0x3FF] << 10)


def ca_chip(register, seed):
    # taps above 10 have no G2 stage and read as 0
    g1 = register & 0x3FF
    g2 = (register >> 10) & 0x3FF
    first = (seed & 0xF) + 1
    second = ((seed >> 4) & 0xF) + 1
    chip = _stage(g1, 10)
    if first <= 10:
        chip ^= _stage(g2, first)
    if second <= 10:
        chip ^= _stage(g2, second)
    return chip


def l2_step(register):
    return (register >> 1) ^ (L2_TAPS if register & 1 else 0)


def ca_chips(prn, count):
    seed = ca_seed(prn)
    register = CA_START
    chips = []
    for _ in range(count):
        chips.append(ca_chip(register, seed))
        register = ca_step(register)
    return chips


# ============================================================================
# Model evaluation, CORDIC, steering
# ============================================================================

def horner(coefficients, tau):
    m = sext(coefficients[7], 64)
    for i in range(6, -1, -1):
        m = sext(sext(coefficients[i], 64) + ((m * tau) >> 10), 64)
    return m


def cordic(x, y):
    z = 0
    if x < 0:
        x, y, z = -x, -y, 1 << 19
    for i, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
    return sext((z + 8) >> 4, 16)


def steer(m0, m1, m2, band, phase=0, freq=0, rate=0, deficit=0, starting=False):
    """Shadow set for the next millisecond: (freq, rate, code_rate, phase_load)."""
    phase_load = None
    if starting:
        phase_load = m1 & MASK32
        predicted = phase_load << 16
        deficit = 0
    else:
        predicted = ((phase << 16) + N * (freq << 8) + T * rate) & MASK48
    error = sext((m1 << 16) - predicted, 48)

    second = sat(sext(m2 - 2 * m1 + m0, 64), 40)
    new_rate = sat((second * K2) >> 32, 16)

    step = sat((((m2 - m1) << 16) - T * new_rate + error) >> 8, 47)
    new_freq = sat((step * K1) >> 32, 32)

    kb = KB_L1 if band == 0 else KB_L2
    code_rate = (C0 + ((new_freq * kb) >> 32) + ((deficit * C0K1) >> 32)) & MASK32
    return new_freq, new_rate, code_rate, phase_load


def unwrap(model_phase, residual, predicted, band):
    """Unwrapped phase and data bit from Mr, r and Up."""
    d = sext(model_phase + residual - predicted, 16)
    data_bit = 0
    if band == 0:
        if d >= 0x4000:
            d -= 0x8000
            data_bit = 1
        elif d < -0x4000:
            d += 0x8000
            data_bit = 1
    return (predicted + d) & MASK32, data_bit


def sample_nibbles(sample, band):
    shift = 8 if band else 0
    return sext(sample >> shift, 4), sext(sample >> (shift + 4), 4)


# ============================================================================
# Correlator channel (partition side)
# ============================================================================

class Channel:

    def __init__(self, lags):
        self.lags = lags

        # running state
        self.active = 0
        self.band = 0
        self.seed = 0
        self.phase = 0
        self.freq = 0
        self.rate = 0
        self.fraction = 0
        self.code_rate = 0
        self.count = 0
        self.code = 0
        self.h1 = self.h2 = self.h3 = 0
        self.sum_i = [0] * lags
        self.sum_q = [0] * lags
        self.samples = 0

        # shadow set
        self.shadow = [0] * 9
        self.ready = False

        # dump buffer
        self.dump_i = [0] * lags
        self.dump_q = [0] * lags
        self.dump_phase = 0
        self.dump_freq = 0
        self.dump_rate = 0
        self.dump_active = 0
        self.dump_samples = 0

    # shadow writes
    def command(self, code, data):
        if code == SH_RATE:
            data &= 0xFFFF
        elif code == SH_COUNT_LOAD:
            data &= 0x1FFFFF
        elif code in (SH_STATE_LOAD, SH_SEED):
            data &= 0x7FFFFFF
        elif code == SH_CONTROL:
            data &= 0xF
        self.shadow[code] = data & MASK32
        if code == SH_CONTROL:
            self.ready = True

    # code generator
    def length(self):
        return CA_LENGTH if self.band == 0 else L2_LENGTH

    def head(self):
        if self.band == 0:
            return 1 - 2 * ca_chip(self.code, self.seed)
        if self.count % 2 == 0:
            return 1 - 2 * (self.code & 1)
        return 0

    def advance(self):
        self.h3, self.h2, self.h1 = self.h2, self.h1, self.head()
        length = self.length()
        if self.band == 0 or self.count % 2 == 0:
            if self.count == length - 2:
                self.code = CA_START if self.band == 0 else self.seed
            elif self.band == 0:
                self.code = ca_step(self.code)
            else:
                self.code = l2_step(self.code)
        self.count = (self.count + 1) % length

    def load_code(self):
        self.fraction = self.shadow[SH_FRAC_LOAD]
        self.count = self.shadow[SH_COUNT_LOAD]
        self.code = self.shadow[SH_STATE_LOAD]
        if self.band == 0:
            self.code &= CA_START
        self.h1 = self.h2 = self.h3 = 0

    # strobe commit and dump
    def strobe(self):
        was_active = self.active
        if was_active:
            self.dump_i = list(self.sum_i)
            self.dump_q = list(self.sum_q)
            self.dump_samples = self.samples
        else:
            self.dump_i = [0] * self.lags
            self.dump_q = [0] * self.lags
            self.dump_samples = 0

        if self.ready:
            control = self.shadow[SH_CONTROL]
            self.freq = sext(sext(self.shadow[SH_FREQ], 32) << 8, 40)
            self.rate = sext(self.shadow[SH_RATE], 16)
            self.code_rate = self.shadow[SH_CODE_RATE]
            self.active = control & 1
            self.band = (control >> 1) & 1
            if control & 8:
                self.seed = self.shadow[SH_SEED]
            if control & 4:
                self.phase = self.shadow[SH_PHASE_LOAD] << 16
            if control & 8:
                self.load_code()
            self.ready = False

        # phase, frequency and rate follow the state after the commit
        if self.active:
            self.dump_phase = self.phase >> 16
            self.dump_freq = sext(self.freq >> 8, 32)
            self.dump_rate = self.rate
        else:
            self.dump_phase = self.dump_freq = self.dump_rate = 0
        self.dump_active = was_active

        if self.active:
            self.sum_i = [0] * self.lags
            self.sum_q = [0] * self.lags
            self.samples = 0

    def dump_words(self):
        words = []
        for lag in range(self.lags):
            words.append(self.dump_i[lag] & MASK32)
            words.append(self.dump_q[lag] & MASK32)
        words.append(self.dump_phase & MASK32)
        words.append(self.dump_freq & MASK32)
        words.append(((self.dump_rate & 0xFFFF) << 16) | self.dump_active)
        words.append(self.dump_samples)
        return words

    # scalar reference path
    def step(self, sample):
        i, q = sample_nibbles(sample, self.band)
        index = self.phase >> 45
        wiped_i = i * COS_TABLE[index] + q * SIN_TABLE[index]
        wiped_q = q * COS_TABLE[index] - i * SIN_TABLE[index]

        half = self.fraction >> 31
        replica = (self.head(), self.h1, self.h2, self.h3)
        for lag in range(self.lags):
            offset = (half + 1 - lag) >> 1
            value = replica[1 - offset]
            self.sum_i[lag] = sext(self.sum_i[lag] + value * wiped_i, 22)
            self.sum_q[lag] = sext(self.sum_q[lag] + value * wiped_q, 22)
        self.samples = min(self.samples + 1, COUNT_MAX)

        self.phase = (self.phase + self.freq) & MASK48
        self.freq = sext(self.freq + self.rate, 40)

        total = self.fraction + self.code_rate
        self.fraction = total & MASK32
        if total >> 32:
            self.advance()

    # vectorised path
    def run(self, block_i, block_q):
        length = len(block_i)
        for start in range(0, length, BLOCK):
            stop = min(start + BLOCK, length)
            self._run_block(block_i[start:stop], block_q[start:stop])

    def _run_block(self, block_i, block_q):
        length = len(block_i)
        index = np.arange(length, dtype=np.int64)

        # carrier
        half_range = 1 << 39
        freqs = ((self.freq + index * self.rate + half_range) & ((1 << 40) - 1)) - half_range
        running = np.cumsum(freqs)
        phases = (self.phase + running - freqs) & MASK48
        carrier = phases >> 45
        cos = np.asarray(COS_TABLE, dtype=np.int64)[carrier]
        sin = np.asarray(SIN_TABLE, dtype=np.int64)[carrier]
        wiped_i = block_i * cos + block_q * sin
        wiped_q = block_q * cos - block_i * sin

        # code phase and chip history
        code_total = self.fraction + index * self.code_rate
        advances = code_total >> 32
        half = (code_total >> 31) & 1
        end_total = self.fraction + length * self.code_rate
        sequence = [self.h3, self.h2, self.h1, self.head()]
        for _ in range(end_total >> 32):
            self.advance()
            sequence.append(self.head())
        replica_values = np.asarray(sequence, dtype=np.int64)

        # lags, with h[k] of a sample at sequence[3 + advances - k]
        for lag in range(self.lags):
            offset = (half + 1 - lag) >> 1
            replica = replica_values[advances + 2 + offset]
            self.sum_i[lag] = sext(self.sum_i[lag] + int(np.dot(replica, wiped_i)), 22)
            self.sum_q[lag] = sext(self.sum_q[lag] + int(np.dot(replica, wiped_q)), 22)
        self.samples = min(self.samples + length, COUNT_MAX)

        self.phase = (self.phase + int(running[-1])) & MASK48
        self.freq = sext(self.freq + length * self.rate, 40)
        self.fraction = end_total & MASK32


# ============================================================================
# Channel control (slice side)
# ============================================================================

class Control:

    def __init__(self):
        self.state = IDLE
        self.registers = {offset: 0 for offset in CHANNEL_MASKS}
        self.slot_committed = [False] * 4
        self.slot_start = [0] * 4
        self.first = False
        self.load_request = False
        self.stopped = False
        self.model_previous = 0
        self.last_underrun = 0
        self.last_aim = 0

    @property
    def band(self):
        return self.registers[CH_CFG] & 1

    def state_word(self):
        slots = sum(1 << slot for slot in range(4) if self.slot_committed[slot])
        return self.state | (slots << 4) | (self.last_underrun << 8) | (self.last_aim << 9)


class Dump:
    """Dump words of one channel as the slice decodes them."""

    def __init__(self, words, lags):
        self.sum_i = [sext(words[2 * lag], 22) for lag in range(lags)]
        self.sum_q = [sext(words[2 * lag + 1], 22) for lag in range(lags)]
        self.phase = words[2 * lags]
        self.freq = sext(words[2 * lags + 1], 32)
        self.rate = sext(words[2 * lags + 2] >> 16, 16)
        self.active = words[2 * lags + 2] & 1
        self.samples = words[2 * lags + 3] & 0x1FFFF


# ============================================================================
# Tracker
# ============================================================================

class Tracker:

    def __init__(self, lags=4, scalar=False):
        if not 3 <= lags <= 6:
            raise ValueError("LAGS must be 3 to 6")
        self.lags = lags
        self.record_beats = 4 + 2 * lags
        self.scalar = scalar
        self.model_sram = [[0] * 256 for _ in range(4)]
        self.history_sram = [[0] * 256 for _ in range(4)]
        self._records = []

        # The window's read latch and write buffer keep their contents through
        # a core reset, so that a half-1 access served again sees the same word.
        self.read_latch = 0
        self.write_buffer = 0
        self.reset_core()

    # ------------------------------------------------------------------
    # Reset and sample stream
    # ------------------------------------------------------------------

    def reset_core(self):
        self.channels = [Channel(self.lags) for _ in range(32)]
        self.controls = [Control() for _ in range(32)]
        self.time = 0
        self.time_pending = False
        self.time_value = 0
        self.seen_strobe = False
        self.hist_page = 0
        self.newest = [0] * 4
        self.cycles = 0
        self.buffer = []

    def slot(self, sample=None, epoch=False):
        if sample is not None:
            if epoch:
                self._strobe(sample & 0xFFFF)
            else:
                self.buffer.append(sample & 0xFFFF)
        self.cycles += 4

    def idle(self, cycles):
        self.cycles += cycles

    def records(self):
        finished = self._records
        self._records = []
        return finished

    def _run_samples(self):
        if not self.buffer:
            return
        active = [channel for channel in self.channels if channel.active]
        if not active:
            return

        if self.scalar:
            for channel in active:
                for sample in self.buffer:
                    channel.step(sample)
            return

        samples = np.asarray(self.buffer, dtype=np.int64)
        nibbles = [(((samples >> shift) & 0xF) ^ 8) - 8 for shift in (0, 4, 8, 12)]
        for channel in active:
            if channel.band == 0:
                channel.run(nibbles[0], nibbles[1])
            else:
                channel.run(nibbles[2], nibbles[3])

    def _strobe(self, sample):
        if self.seen_strobe and self.cycles < STROBE_SPACING:
            raise ValueError("strobes %d cycles apart, at least %d required" % (self.cycles, STROBE_SPACING))
        self._run_samples()

        # time base
        cycles = min(self.cycles, (1 << 20) - 1)
        first = not self.seen_strobe
        time_old = self.time
        if self.time_pending:
            self.time = self.time_value
            self.time_pending = False
        elif not first:
            self.time = (self.time + max(1, (cycles + CYCLES // 2) // CYCLES)) & MASK32
        self.seen_strobe = True

        for channel in self.channels:
            channel.strobe()

        for slice_index in range(4):
            self._process(slice_index, time_old, cycles, first)

        self.cycles = 0
        self.buffer = [sample]

    # ------------------------------------------------------------------
    # Slice processing of a strobe
    # ------------------------------------------------------------------

    def model(self, channel_index, t):
        """M(t) of a channel, or None where no committed segment covers t."""
        control = self.controls[channel_index]
        memory = self.model_sram[channel_index >> 3]
        for slot in range(4):
            if not control.slot_committed[slot]:
                continue
            tau = (t - control.slot_start[slot]) & MASK24
            if tau < 1000:
                base = ((channel_index & 7) << 5) | (slot << 3)
                return horner(memory[base:base + 8], tau)
        return None

    def _process(self, slice_index, time_old, cycles, first):
        k = self.time

        for local in range(8):
            index = 8 * slice_index + local
            channel = self.channels[index]
            control = self.controls[index]
            dump = Dump(channel.dump_words(), self.lags)
            state = control.state

            # the record comes before the steering, so a start made in this
            # processing does not mark the record that precedes it
            first_record = control.first
            started = False

            # steering and state
            aim_underrun = 0
            if state == ARMED:
                due = ((k + 1 - control.registers[CH_START_EPOCH]) & MASK24) < (1 << 23)
                points = [self.model(index, k + j) for j in range(3)]
                if due and None not in points:
                    freq, rate, code_rate, phase_load = steer(*points, control.band, starting=True)
                    channel.command(SH_FREQ, freq & MASK32)
                    channel.command(SH_RATE, rate & 0xFFFF)
                    channel.command(SH_CODE_RATE, code_rate)
                    channel.command(SH_PHASE_LOAD, phase_load)
                    channel.command(SH_CONTROL, 1 | (control.band << 1) | 4 | 8)
                    control.state = ACTIVE
                    control.first = True
                    control.load_request = False
                    started = True
            elif state == ACTIVE:
                points = [self.model(index, k + j) for j in range(3)]
                if None in points:
                    aim_underrun = 1
                else:
                    deficit = cycles // 4 - dump.samples if dump.active else 0
                    freq, rate, code_rate, _ = steer(*points, control.band, phase=dump.phase,
                                                     freq=dump.freq, rate=dump.rate, deficit=deficit)
                    channel.command(SH_FREQ, freq & MASK32)
                    channel.command(SH_RATE, rate & 0xFFFF)
                    channel.command(SH_CODE_RATE, code_rate)
                    load = 8 if control.load_request else 0
                    channel.command(SH_CONTROL, 1 | (control.band << 1) | load)
                    control.load_request = False
            elif state == STOPPING:
                # The first flag is kept: a run stopped before its first active
                # record still sends that record, from START_PHASE.
                channel.command(SH_CONTROL, control.band << 1)
                control.state = IDLE
                control.stopped = True
                control.load_request = False

            # record and history
            if first:
                continue
            if dump.active:
                record = self._active_record(slice_index, local, dump, time_old, cycles, aim_underrun,
                                             first_record)
                control.first = started
            else:
                record = self._idle_record(index, time_old)
            self._records.append(record)

        # releases, after every evaluation of this strobe
        for local in range(8):
            control = self.controls[8 * slice_index + local]
            for slot in range(4):
                if not control.slot_committed[slot]:
                    continue
                late = (k - control.slot_start[slot] - 1002) & MASK24
                if late < (1 << 23) or control.stopped:
                    control.slot_committed[slot] = False
            control.stopped = False
        if not first:
            self.newest[slice_index] = time_old

    def _idle_record(self, index, time_old):
        control = self.controls[index]
        control.last_underrun = 0
        control.last_aim = 0
        flags = FLAG_BAND if control.band else 0
        record = [(SYNC << 24) | (index << 16) | (time_old & 0xFFFF), flags << 17]
        return record + [0] * (self.record_beats - 2)

    def _active_record(self, slice_index, local, dump, time_old, cycles, aim_underrun, first):
        index = 8 * slice_index + local
        control = self.controls[index]
        band = control.band
        prompt_i = dump.sum_i[1]
        prompt_q = dump.sum_q[1]

        residual = cordic(prompt_i, prompt_q)
        value = self.model(index, time_old)
        underrun = int(value is None)
        model_phase = control.model_previous if underrun else (value >> 16) & MASK32

        history = self.history_sram[slice_index]
        if first:
            predicted = control.registers[CH_START_PHASE]
        else:
            previous = history[(local << 5) | (self.newest[slice_index] & 31)] & MASK32
            predicted = (previous + model_phase - control.model_previous) & MASK32
        unwrapped, data_bit = unwrap(model_phase, residual, predicted, band)

        entry_i = sat(prompt_i >> 5, 16) & 0xFFFF
        entry_q = sat(prompt_q >> 5, 16) & 0xFFFF
        history[(local << 5) | (time_old & 31)] = (entry_i << 48) | (entry_q << 32) | unwrapped
        control.model_previous = model_phase

        flags = FLAG_ACTIVE
        if first:
            flags |= FLAG_FIRST
        if dump.samples != N:
            flags |= FLAG_COUNT
        if underrun:
            flags |= FLAG_UNDERRUN
        if aim_underrun:
            flags |= FLAG_AIM
        if data_bit:
            flags |= FLAG_DATA_BIT
        if band:
            flags |= FLAG_BAND
        if cycles != CYCLES:
            flags |= FLAG_GAP
        control.last_underrun = underrun
        control.last_aim = aim_underrun

        record = [(SYNC << 24) | (index << 16) | (time_old & 0xFFFF),
                  (flags << 17) | dump.samples,
                  model_phase,
                  unwrapped]
        for lag in range(self.lags):
            record.append(dump.sum_i[lag] & MASK32)
            record.append(dump.sum_q[lag] & MASK32)
        return record

    # ------------------------------------------------------------------
    # Register port
    # ------------------------------------------------------------------

    def read(self, address):
        address &= 0xFFF
        if address < 0x010:
            return self._read_global(address)
        if 0x100 <= address < 0x300:
            return self._read_channel((address - 0x100) >> 4, address & 0xF)
        if 0x400 <= address < 0x440:
            channel = self.hist_page
            word = ((channel & 7) << 5) | ((address - 0x400) >> 1)
            return self._read_window(self.history_sram[channel >> 3], word, address & 1)
        if address >= 0x800:
            word = (address - 0x800) >> 1
            return self._read_window(self.model_sram[word >> 8], word & 0xFF, address & 1)
        return 0

    def write(self, address, data):
        address &= 0xFFF
        data &= MASK32
        if address < 0x010:
            self._write_global(address, data)
        elif 0x100 <= address < 0x300:
            self._write_channel((address - 0x100) >> 4, address & 0xF, data)
        elif 0x400 <= address < 0x440:
            channel = self.hist_page
            word = ((channel & 7) << 5) | ((address - 0x400) >> 1)
            self._write_window(self.history_sram[channel >> 3], word, address & 1, data)
        elif address >= 0x800:
            word = (address - 0x800) >> 1
            self._write_window(self.model_sram[word >> 8], word & 0xFF, address & 1, data)

    def _read_global(self, address):
        if address == REG_ID:
            return ID_VALUE
        if address == REG_TIME:
            return self.time
        if address == REG_STATUS:
            return int(self.time_pending) | (int(self.seen_strobe) << 1)
        if address == REG_HIST_PAGE:
            return self.hist_page
        if address == REG_HIST_NEWEST:
            return self.newest[self.hist_page >> 3]
        return 0

    def _write_global(self, address, data):
        if address == REG_TIME:
            self.time_value = data
            self.time_pending = True
        elif address == REG_HIST_PAGE:
            self.hist_page = data & 0x1F

    def _read_channel(self, index, offset):
        control = self.controls[index]
        if offset in READ_BACK:
            return control.registers[offset]
        if offset == CH_STATE:
            return control.state_word()
        return 0

    def _write_channel(self, index, offset, data):
        control = self.controls[index]
        channel = self.channels[index]
        if offset in CHANNEL_MASKS:
            data &= CHANNEL_MASKS[offset]
            control.registers[offset] = data
            forward = {CH_CODE_SEED: SH_SEED, CH_CODE_FRAC: SH_FRAC_LOAD,
                       CH_CODE_COUNT: SH_COUNT_LOAD, CH_CODE_STATE: SH_STATE_LOAD}
            if offset in forward:
                channel.command(forward[offset], data)
        elif offset == CH_COMMAND:
            self._command(control, data)
        elif offset == CH_SEG_COMMIT:
            self._commit_segment(control, data >> 30, data & MASK24)

    def _command(self, control, data):
        if data & 2:
            control.state = STOPPING
            return
        if data & 4 and control.state == ACTIVE:
            control.load_request = True
        if data & 1 and control.state == IDLE:
            control.state = ARMED

    def _commit_segment(self, control, slot, start):
        for other in range(4):
            if other == slot or not control.slot_committed[other]:
                continue
            ahead = (start - control.slot_start[other]) & MASK24
            behind = (control.slot_start[other] - start) & MASK24
            if ahead < 1000 or behind < 1000:
                control.slot_committed[other] = False
        control.slot_committed[slot] = True
        control.slot_start[slot] = start

    def _read_window(self, memory, word, half):
        if half == 0:
            self.read_latch = memory[word]
            return self.read_latch & MASK32
        return self.read_latch >> 32

    def _write_window(self, memory, word, half, data):
        if half == 0:
            self.write_buffer = data
        else:
            memory[word] = (data << 32) | self.write_buffer
