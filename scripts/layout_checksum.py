#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys


def components(path):
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"{path}: no COMPONENTS section")
    count = int(section.group(1))
    cells = []
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            sys.exit(f"{path}: cannot read the component statement '{statement.strip()[:80]}'")
        name, master = words[1], words[2]
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        if place:
            status, x, y, orientation = place.groups()
        elif re.search(r"\+\s*UNPLACED", statement):
            status, x, y, orientation = "UNPLACED", "", "", ""
        else:
            sys.exit(f"{path}: component {name} has no placement")
        cells.append(f"{name} {master} {x} {y} {orientation} {status}")
    if len(cells) != count:
        sys.exit(f"{path}: COMPONENTS gives {count} cells, the section holds {len(cells)}")
    return sorted(cells)


def statements(path, section_name):
    with open(path) as handle:
        text = handle.read()
    section = re.search(rf"^\s*{section_name}\s+(\d+)\s*;(.*?)^\s*END\s+{section_name}", text, re.S | re.M)
    if not section:
        sys.exit(f"{path}: no {section_name} section")
    found = [" ".join(statement.split()) for statement in section.group(2).split(";")]
    found = [statement for statement in found if statement]
    if len(found) != int(section.group(1)):
        sys.exit(f"{path}: {section_name} gives {section.group(1)} entries, the section holds {len(found)}")
    return sorted(found)


def named(entries):
    return {entry.split()[1]: entry for entry in entries}


def held_wiring(def_file, start_file, summary):
    if not summary:
        sys.exit("--held-wiring needs --touched")
    with open(summary) as handle:
        touched = {line.split()[1] for line in handle if line.startswith("touched ")}
    if not touched:
        sys.exit(f"{summary}: no touched net listed")
    faults = []
    if components(def_file) != components(start_file):
        faults.append("the cells or their places differ")
    for section in ("PINS", "SPECIALNETS"):
        if statements(def_file, section) != statements(start_file, section):
            faults.append(f"the {section} differ")
    nets, start_nets = named(statements(def_file, "NETS")), named(statements(start_file, "NETS"))
    rewired = {name for name in nets.keys() | start_nets.keys() if nets.get(name) != start_nets.get(name)}
    others = sorted(rewired - touched)
    if others:
        faults.append(f"{len(others)} nets that the revision does not touch differ: {', '.join(others[:10])}")
    if faults:
        print(f"WIRING NOT HELD: {def_file} against {start_file}: " + "; ".join(faults))
        sys.exit(1)
    print(f"wiring held: {len(rewired)} nets differ from {start_file}, all of them among the {len(touched)} "
          "touched; cells, ports and grid the same")


def main():
    parser = argparse.ArgumentParser(description="sha256 of a layout's cells and places, ports, nets and grid")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--write", help="file that gets the sum")
    parser.add_argument("--check", help="file whose sum the layout must give")
    parser.add_argument("--revision", action="store_true",
                        help="the file of --check holds a released revision's sum, not the base's")
    parser.add_argument("--same-grid", help="a DEF whose supply nets, with every wire and via, the layout must hold unchanged")
    parser.add_argument("--held-wiring", help="a DEF of the layout that a revision was made on: the cells, ports and grid "
                        "must be the same, and only the nets that --touched lists may differ")
    parser.add_argument("--touched", help="the revision's summary, whose 'touched NAME' lines name the nets it touched")
    arguments = parser.parse_args()

    if arguments.held_wiring:
        held_wiring(arguments.def_file, arguments.held_wiring, arguments.touched)
        return

    if arguments.same_grid:
        grid = statements(arguments.def_file, "SPECIALNETS")
        base_grid = statements(arguments.same_grid, "SPECIALNETS")
        if grid != base_grid:
            changed = sorted(set(grid) ^ set(base_grid))
            names = sorted({entry.split()[1] for entry in changed if len(entry.split()) > 1})
            print(f"GRID CHANGED: the supply nets {', '.join(names)} of {arguments.def_file} differ from "
                  f"{arguments.same_grid} ({len(changed)} statements)")
            sys.exit(1)
        print(f"grid as in the base: {len(grid)} supply nets, every wire and via the same")
        return

    # cells and places, then the ports, the signal nets with their pins and wires, and the grid, so
    # that a base rewired or rerouted on the same places gives another sum
    cells = components(arguments.def_file)
    sections = {name: statements(arguments.def_file, name) for name in ("PINS", "NETS", "SPECIALNETS")}
    digest = hashlib.sha256()
    for entry in cells:
        digest.update((entry + "\n").encode())
    for name, entries in sections.items():
        digest.update(f"{name}\n".encode())
        for entry in entries:
            digest.update((entry + "\n").encode())
    digest = digest.hexdigest()
    line = f"{digest}  {len(cells)} cells, {len(sections['NETS'])} nets"
    print(line)
    if arguments.write:
        with open(arguments.write, "w") as handle:
            handle.write(line + "\n")
    if arguments.check:
        try:
            with open(arguments.check) as handle:
                expected = handle.read().split()
        except OSError:
            sys.exit(f"BASE NOT RECORDED: {arguments.check} cannot be read, so the base cannot be shown to be the one signed off")
        if not expected or expected[0] != digest:
            recorded = expected[0] if expected else "nothing"
            if arguments.revision:
                print(f"REVISION CHANGED: the cells, places and wiring of {arguments.def_file} give {digest}, "
                      f"and the revision as released gave {recorded} ({arguments.check}). "
                      "This is not the released layout, so the next revision is not made on it.")
            else:
                print(f"BASE CHANGED: the cells, places and wiring of {arguments.def_file} give {digest}, "
                      f"and the base that was signed off gave {recorded} ({arguments.check}). "
                      "This is not the base that was signed off, so the ECO is not applied to it.")
            sys.exit(1)
        print("revision as released" if arguments.revision else "base as signed off")


if __name__ == "__main__":
    main()
