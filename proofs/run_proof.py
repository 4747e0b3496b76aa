#!/usr/bin/env python3
"""Prove a changed copy of the RTL equal at every output to the RTL, under the specification's reset rule."""

import argparse
import pathlib
import shutil
import subprocess
import sys
import time

REPO = pathlib.Path(__file__).resolve().parent.parent


def read_design(name, folder, args):
    files = [str(folder / f) for f in args.files]
    files += [str(REPO / f) for f in args.extra]
    lines = [
        f"read_slang --top {args.top} --ignore-assertions {' '.join(files)}",
        "proc",
        "flatten",
        f"hierarchy -top {args.top}",
    ]
    # macros are compared at their pins: their inputs become outputs of the design, their outputs
    # inputs that both designs share
    if args.macros:
        lines.append("expose -evert t:RM_IHPSG13_*")
    # an input held at 0 stops being a port of either design
    for port in args.hold_low:
        lines += [
            f"delete -input {args.top}/{port}",
            f"connect -set {port} 1'b0 {args.top}",
        ]
    lines += [
        f"rename {args.top} {name}",
        f"design -stash {name}",
    ]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--files", nargs="+", required=True, help="RTL files, from rtl/")
    parser.add_argument("--extra", nargs="*", default=[], help="other files, from the repository root")
    parser.add_argument("--macros", action="store_true")
    parser.add_argument("--hold-low", nargs="*", default=[], help="inputs held at 0 in both designs")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--edges", type=int, required=True, help="rising clock edges in a minimum reset")
    parser.add_argument("--expect", choices=["pass", "fail"], required=True)
    parser.add_argument("--engine", default="abc pdr")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = pathlib.Path(args.out).resolve()
    shutil.rmtree(out, ignore_errors=True)
    gold = out / "gold"
    gate = out / "gate"
    for folder in (gold, gate):
        folder.mkdir(parents=True)
        for name in args.files:
            shutil.copy(REPO / "rtl" / name, folder / name)
    with open(REPO / args.patch) as patch:
        subprocess.run(["patch", "-s", "-p2", "-d", str(gate)], stdin=patch, check=True)

    script = []
    if args.macros:
        for macro in ("RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x16_c2_bm_bist"):
            script.append(f"read_verilog -sv -lib {REPO}/tb/models/{macro}.sv")
    script += read_design("gold", gold, args)
    if args.macros:
        for macro in ("RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x16_c2_bm_bist"):
            script.append(f"read_verilog -sv -lib {REPO}/tb/models/{macro}.sv")
    script += read_design("gate", gate, args)
    script += [
        "design -copy-from gold -as gold gold",
        "design -copy-from gate -as gate gate",
        "miter -equiv -flatten gold gate miter",
        f"read_verilog -sv {REPO}/rtl/dmc_reset_sync.sv",
        f"read_verilog -sv -formal {REPO}/proofs/harness.sv",
        f"hierarchy -top proof_harness -chparam RESET_EDGES {args.edges}",
        "proc",
        "flatten",
        # map memories here, so that their unused read legs become named free inputs that a trace can show
        "memory_map",
        "opt_clean",
        "setundef -undriven -anyseq",
        "setundef -init -zero",
        "prep -top proof_harness",
    ]
    sby = "\n".join([
        "[options]",
        "mode prove",
        "multiclock on",
        "",
        "[engines]",
        args.engine,
        "",
        "[script]",
        *script,
        "",
    ])
    (out / "proof.sby").write_text(sby)

    start = time.monotonic()
    try:
        run = subprocess.run(["sby", "-f", "-d", str(out / "sby"), str(out / "proof.sby")],
                             capture_output=True, text=True, timeout=args.timeout)
        output = run.stdout + run.stderr
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode() + "\nTIMEOUT\n"
    seconds = time.monotonic() - start
    (out / "sby.log").write_text(output)

    status = "ERROR"
    for line in output.splitlines():
        if "DONE (" in line:
            status = line.split("DONE (")[1].split(",")[0]
    if "TIMEOUT" in output:
        status = "TIMEOUT"

    # a proof passes only on PASS; a negative case only on a counterexample (FAIL)
    wanted = "PASS" if args.expect == "pass" else "FAIL"
    verdict = "ok" if status == wanted else "WRONG"
    print(f"{args.name}: {status} in {seconds:.0f} s, expected {wanted}: {verdict}")
    if status in ("ERROR", "TIMEOUT", "UNKNOWN"):
        print("\n".join(output.splitlines()[-15:]))
    return 0 if status == wanted else 1


if __name__ == "__main__":
    sys.exit(main())
