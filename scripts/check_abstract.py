#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_abstract.py : abstract view against the routed DEF and GDS
# ---------------------------------------------------------------------------

import argparse
import os
import re
import sys

import klayout.db as kdb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import PORT_SIDES, read_settings  # noqa: E402

GDS_LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
GDS_PIN_DATATYPE = 251
GDS_DIE = (235, 0)
SIGNAL_LAYERS = [f"M{index}" for index in range(1, 8)]
GRID_LAYERS = {"M8", "M9"}
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
EDGE_TOLERANCE = 0.001
SAME = 0.0005


# ---- readers --------------------------------------------------------------

def read_lef(path):
    text = open(path).read()
    macro = re.search(r"\nMACRO (\S+)\n(.*?)\nEND \1\n", text, re.S)
    if not macro:
        raise SystemExit(f"check_abstract: no MACRO in {path}")
    name, body = macro.groups()
    size = tuple(map(float, re.search(r"\n\s*SIZE (\S+) BY (\S+) ;", body).groups()))
    origin = re.search(r"\n\s*ORIGIN (\S+) (\S+) ;", body)
    origin = tuple(map(float, origin.groups())) if origin else (0.0, 0.0)
    pins = {}
    for pin, pin_body in re.findall(r"\n\s*PIN (\S+)\n(.*?)\n\s*END \1(?=\s)", body, re.S):
        direction = re.search(r"DIRECTION (\w+)", pin_body).group(1)
        use = re.search(r"USE (\w+)", pin_body)
        shapes = []
        for port in re.findall(r"PORT\n(.*?)\n\s*END\b", pin_body, re.S):
            layer = None
            for line in port.splitlines():
                words = line.replace(";", " ").split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    shapes.append((layer, tuple(float(value) for value in words[1:5])))
        pins[pin] = {"direction": direction, "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    obstructions = {}
    section = re.search(r"\n\s*OBS\n(.*?)\n\s*END\b", body, re.S)
    if section:
        layer = None
        for line in section.group(1).splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
                obstructions.setdefault(layer, [])
            elif words[:1] == ["RECT"]:
                obstructions[layer].append(tuple(float(value) for value in words[1:5]))
    return name, size, origin, pins, obstructions


def read_def(path):
    units = None
    die = None
    pin_lines = []
    grid_stripes = {}
    section = None
    with open(path) as lines:
        for line in lines:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                values = [float(value) / units for value in re.findall(r"-?\d+", line)]
                die = tuple(values[:4])
            elif line.startswith("PINS "):
                section = "pins"
            elif line.startswith("END PINS"):
                section = None
            elif line.startswith("SPECIALNETS "):
                section = "special"
            elif line.startswith("END SPECIALNETS"):
                break
            elif section == "pins":
                pin_lines.append(line)
            elif section == "special":
                for layer, width in re.findall(r"(?:ROUTED|NEW) (M\d+) (\d+) \+ SHAPE STRIPE", line):
                    if layer in GRID_LAYERS and int(width) > 0:
                        grid_stripes[layer] = grid_stripes.get(layer, 0) + 1
    pins = {}
    for statement in re.split(r"\n(?=\s*- )", "\n" + "".join(pin_lines)):
        if statement.strip():
            read_def_pin(statement, units, pins)
    if units is None or die is None or not pins:
        raise SystemExit(f"check_abstract: {path} has no units, die area or pins")
    return die, pins, grid_stripes


def read_def_pin(text, units, pins):
    """One statement of the PINS section; every port is placed in N."""
    head = re.match(r"\s*- (\S+) \+ NET \S+(.*)", text, re.S)
    if not head:
        return
    name, rest = head.groups()
    direction = re.search(r"\+ DIRECTION (\w+)", rest).group(1)
    use = re.search(r"\+ USE (\w+)", rest)
    shapes = []
    for port in re.split(r"\+ PORT", rest)[1:] if "+ PORT" in rest else [rest]:
        rects = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
        if not place:
            continue
        x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
        if orient != "N":
            raise SystemExit(f"check_abstract: pin {name} is placed {orient}, and only N is read")
        for layer, x1, y1, x2, y2 in rects:
            shapes.append((layer, ((x + int(x1)) / units, (y + int(y1)) / units,
                                   (x + int(x2)) / units, (y + int(y2)) / units)))
    pins[name] = {"direction": direction, "use": use.group(1) if use else "SIGNAL", "shapes": shapes}


def read_gds(path):
    options = kdb.LoadLayoutOptions()
    layer_map = kdb.LayerMap()
    wanted = [GDS_DIE] + [(number, GDS_PIN_DATATYPE) for number in GDS_LAYERS.values()]
    for index, (layer, datatype) in enumerate(wanted):
        layer_map.map(kdb.LayerInfo(layer, datatype), index)
    options.set_layer_map(layer_map, False)
    layout = kdb.Layout()
    layout.read(path, options)
    if len(layout.top_cells()) != 1:
        raise SystemExit(f"check_abstract: {path} has {len(layout.top_cells())} top cells")
    top = layout.top_cell()
    scale = layout.dbu
    names = {number: name for name, number in GDS_LAYERS.items()}
    die = None
    pins = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in top.shapes(index).each():
            box = shape.bbox()
            rect = (box.left * scale, box.bottom * scale, box.right * scale, box.top * scale)
            if (info.layer, info.datatype) == GDS_DIE:
                die = rect
                continue
            net = shape.property(1)
            if net is None:
                raise SystemExit(f"check_abstract: a pin shape on {info.layer}/{info.datatype} names no net")
            pins.setdefault(str(net), []).append((names[info.layer], rect))
    if die is None:
        raise SystemExit(f"check_abstract: {path} has no die area on {GDS_DIE[0]}/{GDS_DIE[1]}")
    return top.name, die, pins


# ---- comparison -----------------------------------------------------------

def same_rect(first, second):
    return all(abs(a - b) <= SAME for a, b in zip(first, second))


def same_shapes(first, second):
    if len(first) != len(second):
        return False
    remaining = list(second)
    for layer, rect in first:
        match = next((item for item in remaining if item[0] == layer and same_rect(item[1], rect)), None)
        if match is None:
            return False
        remaining.remove(match)
    return True


def planned_side(name):
    return next((side for pattern, side in PORT_SIDES if re.match(pattern, name)), None)


def on_side(side, rect, die, pocket):
    x1, y1, x2, y2 = rect
    if side == "corner":
        return y1 <= die[1] + EDGE_TOLERANCE and x2 <= die[0] + pocket
    if side == "south":
        return y1 <= die[1] + EDGE_TOLERANCE
    if side == "west":
        return x1 <= die[0] + EDGE_TOLERANCE
    if side == "east":
        return x2 >= die[2] - EDGE_TOLERANCE
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    layer_for_side = {"south": settings["pin_layer_vertical"], "corner": settings["pin_layer_vertical"],
                      "west": settings["pin_layer_horizontal"], "east": settings["pin_layer_horizontal"]}
    pocket = float(settings["core_margin"]) + float(settings["corner_pocket"])

    macro, size, origin, lef_pins, obstructions = read_lef(arguments.lef)
    die, def_pins, grid_stripes = read_def(arguments.def_path)
    top, gds_die, gds_pins = read_gds(arguments.gds)

    results = []

    def verdict(name, failures, figure):
        results.append((name, failures, figure))

    # Outline
    die_size = (die[2] - die[0], die[3] - die[1])
    gds_size = (gds_die[2] - gds_die[0], gds_die[3] - gds_die[1])
    failures = []
    if macro != top:
        failures.append(f"LEF macro {macro} against GDS top cell {top}")
    if any(abs(a - b) > SAME for a, b in zip(size, die_size)):
        failures.append(f"LEF {size[0]} x {size[1]} against DEF {die_size[0]} x {die_size[1]}")
    if any(abs(a - b) > SAME for a, b in zip(size, gds_size)):
        failures.append(f"LEF {size[0]} x {size[1]} against GDS {gds_size[0]} x {gds_size[1]}")
    if any(abs(value) > SAME for value in origin + die[:2] + gds_die[:2]):
        failures.append(f"origins LEF {origin}, DEF {die[:2]}, GDS {gds_die[:2]} are not all 0 0")
    verdict("outline", failures, f"{size[0]:.3f} x {size[1]:.3f} um in LEF, DEF and GDS")

    # Pin names and directions
    signal = lambda pins: {name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    lef_signals, def_signals = signal(lef_pins), signal(def_pins)
    gds_signals = set(gds_pins) - set(SUPPLIES)
    failures = []
    for label, names in (("DEF", def_signals), ("GDS", gds_signals)):
        if names - lef_signals:
            failures.append(f"{len(names - lef_signals)} pins of the {label} missing from the LEF, such as "
                            f"{sorted(names - lef_signals)[0]}")
        if lef_signals - names:
            failures.append(f"{len(lef_signals - names)} LEF pins missing from the {label}, such as "
                            f"{sorted(lef_signals - names)[0]}")
    for name in sorted(lef_signals & def_signals):
        if lef_pins[name]["direction"] != def_pins[name]["direction"]:
            failures.append(f"{name} is {lef_pins[name]['direction']} in the LEF and "
                            f"{def_pins[name]['direction']} in the DEF")
    verdict("pin names", failures, f"{len(lef_signals)} signal pins")

    # Pin shapes, layers and locations
    failures = []
    for name in sorted(lef_signals & def_signals & gds_signals):
        shapes = lef_pins[name]["shapes"]
        if not same_shapes(shapes, def_pins[name]["shapes"]):
            failures.append(f"{name}: LEF {shapes} against DEF {def_pins[name]['shapes']}")
        if not same_shapes(shapes, gds_pins[name]):
            failures.append(f"{name}: LEF {shapes} against GDS {gds_pins[name]}")
    verdict("pin shapes", failures, "layer and rectangle of every signal pin")

    # Planned edges
    failures = []
    for name in sorted(lef_signals):
        side = planned_side(name)
        for layer, rect in lef_pins[name]["shapes"]:
            if side is None or not on_side(side, rect, die, pocket) or layer != layer_for_side[side]:
                failures.append(f"{name} on {layer} at ({rect[0]:.3f}, {rect[1]:.3f}) is not on its "
                                f"{side} edge on {layer_for_side.get(side)}")
    verdict("pin edges", failures, "clk at the southwest corner, south, west and east pins")

    # Supply pins
    failures = []
    for supply, use in SUPPLIES.items():
        pin = lef_pins.get(supply)
        if pin is None or pin["use"] != use:
            failures.append(f"{supply} is not a {use} pin of the LEF")
            continue
        layers = {layer for layer, _ in pin["shapes"]}
        if not layers <= GRID_LAYERS:
            failures.append(f"{supply} has shapes on {sorted(layers - GRID_LAYERS)}, below the grid")
        top_shapes = [shape for shape in pin["shapes"] if shape[0] == "M9"]
        if supply not in def_pins or not same_shapes(top_shapes, def_pins[supply]["shapes"]):
            failures.append(f"{supply}: the M9 shapes of the LEF and the DEF differ")
        if not same_shapes(top_shapes, gds_pins.get(supply, [])):
            failures.append(f"{supply}: the M9 shapes of the LEF and the GDS differ")
    strap_count = sum(1 for supply in SUPPLIES if supply in lef_pins
                      for layer, _ in lef_pins[supply]["shapes"] if layer == "M8")
    if strap_count != grid_stripes.get("M8", 0):
        failures.append(f"{strap_count} M8 supply shapes in the LEF against {grid_stripes.get('M8', 0)} "
                        f"M8 straps in the DEF")
    verdict("supply pins", failures, f"VDD and VSS on M8 ({strap_count} straps) and M9")

    # Obstructions
    failures = []
    if sorted(obstructions) != SIGNAL_LAYERS:
        failures.append(f"obstructions on {sorted(obstructions)}, not on M1 to M7 alone")
    for layer in SIGNAL_LAYERS:
        outline = (0.0, 0.0) + size
        if not any(same_rect(rect, outline) for rect in obstructions.get(layer, [])):
            failures.append(f"{layer} is not blocked over the whole outline")
    verdict("obstructions", failures, "M1 to M7 over the outline")

    # Report
    failed = 0
    with open(arguments.report, "w") as report:
        for name, failures, figure in results:
            line = f"{'PASS' if not failures else 'FAIL'} {name:<13} {figure}"
            print(line)
            report.write(line + "\n")
            for failure in failures[:10]:
                print(f"     {failure}")
                report.write(f"     {failure}\n")
            if len(failures) > 10:
                print(f"     and {len(failures) - 10} more")
                report.write(f"     and {len(failures) - 10} more\n")
            failed += bool(failures)
        summary = f"abstract check: {len(results) - failed} passed, {failed} failed"
        print(summary)
        report.write(summary + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
