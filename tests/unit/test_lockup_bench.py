# Lockup bench on the demo block

import os
import shutil

import pytest

from conftest import SCRATCH

from .lockup_bench_helpers import (CHAINS, CLOCKS, COMBINATIONAL_LIB, CYCLES, DEMO, DESIGN,
                                   GRID_NS, PLANTED, RESET_CYCLES, SAMPLE_LEAD_NS,
                                   chains_with_lockup_named, chains_without_lockup,
                                   demo_options, replaced, rising_edges, run_bench,
                                   sample_steps, write_variant)

RESULT_FIELDS = ["format", "design", "result", "reasons", "netlist", "chains", "clocks",
                 "cycles", "reset_cycles", "seed", "held", "resets", "random_inputs",
                 "schedule", "compared", "lockups", "loads", "samples", "mismatching_samples",
                 "mismatches", "unknown_at_end", "first_mismatches", "unparsed", "compile_s",
                 "simulate_s", "runtime_s"]
SHORT_FIELDS = ["format", "design", "result", "reasons", "netlist", "chains", "lockups"]
COUNTS = ["samples", "mismatching_samples", "mismatches", "unknown_at_end"]
KINDS = ["flop", "latch", "clock gate", "macro output", "register input", "output port"]

# Expected comparison of the demo block
DEMO_COMPARED = {"flop": 4, "latch": 0, "clock gate": 1, "macro output": 0,
                 "register input": 4, "output port": 1}
MACRO_COMPARED = dict(DEMO_COMPARED, **{"macro output": 1, "register input": 5,
                                        "output port": 2})

MACRO_MODEL = """`timescale 1ns/1ps
module demo_macro (CLK, D, Q);
  input CLK;
  input D;
  output reg Q;
{body}
  always @(posedge CLK) Q <= #0.02 D;
endmodule
"""


def module_folder(name):
    folder = SCRATCH / "test_lockup_bench" / name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    return folder


def compared_counts(result):
    compared = result["compared"]
    counts = {kind: compared.get(kind, 0) for kind in KINDS}
    assert compared["total"] == sum(counts.values()), compared
    return counts


def assert_failed(bench):
    assert bench.returncode == 1, bench.describe()
    assert bench.result is not None, f"no result written\n{bench.describe()}"
    assert bench.result["result"] == "fail", bench.describe()
    assert bench.result["reasons"], bench.describe()


def assert_input_error(bench):
    assert bench.returncode == 2, bench.describe()
    assert "kupang-scan: error:" in bench.stderr, bench.describe()
    print(bench.stderr.strip().splitlines()[-1])
    assert bench.written() == [], f"written after an input error: {bench.written()}"


@pytest.fixture(scope="session", autouse=True)
def simulator():
    # Fail rather than skip when Icarus is missing
    for tool in ("iverilog", "vvp"):
        assert shutil.which(tool), f"{tool} is not on PATH"


@pytest.fixture(scope="module")
def demo():
    return run_bench(module_folder("demo") / "out")


@pytest.fixture(scope="module")
def planted():
    return run_bench(module_folder("planted") / "out", netlist=PLANTED)


@pytest.fixture(scope="module")
def macro_netlist():
    folder = module_folder("macro_netlist")
    text = replaced(DEMO.read_text(), "data_out);", "data_out, macro_out);")
    text = replaced(text, " output [1:0] data_out;",
                    " output [1:0] data_out;\n output macro_out;\n wire m_d, m_q;")
    text = replaced(text, "endmodule", "\n".join([
        " XOR2xp5_ASAP7_75t_R u_m_mix (.A(qa0), .B(qb0), .Y(m_d));",
        " demo_macro u_macro (.CLK(clk_b), .D(m_d), .Q(m_q));",
        " BUFx2_ASAP7_75t_R u_m_out (.A(m_q), .Y(macro_out));",
        "endmodule"]))
    return write_variant(folder, "demo_macro.v", text)


def macro_model(folder, body=""):
    return write_variant(folder, "demo_macro_model.v", MACRO_MODEL.format(body=body))


# Demo block

def test_demo_passes(demo):
    assert demo.returncode == 0, demo.describe()
    result = demo.result
    assert result is not None, demo.describe()
    assert result["result"] == "pass", demo.describe()
    assert result["reasons"] == []
    assert result["mismatches"] == 0
    assert result["mismatching_samples"] == 0
    assert result["first_mismatches"] == []
    assert result["unparsed"] == []
    assert result["samples"] > 0


def test_demo_forcing_reaches_the_loads(demo):
    result = demo.result
    assert [lockup["inst"] for lockup in result["lockups"]] == ["ks_lockup_0_0"]
    lockup = result["lockups"][0]
    assert lockup["chain"] == "chain0"
    assert lockup["master"] == "DLLx1_ASAP7_75t_R"
    assert lockup["net"] == "ks_0_0"
    assert lockup["clock"] == "clk_a"
    assert lockup["loads"] == ["b0_reg/SI"]

    # Check every load, and that the first phase differs at every sample
    schedule = result["schedule"]
    first_phase = [step for step in sample_steps(CLOCKS, schedule["end_ns"])
                   if step * GRID_NS - SAMPLE_LEAD_NS < schedule["toggling_ns"]]
    assert [load["pin"] for load in result["loads"]] == ["b0_reg/SI"]
    for load in result["loads"]:
        print(f"{load['pin']}: {load['differing_samples']} differing, {load['toggles']} toggles")
        assert load["lockup"] == "ks_lockup_0_0"
        assert load["toggles"] >= 1
        assert load["differing_samples"] >= len(first_phase)


def test_demo_bench_files(demo):
    out = demo.out
    for name in (f"{DESIGN}.lockup.v", f"{DESIGN}.lockup.log", f"{DESIGN}.lockup.json",
                 "work/compile.log"):
        assert (out / name).is_file(), f"{name} missing, found {demo.written()}"
    assert "module kupang_lockup_bench" in (out / f"{DESIGN}.lockup.v").read_text()
    assert not (out / "work" / "netlist.v").exists()

    # Check that the log ends with a summary that names the load
    log = (out / f"{DESIGN}.lockup.log").read_text()
    assert "$finish" in log
    assert "b0_reg/SI" in log.split("$finish", 1)[1], log[-2000:]


# Result format

def test_result_fields(demo):
    result = demo.result
    assert list(result) == RESULT_FIELDS
    assert result["format"] == "kupang-lockup-bench 1"
    assert result["design"] == DESIGN
    assert result["netlist"].endswith("demo.v")
    assert result["chains"].endswith("demo.chains.json")
    assert result["cycles"] == CYCLES
    assert result["reset_cycles"] == RESET_CYCLES
    assert result["seed"] == 1
    for field in ("compile_s", "simulate_s", "runtime_s"):
        assert isinstance(result[field], (int, float)) and result[field] >= 0, field
    assert result["unknown_at_end"] == 0


def test_result_ports(demo):
    result = demo.result
    assert result["clocks"] == [{"name": name, "period_ns": period, "from": "option"}
                                for name, period in CLOCKS.items()]
    assert result["held"] == {"scan_en": 0, "test_mode": 0}
    assert result["resets"] == [{"port": "rst_n", "asserted": 0}]
    assert sorted(result["random_inputs"]) == ["data_in", "scan_in"]


def test_result_compared_signals(demo):
    assert compared_counts(demo.result) == DEMO_COMPARED


def test_result_schedule(demo):
    result = demo.result
    schedule = result["schedule"]
    print(schedule)
    slowest = max(CLOCKS.values())
    assert schedule["grid_ns"] == GRID_NS
    assert isinstance(schedule["steps"], int) and schedule["steps"] > 0

    # Check the reset release, 25 ps after a grid point
    released = schedule["released_ns"]
    assert round(released * 1000) % 50 == 25, released
    assert RESET_CYCLES * slowest <= released <= RESET_CYCLES * slowest + GRID_NS + 0.025

    # Check the switch to toggling, half of the cycles after the reset
    halfway = released + CYCLES / 2 * slowest
    assert abs(schedule["toggling_ns"] - halfway) <= GRID_NS, schedule

    # Check the run length and that every clock runs its cycles after the reset
    end = schedule["end_ns"]
    assert (RESET_CYCLES + CYCLES) * slowest <= end <= (RESET_CYCLES + CYCLES) * slowest + 0.1
    for name, period in CLOCKS.items():
        after = [step for step in rising_edges(period, end) if step * GRID_NS > released]
        assert len(after) >= CYCLES, f"{name} rises {len(after)} times after the reset"

    # Check one sample 3 ps before every grid point at which a clock rises
    assert result["samples"] == len(sample_steps(CLOCKS, end))


def test_clock_without_option_runs_at_the_shift_period(scratch):
    bench = run_bench(scratch / "out", options=demo_options(clocks={"clk_a": 1.0}, cycles=20))
    assert bench.returncode == 0, bench.describe()
    clocks = {clock["name"]: clock for clock in bench.result["clocks"]}
    assert clocks["clk_a"]["from"] == "option"
    assert clocks["clk_b"]["period_ns"] == 10.0
    assert clocks["clk_b"]["from"] != "option"
    assert bench.result["schedule"]["end_ns"] >= (RESET_CYCLES + 20) * 10.0


def test_held_port_is_not_random(scratch):
    bench = run_bench(scratch / "out", extra=["--hold", "scan_in=1", "--seed", "7"])
    assert bench.returncode == 0, bench.describe()
    assert bench.result["held"] == {"scan_en": 0, "test_mode": 0, "scan_in": 1}
    assert bench.result["random_inputs"] == ["data_in"]
    assert bench.result["seed"] == 7


# Planted fault

def test_planted_fails(planted):
    assert_failed(planted)
    result = planted.result
    assert result["mismatches"] > 0
    assert 0 < result["mismatching_samples"] <= result["samples"]
    assert result["lockups"][0]["loads"] == ["b0_reg/SI", "u_b1_mix/A"]
    for load in result["loads"]:
        assert load["differing_samples"] >= 1 and load["toggles"] >= 1, load


def test_planted_first_mismatch_names_the_functional_pin(planted):
    mismatches = planted.result["first_mismatches"]
    assert 0 < len(mismatches) <= 20
    for mismatch in mismatches[:6]:
        print(mismatch)
    first = mismatches[0]
    assert first["signal"] == "b1_reg/D"
    assert first["kind"] == "register input"
    assert first["ref"] != first["forced"]

    # Check the register and the output port behind it
    kinds = {mismatch["signal"]: mismatch["kind"] for mismatch in mismatches}
    assert kinds.get("b1_reg/QN") == "flop", kinds
    assert kinds.get("port data_out") == "output port", kinds
    for mismatch in mismatches:
        if mismatch["signal"] == "port data_out":
            # The planted path reaches data_out[1], the most significant bit
            assert len(mismatch["ref"]) == len(mismatch["forced"]) == 2, mismatch
            assert mismatch["ref"][0] != mismatch["forced"][0], mismatch
            assert mismatch["ref"][1] == mismatch["forced"][1], mismatch


def test_planted_mismatch_samples_are_labelled(planted):
    order = [clock["name"] for clock in planted.result["clocks"]]
    periods = {clock["name"]: clock["period_ns"] for clock in planted.result["clocks"]}
    for mismatch in planted.result["first_mismatches"]:
        step = round((mismatch["time_ns"] + SAMPLE_LEAD_NS) / GRID_NS)
        assert abs(step * GRID_NS - SAMPLE_LEAD_NS - mismatch["time_ns"]) < 1e-6, mismatch

        # Check the first rising clock of the grid point and its cycle count
        rising = [name for name in order if step in rising_edges(periods[name], step * GRID_NS)]
        assert rising and rising[0] == mismatch["clock"], (mismatch, rising)
        before = rising_edges(periods[mismatch["clock"]], mismatch["time_ns"])
        assert mismatch["cycle"] == len(before), mismatch


def test_show_limits_the_kept_mismatches(scratch):
    bench = run_bench(scratch / "out", netlist=PLANTED, extra=["--show", "3"])
    assert_failed(bench)
    assert len(bench.result["first_mismatches"]) == 3
    assert bench.result["mismatches"] > 3


# Nothing to check

def test_chain_file_without_lockup(scratch):
    bench = run_bench(scratch / "out", chains=chains_without_lockup(scratch))
    assert bench.returncode == 4, bench.describe()
    assert bench.result is not None, bench.describe()
    assert bench.result["result"] == "nothing_to_check"
    assert list(bench.result) == SHORT_FIELDS
    assert bench.result["lockups"] == []
    assert bench.result["format"] == "kupang-lockup-bench 1"
    assert not (scratch / "out" / f"{DESIGN}.lockup.log").exists()


# Macro models

def test_macro_model_is_compared(scratch, macro_netlist):
    model = macro_model(scratch)
    bench = run_bench(scratch / "out", netlist=macro_netlist, extra=["--model", model])
    assert bench.returncode == 0, bench.describe()
    assert bench.result["result"] == "pass"
    assert compared_counts(bench.result) == MACRO_COMPARED


def test_missing_macro_model_is_an_input_error(scratch, macro_netlist):
    assert_input_error(run_bench(scratch / "out", netlist=macro_netlist))


# Input errors

def demo_variant(folder, old, new):
    return write_variant(folder, "variant.v", replaced(DEMO.read_text(), old, new))


INPUT_ERRORS = {
    "master_without_model": lambda folder: {
        "netlist": demo_variant(folder, "BUFx2_ASAP7_75t_R u_scan_out",
                                "SCANBUF_X9 u_scan_out")},
    "lockup_not_in_netlist": lambda folder: {
        "chains": chains_with_lockup_named(folder, "ks_lockup_0_9")},
    "lockup_output_unconnected": lambda folder: {
        "netlist": demo_variant(folder, ".Q(ks_0_0)", ".Q()")},
    "lockup_drives_nothing": lambda folder: {
        "netlist": demo_variant(folder, ".SI(ks_0_0)", ".SI(qa1)")},
    "chain_file_not_json": lambda folder: {
        "chains": write_variant(folder, "bad.chains.json", "{\"format\": \"kupang-chains 1\",")},
    "chain_file_wrong_format": lambda folder: {
        "chains": write_variant(folder, "bad.chains.json", replaced(
            CHAINS.read_text(), "kupang-chains 1", "kupang-chains 9"))},
    "missing_netlist": lambda folder: {"netlist": folder / "absent.v"},
    "missing_model_file": lambda folder: {"extra": ["--model", folder / "absent_model.v"]},
    "hold_on_output_port": lambda folder: {"extra": ["--hold", "data_out=0"]},
    "reset_on_output_port": lambda folder: {"extra": ["--reset", "scan_out=0"]},
    "clock_not_a_port": lambda folder: {"extra": ["--clock", "clk_c=1.0"]},
    "hold_value_not_a_bit": lambda folder: {"extra": ["--hold", "scan_in=2"]},
    "clock_period_below_grid": lambda folder: {"extra": ["--clock", "clk_a=0.1"]},
    "lockup_master_not_in_library": lambda folder: {
        "options": ["--lib", COMBINATIONAL_LIB, "--clock", "clk_a=1.0", "--clock", "clk_b=1.3",
                    "--reset", "rst_n=0", "--cycles", "20"]},
    "sequential_cell_not_in_library": lambda folder: {
        "netlist": demo_variant(folder, "SDFHx1_ASAP7_75t_R a0_reg",
                                "SDFHx1_ASAP7_75t_L a0_reg")},
}


@pytest.mark.parametrize("case", sorted(INPUT_ERRORS))
def test_input_error(scratch, case):
    inputs = INPUT_ERRORS[case](scratch)
    assert_input_error(run_bench(scratch / "out", **inputs))


def test_input_error_leaves_inputs_untouched(scratch):
    netlist = write_variant(scratch, "demo.v", DEMO.read_text())
    chains = chains_with_lockup_named(scratch, "ks_lockup_0_9")
    before = {path: path.read_bytes() for path in (netlist, chains)}
    assert_input_error(run_bench(scratch / "out", netlist=netlist, chains=chains))
    for path, content in before.items():
        assert path.read_bytes() == content, f"{path} was changed"


# Simulator failures

# A zero-delay loop from 5 ns on, so the simulator stops printing without ending
HANG = "  integer spins;\n  initial begin\n    #5;\n    while (1) spins = spins + 1;\n  end"
TIMEOUT_LIMIT_S = 15

SIMULATOR_FAULTS = {
    "model_syntax_error": "  wire broken = ;",
    "fatal_in_the_model": "  initial #5 $fatal(1, \"macro model stopped\");",
}


@pytest.mark.parametrize("case", sorted(SIMULATOR_FAULTS))
def test_simulator_fault_fails(scratch, macro_netlist, case):
    model = macro_model(scratch, SIMULATOR_FAULTS[case])
    bench = run_bench(scratch / "out", netlist=macro_netlist, extra=["--model", model])
    assert_failed(bench)


@pytest.mark.parametrize("line", ["macro model loaded", "lockup bench: loaded"])
def test_stray_line_is_kept_as_unparsed(scratch, macro_netlist, line):
    model = macro_model(scratch, f"  initial $display(\"{line}\");")
    bench = run_bench(scratch / "out", netlist=macro_netlist, extra=["--model", model])
    assert_failed(bench)
    assert line in bench.result["unparsed"], bench.result["unparsed"]
    assert bench.result["mismatches"] == 0


def test_early_finish_leaves_counts_null(scratch, macro_netlist):
    model = macro_model(scratch, "  initial #5 $finish;")
    bench = run_bench(scratch / "out", netlist=macro_netlist, extra=["--model", model])
    assert_failed(bench)
    for field in COUNTS:
        assert bench.result[field] is None, f"{field} is {bench.result[field]}"


def test_compile_error_is_logged(scratch, macro_netlist):
    model = macro_model(scratch, "  missing_block u_inner (.A(D));")
    bench = run_bench(scratch / "out", netlist=macro_netlist, extra=["--model", model])
    assert_failed(bench)
    log = (scratch / "out" / "work" / "compile.log").read_text()
    assert "missing_block" in log, log
    for field in COUNTS:
        assert bench.result[field] is None, f"{field} is {bench.result[field]}"


def test_netlist_that_does_not_compile_fails(scratch):
    netlist = demo_variant(scratch, ".A(qb1), .Y(data_out[1])",
                           ".A(qb1), .B(qa0), .Y(data_out[1])")
    bench = run_bench(scratch / "out", netlist=netlist)
    assert_failed(bench)
    assert "u_out1" in (scratch / "out" / "work" / "compile.log").read_text()


def test_timeout_stops_a_silent_simulation(scratch, macro_netlist):
    model = macro_model(scratch, HANG)
    bench = run_bench(scratch / "out", netlist=macro_netlist,
                      extra=["--model", model, "--timeout", "2"], limit_s=TIMEOUT_LIMIT_S)
    assert bench.ended, (f"no return within {TIMEOUT_LIMIT_S} s of a 2 s --timeout\n"
                         f"{bench.describe()}")
    assert_failed(bench)
    for field in COUNTS:
        assert bench.result[field] is None, f"{field} is {bench.result[field]}"


def test_missing_simulator_fails(scratch, monkeypatch):
    folders = [folder for folder in os.environ["PATH"].split(":")
               if folder and not (shutil.which("iverilog", path=folder)
                                  or shutil.which("vvp", path=folder))]
    monkeypatch.setenv("PATH", ":".join(folders))
    bench = run_bench(scratch / "out")
    assert bench.returncode == 1, bench.describe()
    assert bench.result is None or bench.result["result"] == "fail", bench.describe()
