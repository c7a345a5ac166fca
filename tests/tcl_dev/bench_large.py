"""Time the Tcl layer on a placed design of about 55,000 cells"""

import os
import shutil
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
sys.path.insert(0, str(HERE.parent.parent))

import devdesign  # noqa: E402
from compare_db import differences  # noqa: E402
from make_changes import make_changes  # noqa: E402
from kupang_scan.library import build_library, write_library  # noqa: E402
from kupang_scan.openroad import run_pass  # noqa: E402


def main(registers):
    build = devdesign.BUILD / f"bench{registers}"
    shutil.rmtree(build, ignore_errors=True)
    build.mkdir(parents=True)

    # Place the design and derive the library
    start = time.time()
    placed = devdesign.large(registers)
    print(f"placed design in {placed} ({time.time() - start:.0f} s)", flush=True)
    library = build / "library.json"
    write_library(build_library(devdesign.lib_files("FF")), library)
    args = dict(lef=devdesign.lef_files(), lib_fast=devdesign.lib_files("FF"),
                lib_slow=devdesign.lib_files("SS"), odb=placed / "big.odb",
                sdc_shift=HERE / "big_shift.sdc", config=HERE / "big.toml", library=library)

    # Take a snapshot and write a change list from it
    start = time.time()
    assert run_pass("snapshot", args, build / "snapshot", threads=3) == 0
    print(f"snapshot pass {time.time() - start:.1f} s", flush=True)
    changes = build / "big.changes.tcl"
    count = make_changes(build / "snapshot" / "snapshot.json", library, 8, changes)
    print(f"change list of {count} lines", flush=True)

    # Stitch with the prepared list
    wrapper = build / "fake_python"
    wrapper.write_text(f'#!/bin/sh\nexec "{sys.executable}" "{HERE / "fake_planner.py"}" "$@"\n')
    wrapper.chmod(0o755)
    os.environ.update(KS_FAKE_DESIGN="big", KS_FAKE_CHANGES=str(changes), KS_FAKE_STATUS="0")
    start = time.time()
    assert run_pass("stitch", dict(args, python=wrapper), build / "stitch", threads=3) == 0
    print(f"stitch pass {time.time() - start:.1f} s", flush=True)

    # Replay and compare
    start = time.time()
    replay_args = dict(args, changes=build / "stitch" / "big.changes.tcl")
    assert run_pass("replay", replay_args, build / "replay", threads=3) == 0
    print(f"replay pass {time.time() - start:.1f} s", flush=True)
    found, lines = differences(build / "stitch" / "big.odb", build / "replay" / "big.odb")
    print(f"replay compared on {lines} lines: {len(found)} differ", flush=True)
    for line in found[:10]:
        print(line)
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main(int(sys.argv[1]) if len(sys.argv) > 1 else 9000))
