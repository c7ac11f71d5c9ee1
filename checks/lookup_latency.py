#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import kit_models

ROOT = Path(__file__).resolve().parent.parent
LATENCY_LIMIT = 7
SIM_TIMEOUT_S = 3600


def fail(message):
    print(f"lookup_latency: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Workload run of the testbench on a netlist, and its lookup latency.")
    parser.add_argument("netlist")
    parser.add_argument("--work", default=str(ROOT / "build" / "own_checks" / "lookup_latency"))
    parser.add_argument("--limit", type=int, default=LATENCY_LIMIT, help="largest uncontended lookup latency, cycles")
    args = parser.parse_args()

    netlist = Path(args.netlist).resolve()
    if not netlist.is_file():
        fail(f"no netlist {netlist}")
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # BENCH
    # The bench files, the workload's plusargs and the core period come from the design description, as for the
    # RTL runs. The macro models among the bench files also stand in for the macros of the netlist.
    design = json.loads((ROOT / "design.json").read_text())
    bench = design["bench"]
    runs = [run for run in bench["plusargs"] if "test=workload" in run]
    if len(runs) != 1:
        fail(f"the design description has {len(runs)} workload runs, not one")
    period = design["clocks"][0]["period_ns"]
    plusargs = f"{runs[0]} +period_ns={period}"
    files = [ROOT / name for name in bench["files"]]
    macros = [path for path in files if set(re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M)) &
              set(design["macros"])]
    try:
        models = kit_models.model_files(netlist, work, macros)
    except (LookupError, FileNotFoundError) as error:
        fail(str(error))
    others = [path for path in files if path not in macros]
    filelist = work / "files.f"
    filelist.write_text("".join(f"{name}\n" for name in [*models, netlist, *others]))

    # SIMULATION
    log = work / "sim.log"
    log.unlink(missing_ok=True)
    command = ["make", "-s", "-C", str(ROOT), "-f", "tools/gatesim.mk", "gate-sim", f"GATESIM_WORK={work}",
               f"GATESIM_FILELIST={filelist}", f"GATESIM_TOP={bench['top']}", f"GATESIM_LOG={log}",
               f"GATESIM_PLUSARGS={plusargs}"]
    print("lookup_latency: " + " ".join(command))
    try:
        result = subprocess.run(command, timeout=SIM_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {SIM_TIMEOUT_S} s")

    # RESULT
    # The bench asserts the limit on every uncontended lookup. The figure is its largest latency.
    lines = log.read_text(errors="replace").splitlines() if log.is_file() else []
    for line in lines:
        if line.startswith(("FIGURE", "BENCH", "lookups:")):
            print(line)
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    figures = [int(match.group(1)) for line in lines
               if (match := re.fullmatch(r"FIGURE lookup_latency_cycles (\d+)", line.strip()))]
    if result.returncode != 0 or not verdicts or verdicts[-1] != "BENCH PASS":
        fail(f"the workload run failed on {netlist} (exit {result.returncode}); see {log}")
    if len(figures) != 1:
        fail(f"the workload run printed {len(figures)} lookup latency figures; see {log}")
    (work / "lookup_latency_cycles").write_text(f"{figures[0]}\n")
    print(f"lookup_latency: {figures[0]} cycles on {netlist}, limit {args.limit}")
    if figures[0] > args.limit:
        fail(f"lookup latency {figures[0]} cycles, over {args.limit}")
    print("lookup_latency: PASS")


if __name__ == "__main__":
    main()
