"""Loop engine reference model"""

from dataclasses import dataclass, field
from fractions import Fraction

NUM_BANDS = 3
L1, L2, L5 = 0, 1, 2
BAND_NAMES = ("L1", "L2", "L5")

# carrier and chip rates in units of 10.23 MHz
CARRIER_MULTIPLE = (154, 120, 115)
CHIP_RATE = (Fraction(1, 10), Fraction(1, 10), Fraction(1))

# nominal code words at 16.368 MHz: 1.023 Mchip/s on L1 and L2, 10.23 on L5
NOMINAL_CODE = (1 << 28, 1 << 28, 0xA000_0000)

SAMPLE_RATE = 16_368_000
RATIO_BITS = 24
DOPPLER_BITS = 26

# samples a dump covers, for the record phase
DUMP_SAMPLES_NORMAL = (16368, 327360, 16368)
DUMP_SAMPLES_FLOOR = 64

BLOCK_DUMPS = 20
RECORD_DUMPS_NORMAL = (20, 1, 20)

CORDIC_ITERATIONS = 12
CORDIC_GUARD_BITS = 2

STEP_BANDWIDTH_TIME = (0.005, 0.010, 0.018)
STEP_WIDE = 2

STATE_WORDS = 6
WORDS_PER_CHANNEL = 12

MASK32 = (1 << 32) - 1
MASK48 = (1 << 48) - 1
MASK54 = (1 << 54) - 1
MASK56 = (1 << 56) - 1


def aiding_ratio(faded, source):
    return Fraction(CARRIER_MULTIPLE[faded], CARRIER_MULTIPLE[source])


def code_ratio_own(band):
    return CHIP_RATE[band] / CARRIER_MULTIPLE[band]


def code_ratio_aided(faded, source):
    return CHIP_RATE[faded] / CARRIER_MULTIPLE[source]


def fixed_ratio(value):
    return int(round(value * (1 << RATIO_BITS)))


CARRIER_RATIO = [[fixed_ratio(aiding_ratio(f, s)) if f != s else 0
                  for s in range(NUM_BANDS)] for f in range(NUM_BANDS)]
CODE_RATIO_AIDED = [[fixed_ratio(code_ratio_aided(f, s)) if f != s else 0
                     for s in range(NUM_BANDS)] for f in range(NUM_BANDS)]
CODE_RATIO_OWN = [fixed_ratio(code_ratio_own(b)) for b in range(NUM_BANDS)]


def atan_table():
    import math
    return [int(round(math.atan(2.0 ** -i) / (2 * math.pi) * 65536))
            for i in range(CORDIC_ITERATIONS)]


ATAN = atan_table()


def gain_table():
    """PLL coefficients K1, K2, K3 for each bandwidth step, at 16368 samples a dump."""
    word_per_cycle = (1 << 32) / 16368 / 65536
    table = []
    for bandwidth_time in STEP_BANDWIDTH_TIME:
        w0t = bandwidth_time / 0.7845
        k1 = 2.4 * w0t
        k2 = 1.1 * w0t ** 2
        k3 = w0t ** 3
        table.append((int(round(k1 * word_per_cycle * (1 << 16))),
                      int(round(k2 * word_per_cycle * (1 << 24))),
                      int(round(k3 * word_per_cycle * (1 << 28)))))
    return table


GAINS = gain_table()


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


# configuration

@dataclass
class LoopConfig:
    if_word: tuple = (0, 0, 0)
    config0: int = 0x0838_2840
    config1: int = 0x000C_7050
    loop_open: bool = False
    aiding_en: bool = True
    test_window_en: bool = False
    dump_samples: int = DUMP_SAMPLES_FLOOR
    record_dumps: int = 1

    @property
    def lock_np(self):
        return self.config0 & 0xFF

    @property
    def fade_enter_np(self):
        return (self.config0 >> 8) & 0xFF

    @property
    def fade_exit_np(self):
        return (self.config0 >> 16) & 0xFF

    @property
    def dll_gain(self):
        return (self.config0 >> 24) & 0xFF

    @property
    def step_medium_np(self):
        return self.config1 & 0xFF

    @property
    def step_wide_np(self):
        return (self.config1 >> 8) & 0xFF

    @property
    def l2_shift(self):
        return (self.config1 >> 16) & 0xF

    @property
    def test_shift(self):
        return (self.config1 >> 20) & 0xF

    def gain_shift(self, band):
        if self.test_window_en:
            return self.test_shift
        if band == L2:
            return self.l2_shift
        return 8

    def record_length(self, band):
        if self.test_window_en:
            return self.record_dumps
        return RECORD_DUMPS_NORMAL[band]

    def samples_per_dump(self, band):
        if self.test_window_en:
            return self.dump_samples
        return DUMP_SAMPLES_NORMAL[band]


@dataclass
class ChannelFlags:
    lock: bool = False
    fade: bool = False
    strength: int = 0


@dataclass
class LoopFlags:
    num_channels: int = 6
    flags: list = field(default_factory=list)
    first: list = field(default_factory=list)

    def __post_init__(self):
        if not self.flags:
            self.reset()

    def reset(self):
        self.flags = [[ChannelFlags() for _ in range(self.num_channels)]
                      for _ in range(NUM_BANDS)]
        self.first = [[True] * self.num_channels for _ in range(NUM_BANDS)]

    def enable_rise(self, band, channel):
        self.flags[band][channel] = ChannelFlags()
        self.first[band][channel] = True

    def holds_lock(self, band, channel):
        f = self.flags[band][channel]
        return f.lock and not f.fade


# dump record and state words

@dataclass
class DumpRecord:
    carrier: int
    code: int
    early_i: int
    early_q: int
    prompt_i: int
    prompt_q: int
    late_i: int
    late_q: int

    def pack(self):
        value = (self.carrier & MASK32) << 128 | (self.code & MASK32) << 96
        for shift, part in ((80, self.early_i), (64, self.early_q), (48, self.prompt_i),
                            (32, self.prompt_q), (16, self.late_i), (0, self.late_q)):
            value |= (part & 0xFFFF) << shift
        return value


@dataclass
class LoopState:
    sum_i: int = 0
    sum_q: int = 0
    block_count: int = 0
    step: int = STEP_WIDE
    epoch: int = 0
    seeded: int = 0
    sum_power: int = 0
    record_count: int = 0
    velocity: int = 0
    rate: int = 0
    phase: int = 0
    intensity: int = 0

    def pack(self):
        return [
            (self.sum_i & 0x1F_FFFF) | (self.sum_q & 0x1F_FFFF) << 21
            | self.block_count << 42 | self.step << 47 | self.epoch << 49 | self.seeded << 55,
            self.sum_power | self.record_count << 36,
            self.velocity & MASK56,
            self.rate & MASK48,
            self.phase & MASK54,
            self.intensity,
        ]

    @classmethod
    def unpack(cls, words):
        w0, w1, w2, w3, w4, w5 = words
        return cls(
            sum_i=signed(w0, 21),
            sum_q=signed(w0 >> 21, 21),
            block_count=(w0 >> 42) & 0x1F,
            step=(w0 >> 47) & 0x3,
            epoch=(w0 >> 49) & 0x3F,
            seeded=(w0 >> 55) & 1,
            sum_power=w1 & ((1 << 36) - 1),
            record_count=(w1 >> 36) & 0xFF,
            velocity=w2 & MASK56,
            rate=signed(w3, 48),
            phase=w4 & MASK54,
            intensity=w5 & MASK32,
        )


def state_address(band, channel, word, num_channels):
    return (band * num_channels + channel) * WORDS_PER_CHANNEL + word


# steps of one service

def cordic_atan(i_value, q_value):
    """Costas phase error atan(Q/I) in units of 2^-16 cycle."""
    if i_value == 0 and q_value == 0:
        return 0
    if i_value < 0:
        i_value, q_value = -i_value, -q_value
    x = i_value << CORDIC_GUARD_BITS
    y = q_value << CORDIC_GUARD_BITS
    z = 0
    for k in range(CORDIC_ITERATIONS):
        if y >= 0:
            x, y, z = x + (y >> k), y - (x >> k), z + ATAN[k]
        else:
            x, y, z = x - (y >> k), y + (x >> k), z - ATAN[k]
    return z


def envelope(i_value, q_value):
    a, b = abs(i_value), abs(q_value)
    high, low = max(a, b), min(a, b)
    return high + (low >> 2) + (low >> 3)


def code_discriminator(early_i, early_q, late_i, late_q):
    """Normalized early-minus-late envelope in units of 2^-8."""
    early = envelope(early_i, early_q)
    late = envelope(late_i, late_q)
    difference = early - late
    total = early + late
    if total == 0:
        return 0
    magnitude = abs(difference)
    if magnitude == total:
        quotient = 256
    else:
        quotient = (magnitude << 8) // total
    return -quotient if difference < 0 else quotient


def power_ratio(narrowband, wideband):
    """Narrowband over wideband power in units of 1/8, restoring divide of 8 bits."""
    if wideband == 0:
        return 0
    return min(255, (narrowband << 3) // wideband)


def scale_product(product, shift):
    return (product << 8) >> shift


def loop_filter(velocity, rate, error, step, shift):
    k1, k2, k3 = GAINS[step]
    output = (velocity + (scale_product(error * k1, shift) << 8)) & MASK56
    new_velocity = (velocity + (rate >> 4) + scale_product(error * k2, shift)) & MASK56
    new_rate = signed(rate + scale_product(error * k3, shift), 48)
    return output >> 24, new_velocity, new_rate


def round_ratio(doppler, ratio):
    return (doppler * ratio + (1 << (RATIO_BITS - 1))) >> RATIO_BITS


def doppler_of(word, if_word):
    return saturate(signed(word - if_word, 32), DOPPLER_BITS)


def aided_carrier(source_word, source_if, faded, source, faded_if):
    doppler = doppler_of(source_word, source_if)
    return (faded_if + round_ratio(doppler, CARRIER_RATIO[faded][source])) & MASK32


def aided_code(source_word, source_if, faded, source):
    doppler = doppler_of(source_word, source_if)
    return (NOMINAL_CODE[faded] + round_ratio(doppler, CODE_RATIO_AIDED[faded][source])) & MASK32


def own_code(carrier_word, if_word, band, dll_correction):
    doppler = doppler_of(carrier_word, if_word)
    return (NOMINAL_CODE[band] + round_ratio(doppler, CODE_RATIO_OWN[band]) + dll_correction) & MASK32


def dll_correction(discriminator, gain, shift):
    return scale_product(discriminator * gain, shift) >> 2


def phase_increment(carrier_word, if_word, samples):
    return signed(carrier_word - if_word, 32) * samples


def record_phase(phase, error):
    return ((phase >> 22) + (error >> 6)) & MASK32


def saturating_add32(total, value):
    return min(MASK32, total + value)


def new_flags(old, ratio, config):
    lock = ratio >= config.lock_np
    if old.fade:
        fade = ratio < config.fade_exit_np
    else:
        fade = ratio < config.fade_enter_np
    return ChannelFlags(lock=lock, fade=fade, strength=ratio)


def bandwidth_step(ratio, config):
    if ratio >= config.step_wide_np:
        return 2
    if ratio >= config.step_medium_np:
        return 1
    return 0


def strongest(band, channel, flags):
    """Band holds lock and no other band of its channel index that holds lock is stronger."""
    if not flags.holds_lock(band, channel):
        return False
    strength = flags.flags[band][channel].strength
    for other in range(NUM_BANDS):
        if other == band or not flags.holds_lock(other, channel):
            continue
        other_strength = flags.flags[other][channel].strength
        if other_strength > strength or (other_strength == strength and other < band):
            return False
    return True


def aiding_targets(band, channel, flags, config):
    """Faded bands that this band's service also writes, lowest band first."""
    if config.loop_open or not config.aiding_en:
        return []
    if not strongest(band, channel, flags):
        return []
    return [other for other in range(NUM_BANDS)
            if other != band and flags.flags[other][channel].fade]


def aiding_source(channel, flags, config):
    """Band whose service writes aided words on this channel index, or None."""
    for band in range(NUM_BANDS):
        if aiding_targets(band, channel, flags, config):
            return band
    return None


def index_source(channel, flags, config):
    """Band that the other bands of a channel index wait for, mended: the
    strongest that holds lock, while aiding is on and the loop closed."""
    if config.loop_open or not config.aiding_en:
        return None
    for band in range(NUM_BANDS):
        if strongest(band, channel, flags):
            return band
    return None


def is_aided(band, channel, flags, config):
    if not config.aiding_en or not flags.flags[band][channel].fade:
        return False
    return any(flags.holds_lock(other, channel)
               for other in range(NUM_BANDS) if other != band)


@dataclass
class NcoWrite:
    band: int
    channel: int
    carrier: int = None
    code: int = None
    aided: bool = False


@dataclass
class ServiceResult:
    nco_writes: list
    words: list
    history_address: int
    history_data: int
    report: tuple
    record: tuple
    flags: ChannelFlags
    phase_error: int
    code_error: int


def serve_dump(band, channel, record, words, first, flags, config, aid=True):
    """One dump's service: NCO writes, new state words, history, report, record, flags.

    Aided words are written only with aid set. Mended, aid is set when the
    band was already the source as its dump rose.
    """
    state = LoopState() if first else LoopState.unpack(words)
    shift = config.gain_shift(band)
    if_word = config.if_word[band]

    error = cordic_atan(record.prompt_i, record.prompt_q)
    code_error = code_discriminator(record.early_i, record.early_q, record.late_i, record.late_q)

    # C/N0 sums and block end
    block_end = state.block_count == BLOCK_DUMPS - 1
    sum_i = state.sum_i + record.prompt_i
    sum_q = state.sum_q + record.prompt_q
    power = record.prompt_i ** 2 + record.prompt_q ** 2
    sum_power = (state.sum_power + power) & ((1 << 36) - 1)
    old_flags = flags.flags[band][channel]
    updated_flags = None
    step = state.step
    if block_end:
        ratio = power_ratio(sum_i ** 2 + sum_q ** 2, sum_power)
        updated_flags = new_flags(old_flags, ratio, config)
        step = bandwidth_step(ratio, config)

    # carrier loop
    aided = is_aided(band, channel, flags, config)
    write_own = not config.loop_open and not aided
    seed = first or state.seeded or config.loop_open or aided
    velocity = record.carrier << 24 if seed else state.velocity
    rate = 0 if seed else state.rate
    writes = []
    if write_own:
        carrier, new_velocity, new_rate = loop_filter(velocity, rate, error, state.step, shift)
        correction = dll_correction(code_error, config.dll_gain, shift)
        code = own_code(carrier, if_word, band, correction)
    else:
        carrier, new_velocity, new_rate = None, velocity, 0
        code = None

    # aiding of faded bands
    targets = aiding_targets(band, channel, flags, config) if write_own and aid else []
    for target in targets:
        writes.append(NcoWrite(target, channel,
                               carrier=aided_carrier(carrier, if_word, target, band,
                                                     config.if_word[target]),
                               code=aided_code(carrier, if_word, target, band),
                               aided=True))
    if write_own:
        writes.append(NcoWrite(band, channel, carrier=carrier, code=code))

    # record phase and intensity
    phase = (state.phase + phase_increment(record.carrier, if_word,
                                           config.samples_per_dump(band))) & MASK54
    intensity = saturating_add32(state.intensity, power >> 6)
    record_count = state.record_count + 1
    record_out = None
    if record_count >= config.record_length(band):
        record_out = (band, channel, record_phase(phase, error), intensity)
        record_count = 0
        intensity = 0

    new_state = LoopState(
        sum_i=0 if block_end else sum_i,
        sum_q=0 if block_end else sum_q,
        block_count=0 if block_end else state.block_count + 1,
        step=step,
        epoch=(state.epoch + 1) & 0x3F,
        seeded=int(config.loop_open or aided),
        sum_power=0 if block_end else sum_power,
        record_count=record_count & 0xFF,
        velocity=new_velocity,
        rate=new_rate,
        phase=phase,
        intensity=intensity,
    )
    history_address = channel << 6 | state.epoch
    history_data = (record.prompt_i & 0xFFFF) << 16 | (record.prompt_q & 0xFFFF)
    return ServiceResult(
        nco_writes=writes,
        words=new_state.pack(),
        history_address=history_address,
        history_data=history_data,
        report=(band, channel, record.prompt_i, record.prompt_q),
        record=record_out,
        flags=updated_flags,
        phase_error=error,
        code_error=code_error,
    )


def apply_flags(flags, band, channel, result):
    flags.first[band][channel] = False
    if result.flags is not None:
        flags.flags[band][channel] = result.flags


# dump arbitration

SERVICE_INTERVAL = 16
HOLD_CYCLES = 128
WAIT_LIMIT = 255

# mended hold: the age of each band-channel's last dump rise, 8 bits, which
# restarts at 1 and saturates
AGE_MAX = 255

# The mended hold lasts through cycle 18 of the source's service, because the
# second faded band's aided carrier word reaches the port in cycle 19 and a
# dump reads the port in its start cycle.
SOURCE_SERVICE_HOLD = 18
RISE_HOLD = 3


def next_age(age, rising):
    """Age of one band-channel's dump rise in the next cycle."""
    if rising:
        return 1
    return min(age + 1, AGE_MAX)


def eligible(pending, rise, cycle, flags, config, num_channels, mended=False, soon=(),
             serving=None, young=()):
    """Flat indices that may start in this cycle; rise holds each pending dump's rise cycle.

    Released, a band other than the aiding source is held for HOLD_CYCLES
    after its dump rose. Mended, a band other than the index source, also
    before any band has faded, is held while the source's dump of its
    channel index is pending or its dump_soon is set (soon, the band-channels
    with notice in this cycle), while serving (the band-channel of the
    service in its cycles 1 to SOURCE_SERVICE_HOLD) is the source's, and
    while its own dump is in young (rising now or risen less than RISE_HOLD
    cycles ago).
    """
    chosen = []
    for band in range(NUM_BANDS):
        for channel in range(num_channels):
            if (band, channel) not in pending:
                continue
            waits = flags.flags[band][channel].fade and any(
                (other, channel) in pending and not flags.flags[other][channel].fade
                for other in range(NUM_BANDS) if other != band)
            if mended:
                source = index_source(channel, flags, config)
                held = source is not None and source != band \
                    and ((source, channel) in pending or (source, channel) in soon
                         or serving == (source, channel) or (band, channel) in young)
            else:
                source = aiding_source(channel, flags, config)
                held = source is not None and source != band \
                    and cycle - rise[(band, channel)] < HOLD_CYCLES
            if not waits and not held:
                chosen.append(band * num_channels + channel)
    return chosen


def arbitrate(candidates, pointer, total):
    for offset in range(1, total + 1):
        index = (pointer + offset) % total
        if index in candidates:
            return index
    return None
