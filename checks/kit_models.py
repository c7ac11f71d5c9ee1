import os
import re
from pathlib import Path

KIT_SUFFIX = "_ASAP7_75t_R"


def kit_folder():
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    return flow_home / "platforms" / "asap7" / "verilog"


def netlist_cells(text):
    defined = set(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    used = set(re.findall(r"^\s*(\w+)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M))
    used -= {"module", "input", "output", "inout", "wire", "assign", "reg"}
    return used - defined


# The kit ships behavioural models for its RVT cells only. The LVT and SLVT cells have the same function, so each
# flavour in the netlist gets a renamed copy in the work folder. Their UDPs sit behind include guards, so the
# copies define them once.
def write_cell_models(cells, work):
    stdcell = kit_folder() / "stdcell"
    sources = sorted(stdcell.glob("asap7sc7p5t_*.v")) + [stdcell / "empty.v"]
    missing = [str(path) for path in sources if not path.is_file()]
    if missing or len(sources) < 2:
        raise FileNotFoundError("kit cell models missing: " + (", ".join(missing) or str(stdcell)))

    suffixes = sorted({match.group(1) for cell in cells if (match := re.search(r"_ASAP7_75t_(\w+)$", cell))})
    files = []
    modules = set()
    for suffix in suffixes:
        for source in sources:
            text = source.read_text()
            if suffix != "R":
                text = re.sub(KIT_SUFFIX + r"\b", f"_ASAP7_75t_{suffix}", text)
            modules |= set(re.findall(r"^\s*module\s+(\w+)", text, re.M))
            target = Path(work) / f"{source.stem}_{suffix}.v"
            target.write_text(text)
            files.append(target)
    return files, modules


def model_files(netlist, work, own_models=()):
    """Cell and macro models for a netlist, own models first. Raises LookupError for a cell without one."""
    used = netlist_cells(Path(netlist).read_text())
    own = [Path(model).resolve() for model in own_models]
    covered = set()
    for model in own:
        covered |= set(re.findall(r"^\s*module\s+(\w+)", model.read_text(), re.M))
    cell_files, kit_modules = write_cell_models(used - covered, work)

    macro_files = []
    missing = []
    for cell in sorted(used - covered - kit_modules):
        found = [kit_folder() / f"{cell}{ext}" for ext in (".v", ".sv") if (kit_folder() / f"{cell}{ext}").is_file()]
        if found:
            macro_files.append(found[0])
        else:
            missing.append(cell)
    if missing:
        raise LookupError("no model for " + ", ".join(missing))
    return [*own, *cell_files, *macro_files]
