# Chain file, SCANDEF and change list of a stitch

import re

import pytest

from .blocks import Block, config_text, place_grid
from .checks import PlanRun
from .kit import cell, library_json
from .readers import CHANGE_LIST_TITLE


def two_clock_block(core, tx, chains=2, falling=0):
    block = Block()
    block.add_clock("clk_core")
    block.add_clock("clk_tx")
    block.add_scan_ports(chains)
    place_grid(block, [f"u_core.r_reg[{index}]" for index in range(core)], columns=5,
               origin_um=(6.0, 4.0))
    place_grid(block, [f"u_tx.t_reg[{index}]" for index in range(tx)], clock="clk_tx",
               columns=5, origin_um=(6.0, 24.0))
    place_grid(block, [f"u_core.f_reg[{index}]" for index in range(falling)], columns=5,
               base="DFFLQNx1", origin_um=(9.0, 14.0))
    return block


# Chain file

@pytest.mark.parametrize("core,tx", [(2, 1), (2, 2), (3, 2)])
def test_parity_runs_from_scan_in(kupang, scratch, core, tx):
    block = two_clock_block(core, tx, chains=1)
    plan = PlanRun(kupang, scratch, block, config_text(1))
    chain = plan.check()["chains"][0]
    print(f"{[(entry['inst'], entry['parity']) for entry in chain['cells']]}, "
          f"out_parity {chain['out_parity']}")
    flops = 0
    for entry in chain["cells"]:
        flops += entry["kind"] == "flop"
        assert entry["parity"] == flops % 2, f"{entry['inst']} parity {entry['parity']}"
    assert chain["out_parity"] == (core + tx) % 2
    assert chain["length"] == core + tx
    assert len(chain["cells"]) == core + tx + 1, "expected one lockup between the clocks"


def test_shift_section_names_controls_and_clocks(kupang, scratch):
    block = two_clock_block(4, 3)
    plan = PlanRun(kupang, scratch, block, config_text(2))
    shift = plan.check()["shift"]
    print(f"shift: {shift}")
    assert shift["scan_enable"] == "scan_en"
    assert shift["controls"] == {"scan_en": 1, "test_mode": 1}
    assert sorted(shift["clocks"]) == ["clk_core", "clk_tx"]
    assert shift["period_ns"] == 10.0


def test_twin_keeps_drive_and_edge(kupang, scratch):
    block = Block()
    block.add_clock("clk_core")
    block.add_scan_ports(1)
    masters = ["DFFHQNx1", "DFFHQNx2", "DFFHQNx3", "DFFLQNx1", "DFFLQNx2", "DFFLQNx3"]
    for index, base in enumerate(masters):
        block.add_register(f"u_core.d_reg[{index}]", base, (6.0 + 6.0 * index, 10.0))
    plan = PlanRun(kupang, scratch, block, config_text(1))
    chain = plan.check()["chains"][0]
    library = library_json()
    for entry in chain["cells"]:
        original = plan.block.instance(entry["inst"])["master"]
        print(f"{entry['inst']}: {original} to {entry['master']}")
        assert entry["master"] == library["cells"][original]["twin"]


# SCANDEF

def test_scandef_gives_every_chain_in_traced_order(kupang, scratch):
    block = two_clock_block(6, 5, chains=2, falling=3)
    plan = PlanRun(kupang, scratch, block, config_text(2))
    chain_file = plan.check()
    text = plan.path(".scandef").read_text()
    assert re.search(r"^\s*DESIGN\s+unit_top\s*;", text, re.M)
    assert re.search(r"^\s*SCANCHAINS\s+2\s*;", text, re.M)
    assert "FLOATING" not in text
    lockups = [entry for chain in chain_file["chains"] for entry in chain["cells"]
               if entry["kind"] == "lockup"]
    assert lockups, "the case was meant to need a lockup latch"
    for chain in chain_file["chains"]:
        items = plan.scandef()[chain["name"]]["groups"][0][1]
        for item in items:
            lockup = item["inst"].startswith("ks_lockup_")
            assert item["bits"] == (0 if lockup else 1), f"{item['inst']} BITS {item['bits']}"
        print(f"{chain['name']}: {[item['inst'] for item in items]}")


# Change list

def test_change_list_frame(kupang, scratch):
    block = two_clock_block(4, 3)
    plan = PlanRun(kupang, scratch, block, config_text(2))
    plan.check()
    title, edits = plan.change_list()
    print(f"{len(edits)} edits, first {edits[0]}, last {edits[-1]}")
    assert title == CHANGE_LIST_TITLE
    assert edits[0] == ("begin", "unit_top", "stitch")
    assert edits[-1] == ("legalized",)
    assert [edit for edit in edits if edit[0] in ("begin", "legalized")] == \
        [edits[0], edits[-1]]
    assert not [edit for edit in edits if edit[0] in ("place", "end")], \
        "the planner wrote lines that belong to the legalizer"


def test_swaps_keep_instance_names(kupang, scratch):
    block = two_clock_block(4, 3, falling=2)
    plan = PlanRun(kupang, scratch, block, config_text(2))
    plan.check()
    registers = {entry["name"]: entry["master"] for entry in block.registers()}
    swaps = [edit for edit in plan.edits() if edit[0] == "swap"]
    assert sorted(edit[1] for edit in swaps) == sorted(registers)
    for _, inst, old, new in swaps:
        assert old == registers[inst]
        assert new == library_json()["cells"][old]["twin"]
    touched = [edit for edit in plan.edits()
               if edit[0] in ("add_inst", "remove_inst") and edit[1] in registers]
    assert not touched, f"registers removed or recreated: {touched}"


def test_scan_and_enable_pins_are_wired(kupang, scratch):
    block = two_clock_block(4, 3)
    plan = PlanRun(kupang, scratch, block, config_text(2))
    plan.check()
    netlist = plan.netlist()
    for entry in block.registers():
        name = entry["name"]
        assert netlist.pins.get((name, "SE")) == "scan_en", f"{name} SE"
        assert (name, "SI") in netlist.pins, f"{name} SI is unconnected"


def test_scan_out_ports_leave_their_tie_nets(kupang, scratch):
    block = two_clock_block(4, 3)
    plan = PlanRun(kupang, scratch, block, config_text(2))
    chains = plan.check()["chains"]
    netlist = plan.netlist()
    edits = plan.edits()
    for index, chain in enumerate(chains):
        port = chain["scan_out"]
        tie = f"scan_out_tie_{port[port.index('[') + 1:-1]}"
        last = chain["cells"][-1]
        net = netlist.pins[(last["inst"], last["so"])]
        assert netlist.ports[port] in (net, netlist.past_scan_out_buffer(net, port))
        assert netlist.ports[port] not in netlist.constants
        assert edits.index(("disconnect_port", port, tie)) < \
            [position for position, edit in enumerate(edits)
             if edit[:2] == ("connect_port", port)][0]


def test_new_names_carry_chain_index(kupang, scratch):
    block = two_clock_block(5, 5, chains=2, falling=2)
    plan = PlanRun(kupang, scratch, block, config_text(2))
    chains = plan.check()["chains"]
    for index, chain in enumerate(chains):
        for entry in chain["cells"]:
            if entry["kind"] == "lockup":
                print(f"{chain['name']}: {entry['inst']}")
                assert re.fullmatch(rf"ks_lockup_{index}_\d+", entry["inst"])
    for edit in plan.edits():
        if edit[0] == "add_net":
            assert re.fullmatch(r"ks_\d+_\d+", edit[1]), f"new net {edit[1]}"
        if edit[0] == "add_inst":
            assert re.fullmatch(r"ks_(lockup|scanout|delay)_\d+_\d+", edit[1]), \
                f"new cell {edit[1]}"
