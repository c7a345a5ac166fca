# Registers left off a chain, with their reasons

import pytest

from .blocks import Block, config_text, place_grid
from .checks import PlanRun

EXCLUDE_REASON = "debug state, observed through its own port"


def base_block():
    block = Block()
    block.add_clock("clk_core")
    block.add_scan_ports(2)
    place_grid(block, [f"u_core.r_reg[{index}]" for index in range(6)], columns=6,
               origin_um=(6.0, 4.0))
    return block


def add_case(block, reason, name, base="DFFHQNx1", at=(30.0, 20.0)):
    """Give the block one register that must be left off for REASON."""
    if reason == "excluded":
        return block.add_register(name, base, at)
    if reason == "dont_touch":
        return block.add_register(name, base, at, dont_touch=True)
    if reason == "dont_touch_config":
        return block.add_register(name, base, at)
    if reason == "dont_touch_net":
        net = f"{name}_keep"
        register = block.add_register(name, base, at, q=net)
        block.load(net, "u_keep_buf", "A")
        block.nets[net]["dont_touch"] = True
        return register
    if reason == "no_scan_twin":
        return block.add_register(name, base, at)
    if reason == "gate_dont_touch":
        gate = "u_pwr.gate_ctl"
        block.add_gate(gate, (at[0] - 3.0, at[1]), dont_touch=True)
        return block.add_register(name, base, at, gate=gate)
    if reason == "no_shift_clock":
        return block.add_register(name, base, at, clock_info=None)
    if reason == "multiple_shift_clocks":
        return block.add_register(name, base, at, clock_info={
            "name": "clk_core", "edge": "rise", "count": 2, "from_port": True})
    if reason == "clock_not_from_port":
        return block.add_register(name, base, at, clock="clk_div", clock_net="clk_div_q",
                                  clock_info={"name": "clk_div", "edge": "rise", "count": 1,
                                              "from_port": False})
    raise ValueError(reason)


# Name, reason, master, and the reason the report must give
SINGLE_CASES = [
    ("u_dbg.state_reg[0]", "excluded", "DFFHQNx1", "excluded"),
    ("u_crc.lfsr_reg[0]", "dont_touch", "DFFHQNx1", "dont_touch"),
    ("u_crc_ref.lfsr_reg[0]", "dont_touch_config", "DFFHQNx1", "dont_touch"),
    ("u_out.hold_reg", "dont_touch_net", "DFFHQNx1", "dont_touch_net"),
    ("u_fast.q_reg", "no_scan_twin", "DFFHQx4", "no_scan_twin"),
    ("u_fall.q_reg", "no_scan_twin", "DFFLQx4", "no_scan_twin"),
    ("u_rst.sync_reg[0]", "no_scan_twin", "DFFASRHQNx1", "no_scan_twin"),
    ("u_pwr.ctl_reg", "gate_dont_touch", "DFFHQNx1", "gate_dont_touch"),
    ("u_misc.float_reg", "no_shift_clock", "DFFHQNx1", "no_shift_clock"),
    ("u_mux.sel_reg", "multiple_shift_clocks", "DFFHQNx1", "multiple_shift_clocks"),
    ("u_div.half_reg", "clock_not_from_port", "DFFHQNx1", "clock_not_from_port"),
]

# Registers that meet two reasons get the first one in the specification's order
PRECEDENCE_CASES = [
    ("u_dbg.wide_reg", "excluded", "DFFHQx4", "excluded"),
    ("u_dbg.keep_reg", "dont_touch", "DFFHQNx1", "excluded"),
    ("u_crc.wide_reg", "dont_touch", "DFFHQx4", "dont_touch"),
    ("u_out.wide_reg", "dont_touch_net", "DFFLQx4", "dont_touch_net"),
    ("u_rst.free_reg", "no_shift_clock", "DFFASRHQNx1", "no_scan_twin"),
    ("u_fast.many_reg", "multiple_shift_clocks", "DFFHQx4", "no_scan_twin"),
    ("u_div.wide_reg", "clock_not_from_port", "DFFLQx4", "no_scan_twin"),
]


def left_off_config(chains=2):
    return config_text(chains, exclude=[{"cells": ["u_dbg.*"], "reason": EXCLUDE_REASON}],
                       dont_touch=["u_crc_ref.*"])


SPARES = {"u_dbg.spare_reg": "excluded", "u_crc_ref.spare_reg": "dont_touch"}


def base_with_config_names(block):
    """Give the configuration's patterns a register each, so no name matches nothing."""
    block.add_register("u_dbg.spare_reg", "DFFHQNx1", (40.0, 30.0))
    block.add_register("u_crc_ref.spare_reg", "DFFHQNx1", (44.0, 30.0))
    return block


def judge(plan, expected):
    plan.check(left_off=expected)
    report = plan.report()
    entries = {entry["inst"]: entry for entry in report["left_off"]}
    text = plan.path(".report.txt").read_text()
    for name, reason in expected.items():
        assert name in entries, f"{name} is not left off"
        entry = entries[name]
        print(f"{name}: {entry['reason']} {entry.get('detail', '')}")
        assert entry["reason"] == reason
        assert entry["master"] == plan.block.instance(name)["master"]
        assert name in text and reason in text, f"{name} {reason} missing from the text report"
    return entries


@pytest.mark.parametrize("case", SINGLE_CASES, ids=lambda case: f"{case[1]}_{case[2]}")
def test_reason_is_given_exactly(kupang, scratch, case):
    name, setup, base, reason = case
    block = base_with_config_names(base_block())
    add_case(block, setup, name, base=base)
    plan = PlanRun(kupang, scratch, block, left_off_config())
    entries = judge(plan, {name: reason} | SPARES)
    if reason == "excluded":
        assert EXCLUDE_REASON in entries[name]["detail"]
    if reason == "gate_dont_touch":
        assert "u_pwr.gate_ctl" in entries[name]["detail"]


@pytest.mark.parametrize("case", PRECEDENCE_CASES, ids=lambda case: case[0])
def test_first_reason_in_order_wins(kupang, scratch, case):
    name, setup, base, reason = case
    block = base_with_config_names(base_block())
    add_case(block, setup, name, base=base)
    plan = PlanRun(kupang, scratch, block, left_off_config())
    judge(plan, {name: reason} | SPARES)


def test_every_reason_in_one_block(kupang, scratch):
    block = base_with_config_names(base_block())
    expected = dict(SPARES)
    for index, (name, setup, base, reason) in enumerate(SINGLE_CASES):
        add_case(block, setup, name, base=base, at=(6.0 + 4.5 * index, 16.0 + 2.7 * (index % 3)))
        expected[name] = reason
    plan = PlanRun(kupang, scratch, block, left_off_config())
    judge(plan, expected)
    assert len(plan.report()["left_off"]) == len(expected)
    assert plan.report()["figures"]["scannable"] == 6


def test_existing_scan_cell_is_kept_and_stitched(kupang, scratch):
    block = base_block()
    tie = block.tie(0)
    block.add_register("u_core.pre_reg", "SDFHx1", (30.0, 20.0),
                       extra_pins={"SI": tie, "SE": tie})
    plan = PlanRun(kupang, scratch, block, config_text(2))
    plan.check()
    assert plan.chain_of("u_core.pre_reg") is not None
    assert not [edit for edit in plan.edits()
                if edit[0] == "swap" and edit[1] == "u_core.pre_reg"]


def test_exclude_patterns_take_brackets_literally(kupang, scratch):
    block = base_block()
    block.add_register("u_io/pad_reg", "DFFHQNx1", (30.0, 20.0))
    patterns = ["u_core.r_reg[1]", "*.r_reg[2]", "u_*[3]", "u_io*reg"]
    print(f"excluding {patterns}")
    config = config_text(1, exclude=[{"cells": patterns, "reason": "kept out"}])
    plan = PlanRun(kupang, scratch, block, config)
    expected = {name: "excluded" for name in
                ["u_core.r_reg[1]", "u_core.r_reg[2]", "u_core.r_reg[3]", "u_io/pad_reg"]}
    plan.check(left_off=expected)


@pytest.mark.parametrize("pattern", ["u_core?r_reg[4]", "u_core.r_reg[45]"])
def test_only_star_is_a_wildcard(kupang, scratch, pattern):
    print(f"{pattern} must match nothing")
    config = config_text(1, exclude=[{"cells": [pattern], "reason": "kept out"}])
    plan = PlanRun(kupang, scratch, base_block(), config)
    plan.input_error()
