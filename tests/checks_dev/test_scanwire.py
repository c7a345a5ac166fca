# Scan wire cases

import copy
import json
import os
import re
import shutil
import subprocess
from pathlib import Path

import pytest

from common import ROOT, SCRATCH, library, run_module, write_json
from kupang_scan.netlist import CellRoles
from kupang_scan.scanwire import PORT, Measurement, WireGraph

HERE = Path(__file__).resolve().parent
LOCKUPS = ["DLLx1_ASAP7_75t_R", "DHLx1_ASAP7_75t_R"]
R = "_ASAP7_75t_R"

# a hop with two delay cells and a lockup latch, as instance pins
HOP = {
    "a": ("SDFHx1", {"CLK": "clk_a", "D": "din", "SE": "scan_en", "SI": "scan_in", "QN": "n_a"}),
    "f0": ("NAND2xp5", {"A": "n_a", "B": "din", "Y": "n_f"}),
    "d1": ("HB1xp67", {"A": "n_a", "Y": "n_d1"}),
    "d2": ("HB1xp67", {"A": "n_d1", "Y": "n_d2"}),
    "lockup": ("DLLx1", {"CLK": "clk_a", "D": "n_d2", "Q": "n_l"}),
    "b": ("SDFHx1", {"CLK": "clk_b", "D": "n_f", "SE": "scan_en", "SI": "n_l", "QN": "n_b"}),
    "ob": ("BUFx2", {"A": "n_b", "Y": "dout"}),
}
OUTPUTS = {"QN", "Y", "Q"}
PORTS = {"scan_in": "input", "clk_a": "input", "clk_b": "input", "din": "input",
         "scan_en": "input", "scan_out": "output", "dout": "output"}
PORT_NETS = {"scan_out": "n_b"}


def hop_design():
    instances = {}
    nets = {}
    for name, (master, pins) in HOP.items():
        instances[name] = {"master": master + R, "pins": pins}
        for pin, net in pins.items():
            entry = nets.setdefault(net, {"driver": None, "loads": []})
            if pin in OUTPUTS:
                entry["driver"] = (name, pin)
            else:
                entry["loads"].append((name, pin))
    for port, direction in PORTS.items():
        entry = nets.setdefault(PORT_NETS.get(port, port), {"driver": None, "loads": []})
        if direction == "input":
            entry["driver"] = (PORT, port)
        else:
            entry["loads"].append((PORT, port))
    return {"instances": instances, "nets": nets, "dbu_per_micron": 1000}


# routed wire laid out by hand, lengths in nm
HAND_GRAPHS = {
    "scan_in": ([(0, 1, 5000), (1, 2, 2000)], {(PORT, "scan_in"): 0, ("a", "SI"): 2}),
    "n_a": ([(0, 1, 1000), (1, 2, 4000), (1, 3, 2500), (3, 4, 500), (2, 5, 700)],
            {("a", "QN"): 0, ("f0", "A"): 2, ("d1", "A"): 4}),
    "n_d1": ([(0, 1, 3000)], {("d1", "Y"): 0, ("d2", "A"): 1}),
    "n_d2": ([(0, 1, 2000), (1, 2, 1000)], {("d2", "Y"): 0, ("lockup", "D"): 2}),
    "n_l": ([(0, 1, 4000)], {("lockup", "Q"): 0, ("b", "SI"): 1}),
    "clk_a": ([(0, 1, 10000), (1, 2, 1000), (1, 3, 6000), (3, 4, 2000)],
              {(PORT, "clk_a"): 0, ("a", "CLK"): 2, ("lockup", "CLK"): 4}),
    "n_b": ([(0, 1, 2000), (1, 2, 3000), (1, 3, 9000)],
            {("b", "QN"): 0, ("ob", "A"): 2, (PORT, "scan_out"): 3}),
    "din": ([(0, 1, 8000), (1, 2, 3000)], {(PORT, "din"): 0, ("a", "D"): 1, ("f0", "B"): 2}),
}

# scan_in 5 + 2, n_a 2.5 + 0.5 past f0, n_d1 3, n_d2 2 + 1, n_l 4,
# clk_a 6 + 2 past a/CLK, n_b 9 past ob/A
HAND_TOTAL_UM = 7.0 + 3.0 + 3.0 + 3.0 + 4.0 + 8.0 + 9.0
HAND_NETS_UM = {"scan_in": 7.0, "n_a": 3.0, "n_d1": 3.0, "n_d2": 3.0, "n_l": 4.0,
                "clk_a": 8.0, "n_b": 9.0}


def measure_graph(library_data):
    graphs = {net: WireGraph.from_edges(*entry) for net, entry in HAND_GRAPHS.items()}
    measurement = Measurement(hop_design(), CellRoles(library_data), LOCKUPS, ["scan_out"])
    return measurement.run(graphs.get)


def agrees_with_hand(result, nets_um, total_um):
    measured = {detail["net"]: detail["um"] for detail in result["detail"]}
    assert measured == pytest.approx(nets_um), measured
    assert result["total_um"] == pytest.approx(total_um)
    assert result["problems"] == []


def wrong_trace_library():
    """A library that takes the functional NAND input for a scan input."""
    data = copy.deepcopy(library())
    data["cells"]["NAND2xp5" + R] = {"kind": "flop", "edge": "rise", "clock": "B", "data": "B",
                                     "output": "Y", "inverting": True, "async": [],
                                     "scan": {"si": "A", "se": "B"}, "twin": None}
    return data


def test_hand_graph_hop_matches():
    result = measure_graph(library())
    print(f"hand graph: {result['total_um']} um")
    agrees_with_hand(result, HAND_NETS_UM, HAND_TOTAL_UM)
    kinds = {detail["net"]: detail["kinds"] for detail in result["detail"]}
    assert kinds["n_a"] == ["scan_only_cell"] and kinds["clk_a"] == ["lockup"]


def test_hand_graph_catches_a_trace_that_counts_a_functional_branch():
    result = measure_graph(wrong_trace_library())
    print(f"wrong trace: {result['total_um']} um")
    assert result["total_um"] == pytest.approx(HAND_TOTAL_UM + 5.7)
    with pytest.raises(AssertionError):
        agrees_with_hand(result, HAND_NETS_UM, HAND_TOTAL_UM)


def test_branch_with_a_loop_counts_only_scan_side():
    graph = WireGraph.from_edges([(0, 1, 1000), (1, 2, 1000), (1, 3, 2000), (3, 4, 500),
                                  (4, 5, 500), (5, 3, 500)],
                                 {"drv": 0, "func": 2, "scan": 5})
    counted, note = graph.branch_length("drv", {"scan"})
    assert note is None
    assert counted == 3500


def test_scan_pin_off_the_wire_is_a_problem():
    graph = WireGraph.from_edges([(0, 1, 1000), (1, 2, 1000), (3, 4, 700)],
                                 {"drv": 0, "func": 2, "scan": 4})
    counted, note = graph.branch_length("drv", {"scan"})
    assert "not connected" in note


# on databases
needs_openroad = pytest.mark.skipif(shutil.which("openroad") is None,
                                    reason="openroad is not installed")

HOP_VERILOG = """module hop (clk_a, clk_b, din, scan_en, scan_in, scan_out, dout);
  input clk_a, clk_b, din, scan_en, scan_in;
  output scan_out, dout;
  wire n_a, n_f, n_d1, n_d2, n_l, n_b;
  SDFHx1_ASAP7_75t_R a (.CLK(clk_a), .D(din), .SE(scan_en), .SI(scan_in), .QN(n_a));
  NAND2xp5_ASAP7_75t_R f0 (.A(n_a), .B(din), .Y(n_f));
  HB1xp67_ASAP7_75t_R d1 (.A(n_a), .Y(n_d1));
  HB1xp67_ASAP7_75t_R d2 (.A(n_d1), .Y(n_d2));
  DLLx1_ASAP7_75t_R lockup (.CLK(clk_a), .D(n_d2), .Q(n_l));
  SDFHx1_ASAP7_75t_R b (.CLK(clk_b), .D(n_f), .SE(scan_en), .SI(n_l), .QN(n_b));
  BUFx2_ASAP7_75t_R ob (.A(n_b), .Y(dout));
  assign scan_out = n_b;
endmodule
"""

LAYOUT = {
    "top": "hop", "row_y": 1080,
    "cells": {"a": 2000, "f0": 6000, "d1": 9000, "d2": 12000, "lockup": 15000, "b": 20000,
              "ob": 26000},
    "ports": {"scan_in": [0, 3000], "clk_a": [0, 5000], "scan_out": [40000, 4000]},
    "nets": {
        "scan_in": {"driver": "scan_in", "loads": ["a/SI"], "track": 3000},
        "n_a": {"driver": "a/QN", "loads": ["f0/A", "d1/A"], "track": 2000},
        "n_d1": {"driver": "d1/Y", "loads": ["d2/A"], "track": 2200},
        "n_d2": {"driver": "d2/Y", "loads": ["lockup/D"], "track": 2400},
        "n_l": {"driver": "lockup/Q", "loads": ["b/SI"], "track": 2600},
        "clk_a": {"driver": "clk_a", "loads": ["a/CLK", "lockup/CLK"], "track": 5000},
        "n_b": {"driver": "b/QN", "loads": ["ob/A", "scan_out"], "track": 4000}}}

# Pin centres from the cell LEF with the cells placed as above: a/SI (2513, 1236),
# a/QN (3323, 1215), f0/A (6027, 1215), d1/A (9027, 1215), d1/Y (9189, 1215),
# d2/A (12027, 1215), d2/Y (12189, 1215), lockup/D (15297, 1215), lockup/Q (15783, 1215),
# lockup/CLK (15081, 1215), a/CLK (2081, 1222), b/SI (20513, 1236), ob/A (26027, 1215).
LAYOUT_NETS_UM = {
    "scan_in": (2513 + (3000 - 1236)) / 1000,
    "n_a": ((9027 - 6027) + (2000 - 1215)) / 1000,
    "n_d1": (2 * (2200 - 1215) + (12027 - 9189)) / 1000,
    "n_d2": (2 * (2400 - 1215) + (15297 - 12189)) / 1000,
    "n_l": ((2600 - 1215) + (20513 - 15783) + (2600 - 1236)) / 1000,
    "clk_a": ((15081 - 2081) + (5000 - 1215)) / 1000,
    "n_b": (40000 - 26027) / 1000,
}
LAYOUT_TOTAL_UM = 56.585


def lay_out(name, layout):
    folder = SCRATCH / "scanwire" / name
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "hop.v").write_text(HOP_VERILOG)
    write_json(folder / "spec.json", {**layout, "verilog": str(folder / "hop.v")})
    odb_path = folder / "hop.odb"
    print(f"laying out {name} by hand", flush=True)
    completed = subprocess.run(["openroad", "-python", "-exit", "-no_splash",
                                str(HERE / "hand_layout.py"), str(folder / "spec.json"),
                                str(odb_path)], capture_output=True, text=True, timeout=300)
    assert completed.returncode == 0 and odb_path.exists(), completed.stdout + completed.stderr
    (folder / "scan.toml").write_text('chains = 1\nscan_enable = "scan_en"\n'
                                      'scan_in = ["scan_in"]\nscan_out = ["scan_out"]\n'
                                      "\n[shift]\n")
    return folder


def scan_wire(folder, library_data, tag):
    write_json(folder / f"library_{tag}.json", library_data)
    completed = run_module("scanwire", "--odb", folder / "hop.odb", "--library",
                           folder / f"library_{tag}.json", "--config", folder / "scan.toml",
                           "--out", folder / f"wire_{tag}.json")
    print(completed.stdout[-2000:])
    result_path = folder / f"wire_{tag}.json"
    result = json.loads(result_path.read_text()) if result_path.exists() else None
    return completed.returncode, result


@needs_openroad
def test_hand_laid_database_matches():
    folder = lay_out("hand", LAYOUT)
    assert sum(LAYOUT_NETS_UM.values()) == pytest.approx(LAYOUT_TOTAL_UM)
    status, result = scan_wire(folder, library(), "good")
    assert status == 0
    agrees_with_hand(result, LAYOUT_NETS_UM, LAYOUT_TOTAL_UM)


@needs_openroad
def test_hand_laid_database_catches_a_wrong_trace():
    folder = lay_out("hand", LAYOUT)
    status, result = scan_wire(folder, wrong_trace_library(), "wrong")
    assert status == 0
    assert result["total_um"] != pytest.approx(LAYOUT_TOTAL_UM)
    with pytest.raises(AssertionError):
        agrees_with_hand(result, LAYOUT_NETS_UM, LAYOUT_TOTAL_UM)


@needs_openroad
def test_scan_pin_off_the_routed_wire_fails():
    layout = copy.deepcopy(LAYOUT)
    layout["miss"] = ["d1/A"]
    folder = lay_out("miss", layout)
    status, result = scan_wire(folder, library(), "good")
    assert status == 1
    assert any(problem.startswith("n_a:") for problem in result["problems"])


def def_lengths(path):
    """Routed length of each net in a DEF, in um, read from its NETS section."""
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nNETS "):text.index("END NETS")]
    lengths = {}
    for block in section.split("\n    - ")[1:]:
        name = block.split()[0]
        total = 0
        for path_text in re.split(r"\b(?:ROUTED|NEW)\b", block)[1:]:
            previous = None
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", path_text):
                if previous is None:
                    point = (int(x), int(y))
                else:
                    point = (previous[0] if x == "*" else int(x),
                             previous[1] if y == "*" else int(y))
                    total += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                previous = point
        lengths[name] = total / units
    return lengths


@needs_openroad
def test_router_output_agrees_with_the_def():
    folder = SCRATCH / "scanwire" / "routed"
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "hop.v").write_text(HOP_VERILOG)
    print("routing the hop", flush=True)
    completed = subprocess.run(["openroad", "-exit", "-no_splash", "-no_init", "-threads", "3",
                                str(HERE / "route_hop.tcl")],
                               env={**os.environ, "KS_HOP_DIR": str(folder)},
                               capture_output=True, text=True, timeout=600)
    assert completed.returncode == 0, completed.stdout[-3000:] + completed.stderr[-3000:]
    (folder / "scan.toml").write_text('chains = 1\nscan_enable = "scan_en"\n'
                                      'scan_in = ["scan_in"]\nscan_out = ["scan_out"]\n'
                                      "\n[shift]\n")
    status, result = scan_wire(folder, library(), "good")
    assert status == 0
    lengths = def_lengths(folder / "hop.def")
    details = {detail["net"]: detail for detail in result["detail"]}
    assert set(details) == set(LAYOUT_NETS_UM)
    for net, detail in details.items():
        assert detail["net_um"] == pytest.approx(lengths[net], abs=1e-3), net
        if detail["whole"]:
            assert detail["um"] == pytest.approx(lengths[net], abs=1e-3), net
        else:
            assert 0 < detail["um"] < detail["net_um"], net
    assert {net for net, detail in details.items() if detail["whole"]} == \
        {"scan_in", "n_d1", "n_d2", "n_l"}
    assert result["total_um"] == pytest.approx(sum(detail["um"] for detail in details.values()),
                                               abs=1e-2)
