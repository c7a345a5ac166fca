# Incremental stitch

import heapq
from bisect import bisect_left
from collections import deque

from .errors import InputError, PlanningError
from .geometry import BucketGrid
from .plan_model import Chain
from .plan_order import hop_cost, keep_sync_inside, order_chain, order_units, path_length
from .plan_partition import build_units, chain_lengths, domain_key
from .plan_select import OWN_PREFIXES
from .writers import read_scandef

DEFAULT_MARGIN_PCT = 5.0
MISSING_SHARE = 0.5
NEIGHBOURS = 8
GONE = "not in the design"


def plain(name):
    return name.replace("\\", "")


def check_margin(margin):
    if margin is None:
        return DEFAULT_MARGIN_PCT
    if not 0 <= margin <= 100:
        raise InputError(f"--keep-order-margin {margin} is outside 0 to 100 percent")
    return float(margin)


def check_unstitched(snapshot):
    for name in snapshot.instances:
        if name.startswith(OWN_PREFIXES):
            raise InputError(f"{snapshot.design} already holds {name}, which an earlier pass "
                             "added; stitch --previous runs on the new netlist placed anew, "
                             "before any pass")


# SCANDEF of the earlier run

class PreviousChains:

    def __init__(self, path, members, lockup_hops, lockup_count):
        self.path = path
        self.members = members
        self.lockup_hops = lockup_hops
        self.lockup_count = lockup_count

    @property
    def register_count(self):
        return sum(len(names) for names in self.members)


def port_of(point):
    if not point or "inst" in point:
        return None
    return point.get("pin")


def read_previous(path, snapshot, config):
    data = read_scandef(path)

    # check the file against the design and configuration
    if data["design"] != snapshot.design:
        raise InputError(f"previous SCANDEF {path} is of design {data['design']}, not of "
                         f"{snapshot.design}")
    if len(data["chains"]) != config.chains:
        raise InputError(f"previous SCANDEF {path} holds {len(data['chains'])} chains, the "
                         f"configuration {config.chains}")
    members = [None] * config.chains
    lockup_hops = set()
    lockup_count = 0
    seen = set()
    for chain in data["chains"]:
        name = chain["name"]
        start = port_of(chain["start"])
        stop = port_of(chain["stop"])
        if start not in config.scan_in:
            raise InputError(f"previous SCANDEF {path}: chain {name} starts at "
                             f"{start or 'no scan-in port'}, which is not a scan_in port of "
                             "the configuration")
        index = config.scan_in.index(start)
        if stop != config.scan_out[index]:
            raise InputError(f"previous SCANDEF {path}: chain {name} runs from {start} to "
                             f"{stop}, but the configuration pairs {start} with "
                             f"{config.scan_out[index]}")
        if members[index] is not None:
            raise InputError(f"previous SCANDEF {path}: two chains start at {start}")
        if any(group["kind"] != "ORDERED" for group in chain["groups"]):
            raise InputError(f"previous SCANDEF {path}: chain {name} has a FLOATING group, "
                             "so its order is not known")

        # split registers from lockup latches
        registers = []
        waiting = []
        for cell in (cell for group in chain["groups"] for cell in group["cells"]):
            key = plain(cell["inst"])
            if key in seen:
                raise InputError(f"previous SCANDEF {path} names {cell['inst']} twice")
            seen.add(key)
            if cell["bits"] == 0:
                lockup_count += 1
                waiting.append(registers[-1] if registers else None)
                continue
            if cell["bits"] not in (None, 1):
                raise InputError(f"previous SCANDEF {path}: {cell['inst']} has BITS "
                                 f"{cell['bits']}, but a chain element has 0 or 1")
            for launch in waiting:
                if launch is not None:
                    lockup_hops.add((launch, key))
            waiting = []
            registers.append(key)
        members[index] = registers
    return PreviousChains(path, members, lockup_hops, lockup_count)


def match_members(previous, snapshot, library, registers, left_off):
    by_plain = {plain(name): name for name in registers}
    reasons = {plain(item.inst): item.reason for item in left_off}
    instances = {plain(name): instance for name, instance in snapshot.instances.items()}
    kept = {}
    dropped = []
    missing = 0
    for index, names in enumerate(previous.members):
        for rank, key in enumerate(names):
            if key in by_plain:
                kept[by_plain[key]] = (index, rank)
                continue
            instance = instances.get(key)
            if instance is None:
                missing += 1
                dropped.append({"inst": key, "chain": f"chain{index}", "reason": GONE})
                continue
            kind = library["cells"].get(instance.master, {}).get("kind")
            if kind != "flop":
                raise InputError(f"previous SCANDEF {previous.path} puts {key} on a chain, "
                                 f"but in {snapshot.design} it is a {kind or 'cell'} "
                                 f"({instance.master}), not a register")
            dropped.append({"inst": key, "chain": f"chain{index}",
                            "reason": reasons.get(key, "not scannable")})

    # refuse a file of another netlist
    total = previous.register_count
    if total == 0 or missing == total:
        raise InputError(f"no register of previous SCANDEF {previous.path} is an instance of "
                         f"{snapshot.design}")
    if missing > MISSING_SHARE * total:
        raise InputError(f"{missing} of the {total} registers of previous SCANDEF "
                         f"{previous.path} are not in {snapshot.design}, more than "
                         f"{MISSING_SHARE:.0%}, so the file does not belong to this design")
    return kept, dropped


# Chain orders as lists of units

class Arrangement:

    def __init__(self, count, in_points, out_points, distance, weight):
        self.orders = [[] for _ in range(count)]
        self.in_points = in_points
        self.out_points = out_points
        self.distance = distance
        self.weight = weight
        self.cost = hop_cost(distance, weight)

    def length(self, index):
        return sum(unit.size for unit in self.orders[index])

    def ends(self, index, slot):
        order = self.orders[index]
        left = order[slot - 1].tail if slot > 0 else (self.in_points[index], None)
        right = order[slot].head if slot < len(order) else (self.out_points[index], None)
        return left, right

    def insertion_cost(self, index, slot, unit):
        left, right = self.ends(index, slot)
        return self.cost(left, unit.head) + self.cost(unit.tail, right) - self.cost(left, right)

    def removal_gain(self, index, slot):
        order = self.orders[index]
        unit = order[slot]
        left = order[slot - 1].tail if slot > 0 else (self.in_points[index], None)
        right = order[slot + 1].head if slot + 1 < len(order) else (self.out_points[index], None)
        return self.cost(left, unit.head) + self.cost(unit.tail, right) - self.cost(left, right)

    def domains(self, index):
        return {unit.domain for unit in self.orders[index]}

    def places(self, domain, chains=None):
        found = []
        for index, order in enumerate(self.orders):
            if chains is not None and index not in chains:
                continue
            for slot, unit in enumerate(order):
                if unit.domain == domain:
                    found.append((index, slot, unit))
        return found

    def best_slots(self, units, places):
        grid = BucketGrid([unit.entry for _, _, unit in places])
        chosen = []
        for unit in units:
            best = None
            for near in grid.nearest(unit.entry, NEIGHBOURS):
                index, slot, _ = places[near]
                for candidate in (slot, slot + 1):
                    added = self.insertion_cost(index, candidate, unit)
                    if best is None or added < best[0]:
                        best = (added, index, candidate)
            chosen.append(best)
        return chosen

    def insert(self, units, slots):
        # Order the units that share one slot as a short path between its ends.
        shared = {}
        for unit, (index, slot) in zip(units, slots):
            shared.setdefault((index, slot), []).append(unit)
        for (index, slot) in sorted(shared, reverse=True):
            left, right = self.ends(index, slot)
            group = order_units(shared[(index, slot)], left[0], right[0], self.distance,
                                weight=self.weight, start_net=left[1], end_net=right[1])
            self.orders[index][slot:slot] = group

    def segment_slot(self, index, domain):
        keys = [domain_key(unit.domain) for unit in self.orders[index]]
        return bisect_left(keys, domain_key(domain))

    def add_segment(self, index, units):
        domain = units[0].domain
        slot = self.segment_slot(index, domain)
        self.insert(units, [(index, slot)] * len(units))


# Placement of new units

def place_new(arrangement, new_units):
    by_domain = {}
    for unit in new_units:
        by_domain.setdefault(unit.domain, []).append(unit)
    opened = 0
    for domain in sorted(by_domain, key=domain_key):
        units = by_domain[domain]
        places = arrangement.places(domain)
        if not places:
            shortest = min(range(len(arrangement.orders)),
                           key=lambda index: (arrangement.length(index), index))
            arrangement.add_segment(shortest, units)
            opened += 1
            continue
        chosen = arrangement.best_slots(units, places)
        arrangement.insert(units, [(index, slot) for _, index, slot in chosen])
    return opened


# Rebalancing

def targets_of(arrangement, total):
    count = len(arrangement.orders)
    base, extra = chain_lengths(total, count)

    # give the extra register to chains that are longest already
    def rank(index):
        largest = max((unit.size for unit in arrangement.orders[index]), default=0)
        return (largest <= base, -arrangement.length(index), index)

    ranked = sorted(range(count), key=rank)
    targets = [base] * count
    for index in ranked[:extra]:
        targets[index] = base + 1
    return targets


def movable(arrangement, index):
    found = {}
    for unit in arrangement.orders[index]:
        if unit.kind == "single":
            found[unit.domain] = found.get(unit.domain, 0) + 1
    return found


def shortest_path(arrangement, surplus, deficit):
    count = len(arrangement.orders)
    holds = [arrangement.domains(index) for index in range(count)]
    spare = [movable(arrangement, index) for index in range(count)]
    came = {}
    queue = deque()
    for index in range(count):
        if surplus[index] > 0:
            came[index] = None
            queue.append(index)
    while queue:
        index = queue.popleft()
        if deficit[index] > 0:
            path = []
            while came[index] is not None:
                before, domain = came[index]
                path.append((before, index, domain))
                index = before
            path.reverse()
            return path, spare
        for domain in sorted(spare[index], key=domain_key):
            for other in range(count):
                if other not in came and domain in holds[other]:
                    came[other] = (index, domain)
                    queue.append(other)
    return None, spare


def pick_units(arrangement, source, domain, count, score):
    order = arrangement.orders[source]
    candidates = [(score(slot, unit), slot) for slot, unit in enumerate(order)
                  if unit.kind == "single" and unit.domain == domain]
    picked = heapq.nsmallest(count, candidates)
    slots = sorted(slot for _, slot in picked)
    units = [order[slot] for slot in slots]
    for slot in reversed(slots):
        del order[slot]
    return units


def move(arrangement, source, target, domain, count, kept):
    places = arrangement.places(domain, chains={target})
    grid = BucketGrid([unit.entry for _, _, unit in places])

    # prefer new registers, then the cheapest move
    def score(slot, unit):
        best = None
        for near in grid.nearest(unit.entry, 2):
            _, place, _ = places[near]
            for candidate in (place, place + 1):
                added = arrangement.insertion_cost(target, candidate, unit)
                best = added if best is None else min(best, added)
        is_kept = any(register.name in kept for register in unit.registers)
        return (is_kept, best - arrangement.removal_gain(source, slot))

    units = pick_units(arrangement, source, domain, count, score)
    chosen = arrangement.best_slots(units, arrangement.places(domain, chains={target}))
    arrangement.insert(units, [(index, slot) for _, index, slot in chosen])
    return units


def open_segment(arrangement, source, target, count):
    spare = movable(arrangement, source)
    domain = max(sorted(spare, key=domain_key), key=lambda item: spare[item])
    grid = BucketGrid([unit.entry for unit in arrangement.orders[target]])
    points = [unit.entry for unit in arrangement.orders[target]]

    # take the registers nearest the short chain
    def score(slot, unit):
        nearest = grid.nearest(unit.entry, 1)
        reach = arrangement.distance(unit.entry, points[nearest[0]]) if nearest else 0
        return (reach - arrangement.removal_gain(source, slot),)

    units = pick_units(arrangement, source, domain, count, score)
    arrangement.add_segment(target, units)
    return units


def rebalance(arrangement, total, kept):
    targets = targets_of(arrangement, total)
    moved = []
    opened = 0
    while True:
        lengths = [arrangement.length(index) for index in range(len(targets))]
        surplus = [max(length - target, 0) for length, target in zip(lengths, targets)]
        deficit = [max(target - length, 0) for length, target in zip(lengths, targets)]
        if not any(surplus):
            return moved, opened
        path, spare = shortest_path(arrangement, surplus, deficit)
        if path:
            count = min(surplus[path[0][0]], deficit[path[-1][1]],
                        min(spare[source][domain] for source, _, domain in path))
            for source, target, domain in path:
                moved += move(arrangement, source, target, domain, count, kept)
            continue

        # open a domain segment where no shared domain links the chains
        source = next((index for index in range(len(targets))
                       if surplus[index] and movable(arrangement, index)), None)
        if source is None:
            raise PlanningError("the chains cannot be balanced, because every chain that is "
                                "too long holds only synchronizer runs or the segment")
        target = max(range(len(targets)), key=lambda index: (deficit[index], -index))
        count = min(surplus[source], deficit[target], sum(movable(arrangement, source).values()))
        moved += open_segment(arrangement, source, target, count)
        opened += 1


# Figures

def longest_increasing(values):
    tails = []
    for value in values:
        at = bisect_left(tails, value)
        if at == len(tails):
            tails.append(value)
        else:
            tails[at] = value
    return len(tails)


def changed_registers(chains, kept):
    changed = {}
    for chain in chains:
        stayed = []
        count = 0
        for register in chain.registers:
            home = kept.get(register.name)
            if home is None:
                continue
            if home[0] != chain.index:
                count += 1
            else:
                stayed.append(home[1])
        changed[chain.index] = count + len(stayed) - longest_increasing(stayed)
    return changed


# Arrangement from the earlier chains

def arrange_previous(path, snapshot, library, config, registers, left_off, runs, segment,
                     in_points, out_points, distance, weight, margin, progress):
    margin = check_margin(margin)
    previous = read_previous(path, snapshot, config)
    kept, dropped = match_members(previous, snapshot, library, registers, left_off)
    progress(f"matched {len(kept)} of {previous.register_count} registers of {path}, "
             f"{len(dropped)} dropped, {len(registers) - len(kept)} new")

    # keep each unit on the chain of its first kept member
    arrangement = Arrangement(config.chains, in_points, out_points, distance, weight)
    ranked = [[] for _ in range(config.chains)]
    new_units = []
    for unit in build_units(registers, runs, segment):
        homes = [kept[register.name] for register in unit.registers if register.name in kept]
        if homes:
            ranked[homes[0][0]].append((homes[0][1], unit))
        else:
            new_units.append(unit)
    for index, units in enumerate(ranked):
        units.sort(key=lambda item: item[0])
        arrangement.orders[index] = sorted((unit for _, unit in units),
                                           key=lambda unit: domain_key(unit.domain))

    # take in new registers and rebalance
    opened = place_new(arrangement, new_units)
    moved, added = rebalance(arrangement, len(registers), kept)
    moved_kept = sum(1 for unit in moved for register in unit.registers
                     if register.name in kept)
    progress(f"placed {sum(unit.size for unit in new_units)} new registers, "
             f"rebalancing moved {len(moved)} registers ({moved_kept} kept ones) and "
             f"opened {opened + added} domain segments")

    # keep or reorder each chain
    chains = []
    records = []
    for index in range(config.chains):
        units = arrangement.orders[index]
        chain = Chain(index, config.scan_in[index], config.scan_out[index])
        kept_groups = group_runs(units)
        if kept_groups:
            keep_sync_inside(kept_groups, distance, in_points[index], weight)
        kept_order = [unit for group in kept_groups for unit in group]
        fresh_groups = order_chain(units, in_points[index], out_points[index], distance,
                                   weight) if units else []
        if fresh_groups:
            keep_sync_inside(fresh_groups, distance, in_points[index], weight)
        fresh_order = [unit for group in fresh_groups for unit in group]
        kept_wire = path_length(kept_order, in_points[index], out_points[index], distance)
        fresh_wire = path_length(fresh_order, in_points[index], out_points[index], distance)
        keep = kept_wire <= fresh_wire * (1 + margin / 100)
        chain.units = kept_order if keep else fresh_order
        chains.append(chain)
        records.append({"chain": chain.name, "order": "kept" if keep else "reordered",
                        "length": chain.length,
                        "kept": sum(1 for register in chain.registers if register.name in kept),
                        "new": sum(1 for register in chain.registers
                                   if register.name not in kept),
                        "changed": 0,
                        "kept_order_um": round(kept_wire / snapshot.dbu, 1),
                        "fresh_order_um": round(fresh_wire / snapshot.dbu, 1)})

    changed = changed_registers(chains, kept)
    for record, chain in zip(records, chains):
        record["changed"] = changed[chain.index]
    reordered = sum(1 for record in records if record["order"] == "reordered")
    progress(f"{config.chains - reordered} chains kept their order within {margin:g}% and "
             f"{reordered} were reordered, {sum(changed.values())} kept registers changed "
             "chain or position")

    new = [{"inst": register.name, "chain": chain.name}
           for chain in chains for register in chain.registers if register.name not in kept]
    section = {"scandef": path, "keep_order_margin_pct": margin, "chains": records,
               "dropped": dropped, "new": new}
    figures = {"previous_registers": previous.register_count,
               "previous_lockups": previous.lockup_count,
               "registers_kept": len(kept), "registers_dropped": len(dropped),
               "registers_new": len(new), "registers_renamed": 0,
               "registers_changed": sum(changed.values()),
               "registers_moved_to_balance": len(moved),
               "domain_segments_added": opened + added,
               "chains_kept_order": config.chains - reordered,
               "chains_reordered": reordered,
               "keep_order_margin_pct": margin}
    return chains, section, figures, previous


def group_runs(units):
    groups = []
    for unit in units:
        if groups and groups[-1][0].domain == unit.domain:
            groups[-1].append(unit)
        else:
            groups.append([unit])
    return groups


def lockups_removed(previous, lockups):
    now = {(plain(lockup.launch.name), plain(lockup.capture.name)) for lockup in lockups}
    return sum(1 for hop in previous.lockup_hops if hop not in now)
