import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

import attn_model as model  # noqa: E402

DIM = model.DIM
LARGEST_SHIFT = (1 << 32) - 1


def random_p(rng):
    kind = rng.random()
    if kind < 0.02:
        return model.FP32_QNAN
    if kind < 0.04:
        return 0
    if kind < 0.06:
        return model.FP32_ONE
    if kind < 0.25:
        return (rng.randrange(1, 24) << 23) | rng.getrandbits(23)
    return (rng.randrange(97, 127) << 23) | rng.getrandbits(23)


def random_v(rng, nan_percent=1):
    code = rng.getrandbits(8)
    while model.e4m3_is_nan(code) and rng.randrange(100) >= nan_percent:
        code = rng.getrandbits(8)
    return code


def random_shift(rng):
    kind = rng.random()
    if kind < 0.5:
        return 0
    if kind < 0.8:
        return rng.randrange(1, 8)
    if kind < 0.95:
        return rng.randrange(8, 300)
    return rng.choice([4_700_000, LARGEST_SHIFT, 1 << 31, 256 + rng.randrange(256)])


def sequences(rng):
    result = []

    # every V code against a spread of p values
    codes = list(range(256))
    for _ in range(8):
        rng.shuffle(codes)
        tokens = []
        for t in range(4):
            p = random_p(rng)
            tokens.append((p, 0 if t == 0 else random_shift(rng), codes[64 * t:64 * t + 64]))
        result.append(tokens)

    # products at the flush boundary, alone and added to small accumulators
    tiny = []
    for t in range(16):
        p = (rng.randrange(1, 4) << 23) | rng.getrandbits(23)
        tiny.append((p, 0, [random_v(rng, 0) for _ in range(DIM)]))
    result.append(tiny)

    # cancellation to an exact zero, then growth from +0 and -0
    v_codes = [random_v(rng, 0) for _ in range(DIM)]
    result.append([(model.FP32_ONE, 0, v_codes), (model.FP32_ONE, 0, [c ^ 0x80 for c in v_codes]),
                   (0x3f000000, 1, [c ^ 0x80 for c in v_codes]), (0, 0, v_codes)])

    # long passes with random p, D and v, NaN included
    for length in (1, 2, 3, 17, 64, 130):
        tokens = []
        for t in range(length):
            tokens.append((random_p(rng), 0 if t == 0 else random_shift(rng),
                           [random_v(rng) for _ in range(DIM)]))
        result.append(tokens)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    lines = []
    for case, sequence in enumerate(sequences(rng)):
        for index, (p_bits, shift, v_codes, acc) in enumerate(model._pv_steps(sequence)):
            first = int(index == 0)
            last = int(index == len(sequence) - 1)
            lines.append(f"{case:04x} {first:x} {last:x} {p_bits:08x} {shift:08x} "
                         f"{model._hex_bytes(v_codes)} {model._hex_words(acc)}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"wrote {args.out} ({len(lines)} lines)")


if __name__ == "__main__":
    main()
