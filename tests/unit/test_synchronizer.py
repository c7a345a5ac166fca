# Synchronizer runs as one ordered unit

import pytest

from .blocks import Block, config_text, place_grid
from .checks import PlanRun

STAGES = ["u_core.sync_reg[0]", "u_core.sync_reg[1]", "u_core.sync_reg[2]"]


def synchronizer_block(source, others):
    block = Block(width_um=60.0, height_um=40.5)
    block.add_clock("clk_core")
    block.add_clock("clk_tx")
    block.add_scan_ports(2, y_spread=[20.0, 34.0])

    # Drive the first stage from another clock or straight from a port
    if source == "register":
        block.add_register("u_tx.req_reg", "DFFHQNx1", (30.0, 20.0), clock="clk_tx",
                           q="tx_req_q")
        first_d = "tx_req_q"
    else:
        first_d = block.add_port("async_req", "input", (0.0, 10.0))

    # Place the stages beside scan_out[0], the middle stage nearest to it
    block.add_register(STAGES[0], "DFFHQNx1", (52.0, 20.0), d=first_d, q="sync_q0")
    block.add_register(STAGES[1], "DFFHQNx1", (58.0, 20.0), d="sync_q0", q="sync_q1")
    block.add_register(STAGES[2], "DFFHQNx1", (55.0, 21.0), d="sync_q1")

    place_grid(block, [f"u_core.r_reg[{index}]" for index in range(others)], columns=4,
               origin_um=(8.0, 5.0), pitch_um=(9.0, 6.75))
    place_grid(block, [f"u_tx.t_reg[{index}]" for index in range(2)], clock="clk_tx",
               columns=2, origin_um=(10.0, 32.0))
    return block


@pytest.mark.parametrize("others", [3, 4, 5, 6])
@pytest.mark.parametrize("source", ["register", "port"])
def test_synchronizer_stays_whole(kupang, scratch, source, others):
    block = synchronizer_block(source, others)
    plan = PlanRun(kupang, scratch, block, config_text(2))
    chains = plan.check()["chains"]

    holder = plan.chain_of(STAGES[0])
    cells = [entry["inst"] for entry in holder["cells"]]
    print(f"{holder['name']}: {cells}")
    start = cells.index(STAGES[0])
    assert cells[start:start + 3] == STAGES, "stages are split, reordered or hold a lockup"
    for chain in chains:
        assert plan.flop_order(chain)[-1] not in STAGES[:2], \
            f"{chain['name']} ends inside the synchronizer"

    # Check that each stage but the last still feeds only the next stage
    netlist = plan.netlist()
    assert set(netlist.sinks("sync_q0")) == {(STAGES[0], "QN"), (STAGES[1], "D"),
                                             (STAGES[1], "SI")}
    assert set(netlist.sinks("sync_q1")) == {(STAGES[1], "QN"), (STAGES[2], "D"),
                                             (STAGES[2], "SI")}
