# Chain verification cases

import argparse
import json
import os
import shutil
from pathlib import Path

import pytest

from common import (PAIR, PAIR_CONFIG, SCRATCH, chain_file, library, pair_chains, pair_database,
                    run_module, scandef, write_json)
from kupang_scan import verify

CELL_LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef" / \
    "asap7sc7p5t_28_R_1x_220121a.lef"
needs_openroad = pytest.mark.skipif(shutil.which("openroad") is None,
                                    reason="openroad is not installed")

CLOCKS = ["clk_a", "clk_b"]


def run_verify(name, netlist=PAIR, chains=None, config=PAIR_CONFIG, sdc=None, scandef_chains=None,
               library_data=None):
    folder = SCRATCH / "verify" / name
    folder.mkdir(parents=True, exist_ok=True)
    chains = chains if chains is not None else pair_chains()
    (folder / "pair.v").write_text(netlist)
    write_json(folder / "pair.chains.json", chain_file("pair", chains, CLOCKS))
    (folder / "pair.scandef").write_text(
        scandef("pair", scandef_chains if scandef_chains is not None else chains))
    (folder / "scan.toml").write_text(config)
    write_json(folder / "library.json", library_data or library())
    arguments = ["--netlist", folder / "pair.v", "--lef", CELL_LEF,
                 "--library", folder / "library.json",
                 "--chains", folder / "pair.chains.json", "--scandef", folder / "pair.scandef",
                 "--config", folder / "scan.toml", "--out", folder / "out"]
    if sdc is not None:
        (folder / "shift.sdc").write_text(sdc)
        arguments += ["--sdc-shift", folder / "shift.sdc"]
    parser = verify.add_arguments(argparse.ArgumentParser())
    status = verify.main(parser.parse_args([str(argument) for argument in arguments]))
    report_path = folder / "out" / "pair.verify.json"
    report = json.loads(report_path.read_text()) if report_path.exists() else None
    return status, report


def kinds(report):
    return sorted({fault["kind"] for fault in report["faults"]})


def test_clean_pair_passes():
    status, report = run_verify("clean")
    assert report["faults"] == [], report["faults"]
    assert status == 0
    assert report["figures"]["scannable"] == 6
    assert report["figures"]["left_off"]["no_scan_twin"] == 1
    assert report["figures"]["left_off"]["excluded"] == 1
    assert report["figures"]["lockups"] == 1
    assert all(state == "pass" for check, state in report["checks"].items()
               if check != "sdc_shift")


def test_tie_cell_left_on_a_scan_out_net():
    netlist = PAIR.replace("  TIEHIx1_ASAP7_75t_R tie1 (.H(tie_hi));",
                           "  TIEHIx1_ASAP7_75t_R tie1 (.H(tie_hi));\n"
                           "  TIELOx1_ASAP7_75t_R tie0 (.L(scan_out[0]));")
    status, report = run_verify("multiple_drivers", netlist)
    assert status == 1
    fault = only(report, "multiple_drivers")[0]
    assert (fault["chain"], fault["position"], fault["inst"]) == ("chain0", 4, "u_tx.b_reg")
    assert "tie0/L" in fault["detail"] and "u_tx.b_reg/QN" in fault["detail"]


def only(report, kind):
    found = [fault for fault in report["faults"] if fault["kind"] == kind]
    assert found, f"no {kind} fault in {report['faults']}"
    return found


def test_multiple_sinks():
    netlist = PAIR.replace("  DFFHQNx1_ASAP7_75t_R \\u_dbg.d_reg  (.CLK(clk_a), .D(n_g0), .QN(n_d));",
                           "  SDFHx1_ASAP7_75t_R \\u_dbg.d_reg  (.CLK(clk_a), .D(n_g0), .SE(se), "
                           ".SI(n_a0), .QN(n_d));")
    status, report = run_verify("multiple_sinks", netlist)
    assert status == 1
    fault = only(report, "multiple_sinks")[0]
    assert fault["chain"] == "chain0" and fault["position"] == 1
    assert fault["inst"] == "u_core.a_reg[0]"
    assert "u_dbg.d_reg/SI" in fault["detail"]


def test_dead_end():
    netlist = PAIR.replace("  assign scan_out[0] = n_b0;\n", "")
    status, report = run_verify("dead_end", netlist)
    assert status == 1
    fault = only(report, "dead_end")[0]
    assert (fault["chain"], fault["position"], fault["inst"]) == ("chain0", 4, "u_tx.b_reg")


def test_loop():
    netlist = PAIR.replace("  assign scan_out[0] = n_b0;\n", "  assign n_a0 = n_b0;\n")
    status, report = run_verify("loop", netlist)
    assert status == 1
    fault = only(report, "loop")[0]
    assert (fault["chain"], fault["inst"]) == ("chain0", "u_core.a_reg[1]")


def test_sink_not_in_chain_file():
    chains = pair_chains()
    del chains[0]["cells"][1]
    chains[0]["length"] = 2
    status, report = run_verify("not_in_chain_file", chains=chains)
    assert status == 1
    fault = only(report, "not_in_chain_file")[0]
    assert (fault["chain"], fault["position"], fault["inst"]) == \
        ("chain0", 1, "u_core.a_reg[1]")


def test_order_differs_from_chain_file():
    chains = pair_chains()
    cells = chains[1]["cells"]
    cells[0], cells[1] = cells[1], cells[0]
    status, report = run_verify("order_chain_file", chains=chains,
                                scandef_chains=pair_chains())
    assert status == 1
    fault = only(report, "order_chain_file")[0]
    assert (fault["chain"], fault["position"], fault["inst"]) == \
        ("chain1", 0, "u_rx.f_reg[0]")
    assert "order_scandef" not in kinds(report)


def test_order_differs_from_scandef_lockup_included():
    listed = pair_chains()
    del listed[0]["cells"][2]
    status, report = run_verify("order_scandef", scandef_chains=listed)
    assert status == 1
    fault = only(report, "order_scandef")[0]
    assert (fault["chain"], fault["position"], fault["inst"]) == \
        ("chain0", 2, "ks_lockup_0_0")
    assert "order_chain_file" not in kinds(report)


def test_parity_differs():
    netlist = PAIR.replace("HB1xp67_ASAP7_75t_R hold0", "INVx1_ASAP7_75t_R hold0")
    status, report = run_verify("parity", netlist)
    assert status == 1
    faults = only(report, "parity")
    assert (faults[0]["chain"], faults[0]["position"], faults[0]["inst"]) == \
        ("chain0", 0, "u_core.a_reg[0]")
    assert {fault["position"] for fault in faults} == {0, 1, 2, 3, 4}


def test_scan_enable_inverted():
    netlist = PAIR.replace(
        "SDFLx1_ASAP7_75t_R \\u_rx.f_reg[1]  (.CLK(clk_b), .D(n_f0), .SE(se),",
        "SDFLx1_ASAP7_75t_R \\u_rx.f_reg[1]  (.CLK(clk_b), .D(n_f0), .SE(se_n),")
    netlist = netlist.replace("  BUFx2_ASAP7_75t_R se_buf",
                              "  INVx1_ASAP7_75t_R se_inv (.A(se), .Y(se_n));\n"
                              "  BUFx2_ASAP7_75t_R se_buf")
    status, report = run_verify("scan_enable", netlist)
    assert status == 1
    fault = only(report, "scan_enable")[0]
    assert fault["inst"] == "u_rx.f_reg[1]" and "inverted by se_inv" in fault["detail"]


def test_clock_gate_without_test_enable():
    netlist = PAIR.replace(".ENA(en), .SE(scan_en)", ".ENA(en), .SE(1'b0)")
    status, report = run_verify("gate_test_enable", netlist)
    assert status == 1
    fault = only(report, "gate_test_enable")[0]
    assert fault["inst"] == "u_core.gate" and "u_core.g_reg" in fault["detail"]


def test_scannable_register_left_off():
    netlist = PAIR.replace("  DFFHQNx1_ASAP7_75t_R \\u_dbg.d_reg",
                           "  DFFHQNx1_ASAP7_75t_R \\u_core.spare_reg  (.CLK(gclk), .D(din), "
                           ".QN());\n  DFFHQNx1_ASAP7_75t_R \\u_dbg.d_reg")
    status, report = run_verify("left_off", netlist)
    assert status == 1
    fault = only(report, "left_off")[0]
    assert fault["inst"] == "u_core.spare_reg"
    assert kinds(report) == ["left_off"]


def test_register_behind_unknown_clock_source_is_not_scannable():
    netlist = PAIR.replace("  DFFHQNx1_ASAP7_75t_R \\u_dbg.d_reg",
                           "  NAND2xp5_ASAP7_75t_R clk_mix (.A(clk_a), .B(en), .Y(n_mix));\n"
                           "  DFFHQNx1_ASAP7_75t_R \\u_core.mixed_reg  (.CLK(n_mix), .D(din), "
                           ".QN());\n  DFFHQNx1_ASAP7_75t_R \\u_dbg.d_reg")
    status, report = run_verify("clock_not_from_port", netlist)
    assert status == 0, report["faults"]
    reasons = {entry["inst"]: entry["reason"] for entry in report["left_off"]}
    assert reasons["u_core.mixed_reg"] == "clock_not_from_port"


def test_lengths_out_of_balance():
    netlist = PAIR.replace(".SI(n_f0), .QN(n_f1)", ".SI(n_f0_x), .QN(n_f1)")
    netlist = netlist.replace("INVx1_ASAP7_75t_R inv0 (.A(n_f1), .Y(n_f1_n));",
                              "INVx1_ASAP7_75t_R inv0 (.A(n_f0), .Y(n_f1_n));")
    netlist = netlist.replace("  SDFLx1_ASAP7_75t_R \\u_rx.f_reg[1]",
                              "  SDFHx1_ASAP7_75t_R \\u_core.c_reg  (.CLK(clk_a), .D(din), "
                              ".SE(se), .SI(n_a1), .QN());\n"
                              "  SDFLx1_ASAP7_75t_R \\u_rx.f_reg[1]")
    netlist = netlist.replace("DLLx1_ASAP7_75t_R ks_lockup_0_0 (.CLK(clk_a), .D(n_a1),",
                              "DLLx1_ASAP7_75t_R ks_lockup_0_0 (.CLK(clk_a), .D(n_c),")
    netlist = netlist.replace(".SI(n_a1), .QN());", ".SI(n_a1), .QN(n_c));")
    chains = pair_chains()
    chains[0]["cells"].insert(2, {**chains[0]["cells"][0], "inst": "u_core.c_reg", "parity": 1})
    chains[0]["cells"][3]["parity"] = 1
    chains[0]["cells"][4]["parity"] = 0
    chains[0]["length"] = 4
    chains[0]["out_parity"] = 0
    chains[1]["cells"] = [chains[1]["cells"][0],
                          {**chains[1]["cells"][2], "parity": 1}]
    chains[1]["length"] = 2
    chains[1]["out_parity"] = 1
    config = PAIR_CONFIG.replace('cells = ["u_dbg.*"]', 'cells = ["u_dbg.*", "u_rx.f_reg[1]"]')
    status, report = run_verify("balance", netlist, chains=chains, config=config)
    assert status == 1
    assert kinds(report) == ["balance"], report["faults"]
    assert "differ by 2" in only(report, "balance")[0]["detail"]


def test_lockup_drives_functional_logic():
    netlist = PAIR.replace(".A(n_d), .B(n_s), .Y(dout)", ".A(n_d), .B(n_l0), .Y(dout)")
    status, report = run_verify("lockup_load", netlist)
    assert status == 1
    fault = only(report, "lockup_load")[0]
    assert fault["inst"] == "ks_lockup_0_0" and "out_gate/B" in fault["detail"]


def test_missing_lockup_breaks_the_hop_rule():
    netlist = PAIR.replace(".SI(n_l0), .QN(n_b0)", ".SI(n_a1), .QN(n_b0)")
    netlist = netlist.replace("DLLx1_ASAP7_75t_R ks_lockup_0_0 (.CLK(clk_a), .D(n_a1), "
                              ".Q(n_l0));", "")
    chains = pair_chains()
    del chains[0]["cells"][2]
    status, report = run_verify("hop_rule", netlist, chains=chains)
    assert status == 1
    fault = only(report, "hop_rule")[0]
    assert (fault["chain"], fault["position"], fault["inst"]) == ("chain0", 2, "u_tx.b_reg")


def test_lockup_of_the_wrong_phase():
    netlist = PAIR.replace("DLLx1_ASAP7_75t_R ks_lockup_0_0", "DHLx1_ASAP7_75t_R ks_lockup_0_0")
    chains = pair_chains()
    chains[0]["cells"][2]["master"] = "DHLx1_ASAP7_75t_R"
    status, report = run_verify("lockup_phase", netlist, chains=chains)
    assert status == 1
    assert only(report, "hop_rule")[0]["inst"] == "ks_lockup_0_0"


def test_excluded_register_on_a_chain():
    config = PAIR_CONFIG.replace('cells = ["u_dbg.*"]', 'cells = ["u_dbg.*", "u_core.g_reg"]')
    status, report = run_verify("excluded_on_chain", config=config)
    assert status == 1
    assert only(report, "unscannable_on_chain")[0]["inst"] == "u_core.g_reg"


def test_segment_out_of_order():
    config = PAIR_CONFIG + ('\n[[segment]]\nname = "pipe"\n'
                            'cells = ["u_core.a_reg[1]", "u_core.a_reg[0]"]\n')
    status, report = run_verify("segment", config=config)
    assert status == 1
    assert only(report, "segment")[0]["inst"] == "u_core.a_reg[1]"


def test_scan_out_port_swapped():
    chains = pair_chains()
    chains[0]["scan_out"], chains[1]["scan_out"] = chains[1]["scan_out"], chains[0]["scan_out"]
    status, report = run_verify("scan_out", chains=chains)
    assert status == 1
    assert {fault["chain"] for fault in only(report, "scan_out")} == {"chain0", "chain1"}


GOOD_SDC = """# shift mode
create_clock -name clk_a -period 10000 [get_ports clk_a]
create_clock -name clk_b -period 10000 [get_ports clk_b]
set scan_cells [get_cells {u_core.a_reg[*] u_tx.b_reg u_rx.f_reg* u_core.g_reg}]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_pins -of_objects $scan_cells -filter "name == SE"]
# scan enable deselects D
set_false_path -to [get_pins -of_objects $scan_cells -filter "name == D"]
set_false_path -from [get_ports rst_n]
"""


def test_clean_shift_sdc_passes():
    status, report = run_verify("sdc_clean", sdc=GOOD_SDC)
    assert status == 0, report["faults"]
    assert report["checks"]["sdc_shift"] == "pass"


@pytest.mark.parametrize("line, named", [
    ("set_false_path -to [get_pins {u_core.a_reg[1]/SI}]", "scan input u_core.a_reg[1]/SI"),
    ("set_false_path -to [get_pins */D]", "lockup latch pin ks_lockup_0_0/D"),
    ("set_multicycle_path 2 -through [get_cells ks_lockup_0_0]", "lockup latch ks_lockup_0_0"),
    ("set_false_path -from [get_ports {scan_in[1]}]", "scan port scan_in[1]"),
    ("set_case_analysis 0 [get_ports scan_in*]", "scan port scan_in[0]"),
    ("set_disable_timing [get_lib_cells */SDFHx1_ASAP7_75t_R] -from CLK -to SI",
     "scan cell SDFHx1_ASAP7_75t_R"),
    ("set_false_path -from [get_clocks clk_a] -to [get_clocks clk_b]", "clock clk_a"),
    ("set_max_delay 5 -to [all_registers -data_pins]", "scan input"),
])
def test_shift_sdc_exception_on_scan_path(line, named):
    name = "sdc_" + "".join(char if char.isalnum() else "_" for char in line)[:40]
    status, report = run_verify(name, sdc=GOOD_SDC + line + "\n")
    assert status == 1
    faults = only(report, "sdc_exception")
    assert any(named in fault["detail"] for fault in faults), faults
    assert all("line 10" in fault["detail"] for fault in faults)


@pytest.mark.parametrize("line", [
    "set_false_path -to [get_pins {u_core.a_reg[0]/D}",
    "foreach cell $cells { set_false_path -to $cell/D }",
    "set_false_path -to [get_pins [lindex $pins 0]]",
    "set_false_path -to $undefined_pins",
])
def test_shift_sdc_that_cannot_be_read_fails(line):
    name = "sdc_parse_" + "".join(char if char.isalnum() else "_" for char in line)[:30]
    status, report = run_verify(name, sdc=GOOD_SDC + line + "\n")
    assert status == 1
    assert kinds(report) == ["sdc_parse"], report["faults"]


def test_bad_input_exits_2(capsys):
    chains = pair_chains()
    chains[0].pop("out_parity")
    status, report = run_verify("bad_input", chains=chains)
    assert status == 2 and report is None
    assert "kupang-scan: error:" in capsys.readouterr().err


def run_verify_odb(folder):
    write_json(folder / "pair.chains.json", chain_file("pair", pair_chains(), CLOCKS))
    (folder / "pair.scandef").write_text(scandef("pair", pair_chains()))
    (folder / "scan.toml").write_text(PAIR_CONFIG)
    write_json(folder / "library.json", library())
    completed = run_module("verify", "--odb", folder / "pair.odb", "--library",
                           folder / "library.json", "--chains", folder / "pair.chains.json",
                           "--scandef", folder / "pair.scandef", "--config",
                           folder / "scan.toml", "--out", folder / "out")
    print(completed.stdout[-3000:], completed.stderr[-3000:])
    return completed.returncode, json.loads((folder / "out" / "pair.verify.json").read_text())


@needs_openroad
def test_database_passes():
    status, report = run_verify_odb(pair_database("odb_clean"))
    assert status == 0, report["faults"]


@needs_openroad
@pytest.mark.parametrize("name", ["u_core.g_reg", "u_core.a_reg[1]"])
def test_database_dont_touch_flag_is_read(name):
    folder = pair_database("odb_dont_touch_" + name.replace("[", "_").replace("]", ""), name)
    status, report = run_verify_odb(folder)
    assert status == 1
    fault = only(report, "unscannable_on_chain")[0]
    assert fault["inst"] == name and "dont_touch" in fault["detail"]
    assert report["checks"]["drivers"] == "pass"


def test_chains_that_merge():
    netlist = PAIR.replace("  assign scan_out[0] = n_b0;\n", "  assign n_f0 = n_b0;\n")
    status, report = run_verify("merge", netlist)
    assert status == 1
    fault = only(report, "merge")[0]
    assert (fault["chain"], fault["inst"]) == ("chain1", "u_rx.f_reg[1]")


def edit_cell(chain, position, **changes):
    def edit(chains):
        chains[chain]["cells"][position].update(changes)
    return edit


def edit_chain(chain, **changes):
    def edit(chains):
        chains[chain].update(changes)
    return edit


def add_cell(chain, cell):
    def edit(chains):
        chains[chain]["cells"].append(cell)
    return edit


GHOST = {"inst": "u_core.ghost_reg", "master": "SDFHx1_ASAP7_75t_R", "kind": "flop",
         "si": "SI", "so": "QN", "clock": "clk_a", "edge": "rise", "parity": 1}


@pytest.mark.parametrize("name, edit, kind, inst", [
    ("pins", edit_cell(0, 1, si="D"), "pins", "u_core.a_reg[1]"),
    ("master", edit_cell(0, 1, master="SDFHx2_ASAP7_75t_R"), "master", "u_core.a_reg[1]"),
    ("kind", edit_cell(0, 2, kind="flop"), "kind", "ks_lockup_0_0"),
    ("length", edit_chain(0, length=4), "length", None),
    ("scan_in", edit_chain(0, scan_in="scan_in[5]"), "scan_in", None),
    ("missing", add_cell(1, GHOST), "missing", "u_core.ghost_reg"),
    ("not_traced", add_cell(1, {**GHOST, "inst": "u_dbg.d_reg"}), "not_traced", "u_dbg.d_reg"),
    ("twice", add_cell(1, pair_chains()[0]["cells"][0]), "chain_file", "u_core.a_reg[0]"),
])
def test_chain_file_disagrees(name, edit, kind, inst):
    chains = pair_chains()
    edit(chains)
    status, report = run_verify(f"chain_file_{name}", chains=chains,
                                scandef_chains=pair_chains())
    assert status == 1
    assert only(report, kind)[0]["inst"] == inst


def test_scan_ports_disagree_with_the_configuration():
    status, report = run_verify("chain_ports", config=PAIR_CONFIG.replace("chains = 2",
                                                                           "chains = 3"))
    assert status == 1
    assert "configuration 3" in only(report, "chain_ports")[0]["detail"]


@pytest.mark.parametrize("old, new, detail", [
    ("+ START PIN scan_in[1]", "+ START PIN scan_in[0]", "START"),
    ("+ STOP PIN scan_out[0]", "+ STOP PIN scan_out[1]", "STOP"),
    ("+ ORDERED\n    u_rx", "+ FLOATING\n    u_rx", "FLOATING"),
    ("ks_lockup_0_0 ( IN D ) ( OUT Q ) ( BITS 0 )", "ks_lockup_0_0 ( IN D ) ( OUT Q ) ( BITS 1 )",
     "BITS 1"),
])
def test_scandef_disagrees(old, new, detail):
    name = "scandef_" + "".join(char for char in detail if char.isalnum())
    folder = SCRATCH / "verify" / name
    text = scandef("pair", pair_chains())
    assert old in text
    status, report = run_verify(name)
    (folder / "pair.scandef").write_text(text.replace(old, new))
    parser = verify.add_arguments(argparse.ArgumentParser())
    status = verify.main(parser.parse_args([
        "--netlist", str(folder / "pair.v"), "--library", str(folder / "library.json"),
        "--chains", str(folder / "pair.chains.json"), "--scandef", str(folder / "pair.scandef"),
        "--config", str(folder / "scan.toml"), "--out", str(folder / "out")]))
    report = json.loads((folder / "out" / "pair.verify.json").read_text())
    assert status == 1
    assert any(detail in fault["detail"] for fault in only(report, "scandef"))


def synchronizer_case(order):
    """Pair with a two-stage clk_a synchronizer of u_tx.b_reg at the end of chain1."""
    first, second = order
    netlist = PAIR.replace(
        "  BUFx2_ASAP7_75t_R out_buf (.A(n_g0), .Y(scan_out[1]));",
        "  INVx1_ASAP7_75t_R s_in (.A(n_b0), .Y(n_s0_d));\n"
        "  SDFHx1_ASAP7_75t_R \\u_core.s0_reg  (.CLK(clk_a), .D(n_s0_d), .SE(se), "
        f".SI({'n_g0' if first == 's0' else 'n_s1'}), .QN(n_s0));\n"
        "  INVx1_ASAP7_75t_R s_mid (.A(n_s0), .Y(n_s1_d));\n"
        "  SDFHx1_ASAP7_75t_R \\u_core.s1_reg  (.CLK(clk_a), .D(n_s1_d), .SE(se), "
        f".SI({'n_s0' if first == 's0' else 'n_g0'}), .QN(n_s1));\n"
        f"  BUFx2_ASAP7_75t_R out_buf (.A({'n_s1' if first == 's0' else 'n_s0'}), "
        ".Y(scan_out[1]));\n"
        "  SDFHx1_ASAP7_75t_R \\u_tx.c_reg  (.CLK(clk_b), .D(din), .SE(se), .SI(n_b0), "
        ".QN(n_c));")
    netlist = netlist.replace("assign scan_out[0] = n_b0;", "assign scan_out[0] = n_c;")
    chains = pair_chains()
    chains[0]["cells"].append({**chains[0]["cells"][3], "inst": "u_tx.c_reg", "parity": 0})
    chains[0]["length"], chains[0]["out_parity"] = 4, 0
    for index, name in enumerate((first, second)):
        chains[1]["cells"].append({**chains[1]["cells"][2], "inst": f"u_core.{name}_reg",
                                   "parity": 1 - index})
    chains[1]["length"], chains[1]["out_parity"] = 5, 0
    chains[0]["cells"].append(chains[0]["cells"].pop())
    return netlist, chains


def test_synchronizer_in_order_passes():
    netlist, chains = synchronizer_case(("s0", "s1"))
    status, report = run_verify("synchronizer_in_order", netlist, chains=chains)
    assert ["u_core.s0_reg", "u_core.s1_reg"] in report["synchronizers"]
    assert ["u_rx.f_reg[0]", "u_rx.f_reg[1]"] in report["synchronizers"]
    assert status == 0, report["faults"]


def test_chain_that_ends_on_a_synchronizer_first_stage():
    netlist, chains = synchronizer_case(("s1", "s0"))
    status, report = run_verify("synchronizer_reversed", netlist, chains=chains)
    assert status == 1
    fault = only(report, "synchronizer")[0]
    assert (fault["chain"], fault["inst"]) == ("chain1", "u_core.s0_reg")


SCRIPTED_SDC = """# shift mode, written with Tcl control
source {helper}
set period 10000
foreach clock {{clk_a clk_b}} {{
  create_clock -name $clock -period $period \\
    -waveform [list 0 [expr {{ $period / 2 }}]] [get_ports $clock]
}}
set regs [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*"]
if {{ [llength $regs] > 0 }} {{
  set_case_analysis 1 [get_pins -of_objects $regs -filter "lib_pin_name == SE"]
  set_false_path -to [get_pins -of_objects $regs -filter "lib_pin_name == {pin}"]
}} else {{
  set_false_path -from [get_ports rst_n]
}}
set outside [outside_clock clk_a]
set_input_delay {{*}}$outside -max 3000 [get_ports din]
"""
HELPER = """namespace eval ::helper {
  proc outside {clock} { return [list -clock $clock] }
}
proc outside_clock {clock} { return [::helper::outside $clock] }
"""


@pytest.mark.parametrize("pin, line", [("D", None), ("SI", 11)])
def test_shift_sdc_with_tcl_control(pin, line):
    folder = SCRATCH / "verify" / f"sdc_scripted_{pin}"
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "helper.tcl").write_text(HELPER)
    sdc = SCRIPTED_SDC.format(helper=folder / "helper.tcl", pin=pin)
    status, report = run_verify(f"sdc_scripted_{pin}", sdc=sdc)
    if line is None:
        assert status == 0, report["faults"]
        return
    assert status == 1
    faults = only(report, "sdc_exception")
    assert all(f"line {line}:" in fault["detail"] for fault in faults)
    assert any("scan input u_core.a_reg[0]/SI" in fault["detail"] for fault in faults)


def test_shift_sdc_bad_exception_in_an_else_branch_is_found():
    sdc = SCRIPTED_SDC.format(helper="/dev/null", pin="D").replace(
        "set_false_path -from [get_ports rst_n]", "set_false_path -from [get_ports scan_in*]")
    status, report = run_verify("sdc_else_branch", sdc=sdc)
    assert status == 1
    assert "scan port scan_in[0]" in only(report, "sdc_exception")[0]["detail"]


def test_shift_sdc_sourcing_a_missing_file_fails():
    sdc = SCRIPTED_SDC.format(helper="/no/such/helper.tcl", pin="D")
    status, report = run_verify("sdc_missing_source", sdc=sdc)
    assert status == 1
    assert "cannot read /no/such/helper.tcl" in only(report, "sdc_parse")[0]["detail"]


def test_configuration_name_that_matches_nothing_is_bad_input(capsys):
    config = PAIR_CONFIG + '\n[dont_touch]\ncells = ["u_crc_ref.*"]\n'
    status, report = run_verify("config_unmatched", config=config)
    assert status == 2
    assert "u_crc_ref.* matches no instance" in capsys.readouterr().err
