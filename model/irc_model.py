#!/usr/bin/env python3
# ============================================================================
# irc_model.py  --  bit-exact reference model of the slice arithmetic
# ============================================================================

import sys

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

FLOOR     = 256
NUM_ANT   = 4
DIM       = 8
NUM_X     = 28
RES_BEATS = 8

# beat-0 positions of the upper covariance entries (p, q) -> value index of re
UPPER_POS = {
    (0, 1): 4,
    (0, 2): 6,
    (0, 3): 8,
    (1, 2): 10,
    (1, 3): 12,
    (2, 3): 14,
}

# ----------------------------------------------------------------------------
# Integer arithmetic
# ----------------------------------------------------------------------------


def sat16(x):
    return max(-32768, min(32767, x))


def rnd(x, s):
    if s == 0:
        return x
    return (x + (1 << (s - 1))) >> s


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def e_code(x):
    return rnd(x, 1)


def conj(z):
    return (z[0], sat16(-z[1]))


# ----------------------------------------------------------------------------
# Headers and records
# ----------------------------------------------------------------------------


def make_header(site, carrier, rb, group, exps):
    h = (site & 1)
    h |= (carrier & 0xF) << 1
    h |= (rb & 0x1FF) << 5
    h |= (group & 0x7) << 14
    for v in range(NUM_ANT):
        h |= (exps[v] & 0xF) << (17 + 4 * v)
    return h


def parse_header(h):
    return dict(
        site=h & 1,
        carrier=(h >> 1) & 0xF,
        rb=(h >> 5) & 0x1FF,
        group=(h >> 14) & 0x7,
        exps=[(h >> (17 + 4 * v)) & 0xF for v in range(NUM_ANT)],
    )


def make_record(cov, sketch):
    beat0 = 0
    for k in range(16):
        beat0 |= (cov[k] & 0xFFFF) << (16 * k)
    beat1 = 0
    for v in range(NUM_ANT):
        for n in range(NUM_ANT):
            re, im = sketch[v][n]
            sample = (re & 0xFF) | ((im & 0xFF) << 8)
            beat1 |= sample << (64 * v + 16 * n)
    return beat0, beat1


def _cov_values(beat0):
    return [signed(beat0 >> (16 * k), 16) for k in range(16)]


def _sketch_sample(beat1, v, n):
    sample = beat1 >> (64 * v + 16 * n)
    return signed(sample, 8), signed(sample >> 8, 8)


# ----------------------------------------------------------------------------
# Cross block
# ----------------------------------------------------------------------------


def cross_sums(beat1_a, exps_a, beat1_b, exps_b):
    sums = [[None] * NUM_ANT for _ in range(NUM_ANT)]
    for p in range(NUM_ANT):
        for q in range(NUM_ANT):
            acc_re = 0
            acc_im = 0
            for v in range(NUM_ANT):
                a_re, a_im = _sketch_sample(beat1_a, v, p)
                b_re, b_im = _sketch_sample(beat1_b, v, q)
                sh = exps_a[v] + exps_b[v]
                acc_re += (a_re * b_re + a_im * b_im) >> sh
                acc_im += (a_im * b_re - a_re * b_im) >> sh
            sums[p][q] = (acc_re, acc_im)
    return sums


def cross_block(beat1_a, exps_a, beat1_b, exps_b, scale):
    sums = cross_sums(beat1_a, exps_a, beat1_b, exps_b)
    return [[(sat16(rnd(re * scale, 11)), sat16(rnd(im * scale, 11)))
             for re, im in row] for row in sums]


# ----------------------------------------------------------------------------
# Joint matrix
# ----------------------------------------------------------------------------


def _e_pair(z):
    return (e_code(z[0]), e_code(z[1]))


def _local_block(beat0, diag_load):
    values = _cov_values(beat0)
    block = [[None] * NUM_ANT for _ in range(NUM_ANT)]
    for i in range(NUM_ANT):
        block[i][i] = (sat16(e_code(values[i]) + e_code(diag_load)), 0)
    for (p, q), k in UPPER_POS.items():
        upper = (values[k], values[k + 1])
        block[q][p] = _e_pair(conj(upper))
    return block


def joint_matrix(beat0_a, beat1_a, hdr_a, beat0_b, beat1_b, hdr_b,
                 diag_load, sketch_scale):
    exps_a = parse_header(hdr_a)["exps"]
    exps_b = parse_header(hdr_b)["exps"]
    cross = cross_block(beat1_a, exps_a, beat1_b, exps_b, sketch_scale)
    local_a = _local_block(beat0_a, diag_load)
    local_b = _local_block(beat0_b, diag_load)
    m = [[None] * (i + 1) for i in range(DIM)]
    for i in range(DIM):
        for j in range(i + 1):
            if i < NUM_ANT:
                m[i][j] = local_a[i][j]
            elif j >= NUM_ANT:
                m[i][j] = local_b[i - NUM_ANT][j - NUM_ANT]
            else:
                m[i][j] = _e_pair(conj(cross[j][i - NUM_ANT]))
    return m


# ----------------------------------------------------------------------------
# Pivot reciprocal
# ----------------------------------------------------------------------------


def seed(k):
    d = 129 + 2 * k
    return ((1 << 22) + d // 2) // d


SEED = [seed(k) for k in range(64)]


def recip(p):
    floored = 1 if p <= FLOOR else 0
    if floored:
        p = FLOOR
    n = 14 - (p.bit_length() - 1)
    q = p << n
    y0 = SEED[(q >> 8) & 0x3F]
    t = rnd(q * y0, 14)
    e = (1 << 16) - t
    m = min(rnd(y0 * e, 15), 32767)
    return m, n, floored


# ----------------------------------------------------------------------------
# Elimination
# ----------------------------------------------------------------------------


def conj_full(z):
    # exact conjugate for products, no saturation of -(-32768)
    return (z[0], -z[1])


def _cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def eliminate(M):
    a = [[tuple(M[i][j]) for j in range(i + 1)] for i in range(DIM)]
    lower = [[None] * DIM for _ in range(DIM)]
    x = [[None] * DIM for _ in range(DIM)]
    inv_pivots = []
    flag = 0
    for j in range(DIM):
        m, n, floored = recip(a[j][j][0])
        flag |= floored
        inv_pivots.append(rnd(m << n, 6))

        # scale the column
        for i in range(j + 1, DIM):
            lower[i][j] = (sat16(rnd(a[i][j][0] * m, 17 - n)),
                           sat16(rnd(a[i][j][1] * m, 17 - n)))

        # trailing update from the unscaled column
        for k in range(j + 1, DIM):
            for i in range(k, DIM):
                prod = _cmul(lower[i][j], conj_full(a[k][j]))
                if i == k:
                    a[i][k] = (sat16(a[i][k][0] - rnd(prod[0], 12)), 0)
                else:
                    a[i][k] = (sat16(a[i][k][0] - rnd(prod[0], 12)),
                               sat16(a[i][k][1] - rnd(prod[1], 12)))

        # inverse factor
        for i in range(j + 1, DIM):
            x[i][j] = (sat16(-lower[i][j][0]), sat16(-lower[i][j][1]))
            for c in range(j):
                prod = _cmul(lower[i][j], x[j][c])
                x[i][c] = (sat16(x[i][c][0] - rnd(prod[0], 12)),
                           sat16(x[i][c][1] - rnd(prod[1], 12)))
    return x, inv_pivots, flag


# ----------------------------------------------------------------------------
# Result packing and tags
# ----------------------------------------------------------------------------


def x_order():
    return [(i, j) for j in range(DIM - 1) for i in range(j + 1, DIM)]


def ld_order():
    return [(i, j) for j in range(DIM) for i in range(j, DIM)]


def pack_result(X, inv_pivots):
    result = 0
    for n, (i, j) in enumerate(x_order()):
        re, im = X[i][j]
        result |= ((re & 0xFFFF) | ((im & 0xFFFF) << 16)) << (32 * n)
    for i in range(DIM):
        result |= (inv_pivots[i] & 0xFFFF) << (896 + 16 * i)
    return result


def make_tag(hdr_a, flag):
    h = parse_header(hdr_a)
    return h["rb"] | (h["group"] << 9) | (h["carrier"] << 12) | (flag << 16)


def process_pair(beat0_a, beat1_a, hdr_a, beat0_b, beat1_b, hdr_b,
                 diag_load, sketch_scale):
    M = joint_matrix(beat0_a, beat1_a, hdr_a, beat0_b, beat1_b, hdr_b,
                     diag_load, sketch_scale)
    X, inv_pivots, flag = eliminate(M)
    return pack_result(X, inv_pivots), make_tag(hdr_a, flag)


def result_beats(result):
    mask = (1 << 128) - 1
    return [(result >> (128 * k)) & mask for k in range(RES_BEATS)]


def egress_tag(tag17, slice_index):
    return (tag17 & 0x1FFFF) | ((slice_index & 0x7) << 17)


# ----------------------------------------------------------------------------
# Self-test against a floating-point LDL^H
# ----------------------------------------------------------------------------

X_TOL     = 0.008
PIVOT_TOL = 0.005
RECIP_TOL = 1.0e-4
JOINT_TOL = 1.0e-3


def _random_case(rng, np):
    # sketches: four joint snapshots, block scaled into 8-bit codes
    scale = float(rng.uniform(0.5, 2.0))
    sketch_scale = int(round(scale * 4096))
    snaps = (rng.standard_normal((DIM, NUM_ANT)) +
             1j * rng.standard_normal((DIM, NUM_ANT))) * 0.15
    snaps *= rng.uniform(0.3, 1.0, NUM_ANT)
    exps = [[0] * NUM_ANT, [0] * NUM_ANT]
    sketches = [[None] * NUM_ANT, [None] * NUM_ANT]
    quantized = np.zeros((DIM, NUM_ANT), dtype=complex)
    for site in range(2):
        for v in range(NUM_ANT):
            vec = snaps[4 * site:4 * site + 4, v]
            peak = max(np.abs(vec.real).max(), np.abs(vec.imag).max())
            exp = 0
            while exp < 15 and peak * 128 * (1 << (exp + 1)) < 120:
                exp += 1
            exps[site][v] = exp
            codes = []
            for n, z in enumerate(vec):
                re = max(-128, min(127, int(round(z.real * 128 * (1 << exp)))))
                im = max(-128, min(127, int(round(z.imag * 128 * (1 << exp)))))
                codes.append((re, im))
                quantized[4 * site + n, v] = complex(re, im) / (128 << exp)
            sketches[site][v] = codes

    # local covariances: sketch part plus a positive definite remainder
    joint = scale * quantized @ quantized.conj().T
    covs = []
    for site in range(2):
        w = (rng.standard_normal((NUM_ANT, 8)) +
             1j * rng.standard_normal((NUM_ANT, 8))) * 0.05
        block = joint[4 * site:4 * site + 4, 4 * site:4 * site + 4]
        block = block + w @ w.conj().T + 0.02 * np.eye(NUM_ANT)
        cov = [0] * 16
        for i in range(NUM_ANT):
            cov[i] = max(-32768, min(32767, int(round(block[i, i].real * 32768))))
        for (p, q), k in UPPER_POS.items():
            cov[k] = max(-32768, min(32767, int(round(block[p, q].real * 32768))))
            cov[k + 1] = max(-32768, min(32767, int(round(block[p, q].imag * 32768))))
        covs.append(cov)
        joint[4 * site:4 * site + 4, 4 * site:4 * site + 4] = block

    rb = int(rng.integers(0, 273))
    group = int(rng.integers(0, 7))
    carrier = int(rng.integers(0, 16))
    hdr_a = make_header(0, carrier, rb, group, exps[0])
    hdr_b = make_header(1, carrier, rb, group, exps[1])
    beat0_a, beat1_a = make_record(covs[0], sketches[0])
    beat0_b, beat1_b = make_record(covs[1], sketches[1])
    diag_load = int(rng.integers(0, 2000))
    joint += diag_load / 32768.0 * np.eye(DIM)
    case = (beat0_a, beat1_a, hdr_a, beat0_b, beat1_b, hdr_b,
            diag_load, sketch_scale)
    return case, joint


def _full_matrix(M, np):
    full = np.zeros((DIM, DIM), dtype=complex)
    for i in range(DIM):
        for j in range(i + 1):
            z = complex(M[i][j][0], M[i][j][1]) / 16384.0
            full[i, j] = z
            full[j, i] = z.conjugate()
    return full


def _float_ldl(full, np):
    n = full.shape[0]
    a = full.astype(complex).copy()
    lower = np.eye(n, dtype=complex)
    pivots = np.zeros(n)
    for j in range(n):
        pivots[j] = a[j, j].real
        lower[j + 1:, j] = a[j + 1:, j] / pivots[j]
        a[j + 1:, j + 1:] -= np.outer(lower[j + 1:, j], a[j + 1:, j].conj())
    return lower, pivots


def _compare(M, X, inv_pivots, reference_full, np):
    lower, pivots = _float_ldl(reference_full, np)
    inverse = np.linalg.inv(lower)
    worst_x = 0.0
    for i, j in x_order():
        z = complex(X[i][j][0], X[i][j][1]) / 4096.0
        worst_x = max(worst_x, abs(z - inverse[i, j]))
    worst_p = 0.0
    for i in range(DIM):
        got = inv_pivots[i] / 512.0
        worst_p = max(worst_p, abs(got * pivots[i] - 1.0))
    return worst_x <= X_TOL and worst_p <= PIVOT_TOL, worst_x, worst_p


def _conditioned(full, np):
    lower, pivots = _float_ldl(full, np)
    if pivots.min() < 0.03:
        return False
    if np.linalg.cond(full) > 60.0:
        return False
    return np.abs(np.linalg.inv(lower)).max() < 7.0


def _check_recip():
    worst = 0.0
    for p in range(FLOOR, 32768):
        m, n, floored = recip(p)
        if floored != (1 if p == FLOOR else 0):
            return False, 1.0
        if not 0 <= n <= 6 or not 0 < m <= 32767:
            return False, 1.0
        value = m * (1 << n) / 32768.0
        worst = max(worst, abs(value * p / 16384.0 - 1.0))
    for p in (-32768, -1, 0, 255):
        if recip(p) != recip(FLOOR)[:2] + (1,):
            return False, 1.0
    return worst <= RECIP_TOL, worst


def selftest(cases=1000, corrupt=False, seed_value=1):
    import numpy as np

    rng = np.random.default_rng(seed_value)
    failures = 0

    ok, worst_recip = _check_recip()
    print("recip: worst relative error %.3g over p = 256..32767 (%s)"
          % (worst_recip, "pass" if ok else "FAIL"))
    failures += 0 if ok else 1

    if SEED[0] != 32514 or SEED[63] != 16448:
        print("seed table ends: FAIL")
        failures += 1

    worst_x = 0.0
    worst_p = 0.0
    worst_joint = 0.0
    checked = 0
    rejected = 0
    controls_run = 0
    controls_missed = 0
    while checked < cases:
        case, expected = _random_case(rng, np)
        M = joint_matrix(*case)
        full = _full_matrix(M, np)
        joint_error = np.abs(full - expected).max()
        worst_joint = max(worst_joint, joint_error)
        if joint_error > JOINT_TOL:
            failures += 1
            print("case %d: joint matrix off by %.5f" % (checked, joint_error))
        if not _conditioned(full, np):
            rejected += 1
            continue
        X, inv_pivots, flag = eliminate(M)
        result, tag = process_pair(*case)
        packed = result == pack_result(X, inv_pivots)
        tagged = tag == make_tag(case[2], 0)
        if corrupt:
            X[5][2] = (X[5][2][0] + 200, X[5][2][1])
        ok, case_x, case_p = _compare(M, X, inv_pivots, full, np)
        ok = ok and flag == 0 and packed and tagged
        if not ok:
            failures += 1
            print("case %d: miss (x error %.4f, pivot error %.4f, flag %d)"
                  % (checked, case_x, case_p, flag))
        worst_x = max(worst_x, case_x)
        worst_p = max(worst_p, case_p)

        # negative control: a conjugation fault in one entry must be seen
        bad = full.copy()
        bad[6, 1] = bad[6, 1].conjugate()
        bad[1, 6] = bad[6, 1].conjugate()
        if abs(full[6, 1].imag) > 0.02:
            controls_run += 1
            if _compare(M, X, inv_pivots, bad, np)[0]:
                controls_missed += 1
        checked += 1

    print("joint matrix: worst error %.2e against floating point (limit %.1e)"
          % (worst_joint, JOINT_TOL))
    print("ldl: %d cases (%d rejected as ill-conditioned), worst |X error| "
          "%.4f (limit %.3f), worst pivot error %.4f (limit %.3f)"
          % (checked, rejected, worst_x, X_TOL, worst_p, PIVOT_TOL))
    print("negative control: %d of %d conjugation faults passed unseen"
          % (controls_missed, controls_run))
    if controls_missed or controls_run < cases // 4:
        failures += 1

    # a non-positive pivot takes the floor and sets the flag
    M = [[(0, 0)] * (i + 1) for i in range(DIM)]
    for i in range(DIM):
        M[i][i] = (4096 if i != 3 else -5, 0)
    X, inv_pivots, flag = eliminate(M)
    if flag != 1 or inv_pivots[3] != rnd(recip(FLOOR)[0] << 6, 6):
        print("floor case: FAIL")
        failures += 1

    print("selftest: %s" % ("pass" if failures == 0 else
                             "FAIL (%d)" % failures))
    return failures == 0


def main(argv):
    if len(argv) >= 2 and argv[1] == "selftest":
        corrupt = "--corrupt" in argv[2:]
        sys.exit(0 if selftest(corrupt=corrupt) else 1)
    print("usage: irc_model.py selftest [--corrupt]")
    sys.exit(2)


if __name__ == "__main__":
    main(sys.argv)
