# Chain ordering

from collections import deque

from .errors import PlanningError
from .geometry import BucketGrid
from .plan_partition import domain_key

NEIGHBOURS = 8
OR_CHUNK = 3

# A hop between two clock nets of the placed database is charged one delay
# cell of the reorder pass, because the clock tree later gives the two nets
# their own subtrees and the skew between them most often needs one.
CLOCK_NET_WEIGHT_UM = 10.0


def clock_net_weight(dbu):
    return round(CLOCK_NET_WEIGHT_UM * dbu)


def hop_cost(distance, weight):
    # An end without a net (a port or a group centre) is never charged.
    def cost(launch, capture):
        value = distance(launch[0], capture[0])
        if weight and launch[1] and capture[1] and launch[1] != capture[1]:
            value += weight
        return value
    return cost


# Nodes that hold several registers keep their direction, so no move may
# reverse a stretch of the path that contains one.
class PathOptimizer:
    def __init__(self, entries, exits, start, end, distance, weight=0, entry_nets=None,
                 exit_nets=None, start_net=None, end_net=None):
        count = len(entries)
        self.count = count
        self.start_id = count
        self.end_id = count + 1
        self.entry = list(entries) + [start, end]
        self.exit = list(exits) + [start, end]
        self.entry_net = list(entry_nets or [None] * count) + [start_net, end_net]
        self.exit_net = list(exit_nets or [None] * count) + [start_net, end_net]
        self.weight = weight
        self.blocks = [i for i in range(count) if entries[i] != exits[i]]
        self.block_set = set(self.blocks)
        self.distance = distance
        self.cache = {}
        middles = [((a[0] + b[0]) // 2, (a[1] + b[1]) // 2) for a, b in zip(entries, exits)]
        grid = BucketGrid(middles)
        self.neighbours = [grid.nearest(middles[i], NEIGHBOURS, skip=i) for i in range(count)]
        self.path = []
        self.position = []

    def cost(self, u, v):
        key = (u, v)
        value = self.cache.get(key)
        if value is None:
            value = self.distance(self.exit[u], self.entry[v])
            launch, capture = self.exit_net[u], self.entry_net[v]
            if launch and capture and launch != capture:
                value += self.weight
            self.cache[key] = value
        return value

    def nearest_neighbour(self):
        grid = BucketGrid(self.entry[:self.count])
        path = [self.start_id]
        for _ in range(self.count):
            # take the cheapest of the nearest few
            last = path[-1]
            candidates = grid.nearest(self.exit[last], NEIGHBOURS)
            chosen = min(candidates, key=lambda node: self.cost(last, node))
            grid.remove(chosen)
            path.append(chosen)
        path.append(self.end_id)
        self.set_path(path)

    def set_path(self, path):
        self.path = path
        self.position = [0] * (self.count + 2)
        for index, node in enumerate(path):
            self.position[node] = index

    def length(self):
        return sum(self.cost(self.path[i], self.path[i + 1]) for i in range(len(self.path) - 1))

    def has_block(self, low, high):
        position = self.position
        for block in self.blocks:
            if low <= position[block] <= high:
                return True
        return False

    def reverse(self, low, high):
        path = self.path
        path[low:high + 1] = path[low:high + 1][::-1]
        position = self.position
        for index in range(low, high + 1):
            position[path[index]] = index

    def two_opt(self, a):
        path, position, cost = self.path, self.position, self.cost
        i = position[a]

        # try the successor side
        b = path[i + 1]
        ab = cost(a, b)
        for c in self.neighbours[a]:
            j = position[c]
            if j > i:
                e = path[j + 1]
                gain = ab + cost(c, e) - cost(a, c) - cost(b, e)
                if gain > 0 and not self.has_block(i + 1, j):
                    self.reverse(i + 1, j)
                    return (a, b, c, e)
            elif j < i:
                d = path[j + 1]
                gain = cost(c, d) + ab - cost(c, a) - cost(d, b)
                if gain > 0 and not self.has_block(j + 1, i):
                    self.reverse(j + 1, i)
                    return (a, b, c, d)

        # try the predecessor side
        p = path[i - 1]
        pa = cost(p, a)
        for c in self.neighbours[a]:
            j = position[c]
            if j < i:
                q = path[j - 1]
                gain = cost(q, c) + pa - cost(q, p) - cost(c, a)
                if gain > 0 and not self.has_block(j, i - 1):
                    self.reverse(j, i - 1)
                    return (a, p, c, q)
            elif j > i:
                q = path[j - 1]
                gain = pa + cost(q, c) - cost(p, q) - cost(a, c)
                if gain > 0 and not self.has_block(i, j - 1):
                    self.reverse(i, j - 1)
                    return (a, p, c, q)
        return None

    def or_opt(self, a):
        path, position, cost = self.path, self.position, self.cost
        i = position[a]
        last_index = len(path) - 2
        for size in range(1, OR_CHUNK + 1):
            if i + size - 1 > last_index:
                break
            chunk = path[i:i + size]
            first, last = chunk[0], chunk[-1]
            p = path[i - 1]
            q = path[i + size]
            removal = cost(p, first) + cost(last, q) - cost(p, q)
            if removal <= 0:
                continue
            reversible = not any(node in self.block_set for node in chunk)
            inside = set(chunk)
            best = None
            for c in self.neighbours[first] + self.neighbours[last]:
                if c in inside:
                    continue
                j = position[c]
                for x, y in ((c, path[j + 1]), (path[j - 1], c)):
                    if x in inside or y in inside:
                        continue
                    base = cost(x, y)
                    forward = cost(x, first) + cost(last, y) - base
                    if removal - forward > 0 and (best is None or forward < best[0]):
                        best = (forward, x, False)
                    if reversible:
                        backward = cost(x, last) + cost(first, y) - base
                        if removal - backward > 0 and (best is None or backward < best[0]):
                            best = (backward, x, True)
            if best is None:
                continue
            _, x, flip = best
            moved = chunk[::-1] if flip else chunk
            target = position[x]
            del path[i:i + size]
            insert_at = target + 1 if target < i else target - size + 1
            path[insert_at:insert_at] = moved
            low = min(i, insert_at)
            high = max(i + size, insert_at + size)
            for index in range(low, min(high, len(path))):
                position[path[index]] = index
            return (a, p, q, x, path[insert_at + size])
        return None

    def improve(self, budget=None):
        queue = deque(range(self.count))
        queued = [True] * (self.count + 2)
        moves = 0
        limit = budget if budget is not None else 60 * self.count + 1000
        while queue and moves < limit:
            a = queue.popleft()
            queued[a] = False
            touched = self.two_opt(a) or self.or_opt(a)
            if touched:
                moves += 1
                for node in touched:
                    if node < self.count and not queued[node]:
                        queued[node] = True
                        queue.append(node)
        return moves

    def solve(self, keep_order=False):
        if self.count == 0:
            return []
        if keep_order:
            self.set_path([self.start_id] + list(range(self.count)) + [self.end_id])
        else:
            self.nearest_neighbour()
        self.improve()
        return self.path[1:-1]


def order_units(units, start, end, distance, keep_order=False, weight=0, start_net=None,
                end_net=None):
    if len(units) <= 1:
        return list(units)
    optimizer = PathOptimizer([unit.entry for unit in units], [unit.exit for unit in units],
                              start, end, distance, weight,
                              [unit.head[1] for unit in units], [unit.tail[1] for unit in units],
                              start_net, end_net)
    return [units[index] for index in optimizer.solve(keep_order)]


def group_by_domain(units):
    groups = {}
    for unit in units:
        groups.setdefault(unit.domain, []).append(unit)
    return [groups[domain] for domain in sorted(groups, key=domain_key)]


def centre(units):
    points = [register.point for unit in units for register in unit.registers]
    return (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))


def order_chain(units, scan_in_point, scan_out_point, distance, weight=0, keep_order=False):
    groups = group_by_domain(units)
    ordered = []
    start, start_net = scan_in_point, None
    for index, group in enumerate(groups):
        end = centre(groups[index + 1]) if index + 1 < len(groups) else scan_out_point
        group_order = order_units(group, start, end, distance, keep_order=keep_order,
                                  weight=weight, start_net=start_net)
        ordered.append(group_order)
        start, start_net = group_order[-1].tail
    return ordered


def keep_sync_inside(groups, distance, start_point=None, weight=0):
    cost = hop_cost(distance, weight)
    last_group = groups[-1]
    if not any(unit.kind != "sync" for unit in last_group):
        if last_group[-1].kind == "sync":
            raise PlanningError(f"the chain that holds synchronizer "
                                f"{last_group[-1].registers[0].name} has no other register "
                                "of its domain to end on")
        return
    while last_group[-1].kind == "sync":
        unit = last_group.pop()

        # put the run where it adds least, ahead of the last other register
        last_other = max(index for index, item in enumerate(last_group) if item.kind != "sync")
        best = None
        for slot in range(last_other + 1):
            if slot:
                before = last_group[slot - 1].tail
            elif len(groups) > 1:
                before = groups[-2][-1].tail
            elif start_point is not None:
                before = (start_point, None)
            else:
                before = None
            after = last_group[slot].head
            added = cost(unit.tail, after)
            if before is not None:
                added += cost(before, unit.head) - cost(before, after)
            if best is None or added < best[0]:
                best = (added, slot)
        last_group.insert(best[1], unit)


# Cost of a path as the stitch orders it, with the clock-net weight
def path_cost(units, start, end, distance, weight):
    cost = hop_cost(distance, weight)
    total = 0
    point = (start, None)
    for unit in units:
        total += cost(point, unit.head)
        registers = unit.registers
        for a, b in zip(registers, registers[1:]):
            total += cost((a.point, a.clock_net), (b.point, b.clock_net))
        point = unit.tail
    return total + cost(point, (end, None))


# Measure wire by distance alone, without the clock-net weight
def path_length(units, start, end, distance):
    total = 0
    point = start
    for unit in units:
        total += distance(point, unit.entry)
        registers = unit.registers
        for a, b in zip(registers, registers[1:]):
            total += distance(a.point, b.point)
        point = unit.exit
    return total + distance(point, end)
