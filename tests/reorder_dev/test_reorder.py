"""Reorder pass on a small two-clock design after its clock tree"""

import copy
import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
sys.path.insert(0, str(HERE.parent / "tcl_dev"))
sys.path.insert(0, str(HERE.parent.parent))

import devdesign  # noqa: E402
import reorderdev  # noqa: E402
from compare_db import differences  # noqa: E402
from kupang_scan.config import load_config  # noqa: E402
from kupang_scan.errors import InputError, PlanningError  # noqa: E402
from kupang_scan.plan_hold import DelaySizer  # noqa: E402
from kupang_scan.plan_reorder import load_chain_file, plan_reorder  # noqa: E402
from kupang_scan.snapshot import parse_snapshot  # noqa: E402
from test_port_hops import delay_runs, parse_changes  # noqa: E402

TCL_DEV = HERE.parent / "tcl_dev"
SDC = TCL_DEV / "tiny_shift.sdc"
BUILD = reorderdev.BUILD / "tests"
MARGIN = 0.010


def fresh(name):
    folder = BUILD / name
    if folder.exists():
        shutil.rmtree(folder)
    return folder


def runs(chain_data):
    """Every run of consecutive registers of one clock and edge, as lists of names."""
    found = []
    for chain in chain_data["chains"]:
        run = []
        for cell in chain["cells"]:
            domain = (cell["clock"], cell["edge"])
            if cell["kind"] != "flop" or (run and run[-1][1] != domain):
                if len(run) > 1:
                    found.append([name for name, _ in run])
                run = []
            if cell["kind"] == "flop":
                run.append((cell["inst"], domain))
        if len(run) > 1:
            found.append([name for name, _ in run])
    return found


def prepare(name, config, choose):
    """Stitch the small design, build its tree with late registers, and reorder it."""
    placed = reorderdev.duo()
    stitched = reorderdev.stitch(placed / "duo.odb", SDC, config, fresh(f"{name}-stitch"))
    chain_data = json.loads((stitched / "duo.chains.json").read_text())
    snapshot = json.loads((stitched / "snapshot.json").read_text())
    picked = choose(chain_data, snapshot)
    print(f"picked {picked}", flush=True)
    tree = reorderdev.clock_tree(stitched / "duo.odb", SDC, BUILD / f"{name}-tree",
                                 picked["skew"], picked.get("dont_touch", ()))
    out = fresh(f"{name}-reorder")
    status, output = reorderdev.reorder(tree / "duo.odb", SDC, config,
                                        stitched / "duo.chains.json", out)
    assert status == 0, output[-3000:]
    return {"stitched": stitched, "tree": tree, "out": out, "config": config, "picked": picked,
            "report": json.loads((out / "duo.report.json").read_text()),
            "retimed": {(hop["from"], hop["to"]): hop["hold_fast"] for hop in json.loads(
                (out / "work" / "retime.json").read_text())["hops"]},
            "before": {(hop["from"], hop["to"]): hop["hold_fast"] for hop in json.loads(
                (out / "snapshot.json").read_text())["hops"]}}


# Make the third register of the longest run late, so that only moving it
# ahead of its run, or delay cells, can mend the hop into it.
def late_in_run(chain_data, snapshot):
    run = max(runs(chain_data), key=len)
    assert len(run) >= 3, f"no run of three registers in {runs(chain_data)}"
    return {"skew": [(run[2], 10)], "late": run[2], "before": run[1]}


# Make a_reg[5] late behind a_reg[4] in the segment, and make a register late
# behind another whose output net is dont-touch.
def late_in_segment(chain_data, snapshot):
    segment = {"u_core.a_reg[4]", "u_core.a_reg[5]"}
    instances = {inst["name"]: inst for inst in snapshot["instances"]}
    for run in runs(chain_data):
        for launch, capture in zip(run, run[1:]):
            if launch not in segment and capture not in segment:
                net = instances[launch]["pins"]["QN"]
                return {"skew": [("u_core.a_reg[5]", 6), (capture, 12)], "dont_touch": [net],
                        "held": (launch, capture), "net": net}
    raise AssertionError(f"no hop outside the segment in {runs(chain_data)}")


@pytest.fixture(scope="module")
def by_order():
    return prepare("order", HERE / "duo.toml", late_in_run)


@pytest.fixture(scope="module")
def by_delay():
    return prepare("delay", HERE / "duo_segment.toml", late_in_segment)


def chain_cells(out):
    data = json.loads((out / "duo.chains.json").read_text())
    return {chain["name"]: [cell["inst"] for cell in chain["cells"]] for chain in data["chains"]}


def show(result):
    figures = result["report"]["figures"]
    for key in ("shift_hold_worst_before_ns", "hops_below_margin_before",
                "shift_hold_worst_after_ns", "hops_below_margin_after", "delay_cells",
                "registers_moved", "lockups_added", "lockups_removed"):
        print(f"{key} {figures[key]}", flush=True)
    print(f"chains {chain_cells(result['out'])}", flush=True)


def port_hops(result):
    """Scan-in port, its net and the first register before and after the pass, by chain."""
    snapshot = json.loads((result["out"] / "snapshot.json").read_text())
    nets = {port["name"]: port["net"] for port in snapshot["ports"]}
    before = json.loads((result["stitched"] / "duo.chains.json").read_text())["chains"]
    after = {chain["scan_in"]: chain["cells"][0]["inst"] for chain in json.loads(
        (result["out"] / "duo.chains.json").read_text())["chains"]}
    return [(chain["scan_in"], nets[chain["scan_in"]], chain["cells"][0]["inst"],
             after[chain["scan_in"]]) for chain in before]


def library_of(result):
    return json.loads((result["out"] / "work" / "library.json").read_text())


def runs_of(result, name):
    """The stitched run of registers that holds NAME."""
    chain_data = json.loads((result["stitched"] / "duo.chains.json").read_text())
    return next(run for run in runs(chain_data) if name in run)


# The late register's run starts at the scan-in port, so leading it would put
# the skew on the port hop, where no lockup latch can go.
def test_late_register_that_cannot_lead_its_run_gets_a_skew_lockup(by_order):
    show(by_order)
    report = by_order["report"]
    figures = report["figures"]
    late, before = by_order["picked"]["late"], by_order["picked"]["before"]
    assert by_order["before"][(before, late)] < 0

    # Count the misses before: the late register's hop and the port hops
    hops = port_hops(by_order)
    ports = {hop[0] for hop in hops}
    port_misses = [(port, first, now) for port, _, first, now in hops
                   if by_order["before"][(port, first)] < MARGIN]
    register_misses = [hop for hop, slack in by_order["before"].items()
                       if hop[0] not in ports and slack < MARGIN]
    print(f"port hops below the margin {port_misses}", flush=True)
    assert register_misses == [(before, late)]
    assert figures["hops_below_margin_before"] == 1 + len(port_misses)
    assert figures["hops_below_margin_after"] == 0
    assert figures["shift_hold_worst_after_ns"] >= MARGIN
    assert report["open_hold"] == []

    # Check that the port hop into the late register is beyond two delay cells
    snapshot = json.loads((by_order["out"] / "snapshot.json").read_text())
    arrival = {inst["name"]: inst["arrival"]["fast"] for inst in snapshot["instances"]}
    run = runs_of(by_order, late)
    port, _, first, _ = next((hop for hop in hops if hop[2] == run[0]), (None,) * 4)
    assert port, f"the run of {late} does not start at a scan-in port"
    leading = by_order["before"][(port, first)] + arrival[first] - arrival[late]
    capacity = DelaySizer(library_of(by_order)).capacity
    print(f"{late} would see {leading * 1000:.1f} ps from {port}", flush=True)
    assert MARGIN - leading > capacity

    # The late register keeps its place behind a lockup latch for the skew
    assert figures["lockups_for_skew"] == 1
    for cells in chain_cells(by_order["out"]).values():
        if late in cells:
            position = cells.index(late)
            assert position > 0 and cells[position - 1].startswith("ks_lockup_")
            assert by_order["retimed"][(cells[position - 1], late)] >= MARGIN
            assert by_order["retimed"][(late, cells[position + 1])] >= MARGIN

    # Check that each port hop that missed got delay cells and meets the margin
    changes = parse_changes((by_order["out"] / "duo.changes.tcl").read_text())
    delays, _ = delay_runs(changes, library_of(by_order))
    nets = {hop[0]: hop[1] for hop in hops}
    assert set(delays) == {nets[port] for port, _, _ in port_misses}
    assert figures["delay_cells"] == sum(map(len, delays.values()))
    for port, _, now in port_misses:
        assert by_order["retimed"][(port, now)] >= MARGIN


def test_hop_inside_the_segment_gets_delay_cells(by_delay):
    show(by_delay)
    figures = by_delay["report"]["figures"]
    hop = ("u_core.a_reg[4]", "u_core.a_reg[5]")
    assert by_delay["before"][hop] < 0
    assert by_delay["retimed"][hop] >= MARGIN
    assert any(cells[cells.index("u_core.a_reg[4]") + 1] == "u_core.a_reg[5]"
               for cells in chain_cells(by_delay["out"]).values() if "u_core.a_reg[4]" in cells)

    # Split the delay cells between the segment hop and the port hops
    changes = (by_delay["out"] / "duo.changes.tcl").read_text().splitlines()
    delays, _ = delay_runs(parse_changes("\n".join(changes)), library_of(by_delay))
    hops = port_hops(by_delay)
    port_runs = {net: delays[net] for _, net, _, _ in hops if net in delays}
    print(f"delay cells {delays}", flush=True)
    assert len(delays.get("q_a4", [])) in (1, 2)
    assert set(delays) == {"q_a4"} | set(port_runs)
    assert figures["delay_cells"] == sum(map(len, delays.values()))
    for port, net, first, now in hops:
        if by_delay["before"][(port, first)] < MARGIN:
            assert net in port_runs, f"the hop from {port} got no delay cell"
            assert by_delay["retimed"][(port, now)] >= MARGIN

    # Only the first delay cell loads the functional net
    assert "ks::disconnect {u_core.a_reg[5]} SI q_a4" in changes
    firsts = [line for line in changes if line.startswith("ks::connect ks_delay_") and
              line.endswith(" q_a4")]
    assert len(firsts) == 1

    # Check that each delay cell sits by the register it serves
    result = reorderdev.query(by_delay["out"] / "duo.odb", """
        foreach inst [$block getInsts] {
          puts "at [$inst getName] [$inst getLocation]"
        }
    """)
    places = {}
    for line in result.replace("\\", "").splitlines():
        if line.startswith("at "):
            _, name, x, y = line.split()
            places[name] = (int(x), int(y))
    dbu = json.loads((by_delay["out"] / "snapshot.json").read_text())["dbu_per_micron"]
    serves = {cell: "u_core.a_reg[4]" for cell in delays["q_a4"]}
    serves.update({cell: now for _, net, _, now in hops for cell in port_runs.get(net, [])})
    for cell, register in serves.items():
        distance = sum(abs(a - b) for a, b in zip(places[cell], places[register]))
        print(f"{cell} is {distance} dbu from {register}", flush=True)
        assert distance <= (5 if register == "u_core.a_reg[4]" else 10) * dbu


def test_dont_touch_hop_is_left_open_with_its_reason(by_delay):
    listed = {(item["from"], item["to"]): item for item in by_delay["report"]["open_hold"]}
    print(f"open hold {listed}", flush=True)
    reason = f"scan net {by_delay['picked']['net']} is dont-touch"
    item = listed[by_delay["picked"]["held"]]
    assert item["reason"] == reason
    assert item["slack_ns"] < 0
    assert by_delay["report"]["figures"]["hops_below_margin_after"] == 1
    assert reason in (by_delay["out"] / "duo.report.txt").read_text()


@pytest.mark.parametrize("name", ["by_order", "by_delay"])
def test_replay_gives_the_pass_database(name, request):
    result = request.getfixturevalue(name)
    out = fresh(f"{name}-replay")
    status, output = reorderdev.replay(result["tree"] / "duo.odb",
                                       result["out"] / "duo.changes.tcl", out)
    assert status == 0, output[-3000:]
    found, count = differences(result["out"] / "duo.odb", out / "duo.odb")
    print(f"compared {count} lines, {len(found)} differ", flush=True)
    assert found == []


def test_session_reorder_gives_the_pass_database(by_delay):
    folder = fresh("session")
    folder.mkdir(parents=True)
    values = dict(odb=by_delay["tree"] / "duo.odb", lef=devdesign.lef_files(),
                  lib_fast=devdesign.lib_files("FF"), lib_slow=devdesign.lib_files("SS"),
                  sdc_shift=SDC, config=by_delay["config"],
                  chains=by_delay["stitched"] / "duo.chains.json", out=folder,
                  python=sys.executable,
                  kupang=HERE.parent.parent / "kupang_scan" / "tcl" / "kupang.tcl",
                  dump=TCL_DEV / "dump_db.tcl")
    lines = []
    for key, value in values.items():
        if isinstance(value, list):
            lines.append(f"set session({key}) [list {' '.join('{' + str(v) + '}' for v in value)}]")
        else:
            lines.append(f"set session({key}) {{{value}}}")
    setup = folder / "setup.tcl"
    setup.write_text("\n".join(lines) + "\n")
    environment = dict(os.environ, KS_SESSION_SETUP=str(setup),
                       PYTHONPATH=str(HERE.parent.parent))
    print(f"session in {folder}", flush=True)
    completed = subprocess.run(["openroad", "-exit", "-no_splash", "-no_init", "-threads", "3",
                                str(HERE / "session.tcl")], env=environment,
                               capture_output=True, text=True)
    shown = [line for line in completed.stdout.splitlines() if "STA-1" not in line]
    print("\n".join(shown[-30:]), flush=True)
    assert completed.returncode == 0
    assert "session reorder status 0" in completed.stdout
    for name in ("duo.changes.tcl", "duo.chains.json", "duo.scandef", "duo.report.json"):
        assert (folder / name).exists(), name
    after = (folder / "after.txt").read_text().splitlines()
    assert sorted(after) == sorted(reorderdev.dump_lines(by_delay["out"] / "duo.odb"))


def test_chain_file_of_another_design_is_an_input_error(by_order):
    chains = json.loads((by_order["stitched"] / "duo.chains.json").read_text())
    chains["design"] = "other"
    path = BUILD / "other.chains.json"
    path.write_text(json.dumps(chains))
    out = fresh("other")
    status, output = reorderdev.reorder(by_order["tree"] / "duo.odb", SDC,
                                        HERE / "duo.toml", path, out)
    assert status == 2
    assert "the chain file is for other" in output
    assert not out.exists()


def test_missing_wire_rc_is_an_input_error(by_order):
    environment = {key: value for key, value in os.environ.items() if key != "FLOW_HOME"}
    out = fresh("no-rc")
    status, output = reorderdev.reorder(by_order["tree"] / "duo.odb", SDC,
                                        HERE / "duo.toml",
                                        by_order["stitched"] / "duo.chains.json", out,
                                        environment=environment)
    assert status == 2
    assert "FLOW_HOME is not set" in output
    assert not out.exists()


# Planner cases on the pass's own snapshot, with the timer's figures edited

def replan(result, edit):
    snapshot = json.loads((result["out"] / "snapshot.json").read_text())
    edit(snapshot)
    library = json.loads((result["out"] / "work" / "library.json").read_text())
    chains = load_chain_file(result["stitched"] / "duo.chains.json")
    plan = plan_reorder(parse_snapshot(copy.deepcopy(snapshot)), library,
                        load_config(result["config"]), chains)
    return plan


def set_hop(snapshot, launch, capture, **values):
    for hop in snapshot["hops"]:
        if (hop["from"], hop["to"]) == (launch, capture):
            hop.update(values)
            return
    raise AssertionError(f"no hop {launch} to {capture}")


def test_skew_beyond_two_delay_cells_gets_a_lockup(by_delay):
    plan = replan(by_delay, lambda snapshot: set_hop(
        snapshot, "u_core.a_reg[4]", "u_core.a_reg[5]", hold_fast=-0.150))
    print(f"figures {plan.figures}", flush=True)
    assert plan.figures["lockups_for_skew"] == 1
    names = next(names for names in ([element.name for element in chain.elements]
                                      for chain in plan.chains) if "u_core.a_reg[4]" in names)
    between = names[names.index("u_core.a_reg[4]") + 1]
    assert between.startswith("ks_lockup_")
    assert names.index("u_core.a_reg[5]") == names.index(between) + 1
    assert ("add_inst", between, "DLLx1_ASAP7_75t_R") == next(
        edit[:3] for edit in plan.edits if edit[0] == "add_inst" and edit[1] == between)
    assert "skew" in next(lockup.crossing for lockup in plan.lockups if lockup.name == between)


def test_delay_that_breaks_shift_setup_is_left_open(by_delay):
    plan = replan(by_delay, lambda snapshot: set_hop(
        snapshot, "u_core.a_reg[4]", "u_core.a_reg[5]", setup_slow=0.010))
    listed = {(item["from"], item["to"]): item["reason"] for item in plan.open_hold}
    print(f"open hold {listed}", flush=True)
    reason = listed[("u_core.a_reg[4]", "u_core.a_reg[5]")]
    assert "would break shift setup at the slow corner" in reason

    # Check that only the port hops below the margin got delay cells
    delays, _ = delay_runs(plan.edits, library_of(by_delay))
    missed = {net for port, net, first, _ in port_hops(by_delay)
              if by_delay["before"][(port, first)] < MARGIN}
    assert "q_a4" not in delays and set(delays) == missed
    assert plan.figures["delay_cells"] == sum(map(len, delays.values()))
    assert not [edit for edit in plan.edits if edit[:2] == ("disconnect", "u_core.a_reg[5]")]


def test_untimed_hop_is_left_open(by_delay):
    hop = ("u_core.a_reg[4]", "u_core.a_reg[5]")
    plan = replan(by_delay, lambda snapshot: set_hop(snapshot, *hop, hold_fast=None,
                                                     setup_slow=None))
    listed = {(item["from"], item["to"]): item["reason"] for item in plan.open_hold}
    assert listed[hop] == "not timed in the shift view"


def test_chain_cell_missing_from_the_database_is_an_input_error(by_delay):
    snapshot = json.loads((by_delay["out"] / "snapshot.json").read_text())
    library = json.loads((by_delay["out"] / "work" / "library.json").read_text())
    chains = load_chain_file(by_delay["stitched"] / "duo.chains.json")
    chains["chains"][0]["cells"][1]["inst"] = "u_core.gone_reg"
    with pytest.raises(InputError) as error:
        plan_reorder(parse_snapshot(snapshot), library, load_config(by_delay["config"]), chains)
    print(f"refused: {error.value}", flush=True)
    assert "u_core.gone_reg" in str(error.value)


def test_snapshot_without_timed_hops_stops_the_planner(by_delay):
    def drop(snapshot):
        for hop in snapshot["hops"]:
            hop["hold_fast"] = hop["setup_slow"] = None

    with pytest.raises(PlanningError) as error:
        replan(by_delay, drop)
    print(f"refused: {error.value}", flush=True)
    assert "timed none of the" in str(error.value)


# Crowded channel between two macros

CROWDED = ("u_core.a_reg[4]", "u_core.a_reg[5]")
GAP = (7000, 13000)
CHANNEL_Y = (30200, 45900)


def crowd_channel(snapshot):
    """Put the segment pair in a 6 um channel between two macros, two sites free a row."""
    moves = {CROWDED[0]: [10044, 40230], CROWDED[1]: [12006, 40500]}
    for instance in snapshot["instances"]:
        if instance["name"] in moves:
            instance["location"] = moves[instance["name"]]
    snapshot["macros"] = [
        {"name": "u_left", "master": "fakeram7_256x32",
         "bbox": [4050, CHANNEL_Y[0], GAP[0], CHANNEL_Y[1]], "halo": [0, 0, 0, 0]},
        {"name": "u_right", "master": "fakeram7_256x32",
         "bbox": [GAP[1], CHANNEL_Y[0], 22000, CHANNEL_Y[1]], "halo": [0, 0, 0, 0]}]
    for row in snapshot["rows"]:
        y = row["origin"][1]
        if CHANNEL_Y[0] - 270 < y < CHANNEL_Y[1]:
            row["free"] = [[GAP[0], GAP[0] + 108], [22000, 45954]]

    # give a hop outside the channel a shortfall of one delay cell
    set_hop(snapshot, "u_core.a_reg[0]", "u_core.a_reg[1]", hold_fast=0.004)


def free_spans(snapshot):
    spans = {}
    for row in snapshot["rows"]:
        spans[row["origin"][1]] = row["free"]
    return spans


def test_delay_cell_without_room_leaves_its_hop_open(by_delay):
    edited = {}

    def edit(snapshot):
        crowd_channel(snapshot)
        edited.update(snapshot)

    plan = replan(by_delay, edit)
    listed = {(item["from"], item["to"]): item["reason"] for item in plan.open_hold}
    print(f"figures {plan.figures}", flush=True)
    print(f"open hold {listed}", flush=True)

    # Check the crowded hop: open with its reason, and no cell for it
    assert listed[CROWDED] == f"no room for a delay cell near {CROWDED[1]} within 10 um"
    assert plan.figures["hops_without_room"] == 1
    room_reasons = [key for key, reason in listed.items() if reason.startswith("no room")]
    assert room_reasons == [CROWDED]

    # Check that every other predicted miss is mended
    assert plan.figures["hops_below_margin_predicted"] == len(plan.open_hold)
    assert plan.figures["delay_cells"] >= 1

    # Check that every new cell sits in free row space and on no other
    spans = free_spans(edited)
    widths = {"HB1xp67_ASAP7_75t_R": 216, "HB2xp67_ASAP7_75t_R": 270,
              "HB3xp67_ASAP7_75t_R": 324, "HB4xp67_ASAP7_75t_R": 378,
              "BUFx2_ASAP7_75t_R": 270, "DLLx1_ASAP7_75t_R": 810, "DHLx1_ASAP7_75t_R": 810}
    taken = []
    for edit_line in plan.edits:
        if edit_line[0] != "add_inst":
            continue
        _, name, master, x, y, _ = edit_line
        right = x + widths[master]
        assert any(low <= x and right <= high for low, high in spans[y]), \
            f"{name} at ({x}, {y}) is not in free row space"
        assert all(y != other_y or right <= other_x or x >= other_right
                   for other_x, other_y, other_right in taken), f"{name} overlaps a new cell"
        taken.append((x, y, right))
    print(f"placed {len(taken)} new cells in free row space", flush=True)
