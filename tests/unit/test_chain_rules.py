# Chain rules across clocks and edges

import pytest

from .blocks import Block, config_text, place_grid
from .checks import PlanRun
from .kit import cell

MASTER = {"rise": "DFFHQNx1", "fall": "DFFLQNx1"}

# Launch edge, capture edge, same clock, expected lockup latch
RULES = [
    ("fall", "fall", True, None),
    ("fall", "fall", False, "DHLx1"),
    ("fall", "rise", True, None),
    ("fall", "rise", False, None),
    ("rise", "rise", True, None),
    ("rise", "rise", False, "DLLx1"),
    ("rise", "fall", True, "DLLx1"),
    ("rise", "fall", False, "DLLx1"),
]


def rule_id(rule):
    launch, capture, same, _ = rule
    return f"{launch}_to_{capture}_{'same' if same else 'other'}_clock"


@pytest.mark.parametrize("rule", RULES, ids=rule_id)
def test_hop_follows_chain_rules(kupang, scratch, rule):
    launch_edge, capture_edge, same_clock, lockup = rule
    launch_clock = "clk_core" if same_clock else "clk_tx"
    block = Block(width_um=30.0, height_um=10.8)
    block.add_clock("clk_core")
    block.add_clock("clk_tx")
    block.add_scan_ports(1)
    launch = block.add_register("u_a.launch_reg", MASTER[launch_edge], (8.0, 5.0),
                                clock=launch_clock)
    block.add_register("u_b.capture_reg", MASTER[capture_edge], (20.0, 5.0), clock="clk_core")
    config = config_text(1, segment={"name": "hop",
                                     "cells": ["u_a.launch_reg", "u_b.capture_reg"]})
    print(f"{launch_clock} {launch_edge} to clk_core {capture_edge}: expecting "
          f"{lockup or 'a direct hop'}")

    plan = PlanRun(kupang, scratch, block, config)
    chain = plan.check(falling_first=False)["chains"][0]

    cells = chain["cells"]
    assert [cells[0]["inst"], cells[-1]["inst"]] == ["u_a.launch_reg", "u_b.capture_reg"]
    assert chain["length"] == 2
    report = plan.report()
    if lockup is None:
        assert len(cells) == 2, f"unexpected cells {cells[1:-1]}"
        assert report["lockups"] == []
        return
    assert len(cells) == 3
    latch = cells[1]
    assert latch["kind"] == "lockup" and latch["master"] == cell(lockup)
    assert (latch["clock"], latch["edge"]) == (launch_clock, launch_edge)
    netlist = plan.netlist()
    assert netlist.pins[(latch["inst"], "CLK")] == launch["pins"]["CLK"]
    assert netlist.pins[(latch["inst"], "D")] == launch["pins"]["QN"]
    entry, = report["lockups"]
    assert (entry["inst"], entry["from"], entry["to"]) == \
        (latch["inst"], "u_a.launch_reg", "u_b.capture_reg")
    assert entry["crossing"] == f"{launch_clock} {launch_edge} to clk_core {capture_edge}"


def mixed_block(counts, chains):
    """Registers of several domains in interleaved columns across the core."""
    block = Block(width_um=60.0, height_um=40.5)
    for clock in sorted({clock for clock, _ in counts}):
        block.add_clock(clock)
    block.add_scan_ports(chains)
    names = []
    for index, ((clock, edge), count) in enumerate(counts.items()):
        group = [f"u_{clock[4:]}_{edge}.r_reg[{number}]" for number in range(count)]
        place_grid(block, group, base=MASTER[edge], clock=clock, columns=4,
                   origin_um=(6.0 + 3.5 * index, 4.0), pitch_um=(13.0, 5.4))
        names += group
    return block, names


def domain_runs(chain):
    runs = []
    for entry in chain["cells"]:
        if entry["kind"] != "flop":
            continue
        domain = (entry["clock"], entry["edge"])
        if not runs or runs[-1] != domain:
            runs.append(domain)
    return runs


def test_falling_registers_lead_on_one_clock(kupang, scratch):
    block, _ = mixed_block({("clk_core", "fall"): 4, ("clk_core", "rise"): 4}, chains=1)
    plan = PlanRun(kupang, scratch, block, config_text(1))
    chain = plan.check()["chains"][0]
    print(f"domain runs: {domain_runs(chain)}")
    assert domain_runs(chain) == [("clk_core", "fall"), ("clk_core", "rise")]
    assert plan.report()["lockups"] == []


def test_domains_stay_contiguous_with_latches_at_changes(kupang, scratch):
    counts = {("clk_rx", "fall"): 4, ("clk_core", "rise"): 5, ("clk_tx", "rise"): 5,
              ("clk_core", "fall"): 3}
    block, _ = mixed_block(counts, chains=2)
    plan = PlanRun(kupang, scratch, block, config_text(2))
    chains = plan.check()["chains"]
    for chain in chains:
        runs = domain_runs(chain)
        print(f"{chain['name']}: {runs}")
        assert len(runs) == len(set(runs)), f"{chain['name']} returns to a domain: {runs}"


def test_lockups_add_no_length(kupang, scratch):
    # Seven and four registers on two chains of five and six force one chain to cross
    block, _ = mixed_block({("clk_core", "rise"): 7, ("clk_tx", "rise"): 4}, chains=2)
    plan = PlanRun(kupang, scratch, block, config_text(2))
    chains = plan.check()["chains"]
    lengths = sorted(chain["length"] for chain in chains)
    print(f"lengths {lengths}, cells {[len(chain['cells']) for chain in chains]}")
    assert lengths == [5, 6]
    assert any(len(chain["cells"]) > chain["length"] for chain in chains), \
        "no chain crossed between the two clocks"
    assert plan.report()["figures"]["lockups"] >= 1


def test_configured_lockup_cells_are_used(kupang, scratch):
    block, _ = mixed_block({("clk_core", "rise"): 3, ("clk_tx", "rise"): 2,
                            ("clk_rx", "fall"): 2, ("clk_core", "fall"): 2}, chains=1)
    config = config_text(1, cells={"lockup_rise": cell("DLLx2"), "lockup_fall": cell("DHLx2")})
    plan = PlanRun(kupang, scratch, block, config)
    chain = plan.check()["chains"][0]
    masters = {entry["master"] for entry in chain["cells"] if entry["kind"] == "lockup"}
    print(f"lockup masters {masters}")
    assert masters == {cell("DLLx2"), cell("DHLx2")}
