# Islands between SRAM macros

import math

import pytest

from .blocks import Block, config_text, place_grid
from .checks import PlanRun

POCKET = ["u_pocket.p_reg[0]", "u_pocket.p_reg[1]", "u_pocket.p_reg[2]", "u_pocket.p_reg[3]"]


def pocket_block(ports_at_pocket):
    """Two SRAMs flush with the core edges whose halos touch close off the lower-left corner."""
    block = Block(width_um=60.0, height_um=40.5)
    block.add_clock("clk_core", at_um=(61.0, 2.0))

    # Place macro A on the bottom edge and macro B on the left edge
    core_left, core_bottom = block.core[0] / 1000, block.core[1] / 1000
    core_top = block.core[3] / 1000
    block.add_macro("u_ram_a", (20.0, core_bottom, 40.0, 25.0), halo_um=2.0)
    block.add_macro("u_ram_b", (core_left, 20.0, 16.0, core_top), halo_um=2.0)

    # Give scan ports either beside the pocket or on the far side
    if ports_at_pocket:
        block.add_scan_ports(2, y_spread=[6.0, 12.0], in_side="left", out_side="left")
    else:
        block.add_scan_ports(2, y_spread=[30.0, 36.0], in_side="right", out_side="right")

    place_grid(block, POCKET, columns=2, origin_um=(4.0, 4.0), pitch_um=(6.0, 6.0))
    place_grid(block, [f"u_core.r_reg[{index}]" for index in range(4)], columns=2,
               origin_um=(45.0, 5.0), pitch_um=(7.0, 8.1))
    place_grid(block, [f"u_core.s_reg[{index}]" for index in range(4)], columns=2,
               origin_um=(26.0, 30.0), pitch_um=(8.0, 5.4))
    return block


@pytest.mark.parametrize("ports_at_pocket", [False, True], ids=["ports_far", "ports_at_pocket"])
def test_enclosed_pocket_is_stitched(kupang, scratch, ports_at_pocket):
    block = pocket_block(ports_at_pocket)
    plan = PlanRun(kupang, scratch, block, config_text(2))
    chains = plan.check()["chains"]
    on_chains = {inst for chain in chains for inst in plan.flop_order(chain)}
    print(f"lengths {[chain['length'] for chain in chains]}")
    assert set(POCKET) <= on_chains
    assert len(on_chains) == 12
    assert plan.report()["left_off"] == []
    estimate = plan.report()["figures"].get("scan_wire_estimate_um")
    print(f"scan wire estimate {estimate} um")
    assert estimate is not None and math.isfinite(estimate) and estimate > 0
