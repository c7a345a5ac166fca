#!/usr/bin/env python3
# Reorder branch figures

import argparse
import json
import os
import re
import sys
from pathlib import Path

DESIGN = os.environ.get("CANDIDATE_DESIGN", "link_top")


def load(path):
    if not path.is_file():
        raise SystemExit(f"reorder figures: {path} is missing")
    return json.loads(path.read_text())


def main():
    parser = argparse.ArgumentParser(description="Print the figures of a reorder branch.")
    parser.add_argument("branch", help="the branch's build folder")
    args = parser.parse_args()
    branch = Path(args.branch)

    # Read the pass's report and the checks on the routed block
    report = load(branch / "reorder" / f"{DESIGN}.report.json")["figures"]
    verify = load(branch / "verify" / f"{DESIGN}.verify.json")
    timing = load(branch / "timing" / f"{DESIGN}.verify.json")
    wire = load(branch / "scan_wire" / "reorder.json")
    bench_log = branch / "bench" / "bench.log"
    if not bench_log.is_file():
        raise SystemExit(f"reorder figures: {bench_log} is missing")
    bench = re.findall(r"^shift-bench: (PASS|FAIL).*$", bench_log.read_text(), re.MULTILINE)
    if not bench:
        raise SystemExit(f"reorder figures: {bench_log} has no result line")

    # Count the pass's delay cells and the flow's hold buffers in the routed netlist
    netlist = (branch / "6_final.v").read_text()
    delay_cells = len(re.findall(r"^\s*\S+\s+\\?ks_delay_\S+\s*\(", netlist, re.MULTILINE))
    hold_buffers = len(re.findall(r"^\s*\S+\s+hold\d+\s*\(", netlist, re.MULTILINE))

    rows = [
        ("hops below the margin before the pass", report["hops_below_margin_before"]),
        ("worst shift hold before the pass (ns)", report["shift_hold_worst_before_ns"]),
        ("hops below the margin after the pass", report["hops_below_margin_after"]),
        ("worst shift hold after the pass (ns)", report["shift_hold_worst_after_ns"]),
        ("registers moved", report["registers_moved"]),
        ("lockup latches added, removed", f"{report['lockups_added']}, "
                                          f"{report['lockups_removed']}"),
        ("delay cells added", report["delay_cells"]),
        ("delay cells in the routed netlist", delay_cells),
        ("hold buffers in the routed netlist", hold_buffers),
        ("verify faults", len(verify["faults"])),
        ("shift bench", bench[-1]),
        ("routed shift hold, fast (ns)", timing["figures"].get("shift_hold_worst_fast_ns")),
        ("routed shift setup, slow (ns)", timing["figures"].get("shift_setup_worst_slow_ns")),
        ("routed hops with negative hold", timing["figures"].get("hold_violation_count")),
        ("timing check faults", len(timing["faults"])),
        ("routed scan wire (um)", wire["total_um"]),
    ]
    width = max(len(name) for name, _ in rows)
    for name, value in rows:
        print(f"{name:<{width}}  {value}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
