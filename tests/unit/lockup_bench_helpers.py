# Lockup bench runs on the demo block

import json
import os
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

from conftest import REPO, THREAD_LIMITS, ToolRun

CASE = REPO / "tests" / "cases" / "lockup"
DEMO = CASE / "demo.v"
PLANTED = CASE / "demo_planted.v"
CHAINS = CASE / "demo.chains.json"
DESIGN = "lockup_demo"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
SEQUENTIAL_LIB = (FLOW_HOME / "platforms" / "asap7" / "lib" / "NLDM"
                  / "asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib")
COMBINATIONAL_LIB = (FLOW_HOME / "platforms" / "asap7" / "lib" / "NLDM"
                     / "asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz")

GRID_NS = 0.05
SAMPLE_LEAD_NS = 0.003
CLOCKS = {"clk_a": 1.0, "clk_b": 1.3}
CYCLES = 200
RESET_CYCLES = 8
LIMIT_S = 60


def demo_options(clocks=CLOCKS, cycles=CYCLES):
    options = ["--lib", SEQUENTIAL_LIB]
    for name, period in clocks.items():
        options += ["--clock", f"{name}={period}"]
    return options + ["--reset", "rst_n=0", "--cycles", str(cycles)]


class BenchRun:
    def __init__(self, out, run, ended, elapsed_s):
        self.out = Path(out)
        self.run = run
        self.ended = ended
        self.elapsed_s = elapsed_s
        self.returncode = run.returncode
        self.stdout = run.stdout
        self.stderr = run.stderr
        self.json_path = self.out / f"{DESIGN}.lockup.json"
        self.result = json.loads(self.json_path.read_text()) if self.json_path.exists() else None

    def describe(self):
        text = self.run.describe()
        if not self.ended:
            text += f"\n--- killed after {self.elapsed_s:.1f} s"
        if self.result is not None:
            text += "\n--- result\n" + json.dumps(self.result, indent=1)[-4000:]
        return text

    def written(self):
        if not self.out.exists():
            return []
        return sorted(str(path.relative_to(self.out)) for path in self.out.rglob("*"))


def run_bench(out, netlist=DEMO, chains=CHAINS, options=None, extra=(), limit_s=LIMIT_S):
    out = Path(out)
    if out.exists():
        shutil.rmtree(out)
    options = demo_options() if options is None else options
    args = [str(argument) for argument in ["lockup-bench", "--netlist", netlist, "--chains",
                                           chains, *options, *extra, "--out", out]]
    environment = dict(os.environ, **THREAD_LIMITS)
    environment["PYTHONPATH"] = os.pathsep.join(
        filter(None, [str(REPO), environment.get("PYTHONPATH", "")]))
    print(f"run: kupang-scan {' '.join(args)}", flush=True)

    # Start a session of its own, so that a simulator left by a hung run is killed too
    began = time.monotonic()
    process = subprocess.Popen([sys.executable, "-m", "kupang_scan", *args], cwd=REPO,
                               env=environment, stdout=subprocess.PIPE, stderr=subprocess.PIPE,
                               text=True, start_new_session=True)
    try:
        stdout, stderr = process.communicate(timeout=limit_s)
        ended = True
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        stdout, stderr = process.communicate()
        ended = False
    elapsed = time.monotonic() - began
    print(f"exit {process.returncode} after {elapsed:.1f} s", flush=True)

    completed = subprocess.CompletedProcess(args, process.returncode, stdout, stderr)
    bench = BenchRun(out, ToolRun(args, completed), ended, elapsed)
    if bench.result is not None:
        print(f"result {bench.result.get('result')}, reasons {bench.result.get('reasons')}")
    return bench


def replaced(text, old, new):
    assert old in text, f"{old!r} is not in the text"
    return text.replace(old, new)


def write_variant(folder, name, text):
    path = Path(folder) / name
    path.write_text(text)
    return path


def chains_without_lockup(folder):
    chains = json.loads(CHAINS.read_text())
    for chain in chains["chains"]:
        chain["cells"] = [cell for cell in chain["cells"] if cell["kind"] != "lockup"]
    return write_variant(folder, "no_lockup.chains.json", json.dumps(chains, indent=1))


def chains_with_lockup_named(folder, name):
    chains = json.loads(CHAINS.read_text())
    for chain in chains["chains"]:
        for cell in chain["cells"]:
            if cell["kind"] == "lockup":
                cell["inst"] = name
    return write_variant(folder, "renamed.chains.json", json.dumps(chains, indent=1))


# Clock schedule

def rising_edges(period_ns, until_ns):
    # Each clock falls at one grid step and rises half a period later
    half_steps = round(period_ns / 2 / GRID_NS)
    steps = 1 + half_steps
    edges = []
    while steps * GRID_NS <= until_ns + 1e-9:
        edges.append(steps)
        steps += 2 * half_steps
    return edges


def sample_steps(clocks, end_ns):
    steps = set()
    for period in clocks.values():
        steps.update(step for step in rising_edges(period, end_ns + SAMPLE_LEAD_NS)
                     if step * GRID_NS - SAMPLE_LEAD_NS <= end_ns + 1e-9)
    return sorted(steps)
