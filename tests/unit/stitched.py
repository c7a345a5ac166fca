# Stitched blocks after the clock tree, for the reorder planner

import itertools
import json

from .blocks import DBU, Block
from .checks import PlanRun, check_hops, check_parity, check_scandef_matches, needs_lockup
from .kit import cell, library_json

SCAN_MASTER = {"rise": "SDFHx1", "fall": "SDFLx1"}
LOCKUP_MASTER = {"rise": "DLLx1", "fall": "DHLx1"}
PERIOD_NS = 10.0

# Fast and slow delay of each delay cell, as the reorder library gives them for the
# installed kit (10 ps input slew, 0.7 fF load)
DELAY_TIMING = {
    "HB1xp67": (0.01471, 0.03021), "HB2xp67": (0.02164, 0.05057),
    "HB3xp67": (0.02926, 0.0738), "HB4xp67": (0.03769, 0.09914),
    "BUFx2": (0.01319, 0.02696),
}

# Data term of a hop between two registers of one edge: hold slack plus skew, in ns,
# against the hop's length in um
DATA_INTERCEPT_NS = 0.045
DATA_SLOPE_NS_PER_UM = 0.0004

REORDER_FIGURES = [
    "hops", "shift_hold_worst_before_ns", "hops_below_margin_before",
    "shift_hold_worst_predicted_ns", "hops_below_margin_predicted", "registers_moved",
    "delay_cells", "lockups_added", "lockups_removed", "lockups_for_skew",
    "scan_wire_estimate_before_um", "hold_model"]


def reorder_library():
    library = library_json()
    library["delay_timing"] = {cell(base): {"fast_ns": fast, "slow_ns": slow}
                               for base, (fast, slow) in DELAY_TIMING.items()}
    return library


def data_term(length_um):
    return DATA_INTERCEPT_NS + DATA_SLOPE_NS_PER_UM * length_um


class StitchedBlock:
    """A stitched block with propagated clock arrivals, its chain file and timed hops."""

    def __init__(self, clocks=("clk_core",), width_um=60.0, height_um=40.5):
        self.block = Block(width_um=width_um, height_um=height_um, stage="clock_tree")
        for clock in clocks:
            self.block.add_clock(clock)
        self.block.add_port("scan_en", "input", (0.0, 0.5))
        self.block.add_port("test_mode", "input", (0.0, 1.0))
        self.domains = {}
        self.chains = []
        self.lockups = {}
        self.hop_overrides = {}
        self.built = False

    # Registers and ports

    def add(self, name, at_um, clock="clk_core", edge="rise", arrival=0.200, leaf=None,
            d=None, q=None):
        """A scan register on LEAF, its clock's leaf net, with its fast-corner arrival."""
        leaf = leaf or f"{clock}_leaf_0"
        if self.block.nets.get(leaf, {}).get("driver") is None:
            self.block.drive(leaf, f"{leaf}_buf", "Y")
        arrival_pair = {"fast": arrival, "slow": round(arrival * 1.6, 4)}
        self.block.add_register(name, SCAN_MASTER[edge], at_um, clock=clock, clock_net=leaf,
                                d=d, q=q, arrival=arrival_pair,
                                extra_pins={"SE": "scan_en"})
        self.domains[name] = (clock, edge)
        return name

    def chain(self, registers, scan_in_at_um, scan_out_at_um):
        index = len(self.chains)
        self.block.add_port(f"scan_in[{index}]", "input", scan_in_at_um)
        self.block.add_port(f"scan_out[{index}]", "output", scan_out_at_um,
                            net=f"scan_out_net_{index}")
        self.chains.append(list(registers))
        return index

    def late(self, name, arrival):
        self.block.instance(name)["arrival"] = {"fast": arrival, "slow": round(arrival * 1.6, 4)}

    def override(self, launch, capture, **values):
        self.hop_overrides[(launch, capture)] = values

    # Stitching

    def build(self):
        """Wire every chain by the chain rules, with lockup latches where they are needed."""
        block = self.block
        port_nets = {}
        for index, registers in enumerate(self.chains):
            cells = []
            net = f"scan_in[{index}]"
            previous = None
            for name in registers:
                if previous and needs_lockup(self.domains[previous], self.domains[name]):
                    latch = self.add_lockup(index, previous, net)
                    cells.append(latch)
                    net = block.instance(latch)["pins"]["Q"]
                entry = block.instance(name)
                entry["pins"]["SI"] = block.load(net, name, "SI")
                net = entry["pins"]["QN"]
                cells.append(name)
                previous = name

            # Move the scan-out port from its placeholder net to the last output
            port = f"scan_out[{index}]"
            del block.nets[f"scan_out_net_{index}"]
            block.load(net, "PORT", port)
            port_nets[port] = net
            self.chains[index] = cells
        for port in block.ports:
            if port["name"] in port_nets:
                port["net"] = port_nets[port["name"]]
        block.own_names = {"nets": sorted(name for name in block.nets if name.startswith("ks_")),
                           "instances": sorted(self.lockups)}
        block.hops = self.timed_hops()
        self.built = True
        return self

    def add_lockup(self, chain, launch, data_net):
        number = sum(1 for name in self.lockups if name.startswith(f"ks_lockup_{chain}_"))
        name = f"ks_lockup_{chain}_{number}"
        launch_entry = self.block.instance(launch)
        edge = self.domains[launch][1]
        x, y = launch_entry["location"]
        clock_net = launch_entry["pins"]["CLK"]
        output = f"ks_{chain}_{number}"
        pins = {"CLK": self.block.load(clock_net, name, "CLK"),
                "D": self.block.load(data_net, name, "D"),
                "Q": self.block.drive(output, name, "Q")}
        self.block.instances.append({
            "name": name, "master": cell(LOCKUP_MASTER[edge]),
            "location": [x + int(1.4 * DBU), y], "orient": launch_entry["orient"],
            "dont_touch": False, "fixed": False, "pins": pins,
            "clock": dict(launch_entry["clock"]), "gate": None,
            "arrival": launch_entry["arrival"]})
        self.lockups[name] = launch
        self.domains[name] = self.domains[launch]
        return name

    # Timing

    def length_um(self, first, second):
        a = self.block.instance(first)["location"]
        b = self.block.instance(second)["location"]
        return (abs(a[0] - b[0]) + abs(a[1] - b[1])) / DBU

    def arrival(self, name):
        return self.block.instance(name)["arrival"]["fast"]

    def hold(self, launch, capture):
        """Hold slack of a hop by the data term, with half a period where the edges allow it."""
        data = data_term(self.length_um(launch, capture))
        if launch in self.lockups or capture in self.lockups:
            return round(data + (PERIOD_NS / 2 if launch in self.lockups else 0.0), 5)
        if self.domains[launch][1] == "fall" and self.domains[capture][1] == "rise":
            return round(data + PERIOD_NS / 2, 5)
        return round(data - (self.arrival(capture) - self.arrival(launch)), 5)

    def timed_hops(self):
        hops = []
        for cells in self.chains:
            for launch, capture in zip(cells, cells[1:]):
                hop = {"from": launch, "to": capture, "hold_fast": self.hold(launch, capture),
                       "setup_slow": 9.2}
                hop.update(self.hop_overrides.get((launch, capture), {}))
                hops.append(hop)
        return hops

    # Chain file

    def chain_file(self):
        library = library_json()
        chains = []
        for index, cells in enumerate(self.chains):
            entries = []
            parity = 0
            for name in cells:
                entry = self.block.instance(name)
                lockup = name in self.lockups
                parity ^= 1 if library["cells"][entry["master"]]["inverting"] else 0
                clock, edge = self.domains[name]
                entries.append({"inst": name, "master": entry["master"],
                                "kind": "lockup" if lockup else "flop",
                                "si": "D" if lockup else "SI", "so": "Q" if lockup else "QN",
                                "clock": clock, "edge": edge, "parity": parity})
            chains.append({"name": f"chain{index}", "scan_in": f"scan_in[{index}]",
                           "scan_out": f"scan_out[{index}]",
                           "length": sum(1 for entry in entries if entry["kind"] == "flop"),
                           "out_parity": parity, "cells": entries})
        clocks = sorted({clock for clock, _ in self.domains.values()})
        return {"format": "kupang-chains 1", "design": self.block.design,
                "shift": {"scan_enable": "scan_en", "controls": {"scan_en": 1, "test_mode": 1},
                          "clocks": clocks, "period_ns": PERIOD_NS},
                "chains": chains}


class ReorderRun(PlanRun):
    """One run of `plan reorder` on a stitched block."""

    def __init__(self, kupang, folder, stitched, config, execute=True):
        if not stitched.built:
            stitched.build()
        self.stitched = stitched
        self.before = stitched.chain_file()
        inputs = folder / "in"
        inputs.mkdir(parents=True, exist_ok=True)
        self.chains_path = inputs / "chains.json"
        self.chains_path.write_text(json.dumps(self.before, indent=1))
        super().__init__(kupang, folder, stitched.block, config, library=reorder_library(),
                         pass_name="reorder", execute=execute,
                         options=["--chains", self.chains_path])

    def margin(self):
        return self.config.get("margins", {}).get("hold_ns", 0.010)

    def order(self):
        return {chain["name"]: [entry["inst"] for entry in chain["cells"]]
                for chain in self.chains()["chains"]}

    def added(self, prefix):
        return {inst: master for inst, master in self.netlist().added.items()
                if inst.startswith(prefix)}

    def delay_path(self, capture):
        """The delay cells on the branch into CAPTURE's SI pin, launch side first."""
        netlist = self.netlist()
        cells = []
        net = netlist.pins[(capture, "SI")]
        while True:
            drivers = [inst for (inst, pin), value in netlist.pins.items()
                       if value == net and inst.startswith("ks_delay_")
                       and pin == netlist.cell(inst).get("output")]
            if not drivers:
                return list(reversed(cells))
            cells.append(drivers[0])
            net = netlist.pins[(drivers[0], netlist.cell(drivers[0])["input"])]

    def config_delay(self):
        return self.config.get("cells", {}).get("delay", self.library["delay"])

    def check(self):
        """Judge a reorder result against the rules that hold for any block."""
        self.succeeded()
        after = self.chains()
        netlist = self.netlist()
        snapshot = {entry["name"]: entry for entry in self.snapshot["instances"]}
        domains = dict(self.stitched.domains)
        assert after["format"] == "kupang-chains 1" and after["design"] == self.design
        check_positions(self.before, after, domains)

        for chain in after["chains"]:
            traced = [inst for inst in netlist.trace(chain["scan_in"], chain["scan_out"])
                      if not inst.startswith("ks_delay_")]
            listed = [entry["inst"] for entry in chain["cells"]]
            assert traced == listed, f"{chain['name']} traces as {traced}, listed {listed}"

            # Check every latch against its launching register
            for position, entry in enumerate(chain["cells"]):
                if entry["kind"] != "lockup":
                    continue
                domains[entry["inst"]] = (entry["clock"], entry["edge"])
                launch = chain["cells"][position - 1]["inst"]
                assert netlist.pins.get((entry["inst"], "CLK")) == \
                    snapshot[launch]["pins"]["CLK"], f"{entry['inst']} is not clocked by {launch}"
                assert netlist.masters.get(entry["inst"]) == entry["master"]
            check_lockups(chain, domains, self.library)
            check_parity(chain, self.library)

        # Check that registers keep their masters, functional pins and functional loads
        scan_inputs = {(name, "SI") for name in snapshot} | {(name, "D") for name in
                                                            self.stitched.lockups}
        for name in self.stitched.domains.keys() - self.stitched.lockups.keys():
            pins = snapshot[name]["pins"]
            assert netlist.masters[name] == snapshot[name]["master"], f"{name} changed master"
            for pin in ("CLK", "D", "QN", "SE"):
                assert netlist.pins.get((name, pin)) == pins[pin], f"{name} {pin} moved"
            functional = {tuple(sink) for sink in self.block.nets[pins["QN"]]["loads"]
                          if sink[0] != "PORT" and tuple(sink) not in scan_inputs}
            lost = functional - set(netlist.sinks(pins["QN"]))
            assert not lost, f"{name} lost its loads {lost}"

        # Check that no latch is left off the chains and every delay cell drives one pin
        listed = {entry["inst"] for chain in after["chains"] for entry in chain["cells"]}
        stray = [inst for inst in netlist.masters if inst.startswith("ks_lockup_")
                 and inst not in listed]
        assert not stray, f"lockup latches left off every chain: {stray}"
        for inst, master in self.added("ks_delay_").items():
            assert master in self.config_delay(), f"{inst} is a {master}"
            output = netlist.pins[(inst, netlist.cell(inst)["output"])]
            sinks = [sink for sink in netlist.sinks(output) if sink[0] != inst]
            assert len(sinks) == 1, f"{inst} drives {sinks}"

        check_report(self.report(), self.snapshot, after, self.margin(),
                     len(self.added("ks_delay_")))
        check_scandef_matches(self.scandef(), after)
        return after


def flops_of(chain):
    return [entry["inst"] for entry in chain["cells"] if entry["kind"] == "flop"]


def check_positions(before, after, domains):
    """Every chain keeps its ports, its length and the domain of every position."""
    old_chains = {chain["name"]: chain for chain in before["chains"]}
    assert sorted(old_chains) == sorted(chain["name"] for chain in after["chains"]), \
        "the chains differ from those of the stitch"
    for chain in after["chains"]:
        old = old_chains[chain["name"]]
        assert (chain["scan_in"], chain["scan_out"]) == (old["scan_in"], old["scan_out"]), \
            f"{chain['name']} changed its ports"
        flops, old_flops = flops_of(chain), flops_of(old)
        assert chain["length"] == old["length"] == len(flops), \
            f"{chain['name']} length {chain['length']}, was {old['length']}"
        assert [domains[name] for name in flops] == [domains[name] for name in old_flops], \
            f"{chain['name']} changed the domain of a position: {flops}"
    registers = sorted(name for chain in after["chains"] for name in flops_of(chain))
    assert registers == sorted(name for chain in before["chains"] for name in flops_of(chain)), \
        "the registers on the chains changed"


def check_report(report, snapshot, chain_file, margin, delay_cells):
    """The reorder report's figures against its snapshot and its chains."""
    figures = report["figures"]
    assert report["format"] == "kupang-report 1" and report["pass"] == "reorder"
    missing = [key for key in REORDER_FIGURES if key not in figures]
    assert not missing, f"figures lack {missing}"
    assert "swapped" not in figures and "gates_given_test_enable" not in figures, \
        "stitch figures in a reorder report"

    # Check the figures taken before any edit
    holds = [hop["hold_fast"] for hop in snapshot["hops"] if hop["hold_fast"] is not None]
    assert abs(figures["shift_hold_worst_before_ns"] - min(holds)) < 1e-6, \
        f"worst hold before {figures['shift_hold_worst_before_ns']}, snapshot {min(holds)}"
    assert figures["hops_below_margin_before"] == sum(1 for hold in holds if hold < margin), \
        f"{figures['hops_below_margin_before']} hops below the margin before"

    # Check the figures of the new chains
    chains = chain_file["chains"]
    assert figures["hops"] == sum(len(chain["cells"]) - 1 for chain in chains), \
        f"hops {figures['hops']}"
    assert sorted(figures["lengths"]) == sorted(chain["length"] for chain in chains)
    assert figures["delay_cells"] == delay_cells, \
        f"{figures['delay_cells']} delay cells reported, {delay_cells} added"
    # A hop that the timer has no check for is listed open with no slack
    untimed = [item for item in report["open_hold"]
               if item["reason"] == "not timed in the shift view"]
    for item in untimed:
        assert item["slack_ns"] is None, f"open hold {item}"
    for item in report["open_hold"]:
        if item not in untimed:
            assert isinstance(item["slack_ns"], float) and item["slack_ns"] < margin \
                and item["reason"], f"open hold {item}"
    assert figures["hops_below_margin_predicted"] == len(report["open_hold"]) - len(untimed), \
        f"{figures['hops_below_margin_predicted']} predicted misses, open hold " \
        f"{report['open_hold']}"
    reported = sorted(entry["inst"] for entry in report["lockups"])
    listed = sorted(entry["inst"] for chain in chains for entry in chain["cells"]
                    if entry["kind"] == "lockup")
    assert reported == listed, f"report lockups {reported}, chains hold {listed}"


def check_lockups(chain, domains, library):
    """The chain rules, where a latch may also stand at a hop that could run direct."""
    cells = chain["cells"]
    required = []
    for position, entry in enumerate(cells):
        if entry["kind"] == "lockup":
            assert 0 < position < len(cells) - 1, \
                f"{chain['name']}: {entry['inst']} is not between two registers"
            launch, capture = cells[position - 1], cells[position + 1]
            assert launch["kind"] == "flop" and capture["kind"] == "flop", \
                f"{chain['name']}: {entry['inst']} is not between two registers"
            edge = domains[launch["inst"]][1]
            assert entry["master"] == library["lockup"][edge], \
                f"{entry['inst']} is a {entry['master']} after a {edge} launch"
            assert (entry["clock"], entry["edge"]) == domains[launch["inst"]], \
                f"{entry['inst']} is listed on {entry['clock']} {entry['edge']}"

            # Leave out a latch for skew, which the chain rules would let run direct
            if not needs_lockup(domains[launch["inst"]], domains[capture["inst"]]):
                continue
        required.append(entry)
    check_hops(dict(chain, cells=required), domains, library)


def check_delay_branch(run, launch, capture, shortfall, credit):
    """The delay cells into CAPTURE: the least counted delay that covers SHORTFALL, fastest
    first, beside LAUNCH, with the launching net loaded by the first cell alone."""
    stitched = run.stitched
    netlist = run.netlist()
    timing = run.library["delay_timing"]
    path = run.delay_path(capture)
    masters = [netlist.masters[inst] for inst in path]
    print(f"branch into {capture}: {list(zip(path, masters))}")
    assert path, f"no delay cell on the branch into {capture}"

    # Check the choice of cells against every choice of one or two
    choices = [sorted(choice) for count in (1, 2) for choice in
               itertools.combinations_with_replacement(run.config_delay(), count)]
    counted = {tuple(choice): credit * sum(timing[name]["fast_ns"] for name in choice)
               for choice in choices}
    covering = {choice: delay for choice, delay in counted.items() if delay >= shortfall}
    least = min(covering.values())
    assert counted.get(tuple(sorted(masters)), 0.0) >= shortfall, \
        f"{masters} give {counted.get(tuple(sorted(masters)))} ns against {shortfall:.4f} ns"
    assert counted[tuple(sorted(masters))] <= least + 1e-9, \
        f"{masters} give {counted[tuple(sorted(masters))]:.4f} ns where " \
        f"{min(covering, key=covering.get)} gives {least:.4f} ns"
    assert timing[masters[0]]["fast_ns"] == min(timing[name]["fast_ns"] for name in masters), \
        f"the fastest cell does not come first in {masters}"

    # Check that the launching net gains the first cell's input alone
    launch_net = stitched.block.instance(launch)["pins"]["QN"]
    net = stitched.block.nets[launch_net]
    before = {tuple(pin) for pin in net["loads"] + [net["driver"]]}
    gained = set(netlist.sinks(launch_net)) - before
    first_input = (path[0], netlist.cell(path[0])["input"])
    assert gained == {first_input}, f"{launch_net} gained {gained}"
    assert (capture, "SI") not in netlist.sinks(launch_net), f"{capture} SI is on {launch_net}"

    # Check that the cells sit beside the launching register
    x, y = stitched.block.instance(launch)["location"]
    for inst in path:
        distance = abs(netlist.locations[inst][0] - x) + abs(netlist.locations[inst][1] - y)
        assert distance <= 5000, f"{inst} is {distance / 1000} um from {launch}"
    return path
