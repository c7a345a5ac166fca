# Command-line options

import json
import sys
import types

import pytest

import kupang_scan
from kupang_scan import cli

from .blocks import config_text
from .kit import LIB_DIR, corner_libs, design_options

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
