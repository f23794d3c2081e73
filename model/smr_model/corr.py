"""Correlator engine reference model"""

from dataclasses import dataclass, field

from . import codes

MASK32 = 0xFFFFFFFF

COSINE = (2, 1, -1, -2, -2, -1, 1, 2)
SINE = (1, 2, 2, 1, -1, -2, -2, -1)

SAMPLE_VALUE = (1, 3, -1, -3)


def accumulator_bits(band):
    return 22 if band == codes.BAND_L2 else 18


def code_init_bits(band):
    return {codes.BAND_L1: 10, codes.BAND_L2: 27, codes.BAND_L5: 13}[band]


@dataclass
class ChannelSetup:
    carrier: int = 0
    code: int = 0
    code_phase: int = 0
    code_init: int = 0
    timed: bool = False
    start: int = 0
    # index of the first sample popped after the enabling write; 0 means the
    # channel was enabled before or during the receiver reset
    enable_at: int = 0
    # index of the first sample popped after the disabling write
    disable_at: int = None


@dataclass
class NcoWrite:
    # index of the first sample popped after the write
    sample: int
    channel: int
    carrier: int = None
    code: int = None


@dataclass
class Dump:
    sample: int
    values: tuple
    carrier_word: int
    code_word: int

    def record(self):
        """The 160-bit dump_record word."""
        word = self.carrier_word & MASK32
        word = (word << 32) | (self.code_word & MASK32)
        for value in self.values:
            word = (word << 16) | (value & 0xFFFF)
        return word


@dataclass
class _Channel:
    setup: ChannelSetup
    enabled: bool = False
    running: bool = False
    carrier_word: int = 0
    code_word: int = 0
    carrier_phase: int = 0
    code_phase: int = 0
    count: int = 0
    state: int = 0
    sums: list = field(default_factory=lambda: [0] * 6)


@dataclass
class EngineResult:
    dumps: list
    sample_count: int
    carrier_words: list
    code_words: list


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def decode_sample(nibble):
    """Return (I, Q) of fifo_data = {I[1:0], Q[1:0]}."""
    return SAMPLE_VALUE[(nibble >> 2) & 3], SAMPLE_VALUE[nibble & 3]


def wipe_carrier(i_value, q_value, phase):
    index = phase >> 29
    cosine = COSINE[index]
    sine = SINE[index]
    return i_value * cosine + q_value * sine, q_value * cosine - i_value * sine


def _start(channel, band):
    setup = channel.setup
    channel.carrier_phase = 0
    channel.code_phase = setup.code_phase & MASK32
    channel.count = 0
    channel.state = codes.start_state(band, setup.code_init)
    channel.sums = [0] * 6
    channel.running = True


def _apply(channel, band, nibble, dump_now, code_dumps):
    """Apply one sample to a running channel; return the dump values or None."""
    setup = channel.setup
    bits = accumulator_bits(band)
    code_init = setup.code_init & ((1 << code_init_bits(band)) - 1)

    # stage N
    i_value, q_value = decode_sample(nibble)
    i_wiped, q_wiped = wipe_carrier(i_value, q_value, channel.carrier_phase)
    half = channel.code_phase >> 31
    total = channel.code_phase + channel.code_word
    carry = total >> 32
    channel.carrier_phase = (channel.carrier_phase + channel.carrier_word) & MASK32
    channel.code_phase = total & MASK32

    # stage M
    early, prompt, late, channel.state, channel.count, epoch = codes.replica(
        band, channel.state, channel.count, code_init, half, carry)
    products = (early * i_wiped, early * q_wiped,
                prompt * i_wiped, prompt * q_wiped,
                late * i_wiped, late * q_wiped)

    # stage A
    sums = [saturate(s + p, bits) for s, p in zip(channel.sums, products)]
    if dump_now or (code_dumps and epoch):
        channel.sums = [0] * 6
        return tuple(s >> (bits - 16) for s in sums)
    channel.sums = sums
    return None


def run_engine(band, samples, setups, nco_writes=(), dump_samples=None,
               num_channels=None):
    """Run one engine over a sample stream from the end of a receiver reset.

    samples: fifo_data nibbles, in order.
    setups: one ChannelSetup per channel, or None for a channel never enabled.
    nco_writes: NcoWrite entries, applied before their sample in list order.
    dump_samples: the test window length when test_window_en is 1, else None.
    Returns the dumps of each channel in order, with the words in use when the
    dump was made, and the words in use at the end.
    """
    if num_channels is None:
        num_channels = len(setups)
    channels = []
    for setup in list(setups) + [None] * (num_channels - len(setups)):
        channels.append(_Channel(setup=setup or ChannelSetup(enable_at=-1)))
    for channel in channels:
        channel.carrier_word = channel.setup.carrier & MASK32
        channel.code_word = channel.setup.code & MASK32

    writes_at = {}
    for write in nco_writes:
        writes_at.setdefault(write.sample, []).append(write)

    dumps = [[] for _ in channels]
    window_count = 0
    window_last = ((dump_samples or 0) - 1) & 0xFFF

    for index, nibble in enumerate(samples):
        # apply set-up writes before this sample
        for channel in channels:
            setup = channel.setup
            if setup.enable_at == index:
                channel.enabled = True
                channel.running = False
                channel.carrier_word = setup.carrier & MASK32
                channel.code_word = setup.code & MASK32
            if setup.disable_at == index:
                channel.enabled = False
                channel.running = False
        for write in writes_at.get(index, ()):
            channel = channels[write.channel]
            if not channel.enabled:
                continue
            if write.carrier is not None:
                channel.carrier_word = write.carrier & MASK32
            if write.code is not None:
                channel.code_word = write.code & MASK32

        # count the test window
        window_end = window_count == window_last
        window_count = 0 if window_end else (window_count + 1) & 0xFFF
        dump_now = dump_samples is not None and window_end
        code_dumps = dump_samples is None

        for number, channel in enumerate(channels):
            if not channel.enabled:
                continue
            setup = channel.setup
            if not channel.running and (not setup.timed or index == (setup.start & MASK32)):
                _start(channel, band)
            if not channel.running:
                continue
            values = _apply(channel, band, nibble, dump_now, code_dumps)
            if values is not None:
                dumps[number].append(Dump(index, values, channel.carrier_word,
                                          channel.code_word))

    return EngineResult(dumps=dumps, sample_count=len(samples) & MASK32,
                        carrier_words=[c.carrier_word for c in channels],
                        code_words=[c.code_word for c in channels])


def signal_samples(band, count, code_init, carrier_word, code_word, code_phase=0,
                   noise_seed=1, amplitude=1.0, delay_samples=0):
    """A 2-bit test signal: one satellite's code on a carrier, plus noise."""
    import math
    import random

    generator = random.Random(noise_seed)
    chips = codes.code_sequence(band, code_init)
    slots_per_chip = 2 if band == codes.BAND_L2 else 1
    period = len(chips) * slots_per_chip
    samples = []
    for n in range(count):
        # code phase of the replica, in slots, from sample 0
        position = (code_phase + code_word * (n - delay_samples)) / 2.0 ** 32
        slot = int(math.floor(position)) % period
        if band == codes.BAND_L2:
            chip = chips[slot // 2] if slot % 2 == 0 else None
        else:
            chip = chips[slot]
        value = 0.0 if chip is None else (1.0 if chip == 0 else -1.0)
        angle = 2.0 * math.pi * carrier_word * n / 2.0 ** 32
        i_level = amplitude * value * math.cos(angle) + generator.gauss(0.0, 1.0)
        q_level = amplitude * value * math.sin(angle) + generator.gauss(0.0, 1.0)
        samples.append((_quantize(i_level) << 2) | _quantize(q_level))
    return samples


def _quantize(level):
    sign = 2 if level < 0 else 0
    return sign | (1 if abs(level) >= 1.0 else 0)
