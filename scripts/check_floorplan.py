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
CHAIN_COUNT = 16
RING_CHAIN = 15
FIRST_STAGE = re.compile(r"_sync\.first_stage")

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
    directions = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"\nMACRO (\S+)(.*?)\nEND \1", text, re.S):
            width, height = map(float, re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body).groups())
            sizes[name] = (width, height)
            directions[name] = {pin: re.search(r"DIRECTION (\w+)", pin_body).group(1)
                                for pin, pin_body in re.findall(r"PIN (\S+)(.*?)END \1", body, re.S)
                                if "DIRECTION" in pin_body}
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
    return sizes, blocks, directions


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


def read_nets(path):
    text = open(path).read()
    section = text[text.index("\nNETS"):text.index("END NETS")]
    nets = {}
    for statement in section.split(";")[1:]:
        match = re.match(r"\s*- (\S+)(.*)", statement, re.S)
        if match:
            connections = re.split(r"\s\+\s", match.group(2), maxsplit=1)[0]
            nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)
    section = text[text.index("\nPINS"):text.index("END PINS")]
    inputs = set(re.findall(r"\n\s*- (\S+) \+ NET \S+\s+\+ DIRECTION INPUT", section))
    return nets, inputs


def read_chains(path):
    chains = {}
    for line in open(path).readlines()[1:]:
        chain, position, flop = line.split("\t")[:3]
        chains.setdefault(int(chain), []).append((int(position), flop))
    return {chain: [flop for _, flop in sorted(flops)] for chain, flops in chains.items()}


# ---- scan chains ----------------------------------------------------------

class Netlist:
    def __init__(self, nets, inputs, masters, directions):
        self.nets = nets
        self.masters = masters
        self.directions = directions
        self.pin_net = {}
        self.driver = {}
        for net, connections in nets.items():
            for inst, pin in connections:
                self.pin_net[(inst, pin)] = net
                drives = pin in inputs if inst == "PIN" else self.is_output(inst, pin)
                if drives:
                    self.driver.setdefault(net, []).append((inst, pin))

    def is_output(self, inst, pin):
        return self.directions.get(self.masters.get(inst), {}).get(pin) == "OUTPUT"

    def clocked_flops(self, port):
        """Flops reached from a clock port through buffers, inverters and clock gates."""
        flops, data_pins = set(), []
        queue, seen = [self.pin_net.get(("PIN", port))], set()
        while queue:
            net = queue.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for inst, pin in self.nets[net]:
                if inst == "PIN" or self.is_output(inst, pin):
                    continue
                master = self.masters.get(inst, "")
                if master.startswith("SDFH") and pin == "CLK":
                    flops.add(inst)
                elif master.startswith("SDFH"):
                    data_pins.append(f"{inst}/{pin}")
                elif master in self.directions and not master.startswith("fakeram"):
                    queue += [self.pin_net.get((inst, out)) for out in self.directions[master]
                              if self.is_output(inst, out)]
        return flops, data_pins

    def source(self, net):
        """The driver of a net behind any buffers and inverters, and the number of inversions."""
        inversions = 0
        while True:
            drivers = self.driver.get(net, [])
            if len(drivers) != 1:
                return None, inversions
            inst, pin = drivers[0]
            master = self.masters.get(inst, "")
            if inst != "PIN" and master.startswith(("BUF", "HB", "INV", "CKINV")):
                inversions += master.startswith(("INV", "CKINV"))
                net = self.pin_net.get((inst, "A"))
                continue
            return drivers[0], inversions


def check_chains(chains, netlist, scan_flops, max_fanout):
    failures = []
    if sorted(chains) != list(range(CHAIN_COUNT)):
        failures.append(f"chains {sorted(chains)} are not 0 to {CHAIN_COUNT - 1}")

    ring_flops, ring_data = netlist.clocked_flops("ring_clk")
    core_flops, core_data = netlist.clocked_flops("clk")
    for pin in ring_data + core_data:
        failures.append(f"a clock reaches the data pin {pin}")

    lengths = {chain: len(flops) for chain, flops in sorted(chains.items())}
    core_lengths = [length for chain, length in lengths.items() if chain != RING_CHAIN]
    print(f"chains           {len(chains)}, lengths " + " ".join(str(n) for n in lengths.values()))
    if core_lengths and max(core_lengths) - min(core_lengths) > 1:
        failures.append(f"core chain lengths {min(core_lengths)} to {max(core_lengths)} differ by more than one")

    ring_chain = set(chains.get(RING_CHAIN, []))
    if ring_chain != ring_flops:
        failures.append(f"chain {RING_CHAIN} holds {len(ring_chain - ring_flops)} flops not on ring_clk "
                        f"and misses {len(ring_flops - ring_chain)} ring_clk flops")
    if scan_flops - ring_flops - core_flops:
        failures.append(f"{len(scan_flops - ring_flops - core_flops)} scan flops are on neither clock")

    counts = {}
    for flops in chains.values():
        for flop in flops:
            counts[flop] = counts.get(flop, 0) + 1
    repeated = [flop for flop, count in counts.items() if count > 1]
    missing = scan_flops - set(counts)
    unknown = set(counts) - scan_flops
    if repeated:
        failures.append(f"{len(repeated)} flops listed more than once, such as {repeated[0]}")
    if missing:
        failures.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    if unknown:
        failures.append(f"{len(unknown)} chain entries are no scan flop, such as {sorted(unknown)[0]}")

    for chain, flops in sorted(chains.items()):
        if flops and FIRST_STAGE.search(flops[-1]):
            failures.append(f"chain {chain} ends on the synchroniser first stage {flops[-1]}")
        if not flops:
            continue
        # The layout must hold the listed order, with buffers and inverter pairs allowed between.
        expected = [("PIN", f"scan_in[{chain}]")] + [(flop, "QN") for flop in flops]
        loads = [netlist.pin_net.get((flop, "SI")) for flop in flops]
        loads.append(netlist.pin_net.get(("PIN", f"scan_out[{chain}]")))
        for position, (net, want) in enumerate(zip(loads, expected)):
            source, inversions = netlist.source(net)
            if source != want or inversions % 2:
                found = "/".join(source) if source else "no single driver"
                failures.append(f"chain {chain} position {position}: the layout connects {found} "
                                f"through {inversions} inversions, the list {'/'.join(want)}")
                break

    scan_en_loads = len(netlist.nets.get(netlist.pin_net.get(("PIN", "scan_en")), [])) - 1
    print(f"scan_en fanout   {scan_en_loads} (limit {max_fanout})")
    if scan_en_loads > max_fanout:
        failures.append(f"scan_en drives {scan_en_loads} loads, more than {max_fanout}: no buffer tree")
    return failures


# ---- checks ---------------------------------------------------------------

def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--chains", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    limits = tomllib.load(open(args.limits, "rb"))
    sizes, blocks, directions = read_lefs(args.lefs)
    die, rows, components, pins = read_def(args.def_path)
    failures = []

    margin = float(settings["core_margin"])
    core = (margin, margin, die[2] - margin, die[3] - margin)
    halo_x = float(settings["macro_halo_x"])
    halo_y = float(settings["macro_halo_y"])
    channel = float(settings["pin_channel"])
    stack_gap = float(settings["stack_gap"])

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
            above = [b for _, _, b, _ in macros
                     if -1e-3 < b[1] - box[3] < stack_gap + 1e-3 and b[0] < box[2] and box[0] < b[2]]
            if abs(box[3] - core[3]) > 1e-3 and not above:
                failures.append(f"{name}: neither flush with the north core edge nor stacked under a macro")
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

    # Scan chains
    masters = {name: master for name, master, _, _, _ in components}
    netlist = Netlist(*read_nets(args.def_path), masters, directions)
    scan_flops = {name for name, master, _, _ in cells if master.startswith("SDFH")}
    failures += check_chains(read_chains(args.chains), netlist, scan_flops, int(settings["max_fanout"]))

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
