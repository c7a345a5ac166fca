# Reorder planner

import json
from dataclasses import dataclass, field

from .errors import InputError, PlanningError
from .geometry import BucketGrid, Distance
from .plan import SHIFT_PERIOD_NS, Progress, check_cells, show, width_function
from .plan_hold import GUARD_SPREADS, DelaySizer, HoldModel, sample
from .plan_lockup import LockupPlanner, Names, lockup_needed
from .plan_model import Chain, Lockup, Plan, Register, Unit
from .plan_previous import plain, reorder_homes, reorder_section
from .plan_rows import RowRoom
from .plan_sync import find_runs

CHAINS_FORMAT = "kupang-chains 1"

# A predicted hold miss costs as much scan wire as its repair is worth: so
# much for each delay cell it needs, or more where only a lockup latch serves.
# A routed delay cell of the full-size link block cost 1.9 um of scan wire,
# while its reorder moves cost 5.3 um for each delay cell they saved.
DELAY_CELL_UM = 2.0
LOCKUP_UM = 40.0

# A hop left to the flow's hold repair costs the detour of its buffer, 1.1 um
# on average at full size, where the flow placed it between the two pins.
FLOW_BUFFER_UM = 1.1

# No repair after the pass sees a port hop, so it is repaired to four times
# the margin. Its launch is timed from another clock's mean arrival, which
# moves after routing: one repaired to the margin alone routed 11 ps short,
# and one repaired to twice the margin 21 ps short.
PORT_MARGIN_FACTOR = 4.0

# A hop from a scan-in port that two delay cells cannot repair stays open,
# because no lockup latch can follow a port.
OPEN_PORT_HOP_UM = 200.0

NEIGHBOURS = 8
ROUNDS = 6

# Delay cells go to the nearest free spot, at most this far from the launching
# register by Manhattan distance. A latch that the chain rules need may go further.
DELAY_REACH_UM = 10.0
LOCKUP_REACH_UM = 20.0


@dataclass
class DelayCell:
    name: str
    master: str
    x: int
    y: int
    orient: str
    output_net: str


@dataclass
class PortLaunch:
    name: str
    output_net: str
    x: int
    y: int


@dataclass
class PortCapture:
    name: str
    x: int
    y: int


@dataclass
class Hop:
    launch: object
    capture: object
    hold: float | None
    setup: float | None
    measured: bool
    delays: list = field(default_factory=list)
    reason: str = ""


def load_chain_file(path):
    try:
        with open(path) as handle:
            data = json.load(handle)
    except OSError as error:
        raise InputError(f"cannot read chain file {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise InputError(f"chain file {path} is not JSON: {error}")
    if not isinstance(data, dict) or data.get("format") != CHAINS_FORMAT:
        raise InputError(f"chain file {path} is not in the {CHAINS_FORMAT} format")
    if not isinstance(data.get("chains"), list) or not data["chains"]:
        raise InputError(f"chain file {path} holds no chains")
    return data


# Synchronizer runs are found as in the stitch, on nets whose scan inputs are
# left out, so that each stage again feeds only the next.
class NetView:

    def __init__(self, snapshot, scan_pins):
        self.ports = snapshot.ports
        self.instances = snapshot.instances
        self.nets = {}
        for name, net in snapshot.nets.items():
            loads = [load for load in net.loads if tuple(load) not in scan_pins
                     and not load[0].startswith(("ks_lockup_", "ks_scanout_", "ks_delay_"))]
            self.nets[name] = type(net)(net.name, net.dont_touch, net.driver, loads,
                                        net.constant, net.driver_master)

    def net(self, name):
        return self.nets.get(name) if name else None


class Reorder:

    def __init__(self, snapshot, library, config, chain_data, report):
        self.snapshot = snapshot
        self.flow_hold_repair = False
        self.left_to_flow = 0
        self.not_left = {}
        self.taken_back = 0
        self.library = library
        self.config = config
        self.progress = Progress(report)
        self.margin = config.hold_margin_ns
        self.port_margin = PORT_MARGIN_FACTOR * self.margin
        self.period = float(chain_data.get("shift", {}).get("period_ns") or SHIFT_PERIOD_NS)
        self.distance = Distance([macro.blocked for macro in snapshot.macros], snapshot.dbu)
        self.cell_penalty = DELAY_CELL_UM * snapshot.dbu
        self.flow_penalty = FLOW_BUFFER_UM * snapshot.dbu
        self.lockup_penalty = LOCKUP_UM * snapshot.dbu
        self.open_port_penalty = OPEN_PORT_HOP_UM * snapshot.dbu
        self.sizer = DelaySizer(library)
        self.chain_data = chain_data
        self.homes = {}

    # Reading the chains

    def register(self, name):
        instance = self.snapshot.instances[name]
        entry = self.library["cells"].get(instance.master, {})
        if entry.get("kind") != "flop" or not entry.get("scan"):
            raise InputError(f"chain cell {name} is a {instance.master}, not a scan flop")
        clock = instance.clock or {}
        if not clock.get("name") or clock.get("edge") not in ("rise", "fall"):
            raise InputError(f"chain cell {name} shows no single shift clock edge")
        return Register(
            name=name, master=instance.master, target=instance.master, instance=instance,
            clock=clock["name"], edge=clock["edge"], pin_edge=entry["edge"],
            point=self.snapshot.center(instance), clock_pin=entry["clock"],
            data_pin=entry["data"], output_pin=entry["output"], si_pin=entry["scan"]["si"],
            se_pin=entry["scan"]["se"], inverting=bool(entry["inverting"]),
            output_net=instance.pins.get(entry["output"]),
            clock_net=instance.pins.get(entry["clock"]),
            si_net=instance.pins.get(entry["scan"]["si"]),
            se_net=instance.pins.get(entry["scan"]["se"]))

    def old_lockup(self, chain, name, launch):
        instance = self.snapshot.instances[name]
        entry = self.library["cells"].get(instance.master, {})
        if entry.get("kind") != "latch":
            raise InputError(f"chain cell {name} is listed as a lockup latch but is a "
                             f"{instance.master}")
        return Lockup(name=name, master=instance.master, chain=chain, launch=launch,
                      capture=None, clock_net=instance.pins.get(entry["enable"]),
                      data_net=instance.pins.get(entry["data"]),
                      output_net=instance.pins.get(entry["output"]), x=instance.x,
                      y=instance.y, orient=instance.orient, data_pin=entry["data"],
                      enable_pin=entry["enable"], output_pin=entry["output"],
                      inverting=bool(entry["inverting"]))

    def read_chains(self):
        if self.chain_data.get("design") != self.snapshot.design:
            raise InputError(f"the chain file is for {self.chain_data.get('design')}, the "
                             f"database holds {self.snapshot.design}")
        self.chains = []
        self.old_elements = {}
        self.registers = {}
        self.old_lockups = {}
        for index, record in enumerate(self.chain_data["chains"]):
            for key in ("scan_in", "scan_out"):
                if record.get(key) not in self.snapshot.ports:
                    raise InputError(f"chain {record.get('name')} names port "
                                     f"{record.get(key)}, which is not in the design")
            chain = Chain(index, record["scan_in"], record["scan_out"])
            elements = []
            previous = None
            for cell in record.get("cells", []):
                name = cell.get("inst")
                if name not in self.snapshot.instances:
                    raise InputError(f"the chain file names {name}, which is not a "
                                     "sequential instance of the database")
                if name in self.registers or name in self.old_lockups:
                    raise InputError(f"the chain file names {name} twice")
                if cell.get("kind") == "lockup":
                    if previous is None:
                        raise InputError(f"lockup latch {name} has no launching register")
                    lockup = self.old_lockup(index, name, previous)
                    self.old_lockups[name] = lockup
                    elements.append(lockup)
                else:
                    register = self.register(name)
                    self.registers[name] = register
                    elements.append(register)
                    previous = register
            chain.flops = [element for element in elements if isinstance(element, Register)]
            if not chain.flops:
                raise InputError(f"chain {record.get('name')} holds no register")
            self.old_elements[index] = elements
            self.chains.append(chain)
        self.progress(f"read {len(self.chains)} chains of {len(self.registers)} registers "
                      f"and {len(self.old_lockups)} lockup latches")

    # Measured hops and the model

    def length_um(self, a, b):
        return self.distance(self.point(a), self.point(b)) / self.snapshot.dbu

    @staticmethod
    def point_of(element):
        if isinstance(element, Register):
            return element.instance.x, element.instance.y
        return element.x, element.y

    @staticmethod
    def point(element):
        if isinstance(element, Register):
            return element.point
        return (element.x, element.y)

    def read_hops(self):
        self.measured = {}
        for record in self.snapshot.hops:
            key = (record.get("from"), record.get("to"))
            self.measured[key] = (record.get("hold_fast"), record.get("setup_slow"))
        samples = []
        for elements in self.old_elements.values():
            for launch, capture in zip(elements, elements[1:]):
                if not (isinstance(launch, Register) and isinstance(capture, Register)):
                    continue
                if launch.edge != capture.edge or self.buffered(launch, capture):
                    continue
                hold, setup = self.measured.get((launch.name, capture.name), (None, None))
                if hold is None and setup is None:
                    continue
                samples.append(sample(launch, capture, self.length_um(launch, capture),
                                      hold, setup))
        hops = sum(len(elements) - 1 for elements in self.old_elements.values())
        timed = sum(1 for hold, _ in self.measured.values() if hold is not None)
        if hops and not timed:
            raise PlanningError(f"the shift view timed none of the {hops} hops of the chain "
                                "file, so no hold slack can be predicted")
        self.model = HoldModel(samples, self.period)
        fit = self.model.hold
        groups = ", ".join(f"{group} {fit.intercepts[group] * 1000:.1f} ps "
                           f"(rms {fit.rms[group] * 1000:.1f} ps, {fit.counts[group]} hops)"
                           for group in sorted(fit.intercepts))
        self.progress(f"fitted the hold model on {fit.count} hops: {groups}, "
                      f"{fit.slope * 1000:.3f} ps/um")

    def delayed(self, element):
        net = self.snapshot.net(self.input_net(element))
        driver = net.driver if net is not None else None
        return bool(driver and driver[0].startswith("ks_delay_"))

    def buffered(self, launch, capture):
        net = self.snapshot.net(self.input_net(capture))
        if net is None or net.name == launch.output_net:
            return ""
        driver = net.driver[0] if net.driver else "nothing"
        return f"its input net {net.name} is driven by {driver}, not by {launch.name}"

    @staticmethod
    def input_pin(element):
        return element.si_pin if isinstance(element, Register) else element.data_pin

    def input_net(self, element):
        if isinstance(element, Register):
            return element.si_net
        return element.data_net

    # Blocks and pinned hops

    def find_fixed(self):
        scan_pins = {(name, register.si_pin) for name, register in self.registers.items()}
        view = NetView(self.snapshot, scan_pins)
        runs = find_runs(view, self.library, self.config, self.registers)
        self.sync = {}
        self.block_of = {}
        for index, run in enumerate(runs):
            for position, register in enumerate(run):
                self.sync[register.name] = position < len(run) - 1
                self.block_of[register.name] = ("sync", index)
        if self.config.segment:
            for name in self.config.segment.cells:
                if name in self.registers:
                    self.block_of[name] = ("segment", 0)

        # pin hops that cannot be rewired
        self.pinned = {}
        for elements in self.old_elements.values():
            for launch, capture in zip(elements, elements[1:]):
                reason = self.pin_reason(launch, capture)
                if reason:
                    self.pinned[(launch.name, capture.name)] = reason
        self.fixed = set(self.block_of)
        for launch, capture in self.pinned:
            self.fixed.update((launch, capture))

        # hold both neighbours of a pinned lockup latch
        # The flow's repair may have buffered a latch's nets, so the latch can
        # neither be removed nor rewired, and no register may enter its hop.
        for elements in self.old_elements.values():
            for index, element in enumerate(elements):
                if isinstance(element, Register) or element.name not in self.fixed:
                    continue
                neighbours = elements[max(index - 1, 0):index + 2]
                self.fixed.update(neighbour.name for neighbour in neighbours)
                if len(neighbours) == 3:
                    self.pinned[(neighbours[0].name, neighbours[2].name)] = \
                        f"lockup latch {element.name} has nets that the flow buffered"
        self.progress(f"kept {len(runs)} synchronizer runs whole, {len(self.pinned)} hops "
                      f"and {len(self.fixed)} registers in place")

    def pin_reason(self, launch, capture):
        if isinstance(launch, Register):
            net = self.snapshot.net(launch.output_net)
            if net is not None and net.dont_touch:
                return f"scan net {net.name} is dont-touch"
        net = self.snapshot.net(self.input_net(capture))
        if net is not None and net.dont_touch:
            return f"scan net {net.name} is dont-touch"
        if self.delayed(capture):
            return "its delay cells come from an earlier reorder"
        buffered = self.buffered(launch, capture)
        if buffered:
            return buffered
        for element in (launch, capture):
            instance = self.snapshot.instances[element.name]
            if instance.dont_touch or self.config.is_dont_touch(element.name):
                return f"{element.name} is dont-touch"
        return ""

    # Buffers at the scan ports

    def find_port_runs(self):
        by_output = {}
        for buffer in self.snapshot.port_buffers or []:
            entry = self.library["cells"].get(buffer.master, {})
            if entry.get("kind") == "buffer" and buffer.fanout == 1 and buffer.output_net:
                by_output[buffer.output_net] = buffer
        self.in_runs = {}
        self.out_runs = {}
        for index, elements in self.old_elements.items():
            chain = self.chains[index]
            self.in_runs[index] = self.run_between(
                by_output, self.snapshot.ports[chain.scan_in].net, self.input_net(elements[0]))
            self.out_runs[index] = self.run_between(
                by_output, elements[-1].output_net, self.snapshot.ports[chain.scan_out].net)
        self.port_launches = {chain.index: self.port_launch(chain) for chain in self.chains}
        runs = [run for run in (*self.in_runs.values(), *self.out_runs.values()) if run]
        self.progress(f"found runs of buffers at {len(runs)} scan ports, "
                      f"{sum(map(len, runs))} buffers in all")

    @staticmethod
    def run_between(by_output, start, end):
        run = []
        net = end
        while net != start:
            buffer = by_output.get(net)
            if buffer is None or len(run) > len(by_output):
                return None
            run.insert(0, buffer)
            net = buffer.input_net
        return run

    def unbuffered_end(self, port, net, cell):
        if self.snapshot.port_buffers is None:
            raise InputError(f"snapshot {self.snapshot.path} has no port_buffers, so the cells "
                             f"between port {port} and chain cell {cell} are unknown; write "
                             "the snapshot again with this version of the Tcl layer")
        self.progress(f"port {port} does not reach {cell} through buffers with a fanout of "
                      f"one alone, so the new chain end is joined to the port's own net {net}")

    # Exchange the output nets of the old and new last register where the
    # scan-out port's net carries the port's name, because a written netlist
    # would join a net of that name to the port again. Loads go with their
    # register, and scan inputs are left to the rewiring of the chain.
    def exchange_port_nets(self):
        disconnects, connects = [], []
        scan_pins = {(element.name, self.input_pin(element))
                     for elements in self.old_elements.values() for element in elements}
        for chain in self.chains:
            old = self.old_elements[chain.index][-1]
            new = chain.elements[-1]
            port = self.snapshot.ports[chain.scan_out]
            if (old.name == new.name or self.out_runs[chain.index] != []
                    or port.net != chain.scan_out):
                continue
            old_net, new_net = old.output_net, new.output_net
            if new_net in self.snapshot.ports:
                raise PlanningError(f"{new.name} would take port {chain.scan_out} from "
                                    f"{old.name}, but its own net {new_net} carries the "
                                    "name of a port as well")

            # move every load but the scan-out port and the scan inputs
            moves = [(old.name, old.output_pin, old_net, new_net),
                     (new.name, new.output_pin, new_net, old_net)]
            for source, target in ((old_net, new_net), (new_net, old_net)):
                net = self.snapshot.net(source)
                for inst, pin in net.loads if net else []:
                    if (inst, pin) == ("PORT", chain.scan_out) or (inst, pin) in scan_pins:
                        continue
                    moves.append((inst, pin, source, target))
            for inst, pin, source, target in moves:
                if inst == "PORT":
                    disconnects.append(("disconnect_port", pin, source))
                    connects.append(("connect_port", pin, target))
                else:
                    disconnects.append(("disconnect", inst, pin, source))
                    connects.append(("connect", inst, pin, target))
            old.output_net, new.output_net = new_net, old_net
            self.progress(f"port {chain.scan_out} keeps its net, which {new.name} now drives "
                          f"in place of {old.name}")
        return disconnects, connects

    # Hop cost

    def predict(self, launch, capture):
        if launch is None or capture is None:
            return None, None
        key = (launch.name, capture.name)
        if key in self.measured:
            hold, setup = self.measured[key]
            if hold is not None:
                return hold, setup
        both = isinstance(launch, Register) and isinstance(capture, Register)
        if both and lockup_needed(launch, capture):
            return None, None
        if isinstance(launch, Lockup):
            return self.model.predict(None, None, self.length_um(launch, capture),
                                      half_cycle=True)
        if isinstance(capture, Lockup):
            return self.model.predict(None, None, self.length_um(launch, capture),
                                      same_clock_pin=True)
        half = launch.edge == "fall" and capture.edge == "rise"
        return self.model.predict(launch, capture, self.length_um(launch, capture),
                                  half_cycle=half)

    def cost(self, chain, launch, capture):
        start = self.in_points[chain] if launch is None else launch.point
        end = self.out_points[chain] if capture is None else capture.point
        value = self.distance(start, end)
        if launch is None and capture is not None:
            hold, _, _ = self.predict_port(self.chains[chain], capture)
            if hold is not None:
                deficit = self.port_deficit(hold)
                if deficit is None:
                    return value + self.open_port_penalty
                if deficit > 0:
                    value += self.penalty(deficit)
            return value
        hold, _ = self.predict(launch, capture)
        if hold is not None and hold < self.margin:
            value += self.penalty(self.margin - hold, self.left_to_flow_hop(launch, capture))
        return value

    # A port hop aims at the port margin, or at what two delay cells give
    # where that still reaches the margin. None means it cannot be repaired.
    def port_deficit(self, hold):
        deficit = self.port_margin - hold
        if deficit <= self.sizer.capacity:
            return deficit
        if self.margin - hold <= self.sizer.capacity:
            return self.sizer.capacity
        return None

    def open_port_reason(self, hold):
        return (f"the port hop needs {(self.margin - hold) * 1000:.0f} ps, more than two delay "
                f"cells give ({self.sizer.capacity * 1000:.0f} ps)")

    def penalty(self, deficit, by_flow=False):
        if deficit > self.sizer.capacity:
            return self.lockup_penalty
        cells = len(self.sizer.choose(deficit)[0])
        return (self.flow_penalty if by_flow else self.cell_penalty) * cells

    def left_to_flow_hop(self, launch, capture):
        return (self.flow_hold_repair and isinstance(launch, Register)
                and isinstance(capture, Register) and launch.clock == capture.clock)

    # Moves

    def locate(self):
        self.where = {}
        for chain in self.chains:
            for index, register in enumerate(chain.flops):
                self.where[register.name] = (chain.index, index)

    def run_bounds(self):
        self.bounds = {}
        for chain in self.chains:
            flops = chain.flops
            start = 0
            for index in range(1, len(flops) + 1):
                if index == len(flops) or flops[index].domain != flops[start].domain:
                    for position in range(start, index):
                        self.bounds[flops[position].name] = (start, index)
                    start = index

    def neighbour(self, chain, index):
        flops = self.chains[chain].flops
        return flops[index] if 0 <= index < len(flops) else None

    def slot_allowed(self, chain, left, right):
        if left is None or right is None:
            return True
        if (left.name, right.name) in self.pinned:
            return False
        block = self.block_of.get(left.name)
        return block is None or block != self.block_of.get(right.name)

    def ends_well(self, chain):
        return not self.sync.get(self.chains[chain].flops[-1].name, False)

    def relocation(self, register, target):
        chain, index = self.where[register.name]
        flops = self.chains[chain].flops
        if target in (index, index + 1):
            return None
        before = self.neighbour(chain, index - 1)
        after = self.neighbour(chain, index + 1)
        left = self.neighbour(chain, target - 1)
        right = self.neighbour(chain, target) if target < len(flops) else None
        if not self.slot_allowed(chain, left, right):
            return None
        old = (self.cost(chain, before, register) + self.cost(chain, register, after)
               + self.cost(chain, left, right))
        new = (self.cost(chain, before, after) + self.cost(chain, left, register)
               + self.cost(chain, register, right))
        return new - old

    def apply_relocation(self, register, target):
        chain, index = self.where[register.name]
        flops = self.chains[chain].flops
        flops.pop(index)
        flops.insert(target - 1 if target > index else target, register)
        low, high = min(index, target), max(index, target)
        for position in range(low, min(high + 1, len(flops))):
            self.where[flops[position].name] = (chain, position)
        return index

    def swap_delta(self, first, second):
        chain_a, a = self.where[first.name]
        chain_b, b = self.where[second.name]
        if chain_a == chain_b and abs(a - b) == 1:
            if b < a:
                first, second, a, b = second, first, b, a
            before = self.neighbour(chain_a, a - 1)
            after = self.neighbour(chain_a, b + 1)
            old = (self.cost(chain_a, before, first) + self.cost(chain_a, first, second)
                   + self.cost(chain_a, second, after))
            new = (self.cost(chain_a, before, second) + self.cost(chain_a, second, first)
                   + self.cost(chain_a, first, after))
            return new - old
        pa, na = self.neighbour(chain_a, a - 1), self.neighbour(chain_a, a + 1)
        pb, nb = self.neighbour(chain_b, b - 1), self.neighbour(chain_b, b + 1)
        old = (self.cost(chain_a, pa, first) + self.cost(chain_a, first, na)
               + self.cost(chain_b, pb, second) + self.cost(chain_b, second, nb))
        new = (self.cost(chain_a, pa, second) + self.cost(chain_a, second, na)
               + self.cost(chain_b, pb, first) + self.cost(chain_b, first, nb))
        return new - old

    def apply_swap(self, first, second):
        chain_a, a = self.where[first.name]
        chain_b, b = self.where[second.name]
        self.chains[chain_a].flops[a] = second
        self.chains[chain_b].flops[b] = first
        self.where[first.name] = (chain_b, b)
        self.where[second.name] = (chain_a, a)
        self.bounds[first.name], self.bounds[second.name] = \
            self.bounds[second.name], self.bounds[first.name]

    def misses(self):
        found = []
        for chain in self.chains:
            flops = chain.flops
            hold, _, _ = self.predict_port(chain, flops[0])
            if hold is not None and hold < self.port_margin:
                found.append((None, flops[0]))
            for index in range(1, len(flops)):
                hold, _ = self.predict(flops[index - 1], flops[index])
                if hold is not None and hold < self.margin:
                    found.append((flops[index - 1], flops[index]))
        return found

    def candidates(self, register):
        chain, index = self.where[register.name]
        start, end = self.bounds[register.name]
        flops = self.chains[chain].flops
        moves = []

        # place it after a register of its run that is clocked no earlier
        arrival = self.arrival(register)
        run = [flops[position] for position in range(start, end) if position != index]
        later = sorted(run, key=lambda other: abs(self.arrival(other) - arrival))
        targets = {start}
        for other in later[:NEIGHBOURS]:
            position = self.where[other.name][1]
            targets.update((position, position + 1))
        for other in self.near(register):
            other_chain, position = self.where[other.name]
            if other_chain == chain and start <= position < end:
                targets.update((position, position + 1))
            elif other.name not in self.fixed and self.may_leave(register, other):
                moves.append(("swap", other))
        for target in sorted(targets):
            if start <= target <= end:
                moves.append(("relocate", target))
        return moves

    # A register on the chain that the previous SCANDEF gives it stays there.
    def at_home(self, register):
        home = self.homes.get(plain(register.name))
        return home is not None and home == self.chains[self.where[register.name][0]].scan_in

    def may_leave(self, register, other):
        if self.where[register.name][0] == self.where[other.name][0]:
            return True
        return not (self.at_home(register) or self.at_home(other))

    def arrival(self, register):
        values = register.instance.arrival or {}
        return float(values.get("fast") or 0.0)

    def near(self, register):
        grid, members = self.grids[register.domain]
        return [members[index] for index in grid.nearest(register.point, NEIGHBOURS + 1)
                if members[index] is not register]

    def search(self):
        self.in_points = [(self.snapshot.ports[chain.scan_in].x,
                           self.snapshot.ports[chain.scan_in].y) for chain in self.chains]
        self.out_points = [(self.snapshot.ports[chain.scan_out].x,
                            self.snapshot.ports[chain.scan_out].y) for chain in self.chains]
        self.locate()
        self.run_bounds()
        domains = {}
        for register in self.registers.values():
            domains.setdefault(register.domain, []).append(register)
        self.grids = {domain: (BucketGrid([member.point for member in members]), members)
                      for domain, members in domains.items()}
        self.moved = set()
        before = len(self.misses())
        for _ in range(ROUNDS):
            improved = 0
            for launch, capture in self.misses():
                for register in (capture, launch):
                    if register is None or register.name in self.fixed:
                        continue
                    if self.improve(register):
                        improved += 1
                        break
            if not improved:
                break
        after = len(self.misses())
        self.progress(f"reordered {len(self.moved)} registers: predicted hold misses "
                      f"{before} before and {after} after")
        return before, after

    def improve(self, register):
        best = None
        for kind, value in self.candidates(register):
            if kind == "relocate":
                delta = self.relocation(register, value)
            else:
                delta = self.swap_delta(register, value)
            if delta is not None and delta < 0 and (best is None or delta < best[0]):
                best = (delta, kind, value)
        if best is None:
            return False
        _, kind, value = best
        chain = self.where[register.name][0]
        if kind == "relocate":
            index = self.apply_relocation(register, value)
            if not self.ends_well(chain):
                position = self.where[register.name][1]
                self.apply_relocation(register, index + 1 if index > position else index)
                return False
            self.moved.add(register.name)
        else:
            other_chain = self.where[value.name][0]
            self.apply_swap(register, value)
            if not (self.ends_well(chain) and self.ends_well(other_chain)):
                self.apply_swap(register, value)
                return False
            self.moved.update((register.name, value.name))
        return True

    # Lockups and repairs

    def build_elements(self):
        names = Names(self.taken_nets, self.taken_instances)
        self.names = names
        planner = LockupPlanner(self.snapshot, self.library, names)
        self.lockup_planner = planner
        old_by_launch = {}
        for lockup in self.old_lockups.values():
            old_by_launch[lockup.launch.name] = lockup
        self.kept_lockups = set()
        self.new_lockups = []
        for chain in self.chains:
            elements = []
            previous = None
            for register in chain.flops:
                if previous is not None and lockup_needed(previous, register):
                    elements.append(self.lockup_for(chain.index, previous, register,
                                                    old_by_launch, planner))
                elements.append(register)
                previous = register
            chain.elements = elements

        # seat the new latches in free sites
        reach = round(LOCKUP_REACH_UM * self.snapshot.dbu)
        for lockup in self.new_lockups:
            if not self.seat(lockup, reach):
                dbu = self.snapshot.dbu
                raise PlanningError(
                    f"no room for lockup latch {lockup.name} within {LOCKUP_REACH_UM:g} um of "
                    f"({lockup.x / dbu:.3f}, {lockup.y / dbu:.3f}) um, beside "
                    f"{lockup.launch.name}")

    def seat(self, cell, reach):
        spot = self.room.take(cell.x, cell.y, self.width_of(cell.master), reach)
        if spot is None:
            return False
        cell.x, cell.y, cell.orient = spot
        return True

    def lockup_for(self, chain, launch, capture, old_by_launch, planner, note=""):
        old = old_by_launch.get(launch.name)
        wanted = self.library["lockup"][launch.pin_edge]
        cells = self.library["cells"]

        # reuse the latch the flow may have resized
        same_kind = old is not None and cells.get(old.master, {}).get("transparent") == \
            cells.get(wanted, {}).get("transparent")
        if old is not None and old.name not in self.kept_lockups and same_kind:
            old.capture = capture
            old.chain = chain
            old.note = note
            self.kept_lockups.add(old.name)
            return old
        lockup = planner.make(chain, launch, capture)
        lockup.note = note
        self.new_lockups.append(lockup)
        return lockup

    def repair(self):
        self.hops = []
        self.open_hold = []
        self.delay_cells = []
        self.skew_lockups = 0
        for chain in self.chains:
            hop = self.judge_port(chain)
            if hop is not None:
                if hop.hold is not None and hop.hold < self.port_margin and not hop.delays:
                    self.open_hold.append(hop)
                self.hops.append(hop)
            elements = chain.elements
            index = 1
            while index < len(elements):
                launch, capture = elements[index - 1], elements[index]
                hop = self.judge(chain, launch, capture)
                if hop.hold is not None and hop.hold < self.margin and not hop.delays:
                    lockup = self.skew_lockup(chain, launch, capture, hop)
                    if lockup is not None:
                        elements.insert(index, lockup)
                        continue
                    self.open_hold.append(hop)
                self.hops.append(hop)
                index += 1
            hop = self.judge_out_port(chain)
            if hop is not None:
                if hop.hold is not None and hop.hold < self.port_margin and not hop.delays:
                    self.open_hold.append(hop)
                self.hops.append(hop)

    def judge(self, chain, launch, capture):
        key = (launch.name, capture.name)
        if key in self.measured and self.measured[key][0] is None:
            hop = Hop(launch, capture, None, None, True, reason="not timed in the shift view")
            self.open_hold.append(hop)
            return hop
        hold, setup = self.predict(launch, capture)
        hop = Hop(launch, capture, hold, setup, key in self.measured)
        if hold is None:
            return hop
        if hold >= self.margin:
            return hop
        pinned = self.pinned.get((launch.name, capture.name))
        if pinned:
            hop.reason = pinned
            return hop
        deficit = self.margin - hold
        if deficit > self.sizer.capacity:
            hop.reason = (f"the skew needs {deficit * 1000:.0f} ps, more than two delay cells "
                          f"give ({self.sizer.capacity * 1000:.0f} ps)")
            return hop

        # The flow's own repair puts its buffer between the two pins and lets
        # the legalizer shift the neighbours, which costs less scan wire than a
        # free site found with every other cell held.
        if self.left_to_flow_hop(launch, capture):
            if key not in self.not_left:
                hop.reason = "left to the flow's hold repair, which times hops within one clock"
                self.left_to_flow += 1
                return hop
            self.taken_back += 1
        names, fast, slow = self.sizer.choose(deficit)
        if setup is not None and setup - slow < 0:
            hop.reason = (f"{len(names)} delay cells would break shift setup at the slow "
                          f"corner ({setup:.3f} ns of setup slack, {slow:.3f} ns of delay)")
            return hop

        # Take the least delay that has room near the capturing register. A
        # crowded row only costs this hop, which the flow's hold repair then gets.
        for names, fast, slow in self.sizer.covering(deficit):
            if setup is not None and setup - slow < 0:
                continue
            hop.delays = self.delay_cells_for(chain.index, launch, capture, names)
            if hop.delays:
                break
        if not hop.delays:
            hop.reason = (f"no room for a delay cell near {capture.name} within "
                          f"{DELAY_REACH_UM:g} um")
            self.no_room += 1
            return hop
        hop.hold = hold + fast
        hop.setup = None if setup is None else setup - slow
        self.delay_cells += hop.delays
        return hop

    # The scan-in port launches at the mean clock arrival, so a first register
    # clocked late misses hold, and neither the search nor the flow's repair
    # sees the hop. A new first register gets the old one's slack, moved by
    # the difference in clock arrival and wire.
    def port_launch(self, chain):
        port = self.snapshot.ports[chain.scan_in]
        run = self.in_runs[chain.index]
        if run:
            buffer = run[-1]
            x, y = (buffer.x, buffer.y) if buffer.x is not None else (port.x, port.y)
            return PortLaunch(chain.scan_in, buffer.output_net, x, y)
        return PortLaunch(chain.scan_in, port.net, port.x, port.y)

    def predict_port(self, chain, first):
        launch = self.port_launches[chain.index]
        old = self.old_elements[chain.index][0]
        hold, setup = self.measured.get((chain.scan_in, old.name), (None, None))
        if hold is None or first.name == old.name:
            return hold, setup, ""
        if first.edge != old.edge:
            return None, None, (f"the first register changed from the {old.edge} to the "
                                f"{first.edge} edge, so the old slack does not carry over")
        start = (launch.x, launch.y)
        wire = (self.distance(start, first.point) - self.distance(start, old.point)) \
            / self.snapshot.dbu
        fit = self.model.hold
        hold += (self.arrival(old) - self.arrival(first) + fit.slope * wire
                 - GUARD_SPREADS * fit.spread("tree"))
        if setup is not None:
            setup += self.model.setup.slope * wire
        return hold, setup, ""

    def judge_port(self, chain):
        first = chain.elements[0]
        launch = self.port_launches[chain.index]
        hold, setup, why = self.predict_port(chain, first)
        if hold is None:
            if why:
                hop = Hop(launch, first, None, None, False, reason=why)
                self.open_hold.append(hop)
                return hop
            return None
        hop = Hop(launch, first, hold, setup, first.name == self.old_elements[chain.index][0].name)
        if hold >= self.port_margin:
            return hop
        net = self.snapshot.net(first.si_net)
        if net is not None and net.dont_touch:
            hop.reason = f"scan net {net.name} is dont-touch"
            return hop
        deficit = self.port_deficit(hold)
        if deficit is None:
            hop.reason = self.open_port_reason(hold)
            return hop

        names, fast, slow = self.sizer.choose(deficit)
        if setup is not None and setup - slow < 0:
            hop.reason = (f"{len(names)} delay cells would break shift setup at the slow "
                          f"corner ({setup:.3f} ns of setup slack, {slow:.3f} ns of delay)")
            return hop

        # place the delay cells beside the first register
        for names, fast, slow in self.sizer.covering(deficit):
            if setup is not None and setup - slow < 0:
                continue
            hop.delays = self.delay_cells_at(chain.index, *self.point_of(first),
                                             self.width_of(first.master), names,
                                             (launch.x, launch.y))
            if hop.delays:
                break
        if not hop.delays:
            hop.reason = (f"no room for a delay cell near {first.name} within "
                          f"{DELAY_REACH_UM:g} um")
            self.no_room += 1
            return hop
        hop.hold = hold + fast
        hop.setup = None if setup is None else setup - slow
        self.delay_cells += hop.delays
        return hop

    # The last register launches into the scan-out port, so a new last register
    # clocked earlier than the old one loses hold there. It gets the old one's
    # slack, moved by the difference in clock arrival and wire.
    def predict_out_port(self, chain, last):
        old = self.old_elements[chain.index][-1]
        hold, setup = self.measured.get((old.name, chain.scan_out), (None, None))
        if hold is None or last.name == old.name:
            return hold, setup, ""
        if not (isinstance(last, Register) and isinstance(old, Register)) or \
                last.edge != old.edge:
            return None, None, (f"the last cell changed from {old.name} to {last.name} on "
                                "another edge, so the old slack does not carry over")
        end = self.out_points[chain.index]
        wire = (self.distance(last.point, end) - self.distance(old.point, end)) \
            / self.snapshot.dbu
        fit = self.model.hold
        hold += (self.arrival(last) - self.arrival(old) + fit.slope * wire
                 - GUARD_SPREADS * fit.spread("tree"))
        if setup is not None:
            setup += self.model.setup.slope * wire
        return hold, setup, ""

    def judge_out_port(self, chain):
        last = chain.elements[-1]
        end = PortCapture(chain.scan_out, *self.out_points[chain.index])
        hold, setup, why = self.predict_out_port(chain, last)
        if hold is None:
            if why:
                hop = Hop(last, end, None, None, False, reason=why)
                self.open_hold.append(hop)
                return hop
            return None
        hop = Hop(last, end, hold, setup,
                  last.name == self.old_elements[chain.index][-1].name)
        if hold >= self.port_margin:
            return hop
        reason = self.out_port_kept(chain, last)
        if reason:
            hop.reason = reason
            return hop
        deficit = self.port_deficit(hold)
        if deficit is None:
            hop.reason = self.open_port_reason(hold)
            return hop

        # place the delay cells beside the last register
        for names, fast, slow in self.sizer.covering(deficit):
            if setup is not None and setup - slow < 0:
                continue
            hop.delays = self.delay_cells_at(chain.index, *self.point_of(last),
                                             self.width_of(last.master), names,
                                             self.out_points[chain.index])
            if hop.delays:
                break
        if not hop.delays:
            if setup is not None and all(setup - slow < 0
                                         for _, _, slow in self.sizer.covering(deficit)):
                names, _, slow = self.sizer.choose(deficit)
                hop.reason = (f"{len(names)} delay cells would break shift setup at the slow "
                              f"corner ({setup:.3f} ns of setup slack, {slow:.3f} ns of delay)")
            else:
                hop.reason = (f"no room for a delay cell near {last.name} within "
                              f"{DELAY_REACH_UM:g} um")
                self.no_room += 1
            return hop
        hop.hold = hold + fast
        hop.setup = None if setup is None else setup - slow
        self.delay_cells += hop.delays
        return hop

    # A delay cell on the scan-out hop hangs between the last register and the
    # port's buffers, or the port itself. A port whose net carries its name
    # keeps that net, which a written netlist would join to the port again.
    def out_port_kept(self, chain, last):
        if not isinstance(last, Register):
            return f"{last.name} ends the chain and is no register"
        net = self.snapshot.net(last.output_net)
        if net is not None and net.dont_touch:
            return f"scan net {net.name} is dont-touch"
        instance = self.snapshot.instances[last.name]
        if instance.dont_touch or self.config.is_dont_touch(last.name):
            return f"{last.name} is dont-touch"
        port = self.snapshot.ports[chain.scan_out]
        run = self.out_runs[chain.index]
        if not run and port.net == chain.scan_out:
            return (f"port {chain.scan_out} is on a net of its own name, which must stay on "
                    "the port")
        if run is None and self.snapshot.port_buffers is None:
            return f"the cells between {last.name} and port {chain.scan_out} are unknown"
        return ""

    def skew_lockup(self, chain, launch, capture, hop):
        if not hop.reason.startswith("the skew needs"):
            return None
        if not (isinstance(launch, Register) and isinstance(capture, Register)):
            hop.reason += ", and no lockup latch can go next to a lockup latch"
            return None
        if self.sync.get(launch.name):
            hop.reason += ", and no lockup latch can go inside a synchronizer"
            return None
        note = f"skew {(self.margin - hop.hold) * 1000:.0f} ps"
        master = self.library["lockup"][launch.pin_edge]
        x, y, _ = self.lockup_planner.place(launch, master)
        reach = round(DELAY_REACH_UM * self.snapshot.dbu)
        if self.room.find(x, y, self.width_of(master), reach) is None:
            hop.reason += (f", and there is no room for a lockup latch near {launch.name} "
                           f"within {DELAY_REACH_UM:g} um")
            return None
        lockup = self.lockup_for(chain.index, launch, capture, {}, self.lockup_planner, note)
        self.seat(lockup, reach)
        self.skew_lockups += 1
        return lockup

    # Place the cells side by side in one free gap beside the capturing
    # register, where they add the least wire on the way from the launching one.
    # The functional net then reaches as far as it did without them.
    def delay_cells_for(self, chain, launch, capture, masters):
        x, y = self.point_of(capture)
        return self.delay_cells_at(chain, x, y, 0, masters, self.point_of(launch))

    def delay_cells_at(self, chain, x, y, offset, masters, toward=None):
        widths = [self.width_of(master) for master in masters]
        x += offset
        spot = self.room.take(x, y, sum(widths), round(DELAY_REACH_UM * self.snapshot.dbu),
                              toward)
        if spot is None:
            return []
        x, y, orient = spot
        cells = []
        for master, width in zip(masters, widths):
            name = self.names.instance("ks_delay", chain)
            cells.append(DelayCell(name, master, x, y, orient, self.names.net(chain)))
            x += width
        return cells

    # Edits

    def edits(self):
        edits = [("begin", self.snapshot.design, "reorder")]
        disconnects, connects = self.exchange_port_nets()
        hop_of = {id(hop.capture): hop for hop in self.hops}
        out_hops = {chain.index: hop for chain in self.chains for hop in self.hops
                    if isinstance(hop.capture, PortCapture) and hop.capture.name == chain.scan_out}
        kept = set(self.kept_lockups)

        # A hop that the pass keeps keeps its nets, with any buffers that the
        # flow put on it (at the scan ports too).
        old_before = {}
        old_last = {}
        for index, elements in self.old_elements.items():
            previous = ("port", self.chains[index].scan_in)
            for element in elements:
                old_before[element.name] = previous
                previous = element.name
            old_last[index] = previous

        # find the wanted input net of every element
        for chain in self.chains:
            first = self.old_elements[chain.index][0]
            run = self.in_runs[chain.index]
            source = self.snapshot.ports[chain.scan_in].net
            if run:
                source = run[-1].output_net
            elif run is None and chain.elements[0].name != first.name:
                self.unbuffered_end(chain.scan_in, source, first.name)
            previous = ("port", chain.scan_in)
            for element in chain.elements:
                hop = hop_of.get(id(element))
                kept_hop = (element.name in old_before and old_before[element.name] == previous
                            and not (hop and hop.delays))
                previous = element.name
                if kept_hop:
                    source = element.output_net
                    continue
                wanted = hop.delays[-1].output_net if hop and hop.delays else source
                current = self.input_net(element) if (
                    isinstance(element, Register) or element.name in kept) else None
                if current != wanted:
                    if current:
                        disconnects.append(("disconnect", element.name,
                                            self.input_pin(element), current))
                    connects.append(("connect", element.name, self.input_pin(element),
                                     wanted))
                source = element.output_net

            # drive the scan-out port through its buffers
            last = chain.elements[-1]
            port = self.snapshot.ports[chain.scan_out]
            run = self.out_runs[chain.index]
            out_hop = out_hops.get(chain.index)
            if out_hop is not None and out_hop.delays and run:
                buffer = run[0]
                disconnects.append(("disconnect", buffer.name, buffer.input_pin,
                                    buffer.input_net))
                connects.append(("connect", buffer.name, buffer.input_pin,
                                 out_hop.delays[-1].output_net))
            elif out_hop is not None and out_hop.delays:
                if port.net:
                    disconnects.append(("disconnect_port", chain.scan_out, port.net))
                connects.append(("connect_port", chain.scan_out, out_hop.delays[-1].output_net))
            elif old_last[chain.index] != last.name and run:
                buffer = run[0]
                disconnects.append(("disconnect", buffer.name, buffer.input_pin,
                                    buffer.input_net))
                connects.append(("connect", buffer.name, buffer.input_pin, last.output_net))
            elif old_last[chain.index] != last.name and port.net != last.output_net:
                if run is None:
                    self.unbuffered_end(chain.scan_out, port.net, old_last[chain.index])
                if port.net:
                    disconnects.append(("disconnect_port", chain.scan_out, port.net))
                connects.append(("connect_port", chain.scan_out, last.output_net))
        edits += disconnects

        # remove lockups that no hop needs
        self.removed_lockups = [lockup for name, lockup in sorted(self.old_lockups.items())
                                if name not in kept]
        for lockup in self.removed_lockups:
            for pin, net in ((lockup.enable_pin, lockup.clock_net),
                             (lockup.data_pin, lockup.data_net),
                             (lockup.output_pin, lockup.output_net)):
                if net:
                    edits.append(("disconnect", lockup.name, pin, net))
            if lockup.output_net:
                edits.append(("remove_net", lockup.output_net))
            edits.append(("remove_inst", lockup.name, lockup.master))

        # add lockups and delay cells
        for lockup in self.new_lockups:
            edits.append(("add_inst", lockup.name, lockup.master, lockup.x, lockup.y,
                          lockup.orient))
            edits.append(("add_net", lockup.output_net))
            edits.append(("connect", lockup.name, lockup.enable_pin, lockup.clock_net))
            edits.append(("connect", lockup.name, lockup.output_pin, lockup.output_net))
        for hop in self.hops:
            if not hop.delays:
                continue
            source = hop.launch.output_net
            for cell in hop.delays:
                entry = self.library["cells"][cell.master]
                edits.append(("add_inst", cell.name, cell.master, cell.x, cell.y, cell.orient))
                edits.append(("add_net", cell.output_net))
                edits.append(("connect", cell.name, entry["input"], source))
                edits.append(("connect", cell.name, entry["output"], cell.output_net))
                source = cell.output_net
        edits += connects
        edits.append(("legalized",))
        return edits

    # Figures

    def figures(self, before_misses, predicted_misses):
        measured = [hold for (launch, capture), (hold, _) in self.measured.items()
                    if hold is not None]
        predicted = [hop.hold for hop in self.hops if hop.hold is not None]
        wire_before = sum(self.distance(self.point(a), self.point(b))
                          for elements in self.old_elements.values()
                          for a, b in zip(elements, elements[1:]))
        wire_after = sum(self.distance(self.point(a), self.point(b))
                         for chain in self.chains
                         for a, b in zip(chain.elements, chain.elements[1:]))
        dbu = self.snapshot.dbu
        return {
            "registers": len(self.registers), "chains": len(self.chains),
            "lengths": [len(chain.flops) for chain in self.chains],
            "lockups": sum(1 for chain in self.chains for element in chain.elements
                           if isinstance(element, Lockup)),
            "lockups_added": len(self.new_lockups),
            "lockups_removed": len(self.removed_lockups),
            "lockups_for_skew": self.skew_lockups,
            "delay_cells": len(self.delay_cells),
            "hops_without_room": self.no_room,
            "hops_left_to_flow": self.left_to_flow,
            "hops_not_left_to_flow": self.taken_back,
            "registers_moved": len(self.moved),
            "hops": sum(1 for hop in self.hops if not isinstance(hop.launch, PortLaunch)
                        and not isinstance(hop.capture, PortCapture)),
            "port_hops": sum(1 for hop in self.hops if isinstance(hop.launch, PortLaunch)),
            "scan_out_hops": sum(1 for hop in self.hops if isinstance(hop.capture, PortCapture)),
            "hold_margin_ns": self.margin,
            "shift_hold_worst_before_ns": round(min(measured), 4) if measured else None,
            "hops_below_margin_before": sum(1 for hold in measured if hold < self.margin),
            "shift_hold_worst_predicted_ns": round(min(predicted), 4) if predicted else None,
            "hops_below_margin_predicted": sum(1 for hold in predicted if hold < self.margin),
            "misses_before_reorder_predicted": before_misses,
            "misses_after_reorder_predicted": predicted_misses,
            "scan_wire_estimate_before_um": round(wire_before / dbu, 1),
            "scan_wire_estimate_um": round(wire_after / dbu, 1),
            "hold_model": self.model.describe(),
        }


# A hop that the flow view rejected (not_left, keyed by launch and capture) is
# repaired by the pass. The search still charges it as the flow's, so that it
# finds the order on which the flow view was checked.
def plan_reorder(snapshot, library, config, chain_data, report=show, flow_hold_repair=False,
                 not_left=None, previous=None):
    library = check_cells(library, config)
    planner = Reorder(snapshot, library, config, chain_data, report)
    planner.flow_hold_repair = flow_hold_repair
    planner.left_to_flow = 0
    planner.not_left = dict(not_left or {})
    if planner.not_left and not flow_hold_repair:
        raise InputError("a flow view is given without --flow-hold-repair")
    planner.width_of = width_function(snapshot, library)
    own = snapshot.own_names or {}
    planner.taken_nets = set(snapshot.nets) | set(own.get("nets", []))
    planner.taken_instances = set(snapshot.instances) | set(own.get("instances", []))

    # read the chains and the timer's hops
    planner.read_chains()
    if previous:
        earlier, planner.homes = reorder_homes(previous, snapshot, config, planner.registers)
        planner.progress(f"read {earlier.register_count} registers of {previous}, which keep "
                         "their chains")
    planner.read_hops()
    planner.find_fixed()
    planner.find_port_runs()

    # reorder, then repair what still misses
    before, after = planner.search()
    planner.room = RowRoom(snapshot)
    planner.no_room = 0
    planner.build_elements()
    planner.repair()
    edits = planner.edits()
    planner.progress(f"placed {len(planner.new_lockups)} lockup latches and "
                     f"{len(planner.delay_cells)} delay cells in free sites, "
                     f"{planner.no_room} hops without room")

    chains = planner.chains
    for chain in chains:
        chain.units = [Unit([register]) for register in chain.flops]
    lockups = [element for chain in chains for element in chain.elements
               if isinstance(element, Lockup)]
    plan = Plan(snapshot.design, "reorder", chains, [], lockups, [],
                len(planner.registers), len(planner.registers))
    plan.edits = edits
    plan.shift = dict(chain_data.get("shift", {}))
    plan.open_hold = [{"from": hop.launch.name, "to": hop.capture.name,
                       "slack_ns": None if hop.hold is None else round(hop.hold, 4),
                       "reason": hop.reason} for hop in planner.open_hold]
    plan.figures = planner.figures(before, after)
    if previous:
        plan.previous, figures = reorder_section(earlier, chains, config)
        plan.figures.update(figures)
        planner.progress(f"{figures['registers_changed_chain']} registers of {previous} are on "
                         f"another chain and {figures['registers_changed_position']} out of "
                         "their order")
    plan.figures["runtime_s"] = round(planner.progress.elapsed(), 1)
    planner.progress(f"planned {len(edits)} edits: {len(planner.new_lockups)} lockup latches "
                     f"added, {len(planner.removed_lockups)} removed, "
                     f"{len(planner.delay_cells)} delay cells, {len(plan.open_hold)} hops "
                     f"left open ({planner.left_to_flow} of them to the flow's hold repair, "
                     f"{planner.taken_back} taken back by the flow view)")
    return plan
