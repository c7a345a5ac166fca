"""Write a simple change list from a snapshot, for exercising the Tcl layer"""

import json
import sys


def brace(name):
    return "{" + name + "}"


def make_changes(snapshot_path, library_path, chains, out_path, lockup_every=500):
    snapshot = json.load(open(snapshot_path))
    cells = json.load(open(library_path))["cells"]
    nets = snapshot["nets"]
    registers = []
    gates = []
    for inst in snapshot["instances"]:
        cell = cells.get(inst["master"], {})
        if cell.get("kind") == "clock_gate":
            gates.append(inst)
        elif cell.get("kind") == "flop" and cell.get("twin") and inst["clock"] and not inst["dont_touch"]:
            registers.append(inst)
    registers.sort(key=lambda inst: (inst["location"][1] // 5000, inst["location"][0]))
    lines = ["# kupang-scan change list 1", f"ks::begin {snapshot['design']} stitch"]

    # Swap to scan twins
    for inst in registers:
        twin = cells[inst["master"]]["twin"]
        if twin != inst["master"]:
            lines.append(f"ks::swap {brace(inst['name'])} {inst['master']} {twin}")

    # Stitch the chains
    per_chain = -(-len(registers) // chains)
    for chain in range(chains):
        members = registers[chain * per_chain:(chain + 1) * per_chain]
        previous = f"scan_in[{chain}]"
        for index, inst in enumerate(members):
            if index and index % lockup_every == 0:
                latch = f"ks_lockup_{chain}_{index}"
                net = f"ks_{chain}_{index}"
                x, y = inst["location"]
                lines += [f"ks::add_inst {latch} DLLx1_ASAP7_75t_R {x} {y} R0",
                          f"ks::add_net {net}",
                          f"ks::connect {latch} D {brace(previous)}",
                          f"ks::connect {latch} CLK {brace(inst['pins']['CLK'])}",
                          f"ks::connect {latch} Q {net}"]
                previous = net
            if "SI" in inst["pins"]:
                lines.append(f"ks::disconnect {brace(inst['name'])} SI {brace(inst['pins']['SI'])}")
            lines.append(f"ks::connect {brace(inst['name'])} SI {brace(previous)}")
            if "SE" in inst["pins"]:
                lines.append(f"ks::disconnect {brace(inst['name'])} SE {brace(inst['pins']['SE'])}")
            lines.append(f"ks::connect {brace(inst['name'])} SE {snapshot_scan_enable}")
            previous = inst["pins"]["QN"]
        port = f"scan_out[{chain}]"
        old = next(p["net"] for p in snapshot["ports"] if p["name"] == port)
        lines += [f"ks::disconnect_port {brace(port)} {brace(old)}",
                  f"ks::connect_port {brace(port)} {brace(previous)}"]

    # Give the clock gates test control
    for gate in gates:
        se = gate["pins"].get("SE")
        if se and nets.get(se, {}).get("constant") == 0:
            lines += [f"ks::disconnect {brace(gate['name'])} SE {brace(se)}",
                      f"ks::connect {brace(gate['name'])} SE {snapshot_scan_enable}"]
    lines.append("ks::legalized")
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return len(lines)


snapshot_scan_enable = "scan_en"

if __name__ == "__main__":
    print(make_changes(sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]))
