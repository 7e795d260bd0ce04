# Deliberate test bug: spoils a database, for the faults of check-layout, check-gaps, check-spares and floorplan-check.
import argparse
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("kind", choices=["slvt", "keepout", "sensor", "gaps", "spares"])
parser.add_argument("path")
args = parser.parse_args(sys.argv[1:])

db = odb.dbDatabase.create()
odb.read_db(db, args.path)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
sensor = block.findInst("u_sensor")

if args.kind == "slvt":
    # LVT logic cells swapped for their SLVT twins until 30% of the cells are SLVT.
    # The spare cells are dont_touch, and odb refuses to change their masters.
    cells = [inst for inst in block.getInsts()
             if not inst.getMaster().isBlock() and inst.getMaster().getType() != "CORE_SPACER"
             and not inst.isDoNotTouch()]
    wanted = int(0.30 * len(cells)) - sum(1 for inst in cells if inst.getMaster().getName().endswith("_SL"))
    swapped = 0
    for inst in cells:
        if swapped >= wanted:
            break
        name = inst.getMaster().getName()
        twin = db.findMaster(name[:-2] + "_SL") if name.endswith("_L") and inst.getMaster().getType() == "CORE" else None
        if twin is not None and inst.swapMaster(twin):
            swapped += 1
    print(f"{swapped} cells swapped to SLVT")
elif args.kind == "keepout":
    # One logic cell placed 3 um west of the sensor, inside its 6 um keep-out.
    box = sensor.getBBox()
    cell = next(inst for inst in block.getInsts() if inst.getMaster().getName().startswith("BUFx4_"))
    cell.setLocation(box.xMin() - 3 * dbu, box.yMin() + 10 * dbu)
    print(f"{cell.getName()} moved into the keep-out")
elif args.kind == "gaps":
    # Every gap of the 20 um square with the most row sites, fill taken out,
    # packed with decap cells as far as they fit.
    core = block.getCoreArea()
    square = 20 * dbu
    rows = list(block.getRows())
    height = rows[0].getSite().getHeight()
    width = rows[0].getSite().getWidth()

    def square_of(x, y):
        return ((x - core.xMin()) // square, (y - core.yMin()) // square)

    sites = {}
    for row in rows:
        x0, y = row.getOrigin()
        for i in range(row.getSiteCount()):
            key = square_of(x0 + i * width + width // 2, y + height // 2)
            sites[key] = sites.get(key, 0) + 1
    chosen = max(sites, key=lambda key: (sites[key], key))
    x_low = core.xMin() + chosen[0] * square
    x_high = x_low + square

    taken = {}
    for inst in list(block.getInsts()):
        box = inst.getBBox()
        if box.xMax() <= x_low or box.xMin() >= x_high:
            continue
        centre = square_of((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
        if centre == chosen and inst.getMaster().getName().startswith("FILLER"):
            odb.dbInst.destroy(inst)
            continue
        for y in range(box.yMin(), box.yMax(), height):
            taken.setdefault(y, []).append((box.xMin(), box.xMax()))
    decaps = [db.findMaster(f"DECAPx{size}_ASAP7_75t_L") for size in (10, 6, 4, 2, 1)]
    placed = 0
    for row in rows:
        x0, y = row.getOrigin()
        if square_of(x0, y + height // 2)[1] != chosen[1]:
            continue
        first = max(x0, x0 + -(-(x_low - width // 2 - x0) // width) * width)
        end = min(x0 + row.getSiteCount() * width, x0 + -(-(x_high - width // 2 - x0) // width) * width)
        position = first
        for a, b in sorted(taken.get(y, [])) + [(end, end)]:
            while position < min(a, end):
                master = next((m for m in decaps if position + m.getWidth() <= min(a, end)), None)
                if master is None:
                    break
                inst = odb.dbInst.create(block, master, f"decap_spoil_{placed}")
                inst.setOrient(row.getOrient())
                inst.setLocation(position, y)
                inst.setPlacementStatus("LOCKED")
                position += master.getWidth()
                placed += 1
            position = max(position, b)
    print(f"{placed} decap cells fill square {chosen[0]},{chosen[1]}")
elif args.kind == "spares":
    # The spare group nearest the middle of the rows south of the sensor, removed with its tie nets.
    box = sensor.getBBox()
    target = ((box.xMin() + box.xMax()) / 2, box.yMin() / 2)
    groups = {}
    for inst in block.getInsts():
        if inst.getName().startswith("spare_"):
            groups.setdefault(inst.getName().split("_")[1], []).append(inst)

    def distance(insts):
        x = sum((i.getBBox().xMin() + i.getBBox().xMax()) / 2 for i in insts) / len(insts)
        y = sum((i.getBBox().yMin() + i.getBBox().yMax()) / 2 for i in insts) / len(insts)
        return abs(x - target[0]) + abs(y - target[1])

    name = min(groups, key=lambda group: distance(groups[group]))
    nets = {iterm.getNet().getName(): iterm.getNet() for inst in groups[name] for iterm in inst.getITerms()
            if iterm.getNet() is not None and iterm.getNet().getName().startswith("spare_")}
    for net in nets.values():
        net.setDoNotTouch(False)
    for inst in groups[name]:
        inst.setDoNotTouch(False)
        odb.dbInst.destroy(inst)
    for net in nets.values():
        odb.dbNet.destroy(net)
    print(f"spare group {name} removed: {len(groups[name])} cells and {len(nets)} tie nets")
else:
    # The sensor 5 um east of its place.
    x, y = sensor.getLocation()
    sensor.setPlacementStatus("PLACED")
    sensor.setLocation(x + 5 * dbu, y)
    sensor.setPlacementStatus("FIRM")
    print("u_sensor moved 5 um east")

odb.write_db(db, args.path)
