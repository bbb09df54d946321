Architrave-ATTN implementation plan
===================================

.. The sections before Numerics are filled in as the design settles.

Numerics
--------

Every rounding below is defined exactly. The model in ``model/`` follows this section bit for bit, and the RTL matches the model.

Formats
~~~~~~~

* E4M3: sign s, exponent E (4 bits, bias 7), mantissa M (3 bits). For E > 0 the value is (-1)^s (8 + M) 2^(E-10). For E = 0 it is (-1)^s M 2^-9. The codes with E = 15 and M = 7 are NaN. There is no infinity. The largest magnitude is 448.
* FP32 is IEEE 754 binary32. Subnormal inputs are read as zero of the same sign, and a result whose magnitude falls below 2^-126 after rounding is flushed to zero of the result's sign. Every rounding is to nearest, ties to even. Every NaN that an operation produces is the quiet NaN 0x7fc00000. No operation in the unit can overflow, so infinity never arises, but the adders round an overflow to infinity by the usual rule.
* BF16 is the upper half of an FP32 word, rounded to nearest even from the FP32 value. A NaN becomes 0x7fc0.

Score
~~~~~

For a query q and a key k (64 E4M3 elements each) the score is the exact sum of the 64 products, rounded once to FP32. Each product is an integer multiple of 2^-18 and its magnitude is below 2^18, so the sum is held exactly as a signed integer in units of 2^-18 (44 bits with sign). If any element of q or k is NaN the score is NaN.

Softmax in base 2
~~~~~~~~~~~~~~~~~

Per token, in token order within a pass:

1. x = fp32_mul(s, C) with C = 0x3e38aa3b (log2(e)/8 rounded to FP32).
2. X = trunc(x * 2^16), the signed fixed-point value of x with 16 fraction bits, truncated toward zero.
3. The running max m is an integer. For the first token of the pass whose x is not NaN, m = ceil(X / 2^16) and D = 0. For a later token, m' = max(m, ceil(X / 2^16)) and D = m' - m.
4. F = m' * 2^16 - X (an integer, F >= 0). n = F >> 16 and u = F & 0xffff. With i = u >> 10 and r = u & 0x3ff:
   ``P = T[i] - ((S[i] * r) >> 16)``, where ``T[i] = round(2^23 * 2^(-i/64))`` and ``S[i] = round(2^23 * ln(2) * 2^(-i/64))`` for i = 0 to 63, rounded half up.
   p = P * 2^-(23 + n). This is exact in FP32, except that p is zero when it is below 2^-126.
5. l' = fp32_add(scale(l, D), p), with l = +0 before the first token.

A token whose score is NaN gives p = NaN and D = 0 and leaves m unchanged. A pass in which every score is NaN ends with m = 0.

Scaler
~~~~~~

scale(a, D) multiplies the FP32 value a by 2^-D for an integer D >= 0. With e the biased exponent of a: if e = 255 the value passes unchanged; if D >= e the result is zero with the sign of a; otherwise the exponent becomes e - D. D is compared on all its bits.

PV path
~~~~~~~

For each token and each element d, with v the token's V element:

* prod = fp32(p * v), the exact product rounded once to FP32 (flush to zero below 2^-126). A NaN p or v gives NaN.
* acc'[d] = fp32_add(scale(acc[d], D), prod), with acc[d] = +0 before the first token of the pass.

Both partials of a query (prefix pass over 256 tokens from t0, suffix pass over its S tokens from token 0) end with (m, l, acc[0..63]). A suffix with S = 0 has l = +0, acc = +0 and m = m_p.

Merge
~~~~~

With (m_p, l_p, acc_p) and (m_s, l_s, acc_s):

1. m = max(m_p, m_s), D_p = m - m_p, D_s = m - m_s.
2. L = fp32_add(scale(l_p, D_p), scale(l_s, D_s)).
3. Reciprocal seed. With L = 1.f * 2^(e-127) and j the top 7 bits of f, r0 has exponent field 253 - e and mantissa bits (R[j] - 256) << 15, where ``R[j] = round(2^9 / (1 + (2j + 1) / 256))`` rounded half up (257 to 510). A NaN L gives a NaN r0.
4. Two Newton-Raphson steps, each operation a fused multiply-add with one rounding:
   ``e1 = fma(-L, r0, 1.0)``, ``r1 = fma(r0, e1, r0)``, ``e2 = fma(-L, r1, 1.0)``, ``r2 = fma(r1, e2, r1)``.
5. For each d: t = fp32_add(scale(acc_p[d], D_p), scale(acc_s[d], D_s)), y = fp32(t * r2) (a single rounding; a zero product takes the sign of the exact product), out[d] = bf16(y).

An FMA computes a * b + c exactly and rounds once. An exact zero sum of nonzero terms is +0. The model's fp32_add is the FMA with a = 1.0.
