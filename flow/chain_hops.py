#!/usr/bin/env python3
# Chain hop census

import argparse
import json
import os
import subprocess
import sys
import tempfile
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="count clock-net changes and register wire "
                                     "along the chains of stitched databases")
    parser.add_argument("pairs", nargs="+", metavar="ODB=CHAINS",
                        help="a stitched database and its chain file")
    args = parser.parse_args()

    work = Path(tempfile.mkdtemp(prefix="chain_hops_"))
    pairs = []
    for index, pair in enumerate(args.pairs):
        odb, _, chains = pair.partition("=")
        if not chains:
            sys.exit(f"chain_hops: '{pair}' is not ODB=CHAINS")
        data = json.loads(Path(chains).read_text())
        order = work / f"{index}_{Path(chains).stem}.tsv"
        order.write_text("".join(f"{chain['name']}\t{cell['inst']}\n"
                                 for chain in data["chains"] for cell in chain["cells"]
                                 if cell.get("kind", "flop") == "flop"))
        pairs += [odb, str(order)]
        print(f"chain_hops: {chains}: {len(data['chains'])} chains")

    script = Path(__file__).with_name("chain_hops.tcl")
    environment = dict(os.environ, CHAIN_HOPS=" ".join(pairs))
    run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                         env=environment, capture_output=True, text=True)
    lines = [line for line in run.stdout.splitlines() if "register-to-register" in line]
    print("\n".join(lines))
    if run.returncode != 0 or len(lines) != len(args.pairs):
        sys.exit(f"chain_hops: openroad failed\n{run.stdout[-2000:]}\n{run.stderr[-2000:]}")


if __name__ == "__main__":
    main()
