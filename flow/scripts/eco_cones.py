#!/usr/bin/env python3
import argparse
import random
import re
import sys
from collections import defaultdict

PATTERN_BITS = 8192
# share of ones in each slice of the random patterns: biased slices reach
# conditions such as a counter at zero or a full address match
DENSITIES = (0.5, 0.5, 0.25, 0.75, 0.125, 0.875, 0.03125, 0.96875)
CONSTANTS = {"1'b0": "const:0", "1'b1": "const:1", "1'h0": "const:0", "1'h1": "const:1"}


class EcoError(Exception):
    pass


class Cell:
    """A Liberty cell. Outputs of boundary cells (registers, clock gates,
    pads and macros) are the leaves of the cones, and their inputs the
    pins whose functions are compared."""

    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.clocks = set()
        self.boundary = False
        self.buses = {}

    @property
    def combinational(self):
        return not self.boundary and bool(self.outputs)


def read_liberty(paths):
    cells = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise EcoError(f"cannot read {path}: {error.strerror}")
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = text.replace("\\\n", " ")
        types = {}
        stack = []
        cell = None
        pin = None
        bus = None
        for raw in text.splitlines():
            line = raw.strip()
            group = re.match(r"(\w+)\s*\((.*)\)\s*\{", line)
            if group:
                kind, name = group.group(1), group.group(2).split(",")[0].strip().strip('"')
                stack.append((kind, name))
                if kind == "cell":
                    cell = cells.setdefault(name, Cell(name))
                elif kind in ("ff", "latch", "statetable", "ff_bank", "latch_bank") and cell:
                    cell.boundary = True
                elif kind == "type":
                    types[name] = {}
                elif kind == "bus" and cell:
                    bus = name
                elif kind == "pin" and cell and len(stack) >= 2 and stack[-2][0] in ("cell", "bus"):
                    pin = {"name": name, "bus": bus if stack[-2][0] == "bus" else None}
                if line.endswith("}"):
                    stack.pop()
                continue
            if line.startswith("}"):
                if stack:
                    kind, name = stack.pop()
                    if kind == "pin" and pin is not None and cell is not None:
                        finish_pin(cell, pin)
                        pin = None
                    elif kind == "bus":
                        bus = None
                    elif kind == "cell":
                        cell = None
                continue
            attribute = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", line)
            if not attribute or not stack:
                continue
            key, value = attribute.group(1), attribute.group(2).strip()
            context = stack[-1]
            if context[0] == "type" and key in ("bit_from", "bit_to"):
                types[context[1]][key] = int(value)
            elif context[0] == "bus" and cell is not None:
                if key == "bus_type" and value in types:
                    cell.buses[context[1]] = (types[value]["bit_from"], types[value]["bit_to"])
                elif key == "direction":
                    cell.buses.setdefault(context[1] + ":direction", value)
            elif context[0] == "pin" and pin is not None:
                pin[key] = value
            elif context[0] == "cell" and cell is not None and key == "clock_gating_integrated_cell":
                cell.boundary = True
    return cells


def finish_pin(cell, pin):
    name = pin["name"]
    bus = pin["bus"]
    direction = pin.get("direction")
    if direction is None and bus:
        direction = cell.buses.get(bus + ":direction")
    names = [name]
    ranged = re.match(r"(\w+)\[(\d+):(\d+)\]$", name)
    if ranged:
        high, low = int(ranged.group(2)), int(ranged.group(3))
        step = -1 if high > low else 1
        names = [f"{ranged.group(1)}[{bit}]" for bit in range(high, low + step, step)]
    for each in names:
        if pin.get("clock") == "true" or "clock_gate_clock_pin" in pin:
            cell.clocks.add(each)
        if direction == "output":
            function = pin.get("function")
            function = function or pin.get("state_function")
            if function is None or re.search(r"\bIQN?\b|int_|\bpad\b", function) or pin.get("is_pad") == "true":
                cell.boundary = True
                cell.outputs[each] = None
            else:
                cell.outputs[each] = function
        elif direction in ("input", "inout"):
            if pin.get("is_pad") == "true":
                cell.boundary = True
            if each not in cell.inputs:
                cell.inputs.append(each)


def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(mask ^ {primary()})"
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise EcoError(f"unbalanced function {text}")
            result = inner
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "mask"
        else:
            result = f"v[{token!r}]"
        while peek() == "'":
            take()
            result = f"(mask ^ {result})"
        return result

    def conjunction():
        result = primary()
        while peek() in ("*", "&") or (peek() not in (None, ")", "+", "|", "^")):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {primary()})"
        return result

    def exclusive():
        result = conjunction()
        while peek() == "^":
            take()
            result = f"({result} ^ {conjunction()})"
        return result

    def disjunction():
        result = exclusive()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {exclusive()})"
        return result

    code = disjunction()
    if position != len(tokens):
        raise EcoError(f"cannot read function {text}")
    return eval(f"lambda v, mask: {code}")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return CONSTANTS.get(text, text)


class Netlist:
    def __init__(self, path, library):
        self.path = path
        self.masters = {}
        self.pins = {}
        self.inputs = set()
        self.outputs = set()
        self.driver = {}
        self.loads = defaultdict(list)
        self.escaped = set()
        self.read(path, library)

    def name(self, text):
        name = net_name(text)
        if text.strip().startswith("\\"):
            self.escaped.add(name)
        return name

    def read(self, path, library):
        try:
            text = open(path).read()
        except OSError as error:
            raise EcoError(f"cannot read {path}: {error.strerror}")
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        statement = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
        connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^(){}]*?)\s*\)")
        declaration = re.compile(r"^\s*(input|output|inout)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)
        for body in text.split(";"):
            declared = declaration.match(body)
            if declared:
                names = [self.name(name) for name in declared.group(5).split(",") if name.strip()]
                if declared.group(2):
                    high, low = int(declared.group(3)), int(declared.group(4))
                    step = -1 if high > low else 1
                    names = [f"{name}[{bit}]" for name in names for bit in range(high, low + step, step)]
                (self.inputs if declared.group(1) == "input" else self.outputs).update(names)
                continue
            if re.match(r"^\s*assign\b", body):
                left, right = body.split("=", 1)
                self.add_instance(f"assign:{self.name(left.split('assign', 1)[1])}", "assign",
                                  {"A": self.name(right), "X": self.name(left.split("assign", 1)[1])}, library)
                continue
            match = statement.match(body)
            if not match or match.group(1) in ("module", "wire", "reg", "endmodule"):
                continue
            master = match.group(1)
            instance = self.name(match.group(2))
            pins = {}
            cell = library.get(master)
            for pin, value in connection.findall(match.group(3)):
                value = value.strip()
                if not value:
                    continue
                if value.startswith("{"):
                    bits = [self.name(part) for part in re.findall(r"\\\S+\s|[^,\s{}]+", value[1:-1])]
                    high, low = (cell.buses.get(pin) if cell else None) or (len(bits) - 1, 0)
                    step = -1 if high > low else 1
                    for index, bit in zip(range(high, low + step, step), bits):
                        pins[f"{pin}[{index}]"] = bit
                else:
                    pins[pin] = self.name(value)
            self.add_instance(instance, master, pins, library)

    def add_instance(self, instance, master, pins, library):
        self.masters[instance] = master
        self.pins[instance] = pins
        cell = library.get(master)
        for pin, net in pins.items():
            if master == "assign":
                output = pin == "X"
            elif cell is None:
                output = False
            else:
                output = pin in cell.outputs
            if output:
                if net in self.driver:
                    raise EcoError(f"{self.path}: net {net} has two drivers")
                self.driver[net] = (instance, pin)
            else:
                self.loads[net].append((instance, pin))


def is_combinational(library, master):
    return master == "assign" or (master in library and library[master].combinational)


def leaf_key(netlist, library, net):
    if net.startswith("const:"):
        return net
    driver = netlist.driver.get(net)
    if driver is None:
        if net in netlist.inputs:
            return f"port:{net}"
        raise EcoError(f"{netlist.path}: net {net} has no driver")
    instance, pin = driver
    if is_combinational(library, netlist.masters[instance]):
        return None
    return f"{instance}/{pin}"


class Patterns:
    def __init__(self, seed, held_low):
        self.random = random.Random(seed)
        self.held_low = held_low
        self.values = {"const:0": 0, "const:1": (1 << PATTERN_BITS) - 1}
        self.mask = (1 << PATTERN_BITS) - 1

    def word(self, density, bits):
        if density == 0.5:
            return self.random.getrandbits(bits)
        below = density < 0.5
        target = density if below else 1.0 - density
        value = self.random.getrandbits(bits)
        share = 0.5
        while share > target * 1.01:
            value &= self.random.getrandbits(bits)
            share /= 2
        return value if below else value ^ ((1 << bits) - 1)

    def leaf(self, key):
        if key not in self.values:
            if key in self.held_low:
                self.values[key] = 0
            else:
                slice_bits = PATTERN_BITS // len(DENSITIES)
                value = 0
                for index, density in enumerate(DENSITIES):
                    value |= self.word(density, slice_bits) << (index * slice_bits)
                self.values[key] = value
        return self.values[key]


class Simulator:
    def __init__(self, netlist, library, patterns):
        self.netlist = netlist
        self.library = library
        self.patterns = patterns
        self.values = {}
        self.functions = {}

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            if master == "assign":
                self.functions[key] = lambda v, mask: v["A"]
            else:
                self.functions[key] = compile_function(self.library[master].outputs[pin])
        return self.functions[key]

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            key = leaf_key(self.netlist, self.library, current)
            if key is not None:
                self.values[current] = self.patterns.leaf(key)
                stack.pop()
                continue
            instance, pin = self.netlist.driver[current]
            master = self.netlist.masters[instance]
            inputs = [self.netlist.pins[instance][name] for name in self.input_pins(master, instance)]
            pending = [each for each in inputs if each not in self.values]
            if pending:
                if len(stack) > 200000:
                    raise EcoError(f"{self.netlist.path}: loop through {current}")
                stack.extend(pending)
                continue
            values = {name: self.values[self.netlist.pins[instance][name]] for name in self.input_pins(master, instance)}
            self.values[current] = self.function(master, pin)(values, self.patterns.mask)
            stack.pop()
        return self.values[net]

    def input_pins(self, master, instance):
        if master == "assign":
            return ["A"]
        pins = self.netlist.pins[instance]
        missing = [name for name in self.library[master].inputs if name not in pins]
        if missing:
            raise EcoError(f"{self.netlist.path}: {instance} ({master}) has no connection on {', '.join(missing)}")
        return self.library[master].inputs


def endpoints(netlist, library):
    for instance, master in netlist.masters.items():
        cell = library.get(master)
        if cell is None or cell.combinational or master == "assign":
            continue
        for pin in cell.inputs:
            if pin in cell.clocks or pin not in netlist.pins[instance]:
                continue
            yield instance, pin


def cone(netlist, library, net, cells, leaves, reuse=None):
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        key = leaf_key(netlist, library, current)
        if key is None and reuse is not None:
            key = reuse(current)
        if key is not None:
            leaves[current] = key
            continue
        instance, _ = netlist.driver[current]
        cells.add(instance)
        master = netlist.masters[instance]
        for pin in library[master].inputs:
            stack.append(netlist.pins[instance][pin])


LEAF_FANOUT = 8


def template_register(netlist, library, register, routed):
    """The register of the routed netlist on the same clock and reset nets
    whose loads and sources overlap most with the new one's."""
    pins = netlist.pins[register]

    def neighbours(instance):
        found = {each for each, _ in loads_through_logic(netlist, library, netlist.pins[instance].get("Q"))}
        leaves = {}
        cone(netlist, library, netlist.pins[instance]["D"], set(), leaves)
        found |= {key.rsplit("/", 1)[0] for key in leaves.values()}
        found.discard(instance)
        found.discard(register)
        return found

    own = neighbours(register)
    best = None
    for instance, master in netlist.masters.items():
        if instance == register or instance not in routed.masters or master not in library:
            continue
        other = netlist.pins[instance]
        if other.get("CLK") != pins.get("CLK") or other.get("RESET_B") != pins.get("RESET_B"):
            continue
        # the leaf keeps room for two new sinks below the library's fanout limit
        if len(routed.loads.get(routed.pins[instance].get("CLK"), [])) > LEAF_FANOUT - 2:
            continue
        theirs = neighbours(instance)
        rank = (len(own & theirs) / max(1, len(own | theirs)), instance)
        if best is None or rank > best:
            best = rank
    if best is None:
        raise EcoError(f"no register of the routed netlist shares the clock and reset of {register}")
    return best[1]


def loads_through_logic(netlist, library, net):
    stack = [net] if net else []
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for instance, pin in netlist.loads.get(current, []):
            master = netlist.masters[instance]
            if is_combinational(library, master):
                stack.extend(net for name, net in netlist.pins[instance].items() if name in library.get(master, Cell("")).outputs)
            else:
                yield instance, pin


def routed_functions(netlist, library, simulator):
    """Nets of the routed netlist by their value under the patterns, for
    the logic that the new cones can share. Constants, copies of leaves and
    nets behind hold cells are left out, and a net driven by logic is taken
    before a buffered copy of it."""
    leaves = set(simulator.patterns.values.values())
    found = {}
    for net, (instance, _) in netlist.driver.items():
        master = netlist.masters[instance]
        if not is_combinational(library, master) or master.startswith("sg13g2_dlygate") or not netlist.loads.get(net):
            continue
        value = simulator.value(net)
        if value in leaves or value in (0, simulator.patterns.mask):
            continue
        rank = (bool(re.match(r"sg13g2_(buf|inv)_", master)), net)
        if value not in found or rank < found[value][0]:
            found[value] = (rank, net)
    return {value: net for value, (_, net) in found.items()}


# gates that join a changed register's old next state (old) with one or two
# nets (a, b) of the new cone or the routed netlist: the cell, its pins for
# old, a and b, and the value it gives
JOINS = (
    ("sg13g2_or2_1", ("A", "B"), lambda old, a, b, mask: old | a),
    ("sg13g2_and2_1", ("A", "B"), lambda old, a, b, mask: old & a),
    ("sg13g2_nand2b_1", ("A_N", "B"), lambda old, a, b, mask: old | (mask ^ a)),
    ("sg13g2_nor2b_1", ("B_N", "A"), lambda old, a, b, mask: old & (mask ^ a)),
    ("sg13g2_xor2_1", ("A", "B"), lambda old, a, b, mask: old ^ a),
    ("sg13g2_xnor2_1", ("A", "B"), lambda old, a, b, mask: mask ^ old ^ a),
)
PAIR_JOINS = (
    ("sg13g2_a21o_1", ("B1", "A1", "A2"), lambda old, a, b, mask: old | (a & b)),
)


def copy_cost(new, library, net, shared):
    cells = set()
    cone(new, library, net, cells, {}, shared)
    return cells


def join_old_state(new, library, new_sim, old, net, shared, mask, routed_values, copied, holds):
    """The cheapest gate that joins the routed netlist's old next state of a
    changed register with one net, or with two, of the new netlist's cone so
    that it gives the new next state; None if no such gate is found. The old
    cone then stays as it is, and only the joined nets' cones are copied.
    A gate that matches only by chance under the search's patterns is
    refused where holds(), on patterns of its own, finds it wrong."""
    target = new_sim.value(net)
    whole = set()
    leaves = {}
    cone(new, library, net, whole, leaves)
    candidates = sorted(set(leaves) | {each for instance in whole for pin, each in new.pins[instance].items()
                                        if pin in library[new.masters[instance]].outputs})
    values = {each: new_sim.value(each) for each in candidates}
    # nets of the routed netlist serve as they are, at no cost
    for value, routed_net in routed_values.items():
        values[f"routed:{routed_net}"] = value
    candidates = sorted(values)
    costs = {}

    def cost(nets):
        cells = set()
        for each in nets:
            if each.startswith("routed:"):
                continue
            if each not in costs:
                costs[each] = copy_cost(new, library, each, shared)
            cells |= costs[each]
        return cells - copied

    def cheapest(found):
        for rank, master, pins, nets, function, cells in sorted(found, key=lambda each: each[0]):
            if holds(function, nets):
                return rank, master, dict(zip(pins[1:], nets)), pins[0], cells
        return None

    found = []
    for master, pins, function in JOINS:
        for each in candidates:
            if function(old, values[each], 0, mask) == target:
                cells = cost([each])
                found.append(((len(cells), master, each), master, pins, [each], function, cells))
    best = cheapest(found)
    if best is None or best[0][0] > 0:
        # both nets must be 1 wherever the new state rises above the old one
        rise = target & (mask ^ old)
        covering = [each for each in candidates if values[each] & rise == rise]
        for master, pins, function in PAIR_JOINS:
            for index, first in enumerate(covering):
                for second in covering[index + 1:]:
                    if function(old, values[first], values[second], mask) == target:
                        cells = cost([first, second])
                        found.append(((len(cells), master, first, second), master, pins, [first, second], function,
                                      cells))
        best = cheapest(found)
    if best is None:
        return None
    _, master, inputs, old_pin, cells = best
    return master, inputs, old_pin, cells


def patched(routed, new, library, registers, cells, leaves, names, reconnect, joins=None, targets=None):
    """The routed netlist with the ECO applied, as the layout step will make it."""
    result = Netlist.__new__(Netlist)
    result.path = "the patched netlist"
    result.masters = dict(routed.masters)
    result.pins = {instance: dict(pins) for instance, pins in routed.pins.items()}
    result.inputs = routed.inputs
    result.outputs = routed.outputs
    result.driver = dict(routed.driver)
    result.loads = defaultdict(list)

    def routed_net(net):
        key = leaves.get(net)
        if key is None:
            return names[net]
        kind, _, rest = key.partition(":")
        if kind in ("port", "net", "const"):
            return rest if kind != "const" else key
        instance, pin = key.rsplit("/", 1)
        if instance in registers:
            return new.pins[instance][pin]
        return result.pins[instance].get(pin) or f"eco_open_{instance}_{pin}"

    for register, template in registers.items():
        result.masters[register] = new.masters[register]
        result.pins[register] = {"Q": new.pins[register]["Q"], "RESET_B": routed.pins[template]["RESET_B"],
                                 "CLK": routed.pins[template]["CLK"]}
    for net, key in leaves.items():
        if not key.startswith(("port:", "net:", "const:")):
            instance, pin = key.rsplit("/", 1)
            if instance not in registers and not result.pins[instance].get(pin):
                result.pins[instance][pin] = routed_net(net)
    for instance in cells:
        result.masters[eco_name(instance)] = new.masters[instance]
        result.pins[eco_name(instance)] = {pin: routed_net(net) for pin, net in new.pins[instance].items()}
    for name, (master, pins) in (joins or {}).items():
        result.masters[name] = master
        result.pins[name] = {pin: routed_net(net) for pin, net in pins.items()}
    for instance, pin in reconnect:
        result.pins[instance][pin] = routed_net((targets or {}).get((instance, pin), new.pins[instance][pin]))
    result.driver = {}
    for instance, pins in result.pins.items():
        cell = library.get(result.masters[instance])
        for pin, net in pins.items():
            if (result.masters[instance] == "assign" and pin == "X") or (cell is not None and pin in cell.outputs):
                result.driver[net] = (instance, pin)
            else:
                result.loads[net].append((instance, pin))
    return result


def database_name(name, netlists):
    """The name as the layout database keeps it: an escaped identifier of
    the Verilog keeps its brackets escaped there, apart from bus bits."""
    if any(name in netlist.escaped for netlist in netlists):
        return name.replace("[", "\\[").replace("]", "\\]")
    return name


def tcl_word(text):
    if re.fullmatch(r"[\w.:/-]+", text):
        return text
    return "{" + text + "}"


def eco_name(name):
    return "eco_" + re.sub(r"[^\w.]", "_", name).strip("_")


def main():
    parser = argparse.ArgumentParser(description="registers whose next state changes, and the new netlist's cones that feed them")
    parser.add_argument("--routed", required=True, help="routed netlist of the release")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the cells, pads and SRAMs")
    parser.add_argument("--out", required=True, help="Tcl data file for the layout ECO")
    parser.add_argument("--held-low", nargs="*", default=[],
                        help="ports and pins (INSTANCE/PIN) held at 0 in function, such as the scan enable")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--whole-cones", action="store_true",
                        help="copy the cones down to registers, ports and macros, sharing no logic of the routed netlist")
    parser.add_argument("--replace-cones", action="store_true",
                        help="replace a changed register's cone by the new one, where a gate joining its old next state "
                             "with one or two nets would serve")
    args = parser.parse_args()

    try:
        library = read_liberty(args.liberty)
        routed = Netlist(args.routed, library)
        new = Netlist(args.new, library)
        held_low = {name if "/" in name else f"port:{name}" for name in args.held_low}
        patterns = Patterns(args.seed, held_low)
        routed_sim = Simulator(routed, library, patterns)
        new_sim = Simulator(new, library, patterns)

        # registers, clock gates, pads and macros bound the cones; the routed
        # netlist may hold copies of clock gates that synthesis does not know
        bounds = {name for name, master in new.masters.items() if master in library and library[master].boundary}
        added = sorted(name for name in bounds if name not in routed.masters)
        removed = sorted(name for name, master in routed.masters.items()
                         if master in library and library[master].boundary and name not in new.masters
                         and not library[master].outputs.keys() & {"GCLK"})
        if removed:
            raise EcoError(f"{len(removed)} registers of the routed netlist are gone from the new one: {', '.join(removed[:10])}")

        changed = []
        compared = 0
        for instance, pin in endpoints(new, library):
            if instance in added:
                continue
            routed_net = routed.pins.get(instance, {}).get(pin)
            if routed_net is None:
                raise EcoError(f"{instance}/{pin} is in the new netlist but not connected in the routed one")
            compared += 1
            if new_sim.value(new.pins[instance][pin]) != routed_sim.value(routed_net):
                changed.append((instance, pin))

        registers = sorted({instance for instance, _ in changed} | set(added))
        print(f"eco: {compared} pins compared, {len(registers) - len(added)} registers changed, {len(added)} new")
        for instance in registers:
            pins = ", ".join(pin for each, pin in changed if each == instance) or "new"
            print(f"eco: {instance} ({pins})")

        templates = {}
        for register in added:
            templates[register] = template_register(new, library, register, routed)
            for pin in ("RESET_B",):
                if new_sim.value(new.pins[register][pin]) != routed_sim.value(routed.pins[templates[register]][pin]):
                    raise EcoError(f"{register}/{pin} differs from {templates[register]}/{pin}")
            print(f"eco: {register} takes its clock and reset from {templates[register]}")

        # the cones stop at leaves, and unless whole cones are asked for, at
        # nets with the value of a net of the routed netlist, which they share
        shared = None
        if not args.whole_cones:
            functions = routed_functions(routed, library, routed_sim)

            def shared(net):
                value = new_sim.value(net)
                if value in functions:
                    return f"net:{functions[value]}"
                return None

        # a changed register keeps its old cone where one gate can join the
        # old next state with the nets of the new cone that make the change:
        # the old gates stay, and only the joined nets' cones are copied
        cells = set()
        leaves = {}
        reconnect = list(changed)
        for register in added:
            reconnect.append((register, "D"))
        joins = {}
        targets = {}
        trial = Patterns(args.seed + 2, held_low)
        routed_trial = Simulator(routed, library, trial)
        new_trial = Simulator(new, library, trial)
        for instance, pin in changed:
            found = None
            if not args.whole_cones and not args.replace_cones:
                old_net = routed.pins[instance][pin]

                def holds(function, nets):
                    values = [routed_trial.value(each.split(":", 1)[1]) if each.startswith("routed:")
                              else new_trial.value(each) for each in nets]
                    values += [0] * (2 - len(values))
                    return function(routed_trial.value(old_net), *values, trial.mask) \
                        == new_trial.value(new.pins[instance][pin])

                found = join_old_state(new, library, new_sim, routed_sim.value(old_net), new.pins[instance][pin],
                                       shared, patterns.mask, functions, cells, holds)
            if found is None:
                continue
            master, inputs, old_pin, _ = found
            name = eco_name(f"join_{instance}_{pin}")
            old_key = f"{name}_old"
            leaves[old_key] = f"net:{routed.pins[instance][pin]}"
            # the gate and its output net take different names, as a netlist
            # reader wants
            output = f"{name}_out"
            pins = {old_pin: old_key, **inputs, next(iter(library[master].outputs)): output}
            joins[name] = (master, pins)
            targets[(instance, pin)] = output
            for net in inputs.values():
                if net.startswith("routed:"):
                    leaves[net] = "net:" + net.split(":", 1)[1]
                else:
                    cone(new, library, net, cells, leaves, shared)
            print(f"eco: {instance}/{pin} keeps its cone, joined by {master} with {', '.join(inputs.values())}")
        for instance, pin in reconnect:
            if (instance, pin) not in targets:
                cone(new, library, new.pins[instance][pin], cells, leaves, shared)
        reused = sum(1 for key in leaves.values() if key.startswith("net:"))
        print(f"eco: the cones hold {len(cells)} cells and {len(leaves)} leaves, {reused} of them nets of the routed "
              f"netlist, and {len(joins)} joining gates")

        names = {}
        for net, key in leaves.items():
            names[net] = net
        for instance in cells:
            for pin, net in new.pins[instance].items():
                if net not in leaves:
                    names[net] = eco_name(net)
        for name in joins:
            names[f"{name}_out"] = f"{name}_out"

        # the patch, checked against the new netlist on fresh patterns
        result = patched(routed, new, library, templates, cells, leaves, names, reconnect, joins, targets)
        check = Patterns(args.seed + 1, held_low)
        result_sim = Simulator(result, library, check)
        new_check = Simulator(new, library, check)
        wrong = [f"{instance}/{pin}" for instance, pin in endpoints(new, library)
                 if new_check.value(new.pins[instance][pin]) != result_sim.value(result.pins[instance][pin])]
        if wrong:
            raise EcoError(f"the patched netlist differs from the new one at {len(wrong)} pins: {', '.join(wrong[:10])}")
        print("eco: the patched netlist matches the new one at every compared pin on fresh patterns")

        def word(name):
            return tcl_word(database_name(name, (new, routed)))

        with open(args.out, "w") as out:
            out.write(f"# written by flow/scripts/eco_cones.py from {args.new} and {args.routed}\n")
            out.write("set eco_registers {\n")
            for register in added:
                out.write(f"  {{{word(register)} {new.masters[register]} {word(templates[register])} "
                          f"{word(new.pins[register]['Q'])}}}\n")
            out.write("}\n")
            out.write("set eco_leaves {\n")
            for net, key in sorted(leaves.items()):
                kind = {"const": "constant", "port": "port", "net": "net"}.get(key.split(":", 1)[0], "pin")
                where = word(key.split(":", 1)[1]) if kind != "pin" else key
                if kind == "pin":
                    instance, pin = key.rsplit("/", 1)
                    where = f"{word(instance)} {pin}"
                out.write(f"  {{{word(net)} {kind} {where}}}\n")
            out.write("}\n")
            out.write("set eco_cells {\n")
            for instance in sorted(cells):
                connections = " ".join(f"{pin} {word(names[net])}" for pin, net in sorted(new.pins[instance].items()))
                out.write(f"  {{{word(eco_name(instance))} {new.masters[instance]} {{{connections}}}}}\n")
            for name, (master, pins) in sorted(joins.items()):
                connections = " ".join(f"{pin} {word(names[net])}" for pin, net in sorted(pins.items()))
                out.write(f"  {{{word(name)} {master} {{{connections}}}}}\n")
            out.write("}\n")
            out.write("set eco_endpoints {\n")
            for instance, pin in reconnect:
                net = targets.get((instance, pin), new.pins[instance][pin])
                out.write(f"  {{{word(instance)} {pin} {word(names[net])}}}\n")
            out.write("}\n")
    except EcoError as error:
        print(f"eco: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
