#!/usr/bin/env python3
"""AES-GCM engine smoke bench runner."""

import argparse
import concurrent.futures
import pathlib
import shutil
import subprocess
import sys
import time

CASE = pathlib.Path(__file__).resolve().parent.parent
ROOT = CASE.parent.parent.parent
BUILD = ROOT / "build" / "aes_gcm_tb"

TESTS = [
    ("basic", 1),
    ("stalls", 1),
    ("stalls", 2),
    ("key_reload", 1),
    ("reset_core", 1),
    ("reset_key", 1),
    ("reset_core_short", 1),
    ("reset_core_key_edge", 1),
    ("reset_core_partial_key", 1),
    ("reset_key_after_commit", 1),
]

# Planted faults for the bad-design mode. Each is a file of the RTL, a piece
# of its text that must occur exactly once, its replacement and the tests
# that should catch it.
MUTANTS = [
    ("sbox_affine", "aes_gcm_sbox.sv",
     "localparam logic [7:0] AFFINE_CONSTANT = 8'h63;",
     "localparam logic [7:0] AFFINE_CONSTANT = 8'h62;",
     ["basic"]),
    ("ghash_reduction", "aes_gcm_ghash.sv",
     "localparam logic [127:0] REDUCTION = {8'he1, 120'h0};",
     "localparam logic [127:0] REDUCTION = {8'he0, 120'h0};",
     ["basic"]),
    ("counter_start", "aes_gcm_top.sv",
     "counter_q    <= 32'd2;",
     "counter_q    <= 32'd1;",
     ["basic"]),
    ("length_before_ciphertext", "aes_gcm_top.sv",
     "if (outstanding_q == 0)\n            state_q <= LENGTH;",
     "if (1'b1)\n            state_q <= LENGTH;",
     ["basic"]),
    ("key_taken_mid_message", "aes_gcm_top.sv",
     "assign take        = key_offered && (state_q == NO_KEY || state_q == IDLE);",
     "assign take        = key_offered;",
     ["key_reload"]),
    ("key_port_open_in_core_reset", "aes_gcm_key_port.sv",
     "assign key_ready = !reset && !link_reset && !pending && !send_due;",
     "assign key_ready = !reset && !pending && !send_due;",
     ["reset_core", "reset_key"]),
    ("key_cleared_at_key_reset", "aes_gcm_key_port.sv",
     "assign clear = link_reset && (reset || clear_due_q);",
     "assign clear = reset;",
     ["reset_key_after_commit"]),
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


def key_bits(params):
    return int(dict(params).get("KEY_BITS", 256))


def make_vectors(out_dir, params):
    path = out_dir / "vectors.hex"
    command = [sys.executable, str(CASE / "tb" / "make_vectors.py"),
               "--key-bits", str(key_bits(params)), "--out", str(path)]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        raise CompileError("vector generation failed:\n" + result.stdout + result.stderr)
    return path


def compile_bench(rtl_dir, out_dir, params, quiet=False, full=False):
    out_dir.mkdir(parents=True, exist_ok=True)
    binary = out_dir / "aes_gcm_tb.vvp"
    # The full size uses the sign-off top, which takes the RTL's defaults
    top = "aes_gcm_tb" if full else "aes_gcm_tb_sized"
    command = ["iverilog", "-g2012", "-o", str(binary), "-s", top, "-I", str(CASE / "tb")]
    for name, value in params:
        command += ["-P", f"{top}.{name}={value}"]
    command += sorted(str(path) for path in rtl_dir.glob("*.sv"))
    command += [str(CASE / "tb" / f"{top}.sv")]
    result = subprocess.run(command, capture_output=True, text=True)
    (out_dir / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        if not quiet:
            print(result.stdout + result.stderr)
        raise CompileError(result.stdout + result.stderr)
    return binary, make_vectors(out_dir, params)


def run_test(binary, vectors, out_dir, test, seed, timeout):
    log = out_dir / f"{test}_seed{seed}.log"
    command = ["vvp", "-n", str(binary), f"+test={test}", f"+seed={seed}", f"+vectors={vectors}"]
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


def run_suite(binary, vectors, out_dir, tests, jobs, timeout, label=""):
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {pool.submit(run_test, binary, vectors, out_dir, test, seed, timeout): (test, seed)
                   for test, seed in tests}
        for done, future in enumerate(concurrent.futures.as_completed(futures), 1):
            test, seed = futures[future]
            passed, seconds, log = future.result()
            verdict = "pass" if passed else f"FAIL (see {log})"
            print(f"{label}[{done}/{len(tests)}] {test} seed {seed}: {verdict}, {seconds:.1f} s", flush=True)
            results.append((test, seed, passed))
    return results


def check_bad_parameters(out_dir, params):
    """The design must refuse a stage count that does not divide the rounds."""
    bad = [(name, value) for name, value in params if name != "STAGES"] + [("STAGES", "3")]
    try:
        compile_bench(CASE / "rtl", out_dir / "bad_stages", bad, quiet=True)
    except CompileError as error:
        return "STAGES must divide" in str(error)
    return False


def run_crossing_reset(out_dir, seed, timeout):
    """Run the crossing-reset unit bench, which must pass on the handshake and
    fail on two independent synchronizers."""
    results = []
    sources = [str(CASE / "rtl" / name) for name in
               ("aes_gcm_crossing_reset.sv", "aes_gcm_reset_sync.sv", "aes_gcm_sync.sv")]
    sources.append(str(CASE / "tb" / "aes_gcm_crossing_reset_tb.sv"))
    for name, two_syncs in (("crossing_reset", 0), ("crossing_reset_two_syncs", 1)):
        binary = out_dir / f"{name}.vvp"
        command = ["iverilog", "-g2012", "-o", str(binary), "-s", "aes_gcm_crossing_reset_tb",
                   "-P", f"aes_gcm_crossing_reset_tb.TWO_SYNCS={two_syncs}"] + sources
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0:
            (out_dir / f"{name}_compile.log").write_text(result.stdout + result.stderr)
            print(f"{name}: does not compile, see {out_dir / (name + '_compile.log')}", flush=True)
            results.append((name, seed, False))
            continue
        log = out_dir / f"{name}_seed{seed}.log"
        start = time.monotonic()
        try:
            run = subprocess.run(["vvp", "-n", str(binary), f"+seed={seed}"],
                                 capture_output=True, text=True, timeout=timeout)
            output = run.stdout + run.stderr
        except subprocess.TimeoutExpired:
            output = f"runner: timed out after {timeout} s\n"
        log.write_text(output)
        passed = "BENCH PASS" in output and "BENCH FAIL" not in output and "ERROR" not in output
        failed = "BENCH FAIL" in output and "ERROR" in output
        seconds = time.monotonic() - start
        if two_syncs:
            verdict = "pass (the bench failed on it)" if failed else f"FAIL (the bench did not fail, see {log})"
            results.append((name, seed, failed))
        else:
            verdict = "pass" if passed else f"FAIL (see {log})"
            results.append((name, seed, passed))
        print(f"{name} seed {seed}: {verdict}, {seconds:.1f} s", flush=True)
    return results


def run_mutants(params, jobs, timeout, full):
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
            binary, vectors = compile_bench(rtl_dir, rtl_dir.parent, params, quiet=True, full=full)
        except CompileError:
            print(f"mutant {name}: does not compile: FAIL")
            survived += 1
            continue
        results = run_suite(binary, vectors, rtl_dir.parent, [(test, 1) for test in mutant_tests],
                            jobs, timeout, f"mutant {name} ")
        if any(not passed for _, _, passed in results):
            print(f"mutant {name}: caught")
            caught += 1
        else:
            print(f"mutant {name}: NOT caught")
            survived += 1
    print(f"{caught} passed, {survived} failed")
    return 0 if survived == 0 else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--full", action="store_true", help="use the full-size parameters")
    parser.add_argument("--test", action="append", help="run only this test (repeatable)")
    parser.add_argument("--seed", type=int, help="run every test with this seed")
    parser.add_argument("--jobs", type=int, default=3, help="parallel runs, at most 4")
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
    if args.mutants:
        return run_mutants(params, jobs, args.timeout, args.full)

    tests = TESTS
    if args.test:
        tests = [(name, seed) for name, seed in TESTS if name in args.test]
        tests += [(name, 1) for name in args.test if name not in [test for test, _ in TESTS]]
    if args.seed is not None:
        tests = sorted({(name, args.seed) for name, _ in tests})

    out_dir = BUILD / config
    print(f"compiling the {config} configuration", flush=True)
    try:
        binary, vectors = compile_bench(CASE / "rtl", out_dir, params, full=args.full)
    except CompileError:
        print(f"compile failed, see {out_dir / 'compile.log'}")
        print("0 passed, 1 failed")
        return 1
    results = run_suite(binary, vectors, out_dir, tests, jobs, args.timeout)
    if not args.test:
        refused = check_bad_parameters(out_dir, params)
        verdict = "pass" if refused else "FAIL (the design took it)"
        print(f"stage count that does not divide the rounds refused at elaboration: {verdict}", flush=True)
        results.append(("bad_stages", 0, refused))
        results += run_crossing_reset(out_dir, args.seed or 1, args.timeout)
    failed = [f"{test} seed {seed}" for test, seed, passed in results if not passed]
    for item in failed:
        print(f"failed: {item}")
    print(f"{len(results) - len(failed)} passed, {len(failed)} failed")
    return 0 if not failed else 1


if __name__ == "__main__":
    sys.exit(main())
