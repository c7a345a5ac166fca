# Reorder on a database after its clock tree

import json
import shutil
import sys

import pytest

from conftest import REPO, SCRATCH, run_tool
from .checks import file_digest
from .database import dump_database
from .readers import counted_lines, read_change_list

sys.path.insert(0, str(REPO / "tests" / "reorder_dev"))
import reorderdev  # noqa: E402

SDC = REPO / "tests" / "tcl_dev" / "tiny_shift.sdc"
FOLDER = SCRATCH / "test_reorder_database"


def longest_run_after_falling(chain_file):
    """The longest run of rising-edge registers of one clock that follows a falling-edge
    register directly."""
    best = []
    for chain in chain_file["chains"]:
        run, leads = [], False
        previous = None
        for entry in chain["cells"]:
            domain = (entry["clock"], entry["edge"])
            if entry["kind"] != "flop" or (run and run[-1][1] != domain):
                run = []
            if entry["kind"] == "flop":
                if not run:
                    leads = previous is not None and previous["edge"] == "fall"
                run.append((entry["inst"], domain))
                previous = entry
            if leads and domain[1] == "rise" and len(run) > len(best):
                best = list(run)
    return [name for name, _ in best]


# The late register sits in a rising run behind a falling one, whose half-cycle hop
# lets it lead the run without a hold miss. A run that starts at the scan-in port
# would not do, because the port hop into a late register is beyond two delay cells.
def late_in_run(chain_file):
    run = longest_run_after_falling(chain_file)
    assert len(run) >= 3, f"no rising run of three registers behind a falling one: {run}"
    return run[2], 10


def late_in_segment(chain_file):
    return "u_core.a_reg[5]", 6


# Configuration and the late register of each case: a late register in a run that order can
# mend, and a late register in the segment that only delay cells can mend
CASES = {"order": ("duo.toml", late_in_run), "delay": ("duo_segment.toml", late_in_segment)}


@pytest.fixture(scope="module", params=list(CASES))
def reordered(request):
    config_name, choose = CASES[request.param]
    config = REPO / "tests" / "reorder_dev" / config_name
    folder = FOLDER / request.param
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    placed = reorderdev.duo()
    options = [*reorderdev.design_options(), "--sdc-shift", SDC, "--sdc-func", SDC,
               "--config", config]

    # Stitch, then build the tree with one register late
    stitched = folder / "stitch"
    run = run_tool("stitch", *options, "--odb", placed / "duo.odb", "--out", stitched)
    assert run.returncode == 0, run.describe()
    chains = stitched / "duo.chains.json"
    late, stages = choose(json.loads(chains.read_text()))
    print(f"making {late} late by {stages} clock buffers")
    tree = reorderdev.clock_tree(stitched / "duo.odb", SDC, folder / "tree", [(late, stages)])
    tree_odb = tree / "duo.odb"
    digest = file_digest(tree_odb)

    out = folder / "reorder"
    run = run_tool("reorder", *options, "--odb", tree_odb, "--chains", chains, "--out", out)
    assert run.returncode == 0, run.describe()
    return {"case": request.param, "config": config, "tree": tree_odb, "digest": digest,
            "out": out, "report": json.loads((out / "duo.report.json").read_text())}


def test_reorder_leaves_its_input_untouched(reordered):
    assert file_digest(reordered["tree"]) == reordered["digest"]
    figures = reordered["report"]["figures"]
    print({key: figures.get(key) for key in (
        "hops_below_margin_before", "hops_below_margin_predicted", "hops_below_margin_after",
        "shift_hold_worst_after_ns", "registers_moved", "delay_cells")})
    assert figures["hops_below_margin_before"] >= 1, "the late register caused no hold miss"
    if reordered["case"] == "delay":
        assert figures["delay_cells"] >= 1, "the segment hop got no delay cell"
    else:
        assert figures["registers_moved"] >= 1, "no register moved"


def test_reorder_output_passes_verify(reordered, scratch):
    out = reordered["out"]
    run = run_tool("verify", *reorderdev.design_options(), "--odb", out / "duo.odb",
                   "--scandef", out / "duo.scandef", "--chains", out / "duo.chains.json",
                   "--config", reordered["config"], "--sdc-shift", SDC,
                   "--out", scratch / "verify")
    assert run.returncode == 0, run.describe()


def test_replay_gives_the_pass_database(reordered, scratch):
    replayed = scratch / "replay"
    run = run_tool("replay", *reorderdev.design_options(), "--odb", reordered["tree"],
                   "--changes", reordered["out"] / "duo.changes.tcl", "--out", replayed)
    assert run.returncode == 0, run.describe()
    original = dump_database(reordered["out"] / "duo.odb", scratch)
    again = dump_database(replayed / "duo.odb", scratch)
    print(f"{len(original)} lines in the pass's database dump")
    assert original == again, "\n".join(sorted(set(original) ^ set(again))[:40])


def test_reorder_change_list_counts_its_edits(reordered):
    _, edits = read_change_list(reordered["out"] / "duo.changes.tcl")
    assert edits[0][:3] == ("begin", "duo", "reorder") and edits[-1][0] == "end"
    places = sum(1 for edit in edits if edit[0] == "place")
    print(f"ks::end {edits[-1][1]}, {counted_lines(edits)} edit lines, {places} placements")
    assert int(edits[-1][1]) == counted_lines(edits)


def test_retimed_misses_are_listed_open(reordered):
    report = reordered["report"]
    figures = report["figures"]
    for key in ("shift_hold_worst_after_ns", "hops_below_margin_after",
                "shift_setup_worst_after_ns"):
        assert key in figures, f"the report lacks {key}"
    print(f"open hold {report['open_hold']}")
    assert figures["hops_below_margin_after"] <= len(report["open_hold"])
    for item in report["open_hold"]:
        assert item["reason"], item
