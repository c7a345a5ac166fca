# Register selection

from .errors import InputError
from .plan_model import GateEdit, LeftOff, Register

OWN_PREFIXES = ("ks_lockup_", "ks_scanout_", "ks_delay_")


def check_ports(snapshot, config):
    wanted = [(config.scan_enable, "input", "scan enable")]
    wanted += [(port, "input", "scan-in") for port in config.scan_in]
    wanted += [(port, "output", "scan-out") for port in config.scan_out]
    wanted += [(port, "input", "test control") for port in config.shift]
    for name, direction, role in wanted:
        port = snapshot.ports.get(name)
        if port is None:
            raise InputError(f"{role} port {name} is not a port of {snapshot.design}")
        if port.direction != direction:
            raise InputError(f"{role} port {name} is an {port.direction} port, "
                             f"not an {direction} port")
    if not snapshot.ports[config.scan_enable].net:
        raise InputError(f"scan enable port {config.scan_enable} is on no net")
    return snapshot.ports[config.scan_enable].net


def check_names(snapshot, config):
    missing = config.unmatched(snapshot.instances)
    if missing:
        shown = ", ".join(missing[:5])
        more = f" and {len(missing) - 5} more" if len(missing) > 5 else ""
        raise InputError(f"scan configuration {config.path}: {shown}{more} "
                         f"match no instance of {snapshot.design}")


def no_twin_detail(entry):
    if entry.get("async"):
        return "asynchronous pins " + ", ".join(entry["async"])
    if entry.get("data") is None:
        return "next state is not a plain function of one data pin"
    return "no scan cell with the same edge and output polarity"


def gate_blocker(instance, gates, library, config, scan_enable_net, snapshot):
    seen = set()
    name = instance.gate
    while name:
        if name in seen:
            raise InputError(f"clock gates above {instance.name} form a loop at {name}")
        seen.add(name)
        gate = gates.get(name)
        if gate is None:
            raise InputError(f"{instance.name} is behind {name}, which the snapshot does "
                             "not list as a clock gate")
        entry = library["cells"][gate.master]
        pin = entry.get("test_enable")
        current = gate.pins.get(pin) if pin else None
        if current != scan_enable_net:
            if not pin:
                return name
            if gate.dont_touch or config.is_dont_touch(name):
                return name
        name = gate.gate
    return None


def gate_chain(instance, gates):
    seen = []
    name = instance.gate
    while name and name not in seen:
        seen.append(name)
        name = gates[name].gate
    return seen


def select_registers(snapshot, library, config, scan_enable_net):
    cells = library["cells"]
    registers = {}
    left_off = []
    gates = {}
    counted = 0
    ignored = 0

    # sort the listed instances
    flops = []
    for instance in snapshot.instances.values():
        if instance.name.startswith(OWN_PREFIXES):
            raise InputError(f"{snapshot.design} already holds {instance.name}, so it has "
                             "been stitched before; give stitch --previous instead")
        entry = cells.get(instance.master)
        if entry is None:
            raise InputError(f"instance {instance.name} has master {instance.master}, "
                             "which no Liberty file defines")
        if entry["kind"] == "clock_gate":
            gates[instance.name] = instance
        elif entry["kind"] == "flop":
            flops.append((instance, entry))
        else:
            ignored += 1

    for instance, entry in flops:
        counted += 1
        name = instance.name
        reason = None
        detail = ""
        output_net = snapshot.net(instance.pins.get(entry.get("output")))
        clock = instance.clock or {}
        exclusion = config.exclusion(name)

        # apply reasons in order
        if exclusion:
            reason, detail = "excluded", exclusion.reason
        elif instance.dont_touch or config.is_dont_touch(name):
            reason = "dont_touch"
        elif output_net is not None and output_net.dont_touch:
            reason, detail = "dont_touch_net", output_net.name
        elif not (entry.get("scan") or entry.get("twin")):
            reason, detail = "no_scan_twin", no_twin_detail(entry)
        else:
            blocker = gate_blocker(instance, gates, library, config, scan_enable_net, snapshot)
            if blocker:
                reason, detail = "gate_dont_touch", blocker
            elif not clock or not clock.get("name") or not clock.get("count", 1):
                if instance.gate:
                    raise InputError(f"{name} is behind clock gate {instance.gate} and shows "
                                     "no clock in shift mode")
                reason = "no_shift_clock"
            elif clock.get("count", 1) > 1:
                reason = "multiple_shift_clocks"
            elif not clock.get("from_port", True) or clock.get("edge") not in ("rise", "fall"):
                reason = "clock_not_from_port"

        if reason:
            left_off.append(LeftOff(name, instance.master, reason, detail))
            continue

        # refuse a clock pin without a net
        clock_net = instance.pins.get(entry["clock"])
        if not clock_net:
            raise InputError(f"{name} shows shift clock {clock['name']}, but the snapshot "
                             f"puts no net on its clock pin {entry['clock']}")

        target = entry["twin"] if not entry.get("scan") else instance.master
        twin = cells[target]
        registers[name] = Register(
            name=name, master=instance.master, target=target, instance=instance,
            clock=clock["name"], edge=clock["edge"], pin_edge=twin["edge"],
            point=snapshot.center(instance), clock_pin=twin["clock"], data_pin=entry["data"],
            output_pin=twin["output"], si_pin=twin["scan"]["si"], se_pin=twin["scan"]["se"],
            inverting=bool(twin["inverting"]), output_net=instance.pins.get(entry["output"]),
            clock_net=clock_net,
            si_net=instance.pins.get(twin["scan"]["si"]) if entry.get("scan") else None,
            se_net=instance.pins.get(twin["scan"]["se"]) if entry.get("scan") else None)

    # find gates needing test control
    gate_edits = []
    wanted = []
    for register in registers.values():
        for name in gate_chain(register.instance, gates):
            if name not in wanted:
                wanted.append(name)
    for name in wanted:
        gate = gates[name]
        pin = cells[gate.master]["test_enable"]
        current = gate.pins.get(pin)
        if current == scan_enable_net:
            continue
        net = snapshot.net(current)
        if current and (net is None or net.constant is None):
            raise InputError(f"clock gate {name} has its test enable {pin} on {current}, "
                             "which is neither a constant nor the scan enable")
        gate_edits.append(GateEdit(name, gate.master, pin, current))

    return registers, left_off, gate_edits, counted, ignored
