# Row capacity

import bisect
from dataclasses import dataclass, field

from .errors import InputError, PlanningError

ROW_WINDOW = 3

# Sites that the legalizer may move a cell sideways by default, so a segment
# may borrow room from segments of nearby rows that lie this close, across a
# macro's halo too.
LEGALIZER_REACH_SITES = 500


@dataclass
class RowSegment:
    row: object
    x0: int
    x1: int
    line: int
    free_sites: int = 0
    demand_sites: int = 0
    new_cells: int = 0
    wider: int = 0
    borrowed: int = 0
    items: list = field(default_factory=list)


def row_segments(snapshot):
    if not snapshot.rows:
        raise InputError(f"snapshot {snapshot.path} has no rows, so row capacity "
                         "cannot be checked")
    site_width = snapshot.site["width"]
    height = snapshot.site["height"]
    blocked = [macro.blocked for macro in snapshot.macros]
    lines = sorted({row.y for row in snapshot.rows})
    line_of = {y: index for index, y in enumerate(lines)}
    segments = []

    for row in snapshot.rows:
        start = row.x
        end = row.x + row.sites * site_width
        cuts = sorted((max(x0, start), min(x1, end)) for x0, y0, x1, y1 in blocked
                      if y0 < row.y + height and y1 > row.y and x0 < end and x1 > start)

        # split rows at macros
        pieces = []
        cursor = start
        for x0, x1 in cuts:
            if x0 > cursor:
                pieces.append((cursor, x0))
            cursor = max(cursor, x1)
        if cursor < end:
            pieces.append((cursor, end))
        for x0, x1 in pieces:
            free = 0
            for g0, g1 in row.free:
                low, high = max(g0, x0), min(g1, x1)
                if high > low:
                    free += (high - low) // site_width
            segments.append(RowSegment(row, x0, x1, line_of[row.y], free))
    return segments, lines


def locate(segments, by_line, lines, x, y):
    index = bisect.bisect_right(lines, y) - 1
    index = min(max(index, 0), len(lines) - 1)
    candidates = by_line.get(index, [])
    for segment in candidates:
        if segment.x0 <= x < segment.x1:
            return segment
    if not candidates:
        candidates = segments
    return min(candidates, key=lambda s: (abs(s.line - index),
                                          0 if s.x0 <= x < s.x1 else min(abs(s.x0 - x), abs(s.x1 - x))))


def check_capacity(snapshot, width_of, swaps, new_cells):
    segments, lines = row_segments(snapshot)
    by_line = {}
    for segment in segments:
        by_line.setdefault(segment.line, []).append(segment)
    site_width = snapshot.site["width"]

    # add up demand per segment
    for register, old, new in swaps:
        extra = width_of(new) - width_of(old)
        if extra <= 0:
            continue
        segment = locate(segments, by_line, lines, register.instance.x, register.instance.y)
        segment.demand_sites += -(-extra // site_width)
        segment.wider += 1
    for name, master, x, y in new_cells:
        segment = locate(segments, by_line, lines, x, y)
        segment.demand_sites += -(-width_of(master) // site_width)
        segment.new_cells += 1

    surplus = {id(segment): segment.free_sites - segment.demand_sites for segment in segments}

    # borrow from nearby segments, those above and below first
    reach = LEGALIZER_REACH_SITES * site_width
    for segment in segments:
        deficit = -surplus[id(segment)]
        if deficit <= 0:
            continue
        nearby = []
        for step in range(ROW_WINDOW + 1):
            for line in {segment.line - step, segment.line + step}:
                for other in by_line.get(line, []):
                    gap = max(0, other.x0 - segment.x1, segment.x0 - other.x1)
                    if other is not segment and gap <= reach:
                        nearby.append((gap, step, other))
        for _, _, other in sorted(nearby, key=lambda item: (item[0], item[1])):
            if deficit <= 0:
                break
            spare = surplus[id(other)]
            if spare <= 0:
                continue
            taken = min(spare, deficit)
            surplus[id(other)] -= taken
            deficit -= taken
            segment.borrowed += taken
        surplus[id(segment)] = -deficit
        if deficit > 0:
            dbu = snapshot.dbu
            raise PlanningError(
                f"row {segment.row.name} segment [{segment.x0 / dbu:.3f}, "
                f"{segment.x1 / dbu:.3f}] um cannot take {segment.new_cells} new cells and "
                f"{segment.wider} wider scan twins: they need {segment.demand_sites} sites, "
                f"and {segment.free_sites + segment.borrowed} are free there and in the "
                f"segments within {ROW_WINDOW} rows and {LEGALIZER_REACH_SITES} sites")
    return sum(segment.demand_sites for segment in segments)


# Free sites of the rows, taken up one new cell at a time. The reorder pass
# places thousands of delay cells, so each one must see the room that the
# cells before it have already used.
class RowRoom:

    def __init__(self, snapshot):
        if not snapshot.rows:
            raise InputError(f"snapshot {snapshot.path} has no rows, so row capacity "
                             "cannot be checked")
        self.site_width = snapshot.site["width"]
        height = snapshot.site["height"]
        blocked = [macro.blocked for macro in snapshot.macros]
        self.lines = sorted({row.y for row in snapshot.rows})
        self.starts = {y: [] for y in self.lines}
        self.gaps = {y: [] for y in self.lines}
        self.orient = {}

        # cut the free gaps at macros and align them to sites
        for row in snapshot.rows:
            self.orient[row.y] = row.orient
            end = row.x + row.sites * self.site_width
            cuts = sorted((x0, x1) for x0, y0, x1, y1 in blocked
                          if y0 < row.y + height and y1 > row.y)
            for g0, g1 in row.free:
                pieces = [(max(g0, row.x), min(g1, end))]
                for x0, x1 in cuts:
                    pieces = [part for low, high in pieces
                              for part in ((low, min(high, x0)), (max(low, x1), high))]
                for low, high in pieces:
                    low = row.x + -(-(low - row.x) // self.site_width) * self.site_width
                    high = row.x + (high - row.x) // self.site_width * self.site_width
                    if high > low:
                        self.gaps[row.y].append([low, high])
        for y in self.lines:
            self.gaps[y].sort()
            self.starts[y] = [gap[0] for gap in self.gaps[y]]

    # Find the free spot nearest (x, y) within reach, by Manhattan distance.
    # With a point to go toward, the spot that adds the least wire on the way
    # there wins, and the distance from (x, y) breaks ties.
    def find(self, x, y, width, reach, toward=None):
        def score(left, line):
            near = abs(left - x) + abs(line - y)
            if toward is None:
                return near
            return (near + abs(toward[0] - left) + abs(toward[1] - line), near)

        best = None
        centre = bisect.bisect_left(self.lines, y)
        for step in (-1, 1):
            index = centre if step == 1 else centre - 1
            while 0 <= index < len(self.lines):
                line = self.lines[index]
                rise = abs(line - y)
                if rise > reach or (toward is None and best is not None and rise >= best[0]):
                    break
                spot = self.nearest_in_row(line, x, width, reach - rise,
                                           None if toward is None else
                                           lambda left, line=line: score(left, line))
                if spot is not None:
                    value = score(spot[0], line)
                    if best is None or value < best[0]:
                        best = (value, line, spot)
                index += step
        return best

    def nearest_in_row(self, line, x, width, reach, score=None):
        gaps = self.gaps[line]
        starts = self.starts[line]
        best = None
        first = max(0, bisect.bisect_right(starts, x - reach - width) - 1)
        for position in range(first, len(gaps)):
            low, high = gaps[position]
            if low > x + reach:
                break
            if high - low < width:
                continue
            aligned = low + (x - low) // self.site_width * self.site_width
            left = min(max(aligned, low), high - width)
            distance = abs(left - x)
            if distance > reach:
                continue
            value = distance if score is None else score(left)
            if best is None or value < best[1]:
                best = (left, value, position)
        return None if best is None else (best[0], best[2])

    # Place a cell of WIDTH at the spot nearest (x, y), or return None.
    def take(self, x, y, width, reach, toward=None):
        found = self.find(x, y, width, reach, toward)
        if found is None:
            return None
        _, line, (left, position) = found
        low, high = self.gaps[line][position]
        pieces = [piece for piece in ([low, left], [left + width, high])
                  if piece[1] > piece[0]]
        self.gaps[line][position:position + 1] = pieces
        self.starts[line][position:position + 1] = [piece[0] for piece in pieces]
        return left, line, self.orient[line]
