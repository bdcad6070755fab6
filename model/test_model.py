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
    result = model.run_frame(uplink.samples, users, 2, [(0, 0)] * model.ANTENNAS, 2)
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
    # the other user's combine is removed only as well as it is estimated
    check_convergence(gen_cases.Uplink(902, 2, snr_db=40.0, carrier=0.05, tone_slope=5e-4), 2,
                      phase_tolerance=0.005)


def main():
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
    sys.exit(main())
