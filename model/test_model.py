#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_model.py
# Self-checks of the reference model arithmetic
# ----------------------------------------------------------------------------
"""Self-checks of the reference model (pytest, or plain python3)."""

import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_cases      # noqa: E402
import yushan_model as model  # noqa: E402

CYCLE = 1 << 24

# Removal of the other users under test; --removal constant runs the checks on
# releases 1.0 to 1.4's removal, which the two-user checks must fail
REMOVAL = "turned"


def wrapped(phase):
    phase %= CYCLE
    return phase - CYCLE if phase >= CYCLE // 2 else phase


# ----------------------------------------------------------------------------
# Rounding and saturation
# ----------------------------------------------------------------------------

def test_rne_ties_to_even():
    cases = [
        (1, 1, 0), (3, 1, 2), (5, 1, 2), (-1, 1, 0), (-3, 1, -2),
        (5, 2, 1), (6, 2, 2), (10, 2, 2), (14, 2, 4), (-6, 2, -2), (-10, 2, -2), (-7, 2, -2),
        (3 << 14, 15, 2), (1 << 14, 15, 0), ((1 << 14) + 1, 15, 1), (-(1 << 14), 15, 0),
        (12345, 0, 12345),
    ]
    for x, k, expected in cases:
        assert model.rne(x, k) == expected, (x, k)


def test_sat():
    assert model.sat(32768, 16) == 32767
    assert model.sat(-32769, 16) == -32768
    assert model.sat(-32768, 16) == -32768
    assert model.sat(131072, 18) == 131071
    assert model.sat(77, 16) == 77
    assert model.rs(65535 << 14, 15, 16) == 32767
    assert model.rs(-(65537 << 14), 15, 16) == -32768


# ----------------------------------------------------------------------------
# Sine table
# ----------------------------------------------------------------------------

def test_sine_quadrants():
    assert model.sincos(0) == (0, 32767)
    assert model.sincos(1 << 22) == (32767, 0)
    assert model.sincos(1 << 23) == (0, -32767)
    assert model.sincos(3 << 22) == (-32767, 0)
    assert model.sincos((1 << 13) - 1) == model.sincos(0)
    assert model.sincos(1 << 13) == model.sincos(1 << 14)
    assert model.sincos(CYCLE - (1 << 13)) == model.sincos(0)
    for idx in range(1024):
        sin, cos = model.sincos(idx << 14)
        angle = 2 * math.pi * idx / 1024
        assert abs(sin - 32767 * math.sin(angle)) <= 0.5 + 1e-9, idx
        assert abs(cos - 32767 * math.cos(angle)) <= 0.5 + 1e-9, idx


# ----------------------------------------------------------------------------
# CORDIC
# ----------------------------------------------------------------------------

# 16 steps leave atan(2^-15), 81.5 phase units, and the floor shifts add a few
# units of the input's own angular resolution
def cordic_tolerance(radius):
    return 100 + 4 * CYCLE / (2 * math.pi * radius)


def test_cordic_known_angles():
    assert model.cordic(0, 0) == 0
    for radius in (1 << 29, 1 << 20, 50000, 5000, 500):
        for degrees in list(range(0, 360, 7)) + [45, 90, 135, 180, 225, 270, 315, 359]:
            angle = degrees / 360
            x = round(radius * math.cos(2 * math.pi * angle))
            y = round(radius * math.sin(2 * math.pi * angle))
            x = min(x, (1 << 29) - 1)
            y = min(y, (1 << 29) - 1)
            exact = math.atan2(y, x) / (2 * math.pi) * CYCLE
            error = wrapped(model.cordic(x, y) - round(exact))
            assert abs(error) <= cordic_tolerance(radius), (radius, degrees, error)
    limit = cordic_tolerance(1 << 29)
    assert abs(wrapped(model.cordic(-(1 << 29), 0) - (1 << 23))) <= limit
    assert abs(wrapped(model.cordic(-(1 << 29), -(1 << 29)) + (3 << 21))) <= limit


# ----------------------------------------------------------------------------
# Reciprocal
# ----------------------------------------------------------------------------

def test_reciprocal():
    # Linear interpolation over 1/64 of an octave leaves up to 2^-13.9 of relative
    # error between the table points, so 2^-16 holds at the points only.
    worst_points = 0.0
    worst_between = 0.0
    for i in range(64):
        for f in range(1024):
            mantissa = (1 << 29) | (i << 23) | (f << 13)
            e, index, fraction, recip = model.reciprocal(mantissa)
            assert (e, index, fraction) == (29, i, f)
            exact = 2 ** 46 / mantissa
            error = abs(recip - exact) / exact
            worst_between = max(worst_between, error)
            if f == 0:
                worst_points = max(worst_points, error)
    assert worst_points <= 2 ** -16, worst_points
    assert worst_between <= 2 ** -13.5, worst_between
    for power in (1, 2, 3, 1000, (1 << 29) - 1):
        e, _, _, recip = model.reciprocal(power)
        exact = 2 ** (17 + e) / power
        assert abs(recip - exact) / exact <= 2 ** -13.5, power


# ----------------------------------------------------------------------------
# Convergence on a synthetic frame
# ----------------------------------------------------------------------------

IMAGE_TOLERANCE = 200    # Q15, about 0.006
PHASE_TOLERANCE = 0.002  # cycles
SLOPE_TOLERANCE = 1000   # phase units per tone, about 6e-5 cycles


def check_convergence(uplink, users, check_phases=True, phase_tolerance=PHASE_TOLERANCE):
    result = model.run_frame(uplink.samples, users, 2, [(0, 0)] * model.ANTENNAS, 2,
                             removal=REMOVAL)
    for antenna in range(model.ANTENNAS):
        truth = gen_cases.q15(uplink.imbalance[antenna])
        estimate = result.image[antenna]
        assert abs(estimate[0] - truth[0]) <= IMAGE_TOLERANCE, (antenna, estimate, truth)
        assert abs(estimate[1] - truth[1]) <= IMAGE_TOLERANCE, (antenna, estimate, truth)
    if not check_phases:
        return
    for user in range(users):
        for symbol in range(1, model.SYMBOLS):
            measured = result.cpe[user][symbol] - result.cpe[user][0]
            truth = (uplink.phase[user][symbol] - uplink.phase[user][0]) * CYCLE
            error = wrapped(measured - round(truth)) / CYCLE
            assert abs(error) <= phase_tolerance, (user, symbol, error)
        truth = round(uplink.expected_slope(user) * CYCLE)
        error = wrapped(result.slope[user] - truth)
        assert abs(error) <= SLOPE_TOLERANCE, (user, error)


def test_convergence_one_user():
    check_convergence(gen_cases.Uplink(900, 1, snr_db=40.0, carrier=0.05, tone_slope=5e-4), 1)


def test_image_two_users():
    check_convergence(gen_cases.Uplink(901, 2), 2, check_phases=False)


def test_convergence_two_users():
    check_convergence(gen_cases.Uplink(902, 2, snr_db=40.0, carrier=0.05, tone_slope=5e-4), 2)


# ----------------------------------------------------------------------------
# Two users with opposite offsets over the iterations
# ----------------------------------------------------------------------------

TWO_USER_TOLERANCE = 0.005   # cycles, after three iterations on these frames only
NOISE_ALLOWANCE    = 0.0002  # cycles that one more iteration may add at the noise floor
TWO_USER_SEEDS     = [903, 904] + list(range(906, 916))
OFFSET_STEPS       = (0.004, 0.0055, 0.006)


def flat_uplink(seed, offset, amplitude=4000):
    """Two users on flat channels, turning by +offset and -offset cycles a symbol.

    No image and no noise. Both tones of a pair carry one training sign, and half of
    the pair and mirror-pair sign products are +1 (section 3.9).
    """
    rng = gen_cases.random.Random(seed)
    users = 2
    gains = [[gen_cases.cmath.rect(amplitude, rng.uniform(0, 2 * math.pi))
              for _ in range(model.ANTENNAS)] for _ in range(users)]
    start = [rng.random() for _ in range(users)]
    phase = [[start[u] + (offset if u == 0 else -offset) * s for s in range(model.SYMBOLS)]
             for u in range(users)]
    half = model.PAIRS // 2
    lower = [rng.choice((-1, 1)) for _ in range(half)]
    upper = [lower[half - 1 - k] * (-1) ** (half - 1 - k) for k in range(half)]
    signs = lower + upper
    samples = [[[None] * model.TONES for _ in range(model.ANTENNAS)]
               for _ in range(model.SYMBOLS)]
    for s in range(model.SYMBOLS):
        for a in range(model.ANTENNAS):
            total = sum(gains[u][a] * model.P_MATRIX[u][s]
                        * gen_cases.cmath.exp(2j * math.pi * phase[u][s]) for u in range(users))
            for i in range(model.TONES):
                value = total * signs[i // 2]
                samples[s][a][i] = (round(value.real), round(value.imag))
    return samples, phase


def phase_errors(samples, phase, users, lanes, removal):
    """Largest symbol-phase error against symbol 0, in cycles, after each of three iterations."""
    trace = model.Trace(samples=False)
    model.run_frame(samples, users, 3, [(0, 0)] * model.ANTENNAS, lanes, trace, removal)
    cpe = [[0] * model.SYMBOLS for _ in range(users)]
    errors = []
    for iteration in range(3):
        for record in trace.angles:
            if record["iteration"] == iteration and record["kind"].startswith("cpe"):
                cpe[record["user"]][int(record["kind"][3:])] = record["new"]
        worst = 0.0
        for user in range(users):
            for symbol in range(1, model.SYMBOLS):
                truth = round((phase[user][symbol] - phase[user][0]) * CYCLE)
                error = wrapped(cpe[user][symbol] - cpe[user][0] - truth) / CYCLE
                worst = max(worst, abs(error))
        errors.append(worst)
    return errors


def two_user_frames():
    for offset in OFFSET_STEPS:
        yield f"flat {offset}", flat_uplink(1, offset)
    for seed in TWO_USER_SEEDS:
        uplink = gen_cases.Uplink(seed, 2, snr_db=40.0, carrier=0.05, tone_slope=5e-4)
        yield f"seed {seed}", (uplink.samples, uplink.phase)


def check_two_users(removal):
    failures = []
    for name, (samples, phase) in two_user_frames():
        for lanes in (1, 2):
            errors = phase_errors(samples, phase, 2, lanes, removal)
            grows = any(later > earlier + NOISE_ALLOWANCE
                        for earlier, later in zip(errors, errors[1:]))
            if grows or errors[-1] > TWO_USER_TOLERANCE:
                failures.append(f"{name}, {lanes} lane(s): "
                                + ", ".join(f"{value:.4f}" for value in errors))
    assert not failures, "phase error over iterations 1, 2, 3: " + "; ".join(failures)


def test_two_users_over_iterations():
    check_two_users(REMOVAL)


def main(argv):
    global REMOVAL
    if argv[:1] == ["--removal"] and len(argv) == 2 and argv[1] in model.REMOVALS:
        REMOVAL = argv[1]
    elif argv:
        print(f"usage: test_model.py [--removal {'|'.join(model.REMOVALS)}]")
        return 2
    tests = [(name, value) for name, value in sorted(globals().items())
             if name.startswith("test_") and callable(value)]
    failures = 0
    for name, test in tests:
        try:
            test()
            print(f"PASS {name}")
        except AssertionError as error:
            failures += 1
            print(f"FAIL {name}: {error}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
