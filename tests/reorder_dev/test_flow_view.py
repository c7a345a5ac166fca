"""Hops left to the flow, checked in the flow view by the reorder pass in OpenROAD"""

import json
import os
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
from test_reorder import BUILD, MARGIN, SDC, TCL_DEV, fresh, late_in_segment  # noqa: E402

FLOW_SDC = HERE / "duo_flow.sdc"
CONFIG = HERE / "duo_segment.toml"
LAUNCH, CAPTURE = "u_core.a_reg[4]", "u_core.a_reg[5]"
LEFT = "left to the flow's hold repair"


@pytest.fixture(scope="module")
def design():
    """The segment design with a_reg[5] late behind a_reg[4], after its clock tree."""
    placed = reorderdev.duo()
    stitched = reorderdev.stitch(placed / "duo.odb", SDC, CONFIG, fresh("flow-view-stitch"))
    chain_data = json.loads((stitched / "duo.chains.json").read_text())
    snapshot = json.loads((stitched / "snapshot.json").read_text())
    picked = late_in_segment(chain_data, snapshot)
    tree = reorderdev.clock_tree(stitched / "duo.odb", SDC, BUILD / "flow-view-tree",
                                 picked["skew"], picked.get("dont_touch", ()))
    return {"stitched": stitched, "tree": tree}


def flow_sdc(name, extra=""):
    path = BUILD / f"{name}.sdc"
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(f"source {FLOW_SDC}\n{extra}")
    return path


def reorder(design, name, sdc_flow):
    out = fresh(name)
    status, output = reorderdev.kupang_scan(
        "reorder", *reorderdev.design_options(), "--odb", design["tree"] / "duo.odb",
        "--sdc-shift", SDC, "--sdc-func", SDC, "--config", CONFIG,
        "--chains", design["stitched"] / "duo.chains.json", "--out", out,
        "--flow-hold-repair", "--sdc-flow", sdc_flow)
    assert status == 0, output[-3000:]
    report = json.loads((out / "duo.report.json").read_text())
    print(json.dumps({key: report["figures"][key] for key in (
        "hops_left_to_flow", "hops_not_left_to_flow", "delay_cells")}), flush=True)
    print(json.dumps(report.get("flow_view")), flush=True)
    return out, report


def open_hop(report):
    return next((item for item in report["open_hold"]
                 if (item["from"], item["to"]) == (LAUNCH, CAPTURE)), None)


def taken_back(report):
    return {(item["from"], item["to"]): item for item in report["not_left_to_flow"]}


def check_left_to_flow(report):
    item = open_hop(report)
    assert item and item["reason"].startswith(LEFT), f"{LAUNCH} to {CAPTURE}: {item}"
    assert report["figures"]["hops_not_left_to_flow"] == 0
    assert report["not_left_to_flow"] == [] and report["flow_view"]["rounds"] == 1


def check_taken_back(report, reason):
    assert open_hop(report) is None, f"still open: {open_hop(report)}"
    item = taken_back(report).get((LAUNCH, CAPTURE))
    assert item and reason in item["reason"], f"not taken back: {report['not_left_to_flow']}"
    assert report["figures"]["hops_not_left_to_flow"] == 1
    assert report["figures"]["delay_cells"] >= 1 and report["flow_view"]["rounds"] == 2


def test_hop_timed_alike_in_the_flow_is_left_to_it(design):
    _, report = reorder(design, "flow-view-alike", flow_sdc("flow-alike"))
    check_left_to_flow(report)
    with pytest.raises(AssertionError, match="still open"):
        check_taken_back(report, "hold check")


def test_hop_without_a_hold_check_in_the_flow_is_repaired_by_the_pass(design):
    sdc = flow_sdc("flow-false-path", f"set_false_path -hold -to [get_pins {{{CAPTURE}/SI}}]\n")
    out, report = reorder(design, "flow-view-false-path", sdc)
    check_taken_back(report, f"no hold check at {CAPTURE}/SI from {LAUNCH}")
    with pytest.raises(AssertionError, match="u_core"):
        check_left_to_flow(report)

    # The delay cells of the second plan bring the hop to the margin
    retimed = json.loads((out / "work" / "retime.json").read_text())["hops"]
    hold = next(hop["hold_fast"] for hop in retimed if (hop["from"], hop["to"]) == (LAUNCH,
                                                                                    CAPTURE))
    print(f"{LAUNCH} to {CAPTURE} retimed at {hold} ns", flush=True)
    assert hold >= MARGIN


def test_hop_with_more_slack_in_the_flow_is_repaired_by_the_pass(design):
    sdc = flow_sdc("flow-no-derate", "set_timing_derate -early -cell_delay -net_delay 1.0\n"
                                     "set_timing_derate -late -cell_delay -net_delay 1.0\n")
    _, report = reorder(design, "flow-view-no-derate", sdc)
    check_taken_back(report, "more than the shift mode")


def test_flow_hold_repair_without_a_flow_sdc_is_an_input_error(design):
    out = fresh("flow-view-missing")
    status, output = reorderdev.kupang_scan(
        "reorder", *reorderdev.design_options(), "--odb", design["tree"] / "duo.odb",
        "--sdc-shift", SDC, "--sdc-func", SDC, "--config", CONFIG,
        "--chains", design["stitched"] / "duo.chains.json", "--out", out, "--flow-hold-repair")
    assert status == 2 and "--sdc-flow" in output, output[-1000:]
    assert not out.exists()


def test_session_checks_its_own_constraints_and_the_left_hops(design):
    """In a session that has the flow SDC loaded, the pass checks the left hops in it, and
    the check after repair fails because no repair ran."""
    folder = fresh("flow-view-session")
    folder.mkdir(parents=True)
    values = dict(odb=design["tree"] / "duo.odb", lef=devdesign.lef_files(),
                  lib_fast=devdesign.lib_files("FF"), lib_slow=devdesign.lib_files("SS"),
                  sdc_shift=SDC, sdc_flow_session=FLOW_SDC, config=CONFIG,
                  chains=design["stitched"] / "duo.chains.json", out=folder,
                  python=sys.executable, flow_hold_repair=1,
                  kupang=HERE.parent.parent / "kupang_scan" / "tcl" / "kupang.tcl")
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
                                str(HERE / "flow_session.tcl")], env=environment,
                               capture_output=True, text=True)
    shown = [line for line in completed.stdout.splitlines() if "STA-1" not in line]
    print("\n".join(shown[-30:]), flush=True)
    assert "session reorder status 0" in completed.stdout

    # The pass timed the left hops in the constraints that the session wrote
    report = json.loads((folder / "duo.report.json").read_text())
    assert Path(report["flow_view"]["sdc"]) == (folder / "work" / "flow.sdc").resolve()
    check_left_to_flow(report)

    # With no repair after the pass, the left hop is still open
    assert "session check status 1" in completed.stdout
    check = json.loads((folder / "check_left" / "duo.check_left.json").read_text())
    print((folder / "check_left" / "duo.check_left.txt").read_text(), flush=True)
    still = {(item["from"], item["to"]): item for item in check["hops"] if item["reason"]}
    assert check["result"] == "fail" and (LAUNCH, CAPTURE) in still, check
    assert "a hold violation" in still[(LAUNCH, CAPTURE)]["reason"]
