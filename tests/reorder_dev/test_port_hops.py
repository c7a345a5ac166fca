# Scan-in port hops through the reorder pass

import json
import re
import shutil
import sys
from pathlib import Path

import pytest

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
sys.path.insert(0, str(HERE))
sys.path.insert(0, str(HERE.parent / "tcl_dev"))
sys.path.insert(0, str(ROOT))

import devdesign  # noqa: E402
import reorderdev  # noqa: E402
import test_port_buffers as portbuf  # noqa: E402
from kupang_scan.config import load_config  # noqa: E402
from kupang_scan.plan_hold import DelaySizer  # noqa: E402
from kupang_scan.plan_reorder import (PORT_MARGIN_FACTOR, Reorder, load_chain_file,  # noqa: E402
                                      plan_reorder)
from kupang_scan.snapshot import parse_snapshot  # noqa: E402

BUILD = ROOT / "build" / "port-hop-tests"
DESIGN = portbuf.DESIGN
MARGIN = 0.010
REACH_UM = 10.0
register = portbuf.register

# The design of the port buffer tests, one clock a chain, with its own tree.
# Chain 0 gets a register in mid-chain that is late beyond two delay cells,
# chain 1 keeps its tree, chain 2 gets its first register late beyond two
# delay cells and held first by the segment, and chain 3 gets its first
# register late beyond two delay cells at the port but free to move.
# Five stages put chain 3's port hop further below the port margin than two
# delay cells reach, so leaving that register first costs the open port hop's
# 200 um, whatever a delay cell is charged.
LATE_REGISTER = register(0, 2)
HELD_FIRST = register(2, 0)
MOVED_FIRST = register(3, 0)
SKEW = [(LATE_REGISTER, 10), (HELD_FIRST, 10), (MOVED_FIRST, 5)]
SEGMENT = f"""
[[segment]]
name = "head"
cells = ["{HELD_FIRST}", "{register(2, 1)}"]
"""

PLACES = """
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  puts "place\t[$inst getName]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
}
foreach port [$block getBTerms] {
  set box [$port getBBox]
  puts "place\t[$port getName]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
}
"""


def fresh(name):
    folder = BUILD / name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    return folder


def places(odb):
    """Bounding box of every instance and port of ODB, in database units."""
    found = {}
    for line in reorderdev.query(odb, PLACES).splitlines():
        fields = line.replace("\\", "").split("\t")
        if fields[0] == "place":
            found[fields[1]] = tuple(int(value) for value in fields[2:])
    return found


def parse_changes(text):
    """Edit lines of a change list as tuples, as the planner lists them."""
    edits = []
    for line in text.splitlines():
        if not line.startswith("ks::"):
            continue
        words = [braced or bare for braced, bare in re.findall(r"\{([^}]*)\}|(\S+)", line)]
        edits.append((words[0][len("ks::"):], *words[1:]))
    return edits


def delay_runs(edits, library):
    """Each run of new delay cells, by the net that feeds it, and the net each cell drives."""
    masters = {edit[1]: edit[2] for edit in edits
               if edit[0] == "add_inst" and edit[1].startswith("ks_delay_")}
    fed_by, drives = {}, {}
    for edit in edits:
        if edit[0] != "connect" or edit[1] not in masters:
            continue
        entry = library["cells"][masters[edit[1]]]
        if edit[2] == entry["input"]:
            fed_by.setdefault(edit[3], []).append(edit[1])
        elif edit[2] == entry["output"]:
            drives[edit[1]] = edit[3]
    runs = {}
    for source in fed_by:
        if source in drives.values():
            continue
        run, net = [], source
        while net in fed_by:
            assert len(fed_by[net]) == 1, f"net {net} feeds {fed_by[net]}"
            run.append(fed_by[net][0])
            net = drives[run[-1]]
        runs[source] = run
    return runs, drives


def check_port_delay_cells(edits, library, view, first, source, old_first=None):
    """The port side SOURCE feeds one or two new delay cells alone, and the last feeds FIRST.
    OLD_FIRST, the register that SOURCE fed before the pass, is taken off it."""
    runs, drives = delay_runs(edits, library)
    run = runs.get(source)
    assert run and len(run) in (1, 2), f"no delay cells hang on {source}: {runs}"
    old_first = old_first or first
    assert ("disconnect", old_first, "SI", source) in edits, f"{old_first} SI stays on {source}"
    assert ("connect", first, "SI", drives[run[-1]]) in edits, \
        f"{first} SI is not on the output of {run[-1]}"
    if view is not None:
        assert view.loads(source) == {(run[0], "A")}, \
            f"{source} feeds {sorted(view.loads(source))}"
        assert view.loads(drives[run[-1]]) == {(first, "SI")}, \
            f"{run[-1]} feeds {sorted(view.loads(drives[run[-1]]))}"
    return run


def flops(chain_data, port):
    for chain in chain_data["chains"]:
        if chain["scan_in"] == port:
            return [cell["inst"] for cell in chain["cells"] if cell["kind"] == "flop"]
    raise AssertionError(f"no chain on {port}")


def cells_of(chain_data, port):
    for chain in chain_data["chains"]:
        if chain["scan_in"] == port:
            return [cell["inst"] for cell in chain["cells"]]
    raise AssertionError(f"no chain on {port}")


def port_side_net(port):
    """The net that the first register's SI sits on in the input design."""
    run = portbuf.PORT_BUFFERS[port]
    return f"{run[-1]}_y" if run else port


def arrival(result, name):
    return result["instances"][name]["arrival"]["fast"]


@pytest.fixture(scope="module")
def reordered():
    inputs = fresh("inputs")
    sdc = inputs / "shift.sdc"
    sdc.write_text(portbuf.SHIFT_SDC)
    config = inputs / f"{DESIGN}.toml"
    config.write_text(portbuf.CONFIG + SEGMENT)
    chains = inputs / f"{DESIGN}.chains.json"
    chains.write_text(json.dumps(portbuf.chain_file(), indent=1))

    # Place, build the tree with the chosen registers late, and reorder
    placed = devdesign.place(DESIGN, DESIGN, portbuf.netlist(),
                             {"KS_DEV_SIZE": "50", "KS_DEV_DENSITY": "0.5"}, build=BUILD)
    tree = reorderdev.clock_tree(placed / f"{DESIGN}.odb", sdc, BUILD / "tree", SKEW)
    out = BUILD / "reorder"
    if out.exists():
        shutil.rmtree(out)
    status, output = reorderdev.reorder(tree / f"{DESIGN}.odb", sdc, config, chains, out)
    assert status == 0, output[-3000:]

    # Collect the timer's hops before and after, and the edits
    snapshot = json.loads((out / "snapshot.json").read_text())
    library = json.loads((out / "work" / "library.json").read_text())
    result = {
        "out": out, "config": config, "chains": chains, "before_chains": portbuf.chain_file(),
        "after_chains": json.loads((out / f"{DESIGN}.chains.json").read_text()),
        "report": json.loads((out / f"{DESIGN}.report.json").read_text()),
        "library": library, "sizer": DelaySizer(library), "dbu": snapshot["dbu_per_micron"],
        "instances": {inst["name"]: inst for inst in snapshot["instances"]},
        "before": {(hop["from"], hop["to"]): hop["hold_fast"] for hop in snapshot["hops"]},
        "retimed": {(hop["from"], hop["to"]): hop["hold_fast"] for hop in json.loads(
            (out / "work" / "retime.json").read_text())["hops"]},
        "edits": parse_changes((out / f"{DESIGN}.changes.tcl").read_text()),
        "places": places(out / f"{DESIGN}.odb"),
        "tree_places": places(tree / f"{DESIGN}.odb"),
        "view": portbuf.connectivity(out / f"{DESIGN}.odb")}
    figures = result["report"]["figures"]
    for key in ("hops_below_margin_before", "hops_below_margin_after", "registers_moved",
                "delay_cells", "lockups_for_skew"):
        print(f"{key} {figures.get(key)}", flush=True)
    for port in (chain["scan_in"] for chain in result["after_chains"]["chains"]):
        print(f"{port}: {cells_of(result['after_chains'], port)}", flush=True)
    for item in result["report"]["open_hold"]:
        print(f"open hold {item}", flush=True)
    return result


def replan(result, edit=None):
    """Plan again on the pass's own snapshot, with the timer's figures edited."""
    snapshot = json.loads((result["out"] / "snapshot.json").read_text())
    if edit:
        edit(snapshot)
    return plan_reorder(parse_snapshot(snapshot), json.loads(json.dumps(result["library"])),
                        load_config(result["config"]), load_chain_file(result["chains"]))


def set_hop(snapshot, launch, capture, **values):
    for hop in snapshot["hops"]:
        if (hop["from"], hop["to"]) == (launch, capture):
            hop.update(values)
            return
    raise AssertionError(f"no hop {launch} to {capture}")


def open_reasons(plan):
    return {(item["from"], item["to"]): item for item in plan.open_hold}


# Delay cells at a port hop

# The search may give the chain another first register where that shortens the wire
# from the port's last buffer, so the cells are checked at whichever register leads.
@pytest.mark.parametrize("port", ["scan_in[1]", "scan_in[0]"])
def test_port_hop_below_the_margin_gets_delay_cells_by_the_first_register(reordered, port):
    old = flops(reordered["before_chains"], port)[0]
    first = flops(reordered["after_chains"], port)[0]
    source = port_side_net(port)
    slack = reordered["before"][(port, old)]
    print(f"{port} to {old}: {slack * 1000:.1f} ps before, fed from {source}, "
          f"{first} leads after the pass", flush=True)
    assert slack < MARGIN, f"the hop from {port} meets the margin, so the case proves nothing"

    # Check the edits and the database
    run = check_port_delay_cells(reordered["edits"], reordered["library"], reordered["view"],
                                 first, source, old)
    print(f"delay cells from {source}: {run}", flush=True)
    for buffer in portbuf.PORT_BUFFERS[port]:
        assert reordered["view"].masters.get(buffer) == portbuf.BUFFER, \
            f"port buffer {buffer} is gone"

    # Check that every cell sits beside the first register
    home = reordered["places"][first]
    for cell in run:
        box = reordered["places"][cell]
        distance = (abs(box[0] - home[0]) + abs(box[1] - home[1])) / reordered["dbu"]
        print(f"{cell} is {distance:.2f} um from {first}", flush=True)
        assert distance <= REACH_UM

    # Check the retimed hop
    retimed = reordered["retimed"][(port, first)]
    print(f"retimed {retimed * 1000:.1f} ps", flush=True)
    assert retimed >= MARGIN


# Wrong edits at the buffered port, each made on the pass's own change list
def feed_from_the_port(edits, cell, first):
    return [("connect", cell, "A", "scan_in[1]") if edit == ("connect", cell, "A", "input1_y")
            else edit for edit in edits]


def leave_the_first_register_on_the_buffer(edits, cell, first):
    return [edit for edit in edits if edit[:3] not in (("disconnect", first, "SI"),
                                                       ("connect", first, "SI"))]


@pytest.mark.parametrize("fault, message", [
    (feed_from_the_port, r"no delay cells hang on input1_y"),
    (leave_the_first_register_on_the_buffer, r"SI stays on input1_y"),
])
def test_wrong_port_delay_edit_is_caught(reordered, fault, message):
    old = flops(reordered["before_chains"], "scan_in[1]")[0]
    first = flops(reordered["after_chains"], "scan_in[1]")[0]
    runs, _ = delay_runs(reordered["edits"], reordered["library"])
    edits = fault(reordered["edits"], runs["input1_y"][0], old)
    with pytest.raises(AssertionError, match=message) as caught:
        check_port_delay_cells(edits, reordered["library"], None, first, "input1_y", old)
    print(f"{fault.__name__}: {caught.value}", flush=True)


def test_port_hop_beyond_two_delay_cells_is_left_open(reordered):
    port = "scan_in[2]"
    slack = reordered["before"][(port, HELD_FIRST)]
    capacity = reordered["sizer"].capacity
    need = MARGIN - slack
    print(f"{port} to {HELD_FIRST}: needs {need * 1000:.1f} ps, two delay cells give "
          f"{capacity * 1000:.1f} ps", flush=True)
    assert need > capacity, "two delay cells would cover the hop, so the case proves nothing"
    assert flops(reordered["after_chains"], port)[0] == HELD_FIRST

    # Check the listed reason and slack
    listed = {(item["from"], item["to"]): item for item in reordered["report"]["open_hold"]}
    item = listed[(port, HELD_FIRST)]
    reason = (f"the port hop needs {need * 1000:.0f} ps, more than two delay cells give "
              f"({capacity * 1000:.0f} ps)")
    assert item["reason"] == reason
    assert item["slack_ns"] == pytest.approx(slack, abs=1e-4)
    assert reason in (reordered["out"] / f"{DESIGN}.report.txt").read_text()

    # Check that the hop is left as it was
    runs, _ = delay_runs(reordered["edits"], reordered["library"])
    assert port_side_net(port) not in runs
    rewired = [edit for edit in reordered["edits"]
               if edit[0] in ("connect", "disconnect") and edit[1] == HELD_FIRST]
    assert rewired == [], f"{HELD_FIRST} was rewired: {rewired}"
    assert not [edit for edit in reordered["edits"]
                if edit[0] == "add_inst" and edit[1].startswith("ks_delay_2_")]
    assert reordered["retimed"][(port, HELD_FIRST)] < MARGIN
    assert reordered["report"]["figures"]["hops_below_margin_after"] == 1


def test_new_first_register_gets_its_port_hop_repaired(reordered):
    port = "scan_in[3]"
    source = port_side_net(port)
    slack = reordered["before"][(port, MOVED_FIRST)]
    capacity = reordered["sizer"].capacity
    need = PORT_MARGIN_FACTOR * MARGIN - slack
    print(f"{port} to {MOVED_FIRST}: needs {need * 1000:.1f} ps, two delay cells give "
          f"{capacity * 1000:.1f} ps", flush=True)
    assert flops(reordered["before_chains"], port)[0] == MOVED_FIRST
    assert need > capacity, "two delay cells would cover the hop, so the case proves nothing"

    # Check that another register leads
    new = flops(reordered["after_chains"], port)[0]
    print(f"{port}: first register was {MOVED_FIRST}, is {new}", flush=True)
    assert new != MOVED_FIRST, f"{MOVED_FIRST} still leads with its port hop beyond repair"

    # Check that the new first register is fed from the port side, through any delay cells
    runs, _ = delay_runs(reordered["edits"], reordered["library"])
    if source in runs:
        run = check_port_delay_cells(reordered["edits"], reordered["library"],
                                     reordered["view"], new, source, MOVED_FIRST)
    else:
        run = []
        assert ("disconnect", MOVED_FIRST, "SI", source) in reordered["edits"]
        assert ("connect", new, "SI", source) in reordered["edits"]
        assert reordered["view"].loads(source) == {(new, "SI")}
    print(f"delay cells from {source}: {run}", flush=True)

    # Check that every cell sits beside the new first register
    home = reordered["places"][new]
    for cell in run:
        box = reordered["places"][cell]
        distance = (abs(box[0] - home[0]) + abs(box[1] - home[1])) / reordered["dbu"]
        print(f"{cell} is {distance:.2f} um from {new}", flush=True)
        assert distance <= REACH_UM

    # Check the retimed hop against the port margin
    retimed = reordered["retimed"][(port, new)]
    print(f"retimed {retimed * 1000:.1f} ps", flush=True)
    assert retimed >= PORT_MARGIN_FACTOR * MARGIN, \
        f"the hop from {port} to {new} retimed at {retimed * 1000:.1f} ps, below the port margin"
    assert (port, new) not in {(item["from"], item["to"])
                               for item in reordered["report"]["open_hold"]}


# A late register and the port

def test_late_register_does_not_lead_when_its_port_hop_is_beyond_repair(reordered):
    port = "scan_in[0]"
    first = flops(reordered["before_chains"], port)[0]
    capacity = reordered["sizer"].capacity
    stitched = flops(reordered["before_chains"], port)
    launch = stitched[stitched.index(LATE_REGISTER) - 1]
    assert reordered["before"][(launch, LATE_REGISTER)] < MARGIN - capacity, \
        "two delay cells would mend the late register's hop, so the case proves nothing"

    # Judge the port hop into the late register by the clock arrivals alone
    leading = (reordered["before"][(port, first)] + arrival(reordered, first)
               - arrival(reordered, LATE_REGISTER))
    print(f"{LATE_REGISTER} would see {leading * 1000:.1f} ps from {port}", flush=True)
    assert MARGIN - leading > capacity

    # Check that it stays behind a lockup latch for the skew
    cells = cells_of(reordered["after_chains"], port)
    assert flops(reordered["after_chains"], port)[0] != LATE_REGISTER
    latch = cells[cells.index(LATE_REGISTER) - 1]
    assert latch.startswith("ks_lockup_"), f"{LATE_REGISTER} follows {latch}"
    crossing = {item["inst"]: item["crossing"] for item in reordered["report"]["lockups"]}
    assert "skew" in crossing[latch]

    # Check every retimed hop of the chain, the port's included
    hops = [(port, cells[0])] + list(zip(cells, cells[1:]))
    for hop in hops:
        print(f"{hop[0]} to {hop[1]}: {reordered['retimed'][hop] * 1000:.1f} ps", flush=True)
        assert reordered["retimed"][hop] >= MARGIN
    assert not [item for item in reordered["report"]["open_hold"] if item["to"] in cells]


def test_late_register_leads_when_its_port_hop_allows(reordered):
    port = "scan_in[0]"
    first = flops(reordered["before_chains"], port)[0]
    plan = replan(reordered, lambda snapshot: set_hop(snapshot, port, first, hold_fast=0.300))
    chain = next(chain for chain in plan.chains if chain.scan_in == port)
    names = [element.name for element in chain.elements]
    print(f"{port} with 300 ps at its port hop: {names}", flush=True)
    assert names[0] == LATE_REGISTER
    assert not [name for name in names if name.startswith("ks_lockup_")]
    assert (port, LATE_REGISTER) not in open_reasons(plan)


# Planner cases on the pass's own snapshot

def test_first_register_on_the_other_edge_is_left_open(reordered, monkeypatch):
    port = "scan_in[1]"
    first = flops(reordered["before_chains"], port)[0]
    other = register(1, 5)

    def on_the_falling_edge(snapshot):
        for instance in snapshot["instances"]:
            if instance["name"] == other:
                instance["clock"]["edge"] = "fall"

    # The search keeps every register in its own domain, so no new first
    # register ever captures on another edge. Put one there after the search.
    search = Reorder.search

    def search_then_lead(self):
        found = search(self)
        chain = next(chain for chain in self.chains if chain.scan_in == port)
        chain.flops.remove(self.registers[other])
        chain.flops.insert(0, self.registers[other])
        return found

    monkeypatch.setattr(Reorder, "search", search_then_lead)
    plan = replan(reordered, on_the_falling_edge)
    listed = open_reasons(plan)
    print(f"open hold {listed}", flush=True)
    item = listed[(port, other)]
    assert item["reason"] == ("the first register changed from the rise to the fall edge, so "
                              "the old slack does not carry over")
    assert item["slack_ns"] is None

    # Check that the hop, which missed under its old first register, gets no cells
    assert reordered["before"][(port, first)] < MARGIN
    runs, _ = delay_runs(plan.edits, reordered["library"])
    assert port_side_net(port) not in runs


def test_port_hop_delay_that_breaks_shift_setup_is_left_open(reordered):
    port = "scan_in[1]"
    old = flops(reordered["before_chains"], port)[0]
    plan = replan(reordered, lambda snapshot: set_hop(snapshot, port, old, setup_slow=0.010))

    # A new first register's setup slack is predicted from the old one's, so the edit
    # reaches whichever register leads.
    first = next(chain for chain in plan.chains if chain.scan_in == port).elements[0].name
    listed = open_reasons(plan)
    print(f"{first} leads {port}, open hold {listed}", flush=True)
    assert (port, first) in listed, f"the hop from {port} to {first} is not listed"
    assert "would break shift setup at the slow corner" in listed[(port, first)]["reason"]
    assert plan.figures["hops_without_room"] == 0
    runs, _ = delay_runs(plan.edits, reordered["library"])
    assert port_side_net(port) not in runs


def test_port_hop_wire_counts_from_the_last_buffer(reordered, monkeypatch):
    port = "scan_in[1]"
    buffer = portbuf.PORT_BUFFERS[port][-1]
    launches = {}
    search = Reorder.search

    def search_and_keep(self):
        launches.update({chain.scan_in: self.port_launches[chain.index] for chain in self.chains})
        return search(self)

    monkeypatch.setattr(Reorder, "search", search_and_keep)
    replan(reordered)
    launch = launches[port]
    left, bottom, right, top = reordered["tree_places"][buffer]
    print(f"{port} launches from ({launch.x}, {launch.y}), {buffer} is at "
          f"({left}, {bottom}) to ({right}, {top})", flush=True)
    assert left <= launch.x <= right and bottom <= launch.y <= top


def test_hops_figure_counts_hops_between_chain_cells(reordered):
    cells = [cells_of(reordered["after_chains"], chain["scan_in"])
             for chain in reordered["after_chains"]["chains"]]
    between = sum(len(names) - 1 for names in cells)
    print(f"hops figure {reordered['report']['figures']['hops']}, {between} between chain cells",
          flush=True)
    assert reordered["report"]["figures"]["hops"] == between
