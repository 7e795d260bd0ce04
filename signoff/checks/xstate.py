#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from scan_shift import ROOT, Failure, read_netlist, simulate  # noqa: E402

# Minimum reset lengths of the block specification (Clocks, resets and modes, Resets)
PIX_RESET_CYCLES = 40
RING_RESET_CYCLES = 4
SYNC_STAGES = 2

PIX_PERIOD_NS = 0.8417
RING_PERIOD_NS = 10.0
RING_PHASE_NS = 3.1
CHECK_CYCLES = 500

OUTPUTS = ["in_ready", "out_valid", "out_sof", "out_eol", "out_eof", "ring_out_valid"] + \
    [f"scan_out[{bit}]" for bit in reversed(range(16))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("work", type=Path)
    arguments = parser.parse_args()
    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)

    samples = work / "samples.txt"
    samples.unlink(missing_ok=True)
    parameters = {
        "PIX_PERIOD": PIX_PERIOD_NS,
        "RING_PERIOD": RING_PERIOD_NS,
        "RING_PHASE": RING_PHASE_NS,
        "PIX_RESET_CYCLES": PIX_RESET_CYCLES,
        "RING_RESET_CYCLES": RING_RESET_CYCLES,
        "SYNC_STAGES": SYNC_STAGES,
        "CHECK_CYCLES": CHECK_CYCLES,
    }
    try:
        text = read_netlist(arguments.netlist)
        compile_seconds, run_seconds = simulate("xstate_tb", ROOT / "tb/gate/xstate_tb.sv", arguments.netlist, text,
                                                work, parameters, {"samples": samples})
        rows = []
        for line in samples.read_text().splitlines() if samples.is_file() else []:
            fields = line.split()
            if len(fields) != 11 or len(fields[10]) != 16:
                raise Failure(f"{samples}: cannot parse '{line}'")
            rows.append((float(fields[0]), fields[1] == "1", fields[4:10] + list(fields[10])))
    except (Failure, ValueError) as error:
        print(f"FAIL  {'four-state simulation':<22} could not run: {error}")
        print("XSTATE FAIL")
        return 1

    checked = [(time, values) for time, settled, values in rows if settled]
    print(f"note  {'simulation':<22} Icarus, pix_rst_n low {PIX_RESET_CYCLES} pix_clk cycles and ring_rst_n low "
          f"{RING_RESET_CYCLES} ring_clk cycles from time 0, compile {compile_seconds:.0f} s, run {run_seconds:.0f} s")
    if not checked:
        print(f"FAIL  {'checked edges':<22} no pix_clk edge after both synchronizers released")
        print("XSTATE FAIL")
        return 1
    print(f"note  {'checked edges':<22} {len(checked)} rising pix_clk edges from {checked[0][0]:.3f} ns "
          f"to {checked[-1][0]:.3f} ns")

    misses = 0
    if len(checked) < CHECK_CYCLES:
        print(f"FAIL  {'checked edges':<22} the simulation ended {CHECK_CYCLES - len(checked)} edges early")
        misses += 1
    for index, name in enumerate(OUTPUTS):
        unknown = [time for time, values in checked if values[index] not in "01"]
        last_unknown = next((time for time, settled, values in reversed(rows) if values[index] not in "01"), None)
        ones = sum(1 for _, values in checked if values[index] == "1")
        ok = not unknown
        misses += not ok
        detail = f"{len(checked)} edges, {len(unknown)} unknown, {ones} high"
        if unknown:
            detail += f", first unknown at {unknown[0]:.3f} ns"
        if last_unknown is None:
            detail += ", never unknown"
        elif last_unknown == rows[-1][0]:
            detail += ", unknown to the end"
        else:
            detail += f", last unknown at {last_unknown:.3f} ns"
        print(f"{'PASS' if ok else 'FAIL'}  {name:<22} {detail}")

    print(f"{'XSTATE PASS' if misses == 0 else f'XSTATE FAIL ({misses} misses)'}: "
          f"{len(OUTPUTS)} control outputs over {len(checked)} pix_clk cycles after reset")
    return 0 if misses == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
