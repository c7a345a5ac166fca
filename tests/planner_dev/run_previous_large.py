# Incremental stitch run time on large synthetic blocks

import argparse
import json
import sys
import time
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from drop import drop  # noqa: E402
from synthetic import KIT_LIBS, SyntheticBlock  # noqa: E402

from kupang_scan.config import parse_config  # noqa: E402
from kupang_scan.library import build_library  # noqa: E402
from kupang_scan.plan import plan_stitch  # noqa: E402
from kupang_scan.snapshot import load_snapshot  # noqa: E402
from kupang_scan.writers import write_results  # noqa: E402

BUILD = Path(__file__).resolve().parents[2] / "build" / "planner_dev"


def timed_plan(path, library, config, folder, previous=None):
    started = time.monotonic()
    snapshot = load_snapshot(path)
    plan = plan_stitch(snapshot, library, config, previous=previous, report=None)
    write_results(plan, folder)
    return plan, time.monotonic() - started


def main():
    parser = argparse.ArgumentParser(description="time stitch --previous on a synthetic block")
    parser.add_argument("--registers", type=int, nargs="+", default=[11000])
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--gone", type=float, default=0.01, help="share of registers removed")
    parser.add_argument("--added", type=float, default=0.03, help="share of registers added")
    parser.add_argument("--jitter-um", type=float, default=1.0)
    arguments = parser.parse_args()
    library = build_library(KIT_LIBS)

    for count in arguments.registers:
        # stitch the block before the drop
        folder = BUILD / f"previous_{count}"
        (folder / "before").mkdir(parents=True, exist_ok=True)
        print(f"building a block of {count} registers in {folder}", flush=True)
        block = SyntheticBlock(registers=count, chains=arguments.chains, seed=count)
        config = parse_config(tomllib.loads(block.config()))
        (folder / "before" / "snapshot.json").write_text(json.dumps(block.snapshot()))
        plan, elapsed = timed_plan(folder / "before" / "snapshot.json", library, config,
                                   folder / "before")
        print(f"stitch: {elapsed:.1f} s, scan wire {plan.figures['scan_wire_estimate_um']} um",
              flush=True)

        # drop registers, add a cluster and move the rest
        after = SyntheticBlock(registers=count, chains=arguments.chains, seed=count)
        gone = int(count * arguments.gone)
        added = int(count * arguments.added)
        drop(after, gone=gone, added=added, jitter_um=arguments.jitter_um)
        (folder / "after").mkdir(exist_ok=True)
        (folder / "after" / "snapshot.json").write_text(json.dumps(after.snapshot()))
        print(f"drop: {gone} gone, {added} new, every register moved up to "
              f"{arguments.jitter_um} um", flush=True)

        # stitch the drop fresh and from the earlier SCANDEF
        fresh, fresh_time = timed_plan(folder / "after" / "snapshot.json", library, config,
                                       folder / "fresh")
        scandef = str(folder / "before" / f"{block.design}.scandef")
        again, again_time = timed_plan(folder / "after" / "snapshot.json", library, config,
                                       folder / "after", previous=scandef)
        figures = again.figures
        taken = "the plain stitch" if figures["plain_stitch_taken"] else "the kept chains"
        print(f"{count} registers: fresh stitch {fresh_time:.1f} s, scan wire "
              f"{fresh.figures['scan_wire_estimate_um']} um; stitch --previous "
              f"{again_time:.1f} s with reading and writing, scan wire "
              f"{figures['scan_wire_estimate_um']} um, lengths "
              f"{min(figures['lengths'])}-{max(figures['lengths'])}, "
              f"{figures['chains_kept_order']} chains kept and {figures['chains_reordered']} "
              f"reordered, {figures['registers_changed']} of {figures['registers_kept']} kept "
              f"registers changed ({figures['registers_changed_chain']} of them chain), "
              f"{figures['registers_moved_to_balance']} moved to balance", flush=True)
        print(f"{count} registers: took {taken}, kept chains cost "
              f"{figures['kept_scan_cost_um']} um against {figures['plain_scan_cost_um']} um "
              f"for a plain stitch, {figures['registers_exchanged']} registers exchanged",
              flush=True)


if __name__ == "__main__":
    main()
