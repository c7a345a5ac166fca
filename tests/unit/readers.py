# Readers for the tool's output files

import re
import tkinter

CHANGE_LIST_TITLE = "# kupang-scan change list 1"
PROCEDURES = ["begin", "swap", "add_inst", "remove_inst", "add_net", "remove_net",
              "connect", "disconnect", "connect_port", "disconnect_port", "legalized",
              "place", "end"]


# Every edit line counts towards ks::end, ks::place included
COUNTED = ["swap", "add_inst", "remove_inst", "add_net", "remove_net", "connect", "disconnect",
           "connect_port", "disconnect_port", "place"]


class ChangeListError(AssertionError):
    pass


def counted_lines(edits):
    return sum(1 for edit in edits if edit[0] in COUNTED)


def read_change_list(path):
    """Source a change list in Tcl with recording stubs and return its edits in order."""
    text = path.read_text()
    interpreter = tkinter.Tcl()
    interpreter.eval("namespace eval ks {}; set ::ks_edits {}")
    for name in PROCEDURES:
        interpreter.eval(f"proc ks::{name} args {{ lappend ::ks_edits [list {name} {{*}}$args] }}")
    try:
        interpreter.call("source", str(path))
    except tkinter.TclError as error:
        raise ChangeListError(f"{path.name} does not source as Tcl: {error}") from None
    edits = [tuple(interpreter.splitlist(edit))
             for edit in interpreter.splitlist(interpreter.eval("set ::ks_edits"))]
    command_lines = [line for line in text.splitlines()
                     if line.strip() and not line.lstrip().startswith("#")]
    if len(command_lines) != len(edits):
        raise ChangeListError(f"{path.name} has {len(command_lines)} command lines "
                              f"but {len(edits)} edits")
    return text.splitlines()[0] if text else "", edits


class Netlist:
    """Connectivity of a snapshot, edited by a change list under its preconditions."""

    def __init__(self, snapshot, library):
        self.design = snapshot["design"]
        self.cells = library["cells"]
        self.masters = {entry["name"]: entry["master"] for entry in snapshot["instances"]}
        self.listed = set(self.masters)
        self.pins = {}
        self.ports = {}
        self.nets = set(snapshot["nets"])
        self.constants = {name: net["constant"] for name, net in snapshot["nets"].items()
                          if "constant" in net}
        for name, net in snapshot["nets"].items():
            ends = list(net["loads"]) + ([net["driver"]] if net.get("driver") else [])
            for inst, pin in ends:
                if inst == "PORT":
                    self.ports[pin] = name
                else:
                    self.pins[(inst, pin)] = name
                    self.masters.setdefault(inst, None)
            if net.get("driver_master") and net.get("driver"):
                self.masters[net["driver"][0]] = net["driver_master"]
        for port in snapshot["ports"]:
            if port.get("net"):
                self.ports[port["name"]] = port["net"]
                self.nets.add(port["net"])
        self.locations = {entry["name"]: (entry["location"][0], entry["location"][1],
                                          entry["orient"]) for entry in snapshot["instances"]}
        self.swaps = {}
        self.added = {}
        self.removed = set()
        self.legalized = False
        self.edit_count = 0

    def fail(self, edit, reason):
        raise ChangeListError(f"precondition of {' '.join(edit)} fails: {reason}")

    def apply(self, edits):
        for edit in edits:
            self.apply_one(edit)
        return self

    def apply_one(self, edit):
        command, arguments = edit[0], edit[1:]
        if command in COUNTED:
            self.edit_count += 1
        if command == "begin":
            if arguments[0] != self.design:
                self.fail(edit, f"design is {self.design}")
        elif command == "swap":
            inst, old, new = arguments
            if self.masters.get(inst) != old:
                self.fail(edit, f"master is {self.masters.get(inst)}")
            self.masters[inst] = new
            self.swaps[inst] = (old, new)
        elif command == "add_inst":
            inst, master, x, y, orient = arguments
            if inst in self.masters:
                self.fail(edit, "instance exists")
            self.masters[inst] = master
            self.added[inst] = master
            self.locations[inst] = (int(float(x)), int(float(y)), orient)
        elif command == "remove_inst":
            inst, master = arguments
            if self.masters.get(inst) != master:
                self.fail(edit, f"master is {self.masters.get(inst)}")
            if any(key[0] == inst for key in self.pins):
                self.fail(edit, "pins still connected")
            del self.masters[inst]
            self.removed.add(inst)
        elif command == "add_net":
            if arguments[0] in self.nets:
                self.fail(edit, "net exists")
            self.nets.add(arguments[0])
        elif command == "remove_net":
            net = arguments[0]
            if any(value == net for value in self.pins.values()) or net in self.ports.values():
                self.fail(edit, "net still has pins")
            self.nets.discard(net)
        elif command == "connect":
            inst, pin, net = arguments
            if inst not in self.masters:
                self.fail(edit, "no such instance")
            if (inst, pin) in self.pins:
                self.fail(edit, f"pin is on {self.pins[(inst, pin)]}")
            if net not in self.nets:
                self.fail(edit, "no such net")
            self.pins[(inst, pin)] = net
        elif command == "disconnect":
            inst, pin, net = arguments
            if self.pins.get((inst, pin)) != net:
                self.fail(edit, f"pin is on {self.pins.get((inst, pin))}")
            del self.pins[(inst, pin)]
        elif command == "connect_port":
            port, net = arguments
            if port in self.ports:
                self.fail(edit, f"port is on {self.ports[port]}")
            if net not in self.nets:
                self.fail(edit, "no such net")
            self.ports[port] = net
        elif command == "disconnect_port":
            port, net = arguments
            if self.ports.get(port) != net:
                self.fail(edit, f"port is on {self.ports.get(port)}")
            del self.ports[port]
        elif command == "legalized":
            self.legalized = True
        elif command == "place":
            inst, x, y, orient = arguments
            if inst not in self.masters:
                self.fail(edit, "no such instance")
            self.locations[inst] = (int(float(x)), int(float(y)), orient)
        elif command == "end":
            if int(arguments[0]) != self.edit_count:
                self.fail(edit, f"{self.edit_count} edits were seen")
        else:
            self.fail(edit, "unknown procedure")

    # Queries

    def cell(self, inst):
        return self.cells.get(self.masters.get(inst) or "", {})

    def sinks(self, net):
        """Every pin on NET, its driver included."""
        return [key for key, value in self.pins.items() if value == net]

    def scan_input(self, inst):
        entry = self.cell(inst)
        if entry.get("kind") == "flop" and entry.get("scan"):
            return entry["scan"]["si"]
        if entry.get("kind") == "latch" and inst.startswith("ks_lockup_"):
            return entry["data"]
        if entry.get("kind") == "buffer" and inst.startswith("ks_delay_"):
            return entry["input"]
        return None

    def scan_output(self, inst):
        return self.cell(inst).get("output")

    def past_scan_out_buffer(self, net, scan_out):
        """The net behind the stitch's scan-out buffer on NET, if NET feeds one."""
        buffers = [inst for inst, pin in self.sinks(net)
                   if inst.startswith("ks_scanout_") and pin == self.cell(inst).get("input")]
        if len(buffers) != 1:
            return None
        return self.pins.get((buffers[0], self.cell(buffers[0]).get("output")))

    def trace(self, scan_in, scan_out):
        """Follow a chain structurally from its scan-in port to its scan-out port."""
        net = self.ports.get(scan_in)
        if net is None:
            raise AssertionError(f"{scan_in} is on no net")
        order = []
        while True:
            sinks = [(inst, pin) for inst, pin in self.sinks(net)
                     if pin == self.scan_input(inst)]
            at_port = self.ports.get(scan_out) == net
            if not sinks and not at_port:
                net = self.past_scan_out_buffer(net, scan_out) or net
                at_port = self.ports.get(scan_out) == net
            if not sinks:
                if not at_port:
                    raise AssertionError(f"chain from {scan_in} stops on net {net} after "
                                         f"{order[-1:] or 'the port'}, short of {scan_out}")
                return order
            if len(sinks) > 1:
                raise AssertionError(f"net {net} forks to the scan inputs {sinks}")
            if at_port:
                raise AssertionError(f"net {net} reaches {scan_out} and {sinks[0]} both")
            inst = sinks[0][0]
            if inst in order:
                raise AssertionError(f"chain from {scan_in} loops at {inst}")
            order.append(inst)
            net = self.pins.get((inst, self.scan_output(inst)))
            if net is None:
                raise AssertionError(f"{inst} output {self.scan_output(inst)} is on no net")


# SCANDEF

def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_scandef(text):
    """Parse a SCANCHAINS section into chains with their groups in file order."""
    body = re.search(r"SCANCHAINS\s+(\d+)\s*;(.*?)END\s+SCANCHAINS", text, re.S)
    if body is None:
        raise AssertionError("no SCANCHAINS section")
    declared = int(body.group(1))
    tokens = re.sub(r"([()])", r" \1 ", body.group(2)).split()
    chains = {}
    position = 0
    current = None
    while position < len(tokens):
        token = tokens[position]
        if token == "-":
            current = {"name": unescape(tokens[position + 1]), "groups": [],
                       "start": None, "stop": None, "partition": None}
            chains[current["name"]] = current
            position += 2
        elif token == "+":
            keyword = tokens[position + 1]
            position += 2
            if keyword in ("START", "STOP"):
                owner = tokens[position]
                pin = tokens[position + 1] if tokens[position + 1] not in ("+", ";") else None
                current[keyword.lower()] = (unescape(owner), unescape(pin) if pin else None)
                position += 2 if pin else 1
            elif keyword == "PARTITION":
                current["partition"] = unescape(tokens[position])
                position += 1
                if position < len(tokens) and tokens[position] == "MAXBITS":
                    position += 2
            elif keyword in ("ORDERED", "FLOATING"):
                items = []
                while tokens[position] not in ("+", ";", "-"):
                    item = {"inst": unescape(tokens[position]), "in": None, "out": None,
                            "bits": None}
                    position += 1
                    while tokens[position] == "(":
                        key, value = tokens[position + 1], tokens[position + 2]
                        if tokens[position + 3] != ")":
                            raise AssertionError(f"bad SCANDEF item near {item['inst']}")
                        item[key.lower()] = int(value) if key == "BITS" else unescape(value)
                        position += 4
                    items.append(item)
                current["groups"].append((keyword, items))
            elif keyword == "COMMONSCANPINS":
                while tokens[position] not in ("+", ";"):
                    position += 1
            else:
                raise AssertionError(f"unexpected SCANDEF keyword {keyword}")
        elif token == ";":
            position += 1
        else:
            raise AssertionError(f"unexpected SCANDEF token {token}")
    if declared != len(chains):
        raise AssertionError(f"SCANCHAINS {declared} but {len(chains)} chains")
    return chains


def scandef_order(chain):
    """The exact order that a SCANDEF chain gives back, or an error when it gives none."""
    kinds = [kind for kind, _ in chain["groups"]]
    if kinds != ["ORDERED"]:
        raise AssertionError(f"chain {chain['name']} has groups {kinds}, so its order is "
                             "not given exactly by one ORDERED list")
    return chain["groups"][0][1]
