# Move cap of the incremental stitch's gathering

from types import SimpleNamespace

from kupang_scan import plan_previous


def unit(name, net):
    return SimpleNamespace(name=name, kind="single", size=1, domain=("clk", "rise"),
                           head=((0, 0), net), tail=((0, 0), net))


def test_gathering_stops_at_four_moves_a_new_register_and_ten(monkeypatch):
    # Report a gain for every relocation, as a broken cost would
    kept = [unit(f"kept{index}", "a") for index in range(6)]
    new = [unit(f"new{index}", "b") for index in range(3)]
    order = kept[:3] + new + kept[3:]
    arrangement = SimpleNamespace(orders=[list(order)])
    calls = []

    def always_better(arrangement, index, start, end):
        calls.append((start, end))
        return list(arrangement.orders[index])

    monkeypatch.setattr(plan_previous, "best_relocation", always_better)
    moves = plan_previous.gather_new(arrangement, 0, {id(item) for item in new})
    print(f"gathering took {moves} moves for {len(new)} new registers")
    assert moves == 4 * len(new) + 10
    assert len(calls) == moves


def test_gathering_ends_when_no_move_lowers_the_cost(monkeypatch):
    new = [unit("new0", "b")]
    arrangement = SimpleNamespace(orders=[[unit("kept0", "a")] + new])
    monkeypatch.setattr(plan_previous, "best_relocation", lambda *args: None)
    assert plan_previous.gather_new(arrangement, 0, {id(item) for item in new}) == 0
