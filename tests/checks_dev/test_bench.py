# Shift testbench cases

import argparse
import shutil

import pytest

from common import PAIR, SCRATCH, chain_file, pair_chains, pair_database, write_json
from kupang_scan import bench

pytestmark = pytest.mark.skipif(shutil.which("iverilog") is None,
                                reason="Icarus is not installed")


def run_bench(name, netlist=PAIR, chains=None, run=True, extra=()):
    folder = SCRATCH / "bench" / name
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "pair.v").write_text(netlist)
    chains = chains if chains is not None else pair_chains()
    write_json(folder / "pair.chains.json", chain_file("pair", chains, ["clk_a", "clk_b"]))
    arguments = ["--netlist", folder / "pair.v", "--chains", folder / "pair.chains.json",
                 "--out", folder / "pair_shift.sv", *extra]
    if run:
        arguments.append("--run")
    parser = bench.add_arguments(argparse.ArgumentParser())
    return bench.main(parser.parse_args([str(argument) for argument in arguments])), folder


def test_pair_shifts_end_to_end(capsys):
    status, folder = run_bench("clean")
    output = capsys.readouterr().out
    assert status == 0, output
    assert "chain chain0: 3 flops, 64 bits checked, 0 mismatches, pass" in output
    assert "chain chain1: 3 flops, 64 bits checked, 0 mismatches, pass" in output
    assert "2 passed, 0 failed" in output


def test_swapped_hop_fails(capsys):
    netlist = PAIR.replace(".D(n_x0), .SE(se), .SI(n_a0)", ".D(n_x0), .SE(se), .SI(n_f0)")
    netlist = netlist.replace(".D(n_f0), .SE(se), .SI(n_f0)", ".D(n_f0), .SE(se), .SI(n_a0)")
    assert netlist.count(".SI(n_a0)") == 1 and netlist.count(".SI(n_f0)") == 1
    status, _ = run_bench("swapped_hop", netlist)
    output = capsys.readouterr().out
    assert status == 1
    assert "0 passed, 2 failed" in output
    assert "mismatch: chain 0" in output and "shift bench failed" in output


def test_rising_to_falling_hop_without_lockup_fails(capsys):
    netlist = PAIR.replace(".SI(scan_in[1]), .QN(n_f0)", ".SI(n_r), .QN(n_f0)")
    netlist = netlist.replace("  INVx1_ASAP7_75t_R inv0",
                              "  SDFHx1_ASAP7_75t_R \\u_rx.r_reg  (.CLK(clk_b), .D(din), .SE(se), "
                              ".SI(scan_in[1]), .QN(n_r));\n  INVx1_ASAP7_75t_R inv0")
    chains = pair_chains()
    chains[1]["length"] = 4
    chains[1]["out_parity"] = 1
    status, _ = run_bench("rise_to_fall", netlist, chains)
    output = capsys.readouterr().out
    assert status == 1
    assert "1 passed, 1 failed" in output


def test_wrong_parity_fails(capsys):
    chains = pair_chains()
    chains[1]["out_parity"] = 1
    status, _ = run_bench("parity", chains=chains)
    assert status == 1
    assert "1 passed, 1 failed" in capsys.readouterr().out


def test_unknown_cell_is_a_failure_not_a_pass(capsys):
    netlist = PAIR.replace("INVx1_ASAP7_75t_R inv0", "NOSUCHCELL_ASAP7_75t_R inv0")
    status, _ = run_bench("unknown_cell", netlist)
    assert status == 1
    assert "could not compile" in capsys.readouterr().out


def test_missing_control_port_is_bad_input(capsys):
    chains = pair_chains()
    status, folder = run_bench("bad_input", chains=chains, run=False)
    assert status == 0
    data = chain_file("pair", chains, ["clk_a", "clk_b", "clk_c"])
    write_json(folder / "pair.chains.json", data)
    parser = bench.add_arguments(argparse.ArgumentParser())
    status = bench.main(parser.parse_args([
        "--netlist", str(folder / "pair.v"), "--chains", str(folder / "pair.chains.json"),
        "--out", str(folder / "again.sv")]))
    assert status == 2
    assert "clk_c is not an input port" in capsys.readouterr().err


@pytest.mark.skipif(shutil.which("openroad") is None, reason="openroad is not installed")
def test_bench_from_a_database(capsys):
    folder = pair_database("bench_odb")
    write_json(folder / "pair.chains.json", chain_file("pair", pair_chains(), ["clk_a", "clk_b"]))
    parser = bench.add_arguments(argparse.ArgumentParser())
    status = bench.main(parser.parse_args([
        "--odb", str(folder / "pair.odb"), "--chains", str(folder / "pair.chains.json"),
        "--out", str(folder / "pair_shift.sv"), "--run"]))
    output = capsys.readouterr().out
    assert status == 0, output
    assert "2 passed, 0 failed" in output


def test_tie_cell_left_on_scan_out_fails(capsys):
    netlist = PAIR.replace("  TIEHIx1_ASAP7_75t_R tie1 (.H(tie_hi));",
                           "  TIEHIx1_ASAP7_75t_R tie1 (.H(tie_hi));\n"
                           "  TIELOx1_ASAP7_75t_R tie0 (.L(scan_out[0]));")
    status, _ = run_bench("tie_on_scan_out", netlist)
    output = capsys.readouterr().out
    assert status == 1
    assert "1 passed, 1 failed" in output and "got x" in output
