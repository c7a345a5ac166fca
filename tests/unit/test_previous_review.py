# Incremental stitch: design review cases P1 to P4, and refusals through the database

import json

import pytest

from conftest import run_tool
from .blocks import Block, DBU, config_text
from .checks import PlanRun, assert_input_error, file_digest
from .database import PlacedDesign, database_inputs, pass_options, unstitched_design
from .stitched import ReorderRun, StitchedBlock

WEIGHT_UM = 10.0
MARGIN = 0.010
BASE = 0.200


def scandef_text(design, chains):
    """A SCANDEF as the reorder pass writes it, one ORDERED list per chain."""
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;',
             f"DESIGN {design} ;", f"SCANCHAINS {len(chains)} ;"]
    for index, names in enumerate(chains):
        lines += [f"- chain{index}", f"  + PARTITION chain{index}",
                  f"  + START PIN scan_in[{index}]", "  + ORDERED"]
        lines += [f"    {name} ( IN SI ) ( OUT QN ) ( BITS 1 )" for name in names]
        lines.append(f"  + STOP PIN scan_out[{index}] ;")
    lines += ["END SCANCHAINS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def stitch_previous(kupang, folder, block, config, chains, margin=None):
    folder.mkdir(parents=True, exist_ok=True)
    scandef = folder / "previous.scandef"
    scandef.write_text(scandef_text(block.design, chains))
    options = ["--previous", scandef]
    if margin is not None:
        options += ["--keep-order-margin", str(margin)]
    return PlanRun(kupang, folder, block, config, options=options)


def scan_port(block, index, in_at, out_at):
    """One pair of scan ports, each at (side, y in um), the output tied low."""
    right = block.die[2] / DBU
    for name, direction, (side, y_um) in ((f"scan_in[{index}]", "input", in_at),
                                          (f"scan_out[{index}]", "output", out_at)):
        x_um = 0.0 if side == "left" else right
        net = block.tie(0, name=f"scan_out_tie_{index}") if direction == "output" else None
        block.add_port(name, direction, (x_um, y_um), net=net)


def control_ports(block):
    block.add_port("scan_en", "input", (0.0, 0.5))
    block.add_port("test_mode", "input", (0.0, 1.0))


def register_wire_um(run, chain):
    """Wire between consecutive registers of a chain, ports left out."""
    where = {entry["name"]: entry["location"] for entry in run.snapshot["instances"]}
    points = [where[name] for name in run.flop_order(chain)]
    return sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:])) / DBU


def clock_net_hops(run, chain):
    nets = {entry["name"]: entry["pins"]["CLK"] for entry in run.snapshot["instances"]}
    flops = run.flop_order(chain)
    return sum(1 for a, b in zip(flops, flops[1:]) if nets[a] != nets[b])


def orders(run):
    return {chain["scan_in"]: run.flop_order(chain) for chain in run.chains()["chains"]}


def show(run):
    figures = run.report()["figures"]
    print({key: value for key, value in figures.items()
           if key.startswith(("registers_", "chains_", "plain_", "kept_", "scan_"))})
    for line in run.report()["previous"]["chains"]:
        print(line)


# P1: kept chains against a plain stitch

COLUMN_A = [f"u_core.a_reg[{index}]" for index in range(4)]
COLUMN_B = [f"u_core.b_reg[{index}]" for index in range(4)]


def two_columns(moved):
    """Chain 0's registers at x = 10 um (y = 10 to 40), chain 1's at x = 90 um
    (y = 50 to 80), with each chain's ports on its own side at the ends of a column.
    With MOVED the upper two of chain 0 sit at x = 90 um and the lower two of chain 1
    at x = 10 um."""
    block = Block(width_um=100.0, height_um=90.0)
    block.add_clock("clk_core")
    scan_port(block, 0, ("left", 10.0), ("left", 60.0))
    scan_port(block, 1, ("right", 30.0), ("right", 80.0))
    control_ports(block)
    for index, name in enumerate(COLUMN_A):
        x = 90.0 if moved and index >= 2 else 10.0
        block.add_register(name, "DFFHQNx1", (x, 10.0 + 10.0 * index))
    for index, name in enumerate(COLUMN_B):
        x = 10.0 if moved and index < 2 else 90.0
        block.add_register(name, "DFFHQNx1", (x, 50.0 + 10.0 * index))
    return block


def test_kept_split_gives_way_to_the_plain_stitch(kupang, scratch):
    run = stitch_previous(kupang, scratch, two_columns(moved=True), config_text(2),
                          [COLUMN_A, COLUMN_B])
    run.check()
    show(run)
    wire = sum(register_wire_um(run, chain) for chain in run.chains()["chains"])
    print(f"wire between registers {wire:.1f} um, a plain stitch needs 100 um")
    assert wire <= 100.0 * 1.05, f"{wire:.1f} um between registers"

    # Check that the report says what was taken and counts every move
    figures = run.report()["figures"]
    section = run.report()["previous"]
    assert section["taken"] in ("kept", "plain")
    assert figures["plain_stitch_taken"] == (1 if section["taken"] == "plain" else 0)
    assert figures["scan_cost_um"] <= figures["plain_scan_cost_um"] * 1.05 + 0.1
    assert figures["scan_wire_estimate_um"] <= figures["plain_scan_wire_um"] * 1.05 + 0.1
    homes = {name: "scan_in[0]" for name in COLUMN_A} | {name: "scan_in[1]" for name in COLUMN_B}
    away = sorted(name for port, names in orders(run).items() for name in names
                  if homes[name] != port)
    print(f"registers on another chain: {away}")
    assert away, "every register kept its chain"
    assert figures["registers_changed_chain"] == len(away)
    assert figures["registers_changed"] >= len(away)
    if section["taken"] == "kept":
        assert figures["registers_exchanged"] == len(away)


def test_drop_placed_as_before_keeps_every_chain(kupang, scratch):
    run = stitch_previous(kupang, scratch, two_columns(moved=False), config_text(2),
                          [COLUMN_A, COLUMN_B])
    run.check()
    show(run)
    assert orders(run) == {"scan_in[0]": COLUMN_A, "scan_in[1]": COLUMN_B}
    figures = run.report()["figures"]
    assert run.report()["previous"]["taken"] == "kept"
    assert (figures["plain_stitch_taken"], figures["registers_exchanged"],
            figures["registers_changed"], figures["chains_kept_order"]) == (0, 0, 0, 2)


# P2: the clock-net weight in the comparison and the insertion

def row_chain(count, gated, new=()):
    """One chain of COUNT registers along a row at a 2 um pitch, those in GATED behind a
    new clock gate, and NEW registers behind the gate two rows up. Every second register
    sits one row up, because the planner's bucket grid degrades on points in one line."""
    block = Block(width_um=2.0 * count + 20.0, height_um=20.0)
    block.add_clock("clk_core")
    scan_port(block, 0, ("left", 10.0), ("right", 10.0))
    control_ports(block)
    block.add_gate("u_core.cg_new", (block.die[2] / DBU / 2, 15.0))
    names = [f"u_core.r_reg[{index}]" for index in range(count)]
    for index, name in enumerate(names):
        options = {"gate": "u_core.cg_new"} if index in gated else {}
        block.add_register(name, "DFFHQNx1", (10.0 + 2.0 * index, 10.0 + 0.27 * (index % 2)),
                           **options)
    for name, x in new:
        block.add_register(name, "DFFHQNx1", (x, 10.54), gate="u_core.cg_new")
    return block, names


def test_order_comparison_counts_hops_between_clock_nets(kupang, scratch):
    block, names = row_chain(100, gated=set(range(1, 100, 2)))
    run = stitch_previous(kupang, scratch, block, config_text(1), [names])
    run.check()
    show(run)
    line = run.report()["previous"]["chains"][0]
    chain = run.chains()["chains"][0]
    hops = clock_net_hops(run, chain)
    print(f"order {line['order']}, {hops} hops between clock nets")

    # Check that the row order, shortest by distance, loses by the stitch's weight
    assert line["kept_order_um"] < line["fresh_order_um"]
    assert line["order"] == "reordered"
    assert hops <= 3, f"{hops} hops between clock nets"
    assert abs(line["kept_order_cost_um"] - line["kept_order_um"] - WEIGHT_UM * 99) < 0.5
    assert line["fresh_order_cost_um"] * 1.05 < line["kept_order_cost_um"]


def test_new_registers_behind_one_gate_join_each_other(kupang, scratch):
    new = [(f"u_core.n_reg[{index}]", 40.0 + 4.0 * index) for index in range(6)]
    block, names = row_chain(40, gated=set(), new=new)
    run = stitch_previous(kupang, scratch, block, config_text(1), [names], margin=100)
    run.check()
    show(run)
    chain = run.chains()["chains"][0]
    flops = run.flop_order(chain)
    print(f"chain: {flops}")
    assert [name for name in flops if name in names] == names, "the kept order changed"
    positions = sorted(flops.index(name) for name, _ in new)
    assert positions == list(range(positions[0], positions[0] + len(new))), \
        f"new registers at {positions}"
    assert clock_net_hops(run, chain) == 2


# P3: a member of the pre-ordered segment changes edge

SEGMENT = ["s_0", "s_1", "s_2"]
P3_CONFIG = config_text(2, segment={"name": "cfg_shadow", "cells": SEGMENT})


def segment_design():
    """Core registers, a falling register and a three-register segment whose middle
    member now captures on the falling edge, on packed rows of an unstitched block."""
    design = PlacedDesign(row_sites=160, rows=4)
    for index, name in enumerate(["clk_core", "clk_tx", "scan_en", "test_mode", "din"]):
        design.port(name, "input", "left", 0.15 + 0.15 * index)
    for index in range(2):
        design.port(f"scan_in[{index}]", "input", "left", 0.1 + 0.8 * index)
        design.port(f"scan_out[{index}]", "output", "right", 0.1 + 0.8 * index)
    registers = [(f"r_{index}", "DFFHQNx1", index // 4) for index in range(8)]
    registers += [("f_0", "DFFLQNx1", 2)]
    registers += [(name, "DFFLQNx1" if name == "s_1" else "DFFHQNx1", 3) for name in SEGMENT]
    source = "din"
    for name, base, row in registers:
        design.place(f"{name}_dinv", "INVx1", row, A=source, Y=f"{name}_d")
        design.place(name, base, row, CLK="clk_core", D=f"{name}_d", QN=f"{name}_qn")
        design.place(f"{name}_load", "INVx1", row, A=f"{name}_qn", Y=f"{name}_y")
        source = f"{name}_qn"
    for index in range(2):
        design.place(f"scan_out_tie_{index}", "TIELOx1", 2, L=f"scan_out[{index}]")
    return design


def test_segment_member_on_the_other_edge_keeps_the_segment_whole(scratch):
    files = database_inputs(scratch, segment_design(), P3_CONFIG)
    scandef = scratch / "previous.scandef"
    scandef.write_text(scandef_text("unit_top", [["r_0", "r_1", "r_2", "r_3", "f_0"] + SEGMENT,
                                                 ["r_4", "r_5", "r_6", "r_7"]]))
    out = scratch / "out"
    run = run_tool("stitch", *pass_options(files), "--odb", files["odb"], "--previous",
                   scandef, "--out", out)
    assert run.returncode == 0, run.describe()
    chains = json.loads((out / "unit_top.chains.json").read_text())
    holder = next(chain for chain in chains["chains"]
                  if SEGMENT[0] in [entry["inst"] for entry in chain["cells"]])
    cells = [(entry["inst"], entry["kind"], entry["master"], entry["edge"])
             for entry in holder["cells"]]
    print(f"{holder['name']}: {cells}")

    # Check the segment whole, in order, with one DLLx1 after its first register
    names = [entry[0] for entry in cells]
    start = names.index(SEGMENT[0])
    inside = cells[start:start + 4]
    assert [entry[0] for entry in inside if entry[1] == "flop"] == SEGMENT
    assert [entry[1] for entry in inside] == ["flop", "lockup", "flop", "flop"]
    assert inside[1][2].startswith("DLLx1")

    # Check falling-before-rising on the registers outside the segment
    outside = [entry[3] for entry in cells if entry[1] == "flop" and entry[0] not in SEGMENT]
    assert outside == sorted(outside, key=lambda edge: edge != "fall"), outside

    verify = run_tool("verify", *pass_options(files), "--odb", out / "unit_top.odb",
                      "--scandef", out / "unit_top.scandef", "--chains",
                      out / "unit_top.chains.json", "--out", scratch / "verify")
    assert verify.returncode == 0, verify.describe()
    checks = json.loads((scratch / "verify" / "unit_top.verify.json").read_text())["checks"]
    print(f"verify: {checks}")
    assert (checks["trace"], checks["segment"], checks["hops"]) == ("pass", "pass", "pass")


# P4: the reorder keeps registers of the previous SCANDEF on their chains

LOWER = [f"u_core.a_reg[{index}]" for index in range(6)]
UPPER = [f"u_core.b_reg[{index}]" for index in range(6)]


def late_pair():
    """Two chains in neighbouring rows. The fourth register of chain 0 is late, and the
    third of chain 1 is late as well, so swapping the late one with the fourth of chain 1
    puts it behind a register of its own arrival."""
    stitched = StitchedBlock()
    for index, name in enumerate(LOWER):
        stitched.add(name, (10.0 + 4.0 * index, 10.0))
    for index, name in enumerate(UPPER):
        stitched.add(name, (10.0 + 4.0 * index, 11.08))
    stitched.late(LOWER[3], BASE + 0.120)
    stitched.late(UPPER[2], BASE + 0.120)
    stitched.chain(LOWER, (0.0, 10.0), (62.0, 10.0))
    stitched.chain(UPPER, (0.0, 11.08), (62.0, 11.08))
    return stitched


def reorder(kupang, folder, previous=None):
    config = config_text(2, margins={"hold_ns": MARGIN})
    run = ReorderRun(kupang, folder, late_pair(), config, execute=False)
    options = ["--chains", run.chains_path]
    if previous is not None:
        scandef = folder / "previous.scandef"
        scandef.write_text(scandef_text("unit_top", previous))
        options += ["--previous", scandef]
    run.run = kupang("plan", "reorder", "--snapshot", run.snapshot_path, "--library",
                     run.library_path, "--config", run.config_path, "--out", run.out, *options)
    run.check()
    return run


def changed_positions(old, new):
    """Registers outside the longest run of NEW that keeps the order of OLD."""
    rank = {name: index for index, name in enumerate(old)}
    kept = [rank[name] for name in new if name in rank]
    longest = [1] * len(kept)
    for i in range(len(kept)):
        for j in range(i):
            if kept[j] < kept[i]:
                longest[i] = max(longest[i], longest[j] + 1)
    return len(kept) - max(longest, default=0)


def test_reorder_keeps_registers_on_their_previous_chains(kupang, scratch):
    free = reorder(kupang, scratch / "free")
    chains = free.order()
    print(f"without --previous: {chains}")
    assert LOWER[3] not in chains["chain0"], "the case needs the swap it tests"

    run = reorder(kupang, scratch / "previous", previous=[LOWER, UPPER])
    chains = run.order()
    print(f"with --previous: {chains}")
    lower = [name for name in chains["chain0"] if not name.startswith("ks_")]
    upper = [name for name in chains["chain1"] if not name.startswith("ks_")]
    assert sorted(lower) == sorted(LOWER) and sorted(upper) == sorted(UPPER)

    # Check the previous section against the final orders
    report = run.report()
    figures = report["figures"]
    moved = changed_positions(LOWER, lower) + changed_positions(UPPER, upper)
    assert lower.index(LOWER[3]) != 3 and moved >= 1, "no move changed a position"
    print({key: value for key, value in figures.items() if key.startswith("registers_")})
    assert (figures["previous_registers"], figures["registers_kept"], figures["registers_new"],
            figures["registers_dropped"]) == (12, 12, 0, 0)
    assert (figures["registers_changed_chain"], figures["registers_changed_position"],
            figures["registers_changed"]) == (0, moved, moved)
    lines = {line["chain"]: line for line in report["previous"]["chains"]}
    assert lines["chain0"]["changed_position"] == changed_positions(LOWER, lower)
    assert "Chains against" in run.path(".report.txt").read_text()


def test_reorder_counts_registers_the_stitch_moved(kupang, scratch):
    previous = [LOWER[:5] + [UPPER[5]], UPPER[:5] + [LOWER[5]]]
    run = reorder(kupang, scratch, previous=previous)
    figures = run.report()["figures"]
    print({key: value for key, value in figures.items() if key.startswith("registers_")})
    assert figures["registers_changed_chain"] == 2
    assert figures["registers_changed"] >= 2


def test_reorder_refuses_a_previous_scandef_of_another_design(kupang, scratch):
    config = config_text(2, margins={"hold_ns": MARGIN})
    run = ReorderRun(kupang, scratch, late_pair(), config, execute=False)
    scandef = scratch / "previous.scandef"
    scandef.write_text(scandef_text("other_top", [LOWER, UPPER]))
    run.run = kupang("plan", "reorder", "--snapshot", run.snapshot_path, "--library",
                     run.library_path, "--config", run.config_path, "--out", run.out,
                     "--chains", run.chains_path, "--previous", scandef)
    run.input_error()
    assert "other_top" in run.run.stderr, run.run.describe()


# Cells that the snapshot of sequential instances does not show

def lone_cell(base, name):
    """The unstitched block with one more cell, whose nets reach no register or port."""
    design = unstitched_design()
    design.place(name, base, 0, A=f"{name}_a", Y=f"{name}_y")
    return design


LONE_CASES = {
    "member_is_a_logic_cell": ("INVx1", "u_core.lone_inv", ["u_core.lone_inv"]),
    "delay_cell_of_an_earlier_pass": ("HB1xp67", "ks_delay_0_0", []),
}


@pytest.mark.parametrize("case", LONE_CASES)
def test_cell_beyond_the_registers_is_refused(scratch, case):
    base, name, members = LONE_CASES[case]
    files = database_inputs(scratch, lone_cell(base, name), config_text(2))
    scandef = scratch / "previous.scandef"
    scandef.write_text(scandef_text("unit_top", [["r_0", "r_1", "r_2", "g_0", "g_1"] + members,
                                                 ["r_3", "r_4", "r_5", "t_0", "t_1", "t_2"]]))
    digests = [(path, file_digest(path)) for path in (files["odb"], scandef)]
    out = scratch / "out"
    print(f"{case}: {name} ({base}) on nets of its own")
    run = run_tool("stitch", *pass_options(files), "--odb", files["odb"], "--previous",
                   scandef, "--out", out)
    assert_input_error(run, out, digests)
    assert name in run.output, run.describe()
