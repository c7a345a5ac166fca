# Incremental stitch smoke tests

import json
import sys
import tomllib
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "planner_dev"))

from check import check_result, source_changes  # noqa: E402
from drop import drop  # noqa: E402
from synthetic import KIT_LIBS, SyntheticBlock  # noqa: E402

from kupang_scan import cli  # noqa: E402
from kupang_scan.config import parse_config  # noqa: E402
from kupang_scan.errors import InputError  # noqa: E402
from kupang_scan.library import build_library  # noqa: E402
from kupang_scan.plan import plan_stitch  # noqa: E402
from kupang_scan.snapshot import parse_snapshot  # noqa: E402
from kupang_scan.writers import read_scandef, write_results  # noqa: E402

DESIGN = "dev_top"


@pytest.fixture(scope="module")
def library():
    print("deriving the scan library from the installed SEQ and INVBUF Liberty")
    return build_library(KIT_LIBS)


def plan_block(block, library, folder, previous=None, margin=None):
    document = json.loads(json.dumps(block.snapshot()))
    config = tomllib.loads(block.config())
    plan = plan_stitch(parse_snapshot(json.loads(json.dumps(document))), library,
                       parse_config(config), previous=previous, keep_order_margin=margin)
    folder.mkdir(parents=True, exist_ok=True)
    write_results(plan, folder)
    return document, config, plan


def judge(document, config, library, folder):
    chain_file = json.loads((folder / f"{DESIGN}.chains.json").read_text())
    report = json.loads((folder / f"{DESIGN}.report.json").read_text())
    edits = source_changes(folder / f"{DESIGN}.changes.tcl")
    traced, _ = check_result(document, library, chain_file, report, edits,
                             folder / f"{DESIGN}.scandef", config)
    return traced, report


def chain_members(scandef_path):
    data = read_scandef(str(scandef_path))
    return {chain["name"]: [cell["inst"] for group in chain["groups"]
                            for cell in group["cells"] if cell["bits"] == 1]
            for chain in data["chains"]}


def test_unchanged_design_keeps_its_chains(library, tmp_path):
    block = SyntheticBlock(registers=1500, chains=4, seed=3)
    plan_block(block, library, tmp_path / "first")
    before = chain_members(tmp_path / "first" / f"{DESIGN}.scandef")

    print("stitching the same design again with a margin of 100%")
    document, config, plan = plan_block(SyntheticBlock(registers=1500, chains=4, seed=3),
                                        library, tmp_path / "again",
                                        previous=str(tmp_path / "first" / f"{DESIGN}.scandef"),
                                        margin=100)
    judge(document, config, library, tmp_path / "again")
    figures = plan.figures
    print({key: figures[key] for key in figures if key.startswith(("registers_", "chains_"))})
    assert chain_members(tmp_path / "again" / f"{DESIGN}.scandef") == before
    assert figures["registers_changed"] == 0
    assert figures["registers_new"] == figures["registers_dropped"] == 0
    assert figures["chains_kept_order"] == 4 and figures["chains_reordered"] == 0
    assert figures["lockups_removed"] == 0


def test_drop_keeps_chains_and_balances(library, tmp_path):
    block = SyntheticBlock(registers=3000, chains=8, seed=3)
    plan_block(block, library, tmp_path / "first")
    scandef = tmp_path / "first" / f"{DESIGN}.scandef"
    before = chain_members(scandef)
    home = {name: chain for chain, names in before.items() for name in names}

    changed = SyntheticBlock(registers=3000, chains=8, seed=3)
    removed = drop(changed, gone=60, added=120, jitter_um=3.0)
    print(f"drop: {len(removed)} registers gone, 120 new, every register moved up to 3 um")
    document, config, plan = plan_block(changed, library, tmp_path / "drop",
                                        previous=str(scandef))
    traced, report = judge(document, config, library, tmp_path / "drop")
    figures = plan.figures
    print({key: figures[key] for key in figures if key.startswith(("registers_", "chains_",
                                                                     "domain_", "lockups"))})
    for record in report["previous"]["chains"]:
        print(record)

    # dropped, new and kept registers
    assert figures["registers_dropped"] == 60
    assert {item["inst"] for item in report["previous"]["dropped"]} == removed
    assert all(item["reason"] == "not in the design" for item in report["previous"]["dropped"])
    assert figures["registers_new"] == 120
    assert figures["registers_kept"] == figures["previous_registers"] - 60
    after = {name: chain for chain, order in traced.items() for name in order}
    moved = [name for name, chain in home.items() if name in after and after[name] != chain]
    assert len(moved) == figures["registers_changed_chain"]
    if report["previous"]["taken"] == "kept":
        assert len(moved) <= figures["registers_moved_to_balance"] + \
            figures["registers_exchanged"]
    assert figures["chains_kept_order"] + figures["chains_reordered"] == 8
    assert "Chains against" in (tmp_path / "drop" / f"{DESIGN}.report.txt").read_text()


def test_margin_decides_the_order(library, tmp_path):
    block = SyntheticBlock(registers=1500, chains=4, seed=5)
    plan_block(block, library, tmp_path / "first")
    scandef = str(tmp_path / "first" / f"{DESIGN}.scandef")
    results = {}
    for margin in (0, 100):
        changed = SyntheticBlock(registers=1500, chains=4, seed=5)
        drop(changed, gone=20, added=40, jitter_um=1.0)
        _, _, plan = plan_block(changed, library, tmp_path / f"m{margin}", previous=scandef,
                                margin=margin)
        results[margin] = plan
        print(f"margin {margin}%: {plan.figures['chains_kept_order']} kept, "
              f"{plan.figures['chains_reordered']} reordered, wire "
              f"{plan.figures['scan_wire_estimate_um']} um, changed "
              f"{plan.figures['registers_changed']}")
    for margin, plan in results.items():
        print(f"margin {margin}%: {plan.previous['taken']} chains taken")
        for record in plan.previous["chains"]:
            print(f"margin {margin}%: {record}")
            limit = record["fresh_order_cost_um"] * (1 + margin / 100)
            keep = record["kept_order_cost_um"] <= limit
            assert record["order"] == ("plain" if plan.previous["taken"] == "plain"
                                       else "kept" if keep else "reordered")
    assert results[0].figures["scan_cost_um"] <= results[100].figures["scan_cost_um"]
    assert results[0].figures["registers_changed"] >= results[100].figures["registers_changed"]


def test_new_domain_segment_when_no_chain_shares_a_domain(library, tmp_path):
    block = SyntheticBlock(registers=1500, chains=4, seed=3)
    plan_block(block, library, tmp_path / "first")
    scandef = tmp_path / "first" / f"{DESIGN}.scandef"

    # rewrite the SCANDEF so that chain3 holds only transmit registers
    text = scandef.read_text()
    members = chain_members(scandef)
    transmit = [name for names in members.values() for name in names
                if name.startswith("u_tx.t_reg")]
    others = [name for names in members.values() for name in names
              if not name.startswith("u_tx.t_reg")]
    share = len(transmit) + len(others)
    print(f"{len(transmit)} transmit registers on chain3 alone, {len(others)} on the others")
    lines = text.split("SCANCHAINS 4 ;")[0].splitlines() + ["SCANCHAINS 4 ;"]
    groups = [others[index::3] for index in range(3)] + [transmit]
    for index, names in enumerate(groups):
        lines += [f"- chain{index}", f"  + PARTITION chain{index}",
                  f"  + START PIN scan_in[{index}]", "  + ORDERED"]
        lines += [f"    {name} ( IN SI ) ( OUT QN ) ( BITS 1 )" for name in names]
        lines += [f"  + STOP PIN scan_out[{index}] ;"]
    lines += ["END SCANCHAINS", "END DESIGN"]
    scandef.write_text("\n".join(lines) + "\n")

    # a domain of its own on chain3 cannot reach balance by moves within domains
    document, config, plan = plan_block(SyntheticBlock(registers=1500, chains=4, seed=3),
                                        library, tmp_path / "again", previous=str(scandef))
    judge(document, config, library, tmp_path / "again")
    print({key: plan.figures[key] for key in ("lengths", "domain_segments_added",
                                              "registers_moved_to_balance", "lockups")})
    assert share == plan.figures["scannable"]
    assert plan.figures["domain_segments_added"] >= 1


# Each case edits a good SCANDEF into one that must be refused
BAD_SCANDEFS = {
    "other_design": lambda text: text.replace(f"DESIGN {DESIGN} ;", "DESIGN other_top ;"),
    "chain_count": lambda text: drop_last_chain(text),
    "unknown_port": lambda text: text.replace("START PIN scan_in[1]", "START PIN scan_in[9]"),
    "wrong_stop": lambda text: text.replace("STOP PIN scan_out[0]", "STOP PIN scan_out[x]"),
    "floating": lambda text: text.replace("+ ORDERED", "+ FLOATING", 1),
    "not_a_register": lambda text: text.replace(first_member(text), "u_core.cg_0", 1),
    "named_twice": lambda text: text.replace(second_member(text), first_member(text), 1),
    "most_missing": lambda text: rename_members(text, 0.6),
    "none_found": lambda text: rename_members(text, 1.0),
    "unreadable": lambda text: text.replace("END SCANCHAINS", ""),
}


def members_of(text):
    return [line.split()[0] for line in text.splitlines() if "( BITS 1 )" in line]


def first_member(text):
    return members_of(text)[0]


def second_member(text):
    return members_of(text)[1]


def drop_last_chain(text):
    head, _, rest = text.partition("- chain3")
    return head.replace("SCANCHAINS 4 ;", "SCANCHAINS 3 ;") + "END SCANCHAINS\nEND DESIGN\n"


def rename_members(text, share):
    names = members_of(text)
    for name in names[:int(len(names) * share) + 1]:
        text = text.replace(f"    {name} (", f"    gone_{name} (")
    return text


@pytest.mark.parametrize("case", BAD_SCANDEFS)
def test_bad_scandef_is_refused(library, tmp_path, case):
    block = SyntheticBlock(registers=600, chains=4, seed=9)
    plan_block(block, library, tmp_path / "first")
    good = (tmp_path / "first" / f"{DESIGN}.scandef").read_text()
    bad = tmp_path / "bad.scandef"
    bad.write_text(BAD_SCANDEFS[case](good))
    assert bad.read_text() != good
    with pytest.raises(InputError) as error:
        plan_block(SyntheticBlock(registers=600, chains=4, seed=9), library, tmp_path / "out",
                   previous=str(bad))
    print(f"{case}: {error.value}")
    assert not (tmp_path / "out").exists()


def test_stitched_design_is_refused(library, tmp_path):
    block = SyntheticBlock(registers=600, chains=4, seed=9)
    plan_block(block, library, tmp_path / "first")
    stitched = SyntheticBlock(registers=600, chains=4, seed=9)
    stitched.instances.append(dict(stitched.instances[-1], name="ks_lockup_0_0",
                                   master="DLLx1_ASAP7_75t_R"))
    with pytest.raises(InputError, match="earlier pass"):
        plan_block(stitched, library, tmp_path / "out",
                   previous=str(tmp_path / "first" / f"{DESIGN}.scandef"))


def test_planner_command_takes_the_margin(library, tmp_path):
    block = SyntheticBlock(registers=600, chains=4, seed=9)
    plan_block(block, library, tmp_path / "first")
    inputs = tmp_path / "in"
    inputs.mkdir()
    (inputs / "snapshot.json").write_text(json.dumps(block.snapshot()))
    (inputs / "library.json").write_text(json.dumps(library))
    (inputs / "scan.toml").write_text(block.config())
    arguments = ["plan", "stitch", "--snapshot", str(inputs / "snapshot.json"), "--library",
                 str(inputs / "library.json"), "--config", str(inputs / "scan.toml")]
    previous = ["--previous", str(tmp_path / "first" / f"{DESIGN}.scandef")]

    assert cli.main(arguments + previous + ["--keep-order-margin", "2.5",
                                            "--out", str(tmp_path / "good")]) == 0
    report = json.loads((tmp_path / "good" / f"{DESIGN}.report.json").read_text())
    assert report["figures"]["keep_order_margin_pct"] == 2.5
    print("margin 2.5 taken; now a negative margin and a margin without --previous")
    assert cli.main(arguments + previous + ["--keep-order-margin", "-1",
                                            "--out", str(tmp_path / "negative")]) == 2
    assert cli.main(arguments + ["--keep-order-margin", "5", "--out",
                                 str(tmp_path / "alone")]) == 2
    assert not (tmp_path / "negative").exists() and not (tmp_path / "alone").exists()
