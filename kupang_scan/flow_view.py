# Hops left to the flow's hold repair

import json
import os

from .errors import InputError
from .writers import chain_file_rows, report_text, table

HOPS_FORMAT = "kupang-hops 1"
TIMING_FORMAT = "kupang-hop-timing 1"
FLOW_VIEW_FORMAT = "kupang-flow-view 1"
CHECK_FORMAT = "kupang-check-left 1"

LEFT_REASON = "left to the flow's hold repair"

# The flow may see a left hop at most this much better than the shift mode.
# Its repair then stops this short of the margin in the shift mode, which the
# 4 ps that the margin keeps beyond routing's 99th percentile can take.
FLOW_TOLERANCE_NS = 0.001

# Plans of the pass, the first included, before a rejected hop stops it.
ROUNDS = 3


def read_json(path, what):
    try:
        with open(path) as handle:
            return json.load(handle)
    except OSError as error:
        raise InputError(f"cannot read {what} {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise InputError(f"{what} {path} is not JSON: {error}")


def left_hops(report):
    if report.get("format") != "kupang-report 1" or report.get("pass") != "reorder":
        raise InputError("the report is not the report of a reorder pass")
    return [item for item in report["open_hold"] if item["reason"].startswith(LEFT_REASON)]


def capture_pins(chain_data):
    """The scan input of every chain cell, keyed by the hop that ends there."""
    pins = {}
    for chain in chain_data["chains"]:
        previous = chain["scan_in"]
        for cell in chain["cells"]:
            pins[(previous, cell["inst"])] = cell["si"]
            previous = cell["inst"]
    return pins


def write_hop_list(hops, chain_data, path):
    pins = capture_pins(chain_data)
    listed, missing = [], []
    for item in hops:
        key = (item["from"], item["to"])
        if key in pins:
            listed.append({"from": key[0], "to": key[1], "pin": pins[key]})
        else:
            missing.append(item)
    with open(path, "w") as handle:
        json.dump({"format": HOPS_FORMAT, "hops": listed}, handle, indent=1)
    return missing


def read_timing(path):
    data = read_json(path, "hop timing")
    if data.get("format") != TIMING_FORMAT:
        raise InputError(f"hop timing {path} is not in the {TIMING_FORMAT} format")
    return {(hop["from"], hop["to"]): hop for hop in data["hops"]}


def ps(value):
    return f"{value * 1000:.1f} ps"


# Flow view

def judge_flow_view(left, timing, tolerance=FLOW_TOLERANCE_NS):
    """Every left hop that the flow does not time from its launching register, or times
    with more hold slack than the shift mode, with its reason."""
    rejected = []
    for item in left:
        key = (item["from"], item["to"])
        shift = item["slack_ns"]
        hop = timing.get(key)
        flow = hop.get("hold_from_launch") if hop else None
        record = {"from": key[0], "to": key[1], "shift_ns": shift, "flow_ns": flow}
        if hop is None:
            record["reason"] = "the flow view did not time the hop"
        elif not hop.get("hold_check") or flow is None:
            record["reason"] = (f"the flow view has no hold check at {key[1]}/{hop['pin']} "
                                f"from {key[0]}")
        elif shift is None:
            record["reason"] = "the shift view has no hold check there"
        elif flow > shift + tolerance:
            record["reason"] = (f"the flow view gives {ps(flow)} of hold slack, more than the "
                                f"shift mode's {ps(shift)}")
        else:
            continue
        rejected.append(record)
    return rejected


def flow_view_text(data):
    section = data["flow_view"]
    lines = ["", f"Flow view ({section['rounds']} rounds, {section['checked']} left hops checked "
                 f"in the last, tolerance {ps(section['tolerance_ns'])})",
             f"  {section['sdc']}"]
    taken = data.get("not_left_to_flow", [])
    lines += ["", f"Hops not left to the flow ({len(taken)})"]
    if taken:
        lines += table([(item["from"], item["to"], item["shift_ns"], item["flow_ns"],
                         item["reason"]) for item in taken],
                       ("from", "to", "shift (ns)", "flow (ns)", "reason"))
    return lines


def rewrite_report(report_path, data):
    """Write the report and its text again, with the chains of the chain file beside it."""
    chain_path = report_path[:-len(".report.json")] + ".chains.json"
    rows = chain_file_rows(read_json(chain_path, "chain file")) \
        if os.path.exists(chain_path) else None
    text = report_text(data, rows=rows)
    if data.get("flow_view"):
        text += "\n".join(flow_view_text(data)) + "\n"
    for path, content in ((report_path, json.dumps(data, indent=1) + "\n"),
                          (report_path[:-len(".json")] + ".txt", text)):
        temporary = path + ".partial"
        with open(temporary, "w") as handle:
            handle.write(content)
        os.replace(temporary, path)


def write_flow_view(records, path):
    with open(path, "w") as handle:
        json.dump({"format": FLOW_VIEW_FORMAT, "hops": records}, handle, indent=1)


def read_flow_view(path):
    data = read_json(path, "flow view")
    if data.get("format") != FLOW_VIEW_FORMAT:
        raise InputError(f"flow view {path} is not in the {FLOW_VIEW_FORMAT} format")
    return {(item["from"], item["to"]): item for item in data["hops"]}


# Left hops after the flow's repair

def judge_after_repair(left, timing, missing, margin):
    """Every left hop with the reason it is still open, if it is.

    A hop that the flow's repair left at or above zero but short of the margin
    is not open. It is flagged below_margin and listed apart, because the
    flow's own repair stops short of its margin at some endpoints too, and the
    bar is zero hold slack."""
    results = []
    for item in left:
        key = (item["from"], item["to"])
        record = {"from": key[0], "to": key[1], "before_ns": item["slack_ns"]}
        hop = timing.get(key)
        hold = hop.get("hold_fast") if hop else None
        record["after_ns"] = hold
        if item in missing:
            record["reason"] = "no longer a hop of the chain file"
        elif hop is None:
            record["reason"] = "the shift view did not time the hop"
        elif hold is None:
            record["reason"] = "not timed in the shift view after the flow's repair"
        elif hold < 0:
            record["reason"] = f"{ps(hold)} after the flow's hold repair, a hold violation"
        else:
            record["reason"] = ""
            record["below_margin"] = hold < margin
        results.append(record)
    return results


def check_text(data):
    lines = [f"kupang-scan check of the hops left to the flow's hold repair for "
             f"{data['design']}", "",
             f"  report     {data['report']}",
             f"  database   {data['odb']}",
             f"  timed with {data['parasitics']}",
             f"  margin     {ps(data['margin_ns'])}",
             f"  result     {data['result']}", ""]
    open_hops = [item for item in data["hops"] if item["reason"]]
    lines.append(f"Left hops still open ({len(open_hops)} of {len(data['hops'])})")
    for item in open_hops:
        lines.append(f"  {item['from']} to {item['to']}: {item['reason']}")
    short = [item for item in data["hops"] if item.get("below_margin")]
    lines.append("")
    lines.append(f"Left hops met but below the margin ({len(short)} of {len(data['hops'])})")
    for item in short:
        lines.append(f"  {item['from']} to {item['to']}: {ps(item['after_ns'])}")
    return "\n".join(lines) + "\n"


def write_check(data, folder):
    design = data["design"]
    paths = (os.path.join(folder, f"{design}.check_left.json"),
             os.path.join(folder, f"{design}.check_left.txt"))
    with open(paths[0], "w") as handle:
        json.dump(data, handle, indent=1)
        handle.write("\n")
    text = check_text(data)
    with open(paths[1], "w") as handle:
        handle.write(text)
    return text
