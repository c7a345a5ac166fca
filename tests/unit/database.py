# Placed databases for the Tcl-layer tests

import subprocess

from .kit import CELL_LEF, TECH_LEF, WIDTH_UM, cell, design_options

DBU = 1000
SITE = 54
ROW_HEIGHT = 270
DEF_ORIENT = {"R0": "N", "MX": "FS"}


def sites(base):
    return int(round(WIDTH_UM[base] * DBU)) // SITE


class PlacedDesign:
    """An unstitched block as DEF: rows of cells packed from the left, with ports and nets."""

    def __init__(self, name="unit_top", row_sites=120, rows=6, margin_sites=20):
        self.name = name
        self.row_sites = row_sites
        self.row_count = rows
        self.origin = (margin_sites * SITE, 4 * ROW_HEIGHT)
        self.die = (2 * self.origin[0] + row_sites * SITE, 2 * self.origin[1] + rows * ROW_HEIGHT)
        self.cursor = [0] * rows
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.routes = {}

    def row_orient(self, row):
        return "R0" if row % 2 == 0 else "MX"

    def place(self, name, base, row, **pins):
        """Place a cell at the next free site of ROW and connect its pins."""
        if self.cursor[row] + sites(base) > self.row_sites:
            raise ValueError(f"row {row} is full at {name}")
        x = self.origin[0] + self.cursor[row] * SITE
        y = self.origin[1] + row * ROW_HEIGHT
        self.cursor[row] += sites(base)
        self.components[name] = (cell(base), x, y, self.row_orient(row))
        for pin, net in pins.items():
            self.nets.setdefault(net, []).append((name, pin))
        return name

    def place_at(self, name, base, row, x, **pins):
        """Place a cell at X in dbu on ROW and connect its pins."""
        y = self.origin[1] + row * ROW_HEIGHT
        self.components[name] = (cell(base), x, y, self.row_orient(row))
        for pin, net in pins.items():
            self.nets.setdefault(net, []).append((name, pin))
        return name

    def port(self, name, direction, side, position, layer="M4", y=None):
        """A port on the left or right die edge, at POSITION (0 to 1) of its height."""
        x = 0 if side == "left" else self.die[0]
        y = int(self.die[1] * position) if y is None else y
        self.pins[name] = (direction, x, y, layer)
        self.nets.setdefault(name, []).append(("PIN", name))
        return name

    def connect(self, net, inst, pin):
        self.nets.setdefault(net, []).append((inst, pin))

    def def_text(self):
        lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;',
                 f"DESIGN {self.name} ;", f"UNITS DISTANCE MICRONS {DBU} ;",
                 f"DIEAREA ( 0 0 ) ( {self.die[0]} {self.die[1]} ) ;"]
        for row in range(self.row_count):
            y = self.origin[1] + row * ROW_HEIGHT
            lines.append(f"ROW ROW_{row} asap7sc7p5t {self.origin[0]} {y} "
                         f"{DEF_ORIENT[self.row_orient(row)]} DO {self.row_sites} BY 1 "
                         f"STEP {SITE} 0 ;")
        lines.append(f"COMPONENTS {len(self.components)} ;")
        for name, (master, x, y, orient) in self.components.items():
            lines.append(f"- {name} {master} + PLACED ( {x} {y} ) {DEF_ORIENT[orient]} ;")
        lines.append("END COMPONENTS")
        lines.append(f"PINS {len(self.pins)} ;")
        for name, (direction, x, y, layer) in self.pins.items():
            lines.append(f"- {name} + NET {name} + DIRECTION {direction.upper()} + USE SIGNAL")
            lines.append(f"  + LAYER {layer} ( -18 -18 ) ( 18 18 )")
            lines.append(f"  + PLACED ( {x} {y} ) N ;")
        lines.append("END PINS")
        lines.append(f"NETS {len(self.nets)} ;")
        for net, ends in self.nets.items():
            terms = " ".join(f"( {inst} {pin} )" for inst, pin in ends)
            route = self.routes.get(net)
            lines.append(f"- {net} {terms}" + ("" if route else " ;"))
            if route:
                lines.append(f"  + ROUTED {route[0]}")
                lines += [f"    NEW {path}" for path in route[1:]]
                lines[-1] += " ;"
        lines += ["END NETS", "END DESIGN"]
        return "\n".join(lines) + "\n"

    def write_odb(self, folder):
        """Write DEF and load it into a database with OpenROAD."""
        folder.mkdir(parents=True, exist_ok=True)
        def_path = folder / f"{self.name}.def"
        odb_path = folder / f"{self.name}.odb"
        def_path.write_text(self.def_text())
        script = folder / "make_db.tcl"
        script.write_text(f"read_lef {{{TECH_LEF}}}\nread_lef {{{CELL_LEF}}}\n"
                          f"read_def {{{def_path}}}\nwrite_db {{{odb_path}}}\n")
        openroad(script, folder / "make_db.log")
        return odb_path


def openroad(script, log, timeout=600):
    print(f"openroad {script.name}", flush=True)
    completed = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1",
                                "-exit", str(script)], capture_output=True, text=True,
                               timeout=timeout)
    log.write_text(completed.stdout + completed.stderr)
    if completed.returncode != 0 or "[ERROR" in completed.stdout + completed.stderr:
        raise AssertionError(f"openroad {script} failed, see {log}:\n{completed.stdout[-2000:]}"
                             f"{completed.stderr[-2000:]}")
    return completed.stdout


DUMP_SCRIPT = """read_db {%s}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set location [$inst getLocation]
  puts "INST [$inst getName] [[$inst getMaster] getName] [lindex $location 0] [lindex $location 1] [$inst getOrient] [$inst getPlacementStatus]"
}
foreach net [$block getNets] {
  set ends {}
  foreach iterm [$net getITerms] { lappend ends "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  foreach bterm [$net getBTerms] { lappend ends "PORT/[$bterm getName]" }
  puts "NET [$net getName] [lsort $ends]"
}
"""


def dump_database(odb_path, folder):
    """Instances with masters and placement, and nets with their pins, sorted."""
    script = folder / f"dump_{odb_path.stem}_{abs(hash(str(odb_path))) % 10000}.tcl"
    script.write_text(DUMP_SCRIPT % odb_path)
    output = openroad(script, script.with_suffix(".log"))
    return sorted(line for line in output.splitlines() if line.startswith(("INST ", "NET ")))


def unstitched_design(row_slack_sites=40, gated=2, ring=False):
    """Core and transmit registers, a clock gate and tied-low scan outputs, on packed rows.

    With RING, each clock's registers feed one another in a loop, so that no run of them
    starts from a port or another clock."""
    groups = [("r_%d" % index, "clk_core", None) for index in range(6)]
    groups += [("t_%d" % index, "clk_tx", None) for index in range(3)]
    groups += [("g_%d" % index, "clk_core", "cg_0") for index in range(gated)]
    group_sites = sites("DFFHQNx1") + 2 * sites("INVx1")
    per_row = 4
    rows = (len(groups) + per_row - 1) // per_row + 1
    design = PlacedDesign(row_sites=per_row * group_sites + row_slack_sites, rows=rows)

    # Ports
    for index, name in enumerate(["clk_core", "clk_tx", "scan_en", "test_mode", "din"]):
        design.port(name, "input", "left", 0.15 + 0.15 * index)
    for index in range(2):
        design.port(f"scan_in[{index}]", "input", "left", 0.1 + 0.8 * index)
        design.port(f"scan_out[{index}]", "output", "right", 0.1 + 0.8 * index)

    # Registers, each with its D driver and an output load beside it
    previous = {"clk_core": "din", "clk_tx": "din"}
    if ring:
        previous = {clock: f"{[name for name, owner, _ in groups if owner == clock][-1]}_qn"
                    for clock in previous}
    for index, (name, clock, gate) in enumerate(groups):
        row = index // per_row
        clock_net = f"{gate}_gclk" if gate else clock
        design.place(f"{name}_dinv", "INVx1", row, A=previous[clock], Y=f"{name}_d")
        design.place(name, "DFFHQNx1", row, CLK=clock_net, D=f"{name}_d", QN=f"{name}_qn")
        design.place(f"{name}_load", "INVx1", row, A=f"{name}_qn", Y=f"{name}_y")
        previous[clock] = f"{name}_qn"

    # Clock gate and ties on the last row
    last = rows - 1
    if gated:
        design.place("cg_0_en", "INVx1", last, A="r_0_qn", Y="cg_0_ena")
        design.place("cg_0", "ICGx1", last, CLK="clk_core", ENA="cg_0_ena", SE="cg_0_se",
                     GCLK="cg_0_gclk")
        design.place("cg_0_tie", "TIELOx1", last, L="cg_0_se")
    for index in range(2):
        design.place(f"scan_out_tie_{index}", "TIELOx1", last, L=f"scan_out[{index}]")
    return design


def fill_rows(design):
    """Fill every row to its end with inverters, leaving no free site."""
    count = 0
    for row in range(design.row_count):
        while design.cursor[row] + sites("INVx1") <= design.row_sites:
            design.place(f"fill_{count}", "INVx1", row, A="din", Y=f"fill_{count}_y")
            count += 1
    return design


# Pass inputs around a database

SHIFT_SDC = """create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_tx -period 10000 [get_ports clk_tx]
set_case_analysis 1 [get_ports test_mode]
"""

FUNC_SDC = """create_clock -name clk_core -period 500 [get_ports clk_core]
create_clock -name clk_tx -period 600 [get_ports clk_tx]
set_clock_groups -asynchronous -group clk_core -group clk_tx
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
"""


def database_inputs(folder, design, config):
    """Write the database, both SDCs and the configuration, and return them as paths."""
    inputs = folder / "in"
    files = {"odb": design.write_odb(inputs), "sdc_shift": inputs / "shift.sdc",
             "sdc_func": inputs / "func.sdc", "config": inputs / "scan.toml"}
    files["sdc_shift"].write_text(SHIFT_SDC)
    files["sdc_func"].write_text(FUNC_SDC)
    files["config"].write_text(config)
    return files


def pass_options(files):
    return [*design_options(), "--sdc-shift", files["sdc_shift"], "--sdc-func",
            files["sdc_func"], "--config", files["config"]]
