# Functional patch by cone copy

import argparse
import functools
import json
import math
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

import odb
from openroad import Design, Tech

BITS = 4096
MASK = (1 << BITS) - 1
SEGMENT = 64
# 1 draws each bit at one half, k at 2^-k, -k at 1 - 2^-k
BIASES = (1, 1, 3, -3, 5, -5)
SCAN_TWIN = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
             "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1", "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2"}
CLOCK_PINS = {"CLK", "A_CLK", "A_BIST_CLK", "B_CLK", "B_BIST_CLK", "GATE_CLK"}
SCAN_PINS = {"SCD", "SCE"}
TIE_GROUP = 8
# The layout's scan stitch drives these pads, which synthesis ties low
SCAN_OUTPUT_PADS = "u_pad_scan_out_"

sys.setrecursionlimit(200000)


def log(text):
    print(f"cone_copy: {text}", flush=True)


# Liberty: pin directions and functions of the kit's cells
def read_liberty(path):
    cells = {}
    cell = pin = None
    depth = 0
    cell_depth = pin_depth = None
    for line in open(path):
        text = line.strip()
        match = re.match(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)", text)
        if match and cell is None:
            cell = {"inputs": [], "outputs": {}, "sequential": False}
            cells[match.group(1)] = cell
            cell_depth = depth
        elif cell is not None:
            match = re.match(r"pin\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", text)
            if match and pin is None:
                pin = {"name": match.group(1), "direction": None, "function": None}
                pin_depth = depth
            elif re.match(r"(ff|latch|statetable)\s*\(", text):
                cell["sequential"] = True
            elif pin is not None:
                match = re.match(r"direction\s*:\s*\"?(\w+)\"?", text)
                if match:
                    pin["direction"] = match.group(1)
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", text)
                if match:
                    pin["function"] = match.group(1)
        depth += text.count("{") - text.count("}")
        if pin is not None and depth <= pin_depth:
            if pin["direction"] == "input":
                cell["inputs"].append(pin["name"])
            elif pin["direction"] == "output":
                cell["outputs"][pin["name"]] = pin["function"]
            pin = None
        if cell is not None and depth <= cell_depth:
            cell = None
    return cells


def compile_function(text, inputs):
    if text is None or re.search(r"IQ|int_|CLK", text):
        return None
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|").replace("'", "")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    if not set(names) <= set(inputs):
        return None
    for name in names:
        expression = re.sub(rf"\b{name}\b", f"v['{name}']", expression)
    if expression.strip() == "1":
        return lambda v: MASK
    if expression.strip() == "0":
        return lambda v: 0
    code = compile(f"({expression}) & {MASK}", text, "eval")
    return lambda v, code=code: eval(code, {}, {"v": v})


class Library:
    def __init__(self, path):
        self.cells = read_liberty(path)
        self.functions = {}
        for name, cell in self.cells.items():
            outputs = cell["outputs"]
            if cell["sequential"] or len(outputs) != 1:
                continue
            (pin, text), = outputs.items()
            function = compile_function(text, cell["inputs"])
            if function is not None:
                self.functions[name] = (pin, function, cell["inputs"], text)

    def combinational(self, master):
        return self.functions.get(master)


# Structural Verilog from Yosys
def clean(name):
    return name.replace("\\", "").strip()


def db_name(name):
    # The database keeps a netlist name's brackets escaped, as OpenROAD reads an escaped Verilog
    # identifier; a new cell named so matches the netlist, the parasitics and the start's cells
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


def split_top(text, separator=","):
    parts, depth, current = [], 0, ""
    for char in text:
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == separator and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    if current.strip():
        parts.append(current)
    return parts


class Netlist:
    def __init__(self, path):
        text = Path(path).read_text()
        text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = text[text.index(");", text.index("module")) + 2:text.rindex("endmodule")]
        self.ranges = {}
        self.cells = {}
        self.parent = {}
        aliases = []
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            match = re.match(r"(wire|input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*$", statement)
            if match:
                if match.group(2) is not None:
                    self.ranges[clean(match.group(4))] = (int(match.group(2)), int(match.group(3)))
                continue
            if statement.startswith("assign"):
                left, right = statement[len("assign"):].split("=", 1)
                aliases.append((left, right))
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
            if not match:
                raise SystemExit(f"cone_copy: cannot read the statement '{statement[:80]}'")
            master, name, pins = match.group(1), clean(match.group(2)), match.group(3)
            connections = {}
            for part in split_top(pins):
                pin = re.match(r"\s*\.(\w+)\s*\((.*)\)\s*$", part, flags=re.S)
                if not pin:
                    raise SystemExit(f"cone_copy: cannot read the connection '{part[:80]}' of {name}")
                bits = self.bits(pin.group(2))
                if len(bits) == 1:
                    connections[pin.group(1)] = bits[0]
                else:
                    for index, bit in enumerate(bits):
                        connections[f"{pin.group(1)}[{len(bits) - 1 - index}]"] = bit
            self.cells[name] = (master, connections)
        for left, right in aliases:
            left_bits, right_bits = self.bits(left), self.bits(right)
            if len(left_bits) != len(right_bits):
                raise SystemExit(f"cone_copy: assignment widths differ: {left.strip()}")
            for a, b in zip(left_bits, right_bits):
                self.union(a, b)
        for name, (master, connections) in self.cells.items():
            for pin, bit in connections.items():
                connections[pin] = self.find(bit)

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a == b:
            return
        # Keep constants and named nets as the representative
        if b.startswith("CONST") or (not a.startswith("CONST") and a.startswith("_")):
            a, b = b, a
        self.parent[b] = a

    def bits(self, expression):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            bits = []
            for part in split_top(expression[1:-1]):
                bits += self.bits(part)
            return bits
        match = re.match(r"(\d+)'([hbd])([0-9a-fA-FxzXZ_]+)$", expression)
        if match:
            width = int(match.group(1))
            value = int(match.group(3).replace("_", ""), {"h": 16, "b": 2, "d": 10}[match.group(2)])
            return [f"CONST{(value >> i) & 1}" for i in reversed(range(width))]
        match = re.match(r"(\\\S+|[\w$.]+)\s*(?:\[(\d+)(?::(\d+))?\])?$", expression)
        if not match:
            raise SystemExit(f"cone_copy: cannot read the expression '{expression[:80]}'")
        name = clean(match.group(1))
        if match.group(2) is None:
            if name in self.ranges:
                high, low = self.ranges[name]
                step = -1 if high >= low else 1
                return [f"{name}[{i}]" for i in range(high, low + step, step)]
            return [name]
        if match.group(3) is None:
            return [f"{name}[{match.group(2)}]"]
        high, low = int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]


def rename_cell(text, name, new_name):
    # Rename one cell where it is instantiated, written plain or escaped
    pattern = re.compile(rf"^(\s*[\w$]+\s+)\\?{re.escape(name)}(\s+\()", re.M)
    if len(pattern.findall(text)) != 1:
        raise SystemExit(f"cone_copy: cannot find the cell {name} in the netlist text")
    return pattern.sub(lambda m: m.group(1) + "\\" + new_name + m.group(2), text)


SUPPORT_INDEX = {}


def support_bit(key):
    # One bit for each free input, the same in every netlist
    return 1 << SUPPORT_INDEX.setdefault(key, len(SUPPORT_INDEX))


@functools.lru_cache(maxsize=None)
def biased_word(key):
    # Each segment draws the input with its own bias, so that conditions that need many inputs
    # at one value, like a counter at zero, come up in some segments
    generator = random.Random(key)
    value = 0
    for segment in range(BITS // SEGMENT):
        ones = generator.choice(BIASES)
        word = generator.getrandbits(SEGMENT)
        for _ in range(abs(ones) - 1):
            word = word | generator.getrandbits(SEGMENT) if ones < 0 else word & generator.getrandbits(SEGMENT)
        value |= word << (segment * SEGMENT)
    return value


def cut_value(instance, pin):
    # The same word for a register or macro output in both netlists
    key = f"{instance}/{'Q' if pin == 'Q_N' else pin}"
    value = biased_word(key)
    return value ^ MASK if pin == "Q_N" else value


class Evaluator:
    """Signatures of every net on biased random patterns, and the set of free inputs each net
    depends on, with registers, macros and pads as free inputs."""

    def __init__(self, library, driver, inputs_of):
        self.library = library
        self.driver = driver
        self.inputs_of = inputs_of
        self.reset()

    def reset(self):
        self.values = {"CONST0": 0, "CONST1": MASK}
        self.supports = {"CONST0": 0, "CONST1": 0}

    def free(self, net, key, value):
        self.values[net] = value
        self.supports[net] = support_bit(key.replace("/Q_N", "/Q"))

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            source = self.driver.get(top)
            if source is None:
                self.free(top, f"open/{top}", biased_word(f"open/{top}"))
                stack.pop()
                continue
            instance, master, pin = source
            function = self.library.combinational(master)
            if function is None:
                self.free(top, f"{instance}/{pin}", cut_value(instance, pin))
                stack.pop()
                continue
            inputs = self.inputs_of(instance)
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            values = {p: self.values[n] for p, n in inputs.items()}
            support = 0
            for n in inputs.values():
                support |= self.supports[n]
            for p in function[2]:
                if p not in values:
                    values[p] = biased_word(f"open/{instance}/{p}")
                    support |= support_bit(f"open/{instance}/{p}")
            self.values[top] = function[1](values)
            self.supports[top] = support
            stack.pop()
        return self.values[net]

    def key(self, net):
        # Signature and support together: equal keys are taken as the same function
        value = self.value(net)
        return (value, self.supports[net])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--netlist-out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--debug", default="")
    args = parser.parse_args()

    library = Library(args.liberty)
    log(f"{len(library.functions)} combinational cells read from {Path(args.liberty).name}")

    # Release database
    tech = Tech()
    design = Design(tech)
    design.readDb(args.odb)
    block = design.getBlock()
    db = block.getDataBase()
    dbu = block.getDbUnitsPerMicron()

    # Pin directions from the database's masters, for cells and macros alike
    direction_cache = {}

    def outputs_of(master_name):
        if master_name not in direction_cache:
            master = db.findMaster(master_name)
            if master is None:
                raise SystemExit(f"cone_copy: no master {master_name} in the database's libraries")
            direction_cache[master_name] = {m.getName() for m in master.getMTerms() if m.getIoType() == "OUTPUT"}
            direction_cache[master_name + "/inout"] = {m.getName() for m in master.getMTerms() if m.getIoType() == "INOUT"}
        return direction_cache[master_name]

    def inouts_of(master_name):
        outputs_of(master_name)
        return direction_cache[master_name + "/inout"]

    # Patched netlist
    new = Netlist(args.netlist)
    new_driver = {}
    for name, (master, connections) in new.cells.items():
        outputs = outputs_of(master)
        for pin, net in connections.items():
            if pin in outputs:
                new_driver[net] = (name, master, pin)
    log(f"{len(new.cells)} cells in the patched netlist")

    def new_inputs(instance):
        master, connections = new.cells[instance]
        inputs = library.combinational(master)[2]
        return {p: connections[p] for p in inputs if p in connections}

    new_eval = Evaluator(library, new_driver, new_inputs)

    def inst_name(inst):
        return clean(inst.getName())

    def net_name(net):
        return clean(net.getName())

    instances = {}
    old_driver = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL"):
            continue
        instances[inst_name(inst)] = inst
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND"):
                continue
            if iterm.isOutputSignal():
                old_driver[net_name(net)] = (inst_name(inst), master.getName(), iterm.getMTerm().getName())

    def old_inputs(instance):
        inst = instances[instance]
        result = {}
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is not None and iterm.isInputSignal():
                result[iterm.getMTerm().getName()] = net_name(net)
        return result

    old_eval = Evaluator(library, old_driver, old_inputs)
    log(f"{len(instances)} cells in the release database")

    # Match the registers that synthesis kept under another name of a merged group: same master,
    # same inputs by signature, and no register of that name on the other side
    def is_register(master):
        return master in SCAN_TWIN or master in SCAN_TWIN.values()

    def register_pins(master, connections):
        return {p: n for p, n in connections.items() if p not in ("CLK", "Q", "Q_N")}

    old_registers = {name for name, inst in instances.items() if inst.getMaster().findMTerm("SCD") is not None}
    new_registers = {name for name, (master, _) in new.cells.items() if is_register(master)}
    unmatched_new = sorted(new_registers - old_registers)
    unmatched_old = sorted(old_registers - new_registers)
    renamed = {}
    by_output = {}
    # Repair buffers can carry the register's net name, so follow them from Q
    for name in unmatched_old:
        nets = [instances[name].findITerm("Q").getNet()]
        while nets:
            net = nets.pop()
            if net is None:
                continue
            by_output.setdefault(net_name(net), name)
            for iterm in net.getITerms():
                function = library.combinational(iterm.getInst().getMaster().getName())
                if iterm.isInputSignal() and function is not None and function[3] == "A":
                    nets += [i.getNet() for i in iterm.getInst().getITerms() if i.isOutputSignal()]
    for name in unmatched_new:
        output = new.cells[name][1].get("Q", "")
        if output in by_output:
            renamed[name] = by_output.pop(output)
    unmatched_old = [name for name in unmatched_old if name not in renamed.values()]
    unmatched_new = [name for name in unmatched_new if name not in renamed]
    if unmatched_old:
        keys = {}
        for name in unmatched_old:
            pins = {p: n for p, n in old_inputs(name).items() if p not in ("SCD", "SCE", "CLK")}
            keys.setdefault(tuple(sorted((p, old_eval.key(n)) for p, n in pins.items())), []).append(name)
        for name in unmatched_new:
            master, connections = new.cells[name]
            key = tuple(sorted((p, new_eval.key(n)) for p, n in register_pins(master, connections).items()))
            if keys.get(key):
                renamed[name] = keys[key].pop(0)
    # A gate of the patched netlist that has a matched register's name gives it up
    text = Path(args.netlist).read_text()
    for name, old_name in renamed.items():
        log(f"register {name} is {old_name} of the database")
        if old_name in new.cells:
            spare = f"{old_name}{args.prefix}"
            if spare in new.cells:
                raise SystemExit(f"cone_copy: cannot move the gate {old_name} of the patched netlist aside")
            new.cells[spare] = new.cells.pop(old_name)
            text = rename_cell(text, old_name, spare)
        new.cells[old_name] = new.cells.pop(name)
    if renamed:
        # The registers' outputs are free inputs, so their signatures follow the names
        new_driver.clear()
        for name, (master, connections) in new.cells.items():
            outputs = outputs_of(master)
            for pin, net in connections.items():
                if pin in outputs:
                    new_driver[net] = (name, master, pin)
        new_eval.reset()
    for name, old_name in renamed.items():
        text = rename_cell(text, name, old_name)
    Path(args.netlist_out).write_text(text)
    log(f"{len(renamed)} registers renamed; netlist written to {args.netlist_out}")

    # Compare every register, macro and pad input of the patched netlist with the database
    changed = []
    added = []
    for name, (master, connections) in new.cells.items():
        if library.combinational(master) is not None or master.startswith("sg13g2_tie"):
            continue
        if library.combinational(master) is None and master in library.functions:
            continue
        outputs = outputs_of(master) | inouts_of(master)
        inputs = [p for p in connections if p not in outputs]
        if name not in old_registers and is_register(master):
            added.append(name)
            continue
        inst = instances[name]
        for pin in inputs:
            if re.sub(r"\[\d+\]$", "", pin) in CLOCK_PINS or name.startswith(SCAN_OUTPUT_PADS):
                continue
            iterm = inst.findITerm(pin)
            if iterm is None:
                raise SystemExit(f"cone_copy: {name} has no pin {pin} in the database")
            old_net = iterm.getNet()
            old_key = old_eval.key(net_name(old_net)) if old_net is not None else None
            if old_key != new_eval.key(connections[pin]):
                changed.append((name, pin))
    missing = sorted(old_registers - {name for name, (master, _) in new.cells.items() if is_register(master)})
    if args.debug:
        def support(evaluator, net, inputs_of, depth=0, seen=None):
            seen = set() if seen is None else seen
            if net in seen:
                return set()
            seen.add(net)
            source = evaluator.driver.get(net)
            if source is None:
                return {f"open:{net}"}
            instance, master, pin = source
            if library.combinational(master) is None:
                return {f"{instance}/{pin}"}
            result = set()
            for n in inputs_of(instance).values():
                result |= support(evaluator, n, inputs_of, depth + 1, seen)
            return result
        name, pin = args.debug.split("/")
        new_support = support(new_eval, new.cells[name][1][pin], new_inputs)
        old_support = support(old_eval, net_name(instances[name].findITerm(pin).getNet()), old_inputs)
        log(f"debug {args.debug}: only in the patched netlist {sorted(new_support - old_support)[:20]}")
        log(f"debug {args.debug}: only in the database {sorted(old_support - new_support)[:20]}")
        log(f"debug {args.debug}: common {len(new_support & old_support)}")
    groups = defaultdict(int)
    for name, pin in changed:
        groups[re.sub(r"[\[$].*", "", name) + "/" + re.sub(r"\[\d+\]$", "", pin)] += 1
    for group, count in sorted(groups.items(), key=lambda item: -item[1]):
        log(f"  changed: {count} x {group}")
    log(f"{len(changed)} register, macro and pad inputs changed; {len(added)} new registers; "
        f"{len(missing)} registers of the database not in the patched netlist")
    if missing:
        raise SystemExit(f"cone_copy: registers gone from the patched netlist: {missing[:10]}")
    for name in added:
        master = new.cells[name][0]
        if master not in SCAN_TWIN:
            raise SystemExit(f"cone_copy: new cell {name} is a {master}, which has no scan twin here")

    # Index the database's nets by signature, drivers only, clock and scan nets left out
    index = defaultdict(list)
    for net in block.getNets():
        if net.getSigType() not in ("SIGNAL",) or net.isSpecial():
            continue
        name = net_name(net)
        if name not in old_driver:
            continue
        key = old_eval.key(name)
        if key[0] in (0, MASK):
            continue
        index[key].append(net)

    def location(inst):
        box = inst.getBBox()
        return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)

    def driver_location(net):
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                return location(iterm.getInst())
        for bterm in net.getBTerms():
            return (0, 0)
        return None

    def nearest(nets, target):
        best, best_distance = None, None
        for net in nets:
            place = driver_location(net)
            if place is None:
                continue
            distance = abs(place[0] - target[0]) + abs(place[1] - target[1])
            if best is None or distance < best_distance:
                best, best_distance = net, distance
        return best

    counter = {"cell": 0, "net": 0}
    created = []
    reused = {}

    def new_net():
        counter["net"] += 1
        return odb.dbNet_create(block, f"{args.prefix}_net_{counter['net']}")

    def new_cell(master_name, name=None):
        master = db.findMaster(master_name)
        if master is None:
            raise SystemExit(f"cone_copy: no master {master_name}")
        if name is None:
            counter["cell"] += 1
            name = f"{args.prefix}_cell_{counter['cell']}"
        inst = odb.dbInst_create(block, master, name)
        created.append(inst)
        return inst

    built = {}
    pending_places = {}

    # Build a net of the patched netlist in the database, reusing any net with the same signature
    def build(net, target):
        if net in built:
            return built[net]
        # A net that no pattern moved is a constant only if it reads no input; a rare condition
        # (a drain that waits on many idle flags) also reads as a constant and is copied as it is
        value, support = new_eval.key(net)
        if value in (0, MASK) and support == 0:
            built[net] = ("const", 1 if value else 0)
            return built[net]
        if value not in (0, MASK) and (value, support) in index:
            result = nearest(index[(value, support)], target)
            reused[net] = net_name(result)
            built[net] = result
            return result
        source = new_driver.get(net)
        if source is None:
            raise SystemExit(f"cone_copy: net {net} of the patched netlist has no driver")
        instance, master, pin = source
        if instance in added:
            inst = block.findInst(db_name(instance))
            out = inst.findITerm(pin).getNet()
            if out is None:
                out = new_net()
                inst.findITerm(pin).connect(out)
            built[net] = out
            return out
        function = library.combinational(master)
        if function is None:
            raise SystemExit(f"cone_copy: {instance} ({master}) drives {net} but is no gate and not new")
        inputs = new_inputs(instance)
        if function[3] == "A" and len(inputs) == 1:
            built[net] = build(inputs["A"], target)
            return built[net]
        inverse = (value ^ MASK, support)
        if value not in (0, MASK) and inverse in index:
            source_net = nearest(index[inverse], target)
            inst = new_cell("sg13g2_inv_1")
            inst.findITerm("A").connect(source_net)
            out = new_net()
            inst.findITerm("Y").connect(out)
            pending_places[inst.getName()] = target
            built[net] = out
            return out
        inst = new_cell(master)
        out = new_net()
        inst.findITerm(pin).connect(out)
        built[net] = out
        pending_places[inst.getName()] = target
        for input_pin, input_net in inputs.items():
            connect(inst.findITerm(input_pin), build(input_net, target), target)
        return out

    ties = {}

    def connect(iterm, result, target):
        if isinstance(result, tuple):
            level = result[1]
            group = ties.get(level)
            if group is None or group[1] >= TIE_GROUP:
                tie = new_cell("sg13g2_tiehi" if level else "sg13g2_tielo")
                net = new_net()
                tie.findITerm("L_HI" if level else "L_LO").connect(net)
                pending_places[tie.getName()] = target
                group = [net, 0]
                ties[level] = group
            group[1] += 1
            result = group[0]
        iterm.disconnect()
        iterm.connect(result)

    # New registers as scan flops near the unchanged registers of their module
    anchors = defaultdict(list)
    for name, inst in instances.items():
        if inst.getMaster().findMTerm("SCD") is not None:
            anchors[name.rsplit(".", 1)[0]].append(location(inst))
    for name in sorted(added):
        master = new.cells[name][0]
        inst = new_cell(SCAN_TWIN[master], name=db_name(name))
        scope = name.rsplit(".", 1)[0]
        places = anchors.get(scope)
        if not places:
            raise SystemExit(f"cone_copy: no register of {scope} to place {name} beside")
        pending_places[inst.getName()] = (sum(p[0] for p in places) / len(places), sum(p[1] for p in places) / len(places))

    # Gates that drove nothing before the patch are left as they are
    def drives_nothing(inst):
        if library.combinational(inst.getMaster().getName()) is None:
            return False
        outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
        return bool(outputs) and all(iterm.getNet() is None or (len(iterm.getNet().getITerms()) == 1
                                                                and not iterm.getNet().getBTerms())
                                     for iterm in outputs)

    idle_before = {inst.getName() for inst in block.getInsts() if drives_nothing(inst)}
    log(f"{len(idle_before)} gates of the database drove nothing before the patch")

    # Rewire every changed input, then the new registers' inputs
    reconnected = []
    for name, pin in changed:
        inst = instances[name]
        target = location(inst)
        connect(inst.findITerm(pin), build(new.cells[name][1][pin], target), target)
        reconnected.append(f"{name}/{pin}")
    for name in sorted(added):
        inst = block.findInst(db_name(name))
        target = pending_places[inst.getName()]
        for pin, net in new.cells[name][1].items():
            if pin in CLOCK_PINS or pin in outputs_of(new.cells[name][0]):
                continue
            connect(inst.findITerm(pin), build(net, target), target)

    # Sweep the gates that drive nothing any more
    removed = []
    protected = {inst.getName() for inst in created} | idle_before
    while True:
        dead = [inst for inst in block.getInsts() if inst.getName() not in protected and drives_nothing(inst)]
        if not dead:
            break
        for inst in dead:
            nets = [iterm.getNet() for iterm in inst.getITerms() if iterm.getNet() is not None
                    and iterm.isOutputSignal()]
            removed.append((inst.getName(), inst.getMaster().getName()))
            odb.dbInst_destroy(inst)
            for net in nets:
                if len(net.getITerms()) == 0 and len(net.getBTerms()) == 0:
                    odb.dbNet_destroy(net)
    # Drop the nets that lost every pin
    for net in list(block.getNets()):
        if net.getSigType() == "SIGNAL" and len(net.getITerms()) == 0 and len(net.getBTerms()) == 0:
            odb.dbNet_destroy(net)

    # Place the new cells at their targets, pulled toward the cells they connect to
    grid_x = block.getRows()[0].getSite().getWidth()
    for inst in created:
        target = pending_places.get(inst.getName())
        points = []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() != "SIGNAL":
                continue
            for other in net.getITerms():
                other_inst = other.getInst()
                if other_inst.getName() not in protected and other_inst.isPlaced():
                    points.append(location(other_inst))
        if points:
            x = sum(p[0] for p in points) / len(points)
            y = sum(p[1] for p in points) / len(points)
            if target is not None:
                x, y = (x + target[0]) / 2, (y + target[1]) / 2
        else:
            x, y = target
        inst.setLocation(int(x // grid_x * grid_x), int(y))
        inst.setPlacementStatus("PLACED")

    # Check the patch: every register, macro and pad input against the patched netlist
    check_driver = {}
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is not None and iterm.isOutputSignal() and net.getSigType() == "SIGNAL":
                check_driver[net_name(net)] = (inst_name(inst), inst.getMaster().getName(), iterm.getMTerm().getName())
    check_instances = {inst_name(inst): inst for inst in block.getInsts()}

    def check_inputs(instance):
        result = {}
        for iterm in check_instances[instance].getITerms():
            net = iterm.getNet()
            if net is not None and iterm.isInputSignal():
                result[iterm.getMTerm().getName()] = net_name(net)
        return result

    check_eval = Evaluator(library, check_driver, check_inputs)
    differ = 0
    compared = 0
    for name, (master, connections) in new.cells.items():
        if library.combinational(master) is not None or master.startswith("sg13g2_tie"):
            continue
        outputs = outputs_of(master) | inouts_of(master)
        inst = check_instances.get(name)
        for pin, net in connections.items():
            if pin in outputs or re.sub(r"\[\d+\]$", "", pin) in CLOCK_PINS:
                continue
            compared += 1
            iterm = inst.findITerm(pin)
            if name.startswith(SCAN_OUTPUT_PADS):
                continue
            # Equal values, and no input that the patched netlist does not read; redundant logic of
            # either side can read more
            key = check_eval.key(net_name(iterm.getNet())) if iterm.getNet() is not None else None
            new_key = new_eval.key(net)
            if key is None or key[0] != new_key[0] or key[1] & ~new_key[1]:
                differ += 1
                if differ <= 10:
                    names = {index: key for key, index in SUPPORT_INDEX.items()}
                    new_key = new_eval.key(net)
                    extra = key[1] & ~new_key[1] if key else 0
                    lacking = new_key[1] & ~key[1] if key else 0
                    log(f"still differs: {name}/{pin}, values {'equal' if key and key[0] == new_key[0] else 'differ'}; "
                        f"only in the database {[names[i] for i in range(len(names)) if extra >> i & 1][:6]}; "
                        f"only in the patched netlist {[names[i] for i in range(len(names)) if lacking >> i & 1][:6]}")
    log(f"{compared} register, macro and pad inputs compared after the patch, {differ} differ")

    counts = defaultdict(int)
    for inst in created:
        counts[inst.getMaster().getName()] += 1
    log(f"{len(created)} cells added ({len(added)} registers), {len(removed)} removed, "
        f"{len(reconnected)} inputs reconnected, {len(reused)} nets reused")
    report = {
        "added": sorted(inst.getName() for inst in created),
        "registers": sorted(db_name(name) for name in added),
        "removed": sorted(name for name, _ in removed),
        "reconnected": reconnected,
        "added_by_master": dict(sorted(counts.items())),
        "removed_by_master": dict(sorted(defaultdict(int, {m: sum(1 for _, x in removed if x == m) for _, m in removed}).items())),
        "compared": compared,
        "differ": differ,
    }
    Path(args.report).write_text(json.dumps(report, indent=1))
    if differ:
        raise SystemExit("cone_copy: the patched database differs from the patched netlist")
    odb.write_db(db, args.out)
    log(f"wrote {args.out}")


if __name__ == "__main__":
    main()
