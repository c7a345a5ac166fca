#!/usr/bin/env python3
"""Scan wire of repaired hops"""

import argparse
import json
import statistics
import subprocess
import sys
import tempfile
from collections import Counter
from pathlib import Path


# Dump instance masters and centres (run inside openroad -python)
def dump(odb_path, out_path):
    from openroad import Design, Tech
    # Keep the technology referenced, or the database is read into a freed one.
    tech = Tech()
    design = Design(tech)
    design.readDb(odb_path)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    places = {}
    for inst in block.getInsts():
        box = inst.getBBox()
        name = inst.getName().replace("\\", "")
        places[name] = [inst.getMaster().getName(), (box.xMin() + box.xMax()) / 2 / dbu,
                        (box.yMin() + box.yMax()) / 2 / dbu]
    Path(out_path).write_text(json.dumps(places))


def fail(message):
    print(f"scan-wire-hops: FAIL: {message}", flush=True)
    sys.exit(1)


def places_of(odb, scratch):
    out = Path(scratch) / (Path(odb).parent.name + "-" + Path(odb).stem + ".json")
    command = ["openroad", "-python", "-exit", "-no_splash", __file__, "dump", str(odb), str(out)]
    done = subprocess.run(command, capture_output=True, text=True)
    if done.returncode != 0 or not out.exists():
        fail(f"could not read {odb}: {done.stdout[-500:]}{done.stderr[-500:]}")
    return json.loads(out.read_text())


def distance(first, second):
    return abs(first[1] - second[1]) + abs(first[2] - second[2])


def instance(pin):
    return pin.rsplit("/", 1)[0]


# Follow each hop from a register through scan-only cells to the next SI pin
def hops(wire, final, tree):
    by_driver = {detail["driver"]: detail for detail in wire["detail"]}
    repaired = []
    direct = []
    for detail in wire["detail"]:
        driver = detail["driver"] or ""
        if not driver.endswith("/QN") or instance(driver) not in final:
            continue
        if detail["kinds"] == ["si"]:
            capture = instance(detail["scan_loads"][0])
            if capture in final:
                direct.append((distance(final[instance(driver)], final[capture]), detail["um"]))
            continue
        if detail["kinds"] != ["scan_only_cell"]:
            continue
        launch = instance(driver)
        cells = []
        legs = [detail["um"]]
        current = detail
        capture = None
        while True:
            load = current["scan_loads"][0]
            name = instance(load)
            if name not in final:
                break
            if load.endswith("/SI"):
                capture = name
                break
            cells.append(name)
            current = by_driver.get(name + "/Y")
            if current is None:
                break
            legs.append(current["um"])
        if capture is None or not cells:
            continue
        hop = distance(final[launch], final[capture])

        def detour(places):
            if any(cell not in places for cell in cells):
                return None
            path = distance(places[launch], places[cells[0]])
            path += sum(distance(places[a], places[b]) for a, b in zip(cells, cells[1:]))
            path += distance(places[cells[-1]], places[capture])
            return path - distance(places[launch], places[capture])

        repaired.append({
            "cells": len(cells), "masters": tuple(final[cell][0].split("_")[0] for cell in cells),
            "hop": hop, "detour_tree": detour(tree), "detour_final": detour(final),
            "to_launch": distance(final[launch], final[cells[0]]),
            "to_capture": distance(final[cells[-1]], final[capture]),
            "first_leg": legs[0], "other_legs": sum(legs[1:]), "routed": sum(legs),
            "moved": sum(1 for cell in cells if cell in tree and distance(tree[cell], final[cell]) > 0.01),
            "resized": sum(1 for cell in cells if cell in tree and tree[cell][0] != final[cell][0]),
            "added_after_tree": sum(1 for cell in cells if cell not in tree)})
    return repaired, direct


def mean(rows, key):
    values = [row[key] for row in rows if row[key] is not None]
    return statistics.mean(values) if values else float("nan")


def main():
    if len(sys.argv) > 1 and sys.argv[1] == "dump":
        dump(sys.argv[2], sys.argv[3])
        return 0
    parser = argparse.ArgumentParser(description="Tabulate the scan wire of repaired hops.")
    parser.add_argument("--branch", action="append", required=True, metavar="NAME=DIR,WIRE",
                        help="branch name, its folder (6_final.odb and 4_cts.odb) and its "
                             "scan-wire JSON")
    parser.add_argument("--out", required=True, type=Path, help="markdown table")
    args = parser.parse_args()

    columns = []
    with tempfile.TemporaryDirectory(prefix="scan-wire-hops-") as scratch:
        for entry in args.branch:
            try:
                name, rest = entry.split("=", 1)
                folder, wire_path = rest.split(",", 1)
            except ValueError:
                fail(f"--branch {entry} is not NAME=DIR,WIRE")
            for needed in (Path(folder) / "6_final.odb", Path(folder) / "4_cts.odb", Path(wire_path)):
                if not needed.exists():
                    fail(f"{needed} is missing")
            print(f"scan-wire-hops: reading {name}", flush=True)
            wire = json.loads(Path(wire_path).read_text())
            final = places_of(Path(folder) / "6_final.odb", scratch)
            tree = places_of(Path(folder) / "4_cts.odb", scratch)
            repaired, direct = hops(wire, final, tree)
            if not repaired or not direct:
                fail(f"{name}: no repaired or no direct hops found")
            masters = Counter(row["masters"] for row in repaired).most_common(3)
            columns.append((name, {
                "Routed scan wire (um)": f"{wire['total_um']:,.1f}",
                "Direct hops": f"{len(direct):,}",
                "Direct hop, routed (um)": f"{statistics.mean(w for _, w in direct):.2f}",
                "Repaired hops": f"{len(repaired):,}",
                "Cells per repaired hop": f"{mean(repaired, 'cells'):.2f}",
                "Commonest cells": ", ".join(f"{'+'.join(m)} {n}" for m, n in masters),
                "Hop length, placed (um)": f"{mean(repaired, 'hop'):.2f}",
                "Cell to launching register (um)": f"{mean(repaired, 'to_launch'):.2f}",
                "Cell to capturing register (um)": f"{mean(repaired, 'to_capture'):.2f}",
                "Detour after the tree stage (um)": f"{mean(repaired, 'detour_tree'):.2f}",
                "Detour after routing (um)": f"{mean(repaired, 'detour_final'):.2f}",
                "Routed, launching pin to cell (um)": f"{mean(repaired, 'first_leg'):.2f}",
                "Routed, cell onward to SI (um)": f"{mean(repaired, 'other_legs'):.2f}",
                "Routed per repaired hop (um)": f"{mean(repaired, 'routed'):.2f}",
                "Routed on repaired hops (um)": f"{sum(row['routed'] for row in repaired):,.0f}",
                "Cells moved after the tree stage": f"{sum(row['moved'] for row in repaired)}",
                "Cells resized after the tree stage": f"{sum(row['resized'] for row in repaired)}",
                "Cells added after the tree stage": f"{sum(row['added_after_tree'] for row in repaired)}",
            }))

    names = [name for name, _ in columns]
    lines = ["<!-- Written by flow/scan_wire_hops.py. -->", "",
             "| Figure | " + " | ".join(names) + " |", "|---" * (len(names) + 1) + "|"]
    for figure in columns[0][1]:
        lines.append(f"| {figure} | " + " | ".join(values[figure] for _, values in columns) + " |")
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines[2:]), flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
