# Check of the left hops in the flow's own session

import json
import os
import subprocess

from conftest import REPO
from .blocks import config_text
from .database import PlacedDesign
from .kit import CELL_LEF, PLATFORM, TECH_LEF, cell, corner_libs

HOOK = REPO / "flow" / "reorder_post_repair.tcl"
LAUNCH, CAPTURE = "u_core.near_reg", "u_core.far_reg"

# The margin lies between the capture pin's hold slack in the two views (about
# 54 ps with the platform's clock wire RC and 64 ps with the session's), so the
# hook passes only where the check reads the session's parasitics.
MARGIN = 0.059
LEFT_REASON = "left to the flow's hold repair, which times hops within one clock"

SHIFT_SDC = """create_clock -name clk_core -period 10000 [get_ports clk_core]
set_propagated_clock [all_clocks]
set_case_analysis 1 [get_ports test_mode]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
"""

# The session loads the design as a flow does after its tree, marks the trunk
# as a clock net as the tree builder does, estimates clock wires on M5 as the
# block flow does, and sources the hook. It then times the capturing pin
# itself, first with its own parasitics and then with the platform's clock
# wire RC, which the estimate gives to trunk nets alone.
SESSION = """source {kupang}
define_corners {corners}
{liberty}
read_db {odb}
read_sdc {sdc}
foreach name {{clk_core clk_trunk}} {{
  [[ord::get_db_block] findNet $name] setSigType CLOCK
}}
set_case_analysis 1 [get_pins -of_objects [get_cells *_reg] -filter "lib_pin_name == SE"]
source {platform}/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set status [catch {{ source {hook} }} message]
puts "hook status $status: $message"

proc capture_slack {{}} {{
  sta::find_timing_cmd 1
  sta::find_requireds
  return [ks::worst_slack [sta::find_pin {capture}/SI] min fast]
}}
puts "session hold [capture_slack]"
source {platform}/setRC.tcl
estimate_parasitics -placement
puts "platform hold [capture_slack]"
"""


def placed_design():
    """Two scan registers, the capturing one behind 60 um of clock trunk."""
    design = PlacedDesign(row_sites=1600, rows=2)
    for index, name in enumerate(["clk_core", "scan_en", "test_mode", "scan_in[0]"]):
        design.port(name, "input", "left", 0.2 + 0.2 * index)
    design.port("scan_out[0]", "output", "right", 0.5)
    left = design.origin[0]

    # Clock tree
    design.place_at("clock_root", "BUFx2", 0, left, A="clk_core", Y="clk_trunk")
    design.place_at("clock_near", "BUFx2", 0, left + 500, A="clk_trunk", Y="clk_leaf_near")
    design.place_at("clock_far", "BUFx2", 1, left + 60000, A="clk_trunk", Y="clk_leaf_far")

    # Chain
    design.place_at(LAUNCH, "SDFHx1", 0, left + 1000, CLK="clk_leaf_near", SE="scan_en",
                    SI="scan_in[0]", QN="hop")
    design.place_at(CAPTURE, "SDFHx1", 1, left + 60500, CLK="clk_leaf_far", SE="scan_en",
                    SI="hop", QN="scan_out[0]")
    return design


def chain_file(design):
    entries = []
    for parity, name in enumerate([LAUNCH, CAPTURE], start=1):
        entries.append({"inst": name, "master": cell("SDFHx1"), "kind": "flop", "si": "SI",
                        "so": "QN", "clock": "clk_core", "edge": "rise", "parity": parity % 2})
    return {"format": "kupang-chains 1", "design": design.name,
            "shift": {"scan_enable": "scan_en", "controls": {"scan_en": 1, "test_mode": 1},
                      "clocks": ["clk_core"], "period_ns": 10.0},
            "chains": [{"name": "chain0", "scan_in": "scan_in[0]", "scan_out": "scan_out[0]",
                        "length": 2, "out_parity": 0, "cells": entries}]}


def reorder_report(design):
    return {"format": "kupang-report 1", "pass": "reorder", "design": design.name,
            "open_hold": [{"from": LAUNCH, "to": CAPTURE, "slack_ns": 0.0,
                           "reason": LEFT_REASON}]}


def run_session(folder, corners=("fast", "slow")):
    """Source the hook in a session like the flow's, and return its output and check."""
    design = placed_design()
    odb = design.write_odb(folder / "db")
    reorder_out = folder / "reorder"
    reorder_out.mkdir()
    (reorder_out / f"{design.name}.chains.json").write_text(json.dumps(chain_file(design)))
    (reorder_out / f"{design.name}.report.json").write_text(json.dumps(reorder_report(design)))
    config = folder / "scan.toml"
    config.write_text(config_text(1, margins={"hold_ns": MARGIN}))
    sdc = folder / "shift.sdc"
    sdc.write_text(SHIFT_SDC)

    # Read the fast corner's Liberty into the first corner and the slow into the second
    liberty = []
    for corner, kit_corner in zip(corners, ("FF", "SS")):
        liberty += [f"read_liberty -corner {corner} {{{path}}}" for path in corner_libs(kit_corner)]
    script = folder / "session.tcl"
    script.write_text(SESSION.format(
        kupang=REPO / "kupang_scan" / "tcl" / "kupang.tcl", corners=" ".join(corners),
        liberty="\n".join(liberty), odb=odb, sdc=sdc, platform=PLATFORM, hook=HOOK,
        capture=CAPTURE))

    environment = dict(os.environ, LINK_ROOT=str(REPO), REORDER_OUT=str(reorder_out),
                       LINK_SCAN_CONFIG=str(config), REORDER_SHIFT_SDC=str(sdc),
                       TECH_LEF=str(TECH_LEF), SC_LEF=str(CELL_LEF), ADDITIONAL_LEFS="",
                       FAST_LIB_FILES=" ".join(map(str, corner_libs("FF"))),
                       SLOW_LIB_FILES=" ".join(map(str, corner_libs("SS"))),
                       FLOW_HOME=str(PLATFORM.parent.parent))
    print(f"session in {folder}", flush=True)
    completed = subprocess.run(["openroad", "-exit", "-no_splash", "-no_init", "-threads", "1",
                                str(script)], env=environment, capture_output=True, text=True,
                               timeout=600)
    output = completed.stdout + completed.stderr
    (folder / "session.log").write_text(output)
    print("\n".join(line for line in output.splitlines()
                    if line.startswith(("hook", "session", "platform", "kupang-scan: every",
                                        "  result", "  timed with"))), flush=True)
    assert completed.returncode == 0, output[-3000:]
    check_path = reorder_out / "check_left" / f"{design.name}.check_left.json"
    check = json.loads(check_path.read_text()) if check_path.exists() else None
    return output, check


def figure(output, label):
    line = next(line for line in output.splitlines() if line.startswith(label + " "))
    return float(line.split()[-1])


def test_check_times_the_left_hop_on_the_sessions_parasitics(scratch):
    output, check = run_session(scratch)
    session = figure(output, "session hold")
    platform = figure(output, "platform hold")
    print(f"capture pin hold: {session * 1000:.1f} ps on the session's parasitics, "
          f"{platform * 1000:.1f} ps with the platform's clock wire RC", flush=True)

    # The case must tell the two apart, or it proves nothing
    assert platform + 0.002 < MARGIN < session - 0.002, (platform, MARGIN, session)

    assert check is not None, output[-3000:]
    after = check["hops"][0]["after_ns"]
    print(f"the check read {after * 1000:.1f} ps", flush=True)
    assert abs(after - session) <= 0.00015, (after, session)
    assert check["parasitics"] == "parasitics from SPEF", check["parasitics"]
    assert check["result"] == "pass" and "hook status 0:" in output, output[-3000:]


def test_session_without_the_check_corners_fails(scratch):
    output, check = run_session(scratch, corners=("ff", "ss"))
    assert "hook status 1: reorder: the session wrote no parasitics for a corner named fast" \
        in output, output[-3000:]
    assert check is None
