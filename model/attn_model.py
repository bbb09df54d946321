#!/usr/bin/env python3
import argparse
import math
import os
import random
import sys
from decimal import Decimal, ROUND_FLOOR, localcontext
from fractions import Fraction

import numpy as np

# FORMAT CONSTANTS
DIM = 64
PREFIX_TOKENS = 256
SUFFIX_MAX = 128
FP32_QNAN = 0x7fc00000
FP32_ONE = 0x3f800000
FP32_SIGN = 0x80000000
FP32_LOG2E_DIV8 = 0x3e38aa3b
BF16_QNAN = 0x7fc0

# FP32 CLASSES
_ZERO = 0
_NUMBER = 1
_INF = 2
_NAN = 3


# TABLES

def _half_up(value):
    return int((value + Decimal("0.5")).to_integral_value(rounding=ROUND_FLOOR))


def _exp2_tables():
    with localcontext() as context:
        context.prec = 60
        ln2 = Decimal(2).ln()
        full = Decimal(2) ** 23
        table_t = []
        table_s = []
        for i in range(64):
            factor = (-(Decimal(i) / 64) * ln2).exp()
            table_t.append(_half_up(full * factor))
            table_s.append(_half_up(full * ln2 * factor))
    return table_t, table_s


def _recip_table():
    # round(2^9 / (1 + (2j+1)/256)) half up, done in integers
    return [(2 * (1 << 17) + (257 + 2 * j)) // (2 * (257 + 2 * j)) for j in range(128)]


EXP2_T, EXP2_S = _exp2_tables()
RECIP_R = _recip_table()


# E4M3

def e4m3_is_nan(code):
    return (code & 0x7f) == 0x7f


def e4m3_units(code):
    """Signed value of an E4M3 code in units of 2^-9 (None for NaN)."""
    code = int(code)
    if e4m3_is_nan(code):
        return None
    exponent = (code >> 3) & 0xf
    mantissa = code & 0x7
    if exponent == 0:
        magnitude = mantissa
    else:
        magnitude = (8 + mantissa) << (exponent - 1)
    return -magnitude if code & 0x80 else magnitude


def e4m3_to_float(code):
    units = e4m3_units(code)
    if units is None:
        return math.nan
    if units == 0 and code & 0x80:
        return -0.0
    return units / 512.0


def e4m3_to_fp32(code):
    if e4m3_is_nan(code):
        return FP32_QNAN
    units = e4m3_units(code)
    sign = (code >> 7) & 1
    if units == 0:
        return sign << 31
    return _pack(sign, abs(units), -9)


# FP32 BIT PATTERNS

def fp32_to_float(bits):
    return float(np.array([bits], dtype=np.uint32).view(np.float32)[0])


def float_to_fp32(value):
    return int(np.array([value], dtype=np.float32).view(np.uint32)[0])


def _unpack(bits):
    bits = int(bits)
    sign = (bits >> 31) & 1
    exponent = (bits >> 23) & 0xff
    fraction = bits & 0x7fffff
    if exponent == 0xff:
        return (_NAN if fraction else _INF), sign, 0, 0
    if exponent == 0:
        return _ZERO, sign, 0, 0
    return _NUMBER, sign, fraction | 0x800000, exponent - 150


def _pack(sign, mantissa, exponent):
    """Round sign * mantissa * 2^exponent to FP32 (nearest even, flush below 2^-126 after rounding)."""
    if mantissa == 0:
        return sign << 31
    width = mantissa.bit_length()
    if width > 24:
        shift = width - 24
        kept = mantissa >> shift
        rest = mantissa & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
            if kept == 1 << 24:
                kept >>= 1
                shift += 1
        exponent += shift
    else:
        kept = mantissa << (24 - width)
        exponent -= 24 - width
    biased = exponent + 150
    if biased >= 0xff:
        return (sign << 31) | 0x7f800000
    if biased < 1:
        return sign << 31
    return (sign << 31) | (biased << 23) | (kept & 0x7fffff)


def fp32_mul(a, b):
    class_a, sign_a, mant_a, exp_a = _unpack(a)
    class_b, sign_b, mant_b, exp_b = _unpack(b)
    sign = sign_a ^ sign_b
    if class_a == _NAN or class_b == _NAN:
        return FP32_QNAN
    if class_a == _INF or class_b == _INF:
        if class_a == _ZERO or class_b == _ZERO:
            return FP32_QNAN
        return (sign << 31) | 0x7f800000
    if class_a == _ZERO or class_b == _ZERO:
        return sign << 31
    return _pack(sign, mant_a * mant_b, exp_a + exp_b)


def fp32_fma(a, b, c):
    """a * b + c computed exactly and rounded once."""
    class_a, sign_a, mant_a, exp_a = _unpack(a)
    class_b, sign_b, mant_b, exp_b = _unpack(b)
    class_c, sign_c, mant_c, exp_c = _unpack(c)
    sign_p = sign_a ^ sign_b
    if _NAN in (class_a, class_b, class_c):
        return FP32_QNAN

    # infinities
    if class_a == _INF or class_b == _INF:
        if class_a == _ZERO or class_b == _ZERO:
            return FP32_QNAN
        if class_c == _INF and sign_c != sign_p:
            return FP32_QNAN
        return (sign_p << 31) | 0x7f800000
    if class_c == _INF:
        return (sign_c << 31) | 0x7f800000

    # zero terms
    if class_a == _ZERO or class_b == _ZERO:
        if class_c == _ZERO:
            return (sign_p & sign_c) << 31
        return c
    mant_p = mant_a * mant_b
    exp_p = exp_a + exp_b
    if class_c == _ZERO:
        return _pack(sign_p, mant_p, exp_p)

    # exact sum
    base = min(exp_p, exp_c)
    term_p = mant_p << (exp_p - base)
    term_c = mant_c << (exp_c - base)
    total = (-term_p if sign_p else term_p) + (-term_c if sign_c else term_c)
    if total == 0:
        return 0
    return _pack(1 if total < 0 else 0, abs(total), base)


def fp32_add(a, b):
    return fp32_fma(FP32_ONE, a, b)


def fp_scale(a, shift):
    """a * 2^-shift through the exponent alone, shift >= 0 compared on all bits."""
    a = int(a)
    shift = int(shift)
    exponent = (a >> 23) & 0xff
    if exponent == 0xff:
        return a
    if shift >= exponent:
        return a & FP32_SIGN
    return a - (shift << 23)


def bf16_from_fp32(a):
    a = int(a)
    exponent = (a >> 23) & 0xff
    if exponent == 0xff and a & 0x7fffff:
        return BF16_QNAN
    if exponent == 0:
        return (a >> 16) & 0x8000
    upper = a >> 16
    lower = a & 0xffff
    if lower > 0x8000 or (lower == 0x8000 and upper & 1):
        upper += 1
    return upper & 0xffff


# SCORE AND EXP2

def score(q_codes, k_codes):
    """Exact dot product of two E4M3 vectors, rounded once to FP32."""
    total = 0
    for q_code, k_code in zip(q_codes, k_codes):
        q_units = e4m3_units(q_code)
        k_units = e4m3_units(k_code)
        if q_units is None or k_units is None:
            return FP32_QNAN
        total += q_units * k_units
    return _pack(1 if total < 0 else 0, abs(total), -18)


def fixed_x(x_bits):
    """trunc(x * 2^16) as a signed integer."""
    kind, sign, mantissa, exponent = _unpack(x_bits)
    if kind == _ZERO:
        return 0
    shift = exponent + 16
    magnitude = mantissa << shift if shift >= 0 else mantissa >> -shift
    return -magnitude if sign else magnitude


def ceil_fixed(fixed):
    return -((-fixed) >> 16)


def exp2_fixed(distance):
    """2^(-distance / 2^16) by table and linear step, distance >= 0."""
    distance = int(distance)
    whole = distance >> 16
    fraction = distance & 0xffff
    index = fraction >> 10
    rest = fraction & 0x3ff
    value = EXP2_T[index] - ((EXP2_S[index] * rest) >> 16)
    return _pack(0, value, -(23 + whole))


def recip_seed(value):
    value = int(value)
    exponent = (value >> 23) & 0xff
    if exponent == 0xff and value & 0x7fffff:
        return FP32_QNAN
    sign = value & FP32_SIGN
    if exponent >= 253:
        return sign
    index = (value >> 16) & 0x7f if exponent else 0
    return sign | ((253 - exponent) << 23) | ((RECIP_R[index] - 256) << 15)


# SOFTMAX PASS

class TokenStep:
    __slots__ = ("score", "x", "fixed", "p", "shift", "m", "l", "acc")


def pass_steps(q, k_tokens, v_tokens=None):
    """Run one pass and return the per-token steps and the final (m, l, acc)."""
    running_max = 0
    seen = False
    total = 0
    acc = [0] * DIM
    steps = []
    for index, k_codes in enumerate(k_tokens):
        step = TokenStep()
        step.score = score(q, k_codes)
        step.x = fp32_mul(step.score, FP32_LOG2E_DIV8)

        if step.x == FP32_QNAN:
            step.fixed = 0
            step.p = FP32_QNAN
            shift = 0
        else:
            step.fixed = fixed_x(step.x)
            top = ceil_fixed(step.fixed)
            if not seen:
                shift = 0
                running_max = top
                seen = True
            else:
                shift = max(running_max, top) - running_max
                running_max += shift
            step.p = exp2_fixed(running_max * 65536 - step.fixed)
        step.shift = shift
        step.m = running_max

        total = fp32_add(fp_scale(total, shift), step.p)
        step.l = total

        if v_tokens is not None:
            v_codes = v_tokens[index]
            for d in range(DIM):
                product = fp32_mul(step.p, e4m3_to_fp32(v_codes[d]))
                acc[d] = fp32_add(fp_scale(acc[d], shift), product)
            step.acc = list(acc)
        steps.append(step)
    return steps, (running_max, total, acc)


def softmax_pass(q, k_tokens, v_tokens, trace=False):
    steps, partial = pass_steps(q, k_tokens, v_tokens)
    if trace:
        return partial + ([(step.p, step.shift, step.m) for step in steps],)
    return partial


# MERGE

def merge(prefix_partial, suffix_partial, empty, trace=False):
    max_p, total_p, acc_p = int(prefix_partial[0]), int(prefix_partial[1]), [int(a) for a in prefix_partial[2]]
    if empty:
        max_s, total_s, acc_s = max_p, 0, [0] * DIM
    else:
        max_s, total_s, acc_s = int(suffix_partial[0]), int(suffix_partial[1]), [int(a) for a in suffix_partial[2]]
    top = max(max_p, max_s)
    shift_p = top - max_p
    shift_s = top - max_s

    total = fp32_add(fp_scale(total_p, shift_p), fp_scale(total_s, shift_s))

    # reciprocal
    negated = total ^ FP32_SIGN
    r0 = recip_seed(total)
    e1 = fp32_fma(negated, r0, FP32_ONE)
    r1 = fp32_fma(r0, e1, r0)
    e2 = fp32_fma(negated, r1, FP32_ONE)
    r2 = fp32_fma(r1, e2, r1)

    out = []
    for d in range(DIM):
        weighted = fp32_add(fp_scale(acc_p[d], shift_p), fp_scale(acc_s[d], shift_s))
        out.append(bf16_from_fp32(fp32_mul(weighted, r2)))
    nan_flag = any(code == BF16_QNAN for code in out)
    if trace:
        return out, nan_flag, {"m": top, "shift_p": shift_p, "shift_s": shift_s,
                               "L": total, "r0": r0, "r1": r1, "r2": r2}
    return out, nan_flag


# QUERY RESULT

def status_bits(nan_flag, empty, bank=0):
    return int(nan_flag) | ((bank & 3) << 1) | (int(empty) << 3)


def query_result(q, prefix_k, prefix_v, t0, suffix_k, suffix_v, bank=0):
    """64 BF16 codes and the status byte (res_tuser[15:8]) of one query."""
    tokens = len(prefix_k)
    order = [(t0 + j) % tokens for j in range(tokens)]
    prefix = softmax_pass(q, [prefix_k[t] for t in order], [prefix_v[t] for t in order])
    empty = suffix_k is None or len(suffix_k) == 0
    suffix = None if empty else softmax_pass(q, suffix_k, suffix_v)
    out, nan_flag = merge(prefix, suffix, empty)
    return out, status_bits(nan_flag, empty, bank)


# VECTOR OPERATIONS
#
# Arrays hold FP32 bit patterns as uint32. Values that the unit produces are
# never subnormal, so every input here is flushed before it is used.

_E4M3_UNITS = np.array([0 if e4m3_is_nan(c) else e4m3_units(c) for c in range(256)], dtype=np.int64)
_E4M3_NAN = np.array([e4m3_is_nan(c) for c in range(256)], dtype=bool)
_E4M3_VALUE = np.array([e4m3_to_float(c) for c in range(256)], dtype=np.float64)
_EXP2_T = np.array(EXP2_T, dtype=np.int64)
_EXP2_S = np.array(EXP2_S, dtype=np.int64)
_RECIP_R = np.array(RECIP_R, dtype=np.int64)


def _v_flush(bits):
    bits = np.asarray(bits, dtype=np.uint32)
    exponent = (bits >> 23) & 0xff
    nan = (exponent == 0xff) & ((bits & 0x7fffff) != 0)
    bits = np.where(exponent == 0, bits & FP32_SIGN, bits)
    return np.where(nan, np.uint32(FP32_QNAN), bits).astype(np.uint32)


def _v_float(bits):
    return np.ascontiguousarray(bits, dtype=np.uint32).view(np.float32)


def _v_round(values):
    """Round float64 values to FP32 bits: nearest even on 24 bits, then flush below 2^-126."""
    values = np.asarray(values, dtype=np.float64)
    with np.errstate(all="ignore"):
        direct = values.astype(np.float32)

        # Scale tiny values up first so that the float32 cast rounds on 24 bits and not on the subnormal grid
        small = np.abs(values) < 2.0 ** -100
        lifted = (values * 2.0 ** 64).astype(np.float32)
        tiny = np.abs(lifted) < np.float32(2.0 ** -62)
        lowered = (lifted * np.float32(2.0 ** -64)).astype(np.float32)
        lowered = np.where(tiny, np.copysign(np.float32(0.0), lifted), lowered)
        result = np.where(small, lowered, direct).astype(np.float32)
    return _v_flush(result.view(np.uint32))


def v_fp32_add(a, b):
    with np.errstate(all="ignore"):
        total = _v_float(_v_flush(a)) + _v_float(_v_flush(b))
    # a sum of two normal values that falls below 2^-126 is exact, so flushing the float32 result is enough
    return _v_flush(total.view(np.uint32))


def v_fp32_mul(a, b):
    with np.errstate(all="ignore"):
        product = _v_float(_v_flush(a)).astype(np.float64) * _v_float(_v_flush(b)).astype(np.float64)
    return _v_round(product)


def v_fp32_fma(a, b, c):
    """a * b + c with one rounding: exact float64 product, two-sum, round to odd, then round to FP32."""
    with np.errstate(all="ignore"):
        product = _v_float(_v_flush(a)).astype(np.float64) * _v_float(_v_flush(b)).astype(np.float64)
        addend = _v_float(_v_flush(c)).astype(np.float64)
        total = product + addend
        back = total - product
        error = (product - (total - back)) + (addend - back)

        # round to odd on 53 bits, which makes the later 24-bit rounding exact
        even = (total.view(np.uint64) & 1) == 0
        adjust = np.isfinite(total) & np.isfinite(error) & (error != 0) & even
        toward = np.where(error > 0, np.inf, -np.inf)
        total = np.where(adjust, np.nextafter(total, toward), total)
    return _v_round(total)


def v_fp_scale(a, shift):
    a = np.asarray(a, dtype=np.uint32)
    wide = a.astype(np.int64)
    exponent = (wide >> 23) & 0xff
    shift = np.asarray(shift, dtype=np.int64)
    scaled = np.where(exponent == 0xff, wide,
                      np.where(shift >= exponent, wide & FP32_SIGN, wide - (shift << 23)))
    return scaled.astype(np.uint32)


def v_bf16_from_fp32(a):
    a = _v_flush(a).astype(np.int64)
    upper = a >> 16
    lower = a & 0xffff
    round_up = (lower > 0x8000) | ((lower == 0x8000) & ((upper & 1) == 1))
    exponent = (a >> 23) & 0xff
    special = exponent == 0xff
    codes = np.where(special, upper, upper + round_up)
    codes = np.where(a == FP32_QNAN, BF16_QNAN, codes)
    return (codes & 0xffff).astype(np.uint16)


def v_recip_seed(value):
    value = np.asarray(value, dtype=np.uint32).astype(np.int64)
    exponent = (value >> 23) & 0xff
    sign = value & FP32_SIGN
    index = np.where(exponent == 0, 0, (value >> 16) & 0x7f)
    seed = sign | ((253 - exponent) << 23) | ((_RECIP_R[index] - 256) << 15)
    seed = np.where(exponent >= 253, sign, seed)
    seed = np.where((exponent == 0xff) & ((value & 0x7fffff) != 0), FP32_QNAN, seed)
    return seed.astype(np.uint32)


# VECTOR PASS

def _token_scores(q, k_tokens):
    """Score, x and trunc(x * 2^16) of every token, and its NaN flag."""
    q = np.asarray(q, dtype=np.int64)
    k_tokens = np.asarray(k_tokens, dtype=np.int64).reshape(-1, DIM)
    nan = _E4M3_NAN[q].any() | _E4M3_NAN[k_tokens].any(axis=1)
    exact = _E4M3_UNITS[k_tokens] @ _E4M3_UNITS[q]
    score_bits = _v_round(exact.astype(np.float64) * 2.0 ** -18)
    x_bits = v_fp32_mul(score_bits, np.uint32(FP32_LOG2E_DIV8))
    with np.errstate(invalid="ignore"):
        scaled = _v_float(x_bits).astype(np.float64) * 65536.0
    fixed = np.trunc(np.where(nan, 0.0, scaled)).astype(np.int64)
    score_bits = np.where(nan, np.uint32(FP32_QNAN), score_bits)
    x_bits = np.where(nan, np.uint32(FP32_QNAN), x_bits)
    return score_bits, x_bits, fixed, nan


def _v_exp2(distance):
    whole = distance >> 16
    fraction = distance & 0xffff
    value = _EXP2_T[fraction >> 10] - ((_EXP2_S[fraction >> 10] * (fraction & 0x3ff)) >> 16)
    exponent = -(23 + np.minimum(whole, 1000))
    return _v_round(np.ldexp(value.astype(np.float64), exponent.astype(np.int32)))


def _vector_pass(q, k_tokens, v_tokens, order):
    """Passes in lock-step, one per row of order (token indices in pass order)."""
    _, _, fixed, nan = _token_scores(q, k_tokens)
    ceiling = -((-fixed) >> 16)
    values = _E4M3_VALUE[np.asarray(v_tokens, dtype=np.int64).reshape(-1, DIM)]
    rows, steps = order.shape

    running_max = np.zeros(rows, dtype=np.int64)
    seen = np.zeros(rows, dtype=bool)
    total = np.zeros(rows, dtype=np.uint32)
    acc = np.zeros((rows, DIM), dtype=np.uint32)

    for j in range(steps):
        token = order[:, j]
        valid = ~nan[token]

        # running max
        top = np.where(seen, np.maximum(running_max, ceiling[token]), ceiling[token])
        new_max = np.where(valid, top, running_max)
        shift = np.where(valid & seen, new_max - running_max, 0)
        running_max = new_max
        seen |= valid

        # p and running sum
        distance = np.where(valid, running_max * 65536 - fixed[token], 0)
        p_bits = np.where(valid, _v_exp2(distance), np.uint32(FP32_QNAN))
        total = v_fp32_add(v_fp_scale(total, shift), p_bits)

        # accumulators
        with np.errstate(invalid="ignore"):
            product = _v_float(p_bits).astype(np.float64)[:, None] * values[token]
        acc = v_fp32_add(v_fp_scale(acc, shift[:, None]), _v_round(product))
    return running_max, total, acc


def _vector_merge(max_p, total_p, acc_p, max_s, total_s, acc_s):
    top = np.maximum(max_p, max_s)
    shift_p = top - max_p
    shift_s = top - max_s
    total = v_fp32_add(v_fp_scale(total_p, shift_p), v_fp_scale(total_s, shift_s))

    # reciprocal
    negated = total ^ np.uint32(FP32_SIGN)
    one = np.uint32(FP32_ONE)
    r0 = v_recip_seed(total)
    e1 = v_fp32_fma(negated, r0, one)
    r1 = v_fp32_fma(r0, e1, r0)
    e2 = v_fp32_fma(negated, r1, one)
    r2 = v_fp32_fma(r1, e2, r1)

    weighted = v_fp32_add(v_fp_scale(acc_p, shift_p[:, None]), v_fp_scale(acc_s, shift_s[:, None]))
    return v_bf16_from_fp32(v_fp32_mul(weighted, r2[:, None]))


def all_t0_results(q, prefix_k, prefix_v, suffix_k, suffix_v):
    """BF16 results [t0][d] for every ring start t0."""
    tokens = len(prefix_k)
    start = np.arange(tokens)
    order = (start[:, None] + start[None, :]) % tokens
    max_p, total_p, acc_p = _vector_pass(q, prefix_k, prefix_v, order)

    if suffix_k is None or len(suffix_k) == 0:
        max_s = max_p
        total_s = np.zeros(tokens, dtype=np.uint32)
        acc_s = np.zeros((tokens, DIM), dtype=np.uint32)
    else:
        suffix_order = np.arange(len(suffix_k))[None, :]
        max_s, total_s, acc_s = _vector_pass(q, suffix_k, suffix_v, suffix_order)
    return _vector_merge(max_p, total_p, acc_p, max_s, total_s, acc_s)


# REFERENCE ROUNDING FOR THE SELF-TEST

def _fraction_of(bits):
    return Fraction(fp32_to_float(bits))


def _fraction_to_fp32(value):
    if value == 0:
        return 0
    sign = 1 if value < 0 else 0
    value = abs(value)
    power = value.numerator.bit_length() - value.denominator.bit_length()
    if Fraction(2) ** power > value:
        power -= 1
    if Fraction(2) ** (power + 1) <= value:
        power += 1
    scaled = value / Fraction(2) ** (power - 23)
    whole = scaled.numerator // scaled.denominator
    rest = scaled - whole
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and whole % 2 == 1):
        whole += 1
    if whole == 1 << 24:
        whole >>= 1
        power += 1
    biased = power + 127
    if biased >= 255:
        return (sign << 31) | 0x7f800000
    if biased < 1:
        return sign << 31
    return (sign << 31) | (biased << 23) | (whole - (1 << 23))


def _reference_attention(q, prefix_k, prefix_v, suffix_k, suffix_v):
    keys = np.array([[e4m3_to_float(c) for c in token] for token in list(prefix_k) + list(suffix_k or [])])
    values = np.array([[e4m3_to_float(c) for c in token] for token in list(prefix_v) + list(suffix_v or [])])
    query = np.array([e4m3_to_float(c) for c in q])
    scores = keys @ query / 8.0
    weights = np.exp(scores - scores.max())
    return weights @ values / weights.sum()


def _bf16_value(code):
    return fp32_to_float(code << 16)


# SELF-TEST

class _Checks:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def check(self, name, ok, detail=""):
        if ok:
            self.passed += 1
            print(f"PASS {name}")
        else:
            self.failed += 1
            print(f"FAIL {name} {detail}")


def _random_fp32(rng, low=1, high=254):
    return (rng.getrandbits(1) << 31) | (rng.randint(low, high) << 23) | rng.getrandbits(23)


def _e4m3_code(value):
    for code in range(256):
        if not e4m3_is_nan(code) and e4m3_to_float(code) == value and not (value == 0 and code):
            return code
    raise ValueError(value)


def _token_with_score(total):
    """A K token whose dot product with an all-ones query is total (a sum of E4M3 values)."""
    codes = []
    rest = Fraction(total)
    for value in sorted({e4m3_to_float(c) for c in range(128) if not e4m3_is_nan(c)}, reverse=True):
        while value > 0 and rest >= Fraction(value) and len(codes) < DIM:
            codes.append(_e4m3_code(value))
            rest -= Fraction(value)
    if rest != 0:
        raise ValueError(total)
    return codes + [0] * (DIM - len(codes))


def _random_tokens(rng, count, exponents=range(0, 15), signed=True):
    tokens = []
    for _ in range(count):
        token = []
        for _ in range(DIM):
            code = (rng.choice(list(exponents)) << 3) | rng.getrandbits(3)
            if signed and rng.getrandbits(1):
                code |= 0x80
            token.append(code)
        tokens.append(token)
    return tokens


def _check_ops(checks, rng):
    # special values against hand results
    qnan = FP32_QNAN
    inf = 0x7f800000
    cases = [
        ("add inf-inf", fp32_add(inf, inf | FP32_SIGN), qnan),
        ("add nan payload", fp32_add(0xffa00001, FP32_ONE), qnan),
        ("add -0 -0", fp32_add(FP32_SIGN, FP32_SIGN), FP32_SIGN),
        ("add +0 -0", fp32_add(0, FP32_SIGN), 0),
        ("add x -x", fp32_add(0x3fc00000, 0xbfc00000), 0),
        ("add subnormal in", fp32_add(0x80000001, 0x80000000), FP32_SIGN),
        ("add flush", fp32_add(0x00800001, 0x80800000), 0),
        ("add overflow", fp32_add(0x7f7fffff, 0x7f7fffff), inf),
        ("mul inf*0", fp32_mul(inf, 0), qnan),
        ("mul -0*5", fp32_mul(FP32_SIGN, 0x40a00000), FP32_SIGN),
        ("mul flush sign", fp32_mul(0x20000000, 0x9f000000), FP32_SIGN),
        ("mul round up to min normal", fp32_mul(0x00ffffff, 0x3f000001), 0x00800000),
        ("fma zero sum", fp32_fma(FP32_ONE, 0x3f800000, 0xbf800000), 0),
        ("fma inf*0+1", fp32_fma(inf, 0, FP32_ONE), qnan),
        ("bf16 nan", bf16_from_fp32(0xff812345), BF16_QNAN),
        ("bf16 tie even", bf16_from_fp32(0x3f808000), 0x3f80),
        ("bf16 tie odd", bf16_from_fp32(0x3f818000), 0x3f82),
        ("bf16 overflow", bf16_from_fp32(0x7f7fffff), 0x7f80),
    ]
    for name, got, want in cases:
        checks.check(f"op {name}", got == want, f"got {got:#010x} want {want:#010x}")

    # Products just below 2^-126: (2^25 - 1) 2^-151 rounds up to 2^-126 on 24 bits, while
    # (2^24 - 1) 2^-150 is exact on 24 bits and flushes, although the subnormal grid would round it up.
    rounds_up = (_pack(0, 31 * 601, -15), _pack(0, 1801, -136))
    flushes = (0x3f7fffff, 0x00800000)
    for name, (a, b), want in (("rounds up", rounds_up, 0x00800000), ("flushes", flushes, 0)):
        got = fp32_mul(a, b)
        vector = int(v_fp32_mul(np.array([a], dtype=np.uint32), np.array([b], dtype=np.uint32))[0])
        checks.check(f"op below 2^-126 {name}", got == want and vector == want,
                     f"got {got:#010x} vector {vector:#010x}")

    # random operands against exact fractions, scalar and vector
    triples = []
    for _ in range(3000):
        a = _random_fp32(rng)
        exponent = (a >> 23) & 0xff
        kind = rng.randrange(4)
        if kind == 0:
            b = _random_fp32(rng)
            c = _random_fp32(rng)
        elif kind == 1:
            b = _random_fp32(rng, 120, 134)
            product = fp32_mul(a, b)
            usable = 0 < (product >> 23) & 0xff < 0xff
            c = (product ^ FP32_SIGN) ^ rng.getrandbits(4) if usable else _random_fp32(rng)
        elif kind == 2:
            a = _random_fp32(rng, 1, 12)
            b = _random_fp32(rng, 120, 128)
            c = _random_fp32(rng, 1, 12)
        else:
            b = _random_fp32(rng, max(1, 254 - exponent), min(254, 260 - exponent))
            c = _random_fp32(rng, 1, 40)
        triples.append((a, b, c))

    wrong = {"add": 0, "mul": 0, "fma": 0, "vector add": 0, "vector mul": 0, "vector fma": 0}
    for a, b, c in triples:
        fa, fb, fc = _fraction_of(a), _fraction_of(b), _fraction_of(c)
        want_add = _fraction_to_fp32(fa + fc) if fa + fc != 0 else (FP32_SIGN if fa == 0 and fc == 0 and a >> 31 and c >> 31 else 0)
        want_mul = _fraction_to_fp32(fa * fb) | ((a ^ b) & FP32_SIGN)
        want_fma = _fraction_to_fp32(fa * fb + fc) if fa * fb + fc != 0 else 0
        wrong["add"] += fp32_add(a, c) != want_add
        wrong["mul"] += fp32_mul(a, b) != want_mul
        wrong["fma"] += fp32_fma(a, b, c) != want_fma
    array_a = np.array([t[0] for t in triples], dtype=np.uint32)
    array_b = np.array([t[1] for t in triples], dtype=np.uint32)
    array_c = np.array([t[2] for t in triples], dtype=np.uint32)
    vector_add = v_fp32_add(array_a, array_c)
    vector_mul = v_fp32_mul(array_a, array_b)
    vector_fma = v_fp32_fma(array_a, array_b, array_c)
    for index, (a, b, c) in enumerate(triples):
        wrong["vector add"] += int(vector_add[index]) != fp32_add(a, c)
        wrong["vector mul"] += int(vector_mul[index]) != fp32_mul(a, b)
        wrong["vector fma"] += int(vector_fma[index]) != fp32_fma(a, b, c)
    for name, count in wrong.items():
        checks.check(f"op random {name}", count == 0, f"{count} of {len(triples)} differ")

    specials = [0, FP32_SIGN, 1, 0x80000001, FP32_ONE, 0xbf800000, inf, inf | FP32_SIGN, qnan, 0x7f800001,
                0x00800000, 0x7f7fffff, 0x3f808000, 0x3f818000]
    grid = [(a, b, c) for a in specials for b in specials for c in specials]
    grid_a = np.array([g[0] for g in grid], dtype=np.uint32)
    grid_b = np.array([g[1] for g in grid], dtype=np.uint32)
    grid_c = np.array([g[2] for g in grid], dtype=np.uint32)
    vector_fma = v_fp32_fma(grid_a, grid_b, grid_c)
    vector_mul = v_fp32_mul(grid_a, grid_b)
    vector_add = v_fp32_add(grid_a, grid_c)
    vector_bf16 = v_bf16_from_fp32(grid_a)
    mismatch = sum(int(vector_fma[i]) != fp32_fma(*g) or int(vector_mul[i]) != fp32_mul(g[0], g[1])
                   or int(vector_add[i]) != fp32_add(g[0], g[2]) or int(vector_bf16[i]) != bf16_from_fp32(g[0])
                   for i, g in enumerate(grid))
    checks.check("op special values scalar against vector", mismatch == 0, f"{mismatch} differ")


def _check_scaler(checks):
    largest = (1 << 32) - 1
    cases = [
        (FP32_ONE, 0, FP32_ONE),
        (FP32_ONE, 1, 0x3f000000),
        (FP32_ONE, 126, 0x00800000),
        (FP32_ONE, 127, 0),
        (0xbf800000, 127, FP32_SIGN),
        (0x7f000000, 253, 0x00800000),
        (0x7f000000, 254, 0),
        (0x7f7fffff, 253, 0x00ffffff),
        (0x7f7fffff, 254, 0),
        (FP32_ONE, 254, 0),
        (FP32_ONE, 255, 0),
        (FP32_ONE, 256, 0),
        (0xc2000000, 256, FP32_SIGN),
        (FP32_ONE, 257, 0),
        (FP32_ONE, 4_700_000, 0),
        (FP32_ONE, largest, 0),
        (FP32_QNAN, 0, FP32_QNAN),
        (FP32_QNAN, 1, FP32_QNAN),
        (FP32_QNAN, 256, FP32_QNAN),
        (FP32_QNAN, largest, FP32_QNAN),
        (0x7f800000, 300, 0x7f800000),
        (0, 0, 0),
        (FP32_SIGN, 5, FP32_SIGN),
    ]
    values = np.array([c[0] for c in cases], dtype=np.uint32)
    shifts = np.array([c[1] for c in cases], dtype=np.int64)
    vector = v_fp_scale(values, shifts)
    for index, (value, shift, want) in enumerate(cases):
        got = fp_scale(value, shift)
        checks.check(f"scale {value:#010x} by {shift}", got == want and int(vector[index]) == want,
                     f"got {got:#010x} vector {int(vector[index]):#010x} want {want:#010x}")


def _compare_paths(checks, name, q, prefix_k, prefix_v, suffix_k, suffix_v, starts):
    results = all_t0_results(q, prefix_k, prefix_v, suffix_k, suffix_v)

    # scores and x of every token
    score_bits, x_bits, _, _ = _token_scores(q, prefix_k)
    scores = [score(q, k) for k in prefix_k]
    xs = [fp32_mul(s, FP32_LOG2E_DIV8) for s in scores]
    same = [int(a) for a in score_bits] == scores and [int(a) for a in x_bits] == xs
    checks.check(f"scalar and vector scores agree: {name}", same)

    # partials and outputs for the chosen starts
    tokens = len(prefix_k)
    rotation = np.arange(tokens)
    order = (rotation[:, None] + rotation[None, :]) % tokens
    max_p, total_p, acc_p = _vector_pass(q, prefix_k, prefix_v, order)
    empty = suffix_k is None or len(suffix_k) == 0
    suffix = None if empty else softmax_pass(q, suffix_k, suffix_v)
    differ = []
    for t0 in starts:
        rotated = [(t0 + j) % tokens for j in range(tokens)]
        prefix = softmax_pass(q, [prefix_k[t] for t in rotated], [prefix_v[t] for t in rotated])
        vector_prefix = (int(max_p[t0]), int(total_p[t0]), [int(a) for a in acc_p[t0]])
        out, _ = merge(prefix, suffix, empty)
        if prefix != vector_prefix or [int(c) for c in results[t0]] != out:
            differ.append(t0)
    checks.check(f"scalar and vector agree: {name}", not differ, f"{len(differ)} starts differ, first {differ[:4]}")
    return results


def _check_passes(checks, rng):
    ones = [0x38] * DIM

    # D = 1, 254, 255, 256 from a zero token, then the largest jump
    targets = {1: 4, 254: 1404, 255: 1410, 256: 1416}
    for shift, total in targets.items():
        k_tokens = [[0] * DIM, _token_with_score(total)]
        v_tokens = [[0x38] * DIM, [0x30] * DIM]
        _, total_bits, acc, trace = softmax_pass(ones, k_tokens, v_tokens, trace=True)
        p_first = trace[0][0]
        p_second = trace[1][0]
        want_total = fp32_add(fp_scale(p_first, shift), p_second)
        checks.check(f"pass D = {shift}", trace[1][1] == shift and total_bits == want_total,
                     f"trace {trace}")

    lowest = [0x7e] * DIM
    highest = [0xfe] * DIM
    _, total_bits, _, trace = softmax_pass(lowest, [highest, lowest], [[0x38] * DIM] * 2, trace=True)
    shift = trace[1][1]
    checks.check("pass largest D", shift > 4_600_000 and total_bits == trace[1][0], f"D {shift}")

    # NaN in V survives a later rescale
    v_tokens = [[0x7f] + [0x38] * (DIM - 1), [0x30] * DIM]
    _, total_bits, acc, trace = softmax_pass(ones, [[0] * DIM, _token_with_score(8)], v_tokens, trace=True)
    checks.check("pass NaN in V after rescale", trace[1][1] > 0 and acc[0] == FP32_QNAN
                 and acc[1] != FP32_QNAN and total_bits != FP32_QNAN)

    # NaN in K mid-pass keeps m and gives D = 0
    k_tokens = [_token_with_score(8), [0x7f] * DIM, _token_with_score(64)]
    running_max, total_bits, _, trace = softmax_pass(ones, k_tokens, [[0x38] * DIM] * 3, trace=True)
    checks.check("pass NaN in K", trace[1] == (FP32_QNAN, 0, trace[0][2]) and total_bits == FP32_QNAN
                 and trace[2][1] > 0)

    running_max, total_bits, _ = softmax_pass([0x7f] * DIM, k_tokens, [[0x38] * DIM] * 3)
    checks.check("pass all NaN ends with m = 0", running_max == 0 and total_bits == FP32_QNAN)


def _check_queries(checks, rng):
    prefix_k = _random_tokens(rng, PREFIX_TOKENS, range(2, 9))
    prefix_v = _random_tokens(rng, PREFIX_TOKENS, range(4, 10))
    suffix_k = _random_tokens(rng, SUFFIX_MAX, range(2, 9))
    suffix_v = _random_tokens(rng, SUFFIX_MAX, range(4, 10))
    q = _random_tokens(rng, 1, range(2, 9))[0]
    starts = [0, 1, 255, rng.randrange(256)]

    # suffix lengths
    for length in (0, 1, 128):
        results = _compare_paths(checks, f"S = {length}", q, prefix_k, prefix_v, suffix_k[:length],
                                 suffix_v[:length], starts)
        _, status = query_result(q, prefix_k, prefix_v, 7, suffix_k[:length], suffix_v[:length], bank=2)
        checks.check(f"status S = {length}", status == (4 | (8 if length == 0 else 0)), f"status {status:#x}")

    # wide random data and a full sweep of t0 on one case
    wide_k = _random_tokens(rng, PREFIX_TOKENS)
    wide_v = _random_tokens(rng, PREFIX_TOKENS)
    wide_q = [c if not e4m3_is_nan(c) else 0 for c in _random_tokens(rng, 1)[0]]
    wide_k = [[c if not e4m3_is_nan(c) else 0 for c in t] for t in wide_k]
    wide_v = [[c if not e4m3_is_nan(c) else 0 for c in t] for t in wide_v]
    _compare_paths(checks, "wide range", wide_q, wide_k, wide_v, wide_k[:40], wide_v[:40], starts)
    _compare_paths(checks, "every t0", q, prefix_k, prefix_v, suffix_k[:20], suffix_v[:20], range(256))

    # all-zero query: every p is 1 and l is exactly 256
    zero_q = [0] * DIM
    running_max, total_bits, _, trace = softmax_pass(zero_q, prefix_k, prefix_v, trace=True)
    checks.check("zero query p, D and l", running_max == 0 and total_bits == 0x43800000
                 and all(t == (FP32_ONE, 0, 0) for t in trace))
    _compare_paths(checks, "zero query", zero_q, prefix_k, prefix_v, suffix_k[:5], suffix_v[:5], starts)

    # largest products everywhere
    big = [[0x7e] * DIM] * PREFIX_TOKENS
    results = _compare_paths(checks, "448 * 448", [0x7e] * DIM, big, prefix_v, big[:128], suffix_v, starts)
    mean = _reference_attention([0x7e] * DIM, big, prefix_v, big[:128], suffix_v)
    error = max(abs(_bf16_value(int(c)) - mean[d]) for d, c in enumerate(results[0]))
    checks.check("448 * 448 against float64", error <= 2.0 ** -6, f"error {error}")

    # NaN in Q, K and V
    cases = []
    nan_q = list(q)
    nan_q[17] = 0xff
    cases.append(("NaN in Q", nan_q, prefix_k, prefix_v, suffix_k[:3], suffix_v[:3], None))
    nan_k = [list(t) for t in prefix_k]
    nan_k[100][5] = 0x7f
    cases.append(("NaN in prefix K", q, nan_k, prefix_v, suffix_k[:3], suffix_v[:3], None))
    nan_v = [list(t) for t in prefix_v]
    nan_v[30][9] = 0xff
    cases.append(("NaN in prefix V", q, prefix_k, nan_v, suffix_k[:3], suffix_v[:3], 9))
    nan_sk = [list(t) for t in suffix_k[:3]]
    nan_sk[2][0] = 0x7f
    cases.append(("NaN in suffix K", q, prefix_k, prefix_v, nan_sk, suffix_v[:3], None))
    nan_sv = [list(t) for t in suffix_v[:3]]
    nan_sv[0][63] = 0x7f
    cases.append(("NaN in suffix V", q, prefix_k, prefix_v, suffix_k[:3], nan_sv, 63))
    for name, case_q, case_pk, case_pv, case_sk, case_sv, element in cases:
        results = _compare_paths(checks, name, case_q, case_pk, case_pv, case_sk, case_sv, [0, 200])
        out, status = query_result(case_q, case_pk, case_pv, 200, case_sk, case_sv)
        nan_elements = [d for d, c in enumerate(out) if c == BF16_QNAN]
        want = list(range(DIM)) if element is None else [element]
        checks.check(f"{name} outputs and status", nan_elements == want and status & 1 == 1,
                     f"NaN at {nan_elements}")


def _check_float64(checks, rng):
    worst = 0.0
    for case in range(4):
        q = _random_tokens(rng, 1, range(3, 8))[0]
        prefix_k = _random_tokens(rng, PREFIX_TOKENS, range(3, 8))
        suffix_k = _random_tokens(rng, 64 * case, range(3, 8))
        prefix_v = _random_tokens(rng, PREFIX_TOKENS, range(5, 10), signed=False)
        suffix_v = _random_tokens(rng, 64 * case, range(5, 10), signed=False)
        results = all_t0_results(q, prefix_k, prefix_v, suffix_k, suffix_v)
        want = _reference_attention(q, prefix_k, prefix_v, suffix_k, suffix_v)
        for t0 in (0, 128):
            for d in range(DIM):
                got = _bf16_value(int(results[t0][d]))
                ulp = 2.0 ** (math.floor(math.log2(abs(want[d]))) - 7)
                worst = max(worst, abs(got - want[d]) / ulp)
    checks.check("tame data against float64 softmax", worst <= 2.0, f"worst {worst:.2f} BF16 ulps")
    print(f"FIGURE float64_worst_bf16_ulps {worst:.3f}")


def _check_tables(checks):
    t_ok = all(abs(EXP2_T[i] - 2 ** 23 * 2 ** (-i / 64)) <= 0.5 + 1e-6 for i in range(64))
    s_ok = all(abs(EXP2_S[i] - 2 ** 23 * math.log(2) * 2 ** (-i / 64)) <= 0.5 + 1e-6 for i in range(64))
    half = Fraction(1, 2)
    r_want = [math.floor(Fraction(512) / (1 + Fraction(2 * j + 1, 256)) + half) for j in range(128)]
    r_ok = RECIP_R == r_want and RECIP_R[0] == 510 and RECIP_R[127] == 257 and list(_RECIP_R) == r_want
    checks.check("exp2 tables", EXP2_T[0] == 1 << 23 and t_ok and s_ok)
    checks.check("reciprocal seed table", r_ok)
    distance = 0
    worst = 0.0
    while distance < 1 << 17:
        value = fp32_to_float(exp2_fixed(distance))
        worst = max(worst, abs(value / 2 ** (-distance / 65536) - 1))
        distance += 37
    checks.check("exp2 relative error below 2^-13", worst < 2 ** -13, f"worst {worst:.3g}")


def _check_speed(checks, rng):
    import time
    q = _random_tokens(rng, 1, range(2, 9))[0]
    prefix_k = _random_tokens(rng, PREFIX_TOKENS, range(2, 9))
    prefix_v = _random_tokens(rng, PREFIX_TOKENS)
    suffix = _random_tokens(rng, SUFFIX_MAX, range(2, 9))
    start = time.perf_counter()
    all_t0_results(q, prefix_k, prefix_v, suffix, suffix)
    elapsed = time.perf_counter() - start
    print(f"FIGURE all_t0_seconds {elapsed:.3f}")
    checks.check("all_t0_results within 1 s", elapsed < 1.0, f"{elapsed:.2f} s")


def selftest(seed):
    rng = random.Random(seed)
    checks = _Checks()
    _check_tables(checks)
    _check_ops(checks, rng)
    _check_scaler(checks)
    _check_passes(checks, rng)
    _check_queries(checks, rng)
    _check_float64(checks, rng)
    _check_speed(checks, rng)
    print(f"selftest: {checks.passed} passed, {checks.failed} failed")
    return checks.failed == 0



# UNIT VECTORS

def _hex_bytes(codes):
    return "".join(f"{c:02x}" for c in reversed(codes))


def _hex_words(words, digits=8):
    return "".join(f"{w:0{digits}x}" for w in reversed(words))


def _unit_passes(rng):
    ones = [0x38] * DIM
    passes = []
    tame_q = _random_tokens(rng, 1, range(3, 8))[0]
    passes.append((tame_q, _random_tokens(rng, 24, range(3, 8)), _random_tokens(rng, 24, range(4, 10))))
    clean = lambda tokens: [[c if not e4m3_is_nan(c) else 0 for c in t] for t in tokens]
    passes.append((clean(_random_tokens(rng, 1))[0], clean(_random_tokens(rng, 24)), clean(_random_tokens(rng, 24))))
    passes.append(([0] * DIM, _random_tokens(rng, 8), clean(_random_tokens(rng, 8))))
    passes.append(([0x7e] * DIM, [[0x7e] * DIM] * 8, [[0x7e] * DIM] * 4 + [[0xfe] * DIM] * 4))
    for total in (4, 1404, 1410, 1416):
        passes.append((ones, [[0] * DIM, _token_with_score(total)], _random_tokens(rng, 2, range(4, 10))))
    passes.append(([0x7e] * DIM, [[0xfe] * DIM, [0x7e] * DIM], [[0x38] * DIM, [0xb8] * DIM]))
    passes.append(([0x7e] * DIM, [[0x7e] * DIM, [0xfe] * DIM], [[0x38] * DIM, [0xb8] * DIM]))
    nan_q = list(tame_q)
    nan_q[40] = 0x7f
    passes.append((nan_q, _random_tokens(rng, 4, range(3, 8)), _random_tokens(rng, 4, range(4, 10))))
    nan_k = _random_tokens(rng, 6, range(3, 8))
    nan_k[0][3] = 0xff
    nan_k[3][60] = 0x7f
    passes.append((tame_q, nan_k, _random_tokens(rng, 6, range(4, 10))))
    v_tokens = [[0x7f] + [0x38] * (DIM - 1), [0x30] * DIM, [0xb0] * DIM]
    passes.append((ones, [[0] * DIM, _token_with_score(8), _token_with_score(200)], v_tokens))
    passes.append((tame_q, _random_tokens(rng, 1, range(3, 8)), _random_tokens(rng, 1, range(4, 10))))
    prefix_k = _random_tokens(rng, PREFIX_TOKENS, range(3, 8))
    prefix_v = _random_tokens(rng, PREFIX_TOKENS, range(4, 10))
    order = [(77 + j) % PREFIX_TOKENS for j in range(PREFIX_TOKENS)]
    passes.append((tame_q, [prefix_k[t] for t in order], [prefix_v[t] for t in order]))
    passes.append((tame_q, _random_tokens(rng, SUFFIX_MAX, range(3, 8)), _random_tokens(rng, SUFFIX_MAX, range(4, 10))))
    return passes


def _synthetic_pv(rng):
    """Sequences of (p, D, v) that reach the scaler's edge cases directly."""
    largest = (1 << 32) - 1
    big_v = [0x7e if d % 2 else 0xfe for d in range(DIM)]
    small_v = [(rng.randrange(1, 15) << 3 | rng.getrandbits(3)) | (rng.getrandbits(1) << 7) for _ in range(DIM)]
    sequences = []
    for shift in (0, 1, 126, 127, 254, 255, 256, 4_700_000, largest):
        sequences.append([(FP32_ONE, 0, big_v), (0x3f400000, shift, small_v), (0x3e800000, 0, big_v)])
    nan_v = list(small_v)
    nan_v[5] = 0x7f
    sequences.append([(FP32_ONE, 0, nan_v), (0x3f000000, 1, small_v), (0x3f000000, 256, small_v),
                      (0x3f000000, largest, small_v)])
    sequences.append([(FP32_ONE, 0, small_v), (FP32_QNAN, 0, small_v), (0x3f000000, 3, small_v)])
    sequences.append([(0x3f800000, 0, [0x80] * DIM), (0, 200, [0xb8] * DIM), (0x00800000, 0, [0x01] * DIM)])
    sequences.append([(FP32_ONE, 0, big_v), (FP32_ONE, 0, [c ^ 0x80 for c in big_v]), (0x3f7fffff, 0, big_v)])
    return sequences


def _pv_steps(sequence):
    acc = [0] * DIM
    rows = []
    for p_bits, shift, v_codes in sequence:
        for d in range(DIM):
            product = fp32_mul(p_bits, e4m3_to_fp32(v_codes[d]))
            acc[d] = fp32_add(fp_scale(acc[d], shift), product)
        rows.append((p_bits, shift, v_codes, list(acc)))
    return rows


def _merge_line(case, prefix, suffix, empty):
    out, nan_flag, trace = merge(prefix, suffix, empty, trace=True)
    if empty:
        suffix = (prefix[0], 0, [0] * DIM)
    return (f"{case:04x} {prefix[0] & 0xffffffff:08x} {prefix[1]:08x} {_hex_words(prefix[2])} "
            f"{suffix[0] & 0xffffffff:08x} {suffix[1]:08x} {_hex_words(suffix[2])} {int(empty):x} "
            f"{trace['L']:08x} {trace['r0']:08x} {trace['r1']:08x} {trace['r2']:08x} "
            f"{_hex_words(out, 4)} {int(nan_flag):x}")


def write_unit_vectors(directory, seed=1):
    rng = random.Random(seed)
    os.makedirs(directory, exist_ok=True)
    score_lines = []
    pv_lines = []
    partials = []

    # score and softmax, and the PV rows of the same passes
    for case, (q, k_tokens, v_tokens) in enumerate(_unit_passes(rng)):
        steps, partial = pass_steps(q, k_tokens, v_tokens)
        partials.append(partial)
        for index, step in enumerate(steps):
            first = int(index == 0)
            last = int(index == len(steps) - 1)
            score_lines.append(f"{case:04x} {first:x} {last:x} {_hex_bytes(q)} {_hex_bytes(k_tokens[index])} "
                               f"{step.score:08x} {step.x:08x} {step.p:08x} {step.shift:08x} "
                               f"{step.m & 0xffffffff:08x} {step.l:08x}")
            pv_lines.append(f"{case:04x} {first:x} {last:x} {step.p:08x} {step.shift:08x} "
                            f"{_hex_bytes(v_tokens[index])} {_hex_words(step.acc)}")

    # PV sequences that score passes cannot reach
    case = len(partials)
    for sequence in _synthetic_pv(rng):
        rows = _pv_steps(sequence)
        for index, (p_bits, shift, v_codes, acc) in enumerate(rows):
            first = int(index == 0)
            last = int(index == len(rows) - 1)
            pv_lines.append(f"{case:04x} {first:x} {last:x} {p_bits:08x} {shift:08x} "
                            f"{_hex_bytes(v_codes)} {_hex_words(acc)}")
        case += 1

    # merge
    merge_lines = []
    prefix_full, suffix_full = partials[-2], partials[-1]
    pairs = [(prefix_full, suffix_full, False), (prefix_full, None, True), (suffix_full, prefix_full, False)]
    for prefix in partials[:-2]:
        pairs.append((prefix_full, prefix, False))
        pairs.append((prefix, None, True))
    pairs.append(((-1000, prefix_full[1], prefix_full[2]), suffix_full, False))
    pairs.append((prefix_full, (suffix_full[0] - 5_000_000, suffix_full[1], suffix_full[2]), False))
    for j in range(128):
        exponent = rng.randrange(126, 136)
        total = (exponent << 23) | (j << 16) | rng.getrandbits(16)
        acc = [_random_fp32(rng, 120, 134) for _ in range(DIM)]
        pairs.append(((rng.randrange(-300, 300), total, acc), None, True))
    for index, (prefix, suffix, empty) in enumerate(pairs):
        merge_lines.append(_merge_line(index, prefix, suffix, empty))

    # scaler edge cases
    scale_lines = []
    for value in (FP32_ONE, 0xbf800000, 0x7f7fffff, 0x00800000, FP32_QNAN, 0x7f800000, 0, FP32_SIGN, 0x4b3fffff):
        for shift in (0, 1, 126, 127, 128, 253, 254, 255, 256, 257, 4_700_000, (1 << 32) - 1):
            scale_lines.append(f"{value:08x} {shift:08x} {fp_scale(value, shift):08x}")

    files = {
        "score.hex": score_lines,
        "pv.hex": pv_lines,
        "merge.hex": merge_lines,
        "scale.hex": scale_lines,
        "exp2_t.hex": [f"{t:06x}" for t in EXP2_T],
        "exp2_s.hex": [f"{s:06x}" for s in EXP2_S],
        "recip_r.hex": [f"{r:03x}" for r in RECIP_R],
    }
    for name, lines in files.items():
        with open(os.path.join(directory, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print(f"wrote {os.path.join(directory, name)} ({len(lines)} lines)")


# COMMAND LINE

def main(argv=None):
    parser = argparse.ArgumentParser(prog="attn_model.py")
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--unit", metavar="DIR")
    args = parser.parse_args(argv)
    status = 0
    if args.selftest:
        status |= 0 if selftest(args.seed) else 1
    if args.unit:
        write_unit_vectors(args.unit, args.seed)
    if not (args.selftest or args.unit):
        parser.print_usage()
        status = 2
    return status


if __name__ == "__main__":
    sys.exit(main())
