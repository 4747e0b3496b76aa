#!/usr/bin/env python3
"""Shift a random pattern through every scan chain of a netlist and check each chain's length and contents."""
import argparse
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
CELL_LIBERTY = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_MODELS = ["tb_sram_2p.sv", "RM_IHPSG13_2P_256x32_c2_bm_bist.sv", "RM_IHPSG13_2P_256x16_c2_bm_bist.sv"]
CHAINS = 16
# what the bench applies: port values of each mode, and each shift clock's edge in its 20 ns cycle
BENCH_MODES = {"func": (0, 0), "shift": (1, 1), "capture": (1, 0)}
BENCH_EDGES_NS = [0, 5, 10, 15]


class CheckFailure(Exception):
    pass


def read_chains(path):
    text = Path(path).read_text()
    table = {}
    for match in re.finditer(r"^\s*(\d+)\s+scan_in\[(\d+)\]\s+scan_out\[(\d+)\]\s+scan_clk(\d)\s+(\d+)\s+(\d+)\s+scan_clk(\d)\s*$",
                             text, re.M):
        chain = int(match.group(1))
        if int(match.group(2)) != chain or int(match.group(3)) != chain:
            raise CheckFailure(f"chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}]")
        table[chain] = {"clock": int(match.group(4)), "length": int(match.group(5)), "latches": int(match.group(6))}
    if sorted(table) != list(range(CHAINS)):
        raise CheckFailure(f"chain definition {path} lists chains {sorted(table)}, not 0 to {CHAINS - 1}")

    # the listing of each chain must agree with the table
    sections = re.split(r"^chain (\d+): .*$", text, flags=re.M)
    listed = {}
    for chain, body in zip(sections[1::2], sections[2::2]):
        flops = re.findall(r"^\s+(\d+) (\S+) scan_clk\d", body, re.M)
        latches = re.findall(r"^\s+lockup (\S+) scan_clk\d", body, re.M)
        if [int(position) for position, _ in flops] != list(range(1, len(flops) + 1)):
            raise CheckFailure(f"chain {chain}: positions in the listing are not 1 to {len(flops)}")
        listed[int(chain)] = ([name for _, name in flops], latches)
    for chain, entry in table.items():
        if chain not in listed:
            raise CheckFailure(f"chain {chain} has no listing")
        flops, latches = listed[chain]
        if (len(flops), len(latches)) != (entry["length"], entry["latches"]):
            raise CheckFailure(f"chain {chain}: the table gives {entry['length']} flops and {entry['latches']} latches, "
                               f"the listing {len(flops)} and {len(latches)}")
        entry["cells"] = flops + latches

    # the modes and the sequence must be the ones the bench applies
    modes = {match.group(1): (int(match.group(2)), int(match.group(3)))
             for match in re.finditer(r"^\s+(func|shift|capture)\s+([01])\s+([01])\s+\S", text, re.M)}
    if modes != BENCH_MODES:
        raise CheckFailure(f"chain definition gives the modes {modes}, the bench applies {BENCH_MODES}")
    cycles = {match.group(1): (int(match.group(2)), match.group(3).split())
              for match in re.finditer(r"^\s+(shift|pause|capture|unload)\s+(\d+)\s+((?:\S+\s+){4})", text, re.M)}
    longest = max(entry["length"] for entry in table.values())
    expected = {"shift": (longest, [str(edge) for edge in BENCH_EDGES_NS]), "pause": (1, ["-"] * 4),
                "capture": (1, ["0"] * 4), "unload": (longest, [str(edge) for edge in BENCH_EDGES_NS])}
    if cycles != expected:
        raise CheckFailure(f"chain definition gives the sequence {cycles}, the bench applies {expected}")
    return table


def netlist_instances(path):
    names = set()
    for match in re.finditer(r"^\s*(?:sg13g2|RM_IHPSG13)\w*\s+(\\\S+|\S+)\s*\(", Path(path).read_text(), re.M):
        names.add(match.group(1).lstrip("\\"))
    return names


def run(command, log, timeout, **options):
    log.write("$ " + " ".join(str(part) for part in command) + "\n")
    log.flush()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout, **options)
    except subprocess.TimeoutExpired:
        raise CheckFailure(f"{Path(command[0]).name} timed out after {timeout} s")
    return result


def delay_of(sent, seen, longest):
    # the shift delay that explains most of the response, for the report
    best = None
    for delay in range(0, longest + 1):
        pairs = [(sent[cycle - delay], seen[cycle]) for cycle in range(delay, len(seen))]
        if len(pairs) < 16:
            break
        wrong = sum(a != b for a, b in pairs)
        if best is None or wrong < best[1]:
            best = (delay, wrong)
    return best[0] if best and best[1] == 0 else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain definition written by the flow")
    parser.add_argument("--build", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--margin", type=int, default=100)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    Path(args.log).parent.mkdir(parents=True, exist_ok=True)
    start = time.time()
    with open(args.log, "w") as log:
        try:
            verdict = check(args, build, log)
        except CheckFailure as failure:
            verdict = f"CHECK FAIL: {failure}"
        except Exception as error:
            verdict = f"CHECK FAIL: {type(error).__name__}: {error}"
        log.write(f"{time.time() - start:.0f} s\n{verdict}\n")
    print(Path(args.log).read_text().splitlines()[-1])
    return 0 if verdict == "CHECK PASS" else 1


def check(args, build, log):
    for path in (args.netlist, args.chains):
        if not Path(path).is_file():
            raise CheckFailure(f"{path} is missing")
    chains = read_chains(args.chains)
    log.write(f"netlist {args.netlist}\nchains {args.chains}\n")

    # every listed cell must be in the netlist
    instances = netlist_instances(args.netlist)
    for chain, entry in chains.items():
        missing = [name for name in entry["cells"] if name not in instances]
        if missing:
            raise CheckFailure(f"chain {chain}: {len(missing)} listed cells are not in the netlist, such as {missing[0]}")

    # cell models from the kit's Liberty, the clock gate by hand
    pdk = os.environ.get("PDK_ROOT")
    if not pdk or not (Path(pdk) / CELL_LIBERTY).is_file():
        raise CheckFailure("the kit's cell Liberty is not found under PDK_ROOT")
    cells = build / "cells.v"
    result = run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {Path(pdk) / CELL_LIBERTY}; "
                  f"write_verilog -noattr {cells}"], log, 120)
    if result.returncode:
        log.write(result.stdout)
        raise CheckFailure("cell models were not written from the Liberty")

    sources = [cells, REPO / "tests/checks/sg13g2_slgcp_1.v"] + [REPO / "tb/models" / name for name in SRAM_MODELS]
    sources += [Path(args.netlist).resolve(), REPO / "tests/checks/scan_shift_tb.sv"]
    binary = build / "obj" / "scan_shift_tb"
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-initial", "unique", "--x-assign", "unique", "--top-module", "scan_shift_tb",
               "-j", str(args.threads), "--build-jobs", str(args.threads), "-Mdir", str(binary.parent),
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "-o", binary.name] + [str(source) for source in sources]
    started = time.time()
    result = run(command, log, args.timeout)
    (build / "verilator.log").write_text(result.stdout)
    if result.returncode or not binary.is_file():
        log.write("\n".join(result.stdout.splitlines()[-20:]) + "\n")
        raise CheckFailure(f"the bench did not build (see {build / 'verilator.log'})")
    log.write(f"bench built in {time.time() - started:.0f} s\n")

    # random pattern of the longest chain plus the margin, for the first load and the load after capture
    longest = max(entry["length"] for entry in chains.values())
    cycles = longest + args.margin
    generator = random.Random(args.seed)
    words = [generator.getrandbits(CHAINS) for _ in range(2 * cycles)]
    pattern = build / "pattern.hex"
    dump = build / "response.txt"
    pattern.write_text("".join(f"{word:04x}\n" for word in words))
    dump.unlink(missing_ok=True)
    clocks = "".join(str(chains[chain]["clock"]) for chain in range(CHAINS))

    started = time.time()
    result = run([str(binary), f"+cycles={cycles}", f"+pattern={pattern}", f"+dump={dump}", f"+clocks={clocks}",
                  "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"], log, args.timeout)
    log.write(result.stdout)
    if result.returncode or "CHECK FAIL" in result.stdout or not dump.is_file():
        raise CheckFailure("the bench stopped without its response")
    log.write(f"shift ran in {time.time() - started:.0f} s\n")

    rows = [line.split() for line in dump.read_text().splitlines()]
    if len(rows) != 2 * cycles or any(len(row) != 2 or not re.fullmatch(r"[0-9a-f]{4}", row[1]) for row in rows):
        raise CheckFailure("the response has a wrong number of lines, or bits that are not 0 or 1")
    seen = [int(row[1], 16) for row in rows]

    # scan_out before the edge of cycle c shows the bit that went in at cycle c - length
    problems = []
    log.write(f"{cycles} shift cycles in each load, seed {args.seed}\n")
    log.write("chain  clock      length  latches  compared  load  after capture\n")
    for chain in range(CHAINS):
        entry = chains[chain]
        length = entry["length"]
        verdicts = []
        for load in (0, 1):
            sent = [(words[load * cycles + cycle] >> chain) & 1 for cycle in range(cycles)]
            out = [(seen[load * cycles + cycle] >> chain) & 1 for cycle in range(cycles)]
            wrong = [cycle for cycle in range(length, cycles) if out[cycle] != sent[cycle - length]]
            if wrong:
                delay = delay_of(sent, out, longest + args.margin // 2)
                found = f"a shift delay of {delay}" if delay is not None else "no shift delay that fits"
                problems.append(f"chain {chain} {'after capture' if load else 'in the first load'}: "
                                f"{len(wrong)} of {cycles - length} bits wrong, {found} against a length of {length}")
                verdicts.append("wrong")
            else:
                verdicts.append("ok")
        log.write(f"{chain:>5}  scan_clk{entry['clock']}  {length:>6}  {entry['latches']:>7}  {cycles - length:>8}"
                  f"  {verdicts[0]:<4}  {verdicts[1]}\n")
    for problem in problems:
        log.write(problem + "\n")
    if problems:
        raise CheckFailure(problems[0] + (f" (and {len(problems) - 1} more)" if len(problems) > 1 else ""))
    return "CHECK PASS"


if __name__ == "__main__":
    sys.exit(main())
