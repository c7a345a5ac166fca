# Cell models for shift simulation

import os
import re
import subprocess
import sys
from pathlib import Path

from common import ROOT, SCRATCH

SCRIPT = ROOT / "flow" / "simlib.py"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"


def run_simlib(*args):
    print(f"run: {SCRIPT.name} {' '.join(map(str, args))}", flush=True)
    completed = subprocess.run([sys.executable, str(SCRIPT), *map(str, args)],
                               capture_output=True, text=True, timeout=300)
    print(completed.stdout[-2000:], completed.stderr[-2000:])
    return completed


def test_copy_delays_every_flop_and_latch():
    out_root = SCRATCH / "simlib" / "kit"
    completed = run_simlib("--platform", PLATFORM, "--out-root", out_root)
    assert completed.returncode == 0
    text = Path(completed.stdout.strip().splitlines()[-1]).read_text()
    for flavour in ("R", "L", "SL"):
        body = re.search(rf"module SDFHx1_ASAP7_75t_{flavour} .*?endmodule", text, re.DOTALL)
        assert body and "buf #(0.02) (QN, int_fwire_IQN);" in body.group(0)
        body = re.search(rf"module DLLx1_ASAP7_75t_{flavour} .*?endmodule", text, re.DOTALL)
        assert body and "buf #(0.02) (Q, int_fwire_IQ);" in body.group(0)
        assert "assign delayed_CLK = CLK;" in body.group(0)
    gate = re.search(r"module ICGx1_ASAP7_75t_R .*?endmodule", text, re.DOTALL).group(0)
    assert "#(" not in gate and "specify" not in text
    assert "module DFFHQNx1_ASAP7_75t_R" in text and text.count("module DFFHQNx1_ASAP7_75t_R ") == 1


def test_models_without_flop_outputs_are_refused():
    platform = SCRATCH / "simlib" / "changed_platform"
    folder = platform / "verilog" / "stdcell"
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "asap7sc7p5t_SEQ_RVT_TT_220101.v").write_text(
        "module DFFHQNx1_ASAP7_75t_R (QN, D, CLK);\n\toutput reg QN;\n\tinput D, CLK;\n"
        "\talways @(posedge CLK) QN <= ~D;\nendmodule\n")
    (folder / "empty.v").write_text("module TAPCELL_ASAP7_75t_R;\nendmodule\n")
    completed = run_simlib("--platform", platform, "--out-root", SCRATCH / "simlib" / "changed")
    assert completed.returncode != 0
    assert "found no flop or latch output to delay" in completed.stdout + completed.stderr
