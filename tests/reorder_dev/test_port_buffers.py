# Scan port buffers through the reorder pass

import json
import re
import shutil
import sys
from pathlib import Path

import pytest

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
sys.path.insert(0, str(HERE))
sys.path.insert(0, str(HERE.parent / "tcl_dev"))

import devdesign  # noqa: E402
import reorderdev  # noqa: E402

BUILD = ROOT / "build" / "port-tests"
DESIGN = "portbuf"
SCAN = "SDFHx1_ASAP7_75t_R"
BUFFER = "BUFx2_ASAP7_75t_R"
LENGTH = 6
LATE_STAGES = 10

# Cells that the pass adds, by the default delay list of the configuration
DELAY_PREFIX = "ks_delay_"
LOCKUP_PREFIX = "ks_lockup_"
DELAY_MASTERS = ["HB1xp67_ASAP7_75t_R", "HB2xp67_ASAP7_75t_R", "HB3xp67_ASAP7_75t_R",
                 "HB4xp67_ASAP7_75t_R", "BUFx2_ASAP7_75t_R"]
DELAY_INPUT = "A"

# One clock a chain keeps every register in its own chain, because the pass
# swaps registers only within one domain.
CLOCKS = ["clk_a", "clk_b", "clk_c", "clk_d"]
CHAINS = len(CLOCKS)

# Flow buffers at each scan port, in shift order
PORT_BUFFERS = {
    "scan_in[0]": [], "scan_out[0]": ["output1"],
    "scan_in[1]": ["input1"], "scan_out[1]": [],
    "scan_in[2]": ["input2", "input3"], "scan_out[2]": ["output2", "output3"],
    "scan_in[3]": [], "scan_out[3]": [],
}

# Scan-out ports whose last register drives a net that carries the port's name,
# as a netlist read from Verilog has it
NAMED_PORT_NETS = ["scan_out[3]"]

# The scan ports count from each clock's mean register arrival, as the
# block's own shift constraints have them after the tree.
SHIFT_SDC = "source /opt/signoff/sdc.tcl\n" + "".join(
    f"create_clock -name {clock} -period 10000 -waveform {{0 5000}} "
    f"[get_ports {clock}]\n" for clock in CLOCKS) + """\
set outside [at_mean_arrival clk_a]
set_input_delay {*}$outside 0 [get_ports {scan_en test_mode}]
set_output_delay {*}$outside 0 [get_ports dout]
""" + "".join(f"""\
set outside [at_mean_arrival {clock}]
set_input_delay {{*}}$outside 0 -add_delay [get_ports scan_in*]
set_output_delay {{*}}$outside 0 -add_delay [get_ports scan_out*]
""" for clock in CLOCKS)

CONFIG = f"""\
chains = {CHAINS}
scan_enable = "scan_en"
scan_in = [{", ".join(f'"scan_in[{chain}]"' for chain in range(CHAINS))}]
scan_out = [{", ".join(f'"scan_out[{chain}]"' for chain in range(CHAINS))}]

[shift]
test_mode = 1
"""


def register(chain, index):
    return f"u_scan{chain}.r_reg[{index}]"


def escaped(name):
    return f"\\{name} " if "[" in name or "." in name else name


def tcl_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


# Stitched design with buffered scan ports

def netlist():
    """Stitched chains of one clock each, whose registers feed two gates of their own chain."""
    names = [register(chain, index) for chain in range(CHAINS) for index in range(LENGTH)]
    outputs = {name: f"q{number}" for number, name in enumerate(names)}
    for port in NAMED_PORT_NETS:
        outputs[register(int(port[port.index("[") + 1:-1]), LENGTH - 1)] = port
    lines = [f"module {DESIGN} ({', '.join(CLOCKS)}, scan_en, test_mode, scan_in, scan_out, "
             "dout);", *[f"  input {clock};" for clock in CLOCKS], "  input scan_en;",
             "  input test_mode;",
             f"  input [{CHAINS - 1}:0] scan_in;", f"  output [{CHAINS - 1}:0] scan_out;",
             "  output dout;"]
    wires = [net for net in outputs.values() if not net.startswith("scan_out")]
    cells = []

    # Add a functional ring in each chain
    for number, name in enumerate(names):
        wires += [f"m{number}", f"d{number}"]
        chain, index = divmod(number, LENGTH)
        first = outputs[register(chain, (index - 1) % LENGTH)]
        second = outputs[register(chain, (index - 2) % LENGTH)]
        third = outputs[register(chain, (index + 3) % LENGTH)]
        cells.append(f"  NAND2xp5_ASAP7_75t_R u_logic_m{number} (.A({first}), .B({second}), "
                     f".Y(m{number}));")
        cells.append(f"  XOR2xp5_ASAP7_75t_R u_logic_x{number} (.A(m{number}), .B({third}), "
                     f".Y(d{number}));")
    cells.append(f"  BUFx2_ASAP7_75t_R u_out_b0 (.A({outputs[names[0]]}), .Y(dout));")

    # Wire each chain through its port buffers
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        for buffer in PORT_BUFFERS[f"scan_in[{chain}]"]:
            wires.append(f"{buffer}_y")
            cells.append(f"  {BUFFER} {buffer} (.A({net}), .Y({buffer}_y));")
            net = f"{buffer}_y"
        for index in range(LENGTH):
            name = register(chain, index)
            number = names.index(name)
            cells.append(f"  {SCAN} {escaped(name)} (.CLK({CLOCKS[chain]}), .D(d{number}), "
                         f".QN({outputs[name]}), .SE(scan_en), .SI({net}));")
            net = outputs[name]
        port = f"scan_out[{chain}]"
        run = PORT_BUFFERS[port]
        for position, buffer in enumerate(run):
            output = port if position == len(run) - 1 else f"{buffer}_y"
            if output != port:
                wires.append(output)
            cells.append(f"  {BUFFER} {buffer} (.A({net}), .Y({output}));")
            net = output
        if net != port:
            cells.append(f"  assign {port} = {net};")
    lines += [f"  wire {wire};" for wire in wires] + cells + ["endmodule"]
    return "\n".join(lines) + "\n"


def chain_file():
    """The chain file of the stitched order."""
    chains = []
    for chain in range(CHAINS):
        cells = [{"inst": register(chain, index), "master": SCAN, "kind": "flop", "si": "SI",
                  "so": "QN", "clock": CLOCKS[chain], "edge": "rise", "parity": (index + 1) % 2}
                 for index in range(LENGTH)]
        chains.append({"name": f"chain{chain}", "scan_in": f"scan_in[{chain}]",
                       "scan_out": f"scan_out[{chain}]", "length": LENGTH,
                       "out_parity": LENGTH % 2, "cells": cells})
    return {"format": "kupang-chains 1", "design": DESIGN,
            "shift": {"scan_enable": "scan_en", "controls": {"scan_en": 1, "test_mode": 1},
                      "clocks": CLOCKS, "period_ns": 10.0},
            "chains": chains}


# Each chain's first register goes beside its own scan-out port and is made late
# by the tree. The scan-in port launches at the mean arrival, so the port hop into
# that register is beyond two delay cells, and the pass moves it to the end of its
# chain behind a lockup latch. Both ends of every chain then change.
MOVE_BESIDE_PORTS = """
set core [$block getCoreArea]
foreach {name port} $moves {
  set inst [$block findInst $name]
  set box [[$block findBTerm $port] getBBox]
  set width [[$inst getMaster] getWidth]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 270)}]
  $inst setLocation $x $y
  puts "moved $name beside $port"
}
detailed_placement
check_placement
write_db $out
"""

DUMP = """
foreach inst [$block getInsts] {
  puts "dump\tinst\t[$inst getName]\t[[$inst getMaster] getName]"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  foreach iterm [$net getITerms] {
    set pin [$iterm getMTerm]
    puts "dump\tpin\t[$net getName]\t[[$iterm getInst] getName]\t[$pin getName]\t[$iterm getIoType]"
  }
  foreach bterm [$net getBTerms] {
    puts "dump\tpin\t[$net getName]\tPORT\t[$bterm getName]\t[$bterm getIoType]"
  }
}
"""


class Connectivity:
    """Drivers and loads of every signal net of a database."""

    def __init__(self, text):
        self.masters = {}
        self.pin_nets = {}
        self.drivers = {}
        self.sinks = {}
        self.net_names = set()
        for line in text.splitlines():
            fields = line.replace("\\", "").split("\t")
            if fields[0] != "dump":
                continue
            if fields[1] == "inst":
                self.masters[fields[2]] = fields[3]
                continue
            _, _, net, inst, pin, direction = fields
            self.pin_nets[(inst, pin)] = net
            self.sinks.setdefault(net, set())
            self.net_names.add(net)
            drives = direction == "OUTPUT" if inst != "PORT" else direction == "INPUT"
            if drives:
                self.drivers.setdefault(net, []).append((inst, pin))
            else:
                self.sinks[net].add((inst, pin))

    def net(self, inst, pin):
        net = self.pin_nets.get((inst, pin))
        assert net, f"{inst} {pin} is on no net"
        return net

    def loads(self, net):
        return self.sinks.get(net, set())

    def driven_by(self, net):
        return sorted(self.drivers.get(net, []))


def connectivity(odb, edit=""):
    """Read the connectivity of ODB, after an optional edit in memory."""
    return Connectivity(reorderdev.query(odb, edit + DUMP))


# Checks of one scan port

def check_buffers_kept(view, run):
    for buffer in run:
        assert view.masters.get(buffer) == BUFFER, \
            f"port buffer {buffer} is now {view.masters.get(buffer)}"


def check_scan_out(view, port, last, run):
    """PORT is reached from LAST through RUN, each buffer with a fanout of one."""
    check_buffers_kept(view, run)
    net = view.net(last, "QN")
    for buffer in run:
        assert (buffer, "A") in view.loads(net), f"{buffer} is not fed by {last}"
        net = view.net(buffer, "Y")
    driver = (run[-1], "Y") if run else (last, "QN")
    assert ("PORT", port) in view.loads(net), f"{port} is not on the output of {driver[0]}"
    assert view.driven_by(net) == [driver], f"{port} is driven by {view.driven_by(net)}"

    # Check that the port's name is on no other net
    # A net left with a port's name becomes that port in the written netlist, so
    # the register that drives it drives the port as well.
    if port in view.net_names and net != port:
        raise AssertionError(f"net {port} is left off its port, driven by {view.driven_by(port)}")

    # Check the fanout of each buffer
    for buffer in run:
        loads = view.loads(view.net(buffer, "Y"))
        assert len(loads) == 1, f"{buffer} drives {sorted(loads)}"

    # Check that no register output reaches the port directly
    if run:
        for inst, master in view.masters.items():
            if master == SCAN and ("PORT", port) in view.loads(view.net(inst, "QN")):
                raise AssertionError(f"{port} meets register {inst} directly")


def check_scan_in(view, port, first, run):
    """FIRST is fed from PORT through RUN, and through at most two new delay cells, each
    cell with a fanout of one."""
    check_buffers_kept(view, run)
    net = view.pin_nets.get(("PORT", port))
    assert net and view.driven_by(net) == [("PORT", port)], f"{port} drives no net alone"
    for buffer in run:
        assert view.loads(net) == {(buffer, "A")}, \
            f"{net} feeds {sorted(view.loads(net))}, not {buffer} alone"
        net = view.net(buffer, "Y")

    # Follow the delay cells that repair the port hop
    delays = []
    while len(view.loads(net)) == 1 and next(iter(view.loads(net)))[0].startswith(DELAY_PREFIX):
        cell, pin = next(iter(view.loads(net)))
        assert view.masters[cell] in DELAY_MASTERS and pin == DELAY_INPUT, \
            f"{cell} ({view.masters[cell]}) is fed on {pin}"
        delays.append(cell)
        net = view.net(cell, "Y")
    assert len(delays) <= 2, f"{port} reaches {first} through {delays}"
    if delays:
        print(f"{port}: delay cells {delays} before {first}", flush=True)
    assert view.loads(net) == {(first, "SI")}, \
        f"{net} feeds {sorted(view.loads(net))}, not {first} SI alone"


def scan_only_load(view, inst, pin):
    """A pin that the pass may hang on a register's output: a new lockup latch's D or a
    new delay cell's input."""
    if inst.startswith(LOCKUP_PREFIX):
        return pin == "D"
    return inst.startswith(DELAY_PREFIX) and view.masters.get(inst) in DELAY_MASTERS \
        and pin == DELAY_INPUT


def check_functional_loads(before, after):
    """Every register drives the same functional pins in both views, and at most one new
    scan-only pin besides."""
    buffers = {buffer for run in PORT_BUFFERS.values() for buffer in run}
    for chain in range(CHAINS):
        for index in range(LENGTH):
            name = register(chain, index)
            loads = [{(inst, pin) for inst, pin in view.loads(view.net(name, "QN"))
                      if pin != "SI" and inst != "PORT" and inst not in buffers
                      and not scan_only_load(view, inst, pin)}
                     for view in (before, after)]
            assert loads[0] == loads[1], \
                f"{name} drove {sorted(loads[0])} and now drives {sorted(loads[1])}"

            # Check the lockup latch or delay cell that the pass hung on it
            added = sorted((inst, pin) for inst, pin in after.loads(after.net(name, "QN"))
                           if scan_only_load(after, inst, pin))
            assert len(added) <= 1, f"{name} drives {added}"


def ends(chains, port):
    """First and last register of the chain on PORT."""
    for chain in chains["chains"]:
        if port in (chain["scan_in"], chain["scan_out"]):
            flops = [cell["inst"] for cell in chain["cells"] if cell["kind"] == "flop"]
            return flops[0], flops[-1]
    raise AssertionError(f"no chain on {port}")


# Placed design, its tree and the pass

def fresh(name):
    folder = BUILD / name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    return folder


@pytest.fixture(scope="module")
def design():
    inputs = fresh("inputs")
    sdc = inputs / "shift.sdc"
    sdc.write_text(SHIFT_SDC)
    config = inputs / f"{DESIGN}.toml"
    config.write_text(CONFIG)
    before = chain_file()
    chains = inputs / f"{DESIGN}.chains.json"
    chains.write_text(json.dumps(before, indent=1))

    # Place, then move each first register beside its scan-out port
    placed = devdesign.place(DESIGN, DESIGN, netlist(),
                             {"KS_DEV_SIZE": "50", "KS_DEV_DENSITY": "0.5"}, build=BUILD)
    moved = inputs / "moved.odb"
    moves = " ".join(f"{{{tcl_name(register(chain, 0))}}} {{scan_out[{chain}]}}"
                     for chain in range(CHAINS))
    shown = reorderdev.query(placed / f"{DESIGN}.odb",
                             f"set moves {{{moves}}}\nset out {{{moved}}}\n" + MOVE_BESIDE_PORTS)
    print("\n".join(line for line in shown.splitlines() if line.startswith("moved")), flush=True)

    # Build the tree with every first register late
    late = [(register(chain, 0), LATE_STAGES) for chain in range(CHAINS)]
    tree = reorderdev.clock_tree(moved, sdc, BUILD / "tree", late) / f"{DESIGN}.odb"
    return {"sdc": sdc, "config": config, "chains": chains, "before": before, "tree": tree,
            "view": connectivity(tree)}


@pytest.fixture(scope="module")
def reordered(design):
    out = BUILD / "reorder"
    if out.exists():
        shutil.rmtree(out)
    status, output = reorderdev.reorder(design["tree"], design["sdc"], design["config"],
                                        design["chains"], out)
    assert status == 0, output[-3000:]
    after = json.loads((out / f"{DESIGN}.chains.json").read_text())
    figures = json.loads((out / f"{DESIGN}.report.json").read_text())["figures"]
    for key in ("hops_below_margin_before", "hops_below_margin_after", "registers_moved",
                "delay_cells", "lockups_added"):
        print(f"{key} {figures.get(key)}", flush=True)
    for chain in after["chains"]:
        print(f"{chain['name']}: {[cell['inst'] for cell in chain['cells']]}", flush=True)
    return dict(design, out=out, after=after, input_view=design["view"],
                view=connectivity(out / f"{DESIGN}.odb"))


def new_end(reordered, port, which):
    """The register at one end of PORT's chain after the pass, which must have changed."""
    position = 0 if which == "first" else 1
    old = ends(reordered["before"], port)[position]
    new = ends(reordered["after"], port)[position]
    print(f"{port}: {which} register was {old}, is {new}", flush=True)
    assert new != old, f"the pass kept {old} {which} on {port}, so the case proves nothing"
    return old, new


def check_port(view, port, first, last, run):
    if port.startswith("scan_in"):
        check_scan_in(view, port, first, run)
    else:
        check_scan_out(view, port, last, run)


def test_input_design_has_its_port_buffers(design):
    for port, run in PORT_BUFFERS.items():
        check_port(design["view"], port, *ends(design["before"], port), run)
        print(f"{port}: {len(run)} buffers before the pass", flush=True)


def test_new_last_register_drives_the_scan_out_buffer(reordered):
    port, run = "scan_out[0]", PORT_BUFFERS["scan_out[0]"]
    old, new = new_end(reordered, port, "last")

    # Check the buffer input in both databases
    for view, end in ((reordered["input_view"], old), (reordered["view"], new)):
        assert view.driven_by(view.net(run[0], "A")) == [(end, "QN")]
    check_scan_out(reordered["view"], port, new, run)


def test_new_first_register_is_fed_by_the_scan_in_buffer(reordered):
    port, run = "scan_in[1]", PORT_BUFFERS["scan_in[1]"]
    old, new = new_end(reordered, port, "first")
    assert (old, "SI") not in reordered["view"].loads(reordered["view"].net(run[-1], "Y"))
    check_scan_in(reordered["view"], port, new, run)


@pytest.mark.parametrize("port", ["scan_in[2]", "scan_out[2]"])
def test_run_of_two_buffers_is_kept(reordered, port):
    which = "first" if port.startswith("scan_in") else "last"
    _, new = new_end(reordered, port, which)
    check_port(reordered["view"], port, new, new, PORT_BUFFERS[port])


@pytest.mark.parametrize("port", ["scan_in[0]", "scan_out[1]"])
def test_unbuffered_port_is_joined_to_the_register(reordered, port):
    which = "first" if port.startswith("scan_in") else "last"
    _, new = new_end(reordered, port, which)
    check_port(reordered["view"], port, new, new, [])


@pytest.mark.parametrize("port", NAMED_PORT_NETS)
def test_port_name_goes_with_the_port(reordered, port):
    _, new = new_end(reordered, port, "last")
    check_scan_out(reordered["view"], port, new, [])


def test_registers_keep_their_functional_loads(reordered):
    check_functional_loads(reordered["input_view"], reordered["view"])


def test_reordered_database_passes_verify(reordered):
    out = reordered["out"]
    status, output = reorderdev.kupang_scan(
        "verify", *reorderdev.design_options(), "--odb", out / f"{DESIGN}.odb",
        "--scandef", out / f"{DESIGN}.scandef", "--chains", out / f"{DESIGN}.chains.json",
        "--config", reordered["config"], "--sdc-shift", reordered["sdc"],
        "--out", fresh("verify"))
    assert status == 0, output[-3000:]


# Wrong connections made on the input design

def move_port(port, inst):
    return (f"set port [$block findBTerm {{{port}}}]\n$port disconnect\n"
            f"$port connect [[[$block findInst {{{tcl_name(inst)}}}] findITerm QN] getNet]\n")


def move_scan_input(inst, net):
    return (f"set pin [[$block findInst {{{tcl_name(inst)}}}] findITerm SI]\n$pin disconnect\n"
            f"$pin connect {net}\n")


# Port, the register expected at its end, the edit and the message that must name it
FAULTS = {
    "port_on_register": ("scan_out[0]", register(0, 5), move_port("scan_out[0]", register(0, 5)),
                         r"scan_out\[0\] is not on the output of output1"),
    "buffer_left_on_old_register": ("scan_out[0]", register(0, 4), "",
                                    r"output1 is not fed by u_scan0.r_reg\[4\]"),
    "register_on_port_net": ("scan_in[1]", register(1, 0),
                             move_scan_input(register(1, 0),
                                             "[[$block findBTerm {scan_in[1]}] getNet]"),
                             r"scan_in\[1\] feeds .* not input1 alone"),
    "two_registers_on_buffer": ("scan_in[2]", register(2, 5),
                                move_scan_input(register(2, 5), "[$block findNet input3_y]"),
                                r"input3_y feeds .* not u_scan2.r_reg\[5\] SI alone"),
    "port_left_on_old_register": ("scan_out[1]", register(1, 4), "",
                                  r"scan_out\[1\] is not on the output of u_scan1.r_reg\[4\]"),
    "port_name_left_on_old_register": ("scan_out[3]", register(3, 4),
                                       move_port("scan_out[3]", register(3, 4)),
                                       r"net scan_out\[3\] is left off its port"),
}


@pytest.mark.parametrize("fault", list(FAULTS))
def test_wrong_port_connection_is_caught(design, fault):
    port, end, edit, message = FAULTS[fault]
    view = connectivity(design["tree"], edit) if edit else design["view"]
    with pytest.raises(AssertionError, match=message) as caught:
        check_port(view, port, end, end, PORT_BUFFERS[port])
    print(f"{fault}: {caught.value}", flush=True)


def exchange_outputs(first, second):
    return (f"set first [[$block findInst {{{tcl_name(first)}}}] findITerm QN]\n"
            f"set second [[$block findInst {{{tcl_name(second)}}}] findITerm QN]\n"
            "set first_net [$first getNet]\nset second_net [$second getNet]\n"
            "$first disconnect\n$second disconnect\n"
            "$first connect $second_net\n$second connect $first_net\n")


def test_exchanged_register_outputs_are_caught(design):
    edit = exchange_outputs(register(3, 5), register(3, 4))
    with pytest.raises(AssertionError, match=r"u_scan3.r_reg\[4\] drove") as caught:
        check_functional_loads(design["view"], connectivity(design["tree"], edit))
    print(f"exchanged outputs: {caught.value}", flush=True)


# Wrong connections made on the reordered design

def move_input(inst, pin, net):
    return (f"set pin [[$block findInst {{{tcl_name(inst)}}}] findITerm {pin}]\n$pin disconnect\n"
            f"$pin connect {net}\n")


def output_net(inst):
    return f"[[[$block findInst {{{tcl_name(inst)}}}] findITerm QN] getNet]"


def test_register_beside_a_port_delay_cell_is_caught(reordered):
    port, run = "scan_in[1]", PORT_BUFFERS["scan_in[1]"]
    view = reordered["view"]
    loads = sorted(view.loads(view.net(run[-1], "Y")))
    assert len(loads) == 1 and loads[0][0].startswith(DELAY_PREFIX), \
        f"{run[-1]} feeds {loads}, not a delay cell, so the case proves nothing"
    cell = loads[0][0]
    cells = next(chain["cells"] for chain in reordered["after"]["chains"]
                 if chain["scan_in"] == port)
    flops = [entry["inst"] for entry in cells if entry["kind"] == "flop"]

    # Put the second register on the delay cell's output as well
    net = view.net(cell, "Y")
    edit = move_input(flops[1], "SI", f"[$block findNet {{{net}}}]")
    with pytest.raises(AssertionError,
                       match=rf"{re.escape(net)} feeds .* not {re.escape(flops[0])} SI alone") \
            as caught:
        check_scan_in(connectivity(reordered["out"] / f"{DESIGN}.odb", edit), port, flops[0], run)
    print(f"second register on {cell}: {caught.value}", flush=True)


def test_second_scan_load_on_a_register_is_caught(reordered):
    view = reordered["view"]
    cells = [entry for chain in reordered["after"]["chains"] for entry in chain["cells"]]
    lockups = [index for index, entry in enumerate(cells) if entry["kind"] == "lockup"]
    delays = sorted(inst for inst in view.masters if inst.startswith(DELAY_PREFIX))
    assert lockups and delays, "the pass added no lockup latch or no delay cell"
    launch = cells[lockups[0] - 1]["inst"]

    # Hang a delay cell on the register that already feeds a lockup latch
    edit = move_input(delays[0], DELAY_INPUT, output_net(launch))
    with pytest.raises(AssertionError, match=rf"{re.escape(launch)} drives \[") as caught:
        check_functional_loads(reordered["input_view"],
                               connectivity(reordered["out"] / f"{DESIGN}.odb", edit))
    print(f"{delays[0]} on {launch}: {caught.value}", flush=True)
