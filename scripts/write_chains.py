#!/usr/bin/env python3
"""Write the scan chain definition for the SoC's test team from a placed or routed DEF."""
import argparse
import re
import sys
from pathlib import Path

CHAINS = 16
FLOP_MASTERS = ("sg13g2_sdf",)
LATCH_MASTERS = ("sg13g2_dllrq",)
BUFFER_MASTERS = ("sg13g2_buf_", "sg13g2_dlygate")
INVERTER_MASTERS = ("sg13g2_inv_",)
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
CLOCK_INPUTS = {"sg13g2_slgcp": "CLK", "sg13g2_buf_": "A", "sg13g2_inv_": "A"}
TREES = {"g0": "scan_clk0", "g1": "scan_clk1", "g2": "scan_clk2", "g3": "scan_clk3", "apb": "scan_clk0"}

SHIFT_EDGES_NS = {"scan_clk0": 0, "scan_clk1": 5, "scan_clk2": 10, "scan_clk3": 15}
PERIOD_NS = 20
TESTER_NS = 8
# scan_en must not reach a flip-flop before its capture edge has come through the clock tree.
# make check-scan-enable holds the layout to this bound at the fast and slow corners
SCAN_EN_RISE_NS = 4

HEADER = """\
# aisne_dmc scan chain definition
# written by scripts/write_chains.py from {source} (make hand-off-views); do not edit
#
# Lines that begin with # are comments. The parts below are the port values of each mode, the
# test sequence a cycle at a time, the table of chains and the listing of each chain. Names
# are the instances of the netlist of the same layout, without escapes.
#
# In the listing, position 1 is next to scan_in. After a load of L shift cycles the flip-flop at
# position p holds the bit driven on scan_in in shift cycle L - p + 1, and in the unload that
# follows it is seen at scan_out in cycle L - p + 1, before that cycle's edge. A lockup latch
# (sg13g2_dllrq_1, marked lockup) sits wherever a chain passes to another shift clock's group. It
# is transparent while the clock of the flip-flop before it is low, adds no shift cycle and is
# no position. The clock given with each cell is the scan clock of its group.
"""


def read_def(path):
    text = Path(path).read_text()
    masters = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for match in re.finditer(r"^\s*- (\S+) (\S+)", section, re.M):
        masters[match.group(1)] = match.group(2)
    ports = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)", section, re.M):
        ports[match.group(1)] = match.group(2)
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    for statement in re.split(r";\s*\n", section):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        head = re.split(r"\+ (?:ROUTED|USE|SOURCE|WEIGHT|FIXED|COVER|NONDEFAULTRULE)", statement)[0]
        nets[statement.split()[1]] = re.findall(r"\( (\S+) (\S+) \)", head)
    return masters, ports, nets


def unescape(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    masters, ports, nets = read_def(args.def_file)
    pin_net = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            pin_net[(instance, pin)] = net

    def driver(net):
        for instance, pin in nets.get(net, []):
            if instance != "PIN" and pin in OUTPUT_PINS:
                return instance
        return None

    def clock_tree(net):
        for _ in range(100):
            instance = driver(net)
            if instance is None:
                break
            match = re.match(r"u_clk_mux_(g[0-3]|apb)\.", unescape(instance))
            if match:
                return match.group(1)
            master = masters[instance]
            inputs = [pin for prefix, pin in CLOCK_INPUTS.items() if master.startswith(prefix)]
            if not inputs or (instance, inputs[0]) not in pin_net:
                break
            net = pin_net[(instance, inputs[0])]
        sys.exit(f"clock net {net} leads to no clock mux")

    # scan pins a net reaches through repair buffers and inverters, with the number of inversions
    def scan_loads(net, inversions=0, depth=0):
        loads = []
        for instance, pin in nets.get(net, []):
            if instance == "PIN":
                loads.append((instance, pin, inversions))
            elif pin == "A" and masters[instance].startswith(BUFFER_MASTERS) and depth < 50:
                loads += scan_loads(pin_net.get((instance, "X")), inversions, depth + 1)
            elif pin == "A" and masters[instance].startswith(INVERTER_MASTERS) and depth < 50:
                loads += scan_loads(pin_net.get((instance, "Y")), inversions + 1, depth + 1)
            elif pin == "SCD" or (pin == "D" and masters[instance].startswith(LATCH_MASTERS)):
                loads.append((instance, pin, inversions))
        return loads

    chains = []
    for index in range(CHAINS):
        net = ports.get(f"scan_in[{index}]")
        steps = []
        while True:
            loads = scan_loads(net)
            ends = [inversions for instance, pin, inversions in loads if (instance, pin) == ("PIN", f"scan_out[{index}]")]
            if ends:
                if ends[0] % 2:
                    sys.exit(f"chain {index} inverts on its way to scan_out[{index}]")
                break
            cells = [(instance, inversions) for instance, pin, inversions in loads if instance != "PIN"]
            if len(cells) != 1 or cells[0][0] in {step[0] for step in steps}:
                sys.exit(f"chain {index} breaks after {len(steps)} cells at net {net}")
            instance, inversions = cells[0]
            if inversions % 2:
                sys.exit(f"chain {index} inverts on its way to {instance}")
            clock_pin = "GATE_N" if masters[instance].startswith(LATCH_MASTERS) else "CLK"
            steps.append((instance, clock_tree(pin_net[(instance, clock_pin)]), clock_pin == "GATE_N"))
            net = pin_net.get((instance, "Q"))
        chains.append(steps)

    longest = max(sum(not step[2] for step in steps) for steps in chains)
    lines = [HEADER.format(source=Path(args.def_file).name)]
    lines.append("modes")
    lines.append(f"  {'mode':<8} {'test_mode':>9}  {'scan_en':>7}  clocks")
    lines.append(f"  {'func':<8} {0:>9}  {0:>7}  clk and apb_pclk")
    lines.append(f"  {'shift':<8} {1:>9}  {1:>7}  scan_clk0 to scan_clk3, staggered")
    lines.append(f"  {'capture':<8} {1:>9}  {0:>7}  scan_clk0 to scan_clk3, aligned")
    lines.append("")
    lines.append(f"sequence: rising edges in ns into each {PERIOD_NS} ns cycle, 50% duty, - for none")
    lines.append(f"  {'cycle':<8} {'count':>5}  " + "  ".join(f"{clock:>9}" for clock in SHIFT_EDGES_NS) + "  scan_en")
    lines.append(f"  {'shift':<8} {longest:>5}  " + "  ".join(f"{edge:>9}" for edge in SHIFT_EDGES_NS.values()) +
                 "  1")
    lines.append(f"  {'pause':<8} {1:>5}  " + "  ".join(f"{'-':>9}" for _ in SHIFT_EDGES_NS) +
                 f"  falls by {TESTER_NS} ns")
    lines.append(f"  {'capture':<8} {1:>5}  " + "  ".join(f"{0:>9}" for _ in SHIFT_EDGES_NS) +
                 f"  0, rises {SCAN_EN_RISE_NS} to {TESTER_NS} ns after the edge")
    lines.append(f"  {'unload':<8} {longest:>5}  " + "  ".join(f"{edge:>9}" for edge in SHIFT_EDGES_NS.values()) +
                 "  1, the next load shifts in at once")
    lines.append(f"  scan_in[n] changes at most {TESTER_NS} ns after a rising edge of chain n's shifted by clock, and")
    lines.append(f"  scan_out[n] is valid from {TESTER_NS} ns before each rising edge of its ends on clock.")
    lines.append(f"  scan_en rises no earlier than {SCAN_EN_RISE_NS} ns after the capture edge and at most {TESTER_NS} ns after it,")
    lines.append("  so that every flip-flop and clock gate takes that edge through its clock tree with scan_en low.")
    lines.append("  rst_n and apb_presetn are 1 in every shift and unload cycle: the reset synchronizers' flip-flops")
    lines.append("  are on the chains and take their reset from the ports directly.")
    lines.append("")
    lines.append("chains")
    lines.append(f"  {'chain':>5}  {'scan_in':<12} {'scan_out':<13} {'shifted by':<10} {'length':>6}  {'lockups':>7}  ends on")
    for index, steps in enumerate(chains):
        flops = [step for step in steps if not step[2]]
        latches = [step for step in steps if step[2]]
        lines.append(f"  {index:>5}  {'scan_in[%d]' % index:<12} {'scan_out[%d]' % index:<13} "
                     f"{TREES[flops[0][1]]:<10} {len(flops):>6}  {len(latches):>7}  {TREES[flops[-1][1]]}")
    lines.append("")
    for index, steps in enumerate(chains):
        flops = sum(1 for step in steps if not step[2])
        lines.append(f"chain {index}: scan_in[{index}] to scan_out[{index}], length {flops}, "
                     f"shifted by {TREES[steps[0][1]]}")
        position = 0
        for instance, tree, latch in steps:
            name = unescape(instance)
            clock = TREES[tree] + (" (register bus tree)" if tree == "apb" else "")
            if latch:
                lines.append(f"  lockup {name} {clock}")
            else:
                position += 1
                lines.append(f"  {position:>6} {name} {clock}")
        lines.append("")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines))
    print(f"{len(chains)} chains of {min(sum(not s[2] for s in c) for c in chains)} to "
          f"{max(sum(not s[2] for s in c) for c in chains)} flops written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
