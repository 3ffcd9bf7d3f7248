# Power census of a signed-off database

import argparse
import re
import sys
from collections import Counter, defaultdict, deque
from pathlib import Path

from openroad import Design, Tech

STDCELL_LIBERTY = "/opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# Clock gating figures of the recovery estimate, in uW
FLOP_CLOCK_UW = 6.0
GATE_CLOSED_UW = 2.6
GATE_OPEN_UW = 4.3
SMALL_GROUP = 8

# The activity file gives six significant digits, so a duty near 0 or 1 is known to about 1e-6
DUTY_ROUNDING = 2e-6
RATE_ROUNDING = 1e-4

# Cone of a flop's D input for the hold search. Nets left at the edge of the cone are taken as free
# inputs, which can only hide a hold, never invent one.
CONE_INPUTS = 18
CONE_DEPTH = 12

ENABLE_SUFFIX = re.compile(r"\$_(DFFE|SDFFE|SDFFCE|DFFSRE|ALDFFE)_[A-Z0-9]+_$")
YOSYS_SUFFIX = re.compile(r"\$_[A-Z0-9]+_[A-Z0-9]*_?$")
BIT_INDEX = re.compile(r"\[\d+\]")
LAST_INDEX = re.compile(r"\[\d+\]$")

ROLES = [
    ("trunk", re.compile(r"clk_trunk_\d+$")),
    ("H-tree and taps", re.compile(r"clk_(h_[01]*(_r\d+)?|node_\d+|tap_\d+)$")),
    ("SRAM clock buffers", re.compile(r"(clk_sram_|clkmem_)\w+$")),
    ("ECO leaf buffers", re.compile(r"clkbuf_leaf_eco\d+_\d+$")),
    ("leaf buffers", re.compile(r"clkbuf_leaf_\d+_.+$")),
    ("branch buffers", re.compile(r"clkbuf_\d+_.+$")),
    ("dummy loads", re.compile(r"clkload\d+$")),
    ("balancing pads", re.compile(r"clk_pad_\d+$")),
    ("leaf splits", re.compile(r"clk_leaf_\d+$")),
    ("fanout splits", re.compile(r"clk_fan_\d+$")),
]
GATE_COPY = re.compile(r"_tap\d+$")
CLOCK_MUX_NAME = re.compile(r"clk_mux\b")
PAD_MASTER = re.compile(r"sg13g2_(IOPad\w+|Corner|Filler\d+)$|bondpad_\w+$")
SRAM_MASTER = re.compile(r"RM_IHPSG13_\w+$")

GROUPS = ["clock network", "sequential", "combinational", "SRAM macros", "pads", "fill, tap and other"]


def fail(message):
    print(f"power_census: FAIL, {message}", flush=True)
    sys.exit(1)


def say(message):
    print(f"power_census: {message}", flush=True)


def clean(name):
    return name.replace("\\", "")


def milliwatts(watts):
    return f"{watts * 1e3:.3f}".replace("-0.000", "0.000")


def microwatts(watts):
    return f"{watts * 1e6:.1f}"


# Liberty

LIBERTY_TOKEN = re.compile(
    r"\s*(?:(?P<open>[A-Za-z_][\w.]*)\s*\((?P<args>[^)]*)\)\s*\{"
    r"|(?P<close>\})"
    r"|(?P<attr>[A-Za-z_][\w.]*)\s*:\s*(?P<value>\"[^\"]*\"|[^;\n]*?)\s*;"
    r"|(?P<complex>[A-Za-z_][\w.]*)\s*\((?P<cargs>[^)]*)\)\s*;)",
    re.S)


def read_liberty(path, cells):
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"cannot read the Liberty file {path}: {error}")
    text = re.sub(r"/\*.*?\*/", lambda match: " " * len(match.group(0)), text, flags=re.S)
    text = text.replace("\\\n", "  ")
    stack = []
    cell = pin = None
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if match is None:
            if text[position:].strip() == "":
                break
            line = text.count("\n", 0, position) + 1
            fail(f"{path} line {line} does not parse: {text[position:position + 60].strip()!r}")
        position = match.end()
        if match.group("open"):
            group = match.group("open")
            argument = match.group("args").strip().strip('"')
            stack.append(group)
            if group == "cell" and len(stack) == 2:
                cell = cells.setdefault(argument, {"pins": {}, "state": None, "gate": False})
            elif group == "pin" and cell is not None and stack[-2] in ("cell", "bus", "bundle"):
                pin = []
                for name in argument.split(","):
                    entry = cell["pins"].setdefault(name.strip().strip('"'), {})
                    pin.append(entry)
            elif group in ("ff", "latch", "statetable") and cell is not None and len(stack) == 3:
                cell["state"] = group
        elif match.group("close"):
            if not stack:
                line = text.count("\n", 0, position) + 1
                fail(f"{path} line {line} closes a group that was not opened")
            group = stack.pop()
            if group == "cell" and len(stack) == 1:
                cell = None
            elif group == "pin":
                pin = None
        elif match.group("attr"):
            name = match.group("attr")
            value = match.group("value").strip().strip('"')
            if pin is not None and stack[-1] == "pin" and name in ("direction", "capacitance", "function"):
                for entry in pin:
                    entry[name] = float(value) if name == "capacitance" else value
            elif cell is not None and len(stack) == 2 and name == "clock_gating_integrated_cell":
                cell["gate"] = True
    if stack:
        fail(f"{path} ends inside the group {stack[-1]}")
    return cells


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1] if position <= len(tokens) else None

    def either():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    def exclusive():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def product():
        node = factor()
        while peek() in ("*", "&") or (peek() is not None and (peek() in ("!", "(") or re.match(r"\w", peek()))):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, factor())
        return node

    def factor():
        token = peek()
        if token == "!":
            take()
            node = ("not", factor())
        elif token == "(":
            take()
            node = either()
            if take() != ")":
                raise ValueError("unbalanced parenthesis")
        elif token in ("0", "1"):
            take()
            node = ("const", int(token))
        elif token is not None and re.match(r"[A-Za-z_]", token):
            node = ("pin", take())
        else:
            raise ValueError(f"unexpected {token!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    node = either()
    if position != len(tokens):
        raise ValueError(f"left over {tokens[position:]}")
    return node


def pins_of(node):
    if node[0] == "pin":
        return {node[1]}
    return set().union(*(pins_of(child) for child in node[1:] if isinstance(child, tuple)))


def evaluate(node, values, mask):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "const":
        return mask if node[1] else 0
    if kind == "not":
        return ~evaluate(node[1], values, mask) & mask
    left = evaluate(node[1], values, mask)
    right = evaluate(node[2], values, mask)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def describe_cells(cells):
    """Kind of each Liberty cell, and the logic of its output for single-output cells."""
    for name, cell in cells.items():
        inputs = [pin for pin, entry in cell["pins"].items() if entry.get("direction") == "input"]
        outputs = [pin for pin, entry in cell["pins"].items() if entry.get("direction") == "output"]
        cell["inputs"] = inputs
        cell["outputs"] = outputs
        cell["logic"] = None
        cell["unary"] = None
        if cell["gate"]:
            cell["kind"] = "gate"
        elif cell["state"]:
            cell["kind"] = "sequential"
        elif len(outputs) == 1 and "function" in cell["pins"][outputs[0]]:
            text = cell["pins"][outputs[0]]["function"]
            try:
                node = parse_function(text)
            except ValueError as error:
                fail(f"Liberty function {text!r} of {name} does not parse: {error}")
            unknown = pins_of(node) - set(inputs)
            if unknown:
                fail(f"Liberty function {text!r} of {name} reads {sorted(unknown)}, which are not inputs")
            cell["kind"] = "constant" if not inputs else "combinational"
            cell["logic"] = node
            if len(inputs) == 1:
                if node == ("pin", inputs[0]):
                    cell["unary"] = "buffer"
                elif node == ("not", ("pin", inputs[0])):
                    cell["unary"] = "inverter"
        elif not outputs:
            cell["kind"] = "passive"
        else:
            cell["kind"] = "other"


# Power table and activity

def read_power(path):
    rows = {}
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read the power table {path}: {error}")
    with stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != POWER_HEADER:
            fail(f"{path} has the header {header}, expected {POWER_HEADER}")
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path} line {number} has {len(fields)} fields: {line.strip()!r}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path} line {number} does not parse: {line.strip()!r}")
            internal, switching, leakage, total = values
            if abs(internal + switching + leakage - total) > 1e-15 + 1e-6 * abs(total):
                fail(f"{path} line {number}: the parts do not add up to the total")
            if fields[0] in rows:
                fail(f"{path} line {number}: {fields[0]} is listed twice")
            rows[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not rows:
        fail(f"{path} has no instances")
    return rows


ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    try:
        lines = Path(path).read_text().split("\n")
    except OSError as error:
        fail(f"cannot read the activity file {path}: {error}")
    if lines and lines[-1] == "":
        lines.pop()

    # Take the rates and duties, then the setter loop that applies them
    setter = None
    for number, line in enumerate(lines, start=1):
        if setter is not None:
            setter.append(line)
            continue
        if line.strip() == "" or line.lstrip().startswith("#"):
            continue
        match = ACTIVITY_LINE.match(line)
        if match:
            try:
                rate, duty = float(match.group(2)), float(match.group(3))
            except ValueError:
                fail(f"{path} line {number} does not parse: {line!r}")
            if rate < 0 or not 0.0 <= duty <= 1.0:
                fail(f"{path} line {number} holds a rate or duty out of range: {line!r}")
            # Names are Tcl words in quotes, so brackets and dollars come escaped
            if re.search(r"[\[$]", re.sub(r"\\.", "", match.group(1))):
                fail(f"{path} line {number} holds an unescaped Tcl substitution: {line!r}")
            activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (rate, duty)
        elif line.startswith("foreach "):
            setter = [line]
        else:
            fail(f"{path} line {number} does not parse: {line!r}")
    if setter is None:
        fail(f"{path} ends without the loop that applies the activity (truncated?)")
    block = "\n".join(setter)
    if block.count("{") != block.count("}") or not block.rstrip().endswith("}") \
            or "sta::set_power_pin_activity" not in block:
        fail(f"{path} ends with an incomplete setter loop (truncated?)")
    if not activity:
        fail(f"{path} holds no activity")
    return activity


# Netlist

class Netlist:
    def __init__(self, block, cells):
        self.master = {}
        self.kind = {}
        self.pins = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.net_name = {}
        self.port_nets = {}
        for inst in block.getInsts():
            name = clean(inst.getName())
            master = inst.getMaster().getName()
            self.master[name] = master
            cell = cells.get(master)
            if cell is not None:
                self.kind[name] = cell["kind"]
            elif inst.getMaster().isBlock():
                self.kind[name] = "macro"
            else:
                self.kind[name] = "unknown"
            pins = {}
            for iterm in inst.getITerms():
                if iterm.getSigType() in ("POWER", "GROUND"):
                    continue
                net = iterm.getNet()
                if net is None:
                    continue
                pin = iterm.getMTerm().getName()
                number = net.getId()
                pins[pin] = number
                self.net_name.setdefault(number, clean(net.getName()))
                if iterm.isOutputSignal():
                    self.driver[number] = (name, pin)
                elif iterm.isInputSignal():
                    self.loads[number].append((name, pin))
            self.pins[name] = pins
        for net in block.getNets():
            for bterm in net.getBTerms():
                self.port_nets[net.getId()] = bterm.getName()
                self.net_name.setdefault(net.getId(), clean(net.getName()))

    def output_nets(self, name):
        cell_outputs = [pin for pin, number in self.pins[name].items() if (number in self.driver
                        and self.driver[number] == (name, pin))]
        return [self.pins[name][pin] for pin in cell_outputs]


def unit_of(name):
    parts = name.split(".")
    if len(parts) < 2 or not parts[0].startswith("u_"):
        return "top/unnamed"
    if parts[0] == "u_core":
        return f"u_core.{parts[1]}" if parts[1].startswith("u_") and len(parts) > 2 else "u_core"
    return parts[0]


def register_of(name, word=False):
    """Register name of a flop without its unit, its bit index and, unless word is set, any index."""
    inner = YOSYS_SUFFIX.sub("", name)
    inner = LAST_INDEX.sub("", inner) if word else BIT_INDEX.sub("", inner)
    unit = unit_of(name)
    if inner.startswith(unit + "."):
        inner = inner[len(unit) + 1:]
    return inner


# Clock network

def clock_walk(netlist, cells, roots):
    """Cells reached from the clock pads through buffers, inverters, muxes and clock gates."""
    reached = {}
    used_as_data = Counter()
    seen = set()
    stack = list(roots)
    while stack:
        number = stack.pop()
        if number in seen:
            continue
        seen.add(number)
        for name, pin in netlist.loads.get(number, []):
            kind = netlist.kind[name]
            master = netlist.master[name]
            if kind == "gate":
                if pin != "CLK":
                    continue
            elif kind == "combinational":
                cell = cells[master]
                if cell["unary"] is None and not master.startswith("sg13g2_mux2"):
                    used_as_data[master] += 1
                    continue
            else:
                continue
            reached[name] = pin
            stack.extend(netlist.output_nets(name))
    return reached, seen, used_as_data


def clock_role(name, master, cells):
    if cells.get(master, {}).get("kind") == "gate":
        return "gate copies" if GATE_COPY.search(name) else "clock gates"
    for role, pattern in ROLES:
        if pattern.match(name):
            return role
    if CLOCK_MUX_NAME.search(name) or master.startswith("sg13g2_mux2"):
        return "clock mux"
    return "other"


def named_clock_cell(name, master, cells):
    return clock_role(name, master, cells) not in ("other", "clock mux") or bool(CLOCK_MUX_NAME.search(name))


# Hold search

def root_of(netlist, cells, number, level):
    """Source of a net through buffers and inverters, with the level there that stands for level here."""
    seen = set()
    while number in netlist.driver and number not in seen:
        seen.add(number)
        name, _ = netlist.driver[number]
        cell = cells.get(netlist.master[name])
        if cell is None or cell["unary"] is None or cell["kind"] != "combinational":
            break
        source = netlist.pins[name].get(cell["inputs"][0])
        if source is None:
            break
        if cell["unary"] == "inverter":
            level ^= 1
        number = source
    return number, level


def buffered_from(netlist, cells, number):
    """The nets that a net is a buffered copy of, itself first."""
    chain = [number]
    while number in netlist.driver:
        name, _ = netlist.driver[number]
        cell = cells.get(netlist.master[name])
        if cell is None or cell["unary"] != "buffer":
            break
        number = netlist.pins[name].get(cell["inputs"][0])
        if number is None or number in chain:
            break
        chain.append(number)
    return chain


def hold_mux(netlist, cells, flop):
    """Select net and load level of a mux that holds the flop's Q at its D input, through buffers."""
    pins = netlist.pins[flop]
    if "D" not in pins or "Q" not in pins:
        return None
    output = pins["Q"]
    for number in buffered_from(netlist, cells, pins["D"]):
        if number not in netlist.driver:
            return None
        name, _ = netlist.driver[number]
        if not netlist.master[name].startswith("sg13g2_mux2"):
            continue
        mux = netlist.pins[name]
        for side, level in (("A0", 1), ("A1", 0)):
            if side in mux and output in buffered_from(netlist, cells, mux[side]) and "S" in mux:
                return name, mux["S"], level
        return None
    return None


def d_driver(netlist, cells, flop):
    number = buffered_from(netlist, cells, netlist.pins[flop]["D"])[-1]
    if number not in netlist.driver:
        return netlist.port_nets.get(number, "undriven")
    return netlist.master[netlist.driver[number][0]]


class Cone:
    """Truth tables of the logic in front of a flop's D input."""

    patterns = []

    def __init__(self, netlist, cells, flop):
        pins = netlist.pins[flop]
        self.output = pins["D"]
        self.state = pins["Q"]
        self.logic = {}
        self.inputs = []
        queue = deque([(self.output, 0)])
        queued = {self.output}
        while queue:
            number, depth = queue.popleft()
            queued.discard(number)
            if number in self.logic or number in self.inputs:
                continue
            cell_name = netlist.driver.get(number, (None,))[0]
            cell = cells.get(netlist.master.get(cell_name)) if cell_name else None
            expandable = (number != self.state and cell is not None and cell["logic"] is not None
                          and depth < CONE_DEPTH)
            if expandable:
                sources = {pin: netlist.pins[cell_name].get(pin) for pin in cell["inputs"]}
                if any(source is None for source in sources.values()):
                    expandable = False
            if expandable:
                fresh = {source for source in sources.values()
                         if source not in self.logic and source not in self.inputs and source not in queued}
                if len(self.inputs) + len(queued) + len(fresh) > CONE_INPUTS:
                    expandable = False
            if not expandable:
                self.inputs.append(number)
                continue
            self.logic[number] = (cell["logic"], sources)
            for source in fresh:
                queue.append((source, depth + 1))
                queued.add(source)
        self.size = 1 << len(self.inputs)
        self.mask = (1 << self.size) - 1
        self.tables = {}
        for index, number in enumerate(self.inputs):
            self.tables[number] = Cone.pattern(index) & self.mask

    @staticmethod
    def pattern(index):
        while len(Cone.patterns) <= index:
            step = 1 << len(Cone.patterns)
            block = ((1 << step) - 1) << step
            size = 1 << CONE_INPUTS
            width = 2 * step
            while width < size:
                block |= block << width
                width *= 2
            Cone.patterns.append(block & ((1 << size) - 1))
        return Cone.patterns[index]

    def table(self, number):
        if number not in self.tables:
            node, sources = self.logic[number]
            values = {pin: self.table(source) for pin, source in sources.items()}
            self.tables[number] = evaluate(node, values, self.mask)
        return self.tables[number]

    def holds(self):
        """Nets of the cone at one level of which D equals Q, with the level that loads new data."""
        if self.state not in self.inputs:
            return []
        data = self.table(self.output)
        change = data ^ self.tables[self.state]
        if change == 0:
            return []
        found = []
        for number in list(self.logic) + self.inputs:
            if number in (self.output, self.state):
                continue
            value = self.table(number)
            for hold_level, condition in ((1, value), (0, ~value & self.mask)):
                if condition and not condition & change and change & ~condition & self.mask:
                    found.append((number, 1 - hold_level))
        return found


def enable_share(netlist, activity, number, level):
    """Share of time a net stands at a level, from the activity of its driver pin."""
    if number in netlist.driver:
        name, pin = netlist.driver[number]
        key = f"{name}.{pin}"
    elif number in netlist.port_nets:
        key = netlist.port_nets[number]
    else:
        fail(f"net {netlist.net_name.get(number, number)} has no driver to read its activity from")
    if key not in activity:
        fail(f"no activity for {key}, the driver of {netlist.net_name.get(number, number)}")
    duty = activity[key][1]
    return duty if level == 1 else 1.0 - duty


def saving_uw(flops, load):
    hold = 1.0 - load
    return flops * hold * FLOP_CLOCK_UW - (GATE_CLOSED_UW * hold + GATE_OPEN_UW * load)


# Tables

def write_table(path, header, rows, note):
    with open(path, "w") as stream:
        stream.write(f"# {note}\n")
        stream.write("\t".join(header) + "\n")
        for row in rows:
            stream.write("\t".join(str(value) for value in row) + "\n")
    say(f"wrote {path} ({len(rows)} rows)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--liberty", default=STDCELL_LIBERTY)
    parser.add_argument("--run", default="", help="run name for the file headers")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in (args.power, args.activity, args.odb, args.liberty):
        if not Path(path).is_file():
            fail(f"cannot read {path}")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    origin = f"run {args.run}'s " if args.run else ""
    note = (f"generated by scripts/power_census.py from {origin}sign-off power table {args.power}, "
            f"activity {args.activity} and database {args.odb}")

    # Read the inputs
    say(f"reading {args.liberty}")
    cells = read_liberty(args.liberty, {})
    describe_cells(cells)
    say(f"{len(cells)} Liberty cells, {sum(c['kind'] == 'sequential' for c in cells.values())} sequential, "
        f"{sum(c['kind'] == 'gate' for c in cells.values())} clock gates")
    say(f"reading {args.power}")
    power = read_power(args.power)
    say(f"{len(power)} instances, {milliwatts(sum(row[4] for row in power.values()))} mW")
    say(f"reading {args.activity}")
    activity = read_activity(args.activity)
    say(f"{len(activity)} pins and ports with activity")
    say(f"reading {args.odb}")
    tech = Tech()
    design = Design(tech)
    try:
        design.readDb(args.odb)
    except Exception as error:
        fail(f"cannot read {args.odb}: {error}")
    block = design.getBlock()
    if block is None:
        fail(f"{args.odb} holds no block")
    netlist = Netlist(block, cells)
    say(f"{len(netlist.master)} instances, {len(netlist.net_name)} nets in the database")

    # Match the power table to the database
    missing = [name for name in power if name not in netlist.master]
    if missing:
        fail(f"{len(missing)} instances of the power table are not in the database, such as {missing[:3]}")
    extra = [name for name in netlist.master if name not in power]
    if extra:
        fail(f"{len(extra)} instances of the database are not in the power table, such as {extra[:3]}")
    wrong = [name for name, row in power.items() if row[0] != netlist.master[name]]
    if wrong:
        fail(f"{len(wrong)} instances have another cell in the database, such as {wrong[:3]}")

    # Check that every signal pin of the standard cells has activity
    unannotated = [f"{name}.{pin}" for name, pins in netlist.pins.items() if netlist.master[name] in cells
                   for pin in pins if f"{name}.{pin}" not in activity]
    if unannotated:
        fail(f"{len(unannotated)} standard cell pins have no activity, such as {unannotated[:3]}")
    say("every standard cell pin has activity")

    # Find the clock network from the clock pads
    roots = []
    for pad in ("u_pad_clk", "u_pad_in_clk"):
        if pad not in netlist.pins or "p2c" not in netlist.pins[pad]:
            fail(f"no clock pad {pad} with a core net")
        roots.append(netlist.pins[pad]["p2c"])
    reached, clock_nets, used_as_data = clock_walk(netlist, cells, roots)
    named = {name for name in netlist.master if named_clock_cell(name, netlist.master[name], cells)}
    clock = set(reached) | named
    classes = {
        "by connectivity and name": len(set(reached) & named),
        "by connectivity only": len(set(reached) - named),
        "by name only": len(named - set(reached)),
    }
    say(f"clock network: {len(clock)} cells on {len(clock_nets)} clock nets; "
        + ", ".join(f"{count} {label}" for label, count in classes.items()))
    if used_as_data:
        say(f"clock nets reach the data inputs of {sum(used_as_data.values())} other cells: {dict(used_as_data)}")

    # Sort every instance into a group
    group_of = {}
    unclassified = []
    for name, master in netlist.master.items():
        kind = netlist.kind[name]
        if name in clock:
            group = "clock network"
        elif SRAM_MASTER.match(master):
            group = "SRAM macros"
        elif PAD_MASTER.match(master):
            group = "pads"
        elif kind == "sequential":
            group = "sequential"
        elif kind == "combinational":
            group = "combinational"
        elif kind in ("constant", "passive") or master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
            group = "fill, tap and other"
        else:
            unclassified.append(f"{name} ({master}, {kind})")
            continue
        group_of[name] = group
    if unclassified:
        fail(f"{len(unclassified)} instances cannot be classified, such as {unclassified[:5]}")

    # Add up the groups
    totals = {group: [0, 0.0, 0.0, 0.0, 0.0] for group in GROUPS}
    for name, (master, internal, switching, leakage, total) in power.items():
        entry = totals[group_of[name]]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        entry[4] += total
    grand = [sum(totals[group][index] for group in GROUPS) for index in range(5)]
    header = ["group", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw", "share_pct"]
    rows = [[group, entry[0], *map(milliwatts, entry[1:]), f"{100 * entry[4] / grand[4]:.2f}"]
            for group, entry in totals.items()]
    rows.append(["all", grand[0], *map(milliwatts, grand[1:]), "100.00"])
    write_table(out / "groups.tsv", header, rows, note)
    masters = defaultdict(lambda: [0, 0.0])
    for name, row in power.items():
        entry = masters[(group_of[name], row[0])]
        entry[0] += 1
        entry[1] += row[4]
    ordered = sorted(masters.items(), key=lambda item: (GROUPS.index(item[0][0]), -item[1][1]))
    rows = [[group, master, count, milliwatts(total)] for (group, master), (count, total) in ordered]
    write_table(out / "group_cells.tsv", ["group", "cell", "cells", "total_mw"], rows, note)
    rows = [[label, count] for label, count in classes.items()]
    write_table(out / "clock_classes.tsv", ["class", "cells"], rows, note)

    # Add up the units, clock tree and pad ring apart
    units = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0, 0.0])
    for name, (master, internal, switching, leakage, total) in power.items():
        group = group_of[name]
        if group == "clock network":
            unit = "clock tree"
        elif group == "pads":
            unit = "pad ring"
        else:
            unit = unit_of(name)
        entry = units[unit]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        entry[4] += total
        if group == "sequential":
            entry[5] += 1
            entry[6] += total

    # Hand the unnamed logic to the unit of the nearest named cell that it feeds
    attributed = defaultdict(float)
    owner = {}
    queue = deque()
    for name in netlist.master:
        if group_of[name] in ("sequential", "combinational", "SRAM macros") and unit_of(name) != "top/unnamed":
            owner[name] = unit_of(name)
            queue.append(name)
    while queue:
        name = queue.popleft()
        for pin, number in netlist.pins[name].items():
            if number not in netlist.driver or netlist.driver[number][0] == name:
                continue
            feeder = netlist.driver[number][0]
            if feeder in owner or group_of[feeder] != "combinational" or unit_of(feeder) != "top/unnamed":
                continue
            owner[feeder] = owner[name]
            queue.append(feeder)
    for name, row in power.items():
        if group_of[name] == "combinational" and unit_of(name) == "top/unnamed":
            attributed[owner.get(name, "top/unnamed")] += row[4]
    header = ["unit", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw", "flops", "flop_mw",
              "unnamed_logic_mw"]
    rows = []
    for unit, entry in sorted(units.items(), key=lambda item: -item[1][4]):
        rows.append([unit, entry[0], *map(milliwatts, entry[1:5]), entry[5], milliwatts(entry[6]),
                     milliwatts(attributed.get(unit, 0.0))])
    write_table(out / "units.tsv", header, rows, note)

    # Describe each clock cell by role and size
    capacitance = {}
    for master, cell in cells.items():
        for pin, entry in cell["pins"].items():
            if "capacitance" in entry:
                capacitance[(master, pin)] = entry["capacitance"]
    by_role = Counter()
    roles = defaultdict(lambda: {"cells": 0, "power": 0.0, "internal": 0.0, "switching": 0.0, "fanout": 0,
                                 "sinks": 0, "cap": 0.0, "unknown": 0})
    leaf_power = {}
    for name in clock:
        master = netlist.master[name]
        role = clock_role(name, master, cells)
        by_role[role] += 1
        entry = roles[(role, master)]
        entry["cells"] += 1
        entry["power"] += power[name][4]
        entry["internal"] += power[name][1]
        entry["switching"] += power[name][2]
        for number in netlist.output_nets(name):
            for load, pin in netlist.loads.get(number, []):
                entry["fanout"] += 1
                if netlist.kind[load] in ("sequential", "macro"):
                    entry["sinks"] += 1
                if (netlist.master[load], pin) in capacitance:
                    entry["cap"] += capacitance[(netlist.master[load], pin)]
                else:
                    entry["unknown"] += 1
    order = ["trunk", "H-tree and taps", "clock gates", "gate copies", "clock mux", "SRAM clock buffers",
             "leaf buffers", "ECO leaf buffers", "leaf splits", "fanout splits", "branch buffers",
             "balancing pads", "dummy loads", "other"]
    header = ["role", "cell", "cells", "internal_mw", "switching_mw", "total_mw", "mean_uw", "mean_fanout",
              "mean_sinks", "mean_load_pin_ff", "loads_without_cap"]
    rows = []
    for (role, master), entry in sorted(roles.items(), key=lambda item: (order.index(item[0][0]), -item[1]["power"])):
        count = entry["cells"]
        rows.append([role, master, count, milliwatts(entry["internal"]), milliwatts(entry["switching"]),
                     milliwatts(entry["power"]), microwatts(entry["power"] / count),
                     f"{entry['fanout'] / count:.2f}", f"{entry['sinks'] / count:.2f}",
                     f"{1e3 * entry['cap'] / count:.1f}", entry["unknown"]])
    write_table(out / "clock_roles.tsv", header, rows, note)
    say("clock roles: " + ", ".join(f"{by_role[role]} {role}" for role in order if role in by_role))

    # Share each flop's leaf driver power by clock pin capacitance
    flops = sorted(name for name in netlist.master if netlist.kind[name] == "sequential")
    for flop in flops:
        number = netlist.pins[flop].get("CLK")
        if number is None or number not in netlist.driver:
            fail(f"flop {flop} has no driven clock pin")
        driver = netlist.driver[number][0]
        caps = [capacitance.get((netlist.master[load], pin)) for load, pin in netlist.loads[number]]
        if any(value is None for value in caps):
            fail(f"a load of the clock net {netlist.net_name[number]} has no pin capacitance in the Liberty file")
        mine = capacitance[(netlist.master[flop], "CLK")]
        leaf_power[flop] = power[driver][4] * mine / sum(caps) if driver in clock else 0.0

    # Find the hold of every flop, by mux first and then by logic
    say(f"searching {len(flops)} flops for holds")
    share = {}

    def load_share(entry):
        if entry not in share:
            share[entry] = enable_share(netlist, activity, *entry)
        return share[entry]

    def usable(entry, state_root):
        number = entry[0]
        if number == state_root:
            return False
        if number in netlist.port_nets:
            return True
        if number not in netlist.driver:
            return False
        return cells.get(netlist.master[netlist.driver[number][0]], {}).get("kind") != "constant"

    candidates = {}
    method = {}
    no_hold_drivers = Counter()
    found_drivers = Counter()
    missed_muxes = []
    too_busy = []
    checked = 0
    for index, flop in enumerate(flops, start=1):
        pins = netlist.pins[flop]
        if "D" not in pins or "Q" not in pins:
            fail(f"flop {flop} has no D or Q net")
        enabled = bool(ENABLE_SUFFIX.search(flop))
        state_root = root_of(netlist, cells, pins["Q"], 1)[0]
        logic = {root_of(netlist, cells, number, level) for number, level in Cone(netlist, cells, flop).holds()}
        logic = sorted(entry for entry in logic if usable(entry, state_root))
        mux = hold_mux(netlist, cells, flop)
        if mux is not None:
            entry = root_of(netlist, cells, mux[1], mux[2])
            if entry not in logic:
                missed_muxes.append(flop)
            candidates[flop] = [entry]
            method[flop] = "mux"
        elif logic:
            candidates[flop] = logic
            method[flop] = "logic"
        if enabled and mux is None:
            (found_drivers if logic else no_hold_drivers)[d_driver(netlist, cells, flop)] += 1

        # Check every hold found against the simulated toggles of Q
        cycles = activity[f"{flop}.CLK"][0] / 2
        toggles = activity[f"{flop}.Q"][0]
        for entry in set(logic) | set(candidates.get(flop, [])):
            checked += 1
            if toggles > (load_share(entry) + DUTY_ROUNDING) * cycles * (1 + RATE_ROUNDING):
                too_busy.append(f"{flop} on {netlist.net_name[entry[0]]}={entry[1]}")
        if index % 2000 == 0:
            say(f"  {index} of {len(flops)} flops searched")
    if missed_muxes:
        fail(f"the logic search misses the mux hold of {len(missed_muxes)} flops, such as {missed_muxes[:3]}")
    if too_busy:
        fail(f"{len(too_busy)} holds let Q toggle more often than its enable loads, such as {too_busy[:3]}")
    say(f"every mux hold is found by logic too; {checked} holds keep Q to one toggle a loading cycle")
    counts = Counter((bool(ENABLE_SUFFIX.search(flop)), method.get(flop, "none")) for flop in flops)
    say("holds: " + ", ".join(f"{count} {'enable-named' if enabled else 'other'} flops by {how}"
                              for (enabled, how), count in sorted(counts.items())))

    # Pick enables for each register word, the one that saves most over the bits it covers first
    registers = defaultdict(list)
    for flop in candidates:
        registers[(unit_of(flop), register_of(flop, word=True))].append(flop)
    chosen = {}
    for key, members in registers.items():
        left = set(members)
        while left:
            cover = Counter(entry for flop in left for entry in candidates[flop])
            best = max(cover, key=lambda entry: (saving_uw(cover[entry], load_share(entry)), cover[entry],
                                                 netlist.net_name[entry[0]], entry[1]))
            for flop in [flop for flop in left if best in candidates[flop]]:
                chosen[flop] = best
                left.discard(flop)

    groups = defaultdict(list)
    for flop, entry in chosen.items():
        groups[entry].append(flop)
    table = []
    for (number, level), members in groups.items():
        load = load_share((number, level))
        unit_count = Counter(unit_of(flop) for flop in members)
        unit = unit_count.most_common(1)[0][0] + (" +" if len(unit_count) > 1 else "")
        names = Counter(register_of(flop) for flop in members)
        listed = ", ".join(name for name, _ in names.most_common(3))
        if len(names) > 3:
            listed += f" (+{len(names) - 3})"
        by_method = Counter(method[flop] for flop in members)
        table.append({
            "unit": unit, "registers": listed, "flops": len(members), "mux": by_method["mux"],
            "logic": by_method["logic"], "enabled": sum(bool(ENABLE_SUFFIX.search(flop)) for flop in members),
            "select": netlist.net_name[number], "load_at": level, "load": load,
            "saving": saving_uw(len(members), load),
            "internal": sum(power[flop][1] for flop in members),
            "leaf": sum(leaf_power[flop] for flop in members),
        })
    table.sort(key=lambda row: (-row["saving"], row["select"]))
    header = ["rank", "unit", "registers", "flops", "by_mux", "by_logic", "enable_named", "select_net",
              "loads_at", "load_share", "not_load_share", "saving_uw", "flop_internal_uw", "leaf_share_uw",
              "under_8"]

    def group_row(rank, row):
        return [rank, row["unit"], row["registers"], row["flops"], row["mux"], row["logic"], row["enabled"],
                row["select"], row["load_at"], f"{row['load']:.4f}", f"{1 - row['load']:.4f}",
                f"{row['saving']:.1f}", microwatts(row["internal"]), microwatts(row["leaf"]),
                "yes" if row["flops"] < SMALL_GROUP else ""]

    rows = [group_row(rank, row) for rank, row in enumerate(table, start=1)]
    write_table(out / "enable_groups.tsv", header, rows, note)
    rows = [group_row(rank, row) for rank, row in enumerate(table, start=1) if row["flops"] >= SMALL_GROUP]
    write_table(out / f"enable_groups_{SMALL_GROUP}.tsv", header, rows,
                f"generated by scripts/power_census.py from {origin}sign-off tables: enable groups of "
                f"{SMALL_GROUP} or more flops")

    # Sum up the groups by unit
    summary = defaultdict(lambda: Counter())
    gains = defaultdict(lambda: [0.0, 0.0])
    for flop in flops:
        entry = summary[unit_of(flop)]
        entry["flops"] += 1
        entry["enable"] += bool(ENABLE_SUFFIX.search(flop))
        entry[method.get(flop, "none")] += 1
        entry["enable_nohold"] += bool(ENABLE_SUFFIX.search(flop)) and flop not in method
        entry["plain_hold"] += (not ENABLE_SUFFIX.search(flop)) and flop in method
    for row in table:
        unit = row["unit"].rstrip(" +")
        summary[unit]["groups"] += 1
        if row["flops"] >= SMALL_GROUP:
            summary[unit]["large"] += 1
            summary[unit]["large_flops"] += row["flops"]
            gains[unit][1] += max(row["saving"], 0.0)
        gains[unit][0] += max(row["saving"], 0.0)
    header = ["unit", "flops", "enable_named", "hold_by_mux", "hold_by_logic", "enable_named_no_hold",
              "hold_not_named", "groups", f"groups_{SMALL_GROUP}_up", f"flops_in_groups_{SMALL_GROUP}_up",
              "positive_saving_uw", f"positive_saving_{SMALL_GROUP}_up_uw"]
    rows = []
    for unit, entry in sorted(summary.items(), key=lambda item: -item[1]["enable"]):
        rows.append([unit, entry["flops"], entry["enable"], entry["mux"], entry["logic"], entry["enable_nohold"],
                     entry["plain_hold"], entry["groups"], entry["large"], entry["large_flops"],
                     f"{gains[unit][0]:.1f}", f"{gains[unit][1]:.1f}"])
    totals_row = ["all"] + [sum(row[column] for row in rows) for column in range(1, 10)] \
        + [f"{sum(gain[0] for gain in gains.values()):.1f}", f"{sum(gain[1] for gain in gains.values()):.1f}"]
    rows.append(totals_row)
    write_table(out / "enable_units.tsv", header, rows, note)
    drivers = no_hold_drivers + found_drivers
    rows = [[cell, count, found_drivers[cell], no_hold_drivers[cell]] for cell, count in drivers.most_common()]
    header = ["d_driver", "enable_flops_without_mux", "hold_by_logic", "no_hold"]
    write_table(out / "enable_drivers.tsv", header, rows, note)

    # Measure the clock part of flop power at each clock rate
    by_rate = defaultdict(list)
    for flop in flops:
        by_rate[activity[f"{flop}.CLK"][0]].append(flop)
    rows = []
    for rate, members in sorted(by_rate.items(), key=lambda item: -item[0]):
        idle = [flop for flop in members if activity[f"{flop}.Q"][0] == 0 and activity[f"{flop}.D"][0] == 0]
        rows.append([f"{rate / 2e6:.3f}", len(members),
                     microwatts(sum(power[flop][1] for flop in members) / len(members)), len(idle),
                     microwatts(sum(power[flop][1] for flop in idle) / len(idle)) if idle else "n/a",
                     microwatts(sum(leaf_power[flop] for flop in members) / len(members))])
    write_table(out / "flop_clock.tsv", ["clock_mhz", "flops", "mean_internal_uw", "idle_flops",
                                         "idle_mean_internal_uw", "mean_leaf_share_uw"], rows, note)
    full_rate = max(by_rate)
    full = by_rate[full_rate]
    idle = [flop for flop in full if activity[f"{flop}.Q"][0] == 0 and activity[f"{flop}.D"][0] == 0]
    stopped = by_rate.get(0.0, [])
    if not idle:
        fail("no idle flop on the fastest clock to measure the clock part of flop power")
    full_internal = sum(power[flop][1] for flop in full) / len(full)
    idle_internal = sum(power[flop][1] for flop in idle) / len(idle)
    full_leaf = sum(leaf_power[flop] for flop in full) / len(full)

    # Write the summary
    clock_power = totals["clock network"][4]
    leaves16 = [entry for (role, master), entry in roles.items()
                if role in ("leaf buffers", "ECO leaf buffers") and master == "sg13g2_buf_16"]
    branches = [entry for (role, master), entry in roles.items() if role == "branch buffers"]
    loads16 = [entry for (role, master), entry in roles.items() if role == "dummy loads" and master == "sg13g2_buf_16"]
    loads_all = [entry for (role, master), entry in roles.items() if role == "dummy loads"]

    def add(entries):
        return sum(entry["cells"] for entry in entries), sum(entry["power"] for entry in entries)

    lines = [note, ""]
    lines.append(f"Total {milliwatts(grand[4])} mW over {grand[0]} instances ({milliwatts(grand[1])} internal, "
                 f"{milliwatts(grand[2])} switching, {milliwatts(grand[3])} leakage).")
    for group in GROUPS:
        entry = totals[group]
        lines.append(f"  {group:22s} {milliwatts(entry[4]):>8s} mW  {entry[0]:7d} cells")
    lines.append(f"Clock network {milliwatts(clock_power)} mW: "
                 + ", ".join(f"{count} cells {label}" for label, count in classes.items())
                 + f"; clock nets feed data pins of {sum(used_as_data.values())} cells.")
    pads = sorted((name for name in power if group_of[name] == "pads"), key=lambda name: -power[name][4])[:3]
    lines.append("Largest pads: "
                 + ", ".join(f"{name} ({power[name][0]}) {milliwatts(power[name][4])} mW" for name in pads) + ".")
    count, total = add(leaves16)
    lines.append(f"buf_16 leaf buffers (tree builder and ECO): {count} cells, {milliwatts(total)} mW.")
    count, total = add(branches)
    lines.append(f"Branch buffers: {count} cells, {milliwatts(total)} mW.")
    count, total = add(loads16)
    count_all, total_all = add(loads_all)
    lines.append(f"Dummy loads: {count} buf_16 cells {milliwatts(total)} mW; "
                 f"all sizes {count_all} cells {milliwatts(total_all)} mW.")
    lines.append(f"Flops: {len(flops)}, {milliwatts(totals['sequential'][4])} mW; "
                 f"{sum(bool(ENABLE_SUFFIX.search(flop)) for flop in flops)} carry a yosys enable suffix; "
                 f"{len(stopped)} have no clock activity.")
    lines.append(f"Holds: {sum(1 for how in method.values() if how == 'mux')} flops by mux, "
                 f"{sum(1 for how in method.values() if how == 'logic')} by logic; "
                 f"{sum(no_hold_drivers.values())} enable-named flops without a hold found.")
    lines.append(f"Enable groups: {len(table)}, {sum(1 for row in table if row['flops'] >= SMALL_GROUP)} of "
                 f"{SMALL_GROUP} or more flops; positive savings {sum(max(row['saving'], 0) for row in table):.1f} uW, "
                 f"of which {sum(max(row['saving'], 0) for row in table if row['flops'] >= SMALL_GROUP):.1f} uW in groups "
                 f"of {SMALL_GROUP} or more.")
    bands = [("over 100 uW", 100.0, float("inf")), ("10 to 100 uW", 10.0, 100.0), ("0 to 10 uW", 0.0, 10.0),
             ("0 uW or less", float("-inf"), 0.0)]
    parts = []
    for label, low, high in bands:
        members = [row for row in table if row["flops"] >= SMALL_GROUP and low < row["saving"] <= high]
        parts.append(f"{len(members)} saving {label} ({sum(row['flops'] for row in members)} flops, "
                     f"{sum(row['saving'] for row in members):.1f} uW)")
    lines.append(f"Groups of {SMALL_GROUP} or more flops by saving: " + ", ".join(parts) + ".")
    lines.append(f"Flops at {full_rate / 2e6:.3f} MHz: {len(full)}, internal power {microwatts(full_internal)} uW a flop, "
                 f"{microwatts(idle_internal)} uW over the {len(idle)} whose D and Q do not toggle; "
                 f"leaf driver share by clock pin capacitance {microwatts(full_leaf)} uW a flop "
                 f"(the saving estimate takes {FLOP_CLOCK_UW} uW).")
    lines.append("Load capacitance counts Liberty pin capacitance only, no wire.")
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    for line in lines[2:]:
        say(line)
    say(f"wrote {out / 'summary.txt'}")
    say("PASS")


if __name__ == "__main__":
    main()
