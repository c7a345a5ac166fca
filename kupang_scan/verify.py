# Scan chain verification

import argparse
import json
import re
import shutil
import subprocess
import sys
import tempfile
import time
import tomllib
from pathlib import Path

from .errors import InputError
from .netlist import CellRoles, Patterns, read_lef_outputs, read_verilog

FORMAT = "kupang-verify 1"
DEFAULT_LOCKUPS = ("DLLx1_ASAP7_75t_R", "DHLx1_ASAP7_75t_R")
REASONS = ("excluded", "dont_touch", "dont_touch_net", "no_scan_twin", "gate_dont_touch",
           "no_shift_clock", "multiple_shift_clocks", "clock_not_from_port")


class Fault:
    __slots__ = ("kind", "chain", "position", "inst", "detail")

    def __init__(self, kind, detail, chain=None, position=None, inst=None):
        self.kind = kind
        self.chain = chain
        self.position = position
        self.inst = inst
        self.detail = detail

    def as_dict(self):
        return {"kind": self.kind, "chain": self.chain, "position": self.position,
                "inst": self.inst, "detail": self.detail}

    def line(self):
        where = []
        if self.chain is not None:
            where.append(self.chain)
        if self.position is not None:
            where.append(f"position {self.position}")
        if self.inst is not None:
            where.append(self.inst)
        place = f" [{', '.join(where)}]" if where else ""
        return f"{self.kind}{place}: {self.detail}"


class Element:
    __slots__ = ("inst", "master", "kind", "si", "so", "parity")

    def __init__(self, inst, master, kind, si, so, parity):
        self.inst = inst
        self.master = master
        self.kind = kind
        self.si = si
        self.so = so
        self.parity = parity


# inputs
def load_json(path, expected, what):
    try:
        data = json.loads(Path(path).read_text())
    except OSError as error:
        raise InputError(f"cannot read {what} {path}: {error.strerror}") from None
    except ValueError as error:
        raise InputError(f"{what} {path} is not JSON: {error}") from None
    if data.get("format") != expected:
        raise InputError(f"{what} {path} is not a {expected} file")
    return data


def load_config(path):
    try:
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
    except OSError as error:
        raise InputError(f"cannot read scan configuration {path}: {error.strerror}") from None
    except tomllib.TOMLDecodeError as error:
        raise InputError(f"scan configuration {path}: {error}") from None
    for key in ("chains", "scan_enable", "scan_in", "scan_out"):
        if key not in config:
            raise InputError(f"scan configuration {path} has no {key}")
    return config


def check_chain_file(data, path):
    shift = data.get("shift")
    if not isinstance(shift, dict) or not isinstance(data.get("chains"), list):
        raise InputError(f"chain file {path} has no shift or chains")
    for key in ("scan_enable", "controls", "clocks", "period_ns"):
        if key not in shift:
            raise InputError(f"chain file {path} has no shift.{key}")
    for index, chain in enumerate(data["chains"]):
        for key in ("name", "scan_in", "scan_out", "length", "out_parity", "cells"):
            if key not in chain:
                raise InputError(f"chain {index} of {path} has no {key}")
        for position, cell in enumerate(chain["cells"]):
            for key in ("inst", "master", "kind", "si", "so", "parity"):
                if key not in cell:
                    raise InputError(f"cell {position} of chain {chain['name']} in {path} "
                                     f"has no {key}")


SCANDEF_ESCAPE = re.compile(r"\\(.)")


def read_scandef(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read SCANDEF {path}: {error.strerror}") from None
    text = re.sub(r"#[^\n]*", " ", text)
    tokens = re.findall(r"\(|\)|;|[^\s();]+", text)
    try:
        start = tokens.index("SCANCHAINS")
    except ValueError:
        raise InputError(f"SCANDEF {path} has no SCANCHAINS section") from None
    chains = {}
    position = start + 1
    while position < len(tokens) and tokens[position] != ";":
        position += 1
    position += 1
    current = None
    group = None

    def unescape(name):
        return SCANDEF_ESCAPE.sub(r"\1", name)

    def pin_reference(at):
        if tokens[at] == "PIN":
            return ("PORT", unescape(tokens[at + 1])), at + 2
        return (unescape(tokens[at]), tokens[at + 1]), at + 2

    while position < len(tokens):
        token = tokens[position]
        if token == "END":
            break
        if token == "-":
            name = unescape(tokens[position + 1])
            current = {"start": None, "stop": None, "items": [], "groups": []}
            if name in chains:
                raise InputError(f"SCANDEF {path} defines chain {name} twice")
            chains[name] = current
            group = None
            position += 2
            continue
        if current is None:
            raise InputError(f"SCANDEF {path}: unexpected '{token}' before a chain")
        if token == "+":
            keyword = tokens[position + 1]
            position += 2
            if keyword == "START":
                current["start"], position = pin_reference(position)
                group = None
            elif keyword == "STOP":
                current["stop"], position = pin_reference(position)
                group = None
            elif keyword in ("ORDERED", "FLOATING"):
                group = keyword
                current["groups"].append(keyword)
            elif keyword in ("PARTITION", "COMMONSCANPINS"):
                group = None
                while tokens[position] not in ("+", ";", "-"):
                    if tokens[position] == "(":
                        position = tokens.index(")", position)
                    position += 1
            else:
                raise InputError(f"SCANDEF {path}: unknown keyword + {keyword}")
            continue
        if token == ";":
            current = None
            position += 1
            continue
        if group is None:
            raise InputError(f"SCANDEF {path}: unexpected '{token}' in chain")
        item = {"inst": unescape(token), "in": None, "out": None, "bits": None, "group": group}
        position += 1
        while position < len(tokens) and tokens[position] == "(":
            key, value = tokens[position + 1], tokens[position + 2]
            if tokens[position + 3] != ")":
                raise InputError(f"SCANDEF {path}: bad pin group after {item['inst']}")
            if key == "IN":
                item["in"] = value
            elif key == "OUT":
                item["out"] = value
            elif key == "BITS":
                item["bits"] = int(value)
            position += 4
        current["items"].append(item)
    return chains


# openroad
def netlist_from_odb(odb, scratch):
    if shutil.which("openroad") is None:
        raise InputError("openroad is not on PATH, so --odb cannot be read")
    script = Path(__file__).with_name("wires_or.py")
    command = ["openroad", "-python", "-exit", "-no_splash", str(script),
               "netlist", str(odb), str(scratch)]
    print(f"verify: writing the netlist of {odb} with openroad", flush=True)
    completed = subprocess.run(command, capture_output=True, text=True)
    if completed.returncode != 0 or not (scratch / "netlist.v").exists():
        raise InputError(f"openroad could not write the netlist of {odb}:\n"
                         f"{completed.stdout[-2000:]}{completed.stderr[-2000:]}")
    flags = json.loads((scratch / "flags.json").read_text())
    return scratch / "netlist.v", flags


def latch_function(cell):
    return cell.get("transparent"), bool(cell.get("inverting")), tuple(cell.get("async") or ())


# A flow's repair may resize a lockup latch after the pass wrote the chain
# file, so another size of the same latch still matches. Flops must match.
def same_latch(roles, first, second):
    cells = [roles.cell(first), roles.cell(second)]
    if None in cells or any(cell.get("kind") != "latch" for cell in cells):
        return False
    keys = ("transparent", "inverting", "async", "enable", "data", "output")
    return all(cells[0].get(key) == cells[1].get(key) for key in keys)


def library_from_args(args):
    if args.library:
        return CellRoles.load(args.library)
    if args.lib:
        from . import library
        return CellRoles(library.build_library([Path(path) for path in args.lib]), "Liberty")
    raise InputError("give the scan library (--library F) or Liberty (--lib F)")


class Design:

    def __init__(self, netlist, roles, flags, outputs=None):
        self.netlist = netlist
        self.roles = roles
        self.outputs = None
        if flags.get("outputs") is not None or outputs is not None:
            self.outputs = {master: set(pins) for master, pins in
                            (flags.get("outputs") or outputs).items()}
        self.dont_touch_insts = set(flags.get("dont_touch_insts", ()))
        self.dont_touch_nets = set(flags.get("dont_touch_nets", ()))
        self.driver = {}
        for instance in netlist.instances.values():
            output = roles.output(instance.master)
            if output is not None and output in instance.pins:
                self.driver[instance.pins[output]] = (instance.name, output)
        for bit, direction in netlist.port_bits.items():
            if direction == "input":
                self.driver.setdefault(netlist.find(bit), ("PORT", bit))

    def instance(self, name):
        return self.netlist.instances.get(name)

    # every pin that drives a net, or None where a master's pins are unknown
    def drivers(self, net):
        found = [("PORT", bit) for bit, direction in self.netlist.ports_on(net)
                 if direction == "input"]
        for name, pin in self.netlist.pins_on(net):
            master = self.netlist.instances[name].master
            pins = self.outputs.get(master)
            if pins is None:
                output = self.roles.output(master)
                if output is None:
                    return None
                pins = {output}
            if pin in pins:
                found.append((name, pin))
        return found

    def describe_driver(self, net):
        driver = self.driver.get(net)
        if driver is None:
            constant = self.netlist.constant(net)
            if constant is not None:
                return f"tied to {constant}"
            others = [f"{inst}/{pin}" for inst, pin in self.netlist.pins_on(net)
                      if self.roles.kind(self.netlist.instances[inst].master) in (None, "other")]
            if others:
                return f"driven by one of {', '.join(others[:4])} (no known driver)"
            return "floating"
        if driver[0] == "PORT":
            return f"driven by port {driver[1]}"
        return f"driven by {driver[0]}/{driver[1]}"


class Verifier:
    def __init__(self, design, chains, scandef, config, lockup_masters):
        self.design = design
        self.netlist = design.netlist
        self.roles = design.roles
        self.chain_file = chains
        self.scandef = scandef
        self.config = config
        self.lockup_masters = set(lockup_masters)
        self.faults = []
        self.traces = {}
        self.scan_outs_reached = {}
        self.owner = {}
        self._clock_memo = {}
        self._enable_memo = {}
        self.shift = chains["shift"]
        self.scan_enable = self.shift["scan_enable"]
        self.scan_outs = set(config["scan_out"])
        self.scan_outs.update(chain["scan_out"] for chain in chains["chains"])
        self.checks = {}
        self.figures = {}
        self.left_off = []
        self.synchronizers = []
        self.unknown_directions = 0

    def fault(self, kind, detail, chain=None, position=None, inst=None):
        self.faults.append(Fault(kind, detail, chain, position, inst))

    # scan sinks past buffers and inverters, as (kind, name, pin, parity)
    def reach(self, net, parity, nets=None):
        sinks = []
        seen = set()
        stack = [(net, parity)]
        netlist = self.netlist
        roles = self.roles
        while stack:
            net, parity = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if nets is not None:
                nets.append(net)
            for name, pin in netlist.pins_on(net):
                master = netlist.instances[name].master
                cell = roles.cell(master)
                if cell is None:
                    continue
                kind = cell["kind"]
                if kind in ("buffer", "inverter") and pin == cell["input"]:
                    output = netlist.instances[name].pins.get(cell["output"])
                    if output is not None:
                        stack.append((output, parity ^ (kind == "inverter")))
                elif kind == "flop" and cell.get("scan") and pin == cell["scan"]["si"]:
                    sinks.append(("flop", name, pin, parity))
                elif kind == "latch" and master in self.lockup_masters and pin == cell["data"]:
                    sinks.append(("lockup", name, pin, parity))
            for bit, direction in netlist.ports_on(net):
                if direction != "input" and bit in self.scan_outs:
                    sinks.append(("port", bit, None, parity))
        sinks.sort(key=lambda sink: (sink[0], sink[1]))
        return sinks

    # chain trace
    def trace(self, chain):
        name = chain["name"]
        port = chain["scan_in"]
        elements = []
        self.traces[name] = elements
        if self.netlist.port_bits.get(port) != "input":
            self.fault("scan_in", f"scan-in {port} is not an input port of the netlist",
                       chain=name)
            return
        net = self.netlist.find(port)
        parity = 0
        previous = port
        visited = set()
        while True:
            position = len(elements)
            hop_nets = []
            sinks = self.reach(net, parity, hop_nets)
            self.check_drivers(name, position, previous, hop_nets)
            if not sinks:
                self.fault("dead_end", f"the scan path from {previous} reaches no scan input "
                           "or scan-out port", chain=name, position=position, inst=previous)
                return
            if len(sinks) > 1:
                listed = ", ".join(sink[1] if sink[0] == "port" else f"{sink[1]}/{sink[2]}"
                                   for sink in sinks)
                self.fault("multiple_sinks", f"{previous} drives {len(sinks)} scan sinks: "
                           f"{listed}", chain=name, position=position, inst=previous)
                return
            kind, target, pin, parity = sinks[0]
            if kind == "port":
                self.scan_outs_reached[name] = (target, parity)
                return
            if target in visited:
                self.fault("loop", f"the scan path from {previous} returns to {target}",
                           chain=name, position=position, inst=target)
                return
            if target in self.owner:
                self.fault("merge", f"the scan path from {previous} enters {target}, which "
                           f"chain {self.owner[target]} already holds", chain=name,
                           position=position, inst=target)
                return
            visited.add(target)
            self.owner[target] = name
            instance = self.netlist.instances[target]
            cell = self.roles.cell(instance.master)
            output = cell["output"]
            parity ^= bool(cell.get("inverting"))
            elements.append(Element(target, instance.master, kind, pin, output, int(parity)))
            net = instance.pins.get(output)
            previous = target
            if net is None:
                self.fault("dead_end", f"{target}/{output} is unconnected", chain=name,
                           position=position, inst=target)
                return

    def check_drivers(self, chain, position, previous, nets):
        if self.design.outputs is None:
            return
        for net in nets:
            drivers = self.design.drivers(net)
            if drivers is None:
                self.unknown_directions += 1
            elif len(drivers) > 1:
                listed = ", ".join(pin if name == "PORT" else f"{name}/{pin}"
                                   for name, pin in drivers)
                self.fault("multiple_drivers", f"net {net} after {previous} has "
                           f"{len(drivers)} drivers: {listed}", chain=chain, position=position,
                           inst=previous)

    # comparisons
    def compare(self, chain):
        name = chain["name"]
        traced = self.traces.get(name, [])
        listed = chain["cells"]
        traced_names = [element.inst for element in traced]
        listed_names = [cell["inst"] for cell in listed]
        if traced_names != listed_names:
            position = _first_difference(traced_names, listed_names)
            self.fault("order_chain_file", f"traced {_at(traced_names, position)}, the chain "
                       f"file has {_at(listed_names, position)}", chain=name,
                       position=position, inst=_at(traced_names, position, None))
        for position, (element, cell) in enumerate(zip(traced, listed)):
            if element.inst != cell["inst"]:
                break
            if element.parity != cell["parity"]:
                self.fault("parity", f"traced parity {element.parity} at {element.so}, the "
                           f"chain file has {cell['parity']}", chain=name, position=position,
                           inst=element.inst)
            if (element.si, element.so) != (cell["si"], cell["so"]):
                self.fault("pins", f"traced {element.si} to {element.so}, the chain file has "
                           f"{cell['si']} to {cell['so']}", chain=name, position=position,
                           inst=element.inst)
            if element.master != cell["master"] and not same_latch(
                    self.roles, element.master, cell["master"]):
                self.fault("master", f"the netlist has {element.master}, the chain file "
                           f"{cell['master']}", chain=name, position=position,
                           inst=element.inst)
            listed_kind = "lockup" if cell["kind"] == "lockup" else "flop"
            if element.kind != listed_kind:
                self.fault("kind", f"traced a {element.kind}, the chain file has "
                           f"{cell['kind']}", chain=name, position=position, inst=element.inst)
        reached = self.scan_outs_reached.get(name)
        if reached is not None:
            port, parity = reached
            if port != chain["scan_out"]:
                self.fault("scan_out", f"the chain ends at {port}, the chain file has "
                           f"{chain['scan_out']}", chain=name, position=len(traced))
            elif parity != chain["out_parity"]:
                self.fault("parity", f"traced parity {parity} at {port}, the chain file has "
                           f"{chain['out_parity']}", chain=name, position=len(traced),
                           inst=port)
        length = sum(1 for element in traced if element.kind == "flop")
        if reached is not None and length != chain["length"]:
            self.fault("length", f"traced {length} flops, the chain file says "
                       f"{chain['length']}", chain=name)

    def compare_scandef(self, chain):
        name = chain["name"]
        entry = self.scandef.get(name)
        if entry is None:
            self.fault("scandef", "the SCANDEF has no such chain", chain=name)
            return
        if entry["start"] != ("PORT", chain["scan_in"]):
            self.fault("scandef", f"SCANDEF START is {_pin_text(entry['start'])}, the chain "
                       f"file has {chain['scan_in']}", chain=name)
        if entry["stop"] != ("PORT", chain["scan_out"]):
            self.fault("scandef", f"SCANDEF STOP is {_pin_text(entry['stop'])}, the chain "
                       f"file has {chain['scan_out']}", chain=name)
        if "FLOATING" in entry["groups"]:
            self.fault("scandef", "the SCANDEF has a FLOATING group, so its order is not "
                       "fixed", chain=name)
        traced = self.traces.get(name, [])
        traced_names = [element.inst for element in traced]
        items = entry["items"]
        item_names = [item["inst"] for item in items]
        if traced_names != item_names:
            position = _first_difference(traced_names, item_names)
            self.fault("order_scandef", f"traced {_at(traced_names, position)}, the SCANDEF "
                       f"has {_at(item_names, position)}", chain=name, position=position,
                       inst=_at(traced_names, position, None))
            return
        for position, (element, item) in enumerate(zip(traced, items)):
            bits = 0 if element.kind == "lockup" else 1
            if (item["in"], item["out"]) != (element.si, element.so) or \
                    item["bits"] not in (None, bits):
                self.fault("scandef", f"SCANDEF gives ( IN {item['in']} ) ( OUT {item['out']} )"
                           f" ( BITS {item['bits']} ), traced {element.si} to {element.so}",
                           chain=name, position=position, inst=element.inst)

    # structural clock trace
    # (port, inverted, gates), or (None, reason, detail, gates)
    def clock_source(self, net):
        memo = self._clock_memo
        path = []
        result = None
        while result is None:
            if net in memo:
                result = memo[net]
                break
            if len(path) > 200:
                result = (None, "clock_not_from_port", "the clock path does not end", ())
                break
            driver = self.design.driver.get(net)
            if driver is None:
                result = (None, "clock_not_from_port", self.design.describe_driver(net), ())
                break
            name, pin = driver
            if name == "PORT":
                result = (pin, False, ())
                break
            instance = self.netlist.instances[name]
            cell = self.roles.cell(instance.master)
            kind = cell["kind"]
            if kind in ("buffer", "inverter"):
                path.append((net, kind == "inverter", None))
                net = instance.pins.get(cell["input"])
            elif kind == "clock_gate":
                path.append((net, False, name))
                net = instance.pins.get(cell["clock"])
            else:
                result = (None, "clock_not_from_port", f"clock from {name}/{pin}", ())
                break
            if net is None:
                result = (None, "clock_not_from_port", f"{name} has an open clock input", ())
                break
        for step_net, inverting, gate in reversed(path):
            if result[0] is None:
                gates = result[3] + ((gate,) if gate else ())
                result = (None, result[1], result[2], gates)
            else:
                gates = result[2] + ((gate,) if gate else ())
                result = (result[0], result[1] ^ inverting, gates)
            memo[step_net] = result
        return result

    # a latch gives the edge that opens it
    def register_clock(self, name):
        instance = self.netlist.instances[name]
        cell = self.roles.cell(instance.master)
        pin = cell["clock"] if cell["kind"] == "flop" else cell["enable"]
        net = instance.pins.get(pin)
        if net is None:
            return None, "no_shift_clock", f"{name}/{pin} is unconnected", ()
        source = self.clock_source(net)
        if source[0] is None:
            return source
        port, inverted, gates = source
        if port not in self.shift["clocks"]:
            return None, "no_shift_clock", f"clocked from {port}, which is not a shift clock", \
                gates
        if cell["kind"] == "flop":
            edge = cell["edge"]
        else:
            edge = "fall" if cell["transparent"] == "low" else "rise"
        if inverted:
            edge = "fall" if edge == "rise" else "rise"
        return port, edge, gates

    # scan enable
    # None, or why the net is not the scan enable
    def reaches_enable(self, net):
        memo = self._enable_memo
        target = self.netlist.find(self.scan_enable)
        path = []
        reason = None
        while True:
            if net in memo:
                reason = memo[net]
                break
            if net == target:
                reason = None
                break
            if len(path) > 200:
                reason = "the enable path does not end"
                break
            path.append(net)
            driver = self.design.driver.get(net)
            if driver is None or driver[0] == "PORT":
                reason = self.design.describe_driver(net)
                break
            instance = self.netlist.instances[driver[0]]
            cell = self.roles.cell(instance.master)
            if cell["kind"] == "buffer":
                net = instance.pins.get(cell["input"])
                if net is None:
                    reason = f"{instance.name} has an open input"
                    break
                continue
            if cell["kind"] == "inverter":
                reason = f"inverted by {instance.name}"
            else:
                reason = f"driven by {instance.name}/{driver[1]}"
            break
        for step in path:
            memo[step] = reason
        return reason

    # checks
    def check_traces(self):
        listed = {}
        for chain in self.chain_file["chains"]:
            for cell in chain["cells"]:
                if cell["inst"] in listed:
                    self.fault("chain_file", "the chain file lists it twice", chain=chain["name"],
                               inst=cell["inst"])
                listed.setdefault(cell["inst"], chain["name"])
        for chain in self.chain_file["chains"]:
            self.trace(chain)
        for chain in self.chain_file["chains"]:
            for position, element in enumerate(self.traces[chain["name"]]):
                if element.inst not in listed:
                    self.fault("not_in_chain_file", f"{element.inst} is on the traced chain but "
                               "in no chain of the chain file", chain=chain["name"],
                               position=position, inst=element.inst)
            self.compare(chain)
        for inst, chain in listed.items():
            if inst not in self.netlist.instances:
                self.fault("missing", "the chain file lists an instance that the netlist "
                           "lacks", chain=chain, inst=inst)
            elif inst not in self.owner:
                self.fault("not_traced", "the chain file lists it, but no traced chain "
                           "reaches it", chain=chain, inst=inst)

    def check_scandef(self):
        names = [chain["name"] for chain in self.chain_file["chains"]]
        for chain in self.chain_file["chains"]:
            self.compare_scandef(chain)
        for name in self.scandef:
            if name not in names:
                self.fault("scandef", "the SCANDEF has a chain that the chain file lacks",
                           chain=name)

    def check_ports(self):
        config = self.config
        chains = self.chain_file["chains"]
        if len(chains) != config["chains"]:
            self.fault("chain_ports", f"the chain file has {len(chains)} chains, the "
                       f"configuration {config['chains']}")
        pairs = {(chain["scan_in"], chain["scan_out"]) for chain in chains}
        expected = set(zip(config["scan_in"], config["scan_out"]))
        for scan_in, scan_out in sorted(pairs - expected):
            self.fault("chain_ports", f"{scan_in} to {scan_out} is no scan port pair of the "
                       "configuration")
        if self.scan_enable != config["scan_enable"]:
            self.fault("chain_ports", f"the chain file's scan enable is {self.scan_enable}, "
                       f"the configuration's {config['scan_enable']}")
        for port in [self.scan_enable, *self.shift["controls"], *self.shift["clocks"]]:
            if self.netlist.port_bits.get(port) != "input":
                self.fault("chain_ports", f"shift control or clock {port} is not an input "
                           "port of the netlist")

    def check_enables(self, scan_flops):
        gates = {}
        for name in scan_flops:
            instance = self.netlist.instances[name]
            cell = self.roles.cell(instance.master)
            pin = cell["scan"]["se"]
            net = instance.pins.get(pin)
            reason = f"{pin} is unconnected" if net is None else self.reaches_enable(net)
            if reason is not None:
                self.fault("scan_enable", f"{pin} does not reach {self.scan_enable} through "
                           f"buffers: {reason}", chain=self.owner.get(name), inst=name)
            clock = self.register_clock(name)
            for gate in clock[-1]:
                gates.setdefault(gate, name)
        for gate, example in sorted(gates.items()):
            instance = self.netlist.instances[gate]
            cell = self.roles.cell(instance.master)
            net = instance.pins.get(cell["test_enable"])
            reason = (f"{cell['test_enable']} is unconnected" if net is None
                      else self.reaches_enable(net))
            if reason is not None:
                self.fault("gate_test_enable", f"clock gate of {example} and others: "
                           f"{cell['test_enable']} does not reach {self.scan_enable} through "
                           f"buffers: {reason}", inst=gate)
        self.figures["clock_gates_checked"] = len(gates)

    # None, or (reason, detail), for every flop
    def scannable(self):
        config = self.config
        excluded = []
        for group in config.get("exclude", []):
            excluded.append((Patterns(group.get("cells", [])), group.get("reason", "")))
        dont_touch = Patterns((config.get("dont_touch") or {}).get("cells", []))
        verdicts = {}
        for name, instance in self.netlist.instances.items():
            cell = self.roles.cell(instance.master)
            if cell is None or cell["kind"] != "flop":
                continue
            verdicts[name] = self._verdict(name, instance, cell, excluded, dont_touch)
        return verdicts

    def _verdict(self, name, instance, cell, excluded, dont_touch):
        for patterns, reason in excluded:
            if patterns.match(name):
                return "excluded", reason
        if name in self.design.dont_touch_insts or dont_touch.match(name):
            return "dont_touch", ""
        output = instance.pins.get(cell["output"])
        if output is not None and output in self.design.dont_touch_nets:
            return "dont_touch_net", output
        if not (cell.get("scan") or cell.get("twin")):
            return "no_scan_twin", ""
        clock = self.register_clock(name)
        for gate in clock[-1]:
            gate_instance = self.netlist.instances[gate]
            if gate in self.design.dont_touch_insts or dont_touch.match(gate):
                gate_cell = self.roles.cell(gate_instance.master)
                net = gate_instance.pins.get(gate_cell["test_enable"])
                if net is None or self.reaches_enable(net) is not None:
                    return "gate_dont_touch", gate
        if clock[0] is None:
            return clock[1], clock[2]
        return None

    def check_coverage(self):
        verdicts = self.scannable()
        on_chain = set(self.owner)
        counts = {reason: 0 for reason in REASONS}
        scannable = 0
        for name, verdict in sorted(verdicts.items()):
            master = self.netlist.instances[name].master
            if verdict is None:
                scannable += 1
                if name not in on_chain:
                    self.fault("left_off", "scannable register on no chain", inst=name)
                continue
            reason, detail = verdict
            counts[reason] = counts.get(reason, 0) + 1
            self.left_off.append({"inst": name, "master": master, "reason": reason,
                                  "detail": detail})
            if name in on_chain:
                self.fault("unscannable_on_chain", f"on a chain but {reason}"
                           + (f" ({detail})" if detail else ""), chain=self.owner[name],
                           inst=name)
        self.figures.update(registers=len(verdicts), scannable=scannable,
                            on_chains=sum(1 for name in on_chain if name in verdicts),
                            left_off=counts)
        return [name for name, verdict in verdicts.items()
                if (verdict is None or name in on_chain)
                and self.roles.is_scan_flop(self.netlist.instances[name].master)]

    def check_balance(self):
        lengths = {name: sum(1 for element in elements if element.kind == "flop")
                   for name, elements in self.traces.items()}
        self.figures["lengths"] = lengths
        if lengths:
            spread = max(lengths.values()) - min(lengths.values())
            self.figures["length_spread"] = spread
            if spread > 1:
                longest = max(lengths, key=lengths.get)
                shortest = min(lengths, key=lengths.get)
                self.fault("balance", f"lengths differ by {spread} flops ({longest} has "
                           f"{lengths[longest]}, {shortest} has {lengths[shortest]})")

    def lockup_instances(self):
        found = {}
        for chain, elements in self.traces.items():
            for element in elements:
                if element.kind == "lockup":
                    found[element.inst] = chain
        for chain in self.chain_file["chains"]:
            for cell in chain["cells"]:
                if cell["kind"] == "lockup" and cell["inst"] in self.netlist.instances:
                    found.setdefault(cell["inst"], chain["name"])
        return found

    def check_lockups(self):
        scan_outs = self.scan_outs
        lockups = self.lockup_instances()
        for name, chain in sorted(lockups.items()):
            instance = self.netlist.instances[name]
            cell = self.roles.cell(instance.master)
            if cell is None or cell["kind"] != "latch":
                self.fault("lockup_load", f"{instance.master} is not a latch", chain=chain,
                           inst=name)
                continue
            start = instance.pins.get(cell["output"])
            for load in self._loads_through_buffers(start):
                if load[0] == "si" or (load[0] == "port" and load[1] in scan_outs):
                    continue
                self.fault("lockup_load", f"the latch output reaches {load[1]}, which is "
                           "not a scan input", chain=chain, inst=name)
        self.figures["lockups"] = len(lockups)

    def _loads_through_buffers(self, net):
        loads = []
        if net is None:
            return loads
        seen = set()
        stack = [net]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.netlist.pins_on(net):
                instance = self.netlist.instances[name]
                cell = self.roles.cell(instance.master)
                kind = cell["kind"] if cell else None
                if kind in ("buffer", "inverter") and pin == cell["input"]:
                    if cell["output"] in instance.pins:
                        stack.append(instance.pins[cell["output"]])
                    continue
                if kind == "flop" and cell.get("scan") and pin == cell["scan"]["si"]:
                    loads.append(("si", f"{name}/{pin}"))
                    continue
                if cell is not None and pin == cell.get("output"):
                    continue
                loads.append(("pin", f"{name}/{pin}"))
            for bit, direction in self.netlist.ports_on(net):
                if direction != "input":
                    loads.append(("port", bit))
        return loads

    def check_hops(self):
        for chain, elements in self.traces.items():
            previous = None
            latch = None
            for position, element in enumerate(elements):
                if element.kind == "lockup":
                    if latch is not None:
                        self.fault("hop_rule", "two lockup latches in a row", chain=chain,
                                   position=position, inst=element.inst)
                    latch = (position, element)
                    continue
                clock = self.register_clock(element.inst)
                if clock[0] is None:
                    previous = None
                    latch = None
                    continue
                if previous is not None:
                    self._check_hop(chain, previous, latch, (position, element, clock))
                elif latch is not None:
                    self.fault("hop_rule", "a lockup latch with no launching flop before it",
                               chain=chain, position=latch[0], inst=latch[1].inst)
                previous = (position, element, clock)
                latch = None
            if latch is not None:
                self.fault("hop_rule", "a lockup latch ends the chain", chain=chain,
                           position=latch[0], inst=latch[1].inst)

    def _check_hop(self, chain, launch, latch, capture):
        _, launcher, (launch_clock, launch_edge, _) = launch
        position, capturer, (capture_clock, capture_edge, _) = capture
        same = launch_clock == capture_clock
        needed = (launch_edge == "rise" and (capture_edge == "fall" or not same)) or \
            (launch_edge == "fall" and capture_edge == "fall" and not same)
        hop = (f"{launcher.inst} ({launch_clock} {launch_edge}) to {capturer.inst} "
               f"({capture_clock} {capture_edge})")
        if latch is None:
            if needed:
                self.fault("hop_rule", f"{hop} needs a lockup latch", chain=chain,
                           position=position, inst=capturer.inst)
            return
        latch_position, element = latch
        clock = self.register_clock(element.inst)
        if clock[0] is None:
            self.fault("hop_rule", f"lockup latch has no shift clock: {clock[2]}",
                       chain=chain, position=latch_position, inst=element.inst)
            return
        latch_clock, opening_edge, _ = clock
        closing = "rise" if opening_edge == "fall" else "fall"
        if latch_clock != launch_clock or closing != launch_edge:
            self.fault("hop_rule", f"lockup latch opens on {latch_clock} {opening_edge}, but "
                       f"{hop} needs one that closes on {launch_clock} {launch_edge}",
                       chain=chain, position=latch_position, inst=element.inst)

    # Loads past buffers and inverters, leaving out scan inputs and scan-out ports. A
    # one-input cell that drives nothing still counts as a load of its own.
    def functional_loads(self, net):
        loads = []
        seen = set()
        stack = [net] if net is not None else []
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.netlist.pins_on(net):
                instance = self.netlist.instances[name]
                cell = self.roles.cell(instance.master)
                kind = cell["kind"] if cell else None
                if cell is not None and pin == cell.get("output"):
                    continue
                if kind == "flop" and cell.get("scan") and pin == cell["scan"]["si"]:
                    continue
                output = instance.pins.get(cell["output"]) if kind in ("buffer", "inverter") \
                    and pin == cell["input"] else None
                if output is not None and (len(self.netlist.pins_on(output)) > 1
                                           or self.netlist.ports_on(output)):
                    stack.append(output)
                    continue
                loads.append((name, pin))
            for bit, direction in self.netlist.ports_on(net):
                if direction != "input" and bit not in self.scan_outs:
                    loads.append(("PORT", bit))
        return loads

    # QN-only flops put an inverter on every register-to-register path
    def source_past_buffers(self, net):
        for _ in range(64):
            driver = self.design.driver.get(net)
            if driver is None or driver[0] == "PORT":
                return driver
            instance = self.netlist.instances[driver[0]]
            cell = self.roles.cell(instance.master)
            if cell["kind"] not in ("buffer", "inverter"):
                return driver
            net = instance.pins.get(cell["input"])
        return None

    def synchronizer_runs(self):
        runs = []
        for name, instance in self.netlist.instances.items():
            cell = self.roles.cell(instance.master)
            if cell is None or cell["kind"] != "flop":
                continue
            clock = self.register_clock(name)
            if clock[0] is None or instance.pins.get(cell["data"]) is None:
                continue
            source = self.source_past_buffers(instance.pins[cell["data"]])
            if source is None:
                continue
            if source[0] == "PORT":
                crossing = source[1] not in self.shift["clocks"]
            else:
                source_cell = self.roles.cell(self.netlist.instances[source[0]].master)
                crossing = bool(source_cell and source_cell["kind"] == "flop"
                                and self.register_clock(source[0])[0] not in (None, clock[0]))
            if not crossing:
                continue
            run = [name]
            while len(run) < 16:
                current = self.netlist.instances[run[-1]]
                current_cell = self.roles.cell(current.master)
                loads = self.functional_loads(current.pins.get(current_cell["output"]))
                if len(loads) != 1:
                    break
                following, pin = loads[0]
                if following == "PORT":
                    break
                following_cell = self.roles.cell(self.netlist.instances[following].master)
                if not following_cell or following_cell["kind"] != "flop" or \
                        pin != following_cell["data"] or following in run or \
                        self.register_clock(following)[:2] != clock[:2]:
                    break
                run.append(following)
            if len(run) > 1:
                runs.append(run)
        return runs

    def check_synchronizers(self):
        runs = self.synchronizer_runs()
        self.figures["synchronizers"] = len(runs)
        self.synchronizers = runs
        for run in runs:
            run = [stage for stage in run if stage in self.owner]
            if len(run) < 2:
                continue
            chain = self.owner[run[0]]
            if any(self.owner[stage] != chain for stage in run):
                self.fault("synchronizer", f"synchronizer {' > '.join(run)} is split across "
                           "chains", chain=chain, inst=run[0])
                continue
            names = [element.inst for element in self.traces[chain]]
            start = names.index(run[0])
            if names[start:start + len(run)] != run:
                self.fault("synchronizer", f"synchronizer {' > '.join(run)} is not one unit "
                           "in order, with no lockup latch inside, in its chain", chain=chain,
                           position=start, inst=run[0])

    def check_segment(self):
        segments = self.config.get("segment", [])
        for segment in segments:
            cells = segment.get("cells", [])
            if not cells:
                continue
            chain = self.owner.get(cells[0])
            if chain is None:
                self.fault("segment", f"segment {segment.get('name')} starts with {cells[0]}, "
                           "which is on no chain", inst=cells[0])
                continue
            flops = [element.inst for element in self.traces[chain] if element.kind == "flop"]
            start = flops.index(cells[0]) if cells[0] in flops else 0
            if flops[start:start + len(cells)] != cells:
                self.fault("segment", f"segment {segment.get('name')} is not whole and in "
                           "order", chain=chain, inst=cells[0])

    def run(self, sdc_path=None):
        timings = {}

        def timed(check, action):
            began = time.perf_counter()
            count = len(self.faults)
            action()
            timings[check] = round(time.perf_counter() - began, 3)
            self.checks[check] = "pass" if len(self.faults) == count else "fail"
            print(f"verify: {check}: {self.checks[check]} ({timings[check]:.1f} s)", flush=True)

        timed("ports", self.check_ports)
        timed("trace", self.check_traces)
        if self.design.outputs is None:
            self.checks["drivers"] = "not run (no LEF or database gives pin directions)"
        elif self.unknown_directions:
            self.checks["drivers"] = (f"fail ({self.unknown_directions} scan nets hold pins "
                                      "of cells with unknown directions)")
            self.fault("drivers", f"{self.unknown_directions} scan nets hold pins of cells "
                       "that neither the LEF nor the database describes")
        else:
            self.checks["drivers"] = "fail" if any(
                fault.kind == "multiple_drivers" for fault in self.faults) else "pass"
        timed("scandef", self.check_scandef)
        scan_flops = []
        timed("coverage", lambda: scan_flops.extend(self.check_coverage()))
        timed("scan_enable", lambda: self.check_enables(scan_flops))
        timed("balance", self.check_balance)
        timed("lockups", self.check_lockups)
        timed("hops", self.check_hops)
        timed("synchronizers", self.check_synchronizers)
        timed("segment", self.check_segment)
        if sdc_path is not None:
            timed("sdc_shift", lambda: self.check_sdc(sdc_path))
        else:
            self.checks["sdc_shift"] = "not run"
        self.figures["check_seconds"] = timings

    def check_sdc(self, path):
        lockups = set(self.lockup_instances())
        scan_ports = set(self.config["scan_in"]) | set(self.config["scan_out"])
        for chain in self.chain_file["chains"]:
            scan_ports.update((chain["scan_in"], chain["scan_out"]))
        controls = set(self.shift["controls"]) | {self.scan_enable}
        checker = ShiftSdc(self, lockups, scan_ports, controls)
        for kind, line, detail in checker.check(Path(path)):
            self.fault(kind, f"{Path(path).name} line {line}: {detail}")


def _first_difference(first, second):
    for position, (left, right) in enumerate(zip(first, second)):
        if left != right:
            return position
    return min(len(first), len(second))


def _at(names, position, missing="nothing"):
    return names[position] if position < len(names) else missing


def _pin_text(reference):
    if reference is None:
        return "missing"
    if reference[0] == "PORT":
        return f"PIN {reference[1]}"
    return f"{reference[0]} {reference[1]}"


# shift SDC exceptions
class TclError(Exception):
    pass


class Unknown:

    def __init__(self, why):
        self.why = why


PATH_EXCEPTIONS = ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay")
EXCEPTIONS = PATH_EXCEPTIONS + ("set_disable_timing", "set_case_analysis", "set_clock_groups")
CONTROL = ("for", "while", "proc", "eval", "uplevel", "switch", "catch", "apply", "try")
PATH_OPTIONS = ("-from", "-to", "-through", "-rise_from", "-fall_from", "-rise_to", "-fall_to",
                "-rise_through", "-fall_through")
END_OPTIONS = ("-to", "-rise_to", "-fall_to")
WORD_END = " \t\r\n;"


def parse_tcl(text, line=1, nested=False):
    commands = []
    position = 0
    length = len(text)
    while position < length:
        char = text[position]
        if char in " \t\r;":
            position += 1
            continue
        if char == "\n":
            line += 1
            position += 1
            continue
        if text.startswith("\\\n", position):
            line += 1
            position += 2
            continue
        if char == "#":
            while position < length and text[position] != "\n":
                if text.startswith("\\\n", position):
                    line += 1
                    position += 1
                position += 1
            continue
        start = line
        words = []
        while position < length:
            char = text[position]
            if char in " \t\r":
                position += 1
                continue
            if text.startswith("\\\n", position):
                line += 1
                position += 2
                continue
            if char in "\n;":
                break
            word, position, line = _tcl_word(text, position, line)
            words.append(word)
        commands.append((start, words))
    return commands


def _tcl_word(text, position, line):
    char = text[position]
    if text.startswith("{*}", position) and position + 3 < len(text) and \
            text[position + 3] not in WORD_END:
        parts, position, line = _tcl_word(text, position + 3, line)
        return [("expand", parts)], position, line
    if char == "{":
        end, line_after = _matching_brace(text, position, line)
        if end + 1 < len(text) and text[end + 1] not in WORD_END:
            raise TclError(f"line {line}: extra characters after a close brace")
        return [("text", text[position + 1:end], True, line)], end + 1, line_after
    parts = []
    quoted = char == '"'
    if quoted:
        position += 1
    buffer = []
    while position < len(text):
        char = text[position]
        if quoted and char == '"':
            position += 1
            break
        if not quoted and char in WORD_END:
            break
        if char == "\n":
            line += 1
        if char == "\\":
            following = text[position + 1:position + 2]
            if following == "\n":
                line += 1
                buffer.append(" ")
            else:
                buffer.append({"n": "\n", "t": "\t"}.get(following, following))
            position += 2
            continue
        if char == "$":
            match = re.match(r"\$(?:\{([^}]*)\}|((?:::)?[A-Za-z_][\w:]*)(\([^)]*\))?)",
                             text[position:])
            if match:
                if buffer:
                    parts.append(("text", "".join(buffer), False))
                    buffer = []
                name = match.group(1) or match.group(2) + (match.group(3) or "")
                parts.append(("var", name))
                position += match.end()
                continue
        if char == "[":
            end = _matching_bracket(text, position)
            if buffer:
                parts.append(("text", "".join(buffer), False))
                buffer = []
            inner = text[position + 1:end]
            parts.append(("cmd", parse_tcl(inner, line, nested=True)))
            line += inner.count("\n")
            position = end + 1
            continue
        buffer.append(char)
        position += 1
    else:
        if quoted:
            raise TclError(f"line {line}: missing close quote")
    if buffer or not parts:
        parts.append(("text", "".join(buffer), False))
    return parts, position, line


def _matching_brace(text, position, line):
    depth = 0
    index = position
    while index < len(text):
        char = text[index]
        if char == "\\":
            line += text[index + 1:index + 2] == "\n"
            index += 2
            continue
        if char == "\n":
            line += 1
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return index, line
        index += 1
    raise TclError(f"line {line}: missing close brace")


def _matching_bracket(text, position):
    depth = 0
    index = position
    brace = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            index += 2
            continue
        if char == "{":
            brace += 1
        elif char == "}":
            brace -= 1
        elif brace == 0 and char == "[":
            depth += 1
        elif brace == 0 and char == "]":
            depth -= 1
            if depth == 0:
                return index
        index += 1
    raise TclError("missing close bracket")


def tcl_list(text):
    items = []
    position = 0
    while position < len(text):
        if text[position].isspace():
            position += 1
            continue
        if text[position] == "{":
            end, _ = _matching_brace(text, position, 0)
            items.append(text[position + 1:end])
            position = end + 1
            continue
        match = re.match(r"(?:\\.|[^\s])+", text[position:])
        items.append(re.sub(r"\\(.)", r"\1", match.group(0)))
        position += match.end()
    return items


def sdc_glob(pattern, nocase=False):
    pattern = re.sub(r"\\(.)", r"\1", pattern)
    regex = "".join(".*" if char == "*" else "." if char == "?" else re.escape(char)
                    for char in pattern)
    return re.compile(regex, re.IGNORECASE if nocase else 0)


class Objects:

    def __init__(self, items):
        self.items = set(items)


class ShiftSdc:
    def __init__(self, verifier, lockups, scan_ports, controls):
        self.verifier = verifier
        self.netlist = verifier.netlist
        self.roles = verifier.roles
        self.lockups = lockups
        self.lockup_masters = verifier.lockup_masters
        self.scan_ports = scan_ports
        self.controls = controls
        self.variables = {}
        self.clocks = {}
        self.findings = []

    # values
    def values(self, words):
        found = []
        for word in words:
            if len(word) == 1 and word[0][0] == "expand":
                value = self.word(word[0][1])
                if isinstance(value, str):
                    found.extend(tcl_list(value))
                else:
                    found.append(value)
            else:
                found.append(self.word(word))
        return found

    def word(self, parts):
        if len(parts) == 1 and parts[0][0] == "cmd":
            return self.command_value(parts[0][1])
        text = []
        for part in parts:
            if part[0] == "text":
                text.append(part[1])
            elif part[0] == "var":
                value = self.variables.get(part[1])
                if value is None:
                    raise TclError(f"variable {part[1]} is not set in the file")
                if len(parts) == 1:
                    return value
                if not isinstance(value, str):
                    raise TclError(f"variable {part[1]} is used inside a longer word")
                text.append(value)
            elif part[0] == "expand":
                raise TclError("{*} inside a longer word")
            else:
                value = self.command_value(part[1])
                if not isinstance(value, str):
                    raise TclError("a command result is used inside a longer word")
                text.append(value)
        return "".join(text)

    def command_value(self, commands):
        if len(commands) != 1:
            raise TclError("a bracket holds more than one command")
        line, words = commands[0]
        if not words:
            return ""
        values = self.values(words)
        name = values[0]
        if not isinstance(name, str):
            raise TclError("a command name is not text")
        if name in ("get_ports", "get_pins", "get_cells", "get_nets", "get_clocks",
                    "get_lib_cells", "get_lib_pins"):
            return self.get_objects(name, values[1:])
        if name in ("all_inputs", "all_outputs"):
            direction = "input" if name == "all_inputs" else "output"
            return Objects(("port", bit) for bit, kind in self.netlist.port_bits.items()
                           if kind == direction)
        if name == "all_clocks":
            return Objects(("clock", clock) for clock in self.clocks)
        if name == "all_registers":
            return self.all_registers(values[1:])
        if name == "list":
            return " ".join(value if isinstance(value, str) else "" for value in values[1:])
        raise TclError(f"cannot evaluate [{name} ...]")

    def patterns(self, values):
        names = []
        for value in values:
            if isinstance(value, Objects):
                raise TclError("objects where names were expected")
            if isinstance(value, Unknown):
                raise TclError(value.why)
            names.extend(tcl_list(value))
        return names

    def get_objects(self, command, arguments):
        options = {}
        patterns = []
        index = 0
        while index < len(arguments):
            argument = arguments[index]
            if isinstance(argument, str) and argument in ("-hierarchical", "-hier", "-quiet",
                                                          "-nocase", "-regexp"):
                options[argument] = True
            elif isinstance(argument, str) and argument in ("-of_objects", "-filter"):
                if index + 1 >= len(arguments):
                    raise TclError(f"{command} {argument} has no value")
                options[argument] = arguments[index + 1]
                index += 1
            elif isinstance(argument, str) and argument.startswith("-") and len(argument) > 1:
                raise TclError(f"{command} option {argument} is not supported")
            else:
                patterns.append(argument)
            index += 1
        if options.get("-regexp"):
            raise TclError(f"{command} -regexp is not supported")
        nocase = bool(options.get("-nocase"))
        names = self.patterns(patterns)
        found = set()
        kind = command[4:]
        if "-of_objects" in options:
            found = self.of_objects(kind, options["-of_objects"])
            if names:
                raise TclError(f"{command} with both -of_objects and patterns")
        else:
            for pattern in names or ["*"]:
                found |= self.lookup(kind, pattern, nocase)
        if "-filter" in options:
            found = self.filtered(found, options["-filter"])
        return Objects(found)

    def lookup(self, kind, pattern, nocase):
        netlist = self.netlist
        if kind == "ports":
            regex = sdc_glob(pattern, nocase)
            return {("port", bit) for bit in netlist.port_bits
                    if regex.fullmatch(bit) or regex.fullmatch(bit.split("[")[0])}
        if kind == "cells":
            regex = sdc_glob(pattern, nocase)
            return {("cell", name) for name in netlist.instances if regex.fullmatch(name)}
        if kind == "pins":
            if "/" not in pattern:
                return set()
            cell_pattern, pin_pattern = pattern.rsplit("/", 1)
            cells = sdc_glob(cell_pattern, nocase)
            pins = sdc_glob(pin_pattern, nocase)
            found = set()
            for name, instance in netlist.instances.items():
                if cells.fullmatch(name):
                    found.update(("pin", name, pin) for pin in self.pins_of(instance)
                                 if pins.fullmatch(pin))
            return found
        if kind == "nets":
            regex = sdc_glob(pattern, nocase)
            names = set(netlist.port_bits)
            for instance in netlist.instances.values():
                names.update(instance.pins.values())
            return {("net", netlist.find(name)) for name in names if regex.fullmatch(name)}
        if kind == "clocks":
            regex = sdc_glob(pattern, nocase)
            found = {("clock", name) for name in self.clocks if regex.fullmatch(name)}
            return found or {("clock", pattern)}
        if kind == "lib_cells":
            regex = sdc_glob(pattern.rsplit("/", 1)[-1], nocase)
            return {("libcell", master) for master in self.masters() if regex.fullmatch(master)}
        if kind == "lib_pins":
            pieces = pattern.split("/")
            if len(pieces) < 2:
                return set()
            cells = sdc_glob(pieces[-2], nocase)
            pins = sdc_glob(pieces[-1], nocase)
            found = set()
            for master in self.masters():
                if cells.fullmatch(master):
                    found.update(("libpin", master, pin) for pin in self.library_pins(master)
                                 if pins.fullmatch(pin))
            return found
        raise TclError(f"get_{kind} is not supported")

    def masters(self):
        found = set(self.roles.cells)
        found.update(instance.master for instance in self.netlist.instances.values())
        return found

    def library_pins(self, master):
        cell = self.roles.cell(master) or {}
        pins = set()
        for key in ("clock", "data", "output", "enable", "test_enable", "input"):
            if cell.get(key):
                pins.add(cell[key])
        if cell.get("scan"):
            pins.update(cell["scan"].values())
        pins.update(cell.get("async") or ())
        pins.update((cell.get("pin_map") or {}).values())
        return pins

    def pins_of(self, instance):
        return set(instance.pins) | self.library_pins(instance.master)

    def of_objects(self, kind, value):
        if not isinstance(value, Objects):
            raise TclError(f"-of_objects of get_{kind} needs objects")
        found = set()
        for item in value.items:
            if kind == "pins" and item[0] == "cell":
                instance = self.netlist.instances[item[1]]
                found.update(("pin", item[1], pin) for pin in self.pins_of(instance))
            elif kind == "cells" and item[0] == "pin":
                found.add(("cell", item[1]))
            elif kind == "nets" and item[0] == "pin":
                net = self.netlist.instances[item[1]].pins.get(item[2])
                if net is not None:
                    found.add(("net", net))
            elif kind == "pins" and item[0] == "net":
                found.update(("pin", name, pin) for name, pin in self.netlist.pins_on(item[1]))
            else:
                raise TclError(f"get_{kind} -of_objects of {item[0]} is not supported")
        return found

    def filtered(self, found, expression):
        if not isinstance(expression, str):
            raise TclError("a -filter that is not text")
        alternatives = [[term.strip() for term in alternative.split("&&")]
                        for alternative in expression.split("||")]
        kept = set()
        for item in found:
            if any(all(self.term(item, term) for term in terms) for terms in alternatives):
                kept.add(item)
        return kept

    def term(self, item, term):
        match = re.fullmatch(r"(\w+)\s*(==|!=|=~|!~)\s*\"?([^\"]*)\"?", term)
        if not match:
            raise TclError(f"filter term '{term}' is not supported")
        key, operator, value = match.groups()
        if item[0] == "pin":
            properties = {"name": item[2], "full_name": f"{item[1]}/{item[2]}",
                          "lib_pin_name": item[2]}
            master = self.netlist.instances[item[1]].master
            properties["ref_name"] = master
        elif item[0] == "cell":
            master = self.netlist.instances[item[1]].master
            properties = {"name": item[1], "full_name": item[1], "ref_name": master,
                          "lib_cell": master}
        elif item[0] in ("port", "net", "clock", "libcell"):
            properties = {"name": item[1], "full_name": item[1]}
        else:
            properties = {"name": item[-1], "full_name": "/".join(item[1:])}
        if key not in properties:
            raise TclError(f"filter property {key} is not supported")
        actual = properties[key]
        if operator in ("==", "!="):
            result = actual == value
        else:
            result = sdc_glob(value).fullmatch(actual) is not None
        return result if operator in ("==", "=~") else not result

    def all_registers(self, arguments):
        mode = "cells"
        clocks = None
        index = 0
        while index < len(arguments):
            argument = arguments[index]
            if argument in ("-cells", "-data_pins", "-clock_pins", "-output_pins"):
                mode = argument[1:]
            elif argument == "-clock":
                clocks = self.patterns([arguments[index + 1]])
                index += 1
            elif argument in ("-edge_triggered", "-level_sensitive"):
                raise TclError(f"all_registers {argument} is not supported")
            else:
                raise TclError(f"all_registers argument {argument} is not supported")
            index += 1
        ports = None
        if clocks is not None:
            ports = set()
            for clock in clocks:
                if clock not in self.clocks:
                    raise TclError(f"clock {clock} is not created in the file")
                ports |= self.clocks[clock]
        found = set()
        for name, instance in self.netlist.instances.items():
            cell = self.roles.cell(instance.master)
            if cell is None or cell["kind"] not in ("flop", "latch"):
                continue
            if ports is not None:
                clock = self.verifier.register_clock(name)
                if clock[0] not in ports:
                    continue
            if mode == "cells":
                found.add(("cell", name))
            elif mode == "data_pins":
                pins = {cell["data"]} | set((cell.get("scan") or {}).values())
                found.update(("pin", name, pin) for pin in pins)
            elif mode == "clock_pins":
                found.add(("pin", name, cell.get("clock") or cell.get("enable")))
            else:
                found.add(("pin", name, cell["output"]))
        return Objects(found)

    # classification
    def is_si(self, master, pin):
        cell = self.roles.cell(master)
        return bool(cell and cell.get("scan") and pin == cell["scan"]["si"])

    def is_se(self, master, pin):
        cell = self.roles.cell(master) or {}
        return bool((cell.get("scan") and pin == cell["scan"]["se"])
                    or (cell.get("kind") == "clock_gate" and pin == cell.get("test_enable")))

    def named(self, item, cells_cover_si=True):
        kind = item[0]
        if kind == "port":
            return f"scan port {item[1]}" if item[1] in self.scan_ports else None
        if kind == "pin":
            master = self.netlist.instances[item[1]].master
            if item[1] in self.lockups:
                return f"lockup latch pin {item[1]}/{item[2]}"
            if self.is_si(master, item[2]):
                return f"scan input {item[1]}/{item[2]}"
            return None
        if kind == "cell":
            master = self.netlist.instances[item[1]].master
            if item[1] in self.lockups:
                return f"lockup latch {item[1]}"
            if cells_cover_si and self.roles.is_scan_flop(master):
                return f"scan flop {item[1]} (all its inputs, SI among them)"
            return None
        if kind == "net":
            for name, pin in self.netlist.pins_on(item[1]):
                described = self.named(("pin", name, pin))
                if described:
                    return f"net {item[1]} with {described}"
            for bit, _ in self.netlist.ports_on(item[1]):
                if bit in self.scan_ports:
                    return f"net {item[1]} with scan port {bit}"
            return None
        if kind == "clock":
            return f"clock {item[1]} (every scan hop it launches or captures)"
        if kind == "libcell":
            if item[1] in self.lockup_masters:
                return f"lockup latch cell {item[1]}"
            if self.roles.is_scan_flop(item[1]):
                return f"scan cell {item[1]} (all its arcs, SI among them)"
            return None
        if kind == "libpin":
            if item[1] in self.lockup_masters:
                return f"lockup latch pin {item[1]}/{item[2]}"
            if self.is_si(item[1], item[2]):
                return f"scan input {item[1]}/{item[2]}"
        return None

    def objects_in(self, value):
        if isinstance(value, Objects):
            return value.items
        if isinstance(value, Unknown):
            raise TclError(value.why)
        items = set()
        for name in tcl_list(value):
            if name in self.netlist.port_bits:
                items.add(("port", name))
            elif name in self.netlist.instances:
                items.add(("cell", name))
            elif "/" in name and name.rsplit("/", 1)[0] in self.netlist.instances:
                items.add(("pin", *name.rsplit("/", 1)))
            elif name in self.clocks:
                items.add(("clock", name))
            else:
                raise TclError(f"object {name} is not found in the netlist")
        return items

    # commands
    def check(self, path):
        try:
            self.script(path, 0)
        except TclError as error:
            self.findings.append(("sdc_parse", 0, str(error)))
        return self.findings

    def script(self, path, depth):
        if depth > 8:
            raise TclError(f"sources nest too deep at {path}")
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise TclError(f"cannot read {path}: {error.strerror}") from None
        self.body(text, 1, depth)

    def body(self, text, line, depth):
        for command_line, words in parse_tcl(text, line):
            if not words:
                continue
            try:
                self.command(command_line, words, depth)
            except TclError as error:
                self.findings.append(("sdc_parse", command_line, str(error)))

    def command(self, line, words, depth=0):
        head = words[0]
        name = head[0][1] if len(head) == 1 and head[0][0] == "text" else None
        if name is None:
            raise TclError("a command name that is not plain text")
        if name == "source":
            self.script(self.word(words[-1]), depth + 1)
            return
        if name == "if":
            self.branches(words, depth)
            return
        if name == "foreach" and len(words) == 4:
            variable = self.word(words[1])
            items = self.word(words[2])
            previous = self.variables.get(variable)
            for item in tcl_list(items) if isinstance(items, str) else [items]:
                self.variables[variable] = item
                self.braced_body(words[3], depth)
            if previous is not None:
                self.variables[variable] = previous
            return
        if name == "namespace" and len(words) == 4 and self.word(words[1]) == "eval":
            self.braced_body(words[3], depth)
            return
        if name in CONTROL:
            body = " ".join(part[1] for word in words[1:] for part in word if part[0] == "text")
            if any(re.search(rf"\b{command}\b", body) for command in EXCEPTIONS):
                raise TclError(f"'{name}' hides commands that the check must see")
            return
        if name == "set" and len(words) == 3:
            variable = self.word(words[1])
            try:
                self.variables[variable] = self.word(words[2])
            except TclError as error:
                self.variables[variable] = Unknown(f"variable {variable}: {error}")
            return
        if name in ("create_clock", "create_generated_clock"):
            self.create_clock(words)
            return
        if name not in EXCEPTIONS:
            return
        values = self.values(words[1:])
        if name in PATH_EXCEPTIONS:
            self.path_exception(line, name, values)
        elif name == "set_disable_timing":
            self.disable_timing(line, values)
        elif name == "set_case_analysis":
            self.case_analysis(line, values)
        else:
            self.findings.append(("sdc_exception", line, "set_clock_groups in the shift mode "
                                  "removes every scan hop between its groups"))

    # every branch is checked, since the conditions are not evaluated
    def branches(self, words, depth):
        keywords = [word[0][1] if len(word) == 1 and word[0][0] == "text" else None
                    for word in words]
        index = 1
        while index < len(words):
            if keywords[index] == "elseif":
                index += 1
            body = index + 1
            if keywords[index] != "else" and body < len(words) and keywords[body] == "then":
                body += 1
            if body >= len(words):
                raise TclError("if without a body")
            self.braced_body(words[body], depth)
            index = body + 1

    def braced_body(self, word, depth):
        if len(word) != 1 or word[0][0] != "text" or not word[0][2]:
            raise TclError("a script body that is not in braces")
        self.body(word[0][1], word[0][3], depth)

    def create_clock(self, words):
        values = []
        for word in words[1:]:
            try:
                values.append(self.word(word))
            except TclError:
                values.append(Unknown("unreadable"))
        name = None
        sources = set()
        index = 0
        while index < len(values):
            value = values[index]
            if value == "-name":
                name = values[index + 1]
                index += 2
                continue
            if isinstance(value, str) and value.startswith("-"):
                index += 2 if value not in ("-add", "-invert", "-combinational") else 1
                continue
            if isinstance(value, Objects):
                sources |= {item[1] for item in value.items if item[0] == "port"}
            elif isinstance(value, str) and value in self.netlist.port_bits:
                sources.add(value)
            index += 1
        if name is None and len(sources) == 1:
            name = next(iter(sources))
        if isinstance(name, str):
            self.clocks[name] = sources

    def report(self, line, command, item, option=""):
        described = self.named(item)
        if described:
            where = f" {option}" if option else ""
            self.findings.append(("sdc_exception", line, f"{command}{where} names {described}"))

    def path_exception(self, line, command, values):
        options = []
        index = 0
        while index < len(values):
            value = values[index]
            if isinstance(value, str) and value in PATH_OPTIONS:
                if index + 1 >= len(values):
                    raise TclError(f"{command} {value} has no value")
                items = sorted(self.objects_in(values[index + 1]))
                if not items:
                    raise TclError(f"{command} {value} matches nothing")
                options.append((value, items))
                index += 2
                continue
            if isinstance(value, str) and value == "-comment":
                index += 2
                continue
            index += 1

        # skip an exception whose endpoints are no scan endpoint
        # Every path it covers ends on one of its -to objects, so where none
        # of them is a scan input, a lockup latch, a scan cell, a scan port or
        # a clock, no scan hop is among its paths.
        ends = [item for option, items in options if option in END_OPTIONS for item in items]
        if any(option in END_OPTIONS for option, _ in options) \
                and not any(self.named(item) for item in ends):
            return
        for option, items in options:
            for item in items:
                self.report(line, command, item, option)

    def disable_timing(self, line, values):
        arcs = set()
        objects = set()
        index = 0
        while index < len(values):
            value = values[index]
            if value in ("-from", "-to"):
                arcs.add(values[index + 1])
                index += 2
                continue
            if isinstance(value, str) and value.startswith("-"):
                index += 1
                continue
            objects |= self.objects_in(value)
            index += 1
        for item in sorted(objects):
            if item[0] in ("cell", "libcell"):
                master = item[1] if item[0] == "libcell" else \
                    self.netlist.instances[item[1]].master
                lockup = item[1] in self.lockups or master in self.lockup_masters
                if lockup:
                    self.report(line, "set_disable_timing", item)
                    continue
                if self.roles.is_scan_flop(master):
                    si = self.roles.cell(master)["scan"]["si"]
                    if not arcs or si in arcs:
                        self.report(line, "set_disable_timing", item)
                continue
            self.report(line, "set_disable_timing", item)

    def case_analysis(self, line, values):
        if len(values) < 2:
            raise TclError("set_case_analysis needs a value and objects")
        for item in sorted(self.objects_in(values[1])):
            if item[0] == "port" and item[1] in self.controls:
                continue
            if item[0] == "pin":
                master = self.netlist.instances[item[1]].master
                if self.is_se(master, item[2]):
                    continue
            self.report(line, "set_case_analysis", item)


# report
def render(report):
    lines = [f"kupang-scan verify: {report['design']}"]
    figures = report["figures"]
    lines.append(f"chains {len(report['chains'])}, registers {figures.get('registers')}, "
                 f"scannable {figures.get('scannable')}, on chains {figures.get('on_chains')}, "
                 f"lockups {figures.get('lockups')}, length spread "
                 f"{figures.get('length_spread')}")
    for chain in report["chains"]:
        lines.append(f"  {chain['name']}: {chain['scan_in']} to {chain['scan_out']}, "
                     f"{chain['traced_flops']} flops, {chain['traced_lockups']} lockups traced")
    left_off = {reason: count for reason, count in figures.get("left_off", {}).items() if count}
    if left_off:
        lines.append("left off: " + ", ".join(f"{reason} {count}"
                                              for reason, count in left_off.items()))
    lines.append("checks: " + ", ".join(f"{check} {state}"
                                        for check, state in report["checks"].items()))
    if report.get("shift_timing") is None:
        lines.append("shift timing not checked (no --timing)")
    else:
        from .verify_timing import render as render_timing
        lines += render_timing(report["shift_timing"])
    shown = report["faults"][:200]
    for fault in shown:
        lines.append("FAULT " + Fault(**fault).line())
    if len(report["faults"]) > len(shown):
        lines.append(f"... {len(report['faults']) - len(shown)} more faults in the JSON report")
    lines.append(f"{len(report['faults'])} faults")
    return "\n".join(lines) + "\n"


def add_arguments(parser):
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", "--verilog", dest="netlist", help="structural Verilog netlist")
    source.add_argument("--odb", help="OpenROAD database (its netlist is written first)")
    parser.add_argument("--top", help="top module, when the netlist has several")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF whose pin directions reveal nets with two drivers")
    parser.add_argument("--library", help="scan library JSON")
    parser.add_argument("--lib", action="extend", nargs="+", default=[], metavar="F",
                        help="Liberty files, plain or gzipped, after one --lib or one each")
    parser.add_argument("--chains", required=True, help="chain file")
    parser.add_argument("--scandef", required=True, help="SCANDEF")
    parser.add_argument("--config", required=True, help="scan configuration")
    parser.add_argument("--sdc-shift", help="shift-mode SDC whose exceptions are checked")
    parser.add_argument("--out", help="folder for DESIGN.verify.json and DESIGN.verify.txt")

    # shift timing
    parser.add_argument("--timing", action="store_true",
                        help="time the scan hops in the shift mode (needs --odb)")
    parser.add_argument("--lib-fast", action="append", default=[], metavar="F",
                        help="Liberty of the fast corner, macros included")
    parser.add_argument("--lib-slow", action="append", default=[], metavar="F",
                        help="Liberty of the slow corner, macros included")
    parser.add_argument("--spef-fast", metavar="F", help="parasitics of the fast corner")
    parser.add_argument("--spef-slow", metavar="F", help="parasitics of the slow corner")
    return parser


def check_config_names(config, netlist):
    groups = [("exclude", group.get("cells", [])) for group in config.get("exclude", [])]
    groups.append(("dont_touch", (config.get("dont_touch") or {}).get("cells", [])))
    groups += [("segment", segment.get("cells", [])) for segment in config.get("segment", [])]
    for table, patterns in groups:
        for pattern in patterns:
            if not netlist.match_instances(pattern):
                raise InputError(f"[{table}] name {pattern} matches no instance of "
                                 f"{netlist.top}")


def verify(args):
    began = time.perf_counter()
    timing = None
    if getattr(args, "timing", False):
        from . import verify_timing
        timing = verify_timing.timing_inputs(args)
    chains = load_json(args.chains, "kupang-chains 1", "chain file")
    check_chain_file(chains, args.chains)
    config = load_config(args.config)
    scandef = read_scandef(args.scandef)
    roles = library_from_args(args)
    flags = {}
    with tempfile.TemporaryDirectory(prefix="kupang-verify-") as scratch:
        if args.odb:
            netlist_path, flags = netlist_from_odb(Path(args.odb), Path(scratch))
        else:
            netlist_path = Path(args.netlist)
        print(f"verify: reading {netlist_path}", flush=True)
        netlist = read_verilog(netlist_path, getattr(args, "top", None))
    print(f"verify: {len(netlist.instances)} instances, "
          f"{len(chains['chains'])} chains", flush=True)
    check_config_names(config, netlist)
    cells = config.get("cells") or {}
    lockup_masters = set(DEFAULT_LOCKUPS)
    lockup_masters.update(value for key, value in cells.items()
                          if key in ("lockup_rise", "lockup_fall"))
    lockup_masters.update(roles.lockup.values())
    for master in lockup_masters:
        if roles.kind(master) not in (None, "latch"):
            raise InputError(f"lockup cell {master} is not a latch in the scan library")

    # Take a latch that the flow resized as a lockup latch too, if it opens on
    # the same clock level and keeps the polarity.
    functions = {latch_function(roles.cell(master)) for master in lockup_masters
                 if roles.kind(master) == "latch"}
    lockup_masters.update(master for master, cell in roles.cells.items()
                          if cell.get("kind") == "latch" and latch_function(cell) in functions)
    outputs = read_lef_outputs(args.lef) if getattr(args, "lef", None) else None
    design = Design(netlist, roles, flags, outputs)
    verifier = Verifier(design, chains, scandef, config, lockup_masters)
    if args.sdc_shift and not Path(args.sdc_shift).is_file():
        raise InputError(f"cannot read shift SDC {args.sdc_shift}")
    verifier.run(args.sdc_shift)
    section = None
    log = ""
    if timing is not None:
        section, log = verify_timing.check(timing, verifier)
        for key in ("shift_hold_worst_fast_ns", "shift_setup_worst_slow_ns",
                    "hold_violation_count"):
            verifier.figures[key] = section.get(key)
    verifier.figures["runtime_s"] = round(time.perf_counter() - began, 2)
    report = {
        "format": FORMAT, "design": netlist.top,
        "inputs": {"netlist": args.netlist, "odb": args.odb, "chains": args.chains,
                   "scandef": args.scandef, "config": args.config,
                   "sdc_shift": args.sdc_shift, "timing": timing},
        "checks": verifier.checks,
        "chains": [{"name": chain["name"], "scan_in": chain["scan_in"],
                    "scan_out": chain["scan_out"],
                    "traced_flops": sum(1 for element in verifier.traces[chain["name"]]
                                        if element.kind == "flop"),
                    "traced_lockups": sum(1 for element in verifier.traces[chain["name"]]
                                          if element.kind == "lockup"),
                    "complete": chain["name"] in verifier.scan_outs_reached}
                   for chain in chains["chains"]],
        "figures": verifier.figures,
        "left_off": verifier.left_off,
        "synchronizers": verifier.synchronizers,
        "shift_timing": section,
        "faults": [fault.as_dict() for fault in verifier.faults],
    }
    return report, log


def main(args):
    try:
        report, log = verify(args)
    except InputError as error:
        print(f"kupang-scan: error: {error}", file=sys.stderr)
        return 2
    text = render(report)
    if args.out:
        out = Path(args.out)
        out.mkdir(parents=True, exist_ok=True)
        (out / f"{report['design']}.verify.json").write_text(json.dumps(report, indent=1) + "\n")
        (out / f"{report['design']}.verify.txt").write_text(text)
        if log:
            (out / f"{report['design']}.verify.timing.log").write_text(log)
    sys.stdout.write(text)
    return 1 if report["faults"] else 0


if __name__ == "__main__":
    parser = add_arguments(argparse.ArgumentParser(prog="kupang-scan verify"))
    sys.exit(main(parser.parse_args()))
