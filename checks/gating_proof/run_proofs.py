#!/usr/bin/env python3
# ==============================================================================
# run_proofs.py
# Runs the clock gating proofs and checks every verdict
# ==============================================================================

import argparse
import concurrent.futures
import json
import os
import re
import signal
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))

STORE_GATES = {
    "cqc_coalesce": ["u_gate_slot_store"],
    "cqc_order": ["u_gate_stream_store", "u_gate_wait_store"],
    "cqc_drain": ["u_gate_rings"],
    "cqc_lookup": ["u_gate_recent"],
}
SLOTS_UNITS = {"cqc_coalesce", "cqc_order", "cqc_drain", "cqc_regs"}
ENABLE_MODULES = {
    "cqc_coalesce": "coalesce_unit_enable",
    "cqc_order": "order_unit_enable",
    "cqc_drain": "drain_unit_enable",
    "cqc_lookup": "lookup_unit_enable",
    "cqc_ingress": "ingress_unit_enable",
    "cqc_fill": "fill_unit_enable",
    "cqc_timer": "timer_unit_enable",
    "cqc_regs": "regs_unit_enable",
    "cqc_event": "event_unit_enable",
}

# Registers that keep their gate in the copy with the gates open. The timer's
# expiry search advances only in cycles in which the unit is clocked
# (specification, section 9), so it is part of the function.
KEEP_GATED = {
    "cqc_timer": ["scan_group"],
}

# Units that share a gate or feed another's gate, wired as in the top by the
# modules of proof_groups.sv
GROUPS = {
    "unit_pipeline": {"top": "proof_pipeline", "units": ["cqc_lookup", "cqc_context"]},
    "unit_back": {"top": "proof_back", "units": ["cqc_coalesce", "cqc_drain", "cqc_order"]},
    "unit_order_drain": {"top": "proof_order_drain", "units": ["cqc_drain", "cqc_order"]},
    "unit_apb": {"top": "proof_apb", "units": ["cqc_apb", "cqc_sync"], "ticks": ["clk", "pclk"]},
    "front_ingress": {"top": "proof_ingress", "units": ["cqc_ingress"], "file": "proof_front.sv"},
    "front_fill": {"top": "proof_fill", "units": ["cqc_fill"], "file": "proof_front.sv"},
}

# Back units whose free inputs are masked by a monitor of the unit's own ports,
# wired in proof_back_env.sv
#
# One-step signal correspondence proves every register pair of the coalescer
# but the lightest pair, which follows the open slots a cycle late. Two-step
# induction on what is left proves it. A network left with latches fails the
# combinational check.
COALESCE_STEPS = "scorr; print_stats; scorr -F 2 -C 100000; print_stats; &get; &cec -m"

BACK_GROUPS = {
    "unit_regs_command": {"top": "proof_regs_command", "units": ["cqc_regs"],
                          "extra": ["proof_back_env.sv"]},
    "unit_order_drain_closes": {"top": "proof_order_drain_closes", "units": ["cqc_drain", "cqc_order"],
                                "extra": ["proof_back_env.sv"]},
    "unit_coalesce_two_frame": {"top": "proof_coalesce", "units": ["cqc_coalesce"],
                                "extra": ["proof_back_env.sv"], "abc": COALESCE_STEPS},
}
GROUPS.update(BACK_GROUPS)

# Mutant survivors of the sign-off command's mutant check, compared with the
# design as written, both behind the same gates. Survivor 91 holds under the
# operations that the context unit gives the coalescer, and the same mutant
# fed any operation must fail.
SURVIVORS = {
    "survivor_91": {"top": "proof_coalesce_p4", "expect": "equivalent"},
    "survivor_91_free": {"top": "proof_coalesce_free", "expect": "not equivalent"},
}

# Survivor 28 resets row 3 of the tracker's age matrix in place of row 2, so
# row 2 keeps its start value through the reset. The tracker alone behind its
# unit gate, with every input free, is compared with it. The copies pair
# register for register but for that row, so ABC's retiming is left out.
SURVIVORS["survivor_28"] = {
    "top": "cqc_order", "expect": "equivalent", "unit": "cqc_order", "mode": "unit",
    "from": "wait_older[i] <= '0;", "to": "wait_older[(i == 2) ? 3 : i] <= '0;",
    "abc": "dprove -v -r -m -T 3000",
}

# The tracker alone behind its unit gate, with the idle inputs of
# proof_order_idle. The store gates stay as written in both copies, as
# store_order proves them with the unit clocked. The hold form builds one
# copy with the unit gate open and checks that no flop behind that gate
# would change in a cycle in which its enable is low, so the gated copy
# cannot leave the ungated one.
ORDER_IDLE = {"top": "proof_order_idle", "units": ["cqc_order"], "extra": ["proof_back_env.sv"],
              "open": ["u_gate_order"], "formal": True}
ORDER_HOLD = {"hold": "u_gate_order", "abc": "pdr -v -T 3000"}
ANSWERS = {"ANSWERS": 1}
INVARIANTS = {"ANSWERS": 1, "INVARIANTS": 1}

# The invariants of proof_order_idle make the hold form 2-inductive. They are
# assertions of the same run, proved with it, and not assumptions. A failing
# case searches 4 frames from reset, which the B6 trace needs. Each run of
# SymbiYosys takes one process.
ORDER_INDUCTION = {"hold": "u_gate_order", "properties": ["invariant_broken"], "depth": 2}
ORDER_SEARCH = dict(ORDER_INDUCTION, depth=4)


# Smaller sizes take a copy of the tracker, made in the case's folder. The
# record queue's pointers are cut to the stream count, so that the queue
# wraps as in the full size, and the wrapper's monitors are told the sizes.
def order_size(streams, entries):
    return [
        ("  localparam int SLOT_W  = $clog2(SLOTS);",
         f"  localparam int STREAMS     = {streams};\n  localparam int OUTSTANDING = {entries};\n"
         "  localparam int SLOT_W  = $clog2(SLOTS);"),
        ("  logic [4:0] queue_read;\n  logic [4:0] queue_write;",
         "  logic [$clog2(STREAMS)-1:0] queue_read;\n  logic [$clog2(STREAMS)-1:0] queue_write;"),
    ]


ORDER_SMALL = dict(ORDER_IDLE, slots=16, small=order_size(4, 8), parameters={"STREAM_COUNT": 4})
ORDER_MEDIUM = dict(ORDER_IDLE, small=order_size(8, 16))
INVARIANTS_SMALL = dict(INVARIANTS, STREAM_COUNT=4, ENTRY_COUNT=8)
INVARIANTS_MEDIUM = dict(INVARIANTS, STREAM_COUNT=8, ENTRY_COUNT=16)

# Finding B6 put back: the gate no longer stays open for the cycle after the
# tracker falls idle, so the event credit goes stale.
ORDER_B6 = [("assign active = busy | busy_last;", "assign active = busy;")]

ORDER_CASES = {
    "order_idle_small": dict(ORDER_SMALL),
    "bad_order_idle_small": dict(ORDER_SMALL, change=ORDER_B6, expect="not equivalent"),
    "order_hold": dict(ORDER_IDLE, **ORDER_HOLD),
    "order_hold_small": dict(ORDER_SMALL, **ORDER_HOLD),
    "bad_order_hold_small": dict(ORDER_SMALL, change=ORDER_B6, expect="not equivalent", **ORDER_HOLD),
    "order_answers_hold": dict(ORDER_IDLE, parameters=ANSWERS, **ORDER_HOLD),
    "order_answers_hold_small": dict(ORDER_SMALL, parameters=dict(ANSWERS, STREAM_COUNT=4), **ORDER_HOLD),
    "bad_order_answers_hold_small": dict(ORDER_SMALL, parameters=dict(ANSWERS, STREAM_COUNT=4),
                                         change=ORDER_B6, expect="not equivalent", **ORDER_HOLD),
    "order_invariants_hold": dict(ORDER_IDLE, parameters=INVARIANTS, **ORDER_INDUCTION),
    "bad_order_invariants_hold": dict(ORDER_IDLE, parameters=INVARIANTS, change=ORDER_B6,
                                      expect="not equivalent", **ORDER_SEARCH),
    "order_invariants_hold_medium": dict(ORDER_MEDIUM, parameters=INVARIANTS_MEDIUM, **ORDER_INDUCTION),
    "order_invariants_hold_small": dict(ORDER_SMALL, parameters=INVARIANTS_SMALL, **ORDER_INDUCTION),
    "bad_order_invariants_hold_small": dict(ORDER_SMALL, parameters=INVARIANTS_SMALL, change=ORDER_B6,
                                            expect="not equivalent", **ORDER_SEARCH),
}
GROUPS.update(ORDER_CASES)

# Survivor 28 with the tracker's state as outputs of proof_order_probe, so
# that equal outputs mean equal state but for row 2 of the age matrix while
# entry 2 is free. The failing case also skips the write of row 2 when an
# event takes entry 2, and without the probe it must fail at a port.
MUTANT_28 = [(SURVIVORS["survivor_28"]["from"], SURVIVORS["survivor_28"]["to"])]
ROW_2_KEPT = [("        end else if (intake_event & intake_pick[i]) begin\n          wait_older[i] <=",
               "        end else if (intake_event & intake_pick[i] & (i != 2)) begin\n          wait_older[i] <=")]
ORDER_PROBE = {"top": "proof_order_probe", "units": ["cqc_order"], "file": "proof_survivors.sv", "open": [],
               "change": MUTANT_28}
ORDER_PROBE_SMALL = dict(ORDER_PROBE, slots=16, small=order_size(4, 8),
                         parameters={"STREAM_COUNT": 4, "ENTRY_COUNT": 8})
PROBE_DPROVE = {"abc": "dprove -v -r -m -T 3000"}
PROBE_INDUCTION = {"formal": True, "depth": 2}

# Register correspondence and then signal correspondence, without the
# combinational sweep that dprove starts with. A network left with latches
# fails the combinational check.
PROBE_CORRESPONDENCE = {"abc": "scleanup; lcorr; print_stats; scorr -v; print_stats; &get; &cec -m"}

# Survivor 7 forces bit 62 of the dynamic context read in P3 to 0. The
# arrays are cut, so both copies of a case are given read data with the
# reserved bits at 0 (ARRAYS_RESERVED_ZERO), which stands for arrays that
# hold only what the unit wrote. survivor_7_writes shows that no write-back
# sets a reserved bit when fills and reads carry none. Without the read
# data rule the mutant must show at a port, and without the fill rule of
# proof_context_reserved a write-back must carry a reserved bit.
MUTANT_7 = [("  assign p3_state  = (p3_op == OP_FILL) ? fill_context[127:64] : dynamic_read_data[p3_way[1]];",
             "  assign p3_state  = (p3_op == OP_FILL) ? fill_context[127:64] :\n"
             "                     (dynamic_read_data[p3_way[1]] & ~(64'd1 << 62));")]
ARRAYS_RESERVED_ZERO = [
    ("  logic [63:0]        dynamic_read_data [2];\n",
     "  logic [63:0]        dynamic_read_data [2];\n  logic [63:0]        array_read_data [2];\n\n"
     "  assign dynamic_read_data[0] = {7'd0, array_read_data[0][56:0]};\n"
     "  assign dynamic_read_data[1] = {7'd0, array_read_data[1][56:0]};\n"),
    ("    .read_data     (dynamic_read_data[0]),", "    .read_data     (array_read_data[0]),"),
    ("    .read_data     (dynamic_read_data[1]),", "    .read_data     (array_read_data[1]),"),
]
# A write-back in a reset cycle may carry the power-up state of P5, so the
# reserved bits are cleared only outside reset.
WRITE_BACK_CLEARED = [("  assign write_state = p5_state;",
                       "  assign write_state = reset ? p5_state : {7'd0, p5_state[56:0]};")]
CONTEXT_RESERVED = {"top": "proof_context_reserved", "units": ["cqc_context"], "file": "proof_survivors.sv",
                    "open": [], "small": ARRAYS_RESERVED_ZERO}

SURVIVOR_CASES = {
    "survivor_28_probe": dict(ORDER_PROBE, **PROBE_DPROVE),
    "survivor_28_probe_induction": dict(ORDER_PROBE, **PROBE_INDUCTION),
    "bad_survivor_28_probe": dict(ORDER_PROBE, change=MUTANT_28 + ROW_2_KEPT, expect="not equivalent",
                                  **PROBE_DPROVE),
    "bad_survivor_28_port": dict(ORDER_PROBE, change=MUTANT_28 + ROW_2_KEPT, expect="not equivalent",
                                 parameters={"PROBE": 0}, **PROBE_DPROVE),
    "survivor_28_probe_scorr": dict(ORDER_PROBE, **PROBE_CORRESPONDENCE),
    "survivor_28_probe_medium": dict(ORDER_PROBE, small=order_size(8, 16),
                                     parameters={"STREAM_COUNT": 8, "ENTRY_COUNT": 16}, **PROBE_CORRESPONDENCE),
    "bad_survivor_28_probe_medium": dict(ORDER_PROBE, small=order_size(8, 16), change=MUTANT_28 + ROW_2_KEPT,
                                         parameters={"STREAM_COUNT": 8, "ENTRY_COUNT": 16},
                                         expect="not equivalent", **PROBE_DPROVE),
    "survivor_28_probe_small": dict(ORDER_PROBE_SMALL, **PROBE_DPROVE),
    "bad_survivor_28_probe_small": dict(ORDER_PROBE_SMALL, change=MUTANT_28 + ROW_2_KEPT,
                                        expect="not equivalent", **PROBE_DPROVE),
    "survivor_7": dict(CONTEXT_RESERVED, change=MUTANT_7),
    "bad_survivor_7_read": dict(CONTEXT_RESERVED, small=[], change=MUTANT_7, expect="not equivalent"),
    "survivor_7_writes": dict(CONTEXT_RESERVED, change=WRITE_BACK_CLEARED),
    "bad_survivor_7_fill": dict(CONTEXT_RESERVED, change=WRITE_BACK_CLEARED, parameters={"FILL_RULE": 0},
                                expect="not equivalent"),
}
GROUPS.update(SURVIVOR_CASES)

SURVIVOR_UNIT = "cqc_coalesce"
SURVIVOR_FROM = "discard_request = p5_op.valid & (p5_op.discard | (p5_op.op == OP_ERROR));"
SURVIVOR_TO = "discard_request = 1'b1 & (p5_op.discard | (p5_op.op == OP_ERROR));"

# The failing case: the ring gate of the drain loses its PI record term, so
# a record job taken while nothing else opens the gate is never written.
BAD_UNIT = "cqc_drain"
BAD_FROM = "assign ring_enable = reset | close_valid | burst_valid | record_valid | (address_count != 3'd0);"
BAD_TO = "assign ring_enable = reset | close_valid | burst_valid | (address_count != 3'd0);"

VERDICTS = [
    (re.compile(r"DONE \(PASS"), "equivalent"),
    (re.compile(r"DONE \(FAIL"), "not equivalent"),
    (re.compile(r"Networks are equivalent"), "equivalent"),
    (re.compile(r"Networks are NOT EQUIVALENT"), "not equivalent"),
    (re.compile(r"Networks are UNDECIDED"), "undecided"),
    (re.compile(r"Property proved"), "equivalent"),
    (re.compile(r"Output \d+ of miter .* was asserted in frame"), "not equivalent"),
]

# ------------------------------------------------------------------------------
# Proof list
# ------------------------------------------------------------------------------


def proofs(names):
    table = []
    for unit in STORE_GATES:
        table.append({"name": f"store_{unit[4:]}", "unit": unit, "mode": "store",
                      "open": STORE_GATES[unit], "expect": "equivalent", "bad": False})
    table.append({"name": "bad_store_drain", "unit": BAD_UNIT, "mode": "store",
                  "open": STORE_GATES[BAD_UNIT], "expect": "not equivalent", "bad": True})
    for unit in ENABLE_MODULES:
        table.append({"name": f"unit_{unit[4:]}", "unit": unit, "mode": "unit",
                      "open": ["u_gate_unit"] + STORE_GATES.get(unit, []), "expect": "equivalent",
                      "bad": False, "keep": KEEP_GATED.get(unit, [])})
    for name, group in GROUPS.items():
        entry = {"name": name, "unit": group["top"], "mode": "group", "open": group.get("open", ["*"]),
                 "expect": group.get("expect", "equivalent"), "bad": "change" in group, "group": group}
        if "change" in group:
            entry["change"] = (group["units"][0], group["change"])
        table.append(entry)
    for name, survivor in SURVIVORS.items():
        unit = survivor.get("unit", SURVIVOR_UNIT)
        change = (unit, [(survivor.get("from", SURVIVOR_FROM), survivor.get("to", SURVIVOR_TO))])
        entry = {"name": name, "unit": survivor["top"], "mode": survivor.get("mode", "group"),
                 "open": [], "expect": survivor["expect"], "bad": True, "change": change,
                 "abc": survivor.get("abc")}
        if entry["mode"] == "group":
            entry["group"] = {"top": survivor["top"], "units": [unit], "file": "proof_survivors.sv"}
        table.append(entry)
    known = {proof["name"] for proof in table}
    for name in names:
        if name not in known:
            sys.exit(f"error: no proof called {name} (known: {', '.join(sorted(known))})")
    return [proof for proof in table if proof["name"] in names]


def sources(units):
    return [os.path.join(ROOT, "rtl", name) for name in
            ["cqc_pkg.sv"] + [f"{unit}.sv" for unit in units] +
            ["cqc_clock_gate.sv", "cqc_sram_data.sv", "cqc_sram_slot_addr.sv", "cqc_sram_tag.sv",
             "cqc_sram_static.sv", "cqc_sram_dynamic.sv"]]


def macro_sources():
    folder = os.path.join(ROOT, "tb", "macros")
    return [os.path.join(folder, "macro_trace_pkg.sv")] + sorted(
        os.path.join(folder, name) for name in os.listdir(folder) if name.startswith("fake"))


def variant(work, unit, changes=((BAD_FROM, BAD_TO),), folder=""):
    """Copy of the unit's RTL with the failing case, a mutant or a smaller size put in."""
    text = open(os.path.join(ROOT, "rtl", f"{unit}.sv")).read()
    for old, new in changes:
        if text.count(old) != 1:
            raise RuntimeError(f"the text to change is not in rtl/{unit}.sv exactly once: {old[:40]}")
        text = text.replace(old, new)
    os.makedirs(os.path.join(work, folder), exist_ok=True)
    path = os.path.join(work, folder, f"{unit}.sv")
    with open(path, "w") as handle:
        handle.write(text)
    return path


# ------------------------------------------------------------------------------
# One proof
# ------------------------------------------------------------------------------


# Retiming is turned off (-r -m) where the copies pair register for register,
# which took the coalescer's proof from 128 s to 1 s. The tracker's proof
# needs the retimed run, whose induction took 1,300 to 1,700 s.
RETIMED = {"cqc_order"}


def abc_script(work, proof, seconds):
    script = proof.get("abc") or proof.get("group", {}).get("abc")
    if script:
        return (f"read_aiger {work}/miter.aig; print_stats; {script}; "
                f"write_cex -n {work}/cex.txt")
    units = proof["group"]["units"] if "group" in proof else [proof["unit"]]
    options = "" if RETIMED & set(units) else " -r -m"
    return (f"read_aiger {work}/miter.aig; print_stats; "
            f"dprove -v{options} -T {seconds}; write_cex -n {work}/cex.txt")


def induction_script(work, depth):
    """SymbiYosys job for k-induction with yices on the model's assertions."""
    path = os.path.join(work, "prove.sby")
    with open(path, "w") as handle:
        handle.write(f"""[options]
mode prove
depth {depth}

[engines]
smtbmc yices

[script]
read_rtlil model_formal.il
prep -top miter

[files]
{os.path.join(work, "model_formal.il")}
""")
    return path


def run_one(proof, build, limits):
    work = os.path.join(build, proof["name"])
    os.makedirs(work, exist_ok=True)
    for stale in ("miter.aig", "cex.txt", "verdict.json"):
        if os.path.exists(os.path.join(work, stale)):
            os.remove(os.path.join(work, stale))
    group = proof.get("group")
    units = group["units"] if group else [proof["unit"]]
    gold = sources(units)
    if group:
        gold.append(os.path.join(HERE, group.get("file", "proof_groups.sv")))
        gold += [os.path.join(HERE, name) for name in group.get("extra", [])]
    small = group.get("small", []) if group else []
    if small:
        for unit in units:
            index = gold.index(os.path.join(ROOT, "rtl", f"{unit}.sv"))
            gold[index] = variant(work, unit, small, "small")
    gate = list(gold)
    if proof["bad"]:
        unit, changes = proof.get("change", (proof["unit"], [(BAD_FROM, BAD_TO)]))
        index = units.index(unit) + 1
        gate[index] = variant(work, unit, list(small) + list(changes))
    parameters = {"SLOTS": group.get("slots", 32) if group else 32} if SLOTS_UNITS & set(units) else {}
    parameters.update(group.get("parameters", {}) if group else {})
    job = {
        "top": proof["unit"],
        "mode": proof["mode"],
        "parameters": parameters,
        "hold": group.get("hold") if group else None,
        "properties": group.get("properties", []) if group else [],
        "formal": os.path.join(work, "model_formal.il") if group and group.get("formal") else None,
        "ticks": group.get("ticks", []) if group else [],
        "sources": gold,
        "variant_sources": gate,
        "open_gates": proof["open"],
        "keep_gated": proof.get("keep", []),
        "enable_module": ENABLE_MODULES.get(proof["unit"]),
        "macro_sources": macro_sources(),
        "models": os.path.join(HERE, "proof_models.sv"),
        "package": os.path.join(ROOT, "rtl", "cqc_pkg.sv"),
        "work": work,
        "stat": os.path.join(work, "miter.stat"),
        "aiger": os.path.join(work, "miter.aig"),
        "report": os.path.join(work, "model.json"),
    }
    with open(os.path.join(work, "job.json"), "w") as handle:
        json.dump(job, handle, indent=2)

    result = {"name": proof["name"], "expect": proof["expect"], "verdict": "no answer", "detail": ""}
    start = time.time()
    environment = dict(os.environ, GATING_PROOF_JOB=os.path.join(work, "job.json"), TMPDIR="/tmp")
    try:
        model = subprocess.run(["yosys", "-q", "-l", os.path.join(work, "model.log"), "-y",
                                os.path.join(HERE, "gating_model.py")],
                               env=environment, capture_output=True, text=True, timeout=limits["model"],
                               cwd=work)
    except subprocess.TimeoutExpired:
        result["detail"] = f"model build ran past its {limits['model']} s"
        return finish(result, work, start, 0)
    if model.returncode != 0 or not os.path.exists(job["aiger"]):
        errors = [line for line in (model.stdout + model.stderr).splitlines()
                  if line.startswith(("error", "ERROR"))]
        result["detail"] = "model build failed: " + (errors[-1] if errors else f"exit {model.returncode}")
        return finish(result, work, start, 0)
    built = time.time()

    # The engine writes its log as it goes, so that a long run can be followed
    if group and group.get("depth"):
        log = os.path.join(work, "sby.log")
        command = ["sby", "-f", "-j", "1", "-d", os.path.join(work, "sby"),
                   induction_script(work, group["depth"])]
    else:
        log = os.path.join(work, "abc.log")
        command = ["yosys-abc", "-c", abc_script(work, proof, limits["pdr"])]
    # SymbiYosys starts solvers of its own, so a run past its limit is ended
    # with its whole process group
    with open(log, "w") as handle:
        engine = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                  cwd=work, start_new_session=True)
        try:
            engine.wait(timeout=limits["proof"])
        except subprocess.TimeoutExpired:
            os.killpg(engine.pid, signal.SIGKILL)
            engine.wait()
            result["detail"] = f"proof ran past its {limits['proof']} s"
    output = open(log, errors="replace").read()
    for pattern, verdict in VERDICTS:
        lines = [line.strip() for line in output.splitlines() if pattern.search(line)]
        if lines:
            result["verdict"] = verdict
            result["line"] = lines[-1]
            break
    if result["verdict"] == "not equivalent" and group and group.get("depth"):
        steps = re.findall(r"Checking assertions in step (\d+)", output)
        trace = os.path.join(work, "sby", "engine_0", "trace.vcd")
        if steps and os.path.exists(trace):
            result["counterexample"] = {"frames": int(steps[-1]) + 1, "trace": [], "vcd": trace}
        else:
            result["detail"] = "no trace written by the base case"
    elif result["verdict"] == "not equivalent":
        result["counterexample"] = counterexample(work)
        if not result["counterexample"]:
            result["detail"] = "no counterexample written"
        elif not job["hold"]:
            result["differing_outputs"] = differing_outputs(job, work, environment, limits,
                                                            result["counterexample"]["frames"])
    return finish(result, work, start, built - start)


def differing_outputs(job, work, environment, limits, frames):
    """First unit output found to differ within the counterexample's length."""
    job = dict(job, per_output=True, aiger=os.path.join(work, "outputs.aig"),
               stat=os.path.join(work, "outputs.stat"), report=os.path.join(work, "outputs.json"))
    with open(os.path.join(work, "outputs_job.json"), "w") as handle:
        json.dump(job, handle, indent=2)
    environment = dict(environment, GATING_PROOF_JOB=os.path.join(work, "outputs_job.json"))
    try:
        subprocess.run(["yosys", "-q", "-l", os.path.join(work, "outputs.log"), "-y",
                        os.path.join(HERE, "gating_model.py")], env=environment, capture_output=True,
                       timeout=limits["model"], cwd=work, check=True)
    except (subprocess.TimeoutExpired, subprocess.CalledProcessError):
        return []
    names = {}
    for line in open(job["aiger"] + ".map"):
        fields = line.split()
        if fields[0] == "output":
            names[int(fields[1])] = fields[3].replace("differs_", "", 1)

    # A bounded search stops at the first output that differs
    try:
        search = subprocess.run(["yosys-abc", "-c", f"read_aiger {job['aiger']}; bmc3 -F {frames + 1}"],
                                capture_output=True, text=True, timeout=limits["proof"], cwd=work)
    except subprocess.TimeoutExpired:
        return []
    with open(os.path.join(work, "outputs_bmc.log"), "w") as handle:
        handle.write(search.stdout)
    found = {}
    hit = re.search(r"Output +(\d+) .*asserted in frame +(\d+)", search.stdout)
    if hit:
        found[names.get(int(hit.group(1)), hit.group(1))] = int(hit.group(2))
    return sorted(f"{name} (frame {frame})" for name, frame in found.items())


def counterexample(work):
    """Frame count and the inputs set in each frame of the failing trace."""
    path = os.path.join(work, "cex.txt")
    if not os.path.exists(path):
        return None
    inputs = {}
    for line in open(os.path.join(work, "miter.aig.map")):
        fields = line.split()
        if fields[0] == "input":
            inputs[int(fields[1])] = f"{fields[3]}[{fields[2]}]"
    length = 0
    high = {}
    for line in open(path):
        found = re.match(r"# COUNTEREXAMPLE LENGTH: (\d+)", line)
        if found:
            length = int(found.group(1))
        found = re.match(r"pi(\d+)@(\d+)=1", line)
        if found:
            high.setdefault(int(found.group(2)), []).append(inputs[int(found.group(1))])
    if not length:
        return None
    trace = []
    for frame in range(length):
        names = sorted(set(high.get(frame, [])))
        power_up = [name for name in names if name.startswith(("in_start.", "start."))]
        trace.append({"frame": frame,
                      "inputs_high": [name for name in names if name not in power_up],
                      "power_up_bits_high": len(power_up)})
    return {"frames": length, "trace": trace}


def finish(result, work, start, model_seconds):
    result["model_s"] = round(model_seconds, 1)
    result["total_s"] = round(time.time() - start, 1)
    result["passed"] = result["verdict"] == result["expect"] and not result["detail"]
    with open(os.path.join(work, "verdict.json"), "w") as handle:
        json.dump(result, handle, indent=2)
    return result


# ------------------------------------------------------------------------------
# All proofs
# ------------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--proofs", nargs="+",
                        default=["store_coalesce", "store_order", "store_drain", "store_lookup",
                                 "bad_store_drain"])
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--model-timeout", type=int, default=900)
    parser.add_argument("--proof-timeout", type=int, default=1800)
    parser.add_argument("--pdr-seconds", type=int, default=1200)
    arguments = parser.parse_args()

    # Each tool runs in its case's folder, so the paths it is given must not be relative
    arguments.build = os.path.abspath(arguments.build)

    limits = {"model": arguments.model_timeout, "proof": arguments.proof_timeout,
              "pdr": arguments.pdr_seconds}
    os.makedirs(arguments.build, exist_ok=True)
    chosen = proofs(arguments.proofs)
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda proof: run_one(proof, arguments.build, limits), chosen))

    failed = 0
    for result in results:
        state = "pass" if result["passed"] else "FAIL"
        failed += not result["passed"]
        print(f"{state}  {result['name']:16s} {result['verdict']:15s} (expected {result['expect']}) "
              f"model {result['model_s']:.0f} s, total {result['total_s']:.0f} s")
        if result.get("line"):
            print(f"      {result['line']}")
        if result.get("detail"):
            print(f"      {result['detail']}")
        if result.get("counterexample"):
            trace = result["counterexample"].get("vcd") or os.path.join(arguments.build, result["name"],
                                                                        "cex.txt")
            print(f"      counterexample of {result['counterexample']['frames']} frames in {trace}")
            for frame in result["counterexample"]["trace"][-4:]:
                print(f"      frame {frame['frame']}: inputs high {', '.join(frame['inputs_high']) or 'none'}")
            if "differing_outputs" in result:
                found = ", ".join(result["differing_outputs"] or ["not found"])
                print(f"      first output that differs: {found}")
    with open(os.path.join(arguments.build, "summary.json"), "w") as handle:
        json.dump(results, handle, indent=2)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
