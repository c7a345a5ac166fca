# Incremental stitch runs

import bisect

from .blocks import Block
from .checks import PlanRun, file_digest
from .kit import cell

MASTER = {"rise": "DFFHQNx1", "fall": "DFFLQNx1"}
LOCKUP_PREFIX = "ks_lockup_"
TOLERANCE_UM = 0.05


def is_lockup(name):
    return name.startswith(LOCKUP_PREFIX)


def old_chain(index, cells, name=None):
    """One chain of a previous SCANDEF, on the scan ports of INDEX."""
    return {"name": name or f"chain{index}", "scan_in": f"scan_in[{index}]",
            "scan_out": f"scan_out[{index}]", "cells": list(cells)}


def scandef_text(design, chains):
    """A SCANDEF as the reorder pass writes it, lockup latches at BITS 0."""
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;',
             f"DESIGN {design} ;", f"SCANCHAINS {len(chains)} ;"]
    for chain in chains:
        lines += [f"- {chain['name']}", f"  + PARTITION {chain['name']}",
                  f"  + START PIN {chain['scan_in']}", "  + ORDERED"]
        for name in chain["cells"]:
            pins = "( IN D ) ( OUT Q ) ( BITS 0 )" if is_lockup(name) else \
                "( IN SI ) ( OUT QN ) ( BITS 1 )"
            lines.append(f"      {name} {pins}")
        lines.append(f"  + STOP PIN {chain['scan_out']} ;")
    lines += ["END SCANCHAINS", "END DESIGN"]
    return "\n".join(lines) + "\n"


# Blocks

def row_block(rows_um, clocks=("clk_core",), width_um=60.0, height_um=40.5, spare_ports=0):
    """A block with one pair of scan ports at each height of ROWS_UM, and SPARE_PORTS more
    pairs near the bottom that the configuration does not name."""
    block = Block(width_um=width_um, height_um=height_um)
    for clock in clocks:
        block.add_clock(clock)
    heights = list(rows_um) + [2.0 + index for index in range(spare_ports)]
    block.add_scan_ports(len(heights), y_spread=heights)
    return block


def place_row(block, names, y_um, x_um=4.0, pitch_um=4.05, edge="rise", clock="clk_core",
              **options):
    """Registers left to right along one row, in the order given."""
    for index, name in enumerate(names):
        block.add_register(name, MASTER[edge], (x_um + index * pitch_um, y_um), clock=clock,
                           **options)
    return list(names)


def add_latch(block, name, at_um, clock="clk_core"):
    """A functional latch, listed in the snapshot as the Tcl layer lists every latch."""
    row = block.row_of_um(at_um[1])
    pins = {"CLK": block.load(clock, name, "CLK"),
            "D": block.load(block.logic_net(f"{name}_d", driver=True), name, "D"),
            "Q": block.drive(f"{name}_q", name, "Q")}
    block.load(pins["Q"], f"{name}_sink", "A")
    block.instances.append({"name": name, "master": cell("DLLx1"),
                            "location": block.snap(at_um[0], row), "orient": "R0",
                            "dont_touch": False, "fixed": False, "pins": pins,
                            "clock": {"name": clock, "edge": "rise", "count": 1,
                                      "from_port": True},
                            "gate": None, "arrival": None})
    return name


# Runs

class PreviousRun(PlanRun):
    """One run of `plan stitch --previous` on a snapshot and a SCANDEF that a test built."""

    def __init__(self, kupang, folder, block, config, old_chains, margin=None, scandef=None,
                 execute=True):
        inputs = folder / "in"
        inputs.mkdir(parents=True, exist_ok=True)
        self.old_chains = old_chains
        self.margin = 5.0 if margin is None else margin
        self.scandef_path = inputs / "previous.scandef"
        if scandef is not False:
            text = scandef if scandef is not None else scandef_text(block.design, old_chains)
            self.scandef_path.write_text(text)
        digest = file_digest(self.scandef_path) if self.scandef_path.exists() else None
        options = ["--previous", self.scandef_path]
        if margin is not None:
            options += ["--keep-order-margin", margin]
        super().__init__(kupang, folder, block, config, execute=execute, options=options)
        if digest:
            self.input_digests.append((self.scandef_path, digest))

    def previous(self):
        report = self.report()
        assert "previous" in report, f"the report has no previous section: {sorted(report)}"
        return report["previous"]

    def figures(self):
        return self.report()["figures"]

    def orders(self):
        """Flop order of every new chain, keyed by its scan-in port."""
        return {chain["scan_in"]: self.flop_order(chain) for chain in self.chains()["chains"]}

    def chain_line(self, scan_in):
        name = next(chain["name"] for chain in self.chains()["chains"]
                    if chain["scan_in"] == scan_in)
        lines = [line for line in self.previous()["chains"] if line["chain"] == name]
        assert len(lines) == 1, f"previous section lines for {name}: {lines}"
        return lines[0]


def old_orders(old_chains):
    return {chain["scan_in"]: [name for name in chain["cells"] if not is_lockup(name)]
            for chain in old_chains}


def old_lockup_hops(old_chains):
    """The launching and capturing register of every old lockup latch."""
    hops = []
    for chain in old_chains:
        cells = chain["cells"]
        for position, name in enumerate(cells):
            if not is_lockup(name):
                continue
            before = [other for other in cells[:position] if not is_lockup(other)]
            after = [other for other in cells[position + 1:] if not is_lockup(other)]
            hops.append((before[-1] if before else None, after[0] if after else None))
    return hops


def new_lockup_hops(chain_file):
    hops = set()
    for chain in chain_file["chains"]:
        cells = chain["cells"]
        for position, entry in enumerate(cells):
            if entry["kind"] == "lockup":
                hops.add((cells[position - 1]["inst"], cells[position + 1]["inst"]))
    return hops


def longest_ordered(indices):
    """Length of the longest increasing sequence, not necessarily adjacent."""
    tails = []
    for value in indices:
        position = bisect.bisect_left(tails, value)
        if position == len(tails):
            tails.append(value)
        else:
            tails[position] = value
    return len(tails)


def changed_registers(old, new):
    """Kept registers now on another chain, and those on their own chain outside the
    longest sequence that keeps the old relative order."""
    place = {name: (port, index) for port, names in old.items()
             for index, name in enumerate(names)}
    other_chain = position = 0
    for port, names in new.items():
        stayed = [place[name][1] for name in names if name in place and place[name][0] == port]
        other_chain += sum(1 for name in names if name in place and place[name][0] != port)
        position += len(stayed) - longest_ordered(stayed)
    return other_chain, position


def instance_names(snapshot):
    names = {entry["name"] for entry in snapshot["instances"]}
    for net in snapshot["nets"].values():
        for inst, _ in net["loads"] + ([net["driver"]] if net.get("driver") else []):
            if inst != "PORT":
                names.add(inst)
    return names


def check_previous(run, left_off=None, falling_first=True):
    """Judge an incremental stitch by the stitch's own rules and its previous figures."""
    chain_file = run.check(falling_first=falling_first, left_off=left_off)
    report = run.report()
    figures = report["figures"]
    previous = run.previous()
    old = old_orders(run.old_chains)
    new = run.orders()
    members = [name for names in old.values() for name in names]
    on_chains = [name for names in new.values() for name in names]
    kept = [name for name in members if name in on_chains]
    dropped = [name for name in members if name not in on_chains]
    fresh = [name for name in on_chains if name not in members]
    old_lockups = old_lockup_hops(run.old_chains)
    changed_chain, changed_position = changed_registers(old, new)
    print(f"previous: {len(members)} registers, {len(old_lockups)} lockups; kept {len(kept)}, "
          f"dropped {dropped}, new {fresh}, taken {previous.get('taken')}")

    # Check the counts
    expected = {"previous_registers": len(members), "previous_lockups": len(old_lockups),
                "registers_kept": len(kept), "registers_dropped": len(dropped),
                "registers_new": len(fresh), "registers_renamed": 0,
                "registers_changed": changed_chain + changed_position,
                "registers_changed_chain": changed_chain,
                "registers_changed_position": changed_position,
                "lockups_removed": sum(1 for hop in old_lockups
                                       if hop not in new_lockup_hops(chain_file)),
                "delay_cells_removed": 0, "keep_order_margin_pct": run.margin}
    others = ["registers_moved_to_balance", "registers_exchanged", "domain_segments_added",
              "chains_kept_order", "chains_reordered", "scan_cost_um", "kept_scan_cost_um",
              "plain_scan_cost_um", "plain_scan_wire_um", "plain_stitch_taken"]
    missing = [key for key in list(expected) + others if key not in figures]
    assert not missing, f"figures lack {missing}"
    reported = {key: figures[key] for key in expected}
    assert reported == expected, f"figures {reported}, expected {expected}"
    assert figures["registers_exchanged"] % 2 == 0, \
        f"{figures['registers_exchanged']} registers exchanged, not in pairs"

    # Check the dropped and new lists
    names = instance_names(run.snapshot)
    reasons = {entry["inst"]: entry["reason"] for entry in report["left_off"]}
    old_chain_of = {name: chain["name"] for chain in run.old_chains for name in chain["cells"]}
    expected_dropped = sorted((name, old_chain_of[name],
                               reasons[name] if name in names else "not in the design")
                              for name in dropped)
    listed = sorted((entry["inst"], entry["chain"], entry["reason"])
                    for entry in previous["dropped"])
    assert listed == expected_dropped, f"dropped {listed}, expected {expected_dropped}"
    chain_name = {chain["scan_in"]: chain["name"] for chain in chain_file["chains"]}
    expected_new = sorted((name, chain_name[port]) for port, names_on in new.items()
                          for name in names_on if name in fresh)
    listed = sorted((entry["inst"], entry["chain"]) for entry in previous["new"])
    assert listed == expected_new, f"new {listed}, expected {expected_new}"
    assert previous["keep_order_margin_pct"] == run.margin
    assert previous["scandef"].endswith(run.scandef_path.name), previous["scandef"]

    # Check which chains were taken against the plain stitch
    factor = 1 + run.margin / 100
    plain_limit = figures["plain_scan_cost_um"] * factor
    assert previous["taken"] in ("kept", "plain"), previous["taken"]
    assert figures["plain_stitch_taken"] == (1 if previous["taken"] == "plain" else 0)
    assert (previous["kept_scan_cost_um"], previous["plain_scan_cost_um"]) == \
        (figures["kept_scan_cost_um"], figures["plain_scan_cost_um"])
    lines = {line["chain"]: line for line in previous["chains"]}
    assert sorted(lines) == sorted(chain_name.values()), f"chain lines {sorted(lines)}"
    slack = TOLERANCE_UM * (len(lines) + 1)
    if previous["taken"] == "plain":
        assert figures["kept_scan_cost_um"] > plain_limit - slack, \
            f"the plain stitch was taken with the kept chains within the margin: {previous}"
        # A plain stitch matched to the ports of its old registers costs what
        # the matched assignment costs, within the margin
        if figures.get("plain_ports_matched"):
            assert abs(figures["scan_cost_um"] - figures["plain_ports_cost_um"]) <= slack
            assert figures["plain_ports_cost_um"] <= plain_limit + slack
        else:
            assert abs(figures["scan_cost_um"] - figures["plain_scan_cost_um"]) <= slack
            assert abs(figures["scan_wire_estimate_um"] - figures["plain_scan_wire_um"]) <= slack
        assert {line["order"] for line in lines.values()} == {"plain"}
        assert (figures["chains_kept_order"], figures["chains_reordered"]) == (0, len(lines))
    else:
        assert figures["kept_scan_cost_um"] <= plain_limit + slack, \
            f"the kept chains stand beyond the margin over the plain stitch: {figures}"
        assert abs(figures["scan_cost_um"] - figures["kept_scan_cost_um"]) <= slack

    # Check each chain's line and the order it took by the margin
    orders = {"kept": 0, "reordered": 0}
    chosen_um = chosen_cost_um = 0.0
    for port, names_on in new.items():
        line = lines[chain_name[port]]
        assert line["length"] == len(names_on), line
        assert line["kept"] == sum(1 for name in names_on if name in members), line
        assert line["new"] == sum(1 for name in names_on if name in fresh), line
        assert line["changed"] == line["changed_chain"] + line["changed_position"], line
        if previous["taken"] == "plain":
            continue
        limit = line["fresh_order_cost_um"] * factor
        if line["order"] == "kept":
            assert line["kept_order_cost_um"] <= limit + TOLERANCE_UM, \
                f"{line['chain']} kept an order beyond the margin: {line}"
            chosen_um += line["kept_order_um"]
            chosen_cost_um += line["kept_order_cost_um"]
        else:
            assert line["order"] == "reordered", line
            assert line["kept_order_cost_um"] > limit - TOLERANCE_UM, \
                f"{line['chain']} was reordered within the margin: {line}"
            chosen_um += line["fresh_order_um"]
            chosen_cost_um += line["fresh_order_cost_um"]
        orders[line["order"]] += 1
    for key in ("changed", "changed_chain", "changed_position"):
        assert sum(line[key] for line in lines.values()) == figures[f"registers_{key}"], key
    if previous["taken"] == "kept":
        assert (figures["chains_kept_order"], figures["chains_reordered"]) == \
            (orders["kept"], orders["reordered"]), figures
        assert abs(figures["scan_wire_estimate_um"] - chosen_um) <= slack, \
            f"scan wire estimate {figures['scan_wire_estimate_um']} um, chosen orders " \
            f"{chosen_um:.2f} um"
        assert abs(figures["scan_cost_um"] - chosen_cost_um) <= slack, \
            f"scan cost {figures['scan_cost_um']} um, chosen orders {chosen_cost_um:.2f} um"

    # Check that the text report names every dropped and new register
    text = run.path(".report.txt").read_text()
    unnamed = [name for name in dropped + fresh if name not in text]
    assert not unnamed, f"the text report does not name {unnamed}"
    return chain_file


def kept_in_old_order(run, port):
    """The registers that stayed on the chain of PORT, in their old relative order."""
    old = old_orders(run.old_chains)[port]
    stayed = [name for name in run.orders()[port] if name in old]
    return stayed == sorted(stayed, key=old.index)
