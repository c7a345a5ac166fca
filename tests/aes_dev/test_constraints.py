# AES-GCM engine constraints and flow settings

import gzip
import math
import os
import re
import shutil
import subprocess
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CASE = ROOT / "tests" / "cases" / "aes_gcm"
SDC = {mode: CASE / "sdc" / f"{mode}.sdc" for mode in ("flow", "func", "shift")}
LIBERTY_COPIES = ROOT / "build" / "aes-dev" / "lib"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
MODES = tuple(SDC)
SIZES = ("full", "reduced")
TOLERANCE = 0.01

# Clocks in ps
CORE_PERIOD = 1460.0
KEY_PERIOD = 2 * CORE_PERIOD
SHIFT_PERIOD = 10000.0
PERIODS = {"flow": {"clk": CORE_PERIOD, "key_clk": KEY_PERIOD},
           "func": {"clk": CORE_PERIOD, "key_clk": KEY_PERIOD},
           "shift": {"clk": SHIFT_PERIOD, "key_clk": SHIFT_PERIOD}}
UNCERTAINTY = {"setup": 30.0, "hold": 10.0}
DERATE = {"early": 0.95, "late": 1.05}

# Port environment
BUDGET = 0.3
DRIVER = ("BUFx4_ASAP7_75t_R", "Y")
LOAD = 5.0
CLOCK_PORTS = ("clk", "key_clk")
PORT_CLOCKS = {"in_valid": "clk", "in_data": "clk", "out_ready": "clk", "in_ready": "clk",
               "out_valid": "clk", "out_data": "clk", "out_tag": "clk", "keyed": "clk",
               "key_valid": "key_clk", "key_index": "key_clk", "key_data": "key_clk",
               "key_last": "key_clk", "key_ready": "key_clk"}
SCAN_PORT_CLOCKS = {"flow": ("clk", "key_clk"), "func": ("clk",), "shift": ("clk", "key_clk")}
RESETS = ("rst_n", "key_rst_n")
CASES = {"flow": {}, "func": {"scan_en": 0, "test_mode": 0},
         "shift": {"test_mode": 1, "rst_n": 1, "key_rst_n": 1}}

# Key hand-over: label, launching registers, capture registers, bound
HANDOVER = (("request", "u_key_port.request_q_reg", "u_request_sync.stage_q_reg[0]", CORE_PERIOD),
            ("acknowledge", "acknowledge_q_reg", "u_key_port.u_acknowledge_sync.stage_q_reg[0]",
             KEY_PERIOD),
            ("key", "u_key_port.key_q_reg[*]", "u_schedule.window_q_reg[*]", CORE_PERIOD),
            ("reset_request", "u_link_reset.request_q_reg", "u_link_reset.u_request_sync.stage_q_reg[0]",
             KEY_PERIOD),
            ("reset_acknowledge", "u_link_reset.acknowledge_q_reg",
             "u_link_reset.u_acknowledge_sync.stage_q_reg[0]", CORE_PERIOD))

# Flow settings of both sizes
COMMON_SETTINGS = {"DESIGN_NAME": "aes_gcm_top", "PLATFORM": "asap7", "ABC_CLOCK_PERIOD_IN_PS": "1460",
                   "CORNERS": "slow fast", "HOLD_SLACK_MARGIN": "20", "LINK_CLOCK_GATE_MIN": "8",
                   "SDC_FILE": str(SDC["flow"])}
SETTINGS = {"full": {**COMMON_SETTINGS, "DESIGN_NICKNAME": "aes_gcm_full", "CORE_UTILIZATION": "55",
                     "LINK_PARAMS": "", "LINK_SCAN_CONFIG": str(CASE / "scan_full.toml")},
            "reduced": {**COMMON_SETTINGS, "DESIGN_NICKNAME": "aes_gcm_reduced", "CORE_UTILIZATION": "53",
                        "LINK_PARAMS": str(CASE / "reduced.params"),
                        "LINK_SCAN_CONFIG": str(CASE / "scan_reduced.toml")}}
OTHER_SETTINGS = ("CORE_ASPECT_RATIO", "CORE_MARGIN", "VERILOG_FILES", "SLOW_LIB_FILES")

# Square die of the start database (side in um) and its core area (um2)
DIE = {"full": (92.7, 7824.0), "reduced": (74.6, 4951.0)}
ROW_HEIGHT = 0.27

# Synthesis as the flow names its registers, with generic mapping
DONT_USE = ("*x1p*_ASAP7*", "*xp*_ASAP7*", "SDF*", "ICG*", "DFFHQx4_*", "DFFLQx4_*")
SYNTHESIS = r"""
yosys -import
set lib_args {}
foreach library $::env(AES_LIBERTY) { lappend lib_args -liberty $library }
set dont_use {}
foreach cell $::env(AES_DONT_USE) { lappend dont_use -dont_use $cell }
set params {}
foreach {name value} $::env(AES_PARAMS) { lappend params -G $name=$value }

read_slang --top $::env(AES_DESIGN) -D SYNTHESIS --ignore-assertions {*}$params {*}$::env(AES_RTL)
setattr -unset init
hierarchy -check -top $::env(AES_DESIGN)
yosys proc
setattr -set link_register 1 {t:$*dff*} {%x:+[Q]} {t:$*dff*} %d
synth -flatten -nordff -top $::env(AES_DESIGN) -run :fine
synth -top $::env(AES_DESIGN) -run fine: -noabc
splitnets
dfflegalize \
  -cell {$_DFF_P_} 01 -cell {$_DFF_N_} 01 \
  -cell {$_DFFE_PP_} 01 -cell {$_DFFE_NP_} 01 \
  -cell {$_DFF_PN0_} 01 -cell {$_DFF_PN1_} 01 \
  -cell {$_DFF_NN0_} 01 -cell {$_DFF_NN1_} 01 \
  -cell {$_DFFE_PN0P_} 01 -cell {$_DFFE_PN1P_} 01 \
  -cell {$_DFFE_NN0P_} 01 -cell {$_DFFE_NN1P_} 01
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(AES_GATE_MIN)

# Name each register after the net it drives
yosys rename -wire -suffix _reg t:*DFF*
yosys cd $::env(AES_DESIGN)
foreach cell [tee -q -s result.string select -list t:*DFF*] {
  set name [join [lrange [split $cell /] 1 end] /]
  if { [regexp {^(.*)\[(\d+)\]_reg$} $name -> base bit] } {
    yosys rename $name "${base}_reg\[$bit\]"
  }
}
yosys cd ..
opt_clean -purge

# Map
# ABC's default script crashes in &nf on these libraries, so the plain mapper is used.
dfflibmap {*}$lib_args {*}$dont_use
opt
setundef -zero
abc {*}$lib_args -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -script {+strash;dretime;map}
splitnets
opt_clean -purge
tee -o $::env(AES_OUT)/stat.txt stat {*}$lib_args
write_verilog -noattr -noexpr $::env(AES_OUT)/mapped.v
"""

# Plain registers and the scan-out tie as Yosys writes them
REGISTER = re.compile(r"^  DFFHQNx1_ASAP7_75t_R (\S+)\s+\(\n    \.CLK\((.+?)\),\n    \.D\((.+?)\),\n"
                      r"    \.QN\((.+?)\)\n  \);\n", re.M)
SCAN_OUT = re.compile(r"^  assign scan_out = \d+'h0;\n", re.M)

# Timing of each mode on the stitched netlist
TIMING = r"""
foreach library $::env(AES_LIBERTY) { read_liberty $library }
read_verilog $::env(AES_NETLIST)
link_design $::env(AES_DESIGN)
read_sdc $::env(AES_SDC)
write_sdc -no_timestamp -digits 4 $::env(AES_WRITTEN)
puts "written"

proc report_ends {label ends} {
  foreach end $ends {
    if {[$end is_unconstrained]} {
      set kind unconstrained
    } elseif {[$end is_path_delay]} {
      set kind bound
    } elseif {[$end is_check]} {
      set kind check
    } elseif {[$end is_output_delay]} {
      set kind output
    } else {
      set kind other
    }
    set clock [get_property $end startpoint_clock]
    set clock [expr {$clock eq "" ? "none" : [get_name $clock]}]
    puts [format "end %s %s %s %s %.4f %.4f" $label [get_full_name [$end pin]] $clock $kind \
      [expr {[$end data_required_time] * 1e12}] [expr {[$end margin] * 1e12}]]
  }
}

proc find_ends {args} {
  return [find_timing_paths {*}$args -unconstrained -group_path_count 1000000 -endpoint_path_count 1]
}

# Time the hand-over's capture registers from their launching registers
foreach {label launch capture} $::env(AES_HANDOVER) {
  set from [get_cells $launch]
  set to [get_cells $capture]
  puts "group $label [llength $from] [llength $to]"
  foreach pin {D SI} {
    set pins [get_pins -of_objects $to -filter "lib_pin_name == $pin"]
    report_ends $label/$pin/max [find_ends -from $from -to $pins -path_delay max]
    report_ends $label/$pin/min [find_ends -from $from -to $pins -path_delay min]
  }
}

# Time every scan register's D and SI
set registers [get_cells -hierarchical -filter "ref_name =~ SDF*"]
puts "scan [llength $registers]"
foreach pin {D SI} {
  set pins [get_pins -of_objects $registers -filter "lib_pin_name == $pin"]
  report_ends scan/$pin/max [find_ends -to $pins -path_delay max]
  report_ends scan/$pin/min [find_ends -to $pins -path_delay min]
}

# Time the paths from the reset ports
set resets [get_ports {rst_n key_rst_n}]
report_ends reset/max [find_ends -from $resets -path_delay max]
report_ends reset/min [find_ends -from $resets -path_delay min]
puts "done"
"""


# Flow settings as ORFS reads them
def flow_settings(size):
    config = CASE / "orfs" / f"config_{size}.mk"
    names = sorted(set(SETTINGS[size]) | set(OTHER_SETTINGS))
    command = ["make", "--no-print-directory", "-f", str(FLOW_HOME / "Makefile"),
               f"DESIGN_CONFIG={config}", f"LINK_ROOT={ROOT}"] + [f"print-{name}" for name in names]
    completed = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=120)
    assert completed.returncode == 0, completed.stderr[-2000:]
    values = {}
    for line in completed.stdout.splitlines():
        name, separator, value = line.partition(":")
        if separator and name in names:
            values[name] = value.strip()
    missing = [name for name in names if name not in values]
    assert not missing, f"ORFS printed no value for {missing}: {completed.stdout[-1000:]}"
    return values


@pytest.fixture(scope="module")
def settings():
    assert (FLOW_HOME / "Makefile").exists(), f"no ORFS Makefile under {FLOW_HOME}"
    found = {}
    for size in SIZES:
        print(f"reading the {size} flow settings", flush=True)
        found[size] = flow_settings(size)
    return found


def read_params(path):
    params = []
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        match = re.fullmatch(r"(\w+)\s*=\s*(\S+)", line)
        assert match, f"{path}: cannot read '{line}'"
        params += [match.group(1), match.group(2)]
    return params


# Unzip the slow Liberty once, since ABC maps from plain files only
def liberty_copies(files):
    LIBERTY_COPIES.mkdir(parents=True, exist_ok=True)
    copies = []
    for name in files:
        source = Path(name)
        assert source.exists(), f"no Liberty {source}"
        copy = LIBERTY_COPIES / source.name.removesuffix(".gz")
        if not copy.exists():
            partial = copy.with_name(f"{copy.name}.{os.getpid()}")
            opener = gzip.open if source.suffix == ".gz" else open
            with opener(source, "rb") as packed, open(partial, "wb") as plain:
                shutil.copyfileobj(packed, plain)
            os.replace(partial, copy)
        copies.append(copy)
    return copies


def stitch(text, chains):
    registers = {match.group(1).lstrip("\\"): match for match in REGISTER.finditer(text)}
    assert registers, "no DFFHQNx1 register in the mapped netlist"

    # Put each capture register of the hand-over right after its launching register
    # Its SI hop then crosses the domains, which an exception to the whole register would hide.
    order = []
    for _, launch, capture, _ in HANDOVER:
        launching = matching(registers, launch)
        capturing = matching(registers, capture)
        assert len(launching) == len(capturing) > 0, (launch, capture)
        for pair in zip(launching, capturing):
            order += pair
    order += sorted(set(registers) - set(order))

    # Cut the order into balanced chains from scan_in to scan_out
    length, extra = divmod(len(order), chains)
    sources, outputs, start = {}, [], 0
    for chain in range(chains):
        members = order[start:start + length + (chain < extra)]
        start += len(members)
        previous = f"scan_in[{chain}]"
        for name in members:
            sources[name] = previous
            previous = registers[name].group(4)
        outputs.append(f"  assign scan_out[{chain}] = {previous};\n")

    # Swap each register for its scan twin
    def swap(match):
        written, clock, data, output = match.groups()
        source = sources[written.lstrip("\\")]
        return (f"  SDFHx1_ASAP7_75t_R {written} (\n    .CLK({clock}),\n    .D({data}),\n"
                f"    .SE(scan_en),\n    .SI({source}),\n    .QN({output})\n  );\n")

    text = REGISTER.sub(swap, text)
    assert len(SCAN_OUT.findall(text)) == 1, "no single constant assignment of scan_out"
    return SCAN_OUT.sub(lambda _: "".join(outputs), text), order


def matching(names, pattern):
    expression = re.escape(pattern).replace(r"\[\*\]", r"\[\d+\]")
    found = [name for name in names if re.fullmatch(expression, name)]
    return sorted(found, key=lambda name: [int(number) for number in re.findall(r"\[(\d+)\]$", name)])


@pytest.fixture(scope="module")
def netlist(settings, tmp_path_factory):
    for tool in ("yosys", "sta"):
        assert shutil.which(tool), f"{tool} is not on PATH"
    folder = tmp_path_factory.mktemp("aes_gcm")
    reduced = settings["reduced"]
    liberty = liberty_copies(reduced["SLOW_LIB_FILES"].split())
    params = read_params(Path(reduced["LINK_PARAMS"]))
    chains = int(dict(zip(params[::2], params[1::2]))["SCAN_CHAINS"])

    # Synthesize the reduced engine
    script = folder / "synth.tcl"
    script.write_text(SYNTHESIS)
    environment = {**os.environ, "AES_LIBERTY": " ".join(map(str, liberty)),
                   "AES_DONT_USE": " ".join(DONT_USE), "AES_PARAMS": " ".join(params),
                   "AES_DESIGN": reduced["DESIGN_NAME"], "AES_RTL": reduced["VERILOG_FILES"],
                   "AES_GATE_MIN": reduced["LINK_CLOCK_GATE_MIN"], "AES_OUT": str(folder)}
    print(f"synthesizing the reduced engine in {folder}", flush=True)
    completed = subprocess.run(["yosys", "-q", "-l", str(folder / "yosys.log"), "-c", str(script)],
                               cwd=folder, env=environment, capture_output=True, text=True,
                               timeout=600)
    assert completed.returncode == 0, f"yosys failed, see {folder / 'yosys.log'}"

    # Stitch by hand
    text, order = stitch((folder / "mapped.v").read_text(), chains)
    stitched = folder / "stitched.v"
    stitched.write_text(text)
    print(f"{len(order)} scan registers on {chains} chains, hand-over captures after their "
          f"launching registers", flush=True)
    return {"path": stitched, "liberty": liberty, "design": reduced["DESIGN_NAME"],
            "registers": order, "folder": folder}


# Tcl words of one written SDC command
def tcl_words(text, position=0, closing=None):
    words = []
    while True:
        while position < len(text) and text[position] in " \t":
            position += 1
        if position >= len(text):
            assert closing is None, f"unclosed bracket in {text!r}"
            return words, position
        character = text[position]
        if character == closing:
            return words, position + 1
        if character == "{":
            depth, end = 0, position
            while True:
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
                end += 1
            words.append(text[position + 1:end])
            position = end + 1
        elif character == "[":
            inner, position = tcl_words(text, position + 1, "]")
            words.append(objects(inner))
        else:
            match = re.compile(r"[^\s\]]+").match(text, position)
            assert match, f"unparsed line {text!r}"
            words.append(match.group(0))
            position = match.end()


def objects(words):
    kinds = {"get_ports": "port", "get_pins": "pin", "get_cells": "cell", "get_clocks": "clock"}
    if words[0] in kinds:
        assert len(words) == 2, f"unparsed object list {words}"
        return [(kinds[words[0]], name) for name in words[1].split()]
    assert words[0] == "list", f"unparsed object list {words}"
    return [item for word in words[1:] for item in word]


VALUED = {"-name", "-period", "-waveform", "-clock", "-reference_pin", "-lib_cell", "-pin",
          "-input_transition_rise", "-input_transition_fall", "-from", "-to", "-through",
          "-rise_from", "-fall_from", "-rise_to", "-fall_to", "-rise_through", "-fall_through"}


def written_sdc(path):
    records = []
    text = path.read_text().replace("\\\n", " ")
    for line in text.splitlines():
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        words, _ = tcl_words(line)
        record = {"command": words[0], "flags": set(), "options": {}, "values": []}
        rest = iter(words[1:])
        for word in rest:
            if isinstance(word, str) and re.fullmatch(r"-[a-z_]+", word):
                if word in VALUED:
                    record["options"][word] = next(rest)
                else:
                    record["flags"].add(word)
            else:
                record["values"].append(word)
        records.append(record)
    return records


def parse_timing(output):
    result = {"ends": {}, "groups": {}, "scan": None, "written": False, "done": False}
    for line in output.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "end":
            assert len(words) == 7, f"unparsed line: {line}"
            result["ends"].setdefault(words[1], []).append(
                {"pin": words[2], "clock": words[3], "kind": words[4],
                 "bound": float(words[5]) + float(words[6])})
        elif words[0] == "group":
            result["groups"][words[1]] = (int(words[2]), int(words[3]))
        elif words[0] == "scan":
            result["scan"] = int(words[1])
        elif words[0] in ("written", "done"):
            result[words[0]] = True
    return result


def time_mode(netlist, mode):
    folder = netlist["folder"] / mode
    folder.mkdir()
    script = folder / "timing.tcl"
    script.write_text(TIMING)
    handover = " ".join(f"{label} {{{launch}}} {{{capture}}}" for label, launch, capture, _ in HANDOVER)
    environment = {**os.environ, "AES_LIBERTY": " ".join(map(str, netlist["liberty"])),
                   "AES_NETLIST": str(netlist["path"]), "AES_DESIGN": netlist["design"],
                   "AES_SDC": str(SDC[mode]), "AES_WRITTEN": str(folder / "written.sdc"),
                   "AES_HANDOVER": handover}
    completed = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(script)], cwd=folder,
                               env=environment, capture_output=True, text=True, timeout=600)
    (folder / "sta.log").write_text(completed.stdout + completed.stderr)
    return mode, folder, completed


@pytest.fixture(scope="module")
def timing(netlist):
    print("timing the stitched netlist under " + ", ".join(f"{mode}.sdc" for mode in MODES), flush=True)
    with ThreadPoolExecutor(len(MODES)) as pool:
        runs = list(pool.map(lambda mode: time_mode(netlist, mode), MODES))
    result = {}
    for mode, folder, completed in runs:
        log = folder / "sta.log"
        print(f"{mode}: sta exit {completed.returncode}, log {log}", flush=True)
        assert completed.returncode == 0, completed.stdout[-2000:] + completed.stderr[-2000:]
        parsed = parse_timing(completed.stdout)
        assert parsed["written"] and parsed["done"], f"sta stopped early; see {log}"
        parsed["sdc"] = written_sdc(folder / "written.sdc")
        result[mode] = parsed
    return result


def port_names(netlist_path):
    text = netlist_path.read_text()
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);",
                                              text, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports


def close(value, expected):
    return abs(float(value) - expected) < TOLERANCE


# Flow settings

@pytest.mark.parametrize("size", SIZES)
def test_flow_settings(settings, size):
    found = settings[size]
    wrong = [f"{name} = {found[name]!r}, not {value!r}" for name, value in SETTINGS[size].items()
             if found[name] != value]
    print(f"{size}: {len(SETTINGS[size]) - len(wrong)} of {len(SETTINGS[size])} settings as specified")
    assert not wrong, "\n".join(wrong)


@pytest.mark.parametrize("size", SIZES)
def test_die_is_square_with_its_margin(settings, size):
    side, core_area = DIE[size]
    aspect = float(settings[size]["CORE_ASPECT_RATIO"])
    margin = float(settings[size]["CORE_MARGIN"])
    derived = (side - math.sqrt(core_area)) / 2
    print(f"{size}: core aspect {aspect:g}, margin {margin:g} um against {derived:.2f} um from "
          f"the {side} um die")
    assert aspect == 1, f"core aspect ratio {aspect:g}, but the die is {side} x {side} um"
    assert abs(margin - derived) <= ROW_HEIGHT, f"core margin {margin:g} um, derived {derived:.2f} um"


# Constraints

@pytest.mark.parametrize("mode", MODES)
def test_clocks(timing, mode):
    records = timing[mode]["sdc"]
    clocks = {record["options"]["-name"]: record for record in records
              if record["command"] == "create_clock"}
    print(f"{mode}: clocks " + ", ".join(f"{name} {float(clock['options']['-period']):g} ps"
                                          for name, clock in sorted(clocks.items())))
    assert sorted(clocks) == sorted(PERIODS[mode])
    for name, period in PERIODS[mode].items():
        clock = clocks[name]
        assert clock["values"] == [[("port", name)]], f"{name} is not on its own port"
        assert close(clock["options"]["-period"], period), f"{name} period"
        waveform = [float(edge) for edge in clock["options"].get("-waveform", f"0 {period / 2}").split()]
        assert len(waveform) == 2 and close(waveform[0], 0) and close(waveform[1], period / 2), \
            f"{name} waveform {waveform}"
    generated = [record for record in records if record["command"] == "create_generated_clock"]
    assert not generated, generated


@pytest.mark.parametrize("mode", MODES)
def test_uncertainty_and_derate(timing, mode):
    records = timing[mode]["sdc"]
    found = {}
    for record in records:
        if record["command"] == "set_clock_uncertainty":
            assert len(record["flags"]) == 1 and len(record["values"]) == 2, record
            found[(next(iter(record["flags"]))[1:], record["values"][1])] = float(record["values"][0])
    expected = {(side, clock): value for side, value in UNCERTAINTY.items() for clock in PERIODS[mode]}
    print(f"{mode}: uncertainty {found}")
    assert found == expected

    derates = [record for record in records if record["command"] == "set_timing_derate"]
    found = {}
    for record in derates:
        assert len(record["values"]) == 1, record
        found[" ".join(sorted(record["flags"]))] = float(record["values"][0])
    print(f"{mode}: derate {found}")
    assert found == {"-early": DERATE["early"], "-late": DERATE["late"]}


@pytest.mark.parametrize("mode", MODES)
def test_case_analysis(timing, netlist, mode):
    found = {}
    for record in timing[mode]["sdc"]:
        if record["command"] == "set_case_analysis":
            value, items = record["values"]
            for _, name in items:
                found[name] = int(value)
    expected = dict(CASES[mode])
    if mode == "shift":
        expected.update({f"{name}/SE": 1 for name in netlist["registers"]})
    extra = sorted(set(found) - set(expected))
    missing = sorted(set(expected) - set(found))
    wrong = sorted(name for name in set(found) & set(expected) if found[name] != expected[name])
    print(f"{mode}: {len(found)} case values, {len(expected)} specified")
    assert not (extra or missing or wrong), \
        f"not specified {extra[:5]}, missing {missing[:5]}, wrong value {wrong[:5]}"


@pytest.mark.parametrize("mode", MODES)
def test_drivers_and_loads(timing, netlist, mode):
    ports = port_names(netlist["path"])
    drivers, loads = {}, {}
    for record in timing[mode]["sdc"]:
        if record["command"] == "set_driving_cell":
            for _, name in record["values"][-1]:
                drivers[name] = (record["options"]["-lib_cell"], record["options"]["-pin"])
        elif record["command"] == "set_load":
            for _, name in record["values"][-1]:
                loads[name] = float(record["values"][0])
    inputs = [name for name, direction in ports.items()
              if direction == "input" and name not in CLOCK_PORTS]
    outputs = [name for name, direction in ports.items() if direction == "output"]
    wrong = [f"{name}: driver {drivers.get(name)}" for name in inputs if drivers.get(name) != DRIVER]
    wrong += [f"{name}: load {loads.get(name)}" for name in outputs
              if name not in loads or not close(loads[name], LOAD)]
    print(f"{mode}: {len(inputs)} inputs and {len(outputs)} outputs, {len(wrong)} wrong")
    assert not wrong, "\n".join(wrong[:10])


# Expected (clock, side) delays of one port
def port_budget(mode, name):
    base = re.sub(r"\[\d+\]$", "", name)
    periods = PERIODS[mode]
    if base in PORT_CLOCKS:
        clocks = (PORT_CLOCKS[base],)
    elif base in ("scan_in", "scan_out"):
        clocks = SCAN_PORT_CLOCKS[mode]
    elif base in ("scan_en", "test_mode") and mode == "flow":
        return {("clk", "max"): 0.0, ("clk", "min"): 0.0}
    else:
        return None
    budget = {}
    for clock in clocks:
        budget[(clock, "max")] = BUDGET * periods[clock]
        budget[(clock, "min")] = 0.0
    return budget


@pytest.mark.parametrize("mode", MODES)
def test_port_budgets(timing, netlist, mode):
    ports = port_names(netlist["path"])
    delays = {}
    for record in timing[mode]["sdc"]:
        if record["command"] not in ("set_input_delay", "set_output_delay"):
            continue
        assert "-clock_fall" not in record["flags"] and "-reference_pin" not in record["options"], record
        clock = record["options"]["-clock"][0][1]
        sides = [side for side in ("max", "min") if f"-{side}" in record["flags"]] or ["max", "min"]
        for _, name in record["values"][-1]:
            for side in sides:
                delays.setdefault(name, {})[(clock, side)] = float(record["values"][0])

    # Every port outside the clocks and the case values is timed
    held = set(CASES[mode]) | {name for name in ("scan_en", "test_mode") if mode == "func"}
    wrong = []
    for name, direction in sorted(ports.items()):
        if name in CLOCK_PORTS or name in held:
            continue
        found = delays.get(name, {})
        sides = {side for _, side in found}
        if sides != {"max", "min"}:
            wrong.append(f"{name}: {direction} delay {sorted(found) or 'none'}")
            continue
        expected = port_budget(mode, name)
        if expected is None:
            continue
        if set(found) != set(expected) or any(not close(found[key], value)
                                              for key, value in expected.items()):
            wrong.append(f"{name}: {found}, specified {expected}")
    print(f"{mode}: {len(ports) - len(wrong)} of {len(ports)} ports as specified")
    assert not wrong, "\n".join(wrong[:10])


WRITTEN = {"current_design", "create_clock", "set_clock_uncertainty", "set_timing_derate",
           "set_case_analysis", "set_driving_cell", "set_load", "set_input_delay", "set_output_delay",
           "set_max_delay", "set_false_path"}


@pytest.mark.parametrize("mode", MODES)
def test_no_other_constraints(timing, mode):
    commands = sorted({record["command"] for record in timing[mode]["sdc"]})
    print(f"{mode}: written commands {', '.join(commands)}")
    assert set(commands) <= WRITTEN, f"not specified: {sorted(set(commands) - WRITTEN)}"


EXCEPTIONS = ("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path",
              "set_disable_timing")


def exception_items(record):
    return [item for key in record["options"] if key.startswith(("-from", "-to", "-through",
                                                                  "-rise", "-fall"))
            for item in record["options"][key]]


@pytest.mark.parametrize("mode", MODES)
def test_no_exception_names_a_scan_input(timing, mode):
    wrong = []
    for record in timing[mode]["sdc"]:
        if record["command"] not in EXCEPTIONS:
            continue
        items = exception_items(record) + [item for value in record["values"]
                                           if isinstance(value, list) for item in value]
        for kind, name in items:
            if (kind == "pin" and name.endswith(("/SI", "/SE"))) or \
                    (kind == "port" and name.startswith(("scan_in", "scan_out", "scan_en"))):
                wrong.append(f"{record['command']} names {kind} {name}")
    print(f"{mode}: {len(wrong)} exception objects on scan inputs or scan ports")
    assert not wrong, "\n".join(wrong[:10])


# Exceptions of one mode as (command, flags, from, to, value)
def exception_table(records):
    table = []
    for record in records:
        if record["command"] not in EXCEPTIONS:
            continue
        extra = set(record["options"]) - {"-from", "-to"}
        assert not extra, f"{record['command']} with {sorted(extra)}"
        value = float(record["values"][0]) if record["values"] else None
        table.append((record["command"], frozenset(record["flags"]),
                      frozenset(record["options"].get("-from", [])),
                      frozenset(record["options"].get("-to", [])), value))
    return table


def specified_exceptions(mode, registers):
    if mode == "shift":
        data = frozenset(("pin", f"{name}/D") for name in registers)
        return [("set_max_delay", frozenset({"-ignore_clock_latency"}), frozenset(), data, SHIFT_PERIOD),
                ("set_false_path", frozenset({"-hold"}), frozenset(), data, None)]
    resets = frozenset(("port", name) for name in RESETS)
    table = [("set_max_delay", None, resets, frozenset(), CORE_PERIOD),
             ("set_false_path", frozenset({"-hold"}), resets, frozenset(), None)]
    for _, launch, capture, bound in HANDOVER:
        sources = frozenset(("cell", name) for name in matching(registers, launch))
        ends = frozenset(("pin", f"{name}/D") for name in matching(registers, capture))
        table += [("set_max_delay", frozenset({"-ignore_clock_latency"}), sources, ends, bound),
                  ("set_false_path", frozenset({"-hold"}), sources, ends, None)]
    return table


@pytest.mark.parametrize("mode", MODES)
def test_exceptions_are_the_specified_ones(timing, netlist, mode):
    found = exception_table(timing[mode]["sdc"])
    expected = specified_exceptions(mode, netlist["registers"])
    missing = []
    for command, flags, sources, ends, value in expected:
        hits = [row for row in found if row[0] == command and row[2] == sources and row[3] == ends
                and (flags is None or row[1] == flags)
                and (value is None or (row[4] is not None and close(row[4], value)))]
        if len(hits) != 1:
            missing.append(f"{command} {' '.join(sorted(flags or []))} from {len(sources)} "
                           f"to {len(ends)} objects, {value}: {len(hits)} found")
        for hit in hits:
            found.remove(hit)
    extra = [f"{command} {' '.join(sorted(flags))} from {sorted(sources)[:3]} to {sorted(ends)[:3]} "
             f"{value}" for command, flags, sources, ends, value in found]
    print(f"{mode}: {len(expected) - len(missing)} of {len(expected)} exceptions as specified, "
          f"{len(extra)} others")
    assert not missing and not extra, "\n".join(missing + extra)


# Ends of one kind, or with another bound, as lines
def wrong_ends(ends, kind, bound=None):
    return [f"{end['pin']} from {end['clock']}: {end['kind']}, bound {end['bound']:.1f} ps"
            for end in ends if end["kind"] != kind or (bound is not None and not close(end["bound"], bound))]


@pytest.mark.parametrize("mode", ("flow", "func"))
def test_handover_ends_on_data_pins(timing, mode):
    ends = timing[mode]["ends"]
    wrong = []
    for label, _, _, bound in HANDOVER:
        launching, capturing = timing[mode]["groups"][label]
        assert launching > 0 and capturing > 0, f"{label}: no registers"

        # D takes the bound and no hold check
        setup = ends.get(f"{label}/D/max", [])
        if len({end["pin"] for end in setup}) != capturing:
            wrong.append(f"{label}: {len(setup)} of {capturing} D pins reached")
        wrong += [f"{label} D setup: {line}" for line in wrong_ends(setup, "bound", bound)]
        wrong += [f"{label} D hold: {line}"
                  for line in wrong_ends(ends.get(f"{label}/D/min", []), "unconstrained")]

        # SI keeps both checks
        for side in ("max", "min"):
            scan = ends.get(f"{label}/SI/{side}", [])
            if len({end["pin"] for end in scan}) != capturing:
                wrong.append(f"{label}: {len(scan)} of {capturing} SI pins timed for {side}")
            wrong += [f"{label} SI {side}: {line}" for line in wrong_ends(scan, "check")]
        print(f"{mode} {label}: {launching} launching and {capturing} capture registers, "
              f"D bound {bound:g} ps")
    assert not wrong, "\n".join(wrong[:10])


@pytest.mark.parametrize("mode", MODES)
def test_scan_inputs_keep_their_checks(timing, mode):
    count = timing[mode]["scan"]
    assert count, "no scan register in the stitched netlist"
    wrong = []
    for side in ("max", "min"):
        scan = timing[mode]["ends"].get(f"scan/SI/{side}", [])
        if len({end["pin"] for end in scan}) != count:
            wrong.append(f"{len(scan)} of {count} SI pins timed for {side}")
        wrong += wrong_ends(scan, "check")
    print(f"{mode}: {count} SI pins, {len(wrong)} without both checks")
    assert not wrong, "\n".join(wrong[:10])


def test_shift_bounds_data_pins(timing):
    ends = timing["shift"]["ends"]
    count = timing["shift"]["scan"]
    setup = ends.get("scan/D/max", [])
    wrong = wrong_ends(setup, "bound", SHIFT_PERIOD)
    wrong += wrong_ends(ends.get("scan/D/min", []), "unconstrained")
    print(f"shift: {len(setup)} of {count} D pins reached, {len(wrong)} without the bound "
          f"or with a hold check")
    assert setup and not wrong, "\n".join(wrong[:10])


@pytest.mark.parametrize("mode", MODES)
def test_reset_ports_are_bounded(timing, mode):
    setup = timing[mode]["ends"].get("reset/max", [])
    hold = timing[mode]["ends"].get("reset/min", [])
    if mode == "shift":
        wrong = wrong_ends(setup + hold, "unconstrained")
        print(f"shift: {len(setup)} setup and {len(hold)} hold ends from the held resets")
        assert not wrong, "\n".join(wrong[:10])
        return
    wrong = wrong_ends(setup, "bound", CORE_PERIOD) + wrong_ends(hold, "unconstrained")
    print(f"{mode}: {len(setup)} ends from the reset ports, {len(wrong)} wrong")
    assert setup and not wrong, "\n".join(wrong[:10])
