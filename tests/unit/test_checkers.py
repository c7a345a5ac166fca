# Rules used by the planner tests

import json

import pytest

from .blocks import Block, config_text
from .checks import (PlanRun, check_balance, check_falling_first, check_hops, check_parity,
                    needs_lockup)
from .kit import cell, library_json
from .readers import ChangeListError, read_change_list, read_scandef, scandef_order

SDFH, SDFL, DLL = cell("SDFHx1"), cell("SDFLx1"), cell("DLLx1")
A, B, C = "u_rx.a_reg[0]", "u_core.b_reg[1]", "u_tx.c_reg[2]"


def small_block():
    block = Block(width_um=40.0, height_um=10.8)
    for clock in ("clk_rx", "clk_core", "clk_tx"):
        block.add_clock(clock)
    block.add_scan_ports(1)
    block.add_register(A, "DFFLQNx1", (10.0, 5.0), clock="clk_rx")
    block.add_register(B, "DFFHQNx1", (20.0, 5.0), clock="clk_core")
    block.add_register(C, "DFFHQNx1", (30.0, 5.0), clock="clk_tx")
    return block


def ideal_files():
    """A correct result for the small block, written by hand."""
    changes = [
        "# kupang-scan change list 1",
        "ks::begin unit_top stitch",
        f"ks::swap {{{A}}} {cell('DFFLQNx1')} {SDFL}",
        f"ks::swap {{{B}}} {cell('DFFHQNx1')} {SDFH}",
        f"ks::swap {{{C}}} {cell('DFFHQNx1')} {SDFH}",
        f"ks::connect {{{A}}} SE scan_en",
        f"ks::connect {{{B}}} SE scan_en",
        f"ks::connect {{{C}}} SE scan_en",
        f"ks::connect {{{A}}} SI {{scan_in[0]}}",
        f"ks::connect {{{B}}} SI {{{A}_q}}",
        f"ks::add_inst ks_lockup_0_0 {DLL} 21000 5050 R0",
        "ks::connect ks_lockup_0_0 CLK clk_core",
        f"ks::connect ks_lockup_0_0 D {{{B}_q}}",
        "ks::add_net ks_0_0",
        "ks::connect ks_lockup_0_0 Q ks_0_0",
        f"ks::connect {{{C}}} SI ks_0_0",
        "ks::disconnect_port {scan_out[0]} scan_out_tie_0",
        f"ks::connect_port {{scan_out[0]}} {{{C}_q}}",
        "ks::legalized",
    ]
    cells = [
        {"inst": A, "master": SDFL, "kind": "flop", "si": "SI", "so": "QN",
         "clock": "clk_rx", "edge": "fall", "parity": 1},
        {"inst": B, "master": SDFH, "kind": "flop", "si": "SI", "so": "QN",
         "clock": "clk_core", "edge": "rise", "parity": 0},
        {"inst": "ks_lockup_0_0", "master": DLL, "kind": "lockup", "si": "D", "so": "Q",
         "clock": "clk_core", "edge": "rise", "parity": 0},
        {"inst": C, "master": SDFH, "kind": "flop", "si": "SI", "so": "QN",
         "clock": "clk_tx", "edge": "rise", "parity": 1},
    ]
    chains = {"format": "kupang-chains 1", "design": "unit_top",
              "shift": {"scan_enable": "scan_en", "controls": {"scan_en": 1, "test_mode": 1},
                        "clocks": ["clk_core", "clk_rx", "clk_tx"], "period_ns": 10.0},
              "chains": [{"name": "chain0", "scan_in": "scan_in[0]", "scan_out": "scan_out[0]",
                          "length": 3, "out_parity": 1, "cells": cells}]}
    scandef = [
        "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN unit_top ;",
        "SCANCHAINS 1 ;", "- chain0", "  + PARTITION chain0", "  + START PIN scan_in[0]",
        "  + ORDERED",
        f"    {A} ( IN SI ) ( OUT QN ) ( BITS 1 )",
        f"    {B} ( IN SI ) ( OUT QN ) ( BITS 1 )",
        "    ks_lockup_0_0 ( IN D ) ( OUT Q ) ( BITS 0 )",
        f"    {C} ( IN SI ) ( OUT QN ) ( BITS 1 )",
        "  + STOP PIN scan_out[0] ;", "END SCANCHAINS", "END DESIGN",
    ]
    report = {"format": "kupang-report 1", "design": "unit_top", "pass": "stitch",
              "left_off": [],
              "lockups": [{"inst": "ks_lockup_0_0", "chain": "chain0", "from": B, "to": C,
                           "crossing": "clk_core rise to clk_tx rise"}],
              "open_hold": [],
              "figures": {"registers": 3, "scannable": 3, "chains": 1, "lengths": [3],
                          "lockups": 1, "swapped": 3, "gates_given_test_enable": 0}}
    return {"changes": changes, "chains": chains, "scandef": scandef, "report": report}


def write_result(scratch, files):
    plan = PlanRun(None, scratch, small_block(), config_text(1), execute=False)
    plan.out.mkdir(parents=True, exist_ok=True)
    (plan.out / "unit_top.changes.tcl").write_text("\n".join(files["changes"]) + "\n")
    (plan.out / "unit_top.chains.json").write_text(json.dumps(files["chains"]))
    (plan.out / "unit_top.scandef").write_text("\n".join(files["scandef"]) + "\n")
    (plan.out / "unit_top.report.json").write_text(json.dumps(files["report"]))
    return plan


def test_ideal_result_passes_every_rule(scratch):
    write_result(scratch, ideal_files()).check()


def test_chain_rules_table():
    print("checking the eight cells of the chain-rules table")
    assert not needs_lockup(("a", "fall"), ("a", "fall"))
    assert needs_lockup(("a", "fall"), ("b", "fall"))
    assert not needs_lockup(("a", "fall"), ("a", "rise"))
    assert not needs_lockup(("a", "fall"), ("b", "rise"))
    assert not needs_lockup(("a", "rise"), ("a", "rise"))
    assert needs_lockup(("a", "rise"), ("b", "rise"))
    assert needs_lockup(("a", "rise"), ("a", "fall"))
    assert needs_lockup(("a", "rise"), ("b", "fall"))


def mutate_parity(files):
    files["chains"]["chains"][0]["out_parity"] = 0


def mutate_cell_parity(files):
    files["chains"]["chains"][0]["cells"][1]["parity"] = 1


def mutate_length(files):
    files["chains"]["chains"][0]["length"] = 4


def mutate_missing_lockup(files):
    files["chains"]["chains"][0]["cells"].pop(2)


def mutate_lockup_clock(files):
    files["changes"][11] = "ks::connect ks_lockup_0_0 CLK clk_tx"


def mutate_floating(files):
    files["scandef"][8] = "  + FLOATING"


def mutate_scandef_order(files):
    files["scandef"][9], files["scandef"][10] = files["scandef"][10], files["scandef"][9]


def mutate_lockup_bits(files):
    files["scandef"][11] = "    ks_lockup_0_0 ( IN D ) ( OUT Q ) ( BITS 1 )"


def mutate_unquoted_name(files):
    files["changes"][2] = f"ks::swap {A} {cell('DFFLQNx1')} {SDFL}"


def mutate_wrong_old_master(files):
    files["changes"][2] = f"ks::swap {{{A}}} {cell('DFFHQNx1')} {SDFL}"


def mutate_broken_hop(files):
    files["changes"][9] = f"ks::connect {{{B}}} SI {{scan_in[0]}}"


def mutate_port_left_on_tie(files):
    del files["changes"][16:18]


def mutate_missing_enable(files):
    del files["changes"][6]


def mutate_report_crossing(files):
    files["report"]["lockups"][0]["crossing"] = "clk_core rise to clk_tx fall"


def mutate_unexpected_left_off(files):
    files["report"]["left_off"].append({"inst": C, "master": cell("DFFHQNx1"),
                                        "reason": "no_shift_clock", "detail": ""})


def mutate_listed_edge(files):
    files["chains"]["chains"][0]["cells"][0]["edge"] = "rise"


@pytest.mark.parametrize("mutation", [
    mutate_parity, mutate_cell_parity, mutate_length, mutate_missing_lockup,
    mutate_lockup_clock, mutate_floating, mutate_scandef_order, mutate_lockup_bits,
    mutate_unquoted_name, mutate_wrong_old_master, mutate_broken_hop,
    mutate_port_left_on_tie, mutate_missing_enable, mutate_listed_edge,
    mutate_report_crossing, mutate_unexpected_left_off,
], ids=lambda mutation: mutation.__name__.removeprefix("mutate_"))
def test_faulty_result_is_caught(scratch, mutation):
    files = ideal_files()
    mutation(files)
    plan = write_result(scratch, files)
    print(f"expecting the rules to reject the result with {mutation.__name__}")
    with pytest.raises(AssertionError) as caught:
        plan.check()
    print(f"rejected: {caught.value}")


def test_floating_group_loses_order():
    text = "\n".join(ideal_files()["scandef"]).replace("+ ORDERED", "+ FLOATING")
    chain = read_scandef(text)["chain0"]
    with pytest.raises(AssertionError, match="order"):
        scandef_order(chain)


def test_unbalanced_lengths_are_caught():
    check_balance([3, 4, 4])
    with pytest.raises(AssertionError):
        check_balance([3, 5])
    with pytest.raises(AssertionError):
        check_balance([2, 4, 4])


def test_change_list_reader_keeps_bracketed_names(scratch):
    path = scratch / "changes.tcl"
    path.write_text("# kupang-scan change list 1\nks::begin top stitch\n"
                    "ks::connect {u_a.q_reg[3]} SI {u_a.q_reg[2]_q}\nks::legalized\n")
    title, edits = read_change_list(path)
    assert title == "# kupang-scan change list 1"
    assert edits[1] == ("connect", "u_a.q_reg[3]", "SI", "u_a.q_reg[2]_q")
    path.write_text("ks::connect u_a.q_reg[3] SI n1\n")
    with pytest.raises(ChangeListError):
        read_change_list(path)


def test_hop_and_parity_rules_on_a_bare_chain():
    library = library_json()
    chain = ideal_files()["chains"]["chains"][0]
    domains = {A: ("clk_rx", "fall"), B: ("clk_core", "rise"), C: ("clk_tx", "rise")}
    check_hops(chain, domains, library)
    check_parity(chain, library)
    domains[C] = ("clk_core", "rise")
    with pytest.raises(AssertionError):
        check_hops(chain, domains, library)


def test_falling_after_rising_is_caught():
    chain = ideal_files()["chains"]["chains"][0]
    check_falling_first(chain)
    chain["cells"].reverse()
    with pytest.raises(AssertionError):
        check_falling_first(chain)
