#!/usr/bin/env python3
import argparse
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import attn_model as model  # noqa: E402

DIM = model.DIM

# Positive E4M3 codes by value in units of 2^-9
UNIT_CODES = {}
for code in range(1, 0x7f):
    UNIT_CODES.setdefault(model.e4m3_units(code), code)
PRODUCTS = sorted(((q * k, q, k) for q in UNIT_CODES for k in UNIT_CODES), reverse=True)


def token_pair(total):
    """A query and key whose exact dot product is total units of 2^-18, or None."""
    sign = 0x80 if total < 0 else 0
    rest = abs(total)
    q_codes = []
    k_codes = []
    for product, q_units, k_units in PRODUCTS:
        while product <= rest and len(q_codes) < DIM:
            q_codes.append(UNIT_CODES[q_units] | sign)
            k_codes.append(UNIT_CODES[k_units])
            rest -= product
    if rest:
        return None
    pad = DIM - len(q_codes)
    return q_codes + [0] * pad, k_codes + [0] * pad


def constructed_totals(rng):
    """Scores that land on rounding ties and on carries into the exponent."""
    totals = []
    for shift in range(1, 13):
        for kept in (1 << 23, (1 << 23) + 1, (1 << 24) - 1, rng.randrange(1 << 23, 1 << 24)):
            tie = (kept << shift) | (1 << (shift - 1))
            totals += [tie, -tie, tie + 1, tie - 1]
    # 0xb17218 times log2(e)/8 rounds up to the next power of two
    for shift in range(0, 18):
        totals += [0xb17218 << shift, -(0xb17218 << shift)]
    # x on a whole number, and one step of 2^-16 above one
    for whole in (1, 2, 3, 5, 17, 100, 127):
        for target in (whole, whole + 2.0 ** -16, -whole, -whole - 2.0 ** -16):
            totals += scores_for_x(target)
    return totals


def scores_for_x(target):
    want = model.float_to_fp32(target)
    center = round(target / model.fp32_to_float(model.FP32_LOG2E_DIV8) * (1 << 18))
    found = []
    for total in range(center - 64, center + 65):
        value = model._pack(1 if total < 0 else 0, abs(total), -18)
        if model.fp32_mul(value, model.FP32_LOG2E_DIV8) == want:
            found.append(total)
    return found[:2]


def random_token(rng, style):
    if style == "wide":
        return [rng.getrandbits(8) for _ in range(DIM)]
    if style == "sparse":
        return [rng.getrandbits(8) if rng.random() < 0.1 else 0 for _ in range(DIM)]
    low = rng.randrange(0, 15)
    high = rng.randrange(low, 16)
    return [(rng.randrange(low, high + 1) << 3 | rng.getrandbits(3)) ^ (rng.getrandbits(1) << 7)
            for _ in range(DIM)]


def hex_bytes(codes):
    return "".join(f"{c:02x}" for c in reversed(codes))


def pass_lines(case, q, k_tokens):
    steps, _ = model.pass_steps(q, k_tokens)
    lines = []
    for index, step in enumerate(steps):
        first = int(index == 0)
        last = int(index == len(steps) - 1)
        lines.append(f"{case:04x} {first:x} {last:x} {hex_bytes(q)} {hex_bytes(k_tokens[index])} "
                     f"{step.score:08x} {step.x:08x} {step.p:08x} {step.shift:08x} "
                     f"{step.m & 0xffffffff:08x} {step.l:08x}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--passes", type=int, default=200)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    lines = []
    case = 0

    # One token per pass, so each constructed score is checked through p and l
    for total in constructed_totals(rng):
        pair = token_pair(total)
        if pair is None:
            continue
        lines += pass_lines(case, pair[0], [pair[1]])
        case += 1

    # Passes that open with NaN tokens after a pass that left a running max
    nan_token = [0x7f] + [0x38] * (DIM - 1)
    for _ in range(8):
        q = random_token(rng, "band")
        q = [c if not model.e4m3_is_nan(c) else 0 for c in q]
        plain = lambda: [c if not model.e4m3_is_nan(c) else 0 for c in random_token(rng, "band")]
        lines += pass_lines(case, q, [plain(), plain()])
        case += 1
        opening = [nan_token] * rng.randrange(1, 3)
        lines += pass_lines(case, q, opening + [plain() for _ in range(rng.randrange(1, 5))])
        case += 1

    # Random passes whose score range moves from token to token
    for _ in range(args.passes):
        style = rng.choice(["wide", "sparse", "band"])
        q = [c if not model.e4m3_is_nan(c) or rng.random() < 0.05 else 0 for c in random_token(rng, style)]
        tokens = []
        for _ in range(rng.randrange(1, 24)):
            token = random_token(rng, rng.choice(["wide", "sparse", "band", "band"]))
            tokens.append([c if not model.e4m3_is_nan(c) or rng.random() < 0.02 else 0 for c in token])
        lines += pass_lines(case, q, tokens)
        case += 1

    os.makedirs(os.path.dirname(args.out), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"wrote {args.out} ({len(lines)} tokens in {case} passes)")


if __name__ == "__main__":
    main()
