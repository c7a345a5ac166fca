"""Measure how much routing takes off the placement-estimated shift hold slack"""

import os
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")


def liberty(corner, macros):
    paths = []
    for group in GROUPS:
        paths += sorted((PLATFORM / "lib" / "NLDM").glob(f"asap7sc7p5t_{group}_RVT_{corner}_nldm_*.lib*"))[:1]
    return paths + [PLATFORM / "lib" / "NLDM" / f"{macro}.lib" for macro in macros]


def main(run, sdc, out):
    run = Path(run)
    macros = ["fakeram7_256x32", "fakeram7_64x21"]
    environment = dict(os.environ, KS_TCL=str(ROOT / "kupang_scan" / "tcl" / "kupang.tcl"),
                       KS_LIB_FAST=" ".join(map(str, liberty("FF", macros))),
                       KS_LIB_SLOW=" ".join(map(str, liberty("SS", macros))),
                       KS_ODB=str(run / "6_final.odb"), KS_SPEF=str(run / "6_final.spef"),
                       KS_SDC=str(Path(sdc).resolve()), KS_OUT=str(out))
    print(f"timing the SI pins of {run / '6_final.odb'}", flush=True)
    completed = subprocess.run(["openroad", "-exit", "-no_splash", "-no_init", "-threads", "3",
                                str(HERE / "measure_margin.tcl")], env=environment,
                               capture_output=True, text=True)
    if completed.returncode != 0 or not Path(out).exists():
        print(completed.stdout[-3000:] + completed.stderr[-3000:])
        return 1

    # Compare estimate and extraction pin by pin
    gaps = []
    for line in Path(out).read_text().splitlines():
        name, estimated, routed = line.rsplit(" ", 2)
        if "null" in (estimated, routed):
            continue
        gaps.append(float(estimated) - float(routed))
    if not gaps:
        print("no SI pin has a hold check in both")
        return 1
    gaps.sort()
    count = len(gaps)
    for label, value in (("median", gaps[count // 2]), ("95th percentile", gaps[int(0.95 * (count - 1))]),
                         ("99th percentile", gaps[int(0.99 * (count - 1))]), ("largest", gaps[-1]),
                         ("smallest", gaps[0])):
        print(f"{label:16s} {value * 1000:7.1f} ps", flush=True)
    print(f"{count} SI pins, estimate minus routed hold slack at the fast corner")
    return 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:4]))
