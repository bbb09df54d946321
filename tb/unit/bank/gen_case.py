#!/usr/bin/env python3
import argparse
import os
import random

DIM = 64
PREFIX_TOKENS = 256
SUFFIX_MAX = 128


def e4m3(rng, low, high):
    exponent = rng.randint(low, high)
    mantissa = rng.randint(0, 7)
    sign = rng.randint(0, 1)
    return (sign << 7) | (exponent << 3) | mantissa


def token(rng, low, high, nan_rate=0.0):
    codes = [e4m3(rng, low, high) for _ in range(DIM)]
    if nan_rate and rng.random() < nan_rate:
        codes[rng.randrange(DIM)] = 0x7f
    return codes


def hex_line(codes):
    return "".join(f"{code:02x}" for code in reversed(codes))


def lengths(rng, spec, count):
    if spec == "random":
        return [rng.randint(0, SUFFIX_MAX) for _ in range(count)]
    values = [int(item) for item in spec.split(",")]
    return [values[n % len(values)] for n in range(count)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--queries", type=int, required=True)
    parser.add_argument("--lens", default="random", help="random, or a comma list used in turn")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--nan-rate", type=float, default=0.0)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    # Moderate exponents keep the scores within a few units of each other, so p spreads
    prefix_k = [token(rng, 3, 9) for _ in range(PREFIX_TOKENS)]
    prefix_v = [token(rng, 0, 14) for _ in range(PREFIX_TOKENS)]
    tags = rng.sample(range(256), args.queries)
    lens = lengths(rng, args.lens, args.queries)
    queries = [token(rng, 3, 9, args.nan_rate) for _ in range(args.queries)]
    suffix_k = []
    suffix_v = []
    for length in lens:
        suffix_k += [token(rng, 3, 9, args.nan_rate) for _ in range(length)]
        suffix_v += [token(rng, 0, 14, args.nan_rate) for _ in range(length)]

    def write(name, rows):
        with open(os.path.join(args.out, name), "w") as handle:
            for row in rows:
                handle.write(row + "\n")

    write("prefix_k.hex", [hex_line(t) for t in prefix_k])
    write("prefix_v.hex", [hex_line(t) for t in prefix_v])
    write("query_q.hex", [hex_line(q) for q in queries])
    write("query_meta.hex", [f"{tag:02x}{length:02x}" for tag, length in zip(tags, lens)])
    write("suffix_k.hex", [hex_line(t) for t in suffix_k] or ["0"])
    write("suffix_v.hex", [hex_line(t) for t in suffix_v] or ["0"])


if __name__ == "__main__":
    main()
