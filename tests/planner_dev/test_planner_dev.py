# Planner development tests on synthetic blocks

import json
import os
import sys
import time
import tomllib
import types
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

from check import check_result, source_changes  # noqa: E402
from synthetic import KIT_LIBS, SyntheticBlock  # noqa: E402

from kupang_scan import cli  # noqa: E402
from kupang_scan.config import parse_config  # noqa: E402
from kupang_scan.errors import InputError, PlanningError  # noqa: E402
from kupang_scan.geometry import Distance, Islands  # noqa: E402
from kupang_scan.library import build_library, twin_table  # noqa: E402
from kupang_scan.plan import plan_stitch  # noqa: E402
from kupang_scan.snapshot import parse_snapshot  # noqa: E402
from kupang_scan.writers import write_results  # noqa: E402

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LEF_DIR = FLOW_HOME / "platforms" / "asap7" / "lef"


@pytest.fixture(scope="module")
def library():
    print("deriving the scan library from the installed SEQ and INVBUF Liberty")
    return build_library(KIT_LIBS)


def stitch(block, library, folder, chains=None):
    document = block.snapshot()
    snapshot = parse_snapshot(json.loads(json.dumps(document)))
    config_data = tomllib.loads(block.config(chains))
    plan = plan_stitch(snapshot, library, parse_config(config_data))
    written = write_results(plan, folder)
    return document, config_data, plan, written


def load_results(folder, design):
    chain_file = json.loads((folder / f"{design}.chains.json").read_text())
    report = json.loads((folder / f"{design}.report.json").read_text())
    edits = source_changes(folder / f"{design}.changes.tcl")
    return chain_file, report, edits


def test_library_from_installed_liberty(library):
    table = twin_table(library)
    print(f"twin table: {table}")
    for plain, twin in (("DFFHQNx1", "SDFHx1"), ("DFFHQNx2", "SDFHx2"), ("DFFHQNx3", "SDFHx3"),
                        ("DFFLQNx1", "SDFLx1"), ("DFFLQNx2", "SDFLx2"), ("DFFLQNx3", "SDFLx3")):
        assert table[plain + "_ASAP7_75t_R"] == twin + "_ASAP7_75t_R"
    for plain in ("DFFHQx4", "DFFLQx4", "DFFASRHQNx1"):
        assert table[plain + "_ASAP7_75t_R"] is None
    assert library["lockup"] == {"rise": "DLLx1_ASAP7_75t_R", "fall": "DHLx1_ASAP7_75t_R"}
    assert library["cells"]["HB1xp67_ASAP7_75t_R"]["kind"] == "buffer"
    assert library["cells"]["INVx1_ASAP7_75t_R"]["kind"] == "inverter"
    assert library["cells"]["ICGx1_ASAP7_75t_R"]["test_enable"] == "SE"


def test_stitch_synthetic_block(library, tmp_path):
    block = SyntheticBlock(registers=3000, chains=8, seed=3)
    started = time.monotonic()
    document, config, plan, written = stitch(block, library, tmp_path)
    print(f"planned 3000 registers in {time.monotonic() - started:.1f} s")
    chain_file, report, edits = load_results(tmp_path, block.design)
    traced, netlist = check_result(document, library, chain_file, report, edits,
                                   tmp_path / f"{block.design}.scandef", config)

    # left-off reasons
    reasons = {item["inst"]: (item["reason"], item["detail"]) for item in report["left_off"]}
    assert reasons["u_rst.sync_reg[0]"][0] == "no_scan_twin"
    assert reasons["u_io.wide_reg[1]"][0] == "no_scan_twin"
    assert reasons["u_dbg.state_reg[2]"] == ("excluded",
                                             "debug state, observed through its own port")
    assert reasons["u_crc_ref.r_reg[1]"][0] == "dont_touch"
    assert reasons["u_misc.floating_reg"][0] == "no_shift_clock"

    # segment whole and in order
    holders = [name for name, order in traced.items() if block.segment[0] in order]
    order = traced[holders[0]]
    start = order.index(block.segment[0])
    assert order[start:start + len(block.segment)] == block.segment

    # synchronizers whole, in order and never last
    for stages in (["u_core.sync_reg[0]", "u_core.sync_reg[1]", "u_core.sync_reg[2]"],
                   ["u_rx.meta_reg[0]", "u_rx.meta_reg[1]"]):
        holder = next(order for order in traced.values() if stages[0] in order)
        start = holder.index(stages[0])
        assert holder[start:start + len(stages)] == stages
        assert holder[-1] not in stages

    # the clock gate's test enable moved to scan enable
    assert netlist.pins[("u_core.cg_0", "SE")] == "scan_en"
    assert report["figures"]["gates_given_test_enable"] == 1
    print(f"figures: {report['figures']}")
    print(f"notes: {report.get('notes')}")


def test_enclosed_pocket_is_one_island_with_finite_distance():
    block = SyntheticBlock(registers=600, chains=2, seed=5)
    rects = []
    for macro in block.macros:
        x0, y0, x1, y1 = macro["bbox"]
        halo = macro["halo"][0]
        rects.append((x0 - halo, y0 - halo, x1 + halo, y1 + halo))
    islands = Islands(block.core, rects)
    print(f"{islands.count} islands")
    assert islands.count == 2
    distance = Distance(rects, 1000)
    inside = (block.core[0] + 2000, block.core[1] + 2000)
    outside = (block.core[2] - 2000, block.core[3] - 2000)
    value = distance(inside, outside)
    manhattan = abs(inside[0] - outside[0]) + abs(inside[1] - outside[1])
    print(f"pocket to far corner: {value} dbu, Manhattan {manhattan}")
    assert manhattan < value < manhattan + 2 * 20000 + 1


def test_full_rows_stop_the_plan(library, tmp_path):
    block = SyntheticBlock(registers=800, chains=2, seed=7, free_fraction=0.001)
    with pytest.raises(PlanningError) as error:
        stitch(block, library, tmp_path)
    print(f"refused: {error.value}")
    assert "cannot take" in str(error.value)
    assert not list(tmp_path.iterdir())


def test_planner_command_exit_status(library, tmp_path):
    block = SyntheticBlock(registers=500, chains=2, seed=9)
    inputs = tmp_path / "in"
    inputs.mkdir()
    (inputs / "snapshot.json").write_text(json.dumps(block.snapshot()))
    (inputs / "library.json").write_text(json.dumps(library))
    (inputs / "scan.toml").write_text(block.config())
    arguments = ["plan", "stitch", "--snapshot", str(inputs / "snapshot.json"), "--library",
                 str(inputs / "library.json"), "--config", str(inputs / "scan.toml"),
                 "--out", str(tmp_path / "out")]
    assert cli.main(arguments) == 0
    assert sorted(item.name for item in (tmp_path / "out").iterdir()) == sorted(
        f"{block.design}{suffix}" for suffix in (".changes.tcl", ".chains.json", ".scandef",
                                                  ".report.json", ".report.txt"))

    # a bad configuration is an input error and writes nothing
    (inputs / "scan.toml").write_text(block.config().replace("chains = 2", "chains = 3"))
    assert cli.main(arguments[:-1] + [str(tmp_path / "bad")]) == 2
    assert not (tmp_path / "bad").exists()

    # full rows are a planning failure and write nothing
    full = SyntheticBlock(registers=500, chains=2, seed=9, free_fraction=0.001)
    (inputs / "snapshot.json").write_text(json.dumps(full.snapshot()))
    (inputs / "scan.toml").write_text(full.config())
    assert cli.main(arguments[:-1] + [str(tmp_path / "full")]) == 3
    assert not (tmp_path / "full").exists()


def test_gated_register_without_clock_is_an_input_error(library, tmp_path):
    block = SyntheticBlock(registers=400, chains=2, seed=11)
    for entry in block.instances:
        if entry["name"] == "u_core.gated_reg[3]":
            entry["clock"] = None
    with pytest.raises(InputError) as error:
        stitch(block, library, tmp_path)
    print(f"refused: {error.value}")
    assert "u_core.cg_0" in str(error.value)


def test_segment_longer_than_a_chain_is_an_input_error(library, tmp_path):
    block = SyntheticBlock(registers=200, chains=16, seed=13)
    with pytest.raises(InputError) as error:
        stitch(block, library, tmp_path)
    print(f"refused: {error.value}")
    assert "segment" in str(error.value)


def fake_openroad(status):
    module = types.ModuleType("kupang_scan.openroad")

    def run_pass(pass_name, arguments, staging):
        print(f"fake openroad: {pass_name} into {staging}")
        assert Path(arguments["library"]).is_file()
        Path(staging, "dev_top.scandef").write_text("SCANCHAINS 0 ;\nEND SCANCHAINS\n")
        return status

    module.run_pass = run_pass
    return module


@pytest.mark.parametrize("status", [0, 3])
def test_stitch_command_publishes_only_on_success(tmp_path, monkeypatch, status):
    files = {}
    for name in ("design.odb", "shift.sdc", "func.sdc"):
        files[name] = tmp_path / name
        files[name].write_text("")
    config = tmp_path / "scan.toml"
    config.write_text(SyntheticBlock(registers=200, chains=2).config())
    monkeypatch.setitem(sys.modules, "kupang_scan.openroad", fake_openroad(status))
    out = tmp_path / "out"
    arguments = ["stitch", "--lef", str(LEF_DIR / "asap7_tech_1x_201209.lef")]
    for path in KIT_LIBS:
        arguments += ["--lib-fast", str(path), "--lib-slow", str(path)]
    arguments += ["--odb", str(files["design.odb"]), "--sdc-shift", str(files["shift.sdc"]),
                  "--sdc-func", str(files["func.sdc"]), "--config", str(config),
                  "--out", str(out)]
    result = cli.main(arguments)
    assert result == status
    assert not Path(str(out) + ".staging").exists()
    if status == 0:
        assert sorted(item.name for item in out.iterdir()) == ["dev_top.scandef", "work"]
        assert (out / "work" / "library.json").exists()
    else:
        assert not out.exists()


def test_stitch_command_refuses_missing_inputs(tmp_path, capsys):
    result = cli.main(["stitch", "--lef", str(tmp_path / "none.lef"), "--lib-fast", "x",
                       "--lib-slow", "y", "--odb", "z", "--sdc-shift", "a", "--sdc-func", "b",
                       "--config", "c", "--out", str(tmp_path / "out")])
    captured = capsys.readouterr()
    assert result == 2
    assert "kupang-scan: error:" in captured.err
    assert not (tmp_path / "out").exists()


def test_path_optimizer_keeps_blocks_and_improves():
    import random

    from kupang_scan.geometry import manhattan
    from kupang_scan.plan_order import PathOptimizer

    generator = random.Random(17)
    count = 400
    entries = [(generator.randint(0, 50000), generator.randint(0, 50000)) for _ in range(count)]
    exits = list(entries)
    blocks = generator.sample(range(count), 12)
    for index in blocks:
        exits[index] = (entries[index][0] + 3000, entries[index][1])
    optimizer = PathOptimizer(entries, exits, (0, 0), (50000, 50000), manhattan)
    optimizer.nearest_neighbour()
    greedy = optimizer.length()
    optimizer.improve()
    improved = optimizer.length()
    order = optimizer.path[1:-1]
    print(f"nearest neighbour {greedy}, improved {improved}")
    assert sorted(order) == list(range(count))
    assert improved <= greedy
    check = sum(manhattan(optimizer.exit[a], optimizer.entry[b]) for a, b in
                zip([optimizer.start_id] + order, order + [optimizer.end_id]))
    assert check == improved


def test_scan_cells_are_rewired_and_inverted_clocks_keep_pin_phase(library, tmp_path):
    block = SyntheticBlock(registers=600, chains=2, seed=19)

    # make one register a scan cell with tied test pins
    scan = next(entry for entry in block.instances if entry["name"].startswith("u_core.r_reg"))
    scan["master"] = "SDFHx1_ASAP7_75t_R"
    scan["pins"]["SE"] = block.load(block.tie("pre_se_tie"), scan["name"], "SE")
    scan["pins"]["SI"] = block.load(block.tie("pre_si_tie"), scan["name"], "SI")

    # clock every tx register through an inverter, so they capture on the falling edge
    # of a clock that sorts ahead of clk_rx
    for entry in block.instances:
        if entry["name"].startswith("u_tx.") and entry["clock"]:
            entry["clock"]["edge"] = "fall"
            entry["clock"]["name"] = "clk_a"

    document, config, plan, _ = stitch(block, library, tmp_path)
    chain_file, report, edits = load_results(tmp_path, block.design)
    check_result(document, library, chain_file, report, edits,
                 tmp_path / f"{block.design}.scandef", config)
    assert not any(edit[0] == "swap" and edit[1] == scan["name"] for edit in edits)
    assert ("disconnect", scan["name"], "SI", "pre_si_tie") in edits

    # a latch after an inverted-clock launch follows the edge at the launch pin
    inverted = 0
    for lockup in plan.lockups:
        print(f"{lockup.name}: {lockup.master} for {lockup.crossing}")
        if lockup.launch.clock == "clk_a":
            assert lockup.master == "DLLx1_ASAP7_75t_R"
            inverted += 1
    assert inverted


def test_trailing_synchronizers_move_inside():
    from kupang_scan.geometry import manhattan
    from kupang_scan.plan_model import Unit
    from kupang_scan.plan_order import keep_sync_inside

    class Point:
        def __init__(self, name, x):
            self.name = name
            self.point = (x, 0)
            self.domain = ("clk", "rise")

    single = Unit([Point("a", 0)])
    first = Unit([Point("s0", 10), Point("s1", 11)], "sync")
    second = Unit([Point("t0", 20), Point("t1", 21)], "sync")
    group = [single, first, second]
    keep_sync_inside([group], manhattan, (0, 0))
    print([unit.registers[0].name for unit in group])
    assert group[-1] is single
