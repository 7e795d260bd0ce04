#!/usr/bin/env python3

import os
import subprocess
import sys
from pathlib import Path

SENSOR_NET = "sensor_ctrl\\[0\\]"
SLVT_SHARE = 0.30


def write_wire(net, layer, points, vias):
    """One routed path from points[0] on layer, with vias[i] at points[i + 1], in place of any routing."""
    import odb

    if net.getWire() is not None:
        odb.dbWire.destroy(net.getWire())
    wire = odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(layer, "ROUTED")
    encoder.addPoint(*points[0])
    for index, via in enumerate(vias):
        encoder.addPoint(*points[index + 1])
        encoder.addTechVia(via)
    encoder.addPoint(*points[-1])
    encoder.end()


def plant(source, folder):
    import odb

    folder.mkdir(parents=True, exist_ok=True)
    for name, faulty in (("legal", False), ("faults", True)):
        db = odb.dbDatabase.create()
        odb.read_db(db, str(source))
        block = db.getChip().getBlock()
        tech = db.getTech()
        dbu = block.getDbUnitsPerMicron()
        sensor = next(i for i in block.getInsts() if i.getMaster().getName() == "thermal_sensor")
        body = sensor.getBBox()
        middle_y = (body.yMin() + body.yMax()) // 2
        west = body.xMin() - 10 * dbu
        east = body.xMax() + 10 * dbu

        # WIRES
        # M7 across the sensor, down to M6 outside the halo, and an M2 wire far
        # from it. The faulty copy takes the crossing on M3 and down to M2.
        crossing, via = ("M3", "VIA23") if faulty else ("M7", "VIA67")
        write_wire(block.findNet(SENSOR_NET), tech.findLayer(crossing),
                   [(west, middle_y), (east, middle_y), (east, middle_y + 20 * dbu)], [tech.findVia(via)])
        signals = [n for n in block.getNets() if n.getSigType() == "SIGNAL" and n.getName() != SENSOR_NET
                   and len(list(n.getITerms())) > 1]
        far = signals[0]
        write_wire(far, tech.findLayer("M2"), [(10 * dbu, 10 * dbu), (30 * dbu, 10 * dbu)], [])

        if faulty:
            # SIGNAL ON M8
            high = signals[1]
            write_wire(high, tech.findLayer("M7"),
                       [(40 * dbu, 40 * dbu), (60 * dbu, 40 * dbu), (60 * dbu, 60 * dbu)],
                       [tech.findVia("VIA78")])

            # CELL IN THE KEEP-OUT
            intruder = next(i for i in block.getInsts() if i.getMaster().getName().startswith("INVx2_"))
            intruder.setLocation(body.xMin() - 3 * dbu, body.yMin())

            # SLVT ABOVE THE SHARE
            cells = [i for i in block.getInsts() if not i.getMaster().isBlock()]
            wanted = int(SLVT_SHARE * len(cells))
            swapped = sum(1 for i in cells if i.getMaster().getName().endswith("_ASAP7_75t_SL"))
            for inst in cells:
                if swapped >= wanted:
                    break
                master = inst.getMaster().getName()
                if master.endswith("_ASAP7_75t_L"):
                    twin = db.findMaster(master[:-1] + "SL")
                    if twin is not None and inst.swapMaster(twin):
                        swapped += 1
            print(f"{name}: {swapped} of {len(cells)} cells SLVT, {intruder.getName()} in the keep-out, "
                  f"{high.getName()} on M8, {SENSOR_NET} on M3 over the sensor")
        else:
            print(f"{name}: {SENSOR_NET} on M7 over the sensor, {far.getName()} on M2")
        odb.write_db(db, str(folder / f"{name}.odb"))


def main():
    if len(sys.argv) != 3:
        print("usage: layout_faults.py PLACED.odb FOLDER")
        return 2
    if "odb" not in sys.modules and os.environ.get("DNR_LAYOUT_FAULTS_INSIDE") != "1":
        env = dict(os.environ, DNR_LAYOUT_FAULTS_INSIDE="1")
        command = ["openroad", "-python", "-no_splash", "-exit", str(Path(__file__).resolve()), *sys.argv[1:]]
        return subprocess.run(command, env=env).returncode
    plant(Path(sys.argv[1]), Path(sys.argv[2]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
