# Reorder pass after the clock tree

import copy
import itertools
import json
import re

import pytest

from .blocks import config_text
from .checks import check_run_kept
from .kit import cell
from .stitched import (DELAY_TIMING, PERIOD_NS, ReorderRun, StitchedBlock, check_delay_branch,
                       check_lockups, check_positions, data_term, reorder_library)

MARGIN = 0.010
BASE = 0.200
ROW_A, ROW_B = 10.0, 30.0
RIGHT = 62.0

# Each delay cell counts at 90% of its table delay with the 5% early derate
DELAY_CREDIT = 0.9 * 0.95
LATE_DERATE = 1.05


def row_of_registers(stitched, names, y, start_x=10.0, pitch=4.0, **options):
    for index, name in enumerate(names):
        stitched.add(name, (start_x + pitch * index, y), **options)
    return list(names)


def config(segment=None, chains=2):
    return config_text(chains, segment=segment, margins={"hold_ns": MARGIN})


def predicted_hold(stitched, launch, capture):
    """Hold slack of a new hop between two registers of one edge, by the data term."""
    skew = stitched.arrival(capture) - stitched.arrival(launch)
    return data_term(stitched.length_um(launch, capture)) - skew


def show(run):
    figures = run.report()["figures"]
    shown = {key: figures.get(key) for key in (
        "shift_hold_worst_before_ns", "hops_below_margin_before",
        "shift_hold_worst_predicted_ns", "hops_below_margin_predicted", "registers_moved",
        "delay_cells", "lockups_added", "lockups_removed", "lockups_for_skew")}
    print(f"figures {shown}")
    for name, cells in run.order().items():
        print(f"{name}: {cells}")
    for item in run.report()["open_hold"]:
        print(f"open: {item}")


def positions(chain_file, names):
    """Chain and register index of each of NAMES."""
    found = {}
    for chain in chain_file["chains"]:
        flops = [entry["inst"] for entry in chain["cells"] if entry["kind"] == "flop"]
        for name in names:
            if name in flops:
                found[name] = (chain["name"], flops.index(name))
    return found


def least_cover(shortfall, names):
    """The one or two delay cells of least counted delay that cover SHORTFALL."""
    best = None
    for count in (1, 2):
        for combination in itertools.combinations_with_replacement(names, count):
            delay = sum(DELAY_CREDIT * DELAY_TIMING[name][0] for name in combination)
            if delay >= shortfall and (best is None or delay < best[0]):
                best = (delay, sorted(combination))
    return best


# One clock, two chains of six, with one late register in the middle of chain0

def late_in_chain(arrival):
    stitched = StitchedBlock()
    first = row_of_registers(stitched, [f"u_core.a_reg[{index}]" for index in range(6)], ROW_A)
    second = row_of_registers(stitched, [f"u_core.b_reg[{index}]" for index in range(6)], ROW_B)
    stitched.late(first[3], arrival)
    stitched.chain(first, (0.0, ROW_A), (RIGHT, ROW_A))
    stitched.chain(second, (0.0, ROW_B), (RIGHT, ROW_B))
    return stitched, first[3]


def test_late_register_is_moved_to_a_better_order(kupang, scratch):
    stitched, late = late_in_chain(BASE + 0.120)
    run = ReorderRun(kupang, scratch, stitched, config())
    run.check()
    show(run)
    figures = run.report()["figures"]
    assert figures["hops_below_margin_before"] == 1
    assert figures["shift_hold_worst_before_ns"] < 0

    # Check that order alone mends the hop
    assert figures["delay_cells"] == 0 and figures["lockups_for_skew"] == 0
    assert run.added("ks_") == {}, f"cells added: {run.added('ks_')}"
    assert figures["registers_moved"] >= 1
    assert figures["hops_below_margin_predicted"] == 0 and run.report()["open_hold"] == []
    for cells in run.order().values():
        for launch, capture in zip(cells, cells[1:]):
            slack = predicted_hold(stitched, launch, capture)
            assert slack >= MARGIN, f"{launch} to {capture} is predicted at {slack:.4f} ns"
        if late in cells:
            position = cells.index(late)
            assert position == 0 or stitched.arrival(cells[position - 1]) >= \
                stitched.arrival(late), f"{late} still follows an earlier register"


def test_timing_that_meets_the_margin_moves_nothing(kupang, scratch):
    stitched, _ = late_in_chain(BASE)
    run = ReorderRun(kupang, scratch, stitched, config())
    run.check()
    show(run)
    figures = run.report()["figures"]
    assert figures["hops_below_margin_before"] == 0
    assert run.added("ks_") == {} and run.report()["open_hold"] == []
    assert figures["hops_below_margin_predicted"] == 0

    # Check that the straight rows, already the shortest order, are left as they were
    assert figures["registers_moved"] == 0
    assert run.order() == {chain["name"]: [entry["inst"] for entry in chain["cells"]]
                           for chain in run.before["chains"]}


def test_shorter_order_that_would_miss_hold_is_not_taken(kupang, scratch):
    stitched = StitchedBlock()
    first = row_of_registers(stitched, [f"u_core.a_reg[{index}]" for index in range(6)], ROW_A)
    second = row_of_registers(stitched, [f"u_core.b_reg[{index}]" for index in range(6)], ROW_B)
    late = first[3]
    stitched.late(late, BASE + 0.120)

    # Stitch the late register first, ahead of the earlier ones, at a cost in wire
    stitched.chain([late, *first[:3], *first[4:]], (0.0, ROW_A), (RIGHT, ROW_A))
    stitched.chain(second, (0.0, ROW_B), (RIGHT, ROW_B))
    run = ReorderRun(kupang, scratch, stitched, config())
    run.check()
    show(run)
    figures = run.report()["figures"]
    assert figures["hops_below_margin_before"] == 0
    assert figures["hops_below_margin_predicted"] == 0 and run.report()["open_hold"] == []
    assert run.added("ks_") == {}, f"cells added: {run.added('ks_')}"
    for cells in run.order().values():
        for launch, capture in zip(cells, cells[1:]):
            slack = predicted_hold(stitched, launch, capture)
            assert slack >= MARGIN, f"{launch} to {capture} is predicted at {slack:.4f} ns"


# A segment hop that no order can mend

SEGMENT = ["u_core.seg_reg[0]", "u_core.seg_reg[1]"]


def late_in_segment(skew, setup_slow=None):
    stitched = StitchedBlock()
    names = ["u_core.a_reg[0]", "u_core.a_reg[1]", *SEGMENT, "u_core.a_reg[2]",
             "u_core.a_reg[3]"]
    row_of_registers(stitched, names, ROW_A)
    second = row_of_registers(stitched, [f"u_core.b_reg[{index}]" for index in range(6)], ROW_B)
    stitched.late(SEGMENT[1], BASE + skew)
    stitched.chain(names, (0.0, ROW_A), (RIGHT, ROW_A))
    stitched.chain(second, (0.0, ROW_B), (RIGHT, ROW_B))
    if setup_slow is not None:
        stitched.override(*SEGMENT, setup_slow=setup_slow)
    return stitched


def segment_config():
    return config(segment={"name": "cfg_shadow", "cells": SEGMENT})


def test_segment_hop_gets_the_least_delay_on_its_si_branch(kupang, scratch):
    stitched = late_in_segment(0.070)
    run = ReorderRun(kupang, scratch, stitched, segment_config())
    run.check()
    show(run)
    launch, capture = SEGMENT
    slack = stitched.hold(launch, capture)
    shortfall = MARGIN - slack
    print(f"hop slack {slack:.4f} ns, shortfall {shortfall:.4f} ns, least cover "
          f"{least_cover(shortfall, list(DELAY_TIMING))}")
    path = check_delay_branch(run, launch, capture, shortfall, DELAY_CREDIT)
    assert run.report()["figures"]["delay_cells"] == len(path)
    assert all(name.startswith("ks_delay_0_") for name in path), path

    # Check that the segment is still whole and the hop is predicted to pass
    assert positions(run.chains(), SEGMENT) == positions(run.before, SEGMENT)
    assert run.report()["open_hold"] == []
    assert run.report()["figures"]["lockups_for_skew"] == 0


def test_delay_that_would_break_shift_setup_is_left_open(kupang, scratch):
    stitched = late_in_segment(0.070, setup_slow=0.050)
    run = ReorderRun(kupang, scratch, stitched, segment_config())
    run.check()
    show(run)
    _, needed = least_cover(MARGIN - stitched.hold(*SEGMENT), list(DELAY_TIMING))
    late = LATE_DERATE * sum(DELAY_TIMING[name][1] for name in needed)
    print(f"setup slack 0.050 ns against {late:.4f} ns of slow delay in {needed}")
    assert late > 0.050
    assert run.added("ks_delay_") == {}, f"delay cells added: {run.added('ks_delay_')}"
    assert run.delay_path(SEGMENT[1]) == []
    listed = {(item["from"], item["to"]): item for item in run.report()["open_hold"]}
    item = listed.get(tuple(SEGMENT))
    assert item, f"{SEGMENT} is not listed open: {listed}"
    assert re.match(r"^\d+ delay cells? would break shift setup", item["reason"]), item
    assert abs(item["slack_ns"] - stitched.hold(*SEGMENT)) < 0.001
    assert run.report()["figures"]["lockups_for_skew"] == 0


def test_skew_beyond_two_delay_cells_gets_a_lockup(kupang, scratch):
    stitched = late_in_segment(0.130)
    two_largest = 2 * DELAY_CREDIT * max(fast for fast, _ in DELAY_TIMING.values())
    print(f"shortfall {MARGIN - stitched.hold(*SEGMENT):.4f} ns, two cells give "
          f"{two_largest:.4f} ns")
    run = ReorderRun(kupang, scratch, stitched, segment_config())
    run.check()
    show(run)
    cells = run.order()["chain0"]
    position = cells.index(SEGMENT[0])
    latch = cells[position + 1]
    assert latch.startswith("ks_lockup_0_") and cells[position + 2] == SEGMENT[1], cells
    netlist = run.netlist()
    assert netlist.added[latch] == cell("DLLx1")
    assert netlist.pins[(latch, "CLK")] == stitched.block.instance(SEGMENT[0])["pins"]["CLK"]
    figures = run.report()["figures"]
    assert figures["lockups_for_skew"] == 1 and figures["delay_cells"] == 0
    assert run.report()["open_hold"] == []
    assert [chain["length"] for chain in run.chains()["chains"]] == [6, 6]


def test_untimed_segment_hop_is_listed_open(kupang, scratch):
    stitched = late_in_segment(0.070)
    stitched.override(*SEGMENT, hold_fast=None, setup_slow=None)
    run = ReorderRun(kupang, scratch, stitched, segment_config())
    run.check()
    show(run)
    listed = {(item["from"], item["to"]): item for item in run.report()["open_hold"]}
    assert listed.get(tuple(SEGMENT), {}).get("reason") == "not timed in the shift view", listed
    assert run.added("ks_") == {}, f"cells added: {run.added('ks_')}"


def test_hop_on_a_dont_touch_net_is_kept_and_listed(kupang, scratch):
    stitched, late = late_in_chain(BASE + 0.120)
    stitched.build()
    launch = "u_core.a_reg[2]"
    net = stitched.block.instance(launch)["pins"]["QN"]
    stitched.block.nets[net]["dont_touch"] = True
    run = ReorderRun(kupang, scratch, stitched, config())
    run.check()
    show(run)
    assert positions(run.chains(), [launch, late]) == positions(run.before, [launch, late])
    listed = {(item["from"], item["to"]): item for item in run.report()["open_hold"]}
    item = listed.get((launch, late))
    assert item and item["reason"] == f"scan net {net} is dont-touch", listed
    assert abs(item["slack_ns"] - stitched.hold(launch, late)) < 0.001
    assert run.added("ks_") == {}, f"cells added: {run.added('ks_')}"


def test_late_register_stays_inside_its_domain_run(kupang, scratch):
    stitched = StitchedBlock(clocks=("clk_core", "clk_rx"))
    falling = row_of_registers(stitched, [f"u_rx.f_reg[{index}]" for index in range(3)], ROW_A,
                               clock="clk_rx", edge="fall", arrival=PERIOD_NS / 2 + BASE)
    rising = row_of_registers(stitched, [f"u_core.c_reg[{index}]" for index in range(4)], ROW_A,
                              start_x=24.0)
    other = row_of_registers(stitched, [f"u_core.b_reg[{index}]" for index in range(6)], ROW_B)
    late = rising[2]
    stitched.late(late, BASE + 0.120)
    stitched.chain(falling + rising, (0.0, ROW_A), (RIGHT, ROW_A))
    stitched.chain(other, (0.0, ROW_B), (RIGHT, ROW_B))
    run = ReorderRun(kupang, scratch, stitched, config())
    run.check()
    show(run)

    # Check that the late register leads the rising run or swapped within its domain
    figures = run.report()["figures"]
    assert figures["hops_below_margin_predicted"] == 0, run.report()["open_hold"]
    assert figures["delay_cells"] == 0 and figures["lockups_for_skew"] == 0
    cells = next(cells for cells in run.order().values() if late in cells)
    position = cells.index(late)
    before = cells[position - 1] if position else None
    print(f"{late} follows {before}")
    assert before is None or before in falling or \
        stitched.arrival(before) >= stitched.arrival(late), f"{late} follows {before}"


# A late register at the end of a transmit run, ahead of a chain-rule latch

TRANSMIT = ["u_tx.t_reg[0]", "u_tx.t_reg[1]", "u_tx.t_reg[2]"]


def test_chain_rule_latch_follows_the_new_order(kupang, scratch):
    stitched = StitchedBlock(clocks=("clk_core", "clk_tx"))
    row_of_registers(stitched, TRANSMIT, ROW_A, clock="clk_tx")
    core = row_of_registers(stitched, [f"u_core.c_reg[{index}]" for index in range(4)], ROW_A,
                            start_x=24.0)
    other = row_of_registers(stitched, [f"u_core.b_reg[{index}]" for index in range(6)], ROW_B)
    stitched.late(TRANSMIT[2], BASE + 0.120)
    stitched.chain(TRANSMIT + core, (0.0, ROW_A), (RIGHT, ROW_A))
    stitched.chain(other, (0.0, ROW_B), (RIGHT, ROW_B))
    run = ReorderRun(kupang, scratch, stitched, config())
    run.check()
    show(run)

    # Check the latch at the clock change against its new launching register
    cells = run.order()["chain0"]
    assert set(cells[:3]) == set(TRANSMIT), cells
    latch, launch = cells[3], cells[2]
    assert latch.startswith("ks_lockup_0_") and cells[4] == core[0], cells
    assert launch != TRANSMIT[2], f"{TRANSMIT[2]} still launches into the latch: {cells}"
    netlist = run.netlist()
    assert netlist.pins[(latch, "CLK")] == stitched.block.instance(launch)["pins"]["CLK"]
    assert latch in netlist.added, f"{latch} was not placed anew beside {launch}"
    x, y = stitched.block.instance(launch)["location"]
    distance = abs(netlist.locations[latch][0] - x) + abs(netlist.locations[latch][1] - y)
    assert distance <= 5000, f"{latch} is {distance / 1000} um from {launch}"
    figures = run.report()["figures"]
    assert figures["hops_below_margin_predicted"] == 0, run.report()["open_hold"]
    assert figures["delay_cells"] == 0 and figures["lockups_for_skew"] == 0


# Segment and synchronizer runs among late registers

SYNC = ["u_core.sync_reg[0]", "u_core.sync_reg[1]", "u_core.sync_reg[2]"]
HELD = ["u_core.seg_reg[0]", "u_core.seg_reg[1]", "u_core.seg_reg[2]"]


def runs_block():
    stitched = StitchedBlock(clocks=("clk_core", "clk_tx"))
    block = stitched.block

    # Feed the synchronizer from a transmit register through inverters
    source = stitched.add("u_tx.req_reg", (40.0, ROW_B), clock="clk_tx", q="tx_req_qn")
    block.load("tx_req_qn", "u_tx.req_sink", "A")
    d_net = block.inverter("u_core.sync_inv0", "tx_req_qn", net="sync_d0")
    for index, name in enumerate(SYNC):
        last = index == len(SYNC) - 1
        q_net = None if last else f"sync_qn{index}"
        stitched.add(name, (18.0 + 4.0 * index, ROW_A), d=d_net, q=q_net)
        if not last:
            d_net = block.inverter(f"u_core.sync_inv{index + 1}", q_net, net=f"sync_d{index + 1}")

    first = ["u_core.p_reg[0]", "u_core.p_reg[1]"]
    row_of_registers(stitched, first, ROW_A)
    last = ["u_core.p_reg[2]", "u_core.p_reg[3]"]
    row_of_registers(stitched, last, ROW_A, start_x=30.0)
    row_of_registers(stitched, ["u_core.q_reg[0]"], ROW_B)
    row_of_registers(stitched, HELD, ROW_B, start_x=14.0)
    row_of_registers(stitched, ["u_core.q_reg[1]", "u_core.q_reg[2]"], ROW_B, start_x=26.0)

    # Make one late register in each run, and one free register late
    stitched.late(SYNC[2], BASE + 0.130)
    stitched.late(HELD[1], BASE + 0.120)
    stitched.late(last[1], BASE + 0.120)
    stitched.chain(first + SYNC + last, (0.0, ROW_A), (RIGHT, ROW_A))
    stitched.chain(["u_core.q_reg[0]", *HELD, "u_core.q_reg[1]", "u_core.q_reg[2]", source],
                   (0.0, ROW_B), (RIGHT, ROW_B))
    return stitched


def test_segment_and_synchronizer_keep_their_places(kupang, scratch):
    stitched = runs_block()
    run = ReorderRun(kupang, scratch, stitched, config(segment={"name": "held",
                                                                "cells": HELD}))
    after = run.check()
    show(run)
    held = SYNC + HELD
    assert positions(run.chains(), held) == positions(run.before, held)
    check_run_kept(after["chains"], SYNC)

    # Check that no register went between two segment registers
    flops = run.flop_order(next(chain for chain in after["chains"]
                                if HELD[0] in run.flop_order(chain)))
    start = flops.index(HELD[0])
    assert flops[start:start + len(HELD)] == HELD, flops

    # Check the late synchronizer stage: open, with the skew as its reason
    listed = {(item["from"], item["to"]): item for item in run.report()["open_hold"]}
    item = listed.get((SYNC[1], SYNC[2]))
    assert item, f"the late synchronizer stage is not listed open: {listed}"
    assert item["reason"].startswith("the skew needs"), item
    assert run.delay_path(SYNC[2]) == []


# Reorder checks on hand-made results

def scandef_text(chain_file):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;',
             f"DESIGN {chain_file['design']} ;", f"SCANCHAINS {len(chain_file['chains'])} ;"]
    for chain in chain_file["chains"]:
        lines += [f"- {chain['name']}", f"  + PARTITION {chain['name']}",
                  f"  + START PIN {chain['scan_in']}", "  + ORDERED"]
        for entry in chain["cells"]:
            bits = 1 if entry["kind"] == "flop" else 0
            lines.append(f"    {entry['inst']} ( IN {entry['si']} ) ( OUT {entry['so']} ) "
                         f"( BITS {bits} )")
        lines.append(f"  + STOP PIN {chain['scan_out']} ;")
    return "\n".join(lines + ["END SCANCHAINS", "END DESIGN"]) + "\n"


def ideal_delay_result(stitched):
    """The correct reorder of the late segment hop, written by hand."""
    launch, capture = SEGMENT
    x, y = stitched.block.instance(launch)["location"]
    launch_net = stitched.block.instance(launch)["pins"]["QN"]
    changes = [
        "# kupang-scan change list 1", "ks::begin unit_top reorder",
        f"ks::add_inst ks_delay_0_0 {cell('BUFx2')} {x + 1404} {y} R0",
        f"ks::add_inst ks_delay_0_1 {cell('HB3xp67')} {x + 1674} {y} R0",
        "ks::add_net ks_0_0", "ks::add_net ks_0_1",
        f"ks::disconnect {{{capture}}} SI {{{launch_net}}}",
        f"ks::connect ks_delay_0_0 A {{{launch_net}}}",
        "ks::connect ks_delay_0_0 Y ks_0_0",
        "ks::connect ks_delay_0_1 A ks_0_0",
        "ks::connect ks_delay_0_1 Y ks_0_1",
        f"ks::connect {{{capture}}} SI ks_0_1",
        "ks::legalized"]
    holds = [hop["hold_fast"] for hop in stitched.block.hops]
    report = {"format": "kupang-report 1", "design": "unit_top", "pass": "reorder",
              "left_off": [], "lockups": [], "open_hold": [],
              "figures": {"registers": 12, "scannable": 12, "chains": 2, "lengths": [6, 6],
                          "lockups": 0, "hops": 10, "shift_hold_worst_before_ns": min(holds),
                          "hops_below_margin_before": 1,
                          "shift_hold_worst_predicted_ns": 0.0129,
                          "hops_below_margin_predicted": 0, "registers_moved": 0,
                          "delay_cells": 2, "lockups_added": 0, "lockups_removed": 0,
                          "lockups_for_skew": 0, "scan_wire_estimate_before_um": 100.0,
                          "scan_wire_estimate_um": 100.0, "hold_model": {},
                          "runtime_s": 0.1}}
    return {"changes": changes, "report": report}


def write_reorder_result(scratch, files, config_extra=None):
    stitched = late_in_segment(0.070)
    stitched.build()
    files = files(stitched) if callable(files) else files
    config = config_text(2, segment={"name": "cfg_shadow", "cells": SEGMENT},
                         margins={"hold_ns": MARGIN}, cells=config_extra)
    run = ReorderRun(None, scratch, stitched, config, execute=False)
    run.out.mkdir(parents=True, exist_ok=True)
    (run.out / "unit_top.changes.tcl").write_text("\n".join(files["changes"]) + "\n")
    (run.out / "unit_top.chains.json").write_text(json.dumps(run.before))
    (run.out / "unit_top.scandef").write_text(scandef_text(run.before))
    (run.out / "unit_top.report.json").write_text(json.dumps(files["report"]))
    return run


def judge_delay_result(run):
    run.check()
    return check_delay_branch(run, *SEGMENT, MARGIN - run.stitched.hold(*SEGMENT),
                              DELAY_CREDIT)


def test_ideal_delay_result_passes_the_checks(scratch):
    run = write_reorder_result(scratch, ideal_delay_result)
    print(f"ideal branch {judge_delay_result(run)}")


def swap_masters(files):
    files["changes"][2], files["changes"][3] = (
        files["changes"][2].replace("BUFx2", "HB3xp67"),
        files["changes"][3].replace("HB3xp67", "BUFx2"))


def replace_line(index, old, new):
    def mutate(files):
        files["changes"][index] = files["changes"][index].replace(old, new)
    return mutate


def edit_figure(key, value):
    def mutate(files):
        files["report"]["figures"][key] = value
    return mutate


def add_line(line):
    def mutate(files):
        files["changes"].insert(-1, line)
    return mutate


def drop_lines(*indices):
    def mutate(files):
        for index in sorted(indices, reverse=True):
            del files["changes"][index]
    return mutate


# Fault, the message that must name it, and any delay list of the configuration
DELAY_FAULTS = {
    "larger_delay_than_needed": (replace_line(2, "BUFx2", "HB4xp67"), "where", None),
    "too_little_delay": (replace_line(3, "HB3xp67", "HB1xp67"), "against", None),
    "slower_cell_first": (swap_masters, "fastest cell", None),
    "si_left_on_functional_net": (drop_lines(6, 11), "forks", None),
    "delay_cell_forks": (add_line("ks::connect {u_core.a_reg[2]_sink} B ks_0_0"), "drives",
                         None),
    "delay_cell_not_configured": (lambda files: None, "is a BUFx2",
                                  {"delay": [cell(name) for name in
                                             ("HB1xp67", "HB2xp67", "HB3xp67", "HB4xp67")]}),
    "stray_lockup": (add_line(f"ks::add_inst ks_lockup_0_3 {cell('DLLx1')} 9000 3700 R0"),
                     "left off every chain", None),
    "predicted_misses_unlisted": (edit_figure("hops_below_margin_predicted", 1),
                                  "predicted misses", None),
    "misses_before_miscounted": (edit_figure("hops_below_margin_before", 0),
                                 "below the margin before", None),
    "stitch_figure_kept": (edit_figure("swapped", 12), "stitch figures", None),
    "delay_cells_miscounted": (edit_figure("delay_cells", 1), "delay cells reported", None),
    "open_hop_without_slack": (lambda files: files["report"]["open_hold"].append(
        {"from": SEGMENT[0], "to": SEGMENT[1], "slack_ns": None, "reason": "unknown"}),
        "open hold", None),
}


def far_from_launch(files):
    words = files["changes"][2].split()
    words[3] = str(int(words[3]) + 20000)
    files["changes"][2] = " ".join(words)


DELAY_FAULTS["far_from_launch"] = (far_from_launch, "um from", None)


@pytest.mark.parametrize("fault", list(DELAY_FAULTS))
def test_faulty_delay_result_is_caught(scratch, fault):
    mutate, message, cells = DELAY_FAULTS[fault]

    def files(stitched):
        result = ideal_delay_result(stitched)
        mutate(result)
        return result

    run = write_reorder_result(scratch, files, config_extra=cells)
    with pytest.raises(AssertionError, match=message) as caught:
        judge_delay_result(run)
    print(f"{fault}: {caught.value}")


# Position and latch rules on bare chain files

def transmit_before():
    stitched = StitchedBlock(clocks=("clk_core", "clk_tx"))
    row_of_registers(stitched, TRANSMIT, ROW_A, clock="clk_tx")
    core = row_of_registers(stitched, [f"u_core.c_reg[{index}]" for index in range(3)], ROW_A,
                            start_x=24.0)
    other = row_of_registers(stitched, [f"u_core.b_reg[{index}]" for index in range(4)], ROW_B)
    stitched.chain(TRANSMIT + core, (0.0, ROW_A), (RIGHT, ROW_A))
    stitched.chain(other, (0.0, ROW_B), (RIGHT, ROW_B))
    stitched.build()
    return stitched, stitched.chain_file()


def test_position_and_latch_rules_pass_the_stitched_chains():
    stitched, chain_file = transmit_before()
    check_positions(chain_file, copy.deepcopy(chain_file), stitched.domains)
    for chain in chain_file["chains"]:
        check_lockups(chain, stitched.domains, reorder_library())
    print(f"{[entry['inst'] for entry in chain_file['chains'][0]['cells']]}")


def swap_cells(chain_file, first, second):
    cells = chain_file["chains"][0]["cells"]
    cells[first], cells[second] = cells[second], cells[first]


def move_to_other_chain(chain_file):
    moved = chain_file["chains"][0]["cells"].pop()
    chain_file["chains"][1]["cells"].append(moved)
    chain_file["chains"][0]["length"] -= 1
    chain_file["chains"][1]["length"] += 1


def latch_master(chain_file):
    chain_file["chains"][0]["cells"][3]["master"] = cell("DHLx1")


def latch_clock(chain_file):
    chain_file["chains"][0]["cells"][3]["clock"] = "clk_core"


def latch_at_end(chain_file):
    cells = chain_file["chains"][0]["cells"]
    cells.append(dict(cells[3], inst="ks_lockup_0_9"))


def latch_dropped(chain_file):
    del chain_file["chains"][0]["cells"][3]


def ports_swapped(chain_file):
    first, second = chain_file["chains"]
    first["scan_out"], second["scan_out"] = second["scan_out"], first["scan_out"]


POSITION_FAULTS = {
    "register_left_its_domain": (lambda chain_file: swap_cells(chain_file, 2, 4),
                                 "domain of a position"),
    "length_changed": (move_to_other_chain, "length"),
    "ports_changed": (ports_swapped, "ports"),
}

LATCH_FAULTS = {
    "wrong_latch_master": (latch_master, "after a rise launch"),
    "latch_on_capture_clock": (latch_clock, "listed on"),
    "latch_ends_a_chain": (latch_at_end, "between two registers"),
    "latch_missing": (latch_dropped, "needs one lockup latch"),
}


@pytest.mark.parametrize("fault", list(POSITION_FAULTS))
def test_position_fault_is_caught(fault):
    stitched, before = transmit_before()
    after = copy.deepcopy(before)
    mutate, message = POSITION_FAULTS[fault]
    mutate(after)
    with pytest.raises(AssertionError, match=message) as caught:
        check_positions(before, after, stitched.domains)
    print(f"{fault}: {caught.value}")


@pytest.mark.parametrize("fault", list(LATCH_FAULTS))
def test_latch_fault_is_caught(fault):
    stitched, before = transmit_before()
    after = copy.deepcopy(before)
    mutate, message = LATCH_FAULTS[fault]
    mutate(after)
    with pytest.raises(AssertionError, match=message) as caught:
        check_lockups(after["chains"][0], stitched.domains, reorder_library())
    print(f"{fault}: {caught.value}")
