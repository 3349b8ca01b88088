#!/usr/bin/env python3
# ============================================================================
# gen_cases.py  --  record pairs and expected results for the testbench
# ============================================================================

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import irc_model as model  # noqa: E402

# ----------------------------------------------------------------------------
# Case counts and settings
# ----------------------------------------------------------------------------

NUM_RANDOM = 192
NUM_FLOOR  = 16
SEED       = 20250

# (diag_load, sketch_scale); setting 0 is the register reset state. Each
# step changes one register, so no result can mix two settings, and between
# them the settings set every bit of the loading below 0x1000 and of the
# scaling below 0x1800 except bit 11.
SETTINGS = [
    (0x0000, 0x1000),
    (0x0FFF, 0x1000),
    (0x0FFF, 0x17FF),
]

ANT = model.NUM_ANT


# ----------------------------------------------------------------------------
# Number helpers
# ----------------------------------------------------------------------------


def clamp(x, low, high):
    return max(low, min(high, x))


def q15(x):
    return clamp(int(round(x * 32768)), -32768, 32767)


def cnormal(rng, sigma):
    return complex(rng.gauss(0.0, sigma), rng.gauss(0.0, sigma))


def quantize_vector(vec):
    peak = max(max(abs(z.real), abs(z.imag)) for z in vec)
    exp = 0
    while exp < 15 and peak * 128 * (1 << (exp + 1)) < 120:
        exp += 1
    codes = []
    values = []
    for z in vec:
        re = clamp(int(round(z.real * 128 * (1 << exp))), -128, 127)
        im = clamp(int(round(z.imag * 128 * (1 << exp))), -128, 127)
        codes.append((re, im))
        values.append(complex(re, im) / (128 << exp))
    return exp, codes, values


def cov_codes(block):
    cov = [0] * 16
    for i in range(ANT):
        cov[i] = q15(block[i][i].real)
    for (p, q), k in model.UPPER_POS.items():
        cov[k] = q15(block[p][q].real)
        cov[k + 1] = q15(block[p][q].imag)
    return cov


# ----------------------------------------------------------------------------
# Case construction
# ----------------------------------------------------------------------------


def sketch_case(rng, snap_sigma, noise, cross_gain=1.0):
    # Four joint snapshots give both sketches; each local covariance is the
    # outer product of its own half plus a diagonal noise floor.
    snaps = [[cnormal(rng, snap_sigma) for _ in range(4)] for _ in range(8)]
    exps = [[0] * ANT, [0] * ANT]
    sketches = [[None] * ANT, [None] * ANT]
    values = [[[0j] * ANT for _ in range(ANT)] for _ in range(2)]
    for site in range(2):
        for v in range(ANT):
            vec = [snaps[4 * site + n][v] * (cross_gain if site else 1.0)
                   for n in range(ANT)]
            exp, codes, vals = quantize_vector(vec)
            exps[site][v] = exp
            sketches[site][v] = codes
            values[site][v] = vals
    covs = []
    for site in range(2):
        block = [[0j] * ANT for _ in range(ANT)]
        for p in range(ANT):
            for q in range(ANT):
                total = sum(values[site][v][p] * values[site][v][q].conjugate()
                            for v in range(ANT))
                block[p][q] = total
            block[p][p] += noise * rng.uniform(0.8, 1.2)
        covs.append(cov_codes(block))
    return covs, sketches, exps


def pack(covs, sketches, exps):
    beat0_a, beat1_a = model.make_record(covs[0], sketches[0])
    beat0_b, beat1_b = model.make_record(covs[1], sketches[1])
    return dict(beat0_a=beat0_a, beat1_a=beat1_a, exps_a=exps[0],
                beat0_b=beat0_b, beat1_b=beat1_b, exps_b=exps[1])


def evaluate(case):
    hdr_a = model.make_header(0, 0, 0, 0, case["exps_a"])
    hdr_b = model.make_header(1, 0, 0, 0, case["exps_b"])
    results = []
    flags = []
    for diag, scale in SETTINGS:
        result, tag = model.process_pair(case["beat0_a"], case["beat1_a"], hdr_a,
                                         case["beat0_b"], case["beat1_b"], hdr_b,
                                         diag, scale)
        results.append(result)
        flags.append((tag >> 16) & 1)
    return results, flags


def well_conditioned(results, flags):
    if any(flags):
        return False
    if len(set(results)) != len(results):
        return False
    for result in results:
        for n in range(model.NUM_X):
            for half in range(2):
                code = model.signed(result >> (32 * n + 16 * half), 16)
                if abs(code) > 16000:
                    return False
        for i in range(model.DIM):
            if (result >> (896 + 16 * i)) & 0xFFFF > 20000:
                return False
    return True


def random_cases(rng, count):
    cases = []
    while len(cases) < count:
        sigma = rng.uniform(0.08, 0.22)
        noise = rng.uniform(0.06, 0.2)
        case = pack(*sketch_case(rng, sigma, noise))
        results, flags = evaluate(case)
        if well_conditioned(results, flags):
            cases.append((case, results, flags))
    return cases


def first_column_pivot(case, column_one):
    # pivot 1 after the column 0 update, replayed from the model's rules
    hdr_a = model.make_header(0, 0, 0, 0, case["exps_a"])
    hdr_b = model.make_header(1, 0, 0, 0, case["exps_b"])
    m = model.joint_matrix(case["beat0_a"], case["beat1_a"], hdr_a,
                           case["beat0_b"], case["beat1_b"], hdr_b,
                           SETTINGS[0][0], SETTINGS[0][1])
    mant, shift, _ = model.recip(m[0][0][0])
    lower = (model.sat16(model.rnd(m[1][0][0] * mant, 17 - shift)),
             model.sat16(model.rnd(m[1][0][1] * mant, 17 - shift)))
    product = lower[0] * m[1][0][0] + lower[1] * m[1][0][1]
    return model.sat16(column_one - model.rnd(product, 12))


def floor_cases(rng, count):
    cases = []

    # first pivot exactly zero, at the floor, just above it, and negative
    for r00 in (0, 1, 512, 514, -1000, -32768):
        while True:
            covs, sketches, exps = sketch_case(rng, 0.12, 0.1)
            covs[0][0] = r00
            case = pack(covs, sketches, exps)
            results, flags = evaluate(case)
            if r00 > 512 or flags[0]:
                cases.append((case, results, flags))
                break

    # second pivot driven to exactly zero by the column 0 update
    for _ in range(2):
        while True:
            covs, sketches, exps = sketch_case(rng, 0.05, 0.1)
            covs[0][0] = 32767
            covs[0][4] = 8192
            covs[0][5] = 0
            covs[0][1] = 2048
            case = pack(covs, sketches, exps)
            m11 = model.e_code(covs[0][1])
            if first_column_pivot(case, m11) != 0:
                continue
            results, flags = evaluate(case)
            if flags[0]:
                cases.append((case, results, flags))
                break

    # indefinite joint matrices: strong cross block against weak local blocks
    while len(cases) < count:
        covs, sketches, exps = sketch_case(rng, 0.2, 0.02, cross_gain=1.0)
        for site in range(2):
            for i in range(ANT):
                covs[site][i] = covs[site][i] // 4
            for k in range(4, 16):
                covs[site][k] = covs[site][k] // 4
        case = pack(covs, sketches, exps)
        results, flags = evaluate(case)
        if flags[0]:
            cases.append((case, results, flags))
    return cases


# ----------------------------------------------------------------------------
# Hex files
# ----------------------------------------------------------------------------


def banner(name, text):
    rule = "// " + "=" * 76
    return "%s\n// %s  --  %s\n%s\n" % (rule, name, text, rule)


def write_hex(name, text, lines):
    path = os.path.join(HERE, name)
    with open(path, "w") as handle:
        handle.write(banner(name, text))
        for line in lines:
            handle.write(line + "\n")


def main():
    rng = random.Random(SEED)
    cases = random_cases(rng, NUM_RANDOM) + floor_cases(rng, NUM_FLOOR)

    records = []
    exponents = []
    results = []
    flags = []
    for case, case_results, case_flags in cases:
        for site in "ab":
            word = (case["beat1_" + site] << 256) | case["beat0_" + site]
            records.append("%0128x" % word)
        packed = [0, 0]
        for index, site in enumerate("ab"):
            for v in range(ANT):
                packed[index] |= case["exps_" + site][v] << (4 * v)
        exponents.append("%04x%04x" % (packed[1], packed[0]))
        for result in case_results:
            results.append("%0256x" % result)
        flags.append("%x" % sum(f << s for s, f in enumerate(case_flags)))

    write_hex("cases_records.hex", "site records A, B, generated by gen_cases.py",
              records)
    write_hex("cases_exponents.hex", "block exponents B, A, generated by gen_cases.py",
              exponents)
    write_hex("cases_results.hex", "results per setting, generated by gen_cases.py",
              results)
    write_hex("cases_flags.hex", "floor flag per setting, generated by gen_cases.py",
              flags)
    write_hex("cases_settings.hex", "scale and diag loading, generated by gen_cases.py",
              ["%04x%04x" % (scale, diag) for diag, scale in SETTINGS])
    write_hex("cases_counts.hex", "random and floor case counts, generated by gen_cases.py",
              ["%08x" % NUM_RANDOM, "%08x" % NUM_FLOOR])

    floored = sum(1 for _, _, f in cases if f[0])
    print("%d cases, %d floored under setting 0" % (len(cases), floored))


if __name__ == "__main__":
    main()
