# CONTACT WITH THE POWER GRID
# Run by OpenROAD: openroad -python flow/power_contacts.py DATABASE REPORT
#
# Writes to REPORT one line for each signal or clock net whose routing
# overlaps or touches a shape of a power or ground net on the same layer:
#   contact NET LAYER x0 y0 x1 y1 POWER
# in database units, the first such shape of the net. An empty report means
# no contact. Detailed routing can leave such a short without reporting it:
# in run 17 (commit a12e4fd) a patch that the router added at a via of
# net12651 on M4 touched a VSS via of the grid over 1 nm, while the router
# had reported no marker, and only sign-off's routing check found it.
# Shapes closer than the layer's spacing but not touching are not looked
# for; the router's markers and the ECO's fix pass cover spacing.
#
# Wire segments and vias are read from the database. The router's patches
# (RECT in a DEF's routing) are not given by the database's path iterator,
# so they are read from a DEF of the same database, written here.
import os
import re
import sys
import tempfile

import odb

BIN_UM = 1
PATCH = re.compile(r"(M\d+)(?: TAPER| TAPERRULE \S+| STYLE \d+| MASK \d+)* \( (-?\d+) (-?\d+) \) "
                   r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)")


def main(db_path, report_path):
    db = odb.dbDatabase.create()
    odb.read_db(db, db_path)
    block = db.getChip().getBlock()
    step = BIN_UM * block.getDbUnitsPerMicron()

    # The grid's shapes, by layer, in squares of BIN_UM.
    grid = {}

    def add(layer, x0, y0, x1, y1, name):
        for bx in range(x0 // step, x1 // step + 1):
            for by in range(y0 // step, y1 // step + 1):
                grid.setdefault((layer, bx, by), []).append((x0, y0, x1, y1, name))

    power_nets = [net for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")]
    if not power_nets:
        raise SystemExit("power_contacts: no power or ground net")
    for net in power_nets:
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    via = sbox.getTechVia() or sbox.getBlockVia()
                    x, y = sbox.getViaXY()
                    for box in via.getBoxes():
                        add(box.getTechLayer().getName(), x + box.xMin(), y + box.yMin(),
                            x + box.xMax(), y + box.yMax(), net.getName())
                else:
                    add(sbox.getTechLayer().getName(), sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax(),
                        net.getName())

    def touching(layer, x0, y0, x1, y1):
        for bx in range(x0 // step, x1 // step + 1):
            for by in range(y0 // step, y1 // step + 1):
                for px0, py0, px1, py1, name in grid.get((layer, bx, by), ()):
                    if x0 <= px1 and x1 >= px0 and y0 <= py1 and y1 >= py0:
                        return name
        return None

    rows = []
    reported = set()
    checked = 0
    for net in block.getNets():
        if net.getSigType() not in ("SIGNAL", "CLOCK"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        checked += 1
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        piece = odb.dbWirePathShape()
        found = None
        while found is None and paths.getNextPath(path):
            while found is None and paths.getNextShape(piece):
                shape = piece.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    point = piece.point
                    x, y = point.getX(), point.getY()
                    boxes = [(box.getTechLayer().getName(), x + box.xMin(), y + box.yMin(),
                              x + box.xMax(), y + box.yMax()) for box in via.getBoxes()]
                else:
                    boxes = [(shape.getTechLayer().getName(), shape.xMin(), shape.yMin(),
                              shape.xMax(), shape.yMax())]
                for box in boxes:
                    power = touching(*box)
                    if power is not None:
                        found = (net.getName(), *box, power)
                        break
        if found is not None:
            rows.append(found)
            reported.add(net.getName())

    # The router's patches, from a DEF of the same database.
    patches = 0
    with tempfile.TemporaryDirectory() as folder:
        def_path = os.path.join(folder, "routed.def")
        if odb.write_def(block, def_path) != 1:
            raise SystemExit("power_contacts: the DEF could not be written")
        section = None
        nets_seen = False
        name = None
        with open(def_path) as def_file:
            for line in def_file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS" and int(words[3]) != block.getDbUnitsPerMicron():
                    raise SystemExit(f"power_contacts: DEF units {words[3]} differ from the database's")
                if words[0] == "END":
                    section = None
                    continue
                if words[0] in ("NETS", "SPECIALNETS") and section is None:
                    section = words[0]
                    nets_seen |= section == "NETS"
                    continue
                if section != "NETS":
                    continue
                if words[0] == "-":
                    name = words[1]
                    continue
                if "RECT" not in words:
                    continue
                match = PATCH.search(line)
                if match is None or name is None:
                    raise SystemExit(f"power_contacts: unparsed DEF line: {line.strip()}")
                layer, x, y, dx0, dy0, dx1, dy1 = match.groups()
                x, y = int(x), int(y)
                patches += 1
                if name in reported:
                    continue
                if block.findNet(name) is None:
                    raise SystemExit(f"power_contacts: DEF net {name} is not in the database")
                box = (layer, x + int(dx0), y + int(dy0), x + int(dx1), y + int(dy1))
                power = touching(*box)
                if power is not None:
                    rows.append((name, *box, power))
                    reported.add(name)
    if section is not None or not nets_seen:
        raise SystemExit("power_contacts: the DEF's nets were not read to their end")

    with open(report_path, "w") as report:
        for row in rows:
            report.write("contact {} {} {} {} {} {} {}\n".format(*row))
    print(f"power_contacts: {checked} routed nets and {patches} patches checked, {len(rows)} nets touching the power grid")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
