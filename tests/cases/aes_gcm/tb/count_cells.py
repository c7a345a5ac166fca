#!/usr/bin/env python3
"""Quick ASAP7 cell and register count of the AES-GCM engine."""

import argparse
import gzip
import os
import pathlib
import re
import shutil
import subprocess
import sys

CASE = pathlib.Path(__file__).resolve().parent.parent
ROOT = CASE.parent.parent.parent
BUILD = ROOT / "build" / "aes_gcm_count"
GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
DONT_USE = ["*x1p*_ASAP7*", "*xp*_ASAP7*", "SDF*", "ICG*", "DFFHQx4_*", "DFFLQx4_*"]


def read_params(path):
    params = []
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        name, separator, value = line.partition("=")
        if not separator or not name.strip().isidentifier():
            raise SystemExit(f"{path}: cannot read '{line}'")
        params.append((name.strip(), value.strip()))
    return params


def liberty_copies():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise SystemExit("FLOW_HOME is not set")
    source = pathlib.Path(flow_home) / "platforms" / "asap7" / "lib" / "NLDM"
    target = BUILD / "lib"
    target.mkdir(parents=True, exist_ok=True)
    copies = []
    for group in GROUPS:
        found = sorted(source.glob(f"asap7sc7p5t_{group}_RVT_SS_nldm_*.lib*"))
        if not found:
            raise SystemExit(f"no slow-corner Liberty for {group} in {source}")
        path = found[0]
        copy = target / path.name.removesuffix(".gz")
        if not copy.exists():
            if path.suffix == ".gz":
                with gzip.open(path, "rb") as packed, open(copy, "wb") as plain:
                    shutil.copyfileobj(packed, plain)
            else:
                shutil.copyfile(path, copy)
        copies.append(copy)
    return copies


def script(config, params, libs):
    sources = " ".join(str(path) for path in sorted((CASE / "rtl").glob("*.sv")))
    overrides = " ".join(f"-G {name}={value}" for name, value in params)
    liberty = " ".join(f"-liberty {path}" for path in libs)
    dont_use = " ".join(f"-dont_use {cell}" for cell in DONT_USE)
    return f"""
read_slang --top aes_gcm_top -D SYNTHESIS {overrides} {sources}
hierarchy -check -top aes_gcm_top
synth -flatten -top aes_gcm_top -run :fine
synth -top aes_gcm_top -run fine: -noabc
dfflegalize -cell $_DFF_P_ 01 -cell $_DFFE_PP_ 01 -cell $_DFF_PN0_ 01 -cell $_DFF_PN1_ 01 -cell $_DFFE_PN0P_ 01 -cell $_DFFE_PN1P_ 01
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 8
dfflibmap {liberty} {dont_use}
opt
abc {liberty} {dont_use}
opt_clean -purge
tee -o {BUILD / config / 'stat.txt'} stat {liberty}
write_verilog -noattr {BUILD / config / 'netlist.v'}
"""


def count(config, params, libs):
    out_dir = BUILD / config
    out_dir.mkdir(parents=True, exist_ok=True)
    (out_dir / "count.ys").write_text(script(config, params, libs))
    print(f"{config}: running yosys", flush=True)
    result = subprocess.run(["yosys", "-q", "-l", str(out_dir / "yosys.log"), "-s", str(out_dir / "count.ys")],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"{config}: yosys failed, see {out_dir / 'yosys.log'}")
    stat = (out_dir / "stat.txt").read_text()
    cells = re.search(r"^\s*(\d+)\s+(?:\S+\s+)?cells\s*$", stat, re.M)
    if not cells:
        raise SystemExit(f"{config}: no cell count in {out_dir / 'stat.txt'}")
    kinds = {}
    for number, cell in re.findall(r"^\s*(\d+)\s+(?:\S+\s+)?(\w+_ASAP7_75t_R)\s*$", stat, re.M):
        kinds[cell] = kinds.get(cell, 0) + int(number)
    registers = sum(n for cell, n in kinds.items() if cell.startswith(("DFF", "SDF")))
    asynchronous = sum(n for cell, n in kinds.items() if cell.startswith("DFFASR"))
    gates = sum(n for cell, n in kinds.items() if cell.startswith("ICG"))
    if registers == 0:
        raise SystemExit(f"{config}: no register lines understood in {out_dir / 'stat.txt'}")
    print(f"{config}: {int(cells.group(1))} cells, {registers} registers "
          f"({asynchronous} with asynchronous reset), {gates} clock gates", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", choices=["full", "reduced"], action="append",
                        help="configuration to count (both by default)")
    args = parser.parse_args()
    if shutil.which("yosys") is None:
        raise SystemExit("yosys not found")
    libs = liberty_copies()
    for config in args.config or ["full", "reduced"]:
        params = [] if config == "full" else read_params(CASE / "reduced.params")
        count(config, params, libs)
    return 0


if __name__ == "__main__":
    sys.exit(main())
