#!/usr/bin/env python3
"""Write the activity of every cell and macro pin of a netlist as SAIF, from the simulator's activity of its nets."""
import argparse
import re
import sys
from pathlib import Path

ENTRY = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--nets", required=True, help="the simulator's SAIF of the block's nets and macro pins")
    parser.add_argument("--log", required=True, help="the run's log, whose verdict must be a pass")
    parser.add_argument("--scope", default="tb_aisne_dmc.dut")
    parser.add_argument("--saif", required=True)
    args = parser.parse_args()

    # the bench's verdict must be a pass, or its activity is not the workload's
    verdict = [line for line in Path(args.log).read_text().splitlines() if line.startswith("BENCH ")]
    if verdict != ["BENCH PASS"]:
        sys.exit(f"the workload run did not pass (see {args.log})")

    text = Path(args.nets).read_text()
    match = re.search(r"^\(DURATION (\d+)\)$", text, re.M)
    if not match:
        sys.exit(f"{args.nets} gives no duration")
    duration = int(match.group(1))

    # the block's nets, and each macro's pins one level below it
    scope = args.scope.split(".")
    nets = {}
    macro_pins = {}
    path = []
    blocks = []
    for line in text.splitlines():
        if line.startswith("(INSTANCE "):
            path.append(unescape(line.split(None, 1)[1]))
            blocks.append("instance")
        elif line == "(NET":
            blocks.append("net")
        elif line == ")":
            if blocks and blocks.pop() == "instance":
                path.pop()
        else:
            match = ENTRY.match(line)
            if not match:
                continue
            states = tuple(int(match.group(index)) for index in range(2, 6))
            if sum(states[:3]) != duration:
                sys.exit(f"{args.nets}: the times of {line} do not add up to the run's {duration} ps")
            if path == scope:
                nets[unescape(match.group(1))] = states
            elif len(path) == len(scope) + 1 and path[:-1] == scope:
                macro_pins[(path[-1], unescape(match.group(1)))] = states
    if not nets:
        sys.exit(f"{args.nets} holds no net of {args.scope}")

    # a macro's pins take their own activity, buses included, and every pin of a cell its net's
    instances = {}
    untraced = []
    missing = []
    pin_count = 0
    text = Path(args.netlist).read_text()
    for match in re.finditer(r"^\s*((?:sg13g2|RM_IHPSG13)\w*)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S):
        instance = match.group(2).lstrip("\\")
        if match.group(1).startswith("RM_"):
            entries = [(key[1], states) for key, states in macro_pins.items() if key[0] == instance]
            if not entries:
                untraced.append(instance)
            instances[instance] = entries
            pin_count += len(entries)
            continue
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)", match.group(3)):
            net = net.lstrip("\\")
            if re.match(r"\d+'b", net):
                continue
            states = nets.get(net)
            if states is None:
                missing.append(f"{instance}/{pin} ({net})")
                continue
            instances.setdefault(instance, []).append((pin, states))
            pin_count += 1
    if untraced:
        sys.exit(f"macros without activity: {', '.join(untraced)}")
    if missing:
        sys.exit(f"{len(missing)} pins are on nets without activity, first {missing[0]}")
    ports = re.search(r"^module aisne_dmc\s*\((.*?)\);", text, re.M | re.S).group(1).replace(",", " ").split()
    top = [(name, states) for name, states in nets.items() if re.sub(r"\[\d+\]$", "", name) in ports]
    if top:
        instances[""] = top

    saif = Path(args.saif).resolve()
    saif.parent.mkdir(parents=True, exist_ok=True)
    with open(saif, "w") as stream:
        stream.write(f'(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DIVIDER / )\n(TIMESCALE 1 ps)\n'
                     f"(DURATION {duration})\n(INSTANCE dut\n")
        for instance, entries in sorted(instances.items()):
            indent = "  " if instance else ""
            if instance:
                stream.write(f" (INSTANCE {escape(instance)}\n")
            stream.write(f"{indent} (NET\n")
            for pin, (low, high, unknown, toggles) in sorted(entries):
                stream.write(f"{indent}  ({escape(pin)} (T0 {low}) (T1 {high}) (TX {unknown}) (TC {toggles}))\n")
            stream.write(f"{indent} )\n")
            if instance:
                stream.write(" )\n")
        stream.write(")\n)\n")
    macros = len({key[0] for key in macro_pins})
    print(f"workload passed on {args.netlist}: {len(nets)} nets and {macros} macros' pins over {duration / 1e6:.3f} us, "
          f"{pin_count} pins of {len(instances)} instances in {saif}")
    return 0


def unescape(name):
    return name.replace("\\", "")


def escape(name):
    return re.sub(r"([\[\]/\\ ()])", r"\\\1", name)


if __name__ == "__main__":
    sys.exit(main())
