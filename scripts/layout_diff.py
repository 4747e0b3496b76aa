#!/usr/bin/env python3
"""State which nets' wiring and which GDS layers differ between two final layouts."""
import argparse
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path


class Unreadable(Exception):
    pass


def read_text(path, what):
    path = Path(path)
    if not path.is_file():
        raise Unreadable(f"no {what} {path}")
    try:
        return path.read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"cannot read {what} {path}: {error}")


def section(text, name, path):
    match = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}\b", text, re.S | re.M)
    if not match:
        raise Unreadable(f"{path}: no {name} section")
    found = [s.strip() for s in re.split(r";\s*\n", match.group(2) + "\n") if s.strip()]
    if len(found) != int(match.group(1)):
        raise Unreadable(f"{path}: {name} gives {match.group(1)} entries, the section holds {len(found)}")
    return found


def cut_layers(lefs, def_text, def_path):
    """Cut layer of every via: the technology LEF's fixed vias and the DEF's generated ones."""
    cuts, layer_types = {}, {}
    for lef in lefs:
        text = read_text(lef, "LEF")
        for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\b", text, re.S | re.M | re.I):
            kind = re.search(r"\bTYPE\s+(\S+)\s*;", body)
            if kind:
                layer_types[name] = kind.group(1)
    for lef in lefs:
        text = read_text(lef, "LEF")
        for name, body in re.findall(r"^\s*VIA\s+(\S+)\b[^\n]*$(.*?)^\s*END\s+\1\b", text, re.S | re.M | re.I):
            layers = [layer for layer in re.findall(r"\bLAYER\s+(\S+)\s*;", body) if layer_types.get(layer) == "CUT"]
            if layers:
                cuts[name] = layers[0]
    match = re.search(r"^\s*VIAS\s+\d+\s*;(.*?)^\s*END\s+VIAS", def_text, re.S | re.M)
    for statement in (match.group(1).split(";") if match else []):
        words = statement.split()
        if len(words) < 2:
            continue
        layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", statement)
        rects = [layer for layer in re.findall(r"\+\s*(?:RECT|POLYGON)\s+(\S+)", statement)
                 if layer_types.get(layer) == "CUT"]
        if layers:
            cuts[words[1]] = layers.group(2)
        elif rects:
            cuts[words[1]] = rects[0]
        else:
            raise Unreadable(f"{def_path}: via {words[1]} names no cut layer")
    if not cuts:
        raise Unreadable("the LEFs define no via with a cut layer")
    return cuts


def routing(statement, cuts, path):
    """Wires by layer and vias by cut layer of one net, each as a set of shapes in DEF units."""
    shapes = {}
    net = statement.split()[1]
    parts = re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b|\bNEW\b", statement)
    if len(parts) > 1:
        parts[-1] = re.split(r"\+\s*(?:USE|SOURCE|WEIGHT|PROPERTY|ORIGINAL|PATTERN)\b", parts[-1])[0]
    for part in parts[1:]:
        tokens = part.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layer, index, point, width, points = tokens[0], 1, None, "", []
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                if len(values) < 2:
                    raise Unreadable(f"{path}: net {net} has a point '{' '.join(values)}'")
                x = point[0] if values[0] == "*" and point else values[0]
                y = point[1] if values[1] == "*" and point else values[1]
                if "*" in (x, y):
                    raise Unreadable(f"{path}: net {net} starts a wire with '*'")
                point = (int(x), int(y))
                points.append(point + tuple(int(v) for v in values[2:]))
                index = end + 1
            elif token == "RECT":
                end = tokens.index(")", index)
                box = [int(v) for v in tokens[index + 2:end]]
                if point is None or len(box) != 4:
                    raise Unreadable(f"{path}: net {net} has an unreadable RECT")
                shapes.setdefault(layer, set()).add(("rect", box[0] + point[0], box[1] + point[1],
                                                     box[2] + point[0], box[3] + point[1]))
                index = end + 1
            elif token in ("MASK", "STYLE", "TAPERRULE", "SHAPE", "+"):
                index += 1 if token == "+" else 2
            elif token in ("TAPER", "VIRTUAL"):
                index += 1
            elif re.fullmatch(r"\d+", token) and index == 1:
                width = token
                index += 1
            elif re.fullmatch(r"[A-Za-z_][\w$.\[\]]*", token):
                if token not in cuts:
                    raise Unreadable(f"{path}: net {net} uses via {token}, which no LEF or VIAS section defines")
                if point is None:
                    raise Unreadable(f"{path}: net {net} places via {token} at no point")
                shapes.setdefault(cuts[token], set()).add(("via", token, point))
                index += 1
            else:
                raise Unreadable(f"{path}: net {net}: cannot read '{token}' in '{part.strip()[:80]}'")
        if len(points) > 1:
            shapes.setdefault(layer, set()).add(("wire", width, tuple(points)))
    return shapes


def read_def(path, lefs):
    text = read_text(path, "DEF")
    cuts = cut_layers(lefs, text, path)
    cells = {}
    for statement in section(text, "COMPONENTS", path):
        words = statement.split()
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        cells[words[1]] = (words[2], place.groups() if place else None)
    nets = {}
    for statement in section(text, "NETS", path):
        name = statement.split()[1]
        head = re.split(r"\+", statement, maxsplit=1)[0]
        pins = frozenset(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
        nets[name] = (pins, routing(statement, cuts, path))
    grid = {}
    for statement in section(text, "SPECIALNETS", path):
        grid[statement.split()[1]] = " ".join(statement.split())
    return cells, nets, grid


STACK = ("Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1",
         "TopVia2", "TopMetal2")


def layer_order(name):
    return (STACK.index(name) if name in STACK else len(STACK), name)


def compare_def(before_path, after_path, lefs, out):
    before_cells, before_nets, before_grid = read_def(before_path, lefs)
    after_cells, after_nets, after_grid = read_def(after_path, lefs)

    added = sorted(set(after_cells) - set(before_cells))
    removed = sorted(set(before_cells) - set(after_cells))
    common = set(before_cells) & set(after_cells)
    resized = sorted(name for name in common if before_cells[name][0] != after_cells[name][0])
    moved = sorted(name for name in common if before_cells[name][1] != after_cells[name][1])
    out(f"cells: {len(after_cells)}; {len(added)} added, {len(removed)} removed, {len(moved)} moved, "
        f"{len(resized)} resized")
    for label, names in (("added", added), ("removed", removed), ("moved", moved), ("resized", resized)):
        for name in names[:20]:
            out(f"  cell {label} {name}")

    grid_changed = sorted(name for name in set(before_grid) | set(after_grid)
                          if before_grid.get(name) != after_grid.get(name))
    out(f"supply nets: {len(after_grid)}; changed: {', '.join(grid_changed) if grid_changed else 'none'}")

    rows, layer_nets = [], {}
    for name in sorted(set(before_nets) | set(after_nets)):
        pins_before, shapes_before = before_nets.get(name, (None, {}))
        pins_after, shapes_after = after_nets.get(name, (None, {}))
        layers = sorted((layer for layer in set(shapes_before) | set(shapes_after)
                         if shapes_before.get(layer, set()) != shapes_after.get(layer, set())), key=layer_order)
        if pins_before is None:
            state = "new"
        elif pins_after is None:
            state = "removed"
        elif pins_before != pins_after:
            state = "reconnected"
        elif layers:
            state = "rerouted"
        else:
            continue
        for layer in layers:
            layer_nets.setdefault(layer, []).append(name)
        counts = []
        for layer in layers:
            gone = len(shapes_before.get(layer, set()) - shapes_after.get(layer, set()))
            new = len(shapes_after.get(layer, set()) - shapes_before.get(layer, set()))
            counts.append(f"{layer} -{gone} +{new}")
        rows.append((state, name, counts))
    by_state = {}
    for state, name, counts in rows:
        by_state[state] = by_state.get(state, 0) + 1
    out(f"signal nets: {len(after_nets)}; {len(rows)} with changed wiring or pins ("
        + (", ".join(f"{count} {state}" for state, count in sorted(by_state.items())) or "none") + ")")
    for layer in sorted(layer_nets, key=layer_order):
        out(f"  {layer}: shapes of {len(layer_nets[layer])} nets changed")
    out("net changes (state, net, layer -shapes gone +shapes new; wires and patches by metal, vias by cut layer):")
    for state, name, counts in rows:
        out(f"  {state:11s} {name}: {', '.join(counts) if counts else 'pins only'}")
    return {"nets": len(rows), "layers": sorted(layer_nets, key=layer_order), "cells": len(added) + len(removed) +
            len(moved) + len(resized), "grid": grid_changed}


def layer_names(lyp):
    """GDS layer/datatype to the kit's layer name, from its KLayout layer properties."""
    names = {}
    root = ElementTree.fromstring(read_text(lyp, "layer properties file"))
    for properties in root.iter("properties"):
        name = properties.findtext("name")
        source = properties.findtext("source") or ""
        match = re.match(r"\s*(\d+)/(\d+)", source)
        if name and match:
            names[(int(match.group(1)), int(match.group(2)))] = name
    if not names:
        raise Unreadable(f"{lyp} names no layer")
    return names


def read_gds(path):
    import klayout.db as db
    if not Path(path).is_file():
        raise Unreadable(f"no GDS {path}")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise Unreadable(f"cannot read GDS {path}: {str(error).splitlines()[0]}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Unreadable(f"{path} has {len(tops)} top cells, wanted one")
    return layout, tops[0]


def shape_keys(shapes):
    keys = {}
    for shape in shapes.each():
        if shape.is_text():
            key = ("text", shape.text.string, str(shape.text.trans))
        else:
            polygon = shape.polygon
            if polygon is None:
                continue
            key = ("polygon", str(polygon))
        keys[key] = keys.get(key, 0) + 1
    return keys


def instance_keys(cell):
    keys = {}
    for instance in cell.each_inst():
        array = instance.cell_inst
        key = (instance.cell.name, str(array.trans), array.na, array.nb, str(array.a), str(array.b))
        keys[key] = keys.get(key, 0) + 1
    return keys


def counted_difference(first, second):
    return {key: count - second.get(key, 0) for key, count in first.items() if count > second.get(key, 0)}


def compare_gds(before_path, after_path, names, out):
    import klayout.db as db
    before, before_top = read_gds(before_path)
    after, after_top = read_gds(after_path)
    if before.dbu != after.dbu:
        raise Unreadable(f"database units differ: {before.dbu} and {after.dbu}")
    if before_top.name != after_top.name:
        out(f"top cells differ in name: {before_top.name} and {after_top.name}")

    def index(layout):
        return {(info.layer, info.datatype): li for li in layout.layer_indexes()
                for info in [layout.get_info(li)]}

    before_layers, after_layers = index(before), index(after)
    layers = sorted(set(before_layers) | set(after_layers))

    # cells other than the top: their own shapes and instances must match
    changed_cells = []
    before_names = {cell.name for cell in before.each_cell() if cell.cell_index() != before_top.cell_index()}
    after_names = {cell.name for cell in after.each_cell() if cell.cell_index() != after_top.cell_index()}
    for name in sorted(before_names ^ after_names):
        changed_cells.append(f"{name} only in the {'first' if name in before_names else 'second'}")
    for name in sorted(before_names & after_names):
        first, second = before.cell(name), after.cell(name)
        same = instance_keys(first) == instance_keys(second)
        for layer in layers:
            if not same:
                break
            shapes_first = shape_keys(first.shapes(before_layers[layer])) if layer in before_layers else {}
            shapes_second = shape_keys(second.shapes(after_layers[layer])) if layer in after_layers else {}
            same = shapes_first == shapes_second
        if not same:
            changed_cells.append(f"{name} defined differently")
    out(f"GDS cells: {len(after_names) + 1}; " + (f"{len(changed_cells)} differ: " + "; ".join(changed_cells[:10])
                                                  if changed_cells else "every cell but the top defined alike"))

    # the top's instances: placed cells, macros and vias
    before_instances, after_instances = instance_keys(before_top), instance_keys(after_top)
    instances_gone = counted_difference(before_instances, after_instances)
    instances_new = counted_difference(after_instances, before_instances)
    kinds = {}
    for key, count in list(instances_gone.items()) + list(instances_new.items()):
        kinds[key[0]] = kinds.get(key[0], 0) + count
    out(f"top instances: {sum(after_instances.values())}; {sum(instances_gone.values())} gone, "
        f"{sum(instances_new.values())} new" + (" (" + ", ".join(f"{count} {name}" for name, count in
                                                                  sorted(kinds.items())) + ")" if kinds else ""))

    # regions of interest on each layer: the top's shapes that differ and the extent of each instance
    # that differs, on the layers its cell holds. the XOR runs on those regions alone
    roi = {}
    shape_counts = {}
    for layer in layers:
        first = shape_keys(before_top.shapes(before_layers[layer])) if layer in before_layers else {}
        second = shape_keys(after_top.shapes(after_layers[layer])) if layer in after_layers else {}
        gone, new = counted_difference(first, second), counted_difference(second, first)
        if gone or new:
            shape_counts[layer] = (sum(gone.values()), sum(new.values()))
            boxes = roi.setdefault(layer, db.Region())
            for key in list(gone) + list(new):
                if key[0] == "polygon":
                    boxes.insert(db.Polygon.from_s(key[1]).bbox())
                else:
                    boxes.insert(db.Box(db.Trans.from_s(key[2]).disp, db.Trans.from_s(key[2]).disp).enlarged(1, 1))
    for layout, top, layer_index, keys in ((before, before_top, before_layers, instances_gone),
                                           (after, after_top, after_layers, instances_new)):
        for (name, trans, na, nb, a, b), count in keys.items():
            cell = layout.cell(name)
            placement = db.ICplxTrans(db.Trans.from_s(trans))
            for layer, li in layer_index.items():
                box = cell.bbox_per_layer(li)
                if box.empty():
                    continue
                extent = box.transformed(placement)
                if na > 1 or nb > 1:
                    vector_a, vector_b = db.Vector.from_s(a), db.Vector.from_s(b)
                    extent = extent + extent.moved(vector_a * (na - 1) + vector_b * (nb - 1))
                roi.setdefault(layer, db.Region()).insert(extent)

    rows = []
    for layer in sorted(roi):
        region = roi[layer].merged()

        def clipped(layout, top, layer_index):
            if layer not in layer_index:
                return db.Region()
            found = db.Region(db.RecursiveShapeIterator(layout, top, layer_index[layer], region, False))
            return (found & region).merged()

        xor = clipped(before, before_top, before_layers) ^ clipped(after, after_top, after_layers)
        area = xor.area() * before.dbu * before.dbu
        name = names.get(layer, "unnamed")
        gone, new = shape_counts.get(layer, (0, 0))
        rows.append((layer, name, area, xor.count(), gone, new))
    changed = [row for row in rows if row[2] > 0]
    out(f"GDS layers: {len(layers)}; {len(changed)} with a nonzero XOR area" +
        (f", {len(rows) - len(changed)} where shapes or vias changed over the same area (XOR 0)" if len(rows) > len(changed)
         else ""))
    out(f"  {'layer':24s} {'gds':>7s} {'XOR um2':>12s} {'XOR polygons':>13s} {'top shapes -gone +new':>22s}")
    for layer, name, area, count, gone, new in rows:
        out(f"  {name:24s} {layer[0]:>3d}/{layer[1]:<3d} {area:12.4f} {count:13d} {f'-{gone} +{new}':>22s}")
    return {"layers": [row[1] for row in changed], "cells": changed_cells}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="folder of the earlier final layout (6_final.def, 6_final.gds)")
    parser.add_argument("--after", required=True, help="folder of the later final layout")
    parser.add_argument("--lef", action="append", required=True, help="LEFs that define the vias")
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties (.lyp), for layer names")
    parser.add_argument("--out", help="file that gets the report as well")
    args = parser.parse_args()

    lines = []

    def out(line):
        print(line, flush=True)
        lines.append(line)

    start = time.time()
    try:
        before, after = Path(args.before), Path(args.after)
        for folder in (before, after):
            for name in ("6_final.def", "6_final.gds"):
                if not (folder / name).is_file():
                    raise Unreadable(f"no {name} in {folder}")
        out(f"# {before}/6_final.def and .gds against {after}/6_final.def and .gds")
        names = layer_names(args.layers)
        nets = compare_def(before / "6_final.def", after / "6_final.def", args.lef, out)
        gds = compare_gds(before / "6_final.gds", after / "6_final.gds", names, out)
    except Unreadable as error:
        print(f"LAYOUT DIFF FAILED: {error}", file=sys.stderr)
        return 2
    out(f"summary: {nets['nets']} nets changed on " + (", ".join(nets["layers"]) or "no layer") +
        f"; GDS layers changed: " + (", ".join(gds["layers"]) or "none") +
        f"; {nets['cells']} cells added, removed, moved or resized; supply nets changed: "
        + (", ".join(nets["grid"]) or "none") + f" ({time.time() - start:.0f} s)")
    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
