#!/usr/bin/env python3
# Rerun noise band of the baseline

import argparse
import json
import re
import sys
from pathlib import Path

# Flow figures: name, metrics file, key
FLOW_FIGURES = [
    ("setup_ws_ps", "6_report.json", "finish__timing__setup__ws"),
    ("setup_tns_ps", "6_report.json", "finish__timing__setup__tns"),
    ("setup_violations", "6_report.json", "finish__timing__drv__setup_violation_count"),
    ("hold_ws_ps", "6_report.json", "finish__timing__hold__ws"),
    ("hold_tns_ps", "6_report.json", "finish__timing__hold__tns"),
    ("hold_violations", "6_report.json", "finish__timing__drv__hold_violation_count"),
    ("cell_area_um2", "6_report.json", "finish__design__instance__area__stdcell"),
    ("repair_buffers", "6_report.json", "finish__design__instance__count__class:timing_repair_buffer"),
]

# The router's violations and the routed wire come from sign-off, which reads
# them from the routed database, so a lost router log costs no figure.
SIGNOFF_REQUIRED = ("router_violations", "wire_length_um")


# Readers raise this, so a caller can turn a bad input into a failed row.
# Left uncaught it exits with status 1 and prints the message, as sys.exit does.
class BandError(SystemExit):
    pass


def fail(message):
    raise BandError(f"noise_band: error: {message}")


def overflow(log):
    if not log.exists():
        fail(f"{log} is missing")
    totals = re.findall(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)",
                        log.read_text(), re.MULTILINE)
    if not totals:
        fail(f"{log} has no congestion report")
    return int(totals[-1])


def read_json(path):
    try:
        return json.loads(path.read_text())
    except ValueError as error:
        fail(f"{path} is not JSON: {error}")


def flow_figures(branch):
    figures = {}
    for name, file, key in FLOW_FIGURES:
        path = branch / "logs" / file
        if not path.exists():
            fail(f"{path} is missing")
        metrics = read_json(path)
        if key not in metrics:
            fail(f"{path} has no {key}")
        if not isinstance(metrics[key], (int, float)) or isinstance(metrics[key], bool):
            fail(f"{path}: {key} is {metrics[key]!r}, not a number")
        figures[name] = metrics[key]
    figures["grt_overflow"] = overflow(branch / "logs" / "5_1_grt.log")
    return figures


# Slack items of the functional mode, such as setup/func/SS
SLACK_ITEM = re.compile(r"^(setup|hold|output_setup|output_hold)/func/(SS|TT|FF)$")
SLACK_TEXT = re.compile(r"^(-?\d+(?:\.\d+)?(?:e-?\d+)?) ns ")


def signoff_figures(report):
    if not report.exists():
        fail(f"{report} is missing")
    data = read_json(report)
    figures = data.get("figures")
    if not figures:
        fail(f"{report} has no figures")
    found = {f"signoff.{name}": value for name, value in figures.items()
             if isinstance(value, (int, float)) and not isinstance(value, bool)}
    for name in SIGNOFF_REQUIRED:
        if f"signoff.{name}" not in found:
            fail(f"{report} has no figure {name}")

    # Split the worst slack into register and port endpoints
    slack = (data.get("checks") or {}).get("slack")
    if not slack or not slack.get("items"):
        fail(f"{report} has no slack items")
    values = slack_values(report, slack["items"])
    for name, value in values.items():
        found[f"signoff.{name.replace('/', '_')}_ns"] = value
    if len(values) != 12:
        fail(f"{report} has {len(values)} functional slack items, not 12")
    return found


def slack_values(report, items, pattern=SLACK_ITEM):
    values = {}
    for item in items:
        if not pattern.match(item.get("name", "")):
            continue
        match = SLACK_TEXT.match(item.get("text", ""))
        if not match:
            fail(f"{report}: slack item {item['name']} reads '{item.get('text')}'")
        if item["name"] in values:
            fail(f"{report} has slack item {item['name']} twice")
        values[item["name"]] = float(match.group(1))
    return values


def main():
    parser = argparse.ArgumentParser(description="Tabulate each figure over the baseline and its reruns.")
    parser.add_argument("--out", required=True, type=Path, help="folder for band.md and band.json")
    parser.add_argument("--signoff", default="",
                        help="sign-off report per branch, with {branch} for the branch's folder name")
    parser.add_argument("branches", nargs="+", type=Path)
    args = parser.parse_args()

    branches = [branch.resolve() for branch in args.branches]
    if len({branch.name for branch in branches}) < 4:
        fail("the band needs the baseline and at least three reruns, each in its own folder")

    # Collect each branch's figures
    runs = {}
    for branch in branches:
        print(f"noise_band: reading {branch}")
        figures = flow_figures(branch)
        if args.signoff:
            figures.update(signoff_figures(Path(args.signoff.format(branch=branch.name))))
        runs[branch.name] = figures
    names = sorted(set.intersection(*(set(figures) for figures in runs.values())))
    for name, figures in runs.items():
        extra = sorted(set(figures) - set(names))
        if extra:
            fail(f"{name} has {', '.join(extra)}, which another run lacks")

    # Tabulate the spread
    band = {}
    for figure in names:
        values = [runs[branch][figure] for branch in runs]
        band[figure] = {"values": dict(zip(runs, values)), "min": min(values),
                        "max": max(values), "spread": max(values) - min(values)}
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "band.json").write_text(json.dumps(band, indent=1) + "\n")
    lines = ["| Figure | " + " | ".join(runs) + " | Spread |",
             "|---" * (len(runs) + 2) + "|"]
    for figure, entry in band.items():
        cells = [f"{value:g}" for value in entry["values"].values()]
        lines.append(f"| {figure} | " + " | ".join(cells) + f" | {entry['spread']:g} |")
    (args.out / "band.md").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"noise_band: {len(band)} figures over {len(runs)} runs in {args.out}")


if __name__ == "__main__":
    main()
