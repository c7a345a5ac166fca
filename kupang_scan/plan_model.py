# Plan records

from dataclasses import dataclass, field


@dataclass
class Register:
    name: str
    master: str
    target: str
    instance: object
    clock: str
    edge: str
    pin_edge: str
    point: tuple
    clock_pin: str
    data_pin: str
    output_pin: str
    si_pin: str
    se_pin: str
    inverting: bool
    output_net: str | None = None
    clock_net: str | None = None
    si_net: str | None = None
    se_net: str | None = None

    @property
    def domain(self):
        return (self.clock, self.edge)

    @property
    def swapped(self):
        return self.master != self.target


@dataclass
class LeftOff:
    inst: str
    master: str
    reason: str
    detail: str = ""


@dataclass
class Unit:
    registers: list
    kind: str = "single"

    @property
    def domain(self):
        return self.registers[0].domain

    @property
    def entry(self):
        return self.registers[0].point

    @property
    def exit(self):
        return self.registers[-1].point

    # Ends of a hop as point and clock net
    @property
    def head(self):
        return self.entry, getattr(self.registers[0], "clock_net", None)

    @property
    def tail(self):
        return self.exit, getattr(self.registers[-1], "clock_net", None)

    @property
    def size(self):
        return len(self.registers)

    @property
    def middle(self):
        points = [register.point for register in self.registers]
        return (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))


@dataclass
class Lockup:
    name: str
    master: str
    chain: int
    launch: Register
    capture: Register
    clock_net: str
    data_net: str
    output_net: str
    x: int
    y: int
    orient: str
    data_pin: str
    enable_pin: str
    output_pin: str
    inverting: bool
    note: str = ""

    @property
    def crossing(self):
        text = (f"{self.launch.clock} {self.launch.edge} to "
                f"{self.capture.clock} {self.capture.edge}")
        return f"{text}, {self.note}" if self.note else text


@dataclass
class ScanOutBuffer:
    name: str
    master: str
    chain: int
    input_net: str
    output_net: str
    x: int
    y: int
    orient: str
    input_pin: str
    output_pin: str


@dataclass
class Chain:
    index: int
    scan_in: str
    scan_out: str
    units: list = field(default_factory=list)
    elements: list = field(default_factory=list)
    out_buffer: ScanOutBuffer | None = None

    @property
    def name(self):
        return f"chain{self.index}"

    @property
    def registers(self):
        return [register for unit in self.units for register in unit.registers]

    @property
    def length(self):
        return sum(unit.size for unit in self.units)


@dataclass
class GateEdit:
    gate: str
    master: str
    pin: str
    old_net: str | None


@dataclass
class Plan:
    design: str
    pass_name: str
    chains: list
    left_off: list
    lockups: list
    gate_edits: list
    registers_total: int
    scannable: int
    edits: list = field(default_factory=list)
    open_hold: list = field(default_factory=list)
    figures: dict = field(default_factory=dict)
    notes: list = field(default_factory=list)
    shift: dict = field(default_factory=dict)
    previous: dict | None = None
