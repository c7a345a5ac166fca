# Database side of verify and scan-wire

import json
import re
import sys
from pathlib import Path

from openroad import Design, Tech


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def write_netlist(odb_path, out):
    # Keep the Tech object referenced, because readDb crashes once Python frees it.
    tech = Tech()
    design = Design(tech)
    design.readDb(str(odb_path))
    block = design.getBlock()
    if block is None:
        raise SystemExit(f"{odb_path} holds no block")
    out = Path(out)
    out.mkdir(parents=True, exist_ok=True)
    design.evalTclString(f"write_verilog {{{out / 'netlist.v'}}}")
    # the database escapes brackets in names, the netlist does not
    flags = {
        "design": block.getName(),
        "dont_touch_insts": sorted(plain(inst.getName()) for inst in block.getInsts()
                                   if inst.isDoNotTouch()),
        "dont_touch_nets": sorted(plain(net.getName()) for net in block.getNets()
                                  if net.isDoNotTouch()),
        "outputs": {master.getName(): sorted(mterm.getName() for mterm in master.getMTerms()
                                             if mterm.getIoType() in ("OUTPUT", "INOUT")
                                             and mterm.getSigType() not in ("POWER", "GROUND"))
                    for master in {inst.getMaster() for inst in block.getInsts()}},
    }
    (out / "flags.json").write_text(json.dumps(flags, indent=1) + "\n")
    print(f"wrote the netlist of {block.getName()}: {len(block.getInsts())} instances")


def main(argv):
    if len(argv) >= 3 and argv[0] == "netlist":
        write_netlist(argv[1], argv[2])
        return 0
    if len(argv) >= 3 and argv[0] == "wires":
        sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
        from kupang_scan import scanwire
        return scanwire.measure_odb(argv[1], argv[2])
    print("usage: wires_or.py netlist ODB OUT | wires ODB REQUEST", file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
