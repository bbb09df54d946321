import random
import sys

from fp32_ref import fp32_add

EDGE = [
    0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00800000, 0x80800000,
    0x00800001, 0x00FFFFFF, 0x3F800000, 0xBF800000, 0x3F800001, 0xBF7FFFFF,
    0x7F7FFFFF, 0xFF7FFFFF, 0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00000,
    0x7F800001, 0xFFFFFFFF, 0x4B800000, 0x33800000, 0x34000000, 0x01000000,
]


def random_word(rng):
    kind = rng.random()
    if kind < 0.05:
        return rng.choice(EDGE)
    if kind < 0.10:
        return (rng.getrandbits(1) << 31) | (rng.choice([0, 1, 2, 254, 255]) << 23) | rng.getrandbits(23)
    return rng.getrandbits(32)


def near_pair(rng):
    a = random_word(rng)
    exponent = (a >> 23) & 0xFF
    gap = rng.choice([0, 0, 1, 1, 2, 3, rng.randrange(0, 40)])
    other = max(0, min(254, exponent - gap if rng.random() < 0.5 else exponent + gap))
    b = (rng.getrandbits(1) << 31) | (other << 23) | rng.getrandbits(23)
    if rng.random() < 0.3:
        b = (b & 0xFF800000) | (a & 0x007FFFFF) ^ rng.getrandbits(rng.randrange(1, 6))
    if rng.random() < 0.2:
        b = a ^ 0x80000000
    return a, b


def main():
    count = int(sys.argv[1])
    seed = int(sys.argv[2])
    rng = random.Random(seed)
    pairs = [(x, y) for x in EDGE for y in EDGE]
    while len(pairs) < count:
        if rng.random() < 0.5:
            pairs.append(near_pair(rng))
        else:
            pairs.append((random_word(rng), random_word(rng)))
    for a, b in pairs:
        print(f"{a:08x} {b:08x} {fp32_add(a, b):08x}")


if __name__ == "__main__":
    main()
