# Incremental stitch

import heapq
from bisect import bisect_left
from collections import deque

from .errors import InputError, PlanningError
from .geometry import BucketGrid, manhattan
from .plan_model import Chain
from .plan_order import (hop_cost, keep_sync_inside, order_chain, order_units, path_cost,
                         path_length)
from .plan_partition import build_units, chain_lengths, domain_key, hungarian
from .plan_select import OWN_PREFIXES
from .writers import read_scandef

DEFAULT_MARGIN_PCT = 5.0
MISSING_SHARE = 0.5
NEIGHBOURS = 8
NET_NEIGHBOURS = 4
SHORTLIST = 4
EXCHANGE_ROUNDS = 8
DIRECT_SEARCH = 32
GONE = "not in the design"
OFF_CHAIN = "not on a chain"


def plain(name):
    return name.replace("\\", "")


def check_margin(margin):
    if margin is None:
        return DEFAULT_MARGIN_PCT
    if not 0 <= margin <= 100:
        raise InputError(f"--keep-order-margin {margin} is outside 0 to 100 percent")
    return float(margin)


# A bucket grid of one point, or of points that coincide, has buckets one dbu
# wide and then searches ring by ring out to a far query point, so small sets
# are searched directly.
class Nearest:

    def __init__(self, points):
        self.points = points
        self.grid = BucketGrid(points) if len(points) > DIRECT_SEARCH else None

    def __call__(self, point, count):
        count = min(count, len(self.points))
        if self.grid is not None:
            return self.grid.nearest(point, count)
        ranked = sorted(range(len(self.points)),
                        key=lambda index: (manhattan(point, self.points[index]), index))
        return ranked[:count]


# The snapshot lists sequential instances alone, so other cells are found on
# the listed nets and in the names that the Tcl layer looked up for this pass.
# Clock nets are passed over: every register and gate on them is listed, and
# a snapshot written by hand can keep a removed register on its clock net.
def design_cells(snapshot, library):
    clock_nets = set()
    for instance in snapshot.instances.values():
        entry = library["cells"].get(instance.master, {})
        for role in ("clock", "enable"):
            if entry.get(role) in instance.pins:
                clock_nets.add(instance.pins[entry[role]])
    cells = {}
    for name, net in snapshot.nets.items():
        if name in clock_nets:
            continue
        for inst, _ in net.loads + ([net.driver] if net.driver else []):
            if inst != "PORT":
                cells.setdefault(plain(inst), None)
        if net.driver and net.driver_master:
            cells[plain(net.driver[0])] = net.driver_master
    for name in (snapshot.own_names or {}).get("instances", []):
        cells.setdefault(plain(name), None)
    for name, master in snapshot.named_cells.items():
        cells[plain(name)] = master
    for name, instance in snapshot.instances.items():
        cells[plain(name)] = instance.master
    return cells


def check_unstitched(snapshot, library):
    own = sorted(name for name in design_cells(snapshot, library)
                 if name.startswith(OWN_PREFIXES))
    if own:
        others = f" and {len(own) - 1} more such cells" if len(own) > 1 else ""
        raise InputError(f"{snapshot.design} already holds {own[0]}{others}, which an earlier "
                         "pass added; stitch --previous runs on the new netlist placed anew, "
                         "before any pass")


# SCANDEF of the earlier run

class PreviousChains:

    def __init__(self, path, members, lockup_hops, lockup_count):
        self.path = path
        self.members = members
        self.lockup_hops = lockup_hops
        self.lockup_count = lockup_count
        self.kept = {}
        self.dropped = []
        self.margin = DEFAULT_MARGIN_PCT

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
    cells = design_cells(snapshot, library)
    kept = {}
    dropped = []
    missing = 0
    for index, names in enumerate(previous.members):
        for rank, key in enumerate(names):
            if key in by_plain:
                kept[by_plain[key]] = (index, rank)
                continue
            if key not in cells:
                missing += 1
                dropped.append({"inst": key, "chain": f"chain{index}", "reason": GONE})
                continue
            master = cells[key]
            if library["cells"].get(master, {}).get("kind") != "flop":
                what = f"an instance of {master}" if master else "a cell"
                raise InputError(f"previous SCANDEF {previous.path} puts {key} on a chain, "
                                 f"but in {snapshot.design} it is {what}, which is not a flop")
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

    def ends(self, index, slot, order=None):
        order = self.orders[index] if order is None else order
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

    # Look beside the nearest places and the nearest places on the unit's own
    # clock net, which the weight can make cheaper though they lie further.
    def best_slots(self, units, places):
        finder = Nearest([unit.entry for _, _, unit in places])
        by_net = {}
        for number, (_, _, unit) in enumerate(places):
            by_net.setdefault(unit.head[1], []).append(number)
        net_finders = {}
        chosen = []
        for unit in units:
            near = finder(unit.entry, NEIGHBOURS)
            net = unit.head[1]
            if net in by_net:
                if net not in net_finders:
                    numbers = by_net[net]
                    net_finders[net] = (numbers, Nearest([places[number][2].entry
                                                          for number in numbers]))
                numbers, net_finder = net_finders[net]
                near += [numbers[found] for found in net_finder(unit.entry, NET_NEIGHBOURS)]
            best = None
            for number in near:
                index, slot, _ = places[number]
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

    def place_units(self, index, units):
        by_domain = {}
        for unit in units:
            by_domain.setdefault(unit.domain, []).append(unit)
        for domain in sorted(by_domain, key=domain_key):
            places = self.places(domain, chains={index})
            if not places:
                self.add_segment(index, by_domain[domain])
                continue
            chosen = self.best_slots(by_domain[domain], places)
            self.insert(by_domain[domain], [(chain, slot) for _, chain, slot in chosen])


# Gathering of new registers

def new_runs(order, new):
    runs = []
    start = None
    for slot, unit in enumerate(order):
        fits = id(unit) in new and unit.kind == "single"
        if start is not None and not (fits and unit.head[1] == order[start].head[1]
                                      and unit.domain == order[start].domain):
            runs.append((start, slot))
            start = None
        if fits and start is None:
            start = slot
    if start is not None:
        runs.append((start, len(order)))
    return runs


def best_relocation(arrangement, index, start, end):
    order = arrangement.orders[index]
    cost = arrangement.cost
    run = order[start:end]
    left = arrangement.ends(index, start)[0]
    right = arrangement.ends(index, end)[1]
    net, domain = run[0].head[1], run[0].domain
    if all(side[1] in (None, net) for side in (left, right)):
        return None
    gain = cost(left, run[0].head) + cost(run[-1].tail, right) - cost(left, right)
    if gain <= 0:
        return None

    # look beside the nearest units of the run's clock net and domain
    rest = order[:start] + order[end:]
    slots = [slot for slot, unit in enumerate(rest)
             if unit.domain == domain and net in (unit.head[1], unit.tail[1])]
    if not slots:
        return None
    finder = Nearest([rest[slot].entry for slot in slots])
    near = {slots[found] for point in (run[0].entry, run[-1].exit)
            for found in finder(point, NEIGHBOURS)}
    best = None
    for slot in sorted(near):
        for candidate in (slot, slot + 1):
            before, after = arrangement.ends(index, candidate, rest)
            base = cost(before, after)
            for reverse in (False, True):
                first, last = (run[-1], run[0]) if reverse else (run[0], run[-1])
                added = cost(before, first.head) + cost(last.tail, after) - base
                change = added - gain
                if change < 0 and (best is None or change < best[0]):
                    best = (change, candidate, reverse)
    if best is None:
        return None
    _, candidate, reverse = best
    moved = run[::-1] if reverse else run
    return rest[:candidate] + moved + rest[candidate:]


def gather_new(arrangement, index, new):
    # Every move lowers the chain's cost, and the count of moves is bounded as well.
    limit = 4 * sum(1 for unit in arrangement.orders[index] if id(unit) in new) + 10
    moves = 0
    while moves < limit:
        for start, end in new_runs(arrangement.orders[index], new):
            changed = best_relocation(arrangement, index, start, end)
            if changed is not None:
                arrangement.orders[index] = changed
                moves += 1
                break
        else:
            return moves
    return moves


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

    # join new registers of one clock net where that costs less
    new = {id(unit) for unit in new_units}
    gathered = sum(gather_new(arrangement, index, new)
                   for index in range(len(arrangement.orders)))
    return opened, gathered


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


def box_of(points):
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return min(xs), min(ys), max(xs), max(ys)


def to_box(point, box):
    x0, y0, x1, y1 = box
    return max(x0 - point[0], 0, point[0] - x1) + max(y0 - point[1], 0, point[1] - y1)


# Only the candidates nearest the target chain are scored exactly, because a
# search from a point far outside a bucket grid walks every ring on the way.
def pick_units(arrangement, source, domain, count, score, rough):
    order = arrangement.orders[source]
    slots = [slot for slot, unit in enumerate(order)
             if unit.kind == "single" and unit.domain == domain]
    slots = heapq.nsmallest(SHORTLIST * count + NEIGHBOURS, slots,
                            key=lambda slot: (rough(order[slot]), slot))
    candidates = [(score(slot, order[slot]), slot) for slot in slots]
    picked = heapq.nsmallest(count, candidates)
    slots = sorted(slot for _, slot in picked)
    units = [order[slot] for slot in slots]
    for slot in reversed(slots):
        del order[slot]
    return units


def holds_kept(unit, kept):
    return any(register.name in kept for register in unit.registers)


def move(arrangement, source, target, domain, count, kept):
    places = arrangement.places(domain, chains={target})
    finder = Nearest([unit.entry for _, _, unit in places])

    # prefer new registers, then the cheapest move
    def score(slot, unit):
        best = None
        for near in finder(unit.entry, 2):
            _, place, _ = places[near]
            for candidate in (place, place + 1):
                added = arrangement.insertion_cost(target, candidate, unit)
                best = added if best is None else min(best, added)
        return (holds_kept(unit, kept), best - arrangement.removal_gain(source, slot))

    box = box_of([unit.entry for _, _, unit in places])
    units = pick_units(arrangement, source, domain, count, score,
                       lambda unit: (holds_kept(unit, kept), to_box(unit.entry, box)))
    chosen = arrangement.best_slots(units, arrangement.places(domain, chains={target}))
    arrangement.insert(units, [(index, slot) for _, index, slot in chosen])
    return units


def movable_new(arrangement, index, kept):
    found = {}
    for unit in arrangement.orders[index]:
        if unit.kind == "single" and not holds_kept(unit, kept):
            found[unit.domain] = found.get(unit.domain, 0) + 1
    return found


def open_segment(arrangement, source, target, count, kept):
    spare = movable(arrangement, source)
    fresh = movable_new(arrangement, source, kept)
    domain = max(sorted(spare, key=domain_key),
                 key=lambda item: (min(fresh.get(item, 0), count), spare[item]))
    points = [unit.entry for unit in arrangement.orders[target]]
    finder = Nearest(points)

    # take new registers first, then those nearest the short chain
    def score(slot, unit):
        nearest = finder(unit.entry, 1)
        reach = arrangement.distance(unit.entry, points[nearest[0]]) if nearest else 0
        return (holds_kept(unit, kept), reach - arrangement.removal_gain(source, slot))

    box = box_of(points) if points else None
    units = pick_units(arrangement, source, domain, count, score,
                       lambda unit: (holds_kept(unit, kept),
                                     to_box(unit.entry, box) if box else 0))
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
        sources = [index for index in range(len(targets))
                   if surplus[index] and movable(arrangement, index)]
        source = next((index for index in sources if movable_new(arrangement, index, kept)),
                      sources[0] if sources else None)
        if source is None:
            raise PlanningError("the chains cannot be balanced, because every chain that is "
                                "too long holds only synchronizer runs or the segment")
        target = max(range(len(targets)), key=lambda index: (deficit[index], -index))
        count = min(surplus[source], deficit[target], sum(movable(arrangement, source).values()))
        moved += open_segment(arrangement, source, target, count, kept)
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
        arrived = 0
        for register in chain.registers:
            home = kept.get(register.name)
            if home is None:
                continue
            if home[0] != chain.index:
                arrived += 1
            else:
                stayed.append(home[1])
        changed[chain.index] = (arrived, len(stayed) - longest_increasing(stayed))
    return changed


def total_cost(chains, in_points, out_points, distance, weight):
    return sum(path_cost(chain.units, in_points[chain.index], out_points[chain.index], distance,
                         weight) for chain in chains)


# Order of each chain

# A chain that exchanges changed is ordered again from its last fresh order, so
# that the search starts from an order as good and the totals of two rounds
# differ by the exchanges rather than by the search.
class Choice:

    def __init__(self, units, in_point, out_point, distance, weight, margin, earlier=None):
        kept_groups = group_runs(units)
        if kept_groups:
            keep_sync_inside(kept_groups, distance, in_point, weight)
        kept_order = [unit for group in kept_groups for unit in group]
        if not units:
            fresh_groups = []
        elif earlier is None:
            fresh_groups = order_chain(units, in_point, out_point, distance, weight)
        else:
            start = seeded_order(earlier.fresh_order, units, hop_cost(distance, weight),
                                 in_point, out_point)
            fresh_groups = order_chain(start, in_point, out_point, distance, weight,
                                       keep_order=True)
        if fresh_groups:
            keep_sync_inside(fresh_groups, distance, in_point, weight)
        fresh_order = [unit for group in fresh_groups for unit in group]
        self.fresh_order = fresh_order
        self.kept_cost = path_cost(kept_order, in_point, out_point, distance, weight)
        self.fresh_cost = path_cost(fresh_order, in_point, out_point, distance, weight)
        self.kept_wire = path_length(kept_order, in_point, out_point, distance)
        self.fresh_wire = path_length(fresh_order, in_point, out_point, distance)
        self.keep = self.kept_cost <= self.fresh_cost * (1 + margin / 100)
        self.order = kept_order if self.keep else fresh_order
        self.cost = self.kept_cost if self.keep else self.fresh_cost


def seeded_order(earlier, units, cost, in_point, out_point):
    present = {id(unit) for unit in units}
    order = [unit for unit in earlier if id(unit) in present]
    held = {id(unit) for unit in order}
    for unit in units:
        if id(unit) in held:
            continue

        # put an arriving unit at the cheapest slot beside the nearest of its domain
        slots = [slot for slot, other in enumerate(order) if other.domain == unit.domain]
        if not slots:
            keys = [domain_key(other.domain) for other in order]
            order.insert(bisect_left(keys, domain_key(unit.domain)), unit)
            continue
        finder = Nearest([order[slot].entry for slot in slots])
        best = None
        for found in finder(unit.entry, NEIGHBOURS):
            for slot in (slots[found], slots[found] + 1):
                left = order[slot - 1].tail if slot > 0 else (in_point, None)
                right = order[slot].head if slot < len(order) else (out_point, None)
                added = cost(left, unit.head) + cost(unit.tail, right) - cost(left, right)
                if best is None or added < best[0]:
                    best = (added, slot)
        order.insert(best[1], unit)
    return order


def group_runs(units):
    groups = []
    for unit in units:
        if groups and groups[-1][0].domain == unit.domain:
            groups[-1].append(unit)
        else:
            groups.append([unit])
    return groups


# Exchanges toward the plain stitch

def exchange_pairs(arrangement, plain_home):
    members = {}
    for index, order in enumerate(arrangement.orders):
        for unit in order:
            members.setdefault((index, unit.domain), []).append(unit)
    finders = {key: Nearest([unit.entry for unit in units]) for key, units in members.items()}

    # cost to the two nearest registers of the domain on a chain
    def local(unit, index):
        key = (index, unit.domain)
        units = members[key]
        near = [units[found] for found in finders[key](unit.entry, 3)
                if units[found] is not unit][:2]
        return sum(arrangement.cost(unit.tail, other.head) for other in near)

    groups = {}
    for index, order in enumerate(arrangement.orders):
        for unit in order:
            target = plain_home.get(unit.registers[0].name)
            if unit.kind != "single" or target is None or target == index:
                continue
            if (target, unit.domain) not in members:
                continue
            gain = local(unit, index) - local(unit, target)
            groups.setdefault((index, target, unit.domain), []).append((gain, unit))

    # pair opposite moves in order of gain, so every length is kept
    pairs = []
    for (source, target, domain), forward in groups.items():
        backward = groups.get((target, source, domain))
        if source > target or not backward:
            continue
        forward.sort(key=lambda item: (-item[0], item[1].registers[0].name))
        backward.sort(key=lambda item: (-item[0], item[1].registers[0].name))
        for (first_gain, first), (second_gain, second) in zip(forward, backward):
            if first_gain + second_gain <= 0:
                break
            pairs.append((first_gain + second_gain, source, first, target, second))
    pairs.sort(key=lambda pair: (-pair[0], pair[2].registers[0].name))
    return pairs


def apply_exchanges(arrangement, pairs):
    leaving = set()
    arriving = {}
    for _, source, first, target, second in pairs:
        leaving.update((id(first), id(second)))
        arriving.setdefault(target, []).append(first)
        arriving.setdefault(source, []).append(second)
    for index in arriving:
        arrangement.orders[index] = [unit for unit in arrangement.orders[index]
                                     if id(unit) not in leaving]
    for index in sorted(arriving):
        arrangement.place_units(index, arriving[index])
    return set(arriving)


def exchange(arrangement, choices, choose, plain_chains, plain_cost, margin, dbu, progress):
    plain_home = {register.name: chain.index for chain in plain_chains
                  for register in chain.registers}
    limit = plain_cost * (1 + margin / 100)
    exchanged = set()
    kept_cost = sum(choice.cost for choice in choices)
    best = (kept_cost, [list(order) for order in arrangement.orders], list(choices), set())
    share = 1
    for _ in range(EXCHANGE_ROUNDS):
        kept_cost = sum(choice.cost for choice in choices)
        if kept_cost <= limit:
            break
        pairs = exchange_pairs(arrangement, plain_home)
        if not pairs:
            break

        # take the largest savings until they cover this round's share of the excess
        need = (kept_cost - limit) * share
        taken = []
        covered = 0
        for pair in pairs:
            taken.append(pair)
            covered += pair[0]
            if covered >= need:
                break
        for index in apply_exchanges(arrangement, taken):
            choices[index] = choose(index, choices[index])
        for _, _, first, _, second in taken:
            exchanged.update(register.name for register in first.registers + second.registers)
        share *= 2
        after = sum(choice.cost for choice in choices)
        progress(f"exchanged {2 * len(taken)} registers toward the plain stitch, kept chains "
                 f"cost {after / dbu:.1f} um against {limit / dbu:.1f} um")
        if after < best[0]:
            best = (after, [list(order) for order in arrangement.orders], list(choices),
                    set(exchanged))
        if after >= kept_cost:
            break

    # go back to the round with the lowest total
    lowest, orders, best_choices, moved = best
    if lowest < sum(choice.cost for choice in choices):
        progress(f"went back to the kept chains of {lowest / dbu:.1f} um, the lowest total")
    arrangement.orders = orders
    choices[:] = best_choices
    return moved


# Ports of the plain stitch

def match_plain_ports(plain_chains, kept, config, in_points, out_points, distance, weight):
    count = len(plain_chains)
    overlap = [[0] * count for _ in range(count)]
    for chain in plain_chains:
        for register in chain.registers:
            home = kept.get(register.name)
            if home is not None:
                overlap[chain.index][home[0]] += 1

    # Weigh the overlap above any count of own ports, so that a tie in the
    # total overlap goes to the assignment that keeps the most own ports.
    cost = [[-(overlap[index][port] * (count + 1) + (port == index)) for port in range(count)]
            for index in range(count)]
    assignment = hungarian(cost)

    # order each chain that changed port between its new ports
    chains = []
    for chain in plain_chains:
        port = assignment[chain.index]
        matched = Chain(port, config.scan_in[port], config.scan_out[port])
        if port == chain.index:
            matched.units = list(chain.units)
        else:
            groups = order_chain(chain.units, in_points[port], out_points[port], distance,
                                 weight)
            keep_sync_inside(groups, distance, in_points[port], weight)
            matched.units = [unit for group in groups for unit in group]
        chains.append(matched)
    chains.sort(key=lambda chain: chain.index)
    matched_overlap = sum(overlap[index][assignment[index]] for index in range(count))
    own_overlap = sum(overlap[index][index] for index in range(count))
    return chains, matched_overlap, own_overlap


# Arrangement from the earlier chains

def match_previous(path, snapshot, library, config, registers, left_off, margin, progress):
    margin = check_margin(margin)
    previous = read_previous(path, snapshot, config)
    previous.kept, previous.dropped = match_members(previous, snapshot, library, registers,
                                                    left_off)
    previous.margin = margin
    progress(f"matched {len(previous.kept)} of {previous.register_count} registers of {path}, "
             f"{len(previous.dropped)} dropped, {len(registers) - len(previous.kept)} new")
    return previous


def arrange_previous(previous, snapshot, config, registers, runs, segment, in_points,
                     out_points, distance, weight, plain_chains, progress):
    path, kept, dropped, margin = previous.path, previous.kept, previous.dropped, previous.margin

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
    opened, gathered = place_new(arrangement, new_units)
    moved, added = rebalance(arrangement, len(registers), kept)
    moved_kept = sum(1 for unit in moved for register in unit.registers
                     if register.name in kept)
    progress(f"placed {sum(unit.size for unit in new_units)} new registers with {gathered} "
             f"moves beside their own clock nets, rebalancing moved {len(moved)} registers "
             f"({moved_kept} kept ones) and opened {opened + added} domain segments")

    # keep or reorder each chain
    def choose(index, earlier=None):
        return Choice(arrangement.orders[index], in_points[index], out_points[index], distance,
                      weight, margin, earlier)

    choices = [choose(index) for index in range(config.chains)]
    plain_cost = total_cost(plain_chains, in_points, out_points, distance, weight)
    plain_wire = sum(path_length(chain.units, in_points[chain.index], out_points[chain.index],
                                 distance) for chain in plain_chains)
    kept_cost = sum(choice.cost for choice in choices)
    progress(f"kept chains cost {kept_cost / snapshot.dbu:.1f} um, a plain stitch "
             f"{plain_cost / snapshot.dbu:.1f} um")

    # exchange registers toward the plain stitch, or take it
    exchanged = exchange(arrangement, choices, choose, plain_chains, plain_cost, margin,
                         snapshot.dbu, progress)
    kept_cost = sum(choice.cost for choice in choices)
    take_plain = kept_cost > plain_cost * (1 + margin / 100)

    # match the plain stitch to the ports by its overlap with the earlier chains
    matched, matched_overlap, own_overlap = match_plain_ports(
        plain_chains, kept, config, in_points, out_points, distance, weight)
    matched_cost = total_cost(matched, in_points, out_points, distance, weight)
    ports_matched = take_plain and matched_cost <= plain_cost * (1 + margin / 100)
    progress(f"the plain stitch holds {own_overlap} kept registers on the chain of their "
             f"earlier scan-in port, and {matched_overlap} with the ports matched by overlap, "
             f"which cost {matched_cost / snapshot.dbu:.1f} um")
    if take_plain:
        chains = matched if ports_matched else plain_chains
    else:
        chains = []
        for index, choice in enumerate(choices):
            chain = Chain(index, config.scan_in[index], config.scan_out[index])
            chain.units = choice.order
            chains.append(chain)

    # compare with the earlier chains
    changed = changed_registers(chains, kept)
    records = []
    for chain, choice in zip(chains, choices):
        arrived, out_of_order = changed[chain.index]
        order = "plain" if take_plain else ("kept" if choice.keep else "reordered")
        records.append({"chain": chain.name, "order": order, "length": chain.length,
                        "kept": sum(1 for register in chain.registers
                                    if register.name in kept),
                        "new": sum(1 for register in chain.registers
                                   if register.name not in kept),
                        "changed": arrived + out_of_order, "changed_chain": arrived,
                        "changed_position": out_of_order,
                        "kept_order_um": round(choice.kept_wire / snapshot.dbu, 1),
                        "fresh_order_um": round(choice.fresh_wire / snapshot.dbu, 1),
                        "kept_order_cost_um": round(choice.kept_cost / snapshot.dbu, 1),
                        "fresh_order_cost_um": round(choice.fresh_cost / snapshot.dbu, 1)})
    reordered = config.chains if take_plain else sum(1 for choice in choices if not choice.keep)
    changed_chain = sum(value[0] for value in changed.values())
    changed_position = sum(value[1] for value in changed.values())
    taken = "plain" if take_plain else "kept"
    progress(f"took the {'plain stitch' if take_plain else 'kept chains'}: "
             f"{config.chains - reordered} chains kept their order within {margin:g}% and "
             f"{reordered} were reordered, {changed_chain + changed_position} kept registers "
             f"changed chain or position")

    final_cost = total_cost(chains, in_points, out_points, distance, weight)
    new = [{"inst": register.name, "chain": chain.name}
           for chain in chains for register in chain.registers if register.name not in kept]
    section = {"scandef": path, "keep_order_margin_pct": margin, "taken": taken,
               "kept_scan_cost_um": round(kept_cost / snapshot.dbu, 1),
               "plain_scan_cost_um": round(plain_cost / snapshot.dbu, 1),
               "chains": records, "dropped": dropped, "new": new}
    figures = {"previous_registers": previous.register_count,
               "previous_lockups": previous.lockup_count,
               "registers_kept": len(kept), "registers_dropped": len(dropped),
               "registers_new": len(new), "registers_renamed": 0,
               "registers_changed": changed_chain + changed_position,
               "registers_changed_chain": changed_chain,
               "registers_changed_position": changed_position,
               "registers_moved_to_balance": len(moved),
               "registers_exchanged": len(exchanged),
               "domain_segments_added": opened + added,
               "chains_kept_order": config.chains - reordered,
               "chains_reordered": reordered,
               "keep_order_margin_pct": margin,
               "scan_cost_um": round(final_cost / snapshot.dbu, 1),
               "kept_scan_cost_um": round(kept_cost / snapshot.dbu, 1),
               "plain_scan_cost_um": round(plain_cost / snapshot.dbu, 1),
               "plain_scan_wire_um": round(plain_wire / snapshot.dbu, 1),
               "plain_stitch_taken": int(take_plain),
               "plain_ports_matched": int(ports_matched),
               "plain_ports_overlap": matched_overlap,
               "plain_ports_own_overlap": own_overlap,
               "plain_ports_cost_um": round(matched_cost / snapshot.dbu, 1)}
    return chains, section, figures


def lockups_removed(previous, lockups):
    now = {(plain(lockup.launch.name), plain(lockup.capture.name)) for lockup in lockups}
    return sum(1 for hop in previous.lockup_hops if hop not in now)


# Reorder against the earlier chains

def reorder_homes(path, snapshot, config, registers):
    previous = read_previous(path, snapshot, config)
    on_chains = {plain(name) for name in registers}
    total = previous.register_count
    missing = sum(1 for names in previous.members for key in names if key not in on_chains)
    if total == 0 or missing == total:
        raise InputError(f"no register of previous SCANDEF {path} is on a chain of the chain "
                         "file")
    if missing > MISSING_SHARE * total:
        raise InputError(f"{missing} of the {total} registers of previous SCANDEF {path} are "
                         f"on no chain of the chain file, more than {MISSING_SHARE:.0%}, so "
                         "the file does not belong to these chains")
    homes = {key: config.scan_in[index]
             for index, names in enumerate(previous.members) for key in names}
    return previous, homes


def reorder_section(previous, chains, config):
    by_port = {chain.scan_in: chain.index for chain in chains}
    on_chains = {plain(register.name): register.name
                 for chain in chains for register in chain.registers}
    kept = {}
    dropped = []
    for index, names in enumerate(previous.members):
        home = by_port.get(config.scan_in[index], -1)
        for rank, key in enumerate(names):
            if key in on_chains:
                kept[on_chains[key]] = (home, rank)
            else:
                dropped.append({"inst": key, "chain": f"chain{index}", "reason": OFF_CHAIN})
    changed = changed_registers(chains, kept)
    records = []
    for chain in chains:
        arrived, out_of_order = changed[chain.index]
        records.append({"chain": chain.name, "length": chain.length,
                        "kept": sum(1 for register in chain.registers
                                    if register.name in kept),
                        "new": sum(1 for register in chain.registers
                                   if register.name not in kept),
                        "changed": arrived + out_of_order, "changed_chain": arrived,
                        "changed_position": out_of_order})
    new = [{"inst": register.name, "chain": chain.name}
           for chain in chains for register in chain.registers if register.name not in kept]
    changed_chain = sum(value[0] for value in changed.values())
    changed_position = sum(value[1] for value in changed.values())
    section = {"scandef": previous.path, "chains": records, "dropped": dropped, "new": new}
    figures = {"previous_registers": previous.register_count, "registers_kept": len(kept),
               "registers_new": len(new), "registers_dropped": len(dropped),
               "registers_changed": changed_chain + changed_position,
               "registers_changed_chain": changed_chain,
               "registers_changed_position": changed_position}
    return section, figures
