# Synchronizers built from ASAP7 cells

import copy

import pytest

from .blocks import Block, config_text, place_grid
from .checks import PlanRun, check_run_kept

STAGES = ["u_core.rx_sync_reg[0]", "u_core.rx_sync_reg[1]", "u_core.rx_sync_reg[2]"]
RESET_GATE = "u_core.rx_sync_rst"

# How the first stage's D is made from the foreign signal
SOURCES = ["inverter", "inverter_and_reset", "reset_gate", "port_and_reset"]


RESET_SYNC = "u_rst.sync_reg"
LEFT_OFF = {RESET_SYNC: "no_scan_twin"}


def reset_synchronizer(block):
    """The domain's reset, from an asynchronous-reset register that has no scan twin."""
    block.add_register(RESET_SYNC, "DFFASRHQNx1", (4.0, 2.0), q="rst_sync_n")
    return "rst_sync_n"


def first_stage_input(block, source):
    """Build the logic ahead of the first stage and return the net on its D pin."""
    reset = reset_synchronizer(block)
    if source == "port_and_reset":
        foreign = block.add_port("async_req", "input", (0.0, 10.0))
    else:
        block.add_register("u_tx.req_reg", "DFFHQNx1", (30.0, 20.0), clock="clk_tx",
                           q="tx_req_qn")
        foreign = "tx_req_qn"
    if source in ("inverter", "inverter_and_reset"):
        foreign = block.inverter("u_core.rx_req_inv", foreign, net="rx_req")
    if source == "inverter":
        return foreign
    return block.logic(RESET_GATE, {"A": foreign, "B": reset}, net="rx_sync_d0")


def synchronizer_block(source, others):
    block = Block(width_um=60.0, height_um=40.5)
    block.add_clock("clk_core")
    block.add_clock("clk_tx")
    block.add_scan_ports(2, y_spread=[20.0, 34.0])
    first_d = first_stage_input(block, source)

    # Place the stages beside scan_out[0], the middle one nearest to it
    places = [(52.0, 20.0), (58.0, 20.0), (55.0, 21.0)]
    d_net = first_d
    for index, (name, at) in enumerate(zip(STAGES, places)):
        last = index == len(STAGES) - 1
        q_net = None if last else f"rx_sync_qn{index}"
        block.add_register(name, "DFFHQNx1", at, d=d_net, q=q_net)
        if not last:
            d_net = block.inverter(f"u_core.rx_sync_inv{index + 1}", q_net,
                                   net=f"rx_sync_d{index + 1}")

    place_grid(block, [f"u_core.r_reg[{index}]" for index in range(others)], columns=4,
               origin_um=(8.0, 5.0), pitch_um=(9.0, 6.75))
    place_grid(block, [f"u_tx.t_reg[{index}]" for index in range(2)], clock="clk_tx",
               columns=2, origin_um=(10.0, 32.0))
    return block


@pytest.mark.parametrize("others", [3, 4, 5, 6])
@pytest.mark.parametrize("source", SOURCES)
def test_synchronizer_stays_whole(kupang, scratch, source, others):
    block = synchronizer_block(source, others)
    plan = PlanRun(kupang, scratch, block, config_text(2))
    chains = plan.check(left_off=LEFT_OFF)["chains"]

    holder = check_run_kept(chains, STAGES)
    print(f"{holder['name']}: {[entry['inst'] for entry in holder['cells']]}")

    # Check that each stage but the last still feeds only the next stage's inverter
    netlist = plan.netlist()
    for index, name in enumerate(STAGES[:-1]):
        net = f"rx_sync_qn{index}"
        expected = {(name, "QN"), (f"u_core.rx_sync_inv{index + 1}", "A"),
                    (STAGES[index + 1], "SI")}
        assert set(netlist.sinks(net)) == expected, f"{net} reaches {netlist.sinks(net)}"
    assert netlist.pins[(STAGES[0], "D")] == block.instance(STAGES[0])["pins"]["D"]


def test_reset_gated_synchronizer_beside_its_scan_out(kupang, scratch):
    block = synchronizer_block("inverter_and_reset", 5)
    plan = PlanRun(kupang, scratch, block, config_text(2))
    chains = plan.check(left_off=LEFT_OFF)["chains"]
    holder = check_run_kept(chains, STAGES)
    print(f"{holder['name']} ends at {holder['scan_out']}: "
          f"{[entry['inst'] for entry in holder['cells']]}")
    assert not [entry for entry in plan.report()["lockups"]
                if entry["from"] in STAGES[:-1]], "a lockup latch follows a stage"


# Run checker on hand-made chains

def chain(name, cells):
    entries = [{"inst": inst, "kind": "lockup" if inst.startswith("ks_lockup") else "flop"}
               for inst in cells]
    return {"name": name, "cells": entries}


GOOD = [chain("chain0", ["u_core.r_reg[0]", *STAGES]),
        chain("chain1", ["u_core.r_reg[1]", "u_core.r_reg[2]"])]

BAD = {
    "ends_inside": [chain("chain0", ["u_core.r_reg[0]", *STAGES[:2]]),
                    chain("chain1", [STAGES[2], "u_core.r_reg[1]"])],
    "reordered": [chain("chain0", ["u_core.r_reg[0]", STAGES[1], STAGES[0], STAGES[2]]),
                  GOOD[1]],
    "lockup_inside": [chain("chain0", ["u_core.r_reg[0]", STAGES[0], "ks_lockup_0_0",
                                       *STAGES[1:]]), GOOD[1]],
    "register_inside": [chain("chain0", [STAGES[0], "u_core.r_reg[0]", *STAGES[1:]]),
                        GOOD[1]],
    "stage_missing": [chain("chain0", ["u_core.r_reg[0]", STAGES[0], STAGES[2]]), GOOD[1]],
}


def test_run_checker_passes_a_whole_run():
    print(f"{[entry['inst'] for entry in GOOD[0]['cells']]}")
    assert check_run_kept(copy.deepcopy(GOOD), STAGES)["name"] == "chain0"


@pytest.mark.parametrize("fault", list(BAD))
def test_run_checker_catches(fault):
    with pytest.raises(AssertionError) as caught:
        check_run_kept(copy.deepcopy(BAD[fault]), STAGES)
    print(f"{fault}: {caught.value}")


# Plain shift registers of one clock

def shift_register_block(length, others, feeder, chains):
    block = Block(width_um=60.0, height_um=40.5)
    block.add_clock("clk_core")
    block.add_scan_ports(chains, y_spread=[12.0, 24.0, 36.0][:chains])
    reset = reset_synchronizer(block)
    names = [f"u_core.shift_reg[{index}]" for index in range(length)]

    # Feed the first stage from a register of the same clock
    block.add_register("u_core.load_reg", "DFFHQNx1", (6.0, 20.0), q="load_qn")
    d_net = block.inverter("u_core.shift_inv0", "load_qn", net="shift_d0")
    if feeder == "reset_gate":
        d_net = block.logic("u_core.shift_rst", {"A": d_net, "B": reset}, net="shift_g0")

    # Chain the stages through inverters along one row
    for index, name in enumerate(names):
        last = index == length - 1
        q_net = None if last else f"shift_qn{index}"
        block.add_register(name, "DFFHQNx1", (10.0 + 4.0 * index, 20.0), d=d_net, q=q_net)
        if not last:
            d_net = block.inverter(f"u_core.shift_inv{index + 1}", q_net,
                                   net=f"shift_d{index + 1}")
    place_grid(block, [f"u_core.r_reg[{index}]" for index in range(others)], columns=4,
               origin_um=(8.0, 30.0), pitch_um=(9.0, 4.05))
    return block, names


@pytest.mark.parametrize("feeder", ["inverter", "reset_gate"])
@pytest.mark.parametrize("length,others,chains", [(10, 3, 2), (12, 2, 3), (9, 4, 2)])
def test_same_clock_shift_register_is_balanced(kupang, scratch, feeder, length, others, chains):
    block, names = shift_register_block(length, others, feeder, chains)
    count = length + others + 1
    floor = count // chains
    print(f"{length}-stage shift register among {count} registers on {chains} chains "
          f"of {floor} or {floor + 1}")
    assert length > floor + 1, "the shift register must be longer than any balanced chain"
    plan = PlanRun(kupang, scratch, block, config_text(chains))
    lengths = sorted(chain["length"] for chain in plan.check(left_off=LEFT_OFF)["chains"])
    print(f"lengths {lengths}")
    extra = count % chains
    assert lengths == sorted([floor] * (chains - extra) + [floor + 1] * extra)
