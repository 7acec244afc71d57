# ==============================================================================
# common.py
# Shared helpers of the design checks
# ==============================================================================

import json
import os
import re
import shlex
import subprocess
import sys
import time

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELL_MODELS = os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell")
KIT_VTS = ("L", "SL")


class CheckError(Exception):
    pass


summary = {"path": "", "figures": []}


def figure(name, value, unit="", source="", digits=4):
    """Prints a figure, with its unit and the run or corner it comes from
    when given, and keeps it for the summary."""
    text = value
    if isinstance(value, float):
        text = f"{value:.{digits}g}" if abs(value) < 10 ** digits else f"{value:.0f}"
    line = f"FIGURE {name} {text}"
    if unit:
        line += f" {unit}"
    if source:
        line += f" ({source})"
    print(line, flush=True)
    summary["figures"].append({"name": name, "value": value, "unit": unit, "source": source})


def summary_to(path):
    """Names the JSON file that main writes the figures into. An older one
    is removed first, so that a failed run leaves none behind."""
    if path:
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
        if os.path.exists(path):
            os.remove(path)
    summary["path"] = path


def note(text):
    print(f"note: {text}", flush=True)


def require(path, what="file"):
    if not path or not os.path.isfile(path):
        raise CheckError(f"missing {what}: {path}")
    return path


def command(variable):
    """Tool command from an environment variable set by the make include."""
    text = os.environ.get(variable, "")
    if not text:
        raise CheckError(f"{variable} is not set")
    return shlex.split(text)


def run(arguments, log_path, timeout_s, cwd=None, env=None):
    started = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(arguments, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=timeout_s, cwd=cwd, env=env)
        except subprocess.TimeoutExpired:
            raise CheckError(f"time-out after {timeout_s} s, log {log_path}")
    if result.returncode != 0:
        with open(log_path, errors="replace") as log:
            tail = log.read().splitlines()[-15:]
        print("\n".join(tail))
        raise CheckError(f"exit {result.returncode} from {arguments[0]}, log {log_path}")
    return time.time() - started


def main(body):
    """Runs a check body, which returns True for a pass, and ends the process."""
    error_text = ""
    try:
        passed = body()
    except CheckError as error:
        error_text = str(error)
        passed = False
    except Exception as error:
        error_text = f"{type(error).__name__}: {error}"
        passed = False
    if error_text:
        print(f"error: {error_text}")
    if summary["path"]:
        with open(summary["path"], "w") as target:
            json.dump({"check": os.path.basename(sys.argv[0]), "verdict": "PASS" if passed else "FAIL",
                       "error": error_text, "figures": summary["figures"]}, target, indent=1)
            target.write("\n")
    print("PASS" if passed else "FAIL")
    sys.exit(0 if passed else 1)


# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

def layout_netlist(routed, placed_def, netlist):
    """The routed netlist once it exists, else one written from the placed DEF."""
    if routed and os.path.isfile(routed):
        note(f"netlist {routed} (routed)")
        return routed, "routed"
    require(placed_def, "placed DEF")
    if not os.path.isfile(netlist) or os.path.getmtime(netlist) < os.path.getmtime(placed_def):
        env = dict(os.environ, DEF=placed_def, NETLIST_OUT=netlist)
        run(command("OPENROAD") + ["-no_init", "-no_splash", "-exit", "checks/netlist.tcl"],
            netlist + ".log", 600, env=env)
    note(f"netlist written from {placed_def} (placed; routing not done yet)")
    return netlist, "placed"


def cell_models(build_dir, netlist=None):
    """Kit cell models for every Vt. The kit ships RVT models only, so the
    other flavours are copies with the module names renamed. Tap, fill and
    decap cells, which have no model, get empty modules."""
    models = sorted(os.path.join(CELL_MODELS, name) for name in os.listdir(CELL_MODELS)
                    if name.endswith(".v") and "_RVT_" in name)
    if not models:
        raise CheckError(f"no cell models in {CELL_MODELS}")
    folder = os.path.join(build_dir, "cells")
    os.makedirs(folder, exist_ok=True)
    copies = []
    for vt in KIT_VTS:
        for model in models:
            copy = os.path.join(folder, os.path.basename(model).replace("_RVT_", f"_{vt}VT_"))
            with open(model) as source:
                text = source.read()
            text = re.sub(r"\b(\w+_ASAP7_75t)_R\b", rf"\1_{vt}", text)
            with open(copy, "w") as target:
                target.write(text)
            copies.append(copy)
    if netlist:
        with open(netlist) as source:
            physical = sorted(set(re.findall(r"^\s*((?:TAPCELL|FILLER|DECAP)\w*)\s", source.read(), re.M)))
        stubs = os.path.join(folder, "physical_cells.v")
        with open(stubs, "w") as target:
            for master in physical:
                target.write(f"module {master};\nendmodule\n")
        copies.append(stubs)
    return models + copies


def macro_models():
    folder = "tb/macros"
    files = [os.path.join(folder, "macro_trace_pkg.sv")]
    files += sorted(os.path.join(folder, name) for name in os.listdir(folder)
                    if name.startswith("fake") and name.endswith(".sv"))
    for path in files:
        require(path, "macro model")
    return files


def read_chains(path):
    """Chain list of the layout stage: chain position clock instance."""
    chains = {}
    with open(require(path, "chain list")) as listing:
        for number, line in enumerate(listing, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
                raise CheckError(f"{path}:{number}: unparsed line: {line.strip()}")
            chain, position, clock, instance = int(fields[0]), int(fields[1]), fields[2], fields[3]
            members = chains.setdefault(chain, {"clock": clock, "flops": []})
            if position != len(members["flops"]) or clock != members["clock"]:
                raise CheckError(f"{path}:{number}: chain {chain} out of order or changes clock")
            members["flops"].append(instance)
    if not chains:
        raise CheckError(f"{path}: no chains")
    return chains
