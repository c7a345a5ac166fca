# Planner runs and the rules they are judged by

import hashlib
import json
import tomllib

from .kit import library_json
from .readers import Netlist, read_change_list, read_scandef, scandef_order

REASONS = ["excluded", "dont_touch", "dont_touch_net", "no_scan_twin", "gate_dont_touch",
           "no_shift_clock", "multiple_shift_clocks", "clock_not_from_port"]


def needs_lockup(launch, capture):
    """Chain rule for a hop from LAUNCH to CAPTURE, each (clock, edge)."""
    if launch[1] == "rise" and capture[1] == "fall":
        return True
    return launch[1] == capture[1] and launch[0] != capture[0]


def expected_parities(cells, library):
    parity = 0
    for entry in cells:
        parity ^= 1 if library["cells"][entry["master"]].get("inverting") else 0
        yield parity


def check_hops(chain, domains, library, lockups=None):
    """Every hop of a chain-file chain follows the chain rules."""
    lockups = lockups or library["lockup"]
    cells = chain["cells"]
    flops = [index for index, entry in enumerate(cells) if entry["kind"] == "flop"]
    if flops and (flops[0] != 0 or flops[-1] != len(cells) - 1):
        raise AssertionError(f"{chain['name']} starts or ends on a lockup latch")
    for first, second in zip(flops, flops[1:]):
        launch, capture = cells[first], cells[second]
        between = cells[first + 1:second]
        launch_domain = domains[launch["inst"]]
        capture_domain = domains[capture["inst"]]
        hop = f"{launch['inst']} ({' '.join(launch_domain)}) to {capture['inst']} " \
              f"({' '.join(capture_domain)})"
        if not needs_lockup(launch_domain, capture_domain):
            if between:
                raise AssertionError(f"{chain['name']}: {hop} needs no lockup but has "
                                     f"{[entry['inst'] for entry in between]}")
            continue
        if len(between) != 1 or between[0]["kind"] != "lockup":
            raise AssertionError(f"{chain['name']}: {hop} needs one lockup latch, has "
                                 f"{[entry['inst'] for entry in between]}")
        latch = between[0]
        if latch["master"] != lockups[launch_domain[1]]:
            raise AssertionError(f"{chain['name']}: {hop} uses {latch['master']}")
        if (latch["clock"], latch["edge"]) != launch_domain:
            raise AssertionError(f"{chain['name']}: lockup {latch['inst']} is listed on "
                                 f"{latch['clock']} {latch['edge']}, not its launch clock")


def check_parity(chain, library):
    cells = chain["cells"]
    parities = list(expected_parities(cells, library))
    for entry, parity in zip(cells, parities):
        if entry["parity"] != parity:
            raise AssertionError(f"{chain['name']}: {entry['inst']} parity {entry['parity']}, "
                                 f"expected {parity}")
    if chain["out_parity"] != (parities[-1] if parities else 0):
        raise AssertionError(f"{chain['name']}: out_parity {chain['out_parity']}")
    flops = sum(1 for entry in cells if entry["kind"] == "flop")
    if chain["length"] != flops:
        raise AssertionError(f"{chain['name']}: length {chain['length']} but {flops} flops")


def check_falling_first(chain):
    edges = [entry["edge"] for entry in chain["cells"] if entry["kind"] == "flop"]
    if edges != sorted(edges, key=lambda edge: edge != "fall"):
        raise AssertionError(f"{chain['name']} has a falling register after a rising one: "
                             f"{edges}")


def check_balance(lengths):
    count = sum(lengths)
    floor = count // len(lengths)
    wrong = [length for length in lengths if length not in (floor, floor + 1)]
    if wrong:
        raise AssertionError(f"lengths {lengths} are not all {floor} or {floor + 1}")


def check_run_kept(chains, run):
    """RUN sits whole and in order in one chain, with no cell between its stages, and no
    chain ends on a stage before the last."""
    for chain in chains:
        flops = [entry["inst"] for entry in chain["cells"] if entry["kind"] == "flop"]
        if flops and flops[-1] in run[:-1]:
            raise AssertionError(f"{chain['name']} ends inside the run, on {flops[-1]}")
    holders = [chain for chain in chains
               if set(run) & {entry["inst"] for entry in chain["cells"]}]
    if len(holders) != 1:
        raise AssertionError(f"the run {run} is spread over "
                             f"{[chain['name'] for chain in holders] or 'no chain'}")
    cells = [entry["inst"] for entry in holders[0]["cells"]]
    missing = [name for name in run if name not in cells]
    if missing:
        raise AssertionError(f"{holders[0]['name']} lacks the stages {missing}")
    start = cells.index(run[0])
    if cells[start:start + len(run)] != list(run):
        raise AssertionError(f"{holders[0]['name']} holds the run as "
                             f"{cells[start:start + len(run)]}, expected {list(run)}")
    return holders[0]


def check_scandef_matches(scandef_chains, chain_file):
    """Reading the SCANDEF back gives every chain of the chain file in exact order."""
    chains = chain_file["chains"]
    if set(scandef_chains) != {chain["name"] for chain in chains}:
        raise AssertionError(f"SCANDEF chains {sorted(scandef_chains)} differ from "
                             f"{sorted(chain['name'] for chain in chains)}")
    partitions = [entry["partition"] for entry in scandef_chains.values()]
    if None in partitions or len(set(partitions)) != len(partitions):
        raise AssertionError(f"chains do not each have their own partition: {partitions}")
    for chain in chains:
        entry = scandef_chains[chain["name"]]
        if entry["start"] != ("PIN", chain["scan_in"]) or entry["stop"] != ("PIN", chain["scan_out"]):
            raise AssertionError(f"{chain['name']}: START {entry['start']} STOP {entry['stop']}")
        items = scandef_order(entry)
        read_back = [(item["inst"], item["in"], item["out"], item["bits"]) for item in items]
        expected = [(cell["inst"], cell["si"], cell["so"], 1 if cell["kind"] == "flop" else 0)
                    for cell in chain["cells"]]
        if read_back != expected:
            raise AssertionError(f"{chain['name']}: SCANDEF gives {read_back}, "
                                 f"chain file {expected}")


class PlanRun:
    """One run of the planner on a snapshot that a test built."""

    def __init__(self, kupang, folder, block, config, library=None, pass_name="stitch",
                 execute=True, options=()):
        self.block = block
        self.design = block.design
        self.inputs = folder / "in"
        self.out = folder / "out"
        self.inputs.mkdir(parents=True, exist_ok=True)
        self.snapshot = block.snapshot()
        self.library = library or library_json()
        self.snapshot_path = self.inputs / "snapshot.json"
        self.snapshot_path.write_text(json.dumps(self.snapshot, indent=1))
        self.library_path = self.inputs / "library.json"
        self.library_path.write_text(json.dumps(self.library, indent=1))
        self.config_path = self.inputs / "scan.toml"
        self.config_path.write_text(config)
        try:
            self.config = tomllib.loads(config)
        except tomllib.TOMLDecodeError:
            self.config = None
        self.cache = {}
        self.run = None
        self.input_digests = [(path, file_digest(path)) for path in
                              (self.snapshot_path, self.library_path, self.config_path)]
        if execute:
            self.run = kupang("plan", pass_name, "--snapshot", self.snapshot_path,
                              "--library", self.library_path, "--config", self.config_path,
                              "--out", self.out, *options)

    def input_error(self):
        assert_input_error(self.run, self.out, self.input_digests)

    def succeeded(self):
        if self.run is not None:
            assert self.run.returncode == 0, self.run.describe()
        return self

    def path(self, suffix):
        path = self.out / f"{self.design}{suffix}"
        if not path.exists():
            listing = sorted(item.name for item in self.out.iterdir()) if self.out.exists() else []
            raise AssertionError(f"{path.name} was not written; {self.out} holds {listing}")
        return path

    def results(self):
        if not self.out.exists():
            return []
        return sorted(str(item.relative_to(self.out)) for item in self.out.rglob("*")
                      if item.is_file())

    def chains(self):
        if "chains" not in self.cache:
            self.cache["chains"] = json.loads(self.path(".chains.json").read_text())
        return self.cache["chains"]

    def report(self):
        if "report" not in self.cache:
            self.cache["report"] = json.loads(self.path(".report.json").read_text())
        return self.cache["report"]

    def scandef(self):
        if "scandef" not in self.cache:
            self.cache["scandef"] = read_scandef(self.path(".scandef").read_text())
        return self.cache["scandef"]

    def change_list(self):
        if "changes" not in self.cache:
            self.cache["changes"] = read_change_list(self.path(".changes.tcl"))
        return self.cache["changes"]

    def edits(self):
        return self.change_list()[1]

    def netlist(self):
        if "netlist" not in self.cache:
            self.cache["netlist"] = Netlist(self.snapshot, self.library).apply(self.edits())
        return self.cache["netlist"]

    def domains(self):
        domains = {}
        for entry in self.snapshot["instances"]:
            if entry.get("clock"):
                domains[entry["name"]] = (entry["clock"]["name"], entry["clock"]["edge"])
        return domains

    def chain_of(self, inst):
        for chain in self.chains()["chains"]:
            if inst in [entry["inst"] for entry in chain["cells"]]:
                return chain
        return None

    def flop_order(self, chain):
        return [entry["inst"] for entry in chain["cells"] if entry["kind"] == "flop"]

    def check(self, falling_first=True, left_off=None):
        """Judge a successful run against every rule that holds for any block.

        LEFT_OFF maps each register that must be left off to its reason; by default
        every register must be on a chain."""
        self.succeeded()
        chain_file = self.chains()
        netlist = self.netlist()
        library = self.library
        snapshot_pins = {entry["name"]: entry["pins"] for entry in self.snapshot["instances"]}
        scan_enable_net = netlist.ports[self.config["scan_enable"]]
        domains = self.domains()

        # Check the chain file against the configuration
        assert chain_file["format"] == "kupang-chains 1"
        assert chain_file["design"] == self.design
        chains = chain_file["chains"]
        assert len(chains) == self.config["chains"], f"{len(chains)} chains written"
        pairs = sorted((chain["scan_in"], chain["scan_out"]) for chain in chains)
        assert sorted(chain["scan_in"] for chain in chains) == sorted(self.config["scan_in"])
        assert sorted(chain["scan_out"] for chain in chains) == sorted(self.config["scan_out"])
        assert len(set(pairs)) == len(pairs)

        # Trace every chain through the edited connectivity
        for chain in chains:
            traced = netlist.trace(chain["scan_in"], chain["scan_out"])
            listed = [entry["inst"] for entry in chain["cells"]]
            assert traced == listed, f"{chain['name']} traces as {traced}, listed {listed}"

        # Check masters, pins and clocks of every chain element
        for chain in chains:
            previous = None
            for entry in chain["cells"]:
                inst = entry["inst"]
                assert netlist.masters[inst] == entry["master"], \
                    f"{inst} is {netlist.masters[inst]} in the change list, {entry['master']} listed"
                if entry["kind"] == "flop":
                    cell = library["cells"][entry["master"]]
                    assert cell.get("scan"), f"{inst} is on a chain as {entry['master']}"
                    assert (entry["si"], entry["so"]) == (cell["scan"]["si"], cell["output"])
                    assert netlist.pins.get((inst, cell["scan"]["se"])) == scan_enable_net, \
                        f"{inst} SE is on {netlist.pins.get((inst, cell['scan']['se']))}"
                    assert (entry["clock"], entry["edge"]) == domains[inst], \
                        f"{inst} is listed on {entry['clock']} {entry['edge']}, " \
                        f"the snapshot has {domains[inst]}"
                    assert inst in snapshot_pins, f"{inst} is not a register of the snapshot"
                    previous = inst
                else:
                    assert entry["kind"] == "lockup", entry
                    assert inst.startswith("ks_lockup_"), f"lockup named {inst}"
                    assert netlist.added.get(inst) == entry["master"]
                    launch_clock_net = snapshot_pins[previous]["CLK"]
                    assert netlist.pins.get((inst, "CLK")) == launch_clock_net, \
                        f"{inst} is clocked by {netlist.pins.get((inst, 'CLK'))}, " \
                        f"not {previous}'s {launch_clock_net}"
            configured = self.config.get("cells", {})
            lockups = {"rise": configured.get("lockup_rise", library["lockup"]["rise"]),
                       "fall": configured.get("lockup_fall", library["lockup"]["fall"])}
            check_hops(chain, domains, library, lockups)
            check_parity(chain, library)
            if falling_first:
                check_falling_first(chain)

        # Check swaps against the library
        for inst, (old, new) in netlist.swaps.items():
            assert library["cells"][old]["twin"] == new, f"{inst} swapped {old} to {new}"
        registers = [entry["name"] for entry in self.snapshot["instances"]
                     if library["cells"].get(entry["master"], {}).get("kind") == "flop"]
        assert not netlist.removed & set(registers), f"registers removed: {netlist.removed}"

        # Check coverage and balance
        on_chains = [inst for chain in chains for inst in self.flop_order(chain)]
        assert len(on_chains) == len(set(on_chains)), "a register is on two chains"
        report = self.report()
        assert report["format"] == "kupang-report 1"
        reasons = {entry["inst"]: entry["reason"] for entry in report["left_off"]}
        assert len(reasons) == len(report["left_off"]), "a register is left off twice"
        assert set(reasons.values()) <= set(REASONS), f"unknown reasons in {reasons}"
        assert reasons == (left_off or {}), f"left off {reasons}, expected {left_off or {}}"
        assert sorted(on_chains + list(reasons)) == sorted(registers), \
            "registers neither on a chain nor left off: " \
            f"{sorted(set(registers) - set(on_chains) - set(reasons))}"
        lengths = [chain["length"] for chain in chains]
        check_balance(lengths)
        figures = report["figures"]
        assert sorted(figures["lengths"]) == sorted(lengths)
        assert (figures["registers"], figures["scannable"], figures["chains"]) == \
            (len(registers), len(on_chains), len(chains)), f"figures {figures}"

        # Check the report's lockups against the chains
        listed = []
        for chain in chains:
            cells = chain["cells"]
            for position, entry in enumerate(cells):
                if entry["kind"] != "lockup":
                    continue
                launch, capture = cells[position - 1], cells[position + 1]
                listed.append({"inst": entry["inst"], "chain": chain["name"],
                               "from": launch["inst"], "to": capture["inst"],
                               "crossing": f"{launch['clock']} {launch['edge']} to "
                                           f"{capture['clock']} {capture['edge']}"})
        key = lambda entry: entry["inst"]
        reported = [{field: entry.get(field) for field in ("inst", "chain", "from", "to", "crossing")}
                    for entry in report["lockups"]]
        assert sorted(reported, key=key) == sorted(listed, key=key), \
            f"report lockups {reported}, chains give {listed}"
        assert figures["lockups"] == len(listed)

        # Check the SCANDEF against the chain file
        check_scandef_matches(self.scandef(), chain_file)
        return chain_file


def assert_input_error(run, out, inputs=()):
    """An input error: exit 2, the error line, no results and untouched inputs."""
    assert run.returncode == 2, run.describe()
    assert "kupang-scan: error:" in run.stderr + run.stdout, run.describe()
    written = sorted(str(item) for item in out.rglob("*") if item.is_file()) if out.exists() else []
    assert not written, f"results written on an input error: {written}"
    for path, digest in inputs:
        assert file_digest(path) == digest, f"{path} changed"


def file_digest(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()
