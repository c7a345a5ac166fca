# Snapshot and configuration builders

import json
import math

from .kit import WIDTH_UM, cell, edge_of

DBU = 1000
SITE_WIDTH = 54
ROW_HEIGHT = 270


def dbu(micron):
    return int(round(micron * DBU))


def orient_of(row):
    return "R0" if row % 2 == 0 else "MX"


class Block:
    """A small placed block, written out as a kupang-snapshot 1 file."""

    def __init__(self, design="unit_top", width_um=60.0, height_um=40.5, margin_um=1.0,
                 stage="placed"):
        self.design = design
        self.stage = stage
        core_width = int(dbu(width_um) // SITE_WIDTH) * SITE_WIDTH
        core_height = int(dbu(height_um) // ROW_HEIGHT) * ROW_HEIGHT
        self.core = [dbu(margin_um), dbu(margin_um),
                     dbu(margin_um) + core_width, dbu(margin_um) + core_height]
        self.die = [0, 0, self.core[2] + dbu(margin_um), self.core[3] + dbu(margin_um)]
        self.row_count = core_height // ROW_HEIGHT
        self.macros = []
        self.ports = []
        self.instances = []
        self.nets = {}
        self.free_override = {}
        self.hops = None
        self.own_names = None
        self.tie_count = 0

    # Nets and pins

    def net(self, name):
        if name not in self.nets:
            self.nets[name] = {"dont_touch": False, "driver": None, "loads": []}
        return self.nets[name]

    def drive(self, name, inst, pin):
        self.net(name)["driver"] = [inst, pin]
        return name

    def load(self, name, inst, pin):
        self.net(name)["loads"].append([inst, pin])
        return name

    def tie(self, value=0, name=None):
        """A constant net driven by its own tie cell."""
        self.tie_count += 1
        name = name or f"tie_{'hi' if value else 'lo'}_net_{self.tie_count}"
        tie_inst = f"tie_{'hi' if value else 'lo'}_{self.tie_count}"
        self.net(name)["constant"] = value
        self.net(name)["driver_master"] = cell("TIEHIx1" if value else "TIELOx1")
        self.drive(name, tie_inst, "H" if value else "L")
        return name

    def logic(self, name, inputs, output="Y", net=None):
        """A combinational cell seen only through its nets, as the snapshot lists no gates."""
        for pin, source in inputs.items():
            self.load(source, name, pin)
        return self.drive(net or f"{name}_y", name, output)

    def inverter(self, name, source, net=None):
        return self.logic(name, {"A": source}, net=net)

    # Geometry

    def row_y(self, row):
        return self.core[1] + row * ROW_HEIGHT

    def snap(self, x_um, row):
        x = self.core[0] + int(round((dbu(x_um) - self.core[0]) / SITE_WIDTH)) * SITE_WIDTH
        return [x, self.row_y(row)]

    def row_of_um(self, y_um):
        return max(0, min(self.row_count - 1,
                          int(math.floor((dbu(y_um) - self.core[1]) / ROW_HEIGHT))))

    # Ports

    def add_port(self, name, direction, at_um, net=None):
        net = net or name
        self.ports.append({"name": name, "direction": direction, "net": net,
                           "location": [dbu(at_um[0]), dbu(at_um[1])]})
        self.net(net)
        if direction == "input":
            self.drive(net, "PORT", name)
        else:
            self.load(net, "PORT", name)
        return net

    def add_clock(self, name, at_um=None):
        at_um = at_um or (0.0, self.die[3] / DBU / 2)
        return self.add_port(name, "input", at_um)

    def add_scan_ports(self, count, left_x=None, right_x=None, scan_enable="scan_en",
                       test_mode="test_mode", in_side="left", out_side="right",
                       y_spread=None):
        """Scan ports as the RTL leaves them, with every scan output tied low."""
        height = self.die[3] / DBU
        left_x = 0.0 if left_x is None else left_x
        right_x = self.die[2] / DBU if right_x is None else right_x
        for index in range(count):
            y = (index + 1) * height / (count + 1) if y_spread is None else y_spread[index]
            in_x = left_x if in_side == "left" else right_x
            out_x = right_x if out_side == "right" else left_x
            self.add_port(f"scan_in[{index}]", "input", (in_x, y))
            tie_net = self.tie(0, name=f"scan_out_tie_{index}")
            self.add_port(f"scan_out[{index}]", "output", (out_x, y), net=tie_net)
        self.add_port(scan_enable, "input", (left_x, 0.5))
        if test_mode:
            self.add_port(test_mode, "input", (left_x, 1.0))

    # Macros

    def add_macro(self, name, bbox_um, halo_um=2.0, master="fakeram7_256x32"):
        halo = [dbu(halo_um)] * 4
        self.macros.append({"name": name, "master": master,
                            "bbox": [dbu(value) for value in bbox_um], "halo": halo})

    # Registers and gates

    def add_register(self, name, base, at_um, clock="clk_core", d=None, q=None,
                     clock_net=None, gate=None, dont_touch=False, clock_info="auto",
                     flavour="R", arrival=None, extra_pins=None):
        master = cell(base, flavour)
        row = self.row_of_um(at_um[1])
        output = "Q" if base in ("DFFHQx4", "DFFLQx4") else "QN"
        clock_net = clock_net or (self.gate_clock_net(gate) if gate else clock)
        pins = {}
        pins["CLK"] = self.load(clock_net, name, "CLK")
        pins["D"] = self.load(d or self.logic_net(f"{name}_d", driver=True), name, "D")
        pins[output] = self.drive(q or f"{name}_q", name, output)
        if q is None:
            self.load(pins[output], f"{name}_sink", "A")
        if base == "DFFASRHQNx1":
            set_net = "tie_hi_set" if "tie_hi_set" in self.nets else self.tie(1, name="tie_hi_set")
            pins["RESETN"] = self.load(self.reset_net(), name, "RESETN")
            pins["SETN"] = self.load(set_net, name, "SETN")
        for pin, net in (extra_pins or {}).items():
            pins[pin] = self.load(net, name, pin)
        if clock_info == "auto":
            clock_info = {"name": clock, "edge": edge_of(base), "count": 1, "from_port": True}
        self.instances.append({"name": name, "master": master,
                               "location": self.snap(at_um[0], row), "orient": orient_of(row),
                               "dont_touch": dont_touch, "fixed": False, "pins": pins,
                               "clock": clock_info, "gate": gate, "arrival": arrival})
        return self.instances[-1]

    def logic_net(self, name, driver=False):
        self.net(name)
        if driver and self.nets[name]["driver"] is None:
            self.drive(name, f"{name}_logic", "Y")
        return name

    def reset_net(self):
        if "rst_n" not in self.nets:
            self.drive("rst_n", "rst_sync_logic", "Y")
        return "rst_n"

    def gate_clock_net(self, gate):
        return f"{gate}_gclk"

    def add_gate(self, name, at_um, clock="clk_core", dont_touch=False, se_net=None,
                 clock_info="auto", flavour="R"):
        row = self.row_of_um(at_um[1])
        pins = {"CLK": self.load(clock, name, "CLK"),
                "ENA": self.load(self.logic_net(f"{name}_en", driver=True), name, "ENA"),
                "SE": self.load(se_net or self.tie(0), name, "SE"),
                "GCLK": self.drive(self.gate_clock_net(name), name, "GCLK")}
        if clock_info == "auto":
            clock_info = {"name": clock, "edge": "rise", "count": 1, "from_port": True}
        self.instances.append({"name": name, "master": cell("ICGx1", flavour),
                               "location": self.snap(at_um[0], row), "orient": orient_of(row),
                               "dont_touch": dont_touch, "fixed": False, "pins": pins,
                               "clock": clock_info, "gate": None, "arrival": None})
        return self.instances[-1]

    def instance(self, name):
        for entry in self.instances:
            if entry["name"] == name:
                return entry
        raise KeyError(name)

    # Rows

    def set_free(self, row, gaps_um):
        """Override the free gaps of one row, in um from the core's left edge."""
        self.free_override[row] = [[self.core[0] + dbu(low), self.core[0] + dbu(high)]
                                   for low, high in gaps_um]

    def computed_free(self, row):
        low, high = self.core[0], self.core[2]
        y_low, y_high = self.row_y(row), self.row_y(row) + ROW_HEIGHT
        taken = []
        for macro in self.macros:
            left, bottom, right, top = macro["bbox"]
            halo = macro["halo"]
            if bottom - halo[1] < y_high and top + halo[3] > y_low:
                taken.append((left - halo[0], right + halo[2]))
        for entry in self.instances:
            if entry["location"][1] == y_low:
                base = base_of(entry["master"])
                taken.append((entry["location"][0],
                              entry["location"][0] + dbu(WIDTH_UM[base])))
        gaps = []
        cursor = low
        for start, end in sorted(taken):
            if start > cursor:
                gaps.append([cursor, min(start, high)])
            cursor = max(cursor, end)
        if cursor < high:
            gaps.append([cursor, high])
        return [gap for gap in gaps if gap[1] - gap[0] >= SITE_WIDTH]

    def rows(self):
        sites = (self.core[2] - self.core[0]) // SITE_WIDTH
        rows = []
        for row in range(self.row_count):
            free = self.free_override.get(row)
            if free is None:
                free = self.computed_free(row)
            rows.append({"name": f"ROW_{row}", "origin": [self.core[0], self.row_y(row)],
                         "orient": orient_of(row), "sites": sites,
                         "free": free})
        return rows

    # Output

    def masters(self):
        return {cell(base): {"width": dbu(width), "height": ROW_HEIGHT}
                for base, width in WIDTH_UM.items()}

    def snapshot(self):
        document = {"format": "kupang-snapshot 1", "design": self.design,
                    "stage": self.stage, "dbu_per_micron": DBU,
                    "die": self.die, "core": self.core,
                    "site": {"name": "asap7sc7p5t", "width": SITE_WIDTH, "height": ROW_HEIGHT},
                    "rows": self.rows(), "masters": self.masters(), "macros": self.macros,
                    "ports": self.ports, "instances": self.instances, "nets": self.nets}
        if self.hops is not None:
            document["hops"] = self.hops
        if self.own_names is not None:
            document["own_names"] = self.own_names
        return document

    def write(self, path):
        path.write_text(json.dumps(self.snapshot(), indent=1))
        return path

    def registers(self):
        return [entry for entry in self.instances
                if not entry["master"].startswith("ICG")]


def base_of(master):
    return master.rsplit("_ASAP7", 1)[0]


def grid_block(count, chains=2, base="DFFHQNx1", clock="clk_core", prefix="u_core.r_reg",
               columns=6, width_um=60.0, height_um=40.5, design="unit_top"):
    """A block with COUNT registers of one clock on a regular grid."""
    block = Block(design=design, width_um=width_um, height_um=height_um)
    block.add_clock(clock)
    block.add_scan_ports(chains)
    place_grid(block, [f"{prefix}[{index}]" for index in range(count)], base=base,
               clock=clock, columns=columns)
    return block


def place_grid(block, names, base="DFFHQNx1", clock="clk_core", columns=6, origin_um=(8.0, 5.0),
               pitch_um=(7.0, 4.05), **options):
    placed = []
    for index, name in enumerate(names):
        column, row = index % columns, index // columns
        at = (origin_um[0] + column * pitch_um[0], origin_um[1] + row * pitch_um[1])
        placed.append(block.add_register(name, base, at, clock=clock, **options))
    return placed


# Scan configuration

def toml_value(value):
    if isinstance(value, bool):
        return "true" if value else "false"
    if isinstance(value, (int, float)):
        return repr(value)
    if isinstance(value, str):
        return json.dumps(value)
    if isinstance(value, (list, tuple)):
        return "[" + ", ".join(toml_value(item) for item in value) + "]"
    raise TypeError(value)


def config_text(chains, scan_enable="scan_en", scan_in=None, scan_out=None,
                shift=None, segment=None, exclude=(), dont_touch=None, cells=None,
                margins=None, extra_top=None):
    scan_in = scan_in if scan_in is not None else [f"scan_in[{i}]" for i in range(chains)]
    scan_out = scan_out if scan_out is not None else [f"scan_out[{i}]" for i in range(chains)]
    shift = {"test_mode": 1} if shift is None else shift
    lines = []
    if chains is not None:
        lines.append(f"chains = {chains}")
    if scan_enable is not None:
        lines.append(f"scan_enable = {toml_value(scan_enable)}")
    lines.append(f"scan_in = {toml_value(scan_in)}")
    lines.append(f"scan_out = {toml_value(scan_out)}")
    for key, value in (extra_top or {}).items():
        lines.append(f"{key} = {toml_value(value)}")
    lines.append("")
    lines.append("[shift]")
    for key, value in shift.items():
        lines.append(f"{key} = {toml_value(value)}")
    if segment:
        lines += ["", "[[segment]]", f"name = {toml_value(segment.get('name', 'pre_ordered'))}",
                  f"cells = {toml_value(segment['cells'])}"]
    for entry in exclude:
        lines += ["", "[[exclude]]", f"cells = {toml_value(entry['cells'])}",
                  f"reason = {toml_value(entry['reason'])}"]
    if dont_touch:
        lines += ["", "[dont_touch]", f"cells = {toml_value(dont_touch)}"]
    if cells:
        lines += ["", "[cells]"] + [f"{key} = {toml_value(value)}" for key, value in cells.items()]
    if margins:
        lines += ["", "[margins]"] + [f"{key} = {toml_value(value)}"
                                      for key, value in margins.items()]
    return "\n".join(lines) + "\n"
