"""Index engine reference model."""

PHASE_SHIFT = 7
TREND_SHIFT = 6
COUNT_MAX = 4095
PPS_EDGES = 60
RATIO_ONE = 1 << 14
SATURATED = 0xFFFF


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def isqrt(value):
    """Root of a 58-bit radicand, two bits a step, as the hardware runs it."""
    remainder = 0
    root = 0
    for step in range(28, -1, -1):
        remainder = (remainder << 2) | ((value >> (2 * step)) & 3)
        trial = (root << 2) | 1
        if remainder >= trial:
            remainder -= trial
            root = (root << 1) | 1
        else:
            root <<= 1
    return root


def divide16(dividend, divisor):
    """Quotient of 16 bits, or all ones when it would not fit."""
    if dividend >= divisor << 16:
        return SATURATED
    return dividend // divisor


def first_ratio(intensity, mended=False):
    """Ratio of a first record, whose trend is its own intensity.

    Released, the record is divided by itself, so an intensity of 0 gives all
    ones. Mended, the ratio is 16384 without a division.
    """
    if mended:
        return RATIO_ONE
    return divide16(intensity << 14, intensity)


class Detrend:
    """Filter state of one band-channel (loop-state words 6 and 7)."""

    def __init__(self, mended=False):
        self.mended = mended
        self.previous_phase = 0
        self.doppler = 0
        self.phi = 0
        self.trend = 0
        self.first = True
        self.seed = False

    def step(self, phase, intensity):
        # first record: no phase difference yet
        if self.first:
            self.previous_phase = phase
            self.doppler = 0
            self.phi = 0
            self.trend = intensity << 8
            self.first = False
            self.seed = True
            return 0, first_ratio(intensity, self.mended)

        # phase difference, clamped to 24 bits
        difference = saturate(to_signed(phase - self.previous_phase, 32), 24)
        self.previous_phase = phase
        doppler = difference << 8 if self.seed else self.doppler
        self.seed = False

        # two high-pass sections in differenced form
        error = (difference << 8) - doppler
        self.doppler = saturate(doppler + (error >> PHASE_SHIFT), 32)
        self.phi = saturate(self.phi - (self.phi >> PHASE_SHIFT) + error, 24)

        # intensity trend and ratio
        self.trend += ((intensity << 8) - self.trend) >> TREND_SHIFT
        return self.phi >> 8, divide16(intensity << 14, self.trend >> 8)


class Sums:
    def __init__(self):
        self.count = 0
        self.phi = 0
        self.phi_square = 0
        self.ratio = 0
        self.ratio_square = 0

    def start(self, phi, ratio):
        self.count = 1
        self.phi = phi
        self.phi_square = phi * phi
        self.ratio = ratio
        self.ratio_square = ratio * ratio

    def add(self, phi, ratio):
        if self.count >= COUNT_MAX:
            return
        self.count += 1
        self.phi += phi
        self.phi_square += phi * phi
        self.ratio += ratio
        self.ratio_square += ratio * ratio


def window_result(sums):
    """Return (s4, sigma_phi, count) of one band-channel."""
    n = sums.count
    phase_spread = n * sums.phi_square - sums.phi * sums.phi
    intensity_spread = n * sums.ratio_square - sums.ratio * sums.ratio
    phase_root = isqrt(phase_spread << 4)
    intensity_root = isqrt(intensity_spread)
    sigma_phi = divide16(phase_root, n)
    s4 = divide16(intensity_root << 14, sums.ratio)
    return s4, sigma_phi, n


class IndexModel:
    """Record-level model: records, channel enables, resets and window ends.

    Released, a window end gives every result at once, because a record of a
    band-channel whose result is pending waits for it. Mended, the window
    end marks band-channels pending, and a pending band-channel sums on into
    its closing window until the result pass reads it, lowest band-channel
    first. A record that opens a new window on pending sums, after an enable
    pulse, moves those sums aside, where the pass reads them later. The pass
    is cycle-timed, so the caller says which band-channels it has read before
    a record (pass_read), and takes the results from pass_read and pass_end.
    """

    def __init__(self, num_channels, mended=False):
        self.num_channels = num_channels
        self.size = 3 * num_channels
        self.mended = mended
        self.test_mode = False
        self.rx_reset()

    def slot(self, band, channel):
        return band * self.num_channels + channel

    def rx_reset(self):
        self.detrend = [Detrend(self.mended) for _ in range(self.size)]
        self.sums = [Sums() for _ in range(self.size)]
        self.window_start = [True] * self.size
        self.has_record = [False] * self.size
        self.pending = []
        self.moved = {}
        self.l1_count = 0
        self.pps_count = 0
        self.window_count = 0

    def set_test_mode(self, test_mode):
        # the PPS count is held at zero in test-window mode
        self.test_mode = test_mode
        if test_mode:
            self.pps_count = 0

    def pps_edge(self):
        """Count one PPS edge; return True when it makes a normal window due."""
        if self.test_mode:
            return False
        self.pps_count = min(self.pps_count + 1, PPS_EDGES)
        return self.pps_count == PPS_EDGES

    def enable(self, band, channel):
        index = self.slot(band, channel)
        self.detrend[index] = Detrend(self.mended)
        self.window_start[index] = True
        self.has_record[index] = False

    def record(self, band, channel, phase, intensity):
        """Sum one record; return its phi and ratio."""
        index = self.slot(band, channel)
        phi, ratio = self.detrend[index].step(phase, intensity)
        closing = False
        if index in self.pending and index not in self.moved:
            if self.window_start[index]:
                self.moved[index] = self.sums[index]
                self.sums[index] = Sums()
            else:
                closing = True
        if self.window_start[index]:
            self.sums[index].start(phi, ratio)
            self.window_start[index] = False
        else:
            self.sums[index].add(phi, ratio)
        self.has_record[index] = True
        if index == 0 and not closing and self.l1_count < COUNT_MAX:
            self.l1_count += 1
        return phi, ratio

    def window_end(self):
        """Close the window; return its window number and results.

        Mended, the results are left to the pass, and the second item is the
        number of band-channels that it will read.
        """
        if self.pending:
            raise ValueError("a window ends before the result pass of the last one has ended")
        if self.mended:
            self.pending = [index for index in range(self.size) if self.has_record[index]]
            for index in range(self.size):
                if not self.has_record[index]:
                    self.window_start[index] = True
            self.l1_count = 0
            self.pps_count = 0
            number = self.window_count
            self.window_count = (self.window_count + 1) & 0xFFFF
            return number, len(self.pending)
        results = []
        for index in range(self.size):
            if self.has_record[index]:
                band, channel = divmod(index, self.num_channels)
                results.append((band, channel) + window_result(self.sums[index]))
        self.window_start = [True] * self.size
        self.has_record = [False] * self.size
        self.l1_count = 0
        self.pps_count = 0
        number = self.window_count
        self.window_count = (self.window_count + 1) & 0xFFFF
        return number, results

    def pass_read(self, index=None):
        """Read one pending band-channel, the lowest unless given, and open its
        next window unless a move has opened it; return its result."""
        if index is None:
            index = self.pending[0]
        self.pending.remove(index)
        if index in self.moved:
            sums = self.moved.pop(index)
        else:
            sums = self.sums[index]
            self.window_start[index] = True
            self.has_record[index] = False
        band, channel = divmod(index, self.num_channels)
        return (band, channel) + window_result(sums)

    def pass_end(self):
        """Read every band-channel still pending; return their results."""
        return [self.pass_read() for _ in list(self.pending)]
