# Verify on hand-made stitched netlists

import pytest

from .designs import reference
from .kit import design_options

MEMBERS = ["r0", "r1", "r2", "L0", "t0", "t1"]


def run_verify(kupang, scratch, design, **overrides):
    paths = design.write(scratch / "in", **overrides)
    return kupang("verify", *design_options(), "--netlist", paths["netlist"],
                  "--scandef", paths["scandef"], "--chains", paths["chains"],
                  "--sdc-shift", paths["sdc_shift"], "--sdc-func", paths["sdc_func"],
                  "--config", paths["config"], "--out", scratch / "out")


def test_reference_netlist_passes(kupang, scratch):
    run = run_verify(kupang, scratch, reference())
    assert run.returncode == 0, run.describe()


def test_hierarchical_names_pass(kupang, scratch):
    design = reference()
    design.rename({name: f"u_core.q_reg[{index}]"
                   for index, name in enumerate(["r0", "r1", "r2", "c3", "c4", "c5"])}
                  | {"L0": "ks_lockup_0_0", "t0": "u_tx.q_reg[0]", "t1": "u_tx.q_reg[1]"})
    run = run_verify(kupang, scratch, design)
    assert run.returncode == 0, run.describe()


# Faults, each a change to the reference that verify must catch

def broken_hop(design):
    design.connect("r2", "SI", design.tie_low())
    return design, {}


def extra_sink(design):
    design.connect("r2", "SI", design.pin("r0", "QN"))
    return design, {}


def order_swapped_in_scandef(design):
    order = {"chain0": ["r1", "r0", "r2", "L0", "t0", "t1"]}
    return design, {"scandef": design.scandef(order=order)}


def floating_group_swapped(design):
    order = {"chain0": ["r1", "r0", "r2", "L0", "t0", "t1"]}
    return design, {"scandef": design.scandef(group="FLOATING", order=order)}


def floating_group(design):
    return design, {"scandef": design.scandef(group="FLOATING")}


def order_swapped_in_chain_file(design):
    chain_file = design.chain_file()
    cells = chain_file["chains"][0]["cells"]
    cells[0]["inst"], cells[1]["inst"] = cells[1]["inst"], cells[0]["inst"]
    return design, {"chain_file": chain_file}


def wrong_out_parity(design):
    chain_file = design.chain_file()
    chain_file["chains"][0]["out_parity"] ^= 1
    return design, {"chain_file": chain_file}


def wrong_cell_parity(design):
    chain_file = design.chain_file()
    chain_file["chains"][1]["cells"][2]["parity"] ^= 1
    return design, {"chain_file": chain_file}


def unscanned_register(design):
    add_spare(design)
    return design, {}


def lockup_drives_logic(design):
    design.connect("u_d_c5", "A", "n_L0_q")
    return design, {}


def length_spread_two(design):
    design = reference(chains=[["f0", "r0", "r1", "r2", "L0", "t0", "t1"],
                               ["f1", "c3", "c4", "c5"]])
    return design, {}


def enable_unwired(design):
    design.connect("r1", "SE", design.tie_low())
    return design, {}


def missing_lockup(design):
    design = reference(chains=[["r0", "r1", "r2", "t0", "t1"], ["f0", "f1", "c3", "c4", "c5"]])
    return design, {}


FAULTS = [broken_hop, extra_sink, order_swapped_in_scandef, floating_group_swapped,
          floating_group, order_swapped_in_chain_file, wrong_out_parity, wrong_cell_parity,
          unscanned_register, lockup_drives_logic, length_spread_two, enable_unwired,
          missing_lockup]


def add_spare(design, base="DFFHQNx1", name="u_spare"):
    pins = {"CLK": "clk_core", "D": f"n_{name}_d", "QN": f"n_{name}_qn"}
    if base == "DFFASRHQNx1":
        design.add(f"{name}_tie", "TIEHIx1", H=f"n_{name}_hi")
        pins |= {"RESETN": "din", "SETN": f"n_{name}_hi"}
    design.add(name, base, **pins)
    design.add(f"{name}_d", "INVx1", A="din", Y=f"n_{name}_d")
    design.add(f"{name}_sink", "INVx1", A=f"n_{name}_qn", Y=f"n_{name}_y")


@pytest.mark.parametrize("fault", FAULTS, ids=lambda fault: fault.__name__)
def test_fault_is_caught(kupang, scratch, fault):
    design, overrides = fault(reference())
    print(f"planting {fault.__name__}")
    run = run_verify(kupang, scratch, design, **overrides)
    assert run.returncode == 1, run.describe()


def test_excluded_register_is_not_a_fault(kupang, scratch):
    design = reference()
    add_spare(design)
    config = design.config('\n[[exclude]]\ncells = ["u_spare"]\nreason = "spare state"')
    run = run_verify(kupang, scratch, design, config=config)
    assert run.returncode == 0, run.describe()


def test_register_without_twin_is_not_a_fault(kupang, scratch):
    design = reference()
    add_spare(design, base="DFFASRHQNx1", name="u_rst_sync")
    run = run_verify(kupang, scratch, design)
    assert run.returncode == 0, run.describe()


# Shift SDC exceptions

EXCEPTIONS = {
    "false_path_to_si": "set_false_path -to [get_pins r1/SI]",
    "false_path_through_lockup": "set_false_path -through [get_pins L0/Q]",
    "false_path_from_scan_in": "set_false_path -from [get_ports {scan_in[0]}]",
    "false_path_to_scan_out": "set_false_path -to [get_ports {scan_out[1]}]",
    "hold_multicycle_to_si": "set_multicycle_path -hold 1 -to [get_pins t0/SI]",
    "max_delay_to_si": "set_max_delay 2000 -to [get_pins c4/SI]",
    "clock_to_clock_false_path": "set_false_path -from [get_clocks clk_core] -to [get_clocks clk_tx]",
    "wildcard_d_reaches_lockup": "set_false_path -to [get_pins */D]",
}


@pytest.mark.parametrize("case", EXCEPTIONS)
def test_exception_reaching_scan_path_is_rejected(kupang, scratch, case):
    design = reference()
    print(f"shift SDC adds: {EXCEPTIONS[case]}")
    run = run_verify(kupang, scratch, design, shift_sdc=design.shift_sdc(EXCEPTIONS[case]))
    assert run.returncode in (1, 2), run.describe()


def test_functional_exception_is_accepted(kupang, scratch):
    design = reference()
    run = run_verify(kupang, scratch, design,
                     shift_sdc=design.shift_sdc("set_false_path -to [get_ports dout0]"))
    assert run.returncode == 0, run.describe()


def test_cross_clock_d_path_is_not_an_si_hold_path(kupang, scratch):
    design = reference()
    assert design.pin("u_d_c3", "A") == design.pin("t0", "QN"), "c3 D is meant to come from clk_tx"
    run = run_verify(kupang, scratch, design)
    assert run.returncode == 0, run.describe()
    assert "c3/D" not in run.output
