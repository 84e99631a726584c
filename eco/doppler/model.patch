diff -ruN a/model/doppler_cases.py b/model/doppler_cases.py
--- a/model/doppler_cases.py
+++ b/model/doppler_cases.py
@@ -0,0 +1,373 @@
+#!/usr/bin/env python3
+"""Write revision B's testbench cases from the Doppler model into the folder given."""
+
+import os
+import shutil
+import sys
+
+import numpy as np
+
+sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
+
+import correlator_model as cm  # noqa: E402
+import doppler_model as dm  # noqa: E402
+import generate_cases as gc  # noqa: E402
+
+FRAME = cm.POINTS
+MIN_MARGIN = 2000
+
+# Doppler of the reflected channel in the loads and resets cases, about 3 turns a frame
+SIGNAL_FREQUENCY = 0x00C00000
+
+# a full load sets the phase a fifth of a turn away from where the NCO would be
+PHASE_STEP = 0x33333333
+
+# Ring edges, counted from the rise of the core reset pin, at which APPLY byte 5 arrives: the
+# Doppler group around the load of the copy that the core asks for (loads case), and the core
+# group in the first ring cycles after the reset (resets case). Edge 0 is the last one before
+# the rise.
+COPY_APPLY_EDGES = [0, 1, 2, 3]
+RESET_APPLY_EDGES = [0, 1, 2, 3, 4]
+RESET_LENGTH = 2
+
+# Pairs from the start of a checked period to the next core reset, and from it to the epoch.
+# 1,110 pairs are 1,666 ring cycles, so trials 6,660 pairs apart see the ring clock in the same
+# phase at their resets.
+TRIAL_PAIRS = 6060
+SETTLE_PAIRS = 600
+
+# The resets case puts each core reset on the direct sample 0 of a frame, and steps the skew from
+# one trial to the next, so that the resets fall in successive cycles after the frame before it is
+# handed over.
+RESET_SKEWS = [0, 1, 2, 3, 4]
+
+
+# stimulus
+
+def doppler_signal(seed, pairs, delay, sigma, frequency):
+    """Direct noise, and the reflected copy delayed by delay samples with a Doppler of frequency."""
+    rng = np.random.default_rng(seed)
+    common = 0.8 * sigma
+    own = 0.6 * sigma
+    signal = rng.normal(0, common, pairs + delay) + 1j * rng.normal(0, common, pairs + delay)
+    direct = signal[delay:] + own * (rng.normal(size=pairs) + 1j * rng.normal(size=pairs))
+    reflected = signal[:pairs] + own * (rng.normal(size=pairs) + 1j * rng.normal(size=pairs))
+    turns = (np.arange(pairs, dtype=np.int64) * frequency % dm.PHASE_MODULUS) / dm.PHASE_MODULUS
+    reflected = reflected * np.exp(2j * np.pi * turns)
+    return gc.to_pairs(direct), gc.to_pairs(reflected)
+
+
+class Planner:
+    """The NCO's phase at a pair slot, for choosing loads that change it."""
+
+    def __init__(self, frequency, phase, slot=0):
+        self.slot = slot
+        self.frequency = frequency
+        self.phase = phase
+
+    def advance(self, slot):
+        self.phase = (self.phase + (slot - self.slot) * self.frequency) % dm.PHASE_MODULUS
+        self.slot = slot
+
+    def full(self, slot, frequency=None):
+        self.advance(slot)
+        self.phase = (self.phase + PHASE_STEP) % dm.PHASE_MODULUS
+        if frequency is not None:
+            self.frequency = frequency
+        return self.phase
+
+    def frequency_only(self, slot, frequency):
+        self.advance(slot)
+        self.frequency = frequency
+
+
+def doppler_write(case, pair, frequency=None, phase=None, apply=None):
+    if frequency is not None:
+        case.ring_write(pair, dm.REG_NCO_FREQ, frequency)
+    if phase is not None:
+        case.ring_write(pair, dm.REG_NCO_PHASE, phase)
+    if apply is not None:
+        case.ring_write(pair, cm.REG_APPLY, apply)
+
+
+def doubled_reflected(case, pair):
+    """An extra reflected sample two cycles after that of pair, inside the window it opened."""
+    case.event(pair, cm.EVENT_SPACING, 12)
+    case.event(pair, cm.EVENT_SKEW, (-3) & 0xFFFFFFFF)
+    case.event(pair, dm.EVENT_EXTRA_REFLECTED, 2)
+    case.event(pair + 1, cm.EVENT_SPACING, 12)
+    case.event(pair + 1, cm.EVENT_SKEW, case.skew)
+    case.event(pair + 2, cm.EVENT_SPACING, case.spacing)
+
+
+# cases
+
+def reset_trial(case, plan, reset, edge, apply):
+    """A core reset at pair reset, an APPLY at a ring edge from its end, and the epoch that
+    starts the first period after it."""
+    case.event(reset, cm.EVENT_CORE_RESET, RESET_LENGTH)
+    case.event(reset, dm.EVENT_RESET_APPLY, apply, edge & 0xFFFFFFFF)
+    epoch = reset + SETTLE_PAIRS
+    case.event(epoch, cm.EVENT_EPOCH, 1)
+    case.loads.append((epoch, plan.frequency, plan.phase))
+    return epoch
+
+
+def doppler_loads(width):
+    delay, steer = 45, 128
+    trials = len(COPY_APPLY_EDGES)
+    pairs = 16 * FRAME + trials * (TRIAL_PAIRS + SETTLE_PAIRS) + 2 * FRAME
+    direct, reflected = doppler_signal(21, pairs, delay, gc.noise_level(width), SIGNAL_FREQUENCY)
+    case = cm.Case("doppler_loads", direct, reflected, skew=2, epoch_offset=3)
+    plan = Planner(SIGNAL_FREQUENCY, 0x3000_0000)
+    case.loads = [(0, SIGNAL_FREQUENCY, plan.phase)]
+    for address, value in gc.settings(case, gc.normal_settings(width, steer)):
+        case.write(address, value)
+    case.write(dm.REG_NCO_FREQ, SIGNAL_FREQUENCY)
+    case.write(dm.REG_NCO_PHASE, plan.phase)
+    case.write(cm.REG_APPLY, dm.APPLY_CORE | dm.APPLY_DOPPLER)
+
+    # frequency-only and full groups in mid-period
+    frequency = SIGNAL_FREQUENCY + 0x40000
+    doppler_write(case, 2 * FRAME + 500, frequency=frequency, apply=dm.APPLY_FREQUENCY)
+    plan.frequency_only(3 * FRAME, frequency)
+    case.loads.append((3 * FRAME, frequency, None))
+    phase = plan.full(5 * FRAME, SIGNAL_FREQUENCY)
+    doppler_write(case, 4 * FRAME + 500, frequency=SIGNAL_FREQUENCY, phase=phase, apply=dm.APPLY_DOPPLER)
+    case.loads.append((5 * FRAME, SIGNAL_FREQUENCY, phase))
+
+    # byte 5 sixteen ring cycles before a reflected sample 0, and one ring cycle after one
+    phase = plan.full(6 * FRAME)
+    doppler_write(case, 5 * FRAME + 700, phase=phase)
+    case.event(6 * FRAME, dm.EVENT_TIMED_APPLY, dm.APPLY_DOPPLER, (-16) & 0xFFFFFFFF)
+    case.loads.append((6 * FRAME, SIGNAL_FREQUENCY, phase))
+    phase = plan.full(8 * FRAME)
+    doppler_write(case, 6 * FRAME + 700, phase=phase)
+    case.event(7 * FRAME, dm.EVENT_TIMED_APPLY, dm.APPLY_DOPPLER, 1)
+    case.loads.append((8 * FRAME, SIGNAL_FREQUENCY, phase))
+
+    # a frequency-only group that follows a full group before the same sample 0
+    phase = plan.full(10 * FRAME, SIGNAL_FREQUENCY + 0x20000)
+    doppler_write(case, 9 * FRAME + 400, phase=phase, apply=dm.APPLY_DOPPLER)
+    doppler_write(case, 9 * FRAME + 600, frequency=SIGNAL_FREQUENCY + 0x20000, apply=dm.APPLY_FREQUENCY)
+    case.loads.append((10 * FRAME, SIGNAL_FREQUENCY + 0x20000, phase))
+
+    # a missing and a doubled reflected sample, each in the first frame of a period
+    case.event(10 * FRAME + 400, cm.EVENT_MISSING, 1)
+    doubled_reflected(case, 12 * FRAME + 400)
+
+    # a group that finds reflected sample 0 missing waits for the next frame
+    phase = plan.full(15 * FRAME, SIGNAL_FREQUENCY)
+    doppler_write(case, 13 * FRAME + 500, frequency=SIGNAL_FREQUENCY, phase=phase, apply=dm.APPLY_DOPPLER)
+    case.event(14 * FRAME, cm.EVENT_MISSING, 1)
+    case.loads.append((15 * FRAME, SIGNAL_FREQUENCY, phase))
+
+    # a core group and a Doppler group back to back
+    phase = plan.full(16 * FRAME)
+    doppler_write(case, 15 * FRAME + 400, phase=phase)
+    case.ring_write(15 * FRAME + 450, cm.REG_APPLY, dm.APPLY_CORE)
+    case.ring_write(15 * FRAME + 450, cm.REG_APPLY, dm.APPLY_DOPPLER)
+    case.loads.append((16 * FRAME, SIGNAL_FREQUENCY, phase))
+    indices = list(range(9))
+
+    # APPLY bit 1 in each ring cycle around the load of the copy that the core asks for after
+    # a core reset; the new values are written before the reset and committed by that APPLY
+    start = 16 * FRAME
+    for trial, edge in enumerate(COPY_APPLY_EDGES):
+        frequency = SIGNAL_FREQUENCY - (trial + 1) * 0x10000
+        plan = Planner(frequency, (plan.phase + PHASE_STEP) % dm.PHASE_MODULUS)
+        doppler_write(case, start + 2 * FRAME + 200, frequency=frequency, phase=plan.phase)
+        start = reset_trial(case, plan, start + TRIAL_PAIRS, edge, dm.APPLY_DOPPLER)
+        indices.append(0)
+
+    # the committed copies are read-only
+    case.ring_write(start + FRAME + 500, dm.REG_COMMITTED_FREQ, 0xFFFFFFFF)
+    case.ring_write(start + FRAME + 500, dm.REG_COMMITTED_PHASE, 0x12345678)
+    for register in (dm.REG_NCO_FREQ, dm.REG_NCO_PHASE, dm.REG_COMMITTED_FREQ, dm.REG_COMMITTED_PHASE):
+        case.event(start + FRAME + 500, dm.EVENT_RING_READ, register)
+    case.expected_indices = indices
+    case.peaks = {number: gc.expected_lag(delay, steer) for number in range(len(indices))}
+    return case
+
+
+def doppler_resets(width):
+    delay, steer = 70, -64
+    trials = len(RESET_APPLY_EDGES)
+    pairs = trials * (6 * FRAME + SETTLE_PAIRS) + 5200
+    direct, reflected = doppler_signal(22, pairs, delay, gc.noise_level(width), SIGNAL_FREQUENCY)
+    case = cm.Case("doppler_resets", direct, reflected, skew=RESET_SKEWS[0], epoch_offset=1)
+    values = gc.normal_settings(width, steer)
+    plan = Planner(SIGNAL_FREQUENCY, 0x9000_0000)
+    case.loads = [(0, SIGNAL_FREQUENCY, plan.phase)]
+    for address, value in gc.settings(case, values):
+        case.write(address, value)
+    case.write(dm.REG_NCO_FREQ, SIGNAL_FREQUENCY)
+    case.write(dm.REG_NCO_PHASE, plan.phase)
+    case.write(cm.REG_APPLY, dm.APPLY_CORE | dm.APPLY_DOPPLER)
+
+    # A new group in the second frame of each dumped period is loaded by the next frame and
+    # then again by the first frame after the core reset that follows it.
+    epoch = 0
+    indices = [0]
+    for trial, edge in enumerate(RESET_APPLY_EDGES):
+        frequency = SIGNAL_FREQUENCY + (trial + 1) * 0x20000
+        phase = plan.full(epoch + 2 * FRAME, frequency)
+        doppler_write(case, epoch + FRAME + 500, frequency=frequency, phase=phase, apply=dm.APPLY_DOPPLER)
+        case.loads.append((epoch + 2 * FRAME, frequency, phase))
+        epoch = reset_trial(case, plan, epoch + 6 * FRAME, edge, dm.APPLY_CORE)
+        if trial + 1 < trials:
+            case.event(epoch, cm.EVENT_SKEW, RESET_SKEWS[trial + 1])
+        plan = Planner(frequency, phase, epoch)
+        indices.append(0)
+
+    # a ring reset in the second frame of a period stops the core with the NCO running
+    ring_reset = epoch + FRAME + 420
+    case.event(ring_reset, cm.EVENT_RING_RESET, 10)
+    for register in (dm.REG_NCO_FREQ, dm.REG_NCO_PHASE, dm.REG_COMMITTED_FREQ, dm.REG_COMMITTED_PHASE):
+        case.event(ring_reset + 40, dm.EVENT_RING_READ, register)
+    gc.ring_group(case, epoch + 2 * FRAME + 550, values)
+    restart = epoch + 2 * FRAME + 1050
+    case.event(restart, cm.EVENT_EPOCH, 1)
+    case.loads.append((restart, 0, 0))
+
+    # the start's APPLY is the last of ten writes, 500 pairs before the epoch
+    case.allowed_margins["start against epoch"] = 1700
+    case.peaks = {number: gc.expected_lag(delay, steer) for number in range(len(indices))}
+    case.expected_indices = indices + [1]
+    return case
+
+
+def doppler_extremes(width):
+    rng = np.random.default_rng(23)
+    frames = 8
+    pairs = frames * FRAME
+    sigma = gc.noise_level(width)
+    direct = gc.to_pairs(sigma * (rng.normal(size=pairs) + 1j * rng.normal(size=pairs)))
+    reflected = gc.to_pairs(sigma * (rng.normal(size=pairs) + 1j * rng.normal(size=pairs)))
+
+    # full-scale corners on the reflected channel, which the rotation takes to +-181
+    corners = np.array([[-128, -128], [127, 127], [-128, 127], [127, -128]])
+    for frame in range(frames):
+        for number, position in enumerate((100, 355, 610, 865)):
+            reflected[frame * FRAME + position] = corners[(number + frame) % 4]
+
+    case = cm.Case("doppler_extremes", direct, reflected, skew=-2, epoch_offset=2)
+    for address, value in gc.settings(case, gc.normal_settings(width, 0)):
+        case.write(address, value)
+    case.write(dm.REG_NCO_FREQ, 0x7FFFFFFF)
+    case.write(dm.REG_NCO_PHASE, 0xFFFFFF00)
+    case.write(cm.REG_APPLY, dm.APPLY_CORE | dm.APPLY_DOPPLER)
+    case.loads = [(0, 0x7FFFFFFF, 0xFFFFFF00)]
+    doppler_write(case, FRAME + 500, frequency=0x80000000, apply=dm.APPLY_FREQUENCY)
+    case.loads.append((2 * FRAME, 0x80000000, None))
+    doppler_write(case, 3 * FRAME + 500, frequency=0, phase=0x20000000, apply=dm.APPLY_DOPPLER)
+    case.loads.append((4 * FRAME, 0, 0x20000000))
+    doppler_write(case, 5 * FRAME + 500, phase=0xA0000000, apply=dm.APPLY_DOPPLER)
+    case.loads.append((6 * FRAME, 0, 0xA0000000))
+    case.expected_indices = list(range(frames // 2))
+    case.peaks = {}
+    case.rotation_range = (-181, 181)
+    return case
+
+
+CASE_BUILDERS = [doppler_loads, doppler_resets, doppler_extremes]
+
+
+# checks of the generated timeline
+
+def check_case(case, model, dumps):
+    problems = []
+    indices = [dump["index"] for dump in dumps]
+    if indices != case.expected_indices:
+        problems.append("dump indices %s, planned %s" % (indices, case.expected_indices))
+    for number, dump in enumerate(dumps):
+        if int(dump["words"][0]) & 0xFFFF:
+            problems.append("dump %d header %08X shows drops or saturation" % (number, int(dump["words"][0])))
+        lag = int(np.argmax(dump["words"][1:]))
+        if number in case.peaks and lag != case.peaks[number]:
+            problems.append("dump %d peaks at lag %d, not %d" % (number, lag, case.peaks[number]))
+    if hasattr(case, "rotation_range") and model.rotation_range != case.rotation_range:
+        problems.append("rotated samples span %s, planned %s" % (model.rotation_range, case.rotation_range))
+
+    # every planned load happens at its frame and changes what the NCO would have done
+    made = []
+    for number, (time, (group, phase_before, frequency_before)) in enumerate(model.loads):
+        pair = int(np.searchsorted(model.pair_times + case.skew, time, side="right")) - 1
+        made.append((pair, group.frequency, group.phase if group.phase_load else None))
+        if number == 0:
+            continue
+        if group.phase_load:
+            distance = ((group.phase >> dm.ANGLE_SHIFT) - (phase_before >> dm.ANGLE_SHIFT)) % cm.POINTS
+            if min(distance, cm.POINTS - distance) < 16:
+                problems.append("load at pair %d moves the angle by only %d" % (pair, distance))
+        elif group.frequency == frequency_before:
+            problems.append("frequency-only load at pair %d keeps the frequency" % pair)
+    if made != case.loads:
+        problems.append("loads %s, planned %s" % (made, case.loads))
+
+    for label, slack in model.margins:
+        limit = gc.STOP_MARGIN if label == "stop after swap" else case.allowed_margins.get(label, MIN_MARGIN)
+        if slack < limit:
+            problems.append("%s: margin %d cycles" % (label, slack))
+    if model.dropped_writes:
+        problems.append("ring writes lost in a reset: %s" % model.dropped_writes)
+    return problems
+
+
+def write_case(folder, case, model, dumps):
+    os.makedirs(folder, exist_ok=True)
+    setup = []
+    for address, value in case.setup:
+        setup += [address, value]
+    gc.write_words(os.path.join(folder, "setup.hex"), setup + [0xFFFFFFFF])
+    direct = case.direct & 0xFF
+    reflected = case.reflected & 0xFF
+    stimulus = (direct[:, 0] << 24) | (direct[:, 1] << 16) | (reflected[:, 0] << 8) | reflected[:, 1]
+    gc.write_words(os.path.join(folder, "stimulus.hex"), stimulus)
+    period = dict(case.setup).get(cm.REG_PERIOD, 2)
+    dump_periods = dict(case.setup).get(cm.REG_DUMP_PERIODS, 1)
+    params = [case.pairs, case.spacing, case.skew, case.epoch_offset, len(dumps), period, dump_periods,
+              model.status & 0xFFFF]
+    gc.write_words(os.path.join(folder, "params.hex"), params)
+    events = []
+    for pair, kind, first, second in sorted(case.events, key=lambda event: event[0]):
+        events += [pair, kind, first & 0xFFFFFFFF, second & 0xFFFFFFFF]
+    gc.write_words(os.path.join(folder, "events.hex"), events + [0xFFFFFFFF])
+    expected = np.concatenate([dump["words"] for dump in dumps]) if dumps else []
+    gc.write_words(os.path.join(folder, "expected.hex"), expected)
+
+
+def main():
+    if len(sys.argv) != 2:
+        print("usage: doppler_cases.py FOLDER")
+        return 2
+    cases = sys.argv[1]
+    width = cm.read_fft_width()
+    if os.path.isdir(cases):
+        for name in os.listdir(cases):
+            path = os.path.join(cases, name)
+            if os.path.isfile(os.path.join(path, "params.hex")):
+                shutil.rmtree(path)
+    os.makedirs(cases, exist_ok=True)
+    with open(os.path.join(cases, "README.rst"), "w") as handle:
+        handle.write("Revision B's cases, the folders that hold params.hex, are generated by\n"
+                     "model/doppler_cases.py of the patched model and are not edited by hand.\n")
+    failed = False
+    for builder in CASE_BUILDERS:
+        case = builder(width)
+        model, dumps = dm.run_case(case, width)
+        problems = check_case(case, model, dumps)
+        write_case(os.path.join(cases, case.name), case, model, dumps)
+        smallest = min((slack for _, slack in model.margins), default=None)
+        print("%-17s %6d pairs %7d cycles %2d dumps %2d loads status %04X smallest margin %s"
+              % (case.name, case.pairs, int(model.pair_times[-1]), len(dumps), len(model.loads),
+                 model.status & 0xFFFF, smallest))
+        for problem in problems:
+            print("  FAIL " + problem)
+            failed = True
+    print("FFT_WIDTH %d" % width)
+    return 1 if failed else 0
+
+
+if __name__ == "__main__":
+    sys.exit(main())
diff -ruN a/model/doppler_model.py b/model/doppler_model.py
--- a/model/doppler_model.py
+++ b/model/doppler_model.py
@@ -0,0 +1,428 @@
+"""Doppler removal of revision B: NCO, rotation, and the timeline of its loads."""
+
+import heapq
+import math
+
+import numpy as np
+
+import correlator_model as cm
+
+NCO_FULL_SCALE = 2047
+NCO_SHIFT = 11
+PHASE_BITS = 32
+PHASE_MODULUS = 1 << PHASE_BITS
+ANGLE_SHIFT = PHASE_BITS - cm.INDEX_BITS
+
+REG_NCO_FREQ = 0x0A
+REG_NCO_PHASE = 0x0B
+REG_COMMITTED_FREQ = 0x1A
+REG_COMMITTED_PHASE = 0x1B
+APPLY_CORE = 1
+APPLY_DOPPLER = 2
+APPLY_FREQUENCY = 4
+
+# event kinds of revision B's cases
+EVENT_TIMED_APPLY = 16
+EVENT_EXTRA_REFLECTED = 17
+EVENT_RING_READ = 18
+EVENT_RESET_APPLY = 19
+
+# a group reaches the core within 16 ring cycles of its APPLY byte 5
+DELIVERY_CYCLES = 16 * cm.RING_CLOCK_RATIO
+
+
+# rotation
+
+def octant_table(full_scale):
+    cos_table = [math.floor(math.cos(2 * math.pi * k / cm.POINTS) * full_scale + 0.5) for k in range(129)]
+    sin_table = [math.floor(math.sin(2 * math.pi * k / cm.POINTS) * full_scale + 0.5) for k in range(129)]
+    cosine = np.zeros(cm.POINTS, dtype=np.int64)
+    sine = np.zeros(cm.POINTS, dtype=np.int64)
+    for m in range(cm.POINTS):
+        r = m & 127
+        c, s = cos_table[r], sin_table[r]
+        c_mirror, s_mirror = cos_table[128 - r], sin_table[128 - r]
+        cosine[m], sine[m] = [
+            (c, s), (s_mirror, c_mirror), (-s, c), (-c_mirror, s_mirror),
+            (-c, -s), (-s_mirror, -c_mirror), (s, -c), (c_mirror, -s_mirror),
+        ][m >> 7]
+    return cosine, sine
+
+
+NCO_COS, NCO_SIN = octant_table(NCO_FULL_SCALE)
+
+
+def angle_of(phase):
+    return np.asarray(phase, dtype=np.int64) >> ANGLE_SHIFT
+
+
+def rotate(i, q, angle):
+    """Rotate 8-bit samples by exp(-j*2*pi*angle/1024) with the NCO's table."""
+    i = np.asarray(i, dtype=np.int64)
+    q = np.asarray(q, dtype=np.int64)
+    cosine = NCO_COS[angle]
+    sine = NCO_SIN[angle]
+    return cm.rshr(i * cosine + q * sine, NCO_SHIFT), cm.rshr(q * cosine - i * sine, NCO_SHIFT)
+
+
+def phase_ramp(phase, frequency, slots):
+    """Phase of slots 0 to slots-1 after a full load."""
+    steps = np.arange(slots, dtype=np.int64)
+    return (phase + steps * frequency) % PHASE_MODULUS
+
+
+# NCO
+
+class Group:
+    """A Doppler group as the core receives it."""
+
+    def __init__(self, frequency, phase, phase_load):
+        self.frequency = frequency
+        self.phase = phase
+        self.phase_load = phase_load
+
+    def __repr__(self):
+        kind = "full" if self.phase_load else "frequency"
+        return "Group(%s, F=%08X, P=%08X)" % (kind, self.frequency, self.phase)
+
+
+class Nco:
+    """Phase and frequency, stepped once per closed pair slot."""
+
+    def __init__(self):
+        self.clear()
+
+    def clear(self):
+        self.phase = 0
+        self.frequency = 0
+        self.waiting = None
+
+    def write(self, slot):
+        """A reflected write into slot n: the angle index it is rotated by, and the load it made
+        with the phase and frequency that it replaced."""
+        loaded = None
+        if slot == 0 and self.waiting is not None:
+            loaded = (self.waiting, self.phase, self.frequency)
+            self.waiting = None
+            self.frequency = loaded[0].frequency
+            if loaded[0].phase_load:
+                self.phase = loaded[0].phase
+        return self.phase >> ANGLE_SHIFT, loaded
+
+    def close(self):
+        self.phase = (self.phase + self.frequency) % PHASE_MODULUS
+
+
+# timeline of revision B
+
+class DopplerCorrelator(cm.Correlator):
+    """The base timeline with the NCO on the reflected fill path and the Doppler registers."""
+
+    # event kinds that queue ring traffic
+    ring_kinds = (cm.EVENT_RING_WRITE, cm.EVENT_CHECK_READ, EVENT_TIMED_APPLY, EVENT_RING_READ, EVENT_RESET_APPLY)
+
+    def run(self, case):
+        self.doppler_shadow = {"frequency": None, "phase": None}
+        self.doppler_committed = {"frequency": 0, "phase": 0}
+        self.nco = Nco()
+        self.loads = []
+        self.sample_zero_writes = []
+        self.arrivals = []
+        self.rotation_range = (0, 0)
+        return super().run(case)
+
+    def committed_group(self):
+        return Group(self.doppler_committed["frequency"], self.doppler_committed["phase"], True)
+
+    # inputs
+
+    def build_inputs(self, case):
+        spacing = case.spacing
+        skew = case.skew
+        events_by_pair = {}
+        for order, (pair, kind, first, second) in enumerate(case.events):
+            events_by_pair.setdefault(pair, []).append((kind, first, second, order))
+        queue = []
+        sequence = 0
+
+        def push(time, priority, kind, payload):
+            nonlocal sequence
+            heapq.heappush(queue, (time, priority, sequence, kind, payload))
+            sequence += 1
+
+        def occupy_ring(time, cycles):
+            nonlocal ring_free
+            start = max(time, ring_free)
+            ring_free = start + cycles
+            for low, high in self.timed_spans:
+                if start < high and ring_free > low:
+                    raise ValueError("%s: ring traffic at %d meets a timed APPLY" % (case.name, start))
+            return ring_free
+
+        time = 0
+        ring_free = -10 ** 9
+        check_mask = 0xFFFFFFFF
+        self.stalls = []
+        self.reset_times = []
+        self.register_reads = {}
+        self.pair_times = np.zeros(case.pairs, dtype=np.int64)
+        self.timed_spans = []
+        push(-case.epoch_offset, 3, "epoch", None)
+        for pair in range(case.pairs):
+            missing = set()
+            pair_events = events_by_pair.get(pair, [])
+            self.check_read_alone(pair, [event[0] for event in pair_events])
+            for kind, first, second, order in pair_events:
+                if kind == cm.EVENT_SPACING:
+                    spacing = first
+                elif kind == cm.EVENT_SKEW:
+                    skew = first - (1 << 32) if first & 0x80000000 else first
+            if pair > 0:
+                time += spacing
+            self.pair_times[pair] = time
+
+            # the bench fires the base kinds of a pair first, then revision B's, each in file order
+            ordered = [event for event in pair_events if event[0] < EVENT_TIMED_APPLY]
+            ordered += [event for event in pair_events if event[0] >= EVENT_TIMED_APPLY]
+            for kind, first, second, order in ordered:
+                if kind == cm.EVENT_CHECK_MASK:
+                    check_mask = first
+                elif kind == cm.EVENT_CHECK_READ:
+                    start = occupy_ring(time, cm.RING_WRITE_CYCLES) - cm.RING_WRITE_CYCLES
+                    self.add_register_read(order, pair, start, first, check_mask)
+                elif kind == cm.EVENT_RING_WRITE:
+                    push(occupy_ring(time, cm.RING_WRITE_CYCLES), 1, "ring_write", (first, second, time))
+                elif kind == cm.EVENT_STALL:
+                    self.stalls.append((time, time + first))
+                elif kind == cm.EVENT_CORE_RESET:
+                    push(time, 0, "core_reset", first)
+                    self.reset_times.append(("core", time, time + first))
+                elif kind == cm.EVENT_RING_RESET:
+                    push(time, 0, "ring_reset", first * cm.RING_CLOCK_RATIO)
+                    self.reset_times.append(("ring", time, time + first * cm.RING_CLOCK_RATIO))
+                elif kind == cm.EVENT_EPOCH:
+                    push(time - first, 3, "epoch", pair)
+                elif kind == cm.EVENT_MISSING:
+                    missing.add(first)
+                elif kind == EVENT_EXTRA_REFLECTED:
+                    push(time + skew + first, 4, "sample", (1, pair))
+                elif kind == EVENT_RING_READ:
+                    occupy_ring(time, cm.RING_WRITE_CYCLES)
+                elif kind == EVENT_TIMED_APPLY:
+                    offset = second - (1 << 32) if second & 0x80000000 else second
+                    self.timed_apply(push, time + skew, first, offset, ring_free)
+                elif kind == EVENT_RESET_APPLY:
+                    # byte 5 at ring edge `second` from the rise of the pair's core reset
+                    lengths = [length for other, length, _, _ in pair_events if other == cm.EVENT_CORE_RESET]
+                    if len(lengths) != 1:
+                        raise ValueError("%s: APPLY at pair %d names no single core reset" % (case.name, pair))
+                    edge = second - (1 << 32) if second & 0x80000000 else second
+                    write_time = time + lengths[0] + edge * cm.RING_CLOCK_RATIO
+                    if write_time - cm.RING_WRITE_CYCLES < ring_free:
+                        raise ValueError("%s: APPLY after the core reset at pair %d finds the ring busy"
+                                         % (case.name, pair))
+                    ring_free = write_time
+                    push(write_time, 1, "ring_write", (cm.REG_APPLY, first, time))
+            if 0 not in missing:
+                push(time, 4, "sample", (0, pair))
+            if 1 not in missing:
+                push(time + skew, 4, "sample", (1, pair))
+        self.stream_end = time
+        return queue, push
+
+    def timed_apply(self, push, sample_time, value, offset, ring_free):
+        if -DELIVERY_CYCLES // cm.RING_CLOCK_RATIO < offset <= 0:
+            raise ValueError("%s: APPLY %d ring cycles from a reflected sample leaves the frame open"
+                             % (self.case.name, offset))
+        byte_five = sample_time + offset * cm.RING_CLOCK_RATIO
+        if byte_five - cm.RING_WRITE_CYCLES < ring_free:
+            raise ValueError("%s: timed APPLY at %d finds the ring busy" % (self.case.name, sample_time))
+        arrival = sample_time - 1 if offset < 0 else byte_five + DELIVERY_CYCLES
+        self.timed_spans.append((byte_five - cm.RING_WRITE_CYCLES, byte_five + cm.RING_CLOCK_RATIO))
+        push(byte_five, 1, "timed_write", (value, arrival))
+
+    # ring domain
+
+    def ring_register_write(self, address, value, time):
+        if address == REG_NCO_FREQ:
+            self.doppler_shadow["frequency"] = value
+        elif address == REG_NCO_PHASE:
+            self.doppler_shadow["phase"] = value
+        elif address == cm.REG_APPLY:
+            self.apply(value, time, None if time is None else time + cm.CROSSING_CYCLES, True)
+        else:
+            super().ring_register_write(address, value, time)
+
+    def apply(self, value, time, arrival, bounded):
+        group = None
+        if value & (APPLY_DOPPLER | APPLY_FREQUENCY):
+            names = ["frequency"] + (["phase"] if value & APPLY_DOPPLER else [])
+            for name in names:
+                if self.doppler_shadow[name] is None:
+                    raise ValueError("%s: Doppler apply of %s before the register is written"
+                                     % (self.case.name, name))
+                self.doppler_committed[name] = self.doppler_shadow[name]
+            group = Group(self.doppler_committed["frequency"], self.doppler_committed["phase"],
+                          bool(value & APPLY_DOPPLER))
+        committed = False
+        if value & APPLY_CORE:
+            if 2 <= self.shadow["period"] <= 64 and 1 <= self.shadow["dump_periods"] <= 255:
+                self.committed = dict(self.shadow)
+                committed = True
+            elif time is not None:
+                self.set_status(cm.CONFIG_ERROR)
+        if time is None or not (committed or group is not None):
+            return
+        window = (time - 8, time + DELIVERY_CYCLES + 8) if bounded else None
+        self.push(arrival, 1, "group", ("apply", dict(self.committed), group, window))
+
+    def on_timed_write(self, time, payload):
+        value, arrival = payload
+        self.apply(value, time, arrival, False)
+
+    def on_ring_reset(self, time, length):
+        self.shadow = dict(cm.RESET_SETTINGS)
+        self.committed = dict(cm.RESET_SETTINGS)
+        self.doppler_shadow = {"frequency": 0, "phase": 0}
+        self.doppler_committed = {"frequency": 0, "phase": 0}
+        self.ring_reset_registers(time, length)
+        arrival = time + length + cm.CROSSING_CYCLES
+        self.push(arrival, 1, "group", ("ring_reset", dict(cm.RESET_SETTINGS), Group(0, 0, True),
+                                        (time + length, time + length + cm.CROSSING_MAX_CYCLES)))
+
+    # core
+
+    def core_clear(self):
+        super().core_clear()
+        self.nco.clear()
+        self.nco.waiting = self.committed_group()
+
+    def on_copy(self, time, generation):
+        super().on_copy(time, generation)
+        if generation == self.generation:
+            self.nco.waiting = self.committed_group()
+            release = time - cm.CROSSING_CYCLES
+            self.arrivals.append((time, (release, release + cm.CROSSING_MAX_CYCLES)))
+
+    def on_group(self, time, payload):
+        kind, group = payload[0], payload[1]
+        doppler, window = payload[2], payload[3]
+        if not self.ready:
+            return
+        current = self.pending if self.pending is not None else self.settings
+        unchanged = current == group
+        count = len(self.applies)
+        super().on_group(time, (kind, group))
+
+        # a group that changes no core setting has no boundary to be timed against
+        if unchanged:
+            del self.applies[count:]
+        if doppler is not None:
+            waiting = self.nco.waiting
+
+            # a frequency-only group keeps the phase load of a full group that waits, whose
+            # committed phase it carries
+            if not doppler.phase_load and waiting is not None and waiting.phase_load:
+                doppler = Group(doppler.frequency, doppler.phase, True)
+            self.nco.waiting = doppler
+            if window is not None:
+                self.arrivals.append((time, window))
+
+    # framing with the NCO
+
+    def write_reflected(self, window, time):
+        slot = len(self.frame.slots)
+        angle, loaded = self.nco.write(slot)
+        window["angle"] = angle
+        if slot == 0:
+            self.sample_zero_writes.append(time)
+            if loaded is not None:
+                self.loads.append((time, loaded))
+
+    def on_sample(self, time, payload):
+        channel, pair = payload
+        if not (self.ready and self.running and self.framing):
+            return
+        last = self.last_sample[channel]
+        if last is not None and time - last < 6:
+            self.set_status(cm.SPACING_ERROR)
+            self.frame.bad = True
+        self.last_sample[channel] = time
+        self.frame.has_sample = True
+        window = self.window
+
+        # a second sample of the channel that opened the window is written into its slot again
+        if window is not None and window["channel"] == channel:
+            window["pairs"][channel] = pair
+            if channel == 1:
+                self.write_reflected(window, time)
+            return
+        if window is not None:
+            window["pairs"][channel] = pair
+            if channel == 1:
+                self.write_reflected(window, time)
+            self.window = None
+            self.close_slot(window, time)
+            return
+        self.window_id += 1
+        pairs = [None, None]
+        pairs[channel] = pair
+        window = {"channel": channel, "pairs": pairs, "id": self.window_id, "angle": None}
+        self.window = window
+        if channel == 1:
+            self.write_reflected(window, time)
+        self.push(time + 6, 2, "window_check", (self.window_id, self.generation))
+
+    def close_with_error(self, time):
+        self.set_status(cm.PAIR_ERROR)
+        self.frame.bad = True
+        window = self.window
+        self.window = None
+        self.close_slot(window, time)
+
+    def close_slot(self, window, time):
+        if not hasattr(self.frame, "angles"):
+            self.frame.angles = []
+        self.frame.angles.append(window["angle"])
+        self.nco.close()
+        self.add_pair(window["pairs"], time)
+
+    def frame_product(self, frame, settings):
+        direct_pairs = np.array([slot[0] for slot in frame.slots])
+        reflected_pairs = np.array([slot[1] for slot in frame.slots])
+        direct = self.case.direct[direct_pairs]
+        reflected = self.case.reflected[reflected_pairs]
+        rotated = rotate(reflected[:, 0], reflected[:, 1], np.array(frame.angles))
+        low, high = self.rotation_range
+        self.rotation_range = (min(low, int(rotated[0].min()), int(rotated[1].min())),
+                               max(high, int(rotated[0].max()), int(rotated[1].max())))
+        return self.arithmetic.frame_product((direct[:, 0], direct[:, 1]), rotated, settings)
+
+    # margins
+
+    def check_margins(self):
+        super().check_margins()
+        writes = np.array(self.sample_zero_writes) if self.sample_zero_writes else np.array([10 ** 12])
+        core_resets = [start for kind, start, _ in self.reset_times if kind == "core"]
+        for time, (low, high) in self.arrivals:
+
+            # a core reset clears the NCO, so writes before the last one do not count
+            cleared = max([start for start in core_resets if start <= time], default=None)
+            candidates = writes if cleared is None else writes[writes > cleared]
+            before = candidates[candidates < low]
+            after = candidates[candidates > high]
+            inside = candidates[(candidates >= low) & (candidates <= high)]
+            margin = 10 ** 9
+            if len(inside):
+                margin = -1
+            if len(before):
+                margin = min(margin, low - int(before.max()))
+            if len(after):
+                margin = min(margin, int(after.min()) - high)
+            self.margins.append(("Doppler group against reflected sample 0", margin))
+
+
+def run_case(case, width):
+    model = DopplerCorrelator(width)
+    dumps = model.run(case)
+    return model, dumps
diff -ruN a/model/test_doppler_model.py b/model/test_doppler_model.py
--- a/model/test_doppler_model.py
+++ b/model/test_doppler_model.py
@@ -0,0 +1,299 @@
+#!/usr/bin/env python3
+"""Self-checks of revision B's Doppler model; runs under pytest or on its own."""
+
+import math
+import os
+import sys
+import traceback
+
+import numpy as np
+
+sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
+
+import correlator_model as cm  # noqa: E402
+import doppler_model as dm  # noqa: E402
+
+ALL_I, ALL_Q = [axis.ravel() for axis in np.meshgrid(np.arange(-128, 128), np.arange(-128, 128))]
+
+
+# table and rotation
+
+def test_octant_table_against_definition():
+    angle = 2 * np.pi * np.arange(cm.POINTS) / cm.POINTS
+    assert np.max(np.abs(dm.NCO_COS - np.cos(angle) * 2047)) <= 0.5 + 1e-9
+    assert np.max(np.abs(dm.NCO_SIN - np.sin(angle) * 2047)) <= 0.5 + 1e-9
+    for k in range(129):
+        assert dm.NCO_COS[k] == math.floor(math.cos(2 * math.pi * k / 1024) * 2047 + 0.5)
+        assert dm.NCO_SIN[k] == math.floor(math.sin(2 * math.pi * k / 1024) * 2047 + 0.5)
+    assert dm.NCO_COS[0] == 2047 and dm.NCO_SIN[0] == 0
+    assert dm.NCO_COS[128] == 1447 and dm.NCO_SIN[128] == 1447
+    assert dm.NCO_COS[256] == 0 and dm.NCO_SIN[256] == 2047
+    assert dm.NCO_COS[512] == -2047 and dm.NCO_SIN[768] == -2047
+
+
+def test_identity_at_zero_phase():
+    re, im = dm.rotate(ALL_I, ALL_Q, np.zeros_like(ALL_I))
+    assert np.array_equal(re, ALL_I) and np.array_equal(im, ALL_Q)
+
+
+def test_bound_of_rotation():
+    low = high = 0
+    for angle in range(cm.POINTS):
+        re, im = dm.rotate(ALL_I, ALL_Q, np.full_like(ALL_I, angle))
+        low = min(low, int(re.min()), int(im.min()))
+        high = max(high, int(re.max()), int(im.max()))
+    assert (low, high) == (-181, 181), (low, high)
+
+
+def test_rotation_direction():
+    # a quarter turn multiplies by -j
+    re, im = dm.rotate(np.array([127, 0]), np.array([0, 100]), np.array([256, 256]))
+    assert list(re) == [0, 100] and list(im) == [-127, 0]
+    re, im = dm.rotate(np.array([-128]), np.array([-128]), np.array([128]))
+    assert (int(re[0]), int(im[0])) == (-181, 0)
+    re, im = dm.rotate(np.array([-128]), np.array([-128]), np.array([640]))
+    assert (int(re[0]), int(im[0])) == (181, 0)
+
+
+def test_phase_wraps_at_two_to_the_32():
+    nco = dm.Nco()
+    nco.waiting = dm.Group(0x7FFFFFFF, 0xFFFFFF00, True)
+    angles = []
+    for slot in range(4):
+        angle, _ = nco.write(slot)
+        angles.append(angle)
+        nco.close()
+    assert angles == [1023, 511, 1023, 511]
+    assert nco.phase == (0xFFFFFF00 + 4 * 0x7FFFFFFF) % 2 ** 32
+    ramp = dm.phase_ramp(0xFFFFFFFF, 0x80000000, 3)
+    assert list(ramp) == [0xFFFFFFFF, 0x7FFFFFFF, 0xFFFFFFFF]
+    assert list(dm.angle_of(ramp)) == [1023, 511, 1023]
+
+
+def test_frequency_only_load_keeps_phase():
+    nco = dm.Nco()
+    nco.waiting = dm.Group(1 << 22, 5 << 22, True)
+    for slot in range(3):
+        nco.write(slot)
+        nco.close()
+    nco.waiting = dm.Group(3 << 22, 900 << 22, False)
+    angle, loaded = nco.write(0)
+    assert angle == 8 and loaded[0].frequency == 3 << 22
+    nco.close()
+    assert nco.write(1)[0] == 11
+
+
+def test_doubled_sample_zero_loads_once():
+    nco = dm.Nco()
+    nco.waiting = dm.Group(1 << 22, 7 << 22, True)
+    assert nco.write(0)[0] == 7
+    nco.phase = 9 << 22
+    assert nco.write(0) == (9, None)
+
+
+# Doppler removal on the data path
+
+def test_nco_removes_doppler():
+    width = 12
+    delay = 40
+    rng = np.random.default_rng(4)
+    count = 2 * cm.POINTS
+    signal = rng.normal(0, 5, count + delay) + 1j * rng.normal(0, 5, count + delay)
+    direct = signal[delay:]
+    frequency = 0x00C00000
+    n = np.arange(count)
+    reflected = signal[:count] * np.exp(2j * np.pi * ((0x1000000 + n * frequency) % 2 ** 32) / 2 ** 32)
+
+    def split(values):
+        return [np.clip(np.floor(part + 0.5), -128, 127).astype(np.int64) for part in (values.real, values.imag)]
+
+    direct_i, direct_q = split(direct)
+    reflected_i, reflected_q = split(reflected)
+    settings = {"fwd_scale": 0, "steer_delta": 0, "prod_shift": 0, "inv_shift": 5, "inv_scale": 0x3FF,
+                "pwr_shift": 0}
+
+    def peak(step):
+        angles = dm.angle_of(dm.phase_ramp(0, step, count))
+        rotated_i, rotated_q = dm.rotate(reflected_i, reflected_q, angles)
+        frames = [slice(0, cm.POINTS), slice(cm.POINTS, count)]
+        power, flags = cm.correlate_frames(width, [(direct_i[f], direct_q[f]) for f in frames],
+                                           [(rotated_i[f], rotated_q[f]) for f in frames], settings)
+        assert flags == 0
+        return int(np.argmax(power)), float(np.max(power) / np.mean(power))
+
+    lag, contrast = peak(frequency)
+    assert lag == delay and contrast > 100, (lag, contrast)
+    lag, contrast = peak((-frequency) % 2 ** 32)
+    assert contrast < 30, (lag, contrast)
+
+
+# timeline
+
+def zero_case(frames, skew=2, epoch_offset=1, frequency=1 << 22, phase=0):
+    pairs = frames * cm.POINTS
+    case = cm.Case("timeline", np.zeros((pairs, 2), dtype=np.int64), np.zeros((pairs, 2), dtype=np.int64),
+                   skew=skew, epoch_offset=epoch_offset)
+    for address, value in ((cm.REG_CONTROL, 1), (cm.REG_PERIOD, 2), (dm.REG_NCO_FREQ, frequency),
+                           (dm.REG_NCO_PHASE, phase), (cm.REG_APPLY, 3)):
+        case.write(address, value)
+    return case
+
+
+def run_frames(case):
+    model = dm.DopplerCorrelator(12)
+    frames = []
+    original = model.hand_over
+    model.hand_over = lambda frame, time: (frames.append(frame), original(frame, time))
+    model.run(case)
+    return model, frames
+
+
+def test_every_slot_steps():
+    model, frames = run_frames(zero_case(2))
+    assert frames[0].angles == list(range(1024))
+    assert frames[1].angles == list(range(1024))
+    assert not frames[0].bad and model.status == 0
+
+
+def test_missing_sample_still_steps():
+    case = zero_case(2)
+    case.event(100, cm.EVENT_MISSING, 1)
+    model, frames = run_frames(case)
+    assert frames[0].bad and frames[0].angles[100] is None
+    assert frames[0].angles[101] == 101 and frames[1].angles[0] == 0
+    assert model.status == 1 << cm.PAIR_ERROR
+
+
+def test_doubled_sample_shares_its_slot():
+    case = zero_case(2)
+    case.event(300, cm.EVENT_SPACING, 12)
+    case.event(300, cm.EVENT_SKEW, (-3) & 0xFFFFFFFF)
+    case.event(300, dm.EVENT_EXTRA_REFLECTED, 2)
+    case.event(301, cm.EVENT_SPACING, 12)
+    case.event(301, cm.EVENT_SKEW, 2)
+    case.event(302, cm.EVENT_SPACING, 6)
+    model, frames = run_frames(case)
+    assert len(frames[0].slots) == 1024 and frames[0].slots[300] == [300, 300]
+    assert frames[0].angles[299:302] == [299, 300, 301]
+    assert frames[1].angles[0] == 0
+    assert model.status == 1 << cm.SPACING_ERROR
+
+
+def test_mid_period_loads():
+    case = zero_case(4)
+    case.ring_write(1500, dm.REG_NCO_FREQ, 3 << 22)
+    case.ring_write(1500, cm.REG_APPLY, dm.APPLY_FREQUENCY)
+    case.ring_write(2600, dm.REG_NCO_PHASE, 77 << 22)
+    case.ring_write(2600, cm.REG_APPLY, dm.APPLY_DOPPLER)
+    model, frames = run_frames(case)
+    assert frames[2].angles[:3] == [0, 3, 6]
+    assert frames[3].angles[:3] == [77, 80, 83]
+    assert model.margins and min(slack for _, slack in model.margins) > 2000
+
+
+def test_frequency_only_group_keeps_waiting_phase():
+    case = zero_case(3)
+    case.ring_write(1100, dm.REG_NCO_PHASE, 300 << 22)
+    case.ring_write(1100, cm.REG_APPLY, dm.APPLY_DOPPLER)
+    case.ring_write(1600, dm.REG_NCO_FREQ, 5 << 22)
+    case.ring_write(1600, cm.REG_APPLY, dm.APPLY_FREQUENCY)
+    model, frames = run_frames(case)
+    assert frames[2].angles[:3] == [300, 305, 310]
+
+
+def test_load_waits_for_a_present_sample_zero():
+    case = zero_case(4)
+    case.ring_write(1500, dm.REG_NCO_PHASE, 500 << 22)
+    case.ring_write(1500, cm.REG_APPLY, dm.APPLY_DOPPLER)
+    case.event(2048, cm.EVENT_MISSING, 1)
+    model, frames = run_frames(case)
+    assert frames[2].bad and frames[2].angles[0] is None and frames[2].angles[1] == 1
+    assert frames[3].angles[:2] == [500, 501]
+
+
+def test_timed_apply_before_and_after_sample_zero():
+    case = zero_case(4)
+    case.ring_write(900, dm.REG_NCO_PHASE, 100 << 22)
+    case.event(1024, dm.EVENT_TIMED_APPLY, dm.APPLY_DOPPLER, (-16) & 0xFFFFFFFF)
+    case.ring_write(1500, dm.REG_NCO_PHASE, 200 << 22)
+    case.event(2048, dm.EVENT_TIMED_APPLY, dm.APPLY_DOPPLER, 1)
+    model, frames = run_frames(case)
+    assert frames[1].angles[:2] == [100, 101]
+    assert frames[2].angles[:2] == [100, 101]
+    assert frames[3].angles[:2] == [200, 201]
+
+
+def test_core_reset_restarts_at_committed_group():
+    case = zero_case(5, frequency=2 << 22, phase=10 << 22)
+    case.event(1500, cm.EVENT_CORE_RESET, 20)
+    case.event(2100, cm.EVENT_EPOCH, 1)
+    model, frames = run_frames(case)
+    assert frames[1].angles[0] == 10
+    assert frames[2].angles[:2] == [10, 12]
+
+
+def test_ring_reset_loads_zeros():
+    case = zero_case(5, frequency=2 << 22, phase=10 << 22)
+    case.event(1500, cm.EVENT_RING_RESET, 10)
+    for address, value in ((cm.REG_CONTROL, 1), (cm.REG_PERIOD, 2), (cm.REG_APPLY, 1)):
+        case.ring_write(2600, address, value)
+    case.event(3000, cm.EVENT_EPOCH, 1)
+    model, frames = run_frames(case)
+    assert frames[1].angles[0] == 10 and frames[1].angles[1023] == (10 + 2 * 1023) % 1024
+    assert frames[2].angles == [0] * 1024
+
+
+def stop_with_a_waiting_group(case):
+    """Run 0 and a frequency-only group in one APPLY in the second frame, then a start and an
+    epoch; the frame that the stop completes closes with its direct sample, a cycle before the
+    next reflected sample 0."""
+    case.ring_write(cm.POINTS + 420, dm.REG_NCO_FREQ, 3 << 22)
+    case.ring_write(cm.POINTS + 420, cm.REG_CONTROL, 0)
+    case.ring_write(cm.POINTS + 420, cm.REG_APPLY, dm.APPLY_CORE | dm.APPLY_FREQUENCY)
+    case.ring_write(2 * cm.POINTS + 834, cm.REG_CONTROL, 1)
+    case.ring_write(2 * cm.POINTS + 834, cm.REG_APPLY, dm.APPLY_CORE)
+    case.event(2 * cm.POINTS + 1434, cm.EVENT_EPOCH, 5)
+    return case
+
+
+def test_stop_leaves_the_group_for_the_next_start():
+    model, frames = run_frames(stop_with_a_waiting_group(zero_case(5, skew=-5, epoch_offset=5)))
+    assert model.stops == [model.pair_times[2 * cm.POINTS - 1]]
+    assert [time for time, _ in model.loads] == [model.pair_times[0] - 5,
+                                                 model.pair_times[2 * cm.POINTS + 1434] - 5]
+    assert frames[2].angles[:3] == [0, 3, 6]
+
+
+def test_register_read_on_the_doppler_timeline():
+    case = zero_case(3)
+    case.read_check(2400, cm.REG_FRAMES, 0xFFFFFFFF)
+    model, _ = run_frames(case)
+    assert model.register_reads[case.checks[0]["event"]]["value"] == 1
+
+
+def test_cases_lay_out():
+    import doppler_cases
+    for builder in doppler_cases.CASE_BUILDERS:
+        case = builder(12)
+        model, dumps = dm.run_case(case, 12)
+        assert doppler_cases.check_case(case, model, dumps) == [], case.name
+
+
+def main():
+    tests = [(name, function) for name, function in sorted(globals().items())
+             if name.startswith("test_") and callable(function)]
+    passed = failed = 0
+    for name, function in tests:
+        try:
+            function()
+            passed += 1
+        except Exception:
+            failed += 1
+            print("FAIL " + name)
+            traceback.print_exc()
+    print("%d passed, %d failed" % (passed, failed))
+    return 1 if failed else 0
+
+
+if __name__ == "__main__":
+    sys.exit(main())
