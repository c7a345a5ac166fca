# Chain partition

from .errors import InputError, PlanningError
from .geometry import HilbertKey, manhattan
from .plan_model import Unit


def domain_key(domain):
    clock, edge = domain
    return (0 if edge == "fall" else 1, clock)


def build_units(registers, runs, segment_registers):
    units = []
    placed = set()
    if segment_registers:
        units.append(Unit(list(segment_registers), "segment"))
        placed.update(register.name for register in segment_registers)
    for run in runs:
        units.append(Unit(list(run), "sync"))
        placed.update(register.name for register in run)
    for register in registers.values():
        if register.name not in placed:
            units.append(Unit([register]))
    return units


def chain_lengths(total, chains):
    base, extra = divmod(total, chains)
    return base, extra


def check_segment(segment_registers, total, chains):
    base, extra = chain_lengths(total, chains)
    longest = base + (1 if extra else 0)
    if len(segment_registers) > longest:
        raise InputError(f"the segment holds {len(segment_registers)} registers, more than "
                         f"the longest balanced chain ({longest} of {total} registers on "
                         f"{chains} chains)")


def space_order(units, islands, key):
    island_points = {}
    for unit in units:
        island = islands.island_of(unit.middle)
        island_points.setdefault(island, []).append(unit.middle)
    island_rank = {}
    for island, points in island_points.items():
        centre = (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))
        island_rank[island] = key(centre)
    return sorted(units, key=lambda unit: (island_rank[islands.island_of(unit.middle)],
                                           key(unit.middle)))


def cut_sequence(sequence, chains, total):
    base, extra = chain_lengths(total, chains)

    # reserve long chains
    big = {id(unit) for unit in sequence if unit.size == base + 1 and unit.size > 1}
    if len(big) > extra:
        raise PlanningError(f"{len(big)} units of {base + 1} registers need a chain each, "
                            f"but only {extra} chains are that long")
    long_left = extra
    groups = []
    pending = []
    queue = list(reversed(sequence))

    for index in range(chains):
        head = pending[0] if pending else (queue[-1] if queue else None)
        if head is not None and id(head) in big and long_left:
            quota = base + 1
            big.discard(id(head))
        elif long_left > len(big):
            quota = base + 1
        else:
            quota = base
        if quota > base:
            long_left -= 1
        group = []
        room = quota

        # place deferred units first
        still = []
        for unit in pending:
            if unit.size <= room:
                group.append(unit)
                room -= unit.size
            else:
                still.append(unit)
        pending = still

        while room > 0 and queue:
            unit = queue.pop()
            if unit.size <= room:
                group.append(unit)
                room -= unit.size
            else:
                pending.append(unit)
        if room > 0 and pending:
            group, pending = evict_for(group, pending, room)
            room = quota - sum(unit.size for unit in group)
        if room:
            raise PlanningError(f"chain {index} cannot be filled to {quota} registers "
                                "without splitting a synchronizer or the segment")
        groups.append(group)

    if queue or pending:
        raise PlanningError("the chains cannot take every unit without splitting a "
                            "synchronizer or the segment")
    return groups


def evict_for(group, pending, room):
    for unit in list(pending):
        need = unit.size - room
        singles = [item for item in group if item.size == 1]
        if len(singles) < need:
            continue
        handed = singles[-need:]
        group = [item for item in group if item not in handed] + [unit]
        pending = [item for item in pending if item is not unit] + handed
        return group, pending
    return group, pending


def partition(units, chains, islands, core):
    key = HilbertKey(core)
    total = sum(unit.size for unit in units)
    domains = sorted({register.domain for unit in units for register in unit.registers},
                     key=domain_key)
    sequence = []
    for domain in domains:
        ordered = space_order([unit for unit in units if unit.domain == domain], islands, key)

        # run each domain from the end nearest the previous one
        if sequence and ordered:
            last = sequence[-1].exit
            if manhattan(last, ordered[-1].entry) < manhattan(last, ordered[0].entry):
                ordered.reverse()
        sequence += ordered
    return cut_sequence(sequence, chains, total), domains


def hungarian(cost):
    size = len(cost)
    infinity = float("inf")
    u = [0.0] * (size + 1)
    v = [0.0] * (size + 1)
    match = [0] * (size + 1)
    way = [0] * (size + 1)
    for row in range(1, size + 1):
        match[0] = row
        column = 0
        least = [infinity] * (size + 1)
        used = [False] * (size + 1)
        while True:
            used[column] = True
            current = match[column]
            delta = infinity
            chosen = 0
            for j in range(1, size + 1):
                if used[j]:
                    continue
                reduced = cost[current - 1][j - 1] - u[current] - v[j]
                if reduced < least[j]:
                    least[j] = reduced
                    way[j] = column
                if least[j] < delta:
                    delta = least[j]
                    chosen = j
            for j in range(size + 1):
                if used[j]:
                    u[match[j]] += delta
                    v[j] -= delta
                else:
                    least[j] -= delta
            column = chosen
            if match[column] == 0:
                break
        while True:
            previous = way[column]
            match[column] = match[previous]
            column = previous
            if column == 0:
                break
    assignment = [0] * size
    for column in range(1, size + 1):
        assignment[match[column] - 1] = column - 1
    return assignment


def bounding_box(registers):
    xs = [register.point[0] for register in registers]
    ys = [register.point[1] for register in registers]
    return (min(xs), min(ys), max(xs), max(ys))


def match_ports(groups, domains, in_points, out_points, distance):
    order = {domain: index for index, domain in enumerate(domains)}
    cost = []
    for group in groups:
        registers = [register for unit in group for register in unit.registers]
        if not registers:
            cost.append([0.0] * len(in_points))
            continue
        first = min(order[register.domain] for register in registers)
        last = max(order[register.domain] for register in registers)
        entry = bounding_box([r for r in registers if order[r.domain] == first])
        exit_box = bounding_box([r for r in registers if order[r.domain] == last])
        cost.append([distance.to_box(in_points[pair], entry) + distance.to_box(out_points[pair], exit_box)
                     for pair in range(len(in_points))])
    return hungarian(cost)
