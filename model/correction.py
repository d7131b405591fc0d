"""Pile-up correction of one level and merge of the levels, bit-exact.

The fixed-point functions here compute exactly the bits of
pileup_correction and level_merge. The float functions give the formula
that the fixed-point path approximates, for accuracy studies.
"""

import math

# stream formats
COUNT_BITS = 16
COUNT_MAX = (1 << COUNT_BITS) - 1
RATE_BITS = 16
RATE_FRACTION = 12
RATE_CEILING = 0xFFFF
RATE_MAX = 0xFFFE
NUM_BINS = 512
DEAD_BINS_MAX = 8
SHOTS_BITS = 16
PIXELS_MAX = 8
TRIALS_BITS = 19
WEIGHT_BITS = TRIALS_BITS
EXPONENT_BITS = 5

# level states, in the encoding of hist_pkg::level_state_t
STATE_UNUSED = 0
STATE_BLIND = 1
STATE_SATURATED = 2
STATE_NORMAL = 3

# reciprocal table: 1/x for x in [1, 2)
RECIP_INDEX_BITS = 5
RECIP_INTERP_BITS = 9
RECIP_FRACTION = 16
RECIP_DELTA_BITS = 11

# logarithm table: ln(x) for x in [1, 2)
LOG_INDEX_BITS = 5
LOG_INTERP_BITS = 9
LOG_FRACTION = 16
LOG_DELTA_BITS = 11

# mantissa of D - h kept for the quotient
QUOTIENT_FRACTION = 14

# ln 2 at the log table's scale
LN2_FIXED = round(math.log(2.0) * (1 << LOG_FRACTION))

# merge: weights and rates as MERGE_MANTISSA_BITS mantissas with exponents
MERGE_MANTISSA_BITS = 10
MERGE_GUARD_BITS = 2
MERGE_RECIP_BITS = 12


def _table(function, second_derivative, index_bits, fraction):
    """Node values and forward differences of a chord-interpolated table.

    Each node is moved by half the chord's sag at that node, so that the
    interpolation error is centred on zero instead of one-sided.
    """
    size = 1 << index_bits
    step = 1.0 / size
    nodes = []
    for k in range(size + 1):
        x = 1.0 + k * step
        sag = second_derivative(x) * step * step / 8.0
        nodes.append(round((function(x) - sag / 2.0) * (1 << fraction)))
    bases = nodes[:size]
    deltas = [abs(nodes[k + 1] - nodes[k]) for k in range(size)]
    return bases, deltas


def reciprocal_entries():
    return _table(lambda x: 1.0 / x, lambda x: 2.0 / x ** 3,
                  RECIP_INDEX_BITS, RECIP_FRACTION)


def log_entries():
    return _table(math.log, lambda x: -1.0 / x ** 2,
                  LOG_INDEX_BITS, LOG_FRACTION)


RECIP_BASE, RECIP_DELTA = reciprocal_entries()
LOG_BASE, LOG_DELTA = log_entries()

assert max(RECIP_BASE) < (1 << RECIP_FRACTION)
assert max(RECIP_DELTA) < (1 << RECIP_DELTA_BITS)
assert max(LOG_BASE) < (1 << LOG_FRACTION)
assert max(LOG_DELTA) < (1 << LOG_DELTA_BITS)

RECIP_KEY_BITS = RECIP_INDEX_BITS + RECIP_INTERP_BITS
LOG_KEY_BITS = LOG_INDEX_BITS + LOG_INTERP_BITS


def reciprocal(key):
    """1/(1 + key / 2^RECIP_KEY_BITS) in Q0.RECIP_FRACTION."""
    index = key >> RECIP_INTERP_BITS
    step = key & ((1 << RECIP_INTERP_BITS) - 1)
    return ((RECIP_BASE[index] << RECIP_INTERP_BITS) - RECIP_DELTA[index] * step) >> RECIP_INTERP_BITS


def logarithm(key):
    """ln(1 + key / 2^LOG_KEY_BITS) in Q0.LOG_FRACTION."""
    index = key >> LOG_INTERP_BITS
    step = key & ((1 << LOG_INTERP_BITS) - 1)
    return ((LOG_BASE[index] << LOG_INTERP_BITS) + LOG_DELTA[index] * step) >> LOG_INTERP_BITS


# the interpolated logarithm stays below ln 2, so e ln2 - ln m > 0 for e >= 1
assert logarithm((1 << LOG_KEY_BITS) - 1) < LN2_FIXED


def normalise(value, fraction_bits):
    """Exponent and fraction of a positive integer: value = 1.f x 2^e.

    The fraction is truncated to fraction_bits and zero-padded below the
    value's own bits.
    """
    exponent = value.bit_length() - 1
    aligned = (value << fraction_bits) >> exponent
    return exponent, aligned & ((1 << fraction_bits) - 1)


def rate_fixed(trials, count):
    """Rate code of a normal bin, -ln(1 - count/trials) in Q4.12."""
    if count == 0:
        return 0
    trials_exp, trials_key = normalise(trials, RECIP_KEY_BITS)
    open_exp, open_frac = normalise(trials - count, QUOTIENT_FRACTION)
    inverse = reciprocal(trials_key)

    # quotient mantissa in (0.5, 2)
    product = ((1 << QUOTIENT_FRACTION) | open_frac) * inverse
    product_fraction = QUOTIENT_FRACTION + RECIP_FRACTION
    exponent = trials_exp - open_exp
    if product >> product_fraction:
        key = (product >> (product_fraction - LOG_KEY_BITS)) & ((1 << LOG_KEY_BITS) - 1)
    else:
        exponent += 1
        key = (product >> (product_fraction - 1 - LOG_KEY_BITS)) & ((1 << LOG_KEY_BITS) - 1)

    # r = e ln2 - ln m, rounded to Q4.12
    if exponent == 0:
        return 0
    value = exponent * LN2_FIXED - logarithm(key)
    shift = LOG_FRACTION - RATE_FRACTION
    return (value + (1 << (shift - 1))) >> shift


def classify(count, window, shots, pixels):
    """State, rate and weight of one bin.

    window holds the counts of the dead_bins bins below, nearest first,
    with 0 for bins below bin 0.
    """
    trials_max = shots * pixels
    if trials_max == 0:
        return STATE_UNUSED, 0, 0
    if count == COUNT_MAX or COUNT_MAX in window:
        return STATE_SATURATED, RATE_CEILING, 0
    trials = trials_max - sum(window)
    if 8 * trials < trials_max:
        return STATE_BLIND, 0, 0
    if trials <= count:
        return STATE_SATURATED, RATE_CEILING, 0
    return STATE_NORMAL, rate_fixed(trials, count), trials - count


def correct_level(counts, shots, pixels, dead_bins):
    """(state, rate, weight) of every bin of one level's readout."""
    assert 1 <= dead_bins <= DEAD_BINS_MAX
    results = []
    for i, count in enumerate(counts):
        window = [counts[j] if j >= 0 else 0 for j in range(i - 1, i - 1 - dead_bins, -1)]
        results.append(classify(count, window, shots, pixels))
    return results


def merge(states, rates, weights):
    """Merged rate, merged saturation flag and per-level saturation bits.

    Weights are 0 for every level that is not normal.
    """
    level_sat = 0
    for level, state in enumerate(states):
        if state == STATE_SATURATED:
            level_sat |= 1 << level
    if STATE_NORMAL not in states:
        if level_sat:
            return RATE_CEILING, 1, level_sat
        return 0, 0, level_sat

    # products of truncated mantissas, aligned to the weight sum's exponent
    total = sum(weights)
    total_exp, total_key = normalise(total, RECIP_KEY_BITS)
    numerator = 0
    for weight, rate in zip(weights, rates):
        weight_exp, weight_mantissa = mantissa(weight)
        rate_exp, rate_mantissa = mantissa(rate)
        shift = total_exp + 2 * (MERGE_MANTISSA_BITS - 1) - MERGE_GUARD_BITS - weight_exp - rate_exp
        numerator += (weight_mantissa * rate_mantissa) >> shift

    # numerator / (1.f x 2^e) with the reciprocal of 1.f
    inverse = reciprocal(total_key) >> (RECIP_FRACTION - MERGE_RECIP_BITS)
    shift = MERGE_RECIP_BITS + MERGE_GUARD_BITS
    mean = (numerator * inverse + (1 << (shift - 1))) >> shift
    assert mean <= RATE_MAX
    return mean, 0, level_sat


def mantissa(value):
    """Exponent and leading MERGE_MANTISSA_BITS bits of a value, 0 for 0."""
    if value == 0:
        return 0, 0
    exponent = value.bit_length() - 1
    return exponent, (value << (MERGE_MANTISSA_BITS - 1)) >> exponent


# float references

def rate_float(trials, count):
    return -math.log(1.0 - count / trials)


def level_float(count, window, shots, pixels):
    """State and float rate, with the fixed-point path's state decision."""
    state, _, weight = classify(count, window, shots, pixels)
    if state != STATE_NORMAL:
        return state, None, 0
    return state, rate_float(weight + count, count), weight


def merge_float(states, rates, weights):
    """Weighted mean of the normal levels' rates, in rate units."""
    total = sum(w for s, w in zip(states, weights) if s == STATE_NORMAL)
    if total == 0:
        return None
    return sum(w * r for s, r, w in zip(states, rates, weights) if s == STATE_NORMAL) / total


# accuracy sweep

def _rate_error(trials, count):
    return rate_fixed(trials, count) - rate_float(trials, count) * (1 << RATE_FRACTION)


def _summary(name, errors, references):
    worst = max(errors, key=abs)
    rms = math.sqrt(sum(e * e for e in errors) / len(errors))
    outside = sum(1 for e, r in zip(errors, references) if abs(e) > max(2.0, 0.01 * r))
    relative = max((abs(e) / r for e, r in zip(errors, references) if r > 200.0), default=0.0)
    print(f"{name}: {len(errors)} cases, max error {worst:+.2f} LSB, rms {rms:.3f} LSB, "
          f"max relative error above 200 LSB {100.0 * relative:.3f}%, outside max(2 LSB, 1%): {outside}")


def sweep(seed=1, random_cases=1000000, exhaustive_trials=2048, merge_cases=100000):
    import random
    rng = random.Random(seed)
    scale = 1 << RATE_FRACTION

    errors, references = [], []
    for trials in range(1, exhaustive_trials + 1):
        for count in range(trials):
            errors.append(_rate_error(trials, count))
            references.append(rate_float(trials, count) * scale)
    _summary(f"rate, every D <= {exhaustive_trials} and h < D", errors, references)

    errors, references = [], []
    top = (1 << TRIALS_BITS) - 1
    for _ in range(random_cases):
        trials = min(top, max(1, int(math.exp(rng.uniform(0.0, math.log(524280))))))
        count = rng.randrange(trials)
        errors.append(_rate_error(trials, count))
        references.append(rate_float(trials, count) * scale)
    _summary("rate, D log-uniform to 524280, h uniform", errors, references)

    merge_errors, end_errors, references = [], [], []
    for _ in range(merge_cases):
        ambient = math.exp(rng.uniform(math.log(1e-4), math.log(8.0)))
        states, rates, weights, exact = [], [], [], []
        for _ in range(4):
            if rng.random() < 0.25:
                states.append(STATE_BLIND)
                rates.append(0)
                weights.append(0)
                exact.append(0.0)
                continue
            trials = max(2, int(math.exp(rng.uniform(0.0, math.log(524280)))))
            rate = ambient * math.exp(rng.uniform(-1.5, 1.5))
            count = min(trials - 1, int(round(trials * (1.0 - math.exp(-rate)))))
            states.append(STATE_NORMAL)
            rates.append(rate_fixed(trials, count))
            weights.append(trials - count)
            exact.append(rate_float(trials, count) * scale)
        if STATE_NORMAL not in states:
            continue
        merged, _, _ = merge(states, rates, weights)
        reference = merge_float(states, rates, weights)
        merge_errors.append(merged - reference)
        end_errors.append(merged - merge_float(states, exact, weights))
        references.append(reference)
    _summary("merge against the float mean of the fixed rates", merge_errors, references)
    _summary("merge against the float mean of the float rates", end_errors, references)


if __name__ == "__main__":
    sweep()
