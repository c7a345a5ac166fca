# Verify on lockup latches that a flow resized

import json

import pytest

from .designs import reference
from .kit import cell, design_options

LATCH = "L0"
LOCKUP_CHECKS = ("ports", "scandef", "lockups", "hops")


def run_verify(kupang, scratch, design, chain_file=None):
    paths = design.write(scratch / "in", chain_file=chain_file)
    run = kupang("verify", *design_options(), "--netlist", paths["netlist"],
                 "--scandef", paths["scandef"], "--chains", paths["chains"],
                 "--sdc-shift", paths["sdc_shift"], "--sdc-func", paths["sdc_func"],
                 "--config", paths["config"], "--out", scratch / "out")
    report_path = scratch / "out" / f"{design.name}.verify.json"
    assert report_path.exists(), run.describe()
    report = json.loads(report_path.read_text())
    for fault in report["faults"]:
        print(f"fault {fault['kind']} at {fault.get('inst')}: {fault['detail']}")
    print(f"checks {report['checks']}")
    return run, report


def resized(base):
    """The reference design with its lockup latch replaced by BASE, pins kept."""
    design = reference()
    design.instances[LATCH]["master"] = cell(base)
    return design


def test_lockup_latch_resized_to_dllx2_passes(kupang, scratch):
    run, report = run_verify(kupang, scratch, resized("DLLx2"))
    assert run.returncode == 0, run.describe()
    assert report["faults"] == []
    assert report["figures"]["lockups"] == 1


# The chain file of the pass names DLLx1, and the flow's repair resized the
# latch after it was written.
def test_resized_lockup_latch_passes_the_lockup_checks(kupang, scratch):
    run, report = run_verify(kupang, scratch, resized("DLLx2"),
                             chain_file=reference().chain_file())
    for check in LOCKUP_CHECKS:
        assert report["checks"][check] == "pass", f"{check}: {report['checks'][check]}"
    assert report["figures"]["lockups"] == 1
    chain = next(chain for chain in report["chains"] if chain["name"] == "chain0")
    assert chain["complete"] and chain["traced_lockups"] == 1

    # The trace check compares masters with the chain file, so it names the new size
    assert not [fault for fault in report["faults"] if fault["kind"] != "master"]


def test_resized_lockup_latch_passes_verify_with_the_chain_file_of_the_pass(kupang, scratch):
    run, report = run_verify(kupang, scratch, resized("DLLx2"),
                             chain_file=reference().chain_file())
    assert run.returncode == 0, run.describe()
    assert report["faults"] == []


# Latches of the other level, and a buffer, in the place of the lockup latch
@pytest.mark.parametrize("base", ["DHLx1", "DHLx2"])
def test_latch_of_the_other_level_fails(kupang, scratch, base):
    design = resized(base)
    run, report = run_verify(kupang, scratch, design)
    assert run.returncode == 1, run.describe()
    faults = [fault for fault in report["faults"] if fault["kind"] == "hop_rule"]
    assert faults and faults[0]["inst"] == LATCH
    assert "needs one that closes on clk_core rise" in faults[0]["detail"]


def test_buffer_in_place_of_the_lockup_latch_fails(kupang, scratch):
    design = reference()
    chain_file = design.chain_file()
    pins = design.instances[LATCH]["pins"]
    design.instances[LATCH] = {"master": cell("BUFx2"), "pins": {"A": pins["D"], "Y": pins["Q"]}}
    run, report = run_verify(kupang, scratch, design, chain_file=chain_file)
    assert run.returncode == 1, run.describe()
    kinds = {fault["kind"] for fault in report["faults"]}
    assert {"lockup_load", "hop_rule"} <= kinds
    assert any(fault["inst"] == LATCH and "is not a latch" in fault["detail"]
               for fault in report["faults"])
