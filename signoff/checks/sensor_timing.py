#!/usr/bin/env python3

import argparse
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import sensor_views  # noqa: E402

ROOT = Path(__file__).resolve().parents[2]
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
SESSION = Path(__file__).resolve().with_suffix(".tcl")
CORNERS = {"SS": "ss", "TT": "tt", "FF": "ff"}   # sign-off corner and its sensor view
CELL_GROUPS = [("AO", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"), ("OA", "211120.lib.gz"),
               ("SEQ", "220123.lib"), ("SIMPLE", "211120.lib.gz")]
SENSOR_INSTANCE = "u_sensor"
PINS = 16
SESSION_TIMEOUT_S = 3600


def libraries(corner, views):
    cells = [PLATFORM / f"lib/NLDM/asap7sc7p5t_{group}_{flavour}_{corner}_nldm_{stamp}"
             for flavour in ("LVT", "SLVT") for group, stamp in CELL_GROUPS]
    macros = [PLATFORM / "lib/NLDM/fakeram_256x64.lib", PLATFORM / "lib/NLDM/fakeram_256x128.lib"]
    return cells + macros + [views / f"thermal_sensor_{CORNERS[corner]}.lib"]


def run_corner(corner, args):
    """One OpenSTA session; returns the corner's log text, or raises when the session fails."""
    spef = "" if args.estimate else str(args.signoff / "parasitics" / f"{corner}.spef")
    missing = [path for path in libraries(corner, args.views) + ([Path(spef)] if spef else []) + [args.odb]
               if not path.exists()]
    if missing:
        raise RuntimeError(f"missing {', '.join(str(path) for path in missing)}")
    env = dict(os.environ,
               PLATFORM_DIR=str(PLATFORM),
               DNR_STA_LIBS=" ".join(str(path) for path in libraries(corner, args.views)),
               DNR_STA_ODB=str(args.odb),
               DNR_STA_SPEF=spef,
               DNR_STA_SENSOR=SENSOR_INSTANCE,
               DNR_STA_EXTRA_SDC=" ".join(str(path.resolve()) for path in args.extra_sdc))
    log = args.logs / f"sensor_timing_{corner}.log"
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(SESSION)]
    with open(log, "w") as stream:
        result = subprocess.run(command, cwd=ROOT, env=env, stdout=stream, stderr=subprocess.STDOUT,
                                timeout=SESSION_TIMEOUT_S)
    text = log.read_text()
    if result.returncode != 0 or "SESSION DONE" not in text:
        last = [line for line in text.splitlines() if line.strip()][-1:]
        raise RuntimeError(f"openroad stopped ({result.returncode}): {' '.join(last)}; see {log}")
    return text


def judge(corner, text, report):
    """Worst slack of each path kind and check at one corner; every pin needs a path with positive slack."""
    library = next((line.split()[1] for line in text.splitlines() if line.startswith("LIBRARY ")), "?")
    rows = {}
    for line in text.splitlines():
        words = line.split()
        if words[:1] != ["PATH"]:
            continue
        kind, check, pin = words[1:4]
        rows[(kind, check, pin)] = None if words[4] == "none" else (float(words[4]), words[6], words[7])
    for kind in ("ctrl", "reading"):
        for check in ("setup", "hold"):
            pins = [f"{SENSOR_INSTANCE}/{kind}[{bit}]" for bit in range(PINS)]
            untimed = [pin for pin in pins if rows.get((kind, check, pin)) is None]
            timed = [(rows[(kind, check, pin)], pin) for pin in pins if pin not in untimed]
            if not timed:
                report(False, f"{corner} {kind} {check}", f"no timed path at any of the {PINS} pins")
                continue
            (slack, start, end), pin = min(timed)
            failing = sum(1 for (value, _, _), _ in timed if value <= 0)
            detail = f"worst {slack / 1000:.3f} ns from {start} to {end}"
            if untimed:
                detail += f"; untimed: {', '.join(untimed[:4])}"
            if failing:
                detail += f"; {failing} of {PINS} pins fail"
            report(not untimed and not failing, f"{corner} {kind} {check}", detail)
    print(f"note  {corner} sensor view {library}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", type=Path, default=ROOT / "build/dnr/final.odb")
    parser.add_argument("--signoff", type=Path, default=ROOT / "build/signoff/dnr",
                        help="sign-off output folder with parasitics/CORNER.spef")
    parser.add_argument("--views", type=Path, default=ROOT / "views")
    parser.add_argument("--extra-sdc", type=Path, action="append", default=[],
                        help="constraints read after the functional SDC")
    parser.add_argument("--estimate", action="store_true",
                        help="placement estimates instead of extracted parasitics, before routing")
    parser.add_argument("--logs", type=Path, default=ROOT / "build/dnr/reports")
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()
    args.odb = args.odb.resolve()
    args.signoff = args.signoff.resolve()
    args.logs.mkdir(parents=True, exist_ok=True)

    misses = 0

    def report(ok, name, detail):
        nonlocal misses
        print(f"{'PASS' if ok else 'FAIL'}  {name:<22} {detail}")
        misses += not ok

    # SENSOR VIEWS
    for corner, view in CORNERS.items():
        sensor_views.check_liberty(args.views / f"thermal_sensor_{view}.lib", view)
    report(sensor_views.failures == 0, "sensor views", f"{sensor_views.failures} misses in the Liberty views")

    # INTERFACE TIMING
    if args.estimate:
        print("note  parasitics are placement estimates, so this is no sign-off result")
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        sessions = {corner: pool.submit(run_corner, corner, args) for corner in CORNERS}
    for corner, session in sessions.items():
        try:
            judge(corner, session.result(), report)
        except Exception as error:  # a session that cannot run fails
            report(False, f"{corner} session", str(error))

    print(f"{'SENSOR TIMING PASS' if misses == 0 else f'SENSOR TIMING FAIL ({misses} misses)'}")
    return 0 if misses == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
