#!/usr/bin/env python3
# Baseline scan settings and chain file

import argparse
import csv
import json
import shlex
import sys
import tomllib
from pathlib import Path

SHIFT_PERIOD_NS = 10.0


def fail(message):
    sys.exit(f"baseline_scan: error: {message}")


def port_pattern(names, chains, kind):
    if len(names) != chains:
        fail(f"{len(names)} {kind} ports for {chains} chains")
    first = names[0]
    if not first.endswith("[0]"):
        fail(f"{kind} port {first} is not a bus bit")
    pattern = first[:-3] + "[{}]"
    expected = [pattern.replace("{}", str(index)) for index in range(chains)]
    if names != expected:
        fail(f"{kind} ports are not {expected[0]} to {expected[-1]} in order")
    return pattern


def write_env(config):
    chains = config["chains"]
    settings = {
        "BASELINE_CHAINS": str(chains),
        "BASELINE_SCAN_ENABLE": config["scan_enable"],
        "BASELINE_SCAN_IN_PATTERN": port_pattern(config["scan_in"], chains, "scan-in"),
        "BASELINE_SCAN_OUT_PATTERN": port_pattern(config["scan_out"], chains, "scan-out"),
    }
    for name, value in settings.items():
        print(f"export {name}={shlex.quote(value)}")


def write_chains(config, trace, out, design):
    with open(trace, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        fail(f"{trace} lists no scan flop")

    # Group the traced cells by chain
    chains = {}
    for row in rows:
        chains.setdefault(int(row["chain"]), []).append(row)

    # Build the chain file
    # ASAP7's scan flops have only QN, so every stage inverts the shifted bit.
    controls = {config["scan_enable"]: 1}
    controls.update(config.get("shift", {}))
    clocks = sorted({row["clock"] for row in rows})
    document = {
        "format": "kupang-chains 1",
        "design": design,
        "shift": {"scan_enable": config["scan_enable"], "controls": controls,
                  "clocks": clocks, "period_ns": SHIFT_PERIOD_NS},
        "chains": [],
    }
    for index in sorted(chains):
        cells = sorted(chains[index], key=lambda row: int(row["position"]))
        entries = []
        for position, row in enumerate(cells):
            entries.append({"inst": row["inst"], "master": row["master"], "kind": "flop",
                            "si": "SI", "so": "QN", "clock": row["clock"],
                            "edge": row["edge"], "parity": (position + 1) % 2})
        document["chains"].append({
            "name": f"chain{index}", "scan_in": cells[0]["scan_in"],
            "scan_out": cells[0]["scan_out"], "length": len(cells),
            "out_parity": entries[-1]["parity"], "cells": entries})
    Path(out).write_text(json.dumps(document, indent=1) + "\n")

    # Summarize lengths and domains
    lengths = [chain["length"] for chain in document["chains"]]
    print(f"baseline_scan: {len(lengths)} chains, {sum(lengths)} flops,"
          f" lengths {min(lengths)} to {max(lengths)}")
    print("| Chain | Scan-in | Scan-out | Domain | Length |")
    print("|---|---|---|---|---|")
    for chain in document["chains"]:
        domains = sorted({f"{cell['clock']} {cell['edge']}" for cell in chain["cells"]})
        print(f"| {chain['name']} | {chain['scan_in']} | {chain['scan_out']} |"
              f" {', '.join(domains)} | {chain['length']} |")


def main():
    parser = argparse.ArgumentParser(description="Read the scan configuration for the baseline.")
    sub = parser.add_subparsers(dest="command", required=True)
    env = sub.add_parser("env", help="print the settings of baseline_dft.tcl as shell exports")
    env.add_argument("config", type=Path)
    chains = sub.add_parser("chains", help="write the chain file from the traced chains")
    chains.add_argument("config", type=Path)
    chains.add_argument("--trace", required=True, type=Path)
    chains.add_argument("--out", required=True, type=Path)
    chains.add_argument("--design", default="link_top")
    args = parser.parse_args()

    with open(args.config, "rb") as handle:
        config = tomllib.load(handle)
    for key in ("chains", "scan_enable", "scan_in", "scan_out"):
        if key not in config:
            fail(f"{args.config} has no {key}")
    if args.command == "env":
        write_env(config)
    else:
        write_chains(config, args.trace, args.out, args.design)


if __name__ == "__main__":
    main()
