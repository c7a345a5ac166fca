# Scan library

import itertools
import json
import re

from .errors import InputError
from .liberty import parse_expression, read_liberty, read_text

FORMAT = "kupang-library 1"
DEFAULT_LOCKUP = {"rise": "DLLx1_ASAP7_75t_R", "fall": "DHLx1_ASAP7_75t_R"}
DEFAULT_DELAY = ["HB1xp67_ASAP7_75t_R", "HB2xp67_ASAP7_75t_R", "HB3xp67_ASAP7_75t_R",
                 "HB4xp67_ASAP7_75t_R", "BUFx2_ASAP7_75t_R"]

# Liberty gives area but no footprint, so widths come from area over the
# 7.5-track row height. The snapshot's masters table overrides them.
ROW_HEIGHT_UM = 0.270

# A delay cell is timed at a sharp input and a light load, as it sees beside
# the launching register with a short wire to the next cell or the SI pin.
DELAY_SLEW_NS = 0.010
DELAY_LOAD_FF = 0.7

DRIVE = re.compile(r"x(\d*)(?:p(\d+))?(?=[A-Za-z]*_|[A-Za-z]*$)")


def drive_strength(name):
    stem = name.split("_")[0]
    match = None
    for match in DRIVE.finditer(stem):
        pass
    if not match:
        return None
    whole = match.group(1) or "0"
    fraction = match.group(2) or ""
    return float(f"{whole}.{fraction}" if fraction else whole)


def flavour(name):
    return name.rsplit("_", 1)[-1] if "_" in name else ""


def expression(text, cell):
    try:
        return parse_expression(text)
    except ValueError as error:
        raise InputError(f"Liberty cell {cell}: {error}")


def truth_table(function, inputs):
    table = {}
    for bits in itertools.product((False, True), repeat=len(inputs)):
        values = dict(zip(inputs, bits))
        table[bits] = function(values)
    return table


def output_function(cell_group, state_names, next_state):
    outputs = []
    for pin in cell_group.children("pin"):
        if pin.attributes.get("direction") != "output":
            continue
        text = pin.attributes.get("function")
        if not text:
            continue
        function = expression(text, cell_group.name)
        used = function.variables()
        if not used or not used <= set(state_names):
            continue
        outputs.append((pin.name, function))
    if not outputs:
        return None

    def through_state(function):
        def evaluate(values):
            state = next_state.evaluate(values)
            return function.evaluate({state_names[0]: state, state_names[-1]: not state})
        return evaluate

    # prefer a true output
    outputs.sort(key=lambda item: not_inverting_rank(item[1], state_names))
    name, function = outputs[0]
    return name, through_state(function)


def not_inverting_rank(function, state_names):
    return 0 if function.operator == "var" and function.name == state_names[0] else 1


def single_pin_edge(text, cell):
    function = expression(text, cell)
    if function.operator == "var":
        return function.name, True
    if function.operator == "not" and function.operands[0].operator == "var":
        return function.operands[0].name, False
    return None, None


def input_pins(cell_group):
    return [pin.name for pin in cell_group.children("pin")
            if pin.attributes.get("direction") == "input"]


def cell_area(cell_group):
    try:
        return float(cell_group.attributes.get("area", 0.0))
    except ValueError:
        return 0.0


def with_size(entry, cell_group):
    area = cell_area(cell_group)
    entry["width_um"] = round(area / ROW_HEIGHT_UM, 4)
    entry["area_um2"] = area
    return entry


def describe_flop(cell_group, ff):
    name = cell_group.name
    clocked_on = ff.attributes.get("clocked_on")
    next_text = ff.attributes.get("next_state")
    if not clocked_on or not next_text or len(ff.args) < 2:
        return {"kind": "other"}
    clock, rising = single_pin_edge(clocked_on, name)
    if clock is None:
        return {"kind": "other"}

    async_pins = set()
    for key in ("clear", "preset"):
        if ff.attributes.get(key):
            async_pins |= expression(ff.attributes[key], name).variables()

    next_state = expression(next_text, name)
    found = output_function(cell_group, ff.args[:2], next_state)
    if found is None:
        return {"kind": "other"}
    output, function = found

    entry = {"kind": "flop", "edge": "rise" if rising else "fall", "clock": clock,
             "data": None, "output": output, "inverting": None,
             "async": sorted(async_pins), "scan": None, "twin": None}
    inputs = [pin for pin in input_pins(cell_group)
              if pin != clock and pin not in async_pins]
    data_inputs = sorted(next_state.variables() & set(inputs))
    if not data_inputs or len(data_inputs) > 6:
        return with_size(entry, cell_group)
    table = truth_table(function, data_inputs)

    # match a plain flop
    if len(data_inputs) == 1:
        entry["data"] = data_inputs[0]
        entry["inverting"] = not table[(True,)]
        if table[(False,)] == table[(True,)]:
            entry["data"] = None
            entry["inverting"] = None
        return with_size(entry, cell_group)

    # match a scan flop
    if len(data_inputs) == 3:
        for data, enable, scan_in in itertools.permutations(data_inputs):
            for inverting in (False, True):
                if matches_scan(table, data_inputs, data, enable, scan_in, inverting):
                    entry.update({"data": data, "inverting": inverting,
                                  "scan": {"si": scan_in, "se": enable}, "twin": name})
                    return with_size(entry, cell_group)
    return with_size(entry, cell_group)


def matches_scan(table, inputs, data, enable, scan_in, inverting):
    for bits, value in table.items():
        values = dict(zip(inputs, bits))
        selected = values[scan_in] if values[enable] else values[data]
        if value != (selected != inverting):
            return False
    return True


def describe_latch(cell_group, latch):
    name = cell_group.name
    enable_text = latch.attributes.get("enable")
    data_text = latch.attributes.get("data_in")
    if not enable_text or not data_text or len(latch.args) < 2:
        return {"kind": "other"}
    enable, high = single_pin_edge(enable_text, name)
    data, data_true = single_pin_edge(data_text, name)
    if enable is None or data is None:
        return {"kind": "other"}
    found = output_function(cell_group, latch.args[:2], expression(data_text, name))
    if found is None:
        return {"kind": "other"}
    output, function = found
    inverting = function({data: True}) is False
    async_pins = set()
    for key in ("clear", "preset"):
        if latch.attributes.get(key):
            async_pins |= expression(latch.attributes[key], name).variables()
    return with_size({"kind": "latch", "enable": enable,
                      "transparent": "high" if high else "low", "data": data,
                      "output": output, "inverting": inverting,
                      "async": sorted(async_pins)}, cell_group)


def describe_clock_gate(cell_group):
    roles = {}
    for pin in cell_group.children("pin"):
        for role in ("clock_gate_clock_pin", "clock_gate_enable_pin",
                     "clock_gate_test_pin", "clock_gate_out_pin"):
            if str(pin.attributes.get(role, "")).lower() == "true":
                roles[role] = pin.name
    if "clock_gate_clock_pin" not in roles or "clock_gate_out_pin" not in roles:
        return {"kind": "other"}
    return with_size({"kind": "clock_gate", "clock": roles["clock_gate_clock_pin"],
                      "enable": roles.get("clock_gate_enable_pin"),
                      "test_enable": roles.get("clock_gate_test_pin"),
                      "output": roles["clock_gate_out_pin"]}, cell_group)


def describe_single_input(cell_group):
    inputs = input_pins(cell_group)
    outputs = [pin for pin in cell_group.children("pin")
               if pin.attributes.get("direction") == "output"]
    if len(inputs) != 1 or len(outputs) != 1 or not outputs[0].attributes.get("function"):
        return None
    source, true = single_pin_edge(outputs[0].attributes["function"], cell_group.name)
    if source != inputs[0]:
        return None
    return with_size({"kind": "buffer" if true else "inverter", "input": inputs[0],
                      "output": outputs[0].name, "inverting": not true}, cell_group)


def describe_cell(cell_group):
    if cell_group.attributes.get("clock_gating_integrated_cell"):
        return describe_clock_gate(cell_group)
    ffs = cell_group.children("ff")
    latches = cell_group.children("latch")
    if len(ffs) == 1 and not latches and not cell_group.children("ff_bank"):
        return describe_flop(cell_group, ffs[0])
    if len(latches) == 1 and not ffs and not cell_group.children("latch_bank"):
        return describe_latch(cell_group, latches[0])
    if ffs or latches or cell_group.children("statetable"):
        return {"kind": "other", "area_um2": cell_area(cell_group)}
    single = describe_single_input(cell_group)
    if single:
        return single
    return {"kind": "other", "area_um2": cell_area(cell_group)}


def choose_twin(name, entry, scan_cells):
    # ks::swap keeps nets pin by name, so the twin's pins must carry the same names
    candidates = [(scan_name, scan) for scan_name, scan in scan_cells
                  if scan["edge"] == entry["edge"] and scan["inverting"] == entry["inverting"]
                  and scan["async"] == entry["async"] and flavour(scan_name) == flavour(name)
                  and (scan["clock"], scan["data"], scan["output"])
                  == (entry["clock"], entry["data"], entry["output"])]
    if not candidates:
        return None
    drive = drive_strength(name)

    def distance(item):
        scan_name, scan = item
        other = drive_strength(scan_name)
        if drive is None or other is None:
            return (abs(scan["area_um2"] - entry["area_um2"]), 0.0, scan_name)
        return (abs(other - drive), scan["area_um2"], scan_name)

    return min(candidates, key=distance)


def derive_library(liberty_groups, lockup=None, delay=None):
    cells = {}
    for library_group in liberty_groups:
        for cell_group in library_group.children("cell"):
            if cell_group.name not in cells:
                cells[cell_group.name] = describe_cell(cell_group)

    # pair plain flops with twins
    scan_cells = sorted((name, entry) for name, entry in cells.items()
                        if entry["kind"] == "flop" and entry["scan"])
    for name, entry in cells.items():
        if entry["kind"] != "flop" or entry["scan"] or entry["data"] is None:
            continue
        chosen = choose_twin(name, entry, scan_cells)
        if chosen is None:
            continue
        twin_name, twin = chosen
        pin_map = {entry["clock"]: twin["clock"], entry["data"]: twin["data"],
                   entry["output"]: twin["output"]}
        for pin in entry["async"]:
            pin_map[pin] = pin
        entry["twin"] = twin_name
        entry["pin_map"] = pin_map

    lockup = dict(default_lockup(cells), **(lockup or {}))
    if delay is None:
        delay = [same_flavour(name, cells) for name in DEFAULT_DELAY]
    library = {"format": FORMAT, "cells": cells, "lockup": dict(lockup), "delay": list(delay)}
    check_library(library)
    return library


def main_flavour(cells):
    counts = {}
    for name, entry in cells.items():
        if entry["kind"] == "flop" and entry.get("twin"):
            counts[flavour(name)] = counts.get(flavour(name), 0) + 1
    return max(sorted(counts), key=lambda key: counts[key]) if counts else None


def same_flavour(name, cells):
    if name in cells:
        return name
    wanted = main_flavour(cells)
    stem = name.rsplit("_", 1)[0]
    if wanted and f"{stem}_{wanted}" in cells:
        return f"{stem}_{wanted}"
    matches = sorted(other for other in cells if other.rsplit("_", 1)[0] == stem)
    return matches[0] if matches else name


def default_lockup(cells):
    chosen = {}
    for edge, transparent in (("rise", "low"), ("fall", "high")):
        name = same_flavour(DEFAULT_LOCKUP[edge], cells)
        entry = cells.get(name)
        if entry is None or entry["kind"] != "latch" or entry["transparent"] != transparent:
            # take the smallest latch instead
            latches = sorted((entry["area_um2"], other) for other, entry in cells.items()
                             if entry["kind"] == "latch" and entry["transparent"] == transparent
                             and not entry["async"] and not entry["inverting"])
            if latches:
                name = latches[0][1]
        chosen[edge] = name
    return chosen


def check_twins(library):
    twins = [name for name, entry in library["cells"].items()
             if entry["kind"] == "flop" and not entry.get("scan") and entry.get("twin")]
    if not twins:
        raise InputError("no plain flop in the Liberty files has a scan twin")


def check_library(library):
    cells = library["cells"]
    for edge, transparent in (("rise", "low"), ("fall", "high")):
        name = library["lockup"][edge]
        entry = cells.get(name)
        if entry is None:
            raise InputError(f"lockup latch {name} is in no Liberty file")
        if entry["kind"] != "latch" or entry["transparent"] != transparent:
            raise InputError(f"lockup latch {name} is not a latch transparent while "
                             f"the clock is {transparent}, as a {edge} launch needs")


def build_library(paths, lockup=None, delay=None):
    return derive_library([read_liberty(path) for path in paths], lockup, delay)


def write_library(library, path):
    with open(path, "w") as handle:
        json.dump(library, handle, indent=1, sort_keys=False)
        handle.write("\n")


def load_library(path):
    try:
        with open(path) as handle:
            library = json.load(handle)
    except OSError as error:
        raise InputError(f"cannot read scan library {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise InputError(f"scan library {path} is not JSON: {error}")
    if library.get("format") != FORMAT:
        raise InputError(f"scan library {path} is not in the {FORMAT} format")
    for key in ("cells", "lockup", "delay"):
        if key not in library:
            raise InputError(f"scan library {path} has no {key}")
    return library


def twin_table(library):
    return {name: entry["twin"] for name, entry in sorted(library["cells"].items())
            if entry["kind"] == "flop" and not entry.get("scan")}


# Delay cell timing

TIME_UNITS = {"1ps": 1e-3, "10ps": 1e-2, "100ps": 1e-1, "1ns": 1.0}
LOAD_UNITS = {"ff": 1.0, "pf": 1e3}


def block_after(text, start):
    depth = 0
    for match in re.finditer(r"[{}]", text[start:]):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return text[start:start + match.end()]
    return None


def numbers(text):
    return [float(item) for item in re.findall(r"[-+0-9.eE]+", text)]


def table_value(block, kind, slew, load):
    match = re.search(kind + r"\s*\([^)]*\)\s*\{", block)
    if not match:
        return None
    table = block_after(block, match.end() - 1)
    first = re.search(r"index_1\s*\(\s*\"([^\"]*)\"", table)
    second = re.search(r"index_2\s*\(\s*\"([^\"]*)\"", table)
    values = re.search(r"values\s*\((.*?)\)\s*;", table, re.DOTALL)
    if not (first and second and values):
        return None
    slews, loads = numbers(first.group(1)), numbers(second.group(1))
    rows = [numbers(row) for row in re.findall(r"\"([^\"]*)\"", values.group(1))]
    return interpolate(slews, loads, rows, slew, load)


def bracket(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    index = 0
    while index < len(axis) - 2 and value > axis[index + 1]:
        index += 1
    low, high = axis[index], axis[index + 1]
    return index, index + 1, (value - low) / (high - low)


def interpolate(slews, loads, rows, slew, load):
    i0, i1, u = bracket(slews, slew)
    j0, j1, v = bracket(loads, load)
    top = rows[i0][j0] * (1 - v) + rows[i0][j1] * v
    bottom = rows[i1][j0] * (1 - v) + rows[i1][j1] * v
    return top * (1 - u) + bottom * u


def delay_cell_timing(paths, names):
    found = {}
    for path in paths:
        text = read_text(path)
        time_unit = re.search(r"time_unit\s*:\s*\"?([0-9a-z]+)", text)
        load_unit = re.search(r"capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(\w+)", text)
        if not time_unit or time_unit.group(1) not in TIME_UNITS or not load_unit:
            continue
        to_ns = TIME_UNITS[time_unit.group(1)]
        per_ff = 1.0 / (float(load_unit.group(1)) * LOAD_UNITS.get(load_unit.group(2).lower(), 1.0))
        for name in names:
            if name in found:
                continue
            match = re.search(r"\bcell\s*\(\s*\"?" + re.escape(name) + r"\"?\s*\)\s*\{", text)
            if not match:
                continue
            block = block_after(text, match.end() - 1)
            slew = DELAY_SLEW_NS / to_ns
            load = DELAY_LOAD_FF * per_ff
            rise = table_value(block, "cell_rise", slew, load)
            fall = table_value(block, "cell_fall", slew, load)
            if rise is None or fall is None:
                raise InputError(f"Liberty cell {name} in {path} has no cell_rise and "
                                 "cell_fall tables")
            found[name] = (min(rise, fall) * to_ns, max(rise, fall) * to_ns)
    return found


def add_delay_timing(library, fast_paths, slow_paths):
    names = list(library["delay"])
    fast = delay_cell_timing(fast_paths, names)
    slow = delay_cell_timing(slow_paths, names)
    timing = {}
    for name in names:
        if name not in fast or name not in slow:
            raise InputError(f"delay cell {name} is not timed in both the fast and the "
                             "slow Liberty")
        entry = library["cells"].get(name)
        if entry is None or entry["kind"] != "buffer":
            raise InputError(f"delay cell {name} is not a buffer in the scan library")
        timing[name] = {"fast_ns": round(fast[name][0], 5), "slow_ns": round(slow[name][1], 5)}
    library["delay_timing"] = timing
    return library
