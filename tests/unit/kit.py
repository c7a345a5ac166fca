# ASAP7 kit data for unit tests

import os
from pathlib import Path

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"
LIB_DIR = PLATFORM / "lib" / "NLDM"
LEF_DIR = PLATFORM / "lef"

TECH_LEF = LEF_DIR / "asap7_tech_1x_201209.lef"
CELL_LEF = LEF_DIR / "asap7sc7p5t_28_R_1x_220121a.lef"

# Map each threshold flavour to its Liberty tag and cell suffix
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def seq_lib(flavour="R", corner="FF"):
    return LIB_DIR / f"asap7sc7p5t_SEQ_{FLAVOURS[flavour]}_{corner}_nldm_220123.lib"


def corner_libs(corner):
    stamp = "211120"
    return [LIB_DIR / f"asap7sc7p5t_INVBUF_RVT_{corner}_nldm_220122.lib.gz",
            LIB_DIR / f"asap7sc7p5t_SIMPLE_RVT_{corner}_nldm_{stamp}.lib.gz",
            LIB_DIR / f"asap7sc7p5t_AO_RVT_{corner}_nldm_{stamp}.lib.gz",
            LIB_DIR / f"asap7sc7p5t_OA_RVT_{corner}_nldm_{stamp}.lib.gz",
            seq_lib("R", corner)]


def design_options(lib_fast=True, lib_slow=True, lef=True):
    """The common design options of every pass, pointed at the installed kit."""
    options = []
    if lef:
        options += ["--lef", TECH_LEF, "--lef", CELL_LEF]
    if lib_fast:
        for path in corner_libs("FF"):
            options += ["--lib-fast", path]
    if lib_slow:
        for path in corner_libs("SS"):
            options += ["--lib-slow", path]
    return options


def cell(base, flavour="R"):
    return f"{base}_ASAP7_75t_{flavour}"


# Cell widths in um from the kit's cell LEF, typed in
WIDTH_UM = {
    "DFFHQNx1": 1.08, "DFFHQNx2": 1.134, "DFFHQNx3": 1.188, "DFFHQx4": 1.35,
    "DFFLQNx1": 1.08, "DFFLQNx2": 1.134, "DFFLQNx3": 1.188, "DFFLQx4": 1.35,
    "DFFASRHQNx1": 1.404,
    "SDFHx1": 1.35, "SDFHx2": 1.404, "SDFHx3": 1.458, "SDFHx4": 1.674,
    "SDFLx1": 1.35, "SDFLx2": 1.404, "SDFLx3": 1.458, "SDFLx4": 1.674,
    "DLLx1": 0.81, "DHLx1": 0.81, "DLLx2": 0.864, "DHLx2": 0.864, "ICGx1": 0.972,
    "HB1xp67": 0.216, "HB2xp67": 0.27, "HB3xp67": 0.324, "HB4xp67": 0.378,
    "BUFx2": 0.27, "INVx1": 0.162, "TIELOx1": 0.162, "TIEHIx1": 0.162,
}

# Liberty areas in um2 of the sequential cells, typed in
AREA_UM2 = {
    "DFFHQNx1": 0.2916, "DFFHQNx2": 0.30618, "DFFHQNx3": 0.32076, "DFFHQx4": 0.3645,
    "DFFLQNx1": 0.2916, "DFFLQNx2": 0.30618, "DFFLQNx3": 0.32076, "DFFLQx4": 0.3645,
    "DFFASRHQNx1": 0.37908,
    "SDFHx1": 0.3645, "SDFHx2": 0.37908, "SDFHx3": 0.39366, "SDFHx4": 0.45198,
    "SDFLx1": 0.3645, "SDFLx2": 0.37908, "SDFLx3": 0.39366, "SDFLx4": 0.45198,
}

PLAIN_TWINS = {
    "DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3",
    "DFFLQNx1": "SDFLx1", "DFFLQNx2": "SDFLx2", "DFFLQNx3": "SDFLx3",
}
NO_TWIN = ["DFFHQx4", "DFFLQx4", "DFFASRHQNx1"]
SCAN_CELLS = ["SDFHx1", "SDFHx2", "SDFHx3", "SDFHx4", "SDFLx1", "SDFLx2", "SDFLx3", "SDFLx4"]
DELAY_CELLS = ["HB1xp67", "HB2xp67", "HB3xp67", "HB4xp67", "BUFx2"]


def edge_of(base):
    return "fall" if base.startswith(("DFFL", "SDFL")) else "rise"


def library_json(flavour="R"):
    """The scan library of the kit, written by hand in the specification's format."""
    cells = {}

    def flop(base, twin, scan, output="QN", asynchronous=()):
        entry = {"kind": "flop", "edge": edge_of(base), "clock": "CLK", "data": "D",
                 "output": output, "inverting": output == "QN",
                 "async": list(asynchronous), "scan": scan,
                 "twin": cell(twin, flavour) if twin else None,
                 "width_um": WIDTH_UM[base], "area_um2": AREA_UM2[base]}
        if twin:
            entry["pin_map"] = {"CLK": "CLK", "D": "D", output: output}
        cells[cell(base, flavour)] = entry

    # Plain flops and their twins
    for base, twin in PLAIN_TWINS.items():
        flop(base, twin, None)
    flop("DFFHQx4", None, None, output="Q")
    flop("DFFLQx4", None, None, output="Q")
    flop("DFFASRHQNx1", None, None, asynchronous=("RESETN", "SETN"))
    for base in SCAN_CELLS:
        flop(base, base, {"si": "SI", "se": "SE"})

    # Latches, gate and delay cells
    for base in ("DLLx1", "DLLx2", "DHLx1", "DHLx2"):
        cells[cell(base, flavour)] = {"kind": "latch", "enable": "CLK",
                                      "transparent": "low" if base.startswith("DLL") else "high",
                                      "data": "D", "output": "Q", "inverting": False,
                                      "width_um": WIDTH_UM[base]}
    cells[cell("ICGx1", flavour)] = {"kind": "clock_gate", "clock": "CLK", "enable": "ENA",
                                     "test_enable": "SE", "output": "GCLK",
                                     "width_um": WIDTH_UM["ICGx1"]}
    for base in DELAY_CELLS:
        cells[cell(base, flavour)] = {"kind": "buffer", "input": "A", "output": "Y",
                                      "inverting": False, "width_um": WIDTH_UM[base]}
    cells[cell("INVx1", flavour)] = {"kind": "inverter", "input": "A", "output": "Y",
                                     "inverting": True, "width_um": WIDTH_UM["INVx1"]}
    cells[cell("TIELOx1", flavour)] = {"kind": "other", "width_um": WIDTH_UM["TIELOx1"]}
    cells[cell("TIEHIx1", flavour)] = {"kind": "other", "width_um": WIDTH_UM["TIEHIx1"]}

    return {"format": "kupang-library 1", "cells": cells,
            "lockup": {"rise": cell("DLLx1", flavour), "fall": cell("DHLx1", flavour)},
            "delay": [cell(base, flavour) for base in DELAY_CELLS]}
