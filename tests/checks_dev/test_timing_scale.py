# Shift timing check at full block size

import json
import re
import shutil
import time

import pytest

import timing_design
from timing_design import BUILD, SDC, devdesign, reorderdev

REGISTERS = 9000
CONFIG = timing_design.HERE.parent / "tcl_dev" / "big.toml"


@pytest.mark.skipif(shutil.which("openroad") is None, reason="openroad is not installed")
def test_timing_check_of_a_55000_cell_block():
    # Place, stitch and build the tree
    folder = BUILD / "scale"
    shutil.rmtree(folder / "stitch", ignore_errors=True)
    placed = devdesign.large(REGISTERS)
    stitched = reorderdev.stitch(placed / "big.odb", SDC, CONFIG, folder / "stitch")
    tree = reorderdev.clock_tree(stitched / "big.odb", SDC, folder / "tree")
    design = {"odb": tree / "big.odb", "chains": stitched / "big.chains.json",
              "scandef": stitched / "big.scandef", "config": CONFIG}

    # Verify with the timing check
    began = time.perf_counter()
    status, report, output = timing_design.verify(design, folder / "verify")
    seconds = time.perf_counter() - began
    timing = report["shift_timing"]
    instances = int(re.search(r"verify: (\d+) instances", output).group(1))
    print(f"{instances} instances", flush=True)
    print(f"verify --timing took {seconds:.1f} s, the timing check {timing['runtime_s']} s, "
          f"worst hold {timing['shift_hold_worst_fast_ns']} ns, "
          f"{timing['hold_violation_count']} hold violations", flush=True)
    (folder / "figures.json").write_text(json.dumps(
        {"instances": instances, "seconds": round(seconds, 1),
         **{key: value for key, value in timing.items() if not isinstance(value, list)}},
        indent=1) + "\n")

    # Every scan pin is timed, and only hold misses on hops may fail
    assert timing["scan_pins"] >= REGISTERS * 0.99
    assert timing["missing_checks"] == [] and timing["timed_data_pins"] == []
    assert {fault["kind"] for fault in report["faults"]} <= {"shift_hold"}
    assert status == (1 if report["faults"] else 0)
    assert timing["runtime_s"] < 120
