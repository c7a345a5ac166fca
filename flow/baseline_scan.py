#!/usr/bin/env python3
# Baseline scan settings and chain file

import argparse
import csv
import json
import shlex
import struct
import sys
import tomllib
import zlib
from pathlib import Path

SHIFT_PERIOD_NS = 10.0
COLOURS = ["#e6194b", "#3cb44b", "#4363d8", "#f58231", "#911eb4", "#42d4f4", "#f032e6",
           "#bfef45", "#469990", "#9a6324", "#800000", "#808000", "#000075", "#a9a9a9",
           "#ffe119", "#dcbeff"]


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
    return rows


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return (struct.pack(">I", len(data)) + kind + data
                + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                           + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def write_picture(trace_rows, layout, out, width=600):
    """Draw each chain as a path from its scan-in port to its scan-out port."""
    with open(layout, newline="") as handle:
        boxes = list(csv.DictReader(handle, delimiter="\t"))
    die = next(box for box in boxes if box["kind"] == "die")
    x0, y0, x1, y1 = (float(die[key]) for key in ("x0_um", "y0_um", "x1_um", "y1_um"))
    scale = (width - 1) / (x1 - x0)
    height = int((y1 - y0) * scale) + 1
    pixels = bytearray(b"\xff" * (width * height * 3))

    def to_pixel(x, y):
        return (min(width - 1, max(0, round((float(x) - x0) * scale))),
                min(height - 1, max(0, round((y1 - float(y)) * scale))))

    def plot(px, py, colour):
        pixels[(py * width + px) * 3:(py * width + px) * 3 + 3] = colour

    def line(start, end, colour):
        (ax, ay), (bx, by) = start, end
        steps = max(abs(bx - ax), abs(by - ay), 1)
        for step in range(steps + 1):
            plot(round(ax + (bx - ax) * step / steps), round(ay + (by - ay) * step / steps), colour)

    def rectangle(box, colour, filled):
        left, top = to_pixel(box["x0_um"], box["y1_um"])
        right, bottom = to_pixel(box["x1_um"], box["y0_um"])
        for py in range(top, bottom + 1):
            for px in range(left, right + 1):
                if filled or py in (top, bottom) or px in (left, right):
                    plot(px, py, colour)

    def centre(box):
        return ((float(box["x0_um"]) + float(box["x1_um"])) / 2,
                (float(box["y0_um"]) + float(box["y1_um"])) / 2)

    # Draw the floorplan
    for box in boxes:
        if box["kind"] == "macro":
            rectangle(box, (210, 210, 210), True)
        elif box["kind"] in ("die", "core"):
            rectangle(box, (120, 120, 120), False)

    # Draw the chains
    ports = {box["name"]: centre(box) for box in boxes if box["kind"] == "port"}
    chains = {}
    for row in trace_rows:
        chains.setdefault(int(row["chain"]), []).append(row)
    for index, rows in sorted(chains.items()):
        rows.sort(key=lambda row: int(row["position"]))
        path = [ports[rows[0]["scan_in"]]] + [(row["x_um"], row["y_um"]) for row in rows] \
            + [ports[rows[0]["scan_out"]]]
        colour = bytes.fromhex(COLOURS[index % len(COLOURS)][1:])
        for start, end in zip(path, path[1:]):
            line(to_pixel(*start), to_pixel(*end), colour)
    write_png(out, pixels, width, height)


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
    chains.add_argument("--picture", type=Path, help="PNG of the chains over the floorplan")
    chains.add_argument("--layout", type=Path, help="die, core, macro and port boxes")
    args = parser.parse_args()

    with open(args.config, "rb") as handle:
        config = tomllib.load(handle)
    for key in ("chains", "scan_enable", "scan_in", "scan_out"):
        if key not in config:
            fail(f"{args.config} has no {key}")
    if args.command == "env":
        write_env(config)
    else:
        rows = write_chains(config, args.trace, args.out, args.design)
        if args.picture:
            write_picture(rows, args.layout, args.picture)


if __name__ == "__main__":
    main()
