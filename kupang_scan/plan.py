# Stitch planner

import time

from .errors import InputError
from .geometry import Distance, Islands
from .plan_lockup import LockupPlanner, Names, build_elements
from .plan_model import Chain, Lockup, Plan
from .plan_order import clock_net_weight, keep_sync_inside, order_chain, path_length
from .plan_partition import build_units, check_segment, match_ports, partition
from .plan_previous import arrange_previous, check_unstitched, lockups_removed, match_previous
from .plan_refine import refine_boundaries
from .plan_rows import check_capacity
from .plan_select import check_names, check_ports, select_registers
from .plan_sync import find_runs

SHIFT_PERIOD_NS = 10.0
DEFAULT_SCAN_OUT_BUFFER = "BUFx2_ASAP7_75t_R"


def show(line):
    print(line, flush=True)


class Progress:
    def __init__(self, report=show):
        self.report = report
        self.start = time.monotonic()

    def elapsed(self):
        return time.monotonic() - self.start

    def __call__(self, message):
        if self.report:
            self.report(f"kupang-scan: {message} ({self.elapsed():.1f} s)")


def check_cells(library, config):
    cells = library["cells"]
    lockup = dict(library["lockup"], **config.lockup)
    for edge, transparent in (("rise", "low"), ("fall", "high")):
        name = lockup[edge]
        entry = cells.get(name)
        if entry is None or entry["kind"] != "latch" or entry["transparent"] != transparent:
            raise InputError(f"lockup latch {name} is not a latch transparent while the "
                             f"clock is {transparent} in the scan library")
    merged = dict(library)
    merged["lockup"] = lockup

    # scan-out buffer
    buffer = config.scan_out_buffer
    merged["scan_out_buffer_note"] = ""
    if buffer is None:
        buffer = DEFAULT_SCAN_OUT_BUFFER
        if cells.get(buffer, {}).get("kind") != "buffer":
            merged["scan_out_buffer_note"] = (
                f"the scan library has no {buffer}, so no scan-out port gets a buffer of its "
                "own; name one as scan_out_buffer under [cells]")
            buffer = ""
    if buffer:
        entry = cells.get(buffer)
        if entry is None or entry["kind"] != "buffer" or entry.get("inverting"):
            raise InputError(f"scan-out buffer {buffer} is not a non-inverting buffer in the "
                             "scan library")
    merged["scan_out_buffer"] = buffer
    return merged


def segment_registers(config, registers, left_off):
    if not config.segment:
        return []
    reasons = {item.inst.replace("\\", ""): item.reason for item in left_off}
    by_plain = {name.replace("\\", ""): register for name, register in registers.items()}
    found = []
    for name in config.segment.cells:
        register = by_plain.get(name.replace("\\", ""))
        if register is None:
            reason = reasons.get(name.replace("\\", ""), "not a register")
            raise InputError(f"segment {config.segment.name} names {name}, which cannot go "
                             f"on a chain ({reason})")
        found.append(register)
    return found


def width_function(snapshot, library):
    def width_of(master):
        size = snapshot.master_size(master)
        if size:
            return size[0]
        entry = library["cells"].get(master, {})
        if "width_um" in entry:
            return round(entry["width_um"] * snapshot.dbu)
        raise InputError(f"the width of {master} is in neither the snapshot nor the "
                         "scan library")
    return width_of


def plan_stitch(snapshot, library, config, previous=None, report=show, keep_order_margin=None):
    progress = Progress(report)
    library = check_cells(library, config)
    if previous:
        check_unstitched(snapshot, library)

    # check inputs against the design
    scan_enable_net = check_ports(snapshot, config)
    check_names(snapshot, config)
    registers, left_off, gate_edits, counted, ignored = select_registers(
        snapshot, library, config, scan_enable_net)
    progress(f"selected {len(registers)} of {counted} registers, {len(left_off)} left off, "
             f"{len(gate_edits)} clock gates to enable")
    if len(registers) < config.chains:
        raise InputError(f"{len(registers)} scannable registers cannot fill "
                         f"{config.chains} chains")
    segment = segment_registers(config, registers, left_off)
    check_segment(segment, len(registers), config.chains)
    runs = find_runs(snapshot, library, config, registers,
                     excluded={register.name for register in segment})
    progress(f"found {len(runs)} synchronizer runs"
             + (f" and a segment of {len(segment)}" if segment else ""))
    if previous:
        earlier = match_previous(previous, snapshot, library, config, registers, left_off,
                                 keep_order_margin, progress)

    rects = [macro.blocked for macro in snapshot.macros]
    distance = Distance(rects, snapshot.dbu)
    in_points = [(snapshot.ports[name].x, snapshot.ports[name].y) for name in config.scan_in]
    out_points = [(snapshot.ports[name].x, snapshot.ports[name].y) for name in config.scan_out]
    weight = clock_net_weight(snapshot.dbu)
    chains = arrange_fresh(snapshot, config, registers, runs, segment, in_points, out_points,
                           distance, weight, progress)
    if previous:
        chains, section, previous_figures = arrange_previous(
            earlier, snapshot, config, registers, runs, segment, in_points, out_points,
            distance, weight, chains, progress)

    # add lockup latches
    names = Names(snapshot.nets, snapshot.instances)
    planner = LockupPlanner(snapshot, library, names)
    lockups = []
    for chain in chains:
        lockups += build_elements(chain, planner)

    # add scan-out buffers
    buffers = [buffer for chain in chains
               if (buffer := planner.scan_out_buffer(chain, library["scan_out_buffer"]))]

    plan = Plan(snapshot.design, "stitch", chains, left_off, lockups, gate_edits,
                counted, len(registers))
    plan.edits = stitch_edits(plan, snapshot, config, scan_enable_net, names, registers)

    # check row capacity
    width_of = width_function(snapshot, library)
    swaps = [(register, register.master, register.target)
             for register in registers.values() if register.swapped]
    new_cells = [(cell.name, cell.master, cell.x, cell.y) for cell in lockups + buffers]
    needed = check_capacity(snapshot, width_of, swaps, new_cells)
    progress(f"row capacity holds {len(swaps)} swaps and {len(new_cells)} new cells "
             f"({needed} sites)")

    # collect the figures
    wire = sum(path_length(chain.units, in_points[chain.index], out_points[chain.index],
                           distance) for chain in chains)
    clocks = sorted({register.clock for register in registers.values()})
    plan.shift = {"scan_enable": config.scan_enable, "controls": config.controls,
                  "clocks": clocks, "period_ns": SHIFT_PERIOD_NS}
    plan.figures = {"registers": counted, "scannable": len(registers),
                    "chains": config.chains, "lengths": [chain.length for chain in chains],
                    "lockups": len(lockups), "swapped": len(swaps),
                    "gates_given_test_enable": len(gate_edits),
                    "scan_out_buffers": len(buffers),
                    "scan_wire_estimate_um": round(wire / snapshot.dbu, 1),
                    "runtime_s": round(progress.elapsed(), 1)}
    if previous:
        previous_figures["lockups_removed"] = lockups_removed(earlier, lockups)
        previous_figures["delay_cells_removed"] = 0
        plan.figures.update(previous_figures)
        plan.previous = section
        plan.notes.append("renamed registers are not matched, so each counts as one "
                          "register dropped and one new")
    if library["scan_out_buffer_note"]:
        plan.notes.append(library["scan_out_buffer_note"])
    if ignored:
        plan.notes.append(f"{ignored} listed instances are latches or cells that are neither "
                          "flops nor clock gates, so they stay off the chains")
    progress(f"planned {len(plan.edits)} edits")
    return plan


def arrange_fresh(snapshot, config, registers, runs, segment, in_points, out_points,
                  distance, weight, progress):
    # partition and match ports
    islands = Islands(snapshot.core, [macro.blocked for macro in snapshot.macros])
    units = build_units(registers, runs, segment)
    groups, domains = partition(units, config.chains, islands, snapshot.core)
    assignment = match_ports(groups, domains, in_points, out_points, distance)
    chains = [Chain(index, config.scan_in[index], config.scan_out[index])
              for index in range(config.chains)]
    for group, pair in zip(groups, assignment):
        chains[pair].units = group
    progress(f"partitioned {len(domains)} domains over {islands.count} islands "
             f"into {config.chains} chains")

    # order and refine chains
    ordered = {}
    for chain in chains:
        ordered[chain.index] = order_chain(chain.units, in_points[chain.index],
                                           out_points[chain.index], distance, weight)
    moved = refine_boundaries(chains, ordered, in_points, out_points, distance, weight)
    for chain in chains:
        groups_of_chain = ordered[chain.index]
        keep_sync_inside(groups_of_chain, distance, in_points[chain.index], weight)
        chain.units = [unit for group in groups_of_chain for unit in group]
    progress(f"ordered chains, {moved} registers moved across chain boundaries")
    return chains


def stitch_edits(plan, snapshot, config, scan_enable_net, names, registers):
    edits = [("begin", snapshot.design, "stitch")]
    released = []

    # swap masters
    for register in registers.values():
        if register.swapped:
            edits.append(("swap", register.name, register.master, register.target))

    # enable clock gate tests
    for gate in plan.gate_edits:
        if gate.old_net:
            edits.append(("disconnect", gate.gate, gate.pin, gate.old_net))
            released.append((gate.old_net, (gate.gate, gate.pin)))
        edits.append(("connect", gate.gate, gate.pin, scan_enable_net))

    # stitch every chain
    for chain in plan.chains:
        port = snapshot.ports[chain.scan_in]
        current = port.net
        if not current:
            current = names.net(chain.index)
            edits.append(("add_net", current))
            edits.append(("connect_port", chain.scan_in, current))
        for element in chain.elements:
            if isinstance(element, Lockup):
                element.data_net = current
                edits.append(("add_inst", element.name, element.master, element.x,
                              element.y, element.orient))
                edits.append(("add_net", element.output_net))
                edits.append(("connect", element.name, element.enable_pin, element.clock_net))
                edits.append(("connect", element.name, element.data_pin, current))
                edits.append(("connect", element.name, element.output_pin,
                              element.output_net))
                current = element.output_net
                continue
            register = element
            if register.se_net != scan_enable_net:
                if register.se_net:
                    edits.append(("disconnect", register.name, register.se_pin,
                                  register.se_net))
                    released.append((register.se_net, (register.name, register.se_pin)))
                edits.append(("connect", register.name, register.se_pin, scan_enable_net))
            if register.si_net:
                edits.append(("disconnect", register.name, register.si_pin, register.si_net))
                released.append((register.si_net, (register.name, register.si_pin)))
            edits.append(("connect", register.name, register.si_pin, current))
            if not register.output_net:
                register.output_net = names.net(chain.index)
                edits.append(("add_net", register.output_net))
                edits.append(("connect", register.name, register.output_pin,
                              register.output_net))
            current = register.output_net

        # drive the scan-out port through its buffer
        buffer = chain.out_buffer
        if buffer:
            buffer.input_net = current
            edits.append(("add_inst", buffer.name, buffer.master, buffer.x, buffer.y,
                          buffer.orient))
            edits.append(("add_net", buffer.output_net))
            edits.append(("connect", buffer.name, buffer.input_pin, current))
            edits.append(("connect", buffer.name, buffer.output_pin, buffer.output_net))
            current = buffer.output_net
        out_port = snapshot.ports[chain.scan_out]
        if out_port.net:
            old = snapshot.net(out_port.net)
            if old is not None and old.constant is None:
                functional = [load for load in old.loads if load != ("PORT", chain.scan_out)]
                if functional or (old.driver and old.driver[0] in snapshot.instances):
                    raise InputError(f"scan-out port {chain.scan_out} is on net {old.name}, "
                                     "which carries functional logic")
                plan.notes.append(f"scan-out port {chain.scan_out} leaves net {old.name} "
                                  f"driven by {old.driver[0] if old.driver else 'nothing'}")
            edits.append(("disconnect_port", chain.scan_out, out_port.net))
            released.append((out_port.net, ("PORT", chain.scan_out)))
        edits.append(("connect_port", chain.scan_out, current))

    edits += tie_removals(snapshot, released, plan)
    edits.append(("legalized",))
    return edits


def tie_removals(snapshot, released, plan):
    gone = {}
    for net_name, load in released:
        gone.setdefault(net_name, set()).add(tuple(load))
    edits = []
    for net_name, loads in gone.items():
        net = snapshot.net(net_name)
        if net is None or net.constant is None:
            continue
        remaining = [load for load in net.loads if tuple(load) not in loads]
        if remaining:
            continue
        if not net.driver:
            edits.append(("remove_net", net_name))
            continue
        tie, pin = net.driver
        if tie == "PORT" or not net.driver_master:
            plan.notes.append(f"tie cell {tie} is left on net {net_name}, which now serves "
                              "nothing, because the snapshot does not give its master")
            continue
        edits.append(("disconnect", tie, pin, net_name))
        edits.append(("remove_net", net_name))
        edits.append(("remove_inst", tie, net.driver_master))
    return edits
