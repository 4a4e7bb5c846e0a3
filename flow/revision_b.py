#!/usr/bin/env python3
"""Change file of revision B, written from the revision A layout of the top.

Revision B makes STATUS[11] a sticky flag of events dropped at the buffer
and sets REVISION to 1, by rewiring spare cells and the revision cells only.
The logic is fixed below. The layout decides which spare cell takes each
gate: the nearest group with a free cell that can do the gate's function.
"""

import argparse
import itertools
import math
import re
import sys

# Design pins that the change reads or drives
BUFFER = "u_event_buffer.dropped[{}]$_DFF_PP0_"
CORE = "u_apb.u_core."
ADDRESS = CORE + "command_addr[{}]$_DFFE_PP_/Q"
WRITE = CORE + "command_write$_DFFE_PP_/Q"
STATE_HIGH = CORE + "state[1]$_DFFE_PP0P_/Q"
PERIOD_WRITE = CORE + "period_write$_DFF_PP0_/Q"
CORE_RESET = CORE + "period_write$_DFF_PP0_/RESET_B"
REVISION_LOW = CORE + "u_revision.low[0]"
REVISION_HIGH = CORE + "u_revision.high[0]"

# Where the flag enters the read data, for each grade's netlist
# Bit 11 of the read data register takes the read multiplexer's output
# through the register's hold gate. A read of STATUS with the flag set holds
# one input of the multiplexer's last gates at 0, one with slack to spare:
#   g115: rdata[11]/D takes the nand4 _17728_ five gates back, whose D
#         input (+3.47 ns at the slow corner, the most that any such input
#         has) held low sets the bit;
#   g125: rdata[11]/D takes the nand4 _17642_ six gates back, whose D
#         input (+2.91 ns, the most that any such input has) held low sets
#         the bit.
# The address word 0x01 of the global region (command_addr[11:2] = 1) is
# taken from decoder nets that the read multiplexer already has, so that the
# condition is a few gates in one group. Each is named by its driver's pin,
# with what it reads (aN for command_addr[N]), and whether it is the term
# itself (pos) or its complement (neg):
#   g115: _17117_/Y = !(a2 & !a3 & !a4 & !a5) (neg), rebuffer18937/Y =
#         !a6 & !a7 (pos), rebuffer16127/Y = !a8 & !a9 & !a10 & !a11 (pos);
#   g125: _16959_/Y = !(a2 & !a3 & !a4 & !a5) (neg), rebuffer23684/Y =
#         !a6 & !a7 (pos), rebuffer23590/Y = !a8 & !a9 & !a10 & !a11 (pos).
# The names are those of the routed top. The release grade's change starts
# from its hold ECO, which only adds hold buffers and resizes cells, so
# they hold there too.
# The multiplexer's nets that read a8 to a11 have only +0.5 to +0.7 ns at
# the slow corner, and the change's wire and gate input on a weak one slow
# every read path through it: at g115 the nand2_1 remap15371, which
# alone gives a6 to a11, lost 0.6 ns and left rdata[12] +0.04 ns. So the
# term for a8 to a11 comes from an inv_4 (g115, +0.51 ns) or inv_8 (g125,
# +0.57 ns), and the other two from x1 and x2 gates with over 1.2 ns.
READ = {
    "g115": {"input": "_17728_/D", "neg": ["_17117_/Y"], "pos": ["rebuffer18937/Y", "rebuffer16127/Y"]},
    "g125": {"input": "_17642_/D", "neg": ["_16959_/Y"], "pos": ["rebuffer23684/Y", "rebuffer23590/Y"]},
}


def pin(path):
    return "pin:" + path


# Gates: name, function, inputs, and the place to look for a group: an
# anchor named in ANCHORS, or by default the middle of the gate's inputs.
# Inputs are design pins or other gates' names.
GATES = [
    # Any event dropped in this cycle (DROPPED's increment not zero): each
    # pair of bits where copies of the two come nearest ("pair"), which is at
    # the counters' adders or at the registers themselves
    ("drop01", "nor2", [pin(BUFFER.format(0) + "/Q"), pin(BUFFER.format(1) + "/Q")], "pair"),
    ("drop23", "nor2", [pin(BUFFER.format(2) + "/Q"), pin(BUFFER.format(3) + "/Q")], "pair"),
    ("drop45", "nor2", [pin(BUFFER.format(4) + "/Q"), pin(BUFFER.format(5) + "/Q")], "pair"),
    ("drop67", "nor2", [pin(BUFFER.format(6) + "/Q"), pin(BUFFER.format(7) + "/Q")], "pair"),
    ("drop89", "nor2", [pin(BUFFER.format(8) + "/Q"), pin(BUFFER.format(9) + "/Q")], "pair"),
    # The next three gates' inputs are paired by place (see main)
    ("drop03", "nand2", ["drop01", "drop23"]),
    ("drop47", "nand2", ["drop45", "drop67"]),
    ("none07", "nor2", ["drop03", "drop47"]),
    ("dropped", "nand2", ["none07", "drop89"]),
    ("dropping", "flop", ["dropped", pin(CORE_RESET)]),

    # Sticky flag beside the PERIOD write strobe, cleared by it and by the
    # core reset; the registered drops come up the strip through buffers
    # ("strip" gates are made by strip_buffers below)
    ("held", "nor2", ["flag", "strip"], "apb"),
    ("flag_next", "nor2", ["held", pin(PERIOD_WRITE)], "apb"),
    ("flag", "flop", ["flag_next", pin(CORE_RESET)], "apb"),
    ("flag_low", "inv", ["flag"], "apb"),

]

# Drops travel at most this far between buffers up the strip (um)
STRIP_STEP = 550.0
# A spare gate drives another at most this far (um); further, its output
# goes through spare buffers no further apart than STRIP_STEP, the first
# beside it. An x1 NOR2 over 620 um gave 2.9 ns of edge at the slow corner,
# against 2.5 ns.
GATE_REACH = 450.0

# Spare cells that can do each function: kind, input pins in order, output
# pin, and pins to tie high instead of low
CELLS = {
    "nor2": [("nor2", ["A", "B"], "Y", []), ("oai21", ["A1", "A2"], "Y", ["B1"])],
    "nand2": [("nand2", ["A", "B"], "Y", []), ("aoi21", ["A1", "A2"], "Y", [])],
    "inv": [("inv", ["A"], "Y", []), ("xor2", ["A"], "X", ["B"])],
    "buf": [("buf", ["A"], "X", [])],
    "aoi21": [("aoi21", ["A1", "A2", "B1"], "Y", [])],
    "flop": [("flop", ["D", "RESET_B"], "Q", [])],
    # held low while S is high (A1 on its tie-low), or while S is low (A0)
    "mux_low": [("mux2", ["A0", "S"], "X", [])],
    "mux_pass": [("mux2", ["A1", "S"], "X", [])],
}


def unescape(name):
    return name.replace("\\", "")


HELD = ("Metal5", "TopMetal1", "TopMetal2", "Via4", "TopVia1", "TopVia2")
MAX_FANOUT = 8
# A copy with wires on the upper masks is taken only where it is this much
# nearer (um) than one without
HELD_DETOUR = 100.0
# A pair gate's point counts this share of its distance from the drop bits'
# loads (the counters), so that the drops are combined where every bit's
# copies meet. Pairs taken where the two registers stand put two of them at
# the band and two 2 mm away at the north end, when the placer had moved
# two of the ten registers there, and the tree's path into its flop ran
# 9.8 ns.
DROP_PULL = 0.5


def read_def(path):
    """Places and masters of the instances, and the pins and routing layers of every net."""
    places = {}
    masters = {}
    nets = {}
    layers = {}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS"):
                section = "nets"
            elif line.startswith("END "):
                section = None
            elif section == "components":
                match = re.match(r"\s*- (\S+) (\S+) .*\( (-?\d+) (-?\d+) \)", line)
                if match:
                    name = unescape(match.group(1))
                    places[name] = (int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0)
                    masters[name] = match.group(2)
            elif section == "nets":
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    current = unescape(match.group(1))
                    nets[current] = []
                    layers[current] = set()
                words = line.split()
                for index, word in enumerate(words):
                    if word in ("ROUTED", "NEW", "FIXED") and index + 1 < len(words):
                        layers[current].add(words[index + 1])
                    elif word.startswith(("Via", "TopVia")):
                        layers[current].add(word.split("_")[0])
                if "ROUTED" not in line and "NEW" not in line:
                    nets[current] += [(unescape(i), p) for i, p in re.findall(r"\( (\S+) (\S+) \)", line)
                                      if not re.match(r"^[-\d*]+$", i)]
    return places, masters, nets, layers


def copies(net, nets, masters, pin_index):
    """Nets that carry the same signal: from the root above any buffers or
    inverter pairs that drive this net, every net that buffers or inverter
    pairs drive, each with the pin that drives it."""
    def kind(instance):
        master = masters.get(instance, "")
        return "buf" if master.startswith("sg13g2_buf_") else "inv" if master.startswith("sg13g2_inv_") else None

    def driver(name):
        found = [(i, p) for i, p in nets[name] if p in ("X", "Y") and kind(i)]
        return found[0] if found else (None, None)

    for _ in range(50):
        instance, _pin = driver(net)
        if instance is None or (instance, "A") not in pin_index:
            break
        above = pin_index[(instance, "A")]
        if kind(instance) == "buf":
            net = above
            continue
        second, _pin = driver(above)
        if second is None or kind(second) != "inv" or (second, "A") not in pin_index:
            break
        net = pin_index[(second, "A")]
    found = [(net, None, 0)]
    seen = {net}
    for current, _, parity in found:
        for instance, pin_name in nets[current]:
            if pin_name != "A" or not kind(instance):
                continue
            output = pin_index.get((instance, "X" if kind(instance) == "buf" else "Y"))
            if output and output not in seen:
                seen.add(output)
                found.append((output, instance + ("/X" if kind(instance) == "buf" else "/Y"),
                              parity ^ (kind(instance) == "inv")))
    return [(name, drive) for name, drive, parity in found if parity == 0]


def centre_of(points):
    points = sorted(points)
    xs = sorted(x for x, _ in points)
    ys = sorted(y for _, y in points)
    return (xs[len(xs) // 2], ys[len(ys) // 2])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="the revision A layout of the top")
    parser.add_argument("--grade", required=True, choices=sorted(READ))
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    places, masters, nets, layers = read_def(arguments.layout)
    pin_index = {}
    for name, pins in nets.items():
        for pin in pins:
            pin_index[pin] = name
    notes = []

    def net_of(path):
        instance, pin_name = path.rsplit("/", 1)
        if (instance, pin_name) not in pin_index:
            sys.exit("revision_b: no net on " + path)
        return pin_index[(instance, pin_name)]

    def tap(signal, centre):
        """A pin on the copy of a signal nearest the gate, with room under
        the fanout limit, and keeping off nets with wires on the upper masks
        where another copy is within HELD_DETOUR."""
        net = net_of(signal[4:])
        best = None
        for name, driver in copies(net, nets, masters, pin_index):
            points = [places[i] for i, _ in nets[name] if i in places]
            distance = min(math.dist(point, centre) for point in points) if points else 1e9
            held = bool(layers[name] & set(HELD))
            full = len(nets[name]) - 1 >= MAX_FANOUT
            key = (full, distance + (HELD_DETOUR if held else 0.0))
            if best is None or key < best[0]:
                best = (key, name, driver, held)
        (full, _), name, driver, held = best
        if full:
            notes.append("# %s: every copy drives %d loads already" % (signal[4:], MAX_FANOUT))
        if held:
            notes.append("# %s: the copy taken has wires on %s" % (signal[4:], " ".join(sorted(layers[name] & set(HELD)))))
        if driver is None:
            return signal
        return "pin:" + driver

    groups = {}
    for name in places:
        match = re.match(r"(spare_g\d+)_(\w+?)_(\d+)$", name)
        if match:
            groups.setdefault(match.group(1), {}).setdefault(match.group(2), []).append(name)
    if not groups:
        sys.exit("revision_b: no spare groups in " + arguments.layout)
    centres = {}
    for group, cells in groups.items():
        points = [places[name] for kind in cells.values() for name in kind]
        centres[group] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    # Anchors: where the drop bits meet (their loads, buffers and scan
    # inputs left out), the APB core's command registers, and the read
    # multiplexer's gate
    read = READ[arguments.grade]
    read_input = read["input"]
    read_instance = read_input.rsplit("/", 1)[0]
    decoders = [path.rsplit("/", 1)[0] for path in read["neg"] + read["pos"]]
    for instance in [read_instance] + decoders:
        if instance not in places:
            sys.exit("revision_b: no instance " + instance)
    drop_loads = []
    for bit in range(10):
        for name, _ in copies(net_of(BUFFER.format(bit) + "/Q"), nets, masters, pin_index):
            drop_loads += [places[i] for i, p in nets[name]
                           if i in places and p not in ("SCD", "Q", "X", "Y")
                           and not masters.get(i, "").startswith(("sg13g2_buf_", "sg13g2_inv_"))]
    command = [ADDRESS.format(bit) for bit in range(2, 12)] + [WRITE, PERIOD_WRITE]
    for path in command:
        if path.rsplit("/", 1)[0] not in places:
            sys.exit("revision_b: no instance " + path)
    anchors = {
        "drops": centre_of(drop_loads),
        "apb": centre_of([places[path.rsplit("/", 1)[0]] for path in command]),
        "read": places[read_instance],
        "decode": centre_of([places[instance] for instance in decoders]),
    }

    def nearest_pair(signals):
        """The middle of the nearest two pins on copies of two signals, a copy
        with wires on the upper masks counting HELD_DETOUR further, and the
        middle's distance from the drops' anchor counting DROP_PULL of it."""
        options = []
        for signal in signals:
            points = []
            for name, _ in copies(net_of(signal[4:]), nets, masters, pin_index):
                if len(nets[name]) - 1 >= MAX_FANOUT:
                    continue
                extra = HELD_DETOUR / 2 if layers[name] & set(HELD) else 0.0
                points += [(places[i], extra) for i, _ in nets[name] if i in places]
            if not points:
                sys.exit("revision_b: no copy of %s with room" % signal[4:])
            options.append(points)
        def cost(pair):
            (a, extra_a), (b, extra_b) = pair
            middle = ((a[0] + b[0]) / 2, (a[1] + b[1]) / 2)
            return math.dist(a, b) + extra_a + extra_b + DROP_PULL * math.dist(middle, anchors["drops"])
        (a, extra_a), (b, extra_b) = min(((p, q) for p in options[0] for q in options[1]), key=cost)
        return ((a[0] + b[0]) / 2, (a[1] + b[1]) / 2)

    taken = set()
    placed = {}
    functions = {}
    names = []
    edits = []

    def build(name, function, inputs, target):
        choice = None
        for group in sorted(groups, key=lambda g: math.dist(centres[g], target)):
            for kind, pins, output, high in CELLS[function]:
                free = [cell for cell in groups[group].get(kind, []) if cell not in taken]
                if free:
                    choice = (group, free[0], pins, output, high)
                    break
            if choice:
                break
        if choice is None:
            sys.exit("revision_b: no free spare cell for " + name)
        group, cell, pins, output, high = choice
        taken.add(cell)
        placed[name] = centres[group]
        functions[name] = function
        names.append(name)
        # Inputs from spare gates beyond GATE_REACH come through buffers
        inputs = list(inputs)
        for index, signal in enumerate(inputs):
            source = aliases.get(signal, signal)
            if source not in placed or functions.get(source) in ("buf", "flop"):
                continue
            start, end = placed[source], centres[group]
            distance = math.dist(start, end)
            if distance <= GATE_REACH:
                continue
            steps = math.ceil(distance / STRIP_STEP)
            previous = source
            for step in range(steps):
                point = (start[0] + (end[0] - start[0]) * step / steps, start[1] + (end[1] - start[1]) * step / steps)
                hop = "%s_hop_%d" % (source, step + 1)
                build(hop, "buf", [previous], point)
                previous = hop
            inputs[index] = previous
        edits.append("")
        edits.append("# %s = %s(%s) in %s" % (name, function, ", ".join(inputs), cell))
        edits.append("connect %s/%s revb_%s" % (cell, output, name))
        for pin_name, signal in zip(pins, inputs):
            edits.append("disconnect %s/%s" % (cell, pin_name))
            if signal == "read_input_old":
                signal = "pin:" + read_input
            elif signal.startswith("exact:"):
                signal = "pin:" + signal[6:]
            elif signal.startswith("pin:"):
                signal = tap(signal, centres[group])
            else:
                signal = "revb_" + aliases.get(signal, signal)
            edits.append("connect %s/%s %s" % (cell, pin_name, signal))
        for pin_name in high:
            edits.append("disconnect %s/%s" % (cell, pin_name))
            edits.append("connect %s/%s %s_tiehi_0_out" % (cell, pin_name, group))

    aliases = {}
    override = {}
    for gate in GATES:
        name, function, inputs = gate[:3]
        # The five pair gates of the drops are combined nearest first: the
        # two pairs of them that lie closest, then the one left over, so
        # that no x1 gate of the tree drives a wire across the band twice.
        if name == "drop03":
            firsts = ["drop01", "drop23", "drop45", "drop67", "drop89"]
            best = None
            for a, b, c, d in itertools.permutations(firsts, 4):
                if a > b or c > d or a > c:
                    continue
                odd = [x for x in firsts if x not in (a, b, c, d)][0]
                middle_1 = [(placed[a][i] + placed[b][i]) / 2 for i in (0, 1)]
                middle_2 = [(placed[c][i] + placed[d][i]) / 2 for i in (0, 1)]
                middle = [(middle_1[i] + middle_2[i]) / 2 for i in (0, 1)]
                cost = math.dist(placed[a], placed[b]) + math.dist(placed[c], placed[d]) \
                    + math.dist(middle_1, middle_2) + math.dist(middle, placed[odd])
                if best is None or cost < best[0]:
                    best = (cost, [a, b], [c, d], odd)
            override = {"drop03": best[1], "drop47": best[2], "dropped": ["none07", best[3]]}
        inputs = override.get(name, inputs)
        if len(gate) > 3 and gate[3] == "pair":
            target = nearest_pair(inputs)
        elif len(gate) > 3:
            target = anchors[gate[3]]
        else:
            sources = []
            for signal in inputs:
                if signal.startswith(("pin:", "exact:")) and not signal.endswith("/RESET_B"):
                    sources.append(places[signal.split(":", 1)[1].rsplit("/", 1)[0]])
                elif signal in placed:
                    sources.append(placed[signal])
            if not sources:
                sys.exit("revision_b: gate %s has no placed input" % name)
            target = (sum(x for x, _ in sources) / len(sources), sum(y for _, y in sources) / len(sources))
        build(name, function, inputs, target)

        # The registered drops go up the strip through buffers no further
        # apart than STRIP_STEP
        if name == "dropping":
            start, end = placed["dropping"], anchors["apb"]
            steps = max(1, math.ceil(math.dist(start, end) / STRIP_STEP))
            previous = "dropping"
            for step in range(1, steps):
                point = (start[0] + (end[0] - start[0]) * step / steps, start[1] + (end[1] - start[1]) * step / steps)
                build("strip_%d" % step, "buf", [previous], point)
                previous = "strip_%d" % step
            aliases["strip"] = previous

    # STATUS read with the flag set: the decoder nets, no write, state[1]
    # low and the flag, as one AND of NOR2 and NAND2 gates near the
    # decoders: pairs of complements go into a NOR2, pairs of terms into a
    # NAND2, and an inverter where one of each is left. The last gate gives
    # the condition or its complement, and the multiplexer input is held low
    # accordingly.
    negative = ["pin:" + WRITE] + ["exact:" + path for path in read["neg"][:1]] + ["pin:" + STATE_HIGH, "flag_low"] \
        + ["exact:" + path for path in read["neg"][1:]]
    positive = ["exact:" + path for path in read["pos"]]
    count = 0
    while len(negative) + len(positive) > 1:
        count += 1
        name = "status_%d" % count
        if len(negative) >= 2:
            build(name, "nor2", negative[:2], anchors["decode"])
            negative = negative[2:]
            positive.append(name)
        elif len(positive) >= 2:
            build(name, "nand2", positive[:2], anchors["decode"])
            positive = positive[2:]
            negative.append(name)
        else:
            build(name, "inv", negative, anchors["decode"])
            negative = []
            positive.append(name)
    # The condition goes to the multiplexer through buffers no further apart
    # than STRIP_STEP, the first beside the last gate
    final = (positive + negative)[0]
    start, end = placed[final], anchors["read"]
    steps = max(1, math.ceil(math.dist(start, end) / STRIP_STEP))
    previous = final
    for step in range(steps):
        point = (start[0] + (end[0] - start[0]) * step / steps, start[1] + (end[1] - start[1]) * step / steps)
        build("status_flag_%d" % (step + 1), "buf", [previous], point)
        previous = "status_flag_%d" % (step + 1)
    build("read_input", "mux_low" if positive else "mux_pass", ["read_input_old", previous], anchors["read"])

    # The read multiplexer's input takes the held copy
    edits += ["", "# The read multiplexer input " + read_input, "disconnect " + read_input,
              "connect %s revb_read_input" % read_input]

    # REVISION bit 0 moves to its tie-high cell
    loads = [(instance, pin_name) for instance, pin_name in nets.get(REVISION_LOW, []) if not instance.endswith(".u_low")]
    if not loads or REVISION_HIGH not in nets:
        sys.exit("revision_b: cannot find the loads of " + REVISION_LOW)
    edits += ["", "# REVISION[0] reads its tie-high cell"]
    for instance, pin_name in loads:
        edits.append("disconnect %s/%s" % (instance, pin_name))
        edits.append("connect %s/%s %s" % (instance, pin_name, REVISION_HIGH))

    lines = ["# Revision B, metal-only, written by flow/revision_b.py from " + arguments.layout]
    lines += notes
    lines += ["# anchor %s at %.1f %.1f" % (key, x, y) for key, (x, y) in sorted(anchors.items())]
    lines += [""] + ["net revb_" + name for name in names] + edits
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("revision_b: %d gates in %d spare groups, written to %s" % (
        len(names), len({c.rsplit("_", 2)[0] for c in taken}), arguments.output))


if __name__ == "__main__":
    main()
