diff -ruN a/model/doppler_b1_cases.py b/model/doppler_b1_cases.py
--- a/model/doppler_b1_cases.py
+++ b/model/doppler_b1_cases.py
@@ -0,0 +1,478 @@
+#!/usr/bin/env python3
+"""Write revision B1's testbench cases from the load-status model into the folder given."""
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
+import doppler_b1_model as b1  # noqa: E402
+import doppler_cases as dc  # noqa: E402
+import doppler_model as dm  # noqa: E402
+import generate_cases as gc  # noqa: E402
+
+FRAME = cm.POINTS
+SIGNAL_FREQUENCY = dc.SIGNAL_FREQUENCY
+CLEAR = b1.LOADED_MASK
+
+# A STATUS read is checked against the expectation from the pair that queues it to this many
+# pairs later, which covers the wait for the ring and the packet itself.
+READ_PAIRS = 70
+
+# Ring edges of byte 5 of the APPLY that falls in the open window before a reflected sample 0,
+# one trial each
+WINDOW_EDGES = [-1, -5, -9, -13]
+
+# Ring edges of byte 5 of a STATUS write of DOPPLER_LOADED after a reflected sample 0 that loads a
+# group, and the bit that the read after it must show. Edge 0 is the last ring edge at or before
+# the sample, so the write comes before the event can arrive, and edge 70 comes after the
+# interface's bound of 64 ring cycles. The others are placed against the ring cycle in which the
+# transfer with the event arrives, which a probe build of the bench found at edge 4 in the second
+# and fourth trials and at edge 9 in the third and fifth: the write of edge 3 and of edge 8 takes
+# effect in that cycle, the one of edge 7 a cycle before it and the one of edge 4 a cycle after it.
+CLEAR_TRIALS = [(0, 1), (3, 1), (8, 1), (4, 0), (7, 1), (70, 0)]
+
+# A missing reflected sample three pairs before a reflected sample 0 sets PAIR_ERROR just ahead of
+# the load. In the probe build its transfer left 16 cycles before the load, and the load event was
+# still waiting for the next transfer when the core reset two pairs after the sample 0 began.
+LOST_EVENT_MISSING_PAIRS = 3
+LOST_EVENT_PAIRS = 2
+
+RESET_LENGTH = 2
+RING_RESET_LENGTH = 2
+SETTLE_PAIRS = 600
+
+
+# revision B's committed cases
+
+def read_words(path):
+    with open(path) as handle:
+        return [int(line, 16) for line in handle if line.strip()]
+
+
+def revision_b_folder(cases_root, name):
+    if name.startswith("doppler_"):
+        return os.path.join(cases_root, "doppler", name)
+    return os.path.join(cases_root, name)
+
+
+def compare_with_b(folder, case, dumps, count=None):
+    """Revision B's committed case must be the start of this one: same setup and, up to its
+    length, the same stimulus and dumps."""
+    problems = []
+    words = np.array(read_words(os.path.join(folder, "expected.hex")), dtype=np.int64)
+    count = len(words) // cm.DUMP_WORDS if count is None else count
+    mine = np.concatenate([dump["words"] for dump in dumps[:count]]) & 0xFFFFFFFF if dumps else []
+    if len(words) != count * cm.DUMP_WORDS or not np.array_equal(words, mine):
+        problems.append("the first %d dumps differ from revision B's %s" % (count, folder))
+    stimulus = read_words(os.path.join(folder, "stimulus.hex"))
+    direct = case.direct & 0xFF
+    reflected = case.reflected & 0xFF
+    own = (direct[:, 0] << 24) | (direct[:, 1] << 16) | (reflected[:, 0] << 8) | reflected[:, 1]
+    if list(own[:len(stimulus)]) != stimulus:
+        problems.append("stimulus differs from revision B's %s" % folder)
+    setup = []
+    for address, value in case.setup:
+        setup += [address, value]
+    if read_words(os.path.join(folder, "setup.hex")) != setup + [0xFFFFFFFF]:
+        problems.append("setup differs from revision B's %s" % folder)
+    return problems
+
+
+# stimulus and ring traffic of the new sections
+
+def extend(case, pairs, seed, delay, width, frequency):
+    direct, reflected = dc.doppler_signal(seed, pairs, delay, gc.noise_level(width), frequency)
+    case.direct = np.concatenate([case.direct, direct])
+    case.reflected = np.concatenate([case.reflected, reflected])
+
+
+def clear_and_read(case, pair):
+    """DOPPLER_LOADED cleared, then read back as 0."""
+    case.ring_write(pair, b1.REG_STATUS, CLEAR)
+    case.event(pair + 150, dm.EVENT_RING_READ, b1.REG_STATUS)
+    case.status_reads.append(pair + 150)
+
+
+def read_status(case, pair):
+    case.event(pair, dm.EVENT_RING_READ, b1.REG_STATUS)
+    case.status_reads.append(pair)
+
+
+def last_load_plan(case):
+    pair, frequency, phase = case.loads[-1]
+    return dc.Planner(frequency, phase, pair)
+
+
+# cases
+
+def doppler_loads(width):
+    """Revision B's doppler_loads, then the load status after each kind of group, APPLYs in the
+    open window and STATUS writes against the arrival of the event."""
+    case = dc.doppler_loads(width)
+    case.b_dumps = len(case.expected_indices)
+    case.status_reads = []
+    case.window_reads = []
+    case.plans = {}
+    start = case.pairs
+    frames = 20
+    extend(case, frames * FRAME, 31, 45, width, SIGNAL_FREQUENCY)
+    assert 12 + len(CLEAR_TRIALS) <= 18
+    plan = last_load_plan(case)
+
+    def frame(number, offset=0):
+        return start + number * FRAME + offset
+
+    # a full group, a frequency-only group and a full group again, one frame each
+    clear_and_read(case, frame(0, 300))
+    phase = plan.full(frame(1), SIGNAL_FREQUENCY)
+    dc.doppler_write(case, frame(0, 600), frequency=SIGNAL_FREQUENCY, phase=phase, apply=dm.APPLY_DOPPLER)
+    case.loads.append((frame(1), SIGNAL_FREQUENCY, phase))
+    read_status(case, frame(1, 150))
+    clear_and_read(case, frame(1, 300))
+    frequency = SIGNAL_FREQUENCY + (1 << 22)
+    dc.doppler_write(case, frame(1, 600), frequency=frequency, apply=dm.APPLY_FREQUENCY)
+    plan.frequency_only(frame(2), frequency)
+    case.loads.append((frame(2), frequency, None))
+    read_status(case, frame(2, 150))
+    clear_and_read(case, frame(2, 300))
+    phase = plan.full(frame(3), SIGNAL_FREQUENCY)
+    dc.doppler_write(case, frame(2, 600), frequency=SIGNAL_FREQUENCY, phase=phase, apply=dm.APPLY_DOPPLER)
+    case.loads.append((frame(3), SIGNAL_FREQUENCY, phase))
+    read_status(case, frame(3, 150))
+
+    # APPLYs in the open window, each at the first frame of a period; at a frequency of whole
+    # turns a frame the phase of every later frame is the same, whichever frame loads it
+    case.window_frames = []
+    for trial, edge in enumerate(WINDOW_EDGES):
+        number = 4 + 2 * trial
+        clear_and_read(case, frame(number - 1, 300))
+        phase = plan.full(frame(number))
+        case.ring_write(frame(number - 1, 600), dm.REG_NCO_PHASE, phase)
+        case.event(frame(number), dm.EVENT_TIMED_APPLY, dm.APPLY_DOPPLER, edge & 0xFFFFFFFF)
+        case.event(frame(number, 150), dm.EVENT_WINDOW_READ, trial)
+        case.window_reads.append((frame(number, 150), frame(number), trial))
+        case.window_frames.append(frame(number))
+        case.loads.append((frame(number), SIGNAL_FREQUENCY, phase))
+        read_status(case, frame(number + 1, 150))
+
+    # STATUS writes of DOPPLER_LOADED timed against the reflected sample 0 that loads a group
+    for trial, (edge, expected) in enumerate(CLEAR_TRIALS):
+        number = 12 + trial
+        clear_and_read(case, frame(number - 1, 300))
+        phase = plan.full(frame(number))
+        dc.doppler_write(case, frame(number - 1, 600), phase=phase, apply=dm.APPLY_DOPPLER)
+        case.loads.append((frame(number), SIGNAL_FREQUENCY, phase))
+        case.event(frame(number), dm.EVENT_TIMED_STATUS, CLEAR, edge & 0xFFFFFFFF)
+        case.plans[frame(number)] = expected
+        read_status(case, frame(number, 150))
+
+    # an APPLY of the core group alone, with the same settings, loads no Doppler group
+    clear_and_read(case, frame(18, 300))
+    case.ring_write(frame(18, 600), cm.REG_APPLY, dm.APPLY_CORE)
+    read_status(case, frame(19, 150))
+    case.expected_indices += list(range(1, frames // 2 + 1))
+    return case
+
+
+def doppler_resets(width):
+    """Revision B's doppler_resets, then a core reset in mid-frame, one that meets a load event,
+    and a ring reset, each alone in mid-traffic with the load status read around it."""
+    case = dc.doppler_resets(width)
+    case.b_dumps = len(case.expected_indices)
+    case.status_reads = []
+    case.window_reads = []
+    case.window_frames = []
+    case.plans = {}
+    values = gc.normal_settings(width, -64)
+
+    # Revision B's last frame is partly filled when its stream ends, and framing runs on. The
+    # first core reset waits for revision B's last dump, and keeps 2,000 cycles from every pass
+    # and dump.
+    restart = case.loads[-1][0]
+    start = restart + ((case.pairs - restart) // FRAME + 1) * FRAME
+    first_reset = start + 2 * FRAME + 512
+    first_epoch = first_reset + SETTLE_PAIRS
+    second_reset = first_epoch + FRAME + LOST_EVENT_PAIRS
+    second_epoch = second_reset + SETTLE_PAIRS
+    ring_reset = second_epoch + FRAME + 420
+    regroup = second_epoch + 2 * FRAME + 550
+    third_epoch = second_epoch + 2 * FRAME + 1050
+    end = third_epoch + 2 * FRAME + 300
+    extend(case, end - case.pairs, 32, 70, width, SIGNAL_FREQUENCY)
+    plan = last_load_plan(case)
+
+    # a Doppler group loaded in mid-period, then a core reset in mid-frame with a read of STATUS
+    # in the first ring cycle after it, and the committed group loaded again after the epoch
+    phase = plan.full(start + FRAME, SIGNAL_FREQUENCY)
+    dc.doppler_write(case, start + 500, frequency=SIGNAL_FREQUENCY, phase=phase, apply=dm.APPLY_DOPPLER)
+    case.loads.append((start + FRAME, SIGNAL_FREQUENCY, phase))
+    read_status(case, start + FRAME + 150)
+    clear_and_read(case, start + FRAME + 250)
+    case.event(first_reset, cm.EVENT_CORE_RESET, RESET_LENGTH)
+    case.event(first_reset, dm.EVENT_RESET_READ, b1.REG_STATUS, 1)
+    case.reset_reads = [first_reset]
+    read_status(case, first_reset + 300)
+    case.event(first_epoch, cm.EVENT_EPOCH, 1)
+    plan = dc.Planner(SIGNAL_FREQUENCY, phase, first_epoch)
+    case.loads.append((first_epoch, SIGNAL_FREQUENCY, phase))
+    read_status(case, first_epoch + 150)
+
+    # a new group loaded by the next frame, and a core reset right after that sample 0, which
+    # takes the load event with it
+    clear_and_read(case, first_epoch + 250)
+    phase = plan.full(first_epoch + FRAME)
+    dc.doppler_write(case, first_epoch + 600, phase=phase, apply=dm.APPLY_DOPPLER)
+    case.event(first_epoch + FRAME - LOST_EVENT_MISSING_PAIRS, cm.EVENT_MISSING, 1)
+    case.loads.append((first_epoch + FRAME, SIGNAL_FREQUENCY, phase))
+    case.plans[first_epoch + FRAME] = 0
+    case.event(second_reset, cm.EVENT_CORE_RESET, RESET_LENGTH)
+    case.event(second_reset, dm.EVENT_RESET_READ, b1.REG_STATUS, 1)
+    case.reset_reads.append(second_reset)
+    read_status(case, second_reset + 300)
+    case.event(second_epoch, cm.EVENT_EPOCH, 1)
+    case.loads.append((second_epoch, SIGNAL_FREQUENCY, phase))
+    read_status(case, second_epoch + 150)
+
+    # a ring reset in the second frame of a period: STATUS reads 0 after it, and the zeros that
+    # it sends are loaded when the core runs again
+    case.event(ring_reset, cm.EVENT_RING_RESET, RING_RESET_LENGTH)
+    read_status(case, ring_reset + 40)
+    gc.ring_group(case, regroup, values)
+    read_status(case, regroup + 100)
+    case.event(third_epoch, cm.EVENT_EPOCH, 1)
+    case.loads.append((third_epoch, 0, 0))
+    read_status(case, third_epoch + 150)
+    stop_before_sample_zero(case, width)
+    case.expected_indices += [0, 1]
+    return case
+
+
+def stop_before_sample_zero(case, width):
+    """A stop with each reflected sample five cycles ahead of its direct one. The frame that the
+    stop completes closes with a direct sample, the next frame's reflected sample 0 comes a
+    cycle later, and a frequency-only group that waits with the stop must be loaded only when
+    the core runs again."""
+    start = case.pairs
+    status_mask = gc.STATUS_MASK | CLEAR
+    case.ring_write(start + 50, b1.REG_STATUS, cm.STICKY_BITS | CLEAR)
+
+    # the skew steps from 4 to -5 across a gap of 15 cycles; the section before ends 300 pairs
+    # into a frame, which takes PERIOD 4 when it is handed over
+    case.event(start + 100, cm.EVENT_SPACING, 15)
+    case.event(start + 101, cm.EVENT_SPACING, 6)
+    case.event(start + 100, cm.EVENT_SKEW, (-5) & 0xFFFFFFFF)
+    case.ring_write(start + 150, cm.REG_PERIOD, 4)
+    case.ring_write(start + 150, cm.REG_APPLY, dm.APPLY_CORE)
+
+    # run 0 and a frequency-only group in one APPLY in the period's second frame, then a clear
+    # of DOPPLER_LOADED
+    second = start - 300 + 2 * FRAME
+    case.ring_write(second + 420, dm.REG_NCO_FREQ, SIGNAL_FREQUENCY)
+    case.ring_write(second + 420, cm.REG_CONTROL, 0)
+    case.ring_write(second + 420, cm.REG_APPLY, dm.APPLY_CORE | dm.APPLY_FREQUENCY)
+    case.ring_write(second + 420, b1.REG_STATUS, CLEAR)
+    last = second + FRAME - 1
+    case.read_check(last + gc.after(2500), b1.REG_STATUS, status_mask, gc.CORE_READY)
+
+    # cleared again, so that a load made at the stop cannot pass for the one after the start; the
+    # first frame after the start loads the group
+    case.ring_write(last + gc.after(3300), b1.REG_STATUS, CLEAR)
+    restart = last + gc.after(5000)
+    gc.run_bit(case, restart, 1)
+    case.event(restart + 100, cm.EVENT_SKEW, 0)
+    epoch = restart + 600
+    case.event(epoch, cm.EVENT_EPOCH, 1)
+    case.loads.append((epoch, SIGNAL_FREQUENCY, None))
+    case.read_check(epoch + 150, b1.REG_STATUS, status_mask, gc.RUNNING | gc.CORE_READY | CLEAR)
+    extend(case, epoch + 300 - start, 33, 70, width, SIGNAL_FREQUENCY)
+
+
+def doppler_extremes(width):
+    case = dc.doppler_extremes(width)
+    case.b_dumps = len(case.expected_indices)
+    return case
+
+
+EXTENDED_BUILDERS = [doppler_loads, doppler_resets]
+
+
+# checks of the generated timeline
+
+def check_expectations(case, model, codes):
+    problems = []
+    for pair in case.status_reads:
+        span = codes[pair:pair + READ_PAIRS]
+        if np.any(span == b1.EXPECT_UNKNOWN) or np.any(span != span[0]):
+            problems.append("STATUS read at pair %d meets a change of DOPPLER_LOADED" % pair)
+    for pair in getattr(case, "reset_reads", []):
+        if codes[pair] == b1.EXPECT_UNKNOWN or codes[pair] != codes[pair + 20]:
+            problems.append("STATUS read after the core reset at pair %d meets a change" % pair)
+    return problems
+
+
+def check_windows(case, early, late):
+    """Each open-window trial changes exactly one dump, and its read falls after the earlier
+    frame's event has arrived and before the later frame's load."""
+    problems = []
+    differing = [number for number, (one, other) in enumerate(zip(early["dumps"], late["dumps"]))
+                 if not np.array_equal(one["words"], other["words"])]
+    if len(early["dumps"]) != len(late["dumps"]):
+        problems.append("the two outcomes give %d and %d dumps" % (len(early["dumps"]), len(late["dumps"])))
+    if early["model"].final_status != late["model"].final_status:
+        problems.append("the two outcomes end with different STATUS")
+    alternatives = []
+    for read_pair, load_pair, trial in case.window_reads:
+        frame_start = int(early["model"].pair_times[load_pair])
+        dump_start = frame_start + 2 * cm.FRAME_CYCLES + cm.FORWARD_CYCLES + cm.INVERSE_CYCLES
+        owners = [number for number in differing if abs(early["dumps"][number]["start"] - dump_start) < 1000]
+        if len(owners) != 1:
+            problems.append("open-window trial %d changes dumps %s" % (trial, owners))
+            continue
+        alternatives.append((trial, owners[0]))
+        read_time = int(early["model"].pair_times[read_pair])
+        if read_time < frame_start + b1.ARRIVAL_CYCLES + 4 * b1.MARGIN_CYCLES:
+            problems.append("open-window read %d comes before the event can have arrived" % trial)
+        if read_time + READ_PAIRS * case.spacing > frame_start + cm.FRAME_CYCLES - b1.MARGIN_CYCLES:
+            problems.append("open-window read %d comes after the next frame's load" % trial)
+    if sorted(number for _, number in alternatives) != differing:
+        problems.append("dumps %s differ between the outcomes, trials own %s" % (differing, alternatives))
+    loads_early = [time for time, _ in early["model"].loads]
+    loads_late = [time for time, _ in late["model"].loads]
+    moved = [(one, other) for one, other in zip(loads_early, loads_late) if one != other]
+    if len(moved) != len(case.window_reads) or len(loads_early) != len(loads_late):
+        problems.append("the outcomes move loads %s" % moved)
+    for one, other in moved:
+        if other - one != cm.FRAME_CYCLES:
+            problems.append("a late load at %d is not one frame after %d" % (other, one))
+    return problems, alternatives
+
+
+def run_outcomes(case, width):
+    outcomes = ["early", "late"] if case.window_reads else [None]
+    results = {}
+    for outcome in outcomes:
+        model, dumps = b1.run_case(case, width, outcome, case.plans)
+        results[outcome] = {"model": model, "dumps": dumps}
+    return results
+
+
+# files
+
+def expectation_events(codes):
+    events = []
+    previous = None
+    for pair, code in enumerate(codes):
+        if code != previous:
+            events.append((pair, dm.EVENT_LOADED_EXPECTED, int(code), 0))
+            previous = code
+    return events
+
+
+def params_words(case, model, dumps, data_from_b, alternatives):
+    """The base format's eight words, then whether the other files are revision B's (word 8) and
+    the number of alternative dumps (word 9)."""
+    period = dict(case.setup).get(cm.REG_PERIOD, 2)
+    dump_periods = dict(case.setup).get(cm.REG_DUMP_PERIODS, 1)
+    return [case.pairs, case.spacing, case.skew, case.epoch_offset, len(dumps), period, dump_periods,
+            model.final_status, data_from_b, alternatives]
+
+
+def write_full_case(folder, case, model, dumps, late_dumps, alternatives):
+    os.makedirs(folder, exist_ok=True)
+    setup = []
+    for address, value in case.setup:
+        setup += [address, value]
+    gc.write_words(os.path.join(folder, "setup.hex"), setup + [0xFFFFFFFF])
+    direct = case.direct & 0xFF
+    reflected = case.reflected & 0xFF
+    stimulus = (direct[:, 0] << 24) | (direct[:, 1] << 16) | (reflected[:, 0] << 8) | reflected[:, 1]
+    gc.write_words(os.path.join(folder, "stimulus.hex"), stimulus)
+    gc.write_words(os.path.join(folder, "params.hex"),
+                   params_words(case, model, dumps, 0, len(alternatives)))
+    events = []
+    ordered = sorted(case.events + expectation_events(model.loaded_codes), key=lambda event: event[0])
+    for pair, kind, first, second in ordered:
+        events += [pair, kind, first & 0xFFFFFFFF, second & 0xFFFFFFFF]
+    gc.write_words(os.path.join(folder, "events.hex"), events + [0xFFFFFFFF])
+    expected = np.concatenate([dump["words"] for dump in dumps]) if dumps else []
+    gc.write_words(os.path.join(folder, "expected.hex"), expected)
+    if alternatives:
+        words = []
+        for trial, number in alternatives:
+            words += [trial, number] + list(late_dumps[number]["words"])
+        gc.write_words(os.path.join(folder, "alternative.hex"), words + [0xFFFFFFFF])
+
+
+def main():
+    if len(sys.argv) != 2:
+        print("usage: doppler_b1_cases.py FOLDER")
+        return 2
+    cases = sys.argv[1]
+    cases_root = os.path.dirname(os.path.abspath(cases))
+    width = cm.read_fft_width()
+    if os.path.isdir(cases):
+        for name in os.listdir(cases):
+            path = os.path.join(cases, name)
+            if os.path.isfile(os.path.join(path, "params.hex")):
+                shutil.rmtree(path)
+    os.makedirs(cases, exist_ok=True)
+    with open(os.path.join(cases, "README.rst"), "w") as handle:
+        handle.write("Revision B1's cases, the folders that hold params.hex, are generated by\n"
+                     "model/doppler_b1_cases.py of the patched model and are not edited by hand.\n"
+                     "A folder with params.hex alone takes its other files from revision B's case\n"
+                     "of the same name.\n")
+    failed = False
+
+    # revision B's runs whose timeline stays as it is: only the expected STATUS changes
+    for builder in gc.CASE_BUILDERS + [doppler_extremes]:
+        case = builder(width)
+        model, dumps = b1.run_case(case, width)
+        problems = compare_with_b(revision_b_folder(cases_root, case.name), case, dumps)
+        folder = os.path.join(cases, case.name)
+        os.makedirs(folder, exist_ok=True)
+        gc.write_words(os.path.join(folder, "params.hex"), params_words(case, model, dumps, 1, 0))
+        print("%-17s status %04X (revision B's stimulus and dumps)" % (case.name, model.final_status))
+        for problem in problems:
+            print("  FAIL " + problem)
+            failed = True
+
+    # revision B's Doppler runs with the sections of revision B1 after them
+    for builder in EXTENDED_BUILDERS:
+        case = builder(width)
+        results = run_outcomes(case, width)
+        first = results["early"] if "early" in results else results[None]
+        model, dumps = first["model"], first["dumps"]
+        problems = dc.check_case(case, model, dumps)
+        problems += compare_with_b(revision_b_folder(cases_root, case.name), case, dumps, case.b_dumps)
+        problems += check_expectations(case, model, model.loaded_codes)
+        problems += gc.read_problems(case, model)
+        case.fill_checks(model.register_reads)
+        alternatives = []
+        late_dumps = None
+        if "late" in results:
+            late = results["late"]
+            problems += check_expectations(case, late["model"], late["model"].loaded_codes)
+            window_problems, alternatives = check_windows(case, first, late)
+            problems += window_problems
+            late_dumps = late["dumps"]
+            merged = np.where(model.loaded_codes == late["model"].loaded_codes, model.loaded_codes,
+                              b1.EXPECT_UNKNOWN)
+            model.loaded_codes = merged
+        write_full_case(os.path.join(cases, case.name), case, model, dumps, late_dumps, alternatives)
+        print("%-17s %6d pairs %7d cycles %2d dumps %2d loads status %04X, %d open-window trials"
+              % (case.name, case.pairs, int(model.pair_times[-1]), len(dumps), len(model.loads),
+                 model.final_status, len(alternatives)))
+        for problem in problems:
+            print("  FAIL " + problem)
+            failed = True
+    print("FFT_WIDTH %d" % width)
+    return 1 if failed else 0
+
+
+if __name__ == "__main__":
+    sys.exit(main())
diff -ruN a/model/doppler_b1_model.py b/model/doppler_b1_model.py
--- a/model/doppler_b1_model.py
+++ b/model/doppler_b1_model.py
@@ -0,0 +1,164 @@
+"""Revision B1: the DOPPLER_LOADED status bit on the timeline of revision B's model."""
+
+import numpy as np
+
+import correlator_model as cm
+import doppler_model as dm
+
+IDENTITY = 0x44574303
+REG_IDENTITY = 0x00
+REG_STATUS = 0x0D
+DOPPLER_LOADED = 6
+LOADED_MASK = 1 << DOPPLER_LOADED
+
+# A load event reaches STATUS within 64 ring cycles of the reflected sample 0 that made it.
+ARRIVAL_CYCLES = 64 * cm.RING_CLOCK_RATIO
+
+# The bench's clock edges and ring queue stand a few cycles off the model's nominal times, so
+# every span in which the bit may change is widened by MARGIN_CYCLES on both sides, and a ring
+# write may wait behind the bench's own reads for up to WRITE_SLACK_CYCLES.
+MARGIN_CYCLES = 64
+WRITE_SLACK_CYCLES = 400
+
+# expectation codes of event kind 20
+EXPECT_CLEAR = 0
+EXPECT_SET = 1
+EXPECT_UNKNOWN = 2
+
+
+class LoadStatusCorrelator(dm.DopplerCorrelator):
+    """Revision B's timeline, with the STATUS writes and resets that act on DOPPLER_LOADED."""
+
+    def __init__(self, width, window_outcome=None):
+        super().__init__(width)
+        self.window_outcome = window_outcome
+
+    def run(self, case):
+        self.status_clears = []
+        self.timed_clears = []
+        return super().run(case)
+
+    def on_ring_write(self, time, payload):
+        address, value, event_time = payload
+        dropped = len(self.dropped_writes)
+        super().on_ring_write(time, payload)
+        if address == REG_STATUS and len(self.dropped_writes) == dropped and value & LOADED_MASK:
+            self.status_clears.append((event_time, time))
+
+    def on_timed_status(self, time, payload):
+        value, sample_time = payload
+        if value != LOADED_MASK:
+            raise ValueError("%s: timed STATUS write %08X" % (self.case.name, value))
+        self.timed_clears.append((time, sample_time))
+
+
+class Operation:
+    """A change of DOPPLER_LOADED and the span of time in which it can take effect."""
+
+    def __init__(self, first, last, effect, load=None):
+        self.first = first
+        self.last = last
+        self.effect = effect
+        self.load = load
+
+
+def operations(model):
+    ops = []
+    for time, _ in model.loads:
+        ops.append(Operation(time - MARGIN_CYCLES, time + ARRIVAL_CYCLES + MARGIN_CYCLES, 1, time))
+    for event_time, write_time in model.status_clears:
+        ops.append(Operation(event_time - MARGIN_CYCLES, write_time + WRITE_SLACK_CYCLES, 0))
+    for byte_five, _ in model.timed_clears:
+        ops.append(Operation(byte_five - 2 * cm.RING_CLOCK_RATIO, byte_five + 2 * cm.RING_CLOCK_RATIO, 0))
+    for kind, start, end in model.reset_times:
+        if kind == "ring":
+            ops.append(Operation(start - MARGIN_CYCLES, end + MARGIN_CYCLES, 0))
+    return sorted(ops, key=lambda op: op.first)
+
+
+def load_pair(model, time):
+    """The pair whose reflected sample, at a skew of 0 to 5 cycles, made a load at time."""
+    return int(np.searchsorted(model.pair_times, time, side="right")) - 1
+
+
+def loaded_groups(model, plans):
+    """Groups of operations whose spans overlap, each with the bit before and after it.
+
+    A group that holds both a load and a clear, or a load that meets a core reset, has no
+    outcome of its own: plans gives it, by the pair whose reflected sample 0 made the load."""
+    core_resets = [start for kind, start, _ in model.reset_times if kind == "core"]
+    groups = []
+    for op in operations(model):
+        if groups and op.first <= groups[-1]["last"]:
+            groups[-1]["ops"].append(op)
+            groups[-1]["last"] = max(groups[-1]["last"], op.last)
+        else:
+            groups.append({"first": op.first, "last": op.last, "ops": [op]})
+    value = 0
+    for group in groups:
+        loads = [op.load for op in group["ops"] if op.load is not None]
+        planned = [plans[load_pair(model, load)] for load in loads if load_pair(model, load) in plans]
+        effects = {op.effect for op in group["ops"]}
+        met = [load for load in loads for reset in core_resets if load <= reset <= load + ARRIVAL_CYCLES]
+        if len(set(planned)) > 1:
+            raise ValueError("group at %d has conflicting plans %s" % (group["first"], planned))
+        if planned:
+            after = planned[0]
+        elif len(effects) > 1 or met:
+            raise ValueError("DOPPLER_LOADED has no single outcome from %d to %d (loads %s)"
+                             % (group["first"], group["last"], loads))
+        else:
+            after = effects.pop()
+        group["before"] = value
+        group["after"] = after
+        value = after
+    return groups, value
+
+
+def expectation(model, groups, pairs):
+    """The bench's expectation code for each pair, over the cycles from its direct sample to the
+    next pair's."""
+    times = np.append(model.pair_times[:pairs], 10 ** 12)
+    codes = np.zeros(pairs, dtype=np.int64)
+    value = 0
+    index = 0
+    for pair in range(pairs):
+        start, end = times[pair], times[pair + 1]
+        while index < len(groups) and groups[index]["last"] < start:
+            value = groups[index]["after"]
+            index += 1
+        code = value
+        for group in groups[index:]:
+            if group["first"] >= end:
+                break
+            if group["before"] != group["after"]:
+                code = EXPECT_UNKNOWN
+        codes[pair] = code
+    return codes
+
+
+def run_case(case, width, window_outcome=None, plans=None):
+    model = LoadStatusCorrelator(width, window_outcome)
+    dumps = model.run(case)
+    groups, final = loaded_groups(model, plans or {})
+    model.loaded_groups = groups
+    model.loaded_final = final
+    model.loaded_codes = expectation(model, groups, case.pairs)
+    model.final_status = (model.status & 0xFFFF & ~LOADED_MASK) | (final << DOPPLER_LOADED)
+    loaded_reads(model)
+    return model, dumps
+
+
+def loaded_reads(model):
+    """DOPPLER_LOADED in the register reads of STATUS whose mask holds it, from the expectation of
+    the pair in which the read's command byte arrives."""
+    for read in model.register_reads.values():
+        if read["address"] != REG_STATUS or not read["mask"] & LOADED_MASK or read["value"] is None:
+            continue
+        pair = max(0, int(np.searchsorted(model.pair_times, read["time"], side="right")) - 1)
+        code = int(model.loaded_codes[pair])
+        if code == EXPECT_UNKNOWN:
+            read["value"] = None
+            model.margins.append(("DOPPLER_LOADED read at pair %d" % read["pair"], -1))
+        else:
+            read["value"] = (read["value"] & ~LOADED_MASK) | (code << DOPPLER_LOADED)
diff -ruN a/model/doppler_model.py b/model/doppler_model.py
--- a/model/doppler_model.py
+++ b/model/doppler_model.py
@@ -27,6 +27,12 @@
 EVENT_RING_READ = 18
 EVENT_RESET_APPLY = 19
 
+# event kinds of revision B1's cases
+EVENT_LOADED_EXPECTED = 20
+EVENT_WINDOW_READ = 21
+EVENT_TIMED_STATUS = 22
+EVENT_RESET_READ = 23
+
 # a group reaches the core within 16 ring cycles of its APPLY byte 5
 DELIVERY_CYCLES = 16 * cm.RING_CLOCK_RATIO
 
@@ -119,7 +125,12 @@
     """The base timeline with the NCO on the reflected fill path and the Doppler registers."""
 
     # event kinds that queue ring traffic
-    ring_kinds = (cm.EVENT_RING_WRITE, cm.EVENT_CHECK_READ, EVENT_TIMED_APPLY, EVENT_RING_READ, EVENT_RESET_APPLY)
+    ring_kinds = (cm.EVENT_RING_WRITE, cm.EVENT_CHECK_READ, EVENT_TIMED_APPLY, EVENT_RING_READ, EVENT_RESET_APPLY,
+                  EVENT_WINDOW_READ, EVENT_TIMED_STATUS, EVENT_RESET_READ)
+
+    # Outcome of an APPLY timed inside the open window before a reflected sample 0: None refuses
+    # it, "early" loads it at that sample and "late" at the next frame's.
+    window_outcome = None
 
     def run(self, case):
         self.doppler_shadow = {"frequency": None, "phase": None}
@@ -129,6 +140,8 @@
         self.sample_zero_writes = []
         self.arrivals = []
         self.rotation_range = (0, 0)
+        self.window_applies = []
+        self.reset_reads = []
         return super().run(case)
 
     def committed_group(self):
@@ -223,6 +236,23 @@
                                          % (case.name, pair))
                     ring_free = write_time
                     push(write_time, 1, "ring_write", (cm.REG_APPLY, first, time))
+                elif kind == EVENT_WINDOW_READ:
+                    occupy_ring(time, cm.RING_WRITE_CYCLES)
+                elif kind == EVENT_TIMED_STATUS:
+                    offset = second - (1 << 32) if second & 0x80000000 else second
+                    self.timed_status(push, time + skew, first, offset, ring_free)
+                elif kind == EVENT_RESET_READ:
+                    # command byte at ring edge `second` from the rise of the pair's core reset
+                    lengths = [length for other, length, _, _ in pair_events if other == cm.EVENT_CORE_RESET]
+                    if len(lengths) != 1:
+                        raise ValueError("%s: read at pair %d names no single core reset" % (case.name, pair))
+                    edge = second - (1 << 32) if second & 0x80000000 else second
+                    command_time = time + lengths[0] + edge * cm.RING_CLOCK_RATIO
+                    if command_time - 2 * cm.RING_CLOCK_RATIO < ring_free:
+                        raise ValueError("%s: read after the core reset at pair %d finds the ring busy"
+                                         % (case.name, pair))
+                    ring_free = command_time + 5 * cm.RING_CLOCK_RATIO
+                    self.reset_reads.append((command_time, first))
             if 0 not in missing:
                 push(time, 4, "sample", (0, pair))
             if 1 not in missing:
@@ -231,13 +261,17 @@
         return queue, push
 
     def timed_apply(self, push, sample_time, value, offset, ring_free):
-        if -DELIVERY_CYCLES // cm.RING_CLOCK_RATIO < offset <= 0:
+        inside = -DELIVERY_CYCLES // cm.RING_CLOCK_RATIO < offset <= 0
+        if inside and self.window_outcome is None:
             raise ValueError("%s: APPLY %d ring cycles from a reflected sample leaves the frame open"
                              % (self.case.name, offset))
         byte_five = sample_time + offset * cm.RING_CLOCK_RATIO
         if byte_five - cm.RING_WRITE_CYCLES < ring_free:
             raise ValueError("%s: timed APPLY at %d finds the ring busy" % (self.case.name, sample_time))
         arrival = sample_time - 1 if offset < 0 else byte_five + DELIVERY_CYCLES
+        if inside:
+            arrival = sample_time - 1 if self.window_outcome == "early" else sample_time + 1
+            self.window_applies.append(sample_time)
         self.timed_spans.append((byte_five - cm.RING_WRITE_CYCLES, byte_five + cm.RING_CLOCK_RATIO))
         push(byte_five, 1, "timed_write", (value, arrival))
 
@@ -276,6 +310,16 @@
         window = (time - 8, time + DELIVERY_CYCLES + 8) if bounded else None
         self.push(arrival, 1, "group", ("apply", dict(self.committed), group, window))
 
+    def timed_status(self, push, sample_time, value, offset, ring_free):
+        byte_five = sample_time + offset * cm.RING_CLOCK_RATIO
+        if byte_five - cm.RING_WRITE_CYCLES < ring_free:
+            raise ValueError("%s: timed STATUS write at %d finds the ring busy" % (self.case.name, sample_time))
+        self.timed_spans.append((byte_five - cm.RING_WRITE_CYCLES, byte_five + cm.RING_CLOCK_RATIO))
+        push(byte_five, 1, "timed_status", (value, sample_time))
+
+    def on_timed_status(self, time, payload):
+        pass
+
     def on_timed_write(self, time, payload):
         value, arrival = payload
         self.apply(value, time, arrival, False)
diff -ruN a/model/test_doppler_b1_model.py b/model/test_doppler_b1_model.py
--- a/model/test_doppler_b1_model.py
+++ b/model/test_doppler_b1_model.py
@@ -0,0 +1,193 @@
+#!/usr/bin/env python3
+"""Self-checks of revision B1's load-status model; runs under pytest or on its own."""
+
+import os
+import sys
+import traceback
+
+import numpy as np
+
+sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
+
+import correlator_model as cm  # noqa: E402
+import doppler_b1_model as b1  # noqa: E402
+import doppler_model as dm  # noqa: E402
+
+WIDTH = 12
+
+
+def zero_case(frames, skew=2):
+    pairs = frames * cm.POINTS
+    case = cm.Case("timeline", np.zeros((pairs, 2), dtype=np.int64), np.zeros((pairs, 2), dtype=np.int64),
+                   skew=skew, epoch_offset=1)
+    for address, value in ((cm.REG_CONTROL, 1), (cm.REG_PERIOD, 2), (dm.REG_NCO_FREQ, 1 << 22),
+                           (dm.REG_NCO_PHASE, 0), (cm.REG_APPLY, 3)):
+        case.write(address, value)
+    return case
+
+
+def code_at(model, pair):
+    return int(model.loaded_codes[pair])
+
+
+def test_identity_and_bit():
+    assert b1.IDENTITY == 0x44574303
+    assert b1.LOADED_MASK == 0x40 and b1.REG_STATUS == 0x0D
+
+
+def test_first_frame_sets_the_bit():
+    model, _ = b1.run_case(zero_case(2), WIDTH)
+    assert code_at(model, 0) == b1.EXPECT_UNKNOWN
+    assert code_at(model, 100) == 1
+    assert model.loaded_final == 1 and model.final_status == 0x40
+
+
+def test_clear_after_the_event():
+    case = zero_case(3)
+    case.ring_write(500, b1.REG_STATUS, b1.LOADED_MASK)
+    model, _ = b1.run_case(case, WIDTH)
+    assert code_at(model, 400) == 1
+    assert code_at(model, 500) == b1.EXPECT_UNKNOWN
+    assert code_at(model, 700) == 0
+    assert code_at(model, 1200) == 0 and model.loaded_final == 0
+
+
+def test_every_kind_of_group_sets_the_bit():
+    case = zero_case(4)
+    case.ring_write(300, b1.REG_STATUS, b1.LOADED_MASK)
+    case.ring_write(500, dm.REG_NCO_FREQ, 3 << 22)
+    case.ring_write(500, cm.REG_APPLY, dm.APPLY_FREQUENCY)
+    case.ring_write(1300, b1.REG_STATUS, b1.LOADED_MASK)
+    case.ring_write(1500, dm.REG_NCO_PHASE, 9 << 22)
+    case.ring_write(1500, cm.REG_APPLY, dm.APPLY_DOPPLER)
+    model, _ = b1.run_case(case, WIDTH)
+    assert [code_at(model, pair) for pair in (450, 1150, 1450, 2150)] == [0, 1, 0, 1]
+
+
+def test_no_group_leaves_the_bit_clear():
+    case = zero_case(3)
+    case.ring_write(300, b1.REG_STATUS, b1.LOADED_MASK)
+    model, _ = b1.run_case(case, WIDTH)
+    assert code_at(model, 500) == 0 and code_at(model, 2500) == 0 and model.loaded_final == 0
+
+
+def test_ring_reset_clears_and_its_zeros_set():
+    case = zero_case(5)
+    case.event(1500, cm.EVENT_RING_RESET, 10)
+    for address, value in ((cm.REG_CONTROL, 1), (cm.REG_PERIOD, 2), (cm.REG_APPLY, 1)):
+        case.ring_write(2600, address, value)
+    case.event(3000, cm.EVENT_EPOCH, 1)
+    model, _ = b1.run_case(case, WIDTH)
+    assert code_at(model, 1400) == 1 and code_at(model, 1600) == 0 and code_at(model, 2900) == 0
+    assert code_at(model, 3100) == 1
+
+
+def test_core_reset_then_committed_group():
+    case = zero_case(4)
+    case.ring_write(300, b1.REG_STATUS, b1.LOADED_MASK)
+    case.event(600, cm.EVENT_CORE_RESET, 2)
+    case.event(1300, cm.EVENT_EPOCH, 1)
+    model, _ = b1.run_case(case, WIDTH)
+    assert code_at(model, 700) == 0 and code_at(model, 1250) == 0 and code_at(model, 1400) == 1
+
+
+def test_core_reset_on_a_load_needs_a_plan():
+    case = zero_case(4)
+    case.ring_write(300, b1.REG_STATUS, b1.LOADED_MASK)
+    case.ring_write(500, dm.REG_NCO_PHASE, 9 << 22)
+    case.ring_write(500, cm.REG_APPLY, dm.APPLY_DOPPLER)
+    case.event(1026, cm.EVENT_CORE_RESET, 2)
+    case.event(1700, cm.EVENT_EPOCH, 1)
+    try:
+        b1.run_case(case, WIDTH)
+    except ValueError:
+        pass
+    else:
+        raise AssertionError("a load that meets a core reset was given an outcome")
+    model, _ = b1.run_case(case, WIDTH, plans={1024: 0})
+    assert code_at(model, 1030) == 0 and code_at(model, 1600) == 0 and code_at(model, 1800) == 1
+
+
+def test_clear_against_the_event_follows_the_plan():
+    case = zero_case(3)
+    case.ring_write(300, b1.REG_STATUS, b1.LOADED_MASK)
+    case.ring_write(500, dm.REG_NCO_PHASE, 9 << 22)
+    case.ring_write(500, cm.REG_APPLY, dm.APPLY_DOPPLER)
+    case.event(1024, dm.EVENT_TIMED_STATUS, b1.LOADED_MASK, 3)
+    try:
+        b1.run_case(case, WIDTH)
+    except ValueError:
+        pass
+    else:
+        raise AssertionError("a clear that meets a load event was given an outcome")
+    for planned in (0, 1):
+        model, _ = b1.run_case(case, WIDTH, plans={1024: planned})
+        assert code_at(model, 1030) == b1.EXPECT_UNKNOWN or planned == 0
+        assert code_at(model, 1200) == planned
+
+
+def test_open_window_outcomes():
+    case = zero_case(4)
+    case.ring_write(500, dm.REG_NCO_PHASE, 300 << 22)
+    case.event(1024, dm.EVENT_TIMED_APPLY, dm.APPLY_DOPPLER, (-5) & 0xFFFFFFFF)
+    try:
+        b1.run_case(case, WIDTH)
+    except ValueError:
+        pass
+    else:
+        raise AssertionError("an APPLY in the open window was given a frame")
+    early, _ = b1.run_case(case, WIDTH, "early")
+    late, _ = b1.run_case(case, WIDTH, "late")
+    times_early = [time for time, _ in early.loads]
+    times_late = [time for time, _ in late.loads]
+    assert times_late[1] - times_early[1] == cm.FRAME_CYCLES
+    assert code_at(early, 1200) == 1 and code_at(late, 1200) == 1
+
+
+def test_stop_before_sample_zero_loads_after_the_start():
+    case = zero_case(5, skew=-5)
+    case.epoch_offset = 5
+    case.ring_write(cm.POINTS + 420, dm.REG_NCO_FREQ, 3 << 22)
+    case.ring_write(cm.POINTS + 420, cm.REG_CONTROL, 0)
+    case.ring_write(cm.POINTS + 420, cm.REG_APPLY, dm.APPLY_CORE | dm.APPLY_FREQUENCY)
+    case.ring_write(cm.POINTS + 421, b1.REG_STATUS, b1.LOADED_MASK)
+    case.read_check(2 * cm.POINTS + 420, b1.REG_STATUS, b1.LOADED_MASK)
+    case.ring_write(2 * cm.POINTS + 834, cm.REG_CONTROL, 1)
+    case.ring_write(2 * cm.POINTS + 834, cm.REG_APPLY, dm.APPLY_CORE)
+    case.event(2 * cm.POINTS + 1434, cm.EVENT_EPOCH, 5)
+    case.read_check(2 * cm.POINTS + 1600, b1.REG_STATUS, b1.LOADED_MASK)
+    model, _ = b1.run_case(case, WIDTH)
+    stopped, started = (model.register_reads[check["event"]]["value"] for check in case.checks)
+    assert stopped == 0 and started == b1.LOADED_MASK
+
+
+def test_cases_lay_out():
+    import doppler_b1_cases
+    for builder in doppler_b1_cases.EXTENDED_BUILDERS:
+        case = builder(WIDTH)
+        results = doppler_b1_cases.run_outcomes(case, WIDTH)
+        first = results["early"] if "early" in results else results[None]
+        assert doppler_b1_cases.check_expectations(case, first["model"], first["model"].loaded_codes) == []
+        if "late" in results:
+            problems, alternatives = doppler_b1_cases.check_windows(case, first, results["late"])
+            assert problems == [] and len(alternatives) == len(doppler_b1_cases.WINDOW_EDGES)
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
