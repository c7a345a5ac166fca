# Database side of verify and scan-wire

import json
import re
import sys
import time
from pathlib import Path

import odb
from openroad import Design, Tech

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from kupang_scan.netlist import CellRoles
from kupang_scan.scanwire import PORT, Measurement, WireGraph


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


# the graph of a wire that orderWires has put in tree order
def decode_wire(wire):
    decoder = odb.dbWireDecoder
    reader = decoder()
    reader.begin(wire)
    graph = WireGraph()
    by_junction = {}
    location = {}
    current = None
    while True:
        opcode = reader.next()
        if opcode == decoder.END_DECODE:
            break
        if opcode == decoder.PATH:
            current = None
        elif opcode in (decoder.JUNCTION, decoder.SHORT, decoder.VWIRE):
            current = by_junction.get(reader.getJunctionValue())
            if current is None:
                raise ValueError("a junction names an unknown point")
        elif opcode in (decoder.POINT, decoder.POINT_EXT):
            point = reader.getPoint() if opcode == decoder.POINT else reader.getPoint_ext()[:2]
            point = (point[0], point[1])
            if current is not None and location[current] == point:
                node = current
            else:
                node = graph.node()
                location[node] = point
                if current is not None:
                    previous = location[current]
                    graph.edge(current, node,
                               abs(point[0] - previous[0]) + abs(point[1] - previous[1]))
            by_junction[reader.getJunctionId()] = node
            current = node
        elif opcode in (decoder.VIA, decoder.TECH_VIA):
            if current is None:
                raise ValueError("a via starts a path")
            node = graph.node()
            location[node] = location[current]
            graph.edge(current, node, 0)
            by_junction[reader.getJunctionId()] = node
            current = node
        elif opcode == decoder.ITERM:
            iterm = reader.getITerm()
            graph.attach(current, (plain(iterm.getInst().getName()), iterm.getMTerm().getName()))
        elif opcode == decoder.BTERM:
            graph.attach(current, (PORT, reader.getBTerm().getName()))
    return graph


def design_from_block(block):
    instances = {}
    nets = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
            continue
        entry = {"driver": None, "loads": [], "name": plain(net.getName())}
        for bterm in net.getBTerms():
            pin = (PORT, bterm.getName())
            if bterm.getIoType() == "INPUT":
                entry["driver"] = pin
            else:
                entry["loads"].append(pin)
        nets[net.getName()] = entry
    for inst in block.getInsts():
        pins = {}
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getName() not in nets:
                continue
            name = iterm.getMTerm().getName()
            pins[name] = net.getName()
            entry = nets[net.getName()]
            if iterm.getIoType() == "OUTPUT" and entry["driver"] is None:
                entry["driver"] = (plain(inst.getName()), name)
            else:
                entry["loads"].append((plain(inst.getName()), name))
        instances[plain(inst.getName())] = {"master": inst.getMaster().getName(), "pins": pins}
    return {"instances": instances, "nets": nets,
            "dbu_per_micron": block.getDbUnitsPerMicron()}


def measure(odb_path, request_path):
    request = json.loads(Path(request_path).read_text())
    roles = CellRoles.load(request["library"])
    began = time.perf_counter()

    # keep the Tech object referenced, because readDb crashes once Python frees it
    tech = Tech()
    design = Design(tech)
    design.readDb(str(odb_path))
    block = design.getBlock()
    print(f"scan-wire: read {block.getName()} in {time.perf_counter() - began:.1f} s",
          flush=True)

    # put every wire in tree order from its driver, with its pins marked
    began = time.perf_counter()
    odb.orderWires(design.getLogger(), block)
    print(f"scan-wire: ordered the wires in {time.perf_counter() - began:.1f} s", flush=True)

    data = design_from_block(block)
    measurement = Measurement(data, roles, request["lockup_masters"], request["scan_outs"])

    def wire_of(name):
        net = block.findNet(name)
        wire = net.getWire() if net is not None else None
        return decode_wire(wire) if wire is not None else None

    result = measurement.run(wire_of)
    result["design"] = block.getName()
    result["odb"] = str(odb_path)
    Path(request["out"]).write_text(json.dumps(result, indent=1) + "\n")
    print(f"scan-wire: {result['total_um']} um on {result['nets']} nets", flush=True)
    return 0


def write_netlist(odb_path, out):
    # keep the Tech object referenced, because readDb crashes once Python frees it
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
        return measure(argv[1], argv[2])
    print("usage: wires_or.py netlist ODB OUT | wires ODB REQUEST", file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
