# Lockup latches

from .plan_model import Lockup, ScanOutBuffer


def lockup_needed(launch, capture):
    if launch.edge == "fall":
        return capture.edge == "fall" and launch.clock != capture.clock
    if capture.edge == "rise":
        return launch.clock != capture.clock
    return True


class LockupPlanner:
    def __init__(self, snapshot, library, names):
        self.snapshot = snapshot
        self.library = library
        self.names = names
        self.core = snapshot.core

    def width(self, master):
        size = self.snapshot.master_size(master)
        if size:
            return size[0]
        return round(self.library["cells"][master]["width_um"] * self.snapshot.dbu)

    def place(self, launch, master):
        instance = launch.instance
        x = instance.x + self.width(launch.target)
        if x + self.width(master) > self.core[2]:
            x = instance.x - self.width(master)
        return x, instance.y, instance.orient

    def make(self, chain, launch, capture):
        # The latch sits on the launching register's own clock net, so its
        # transparency follows the edge at that pin, not the edge at the port.
        master = self.library["lockup"][launch.pin_edge]
        entry = self.library["cells"][master]
        x, y, orient = self.place(launch, master)
        return Lockup(name=self.names.lockup(chain), master=master, chain=chain,
                      launch=launch, capture=capture, clock_net=launch.clock_net,
                      data_net=None, output_net=self.names.net(chain), x=x, y=y,
                      orient=orient, data_pin=entry["data"], enable_pin=entry["enable"],
                      output_pin=entry["output"], inverting=bool(entry["inverting"]))


    # The port's wire goes on a net of the buffer alone, so that the flow's
    # repair never puts a functional load of the last register behind it.
    def scan_out_buffer(self, chain, master):
        last = chain.elements[-1]
        if not master or not last.output_net:
            return None
        net = self.snapshot.net(last.output_net)
        if net is None or net.dont_touch:
            return None
        scan_pins = {(element.name, getattr(element, "si_pin", None) or element.data_pin)
                     for element in chain.elements}
        others = [load for load in net.loads
                  if load != ("PORT", chain.scan_out) and tuple(load) not in scan_pins]
        if not others:
            return None
        entry = self.library["cells"][master]
        x, y, orient = self.place(last, master)
        chain.out_buffer = ScanOutBuffer(
            name=self.names.instance("ks_scanout", chain.index), master=master,
            chain=chain.index, input_net=last.output_net,
            output_net=self.names.net(chain.index), x=x, y=y, orient=orient,
            input_pin=entry["input"], output_pin=entry["output"])
        return chain.out_buffer


class Names:

    def __init__(self, taken_nets=(), taken_instances=()):
        self.taken_nets = set(taken_nets)
        self.taken_instances = set(taken_instances)
        self.net_count = {}
        self.instance_count = {}

    def net(self, chain):
        while True:
            index = self.net_count.get(chain, 0)
            self.net_count[chain] = index + 1
            name = f"ks_{chain}_{index}"
            if name not in self.taken_nets:
                return name

    def instance(self, prefix, chain):
        while True:
            index = self.instance_count.get((prefix, chain), 0)
            self.instance_count[(prefix, chain)] = index + 1
            name = f"{prefix}_{chain}_{index}"
            if name not in self.taken_instances:
                return name

    def lockup(self, chain):
        return self.instance("ks_lockup", chain)


def build_elements(chain, planner):
    elements = []
    lockups = []
    previous = None
    for register in chain.registers:
        if previous is not None and lockup_needed(previous, register):
            lockup = planner.make(chain.index, previous, register)
            elements.append(lockup)
            lockups.append(lockup)
        elements.append(register)
        previous = register
    chain.elements = elements
    return lockups
