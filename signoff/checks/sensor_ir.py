#!/usr/bin/env python3

import argparse
import csv
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from sensor_views import CONDITIONS  # noqa: E402

ROOT = Path(__file__).resolve().parents[2]
SENSOR_INSTANCE = "u_sensor"
LIMIT_PCT = 1.0
SUPPLY_V = CONDITIONS["tt"][0]    # sign-off judges static drop at the typical corner
RAILS = {"VDD": SUPPLY_V, "VSS": 0.0}
COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
ROUNDING_V = 1e-6                 # the solver writes six decimals


def read_voltages(path):
    """Rows of an analyze_power_grid voltage file, with every voltage parsed."""
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        if reader.fieldnames != COLUMNS:
            raise ValueError(f"{path}: columns {reader.fieldnames}, expected {COLUMNS}")
        rows = []
        for number, row in enumerate(reader, start=2):
            try:
                row["Voltage"] = float(row["Voltage"])
            except (TypeError, ValueError):
                raise ValueError(f"{path} line {number}: no voltage in {row}")
            row["Instance"] = row["Instance"].replace("\\", "")
            rows.append(row)
    if not rows:
        raise ValueError(f"{path}: no rows")
    return rows


def check(folder, instance):
    misses = 0
    for net, ideal in RAILS.items():
        path = folder / "ir" / f"{net}.voltage.csv"
        try:
            rows = read_voltages(path)
        except (OSError, ValueError) as error:
            print(f"FAIL  {net:<6} cannot read: {error}")
            misses += 1
            continue

        # A voltage beyond the ideal rail means that the file was solved at another supply.
        beyond = [row for row in rows if (row["Voltage"] - ideal) * (1 if net == "VDD" else -1) > ROUNDING_V]
        if beyond:
            print(f"FAIL  {net:<6} {len(beyond)} nodes beyond the {ideal:g} V that this check assumes, "
                  f"for example {beyond[0]['Instance']} at {beyond[0]['Voltage']:g} V")
            misses += 1
            continue

        worst = max(rows, key=lambda row: abs(row["Voltage"] - ideal))
        print(f"note  {net:<6} worst on the rail {1e3 * abs(worst['Voltage'] - ideal):.3f} mV at "
              f"{worst['Instance']}/{worst['Terminal']} ({worst['X location']}, {worst['Y location']})")

        pins = [row for row in rows if row["Instance"] == instance]
        if not pins or any(row["Terminal"] != net for row in pins):
            print(f"FAIL  {net:<6} {len(pins)} rows of {instance}, terminals {sorted({r['Terminal'] for r in pins})}")
            misses += 1
            continue
        pin = max(pins, key=lambda row: abs(row["Voltage"] - ideal))
        drop_mv = 1e3 * abs(pin["Voltage"] - ideal)
        limit_mv = 1e3 * SUPPLY_V * LIMIT_PCT / 100
        ok = drop_mv <= limit_mv
        print(f"{'PASS' if ok else 'FAIL'}  {net:<6} {drop_mv:.3f} mV at {instance}/{net} "
              f"({pin['X location']}, {pin['Y location']}), {100 * drop_mv / (1e3 * SUPPLY_V):.3f}% of "
              f"{SUPPLY_V:g} V, limit {limit_mv:.1f} mV ({LIMIT_PCT:g}%)")
        misses += not ok

    print(f"{'SENSOR IR PASS' if misses == 0 else f'SENSOR IR FAIL ({misses} misses)'}")
    return 0 if misses == 0 else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path, nargs="?", default=ROOT / "build/signoff/dnr",
                        help="sign-off output folder holding ir/VDD.voltage.csv and ir/VSS.voltage.csv")
    parser.add_argument("--instance", default=SENSOR_INSTANCE)
    args = parser.parse_args()
    return check(args.folder, args.instance)


if __name__ == "__main__":
    sys.exit(main())
