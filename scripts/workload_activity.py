#!/usr/bin/env python3
"""Run the bench's workload on a netlist and write the toggle count of every cell pin as SAIF."""
import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
CELL_LIBERTY = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_MODELS = ["tb_sram_2p.sv", "RM_IHPSG13_2P_256x32_c2_bm_bist.sv", "RM_IHPSG13_2P_256x16_c2_bm_bist.sv"]
BENCH = ["tb_aisne_pkg.sv", "tb_client.sv", "tb_ddr2_phy.sv", "tb_apb_master.sv", "tb_aisne_dmc.sv"]


def run(command, log, timeout):
    log.write("$ " + " ".join(str(part) for part in command) + "\n")
    log.flush()
    try:
        return subprocess.run([str(part) for part in command], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                              text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        sys.exit(f"{Path(str(command[0])).name} timed out after {timeout} s")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--saif", required=True)
    parser.add_argument("--test", default="workload")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--period-ns", default="7.1428")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    log = open(build / "activity.log", "w")

    counts = build / "toggles.dat"
    output = simulate(args, build, log, counts)

    # the bench's verdict must be a pass, or its activity is not the workload's
    verdict = [line for line in output.splitlines() if line and not line.startswith(("- ", "ACTIVITY"))]
    end = re.search(r"^ACTIVITY END (\d+) ps", output, re.M)
    if not verdict or verdict[-1] != "BENCH PASS" or not end or not counts.is_file():
        sys.exit(f"the {args.test} run did not pass (see {build / 'run.log'})")
    duration = int(end.group(1))

    # toggles of the netlist's own nets. the simulator sums a cell's pins over every instance of the
    # cell, so those counts are of no use, and each pin takes the count of the net on it instead
    scope = "workload_activity_tb.bench.dut"
    nets = {}
    for line in counts.read_text().splitlines():
        match = re.match(r"C '(.*)' (\d+)$", line)
        if not match:
            continue
        fields = dict(field.split("\x02", 1) for field in match.group(1).split("\x01") if "\x02" in field)
        if fields.get("t") != "toggle" or fields.get("page") != "v_toggle/aisne_dmc" or fields.get("h") != scope:
            continue
        net = re.sub(r"__0([0-9a-fA-F]{2})", lambda code: chr(int(code.group(1), 16)), fields["o"].rpartition(":")[0])
        nets[net] = nets.get(net, 0) + int(match.group(2))
    if not nets:
        sys.exit(f"{counts} holds no toggle counts of the netlist's nets")

    # the macros' pins as traced: time high and toggles. the trace's duration is exact to the
    # picosecond, where the run's end as printed is not
    macro_pins = {}
    instance = None
    traced = (build / "macros.saif").read_text()
    match = re.search(r"^\(DURATION (\d+)\)", traced, re.M)
    if not match or abs(int(match.group(1)) - duration) > 1000:
        sys.exit(f"the trace's duration differs from the run's end at {duration} ps")
    duration = int(match.group(1))
    for line in traced.splitlines():
        match = re.match(r"^    \(INSTANCE (\S+)$", line)
        if match:
            instance = match.group(1).replace("\\", "")
            continue
        match = re.match(r"^      \((\S+) \(T0 (\d+)\) \(T1 (\d+)\).*\(TC (\d+)\)\)$", line)
        if match and instance:
            macro_pins[(instance, match.group(1).replace("\\", ""))] = (int(match.group(3)), int(match.group(4)))
    if not macro_pins:
        sys.exit(f"{build / 'macros.saif'} holds no macro pins")

    # every pin of every cell and macro instance, from the netlist
    instances = {}
    unknown = 0
    untraced = []
    text = Path(args.netlist).read_text()
    for match in re.finditer(r"^\s*((?:sg13g2|RM_IHPSG13)\w*)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S):
        instance = match.group(2).lstrip("\\")
        if match.group(1).startswith("RM_") and not any(key[0] == instance for key in macro_pins):
            untraced.append(instance)
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)", match.group(3)):
            net = net.lstrip("\\")
            if re.match(r"\d+'b", net):
                continue
            if net not in nets:
                unknown += 1
                continue
            high, toggles = macro_pins.get((instance, pin), (None, nets[net]))
            instances.setdefault(instance, []).append((pin, toggles, high))
    ports = re.search(r"^module aisne_dmc\s*\((.*?)\);", text, re.M | re.S).group(1)
    top = [(name, toggles, None) for name, toggles in nets.items() if re.sub(r"\[\d+\]$", "", name) in ports.replace(",", " ").split()]
    if top:
        instances[""] = top
    pin_count = sum(len(entries) for entries in instances.values())
    if unknown > pin_count // 20:
        sys.exit(f"{unknown} pins are on nets without a toggle count, against {pin_count} with one")

    # the netlist's static probabilities are not counted, so a pin other than a macro's is taken as high
    # half the time
    saif = Path(args.saif).resolve()
    saif.parent.mkdir(parents=True, exist_ok=True)
    half = duration // 2
    with open(saif, "w") as stream:
        stream.write(f'(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DIVIDER / )\n(TIMESCALE 1 ps)\n'
                     f"(DURATION {duration})\n(INSTANCE dut\n")
        for instance, entries in sorted(instances.items()):
            indent = "  " if instance else ""
            if instance:
                stream.write(f" (INSTANCE {escape(instance)}\n")
            stream.write(f"{indent} (NET\n")
            for pin, toggles, high in sorted(entries):
                high = half if high is None else high
                stream.write(f"{indent}  ({escape(pin)} (T0 {duration - high}) (T1 {high}) (TX 0) (TC {toggles}))\n")
            stream.write(f"{indent} )\n")
            if instance:
                stream.write(" )\n")
        stream.write(")\n)\n")
    print(f"{args.test} passed on {args.netlist}: {len(nets)} nets, {len(macro_pins)} macro pins traced, {pin_count} pins "
          f"of {len(instances)} instances with counts, {unknown} without, over {duration / 1e6:.3f} us, in {saif}")
    # the trace can leave a macro out, whose pins then stay at half the time high
    if untraced:
        print(f"{len(untraced)} macros not traced: {', '.join(untraced)}")
    return 0


def simulate(args, build, log, counts):
    # cell models from the kit's Liberty, the clock gate by hand, as the scan shift bench has them
    pdk = os.environ.get("PDK_ROOT")
    if not pdk or not (Path(pdk) / CELL_LIBERTY).is_file():
        sys.exit("the kit's cell Liberty is not found under PDK_ROOT")
    cells = build / "cells.v"
    result = run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {Path(pdk) / CELL_LIBERTY}; "
                  f"write_verilog -noattr {cells}"], log, 300)
    if result.returncode:
        log.write(result.stdout)
        sys.exit("cell models were not written from the Liberty")

    sources = [cells, REPO / "tests/checks/sg13g2_slgcp_1.v"] + [REPO / "tb/models" / name for name in SRAM_MODELS]
    sources += [Path(args.netlist).resolve()] + [REPO / "tb" / name for name in BENCH]
    sources += [REPO / "tests/checks/workload_activity_tb.sv"]
    bench_files = [REPO / "tb" / name for name in BENCH] + [REPO / "tests/checks/workload_activity_tb.sv"]

    # two runs of the same workload. the first counts the toggles of the netlist's nets by the
    # simulator's toggle coverage. the second traces the macros' pins for the time each is high, which
    # their access power depends on: tracing leaves the netlist's own nets out below the bench's
    # untraced instance, and tracing the bench itself stops the simulator's compiler
    toggles = bench(args, build / "toggles", log, sources, ["--coverage-toggle", "--coverage-underscore"],
                    "".join(f'coverage_off -file "{name}"\n' for name in bench_files))
    macros = bench(args, build / "macros", log, sources, ["--trace-saif", "--trace-underscore"],
                   "".join(f'tracing_off -file "{name}"\n' for name in bench_files[:-1]))
    counts.unlink(missing_ok=True)
    (build / "macros.saif").unlink(missing_ok=True)
    outputs = []
    for binary, plusargs in ((toggles, [f"+verilator+coverage+file+{counts}"]), (macros, [f"+saif={build / 'macros.saif'}"])):
        result = run([binary, f"+test={args.test}", f"+seed={args.seed}", f"+period_ns={args.period_ns}",
                      "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"] + plusargs, log, args.timeout)
        (binary.parent.parent / "run.log").write_text(result.stdout)
        if result.returncode:
            sys.exit(f"the {args.test} run stopped with status {result.returncode} (see {binary.parent.parent / 'run.log'})")
        outputs.append(result.stdout)
    figures = [[line for line in output.splitlines() if line.startswith(("FIGURE", "BENCH", "ACTIVITY"))]
               for output in outputs]
    if figures[0] != figures[1]:
        sys.exit("the two runs of the workload ended differently")
    (build / "run.log").write_text(outputs[0])
    return outputs[0]


def bench(args, folder, log, sources, options, config_text):
    folder.mkdir(parents=True, exist_ok=True)
    config = folder / "activity.vlt"
    config.write_text("`verilator_config\n" + config_text)
    binary = folder / "obj" / "workload_activity_tb"
    started = time.time()
    result = run(["verilator", "--binary", "--timing"] + options +
                 ["-Wno-fatal", "-Wno-lint", "-Wno-style", "+define+FUNCTIONAL",
                  "--x-initial", "unique", "--x-assign", "unique", "--top-module", "workload_activity_tb",
                  "-j", args.threads, "--build-jobs", args.threads, "-Mdir", binary.parent,
                  "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1", "-o", binary.name, config] + sources,
                 log, args.timeout)
    (folder / "verilator.log").write_text(result.stdout)
    if result.returncode or not binary.is_file():
        sys.exit(f"the bench did not build (see {folder / 'verilator.log'})")
    log.write(f"bench built in {folder} in {time.time() - started:.0f} s\n")
    return binary

def escape(name):
    return re.sub(r"([\[\]/\\ ()])", r"\\\1", name)


if __name__ == "__main__":
    sys.exit(main())
