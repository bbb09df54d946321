#!/usr/bin/env python3
import argparse
import os
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import attn_model  # noqa: E402

DIM = 64
PREFIX_TOKENS = 256


def read_tokens(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line:
                continue
            value = int(line, 16)
            rows.append([(value >> (8 * i)) & 0xff for i in range(DIM)])
    return rows


def signed32(value):
    return value - (1 << 32) if value & 0x80000000 else value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", required=True)
    parser.add_argument("--queries", type=int, required=True)
    args = parser.parse_args()

    prefix_k = read_tokens(os.path.join(args.case, "prefix_k.hex"))
    prefix_v = read_tokens(os.path.join(args.case, "prefix_v.hex"))
    queries = read_tokens(os.path.join(args.case, "query_q.hex"))
    suffix_k = read_tokens(os.path.join(args.case, "suffix_k.hex"))
    suffix_v = read_tokens(os.path.join(args.case, "suffix_v.hex"))
    meta = []
    with open(os.path.join(args.case, "query_meta.hex")) as handle:
        for line in handle:
            value = int(line, 16)
            meta.append((value >> 8, value & 0xff))

    base = []
    total = 0
    for _, length in meta:
        base.append(total)
        total += length

    with open(os.path.join(args.case, "partials.txt")) as handle:
        lines = [line.split() for line in handle if line.strip()]

    passed = 0
    failed = 0
    if len(lines) != args.queries:
        print(f"FAIL {len(lines)} partials for {args.queries} queries")
        failed += 1

    for index, fields in enumerate(lines):
        tag, t0, empty = int(fields[0], 16), int(fields[1], 16), int(fields[2])
        m_p, l_p, m_s, l_s = (int(field, 16) for field in fields[3:7])
        acc_p = [int(field, 16) for field in fields[7:7 + DIM]]
        acc_s = [int(field, 16) for field in fields[7 + DIM:7 + 2 * DIM]]

        # Partials leave in query order within a bank
        expected_tag, length = meta[index]
        problems = []
        if tag != expected_tag:
            problems.append(f"tag {tag:02x}, expected {expected_tag:02x}")

        q = queries[index]
        order = [(t0 + j) % PREFIX_TOKENS for j in range(PREFIX_TOKENS)]
        prefix = attn_model.softmax_pass(q, [prefix_k[t] for t in order], [prefix_v[t] for t in order])
        if length == 0:
            suffix = (prefix[0], 0, [0] * DIM)
        else:
            tokens = range(base[index], base[index] + length)
            suffix = attn_model.softmax_pass(q, [suffix_k[t] for t in tokens], [suffix_v[t] for t in tokens])

        if empty != int(length == 0):
            problems.append(f"empty {empty} for S = {length}")
        for name, got, want in (("m_p", signed32(m_p), prefix[0]), ("l_p", l_p, prefix[1]),
                                ("m_s", signed32(m_s), suffix[0]), ("l_s", l_s, suffix[1])):
            if got != want:
                problems.append(f"{name} {got:#x}, expected {want:#x}")
        for name, got, want in (("acc_p", acc_p, prefix[2]), ("acc_s", acc_s, suffix[2])):
            wrong = [d for d in range(DIM) if got[d] != want[d]]
            if wrong:
                d = wrong[0]
                problems.append(f"{name} {len(wrong)} words differ, [{d}] {got[d]:08x} expected {want[d]:08x}")

        if problems:
            failed += 1
            print(f"FAIL query {index} tag {tag:02x} t0 {t0} S {length}: " + "; ".join(problems))
        else:
            passed += 1

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
