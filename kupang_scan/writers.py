# Output files

import json
import os
import re

from .errors import InputError
from .plan_model import Lockup

CHANGES_HEADER = "# kupang-scan change list 1"
CHAINS_FORMAT = "kupang-chains 1"
REPORT_FORMAT = "kupang-report 1"
PLAIN_WORD = re.compile(r"[A-Za-z0-9_.:/@+-]+")
TCL_SPECIAL = re.compile(r'([\[\]{}$\\";\s])')


def tcl_word(value):
    text = str(value)
    if PLAIN_WORD.fullmatch(text):
        return text
    if "{" not in text and "}" not in text and not text.endswith("\\") and "\n" not in text:
        return "{" + text + "}"
    return TCL_SPECIAL.sub(r"\\\1", text)


def change_line(edit):
    return " ".join(["ks::" + edit[0]] + [tcl_word(item) for item in edit[1:]])


def change_text(plan):
    lines = [CHANGES_HEADER] + [change_line(edit) for edit in plan.edits]
    return "\n".join(lines) + "\n"


# Chain file

def element_records(chain):
    records = []
    parity = 0
    for element in chain.elements:
        if isinstance(element, Lockup):
            parity ^= int(element.inverting)
            records.append({"inst": element.name, "master": element.master, "kind": "lockup",
                            "si": element.data_pin, "so": element.output_pin,
                            "clock": element.launch.clock, "edge": element.launch.edge,
                            "parity": parity})
        else:
            parity ^= int(element.inverting)
            records.append({"inst": element.name, "master": element.target, "kind": "flop",
                            "si": element.si_pin, "so": element.output_pin,
                            "clock": element.clock, "edge": element.edge, "parity": parity})
    return records, parity


def chain_file(plan):
    chains = []
    for chain in plan.chains:
        cells, parity = element_records(chain)
        chains.append({"name": chain.name, "scan_in": chain.scan_in, "scan_out": chain.scan_out,
                       "length": chain.length, "out_parity": parity, "cells": cells})
    return {"format": CHAINS_FORMAT, "design": plan.design, "shift": plan.shift,
            "chains": chains}


# SCANDEF

def scandef_text(plan):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;',
             f"DESIGN {plan.design} ;", f"SCANCHAINS {len(plan.chains)} ;"]
    for chain in plan.chains:
        lines.append(f"- {chain.name}")
        lines.append(f"  + PARTITION {chain.name}")
        lines.append(f"  + START PIN {chain.scan_in}")
        lines.append("  + ORDERED")
        for element in chain.elements:
            if isinstance(element, Lockup):
                lines.append(f"    {element.name} ( IN {element.data_pin} ) "
                             f"( OUT {element.output_pin} ) ( BITS 0 )")
            else:
                lines.append(f"    {element.name} ( IN {element.si_pin} ) "
                             f"( OUT {element.output_pin} ) ( BITS 1 )")
        lines.append(f"  + STOP PIN {chain.scan_out} ;")
    lines += ["END SCANCHAINS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def scandef_tokens(text):
    text = re.sub(r"#[^\n]*", " ", text)
    return text.split()


# read_scandef takes a path or the text and gives every chain as name, partition,
# maxbits, start, stop, common and groups, each group being
# {"kind": "ORDERED" or "FLOATING", "cells": [{"inst", "in", "out", "bits"}]}.
def read_scandef(source):
    if "\n" not in source and os.path.exists(source):
        try:
            with open(source) as handle:
                text = handle.read()
        except OSError as error:
            raise InputError(f"cannot read SCANDEF {source}: {error.strerror}")
        where = source
    else:
        text = source
        where = "SCANDEF"
    tokens = scandef_tokens(text)
    position = 0

    def fail(message):
        raise InputError(f"{where}: {message}")

    def take():
        nonlocal position
        if position >= len(tokens):
            fail("ends early")
        position += 1
        return tokens[position - 1]

    def peek():
        return tokens[position] if position < len(tokens) else None

    def number(token, what):
        try:
            return int(token)
        except ValueError:
            fail(f"{what} {token!r} is not a whole number")

    design = None
    declared = None
    while peek() is not None and peek() != "SCANCHAINS":
        token = take()
        if token == "DESIGN":
            design = take()
    if peek() is None:
        fail("has no SCANCHAINS section")
    take()
    declared = number(take(), "SCANCHAINS count")
    if take() != ";":
        fail("SCANCHAINS count is not followed by ';'")

    def pin_pair():
        if take() != "(":
            fail("expected '('")
        direction = take()
        pin = take()
        if take() != ")":
            fail("expected ')'")
        return direction, pin

    def end_point():
        first = take()
        if first == "PIN":
            return {"pin": take()}
        point = {"inst": first}
        if peek() not in ("+", ";", None):
            point["pin"] = take()
        return point

    chains = []
    while True:
        token = take()
        if token == "END":
            if take() != "SCANCHAINS":
                fail("END without SCANCHAINS")
            break
        if token != "-":
            fail(f"unexpected {token!r} before a chain")
        chain = {"name": take(), "partition": None, "maxbits": None, "start": None,
                 "stop": None, "common": {}, "groups": []}
        while True:
            token = take()
            if token == ";":
                break
            if token != "+":
                fail(f"unexpected {token!r} in chain {chain['name']}")
            keyword = take()
            if keyword == "PARTITION":
                chain["partition"] = take()
                if peek() == "MAXBITS":
                    take()
                    chain["maxbits"] = number(take(), f"MAXBITS of chain {chain['name']}")
            elif keyword == "START":
                chain["start"] = end_point()
            elif keyword == "STOP":
                chain["stop"] = end_point()
            elif keyword == "COMMONSCANPINS":
                while peek() == "(":
                    direction, pin = pin_pair()
                    chain["common"][direction.lower()] = pin
            elif keyword in ("ORDERED", "FLOATING"):
                group = {"kind": keyword, "cells": []}
                while peek() not in ("+", ";", None):
                    cell = {"inst": take(), "in": None, "out": None, "bits": None}
                    while peek() == "(":
                        direction, value = pin_pair()
                        key = direction.lower()
                        if key == "bits":
                            cell["bits"] = number(value, f"BITS of {cell['inst']}")
                        elif key in ("in", "out"):
                            cell[key] = value
                        else:
                            fail(f"unknown ( {direction} ) on {cell['inst']}")
                    group["cells"].append(cell)
                chain["groups"].append(group)
            else:
                fail(f"unknown keyword {keyword} in chain {chain['name']}")
        chains.append(chain)
    if declared != len(chains):
        fail(f"declares {declared} chains but holds {len(chains)}")
    return {"design": design, "chains": chains}


# Report

def report_data(plan):
    lockups = [{"inst": lockup.name, "chain": f"chain{lockup.chain}",
                "from": lockup.launch.name, "to": lockup.capture.name,
                "crossing": lockup.crossing} for lockup in plan.lockups]
    left_off = [{"inst": item.inst, "master": item.master, "reason": item.reason,
                 "detail": item.detail} for item in plan.left_off]
    data = {"format": REPORT_FORMAT, "design": plan.design, "pass": plan.pass_name,
            "left_off": left_off, "lockups": lockups, "open_hold": list(plan.open_hold),
            "figures": plan.figures}
    if plan.previous:
        data["previous"] = plan.previous
    if plan.notes:
        data["notes"] = list(plan.notes)
    return data


def table(rows, headings):
    widths = [max(len(str(row[i])) for row in rows + [headings]) for i in range(len(headings))]
    lines = ["  " + "  ".join(str(cell).ljust(width) for cell, width in zip(headings, widths))]
    for row in rows:
        lines.append("  " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    return [line.rstrip() for line in lines]


def chain_rows(plan):
    return [(chain.name, chain.scan_in, chain.scan_out, chain.length,
             sum(1 for element in chain.elements if isinstance(element, Lockup)))
            for chain in plan.chains]


def chain_file_rows(chain_data):
    return [(chain["name"], chain["scan_in"], chain["scan_out"], chain["length"],
             sum(1 for cell in chain["cells"] if cell["kind"] == "lockup"))
            for chain in chain_data["chains"]]


def report_text(data, plan=None, rows=None):
    figures = data["figures"]
    lines = [f"kupang-scan {data['pass']} report for {data['design']}", "", "Figures"]
    lines += table([(key, json.dumps(value) if isinstance(value, (list, dict)) else value)
                    for key, value in figures.items()], ("figure", "value"))
    if plan is not None:
        rows = chain_rows(plan)
    if rows:
        lines += ["", "Chains"]
        lines += table(rows, ("chain", "scan-in", "scan-out", "length", "lockups"))

    if data.get("previous"):
        lines += previous_text(data["previous"], figures)

    if data["pass"] == "reorder" and not data["left_off"]:
        lines += ["", "Registers left off: none listed, because the reorder pass reads its "
                      "chains from the chain file (the stitch's report lists them)"]
    else:
        lines += ["", f"Registers left off ({len(data['left_off'])})"]
    if data["left_off"]:
        lines += table([(item["inst"], item["master"], item["reason"], item["detail"])
                        for item in data["left_off"]], ("instance", "master", "reason", "detail"))
    lines += ["", f"Lockup latches ({len(data['lockups'])})"]
    if data["lockups"]:
        lines += table([(item["inst"], item["chain"], item["from"], item["to"], item["crossing"])
                        for item in data["lockups"]],
                       ("latch", "chain", "from", "to", "crossing"))
    lines += ["", f"Hold paths left open ({len(data['open_hold'])})"]
    if data["open_hold"]:
        lines += table([(item["from"], item["to"], item["slack_ns"], item["reason"])
                        for item in data["open_hold"]], ("from", "to", "slack (ns)", "reason"))
    if data.get("notes"):
        lines += ["", "Notes"] + [f"  {note}" for note in data["notes"]]
    return "\n".join(lines) + "\n"


PREVIOUS_COLUMNS = [("chain", "chain"), ("order", "order"), ("length", "length"),
                    ("kept", "kept"), ("new", "new"), ("changed", "changed"),
                    ("changed_chain", "on another chain"),
                    ("changed_position", "out of order"),
                    ("kept_order_um", "kept order (um)"), ("fresh_order_um", "fresh order (um)"),
                    ("kept_order_cost_um", "kept order cost (um)"),
                    ("fresh_order_cost_um", "fresh order cost (um)")]


def previous_text(section, figures=None):
    heading = f"Chains against {section['scandef']}"
    if "keep_order_margin_pct" in section:
        heading += f" (keep-order margin {section['keep_order_margin_pct']:g}%)"
    lines = ["", heading]
    if "taken" in section:
        taken = "the plain stitch" if section["taken"] == "plain" else "the kept chains"
        lines.append(f"  Taken: {taken} (kept chains {section['kept_scan_cost_um']} um, "
                     f"plain stitch {section['plain_scan_cost_um']} um by the stitch's cost)")
    if figures and "plain_ports_matched" in figures:
        if section.get("taken") != "plain":
            ports = "compared only"
        elif figures["plain_ports_matched"]:
            ports = "matched by overlap"
        else:
            ports = "its own, because the match by overlap costs more than the margin"
        lines.append(f"  Ports of the plain stitch: {ports} ({figures['plain_ports_overlap']} "
                     "kept registers on the chain of their old scan-in port when matched by "
                     f"overlap at {figures['plain_ports_cost_um']} um, "
                     f"{figures['plain_ports_own_overlap']} with its own ports)")

    # Show the columns that the pass gives
    chains = section["chains"]
    columns = [(key, title) for key, title in PREVIOUS_COLUMNS
               if chains and all(key in item for item in chains)]
    lines += table([tuple(item[key] for key, _ in columns) for item in chains],
                   tuple(title for _, title in columns))
    lines += ["", f"Registers dropped ({len(section['dropped'])})"]
    if section["dropped"]:
        lines += table([(item["inst"], item["chain"], item["reason"])
                        for item in section["dropped"]], ("instance", "chain", "reason"))
    lines += ["", f"New registers ({len(section['new'])})"]
    if section["new"]:
        lines += table([(item["inst"], item["chain"]) for item in section["new"]],
                       ("instance", "chain"))
    return lines


def write_results(plan, directory):
    os.makedirs(directory, exist_ok=True)
    data = report_data(plan)
    files = {
        f"{plan.design}.changes.tcl": change_text(plan),
        f"{plan.design}.chains.json": json.dumps(chain_file(plan), indent=1) + "\n",
        f"{plan.design}.scandef": scandef_text(plan),
        f"{plan.design}.report.json": json.dumps(data, indent=1) + "\n",
        f"{plan.design}.report.txt": report_text(data, plan),
    }

    # Write beside the targets first, so a failure leaves no partial set.
    staged = []
    for name, text in files.items():
        target = os.path.join(directory, name)
        temporary = target + ".partial"
        with open(temporary, "w") as handle:
            handle.write(text)
        staged.append((temporary, target))
    for temporary, target in staged:
        os.replace(temporary, target)
    return [target for _, target in staged]


# Retimed figures

def add_retimed(report_path, timing_path, margin):
    with open(report_path) as handle:
        data = json.load(handle)
    with open(timing_path) as handle:
        timing = json.load(handle)
    hops = timing.get("hops", [])
    holds = [hop["hold_fast"] for hop in hops if hop.get("hold_fast") is not None]
    setups = [hop["setup_slow"] for hop in hops if hop.get("setup_slow") is not None]
    figures = data["figures"]
    figures["hops_retimed"] = len(hops)
    figures["hops_untimed_after"] = sum(1 for hop in hops if hop.get("hold_fast") is None)
    figures["shift_hold_worst_after_ns"] = round(min(holds), 4) if holds else None
    figures["hops_below_margin_after"] = sum(1 for hold in holds if hold < margin)
    figures["shift_setup_worst_after_ns"] = round(min(setups), 4) if setups else None
    figures["retimed_with"] = timing.get("parasitics", "")

    # list every hop that still misses, with the timer's slack
    listed = {(item["from"], item["to"]): item for item in data["open_hold"]}
    for hop in hops:
        key = (hop["from"], hop["to"])
        hold = hop.get("hold_fast")
        if key in listed:
            listed[key]["slack_ns"] = hold
            continue
        if hold is None:
            data["open_hold"].append({"from": key[0], "to": key[1], "slack_ns": None,
                                      "reason": "not timed in the shift view after the edits"})
        elif hold < margin:
            data["open_hold"].append({"from": key[0], "to": key[1], "slack_ns": hold,
                                      "reason": "below the margin after legalization, "
                                                "though the planner predicted it would not be"})

    chain_path = report_path[:-len(".report.json")] + ".chains.json"
    rows = None
    if os.path.exists(chain_path):
        with open(chain_path) as handle:
            rows = chain_file_rows(json.load(handle))
    text_path = report_path[:-len(".json")] + ".txt"
    for path, text in ((report_path, json.dumps(data, indent=1) + "\n"),
                       (text_path, report_text(data, rows=rows))):
        with open(path + ".partial", "w") as handle:
            handle.write(text)
        os.replace(path + ".partial", path)
    return figures
