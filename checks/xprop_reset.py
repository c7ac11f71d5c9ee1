#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT_SUFFIX = "_ASAP7_75t_R"
SIM_TIMEOUT_S = 1800


def fail(message):
    print(f"xprop_reset: FAIL {message}")
    sys.exit(1)


def netlist_cells(text):
    defined = set(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    used = set()
    for match in re.finditer(r"^\s*(\w+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M | re.S):
        kind = match.group(1)
        if kind not in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            used.add(kind)
    return defined, used - defined


def main():
    parser = argparse.ArgumentParser(description="No control output is unknown after both resets.")
    parser.add_argument("netlist")
    parser.add_argument("--work", default=str(ROOT / "build" / "checks" / "xprop_reset"))
    parser.add_argument("--models", nargs="*", default=[], help="own macro models in place of the kit's")
    args = parser.parse_args()

    netlist = Path(args.netlist).resolve()
    if not netlist.is_file():
        fail(f"no netlist {netlist}")
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    platform = flow_home / "platforms" / "asap7" / "verilog"
    kit_files = sorted((platform / "stdcell").glob("asap7sc7p5t_*.v")) + [platform / "stdcell" / "empty.v"]
    if not all(path.is_file() for path in kit_files):
        fail(f"kit cell models missing under {platform}")

    _, used = netlist_cells(netlist.read_text())

    # OWN MACRO MODELS
    own_models = [Path(model).resolve() for model in args.models]
    covered = set()
    for model in own_models:
        covered |= set(re.findall(r"^\s*module\s+(\w+)", model.read_text(), re.M))

    # KIT CELLS
    # The kit ships behavioural models for its RVT cells only. The LVT and SLVT twins have the same function, so each
    # flavour in the netlist gets a renamed copy in the work folder. The UDPs are guarded by defines and load once.
    suffixes = sorted({re.search(r"_ASAP7_75t_(\w+)$", cell).group(1) for cell in used if "_ASAP7_75t_" in cell})
    cell_files = []
    kit_cells = set()
    for suffix in suffixes:
        for source in kit_files:
            text = source.read_text()
            if suffix != "R":
                text = re.sub(KIT_SUFFIX + r"\b", f"_ASAP7_75t_{suffix}", text)
            kit_cells |= set(re.findall(r"^\s*module\s+(\w+)", text, re.M))
            target = work / f"{source.stem}_{suffix}.v"
            target.write_text(text)
            cell_files.append(target)

    # MACROS
    macro_files = []
    missing = []
    for cell in sorted(used - kit_cells - covered):
        found = [platform / f"{cell}{ext}" for ext in (".v", ".sv") if (platform / f"{cell}{ext}").is_file()]
        if found:
            macro_files.append(found[0])
        else:
            missing.append(cell)
    if missing:
        fail("no model for " + ", ".join(missing))

    # SIMULATION
    filelist = work / "files.f"
    bench = ROOT / "checks" / "xprop_reset_tb.sv"
    names = [*own_models, *cell_files, *macro_files, netlist, bench]
    filelist.write_text("".join(f"{name}\n" for name in names))
    log = work / "sim.log"
    log.unlink(missing_ok=True)
    command = ["make", "-s", "-C", str(ROOT), "-f", "tools/xprop.mk", "xprop-sim",
               f"XPROP_FILELIST={filelist}", "XPROP_TOP=xprop_reset_tb", f"XPROP_LOG={log}",
               f"XPROP_WORK={work}"]
    print("xprop_reset: " + " ".join(command))
    try:
        result = subprocess.run(command, timeout=SIM_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {SIM_TIMEOUT_S} s")

    lines = log.read_text(errors="replace").splitlines() if log.is_file() else []
    for line in lines:
        if line.startswith("XPROP"):
            print(line)
    unknown = [line for line in lines if line.startswith("XPROP UNKNOWN")]
    passed = any(line.startswith("XPROP PASS") for line in lines)
    if unknown:
        fail(f"{len(unknown)} control outputs unknown after reset; see {log}")
    if result.returncode != 0 or not passed:
        fail(f"simulation did not finish cleanly (exit {result.returncode}); see {log}")
    print("xprop_reset: PASS")


if __name__ == "__main__":
    main()
