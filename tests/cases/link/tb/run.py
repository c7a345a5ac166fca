#!/usr/bin/env python3
"""Link controller smoke bench runner."""

import argparse
import concurrent.futures
import os
import pathlib
import shutil
import subprocess
import sys
import time

CASE = pathlib.Path(__file__).resolve().parent.parent
ROOT = CASE.parent.parent.parent
BUILD = ROOT / "build" / "link_tb"

TESTS = [
    ("basic", 1),
    ("skew", 1),
    ("channels", 1),
    ("errors", 1),
    ("errors", 2),
    ("inject", 1),
    ("reset_core", 1),
    ("reset_tx", 1),
    ("reset_rx", 1),
    ("replay-1", 1),
    ("replay-2", 1),
    ("replay-3", 1),
    ("replay-4", 1),
    ("replay-5", 1),
    ("replay-6", 1),
    ("replay-7", 1),
    ("cfg_broadcast", 1),
    ("replay_restart", 1),
    ("align_lower", 1),
    ("channel_enable", 1),
    ("reset_pulses", 1),
    ("reset_edges", 1),
    ("reset_packet", 1),
    ("reset_double", 1),
    ("reset_copy", 1),
]

# Tests that run at full size only, with the reason
FULL_ONLY = {
    "reset_copy": "no round of a 40-round run at the reduced size reached its case: a frame "
                  "there has at most two beats, and its copy ended before the receive reset "
                  "reached the replay state",
}

# Unit bench of the crossing reset with a crossing FIFO behind it
UNIT_TOP = "link_crossing_reset_tb"
UNIT_RTL = ["link_crossing_reset.sv", "link_reset_sync.sv", "link_sync.sv", "link_async_fifo.sv"]
UNIT_TESTS = [("crossing_reset", seed) for seed in range(1, 9)]

# Planted faults for the bad-design mode. Each is a file of the RTL, a piece
# of its text that must occur exactly once, its replacement and the tests
# that should catch it.
MUTANTS = [
    ("crc_polynomial", "link_crc.sv",
     "state    = {state[CRC_W-2:0], 1'b0} ^ (feedback ? POLY : '0);",
     "state    = {state[CRC_W-2:0], 1'b0} ^ (feedback ? POLY ^ CRC_W'(2) : '0);",
     ["basic"]),
    ("deskew_tap", "link_deskew.sv",
     "tap_q[i] <= seen_q[i] ? TW'(age_q[i]) : '0;",
     "tap_q[i] <= seen_q[i] ? TW'(age_q[i] - 1'b1) : '0;",
     ["skew"]),
    ("replay_nak_ignored", "link_replay.sv",
     "assign nak_reload       = control_take && in_range && control_nak;",
     "assign nak_reload       = 1'b0;",
     ["replay-1", "replay-4"]),
    # Known miss: the framer already cuts a frame whose next queue entry is a
    # header, which may hide this fault. It is not shown to be equivalent.
    ("replay_no_flush", "link_replay.sv",
     "assign queue_flush = reset || reload || abort;",
     "assign queue_flush = reset || abort;",
     ["replay-3", "replay-4", "errors"]),
    ("replay_no_pull_up", "link_replay.sv",
     "assign pull_up          = control_take && in_range && send_distance < control_distance;",
     "assign pull_up          = 1'b0;",
     ["replay-2", "replay-5", "errors"]),
]


def read_params(path):
    params = []
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        name, separator, value = line.partition("=")
        if not separator or not name.strip().isidentifier():
            raise SystemExit(f"{path}: cannot read '{line}'")
        params.append((name.strip(), value.strip()))
    return params


class CompileError(Exception):
    pass


def sources(rtl_dir, drop):
    files = {path.name: path for path in rtl_dir.glob("*.sv")}
    if drop:
        files.update({path.name: path for path in (CASE / "drop").glob("*.sv")})
    return sorted(str(path) for path in files.values())


def compile_bench(rtl_dir, out_dir, params, quiet=False, full=False, drop=False):
    out_dir.mkdir(parents=True, exist_ok=True)
    binary = out_dir / "link_tb.vvp"
    # The full size uses the sign-off top, which takes the RTL's defaults
    top = "link_tb" if full else "link_tb_sized"
    command = ["iverilog", "-g2012", "-o", str(binary), "-s", top, "-I", str(CASE / "tb"),
               "-DLINK_BENCH_PROBES"]
    for name, value in params:
        command += ["-P", f"{top}.{name}={value}"]
    command += sources(rtl_dir, drop)
    command += [str(CASE / "tb" / "fakeram7_256x32.v"), str(CASE / "tb" / f"{top}.sv")]
    result = subprocess.run(command, capture_output=True, text=True)
    log = out_dir / "compile.log"
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        if not quiet:
            print(result.stdout + result.stderr)
        raise CompileError(result.stdout + result.stderr)
    return binary


def compile_unit_bench(rtl_dir, out_dir, independent=False):
    """Compile the crossing reset bench, or with independent=True its
    reference scheme of two independent reset synchronizers."""
    out_dir.mkdir(parents=True, exist_ok=True)
    name = "crossing_reset_independent" if independent else "crossing_reset"
    binary = out_dir / f"{name}.vvp"
    command = ["iverilog", "-g2012", "-o", str(binary), "-s", UNIT_TOP,
               "-P", f"{UNIT_TOP}.INDEPENDENT={int(independent)}"]
    command += [str(rtl_dir / file_name) for file_name in UNIT_RTL]
    command += [str(CASE / "tb" / f"{UNIT_TOP}.sv")]
    result = subprocess.run(command, capture_output=True, text=True)
    (out_dir / f"{name}_compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise CompileError(result.stdout + result.stderr)
    return binary


def check_window_limit(out_dir, params, drop=False):
    """The design must refuse a window above half the sequence space."""
    values = dict(params)
    seq_w = int(values.get("SEQ_W", 8))
    window = 1 << seq_w
    bad = [(name, value) for name, value in params if name != "WINDOW"] + [("WINDOW", str(window))]
    try:
        compile_bench(CASE / "rtl", out_dir / "window_limit", bad, quiet=True, drop=drop)
    except CompileError as error:
        return "WINDOW must be" in str(error)
    return False


def run_test(binary, out_dir, test, seed, timeout):
    log = out_dir / f"{test}_seed{seed}.log"
    command = ["vvp", "-n", str(binary), f"+test={test}", f"+seed={seed}"]
    start = time.monotonic()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
        output = result.stdout + result.stderr
        status = result.returncode
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        output += f"\nrunner: timed out after {timeout} s\n"
        status = -1
    log.write_text(output)
    passed = (status == 0 and "BENCH PASS" in output
              and "BENCH FAIL" not in output and "ERROR" not in output)
    return passed, time.monotonic() - start, log


def run_suite(binary, out_dir, tests, jobs, timeout, label=""):
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {pool.submit(run_test, binary, out_dir, test, seed, timeout): (test, seed)
                   for test, seed in tests}
        for done, future in enumerate(concurrent.futures.as_completed(futures), 1):
            test, seed = futures[future]
            passed, seconds, log = future.result()
            verdict = "pass" if passed else f"FAIL (see {log})"
            print(f"{label}[{done}/{len(tests)}] {test} seed {seed}: {verdict}, {seconds:.1f} s", flush=True)
            results.append((test, seed, passed))
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--full", action="store_true", help="use the full-size parameters")
    parser.add_argument("--drop", action="store_true",
                        help="use the netlist drop's versions of the RTL files in drop/")
    parser.add_argument("--test", action="append", help="run only this test (repeatable)")
    parser.add_argument("--seed", type=int, help="run every test with this seed")
    parser.add_argument("--jobs", type=int, default=4, help="parallel runs, at most 4")
    parser.add_argument("--timeout", type=int, default=300, help="seconds allowed for each run")
    parser.add_argument("--mutants", action="store_true",
                        help="check that the bench fails on each planted fault")
    args = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise SystemExit(f"{tool} not found")
    jobs = max(1, min(args.jobs, 4))
    config = "full" if args.full else "reduced"
    params = [] if args.full else read_params(CASE / "reduced.params")
    if args.drop:
        config = f"{config}-drop"
    tests = TESTS
    unit_tests = UNIT_TESTS
    if args.test:
        unit_names = [test for test, _ in UNIT_TESTS]
        tests = [(name, seed) for name, seed in TESTS if name in args.test]
        tests += [(name, 1) for name in args.test
                  if name not in [test for test, _ in TESTS] and name not in unit_names]
        unit_tests = [(name, seed) for name, seed in UNIT_TESTS if name in args.test]
    if args.seed is not None:
        tests = sorted({(name, args.seed) for name, _ in tests})
        unit_tests = sorted({(name, args.seed) for name, _ in unit_tests})
    not_run = []
    if not args.full:
        not_run = [(name, seed) for name, seed in tests if name in FULL_ONLY]
        tests = [(name, seed) for name, seed in tests if name not in FULL_ONLY]

    if args.mutants:
        caught = 0
        survived = 0
        for name, file_name, old, new, mutant_tests in MUTANTS:
            rtl_dir = BUILD / "mutants" / name / "rtl"
            shutil.rmtree(rtl_dir, ignore_errors=True)
            shutil.copytree(CASE / "rtl", rtl_dir)
            target = rtl_dir / file_name
            text = target.read_text()
            if text.count(old) != 1:
                print(f"mutant {name}: its text occurs {text.count(old)} times in {file_name}: FAIL")
                survived += 1
                continue
            target.write_text(text.replace(old, new))
            print(f"mutant {name}: compiling", flush=True)
            try:
                binary = compile_bench(rtl_dir, rtl_dir.parent, params, full=args.full,
                                       drop=args.drop)
            except CompileError:
                print(f"mutant {name}: does not compile: FAIL")
                survived += 1
                continue
            results = run_suite(binary, rtl_dir.parent, [(test, 1) for test in mutant_tests],
                                jobs, args.timeout, f"mutant {name} ")
            if any(not passed for _, _, passed in results):
                print(f"mutant {name}: caught")
                caught += 1
            else:
                print(f"mutant {name}: NOT caught")
                survived += 1

        # The crossing reset bench must fail on two independent synchronizers
        name = "independent_resets"
        out_dir = BUILD / "mutants" / name
        print(f"mutant {name}: compiling", flush=True)
        try:
            binary = compile_unit_bench(CASE / "rtl", out_dir, independent=True)
        except CompileError:
            print(f"mutant {name}: does not compile: FAIL")
            survived += 1
        else:
            results = run_suite(binary, out_dir, UNIT_TESTS, jobs, args.timeout, f"mutant {name} ")
            if any(not passed for _, _, passed in results):
                print(f"mutant {name}: caught")
                caught += 1
            else:
                print(f"mutant {name}: NOT caught")
                survived += 1
        print(f"{caught} passed, {survived} failed")
        return 0 if survived == 0 else 1

    out_dir = BUILD / config
    print(f"compiling the {config} configuration", flush=True)
    try:
        binary = compile_bench(CASE / "rtl", out_dir, params, full=args.full, drop=args.drop)
    except CompileError:
        print(f"compile failed, see {out_dir / 'compile.log'}")
        print("0 passed, 1 failed")
        return 1
    results = run_suite(binary, out_dir, tests, jobs, args.timeout)
    if unit_tests:
        print("compiling the crossing reset bench", flush=True)
        try:
            unit_binary = compile_unit_bench(CASE / "rtl", out_dir)
        except CompileError:
            print(f"compile failed, see {out_dir / 'crossing_reset_compile.log'}")
            results.append(("crossing_reset", 0, False))
        else:
            results += run_suite(unit_binary, out_dir, unit_tests, jobs, args.timeout)
    if not args.test:
        refused = check_window_limit(out_dir, params, args.drop)
        verdict = "pass" if refused else "FAIL (the design took it)"
        print(f"window above half the sequence space refused at elaboration: {verdict}", flush=True)
        results.append(("window_limit", 0, refused))
    failed = [f"{test} seed {seed}" for test, seed, passed in results if not passed]
    for item in failed:
        print(f"failed: {item}")
    for name, seed in not_run:
        print(f"not run at the reduced size: {name} seed {seed}, because {FULL_ONLY[name]} "
              "(run it with --full)")
    summary = f"{len(results) - len(failed)} passed, {len(failed)} failed"
    if not_run:
        summary += f", {len(not_run)} not run at this size"
    print(summary)
    if args.test and not results:
        print("no test was run")
        return 1
    return 0 if not failed else 1


if __name__ == "__main__":
    sys.exit(main())
