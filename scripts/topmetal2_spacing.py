import sys

import klayout.db as db

# TopMetal2 in the kit's layer map
TOPMETAL2 = 134
DRAWING = 0

# the kit's TM2.bR: lines closer than 5 um over a run of more than 50 um, where one is wider than 5 um
SPACE_UM = 5.0
WIDTH_UM = 5.0
RUN_UM = 50.0


def fail(message):
    print(f"CHECK FAIL {message}")
    sys.exit(1)


def main(gds, report):
    layout = db.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        fail(f"cannot read {gds}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{gds} has {len(tops)} top cells")
    top = tops[0]
    dbu = layout.dbu

    # shape count on every TopMetal2 datatype (drawing, pin, fill, text)
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == TOPMETAL2:
            counts[info.datatype] = sum(1 for _ in top.begin_shapes_rec(index))
    shapes = sum(counts.values())
    layers = ", ".join(f"{TOPMETAL2}/{datatype} {count}" for datatype, count in sorted(counts.items()))
    print(f"{top.name}: {shapes} TopMetal2 shapes" + (f" ({layers})" if layers else ""))

    drawing = layout.find_layer(TOPMETAL2, DRAWING)
    metal = db.Region() if drawing is None else db.Region(top.begin_shapes_rec(drawing)).merged()

    # wide parts survive shrinking by half the width, which removes everything 5 um wide or less
    half = round(WIDTH_UM / 2 / dbu)
    wide_edges = metal.edges() & metal.sized(-half).sized(half).edges()

    pairs = metal.space_check(round(SPACE_UM / dbu), False, db.Metrics.Projection, None, round(RUN_UM / dbu) + 1, None)
    violations = []
    for pair in pairs.each():
        first = db.Edges(pair.first) & wide_edges
        second = db.Edges(pair.second) & wide_edges
        if not first.is_empty() or not second.is_empty():
            violations.append(pair)

    with open(report, "w") as out:
        for pair in violations:
            box = pair.bbox()
            out.write(f"TM2.bR\t{pair.distance() * dbu:.3f} um\t{box.left * dbu:.3f} {box.bottom * dbu:.3f} {box.right * dbu:.3f} {box.top * dbu:.3f}\n")
            print(f"TM2.bR: {pair.distance() * dbu:.3f} um apart at ({box.left * dbu:.1f}, {box.bottom * dbu:.1f}) to ({box.right * dbu:.1f}, {box.top * dbu:.1f})")

    figure = f"{len(violations)} TM2.bR violations, {shapes} TopMetal2 shapes"
    if violations:
        fail(figure)
    print(f"CHECK PASS {figure}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        fail("usage: topmetal2_spacing.py GDS REPORT")
    main(sys.argv[1], sys.argv[2])
