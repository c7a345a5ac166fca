# Chain balance and the pre-ordered segment

import pytest

from .blocks import Block, config_text, grid_block, place_grid
from .checks import PlanRun


def expected_lengths(count, chains):
    floor, extra = divmod(count, chains)
    return sorted([floor] * (chains - extra) + [floor + 1] * extra)


@pytest.mark.parametrize("count,chains", [(7, 2), (10, 3), (12, 4), (13, 4), (23, 5)])
def test_lengths_are_floor_or_one_more(kupang, scratch, count, chains):
    block = grid_block(count, chains=chains)
    plan = PlanRun(kupang, scratch, block, config_text(chains))
    lengths = sorted(chain["length"] for chain in plan.check()["chains"])
    print(f"{count} registers on {chains} chains: lengths {lengths}")
    assert lengths == expected_lengths(count, chains)


def test_mixed_domains_balance(kupang, scratch):
    block = Block()
    for clock in ("clk_rx", "clk_core", "clk_tx"):
        block.add_clock(clock)
    block.add_scan_ports(3)
    place_grid(block, [f"u_rx.s_reg[{index}]" for index in range(5)], base="DFFLQNx1",
               clock="clk_rx", origin_um=(6.0, 4.0))
    place_grid(block, [f"u_core.c_reg[{index}]" for index in range(6)], clock="clk_core",
               origin_um=(6.0, 16.0))
    place_grid(block, [f"u_tx.t_reg[{index}]" for index in range(2)], clock="clk_tx",
               origin_um=(6.0, 30.0))
    plan = PlanRun(kupang, scratch, block, config_text(3))
    lengths = sorted(chain["length"] for chain in plan.check()["chains"])
    print(f"lengths {lengths}")
    assert lengths == [4, 4, 5]


def test_segment_is_kept_whole_in_order_and_counted(kupang, scratch):
    block = grid_block(13, chains=3)
    # Give the segment against the placement order to avoid an accidental pass
    segment = ["u_core.r_reg[11]", "u_core.r_reg[0]", "u_core.r_reg[6]"]
    plan = PlanRun(kupang, scratch, block,
                   config_text(3, segment={"name": "cfg_shadow", "cells": segment}))
    chains = plan.check()["chains"]
    holders = [chain for chain in chains
               if set(segment) & set(plan.flop_order(chain))]
    assert len(holders) == 1, "the segment is split across chains"
    order = plan.flop_order(holders[0])
    start = order.index(segment[0])
    print(f"segment chain: {order}")
    assert order[start:start + len(segment)] == segment
    assert holders[0]["length"] == len(order)
    assert sorted(chain["length"] for chain in chains) == [4, 4, 5]


@pytest.mark.parametrize("count,chains,segment_length,accepted", [
    (8, 2, 4, True), (8, 2, 5, False), (9, 2, 5, True), (9, 2, 6, False),
])
def test_segment_longer_than_longest_chain_is_an_input_error(
        kupang, scratch, count, chains, segment_length, accepted):
    block = grid_block(count, chains=chains)
    segment = [f"u_core.r_reg[{index}]" for index in range(segment_length)]
    config = config_text(chains, segment={"name": "long", "cells": segment})
    print(f"{count} registers, {chains} chains, segment of {segment_length}: "
          f"{'accepted' if accepted else 'input error'} expected")
    plan = PlanRun(kupang, scratch, block, config)
    if accepted:
        plan.check()
        return
    plan.input_error()
