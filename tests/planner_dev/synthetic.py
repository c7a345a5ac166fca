# Synthetic placed blocks for planner development

import json
import os
import random
from pathlib import Path

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIB_DIR = FLOW_HOME / "platforms" / "asap7" / "lib" / "NLDM"
KIT_LIBS = [LIB_DIR / "asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib",
            LIB_DIR / "asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz"]

DBU = 1000
SITE = 54
ROW = 270
R = "_ASAP7_75t_R"

WIDTHS = {"DFFHQNx1": 1080, "DFFHQNx2": 1134, "DFFLQNx1": 1080, "DFFHQx4": 1350,
          "DFFASRHQNx1": 1404, "SDFHx1": 1350, "SDFHx2": 1404, "SDFLx1": 1350,
          "DLLx1": 810, "DHLx1": 810, "ICGx1": 972, "TIELOx1": 162}


def um(value):
    return int(round(value * DBU))


class SyntheticBlock:
    """A placed block with three clocks, two SRAMs closing a pocket, a gate, a
    synchronizer beside a scan-out port and a pre-ordered segment."""

    def __init__(self, registers=3000, chains=8, seed=1, side_um=None, free_fraction=0.35,
                 design="dev_top"):
        self.random = random.Random(seed)
        self.design = design
        self.chains = chains
        side = side_um or max(40.0, (registers / 10000.0) ** 0.5 * 84.0)
        width = int(um(side) // SITE) * SITE
        height = int(um(side) // ROW) * ROW
        self.core = [um(2), um(2), um(2) + width, um(2) + height]
        self.die = [0, 0, self.core[2] + um(2), self.core[3] + um(2)]
        self.side = side
        self.free_fraction = free_fraction
        self.instances = []
        self.nets = {}
        self.ports = []
        self.macros = []
        self.taken = set()
        self.ties = 0
        self.build(registers)

    # Nets

    def net(self, name):
        return self.nets.setdefault(name, {"dont_touch": False, "driver": None, "loads": []})

    def drive(self, name, inst, pin):
        self.net(name)["driver"] = [inst, pin]
        return name

    def load(self, name, inst, pin):
        self.net(name)["loads"].append([inst, pin])
        return name

    def tie(self, name):
        self.ties += 1
        self.net(name)["constant"] = 0
        self.drive(name, f"tie_lo_{self.ties}", "L")
        return name

    def port(self, name, direction, at, net=None):
        net = net or name
        self.ports.append({"name": name, "direction": direction, "net": net,
                           "location": [int(at[0]), int(at[1])]})
        self.net(net)
        if direction == "input":
            self.drive(net, "PORT", name)
        else:
            self.load(net, "PORT", name)
        return net

    # Geometry

    def blocked(self, x, y):
        for macro in self.macros:
            x0, y0, x1, y1 = macro["bbox"]
            halo = macro["halo"][0]
            if x0 - halo - um(1.5) <= x <= x1 + halo and y0 - halo - ROW <= y <= y1 + halo:
                return True
        return False

    def spot(self, area):
        x0, y0, x1, y1 = area
        for _ in range(1000):
            x = self.core[0] + ((self.random.randint(x0, x1) - self.core[0]) // SITE) * SITE
            y = self.core[1] + ((self.random.randint(y0, y1) - self.core[1]) // ROW) * ROW
            x = min(max(x, self.core[0]), self.core[2] - um(2))
            y = min(max(y, self.core[1]), self.core[3] - ROW)
            if (x, y) not in self.taken and not self.blocked(x, y):
                self.taken.add((x, y))
                return x, y
        raise RuntimeError("no free spot")

    # Instances

    def register(self, name, base, at, clock, edge=None, d=None, q=None, gate=None,
                 dont_touch=False, clock_info="auto"):
        master = base + R
        output = "Q" if base.endswith("Qx4") else "QN"
        clock_net = f"{gate}_gclk" if gate else f"clknet_{clock}"
        pins = {"CLK": self.load(clock_net, name, "CLK"),
                "D": self.load(d or self.drive(f"{name}_d", f"{name}_dlogic", "Y"), name, "D"),
                output: self.drive(q or f"{name}_q", name, output)}
        if q is None:
            self.load(pins[output], f"{name}_sink", "A")
        if base == "DFFASRHQNx1":
            pins["RESETN"] = self.load("rst_n", name, "RESETN")
            pins["SETN"] = self.load(self.tie(f"{name}_set_tie"), name, "SETN")
        if clock_info == "auto":
            clock_info = {"name": clock, "edge": edge or ("fall" if base.startswith("DFFL")
                                                          else "rise"),
                          "count": 1, "from_port": True}
        row = (at[1] - self.core[1]) // ROW
        self.instances.append({"name": name, "master": master, "location": list(at),
                               "orient": "R0" if row % 2 == 0 else "MX",
                               "dont_touch": dont_touch, "fixed": False, "pins": pins,
                               "clock": clock_info, "gate": gate, "arrival": None})
        return self.instances[-1]

    def build(self, count):
        core = self.core
        cx0, cy0, cx1, cy1 = core
        side = cx1 - cx0

        # two SRAMs close a pocket in the lower-left corner
        halo = um(2)
        self.macros.append({"name": "u_ram0", "master": "fakeram7_256x32",
                            "bbox": [cx0, cy0 + side * 3 // 10, cx0 + side * 3 // 10,
                                     cy0 + side * 4 // 10], "halo": [halo] * 4})
        self.macros.append({"name": "u_ram1", "master": "fakeram7_256x32",
                            "bbox": [cx0 + side * 3 // 10 + halo, cy0, cx0 + side * 4 // 10,
                                     cy0 + side * 4 // 10], "halo": [halo] * 4})
        pocket = (cx0, cy0, cx0 + side * 3 // 10 - halo - um(2), cy0 + side * 3 // 10 - halo - ROW)

        # ports
        for clock in ("clk_core", "clk_tx", "clk_rx"):
            self.port(clock, "input", (0, self.die[3] // 2), net=f"clknet_{clock}")
        self.port("scan_en", "input", (0, um(1)))
        self.port("test_mode", "input", (0, um(1.5)))
        self.port("rx_async", "input", (0, self.die[3] // 3))
        self.drive("rst_n", "rst_logic", "Y")
        for index in range(self.chains):
            y = self.die[3] * (index + 1) // (self.chains + 1)
            self.port(f"scan_in[{index}]", "input", (0, y))
            tie = self.tie(f"scan_out_tie_{index}")
            self.port(f"scan_out[{index}]", "output", (self.die[2], y), net=tie)

        # synchronizer beside scan_out[0]
        out_y = self.die[3] // (self.chains + 1)
        tx_source = self.register("u_tx.req_reg", "DFFHQNx1",
                                  self.spot((cx0, cy0 + side // 2, cx0 + side // 4, cy1)),
                                  "clk_tx", q="tx_req_q")
        first = "tx_req_q"
        for stage in range(3):
            at = self.spot((cx1 - um(4), out_y - um(1), cx1 - um(1), out_y + um(1)))
            q = f"sync_q{stage}" if stage < 2 else None
            self.register(f"u_core.sync_reg[{stage}]", "DFFHQNx1", at, "clk_core", d=first, q=q)
            first = q
        self.register("u_rx.meta_reg[0]", "DFFHQNx1",
                      self.spot((cx1 - side // 4, cy0 + side // 2, cx1, cy1)), "clk_rx",
                      d="rx_async", q="rx_meta_q")
        self.register("u_rx.meta_reg[1]", "DFFHQNx1",
                      self.spot((cx1 - side // 4, cy0 + side // 2, cx1, cy1)), "clk_rx",
                      d="rx_meta_q")

        # pre-ordered segment along one row
        self.segment = [f"u_cfg.shadow_reg[{index}]" for index in range(16)]
        y = cy0 + (side * 6 // 10 // ROW) * ROW
        pitch = min(um(1.4), side // 40 // SITE * SITE)
        for index, name in enumerate(self.segment):
            x = cx0 + side // 2 + index * pitch
            self.register(name, "DFFHQNx1", self.spot((x, y, x, y)), "clk_core")

        # clock gate with its test enable tied low
        gate_at = self.spot((cx0 + side // 2, cy0 + side // 2, cx0 + side * 6 // 10,
                             cy0 + side * 6 // 10))
        self.instances.append({"name": "u_core.cg_0", "master": "ICGx1" + R,
                               "location": list(gate_at), "orient": "R0", "dont_touch": False,
                               "fixed": False,
                               "pins": {"CLK": self.load("clknet_clk_core", "u_core.cg_0", "CLK"),
                                        "ENA": self.load(self.drive("cg_en", "cg_logic", "Y"),
                                                         "u_core.cg_0", "ENA"),
                                        "SE": self.load(self.tie("cg_se_tie"), "u_core.cg_0", "SE"),
                                        "GCLK": self.drive("u_core.cg_0_gclk", "u_core.cg_0",
                                                           "GCLK")},
                               "clock": {"name": "clk_core", "edge": "rise", "count": 1,
                                         "from_port": True},
                               "gate": None, "arrival": None})
        for index in range(40):
            self.register(f"u_core.gated_reg[{index}]", "DFFHQNx1",
                          self.spot((cx0 + side // 2, cy0 + side // 2, cx0 + side * 7 // 10,
                                     cy0 + side * 7 // 10)), "clk_core", gate="u_core.cg_0")

        # registers that stay off the chains
        for index in range(3):
            self.register(f"u_rst.sync_reg[{index}]", "DFFASRHQNx1",
                          self.spot((cx0, cy0, cx1, cy1)), "clk_core")
        for index in range(2):
            self.register(f"u_io.wide_reg[{index}]", "DFFHQx4", self.spot((cx0, cy0, cx1, cy1)),
                          "clk_core")
        for index in range(5):
            self.register(f"u_dbg.state_reg[{index}]", "DFFHQNx1",
                          self.spot((cx0, cy0, cx1, cy1)), "clk_core")
        for index in range(3):
            self.register(f"u_crc_ref.r_reg[{index}]", "DFFHQNx1",
                          self.spot((cx0, cy0, cx1, cy1)), "clk_core", dont_touch=index == 0)
        self.register("u_misc.floating_reg", "DFFHQNx1", self.spot((cx0, cy0, cx1, cy1)),
                      "clk_core", clock_info=None)

        # bulk of the registers: core in the middle, tx left, rx right, rx falling in the pocket
        placed = len(self.instances)
        rest = count - placed
        pocket_count = rest // 12
        for index in range(pocket_count):
            self.register(f"u_rx.fall_reg[{index}]", "DFFLQNx1", self.spot(pocket), "clk_rx")
        for index in range(rest - pocket_count):
            pick = self.random.random()
            if pick < 0.55:
                area = (cx0 + side // 4, cy0 + side * 4 // 10, cx1 - side // 4, cy1)
                self.register(f"u_core.r_reg[{index}]", "DFFHQNx2" if index % 7 == 0
                              else "DFFHQNx1", self.spot(area), "clk_core")
            elif pick < 0.80:
                area = (cx0, cy0 + side * 4 // 10 + halo, cx0 + side * 4 // 10, cy1)
                self.register(f"u_tx.t_reg[{index}]", "DFFHQNx1", self.spot(area), "clk_tx")
            else:
                area = (cx0 + side * 4 // 10 + halo, cy0, cx1, cy1)
                self.register(f"u_rx.r_reg[{index}]", "DFFHQNx1", self.spot(area), "clk_rx")

    # Rows

    def rows(self):
        rows = []
        sites = (self.core[2] - self.core[0]) // SITE
        for index in range((self.core[3] - self.core[1]) // ROW):
            y = self.core[1] + index * ROW
            gaps = []
            x = self.core[0]
            end = self.core[2]
            while x < end:
                used = self.random.randint(20, 80) * SITE
                free = int(used * self.free_fraction / (1 - self.free_fraction)) // SITE * SITE
                x += used
                if free and x < end:
                    gaps.append([x, min(x + free, end)])
                x += free
            rows.append({"name": f"ROW_{index}", "origin": [self.core[0], y],
                         "orient": "R0" if index % 2 == 0 else "MX", "sites": sites,
                         "free": gaps})
        return rows

    def snapshot(self):
        masters = {base + R: {"width": width, "height": ROW} for base, width in WIDTHS.items()}
        return {"format": "kupang-snapshot 1", "design": self.design, "stage": "placed",
                "dbu_per_micron": DBU, "die": self.die, "core": self.core,
                "site": {"name": "asap7sc7p5t", "width": SITE, "height": ROW},
                "rows": self.rows(), "masters": masters, "macros": self.macros,
                "ports": self.ports, "instances": self.instances, "nets": self.nets}

    def config(self, chains=None):
        chains = chains or self.chains
        cells = ", ".join(json.dumps(name) for name in self.segment)
        return "\n".join([
            f"chains = {chains}",
            'scan_enable = "scan_en"',
            "scan_in = [" + ", ".join(f'"scan_in[{i}]"' for i in range(chains)) + "]",
            "scan_out = [" + ", ".join(f'"scan_out[{i}]"' for i in range(chains)) + "]",
            "", "[shift]", "test_mode = 1",
            "", "[[segment]]", 'name = "cfg_shadow"', f"cells = [{cells}]",
            "", "[[exclude]]", 'cells = ["u_dbg.*"]',
            'reason = "debug state, observed through its own port"',
            "", "[dont_touch]", 'cells = ["u_crc_ref.*"]', ""])
