# Shared data for the check tests

import json
import os
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
SCRATCH = ROOT / "build" / "checks-dev"
R = "_ASAP7_75t_R"


def flop(edge, scan, twin, output="QN", inverting=True, asynchronous=()):
    cell = {"kind": "flop", "edge": edge, "clock": "CLK", "data": "D", "output": output,
            "inverting": inverting, "async": list(asynchronous), "scan": scan, "twin": twin}
    return cell


def library():
    """A scan library with the cells that the test netlists use, typed in."""
    cells = {}
    for size in (1, 2, 3):
        cells[f"DFFHQNx{size}{R}"] = flop("rise", None, f"SDFHx{size}{R}")
        cells[f"DFFLQNx{size}{R}"] = flop("fall", None, f"SDFLx{size}{R}")
        cells[f"SDFHx{size}{R}"] = flop("rise", {"si": "SI", "se": "SE"}, f"SDFHx{size}{R}")
        cells[f"SDFLx{size}{R}"] = flop("fall", {"si": "SI", "se": "SE"}, f"SDFLx{size}{R}")
        cells[f"DLLx{size}{R}"] = {"kind": "latch", "enable": "CLK", "transparent": "low",
                                   "data": "D", "output": "Q", "inverting": False}
        cells[f"DHLx{size}{R}"] = {"kind": "latch", "enable": "CLK", "transparent": "high",
                                   "data": "D", "output": "Q", "inverting": False}
    cells[f"DFFHQx4{R}"] = flop("rise", None, None, "Q", False)
    cells[f"DFFASRHQNx1{R}"] = flop("rise", None, None, asynchronous=("RESETN", "SETN"))
    cells[f"ICGx1{R}"] = {"kind": "clock_gate", "clock": "CLK", "enable": "ENA",
                          "test_enable": "SE", "output": "GCLK"}
    for name in ("HB1xp67", "HB2xp67", "HB3xp67", "HB4xp67", "BUFx2", "BUFx4"):
        cells[name + R] = {"kind": "buffer", "input": "A", "output": "Y", "inverting": False}
    for name in ("INVx1", "INVx2"):
        cells[name + R] = {"kind": "inverter", "input": "A", "output": "Y", "inverting": True}
    for name in ("NAND2xp5", "XOR2xp5", "TIELOx1", "TIEHIx1"):
        cells[name + R] = {"kind": "other"}
    return {"format": "kupang-library 1", "cells": cells,
            "lockup": {"rise": f"DLLx1{R}", "fall": f"DHLx1{R}"},
            "delay": [f"HB1xp67{R}", f"HB2xp67{R}", f"HB3xp67{R}", f"HB4xp67{R}", f"BUFx2{R}"]}


def chain_cell(inst, master, kind, clock, edge, parity):
    si, so = ("D", "Q") if kind == "lockup" else ("SI", "QN")
    return {"inst": inst, "master": master + R, "kind": kind, "si": si, "so": so,
            "clock": clock, "edge": edge, "parity": parity}


def chain_file(design, chains, clocks, controls=None, period=10.0):
    controls = controls or {"scan_en": 1, "test_mode": 1}
    return {"format": "kupang-chains 1", "design": design,
            "shift": {"scan_enable": "scan_en", "controls": controls, "clocks": clocks,
                      "period_ns": period},
            "chains": chains}


def scandef(design, chains):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {design} ;",
             f"SCANCHAINS {len(chains)} ;"]
    for chain in chains:
        lines += [f"- {chain['name']}", f"  + PARTITION {chain['name']}",
                  f"  + START PIN {chain['scan_in']}", "  + ORDERED"]
        for cell in chain["cells"]:
            bits = 0 if cell["kind"] == "lockup" else 1
            lines.append(f"    {cell['inst']} ( IN {cell['si']} ) ( OUT {cell['so']} ) "
                         f"( BITS {bits} )")
        lines.append(f"  + STOP PIN {chain['scan_out']} ;")
    lines += ["END SCANCHAINS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def write_json(path, data):
    path = Path(path)
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(json.dumps(data, indent=1) + "\n")
    return path


def pair_database(name, dont_touch=""):
    folder = SCRATCH / "verify" / name
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "pair.v").write_text(PAIR)
    completed = subprocess.run(
        ["openroad", "-exit", "-no_splash", "-no_init", str(HERE / "pair_db.tcl")],
        env={**os.environ, "KS_PAIR_DIR": str(folder), "KS_PAIR_DONT_TOUCH": dont_touch},
        capture_output=True, text=True, timeout=300)
    assert completed.returncode == 0, completed.stdout[-2000:] + completed.stderr[-2000:]
    return folder


def run_module(module, *args, timeout=600):
    """Run python -m kupang_scan.MODULE from the working tree."""
    args = [str(argument) for argument in args]
    environment = dict(os.environ)
    environment["PYTHONPATH"] = os.pathsep.join(
        filter(None, [str(ROOT), environment.get("PYTHONPATH", "")]))
    print(f"run: python -m kupang_scan.{module} {' '.join(args)}", flush=True)
    completed = subprocess.run([sys.executable, "-m", f"kupang_scan.{module}", *args],
                               cwd=ROOT, env=environment, capture_output=True, text=True,
                               timeout=timeout)
    print(f"exit {completed.returncode}", flush=True)
    return completed


# two chains across two clocks, with a lockup latch, a clock gate and both edges
PAIR = r"""
module pair (clk_a, clk_b, en, din, dout, scan_en, test_mode, rst_n, scan_in, scan_out);
  input clk_a, clk_b, en, din, scan_en, test_mode, rst_n;
  input [1:0] scan_in;
  output [1:0] scan_out;
  output dout;
  wire se, n_si0, n_a0, n_a1, n_x0, n_l0, n_b0, n_f0, n_f1, n_f1_n, gclk, n_g0;
  wire tie_hi, n_s, n_d;

  BUFx2_ASAP7_75t_R se_buf (.A(scan_en), .Y(se));

  HB1xp67_ASAP7_75t_R hold0 (.A(scan_in[0]), .Y(n_si0));
  SDFHx1_ASAP7_75t_R \u_core.a_reg[0]  (.CLK(clk_a), .D(din), .SE(se), .SI(n_si0), .QN(n_a0));
  SDFHx1_ASAP7_75t_R \u_core.a_reg[1]  (.CLK(clk_a), .D(n_x0), .SE(se), .SI(n_a0), .QN(n_a1));
  NAND2xp5_ASAP7_75t_R \u_core.x0  (.A(n_a0), .B(en), .Y(n_x0));
  DLLx1_ASAP7_75t_R ks_lockup_0_0 (.CLK(clk_a), .D(n_a1), .Q(n_l0));
  SDFHx1_ASAP7_75t_R \u_tx.b_reg  (.CLK(clk_b), .D(n_a1), .SE(se), .SI(n_l0), .QN(n_b0));
  assign scan_out[0] = n_b0;

  SDFLx1_ASAP7_75t_R \u_rx.f_reg[0]  (.CLK(clk_b), .D(din), .SE(se), .SI(scan_in[1]), .QN(n_f0));
  SDFLx1_ASAP7_75t_R \u_rx.f_reg[1]  (.CLK(clk_b), .D(n_f0), .SE(se), .SI(n_f0), .QN(n_f1));
  INVx1_ASAP7_75t_R inv0 (.A(n_f1), .Y(n_f1_n));
  ICGx1_ASAP7_75t_R \u_core.gate  (.CLK(clk_a), .ENA(en), .SE(scan_en), .GCLK(gclk));
  SDFHx1_ASAP7_75t_R \u_core.g_reg  (.CLK(gclk), .D(n_b0), .SE(se), .SI(n_f1_n), .QN(n_g0));
  BUFx2_ASAP7_75t_R out_buf (.A(n_g0), .Y(scan_out[1]));

  DFFASRHQNx1_ASAP7_75t_R \u_rst.sync_reg  (.CLK(clk_a), .D(din), .RESETN(rst_n), .SETN(tie_hi),
      .QN(n_s));
  TIEHIx1_ASAP7_75t_R tie1 (.H(tie_hi));
  DFFHQNx1_ASAP7_75t_R \u_dbg.d_reg  (.CLK(clk_a), .D(n_g0), .QN(n_d));
  NAND2xp5_ASAP7_75t_R out_gate (.A(n_d), .B(n_s), .Y(dout));
endmodule
"""

PAIR_CONFIG = """chains = 2
scan_enable = "scan_en"
scan_in = ["scan_in[0]", "scan_in[1]"]
scan_out = ["scan_out[0]", "scan_out[1]"]

[shift]
test_mode = 1

[[exclude]]
cells = ["u_dbg.*"]
reason = "debug state"
"""


def pair_chains():
    chain0 = [chain_cell("u_core.a_reg[0]", "SDFHx1", "flop", "clk_a", "rise", 1),
              chain_cell("u_core.a_reg[1]", "SDFHx1", "flop", "clk_a", "rise", 0),
              chain_cell("ks_lockup_0_0", "DLLx1", "lockup", "clk_a", "rise", 0),
              chain_cell("u_tx.b_reg", "SDFHx1", "flop", "clk_b", "rise", 1)]
    chain1 = [chain_cell("u_rx.f_reg[0]", "SDFLx1", "flop", "clk_b", "fall", 1),
              chain_cell("u_rx.f_reg[1]", "SDFLx1", "flop", "clk_b", "fall", 0),
              chain_cell("u_core.g_reg", "SDFHx1", "flop", "clk_a", "rise", 0)]
    return [{"name": "chain0", "scan_in": "scan_in[0]", "scan_out": "scan_out[0]",
             "length": 3, "out_parity": 1, "cells": chain0},
            {"name": "chain1", "scan_in": "scan_in[1]", "scan_out": "scan_out[1]",
             "length": 3, "out_parity": 0, "cells": chain1}]
