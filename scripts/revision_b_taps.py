#!/usr/bin/env python3
"""Revision B's read multiplexer input and address decoder nets in a routed netlist of the top."""

import argparse
import glob
import heapq
import importlib.util
import os
import random
import re
import sys
import time

CORE = "u_apb.u_core."
READ_BIT = 11
STATUS_WORD = 0x01
WORDS = 1024
FULL = (1 << WORDS) - 1

# State register encoding, as ppu_apb_core declares state_t
IDLE = 0
EXECUTE = 1

# Random patterns that look for a counterexample where ternary simulation
# leaves the register's input unknown
PATTERNS = 256


# Liberty

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expression():
        terms = [product()]
        while peek() in ("+", "|"):
            take()
            terms.append(product())
        return terms[0] if len(terms) == 1 else ("or", terms)

    # Two factors side by side are an AND
    def product():
        factors = [exclusive()]
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            factors.append(exclusive())
        return factors[0] if len(factors) == 1 else ("and", factors)

    def exclusive():
        operands = [factor()]
        while peek() == "^":
            take()
            operands.append(factor())
        return operands[0] if len(operands) == 1 else ("xor", operands)

    def factor():
        if peek() == "!":
            take()
            return ("not", factor())
        node = primary()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def primary():
        token = take()
        if token == "(":
            node = expression()
            if take() != ")":
                raise ValueError("unbalanced function " + text)
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        return ("var", token)

    node = expression()
    if position != len(tokens):
        raise ValueError("cannot read function " + text)
    return node


def evaluate(node, values, mask):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return mask if node[1] else 0
    if kind == "not":
        return evaluate(node[1], values, mask) ^ mask
    results = [evaluate(child, values, mask) for child in node[1]]
    value = results[0]
    for other in results[1:]:
        if kind == "and":
            value &= other
        elif kind == "or":
            value |= other
        else:
            value ^= other
    return value


class Cell:
    def __init__(self, name, sequential):
        self.name = name
        self.sequential = sequential
        self.inputs = []
        self.functions = {}
        self.tables = {}
        self.states = {}
        self.opaque = set()

    def drives(self, pin):
        return pin in self.functions or pin in self.states or pin in self.opaque


def read_liberty(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    raw = {}
    stack = []
    cell = pin = None
    words = []
    for match in re.finditer(r'"[^"]*"|[{};]|[^"{};]+', text):
        word = match.group(0)
        if word == "{":
            head = re.match(r"(\w+)\s*\((.*)\)$", "".join(words).strip(), re.S)
            words = []
            kind, argument = (head.group(1), head.group(2).strip().strip('"')) if head else ("", "")
            stack.append(kind)
            if stack == ["library", "cell"]:
                cell = raw[argument] = {"pins": {}, "sequential": False}
            elif stack == ["library", "cell", "pin"]:
                pin = cell["pins"].setdefault(argument, {})
            elif stack[:2] == ["library", "cell"] and len(stack) == 3 and kind in ("ff", "latch", "statetable"):
                cell["sequential"] = True
        elif word == "}":
            stack.pop()
            words = []
        elif word == ";":
            attribute = re.match(r"(\w+)\s*:\s*(.*)$", "".join(words).strip(), re.S)
            words = []
            if stack == ["library", "cell", "pin"] and attribute:
                pin[attribute.group(1)] = attribute.group(2).strip().strip('"')
        else:
            words.append(word)

    cells = {}
    for name, entry in raw.items():
        cell = cells[name] = Cell(name, entry["sequential"])
        cell.inputs = [p for p, a in entry["pins"].items() if a.get("direction") == "input"]
        size = 1 << len(cell.inputs)
        patterns = {p: sum(1 << m for m in range(size) if m >> i & 1) for i, p in enumerate(cell.inputs)}
        for pin_name, attributes in entry["pins"].items():
            if attributes.get("direction") != "output":
                continue
            function = attributes.get("function")
            if function is None or "three_state" in attributes:
                cell.opaque.add(pin_name)
            elif cell.sequential:
                if function in ("IQ", "IQN"):
                    cell.states[pin_name] = int(function == "IQN")
                else:
                    cell.opaque.add(pin_name)
            else:
                cell.functions[pin_name] = parse_function(function)
                cell.tables[pin_name] = evaluate(cell.functions[pin_name], patterns, (1 << size) - 1)
    return cells


# Netlist

def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, cells):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"(?m)^\s*//.*$", "", text)
        self.instances = {}
        self.outputs = set()
        modules = 0
        for statement in text.split(";"):
            statement = statement.strip()
            if statement.startswith("endmodule"):
                statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
            if keyword == "module":
                modules += 1
            elif keyword == "assign":
                sys.exit("revision_b_taps: %s has assign statements, which are not read" % path)
            elif keyword == "output":
                found = re.match(r"output\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\S+)$", statement)
                if found and found.group(1):
                    bits = sorted((int(found.group(1)), int(found.group(2))))
                    self.outputs |= {"%s[%d]" % (unescape(found.group(3)), b) for b in range(bits[0], bits[1] + 1)}
                elif found:
                    self.outputs.add(unescape(found.group(3)))
            elif keyword not in ("input", "inout", "wire"):
                found = re.match(r"(\S+)\s+(\\\S+|[^\s(]+)\s*\((.*)\)$", statement, re.S)
                if not found:
                    sys.exit("revision_b_taps: %s: cannot read '%s'" % (path, statement[:80]))
                pins = {}
                for connection in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^\s()]+)?\s*\)", found.group(3)):
                    if connection.group(2):
                        pins[connection.group(1)] = unescape(connection.group(2))
                self.instances[unescape(found.group(2))] = (cells.get(found.group(1)), pins)
        if modules != 1:
            sys.exit("revision_b_taps: %s holds %d modules, where a flat top has one" % (path, modules))

        # Pins of cells that the Liberty does not hold (the lanes, the SRAMs)
        # count as loads, so a net that only they drive starts a cone unknown.
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            for pin_name, net in pins.items():
                if cell and cell.drives(pin_name):
                    self.driver[net] = (name, pin_name)
                else:
                    self.loads.setdefault(net, []).append((name, pin_name))

        self.stems = {}
        for name, (cell, _) in self.instances.items():
            if cell and cell.sequential:
                self.stems.setdefault(name.split("$", 1)[0], []).append(name)

    def register(self, stem):
        names = self.stems.get(stem, [])
        if len(names) != 1:
            sys.exit("revision_b_taps: expected one register %s, found %s" % (stem, names or "none"))
        return names[0]

    def gate(self, net):
        """The combinational gate and output pin that drive a net, or None."""
        if net not in self.driver:
            return None
        instance, pin_name = self.driver[net]
        return (instance, pin_name) if pin_name in self.instances[instance][0].functions else None

    def cone(self, roots):
        """Nets driven by gates behind the roots, inputs first, and the nets
        where the cone starts (register, macro and port outputs)."""
        order = []
        starts = set()
        done = {"1'b0", "1'b1"}
        active = set()
        for root in roots:
            stack = [(root, False)]
            while stack:
                net, expanded = stack.pop()
                if expanded:
                    active.discard(net)
                    done.add(net)
                    order.append(net)
                    continue
                if net in done:
                    continue
                if net in active:
                    sys.exit("revision_b_taps: combinational loop through " + net)
                if self.gate(net) is None:
                    starts.add(net)
                    done.add(net)
                    continue
                active.add(net)
                stack.append((net, True))
                cell, pins = self.instances[self.driver[net][0]]
                stack += [(pins[p], False) for p in cell.inputs if pins.get(p) and pins[p] not in done]
        return order, starts

    def endpoints(self, net):
        """Register, macro and port pins that a net reaches through gates."""
        found = set()
        seen = {net}
        queue = [net]
        while queue:
            current = queue.pop()
            if current in self.outputs:
                found.add(current)
            for instance, pin_name in self.loads.get(current, []):
                cell, pins = self.instances[instance]
                if cell is None or not cell.functions:
                    found.add(instance + "/" + pin_name)
                    continue
                for output in cell.functions:
                    following = pins.get(output)
                    if following and following not in seen:
                        seen.add(following)
                        queue.append(following)
        return found


# Simulation
# Values are 0, 1 and None for unknown. A gate's output is known only where
# every assignment of its unknown inputs gives the same value, which is the
# exact ternary extension of the cell's function.

class Simulator:
    def __init__(self, netlist, order, starts):
        self.netlist = netlist
        self.starts = starts
        self.cache = {}
        self.gates = []
        self.index = {}
        self.fanout = {}
        for net in order:
            instance, output = netlist.driver[net]
            cell, pins = netlist.instances[instance]
            inputs = [(p, pins.get(p)) for p in cell.inputs]
            self.index[instance] = len(self.gates)
            for _, source in inputs:
                self.fanout.setdefault(source, []).append(len(self.gates))
            self.gates.append((net, instance, cell, output, inputs))

    def start_value(self, net, registers, high):
        """A start net's value with registers fixed by instance name, or None."""
        if net == "1'b0":
            return 0
        if net == "1'b1":
            return high
        if net in self.netlist.driver:
            instance, pin_name = self.netlist.driver[net]
            cell = self.netlist.instances[instance][0]
            if instance in registers and pin_name in cell.states:
                return high if registers[instance] ^ cell.states[pin_name] else 0
        return None

    def ternary(self, cell, output, inputs):
        key = (cell.name, output, inputs)
        if key not in self.cache:
            table = cell.tables[output]
            unknown = [i for i, v in enumerate(inputs) if v is None]
            base = sum(1 << i for i, v in enumerate(inputs) if v == 1)
            seen = set()
            for choice in range(1 << len(unknown)):
                minterm = base | sum(1 << i for j, i in enumerate(unknown) if choice >> j & 1)
                seen.add(table >> minterm & 1)
                if len(seen) == 2:
                    break
            self.cache[key] = seen.pop() if len(seen) == 1 else None
        return self.cache[key]

    def run(self, registers):
        values = {net: self.start_value(net, registers, 1) for net in self.starts | {"1'b0", "1'b1"}}
        for net, _, cell, output, inputs in self.gates:
            values[net] = self.ternary(cell, output, tuple(values[n] if n else None for _, n in inputs))
        return values

    def held(self, base, pin, value, target):
        """The target's value with one gate input held, from a run's values,
        evaluating only what the held input changes."""
        changed = {}
        first = self.index[pin[0]]
        heap = [first]
        queued = {first}
        while heap:
            position = heapq.heappop(heap)
            net, instance, cell, output, inputs = self.gates[position]
            values = tuple(value if (instance, p) == pin else changed[n] if n in changed else base[n] if n else None
                           for p, n in inputs)
            result = self.ternary(cell, output, values)
            if result != base[net]:
                changed[net] = result
                for following in self.fanout.get(net, []):
                    if following not in queued:
                        queued.add(following)
                        heapq.heappush(heap, following)
        return changed.get(target, base[target])

    def patterns(self, registers, pin, value, width, generator):
        """Two-valued simulation of many patterns at once, registers fixed
        and every other start random, with one gate input held."""
        mask = (1 << width) - 1
        values = {}
        for net in sorted(self.starts | {"1'b0", "1'b1"}):
            known = self.start_value(net, registers, mask)
            values[net] = generator.getrandbits(width) if known is None else known
        for net, instance, cell, output, inputs in self.gates:
            pins = {p: (mask if value else 0) if (instance, p) == pin else values[n] if n else generator.getrandbits(width)
                    for p, n in inputs}
            values[net] = evaluate(cell.functions[output], pins, mask)
        return values


# Address functions
# A function of command_addr[11:2] is a 1,024-bit integer whose bit w is its
# value at command_addr[11:2] = w, and aN names command_addr[N].

ADDRESS = {bit: sum(1 << w for w in range(WORDS) if w >> (bit - 2) & 1) for bit in range(2, 12)}


def support(function):
    bits = []
    for bit, vector in ADDRESS.items():
        step = 1 << (bit - 2)
        if ((function & vector) >> step) | ((function & ~vector & FULL) << step) != function:
            bits.append(bit)
    return bits


def literals(value, care):
    return " & ".join(("a%d" if value >> (b - 2) & 1 else "!a%d") % b for b in range(2, 12) if care >> (b - 2) & 1)


def single_cube(function, bits):
    """The function as one product of literals, or None."""
    ones = [w for w in range(WORDS) if function >> w & 1]
    care = sum(1 << (b - 2) for b in bits)
    if len(ones) << len(bits) != WORDS or any(w & care != ones[0] & care for w in ones):
        return None
    return (ones[0] & care, care)


def cover(function, bits):
    """A sum of products: prime implicants over the function's support, then
    a greedy cover."""
    care = sum(1 << (b - 2) for b in bits)
    minterms = {w & care for w in range(WORDS) if function >> w & 1}
    cubes = {(m, care) for m in minterms}
    primes = set()
    while cubes:
        merged = set()
        used = set()
        for value, mask in cubes:
            for b in bits:
                flag = 1 << (b - 2)
                if mask & flag and not value & flag and (value | flag, mask) in cubes:
                    merged.add((value, mask & ~flag))
                    used |= {(value, mask), (value | flag, mask)}
        primes |= cubes - used
        cubes = merged
    chosen = []
    left = set(minterms)
    while left:
        best = max(sorted(primes), key=lambda c: sum(1 for m in left if m & c[1] == c[0]))
        chosen.append(best)
        left = {m for m in left if m & best[1] != best[0]}
    return chosen


def describe(function):
    if function in (0, FULL):
        return str(int(function == FULL))
    bits = support(function)
    cube = single_cube(function, bits)
    if cube:
        return literals(*cube)
    cube = single_cube(FULL ^ function, bits)
    if cube:
        return "!(%s)" % literals(*cube)

    def text(terms):
        parts = [literals(v, m) for v, m in terms]
        return parts[0] if len(parts) == 1 else " | ".join("(%s)" % p if "&" in p else p for p in parts)

    terms = cover(function, bits)
    inverse = cover(FULL ^ function, bits)
    return "!(%s)" % text(inverse) if len(inverse) < len(terms) else text(terms)


def exact_sets(items, size):
    """Sets of this many items whose words meet in the status word alone and
    from which no item can be left out. Each item is a pair of a key and the
    words where it holds, the status word among them."""
    target = 1 << STATUS_WORD
    found = []

    def meet(chosen):
        common = FULL
        for index in chosen:
            common &= items[index][1]
        return common

    def search(start, chosen, common):
        if len(chosen) == size:
            if common == target and all(meet([i for i in chosen if i != j]) != target for j in chosen):
                found.append([items[i][0] for i in chosen])
            return
        for index in range(start, len(items)):
            narrower = common & items[index][1]
            if narrower != common:
                search(index + 1, chosen + [index], narrower)

    search(0, [], FULL)
    return found


def present_choice(grade):
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "flow", "revision_b.py")
    specification = importlib.util.spec_from_file_location("revision_b", path)
    module = importlib.util.module_from_spec(specification)
    specification.loader.exec_module(module)
    if grade not in module.READ:
        sys.exit("revision_b_taps: flow/revision_b.py has no READ entry for " + grade)
    return module.READ[grade]


def default_liberty():
    root = os.environ.get("PDK_ROOT", "/opt/pdk")
    found = glob.glob(os.path.join(root, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lib",
                                   "sg13g2_stdcell_slow_1p08V_125C.lib"))
    if not found:
        sys.exit("revision_b_taps: no sg13g2 standard-cell Liberty under " + root)
    return found[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="routed netlist of the top")
    parser.add_argument("--liberty", help="standard-cell Liberty, by default the kit's slow corner")
    parser.add_argument("--check", metavar="GRADE", help="check this grade's READ entry in flow/revision_b.py")
    parser.add_argument("--pins", metavar="FILE", help="write the listed pins to FILE for scripts/revision_b_slack.tcl")
    parser.add_argument("--more", type=int, default=1,
                        help="also list decoder sets of up to this many nets above the smallest (default 1)")
    arguments = parser.parse_args()
    started = time.time()

    liberty = arguments.liberty or default_liberty()
    netlist = Netlist(arguments.netlist, read_liberty(liberty))
    present = present_choice(arguments.check) if arguments.check else None
    print("netlist  " + arguments.netlist)
    print("liberty  " + liberty)

    # Registers of the APB core
    address = {bit: netlist.register(CORE + "command_addr[%d]" % bit) for bit in range(2, 12)}
    write = netlist.register(CORE + "command_write")
    state = [netlist.register(CORE + "state[%d]" % bit) for bit in range(2)]
    rdata = [netlist.register(CORE + "rdata[%d]" % bit) for bit in range(32)]
    data = [netlist.instances[name][1].get("D") for name in rdata]
    if None in data:
        sys.exit("revision_b_taps: a read data register has no D connection")
    register = rdata[READ_BIT]
    target = data[READ_BIT]

    def fixed(state_value, held=None):
        values = {state[0]: state_value & 1, state[1]: state_value >> 1 & 1}
        if state_value == EXECUTE:
            values.update({address[bit]: STATUS_WORD >> (bit - 2) & 1 for bit in range(2, 12)})
            values[write] = 0
        if held is not None:
            values[register] = held
        return values

    # Inputs of the read multiplexer for STATUS[11]
    # A pin qualifies where holding it at 0 in a STATUS read loads 1, the
    # read loads 0 without it, and in IDLE the register keeps its value with
    # the pin at 0 or 1. The read knows the command and state registers, IDLE
    # the state register and the register's own output, and every other
    # register is unknown.
    order, starts = netlist.cone([target])
    simulator = Simulator(netlist, order, starts)
    level = {target: 1}
    for net in reversed(order):
        cell, pins = netlist.instances[netlist.driver[net][0]]
        for p in cell.inputs:
            if netlist.gate(pins.get(p)):
                level[pins[p]] = min(level.get(pins[p], 99), level[net] + 1)
    read = simulator.run(fixed(EXECUTE))
    idle = {held: simulator.run(fixed(IDLE, held)) for held in (0, 1)}
    loaded = read[target]
    print()
    print("Inputs of the read multiplexer for STATUS[%d], %d gates behind %s/D" % (READ_BIT, len(order), register))
    print("A STATUS read in EXECUTE loads %s with no pin held; in IDLE the register holds %s." % (
        "X" if loaded is None else loaded,
        "its value" if all(idle[h][target] == h for h in (0, 1)) else "X"))

    generator = random.Random(1)
    results = []
    for net, instance, cell, output, inputs in simulator.gates:
        for pin_name, _ in inputs:
            pin = (instance, pin_name)
            set_bit = simulator.held(read, pin, 0, target)
            kept = [simulator.held(idle[h], pin, value, target) for h in (0, 1) for value in (0, 1)]
            kept = [None if k is None else k == h for k, h in zip(kept, (0, 0, 1, 1))]
            if set_bit == 0 or loaded == 1 or False in kept:
                verdict = "refuted"
            elif set_bit is None:
                ones = simulator.patterns(fixed(EXECUTE), pin, 0, PATTERNS, generator)[target]
                verdict = "refuted" if ones != (1 << PATTERNS) - 1 else "undecided"
            else:
                verdict = "undecided" if loaded is None or None in kept else "proved"
            shared = []
            if verdict != "refuted":
                shared = sorted(netlist.endpoints(net) - {register + "/D"})
            results.append({"pin": instance + "/" + pin_name, "cell": cell.name, "level": level[net],
                            "verdict": verdict, "set": set_bit, "kept": kept, "shared": shared})

    listed = sorted((r for r in results if r["verdict"] != "refuted"),
                    key=lambda r: (r["verdict"], r["level"], r["pin"]))
    print("  %-30s %-16s %5s  %-16s %-18s %s" % ("pin", "cell", "level", "read, pin at 0", "idle, pin at 0/1", "verdict"))
    for r in listed:
        mark = "  (READ)" if present and r["pin"] == present["input"] else ""
        print("  %-30s %-16s %5d  %-16s %-18s %s%s%s" % (
            r["pin"], r["cell"], r["level"], "D = " + ("X" if r["set"] is None else str(r["set"])),
            "D = Q" if all(r["kept"]) else "X", r["verdict"], ", shared" if r["shared"] else "", mark))
        if r["shared"]:
            print("      also reaches " + ", ".join(r["shared"][:4]) + (" and %d more" % (len(r["shared"]) - 4)
                                                                       if len(r["shared"]) > 4 else ""))
    counts = {}
    for r in results:
        counts[r["verdict"]] = counts.get(r["verdict"], 0) + 1
    shared = sum(1 for r in listed if r["shared"])
    print("  %s, of %d gate inputs%s" % (", ".join("%d %s" % (counts.get(k, 0), k)
                                                   for k in ("proved", "undecided", "refuted")), len(results),
                                         "; %d of those listed also reach other pins" % shared if shared else ""))

    # Decoder nets
    # Nets of the read multiplexer driven by gates whose cone starts at the
    # command_addr registers alone, evaluated at every address.
    order, _ = netlist.cone(data)
    known = {"1'b0": 0, "1'b1": FULL}
    for bit, name in address.items():
        cell, pins = netlist.instances[name]
        for pin_name, inverted in cell.states.items():
            if pins.get(pin_name):
                known[pins[pin_name]] = ADDRESS[bit] ^ (FULL if inverted else 0)
    decoders = {}
    for net in order:
        instance, output = netlist.driver[net]
        cell, pins = netlist.instances[instance]
        values = {p: known.get(pins.get(p)) for p in cell.inputs}
        if None not in values.values():
            known[net] = decoders[instance + "/" + output] = evaluate(cell.functions[output], values, FULL)

    functions = {}
    for pin, function in decoders.items():
        if function not in (0, FULL):
            functions.setdefault(function, []).append(pin)
    rows = []
    for function, pins in functions.items():
        role = "pos" if function >> STATUS_WORD & 1 else "neg"
        rows.append((role, len(support(function)), describe(function), sorted(pins), function))
    rows.sort(key=lambda r: r[:3])
    print()
    print("Decoder nets of the read multiplexer, by function of command_addr[11:2]")
    print("%d nets with %d functions. A pos net is 1 at word 0x%02x and a neg net 0." % (
        sum(len(r[3]) for r in rows), len(rows), STATUS_WORD))
    for role, _, text, pins, _ in rows:
        print("  %s  %-44s %s" % (role, text, " ".join(pins)))

    # Decoder sets
    items = [((role, pins, function), function if role == "pos" else FULL ^ function)
             for role, _, _, pins, function in rows]
    wanted = None
    if present:
        wanted = {(role, decoders.get(pin)) for role in ("pos", "neg") for pin in present[role]}
    smallest = next((size for size in range(1, 7) if exact_sets(items, size)), None)
    print()
    if smallest is None:
        print("No set of up to 6 decoder nets has an AND of exactly command_addr[11:2] == 1.")
    else:
        print("Decoder sets whose AND is exactly command_addr[11:2] == 1, from %d nets" % smallest)
        for size in range(smallest, smallest + arguments.more + 1):
            for chosen in exact_sets(items, size):
                names = ["%s %s" % (role, pins[0]) + (" (or %s)" % ", ".join(pins[1:]) if len(pins) > 1 else "")
                         for role, pins, _ in chosen]
                mark = "  (READ)" if wanted and {(r, f) for r, _, f in chosen} == wanted else ""
                print("  %d  %s%s" % (size, "  &  ".join(names), mark))

    # Present choice
    failed = False
    if present:
        print()
        print("READ entry for %s in flow/revision_b.py" % arguments.check)
        entry = [r for r in results if r["pin"] == present["input"]]
        verdict = entry[0]["verdict"] + (", shared" if entry[0]["shared"] else "") if entry \
            else "not an input of the cone of %s/D" % register
        print("  input %s: %s" % (present["input"], verdict))
        failed |= verdict != "proved"
        common = FULL
        for role in ("pos", "neg"):
            for pin in present[role]:
                function = decoders.get(pin)
                if function is None:
                    print("  %s %s: not a decoder net of the read multiplexer" % (role, pin))
                    failed = True
                    continue
                actual = "pos" if function >> STATUS_WORD & 1 else "neg"
                print("  %s %s: %s%s" % (role, pin, describe(function), "" if actual == role else ", but a " + actual + " net"))
                failed |= actual != role
                common &= function if role == "pos" else FULL ^ function
        exact = common == 1 << STATUS_WORD
        print("  their AND is %s" % ("exactly command_addr[11:2] == 1" if exact
                                     else "1 at %d words" % bin(common).count("1")))
        failed |= not exact

    if arguments.pins:
        with open(arguments.pins, "w") as handle:
            for r in listed:
                handle.write("input %s\n" % r["pin"])
            for role, _, _, pins, _ in rows:
                for pin in pins:
                    handle.write("%s %s\n" % (role, pin))

    print()
    print("revision_b_taps: %.1f s" % (time.time() - started))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
