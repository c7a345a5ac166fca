# Lockup latch functional bench

import argparse
import json
import math
import re
import shutil
import subprocess
import sys
import tempfile
import threading
import time
from pathlib import Path

from .bench import identifier, load_chains
from .errors import InputError
from .netlist import read_verilog
from .verify import library_from_args, netlist_from_odb

FORMAT = "kupang-lockup-bench 1"
BENCH_TOP = "kupang_lockup_bench"
GRID_PS = 50
DEFAULT_CYCLES = 2000
DEFAULT_RESET_CYCLES = 8
DEFAULT_SEED = 1
DEFAULT_SHOWN = 20
NOTHING_TO_CHECK = 4

MODULE_BODY = re.compile(r"^\s*module\s+\\?([\w$]+)\b(.*?)^\s*endmodule", re.MULTILINE | re.DOTALL)
PRIMITIVE = re.compile(r"^\s*primitive\s+(\w+)\b(.*?)^\s*endprimitive", re.MULTILINE | re.DOTALL)
FINISH = re.compile(r"^\S+:\d+: \$finish called at \d+ \(\d+[munpf]?s\)$")
BENCH_LINE = re.compile(r"^lockup bench: (\w+)(?: (.*))?$")
MISMATCH = re.compile(r"^clock (\d+) cycle (\d+) time ([\d.]+) signal (\d+) ref (\S+) "
                      r"forced (\S+)$")
LOAD = re.compile(r"^(\d+) differing (\d+) toggles (\d+)$")
TOTALS = re.compile(r"^samples (\d+) mismatching (\d+) mismatches (\d+) time ([\d.]+) "
                    r"unknown (\d+)$")
PROGRESS = re.compile(r"^time [\d.]+ ns, \d+ samples, \d+ mismatching$")
STARTED = re.compile(r"^\d+ signals, \d+ lockup loads, \d+ steps of [\d.]+ ns$")
EVENT = re.compile(r"^at [\d.]+ ns$")


def say(message):
    print(f"lockup-bench: {message}", flush=True)


def assignment(text, what, convert):
    name, equals, value = text.partition("=")
    if not equals or not name or not value:
        raise InputError(f"{what} {text!r} is not NAME=VALUE")
    try:
        return name, convert(value)
    except ValueError:
        raise InputError(f"{what} {text!r} has a bad value") from None


def logic_value(text):
    if text not in ("0", "1"):
        raise ValueError(text)
    return int(text)


# Netlist and models

def model_modules(paths):
    modules = {}
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise InputError(f"cannot read model {path}: {error.strerror}") from None
        sequential = {name for name, body in PRIMITIVE.findall(text) if re.search(r"\breg\b", body)}
        for found in MODULE_BODY.finditer(text):
            name, body = found.groups()
            uses = set(re.findall(r"^\s*(\w+)\s", body, re.MULTILINE)) & sequential
            modules.setdefault(name, {"path": Path(path), "body": body, "sequential": bool(uses)})
    return modules


def model_outputs(body, pins):
    outputs = []
    for pin in pins:
        declared = re.search(rf"\boutput\b(?:(?!\binput\b|\binout\b)[^;])*?\b{re.escape(pin)}\b",
                             body)
        if declared:
            outputs.append(pin)
    return outputs


def pin_base(pin):
    return pin.split("[", 1)[0]


def reference(scope, instance, pin):
    if "[" in pin:
        base, index = pin.split("[", 1)
        return f"{scope}.{identifier(instance)}.{identifier(base)}[{index}"
    return f"{scope}.{identifier(instance)}.{identifier(pin)}"


class Plan:

    def __init__(self):
        self.clocks = []
        self.controls = {}
        self.resets = {}
        self.random = []
        self.signals = []
        self.lockups = []
        self.loads = []


def plan_bench(netlist, chains, roles, cells, macros, options):
    plan = Plan()
    shift = chains["shift"]
    ports = {port.name: port for port in netlist.ports}
    inputs = {bit for bit, direction in netlist.port_bits.items() if direction == "input"}
    for port in netlist.ports:
        if port.direction == "inout":
            raise InputError(f"port {port.name} is an inout, which the bench cannot drive")
    for instance in netlist.instances:
        if "/" in instance:
            raise InputError(f"instance {instance} sits in a hierarchy; give a flat netlist")

    # clocks
    periods = dict(options.clocks)
    names = list(shift["clocks"]) + [name for name in periods if name not in shift["clocks"]]
    for name in names:
        if name not in inputs:
            raise InputError(f"clock {name} is not an input port of {netlist.top}")
        period = periods.get(name, float(shift["period_ns"]))
        half = round(period * 1000 / 2 / GRID_PS)
        if half < 2:
            raise InputError(f"clock {name} has a period of {period} ns, below "
                             f"{4 * GRID_PS / 1000} ns")
        plan.clocks.append({"name": name, "half_steps": half,
                            "period_ns": round(2 * half * GRID_PS / 1000, 6),
                            "from": "option" if name in periods else "shift period"})

    # test controls and held ports
    for name, value in shift["controls"].items():
        if value not in (0, 1):
            raise InputError(f"shift control {name} has value {value}")
        plan.controls[name] = 1 - value
    for name, value in options.holds:
        plan.controls[name] = value
    for name, level in options.resets:
        plan.resets[name] = level
    for name in list(plan.controls) + list(plan.resets):
        if name not in inputs:
            raise InputError(f"{name} is not an input port of {netlist.top}")
        if name in periods or name in shift["clocks"]:
            raise InputError(f"{name} is a clock and cannot be held")
    for name in plan.resets:
        if name in plan.controls:
            raise InputError(f"{name} is given both as a reset and a held port")
    fixed = set(names) | set(plan.controls) | set(plan.resets)
    for port in netlist.ports:
        if port.direction != "input":
            continue
        free = [bit for bit in port.bits if bit not in fixed]
        if free and len(free) != len(port.bits):
            raise InputError(f"port {port.name} is partly held; hold all of its bits or none")
        if free:
            plan.random.append(port.name)

    # lockup latches and their loads
    for chain in chains["chains"]:
        for cell in chain.get("cells", []):
            if cell.get("kind") != "lockup":
                continue
            instance = netlist.instances.get(cell["inst"])
            if instance is None:
                raise InputError(f"lockup latch {cell['inst']} of {chain['name']} is not in "
                                 "the netlist")
            net = instance.pins.get(cell["so"])
            if net is None:
                raise InputError(f"lockup latch {cell['inst']} has nothing on its "
                                 f"{cell['so']} pin")
            if netlist.constant(net) is not None:
                raise InputError(f"lockup latch {cell['inst']} drives a constant")
            index = len(plan.lockups)
            loads = [(name, pin) for name, pin in netlist.pins_on(net)
                     if not (name == instance.name and pin == cell["so"])]
            ports_on = [bit for bit, direction in netlist.ports_on(net) if direction != "input"]
            if not loads and not ports_on:
                raise InputError(f"lockup latch {cell['inst']} drives nothing")
            if cell["clock"] not in [clock["name"] for clock in plan.clocks]:
                raise InputError(f"lockup latch {cell['inst']} has clock {cell['clock']}, "
                                 "which is not driven")
            plan.lockups.append({"inst": instance.name, "chain": chain["name"],
                                 "master": instance.master, "pin": cell["so"], "net": net,
                                 "clock": cell["clock"], "loads": []})
            for name, pin in loads:
                plan.lockups[index]["loads"].append(f"{name}/{pin}")
                plan.loads.append({"lockup": index, "text": f"{name}/{pin}",
                                   "ref": reference("dut_ref", name, pin),
                                   "forced": reference("dut_forced", name, pin)})
            for bit in ports_on:
                plan.lockups[index]["loads"].append(f"port {bit}")
                plan.loads.append({"lockup": index, "text": f"port {bit}",
                                   "ref": port_reference("ref", ports, bit),
                                   "forced": port_reference("forced", ports, bit)})
    if len({lockup["inst"] for lockup in plan.lockups}) != len(plan.lockups):
        raise InputError("a lockup latch is listed twice in the chain file")

    # observed registers and macro outputs
    forced = {lockup["inst"] for lockup in plan.lockups}
    missing = {}
    undescribed = {}
    for instance in netlist.instances.values():
        master = instance.master
        if master in cells:
            kind = roles.kind(master)
            if cells[master]["sequential"] and kind not in ("flop", "latch", "clock_gate"):
                undescribed.setdefault(master, instance.name)
                continue
            if kind not in ("flop", "latch", "clock_gate") or instance.name in forced:
                continue
            pins = [roles.output(master)]
            what = kind.replace("_", " ")
        elif master in macros:
            bases = sorted({pin_base(pin) for pin in instance.pins})
            pins = model_outputs(macros[master]["body"], bases)
            if not pins:
                raise InputError(f"the model of {master} declares none of the pins of "
                                 f"{instance.name} as an output")
            what = "macro output"
        else:
            missing.setdefault(master, instance.name)
            continue
        for pin in pins:
            plan.signals.append({"name": f"{instance.name}/{pin}", "kind": what,
                                 "ref": reference("dut_ref", instance.name, pin),
                                 "forced": reference("dut_forced", instance.name, pin)})
    if missing:
        listed = ", ".join(f"{master} ({name})" for master, name in sorted(missing.items())[:8])
        raise InputError(f"no simulation model for {len(missing)} masters: {listed}")
    if undescribed:
        listed = ", ".join(sorted(undescribed)[:8])
        raise InputError(f"the scan library does not describe {len(undescribed)} sequential "
                         f"masters of the cell models: {listed}")
    # functional inputs of registers and macros
    # A forced value that reaches a register input shows there even where the
    # register never captures it, for example a FIFO entry that is never
    # written. Scan inputs are left out, and a net is compared once.
    covered = set()
    for instance in netlist.instances.values():
        kind = roles.kind(instance.master)
        if kind in ("flop", "latch", "clock_gate") and instance.name not in forced:
            covered.add(instance.pins.get(roles.output(instance.master)))
    for instance in netlist.instances.values():
        master = instance.master
        kind = roles.kind(master)
        if master in cells and kind in ("flop", "latch", "clock_gate"):
            cell = roles.cell(master)
            outputs = {roles.output(master)}
            skipped = {(cell.get("scan") or {}).get("si")}
            if instance.name in forced:
                skipped.add(cell.get("data"))
        elif master in macros:
            outputs = set(model_outputs(macros[master]["body"],
                                        sorted({pin_base(pin) for pin in instance.pins})))
            skipped = set()
        else:
            continue
        for pin, net in sorted(instance.pins.items()):
            if pin_base(pin) in outputs or pin in skipped or net in covered:
                continue
            if netlist.constant(net) is not None or netlist.port_bits.get(net) == "input":
                continue
            covered.add(net)
            plan.signals.append({"name": f"{instance.name}/{pin}", "kind": "register input",
                                 "ref": reference("dut_ref", instance.name, pin),
                                 "forced": reference("dut_forced", instance.name, pin)})

    # output ports
    scan_outs = {chain["scan_out"] for chain in chains["chains"]}
    for position, port in enumerate(netlist.ports):
        if port.direction != "output" or all(bit in scan_outs for bit in port.bits):
            continue
        if any(bit in scan_outs for bit in port.bits):
            for bit in port.bits:
                if bit not in scan_outs:
                    plan.signals.append({"name": f"port {bit}", "kind": "output port",
                                         "ref": port_reference("ref", ports, bit),
                                         "forced": port_reference("forced", ports, bit)})
            continue
        plan.signals.append({"name": f"port {port.name}", "kind": "output port",
                             "ref": f"bench_ref_{position}",
                             "forced": f"bench_forced_{position}"})
    return plan


def port_reference(copy, ports, bit):
    names = list(ports)
    for position, name in enumerate(names):
        port = ports[name]
        if port.msb is None and name == bit:
            return f"bench_{copy}_{position}"
        if port.msb is not None and bit.startswith(name + "["):
            return f"bench_{copy}_{position}[{bit[len(name) + 1:-1]}]"
    raise InputError(f"the netlist has no port bit {bit}")


# Testbench text

def write_bench(netlist, plan, options):
    grid = GRID_PS / 1000
    longest = max(clock["half_steps"] for clock in plan.clocks)
    reset_steps = 2 * longest * options.reset_cycles
    run_steps = 2 * longest * options.cycles
    steps = 1 + reset_steps + run_steps
    phase_step = 1 + reset_steps + run_steps // 2
    fastest = min(range(len(plan.clocks)), key=lambda index: plan.clocks[index]["half_steps"])
    clock_index = {clock["name"]: index for index, clock in enumerate(plan.clocks)}
    count = len(plan.clocks)
    loads = len(plan.loads)
    lockups = len(plan.lockups)

    lines = [
        "`timescale 1ns/1ps",
        f"// Lockup latch bench for {netlist.top}, written by kupang-scan lockup-bench",
        f"module {BENCH_TOP};",
        f"  localparam integer STEPS = {steps};",
        f"  localparam integer RELEASE_STEP = {1 + reset_steps};",
        f"  localparam integer PHASE_STEP = {phase_step};",
        f"  localparam integer SHOWN = {options.shown};",
        f"  localparam integer LOADS = {max(loads, 1)};",
        "",
        f"  reg [{count - 1}:0] bench_clock;",
        f"  integer bench_cycle [0:{count - 1}];",
        f"  reg [{max(lockups, 1) - 1}:0] bench_toggle = '0;",
        "  reg bench_phase = 1'b0;",
        f"  integer bench_seed = {options.seed};",
        "  integer bench_samples = 0, bench_mismatching = 0, bench_mismatches = 0;",
        "  integer bench_unknown = 0;",
        "  integer bench_before, bench_sampled_clock, step, index;",
        "  integer bench_differ [0:LOADS-1];",
        "  integer bench_toggles [0:LOADS-1];",
        "",
    ]

    # port wires of both copies
    ref_connections = []
    forced_connections = []
    for position, port in enumerate(netlist.ports):
        width = "" if port.msb is None else f"[{port.msb}:{port.lsb}] "
        name = identifier(port.name)
        if port.direction == "input":
            if port.name in clock_index:
                source = f"bench_clock[{clock_index[port.name]}]"
                lines.append(f"  wire {width}bench_in_{position} = {source};")
            elif port.name in plan.controls:
                lines.append(f"  wire {width}bench_in_{position} = "
                             f"{{{len(port.bits)}{{1'b{plan.controls[port.name]}}}}};")
            elif port.name in plan.resets:
                lines.append(f"  reg {width}bench_in_{position} = "
                             f"{{{len(port.bits)}{{1'b{plan.resets[port.name]}}}}};")
            else:
                lines.append(f"  reg {width}bench_in_{position};")
            ref_connections.append(f".{name}(bench_in_{position})")
            forced_connections.append(f".{name}(bench_in_{position})")
        else:
            lines.append(f"  wire {width}bench_ref_{position};")
            lines.append(f"  wire {width}bench_forced_{position};")
            ref_connections.append(f".{name}(bench_ref_{position})")
            forced_connections.append(f".{name}(bench_forced_{position})")
    lines += [
        "",
        f"  {identifier(netlist.top)} dut_ref (\n    " + ",\n    ".join(ref_connections) + ");",
        f"  {identifier(netlist.top)} dut_forced (\n    " + ",\n    ".join(forced_connections)
        + ");",
        "",
    ]

    # forcing of each lockup output
    # Icarus evaluates a force's right-hand side once unless it is a plain
    # net, so each forced value goes through a wire of its own. Where the
    # undisturbed latch is unknown, its inverse would be unknown too, so the
    # toggle stands in.
    for index, lockup in enumerate(plan.lockups):
        undisturbed = reference("dut_ref", lockup["inst"], lockup["pin"])
        lines.append(f"  wire bench_force_{index} = bench_phase || (^{undisturbed} === 1'bx) ?"
                     f" bench_toggle[{index}] : ~{undisturbed};")
    lines += ["  initial begin"]
    for index, lockup in enumerate(plan.lockups):
        lines.append(f"    force {reference('dut_forced', lockup['inst'], lockup['pin'])} = "
                     f"bench_force_{index};")
    lines += ["  end", ""]

    # toggles seen at each load
    for index, load in enumerate(plan.loads):
        lines += [
            f"  reg bench_last_{index};",
            f"  always @({load['forced']}) begin",
            f"    if (({load['forced']} === 1'b0 || {load['forced']} === 1'b1) &&",
            f"        (bench_last_{index} === ~{load['forced']}))",
            f"      bench_toggles[{index}] = bench_toggles[{index}] + 1;",
            f"    bench_last_{index} = {load['forced']};",
            "  end",
        ]
    lines.append("")

    # random stimulus
    lines.append("  task bench_drive;")
    lines.append("    begin")
    for position, port in enumerate(netlist.ports):
        if port.name not in plan.random:
            continue
        width = len(port.bits)
        words = ", ".join(["$random(bench_seed)"] * math.ceil(width / 32))
        lines.append(f"      bench_in_{position} = {{{words}}};")
    lines += ["    end", "  endtask", ""]

    # comparison of both copies
    lines += [
        "  task bench_sample;",
        "    begin",
        "      bench_before = bench_mismatches;",
    ]
    for index, load in enumerate(plan.loads):
        lines.append(f"      if ({load['forced']} !== {load['ref']}) "
                     f"bench_differ[{index}] = bench_differ[{index}] + 1;")
    for index, signal in enumerate(plan.signals):
        lines += [
            f"      if ({signal['ref']} !== {signal['forced']}) begin",
            "        bench_mismatches = bench_mismatches + 1;",
            "        if (bench_mismatches <= SHOWN)",
            "          $display(\"lockup bench: mismatch clock %0d cycle %0d time %0.3f signal "
            f"{index} ref %b forced %b\", bench_sampled_clock,"
            f" bench_cycle[bench_sampled_clock], $realtime, {signal['ref']}, {signal['forced']});",
            "      end",
        ]
    lines += [
        "      bench_samples = bench_samples + 1;",
        "      if (bench_mismatches != bench_before) bench_mismatching = bench_mismatching + 1;",
        "    end",
        "  endtask",
        "",
        "  task bench_count_unknown;",
        "    begin",
    ]
    for signal in plan.signals:
        lines.append(f"      if (^{signal['ref']} === 1'bx) bench_unknown = bench_unknown + 1;")
    lines += [
        "    end",
        "  endtask",
        "",
    ]

    # schedule
    # Clock edges fall on a 50 ps grid and the stimulus 25 ps after it. The
    # cell models delay flop and latch outputs by 20 ps, so no data change
    # can meet a clock edge, and the samples 3 ps before each grid point see
    # settled values in both copies.
    lines += [
        "  initial begin",
        f"    $display(\"lockup bench: started {len(plan.signals)} signals, {loads} lockup "
        f"loads, %0d steps of {grid:.3f} ns\", STEPS);",
        "    for (index = 0; index < LOADS; index = index + 1) begin",
        "      bench_differ[index] = 0;",
        "      bench_toggles[index] = 0;",
        "    end",
    ]
    for index in range(count):
        lines.append(f"    bench_cycle[{index}] = 0;")
    lines += [
        "    #0.025 bench_drive;",
        "    #0.022;",
        "    for (step = 1; step <= STEPS; step = step + 1) begin",
        "      bench_sampled_clock = -1;",
    ]
    for index, clock in enumerate(plan.clocks):
        half = clock["half_steps"]
        lines.append(f"      if (bench_sampled_clock < 0 && step > 1 && (step - 1) % {half} == 0"
                     f" && ((step - 1) / {half}) % 2 == 1) bench_sampled_clock = {index};")
    lines += [
        "      if (bench_sampled_clock >= 0) bench_sample;",
        "      #0.003;",
        f"      if (step == 1) bench_clock = '0;",
    ]
    for index, clock in enumerate(plan.clocks):
        half = clock["half_steps"]
        lines += [
            f"      if (step > 1 && (step - 1) % {half} == 0) begin",
            f"        bench_clock[{index}] = ~bench_clock[{index}];",
            f"        if (bench_clock[{index}]) bench_cycle[{index}] = bench_cycle[{index}] + 1;",
            "      end",
        ]
    lines.append("      #0.025;")
    half = plan.clocks[fastest]["half_steps"]
    lines.append(f"      if (step > 1 && (step - 1) % {2 * half} == {half}) bench_drive;")
    for index, lockup in enumerate(plan.lockups):
        half = plan.clocks[clock_index[lockup["clock"]]]["half_steps"]
        lines.append(f"      if (step > 1 && (step - 1) % {half} == 0) "
                     f"bench_toggle[{index}] = ~bench_toggle[{index}];")
    lines.append("      if (step == RELEASE_STEP) begin")
    for position, port in enumerate(netlist.ports):
        if port.name in plan.resets:
            value = 1 - plan.resets[port.name]
            lines.append(f"        bench_in_{position} = {{{len(port.bits)}{{1'b{value}}}}};")
    lines += [
        "        $display(\"lockup bench: released at %0.3f ns\", $realtime);",
        "      end",
        "      if (step == PHASE_STEP) begin",
        "        bench_phase = 1'b1;",
        "        $display(\"lockup bench: toggling at %0.3f ns\", $realtime);",
        "      end",
        "      if (step % (STEPS / 10 + 1) == 0) begin",
        "        $display(\"lockup bench: progress time %0.3f ns, %0d samples, %0d mismatching\",",
        "                 $realtime, bench_samples, bench_mismatching);",
        "        $fflush;",
        "      end",
        "      #0.022;",
        "    end",
        "",
    ]
    for index in range(loads):
        lines.append(f"    $display(\"lockup bench: load {index} differing %0d toggles %0d\", "
                     f"bench_differ[{index}], bench_toggles[{index}]);")
    lines += [
        "    bench_count_unknown;",
        "    $display(\"lockup bench: totals samples %0d mismatching %0d mismatches %0d time "
        "%0.3f unknown %0d\", bench_samples, bench_mismatching, bench_mismatches, $realtime,"
        " bench_unknown);",
        "    $display(\"lockup bench: done\");",
        "    $finish;",
        "  end",
        "endmodule",
        "",
    ]
    schedule = {"steps": steps, "grid_ns": grid,
                "released_ns": round((1 + reset_steps) * grid + 0.025, 6),
                "toggling_ns": round(phase_step * grid + 0.025, 6),
                "end_ns": round(steps * grid + 0.047, 6)}
    return "\n".join(lines), schedule


# Simulation

def cell_models(options):
    if options.cell_models:
        return [Path(path) for path in options.cell_models]
    script = Path(__file__).resolve().parents[1] / "flow" / "simlib.py"
    if not script.exists():
        raise InputError("give the cell models with --cell-models; flow/simlib.py is not "
                         "beside the package")
    say(f"preparing cell models with {script}")
    completed = subprocess.run([sys.executable, str(script)], capture_output=True, text=True)
    if completed.returncode != 0:
        raise InputError(f"flow/simlib.py failed:\n{completed.stdout}{completed.stderr}")
    return [Path(completed.stdout.strip().splitlines()[-1])]


def simulate(bench, netlist_path, models, work, timeout):
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise RuntimeError(f"{tool} is not on PATH")
    image = work / "bench.vvp"
    command = ["iverilog", "-g2012", "-s", BENCH_TOP, "-o", str(image), str(bench),
               str(netlist_path), *map(str, models)]
    say(f"compiling: {' '.join(command)}")
    began = time.perf_counter()
    compiled = subprocess.run(command, capture_output=True, text=True)
    compile_log = compiled.stdout + compiled.stderr
    compile_s = time.perf_counter() - began
    if compiled.returncode != 0:
        noise = [line for line in compile_log.splitlines()
                 if "sorry: ifnone with an edge-sensitive path" not in line]
        raise RuntimeError("Icarus could not compile the bench:\n" + "\n".join(noise[-40:]),
                           compile_log)
    say(f"compiled in {compile_s:.1f} s")

    began = time.perf_counter()
    lines = []
    with subprocess.Popen(["vvp", "-n", str(image.resolve())], stdout=subprocess.PIPE,
                          stderr=subprocess.STDOUT, text=True, cwd=work) as process:

        # Kill the simulator at the deadline from a timer, because vvp buffers
        # its output and a hung or quiet run prints nothing to wake the reader.
        expired = threading.Event()

        def expire():
            expired.set()
            process.kill()

        timer = threading.Timer(timeout, expire)
        timer.start()
        try:
            for line in process.stdout:
                lines.append(line.rstrip("\n"))
                print(line, end="", flush=True)
            process.wait()
        finally:
            timer.cancel()
        if expired.is_set():
            raise RuntimeError(f"the simulation ran past {timeout:.0f} s", compile_log, lines)
    run_s = time.perf_counter() - began
    say(f"simulated in {run_s:.1f} s")
    return compile_log, lines, process.returncode, compile_s, run_s


def read_log(lines, plan):
    found = {"mismatches": [], "loads": {}, "totals": None, "done": False, "finish": False,
             "unparsed": []}
    for line in lines:
        if FINISH.match(line):
            found["finish"] = True
            continue
        matched = BENCH_LINE.match(line)
        word, rest = (matched.group(1), matched.group(2) or "") if matched else (None, "")
        if word == "mismatch" and MISMATCH.match(rest):
            clock, cycle, at, signal, ref, forced = MISMATCH.match(rest).groups()
            if int(signal) >= len(plan.signals) or int(clock) >= len(plan.clocks):
                found["unparsed"].append(line)
                continue
            found["mismatches"].append({
                "time_ns": float(at), "clock": plan.clocks[int(clock)]["name"],
                "cycle": int(cycle), "signal": plan.signals[int(signal)]["name"],
                "kind": plan.signals[int(signal)]["kind"], "ref": ref, "forced": forced})
        elif word == "load" and LOAD.match(rest):
            index, differ, toggles = map(int, LOAD.match(rest).groups())
            if index >= len(plan.loads) or index in found["loads"]:
                found["unparsed"].append(line)
                continue
            found["loads"][index] = (differ, toggles)
        elif word == "totals" and TOTALS.match(rest):
            samples, mismatching, mismatches, at, unknown = TOTALS.match(rest).groups()
            found["totals"] = {"samples": int(samples), "mismatching_samples": int(mismatching),
                               "mismatches": int(mismatches), "simulated_ns": float(at),
                               "unknown_at_end": int(unknown)}
        elif word == "done" and not rest:
            found["done"] = True
        elif ((word == "progress" and PROGRESS.match(rest))
              or (word == "started" and STARTED.match(rest))
              or (word in ("released", "toggling") and EVENT.match(rest))):
            continue
        else:
            found["unparsed"].append(line)
    return found


# Result

def judge(plan, found, status):
    reasons = []
    if found["unparsed"]:
        reasons.append(f"{len(found['unparsed'])} simulation lines not understood, the first "
                       f"being {found['unparsed'][0]!r}")
    if not found["done"] or found["totals"] is None:
        reasons.append("the simulation stopped before its summary")
    if status != 0:
        reasons.append(f"vvp exited with status {status}")
    if len(found["loads"]) != len(plan.loads):
        reasons.append(f"the log gives {len(found['loads'])} of {len(plan.loads)} lockup loads")
    totals = found["totals"] or {}
    if totals.get("mismatches"):
        reasons.append(f"{totals['mismatches']} mismatches in {totals['mismatching_samples']} "
                       "samples")
    if totals and not totals.get("samples"):
        reasons.append("no sample was compared")
    for index, load in enumerate(plan.loads):
        differ, toggles = found["loads"].get(index, (0, 0))
        if index in found["loads"] and (differ == 0 or toggles == 0):
            reasons.append(f"the forced value never reached {load['text']} "
                           f"({differ} differing samples, {toggles} toggles)")
    return reasons


def write_result(out, design, result):
    out.mkdir(parents=True, exist_ok=True)
    path = out / f"{design}.lockup.json"
    path.write_text(json.dumps(result, indent=1) + "\n")
    return path


def add_arguments(parser):
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", "--verilog", dest="netlist", help="structural Verilog netlist")
    source.add_argument("--odb", help="OpenROAD database (its netlist is written first)")
    parser.add_argument("--top", help="top module, when the netlist has several")
    parser.add_argument("--chains", required=True, help="chain file")
    parser.add_argument("--library", help="scan library JSON")
    parser.add_argument("--lib", action="extend", nargs="+", default=[], metavar="F",
                        help="Liberty files, plain or gzipped, after one --lib or one each")
    parser.add_argument("--out", required=True, help="folder for the bench, log and result")
    parser.add_argument("--clock", action="append", default=[], metavar="PORT=NS",
                        help="functional period of a clock port (repeatable)")
    parser.add_argument("--reset", action="append", default=[], metavar="PORT=LEVEL",
                        help="reset port and its asserted level (repeatable)")
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE",
                        help="input port held at a value (repeatable)")
    parser.add_argument("--cycles", type=int, default=DEFAULT_CYCLES,
                        help="cycles of the slowest clock after the reset")
    parser.add_argument("--reset-cycles", type=int, default=DEFAULT_RESET_CYCLES,
                        help="cycles of the slowest clock in reset")
    parser.add_argument("--seed", type=int, default=DEFAULT_SEED, help="stimulus seed")
    parser.add_argument("--show", type=int, default=DEFAULT_SHOWN, dest="shown",
                        help="mismatches printed and kept in the result")
    parser.add_argument("--cell-models", action="append", default=[],
                        help="cell models with a clock-to-output delay (flow/simlib.py)")
    parser.add_argument("--model", action="append", default=[],
                        help="further models, such as the SRAMs' (repeatable)")
    parser.add_argument("--timeout", type=float, default=3600.0, help="simulation limit in s")
    parser.add_argument("--keep-image", action="store_true",
                        help="keep the compiled image in the work folder")
    return parser


def main(args):
    began = time.perf_counter()
    try:
        args.clocks = [assignment(text, "--clock", float) for text in args.clock]
        args.resets = [assignment(text, "--reset", logic_value) for text in args.reset]
        args.holds = [assignment(text, "--hold", logic_value) for text in args.hold]
        if any(not period > 0 for _, period in args.clocks):
            raise InputError("every --clock period must be positive")
        if args.cycles < 2 or args.reset_cycles < 1:
            raise InputError("give at least 2 --cycles and 1 --reset-cycles")
        chains = load_chains(args.chains)
        out = Path(args.out)
        if out.exists() and not out.is_dir():
            raise InputError(f"--out {out} exists and is not a folder")
        roles = library_from_args(args)
        scratch = tempfile.TemporaryDirectory(prefix="kupang-lockup-")
        if args.odb:
            netlist_path, _ = netlist_from_odb(Path(args.odb), Path(scratch.name))
        else:
            netlist_path = Path(args.netlist)
        say(f"reading {netlist_path}")
        netlist = read_verilog(netlist_path, args.top)
        design = netlist.top
        lockups = sum(1 for chain in chains["chains"] for cell in chain.get("cells", [])
                      if cell.get("kind") == "lockup")
        if lockups == 0:
            out.mkdir(parents=True, exist_ok=True)
            result = {"format": FORMAT, "design": design, "result": "nothing_to_check",
                      "reasons": ["the chain file lists no lockup latch"],
                      "netlist": str(netlist_path), "chains": str(args.chains), "lockups": []}
            path = write_result(out, design, result)
            say(f"NOTHING TO CHECK: the chain file lists no lockup latch ({path})")
            return NOTHING_TO_CHECK

        # plan and write the bench
        cell_paths = cell_models(args)
        macro_paths = [Path(path) for path in args.model]
        models = cell_paths + macro_paths
        plan = plan_bench(netlist, chains, roles, model_modules(cell_paths),
                          model_modules(macro_paths), args)
        text, schedule = write_bench(netlist, plan, args)
    except InputError as error:
        print(f"kupang-scan: error: {error}", file=sys.stderr)
        return 2

    out.mkdir(parents=True, exist_ok=True)
    work = out / "work"
    if work.exists():
        shutil.rmtree(work)
    work.mkdir()
    if args.odb:
        netlist_path = Path(shutil.copyfile(netlist_path, work / "netlist.v"))
    scratch.cleanup()
    bench = out / f"{design}.lockup.v"
    bench.write_text(text)
    kinds = {}
    for signal in plan.signals:
        kinds[signal["kind"]] = kinds.get(signal["kind"], 0) + 1
    say(f"wrote {bench}: {len(plan.lockups)} lockup latches with {len(plan.loads)} loads, "
        f"{len(plan.signals)} compared signals "
        f"({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))}), "
        f"{schedule['steps']} steps to {schedule['end_ns']:.1f} ns")

    # compile and run
    compile_log, lines, status, compile_s, run_s = "", [], None, None, None
    reasons = []
    try:
        compile_log, lines, status, compile_s, run_s = simulate(bench, netlist_path, models,
                                                                work, args.timeout)
    except RuntimeError as error:
        reasons.append(error.args[0])
        if len(error.args) > 1:
            compile_log = error.args[1]
        if len(error.args) > 2:
            lines = error.args[2]
    (work / "compile.log").write_text(compile_log)
    if not args.keep_image and (work / "bench.vvp").exists():
        (work / "bench.vvp").unlink()
    found = read_log(lines, plan)
    if not reasons:
        reasons = judge(plan, found, status)
    elif found["unparsed"]:
        reasons.append(f"{len(found['unparsed'])} simulation lines not understood")

    # result
    loads_out = []
    for index, load in enumerate(plan.loads):
        differ, toggles = found["loads"].get(index, (None, None))
        loads_out.append({"lockup": plan.lockups[load["lockup"]]["inst"], "pin": load["text"],
                          "differing_samples": differ, "toggles": toggles})
    result = {
        "format": FORMAT, "design": design, "result": "fail" if reasons else "pass",
        "reasons": reasons, "netlist": str(netlist_path), "chains": str(args.chains),
        "clocks": [{key: clock[key] for key in ("name", "period_ns", "from")}
                   for clock in plan.clocks],
        "cycles": args.cycles, "reset_cycles": args.reset_cycles, "seed": args.seed,
        "held": plan.controls,
        "resets": [{"port": name, "asserted": level} for name, level in plan.resets.items()],
        "random_inputs": plan.random, "schedule": schedule,
        "compared": dict(sorted(kinds.items()), total=len(plan.signals)),
        "lockups": [{key: lockup[key] for key in ("inst", "chain", "master", "net", "clock",
                                                  "loads")} for lockup in plan.lockups],
        "loads": loads_out,
        "samples": (found["totals"] or {}).get("samples"),
        "mismatching_samples": (found["totals"] or {}).get("mismatching_samples"),
        "mismatches": (found["totals"] or {}).get("mismatches"),
        "unknown_at_end": (found["totals"] or {}).get("unknown_at_end"),
        "first_mismatches": found["mismatches"],
        "unparsed": found["unparsed"][:20],
        "compile_s": None if compile_s is None else round(compile_s, 1),
        "simulate_s": None if run_s is None else round(run_s, 1),
        "runtime_s": round(time.perf_counter() - began, 1),
    }
    summary = [f"lockup-bench: {result['result'].upper()}"]
    for mismatch in found["mismatches"]:
        summary.append(f"lockup-bench: mismatch at {mismatch['time_ns']:.3f} ns, cycle "
                       f"{mismatch['cycle']} of {mismatch['clock']}: {mismatch['signal']} is "
                       f"{mismatch['ref']} undisturbed and {mismatch['forced']} forced")
    for load in loads_out:
        summary.append(f"lockup-bench: {load['lockup']} at {load['pin']}: "
                       f"{load['differing_samples']} differing samples, {load['toggles']} "
                       "toggles")
    summary += [f"lockup-bench: {reason}" for reason in reasons]
    (out / f"{design}.lockup.log").write_text("\n".join(lines + summary) + "\n")
    path = write_result(out, design, result)
    for line in summary:
        print(line, flush=True)
    say(f"wrote {path}")
    return 1 if reasons else 0


if __name__ == "__main__":
    parser = add_arguments(argparse.ArgumentParser(prog="kupang-scan lockup-bench"))
    sys.exit(main(parser.parse_args()))
