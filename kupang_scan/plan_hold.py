# Shift hold model

import itertools
import math

from .errors import InputError

# Fewer measured hops than this give no slope, only a mean.
FIT_MINIMUM = 5

# The timer's early and late derates, applied to delay cells the planner adds.
EARLY_DERATE = 0.95
LATE_DERATE = 1.05

# Count a delay cell at 90% of its table delay when sizing, because one in
# place came out 10% to 25% short of the table on the development block.
DELAY_RESERVE = 0.9

# Predict an unmeasured hop this many residual spreads short of the fit,
# because the planner picks the hops that the fit favours.
GUARD_SPREADS = 2.0


def arrival(instance, corner):
    values = instance.arrival or {}
    value = values.get(corner)
    return float(value) if value is not None else None


class LineFit:

    def __init__(self, points, rising=True):
        groups = sorted({group for group, _, _ in points})
        self.count = len(points)
        self.slope = 0.0
        self.intercepts = {}
        self.rms = {}
        self.counts = {group: sum(1 for item in points if item[0] == group) for group in groups}
        if not points:
            return
        means = {}
        for group in groups:
            members = [(x, y) for item_group, x, y in points if item_group == group]
            means[group] = (sum(x for x, _ in members) / len(members),
                            sum(y for _, y in members) / len(members))

        # Share one slope between the groups, each with its own intercept.
        # A slope of the wrong sign would make a longer wire faster, so it is taken as flat.
        spread = sum((x - means[group][0]) ** 2 for group, x, _ in points)
        if len(points) >= FIT_MINIMUM and spread > 0:
            slope = sum((x - means[group][0]) * (y - means[group][1])
                        for group, x, y in points) / spread
            self.slope = max(0.0, slope) if rising else min(0.0, slope)
        for group in groups:
            mean_x, mean_y = means[group]
            self.intercepts[group] = mean_y - self.slope * mean_x
            residuals = [y - self(group, x) for item_group, x, y in points if item_group == group]
            self.rms[group] = math.sqrt(sum(value ** 2 for value in residuals) / len(residuals))

    def __call__(self, group, x):
        if group in self.intercepts:
            intercept = self.intercepts[group]
        elif self.intercepts:
            intercept = min(self.intercepts.values())
        else:
            intercept = 0.0
        return intercept + self.slope * x

    def spread(self, group):
        if group in self.rms:
            return self.rms[group]
        return max(self.rms.values()) if self.rms else 0.0

    def describe(self):
        return {"points": self.count, "slope_ns_per_um": round(self.slope, 6),
                "groups": {group: {"points": self.counts[group],
                                   "intercept_ns": round(self.intercepts[group], 4),
                                   "rms_ns": round(self.rms[group], 4)}
                           for group in self.intercepts}}


# Hold and setup slack of a hop that the timer has not seen are the skew
# between the two clock pins plus a data delay that grows with the wire. Two
# registers on one clock leaf net share all of the tree, so the derates cancel
# and they get an intercept of their own.
class HoldModel:

    def __init__(self, samples, period_ns):
        self.period = period_ns
        self.hold = LineFit([(group, length, hold + skew_fast)
                             for group, length, hold, _, skew_fast, _ in samples
                             if hold is not None])
        self.setup = LineFit([(group, length, setup - skew_slow)
                              for group, length, _, setup, _, skew_slow in samples
                              if setup is not None], rising=False)

    # A half-cycle hop is far from both limits, so its skew is left out. The
    # arrival of a falling edge also counts the half period, depending on the pin.
    # An unmeasured hop is predicted one residual spread short of the fit.
    def predict(self, launch, capture, length_um, half_cycle=False, same_clock_pin=False):
        group = "leaf" if same_clock_pin or same_leaf(launch, capture) else "tree"
        if same_clock_pin or half_cycle:
            skew_fast = skew_slow = 0.0
        else:
            skew_fast = self.skew(launch.instance, capture.instance, "fast")
            skew_slow = self.skew(launch.instance, capture.instance, "slow")
        hold = self.hold(group, length_um) - skew_fast - GUARD_SPREADS * self.hold.spread(group)
        setup = (self.setup(group, length_um) + skew_slow
                 - GUARD_SPREADS * self.setup.spread(group))
        if half_cycle:
            hold += self.period / 2
            setup -= self.period / 2
        return hold, setup

    @staticmethod
    def skew(launch, capture, corner):
        launch_at = arrival(launch, corner)
        capture_at = arrival(capture, corner)
        if launch_at is None or capture_at is None:
            return 0.0
        return capture_at - launch_at

    def describe(self):
        return {"hold": self.hold.describe(), "setup": self.setup.describe()}


def same_leaf(launch, capture):
    if launch is None or capture is None:
        return False
    return bool(launch.clock_net) and launch.clock_net == capture.clock_net


def sample(launch, capture, length_um, hold, setup):
    group = "leaf" if same_leaf(launch, capture) else "tree"
    return (group, length_um, hold, setup, HoldModel.skew(launch.instance, capture.instance, "fast"),
            HoldModel.skew(launch.instance, capture.instance, "slow"))


class DelaySizer:

    def __init__(self, library):
        timing = library.get("delay_timing")
        if not timing:
            raise InputError("the scan library has no delay cell timing, which the reorder "
                             "pass derives from the fast and slow Liberty")
        self.cells = [(name, timing[name]["fast_ns"] * EARLY_DERATE * DELAY_RESERVE,
                       timing[name]["slow_ns"] * LATE_DERATE)
                      for name in library["delay"] if name in timing]
        if not self.cells:
            raise InputError("no delay cell of the scan library is timed")
        self.options = []
        for size in (1, 2):
            for combination in itertools.combinations_with_replacement(self.cells, size):
                fast = sum(cell[1] for cell in combination)
                slow = sum(cell[2] for cell in combination)
                # put the fastest cell first, as the only load on the functional net
                names = [cell[0] for cell in sorted(combination, key=lambda cell: cell[1])]
                self.options.append((fast, size, slow, names))
        self.options.sort()
        self.capacity = max(option[0] for option in self.options)

    # Take the least delay that covers the deficit, so the slow corner loses least.
    def choose(self, deficit):
        for fast, size, slow, names in self.options:
            if fast >= deficit:
                return names, fast, slow
        return None

    # List every choice that covers the deficit, least delay first.
    def covering(self, deficit):
        return [(names, fast, slow) for fast, _, slow, names in self.options if fast >= deficit]
