# ==============================================================================
# activity.py
# VCD window to SAIF, toggle counts and macro enables
# ==============================================================================

import re

from common import CheckError

MACRO_PORTS = {
    "fakeram7_64x28": [("clk", "ce_in")],
    "fakeram7_64x256": [("clk", "ce_in")],
    "fakeram_256x64": [("clk", "ce_in")],
    "fakeregfile_128x64": [("rclk", "ren_in"), ("wclk", "wen_in")],
    "fakeregfile_32x46": [("rclk", "ren_in"), ("wclk", "wen_in")],
}

SAIF_SPECIAL = re.compile(r"([\[\]\\()])")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "L", "H", "CON", "SN"}
FLOP = re.compile(r"^(SDF[HL]|DFF|DHL|DLL|ASYNC)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKINV)")


def database_name(name):
    """Instance name as the layout database holds it."""
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"([\[\]])", r"\\\1", name)


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_netlist(netlist):
    """Cells of a flat netlist: [(master, instance, {pin: net})], one net a bit."""
    with open(netlist) as source:
        text = source.read()
    cells = []
    statement = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()]*?)\s*\)", re.S)
    for master, instance, body in statement.findall(text):
        if master in KEYWORDS:
            continue
        pins = {}
        for pin, net in connection.findall(body):
            net = net.strip()
            if not net:
                continue
            if net.startswith("{"):
                parts = [net_name(part) for part in net.strip("{}").split(",")]
                width = len(parts)
                for position, part in enumerate(parts):
                    if "'" not in part:
                        pins[f"{pin}[{width - 1 - position}]"] = part
            elif "'" not in net:
                pins[pin] = net_name(net)
        cells.append((master, database_name(instance), pins))
    if not cells:
        raise CheckError(f"{netlist}: no cells")
    return cells


def cell_groups(cells, macros):
    """Power group of every cell: clock tree (the buffers, inverters and
    clock gates between a clock port and a clock pin), register, logic,
    macro or physical."""
    drivers = {}
    for cell in cells:
        for pin, net in cell[2].items():
            if pin in OUTPUT_PINS:
                drivers[net] = cell

    pending = []
    for master, instance, pins in cells:
        if FLOP.match(master) or master.startswith("ICG"):
            pending.append(pins.get("CLK"))
    for instance, (master, ports) in macros.items():
        pending += [clock for clock, enable in ports]
    if None in pending:
        raise CheckError("a register or clock gate without a clock net")

    tree = set()
    roots = set()
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in drivers:
            roots.add(net)
            continue
        master, instance, pins = drivers[net]
        if master.startswith("ICG") and "CLK" in pins:
            tree.add(instance)
            pending.append(pins["CLK"])
        elif PASS_THROUGH.match(master) and "A" in pins:
            tree.add(instance)
            pending.append(pins["A"])
        else:
            raise CheckError(f"clock net {net} is driven by {master} {instance}, "
                             f"which is neither a buffer, an inverter nor a clock gate")

    groups = {}
    for master, instance, pins in cells:
        if PHYSICAL.match(master):
            groups[instance] = "physical"
        elif instance in tree:
            groups[instance] = "clock_tree"
        elif FLOP.match(master):
            groups[instance] = "registers"
        elif instance.replace("\\", "") in macros:
            groups[instance] = "macro"
        else:
            groups[instance] = "logic"
    return groups, sorted(roots)


def macro_pins(netlist):
    """Clock and enable nets of every macro instance: {instance: (master, [(clock, enable)])}."""
    with open(netlist) as source:
        text = source.read()
    macros = {}
    pattern = re.compile(r"^\s*(" + "|".join(MACRO_PORTS) + r")\s+(\S+)\s*\((.*?)\);", re.S | re.M)
    for master, instance, body in pattern.findall(text):
        pins = dict(re.findall(r"\.(\w+)\(\s*([^()\s]*)\s*\)", body))
        ports = []
        for clock, enable in MACRO_PORTS[master]:
            if clock not in pins or enable not in pins:
                raise CheckError(f"macro {instance} has no net on {clock} or {enable}")
            ports.append((pins[clock].lstrip("\\"), pins[enable].lstrip("\\")))
        macros[instance.lstrip("\\")] = (master, ports)
    return macros


def read_window(vcd_path, start_ps, end_ps, macros):
    """Per-bit high, low and unknown time and toggles over [start_ps, end_ps],
    and for each macro the clock edges with an enable asserted."""
    names = {}
    scope = []
    with open(vcd_path, errors="replace") as vcd:
        for line in vcd:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "$scope":
                scope.append(fields[2])
            elif fields[0] == "$upscope":
                scope.pop()
            elif fields[0] == "$var":
                width, code, name = int(fields[2]), fields[3], fields[4]
                if width == 1:
                    bits = [name]
                else:
                    low, high = 0, width - 1
                    if len(fields) > 6 and fields[5].startswith("["):
                        high, low = (int(part) for part in fields[5].strip("[]").split(":"))
                    step = -1 if high >= low else 1
                    bits = [f"{name}[{index}]" for index in range(high, low + step, step)]
                names[code] = bits
            elif fields[0] == "$enddefinitions":
                break
        if not names:
            raise CheckError(f"{vcd_path}: no signals")

        bits = [bit for code in names for bit in names[code]]
        index_of = {bit: position for position, bit in enumerate(bits)}
        offsets = {}
        position = 0
        for code in names:
            offsets[code] = position
            position += len(names[code])

        count = len(bits)
        value = ["x"] * count
        since = [start_ps] * count
        high = [0] * count
        low = [0] * count
        unknown = [0] * count
        toggles = [0] * count

        watched = {}
        for instance, (master, ports) in macros.items():
            pairs = []
            for clock, enable in ports:
                if clock not in index_of or enable not in index_of:
                    raise CheckError(f"{vcd_path}: nets of macro {instance} not traced")
                pairs.append((index_of[clock], index_of[enable]))
            watched[instance] = pairs
        clock_bits = {clock for pairs in watched.values() for clock, enable in pairs}
        enabled = {instance: 0 for instance in watched}

        def settle(changes, now):
            # Macros sample their enables as they stood before this time step.
            risen = {bit for bit, level in changes if bit in clock_bits and level == "1" and value[bit] == "0"}
            if risen:
                for instance, pairs in watched.items():
                    if any(clock in risen and value[enable] == "1" for clock, enable in pairs):
                        enabled[instance] += 1
            for bit, level in changes:
                old = value[bit]
                if level == old:
                    continue
                span = now - since[bit]
                if old == "1":
                    high[bit] += span
                elif old == "0":
                    low[bit] += span
                else:
                    unknown[bit] += span
                if old in "01" and level in "01":
                    toggles[bit] += 1
                value[bit] = level
                since[bit] = now

        now = None
        changes = []
        reached_end = False
        for line in vcd:
            head = line[:1]
            if head == "#":
                stamp = int(line[1:])
                if now is not None:
                    settle(changes, max(now, start_ps))
                changes = []
                if stamp > end_ps:
                    reached_end = True
                    break
                now = stamp
            elif head in "01xzXZ":
                code = line[1:].strip()
                if code in offsets:
                    changes.append((offsets[code], head.lower() if head in "xzXZ" else head))
            elif head in "bB":
                vector, code = line[1:].split()
                if code not in offsets:
                    continue
                base = offsets[code]
                width = len(names[code])
                vector = vector.lower().rjust(width, "0" if vector[0] in "01" else vector[0])
                for position in range(width):
                    changes.append((base + position, vector[position]))
            elif head == "$" or head == "\n" or head == "":
                continue
        if now is not None and changes and not reached_end:
            settle(changes, now)

    if now is None:
        raise CheckError(f"{vcd_path}: no value changes")
    for bit in range(count):
        span = end_ps - since[bit]
        if value[bit] == "1":
            high[bit] += span
        elif value[bit] == "0":
            low[bit] += span
        else:
            unknown[bit] += span
    return {
        "bits": bits,
        "high": high,
        "low": low,
        "unknown": unknown,
        "toggles": toggles,
        "macro_enables": enabled,
    }


def saif_name(name):
    return SAIF_SPECIAL.sub(r"\\\1", name)


def write_saif(path, activity, duration_ps, scope, cells, ports):
    """Activity on the ports and on every cell pin, which is where the timer
    looks for it."""
    index_of = {name: position for position, name in enumerate(activity["bits"])}
    high, low = activity["high"], activity["low"]
    unknown, toggles = activity["unknown"], activity["toggles"]

    def entry(pin, net):
        bit = index_of[net]
        return (f"({pin} (T0 {low[bit]}) (T1 {high[bit]}) (TX {unknown[bit]}) "
                f"(TC {toggles[bit]}) (IG 0))\n")

    missing = 0
    with open(path, "w") as saif:
        saif.write("(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n")
        saif.write(f"(DESIGN \"{scope[-1]}\")\n(DIVIDER / )\n(TIMESCALE 1 ps)\n(DURATION {duration_ps})\n")
        for level in scope:
            saif.write(f"(INSTANCE {level}\n")
        saif.write("(NET\n")
        for port in ports:
            if port in index_of:
                saif.write(entry(saif_name(port), port))
        saif.write(")\n")
        for master, instance, pins in cells:
            lines = []
            for pin, net in pins.items():
                if net in index_of:
                    lines.append(entry(saif_name(pin), net))
                else:
                    missing += 1
            if lines:
                saif.write(f"(INSTANCE {instance}\n(NET\n{''.join(lines)}))\n")
        saif.write(")\n" * len(scope))
        saif.write(")\n")
    return missing
