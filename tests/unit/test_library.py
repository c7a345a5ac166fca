# Scan library derived from Liberty

import json

import pytest

from .blocks import Block, config_text, place_grid
from .checks import PlanRun, assert_input_error
from .kit import NO_TWIN, PLAIN_TWINS, SCAN_CELLS, cell, seq_lib

CORNERS = [("R", "FF"), ("L", "FF"), ("SL", "FF"), ("R", "SS")]


def derive(kupang, scratch, *libs):
    out = scratch / "library.json"
    run = kupang("library", *[item for lib in libs for item in ("--lib", lib)], "--out", out)
    assert run.returncode == 0, run.describe()
    assert out.exists(), f"{out} was not written\n{run.describe()}"
    library = json.loads(out.read_text())
    assert library["format"] == "kupang-library 1"
    return library


@pytest.fixture(params=CORNERS, ids=lambda corner: f"{corner[0]}_{corner[1]}")
def kit_library(request, kupang, scratch):
    flavour, corner = request.param
    print(f"deriving the scan library of SEQ {flavour} {corner}")
    return flavour, derive(kupang, scratch, seq_lib(flavour, corner))


def test_every_plain_flop_gets_its_twin(kit_library):
    flavour, library = kit_library
    cells = library["cells"]
    for plain, twin in PLAIN_TWINS.items():
        entry = cells[cell(plain, flavour)]
        print(f"{plain}: twin {entry.get('twin')}")
        assert entry["kind"] == "flop"
        assert entry["twin"] == cell(twin, flavour)
        assert entry["edge"] == ("fall" if plain.startswith("DFFL") else "rise")
        assert entry["output"] == "QN" and entry["inverting"] is True
        assert entry["async"] == []
        assert entry["scan"] is None
        pin_map = entry["pin_map"]
        assert pin_map["CLK"] == "CLK" and pin_map["D"] == "D" and pin_map["QN"] == "QN"


def test_scan_cells_are_found_by_output_function(kit_library):
    flavour, library = kit_library
    for base in SCAN_CELLS:
        entry = library["cells"][cell(base, flavour)]
        print(f"{base}: scan {entry.get('scan')}")
        assert entry["kind"] == "flop"
        assert entry["scan"] == {"si": "SI", "se": "SE"}
        assert entry["twin"] == cell(base, flavour)
        assert entry["output"] == "QN" and entry["inverting"] is True
        assert entry["edge"] == ("fall" if base.startswith("SDFL") else "rise")


def test_q_and_asynchronous_flops_have_no_twin(kit_library):
    flavour, library = kit_library
    for base in NO_TWIN:
        entry = library["cells"][cell(base, flavour)]
        print(f"{base}: twin {entry.get('twin')}")
        assert entry["kind"] == "flop"
        assert entry["twin"] is None
    assert library["cells"][cell("DFFHQx4", flavour)]["inverting"] is False
    assert library["cells"][cell("DFFLQx4", flavour)]["edge"] == "fall"
    assert set(library["cells"][cell("DFFASRHQNx1", flavour)]["async"]) == {"RESETN", "SETN"}


def test_lockup_latch_per_launch_edge(kit_library):
    flavour, library = kit_library
    assert library["lockup"] == {"rise": cell("DLLx1", flavour), "fall": cell("DHLx1", flavour)}
    low = library["cells"][cell("DLLx1", flavour)]
    high = library["cells"][cell("DHLx1", flavour)]
    for entry in (low, high):
        assert entry["kind"] == "latch"
        assert (entry["enable"], entry["data"], entry["output"]) == ("CLK", "D", "Q")
        assert entry["inverting"] is False
    assert low["transparent"] == "low"
    assert high["transparent"] == "high"


def test_icg_is_a_clock_gate_with_test_enable(kit_library):
    flavour, library = kit_library
    entry = library["cells"][cell("ICGx1", flavour)]
    print(f"ICGx1: {entry}")
    assert entry["kind"] == "clock_gate"
    assert (entry["clock"], entry["enable"], entry["test_enable"], entry["output"]) == \
        ("CLK", "ENA", "SE", "GCLK")


# Hand-written Liberty for the output-function rule

LIBERTY_HEAD = """library (unit_seq) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1, ff);
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1nW";
"""

PLAIN_FLOP = """  cell (DFFHQNx1_ASAP7_75t_R) {
    area : 0.2916;
    ff (IQN,IQNN) { clocked_on : "CLK"; next_state : "!D"; }
    pin (CLK) { direction : input; clock : true; capacitance : 0.5; }
    pin (D) { direction : input; capacitance : 0.5; }
    pin (QN) { direction : output; function : "IQN"; }
  }
"""

LATCHES = """  cell (DLLx1_ASAP7_75t_R) {
    area : 0.2187;
    latch (IQ,IQN) { enable : "!CLK"; data_in : "D"; }
    pin (CLK) { direction : input; clock : true; capacitance : 0.5; }
    pin (D) { direction : input; capacitance : 0.5; }
    pin (Q) { direction : output; function : "IQ"; }
  }
  cell (DHLx1_ASAP7_75t_R) {
    area : 0.2187;
    latch (IQ,IQN) { enable : "CLK"; data_in : "D"; }
    pin (CLK) { direction : input; clock : true; capacitance : 0.5; }
    pin (D) { direction : input; capacitance : 0.5; }
    pin (Q) { direction : output; function : "IQ"; }
  }
"""


def scan_flop(state, next_state, output_function):
    return f"""  cell (SDFHx1_ASAP7_75t_R) {{
    area : 0.3645;
    ff ({state}) {{ clocked_on : "CLK"; next_state : "{next_state}"; }}
    pin (CLK) {{ direction : input; clock : true; capacitance : 0.5; }}
    pin (D) {{ direction : input; capacitance : 0.5; }}
    pin (SE) {{ direction : input; capacitance : 0.5; }}
    pin (SI) {{ direction : input; capacitance : 0.5; }}
    pin (QN) {{ direction : output; function : "{output_function}"; }}
  }}
"""


# Each variant: the scan flop's state, next state and output, and whether it is the twin
SCAN_VARIANTS = {
    "kit_form_inverted_state": ("IQN,IQNN", "(!D * !SE) + (!D * !SI) + (SE * !SI)", "IQN", True),
    "true_state_inverted_output": ("IQ,IQN", "(D * !SE) + (SI * SE)", "IQN", True),
    "output_polarity_flipped": ("IQN,IQNN", "(!D * !SE) + (!D * !SI) + (SE * !SI)", "IQNN", False),
    "enable_selects_d": ("IQN,IQNN", "(!SI * !SE) + (!D * SE)", "IQN", False),
}


@pytest.mark.parametrize("variant", SCAN_VARIANTS)
def test_twin_is_judged_by_output_not_next_state(kupang, scratch, variant):
    state, next_state, output_function, is_twin = SCAN_VARIANTS[variant]
    liberty = scratch / f"{variant}.lib"
    liberty.write_text(LIBERTY_HEAD + PLAIN_FLOP + LATCHES
                       + scan_flop(state, next_state, output_function) + "}\n")
    print(f"{variant}: next state {next_state}, QN = {output_function}, twin expected {is_twin}")
    library = derive(kupang, scratch, liberty)
    twin = library["cells"][cell("DFFHQNx1")]["twin"]
    assert twin == (cell("SDFHx1") if is_twin else None)


def test_missing_liberty_is_an_input_error(kupang, scratch):
    out = scratch / "out"
    out.mkdir()
    run = kupang("library", "--lib", scratch / "absent.lib", "--out", out / "library.json")
    assert_input_error(run, out)


def test_malformed_liberty_is_an_input_error(kupang, scratch):
    liberty = scratch / "broken.lib"
    liberty.write_text(LIBERTY_HEAD + PLAIN_FLOP.replace("}\n", "", 1))
    out = scratch / "out"
    out.mkdir()
    run = kupang("library", "--lib", liberty, "--out", out / "library.json")
    assert_input_error(run, out)


def test_derived_library_drives_the_planner(kupang, scratch):
    library = derive(kupang, scratch, seq_lib("R", "FF"))
    block = Block()
    block.add_clock("clk_core")
    block.add_clock("clk_tx")
    block.add_scan_ports(1)
    place_grid(block, [f"u_core.r_reg[{index}]" for index in range(3)])
    place_grid(block, [f"u_tx.t_reg[{index}]" for index in range(3)], clock="clk_tx",
               origin_um=(8.0, 25.0))
    plan = PlanRun(kupang, scratch, block, config_text(1), library=library)
    plan.check()
