"""Time the reorder pass on a large placed design after its clock tree"""

import json
import shutil
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))

import reorderdev  # noqa: E402
from reorderdev import devdesign  # noqa: E402
from compare_db import differences  # noqa: E402

TCL_DEV = HERE.parent / "tcl_dev"
SDC = TCL_DEV / "big_shift.sdc"
CONFIG = TCL_DEV / "big.toml"


def timed(label, action):
    start = time.time()
    result = action()
    print(f"{label}: {time.time() - start:.1f} s", flush=True)
    return result


def main(registers):
    build = reorderdev.BUILD / f"bench{registers}"
    shutil.rmtree(build, ignore_errors=True)
    build.mkdir(parents=True)

    # Place, stitch and build the tree
    placed = timed("placement", lambda: devdesign.large(registers))
    stitched = timed("stitch", lambda: reorderdev.stitch(placed / "big.odb", SDC, CONFIG,
                                                         build / "stitch"))
    tree = timed("clock tree", lambda: reorderdev.clock_tree(
        stitched / "big.odb", SDC, reorderdev.BUILD / f"bench{registers}-tree"))

    # Reorder, then replay its change list
    status, _ = timed("reorder", lambda: reorderdev.reorder(
        tree / "big.odb", SDC, CONFIG, stitched / "big.chains.json", build / "reorder"))
    if status != 0:
        return status
    figures = json.loads((build / "reorder" / "big.report.json").read_text())["figures"]
    for key in ("hops", "shift_hold_worst_before_ns", "hops_below_margin_before",
                "shift_hold_worst_after_ns", "hops_below_margin_after", "delay_cells",
                "registers_moved", "lockups_for_skew", "scan_wire_estimate_before_um",
                "scan_wire_estimate_um", "runtime_s"):
        print(f"{key} {figures[key]}", flush=True)
    status, _ = timed("replay", lambda: reorderdev.replay(
        tree / "big.odb", build / "reorder" / "big.changes.tcl", build / "replay"))
    if status != 0:
        return status
    found, lines = differences(build / "reorder" / "big.odb", build / "replay" / "big.odb")
    print(f"replay compared on {lines} lines: {len(found)} differ", flush=True)
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main(int(sys.argv[1]) if len(sys.argv) > 1 else 8000))
