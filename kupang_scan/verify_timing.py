# Shift timing check

import os
import shutil
import subprocess
import sys
import tempfile
import time
from pathlib import Path

from .errors import InputError
from .openroad import Progress, absolute, tcl_list, tcl_word

SCRIPT = Path(__file__).resolve().parent / "tcl" / "verify_timing.tcl"
RESULT_FORMAT = "kupang-shift-timing 1"
ROLES = ("scan", "port", "data")


class TimingFailure(Exception):
    pass


# a scan hop, named by the pin that captures it (a scan-out port has no pin)
class Hop:
    __slots__ = ("chain", "position", "inst", "pin", "launch")

    def __init__(self, chain, position, inst, pin, launch):
        self.chain = chain
        self.position = position
        self.inst = inst
        self.pin = pin
        self.launch = launch

    @property
    def key(self):
        return (self.inst, self.pin or "-")

    @property
    def capture(self):
        return f"{self.inst}/{self.pin}" if self.pin else f"scan-out port {self.inst}"

    def text(self):
        return f"{self.launch} to {self.capture}"

    def place(self):
        return {"chain": self.chain, "position": self.position, "hop": self.text()}


# inputs
def need_file(path, what):
    if not path:
        raise InputError(f"verify --timing needs the {what}")
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        raise InputError(f"cannot read {what} {path}")
    return absolute(path)


def timing_inputs(args):
    if not args.odb:
        raise InputError("verify --timing needs the database (--odb)")
    lib_fast = getattr(args, "lib_fast", None) or []
    lib_slow = getattr(args, "lib_slow", None) or []
    if not lib_fast or not lib_slow:
        raise InputError("verify --timing needs Liberty of both corners (--lib-fast and "
                         "--lib-slow)")
    inputs = {"odb": need_file(args.odb, "database"),
              "lib_fast": [need_file(path, "fast Liberty") for path in lib_fast],
              "lib_slow": [need_file(path, "slow Liberty") for path in lib_slow],
              "sdc_shift": need_file(args.sdc_shift, "shift SDC (--sdc-shift)")}
    spef_fast = getattr(args, "spef_fast", None)
    spef_slow = getattr(args, "spef_slow", None)
    if bool(spef_fast) != bool(spef_slow):
        raise InputError("give parasitics for both corners (--spef-fast and --spef-slow) or "
                         "for neither")
    inputs["spef_fast"] = need_file(spef_fast, "fast SPEF") if spef_fast else ""
    inputs["spef_slow"] = need_file(spef_slow, "slow SPEF") if spef_slow else ""
    inputs["wire_rc"] = ""
    if not spef_fast:
        home = os.environ.get("FLOW_HOME")
        if not home:
            raise InputError("without --spef-fast and --spef-slow the parasitics are estimated "
                             "with the platform's wire RC, but FLOW_HOME is not set")
        inputs["wire_rc"] = need_file(os.path.join(home, "platforms", "asap7", "setRC.tcl"),
                                      "platform wire RC")
    if shutil.which("openroad") is None:
        raise InputError("verify --timing needs openroad on PATH")
    return inputs


# pins to time
# every hop of the chain file, into an SI pin, a lockup D pin or a scan-out port
def scan_hops(chain_file):
    hops = []
    for chain in chain_file["chains"]:
        launch = chain["scan_in"]
        for position, cell in enumerate(chain["cells"]):
            hops.append(Hop(chain["name"], position, cell["inst"], cell["si"], launch))
            launch = cell["inst"]
        hops.append(Hop(chain["name"], len(chain["cells"]), chain["scan_out"], None, launch))
    return hops


def data_pins(verifier):
    pins = []
    for name, instance in verifier.netlist.instances.items():
        if verifier.roles.is_scan_flop(instance.master):
            pins.append((name, verifier.roles.cell(instance.master)["data"]))
    return pins


def clock_pin(verifier, inst):
    instance = verifier.netlist.instances.get(inst)
    cell = verifier.roles.cell(instance.master) if instance else None
    if cell is None:
        return "CLK"
    return cell.get("clock") or cell.get("enable") or "CLK"


def write_pins(path, hops, data, verifier):
    lines = []
    for hop in hops:
        if hop.pin:
            lines.append((hop.inst, hop.pin, "scan", clock_pin(verifier, hop.inst)))
        else:
            lines.append((hop.inst, "-", "port", "-"))
    lines += [(inst, pin, "data", "-") for inst, pin in data]
    for fields in lines:
        if any(not field or "\t" in field or "\n" in field for field in fields):
            raise InputError(f"cannot hand the name {fields[0]}/{fields[1]} to the timer")
    path.write_text("".join("\t".join(fields) + "\n" for fields in lines))


def write_arguments(path, inputs, pins, result):
    values = dict(inputs, pins=str(pins), result=str(result), lef=[])
    values["pass"] = "verify_timing"
    lines = ["# kupang-scan timing check arguments"]
    for key, value in values.items():
        if isinstance(value, list):
            lines.append(f"set ks::arg({key}) {tcl_list(value)}")
        else:
            lines.append(f"set ks::arg({key}) {tcl_word(value)}")
    path.write_text("\n".join(lines) + "\n")


# timer
def run_timer(inputs, hops, data, verifier, scratch):
    pins = scratch / "pins.txt"
    result = scratch / "timing.txt"
    arguments = scratch / "args.tcl"
    log = scratch / "openroad.log"
    write_pins(pins, hops, data, verifier)
    write_arguments(arguments, inputs, pins, result)
    threads = os.environ.get("KUPANG_THREADS", "4")
    command = ["openroad", "-exit", "-no_splash", "-no_init", "-threads", threads,
               "-log", str(log), str(SCRIPT)]
    print(f"verify: timing {len(hops)} scan hops and {len(data)} scan register D pins in "
          "OpenROAD", flush=True)
    progress = Progress(sys.stdout)
    process = subprocess.Popen(command, env=dict(os.environ, KS_ARGS=str(arguments)),
                               stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                               stdin=subprocess.DEVNULL, text=True, errors="replace")
    for text in process.stdout:
        progress.line(text)
    status = process.wait()
    if status == 2:
        raise InputError(f"the timer refused its inputs: {last_error(log)}")
    if status != 0:
        raise TimingFailure(f"OpenROAD ended with status {status}: {last_error(log)}")
    if not result.exists():
        raise TimingFailure("OpenROAD wrote no timing result")
    return read_result(result)


def last_error(log):
    try:
        lines = Path(log).read_text(errors="replace").splitlines()
    except OSError:
        return "no log"
    errors = [line for line in lines if "error" in line.lower()]
    return (errors or lines or ["empty log"])[-1]


def slack(text, where):
    if text == "null":
        return None
    try:
        return float(text)
    except ValueError:
        raise TimingFailure(f"{where}: '{text}' is not a slack") from None


def read_result(path):
    lines = Path(path).read_text(encoding="utf-8").split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0] != f"format\t{RESULT_FORMAT}":
        raise TimingFailure(f"{path} is not a {RESULT_FORMAT} result")
    result = {"parasitics": None, "pins": {}, "missing": [], "endpoints": []}
    ended = False
    for number, line in enumerate(lines[1:], start=2):
        where = f"{path} line {number}"
        fields = line.split("\t")
        head = fields[0]
        if ended:
            raise TimingFailure(f"{where}: text after the end line")
        if head == "parasitics" and len(fields) == 2:
            result["parasitics"] = fields[1]
        elif head == "pin" and len(fields) == 7 and fields[3] in ROLES:
            result["pins"][(fields[1], fields[2])] = {
                "hold": slack(fields[4], where),
                "setup": None if fields[5] == "-" else slack(fields[5], where),
                "role": fields[3], "clocks": fields[6]}
        elif head == "missing" and len(fields) == 3:
            result["missing"].append((fields[1], fields[2]))
        elif head == "endpoint" and len(fields) == 6 and fields[1] in ("inst", "port"):
            value = slack(fields[5], where)
            if value is None:
                raise TimingFailure(f"{where}: an endpoint without a slack")
            result["endpoints"].append({"place": fields[1], "name": fields[2], "pin": fields[3],
                                        "role": fields[4], "slack_ns": value})
        elif head == "end" and len(fields) == 2 and fields[1] == str(number - 1):
            ended = True
        else:
            raise TimingFailure(f"{where}: cannot read '{line[:120]}'")
    if not ended:
        raise TimingFailure(f"{path} has no end line, so the timer stopped early")
    if result["parasitics"] is None:
        raise TimingFailure(f"{path} does not say where the parasitics came from")
    return result


# accounting
# ('scan', hop), ('data', None), ('functional', kind) or ('unknown', why)
def endpoint_kind(verifier, endpoint, hops):
    key = (endpoint["name"], endpoint["pin"])
    if key in hops:
        return "scan", hops[key]
    if endpoint["place"] == "port":
        return "functional", "output port"
    instance = verifier.netlist.instances.get(endpoint["name"])
    if instance is None:
        return "unknown", "the netlist has no such instance"
    pin = endpoint["pin"]
    cell = verifier.roles.cell(instance.master)
    if cell is None:
        return "functional", f"{instance.master} pin {pin}"
    kind = cell["kind"]
    if kind == "flop" and cell.get("scan") and pin == cell["data"]:
        return "data", None
    if kind == "flop" and cell.get("scan") and pin == cell["scan"]["si"]:
        return "functional", "scan input off the chains"
    if kind == "flop" and pin == cell["data"]:
        return "functional", "register data"
    if kind == "flop" and pin in (cell.get("async") or ()):
        return "functional", "asynchronous register input"
    if kind == "latch" and pin == cell["data"]:
        return "functional", "latch data"
    if kind == "clock_gate" and pin in (cell["enable"], cell["test_enable"]):
        return "functional", "clock gate enable"
    return "functional", f"{instance.master} pin {pin}"


def gates_of(verifier, inst):
    if inst not in verifier.netlist.instances:
        return []
    return list(verifier.register_clock(inst)[-1])


def rounded(value):
    return None if value is None else round(value, 4)


# clock tree
NO_TREE = ("no clock tree: no chain cell has a buffer or inverter on its clock path, so the "
           "hold figures below come from unbuffered clock nets and do not predict the design "
           "after clock-tree synthesis")


def behind_buffers(verifier, net, memo, buffers):
    steps = []
    while net is not None and net not in memo and len(steps) < 200:
        driver = verifier.design.driver.get(net)
        instance = None if driver is None or driver[0] == "PORT" else \
            verifier.netlist.instances[driver[0]]
        cell = verifier.roles.cell(instance.master) if instance else None
        kind = cell["kind"] if cell else None
        steps.append((net, kind in ("buffer", "inverter")))
        if kind in ("buffer", "inverter"):
            buffers.add(driver[0])
            net = instance.pins.get(cell["input"])
        elif kind == "clock_gate":
            net = instance.pins.get(cell["clock"])
        else:
            net = None
    behind = memo.get(net, False)
    for step, buffered in reversed(steps):
        behind = behind or buffered
        memo[step] = behind
    return behind


# Count the buffers and inverters between the clock ports and the chain cells, by clock.
def clock_tree(verifier):
    memo = {}
    buffers = set()
    clocks = {}
    for chain in verifier.chain_file["chains"]:
        for entry in chain["cells"]:
            instance = verifier.netlist.instances.get(entry["inst"])
            cell = verifier.roles.cell(instance.master) if instance else None
            if cell is None or cell["kind"] not in ("flop", "latch"):
                continue
            pin = cell["clock"] if cell["kind"] == "flop" else cell["enable"]
            behind = behind_buffers(verifier, instance.pins.get(pin), memo, buffers)
            tally = clocks.setdefault(entry["clock"], {"chain_cells": 0, "behind_buffers": 0})
            tally["chain_cells"] += 1
            tally["behind_buffers"] += behind
    found = bool(buffers)
    return {"found": found, "buffers": len(buffers), "clocks": clocks,
            "note": None if found else NO_TREE}


# Faults go to the verifier, and the report's section and the timer's log are returned.
def check(inputs, verifier):
    began = time.perf_counter()
    hops = scan_hops(verifier.chain_file)
    data = data_pins(verifier)
    section = {"parasitics": None, "sdc_shift": inputs["sdc_shift"],
               "scan_pins": sum(1 for hop in hops if hop.pin), "data_pins": len(data),
               "hold_violations": [], "setup_violations": [], "missing_checks": [],
               "ports_without_check": [], "timed_data_pins": [], "functional_hold": []}
    section["clock_tree"] = clock_tree(verifier)
    print(f"verify: {section['clock_tree']['buffers']} buffers and inverters on the clock "
          "paths of the chain cells", flush=True)
    count = len(verifier.faults)
    log = ""
    try:
        with tempfile.TemporaryDirectory(prefix="kupang-timing-") as folder:
            scratch = Path(folder)
            try:
                result = run_timer(inputs, hops, data, verifier, scratch)
            finally:
                if (scratch / "openroad.log").exists():
                    log = (scratch / "openroad.log").read_text(errors="replace")
        account(verifier, section, hops, data, result)
    except TimingFailure as error:
        verifier.fault("shift_timing", f"the shift timing check could not run: {error}")
        verifier.checks["shift_timing"] = "fail (the timer did not finish)"
        section["error"] = str(error)
        return section, log
    section["runtime_s"] = round(time.perf_counter() - began, 1)
    verifier.checks["shift_timing"] = "pass" if len(verifier.faults) == count else "fail"
    print(f"verify: shift_timing: {verifier.checks['shift_timing']} "
          f"({section['runtime_s']:.1f} s)", flush=True)
    return section, log


def account(verifier, section, hops, data, result):
    section["parasitics"] = result["parasitics"]
    timed = result["pins"]

    # Pins that the design lacks
    by_key = {hop.key: hop for hop in hops}
    for key in result["missing"]:
        hop = by_key.get(key)
        name = f"{key[0]}/{key[1]}" if key[1] != "-" else f"port {key[0]}"
        verifier.fault("shift_pin_missing", f"the timer finds no {name}",
                       chain=hop.chain if hop else None,
                       position=hop.position if hop else None, inst=key[0])
    answered = set(timed) | set(result["missing"])
    asked = set(by_key) | set(data)
    if answered != asked:
        lost = sorted(asked - answered)[:5]
        raise TimingFailure(f"the timer answered {len(answered)} of {len(asked)} pins, "
                            f"without for example {lost}")

    # Scan hops
    holds = []
    setups = []
    ranked = []
    for hop in hops:
        values = timed.get(hop.key)
        if values is None:
            continue
        absent = [what for what, value in (("hold check at the fast corner", values["hold"]),
                                           ("setup check at the slow corner", values["setup"]))
                  if value is None]
        if absent and hop.pin is None:
            section["ports_without_check"].append(dict(hop.place(), missing=absent))
        elif absent:
            gates = gates_of(verifier, hop.inst)
            seen = "no clock reaches its clock pin" if values["clocks"] == "none" else \
                f"clocked by {values['clocks']}"
            behind = f", behind clock gate {', '.join(gates)}" if gates else ""
            verifier.fault("shift_check_missing",
                           f"{hop.capture} has no {' and no '.join(absent)} in the shift mode "
                           f"on the hop from {hop.launch} ({seen}{behind})",
                           chain=hop.chain, position=hop.position, inst=hop.inst)
            section["missing_checks"].append(dict(hop.place(), missing=absent,
                                                  clocks=values["clocks"], gates=gates))
        if values["hold"] is not None:
            holds.append(values["hold"])
            ranked.append((values["hold"], hop))
            if values["hold"] < 0:
                verifier.fault("shift_hold", f"hold slack {values['hold']:.4f} ns at the fast "
                               f"corner on the hop from {hop.text()}", chain=hop.chain,
                               position=hop.position, inst=hop.inst)
                section["hold_violations"].append(dict(hop.place(), slack_ns=values["hold"]))
        if values["setup"] is not None:
            setups.append(values["setup"])
            if values["setup"] < 0:
                verifier.fault("shift_setup", f"setup slack {values['setup']:.4f} ns at the "
                               f"slow corner on the hop from {hop.text()}", chain=hop.chain,
                               position=hop.position, inst=hop.inst)
                section["setup_violations"].append(dict(hop.place(), slack_ns=values["setup"]))

    # Scan register D pins
    for inst, pin in data:
        values = timed.get((inst, pin))
        if values is not None and values["hold"] is not None:
            verifier.fault("data_pin_timed", f"{inst}/{pin} has a hold check in the shift mode "
                           f"(slack {values['hold']:.4f} ns at the fast corner), but scan enable "
                           "deselects D, so the shift SDC must remove its checks",
                           chain=verifier.owner.get(inst), inst=inst)
            section["timed_data_pins"].append({"pin": f"{inst}/{pin}",
                                               "hold_ns": values["hold"]})

    # Hold endpoints
    # The endpoint list and the pins' own paths must agree, so that neither query can
    # drop a failing scan hop unseen.
    for endpoint in result["endpoints"]:
        if endpoint["slack_ns"] >= 0:
            continue
        name = endpoint["name"] if endpoint["place"] == "port" else \
            f"{endpoint['name']}/{endpoint['pin']}"
        kind, detail = endpoint_kind(verifier, endpoint, by_key)
        if kind in ("scan", "data"):
            values = timed.get((endpoint["name"], endpoint["pin"]))
            if values is None or values["hold"] is None or \
                    values["hold"] > endpoint["slack_ns"] + 1e-4:
                raise TimingFailure(f"the endpoint list gives {name} a hold slack of "
                                    f"{endpoint['slack_ns']} ns, the pin's own paths "
                                    f"{values and values['hold']}")
        elif kind == "functional":
            section["functional_hold"].append({"pin": name, "kind": detail,
                                               "check": endpoint["role"],
                                               "slack_ns": endpoint["slack_ns"]})
        else:
            verifier.fault("hold_unaccounted", f"hold endpoint {name} (slack "
                           f"{endpoint['slack_ns']:.4f} ns) cannot be accounted for: {detail}",
                           inst=endpoint["name"])

    # Figures
    section["shift_hold_worst_fast_ns"] = rounded(min(holds)) if holds else None
    section["shift_setup_worst_slow_ns"] = rounded(min(setups)) if setups else None
    section["worst_hold_hops"] = [dict(hop.place(), slack_ns=value) for value, hop in
                                  sorted(ranked, key=lambda pair: pair[0])[:10]]
    section["hold_violation_count"] = len(section["hold_violations"])
    section["functional_hold_count"] = len(section["functional_hold"])
    section["hold_violations"].sort(key=lambda item: item["slack_ns"])
    section["functional_hold"].sort(key=lambda item: item["slack_ns"])


def render(section):
    lines = []
    if section.get("clock_tree", {}).get("note"):
        lines.append(section["clock_tree"]["note"])
    if section.get("error"):
        return lines + [f"shift timing: not finished: {section['error']}"]
    lines += [f"shift timing ({section['parasitics']}): worst hold "
              f"{section['shift_hold_worst_fast_ns']} ns at the fast corner, worst setup "
              f"{section['shift_setup_worst_slow_ns']} ns at the slow corner, over "
              f"{section['scan_pins']} scan pins and the scan-out ports",
              f"shift hold violations on scan hops: {section['hold_violation_count']}"]
    for item in section["hold_violations"]:
        lines.append(f"  {item['slack_ns']:8.4f} ns  {item['chain']} position "
                     f"{item['position']}: {item['hop']}")
    if section["setup_violations"]:
        lines.append(f"shift setup violations on scan hops: {len(section['setup_violations'])}")
    if section["missing_checks"]:
        lines.append(f"scan pins without a check: {len(section['missing_checks'])}")
    for item in section["ports_without_check"]:
        lines.append(f"scan-out port without a check: {item['hop']} (no "
                     f"{' and no '.join(item['missing'])})")
    if section["timed_data_pins"]:
        lines.append(f"scan register D pins with a hold check: "
                     f"{len(section['timed_data_pins'])}")
    lines.append(f"functional hold endpoints that the shift SDC leaves timed and that fail: "
                 f"{section['functional_hold_count']}")
    for item in section["functional_hold"][:50]:
        lines.append(f"  {item['slack_ns']:8.4f} ns  {item['pin']} ({item['kind']}, "
                     f"{item['check']})")
    if len(section["functional_hold"]) > 50:
        lines.append(f"  ... {len(section['functional_hold']) - 50} more in the JSON report")
    return lines
