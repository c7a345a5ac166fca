# Hand-routed hop for the scan-wire test

import json
import os
import sys
from pathlib import Path

import odb
from openroad import Design, Tech

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"


def pin_point(block, name):
    """Centre of the largest M1 shape of a pin, or of a port's box."""
    if "/" not in name:
        box = block.findBTerm(name).getBBox()
        return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2), "M2"
    inst_name, pin = name.split("/")
    inst = block.findInst(inst_name)
    origin = inst.getLocation()
    shapes = [box for mpin in inst.getMaster().findMTerm(pin).getMPins()
              for box in mpin.getGeometry() if box.getTechLayer().getName() == "M1"]
    box = max(shapes, key=lambda shape: (shape.xMax() - shape.xMin()) * (shape.yMax() - shape.yMin()))
    return (origin[0] + (box.xMin() + box.xMax()) // 2,
            origin[1] + (box.yMin() + box.yMax()) // 2), "M1"


def route(block, tech, net_name, driver, loads, track, misses):
    """Route on M2 along one track: rise from the driver, run along, drop to each load."""
    via = tech.findVia("VIA12")
    m1, m2 = tech.findLayer("M1"), tech.findLayer("M2")
    wire = odb.dbWire.create(block.findNet(net_name))
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    (x, y), layer = pin_point(block, driver)
    if layer == "M1":
        encoder.newPath(m1, "ROUTED")
        encoder.addPoint(x, y)
        encoder.addTechVia(via)
    else:
        encoder.newPath(m2, "ROUTED")
        encoder.addPoint(x, y)
    encoder.addPoint(x, track)
    points = sorted((pin_point(block, load)[0], load) for load in loads)
    junctions = {}
    for (load_x, _), load in points:
        junctions[load] = encoder.addPoint(load_x, track)
    for (load_x, load_y), load in points:
        _, layer = pin_point(block, load)
        encoder.newPath(junctions[load])

        # end a missed load's drop beside its pin
        if load in misses:
            encoder.addPoint(load_x, load_y + 1500)
            continue
        encoder.addPoint(load_x, load_y)
        if layer == "M1":
            encoder.addTechVia(via)
    encoder.end()


def main(spec_path, out_path):
    spec = json.loads(Path(spec_path).read_text())
    tech = Tech()
    design = Design(tech)
    for lef in ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef"):
        design.evalTclString(f"read_lef {PLATFORM / 'lef' / lef}")
    design.evalTclString(f"read_verilog {spec['verilog']}")
    design.evalTclString(f"link_design {spec['top']}")
    design.evalTclString('initialize_floorplan -die_area "0 0 40 20" -core_area "1 1 39 19" '
                         "-site asap7sc7p5t")
    block = design.getBlock()

    # place the cells on one row and the ports on the left edge
    for name, x in spec["cells"].items():
        inst = block.findInst(name)
        inst.setLocation(x, spec["row_y"])
        inst.setOrient("R0")
        inst.setPlacementStatus("PLACED")
    m2 = design.getDb().getTech().findLayer("M2")
    for name, (x, y) in spec["ports"].items():
        pin = odb.dbBPin.create(block.findBTerm(name))
        odb.dbBox.create(pin, m2, x - 50, y - 50, x + 50, y + 50)
        pin.setPlacementStatus("PLACED")

    # lay the wires
    points = {}
    for net, entry in spec["nets"].items():
        route(block, design.getDb().getTech(), net, entry["driver"], entry["loads"],
              entry["track"], spec.get("miss", []))
        for pin in [entry["driver"], *entry["loads"]]:
            points[pin] = pin_point(block, pin)[0]
    odb.write_db(design.getDb(), out_path)
    print(json.dumps({"points": points}))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
