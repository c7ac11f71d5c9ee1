#!/usr/bin/env python3
"""Short runs of the bench's APB test over several clk periods and seeds.

Builds the bench in Verilator with the options of the sign-off bench check, from a copy of rtl/ and
tb/ (with a planted fault applied by patch -p1 when --fault is given), runs +test=apb for every
period and seed, and prints one row a run with its verdict and the lines in which the ACK_ERROR
sweeps report that they crossed the edge at which each write acts.

Without --fault every run must pass and report three crossing sweeps. With --fault every run must
fail. The exit status is 1 otherwise, or when a build or run cannot be made.

  python3 tb/apb_runs.py --out build/apb_runs [--periods 1.0,0.909] [--seeds 1-8]
                         [--phase-ps N] [--fault tests/faults/NAME.patch] [-j 8]
"""

import argparse
import concurrent.futures
import pathlib
import re
import shutil
import subprocess
import sys

RTL = [
    "rtl/pb_pkg.sv", "rtl/pb_clock_gate.sv", "rtl/pb_sync.sv", "rtl/pb_reset_sync.sv",
    "rtl/pb_sram_data.sv", "rtl/pb_sram_mask.sv", "rtl/pb_sram_tag.sv", "rtl/pb_bank_state.sv",
    "rtl/pb_bank.sv", "rtl/pb_ingress.sv", "rtl/pb_lookup.sv", "rtl/pb_drain.sv", "rtl/pb_epoch.sv",
    "rtl/pb_regs.sv", "rtl/pb_apb.sv", "rtl/sheathbill_pb.sv",
]
BENCH = [
    "tb/models/fakeram_256x128.sv", "tb/models/fakeram_256x64.sv", "tb/models/fakeram7_64x256.sv",
    "tb/pb_reference.sv", "tb/pb_scoreboard.sv", "tb/sheathbill_pb_tb.sv",
]
VERILATOR = [
    "verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
    "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--cc", "--main", "--exe",
    "--prefix", "Vbench", "--top-module", "sheathbill_pb_tb", "-o", "bench", "--x-initial", "unique",
    "--x-assign", "unique", "--output-groups", "4", "--output-split-cfuncs", "1000",
]
CROSSING = re.compile(r"^the sweep over (.*) crossed the edge of each write: (\d+) rejections before it, "
                      r"(\d+) at it, (\d+) after it; (\d+) kept, (\d+) cleared; (\d+) with a clk edge")
SWEEPS = 3


def seeds_of(text):
    seeds = []
    for part in text.split(","):
        if "-" in part:
            low, high = part.split("-")
            seeds += range(int(low), int(high) + 1)
        else:
            seeds.append(int(part))
    return seeds


def build(root, out, fault):
    source = out / "src"
    if source.exists():
        shutil.rmtree(source)
    # tb/models also holds the kit cells that the RTL instantiates, found by their module names.
    shutil.copytree(root / "tb" / "models", source / "tb" / "models")
    for name in RTL + BENCH:
        (source / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(root / name, source / name)
    if fault:
        with open(root / fault) as patch:
            subprocess.run(["patch", "-p1", "--quiet"], cwd=source, stdin=patch, check=True)
    obj = out / "obj"
    if obj.exists():
        shutil.rmtree(obj)
    command = VERILATOR + ["--Mdir", str(obj), "-Itb/models", "-Itb", "-Irtl"] + RTL + BENCH
    with open(out / "build.log", "w") as log:
        subprocess.run(command, cwd=source, stdout=log, stderr=subprocess.STDOUT, check=True)
        subprocess.run(["make", "-s", "-C", str(obj), "-f", "Vbench.mk", "-j", "4", "OPT_FAST=-O1",
                        "OPT_GLOBAL=-O1", "OBJCACHE="], stdout=log, stderr=subprocess.STDOUT, check=True)
    return source, obj / "bench"


def run(source, bench, out, period, seed, phase):
    name = f"apb_{period}_{seed}"
    args = [str(bench), f"+verilator+seed+{seed}", "+test=apb", f"+seed={seed}"]
    if phase is not None:
        args.append(f"+pclk_phase_ps={phase}")
        name += f"_phase{phase}"
    args.append(f"+period_ns={period}")
    log = out / f"{name}.log"
    try:
        result = subprocess.run(args, cwd=source, capture_output=True, text=True, timeout=120)
        text = result.stdout + result.stderr
        status = result.returncode
    except subprocess.TimeoutExpired:
        text, status = "time-out after 120 s\n", -1
    log.write_text(text)
    lines = text.splitlines()
    passed = status == 0 and bool(lines) and "BENCH PASS" in lines[-10:] and not any("BENCH FAIL" in l for l in lines)
    failure = next((l for l in lines if l.startswith("BENCH FAIL")), "" if passed else f"exit status {status}")
    crossings = [CROSSING.match(l).groups() for l in lines if CROSSING.match(l)]
    applied = next((l for l in lines if l.startswith("test apb,")), "")
    return name, period, seed, passed, failure, crossings, applied


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--out", required=True)
    parser.add_argument("--periods", default="1.0,0.909,0.833,0.937")
    parser.add_argument("--seeds", default="1-8")
    parser.add_argument("--phase-ps", type=int)
    parser.add_argument("--fault")
    parser.add_argument("-j", type=int, default=8)
    args = parser.parse_args()

    root = pathlib.Path(__file__).resolve().parent.parent
    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    try:
        source, bench = build(root, out, args.fault)
    except (subprocess.CalledProcessError, OSError) as error:
        print(f"apb_runs: FAIL, the bench could not be built: {error} (see {out / 'build.log'})")
        return 1

    jobs = [(p, s) for p in args.periods.split(",") for s in seeds_of(args.seeds)]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.j) as pool:
        results = list(pool.map(lambda job: run(source, bench, out, job[0], job[1], args.phase_ps), jobs))

    bad = 0
    print(f"{'run':28} {'result':6} crossings (before/at/after, kept/cleared, coincident) or first failure")
    for name, period, seed, passed, failure, crossings, applied in results:
        if args.fault:
            # A crash or a time-out is no catch: the bench must say BENCH FAIL.
            good = not passed and failure.startswith("BENCH FAIL")
            detail = failure
        else:
            good = passed and len(crossings) == SWEEPS
            detail = "; ".join(f"{b}/{a}/{f}, {k}/{c}, {n}" for _, b, a, f, k, c, n in crossings) if passed else failure
        if not applied:
            good = False
            detail += " (the run printed no line of its clocks)"
        bad += not good
        print(f"{name:28} {'PASS' if passed else 'FAIL':6} {detail}")
    expected = "fail" if args.fault else "pass with three crossing sweeps"
    verdict = "PASS" if bad == 0 else "FAIL"
    print(f"apb_runs: {verdict}, {len(results) - bad} of {len(results)} runs {expected}")
    return 0 if bad == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
