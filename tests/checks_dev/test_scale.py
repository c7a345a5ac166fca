# Run time at full block size

import argparse
import json
import time

from common import SCRATCH, library, write_json
from synthetic import block
from kupang_scan import verify
from kupang_scan.netlist import read_verilog


def test_verify_of_a_55000_cell_block_takes_seconds():
    folder = SCRATCH / "scale"
    folder.mkdir(parents=True, exist_ok=True)
    text, chains, scandef_text, config = block(chains=8, flops_per_chain=1700)
    (folder / "synth.v").write_text(text)
    write_json(folder / "synth.chains.json", chains)
    (folder / "synth.scandef").write_text(scandef_text)
    (folder / "scan.toml").write_text(config)
    write_json(folder / "library.json", library())

    began = time.perf_counter()
    netlist = read_verilog(folder / "synth.v")
    read_seconds = time.perf_counter() - began
    print(f"read {len(netlist.instances)} instances in {read_seconds:.1f} s")
    assert len(netlist.instances) > 54000
    assert read_seconds < 15

    parser = verify.add_arguments(argparse.ArgumentParser())
    arguments = parser.parse_args([
        "--netlist", str(folder / "synth.v"), "--library", str(folder / "library.json"),
        "--chains", str(folder / "synth.chains.json"), "--scandef", str(folder / "synth.scandef"),
        "--config", str(folder / "scan.toml"), "--out", str(folder / "out")])
    began = time.perf_counter()
    status = verify.main(arguments)
    seconds = time.perf_counter() - began
    print(f"verify took {seconds:.1f} s")
    report = json.loads((folder / "out" / "synth.verify.json").read_text())
    assert status == 0, report["faults"][:5]
    assert report["figures"]["scannable"] == 8 * 1700
    assert seconds < 30
