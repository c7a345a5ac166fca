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


def reset_ports(snapshot, library, loads_of, drivers_of):
    # A port that reaches an asynchronous set or reset pin is a reset, and a
    # test-mode reset bypass puts it in the D cone of every register with a
    # synchronous reset, so it is no synchronizer source.
    cells = library["cells"]
    found = set()
    for port in snapshot.ports.values():
        if port.direction != "input":
            continue
        frontier = [snapshot.net(port.net)]
        for _ in range(TRACE_DEPTH):
            following = []
            for net in frontier:
                if net is None:
                    continue
                for inst, pin in net.loads:
                    instance = snapshot.instances.get(inst)
                    if instance is not None:
                        if pin in cells.get(instance.master, {}).get("async", ()):
                            found.add(port.name)
                    elif inst != "PORT" and len(loads_of.get(inst, [])) == 1:
                        following.extend(drivers_of.get(inst, []))
            frontier = following
    return found


def load_index(snapshot):
    index = {}
    for net in snapshot.nets.values():
        for inst, _pin in net.loads:
            if inst != "PORT":
                index.setdefault(inst, []).append(net)
    return index


def driver_index(snapshot):
    index = {}
    for net in snapshot.nets.values():
        if net.driver and net.driver[0] != "PORT":
            index.setdefault(net.driver[0], []).append(net)
    return index


def sources_of(net, snapshot, loads_of):
    # Walk the D cone through any gate, because a synchronizer's first stage
    # often has reset gating in front of it. A false hit only adds an
    # ordering constraint, so the walk may be generous.
    found = set()
    frontier = [net]
    seen = set()
    for _ in range(TRACE_DEPTH):
        following = []
        for current in frontier:
            if current is None or current.driver is None or current.name in seen:
                continue
            seen.add(current.name)
            inst, pin = current.driver
            if inst == "PORT":
                found.add(("port", pin))
            elif inst in snapshot.instances:
                found.add(("instance", inst))
            else:
                following.extend(loads_of.get(inst, []))
        frontier = following
    return found


def next_data_load(net, snapshot, loads_of, drivers_of):
    # Follow the stage output through buffers and inverters, since ASAP7's
    # QN-only flops put an inverter ahead of every plain D.
    for _ in range(TRACE_DEPTH):
        if net is None or len(net.loads) != 1:
            return None
        inst, pin = net.loads[0]
        if inst == "PORT" or inst in snapshot.instances:
            return inst, pin
        inputs = loads_of.get(inst, [])
        outputs = drivers_of.get(inst, [])
        if len(inputs) != 1 or len(outputs) != 1:
            return None
        net = outputs[0]
    return None


def find_runs(snapshot, library, config, registers, excluded=()):
    cells = library["cells"]
    loads_of = load_index(snapshot)
    drivers_of = driver_index(snapshot)
    quiet = set(config.scan_in) | {config.scan_enable} | set(config.shift)
    quiet |= clock_ports(snapshot, library)
    quiet |= reset_ports(snapshot, library, loads_of, drivers_of)
    runs = []
    taken = set(excluded)

    for register in registers.values():
        if register.name in taken:
            continue
        data_net = snapshot.net(register.instance.pins.get(register.data_pin))

        # check the first stage
        foreign = False
        sources = register.instance.sources
        if sources is None:
            sources = sources_of(data_net, snapshot, loads_of)
        for kind, name in sources:
            if kind == "port":
                port = snapshot.ports.get(name)
                if port is not None and port.direction == "input" and name not in quiet:
                    foreign = True
            else:
                driver = snapshot.instances.get(name)
                if driver is None:
                    continue
                entry = cells.get(driver.master, {})
                if entry.get("kind") not in ("flop", "latch"):
                    continue
                if not driver.clock or driver.clock.get("name") != register.clock:
                    foreign = True
        if not foreign:
            continue

        # follow the later stages
        run = [register]
        while True:
            load = next_data_load(snapshot.net(run[-1].output_net), snapshot, loads_of,
                                  drivers_of)
            if load is None:
                break
            inst, pin = load
            following = registers.get(inst)
            if (following is None or following.name in taken or following in run
                    or pin != following.data_pin or following.domain != register.domain):
                break
            run.append(following)
        if len(run) >= 2:
            runs.append(run)
            taken.update(stage.name for stage in run)
    return runs
