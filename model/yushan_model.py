#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# yushan_model.py
# Bit-exact reference model of one estimator frame
# ----------------------------------------------------------------------------
"""Bit-exact reference model of one Yushan-EST frame.

Arithmetic helpers (integers only):
    rne(x, k), sat(x, w), rs(x, k, w)     rounding and saturation
    sincos(theta)                         table sine and cosine of a 24-bit phase
    cordic(x, y, stages=None)             vectoring angle, stages collects (X, Y, Z)
    reciprocal(power)                     (e, i, f, recip) of the image divide
    image_update(beta, corr, power)       (new beta, ratio, reciprocal fields)

Frame:
    run_frame(samples, users, iterations, image_init, num_lanes, trace=None, removal="turned")
        samples[s][a][i] holds (I, Q) of symbol s, antenna a, tone index i.
        removal="constant" takes the other users out as releases 1.0 to 1.4 do.
        Returns a FrameResult: beats (data, user, resid, last), cpe[u][s],
        slope[u], image[a], channel and residual words and saturation counts.
    Trace(samples=True)
        Passed as trace=, it records per sample (y, ym, m, z, theta, sin, cos,
        r, pr, q), per tone (H, R), per pass (c, g, C, Pw), every removal of
        another user, every CORDIC angle with its stages and every image ratio. Trace.write(handle) prints them.

Case files:
    beats_to_samples, samples_to_beats, read_case, write_case_expected
    python3 model/yushan_model.py --case tests/cases/NAME
    python3 model/yushan_model.py --check-all [--removal constant]
    python3 model/yushan_model.py --case tests/cases/NAME --trace FILE [--frame K]
"""

import argparse
import glob
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_tables  # noqa: E402

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

TONES        = 484
PAIRS        = 242
SYMBOLS      = 4
ANTENNAS     = 4
MAX_USERS    = 4
BEATS        = SYMBOLS * TONES
PHASE_BITS   = 24
PHASE_MASK   = (1 << PHASE_BITS) - 1
ACC_BITS     = 30
CORDIC_STEPS = 16
WIDE_BITS    = 32
NORM_FLOOR   = 1 << 26
RECIP_SHIFT  = 44
REMOVALS     = ("turned", "constant")

P_MATRIX = [
    [1, -1, 1, 1],
    [1, 1, -1, 1],
    [1, 1, 1, -1],
    [-1, 1, 1, 1],
]

SINE        = gen_tables.sine_table()
RECIP       = gen_tables.recip_table()
RECIP_SLOPE = gen_tables.slope_table()
ATAN        = gen_tables.atan_table()

SATURATION_KEYS = (
    "image_multiply",
    "image_subtract",
    "rotation",
    "combine",
    "correlation",
    "removal",
    "neighbour",
    "residual_product",
    "residual_combine",
    "power",
    "ratio",
    "beta",
)


# ----------------------------------------------------------------------------
# Arithmetic helpers
# ----------------------------------------------------------------------------

def rne(x, k):
    if k == 0:
        return x
    quotient = x >> k
    remainder = x - (quotient << k)
    half = 1 << (k - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def sat(x, w):
    high = (1 << (w - 1)) - 1
    low = -(1 << (w - 1))
    if x > high:
        return high
    if x < low:
        return low
    return x


def rs(x, k, w):
    return sat(rne(x, k), w)


def signed(value, w):
    value &= (1 << w) - 1
    return value - (1 << w) if value >> (w - 1) else value


def tone_number(index):
    return index - 244 if index < 242 else index - 239


def mirror_index(index):
    return TONES - 1 - index


def sincos(theta):
    idx = ((theta + (1 << 13)) >> 14) & 1023
    quadrant = idx >> 8
    m = idx & 255
    if quadrant == 0:
        return SINE[m], SINE[256 - m]
    if quadrant == 1:
        return SINE[256 - m], -SINE[m]
    if quadrant == 2:
        return -SINE[m], -SINE[256 - m]
    return -SINE[256 - m], SINE[m]


def cordic(x, y, stages=None):
    """Vectoring CORDIC angle of (x, y) as a 24-bit phase."""
    if x == 0 and y == 0:
        return 0
    big_x, big_y, z = x, y, 0
    if big_x < 0:
        big_x, big_y, z = -big_x, -big_y, 1 << 23
    if stages is not None:
        stages.append((big_x, big_y, z))
    for i in range(CORDIC_STEPS):
        if big_y >= 0:
            big_x, big_y, z = big_x + (big_y >> i), big_y - (big_x >> i), z + ATAN[i]
        else:
            big_x, big_y, z = big_x - (big_y >> i), big_y + (big_x >> i), z - ATAN[i]
        assert -(1 << 31) <= big_x < (1 << 31) and -(1 << 31) <= big_y < (1 << 31)
        if stages is not None:
            stages.append((big_x, big_y, z))
    return z & PHASE_MASK


def reciprocal(power):
    """Normalized table reciprocal: returns (e, i, f, recip) for power > 0."""
    e = power.bit_length() - 1
    mantissa = power << (29 - e)
    i = (mantissa >> 23) & 63
    f = (mantissa >> 13) & 1023
    recip = RECIP[i] - rne(RECIP_SLOPE[i] * f, 10)
    return e, i, f, recip


def image_update(beta, corr, power, counts=None):
    """Returns (new beta, ratio, (e, i, f, recip))."""
    if power == 0:
        ratio = (0, 0)
        fields = (0, 0, 0, 0)
    else:
        fields = reciprocal(power)
        e, recip = fields[0], fields[3]
        ratio_i = rne(corr[0] * recip, e + 3)
        ratio_q = rne(corr[1] * recip, e + 3)
        ratio = (sat(ratio_i, 16), sat(ratio_q, 16))
        if counts is not None:
            counts["ratio"] += (ratio[0] != ratio_i) + (ratio[1] != ratio_q)
    new_i = rne(beta[0], 1) + ratio[0]
    new_q = rne(beta[1], 1) + ratio[1]
    new_beta = (sat(new_i, 16), sat(new_q, 16))
    if counts is not None:
        counts["beta"] += (new_beta[0] != new_i) + (new_beta[1] != new_q)
    return new_beta, ratio, fields


def remove_others(user, users, corr, cpe, counts=None, records=None):
    """Other users of the frame taken out of user's symbol correlations (section 3.7)."""
    total = [list(value) for value in corr]
    for other in range(users):
        if other == user:
            continue

        # the other user's code, turned by the phase difference of the estimates
        code = []
        for symbol in range(SYMBOLS):
            sin, cos = sincos((cpe[other][symbol] - cpe[user][symbol]) & PHASE_MASK)
            sign = P_MATRIX[user][symbol] * P_MATRIX[other][symbol]
            code.append((sign * cos, sign * sin))
        mean = (rne(sum(v[0] for v in code), 2), rne(sum(v[1] for v in code), 2))
        centred = [(v[0] - mean[0], v[1] - mean[1]) for v in code]
        norm = max((1 << 30) - mean[0] * mean[0] - mean[1] * mean[1], NORM_FLOOR)
        recip = (1 << RECIP_SHIFT) // norm

        # the other user's combine against the centred code
        sum_i = sum(e[0] * x[0] + e[1] * x[1] for e, x in zip(centred, corr))
        sum_q = sum(e[0] * x[1] - e[1] * x[0] for e, x in zip(centred, corr))
        proj = (rs(sum_i, 17, WIDE_BITS), rs(sum_q, 17, WIDE_BITS))
        weight = (rs(proj[0] * recip, 14, WIDE_BITS), rs(proj[1] * recip, 14, WIDE_BITS))

        terms = []
        for symbol in range(SYMBOLS):
            b_i, b_q = code[symbol]
            term = (rs(b_i * weight[0] - b_q * weight[1], 15, WIDE_BITS),
                    rs(b_i * weight[1] + b_q * weight[0], 15, WIDE_BITS))
            total[symbol][0] -= term[0]
            total[symbol][1] -= term[1]
            terms.append(term)
        if records is not None:
            records.append({"user": user, "other": other, "code": code, "mean": mean,
                            "norm": norm, "recip": recip, "proj": proj, "weight": weight,
                            "terms": terms})

    result = []
    for value in total:
        limited = [sat(value[0], ACC_BITS), sat(value[1], ACC_BITS)]
        if counts is not None:
            counts["removal"] += (limited[0] != value[0]) + (limited[1] != value[1])
        result.append(limited)
    return result


# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------

class Trace:
    """Intermediate values of a frame, in issue order."""

    def __init__(self, samples=True):
        self.keep_samples = samples
        self.samples = []
        self.tones = []
        self.sums = []
        self.removals = []
        self.angles = []
        self.ratios = []

    def write(self, handle):
        for record in self.samples:
            handle.write("sample " + _fields(record) + "\n")
        for record in self.tones:
            handle.write("tone " + _fields(record) + "\n")
        for record in self.sums:
            handle.write("sums " + _fields(record) + "\n")
        for record in self.removals:
            handle.write("removal " + _fields(record) + "\n")
        for record in self.angles:
            handle.write("angle " + _fields(record) + "\n")
        for record in self.ratios:
            handle.write("ratio " + _fields(record) + "\n")


def _fields(record):
    return " ".join(f"{key}={value}" for key, value in record.items())


# ----------------------------------------------------------------------------
# Frame
# ----------------------------------------------------------------------------

class FrameResult:
    def __init__(self):
        self.beats = []
        self.cpe = [[0] * SYMBOLS for _ in range(MAX_USERS)]
        self.slope = [0] * MAX_USERS
        self.image = [(0, 0)] * ANTENNAS
        self.channel_words = [[0] * PAIRS for _ in range(MAX_USERS)]
        self.residual_words = [0] * PAIRS
        self.saturations = {key: 0 for key in SATURATION_KEYS}
        self.passes = 0

    def final_words(self):
        words = []
        for user in range(MAX_USERS):
            for symbol in range(SYMBOLS):
                words.append(self.cpe[user][symbol])
        words.extend(self.slope)
        words.extend(pack_iq(value) for value in self.image)
        return words


def pack_iq(value):
    return ((value[0] & 0xFFFF) << 16) | (value[1] & 0xFFFF)


def unpack_iq(word):
    return signed(word >> 16, 16), signed(word, 16)


def clamp_users(users):
    users &= 7
    return min(max(users, 1), MAX_USERS)


def clamp_iterations(iterations):
    iterations &= 3
    return iterations if iterations else 1


def run_frame(samples, users, iterations, image_init, num_lanes=2, trace=None,
              removal="turned"):
    assert removal in REMOVALS
    users = clamp_users(users)
    iterations = clamp_iterations(iterations)
    assert 1 <= num_lanes <= 3
    result = FrameResult()
    counts = result.saturations
    keep_samples = trace is not None and trace.keep_samples

    cpe = [[0] * SYMBOLS for _ in range(MAX_USERS)]
    slope = [0] * MAX_USERS
    beta = [tuple(value) for value in image_init]
    passes = (users + num_lanes - 1) // num_lanes
    result.passes = passes

    def rs_count(x, k, w, key):
        value = rne(x, k)
        limited = sat(value, w)
        if limited != value:
            counts[key] += 1
        return limited

    for iteration in range(iterations):
        for group in range(passes):
            first = group == 0
            pass_users = list(range(group * num_lanes, min(users, (group + 1) * num_lanes)))
            corr_c = {u: [[0, 0] for _ in range(SYMBOLS)] for u in pass_users}
            corr_g = {u: [0, 0] for u in pass_users}
            corr_img = [[0, 0] for _ in range(ANTENNAS)]
            corr_pow = [0] * ANTENNAS

            for pair in range(PAIRS):
                words = {u: 0 for u in pass_users}
                resid_word = 0
                for antenna in range(ANTENNAS):
                    b_i, b_q = beta[antenna]
                    pair_h = {u: [] for u in pass_users}
                    for tone in range(2):
                        index = 2 * pair + tone
                        n = tone_number(index)
                        mirror = mirror_index(index)
                        pr_all = {u: [] for u in pass_users}
                        q_all = []

                        for symbol in range(SYMBOLS):
                            y_i, y_q = samples[symbol][antenna][index]
                            ym_i, ym_q = samples[symbol][antenna][mirror]

                            # image compensation
                            m_i = rs_count(b_i * ym_i + b_q * ym_q, 15, 16, "image_multiply")
                            m_q = rs_count(b_q * ym_i - b_i * ym_q, 15, 16, "image_multiply")
                            z_i = y_i - m_i
                            z_q = y_q - m_q
                            z_i_sat = sat(z_i, 16)
                            z_q_sat = sat(z_q, 16)
                            counts["image_subtract"] += (z_i != z_i_sat) + (z_q != z_q_sat)
                            z_i, z_q = z_i_sat, z_q_sat

                            # user lanes
                            lane_records = []
                            for user in pass_users:
                                theta = (cpe[user][symbol] + n * slope[user]) & PHASE_MASK
                                sin, cos = sincos(theta)
                                r_i = rs_count(z_i * cos + z_q * sin, 15, 16, "rotation")
                                r_q = rs_count(z_q * cos - z_i * sin, 15, 16, "rotation")
                                sign = P_MATRIX[user][symbol]
                                pr_all[user].append((sign * r_i, sign * r_q))
                                if keep_samples:
                                    lane_records.append({
                                        "user": user, "theta": theta, "sin": sin, "cos": cos,
                                        "r": (r_i, r_q), "pr": (sign * r_i, sign * r_q),
                                    })

                            # residual product
                            q = None
                            if first:
                                q_i = rs_count(z_i * ym_i - z_q * ym_q, 15, 18, "residual_product")
                                q_q = rs_count(z_i * ym_q + z_q * ym_i, 15, 18, "residual_product")
                                q = (q_i, q_q)
                                q_all.append(q)
                                corr_img[antenna][0] += q_i
                                corr_img[antenna][1] += q_q
                                corr_pow[antenna] += rs_count(ym_i * ym_i + ym_q * ym_q,
                                                              15, 18, "power")

                            if keep_samples:
                                trace.samples.append({
                                    "iteration": iteration, "pass": group, "pair": pair,
                                    "antenna": antenna, "tone": tone, "symbol": symbol,
                                    "n": n, "y": (y_i, y_q), "ym": (ym_i, ym_q),
                                    "m": (m_i, m_q), "z": (z_i, z_q),
                                    "lanes": lane_records, "q": q,
                                })

                        # symbol combine and phase correlation
                        for user in pass_users:
                            pr = pr_all[user]
                            h_i = rs_count(sum(v[0] for v in pr), 2, 16, "combine")
                            h_q = rs_count(sum(v[1] for v in pr), 2, 16, "combine")
                            pair_h[user].append((h_i, h_q))
                            # releases 1.0 to 1.4 take the other users' combines out
                            # of the lane's own samples, as constant over the symbols
                            cross = []
                            if removal == "constant":
                                for other in (v for v in range(users) if v != user):
                                    signs = [P_MATRIX[user][s] * P_MATRIX[other][s]
                                             for s in range(SYMBOLS)]
                                    k_i = rne(sum(signs[s] * pr[s][0] for s in range(SYMBOLS)), 2)
                                    k_q = rne(sum(signs[s] * pr[s][1] for s in range(SYMBOLS)), 2)
                                    cross.append((signs, k_i, k_q))
                            for symbol in range(SYMBOLS):
                                p_i, p_q = pr[symbol]
                                d_i = p_i - sum(signs[symbol] * k_i for signs, k_i, _ in cross)
                                d_q = p_q - sum(signs[symbol] * k_q for signs, _, k_q in cross)
                                corr_c[user][symbol][0] += rs_count(d_i * h_i + d_q * h_q,
                                                                    15, 18, "correlation")
                                corr_c[user][symbol][1] += rs_count(d_q * h_i - d_i * h_q,
                                                                    15, 18, "correlation")
                            words[user] |= pack_iq((h_i, h_q)) << (32 * (4 * tone + antenna))
                            if trace is not None:
                                trace.tones.append({
                                    "iteration": iteration, "pass": group, "user": user,
                                    "pair": pair, "antenna": antenna, "tone": tone,
                                    "H": (h_i, h_q),
                                })

                        # residual combine
                        if first:
                            r_i = rs_count(sum(v[0] for v in q_all), 2, 16, "residual_combine")
                            r_q = rs_count(sum(v[1] for v in q_all), 2, 16, "residual_combine")
                            resid_word |= pack_iq((r_i, r_q)) << (32 * (4 * tone + antenna))
                            if trace is not None:
                                trace.tones.append({
                                    "iteration": iteration, "pass": group, "user": "resid",
                                    "pair": pair, "antenna": antenna, "tone": tone,
                                    "R": (r_i, r_q),
                                })

                    # neighbour correlation
                    for user in pass_users:
                        (h0_i, h0_q), (h1_i, h1_q) = pair_h[user]
                        corr_g[user][0] += rs_count(h1_i * h0_i + h1_q * h0_q, 15, 18, "neighbour")
                        corr_g[user][1] += rs_count(h1_q * h0_i - h1_i * h0_q, 15, 18, "neighbour")

                for user in pass_users:
                    result.channel_words[user][pair] = words[user]
                if first:
                    result.residual_words[pair] = resid_word

            # accumulators hold exact sums; 30 bits are never exceeded
            limit = 1 << (ACC_BITS - 1)
            for user in pass_users:
                for value in [v for pair_sum in corr_c[user] for v in pair_sum] + corr_g[user]:
                    assert -limit <= value < limit
            for antenna in range(ANTENNAS):
                assert -limit <= corr_img[antenna][0] < limit
                assert -limit <= corr_img[antenna][1] < limit
                assert 0 <= corr_pow[antenna] < limit

            if trace is not None:
                trace.sums.append({
                    "iteration": iteration, "pass": group, "users": pass_users,
                    "c": {u: [tuple(v) for v in corr_c[u]] for u in pass_users},
                    "g": {u: tuple(corr_g[u]) for u in pass_users},
                    "C": [tuple(v) for v in corr_img] if first else None,
                    "Pw": list(corr_pow) if first else None,
                })

            # other users out, with every estimate as it stands before this update
            if removal == "turned":
                records = trace.removals if trace is not None else None
                removed = {u: remove_others(u, users, corr_c[u], cpe, counts, records)
                           for u in pass_users}
                for record in records or []:
                    record.setdefault("iteration", iteration)
                    record.setdefault("pass", group)
                corr_c.update(removed)

            # update of the pass's users
            for user in pass_users:
                for symbol in range(SYMBOLS):
                    stages = [] if trace is not None else None
                    x, y = corr_c[user][symbol]
                    angle = cordic(x, y, stages)
                    old = cpe[user][symbol]
                    cpe[user][symbol] = (old + angle) & PHASE_MASK
                    if trace is not None:
                        trace.angles.append({
                            "iteration": iteration, "pass": group, "user": user,
                            "kind": f"cpe{symbol}", "input": (x, y), "angle": angle,
                            "old": old, "new": cpe[user][symbol], "stages": stages,
                        })
                stages = [] if trace is not None else None
                x, y = corr_g[user]
                angle = cordic(x, y, stages)
                old = slope[user]
                slope[user] = (old + angle) & PHASE_MASK
                if trace is not None:
                    trace.angles.append({
                        "iteration": iteration, "pass": group, "user": user,
                        "kind": "slope", "input": (x, y), "angle": angle,
                        "old": old, "new": slope[user], "stages": stages,
                    })

            if first:
                for antenna in range(ANTENNAS):
                    old = beta[antenna]
                    new, ratio, fields = image_update(old, corr_img[antenna],
                                                      corr_pow[antenna], counts)
                    beta[antenna] = new
                    if trace is not None:
                        e, i, f, recip = fields
                        trace.ratios.append({
                            "iteration": iteration, "antenna": antenna,
                            "C": tuple(corr_img[antenna]), "Pw": corr_pow[antenna],
                            "e": e, "i": i, "f": f, "recip": recip, "ratio": ratio,
                            "old": old, "new": new,
                        })

    # estimate stream
    for user in range(users):
        for pair in range(PAIRS):
            result.beats.append((result.channel_words[user][pair], user, 0, 0))
    for pair in range(PAIRS):
        last = 1 if pair == PAIRS - 1 else 0
        result.beats.append((result.residual_words[pair], 0, 1, last))

    result.cpe = cpe
    result.slope = slope
    result.image = beta
    return result


# ----------------------------------------------------------------------------
# Beats and case files
# ----------------------------------------------------------------------------

def beats_to_samples(beats):
    samples = [[[None] * TONES for _ in range(ANTENNAS)] for _ in range(SYMBOLS)]
    for k, beat in enumerate(beats):
        symbol, index = divmod(k, TONES)
        for antenna in range(ANTENNAS):
            samples[symbol][antenna][index] = unpack_iq(beat >> (32 * antenna))
    return samples


def samples_to_beats(samples):
    beats = []
    for symbol in range(SYMBOLS):
        for index in range(TONES):
            beat = 0
            for antenna in range(ANTENNAS):
                beat |= pack_iq(samples[symbol][antenna][index]) << (32 * antenna)
            beats.append(beat)
    return beats


def pack_cfg(users, iterations, image_init):
    word = ((users & 0xFF) << 136) | ((iterations & 0xFF) << 128)
    for antenna, value in enumerate(image_init):
        word |= pack_iq(value) << (32 * antenna)
    return word


def unpack_cfg(word):
    users = (word >> 136) & 0xFF
    iterations = (word >> 128) & 0xFF
    image_init = [unpack_iq(word >> (32 * antenna)) for antenna in range(ANTENNAS)]
    return users, iterations, image_init


def pack_est(beat):
    data, user, resid, last = beat
    return (last << 259) | (resid << 258) | (user << 256) | data


def read_hex(path):
    lines = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                lines.append(int(text, 16))
    return lines


def read_header(path):
    with open(path) as handle:
        return handle.readline().strip()


def lanes_of_case(prefix):
    header = read_header(prefix + ".cfg.hex")
    if "NUM_LANES" in header:
        return int(header.split("NUM_LANES")[1].split()[0].strip("=, "))
    return 2


def read_case(prefix):
    """Returns a list of frames (users, iterations, image_init, samples)."""
    configs = read_hex(prefix + ".cfg.hex")
    beats = read_hex(prefix + ".samples.hex")
    assert len(beats) == BEATS * len(configs), prefix
    frames = []
    for number, word in enumerate(configs):
        users, iterations, image_init = unpack_cfg(word)
        frame_beats = beats[number * BEATS:(number + 1) * BEATS]
        frames.append((users, iterations, image_init, beats_to_samples(frame_beats)))
    return frames


def expected_lines(results):
    est, final = [], []
    for result in results:
        est.extend(f"{pack_est(beat):065x}" for beat in result.beats)
        final.extend(f"{word:08x}" for word in result.final_words())
    return est, final


def check_case(prefix, num_lanes=None, log=sys.stdout, removal="turned"):
    if num_lanes is None:
        num_lanes = lanes_of_case(prefix)
    results = [run_frame(samples, users, iterations, image_init, num_lanes, removal=removal)
               for users, iterations, image_init, samples in read_case(prefix)]
    est, final = expected_lines(results)
    failures = 0
    for suffix, lines in ((".est.hex", est), (".final.hex", final)):
        committed = [f"{value:0{len(lines[0])}x}" for value in read_hex(prefix + suffix)]
        if committed == lines:
            continue
        failures += 1
        if len(committed) != len(lines):
            log.write(f"{prefix}{suffix}: {len(committed)} lines, model gives {len(lines)}\n")
        for number, (old, new) in enumerate(zip(committed, lines)):
            if old != new:
                log.write(f"{prefix}{suffix}: first difference at data line {number}\n"
                          f"  file  {old}\n  model {new}\n")
                break
    name = os.path.basename(prefix)
    log.write(f"{name}: {'FAIL' if failures else 'PASS'} "
              f"({len(results)} frame(s), NUM_LANES {num_lanes})\n")
    return failures == 0


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main(argv):
    parser = argparse.ArgumentParser(description="Yushan-EST reference model")
    parser.add_argument("--case", action="append", default=[],
                        help="case prefix, for example tests/cases/workload")
    parser.add_argument("--check-all", action="store_true",
                        help="check every case in the case directory")
    parser.add_argument("--cases", default=None,
                        help="case directory of --check-all (default: tests/cases_1_5, or "
                             "tests/cases with --removal constant)")
    parser.add_argument("--removal", choices=REMOVALS, default="turned",
                        help="removal of the other users (constant: releases 1.0 to 1.4)")
    parser.add_argument("--lanes", type=int, help="NUM_LANES (default from the case)")
    parser.add_argument("--trace", help="write the trace of one frame to this file")
    parser.add_argument("--frame", type=int, default=0, help="frame of the case to trace")
    args = parser.parse_args(argv)

    prefixes = [prefix[:-len(".cfg.hex")] if prefix.endswith(".cfg.hex") else prefix
                for prefix in args.case]
    if args.check_all:
        folder = "cases" if args.removal == "constant" else "cases_1_5"
        root = args.cases or os.path.join(os.path.dirname(os.path.abspath(__file__)), "..",
                                          "tests", folder)
        prefixes += sorted(path[:-len(".cfg.hex")]
                           for path in glob.glob(os.path.join(root, "*.cfg.hex")))
    if not prefixes:
        parser.error("give --case or --check-all")

    if args.trace:
        prefix = prefixes[0]
        lanes = args.lanes or lanes_of_case(prefix)
        users, iterations, image_init, samples = read_case(prefix)[args.frame]
        trace = Trace()
        run_frame(samples, users, iterations, image_init, lanes, trace, args.removal)
        with open(args.trace, "w") as handle:
            trace.write(handle)
        return 0

    passed = all([check_case(prefix, args.lanes, removal=args.removal) for prefix in prefixes])
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
