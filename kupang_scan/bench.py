# Shift testbench

import argparse
import hashlib
import json
import re
import shutil
import subprocess
import sys
import tempfile
import time
from pathlib import Path

from .errors import InputError
from .netlist import read_verilog

BENCH_TOP = "kupang_shift_bench"
DEFAULT_MARGIN = 64
FIXED_PREFIX = "00110101"
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "logic", "module", "endmodule", "assign",
            "begin", "end", "initial", "always", "integer", "real", "time", "function", "task",
            "bit", "byte", "int", "string", "type", "default", "case", "if", "else", "for"}
RESULT = re.compile(r"^(\d+) passed, (\d+) failed$", re.MULTILINE)


def identifier(name):
    if SIMPLE_NAME.fullmatch(name) and name not in KEYWORDS:
        return name
    return f"\\{name} "


def bit_reference(netlist, bit):
    for port in netlist.ports:
        if port.msb is None and port.name == bit:
            return identifier(port.name)
        if port.msb is not None and bit.startswith(port.name + "["):
            index = bit[len(port.name) + 1:-1]
            if index.lstrip("-").isdigit():
                return f"{identifier(port.name)}[{index}]"
    raise InputError(f"the netlist has no port bit {bit}")


def load_chains(path):
    try:
        data = json.loads(Path(path).read_text())
    except OSError as error:
        raise InputError(f"cannot read chain file {path}: {error.strerror}") from None
    except ValueError as error:
        raise InputError(f"chain file {path} is not JSON: {error}") from None
    if data.get("format") != "kupang-chains 1":
        raise InputError(f"{path} is not a kupang-chains 1 file")
    shift = data.get("shift") or {}
    for key in ("controls", "clocks", "period_ns"):
        if key not in shift:
            raise InputError(f"chain file {path} has no shift.{key}")
    if not data.get("chains"):
        raise InputError(f"chain file {path} has no chains")
    for chain in data["chains"]:
        for key in ("name", "scan_in", "scan_out", "length", "out_parity"):
            if key not in chain:
                raise InputError(f"a chain of {path} has no {key}")
        if chain["length"] < 1:
            raise InputError(f"chain {chain['name']} has no flop")
        if chain["out_parity"] not in (0, 1):
            raise InputError(f"chain {chain['name']} has out_parity {chain['out_parity']}")
    if not shift["period_ns"] > 0:
        raise InputError(f"shift period {shift['period_ns']} is not positive")
    return data


def write_bench(netlist, chains, margin=DEFAULT_MARGIN):
    shift = chains["shift"]
    entries = chains["chains"]
    count = len(entries)
    longest = max(chain["length"] for chain in entries)
    cycles = longest + margin
    controls = dict(shift["controls"])
    if shift.get("scan_enable"):
        controls.setdefault(shift["scan_enable"], 1)
    clocks = list(shift["clocks"])

    # drive each input bit
    sources = {}
    for clock in clocks:
        if netlist.port_bits.get(clock) != "input":
            raise InputError(f"shift clock {clock} is not an input port of {netlist.top}")
        sources[clock] = "bench_clock"
    for control, value in controls.items():
        if netlist.port_bits.get(control) != "input":
            raise InputError(f"shift control {control} is not an input port of {netlist.top}")
        if value not in (0, 1):
            raise InputError(f"shift control {control} has value {value}")
        if control in sources:
            raise InputError(f"{control} is both a shift clock and a control")
        sources[control] = f"1'b{value}"
    for index, chain in enumerate(entries):
        if netlist.port_bits.get(chain["scan_in"]) != "input":
            raise InputError(f"scan-in {chain['scan_in']} is not an input port")
        if netlist.port_bits.get(chain["scan_out"]) not in ("output", "inout"):
            raise InputError(f"scan-out {chain['scan_out']} is not an output port")
        if chain["scan_in"] in sources:
            raise InputError(f"{chain['scan_in']} is driven twice by the chain file")
        sources[chain["scan_in"]] = f"bench_in[{index}]"
    for port in netlist.ports:
        if port.name.startswith("bench_"):
            raise InputError(f"port {port.name} clashes with the bench's own names")

    period = float(shift["period_ns"])
    lines = [
        "`timescale 1ns/1ps",
        f"// Shift bench for {netlist.top}, written by kupang-scan shift-bench",
        f"module {BENCH_TOP};",
        f"  localparam real PERIOD = {period!r};",
        f"  localparam integer CHAINS = {count};",
        f"  localparam integer CYCLES = {cycles};",
        f"  localparam logic [7:0] PREFIX = 8'b{FIXED_PREFIX};",
        "",
        "  logic bench_clock = 1'b0;",
        f"  logic [{count - 1}:0] bench_in = '0;",
        f"  wire [{count - 1}:0] bench_out;",
        "  integer bench_length [0:CHAINS-1];",
        "  logic bench_parity [0:CHAINS-1];",
        "  integer bench_checked [0:CHAINS-1];",
        "  integer bench_errors [0:CHAINS-1];",
        "",
    ]

    # ports of the netlist
    for port in netlist.ports:
        width = "" if port.msb is None else f"[{port.msb}:{port.lsb}] "
        lines.append(f"  wire {width}{identifier(port.name)};")
    for port in netlist.ports:
        if port.direction != "input":
            continue
        for bit in port.bits:
            source = sources.get(bit, "1'b0")
            lines.append(f"  assign {bit_reference(netlist, bit)} = {source};")
    for index, chain in enumerate(entries):
        lines.append(f"  assign bench_out[{index}] = {bit_reference(netlist, chain['scan_out'])};")
    connections = ",\n    ".join(f".{identifier(port.name)}({identifier(port.name)})"
                                   for port in netlist.ports)
    lines += ["", f"  {identifier(netlist.top)} dut (\n    {connections});", ""]

    # pattern
    lines += [
        "  function automatic logic pattern(input integer chain, input integer index);",
        "    logic [31:0] mixed;",
        "    if (index < 8) return PREFIX[7 - index];",
        "    mixed = index * 32'h9e3779b1 ^ (chain + 1) * 32'h85ebca77;",
        "    mixed = mixed ^ (mixed >> 15);",
        "    mixed = mixed * 32'h2c1b3c6d;",
        "    mixed = mixed ^ (mixed >> 12);",
        "    return mixed[16];",
        "  endfunction",
        "",
        "  initial begin",
        "    bench_clock = 1'b0;",
        "    #(PERIOD);",
        "    forever begin",
        "      bench_clock = 1'b1;",
        "      #(PERIOD / 2);",
        "      bench_clock = 1'b0;",
        "      #(PERIOD / 2);",
        "    end",
        "  end",
        "",
        "  integer cycle, chain, passed, failed;",
        "  logic expected;",
        "  initial begin",
    ]
    for index, chain in enumerate(entries):
        lines.append(f"    bench_length[{index}] = {chain['length']};"
                     f" bench_parity[{index}] = 1'b{chain['out_parity']};")
    lines += [
        "    for (chain = 0; chain < CHAINS; chain = chain + 1) begin",
        "      bench_checked[chain] = 0;",
        "      bench_errors[chain] = 0;",
        "    end",
        f"    $display(\"shift bench: %0d chains, %0d cycles of %0.3f ns\", CHAINS, CYCLES,"
        " PERIOD);",
        "",
        "    // sample and drive a quarter period before each rising edge",
        "    #(0.75 * PERIOD);",
        "    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin",
        "      for (chain = 0; chain < CHAINS; chain = chain + 1) begin",
        "        if (cycle >= bench_length[chain]) begin",
        "          expected = pattern(chain, cycle - bench_length[chain]) ^ bench_parity[chain];",
        "          bench_checked[chain] = bench_checked[chain] + 1;",
        "          if (bench_out[chain] !== expected) begin",
        "            bench_errors[chain] = bench_errors[chain] + 1;",
        "            if (bench_errors[chain] <= 4)",
        "              $display(\"mismatch: chain %0d cycle %0d bit %0d expected %b got %b\",",
        "                       chain, cycle, cycle - bench_length[chain], expected,"
        " bench_out[chain]);",
        "          end",
        "        end",
        "        bench_in[chain] = pattern(chain, cycle);",
        "      end",
        "      if (cycle % 1000 == 999) begin",
        "        $display(\"shift bench: cycle %0d of %0d\", cycle + 1, CYCLES);",
        "        $fflush;",
        "      end",
        "      #(PERIOD);",
        "    end",
        "",
        "    passed = 0;",
        "    failed = 0;",
    ]
    for index, chain in enumerate(entries):
        name = chain["name"].replace("\\", "\\\\").replace('"', '\\"')
        lines += [
            f"    $display(\"chain {name}: %0d flops, %0d bits checked, %0d mismatches, %s\",",
            f"             bench_length[{index}], bench_checked[{index}], bench_errors[{index}],",
            f"             bench_errors[{index}] == 0 && bench_checked[{index}] > 0 ?"
            " \"pass\" : \"FAIL\");",
            f"    if (bench_errors[{index}] == 0 && bench_checked[{index}] > 0)"
            " passed = passed + 1;",
            "    else failed = failed + 1;",
        ]
    lines += [
        "    $display(\"%0d passed, %0d failed\", passed, failed);",
        "    if (failed != 0) $fatal(1, \"shift bench failed\");",
        "    $finish;",
        "  end",
        "endmodule",
        "",
    ]
    return "\n".join(lines), cycles


def simulation_models(args):
    if args.cell_models:
        models = [Path(path) for path in args.cell_models]
    else:
        script = Path(__file__).resolve().parents[1] / "flow" / "simlib.py"
        if not script.exists():
            raise InputError("give the cell models with --cell-models; flow/simlib.py is not "
                             "beside the package")
        print(f"shift-bench: preparing cell models with {script}", flush=True)
        completed = subprocess.run([sys.executable, str(script)], capture_output=True,
                                   text=True)
        if completed.returncode != 0:
            raise InputError(f"flow/simlib.py failed:\n{completed.stdout}{completed.stderr}")
        models = [Path(completed.stdout.strip().splitlines()[-1])]
    for path in models + [Path(path) for path in args.model]:
        if not path.is_file():
            raise InputError(f"cannot read model {path}")
    return models + [Path(path) for path in args.model]


def run_bench(bench, netlist_path, models, work, timeout, chains):
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise InputError(f"{tool} is not on PATH")
    work.mkdir(parents=True, exist_ok=True)
    image = work / "bench.vvp"
    command = ["iverilog", "-g2012", "-s", BENCH_TOP, "-o", str(image), str(bench),
               str(netlist_path), *map(str, models)]
    print(f"shift-bench: compiling: {' '.join(command)}", flush=True)
    began = time.perf_counter()
    compiled = subprocess.run(command, capture_output=True, text=True)
    noise = [line for line in compiled.stderr.splitlines()
             if "sorry: ifnone with an edge-sensitive path" not in line]
    (work / "compile.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        raise RuntimeError("Icarus could not compile the bench:\n" + "\n".join(noise[-40:]))
    print(f"shift-bench: compiled in {time.perf_counter() - began:.1f} s", flush=True)

    began = time.perf_counter()
    log_lines = []
    with subprocess.Popen(["vvp", "-n", str(image.resolve())], stdout=subprocess.PIPE,
                          stderr=subprocess.STDOUT, text=True, cwd=work) as process:
        deadline = time.monotonic() + timeout
        try:
            for line in process.stdout:
                log_lines.append(line)
                print(line, end="", flush=True)
                if time.monotonic() > deadline:
                    process.kill()
                    raise RuntimeError(f"the simulation ran past {timeout} s")
            process.wait(timeout=max(1.0, deadline - time.monotonic()))
        except subprocess.TimeoutExpired:
            process.kill()
            raise RuntimeError(f"the simulation ran past {timeout} s") from None
    log = "".join(log_lines)
    (work / "simulation.log").write_text(log)
    print(f"shift-bench: simulated in {time.perf_counter() - began:.1f} s", flush=True)
    found = RESULT.findall(log)
    if not found:
        raise RuntimeError(f"the simulation printed no result line (exit {process.returncode})")
    passed, failed = map(int, found[-1])
    if passed + failed != chains:
        raise RuntimeError(f"the result covers {passed + failed} chains of {chains}")
    if failed == 0 and process.returncode != 0:
        raise RuntimeError(f"vvp exited with {process.returncode} after a clean result")
    return passed, failed


def add_arguments(parser):
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", "--verilog", dest="netlist", help="structural Verilog netlist")
    source.add_argument("--odb", help="OpenROAD database (its netlist is written first)")
    parser.add_argument("--top", help="top module, when the netlist has several")
    parser.add_argument("--chains", required=True, help="chain file")
    parser.add_argument("--out", required=True, help="testbench file to write")
    parser.add_argument("--margin", type=int, default=DEFAULT_MARGIN,
                        help="shift cycles beyond the longest chain, each one a checked bit")
    parser.add_argument("--run", action="store_true", help="compile and run it in Icarus")
    parser.add_argument("--cell-models", action="append", default=[],
                        help="cell models with a clock-to-output delay (flow/simlib.py)")
    parser.add_argument("--model", action="append", default=[],
                        help="further models, such as fakeram (repeatable)")
    parser.add_argument("--timeout", type=float, default=3600.0, help="simulation limit in s")
    return parser


def main(args):
    try:
        chains = load_chains(args.chains)
        out = Path(args.out)
        out.parent.mkdir(parents=True, exist_ok=True)
        with tempfile.TemporaryDirectory(prefix="kupang-bench-") as scratch:
            if args.odb:
                from .verify import netlist_from_odb
                netlist_path, _ = netlist_from_odb(Path(args.odb), Path(scratch))
                kept = out.with_suffix(".netlist.v")
                shutil.copyfile(netlist_path, kept)
                netlist_path = kept
            else:
                netlist_path = Path(args.netlist)
        print(f"shift-bench: reading {netlist_path}", flush=True)
        netlist = read_verilog(netlist_path, args.top)
        if args.margin < 1:
            raise InputError("the margin must be at least one cycle")
        text, cycles = write_bench(netlist, chains, args.margin)
        out.write_text(text)
        print(f"shift-bench: wrote {out} ({len(chains['chains'])} chains, {cycles} cycles)",
              flush=True)
        if not args.run:
            return 0
        models = simulation_models(args)
    except InputError as error:
        print(f"kupang-scan: error: {error}", file=sys.stderr)
        return 2

    key = hashlib.sha256(out.read_bytes() + str(netlist_path.resolve()).encode()).hexdigest()
    work = out.parent / f"{out.stem}.sim-{key[:12]}"
    try:
        passed, failed = run_bench(out, netlist_path, models, work, args.timeout,
                                   len(chains["chains"]))
    except (RuntimeError, InputError) as error:
        print(f"shift-bench: FAIL: {error}", flush=True)
        return 1
    print(f"shift-bench: {'PASS' if failed == 0 else 'FAIL'}: {passed} passed, {failed} failed",
          flush=True)
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    parser = add_arguments(argparse.ArgumentParser(prog="kupang-scan shift-bench"))
    sys.exit(main(parser.parse_args()))
