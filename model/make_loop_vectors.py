#!/usr/bin/env python3
"""Loop engine test vectors"""

import argparse
import math
import random
import re
import sys
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from smr_model import loop  # noqa: E402
from smr_model.loop import L1, L2, L5, NUM_BANDS  # noqa: E402



def package_channels():
    """NUM_CHANNELS as the RTL package sets it."""
    package = Path(__file__).resolve().parent.parent / "rtl" / "smr_pkg.sv"
    found = re.search(r"localparam int NUM_CHANNELS = (\d+);", package.read_text())
    if not found:
        sys.exit(f"make_loop_vectors: no NUM_CHANNELS in {package}")
    return int(found.group(1))


NUM_CHANNELS = None
MENDED = False
STIM_DUMP = 1
STIM_ENABLE = 2
STIM_NOTICE = 3
FIGURE_GIVEN = 0x100
EXPECT_NCO = 1
EXPECT_RECORD = 2
EXPECT_HISTORY = 3
EXPECT_REPORT = 4
STATE_PATTERN = 0x5A5A_C3C3_0F0F_9696

# cycles from a service's start to its NCO words at the port
AIDED_CARRIER_PORT = 18
OWN_WORDS_PORT = 20
AIDED_CODE_PORT = 21

# dump notice at the chip: 4 samples of 7.2 to 8 cycles, and sync jitter
SAMPLE_CYCLES = 8
LEAD_LOW = 28
LEAD_HIGH = 32

OUTPUT = Path(__file__).resolve().parent.parent / "tests" / "cases"
HEADER = ""


def word_of(hertz):
    return int(round(hertz * (1 << 32) / loop.SAMPLE_RATE)) & loop.MASK32


def doppler_hz(band, source_hz):
    return source_hz * loop.CARRIER_MULTIPLE[band] / loop.CARRIER_MULTIPLE[L1]


class Case:
    """Dumps at given cycles, served in the engine's order through the model."""

    def __init__(self, name, config, setup, contention=False):
        self.contention = contention
        self.name = name
        self.config = config
        self.setup = setup
        self.events = []
        self.notices = []
        self.rng = random.Random(name)
        self.lead_rng = random.Random(name + " notice")

    def dump(self, cycle, band, channel, prompt, early=None, late=None, lead=None):
        """A dump rising in cycle, its dump_soon set lead cycles before (mended
        only, 28 to 32 cycles unless given)."""
        self.events.append((cycle, STIM_DUMP, band, channel, prompt, early, late))
        if MENDED:
            if lead is None:
                lead = self.lead_rng.randint(LEAD_LOW, LEAD_HIGH)
            self.notice(cycle - lead, band, channel, lead)

    def notice(self, cycle, band, channel, length):
        """dump_soon set from cycle for length cycles, whether or not a dump follows."""
        if length > 0:
            self.notices.append((cycle, band, channel, length))

    def notice_events(self):
        """One flag a band-channel: overlapping notices merge, the flag is
        clear in a dump's cycle and comes back a sample later if a notice
        goes on past it."""
        dumps = {}
        for event in self.events:
            if event[1] == STIM_DUMP:
                dumps.setdefault(event[2:4], []).append(event[0])
        spans = {}
        for cycle, band, channel, length in self.notices:
            spans.setdefault((band, channel), []).append([max(1, cycle), cycle + length])
        events = []
        for key, key_spans in spans.items():
            merged = []
            for start, end in sorted(key_spans):
                if merged and start <= merged[-1][1]:
                    merged[-1][1] = max(merged[-1][1], end)
                elif start < end:
                    merged.append([start, end])
            for rise in sorted(dumps.get(key, [])):
                split = []
                for start, end in merged:
                    if start <= rise < end:
                        split.append([start, rise])
                        split.append([rise + SAMPLE_CYCLES, end])
                    else:
                        split.append([start, end])
                merged = [span for span in split if span[0] < span[1]]
            for start, end in merged:
                events.append((start, STIM_NOTICE, key[0], key[1], end - start, None, None))
        return events

    def enable(self, cycle, band, channel, carrier, code):
        self.events.append((cycle, STIM_ENABLE, band, channel, carrier, code, None))

    def signal(self, amplitude, phase):
        angle = 2 * math.pi * phase
        return (int(round(amplitude * math.cos(angle))), int(round(amplitude * math.sin(angle))))

    def noise(self, amplitude):
        return (self.rng.randint(-amplitude, amplitude), self.rng.randint(-amplitude, amplitude))

    def run(self):
        flags = loop.LoopFlags(num_channels=NUM_CHANNELS)
        words = {}
        nco = {key: list(value) for key, value in self.setup.items()}
        nco_writes = []
        expected = []
        stim = []
        events = sorted(self.events + self.notice_events(), key=lambda e: (e[0], e[1]))
        pending = {}
        rise = {}
        pointer = NUM_BANDS * NUM_CHANNELS - 1
        hold_until = 0
        cycle = 0
        index = 0
        services = 0
        end = max(e[0] for e in events) + 2000

        # rise ages and dump notices of the mended hold
        keys = [(band, channel) for band in range(NUM_BANDS) for channel in range(NUM_CHANNELS)]
        age = dict.fromkeys(keys, loop.AGE_MAX)
        soon_end = {}
        notices = 0

        # flags as the engine shows them, a service's own from its cycle 16,
        # and whether each band-channel was the source when its dump rose
        shown = loop.LoopFlags(num_channels=NUM_CHANNELS)
        commit = None
        source_at_rise = dict.fromkeys(keys, False)
        last_start = None
        last_key = None
        self.stale = []
        self.switches = []

        while cycle < end:
            rising = set()
            # show the last service's flags from its cycle 16
            if commit is not None and cycle == commit[0]:
                loop.apply_flags(shown, *commit[1:])
                commit = None
            # apply port writes that land by this cycle
            # a word at the port in this cycle is in the record of a dump started now
            for write_cycle, band, channel, carrier, code in nco_writes:
                if write_cycle == cycle:
                    if carrier is not None:
                        nco[(band, channel)][0] = carrier
                    if code is not None:
                        nco[(band, channel)][1] = code
            while index < len(events) and events[index][0] == cycle:
                event = events[index]
                index += 1
                _, kind, band, channel = event[:4]
                if kind == STIM_DUMP:
                    if (band, channel) not in pending:
                        rise[(band, channel)] = cycle
                        rising.add((band, channel))
                        source_at_rise[(band, channel)] = loop.strongest(band, channel, shown)
                    pending[(band, channel)] = event
                    soon_end.pop((band, channel), None)
                elif kind == STIM_NOTICE:
                    soon_end[(band, channel)] = cycle + event[4]
                    notices += 1
                else:
                    flags.enable_rise(band, channel)
                    shown.enable_rise(band, channel)
                    nco[(band, channel)] = [event[4], event[5]]
                stim.append(event)

            # hold behind the source's service and behind a young dump
            serving = None
            if last_start is not None and 1 <= cycle - last_start <= loop.SOURCE_SERVICE_HOLD:
                serving = last_key
            young = {key for key in pending if key in rising or age[key] < loop.RISE_HOLD}
            soon = {key for key, fall in soon_end.items() if fall > cycle}
            candidates = loop.eligible(pending, rise, cycle, flags, self.config, NUM_CHANNELS,
                                       mended=MENDED, soon=soon, serving=serving, young=young)
            if cycle >= hold_until and candidates:
                chosen = loop.arbitrate(candidates, pointer, NUM_BANDS * NUM_CHANNELS)
                pointer = chosen
                band, channel = divmod(chosen, NUM_CHANNELS)
                event = pending.pop((band, channel))
                prompt, early, late = event[4], event[5], event[6]
                early = early or (prompt[0] // 2, prompt[1] // 2)
                late = late or (prompt[0] // 2, prompt[1] // 2)
                carrier, code = nco[(band, channel)]
                record = loop.DumpRecord(carrier, code, early[0], early[1], prompt[0], prompt[1],
                                         late[0], late[1])
                first = flags.first[band][channel]
                state = words.get((band, channel), [STATE_PATTERN] * 6)
                aid = not MENDED or source_at_rise[(band, channel)]

                # note an aided band that starts before its aided carrier word is at the port
                if loop.is_aided(band, channel, flags, self.config):
                    late = [w for w in nco_writes if w[1:3] == (band, channel) and w[3] is not None
                            and w[0] > cycle]
                    if late:
                        self.stale.append((cycle, band, channel, late[0][0]))

                result = loop.serve_dump(band, channel, record, state, first, flags, self.config,
                                         aid=aid)
                loop.apply_flags(flags, band, channel, result)
                commit = (cycle + loop.SERVICE_INTERVAL, band, channel, result)
                last_start, last_key = cycle, (band, channel)
                words[(band, channel)] = result.words
                event_record = record.pack()
                stim[stim.index(event)] = (event[0], STIM_DUMP, band, channel, event_record)
                self.expect_service(expected, cycle, band, channel, result, nco_writes)
                aided = sum(1 for write in result.nco_writes if write.aided)
                self.switches += [cycle - rise[(band, channel)] + AIDED_CARRIER_PORT + order
                                  for order in range(aided)]
                hold_until = cycle + loop.SERVICE_INTERVAL
                services += 1
            for key in keys:
                age[key] = loop.next_age(age[key], key in rising)
            cycle += 1
        self.stim = [(e[0], e[1], e[2], e[3], e[4]) if e[1] != STIM_ENABLE
                     else (e[0], e[1], e[2], e[3], (e[4] << 128) | (e[5] << 96)) for e in stim]
        self.expected = expected
        self.end = end
        self.services = services
        self.notice_count = notices

    def expect_service(self, expected, start, band, channel, result, nco_writes):
        expected.append((EXPECT_REPORT, band, channel, 0, result.report[2] & 0xFFFF,
                         result.report[3] & 0xFFFF, 0))
        expected.append((EXPECT_HISTORY, band, channel, 0, result.history_address,
                         result.history_data, 0))
        if result.record:
            expected.append((EXPECT_RECORD, band, channel, 0, result.record[2], result.record[3], 0))
        aided = [w for w in result.nco_writes if w.aided]
        own = [w for w in result.nco_writes if not w.aided]
        source_word = own[0].carrier if own else None
        schedule = []
        for order, write in enumerate(aided):
            exact = Fraction(self.config.if_word[write.band]) + loop.aiding_ratio(write.band, band) * \
                loop.signed(source_word - self.config.if_word[band], 32)
            floor = math.floor(exact)
            exact_flag = 8 if exact == floor else 0
            schedule.append((AIDED_CARRIER_PORT + order, write.band, write.carrier, None,
                             1 | 4 | exact_flag | band << 4, floor & loop.MASK32))
            schedule.append((AIDED_CODE_PORT + order, write.band, None, write.code, 2 | 4, 0))
        for write in own:
            schedule.append((OWN_WORDS_PORT, write.band, write.carrier, write.code, 3, 0))
        for offset, target, carrier, code, write_flags, exact in sorted(schedule, key=lambda s: s[0]):
            nco_writes.append((start + offset, target, channel, carrier, code))
            expected.append((EXPECT_NCO, target, channel, write_flags,
                             carrier or 0, code or 0, exact))

    def write(self):
        OUTPUT.mkdir(parents=True, exist_ok=True)
        control = int(self.config.loop_open) | int(self.config.aiding_en) << 1 \
            | int(self.config.test_window_en) << 2
        config = [0] * 64
        config[0:3] = self.config.if_word
        config[3] = self.config.config0
        config[4] = self.config.config1
        config[5] = control
        config[6] = self.config.record_dumps
        config[7] = len(self.stim)
        config[8] = len(self.expected)
        config[9] = self.end
        config[10] = int(self.contention)
        config[11] = self.config.dump_samples
        if MENDED:
            config[12] = FIGURE_GIVEN | max(self.switches, default=0)
        for (band, channel), (carrier, code) in self.setup.items():
            config[16 + (band * 8 + channel) * 2] = carrier
            config[17 + (band * 8 + channel) * 2] = code
        with open(OUTPUT / f"loop_{self.name}_config.hex", "w") as f:
            f.write(HEADER)
            f.write("".join(f"{value & loop.MASK32:08x}\n" for value in config))
        with open(OUTPUT / f"loop_{self.name}_stim.hex", "w") as f:
            f.write(HEADER)
            for cycle, kind, band, channel, record in self.stim:
                value = cycle << 224 | kind << 216 | band << 208 | channel << 200 | record
                f.write(f"{value:064x}\n")
        with open(OUTPUT / f"loop_{self.name}_expect.hex", "w") as f:
            f.write(HEADER)
            for kind, band, channel, write_flags, a, b, c in self.expected:
                value = kind << 120 | band << 112 | channel << 104 | write_flags << 96 \
                    | (a & loop.MASK32) << 64 | (b & loop.MASK32) << 32 | (c & loop.MASK32)
                f.write(f"{value:032x}\n")
        figure = f"fade switch {max(self.switches)}" if self.switches else "no aided word"
        if self.contention:
            figure += ", contention"
        print(f"loop_{self.name}: {len(self.stim)} stimuli ({self.notice_count} notices), "
              f"{self.services} services, {len(self.expected)} expected events, {figure}")

    def check_stale(self):
        """Stop if an aided band's record would hold the previous aided carrier word."""
        for start, band, channel, landing in self.stale:
            print(f"loop_{self.name}: STALE aided band {band} channel {channel} started in cycle {start}, "
                  f"its aided carrier word reaches the port in cycle {landing}")
        if self.stale:
            sys.exit(f"make_loop_vectors: loop_{self.name}: {len(self.stale)} aided services read "
                     f"a stale carrier word, no vectors written")


def setup_words(if_words, doppler, channels, bands=range(NUM_BANDS)):
    """Set-up words of every band-channel, a few hertz off the true Doppler."""
    words = {}
    for channel in range(NUM_CHANNELS):
        for band in range(NUM_BANDS):
            source_hz = doppler.get(channel, 0.0) - 4.0
            hertz = doppler_hz(band, source_hz)
            chip = float(loop.CHIP_RATE[band] * 10_230_000)
            carrier = (if_words[band] + word_of(hertz)) & loop.MASK32
            code = word_of(chip + hertz * chip / (loop.CARRIER_MULTIPLE[band] * 10.23e6))
            words[(band, channel)] = [carrier, code]
    return words


IF_WORDS = (word_of(4.092e6), word_of(3.5e6), word_of(2.2e6))


def case_aiding(name="aiding", spacing=120, skew=0):
    """Each band strong on one channel with the other two faded: the six aiding pairs."""
    config = loop.LoopConfig(if_word=IF_WORDS)
    doppler = {0: 3000.0, 1: -2200.0, 2: 1234.5}
    case = Case(name, config, setup_words(IF_WORDS, doppler, 3), contention=spacing < 60)
    strong = {0: L1, 1: L5, 2: L2}
    for epoch in range(46):
        base = 100 + epoch * 460
        for channel, source in strong.items():
            for band in range(NUM_BANDS):
                if band == source:
                    prompt = case.signal(9000, 0.01 * ((epoch % 7) - 3))
                else:
                    prompt = case.noise(300)
                case.dump(base + channel * spacing + band * skew, band, channel, prompt)
    return case


def case_skew():
    """Each band's dump one cycle after the band below it, so a faded band can start first."""
    return case_aiding("skew", 120, 1)


def case_contention():
    """The same dumps of three channel indices within 16 cycles, so services queue."""
    return case_aiding("contention", 7, 1)


def case_fade_order():
    """L5 faded under a locked L1, its dump 0, 1 and 20 samples after and before L1's."""
    config = loop.LoopConfig(if_word=IF_WORDS)
    doppler = {3: 2500.0}
    case = Case("fade_order", config, setup_words(IF_WORDS, doppler, 4))
    offsets = (0, 7, 144, -7, -144, 0, 7, 144, -7, -144)
    for epoch in range(44):
        base = 300 + epoch * 600
        offset = offsets[epoch % len(offsets)] if epoch >= 21 else 0
        case.dump(base, L1, 3, case.signal(12000, 0.02))
        case.dump(base + offset, L5, 3, case.noise(200))
    return case


def case_alone():
    """No band holds lock: a lone faded band tracks, and a band left alone after aiding."""
    config = loop.LoopConfig(if_word=IF_WORDS, test_window_en=True, dump_samples=100, record_dumps=3)
    doppler = {2: -1500.0, 3: 800.0}
    case = Case("alone", config, setup_words(IF_WORDS, doppler, 4))
    for epoch in range(64):
        base = 50 + epoch * 460
        case.dump(base + 200, L5, 2, case.noise(250))
        l1_prompt = case.signal(10000, 0.03) if epoch < 40 else case.noise(250)
        case.dump(base + 3, L1, 3, l1_prompt)
        case.dump(base + 3, L2, 3, case.noise(250))
    return case


def case_first():
    """First dumps after reset and after enable_rise, with a new set-up word."""
    config = loop.LoopConfig(if_word=IF_WORDS, config0=0x1038_2840)
    doppler = {0: 100.0, 1: -4000.0}
    case = Case("first", config, setup_words(IF_WORDS, doppler, 2))
    for epoch in range(30):
        base = 20 + epoch * 460
        if epoch == 12:
            case.enable(base - 100, L2, 1, (IF_WORDS[L2] + word_of(1700.0)) & loop.MASK32, 1 << 28)
        for band in range(NUM_BANDS):
            for channel in range(2):
                case.dump(base + band * 2 + channel, band, channel,
                          case.signal(6000, 0.05 * band - 0.04 * channel),
                          early=(3000 + 97 * epoch, 200), late=(2500, -300 - 31 * epoch))
    return case


def case_open():
    """LOOP_OPEN: no NCO word, history, reports and records go on."""
    config = loop.LoopConfig(if_word=IF_WORDS, loop_open=True)
    doppler = {2: 600.0}
    case = Case("open", config, setup_words(IF_WORDS, doppler, 3))
    for epoch in range(24):
        base = 10 + epoch * 460
        case.dump(base, L1, 2, case.signal(8000, 0.1))
        case.dump(base, L5, 2, case.noise(100))
    return case


def case_upper():
    """The six aiding pairs on the three highest channels, whose state words and
    history addresses lie above all of a four-channel part's."""
    config = loop.LoopConfig(if_word=IF_WORDS)
    first = NUM_CHANNELS - 3
    doppler = {first: -3300.0, first + 1: 2750.0, first + 2: 400.0}
    case = Case("upper", config, setup_words(IF_WORDS, doppler, 3), contention=False)
    strong = {first: L5, first + 1: L2, first + 2: L1}
    for epoch in range(46):
        base = 100 + epoch * 460
        for channel, source in strong.items():
            for band in range(NUM_BANDS):
                if band == source:
                    prompt = case.signal(9000, 0.01 * ((epoch % 5) - 2))
                else:
                    prompt = case.noise(300)
                case.dump(base + (channel - first) * 120, band, channel, prompt)
    return case


def case_source_late():
    """L1 faded under a locked L5 whose dump rises D cycles after L1's, with D
    stepped across the due window's edges and through 129 to 134 cycles."""
    config = loop.LoopConfig(if_word=IF_WORDS)
    doppler = {1: -1800.0}
    case = Case("source_late", config, setup_words(IF_WORDS, doppler, 2))
    steps = (129, 130, 131, 132, 133, 134, 63, 64, 65, 66, 1, 0, -1, -64, -65, 128, 135, 200)
    for epoch in range(62):
        base = 300 + epoch * 600
        skew = steps[(epoch - 22) % len(steps)] if epoch >= 22 else 0
        case.dump(base, L5, 1, case.signal(11000, 0.015))
        case.dump(base - skew, L1, 1, case.noise(200))
    return case


def case_source_jitter():
    """L1 faded under a locked L5 whose dump rises 40 cycles after L1's, with
    L5's dump now and then 24 to 30 cycles early or 63 to 80 cycles late
    against its own interval, each with its notice."""
    config = loop.LoopConfig(if_word=IF_WORDS)
    doppler = {2: 2100.0}
    case = Case("source_jitter", config, setup_words(IF_WORDS, doppler, 3))
    late = (63, 64, 65, 66, 80, -24, -25, -26, -30)
    for epoch in range(62):
        base = 300 + epoch * 600
        jitter = late[(epoch - 22) // 4 % len(late)] if epoch >= 22 and epoch % 4 == 1 else 0
        case.dump(base + jitter, L5, 2, case.signal(10500, -0.02))
        case.dump(base - 40, L1, 2, case.noise(220))
    return case


def wobble(case, spread):
    """A phase offset in turns, within plus or minus spread."""
    return spread * (2 * case.rng.random() - 1)


def case_source_change():
    """L2 faded under L1 and L5, which both hold lock and take turns as the
    stronger band, each at its own block end, with the other band's dump and
    L2's on the same sample."""
    config = loop.LoopConfig(if_word=IF_WORDS)
    doppler = {3: 1600.0}
    case = Case("source_change", config, setup_words(IF_WORDS, doppler, 4))

    # phase spread of each 20-dump block, L1's blocks from epoch 0, L5's from 10
    l1_spread = (0.0, 0.17, 0.06, 0.06)
    l5_spread = (0.08, 0.22, 0.22, 0.22)
    for epoch in range(64):
        base = 300 + epoch * 600
        case.dump(base, L1, 3, case.signal(9500, 0.02 + wobble(case, l1_spread[epoch // 20])))
        case.dump(base, L2, 3, case.noise(250))
        if epoch >= 10:
            case.dump(base, L5, 3, case.signal(9500, -0.03 + wobble(case, l5_spread[(epoch - 10) // 20])))
    return case


def case_wrong_prediction():
    """L1 faded under a locked L5, L1's dump rising 1 or 2 cycles before L5's.
    Both dumps move by 200 cycles now and then with no notice, as a register
    write can bring them, so the 3-cycle hold alone serves L5 first."""
    config = loop.LoopConfig(if_word=IF_WORDS)
    channel = NUM_CHANNELS - 2
    doppler = {channel: -900.0}
    case = Case("wrong_prediction", config, setup_words(IF_WORDS, doppler, 5))
    shift = 0
    for epoch in range(64):
        base = 300 + epoch * 600
        moved = epoch >= 22 and epoch % 3 == 1
        if moved:
            shift = 200 - shift
        lead = 1 + epoch % 2 if epoch >= 22 else 0
        notice = 0 if moved else None
        case.dump(base + shift, L5, channel, case.signal(10000, 0.01), lead=notice)
        case.dump(base + shift - lead, L1, channel, case.noise(230), lead=notice)
    return case


def case_fade_onset():
    """L1 and L5 hold lock with L5 the stronger, on the same sample, until L1
    fades at its own block end. On the second highest channel both dumps rise
    in one cycle, and on the highest L1's rises a cycle first."""
    config = loop.LoopConfig(if_word=IF_WORDS)
    first = NUM_CHANNELS - 2
    doppler = {first: 2300.0, first + 1: -1100.0}
    case = Case("fade_onset", config, setup_words(IF_WORDS, doppler, 6))
    for epoch in range(52):
        base = 300 + epoch * 600
        for channel, lead in ((first, 0), (first + 1, 1)):
            start = base + (channel - first) * 200
            if epoch < 20:
                l1_prompt = case.signal(9000, 0.01 + wobble(case, 0.12))
            else:
                l1_prompt = case.noise(240)
            case.dump(start - lead, L1, channel, l1_prompt)
            case.dump(start, L5, channel, case.signal(10000, -0.02))
    return case


class Stops:
    """smp_clk stops, each moving the sample stream after its point by its
    samples; a notice that spans a stop lasts that much longer."""

    def __init__(self):
        self.stops = []

    def add(self, point, samples):
        self.stops.append((point, samples))

    def __call__(self, point):
        return point + sum(samples * SAMPLE_CYCLES for at, samples in self.stops if at <= point)


def stream_dump(case, stream, point, band, channel, prompt, lead=None):
    """A dump at a point of the sample stream, its notice lead cycles before."""
    if lead is None:
        lead = case.lead_rng.randint(LEAD_LOW, LEAD_HIGH)
    rise = stream(point)
    case.dump(rise, band, channel, prompt, lead=rise - stream(point - lead))


# channel indices of the cases with the source behind its held dumps: the
# source, its faded bands, and a band in lock that is weaker than the source
BEHIND = ((1, L5, (L1,), None), (2, L1, (L2, L5), None), (3, L2, (L1,), L5))
BEHIND_DOPPLER = {1: -1300.0, 2: 2600.0, 3: 700.0}
BEHIND_SPACING = 120


def behind_round(case, stream, point, skew, follower_lead=None, source_lead=None):
    """One dump of every band of the BEHIND indices, each index BEHIND_SPACING
    cycles after the one before. The faded bands rise first (the second one
    a cycle later), the weaker band in lock 2 cycles before the source, and
    the source skew cycles after the first faded band."""
    for order, (channel, source, faded, weaker) in enumerate(BEHIND):
        start = point + order * BEHIND_SPACING
        for rank, band in enumerate(faded):
            stream_dump(case, stream, start + min(rank, skew), band, channel, case.noise(250),
                        lead=follower_lead)
        if weaker is not None:
            stream_dump(case, stream, start + max(skew - 2, 0), weaker, channel,
                        case.signal(9000, 0.02 + wobble(case, 0.12)), lead=follower_lead)
        stream_dump(case, stream, start + skew, source, channel,
                    case.signal(10000, -0.01 + wobble(case, 0.02)), lead=source_lead)


SKEWS = (8, 6, 10, 7, 9)


def case_behind_stop():
    """The source one sample behind its held dumps, with smp_clk stopped for
    10 to 60 samples every other round: between rounds, inside the notices
    before the held dumps, or between the held dumps and the source's."""
    config = loop.LoopConfig(if_word=IF_WORDS)
    case = Case("behind_stop", config, setup_words(IF_WORDS, BEHIND_DOPPLER, 4))
    stream = Stops()
    samples = (10, 60, 23, 41, 17, 55, 12, 36, 29, 48, 60, 10, 33, 19, 52, 27, 44, 14, 38, 25, 58)
    places = (-100, -12, 3)
    for epoch in range(64):
        point = 300 + epoch * 600
        if epoch >= 22 and epoch % 2 == 0:
            count = (epoch - 22) // 2
            index = count // 3 % len(BEHIND)
            stream.add(point + index * BEHIND_SPACING + places[count % len(places)], samples[count])
        behind_round(case, stream, point, SKEWS[epoch % len(SKEWS)])
    return case


def case_behind_write():
    """The source one sample behind its held dumps in the test window, with
    DUMP_SAMPLES written every other round. A write can bring the next dump
    within 0 to 3 samples, which gives the held bands that many samples of
    notice and the source one more, or push it out while the notices are
    set, which ends them with no dump. The engine's own DUMP_SAMPLES input
    stays at the case's setting."""
    config = loop.LoopConfig(if_word=IF_WORDS, test_window_en=True, dump_samples=64, record_dumps=4)
    case = Case("behind_write", config, setup_words(IF_WORDS, BEHIND_DOPPLER, 4))
    stream = Stops()
    writes = (("quiet", 72), ("short", 0, 64), ("long", 2, 100), ("short", 1, 80), ("quiet", 64),
              ("short", 2, 90), ("long", 1, 72), ("short", 3, 72), ("long", 3, 120), ("short", 0, 64),
              ("quiet", 88), ("short", 1, 64), ("long", 2, 96), ("short", 2, 64), ("quiet", 110),
              ("short", 0, 80), ("long", 1, 100), ("short", 3, 64), ("quiet", 64), ("short", 1, 72),
              ("long", 3, 90))
    window = 64
    point = 300
    for epoch in range(64):
        skew = SKEWS[epoch % len(SKEWS)]
        write = writes[(epoch - 22) // 2] if epoch >= 22 and epoch % 2 == 0 else None
        if write is None:
            behind_round(case, stream, point, skew)
        elif write[0] == "quiet":
            behind_round(case, stream, point, skew)
            window = write[1]
        elif write[0] == "short":
            samples, window = write[1], write[2]
            point -= (12 + 5 * samples) * SAMPLE_CYCLES
            behind_round(case, stream, point, skew, follower_lead=samples * SAMPLE_CYCLES,
                         source_lead=(samples + 1) * SAMPLE_CYCLES)
        else:
            samples, new_window = write[1], write[2]
            for channel, source, faded, weaker in BEHIND:
                start = point + BEHIND.index((channel, source, faded, weaker)) * BEHIND_SPACING
                for band in faded + ((weaker,) if weaker is not None else ()):
                    case.notice(start - 4 * SAMPLE_CYCLES, band, channel, samples * SAMPLE_CYCLES)
                case.notice(start + skew - 4 * SAMPLE_CYCLES, source, channel,
                            (samples + 1) * SAMPLE_CYCLES)
            point += (new_window - window) * SAMPLE_CYCLES
            window = new_window
            behind_round(case, stream, point, skew)
        point += window * SAMPLE_CYCLES
    return case


def case_behind_switch():
    """The source one sample behind its held dumps, with the test window
    switched on and off. Each band-channel's notice comes by either dump
    rule, so in normal dumps the test window's ends give notices with no
    dump, and in the test window the code epochs do. The engine's own
    TEST_WINDOW_EN stays clear."""
    config = loop.LoopConfig(if_word=IF_WORDS)
    case = Case("behind_switch", config, setup_words(IF_WORDS, BEHIND_DOPPLER, 4))
    stream = Stops()
    period = 600
    window = 64 * SAMPLE_CYCLES
    switches = ((22, 26), (30, 31), (34, 40), (44, 45), (48, 54), (58, 60))

    # the test window's ends fall out of step with the code epochs
    code_start = 300
    window_start = 517
    code_epoch = code_start
    window_end = window_start
    rounds = []

    # each round far enough after the last that every index has been served
    for epoch in range(64):
        test_window = any(on <= epoch < off for on, off in switches)
        earliest = rounds[-1] + 4 * BEHIND_SPACING if rounds else 0
        if test_window:
            while window_end < earliest:
                window_end += window
            rounds.append(window_end)
            window_end += window
        else:
            while code_epoch < earliest:
                code_epoch += period
            rounds.append(code_epoch)
            code_epoch += period

    # notices of the other dump rule, with no dump
    end = rounds[-1] + period
    quiet = []
    for epoch, point in enumerate(rounds):
        test_window = any(on <= epoch < off for on, off in switches)
        nxt = rounds[epoch + 1] if epoch + 1 < len(rounds) else end
        other, step = (code_start, period) if test_window else (window_start, window)
        while other < nxt:
            if point < other:
                quiet.append(other)
            other += step
    for epoch, point in enumerate(rounds):
        behind_round(case, stream, point, SKEWS[epoch % len(SKEWS)])
    for point in quiet:
        for order, (channel, source, faded, weaker) in enumerate(BEHIND):
            start = point + order * BEHIND_SPACING
            for band in faded + ((weaker,) if weaker is not None else ()):
                case.notice(start - 4 * SAMPLE_CYCLES, band, channel, 4 * SAMPLE_CYCLES)
            case.notice(start + SKEWS[0] - 4 * SAMPLE_CYCLES, source, channel, 4 * SAMPLE_CYCLES)
    return case


def case_zero_lead():
    """Every band of an index dumping on one sample with no notice, as a
    register write or a test window switch can bring them, every other round:
    the held bands 0 to 2 cycles before the source or the source first."""
    config = loop.LoopConfig(if_word=IF_WORDS)
    case = Case("zero_lead", config, setup_words(IF_WORDS, BEHIND_DOPPLER, 4))
    stream = Stops()
    skews = (0, 1, 2, -1, -2, 2, 1)
    for epoch in range(64):
        point = 300 + epoch * 600
        skew = skews[epoch // 2 % len(skews)]
        if epoch < 22 or epoch % 2 == 1:
            behind_round(case, stream, point, SKEWS[epoch % len(SKEWS)])
        elif skew >= 0:
            behind_round(case, stream, point, skew, follower_lead=0, source_lead=0)
        else:
            zero_lead_source_first(case, stream, point, -skew)
    return case


def zero_lead_source_first(case, stream, point, skew):
    """A round with no notice in which the source rises skew cycles before
    the other bands."""
    for order, (channel, source, faded, weaker) in enumerate(BEHIND):
        start = point + order * BEHIND_SPACING
        stream_dump(case, stream, start, source, channel, case.signal(10000, -0.01 + wobble(case, 0.02)),
                    lead=0)
        for band in faded:
            stream_dump(case, stream, start + skew, band, channel, case.noise(250), lead=0)
        if weaker is not None:
            stream_dump(case, stream, start + skew, weaker, channel,
                        case.signal(9000, 0.02 + wobble(case, 0.12)), lead=0)


def case_notice_edge():
    """L1 faded under a locked L5 whose notice is 8 to 32 cycles long, with
    L1's dump rising so that it would start just before or just after the
    notice, or just as its service could end after L5's dump."""
    config = loop.LoopConfig(if_word=IF_WORDS)
    doppler = {0: 1900.0}
    case = Case("notice_edge", config, setup_words(IF_WORDS, doppler, 1))
    edges = ((8, 6), (8, 8), (8, 10), (8, 11), (16, 14), (16, 16), (16, 18), (16, 19), (16, 20),
             (15, 18), (15, 19), (24, 22), (24, 26), (24, 27), (24, 28), (28, 31), (28, 32), (28, 33),
             (32, 34), (32, 35), (32, 36), (32, 37))
    for epoch in range(48):
        base = 300 + epoch * 600
        lead, skew = edges[(epoch - 22) % len(edges)] if epoch >= 22 else (None, 8)
        case.dump(base, L5, 0, case.signal(11000, 0.01 + wobble(case, 0.02)), lead=lead)
        case.dump(base - skew, L1, 0, case.noise(220))
    return case


def case_other_notice():
    """L1 and L2 faded under a locked L5. L1's dump rises while L2 alone has
    notice, L2's dump a sample later, and L5's 20 to 40 cycles after L1's
    with 8 to 32 cycles of notice. Only the source's notice holds a dump, so
    L1 is served before L5's notice and L5 never waits for it."""
    config = loop.LoopConfig(if_word=IF_WORDS)
    doppler = {1: -2400.0}
    case = Case("other_notice", config, setup_words(IF_WORDS, doppler, 2))
    sources = ((20, 8), (24, 16), (28, 16), (40, 32), (22, 12))
    for epoch in range(48):
        base = 300 + epoch * 600
        delay, lead = sources[epoch % len(sources)] if epoch >= 22 else (8, None)
        case.dump(base, L1, 1, case.noise(230))
        case.dump(base + SAMPLE_CYCLES, L2, 1, case.noise(230))
        case.dump(base + delay, L5, 1, case.signal(10500, 0.02 + wobble(case, 0.02)), lead=lead)
    return case


def case_contention_lock():
    """Three channel indices 7 cycles apart, each with a band in lock that is
    weaker than its source and rises 2 cycles before it, and a faded band
    between them, so that services queue while a source and a weaker band
    of its index are both pending."""
    config = loop.LoopConfig(if_word=IF_WORDS)
    layout = ((0, L1, L2, L5), (1, L5, L2, L1), (2, L2, L1, L5))
    doppler = {0: 2200.0, 1: -2900.0, 2: 1500.0}
    case = Case("contention_lock", config, setup_words(IF_WORDS, doppler, 3), contention=True)
    for epoch in range(46):
        base = 100 + epoch * 460
        for order, (channel, source, weaker, faded) in enumerate(layout):
            start = base + order * 7
            case.dump(start, weaker, channel, case.signal(9000, 0.02 + wobble(case, 0.12)))
            case.dump(start + 1, faded, channel, case.noise(300))
            case.dump(start + 2, source, channel, case.signal(10000, -0.01 + wobble(case, 0.02)))
    return case


def main():
    global NUM_CHANNELS, OUTPUT, HEADER, MENDED
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--channels", type=int, help="channels a band (default the RTL package's)")
    parser.add_argument("--out", type=Path, help="folder of the vectors (default tests/cases)")
    parser.add_argument("--mended", action="store_true",
                        help="hold by the source's dump notice in place of the 128-cycle hold")
    args = parser.parse_args()
    cases = [case_aiding, case_skew, case_contention, case_fade_order, case_alone, case_first, case_open]
    NUM_CHANNELS = package_channels() if args.channels is None else args.channels
    MENDED = args.mended
    if args.channels is not None:
        HEADER = f"// generated by model/make_loop_vectors.py --channels {NUM_CHANNELS}\n"
        if NUM_CHANNELS >= 6:
            cases.append(case_upper)
    if MENDED:
        HEADER = f"// generated by model/make_loop_vectors.py --channels {NUM_CHANNELS} --mended\n"
        cases += [case_source_late, case_source_jitter, case_source_change, case_wrong_prediction,
                  case_fade_onset, case_behind_stop, case_behind_write, case_behind_switch,
                  case_zero_lead, case_notice_edge, case_other_notice, case_contention_lock]
    if args.out is not None:
        OUTPUT = args.out
    print(f"make_loop_vectors: {NUM_CHANNELS} channels a band, vectors in {OUTPUT}")
    for make in cases:
        case = make()
        case.run()
        case.check_stale()
        case.write()


if __name__ == "__main__":
    main()
