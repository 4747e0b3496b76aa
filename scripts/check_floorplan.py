#!/usr/bin/env python3
"""Hold a placed or routed DEF and the flow's settings to the floorplan and scan targets."""
import argparse
import re
import sys
from pathlib import Path

UTILIZATION_TARGET = 52.0
CHAINS = 16
CLIENT_PREFIXES = ("saf_", "disp_", "cam_", "adas_", "cpu_")
NORTH_NAMES = ("apb_", "clk", "rst_n", "test_mode", "scan_")
SIGNAL_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
SUPPLY_LAYERS = SIGNAL_LAYERS + ("TopMetal1",)
SCAN_DATA_PINS = {"SCD"}
LATCH_MASTERS = ("sg13g2_dllrq",)
FILL_MASTERS = ("sg13g2_fill_", "sg13g2_decap_")
BUFFER_MASTERS = ("sg13g2_buf_", "sg13g2_dlygate", "sg13g2_inv_")
FLOP_MASTERS = ("sg13g2_sdf",)
GATE_MASTERS = ("sg13g2_slgcp",)
# the register bank's APB side shifts on scan_clk0, so its tree counts with group 0
GROUP_MUXES = {"u_clk_mux_g0.u_cell": 0, "u_clk_mux_apb.u_cell": 0, "u_clk_mux_g1.u_cell": 1,
               "u_clk_mux_g2.u_cell": 2, "u_clk_mux_g3.u_cell": 3}
GROUP_SPREAD_LIMIT = 10.0
RESET_PINS = {"RESET_B", "SET_B"}
RESET_LEVEL_LIMIT = 8
FANOUT_LIMIT = 8
TIE_MASTERS = ("sg13g2_tie",)
SYNCHRONIZERS = {"u_core_rst_sync": "core", "u_apb_rst_sync": "APB"}
SPARE_NAME = re.compile(r"^spare_([a-z]+[0-9]*)_([a-z0-9]+)_([0-9]+)$")
TIE_OUTPUTS = {"sg13g2_tielo": "L_LO", "sg13g2_tiehi": "L_HI"}
TIE_REACH_UM = 40.0
# the change that every register must have within the ECO distance, in free spares, and the register
# bank's clamps: an AND2 on each of 16 bits and one in the comparison
LOGIC_FUNCTIONS = ("a21oi", "o21ai", "nand3", "nor3", "nand2", "nor2", "and2", "or2", "inv")
EXPECTED_CHANGE = {"sdfrbpq": 3, "slgcp": 1, "mux2": 1, "buf": 1, "logic": 24}
CLAMP_AND2 = 17
REGISTER_BANK_CLAMPS = 2
REGISTER_BANK_FIELDS = re.compile(r"^u_regs\.u_apb\.(refresh_interval|init_wait|ctrl|g_client\[\d+\]\.(rate|burst)_value)\[")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_lef_outputs(paths):
    outputs = set()
    for path in paths:
        name = pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif name and pin and len(words) >= 2 and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                outputs.add((name, pin))
    return outputs


def read_lef_inputs(paths):
    """Signal input pins of each cell, supplies left out."""
    inputs = {}
    for path in paths:
        name = pin = direction = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                inputs.setdefault(name, [])
            elif len(words) >= 2 and words[0] == "PIN":
                pin, direction = words[1], None
            elif pin and len(words) >= 2 and words[0] == "DIRECTION":
                direction = words[1]
            elif pin and len(words) >= 2 and words[0] == "USE" and words[1] == "SIGNAL" and direction == "INPUT":
                inputs[name].append(pin)
    return inputs


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in re.split(r";\s*\n", match.group(1)) if s.strip().startswith("-")]


def read_def(path):
    text = Path(path).read_text()
    design = {"units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    numbers = [int(v) for v in re.findall(r"-?\d+", re.search(r"DIEAREA (.*?);", text).group(1))]
    design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))

    components = {}
    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        components[words[1]] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "xy": (int(place.group(2)), int(place.group(3))) if place else None,
            "orient": place.group(4) if place else None,
        }
    design["components"] = components

    pins = {}
    for statement in statements(text, "PINS"):
        name = statement.split()[1]
        shapes = []
        for port in re.split(r"\+ PORT", statement):
            layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not layers or not place:
                continue
            x, y = int(place.group(1)), int(place.group(2))
            for layer, x1, y1, x2, y2 in layers:
                box = rotate((int(x1), int(y1), int(x2), int(y2)), place.group(3))
                shapes.append((layer, (x + box[0], y + box[1], x + box[2], y + box[3])))
        pins[name] = {"net": re.search(r"\+ NET (\S+)", statement).group(1), "shapes": shapes}
    design["pins"] = pins

    design["special"] = wires(statements(text, "SPECIALNETS"), special=True)
    design["wires"] = wires(statements(text, "NETS"))
    connections = {}
    for statement in statements(text, "NETS"):
        head = statement.split("+")[0]
        connections[statement.split()[1]] = re.findall(r"\( (\S+) (\S+) \)", head)
    design["nets"] = connections
    return design


def rotate(box, orient):
    x1, y1, x2, y2 = box
    if orient in ("N", "FN", "S", "FS"):
        if orient in ("S", "FS"):
            y1, y2 = -y2, -y1
        if orient in ("S", "FN"):
            x1, x2 = -x2, -x1
        return (x1, y1, x2, y2)
    return (min(y1, -y2), min(x1, -x2), max(y2, -y1), max(x2, -x1))


def wires(net_statements, special=False):
    """Wire rectangles; special wires end flush with their points, others half a width beyond."""
    shapes = []
    for statement in net_statements:
        net = statement.split()[1]
        for part in re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|\bNEW\b", statement)[1:]:
            words = part.split()
            if not words:
                continue
            layer = words[0]
            rect = re.search(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", part)
            if rect:
                shapes.append((net, layer, tuple(int(v) for v in rect.groups())))
                continue
            width = int(words[1]) if len(words) > 1 and words[1].isdigit() else 0
            points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", part)
            previous = None
            for x, y in points:
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                if previous:
                    half = width // 2
                    along = 0 if special else half
                    across_x = along if y == previous[1] else half
                    across_y = along if x == previous[0] else half
                    shapes.append((net, layer, (min(x, previous[0]) - across_x, min(y, previous[1]) - across_y,
                                                max(x, previous[0]) + across_x, max(y, previous[1]) + across_y)))
                previous = (x, y)
            if previous and len(points) == 1:
                shapes.append((net, layer, (previous[0], previous[1], previous[0], previous[1])))
    return shapes


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def read_settings(config):
    """Exported settings of a config.mk, with those of the files it includes first."""
    settings = {}
    for line in Path(config).read_text().splitlines():
        include = re.match(r"\s*include\s+.*\)(\S+)\s*$", line)
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
        if include:
            settings.update(read_settings(Path(config).with_name(include.group(1))))
        elif match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def net_loads(design):
    """Pins a net reaches, through port, repair and hold buffers and inverter pairs."""
    components = design["components"]
    pin_nets = {}
    direct = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            pin_nets[(instance, pin)] = net
            direct.setdefault(net, []).append((instance, pin))

    def reach(net, depth=0):
        pins = []
        for instance, pin in direct.get(net, []):
            if instance != "PIN" and pin == "A" and components[instance]["master"].startswith(BUFFER_MASTERS):
                output = "Y" if components[instance]["master"].startswith("sg13g2_inv_") else "X"
                if depth < 50 and (instance, output) in pin_nets:
                    pins += reach(pin_nets[(instance, output)], depth + 1)
            else:
                pins.append((instance, pin))
        return pins

    return pin_nets, {net: reach(net) for net in design["nets"]}


def clock_groups(design, free_spares=()):
    """Scan flip-flops and clock gates on each shift clock group's tree, from its clock mux through
    buffers, inverters and clock gates, and the nets of the trees. Free spare flip-flops are on no tree."""
    components = design["components"]
    pin_nets = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            pin_nets[(instance, pin)] = net
    flops = [0, 0, 0, 0]
    gates = [0, 0, 0, 0]
    clock_nets = set()
    for mux, group in GROUP_MUXES.items():
        if (mux, "X") not in pin_nets:
            return None, None, f"no clock mux {mux}"
        nets = [pin_nets[(mux, "X")]]
        while nets:
            net = nets.pop()
            # a clock gate or buffer with its output open, such as a spare in use, drives no net
            if net is None:
                continue
            clock_nets.add(net)
            for instance, pin in design["nets"].get(net, []):
                if instance == "PIN":
                    continue
                master = components[instance]["master"]
                if master.startswith(FLOP_MASTERS) and pin == "CLK":
                    flops[group] += 1
                elif master.startswith(GATE_MASTERS) and pin == "CLK":
                    gates[group] += 1
                    nets.append(pin_nets.get((instance, "GCLK")))
                elif master.startswith(BUFFER_MASTERS) and pin == "A":
                    nets.append(pin_nets.get((instance, "Y" if master.startswith("sg13g2_inv_") else "X")))
    design["clock_nets"] = clock_nets
    total = sum(1 for name, component in components.items()
                if component["master"].startswith(FLOP_MASTERS) and name not in free_spares)
    if sum(flops) != total:
        return None, None, f"{total - sum(flops)} of {total} scan flip-flops are on no group's clock tree"
    return flops, gates, None


def reset_trees(design, outputs):
    """Each reset pin traced back through buffers and inverters to the cell or port that roots its
    tree: the levels on the way and the fanout of every driver in the tree, by root. Tie cells are
    roots of no tree."""
    components = design["components"]
    pin_nets, drivers, instance_pins = {}, {}, {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            pin_nets[(instance, pin)] = net
            instance_pins.setdefault(instance, []).append(pin)
            if instance != "PIN" and (components[instance]["master"], pin) in outputs:
                drivers[net] = (instance, pin)
            elif instance == "PIN":
                drivers.setdefault(net, (instance, pin))
    trees = {}
    for (instance, pin), net in pin_nets.items():
        if instance == "PIN" or pin not in RESET_PINS:
            continue
        depth, nets, root = 0, [net], None
        while root is None:
            driver = drivers.get(net)
            if driver is None:
                root = ("undriven", net)
            elif driver[0] != "PIN" and components[driver[0]]["master"].startswith(BUFFER_MASTERS):
                depth += 1
                net = pin_nets.get((driver[0], "A"))
                nets.append(net)
                if net is None or depth > 100:
                    root = ("broken", driver[0])
            else:
                root = driver
        if root[0] in components and components[root[0]]["master"].startswith(TIE_MASTERS):
            continue
        tree = trees.setdefault(root, {"pins": 0, "levels": 0, "nets": set()})
        tree["pins"] += 1
        tree["levels"] = max(tree["levels"], depth)
        tree["nets"].update(nets)
    for root, tree in trees.items():
        tree["fanout"] = max(len(design["nets"][net]) - 1 for net in tree["nets"] if net)
        tree["name"] = root_name(design, root, pin_nets, drivers, instance_pins)
    return trees


def root_name(design, root, pin_nets, drivers, instance_pins):
    """The synchronizer behind a root cell's inputs, through buffers, else the root itself."""
    instance, pin = root
    components = design["components"]
    if instance == "PIN":
        return f"port {pin}"
    if instance not in components:
        return f"{instance} {pin}"
    for input_pin in instance_pins.get(instance, []):
        if input_pin == pin:
            continue
        net = pin_nets[(instance, input_pin)]
        for _ in range(100):
            driver = drivers.get(net)
            if driver is None or driver[0] == "PIN":
                break
            for synchronizer, label in SYNCHRONIZERS.items():
                if driver[0].startswith(synchronizer + ".sync_out"):
                    return label
            if not components[driver[0]]["master"].startswith(BUFFER_MASTERS):
                break
            net = pin_nets.get((driver[0], "A"))
    return f"{instance} ({components[instance]['master']})"


def spare_cells(design, inputs, sizes):
    """Spare cells by name, with their cluster, function and the pins that put them in use: an input
    that is open or off the spares' tie nets, or an output (a diode's pin too) on a net."""
    components = design["components"]
    pin_nets, tie_nets = {}, {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            pin_nets[(instance, pin)] = net
            if instance.startswith("spare_") and TIE_OUTPUTS.get(components.get(instance, {}).get("master")) == pin:
                tie_nets[net] = instance
    spares = {}
    for name, component in components.items():
        match = SPARE_NAME.match(name)
        if not match:
            continue
        cluster, function = match.group(1), match.group(2)
        master = component["master"]
        uses = []
        if function not in ("tielo", "tiehi", "diode"):
            for pin in inputs.get(master, []):
                net = pin_nets.get((name, pin))
                if net is None:
                    uses.append(f"{pin} open")
                elif net not in tie_nets:
                    uses.append(f"{pin} on {net}")
        if function not in ("tielo", "tiehi"):
            for (instance, pin), net in pin_nets.items():
                if instance == name and pin not in inputs.get(master, []) and len(design["nets"][net]) > 1:
                    uses.append(f"{pin} drives {net}")
                elif instance == name and function == "diode":
                    uses.append(f"{pin} on {net}")
        width, height = sizes.get(master, (0.0, 0.0))
        x, y = component["xy"] if component["xy"] else (None, None)
        spares[name] = {"cluster": cluster, "function": function, "master": master, "uses": uses,
                        "area": width * height, "box": None if x is None else
                        (x, y, x + round(width * design["units"]), y + round(height * design["units"]))}
    return spares, pin_nets, tie_nets


def trace_chains(design, members=None):
    components = design["components"]
    pin_nets, loads = net_loads(design)
    chains = []
    for index in range(CHAINS):
        port = f"scan_in[{index}]"
        net = design["pins"].get(port, {}).get("net")
        if net is None:
            return None, f"no port {port}"
        length, seen = 0, set()
        while True:
            if any(instance == "PIN" and pin == f"scan_out[{index}]" for instance, pin in loads.get(net, [])):
                break
            steps = [(instance, pin) for instance, pin in loads.get(net, []) if instance != "PIN"
                     and (pin in SCAN_DATA_PINS or (pin == "D" and components[instance]["master"].startswith(LATCH_MASTERS)))]
            if len(steps) != 1 or steps[0][0] in seen:
                return None, f"chain {index} breaks after {length} flops at net {net}"
            instance = steps[0][0]
            seen.add(instance)
            if members is not None:
                members.add(instance)
            if not components[instance]["master"].startswith(LATCH_MASTERS):
                length += 1
            net = pin_nets.get((instance, "Q"))
            if net is None:
                return None, f"chain {index} stops at {instance}, whose Q drives nothing"
        chains.append(length)
    return chains, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True, help="the flow's config.mk; pdn.tcl is read beside it")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--require-chains", action="store_true", help="unstitched chains fail")
    parser.add_argument("--allow-used-spares", action="store_true",
                        help="the layout is an ECO's: spare cells may be in use")
    parser.add_argument("--reach-out", help="file that gets the free spares in reach of each register")
    parser.add_argument("--pending", help="the project's list of open items, signoff/pending")
    parser.add_argument("--pending-key", action="append", default=[], metavar="KEY=ITEM",
                        help="an item that stays open while a row of the list starts with KEY")
    args = parser.parse_args()

    design = read_def(args.def_file)
    settings = read_settings(args.config)
    sizes = read_lef_sizes(args.lef)
    units = design["units"]
    results = []

    def report(state, item, detail):
        results.append((state, item, detail))

    # outline and utilization
    # the core as laid out: the DEF's die, inset by the settings' margins between die and core
    planned_core = [float(v) for v in settings["CORE_AREA"].split()]
    planned_die = [float(v) for v in settings["DIE_AREA"].split()]
    die_um = [v / units for v in design["die"]]
    core = [die_um[0] + planned_core[0] - planned_die[0], die_um[1] + planned_core[1] - planned_die[1],
            die_um[2] - (planned_die[2] - planned_core[2]), die_um[3] - (planned_die[3] - planned_core[3])]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    aspect = (core[2] - core[0]) / (core[3] - core[1])
    aspect_target = float(settings["OUTLINE_ASPECT"])
    aspect_tolerance = float(settings["OUTLINE_ASPECT_TOLERANCE"])
    utilization_tolerance = float(settings["UTILIZATION_TOLERANCE"])
    report("PASS" if abs(aspect - aspect_target) <= aspect_tolerance else "FAIL", "aspect",
           f"core {core[2] - core[0]:.0f} x {core[3] - core[1]:.0f} um, {aspect:.3f}:1 "
           f"(target {aspect_target} +- {aspect_tolerance})")
    cell_area = macro_area = 0.0
    missing = set()
    for component in design["components"].values():
        master = component["master"]
        if master.startswith(FILL_MASTERS):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        area = sizes[master][0] * sizes[master][1]
        if master.startswith("RM_IHPSG13"):
            macro_area += area
        else:
            cell_area += area
    if missing:
        report("FAIL", "utilization", f"no LEF size for {sorted(missing)[:5]}")
    else:
        utilization = 100.0 * (cell_area + macro_area) / core_area
        state = "PASS" if abs(utilization - UTILIZATION_TARGET) <= utilization_tolerance else "FAIL"
        report(state, "utilization", f"{utilization:.1f}% (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, "
               f"core {core_area:.0f} um2; target {UTILIZATION_TARGET} +- {utilization_tolerance})")

    # southeast keep-out
    die = design["die"]
    side = round(float(settings["KEEPOUT_SIDE"]) * units)
    keepout = (die[2] - side, die[1], die[2], die[1] + side)
    inside = []
    for name, component in design["components"].items():
        if component["xy"] is None:
            continue
        if component["master"] not in sizes:
            continue
        width, height = (round(v * units) for v in sizes[component["master"]])
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = component["xy"]
        if overlaps((x, y, x + width, y + height), keepout):
            inside.append(name)
    for net, layer, box in design["special"] + design["wires"]:
        if overlaps(box, keepout):
            inside.append(f"{net} on {layer}")
    for name, pin in design["pins"].items():
        if any(overlaps(box, keepout) for layer, box in pin["shapes"]):
            inside.append(f"pin {name}")
    report("FAIL" if inside else "PASS", "keep-out",
           f"{side / units:.1f} um square at the southeast corner: " + (", ".join(inside[:5]) if inside else "empty"))

    # pin sides
    wrong = []
    supply_pins = {}
    for name, pin in design["pins"].items():
        if not pin["shapes"]:
            wrong.append(f"{name} unplaced")
            continue
        layer, box = pin["shapes"][0]
        sides = []
        for layer, box in pin["shapes"]:
            if box[0] <= die[0]:
                sides.append("west")
            elif box[2] >= die[2]:
                sides.append("east")
            elif box[3] >= die[3]:
                sides.append("north")
            elif box[1] <= die[1]:
                sides.append("south")
            else:
                sides.append("inside")
        if name in ("VDD", "VSS"):
            supply_pins[name] = (sides, [layer for layer, box in pin["shapes"]])
            continue
        if name.startswith(CLIENT_PREFIXES):
            expected = "west"
        elif name.startswith("dfi_"):
            expected = "east"
            if box[1] < keepout[3]:
                wrong.append(f"{name} beside the keep-out")
        elif name.startswith(NORTH_NAMES):
            expected = "north"
        else:
            expected = "unknown"
        if set(sides) != {expected}:
            wrong.append(f"{name} on {sides[0]}, wanted {expected}")
    for net in ("VDD", "VSS"):
        sides, layers = supply_pins.get(net, ([], []))
        if sides.count("north") != 3 or sides.count("south") != 3 or len(sides) != 6 or set(layers) != {"TopMetal1"}:
            wrong.append(f"{net} has pins {sides} on {sorted(set(layers))}, wanted three north and three south on TopMetal1")
    report("FAIL" if wrong else "PASS", "pin sides", "; ".join(wrong[:6]) if wrong else
           f"{len(design['pins'])} pins: clients west, DFI east above the keep-out, APB, clock, reset and test north, "
           "supplies three north and three south")

    # macros face their channel: every pin edge looks onto at least 150 um of free core before the
    # next macro or the core's edge
    macros = []
    bad = []
    for name, component in design["components"].items():
        if not component["master"].startswith("RM_IHPSG13"):
            continue
        buffer = re.split(r"[./]", name.replace("\\", ""))[0]
        wanted = "N" if buffer.startswith("u_wbuf") else "FS" if buffer.startswith("u_rbuf") else None
        if component["status"] != "FIXED":
            bad.append(f"{name} not fixed")
        if component["orient"] != wanted:
            bad.append(f"{name} is {component['orient']}, wanted {wanted}")
        width, height = (round(v * units) for v in sizes[component["master"]])
        x, y = component["xy"]
        macros.append((name, component["orient"], x, y, x + width, y + height))
    core_box = [round(v * units) for v in core]
    channels = []
    for name, orient, x1, y1, x2, y2 in macros:
        columns = [m for m in macros if m[2] < x2 and x1 < m[4] and m[0] != name]
        if orient == "N":
            facing = [m[5] for m in columns if m[5] <= y1]
            channel = (y1 - max(facing, default=core_box[1])) / units
        else:
            facing = [m[3] for m in columns if m[3] >= y2]
            channel = (min(facing, default=core_box[3]) - y2) / units
        channels.append(channel)
        if channel < 150.0:
            bad.append(f"{name} faces {channel:.1f} um")
    report("FAIL" if bad or not macros else "PASS", "macro orientation", "; ".join(bad[:6]) if bad else
           f"{len(macros)} macros, write rows' pins down and read rows' pins up, each facing "
           f"{min(channels):.1f} to {max(channels):.1f} um of channel")

    # spare cells: count, area and use
    spares, pin_nets, tie_nets = spare_cells(design, read_lef_inputs(args.lef), sizes)
    used = sorted(name for name, spare in spares.items() if spare["uses"])
    free = {name for name in spares if name not in used}
    clusters = {}
    for name, spare in spares.items():
        clusters.setdefault(spare["cluster"], []).append(spare)
    functions = {}
    for spare in spares.values():
        functions[spare["function"]] = functions.get(spare["function"], 0) + 1
    summary = (f"{len(spares)} cells in {len(clusters)} clusters, {sum(s['area'] for s in spares.values()):.1f} um2 "
               f"with ties and diodes ({', '.join(f'{count} {function}' for function, count in sorted(functions.items()))})")
    if not spares:
        report("FAIL", "spare cells", "no cell named spare_<cluster>_<function>_<n>")
    elif any(spare["box"] is None for spare in spares.values()):
        report("FAIL", "spare cells", "unplaced: " + ", ".join(n for n, s in spares.items() if s["box"] is None)[:200])
    elif used and not args.allow_used_spares:
        report("FAIL", "spare cells", f"{len(used)} in use in the base: " +
               "; ".join(f"{name} {', '.join(spares[name]['uses'][:2])}" for name in used[:4]))
    else:
        unfixed = [name for name, spare in spares.items() if design["components"][name]["status"] != "FIXED"]
        state = "FAIL" if unfixed else "PASS"
        report(state, "spare cells", summary + f", {len(used)} in use" +
               (f"; not fixed: {', '.join(unfixed[:4])}" if unfixed else ""))

    # every register within reach of a cluster
    limit = settings.get("SPARE_REGISTER_DISTANCE")
    centres = {}
    for cluster, members in clusters.items():
        boxes = [spare["box"] for spare in members if spare["box"]]
        if boxes:
            centres[cluster] = ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                                (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2)
    worst = None
    for name, component in design["components"].items():
        if not component["master"].startswith(FLOP_MASTERS) or name in spares or not component["xy"]:
            continue
        width, height = sizes.get(component["master"], (0.0, 0.0))
        x = component["xy"][0] + width * units / 2
        y = component["xy"][1] + height * units / 2
        nearest = min(((abs(x - cx) + abs(y - cy)) / units, cluster) for cluster, (cx, cy) in centres.items()) \
            if centres else (float("inf"), "none")
        if worst is None or nearest[0] > worst[0]:
            worst = (nearest[0], nearest[1], name)
    if limit is None or worst is None:
        report("FAIL", "spare distance", "no SPARE_REGISTER_DISTANCE in the settings" if limit is None else "no registers")
    else:
        report("PASS" if worst[0] <= float(limit) else "FAIL", "spare distance",
               f"{worst[0]:.1f} um from {worst[2]} to cluster {worst[1]}, the farthest register from its nearest "
               f"cluster (limit {float(limit):.0f} um)")

    # free spares of each type within the ECO distance of every register, against the expected change,
    # and the AND2s within reach of the register bank's fields, for two clamps in the base and one more
    # after an ECO. the base must give every register the whole change. after a revision a register may
    # be left short of it: the check then names each such register with what it lacks, as an open item
    reach_limit = settings.get("SPARE_ECO_DISTANCE")
    short = []
    if reach_limit is None or worst is None:
        report("FAIL", "spare reach", "no SPARE_ECO_DISTANCE in the settings" if reach_limit is None else "no registers")
    else:
        reach = float(reach_limit) * units
        kinds = {}
        for name in free:
            function = spares[name]["function"]
            kind = "logic" if function in LOGIC_FUNCTIONS else function
            box = spares[name]["box"]
            if box is None:
                continue
            kinds.setdefault(spares[name]["cluster"], []).append(
                (kind, function, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
        extents = {}
        for cluster, cells in kinds.items():
            cx, cy = centres[cluster]
            extents[cluster] = max(abs(x - cx) + abs(y - cy) for kind, function, x, y in cells)
        fewest = {kind: None for kind in EXPECTED_CHANGE}
        below = dict.fromkeys(EXPECTED_CHANGE, 0)
        bank_fewest = None
        table = []
        for name, component in design["components"].items():
            if not component["master"].startswith(FLOP_MASTERS) or name in spares or not component["xy"]:
                continue
            width, height = sizes.get(component["master"], (0.0, 0.0))
            x = component["xy"][0] + width * units / 2
            y = component["xy"][1] + height * units / 2
            counts = dict.fromkeys(EXPECTED_CHANGE, 0)
            and2 = 0
            for cluster, cells in kinds.items():
                cx, cy = centres[cluster]
                if abs(x - cx) + abs(y - cy) > reach + extents[cluster]:
                    continue
                for kind, function, sx, sy in cells:
                    if abs(x - sx) + abs(y - sy) <= reach:
                        if kind in counts:
                            counts[kind] += 1
                        and2 += function == "and2"
            lacks = {kind: need - counts[kind] for kind, need in EXPECTED_CHANGE.items() if counts[kind] < need}
            table.append((name, counts, lacks))
            if lacks:
                short.append((name, counts, lacks))
            for kind, count in counts.items():
                below[kind] += count < EXPECTED_CHANGE[kind]
                if fewest[kind] is None or count < fewest[kind][0]:
                    fewest[kind] = (count, name)
            if REGISTER_BANK_FIELDS.match(name.replace("\\", "")) and (bank_fewest is None or and2 < bank_fewest[0]):
                bank_fewest = (and2, name)
        if args.reach_out:
            with open(args.reach_out, "w") as stream:
                stream.write("# free spares within " + f"{float(reach_limit):.0f} um of each register, against the "
                             "expected change (" + ", ".join(f"{need} {kind}" for kind, need in EXPECTED_CHANGE.items())
                             + ")\n")
                stream.write("register\t" + "\t".join(EXPECTED_CHANGE) + "\tlacks\n")
                for name, counts, lacks in sorted(table):
                    stream.write(name + "\t" + "\t".join(str(counts[kind]) for kind in EXPECTED_CHANGE) + "\t" +
                                 (", ".join(f"{count} {kind}" for kind, count in lacks.items()) or "-") + "\n")
        state = "free " if args.allow_used_spares else ""
        # a revision's shortfall passes as open, the base's fails
        short_state = "PASS" if args.allow_used_spares else "FAIL"
        for kind, need in EXPECTED_CHANGE.items():
            count, name = fewest[kind]
            report("PASS" if count >= need else short_state, f"reach {kind}",
                   f"{count} {state}{kind} within {float(reach_limit):.0f} um of {name}, the fewest of any register "
                   f"(expected change {need}" + (f", {below[kind]} registers below it, named below)" if below[kind]
                                                 else ")"))
        if short:
            report(short_state, "reach short", f"{len(short)} of {len(table)} registers short of the expected change "
                   f"in {state}spares within {float(reach_limit):.0f} um, each named below" +
                   (", open after this revision" if args.allow_used_spares else ""))
        else:
            report("PASS", "reach short", f"none of {len(table)} registers short of the expected change in {state}spares "
                   f"within {float(reach_limit):.0f} um")
        clamps = REGISTER_BANK_CLAMPS - 1 if args.allow_used_spares else REGISTER_BANK_CLAMPS
        if bank_fewest is None:
            report("FAIL", "reach bank and2", "no register of the register bank's fields")
        else:
            report("PASS" if bank_fewest[0] >= clamps * CLAMP_AND2 else "FAIL", "reach bank and2",
                   f"{bank_fewest[0]} {state}and2 within {float(reach_limit):.0f} um of {bank_fewest[1]}, the fewest of "
                   f"the register bank's fields (limit {clamps * CLAMP_AND2} for {clamps} clamp{'s' if clamps > 1 else ''} "
                   f"of a 16-bit field)")

    # the spares' own ties: the specification's tie rule
    tie_faults = []
    for net, tie in tie_nets.items():
        loads = [(instance, pin) for instance, pin in design["nets"][net] if instance != tie]
        tie_box = spares[tie]["box"] if tie in spares else None
        if len(loads) > FANOUT_LIMIT:
            tie_faults.append(f"{tie} drives {len(loads)} pins")
        for instance, pin in loads:
            if instance == "PIN" or instance not in spares:
                tie_faults.append(f"{tie} drives {instance} {pin}, not a spare")
            elif tie_box and spares[instance]["box"]:
                box = spares[instance]["box"]
                reach = (abs((box[0] + box[2]) - (tie_box[0] + tie_box[2])) +
                         abs((box[1] + box[3]) - (tie_box[1] + tie_box[3]))) / 2 / units
                if reach > TIE_REACH_UM:
                    tie_faults.append(f"{instance} {reach:.1f} um from {tie}")
    report("FAIL" if tie_faults or not tie_nets else "PASS", "spare ties", "; ".join(tie_faults[:4]) if tie_faults else
           f"{len(tie_nets)} tie nets of at most {max((len(design['nets'][n]) - 1 for n in tie_nets), default=0)} pins, "
           f"each cell within {TIE_REACH_UM:.0f} um of its tie (cell centres)")

    # chains
    first = design["pins"].get("scan_in[0]", {}).get("net")
    connected = any(pin in SCAN_DATA_PINS for instance, pin in net_loads(design)[1].get(first, []))
    if not connected:
        report("FAIL" if args.require_chains else "NOT STITCHED YET", "scan chains",
               "scan_in[0] reaches no scan flop, so the 16 chains are not judged")
    else:
        members = set()
        chains, problem = trace_chains(design, members)
        if problem:
            report("FAIL", "scan chains", problem)
        else:
            spread = max(chains) - min(chains)
            report("PASS" if spread <= 1 else "FAIL", "scan chains",
                   f"{len(chains)} chains of {min(chains)} to {max(chains)} flops")
        on_chain = sorted(members & set(spares))
        report("FAIL" if on_chain or problem else "PASS", "spares off chains",
               ("on a chain: " + ", ".join(on_chain[:4])) if on_chain else
               ("chains not traced" if problem else "no spare cell on a scan chain"))

    # shift clock groups
    flops, gates, problem = clock_groups(design, free)
    if problem:
        report("FAIL", "clock groups", problem)
    else:
        spread = 100.0 * (max(flops) / min(flops) - 1.0) if min(flops) else float("inf")
        report("PASS" if spread <= GROUP_SPREAD_LIMIT else "FAIL", "clock groups",
               ", ".join(f"g{group} {flops[group]}" for group in range(4)) +
               f" scan flip-flops ({', '.join(str(count) for count in gates)} clock gates), largest {spread:.1f}% "
               f"above smallest (limit {GROUP_SPREAD_LIMIT:.0f}%)")

    # spare flip-flops and clock gates load no clock tree, in an ECO's layout only the used ones may
    if not problem:
        judged = free if args.allow_used_spares else set(spares)
        clocked = sorted(name for name in judged if pin_nets.get((name, "CLK")) in design["clock_nets"])
        report("FAIL" if clocked else "PASS", "spare clocks", ("on a clock net: " + ", ".join(clocked[:4])) if clocked else
               f"{sum(1 for n in judged if spares[n]['function'] in ('sdfrbpq', 'slgcp'))} "
               f"{'free ' if args.allow_used_spares else ''}spare flip-flops and clock gates, none on a clock net")

    # reset trees behind the synchronizers: every reset pin within the level limit of the tree's root
    # and no driver over the fanout limit. the ports' own nets to the synchronizers are listed alone
    faults, passed, others = [], [], []
    trees = reset_trees(design, read_lef_outputs(args.lef))
    for root, tree in sorted(trees.items(), key=lambda item: -item[1]["pins"]):
        summary = f"{tree['name']} {tree['pins']} pins, {tree['levels']} levels, fanout {tree['fanout']}"
        if root[0] in ("undriven", "broken"):
            faults.append(f"{root[0]} reset net at {root[1]}")
        elif tree["name"] not in SYNCHRONIZERS.values():
            others.append(f"{tree['name']} {tree['levels']} levels")
        elif tree["levels"] > RESET_LEVEL_LIMIT or tree["fanout"] > FANOUT_LIMIT:
            faults.append(summary)
        else:
            passed.append(summary)
    names = {tree["name"] for tree in trees.values()}
    faults += [f"no {label} reset tree behind its synchronizer" for label in SYNCHRONIZERS.values() if label not in names]
    report("FAIL" if faults else "PASS", "reset trees", "; ".join(faults or passed) +
           f" (limits {RESET_LEVEL_LIMIT} levels, fanout {FANOUT_LIMIT}); not judged: " + ", ".join(others[:4]))

    # layers
    layer_faults = []
    if settings.get("MAX_ROUTING_LAYER") != "Metal5":
        layer_faults.append(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}")
    fills = settings.get("FILL_CELLS", "")
    if "decap" in fills:
        layer_faults.append("FILL_CELLS holds decap cells")
    pdn = Path(args.config).with_name("pdn.tcl").read_text()
    if "TopMetal2" in pdn:
        layer_faults.append("pdn.tcl names TopMetal2")
    for net, layer, box in design["wires"]:
        if layer not in SIGNAL_LAYERS and not layer.startswith("Via"):
            layer_faults.append(f"signal {net} on {layer}")
            break
    for net, layer, box in design["special"]:
        if layer not in SUPPLY_LAYERS and not layer.startswith(("Via", "TopVia1")):
            layer_faults.append(f"supply {net} on {layer}")
            break
    for name, pin in design["pins"].items():
        for layer, box in pin["shapes"]:
            allowed = SUPPLY_LAYERS if name in ("VDD", "VSS") else SIGNAL_LAYERS
            if layer not in allowed:
                layer_faults.append(f"pin {name} on {layer}")
    report("FAIL" if layer_faults else "PASS", "layers", "; ".join(layer_faults[:5]) if layer_faults else
           "signals on Metal1 to Metal5, the grid on Metal5 and TopMetal1, nothing on TopMetal2")

    # a failing item with a row of its own in the project's open items stays open, as the sign-off
    # treats its own rows; a row under which nothing fails must go
    if args.pending_key:
        rows = set()
        if args.pending:
            with open(args.pending) as handle:
                rows = {line.split()[0] for line in handle if line.strip()}
        for pair in args.pending_key:
            key, _, item = pair.partition("=")
            if key not in rows:
                continue
            for index, (state, name, detail) in enumerate(results):
                if name != item:
                    continue
                if state == "FAIL":
                    results[index] = ("OPEN", name, f"{detail}; open under the row {key} of {args.pending}")
                elif state == "PASS":
                    results[index] = ("FAIL", name, f"{detail}; nothing fails under the row {key} of {args.pending}: "
                                      "remove the row")

    for state, item, detail in results:
        print(f"{state:16s} {item:18s} {detail}")
    for name, counts, lacks in sorted(short):
        print(f"short {name}: lacks " + ", ".join(f"{count} {kind}" for kind, count in lacks.items()) +
              "; finds " + ", ".join(f"{counts[kind]} {kind}" for kind in EXPECTED_CHANGE))
    failed = [r for r in results if r[0] == "FAIL"]
    opened = [r for r in results if r[0] == "OPEN"]
    pending = [r for r in results if r[0] not in ("PASS", "FAIL", "OPEN")]
    print(f"{len(results)} items: {len(results) - len(failed) - len(pending) - len(opened)} pass, "
          f"{len(pending)} not judged yet, {len(opened)} open, {len(failed)} fail")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
