#!/usr/bin/env python3

import argparse
import os
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from floorplan import (BLOCKED_LAYERS, KEEPOUT_UM, LEFS, SENSOR, TOP_SIGNAL_LAYER, UTILIZATION,  # noqa: E402
                       UTILIZATION_TOLERANCE, Report, lef_areas, netlist_cell_area, overlaps)

SLVT_SUFFIX = "_ASAP7_75t_SL"
SPARE_PREFIX = "spare_"
SLVT_SHARE = 0.25
SUPPLY = ("POWER", "GROUND")


def via_levels(via):
    return [via.getBottomLayer().getRoutingLevel(), via.getTopLayer().getRoutingLevel()]


def signal_shapes(net, odb):
    """Routing levels and box of every wire and via of a signal net; a via spans the levels on both sides."""
    wire = net.getWire()
    if wire is not None:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        piece = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(piece):
                shape = piece.shape
                if shape.isVia():
                    yield via_levels(shape.getTechVia() or shape.getVia()), shape.getBox()
                elif shape.getTechLayer() is not None:
                    yield [shape.getTechLayer().getRoutingLevel()], shape.getBox()
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                yield via_levels(box.getTechVia() or box.getBlockVia()), box.getBox()
            elif box.getTechLayer() is not None:
                yield [box.getTechLayer().getRoutingLevel()], box.getBox()


def check(odb_path, netlist):
    import odb

    for path in (odb_path, netlist):
        if not Path(path).is_file():
            raise FileNotFoundError(f"no file {path}")
    report = Report()
    db = odb.dbDatabase.create()
    odb.read_db(db, str(odb_path))
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()

    def um(value):
        return value / dbu

    def rect(box):
        return (um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax()))

    core = rect(block.getCoreArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    insts = list(block.getInsts())
    macros = [inst for inst in insts if inst.getMaster().isBlock()]
    cells = [inst for inst in insts if not inst.getMaster().isBlock()]

    # UTILIZATION
    areas = lef_areas(LEFS)
    synthesized, synthesized_count = netlist_cell_area(netlist, areas)
    macro_area = sum(um(m.getMaster().getWidth()) * um(m.getMaster().getHeight()) for m in macros)
    utilization = (synthesized + macro_area) / core_area
    report.item(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE, "utilization",
                f"{100 * utilization:.2f}% ({synthesized:.1f} um2 of {synthesized_count} synthesized cells "
                f"and {macro_area:.1f} um2 of macros over {core_area:.1f} um2 of core; "
                f"target {100 * UTILIZATION:.0f}%)")

    # CELL COUNTS
    # The spare groups and their tie cells go by their name prefix, decap
    # cells by their master. Fill and decap cells (LEF class CORE SPACER)
    # carry no logic, so they are left out of the final utilization.
    def area(insts):
        return sum(um(i.getMaster().getWidth()) * um(i.getMaster().getHeight()) for i in insts)

    placed = [inst for inst in cells if inst.getMaster().getType() != "CORE_SPACER"]
    spares = [inst for inst in placed if inst.getName().startswith(SPARE_PREFIX)]
    spare_ties = [inst for inst in spares if inst.getMaster().getName().startswith("TIE")]
    spare_cells = [inst for inst in spares if not inst.getMaster().getName().startswith("TIE")]
    taps = [inst for inst in placed if inst.getMaster().getType() == "CORE_WELLTAP"]
    logic = [inst for inst in placed if inst.getMaster().getType() != "CORE_WELLTAP"
             and not inst.getName().startswith(SPARE_PREFIX)]
    spacers = [inst for inst in cells if inst.getMaster().getType() == "CORE_SPACER"]
    decap = [inst for inst in spacers if inst.getMaster().getName().startswith("DECAP")]
    fill = [inst for inst in spacers if not inst.getMaster().getName().startswith("DECAP")]
    groups = {inst.getName().split("_")[1] for inst in spares if inst.getName().count("_") >= 2}
    for label, members, detail in (("logic cells", logic, "buffers and ties included"),
                                   ("taps", taps, ""),
                                   ("spare cells", spare_cells, f"in {len(groups)} groups"),
                                   ("spare tie cells", spare_ties, ""),
                                   ("decap cells", decap, ""),
                                   ("fill cells", fill, "")):
        print(f"note  {label:<22} {len(members)} cells, {area(members):.1f} um2" + (f", {detail}" if detail else ""))
    placed_area = area(placed)
    print(f"note  {'final utilization':<22} {100 * (placed_area + macro_area) / core_area:.2f}% "
          f"({placed_area:.1f} um2 of {len(placed)} cells, taps, ties and spares included, and "
          f"{macro_area:.1f} um2 of macros; {len(cells) - len(placed)} fill and decap cells left out)")

    # SLVT SHARE
    # The spare cells are LVT by design and are left out of the count.
    counted = [inst for inst in placed if not inst.getName().startswith(SPARE_PREFIX)]
    slvt = sum(1 for inst in counted if inst.getMaster().getName().endswith(SLVT_SUFFIX))
    share = slvt / len(counted) if counted else 1.0
    report.item(bool(counted) and share <= SLVT_SHARE, "SLVT share",
                f"{slvt} of {len(counted)} cells ({100 * share:.2f}%, at most {100 * SLVT_SHARE:.0f}%; "
                f"{len(spares)} spare cells left out)")

    # SENSOR KEEP-OUT
    sensors = [m for m in macros if m.getMaster().getName() == SENSOR]
    report.item(len(sensors) == 1, "sensor", f"{len(sensors)} instance(s) of {SENSOR}")
    keepout = None
    if len(sensors) == 1:
        body = rect(sensors[0].getBBox())
        keepout = (body[0] - KEEPOUT_UM, body[1] - KEEPOUT_UM, body[2] + KEEPOUT_UM, body[3] + KEEPOUT_UM)
        intruders = [inst.getName() for inst in insts
                     if inst is not sensors[0] and overlaps(rect(inst.getBBox()), keepout)]
        report.item(not intruders, "sensor keep-out",
                    f"{len(intruders)} instances within {KEEPOUT_UM:g} um of the sensor"
                    + (f": {', '.join(intruders[:5])}" if intruders else ""))

    # SIGNAL LAYERS
    top = tech.findLayer(TOP_SIGNAL_LAYER).getRoutingLevel()
    blocked = {tech.findLayer(layer).getRoutingLevel() for layer in BLOCKED_LAYERS}
    names = {layer.getRoutingLevel(): layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"}
    high = {}
    over_sensor = {}
    routed = 0
    for net in block.getNets():
        if net.getSigType() in SUPPLY:
            continue
        touched = False
        for levels, box in signal_shapes(net, odb):
            touched = True
            if max(levels) > top:
                high.setdefault(net.getName(), names[max(levels)])
            if keepout is not None and blocked.intersection(levels) and overlaps(rect(box), keepout):
                over_sensor.setdefault(net.getName(), (names[min(levels)], rect(box)))
        routed += touched
    report.item(routed > 0, "signal routing", f"{routed} signal nets carry wires")
    report.item(not high, "signal layers",
                f"{len(high)} of {routed} routed signal nets above {TOP_SIGNAL_LAYER}"
                + "".join(f"; {name} on {layer}" for name, layer in list(high.items())[:5]))
    if keepout is not None:
        report.item(not over_sensor, "sensor routing",
                    f"{len(over_sensor)} signal nets on {BLOCKED_LAYERS[0]} to {BLOCKED_LAYERS[-1]} over the sensor "
                    f"and its {KEEPOUT_UM:g} um halo"
                    + "".join(f"; {name} on {layer} at {box[0]:.3f} {box[1]:.3f} {box[2]:.3f} {box[3]:.3f}"
                              for name, (layer, box) in list(over_sensor.items())[:5]))

    print(f"{'LAYOUT PASS' if report.misses == 0 else f'LAYOUT FAIL ({report.misses} misses)'}")
    return 0 if report.misses == 0 else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb", type=Path, nargs="?", default=Path("build/dnr/final.odb"))
    parser.add_argument("netlist", type=Path, nargs="?", help="synthesized netlist; default synth.v beside the database")
    args = parser.parse_args()
    netlist = args.netlist or args.odb.parent / "synth.v"

    if "odb" not in sys.modules and os.environ.get("DNR_LAYOUT_INSIDE") != "1":
        env = dict(os.environ, DNR_LAYOUT_INSIDE="1")
        command = ["openroad", "-python", "-no_splash", "-exit", str(Path(__file__).resolve()),
                   str(args.odb), str(netlist)]
        try:
            return subprocess.run(command, env=env, timeout=3600).returncode
        except (OSError, subprocess.TimeoutExpired) as error:
            print(f"FAIL  layout check could not run: {error}")
            return 1
    try:
        return check(args.odb, netlist)
    except Exception as error:  # a check that cannot run fails
        print(f"FAIL  layout check could not run: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
