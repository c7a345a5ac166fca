# Result checks for planner development

import tkinter

from kupang_scan.writers import read_scandef


def source_changes(path):
    """Source a change list in Tcl with recording procedures and return its edits."""
    interpreter = tkinter.Tcl()
    interpreter.eval("namespace eval ks {}; set ::edits {}")
    for name in ("begin", "swap", "add_inst", "remove_inst", "add_net", "remove_net",
                 "connect", "disconnect", "connect_port", "disconnect_port", "legalized"):
        interpreter.eval(f"proc ks::{name} args {{ lappend ::edits [list {name} {{*}}$args] }}")
    interpreter.call("source", str(path))
    return [tuple(interpreter.splitlist(edit))
            for edit in interpreter.splitlist(interpreter.eval("set ::edits"))]


class Connectivity:
    """Pins, ports and masters of a snapshot, edited under the change-list preconditions."""

    def __init__(self, snapshot, library):
        self.cells = library["cells"]
        self.design = snapshot["design"]
        self.masters = {entry["name"]: entry["master"] for entry in snapshot["instances"]}
        self.pins = {}
        self.ports = {}
        self.nets = set(snapshot["nets"])
        for name, net in snapshot["nets"].items():
            for inst, pin in net["loads"] + ([net["driver"]] if net.get("driver") else []):
                if inst == "PORT":
                    self.ports[pin] = name
                else:
                    self.pins[(inst, pin)] = name
        self.added = {}

    def apply(self, edits):
        for edit in edits:
            command, *args = edit
            if command == "begin":
                assert args[0] == self.design
            elif command == "swap":
                inst, old, new = args
                assert self.masters.get(inst) == old, edit
                self.masters[inst] = new
            elif command == "add_inst":
                assert args[0] not in self.masters, edit
                self.masters[args[0]] = args[1]
                self.added[args[0]] = args[1]
            elif command == "remove_inst":
                assert not any(key[0] == args[0] for key in self.pins), edit
                self.masters.pop(args[0], None)
            elif command == "add_net":
                assert args[0] not in self.nets, edit
                self.nets.add(args[0])
            elif command == "remove_net":
                assert args[0] not in self.pins.values() and args[0] not in self.ports.values()
                self.nets.discard(args[0])
            elif command == "connect":
                inst, pin, net = args
                assert (inst, pin) not in self.pins, edit
                assert net in self.nets, edit
                self.pins[(inst, pin)] = net
            elif command == "disconnect":
                inst, pin, net = args
                assert self.pins.get((inst, pin)) == net, edit
                del self.pins[(inst, pin)]
            elif command == "connect_port":
                assert args[0] not in self.ports and args[1] in self.nets, edit
                self.ports[args[0]] = args[1]
            elif command == "disconnect_port":
                assert self.ports.get(args[0]) == args[1], edit
                del self.ports[args[0]]
            elif command != "legalized":
                raise AssertionError(f"unknown edit {edit}")
        return self

    def scan_pins(self, inst):
        entry = self.cells.get(self.masters.get(inst), {})
        if entry.get("kind") == "flop" and entry.get("scan"):
            return entry["scan"]["si"], entry["output"]
        if entry.get("kind") == "latch" and inst.startswith("ks_lockup_"):
            return entry["data"], entry["output"]
        return None, None

    def past_scan_out_buffer(self, net):
        buffers = [inst for (inst, pin), value in self.pins.items()
                   if value == net and inst.startswith("ks_scanout_")
                   and pin == self.cells.get(self.masters.get(inst), {}).get("input")]
        if len(buffers) != 1:
            return None
        output = self.cells[self.masters[buffers[0]]]["output"]
        return self.pins.get((buffers[0], output))

    def trace(self, scan_in, scan_out):
        net = self.ports[scan_in]
        order = []
        while True:
            sinks = [inst for (inst, pin), value in self.pins.items()
                     if value == net and pin == self.scan_pins(inst)[0]]
            if not sinks:
                net = self.past_scan_out_buffer(net) or net
                assert self.ports.get(scan_out) == net, f"{scan_in} stops at {net}"
                return order
            assert len(sinks) == 1, f"{net} forks to {sinks}"
            order.append(sinks[0])
            net = self.pins[(sinks[0], self.scan_pins(sinks[0])[1])]


def needs_lockup(launch, capture):
    if launch[1] == "rise" and capture[1] == "fall":
        return True
    return launch[1] == capture[1] and launch[0] != capture[0]


def check_result(snapshot, library, chain_file, report, edits, scandef_path, config):
    """Judge one stitch result and return the traced chains."""
    domains = {entry["name"]: (entry["clock"]["name"], entry["clock"]["edge"])
               for entry in snapshot["instances"] if entry.get("clock")}
    clock_nets = {entry["name"]: entry["pins"].get("CLK") for entry in snapshot["instances"]}
    netlist = Connectivity(snapshot, library).apply(edits)
    scan_enable = netlist.ports[config["scan_enable"]]
    traced = {}

    # trace every chain and check its hops
    for chain in chain_file["chains"]:
        listed = [cell["inst"] for cell in chain["cells"]]
        order = netlist.trace(chain["scan_in"], chain["scan_out"])
        assert order == listed, f"{chain['name']} traces differently"
        traced[chain["name"]] = order
        flops = [cell for cell in chain["cells"] if cell["kind"] == "flop"]
        assert chain["length"] == len(flops)
        edges = [cell["edge"] for cell in flops]
        assert edges == sorted(edges, key=lambda edge: edge != "fall"), chain["name"]
        parity = 0
        previous = None
        for cell in chain["cells"]:
            parity ^= 1 if library["cells"][cell["master"]]["inverting"] else 0
            assert cell["parity"] == parity
            if cell["kind"] == "flop":
                assert netlist.pins[(cell["inst"], "SE")] == scan_enable
                if previous is not None:
                    between = listed[listed.index(previous["inst"]) + 1:listed.index(cell["inst"])]
                    want = needs_lockup(domains[previous["inst"]], domains[cell["inst"]])
                    assert len(between) == (1 if want else 0), (previous["inst"], cell["inst"])
                    if between:
                        latch = between[0]
                        assert netlist.pins[(latch, "CLK")] == clock_nets[previous["inst"]]
                previous = cell
        assert chain["out_parity"] == parity

    # balance and coverage
    lengths = [chain["length"] for chain in chain_file["chains"]]
    low = sum(lengths) // len(lengths)
    assert all(length in (low, low + 1) for length in lengths), lengths
    on_chains = [cell["inst"] for chain in chain_file["chains"] for cell in chain["cells"]
                 if cell["kind"] == "flop"]
    assert len(on_chains) == len(set(on_chains))
    flops = [entry["name"] for entry in snapshot["instances"]
             if library["cells"][entry["master"]]["kind"] == "flop"]
    left = [item["inst"] for item in report["left_off"]]
    assert sorted(on_chains + left) == sorted(flops)

    # SCANDEF gives the same order back
    scandef = read_scandef(str(scandef_path))
    for chain, read in zip(chain_file["chains"], scandef["chains"]):
        assert read["name"] == chain["name"] and read["partition"] == chain["name"]
        assert read["start"] == {"pin": chain["scan_in"]}
        assert read["stop"] == {"pin": chain["scan_out"]}
        assert [group["kind"] for group in read["groups"]] == ["ORDERED"]
        cells = [(cell["inst"], cell["in"], cell["out"], cell["bits"])
                 for cell in read["groups"][0]["cells"]]
        assert cells == [(cell["inst"], cell["si"], cell["so"], 1 if cell["kind"] == "flop" else 0)
                         for cell in chain["cells"]]
    return traced, netlist
