# Hops left to the flow, checked in the flow view and after its repair

import json

import pytest

from conftest import run_tool
from kupang_scan.flow_view import (FLOW_TOLERANCE_NS, judge_after_repair, judge_flow_view,
                                   left_hops)

from .stitched import ReorderRun
from .test_flow_hold_repair import (LEFT_TO_FLOW, check_left_to_flow, check_repaired,
                                    open_items, with_flow_hold_repair)
from .test_reorder import MARGIN, SEGMENT, config, late_in_segment, segment_config, show

LAUNCH, CAPTURE = SEGMENT


def left_item(shift_ns):
    return {"from": LAUNCH, "to": CAPTURE, "slack_ns": shift_ns,
            "reason": LEFT_TO_FLOW + ", which times hops within one clock"}


def timed(hold_from_launch, check=True, hold_fast=None):
    return {(LAUNCH, CAPTURE): {"from": LAUNCH, "to": CAPTURE, "pin": "SI",
                                "hold_fast": hold_fast, "setup_slow": 9.2,
                                "hold_from_launch": hold_from_launch, "hold_check": check}}


# Judging the flow view

def test_flow_view_that_times_the_hop_alike_keeps_it_with_the_flow():
    print("flow view equal to the shift mode, and within the tolerance")
    assert judge_flow_view([left_item(0.004)], timed(0.004)) == []
    assert judge_flow_view([left_item(0.004)], timed(0.004 + FLOW_TOLERANCE_NS)) == []
    assert judge_flow_view([left_item(0.004)], timed(-0.003)) == []


def test_flow_view_without_a_hold_check_rejects_the_hop():
    for timing in (timed(None, check=False), timed(0.5, check=False), {}):
        rejected = judge_flow_view([left_item(0.004)], timing)
        print(f"rejected: {rejected}")
        assert len(rejected) == 1 and rejected[0]["from"] == LAUNCH
        assert "no hold check" in rejected[0]["reason"] or "did not time" in rejected[0]["reason"]


def test_flow_view_with_better_slack_rejects_the_hop():
    rejected = judge_flow_view([left_item(0.004)], timed(0.004 + FLOW_TOLERANCE_NS + 0.0002))
    print(f"rejected: {rejected}")
    assert len(rejected) == 1
    assert rejected[0]["reason"].startswith("the flow view gives 5.2 ps"), rejected
    assert rejected[0]["flow_ns"] > rejected[0]["shift_ns"]


def test_only_left_hops_are_judged():
    report = {"format": "kupang-report 1", "pass": "reorder",
              "open_hold": [left_item(0.004),
                            {"from": "a", "to": "b", "slack_ns": 0.002,
                             "reason": "u_core.b is dont-touch"}]}
    assert [item["to"] for item in left_hops(report)] == [CAPTURE]
    with pytest.raises(Exception, match="not the report of a reorder pass"):
        left_hops(dict(report, **{"pass": "stitch"}))


# Judging the left hops after the flow's repair

def test_left_hop_closed_by_the_flow_passes():
    results = judge_after_repair([left_item(0.004)], timed(0.02, hold_fast=0.021), [], MARGIN)
    print(results)
    assert results[0]["reason"] == "" and results[0]["after_ns"] == 0.021


def test_left_hop_short_of_the_margin_is_listed_but_not_open():
    results = judge_after_repair([left_item(0.004)], timed(0.004, hold_fast=0.004), [], MARGIN)
    print(results)
    assert results[0]["reason"] == "" and results[0]["below_margin"]


def test_left_hop_still_open_after_the_flow_fails():
    cases = [(timed(-0.001, hold_fast=-0.001), [], "a hold violation"),
             (timed(None, check=False, hold_fast=None), [], "not timed in the shift view"),
             ({}, [], "did not time the hop"),
             ({}, [left_item(0.004)], "no longer a hop of the chain file")]
    for timing, missing, expected in cases:
        results = judge_after_repair([left_item(0.004)], timing, missing, MARGIN)
        print(results[0]["reason"])
        assert expected in results[0]["reason"], results


# The planner with a flow view

def flow_view_file(folder, reason="the flow view has no hold check at the pin"):
    path = folder / "not_left_to_flow.json"
    path.write_text(json.dumps({"format": "kupang-flow-view 1", "hops": [
        {"from": LAUNCH, "to": CAPTURE, "shift_ns": 0.004, "flow_ns": None,
         "reason": reason}]}))
    return path


def reorder_with_view(folder, stitched, config_text, view):
    def tool(*args):
        return run_tool(*args, "--flow-hold-repair", "--flow-view", view)
    run = ReorderRun(tool, folder, stitched, config_text)
    run.check()
    show(run)
    return run


def test_rejected_hop_is_repaired_by_the_pass(scratch):
    print("segment hop rejected by the flow view")
    view = flow_view_file(scratch)
    run = reorder_with_view(scratch / "with_view", late_in_segment(0.070), segment_config(),
                            view)
    shortfall = MARGIN - run.stitched.hold(*SEGMENT)
    check_repaired(run, *SEGMENT, shortfall)
    assert run.report()["figures"]["hops_not_left_to_flow"] == 1

    # The check of a left hop fails on this result
    with pytest.raises(AssertionError, match="got delay cells"):
        check_left_to_flow(run, *SEGMENT)


def test_same_order_with_and_without_the_rejected_hop(scratch):
    plain = ReorderRun(with_flow_hold_repair(run_tool), scratch / "plain",
                       late_in_segment(0.070), segment_config())
    plain.check()
    viewed = reorder_with_view(scratch / "viewed", late_in_segment(0.070), segment_config(),
                               flow_view_file(scratch))
    print(f"order without the view {plain.order()}, with it {viewed.order()}")
    assert plain.order() == viewed.order()


def test_flow_view_without_the_option_is_an_input_error(scratch):
    run = ReorderRun(lambda *args: run_tool(*args, "--flow-view", flow_view_file(scratch)),
                     scratch, late_in_segment(0.070), segment_config())
    print(run.run.output[-400:])
    run.input_error()


# A dont-touch hop keeps its own reason

def test_dont_touch_hop_is_not_left_to_the_flow(scratch):
    text = config(segment={"name": "cfg_shadow", "cells": SEGMENT})
    text += f'\n[dont_touch]\ncells = ["{CAPTURE}"]\n'
    run = ReorderRun(with_flow_hold_repair(run_tool), scratch / "dont_touch",
                     late_in_segment(0.070), text)
    run.check()
    show(run)
    item = open_items(run).get((LAUNCH, CAPTURE))
    print(f"open hop: {item}")
    check_kept_as_dont_touch(run)

    # The same check fails on the hop that the flow was given
    plain = ReorderRun(with_flow_hold_repair(run_tool), scratch / "plain",
                       late_in_segment(0.070), segment_config())
    plain.check()
    with pytest.raises(AssertionError, match="left to the flow"):
        check_kept_as_dont_touch(plain)


def check_kept_as_dont_touch(run):
    item = open_items(run).get((LAUNCH, CAPTURE))
    assert item, f"{LAUNCH} to {CAPTURE} is not listed open"
    assert not item["reason"].startswith(LEFT_TO_FLOW), f"left to the flow: {item}"
    assert item["reason"] == f"{CAPTURE} is dont-touch", item
    assert run.delay_path(CAPTURE) == []
    assert run.report()["figures"]["hops_left_to_flow"] == 0
