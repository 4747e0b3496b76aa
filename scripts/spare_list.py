#!/usr/bin/env python3
"""Write the list of spare cells of a final DEF, with their places, use and nearest units."""
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import FLOP_MASTERS, read_def, read_lef_inputs, read_lef_sizes, read_settings, spare_cells  # noqa: E402

UNITS_LISTED = 3

HEADER = """\
# aisne_dmc spare cells
# written by scripts/spare_list.py from {source} (make hand-off-views); do not edit
#
# The spare cells stand in clusters of their own, placed and fixed in the base layers. A free
# spare has every input on a tie cell of its cluster (sg13g2_tielo), the clock and reset pins of
# the flip-flops and the clock gate included, and its outputs open; a free diode has its pin open.
# A used spare has been connected by an ECO.
# Places are the centres of the cells in um, in the coordinates of the DEF. The nearest units are
# the units of the registers nearest each cluster, with the distance to the nearest register of
# each, Manhattan from the cluster's centre.
"""


def unit_of(name):
    parts = []
    for part in name.replace("\\", "").split("."):
        if not part.startswith("u_"):
            break
        parts.append(part)
    return ".".join(parts) if parts else "(top)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--config", help="the flow's config.mk, for the distances")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = read_def(args.def_file)
    sizes = read_lef_sizes(args.lef)
    units = design["units"]
    spares, pin_nets, tie_nets = spare_cells(design, read_lef_inputs(args.lef), sizes)
    if not spares:
        print(f"no spare cells in {args.def_file}")
        return 1
    unplaced = [name for name, spare in spares.items() if spare["box"] is None]
    if unplaced:
        print(f"unplaced spare cells: {', '.join(unplaced[:5])}")
        return 1

    clusters = {}
    for name, spare in spares.items():
        clusters.setdefault(spare["cluster"], []).append(name)
    registers = []
    for name, component in design["components"].items():
        if component["master"].startswith(FLOP_MASTERS) and name not in spares and component["xy"]:
            width, height = sizes.get(component["master"], (0.0, 0.0))
            registers.append((component["xy"][0] + width * units / 2, component["xy"][1] + height * units / 2, name))

    lines = [HEADER.format(source=Path(args.def_file).name).rstrip("\n")]
    if args.config:
        settings = read_settings(args.config)
        lines.append(f"# Every register lies within {settings.get('SPARE_REGISTER_DISTANCE', '?')} um of a cluster, "
                     f"and an ECO takes a spare within {settings.get('SPARE_ECO_DISTANCE', '?')} um")
        lines.append("# of the centre of the pins that its new gate joins (flow/config.mk).")
    lines.append("#")

    summary, listing = [], []
    for cluster in sorted(clusters, key=lambda c: min(spares[n]["box"][1] for n in clusters[c]) * -1):
        names = sorted(clusters[cluster], key=lambda n: (spares[n]["function"], int(n.rsplit("_", 1)[1])))
        boxes = [spares[name]["box"] for name in names]
        cx = (min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2
        cy = (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2
        nearest = {}
        for x, y, name in sorted(registers, key=lambda r: abs(r[0] - cx) + abs(r[1] - cy)):
            unit = unit_of(name)
            if unit not in nearest:
                nearest[unit] = (abs(x - cx) + abs(y - cy)) / units
            if len(nearest) == UNITS_LISTED:
                break
        near_text = ", ".join(f"{unit} {distance:.0f} um" for unit, distance in nearest.items())
        logic = [name for name in names if spares[name]["function"] not in ("tielo", "tiehi")]
        used = [name for name in logic if spares[name]["uses"]]
        summary.append(f"# {cluster:<10} {cx / units:8.1f} {cy / units:8.1f}  {len(logic):3d} spares, {len(used):2d} used"
                       f"   {near_text}")
        for name in names:
            box = spares[name]["box"]
            state = "used" if spares[name]["uses"] else "free"
            if spares[name]["function"] in ("tielo", "tiehi"):
                state = "tie"
            listing.append(f"{name:<28} {spares[name]['master']:<18} {(box[0] + box[2]) / 2 / units:8.2f} "
                           f"{(box[1] + box[3]) / 2 / units:8.2f}  {state:<5} {near_text}")
    lines.append("# clusters, north to south: name, centre x and y in um, spares (ties left out), used, nearest units")
    lines += summary
    lines.append("#")
    lines.append(f"# {'name':<26} {'cell':<18} {'x_um':>8} {'y_um':>8}  {'state':<5} nearest units")
    lines += listing
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    functions = {}
    for name in spares:
        if not spares[name]["uses"] and spares[name]["function"] not in ("tielo", "tiehi"):
            functions[spares[name]["function"]] = functions.get(spares[name]["function"], 0) + 1
    print(f"{len(spares)} spare cells in {len(clusters)} clusters written to {args.out}; free: "
          + ", ".join(f"{count} {function}" for function, count in sorted(functions.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
