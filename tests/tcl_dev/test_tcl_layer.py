"""Tcl layer on the small development design"""

import hashlib
import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
sys.path.insert(0, str(HERE.parent.parent))

import devdesign  # noqa: E402
from compare_db import differences  # noqa: E402
from kupang_scan.library import build_library, write_library  # noqa: E402
from kupang_scan.openroad import run_pass  # noqa: E402

BUILD = devdesign.BUILD / "tests"


@pytest.fixture(scope="module")
def tiny():
    folder = devdesign.tiny()
    BUILD.mkdir(parents=True, exist_ok=True)
    library = BUILD / "library.json"
    if not library.exists():
        write_library(build_library(devdesign.lib_files("FF")), library)
    wrapper = BUILD / "fake_python"
    wrapper.write_text(f'#!/bin/sh\nexec "{sys.executable}" "{HERE / "fake_planner.py"}" "$@"\n')
    wrapper.chmod(0o755)
    return {"odb": folder / "tiny.odb", "library": library, "python": wrapper}


def stage(name):
    folder = BUILD / name
    if folder.exists():
        shutil.rmtree(folder)
    return folder


def arguments(tiny, **overrides):
    values = dict(lef=devdesign.lef_files(), lib_fast=devdesign.lib_files("FF"),
                  lib_slow=devdesign.lib_files("SS"), odb=tiny["odb"],
                  sdc_shift=HERE / "tiny_shift.sdc", config=HERE / "tiny.toml",
                  library=tiny["library"], python=tiny["python"])
    values.update(overrides)
    return values


def run(pass_name, args, folder, changes=None, planner_status=0):
    os.environ["KS_FAKE_DESIGN"] = "tiny"
    os.environ["KS_FAKE_CHANGES"] = str(changes or HERE / "tiny.changes.tcl")
    os.environ["KS_FAKE_STATUS"] = str(planner_status)
    print(f"run {pass_name} in {folder}", flush=True)
    status = run_pass(pass_name, args, folder, threads=3)
    print(f"status {status}", flush=True)
    return status


def digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


def query(odb, script):
    environment = dict(os.environ, KS_QUERY_ODB=str(odb), KS_QUERY=script)
    completed = subprocess.run(["openroad", "-exit", "-no_splash", "-no_init",
                                str(HERE / "query.tcl")], env=environment,
                               capture_output=True, text=True)
    assert completed.returncode == 0, completed.stdout[-3000:]
    return completed.stdout


def test_snapshot_reports_shift_clocks(tiny, capsys):
    folder = stage("snapshot")
    assert run("snapshot", arguments(tiny), folder) == 0
    snapshot = json.loads((folder / "snapshot.json").read_text())
    assert snapshot["format"] == "kupang-snapshot 1"
    instances = {inst["name"]: inst for inst in snapshot["instances"]}

    # Check edges, inversions and clock gates
    expected = {"u_core.a_reg[0]": ("clk_a", "rise"), "u_rx.f_reg[0]": ("clk_b", "fall"),
                "u_rx.i_reg": ("clk_b", "fall"), "u_rx.p_reg": ("clk_b", "rise"),
                "u_core.lat": ("clk_a", "rise"), "u_core.gate_g": ("clk_a", "rise"),
                "u_core.g_reg[1]": ("clk_a", "rise")}
    for name, (clock, edge) in expected.items():
        record = instances[name]["clock"]
        assert (record["name"], record["edge"], record["count"], record["from_port"]) == \
            (clock, edge, 1, True), name
    assert instances["u_core.g_reg[0]"]["gate"] == "u_core.gate_g"
    assert instances["u_core.a_reg[0]"]["gate"] is None
    assert instances["u_core.a_reg[3]"]["pins"]["SE"] == "tie_lo"

    # Check nets, ports, macros and rows
    assert snapshot["nets"]["tie_lo"]["constant"] == 0
    assert snapshot["nets"]["tie_hi"]["constant"] == 1
    assert ["PORT", "scan_out[0]"] in snapshot["nets"]["tie_lo"]["loads"]
    assert snapshot["nets"]["clk_b_n"]["driver"] == ["u_rx.clk_inv", "Y"]
    ports = {port["name"]: port for port in snapshot["ports"]}
    assert ports["scan_in[0]"]["direction"] == "input"
    assert ports["scan_in[0]"]["location"] is not None
    assert snapshot["macros"][0]["halo"] == [2000, 2000, 2000, 2000]
    assert snapshot["masters"]["SDFHx1_ASAP7_75t_R"] == {"width": 1350, "height": 270}
    assert all(row["free"] for row in snapshot["rows"])
    width = sum(b - a for row in snapshot["rows"] for a, b in row["free"])
    used = sum(row["sites"] * 54 for row in snapshot["rows"]) - width
    print(f"rows {len(snapshot['rows'])}, occupied {used / 1000:.1f} um of row", flush=True)
    assert used > 0


def test_stitch_applies_and_records_moves(tiny, capsys):
    folder = stage("stitch")
    before = digest(tiny["odb"])
    assert run("stitch", arguments(tiny), folder) == 0
    assert digest(tiny["odb"]) == before
    for name in ("tiny.odb", "tiny.v", "tiny.changes.tcl", "snapshot.json"):
        assert (folder / name).exists(), name
    lines = (folder / "tiny.changes.tcl").read_text().splitlines()
    assert lines[-1].startswith("ks::end ")
    edits = [line for line in lines if line.startswith("ks::") and
             line.split()[0] not in ("ks::begin", "ks::legalized", "ks::end")]
    assert int(lines[-1].split()[1]) == len(edits)

    # Check the gated registers after the gate's SE is on scan enable
    check = stage("stitch-snapshot")
    assert run("snapshot", arguments(tiny, odb=folder / "tiny.odb"), check) == 0
    snapshot = json.loads((check / "snapshot.json").read_text())
    instances = {inst["name"]: inst for inst in snapshot["instances"]}
    assert instances["u_core.gate_g"]["pins"]["SE"] == "scan_en"
    for name in ("u_core.g_reg[0]", "u_core.g_reg[1]"):
        assert instances[name]["master"] == "SDFHx1_ASAP7_75t_R"
        assert instances[name]["clock"]["name"] == "clk_a", name
        assert instances[name]["gate"] == "u_core.gate_g"
    assert instances["ks_lockup_0_0"]["clock"]["name"] == "clk_b"


def test_replay_gives_the_same_database(tiny, capsys):
    folder = BUILD / "stitch"
    if not (folder / "tiny.odb").exists():
        assert run("stitch", arguments(tiny), stage("stitch")) == 0
    replay = stage("replay")
    assert run("replay", dict(arguments(tiny), changes=folder / "tiny.changes.tcl"), replay) == 0
    found, count = differences(folder / "tiny.odb", replay / "tiny.odb")
    print(f"compared {count} lines, {len(found)} differ", flush=True)
    assert found == []


def test_comparison_sees_a_different_database(tiny, capsys):
    folder = BUILD / "stitch"
    if not (folder / "tiny.odb").exists():
        assert run("stitch", arguments(tiny), stage("stitch")) == 0
    found, count = differences(folder / "tiny.odb", tiny["odb"])
    print(f"compared {count} lines, {len(found)} differ", flush=True)
    assert any("SDFLx1_ASAP7_75t_R" in line for line in found)
    assert any(line.startswith("+ net n_f1") for line in found)


def test_planner_status_is_passed_on(tiny, capsys):
    for status in (2, 3):
        folder = stage(f"planner-{status}")
        assert run("stitch", arguments(tiny), folder, planner_status=status) == status
        assert not (folder / "tiny.odb").exists()


def write_changes(path, lines):
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("# kupang-scan change list 1\nks::begin tiny stitch\n" +
                    "\n".join(lines) + "\nks::legalized\n")
    return path


def test_failed_precondition_changes_nothing(tiny, capsys):
    changes = write_changes(BUILD / "bad.changes.tcl", [
        "ks::swap {u_rx.f_reg[0]} DFFLQNx1_ASAP7_75t_R SDFLx1_ASAP7_75t_R",
        "ks::add_net ks_0_0",
        "ks::connect {u_rx.f_reg[0]} SI ks_0_0",
        "ks::connect {u_rx.f_reg[0]} SI ks_0_0"])
    folder = stage("bad")
    before = digest(tiny["odb"])
    assert run("stitch", arguments(tiny), folder, changes=changes) == 3
    output = capsys.readouterr().out
    assert "line 6" in output and "already on ks_0_0" in output
    assert not (folder / "tiny.odb").exists()
    assert digest(tiny["odb"]) == before

    # The same list replayed is an input error
    folder = stage("bad-replay")
    replayed = BUILD / "bad-replay.changes.tcl"
    replayed.write_text(changes.read_text() + "ks::end 4\n")
    assert run("replay", dict(arguments(tiny), changes=replayed), folder) == 2
    assert not (folder / "tiny.odb").exists()


def test_preconditions_see_earlier_lines(tiny, capsys):
    cases = {
        "ks::connect ks_lockup_0_0 D n_p0": "no instance ks_lockup_0_0",
        "ks::swap {u_core.a_reg[0]} DFFHQNx2_ASAP7_75t_R SDFHx1_ASAP7_75t_R": "has master DFFHQNx1",
        "ks::remove_net n_a0": "still has pin",
        "ks::remove_inst u_core.x0 XOR2xp5_ASAP7_75t_R": "still connected",
        "ks::connect_port {scan_out[0]} n_a1": "already on tie_lo",
        "ks::disconnect u_core.gate_g SE scan_en": "not scan_en",
        "ks::add_net n_a0": "exists",
        "ks::begin tiny stitch": "out of order",
        "ks::place u_core.x0 0 0 R0": "out of order",
    }
    for index, (line, message) in enumerate(cases.items()):
        changes = write_changes(BUILD / f"pre{index}.changes.tcl", [line])
        folder = stage(f"pre{index}")
        assert run("stitch", arguments(tiny), folder, changes=changes) == 3, line
        assert message in capsys.readouterr().out, line


def test_full_rows_stop_before_any_edit(tiny, capsys):
    lines = []
    for index in range(3000):
        lines.append(f"ks::add_inst ks_lockup_0_{index} DFFASRHQNx1_ASAP7_75t_R 20000 45000 R0")
    changes = write_changes(BUILD / "full.changes.tcl", lines)
    folder = stage("full")
    assert run("stitch", arguments(tiny), folder, changes=changes) == 3
    output = capsys.readouterr().out
    assert "row capacity" in output
    assert "change list applied" not in output
    assert not (folder / "tiny.odb").exists()


def test_gated_register_without_clock_is_an_input_error(tiny, capsys):
    sdc = BUILD / "gate_off.sdc"
    sdc.write_text((HERE / "tiny_shift.sdc").read_text() + "set_case_analysis 0 [get_ports en]\n")
    folder = stage("gate-off")
    assert run("stitch", arguments(tiny, sdc_shift=sdc), folder) == 2
    output = capsys.readouterr().out
    assert "behind a clock gate show no shift clock" in output
    assert "u_core.g_reg[0]" in output
    assert not (folder / "snapshot.json").exists()


def test_scan_enable_held_at_the_port_is_released(tiny, capsys):
    folder = BUILD / "stitch"
    if not (folder / "tiny.odb").exists():
        assert run("stitch", arguments(tiny), stage("stitch")) == 0
    sdc = BUILD / "port_case.sdc"
    sdc.write_text((HERE / "tiny_shift.sdc").read_text() + "set_case_analysis 1 [get_ports scan_en]\n")
    check = stage("port-case")
    assert run("snapshot", arguments(tiny, odb=folder / "tiny.odb", sdc_shift=sdc), check) == 0
    assert f"case analysis on scan_en is released" in capsys.readouterr().out
    snapshot = json.loads((check / "snapshot.json").read_text())
    instances = {inst["name"]: inst for inst in snapshot["instances"]}
    assert instances["u_core.g_reg[0]"]["clock"]["name"] == "clk_a"


def test_swap_keeps_flags_and_membership(tiny, capsys):
    # Prepare a copy with a fence group and a dont-touch register
    prepared = BUILD / "fenced.odb"
    query(tiny["odb"], f"""
        set region [odb::dbRegion_create $block fence]
        odb::dbBox_create $region 20000 25000 40000 40000
        set group [odb::dbGroup_create $region fence_group]
        set inst [$block findInst {{u_core.a_reg\\[0\\]}}]
        $group addInst $inst
        $inst setDoNotTouch 1
        [$block findNet n_a0] setDoNotTouch 1
        write_db {prepared}
    """)
    changes = BUILD / "fenced.changes.tcl"
    changes.write_text("# kupang-scan change list 1\nks::begin tiny stitch\n"
                       "ks::swap {u_core.a_reg[0]} DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R\n"
                       "ks::legalized\nks::end 1\n")
    folder = stage("fenced")
    assert run("replay", dict(arguments(tiny, odb=prepared), changes=changes), folder) == 0
    result = query(folder / "tiny.odb", """
        set inst [$block findInst {u_core.a_reg\\[0\\]}]
        puts "master [[$inst getMaster] getName]"
        puts "status [$inst getPlacementStatus]"
        puts "location [$inst getLocation] [$inst getOrient]"
        puts "dont_touch [$inst isDoNotTouch]"
        puts "group [[$inst getGroup] getName]"
        puts "net_dont_touch [[$block findNet n_a0] isDoNotTouch]"
        puts "qn [[[$inst findITerm QN] getNet] getName]"
    """)
    print(result, flush=True)
    assert "master SDFHx1_ASAP7_75t_R" in result
    assert "status PLACED" in result
    assert "location 27810 30510 R0" in result
    assert "dont_touch 1" in result
    assert "group fence_group" in result
    assert "net_dont_touch 1" in result
    assert "qn n_a0" in result


def test_missing_openroad_is_an_error(tiny, capsys, monkeypatch):
    monkeypatch.setenv("PATH", "/nonexistent")
    assert run("stitch", arguments(tiny), stage("no-openroad")) == 1
    assert "openroad is not on PATH" in capsys.readouterr().out


def test_missing_input_is_an_input_error(tiny, capsys):
    folder = stage("missing")
    assert run("stitch", arguments(tiny, sdc_shift=BUILD / "nothing.sdc"), folder) == 2
    assert "cannot read shift SDC" in capsys.readouterr().out


def run_session(tiny, name, changes):
    folder = stage(name)
    folder.mkdir(parents=True)
    values = dict(arguments(tiny), sdc_func=HERE / "tiny_func.sdc", out=folder,
                  kupang=HERE.parent.parent / "kupang_scan" / "tcl" / "kupang.tcl",
                  dump=HERE / "dump_db.tcl")
    lines = []
    for key, value in values.items():
        if isinstance(value, list):
            lines.append(f"set session({key}) [list {' '.join('{' + str(v) + '}' for v in value)}]")
        else:
            lines.append(f"set session({key}) {{{value}}}")
    setup = folder / "setup.tcl"
    setup.write_text("\n".join(lines) + "\n")
    environment = dict(os.environ, KS_SESSION_SETUP=str(setup), KS_FAKE_DESIGN="tiny",
                       KS_FAKE_CHANGES=str(changes), KS_FAKE_STATUS="0",
                       PYTHONPATH=str(HERE.parent.parent))
    print(f"session in {folder}", flush=True)
    completed = subprocess.run(["openroad", "-exit", "-no_splash", "-no_init", "-threads", "3",
                                str(HERE / "session.tcl")], env=environment,
                               capture_output=True, text=True)
    lines = [line for line in completed.stdout.splitlines() if "STA-1" not in line]
    print("\n".join(lines[-40:]), flush=True)
    assert completed.returncode == 0
    before = (folder / "before.txt").read_text().splitlines()
    after = (folder / "after.txt").read_text().splitlines()
    return completed.stdout, folder, before, after


def test_session_stitch_edits_the_open_design(tiny, capsys):
    output, folder, before, after = run_session(tiny, "session", HERE / "tiny.changes.tcl")
    assert "session stitch status 0" in output
    assert before != after
    assert any("SDFLx1_ASAP7_75t_R" in line for line in after)
    assert "clocks after: clk_a clk_b" in output
    lines = (folder / "tiny.changes.tcl").read_text().splitlines()
    assert lines[-1].startswith("ks::end ")

    # The session's result equals a replay of its change list
    replay = stage("session-replay")
    assert run("replay", dict(arguments(tiny), changes=folder / "tiny.changes.tcl"), replay) == 0
    found, count = differences(replay / "tiny.odb", tiny["odb"])
    assert found
    replayed = dump_lines(replay / "tiny.odb")
    assert sorted(replayed) == sorted(after)


def dump_lines(odb):
    out = BUILD / "dump.txt"
    environment = dict(os.environ, KS_DUMP_ODB=str(odb), KS_DUMP_OUT=str(out))
    subprocess.run(["openroad", "-exit", "-no_splash", "-no_init", str(HERE / "dump_db.tcl")],
                   env=environment, capture_output=True, check=True)
    return out.read_text().splitlines()


def test_session_error_undoes_every_edit(tiny, capsys):
    # A macro placed over the cells cannot be legalized, after every other edit is in
    changes = write_changes(BUILD / "session-bad.changes.tcl", [
        "ks::swap {u_rx.f_reg[0]} DFFLQNx1_ASAP7_75t_R SDFLx1_ASAP7_75t_R",
        "ks::add_net ks_0_0",
        "ks::connect {u_rx.f_reg[0]} SI ks_0_0",
        "ks::add_inst ks_delay_0_0 fakeram7_256x32 26000 28000 R0"])
    output, folder, before, after = run_session(tiny, "session-bad", changes)
    assert "session stitch status 1" in output
    assert "edits undone" in output
    assert before == after


def test_def_and_netlist_give_the_same_snapshot(tiny, capsys):
    folder = stage("def")
    folder.mkdir(parents=True)
    query(tiny["odb"], f"write_def {folder / 'tiny.def'}")
    args = arguments(tiny, odb="", verilog=tiny["odb"].parent / "tiny.v")
    args["def"] = folder / "tiny.def"
    assert run("snapshot", args, folder / "from-def") == 0
    reference = BUILD / "snapshot" / "snapshot.json"
    if not reference.exists():
        assert run("snapshot", arguments(tiny), stage("snapshot")) == 0

    def normal(path):
        snapshot = json.loads(path.read_text())
        for net in snapshot["nets"].values():
            net["loads"].sort()
        return snapshot

    assert normal(folder / "from-def" / "snapshot.json") == normal(reference)


def test_arrivals_after_the_clock_tree(tiny, capsys):
    folder = stage("arrival")
    assert run("snapshot", arguments(tiny, stage="clock_tree"), folder) == 0
    snapshot = json.loads((folder / "snapshot.json").read_text())
    assert snapshot["stage"] == "clock_tree"
    instances = {inst["name"]: inst for inst in snapshot["instances"]}
    gated = instances["u_core.g_reg[0]"]["arrival"]
    plain = instances["u_core.a_reg[0]"]["arrival"]
    print(f"gated {gated}, plain {plain}", flush=True)
    assert set(gated) == {"fast", "slow"}
    assert gated["slow"] > gated["fast"] > plain["fast"] >= 0


def kupang_scan(*words):
    command = [sys.executable, "-m", "kupang_scan", *map(str, words)]
    environment = dict(os.environ, PYTHONPATH=str(HERE.parent.parent), KUPANG_THREADS="3")
    print("run " + " ".join(command[3:5]), flush=True)
    completed = subprocess.run(command, env=environment, capture_output=True, text=True)
    print(completed.stdout[-3000:] + completed.stderr[-3000:], flush=True)
    return completed.returncode


def test_planner_stitch_replays_to_the_same_database(tiny, capsys):
    design = []
    for path in devdesign.lef_files():
        design += ["--lef", path]
    for path in devdesign.lib_files("FF"):
        design += ["--lib-fast", path]
    for path in devdesign.lib_files("SS"):
        design += ["--lib-slow", path]
    out = stage("cli-stitch")
    assert kupang_scan("stitch", *design, "--odb", tiny["odb"],
                       "--sdc-shift", HERE / "tiny_shift.sdc", "--sdc-func", HERE / "tiny_func.sdc",
                       "--config", HERE / "tiny.toml", "--out", out) == 0
    assert sorted(item.name for item in out.iterdir()) == [
        "snapshot.json", "tiny.chains.json", "tiny.changes.tcl", "tiny.odb", "tiny.report.json",
        "tiny.report.txt", "tiny.scandef", "tiny.v", "work"]
    assert sorted(item.name for item in (out / "work").iterdir()) == [
        "args.tcl", "config.json", "library.json", "openroad.log"]
    replay = stage("cli-replay")
    assert kupang_scan("replay", *design, "--odb", tiny["odb"], "--changes",
                       out / "tiny.changes.tcl", "--out", replay) == 0
    found, count = differences(out / "tiny.odb", replay / "tiny.odb")
    print(f"compared {count} lines, {len(found)} differ", flush=True)
    assert found == []

    # Check that the low tie went with its net and the high tie stayed
    snapshot = json.loads((out / "snapshot.json").read_text())
    assert snapshot["nets"]["tie_lo"]["driver_master"] == "TIELOx1_ASAP7_75t_R"
    changes = (out / "tiny.changes.tcl").read_text()
    assert "ks::remove_inst tie0 TIELOx1_ASAP7_75t_R" in changes
    result = query(out / "tiny.odb", """
        puts "tie0 [$block findInst tie0]"
        puts "tie1 [[[$block findInst tie1] getMaster] getName]"
        puts "tie_lo [$block findNet tie_lo]"
        foreach net [$block getNets] {
          set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
          if {$pins < 2 && [string match {*scan_out*} [$net getName]]} {
            puts "dangling [$net getName]"
          }
        }
    """)
    print(result, flush=True)
    assert "tie0 NULL" in result and "tie_lo NULL" in result
    assert "tie1 TIEHIx1_ASAP7_75t_R" in result
    assert "dangling" not in result
