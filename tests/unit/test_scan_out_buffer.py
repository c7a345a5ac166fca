# Scan-out buffer

import re

import pytest

from .blocks import Block, config_text, place_grid
from .checks import PlanRun, check_scandef_matches, file_digest
from .kit import cell, library_json
from .previous_helpers import PreviousRun, old_chain, place_row, row_block
from .stitched import ReorderRun, StitchedBlock, check_positions

PREFIX = "ks_scanout_"
DEFAULT_BUFFER = cell("BUFx2")
TWIN = cell("SDFHx1")
MARGIN = 0.010


def buffer_pins(master):
    entry = library_json()["cells"][master]
    return entry["input"], entry["output"]


def chain_index(plan, chain):
    return plan.config["scan_out"].index(chain["scan_out"])


def last_register(chain):
    return [entry["inst"] for entry in chain["cells"] if entry["kind"] == "flop"][-1]


def added_nets(plan):
    return {edit[1] for edit in plan.edits() if edit[0] == "add_net"}


def scan_out_buffers(plan):
    return {inst: master for inst, master in plan.netlist().added.items()
            if inst.startswith(PREFIX)}


def snapshot_loads(block, net):
    return {tuple(load) for load in block.nets[net]["loads"]}


def trace_to_port(netlist, scan_in, scan_out, pins=buffer_pins(DEFAULT_BUFFER)):
    """The chain cells from SCAN_IN, and the scan-out buffer, if any, between the last cell
    and SCAN_OUT."""
    net = netlist.ports.get(scan_in)
    cells = []
    while True:
        sinks = [inst for inst, pin in netlist.sinks(net) if pin == netlist.scan_input(inst)]
        if len(sinks) > 1:
            raise AssertionError(f"net {net} forks to the scan inputs of {sinks}")
        if sinks:
            if sinks[0] in cells:
                raise AssertionError(f"the chain from {scan_in} loops at {sinks[0]}")
            cells.append(sinks[0])
            net = netlist.pins.get((sinks[0], netlist.scan_output(sinks[0])))
            continue
        if netlist.ports.get(scan_out) == net:
            return cells, None
        buffers = [inst for inst, pin in netlist.sinks(net)
                   if inst.startswith(PREFIX) and pin == pins[0]]
        if len(buffers) != 1:
            raise AssertionError(f"the chain from {scan_in} stops on net {net} after "
                                 f"{cells[-1:]}, with scan-out buffers {buffers} and "
                                 f"{scan_out} on {netlist.ports.get(scan_out)}")
        output = netlist.pins.get((buffers[0], pins[1]))
        if netlist.ports.get(scan_out) != output:
            raise AssertionError(f"{buffers[0]} drives {output}, but {scan_out} is on "
                                 f"{netlist.ports.get(scan_out)}")
        return cells, buffers[0]


def check_buffered_end(plan, chain, master=DEFAULT_BUFFER):
    """The scan-out port of CHAIN hangs on a buffer of its own, fed from the last register."""
    netlist = plan.netlist()
    index = chain_index(plan, chain)
    port = chain["scan_out"]
    last = last_register(chain)
    register_net = plan.block.instance(last)["pins"]["QN"]
    input_pin, output_pin = buffer_pins(master)

    # Check the one buffer of this chain and its master
    named = sorted(inst for inst in scan_out_buffers(plan) if inst.startswith(f"{PREFIX}{index}_"))
    assert len(named) == 1, f"{chain['name']} has scan-out buffers {named}, expected one"
    buffer = named[0]
    assert re.fullmatch(rf"{PREFIX}{index}_\d+", buffer), f"buffer named {buffer}"
    assert netlist.added[buffer] == master, f"{buffer} is a {netlist.added[buffer]}"

    # Check its pins and the port's new net
    assert netlist.pins.get((buffer, input_pin)) == register_net, \
        f"{buffer} {input_pin} is on {netlist.pins.get((buffer, input_pin))}, " \
        f"not on {last}'s output {register_net}"
    output = netlist.pins.get((buffer, output_pin))
    assert output and output != register_net, f"{buffer} {output_pin} is on {output}"
    assert output in added_nets(plan), f"{buffer} drives {output}, which the pass did not add"
    assert re.fullmatch(rf"ks_{index}_\d+", output), f"new net named {output}"
    assert netlist.ports.get(port) == output, f"{port} is on {netlist.ports.get(port)}"
    assert netlist.sinks(output) == [(buffer, output_pin)], \
        f"{output} holds {netlist.sinks(output)} beside the port"

    # Check that the register's net keeps its loads and gains the buffer input alone
    on_register_net = set(netlist.sinks(register_net)) - {(last, "QN")}
    assert on_register_net == snapshot_loads(plan.block, register_net) | {(buffer, input_pin)}, \
        f"{register_net} holds {sorted(on_register_net)}"
    assert netlist.ports.get(port) != register_net
    return buffer


def check_direct_end(plan, chain):
    """The scan-out port of CHAIN sits on the last register's own net, with no buffer."""
    netlist = plan.netlist()
    index = chain_index(plan, chain)
    last = last_register(chain)
    register_net = plan.block.instance(last)["pins"]["QN"]
    named = [inst for inst in scan_out_buffers(plan) if inst.startswith(f"{PREFIX}{index}_")]
    assert not named, f"{chain['name']} ends on {last}, which drives nothing else, " \
                      f"but has scan-out buffers {named}"
    assert netlist.ports.get(chain["scan_out"]) == register_net, \
        f"{chain['scan_out']} is on {netlist.ports.get(chain['scan_out'])}, not {register_net}"


def check_traced(plan, master=DEFAULT_BUFFER):
    """Every chain traces through the edits as the chain file lists it, buffer left out."""
    netlist = plan.netlist()
    buffers = {}
    for chain in plan.chains()["chains"]:
        cells, buffer = trace_to_port(netlist, chain["scan_in"], chain["scan_out"],
                                      buffer_pins(master))
        listed = [entry["inst"] for entry in chain["cells"]]
        assert cells == listed, f"{chain['name']} traces as {cells}, listed {listed}"
        buffers[chain["name"]] = buffer
        print(f"{chain['name']}: ends on {listed[-1]}, scan-out buffer {buffer}")
    return buffers


def drives_logic(plan, chain):
    """Whether the last register of CHAIN drives anything besides the chain."""
    return bool(snapshot_loads(plan.block, plan.block.instance(last_register(chain))["pins"]["QN"]))


# Blocks

def loaded_block(count=12, chains=2):
    """Registers on a grid, each driving logic of its own."""
    block = Block()
    block.add_clock("clk_core")
    block.add_scan_ports(chains)
    place_grid(block, [f"u_core.r_reg[{index}]" for index in range(count)])
    return block


def add_unloaded(block, names, y_um, x_um=8.0, pitch_um=7.0, **options):
    """Registers whose outputs serve nothing yet, so the chain is their only load."""
    for index, name in enumerate(names):
        block.add_register(name, "DFFHQNx1", (x_um + index * pitch_um, y_um),
                           q=f"{name}_q", **options)
    return list(names)


def unloaded_block(count=12, chains=2):
    block = Block()
    block.add_clock("clk_core")
    block.add_scan_ports(chains)
    for row in range(2):
        add_unloaded(block, [f"u_core.r_reg[{row * 6 + index}]" for index in range(count // 2)],
                     10.0 + 20.0 * row)
    return block


def mixed_block():
    """A row of loaded registers beside scan port 0 and a row of unloaded ones beside port 1."""
    block = Block()
    block.add_clock("clk_core")
    block.add_scan_ports(2)
    height = block.die[3] / 1000
    place_grid(block, [f"u_core.l_reg[{index}]" for index in range(6)],
               origin_um=(8.0, height / 3), pitch_um=(7.0, 4.05))
    add_unloaded(block, [f"u_core.u_reg[{index}]" for index in range(6)], 2 * height / 3)
    return block


def stitch(kupang, scratch, block, chains=2, **options):
    plan = PlanRun(kupang, scratch, block, config_text(chains, **options))
    return plan.succeeded()


# Stitch

def test_loaded_last_register_drives_the_port_through_a_buffer(kupang, scratch):
    plan = stitch(kupang, scratch, loaded_block())
    for chain in plan.chains()["chains"]:
        assert drives_logic(plan, chain), f"fixture: {last_register(chain)} drives nothing"
        buffer = check_buffered_end(plan, chain)
        print(f"{chain['name']}: {last_register(chain)} drives {chain['scan_out']} "
              f"through {buffer}")
    assert len(scan_out_buffers(plan)) == 2, f"buffers {scan_out_buffers(plan)}"
    check_traced(plan)


def test_buffer_sits_right_of_the_last_register(kupang, scratch):
    plan = stitch(kupang, scratch, loaded_block())
    netlist = plan.netlist()
    twin_width = plan.block.masters()[TWIN]["width"]
    for chain in plan.chains()["chains"]:
        last = plan.block.instance(last_register(chain))
        buffer = check_buffered_end(plan, chain)
        x, y, orient = netlist.locations[buffer]
        print(f"{buffer} at ({x}, {y}) {orient}, {last['name']} at {last['location']}")
        assert (y, orient) == (last["location"][1], last["orient"]), \
            f"{buffer} is in another row than {last['name']}"
        assert x == last["location"][0] + twin_width, \
            f"{buffer} is at x {x}, not beside the right edge of {last['name']}'s twin " \
            f"at {last['location'][0] + twin_width}"


def test_buffer_sits_left_of_a_last_register_at_the_core_edge(kupang, scratch):
    block = Block()
    block.add_clock("clk_core")
    block.add_scan_ports(1)
    twin_width = block.masters()[TWIN]["width"]
    buffer_width = block.masters()[DEFAULT_BUFFER]["width"]
    edge_x_um = (block.core[2] - twin_width) / 1000
    block.add_register("u_core.mid_reg", "DFFHQNx1", (30.0, 20.0))
    edge = block.add_register("u_core.edge_reg", "DFFHQNx1", (edge_x_um, 20.0))
    assert edge["location"][0] + twin_width == block.core[2], "fixture: twin short of the edge"
    print(f"the twin of u_core.edge_reg ends at the core's right edge, x {block.core[2]}")

    segment = {"name": "to_edge", "cells": ["u_core.mid_reg", "u_core.edge_reg"]}
    plan = stitch(kupang, scratch, block, chains=1, segment=segment)
    chain = plan.chains()["chains"][0]
    assert last_register(chain) == "u_core.edge_reg"
    buffer = check_buffered_end(plan, chain)
    x, y, orient = plan.netlist().locations[buffer]
    print(f"{buffer} at ({x}, {y}) {orient}")
    assert (y, orient) == (edge["location"][1], edge["orient"])
    assert x + buffer_width == edge["location"][0], \
        f"{buffer} spans x {x} to {x + buffer_width}, not beside the left edge of " \
        f"u_core.edge_reg at {edge['location'][0]}"


def test_last_register_that_drives_only_the_chain_gets_no_buffer(kupang, scratch):
    plan = stitch(kupang, scratch, unloaded_block())
    for chain in plan.chains()["chains"]:
        assert not drives_logic(plan, chain), f"fixture: {last_register(chain)} drives logic"
        check_direct_end(plan, chain)
    assert scan_out_buffers(plan) == {}
    buffers = check_traced(plan)
    assert set(buffers.values()) == {None}


def test_only_chains_whose_last_register_drives_logic_get_a_buffer(kupang, scratch):
    plan = stitch(kupang, scratch, mixed_block())
    ends = {}
    for chain in plan.chains()["chains"]:
        ends[chain["name"]] = drives_logic(plan, chain)
        if ends[chain["name"]]:
            check_buffered_end(plan, chain)
        else:
            check_direct_end(plan, chain)
    print(f"last register drives logic: {ends}")
    assert sorted(ends.values()) == [False, True], \
        f"fixture: the chains do not split into loaded and unloaded ends ({ends})"
    check_traced(plan)
    assert plan.report()["figures"]["scan_out_buffers"] == 1


# Configuration

def test_empty_scan_out_buffer_places_none(kupang, scratch):
    plan = stitch(kupang, scratch, loaded_block(), cells={"scan_out_buffer": ""})
    for chain in plan.chains()["chains"]:
        assert drives_logic(plan, chain)
        check_direct_end(plan, chain)
    assert scan_out_buffers(plan) == {}
    assert plan.report()["figures"]["scan_out_buffers"] == 0


def test_configured_scan_out_buffer_master_is_used(kupang, scratch):
    master = cell("HB2xp67")
    plan = stitch(kupang, scratch, loaded_block(), cells={"scan_out_buffer": master})
    for chain in plan.chains()["chains"]:
        check_buffered_end(plan, chain, master=master)
    check_traced(plan, master=master)


NOT_BUFFERS = {
    "flop": cell("SDFHx1"),
    "latch": cell("DLLx1"),
    "inverter": cell("INVx1"),
    "tie_cell": cell("TIELOx1"),
    "unknown_cell": cell("BUFx99"),
}


@pytest.mark.parametrize("case", NOT_BUFFERS)
def test_scan_out_buffer_that_is_no_buffer_is_an_input_error(kupang, scratch, case):
    master = NOT_BUFFERS[case]
    print(f"scan_out_buffer = {master} ({case})")
    plan = PlanRun(kupang, scratch, loaded_block(),
                   config_text(2, cells={"scan_out_buffer": master}))
    plan.input_error()
    assert master in plan.run.stderr, f"the error does not name {master}: {plan.run.stderr}"


# Report, chain file and SCANDEF

def test_report_counts_the_buffers_and_the_chain_outputs_leave_them_out(kupang, scratch):
    plan = stitch(kupang, scratch, loaded_block(count=15, chains=3), chains=3)
    buffers = scan_out_buffers(plan)
    figures = plan.report()["figures"]
    print(f"scan_out_buffers {figures.get('scan_out_buffers')}, added {sorted(buffers)}")
    assert len(buffers) == 3
    assert figures.get("scan_out_buffers") == len(buffers), f"figures {figures}"

    # Check that the chain file and SCANDEF name registers alone, as the trace finds them
    chain_file = plan.chains()
    listed = [entry["inst"] for chain in chain_file["chains"] for entry in chain["cells"]]
    assert not [name for name in listed if name.startswith(PREFIX)], f"chain file lists {listed}"
    for chain in chain_file["chains"]:
        assert chain["out_parity"] == chain["cells"][-1]["parity"], \
            f"{chain['name']} out_parity counts the buffer"
    scandef = plan.scandef()
    named = [item["inst"] for entry in scandef.values() for _, items in entry["groups"]
             for item in items]
    assert not [name for name in named if name.startswith(PREFIX)], f"SCANDEF lists {named}"
    check_scandef_matches(scandef, chain_file)
    check_traced(plan)


# Row capacity

ROW_Y_UM = 20.0


def capacity_block(free_sites):
    """One chain over two clocks in one row, with FREE_SITES free in that row and none
    elsewhere, so that no row can lend room."""
    block = Block()
    block.add_clock("clk_core")
    block.add_clock("clk_tx")
    block.add_scan_ports(1)
    place_grid(block, ["u_core.r_reg[0]", "u_core.r_reg[1]"], columns=2,
               origin_um=(8.0, ROW_Y_UM), pitch_um=(7.0, 0.0))
    place_grid(block, ["u_tx.t_reg[0]", "u_tx.t_reg[1]"], clock="clk_tx", columns=2,
               origin_um=(36.0, ROW_Y_UM), pitch_um=(7.0, 0.0))
    row = block.row_of_um(ROW_Y_UM)
    for other in range(block.row_count):
        block.set_free(other, [])
    block.set_free(row, [(40.0, 40.0 + free_sites * 0.054)])
    return block, row


# Sites in the row: four twins of 5 more sites each and one DLLx1 of 15 sites
TWINS_AND_LOCKUP = 4 * 5 + 15
BUFFER_SITES = 5


def capacity_run(kupang, scratch, free_sites):
    block, row = capacity_block(free_sites)
    print(f"ROW_{row} has {free_sites} free sites; twins and lockup need {TWINS_AND_LOCKUP}, "
          f"the buffer {BUFFER_SITES} more")
    return PlanRun(kupang, scratch, block, config_text(1)), row


def check_stopped(plan, row):
    run = plan.run
    assert run.returncode == 3, run.describe()
    assert f"ROW_{row}" in run.stderr, f"the message does not name ROW_{row}: {run.stderr}"
    assert plan.results() == [], f"results written: {plan.results()}"
    for path, digest in plan.input_digests:
        assert file_digest(path) == digest, f"{path} changed"


def test_row_one_site_short_of_the_twins_and_lockup_stops_the_pass(kupang, scratch):
    plan, row = capacity_run(kupang, scratch, TWINS_AND_LOCKUP - 1)
    check_stopped(plan, row)


def test_row_that_holds_the_twins_and_lockup_but_not_the_buffer_stops_the_pass(kupang, scratch):
    plan, row = capacity_run(kupang, scratch, TWINS_AND_LOCKUP)
    check_stopped(plan, row)


def test_row_with_room_for_the_buffer_is_stitched(kupang, scratch):
    plan, _ = capacity_run(kupang, scratch, TWINS_AND_LOCKUP + BUFFER_SITES)
    plan.succeeded()
    figures = plan.report()["figures"]
    print(f"lockups {figures['lockups']}, swapped {figures['swapped']}")
    assert (figures["lockups"], figures["swapped"]) == (1, 4), \
        f"fixture: the row's demand differs from {TWINS_AND_LOCKUP} sites ({figures})"
    check_buffered_end(plan, plan.chains()["chains"][0])


def test_row_without_room_for_the_buffer_is_stitched_when_none_is_placed(kupang, scratch):
    block, _ = capacity_block(TWINS_AND_LOCKUP)
    plan = PlanRun(kupang, scratch, block, config_text(1, cells={"scan_out_buffer": ""}))
    plan.succeeded()
    assert scan_out_buffers(plan) == {}


# Incremental stitch

A = [f"u_core.a_reg[{index}]" for index in range(4)]
B = [f"u_core.b_reg[{index}]" for index in range(4)]


def previous_block(with_buffer):
    """The new netlist of a drop, with a scan-out buffer of an earlier pass if asked."""
    block = row_block([8.0, 24.0])
    place_row(block, A, 8.0)
    place_row(block, B, 24.0)
    if with_buffer:
        # Move scan_out[0] from its tie net onto the buffer, as an earlier stitch left it
        block.load(block.instance(A[-1])["pins"]["QN"], "ks_scanout_0_0", "A")
        block.drive("ks_0_0", "ks_scanout_0_0", "Y")
        tie = block.nets.pop("scan_out_tie_0")
        print(f"scan_out[0] leaves its tie net, driven by {tie['driver'][0]}")
        block.load("ks_0_0", "PORT", "scan_out[0]")
        next(port for port in block.ports if port["name"] == "scan_out[0]")["net"] = "ks_0_0"
    return block


def previous_chains():
    return [old_chain(0, A), old_chain(1, B)]


def test_incremental_stitch_accepts_the_drop_without_earlier_cells(kupang, scratch):
    plan = PreviousRun(kupang, scratch, previous_block(False), config_text(2), previous_chains())
    plan.succeeded()
    figures = plan.report()["figures"]
    print(f"kept {figures['registers_kept']}, changed {figures['registers_changed']}")
    assert figures["registers_kept"] == 8


def test_incremental_stitch_buffers_loaded_chain_ends(kupang, scratch):
    plan = PreviousRun(kupang, scratch, previous_block(False), config_text(2), previous_chains())
    plan.succeeded()
    for chain in plan.chains()["chains"]:
        assert drives_logic(plan, chain)
        check_buffered_end(plan, chain)
    assert plan.report()["figures"].get("scan_out_buffers") == 2


def test_incremental_stitch_refuses_a_design_with_a_scan_out_buffer(kupang, scratch):
    plan = PreviousRun(kupang, scratch, previous_block(True), config_text(2), previous_chains())
    plan.input_error()
    print(plan.run.stderr.strip())
    assert "ks_scanout_0_0" in plan.run.stderr, plan.run.describe()


# Reorder pass

BASE = 0.200
ROW_A = 10.0
RIGHT = 62.0
CHAIN = [f"u_core.a_reg[{index}]" for index in range(6)]
EARLY = CHAIN[2]
OLD_LAST = CHAIN[-1]
BUFFER = "ks_scanout_0_0"
BUFFER_NET = "ks_0_0"


def buffered_chain():
    """One stitched chain whose scan-out port hangs on a scan-out buffer, with an early
    register in the middle that only the end of the chain can take without missing hold."""
    stitched = StitchedBlock()
    for index, name in enumerate(CHAIN):
        stitched.add(name, (10.0 + 4.0 * index, ROW_A))

    # Clock one register early, so that a hop out of it misses hold wherever it leads to
    # a register
    stitched.late(EARLY, BASE - 0.120)
    stitched.chain(CHAIN, (0.0, ROW_A), (RIGHT, ROW_A))
    stitched.build()

    # Put the buffer between the last register and the port, as the stitch leaves it
    block = stitched.block
    last = block.instance(OLD_LAST)
    register_net = last["pins"]["QN"]
    block.nets[register_net]["loads"].remove(["PORT", "scan_out[0]"])
    block.load(register_net, BUFFER, "A")
    block.drive(BUFFER_NET, BUFFER, "Y")
    block.load(BUFFER_NET, "PORT", "scan_out[0]")
    next(port for port in block.ports if port["name"] == "scan_out[0]")["net"] = BUFFER_NET
    block.own_names = {"nets": sorted(block.own_names["nets"] + [BUFFER_NET]),
                       "instances": sorted(block.own_names["instances"] + [BUFFER])}
    location = [last["location"][0] + block.masters()[TWIN]["width"], last["location"][1]]
    port_buffers = [{"name": BUFFER, "master": DEFAULT_BUFFER, "input": ["A", register_net],
                     "output": ["Y", BUFFER_NET], "fanout": 1,
                     "x": location[0], "y": location[1]}]
    snapshot = block.snapshot
    block.snapshot = lambda: dict(snapshot(), port_buffers=port_buffers)
    return stitched, location


@pytest.fixture
def reordered(kupang, scratch):
    stitched, location = buffered_chain()
    run = ReorderRun(kupang, scratch, stitched, config_text(1, margins={"hold_ns": MARGIN}))
    run.succeeded()
    order = run.order()["chain0"]
    print(f"chain0 was {CHAIN}, is {order}")
    assert order[-1] != OLD_LAST, \
        f"fixture: the pass kept {OLD_LAST} last, so the case proves nothing"
    return run, location


def test_reorder_moves_the_buffer_input_to_the_new_last_register(reordered):
    run, location = reordered
    netlist = run.netlist()
    new_last = run.order()["chain0"][-1]
    old_net = run.block.instance(OLD_LAST)["pins"]["QN"]
    new_net = run.block.instance(new_last)["pins"]["QN"]

    # Check the buffer's input and output
    assert netlist.pins.get((BUFFER, "A")) == new_net, \
        f"{BUFFER} A is on {netlist.pins.get((BUFFER, 'A'))}, not on {new_last}'s {new_net}"
    assert (BUFFER, "A") not in netlist.sinks(old_net)
    assert netlist.pins.get((BUFFER, "Y")) == BUFFER_NET
    assert netlist.ports.get("scan_out[0]") == BUFFER_NET, \
        f"scan_out[0] is on {netlist.ports.get('scan_out[0]')}"

    # Check that the buffer stays where it was placed
    touched = [edit for edit in run.edits() if edit[0] in ("add_inst", "remove_inst", "place")
               and edit[1] == BUFFER]
    assert not touched, f"the pass moved or replaced {BUFFER}: {touched}"
    assert BUFFER not in netlist.removed

    # Check the chain against the trace and the chain file
    check_positions(run.before, run.chains(), run.stitched.domains)
    cells, buffer = trace_to_port(netlist, "scan_in[0]", "scan_out[0]")
    assert buffer == BUFFER
    listed = [entry["inst"] for entry in run.chains()["chains"][0]["cells"]]
    assert [inst for inst in cells if not inst.startswith("ks_delay_")] == listed, \
        f"chain0 traces as {cells}, listed {listed}"
    check_scandef_matches(run.scandef(), run.chains())
    new_at = run.block.instance(new_last)["location"]
    reach = (abs(new_at[0] - location[0]) + abs(new_at[1] - location[1])) / 1000
    print(f"{BUFFER} stays at {location}, now fed by {new_last} at {new_at}, {reach} um away")


def test_reorder_counts_the_buffer_as_a_scan_load(reordered):
    run, _ = reordered
    netlist = run.netlist()
    block = run.block
    scan_pins = {(name, "SI") for name in CHAIN} | {(BUFFER, "A")}

    # Check that every register keeps its functional loads and nothing else moves
    for name in CHAIN:
        net = block.instance(name)["pins"]["QN"]
        before = snapshot_loads(block, net) - scan_pins
        after = set(netlist.sinks(net)) - {(name, "QN")} - scan_pins
        assert after == before, f"{name}'s net {net} held {sorted(before)}, now {sorted(after)}"

    # Check that the old last register's net loses the buffer and keeps its own load
    old_net = block.instance(OLD_LAST)["pins"]["QN"]
    functional = snapshot_loads(block, old_net) - scan_pins
    print(f"{OLD_LAST} drives {sorted(functional)} beside the chain")
    assert functional, f"fixture: {OLD_LAST} drives no logic"
    assert (BUFFER, "A") not in netlist.sinks(old_net), f"{BUFFER} stays on {old_net}"

    # Check that the port meets neither register directly
    new_net = block.instance(run.order()["chain0"][-1])["pins"]["QN"]
    assert netlist.ports.get("scan_out[0]") not in (old_net, new_net), \
        f"scan_out[0] is on {netlist.ports.get('scan_out[0]')}"
