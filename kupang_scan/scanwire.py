# Scan wire measurement

import argparse
import json
import shutil
import subprocess
import sys
import tempfile
import time
import tomllib
from pathlib import Path

from .errors import InputError
from .netlist import CellRoles

FORMAT = "kupang-scan-wire 1"
DEFAULT_LOCKUPS = ("DLLx1_ASAP7_75t_R", "DHLx1_ASAP7_75t_R")
PORT = "PORT"


class WireGraph:

    def __init__(self):
        self.edges = []
        self.pins = {}
        self.count = 0

    def node(self):
        self.count += 1
        return self.count - 1

    def edge(self, first, second, length):
        self.edges.append((first, second, length))

    def attach(self, node, pin):
        self.pins.setdefault(pin, node)

    @classmethod
    def from_edges(cls, edges, pins):
        graph = cls()
        graph.edges = [tuple(edge) for edge in edges]
        graph.pins = dict(pins)
        nodes = {node for edge in edges for node in edge[:2]} | set(pins.values())
        graph.count = max(nodes) + 1 if nodes else 0
        return graph

    def total(self):
        return sum(length for _, _, length in self.edges)

    def branch_length(self, driver, scan_only):
        if driver not in self.pins:
            return None, "the driver is not on the routed wire"
        adjacency = {}
        for index, (first, second, _) in enumerate(self.edges):
            adjacency.setdefault(first, []).append((second, index))
            adjacency.setdefault(second, []).append((first, index))
        root = self.pins[driver]
        parent_edge = {root: None}
        order = [root]
        for node in order:
            for neighbour, index in adjacency.get(node, ()):
                if neighbour not in parent_edge:
                    parent_edge[neighbour] = index
                    order.append(neighbour)

        # collect the pins below each node, leaves first
        at_node = {}
        for pin, node in self.pins.items():
            if pin != driver:
                at_node.setdefault(node, []).append(pin)
        below = {node: (0, 0) for node in order}
        for node in order:
            for pin in at_node.get(node, ()):
                scan, functional = below[node]
                below[node] = (scan + (pin in scan_only), functional + (pin not in scan_only))
        children = {}
        for node in order[1:]:
            first, second, _ = self.edges[parent_edge[node]]
            children.setdefault(first if second == node else second, []).append(node)
        for node in reversed(order):
            for child in children.get(node, ()):
                scan, functional = below[node]
                below[node] = (scan + below[child][0], functional + below[child][1])

        # A stretch with no pins below it belongs to the branch above it.
        scan_side = {root: False}
        counted = 0
        tree_edges = set()
        for node in order[1:]:
            index = parent_edge[node]
            tree_edges.add(index)
            first, second, length = self.edges[index]
            upstream = first if second == node else second
            scan, functional = below[node]
            scan_side[node] = bool(scan and not functional) if scan or functional \
                else scan_side[upstream]
            if scan_side[node]:
                counted += length

        # count a loop edge when both of its ends lie on the scan side
        for index, (first, second, length) in enumerate(self.edges):
            if index in tree_edges or first not in below or second not in below:
                continue
            if scan_side[first] and scan_side[second]:
                counted += length
        missing = [pin for pin in scan_only
                   if pin not in self.pins or self.pins[pin] not in below]
        if missing:
            return counted, (f"{len(missing)} scan-only pins are not connected to the driver "
                             f"on the routed wire ({', '.join(map(_pin_name, missing[:3]))})")
        return counted, None


class Measurement:

    def __init__(self, design, roles, lockup_masters, scan_outs):
        self.instances = design["instances"]
        self.nets = design["nets"]
        self.dbu = design["dbu_per_micron"]
        self.roles = roles
        self.lockup_masters = set(lockup_masters)
        self.scan_outs = set(scan_outs)
        self._cell_memo = {}

    def sink_kind(self, pin):
        inst, name = pin
        if inst == PORT:
            return "scan_out" if name in self.scan_outs else None
        instance = self.instances[inst]
        master = instance["master"]
        cell = self.roles.cell(master)
        if cell and cell["kind"] == "flop" and cell.get("scan") and name == cell["scan"]["si"]:
            return "si"
        if master in self.lockup_masters and name != (cell or {}).get("output"):
            return "lockup"
        return None

    def scan_only_cell(self, inst, visiting=None):
        if inst in self._cell_memo:
            return self._cell_memo[inst]
        instance = self.instances[inst]
        cell = self.roles.cell(instance["master"])
        if cell is None or cell["kind"] not in ("buffer", "inverter", "latch"):
            self._cell_memo[inst] = False
            return False
        visiting = visiting or set()
        if inst in visiting:
            return False
        visiting.add(inst)
        net = instance["pins"].get(cell["output"])
        loads = self.nets[net]["loads"] if net in self.nets else []
        result = bool(loads) and all(self.scan_only(load, visiting) for load in loads)
        visiting.discard(inst)
        self._cell_memo[inst] = result
        return result

    def scan_only(self, pin, visiting=None):
        if self.sink_kind(pin):
            return True
        inst, name = pin
        if inst == PORT:
            return False
        cell = self.roles.cell(self.instances[inst]["master"])
        if cell is None or name == cell.get("output"):
            return False
        return self.scan_only_cell(inst, visiting)

    def scan_nets(self):
        found = {}
        for net, entry in self.nets.items():
            loads = [load for load in entry["loads"] if self.scan_only(load)]
            if loads:
                found[net] = loads
        return found

    def run(self, wire_of):
        began = time.perf_counter()
        details = []
        problems = []
        total = 0
        for net, scan_loads in sorted(self.scan_nets().items()):
            entry = self.nets[net]
            loads = entry["loads"]
            functional = [load for load in loads if load not in scan_loads]
            graph = wire_of(net)
            whole = graph.total() if graph is not None else 0
            note = None
            if graph is None or not graph.edges:
                counted = 0
                if _spread(loads + [entry["driver"]]):
                    note = "no routed wire"
            elif not functional:
                counted = whole
            else:
                counted, note = graph.branch_length(entry["driver"], set(scan_loads))
                if counted is None:
                    counted = whole
                    note += ", so the whole net is counted"
            total += counted
            detail = {"net": entry.get("name", net), "driver": _pin_name(entry["driver"]),
                      "scan_loads": [_pin_name(load) for load in scan_loads],
                      "functional_loads": len(functional),
                      "whole": not functional, "um": round(counted / self.dbu, 4),
                      "net_um": round(whole / self.dbu, 4),
                      "kinds": sorted({self.sink_kind(load) or "scan_only_cell"
                                       for load in scan_loads})}
            if note:
                detail["problem"] = note
                problems.append(f"{net}: {note}")
            details.append(detail)
        by_kind = {}
        for detail in details:
            for kind in detail["kinds"]:
                by_kind[kind] = by_kind.get(kind, 0) + 1
        return {"format": FORMAT,
                "total_um": round(total / self.dbu, 3),
                "nets": len(details),
                "whole_nets": sum(1 for detail in details if detail["whole"]),
                "shared_nets": sum(1 for detail in details if not detail["whole"]),
                "nets_by_load_kind": by_kind,
                "problems": problems,
                "seconds": round(time.perf_counter() - began, 2),
                "detail": details}


def _spread(pins):
    return len({pin[0] for pin in pins if pin is not None}) > 1


def _pin_name(pin):
    if pin is None:
        return None
    if pin[0] == PORT:
        return pin[1]
    return f"{pin[0]}/{pin[1]}"


# command
def add_arguments(parser):
    parser.add_argument("--odb", required=True, help="routed database")
    parser.add_argument("--library", help="scan library JSON")
    parser.add_argument("--lib", action="extend", nargs="+", default=[], metavar="F",
                        help="Liberty files, plain or gzipped, after one --lib or one each")
    parser.add_argument("--config", required=True,
                        help="scan configuration (scan-out ports, lockup cells)")
    parser.add_argument("--chains", help="chain file, whose scan-out ports are added")
    parser.add_argument("--out", required=True, help="JSON result")
    return parser


def request_from_args(args, scratch):
    try:
        with open(args.config, "rb") as handle:
            config = tomllib.load(handle)
    except OSError as error:
        raise InputError(f"cannot read scan configuration {args.config}: "
                         f"{error.strerror}") from None
    except tomllib.TOMLDecodeError as error:
        raise InputError(f"scan configuration {args.config}: {error}") from None
    if "scan_out" not in config:
        raise InputError(f"scan configuration {args.config} has no scan_out")
    scan_outs = list(config["scan_out"])
    if args.chains:
        try:
            chains = json.loads(Path(args.chains).read_text())
        except (OSError, ValueError) as error:
            raise InputError(f"cannot read chain file {args.chains}: {error}") from None
        scan_outs += [chain["scan_out"] for chain in chains.get("chains", [])]
    cells = config.get("cells") or {}
    lockups = set(DEFAULT_LOCKUPS)
    lockups.update(cells[key] for key in ("lockup_rise", "lockup_fall") if key in cells)
    if args.library:
        library_path = Path(args.library)
        roles = CellRoles.load(library_path)
    elif args.lib:
        from . import library
        data = library.build_library([Path(path) for path in args.lib])
        roles = CellRoles(data, "Liberty")
        library_path = Path(scratch) / "library.json"
        library_path.write_text(json.dumps(data))
    else:
        raise InputError("give the scan library (--library F) or Liberty (--lib F)")
    lockups.update(roles.lockup.values())
    if not Path(args.odb).is_file():
        raise InputError(f"cannot read database {args.odb}")
    return {"library": str(library_path.resolve()), "lockup_masters": sorted(lockups),
            "scan_outs": sorted(set(scan_outs)), "out": str(Path(args.out).resolve())}


def main(args):
    try:
        if shutil.which("openroad") is None:
            raise InputError("openroad is not on PATH")
        with tempfile.TemporaryDirectory(prefix="kupang-wire-") as scratch:
            request = request_from_args(args, scratch)
            Path(args.out).parent.mkdir(parents=True, exist_ok=True)
            Path(args.out).unlink(missing_ok=True)
            request_path = Path(scratch) / "request.json"
            request_path.write_text(json.dumps(request))
            script = Path(__file__).with_name("wires_or.py")
            command = ["openroad", "-python", "-exit", "-no_splash", str(script), "wires",
                       str(Path(args.odb).resolve()), str(request_path)]
            print(f"scan-wire: measuring {args.odb} with openroad", flush=True)
            completed = subprocess.run(command, capture_output=True, text=True)
            for line in completed.stdout.splitlines():
                if line.startswith("scan-wire:"):
                    print(line, flush=True)
            if completed.returncode != 0 or not Path(args.out).exists():
                print(f"scan-wire: FAIL: openroad exited with {completed.returncode}\n"
                      f"{completed.stdout[-3000:]}{completed.stderr[-3000:]}", flush=True)
                return 1
    except InputError as error:
        print(f"kupang-scan: error: {error}", file=sys.stderr)
        return 2
    result = json.loads(Path(args.out).read_text())
    print(f"scan-wire: {result['design']}: {result['total_um']} um of scan-only wire on "
          f"{result['nets']} nets ({result['whole_nets']} whole, {result['shared_nets']} "
          "shared with functional logic)", flush=True)
    if result["problems"]:
        for problem in result["problems"][:20]:
            print(f"scan-wire: problem: {problem}", flush=True)
        print(f"scan-wire: FAIL: {len(result['problems'])} nets could not be measured exactly",
              flush=True)
        return 1
    return 0


if __name__ == "__main__":
    parser = add_arguments(argparse.ArgumentParser(prog="kupang-scan scan-wire"))
    sys.exit(main(parser.parse_args()))
