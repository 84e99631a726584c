#!/usr/bin/env python3
"""Self-checks of the reference model; runs under pytest or on its own."""

import math
import os
import sys
import traceback

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import correlator_model as cm  # noqa: E402

WIDTHS = (12, 14, 16)


def noise_frames(seed, frames, delay, sigma=20.0):
    rng = np.random.default_rng(seed)
    count = frames * cm.POINTS
    signal = rng.normal(0, sigma, count + delay) + 1j * rng.normal(0, sigma, count + delay)
    direct = signal[delay:]
    reflected = signal[:count]

    def split(values):
        values = np.clip(np.round(values), -128, 127)
        return [(values.real[f * cm.POINTS:(f + 1) * cm.POINTS].astype(np.int64),
                 values.imag[f * cm.POINTS:(f + 1) * cm.POINTS].astype(np.int64))
                for f in range(frames)]
    return split(direct), split(reflected)


def period_settings(steer_delta=0, inv_shift=9, fwd_scale=0):
    return {"fwd_scale": fwd_scale, "steer_delta": steer_delta & 0xFFFF, "prod_shift": 0,
            "inv_shift": inv_shift, "inv_scale": 0x3FF, "pwr_shift": 0}


# operators and tables

def test_rounding_shift():
    values = np.array([-5, -4, -3, -2, -1, 0, 1, 2, 3, 4, 5])
    assert list(cm.rshr(values, 1)) == [-2, -2, -1, -1, 0, 0, 1, 1, 2, 2, 3]
    assert list(cm.rshr(values, 2)) == [-1, -1, -1, 0, 0, 0, 0, 1, 1, 1, 1]
    assert list(cm.rshr(values, 0)) == list(values)
    clipped, flag = cm.saturate(np.array([40000, -40000, 5]), 16)
    assert list(clipped) == [32767, -32768, 5] and flag
    clipped, flag = cm.saturate_unsigned32(np.array([2 ** 32, 7]))
    assert list(clipped) == [2 ** 32 - 1, 7] and flag


def test_twiddle_table():
    for width in WIDTHS:
        cq, sq = cm.twiddle_table(width)
        angle = 2 * np.pi * np.arange(cm.POINTS) / cm.POINTS
        one = 2 ** (width - 2)
        assert np.max(np.abs(cq - np.cos(angle) * one)) <= 0.5 + 1e-9
        assert np.max(np.abs(sq - np.sin(angle) * one)) <= 0.5 + 1e-9


def test_bit_reverse():
    assert cm.BIT_REVERSE[1] == 512 and cm.BIT_REVERSE[3] == 768
    assert np.all(cm.BIT_REVERSE[cm.BIT_REVERSE] == np.arange(cm.POINTS))


# transforms against numpy, within the rounding of ten stages

def rms(values):
    return float(np.sqrt(np.mean(np.abs(values) ** 2)))


def test_forward_matches_numpy():
    rng = np.random.default_rng(1)
    for width in WIDTHS:
        arithmetic = cm.Arithmetic(width)
        sigma = 2.0 ** (width - 14) * 40
        samples = np.clip(np.round(rng.normal(0, sigma, (2, 4, cm.POINTS))), -128, 127).astype(np.int64)
        bins_re, bins_im, flags = arithmetic.forward(samples[0], samples[1], 0)
        reference = np.fft.fft(samples[0] + 1j * samples[1])
        error = np.abs((bins_re + 1j * bins_im) - reference)
        assert not np.any(flags)
        assert rms(error) < 8 and np.max(error) < 30, (rms(error), np.max(error))
        bins_re, bins_im, flags = arithmetic.forward(samples[0], samples[1], 0x3FF)
        error = np.abs((bins_re + 1j * bins_im) - reference / cm.POINTS)
        assert rms(error) < 1.5 and np.max(error) < 6, (rms(error), np.max(error))


def test_inverse_matches_numpy():
    rng = np.random.default_rng(2)
    for width in WIDTHS:
        arithmetic = cm.Arithmetic(width)
        acc_re = rng.integers(-2 ** 22, 2 ** 22, cm.POINTS)
        acc_im = rng.integers(-2 ** 22, 2 ** 22, cm.POINTS)
        lag_re, lag_im, flags = arithmetic.inverse(acc_re, acc_im, 8, 0x3FF)
        cut = cm.rshr(acc_re, 8) + 1j * cm.rshr(acc_im, 8)
        reference = np.fft.ifft(cut)
        error = np.abs((lag_re + 1j * lag_im) - reference)
        assert flags == 0
        assert rms(error) < 1.5 and np.max(error) < 6, (rms(error), np.max(error))


# delay and steering

def peak_lag(width, delay, steer_delta, frames=2):
    direct, reflected = noise_frames(7, frames, delay)
    power, flags = cm.correlate_frames(width, direct, reflected, period_settings(steer_delta))
    assert flags == 0, hex(flags)
    return int(np.argmax(power))


def test_delay_peak():
    import generate_cases
    for width in WIDTHS:
        sigma = generate_cases.noise_level(width)
        direct, reflected = noise_frames(3, 2, 37, sigma=sigma)
        settings = period_settings(inv_shift=generate_cases.inverse_shift(sigma, 0, 2, 0))
        power, flags = cm.correlate_frames(width, direct, reflected, settings)
        assert flags == 0, hex(flags)
        assert int(np.argmax(power)) == 37


def test_steering_moves_peak():
    assert peak_lag(14, 37, 0) == 37
    assert peak_lag(14, 37, 64 * 5) == 42
    assert peak_lag(14, 37, -64 * 40) == (37 - 40) % cm.POINTS
    assert peak_lag(14, 5, -64 * 9) == (5 - 9) % cm.POINTS
    assert peak_lag(14, 100, 64 * 3 + 16) == 103


# saturation

def test_full_scale_saturates():
    width = 14
    arithmetic = cm.Arithmetic(width)
    n = np.arange(cm.POINTS)
    tone = 127 * np.exp(1j * (2 * np.pi * 64 * n / cm.POINTS + np.pi / 4))
    samples = (np.round(tone.real).astype(np.int64), np.round(tone.imag).astype(np.int64))
    settings = {"fwd_scale": 0, "steer_delta": 128, "prod_shift": 0}
    q_re, q_im, flags = arithmetic.frame_product(samples, samples, settings)
    assert flags & (1 << cm.FLAG_FWD_DIRECT) and flags & (1 << cm.FLAG_FWD_REFLECTED)
    assert flags & (1 << cm.FLAG_STEER)
    assert not flags & (1 << cm.FLAG_PRODUCT)
    acc_re, acc_im = q_re, q_im
    for _ in range(40):
        acc_re, acc_im, accumulate_flag = arithmetic.accumulate(acc_re, acc_im, q_re, q_im)
    assert accumulate_flag
    lag_re, lag_im, inverse_flags = arithmetic.inverse(acc_re, acc_im, 0, 0)
    assert inverse_flags & (1 << cm.FLAG_INV_CUT) and inverse_flags & (1 << cm.FLAG_INVERSE)


def test_product_saturates_only_at_width_16():
    for width in WIDTHS:
        low = -(1 << (width - 1))
        value = np.array([low])
        q_re, q_im, flag = cm.Arithmetic.cross(value, value, value, value, 0)
        assert flag == (width == 16)


def test_saturation_case_flags():
    import generate_cases
    case = generate_cases.saturation(14)
    model, dumps = cm.run_case(case, 14)
    flags = int(dumps[0]["words"][0]) & 0xFF
    assert flags == case.required_flags[0], hex(flags)

    # STATUS is cleared before the runs that saturate one forward transform each
    assert model.status >> 8 & 0xFF == (1 << cm.FLAG_FWD_DIRECT) | (1 << cm.FLAG_FWD_REFLECTED)


# framing on small timelines

def zero_case(frames, **options):
    pairs = frames * cm.POINTS
    case = cm.Case("timeline", np.zeros((pairs, 2), dtype=np.int64),
                   np.zeros((pairs, 2), dtype=np.int64), **options)
    for address, value in ((cm.REG_CONTROL, 1), (cm.REG_PERIOD, 2), (cm.REG_APPLY, 1)):
        case.write(address, value)
    return case


def run_timeline(case):
    model = cm.Correlator(12)
    model.run(case)
    return model


def status_bits(model):
    return [bit for bit in range(6) if model.status >> bit & 1]


def test_clean_frames():
    model = run_timeline(zero_case(2, skew=3, epoch_offset=2))
    assert status_bits(model) == []
    assert model.handovers == [1023 * 6 + 3 + 1, 2047 * 6 + 3 + 1]


def test_sample_in_epoch_cycle_is_sample_zero():
    model = run_timeline(zero_case(1, skew=0, epoch_offset=0))
    assert model.handovers == [1023 * 6 + 1]


def test_missing_reflected_is_pair_error():
    case = zero_case(2, skew=2)
    case.event(100, cm.EVENT_MISSING, 1)
    model = run_timeline(case)
    assert status_bits(model) == [cm.PAIR_ERROR]
    assert len(model.handovers) == 2
    assert model.handovers[0] == 1023 * 6 + 2 + 1


def test_five_cycle_spacing():
    case = zero_case(2, skew=0)
    case.event(500, cm.EVENT_SPACING, 5)
    case.event(501, cm.EVENT_SPACING, 6)
    model = run_timeline(case)
    assert status_bits(model) == [cm.SPACING_ERROR]


def test_fast_frame_finds_engine_busy():
    case = zero_case(3, skew=0)
    case.event(1024, cm.EVENT_SPACING, 5)
    case.event(2048, cm.EVENT_SPACING, 6)
    model = run_timeline(case)
    assert cm.ENGINE_BUSY in status_bits(model)
    assert model.handovers[1] - model.handovers[0] == 5 * 1024
    assert model.engine_free == model.handovers[2] + cm.FORWARD_CYCLES


def test_epoch_in_mid_frame_restarts():
    case = zero_case(2, skew=1)
    case.event(300, cm.EVENT_EPOCH, 2)
    model = run_timeline(case)
    assert status_bits(model) == [cm.EPOCH_RESTART]
    assert model.handovers == [(300 + 1023) * 6 + 1 + 1]


def test_epoch_at_frame_boundary_changes_nothing():
    case = zero_case(2, skew=1)
    case.event(1024, cm.EVENT_EPOCH, 3)
    model = run_timeline(case)
    assert status_bits(model) == []
    assert model.handovers == [1023 * 6 + 2, 2047 * 6 + 2]


def test_reflected_after_epoch_pairs_with_next_direct():
    # the epoch falls between a pair's direct and reflected samples, so the
    # reflected one is sample 0 of its channel
    case = zero_case(1, skew=3)
    case.direct = np.zeros((1025, 2), dtype=np.int64)
    case.reflected = np.zeros((1025, 2), dtype=np.int64)
    case.event(1, cm.EVENT_EPOCH, 5)
    model = cm.Correlator(12)
    captured = []
    original = model.hand_over
    model.hand_over = lambda frame, time: (captured.append(frame), original(frame, time))
    model.run(case)
    assert captured[0].slots[0] == [1, 0]
    assert captured[0].slots[1] == [2, 1]


def test_negative_skew_with_epoch_on_reflected_sample():
    model = run_timeline(zero_case(1, skew=-5, epoch_offset=5))
    assert status_bits(model) == []
    assert model.handovers == [1023 * 6 + 1]


def test_refused_apply():
    case = zero_case(2)
    case.ring_write(10, cm.REG_PERIOD, 65)
    case.ring_write(10, cm.REG_APPLY, 1)
    model = run_timeline(case)
    assert status_bits(model) == [cm.CONFIG_ERROR]
    assert model.committed["period"] == 2


def noise_case(name, frames, delay=20):
    direct, reflected = noise_frames(5, frames, delay)
    join = np.concatenate
    direct = np.stack([join([part[0] for part in direct]), join([part[1] for part in direct])], axis=1)
    reflected = np.stack([join([part[0] for part in reflected]), join([part[1] for part in reflected])],
                         axis=1)
    case = cm.Case(name, direct, reflected, skew=1)
    for address, value in ((cm.REG_CONTROL, 1), (cm.REG_PERIOD, 2), (cm.REG_FWD_SCALE, 0),
                           (cm.REG_INV_SHIFT, 9), (cm.REG_APPLY, 1)):
        case.write(address, value)
    return case


def test_dumps_and_indices():
    model = run_timeline(noise_case("dumps", 6))
    assert [dump["index"] for dump in model.dumps] == [0, 1, 2]
    assert all(int(np.argmax(dump["words"][1:])) == 20 for dump in model.dumps)


def test_stop_abandons_period_without_index():
    case = noise_case("stop", 8)
    case.ring_write(2048 + 400, cm.REG_CONTROL, 0)
    case.ring_write(2048 + 400, cm.REG_APPLY, 1)
    case.ring_write(4000, cm.REG_CONTROL, 1)
    case.ring_write(4000, cm.REG_APPLY, 1)
    case.event(4400, cm.EVENT_EPOCH, 1)
    model = run_timeline(case)
    assert len(model.stops) == 1
    assert [dump["index"] for dump in model.dumps] == [0, 1]


def test_core_reset_cuts_dump_and_restarts_index():
    case = noise_case("reset", 8)
    case.event(2048 + 3000, cm.EVENT_CORE_RESET, 20)
    case.event(5500, cm.EVENT_EPOCH, 1)
    model = run_timeline(case)
    reset_time = model.pair_times[2048 + 3000]
    assert [dump["index"] for dump in model.cut_dumps] == [0]
    assert model.cut_dumps[0]["start"] < reset_time < model.cut_dumps[0]["end"]
    assert [dump["index"] for dump in model.dumps] == [0]
    assert model.dumps[0]["start"] > reset_time


def test_overwrite_after_dropped_pass():
    case = noise_case("drop", 10)
    case.write(cm.REG_DUMP_PERIODS, 1)
    case.ring_write(1430, cm.REG_DUMP_PERIODS, 4)
    case.ring_write(1430, cm.REG_APPLY, 1)
    case.event(4000, cm.EVENT_STALL, 20000)
    model = run_timeline(case)
    assert [dump["index"] for dump in model.dumps] == [0, 1]
    header = int(model.dumps[1]["words"][0])
    assert header >> 8 & 0xFF == 1
    assert status_bits(model) == [cm.DUMP_OVERRUN]


# COUNTS and FRAMES as (time, intervals ended, passes dropped, frames accumulated)

def test_counts_after_dropped_pass():
    case = noise_case("drop", 10)
    case.write(cm.REG_DUMP_PERIODS, 1)
    case.ring_write(1430, cm.REG_DUMP_PERIODS, 4)
    case.ring_write(1430, cm.REG_APPLY, 1)
    case.event(4000, cm.EVENT_STALL, 20000)
    model = run_timeline(case)
    assert model.counts[-1][1:] == (2, 1, 10)


def test_bad_frame_is_not_counted():
    case = zero_case(2, skew=2)
    case.event(100, cm.EVENT_MISSING, 1)
    model = run_timeline(case)
    assert [entry[1:] for entry in model.counts] == [(0, 0, 1), (1, 0, 1)]


def test_core_reset_clears_counts():
    case = noise_case("reset", 8)
    case.event(2048 + 3000, cm.EVENT_CORE_RESET, 20)
    case.event(5500, cm.EVENT_EPOCH, 1)
    model = run_timeline(case)
    reset_time = model.pair_times[2048 + 3000]
    cleared = [entry for entry in model.counts if entry[0] == reset_time]
    assert [entry[1:] for entry in cleared] == [(0, 0, 0)]
    assert model.counts[-1][1:] == (1, 0, 2)


# stops, epochs and the registers at a read

def read_at(case, pair, address, mask=0xFFFFFFFF):
    case.read_check(pair, address, mask)
    return case.checks[-1]["event"]


def test_spacing_restarts_at_an_epoch():
    case = zero_case(2, skew=0)
    case.event(300, cm.EVENT_SPACING, 1)
    case.event(301, cm.EVENT_SPACING, 6)
    case.event(300, cm.EVENT_EPOCH, 0)
    model = run_timeline(case)
    assert status_bits(model) == [cm.EPOCH_RESTART]
    assert len(model.handovers) == 1


def test_samples_before_the_first_epoch_do_not_count():
    case = zero_case(2, skew=0)
    case.setup[0] = (cm.REG_CONTROL, 0)
    case.direct = np.zeros((2 * cm.POINTS + 700, 2), dtype=np.int64)
    case.reflected = case.direct.copy()
    case.ring_write(100, cm.REG_CONTROL, 1)
    case.ring_write(100, cm.REG_APPLY, 1)
    case.event(700, cm.EVENT_SPACING, 1)
    case.event(701, cm.EVENT_SPACING, 6)
    case.event(700, cm.EVENT_EPOCH, 0)
    model = run_timeline(case)
    assert status_bits(model) == []
    assert model.counts[-1][3] == 2


def test_stop_takes_effect_at_an_epoch():
    case = zero_case(3, skew=0)
    case.ring_write(cm.POINTS + 350, cm.REG_CONTROL, 0)
    case.ring_write(cm.POINTS + 350, cm.REG_APPLY, 1)
    case.event(cm.POINTS + 600, cm.EVENT_SPACING, 3006)
    case.event(cm.POINTS + 601, cm.EVENT_SPACING, 6)
    case.event(cm.POINTS + 600, cm.EVENT_EPOCH, 0)
    status = read_at(case, cm.POINTS + 1000, cm.REG_STATUS)
    model = run_timeline(case)
    epoch = model.pair_times[cm.POINTS + 600]
    assert model.stops == [epoch]
    assert len(model.handovers) == 1 and model.dumps == []
    assert model.register_reads[status]["value"] == (1 << cm.CORE_READY) | (1 << cm.EPOCH_RESTART)
    assert model.counts[-1][1:] == (0, 0, 1)


def test_stop_before_the_next_frame_sample():
    # the frame closes with its direct sample and the next reflected sample comes a cycle later
    case = zero_case(3, skew=-5, epoch_offset=5)
    case.ring_write(cm.POINTS + 420, cm.REG_CONTROL, 0)
    case.ring_write(cm.POINTS + 420, cm.REG_APPLY, 1)
    model = run_timeline(case)
    assert model.stops == [model.pair_times[2 * cm.POINTS - 1]]
    assert len(model.handovers) == 2 and model.counts[-1][3] == 2


def saturating_case(frames, period):
    case = zero_case(frames, skew=2)
    case.setup = [(cm.REG_CONTROL, 1), (cm.REG_PERIOD, period), (cm.REG_FWD_SCALE, 0), (cm.REG_APPLY, 1)]
    case.direct[:cm.POINTS] = 100
    return case


def test_saturation_reaches_status_at_its_frame():
    case = saturating_case(3, 3)
    inside = read_at(case, cm.POINTS + 1500, cm.REG_STATUS, 0xFF00)
    early = read_at(case, cm.POINTS + 900, cm.REG_STATUS, 0xFF00)
    model = run_timeline(case)
    assert model.register_reads[inside]["value"] == 1 << (8 + cm.FLAG_FWD_DIRECT)
    assert model.register_reads[early]["slack"] < cm.CHECK_MARGIN


def test_saturation_of_an_abandoned_period():
    case = saturating_case(4, 4)
    case.ring_write(cm.POINTS + 420, cm.REG_CONTROL, 0)
    case.ring_write(cm.POINTS + 420, cm.REG_APPLY, 1)
    after = read_at(case, 2 * cm.POINTS + 1500, cm.REG_STATUS, 0xFF00)
    frames = read_at(case, 2 * cm.POINTS + 1510, cm.REG_FRAMES)
    model = run_timeline(case)
    assert model.register_reads[after]["value"] == 1 << (8 + cm.FLAG_FWD_DIRECT)
    assert model.register_reads[frames]["value"] == 2 and model.dumps == []


def test_status_write_clears_sticky_bits():
    case = zero_case(2, skew=2)
    case.event(100, cm.EVENT_MISSING, 1)
    case.ring_write(700, cm.REG_STATUS, 1 << cm.PAIR_ERROR)
    before = read_at(case, 650, cm.REG_STATUS, 0x3F)
    after = read_at(case, 750, cm.REG_STATUS, 0x3F)
    model = run_timeline(case)
    assert model.register_reads[before]["value"] == 1 << cm.PAIR_ERROR
    assert model.register_reads[after]["value"] == 0 and status_bits(model) == []


def stop_and_start(case, stop_pair, start_pair, epoch_pair):
    case.ring_write(stop_pair, cm.REG_CONTROL, 0)
    case.ring_write(stop_pair, cm.REG_APPLY, 1)
    case.ring_write(start_pair, cm.REG_CONTROL, 1)
    case.ring_write(start_pair, cm.REG_APPLY, 1)
    case.event(epoch_pair, cm.EVENT_EPOCH, 1)


def test_perf_interval_of_the_last_frame_before_a_stop():
    case = zero_case(4, skew=1)
    case.ring_write(cm.POINTS + 420, cm.REG_CONTROL, 0)
    case.ring_write(cm.POINTS + 420, cm.REG_APPLY, 1)
    case.ring_write(2 * cm.POINTS + 167, cm.REG_PERF, 0)
    perf = read_at(case, 2 * cm.POINTS + 1420, cm.REG_PERF)
    model = run_timeline(case)
    assert model.register_reads[perf]["value"] == cm.FRAME_CYCLES


def test_perf_interval_across_a_stop_is_not_measured():
    # the start comes before the stop frame's accumulation
    case = zero_case(7, skew=1)
    stop_and_start(case, cm.POINTS + 420, 2 * cm.POINTS + 334, 2 * cm.POINTS + 934)
    case.ring_write(2 * cm.POINTS + 1833, cm.REG_PERF, 0)
    spanning = read_at(case, 2 * cm.POINTS + 3450, cm.REG_PERF, 0xFFFF)
    next_one = read_at(case, 2 * cm.POINTS + 4500, cm.REG_PERF, 0xFFFF)
    model = run_timeline(case)
    assert model.register_reads[spanning]["value"] == 0
    assert model.register_reads[next_one]["value"] == cm.FRAME_CYCLES


def test_perf_interval_across_a_stop_at_an_epoch_is_not_measured():
    # the stop waits in mid-frame for an epoch, long after the last accumulation
    case = zero_case(7, skew=0)
    stop_and_start(case, cm.POINTS + 350, cm.POINTS + 1300, cm.POINTS + 1900)
    case.event(cm.POINTS + 600, cm.EVENT_SPACING, 3006)
    case.event(cm.POINTS + 601, cm.EVENT_SPACING, 6)
    case.event(cm.POINTS + 600, cm.EVENT_EPOCH, 0)
    case.ring_write(cm.POINTS + 1000, cm.REG_PERF, 0)
    spanning = read_at(case, cm.POINTS + 4300, cm.REG_PERF, 0xFFFF)
    next_one = read_at(case, cm.POINTS + 5300, cm.REG_PERF, 0xFFFF)
    model = run_timeline(case)
    assert model.stops == [model.pair_times[cm.POINTS + 600]]
    assert model.register_reads[spanning]["value"] == 0
    assert model.register_reads[next_one]["value"] == cm.FRAME_CYCLES


def test_perf_interval_after_a_stop_at_a_bad_frame_is_not_measured():
    case = zero_case(7, skew=1)
    case.event(2 * cm.POINTS + 300, cm.EVENT_MISSING, 1)
    stop_and_start(case, 2 * cm.POINTS + 420, 3 * cm.POINTS + 200, 3 * cm.POINTS + 800)
    case.ring_write(3 * cm.POINTS + 300, cm.REG_PERF, 0)
    spanning = read_at(case, 3 * cm.POINTS + 3200, cm.REG_PERF, 0xFFFF)
    model = run_timeline(case)
    assert status_bits(model) == [cm.PAIR_ERROR]
    assert model.stops == [model.handovers[2] - 1]
    assert model.register_reads[spanning]["value"] == 0


def test_read_shares_no_pair_with_ring_traffic():
    case = zero_case(1)
    case.ring_write(100, cm.REG_PERIOD, 2)
    read_at(case, 100, cm.REG_STATUS)
    try:
        run_timeline(case)
    except ValueError:
        return
    raise AssertionError("a read beside a ring write was accepted")


def main():
    tests = [(name, function) for name, function in sorted(globals().items())
             if name.startswith("test_") and callable(function)]
    passed = failed = 0
    for name, function in tests:
        try:
            function()
            passed += 1
        except Exception:
            failed += 1
            print("FAIL " + name)
            traceback.print_exc()
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
