#!/usr/bin/env python3
# Release table of the bars

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from noise_band import BandError, overflow, read_json, slack_values  # noqa: E402

USAGE = """\
Judges one full-size release run against the baseline of the same run and
writes one table of the bars, a row for each bar or figure of a bar.

usage:
  release_table.py --out DIR
      --baseline-signoff DIR [--baseline-signoff DIR ...]
      --release-signoff DIR [--release-signoff DIR ...]
      --band FILE --baseline-grt-log FILE --release-grt-log FILE
      --baseline-wire JSON --release-wire JSON
      --verify JSON --timing JSON --bench LOG --lockup JSON --chains JSON

Every option is required. A sign-off DIR holds the report.json of one
sign-off run. Give the option once for each run of that side (for example a
run of the timing and layout checks, one of drc and one of equiv). A check
that two runs of one side both hold must read the same in both.

The script writes DIR/table.md and DIR/table.json and prints the table. The
first line of table.md is an HTML comment that names the script, the commit
of its checkout and whether that tree was clean. Each entry of "rows" in
table.json holds the cells of one row of table.md (bar, figure, baseline,
release, limit, result, source, note) and "values", the figures as numbers
in ns, um, um2 or counts. The bars are Inputs, Chain coverage and
integrity, Shift timing, Scan routing, Functional mode and Sign-off.

Each row's result is PASS, FAIL or INFO (a figure listed beside the bars and
not judged). A missing or unreadable input, a sign-off check that was not run
and a section or item that is absent give a FAIL row with the reason, and so
do they for an INFO row. One row in the Inputs group judges each sign-off
run given.

Limits: the band is the noise table that flow/noise_band.py writes, read by
its Spread column. A slack's limit is the baseline's slack in this run less
the band's spread for that figure, and the release passes at the limit or
above. A count's limit (router violations, global-route overflow) is the
baseline's count plus the spread, and the release passes at the limit or
below. Cell area passes at 1.02 times the baseline's at most. Scan wire
passes strictly below the baseline's, and a scan-wire result that lists
problems fails.

Lockup result: JSON with "status" or "result" ("pass", "fail" or "nothing
to check", the last also spelt "nothing_to_check"), "lockups" and
"mismatches" (each a count or a list), optional "reasons" (a list) and, if
it has one, "format" "kupang-lockup-bench 1". It passes with status pass, no
mismatch, no reason and as many lockups as the chain file holds, at least
one. "nothing to check" passes only where the chain file holds no lockup
latch, and anything else fails.

Exit status: 0 when no row fails, 1 when a row fails (both files are still
written), 2 on bad usage or an output folder that cannot be written.
"""

LOCKUP_FORMAT = "kupang-lockup-bench 1"
SLACK_UNIT = 1000.0
AREA_GROWTH = 1.02
ANY_ITEM = re.compile("")
SLACK_FAMILY = re.compile(r"^(setup|hold|output_setup|output_hold)/")
SIGNOFF_CHECKS = ["clocks", "crossings", "electrical", "grid", "placement", "routing",
                  "structure", "macros", "corners", "parasitics", "constrained",
                  "exceptions", "sdc"]


class Missing(Exception):
    pass


def reason(error):
    if isinstance(error, BandError):
        return str(error.code).removeprefix("noise_band: error: ")
    if isinstance(error, OSError):
        return f"{error.filename}: {error.strerror}"
    return str(error)


def load(path, format_name=None):
    if not path.is_file():
        raise Missing(f"{path} is missing")
    try:
        data = read_json(path)
    except BandError as error:
        raise Missing(reason(error)) from None
    if not isinstance(data, dict):
        raise Missing(f"{path} holds no JSON object")
    if format_name and data.get("format") != format_name:
        raise Missing(f"{path} is not a {format_name} result (format {data.get('format')!r})")
    return data


def number(value, where):
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        raise Missing(f"{where} is {value!r}, not a number")
    return value


def ps(value):
    return f"{value * SLACK_UNIT:+.1f} ps"


# Sign-off runs of one side

class Signoff:

    def __init__(self, side, folders):
        self.side = side
        self.runs = []
        self.checks = {}
        self.not_run = {}
        self.conflicts = {}
        top = None
        for folder in folders:
            report = folder / "report.json"
            print(f"release_table: reading {report}", flush=True)
            run = {"folder": folder, "report": report, "error": None, "data": None}
            self.runs.append(run)
            try:
                data = load(report)
                if data.get("early"):
                    raise Missing(f"{report} is an early run, before routing")
                if not isinstance(data.get("checks"), dict):
                    raise Missing(f"{report} has no checks")
                if top is not None and data.get("top") != top:
                    raise Missing(f"{report} is of {data.get('top')}, the first run of "
                                  f"{top}")
            except Missing as error:
                run["error"] = str(error)
                continue
            top = data.get("top")
            run["data"] = data
            for name in data.get("not_run") or []:
                self.not_run.setdefault(name, folder.name)
            for name, check in data["checks"].items():
                if name in self.checks:
                    first, first_folder = self.checks[name]
                    if self.content(first) != self.content(check):
                        self.conflicts[name] = f"{first_folder.name} and {folder.name}"
                    continue
                self.checks[name] = (check, folder)

    @staticmethod
    def content(check):
        items = [(item.get("name"), item.get("status"), item.get("text"))
                 for item in check.get("items") or []]
        return check.get("status"), items, check.get("figures")

    def check(self, name):
        if name in self.conflicts:
            raise Missing(f"{self.side} sign-off runs {self.conflicts[name]} disagree on {name}")
        if name in self.checks:
            return self.checks[name]
        if name in self.not_run:
            raise Missing(f"{self.side} sign-off did not run {name} ({self.not_run[name]})")
        unread = [run["error"] for run in self.runs if run["error"]]
        if unread:
            raise Missing(f"{self.side} sign-off has no {name}: " + "; ".join(unread))
        raise Missing(f"{self.side} sign-off has no check {name}")

    def item(self, check_name, item_name):
        check, folder = self.check(check_name)
        for item in check.get("items") or []:
            if item.get("name") == item_name:
                return item, folder
        raise Missing(f"{self.side} sign-off {check_name} has no item {item_name} ({folder.name})")

    def slack(self, item_name):
        item, folder = self.item("slack", item_name)
        try:
            value = slack_values(folder / "report.json", [item], ANY_ITEM)[item_name]
        except BandError as error:
            raise Missing(reason(error)) from None
        if item.get("status") not in ("pass", "fail"):
            raise Missing(f"{self.side} sign-off slack {item_name} has status "
                          f"{item.get('status')!r}")
        return value, item["status"]

    def figure(self, check_name, figure_name):
        check, folder = self.check(check_name)
        entry = (check.get("figures") or {}).get(figure_name)
        if not isinstance(entry, dict) or "value" not in entry:
            raise Missing(f"{self.side} sign-off {check_name} has no figure {figure_name} "
                          f"({folder.name})")
        return number(entry["value"], f"{self.side} sign-off {check_name} {figure_name}")

    def source(self, check_name):
        if check_name in self.checks:
            return self.checks[check_name][1].name
        return "no run"


# Noise band

def read_band(path):
    if not path.is_file():
        raise Missing(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines:
        raise Missing(f"{path} is empty")
    spreads = {}
    header = None
    for line in lines:
        cells = [cell.strip() for cell in line.strip().strip("|").split("|")]
        if cells[0] == "Figure":
            header = cells
            if header[-1] != "Spread":
                raise Missing(f"{path}: the table's last column is {header[-1]!r}, not Spread")
            continue
        if header is None or not line.startswith("|") or set(cells[0]) <= set("-: "):
            continue
        if len(cells) != len(header):
            raise Missing(f"{path}: row {cells[0]} has {len(cells)} cells, the header "
                          f"{len(header)}")
        try:
            spreads[cells[0]] = float(cells[-1])
        except ValueError:
            raise Missing(f"{path}: the spread of {cells[0]} reads {cells[-1]!r}") from None
    if header is None:
        raise Missing(f"{path} has no table with a Figure and a Spread column")
    return lines[0], spreads


def band_limit(band, figure, base, sign, problems):
    # Keep the reason where the band cannot give the limit
    if isinstance(band, Missing):
        problems.append(f"band: {band}")
    elif figure not in band[1]:
        problems.append(f"the band has no figure {figure}")
    else:
        return base + sign * band[1][figure]
    return None


# Checkout of this script

def checkout():
    root = Path(__file__).resolve().parent.parent
    try:
        commit = subprocess.run(["git", "-C", str(root), "rev-parse", "--short", "HEAD"],
                                capture_output=True, text=True, check=True).stdout.strip()
        status = subprocess.run(["git", "-C", str(root), "status", "--porcelain"],
                                capture_output=True, text=True, check=True).stdout
    except (OSError, subprocess.CalledProcessError):
        return "unknown", None
    return commit, status.strip() == ""


# Rows

class Table:

    def __init__(self):
        self.rows = []

    def add(self, bar, figure, source, judge, baseline="n/a", limit=""):
        row = {"bar": bar, "figure": figure, "baseline": baseline, "release": "unread",
               "limit": limit, "result": "FAIL", "source": source, "note": "",
               "values": {"baseline": None, "release": None, "limit": None}}
        try:
            judge(row)
        except Missing as error:
            row["result"] = "FAIL"
            row["note"] = str(error)
        if row["result"] == "FAIL" and not row["note"]:
            row["note"] = "misses the bar"
        for column in ("baseline", "release", "limit"):
            if row[column] == "":
                row[column] = "unknown"
        self.rows.append(row)


def both(row, read_baseline, read_release, show):
    # Show every side that was read, and leave the failing ones to settle()
    values = []
    problems = []
    for side, read in (("baseline", read_baseline), ("release", read_release)):
        try:
            value = read()
        except Missing as error:
            row[side] = "unread"
            problems.append(str(error))
            values.append(None)
            continue
        row[side] = show(value)
        values.append(value)
    return values, problems


def settle(problems):
    if problems:
        raise Missing("; ".join(problems))


def need(data, label):
    if isinstance(data, Missing):
        raise Missing(f"{label}: {data}")
    return data


def chain_cells(run):
    data = need(run.chains, "--chains")
    listed = data.get("chains")
    if not isinstance(listed, list) or not listed:
        raise Missing(f"{run.args.chains} lists no chain")
    found = {}
    for chain in listed:
        cells = chain.get("cells")
        if not isinstance(cells, list):
            raise Missing(f"{run.args.chains}: chain {chain.get('name')} has no cells")
        flops = sum(cell.get("kind") == "flop" for cell in cells)
        lockups = sum(cell.get("kind") == "lockup" for cell in cells)
        length = number(chain.get("length"), f"chain {chain.get('name')} length")
        if length != flops:
            raise Missing(f"{run.args.chains}: chain {chain.get('name')} has length {length} "
                          f"and {flops} flops")
        found[chain.get("name")] = (length, lockups)
    return found


# Chain coverage and integrity

def coverage(run, row):
    data = need(run.verify, "--verify")
    figures = data.get("figures") or {}
    scannable = number(figures.get("scannable"), "verify figures.scannable")
    on_chains = number(figures.get("on_chains"), "verify figures.on_chains")
    state = (data.get("checks") or {}).get("coverage", "absent")
    left_off = figures.get("left_off") or {}
    row.update(release=f"{on_chains:,} of {scannable:,}",
               note=f"coverage check {state}, {sum(left_off.values())} registers left off with "
                    f"reasons")
    row["values"].update(release=on_chains, limit=scannable)
    if state == "pass" and scannable > 0 and on_chains == scannable:
        row["result"] = "PASS"


def lengths(run, row):
    counts = [length for length, _ in chain_cells(run).values()]
    spread_now = max(counts) - min(counts)
    row["release"] = f"{len(counts)} chains of {min(counts)} to {max(counts)}"
    row["values"].update(release=spread_now, limit=1)
    if spread_now <= 1:
        row["result"] = "PASS"


def traced_lengths(run, row):
    data = need(run.verify, "--verify")
    figures = data.get("figures") or {}
    spread_now = number(figures.get("length_spread"), "verify figures.length_spread")
    state = (data.get("checks") or {}).get("balance", "absent")
    row.update(release=f"spread {spread_now}", note=f"balance check {state}")
    row["values"].update(release=spread_now, limit=1)
    listed = {name: length for name, (length, _) in chain_cells(run).items()}
    if figures.get("lengths") != listed:
        row["note"] += ", the traced lengths differ from the chain file's"
    elif state == "pass" and spread_now <= 1:
        row["result"] = "PASS"


def traced(run, row):
    data = need(run.verify, "--verify")
    faults = data.get("faults")
    states = data.get("checks") or {}
    if not isinstance(faults, list) or not states or not data.get("chains"):
        raise Missing(f"{run.args.verify} has no faults, checks or chains")
    failing = [f"{name} {state}" for name, state in states.items() if state != "pass"]
    failing += [f"chain {chain.get('name')} incomplete" for chain in data["chains"]
                if not chain.get("complete")]
    if faults:
        failing.insert(0, f"first fault {faults[0].get('kind')}: {faults[0].get('detail')}")
    row.update(release=f"{len(faults)} faults, {sum(state == 'pass' for state in states.values())}"
                       f" of {len(states)} checks pass", note="; ".join(failing))
    row["values"].update(release=len(faults), limit=0)
    if not failing:
        row["result"] = "PASS"


def shifted(run, row):
    path = run.args.bench
    if not path.is_file():
        raise Missing(f"{path} is missing")
    verdicts = re.findall(r"^shift-bench: (PASS|FAIL): (.*)$", path.read_text(errors="replace"),
                          re.MULTILINE)
    if not verdicts:
        raise Missing(f"{path} has no shift-bench verdict line")
    verdict, detail = verdicts[-1]
    row.update(release=verdict, note=detail)
    counts = re.fullmatch(r"(\d+) passed, (\d+) failed", detail.strip())
    if verdict == "FAIL" or not counts:
        return
    passed, failed = int(counts.group(1)), int(counts.group(2))
    expected = len(chain_cells(run))
    row.update(release=f"{passed} of {expected} chains")
    row["values"].update(release=passed, limit=expected)
    if failed == 0 and passed == expected:
        row.update(result="PASS", note="")
    else:
        row["note"] += f", the chain file lists {expected}"


def lockups_structure(run, row):
    data = need(run.verify, "--verify")
    state = (data.get("checks") or {}).get("lockups", "absent")
    count = number((data.get("figures") or {}).get("lockups"), "verify figures.lockups")
    row["release"] = f"{count} lockup latches, check {state}"
    row["values"]["release"] = count
    if state == "pass":
        row["result"] = "PASS"


def lockups_simulation(run, row):
    data = need(run.lockup, "--lockup")
    if "format" in data and data["format"] != LOCKUP_FORMAT:
        raise Missing(f"{run.args.lockup} is not a {LOCKUP_FORMAT} result")
    status = str(data.get("status", data.get("result"))).replace("_", " ")
    if status not in ("pass", "fail", "nothing to check"):
        raise Missing(f"{run.args.lockup} has status {status!r}")
    counts = []
    for key in ("lockups", "mismatches"):
        value = data.get(key)
        if isinstance(value, list):
            value = len(value)
        elif status == "nothing to check" and value is None:
            value = 0
        counts.append(number(value, f"lockup-bench {key}"))
    count, mismatches = counts
    reasons = data.get("reasons") or []
    row.update(release=f"{mismatches} mismatches over {count} lockups",
               note="; ".join([f"status {status}"] + reasons[:2]))
    row["values"].update(release=mismatches, limit=0)
    in_chains = sum(latches for _, latches in chain_cells(run).values())
    if count != in_chains:
        row["note"] += f", the chain file holds {in_chains} lockups"
    elif status == "nothing to check":
        row["result"] = "PASS" if count == 0 else "FAIL"
    elif status == "pass" and mismatches == 0 and count > 0 and not reasons:
        row["result"] = "PASS"


# Sign-off slack, figures and checks

def slack_row(run, row, item_name, judged, band_figure):
    (base, release), problems = both(row, lambda: run.baseline.slack(item_name),
                                     lambda: run.release.slack(item_name),
                                     lambda entry: ps(entry[0]))
    limit = 0.0
    if band_figure and base:
        limit = band_limit(run.band, band_figure, base[0], -1, problems)
        row["limit"] = ps(limit) if limit is not None else "unknown"
    settle(problems)
    value, status = release
    row["values"].update(baseline=base[0], release=value, limit=limit)
    if band_figure:
        within = value >= limit - 1e-9
        row["note"] = "within the band" if within else "beyond the band"
    else:
        within = status == "pass" and value >= 0
        row["note"] = f"sign-off item {status}"
    row["result"] = ("PASS" if within else "FAIL") if judged else "INFO"


def other_slack(run, row):
    def count(signoff):
        check, folder = signoff.check("slack")
        items = [item for item in check.get("items") or []
                 if not SLACK_FAMILY.match(item.get("name", ""))]
        if not items:
            raise Missing(f"{signoff.side} sign-off slack has no recovery, removal, pulse width or "
                          f"period item ({folder.name})")
        return items, [item for item in items if item.get("status") != "pass"]

    def show(entry):
        return f"{len(entry[0]) - len(entry[1])} of {len(entry[0])} pass"
    (_, release), problems = both(row, lambda: count(run.baseline), lambda: count(run.release),
                                  show)
    settle(problems)
    failing = release[1]
    row["note"] = "; ".join(f"{item.get('name')}: {item.get('text')}" for item in failing[:2])
    if not failing:
        row["result"] = "PASS"


def count_row(run, row, check_name, figure, band_figure):
    (base, value), problems = both(row, lambda: run.baseline.figure(check_name, figure),
                                   lambda: run.release.figure(check_name, figure),
                                   lambda entry: f"{entry:,}")
    if base is not None:
        limit = band_limit(run.band, band_figure, base, 1, problems)
        row["limit"] = f"<= {limit:g}" if limit is not None else "unknown"
    settle(problems)
    row["values"].update(baseline=base, release=value, limit=limit)
    if value <= limit:
        row["result"] = "PASS"


def grt_overflow(run, row):
    def read(path):
        try:
            return overflow(path)
        except BandError as error:
            raise Missing(reason(error)) from None
    (base, value), problems = both(row, lambda: read(run.args.baseline_grt_log),
                                   lambda: read(run.args.release_grt_log),
                                   lambda entry: f"{entry:,}")
    if base is not None:
        limit = band_limit(run.band, "grt_overflow", base, 1, problems)
        row["limit"] = f"<= {limit:g}" if limit is not None else "unknown"
    settle(problems)
    row["values"].update(baseline=base, release=value, limit=limit)
    if value <= limit:
        row["result"] = "PASS"


def cell_area(run, row):
    (base, value), problems = both(row, lambda: run.baseline.figure("placement", "cell_area_um2"),
                                   lambda: run.release.figure("placement", "cell_area_um2"),
                                   lambda entry: f"{entry:,.1f} um2")
    if base is not None:
        limit = base * AREA_GROWTH
        row["limit"] = f"<= {limit:,.1f} um2 (+2%)"
    settle(problems)
    if base > 0:
        row["release"] += f" ({(value / base - 1) * 100:+.1f}%)"
    row["values"].update(baseline=base, release=value, limit=limit)
    if value <= limit:
        row["result"] = "PASS"


def check_row(run, row, name, figure=None):
    def status(signoff):
        check, _ = signoff.check(name)
        state = check.get("status")
        if state not in ("pass", "fail", "n/a"):
            raise Missing(f"{signoff.side} sign-off {name} has status {state!r}")
        items = check.get("items") or []
        text = f"{state}, {sum(item.get('status') == 'pass' for item in items)} of {len(items)} items"
        if figure:
            text += f", {figure} {signoff.figure(name, figure):,}"
        return state, text, check

    # Show the baseline beside the release, without judging it
    try:
        row["baseline"] = status(run.baseline)[1]
    except Missing as error:
        row.update(baseline="unread", note=f"{error}; ")
    state, row["release"], check = status(run.release)
    failing = [f"{item.get('name')}: {item.get('text')}" for item in check.get("items") or []
               if item.get("status") != "pass"]
    if state == "n/a":
        failing = ["n/a: " + "; ".join(check.get("notes") or ["no reason given"])]
    row["note"] += "; ".join(failing[:2])
    if state in ("pass", "n/a"):
        row["result"] = "PASS"


def scan_wire(run, row):
    def read(side):
        data = need(run.wires[side], f"--{side}-wire")
        total = number(data.get("total_um"), f"{side} scan wire total_um")
        if not isinstance(data.get("problems"), list):
            raise Missing(f"{side} scan wire has no problems list")
        return total, data["problems"]
    (baseline, release), problems = both(row, lambda: read("baseline"), lambda: read("release"),
                                         lambda entry: f"{entry[0]:,.0f} um")
    settle(problems)
    (base, base_problems), (value, problems) = baseline, release
    if base > 0:
        row["release"] += f" ({(value / base - 1) * 100:+.1f}%)"
    row["values"].update(baseline=base, release=value, limit=base)
    notes = [f"{side} lists {len(listed)} problems, first {listed[0]}"
             for side, listed in (("baseline", base_problems), ("release", problems)) if listed]
    if value >= base:
        notes.insert(0, "at or above the baseline")
    row["note"] = "; ".join(notes)
    if not notes:
        row["result"] = "PASS"


# Shift hops timed with the routed parasitics

def timed(run, row, kind):
    data = need(run.timing, "--timing")
    section = data.get("shift_timing")
    if not isinstance(section, dict):
        raise Missing(f"{run.args.timing} has no shift_timing section")
    state = (data.get("checks") or {}).get("shift_timing", "absent")
    parasitics = section.get("parasitics", "")
    figure = "shift_hold_worst_fast_ns" if kind == "hold" else "shift_setup_worst_slow_ns"
    worst = number(section.get(figure), f"verify --timing {figure}")
    misses = section.get(f"{kind}_violations")
    if not isinstance(misses, list):
        raise Missing(f"{run.args.timing} has no {kind}_violations list")
    faults = [fault for fault in data.get("faults") or []
              if str(fault.get("kind", "")).startswith("shift_")]
    row.update(release=f"{ps(worst)}, {len(misses)} hops miss",
               note=f"shift_timing check {state}, {parasitics or 'parasitics not named'}")
    row["values"].update(release=worst, limit=0.0)
    if "SPEF" not in parasitics:
        row["note"] += ", not the routed SPEF"
    elif faults:
        row["note"] += f", {len(faults)} shift faults"
    elif state == "pass" and not misses and worst >= 0:
        row["result"] = "PASS"


def signoff_run(entry, side, row):
    row.update(baseline="n/a", release="n/a")
    row[side] = "unread"
    if entry["error"]:
        raise Missing(entry["error"])
    data = entry["data"]
    row[side] = "read"
    row.update(result="PASS", note=f"verdict {data.get('verdict')}, checks run "
                                   f"{len(data['checks'])}, not run {len(data.get('not_run') or [])}")


class Run:

    def __init__(self, args):
        self.args = args
        self.baseline = Signoff("baseline", args.baseline_signoff)
        self.release = Signoff("release", args.release_signoff)
        self.band = self.attempt(read_band, args.band)
        self.verify = self.attempt(load, args.verify, "kupang-verify 1")
        self.timing = self.attempt(load, args.timing, "kupang-verify 1")
        self.chains = self.attempt(load, args.chains, "kupang-chains 1")
        self.lockup = self.attempt(load, args.lockup)
        self.wires = {"baseline": self.attempt(load, args.baseline_wire, "kupang-scan-wire 1"),
                      "release": self.attempt(load, args.release_wire, "kupang-scan-wire 1")}

    @staticmethod
    def attempt(read, *arguments):
        print(f"release_table: reading {arguments[0]}", flush=True)
        try:
            return read(*arguments)
        except (Missing, BandError, OSError) as error:
            return Missing(reason(error))

    def source(self, check_name):
        return f"{self.baseline.source(check_name)}, {self.release.source(check_name)}"


def build(run):
    table = Table()

    # Inputs
    for signoff in (run.baseline, run.release):
        for entry in signoff.runs:
            table.add("Inputs", f"{signoff.side} sign-off run {entry['folder'].name}",
                      f"{entry['folder'].name}/report.json",
                      lambda row, entry=entry, side=signoff.side: signoff_run(entry, side, row),
                      limit="readable, after routing")

    # Chain coverage and integrity
    bar = "Chain coverage and integrity"
    table.add(bar, "Scannable registers on a chain", "--verify checks.coverage, figures.on_chains",
              lambda row: coverage(run, row), limit="every one")
    table.add(bar, "Chain lengths", "--chains chains[].length, cells[].kind",
              lambda row: lengths(run, row), limit="within 1")
    table.add(bar, "Chain lengths, traced", "--verify checks.balance, figures.lengths",
              lambda row: traced_lengths(run, row), limit="within 1")
    table.add(bar, "Chains traced", "--verify faults, checks, chains[].complete",
              lambda row: traced(run, row), limit="0 faults")
    table.add(bar, "Chains shifted in simulation", "--bench last shift-bench line",
              lambda row: shifted(run, row), limit="every chain")
    table.add(bar, "Lockup latches drive only scan inputs, structure", "--verify checks.lockups",
              lambda row: lockups_structure(run, row), limit="check passes")
    table.add(bar, "Lockup latches drive only scan inputs, simulation",
              "--lockup status, lockups, mismatches", lambda row: lockups_simulation(run, row),
              limit="0 mismatches")

    def slack(bar, figure, item_name, judged=True, band_figure=None):
        source = f"sign-off slack {item_name} ({run.source('slack')})"
        if band_figure:
            source += f", band {band_figure}"
        table.add(bar, figure, source,
                  lambda row: slack_row(run, row, item_name, judged, band_figure),
                  limit="" if band_figure else ">= 0 ps")

    # Shift timing
    bar = "Shift timing"
    slack(bar, "Shift hold, FF", "hold/shift/FF")
    slack(bar, "Shift hold, FF, output ports", "output_hold/shift/FF")
    slack(bar, "Shift hold, SS", "hold/shift/SS", judged=False)
    slack(bar, "Shift hold, TT", "hold/shift/TT", judged=False)
    table.add(bar, "Shift hold, FF, every scan hop (routed SPEF)",
              "--timing shift_timing.hold_violations, shift_hold_worst_fast_ns",
              lambda row: timed(run, row, "hold"), limit=">= 0 ps")
    slack(bar, "Shift setup, SS", "setup/shift/SS")
    slack(bar, "Shift setup, SS, output ports", "output_setup/shift/SS")
    table.add(bar, "Shift setup, SS, every scan hop (routed SPEF)",
              "--timing shift_timing.setup_violations, shift_setup_worst_slow_ns",
              lambda row: timed(run, row, "setup"), limit=">= 0 ps")

    # Scan routing
    table.add("Scan routing", "Routed scan wire", "--baseline-wire, --release-wire total_um, "
              "problems", lambda row: scan_wire(run, row), limit="below the baseline")

    # Functional mode
    bar = "Functional mode"
    slack(bar, "Register setup, SS", "setup/func/SS", band_figure="signoff.setup_func_SS_ns")
    slack(bar, "Output setup, SS", "output_setup/func/SS",
          band_figure="signoff.output_setup_func_SS_ns")
    slack(bar, "Register hold, FF", "hold/func/FF", band_figure="signoff.hold_func_FF_ns")
    slack(bar, "Output hold, FF", "output_hold/func/FF",
          band_figure="signoff.output_hold_func_FF_ns")
    for corner in ("TT", "FF"):
        slack(bar, f"Register setup, {corner}", f"setup/func/{corner}", judged=False,
              band_figure=f"signoff.setup_func_{corner}_ns")
        slack(bar, f"Output setup, {corner}", f"output_setup/func/{corner}", judged=False,
              band_figure=f"signoff.output_setup_func_{corner}_ns")
    for corner in ("SS", "TT"):
        slack(bar, f"Register hold, {corner}", f"hold/func/{corner}", judged=False,
              band_figure=f"signoff.hold_func_{corner}_ns")
    table.add(bar, "Recovery, removal, pulse width and period, every mode and corner",
              f"sign-off slack, items other than setup and hold ({run.source('slack')})",
              lambda row: other_slack(run, row), limit="every item passes")
    table.add(bar, "Router violations", f"sign-off routing figure router_violations "
              f"({run.source('routing')}), band signoff.router_violations",
              lambda row: count_row(run, row, "routing", "router_violations",
                                    "signoff.router_violations"))
    table.add(bar, "Global-route overflow", "--baseline-grt-log, --release-grt-log last Total "
              "row, band grt_overflow", lambda row: grt_overflow(run, row))
    table.add(bar, "Cell area", f"sign-off placement figure cell_area_um2 "
              f"({run.source('placement')})", lambda row: cell_area(run, row))
    table.add(bar, "Equivalence with scan off", f"sign-off equiv ({run.source('equiv')})",
              lambda row: check_row(run, row, "equiv"), limit="pass")
    table.add(bar, "DRC deck", f"sign-off drc, figure drc_violations ({run.source('drc')})",
              lambda row: check_row(run, row, "drc", "drc_violations"), limit="pass")

    # Sign-off checks as sign-off judges them
    for name in SIGNOFF_CHECKS:
        table.add("Sign-off", f"{name} check", f"sign-off {name} ({run.source(name)})",
                  lambda row, name=name: check_row(run, row, name), limit="pass")
    return table


def write(run, table):
    args = run.args
    commit, clean = checkout()
    tree = {True: "clean tree", False: "tree with uncommitted changes",
            None: "tree state unknown"}[clean]
    band_line = run.band[0] if not isinstance(run.band, Missing) else f"unread ({run.band})"
    inputs = {
        "--baseline-signoff": [str(path) for path in args.baseline_signoff],
        "--release-signoff": [str(path) for path in args.release_signoff],
        "--band": str(args.band), "--baseline-grt-log": str(args.baseline_grt_log),
        "--release-grt-log": str(args.release_grt_log),
        "--baseline-wire": str(args.baseline_wire), "--release-wire": str(args.release_wire),
        "--verify": str(args.verify), "--timing": str(args.timing), "--bench": str(args.bench),
        "--lockup": str(args.lockup), "--chains": str(args.chains),
    }
    failed = sum(row["result"] == "FAIL" for row in table.rows)
    judged = sum(row["result"] != "INFO" for row in table.rows)

    # Render the markdown
    columns = ["Bar", "Figure", "Baseline", "Release", "Limit", "Result", "Source", "Note"]
    lines = [f"<!-- Written by flow/release_table.py at commit {commit}, {tree}. -->", "",
             "# Release table", "",
             f"The noise band is `{args.band}`, whose first line reads: "
             f"{band_line.removeprefix('<!--').removesuffix('-->').strip()}", "",
             "| Input | Path |", "|---|---|"]
    for option, value in inputs.items():
        for path in value if isinstance(value, list) else [value]:
            lines.append(f"| `{option}` | `{path}` |")
    lines += ["", "| " + " | ".join(columns) + " |", "|---" * len(columns) + "|"]
    for row in table.rows:
        cells = [str(row[column.lower()]).replace("|", "/") for column in columns]
        lines.append("| " + " | ".join(cells) + " |")
    lines += ["", f"{failed} of {judged} judged rows fail, and "
                  f"{len(table.rows) - judged} rows are for information."]
    text = "\n".join(lines) + "\n"

    result = {"format": "kupang-release-table 1", "commit": commit, "clean": clean,
              "band": {"file": str(args.band), "first_line": band_line}, "inputs": inputs,
              "rows": table.rows, "judged": judged, "failed": failed}
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "table.md").write_text(text)
    (args.out / "table.json").write_text(json.dumps(result, indent=1) + "\n")
    print(text, end="")
    print(f"release_table: wrote {args.out / 'table.md'} and table.json, "
          f"{failed} of {judged} judged rows fail", flush=True)
    return failed


def main():
    parser = argparse.ArgumentParser(prog="release_table.py", description=USAGE,
                                     formatter_class=argparse.RawDescriptionHelpFormatter,
                                     usage=argparse.SUPPRESS)
    parser.add_argument("--out", required=True, type=Path, metavar="DIR",
                        help="folder for table.md and table.json")
    parser.add_argument("--baseline-signoff", required=True, action="append", type=Path,
                        metavar="DIR", help="a sign-off run of the baseline (repeatable)")
    parser.add_argument("--release-signoff", required=True, action="append", type=Path,
                        metavar="DIR", help="a sign-off run of the release flow (repeatable)")
    parser.add_argument("--band", required=True, type=Path, metavar="FILE",
                        help="the committed noise band (band.md of flow/noise_band.py)")
    parser.add_argument("--baseline-grt-log", required=True, type=Path, metavar="FILE",
                        help="the baseline's global-route log (logs/5_1_grt.log)")
    parser.add_argument("--release-grt-log", required=True, type=Path, metavar="FILE",
                        help="the release flow's global-route log")
    parser.add_argument("--baseline-wire", required=True, type=Path, metavar="JSON",
                        help="kupang-scan scan-wire result of the baseline")
    parser.add_argument("--release-wire", required=True, type=Path, metavar="JSON",
                        help="kupang-scan scan-wire result of the release flow")
    parser.add_argument("--verify", required=True, type=Path, metavar="JSON",
                        help="kupang-scan verify result on the routed netlist")
    parser.add_argument("--timing", required=True, type=Path, metavar="JSON",
                        help="kupang-scan verify --timing result with the routed SPEF")
    parser.add_argument("--bench", required=True, type=Path, metavar="LOG",
                        help="log of kupang-scan shift-bench --run")
    parser.add_argument("--lockup", required=True, type=Path, metavar="JSON",
                        help="kupang-scan lockup-bench result")
    parser.add_argument("--chains", required=True, type=Path, metavar="JSON",
                        help="the release flow's chain file")
    args = parser.parse_args()

    run = Run(args)
    table = build(run)
    try:
        failed = write(run, table)
    except OSError as error:
        print(f"release_table: error: cannot write {args.out}: {reason(error)}", file=sys.stderr)
        return 2
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
