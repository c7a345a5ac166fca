# Synthetic inputs of the release table

import copy
import json
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / "flow" / "release_table.py"

# Sign-off slack items in ns, baseline then release
SLACK_NS = {
    "setup/func/SS": (-0.0139, -0.0100), "output_setup/func/SS": (-0.1256, -0.1200),
    "hold/func/SS": (0.0190, 0.0195), "setup/func/TT": (0.3763, 0.3770),
    "output_setup/func/TT": (0.2181, 0.2190), "hold/func/TT": (0.0053, 0.0060),
    "setup/func/FF": (0.4261, 0.4270), "output_setup/func/FF": (0.4158, 0.4160),
    "hold/func/FF": (-0.0021, -0.0010), "output_hold/func/FF": (0.0457, 0.0460),
    "setup/shift/SS": (1.7997, 1.7990), "output_setup/shift/SS": (1.5995, 1.5990),
    "hold/shift/SS": (0.0012, 0.0020), "hold/shift/TT": (0.0018, 0.0025),
    "hold/shift/FF": (0.0010, 0.0030), "output_hold/shift/FF": (0.0457, 0.0460),
}

OTHER_ITEMS = [
    ("recovery/func/SS", "1.2348 ns (at least 0), rst_rx_n to u_rx.sync_reg[1]/RESETN"),
    ("min_period/func/TT", "2.543 ns (at least 0), u_rx.u_ram/clk"),
]

# Band spreads, named as the noise band names its figures
SPREAD = {f"signoff.{item.replace('/', '_')}_ns": 0.004 for item in SLACK_NS}
SPREAD.update({"signoff.router_violations": 2, "grt_overflow": 3, "signoff.cell_area_um2": 35.0})

# Sign-off checks that carry no figure of the table, with their items
PLAIN_CHECKS = ["clocks", "crossings", "electrical", "grid", "structure", "macros", "corners",
                "parasitics", "constrained", "exceptions", "sdc", "equiv", "drc"]

CONGESTION = """[INFO GRT-0096] Final congestion report:
Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
---------------------------------------------------------------------------------------
M2              399837        127364           31.85%             0 /  0 /  {overflow}
M3              557605        206093           36.96%             0 /  0 /  0
---------------------------------------------------------------------------------------
Total          2546846        530083           20.81%             0 /  0 /  {overflow}

[INFO GRT-0018] Total wirelength: 398229 um
"""

CHAIN_LENGTHS = [3, 3]


def slack_text(value):
    return f"{value:g} ns (at least 0), u_a.q_reg[0]/QN to u_b.q_reg[1]/SI"


def signoff_report(name, index):
    """A sign-off report.json of one side (0 baseline, 1 release) where every check passes."""
    items = [{"name": item, "status": "pass" if values[index] >= 0 else "fail",
              "text": slack_text(values[index])} for item, values in SLACK_NS.items()]
    items += [{"name": item, "status": "pass", "text": text} for item, text in OTHER_ITEMS]
    area = (8112.6, 8150.0)[index]
    checks = {
        "slack": {"status": "fail", "items": items, "figures": {}, "notes": []},
        "routing": {"status": "pass", "figures": {"router_violations": {"value": 0}},
                    "items": [{"name": "rules", "status": "pass", "text": "0 violations"}],
                    "notes": []},
        "placement": {"status": "pass", "figures": {"cell_area_um2": {"value": area}},
                      "items": [{"name": "legal", "status": "pass",
                                 "text": "check_placement: clean"}], "notes": []},
    }
    for check in PLAIN_CHECKS:
        checks[check] = {"status": "pass", "figures": {}, "notes": [],
                         "items": [{"name": "all", "status": "pass", "text": "clean"}]}
    checks["drc"]["figures"] = {"drc_violations": {"value": 0}}
    return {"version": "1.6d", "name": name, "top": "link_top", "verdict": "FAIL",
            "release": False, "not_run": [],
            "figures": {"router_violations": 0, "cell_area_um2": area, "drc_violations": 0},
            "checks": checks}


def band_text(spread):
    lines = ["<!-- Written by flow/noise_band.py for a unit test. -->", "",
             "| Figure | baseline | noise-1 | noise-2 | noise-3 | Spread |",
             "|---|---|---|---|---|---|"]
    for figure, value in sorted(spread.items()):
        lines.append(f"| {figure} | 0 | 0 | 0 | {value:g} | {value:g} |")
    return "\n".join(lines) + "\n"


def chain_file(lockups=1):
    chains = []
    for index, length in enumerate(CHAIN_LENGTHS):
        cells = [{"inst": f"u_core.r{index}_reg[{position}]", "master": "SDFHx1_ASAP7_75t_R",
                  "kind": "flop", "si": "SI", "so": "QN", "clock": "clk_core", "edge": "rise",
                  "parity": (position + 1) % 2} for position in range(length)]
        if index < lockups:
            cells.insert(1, {"inst": f"ks_lockup_{index}_0", "master": "DLLx1_ASAP7_75t_R",
                             "kind": "lockup", "si": "D", "so": "Q", "clock": "clk_core",
                             "edge": "rise", "parity": 1})
        chains.append({"name": f"chain{index}", "scan_in": f"scan_in[{index}]",
                       "scan_out": f"scan_out[{index}]", "length": length,
                       "out_parity": length % 2, "cells": cells})
    return {"format": "kupang-chains 1", "design": "link_top",
            "shift": {"scan_enable": "scan_en", "controls": {"scan_en": 1, "test_mode": 1},
                      "clocks": ["clk_core"], "period_ns": 10.0},
            "chains": chains}


def verify_result(lockups=1, timing=False):
    checks = {name: "pass" for name in ("ports", "trace", "drivers", "scandef", "coverage",
                                        "scan_enable", "balance", "lockups", "hops",
                                        "synchronizers", "segment", "sdc_shift")}
    registers = sum(CHAIN_LENGTHS)
    figures = {"registers": registers + 1, "scannable": registers, "on_chains": registers,
               "left_off": {"no_scan_twin": 1}, "clock_gates_checked": 0,
               "lengths": {f"chain{index}": length for index, length in enumerate(CHAIN_LENGTHS)},
               "length_spread": max(CHAIN_LENGTHS) - min(CHAIN_LENGTHS), "lockups": lockups,
               "synchronizers": 0, "runtime_s": 0.1}
    result = {"format": "kupang-verify 1", "design": "link_top", "checks": checks,
              "chains": [{"name": f"chain{index}", "scan_in": f"scan_in[{index}]",
                          "scan_out": f"scan_out[{index}]", "traced_flops": length,
                          "traced_lockups": 1 if index < lockups else 0, "complete": True}
                         for index, length in enumerate(CHAIN_LENGTHS)],
              "figures": figures,
              "left_off": [{"inst": "u_rst.sync_reg[0]", "master": "DFFASRHQNx1_ASAP7_75t_R",
                            "reason": "no_scan_twin", "detail": ""}],
              "synchronizers": [], "shift_timing": None, "faults": []}
    if timing:
        checks["shift_timing"] = "pass"
        figures.update({"shift_hold_worst_fast_ns": 0.0046, "shift_setup_worst_slow_ns": 1.79,
                        "hold_violation_count": 0})
        result["shift_timing"] = {
            "parasitics": "parasitics from SPEF", "scan_pins": registers + lockups,
            "data_pins": registers, "hold_violations": [], "setup_violations": [],
            "missing_checks": [], "ports_without_check": [], "timed_data_pins": [],
            "functional_hold": [], "shift_hold_worst_fast_ns": 0.0046,
            "shift_setup_worst_slow_ns": 1.79, "hold_violation_count": 0,
            "functional_hold_count": 0}
    return result


def wire_result(total_um):
    return {"format": "kupang-scan-wire 1", "design": "link_top", "total_um": total_um,
            "nets": 8, "whole_nets": 2, "shared_nets": 6, "problems": [], "detail": []}


def bench_log():
    lines = ["shift bench: 2 chains, 10 cycles of 10.000 ns"]
    lines += [f"chain chain{index}: {length} flops, 8 bits checked, 0 mismatches, pass"
              for index, length in enumerate(CHAIN_LENGTHS)]
    lines += [f"{len(CHAIN_LENGTHS)} passed, 0 failed",
              f"shift-bench: PASS: {len(CHAIN_LENGTHS)} passed, 0 failed"]
    return "\n".join(lines) + "\n"


class ReleaseInputs:
    """Every input of the release table, good unless a test spoils one."""

    def __init__(self, root):
        self.root = root
        self.baseline = signoff_report("link-full-baseline", 0)
        self.release = signoff_report("link-full-release", 1)
        self.spread = dict(SPREAD)
        self.overflow = (0, 2)
        self.wire = (21696.0, 20100.0)
        self.chains = chain_file()
        self.verify = verify_result()
        self.timing = verify_result(timing=True)
        self.bench = bench_log()
        self.lockup = {"format": "kupang-lockup-bench 1", "status": "pass", "lockups": 1,
                       "mismatches": 0}
        self.removed = []

    def path(self, option):
        names = {"--baseline-signoff": "signoff/baseline", "--release-signoff": "signoff/release",
                 "--band": "band.md", "--baseline-grt-log": "baseline/5_1_grt.log",
                 "--release-grt-log": "release/5_1_grt.log",
                 "--baseline-wire": "baseline/wire.json", "--release-wire": "release/wire.json",
                 "--verify": "release/verify.json", "--timing": "release/timing.json",
                 "--bench": "release/bench.log", "--lockup": "release/lockup.json",
                 "--chains": "release/chains.json"}
        return self.root / "in" / names[option]

    def write(self):
        files = {
            "--band": band_text(self.spread),
            "--baseline-grt-log": CONGESTION.format(overflow=self.overflow[0]),
            "--release-grt-log": CONGESTION.format(overflow=self.overflow[1]),
            "--baseline-wire": json.dumps(wire_result(self.wire[0])),
            "--release-wire": json.dumps(wire_result(self.wire[1])),
            "--verify": json.dumps(self.verify), "--timing": json.dumps(self.timing),
            "--bench": self.bench, "--lockup": json.dumps(self.lockup),
            "--chains": json.dumps(self.chains)}
        for option, text in files.items():
            self.path(option).parent.mkdir(parents=True, exist_ok=True)
            self.path(option).write_text(text)
        for option, report in (("--baseline-signoff", self.baseline),
                               ("--release-signoff", self.release)):
            self.path(option).mkdir(parents=True, exist_ok=True)
            (self.path(option) / "report.json").write_text(json.dumps(report))
        for option in self.removed:
            path = self.path(option)
            (path / "report.json" if path.is_dir() else path).unlink()

    def arguments(self):
        options = ["--baseline-signoff", "--release-signoff", "--band", "--baseline-grt-log",
                   "--release-grt-log", "--baseline-wire", "--release-wire", "--verify",
                   "--timing", "--bench", "--lockup", "--chains"]
        return [part for option in options for part in (option, str(self.path(option)))]

    def run(self):
        self.write()
        out = self.root / "out"
        command = [sys.executable, str(SCRIPT), "--out", str(out), *self.arguments()]
        print(f"run: release_table.py --out {out} ...", flush=True)
        completed = subprocess.run(command, capture_output=True, text=True, timeout=120)
        print(f"exit {completed.returncode}", flush=True)
        return ReleaseTable(completed, out)


class ReleaseTable:
    def __init__(self, completed, out):
        self.completed = completed
        self.out = out

    def describe(self):
        return (f"exit {self.completed.returncode}\n--- stdout\n{self.completed.stdout[-6000:]}"
                f"\n--- stderr\n{self.completed.stderr[-3000:]}")

    def json(self):
        path = self.out / "table.json"
        assert path.exists(), f"table.json was not written\n{self.describe()}"
        return json.loads(path.read_text())

    def rows(self):
        return self.json()["rows"]

    def results(self):
        """Each row's result by (bar, figure)."""
        results = {}
        for row in self.rows():
            key = (row["bar"], row["figure"])
            assert key not in results, f"row {key} is written twice"
            results[key] = row["result"]
        return results

    def markdown(self):
        path = self.out / "table.md"
        assert path.exists(), f"table.md was not written\n{self.describe()}"
        return path.read_text()


def spoiled(inputs, change, root):
    """A copy of INPUTS in ROOT with CHANGE applied."""
    copied = copy.copy(inputs)
    copied.root = root
    for name in ("baseline", "release", "spread", "chains", "verify", "timing", "lockup"):
        setattr(copied, name, copy.deepcopy(getattr(inputs, name)))
    copied.removed = list(inputs.removed)
    change(copied)
    return copied
