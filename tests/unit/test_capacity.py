# Row capacity in a channel between SRAM halos

from .blocks import Block, config_text, place_grid
from .checks import PlanRun, file_digest


def channel_block(full):
    """Registers of two clocks in the channel between two full-height SRAMs."""
    block = Block(width_um=60.0, height_um=40.5)
    block.add_clock("clk_core")
    block.add_clock("clk_tx")
    block.add_scan_ports(2)
    core_bottom, core_top = block.core[1] / 1000, block.core[3] / 1000
    block.add_macro("u_ram_left", (1.0, core_bottom, 21.0, core_top), halo_um=1.0)
    block.add_macro("u_ram_right", (31.0, core_bottom, 61.0, core_top), halo_um=1.0)

    # Fill the channel, which runs from 22 um to 30 um
    place_grid(block, [f"u_core.r_reg[{index}]" for index in range(8)], columns=4,
               origin_um=(22.2, 8.0), pitch_um=(1.9, 5.4))
    place_grid(block, [f"u_tx.t_reg[{index}]" for index in range(4)], clock="clk_tx",
               columns=4, origin_um=(22.2, 24.0), pitch_um=(1.9, 5.4))
    if full:
        for row in range(block.row_count):
            block.set_free(row, [])
    return block


def test_roomy_channel_is_stitched(kupang, scratch):
    block = channel_block(full=False)
    plan = PlanRun(kupang, scratch, block, config_text(2))
    plan.check()
    print(f"lockups {plan.report()['figures']['lockups']}")


def test_full_channel_stops_before_any_edit(kupang, scratch):
    block = channel_block(full=True)
    print("every row of the channel is full, so the larger twins cannot fit")
    plan = PlanRun(kupang, scratch, block, config_text(2))
    run = plan.run
    assert run.returncode == 3, run.describe()
    assert run.stderr.strip(), "no message on a capacity failure"
    assert plan.results() == [], f"results written: {plan.results()}"
    for path, digest in plan.input_digests:
        assert file_digest(path) == digest, f"{path} changed"


def strip_block(room_away_um):
    """A full strip of rows between two SRAM halos, with room further along its rows."""
    block = Block(width_um=60.0 + room_away_um, height_um=40.5)
    block.add_clock("clk_core")
    block.add_scan_ports(1)
    core_bottom, core_top = block.core[1] / 1000, block.core[3] / 1000
    block.add_macro("u_ram_left", (1.0, core_bottom, 21.0, core_top), halo_um=1.0)
    block.add_macro("u_ram_right", (25.0, core_bottom, 45.0 + room_away_um, core_top), halo_um=1.0)

    # Fill the 2 um strip from 22 um to 24 um, and leave the rows' far end free
    place_grid(block, [f"u_core.r_reg[{index}]" for index in range(4)], columns=1,
               origin_um=(22.2, 8.0), pitch_um=(1.9, 5.4))
    far = 46.0 + room_away_um
    for row in range(block.row_count):
        block.set_free(row, [(far - block.core[0] / 1000, 58.0 + room_away_um - block.core[0] / 1000)])
    return block


def test_full_strip_borrows_room_within_the_legalizers_reach(kupang, scratch):
    block = strip_block(room_away_um=0.0)
    print("the strip is full, and its rows have room 22 um away, across the right SRAM")
    plan = PlanRun(kupang, scratch, block, config_text(1))
    plan.check()


def test_full_strip_stops_when_the_room_is_out_of_reach(kupang, scratch):
    block = strip_block(room_away_um=40.0)
    print("the strip is full, and the nearest room is 62 um away, beyond the legalizer's reach")
    plan = PlanRun(kupang, scratch, block, config_text(1))
    run = plan.run
    assert run.returncode == 3, run.describe()
    assert "cannot take" in run.stderr, run.stderr
    for path, digest in plan.input_digests:
        assert file_digest(path) == digest, f"{path} changed"
