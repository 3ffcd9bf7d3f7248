# Kakamega-IFP reference model

import bisect
import math

CLK_PERIOD = 8474
CLK_FIRST = 4237
IN_PERIOD = 40000
IN_FIRST = 20000
INF = math.inf
NEVER = (INF, INF)

# Latencies the specification leaves open, as (earliest, latest) in clk cycles.
# Every decision that depends on them must come out the same at both ends.
FIFO = (2, 4)
SYNC = (2, 5)
RING = (1, 8)
SPIKE = (0, 10)
CROSSING = 48
HANDOVER = (1, 12)
DISCARD = (0, 2)
LOAD = (512, 530)
TRANSFORM = (4671, 4720)
CALIBRATE = (128, 530)
SKIP = (1, 4)
PACKET_LEAD = (1, 64)
PACKET_CYCLES = 260
STATUS_WORDS = 14
STATUS_CYCLES = 2 * STATUS_WORDS
STATUS_LEAD = (1, 8)
STATUS_ENTRIES = 2
POLL_GUARD = 3000
MARCH_LEAD = (1, 8)
MARCH = (10240, 10320)
MARGIN = 2
RESET_EDGE_GUARD = 4000

QUEUE_SIZE = 16
QUEUE_DROP = 14
POINTS = 512
BINS = 128
FIRST_BASE = 23

CTRL, VIEW, AVG_SHIFT, BAND_START = 0, 1, 2, 3
REGISTER_RESET = {0: 1, 1: 0, 2: 3, 3: 64, 4: 0xFFFF, 5: 0xFFFF, 6: 0xFFFF, 7: 0xFFFF}
REGISTER_MASK = {0: 0x1, 1: 0x3, 2: 0x7, 3: 0x1FF, 4: 0xFFFF, 5: 0xFFFF, 6: 0xFFFF, 7: 0xFFFF}

OP_WRITE_REG, OP_LOAD_COEF, OP_BIST_START, OP_READ_STATUS = 1, 2, 3, 4
COUNTERS = ("SWEEPS_DROPPED", "CROSSINGS_DROPPED", "CONFIG_IGNORED", "LINK_ERRORS", "SPIKES", "SWEEPS_ACCEPTED")
FLAGS = ("kernel", "twiddle", "hot0", "hot1", "hot2", "hot3", "cold0", "cold1", "cold2", "cold3", "busy")


class Ambiguous(Exception):
    pass


class StimulusError(Exception):
    pass


# interval helpers

def delay(when, amount):
    return (when[0] + amount[0], when[1] + amount[1])


def latest(*whens):
    return (max(w[0] for w in whens), max(w[1] for w in whens))


def point(cycle):
    return (cycle, cycle)


def precedes(first, second, what):
    if first[1] + MARGIN < second[0]:
        return True
    if first[0] > second[1] + MARGIN:
        return False
    raise Ambiguous(f"{what}: {first} against {second}")


# number formats

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def bitrev9(n):
    return int(f"{n:09b}"[::-1], 2)


# arithmetic steps

def deglitch_decision(x, n, threshold, enable):
    def second(k):
        return x(k - 1) - 2 * x(k) + x(k + 1)
    d0 = second(n)
    if enable and abs(d0) > threshold and abs(d0) > abs(second(n - 1)) and abs(d0) > abs(second(n + 1)):
        return (x(n - 1) + x(n + 1)) >> 1, True
    return x(n), False


def phase(t_cross, t_base, t_next):
    return (16 * (t_cross - t_base)) // (t_next - t_base)


def resample(taps, window):
    acc = sum(h * s for h, s in zip(taps, window))
    return saturate((acc + (1 << 14)) >> 15, 16)


def butterfly(a, b, w):
    tr = (b[0] * w[0] - b[1] * w[1] + (1 << 14)) >> 15
    ti = (b[0] * w[1] + b[1] * w[0] + (1 << 14)) >> 15
    upper = (saturate((a[0] + tr) >> 1, 24), saturate((a[1] + ti) >> 1, 24))
    lower = (saturate((a[0] - tr) >> 1, 24), saturate((a[1] - ti) >> 1, 24))
    return upper, lower


def transform(points, twiddles):
    space = [(0, 0)] * POINTS
    for n in range(POINTS):
        space[bitrev9(n)] = (points[n] << 7, 0)
    for stage in range(9):
        m = 1 << stage
        for group in range(0, POINTS, 2 * m):
            for j in range(m):
                i0 = group + j
                i1 = i0 + m
                space[i0], space[i1] = butterfly(space[i0], space[i1], twiddles[j << (8 - stage)])
    return space


def average(old, spectrum, shift, valid):
    scaled = (spectrum[0] << 8, spectrum[1] << 8)
    if not valid:
        return scaled
    return tuple(a + ((s - a) >> shift) for a, s in zip(old, scaled))


def calibrate_bin(x, hot, cold):
    dr = saturate(x[0] - (cold[0] >> 8), 24)
    di = saturate(x[1] - (cold[1] >> 8), 24)
    gr = saturate((hot[0] - cold[0]) >> 8, 24)
    gi = saturate((hot[1] - cold[1]) >> 8, 24)
    num = dr * gr + di * gi
    den = gr * gr + gi * gi
    if den == 0:
        return 32767, True
    quotient = abs(num) * 8192 // den
    if num < 0:
        quotient = -quotient
    return saturate(quotient, 16), False


def spectrum_words(detector, sequence, values, flat):
    words = [0x1000 | (detector << 10) | (sequence & 0xFF)]
    words += [v & 0xFFFF for v in values]
    words.append(flat & 0x1FF)
    return words


def flag_word(flags):
    bits = flags["kernel"] | flags["twiddle"] << 1 | flags["busy"] << 10
    for d in range(4):
        bits |= flags[f"hot{d}"] << (2 + d) | flags[f"cold{d}"] << (6 + d)
    return bits


def config_words(registers):
    # words 8 to 13: the registers as written by WRITE_REG
    words = [registers[CTRL] & 1 | (registers[VIEW] & 3) << 1 | (registers[AVG_SHIFT] & 7) << 3,
             registers[BAND_START] & 0x1FF]
    return words + [registers[4 + d] & 0xFFFF for d in range(4)]


def status_words(counters, flags, registers=None):
    registers = REGISTER_RESET if registers is None else registers
    words = [0x2001] + [min(counters[name], 0xFFFF) for name in COUNTERS[:5]]
    words += [flag_word(flags), min(counters["SWEEPS_ACCEPTED"], 0xFFFF)]
    return words + config_words(registers)


def kernel_tap(coef, p, k):
    return signed(coef[12 * p + k // 4] >> (16 * (k % 4)), 16)


def twiddle(coef, k):
    word = coef[256 + k // 2] >> (32 * (k % 2))
    return signed(word, 16), signed(word >> 16, 16)


def compare_words(expected, seen):
    # return the first mismatch as (index, expected, seen), or None
    for i in range(max(len(expected), len(seen))):
        e = expected[i] if i < len(expected) else None
        s = seen[i] if i < len(seen) else None
        if e != s:
            return i, e, s
    return None


# stimulus

class Stimulus:
    def __init__(self):
        self.words = []
        self.fringe = []
        self.sweep = []
        self.resets = []
        self.clk_runs = []
        self.in_runs = []
        self.markers = []
        self.test_modes = []
        self.end = None

    @classmethod
    def parse(cls, text):
        stim = cls()
        levels = {"f": 0, "s": 0}
        for number, raw in enumerate(text.splitlines(), 1):
            line = raw.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            kind = fields[0]
            if kind == "clk":
                if [int(v) for v in fields[1:]] != [CLK_PERIOD, IN_PERIOD, IN_FIRST]:
                    raise StimulusError(f"line {number}: clocks differ from the fixed grid")
            elif kind == "r":
                stim.resets.append((int(fields[1]), int(fields[2])))
            elif kind == "w":
                stim.words.append((int(fields[1]), int(fields[2]), int(fields[3], 16)))
            elif kind in ("f", "s"):
                time, level = int(fields[1]), int(fields[2])
                if time % 2:
                    raise StimulusError(f"line {number}: odd event time")
                if level != levels[kind]:
                    (stim.fringe if kind == "f" else stim.sweep).append(time)
                    levels[kind] = level
            elif kind == "ck":
                stim.clk_runs.append((int(fields[1]), int(fields[2])))
            elif kind == "ik":
                stim.in_runs.append((int(fields[1]), int(fields[2])))
            elif kind == "t":
                stim.test_modes.append((int(fields[1]), int(fields[2])))
            elif kind == "m":
                stim.markers.append((int(fields[1]), fields[2]))
            elif kind == "end":
                stim.end = int(fields[1])
            else:
                raise StimulusError(f"line {number}: unknown line {line!r}")
        stim.check_test_mode()
        return stim

    def test_mode_at(self, time):
        level = 0
        for when, value in sorted(self.test_modes):
            if when <= time:
                level = value
        return level

    def check_test_mode(self):
        # Test mode is modelled only for words with unused tags, which the core clock captures
        # at every edge of their valid window, and for no pad edge
        for when, value in self.test_modes:
            if value and not any(t <= when and v == 0 for t, v in self.resets):
                raise StimulusError(f"test_mode rises at {when} ps outside reset")
        events = [w[0] for w in self.words if w[1] not in (6, 7)] + self.fringe + self.sweep
        for time in events:
            if self.test_mode_at(time):
                raise StimulusError(f"an event at {time} ps falls in test mode, which the model leaves out")


class Grid:
    def __init__(self, period, first, runs):
        self.period = period
        self.first = first
        self.runs = sorted(runs)
        self.times = [t for t, _ in self.runs]
        for t, _ in self.runs:
            if (t % period) >= first:
                raise StimulusError(f"clock run flag changed at {t} while the clock is high")

    def running(self, time):
        i = bisect.bisect_right(self.times, time) - 1
        return True if i < 0 else bool(self.runs[i][1])

    def edge(self, k):
        return self.first + self.period * k

    def next_edge(self, time):
        k = max(0, (time - self.first) // self.period + 1)
        while True:
            if self.running(self.edge(k)):
                return k
            i = bisect.bisect_right(self.times, self.edge(k))
            restart = next((t for t, run in self.runs[i:] if run), None)
            if restart is None:
                return None
            k = max(k + 1, (restart - self.first) // self.period + 1)

    def nth_edge_after(self, time, count):
        k = None
        for _ in range(count):
            k = self.next_edge(time)
            time = self.edge(k)
        return k


# model

class Chip:
    def __init__(self, stim, pins=(), arithmetic=True, bridged=False):
        self.stim = stim
        self.arithmetic = arithmetic
        self.bridged = bridged
        self.clk = Grid(CLK_PERIOD, CLK_FIRST, stim.clk_runs)
        self.in_clk = Grid(IN_PERIOD, IN_FIRST, stim.in_runs)
        self.pin_requests = list(pins)
        self.coef = [0] * 512
        self.coef_history = [[] for _ in range(512)]
        self.hot = [(0, 0)] * 512
        self.cold = [(0, 0)] * 512
        self.segments = []
        self.pin_changes = []
        self.sweeps = []
        self.end_cycle = INF if stim.end is None else self.cycle(stim.end)
        # READ_STATUS words captured between the markers poll_begin and poll_end are polled: their packets
        # are checked against a template, anywhere between the other packets of their stretch
        self.polls = []
        for time, name in sorted(stim.markers):
            if name == "poll_begin":
                self.polls.append([time, INF])
            elif name == "poll_end" and self.polls:
                self.polls[-1][1] = time

    def polled(self, time):
        return next((i for i, (begin, end) in enumerate(self.polls) if begin <= time < end), None)

    def cycle(self, time):
        k = self.clk.next_edge(time)
        return INF if k is None else k

    def run(self):
        lows = []
        level = 1
        for time, value in sorted(self.stim.resets):
            if value == 0 and level == 1:
                lows.append([time, None])
            elif value == 1 and level == 0:
                lows[-1][1] = time
            level = value
        if not lows or lows[0][0] != 0:
            raise StimulusError("the stimulus must start in reset")
        for i, (fall, rise) in enumerate(lows):
            self.pin_changes.append((point(self.cycle(fall) - 1), (0, 0), False))
            if rise is None:
                continue
            next_fall = lows[i + 1][0] if i + 1 < len(lows) else INF
            segment = Segment(self, rise, next_fall)
            segment.run()
            self.segments.append(segment)
        return self

    def coef_at(self, address, when, what):
        value = None
        for written, data in self.coef_history[address]:
            if written[1] + MARGIN < when[0]:
                value = data
            elif written[0] > when[1] + MARGIN:
                break
            elif value is None or data != value:
                raise Ambiguous(f"{what}: coefficient word {address} changes at {written}")
        return 0 if value is None else value

    def kernel_at(self, p, when):
        words = [self.coef_at(12 * p + i, when, "kernel read") for i in range(12)]
        return [signed(words[k // 4] >> (16 * (k % 4)), 16) for k in range(48)]

    def twiddles_at(self, when):
        words = [self.coef_at(256 + i, when, "twiddle read") for i in range(128)]
        return [(signed(words[k // 2] >> (32 * (k % 2)), 16), signed(words[k // 2] >> (32 * (k % 2) + 16), 16))
                for k in range(256)]

    # expected output

    def expectation(self):
        lines = []
        pins = [self.pin_state(time) for time in self.pin_requests]
        for segment in self.segments:
            lines += segment.output_lines()
        for time, (passed, failed) in sorted(zip(self.pin_requests, pins)):
            lines.append(f"pins {time} {passed} {failed}")
        return lines

    def pin_state(self, time):
        cycle = (time - CLK_FIRST) // CLK_PERIOD
        state = (0, 0)
        for when, value, possible in sorted(self.pin_changes, key=lambda c: c[0][0]):
            if when[1] + MARGIN < cycle and not possible:
                state = value
            elif when[0] > cycle + MARGIN:
                continue
            elif value != state:
                raise Ambiguous(f"pins checked at {time} ps near a change at cycles {when}")
        return state


class Segment:
    def __init__(self, chip, rise, fall):
        self.chip = chip
        self.rise = rise
        self.fall = fall
        clk = chip.clk
        in_clk = chip.in_clk
        core = clk.nth_edge_after(rise, 2)
        if core is None:
            raise StimulusError("clk never leaves reset")
        core_time = clk.edge(core)
        link = in_clk.edge(in_clk.nth_edge_after(rise, 2))
        both = max(core_time, link)
        offset = (core_time - IN_FIRST) % IN_PERIOD
        nearest = min(offset, IN_PERIOD - offset)
        if nearest < RESET_EDGE_GUARD:
            raise Ambiguous(f"clk domain leaves reset {nearest} ps from an in_clk edge")
        if abs(core_time - link) < RESET_EDGE_GUARD:
            raise Ambiguous("both domains leave reset together")
        self.accept = in_clk.edge(in_clk.nth_edge_after(both, 3))
        self.core = core
        self.fall_cycle = chip.cycle(fall) if fall != INF else INF
        self.limit = min(self.fall_cycle, chip.end_cycle)
        self.clock_stops = [t for t, run in chip.stim.clk_runs if not run]
        self.cut_limit = self.fall_cycle
        if fall != INF:
            for t, run in sorted(chip.stim.clk_runs):
                if rise < t < fall:
                    self.cut_limit = (t - CLK_FIRST) // CLK_PERIOD + 1 if not run else self.fall_cycle

        self.registers = {address: [((-INF, -INF), -1, value)] for address, value in REGISTER_RESET.items()}
        self.events = []
        self.statuses = []
        self.packets = []
        self.sequence = 0
        self.engine_free = (-INF, -INF)
        self.link_free = (-INF, -INF)
        self.buffers = [(-INF, -INF), (-INF, -INF)]
        self.engine_valid = {"hot": [False] * 4, "cold": [False] * 4}
        self.bist = None
        self.bist_runs = []
        self.detectors = []
        self.previous_stop = None

    # events for the status packet

    def count(self, name, link=None, when=None, possible=False):
        self.events.append({"name": name, "link": link, "when": when, "value": 1, "possible": possible})

    def flag(self, name, value, link=None, when=None, possible=False):
        self.events.append({"name": name, "link": link, "when": when, "value": value, "possible": possible})

    def register(self, address, when, what):
        value = None
        for written, _, data in self.registers[address]:
            if written[1] + MARGIN < when[0]:
                value = data
            elif written[0] > when[1] + MARGIN:
                break
            elif data != value:
                raise Ambiguous(f"{what}: register {address} written at {written}, sampled at {when}")
        return value

    def register_now(self, address):
        return self.registers[address][-1][2]

    # epoch bookkeeping

    def new_epoch(self, start):
        self.epoch = {"start": start, "raw": [], "ring": [], "open": None, "history": [[0, 0, 0, 0] for _ in range(2)]}

    def run(self):
        chip = self.chip
        self.new_epoch(point(self.core + 1))
        self.packet = None
        words = [w for w in chip.stim.words if self.accept <= w[0] < self.fall]
        for w in chip.stim.words:
            if not chip.in_clk.running(w[0]) or (w[0] - IN_FIRST) % IN_PERIOD:
                raise StimulusError(f"word at {w[0]} is not on a running in_clk edge")
        for link, (time, tag, data) in enumerate(words):
            self.word_time = time
            if chip.stim.test_mode_at(time):
                self.test_mode_word(link, time)
                continue
            captured = chip.cycle(time)
            when = delay(point(captured), FIFO)
            if when[1] + MARGIN >= self.limit:
                if when[0] > self.limit:
                    continue
                raise Ambiguous(f"word at {time} is processed across reset or the end")
            if any(time < stop < chip.clk.edge(when[1] + MARGIN) for stop in self.clock_stops):
                raise Ambiguous(f"word at {time} is processed across a clk stop")
            if self.bist is not None:
                end = self.bist["end"]
                if when[1] + MARGIN < end[0]:
                    self.busy_word(link, when, tag, data)
                    continue
                if when[0] > end[1] + MARGIN:
                    self.bist = None
                else:
                    raise Ambiguous(f"word at {time} arrives as the BIST run ends at {end}")
            self.word(link, time, captured, when, tag, data)
        self.close_epoch(None)

    def test_mode_word(self, link, time):
        # In test mode clk captures the link, so a word counts once for every clk edge of its valid window
        clk = self.chip.clk
        if self.chip.stim.test_mode_at(time - IN_PERIOD // 2) != 1 or self.chip.stim.test_mode_at(time + IN_PERIOD // 2) != 1:
            raise Ambiguous(f"test_mode changes within the valid window of the word at {time}")
        k = clk.next_edge(time - IN_PERIOD // 2)
        while k is not None and clk.edge(k) < time + IN_PERIOD // 2:
            when = delay(point(k), FIFO)
            if when[1] + MARGIN >= self.limit:
                raise Ambiguous(f"word at {time} is processed across reset or the end")
            self.count("LINK_ERRORS", link=link, when=when)
            k = clk.next_edge(clk.edge(k))

    def busy_word(self, link, when, tag, data):
        if tag == 4 and data >> 12 == OP_READ_STATUS:
            self.status_request(link, when)
        elif tag in (4, 5):
            self.count("CONFIG_IGNORED", link=link, when=when)
        elif tag in (6, 7):
            self.count("LINK_ERRORS", link=link, when=when)

    def word(self, link, time, captured, when, tag, data):
        epoch = self.epoch
        if tag == 0:
            epoch["open"] = {"t": captured, "tag0": when, "x": [signed(data, 16), 0, 0, 0]}
        elif tag in (1, 2, 3):
            instant = epoch["open"]
            if instant is None:
                self.count("LINK_ERRORS", link=link, when=when)
                return
            instant["x"][tag] = signed(data, 16)
            if tag == 3:
                epoch["open"] = None
                instant["done"] = when
                self.instant(instant, link)
        elif tag == 4:
            self.header(link, when, data)
        elif tag == 5:
            self.payload(link, when, data)
        else:
            self.count("LINK_ERRORS", link=link, when=when)

    def instant(self, instant, link):
        epoch = self.epoch
        raw = epoch["raw"]
        raw.append(instant)
        m = len(raw) - 1
        if m < 2:
            return
        n = m - 2
        enable = self.register_now(CTRL) & 1
        values = []
        for d in range(4):
            def x(k, d=d):
                return raw[k]["x"][d] if 0 <= k <= m else 0
            value, spike = deglitch_decision(x, n, self.register_now(4 + d), enable)
            if spike:
                self.count("SPIKES", when=delay(instant["done"], SPIKE))
            values.append(value)
        epoch["ring"].append({"x": values, "ready": delay(instant["done"], RING)})

    def header(self, link, when, data):
        opcode = data >> 12
        self.packet = None
        if opcode == OP_WRITE_REG:
            self.packet = {"op": opcode, "address": data & 0xFF, "taken": False}
        elif opcode == OP_LOAD_COEF:
            self.packet = {"op": opcode, "address": data & 0x1FF, "group": []}
        elif opcode == OP_BIST_START:
            self.start_bist(link, when, data & 1)
        elif opcode == OP_READ_STATUS:
            self.status_request(link, when)
        else:
            self.packet = {"op": opcode}
            self.count("LINK_ERRORS", link=link, when=when)

    def status_request(self, link, when):
        self.statuses.append({"link": link, "when": when, "poll": self.chip.polled(self.word_time)})

    def registers_at(self, link):
        # the registers as written by WRITE_REG before the given link word
        return {address: [data for _, written, data in entries if written < link][-1]
                for address, entries in self.registers.items()}

    def payload(self, link, when, data):
        packet = self.packet
        if packet is None or packet["op"] in (OP_BIST_START, OP_READ_STATUS):
            self.count("LINK_ERRORS", link=link, when=when)
        elif packet["op"] == OP_WRITE_REG:
            if packet["taken"]:
                self.count("LINK_ERRORS", link=link, when=when)
                return
            packet["taken"] = True
            address = packet["address"]
            if address not in REGISTER_RESET:
                self.count("LINK_ERRORS", link=link, when=when)
                return
            self.registers[address].append((when, link, data & REGISTER_MASK[address]))
        elif packet["op"] == OP_LOAD_COEF:
            packet["group"].append(data)
            if len(packet["group"]) == 4:
                value = sum(w << (16 * i) for i, w in enumerate(packet["group"]))
                packet["group"] = []
                address = packet["address"]
                self.chip.coef_history[address].append((when, value))
                packet["address"] = (address + 1) % 512
                if address == 191:
                    self.flag("kernel", 1, link=link, when=when)
                if address == 383:
                    self.flag("twiddle", 1, link=link, when=when)

    def start_bist(self, link, when, inject):
        self.flag("busy", 1, link=link, when=when)
        drain = self.close_epoch(when)
        start = delay(drain, MARCH_LEAD)
        end = delay(start, MARCH)
        self.chip.pin_changes.append((start, (0, 0), False))
        # A short between adjacent bit lines of an SRAM reads back wrong in the stripe pass
        failed = inject or self.chip.bridged
        self.chip.pin_changes.append((end, (0, 1) if failed else (1, 0), False))
        self.bist = {"start": start, "end": end}
        self.bist_runs.append(self.bist)
        self.flag("busy", 0, when=end)
        for name in FLAGS[:-1]:
            self.flag(name, 0, when=end)
        for address in range(512):
            self.chip.coef_history[address].append((end, 0))
        self.engine_valid = {"hot": [False] * 4, "cold": [False] * 4}
        self.chip.hot = [(0, 0)] * 512
        self.chip.cold = [(0, 0)] * 512
        self.engine_free = end
        self.buffers = [(-INF, -INF), (-INF, -INF)]
        self.new_epoch(delay(end, (1, 1)))

    # crossings, sweeps, resampler and FFT engine for one epoch

    def close_epoch(self, stop):
        chip = self.chip
        start = self.epoch["start"]
        limit = point(self.limit) if stop is None else stop
        items = sorted([(chip.cycle(t), "crossing") for t in chip.stim.fringe] +
                       [(chip.cycle(t), "sweep") for t in chip.stim.sweep])
        for (a, kind_a), (b, kind_b) in zip(items, items[1:]):
            if kind_a != kind_b and b - a < 3 and start[0] <= a and b <= limit[1]:
                raise StimulusError(f"sweep and fringe edges at cycles {a} and {b} are closer than 3 cycles")
        selected = []
        for t, kind in items:
            entry = delay(point(t), SYNC)
            if entry[0] > limit[1] + MARGIN:
                continue
            if entry[1] + MARGIN < start[0]:
                gap = self.previous_stop
                if kind == "sweep" and gap is not None and entry[0] > gap[1] + MARGIN:
                    raise StimulusError(f"sweep edge at cycle {t} during a BIST run")
                continue
            if entry[0] > start[1] + MARGIN and entry[1] + MARGIN < limit[0]:
                selected.append((t, kind, entry))
            else:
                raise Ambiguous(f"{kind} edge at cycle {t} near the start or end of an epoch at {start}, {limit}")
        self.pipeline(selected)
        self.previous_stop = stop
        return self.finish_epoch(stop)

    def pipeline(self, items):
        chip = self.chip
        epoch = self.epoch
        raw = epoch["raw"]
        ring = epoch["ring"]
        times = [r["t"] for r in raw]
        queue = []
        avail = (-INF, -INF)
        sweep = None
        for t, kind, entry in items:
            queue = [e for e in queue if e[1] + MARGIN >= entry[0]]
            certain = sum(1 for e in queue if e[0] > entry[1] + MARGIN)
            possible = len(queue)
            if kind == "sweep":
                if possible >= QUEUE_SIZE:
                    raise Ambiguous(f"sweep marker at cycle {t} may find the queue full")
                exit_time = (max(entry[0], avail[0] - CROSSING + 1), max(entry[1], avail[1]))
                queue.append(exit_time)
                closed = sweep
                # allocate before the hand-over, since the closed sweep cannot free its buffer before its own edge
                sweep = self.open_sweep(t, entry)
                if closed is not None and not closed["dropped"]:
                    closed["handover"] = delay(latest(exit_time, avail), HANDOVER)
                    self.schedule(closed)
                avail = latest(avail, exit_time)
                continue
            if certain >= QUEUE_DROP:
                self.count("CROSSINGS_DROPPED", when=entry)
                continue
            if possible >= QUEUE_DROP:
                raise Ambiguous(f"crossing at cycle {t} may find {QUEUE_DROP} queue entries in use")
            base = bisect.bisect_right(times, t) - 1
            known = raw[base + 1]["tag0"] if base + 1 < len(raw) else NEVER
            ready = ring[base + 24]["ready"] if 0 <= base + 24 < len(ring) else NEVER
            useful = base >= FIRST_BASE and sweep is not None and not sweep["dropped"] and sweep["count"] < POINTS
            if not useful:
                late = ready if ready != NEVER else delay(known, (0, 600))
                exit_time = (max(entry[0], avail[0]), max(entry[1], avail[1], late[1]) + DISCARD[1])
                if base >= 0 and base < FIRST_BASE:
                    exit_time = (max(exit_time[0], known[0]), exit_time[1])
                queue.append(exit_time)
                avail = latest(avail, exit_time)
                continue
            begin = latest(entry, ready, avail)
            queue.append(begin)
            avail = delay(begin, (CROSSING, CROSSING))
            index = sweep["count"]
            sweep["count"] += 1
            if begin[1] == INF:
                continue
            p = phase(t, times[base], times[base + 1])
            if chip.arithmetic:
                taps = chip.kernel_at(p, (begin[0], begin[1] + CROSSING))
                window = ring[base - FIRST_BASE:base + 25]
                sweep["points"][index] = [resample(taps, [w["x"][d] for w in window]) for d in range(4)]
            sweep["crossings"].append((t, base, p, index))

    def open_sweep(self, t, entry):
        edge = (t, entry[1])
        for number in range(2):
            if precedes(self.buffers[number], entry, f"buffer {number} free at the sweep edge of cycle {t}"):
                break
        else:
            self.count("SWEEPS_DROPPED", when=entry)
            return {"dropped": True, "t": t}
        self.count("SWEEPS_ACCEPTED", when=entry)
        self.buffers[number] = NEVER
        valid = self.flag_value("kernel", edge) and self.flag_value("twiddle", edge)
        sweep = {"dropped": False, "t": t, "buffer": number, "sequence": self.sequence,
                 "view": self.register(VIEW, edge, f"VIEW at the sweep edge of cycle {t}"),
                 "valid": valid, "count": 0, "points": [[0, 0, 0, 0] for _ in range(POINTS)], "crossings": []}
        self.sequence = (self.sequence + 1) % 256
        self.chip.sweeps.append(sweep)
        return sweep

    def flag_value(self, name, when):
        value = 0
        for event in self.events:
            if event["name"] != name:
                continue
            moment = event["when"]
            if moment[1] + MARGIN < when[0]:
                value = event["value"]
            elif moment[0] > when[1] + MARGIN:
                continue
            elif event["value"] != value:
                raise Ambiguous(f"{name} flag changes at {moment}, sampled at {when}")
        return value

    def schedule(self, sweep):
        chip = self.chip
        current = latest(sweep["handover"], self.engine_free)
        view = {1: "hot", 2: "cold"}.get(sweep["view"], "scene")
        sweep["detectors"] = []
        for d in range(4):
            needed = sweep["valid"] and sweep["count"] > 0
            if needed and view == "scene":
                needed = self.engine_valid["hot"][d] and self.engine_valid["cold"][d]
            if not needed:
                current = delay(current, SKIP)
                if d == 3:
                    self.buffers[sweep["buffer"]] = current
                    sweep["free"] = current
                continue
            start = current
            shift = self.register(AVG_SHIFT, start, f"AVG_SHIFT at detector {d} of sweep {sweep['sequence']}")
            band = self.register(BAND_START, start, f"BAND_START at detector {d} of sweep {sweep['sequence']}")
            loaded = delay(start, LOAD)
            if d == 3:
                self.buffers[sweep["buffer"]] = loaded
                sweep["free"] = loaded
            done = delay(loaded, TRANSFORM)
            finished = delay(done, CALIBRATE)
            record = {"sweep": sweep, "detector": d, "start": start, "end": finished, "view": view,
                      "band": band, "shift": shift, "packet": None, "flag": None}
            arithmetic = chip.arithmetic and start[1] < INF
            if arithmetic:
                twiddles = chip.twiddles_at((start[0], done[1]))
                spectrum = transform([sweep["points"][n][d] for n in range(POINTS)], twiddles)
            bins = [(band + b) % POINTS for b in range(BINS)]
            if view in ("hot", "cold"):
                table = chip.hot if view == "hot" else chip.cold
                valid = self.engine_valid[view][d]
                if arithmetic:
                    for b, k in enumerate(bins):
                        table[128 * d + b] = average(table[128 * d + b], spectrum[k], shift, valid)
                self.engine_valid[view][d] = True
                record["flag"] = len(self.events)
                self.flag(f"{view}{d}", 1, when=(done[0] + CALIBRATE[0], finished[1]))
            else:
                values = []
                flat = 0
                for b, k in enumerate(bins):
                    if arithmetic:
                        value, equal = calibrate_bin(spectrum[k], chip.hot[128 * d + b], chip.cold[128 * d + b])
                    else:
                        value, equal = 0, False
                    values.append(value)
                    flat += equal
                begin = latest(delay(done, PACKET_LEAD), self.link_free)
                # a status packet already leaving may hold the packet back by its length
                end = (begin[0] + PACKET_CYCLES, max(begin[1] + PACKET_CYCLES, finished[1]) + STATUS_CYCLES + STATUS_LEAD[1])
                self.link_free = end
                record["packet"] = {"words": spectrum_words(d, sweep["sequence"], values, flat),
                                    "start": begin, "end": end, "possible": False}
            self.detectors.append(record)
            sweep["detectors"].append(record)
            current = finished
        self.engine_free = current

    def finish_epoch(self, stop):
        # keep the FFT work that certainly runs before the stop and mark what may run
        low, high = (-INF, -INF) if stop is None else stop
        for record in self.detectors:
            start = record["start"]
            packet = record["packet"]
            tail = packet["end"] if packet else record["end"]
            if stop is None:
                if start[0] > self.limit:
                    self.drop_record(record)
                    continue
                if tail[1] + MARGIN >= self.limit:
                    raise Ambiguous(f"FFT work of detector {record['detector']} runs into reset or the end")
            elif start[1] + MARGIN < stop[0]:
                low = max(low, tail[0])
                high = max(high, tail[1])
            elif start[0] > stop[1] + MARGIN:
                self.drop_record(record)
                continue
            else:
                if packet:
                    packet["possible"] = True
                if record["flag"] is not None:
                    self.events[record["flag"]]["possible"] = True
                high = max(high, tail[1])
            record["kept"] = True
            if packet:
                self.packets.append(packet)
        self.detectors = []
        return (low, high)

    def drop_record(self, record):
        if record["flag"] is not None:
            self.events[record["flag"]]["dropped"] = True

    # output assembly

    def resolve_status(self, status):
        certain = []
        uncertain = []
        for event in self.events:
            if event.get("dropped"):
                continue
            if event["link"] is not None:
                if event["link"] < status["link"]:
                    certain.append(event)
                continue
            when = event["when"]
            if when[0] > status["when"][1] + MARGIN:
                continue
            if when[1] + MARGIN < status["when"][0] and not event["possible"]:
                certain.append(event)
            elif event["name"] in COUNTERS:
                raise Ambiguous(f"status at {status['when']} races {event['name']} at {when}")
            else:
                uncertain.append(event)
        counters = {name: 0 for name in COUNTERS}
        for event in certain:
            if event["name"] in COUNTERS:
                counters[event["name"]] += 1
        flags = flag_values(certain)
        if uncertain and flag_values(certain + uncertain) != flags:
            raise Ambiguous(f"status at {status['when']} races a flag change")
        return status_words(counters, flags, self.registers_at(status["link"]))

    def poll_template(self, group):
        # (value, mask, low, high, rising) for each word of a polled packet: the bits that cannot change
        # over the stretch are checked, and each counter lies between its values at the first and last request
        first = min(s["when"][0] for s in group)
        last = max(s["when"][1] for s in group)
        first_link = min(s["link"] for s in group)
        last_link = max(s["link"] for s in group)
        low = {name: 0 for name in COUNTERS}
        high = {name: 0 for name in COUNTERS}
        before = []
        changes = []
        for event in self.events:
            if event.get("dropped"):
                continue
            if event["link"] is not None:
                sure = event["link"] < first_link
                maybe = event["link"] < last_link
            else:
                sure = event["when"][1] + MARGIN < first and not event["possible"]
                maybe = event["when"][0] <= last + MARGIN
            if event["name"] in COUNTERS:
                low[event["name"]] += sure
                high[event["name"]] += maybe
            elif sure:
                before.append(event)
            elif maybe:
                changes.append(event)
        flags = flag_values(before)
        flag_mask = 0xFFFF
        for event in changes:
            if event["value"] != flags[event["name"]]:
                changed = dict(flags, **{event["name"]: event["value"]})
                flag_mask &= ~(flag_word(flags) ^ flag_word(changed))
        registers = [config_words(self.registers_at(link)) for link in (first_link, last_link + 1)]
        words = [(0x2001, 0xFFFF, 0, 0xFFFF, 0)]
        for name in COUNTERS[:5]:
            lo, hi = min(low[name], 0xFFFF), min(high[name], 0xFFFF)
            words.append((lo, 0xFFFF if lo == hi else 0, lo, hi, 1))
        words.append((flag_word(flags), flag_mask & 0xFFFF, 0, 0xFFFF, 0))
        lo, hi = min(low["SWEEPS_ACCEPTED"], 0xFFFF), min(high["SWEEPS_ACCEPTED"], 0xFFFF)
        words.append((lo, 0xFFFF if lo == hi else 0, lo, hi, 1))
        for a, b in zip(*registers):
            words.append((a, 0xFFFF if a == b else 0, 0, 0xFFFF, 0))
        for written in (w for address, entries in self.registers.items() for w in entries):
            if first_link < written[1] < last_link:
                raise StimulusError("a register written within a polled stretch")
        return words

    def link_schedule(self, statuses):
        # Order the spectrum packets and the status packets on the output link:
        # packets never interleave; after a status packet a waiting spectrum packet goes first,
        # otherwise a waiting status packet goes first; two requests can wait, a third gets no packet.
        packets = self.packets
        order = []
        free = (-INF, -INF)
        last = None
        queue = []
        accepted = []
        si = ri = 0

        def held(request):
            count = len(queue)
            for s in accepted:
                if s in queue:
                    continue
                if s["freed"][1] + MARGIN < request["when"][0]:
                    continue
                if s["freed"][0] > request["when"][1] + MARGIN:
                    count += 1
                    continue
                raise Ambiguous(f"status at {request['when']} races the snapshot entry freed at {s['freed']}")
            return count

        def arrive(request):
            if held(request) >= STATUS_ENTRIES:
                request["dropped"] = True
            else:
                queue.append(request)
                accepted.append(request)

        while si < len(packets) or ri < len(statuses) or queue:
            # requests executed before the link is free join the queue in link order
            while ri < len(statuses) and statuses[ri]["when"][1] + MARGIN < free[0]:
                arrive(statuses[ri])
                ri += 1
            spectrum = packets[si] if si < len(packets) else None
            if queue:
                decision = latest(free, queue[0]["when"])
                waiting = spectrum is not None and last == "status" and \
                    precedes(spectrum["start"], decision, f"spectrum packet at {spectrum['start']} against "
                             f"the end of a status packet at {decision}")
                if not waiting:
                    status = queue.pop(0)
                    start = delay(decision, STATUS_LEAD)
                    end = delay(start, (STATUS_CYCLES, STATUS_CYCLES))
                    status["freed"] = (start[0], end[1])
                    status["start"], status["end"] = start, end
                    order.append(("status", status))
                    free, last = end, "status"
                    continue
                spectrum_first = True
            elif spectrum is None:
                arrive(statuses[ri])
                ri += 1
                continue
            elif ri >= len(statuses):
                spectrum_first = True
            else:
                request = statuses[ri]
                spectrum_first = precedes(spectrum["start"], request["when"], f"spectrum packet at "
                                          f"{spectrum['start']} against a status at {request['when']}")
                if spectrum_first and last != "status" and free[1] > -INF and \
                        precedes(request["when"], free, f"status at {request['when']} against the link free at {free}"):
                    spectrum_first = False
                if not spectrum_first:
                    arrive(request)
                    ri += 1
                    continue
            start = latest(free, spectrum["start"])
            end = (max(spectrum["end"][0], start[0] + PACKET_CYCLES), max(spectrum["end"][1], start[1] + PACKET_CYCLES))
            order.append(("spectrum", spectrum))
            spectrum["placed"] = (start, end)
            free, last = end, "spectrum"
            si += 1
        return order

    def output_lines(self):
        packets = self.packets
        statuses = sorted(self.statuses, key=lambda s: s["link"])
        exact = [s for s in statuses if s["poll"] is None]
        polls = {}
        for status in statuses:
            if status["poll"] is not None:
                polls.setdefault(status["poll"], []).append(status)
        for status in exact:
            when = status["when"]
            for group in polls.values():
                for other in group:
                    if other["when"][0] - POLL_GUARD <= when[1] and when[0] <= other["when"][1] + POLL_GUARD:
                        raise Ambiguous(f"status at {when} too close to a polled request at {other['when']}")
            for packet in packets:
                if packet["possible"] and packet["start"][0] - STATUS_CYCLES - MARGIN <= when[1] and \
                        when[0] <= packet["end"][1] + MARGIN:
                    raise Ambiguous(f"status at {when} falls near a packet that BIST may cut")
        order = self.link_schedule(exact)

        # a status packet that may still be leaving when the clock stops or the reset comes is cut
        cut = None
        for i, (kind, item) in enumerate(order):
            if kind == "status":
                item["words"] = self.resolve_status(item)
                tail = item["end"][1] + MARGIN
            else:
                tail = item["placed"][1][1] + MARGIN
            if tail >= self.limit or (kind == "status" and tail >= self.cut_limit):
                if kind == "status" and i == len(order) - 1 and self.fall_cycle < INF and \
                        self.cut_limit <= self.fall_cycle and item["when"][1] + MARGIN < self.cut_limit:
                    cut = item
                else:
                    raise Ambiguous(f"{kind} packet at {item.get('when')} leaves too close to reset or the end")

        # the stretch of packet boundaries where each polled group's packets may appear
        regions = []
        for number, group in sorted(polls.items()):
            first = min(s["when"][0] for s in group)
            last = max(s["when"][1] for s in group)
            starts = [item["start"] if kind == "status" else item["placed"][0] for kind, item in order]
            begin = sum(1 for start in starts if start[1] + MARGIN < first)
            reach = last + STATUS_ENTRIES * (STATUS_CYCLES + STATUS_LEAD[1]) + PACKET_CYCLES + 2 * MARGIN
            finish = sum(1 for start in starts if start[0] <= reach)
            if any(kind == "status" for kind, _ in order[begin:finish]):
                raise Ambiguous("an exact status packet within a polled stretch")
            regions.append((begin, finish, self.poll_template(group)))

        lines = []
        in_option = False
        for i in range(len(order) + 1):
            for begin, finish, template in regions:
                if i == finish:
                    lines.append("poll_end")
                if i == begin:
                    lines.append("poll_begin")
                    lines += ["pt %04x %04x %04x %04x %d" % word for word in template]
            if i == len(order):
                break
            kind, item = order[i]
            possible = kind == "spectrum" and item["possible"]
            if possible and not in_option:
                lines.append("opt_begin")
                in_option = True
            elif not possible and in_option:
                lines.append("opt_end")
                in_option = False
            if item is cut:
                lines += ["cut_begin"] + packet_lines(item["words"]) + ["cut_end"]
            else:
                lines += packet_lines(item["words"])
        if in_option:
            lines.append("opt_end")
        return lines


def flag_values(events):
    flags = {name: 0 for name in FLAGS}
    for event in sorted(events, key=lambda e: e["when"][0]):
        if event["name"] in flags:
            flags[event["name"]] = event["value"]
    return flags


def packet_lines(words):
    return [f"p {w:04x} {int(i == len(words) - 1)}" for i, w in enumerate(words)]


def figure(stim, chip):
    starts = [t for t, name in stim.markers if name == "measure_start"]
    ends = [t for t, name in stim.markers if name == "measure_end"]
    if not starts or not ends:
        return None
    edges = [t for t in stim.fringe if starts[0] <= t <= ends[0]]
    if len(edges) < 2:
        return None
    return (chip.cycle(edges[-1]) - chip.cycle(edges[0])) / (4 * (len(edges) - 1))


def expect(text, pins=(), arithmetic=True, bridged=False):
    stim = Stimulus.parse(text)
    chip = Chip(stim, pins, arithmetic, bridged).run()
    lines = chip.expectation()
    value = figure(stim, chip)
    if value is not None:
        lines.append(f"figure cycles_per_point {value:.3f}")
    return chip, lines
