# Command-line options

import json
import re
import sys
import types

import pytest

import kupang_scan
from conftest import REPO
from kupang_scan import cli, openroad as pass_runner, verify, verify_timing, writers

from .blocks import config_text
from .database import openroad as openroad_script
from .designs import reference
from .kit import FLOW_HOME, LIB_DIR, corner_libs, design_options
from .test_check_left import MARGIN as LEFT_MARGIN, SHIFT_SDC as LEFT_SDC
from .test_check_left import chain_file as left_chain_file, placed_design, reorder_report

DESIGN = "unit_top"


class FakeOpenroad:
    """Stands in for the OpenROAD runner and writes a minimal result into the staging."""

    def __init__(self, status=0):
        self.status = status
        self.calls = []

    def run_pass(self, pass_name, arguments, staging):
        print(f"fake openroad: {pass_name} into {staging}", flush=True)
        self.calls.append((pass_name, dict(arguments)))
        suffix = "check_left.json" if pass_name == "check_left" else "scandef"
        with open(f"{staging}/{DESIGN}.{suffix}", "w") as handle:
            handle.write("{}\n")
        return self.status


@pytest.fixture
def openroad(monkeypatch):
    fake = FakeOpenroad()
    module = types.ModuleType("kupang_scan.openroad")
    module.run_pass = fake.run_pass
    monkeypatch.setitem(sys.modules, "kupang_scan.openroad", module)
    monkeypatch.setattr(kupang_scan, "openroad", module, raising=False)
    return fake


@pytest.fixture
def inputs(scratch):
    files = {"odb": scratch / "placed.odb", "sdc_shift": scratch / "shift.sdc",
             "sdc_func": scratch / "func.sdc", "config": scratch / "scan.toml",
             "chains": scratch / "chains.json", "report": scratch / "reorder.report.json"}
    files["odb"].write_text("")
    for key in ("sdc_shift", "sdc_func"):
        files[key].write_text("create_clock -name clk -period 10 [get_ports clk]\n")
    files["config"].write_text(config_text(2))
    files["chains"].write_text(json.dumps({"format": "kupang-chains 1", "design": DESIGN,
                                           "chains": [{"name": "chain0", "cells": []}]}))
    files["report"].write_text(json.dumps({"design": DESIGN, "open_hold": []}))
    return files


def run(capsys, *words):
    try:
        status = cli.main([str(word) for word in words])
    except SystemExit as stop:
        status = stop.code
    captured = capsys.readouterr()
    print(f"kupang-scan {words[0]}: status {status}", flush=True)
    if captured.err:
        print(captured.err, end="", flush=True)
    return status, captured.out + captured.err


def stitch_words(inputs, out, *extra):
    return ["stitch", *design_options(), "--odb", inputs["odb"], "--sdc-shift",
            inputs["sdc_shift"], "--config", inputs["config"], "--out", out, *extra]


def reorder_words(inputs, out, *extra):
    return ["reorder", *design_options(), "--odb", inputs["odb"], "--sdc-shift",
            inputs["sdc_shift"], "--config", inputs["config"], "--chains", inputs["chains"],
            "--out", out, *extra]


# Functional SDC

def test_stitch_runs_without_a_functional_sdc(openroad, inputs, scratch, capsys):
    status, output = run(capsys, *stitch_words(inputs, scratch / "stitch"))
    assert status == 0, output
    assert [name for name, _ in openroad.calls] == ["stitch"]
    assert openroad.calls[0][1]["sdc_func"] is None
    assert (scratch / "stitch" / f"{DESIGN}.scandef").is_file()


def test_reorder_runs_without_a_functional_sdc(openroad, inputs, scratch, capsys):
    status, output = run(capsys, *reorder_words(inputs, scratch / "reorder"))
    assert status == 0, output
    assert [name for name, _ in openroad.calls] == ["reorder"]


def test_check_left_runs_without_a_functional_sdc(openroad, inputs, scratch, capsys):
    status, output = run(capsys, *reorder_words(inputs, scratch / "check", "--check-left",
                                                 "--report", inputs["report"]))
    assert status == 0, output
    assert [name for name, _ in openroad.calls] == ["check_left"]
    assert (scratch / "check" / f"{DESIGN}.check_left.json").is_file()


def test_a_functional_sdc_that_is_missing_is_still_refused(openroad, inputs, scratch, capsys):
    out = scratch / "stitch"
    status, output = run(capsys, *stitch_words(inputs, out, "--sdc-func",
                                               scratch / "absent.sdc"))
    assert status == 2 and "functional SDC" in output, output
    assert not openroad.calls and not out.exists()


# Required inputs

@pytest.mark.parametrize("command, required, optional", [
    ("stitch", ["--lef", "--lib-fast", "--lib-slow", "--sdc-shift", "--config", "--out"],
     ["--sdc-func", "--odb", "--previous", "--spef-fast"]),
    ("reorder", ["--lef", "--lib-fast", "--lib-slow", "--sdc-shift", "--config", "--out",
                 "--chains"], ["--sdc-func", "--odb", "--sdc-flow", "--report"]),
    ("replay", ["--lib-fast", "--lib-slow", "--out", "--changes"],
     ["--lef", "--sdc-shift", "--sdc-func", "--config"]),
])
def test_help_shows_which_inputs_are_required(capsys, command, required, optional):
    with pytest.raises(SystemExit) as stop:
        cli.main([command, "--help"])
    assert stop.value.code == 0
    usage = capsys.readouterr().out.split("\n\n")[0]
    print(usage, flush=True)
    for option in required:
        assert f" {option} " in usage + " " and f"[{option} " not in usage, option
    for option in optional:
        assert f"[{option} " in usage, option


def test_missing_inputs_are_named_together(openroad, inputs, scratch, capsys):
    out = scratch / "stitch"
    status, output = run(capsys, "stitch", "--odb", inputs["odb"], "--out", out)
    assert status == 2, output
    for option in ("--lef", "--lib-fast", "--lib-slow", "--sdc-shift", "--config"):
        assert option in output, option
    assert not openroad.calls and not out.exists()


def test_replay_without_liberty_stops_before_openroad(openroad, inputs, scratch, capsys):
    changes = scratch / "changes.tcl"
    changes.write_text("# kupang-scan change list 1\n")
    out = scratch / "replay"
    status, output = run(capsys, "replay", "--odb", inputs["odb"], "--changes", changes,
                         "--out", out)
    assert status == 2, output
    assert "--lib-fast" in output and "--lib-slow" in output, output
    assert not openroad.calls and not out.exists()


# Options that need another

def test_flow_hold_repair_without_a_flow_sdc_says_what_is_missing(openroad, inputs, scratch,
                                                                  capsys):
    out = scratch / "reorder"
    status, output = run(capsys, *reorder_words(inputs, out, "--flow-hold-repair"))
    assert status == 2, output
    assert "--flow-hold-repair needs the flow's SDC (--sdc-flow)" in output, output
    assert not openroad.calls and not out.exists()


def test_check_left_without_a_report_says_what_is_missing(openroad, inputs, scratch, capsys):
    out = scratch / "check"
    status, output = run(capsys, *reorder_words(inputs, out, "--check-left"))
    assert status == 2, output
    assert "--check-left needs the report of the reorder pass (--report)" in output, output
    assert not openroad.calls and not out.exists()


# Output folder

def test_stitch_makes_the_folders_above_out(openroad, inputs, scratch, capsys):
    out = scratch / "new" / "deeper" / "stitch"
    status, output = run(capsys, *stitch_words(inputs, out, "--sdc-func",
                                               inputs["sdc_func"]))
    assert status == 0, output
    assert (out / f"{DESIGN}.scandef").is_file()
    assert not (scratch / "new" / "deeper" / "stitch.staging").exists()


def test_library_makes_the_folder_of_out(scratch, capsys):
    out = scratch / "new" / "library.json"
    status, output = run(capsys, "library", "--lib", corner_libs("FF")[-1], "--out", out)
    assert status == 0, output
    assert json.loads(out.read_text())["format"] == "kupang-library 1"


def test_out_under_a_file_is_refused(openroad, inputs, scratch, capsys):
    blocker = scratch / "blocker"
    blocker.write_text("")
    status, output = run(capsys, *stitch_words(inputs, blocker / "stitch", "--sdc-func",
                                               inputs["sdc_func"]))
    assert status == 2 and "which is not a folder" in output, output
    assert not openroad.calls and blocker.is_file()


def test_input_error_makes_no_folder_above_out(openroad, inputs, scratch, capsys):
    inputs["config"].write_text("chains = = 2\n")
    out = scratch / "new" / "stitch"
    status, output = run(capsys, *stitch_words(inputs, out, "--sdc-func",
                                               inputs["sdc_func"]))
    assert status == 2, output
    assert not openroad.calls and not (scratch / "new").exists()


# Liberty lists

def test_library_takes_liberty_after_one_option_or_one_each(scratch, capsys):
    files = [corner_libs("FF")[-1], LIB_DIR / "asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz"]
    status, output = run(capsys, "library", "--lib", *files, "--out", scratch / "one.json")
    assert status == 0, output
    status, output = run(capsys, "library", "--lib", files[0], "--lib", files[1],
                         "--out", scratch / "each.json")
    assert status == 0, output
    assert (scratch / "one.json").read_text() == (scratch / "each.json").read_text()


@pytest.mark.parametrize("command, words", [
    ("verify", ["--netlist", "top.v", "--chains", "c.json", "--scandef", "s.def",
                "--config", "scan.toml"]),
    ("scan-wire", ["--odb", "top.odb", "--config", "scan.toml", "--out", "wire.json"]),
    ("lockup-bench", ["--netlist", "top.v", "--chains", "c.json", "--out", "bench"]),
])
def test_every_check_takes_liberty_in_both_forms(capsys, command, words):
    files = ["a.lib", "b.lib.gz", "c.lib"]
    parser = cli.build_parser(command)
    try:
        one = parser.parse_args([command, "--lib", *files, *words])
        each = parser.parse_args([command, *words, *[item for name in files
                                                     for item in ("--lib", name)]])
        mixed = parser.parse_args([command, "--lib", *files[:2], *words, "--lib", files[2]])
    except SystemExit as stop:
        pytest.fail(f"{command} refused a Liberty list: {capsys.readouterr().err.strip()} "
                    f"(status {stop.code})")
    print(f"{command}: --lib gives {one.lib}, {each.lib} and {mixed.lib}", flush=True)
    assert one.lib == each.lib == mixed.lib == files


def test_verify_reads_liberty_after_one_option(scratch, capsys):
    paths = reference().write(scratch / "in")
    words = ["verify", "--netlist", paths["netlist"], "--scandef", paths["scandef"],
             "--chains", paths["chains"], "--config", paths["config"]]
    status, output = run(capsys, *words, "--lib", *corner_libs("FF"), "--out", scratch / "one")
    assert status == 0, output
    status, output = run(capsys, *words, *[item for path in corner_libs("FF")
                                           for item in ("--lib", path)],
                         "--out", scratch / "each")
    assert status == 0, output
    one, each = (json.loads((scratch / name / "unit_top.verify.json").read_text())
                 for name in ("one", "each"))
    assert one["checks"] == each["checks"] and one["faults"] == each["faults"] == []


# Reorder report

def reorder_report_files(folder, left_off):
    report = folder / f"{DESIGN}.report.json"
    report.write_text(json.dumps({"format": "kupang-report 1", "design": DESIGN,
                                  "pass": "reorder", "left_off": left_off, "lockups": [],
                                  "open_hold": [], "figures": {"hops": 4}}))
    timing = folder / "retime.json"
    timing.write_text(json.dumps({"parasitics": "parasitics from SPEF", "hops": []}))
    writers.add_retimed(str(report), str(timing), 0.010)
    text = (folder / f"{DESIGN}.report.txt").read_text()
    print(text, flush=True)
    return json.loads(report.read_text()), text


def test_reorder_text_report_says_none_for_registers_left_off(scratch):
    data, text = reorder_report_files(scratch, [])
    assert "Registers left off (0)" not in text
    lines = [line for line in text.splitlines() if line.startswith("Registers left off")]
    assert len(lines) == 1 and "none" in lines[0], lines
    assert data["left_off"] == []


def test_reorder_text_report_lists_registers_left_off(scratch):
    left_off = [{"inst": "u_core.sync_reg[0]", "master": "DFFASRHQNx1_ASAP7_75t_R",
                 "reason": "no_scan_twin", "detail": "asynchronous pins RESETN, SETN"}]
    data, text = reorder_report_files(scratch, left_off)
    assert "Registers left off (1)" in text and "u_core.sync_reg[0]" in text
    assert data["left_off"] == left_off


# Shift timing without a clock tree

def with_clock_buffers(design):
    """Feed every clock pin through one buffer a clock, as a tree would."""
    for clock in ("clk_core", "clk_tx"):
        for entry in design.instances.values():
            if entry["pins"].get("CLK") == clock:
                entry["pins"]["CLK"] = f"n_{clock}_leaf"
        design.add(f"clkbuf_{clock}", "BUFx4", A=clock, Y=f"n_{clock}_leaf")
    return design


def fake_timer(first_hold_ns):
    """Stands in for the timer: every hop meets hold but the first, and D pins are untimed."""

    def run_timer(inputs, hops, data, verifier, scratch):
        print(f"fake timer: {len(hops)} hops, {len(data)} D pins", flush=True)
        pins = {}
        for index, hop in enumerate(hops):
            pins[hop.key] = {"hold": first_hold_ns if index == 0 else 0.050, "setup": 4.0,
                             "role": "scan" if hop.pin else "port", "clocks": "-"}
        pins.update({(inst, pin): {"hold": None, "setup": None, "role": "data", "clocks": "-"}
                     for inst, pin in data})
        endpoints = [{"place": "inst", "name": hops[0].inst, "pin": hops[0].pin,
                      "role": "hold", "slack_ns": first_hold_ns}]
        return {"parasitics": "parasitics estimated from placement", "pins": pins,
                "missing": [], "endpoints": endpoints}

    return run_timer


def verify_timing_run(scratch, capsys, monkeypatch, design):
    paths = design.write(scratch / "in")
    odb = scratch / "in" / "unit_top.odb"
    odb.write_text("")
    monkeypatch.setattr(verify, "netlist_from_odb",
                        lambda path, folder: (paths["netlist"], {}))
    monkeypatch.setattr(verify_timing, "run_timer", fake_timer(-0.020))
    status, output = run(capsys, "verify", "--timing", *design_options(), "--odb", odb,
                         "--scandef", paths["scandef"], "--chains", paths["chains"],
                         "--config", paths["config"], "--sdc-shift", paths["sdc_shift"],
                         "--out", scratch / "out")
    print(output, flush=True)
    report = json.loads((scratch / "out" / "unit_top.verify.json").read_text())
    text = (scratch / "out" / "unit_top.verify.txt").read_text().splitlines()
    start = next(index for index, line in enumerate(text) if line.startswith("checks: ")) + 1
    return status, report, text[start:]


def test_timing_without_a_clock_tree_says_so_first(scratch, capsys, monkeypatch):
    status, report, section = verify_timing_run(scratch, capsys, monkeypatch, reference())
    tree = report["shift_timing"]["clock_tree"]
    assert tree["found"] is False and tree["buffers"] == 0, tree
    assert section[0] == tree["note"] and "no clock tree" in section[0], section[:2]
    assert section[1].startswith("shift timing (")

    # The verdict stays as it was
    assert status == 1
    assert [fault["kind"] for fault in report["faults"]] == ["shift_hold"]


def test_timing_after_a_clock_tree_adds_no_line(scratch, capsys, monkeypatch):
    design = with_clock_buffers(reference())
    status, report, section = verify_timing_run(scratch, capsys, monkeypatch, design)
    tree = report["shift_timing"]["clock_tree"]
    assert tree["found"] is True and tree["buffers"] == 2, tree
    assert tree["note"] is None
    assert section[0].startswith("shift timing ("), section[:2]
    assert status == 1
    assert [fault["kind"] for fault in report["faults"]] == ["shift_hold"]


# Clock wire RC

FLOW_WIRE_RC = REPO / "flow" / "wire_rc.tcl"


def test_reorder_hands_its_wire_rc_to_the_pass(openroad, inputs, scratch, capsys):
    wire_rc = scratch / "wire_rc.tcl"
    wire_rc.write_text(FLOW_WIRE_RC.read_text())
    status, output = run(capsys, *reorder_words(inputs, scratch / "reorder", "--wire-rc",
                                                 wire_rc))
    assert status == 0, output
    status, output = run(capsys, *reorder_words(inputs, scratch / "check", "--wire-rc",
                                                 wire_rc, "--check-left", "--report",
                                                 inputs["report"]))
    assert status == 0, output
    assert [name for name, _ in openroad.calls] == ["reorder", "check_left"]
    for name, arguments in openroad.calls:
        assert arguments["wire_rc"] == str(wire_rc), (name, arguments["wire_rc"])

    # The Tcl layer reads the file from its arguments
    staging = scratch / "staging"
    written = pass_runner.write_arguments("reorder", openroad.calls[0][1], staging)
    lines = [line for line in written.read_text().splitlines() if "ks::arg(wire_rc)" in line]
    # The planted-fault copies reach the scratch folder through a link, which
    # the arguments file resolves
    assert lines == [f"set ks::arg(wire_rc) {pass_runner.tcl_word(wire_rc.resolve())}"], lines


def test_reorder_without_wire_rc_takes_the_platforms(openroad, inputs, scratch, capsys):
    status, output = run(capsys, *reorder_words(inputs, scratch / "reorder"))
    assert status == 0, output
    assert openroad.calls[0][1]["wire_rc"].endswith("platforms/asap7/setRC.tcl")


@pytest.mark.parametrize("case, message", [
    ("missing", "wire RC file (--wire-rc) {path} does not exist"),
    ("with_spef", "--wire-rc is given with --spef-fast and --spef-slow"),
], ids=["missing", "with_spef"])
def test_wire_rc_that_cannot_serve_is_refused(openroad, inputs, scratch, capsys, case,
                                              message):
    wire_rc = scratch / "wire_rc.tcl"
    extra = ["--wire-rc", wire_rc]
    if case == "with_spef":
        wire_rc.write_text(FLOW_WIRE_RC.read_text())
        spef = scratch / "design.spef"
        spef.write_text("")
        extra += ["--spef-fast", spef, "--spef-slow", spef]
    out = scratch / "reorder"
    status, output = run(capsys, *reorder_words(inputs, out, *extra))
    assert status == 2 and message.format(path=wire_rc) in output, output
    assert not openroad.calls and not out.exists()


def buffer_and_scan_kit():
    """The kit's LEFs and the two Liberty files a corner that hold BUFx2 and SDFHx1."""
    options = design_options(lib_fast=False, lib_slow=False)
    for option, corner in (("--lib-fast", "FF"), ("--lib-slow", "SS")):
        options += [option, corner_libs(corner)[0], option, corner_libs(corner)[-1]]
    return options


def test_check_left_times_on_the_flow_wire_rc(scratch, capsys, monkeypatch):
    monkeypatch.setenv("FLOW_HOME", str(FLOW_HOME))
    design = placed_design()
    odb = design.write_odb(scratch / "db")

    # Mark the tree's nets as clock nets, as the tree builder does, because the
    # estimate gives the clock wire RC to those nets alone.
    clocked = scratch / "db" / "clocked.odb"
    script = scratch / "db" / "clock_nets.tcl"
    script.write_text(f"read_db {{{odb}}}\n"
                      "foreach name {clk_core clk_trunk} {\n"
                      "  [[ord::get_db_block] findNet $name] setSigType CLOCK\n}\n"
                      f"write_db {{{clocked}}}\n")
    openroad_script(script, script.with_suffix(".log"))

    files = {"chains": scratch / "chains.json", "report": scratch / "reorder.report.json",
             "config": scratch / "scan.toml", "sdc": scratch / "shift.sdc"}
    files["chains"].write_text(json.dumps(left_chain_file(design)))
    files["report"].write_text(json.dumps(reorder_report(design)))
    files["config"].write_text(config_text(1, margins={"hold_ns": LEFT_MARGIN}))
    files["sdc"].write_text(LEFT_SDC)
    checks = {}
    for name, extra in (("platform", []), ("flow", ["--wire-rc", FLOW_WIRE_RC])):
        out = scratch / name
        status, output = run(capsys, "reorder", *buffer_and_scan_kit(), "--check-left",
                             "--odb", clocked, "--report", files["report"],
                             "--chains", files["chains"], "--sdc-shift", files["sdc"],
                             "--config", files["config"], "--out", out, *extra)
        assert status == 0, output
        checks[name] = json.loads((out / f"{design.name}.check_left.json").read_text())
    after = {name: check["hops"][0]["after_ns"] for name, check in checks.items()}

    # The margin lies between the two, so each run shows which file it read
    assert after["platform"] < LEFT_MARGIN < after["flow"], after
    assert str(FLOW_WIRE_RC) in checks["flow"]["parasitics"], checks["flow"]["parasitics"]
    assert "setRC.tcl" in checks["platform"]["parasitics"], checks["platform"]["parasitics"]

    # A file that fails in OpenROAD, or leaves the signal wires at zero, stops the check
    for name, line, message in (
            ("broken", "set_wire_rc -clock -layer M99", "cannot read wire RC '{path}'"),
            ("clock_only", "set_wire_rc -clock -layer M5",
             "wire RC '{path}' leaves the signal wires of the fast corner without")):
        wire_rc = scratch / f"{name}_wire_rc.tcl"
        wire_rc.write_text(line + "\n")
        out = scratch / name
        status, output = run(capsys, "reorder", *buffer_and_scan_kit(), "--check-left",
                             "--odb", clocked, "--report", files["report"],
                             "--chains", files["chains"], "--sdc-shift", files["sdc"],
                             "--config", files["config"], "--out", out, "--wire-rc", wire_rc)
        assert status == 2 and message.format(path=wire_rc.resolve()) in output, output
        assert not out.exists()
    print(f"left hop: {after['platform'] * 1000:.1f} ps with the platform's wire RC, "
          f"{after['flow'] * 1000:.1f} ps with the flow's, and two bad files refused",
          flush=True)


# Specification

def test_command_table_names_every_required_input_of_replay(capsys):
    with pytest.raises(SystemExit):
        cli.main(["replay", "--help"])
    usage = capsys.readouterr().out.split("\n\n")[0]
    required = [option for option in re.findall(r"(?<![\[\w])(--[a-z-]+)", usage)
                if f"[{option}" not in usage]
    print(f"replay requires {required}", flush=True)
    assert "--lib-fast" in required and "--lib-slow" in required

    # Take the rows of the command table that belong to replay
    specification = (REPO / "doc" / "specification.rst").read_text()
    table = specification.split("Command            Does", 1)[1].split("\n\n", 1)[0]
    rows, current = {}, None
    for line in table.splitlines()[2:-1]:
        if line[:2] == "``":
            current = line.split("``")[1]
        rows[current] = rows.get(current, "") + " " + line[19:]
    print(f"replay row: {rows['replay'].strip()}", flush=True)
    for option in required:
        assert f"{option} " in rows["replay"] or f"{option}``" in rows["replay"], option
