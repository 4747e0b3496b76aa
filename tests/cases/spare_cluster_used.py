#!/usr/bin/env python3
"""Copy of a final DEF in which every free spare of one cluster is put to use: each input but the scan
pins leaves its tie for the D net of the nearest register, or for its clock net where it is a clock pin."""
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import check_floorplan  # noqa: E402

CLOCK_PINS = {"CLK"}
# a spare flip-flop's scan pins stay tied, so that no chain gains a branch
SCAN_PINS = {"SCD", "SCE"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--cluster", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = check_floorplan.read_def(args.def_file)
    components = design["components"]
    pin_nets = {(instance, pin): net for net, pins in design["nets"].items() for instance, pin in pins}
    tie_nets = {net for net, pins in design["nets"].items()
                if any(instance.startswith(f"spare_{args.cluster}_tielo_") for instance, pin in pins)}
    registers = [(name, component["xy"]) for name, component in components.items()
                 if component["master"].startswith(check_floorplan.FLOP_MASTERS) and not name.startswith("spare_")]

    moves = {}
    for name, component in components.items():
        match = check_floorplan.SPARE_NAME.match(name)
        if not match or match.group(1) != args.cluster or match.group(2) in ("tielo", "tiehi", "diode"):
            continue
        x, y = component["xy"]
        nearest = min(registers, key=lambda register: abs(register[1][0] - x) + abs(register[1][1] - y))[0]
        for net in tie_nets:
            for instance, pin in design["nets"][net]:
                if instance == name and pin not in SCAN_PINS:
                    moves[(name, pin)] = pin_nets[(nearest, "CLK" if pin in CLOCK_PINS else "D")]
    if not moves:
        sys.exit(f"cluster {args.cluster} has no spare input on its ties")

    text = Path(args.def_file).read_text()
    for (name, pin), target in moves.items():
        pair = f"( {name} {pin} )"
        if text.count(pair) != 1:
            sys.exit(f"{pair} is not on exactly one net")
        text = text.replace(" " + pair, "", 1)
        head = f"\n    - {target} "
        if text.count(head) != 1:
            sys.exit(f"net {target} not found once")
        text = text.replace(head, head + pair + " ", 1)
    Path(args.out).write_text(text)
    spares = sorted({name for name, pin in moves})
    print(f"{len(spares)} spares of cluster {args.cluster} put to use, {len(moves)} inputs moved off their ties")


if __name__ == "__main__":
    main()
