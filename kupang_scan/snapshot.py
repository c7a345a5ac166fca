# Design snapshot

import json
from dataclasses import dataclass, field

from .errors import InputError

FORMAT = "kupang-snapshot 1"


@dataclass
class Instance:
    name: str
    master: str
    x: int
    y: int
    orient: str
    dont_touch: bool
    fixed: bool
    pins: dict
    clock: dict | None
    gate: str | None
    arrival: dict | None
    sources: list | None = None


@dataclass
class Port:
    name: str
    direction: str
    net: str | None
    x: int
    y: int


@dataclass
class Net:
    name: str
    dont_touch: bool
    driver: tuple | None
    loads: list
    constant: int | None
    driver_master: str | None = None


@dataclass
class PortBuffer:
    name: str
    master: str
    input_pin: str
    input_net: str | None
    output_pin: str
    output_net: str | None
    fanout: int
    x: int | None = None
    y: int | None = None


@dataclass
class Row:
    name: str
    x: int
    y: int
    orient: str
    sites: int
    free: list


@dataclass
class Macro:
    name: str
    master: str
    bbox: tuple
    halo: tuple

    @property
    def blocked(self):
        left, bottom, right, top = self.halo
        x0, y0, x1, y1 = self.bbox
        return (x0 - left, y0 - bottom, x1 + right, y1 + top)


@dataclass
class Snapshot:
    path: str
    design: str
    stage: str
    dbu: int
    die: tuple
    core: tuple
    site: dict
    rows: list
    masters: dict
    macros: list
    ports: dict
    instances: dict
    nets: dict
    hops: list = field(default_factory=list)
    own_names: dict = field(default_factory=dict)
    port_buffers: list | None = None
    named_cells: dict = field(default_factory=dict)

    def master_size(self, master):
        entry = self.masters.get(master)
        if entry:
            return entry["width"], entry["height"]
        return None

    def center(self, instance):
        size = self.masters.get(instance.master)
        if size:
            return (instance.x + size["width"] // 2, instance.y + size["height"] // 2)
        return (instance.x, instance.y)

    def net(self, name):
        return self.nets.get(name) if name else None


def fail(path, message):
    raise InputError(f"snapshot {path}: {message}")


def require(path, record, key, where):
    if not isinstance(record, dict) or key not in record:
        fail(path, f"{where} has no {key}")
    return record[key]


def point(path, value, where):
    if (not isinstance(value, (list, tuple)) or len(value) != 2
            or not all(isinstance(item, (int, float)) for item in value)):
        fail(path, f"{where} is not a point")
    return int(value[0]), int(value[1])


def box(path, value, where):
    if (not isinstance(value, (list, tuple)) or len(value) != 4
            or not all(isinstance(item, (int, float)) for item in value)):
        fail(path, f"{where} is not a rectangle")
    return tuple(int(item) for item in value)


def pin_ref(path, value, where):
    if not isinstance(value, (list, tuple)) or len(value) != 2:
        fail(path, f"{where} is not an [instance, pin] pair")
    return str(value[0]), str(value[1])


def load_snapshot(path):
    try:
        with open(path) as handle:
            data = json.load(handle)
    except OSError as error:
        raise InputError(f"cannot read snapshot {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        fail(path, f"not JSON: {error}")
    return parse_snapshot(data, str(path))


def parse_snapshot(data, path="<snapshot>"):
    if not isinstance(data, dict) or data.get("format") != FORMAT:
        fail(path, f"not in the {FORMAT} format")

    dbu = require(path, data, "dbu_per_micron", "snapshot")
    if not isinstance(dbu, int) or dbu <= 0:
        fail(path, "dbu_per_micron must be a positive integer")
    site = require(path, data, "site", "snapshot")
    for key in ("width", "height"):
        value = require(path, site, key, "site")
        if not isinstance(value, int) or value <= 0:
            fail(path, f"site {key} must be a positive integer")

    # read rows
    rows = []
    for index, record in enumerate(require(path, data, "rows", "snapshot")):
        where = f"row {index}"
        origin = point(path, require(path, record, "origin", where), where)
        free = []
        for gap in record.get("free", []):
            if not isinstance(gap, (list, tuple)) or len(gap) != 2:
                fail(path, f"{where} has a free gap that is not [x0, x1]")
            free.append((int(gap[0]), int(gap[1])))
        rows.append(Row(str(require(path, record, "name", where)), origin[0], origin[1],
                        str(record.get("orient", "R0")),
                        int(require(path, record, "sites", where)), free))

    # read masters and macros
    masters = {}
    for name, record in data.get("masters", {}).items():
        masters[name] = {"width": int(require(path, record, "width", f"master {name}")),
                         "height": int(require(path, record, "height", f"master {name}"))}
    macros = []
    for index, record in enumerate(data.get("macros", [])):
        where = f"macro {index}"
        halo = record.get("halo") or [0, 0, 0, 0]
        macros.append(Macro(str(require(path, record, "name", where)),
                            str(record.get("master", "")),
                            box(path, require(path, record, "bbox", where), where),
                            box(path, halo, f"{where} halo")))

    # read ports
    ports = {}
    for index, record in enumerate(require(path, data, "ports", "snapshot")):
        where = f"port {index}"
        name = str(require(path, record, "name", where))
        location = record.get("location")
        x, y = point(path, location, f"port {name} location") if location else (0, 0)
        ports[name] = Port(name, str(record.get("direction", "input")),
                           record.get("net"), x, y)

    # read instances
    instances = {}
    for index, record in enumerate(require(path, data, "instances", "snapshot")):
        where = f"instance {index}"
        name = str(require(path, record, "name", where))
        if name in instances:
            fail(path, f"instance {name} is listed twice")
        x, y = point(path, require(path, record, "location", f"instance {name}"),
                      f"instance {name} location")
        pins = require(path, record, "pins", f"instance {name}")
        if not isinstance(pins, dict):
            fail(path, f"instance {name} pins are not a table")
        clock = record.get("clock")
        if clock is not None:
            if not isinstance(clock, dict) or clock.get("edge") not in ("rise", "fall", None):
                fail(path, f"instance {name} has a malformed clock")
        instances[name] = Instance(name, str(require(path, record, "master", f"instance {name}")),
                                   x, y, str(record.get("orient", "R0")),
                                   bool(record.get("dont_touch", False)),
                                   bool(record.get("fixed", False)),
                                   dict(pins), clock, record.get("gate"), record.get("arrival"),
                                   [tuple(source) for source in record["sources"]]
                                   if isinstance(record.get("sources"), list) else None)

    # read nets
    nets = {}
    for name, record in require(path, data, "nets", "snapshot").items():
        driver = record.get("driver")
        driver = pin_ref(path, driver, f"net {name} driver") if driver else None
        loads = [pin_ref(path, load, f"net {name} load") for load in record.get("loads", [])]
        constant = record.get("constant")
        if constant not in (None, 0, 1):
            fail(path, f"net {name} has constant {constant!r}")
        nets[name] = Net(name, bool(record.get("dont_touch", False)), driver, loads,
                         constant, record.get("driver_master"))

    # read buffers at the ports
    # Keep None where the key is missing, to tell a snapshot of an older Tcl
    # layer from one that found no buffers.
    port_buffers = None
    if "port_buffers" in data:
        if not isinstance(data["port_buffers"], list):
            fail(path, "port_buffers is not a list")
        port_buffers = [port_buffer(path, record, index)
                        for index, record in enumerate(data["port_buffers"])]

    # read cells that a previous SCANDEF names beside the sequential instances
    named_cells = data.get("named_cells", {})
    if not isinstance(named_cells, dict) or not all(
            isinstance(master, str) for master in named_cells.values()):
        fail(path, "named_cells is not a table of instance masters")

    return Snapshot(path, str(require(path, data, "design", "snapshot")),
                    str(data.get("stage", "placed")), dbu,
                    box(path, require(path, data, "die", "snapshot"), "die"),
                    box(path, require(path, data, "core", "snapshot"), "core"),
                    dict(site), rows, masters, macros, ports, instances, nets,
                    list(data.get("hops") or []), dict(data.get("own_names") or {}),
                    port_buffers, dict(named_cells))


def port_buffer(path, record, index):
    where = f"port buffer {index}"
    name = str(require(path, record, "name", where))
    where = f"port buffer {name}"
    input_pin, input_net = pin_net(path, require(path, record, "input", where), f"{where} input")
    output_pin, output_net = pin_net(path, require(path, record, "output", where),
                                     f"{where} output")
    fanout = require(path, record, "fanout", where)
    if not isinstance(fanout, int) or isinstance(fanout, bool) or fanout < 0:
        fail(path, f"{where} fanout must be a count")
    location = [record.get(key) for key in ("x", "y")]
    if location != [None, None] and not all(isinstance(value, int) and not isinstance(value, bool)
                                            for value in location):
        fail(path, f"{where} needs both x and y in database units, or neither")
    return PortBuffer(name, str(require(path, record, "master", where)), input_pin, input_net,
                      output_pin, output_net, fanout, *location)


def pin_net(path, value, where):
    if (not isinstance(value, (list, tuple)) or len(value) != 2
            or not isinstance(value[0], str) or not isinstance(value[1], (str, type(None)))):
        fail(path, f"{where} is not a [pin, net] pair")
    return value[0], value[1]
