# Synchronizer runs

TRACE_DEPTH = 4


def clock_ports(snapshot, library):
    cells = library["cells"]
    clock_names = {instance.clock["name"] for instance in snapshot.instances.values()
                   if instance.clock and instance.clock.get("name")}
    found = {name for name in snapshot.ports if name in clock_names}
    for port in snapshot.ports.values():
        net = snapshot.net(port.net)
        if net is None:
            continue
        for inst, pin in net.loads:
            instance = snapshot.instances.get(inst)
            if instance is None:
                continue
            entry = cells.get(instance.master, {})
            if pin in (entry.get("clock"), entry.get("enable") if entry.get("kind") == "latch"
                       else None):
                found.add(port.name)
    return found


def load_index(snapshot):
    index = {}
    for net in snapshot.nets.values():
        for inst, _pin in net.loads:
            if inst != "PORT":
                index.setdefault(inst, []).append(net)
    return index


def source_of(net, snapshot, loads_of):
    for _ in range(TRACE_DEPTH):
        if net is None or net.driver is None:
            return None
        inst, pin = net.driver
        if inst == "PORT":
            return ("port", pin)
        if inst in snapshot.instances:
            return ("instance", inst)
        inputs = loads_of.get(inst, [])
        if len(inputs) != 1:
            return None
        net = inputs[0]
    return None


def find_runs(snapshot, library, config, registers, excluded=()):
    cells = library["cells"]
    loads_of = load_index(snapshot)
    quiet = set(config.scan_in) | {config.scan_enable} | set(config.shift)
    quiet |= clock_ports(snapshot, library)
    runs = []
    taken = set(excluded)

    for register in registers.values():
        if register.name in taken:
            continue
        data_net = snapshot.net(register.instance.pins.get(register.data_pin))
        source = source_of(data_net, snapshot, loads_of)
        if source is None:
            continue

        # check the first stage
        kind, name = source
        if kind == "port":
            port = snapshot.ports.get(name)
            if port is None or port.direction != "input" or name in quiet:
                continue
        else:
            driver = snapshot.instances[name]
            entry = cells.get(driver.master, {})
            if entry.get("kind") not in ("flop", "latch"):
                continue
            if driver.clock and driver.clock.get("name") == register.clock:
                continue

        # follow the later stages
        run = [register]
        while True:
            output = snapshot.net(run[-1].output_net)
            if output is None or len(output.loads) != 1:
                break
            inst, pin = output.loads[0]
            following = registers.get(inst)
            if (following is None or following.name in taken or following in run
                    or pin != following.data_pin or following.domain != register.domain):
                break
            run.append(following)
        if len(run) >= 2:
            runs.append(run)
            taken.update(stage.name for stage in run)
    return runs
