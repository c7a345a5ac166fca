# Routed scan wire through delay cells and a lockup latch

import json
import re

from .blocks import config_text
from .database import PlacedDesign
from .kit import cell, design_options

# Cell origins and pin access points in dbu, from the kit's cell LEF
ROW0 = 1080
SI_ACCESS = (513, 117)
QN_ACCESS = (1323, 135)


def hop_design():
    """One chain: A, lockup L, delay cells D1 and D2, then B, with functional loads on A and B."""
    design = PlacedDesign(row_sites=600, rows=4)
    design.port("clk_core", "input", "left", 0, y=2592)
    design.port("scan_en", "input", "left", 0.9)
    design.port("din", "input", "left", 0.7)
    design.port("scan_in[0]", "input", "left", 0, layer="M2", y=ROW0 + SI_ACCESS[1])
    design.port("scan_out[0]", "output", "right", 0, layer="M2", y=ROW0 + QN_ACCESS[1])

    design.place_at("a_reg", "SDFHx1", 0, 2160, CLK="clk_core", SE="scan_en", SI="scan_in[0]",
                    D="a_d", QN="a_qn")
    design.place_at("a_load", "INVx1", 0, 10800, A="a_qn", Y="a_y")
    design.place_at("ks_lockup_0_0", "DLLx1", 2, 5940, CLK="clk_core", D="a_qn", Q="l_q")
    design.place_at("ks_delay_0_0", "HB1xp67", 2, 9180, A="l_q", Y="d1_y")
    design.place_at("ks_delay_0_1", "HB1xp67", 2, 15120, A="d1_y", Y="d2_y")
    design.place_at("b_reg", "SDFHx1", 0, 20520, CLK="clk_core", SE="scan_en", SI="d2_y",
                    D="b_d", QN="scan_out[0]")
    design.place_at("b_load", "INVx1", 0, 25920, A="scan_out[0]", Y="b_y")
    design.place_at("a_d_drv", "INVx1", 1, 3000, A="din", Y="a_d")
    design.place_at("b_d_drv", "INVx1", 1, 21600, A="a_y", Y="b_d")

    # Route each net, with stacked vias down to M1 pins
    design.routes["scan_in[0]"] = ["M2 ( 0 1197 ) ( 2673 * )"]
    design.routes["a_qn"] = ["M2 ( 3483 1215 ) ( 10827 * )", "M2 ( 3483 1215 ) VIA12",
                             "M2 ( 10827 1215 ) VIA12", "M2 ( 6237 1215 ) VIA23",
                             "M3 ( 6237 1215 ) ( * 1755 ) VIA23", "M2 ( 6237 1755 ) VIA12"]
    design.routes["l_q"] = ["M2 ( 6723 1755 ) ( 9207 * )", "M2 ( 6723 1755 ) VIA12",
                            "M2 ( 9207 1755 ) VIA12"]
    design.routes["d1_y"] = ["M2 ( 9369 1755 ) ( 15147 * )", "M2 ( 9369 1755 ) VIA12",
                             "M2 ( 15147 1755 ) VIA12"]
    design.routes["d2_y"] = ["M2 ( 15309 1755 ) ( 21033 * )", "M2 ( 15309 1755 ) VIA12",
                             "M2 ( 21033 1755 ) VIA23", "M3 ( 21033 1755 ) ( * 1197 ) VIA23"]
    design.routes["clk_core"] = ["M4 ( 0 2592 ) ( 20601 * )", "M4 ( 2241 2592 ) VIA34",
                                 "M3 ( 2241 2592 ) ( * 1215 ) VIA23", "M2 ( 2241 1215 ) VIA12",
                                 "M4 ( 6021 2592 ) VIA34", "M3 ( 6021 2592 ) ( * 1755 ) VIA23",
                                 "M2 ( 6021 1755 ) VIA12", "M4 ( 20601 2592 ) VIA34",
                                 "M3 ( 20601 2592 ) ( * 1215 ) VIA23", "M2 ( 20601 1215 ) VIA12"]
    design.routes["scan_out[0]"] = ["M2 ( 21843 1215 ) ( 25947 * )", "M2 ( 25947 1215 ) ( 34560 * )",
                                    "M2 ( 21843 1215 ) VIA12", "M2 ( 25947 1215 ) VIA12"]
    return design


# Scan-only wire by hand, in dbu: the scan-in net, the branch of a_qn to the lockup, the
# three nets behind it up to b_reg SI, and the part of b_reg's output net past b_load.
# The clock drop to the lockup latch (837) is counted as well, because that branch leads
# to a scan-only sink.
HAND_MEASURED_UM = (2673 + 540 + 837 + 2484 + 5778 + (5724 + 558) + 8613) / 1000


def chain_file():
    cells = [{"inst": "a_reg", "master": cell("SDFHx1"), "kind": "flop", "si": "SI", "so": "QN",
              "clock": "clk_core", "edge": "rise", "parity": 1},
             {"inst": "ks_lockup_0_0", "master": cell("DLLx1"), "kind": "lockup", "si": "D",
              "so": "Q", "clock": "clk_core", "edge": "rise", "parity": 1},
             {"inst": "b_reg", "master": cell("SDFHx1"), "kind": "flop", "si": "SI", "so": "QN",
              "clock": "clk_core", "edge": "rise", "parity": 0}]
    return {"format": "kupang-chains 1", "design": "unit_top",
            "shift": {"scan_enable": "scan_en", "controls": {"scan_en": 1},
                      "clocks": ["clk_core"], "period_ns": 10.0},
            "chains": [{"name": "chain0", "scan_in": "scan_in[0]", "scan_out": "scan_out[0]",
                        "length": 2, "out_parity": 0, "cells": cells}]}


def reported_total(run, out):
    """The total scan wire in um, from a JSON result or the printed figure."""
    for path in sorted(out.rglob("*.json")) if out.exists() else []:
        document = json.loads(path.read_text())
        for key in ("scan_wire_um", "total_um"):
            if isinstance(document.get(key), (int, float)):
                return float(document[key])
            figures = document.get("figures") or {}
            if isinstance(figures.get(key), (int, float)):
                return float(figures[key])
    match = re.search(r"scan[- ]wire[^\n]*?([0-9]+(?:\.[0-9]+)?)\s*um", run.stdout, re.I)
    if match:
        return float(match.group(1))
    raise AssertionError(f"no scan-wire total found\n{run.describe()}")


def test_hop_through_delay_cells_counts_every_scan_only_branch(kupang, scratch):
    odb = hop_design().write_odb(scratch / "in")
    chains = scratch / "in" / "unit_top.chains.json"
    chains.write_text(json.dumps(chain_file(), indent=1))
    config = scratch / "in" / "scan.toml"
    config.write_text(config_text(1, shift={}))

    # The command takes the configuration for its scan-out ports and writes one JSON file
    out = scratch / "out"
    run = kupang("scan-wire", *design_options(), "--odb", odb, "--chains", chains,
                 "--config", config, "--out", out / "unit_top.scan_wire.json")
    assert run.returncode == 0, run.describe()
    total = reported_total(run, out)
    print(f"scan wire {total} um, by hand {HAND_MEASURED_UM} um")
    assert abs(total - HAND_MEASURED_UM) <= 0.001
