# Netlist drop on a synthetic block

import random

from synthetic import ROW, SITE


def drop(block, gone=0, added=0, jitter_um=0.0, seed=11, clock="clk_core"):
    pick = random.Random(seed)
    bulk = [entry["name"] for entry in block.instances
            if entry["name"].startswith(("u_core.r_reg", "u_tx.t_reg"))]
    removed = set(pick.sample(bulk, gone))
    block.instances = [entry for entry in block.instances if entry["name"] not in removed]
    for name in removed:
        block.nets.pop(f"{name}_d", None)
        block.nets.pop(f"{name}_q", None)

    # move every register a few rows and sites
    steps_x = int(jitter_um * 1000 // SITE)
    steps_y = int(jitter_um * 1000 // ROW)
    for entry in block.instances:
        if not steps_x:
            break
        x, y = entry["location"]
        for _ in range(20):
            nx = x + pick.randint(-steps_x, steps_x) * SITE
            ny = y + pick.randint(-steps_y, steps_y) * ROW
            inside = (block.core[0] <= nx <= block.core[2] - 2000
                      and block.core[1] <= ny <= block.core[3] - ROW)
            if inside and (nx, ny) not in block.taken and not block.blocked(nx, ny):
                block.taken.add((nx, ny))
                entry["location"] = [nx, ny]
                break

    # add a cluster of new registers
    x0, y0, x1, y1 = block.core
    side = x1 - x0
    area = (x0 + side // 4, y0 + side * 6 // 10, x0 + side // 2, y0 + side * 8 // 10)
    for index in range(added):
        block.register(f"u_rp.tag_reg[{index}]", "DFFHQNx1", block.spot(area), clock)
    return removed


