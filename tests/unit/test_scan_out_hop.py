# Hop into a scan-out port

import pytest

from conftest import run_tool

from kupang_scan.plan_reorder import PORT_MARGIN_FACTOR

from .stitched import ReorderRun, StitchedBlock
from .test_flow_hold_repair import open_items
from .test_reorder import MARGIN, RIGHT, ROW_A, ROW_B, config, row_of_registers, show

FIRST = [f"u_core.a_reg[{index}]" for index in range(6)]
SECOND = [f"u_core.b_reg[{index}]" for index in range(6)]
LAST = FIRST[-1]
PORT = "scan_out[0]"


def out_block(hold_ns):
    """Two chains, with the hop from chain0's last register to its scan-out port timed."""
    stitched = StitchedBlock()
    row_of_registers(stitched, FIRST, ROW_A)
    row_of_registers(stitched, SECOND, ROW_B)
    stitched.chain(FIRST, (0.0, ROW_A), (RIGHT, ROW_A))
    stitched.chain(SECOND, (0.0, ROW_B), (RIGHT, ROW_B))
    stitched.build()
    stitched.block.hops.append({"from": LAST, "to": PORT, "hold_fast": hold_ns,
                                "setup_slow": 9.2})

    # List the port runs, of which there are none, as a reorder snapshot does
    snapshot = stitched.block.snapshot
    stitched.block.snapshot = lambda: dict(snapshot(), port_buffers=[])
    return stitched


class OutRun(ReorderRun):
    """A reorder run whose netlist lists the ports among the pins, so that a delay cell
    that drives the scan-out port counts it as its one load."""

    def netlist(self):
        netlist = super().netlist()
        for port, net in netlist.ports.items():
            netlist.pins[("PORT", port)] = net
        return netlist


def reorder(folder, stitched, config_text):
    print(f"reorder with the scan-out hop at {stitched.block.hops[-1]['hold_fast']} ns",
          flush=True)
    run = OutRun(run_tool, folder, stitched, config_text)
    run.check()
    show(run)
    return run


def delay_cells_to_port(run):
    """The delay cells from the last register's output to the scan-out port, in order."""
    netlist = run.netlist()
    net = next(net for (inst, pin), net in netlist.pins.items() if (inst, pin) == ("PORT", PORT))
    cells = []
    while True:
        drivers = [inst for (inst, pin), value in netlist.pins.items()
                   if value == net and inst.startswith("ks_delay_")
                   and pin == netlist.cell(inst).get("output")]
        if not drivers:
            return list(reversed(cells)), net
        cells.append(drivers[0])
        net = netlist.pins[(drivers[0], netlist.cell(drivers[0])["input"])]


def check_out_hop_repaired(run):
    cells, source = delay_cells_to_port(run)
    assert cells, f"no delay cell between {LAST} and {PORT}"
    assert source == run.stitched.block.instance(LAST)["pins"]["QN"], \
        f"the delay cells are fed from {source}"
    counted = 0.9 * 0.95 * sum(run.library["delay_timing"][run.netlist().masters[inst]]["fast_ns"]
                               for inst in cells)
    assert run.stitched.block.hops[-1]["hold_fast"] + counted >= PORT_MARGIN_FACTOR * MARGIN, \
        f"{counted:.4f} ns of delay leaves the hop below the port margin"
    assert (LAST, PORT) not in open_items(run), open_items(run)
    assert run.report()["figures"]["scan_out_hops"] == 1
    return cells


def test_scan_out_hop_below_the_port_margin_gets_delay_cells(scratch):
    run = reorder(scratch, out_block(0.005), config())
    cells = check_out_hop_repaired(run)
    print(f"delay cells to {PORT}: {cells}")


def test_scan_out_hop_check_fails_where_the_hop_meets_the_margin(scratch):
    run = reorder(scratch, out_block(PORT_MARGIN_FACTOR * MARGIN + 0.005), config())
    assert run.added("ks_delay_") == {}
    with pytest.raises(AssertionError, match="no delay cell"):
        check_out_hop_repaired(run)


def test_scan_out_hop_of_a_dont_touch_register_is_listed(scratch):
    text = config() + f'\n[dont_touch]\ncells = ["{LAST}"]\n'
    run = reorder(scratch, out_block(0.005), text)
    item = open_items(run).get((LAST, PORT))
    print(f"open: {item}")
    assert item and item["reason"] == f"{LAST} is dont-touch", open_items(run)
    assert run.added("ks_delay_") == {}
