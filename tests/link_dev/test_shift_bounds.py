# Shift bounds into the transmit SRAMs

import os
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
FOLDER = ROOT / "build" / "checks-dev" / "shift-bounds"
CONFIG = ROOT / "tests" / "cases" / "link" / "orfs" / "config_reduced.mk"
SHIFT_SDC = ROOT / "tests" / "cases" / "link" / "sdc" / "shift.sdc"
STITCHED = [ROOT / "build" / "link-reduced" / branch / "stitch" / "link_top.odb"
            for branch in ("candidate", "reorder")]
SHIFT_PERIOD_NS = 10.0
OTHER_CLOCKS = ("clk_core", "clk_rx")
TOLERANCE_NS = 0.001

# The stitched database has ideal clocks with no latency, so ignoring the
# latency changes no figure there. Each clock gets its own network latency
# (a fraction of its period) to make a bound that still counts it stand out.
SCRIPT = r"""
foreach library $::env(KS_LIBERTY) { read_liberty $library }
read_db $::env(KS_ODB)
read_sdc $::env(KS_SDC)

# Give each clock its own latency
foreach {clock share} {clk_core 0.03 clk_rx 0.04 clk_tx 0.10} {
  set clock [get_clocks $clock]
  set_clock_latency [expr {$share * [get_property $clock period]}] $clock
}
puts "period [expr {[[get_clocks clk_tx] period] * 1e9}]"

# Collect the transmit SRAMs' data inputs
set srams [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram7_* && full_name =~ u_tx.*"]
set inputs {}
foreach pin [get_pins -quiet -of_objects $srams -filter "direction == input"] {
  if {![sta::is_clock $pin]} { lappend inputs $pin }
}
puts "inputs [llength $srams] [llength $inputs]"

proc report_ends {label ends} {
  foreach end $ends {
    if {[$end is_unconstrained]} {
      set kind unconstrained
    } elseif {[$end is_path_delay]} {
      set kind bound
    } elseif {[$end is_check]} {
      set kind check
    } else {
      set kind other
    }
    set clock [get_property $end startpoint_clock]
    set clock [expr {$clock eq "" ? "none" : [get_name $clock]}]
    puts [format "%s %s %s %s %.4f %.4f %.4f" $label [get_full_name [$end pin]] $clock $kind \
      [expr {[$end data_required_time] * 1e9}] [expr {[$end margin] * 1e9}] \
      [expr {[$end slack] * 1e9}]]
  }
}

# Report the paths from the other clocks
set others [get_clocks {clk_core clk_rx}]
set count 1000000
report_ends setup [find_timing_paths -from $others -to $inputs -path_delay max -unconstrained \
  -group_path_count $count -endpoint_path_count 1]
report_ends hold [find_timing_paths -from $others -to $inputs -path_delay min \
  -group_path_count $count -endpoint_path_count 1]

# Report the paths from the SRAMs' own clock
set own [get_clocks clk_tx]
report_ends own_setup [find_timing_paths -from $own -to $inputs -path_delay max \
  -group_path_count $count -endpoint_path_count 1]
report_ends own_hold [find_timing_paths -from $own -to $inputs -path_delay min \
  -group_path_count $count -endpoint_path_count 1]
puts done
"""

PATH_KINDS = ("setup", "hold", "own_setup", "own_hold")
SHOWN = {"bound": "max-delay bound", "check": "ordinary check", "unconstrained": "no check",
         "other": "other check"}


def slow_liberty():
    command = [str(ROOT / "flow" / "candidate_kit.sh"), str(CONFIG)]
    completed = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=120)
    assert completed.returncode == 0, completed.stderr[-2000:]
    words = completed.stdout.split()
    libraries = [value for option, value in zip(words[::2], words[1::2]) if option == "--lib-slow"]
    assert libraries, f"the kit helper named no slow Liberty: {completed.stdout[:500]}"
    return libraries


def parse(output):
    result = {"period": None, "inputs": None, "done": False}
    result.update({kind: [] for kind in PATH_KINDS})
    for line in output.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] in PATH_KINDS:
            assert len(words) == 7, f"unparsed line: {line}"
            pin, clock, kind = words[1:4]
            required, margin, slack = (float(word) for word in words[4:])
            result[words[0]].append({"pin": pin, "clock": clock, "kind": kind,
                                     "required": required, "margin": margin, "slack": slack})
        elif words[0] == "period":
            result["period"] = float(words[1])
        elif words[0] == "inputs":
            result["inputs"] = (int(words[1]), int(words[2]))
        elif words[0] == "done":
            result["done"] = True
    return result


@pytest.fixture(scope="module")
def timing():
    assert shutil.which("openroad"), "openroad is not on PATH"
    present = [path for path in STITCHED if path.exists()]
    assert present, "no stitched reduced database; run make link-ci first: " + \
        ", ".join(str(path.relative_to(ROOT)) for path in STITCHED)
    database = present[0]

    # Take the mutant's SDC when one is given
    sdc = Path(os.environ.get("KS_SHIFT_SDC", SHIFT_SDC)).resolve()
    assert sdc.exists(), f"no SDC {sdc}"
    print(f"database {database.relative_to(ROOT)}", flush=True)
    print(f"sdc {sdc}", flush=True)

    FOLDER.mkdir(parents=True, exist_ok=True)
    script = FOLDER / "shift_bounds.tcl"
    script.write_text(SCRIPT)
    environment = {**os.environ, "KS_LIBERTY": " ".join(slow_liberty()), "KS_ODB": str(database),
                   "KS_SDC": str(sdc)}
    completed = subprocess.run(["openroad", "-exit", "-no_splash", "-no_init", str(script)],
                               cwd=FOLDER, env=environment, capture_output=True, text=True,
                               timeout=240)
    log = FOLDER / "shift_bounds.log"
    log.write_text(completed.stdout + completed.stderr)
    print(f"openroad exit {completed.returncode}, log {log.relative_to(ROOT)}", flush=True)
    assert completed.returncode == 0, completed.stdout[-2000:] + completed.stderr[-2000:]
    result = parse(completed.stdout)
    assert result["done"], f"openroad stopped early; see {log}"
    assert result["period"] is not None and result["inputs"] is not None
    return result


def test_shift_period_is_the_specified_one(timing):
    assert abs(timing["period"] - SHIFT_PERIOD_NS) < TOLERANCE_NS, timing["period"]


def test_other_clocks_reach_the_transmit_srams(timing):
    srams, inputs = timing["inputs"]
    reached = {end["pin"] for end in timing["setup"]}
    clocks = {end["clock"] for end in timing["setup"]}
    print(f"{len(reached)} of {inputs} inputs of {srams} transmit SRAMs reached from "
          f"{', '.join(sorted(clocks))}")
    assert srams > 0 and inputs > 0
    assert reached, "no path from clk_core or clk_rx into a transmit SRAM"
    assert clocks <= set(OTHER_CLOCKS), clocks


def test_worst_setup_path_ends_at_the_bound(timing):
    worst = {}
    for end in timing["setup"]:
        if end["pin"] not in worst or end["slack"] < worst[end["pin"]]["slack"]:
            worst[end["pin"]] = end

    # Required time is the bound less the library setup, with no clock latency or uncertainty
    wrong = []
    for pin, end in sorted(worst.items()):
        bound = end["required"] + end["margin"]
        if end["kind"] != "bound" or abs(bound - SHIFT_PERIOD_NS) > TOLERANCE_NS:
            wrong.append(f"{pin} from {end['clock']}: {SHOWN[end['kind']]}, required "
                         f"{end['required']:.4f} ns, setup {end['margin']:.4f} ns")
    print(f"{len(worst) - len(wrong)} of {len(worst)} inputs end at a {SHIFT_PERIOD_NS:g} ns bound "
          "with clock latency ignored")
    assert not wrong, "\n".join(wrong[:10])

    # Every other path from those clocks is bounded too
    unbounded = [f"{end['pin']} from {end['clock']}: {SHOWN[end['kind']]}"
                 for end in timing["setup"] if end["kind"] != "bound"]
    assert not unbounded, "\n".join(unbounded[:10])


def test_other_clocks_have_no_hold_check(timing):
    print(f"{len(timing['hold'])} hold checks from clk_core or clk_rx")
    checked = [f"{end['pin']} from {end['clock']}: {SHOWN[end['kind']]}, "
               f"slack {end['slack']:.4f} ns" for end in timing["hold"]]
    assert not checked, "\n".join(checked[:10])


def test_own_clock_keeps_its_checks(timing):
    print(f"{len(timing['own_setup'])} setup and {len(timing['own_hold'])} hold checks from clk_tx")
    assert timing["own_setup"] and timing["own_hold"]
    assert {end["kind"] for end in timing["own_setup"]} == {"check"}
    assert {end["kind"] for end in timing["own_hold"]} == {"check"}
