#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_floorplan.py : placed design against the floorplan and scan targets
# ---------------------------------------------------------------------------

import argparse
import re
import sys
import tomllib

PINS_WEST_IN = {"N": "west", "FS": "west", "S": "east", "FN": "east"}
PINS_TOP_IN = {"N": True, "FN": True, "S": False, "FS": False}
EDGE_TOLERANCE = 1.0
ROW_HEIGHT = 0.27

PORT_SIDES = [
    (r"^clk$", "corner"),
    (r"^(m_axi_.*|irq_done|irq_error|rst_n|scan_en|scan_in.*|scan_out.*)$", "south"),
    (r"^(ring_in_.*|ring_clk|ring_rst_n)$", "west"),
    (r"^ring_out_.*$", "east"),
]


# ---- readers --------------------------------------------------------------

def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if match:
            value = match.group(2).strip("{}").split()
            settings[match.group(1)] = value if len(value) > 1 else value[0]
    return settings


def read_lefs(paths):
    sizes = {}
    blocks = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"\nMACRO (\S+)(.*?)\nEND \1", text, re.S):
            width, height = map(float, re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body).groups())
            sizes[name] = (width, height)
            if "CLASS BLOCK" not in body:
                continue
            # The clock pin tells which end the clock and address pins are at.
            xs, clock_y = [], None
            for pin, pin_body in re.findall(r"PIN (\S+)(.*?)END \1", body, re.S):
                if "USE SIGNAL" not in pin_body:
                    continue
                for rect in re.findall(r"RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", pin_body):
                    x1, y1, x2, y2 = map(float, rect)
                    xs.append((x1 + x2) / 2)
                    if pin == "clk":
                        clock_y = (y1 + y2) / 2
            if max(xs) - min(xs) > 0.1 * width or clock_y is None:
                raise SystemExit(f"check_floorplan: {name} has pins on more than one edge, or no clock pin")
            blocks[name] = {"west": sum(xs) / len(xs) < width / 2, "top": clock_y > height / 2}
    return sizes, blocks


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = []
    for x, y, count, step in re.findall(r"\nROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text):
        rows.append((float(x) / units, float(y) / units, int(count) * float(step) / units))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    components = []
    for name, master, x, y, orient in re.findall(
            r"\n\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;", section):
        components.append((name, master, float(x) / units, float(y) / units, orient))
    section = text[text.index("\nPINS"):text.index("END PINS")]
    pins = []
    for name, layer, x, y in re.findall(
            r"\n\s*- (\S+) \+ NET \S+ (?:(?!\n\s*- ).)*?\+ LAYER (\S+) .*?\+ PLACED \( (-?\d+) (-?\d+) \)", section, re.S):
        pins.append((name, layer, float(x) / units, float(y) / units))
    return die, rows, components, pins


# ---- checks ---------------------------------------------------------------

def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    limits = tomllib.load(open(args.limits, "rb"))
    sizes, blocks = read_lefs(args.lefs)
    die, rows, components, pins = read_def(args.def_path)
    failures = []

    margin = float(settings["core_margin"])
    core = (margin, margin, die[2] - margin, die[3] - margin)
    halo_x = float(settings["macro_halo_x"])
    halo_y = float(settings["macro_halo_y"])
    channel = float(settings["pin_channel"])

    macros = []
    cells = []
    for name, master, x, y, orient in components:
        if master not in sizes:
            failures.append(f"{name}: no LEF for {master}")
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x, y, x + width, y + height)
        (macros if master in blocks else cells).append((name, master, box, orient))

    # Utilization
    macro_area = sum((b[2] - b[0]) * (b[3] - b[1]) for _, _, b, _ in macros)
    cell_area = sum((b[2] - b[0]) * (b[3] - b[1]) for _, m, b, _ in cells if not m.startswith("FILL"))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100 * (macro_area + cell_area) / core_area
    target = float(settings["utilization_target"])
    tolerance = float(settings["utilization_tolerance"])
    print(f"utilization      {utilization:.1f} % (target {target:.1f} +- {tolerance:.1f})")
    if abs(utilization - target) > tolerance:
        failures.append(f"utilization {utilization:.1f} % is off the target {target:.1f} %")

    # Macro rows, orientation and channels
    middle = (core[1] + core[3]) / 2
    for name, master, box, orient in macros:
        north = (box[1] + box[3]) / 2 > middle
        pins_west = blocks[master]["west"] == (PINS_WEST_IN[orient] == "west")
        pins_top = blocks[master]["top"] == PINS_TOP_IN[orient]
        if north == pins_top:
            failures.append(f"{name}: {orient} turns its pins away from the centre band")
        if north:
            above = [b for _, _, b, _ in macros if abs(b[1] - box[3]) < 1e-3 and b[0] < box[2] and box[0] < b[2]]
            if abs(box[3] - core[3]) > 1e-3 and not above:
                failures.append(f"{name}: not flush with the north core edge")
        elif abs(box[1] - core[1]) > 1e-3:
            failures.append(f"{name}: not flush with the south core edge")
        facing = [b for _, _, b, _ in macros if b[1] < box[3] and box[1] < b[3] and b is not box]
        if pins_west:
            gaps = [box[0] - b[2] for b in facing if b[2] <= box[0] + 1e-3]
        else:
            gaps = [b[0] - box[2] for b in facing if b[0] >= box[2] - 1e-3]
        if gaps and min(gaps) < channel - 1e-3:
            failures.append(f"{name}: pin edge has {min(gaps):.2f} um to the next macro, under {channel} um")

    # Keep-outs
    halos = [(b[0] - halo_x, b[1] - halo_y, b[2] + halo_x, b[3] + halo_y) for _, _, b, _ in macros]
    intruders = [name for name, _, box, _ in cells if any(overlaps(box, h) for h in halos)]
    if intruders:
        failures.append(f"{len(intruders)} cells inside macro keep-outs, such as {intruders[0]}")
    row_min_width = float(settings["row_min_width"])
    short_rows = [r for r in rows if r[2] < row_min_width - 1e-3]
    if short_rows:
        failures.append(f"{len(short_rows)} rows shorter than {row_min_width} um")
    blocked_rows = [r for r in rows if any(overlaps((r[0], r[1], r[0] + r[2], r[1] + ROW_HEIGHT), h) for h in halos)]
    if blocked_rows:
        failures.append(f"{len(blocked_rows)} rows run into macro keep-outs")

    # Pin sides
    north_row_bottom = min(b[1] for _, _, b, _ in macros if (b[1] + b[3]) / 2 > middle)
    south_row_top = max(b[3] for _, _, b, _ in macros if (b[1] + b[3]) / 2 < middle)
    south_macros = [b for _, _, b, _ in macros if (b[1] + b[3]) / 2 < middle]
    pocket = core[0] + float(settings["corner_pocket"])
    top_layer = limits["routing"]["top_layer"]
    layer_number = lambda layer: int(layer[1:])
    for name, layer, x, y in pins:
        if layer_number(layer) > layer_number(top_layer):
            if name not in ("VDD", "VSS"):
                failures.append(f"pin {name} on {layer}, above {top_layer}")
            continue
        side = next((s for pattern, s in PORT_SIDES if re.match(pattern, name)), None)
        on_south = y < EDGE_TOLERANCE
        on_west = x < EDGE_TOLERANCE
        on_east = x > die[2] - EDGE_TOLERANCE
        if side == "corner":
            good = on_south and x < pocket
        elif side == "south":
            good = on_south and not any(b[0] - halo_x < x < b[2] + halo_x for b in south_macros)
        elif side in ("west", "east"):
            good = (on_west if side == "west" else on_east) and south_row_top < y < north_row_bottom
        else:
            good = False
        if not good:
            failures.append(f"pin {name} at ({x:.2f}, {y:.2f}) is not on its {side} side")

    # Scan flops
    plain = [name for name, master, _, _ in cells if master.startswith("DFF")]
    scan = sum(1 for _, master, _, _ in cells if master.startswith("SDFH"))
    print(f"scan flops       {scan}")
    if plain:
        failures.append(f"{len(plain)} flops without scan, such as {plain[0]}")

    # Threshold mix
    logic = [master for _, master, _, _ in cells if not master.startswith(("TAPCELL", "FILL", "DECAP"))]
    slvt_share = 100.0 * sum(1 for master in logic if master.endswith("_SL")) / max(len(logic), 1)
    print(f"slvt share       {slvt_share:.1f} %")
    if slvt_share > float(settings["slvt_share_max"]):
        failures.append(f"SLVT share {slvt_share:.1f} % is over {settings['slvt_share_max']} %")

    # Routing layers
    signal_top = settings["signal_layers"][-1]
    clock_top = settings["clock_layers"][-1]
    for kind, layer in (("signal", signal_top), ("clock", clock_top)):
        if layer_number(layer) > layer_number(top_layer):
            failures.append(f"{kind} routing reaches {layer}, above {top_layer}")

    print(f"macros           {len(macros)}")
    print(f"pins             {len(pins)}")
    for failure in failures:
        print(f"FAIL {failure}")
    print("check_floorplan: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
