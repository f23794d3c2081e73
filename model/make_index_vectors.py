#!/usr/bin/env python3
"""Index engine test vectors"""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from smr_model.index import IndexModel  # noqa: E402

OP_END = 0
OP_RECORD = 1
OP_ENABLE = 2
OP_RX_RESET = 3
OP_PPS = 4
OP_WAIT_WINDOW = 5
OP_MODE = 6
OP_IDLE = 7

MARKER_BAND = 0xF

# Result pass timing in the unit testbench, used only for the mended vectors,
# in which a record that arrives during a pass falls in the closing window
# while its band-channel is still pending. A result takes 97 cycles when the
# sums port is free. A record's sums step can hold the pass back by up to
# SUMS_DELAY, and by MOVE_DELAY more when it moves pending sums, and the read
# of a moved band-channel waits for loop-state grants. A record reaches the
# sums stage no later than RECORD_STEP after the one before it. In runs of
# the testbench on the mended RTL with the vectors of seeds 2 to 13, a record
# reached the sums stage 10 to 55 cycles after its command, a sums step took
# up to 11 cycles, or 13 with a move, a moved read took up to 11 cycles where
# a read takes 4, and queued records reached the sums stage at most 25 cycles
# apart. The bounds below add a margin to these.
RESULT_CYCLES = 97
SUMS_DELAY = 12
MOVE_DELAY = 16
MOVED_READ_DELAY = 16
RECORD_STEP = 32
RECORD_LATENCY = (10, 70)
APPLY_DELAY = 8

# cycles that each command takes in the testbench after its gap
COMMAND_CYCLES = {OP_RECORD: 1, OP_ENABLE: 1, OP_PPS: 6}


class Satellite:
    """Synthetic phase and intensity of one band-channel."""

    def __init__(self, rng, doppler_hz, power, phase_noise, intensity_noise):
        self.rng = rng
        self.doppler = doppler_hz
        self.rate = rng.uniform(-0.8, 0.8)
        self.power = power
        self.phase_noise = phase_noise
        self.intensity_noise = intensity_noise
        self.phase = rng.randrange(1 << 32)
        self.time = 0.0
        self.slow = 0.0

    def next(self):
        # advance 20 ms: Doppler ramp plus a slow wander and a fast jitter
        step = 0.02
        self.time += step
        self.doppler += self.rate * step
        self.slow += self.rng.gauss(0.0, 0.02)
        cycles = self.doppler * step + self.rng.gauss(0.0, self.phase_noise)
        self.phase = (self.phase + int(round(cycles * 1024)) + int(self.slow)) & 0xFFFFFFFF
        fade = 1.0 + self.intensity_noise * self.rng.gauss(0.0, 1.0)
        trend = 1.0 + 0.2 * math.sin(0.3 * self.time)
        intensity = int(self.power * trend * max(fade, 0.0))
        return self.phase, min(intensity, 0xFFFFFFFF)


class Writer:
    def __init__(self, num_channels, seed, mended=False):
        self.rng = random.Random(seed)
        self.model = IndexModel(num_channels, mended)
        self.mended = mended
        self.time = 0
        self.last_record = 0
        self.open_pass = None
        self.num_channels = num_channels
        self.commands = []
        self.expected = []
        self.global_window = 0
        self.test_mode = False
        self.window_records = 0
        self.satellites = {}
        self.sent = [0] * self.model.size
        self.reported = [0] * self.model.size
        self.discarded = [0] * self.model.size
        self.last_arrival = [0] * self.model.size
        for band in range(3):
            for channel in range(num_channels):
                self.new_satellite(band, channel)

    def new_satellite(self, band, channel):
        rng = self.rng
        self.satellites[(band, channel)] = Satellite(
            rng, rng.uniform(-4000, 4000), rng.choice([3e3, 4e5, 2.5e7, 9e8]),
            rng.uniform(0.005, 0.2), rng.uniform(0.02, 0.6))

    def command(self, op, band=0, channel=0, gap=0, phase=0, intensity=0):
        word = (op << 92) | (band << 88) | (channel << 84) | ((gap & 0xFFFFF) << 64)
        word |= (phase << 32) | intensity
        self.commands.append("%024x" % word)
        self.time += gap + (phase if op == OP_RX_RESET else COMMAND_CYCLES.get(op, 0))
        if self.open_pass is not None:
            if op == OP_WAIT_WINDOW:
                self.finish_pass()
            elif op == OP_RX_RESET:
                sys.exit("make_index_vectors: a receiver reset during a result pass is not modelled")

    def close_window(self, waited=True):
        if self.mended:
            self.start_pass(waited)
            return
        number, results = self.model.window_end()
        for band, channel, s4, sigma_phi, count in results:
            word = (self.global_window << 80) | (number << 64) | (band << 60) | (channel << 56)
            word |= (count << 44) | (s4 << 16) | sigma_phi
            self.expected.append("%024x" % word)
            self.reported[self.model.slot(band, channel)] += count
        marker = (self.global_window << 80) | (number << 64) | (MARKER_BAND << 60)
        marker |= len(results) << 44
        self.expected.append("%024x" % marker)
        self.global_window += 1

    def start_pass(self, waited):
        """Mended window end: the pass reads the pending band-channels later."""
        if self.open_pass is not None:
            sys.exit("make_index_vectors: a window ends while the last result pass runs")
        number, count = self.model.window_end()
        self.open_pass = {
            "window": self.global_window,
            "number": number,
            "count": count,
            "order": list(self.model.pending),
            "apply": (self.last_record + RECORD_LATENCY[0],
                      self.last_record + RECORD_LATENCY[1] + APPLY_DELAY),
            "results": [],
            "summed": 0,
            "moves": 0,
            "moved": set(),
            "queue": 0,
        }
        self.global_window += 1
        if waited:
            self.finish_pass()

    def finish_pass(self):
        found = self.open_pass
        self.open_pass = None
        results = found["results"] + self.model.pass_end()
        assert len(results) == found["count"]
        for band, channel, s4, sigma_phi, count in results:
            word = (found["window"] << 80) | (found["number"] << 64) | (band << 60) | (channel << 56)
            word |= (count << 44) | (s4 << 16) | sigma_phi
            self.expected.append("%024x" % word)
            self.reported[self.model.slot(band, channel)] += count
        marker = (found["window"] << 80) | (found["number"] << 64) | (MARKER_BAND << 60)
        marker |= len(results) << 44
        self.expected.append("%024x" % marker)

    def arrival(self, send):
        """Earliest and latest cycle in which a record sent in cycle send
        during a pass reaches the sums stage."""
        found = self.open_pass
        return send + RECORD_LATENCY[0], max(send + RECORD_LATENCY[1], found["queue"] + RECORD_STEP)

    def pass_timing(self, index, send):
        """For a record of a pending band-channel sent in cycle send, "closing"
        when it surely reaches the sums stage before the pass reads the
        band-channel, "read" when surely after, or None."""
        found = self.open_pass
        first, last = self.arrival(send)
        lower = [other for other in found["order"] if other < index]
        moved = sum(1 for other in lower if other in found["moved"])
        read_first = found["apply"][0] + 1 + RESULT_CYCLES * len(lower)
        read_last = (found["apply"][1] + 1 + RESULT_CYCLES * len(lower) + SUMS_DELAY * found["summed"]
                     + MOVE_DELAY * found["moves"] + MOVED_READ_DELAY * moved)
        if last < read_first:
            return "closing"
        if first > read_last:
            return "read"
        return None

    def pass_record(self, index, send):
        """Read in the model what the pass has read before this record."""
        found = self.open_pass
        band, channel = divmod(index, self.num_channels)
        if send <= found["apply"][1]:
            sys.exit("make_index_vectors: the record of band %d channel %d in cycle %d may come before "
                     "the window end" % (band, channel, send))
        if index in self.model.pending and self.model.window_start[index]:
            # the record opens a window on pending sums, which the pass must not have read yet
            if self.pass_timing(index, send) != "closing":
                sys.exit("make_index_vectors: the record of band %d channel %d in cycle %d may come "
                         "after the pass reads its pending sums" % (band, channel, send))
            if index not in self.model.moved:
                found["moves"] += 1
                found["moved"].add(index)
        elif index in self.model.pending and index not in self.model.moved:
            timing = self.pass_timing(index, send)
            if timing is None:
                sys.exit("make_index_vectors: the record of band %d channel %d in cycle %d may meet the "
                         "pass that reads it" % (band, channel, send))
            elif timing == "read":
                while index in self.model.pending:
                    found["results"].append(self.model.pass_read())
        found["summed"] += 1
        found["queue"] = self.arrival(send)[1]
        self.last_arrival[index] = found["queue"]

    def record(self, band, channel, gap):
        phase, intensity = self.satellites[(band, channel)].next()
        self.command(OP_RECORD, band, channel, gap, phase, intensity)
        self.last_record = self.time - 1
        index = self.model.slot(band, channel)
        self.sent[index] += 1
        if self.open_pass is not None:
            self.pass_record(index, self.last_record)
        self.model.record(band, channel, phase, intensity)

    def pass_round(self, gap, lead, order=None):
        """During a pass, one record of each band-channel, highest first
        unless an order is given, leaving out those whose window the pass
        timing cannot tell."""
        wait = lead
        if order is None:
            order = list(reversed(range(self.model.size)))
        for index in order:
            send = self.time + wait
            if (index in self.model.pending and index not in self.model.moved
                    and not self.model.window_start[index] and self.pass_timing(index, send) is None):
                wait += gap + 1
                continue
            self.record(*divmod(index, self.num_channels), wait)
            wait = gap

    def burst(self, slots=None, gap_low=24, gap_high=44, lead=300, wait=True):
        """One record of each band-channel, L1 channel 0 last.

        In test mode the window closes after the burst that brings the L1
        channel 0 count to the window length. With wait False the testbench
        goes on without waiting for the end of the result pass.
        """
        if slots is None:
            slots = [(b, c) for b in range(3) for c in range(self.num_channels)]
        order = [slot for slot in slots if slot != (0, 0)]
        self.rng.shuffle(order)
        if (0, 0) in slots:
            order.append((0, 0))
        before = self.model.l1_count
        for i, (band, channel) in enumerate(order):
            self.record(band, channel, lead if i == 0 else self.rng.randint(gap_low, gap_high))
        closed = self.test_mode and before < self.window_records <= self.model.l1_count
        if closed:
            if wait:
                self.command(OP_WAIT_WINDOW)
            self.close_window(waited=wait)
        return closed

    def mode(self, test_mode, window_records):
        self.test_mode = test_mode
        self.model.set_test_mode(test_mode)
        self.window_records = window_records
        self.command(OP_MODE, phase=int(test_mode), intensity=window_records)

    def open_count(self, index):
        """Records of a band-channel in its open window, which no pass has
        taken yet."""
        model = self.model
        if model.has_record[index] and not (index in model.pending and index not in model.moved):
            return model.sums[index].count
        return 0

    def enable(self, band, channel, gap=200):
        """Enable a band-channel again; during a pass, a gap of None waits
        until no record of it can be on its way."""
        index = self.model.slot(band, channel)
        if self.open_pass is not None:
            # a record still on its way would take the new satellite's first-record flag
            clear = max(self.open_pass["apply"][1], self.last_arrival[index] + MOVE_DELAY) + 1
            if gap is None:
                gap = max(2, clear - self.time)
            if self.time + gap < clear:
                sys.exit("make_index_vectors: the enable of band %d channel %d in cycle %d may meet a "
                         "record or the window end" % (band, channel, self.time + gap))
        self.command(OP_ENABLE, band, channel, gap=gap)
        self.discarded[index] += self.open_count(index)
        self.model.enable(band, channel)
        self.new_satellite(band, channel)

    def rx_reset(self):
        self.command(OP_RX_RESET, gap=200, phase=4)
        for index in range(self.model.size):
            self.discarded[index] += self.open_count(index)
        self.model.rx_reset()

    def check_records(self):
        """Every record sent is in a result, in a window that an enable or a
        receiver reset discarded, or in the window still open."""
        for index in range(self.model.size):
            summed = self.reported[index] + self.discarded[index] + self.open_count(index)
            if summed != self.sent[index]:
                band, channel = divmod(index, self.num_channels)
                sys.exit("make_index_vectors: band %d channel %d sent %d records, the model accounts for %d"
                         % (band, channel, self.sent[index], summed))

    def pps(self, count, spacing):
        """Send PPS edges; return how many of them made a window due."""
        due = 0
        for _ in range(count):
            self.command(OP_PPS, gap=spacing)
            due += self.model.pps_edge()
        return due


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--channels", type=int, default=6)
    parser.add_argument("--seed", type=int, default=2)
    parser.add_argument("--mended", action="store_true",
                        help="records of a pending band-channel sum on into the closing window, "
                             "and a first record's ratio is 16384")
    args = parser.parse_args()

    writer = Writer(args.channels, args.seed, args.mended)
    n = args.channels

    # start in test mode with short windows
    writer.mode(True, 10)
    for _ in range(20):
        writer.burst()

    # cut a window with a receiver reset
    for _ in range(4):
        writer.burst()
    writer.rx_reset()
    writer.mode(True, 8)
    for _ in range(8):
        writer.burst()

    # re-enable one channel mid-window with a new satellite on it
    for _ in range(3):
        writer.burst()
    writer.enable(1, min(3, n - 1))
    for _ in range(13):
        writer.burst()

    # records that wait behind the result pass
    while not writer.burst(wait=False):
        pass
    writer.command(OP_IDLE, gap=400)
    writer.burst(slots=[(2, 0), (0, 1), (1, n - 1)], lead=10)
    writer.command(OP_WAIT_WINDOW)
    for _ in range(9):
        writer.burst()

    if args.mended:
        # a pending band-channel enabled again during a pass: its record moves the pending sums
        while not writer.burst(wait=False):
            pass
        writer.enable(2, n - 1)
        writer.record(2, n - 1, 30)
        writer.record(1, min(4, n - 1), 300)
        writer.record(0, 0, 40)
        writer.command(OP_WAIT_WINDOW)

        # records of every band-channel during a pass, some before and some after its read
        while not writer.burst(wait=False):
            pass
        writer.pass_round(40, 80)
        writer.command(OP_WAIT_WINDOW)
        for _ in range(8):
            writer.burst()

        # enable pulses of several band-channels during a pass, then records 16 cycles apart,
        # those of the enabled band-channels first, before the pass reaches them, and again
        # at the end into their new windows
        discarded = sum(writer.discarded)
        while not writer.burst(wait=False):
            pass
        size = 3 * n
        first = [size - 1, size - 4, size - 5, size - 7]
        rest = [index for index in reversed(range(1, size)) if index not in first]
        for index in first:
            writer.enable(*divmod(index, n), gap=None)
        writer.pass_round(15, 2, order=first + rest + first)

        # two more enabled after their record in the closing window, each followed by a record
        second = [size - 2, size - 3]
        for index in second:
            writer.enable(*divmod(index, n), gap=None)
        writer.pass_round(15, 2, order=second + [index for index in rest if index not in second] + first)
        if sum(writer.discarded) != discarded:
            sys.exit("make_index_vectors: an enable pulse during the pass discarded records")

        # a moved band-channel enabled a second time: its new window starts again and its
        # moved sums stay for the pass
        writer.enable(*divmod(first[0], n), gap=None)
        writer.pass_round(15, 30, order=[first[0]])
        writer.command(OP_WAIT_WINDOW)
        for _ in range(4):
            writer.burst()

    # PPS edges in test-window mode must not count towards the next normal window
    assert writer.pps(70, 40) == 0

    # a window closed by the 60th PPS edge after test-window mode is left
    writer.mode(False, 8)
    writer.command(OP_IDLE, gap=100)
    due = 0
    for _ in range(5):
        writer.burst()
        due += writer.pps(2, 100)
    assert due == 0
    assert writer.pps(49, 40) == 0
    assert writer.pps(1, 40) == 1
    writer.command(OP_WAIT_WINDOW)
    writer.close_window()

    # a window closed by the timer with PPS absent
    for _ in range(4):
        writer.burst()
    writer.command(OP_WAIT_WINDOW)
    writer.close_window()

    writer.command(OP_END)
    writer.check_records()

    os.makedirs(args.out, exist_ok=True)
    header = "// generated by model/make_index_vectors.py --seed %d --channels %d%s\n" % (
        args.seed, n, " --mended" if args.mended else "")
    with open(os.path.join(args.out, "index_stimulus.hex"), "w") as handle:
        handle.write(header)
        handle.write("\n".join(writer.commands) + "\n")
    with open(os.path.join(args.out, "index_expected.hex"), "w") as handle:
        handle.write(header)
        handle.write("\n".join(writer.expected) + "\n")
    print("index vectors: %d commands, %d windows, %d expected lines"
          % (len(writer.commands), writer.global_window, len(writer.expected)))


if __name__ == "__main__":
    main()
