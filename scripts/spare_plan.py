#!/usr/bin/env python3
"""Move the spare clusters of a settings file so that every row of a placed layout lies close to them.

Reads SPARE_CLUSTERS (kind, x and y in um) from the settings and the rows and macros of a placed DEF,
and prints a new SPARE_CLUSTERS list. Each step moves one cluster other than the register bank's by a
random offset and keeps the move when the worst distance gets no worse: from any row point to the
nearest full or register bank cluster, plus the cluster's own half extent, against the ECO distance,
and to the nearest cluster of any kind against the register distance. No centre may stand within
--channel-end of either end of the macro field's channels, nor within --east-clear east of the field,
where global route is tightest; a cluster that starts there is first moved to the nearest free place.
"""
import argparse
import random
import re
from pathlib import Path

import numpy as np

MACRO_SIZES = {"RM_IHPSG13_2P_256x32_c2_bm_bist": (702.83, 136.97),
               "RM_IHPSG13_2P_256x16_c2_bm_bist": (419.95, 136.97)}
HALO = 5.0
ROW_HEIGHT = 3.78
CLUSTER_EXTENT = 27.0
# a cluster's rows are about 53 um wide, so its centre keeps 40 um from a blockage and 12 um above or below one
CLEARANCE = (40.0, 12.0)


def read_clusters(settings):
    text = Path(settings).read_text()
    block = re.search(r"^export SPARE_CLUSTERS = \\\n((?:.*\\\n)*.*)$", text, re.M).group(1)
    return [[kind, float(x), float(y)] for kind, x, y in re.findall(r"(full|light|bank) (\d+) (\d+)", block)]


def read_layout(path, keepout_side, row_step, point_step, registers):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.findall(r"-?\d+", re.search(r"DIEAREA (.*?);", text).group(1))]
    die_x2, die_y2 = max(die[0::2]), max(die[1::2])
    blocks = [(die_x2 - keepout_side, 0.0, die_x2, keepout_side)]
    for name, master, x, y in re.findall(r"- (\S+) (RM_IHPSG13\S+) \+ FIXED \( (\d+) (\d+) \)", text):
        width, height = MACRO_SIZES[master]
        x, y = int(x) / units, int(y) / units
        blocks.append((x - HALO, y - HALO, x + width + HALO, y + height + HALO))
    points = []
    if registers:
        for name, x, y in re.findall(r"^\s*- (\S+) sg13g2_(?:sdf|dllrq)\S* \+ PLACED \( (\d+) (\d+) \)", text, re.M):
            if not name.startswith("spare_"):
                points.append((int(x) / units + 5.0, int(y) / units + ROW_HEIGHT / 2))
        rows = []
    else:
        rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)
    for x, y, count, step in rows:
        x1, y = int(x) / units, int(y) / units
        x2 = x1 + int(count) * int(step) / units
        if round(y / ROW_HEIGHT) % row_step:
            continue
        points += [(px, y + ROW_HEIGHT / 2) for px in np.arange(x1 + 2.0, x2 - 2.0, point_step)]
    field = [min(b[0] for b in blocks[1:]) + HALO, min(b[1] for b in blocks[1:]) + HALO,
             max(b[2] for b in blocks[1:]) - HALO, max(b[3] for b in blocks[1:]) - HALO]
    return np.array(points), blocks, die_x2, die_y2, field


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True, help="settings file with SPARE_CLUSTERS and KEEPOUT_SIDE")
    parser.add_argument("--def", dest="def_files", action="append", required=True,
                        help="a placement of that floorplan; the points of several add up")
    parser.add_argument("--eco-distance", type=float, default=450.0)
    parser.add_argument("--register-distance", type=float, default=350.0)
    parser.add_argument("--eco-aim", type=float, default=428.0, help="worst ECO distance aimed at, extent included")
    parser.add_argument("--register-aim", type=float, default=335.0)
    parser.add_argument("--registers", action="store_true", help="the placed registers instead of row points")
    parser.add_argument("--row-step", type=int, default=2, help="every this many rows")
    parser.add_argument("--point-step", type=float, default=10.0, help="um between points along a row")
    parser.add_argument("--channel-end", type=float, default=315.0, help="um from either end of the field")
    parser.add_argument("--east-clear", type=float, default=170.0, help="um east of the field kept free")
    parser.add_argument("--steps", type=int, default=8000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    keepout = float(re.search(r"^export KEEPOUT_SIDE = (\S+)", Path(args.settings).with_name("config.mk").read_text(),
                              re.M).group(1))
    points, blocks, die_x2, die_y2, field = read_layout(args.def_files[0], keepout, args.row_step, args.point_step,
                                                       args.registers)
    for path in args.def_files[1:]:
        points = np.concatenate([points, read_layout(path, keepout, args.row_step, args.point_step, args.registers)[0]])
    clusters = read_clusters(args.settings)
    kept_clear = [(field[0], 0.0, field[0] + args.channel_end, field[3] + HALO),
                  (field[2] - args.channel_end, 0.0, field[2] + args.east_clear, field[3] + HALO)]

    def free(x, y):
        if not (55.0 <= x <= die_x2 - 66.0 and 25.0 <= y <= die_y2 - 27.0):
            return False
        if any(x1 <= x <= x2 and y1 <= y <= y2 for x1, y1, x2, y2 in kept_clear):
            return False
        return not any(x1 - CLEARANCE[0] < x < x2 + CLEARANCE[0] and y1 - CLEARANCE[1] < y < y2 + CLEARANCE[1]
                       for x1, y1, x2, y2 in blocks)

    for cluster in clusters:
        if cluster[0] == "bank" or free(*cluster[1:]):
            continue
        x, y = cluster[1:]
        moves = sorted(((abs(dx) + abs(dy), dx, dy) for dx in range(-400, 401, 5) for dy in range(-200, 201, 5)))
        cluster[1:] = next([x + dx, y + dy] for _, dx, dy in moves if free(x + dx, y + dy))

    def worst():
        centres = np.array([(x, y) for kind, x, y in clusters])
        full = np.array([kind != "light" for kind, x, y in clusters])
        distance = np.abs(points[:, None, 0] - centres[None, :, 0]) + np.abs(points[:, None, 1] - centres[None, :, 1])
        return distance[:, full].min(1).max() + CLUSTER_EXTENT, distance.min(1).max()

    def cost(figures):
        eco, register = figures
        return 10 * max(eco - args.eco_aim, 0) + 10 * max(register - args.register_aim, 0) + 0.01 * (eco + register)

    generator = random.Random(args.seed)
    figures = worst()
    best = cost(figures)
    start = figures
    for step in range(args.steps):
        index = generator.randrange(len(clusters))
        if clusters[index][0] == "bank":
            continue
        old = clusters[index][1:]
        spread = 20.0 if step < args.steps // 2 else 8.0
        x, y = old[0] + generator.gauss(0, spread), old[1] + generator.gauss(0, spread)
        if not free(x, y):
            continue
        clusters[index][1:] = [x, y]
        trial = worst()
        if cost(trial) <= best:
            best, figures = cost(trial), trial
        else:
            clusters[index][1:] = old

    print(f"# worst over {len(points)} {'registers' if args.registers else 'row points'}: ECO distance {start[0]:.1f} -> {figures[0]:.1f} um with the "
          f"cluster's extent (limit {args.eco_distance:.0f}), register distance {start[1]:.1f} -> {figures[1]:.1f} um "
          f"(limit {args.register_distance:.0f})")
    lines = []
    for kind in ("full", "light", "bank"):
        for _, x, y in sorted((c for c in clusters if c[0] == kind), key=lambda c: (round(c[1]), round(c[2]))):
            lines.append(f"  {kind} {round(x)} {round(y)}")
    print("export SPARE_CLUSTERS = \\\n" + " \\\n".join(lines))
    return 0 if figures[0] <= args.eco_distance and figures[1] <= args.register_distance else 1


if __name__ == "__main__":
    raise SystemExit(main())
