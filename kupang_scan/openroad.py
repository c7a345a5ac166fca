# OpenROAD pass runner

import json
import os
import re
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

from .config import load_config
from . import flow_view
from .errors import InputError
from .library import add_delay_timing, build_library, write_library

TCL_DIR = Path(__file__).resolve().parent / "tcl"
DRIVER = TCL_DIR / "driver.tcl"

LIST_ARGUMENTS = ("lef", "lib_fast", "lib_slow")
PATH_ARGUMENTS = ("odb", "def", "verilog", "sdc_shift", "sdc_func", "sdc_flow", "config",
                  "library", "spef_fast", "spef_slow", "previous", "changes", "chains",
                  "wire_rc", "flow_view", "hops", "report")
PASSES = ("stitch", "replay", "snapshot", "reorder", "hop_timing")

# The working files go in a subfolder, so that --out holds the results alone.
WORK = "work"

# Count the Liberty warnings that the kit repeats for every cell, rather than echo them.
QUIET_WARNINGS = re.compile(r"^\[WARNING (STA-1111|STA-1212|STA-1140)\]")


def tcl_word(text):
    """Quote text as one Tcl word with backslashes, so no substitution can occur."""
    text = str(text)
    if text == "":
        return "{}"
    out = []
    for char in text:
        if char == "\n":
            out.append("\\n")
        elif char in ' \t;$[]{}"\\':
            out.append("\\" + char)
        else:
            out.append(char)
    return "".join(out)


def tcl_list(items):
    return "[list " + " ".join(tcl_word(item) for item in items) + "]"


def as_dict(args):
    if isinstance(args, dict):
        return dict(args)
    return dict(vars(args))


def absolute(path):
    return str(Path(path).expanduser().resolve()) if path else ""


def listed(value):
    if value is None:
        return []
    if isinstance(value, (str, os.PathLike)):
        return [value]
    return list(value)


def say(text):
    print(f"kupang-scan: {text}", flush=True)


def write_arguments(pass_name, args, staging):
    """Write args.tcl and config.json for the Tcl layer and return the args.tcl path."""
    work = staging / WORK
    work.mkdir(parents=True, exist_ok=True)
    values = {"pass": pass_name, "out": str(staging),
              "python": str(args.get("python") or sys.executable)}
    for key in LIST_ARGUMENTS:
        values[key] = [absolute(path) for path in listed(args.get(key))]
    for key in PATH_ARGUMENTS:
        values[key] = absolute(args.get(key) or args.get(key + "_"))
    values["stage"] = str(args.get("stage") or "placed")
    values["view"] = str(args.get("view") or "")
    values["flow_hold_repair"] = "1" if args.get("flow_hold_repair") in (True, 1, "1") else "0"
    margin = args.get("keep_order_margin")
    values["keep_order_margin"] = "" if margin is None else str(margin)

    # Hand the scan configuration over as JSON with the TOML's own keys
    lockup = delay = None
    if values["config"]:
        with open(values["config"], "rb") as handle:
            config = tomllib.load(handle)
        config_json = work / "config.json"
        config_json.write_text(json.dumps(config, indent=1))
        values["config_json"] = str(config_json)
        parsed = load_config(values["config"])
        lockup, delay = parsed.lockup, parsed.delay

    # Derive the scan library when none is given
    shift_view = pass_name == "hop_timing" and values["view"] == "shift"
    if not values["library"] and (pass_name in ("stitch", "snapshot", "reorder") or shift_view):
        library = build_library(values["lib_fast"], lockup, delay)
        if pass_name == "reorder":
            add_delay_timing(library, values["lib_fast"], values["lib_slow"])
        library_path = work / "library.json"
        write_library(library, library_path)
        values["library"] = str(library_path)

    # Estimate parasitics with the platform's wire RC when none are given
    if (pass_name in ("reorder", "hop_timing") and not values["spef_fast"]
            and not values["wire_rc"]):
        home = os.environ.get("FLOW_HOME")
        if not home:
            raise InputError("no parasitics given and FLOW_HOME is not set")
        values["wire_rc"] = str(Path(home) / "platforms" / "asap7" / "setRC.tcl")

    lines = ["# kupang-scan pass arguments"]
    for key, value in values.items():
        if isinstance(value, list):
            lines.append(f"set ks::arg({key}) {tcl_list(value)}")
        else:
            lines.append(f"set ks::arg({key}) {tcl_word(value)}")
    path = work / "args.tcl"
    path.write_text("\n".join(lines) + "\n")
    return path


class Progress:
    """Echo the layer's own lines and the planner's output, and count the rest."""

    def __init__(self, stream):
        self.stream = stream
        self.in_planner = False
        self.quiet = 0

    def line(self, text):
        text = text.rstrip("\n")
        if text.startswith("kupang-scan: planning:"):
            self.in_planner = True
            self.show(text)
        elif text.startswith("kupang-scan:"):
            # the planner's own lines carry the prefix too, and a traceback may follow them
            if text.startswith(("kupang-scan: planned in", "kupang-scan: error: the planner")):
                self.in_planner = False
            self.show(text)
        elif self.in_planner:
            self.show(text)
        elif QUIET_WARNINGS.match(text):
            self.quiet += 1
        elif text.startswith(("[ERROR", "[WARNING", "Error")):
            self.show(text)

    def show(self, text):
        self.stream.write(text + "\n")
        self.stream.flush()


def run_pass(pass_name, args, staging_dir, threads=None):
    """Run a pass and return its exit status: a reorder with the hops that it leaves to
    the flow checked in the flow view, the check of those hops after the flow's repair,
    or one pass of the Tcl layer."""
    args = as_dict(args)
    try:
        if pass_name == "reorder" and flag(args.get("flow_hold_repair")):
            return reorder_with_flow_view(args, staging_dir, threads)
        if pass_name == "check_left":
            return check_left(args, staging_dir, threads)
    except InputError as error:
        say(f"error: {error}")
        return 2
    return run_openroad(pass_name, args, staging_dir, threads)


def flag(value):
    return value in (True, 1, "1")


def run_openroad(pass_name, args, staging_dir, threads=None):
    """Run one pass of the Tcl layer in OpenROAD and return its exit status."""
    args = as_dict(args)
    staging = Path(staging_dir).resolve()
    staging.mkdir(parents=True, exist_ok=True)
    if pass_name not in PASSES:
        say(f"error: unknown pass {pass_name}")
        return 2

    openroad = shutil.which("openroad")
    if openroad is None:
        say("error: openroad is not on PATH")
        return 1

    try:
        arguments = write_arguments(pass_name, args, staging)
    except OSError as error:
        say(f"error: cannot read {error.filename}: {error.strerror}")
        return 2
    except tomllib.TOMLDecodeError as error:
        say(f"error: scan configuration is not valid TOML: {error}")
        return 2
    except InputError as error:
        say(f"error: {error}")
        return 2

    threads = threads or args.get("threads") or int(os.environ.get("KUPANG_THREADS", "4"))
    log = staging / WORK / "openroad.log"
    command = [openroad, "-exit", "-no_splash", "-no_init", "-threads", str(threads),
               "-log", str(log), str(DRIVER)]
    environment = dict(os.environ, KS_ARGS=str(arguments))
    say(f"running {pass_name} in OpenROAD, log in {log}")
    progress = Progress(sys.stdout)
    process = subprocess.Popen(command, env=environment, stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL, text=True,
                               errors="replace")
    for text in process.stdout:
        progress.line(text)
    status = process.wait()
    if progress.quiet:
        say(f"{progress.quiet} repeated Liberty warnings are in the log")
    if status < 0 or status not in (0, 1, 2, 3):
        say(f"error: OpenROAD ended with status {status}")
        return 1
    return status


# Hops left to the flow

def design_report(folder):
    reports = sorted(Path(folder).glob("*.report.json"))
    if len(reports) != 1:
        raise InputError(f"{folder} holds {len(reports)} reorder reports, not one")
    return reports[0]


def time_hops(args, view, hops, chain_data, folder, threads):
    """Time HOPS in one view of a database by the hop_timing pass, and return the timing
    and the hops that the chain file no longer holds."""
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    hop_list = folder / "hops.json"
    missing = flow_view.write_hop_list(hops, chain_data, hop_list)
    arguments = dict(args, view=view, hops=str(hop_list))
    status = run_openroad("hop_timing", arguments, folder, threads)
    if status != 0:
        return status, None, missing
    return 0, flow_view.read_timing(folder / "hop_timing.json"), missing


def reorder_with_flow_view(args, staging_dir, threads=None):
    """Reorder, then time every hop left to the flow in the flow view, and plan again
    with the rejected hops repaired by the pass."""
    staging = Path(staging_dir).resolve()
    sdc_flow = args.get("sdc_flow")
    if not sdc_flow:
        raise InputError("--flow-hold-repair needs the flow's SDC (--sdc-flow), in which "
                         "the hops left to the flow are checked")
    if not os.path.isfile(sdc_flow):
        raise InputError(f"cannot read flow SDC {sdc_flow}")

    taken = {}
    arguments = dict(args)
    for round_number in range(1, flow_view.ROUNDS + 1):
        status = run_openroad("reorder", arguments, staging, threads)
        if status != 0:
            return status

        # Time the left hops of this plan in the flow view
        report_path = design_report(staging)
        report = flow_view.read_json(report_path, "report")
        chain_data = flow_view.read_json(str(report_path).replace(".report.json",
                                                                  ".chains.json"), "chain file")
        left = flow_view.left_hops(report)
        say(f"round {round_number}: checking {len(left)} hops left to the flow in the "
            "flow view")
        rejected = []
        if left:
            folder = staging / WORK / f"flow_view_{round_number}"
            odb = staging / f"{report['design']}.odb"
            timing_args = dict(args, odb=str(odb), verilog=None, **{"def": None, "def_": None})
            status, timing, missing = time_hops(timing_args, "flow", left, chain_data, folder,
                                                threads)
            if status != 0:
                say(f"error: the flow view could not be timed (status {status})")
                return 1
            rejected = flow_view.judge_flow_view(left, timing)

        # Record the round in the report
        report["flow_view"] = {"sdc": absolute(sdc_flow), "rounds": round_number,
                               "checked": len(left),
                               "tolerance_ns": flow_view.FLOW_TOLERANCE_NS}
        report["not_left_to_flow"] = list(taken.values()) + rejected
        flow_view.rewrite_report(str(report_path), report)
        for item in rejected:
            say(f"not left to the flow: {item['from']} to {item['to']}, {item['reason']}")
        if not rejected:
            say(f"round {round_number}: every hop left to the flow is timed there, no better "
                "than in the shift mode")
            return 0
        if round_number == flow_view.ROUNDS:
            say(f"error: the flow view still rejects {len(rejected)} hops left to it after "
                f"{round_number} rounds")
            return 1

        # Plan again with the rejected hops repaired by the pass
        for item in rejected:
            taken[(item["from"], item["to"])] = item
        flow_path = staging / WORK / "not_left_to_flow.json"
        flow_view.write_flow_view(list(taken.values()), flow_path)
        arguments = dict(args, flow_view=str(flow_path),
                         library=str(staging / WORK / "library.json"))
    return 1


def check_left(args, folder, threads=None):
    """Time the hops that a reorder report left to the flow, on the database after the
    flow's repair, in the shift view. Status 1 where one is still open."""
    from .config import load_config

    folder = Path(folder).resolve()
    for key in ("report", "chains", "config", "sdc_shift"):
        if not args.get(key):
            raise InputError(f"the check of the left hops needs '{key}'")
    report = flow_view.read_json(args["report"], "report")
    left = flow_view.left_hops(report)
    chain_data = flow_view.read_json(args["chains"], "chain file")
    margin = load_config(args["config"]).hold_margin_ns
    say(f"checking {len(left)} hops left to the flow's hold repair in the shift view")

    timing, missing, parasitics = {}, [], "nothing timed"
    if left:
        status, timing, missing = time_hops(args, "shift", left, chain_data,
                                            folder / WORK / "check_left", threads)
        if status != 0:
            say(f"error: the shift view could not be timed (status {status})")
            return status if status in (2, 3) else 1
        timing_path = folder / WORK / "check_left" / "hop_timing.json"
        parasitics = flow_view.read_json(timing_path, "hop timing")["parasitics"]
    results = flow_view.judge_after_repair(left, timing, missing, margin)
    open_hops = [item for item in results if item["reason"]]
    data = {"format": flow_view.CHECK_FORMAT, "design": report["design"],
            "report": absolute(args["report"]), "odb": absolute(args.get("odb")),
            "parasitics": parasitics, "margin_ns": margin,
            "result": "fail" if open_hops else "pass",
            "figures": {"hops_left_to_flow": len(left), "hops_still_open": len(open_hops),
                        "hops_below_margin": sum(1 for item in results if item.get("below_margin")),
                        "worst_after_ns": min((item["after_ns"] for item in results
                                               if item["after_ns"] is not None), default=None)},
            "hops": results}
    text = flow_view.write_check(data, folder)
    sys.stdout.write(text)
    return 1 if open_hops else 0


def main(argv=None):
    """Run a pass from an argument file: PASS ARGUMENTS.json STAGING_DIR."""
    argv = sys.argv[1:] if argv is None else argv
    if len(argv) != 3:
        say("error: usage: python -m kupang_scan.openroad PASS ARGUMENTS.json STAGING_DIR")
        return 2
    pass_name, arguments, staging = argv
    try:
        with open(arguments) as handle:
            args = json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        say(f"error: cannot read pass arguments {arguments}: {error}")
        return 2
    return run_pass(pass_name, args, staging)


if __name__ == "__main__":
    sys.exit(main())
