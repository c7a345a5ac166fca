# Shift exceptions by their endpoints

import json

import pytest

from .designs import reference
from .kit import design_options

PLAIN_PIN = "u_flag_tx/D"


def flagged_design():
    """The reference design with a plain tx register that captures a core signal."""
    design = reference()

    # Add a register without a scan twin, so it stays off every chain
    design.add("u_flag_tx_tie", "TIEHIx1", H="n_flag_tx_hi")
    design.add("u_d_flag_tx", "INVx1", A=design.pin("r2", "QN"), Y="n_flag_tx_d")
    design.add("u_flag_tx", "DFFASRHQNx1", CLK="clk_tx", D="n_flag_tx_d", QN="n_flag_tx_qn",
               RESETN="din", SETN="n_flag_tx_hi")
    design.add("u_flag_tx_sink", "INVx1", A="n_flag_tx_qn", Y="n_flag_tx_y")
    return design


def run_verify(kupang, scratch, extra):
    design = flagged_design()
    print(f"shift SDC adds: {extra}")
    paths = design.write(scratch / "in", shift_sdc=design.shift_sdc(extra))
    run = kupang("verify", *design_options(), "--netlist", paths["netlist"],
                 "--scandef", paths["scandef"], "--chains", paths["chains"],
                 "--sdc-shift", paths["sdc_shift"], "--sdc-func", paths["sdc_func"],
                 "--config", paths["config"], "--out", scratch / "out")
    report_path = scratch / "out" / f"{design.name}.verify.json"
    assert report_path.exists(), run.describe()
    report = json.loads(report_path.read_text())
    return run, report


def exception_faults(report):
    return [fault for fault in report["faults"] if fault["kind"] == "sdc_exception"]


# Check that the design passes before any exception is added
def test_flagged_design_passes_alone(kupang, scratch):
    run, report = run_verify(kupang, scratch, "")
    assert run.returncode == 0, run.describe()
    assert report["checks"]["sdc_shift"] == "pass", report["checks"]

    # Confirm the plain register is read, because a -to that names no pin is not faulted
    assert report["figures"]["left_off"]["no_scan_twin"] == 1, report["figures"]["left_off"]


# Exceptions that end on a plain register are left alone, with a clock as -from

ACCEPTED = {
    "hold_false_path_from_clock": f"set_false_path -hold -from [get_clocks clk_core] "
                                  f"-to [get_pins {PLAIN_PIN}]",
    "max_delay_from_clock": f"set_max_delay -from [get_clocks clk_core] "
                            f"-to [get_pins {PLAIN_PIN}] 10000",
}


@pytest.mark.parametrize("case", ACCEPTED)
def test_exception_to_plain_pin_is_accepted(kupang, scratch, case):
    run, report = run_verify(kupang, scratch, ACCEPTED[case])
    assert exception_faults(report) == [], exception_faults(report)
    assert report["checks"]["sdc_shift"] == "pass", report["checks"]
    assert run.returncode == 0, run.describe()


# Exceptions whose endpoints reach the scan path, each named in the fault

REJECTED = {
    "hold_false_path_to_si": ("set_false_path -hold -from [get_clocks clk_core] "
                              "-to [get_pins r1/SI]", "r1/SI"),
    "max_delay_to_si": ("set_max_delay -from [get_clocks clk_core] "
                        "-to [get_pins r1/SI] 10000", "r1/SI"),
    "plain_pin_and_si": ("set_false_path -hold -from [get_clocks clk_core] "
                         f"-to [get_pins {{{PLAIN_PIN} t0/SI}}]", "t0/SI"),
    "clock_without_to": ("set_false_path -hold -from [get_clocks clk_core]", "clk_core"),
    "to_clock": ("set_false_path -hold -to [get_clocks clk_core]", "clk_core"),
}


@pytest.mark.parametrize("case", REJECTED)
def test_exception_reaching_scan_endpoint_is_rejected(kupang, scratch, case):
    line, named = REJECTED[case]
    run, report = run_verify(kupang, scratch, line)
    faults = exception_faults(report)
    print(f"{len(faults)} sdc_exception faults")
    assert faults, report["faults"]
    assert any(named in fault["detail"] for fault in faults), faults
    assert not any(PLAIN_PIN in fault["detail"] for fault in faults), faults
    assert report["checks"]["sdc_shift"] == "fail", report["checks"]
    assert run.returncode == 1, run.describe()


# Exceptions through the scan path that end on a plain register
# These are left alone although -through names a scan object. A scan input ends
# every path that reaches it and the lockup drives only t0/SI, so neither
# exception covers a path to the plain pin or any scan hop.

THROUGH = {
    "through_si": f"set_false_path -through [get_pins r1/SI] -to [get_pins {PLAIN_PIN}]",
    "through_lockup": f"set_false_path -through [get_pins L0/Q] -to [get_pins {PLAIN_PIN}]",
}


@pytest.mark.parametrize("case", THROUGH)
def test_through_scan_path_to_plain_pin_is_accepted(kupang, scratch, case):
    run, report = run_verify(kupang, scratch, THROUGH[case])
    assert exception_faults(report) == [], exception_faults(report)
    assert run.returncode == 0, run.describe()
