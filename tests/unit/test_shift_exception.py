"""Scan enable deselects D"""

import itertools
import os
from pathlib import Path

import pytest

from kupang_scan.liberty import parse_expression, read_liberty

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
SEQ = [PLATFORM / "lib" / "NLDM" / f"asap7sc7p5t_SEQ_{flavour}_{corner}_nldm_220123.lib"
       for flavour in ("RVT", "LVT", "SLVT") for corner in ("FF", "SS")]


def scan_cells(path):
    library = read_liberty(path)
    for cell in library.children("cell"):
        flops = cell.children("ff")
        pins = {pin.name for pin in cell.children("pin")}
        if flops and {"D", "SI", "SE"} <= pins:
            yield cell.name, flops[0]


# Check that SE = 1 makes the next state independent of D
# The shift SDC removes the hold check at the D pin of every scan register in
# shift mode, which holds only if D cannot reach the stored value there.
@pytest.mark.parametrize("path", SEQ, ids=[path.stem for path in SEQ])
def test_next_state_ignores_d_when_scan_enable_is_high(path):
    cells = list(scan_cells(path))
    print(f"{path.name}: {len(cells)} scan cells")
    assert cells, f"no scan cell found in {path}"
    for name, flop in cells:
        next_state = parse_expression(flop.attributes["next_state"].strip('"'))
        inputs = sorted(next_state.variables() - {"SE"})
        assert "D" in inputs and "SI" in inputs, f"{name}: next state {next_state.variables()}"
        for values in itertools.product((False, True), repeat=len(inputs)):
            state = dict(zip(inputs, values), SE=True)
            flipped = dict(state, D=not state["D"])
            assert next_state.evaluate(state) == next_state.evaluate(flipped), \
                f"{name}: D changes the next state with SE high at {state}"
            assert next_state.evaluate(dict(state, SI=not state["SI"])) != \
                next_state.evaluate(state), f"{name}: SI does not set the next state"


# Check the test on a cell whose D leaks through
def test_leaking_cell_is_caught(tmp_path):
    text = """library (bad) {
      cell (LEAKx1) {
        ff (IQ, IQN) { clocked_on : "CLK"; next_state : "(SE * SI) + D"; }
        pin (D) { direction : input; }
        pin (SI) { direction : input; }
        pin (SE) { direction : input; }
        pin (CLK) { direction : input; clock : true; }
        pin (QN) { direction : output; function : "IQN"; }
      }
    }
    """
    path = tmp_path / "bad.lib"
    path.write_text(text)
    with pytest.raises(AssertionError, match="D changes the next state"):
        test_next_state_ignores_d_when_scan_enable_is_high(path)
