# Release table of the bars

import re
import subprocess
import sys

import pytest

from .release_table_helpers import SCRIPT, SLACK_NS, SPREAD, ReleaseInputs, spoiled

BARS = ["Inputs", "Chain coverage and integrity", "Shift timing", "Scan routing",
        "Functional mode", "Sign-off"]

SHIFTED = ("Chain coverage and integrity", "Chains shifted in simulation")
LOCKUP_SIMULATION = ("Chain coverage and integrity",
                     "Lockup latches drive only scan inputs, simulation")
SHIFT_HOLD_FF = ("Shift timing", "Shift hold, FF")
SCAN_WIRE = ("Scan routing", "Routed scan wire")
SETUP_SS = ("Functional mode", "Register setup, SS")
OVERFLOW = ("Functional mode", "Global-route overflow")
ROUTER = ("Functional mode", "Router violations")
AREA = ("Functional mode", "Cell area")
EQUIVALENCE = ("Functional mode", "Equivalence with scan off")
SDC = ("Sign-off", "sdc check")


@pytest.fixture(scope="module")
def good(tmp_path_factory):
    inputs = ReleaseInputs(tmp_path_factory.mktemp("good"))
    return inputs, inputs.run()


def results_of(table):
    results = table.results()
    for (bar, figure), result in results.items():
        print(f"{result:4} {bar} | {figure}")
    return results


def test_good_inputs_pass_every_bar(good):
    _, table = good
    assert table.completed.returncode == 0, table.describe()
    results = results_of(table)
    failed = [key for key, result in results.items() if result != "PASS" and result != "INFO"]
    assert not failed, f"rows that do not pass: {failed}\n{table.describe()}"

    # Check that every bar has rows and the judged rows are the most
    assert sorted({bar for bar, _ in results}) == sorted(BARS)
    judged = [key for key, result in results.items() if result == "PASS"]
    assert len(judged) > len(results) / 2, f"{len(results) - len(judged)} rows are not judged"
    for key in (SHIFTED, LOCKUP_SIMULATION, SHIFT_HOLD_FF, SCAN_WIRE, SETUP_SS, OVERFLOW,
                ROUTER, AREA, EQUIVALENCE, SDC):
        assert results.get(key) == "PASS", f"{key} reads {results.get(key)}"


def test_table_files_name_their_generator(good):
    _, table = good
    lines = table.markdown().splitlines()
    print(lines[0])
    assert re.fullmatch(r"<!--.*-->", lines[0]), lines[0]
    assert "flow/release_table.py" in lines[0], lines[0]
    # A copy outside git, such as a planted-fault copy, names no commit.
    found = subprocess.run(["git", "-C", str(SCRIPT.parent), "rev-parse", "HEAD"],
                           capture_output=True, text=True)
    if found.returncode != 0:
        assert "commit unknown" in lines[0], f"{lines[0]} names a commit outside git"
    else:
        head = found.stdout.strip()
        commit = re.search(r"commit ([0-9a-f]{7,40})", lines[0])
        assert commit and head.startswith(commit.group(1)), f"{lines[0]} does not name {head}"

    # Check that each row of table.json is a row of table.md
    for row in table.rows():
        cells = [row[name] for name in ("bar", "figure", "baseline", "release", "limit",
                                        "result", "source", "note")]
        line = "| " + " | ".join(cells) + " |"
        assert line in lines, f"table.md lacks {line}"


def test_scan_wire_values_are_in_um(good):
    inputs, table = good
    row = next(row for row in table.rows() if (row["bar"], row["figure"]) == SCAN_WIRE)
    assert row["values"]["baseline"] == pytest.approx(inputs.wire[0]), row
    assert row["values"]["release"] == pytest.approx(inputs.wire[1]), row


# Bad inputs, each with the one row that must fail

def remove(option):
    def change(inputs):
        inputs.removed.append(option)
    return change


def drop_check(name):
    def change(inputs):
        del inputs.release["checks"][name]
    return change


def drop_slack_item(item):
    def change(inputs):
        slack = inputs.release["checks"]["slack"]
        slack["items"] = [entry for entry in slack["items"] if entry["name"] != item]
    return change


def set_slack(item, value):
    def change(inputs):
        for entry in inputs.release["checks"]["slack"]["items"]:
            if entry["name"] == item:
                entry["text"] = f"{value:g} ns (at least 0), u_a.q_reg[0]/QN to u_b.q_reg[1]/D"
                entry["status"] = "pass" if value >= 0 else "fail"
    return change


def set_wire(release_um):
    def change(inputs):
        inputs.wire = (inputs.wire[0], release_um)
    return change


def set_overflow(release):
    def change(inputs):
        inputs.overflow = (inputs.overflow[0], release)
    return change


def set_router_violations(count):
    def change(inputs):
        inputs.release["checks"]["routing"]["figures"]["router_violations"]["value"] = count
        inputs.release["figures"]["router_violations"] = count
    return change


def set_area_ratio(ratio):
    def change(inputs):
        area = ratio * inputs.baseline["checks"]["placement"]["figures"]["cell_area_um2"]["value"]
        inputs.release["checks"]["placement"]["figures"]["cell_area_um2"]["value"] = area
        inputs.release["figures"]["cell_area_um2"] = area
    return change


def set_lockup(key, value):
    def change(inputs):
        inputs.lockup[key] = value
    return change


def drop_band_figure(figure):
    def change(inputs):
        del inputs.spread[figure]
    return change


BASELINE_SETUP_SS = SLACK_NS["setup/func/SS"][0]
SETUP_SS_SPREAD = SPREAD["signoff.setup_func_SS_ns"]

BAD_INPUTS = {
    "bench_log_missing": (remove("--bench"), SHIFTED),
    "lockup_result_missing": (remove("--lockup"), LOCKUP_SIMULATION),
    "release_wire_missing": (remove("--release-wire"), SCAN_WIRE),
    "release_grt_log_missing": (remove("--release-grt-log"), OVERFLOW),
    "band_figure_missing": (drop_band_figure("signoff.setup_func_SS_ns"), SETUP_SS),
    "lockup_mismatch": (set_lockup("mismatches", ["ks_lockup_0_0"]), LOCKUP_SIMULATION),
    "lockup_count_differs": (set_lockup("lockups", 2), LOCKUP_SIMULATION),
    "equiv_check_missing": (drop_check("equiv"), EQUIVALENCE),
    "sdc_check_missing": (drop_check("sdc"), SDC),
    "shift_hold_item_missing": (drop_slack_item("hold/shift/FF"), SHIFT_HOLD_FF),
    "scan_wire_above_the_baseline": (set_wire(21700.0), SCAN_WIRE),
    "scan_wire_equal_to_the_baseline": (set_wire(21696.0), SCAN_WIRE),
    "setup_beyond_the_band": (set_slack("setup/func/SS",
                                        BASELINE_SETUP_SS - SETUP_SS_SPREAD - 0.0005), SETUP_SS),
    "overflow_beyond_the_band": (set_overflow(4), OVERFLOW),
    "router_violations_beyond_the_band": (set_router_violations(3), ROUTER),
    "cell_area_beyond_two_percent": (set_area_ratio(1.021), AREA),
}


@pytest.mark.parametrize("case", list(BAD_INPUTS))
def test_bad_input_fails_its_row_alone(good, tmp_path, case):
    inputs, table = good
    change, row = BAD_INPUTS[case]
    bad = spoiled(inputs, change, tmp_path)
    result = bad.run()
    assert result.completed.returncode == 1, result.describe()
    before, after = table.results(), results_of(result)
    assert after.get(row) == "FAIL", f"{row} reads {after.get(row)}\n{result.describe()}"
    changed = {key: (before.get(key), after.get(key)) for key in before.keys() | after.keys()
               if key != row and before.get(key) != after.get(key)}
    assert not changed, f"other rows changed: {changed}"
    note = next(entry["note"] for entry in result.rows() if (entry["bar"], entry["figure"]) == row)
    print(f"{case}: {row} FAIL, {note}")
    assert note, f"{row} fails with no reason"


# Limits that the release meets exactly

LIMITS_MET = {
    "setup_at_the_band_limit": (set_slack("setup/func/SS",
                                          round(BASELINE_SETUP_SS - SETUP_SS_SPREAD, 6)),
                                SETUP_SS),
    "overflow_at_the_band_limit": (set_overflow(3), OVERFLOW),
    "cell_area_at_two_percent": (set_area_ratio(1.0199), AREA),
}


@pytest.mark.parametrize("case", list(LIMITS_MET))
def test_release_at_the_limit_passes(good, tmp_path, case):
    inputs, _ = good
    change, row = LIMITS_MET[case]
    bad = spoiled(inputs, change, tmp_path)
    result = bad.run()
    after = results_of(result)
    assert result.completed.returncode == 0, result.describe()
    assert after.get(row) == "PASS", f"{row} reads {after.get(row)}"


def test_missing_option_is_bad_usage(good, tmp_path):
    inputs, _ = good
    arguments = inputs.arguments()
    position = arguments.index("--chains")
    del arguments[position:position + 2]
    command = [sys.executable, str(SCRIPT), "--out", str(tmp_path / "out"), *arguments]
    print("run: release_table.py without --chains", flush=True)
    completed = subprocess.run(command, capture_output=True, text=True, timeout=120)
    print(f"exit {completed.returncode}\n{completed.stderr[-1000:]}", flush=True)
    assert completed.returncode == 2, completed.stdout + completed.stderr
    assert not (tmp_path / "out" / "table.md").exists(), "table.md written on bad usage"
