#!/usr/bin/env python3
"""Write the testbench cases in tests/cases/ from the reference model."""

import math
import os
import shutil
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import correlator_model as cm  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
FRAME = cm.POINTS
MIN_MARGIN = 2000

# an inverse output inside the last 128 codes below the 16-bit limit
LIMIT_PEAK = 32708
LIMIT_LOW = 32640

# a stop lands 384 cycles after the swap of the period before it, which the
# specification bounds by its 6,000-cycle forward transform
STOP_MARGIN = 300

# STATUS bits that every revision shares in the base runs (bit 6 is revision B1's)
STATUS_MASK = 0x0003FF3F
RUNNING = 1 << cm.RUNNING
CORE_READY = 1 << cm.CORE_READY

# The status counter check reads COUNTS and FRAMES 1,024 cycles after each dump's header, and
# judges a read only where no count changes within 100 cycles of its 256-cycle window.
COUNTS_READ_CYCLES = 1024
COUNTS_TOLERANCE = 100


# stimulus

def quantize(values):
    return np.clip(np.floor(values + 0.5), -128, 127).astype(np.int64)


def to_pairs(values):
    return np.stack([quantize(values.real), quantize(values.imag)], axis=1)


def delayed_signal(seed, pairs, delay, sigma, tone=None, tone_pairs=None):
    """Direct noise and the reflected copy delayed by delay samples, each with own noise."""
    rng = np.random.default_rng(seed)
    common = 0.8 * sigma
    own = 0.6 * sigma
    signal = (rng.normal(0, common, pairs + delay) + 1j * rng.normal(0, common, pairs + delay))
    direct = signal[delay:] + own * (rng.normal(size=pairs) + 1j * rng.normal(size=pairs))
    reflected = signal[:pairs] + own * (rng.normal(size=pairs) + 1j * rng.normal(size=pairs))
    if tone is not None:
        amplitude, bin_index = tone
        n = np.arange(pairs + delay)
        wave = amplitude * np.exp(1j * (2 * np.pi * bin_index * n / FRAME + np.pi / 4))
        limit = pairs if tone_pairs is None else tone_pairs
        mask = np.arange(pairs) < limit
        direct = direct + wave[delay:] * mask
        reflected = reflected + wave[:pairs] * mask
    return to_pairs(direct), to_pairs(reflected)


def noise_level(width):
    return max(4.0, 20.0 * 2.0 ** (width - 14))


def inverse_shift(sigma, halvings, period, prod_shift):
    """Cut shift that leaves the largest accumulated bin near half of 16-bit range."""
    bin_rms = 32.0 * sigma / 2 ** halvings
    largest = 7.0 * period * 2.0 * bin_rms ** 2 / 2 ** prod_shift
    return int(min(31, max(0, round(math.log2(largest / 16384.0)))))


def expected_lag(delay, steer_delta):
    signed = steer_delta - 0x10000 if steer_delta & 0x8000 else steer_delta
    return int(math.floor(delay + signed / 64.0 + 0.5)) % FRAME


def signed16(value):
    return value & 0xFFFF


def settings(case, values):
    order = [cm.REG_PERIOD, cm.REG_DUMP_PERIODS, cm.REG_FWD_SCALE, cm.REG_STEER_DELTA,
             cm.REG_PROD_SHIFT, cm.REG_INV_SHIFT, cm.REG_INV_SCALE, cm.REG_PWR_SHIFT,
             cm.REG_CONTROL]
    return [(address, values[address]) for address in order if address in values]


def normal_settings(width, steer_delta, period=2, dump_periods=1, fwd_scale=0, prod_shift=0,
                    pwr_shift=0, run=1):
    halvings = bin(fwd_scale).count("1")
    return {
        cm.REG_PERIOD: period,
        cm.REG_DUMP_PERIODS: dump_periods,
        cm.REG_FWD_SCALE: fwd_scale,
        cm.REG_STEER_DELTA: signed16(steer_delta),
        cm.REG_PROD_SHIFT: prod_shift,
        cm.REG_INV_SHIFT: inverse_shift(noise_level(width), halvings, period, prod_shift),
        cm.REG_INV_SCALE: 0x3FF,
        cm.REG_PWR_SHIFT: pwr_shift,
        cm.REG_CONTROL: run,
    }


def setup_case(case, values):
    for address, value in settings(case, values):
        case.write(address, value)
    case.write(cm.REG_APPLY, 1)


def ring_group(case, pair, values):
    for address, value in settings(case, values):
        case.ring_write(pair, address, value)
    case.ring_write(pair, cm.REG_APPLY, 1)


def run_bit(case, pair, run):
    case.ring_write(pair, cm.REG_CONTROL, run)
    case.ring_write(pair, cm.REG_APPLY, 1)


def extend(case, direct, reflected):
    case.direct = np.concatenate([case.direct, direct])
    case.reflected = np.concatenate([case.reflected, reflected])


def after(cycles):
    """Pairs at six-cycle spacing that cover at least this many cycles."""
    return -(-cycles // 6)


def fast_epoch(case, pair, spacing):
    """An epoch in the cycle of the pair's direct sample, which comes spacing cycles after the one
    before it."""
    case.event(pair, cm.EVENT_SPACING, spacing)
    case.event(pair + 1, cm.EVENT_SPACING, 6)
    case.event(pair, cm.EVENT_EPOCH, 0)


# cases

def workload(width):
    delay, steer = 37, 277
    direct, reflected = delayed_signal(11, 8 * FRAME, delay, noise_level(width))
    case = cm.Case("workload", direct, reflected, skew=2, epoch_offset=3)
    setup_case(case, normal_settings(width, steer, fwd_scale=0x201, pwr_shift=2))
    case.peaks = {index: expected_lag(delay, steer) for index in range(4)}
    return case


def epoch_phases(width):
    delay, steer = 100, -128
    phases = [(5, 0), (4, 1), (3, 2), (2, 3), (1, 4), (0, 5), (5, -5)]
    partial = 300
    length = len(phases) * (2 * FRAME + partial) - partial
    direct, reflected = delayed_signal(12, length, delay, noise_level(width))
    case = cm.Case("epoch_phases", direct, reflected, skew=phases[0][1], epoch_offset=phases[0][0])
    setup_case(case, normal_settings(width, steer))
    for number, (offset, skew) in enumerate(phases[1:], start=1):
        pair = number * (2 * FRAME + partial)
        if skew < 0:
            case.event(pair, cm.EVENT_SPACING, 46)
            case.event(pair + 1, cm.EVENT_SPACING, 6)
        case.event(pair, cm.EVENT_SKEW, skew & 0xFFFFFFFF)
        case.event(pair, cm.EVENT_EPOCH, offset)
    dumps = len(phases) + epoch_stops(case, width, delay)
    case.peaks = {index: expected_lag(delay, steer) for index in range(dumps)}
    case.expected_indices = list(range(dumps))
    return case


def epoch_stops(case, width, delay):
    """A stop that waits for an epoch with samples in the epoch's cycle, a start whose epoch
    comes one cycle after a sample that arrived while the core waited, an epoch at a frame
    boundary three cycles after the last samples and one that cuts a frame five cycles after
    them, then a stop at a bad frame and a start. PERF shows that neither stop is spanned by a
    frame interval. Returns the number of dumps it adds."""
    start = case.pairs
    sticky = cm.STICKY_BITS

    # frames accumulated and dump intervals ended before the section
    frames = 14
    intervals = 7

    # a frame, then 600 pairs of the next, the stop 350 pairs in and 3,000 cycles without
    # samples before the epoch
    case.ring_write(start + 100, cm.REG_STATUS, sticky)
    partial = start + FRAME
    run_bit(case, partial + 350, 0)
    stop = partial + 600
    case.event(stop, cm.EVENT_SPACING, 3006)
    case.event(stop + 1, cm.EVENT_SPACING, 6)
    case.event(stop, cm.EVENT_SKEW, 0)
    case.event(stop, cm.EVENT_EPOCH, 0)
    case.read_check(stop + 400, cm.REG_STATUS, STATUS_MASK, CORE_READY | 1 << cm.EPOCH_RESTART)
    case.read_check(stop + 410, cm.REG_FRAMES, 0xFFFFFFFF, frames + 1)

    # after the dump of the period before, and PERF cleared after its pass
    case.read_check(stop + 1000, cm.REG_COUNTS, 0xFFFFFFFF, intervals)
    case.ring_write(stop + 1100, cm.REG_PERF, 0)

    # a start while samples run on, and its epoch one cycle after the last of them
    restart = stop + 1300
    run_bit(case, restart, 1)
    case.ring_write(restart + 300, cm.REG_STATUS, sticky)
    first = restart + 600
    fast_epoch(case, first, 1)
    case.read_check(first + 400, cm.REG_STATUS, STATUS_MASK, RUNNING | CORE_READY)

    # an epoch at the frame boundary, three cycles after the period's last samples
    boundary = first + 2 * FRAME
    case.ring_write(boundary - 150, cm.REG_STATUS, sticky)
    fast_epoch(case, boundary, 3)
    case.read_check(boundary + 352, cm.REG_FRAMES, 0xFFFFFFFF, frames + 2)
    case.read_check(boundary + 400, cm.REG_STATUS, STATUS_MASK, RUNNING | CORE_READY)

    # the start's first frame measures no interval, its second one frame
    case.read_check(boundary + 500, cm.REG_PERF, 0xFFFFFFFF, 0)
    case.read_check(boundary + 1500, cm.REG_PERF, 0xFFFFFFFF, cm.FRAME_CYCLES)

    # an epoch that cuts that frame 800 pairs in, five cycles after the last samples, with the
    # reflected samples two cycles after the direct ones
    case.event(boundary + 100, cm.EVENT_SKEW, 2)
    case.ring_write(boundary + 450, cm.REG_STATUS, sticky)
    cut = boundary + 800
    fast_epoch(case, cut, 5)
    case.read_check(cut + 400, cm.REG_STATUS, STATUS_MASK, RUNNING | CORE_READY | 1 << cm.EPOCH_RESTART)
    end = cut + 2 * FRAME
    direct, reflected = delayed_signal(20, end - start, delay, noise_level(width))
    extend(case, direct, reflected)

    # the next frame misses a reflected sample and is handed over bad at the stop, 384 cycles
    # after the swap of the period before
    case.event(end + 300, cm.EVENT_MISSING, 1)
    run_bit(case, end + 420, 0)
    case.stop_margin = True

    # a start, with PERF cleared before the pass of the period before the stop and read after
    # the start's first frame. The second frame completes the period after the samples end.
    run_bit(case, end + 1200, 1)
    case.ring_write(end + 1400, cm.REG_PERF, 0)
    second = end + 1800
    case.event(second, cm.EVENT_EPOCH, 1)
    case.read_check(second + 2400, cm.REG_PERF, 0xFFFFFFFF, cm.INVERSE_TIME << 16)
    direct, reflected = delayed_signal(25, second + 2410 - end, delay, noise_level(width))
    extend(case, direct, reflected)
    return 3


def errors(width):
    delay, steer = 200, 448
    direct, reflected = delayed_signal(13, 11664, delay, noise_level(width))
    case = cm.Case("errors", direct, reflected, skew=1, epoch_offset=2)
    setup_case(case, normal_settings(width, steer))
    for pair, period in ((100, 0), (300, 1), (500, 65)):
        case.ring_write(pair, cm.REG_PERIOD, period)
        case.ring_write(pair, cm.REG_APPLY, 1)
    case.ring_write(700, cm.REG_PERIOD, 2)
    case.event(2548, cm.EVENT_MISSING, 1)
    case.event(4096, cm.EVENT_SPACING, 5)
    case.event(5120, cm.EVENT_SPACING, 6)
    case.event(5300, cm.EVENT_MISSING, 1)
    case.event(6500, cm.EVENT_MISSING, 1)

    # with a positive skew a lost direct sample lets the reflected one pair
    # with the next direct sample, and the epoch closes the window left open
    case.event(7400, cm.EVENT_MISSING, 0)
    case.event(7568, cm.EVENT_EPOCH, 3)
    case.peaks = {index: expected_lag(delay, steer) for index in (0, 1, 3, 4)}
    case.expected_indices = [0, 1, 3, 4]
    return case


def dropped_pass(width):
    delay, steer = 60, -640
    direct, reflected = delayed_signal(14, 18 * FRAME, delay, noise_level(width))
    case = cm.Case("dropped_pass", direct, reflected, skew=3, epoch_offset=1)
    values = normal_settings(width, steer)
    setup_case(case, values)
    case.ring_write(1430, cm.REG_DUMP_PERIODS, 4)
    case.ring_write(1430, cm.REG_PWR_SHIFT, 2)
    case.ring_write(1430, cm.REG_APPLY, 1)
    case.event(4000, cm.EVENT_STALL, 20000)
    case.ring_write(4500, cm.REG_DUMP_PERIODS, 1)
    case.ring_write(4500, cm.REG_PWR_SHIFT, 4)
    case.ring_write(4500, cm.REG_INV_SHIFT, values[cm.REG_INV_SHIFT] + 1)
    case.ring_write(4500, cm.REG_APPLY, 1)

    # DUMP_PERIODS 2 from period 6, then a group in the second frame of that
    # interval's first period, which must wait for the next interval
    case.ring_write(10640, cm.REG_DUMP_PERIODS, 2)
    case.ring_write(10640, cm.REG_PWR_SHIFT, 3)
    case.ring_write(10640, cm.REG_APPLY, 1)
    case.ring_write(13700, cm.REG_DUMP_PERIODS, 1)
    case.ring_write(13700, cm.REG_PWR_SHIFT, 1)
    case.ring_write(13700, cm.REG_APPLY, 1)
    case.peaks = {index: expected_lag(delay, steer) for index in range(5)}
    case.expected_indices = [0, 1, 2, 3, 4]
    case.expected_dropped = [0, 1, 0, 0, 0]
    return case


def stall(width):
    delay, steer = 300, 192
    direct, reflected = delayed_signal(15, 16148, delay, noise_level(width))
    case = cm.Case("stall", direct, reflected, skew=4, epoch_offset=0)
    setup_case(case, normal_settings(width, steer))
    case.event(1000, cm.EVENT_STALL, 50000)
    case.event(13100, cm.EVENT_STALL, 10000)
    case.event(13500, cm.EVENT_CORE_RESET, 20)
    case.event(14100, cm.EVENT_EPOCH, 1)
    case.peaks = {0: expected_lag(delay, steer), 3: expected_lag(delay, steer)}
    case.expected_indices = [0, 3, 0]
    case.expected_dropped = [0, 2, 0]
    case.cut_indices = [4]
    return case


def period_64(width):
    delay, steer = 150, -128
    sigma = max(4.0, 10.0 * 2.0 ** (width - 14))
    first = 64 * FRAME
    restart = 72000
    length = restart + 2 * FRAME
    # the tone bin's product is real, so its accumulation saturates after 57 frames at width 14
    tone = (0.75 * 2.0 ** (width - 11), 256)
    direct, reflected = delayed_signal(16, length, delay, sigma, tone=tone, tone_pairs=first)
    case = cm.Case("period_64", direct, reflected, skew=1, epoch_offset=4)
    values = {
        cm.REG_PERIOD: 64,
        cm.REG_DUMP_PERIODS: 1,
        cm.REG_FWD_SCALE: 0,
        cm.REG_STEER_DELTA: signed16(steer),
        cm.REG_PROD_SHIFT: 0,
        cm.REG_INV_SHIFT: min(31, 12 + 2 * (width - 14)),
        cm.REG_INV_SCALE: 0x3FF,
        cm.REG_PWR_SHIFT: 0,
        cm.REG_CONTROL: 1,
    }
    setup_case(case, values)

    # shadow writes on both sides of frame boundaries, applied once
    case.ring_write(62 * FRAME - 2, cm.REG_PERIOD, 2)
    case.ring_write(62 * FRAME + 2, cm.REG_INV_SHIFT, min(31, 7 + 2 * (width - 14)))
    case.ring_write(63 * FRAME - 1, cm.REG_PROD_SHIFT, 1)
    case.ring_write(63 * FRAME + 430, cm.REG_APPLY, 1)

    # stop in the first frame of a period, restart with new settings
    case.ring_write(68 * FRAME + 430, cm.REG_CONTROL, 0)
    case.ring_write(68 * FRAME + 430, cm.REG_APPLY, 1)
    restart_steer = 192
    case.ring_write(71200, cm.REG_CONTROL, 1)
    case.ring_write(71200, cm.REG_FWD_SCALE, 0x200)
    case.ring_write(71200, cm.REG_STEER_DELTA, restart_steer)
    case.ring_write(71200, cm.REG_PWR_SHIFT, 1)
    case.ring_write(71200, cm.REG_INV_SCALE, 0x3FE)
    case.ring_write(71200, cm.REG_APPLY, 1)
    case.event(restart, cm.EVENT_EPOCH, 4)
    case.peaks = {1: expected_lag(delay, steer), 2: expected_lag(delay, steer),
                  3: expected_lag(delay, restart_steer)}
    case.expected_indices = [0, 1, 2, 3]
    case.saturating = {0}
    case.required_flags = (1 << cm.FLAG_ACCUMULATE) if width >= 14 else 0
    case.stop_margin = True
    return case


def saturation(width):
    rng = np.random.default_rng(17)
    length = 6 * FRAME
    delay = 10
    n = np.arange(length + delay)
    wave = 90 * np.exp(1j * (2 * np.pi * 64 * n / FRAME + np.pi / 4))
    noise = 60 * (rng.normal(size=length + delay) + 1j * rng.normal(size=length + delay))
    signal = wave + noise
    direct = to_pairs(signal[delay:])
    reflected = to_pairs(signal[:length])

    # then a period of a Nyquist tone on both channels, so that one bin holds
    # the whole cross-spectrum and every inverse output is +-LIMIT_PEAK
    tone = np.array([127, 15]) * np.where(np.arange(2 * FRAME) % 2 == 0, 1, -1)[:, None]
    direct = np.concatenate([direct, tone])
    reflected = np.concatenate([reflected, tone])
    case = cm.Case("saturation", direct, reflected, skew=0, epoch_offset=1)
    values = {
        cm.REG_PERIOD: 2,
        cm.REG_DUMP_PERIODS: 3,
        cm.REG_FWD_SCALE: 0,
        cm.REG_STEER_DELTA: 0x2345,
        cm.REG_PROD_SHIFT: 0,
        cm.REG_INV_SHIFT: 0,
        cm.REG_INV_SCALE: 0,
        cm.REG_PWR_SHIFT: 0,
        cm.REG_CONTROL: 1,
    }
    setup_case(case, values)

    # The tone's bin is 1024 * (127, 15) / 2**halvings in the forward
    # transform, so with 18 - W halvings its product is 16,354 * 4**(W - 8),
    # and two frames cut by 2 * W - 16 give 32,708 exactly.
    halvings = 18 - width
    edge = {
        cm.REG_PERIOD: 2,
        cm.REG_DUMP_PERIODS: 1,
        cm.REG_FWD_SCALE: (1 << halvings) - 1,
        cm.REG_STEER_DELTA: 0,
        cm.REG_PROD_SHIFT: 0,
        cm.REG_INV_SHIFT: 2 * width - 16,
        cm.REG_INV_SCALE: 0,
        cm.REG_PWR_SHIFT: 0,
        cm.REG_CONTROL: 1,
    }
    ring_group(case, 5550, edge)
    case.inverse_peak = (1, LIMIT_PEAK)
    stop_figures(case, width)
    case.expected_indices = [0, 1, 2, 3]
    case.saturating = {0, 3}
    case.required_flags = {0: ((1 << cm.FLAG_FWD_DIRECT) | (1 << cm.FLAG_FWD_REFLECTED)
                               | (1 << cm.FLAG_STEER) | (1 << cm.FLAG_INV_CUT)
                               | (1 << cm.FLAG_INVERSE) | (1 << cm.FLAG_POWER)),
                           3: 1 << cm.FLAG_FWD_DIRECT}
    return case


def stop_figures(case, width):
    """Saturation and PERF around stops: a PERIOD 4 run whose first frame saturates the reflected
    transform and which stops after its second frame, a run that stops after one period and
    starts again before that period's last accumulation, and a first frame after it that
    saturates the direct transform."""
    start = case.pairs
    values = {
        cm.REG_PERIOD: 4,
        cm.REG_DUMP_PERIODS: 1,
        cm.REG_FWD_SCALE: 0,
        cm.REG_STEER_DELTA: 0,
        cm.REG_PROD_SHIFT: 0,
        cm.REG_INV_SHIFT: 8,
        cm.REG_INV_SCALE: 0,
        cm.REG_PWR_SHIFT: 0,
        cm.REG_CONTROL: 1,
    }
    reflected_flag = 1 << (8 + cm.FLAG_FWD_REFLECTED)
    direct_flag = 1 << (8 + cm.FLAG_FWD_DIRECT)

    # frames accumulated before the section
    frames = 8

    # the tone period's last frame is the last before the stop
    run_bit(case, start - FRAME + 500, 0)
    ring_group(case, start + 300, values)
    case.event(start + 300, cm.EVENT_SKEW, 2)

    # PERIOD 4: the stop 420 pairs into the second frame abandons the period, and PERF is
    # cleared 1,000 cycles after that frame is handed over
    first = start + 900
    case.event(first, cm.EVENT_EPOCH, 1)
    case.ring_write(start + 1050, cm.REG_STATUS, cm.STICKY_BITS)
    run_bit(case, first + FRAME + 420, 0)
    handed = first + 2 * FRAME - 1
    case.ring_write(handed + after(1000), cm.REG_PERF, 0)
    case.read_check(handed + after(8300), cm.REG_STATUS, STATUS_MASK, CORE_READY | reflected_flag)
    case.read_check(handed + after(8500), cm.REG_PERF, 0xFFFFFFFF, 6 * cm.POINTS)
    case.read_check(handed + after(8700), cm.REG_FRAMES, 0xFFFFFFFF, frames + 2)

    # PERIOD 2: a stop after the period, and a start 2,000 cycles after its last hand-over
    values[cm.REG_PERIOD] = 2
    ring_group(case, handed + after(11000), values)
    second = handed + after(11000) + 600
    case.event(second, cm.EVENT_EPOCH, 1)
    run_bit(case, second + FRAME + 420, 0)
    handed = second + 2 * FRAME - 1
    run_bit(case, handed + after(2000), 1)
    third = handed + after(5600)
    case.event(third, cm.EVENT_EPOCH, 1)

    # PERF cleared after that period's last accumulation, then read after each frame of the
    # next run; the first interval spans the stop
    case.ring_write(handed + after(11000), cm.REG_PERF, 0)
    inverse = cm.INVERSE_TIME << 16
    case.read_check(handed + after(20000), cm.REG_STATUS, STATUS_MASK,
                    RUNNING | CORE_READY | reflected_flag | direct_flag)
    case.read_check(handed + after(20300), cm.REG_PERF, 0xFFFFFFFF, inverse)
    case.read_check(handed + after(20600), cm.REG_FRAMES, 0xFFFFFFFF, frames + 5)
    case.read_check(handed + after(26500), cm.REG_PERF, 0xFFFFFFFF, inverse | 6 * cm.POINTS)
    end = handed + after(26500) + 10

    # samples of -1 to 1, with a frame of (100, 100) on one channel in each saturating frame
    rng = np.random.default_rng(24)
    direct = rng.integers(-1, 2, size=(end - start, 2))
    reflected = rng.integers(-1, 2, size=(end - start, 2))
    reflected[first - start:first - start + FRAME] = 100
    direct[third - start:third - start + FRAME] = 100
    extend(case, direct, reflected)


def resets(width):
    delay, steer = 12, -192
    direct, reflected = delayed_signal(18, 12748, delay, noise_level(width))
    case = cm.Case("resets", direct, reflected, skew=5, epoch_offset=0)
    values = normal_settings(width, steer)
    setup_case(case, values)
    # shadows written but never applied before the core reset: the core must restart on the
    # committed values
    case.ring_write(5500, cm.REG_PERIOD, 64)
    case.ring_write(5500, cm.REG_PROD_SHIFT, 9)
    case.event(5700, cm.EVENT_CORE_RESET, 20)
    case.event(6500, cm.EVENT_EPOCH, 0)
    case.event(8978, cm.EVENT_RING_RESET, 10)
    ring_group(case, 10000, values)
    case.event(10700, cm.EVENT_EPOCH, 0)
    case.peaks = {0: expected_lag(delay, steer), 1: expected_lag(delay, steer)}
    case.expected_indices = [0, 0, 1]
    case.stop_margin = True
    return case


def minimum_resets(width):
    delay, steer = 64, 320
    direct, reflected = delayed_signal(19, 10348, delay, noise_level(width))
    case = cm.Case("minimum_resets", direct, reflected, skew=2, epoch_offset=3)
    values = normal_settings(width, steer)
    stopped = dict(values)
    stopped[cm.REG_CONTROL] = 0
    setup_case(case, stopped)
    case.event(50, cm.EVENT_CORE_RESET, 2)
    case.event(150, cm.EVENT_RING_RESET, 2)
    case.event(250, cm.EVENT_CORE_RESET, 2)
    case.event(250, cm.EVENT_RING_RESET, 2)

    # a minimum ring reset in each ring cycle of an APPLY and its transfer
    for trial in range(16):
        pair = 400 + 40 * trial
        case.ring_write(pair, cm.REG_PERIOD, 4 if trial % 2 == 0 else 8)
        case.ring_write(pair, cm.REG_APPLY, 1)
        case.event(pair + 5 + trial, cm.EVENT_RING_RESET, 2)

    ring_group(case, 1200, values)
    case.event(1700, cm.EVENT_EPOCH, 3)
    case.event(7300, cm.EVENT_CORE_RESET, 2)
    case.event(7300, cm.EVENT_RING_RESET, 2)
    ring_group(case, 7800, values)
    case.event(8300, cm.EVENT_EPOCH, 3)
    case.peaks = {0: expected_lag(delay, steer)}
    case.expected_indices = [0, 0]

    # each start's APPLY is the last of ten writes, 500 pairs before the epoch
    case.allowed_margins["start against epoch"] = 1700
    return case


CASE_BUILDERS = [workload, epoch_phases, errors, dropped_pass, stall, period_64, saturation,
                 resets, minimum_resets]


# checks of the generated timeline

def check_case(case, model, dumps, width):
    problems = []
    indices = [dump["index"] for dump in dumps]
    wanted = getattr(case, "expected_indices", None)
    if wanted is not None and indices != wanted:
        problems.append("dump indices %s, planned %s" % (indices, wanted))
    dropped = [(int(dump["words"][0]) >> 8) & 0xFF for dump in dumps]
    wanted_dropped = getattr(case, "expected_dropped", [0] * len(dumps))
    if dropped != wanted_dropped:
        problems.append("dropped counts %s, planned %s" % (dropped, wanted_dropped))
    if [dump["index"] for dump in model.cut_dumps] != getattr(case, "cut_indices", []):
        problems.append("dumps cut by reset: %s" % [dump["index"] for dump in model.cut_dumps])
    saturating = getattr(case, "saturating", set())
    for number, dump in enumerate(dumps):
        flags = int(dump["words"][0]) & 0xFF
        if number not in saturating and flags:
            problems.append("dump %d saturates (flags %02x)" % (number, flags))
        peaks = getattr(case, "peaks", {})
        if dump["index"] in peaks and number not in saturating:
            lag = int(np.argmax(dump["words"][1:]))
            if lag != peaks[dump["index"]]:
                problems.append("dump %d peaks at lag %d, not %d" % (number, lag, peaks[dump["index"]]))
    if hasattr(case, "inverse_peak"):
        number, peak = case.inverse_peak
        words = dumps[number]["words"][1:]
        if not (np.all(words == peak * peak) and LIMIT_LOW <= peak <= 32767):
            problems.append("dump %d is not a flat waveform of %d squared" % (number, peak))
    required = getattr(case, "required_flags", 0)
    for number in saturating:
        flags = int(dumps[number]["words"][0]) & 0xFF
        wanted = required.get(number, 0) if isinstance(required, dict) else required
        if flags & wanted != wanted:
            problems.append("dump %d saturation flags %02x, wanted %02x" % (number, flags, wanted))
    problems += read_problems(case, model)

    # the status counter check's reads after each dump
    changes = [entry[0] for entry in model.counts]
    for dump in dumps:
        read = dump["start"] + COUNTS_READ_CYCLES
        near = [time for time in changes
                if read - cm.STATUS_CROSSING_CYCLES - COUNTS_TOLERANCE <= time <= read + COUNTS_TOLERANCE]
        if near:
            problems.append("dump %d: a count changes at cycle %d, within the read after its header"
                            % (dump["index"], near[0]))
    for label, slack in model.margins:
        limit = STOP_MARGIN if (label == "stop after swap" and getattr(case, "stop_margin", False)) \
            else case.allowed_margins.get(label, MIN_MARGIN)
        if slack < limit:
            problems.append("%s: margin %d cycles" % (label, slack))
    if model.dropped_writes and case.name != "minimum_resets":
        problems.append("ring writes lost in a reset: %s" % model.dropped_writes)
    return problems


def read_problems(case, model):
    """Every register read has a value that the nominal times decide, and it is the planned one."""
    problems = []
    for check in case.checks:
        read = model.register_reads[check["event"]]
        if read["value"] is None:
            problems.append("read of %02X at pair %d has no decided value" % (check["address"], check["pair"]))
        elif check["planned"] is not None and read["value"] != check["planned"]:
            problems.append("read of %02X at pair %d gives %08X, planned %08X"
                            % (check["address"], check["pair"], read["value"], check["planned"]))
    return problems


# files

def write_words(path, words):
    with open(path, "w") as handle:
        for word in words:
            handle.write("%08X\n" % (int(word) & 0xFFFFFFFF))


def write_case(case, model, dumps, width):
    folder = os.path.join(CASES, case.name)
    os.makedirs(folder, exist_ok=True)
    setup = []
    for address, value in case.setup:
        setup += [address, value]
    write_words(os.path.join(folder, "setup.hex"), setup + [0xFFFFFFFF])
    direct = case.direct & 0xFF
    reflected = case.reflected & 0xFF
    stimulus = (direct[:, 0] << 24) | (direct[:, 1] << 16) | (reflected[:, 0] << 8) | reflected[:, 1]
    write_words(os.path.join(folder, "stimulus.hex"), stimulus)
    period = dict(case.setup).get(cm.REG_PERIOD, 2)
    dump_periods = dict(case.setup).get(cm.REG_DUMP_PERIODS, 1)
    params = [case.pairs, case.spacing, case.skew, case.epoch_offset, len(dumps), period,
              dump_periods, model.status & 0xFFFF]
    write_words(os.path.join(folder, "params.hex"), params)
    events = []
    for pair, kind, first, second in sorted(case.events, key=lambda event: event[0]):
        events += [pair, kind, first, second]
    write_words(os.path.join(folder, "events.hex"), events + [0xFFFFFFFF])
    expected = np.concatenate([dump["words"] for dump in dumps]) if dumps else []
    write_words(os.path.join(folder, "expected.hex"), expected)


def main():
    width = cm.read_fft_width()
    if os.path.isdir(CASES):
        for name in os.listdir(CASES):
            path = os.path.join(CASES, name)
            if os.path.isfile(os.path.join(path, "params.hex")):
                shutil.rmtree(path)
    os.makedirs(CASES, exist_ok=True)
    with open(os.path.join(CASES, "README.rst"), "w") as handle:
        handle.write("The bench's cases, the folders that hold params.hex, are generated by\n"
                     "model/generate_cases.py and are not edited by hand.\n")
    failed = False
    for builder in CASE_BUILDERS:
        case = builder(width)
        model, dumps = cm.run_case(case, width)
        problems = check_case(case, model, dumps, width)
        case.fill_checks(model.register_reads)
        write_case(case, model, dumps, width)
        cycles = int(model.pair_times[-1])
        smallest = min((slack for _, slack in model.margins), default=None)
        print("%-15s %6d pairs %7d cycles %2d dumps status %04X smallest margin %s"
              % (case.name, case.pairs, cycles, len(dumps), model.status & 0xFFFF, smallest))
        for problem in problems:
            print("  FAIL " + problem)
            failed = True
    print("FFT_WIDTH %d" % width)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
