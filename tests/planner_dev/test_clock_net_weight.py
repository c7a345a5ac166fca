# Stitch order across clock nets

import re
import shutil
import sys
from pathlib import Path

import pytest

TESTS = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(TESTS))

from unit.blocks import Block, config_text  # noqa: E402
from unit.checks import PlanRun  # noqa: E402

SCRATCH = TESTS.parent / "build" / "gate-tests"
NET_CHANGE_UM = 10.0

# Column pitch leaves room for the wider scan twin beside every register.
PITCH_X_UM = 1.62
ROW_GAP_UM = 1.08
COLUMNS = 12
BANDS_Y_UM = (12.0, 28.0)
GATES = ("u_core.gate_a", "u_core.gate_b")


@pytest.fixture
def scratch(request):
    name = re.sub(r"[^A-Za-z0-9_.-]+", "_", request.node.name).strip("_")
    folder = SCRATCH / name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    return folder


# Clock nets and net changes

def clock_nets(snapshot):
    return {entry["name"]: entry["pins"].get("CLK") for entry in snapshot["instances"]}


def flop_nets(chain, nets):
    """Clock net of every register of CHAIN in order, lockup latches skipped."""
    order = []
    for cell in chain["cells"]:
        if cell["kind"] != "flop":
            continue
        net = nets.get(cell["inst"])
        if not net:
            raise AssertionError(f"{chain['name']}: {cell['inst']} has no clock net "
                                 "in the snapshot")
        order.append(net)
    return order


def net_changes(chain, nets):
    order = flop_nets(chain, nets)
    return sum(1 for first, second in zip(order, order[1:]) if first != second)


def forced_changes(chain, nets):
    return len(set(flop_nets(chain, nets))) - 1


def check_fewest_net_changes(chain, nets):
    """Every clock net of CHAIN forms one run, so no hop changes net that the mix of nets
    does not force."""
    changes = net_changes(chain, nets)
    forced = forced_changes(chain, nets)
    if changes > forced:
        raise AssertionError(f"{chain['name']} changes clock net {changes} times, "
                             f"{forced} forced: {flop_nets(chain, nets)}")
    return changes


# Plain distance of the chosen order

def centre(snapshot, name):
    entry = next(item for item in snapshot["instances"] if item["name"] == name)
    size = snapshot["masters"][entry["master"]]
    return (entry["location"][0] + size["width"] // 2,
            entry["location"][1] + size["height"] // 2)


def plain_wire_um(snapshot, chain_file):
    """Manhattan length from each scan-in port through the register centres to the scan-out
    port, with no macro in the way."""
    ports = {port["name"]: tuple(port["location"]) for port in snapshot["ports"]}
    total = 0
    for chain in chain_file["chains"]:
        points = [ports[chain["scan_in"]]]
        points += [centre(snapshot, cell["inst"]) for cell in chain["cells"]
                   if cell["kind"] == "flop"]
        points.append(ports[chain["scan_out"]])
        total += sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:]))
    return total / snapshot["dbu_per_micron"]


# Blocks

def interleaved_block():
    """Two bands of two rows each, with the gated nets alternating by column."""
    block = Block(design="gates_top")
    block.add_clock("clk_core")
    block.add_scan_ports(2, y_spread=list(BANDS_Y_UM), in_side="left", out_side="left")
    for index, gate in enumerate(GATES):
        block.add_gate(gate, (40.0, 18.0 + index * 4.0))

    for band, y in enumerate(BANDS_Y_UM):
        for column in range(COLUMNS):
            for row in range(2):
                name = f"u_core.band{band}_reg[{column * 2 + row}]"
                at = (8.0 + column * PITCH_X_UM, y + row * ROW_GAP_UM)
                block.add_register(name, "DFFHQNx1", at, gate=GATES[column % 2])
    return block


def stray_block(gap_um):
    """A line of ungated registers and one gated register beside it, GAP_UM in from the
    line's right end."""
    block = Block(design="stray_top")
    block.add_clock("clk_core")
    block.add_scan_ports(1, y_spread=[20.0])
    block.add_gate(GATES[0], (30.0, 30.0))
    line = [f"u_core.line_reg[{index}]" for index in range(8)]
    for index, name in enumerate(line):
        block.add_register(name, "DFFHQNx1", (10.0 + index * 2.0, 20.0))
    stray = "u_core.stray_reg"
    block.add_register(stray, "DFFHQNx1", (24.0 - gap_um, 20.0 + ROW_GAP_UM), gate=GATES[0])
    return block, line, stray


def flop_order(chain):
    return [cell["inst"] for cell in chain["cells"] if cell["kind"] == "flop"]


# Interleaved gated nets

def test_interleaved_gated_nets_are_not_alternated(kupang, scratch):
    block = interleaved_block()
    print(f"{len(block.registers())} registers behind {len(GATES)} gates, nets alternating "
          f"by column at {PITCH_X_UM} um, rows {ROW_GAP_UM} um apart")
    plan = PlanRun(kupang, scratch, block, config_text(2))
    chain_file = plan.check()
    nets = clock_nets(plan.snapshot)
    print(f"balanced and complete, lengths {[chain['length'] for chain in chain_file['chains']]}")

    # count net changes per chain
    failures = []
    for chain in chain_file["chains"]:
        hops = chain["length"] - 1
        changes = net_changes(chain, nets)
        forced = forced_changes(chain, nets)
        print(f"{chain['name']}: {chain['length']} registers, {changes} of {hops} hops "
              f"change clock net, {forced} forced")
        try:
            check_fewest_net_changes(chain, nets)
        except AssertionError as error:
            failures.append(str(error))
    assert not failures, "\n".join(failures)


# Finite weight

@pytest.mark.parametrize("gap_um,expected", [(3.0, 1), (7.0, 2)],
                         ids=["detour_6um_joins_end", "detour_14um_stays_inside"])
def test_net_change_weight_is_finite(kupang, scratch, gap_um, expected):
    block, line, stray = stray_block(gap_um)
    detour = 2 * gap_um
    print(f"moving {stray} to the end of the line costs {detour} um more wire to save "
          f"one net change of {NET_CHANGE_UM} um")
    plan = PlanRun(kupang, scratch, block, config_text(1))
    chain = plan.check()["chains"][0]
    order = flop_order(chain)
    changes = net_changes(chain, clock_nets(plan.snapshot))
    print(f"order: {order}")
    print(f"{changes} net changes, {expected} expected")
    assert changes == expected, f"{stray} placed at position {order.index(stray)} of {len(order)}"

    # keep the line itself in order
    rest = [name for name in order if name != stray]
    assert rest in (line, line[::-1]), f"line registers out of order: {rest}"


# Reported wire

@pytest.mark.parametrize("layout", ["interleaved", "stray"])
def test_reported_wire_is_plain_distance(kupang, scratch, layout):
    block = interleaved_block() if layout == "interleaved" else stray_block(3.0)[0]
    chains = 2 if layout == "interleaved" else 1
    plan = PlanRun(kupang, scratch, block, config_text(chains))
    chain_file = plan.check()
    nets = clock_nets(plan.snapshot)
    changes = sum(net_changes(chain, nets) for chain in chain_file["chains"])
    plain = plain_wire_um(plan.snapshot, chain_file)
    weighted = plain + NET_CHANGE_UM * changes
    reported = plan.report()["figures"]["scan_wire_estimate_um"]
    print(f"reported {reported} um, plain distance {plain:.2f} um, weighted {weighted:.2f} um "
          f"over {changes} net changes")

    # tell the two sums apart
    assert changes >= 1, "the layout gives no net change, so the weight cannot show"
    assert abs(reported - plain) < 0.5, f"reported {reported} um, plain {plain:.2f} um"


# Checker on a bad order

def test_checker_fails_on_alternating_order():
    block = interleaved_block()
    snapshot = block.snapshot()
    nets = clock_nets(snapshot)
    band = [entry["name"] for entry in block.registers() if ".band0_" in entry["name"]]

    def chain_of(names):
        return {"name": "chain0", "cells": [{"inst": name, "kind": "flop"} for name in names]}

    # accept one run per net
    grouped = sorted(band, key=lambda name: nets[name])
    assert check_fewest_net_changes(chain_of(grouped), nets) == 1
    print("grouped order: 1 net change, accepted")

    # refuse out along one row and back along the other
    alternating = [f"u_core.band0_reg[{column * 2}]" for column in range(COLUMNS)]
    alternating += [f"u_core.band0_reg[{column * 2 + 1}]" for column in reversed(range(COLUMNS))]
    assert sorted(alternating) == sorted(band)
    assert net_changes(chain_of(alternating), nets) == 2 * (COLUMNS - 1)
    with pytest.raises(AssertionError) as error:
        check_fewest_net_changes(chain_of(alternating), nets)
    print(f"alternating order refused: {error.value}"[:160])

    # refuse a register that the snapshot does not hold
    with pytest.raises(AssertionError) as error:
        check_fewest_net_changes(chain_of(grouped + ["u_core.unknown_reg"]), nets)
    print(f"unknown register refused: {error.value}")
