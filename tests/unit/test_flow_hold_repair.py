# Hops left to the flow's hold repair

import pytest

from conftest import run_tool

from kupang_scan.plan_reorder import PORT_MARGIN_FACTOR

from .stitched import PERIOD_NS, StitchedBlock, ReorderRun, check_delay_branch
from .test_reorder import (BASE, DELAY_CREDIT, MARGIN, RIGHT, ROW_A, ROW_B, SEGMENT, config,
                           late_in_segment, row_of_registers, segment_config, show)

LEFT_TO_FLOW = "left to the flow's hold repair"


def with_flow_hold_repair(kupang):
    def run(*args):
        return kupang(*args, "--flow-hold-repair")
    return run


def reorder(kupang, folder, stitched, config_text, flow_hold_repair):
    tool = with_flow_hold_repair(kupang) if flow_hold_repair else kupang
    print(f"reorder with --flow-hold-repair {'on' if flow_hold_repair else 'off'}", flush=True)
    run = ReorderRun(tool, folder, stitched, config_text)
    run.check()
    show(run)
    return run


def open_items(run):
    return {(item["from"], item["to"]): item for item in run.report()["open_hold"]}


def check_left_to_flow(run, launch, capture):
    """The hop gets no delay cell and is listed open for the flow's repair."""
    assert run.delay_path(capture) == [], \
        f"{launch} to {capture} got delay cells {run.delay_path(capture)}"
    item = open_items(run).get((launch, capture))
    assert item, f"{launch} to {capture} is not listed open: {open_items(run)}"
    assert item["reason"].startswith(LEFT_TO_FLOW + ","), item
    assert abs(item["slack_ns"] - run.stitched.hold(launch, capture)) < 0.001, item
    figures = run.report()["figures"]
    assert figures["hops_left_to_flow"] == 1, f"hops_left_to_flow {figures['hops_left_to_flow']}"
    assert figures["delay_cells"] == 0


def check_repaired(run, launch, capture, shortfall):
    """The pass puts delay cells on the hop and leaves nothing to the flow."""
    path = check_delay_branch(run, launch, capture, shortfall, DELAY_CREDIT)
    assert (launch, capture) not in open_items(run), open_items(run)
    figures = run.report()["figures"]
    assert figures["hops_left_to_flow"] == 0, f"hops_left_to_flow {figures['hops_left_to_flow']}"
    assert figures["delay_cells"] == len(path)
    return path


# One clock, a segment hop that no order can mend

@pytest.fixture(scope="module")
def same_clock_runs(tmp_path_factory):
    runs = {}
    for option in (True, False):
        folder = tmp_path_factory.mktemp(f"same_clock_{'flow' if option else 'pass'}")
        runs[option] = reorder(run_tool, folder, late_in_segment(0.070), segment_config(),
                               option)
    return runs


def test_same_clock_hop_is_left_to_the_flow(same_clock_runs):
    run = same_clock_runs[True]
    check_left_to_flow(run, *SEGMENT)
    assert run.added("ks_") == {}, f"cells added: {run.added('ks_')}"
    assert run.report()["figures"]["lockups_for_skew"] == 0


def test_same_clock_hop_gets_delay_cells_without_the_option(same_clock_runs):
    run = same_clock_runs[False]
    shortfall = MARGIN - run.stitched.hold(*SEGMENT)
    path = check_repaired(run, *SEGMENT, shortfall)
    assert all(name.startswith("ks_delay_0_") for name in path), path


def test_checks_fail_on_the_other_result(same_clock_runs):
    shortfall = MARGIN - same_clock_runs[True].stitched.hold(*SEGMENT)

    # Judge the run without the option as if the hop had been left to the flow
    with pytest.raises(AssertionError, match="got delay cells") as caught:
        check_left_to_flow(same_clock_runs[False], *SEGMENT)
    print(f"without the option: {caught.value}")

    # Judge the run with the option as if the pass had repaired the hop
    with pytest.raises(AssertionError, match="no delay cell") as caught:
        check_repaired(same_clock_runs[True], *SEGMENT, shortfall)
    print(f"with the option: {caught.value}")


# Two clocks, a falling receive register into a rising core register

CROSSING = ["u_rx.seg_reg", "u_core.seg_reg"]
CROSSING_HOLD_NS = -0.010


def crossing_block():
    stitched = StitchedBlock(clocks=("clk_core", "clk_rx"))
    falling = row_of_registers(stitched, ["u_rx.f_reg[0]", "u_rx.f_reg[1]", CROSSING[0]],
                               ROW_A, clock="clk_rx", edge="fall",
                               arrival=PERIOD_NS / 2 + BASE)
    rising = row_of_registers(stitched, [CROSSING[1], "u_core.c_reg[0]", "u_core.c_reg[1]",
                                         "u_core.c_reg[2]"], ROW_A, start_x=22.0)
    other = row_of_registers(stitched, [f"u_core.b_reg[{index}]" for index in range(6)], ROW_B)
    stitched.chain(falling + rising, (0.0, ROW_A), (RIGHT, ROW_A))
    stitched.chain(other, (0.0, ROW_B), (RIGHT, ROW_B))

    # Set a measured miss on the crossing, which half a cycle would otherwise cover
    stitched.override(*CROSSING, hold_fast=CROSSING_HOLD_NS)
    return stitched


def test_hop_between_clocks_is_still_repaired_by_the_pass(kupang, tmp_path):
    stitched = crossing_block()
    run = reorder(kupang, tmp_path, stitched,
                  config(segment={"name": "crossing", "cells": CROSSING}), True)
    check_repaired(run, *CROSSING, MARGIN - CROSSING_HOLD_NS)
    assert run.report()["figures"]["lockups_for_skew"] == 0


# One clock, a scan-in port hop below the port margin

PORT_HOLD_NS = 0.015


def port_block():
    stitched = StitchedBlock()
    first = row_of_registers(stitched, [f"u_core.a_reg[{index}]" for index in range(6)], ROW_A)
    second = row_of_registers(stitched, [f"u_core.b_reg[{index}]" for index in range(6)], ROW_B)
    stitched.chain(first, (0.0, ROW_A), (RIGHT, ROW_A))
    stitched.chain(second, (0.0, ROW_B), (RIGHT, ROW_B))

    # Time the port hop of chain0, which the register hops do not include
    stitched.build()
    stitched.block.hops.append({"from": "scan_in[0]", "to": first[0],
                                "hold_fast": PORT_HOLD_NS, "setup_slow": 9.2})
    return stitched, first[0]


def test_port_hop_is_still_repaired_by_the_pass(kupang, tmp_path):
    stitched, first = port_block()
    run = reorder(kupang, tmp_path, stitched, config(), True)
    assert run.order()["chain0"][0] == first, run.order()

    # Follow the delay cells from the port to the first register
    path = run.delay_path(first)
    assert path, f"no delay cell on the port hop into {first}"
    netlist = run.netlist()
    assert netlist.pins[(path[0], netlist.cell(path[0])["input"])] == "scan_in[0]", \
        f"{path[0]} is not fed from the port"
    counted = DELAY_CREDIT * sum(run.library["delay_timing"][netlist.masters[inst]]["fast_ns"]
                                 for inst in path)
    assert PORT_HOLD_NS + counted >= PORT_MARGIN_FACTOR * MARGIN, \
        f"{counted:.4f} ns of delay leaves the port hop below the port margin"
    assert ("scan_in[0]", first) not in open_items(run), open_items(run)
    figures = run.report()["figures"]
    assert figures["hops_left_to_flow"] == 0 and figures["delay_cells"] == len(path)
