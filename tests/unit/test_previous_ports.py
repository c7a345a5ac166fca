# Incremental stitch: scan ports of the plain stitch

import itertools

import pytest

from .blocks import DBU, config_text, place_grid
from .checks import PlanRun
from .previous_helpers import TOLERANCE_UM, PreviousRun, old_chain, row_block
from .readers import scandef_order

PORT_FIGURES = ["plain_ports_matched", "plain_ports_overlap", "plain_ports_own_overlap",
                "plain_ports_cost_um"]

# Scan port heights in um. Swapping the near pair costs the plain stitch about 3%, and
# swapping the far pair costs far more than the default margin.
NEAR_PORTS = [19.5, 21.0]
FAR_PORTS = [5.0, 35.0]


def names(prefix, count):
    return [f"{prefix}[{index}]" for index in range(count)]


LOW = names("u_rp.low_reg", 12)
HIGH = names("u_rp.high_reg", 12)


def two_clusters(ports):
    """Twelve registers in a 4 by 3 grid at the bottom of the block and twelve at the top,
    with a pair of scan ports at each height of PORTS."""
    block = row_block(ports, height_um=40.5)
    place_grid(block, LOW, columns=4, origin_um=(8.0, 3.0))
    place_grid(block, HIGH, columns=4, origin_um=(8.0, 29.0))
    return block


def plain_stitch(kupang, folder, block, config):
    """Flop order of every chain of a plain stitch, keyed by scan-in port."""
    run = PlanRun(kupang, folder, block, config).succeeded()
    return {chain["scan_in"]: run.flop_order(chain) for chain in run.chains()["chains"]}


def split_by_cluster(plain):
    """Check the plain stitch that every case is built on: the bottom grid on the first
    port pair and the top grid on the second."""
    print(f"plain stitch: {plain}")
    assert sorted(plain["scan_in[0]"]) == sorted(LOW) and \
        sorted(plain["scan_in[1]"]) == sorted(HIGH), \
        "the plain stitch no longer puts each grid on the nearer ports, so the case is void"
    return plain["scan_in[0]"], plain["scan_in[1]"]


def written_chains(run):
    """Registers of every SCANDEF chain, keyed by its START PIN, with its STOP PIN."""
    chains = {}
    for entry in run.scandef().values():
        members = [item["inst"] for item in scandef_order(entry) if item["bits"] == 1]
        chains[entry["start"][1]] = (entry["stop"][1], members)
    return chains


def port_figures(run):
    figures = run.figures()
    missing = [key for key in PORT_FIGURES if key not in figures]
    assert not missing, f"the report lacks {missing}"
    values = {key: figures[key] for key in PORT_FIGURES}
    print(f"port figures {values}")
    return values


def overlaps(plain, old_chains):
    """Kept registers of each plain chain whose old chain started at each scan-in port."""
    old_port = {name: chain["scan_in"] for chain in old_chains for name in chain["cells"]}
    return {(own, port): sum(1 for name in members if old_port.get(name) == port)
            for own, members in plain.items() for port in plain}


def best_assignment(plain, old_chains):
    """Ports with the largest total overlap, a tie going to the plain stitch's own port."""
    table = overlaps(plain, old_chains)
    owns = sorted(plain)
    choices = []
    for ports in itertools.permutations(owns):
        total = sum(table[own, port] for own, port in zip(owns, ports))
        at_home = sum(1 for own, port in zip(owns, ports) if own == port)
        choices.append((total, at_home, dict(zip(owns, ports))))
    total, _, assignment = max(choices, key=lambda choice: choice[:2])
    own_total = sum(table[own, own] for own in owns)
    return assignment, total, own_total


def check_split(run, plain, ports):
    """Each written chain holds exactly the registers of one plain chain, on PORTS[own]."""
    written = written_chains(run)
    for own, members in plain.items():
        port = ports[own]
        index = port[len("scan_in"):]
        assert port in written, f"no SCANDEF chain starts at {port}: {sorted(written)}"
        stop, on_chain = written[port]
        print(f"{port}: {len(on_chain)} registers, stops at {stop}")
        assert stop == f"scan_out{index}", f"the chain from {port} stops at {stop}"
        holder = next((other for other, names_on in plain.items()
                       if set(names_on) == set(on_chain)), None)
        assert holder == own, \
            f"the chain from {port} holds the registers of the plain chain of {holder}, " \
            f"not those of {own}" if holder else \
            f"the chain from {port} holds {sorted(on_chain)}, no plain chain's registers"
    return written


def off_old_port(written, old_chains):
    old_port = {name: chain["scan_in"] for chain in old_chains for name in chain["cells"]}
    return sum(1 for port, (_, members) in written.items() for name in members
               if name in old_port and old_port[name] != port)


def drifted_chains(low, high):
    """Old chains that each hold most of the other grid, with one register of their own."""
    return [old_chain(0, high[:-1] + low[-1:]), old_chain(1, low[:-1] + high[-1:])]


# Overlap assignment taken

def test_plain_chains_go_to_the_ports_that_held_most_of_their_registers(kupang, scratch):
    block = two_clusters(NEAR_PORTS)
    plain = plain_stitch(kupang, scratch / "plain", block, config_text(2))
    low, high = split_by_cluster(plain)
    old = drifted_chains(low, high)
    assignment, total, own_total = best_assignment(plain, old)
    assert (assignment, total, own_total) == \
        ({"scan_in[0]": "scan_in[1]", "scan_in[1]": "scan_in[0]"}, 22, 2)

    run = PreviousRun(kupang, scratch / "previous", block, config_text(2), old)
    run.check()
    figures = run.figures()
    print(f"taken {run.previous()['taken']}, kept {figures['kept_scan_cost_um']} um, "
          f"plain {figures['plain_scan_cost_um']} um")
    assert run.previous()["taken"] == "plain" and figures["plain_stitch_taken"] == 1, \
        "the kept chains stand, so the case does not reach the plain stitch"

    # Check the SCANDEF against the overlap assignment
    written = check_split(run, plain, assignment)
    changed = off_old_port(written, old)
    print(f"registers off their old scan-in port's chain: {changed}")
    assert changed == 2

    # Check the port figures and the changes they imply
    ports = port_figures(run)
    assert ports["plain_ports_matched"] == 1
    assert (ports["plain_ports_overlap"], ports["plain_ports_own_overlap"]) == \
        (total, own_total)
    assert ports["plain_ports_overlap"] > ports["plain_ports_own_overlap"]
    assert figures["registers_changed_chain"] == changed == \
        figures["registers_kept"] - ports["plain_ports_overlap"], figures
    slack = TOLERANCE_UM * (len(plain) + 1)
    assert abs(figures["scan_cost_um"] - ports["plain_ports_cost_um"]) <= slack, \
        f"the chains written cost {figures['scan_cost_um']} um, the overlap assignment " \
        f"{ports['plain_ports_cost_um']} um"
    limit = figures["plain_scan_cost_um"] * (1 + run.margin / 100)
    assert ports["plain_ports_cost_um"] <= limit + slack, \
        f"the overlap assignment costs {ports['plain_ports_cost_um']} um, the margin allows " \
        f"{limit:.1f} um"


# Overlap assignment beyond the margin

MARGIN_CASES = {
    "far_ports_default_margin": (FAR_PORTS, None),
    "near_ports_one_percent": (NEAR_PORTS, 1.0),
}


@pytest.mark.parametrize("case", MARGIN_CASES)
def test_overlap_assignment_beyond_the_margin_leaves_the_plain_ports(kupang, scratch, case):
    heights, margin = MARGIN_CASES[case]
    block = two_clusters(heights)
    plain = plain_stitch(kupang, scratch / "plain", block, config_text(2))
    low, high = split_by_cluster(plain)
    old = drifted_chains(low, high)
    _, total, own_total = best_assignment(plain, old)

    run = PreviousRun(kupang, scratch / "previous", block, config_text(2), old, margin=margin)
    run.check()
    figures = run.figures()
    assert run.previous()["taken"] == "plain", "the kept chains stand, so the case is void"

    # Check that the plain stitch keeps its own ports
    written = check_split(run, plain, {port: port for port in plain})
    slack = TOLERANCE_UM * (len(plain) + 1)
    assert abs(figures["scan_cost_um"] - figures["plain_scan_cost_um"]) <= slack
    assert figures["registers_changed_chain"] == off_old_port(written, old) == \
        figures["registers_kept"] - own_total

    # Check that the overlap assignment was worked out and refused by the margin
    ports = port_figures(run)
    limit = figures["plain_scan_cost_um"] * (1 + run.margin / 100)
    print(f"overlap assignment {ports['plain_ports_cost_um']} um, limit {limit:.1f} um")
    assert ports["plain_ports_matched"] == 0
    assert (ports["plain_ports_overlap"], ports["plain_ports_own_overlap"]) == \
        (total, own_total) == (22, 2)
    assert ports["plain_ports_cost_um"] > limit - slack


# Tie in the overlap

def test_tie_in_overlap_keeps_the_plain_stitch_port(kupang, scratch):
    block = two_clusters(NEAR_PORTS)
    plain = plain_stitch(kupang, scratch / "plain", block, config_text(2))
    low, high = split_by_cluster(plain)

    # Give each old chain the left half of one grid and the right half of the other,
    # so both assignments overlap by 12
    left = {name for grid in (LOW, HIGH) for index, name in enumerate(grid) if index % 4 < 2}
    old = [old_chain(0, [name for name in low if name in left] +
                     [name for name in high if name not in left]),
           old_chain(1, [name for name in high if name in left] +
                     [name for name in low if name not in left])]
    table = overlaps(plain, old)
    print(f"overlaps {table}")
    assert set(table.values()) == {6}
    assignment, total, own_total = best_assignment(plain, old)
    assert total == own_total == 12 and assignment == {port: port for port in plain}

    run = PreviousRun(kupang, scratch / "previous", block, config_text(2), old)
    run.check()
    figures = run.figures()
    assert run.previous()["taken"] == "plain", "the kept chains stand, so the case is void"

    # Check that every chain stays on its own ports
    written = check_split(run, plain, assignment)
    slack = TOLERANCE_UM * (len(plain) + 1)
    assert abs(figures["scan_cost_um"] - figures["plain_scan_cost_um"]) <= slack
    assert figures["registers_changed_chain"] == off_old_port(written, old) == 12

    # Check the figures of the tie
    ports = port_figures(run)
    assert (ports["plain_ports_overlap"], ports["plain_ports_own_overlap"]) == (12, 12)
    assert abs(ports["plain_ports_cost_um"] - figures["plain_scan_cost_um"]) <= slack


# Kept chains stand

def test_port_figures_are_reported_where_the_kept_chains_stand(kupang, scratch):
    block = two_clusters(NEAR_PORTS)
    plain = plain_stitch(kupang, scratch / "plain", block, config_text(2))
    low, high = split_by_cluster(plain)

    # Keep each grid on the other grid's ports, about 3% above the plain stitch
    old = [old_chain(0, high), old_chain(1, low)]
    assignment, total, own_total = best_assignment(plain, old)
    assert (total, own_total) == (24, 0)

    run = PreviousRun(kupang, scratch / "previous", block, config_text(2), old)
    run.check()
    figures = run.figures()
    assert run.previous()["taken"] == "kept" and figures["plain_stitch_taken"] == 0, \
        f"the kept chains gave way: {figures['kept_scan_cost_um']} um against " \
        f"{figures['plain_scan_cost_um']} um"
    assert figures["registers_changed_chain"] == 0

    # Check the figures against the kept chains, which hold the overlap assignment
    ports = port_figures(run)
    assert ports["plain_ports_matched"] == 0
    assert (ports["plain_ports_overlap"], ports["plain_ports_own_overlap"]) == (24, 0)
    fresh = sum(line["fresh_order_cost_um"] for line in run.previous()["chains"])
    print(f"fresh orders of the kept chains {fresh:.1f} um")
    slack = TOLERANCE_UM * (len(plain) + 1)
    assert abs(ports["plain_ports_cost_um"] - fresh) <= slack, \
        f"the overlap assignment costs {ports['plain_ports_cost_um']} um, the same chains " \
        f"ordered afresh between the same ports {fresh:.1f} um"


# Exchanges before the plain stitch

def test_exchanged_round_is_reported_where_the_plain_stitch_is_taken(kupang, scratch):
    block = row_block([7.0, 31.0, 55.0], height_um=62.1)
    bottom, middle, top = names("u_rp.a_reg", 12), names("u_rp.b_reg", 12), \
        names("u_rp.c_reg", 13)
    place_grid(block, bottom, columns=4, origin_um=(8.0, 3.0))
    place_grid(block, middle, columns=4, origin_um=(8.0, 27.0))
    place_grid(block, top, columns=5, origin_um=(8.0, 51.0))

    # Pin one bottom register as the segment, which no exchange moves
    pinned, swapped, stray = bottom[0], bottom[11], top[12]
    config = config_text(3, segment={"name": "pinned", "cells": [pinned]})
    plain = plain_stitch(kupang, scratch / "plain", block, config)
    assert {pinned, swapped} <= set(plain["scan_in[0]"]) and stray in plain["scan_in[2]"], \
        "the plain stitch no longer splits the block by height, so the case is void"

    # Leave the pinned register and one other on the top chain, and one top register on
    # the bottom chain, so one pair is exchanged and the pinned register still costs a
    # trip from the top ports to the bottom grid
    bottom_rest = [name for name in plain["scan_in[0]"] if name not in (pinned, swapped)]
    top_rest = [name for name in plain["scan_in[2]"] if name != stray]
    old = [old_chain(0, bottom_rest + [stray]), old_chain(1, plain["scan_in[1]"]),
           old_chain(2, top_rest + [pinned, swapped])]
    run = PreviousRun(kupang, scratch / "previous", block, config, old)
    run.check()
    figures = run.figures()
    previous = run.previous()
    print(f"taken {previous['taken']}, kept {figures['kept_scan_cost_um']} um, plain "
          f"{figures['plain_scan_cost_um']} um, exchanged {figures['registers_exchanged']}")
    assert previous["taken"] == "plain", "the kept chains stand, so the case is void"
    assert figures["registers_exchanged"] == 2, \
        f"{figures['registers_exchanged']} registers exchanged in the kept chains compared"

    # Check that the kept total is that of the chains the lines describe
    factor = 1 + run.margin / 100
    chosen = 0.0
    for line in previous["chains"]:
        print(f"line {line}")
        kept, fresh = line["kept_order_cost_um"], line["fresh_order_cost_um"]
        chosen += kept if kept <= fresh * factor else fresh
    slack = TOLERANCE_UM * (len(plain) + 1)
    assert abs(figures["kept_scan_cost_um"] - chosen) <= slack, \
        f"kept chains {figures['kept_scan_cost_um']} um, their lines {chosen:.1f} um"

    # Check that the bottom chain compared no longer holds the top register, because any
    # order through it costs at least the climb to it and back
    where = {entry["name"]: entry["location"] for entry in run.snapshot["ports"] +
             run.snapshot["instances"]}
    scan_in, scan_out, top_y = where["scan_in[0]"], where["scan_out[0]"], where[stray][1]
    bound = (abs(scan_out[0] - scan_in[0]) + 2 * (top_y - max(scan_in[1], scan_out[1]))) / DBU
    name = next(chain["name"] for chain in run.chains()["chains"]
                if chain["scan_in"] == "scan_in[0]")
    line = next(line for line in previous["chains"] if line["chain"] == name)
    print(f"any order through {stray} on scan_in[0] costs at least {bound:.1f} um")
    assert max(line["kept_order_cost_um"], line["fresh_order_cost_um"]) < bound, \
        f"the kept chain of scan_in[0] still holds {stray}: {line}"


# Text report

def test_text_report_lists_the_port_figures(kupang, scratch):
    block = two_clusters(NEAR_PORTS)
    plain = plain_stitch(kupang, scratch / "plain", block, config_text(2))
    low, high = split_by_cluster(plain)
    run = PreviousRun(kupang, scratch / "previous", block, config_text(2),
                      drifted_chains(low, high)).succeeded()

    # Find each figure on a line of its own with the value of the JSON report
    lines = [line.split() for line in run.path(".report.txt").read_text().splitlines()]
    figures = run.figures()
    for key in PORT_FIGURES:
        rows = [row for row in lines if row and row[0] == key]
        print(f"{key}: {rows}")
        assert rows, f"the text report does not name {key}"
        assert key in figures, f"the JSON report lacks {key}"
        assert rows[0][1:] == [str(figures[key])], \
            f"the text report gives {key} as {rows[0][1:]}, the JSON report {figures[key]}"
