#!/usr/bin/env python3
"""Cell classes of a layout by flow stage, with the step that added each cell and its power."""
import argparse
import collections
import re
import statistics
import sys
from pathlib import Path

BANK_ROWS = 30
CLASSES = ("flip-flops", "lockup latches", "clock gates", "buffers", "tie cells", "inverters", "delay cells",
           "other logic", "antenna diodes", "spare cells", "SRAM macros")
SPARE_USES = ("in use", "free")
PHYSICAL = ("decaps", "fill")
BUFFER_LIKE = ("buffers", "inverters", "delay cells")
REGISTER_CLOCK_PINS = {"CLK", "GATE_N", "A_CLK", "B_CLK"}
# the functional clocks, through the clock muxes' functional inputs
CLOCK_PORTS = ("clk", "apb_pclk")

# cell names that the flow's own scripts and the repair steps give
NAMED_STEPS = (
    (r"^(input|output)\d+$", "port buffer"),
    (r"^scan_(in|out)_buffer_\d+$", "scan"),
    (r"^scan_lockup_", "scan"),
    (r"^scan_clk_apb_delay", "clock tree"),
    (r"^clkbuf_", "clock tree"),
    (r"^eco_hold", "hold"),
    (r"^hold\d+$", "hold"),
    (r"^ANTENNA_", "antenna"),
    (r"^spare_", "spares"),
)
REPAIR_NAMES = {"load_slew": "slew", "max_cap": "capacitance", "fanout": "fanout",
                "rebuffer": "slew, capacitance, fanout"}


def cell_class(master, name=""):
    if name.startswith("spare_"):
        return "spare cells"
    if master.startswith("RM_"):
        return "SRAM macros"
    cell = master.removeprefix("sg13g2_")
    if re.match(r"s?dfr?bp", cell):
        return "flip-flops"
    if cell.startswith(("dllr", "dlh", "dll")):
        return "lockup latches"
    if "lgcp" in cell:
        return "clock gates"
    for prefix, label in (("buf", "buffers"), ("tie", "tie cells"), ("inv", "inverters"),
                          ("dlygate", "delay cells"), ("antenna", "antenna diodes"), ("decap", "decaps"),
                          ("fill", "fill")):
        if cell.startswith(prefix):
            return label
    return "other logic"


def unescape(name):
    return name.replace("\\", "")


def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = masters.setdefault(words[1], {"size": (0.0, 0.0), "pins": {}})
            elif master is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = master["pins"].setdefault(words[1], {"direction": "INPUT", "xy": None})
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                pin["direction"] = "SUPPLY"
            elif pin is not None and words[0] == "RECT" and pin["xy"] is None:
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                pin["xy"] = ((x1 + x2) / 2, (y1 + y2) / 2)
            elif words[0] == "END" and pin is not None and len(words) > 1:
                pin = None
    return masters


def def_statements(path, section):
    inside = False
    text = []
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = line.startswith(section + " ")
                continue
            if line.startswith("END " + section):
                break
            text.append(line)
            if line.rstrip().endswith(";"):
                yield "".join(text)
                text = []


def read_def(path, connections=True):
    layout = {"components": {}, "nets": {}, "ports": {}, "directions": {}, "port_xy": {}, "units": 1000}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                layout["units"] = int(match.group(1))
                break
    for statement in def_statements(path, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        xy = (int(place.group(1)), int(place.group(2)), place.group(3)) if place else (0, 0, "N")
        layout["components"][unescape(words[1])] = (words[2],) + xy
    if not connections:
        return layout
    for statement in def_statements(path, "PINS"):
        match = re.search(r"-\s+(\S+)\s+\+ NET (\S+)", statement)
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        if match and place:
            layout["port_xy"][unescape(match.group(1))] = (int(place.group(1)), int(place.group(2)))
        if match:
            layout["ports"][unescape(match.group(1))] = unescape(match.group(2))
            layout["directions"][unescape(match.group(1))] = direction.group(1) if direction else "INPUT"
    for statement in def_statements(path, "NETS"):
        head = statement.split("+", 1)[0].split(";", 1)[0]
        words = head.split()
        if len(words) < 2:
            continue
        pins = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        layout["nets"][unescape(words[1])] = [(None if inst == "PIN" else inst, pin) for inst, pin in pins]
    return layout


def read_verilog(path):
    components = {}
    pattern = re.compile(r"^\s*((?:sg13g2|RM)_\w+)\s+(\\\S+|\S+)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                components[unescape(match.group(2))] = (match.group(1), 0, 0, "N")
    return {"components": components}


def read_stage(path, connections=False):
    if path.endswith(".def"):
        return read_def(path, connections)
    return read_verilog(path)


class Netlist:
    def __init__(self, layout, masters):
        self.masters = masters
        self.units = layout["units"]
        self.cells = layout["components"]
        self.nets = layout["nets"]
        self.port_net = layout["ports"]
        self.port_directions = layout["directions"]
        self.port_xy = {port: (x / self.units, y / self.units) for port, (x, y) in layout["port_xy"].items()}
        self.pin_net = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for net, pins in self.nets.items():
            for inst, pin in pins:
                if inst is None:
                    port = pin
                    if self.port_direction(port) == "INPUT":
                        self.driver[net] = (None, port)
                    else:
                        self.loads[net].append((None, port))
                    continue
                self.pin_net[inst, pin] = net
                direction = self.direction(inst, pin)
                if direction == "OUTPUT":
                    self.driver[net] = (inst, pin)
                elif direction in ("INPUT", "INOUT"):
                    self.loads[net].append((inst, pin))
        self.output_net = {inst: net for net, (inst, pin) in self.driver.items() if inst is not None}

    def port_direction(self, port):
        return self.port_directions.get(port, "INPUT")

    def direction(self, inst, pin):
        master = self.masters.get(self.cells[inst][0])
        if master is None or pin not in master["pins"]:
            return "INPUT"
        return master["pins"][pin]["direction"]

    def master(self, inst):
        return self.cells[inst][0]

    def kind(self, inst):
        return cell_class(self.cells[inst][0], inst)

    def spare_uses(self):
        """In use or free, for every spare of a layout read with its nets."""
        spares = [inst for inst in self.cells if self.kind(inst) == "spare cells"]
        ties = {inst for inst in spares if self.master(inst).removeprefix("sg13g2_").startswith("tie")}
        tie_nets = {self.output_net[tie] for tie in ties if tie in self.output_net}
        uses = {}
        for inst in spares:
            if inst in ties:
                continue
            busy = False
            for pin, info in self.masters[self.master(inst)]["pins"].items():
                net = self.pin_net.get((inst, pin))
                if net is None or info["direction"] == "SUPPLY":
                    continue
                if info["direction"] == "OUTPUT" or net not in tie_nets:
                    busy = True
            uses[inst] = "in use" if busy else "free"

        # a tie is in use while it holds a pin of a cell in use
        for tie in ties:
            loads = self.loads.get(self.output_net.get(tie), [])
            busy = any(inst is None or uses.get(inst, "in use") == "in use" for inst, _ in loads)
            uses[tie] = "in use" if busy else "free"
        return uses

    def input_nets(self, inst):
        return [self.pin_net[inst, pin] for pin, info in self.masters[self.master(inst)]["pins"].items()
                if info["direction"] == "INPUT" and (inst, pin) in self.pin_net]

    def center(self, inst):
        master, x, y, _ = self.cells[inst]
        width, height = self.masters[master]["size"]
        return (x / self.units + width / 2, y / self.units + height / 2)

    def pin_xy(self, inst, pin):
        if inst is None:
            return self.port_xy.get(pin, (0.0, 0.0))
        master, x, y, orient = self.cells[inst]
        info = self.masters[master]["pins"].get(pin)
        if info is None or info["xy"] is None or not master.startswith("RM_"):
            return self.center(inst)
        width, height = self.masters[master]["size"]
        px, py = info["xy"]
        if orient in ("FS", "S"):
            py = height - py
        if orient in ("S", "FN"):
            px = width - px
        return (x / self.units + px, y / self.units + py)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def unit_of(name):
    if "." in name and name.startswith("u_"):
        return name.split(".", 1)[0]
    return "(top)"


def bank_of(name):
    name = re.sub(r"\$_\w+$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def family_of(bank):
    bank = re.sub(r"_(saf|disp|cam|adas|cpu)\b", "_*", bank)
    return re.sub(r"_(lo|hi|mask)\[", "_*[", bank)


def area(masters, master):
    width, height = masters[master]["size"]
    return width * height


def rst_table(header, rows, title=None):
    columns = [[str(cell) for cell in column] for column in zip(header, *rows)] if rows else [[h] for h in header]
    widths = [max(len(cell) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = []
    if title:
        lines += [title, ""]
    lines.append(rule)
    lines.append("  ".join(str(h).ljust(w) for h, w in zip(header, widths)).rstrip())
    lines.append(rule)
    for row in rows:
        lines.append("  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip())
    lines.append(rule)
    print("\n".join(lines) + "\n")


def number(value, digits=0):
    return f"{value:,.{digits}f}"


def insertions(stages, design_repairs):
    """First stage of every final cell, the step's reason, and the class it had there."""
    final = stages[-1][1]
    first = {}
    earlier = {}
    for index, (label, cells) in enumerate(stages):
        fresh = [name for name in cells if name not in earlier]
        repairs = sorted((int(match.group(2)), name) for name in fresh
                         for match in [re.match(r"^(load_slew|max_cap|fanout|rebuffer)(\d+)$", name)] if match)
        design_count = design_repairs.get(label, len(repairs))
        by_design = {name for _, name in repairs[:design_count]}
        for name in fresh:
            earlier[name] = index
            if name not in final:
                continue
            reason = "synthesis" if index == 0 else None
            if reason is None:
                for pattern, step in NAMED_STEPS:
                    if re.match(pattern, name):
                        reason = step
                        break
            if reason is None:
                match = re.match(r"^(load_slew|max_cap|fanout|rebuffer)\d+$", name)
                if match:
                    reason = REPAIR_NAMES[match.group(1)] if name in by_design else "setup"
            if reason is None and cell_class(cells[name][0], name) == "tie cells":
                reason = "constant pin"
            if reason is None:
                reason = "physical" if cell_class(cells[name][0], name) in PHYSICAL else "other"
            first[name] = (label, reason, cell_class(cells[name][0], name))
    return first


def class_by_stage(stages, masters, uses):
    print("Cells of each class at each stage (count, then area in um2); the spares of the final layout "
          "in use and free\n")
    labels = [label for label, _ in stages]
    rows = []
    totals = [[0, 0.0] for _ in stages]
    for kind in CLASSES + PHYSICAL:
        row = [kind]
        for index, (_, cells) in enumerate(stages):
            members = [master for name, (master, *_) in cells.items() if cell_class(master, name) == kind]
            cell_area = sum(area(masters, master) for master in members)
            row.append(f"{len(members):,} / {number(cell_area)}")
            if kind not in PHYSICAL and kind != "SRAM macros":
                totals[index][0] += len(members)
                totals[index][1] += cell_area
        rows.append(row)
        if kind == "spare cells" and uses:
            for use in SPARE_USES:
                members = [master for name, (master, *_) in stages[-1][1].items()
                           if uses.get(name) == use]
                cell_area = sum(area(masters, master) for master in members)
                rows.append([f"spare cells, {use}"] + ["-"] * (len(stages) - 1) +
                            [f"{len(members):,} / {number(cell_area)}"])
    rows.append(["placed cells, macros and physical cells aside"] +
                [f"{count:,} / {number(cell_area, 1)}" for count, cell_area in totals])
    rst_table(["class"] + labels, rows)


def added_cells(netlist, first, stages, uses):
    print("Cells of the final layout by class, the stage that added them and the reason\n")
    counts = collections.Counter()
    areas = collections.Counter()
    for name, (label, reason, _) in first.items():
        kind = netlist.kind(name)
        if kind in PHYSICAL:
            continue
        counts[kind, label, reason] += 1
        areas[kind, label, reason] += area(netlist.masters, netlist.master(name))
    order = {label: index for index, (label, _) in enumerate(stages)}
    rows = []
    for kind in CLASSES:
        keys = sorted((key for key in counts if key[0] == kind), key=lambda key: (order[key[1]], key[2]))
        for key in keys:
            rows.append([kind, key[1], key[2], f"{counts[key]:,}", number(areas[key])])
            if kind == "spare cells" and uses:
                for use in SPARE_USES:
                    members = [name for name, (label, reason, _) in first.items()
                               if (label, reason) == key[1:] and uses.get(name) == use]
                    rows.append([f"spare cells, {use}", key[1], key[2], f"{len(members):,}",
                                 number(sum(area(netlist.masters, netlist.master(name)) for name in members))])
    rst_table(["class", "stage added", "reason", "cells", "area, um2"], rows)
    stage_totals = collections.defaultdict(lambda: [0, 0.0])
    reason_totals = collections.defaultdict(lambda: [0, 0.0])
    for (kind, label, reason), count in counts.items():
        if kind == "SRAM macros":
            continue
        stage_totals[label][0] += count
        stage_totals[label][1] += areas[kind, label, reason]
        reason_totals[reason][0] += count
        reason_totals[reason][1] += areas[kind, label, reason]
    whole = sum(cell_area for _, cell_area in stage_totals.values())
    rows = [[label, f"{stage_totals[label][0]:,}", number(stage_totals[label][1]),
             f"{100 * stage_totals[label][1] / whole:.1f}"] for label, _ in stages if label in stage_totals]
    rst_table(["stage added", "cells", "area, um2", "% of cell area"], rows, "The same cells by stage")
    rows = [[reason, f"{count:,}", number(cell_area), f"{100 * cell_area / whole:.1f}"]
            for reason, (count, cell_area) in sorted(reason_totals.items(), key=lambda item: -item[1][1])]
    rst_table(["reason", "cells", "area, um2", "% of cell area"], rows, "The same cells by reason")

    print("Cells whose class changed after they were added (sized into another class)\n")
    changes = collections.Counter()
    for name, (label, reason, kind) in first.items():
        if kind != netlist.kind(name):
            changed = label
            for stage_label, cells in stages[order[label]:]:
                if name in cells and cell_class(cells[name][0], name) == netlist.kind(name):
                    changed = stage_label
                    break
            changes[kind, netlist.kind(name), label, reason, changed] += 1
    rows = [[*key, f"{count:,}"] for key, count in sorted(changes.items(), key=lambda item: -item[1])]
    rst_table(["added as", "now", "stage added", "reason", "sized at", "cells"], rows)


def spare_cells(netlist, uses, power):
    if not uses:
        return
    print("Spare cells of the final layout by cell, in use and free, with their power (uW)\n")
    groups = collections.defaultdict(lambda: [0, 0.0, 0, 0.0])
    for inst, use in uses.items():
        group = groups[netlist.master(inst)]
        group[0] += 1
        group[1] += area(netlist.masters, netlist.master(inst))
        group[2] += use == "in use"
        group[3] += power.get(inst, (0.0,) * 4)[3] if power else 0.0
    rows = []
    for master, (count, cell_area, used, watts) in sorted(groups.items()):
        rows.append([master.removeprefix("sg13g2_"), f"{count:,}", number(cell_area, 1), f"{used:,}",
                     f"{count - used:,}", f"{watts * 1e6:.2f}" if power else "-"])
    count, cell_area, used, watts = (sum(group[index] for group in groups.values()) for index in range(4))
    rows.append(["spare cells", f"{count:,}", number(cell_area, 1), f"{used:,}", f"{count - used:,}",
                 f"{watts * 1e6:.2f}" if power else "-"])
    rst_table(["cell", "spares", "area, um2", "in use", "free", "uW"], rows)


def tie_loads(netlist, tie):
    loads = []
    for net in (netlist.output_net.get(tie),):
        if net is None:
            continue
        for inst, pin in netlist.loads[net]:
            if inst is None:
                category = "output port"
            else:
                kind = netlist.kind(inst)
                if kind == "SRAM macros":
                    category = "macro " + re.sub(r"\[\d+\]$", "", pin)
                elif kind == "flip-flops" and pin == "RESET_B":
                    category = "flip-flop RESET_B"
                elif kind == "lockup latches":
                    category = "scan (lockup latch " + pin + ")"
                elif kind == "flip-flops":
                    category = "flip-flop " + pin
                elif kind == "clock gates":
                    category = "clock gate " + pin
                else:
                    category = "logic input"
            loads.append((category, inst, pin))
    return loads


def tie_breakdown(netlist, first):
    print("Tie cells of the final layout by what they drive\n")
    groups = collections.defaultdict(list)
    for tie in netlist.cells:
        if netlist.kind(tie) != "tie cells":
            continue
        loads = tie_loads(netlist, tie)
        categories = sorted({category for category, _, _ in loads}) or ["nothing"]
        source = netlist.center(tie)
        lengths = [distance(source, netlist.pin_xy(inst, pin)) for _, inst, pin in loads]
        level = "hi" if netlist.master(tie).endswith("tiehi") else "lo"
        groups[" + ".join(categories), level].append((len(loads), max(lengths, default=0.0), lengths, tie))
    rows = []
    for (category, level), ties in sorted(groups.items(), key=lambda item: -len(item[1])):
        pins = [count for count, *_ in ties]
        lengths = [length for *_, tie_lengths, _ in ties for length in tie_lengths]
        stages = collections.Counter(first[tie][0] for *_, tie in ties)
        rows.append([category, "tie" + level, f"{len(ties):,}", f"{sum(pins):,}",
                     f"{min(pins)}-{max(pins)} ({sum(pins) / len(ties):.2f})",
                     f"{statistics.median(lengths):.1f}" if lengths else "-",
                     f"{max(lengths):.1f}" if lengths else "-",
                     ", ".join(f"{label} {count}" for label, count in stages.items())])
    rst_table(["drives", "cell", "ties", "pins", "pins a tie (mean)", "median um", "farthest um", "stage added"],
              rows)

    print("Tied macro pins by pin name\n")
    pins = collections.Counter()
    ties = collections.defaultdict(set)
    for tie in netlist.cells:
        if netlist.kind(tie) != "tie cells":
            continue
        for category, inst, pin in tie_loads(netlist, tie):
            if category.startswith("macro "):
                level = "1" if netlist.master(tie).endswith("tiehi") else "0"
                pins[category[6:], level] += 1
                ties[category[6:], level].add(tie)
    rows = [[pin, level, f"{count:,}", f"{len(ties[pin, level]):,}", f"{count / 15:.1f}"]
            for (pin, level), count in sorted(pins.items())]
    rst_table(["macro pin", "value", "pins", "ties", "pins a macro"], rows)


def trace_back(netlist, net, through=BUFFER_LIKE):
    """Driver of a net behind buffers, inverters and delay cells, with the cells passed."""
    passed = []
    while True:
        driver = netlist.driver.get(net)
        if driver is None or driver[0] is None:
            return driver, passed
        inst = driver[0]
        if netlist.kind(inst) not in through:
            return driver, passed
        passed.append(inst)
        inputs = netlist.input_nets(inst)
        if len(inputs) != 1:
            return driver, passed
        net = inputs[0]


def reset_trees(netlist, first):
    print("Reset pins of the registers by their source, with the buffers in series from the source\n")
    sync = {}
    for name, label in (("u_core_rst_sync.sync_out", "core reset"), ("u_apb_rst_sync.sync_out", "APB reset")):
        for inst in netlist.cells:
            if inst.startswith(name + "$") or inst == name:
                sync[netlist.output_net.get(inst)] = label
    trees = collections.defaultdict(list)
    driver_of = {}
    for inst in netlist.cells:
        kind = netlist.kind(inst)
        if kind not in ("flip-flops", "lockup latches") or (inst, "RESET_B") not in netlist.pin_net:
            continue
        driver, passed = trace_back(netlist, netlist.pin_net[inst, "RESET_B"])
        root = driver[0] if driver else None
        label = "other"
        if root is None:
            label = "port " + (driver[1] if driver else "?")
        elif netlist.kind(root) == "tie cells":
            label = "tie (no reset)"
        else:
            sources = set()
            for net in netlist.input_nets(root):
                source, _ = trace_back(netlist, net)
                if source and source[0] is not None:
                    sources.add(sync.get(netlist.output_net.get(source[0])))
            sources.discard(None)
            if sources:
                label = sorted(sources)[0]
            elif netlist.kind(root) == "flip-flops" and root.startswith(("u_core_rst_sync", "u_apb_rst_sync")):
                label = "synchronizer"
        trees[label, root].append((inst, passed))
        driver_of[label, root] = driver
    rows = []
    details = []
    for (label, root), registers in sorted(trees.items(), key=lambda item: -len(item[1])):
        if label.startswith("tie"):
            continue
        depth = [len(passed) for _, passed in registers]
        cells = {cell for _, passed in registers for cell in passed}
        root_xy = netlist.pin_xy(*driver_of[label, root])
        far_inst, far_passed = max(registers, key=lambda item: distance(root_xy, netlist.center(item[0])))
        deep_inst, deep_passed = max(registers, key=lambda item: len(item[1]))
        rows.append([label, root, netlist.master(root) if root else "-", f"{len(registers):,}", f"{len(cells):,}",
                     f"{statistics.mean(depth):.1f}", max(depth),
                     f"{far_inst} ({distance(root_xy, netlist.center(far_inst)):.0f} um, {len(far_passed)})"])
        if label in ("core reset", "APB reset") or label.startswith("port"):
            details.append((label, cells, deep_inst, deep_passed, driver_of[label, root]))
    rst_table(["source", "driver", "cell", "registers", "buffers", "mean in series", "most in series",
               "farthest register (distance, in series)"], rows)
    for label, cells, deep_inst, deep_passed, root in details:
        kinds = collections.Counter((netlist.master(cell), first[cell][0], first[cell][1]) for cell in sorted(cells))
        rows = [[master, stage, reason, count] for (master, stage, reason), count in
                sorted(kinds.items(), key=lambda item: -item[1])]
        rst_table(["cell", "stage added", "reason", "count"], rows,
                  f"Buffers of the {label} tree by cell, stage and reason")
        path = list(reversed(deep_passed))
        points = [netlist.pin_xy(*root)] + [netlist.center(cell) for cell in path] + [netlist.center(deep_inst)]
        length = sum(distance(a, b) for a, b in zip(points, points[1:]))
        steps = collections.Counter(f"{first[cell][0]}/{first[cell][1]}" for cell in path)
        print(f"{label}: deepest register {deep_inst}, {len(path)} cells in series, {length:.0f} um of "
              f"cell-to-cell distance; cells by stage and reason: "
              + ", ".join(f"{key} {count}" for key, count in steps.most_common()) + "\n")


def endpoint_of(netlist, inst, seen=None):
    """What a hold or delay cell feeds, through further buffers and delay cells."""
    seen = seen or set()
    seen.add(inst)
    net = netlist.output_net.get(inst)
    ends = []
    for load, pin in netlist.loads.get(net, []):
        if load is None:
            ends.append("output port")
            continue
        kind = netlist.kind(load)
        if kind in BUFFER_LIKE and load not in seen:
            ends += endpoint_of(netlist, load, seen)
        elif kind == "SRAM macros":
            ends.append("macro " + re.sub(r"\[\d+\]$", "", pin))
        elif kind in ("flip-flops", "lockup latches"):
            ends.append(f"{kind[:-1]} {pin}")
        elif kind == "clock gates":
            ends.append("clock gate " + pin)
        else:
            ends.append("logic input")
    return ends


def hold_cells(netlist, first, stages):
    print("Hold cells of the final layout: inserted by a hold repair, or sized into delay cells, by what they feed\n")
    order = {label: index for index, (label, _) in enumerate(stages)}
    groups = collections.defaultdict(collections.Counter)
    areas = collections.Counter()
    for name, (label, reason, kind) in first.items():
        if reason == "hold":
            how = "inserted"
            stage = label
        elif netlist.kind(name) == "delay cells" and reason != "clock tree":
            how = f"sized from {kind} ({reason})" if kind != "delay cells" else f"added for {reason}"
            stage = next(stage_label for stage_label, cells in stages[order[label]:]
                         if name in cells and cell_class(cells[name][0], name) == "delay cells")
        else:
            continue
        ends = collections.Counter(endpoint_of(netlist, name))
        where = ends.most_common(1)[0][0] if ends else "nothing"
        key = (stage, how, where)
        groups[key][netlist.master(name)] += 1
        areas[key] += area(netlist.masters, netlist.master(name))
    rows = []
    for key, masters in sorted(groups.items(), key=lambda item: (order[item[0][0]], item[0][1], -sum(item[1].values()))):
        rows.append([*key, f"{sum(masters.values()):,}", number(areas[key]),
                     ", ".join(f"{master.removeprefix('sg13g2_')} {count}" for master, count in masters.most_common())])
    rst_table(["stage", "how", "feeds", "cells", "area, um2", "cells by type"], rows)
    totals = collections.defaultdict(lambda: [0, 0.0])
    for (stage, how, where), masters in groups.items():
        key = (stage, "macro inputs" if where.startswith("macro") else where)
        totals[key][0] += sum(masters.values())
        totals[key][1] += areas[stage, how, where]
    rows = [[stage, where, f"{count:,}", number(cell_area)] for (stage, where), (count, cell_area) in
            sorted(totals.items(), key=lambda item: (order[item[0][0]], -item[1][0]))]
    rst_table(["stage", "feeds", "cells", "area, um2"], rows, "Hold cells by stage and what they feed")


def buffer_strings(netlist, first):
    print("Strings of sg13g2_buf_1 in series (each driven by the one before)\n")
    singles = {inst for inst in netlist.cells if netlist.master(inst) == "sg13g2_buf_1"}
    following = {}
    preceding = {}
    for inst in sorted(singles):
        inputs = netlist.input_nets(inst)
        if len(inputs) != 1:
            continue
        driver = netlist.driver.get(inputs[0])
        if driver and driver[0] in singles:
            preceding[inst] = driver[0]
            following.setdefault(driver[0], []).append(inst)
    heads = sorted(inst for inst in singles if inst not in preceding and inst in following)

    def longest(inst):
        best = [inst]
        stack = [(inst, [inst])]
        while stack:
            current, path = stack.pop()
            if len(path) > len(best):
                best = path
            for nxt in following.get(current, []):
                stack.append((nxt, path + [nxt]))
        return best

    strings = []
    for head in heads:
        path = longest(head)
        members = set()
        stack = [head]
        while stack:
            current = stack.pop()
            members.add(current)
            stack += following.get(current, [])
        driver, _ = trace_back(netlist, netlist.input_nets(head)[0], through=())
        strings.append((len(path), len(members), path, driver))
    lengths = collections.Counter(length for length, *_ in strings)
    rows = [[length, f"{count:,}"] for length, count in sorted(lengths.items())]
    rst_table(["buf_1 in series", "strings"], rows)
    in_strings = sum(members for _, members, *_ in strings)
    print(f"{len(strings):,} strings of two or more hold {in_strings:,} of the {len(singles):,} sg13g2_buf_1; "
          f"the longest has {max(lengths) if lengths else 0}.\n")

    def source(driver):
        if driver is None:
            return "-"
        if driver[0] is None:
            return "port " + driver[1]
        return f"{driver[0]}/{driver[1]} ({netlist.master(driver[0]).removeprefix('sg13g2_')})"

    rows = []
    for length, members, path, driver in sorted(strings, key=lambda item: (-item[0], item[2][0]))[:15]:
        ends = collections.Counter(endpoint_of(netlist, path[-1]))
        points = [netlist.center(cell) for cell in path]
        span = sum(distance(a, b) for a, b in zip(points, points[1:]))
        steps = collections.Counter(f"{first[cell][0]}/{first[cell][1]}" for cell in path)
        rows.append([length, source(driver), f"{span:.0f}",
                     ", ".join(f"{end} {count}" for end, count in ends.most_common(2)),
                     ", ".join(f"{key} {count}" for key, count in steps.most_common(3))])
    rst_table(["in series", "net driven by", "um along the string", "feeds", "stage/reason of the cells"], rows,
              "Longest strings")
    kinds = collections.Counter()
    for length, members, path, driver in strings:
        if driver and driver[0] is None:
            kind = "input port"
        elif driver:
            kind = netlist.kind(driver[0])
            if driver[0].startswith(("u_core_rst_sync", "u_apb_rst_sync")) or "rst" in driver[0]:
                kind += " (reset)"
            elif kind == "SRAM macros":
                kind += " " + re.sub(r"\[\d+\]$", "", driver[1])
        else:
            kind = "-"
        kinds[kind] += members
    rows = [[kind, f"{count:,}"] for kind, count in kinds.most_common()]
    rst_table(["driver of the string's net", "buf_1 in strings"], rows)
    reasons = collections.Counter(f"{first[inst][0]} / {first[inst][1]}" for inst in sorted(singles))
    in_string = {inst for inst in singles if inst in preceding or inst in following}
    strung = collections.Counter(f"{first[inst][0]} / {first[inst][1]}" for inst in sorted(in_string))
    rows = [[key, f"{count:,}", f"{strung[key]:,}"] for key, count in reasons.most_common()]
    rst_table(["stage / reason", "sg13g2_buf_1", "in strings"], rows,
              "Every sg13g2_buf_1 by the stage and reason that added it")


def read_power(path):
    power = {}
    with open(path) as handle:
        next(handle)
        for line in handle:
            words = line.rstrip("\n").split("\t")
            power[words[0]] = tuple(float(value) for value in words[2:6])
    return power


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                activity[match.group(1).replace("\\", "")] = float(match.group(2))
    return activity


def clock_network(netlist):
    """Cells of every clock tree, with the buffers above each and its role."""
    level = {}
    gated = set()
    frontier = [(netlist.port_net[port], 0, False) for port in CLOCK_PORTS if port in netlist.port_net]
    seen = set()
    while frontier:
        net, depth, below_gate = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in netlist.loads.get(net, []):
            if inst is None:
                continue
            kind = netlist.kind(inst)
            mux = inst.startswith("u_clk_mux") and pin == "A0"
            if not (kind in BUFFER_LIKE or mux or kind == "clock gates" and pin == "CLK"):
                continue
            level[inst] = min(level.get(inst, depth), depth)
            if below_gate:
                gated.add(inst)
            out = netlist.output_net.get(inst)
            if out:
                frontier.append((out, depth + (kind in BUFFER_LIKE), below_gate or kind == "clock gates"))
    role = {}
    for inst in level:
        kind = netlist.kind(inst)
        if kind == "clock gates":
            role[inst] = "clock gates"
        elif inst.startswith("u_clk_mux"):
            role[inst] = "clock muxes"
        else:
            loads = netlist.loads.get(netlist.output_net.get(inst), [])
            sinks = [load for load in loads if load[0] and load[1] in REGISTER_CLOCK_PINS | {"CLK"}
                     and netlist.kind(load[0]) not in BUFFER_LIKE]
            driver = netlist.driver.get(netlist.input_nets(inst)[0])
            if sinks:
                role[inst] = "leaf"
            elif driver and (driver[0] is None or driver[0].startswith("u_clk_mux") or
                             netlist.kind(driver[0]) == "clock gates"):
                role[inst] = "root"
            else:
                role[inst] = "branch"
    return level, role, gated


def read_pin_capacitance(paths):
    capacitance = {}
    voltage = None
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*nom_voltage\s*:\s*([\d.]+)", line)
                if match and voltage is None:
                    voltage = float(match.group(1))
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*capacitance\s*:\s*([\d.eE+-]+)", line)
                if match and cell and pin and (cell, pin) not in capacitance:
                    capacitance[cell, pin] = float(match.group(1))
    return capacitance, voltage


def power_tables(netlist, first, power, activity, capacitance, voltage, gated_registers, uses):
    total = [0.0] * 4
    print("Power at full traffic, slow corner, by class (mW)\n")
    sums = collections.defaultdict(lambda: [0.0] * 4)
    counts = collections.Counter()
    for inst in netlist.cells:
        values = power.get(inst)
        if values is None:
            continue
        kind = netlist.kind(inst)
        counts[kind] += 1
        for index, value in enumerate(values):
            sums[kind][index] += value
            total[index] += value
    rows = []
    for kind in CLASSES + PHYSICAL:
        internal, switching, leakage, whole = sums[kind]
        rows.append([kind, f"{counts[kind]:,}", f"{internal * 1e3:.3f}", f"{switching * 1e3:.3f}",
                     f"{leakage * 1e3:.3f}", f"{whole * 1e3:.3f}"])
        if kind == "spare cells" and uses:
            for use in SPARE_USES:
                members = [inst for inst in netlist.cells if uses.get(inst) == use and inst in power]
                values = [sum(power[inst][index] for inst in members) for index in range(4)]
                rows.append([f"spare cells, {use}", f"{len(members):,}"] + [f"{value * 1e3:.3f}" for value in values])
    rows.append(["total", f"{sum(counts.values()):,}"] + [f"{value * 1e3:.3f}" for value in total])
    rst_table(["class", "cells", "internal", "switching", "leakage", "total"], rows)
    missing = [inst for inst in netlist.cells if inst not in power]
    print(f"{len(missing):,} cells of the layout have no row in the power table.\n")

    print("Power by class and the reason that put the cells in (mW)\n")
    reasons = collections.defaultdict(lambda: [0, 0.0])
    for inst, (label, reason, _) in first.items():
        if inst in power and netlist.kind(inst) not in PHYSICAL:
            reasons[netlist.kind(inst), reason][0] += 1
            reasons[netlist.kind(inst), reason][1] += power[inst][3]
    rows = [[kind, reason, f"{count:,}", f"{value * 1e3:.3f}"] for (kind, reason), (count, value) in
            sorted(reasons.items(), key=lambda item: -item[1][1])]
    rst_table(["class", "reason", "cells", "mW"], rows)

    level, role, gated = clock_network(netlist)
    print("Clock network by role and cell (mW); a driver's switching power charges its net, wire and pins\n")
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for inst in level:
        place = "below a gate" if inst in gated else "above the gates"
        if role[inst] in ("clock muxes", "clock gates"):
            place = ""
        key = (role[inst], place, netlist.master(inst).removeprefix("sg13g2_"))
        values = power.get(inst, (0.0, 0.0, 0.0, 0.0))
        groups[key][0] += 1
        groups[key][1] += values[0]
        groups[key][2] += values[1]
        groups[key][3] += values[3]
    order = {"clock muxes": 0, "root": 1, "branch": 2, "leaf": 3, "clock gates": 4}
    rows = []
    role_total = collections.defaultdict(float)
    for key in sorted(groups, key=lambda key: (order[key[0]], key[1], key[2])):
        count, internal, switching, whole = groups[key]
        role_total[key[0]] += whole
        rows.append([*key, f"{count:,}", f"{internal * 1e3:.3f}", f"{switching * 1e3:.3f}", f"{whole * 1e3:.3f}"])
    for name in ("root", "branch", "leaf"):
        rows.append([name + " buffers", "", "", f"{sum(1 for inst in level if role[inst] == name):,}", "", "",
                     f"{role_total[name] * 1e3:.3f}"])
    rows.append(["clock network", "", "", f"{len(level):,}", "", "", f"{sum(role_total.values()) * 1e3:.3f}"])
    rst_table(["role", "place", "cell", "cells", "internal", "switching", "total"], rows)
    depth = collections.defaultdict(lambda: [0, 0.0])
    for inst in level:
        if role[inst] in ("root", "branch", "leaf"):
            key = ("below a gate" if inst in gated else "above the gates", level[inst], role[inst])
            depth[key][0] += 1
            depth[key][1] += power.get(inst, (0.0, 0.0, 0.0, 0.0))[3]
    rows = [[*key, f"{count:,}", f"{watts * 1e3:.3f}"] for key, (count, watts) in
            sorted(depth.items(), key=lambda item: (item[0][0], item[0][1], order[item[0][2]]))]
    rst_table(["place", "buffers above it", "role", "cells", "mW"], rows, "Clock buffers by level (mW)")

    if capacitance and activity:
        print("Clock pins of the registers: the share of their nets' switching power that charges the pins "
              "(half C V squared times the pin's transitions a second), and the registers' own internal power\n")
        pins = collections.defaultdict(lambda: [0, 0.0, 0.0])
        for inst in netlist.cells:
            kind = netlist.kind(inst)
            if kind not in ("flip-flops", "lockup latches", "SRAM macros", "clock gates"):
                continue
            for pin in REGISTER_CLOCK_PINS:
                if (inst, pin) not in netlist.pin_net:
                    continue
                rate = activity.get(f"{inst}.{pin}", 0.0)
                farads = capacitance.get((netlist.master(inst), pin), 0.0) * 1e-12
                key = (kind, "every cycle" if inst not in gated_registers else "behind a gate")
                pins[key][0] += 1
                pins[key][1] += 0.5 * farads * voltage ** 2 * rate
                if pin == "CLK" or pin == "GATE_N" or pin == "A_CLK":
                    pins[key][2] += power.get(inst, (0.0,))[0]
        rows = [[*key, f"{count:,}", f"{pin_watts * 1e3:.3f}", f"{internal * 1e3:.3f}"]
                for key, (count, pin_watts, internal) in sorted(pins.items())]
        rst_table(["register", "clock", "clock pins", "pin charge, mW", "internal power of the cells, mW"], rows)
    return level


def registers(netlist, power, activity):
    """Each flip-flop with its clock gate, or None when its clock runs every cycle."""
    table = {}
    for inst in netlist.cells:
        if netlist.kind(inst) != "flip-flops":
            continue
        driver, _ = trace_back(netlist, netlist.pin_net[inst, "CLK"])
        gate = driver[0] if driver and driver[0] and netlist.kind(driver[0]) == "clock gates" else None
        rate = activity.get(inst + ".CLK") if activity else None
        table[inst] = (gate, power.get(inst, (0.0, 0.0, 0.0, 0.0))[3] if power else 0.0, rate)
    return table


def unit_tables(netlist, table, activity, power_of):
    clock_rate = activity.get("clk", max(activity.values(), default=0.0)) if activity else None
    print("Registers of each unit: behind a clock gate or clocked every cycle, with their power (mW)\n")
    units = collections.defaultdict(lambda: [0, 0, 0.0, 0.0])
    for inst, (gate, watts, rate) in table.items():
        unit = units[unit_of(inst)]
        unit[0] += 1
        if gate:
            unit[1] += 1
            unit[2] += watts
        else:
            unit[3] += watts
    rows = []
    totals = [0, 0, 0.0, 0.0]
    for name, (count, gated, gated_w, ungated_w) in sorted(units.items(), key=lambda item: -item[1][3]):
        ungated = count - gated
        rows.append([name, f"{count:,}", f"{gated:,}", f"{gated_w * 1e3:.3f}", f"{ungated:,}",
                     f"{ungated_w * 1e3:.3f}", f"{ungated_w / ungated * 1e6:.2f}" if ungated else "-"])
        totals = [totals[0] + count, totals[1] + gated, totals[2] + gated_w, totals[3] + ungated_w]
    rows.append(["total", f"{totals[0]:,}", f"{totals[1]:,}", f"{totals[2] * 1e3:.3f}", f"{totals[0] - totals[1]:,}",
                 f"{totals[3] * 1e3:.3f}", ""])
    rst_table(["unit", "flip-flops", "gated", "gated mW", "every cycle", "every cycle mW", "uW each"], rows)

    if activity:
        full = sum(1 for gate, _, rate in table.values() if gate is None and rate and rate >= 0.99 * clock_rate)
        idle = sum(1 for gate, _, rate in table.values() if gate is not None and rate and rate >= 0.99 * clock_rate)
        print(f"Clock pin activity: {full:,} flip-flops without a gate see every edge of the workload; "
              f"{idle:,} behind a gate see every edge too; the core clock makes {clock_rate:.4g} transitions a second.\n")
        quiet = collections.defaultdict(list)
        for inst, (gate, watts, rate) in table.items():
            if gate is None and rate and rate >= 0.99 * clock_rate and activity.get(inst + ".Q", 1.0) == 0.0:
                quiet[netlist.master(inst)].append(power_of[inst][0])
        for master, values in sorted(quiet.items()):
            print(f"{len(values):,} {master} clocked every cycle keep their output through the workload; "
                  f"their internal power is {statistics.mean(values) * 1e6:.2f} uW each "
                  f"({min(values) * 1e6:.2f} to {max(values) * 1e6:.2f}).\n")

    banks = collections.defaultdict(lambda: [0, 0.0])
    families = collections.defaultdict(lambda: [0, 0.0, set()])
    for inst, (gate, watts, rate) in table.items():
        if gate is None:
            bank = bank_of(inst)
            banks[bank][0] += 1
            banks[bank][1] += watts
            family = families[family_of(bank)]
            family[0] += 1
            family[1] += watts
            family[2].add(unit_of(inst))
    rows = [[bank, f"{count:,}", f"{watts * 1e3:.3f}"] for bank, (count, watts) in
            sorted(banks.items(), key=lambda item: -item[1][1])[:BANK_ROWS]]
    rst_table(["register bank clocked every cycle", "flip-flops", "mW"], rows)
    rows = [[family, len(units), f"{count:,}", f"{watts * 1e3:.3f}"] for family, (count, watts, units) in
            sorted(families.items(), key=lambda item: -item[1][1])[:BANK_ROWS]]
    rst_table(["the same bank in every client's unit", "units", "flip-flops", "mW"], rows)
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", action="append", required=True, metavar="LABEL=FILE",
                        help="a stage's netlist (.v) or DEF, in flow order; the last is the final layout's DEF")
    parser.add_argument("--design-repairs", action="append", default=[], metavar="LABEL=COUNT",
                        help="buffers of the design repair at a stage that also ran setup repair; they come first")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--power", help="per-instance power table (instance, cell, internal, switching, leakage, total)")
    parser.add_argument("--activity", help="pin activity that the power table was made with")
    parser.add_argument("--liberty", action="append", default=[], help="libraries of the power corner, for pin capacitance")
    args = parser.parse_args()

    masters = read_lef(args.lef)
    stages = []
    for item in args.stage:
        label, path = item.split("=", 1)
        final = item is args.stage[-1]
        layout = read_stage(path, connections=final)
        stages.append((label, layout["components"]))
    unknown = {master for _, cells in stages for master, *_ in cells.values() if master not in masters}
    if unknown:
        sys.exit(f"no LEF for {sorted(unknown)[:5]}")
    netlist = Netlist(layout, masters)
    design_repairs = {label: int(count) for label, count in (item.split("=", 1) for item in args.design_repairs)}
    first = insertions(stages, design_repairs)

    uses = netlist.spare_uses()
    power = read_power(args.power) if args.power else {}
    class_by_stage(stages, masters, uses)
    added_cells(netlist, first, stages, uses)
    spare_cells(netlist, uses, power)
    tie_breakdown(netlist, first)
    reset_trees(netlist, first)
    hold_cells(netlist, first, stages)
    buffer_strings(netlist, first)
    if args.power:
        activity = read_activity(args.activity) if args.activity else {}
        capacitance, voltage = read_pin_capacitance(args.liberty) if args.liberty else ({}, None)
        table = registers(netlist, power, activity)
        gated_registers = {inst for inst, (gate, *_) in table.items() if gate}
        power_tables(netlist, first, power, activity, capacitance, voltage, gated_registers, uses)
        unit_tables(netlist, table, activity, power)


if __name__ == "__main__":
    main()
