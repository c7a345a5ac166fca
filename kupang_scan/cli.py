# Command line

import argparse
import importlib
import os
import shutil
import sys
import time
import traceback

from .errors import InputError, PlanningError

PROG = "kupang-scan"


class Parser(argparse.ArgumentParser):
    def error(self, message):
        sys.stderr.write(f"{PROG}: error: {message}\n")
        sys.exit(2)


def say(message):
    print(f"{PROG}: {message}", flush=True)


# Inputs each pass requires
PASS_INPUTS = ("lef", "lib_fast", "lib_slow", "sdc_shift", "config", "out")
REPLAY_INPUTS = ("lib_fast", "lib_slow", "out")


def design_options(parser, required=()):
    group = parser.add_argument_group("design inputs")
    group.add_argument("--lef", action="append", default=[], metavar="F",
                       required="lef" in required,
                       help="technology LEF first, then cell and macro LEFs (repeat)")
    group.add_argument("--lib-fast", action="append", default=[], metavar="F",
                       required="lib_fast" in required,
                       help="Liberty of the fast corner (repeat)")
    group.add_argument("--lib-slow", action="append", default=[], metavar="F",
                       required="lib_slow" in required,
                       help="Liberty of the slow corner (repeat)")
    group.add_argument("--odb", metavar="F", help="the database, or --def with --verilog")
    group.add_argument("--def", dest="def_file", metavar="F", help="DEF, with --verilog")
    group.add_argument("--verilog", metavar="F", help="Verilog netlist, with --def")
    group.add_argument("--sdc-shift", metavar="F", required="sdc_shift" in required,
                       help="the shift-mode SDC")
    group.add_argument("--sdc-func", metavar="F",
                       help="the functional SDC, optional (no pass reads it yet)")
    group.add_argument("--config", metavar="F", required="config" in required,
                       help="the scan configuration")
    group.add_argument("--spef-fast", metavar="F", help="parasitics of the fast corner")
    group.add_argument("--spef-slow", metavar="F", help="parasitics of the slow corner")
    group.add_argument("--out", metavar="DIR", required="out" in required,
                       help="the output folder (missing parent folders are made)")


DELEGATED = [("verify", "verify", "trace every chain against its files"),
             ("shift-bench", "bench", "write a shift testbench"),
             ("scan-wire", "scanwire", "measure the routed scan wire"),
             ("lockup-bench", "lockup_bench", "simulate with the lockup latch outputs forced")]


def build_parser(chosen=None):
    parser = Parser(prog=PROG, description="Placement-aware scan stitching for ASAP7 blocks.")
    commands = parser.add_subparsers(dest="command", required=True, metavar="COMMAND",
                                     parser_class=Parser)

    stitch = commands.add_parser("stitch", help="swap, partition, order and stitch chains")
    design_options(stitch, PASS_INPUTS)
    stitch.add_argument("--previous", metavar="F", help="SCANDEF of the previous run")
    stitch.add_argument("--keep-order-margin", type=float, metavar="P",
                        help="with --previous, the percent of estimated wire above a fresh "
                             "order that a chain may cost and keep its previous order (5)")

    reorder = commands.add_parser("reorder", help="reorder chains after clock-tree synthesis")
    design_options(reorder, PASS_INPUTS)
    reorder.add_argument("--chains", metavar="F", required=True,
                         help="the chain file of the stitch")
    reorder.add_argument("--flow-hold-repair", action="store_true",
                         help="leave hops between registers of one clock to the flow's hold "
                              "repair, which must time the scan paths after this pass")
    reorder.add_argument("--sdc-flow", metavar="F",
                         help="with --flow-hold-repair, the flow's SDC, in which every hop "
                              "left to the flow is checked")
    reorder.add_argument("--check-left", action="store_true",
                         help="on a database after the flow's hold repair, check the hops "
                              "that --report left to it in the shift mode")
    reorder.add_argument("--report", metavar="F",
                         help="with --check-left, the report of the reorder pass")
    reorder.add_argument("--previous", metavar="F",
                         help="the SCANDEF that stitch --previous read; no register of it "
                              "is swapped off its chain")
    reorder.add_argument("--wire-rc", metavar="F",
                         help="Tcl file of the flow's wire RC, sourced in place of the "
                              "platform's before the parasitics are estimated")

    for name, module_name, summary in DELEGATED:
        delegated = commands.add_parser(name, help=summary, conflict_handler="resolve")
        design_options(delegated)
        if name == chosen:
            module = importlib.import_module(f"kupang_scan.{module_name}")
            if hasattr(module, "add_arguments"):
                module.add_arguments(delegated)

    replay = commands.add_parser("replay", help="reapply a change list")
    design_options(replay, REPLAY_INPUTS)
    replay.add_argument("--changes", metavar="F", required=True, help="the change list")

    library = commands.add_parser("library", help="write the scan library from Liberty")
    library.add_argument("--lib", action="extend", nargs="+", default=[], required=True,
                         metavar="F", help="Liberty files, plain or gzipped, after one "
                                           "--lib or one each")
    library.add_argument("--config", metavar="F", help="scan configuration for its [cells]")
    library.add_argument("--out", metavar="F", required=True, help="the library JSON")

    plan = commands.add_parser("plan", help="run the planner on a snapshot (used by the "
                                            "Tcl layer)")
    plan.add_argument("pass_name", choices=("stitch", "reorder"), metavar="PASS")
    plan.add_argument("--snapshot", metavar="F", required=True)
    plan.add_argument("--library", metavar="F", required=True)
    plan.add_argument("--config", metavar="F", required=True)
    plan.add_argument("--out", metavar="DIR", required=True)
    plan.add_argument("--previous", metavar="F")
    plan.add_argument("--keep-order-margin", type=float, metavar="P")
    plan.add_argument("--chains", metavar="F")
    plan.add_argument("--flow-hold-repair", action="store_true")
    plan.add_argument("--flow-view", metavar="F")

    retimed = commands.add_parser("retimed", help="add the retimed shift hops to a reorder "
                                                  "report (used by the Tcl layer)")
    retimed.add_argument("--report", metavar="F", required=True)
    retimed.add_argument("--timing", metavar="F", required=True)
    retimed.add_argument("--config", metavar="F", required=True)
    return parser


# Input checks

def need_file(path, what):
    if not path:
        raise InputError(f"no {what} given")
    if not os.path.isfile(path):
        raise InputError(f"{what} {path} does not exist")
    if not os.access(path, os.R_OK):
        raise InputError(f"{what} {path} cannot be read")
    return os.path.abspath(path)


def need_files(paths, what):
    if not paths:
        raise InputError(f"no {what} given")
    return [need_file(path, what) for path in paths]


def check_design_inputs(args, with_sdc=True, with_lef=True):
    if with_lef:
        lef = need_files(args.lef, "LEF file")
    else:
        lef = [need_file(path, "LEF file") for path in args.lef]
    inputs = {"lef": lef,
              "lib_fast": need_files(args.lib_fast, "fast Liberty file (--lib-fast)"),
              "lib_slow": need_files(args.lib_slow, "slow Liberty file (--lib-slow)"),
              "odb": None, "def": None, "verilog": None}
    if args.odb:
        if args.def_file or args.verilog:
            raise InputError("give either --odb or --def with --verilog, not both")
        inputs["odb"] = need_file(args.odb, "database")
    elif args.def_file or args.verilog:
        inputs["def"] = need_file(args.def_file, "DEF file")
        inputs["verilog"] = need_file(args.verilog, "Verilog netlist")
    else:
        raise InputError("no design given (--odb, or --def with --verilog)")
    # No pass reads the functional SDC yet, so it is checked only when given
    if with_sdc:
        inputs["sdc_shift"] = need_file(args.sdc_shift, "shift SDC")
    else:
        inputs["sdc_shift"] = need_file(args.sdc_shift, "shift SDC") if args.sdc_shift else None
    inputs["sdc_func"] = need_file(args.sdc_func, "functional SDC") if args.sdc_func else None
    for key in ("spef_fast", "spef_slow"):
        value = getattr(args, key, None)
        inputs[key] = need_file(value, key.replace("_", " ").upper()) if value else None
    return inputs


def check_out(path):
    out = os.path.abspath(path)
    if os.path.exists(out) and not os.path.isdir(out):
        raise InputError(f"--out {path} exists and is not a folder")
    check_parent(out, path)
    return out


def check_parent(out, path):
    # Missing folders above --out are made only once every input is checked, so the
    # nearest folder that exists must be able to take them.
    parent = os.path.dirname(out)
    while not os.path.exists(parent):
        parent = os.path.dirname(parent)
    if not os.path.isdir(parent):
        raise InputError(f"--out {path} lies under {parent}, which is not a folder")
    if not os.access(parent, os.W_OK | os.X_OK):
        raise InputError(f"--out {path} cannot be made, because {parent} is not writable")


def fresh_staging(out):
    staging = out.rstrip(os.sep) + ".staging"
    if os.path.isdir(staging):
        shutil.rmtree(staging)
    os.makedirs(staging)
    return staging


def publish(staging, out):
    os.makedirs(out, exist_ok=True)
    moved = []
    for name in sorted(os.listdir(staging)):
        target = os.path.join(out, name)
        if os.path.isdir(target) and not os.path.islink(target):
            shutil.rmtree(target)
        os.replace(os.path.join(staging, name), target)
        moved.append(name)
    shutil.rmtree(staging)
    return moved


def openroad_pass(pass_name, arguments, staging, out):
    try:
        openroad = importlib.import_module("kupang_scan.openroad")
        status = openroad.run_pass(pass_name, arguments, staging)
    except BaseException:
        shutil.rmtree(staging, ignore_errors=True)
        raise
    if status != 0:
        # keep the OpenROAD log beside the output folder, which stays untouched
        log = os.path.join(staging, "work", "openroad.log")
        kept = out.rstrip(os.sep) + ".failed.log"
        if os.path.exists(kept):
            os.remove(kept)
        if os.path.exists(log):
            shutil.copyfile(log, kept)
        shutil.rmtree(staging, ignore_errors=True)
        sys.stderr.write(f"{PROG}: error: {pass_name} failed in OpenROAD (status {status}); "
                         f"nothing was written to {out}"
                         + (f", and the log is {kept}" if os.path.exists(kept) else "") + "\n")
        return status if status in (1, 2, 3) else 1
    moved = [name for name in publish(staging, out) if name != "work"]
    say(f"{pass_name}: wrote {len(moved)} files to {out}, and its working files to "
        f"{os.path.join(out, 'work')}")
    return 0


# Commands

def run_stitch(args):
    from .config import load_config
    from .library import build_library, check_twins, twin_table, write_library
    from .writers import read_scandef

    start = time.monotonic()
    inputs = check_design_inputs(args)
    inputs["config"] = need_file(args.config, "scan configuration")
    out = check_out(args.out)
    previous = need_file(args.previous, "previous SCANDEF") if args.previous else None
    config = load_config(inputs["config"])
    check_keep_order_margin(args, previous)
    if previous:
        read_scandef(previous)

    # derive the scan library
    library = build_library(inputs["lib_fast"] + inputs["lib_slow"], config.lockup, config.delay)
    check_twins(library)
    twins = sum(1 for twin in twin_table(library).values() if twin)
    say(f"stitch: scan library of {len(library['cells'])} cells, {twins} plain flops with "
        f"a scan twin ({time.monotonic() - start:.1f} s)")

    staging = fresh_staging(out)
    os.makedirs(os.path.join(staging, "work"))
    library_path = os.path.join(staging, "work", "library.json")
    try:
        write_library(library, library_path)
    except OSError as error:
        shutil.rmtree(staging, ignore_errors=True)
        raise InputError(f"cannot write {library_path}: {error.strerror}")
    arguments = dict(inputs, previous=previous, library=library_path, out=out,
                     staging=staging, python=sys.executable,
                     keep_order_margin=args.keep_order_margin)
    arguments["pass"] = "stitch"
    return openroad_pass("stitch", arguments, staging, out)


def check_keep_order_margin(args, previous):
    margin = args.keep_order_margin
    if margin is None:
        return
    if not previous:
        raise InputError("--keep-order-margin is given without --previous")
    if not 0 <= margin <= 100:
        raise InputError(f"--keep-order-margin {margin:g} is outside 0 to 100 percent")


def run_reorder(args):
    from .config import load_config
    from .library import add_delay_timing, build_library, write_library
    from .plan_reorder import load_chain_file

    start = time.monotonic()
    inputs = check_design_inputs(args)
    inputs["config"] = need_file(args.config, "scan configuration")
    inputs["chains"] = need_file(args.chains, "chain file")
    out = check_out(args.out)
    config = load_config(inputs["config"])
    load_chain_file(inputs["chains"])
    inputs["wire_rc"] = wire_rc(inputs, args.wire_rc)
    if args.check_left:
        if args.previous:
            raise InputError("--check-left takes no --previous")
        return run_check_left(args, inputs, out)
    inputs["previous"] = need_file(args.previous, "previous SCANDEF") if args.previous else None
    if inputs["previous"]:
        from .writers import read_scandef
        read_scandef(inputs["previous"])
    if args.report:
        raise InputError("--report is given without --check-left")
    if args.sdc_flow and not args.flow_hold_repair:
        raise InputError("--sdc-flow is given without --flow-hold-repair")
    if args.flow_hold_repair:
        if not args.sdc_flow:
            raise InputError("--flow-hold-repair needs the flow's SDC (--sdc-flow), in which "
                             "the hops left to the flow are checked")
        inputs["sdc_flow"] = need_file(args.sdc_flow, "flow SDC")

    # derive the scan library with delay cell timing
    library = build_library(inputs["lib_fast"] + inputs["lib_slow"], config.lockup, config.delay)
    add_delay_timing(library, inputs["lib_fast"], inputs["lib_slow"])
    say(f"reorder: scan library of {len(library['cells'])} cells with "
        f"{len(library['delay_timing'])} timed delay cells ({time.monotonic() - start:.1f} s)")

    staging = fresh_staging(out)
    os.makedirs(os.path.join(staging, "work"))
    library_path = os.path.join(staging, "work", "library.json")
    try:
        write_library(library, library_path)
    except OSError as error:
        shutil.rmtree(staging, ignore_errors=True)
        raise InputError(f"cannot write {library_path}: {error.strerror}")
    arguments = dict(inputs, library=library_path, out=out, staging=staging,
                     python=sys.executable)
    arguments["pass"] = "reorder"
    arguments["flow_hold_repair"] = args.flow_hold_repair
    return openroad_pass("reorder", arguments, staging, out)


def run_check_left(args, inputs, out):
    from . import openroad

    if args.flow_hold_repair or args.sdc_flow:
        raise InputError("--check-left takes neither --flow-hold-repair nor --sdc-flow")
    if not args.report:
        raise InputError("--check-left needs the report of the reorder pass (--report)")
    inputs["report"] = need_file(args.report, "reorder report")
    staging = fresh_staging(out)
    arguments = dict(inputs, out=out, staging=staging, python=sys.executable)
    try:
        status = openroad.run_pass("check_left", arguments, staging)
    except BaseException:
        shutil.rmtree(staging, ignore_errors=True)
        raise

    # Keep the result of a check that ran, passed or not
    if not any(name.endswith(".check_left.json") for name in os.listdir(staging)):
        shutil.rmtree(staging, ignore_errors=True)
        sys.stderr.write(f"{PROG}: error: the check of the left hops did not run "
                         f"(status {status}); nothing was written to {out}\n")
        return status if status in (2, 3) else 1
    publish(staging, out)
    return status


def wire_rc(inputs, given=None):
    if bool(inputs["spef_fast"]) != bool(inputs["spef_slow"]):
        raise InputError("give parasitics for both corners (--spef-fast and --spef-slow) "
                         "or for neither")
    if inputs["spef_fast"]:
        if given:
            raise InputError("--wire-rc is given with --spef-fast and --spef-slow, whose "
                             "parasitics leave no wire to estimate")
        return None
    if given:
        return need_file(given, "wire RC file (--wire-rc)")
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise InputError("without --spef-fast and --spef-slow the parasitics are estimated "
                         "with the platform's wire RC, but FLOW_HOME is not set")
    return need_file(os.path.join(home, "platforms", "asap7", "setRC.tcl"),
                     "platform wire RC")


def run_replay(args):
    inputs = check_design_inputs(args, with_sdc=False, with_lef=False)
    inputs["changes"] = need_file(args.changes, "change list")
    inputs["config"] = need_file(args.config, "scan configuration") if args.config else None
    out = check_out(args.out)
    with open(inputs["changes"]) as handle:
        first = handle.readline().rstrip("\n")
    if first != "# kupang-scan change list 1":
        raise InputError(f"{args.changes} does not begin with '# kupang-scan change list 1'")
    staging = fresh_staging(out)
    arguments = dict(inputs, out=out, staging=staging, python=sys.executable)
    arguments["pass"] = "replay"
    return openroad_pass("replay", arguments, staging, out)


def run_library(args):
    from .config import load_config
    from .library import build_library, twin_table, write_library

    paths = need_files(args.lib, "Liberty file")
    lockup = delay = None
    if args.config:
        config = load_config(need_file(args.config, "scan configuration"))
        lockup, delay = config.lockup, config.delay
    out = os.path.abspath(args.out)
    if os.path.isdir(out):
        raise InputError(f"--out {args.out} is a folder, not the library file")
    check_parent(out, args.out)
    library = build_library(paths, lockup, delay)
    os.makedirs(os.path.dirname(out), exist_ok=True)
    write_library(library, out)
    twins = twin_table(library)
    say(f"library: {len(library['cells'])} cells, "
        f"{sum(1 for twin in twins.values() if twin)} of {len(twins)} plain flops "
        f"with a scan twin, written to {args.out}")
    return 0


def run_plan(args):
    from .config import load_config
    from .library import load_library
    from .plan import plan_stitch
    from .snapshot import load_snapshot
    from .writers import write_results

    config = load_config(need_file(args.config, "scan configuration"))
    library = load_library(need_file(args.library, "scan library"))
    previous = need_file(args.previous, "previous SCANDEF") if args.previous else None
    check_keep_order_margin(args, previous)
    if args.pass_name == "reorder":
        from .plan_reorder import load_chain_file, plan_reorder
        chain_data = load_chain_file(need_file(args.chains, "chain file"))
    start = time.monotonic()
    snapshot = load_snapshot(need_file(args.snapshot, "snapshot"))
    say(f"read snapshot of {snapshot.design}: {len(snapshot.instances)} sequential "
        f"instances, {len(snapshot.nets)} nets, {len(snapshot.hops)} timed hops "
        f"({time.monotonic() - start:.1f} s)")
    if args.pass_name == "reorder":
        not_left = None
        if args.flow_view:
            from .flow_view import read_flow_view
            not_left = read_flow_view(need_file(args.flow_view, "flow view"))
        plan = plan_reorder(snapshot, library, config, chain_data,
                            flow_hold_repair=args.flow_hold_repair, not_left=not_left,
                            previous=previous)
    else:
        plan = plan_stitch(snapshot, library, config, previous=previous,
                           keep_order_margin=args.keep_order_margin)
    written = write_results(plan, args.out)
    say(f"wrote {len(written)} files to {args.out}")
    return 0


def run_retimed(args):
    from .config import load_config
    from .writers import add_retimed

    config = load_config(need_file(args.config, "scan configuration"))
    figures = add_retimed(need_file(args.report, "report"), need_file(args.timing, "timing"),
                          config.hold_margin_ns)
    say(f"retimed {figures['hops_retimed']} hops: worst shift hold "
        f"{figures['shift_hold_worst_after_ns']} ns, {figures['hops_below_margin_after']} "
        "below the margin")
    return 0


def run_other(module_name, args):
    module = importlib.import_module(f"kupang_scan.{module_name}")

    # Liberty given as a design input serves a check that asks for --lib
    if not getattr(args, "lib", None) and args.lib_fast:
        args.lib = list(args.lib_fast)
    status = module.main(args)
    return int(status or 0)


def main(argv=None):
    argv = list(sys.argv[1:] if argv is None else argv)
    chosen = next((item for item in argv if not item.startswith("-")), None)
    try:
        parser = build_parser(chosen)
    except ImportError as error:
        sys.stderr.write(f"{PROG}: error: {chosen} cannot be loaded: {error}\n")
        return 2
    args = parser.parse_args(argv)
    handlers = {"stitch": run_stitch, "reorder": run_reorder, "replay": run_replay,
                "library": run_library, "plan": run_plan, "retimed": run_retimed}
    for name, module_name, _ in DELEGATED:
        handlers[name] = lambda a, module_name=module_name: run_other(module_name, a)
    try:
        return handlers[args.command](args)
    except InputError as error:
        sys.stderr.write(f"{PROG}: error: {error}\n")
        return 2
    except PlanningError as error:
        sys.stderr.write(f"{PROG}: error: {error}\n")
        return 3
    except KeyboardInterrupt:
        sys.stderr.write(f"{PROG}: error: interrupted\n")
        return 3
    except Exception:
        traceback.print_exc()
        sys.stderr.write(f"{PROG}: error: internal failure in {args.command}\n")
        return 3
