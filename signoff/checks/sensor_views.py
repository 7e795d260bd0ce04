#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

SIZE_UM = 24.0
AREA_UM2 = 576.0
SETUP_NS = 1.2
HOLD_NS = 0.3
CLK_TO_READING_NS = {"ss": 3.0, "tt": 3.0, "ff": 0.0}
CONDITIONS = {"ss": (0.63, 100.0), "tt": (0.70, 25.0), "ff": (0.77, 0.0)}
SIGNAL_LAYERS = {"M6", "M7"}
OBSTRUCTED_LAYERS = ["M1", "M2", "M3", "M4", "M5"]
POWER_PINS = {"VDD": "POWER", "VSS": "GROUND"}
POWER_GROUPS = {"internal_power", "leakage_power", "pg_pin", "cell_leakage_power", "power_lut_template"}

EXPECTED_PINS = {"clk": "input"}
for bit in range(16):
    EXPECTED_PINS[f"ctrl[{bit}]"] = "input"
    EXPECTED_PINS[f"reading[{bit}]"] = "output"

failures = 0


def report(item, ok, detail=""):
    global failures
    if not ok:
        failures += 1
    text = f"{'PASS' if ok else 'FAIL'} {item}"
    if detail:
        text += f": {detail}"
    print(text)


def close(a, b):
    return abs(a - b) < 1e-6


# LIBERTY PARSER

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind):
        return [g for g in self.groups if g.kind == kind]

    def walk(self):
        yield self
        for g in self.groups:
            yield from g.walk()


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[A-Za-z0-9_.\-+\[\]!&|\']+|[(){}:;,]', text)


def parse_liberty(text):
    tokens = liberty_tokens(text)
    root = Group("root", [])
    stack = [root]
    i = 0
    while i < len(tokens):
        token = tokens[i]
        if token == "}":
            stack.pop()
            i += 1
            continue
        if tokens[i + 1] == ":":
            end = tokens.index(";", i)
            stack[-1].attrs[token] = " ".join(tokens[i + 2:end]).strip('"')
            i = end + 1
            continue
        if tokens[i + 1] != "(":
            raise ValueError(f"unexpected token {tokens[i + 1]!r} after {token!r}")
        close_at = tokens.index(")", i)
        args = [t.strip('"') for t in tokens[i + 2:close_at] if t != ","]
        following = tokens[close_at + 1]
        if following == "{":
            group = Group(token, args)
            stack[-1].groups.append(group)
            stack.append(group)
            i = close_at + 2
        else:
            stack[-1].attrs.setdefault(token, args)
            i = close_at + 2 if following == ";" else close_at + 1
    if len(stack) != 1:
        raise ValueError("unbalanced braces")
    return root


def table_values(group):
    values = []
    for value in group.attrs.get("values", []):
        values += [float(v) for v in value.split(",") if v.strip()]
    return values


def liberty_pins(cell):
    pins = {}
    for group in cell.groups:
        if group.kind == "pin":
            pins[group.args[0]] = group
        elif group.kind == "bus":
            pins[group.args[0]] = group
    return pins


def expand_directions(cell, library):
    directions = {}
    for group in cell.groups:
        direction = group.attrs.get("direction")
        if group.kind == "pin":
            directions[group.args[0]] = direction
        elif group.kind == "bus":
            bus_type = group.attrs.get("bus_type")
            types = [t for t in library.find("type") if t.args[0] == bus_type]
            if not types:
                directions[group.args[0]] = direction
                continue
            first = int(types[0].attrs["bit_from"])
            last = int(types[0].attrs["bit_to"])
            for bit in range(min(first, last), max(first, last) + 1):
                directions[f"{group.args[0]}[{bit}]"] = direction
    return directions


def time_scale_ns(library):
    unit = library.attrs.get("time_unit", "")
    match = re.fullmatch(r"1(ps|ns)", unit)
    if not match:
        return None
    return 0.001 if match.group(1) == "ps" else 1.0


def check_liberty(path, corner):
    name = path.name
    try:
        root = parse_liberty(path.read_text())
    except (OSError, ValueError, IndexError) as error:
        report(f"{name} readable", False, str(error))
        return None
    libraries = root.find("library")
    cells = [c for lib in libraries for c in lib.find("cell") if c.args == ["thermal_sensor"]]
    if not libraries or not cells:
        report(f"{name} cell thermal_sensor", False, "not found")
        return None
    library = libraries[0]
    cell = cells[0]

    scale = time_scale_ns(library)
    units_ok = (scale == 0.001
                and library.attrs.get("capacitive_load_unit") == ["1", "ff"]
                and library.attrs.get("voltage_unit") == "1V")
    report(f"{name} units ps, fF, V", units_ok,
           f"time {library.attrs.get('time_unit')} cap {library.attrs.get('capacitive_load_unit')}")
    if scale is None:
        return None

    volts, temperature = CONDITIONS[corner]
    conditions = library.find("operating_conditions")
    default = library.attrs.get("default_operating_conditions")
    chosen = [c for c in conditions if c.args and c.args[0] == default]
    conditions_ok = bool(chosen) and close(float(chosen[0].attrs.get("voltage", "nan")), volts) \
        and close(float(chosen[0].attrs.get("temperature", "nan")), temperature)
    report(f"{name} operating conditions {volts} V {temperature:g} C", conditions_ok, f"default {default}")

    area = float(cell.attrs.get("area", "nan"))
    report(f"{name} area {AREA_UM2:g}", close(area, AREA_UM2), f"area {area:g}")

    pins = liberty_pins(cell)
    clock = pins.get("clk")
    report(f"{name} clk is the clock pin", clock is not None and clock.attrs.get("clock") == "true")

    def arcs(pin_name, timing_type):
        pin = pins.get(pin_name)
        if pin is None:
            return []
        return [t for t in pin.find("timing")
                if t.attrs.get("timing_type") == timing_type and t.attrs.get("related_pin") == "clk"]

    def arc_values(timings, tables):
        values = []
        for timing in timings:
            for table in tables:
                for group in timing.find(table):
                    values += table_values(group)
        return [v * scale for v in values]

    for label, timing_type, target in (("setup", "setup_rising", SETUP_NS), ("hold", "hold_rising", HOLD_NS)):
        values = arc_values(arcs("ctrl", timing_type), ("rise_constraint", "fall_constraint"))
        ok = bool(values) and all(close(v, target) for v in values)
        report(f"{name} ctrl {label} {target:g} ns to rising clk", ok, f"values {sorted(set(values))}")

    target = CLK_TO_READING_NS[corner]
    values = arc_values(arcs("reading", "rising_edge"), ("cell_rise", "cell_fall"))
    ok = bool(values) and all(close(v, target) for v in values)
    report(f"{name} clk to reading {target:g} ns", ok, f"values {sorted(set(values))}")

    found = sorted({g.kind for g in cell.walk() if g.kind in POWER_GROUPS} |
                   {a for g in cell.walk() for a in g.attrs if a in POWER_GROUPS})
    report(f"{name} no power groups or leakage", not found, ", ".join(found))

    return expand_directions(cell, library)


# LEF

def check_lef(path):
    name = path.name
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        report(f"{name} readable", False, str(error))
        return None

    macro = None
    size = None
    macro_class = None
    pins = {}
    obstructions = {}
    pin = None
    in_obs = False
    layer = None
    for raw in lines:
        words = raw.split("#")[0].replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if key == "MACRO":
            macro = words[1]
        elif macro != "thermal_sensor":
            continue
        elif key == "CLASS":
            macro_class = words[1]
        elif key == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            pins[words[1]] = pin
        elif key == "DIRECTION" and pin is not None:
            pin["direction"] = words[1].lower()
        elif key == "USE" and pin is not None:
            pin["use"] = words[1]
        elif key == "OBS":
            in_obs = True
            pin = None
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            rect = tuple(float(v) for v in words[-4:])
            if in_obs:
                obstructions.setdefault(layer, []).append(rect)
            elif pin is not None:
                pin["shapes"].append((layer, rect))
        elif key == "END" and len(words) > 1 and words[1] == "thermal_sensor":
            break
        elif key == "END" and len(words) == 1 and in_obs:
            in_obs = False

    if macro is None or size is None:
        report(f"{name} macro thermal_sensor", False, "not found")
        return None
    report(f"{name} class BLOCK", macro_class == "BLOCK", f"class {macro_class}")
    report(f"{name} size {SIZE_UM:g} x {SIZE_UM:g} um", close(size[0], SIZE_UM) and close(size[1], SIZE_UM),
           f"size {size[0]:g} x {size[1]:g}")

    bad_layers = []
    off_edge = []
    for pin_name in EXPECTED_PINS:
        shapes = pins.get(pin_name, {"shapes": []})["shapes"]
        if not shapes or any(layer not in SIGNAL_LAYERS for layer, _ in shapes):
            bad_layers.append(pin_name)
        elif not any(r[0] <= 0 or r[1] <= 0 or r[2] >= size[0] or r[3] >= size[1] for _, r in shapes):
            off_edge.append(pin_name)
    report(f"{name} signal pins on M6 or M7", not bad_layers, " ".join(bad_layers))
    report(f"{name} signal pins reach the body edge", not off_edge, " ".join(off_edge))

    for pin_name, use in POWER_PINS.items():
        entry = pins.get(pin_name)
        ok = entry is not None and entry["use"] == use and entry["shapes"] \
            and all(layer == "M7" for layer, _ in entry["shapes"])
        widths = [round(min(r[2] - r[0], r[3] - r[1]), 3) for _, r in entry["shapes"]] if entry else []
        report(f"{name} {pin_name} USE {use} on M7", bool(ok), f"widths {widths}")

    for layer in OBSTRUCTED_LAYERS:
        rects = obstructions.get(layer, [])
        covered = covers(rects, size)
        report(f"{name} obstruction on {layer} over the body", covered)

    return {p: v["direction"] for p, v in pins.items() if v["use"] == "SIGNAL"}


def covers(rects, size):
    xs = sorted({0.0, size[0]} | {v for r in rects for v in (r[0], r[2]) if 0 < v < size[0]})
    ys = sorted({0.0, size[1]} | {v for r in rects for v in (r[1], r[3]) if 0 < v < size[1]})
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
            if not any(r[0] <= cx <= r[2] and r[1] <= cy <= r[3] for r in rects):
                return False
    return True


# MODEL

def check_model(path):
    name = path.name
    try:
        text = path.read_text()
    except OSError as error:
        report(f"{name} readable", False, str(error))
        return None
    code = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)

    report(f"{name} timescale 1ns/1ps", re.search(r"`timescale\s+1\s*ns\s*/\s*1\s*ps", code) is not None)
    delays = re.findall(r"<=\s*#\s*([0-9.]+)", code)
    report(f"{name} reading settles 3 ns after the edge",
           bool(delays) and all(close(float(d), 3.0) for d in delays), f"delays {delays}")

    header = re.search(r"module\s+thermal_sensor\s*\((.*?)\)\s*;", code, flags=re.S)
    if header is None:
        report(f"{name} module thermal_sensor", False, "not found")
        return None
    directions = {}
    for port in header.group(1).split(","):
        match = re.search(r"(input|output|inout)\b.*?(?:\[(\d+)\s*:\s*(\d+)\])?\s*(\w+)\s*$", port.strip(), flags=re.S)
        if match is None:
            continue
        direction, high, low, port_name = match.groups()
        if high is None:
            directions[port_name] = direction
        else:
            for bit in range(int(low), int(high) + 1):
                directions[f"{port_name}[{bit}]"] = direction
    return directions


# COMPARISON

def compare(view, directions):
    if directions is None:
        report(f"{view} signal pins and directions", False, "view not read")
        return
    missing = [p for p in EXPECTED_PINS if p not in directions]
    extra = [p for p in directions if p not in EXPECTED_PINS]
    wrong = [p for p in EXPECTED_PINS if p in directions and directions[p] != EXPECTED_PINS[p]]
    detail = " ".join(f"missing {p}" for p in missing) + " ".join(f" extra {p}" for p in extra) \
        + " ".join(f" direction {p}" for p in wrong)
    report(f"{view} signal pins and directions", not (missing or extra or wrong), detail.strip())


def main():
    root = pathlib.Path(__file__).resolve().parents[2]
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", type=pathlib.Path, default=root / "views")
    views = parser.parse_args().views

    lef = views / "thermal_sensor.lef"
    compare(lef.name, check_lef(lef))
    for corner in CLK_TO_READING_NS:
        lib = views / f"thermal_sensor_{corner}.lib"
        compare(lib.name, check_liberty(lib, corner))
    model = views / "thermal_sensor.sv"
    compare(model.name, check_model(model))

    print(f"{'FAIL' if failures else 'PASS'} sensor views, {failures} misses")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
