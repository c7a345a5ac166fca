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
from .errors import InputError
from .library import add_delay_timing, build_library, write_library

TCL_DIR = Path(__file__).resolve().parent / "tcl"
DRIVER = TCL_DIR / "driver.tcl"

LIST_ARGUMENTS = ("lef", "lib_fast", "lib_slow")
PATH_ARGUMENTS = ("odb", "def", "verilog", "sdc_shift", "sdc_func", "config", "library",
                  "spef_fast", "spef_slow", "previous", "changes", "chains", "wire_rc")
PASSES = ("stitch", "replay", "snapshot", "reorder")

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
    if not values["library"] and pass_name in ("stitch", "snapshot", "reorder"):
        library = build_library(values["lib_fast"], lockup, delay)
        if pass_name == "reorder":
            add_delay_timing(library, values["lib_fast"], values["lib_slow"])
        library_path = work / "library.json"
        write_library(library, library_path)
        values["library"] = str(library_path)

    # Estimate parasitics with the platform's wire RC when none are given
    if pass_name == "reorder" and not values["spef_fast"] and not values["wire_rc"]:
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
