# Registers behind clock gates

from .blocks import Block, config_text, place_grid
from .checks import PlanRun

GATED = [f"u_core.cnt_reg[{index}]" for index in range(4)]
GATE = "u_core.gate_cnt"


def gated_block(gated_clock="auto"):
    block = Block()
    block.add_clock("clk_core")
    block.add_clock("clk_tx")
    block.add_scan_ports(2)
    block.add_gate(GATE, (30.0, 20.0))
    place_grid(block, GATED, columns=4, origin_um=(24.0, 22.0), pitch_um=(4.0, 2.7),
               gate=GATE, clock_info=gated_clock)
    place_grid(block, [f"u_core.r_reg[{index}]" for index in range(4)], columns=4,
               origin_um=(6.0, 5.0))
    place_grid(block, [f"u_tx.t_reg[{index}]" for index in range(3)], clock="clk_tx",
               columns=3, origin_um=(6.0, 34.0))
    return block


def test_gated_registers_are_stitched_and_gate_gets_test_enable(kupang, scratch):
    block = gated_block()
    tie_net = block.instance(GATE)["pins"]["SE"]
    plan = PlanRun(kupang, scratch, block, config_text(2))
    chains = plan.check()["chains"]
    on_chains = {inst for chain in chains for inst in plan.flop_order(chain)}
    print(f"gated registers on chains: {sorted(set(GATED) & on_chains)}")
    assert set(GATED) <= on_chains

    netlist = plan.netlist()
    scan_enable_net = netlist.ports["scan_en"]
    assert netlist.pins.get((GATE, "SE")) == scan_enable_net, \
        f"{GATE} SE is on {netlist.pins.get((GATE, 'SE'))}"
    assert ("disconnect", GATE, "SE", tie_net) in plan.edits()
    assert ("connect", GATE, "SE", scan_enable_net) in plan.edits()
    assert plan.report()["figures"]["gates_given_test_enable"] == 1


def test_gated_register_without_clock_is_an_input_error(kupang, scratch):
    block = gated_block()
    block.instance(GATED[2])["clock"] = None
    print(f"{GATED[2]} sits behind {GATE} and shows no shift clock")
    plan = PlanRun(kupang, scratch, block, config_text(2))
    plan.input_error()
    assert GATED[2] in plan.run.output, "the message does not name the register"
