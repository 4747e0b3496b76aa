"""Draw the static IR drop of one load over the block's outline, with each rail's supply taps."""
import argparse
import csv
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

TILE_UM = 20.0
LEVELS = 8
# light yellow to dark red
COLORS = [0xfff5c0, 0xffe08a, 0xfec45c, 0xfd9e43, 0xf8723a, 0xe3432f, 0xbf1f2a, 0x8c0d25]
BACKGROUND = 0xffffff
INK = 0x202020


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(value) / units for value in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text, re.M).groups()]
    return text, units, die


def macros(text, units, lef_sizes):
    boxes = []
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for match in re.finditer(r"^\s*- (\S+) (RM_\S+) .*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", section, re.M):
        width, height = lef_sizes[match.group(2)]
        if match.group(5) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(match.group(3)) / units, int(match.group(4)) / units
        boxes.append((x, y, x + width, y + height))
    return boxes


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        for match in re.finditer(r"^MACRO (\S+).*?^\s*SIZE (\S+) BY (\S+)", Path(path).read_text(), re.S | re.M):
            sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return sizes


def taps(text, units, rail):
    found = []
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for statement in section.split(";\n"):
        if not re.search(rf"\+ NET {rail}\b", statement):
            continue
        for port in re.finditer(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)\s+\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)",
                                statement):
            x0, y0, x1, y1, px, py = (int(value) for value in port.groups()[1:])
            found.append((port.group(1), (px + x0) / units, (py + y0) / units, (px + x1) / units, (py + y1) / units))
    return found


def read_drops(path, nominal):
    drops = []
    with open(path) as stream:
        for row in csv.DictReader(stream):
            drops.append((float(row["X location"]), float(row["Y location"]),
                          abs(float(row["Voltage"]) - nominal) * 1e3, row["Instance"]))
    if not drops:
        sys.exit(f"{path} holds no voltages")
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--load", nargs=3, action="append", required=True, metavar=("NAME", "REPORT", "VOLTAGES"),
                        help="a load's report from ir_report.tcl and its rail's voltage file")
    parser.add_argument("--rail", default="VDD")
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--keepout-side", type=float, required=True, help="side of the southeast keep-out in um")
    parser.add_argument("--layout", required=True, help="the layout's name for the title")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text, units, die = read_def(args.def_file)
    nominal = args.supply if args.rail == "VDD" else 0.0

    # the load with the higher power
    powers = {}
    for name, report, voltages in args.load:
        match = re.search(r"^power_mw (\S+)", Path(report).read_text(), re.M)
        if not match:
            sys.exit(f"{report} gives no power")
        powers[name] = (float(match.group(1)), voltages)
    load = max(powers, key=lambda name: powers[name][0])
    power, voltages = powers[load]
    drops = read_drops(voltages, nominal)
    title = f"static IR drop of the {load} load ({power:.1f} mW at {args.supply:.2f} V), {args.layout}"
    generator = "written by make ir-picture (scripts/ir_picture.py)"
    worst = max(drops, key=lambda drop: drop[2])
    top = worst[2]

    # worst drop in each tile, in equal steps from zero to the worst
    tiles = {}
    for x, y, drop, _ in drops:
        key = (int(x // TILE_UM), int(y // TILE_UM))
        tiles[key] = max(tiles.get(key, 0.0), drop)

    view = lay.LayoutView()
    view.set_config("background-color", f"#{BACKGROUND:06x}")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-color", f"#{INK:06x}")
    view.set_config("default-text-size", "40")
    view.set_config("text-font", "0")
    index = view.create_layout(False)
    layout = view.cellview(index).layout()
    layout.dbu = 0.001
    cell = layout.create_cell("ir")

    def layer(number, fill, frame, dither, width=1):
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@{index + 1}"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = dither
        node.width = width
        view.insert_layer(view.end_layers(), node)
        return layout.layer(number, 0)

    shade = [layer(10 + level, COLORS[level], COLORS[level], 0) for level in range(LEVELS)]
    macro_layer = layer(2, 0xdcdcdc, 0x808080, 0)
    outline = layer(1, INK, INK, 1, 2)
    tap_layer = layer(3, 0x1040c0, 0x1040c0, 0, 1)
    label = layer(4, INK, INK, 1)
    worst_layer = layer(5, 0x000000, 0x000000, 0, 2)

    for (i, j), drop in tiles.items():
        level = min(LEVELS - 1, int(drop / top * LEVELS))
        cell.shapes(shade[level]).insert(db.DBox(i * TILE_UM, j * TILE_UM, (i + 1) * TILE_UM, (j + 1) * TILE_UM))

    # outline, keep-out and macros
    x0, y0, x1, y1 = die
    width, height = x1 - x0, y1 - y0
    cell.shapes(outline).insert(db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y0), db.DPoint(x1, y1), db.DPoint(x0, y1),
                                          db.DPoint(x0, y0)], 4.0))
    side = args.keepout_side
    cell.shapes(outline).insert(db.DPath([db.DPoint(x1 - side, y0), db.DPoint(x1 - side, y0 + side),
                                          db.DPoint(x1, y0 + side)], 3.0))
    cell.shapes(label).insert(db.DText("keep-out", db.DTrans(x1 - side + 20, y0 + side / 2)))
    for box in macros(text, units, lef_sizes(args.lef)):
        cell.shapes(macro_layer).insert(db.DBox(*box))

    # taps, drawn larger than the pins so that they show
    rail_taps = taps(text, units, args.rail)
    for tap_layer_name, tx0, ty0, tx1, ty1 in rail_taps:
        cx, cy = (tx0 + tx1) / 2, (ty0 + ty1) / 2
        cell.shapes(tap_layer).insert(db.DBox(cx - 30, cy - 30, cx + 30, cy + 30))
        above = cy > (y0 + y1) / 2
        cell.shapes(label).insert(db.DText(f"{args.rail} tap", db.DTrans(cx - 60, cy + 45 if above else cy - 90)))

    # worst point
    wx, wy = worst[0], worst[1]
    cell.shapes(worst_layer).insert(db.DPath([db.DPoint(wx - 40, wy - 40), db.DPoint(wx + 40, wy + 40)], 6.0))
    cell.shapes(worst_layer).insert(db.DPath([db.DPoint(wx - 40, wy + 40), db.DPoint(wx + 40, wy - 40)], 6.0))
    label_x = wx + 50 if wx < x0 + (x1 - x0) * 0.7 else wx - 420
    cell.shapes(label).insert(db.DText(f"worst {top:.2f} mV", db.DTrans(label_x, wy + 50)))

    # title and scale
    cell.shapes(label).insert(db.DText(title, db.DTrans(x0, y1 + 220)))
    cell.shapes(label).insert(db.DText(generator, db.DTrans(x0, y1 + 150)))
    cell.shapes(label).insert(db.DText(f"{args.rail} drop, worst of each {TILE_UM:.0f} um tile; "
                                       f"{len(rail_taps)} taps on {rail_taps[0][0] if rail_taps else 'no layer'}; "
                                       f"grey boxes are SRAMs",
                                       db.DTrans(x0, y1 + 80)))
    step = width / LEVELS
    for level in range(LEVELS):
        left = x0 + level * step
        cell.shapes(shade[level]).insert(db.DBox(left, y0 - 160, left + step, y0 - 110))
        cell.shapes(label).insert(db.DText(f"{top * level / LEVELS:.1f}", db.DTrans(left, y0 - 230)))
    cell.shapes(label).insert(db.DText(f"{top:.1f} mV", db.DTrans(x1 - 200, y0 - 230)))

    view.select_cell(cell.cell_index(), index)
    view.add_missing_layers()
    view.max_hier()
    frame = db.DBox(x0 - 60, y0 - 280, x1 + 60, y1 + 290)
    height_px = int(args.width * frame.height() / frame.width())
    view.save_image_with_options(args.out, args.width, height_px, 1, 2, 0, frame, False)
    print(f"{args.out}: {load} load, {power:.2f} mW, {args.rail} worst {top:.2f} mV at {worst[3]} ({wx:.0f}, {wy:.0f}) um, {len(rail_taps)} taps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
