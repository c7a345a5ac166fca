# Bad and unsupported input

import json

import pytest

from .blocks import config_text, grid_block
from .checks import PlanRun, assert_input_error, file_digest
from .kit import design_options


def good_block():
    # Give the block a third pair of scan ports, so that a count mismatch is the only fault
    block = grid_block(8, chains=3)
    block.add_register("u_dbg.state_reg", "DFFHQNx1", (50.0, 30.0))
    return block


GOOD_CONFIG = config_text(2, exclude=[{"cells": ["u_dbg.*"], "reason": "debug"}])


def test_good_input_is_accepted(kupang, scratch):
    plan = PlanRun(kupang, scratch, good_block(), GOOD_CONFIG)
    plan.check(left_off={"u_dbg.state_reg": "excluded"})


# Each case: a configuration text that the planner must refuse
BAD_CONFIGS = {
    "malformed_toml": "chains = = 2\n",
    "unknown_top_key": config_text(2, extra_top={"chain_count": 2}),
    "unknown_exclude_key": GOOD_CONFIG.replace('reason = "debug"',
                                               'reason = "debug"\nwhy = "debug"'),
    "unknown_table": GOOD_CONFIG + "\n[margin]\nhold_ns = 0.01\n",
    "missing_scan_enable": config_text(2, scan_enable=None),
    "missing_chains": config_text(None, scan_in=["scan_in[0]", "scan_in[1]"],
                                  scan_out=["scan_out[0]", "scan_out[1]"]),
    "more_scan_in_than_chains": config_text(
        2, scan_in=["scan_in[0]", "scan_in[1]", "scan_in[2]"]),
    "fewer_scan_out_than_chains": config_text(2, scan_out=["scan_out[0]"]),
    "scan_in_port_unknown": config_text(2, scan_in=["scan_in[0]", "scan_in_b"]),
    "scan_enable_unknown": config_text(2, scan_enable="scan_enable_n"),
    "test_control_unknown": config_text(2, shift={"test_mode": 1, "bist_mode": 0}),
    "exclude_matches_nothing": config_text(2, exclude=[{"cells": ["u_nowhere.*"],
                                                        "reason": "none"}]),
    "dont_touch_matches_nothing": config_text(2, dont_touch=["u_crc_ref.*"]),
    "segment_cell_unknown": config_text(2, segment={"cells": ["u_core.r_reg[0]",
                                                              "u_core.r_reg[99]"]}),
    "lockup_cell_unknown": config_text(2, cells={"lockup_rise": "DLLx9_ASAP7_75t_R"}),
}


@pytest.mark.parametrize("case", BAD_CONFIGS)
def test_bad_configuration_is_refused(kupang, scratch, case):
    print(f"configuration case {case}")
    plan = PlanRun(kupang, scratch, good_block(), BAD_CONFIGS[case])
    plan.input_error()


def test_unsupported_snapshot_version_is_refused(kupang, scratch):
    block = good_block()
    plan = PlanRun(kupang, scratch, block, GOOD_CONFIG, execute=False)
    snapshot = json.loads(plan.snapshot_path.read_text())
    snapshot["format"] = "kupang-snapshot 2"
    plan.snapshot_path.write_text(json.dumps(snapshot))
    rerun(kupang, plan)


def test_unsupported_library_version_is_refused(kupang, scratch):
    plan = PlanRun(kupang, scratch, good_block(), GOOD_CONFIG, execute=False)
    library = json.loads(plan.library_path.read_text())
    library["format"] = "kupang-library 2"
    plan.library_path.write_text(json.dumps(library))
    rerun(kupang, plan)


def test_malformed_snapshot_is_refused(kupang, scratch):
    plan = PlanRun(kupang, scratch, good_block(), GOOD_CONFIG, execute=False)
    plan.snapshot_path.write_text(plan.snapshot_path.read_text()[:-200])
    rerun(kupang, plan)


# Each case: a port_buffers value that the snapshot reader must refuse
BAD_PORT_BUFFERS = {
    "not_a_list": {"name": "port_buffer_1"},
    "pin_not_a_pair": [{"name": "port_buffer_1", "master": "BUFx2_ASAP7_75t_R",
                        "input": {"pin": "A", "net": "scan_in[0]"},
                        "output": ["Y", "net_1"], "fanout": 1}],
    "missing_fanout": [{"name": "port_buffer_1", "master": "BUFx2_ASAP7_75t_R",
                        "input": ["A", "scan_in[0]"],
                        "output": ["Y", "net_1"]}],
    "negative_fanout": [{"name": "port_buffer_1", "master": "BUFx2_ASAP7_75t_R",
                         "input": ["A", "scan_in[0]"],
                         "output": ["Y", "net_1"], "fanout": -1}],
}


def test_good_port_buffers_are_accepted(kupang, scratch):
    plan = PlanRun(kupang, scratch, good_block(), GOOD_CONFIG, execute=False)
    snapshot = json.loads(plan.snapshot_path.read_text())
    snapshot["port_buffers"] = [{"name": "port_buffer_1", "master": "BUFx2_ASAP7_75t_R",
                                 "input": ["A", "scan_in[0]"], "output": ["Y", "net_1"],
                                 "fanout": 1}]
    plan.snapshot_path.write_text(json.dumps(snapshot))
    run = kupang("plan", "stitch", "--snapshot", plan.snapshot_path, "--library",
                 plan.library_path, "--config", plan.config_path, "--out", plan.out)
    assert run.returncode == 0, run.stdout + run.stderr


@pytest.mark.parametrize("case", BAD_PORT_BUFFERS)
def test_malformed_port_buffers_are_refused(kupang, scratch, case):
    print(f"port buffer case {case}")
    plan = PlanRun(kupang, scratch, good_block(), GOOD_CONFIG, execute=False)
    snapshot = json.loads(plan.snapshot_path.read_text())
    snapshot["port_buffers"] = BAD_PORT_BUFFERS[case]
    plan.snapshot_path.write_text(json.dumps(snapshot))
    rerun(kupang, plan)


@pytest.mark.parametrize("missing", ["snapshot", "library", "config"])
def test_missing_planner_input_is_refused(kupang, scratch, missing):
    plan = PlanRun(kupang, scratch, good_block(), GOOD_CONFIG, execute=False)
    getattr(plan, f"{missing}_path").unlink()
    rerun(kupang, plan)


def rerun(kupang, plan):
    digests = [(path, file_digest(path))
               for path in (plan.snapshot_path, plan.library_path, plan.config_path)
               if path.exists()]
    run = kupang("plan", "stitch", "--snapshot", plan.snapshot_path, "--library",
                 plan.library_path, "--config", plan.config_path, "--out", plan.out)
    assert_input_error(run, plan.out, digests)


# Commands on design files

def test_stitch_with_missing_database_is_refused(kupang, scratch):
    config = scratch / "scan.toml"
    config.write_text(GOOD_CONFIG)
    sdc = scratch / "shift.sdc"
    sdc.write_text("create_clock -name clk_core -period 10 [get_ports clk_core]\n")
    out = scratch / "out"
    run = kupang("stitch", *design_options(), "--odb", scratch / "absent.odb",
                 "--sdc-shift", sdc, "--sdc-func", sdc, "--config", config, "--out", out)
    assert_input_error(run, out)


def test_verify_with_missing_netlist_is_refused(kupang, scratch):
    out = scratch / "out"
    run = kupang("verify", *design_options(), "--netlist", scratch / "absent.v",
                 "--scandef", scratch / "absent.scandef", "--chains",
                 scratch / "absent.chains.json", "--out", out)
    assert_input_error(run, out)


def test_unknown_command_is_refused(kupang, scratch):
    run = kupang("stich", "--out", scratch / "out")
    assert run.returncode == 2, run.describe()
