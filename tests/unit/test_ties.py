# Tie cells freed by a stitch

import shutil

import pytest

from conftest import SCRATCH, run_tool
from .blocks import Block, config_text, place_grid
from .checks import PlanRun
from .database import database_inputs, dump_database, pass_options, unstitched_design
from .kit import cell
from .readers import ChangeListError, read_change_list

TIELO = cell("TIELOx1")
GATE = "u_core.gate_cnt"
IDLE_GATE = "u_dbg.gate_trace"


def tie_driver(block, net):
    return block.nets[net]["driver"][0]


def shared_tie_block(name):
    """Two chains of core registers with both scan outputs on one tie net."""
    block = Block()
    block.add_clock("clk_core")
    shared = block.tie(0, name=name)
    for index in range(2):
        y = 10.0 + 20.0 * index
        block.add_port(f"scan_in[{index}]", "input", (0.0, y))
        block.add_port(f"scan_out[{index}]", "output", (block.die[2] / 1000, y), net=shared)
    block.add_port("scan_en", "input", (0.0, 0.5))
    block.add_port("test_mode", "input", (0.0, 1.0))
    place_grid(block, [f"u_core.r_reg[{index}]" for index in range(6)], origin_um=(6.0, 5.0))
    return block, shared


def add_gated(block, se_net=None):
    block.add_gate(GATE, (30.0, 20.0), se_net=se_net)
    place_grid(block, [f"u_core.cnt_reg[{index}]" for index in range(3)], columns=3,
               origin_um=(26.0, 22.0), pitch_um=(4.0, 2.7), gate=GATE)
    return block.instance(GATE)["pins"]["SE"]


def assert_removed(plan, tie, net):
    edits = plan.edits()
    netlist = plan.netlist()
    assert ("remove_inst", tie, TIELO) in edits, f"{tie} is not removed with its master"
    assert ("remove_net", net) in edits, f"{net} is not removed"
    assert [edit for edit in edits if edit[:2] == ("remove_inst", tie)] == \
        [("remove_inst", tie, TIELO)], f"{tie} is removed more than once"
    assert tie in netlist.removed and net not in netlist.nets


def assert_kept(plan, tie, net, loads):
    edits = plan.edits()
    netlist = plan.netlist()
    assert not [edit for edit in edits if edit[:2] == ("remove_inst", tie)], \
        f"{tie} is removed though it still drives {loads}"
    assert ("remove_net", net) not in edits
    assert set(netlist.sinks(net)) == {(tie, "L"), *loads}, \
        f"{net} holds {netlist.sinks(net)}"


def test_own_ties_are_removed(kupang, scratch):
    block = Block()
    block.add_clock("clk_core")
    block.add_scan_ports(2)
    place_grid(block, [f"u_core.r_reg[{index}]" for index in range(6)], origin_um=(6.0, 5.0))
    se_tie = add_gated(block)
    ties = {net: tie_driver(block, net) for net in ("scan_out_tie_0", "scan_out_tie_1", se_tie)}
    print(f"ties {ties}")
    plan = PlanRun(kupang, scratch, block, config_text(2))
    plan.check()

    netlist = plan.netlist()
    assert netlist.ports["scan_out[0]"] != "scan_out_tie_0"
    assert netlist.ports["scan_out[1]"] != "scan_out_tie_1"
    assert netlist.pins[(GATE, "SE")] == netlist.ports["scan_en"]
    for net, tie in ties.items():
        assert_removed(plan, tie, net)


def test_tie_shared_by_scan_outputs_is_removed_once(kupang, scratch):
    block, shared = shared_tie_block("scan_out_tie")
    plan = PlanRun(kupang, scratch, block, config_text(2))
    plan.check()
    assert_removed(plan, tie_driver(block, shared), shared)


def test_tie_with_a_functional_load_is_kept(kupang, scratch):
    block, shared = shared_tie_block("tie_lo_mode")
    add_gated(block, se_net=shared)
    block.load(shared, "u_core.mode_mux", "S")
    print(f"{shared} drives {block.nets[shared]['loads']}")
    plan = PlanRun(kupang, scratch, block, config_text(2))
    plan.check()

    netlist = plan.netlist()
    assert shared not in (netlist.ports["scan_out[0]"], netlist.ports["scan_out[1]"])
    assert netlist.pins[(GATE, "SE")] == netlist.ports["scan_en"]
    assert_kept(plan, tie_driver(block, shared), shared, [("u_core.mode_mux", "S")])


def test_tie_of_a_gate_left_without_test_enable_is_kept(kupang, scratch):
    block = Block()
    block.add_clock("clk_core")
    block.add_scan_ports(2)
    place_grid(block, [f"u_core.r_reg[{index}]" for index in range(6)], origin_um=(6.0, 5.0))
    gate_tie = add_gated(block)

    # Exclude every register behind the second gate, so that it serves no scannable register
    block.add_gate(IDLE_GATE, (40.0, 30.0))
    idle_tie = block.instance(IDLE_GATE)["pins"]["SE"]
    place_grid(block, ["u_dbg.trace_reg[0]", "u_dbg.trace_reg[1]"], columns=2,
               origin_um=(38.0, 32.0), gate=IDLE_GATE)
    config = config_text(2, exclude=[{"cells": ["u_dbg.*"], "reason": "trace buffer"}])
    plan = PlanRun(kupang, scratch, block, config)
    plan.check(left_off={"u_dbg.trace_reg[0]": "excluded", "u_dbg.trace_reg[1]": "excluded"})

    assert plan.netlist().pins[(IDLE_GATE, "SE")] == idle_tie
    assert_kept(plan, tie_driver(block, idle_tie), idle_tie, [(IDLE_GATE, "SE")])
    assert_removed(plan, tie_driver(block, gate_tie), gate_tie)


def test_tie_high_on_a_register_left_off_is_kept(kupang, scratch):
    block = Block()
    block.add_clock("clk_core")
    block.add_scan_ports(2)
    place_grid(block, [f"u_core.r_reg[{index}]" for index in range(6)], origin_um=(6.0, 5.0))
    block.add_register("u_rst.sync_reg", "DFFASRHQNx1", (40.0, 30.0))
    plan = PlanRun(kupang, scratch, block, config_text(2))
    plan.check(left_off={"u_rst.sync_reg": "no_scan_twin"})
    tie = tie_driver(block, "tie_hi_set")
    assert not [edit for edit in plan.edits() if tie in edit], f"{tie} is edited"
    for index in range(2):
        assert_removed(plan, tie_driver(block, f"scan_out_tie_{index}"), f"scan_out_tie_{index}")


# Tie checks on hand-made change lists

def tie_snapshot():
    block = Block()
    block.add_clock("clk_core")
    block.add_scan_ports(1)
    block.add_register("u_core.a_reg", "DFFHQNx1", (10.0, 10.0))
    return block


CORRECT = ["# kupang-scan change list 1", "ks::begin unit_top stitch",
           "ks::disconnect_port {scan_out[0]} scan_out_tie_0",
           "ks::connect_port {scan_out[0]} {u_core.a_reg_q}",
           "ks::disconnect tie_lo_1 L scan_out_tie_0",
           f"ks::remove_inst tie_lo_1 {TIELO}",
           "ks::remove_net scan_out_tie_0",
           "ks::legalized"]


def hand_plan(scratch, lines):
    plan = PlanRun(None, scratch, tie_snapshot(), config_text(1), execute=False)
    plan.out.mkdir(parents=True, exist_ok=True)
    (plan.out / "unit_top.changes.tcl").write_text("\n".join(lines) + "\n")
    return plan


def test_tie_checks_pass_a_correct_list(scratch):
    plan = hand_plan(scratch, CORRECT)
    assert_removed(plan, "tie_lo_1", "scan_out_tie_0")


@pytest.mark.parametrize("fault", ["kept", "net_kept", "removed_while_connected",
                                   "wrong_master"])
def test_tie_checks_catch(scratch, fault):
    lines = list(CORRECT)
    if fault == "kept":
        del lines[4:7]
    elif fault == "net_kept":
        del lines[6]
    elif fault == "removed_while_connected":
        lines[4], lines[5] = lines[5], lines[4]
    else:
        lines[5] = f"ks::remove_inst tie_lo_1 {cell('TIEHIx1')}"
    plan = hand_plan(scratch, lines)
    with pytest.raises(AssertionError) as caught:
        assert_removed(plan, "tie_lo_1", "scan_out_tie_0")
    print(f"{fault}: {caught.value}")
    if fault == "removed_while_connected":
        assert isinstance(caught.value, ChangeListError)


# Ties in a stitched database

@pytest.fixture(scope="module")
def stitched_ties():
    folder = SCRATCH / "test_ties" / "database"
    if folder.exists():
        shutil.rmtree(folder)
    design = unstitched_design()
    design.place("u_mode_inv", "INVx1", design.row_count - 1, A="scan_out[1]", Y="mode_y")
    files = database_inputs(folder, design, config_text(2))
    out = folder / "out"
    run = run_tool("stitch", *pass_options(files), "--odb", files["odb"], "--out", out)
    return {"files": files, "out": out, "run": run, "folder": folder}


def test_database_loses_only_the_ties_that_serve_nothing(stitched_ties, scratch):
    assert stitched_ties["run"].returncode == 0, stitched_ties["run"].describe()
    out = stitched_ties["out"]
    _, edits = read_change_list(out / "unit_top.changes.tcl")
    removed = sorted(edit[1] for edit in edits if edit[0] == "remove_inst")
    print(f"removed instances {removed}")
    assert removed == ["cg_0_tie", "scan_out_tie_0"]
    assert ("remove_net", "cg_0_se") in edits and ("remove_net", "scan_out[0]") in edits

    dump = dump_database(out / "unit_top.odb", scratch)
    instances = {line.split()[1] for line in dump if line.startswith("INST ")}
    assert not {"cg_0_tie", "scan_out_tie_0"} & instances
    assert "scan_out_tie_1" in instances
    kept = [line for line in dump if line.startswith("NET ") and "scan_out_tie_1/L" in line]
    print(kept)
    assert kept and "u_mode_inv/A" in kept[0] and "PORT/scan_out[1]" not in kept[0]
    assert not [line for line in dump if "PORT/scan_out[0]" in line and "scan_out_tie_0" in line]
