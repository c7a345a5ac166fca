# Shift timing check on a stitched design

import json
import shutil

import pytest

import timing_design
from timing_design import BUILD, SDC
from kupang_scan import verify_timing

pytestmark = pytest.mark.skipif(shutil.which("openroad") is None,
                                reason="openroad is not installed")


@pytest.fixture(scope="module")
def design():
    return timing_design.stitched()


def fresh(name):
    folder = BUILD / "tests" / name
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    return folder


def faults(report, kind):
    return [fault for fault in report["faults"] if fault["kind"] == kind]


def sdc_variant(folder, change):
    path = folder / "shift.sdc"
    path.write_text(change(SDC.read_text()))
    return path


def assert_clean(status, report):
    assert report is not None
    assert report["faults"] == [], report["faults"]
    assert status == 0
    timing = report["shift_timing"]
    assert report["checks"]["shift_timing"] == "pass"
    assert timing["shift_hold_worst_fast_ns"] > 0
    assert timing["shift_setup_worst_slow_ns"] > 0
    assert timing["missing_checks"] == [] and timing["timed_data_pins"] == []
    assert timing["ports_without_check"] == []


def test_stitched_design_passes(design):
    out = fresh("clean")
    status, report, _ = timing_design.verify(design, out)
    assert_clean(status, report)

    # Every SI pin and the lockup latch's D pin are timed
    cells = [cell for chain in timing_design.chains(design)["chains"] for cell in chain["cells"]]
    assert any(cell["kind"] == "lockup" for cell in cells)
    assert report["shift_timing"]["scan_pins"] == len(cells)
    assert (out / "shift_dev.verify.timing.log").exists()


def test_design_after_its_tree_passes(design):
    status, report, _ = timing_design.verify(timing_design.with_tree(design), fresh("tree"))
    assert_clean(status, report)


def test_scan_enable_held_at_the_port_loses_the_gated_checks(design):
    out = fresh("port")
    sdc = sdc_variant(out, lambda text: text + "\nset_case_analysis 1 [get_ports scan_en]\n")
    status, report, output = timing_design.verify(design, out / "verify", sdc)
    assert status == 1
    missing = faults(report, "shift_check_missing")
    gated = sorted(fault["inst"] for fault in missing if "clock gate u_core.gate" in
                   fault["detail"])
    cells = [cell["inst"] for chain in timing_design.chains(design)["chains"]
             for cell in chain["cells"]]
    assert gated == sorted(name for name in cells if name.startswith("u_core.g_reg"))
    for name in gated:
        assert f"{name}/SI has no hold check at the fast corner" in output


def test_data_pin_left_timed_fails(design):
    out = fresh("data")
    sdc = sdc_variant(out, lambda text: "\n".join(
        line for line in text.splitlines() if "set_false_path" not in line) + "\n")
    status, report, _ = timing_design.verify(design, out / "verify", sdc)
    assert status == 1

    # The first core register takes its D from the receive clock
    timed = {fault["inst"] for fault in faults(report, "data_pin_timed")}
    assert "u_core.a_reg[0]" in timed
    assert "u_core.a_reg[0]/D" in {item["pin"] for item in
                                   report["shift_timing"]["timed_data_pins"]}


def test_late_capture_register_fails_hold(design):
    chain = timing_design.chains(design)["chains"][0]["cells"]
    position = next(index for index in range(2, len(chain))
                    if chain[index]["kind"] == chain[index - 1]["kind"] == "flop"
                    and chain[index]["clock"] == chain[index - 1]["clock"]
                    and chain[index]["edge"] == chain[index - 1]["edge"] == "rise")
    capture = chain[position]["inst"]
    print(f"clocking {capture} late", flush=True)
    late = timing_design.with_tree(design, [(capture, 4)])
    status, report, output = timing_design.verify(late, fresh("late"))
    assert status == 1
    holds = [fault for fault in faults(report, "shift_hold") if fault["inst"] == capture]
    assert holds and holds[0]["position"] == position
    violation = next(item for item in report["shift_timing"]["hold_violations"]
                     if item["hop"].endswith(f"{capture}/SI"))
    assert violation["slack_ns"] < 0
    assert f"hold slack {violation['slack_ns']:.4f} ns" in output


def test_pin_the_design_lacks_is_a_fault(design):
    out = fresh("pin")
    data = timing_design.chains(design)
    data["chains"][0]["cells"][1]["si"] = "SX"
    chains = out / "shift_dev.chains.json"
    chains.write_text(json.dumps(data))
    status, report, _ = timing_design.verify(dict(design, chains=chains), out / "verify")
    assert status == 1
    assert [fault["inst"] for fault in faults(report, "shift_pin_missing")] == \
        [data["chains"][0]["cells"][1]["inst"]]


def test_sdc_the_timer_cannot_read_fails(design):
    out = fresh("unreadable")
    sdc = sdc_variant(out, lambda text: text + "\nset_case_analysis 1 [get_ports no_such_port\n")
    status, report, output = timing_design.verify(design, out / "verify", sdc)
    assert status == 2
    assert report is None
    assert "cannot read shift SDC" in output


def without(option, count=1):
    def edit(words):
        for _ in range(count):
            at = words.index(option)
            del words[at:at + 2]
        return words
    return edit


def netlist_instead(words):
    at = words.index("--odb")
    words[at:at + 2] = ["--netlist", words[at + 1].replace(".odb", ".v")]
    return words


@pytest.mark.parametrize("edit, message", [
    (netlist_instead, "needs the database"),
    (without("--lib-slow", 4), "Liberty of both corners"),
    (without("--sdc-shift"), "shift SDC"),
    (lambda words: words + ["--spef-fast", words[words.index("--sdc-shift") + 1]],
     "both corners"),
], ids=["netlist", "slow Liberty", "shift SDC", "one SPEF"])
def test_missing_timing_input_is_refused(design, edit, message):
    out = fresh("input")
    status, report, output = timing_design.verify(design, out, edit=edit)
    assert status == 2 and report is None
    assert message in output


# result file
def result_lines(*lines):
    return "\n".join(["format\tkupang-shift-timing 1", "parasitics\tfrom SPEF", *lines,
                      f"end\t{len(lines) + 2}"]) + "\n"


@pytest.mark.parametrize("text, message", [
    ("format\tkupang-shift-timing 1\nparasitics\tfrom SPEF\n", "no end line"),
    (result_lines("pin\tu_a\tSI\tscan\tabc\t9.0\t-"), "is not a slack"),
    (result_lines("pin\tu_a\tSI\tscan\t0.01"), "cannot read"),
    (result_lines("pin\tu_a\tSI\tclock\t0.01\t9.0\t-"), "cannot read"),
    (result_lines("endpoint\tinst\tu_a\tSI\thold\tnull"), "without a slack"),
    ("format\tkupang-shift-timing 2\nend\t1\n", "is not a"),
    (result_lines() + "pin\tu_a\tSI\tscan\t0.01\t9.0\t-\n", "after the end line"),
], ids=["truncated", "bad slack", "short line", "unknown role", "endpoint without slack", "format",
       "trailing"])
def test_result_that_cannot_be_read_is_a_failure(tmp_path, text, message):
    path = tmp_path / "timing.txt"
    path.write_text(text)
    with pytest.raises(verify_timing.TimingFailure, match=message):
        verify_timing.read_result(path)


def test_result_is_read():
    path = BUILD / "tests" / "result.txt"
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(result_lines("pin\tu_a[1]\tSI\tscan\t-0.0120\t9.1000\t-",
                                 "pin\tu_b\tD\tdata\tnull\t-\t-",
                                 "missing\tu_c\tSI",
                                 "endpoint\tport\tscan_out[0]\t-\toutput delay\t-0.0010"))
    result = verify_timing.read_result(path)
    assert result["pins"][("u_a[1]", "SI")]["hold"] == -0.012
    assert result["pins"][("u_b", "D")] == {"hold": None, "setup": None, "role": "data",
                                            "clocks": "-"}
    assert result["missing"] == [("u_c", "SI")]
    assert result["endpoints"][0]["name"] == "scan_out[0]"
