# ==============================================================================
# gating_model.py
# Gated and ungated unit copies, miter and AIGER
# ==============================================================================

# Runs inside Yosys (yosys -y). The job file named by GATING_PROOF_JOB is
# written by run_proofs.py.

import json
import os
import sys
import time

from pyosys import libyosys as ys

GATE_CELL = "\\ICGx1_ASAP7_75t_R"
FLOP = "$dff"
STARTED = "proof_started"
TICK = "proof_tick."
HOLD_OUTPUT = "hold_broken"

# Macro pins: clock, enable, pins that count only while the enable is high
# and pins that count only while the second enable is high as well.
MACROS = {
    "\\fakeram7_64x256": [("clk", "ce_in", ["we_in", "addr_in"], "we_in", ["wd_in"])],
    "\\fakeram7_64x28": [("clk", "ce_in", ["we_in", "addr_in"], "we_in", ["wd_in"])],
    "\\fakeram_256x64": [("clk", "ce_in", ["we_in", "addr_in"], "we_in", ["wd_in"])],
    "\\fakeregfile_128x64": [("rclk", "ren_in", ["raddr_in"], None, []),
                             ("wclk", "wen_in", ["waddr_in", "wdata_in", "wmask_in"], None, [])],
    "\\fakeregfile_32x46": [("rclk", "ren_in", ["raddr_in"], None, []),
                            ("wclk", "wen_in", ["waddr_in", "wdata_in", "wmask_in"], None, [])],
}
MACRO_OUTPUTS = {"rd_out", "rdata_out"}


class ModelError(Exception):
    pass


def ident(name):
    return ys.IdString(name if name[0] in "\\$" else "\\" + name)


def run(design, command):
    start = time.time()
    ys.run_pass(command, design)
    if os.environ.get("GATING_PROOF_TIMES"):
        print(f"time {time.time() - start:7.1f} s  {command[:70]}", file=sys.stderr, flush=True)


def sig_bits(sig):
    return list(sig.to_sigbit_vector())


def bit_key(bit):
    if bit.wire is None:
        return ("const", str(bit.data))
    return (bit.wire.name.str(), bit.offset)


def port(cell, name):
    return cell.getPort(ident(name))


# ------------------------------------------------------------------------------
# Netlist helpers
# ------------------------------------------------------------------------------

class Netlist:
    count = 0

    def __init__(self, module):
        self.module = module
        self.parent = {}
        self.ports = set()
        for wire in module.wires_.values():
            if wire.port_input or wire.port_output:
                self.ports.update(bit_key(bit) for bit in sig_bits(ys.SigSpec(wire)))
        for pair in module.connections():
            left, right = pair[0], pair[1]
            for a, b in zip(sig_bits(left), sig_bits(right)):
                self.join(bit_key(a), bit_key(b))

    def find(self, key):
        root = key
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        self.parent[key] = root
        return root

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a == b:
            return
        # Keep a constant or a port as the representative
        if b[0] == "const" or (b in self.ports and a[0] != "const"):
            a, b = b, a
        self.parent[b] = a

    def canon(self, bit):
        return self.find(bit_key(bit))

    def wire(self, stem, width):
        Netlist.count += 1
        return ys.SigSpec(self.module.addWire(ys.IdString(f"$gating_proof${stem}${Netlist.count}"), width))

    def cell_name(self, stem):
        Netlist.count += 1
        return ys.IdString(f"$gating_proof${stem}${Netlist.count}")

    def or_(self, a, b):
        y = self.wire("or", 1)
        self.module.addOr(self.cell_name("or"), a, b, y)
        return y

    def and_(self, a, b):
        y = self.wire("and", 1)
        self.module.addAnd(self.cell_name("and"), a, b, y)
        return y

    def not_(self, a):
        y = self.wire("not", 1)
        self.module.addNot(self.cell_name("not"), a, y)
        return y

    def mux(self, a, b, select):
        y = self.wire("mux", a.size())
        self.module.addMux(self.cell_name("mux"), a, b, select, y)
        return y


def one():
    return ys.SigSpec(ys.State.S1, 1)


def zero(width=1):
    return ys.SigSpec(ys.State.S0, width)


def cells(module):
    return list(module.cells_.values())


def wire_of(module, name):
    wire = module.wire(ident(name))
    if wire is None:
        raise ModelError(f"{module.name.str()} has no wire {name}")
    return wire


def make_internal(module, name):
    """Takes a port off the port list and returns its wire, to be driven inside."""
    wire = wire_of(module, name)
    wire.port_input = False
    wire.port_output = False
    module.fixup_ports()
    return wire


def add_input(module, name, width=1):
    wire = module.wire(ident(name))
    if wire is None:
        wire = module.addWire(ident(name), width)
    wire.port_input = True
    module.fixup_ports()
    return wire


def add_output(module, name, sig):
    wire = module.addWire(ident(name), sig.size())
    wire.port_output = True
    module.fixup_ports()
    module.connect(ys.SigSpec(wire), sig)


# ------------------------------------------------------------------------------
# Proof ports: mode func, reset in the first cycle, one clock
# ------------------------------------------------------------------------------

def proof_ports(design, module, job):
    netlist = Netlist(module)
    names = {wire.name.str() for wire in module.wires_.values() if wire.port_input}

    # Mode func
    for name in ("\\scan_en", "\\test_mode"):
        if name in names:
            module.connect(ys.SigSpec(make_internal(module, name)), zero())

    # One clock for the proof, called clk. In the store proofs the unit gate
    # is open, so the unit's gated clock is that clock.
    if "\\clk" not in names:
        add_input(module, "clk")
    clock = ys.SigSpec(wire_of(module, "clk"))

    # Reset is forced high in the first cycle. The flag starts at zero.
    reset = make_internal(module, "reset")
    reset_in = ys.SigSpec(add_input(module, "reset_in"))
    started = ys.SigSpec(module.addWire(ident(STARTED), 1))
    module.addDff(ident(STARTED + "_flop"), clock, one(), started)
    module.connect(ys.SigSpec(reset), netlist.or_(reset_in, netlist.not_(started)))

    for name in job.get("ticks", []):
        add_input(module, TICK + name)

    # A group carries its own unit gates
    if job["mode"] == "group":
        return

    gated = ys.SigSpec(make_internal(module, "clk_gated"))
    if job["mode"] == "store":
        module.connect(gated, clock)
        return

    # Unit gate with the enable that the top gives it
    enable_type = ident(job["enable_module"])
    enable_module = design.module(enable_type)
    enable_cell = module.addCell(netlist.cell_name("unit_enable"), enable_type)
    enable = netlist.wire("unit_enable", 1)
    for wire in enable_module.wires_.values():
        if wire.port_output:
            enable_cell.setPort(wire.name, enable)
        elif wire.port_input:
            target = module.wire(wire.name)
            if target is None:
                target = add_input(module, wire.name.str(), wire.width)
            enable_cell.setPort(wire.name, ys.SigSpec(target))
    gate = module.addCell(ident("u_gate_unit"), ys.IdString(GATE_CELL))
    gate.setPort(ident("CLK"), clock)
    gate.setPort(ident("ENA"), enable)
    gate.setPort(ident("SE"), zero())
    gate.setPort(ident("GCLK"), gated)


# ------------------------------------------------------------------------------
# Gate cell in clock-enable form
# ------------------------------------------------------------------------------

# The cell latches ENA | SE while CLK is low and gives GCLK = CLK & latch. With
# the enable stable at the rising edge of CLK (a timed path from flops on the
# same clock), GCLK rises in exactly those cycles in which ENA | SE is high at
# that edge, and never between edges. A flop behind it therefore loads D
# when the enable is high and holds Q otherwise, which is a clock enable on
# the ungated clock. Nested gates multiply their enables.

# With more than one clock, every clock becomes a free tick on the proof's
# clock, and a flop loads only in cycles in which its own clock ticks.

# A register named in keep stays behind its real gates in the copy whose gates
# are open, for state that the specification lets advance only while the unit
# is clocked (the timer's expiry search).

def gate_form(module, open_gates, report, ticks, keep=(), hold=None):
    netlist = Netlist(module)
    # Every clock ticks in the first cycle, so that the reset reaches every flop
    first = netlist.not_(ys.SigSpec(wire_of(module, STARTED)))
    tick_of = {netlist.canon(sig_bits(ys.SigSpec(wire_of(module, name)))[0]):
               netlist.or_(ys.SigSpec(wire_of(module, TICK + name)), first) for name in ticks}
    gates = {}
    hold_enable = None
    held = []
    for cell in cells(module):
        if cell.type.str() != GATE_CELL:
            continue
        name = cell.name.str()
        output = sig_bits(port(cell, "GCLK"))
        if len(output) != 1:
            raise ModelError(f"gate {name} has a GCLK of {len(output)} bits")
        real = netlist.or_(port(cell, "ENA"), port(cell, "SE"))
        if "*" in open_gates or any(name == "\\" + gate or name.startswith("\\" + gate + ".")
                                    for gate in open_gates):
            enable = one()
        else:
            enable = real
        gates[netlist.canon(output[0])] = (cell, enable, real)
        if hold and (name == "\\" + hold or name.startswith("\\" + hold + ".")):
            hold_enable = real
        report["gates"][name.lstrip("\\")] = {"open": enable.is_fully_ones(), "flops": 0, "macro_clocks": 0}

    def clock_of(key, depth=0, kept=False):
        if depth > 8:
            raise ModelError("gate chain deeper than 8")
        if key not in gates:
            return key, [], []
        cell, enable, real = gates[key]
        root, enables, names = clock_of(netlist.canon(sig_bits(port(cell, "CLK"))[0]), depth + 1, kept)
        return root, enables + [real if kept else enable], names + [cell.name.str().lstrip("\\")]

    def is_kept(cell):
        names = {bit.wire.name.str().lstrip("\\") for bit in sig_bits(port(cell, "Q")) if bit.wire}
        return any(name == register or name.endswith("." + register) for name in names for register in keep)

    def all_high(enables):
        result = one()
        for enable in enables:
            if enable.is_fully_ones():
                continue
            result = enable if result.is_fully_ones() else netlist.and_(result, enable)
        return result

    roots = set()
    macro_clock_enables = {}
    for cell in cells(module):
        kind = cell.type.str()
        if kind == GATE_CELL:
            continue
        if kind == FLOP:
            if cell.name.str() == "\\" + STARTED + "_flop":
                continue
            if cell.getParam(ident("CLK_POLARITY")).as_int() != 1:
                raise ModelError(f"{cell.name.str()} is clocked on the falling edge")
            kept = is_kept(cell)
            root, enables, names = clock_of(netlist.canon(sig_bits(port(cell, "CLK"))[0]), kept=kept)
            if kept:
                report.setdefault("kept", []).append(cell.name.str().lstrip("\\"))
            roots.add(root)
            if root in tick_of:
                enables = [tick_of[root]] + enables
            if enables:
                data = netlist.mux(port(cell, "Q"), port(cell, "D"), all_high(enables))
                cell.setPort(ident("D"), data)
                cell.setPort(ident("CLK"), ys.SigSpec(wire_of(module, "clk")))
                if hold and any(name == hold or name.startswith(hold + ".") for name in names):
                    held.append((data, port(cell, "Q")))
                for name in names:
                    report["gates"][name]["flops"] += port(cell, "Q").size()
            continue
        if kind in MACROS:
            for clock_pin, _, _, _, _ in MACROS[kind]:
                root, enables, names = clock_of(netlist.canon(sig_bits(port(cell, clock_pin))[0]))
                roots.add(root)
                if root in tick_of:
                    enables = [tick_of[root]] + enables
                macro_clock_enables[(cell.name.str(), clock_pin)] = all_high(enables)
                for name in names:
                    report["gates"][name]["macro_clocks"] += 1
            continue
        if kind.startswith("$_") or (kind.startswith("$") and cell.is_builtin_ff()):
            raise ModelError(f"{cell.name.str()} is a {kind}, which the proof does not model")
        for pin, sig in cell.connections_.items():
            if cell.input(pin) and any(netlist.canon(bit) in gates for bit in sig_bits(sig)):
                raise ModelError(f"gated clock reaches {cell.name.str()}.{pin.str()} ({kind})")

    for wire in module.wires_.values():
        if wire.port_output and any(netlist.canon(bit) in gates for bit in sig_bits(ys.SigSpec(wire))):
            raise ModelError(f"gated clock reaches output {wire.name.str()}")

    if hold:
        if hold_enable is None or not held:
            raise ModelError(f"no flop behind gate {hold}")
        data, state = ys.SigSpec(), ys.SigSpec()
        for next_value, value in held:
            data.append(next_value)
            state.append(value)
        changes = netlist.wire("hold", 1)
        module.addNe(netlist.cell_name("hold"), data, state, changes)
        add_output(module, HOLD_OUTPUT, netlist.and_(netlist.not_(hold_enable), changes))
        report["held_bits"] = data.size()

    for key, (cell, _, _) in gates.items():
        module.remove(cell)
    return roots, macro_clock_enables


# ------------------------------------------------------------------------------
# Macros cut at their pins
# ------------------------------------------------------------------------------

# A macro does nothing at an edge without its enable, so an input pin is
# compared only while the macro acts on it. The read data is a free input
# shared by both copies.

def cut_macros(module, macro_clock_enables, report):
    netlist = Netlist(module)
    for cell in cells(module):
        kind = cell.type.str()
        if kind not in MACROS:
            continue
        stem = "macro." + cell.name.str().lstrip("\\")
        for clock_pin, enable_pin, pins, second_pin, second_pins in MACROS[kind]:
            acts = netlist.and_(macro_clock_enables[(cell.name.str(), clock_pin)], port(cell, enable_pin))
            add_output(module, f"{stem}.{enable_pin}", acts)
            for pin in pins:
                sig = port(cell, pin)
                add_output(module, f"{stem}.{pin}", netlist.mux(zero(sig.size()), sig, acts))
            if second_pin:
                both = netlist.and_(acts, port(cell, second_pin))
                for pin in second_pins:
                    sig = port(cell, pin)
                    add_output(module, f"{stem}.{pin}", netlist.mux(zero(sig.size()), sig, both))
        for pin, sig in cell.connections_.items():
            if pin.str().lstrip("\\") in MACRO_OUTPUTS:
                wire = add_input(module, f"{stem}.{pin.str().lstrip(chr(92))}", sig.size())
                module.connect(sig, ys.SigSpec(wire))
        report["macros"].append(cell.name.str().lstrip("\\"))
        module.remove(cell)


# ------------------------------------------------------------------------------
# Power-up state
# ------------------------------------------------------------------------------

# In the first cycle every flop shows a free value, taken from an input named
# after its register, so both copies power up in the same arbitrary state.
# The forced reset in that cycle then sets the flops that have a reset.

def free_start(module):
    netlist = Netlist(module)
    started = ys.SigSpec(wire_of(module, STARTED))
    starts = {}
    count = 0
    for cell in cells(module):
        if cell.type.str() != FLOP or cell.name.str() == "\\" + STARTED + "_flop":
            continue
        state = port(cell, "Q")
        start = ys.SigSpec()
        for bit in sig_bits(state):
            if bit.wire is None or not bit.wire.name.str().startswith("\\"):
                raise ModelError(f"flop {cell.name.str()} has no register name on its output")
            name = bit.wire.name.str()
            if name not in starts:
                starts[name] = add_input(module, "start." + name[1:], bit.wire.width)
            start.append(ys.SigBit(starts[name], bit.offset))
        kept = netlist.wire("state", state.size())
        cell.setPort(ident("Q"), kept)
        module.addMux(netlist.cell_name("start"), start, kept, started, state)
        count += state.size()
    return count


# ------------------------------------------------------------------------------
# One copy of the unit
# ------------------------------------------------------------------------------

def read_copy(design, job, sources, name, open_gates, hold=None):
    top = job["top"]
    blackboxes = " ".join(f"--blackboxed-module {macro.lstrip(chr(92))}" for macro in MACROS)
    parameters = " ".join(f"-G {key}={value}" for key, value in job["parameters"].items())
    files = " ".join(sources + job["macro_sources"] + [job["models"]])
    run(design, f"read_slang --top {top} {parameters} --blackboxed-module ICGx1_ASAP7_75t_R {blackboxes} {files}")
    run(design, f"hierarchy -top {top}")

    module = design.module(ident(top))
    run(design, "proc")
    run(design, "memory_collect")
    run(design, "memory_map")
    run(design, "opt_clean")
    if job["mode"] == "unit":
        run(design, f"read_slang --top {job['enable_module']} {job['package']} {job['models']} "
                    f"--blackboxed-module ICGx1_ASAP7_75t_R")
    proof_ports(design, module, job)
    run(design, f"hierarchy -top {top}")
    run(design, f"flatten {top}")
    run(design, "opt_clean")

    report = {"gates": {}, "macros": []}
    keep = job.get("keep_gated", []) if open_gates else []
    roots, macro_clock_enables = gate_form(module, open_gates, report, job.get("ticks", []), keep, hold)
    if keep and len(report.get("kept", [])) == 0:
        raise ModelError(f"{name}: no register matches {keep}")
    cut_macros(module, macro_clock_enables, report)
    run(design, "opt_clean")
    report["free_start_bits"] = free_start(module)

    clocks = {("\\clk", 0)} | {("\\" + tick, 0) for tick in job.get("ticks", [])}
    if roots - clocks:
        raise ModelError(f"{name}: flops or macros on clocks other than {sorted(clocks)}: "
                         f"{sorted(roots - clocks)}")
    leftover = [cell.name.str() for cell in cells(module)
                if cell.type.str() == GATE_CELL or cell.type.str() in MACROS]
    if leftover:
        raise ModelError(f"{name}: cells left unmodelled: {leftover}")

    run(design, f"rename {top} {name}")
    run(design, f"hierarchy -top {name}")
    run(design, f"write_rtlil {job['work']}/{name}.il")
    return report


def output_per_port(module):
    """One miter output per unit output, high where the copies differ."""
    netlist = Netlist(module)
    for wire in list(module.wires_.values()):
        name = wire.name.str()
        if name == "\\trigger":
            wire.port_output = False
        elif name.startswith("\\cmp_"):
            wire.port_output = False
            add_output(module, "differs_" + name[5:], netlist.not_(ys.SigSpec(wire)))
    module.fixup_ports()


def hold_model(job):
    """One copy with the unit gate open, whose flops behind it must hold while its enable is low."""
    report = read_copy(ys.Design(), job, job["variant_sources"], "gate", [job["hold"]], hold=job["hold"])
    design = ys.Design()
    run(design, f"read_rtlil {job['work']}/gate.il")
    module = design.module(ident("gate"))
    kept = {"\\" + name for name in [HOLD_OUTPUT] + job.get("properties", [])}
    for wire in module.wires_.values():
        if wire.port_output and wire.name.str() not in kept:
            wire.port_output = False
    module.fixup_ports()
    run(design, "rename gate miter")
    run(design, "hierarchy -top miter")
    run(design, "setundef -undriven -zero")
    run(design, "setundef -zero -init")
    return design, {"gate": report}


def miter_model(job):
    reports = {}
    reports["gold"] = read_copy(ys.Design(), job, job["sources"], "gold", job["open_gates"])
    reports["gate"] = read_copy(ys.Design(), job, job["variant_sources"], "gate", [])

    design = ys.Design()
    run(design, f"read_rtlil {job['work']}/gold.il")
    run(design, f"read_rtlil {job['work']}/gate.il")

    # A flop that only feeds a unit gate's enable is removed from the copy with
    # the gates open, so that copy is given its power-up input unused
    copies = [design.module(ident("gold")), design.module(ident("gate"))]
    inputs = [{wire.name.str(): wire.width for wire in copy.wires_.values() if wire.port_input}
              for copy in copies]
    for copy, own, other in ((copies[0], inputs[0], inputs[1]), (copies[1], inputs[1], inputs[0])):
        for name, width in other.items():
            if name not in own:
                if not name.startswith("\\start."):
                    raise ModelError(f"input {name} is missing from one copy")
                add_input(copy, name, width)

    # Flops start at zero, but the logic sees the power-up inputs in the first
    # cycle. Undriven nets are tied to zero in both copies alike.
    run(design, "setundef -undriven -zero")
    run(design, "setundef -zero -init")
    if job.get("per_output"):
        run(design, "miter -equiv -flatten -make_outcmp gold gate miter")
        output_per_port(design.module(ident("miter")))
    else:
        run(design, "miter -equiv -flatten gold gate miter")
    run(design, "hierarchy -top miter")
    return design, reports


def main():
    job = json.load(open(os.environ["GATING_PROOF_JOB"]))
    design, reports = hold_model(job) if job.get("hold") else miter_model(job)
    run(design, "opt -fast")
    run(design, f"tee -o {job['stat']} stat")
    run(design, "techmap")
    run(design, "opt -fast")
    run(design, "setundef -zero")
    run(design, "dffunmap")
    run(design, "aigmap")
    run(design, "opt_clean")
    run(design, f"write_aiger -zinit -map {job['aiger']}.map {job['aiger']}")
    with open(job["report"], "w") as handle:
        json.dump(reports, handle, indent=2)

    # The same network with each output as an assertion, for SymbiYosys
    if job.get("formal"):
        module = design.module(ident("miter"))
        netlist = Netlist(module)
        for wire in [wire for wire in module.wires_.values() if wire.port_output]:
            module.addAssert(netlist.cell_name("assert"), netlist.not_(ys.SigSpec(wire)), one())
        run(design, f"write_rtlil {job['formal']}")


try:
    main()
except ModelError as error:
    print(f"error: {error}", file=sys.stderr)
    sys.exit(2)
