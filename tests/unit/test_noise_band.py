# Rerun noise band table

import json
import subprocess
import sys
from pathlib import Path

import pytest

SCRIPT = Path(__file__).resolve().parents[2] / "flow" / "noise_band.py"
BRANCHES = ["baseline", "noise-1", "noise-2", "noise-3"]

# Flow metrics by branch, in the order of BRANCHES
SETUP_WS_PS = [-118.434, -60.21, -95.0, -71.3]
CELL_AREA = [8251.49, 8248.1, 8260.7, 8255.0]
WIRE_UM = [315849, 321408, 318200, 316950]
OVERFLOW = [0, 3, 0, 12]

# Sign-off figures by branch
SIGNOFF_AREA = [8112.63276, 8109.6147, 8121.0, 8115.5]
SIGNOFF_VIAS = [551136, 555136, 552400, 553010]

# Functional slack in ns by item and branch
SLACK_NS = {
    "setup/func/SS": [-0.013914, -0.005553, 0.0021, -0.0102],
    "output_setup/func/SS": [-0.12557, -0.11868, -0.1302, -0.1214],
    "hold/func/SS": [0.019046, 0.022848, 0.0201, 0.0188],
    "output_hold/func/SS": [0.10849, 0.10969, 0.1091, 0.1088],
    "setup/func/TT": [0.37628, 0.38897, 0.3811, 0.3799],
    "output_setup/func/TT": [0.2181, 0.24393, 0.2302, 0.2255],
    "hold/func/TT": [0.005276, 0.010636, 0.0071, 0.0066],
    "output_hold/func/TT": [0.066941, 0.067479, 0.0672, 0.0668],
    "setup/func/FF": [0.42605, 0.43174, 0.4281, 0.4299],
    "output_setup/func/FF": [0.41581, 0.43528, 0.4207, 0.4233],
    "hold/func/FF": [-0.00206, 0.000324, 0.0011, -0.0004],
    "output_hold/func/FF": [0.045716, 0.045144, 0.0455, 0.0453],
}

# Items that the band must pass over
OTHER_ITEMS = [
    {"name": "recovery/func/SS", "status": "pass",
     "text": "1.2348 ns (at least 0), rst_rx_n to u_rx_fifo_rx_reset.stage_q_reg[1]/RESETN"},
    {"name": "hold/shift/FF", "status": "fail",
     "text": "-0.007348 ns (at least 0), scan_in[11] to u_rx_fifo.mem[13]_reg[36]/SI; "
             "4 of 11601 endpoints miss, by 0.01648 ns in all"},
    {"name": "min_period/func/TT", "status": "pass",
     "text": "2.543 ns (at least 0), u_rx.u_buffer.g_row[0].g_column[0].u_macro/clk"},
]

CONGESTION = """[INFO GRT-0096] Final congestion report:
Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
---------------------------------------------------------------------------------------
M2              399837        127364           31.85%             0 /  0 /  {overflow}
M3              557605        206093           36.96%             0 /  0 /  0
---------------------------------------------------------------------------------------
Total          2546846        530083           20.81%             0 /  0 /  {overflow}

[INFO GRT-0018] Total wirelength: 398229 um
"""


def slack_text(value):
    return f"{value:g} ns (at least 0), u_a.q_reg[0]/QN to u_b.q_reg[1]/D"


def write_branch(root, index):
    name = BRANCHES[index]

    # Write the flow metrics
    logs = root / "flow" / name / "logs"
    logs.mkdir(parents=True)
    report = {
        "finish__timing__setup__ws": SETUP_WS_PS[index],
        "finish__timing__setup__tns": -431.778 + index,
        "finish__timing__drv__setup_violation_count": 19 - index,
        "finish__timing__hold__ws": -3.7568,
        "finish__timing__hold__tns": -3.7568,
        "finish__timing__drv__hold_violation_count": 1,
        "finish__design__instance__area__stdcell": CELL_AREA[index],
        "finish__design__instance__count__class:timing_repair_buffer": 6615 + 10 * index,
    }
    (logs / "6_report.json").write_text(json.dumps(report))

    # Put an earlier report with more overflow ahead of the final one
    log = CONGESTION.format(overflow=OVERFLOW[index] + 40) + "global_route -start_incremental\n"
    log += CONGESTION.format(overflow=OVERFLOW[index])
    (logs / "5_1_grt.log").write_text(log)

    # Write the sign-off report
    items = [{"name": item, "status": "pass", "text": slack_text(values[index])}
             for item, values in SLACK_NS.items()]
    items[2:2] = OTHER_ITEMS
    signoff = {
        "name": f"link-full-{name}",
        "verdict": "FAIL",
        "figures": {"cell_area_um2": SIGNOFF_AREA[index], "vias": SIGNOFF_VIAS[index],
                    "router_violations": 0, "wire_length_um": WIRE_UM[index]},
        "checks": {"slack": {"status": "fail", "items": items},
                   "routing": {"status": "pass", "items": []}},
    }
    folder = root / "signoff" / name
    folder.mkdir(parents=True)
    (folder / "report.json").write_text(json.dumps(signoff))


@pytest.fixture
def band(tmp_path):
    for index in range(len(BRANCHES)):
        write_branch(tmp_path, index)
    return tmp_path


def run_band(root, branches=None):
    branches = BRANCHES if branches is None else branches
    command = [sys.executable, str(SCRIPT), "--out", str(root / "out"),
               "--signoff", str(root / "signoff" / "{branch}" / "report.json"),
               *(str(root / "flow" / name) for name in branches)]
    print(f"run: {' '.join(command)}", flush=True)
    completed = subprocess.run(command, capture_output=True, text=True, timeout=60)
    print(f"exit {completed.returncode}\n{completed.stdout}{completed.stderr}", flush=True)
    return completed


def read_report(root, name):
    return json.loads((root / "signoff" / name / "report.json").read_text())


def write_report(root, name, report):
    (root / "signoff" / name / "report.json").write_text(json.dumps(report))


def slack_items(root, name):
    return read_report(root, name)["checks"]["slack"]["items"]


def set_slack_items(root, name, items):
    report = read_report(root, name)
    report["checks"]["slack"]["items"] = items
    write_report(root, name, report)


def test_band_spread(band):
    completed = run_band(band)
    assert completed.returncode == 0, completed.stderr
    table = json.loads((band / "out" / "band.json").read_text())

    # Gather flow and sign-off figures
    expected = {
        "setup_ws_ps": SETUP_WS_PS,
        "cell_area_um2": CELL_AREA,
        "signoff.wire_length_um": WIRE_UM,
        "grt_overflow": OVERFLOW,
        "signoff.router_violations": [0, 0, 0, 0],
        "signoff.cell_area_um2": SIGNOFF_AREA,
        "signoff.vias": SIGNOFF_VIAS,
    }

    # Add register and port slack
    for item in ("setup/func/SS", "output_setup/func/SS", "hold/func/FF", "output_hold/func/TT"):
        expected[f"signoff.{item.replace('/', '_')}_ns"] = SLACK_NS[item]

    for figure, values in expected.items():
        entry = table[figure]
        assert entry["values"] == pytest.approx(dict(zip(BRANCHES, values))), figure
        assert entry["min"] == pytest.approx(min(values)), figure
        assert entry["max"] == pytest.approx(max(values)), figure
        assert entry["spread"] == pytest.approx(max(values) - min(values)), figure

    # Check hand-worked spreads
    assert table["signoff.setup_func_SS_ns"]["spread"] == pytest.approx(0.016014)
    assert table["signoff.output_setup_func_SS_ns"]["spread"] == pytest.approx(0.01152)
    assert table["grt_overflow"]["spread"] == 12

    # Check that only the functional items were taken
    slack = sorted(name for name in table if name.endswith("_ns"))
    assert slack == sorted(f"signoff.{item.replace('/', '_')}_ns" for item in SLACK_NS)
    assert len(table) == 9 + 4 + 12

    # Check the Markdown table
    lines = (band / "out" / "band.md").read_text().splitlines()
    assert lines[0] == "| Figure | baseline | noise-1 | noise-2 | noise-3 | Spread |"
    row = "| signoff.setup_func_SS_ns | -0.013914 | -0.005553 | 0.0021 | -0.0102 | 0.016014 |"
    assert row in lines
    assert "| grt_overflow | 0 | 3 | 0 | 12 | 12 |" in lines
    assert len(lines) == 2 + len(table)


def drop_metrics_file(root):
    (root / "flow" / "noise-2" / "logs" / "6_report.json").unlink()


def drop_signoff_wire(root):
    report = read_report(root, "noise-2")
    del report["figures"]["wire_length_um"]
    write_report(root, "noise-2", report)


def drop_global_route_log(root):
    (root / "flow" / "noise-1" / "logs" / "5_1_grt.log").unlink()


def drop_signoff_report(root):
    (root / "signoff" / "noise-3" / "report.json").unlink()


def drop_metrics_key(root):
    path = root / "flow" / "noise-1" / "logs" / "6_report.json"
    metrics = json.loads(path.read_text())
    del metrics["finish__timing__hold__ws"]
    path.write_text(json.dumps(metrics))


def drop_router_violations(root):
    report = read_report(root, "baseline")
    del report["figures"]["router_violations"]
    write_report(root, "baseline", report)


def drop_congestion_report(root):
    path = root / "flow" / "noise-3" / "logs" / "5_1_grt.log"
    path.write_text("[INFO GRT-0018] Total wirelength: 398229 um\nTotal cells: 52213\n")


def drop_slack_check(root):
    report = read_report(root, "noise-1")
    del report["checks"]["slack"]
    write_report(root, "noise-1", report)


def empty_slack_items(root):
    set_slack_items(root, "noise-2", [])


def drop_figures(root):
    report = read_report(root, "baseline")
    del report["figures"]
    write_report(root, "baseline", report)


def unreadable_slack_text(root):
    items = slack_items(root, "noise-2")
    for item in items:
        if item["name"] == "hold/func/FF":
            item["text"] = "no path (at least 0)"
    set_slack_items(root, "noise-2", items)


def eleven_slack_items(root):
    items = [item for item in slack_items(root, "noise-3") if item["name"] != "output_hold/func/TT"]
    set_slack_items(root, "noise-3", items)


def thirteen_slack_items(root):
    items = slack_items(root, "baseline")
    items.append(dict(items[0]))
    set_slack_items(root, "baseline", items)


def repeated_slack_item(root):
    # Repeat one item in place of another in every branch, so that each report still
    # holds 12 functional items and every branch lacks the same figure.
    for name in BRANCHES:
        items = slack_items(root, name)
        setup = next(item for item in items if item["name"] == "setup/func/SS")
        items = [dict(setup) if item["name"] == "setup/func/FF" else item for item in items]
        set_slack_items(root, name, items)


def extra_figure(root):
    report = read_report(root, "noise-3")
    report["figures"]["wire_length_M2_um"] = 55762.992
    write_report(root, "noise-3", report)


def missing_figure(root):
    report = read_report(root, "baseline")
    del report["figures"]["vias"]
    write_report(root, "baseline", report)


BAD_INPUTS = [
    (drop_metrics_file, "noise-2/logs/6_report.json is missing"),
    (drop_signoff_wire, "noise-2/report.json has no figure wire_length_um"),
    (drop_global_route_log, "noise-1/logs/5_1_grt.log"),
    (drop_signoff_report, "noise-3/report.json is missing"),
    (drop_metrics_key, "has no finish__timing__hold__ws"),
    (drop_router_violations, "baseline/report.json has no figure router_violations"),
    (drop_congestion_report, "has no congestion report"),
    (drop_slack_check, "has no slack items"),
    (empty_slack_items, "has no slack items"),
    (drop_figures, "has no figures"),
    (unreadable_slack_text, "slack item hold/func/FF reads 'no path (at least 0)'"),
    (eleven_slack_items, "has 11 functional slack items, not 12"),
    (thirteen_slack_items, "has slack item setup/func/SS twice"),
    (repeated_slack_item, "func"),
    (extra_figure, "noise-3 has signoff.wire_length_M2_um, which another run lacks"),
    (missing_figure, "signoff.vias"),
]


def expect_error(root, message, branches=None):
    completed = run_band(root, branches)
    assert completed.returncode != 0
    assert "Traceback" not in completed.stderr, completed.stderr
    error = completed.stderr.strip().splitlines()[-1]
    assert error.startswith("noise_band: error: "), error
    assert message in error
    assert not (root / "out").exists()


@pytest.mark.parametrize("damage, message", BAD_INPUTS,
                         ids=[damage.__name__ for damage, _ in BAD_INPUTS])
def test_bad_input(band, damage, message):
    damage(band)
    expect_error(band, message)


def test_three_branches(band):
    expect_error(band, "at least three reruns", BRANCHES[:3])


def test_repeated_branch(band):
    expect_error(band, "at least three reruns", ["baseline", "noise-1", "noise-2", "noise-1"])
