#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import pathlib
import re
import subprocess
import sys
import time


def name_of(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def run(root, out, design, plusargs, threads, seed, timeout):
    name = name_of(plusargs)
    folder = out / name.replace("=", "_").replace(",", "_")
    folder.mkdir(parents=True, exist_ok=True)
    bench = design["bench"]

    # The first clock's period goes last, as the sign-off bench check adds it.
    period = design["clocks"][0]["period_ns"]
    command = ["poppy", "sim", "-f", str(out / "files.f"), "--top", bench["top"],
               "--timescale", bench.get("timescale") or "1ns/1ps", "--threads", str(threads),
               "--build-threads", str(threads), "--cache", "cache", "--seed", str(seed)]
    command += plusargs.split() + [f"+period_ns={period}"]

    start = time.monotonic()
    try:
        result = subprocess.run(command, cwd=folder, capture_output=True, text=True, timeout=timeout)
        text = result.stdout + result.stderr
        status = result.returncode
    except subprocess.TimeoutExpired as expired:
        text = (expired.stdout or b"").decode(errors="replace") + f"\ntime-out after {timeout} s\n"
        status = "time-out"
    seconds = time.monotonic() - start
    (out / f"{folder.name}.log").write_text(" ".join(command) + "\n" + text)

    lines = text.splitlines()
    failures = [line for line in lines if "assertion failed" in line]
    assertions = len(failures)
    bench_pass = any(line.strip() == "BENCH PASS" for line in lines)
    bench_fail = next((line for line in lines if line.startswith("BENCH FAIL")), "")
    passed = status == 0 and assertions == 0 and bench_pass and not bench_fail
    if passed:
        reason = ""
    elif bench_fail:
        reason = bench_fail
    elif failures:
        place = re.search(r"([^/\s]+\.s?v:\d+):", failures[0])
        reason = f"assertion failed at {place.group(1) if place else failures[0].strip()}"
    elif not bench_pass:
        reason = "no BENCH PASS line"
    else:
        reason = f"exit status {status}"
    return name, passed, status, assertions, seconds, reason


def main():
    parser = argparse.ArgumentParser(description="Bench runs of design.json in the four-state simulator.")
    parser.add_argument("--root", default=".", help="folder with design.json and the sources it names")
    parser.add_argument("--out", required=True)
    parser.add_argument("--runs", help="plusargs of the runs, separated by ';' (default: every run of design.json)")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    root = pathlib.Path(args.root).resolve()
    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    design = json.loads((root / "design.json").read_text())
    bench = design["bench"]

    # FILE LIST
    # tb/models also holds the kit cells that the RTL instantiates, found by their module names.
    files = [f"-y {root / 'tb' / 'models'}", "+libext+.sv"]
    files += [str(root / name) for name in design["files"] + bench["files"]]
    (out / "files.f").write_text("\n".join(files) + "\n")

    runs = args.runs.split(";") if args.runs else bench["plusargs"]
    if not runs:
        print("bench_sim_runs: FAIL, no run to make")
        return 1

    started = time.monotonic()
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda plusargs: run(root, out, design, plusargs.strip(), args.threads, args.seed,
                                                     args.timeout), runs))
    wall = time.monotonic() - started

    # SUMMARY
    width = max(len("run"), *(len(name) for name, *_ in results))
    rule = f"{'=' * width} ====== =========== ========== ======= {'=' * 40}"
    rows = [rule, f"{'run':{width}} result exit status assertions seconds {'first failure'}", rule]
    for name, passed, status, assertions, seconds, reason in results:
        rows.append(f"{name:{width}} {'PASS' if passed else 'FAIL':6} {str(status):11} {assertions:10} "
                    f"{seconds:7.1f} {reason}")
    rows.append(rule)
    failed = sum(not passed for _, passed, *_ in results)
    verdict = "PASS" if failed == 0 else "FAIL"
    rows.append("")
    rows.append(f"bench_sim_runs: {verdict}, {len(results) - failed} of {len(results)} runs passed in {wall:.0f} s "
                f"({args.jobs} side by side, {args.threads} threads each)")
    summary = "\n".join(rows) + "\n"
    (out / "summary.txt").write_text(summary)
    print(summary, end="")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
