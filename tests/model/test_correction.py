import math
import os
import random
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import correction as c

N, P = 64, 8
NP = N * P


def classify(count, window):
    return c.classify(count, window, N, P)


# states

def test_unused_when_no_shots_or_no_pixels():
    assert c.classify(5, [1, 2], 0, 8) == (c.STATE_UNUSED, 0, 0)
    assert c.classify(5, [1, 2], 100, 0) == (c.STATE_UNUSED, 0, 0)


def test_saturated_count_in_bin_or_window():
    assert classify(c.COUNT_MAX, [0, 0]) == (c.STATE_SATURATED, c.RATE_CEILING, 0)
    assert classify(3, [0, c.COUNT_MAX]) == (c.STATE_SATURATED, c.RATE_CEILING, 0)


def test_saturated_count_outside_window_is_ignored():
    counts = [c.COUNT_MAX] + [1] * 20
    out = c.correct_level(counts + [0] * (c.NUM_BINS - len(counts)), 65535, 8, 3)
    assert [state for state, _, _ in out[:5]] == [c.STATE_SATURATED] * 4 + [c.STATE_NORMAL]


def test_blind_when_few_trials_remain():
    # D = NP/8 is not blind, one less is
    assert classify(0, [NP - NP // 8])[0] == c.STATE_NORMAL
    assert classify(0, [NP - NP // 8 + 1])[0] == c.STATE_BLIND


def test_negative_trials_are_blind():
    assert classify(0, [NP + 5])[0] == c.STATE_BLIND


def test_saturated_when_trials_do_not_exceed_count():
    assert classify(100, [412])[0] == c.STATE_SATURATED
    assert classify(99, [412])[0] == c.STATE_NORMAL
    state, rate, weight = classify(99, [412])
    assert weight == 1


def test_normal_rate_and_weight():
    state, rate, weight = classify(100, [50, 50])
    assert state == c.STATE_NORMAL
    assert weight == NP - 100 - 100
    assert abs(rate - c.rate_float(NP - 100, 100) * 4096) <= 2


def test_zero_count_gives_zero_rate():
    assert classify(0, [3, 4]) == (c.STATE_NORMAL, 0, NP - 7)


# decision order

def test_unused_before_saturated_count():
    assert c.classify(c.COUNT_MAX, [], 0, 8)[0] == c.STATE_UNUSED


def test_saturated_count_before_blind():
    assert classify(c.COUNT_MAX, [NP])[0] == c.STATE_SATURATED


def test_blind_before_trials_at_or_below_count():
    # D = 40 < NP/8 and D <= h
    assert classify(50, [NP - 40])[0] == c.STATE_BLIND


def test_bins_below_zero_count_zero():
    counts = [10] * c.NUM_BINS
    out = c.correct_level(counts, N, P, 8)
    for i in range(9):
        assert out[i][2] == NP - 10 * min(i, 8) - 10


# rate accuracy

def test_rate_within_two_lsb_or_one_percent():
    rng = random.Random(5)
    for _ in range(20000):
        trials = max(1, int(math.exp(rng.uniform(0, math.log(524280)))))
        count = rng.randrange(trials)
        exact = c.rate_float(trials, count) * 4096
        assert abs(c.rate_fixed(trials, count) - exact) <= max(2.0, 0.01 * exact)


def test_rate_stays_below_ceiling():
    assert c.rate_fixed(524280, 524279) < c.RATE_MAX


def test_rate_never_falls_as_count_rises():
    for trials in [7, 100, 4099, 524280]:
        rates = [c.rate_fixed(trials, h) for h in range(0, trials, max(1, trials // 3000))]
        assert all(b >= a for a, b in zip(rates, rates[1:]))


# merge

def test_merge_without_normal_levels():
    assert c.merge([c.STATE_UNUSED, c.STATE_BLIND, c.STATE_UNUSED, c.STATE_BLIND],
                   [0, 0, 0, 0], [0, 0, 0, 0]) == (0, 0, 0)
    assert c.merge([c.STATE_SATURATED, c.STATE_BLIND, c.STATE_UNUSED, c.STATE_SATURATED],
                   [c.RATE_CEILING, 0, 0, c.RATE_CEILING], [0, 0, 0, 0]) == (c.RATE_CEILING, 1, 0b1001)


def test_merge_normal_level_wins_over_saturated():
    rate, sat, level_sat = c.merge([c.STATE_NORMAL, c.STATE_SATURATED, c.STATE_BLIND, c.STATE_UNUSED],
                                   [1234, c.RATE_CEILING, 0, 0], [777, 0, 0, 0])
    assert abs(rate - 1234) <= 1
    assert sat == 0
    assert level_sat == 0b0010


def test_merge_of_equal_rates_keeps_the_rate():
    rng = random.Random(9)
    for _ in range(2000):
        rate = rng.randrange(54000)
        weights = [rng.randrange(1, 524281) for _ in range(4)]
        merged, _, _ = c.merge([c.STATE_NORMAL] * 4, [rate] * 4, weights)
        assert rate - rate // 200 - 2 <= merged <= rate + 1


def test_merge_weighted_mean():
    merged, _, _ = c.merge([c.STATE_NORMAL] * 2 + [c.STATE_BLIND] * 2,
                           [4096, 8192, 0, 0], [3000, 1000, 0, 0])
    assert abs(merged - 5120) <= 2


def test_merge_keeps_a_small_weight():
    merged, _, _ = c.merge([c.STATE_NORMAL] * 2 + [c.STATE_UNUSED] * 2,
                           [0, 40000, 0, 0], [500000, 2000, 0, 0])
    exact = 40000 * 2000 / 502000
    assert abs(merged - exact) <= max(2, 0.01 * exact)


# generated files and package

def package_constants():
    text = open(os.path.join(ROOT, "rtl", "hist_pkg.sv")).read()
    values = {}
    for name, value in re.findall(r"localparam (?:int|logic \[[^\]]*\]) (\w+) = (?:\d+'d)?(\d+);", text):
        values[name] = int(value)
    return values


def test_package_matches_model():
    package = package_constants()
    for name in ["RECIP_INDEX_BITS", "RECIP_INTERP_BITS", "RECIP_FRACTION", "RECIP_DELTA_BITS",
                 "LOG_INDEX_BITS", "LOG_INTERP_BITS", "LOG_FRACTION", "LOG_DELTA_BITS",
                 "QUOTIENT_FRACTION", "LN2_FIXED", "MERGE_MANTISSA_BITS", "MERGE_GUARD_BITS",
                 "MERGE_RECIP_BITS", "TRIALS_BITS", "EXPONENT_BITS", "RATE_FRACTION", "COUNT_BITS"]:
        assert package[name] == getattr(c, name), name


def test_tables_in_rtl_are_current():
    for path, name, index, base, delta, bases, deltas, what in [
        ("rtl/reciprocal_table.sv", "reciprocal_table", "RECIP_INDEX_BITS", "RECIP_FRACTION",
         "RECIP_DELTA_BITS", c.RECIP_BASE, c.RECIP_DELTA, "1/x"),
        ("rtl/log_table.sv", "log_table", "LOG_INDEX_BITS", "LOG_FRACTION",
         "LOG_DELTA_BITS", c.LOG_BASE, c.LOG_DELTA, "ln x"),
    ]:
        text = open(os.path.join(ROOT, path)).read()
        assert text.startswith("// generated by model/make_tables.py; do not edit\n")
        entries = [(int(b), int(d)) for b, d in re.findall(r"\{16'd(\d+), 11'd(\d+)\}", text)]
        assert entries == list(zip(bases, deltas))
