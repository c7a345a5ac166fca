# Incremental stitch from a previous SCANDEF

import shutil

import pytest

from conftest import SCRATCH, run_tool
from .blocks import config_text
from .checks import assert_input_error, file_digest
from .database import database_inputs, pass_options, unstitched_design
from .kit import cell
from .previous_helpers import (MASTER, PreviousRun, add_latch, check_previous,
                               kept_in_old_order, old_chain, old_orders, place_row, row_block,
                               scandef_text)


def names(prefix, count, start=0):
    return [f"{prefix}[{index}]" for index in range(start, start + count)]


def domains_of(chain):
    runs = []
    for entry in chain["cells"]:
        if entry["kind"] == "flop" and (not runs or runs[-1] != (entry["clock"], entry["edge"])):
            runs.append((entry["clock"], entry["edge"]))
    return runs


def chain_at(plan, port):
    return next(chain for chain in plan.chains()["chains"] if chain["scan_in"] == port)


# Unchanged design

def test_unchanged_design_keeps_every_chain(kupang, scratch):
    core, tx, other = names("u_core.a_reg", 3), names("u_tx.t_reg", 2), names("u_core.c_reg", 5)
    block = row_block([8.0, 24.0], clocks=("clk_core", "clk_tx"))
    place_row(block, core, 8.0)
    place_row(block, tx, 8.0, x_um=18.0, clock="clk_tx")
    place_row(block, other, 24.0)
    old = [old_chain(0, core + ["ks_lockup_0_0"] + tx), old_chain(1, other)]

    plan = PreviousRun(kupang, scratch, block, config_text(2), old)
    check_previous(plan)
    figures = plan.figures()
    print(f"orders {plan.orders()}")
    assert plan.orders() == old_orders(old)
    assert (figures["registers_kept"], figures["registers_changed"],
            figures["lockups_removed"], figures["chains_kept_order"]) == (10, 0, 0, 2)
    latch = chain_at(plan, "scan_in[0]")["cells"][3]
    assert latch["kind"] == "lockup" and latch["master"] == cell("DLLx1")


# Members gone

def test_members_gone_are_dropped_and_the_rest_keep_chain_and_order(kupang, scratch):
    head, tail, other = names("u_rp.head_reg", 6), names("u_tx.out_reg", 2), \
        names("u_rp.tag_reg", 7)
    block = row_block([8.0, 24.0])
    gone = {head[2]} | set(tail)
    place_row(block, head[:2], 8.0)
    place_row(block, head[3:], 8.0, x_um=4.0 + 3 * 4.05)
    for index, name in enumerate(other):
        base = "DFFHQx4" if name == other[3] else "DFFHQNx1"
        block.add_register(name, base, (4.0 + index * 4.05, 24.0))
    old = [old_chain(0, head + ["ks_lockup_0_0"] + tail), old_chain(1, other)]
    config = config_text(2, exclude=[{"cells": [other[5]], "reason": "debug tag"}])

    plan = PreviousRun(kupang, scratch, block, config, old)
    check_previous(plan, left_off={other[3]: "no_scan_twin", other[5]: "excluded"})
    orders = plan.orders()
    print(f"orders {orders}")
    assert orders["scan_in[0]"] == [name for name in head if name not in gone]
    assert orders["scan_in[1]"] == [name for name in other if name not in (other[3], other[5])]
    reasons = {entry["inst"]: entry["reason"] for entry in plan.previous()["dropped"]}
    assert reasons == {head[2]: "not in the design", tail[0]: "not in the design",
                       tail[1]: "not in the design", other[3]: "no_scan_twin",
                       other[5]: "excluded"}
    figures = plan.figures()
    assert (figures["previous_registers"], figures["previous_lockups"],
            figures["registers_kept"], figures["registers_dropped"],
            figures["lockups_removed"], figures["registers_moved_to_balance"],
            figures["registers_changed"]) == (15, 1, 10, 5, 1, 0, 0), figures


def test_drops_rebalance_with_one_move(kupang, scratch):
    head, other = names("u_rp.head_reg", 6), names("u_rp.tag_reg", 6)
    block = row_block([8.0, 24.0])
    place_row(block, [name for name in head if name not in (head[1], head[4])], 8.0)
    place_row(block, other, 24.0)
    old = [old_chain(0, head), old_chain(1, other)]

    plan = PreviousRun(kupang, scratch, block, config_text(2), old)
    check_previous(plan)
    orders = plan.orders()
    print(f"orders {orders}")
    assert [len(orders["scan_in[0]"]), len(orders["scan_in[1]"])] == [5, 5]
    moved = [name for name in orders["scan_in[0]"] if name in other]
    assert len(moved) == 1, f"registers moved to chain 0: {moved}"
    assert set(orders["scan_in[1]"]) == set(other) - set(moved)
    figures = plan.figures()
    assert (figures["registers_moved_to_balance"], figures["registers_changed"],
            figures["domain_segments_added"]) == (1, 1, 0), figures
    assert kept_in_old_order(plan, "scan_in[0]") and kept_in_old_order(plan, "scan_in[1]")


# New registers

def test_new_registers_go_to_their_cheapest_point(kupang, scratch):
    head, other = names("u_rp.head_reg", 4), names("u_rp.tag_reg", 4)
    block = row_block([8.0, 24.0])
    place_row(block, head, 8.0)
    place_row(block, other, 24.0)
    block.add_register("u_rp.new_reg[0]", "DFFHQNx1", (4.0 + 1.5 * 4.05, 8.0))
    block.add_register("u_rp.new_reg[1]", "DFFHQNx1", (4.0 + 2.5 * 4.05, 24.0))
    old = [old_chain(0, head), old_chain(1, other)]

    plan = PreviousRun(kupang, scratch, block, config_text(2), old)
    check_previous(plan)
    orders = plan.orders()
    print(f"orders {orders}")
    assert orders["scan_in[0]"] == head[:2] + ["u_rp.new_reg[0]"] + head[2:]
    assert orders["scan_in[1]"] == other[:3] + ["u_rp.new_reg[1]"] + other[3:]
    figures = plan.figures()
    assert (figures["registers_new"], figures["registers_changed"],
            figures["registers_moved_to_balance"]) == (2, 0, 0), figures


def test_longest_chains_keep_the_extra_register(kupang, scratch):
    first, second, third = names("u_a.q_reg", 5), names("u_b.q_reg", 5), names("u_c.q_reg", 4)
    block = row_block([8.0, 20.0, 32.0])
    place_row(block, first + ["u_a.new_reg"], 8.0)
    place_row(block, second, 20.0)
    place_row(block, [name for name in third if name != third[1]], 32.0)
    old = [old_chain(0, first), old_chain(1, second), old_chain(2, third)]

    # Lengths after insertion are 6, 5 and 3, so the first two chains stay at five
    plan = PreviousRun(kupang, scratch, block, config_text(3), old)
    check_previous(plan)
    orders = plan.orders()
    print(f"orders {orders}")
    assert [len(orders[f"scan_in[{index}]"]) for index in range(3)] == [5, 5, 4]
    assert orders["scan_in[0]"] == first
    assert orders["scan_in[1]"] == second
    assert "u_a.new_reg" in orders["scan_in[2]"], "the new register did not move first"
    assert plan.figures()["registers_moved_to_balance"] == 1


def test_new_registers_behind_a_new_gate_join_each_other(kupang, scratch):
    head, other = names("u_core.a_reg", 2), names("u_core.c_reg", 4)
    gated = names("u_core.g_reg", 3)
    block = row_block([8.0, 24.0])
    place_row(block, head, 8.0)
    place_row(block, other, 24.0)

    # Put the gated registers one row up, the first between the two kept registers
    block.add_gate("u_core.cg_new", (30.0, 12.0))
    for index, name in enumerate(gated):
        block.add_register(name, "DFFHQNx1", (6.025 + index * 4.05, 8.27), gate="u_core.cg_new")
    old = [old_chain(0, head), old_chain(1, other)]

    plan = PreviousRun(kupang, scratch, block, config_text(2), old)
    check_previous(plan)
    holders = [order for order in plan.orders().values() if set(gated) & set(order)]
    print(f"gated registers on {holders}")
    assert len(holders) == 1, "the gated registers are split over two chains"
    positions = sorted(holders[0].index(name) for name in gated)
    assert positions == list(range(positions[0], positions[0] + 3)), \
        f"the gated registers do not sit together: {holders[0]}"


# Short chain filled from another domain (design review S2), as
# (short chain's clock, edge), (new registers' clock, edge), expected lockup latch
SHORT_CHAIN_CASES = {
    "tx_rise_then_core_rise": (("clk_tx", "rise"), ("clk_core", "rise"), "DLLx1"),
    "rx_fall_then_core_fall": (("clk_rx", "fall"), ("clk_core", "fall"), "DHLx1"),
    "rx_fall_then_core_rise": (("clk_rx", "fall"), ("clk_core", "rise"), None),
    "core_fall_ahead_of_tx_rise": (("clk_tx", "rise"), ("clk_core", "fall"), None),
}


@pytest.mark.parametrize("case", SHORT_CHAIN_CASES)
def test_short_chain_gets_a_new_domain_segment(kupang, scratch, case):
    (short_clock, short_edge), (new_clock, new_edge), lockup = SHORT_CHAIN_CASES[case]
    short, first, second = names("u_x.s_reg", 3), names("u_core.a_reg", 3), \
        names("u_core.b_reg", 3)
    added = names("u_core.new_reg", 6)
    block = row_block([8.0, 20.0, 32.0], clocks=sorted({short_clock, new_clock}))

    # Put two new registers in the short chain's row, on the side that its new segment
    # takes, so that keeping the chains costs no more than a plain stitch
    ahead = new_edge == "fall" and short_edge == "rise"
    place_row(block, short, 8.0, x_um=12.1 if ahead else 4.0, edge=short_edge, clock=short_clock)
    place_row(block, added[:2], 8.0, x_um=4.0 if ahead else 16.15, edge=new_edge, clock=new_clock)
    place_row(block, first + added[2:4], 20.0, edge=new_edge, clock=new_clock)
    place_row(block, second + added[4:], 32.0, edge=new_edge, clock=new_clock)
    old = [old_chain(0, short), old_chain(1, first), old_chain(2, second)]
    print(f"{case}: {short_clock} {short_edge} chain, new {new_clock} {new_edge} registers")

    plan = PreviousRun(kupang, scratch, block, config_text(3), old)
    check_previous(plan)
    assert plan.previous()["taken"] == "kept", \
        f"the plain stitch was taken: {plan.figures()['kept_scan_cost_um']} um kept, " \
        f"{plan.figures()['plain_scan_cost_um']} um plain"
    chain = chain_at(plan, "scan_in[0]")
    orders = plan.orders()
    print(f"short chain {[entry['inst'] for entry in chain['cells']]}")
    assert [len(orders[f"scan_in[{index}]"]) for index in range(3)] == [5, 5, 5]
    runs = domains_of(chain)
    expected = [(short_clock, short_edge), (new_clock, new_edge)]
    if ahead:
        expected.reverse()
    if short_edge == new_edge:
        assert sorted(runs) == sorted(expected), f"domain runs {runs}"
    else:
        assert runs == expected, f"domain runs {runs}"
    moved = [name for name in orders["scan_in[0]"] if name not in short]
    assert len(moved) == 2 and set(moved) <= set(added), f"moved {moved}, not new registers"
    latches = [entry["master"] for entry in chain["cells"] if entry["kind"] == "lockup"]
    assert latches == ([cell(lockup)] if lockup else []), f"lockup latches {latches}"
    figures = plan.figures()
    assert (figures["domain_segments_added"], figures["registers_moved_to_balance"],
            figures["registers_changed"]) == (1, 2, 0), figures


def test_rebalancing_moves_new_registers_before_kept_ones(kupang, scratch):
    short, first, second = names("u_tx.s_reg", 4), names("u_core.a_reg", 4), \
        names("u_core.b_reg", 4)
    added = names("u_core.new_reg", 6)
    block = row_block([8.0, 20.0, 32.0], clocks=("clk_core", "clk_tx"))
    place_row(block, short, 8.0, clock="clk_tx")
    place_row(block, first + added[:3], 20.0)
    place_row(block, second + added[3:], 32.0)
    old = [old_chain(0, short), old_chain(1, first), old_chain(2, second)]

    plan = PreviousRun(kupang, scratch, block, config_text(3), old)
    check_previous(plan)
    assert plan.previous()["taken"] == "kept", "the plain stitch was taken"
    moved = [name for name in plan.orders()["scan_in[0]"] if name not in short]
    print(f"moved to the transmit chain: {moved}")
    assert len(moved) == 2 and set(moved) <= set(added), \
        f"rebalancing moved kept registers {sorted(set(moved) - set(added))} while new " \
        "registers were on the same chains"


def test_new_domain_goes_to_the_shortest_chain(kupang, scratch):
    first, second = names("u_core.a_reg", 5), names("u_core.b_reg", 4)
    block = row_block([8.0, 24.0], clocks=("clk_core", "clk_tx"))
    place_row(block, first, 8.0)
    place_row(block, ["u_tx.new_reg"], 8.0, x_um=4.0 + 5 * 4.05, clock="clk_tx")
    place_row(block, second, 24.0)
    old = [old_chain(0, first), old_chain(1, second)]

    plan = PreviousRun(kupang, scratch, block, config_text(2), old)
    check_previous(plan)
    orders = plan.orders()
    print(f"orders {orders}")
    assert orders["scan_in[0]"] == first
    assert sorted(orders["scan_in[1]"]) == sorted(second + ["u_tx.new_reg"])
    latches = [entry for entry in chain_at(plan, "scan_in[1]")["cells"]
               if entry["kind"] == "lockup"]
    assert len(latches) == 1 and latches[0]["master"] == cell("DLLx1")


def test_register_with_a_new_domain_stays_on_its_chain(kupang, scratch):
    falling, rising, other = names("u_rx.f_reg", 2), names("u_rx.r_reg", 3), \
        names("u_core.c_reg", 5)
    block = row_block([8.0, 24.0])
    place_row(block, falling, 8.0, edge="fall")
    place_row(block, rising, 8.0, x_um=12.1)
    block.instance(rising[1])["master"] = cell(MASTER["fall"])
    block.instance(rising[1])["clock"]["edge"] = "fall"
    place_row(block, other, 24.0)
    old = [old_chain(0, falling + rising), old_chain(1, other)]

    # Give a wide margin, so that the rising segment keeps its previous order
    plan = PreviousRun(kupang, scratch, block, config_text(2), old, margin=50.0)
    check_previous(plan)
    order = plan.orders()["scan_in[0]"]
    print(f"chain 0: {order}")
    assert sorted(order) == sorted(falling + rising)
    assert set(order[:3]) == set(falling + [rising[1]]), "the register left its new segment"
    assert order[3:] == [rising[0], rising[2]]


def test_segments_are_put_falling_first(kupang, scratch):
    rising, falling, other = names("u_core.r_reg", 2), names("u_core.f_reg", 2), \
        names("u_core.c_reg", 4)
    block = row_block([8.0, 24.0])
    place_row(block, falling, 8.0, edge="fall")
    place_row(block, rising, 8.0, x_um=12.1)
    place_row(block, other, 24.0)
    old = [old_chain(0, rising + ["ks_lockup_0_0"] + falling), old_chain(1, other)]

    plan = PreviousRun(kupang, scratch, block, config_text(2), old)
    check_previous(plan)
    chain = chain_at(plan, "scan_in[0]")
    print(f"chain 0: {[entry['inst'] for entry in chain['cells']]}")
    assert [entry["inst"] for entry in chain["cells"]] == falling + rising
    assert plan.figures()["lockups_removed"] == 1


def test_registers_stay_with_their_scan_in_port(kupang, scratch):
    upper, lower = names("u_core.u_reg", 5), names("u_core.l_reg", 5)
    block = row_block([8.0, 24.0])
    place_row(block, upper, 8.0)
    place_row(block, lower, 24.0)

    # List the chain of the second port first, under the name chain0
    old = [old_chain(1, lower, name="chain0"), old_chain(0, upper, name="chain1")]
    plan = PreviousRun(kupang, scratch, block, config_text(2), old)
    check_previous(plan)
    orders = plan.orders()
    print(f"orders {orders}")
    assert orders == {"scan_in[0]": upper, "scan_in[1]": lower}
    assert plan.figures()["registers_changed"] == 0


def test_far_kept_chains_give_way_to_the_plain_stitch(kupang, scratch):
    upper, lower = names("u_core.u_reg", 5), names("u_core.l_reg", 5)
    block = row_block([8.0, 32.0])
    place_row(block, upper, 8.0)
    place_row(block, lower, 32.0)

    # Give each port the registers placed beside the other port
    old = [old_chain(0, lower), old_chain(1, upper)]
    plan = PreviousRun(kupang, scratch, block, config_text(2), old)
    check_previous(plan)
    figures = plan.figures()
    print(f"taken {plan.previous()['taken']}, kept {figures['kept_scan_cost_um']} um, "
          f"plain {figures['plain_scan_cost_um']} um, exchanged {figures['registers_exchanged']}")
    assert figures["registers_exchanged"] > 0 or figures["plain_stitch_taken"] == 1
    assert figures["registers_changed_chain"] > 0


# Renamed instance

def test_renamed_register_is_one_dropped_and_one_new(kupang, scratch):
    head, other = names("u_rp.head_reg", 5), names("u_rp.tag_reg", 5)
    renamed = "u_rp.u_head.q_reg[2]"
    block = row_block([8.0, 24.0])
    place_row(block, head[:2] + [renamed] + head[3:], 8.0)
    place_row(block, other, 24.0)
    old = [old_chain(0, head), old_chain(1, other)]

    plan = PreviousRun(kupang, scratch, block, config_text(2), old)
    check_previous(plan)
    previous = plan.previous()
    print(f"dropped {previous['dropped']}, new {previous['new']}")
    assert [(entry["inst"], entry["chain"], entry["reason"]) for entry in previous["dropped"]] \
        == [(head[2], "chain0", "not in the design")]
    assert [entry["inst"] for entry in previous["new"]] == [renamed]
    assert plan.orders()["scan_in[0]"] == head[:2] + [renamed] + head[3:]
    figures = plan.figures()
    assert (figures["registers_renamed"], figures["registers_dropped"], figures["registers_new"],
            figures["registers_kept"], figures["registers_changed"]) == (0, 1, 1, 9, 0), figures


# Bad SCANDEFs and designs

A, B = names("u_core.a_reg", 4), names("u_core.b_reg", 4)
UNKNOWN = names("u_old.x_reg", 5)


def error_block(extra=None):
    block = row_block([8.0, 24.0], spare_ports=1)
    place_row(block, A, 8.0)
    place_row(block, B, 24.0)
    block.add_gate("u_core.cg", (40.0, 30.0))
    add_latch(block, "u_core.lat", (46.0, 30.0))
    if extra:
        extra(block)
    return block


def error_chains(first=None, second=None):
    return [old_chain(0, first or A), old_chain(1, second or B)]


def good_text(**chains):
    return scandef_text("unit_top", error_chains(**chains))


def one_chain():
    return scandef_text("unit_top", error_chains()[:1])


def three_chains():
    return scandef_text("unit_top", error_chains() + [old_chain(2, ["u_old.z_reg"])])


def floating_and_ordered():
    member = f"      {B[3]} ( IN SI ) ( OUT QN ) ( BITS 1 )\n"
    text = good_text().replace(member, "")
    return text.replace("  + STOP PIN scan_out[1]",
                        "  + FLOATING\n" + member + "  + STOP PIN scan_out[1]")


def other_ports(first, second):
    chains = error_chains()
    chains[0].update(first)
    chains[1].update(second)
    return scandef_text("unit_top", chains)


def members(first, second=None):
    return good_text(first=first, second=second)


# Each case: the SCANDEF text, and a name that the error must give where one is at fault
BAD_SCANDEFS = {
    "not_a_scandef": ("this is not a SCANDEF\n", None),
    "truncated": (good_text()[:200], None),
    "bits_not_a_number": (good_text().replace("( BITS 1 )", "( BITS one )", 1), None),
    "floating_group": (good_text().replace("+ ORDERED", "+ FLOATING", 1), None),
    "floating_and_ordered": (floating_and_ordered(), None),
    "other_design": (good_text().replace("DESIGN unit_top", "DESIGN link_top"), "link_top"),
    "fewer_chains": (one_chain(), None),
    "more_chains": (three_chains(), None),
    "start_port_unknown": (other_ports({"scan_in": "scan_in_x"}, {}), "scan_in_x"),
    "start_port_not_configured": (other_ports({"scan_in": "scan_in[2]",
                                               "scan_out": "scan_out[2]"}, {}), "scan_in[2]"),
    "stop_of_another_index": (other_ports({"scan_out": "scan_out[1]"},
                                          {"scan_out": "scan_out[0]"}), None),
    "two_chains_on_one_port": (other_ports({}, {"scan_in": "scan_in[0]",
                                                "scan_out": "scan_out[0]"}), "scan_in[0]"),
    "start_at_an_instance": (good_text().replace("+ START PIN scan_in[0]",
                                                 f"+ START {A[0]} QN"), None),
    "member_twice_in_a_chain": (members(A + [A[1]]), A[1]),
    "member_in_two_chains": (members(A, B + [A[2]]), A[2]),
    "member_is_a_clock_gate": (members(A + ["u_core.cg"]), "u_core.cg"),
    "member_is_a_latch": (members(A + ["u_core.lat"]), "u_core.lat"),
    "member_is_a_logic_cell": (members(A + [f"{A[0]}_sink"]), f"{A[0]}_sink"),
    "no_register_member": (members(["ks_lockup_0_0"], ["ks_lockup_1_0"]), None),
    "every_member_unknown": (members(UNKNOWN[:4], names("u_old.y_reg", 4)), None),
    "more_than_half_missing": (members(UNKNOWN[:4], [UNKNOWN[4]] + B[1:]), None),
}


XFAIL = {
}


@pytest.mark.parametrize("case", [pytest.param(case, marks=XFAIL.get(case, ()))
                                  for case in BAD_SCANDEFS])
def test_bad_scandef_is_refused(kupang, scratch, case):
    text, culprit = BAD_SCANDEFS[case]
    print(f"SCANDEF case {case}")
    plan = PreviousRun(kupang, scratch, error_block(), config_text(2), error_chains(),
                       scandef=text)
    plan.input_error()
    if culprit:
        assert culprit in plan.run.stderr, f"the error does not name {culprit}: {plan.run.stderr}"


def test_missing_scandef_is_refused(kupang, scratch):
    plan = PreviousRun(kupang, scratch, error_block(), config_text(2), error_chains(),
                       scandef=False)
    plan.input_error()


def with_lockup(block):
    add_latch(block, "ks_lockup_0_0", (50.0, 30.0))


def with_delay_cell(block):
    block.load("scan_en", "ks_delay_0_0", "A")
    block.add_register("u_core.d_reg", "DFFHQNx1", (50.0, 30.0),
                       d=block.drive("ks_0_0", "ks_delay_0_0", "Y"))


@pytest.mark.parametrize("extra", [
    pytest.param(with_lockup, id="lockup_latch"),
    pytest.param(with_delay_cell, id="delay_cell"),
])
def test_stitched_design_is_refused(kupang, scratch, extra):
    plan = PreviousRun(kupang, scratch, error_block(extra), config_text(2), error_chains())
    plan.input_error()
    assert "ks_" in plan.run.stderr, plan.run.describe()


def test_good_scandef_is_accepted(kupang, scratch):
    plan = PreviousRun(kupang, scratch, error_block(), config_text(2), error_chains())
    check_previous(plan)
    assert plan.figures()["registers_kept"] == 8


def test_half_missing_is_accepted(kupang, scratch):
    old = error_chains(first=UNKNOWN[:4])
    plan = PreviousRun(kupang, scratch, error_block(), config_text(2), old)
    check_previous(plan)
    figures = plan.figures()
    assert (figures["registers_dropped"], figures["registers_new"]) == (4, 4), figures


# Design database through OpenROAD

@pytest.fixture(scope="module")
def database():
    folder = SCRATCH / "test_previous" / "database"
    if folder.exists():
        shutil.rmtree(folder)
    return database_inputs(folder, unstitched_design(), config_text(2))


DATABASE_CHAINS = [
    old_chain(0, ["r_0", "r_1", "r_2", "g_0", "g_1", "u_gone.old_reg"]),
    old_chain(1, ["r_3", "r_4", "r_5", "ks_lockup_1_0", "t_0", "t_1", "t_2"]),
]


def database_run(database, scratch, text):
    scandef = scratch / "previous.scandef"
    scandef.write_text(text)
    digests = [(path, file_digest(path)) for path in (database["odb"], scandef)]
    out = scratch / "out"
    run = run_tool("stitch", *pass_options(database), "--odb", database["odb"],
                   "--previous", scandef, "--out", out)
    return run, out, digests


@pytest.mark.parametrize("case", ["other_design", "truncated", "bits_not_a_number"])
def test_database_is_untouched_by_a_bad_scandef(database, scratch, case):
    text = scandef_text("unit_top", DATABASE_CHAINS)
    text = {"other_design": text.replace("DESIGN unit_top", "DESIGN link_top"),
            "truncated": text[:150],
            "bits_not_a_number": text.replace("( BITS 1 )", "( BITS one )", 1)}[case]
    run, out, digests = database_run(database, scratch, text)
    assert_input_error(run, out, digests)
    if case == "other_design":
        assert "link_top" in run.output, run.describe()


# Pre-ordered segment and dont-touch registers

@pytest.mark.parametrize("margin", [None, 0.0], ids=["default_margin", "zero_margin"])
def test_segment_stays_whole_in_configured_order(kupang, scratch, margin):
    head, segment, other = names("u_core.a_reg", 4), names("u_cfg.shadow_reg", 3), \
        names("u_core.c_reg", 3)
    block = row_block([8.0, 24.0])
    place_row(block, head, 8.0)

    # Place the segment against its order, so that a fresh order would turn it round
    place_row(block, [other[0]] + segment[::-1] + other[1:], 24.0)
    old = [old_chain(0, head), old_chain(1, [other[0]] + segment + other[1:])]
    config = config_text(2, segment={"name": "cfg_shadow", "cells": segment})

    plan = PreviousRun(kupang, scratch, block, config, old, margin=margin)
    check_previous(plan)
    order = plan.orders()["scan_in[1]"]
    print(f"segment chain: {order}")
    start = order.index(segment[0])
    assert order[start:start + 3] == segment
    assert [len(plan.orders()[port]) for port in ("scan_in[0]", "scan_in[1]")] == [5, 5]


def test_segment_follows_its_first_kept_member(kupang, scratch):
    head, segment, other = names("u_core.a_reg", 2), names("u_cfg.shadow_reg", 3), \
        names("u_core.c_reg", 3)
    block = row_block([8.0, 24.0])
    place_row(block, head + segment[:1], 8.0)
    place_row(block, segment[1:] + other, 24.0)
    old = [old_chain(0, head + segment[:1]), old_chain(1, segment[1:] + other)]
    config = config_text(2, segment={"name": "cfg_shadow", "cells": segment})

    plan = PreviousRun(kupang, scratch, block, config, old)
    check_previous(plan)
    order = plan.orders()["scan_in[0]"]
    print(f"chain 0: {order}")
    start = order.index(segment[0]) if segment[0] in order else None
    assert start is not None and order[start:start + 3] == segment, \
        f"the segment is not whole on chain 0: {plan.orders()}"


def test_new_segment_enters_whole(kupang, scratch):
    head, other, segment = names("u_core.a_reg", 4), names("u_core.c_reg", 3), \
        names("u_cfg.shadow_reg", 3)
    block = row_block([8.0, 24.0])
    place_row(block, head, 8.0)
    place_row(block, other + segment[::-1], 24.0)
    old = [old_chain(0, head), old_chain(1, other)]
    config = config_text(2, segment={"name": "cfg_shadow", "cells": segment})

    plan = PreviousRun(kupang, scratch, block, config, old)
    check_previous(plan)
    holders = [port for port, order in plan.orders().items() if set(segment) & set(order)]
    assert len(holders) == 1, f"the segment is split over {holders}"
    order = plan.orders()[holders[0]]
    print(f"segment chain: {order}")
    start = order.index(segment[0])
    assert order[start:start + 3] == segment


def test_dont_touch_and_excluded_registers_stay_off(kupang, scratch):
    head, other = names("u_core.a_reg", 6), names("u_core.c_reg", 6)
    block = row_block([8.0, 24.0])
    for index, name in enumerate(head):
        options = {}
        if index == 1:
            options["dont_touch"] = True
        if index == 4:
            options["q"] = f"{name}_keep"
        block.add_register(name, "DFFHQNx1", (4.0 + index * 4.05, 8.0), **options)
    block.load(f"{head[4]}_keep", "u_keep_buf", "A")
    block.nets[f"{head[4]}_keep"]["dont_touch"] = True
    place_row(block, other, 24.0)
    block.add_register("u_crc.new_reg", "DFFHQNx1", (40.0, 24.0), dont_touch=True)
    old = [old_chain(0, head), old_chain(1, other)]
    config = config_text(2, dont_touch=[head[3]],
                         exclude=[{"cells": [other[2]], "reason": "debug state"}])
    left_off = {head[1]: "dont_touch", head[3]: "dont_touch", head[4]: "dont_touch_net",
                other[2]: "excluded", "u_crc.new_reg": "dont_touch"}

    plan = PreviousRun(kupang, scratch, block, config, old)
    check_previous(plan, left_off=left_off)
    assert plan.figures()["registers_new"] == 0
    touching = [edit for edit in plan.edits()
                if set(edit[1:]) & {head[1], head[3], head[4], "u_crc.new_reg"}]
    assert not touching, f"edits of dont-touch registers: {touching}"


def test_segment_member_that_changes_edge_keeps_the_segment_whole(kupang, scratch):
    falling, rising, segment = names("u_core.f_reg", 1), names("u_core.a_reg", 1), \
        names("u_cfg.shadow_reg", 3)
    other = names("u_core.c_reg", 5)
    block = row_block([8.0, 24.0])
    place_row(block, falling, 8.0, edge="fall")
    place_row(block, rising + segment, 8.0, x_um=8.05)
    block.instance(segment[1])["master"] = cell(MASTER["fall"])
    block.instance(segment[1])["clock"]["edge"] = "fall"
    place_row(block, other, 24.0)
    old = [old_chain(0, falling + rising + segment), old_chain(1, other)]
    config = config_text(2, segment={"name": "cfg_shadow", "cells": segment})

    plan = PreviousRun(kupang, scratch, block, config, old)
    check_previous(plan, falling_first=False)
    cells = [entry["inst"] if entry["kind"] == "flop" else entry["master"]
             for entry in chain_at(plan, "scan_in[0]")["cells"]]
    print(f"chain 0: {cells}")
    start = cells.index(segment[0])
    assert cells[start:start + 4] == [segment[0], cell("DLLx1"), segment[1], segment[2]]
    outside = [name for name in cells if name in falling + rising]
    assert outside == falling + rising, \
        f"registers outside the segment are not falling first: {outside}"
    assert start > max(cells.index(name) for name in falling), \
        "the segment, led by a rising register, sits ahead of a falling one"


# Synchronizer runs

def synchronizer_block():
    head, other = names("u_core.a_reg", 3), names("u_core.c_reg", 5)
    stages = names("u_core.sync_reg", 3)
    block = row_block([8.0, 24.0])
    place_row(block, head, 8.0)
    request = block.add_port("async_req", "input", (0.0, 12.0))

    # Place the stages beside scan_out[0], the third one new
    block.add_register(stages[0], "DFFHQNx1", (50.0, 8.0), d=request, q="sync_q0")
    block.add_register(stages[1], "DFFHQNx1", (56.0, 8.0), d="sync_q0", q="sync_q1")
    block.add_register(stages[2], "DFFHQNx1", (53.0, 9.0), d="sync_q1")
    place_row(block, other, 24.0)
    old = [old_chain(0, head + stages[:2]), old_chain(1, other)]
    return block, old, stages


@pytest.fixture(scope="module")
def synchronizer_run():
    block, old, stages = synchronizer_block()
    folder = SCRATCH / "test_previous" / "synchronizer"
    if folder.exists():
        shutil.rmtree(folder)
    return PreviousRun(run_tool, folder, block, config_text(2), old), stages


def test_synchronizer_run_stays_whole(synchronizer_run):
    plan, stages = synchronizer_run
    check_previous(plan)
    order = plan.orders()["scan_in[0]"]
    print(f"chain 0: {order}")
    start = order.index(stages[0])
    assert order[start:start + 3] == stages
    assert order[-1] not in stages[:2], "the chain ends inside the run"


def test_chain_ends_outside_a_synchronizer_run(synchronizer_run):
    plan, stages = synchronizer_run
    plan.succeeded()
    order = plan.orders()["scan_in[0]"]
    print(f"chain 0: {order}")
    assert order[-1] not in stages, f"chain 0 ends on the run's stage {order[-1]}"


# Keep-order margin

PITCH_UM = 3.24
STEP_UM = 0.54
ROW_STEP_UM = 1.35


def margin_block(cheap_swap=True, costly_swap=True):
    """Two rows of twelve registers at x = 4 + 3.24 i um. In chain 0 the seventh register
    sits 5 rows up and 0.54 um right of the sixth, and the previous order visits the
    seventh first, which costs 2 x 0.54 um. Chain 1's previous order swaps two neighbours
    in its row, which costs 2 x 3.24 um."""
    cheap, costly = names("u_core.a_reg", 12), names("u_core.b_reg", 12)
    block = row_block([8.0, 20.0], width_um=44.0, height_um=28.0)
    for index, name in enumerate(cheap):
        x, y = 4.0 + index * PITCH_UM, 8.0
        if index == 6:
            x, y = 4.0 + 5 * PITCH_UM + STEP_UM, 8.0 + ROW_STEP_UM
        block.add_register(name, "DFFHQNx1", (x, y))
    place_row(block, costly, 20.0, pitch_um=PITCH_UM)
    cheap_old = cheap[:5] + [cheap[6], cheap[5]] + cheap[7:] if cheap_swap else cheap
    costly_old = costly[:5] + [costly[6], costly[5]] + costly[7:] if costly_swap else costly
    return block, [old_chain(0, cheap_old), old_chain(1, costly_old)], cheap, costly


def margin_lines(plan):
    return plan.chain_line("scan_in[0]"), plan.chain_line("scan_in[1]")


@pytest.fixture(scope="module")
def default_margin_run():
    block, old, cheap, costly = margin_block()
    folder = SCRATCH / "test_previous" / "default_margin"
    if folder.exists():
        shutil.rmtree(folder)
    return PreviousRun(run_tool, folder, block, config_text(2), old), block, old, cheap, costly


def test_default_margin_decides_each_chain(default_margin_run):
    plan, _, old, _, costly = default_margin_run
    check_previous(plan)
    cheap_line, costly_line = margin_lines(plan)
    print(f"lines {cheap_line} {costly_line}")

    # Check the two orders' difference, which the port hops do not reach
    assert abs(cheap_line["kept_order_um"] - cheap_line["fresh_order_um"] - 2 * STEP_UM) < 0.1
    assert abs(costly_line["kept_order_um"] - costly_line["fresh_order_um"] - 2 * PITCH_UM) < 0.1

    assert (cheap_line["order"], costly_line["order"]) == ("kept", "reordered")
    assert plan.orders() == {"scan_in[0]": old[0]["cells"], "scan_in[1]": costly}
    figures = plan.figures()
    assert (figures["keep_order_margin_pct"], figures["chains_kept_order"],
            figures["chains_reordered"], figures["registers_changed"]) == (5.0, 1, 1, 1), figures


def test_margin_option_moves_the_threshold(kupang, scratch, default_margin_run):
    first, block, old, cheap, costly = default_margin_run
    first.succeeded()
    ratios = [100 * (line["kept_order_cost_um"] / line["fresh_order_cost_um"] - 1)
              for line in margin_lines(first)]
    print(f"kept order over fresh: {ratios[0]:.2f}% and {ratios[1]:.2f}%")
    assert 0 < ratios[0] < 5 < ratios[1]

    # Keep both just above the costly chain's figure, reorder both just below the cheap one's
    wide = PreviousRun(kupang, scratch / "wide", block, config_text(2), old,
                       margin=round(ratios[1] + 0.5, 2))
    check_previous(wide)
    assert [line["order"] for line in margin_lines(wide)] == ["kept", "kept"]
    assert wide.orders() == old_orders(old)
    assert wide.figures()["registers_changed"] == 0
    narrow = PreviousRun(kupang, scratch / "narrow", block, config_text(2), old,
                         margin=round(ratios[0] - 0.5, 2))
    check_previous(narrow)
    assert [line["order"] for line in margin_lines(narrow)] == ["reordered", "reordered"]
    assert narrow.orders() == {"scan_in[0]": cheap, "scan_in[1]": costly}
    assert narrow.figures()["registers_changed"] == 2


def test_equal_orders_keep_at_zero_margin(kupang, scratch):
    block, old, cheap, costly = margin_block(cheap_swap=False, costly_swap=False)
    plan = PreviousRun(kupang, scratch, block, config_text(2), old, margin=0.0)
    check_previous(plan)
    for line in margin_lines(plan):
        print(f"line {line}")
        assert line["order"] == "kept", f"{line['chain']} was reordered at equal cost"
        assert abs(line["kept_order_cost_um"] - line["fresh_order_cost_um"]) < 0.05
    assert plan.figures()["keep_order_margin_pct"] == 0.0


def drifted_block():
    """Two rows of five registers, where the drop swapped the last register of each chain
    into the other chain's row."""
    head, other = names("u_core.a_reg", 5), names("u_core.c_reg", 5)
    block = row_block([8.0, 24.0])
    place_row(block, head[:4] + other[4:], 8.0)
    place_row(block, other[:4] + head[4:], 24.0)
    return block, [old_chain(0, head), old_chain(1, other)]


def test_margin_bounds_the_kept_chains_against_a_plain_stitch(kupang, scratch):
    block, old = drifted_block()
    wide = PreviousRun(kupang, scratch / "wide", block, config_text(2), old, margin=100.0)
    check_previous(wide)
    figures = wide.figures()
    excess = 100 * (figures["kept_scan_cost_um"] / figures["plain_scan_cost_um"] - 1)
    print(f"kept chains {figures['kept_scan_cost_um']} um, plain stitch "
          f"{figures['plain_scan_cost_um']} um, {excess:.1f}% above")
    assert wide.previous()["taken"] == "kept" and figures["registers_changed"] == 0
    assert excess > 2, "the drift costs too little to test the margin"

    # Keep the chains just above the excess, and give way just below it
    keep = PreviousRun(kupang, scratch / "keep", block, config_text(2), old,
                       margin=round(excess + 1, 2))
    check_previous(keep)
    assert keep.previous()["taken"] == "kept"
    assert (keep.figures()["registers_exchanged"], keep.figures()["registers_changed"]) == (0, 0)
    give = PreviousRun(kupang, scratch / "give", block, config_text(2), old,
                       margin=round(excess - 1, 2))
    check_previous(give)
    figures = give.figures()
    print(f"taken {give.previous()['taken']}, exchanged {figures['registers_exchanged']}")
    assert figures["registers_exchanged"] > 0 or figures["plain_stitch_taken"] == 1
    assert figures["registers_changed_chain"] > 0
