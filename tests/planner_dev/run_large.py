# Planner run time on large synthetic blocks

import argparse
import json
import sys
import time
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from synthetic import KIT_LIBS, SyntheticBlock  # noqa: E402

from kupang_scan.config import parse_config  # noqa: E402
from kupang_scan.library import build_library  # noqa: E402
from kupang_scan.plan import plan_stitch  # noqa: E402
from kupang_scan.snapshot import load_snapshot  # noqa: E402
from kupang_scan.writers import write_results  # noqa: E402

BUILD = Path(__file__).resolve().parents[2] / "build" / "planner_dev"


def main():
    parser = argparse.ArgumentParser(description="time the planner on a synthetic block")
    parser.add_argument("--registers", type=int, nargs="+", default=[10000])
    parser.add_argument("--chains", type=int, default=16)
    arguments = parser.parse_args()
    library = build_library(KIT_LIBS)

    for count in arguments.registers:
        # write the block as the Tcl layer would
        folder = BUILD / f"large_{count}"
        folder.mkdir(parents=True, exist_ok=True)
        print(f"building a block of {count} registers in {folder}", flush=True)
        block = SyntheticBlock(registers=count, chains=arguments.chains, seed=count)
        path = folder / "snapshot.json"
        path.write_text(json.dumps(block.snapshot()))

        # plan it from the files
        started = time.monotonic()
        snapshot = load_snapshot(path)
        plan = plan_stitch(snapshot, library, parse_config(tomllib.loads(block.config())))
        write_results(plan, folder)
        elapsed = time.monotonic() - started
        figures = plan.figures
        print(f"{count} registers: {elapsed:.1f} s with reading and writing, "
              f"lengths {min(figures['lengths'])}-{max(figures['lengths'])}, "
              f"{figures['lockups']} lockups, scan wire {figures['scan_wire_estimate_um']} um",
              flush=True)


if __name__ == "__main__":
    main()
