# Hand-made stitched netlists for verify

import copy
import json

from .kit import cell

SCAN_MASTER = {"rise": "SDFHx1", "fall": "SDFLx1"}
LOCKUP_MASTER = {"rise": "DLLx1", "fall": "DHLx1"}


def verilog_name(name):
    if name.replace("_", "a").isalnum() and not name[0].isdigit():
        return name
    if "[" in name and name.split("[")[0].replace("_", "a").isalnum() and name.endswith("]") \
            and name.split("[")[1][:-1].isdigit():
        return name
    return f"\\{name} "


def sdc_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


class Design:
    """A flat ASAP7 netlist with its chains, written as Verilog, SCANDEF and chain file."""

    def __init__(self, name="unit_top"):
        self.name = name
        self.inputs = ["clk_core", "clk_tx", "scan_en", "test_mode", "din"]
        self.outputs = ["dout0", "dout1"]
        self.buses = {"scan_in": ("input", 2), "scan_out": ("output", 2)}
        self.instances = {}
        self.domains = {}
        self.chains = []
        self.tie_count = 0

    def add(self, name, base, **pins):
        self.instances[name] = {"master": cell(base), "pins": dict(pins)}
        return self.instances[name]

    def pin(self, inst, pin):
        return self.instances[inst]["pins"].get(pin)

    def connect(self, inst, pin, net):
        self.instances[inst]["pins"][pin] = net

    def tie_low(self):
        self.tie_count += 1
        net = f"n_tie_lo_{self.tie_count}"
        self.add(f"u_tie_lo_{self.tie_count}", "TIELOx1", L=net)
        return net

    # Output files

    def verilog(self):
        ports = self.inputs + self.outputs + list(self.buses)
        lines = [f"module {self.name} ({', '.join(ports)});"]
        lines += [f"  input {name};" for name in self.inputs]
        lines += [f"  output {name};" for name in self.outputs]
        for bus, (direction, width) in self.buses.items():
            lines.append(f"  {direction} [{width - 1}:0] {bus};")
        port_nets = set(self.inputs + self.outputs) | {
            f"{bus}[{index}]" for bus, (_, width) in self.buses.items() for index in range(width)}
        nets = sorted({net for entry in self.instances.values() for net in entry["pins"].values()
                       if net not in port_nets})
        lines += [f"  wire {verilog_name(net)};" for net in nets]
        for name, entry in self.instances.items():
            connections = ", ".join(f".{pin}({verilog_name(net)})"
                                    for pin, net in entry["pins"].items())
            lines.append(f"  {entry['master']} {verilog_name(name)} ({connections});")
        lines.append("endmodule")
        return "\n".join(lines) + "\n"

    def chain_file(self):
        chains = []
        for index, chain in enumerate(self.chains):
            parity = 0
            cells = []
            for inst in chain["cells"]:
                entry = self.instances[inst]
                clock, edge = self.domains[inst]
                lockup = entry["master"].startswith(("DLL", "DHL"))
                if not lockup:
                    parity ^= 1
                cells.append({"inst": inst, "master": entry["master"],
                              "kind": "lockup" if lockup else "flop",
                              "si": "D" if lockup else "SI", "so": "Q" if lockup else "QN",
                              "clock": clock, "edge": edge, "parity": parity})
            chains.append({"name": chain["name"], "scan_in": chain["scan_in"],
                           "scan_out": chain["scan_out"],
                           "length": sum(1 for entry in cells if entry["kind"] == "flop"),
                           "out_parity": parity, "cells": cells})
        clocks = sorted({clock for clock, _ in self.domains.values()})
        return {"format": "kupang-chains 1", "design": self.name,
                "shift": {"scan_enable": "scan_en", "controls": {"scan_en": 1, "test_mode": 1},
                          "clocks": clocks, "period_ns": 10.0},
                "chains": chains}

    def scandef(self, group="ORDERED", order=None):
        lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;',
                 f"DESIGN {self.name} ;", f"SCANCHAINS {len(self.chains)} ;"]
        for chain in self.chains:
            cells = (order or {}).get(chain["name"], chain["cells"])
            lines += [f"- {chain['name']}", f"  + PARTITION {chain['name']}",
                      f"  + START PIN {chain['scan_in']}", f"  + {group}"]
            for inst in cells:
                lockup = self.instances[inst]["master"].startswith(("DLL", "DHL"))
                pins = "( IN D ) ( OUT Q ) ( BITS 0 )" if lockup else "( IN SI ) ( OUT QN ) ( BITS 1 )"
                lines.append(f"    {inst} {pins}")
            lines.append(f"  + STOP PIN {chain['scan_out']} ;")
        lines += ["END SCANCHAINS", "END DESIGN"]
        return "\n".join(lines) + "\n"

    def scan_registers(self):
        return [name for name, entry in self.instances.items()
                if entry["master"].startswith("SDF")]

    def shift_sdc(self, extra=""):
        # Periods are in ps, the time unit of the kit's Liberty
        registers = " ".join(f"{sdc_name(name)}/D" for name in self.scan_registers())
        enables = " ".join(f"{sdc_name(name)}/SE" for name in self.scan_registers())
        return "\n".join([
            "create_clock -name clk_core -period 10000 [get_ports clk_core]",
            "create_clock -name clk_tx -period 10000 [get_ports clk_tx]",
            "",
            f"set_case_analysis 1 [get_pins {{{enables}}}]",
            "set_case_analysis 1 [get_ports test_mode]",
            "",
            "# Scan enable deselects D in shift mode, and the scan cells' D arcs carry no condition",
            f"set_false_path -to [get_pins {{{registers}}}]",
            extra, ""])

    def func_sdc(self):
        return "\n".join([
            "create_clock -name clk_core -period 500 [get_ports clk_core]",
            "create_clock -name clk_tx -period 600 [get_ports clk_tx]",
            "set_clock_groups -asynchronous -group clk_core -group clk_tx",
            "set_case_analysis 0 [get_ports scan_en]",
            "set_case_analysis 0 [get_ports test_mode]", ""])

    def config(self, extra=""):
        return "\n".join([f"chains = {len(self.chains)}", 'scan_enable = "scan_en"',
                          f"scan_in = {json.dumps([chain['scan_in'] for chain in self.chains])}",
                          f"scan_out = {json.dumps([chain['scan_out'] for chain in self.chains])}",
                          "", "[shift]", "test_mode = 1", extra, ""])

    def write(self, folder, scandef=None, chain_file=None, shift_sdc=None, config=None):
        folder.mkdir(parents=True, exist_ok=True)
        paths = {"netlist": folder / f"{self.name}.v", "scandef": folder / f"{self.name}.scandef",
                 "chains": folder / f"{self.name}.chains.json",
                 "sdc_shift": folder / "shift.sdc", "sdc_func": folder / "func.sdc",
                 "config": folder / "scan.toml"}
        paths["netlist"].write_text(self.verilog())
        paths["scandef"].write_text(scandef or self.scandef())
        paths["chains"].write_text(json.dumps(chain_file or self.chain_file(), indent=1))
        paths["sdc_shift"].write_text(shift_sdc or self.shift_sdc())
        paths["sdc_func"].write_text(self.func_sdc())
        paths["config"].write_text(config or self.config())
        return paths

    def copy(self):
        return copy.deepcopy(self)

    def rename(self, mapping):
        """Rename instances, as a flattened hierarchy would name them."""
        self.instances = {mapping.get(name, name): entry for name, entry in self.instances.items()}
        self.domains = {mapping.get(name, name): domain for name, domain in self.domains.items()}
        for chain in self.chains:
            chain["cells"] = [mapping.get(name, name) for name in chain["cells"]]
        return self


# Chains of the reference design: flop names, with a lockup latch written as its name
CORE_RISE = ["r0", "r1", "r2", "c3", "c4", "c5"]
CORE_FALL = ["f0", "f1"]
TX_RISE = ["t0", "t1"]
DEFAULT_CHAINS = [["r0", "r1", "r2", "L0", "t0", "t1"], ["f0", "f1", "c3", "c4", "c5"]]
FUNCTIONAL_SOURCE = {"r0": "din", "r1": "r0", "r2": "r1", "c3": "t0", "c4": "c3", "c5": "c4",
                     "f0": "din", "f1": "f0", "t0": "r2", "t1": "t0"}


def reference(chains=None, gate=True):
    """A correct stitched netlist: two chains over two clocks, both edges and a clock gate."""
    chains = chains or DEFAULT_CHAINS
    design = Design()
    for name in CORE_RISE + CORE_FALL + TX_RISE:
        clock = "clk_tx" if name in TX_RISE else "clk_core"
        edge = "fall" if name in CORE_FALL else "rise"
        design.domains[name] = (clock, edge)
        clock_net = "n_g0_gclk" if (gate and name == "c4") else clock
        design.add(name, SCAN_MASTER[edge], CLK=clock_net, SE="scan_en")

    # Wire each chain from its scan-in port, naming the last output after the scan-out port
    for index, chain in enumerate(chains):
        net = f"scan_in[{index}]"
        launch = None
        for position, name in enumerate(chain):
            last = position == len(chain) - 1
            if name.startswith("L"):
                clock, edge = design.domains[launch]
                design.domains[name] = (clock, edge)
                output = f"n_{name}_q"
                design.add(name, LOCKUP_MASTER[edge], CLK=design.pin(launch, "CLK"), D=net,
                           Q=output)
            else:
                output = f"scan_out[{index}]" if last else f"n_{name}_qn"
                design.connect(name, "SI", net)
                design.connect(name, "QN", output)
                launch = name
            net = output
        design.chains.append({"name": f"chain{index}", "scan_in": f"scan_in[{index}]",
                              "scan_out": f"scan_out[{index}]", "cells": list(chain)})

    # Drive every D through an inverter from its functional source
    for name, source in FUNCTIONAL_SOURCE.items():
        source_net = source if source == "din" else design.pin(source, "QN")
        design.add(f"u_d_{name}", "INVx1", A=source_net, Y=f"n_{name}_d")
        design.connect(name, "D", f"n_{name}_d")
    design.add("u_dout0", "INVx1", A=design.pin("t1", "QN"), Y="dout0")
    design.add("u_dout1", "INVx1", A=design.pin("c5", "QN"), Y="dout1")
    if gate:
        design.add("u_en_g0", "INVx1", A=design.pin("r2", "QN"), Y="n_g0_en")
        design.add("g0", "ICGx1", CLK="clk_core", ENA="n_g0_en", SE="scan_en", GCLK="n_g0_gclk")
    return design
