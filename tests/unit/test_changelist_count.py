# Edit count at the end of a change list

import re
import shutil

import pytest

from conftest import SCRATCH, run_tool
from .blocks import Block, config_text
from .checks import file_digest
from .database import database_inputs, dump_database, pass_options, unstitched_design
from .kit import library_json
from .readers import ChangeListError, Netlist, counted_lines, read_change_list

END = re.compile(r"^ks::end (\d+)$")


@pytest.fixture(scope="module")
def stitched():
    folder = SCRATCH / "test_changelist_count" / "stitched"
    if folder.exists():
        shutil.rmtree(folder)
    files = database_inputs(folder, unstitched_design(), config_text(2))
    out = folder / "out"
    run = run_tool("stitch", *pass_options(files), "--odb", files["odb"], "--out", out)
    assert run.returncode == 0, run.describe()
    return {"files": files, "out": out, "changes": out / "unit_top.changes.tcl",
            "digest": file_digest(files["odb"])}


def end_line(lines):
    found = [index for index, line in enumerate(lines) if line.startswith("ks::end")]
    assert len(found) == 1 and found[0] == len(lines) - 1, "ks::end is not the last line alone"
    match = END.match(lines[found[0]])
    assert match, f"malformed {lines[found[0]]}"
    return found[0], int(match.group(1))


def test_end_counts_every_edit_line(stitched):
    lines = stitched["changes"].read_text().splitlines()
    _, count = end_line(lines)
    words = [line.split()[0] for line in lines if line.startswith("ks::")]
    places = words.count("ks::place")
    edits = [word for word in words if word not in ("ks::begin", "ks::legalized", "ks::end")]
    print(f"ks::end {count}: {len(edits)} edit lines, {places} of them ks::place")
    assert places > 0, "legalization moved nothing, so the place lines are not covered"
    assert count == len(edits)

    # Check the reader's own count on the sourced list
    _, sourced = read_change_list(stitched["changes"])
    assert counted_lines(sourced) == count


def rewrite(lines, fault):
    index, count = end_line(lines)
    places = [position for position, line in enumerate(lines) if line.startswith("ks::place")]
    lines = list(lines)
    if fault == "count_plus_one":
        lines[index] = f"ks::end {count + 1}"
    elif fault == "count_minus_one":
        lines[index] = f"ks::end {count - 1}"
    elif fault == "markers_counted":
        lines[index] = f"ks::end {count + 3}"
    elif fault == "places_not_counted":
        lines[index] = f"ks::end {count - len(places)}"
    elif fault == "place_line_dropped":
        del lines[places[-1]]
    elif fault != "unchanged":
        raise ValueError(fault)
    return lines


@pytest.mark.parametrize("fault", ["unchanged", "count_plus_one", "count_minus_one",
                                   "markers_counted", "places_not_counted",
                                   "place_line_dropped"])
def test_replay_rejects_a_list_whose_count_differs(stitched, scratch, fault):
    lines = rewrite(stitched["changes"].read_text().splitlines(), fault)
    changes = scratch / "unit_top.changes.tcl"
    changes.write_text("\n".join(lines) + "\n")
    out = scratch / "replay"
    print(f"replaying with {fault}, last line {lines[-1]}")
    run = run_tool("replay", *pass_options(stitched["files"]), "--odb", stitched["files"]["odb"],
                   "--changes", changes, "--out", out)
    assert file_digest(stitched["files"]["odb"]) == stitched["digest"], "input database changed"
    if fault == "unchanged":
        assert run.returncode == 0, run.describe()
        assert dump_database(out / "unit_top.odb", scratch) == \
            dump_database(stitched["out"] / "unit_top.odb", scratch)
        return
    assert run.returncode == 2, run.describe()
    assert "kupang-scan: error:" in run.output, run.describe()
    written = sorted(str(item) for item in out.rglob("*") if item.is_file()) \
        if out.exists() else []
    assert written == [], f"replay wrote {written}"
    errors = [line for line in run.output.splitlines() if "error" in line]
    print(f"refused: {errors}")
    assert any(re.search(r"ks::end|count", line) for line in errors), \
        "the refusal does not name the count"


# Count rule of the reader on hand-made lists

def small_snapshot():
    block = Block(width_um=20.0, height_um=5.4)
    block.add_clock("clk_core")
    block.add_scan_ports(1)
    block.add_register("u_core.a_reg", "DFFHQNx1", (8.0, 2.0))
    return block.snapshot()


HAND_LIST = ["ks::begin unit_top stitch",
             "ks::swap {u_core.a_reg} DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R",
             "ks::connect {u_core.a_reg} SE scan_en",
             "ks::connect {u_core.a_reg} SI {scan_in[0]}",
             "ks::legalized",
             "ks::place {u_core.a_reg} 8046 1000 R0"]


@pytest.mark.parametrize("count,accepted", [(4, True), (3, False), (5, False), (7, False)])
def test_reader_applies_the_count_rule(scratch, count, accepted):
    path = scratch / "hand.changes.tcl"
    path.write_text("\n".join(["# kupang-scan change list 1", *HAND_LIST,
                               f"ks::end {count}"]) + "\n")
    _, edits = read_change_list(path)
    netlist = Netlist(small_snapshot(), library_json())
    print(f"ks::end {count} after four edit lines: {'accepted' if accepted else 'refused'}")
    if accepted:
        netlist.apply(edits)
        return
    with pytest.raises(ChangeListError):
        netlist.apply(edits)
