"""Scan port matching"""

import itertools
import random

import pytest

from kupang_scan.plan_partition import hungarian


def total(cost, assignment):
    return sum(cost[row][column] for row, column in enumerate(assignment))


def least_total(cost):
    size = len(cost)
    return min(total(cost, permutation) for permutation in itertools.permutations(range(size)))


# Check the matching against every permutation
# Port pairs are matched to chain regions by least total distance, so the
# assignment must reach the brute-force minimum, not only a valid one.
@pytest.mark.parametrize("seed", range(40))
def test_matching_reaches_least_total_distance(seed):
    rng = random.Random(seed)
    size = rng.randint(2, 7)
    cost = [[rng.randint(0, 1000) for _ in range(size)] for _ in range(size)]
    assignment = hungarian(cost)
    print(f"seed {seed}: {size} chains, total {total(cost, assignment)}")
    assert sorted(assignment) == list(range(size))
    assert total(cost, assignment) == least_total(cost)


# Check a case where the nearest port for each chain in turn is not optimal
def test_greedy_trap_is_avoided():
    cost = [[1, 2, 100],
            [2, 100, 100],
            [100, 3, 4]]
    assignment = hungarian(cost)
    assert total(cost, assignment) == least_total(cost) == 2 + 2 + 4


# Check the test itself on a wrong matcher
def test_wrong_matching_is_caught():
    cost = [[1, 2, 100], [2, 100, 100], [100, 3, 4]]
    with pytest.raises(AssertionError):
        assert total(cost, [0, 1, 2]) == least_total(cost)
