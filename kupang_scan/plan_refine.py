# Boundary refinement

from .geometry import BucketGrid
from .plan_order import hop_cost, order_units

NEIGHBOURS = 8
PASSES = 3


class GroupView:

    def __init__(self, chain, groups, index, in_point, out_point):
        self.chain = chain
        self.groups = groups
        self.index = index
        self.in_point = in_point
        self.out_point = out_point
        self.reindex()

    @property
    def units(self):
        return self.groups[self.index]

    def reindex(self):
        self.position = {id(unit): i for i, unit in enumerate(self.units)}

    def before(self):
        if self.index > 0:
            return self.groups[self.index - 1][-1].tail
        return self.in_point, None

    def after(self):
        if self.index + 1 < len(self.groups):
            return self.groups[self.index + 1][0].head
        return self.out_point, None

    def neighbours_of(self, i):
        units = self.units
        previous = units[i - 1].tail if i > 0 else self.before()
        following = units[i + 1].head if i + 1 < len(units) else self.after()
        return previous, following

    def slots(self, around):
        units = self.units
        found = {}
        for unit in around:
            i = self.position.get(id(unit))
            if i is None:
                continue
            for slot in (i, i + 1):
                if slot in found:
                    continue
                left = units[slot - 1] if slot > 0 else None
                right = units[slot] if slot < len(units) else None
                found[slot] = (left, right)
        return found


def removal_gain(view, unit, cost):
    i = view.position[id(unit)]
    previous, following = view.neighbours_of(i)
    return cost(previous, unit.head) + cost(unit.tail, following) - cost(previous, following)


def best_insertion(view, unit, around, avoid, cost):
    best = None
    for slot, (left, right) in view.slots(around).items():
        if left is avoid or right is avoid:
            continue
        left_end = left.tail if left is not None else view.before()
        right_end = right.head if right is not None else view.after()
        added = cost(left_end, unit.head) + cost(unit.tail, right_end) - cost(left_end, right_end)
        if best is None or added < best[0]:
            best = (added, slot)
    return best


def refine_domain(views, cost):
    singles = [unit for view in views for unit in view.units if unit.kind == "single"]
    if len(singles) < 2:
        return 0, set()
    owner = {}
    for view in views:
        for unit in view.units:
            owner[id(unit)] = view
    points = [unit.entry for unit in singles]
    grid = BucketGrid(points)
    near = [[singles[j] for j in grid.nearest(points[i], NEIGHBOURS, skip=i)]
            for i in range(len(singles))]
    near_of = {id(unit): near[i] for i, unit in enumerate(singles)}
    moved = 0
    touched = set()

    for _ in range(PASSES):
        changed = 0
        for x in singles:
            home = owner[id(x)]
            across = [unit for unit in near_of[id(x)] if owner[id(unit)] is not home]
            if not across:
                continue
            best = None
            for other in {id(owner[id(unit)]): owner[id(unit)] for unit in across}.values():
                local = [unit for unit in across if owner[id(unit)] is other]
                gain_x = removal_gain(home, x, cost)
                insert_x = best_insertion(other, x, local, None, cost)
                if insert_x is None:
                    continue

                # pick a register to return
                candidates = {}
                for unit in local:
                    candidates[id(unit)] = unit
                    for further in near_of.get(id(unit), []):
                        if owner[id(further)] is other and further.kind == "single":
                            candidates[id(further)] = further
                for y in candidates.values():
                    left, right = other_slot_units(other, insert_x[1])
                    if left is y or right is y:
                        continue
                    home_near = [unit for unit in near_of.get(id(y), [])
                                 if owner[id(unit)] is home and unit is not x]
                    if not home_near:
                        continue
                    insert_y = best_insertion(home, y, home_near, x, cost)
                    if insert_y is None:
                        continue
                    gain = (gain_x - insert_x[0] + removal_gain(other, y, cost)
                            - insert_y[0])
                    if gain > 0 and (best is None or gain > best[0]):
                        best = (gain, other, insert_x[1], y, insert_y[1])
            if best is None:
                continue
            _, other, slot_x, y, slot_y = best
            exchange(home, x, slot_y, y, other, slot_x)
            owner[id(x)] = other
            owner[id(y)] = home
            touched.update((id(home), id(other)))
            changed += 1
        moved += 2 * changed
        if not changed:
            break
    return moved, touched


def other_slot_units(view, slot):
    units = view.units
    left = units[slot - 1] if slot > 0 else None
    right = units[slot] if slot < len(units) else None
    return left, right


def exchange(home, x, slot_y, y, other, slot_x):
    home_units = home.units
    other_units = other.units
    anchor_y = other_slot_units(home, slot_y)
    anchor_x = other_slot_units(other, slot_x)
    home_units.remove(x)
    other_units.remove(y)
    place(home_units, y, anchor_y)
    place(other_units, x, anchor_x)
    home.reindex()
    other.reindex()


def place(units, unit, anchors):
    left, right = anchors
    if left is not None:
        units.insert(units.index(left) + 1, unit)
    elif right is not None:
        units.insert(units.index(right), unit)
    else:
        units.append(unit)


def refine_boundaries(chains, ordered, in_points, out_points, distance, weight=0):
    cost = hop_cost(distance, weight)
    views_by_domain = {}
    for chain in chains:
        groups = ordered[chain.index]
        for index, group in enumerate(groups):
            view = GroupView(chain, groups, index, in_points[chain.index],
                             out_points[chain.index])
            views_by_domain.setdefault(group[0].domain, []).append(view)

    moved = 0
    for views in views_by_domain.values():
        if len(views) < 2:
            continue
        count, touched = refine_domain(views, cost)
        moved += count

        # reorder the changed runs
        for view in views:
            if id(view) in touched:
                start, start_net = view.before()
                end, end_net = view.after()
                view.groups[view.index] = order_units(view.units, start, end, distance,
                                                      keep_order=True, weight=weight,
                                                      start_net=start_net, end_net=end_net)
    return moved
