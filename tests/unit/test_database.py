# Stitch, verify and replay on an OpenROAD database

import json
import shutil

import pytest

from .blocks import config_text
from .checks import file_digest
from conftest import SCRATCH, run_tool
from .database import dump_database, fill_rows, unstitched_design
from .kit import design_options
from .readers import CHANGE_LIST_TITLE, read_change_list

RESULTS = ["unit_top.odb", "unit_top.v", "unit_top.scandef", "unit_top.chains.json",
           "unit_top.changes.tcl", "unit_top.report.json", "unit_top.report.txt",
           "snapshot.json"]

SHIFT_SDC = """create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_tx -period 10000 [get_ports clk_tx]
set_case_analysis 1 [get_ports test_mode]
"""

FUNC_SDC = """create_clock -name clk_core -period 500 [get_ports clk_core]
create_clock -name clk_tx -period 600 [get_ports clk_tx]
set_clock_groups -asynchronous -group clk_core -group clk_tx
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
"""


def write_inputs(folder, design):
    if folder.exists():
        shutil.rmtree(folder)
    inputs = folder / "in"
    odb = design.write_odb(inputs)
    files = {"odb": odb, "sdc_shift": inputs / "shift.sdc", "sdc_func": inputs / "func.sdc",
             "config": inputs / "scan.toml"}
    files["sdc_shift"].write_text(SHIFT_SDC)
    files["sdc_func"].write_text(FUNC_SDC)
    files["config"].write_text(config_text(2))
    return files


def common(files):
    return [*design_options(), "--sdc-shift", files["sdc_shift"], "--sdc-func",
            files["sdc_func"], "--config", files["config"]]


def stitch(files, out):
    return run_tool("stitch", *common(files), "--odb", files["odb"], "--out", out)


def results(out):
    if not out.exists():
        return []
    return sorted(str(item.relative_to(out)) for item in out.rglob("*") if item.is_file())


@pytest.fixture(scope="module")
def stitched():
    folder = SCRATCH / "test_database" / "stitched"
    files = write_inputs(folder, unstitched_design())
    digest = file_digest(files["odb"])
    out = folder / "out"
    run = stitch(files, out)
    return {"folder": folder, "files": files, "out": out, "run": run, "digest": digest}


@pytest.fixture(scope="module")
def stitched_ring():
    folder = SCRATCH / "test_database" / "stitched_ring"
    files = write_inputs(folder, unstitched_design(ring=True))
    out = folder / "out"
    return {"folder": folder, "files": files, "out": out, "run": stitch(files, out)}


def succeeded(stitched):
    assert stitched["run"].returncode == 0, stitched["run"].describe()
    return stitched


def test_stitch_writes_every_result(stitched):
    succeeded(stitched)
    written = results(stitched["out"])
    print(f"written: {written}")
    assert set(RESULTS) <= set(written)
    assert file_digest(stitched["files"]["odb"]) == stitched["digest"], "input database changed"


def test_change_list_records_legalization(stitched):
    succeeded(stitched)
    title, edits = read_change_list(stitched["out"] / "unit_top.changes.tcl")
    assert title == CHANGE_LIST_TITLE
    assert edits[0] == ("begin", "unit_top", "stitch")
    legalized = edits.index(("legalized",))
    assert edits[-1][0] == "end"
    tail = edits[legalized + 1:-1]
    print(f"{legalized} logical edits, {len(tail)} placements")
    assert all(edit[0] == "place" for edit in tail)
    assert all(edit[0] not in ("place", "end", "legalized") for edit in edits[1:legalized])
    count = int(edits[-1][1])
    assert count in (len(edits) - 1, len(edits) - 2, legalized - 1 + len(tail)), \
        f"ks::end {count} after {len(edits) - 1} lines"


def test_gated_registers_are_stitched_in_the_database(stitched, scratch):
    succeeded(stitched)
    chains = json.loads((stitched["out"] / "unit_top.chains.json").read_text())
    on_chains = {entry["inst"] for chain in chains["chains"] for entry in chain["cells"]}
    assert {"g_0", "g_1"} <= on_chains
    dump = dump_database(stitched["out"] / "unit_top.odb", scratch)
    scan_enable = [line for line in dump if line.startswith("NET scan_en ")]
    print(scan_enable)
    assert scan_enable and "cg_0/SE" in scan_enable[0].split()


@pytest.mark.parametrize("source", ["odb", "netlist"])
def test_stitched_database_passes_verify(stitched, scratch, source):
    succeeded(stitched)
    out = stitched["out"]
    design = ["--odb", out / "unit_top.odb"] if source == "odb" else \
        ["--netlist", out / "unit_top.v"]
    run = run_tool("verify", *common(stitched["files"]), *design,
                   "--scandef", out / "unit_top.scandef", "--chains", out / "unit_top.chains.json",
                   "--out", scratch / "verify")
    assert run.returncode == 0, run.describe()


def test_gated_registers_pass_verify_after_stitch(stitched_ring, scratch):
    succeeded(stitched_ring)
    out = stitched_ring["out"]
    chains = json.loads((out / "unit_top.chains.json").read_text())
    on_chains = {entry["inst"] for chain in chains["chains"] for entry in chain["cells"]}
    assert {"g_0", "g_1"} <= on_chains
    run = run_tool("verify", *common(stitched_ring["files"]), "--odb", out / "unit_top.odb",
                   "--scandef", out / "unit_top.scandef", "--chains", out / "unit_top.chains.json",
                   "--out", scratch / "verify")
    assert run.returncode == 0, run.describe()


def test_replay_gives_the_pass_database(stitched, scratch):
    succeeded(stitched)
    replayed = scratch / "replay"
    run = run_tool("replay", *common(stitched["files"]), "--odb", stitched["files"]["odb"],
                   "--changes", stitched["out"] / "unit_top.changes.tcl", "--out", replayed)
    assert run.returncode == 0, run.describe()
    assert (replayed / "unit_top.odb").exists(), f"replay wrote {results(replayed)}"
    original = dump_database(stitched["out"] / "unit_top.odb", scratch)
    again = dump_database(replayed / "unit_top.odb", scratch)
    print(f"{len(original)} lines in the pass's database dump")
    assert original == again, "\n".join(sorted(set(original) ^ set(again))[:40])
    assert file_digest(stitched["files"]["odb"]) == stitched["digest"]


def test_replay_with_failing_precondition_changes_nothing(stitched, scratch):
    succeeded(stitched)
    changes = (stitched["out"] / "unit_top.changes.tcl").read_text().splitlines()
    swaps = [index for index, line in enumerate(changes) if line.startswith("ks::swap")]
    assert swaps, "no swap in the change list"
    # Put a wrong old master on the last swap so that every earlier edit is valid
    words = changes[swaps[-1]].split()
    words[2] = "DFFHQNx3_ASAP7_75t_R" if words[2] != "DFFHQNx3_ASAP7_75t_R" else "DFFHQNx2_ASAP7_75t_R"
    changes[swaps[-1]] = " ".join(words)
    bad = scratch / "bad.changes.tcl"
    bad.write_text("\n".join(changes) + "\n")
    replayed = scratch / "replay"
    run = run_tool("replay", *common(stitched["files"]), "--odb", stitched["files"]["odb"],
                   "--changes", bad, "--out", replayed)
    assert run.returncode == 2, run.describe()
    assert results(replayed) == [], f"replay wrote {results(replayed)}"
    assert file_digest(stitched["files"]["odb"]) == stitched["digest"]


def test_full_rows_stop_the_pass_and_leave_the_database_untouched(scratch):
    files = write_inputs(scratch / "full", fill_rows(unstitched_design(row_slack_sites=0)))
    digest = file_digest(files["odb"])
    out = scratch / "full" / "out"
    run = stitch(files, out)
    assert run.returncode == 3, run.describe()
    assert results(out) == [], f"results written: {results(out)}"
    assert file_digest(files["odb"]) == digest, "input database changed"


def test_bad_configuration_leaves_database_untouched(scratch):
    files = write_inputs(scratch / "bad", unstitched_design())
    files["config"].write_text(config_text(2, exclude=[{"cells": ["u_nowhere.*"],
                                                        "reason": "none"}]))
    digest = file_digest(files["odb"])
    out = scratch / "bad" / "out"
    run = stitch(files, out)
    assert run.returncode == 2, run.describe()
    assert "kupang-scan: error:" in run.output, run.describe()
    assert results(out) == [], f"results written: {results(out)}"
    assert file_digest(files["odb"]) == digest, "input database changed"


def test_snapshot_follows_the_format(stitched):
    succeeded(stitched)
    snapshot = json.loads((stitched["out"] / "snapshot.json").read_text())
    design = unstitched_design()
    assert snapshot["format"] == "kupang-snapshot 1"
    assert (snapshot["design"], snapshot["stage"], snapshot["dbu_per_micron"]) == \
        ("unit_top", "placed", 1000)
    assert snapshot["site"] == {"name": "asap7sc7p5t", "width": 54, "height": 270}
    assert snapshot["die"] == [0, 0, design.die[0], design.die[1]]
    assert "hops" not in snapshot

    # Check rows and their free gaps
    assert len(snapshot["rows"]) == design.row_count
    for row in snapshot["rows"]:
        low = row["origin"][0]
        high = low + row["sites"] * 54
        gaps = row["free"]
        assert gaps == sorted(gaps)
        for (start, end), following in zip(gaps, gaps[1:] + [[high, high]]):
            assert low <= start < end <= following[0] <= high, f"{row['name']} gaps {gaps}"
    assert snapshot["masters"]["DFFHQNx1_ASAP7_75t_R"] == {"width": 1080, "height": 270}
    assert snapshot["masters"]["SDFHx1_ASAP7_75t_R"]["width"] == 1350

    # Check the sequential instances
    instances = {entry["name"]: entry for entry in snapshot["instances"]}
    expected = {f"r_{index}" for index in range(6)} | {"t_0", "t_1", "t_2", "g_0", "g_1", "cg_0"}
    assert set(instances) == expected, f"instances {sorted(instances)}"
    for name, entry in instances.items():
        master, x, y, orient = design.components[name]
        assert (entry["master"], entry["location"], entry["orient"]) == (master, [x, y], orient)
        assert entry["dont_touch"] is False and entry["arrival"] is None
    assert instances["r_0"]["pins"] == {"CLK": "clk_core", "D": "r_0_d", "QN": "r_0_qn"}
    core = {"name": "clk_core", "edge": "rise", "count": 1, "from_port": True}
    for name in ("r_0", "g_0", "g_1", "cg_0"):
        assert instances[name]["clock"] == core, f"{name} clock {instances[name]['clock']}"
    assert instances["t_1"]["clock"]["name"] == "clk_tx"
    assert instances["g_1"]["gate"] == "cg_0" and instances["r_1"]["gate"] is None

    # Check nets, constants and ports
    nets = snapshot["nets"]
    assert nets["r_0_qn"]["driver"] == ["r_0", "QN"]
    assert sorted(nets["r_0_qn"]["loads"]) == [["cg_0_en", "A"], ["r_0_load", "A"], ["r_1_dinv", "A"]]
    assert nets["scan_out[0]"]["constant"] == 0
    assert nets["scan_out[0]"]["driver"] == ["scan_out_tie_0", "L"]
    assert nets["scan_out[0]"]["loads"] == [["PORT", "scan_out[0]"]]
    assert nets["cg_0_se"]["constant"] == 0
    ports = {port["name"]: port for port in snapshot["ports"]}
    assert ports["scan_in[1]"]["direction"] == "input" and ports["scan_in[1]"]["net"] == "scan_in[1]"
    assert ports["scan_in[1]"]["location"] == [0, int(design.die[1] * 0.9)]
