# Port hop margin

from types import SimpleNamespace

import pytest

from kupang_scan.plan_reorder import PORT_MARGIN_FACTOR, Reorder

MARGIN = 0.010
CAPACITY = 0.064


def deficit(hold):
    pass_state = SimpleNamespace(port_margin=PORT_MARGIN_FACTOR * MARGIN, margin=MARGIN,
                                 sizer=SimpleNamespace(capacity=CAPACITY))
    return Reorder.port_deficit(pass_state, hold)


def test_port_margin_is_four_times_the_margin():
    assert PORT_MARGIN_FACTOR == 4.0


@pytest.mark.parametrize("hold", [0.040, 0.055])
def test_hop_at_the_port_margin_needs_nothing(hold):
    assert deficit(hold) <= 0


@pytest.mark.parametrize("hold", [0.0237, 0.0, -0.020])
def test_hop_within_two_cells_of_the_port_margin_is_repaired_to_it(hold):
    assert deficit(hold) == pytest.approx(4 * MARGIN - hold)


@pytest.mark.parametrize("hold", [-0.0271, -0.040, -0.054])
def test_hop_beyond_two_cells_of_the_port_margin_gets_both_cells(hold):
    print(f"hold {hold * 1000:.1f} ps: repaired by {deficit(hold) * 1000:.1f} ps", flush=True)
    assert deficit(hold) == pytest.approx(CAPACITY)
    assert hold + CAPACITY >= MARGIN


@pytest.mark.parametrize("hold", [-0.0541, -0.1036])
def test_hop_that_two_cells_cannot_bring_to_the_margin_is_left_open(hold):
    assert deficit(hold) is None
