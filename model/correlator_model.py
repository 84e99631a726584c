"""Bit-accurate reference model of the delay-waveform correlator."""

import heapq
import itertools
import math
import os
import re

import numpy as np

POINTS = 1024
INDEX_BITS = 10
INVERSE_WIDTH = 16

# nominal schedule, in core cycles
FRAME_CYCLES = 6144
FORWARD_CYCLES = 5760
LAG_FIRST_CYCLES = 9320
INVERSE_CYCLES = 10360
DUMP_WORDS = 1025
READY_RATE = 0.5
RING_WRITE_CYCLES = 28
CROSSING_CYCLES = 200
CROSSING_MAX_CYCLES = 1000
RING_CLOCK_RATIO = 4

# register reads: the command byte arrives two ring cycles into the packet, and a core
# value reaches the ring node within 64 ring cycles
READ_COMMAND_CYCLES = 2 * RING_CLOCK_RATIO
STATUS_CROSSING_CYCLES = 64 * RING_CLOCK_RATIO
CHECK_MARGIN = 2000
INVERSE_TIME = 10350
PERF_LIMIT = 0xFFFF

# flag and status bits
FLAG_FWD_DIRECT = 0
FLAG_FWD_REFLECTED = 1
FLAG_STEER = 2
FLAG_PRODUCT = 3
FLAG_ACCUMULATE = 4
FLAG_INV_CUT = 5
FLAG_INVERSE = 6
FLAG_POWER = 7

SPACING_ERROR = 0
PAIR_ERROR = 1
ENGINE_BUSY = 2
EPOCH_RESTART = 3
CONFIG_ERROR = 4
DUMP_OVERRUN = 5
RUNNING = 16
CORE_READY = 17
STICKY_BITS = 0x0000FF3F
LIVE_BITS = (1 << RUNNING) | (1 << CORE_READY)

# event kinds of the case format
EVENT_RING_WRITE = 1
EVENT_STALL = 2
EVENT_CORE_RESET = 3
EVENT_RING_RESET = 4
EVENT_EPOCH = 5
EVENT_SPACING = 6
EVENT_SKEW = 7
EVENT_MISSING = 8
EVENT_CHECK_MASK = 9
EVENT_CHECK_READ = 10

# register map
REG_CONTROL = 0x01
REG_PERIOD = 0x02
REG_DUMP_PERIODS = 0x03
REG_FWD_SCALE = 0x04
REG_STEER_DELTA = 0x05
REG_PROD_SHIFT = 0x06
REG_INV_SHIFT = 0x07
REG_INV_SCALE = 0x08
REG_PWR_SHIFT = 0x09
REG_APPLY = 0x0C
REG_STATUS = 0x0D
REG_COUNTS = 0x0E
REG_FRAMES = 0x0F
REG_PERF = 0x10

SETTING_NAMES = {
    REG_CONTROL: "run",
    REG_PERIOD: "period",
    REG_DUMP_PERIODS: "dump_periods",
    REG_FWD_SCALE: "fwd_scale",
    REG_STEER_DELTA: "steer_delta",
    REG_PROD_SHIFT: "prod_shift",
    REG_INV_SHIFT: "inv_shift",
    REG_INV_SCALE: "inv_scale",
    REG_PWR_SHIFT: "pwr_shift",
}
SETTING_MASKS = {
    "run": 0x1,
    "period": 0x7F,
    "dump_periods": 0xFF,
    "fwd_scale": 0x3FF,
    "steer_delta": 0xFFFF,
    "prod_shift": 0x1F,
    "inv_shift": 0x1F,
    "inv_scale": 0x3FF,
    "pwr_shift": 0x1F,
}
RESET_SETTINGS = {
    "run": 0,
    "period": 2,
    "dump_periods": 1,
    "fwd_scale": 0x3FF,
    "steer_delta": 0,
    "prod_shift": 0,
    "inv_shift": 0,
    "inv_scale": 0x3FF,
    "pwr_shift": 0,
}


def read_fft_width(package_path=None):
    if package_path is None:
        root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
        package_path = os.path.join(root, "rtl", "correlator_pkg.sv")
    with open(package_path) as handle:
        text = handle.read()
    match = re.search(r"localparam\s+int\s+FFT_WIDTH\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise ValueError("FFT_WIDTH not found in " + package_path)
    width = int(match.group(1))
    if not 12 <= width <= 16:
        raise ValueError("FFT_WIDTH %d outside 12 to 16" % width)
    return width


# arithmetic operators

def rshr(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    clipped = np.clip(value, low, high)
    return clipped, bool(np.any(clipped != value))


def saturate_unsigned32(value):
    clipped = np.clip(value, 0, (1 << 32) - 1)
    return clipped, bool(np.any(clipped != value))


def bit_reverse_table():
    index = np.arange(POINTS)
    reversed_index = np.zeros(POINTS, dtype=np.int64)
    for bit in range(INDEX_BITS):
        reversed_index |= ((index >> bit) & 1) << (INDEX_BITS - 1 - bit)
    return reversed_index


BIT_REVERSE = bit_reverse_table()


def twiddle_table(width):
    one = 1 << (width - 2)
    cos_table = [math.floor(math.cos(2 * math.pi * k / POINTS) * one + 0.5) for k in range(129)]
    sin_table = [math.floor(math.sin(2 * math.pi * k / POINTS) * one + 0.5) for k in range(129)]
    cq = np.zeros(POINTS, dtype=np.int64)
    sq = np.zeros(POINTS, dtype=np.int64)
    for m in range(POINTS):
        octant = m >> 7
        r = m & 127
        c, s = cos_table[r], sin_table[r]
        cm, sm = cos_table[128 - r], sin_table[128 - r]
        cq[m], sq[m] = [
            (c, s), (sm, cm), (-s, c), (-cm, sm),
            (-c, -s), (-sm, -cm), (s, -c), (cm, -sm),
        ][octant]
    return cq, sq


def rotate(value_re, value_im, cq, sq, width):
    shift = width - 2
    return (rshr(value_re * cq + value_im * sq, shift),
            rshr(value_im * cq - value_re * sq, shift))


def rotate_inverse(value_re, value_im, cq, sq, width):
    shift = width - 2
    return (rshr(value_re * cq - value_im * sq, shift),
            rshr(value_im * cq + value_re * sq, shift))


class Arithmetic:
    """Data path of one FFT_WIDTH: forward, steering, product, inverse, power."""

    def __init__(self, width):
        self.width = width
        self.cq, self.sq = twiddle_table(width)
        k = np.arange(POINTS)
        self.signed_bin = np.where(k < POINTS // 2, k, k - POINTS)
        self.forward_stages = []
        for stage in range(1, INDEX_BITS + 1):
            half = 1 << (stage - 1)
            top = k[(k & half) == 0]
            angle = (top % half) << (INDEX_BITS - stage)
            self.forward_stages.append((top, top + half, self.cq[angle], self.sq[angle]))
        self.inverse_stages = []
        for stage in range(1, INDEX_BITS + 1):
            half = POINTS >> stage
            top = k[(k % (2 * half)) < half]
            angle = (top % half) << (stage - 1)
            self.inverse_stages.append((top, top + half, self.cq[angle], self.sq[angle]))

    def forward(self, samples_re, samples_im, fwd_scale):
        """Transform frames (rows) in natural sample order; returns bins and a flag per row."""
        x_re = np.array(samples_re, dtype=np.int64)[..., BIT_REVERSE]
        x_im = np.array(samples_im, dtype=np.int64)[..., BIT_REVERSE]
        flags = np.zeros(x_re.shape[:-1], dtype=bool)
        low = -(1 << (self.width - 1))
        high = (1 << (self.width - 1)) - 1
        for stage, (top, bottom, cq, sq) in enumerate(self.forward_stages):
            t_re, t_im = rotate(x_re[..., bottom], x_im[..., bottom], cq, sq, self.width)
            u_re = x_re[..., top] + t_re
            u_im = x_im[..., top] + t_im
            v_re = x_re[..., top] - t_re
            v_im = x_im[..., top] - t_im
            if (fwd_scale >> stage) & 1:
                u_re, u_im, v_re, v_im = (rshr(part, 1) for part in (u_re, u_im, v_re, v_im))
            for part in (u_re, u_im, v_re, v_im):
                flags |= np.any((part < low) | (part > high), axis=-1)
            x_re[..., top] = np.clip(u_re, low, high)
            x_im[..., top] = np.clip(u_im, low, high)
            x_re[..., bottom] = np.clip(v_re, low, high)
            x_im[..., bottom] = np.clip(v_im, low, high)
        return x_re, x_im, flags

    def steer(self, bins_re, bins_im, steer_delta):
        delta = steer_delta - 0x10000 if steer_delta & 0x8000 else steer_delta
        phase = (self.signed_bin * delta) % 0x10000
        angle = phase >> 6
        r_re, r_im = rotate(bins_re, bins_im, self.cq[angle], self.sq[angle], self.width)
        s_re, flag_re = saturate(r_re, self.width)
        s_im, flag_im = saturate(r_im, self.width)
        return s_re, s_im, flag_re or flag_im

    @staticmethod
    def cross(reflected_re, reflected_im, direct_re, direct_im, prod_shift):
        p_re = reflected_re * direct_re + reflected_im * direct_im
        p_im = reflected_im * direct_re - reflected_re * direct_im
        q_re, flag_re = saturate(rshr(p_re, prod_shift), 32)
        q_im, flag_im = saturate(rshr(p_im, prod_shift), 32)
        return q_re, q_im, flag_re or flag_im

    def frame_product(self, direct, reflected, settings):
        """Cross product of one frame; direct and reflected are (re, im) sample arrays."""
        samples_re = np.stack([direct[0], reflected[0]])
        samples_im = np.stack([direct[1], reflected[1]])
        bins_re, bins_im, forward_flags = self.forward(samples_re, samples_im, settings["fwd_scale"])
        r_re, r_im, steer_flag = self.steer(bins_re[1], bins_im[1], settings["steer_delta"])
        q_re, q_im, product_flag = self.cross(r_re, r_im, bins_re[0], bins_im[0], settings["prod_shift"])
        flags = 0
        flags |= int(forward_flags[0]) << FLAG_FWD_DIRECT
        flags |= int(forward_flags[1]) << FLAG_FWD_REFLECTED
        flags |= int(steer_flag) << FLAG_STEER
        flags |= int(product_flag) << FLAG_PRODUCT
        return q_re, q_im, flags

    @staticmethod
    def accumulate(acc_re, acc_im, q_re, q_im):
        s_re, flag_re = saturate(acc_re + q_re, 32)
        s_im, flag_im = saturate(acc_im + q_im, 32)
        return s_re, s_im, flag_re or flag_im

    def inverse(self, acc_re, acc_im, inv_shift, inv_scale):
        """Cut and inverse transform; returns lags in natural order and flags."""
        x_re, cut_re = saturate(rshr(np.array(acc_re, dtype=np.int64), inv_shift), INVERSE_WIDTH)
        x_im, cut_im = saturate(rshr(np.array(acc_im, dtype=np.int64), inv_shift), INVERSE_WIDTH)
        x_re = x_re.copy()
        x_im = x_im.copy()
        inverse_flag = False
        for stage, (top, bottom, cq, sq) in enumerate(self.inverse_stages):
            u_re = x_re[top] + x_re[bottom]
            u_im = x_im[top] + x_im[bottom]
            v_re, v_im = rotate_inverse(x_re[top] - x_re[bottom], x_im[top] - x_im[bottom],
                                        cq, sq, self.width)
            if (inv_scale >> stage) & 1:
                u_re, u_im, v_re, v_im = (rshr(part, 1) for part in (u_re, u_im, v_re, v_im))
            results = []
            for part in (u_re, u_im, v_re, v_im):
                clipped, flag = saturate(part, INVERSE_WIDTH)
                inverse_flag |= flag
                results.append(clipped)
            x_re[top], x_im[top], x_re[bottom], x_im[bottom] = results
        flags = (int(cut_re or cut_im) << FLAG_INV_CUT) | (int(inverse_flag) << FLAG_INVERSE)
        return x_re[BIT_REVERSE], x_im[BIT_REVERSE], flags

    @staticmethod
    def power(lag_re, lag_im, pwr_shift):
        return rshr(lag_re * lag_re + lag_im * lag_im, pwr_shift)


def correlate_frames(width, direct_frames, reflected_frames, settings):
    """Straight data path of one period: frames are lists of (re, im); all good, one pass."""
    arithmetic = Arithmetic(width)
    acc_re = acc_im = None
    flags = 0
    for direct, reflected in zip(direct_frames, reflected_frames):
        q_re, q_im, frame_flags = arithmetic.frame_product(direct, reflected, settings)
        flags |= frame_flags
        if acc_re is None:
            acc_re, acc_im = q_re, q_im
        else:
            acc_re, acc_im, flag = arithmetic.accumulate(acc_re, acc_im, q_re, q_im)
            flags |= int(flag) << FLAG_ACCUMULATE
    lag_re, lag_im, inverse_flags = arithmetic.inverse(acc_re, acc_im, settings["inv_shift"],
                                                       settings["inv_scale"])
    return arithmetic.power(lag_re, lag_im, settings["pwr_shift"]), flags | inverse_flags


# case description

class Case:
    """Inputs of one testbench run, in the terms of the case files."""

    def __init__(self, name, direct, reflected, spacing=6, skew=0, epoch_offset=0):
        self.name = name
        self.direct = np.asarray(direct, dtype=np.int64)
        self.reflected = np.asarray(reflected, dtype=np.int64)
        self.spacing = spacing
        self.skew = skew
        self.epoch_offset = epoch_offset
        self.setup = []
        self.events = []
        self.checks = []
        self.allowed_margins = {}

    @property
    def pairs(self):
        return len(self.direct)

    def write(self, address, value):
        self.setup.append((address, value))

    def event(self, pair, kind, first=0, second=0):
        self.events.append((pair, kind, first, second))

    def ring_write(self, pair, address, value):
        self.event(pair, EVENT_RING_WRITE, address, value)

    def read_check(self, pair, address, mask, planned=None):
        """A register read at the pair, compared under mask; the model fills in its value, and a
        planned value must agree with it."""
        self.event(pair, EVENT_CHECK_MASK, mask)
        self.checks.append({"event": len(self.events), "pair": pair, "address": address, "mask": mask,
                            "planned": planned})
        self.event(pair, EVENT_CHECK_READ, address, None)

    def fill_checks(self, reads):
        """Put the model's value of each register read into its event; an undecided one, which
        the generator fails, is written as FFFFFFFF."""
        for check in self.checks:
            value = reads[check["event"]]["value"]
            if value is None:
                value = 0xFFFFFFFF
            pair, kind, address, _ = self.events[check["event"]]
            self.events[check["event"]] = (pair, kind, address, value & 0xFFFFFFFF)


class Interval:
    def __init__(self, settings):
        self.length = settings["dump_periods"]
        self.pwr_shift = settings["pwr_shift"]
        self.started = 0
        self.finished = 0
        self.accepted = False
        self.abandoned = False
        self.memory = None
        self.flags = 0


class Period:
    def __init__(self, settings, interval):
        self.settings = dict(settings)
        self.length = settings["period"]
        self.interval = interval
        self.handed = 0
        self.good = 0
        self.acc_re = None
        self.acc_im = None
        self.flags = 0
        self.pass_accepted = False
        self.lags = None


class Frame:
    def __init__(self):
        self.slots = []
        self.bad = False
        self.has_sample = False


class Correlator:
    """Sample-level timeline of the core and the ring registers at nominal latencies."""

    # event kinds that queue ring traffic
    ring_kinds = (EVENT_RING_WRITE, EVENT_CHECK_READ)

    def __init__(self, width):
        self.arithmetic = Arithmetic(width)
        self.width = width

    # timeline input

    def build_inputs(self, case):
        spacing = case.spacing
        skew = case.skew
        self.check_event_pairs(case)
        events_by_pair = {}
        for order, (pair, kind, first, second) in enumerate(case.events):
            events_by_pair.setdefault(pair, []).append((kind, first, second, order))
        queue = []
        sequence = 0

        def push(time, priority, kind, payload):
            nonlocal sequence
            heapq.heappush(queue, (time, priority, sequence, kind, payload))
            sequence += 1

        time = 0
        ring_free = -10 ** 9
        check_mask = 0xFFFFFFFF
        self.stalls = []
        self.reset_times = []
        self.register_reads = {}
        self.pair_times = np.zeros(case.pairs, dtype=np.int64)
        push(-case.epoch_offset, 3, "epoch", None)
        for pair in range(case.pairs):
            missing = set()
            pair_events = events_by_pair.get(pair, [])
            self.check_read_alone(pair, [event[0] for event in pair_events])
            for kind, first, second, order in pair_events:
                if kind == EVENT_SPACING:
                    spacing = first
                elif kind == EVENT_SKEW:
                    skew = first - (1 << 32) if first & 0x80000000 else first
            if pair > 0:
                time += spacing
            self.pair_times[pair] = time
            for kind, first, second, order in pair_events:
                if kind == EVENT_CHECK_MASK:
                    check_mask = first
                elif kind == EVENT_CHECK_READ:
                    start = max(time, ring_free)
                    ring_free = start + RING_WRITE_CYCLES
                    self.add_register_read(order, pair, start, first, check_mask)
                elif kind == EVENT_RING_WRITE:
                    start = max(time, ring_free)
                    ring_free = start + RING_WRITE_CYCLES
                    push(ring_free, 1, "ring_write", (first, second, time))
                elif kind == EVENT_STALL:
                    self.stalls.append((time, time + first))
                elif kind == EVENT_CORE_RESET:
                    push(time, 0, "core_reset", first)
                    self.reset_times.append(("core", time, time + first))
                elif kind == EVENT_RING_RESET:
                    push(time, 0, "ring_reset", first * RING_CLOCK_RATIO)
                    self.reset_times.append(("ring", time, time + first * RING_CLOCK_RATIO))
                elif kind == EVENT_EPOCH:
                    push(time - first, 3, "epoch", pair)
                elif kind == EVENT_MISSING:
                    missing.add(first)
            if 0 not in missing:
                push(time, 4, "sample", (0, pair))
            if 1 not in missing:
                push(time + skew, 4, "sample", (1, pair))
        self.stream_end = time
        return queue, push

    def check_event_pairs(self, case):
        late = [pair for pair, kind, _, _ in case.events
                if pair > case.pairs or (kind == EVENT_CHECK_READ and pair >= case.pairs)]
        if late:
            raise ValueError("%s: events at pairs %s after the last pair" % (case.name, late))

    def check_read_alone(self, pair, kinds):
        """The bench queues a register read of kind 10 after the other ring traffic of its pair, so
        a pair with a read carries no other ring access."""
        if EVENT_CHECK_READ in kinds and sum(kind in self.ring_kinds for kind in kinds) > 1:
            raise ValueError("%s: the register read at pair %d shares the pair with other ring traffic"
                             % (self.case.name, pair))

    def add_register_read(self, order, pair, start, address, mask):
        self.register_reads[order] = {"pair": pair, "time": start + READ_COMMAND_CYCLES,
                                      "address": address, "mask": mask}

    # run

    def run(self, case):
        self.case = case
        queue, push = self.build_inputs(case)
        self.push = push
        self.shadow = dict(RESET_SETTINGS)
        self.committed = dict(RESET_SETTINGS)
        for address, value in case.setup:
            self.ring_register_write(address, value, None)
        self.status = 0
        self.dumps = []
        self.cut_dumps = []
        self.margins = []
        self.handovers = []
        self.applies = []
        self.stops = []
        self.swaps = []
        self.generation = 0
        self.scheduled_passes = []
        self.copy_time = None
        self.counts = []
        self.register_changes = []
        self.arrival_spread = None
        self.run_number = 0
        self.stop_applies = []
        self.starts = []
        self.epochs = []
        self.core_clear()
        self.ready = True
        self.take_group(dict(self.committed))
        self.initial_registers = {REG_STATUS: self.live_bits()}
        self.recorded = {REG_STATUS: self.live_bits(), REG_COUNTS: 0, REG_FRAMES: 0}
        self.ring_resets = []
        self.dropped_writes = []
        self.window_id = 0
        while queue:
            time, priority, _, kind, payload = heapq.heappop(queue)
            self.time = time
            getattr(self, "on_" + kind)(time, payload)
        self.check_margins()
        self.read_registers()
        return self.dumps

    def core_clear(self):
        self.running = False
        self.framing = False
        self.ready = False
        self.settings = dict(RESET_SETTINGS)
        self.pending = None
        self.frame = Frame()
        self.window = None
        self.last_sample = [None, None]
        self.engine_free = -10 ** 9
        self.period = None
        self.interval = None
        self.dump_index = 0
        self.dropped = 0
        self.dump_end = None
        self.last_dump = None
        self.frames_accumulated = 0
        self.passes_dropped = 0
        self.last_accumulation = None
        self.live_changed()

    def count_changed(self, time):
        """Log the core's COUNTS and FRAMES as they stand from this time on."""
        self.counts.append((time, self.dump_index, self.passes_dropped, self.frames_accumulated))
        self.record_value(REG_COUNTS, self.dump_index | (self.passes_dropped << 16))
        self.record_value(REG_FRAMES, self.frames_accumulated)

    def set_status(self, bit):
        self.status_event(1 << bit, ring=bit == CONFIG_ERROR)

    def status_event(self, bits, ring=False, spread=None):
        if bits:
            self.status |= bits
            self.record(REG_STATUS, bits, "set", bits, spread=spread, ring=ring)

    def live_bits(self):
        return (int(self.running) << RUNNING) | (int(self.ready) << CORE_READY)

    def live_changed(self):
        if not hasattr(self, "recorded"):
            return
        live = self.live_bits()
        if live != self.recorded[REG_STATUS]:
            self.recorded[REG_STATUS] = live
            self.record(REG_STATUS, LIVE_BITS, "field", live, spread=self.arrival_spread)

    # register timeline of the ring node

    def record(self, address, touched, op, argument, spread=None, ring=False):
        """A change of a register as the ring node shows it. A core change reaches the node within
        the status crossing, after a spread of its own where its time rests on a group's
        delivery; a ring change takes effect at its ring cycle."""
        time = getattr(self, "time", None)
        if time is None:
            return
        low, high = spread if spread is not None else (time, time)
        if not ring:
            high += STATUS_CROSSING_CYCLES
        self.register_changes.append({"address": address, "touched": touched, "op": op,
                                      "argument": argument, "low": low, "high": high, "ring": ring,
                                      "time": time})

    def record_value(self, address, value):
        if hasattr(self, "recorded") and value != self.recorded.get(address):
            self.recorded[address] = value
            self.record(address, 0xFFFFFFFF, "field", value)

    @staticmethod
    def apply_change(state, change):
        """A change applied to a value and the mask of its bits that are not known."""
        value, unknown = state
        touched = change["touched"]
        if change["op"] == "unknown":
            return value, unknown | touched
        if change["op"] == "set":
            return value | change["argument"], unknown & ~change["argument"]
        if change["op"] == "clear":
            return value & ~change["argument"], unknown & ~change["argument"]
        if change["op"] == "field":
            return (value & ~touched) | change["argument"], unknown & ~touched
        if unknown & touched:
            return state
        shift = (touched & -touched).bit_length() - 1
        field = max((value & touched) >> shift, change["argument"])
        return (value & ~touched) | (field << shift), unknown

    @staticmethod
    def orders(core, ring, margin):
        """Every order of a cluster's changes that keeps the core's changes in their own order and
        each ring change on the side of a core change that their spans fix."""
        total = len(core) + len(ring)
        for places in itertools.combinations(range(total), len(core)):
            core_left = list(core)
            ring_left = list(ring)
            order = [core_left.pop(0) if position in places else ring_left.pop(0) for position in range(total)]
            valid = True
            for index, change in enumerate(order):
                if change["ring"]:
                    continue
                if any(other["ring"] and other["high"] > change["high"] + margin for other in order[:index]):
                    valid = False
                if any(other["ring"] and other["low"] < change["low"] - margin for other in order[index + 1:]):
                    valid = False
            if valid:
                yield order

    def register_value(self, address, time, mask, margin):
        """The register under mask at the ring cycle of a read, or None where the nominal times
        leave it open: every core change may fall anywhere in its span widened by margin."""
        spans = []
        for change in self.register_changes:
            if change["address"] != address or not change["touched"] & mask:
                continue
            widen = 0 if change["ring"] else margin
            if change["low"] - widen <= time:
                spans.append((change["low"] - widen, change["high"] + widen, change))
        spans.sort(key=lambda span: (span[0], span[2]["time"]))
        clusters = []
        for low, high, change in spans:
            if clusters and low <= clusters[-1][0]:
                clusters[-1][0] = max(clusters[-1][0], high)
                clusters[-1][1].append(change)
            else:
                clusters.append([high, [change]])
        values = {(self.initial_registers.get(address, 0), 0)}
        for _, members in clusters:
            core = sorted((change for change in members if not change["ring"]), key=lambda change: change["time"])
            ring = sorted((change for change in members if change["ring"]), key=lambda change: change["time"])
            if ring and len(members) > 10:
                return None

            # a core change that has surely arrived was preceded by all the core's earlier ones
            arrived = max([index + 1 for index, change in enumerate(core) if change["high"] + margin < time],
                          default=0)
            outcomes = set()
            for count in range(arrived, len(core) + 1):
                for order in self.orders(core[:count], ring, margin):
                    for value in values:
                        for change in order:
                            value = self.apply_change(value, change)
                        outcomes.add(value)
            values = outcomes
        masked = {None if unknown & mask else value & mask for value, unknown in values}
        if len(masked) != 1 or None in masked:
            return None
        return masked.pop()

    def read_registers(self):
        """Each register read's value, and its slack: the largest error of the nominal times, in
        cycles, that leaves the value decided."""
        for read in self.register_reads.values():
            args = (read["address"], read["time"], read["mask"])
            read["value"] = self.register_value(*args, 0)
            low, high = 0, 100000
            if self.register_value(*args, high) is not None:
                low = high
            while high - low > 1:
                middle = (low + high) // 2
                if self.register_value(*args, middle) is None:
                    high = middle
                else:
                    low = middle
            read["slack"] = low if read["value"] is not None else -1
            self.margins.append(("read of %02X at pair %d" % (read["address"], read["pair"]), read["slack"]))

    # ring domain

    def on_ring_write(self, time, payload):
        address, value, event_time = payload
        packet_start = time - RING_WRITE_CYCLES
        for start, end in self.ring_resets:
            if packet_start < end + 2 * RING_CLOCK_RATIO and time > start:
                self.dropped_writes.append((address, value, event_time))
                return
        self.ring_register_write(address, value, time)

    def ring_register_write(self, address, value, time):
        if address in SETTING_NAMES:
            name = SETTING_NAMES[address]
            self.shadow[name] = value & SETTING_MASKS[name]
        elif address == REG_APPLY and value & 1:
            if not (2 <= self.shadow["period"] <= 64 and 1 <= self.shadow["dump_periods"] <= 255):
                if time is not None:
                    self.set_status(CONFIG_ERROR)
                return
            self.committed = dict(self.shadow)
            if time is not None:
                self.push(time + CROSSING_CYCLES, 1, "group", ("apply", dict(self.committed)))
        elif address == REG_STATUS:
            self.status &= ~(value & STICKY_BITS)
            self.record(REG_STATUS, STICKY_BITS, "clear", value & STICKY_BITS, ring=True)
        elif address == REG_PERF:
            self.record(REG_PERF, 0xFFFFFFFF, "field", 0, ring=True)

    def on_ring_reset(self, time, length):
        self.shadow = dict(RESET_SETTINGS)
        self.committed = dict(RESET_SETTINGS)
        self.ring_reset_registers(time, length)
        self.push(time + length + CROSSING_CYCLES, 1, "group", ("ring_reset", dict(RESET_SETTINGS)))

    def ring_reset_registers(self, time, length):
        """STATUS, COUNTS, FRAMES and PERF return to their reset values. The live bits and the
        counts that the core sends again after the reset are left open until the core's next
        change of them."""
        self.status = 0
        self.ring_resets.append((time, time + length))
        spread = (time, time + length)
        self.record(REG_STATUS, STICKY_BITS, "clear", STICKY_BITS, spread=spread, ring=True)
        self.record(REG_STATUS, LIVE_BITS, "unknown", None, spread=spread)
        self.record(REG_COUNTS, 0xFFFFFFFF, "unknown", None, spread=spread)
        self.record(REG_FRAMES, 0xFFFFFFFF, "unknown", None, spread=spread)
        self.record(REG_PERF, 0xFFFFFFFF, "field", 0, spread=spread, ring=True)
        for address in (REG_STATUS, REG_COUNTS, REG_FRAMES):
            self.recorded[address] = None

    # settings in the core

    def take_group(self, group):
        self.settings = dict(group)
        if not group["run"]:
            self.stop(self.time if hasattr(self, "time") else 0)
        elif not self.running:
            self.running = True
            self.framing = False
            self.run_number += 1
            if self.arrival_spread is not None:
                self.starts.append(self.arrival_spread[0])
        self.live_changed()

    def on_group(self, time, payload):
        kind, group = payload
        if not self.ready:
            return
        if self.running and self.framing:
            self.applies.append(time - CROSSING_CYCLES)
            if not group["run"]:
                self.stop_applies.append(time - CROSSING_CYCLES)
        self.arrival_spread = (time - CROSSING_CYCLES, time - CROSSING_CYCLES + CROSSING_MAX_CYCLES)
        if not self.running:
            self.take_group(group)
        elif not group["run"] and not self.framing:
            self.take_group(group)
        else:
            self.pending = group
        self.arrival_spread = None

    def on_copy(self, time, generation):
        if generation != self.generation:
            return
        self.ready = True
        self.copy_time = time
        self.arrival_spread = (time - CROSSING_CYCLES, time - CROSSING_CYCLES + CROSSING_MAX_CYCLES)
        self.take_group(dict(self.committed))
        self.arrival_spread = None

    def stop(self, time):
        if self.running:
            self.stops.append(time)
        self.running = False
        self.framing = False
        self.window = None
        self.frame = Frame()
        if self.period is not None:
            self.period.interval.abandoned = True
            self.period = None
        if self.interval is not None and self.interval.started < self.interval.length:
            self.interval.abandoned = True
        self.interval = None
        self.live_changed()

    # core reset

    def on_core_reset(self, time, length):
        if self.dump_end is not None and self.dump_end > time and self.last_dump is not None:
            self.dumps = [dump for dump in self.dumps if dump is not self.last_dump]
            self.cut_dumps.append(self.last_dump)
        for pass_time, generation in self.scheduled_passes:
            if generation == self.generation:
                self.margins.append(("core reset against pass end", abs(pass_time - time)))
        self.generation += 1
        self.core_clear()
        self.count_changed(time)
        self.record(REG_PERF, 0xFFFFFFFF, "field", 0)
        self.push(time + length + CROSSING_CYCLES, 1, "copy", self.generation)

    # framing

    def on_epoch(self, time, payload):
        if not self.ready:
            raise ValueError("%s: epoch at %d comes before the core holds its settings"
                             % (self.case.name, time))
        self.epochs.append(time)
        if not self.running:
            return
        if self.copy_time is not None:
            self.margins.append(("epoch after settings copy",
                                 time - self.copy_time - CROSSING_MAX_CYCLES))
            self.copy_time = None
        if self.framing and self.frame.has_sample:
            self.set_status(EPOCH_RESTART)

        # a stop that waits for its frame takes effect at an epoch, before the samples of the
        # epoch's own cycle
        if self.framing and self.pending is not None and not self.pending["run"]:
            group = self.pending
            self.pending = None
            self.take_group(group)
            return
        self.framing = True
        self.frame = Frame()
        self.window = None
        self.last_sample = [None, None]

    def on_sample(self, time, payload):
        channel, pair = payload
        if not (self.ready and self.running and self.framing):
            return
        last = self.last_sample[channel]
        if last is not None and time - last < 6:
            self.set_status(SPACING_ERROR)
            self.frame.bad = True
        self.last_sample[channel] = time
        self.frame.has_sample = True
        window = self.window
        if window is not None and window["channel"] != channel:
            window["pairs"][channel] = pair
            self.window = None
            self.add_pair(window["pairs"], time)
            return
        if window is not None:
            self.close_with_error(time)
        self.window_id += 1
        pairs = [None, None]
        pairs[channel] = pair
        self.window = {"channel": channel, "pairs": pairs, "id": self.window_id}
        self.push(time + 6, 2, "window_check", (self.window_id, self.generation))

    def on_window_check(self, time, payload):
        window_id, generation = payload
        if generation != self.generation or self.window is None or self.window["id"] != window_id:
            return
        self.close_with_error(time - 1)

    def close_with_error(self, time):
        self.set_status(PAIR_ERROR)
        self.frame.bad = True
        pairs = self.window["pairs"]
        self.window = None
        self.add_pair(pairs, time)

    def add_pair(self, pairs, time):
        self.frame.slots.append(pairs)
        if len(self.frame.slots) == POINTS:
            frame = self.frame
            self.frame = Frame()
            self.hand_over(frame, time + 1)

    def hand_over(self, frame, time):
        self.handovers.append(time)
        if time < self.engine_free:
            self.set_status(ENGINE_BUSY)
        else:
            if self.period is None:
                if self.pending is not None and self.pending["run"]:
                    self.settings = self.pending
                    self.pending = None
                if self.interval is None:
                    self.interval = Interval(self.settings)
                self.period = Period(self.settings, self.interval)
                self.interval.started += 1
                if self.interval.started == self.interval.length:
                    self.interval = None
            period = self.period
            self.engine_free = time + FORWARD_CYCLES
            period.handed += 1
            product = None
            if not frame.bad:
                product = self.frame_product(frame, period.settings)
            self.push(time + FORWARD_CYCLES, 5, "accumulate", (period, product, self.generation, self.run_number))
            if period.handed == period.length:
                self.period = None
                self.push(time + FORWARD_CYCLES, 6, "swap", (period, self.generation))
        if self.pending is not None and not self.pending["run"]:
            group = self.pending
            self.pending = None
            self.take_group(group)

    def frame_product(self, frame, settings):
        direct_pairs = np.array([slot[0] if slot[0] is not None else -1 for slot in frame.slots])
        reflected_pairs = np.array([slot[1] if slot[1] is not None else -1 for slot in frame.slots])
        direct = self.case.direct[direct_pairs]
        reflected = self.case.reflected[reflected_pairs]
        return self.arithmetic.frame_product((direct[:, 0], direct[:, 1]),
                                             (reflected[:, 0], reflected[:, 1]), settings)

    # accumulation, inverse and power

    def on_accumulate(self, time, payload):
        period, product, generation, run_number = payload
        if generation != self.generation or product is None:
            return

        # the frame interval, between frames of one run: an interval that spans a stop is not
        # measured
        if self.last_accumulation is not None and self.last_accumulation[1] == run_number:
            interval = min(PERF_LIMIT, time - self.last_accumulation[0])
            self.record(REG_PERF, 0xFFFF, "max", interval)
        self.last_accumulation = (time, run_number)
        q_re, q_im, flags = product
        if period.good == 0:
            period.acc_re, period.acc_im = q_re, q_im
        else:
            period.acc_re, period.acc_im, flag = self.arithmetic.accumulate(
                period.acc_re, period.acc_im, q_re, q_im)
            flags |= int(flag) << FLAG_ACCUMULATE
        period.good += 1
        period.flags |= flags
        self.status_event(flags << 8)
        self.frames_accumulated = (self.frames_accumulated + 1) & 0xFFFFFFFF
        self.count_changed(time)

    def on_swap(self, time, payload):
        period, generation = payload
        if generation != self.generation:
            return
        self.swaps.append(time)
        if period.good == 0:
            self.period_finished(period, time)
            return
        lag_re, lag_im, flags = self.arithmetic.inverse(
            period.acc_re, period.acc_im, period.settings["inv_shift"], period.settings["inv_scale"])
        period.lags = (lag_re, lag_im)
        period.flags |= flags
        self.push(time + LAG_FIRST_CYCLES, 5, "lag_first", (period, self.generation))
        self.push(time + INVERSE_CYCLES, 5, "pass_done", (period, self.generation))
        self.scheduled_passes.append((time + INVERSE_CYCLES, self.generation))

    def on_lag_first(self, time, payload):
        period, generation = payload
        if generation != self.generation:
            return
        if self.dump_end is not None:
            self.margins.append(("pass against dump end", abs(time - self.dump_end)))
        if self.dump_end is not None and self.dump_end > time:
            self.set_status(DUMP_OVERRUN)
            self.dropped = min(255, self.dropped + 1)
            self.passes_dropped = min(255, self.passes_dropped + 1)
            self.count_changed(time)
            period.pass_accepted = False
        else:
            period.pass_accepted = True

            # the inverse stages may report anywhere in the pass
            swap = time - LAG_FIRST_CYCLES
            self.status_event((period.flags & ((1 << FLAG_INV_CUT) | (1 << FLAG_INVERSE))) << 8,
                              spread=(swap, swap + INVERSE_CYCLES))

    def on_pass_done(self, time, payload):
        period, generation = payload
        if generation != self.generation:
            return
        interval = period.interval
        if period.pass_accepted:
            power = self.arithmetic.power(period.lags[0], period.lags[1], interval.pwr_shift)
            flags = period.flags
            if interval.accepted:
                interval.memory, flag = saturate_unsigned32(interval.memory + power)
                flags |= int(flag) << FLAG_POWER
            else:
                interval.memory = power
            interval.accepted = True
            interval.flags |= flags
            self.status_event((flags & (1 << FLAG_POWER)) << 8, spread=(time - INVERSE_CYCLES, time))
            self.record(REG_PERF, 0xFFFF0000, "max", INVERSE_TIME)
        self.period_finished(period, time)

    def period_finished(self, period, time):
        interval = period.interval
        interval.finished += 1
        if interval.finished < interval.length or interval.abandoned:
            return
        index = self.dump_index
        self.dump_index = (self.dump_index + 1) % 65536
        self.count_changed(time)
        if not interval.accepted:
            return
        header = (index << 16) | (self.dropped << 8) | interval.flags
        self.dropped = 0
        words = np.concatenate([[header], interval.memory]).astype(np.int64)
        end = self.read_out_end(time)
        dump = {"index": index, "words": words, "start": time, "end": end}
        self.dumps.append(dump)
        self.last_dump = dump
        self.dump_end = end

    def read_out_end(self, start):
        needed = DUMP_WORDS / READY_RATE
        time = start
        for stall_start, stall_end in sorted(self.stalls):
            if stall_end <= time:
                continue
            if stall_start > time:
                span = stall_start - time
                if span >= needed:
                    return int(time + needed)
                needed -= span
            time = max(time, stall_end)
        return int(time + needed)

    # margins of the decisions that rest on nominal latencies

    def check_margins(self):
        handovers = np.array(self.handovers) if self.handovers else np.array([10 ** 12])
        for apply_time in self.applies:
            nearest = np.min(np.abs(handovers - (apply_time + CROSSING_MAX_CYCLES / 2)))
            self.margins.append(("apply against frame boundary", nearest - CROSSING_MAX_CYCLES / 2))
        for kind, start, end in self.reset_times:
            if kind != "core":
                continue
            for dump in self.dumps + self.cut_dumps:
                self.margins.append(("core reset against dump start", abs(start - dump["start"])))
                if not any(dump is cut for cut in self.cut_dumps):
                    self.margins.append(("core reset against dump end", abs(start - dump["end"])))
        for stop_time in self.stops:
            before = [swap for swap in self.swaps if swap <= stop_time]
            if before:
                self.margins.append(("stop after swap", stop_time - max(before)))

        # a group's delivery against an epoch: a stop that waits for its frame takes effect at the
        # epoch, and a start frames from the first epoch after the group
        for apply_time in self.stop_applies:
            stop_time = min([stop for stop in self.stops if stop >= apply_time], default=10 ** 12)
            for epoch in self.epochs:
                if apply_time <= epoch <= stop_time:
                    self.margins.append(("stop against epoch", epoch - apply_time - CROSSING_MAX_CYCLES))
        for apply_time in self.starts:
            later = [epoch for epoch in self.epochs if epoch >= apply_time]
            if later:
                self.margins.append(("start against epoch", min(later) - apply_time - CROSSING_MAX_CYCLES))


def run_case(case, width):
    model = Correlator(width)
    dumps = model.run(case)
    return model, dumps
