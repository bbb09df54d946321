#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))

RTL = [
    "rtl/attn_bank.sv", "rtl/bank_ctrl.sv", "rtl/bank_partial.sv", "rtl/bank_query_store.sv",
    "rtl/bank_suffix_store.sv", "rtl/sram_256x128.sv", "rtl/sram_64x256.sv", "rtl/clock_gate.sv",
    "rtl/bank_score.sv", "rtl/bank_dot.sv", "rtl/bank_softmax.sv", "rtl/score_carry_save.sv",
    "rtl/score_to_fp32.sv", "rtl/fp32_add.sv", "rtl/fp32_mul.sv", "rtl/fp_scale.sv",
    "rtl/bank_pv.sv", "rtl/pv_lane.sv", "rtl/bank_acc.sv", "rtl/rf_64x64.sv", "rtl/mbist_march.sv",
    "rtl/models/fakeram_256x128.sv", "rtl/models/fakeram7_64x256.sv", "rtl/models/fakeregfile_64x64.sv",
    "tb/cells/ICGx1_ASAP7_75t_R.sv",
]

# name, case arguments, simulation arguments, assertions that must fire (empty: must pass)
SCENARIOS = [
    ("mixed", "--queries 12 --lens random --seed 7",
     "+fill_gap=30 +query_gap=20 +merge_gap=20 +ring_start=77", []),
    ("edges", "--queries 6 --lens 0,1,128,5,2,127 --seed 2", "+ring_start=250 +fill_gap=10", []),
    ("full", "--queries 8 --lens 128 --seed 3", "", []),
    ("empty", "--queries 8 --lens 0 --seed 4", "+merge_gap=50", []),
    ("nan", "--queries 4 --lens 3,0,9,1 --nan-rate 0.3 --seed 5", "", []),
    ("queue", "--queries 40 --lens 0,1 --seed 6", "+max_cycles=900000", []),
    ("race", "--queries 16 --lens 1,2,0,40 --seed 22", "+merge_snipe=1 +first_delay=5 +query_gap=30", []),
    ("mbist", "--queries 3 --lens 2,0,7 --seed 8", "+mbist=1", []),
    ("mbist_fault", "--queries 1 --lens 0 --seed 8", "+mbist=1 +inject=mbist_fault", []),
    ("fill_limit", "--queries 2 --lens 128,128 --seed 9", "+inject=fill_limit",
     ["a_fill_within_limit", "a_fill_behind_read"]),
    ("stall_on_ring", "--queries 1 --lens 0 --seed 10", "+inject=stall_on_ring",
     ["a_stall_off_ring", "a_readout_meets_no_ring_v"]),
    ("ring_break", "--queries 1 --lens 0 --seed 11", "+inject=ring_break",
     ["a_ring_k_in_step", "a_ring_v_unbroken"]),
    ("query_overflow", "--queries 34 --lens 0 --seed 12", "+inject=query_overflow +max_cycles=20000",
     ["a_queue_credit"]),
    ("early_request", "--queries 1 --lens 0 --seed 13", "+inject=early_request", ["a_request_while_ready"]),
    ("early_release", "--queries 1 --lens 0 --seed 14", "+inject=early_release +max_cycles=20000",
     ["a_release_after_words"]),
    ("three_owners", "--queries 3 --lens 1,1,1 --seed 15", "+inject=fill_limit", ["a_two_owners"]),
    ("fill_overrun", "--queries 1 --lens 8 --seed 16", "+inject=fill_overrun", ["a_buffer_credit"]),
    ("stall_with_chunk", "--queries 1 --lens 8 --seed 17", "+inject=stall_with_chunk", ["a_one_use_per_slot"]),
    ("stray_ml", "--queries 1 --lens 0 --seed 18", "+inject=stray_ml", ["a_ml_owner"]),
    ("pass_end_burst", "--queries 1 --lens 0 --seed 19", "+inject=pass_end_burst", ["a_ml_queue"]),
    ("alloc_burst", "--queries 1 --lens 0 --seed 20", "+inject=alloc_burst", ["a_alloc_free"]),
    ("join_in_readout", "--queries 2 --lens 0,0 --seed 21", "+inject=join_in_readout", ["a_readout_not_held"]),
    ("late_request", "--queries 4 --lens 2 --seed 23", "+merge_snipe=1 +first_delay=7 +first_delay_min=7",
     ["a_request_while_ready"]),
]


def run(command, log=None):
    result = subprocess.run(command, shell=True, cwd=ROOT, capture_output=True, text=True)
    if log:
        with open(log, "w") as handle:
            handle.write(result.stdout + result.stderr)
    return result.returncode, result.stdout + result.stderr


def build(out, lanes):
    package = "rtl/attn_pkg.sv"
    if lanes != 8:
        package = os.path.join(out, "attn_pkg.sv")
        with open(os.path.join(ROOT, "rtl/attn_pkg.sv")) as handle:
            text = handle.read()
        text, count = re.subn(r"(localparam int LANES\s*=\s*)8;", rf"\g<1>{lanes};", text)
        if count != 1:
            raise SystemExit("LANES not found in attn_pkg.sv")
        with open(package, "w") as handle:
            handle.write(text)
    command = (f"verilator --binary --timing --timescale 1ns/1ps --assert -j 2 -Wno-fatal -Wno-lint -Wno-style "
               f"--top-module tb_attn_bank -Mdir {out}/obj -o tb_attn_bank {package} {' '.join(RTL)} "
               f"tb/unit/bank/tb_attn_bank.sv")
    code, text = run(command, os.path.join(out, "build.log"))
    if code != 0:
        print(text[-3000:])
        raise SystemExit(f"verilator build failed, see {out}/build.log")
    return os.path.join(out, "obj", "tb_attn_bank")


def scenario(binary, out, name, case_args, sim_args, expected):
    case = os.path.join(out, name)
    queries = int(re.search(r"--queries (\d+)", case_args).group(1))
    run(f"python3 tb/unit/bank/gen_case.py --out {case} {case_args}")
    code, text = run(f"{binary} +case={case} +queries={queries} {sim_args} +verilator+error+limit+50",
                     os.path.join(case, "sim.log"))
    figures = [line for line in text.splitlines() if line.startswith("FIGURE")]

    if expected:
        fired = [line for line in text.splitlines() if "Assertion failed" in line]
        missing = [name for name in expected if not any(name in line for line in fired)]
        if missing:
            return False, f"expected {', '.join(missing)} to fire"
        return True, "fired: " + ", ".join(expected)

    if code != 0 or "%Error" in text:
        first = next((line for line in text.splitlines() if "%Error" in line), f"exit {code}")
        return False, first
    if "mbist_fault" in sim_args:
        return True, "MBIST fail seen"
    # A first request after part_ready has fallen must be seen, or the withdrawal race went untested
    if "first_delay" in sim_args and "FIGURE late_first_requests 0" in figures:
        return False, "no first request arrived after part_ready fell"
    code, text = run(f"python3 tb/unit/bank/check_partials.py --case {case} --queries {queries}",
                     os.path.join(case, "check.log"))
    summary = text.strip().splitlines()[-1] if text.strip() else "no output"
    return code == 0, summary + ("; " + "; ".join(figures) if figures else "")


def checker_self_test(out):
    # A partial with one flipped bit must fail the compare
    case = os.path.join(out, "mixed")
    source = os.path.join(case, "partials.txt")
    broken = os.path.join(out, "broken")
    os.makedirs(broken, exist_ok=True)
    for name in os.listdir(case):
        if name.endswith(".hex"):
            with open(os.path.join(case, name)) as src, open(os.path.join(broken, name), "w") as dst:
                dst.write(src.read())
    with open(source) as handle:
        lines = handle.readlines()
    fields = lines[0].split()
    fields[20] = f"{int(fields[20], 16) ^ 1:08x}"
    lines[0] = " ".join(fields) + "\n"
    with open(os.path.join(broken, "partials.txt"), "w") as handle:
        handle.writelines(lines)
    code, _ = run(f"python3 tb/unit/bank/check_partials.py --case {broken} --queries 12")
    return code != 0, "one flipped accumulator bit is caught" if code else "flipped bit not caught"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "bank", "unit"))
    parser.add_argument("--lanes", type=int, default=8)
    parser.add_argument("--only", nargs="*")
    args = parser.parse_args()

    out = os.path.join(args.out, f"lanes{args.lanes}")
    os.makedirs(out, exist_ok=True)
    binary = build(out, args.lanes)

    passed = 0
    failed = 0
    for name, case_args, sim_args, expected in SCENARIOS:
        if args.only and name not in args.only:
            continue
        ok, detail = scenario(binary, out, name, case_args, sim_args, expected)
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        passed += ok
        failed += not ok
    if not args.only or "mixed" in args.only:
        ok, detail = checker_self_test(out)
        print(f"{'PASS' if ok else 'FAIL'} checker: {detail}")
        passed += ok
        failed += not ok

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
