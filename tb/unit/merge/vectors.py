#!/usr/bin/env python3
import argparse
import random
import sys
from fractions import Fraction
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))
sys.dont_write_bytecode = True

import attn_model as model  # noqa: E402

QNAN = model.FP32_QNAN
SIGN = model.FP32_SIGN
ONE = model.FP32_ONE
INF = 0x7f800000
DIM = model.DIM
LANES = 8


# EXACT REFERENCE
# Kept apart from the model so that the two can be compared on every vector

def exact_value(bits):
    exponent = (bits >> 23) & 0xff
    if exponent == 0:
        return Fraction(0)
    value = Fraction((1 << 23) | (bits & 0x7fffff), 1 << 23) * Fraction(2) ** (exponent - 127)
    return -value if bits >> 31 else value


def exact_round(value):
    sign = 1 if value < 0 else 0
    value = abs(value)
    power = value.numerator.bit_length() - value.denominator.bit_length()
    while Fraction(2) ** power > value:
        power -= 1
    while Fraction(2) ** (power + 1) <= value:
        power += 1
    scaled = value / Fraction(2) ** (power - 23)
    whole = scaled.numerator // scaled.denominator
    rest = scaled - whole
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and whole & 1):
        whole += 1
    if whole == 1 << 24:
        whole >>= 1
        power += 1
    biased = power + 127
    if biased >= 255:
        return (sign << 31) | INF
    if biased < 1:
        return sign << 31
    return (sign << 31) | (biased << 23) | (whole - (1 << 23))


def exact_fma(a, b, c):
    def kind(bits):
        exponent = (bits >> 23) & 0xff
        if exponent == 0xff:
            return "nan" if bits & 0x7fffff else "inf"
        return "zero" if exponent == 0 else "number"

    ka, kb, kc = kind(a), kind(b), kind(c)
    sign_p = (a ^ b) >> 31
    sign_c = c >> 31
    if "nan" in (ka, kb, kc):
        return QNAN
    if "inf" in (ka, kb):
        if "zero" in (ka, kb) or (kc == "inf" and sign_c != sign_p):
            return QNAN
        return (sign_p << 31) | INF
    if kc == "inf":
        return c
    total = exact_value(a) * exact_value(b) + exact_value(c)
    if total != 0:
        return exact_round(total)
    both_zero = "zero" in (ka, kb) and kc == "zero"
    return SIGN if both_zero and sign_p and sign_c else 0


# FMA OPERANDS

def fp32(rng, low=1, high=254, sign=None):
    bit = rng.getrandbits(1) if sign is None else sign
    return (bit << 31) | (rng.randint(low, high) << 23) | rng.getrandbits(23)


def fma_cases(rng, count):
    cases = []

    # special values, every combination
    specials = [0, SIGN, 1, 0x80000001, 0x007fffff, ONE, 0xbf800000, INF, INF | SIGN, QNAN,
                0x7f800001, 0xffc00001, 0x00800000, 0x80800000, 0x7f7fffff, 0xff7fffff,
                0x3f808000, 0x3f7fffff, 0x00ffffff, 0x3f000001]
    cases += [(x, y, z) for x in specials for y in specials for z in specials]

    # products that tie on 24 bits: (1 + 2^-i)(1 + 2^-j) with i + j = 24
    for i in range(1, 24):
        j = 24 - i
        x = 0x3f800000 | (1 << (23 - i))
        y = 0x3f800000 | (1 << (23 - j)) if j <= 23 else ONE
        for z in (0, SIGN, 0x33800000, 0xb3800000, 0x34000000, 0xb4000000):
            cases.append((x, y, z))
            cases.append((x ^ SIGN, y, z))

    # additions that tie: 1.x + 2^-24 and neighbours
    for _ in range(400):
        x = fp32(rng, 100, 150)
        exponent = (x >> 23) & 0xff
        half = ((exponent - 24) << 23) | (rng.choice([0, 0, 1, 0x400000]) if rng.random() < 0.5 else 0)
        cases.append((ONE, x, half | (rng.getrandbits(1) << 31)))

    # cancellation against the rounded product
    for _ in range(count // 8):
        x = fp32(rng)
        y = fp32(rng, 100, 154)
        product = model.fp32_mul(x, y)
        exponent = (product >> 23) & 0xff
        if 0 < exponent < 255:
            cases.append((x, y, (product ^ SIGN) ^ rng.getrandbits(rng.choice([0, 1, 4, 12]))))
            cases.append((x, y, product ^ rng.getrandbits(3)))

    # tiny results around 2^-126 and huge ones around 2^128
    for _ in range(count // 8):
        x = fp32(rng, 1, 80)
        y = fp32(rng, 40, 130)
        z = fp32(rng, 1, 30) if rng.random() < 0.5 else rng.choice([0, SIGN])
        cases.append((x, y, z))
        x = fp32(rng, 180, 254)
        y = fp32(rng, 100, 160)
        z = fp32(rng, 200, 254)
        cases.append((x, y, z))

    # subnormal operands read as zero
    for _ in range(200):
        sub = rng.getrandbits(1) << 31 | rng.randint(1, 0x7fffff)
        operands = [fp32(rng), fp32(rng), fp32(rng)]
        operands[rng.randrange(3)] = sub
        cases.append(tuple(operands))

    # the merge's own forms: weighted sums, Newton steps, final products
    for _ in range(count // 8):
        cases.append((ONE, fp32(rng, 90, 140), fp32(rng, 90, 140)))
        total = fp32(rng, 126, 136, sign=0)
        seed = model.recip_seed(total)
        e1 = model.fp32_fma(total ^ SIGN, seed, ONE)
        r1 = model.fp32_fma(seed, e1, seed)
        cases.append((total ^ SIGN, seed, ONE))
        cases.append((seed, e1, seed))
        cases.append((total ^ SIGN, r1, ONE))
        cases.append((fp32(rng, 60, 200), r1, SIGN))

    # random operands over the whole range, with near exponents to exercise the adder
    while len(cases) < count:
        x = fp32(rng, 0, 255)
        y = fp32(rng, 0, 255)
        if rng.random() < 0.5:
            target = ((x >> 23) & 0xff) + ((y >> 23) & 0xff) - 127 + rng.randint(-30, 30)
            z = fp32(rng, max(1, min(254, target)), max(1, min(254, target)))
        else:
            z = fp32(rng, 0, 255)
        cases.append((x, y, z))
    return cases


def write_fma(path, rng, count):
    cases = fma_cases(rng, count)
    with open(path, "w") as handle:
        for a, b, c in cases:
            want = model.fp32_fma(a, b, c)
            exact = exact_fma(a, b, c)
            if want != exact:
                raise SystemExit(f"model and exact reference differ on {a:08x} {b:08x} {c:08x}: "
                                 f"{want:08x} against {exact:08x}")
            handle.write(f"{a:08x} {b:08x} {c:08x} {want:08x}\n")
    return len(cases)


# MERGE QUERIES

def random_partial(rng, style):
    """(m, l, acc) of one pass, in a style that stresses one part of the merge."""
    m = rng.randint(-40, 40)
    l_value = fp32(rng, 126, 135, sign=0)
    acc = [fp32(rng, 100, 135) for _ in range(DIM)]
    if style == "far":
        m = rng.choice([-2_400_000, 2_400_000, rng.randint(-(1 << 31), (1 << 31) - 1)])
    elif style == "edge":
        for d in rng.sample(range(DIM), 12):
            acc[d] = rng.choice([0, SIGN, 1, 0x80000001, 0x00800000, 0x80800000, 0x7f000000, 0xff000000,
                                 0x7f7fffff, fp32(rng, 1, 8), fp32(rng, 245, 254)])
    elif style == "nan_acc":
        acc[rng.randrange(DIM)] = rng.choice([QNAN, 0x7f800001, 0xffc00000])
    elif style == "nan_sum":
        l_value = QNAN
    elif style == "tiny":
        acc = [fp32(rng, 1, 20) for _ in range(DIM)]
    return m, l_value, acc


def shifted_max(rng, m_p):
    gap = rng.choice([0, 1, 2, 30, 125, 126, 127, 253, 254, 255, 256, 4_700_000])
    m_s = m_p + gap if rng.getrandbits(1) else m_p - gap
    return max(-(1 << 31), min((1 << 31) - 1, m_s))


def real_partials(rng, count):
    """Partials from the model's own passes over random E4M3 data."""
    queries = []
    prefix_k = [[rng.getrandbits(8) & 0xf7 for _ in range(DIM)] for _ in range(model.PREFIX_TOKENS)]
    prefix_v = [[rng.getrandbits(8) & 0xf7 for _ in range(DIM)] for _ in range(model.PREFIX_TOKENS)]
    for _ in range(count):
        q = [rng.getrandbits(8) & 0xb7 for _ in range(DIM)]
        length = rng.choice([0, 1, 17, 128])
        suffix_k = [[rng.getrandbits(8) & 0xf7 for _ in range(DIM)] for _ in range(length)]
        suffix_v = [[rng.getrandbits(8) & 0xf7 for _ in range(DIM)] for _ in range(length)]
        t0 = rng.randrange(model.PREFIX_TOKENS)
        order = [(t0 + j) % model.PREFIX_TOKENS for j in range(model.PREFIX_TOKENS)]
        prefix = model.softmax_pass(q, [prefix_k[t] for t in order], [prefix_v[t] for t in order])
        suffix = model.softmax_pass(q, suffix_k, suffix_v) if length else None
        queries.append((prefix, suffix, length == 0, t0))
    return queries


def merge_queries(rng, count, real):
    queries = []
    for prefix, suffix, empty, t0 in real_partials(rng, real):
        if empty:
            suffix = (0, 0, [0] * DIM)
        queries.append((prefix, suffix, empty, t0))
    styles = ["plain", "far", "edge", "edge", "tiny", "nan_acc", "nan_sum"]
    while len(queries) < count:
        style = rng.choice(styles) if rng.random() < 0.5 else "plain"
        prefix = random_partial(rng, style)
        suffix = random_partial(rng, rng.choice(styles) if rng.random() < 0.5 else "plain")
        suffix = (shifted_max(rng, prefix[0]),) + suffix[1:] if rng.random() < 0.5 else suffix
        empty = rng.random() < 0.15
        if empty:
            # a bank sends whatever its slot holds for an empty suffix
            suffix = (rng.randint(-(1 << 31), (1 << 31) - 1), fp32(rng), [fp32(rng, 0, 255) for _ in range(DIM)])
        queries.append((prefix, suffix, empty, rng.randrange(256)))
    return queries


def write_merge(path, rng, count, real, banks):
    queries = merge_queries(rng, count, real)
    with open(path, "w") as handle:
        for index, (prefix, suffix, empty, t0) in enumerate(queries):
            out, nan_flag, trace = model.merge(prefix, suffix, empty, trace=True)
            bank = banks[index % len(banks)] if banks else rng.randrange(4)
            status = model.status_bits(nan_flag, empty, bank)
            m_p, l_p, acc_p = prefix
            m_s, l_s, acc_s = suffix
            words = [index & 0xff, t0, int(empty), bank, m_p & 0xffffffff, l_p, m_s & 0xffffffff, l_s, status]
            words += acc_p + acc_s + out + [trace["L"], trace["r0"], trace["r1"], trace["r2"]]
            handle.write(" ".join(f"{w:08x}" for w in words) + "\n")
    return len(queries)


def words_of(digits, width):
    """Vector field of the model's unit files, element 63 first, as a list from element 0."""
    count = len(digits) // width
    return [int(digits[width * (count - 1 - i):width * (count - i)], 16) for i in range(count)]


def convert_model(source, target, rng):
    """The model's merge vectors in this bench's line format, with a bank and t0 drawn for each."""
    lines = []
    for line in Path(source).read_text().splitlines():
        fields = line.split()
        case = int(fields[0], 16)
        m_p, l_p, acc_p = int(fields[1], 16), int(fields[2], 16), words_of(fields[3], 8)
        m_s, l_s, acc_s = int(fields[4], 16), int(fields[5], 16), words_of(fields[6], 8)
        empty = int(fields[7], 16)
        out = words_of(fields[12], 4)
        nan_flag = int(fields[13], 16)
        bank = rng.randrange(4)
        t0 = rng.randrange(256)
        status = model.status_bits(nan_flag, empty, bank)
        steps = [int(field, 16) for field in fields[8:12]]
        words = [case & 0xff, t0, empty, bank, m_p, l_p, m_s, l_s, status] + acc_p + acc_s + out + steps
        lines.append(" ".join(f"{w:08x}" for w in words))
    Path(target).write_text("\n".join(lines) + "\n")
    return len(lines)


def corrupt(source, target, field, line=7):
    lines = Path(source).read_text().splitlines()
    words = lines[line].split()
    words[field] = f"{int(words[field], 16) ^ 1:08x}"
    lines[line] = " ".join(words)
    Path(target).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out")
    parser.add_argument("--corrupt", metavar="FILE", help="flip bit 0 of one field of line 7 of FILE")
    parser.add_argument("--to")
    parser.add_argument("--field", type=int, default=0)
    parser.add_argument("--from-model", metavar="FILE", help="convert the model's merge.hex to FILE given by --to")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--fma", type=int, default=100000)
    parser.add_argument("--queries", type=int, default=400)
    parser.add_argument("--real", type=int, default=12)
    args = parser.parse_args()
    if args.corrupt:
        corrupt(args.corrupt, args.to, args.field)
        return
    if args.from_model:
        count = convert_model(args.from_model, args.to, random.Random(args.seed))
        print(f"vectors: {count} merge queries from {args.from_model}")
        return
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(args.seed)
    fma_count = write_fma(out / "fma.hex", rng, args.fma)
    query_count = write_merge(out / "merge.hex", rng, args.queries, args.real, None)
    print(f"vectors: {fma_count} fma, {query_count} merge queries in {out}")


if __name__ == "__main__":
    main()
