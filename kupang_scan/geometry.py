# Placement geometry

import bisect
import math
from collections import deque

MACRO_PENALTY_UM = 20.0


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def crosses(a, b, rect):
    x0, y0, x1, y1 = rect
    ax, ay = a
    dx = b[0] - ax
    dy = b[1] - ay
    low, high = 0.0, 1.0

    # clip against each slab
    for start, delta, lower, upper in ((ax, dx, x0, x1), (ay, dy, y0, y1)):
        if delta == 0:
            if start <= lower or start >= upper:
                return False
            continue
        t_lower = (lower - start) / delta
        t_upper = (upper - start) / delta
        if t_lower > t_upper:
            t_lower, t_upper = t_upper, t_lower
        low = max(low, t_lower)
        high = min(high, t_upper)
        if low >= high:
            return False

    # A segment that runs along an edge only touches the rectangle.
    middle = (low + high) / 2
    mx = ax + dx * middle
    my = ay + dy * middle
    return x0 < mx < x1 and y0 < my < y1


class Distance:

    def __init__(self, rects, dbu):
        self.rects = [tuple(rect) for rect in rects]
        self.penalty = MACRO_PENALTY_UM * dbu

    def __call__(self, a, b):
        ax, ay = a
        bx, by = b
        length = abs(ax - bx) + abs(ay - by)
        if not self.rects:
            return length
        left, right = (ax, bx) if ax < bx else (bx, ax)
        bottom, top = (ay, by) if ay < by else (by, ay)
        for rect in self.rects:
            if rect[0] >= right or rect[2] <= left or rect[1] >= top or rect[3] <= bottom:
                if not (rect[0] < ax < rect[2] and rect[1] < ay < rect[3]):
                    continue
            if crosses(a, b, rect):
                length += self.penalty
        return length

    def to_box(self, a, box):
        x0, y0, x1, y1 = box
        nearest = (min(max(a[0], x0), x1), min(max(a[1], y0), y1))
        return self(a, nearest)


class Islands:

    def __init__(self, core, rects):
        self.core = core
        cx0, cy0, cx1, cy1 = core
        clipped = []
        for x0, y0, x1, y1 in rects:
            x0, y0, x1, y1 = max(x0, cx0), max(y0, cy0), min(x1, cx1), min(y1, cy1)
            if x0 < x1 and y0 < y1:
                clipped.append((x0, y0, x1, y1))
        self.rects = clipped
        self.xs = sorted({cx0, cx1} | {r[0] for r in clipped} | {r[2] for r in clipped})
        self.ys = sorted({cy0, cy1} | {r[1] for r in clipped} | {r[3] for r in clipped})
        columns = len(self.xs) - 1
        rows = len(self.ys) - 1

        # mark blocked grid cells
        blocked = [[False] * rows for _ in range(columns)]
        for x0, y0, x1, y1 in clipped:
            for i in range(bisect.bisect_left(self.xs, x0), bisect.bisect_left(self.xs, x1)):
                for j in range(bisect.bisect_left(self.ys, y0), bisect.bisect_left(self.ys, y1)):
                    blocked[i][j] = True
        self.blocked = blocked

        # label the free cells
        label = [[-1] * rows for _ in range(columns)]
        count = 0
        for i in range(columns):
            for j in range(rows):
                if blocked[i][j] or label[i][j] >= 0:
                    continue
                label[i][j] = count
                queue = deque([(i, j)])
                while queue:
                    ci, cj = queue.popleft()
                    for ni, nj in ((ci + 1, cj), (ci - 1, cj), (ci, cj + 1), (ci, cj - 1)):
                        if 0 <= ni < columns and 0 <= nj < rows and not blocked[ni][nj] \
                                and label[ni][nj] < 0:
                            label[ni][nj] = count
                            queue.append((ni, nj))
                count += 1
        self.label = label
        self.count = count

    def cell_of(self, point):
        i = min(max(bisect.bisect_right(self.xs, point[0]) - 1, 0), len(self.xs) - 2)
        j = min(max(bisect.bisect_right(self.ys, point[1]) - 1, 0), len(self.ys) - 2)
        return i, j

    def island_of(self, point):
        i, j = self.cell_of(point)
        if self.label[i][j] >= 0:
            return self.label[i][j]

        # A point under a halo belongs to the nearest free cell.
        best = None
        for ci, column in enumerate(self.label):
            for cj, value in enumerate(column):
                if value < 0:
                    continue
                x = min(max(point[0], self.xs[ci]), self.xs[ci + 1])
                y = min(max(point[1], self.ys[cj]), self.ys[cj + 1])
                gap = abs(x - point[0]) + abs(y - point[1])
                if best is None or gap < best[0]:
                    best = (gap, value)
        return best[1] if best else 0


def hilbert_index(order, x, y):
    index = 0
    side = 1 << (order - 1)
    while side > 0:
        rx = 1 if x & side else 0
        ry = 1 if y & side else 0
        index += side * side * ((3 * rx) ^ ry)
        if ry == 0:
            if rx == 1:
                x = side - 1 - x
                y = side - 1 - y
            x, y = y, x
        side >>= 1
    return index


class HilbertKey:
    def __init__(self, area, order=16):
        self.x0, self.y0, x1, y1 = area
        self.order = order
        span = max(x1 - self.x0, y1 - self.y0, 1)
        self.scale = ((1 << order) - 1) / span

    def __call__(self, point):
        limit = (1 << self.order) - 1
        x = min(max(int((point[0] - self.x0) * self.scale), 0), limit)
        y = min(max(int((point[1] - self.y0) * self.scale), 0), limit)
        return hilbert_index(self.order, x, y)


class BucketGrid:

    def __init__(self, points, per_bucket=4):
        self.points = points
        if not points:
            self.size = 1
            self.x0 = self.y0 = 0
            self.buckets = {}
            return
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        self.x0, self.y0 = min(xs), min(ys)
        width = max(max(xs) - self.x0, 1)
        height = max(max(ys) - self.y0, 1)
        cells = max(len(points) / per_bucket, 1)
        self.size = max(int(math.sqrt(width * height / cells)), 1)
        self.buckets = {}
        for index, p in enumerate(points):
            self.buckets.setdefault(self.key(p), []).append(index)
        self.columns = width // self.size + 1
        self.rows = height // self.size + 1

    def key(self, p):
        return ((p[0] - self.x0) // self.size, (p[1] - self.y0) // self.size)

    def remove(self, index):
        bucket = self.buckets.get(self.key(self.points[index]))
        if bucket:
            bucket.remove(index)

    def ring(self, center, radius):
        ci, cj = center
        if radius == 0:
            yield (ci, cj)
            return
        for i in range(ci - radius, ci + radius + 1):
            yield (i, cj - radius)
            yield (i, cj + radius)
        for j in range(cj - radius + 1, cj + radius):
            yield (ci - radius, j)
            yield (ci + radius, j)

    def nearest(self, p, count=1, skip=None):
        if not self.buckets:
            return []
        center = self.key(p)
        found = []
        limit = max(self.columns, self.rows) + abs(center[0]) + abs(center[1]) + 1
        radius = 0
        while radius <= limit:
            for cell in self.ring(center, radius):
                for index in self.buckets.get(cell, ()):
                    if index != skip:
                        q = self.points[index]
                        found.append((abs(q[0] - p[0]) + abs(q[1] - p[1]), index))
            # stop once no outer bucket can be nearer
            if len(found) >= count:
                found.sort()
                if found[count - 1][0] <= radius * self.size:
                    break
            radius += 1
        found.sort()
        return [index for _, index in found[:count]]
