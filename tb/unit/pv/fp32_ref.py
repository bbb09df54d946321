import numpy as np

QNAN = 0x7FC00000


def flush(bits):
    if (bits >> 23) & 0xFF == 0:
        return bits & 0x80000000
    return bits


def to_float(bits):
    return np.array([bits], dtype=np.uint32).view(np.float32)[0]


def to_bits(value):
    return int(np.array([value], dtype=np.float32).view(np.uint32)[0])


def canonical(bits):
    exponent = (bits >> 23) & 0xFF
    if exponent == 0xFF and bits & 0x7FFFFF:
        return QNAN
    return flush(bits)


def fp32_add(a, b):
    with np.errstate(all="ignore"):
        total = to_float(flush(a)) + to_float(flush(b))
    return canonical(to_bits(total))
