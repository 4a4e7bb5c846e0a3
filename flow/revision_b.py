#!/usr/bin/env python3
"""Change file of revision B, written from the revision A layout of the top.

Revision B makes STATUS[11] a sticky flag of events dropped at the buffer
and sets REVISION to 1, by rewiring spare cells and the revision cells only.
The logic is fixed below. The layout decides which spare cell takes each
gate: the nearest group with a free cell that can do the gate's function.
"""

import argparse
import math
import re
import sys

# Design pins that the change reads or drives
BUFFER = "u_event_buffer.dropped[{}]$_DFF_PP0_/Q"
CORE = "u_apb.u_core."
ADDRESS = CORE + "command_addr[{}]$_DFFE_PP_/Q"
READ_DATA = CORE + "rdata[11]$_DFFE_PP_/D"
PERIOD_WRITE = CORE + "period_write$_DFF_PP0_/Q"
CORE_RESET = CORE + "period_write$_DFF_PP0_/RESET_B"
REVISION_LOW = CORE + "u_revision.low[0]"
REVISION_HIGH = CORE + "u_revision.high[0]"


def pin(path):
    return "pin:" + path


# Gates: name, function, inputs, and optionally the place to look for a group,
# as x and y in um or an instance to stand near. Inputs are design pins or
# other gates' names. The drops are registered once near the event buffer,
# since the path up the strip to the flag is 3.5 mm long.
STRIP_X = 1737.6
GATES = [
    # Any event dropped in this cycle: DROPPED's increment is not zero
    ("drop01", "nor2", [pin(BUFFER.format(0)), pin(BUFFER.format(1))]),
    ("drop23", "nor2", [pin(BUFFER.format(2)), pin(BUFFER.format(3))]),
    ("drop45", "nor2", [pin(BUFFER.format(4)), pin(BUFFER.format(5))]),
    ("drop67", "nor2", [pin(BUFFER.format(6)), pin(BUFFER.format(7))]),
    ("drop89", "nor2", [pin(BUFFER.format(8)), pin(BUFFER.format(9))]),
    ("drop03", "nand2", ["drop01", "drop23"]),
    ("drop47", "nand2", ["drop45", "drop67"]),
    ("none07", "nor2", ["drop03", "drop47"]),
    ("dropped", "nand2", ["none07", "drop89"]),
    ("dropping", "flop", ["dropped", pin(CORE_RESET)]),

    # Up the east strip to the APB
    ("dropped_1", "buf", ["dropping"], (STRIP_X, 700.0)),
    ("dropped_2", "buf", ["dropped_1"], (STRIP_X, 1300.0)),
    ("dropped_3", "buf", ["dropped_2"], (STRIP_X, 1900.0)),
    ("dropped_4", "buf", ["dropped_3"], (STRIP_X, 2500.0)),
    ("dropped_5", "buf", ["dropped_4"], (STRIP_X, 3100.0)),

    # Sticky flag, cleared by the PERIOD write strobe and the core reset
    ("held", "nor2", ["flag", "dropped_5"]),
    ("flag_next", "nor2", ["held", pin(PERIOD_WRITE)]),
    ("flag", "flop", ["flag_next", pin(CORE_RESET)]),
    ("flag_low", "inv", ["flag"]),

    # STATUS read in EXECUTE: address word 0x01, no write, state 2'b01
    ("zero_11_10", "nor2", [pin(ADDRESS.format(11)), pin(ADDRESS.format(10))]),
    ("zero_9_8", "nor2", [pin(ADDRESS.format(9)), pin(ADDRESS.format(8))]),
    ("zero_7_6", "nor2", [pin(ADDRESS.format(7)), pin(ADDRESS.format(6))]),
    ("zero_5_4", "nor2", [pin(ADDRESS.format(5)), pin(ADDRESS.format(4))]),
    ("zero_3_write", "nor2", [pin(ADDRESS.format(3)), pin(CORE + "command_write$_DFFE_PP_/Q")]),
    ("flag_idle", "nor2", [pin(CORE + "state[1]$_DFFE_PP0P_/Q"), "flag_low"]),
    ("word_execute", "nand2", [pin(ADDRESS.format(2)), pin(CORE + "state[0]$_DFFE_PP0P_/Q")]),
    ("high_zero", "nand2", ["zero_11_10", "zero_9_8"]),
    ("middle_zero", "nand2", ["zero_7_6", "zero_5_4"]),
    ("low_flag", "nand2", ["zero_3_write", "flag_idle"]),
    ("upper", "nor2", ["high_zero", "middle_zero"]),
    ("lower", "nor2", ["low_flag", "word_execute"]),

    # The flag into the read data register's bit 11
    ("read_low", "aoi21", ["upper", "lower", pin(READ_DATA)], READ_DATA.rsplit("/", 1)[0]),
    ("read_data", "inv", ["read_low"], READ_DATA.rsplit("/", 1)[0]),
]

# Spare cells that can do each function: kind, input pins in order, output
# pin, and pins to tie high instead of low
CELLS = {
    "nor2": [("nor2", ["A", "B"], "Y", []), ("oai21", ["A1", "A2"], "Y", ["B1"])],
    "nand2": [("nand2", ["A", "B"], "Y", []), ("aoi21", ["A1", "A2"], "Y", [])],
    "inv": [("inv", ["A"], "Y", []), ("xor2", ["A"], "X", ["B"])],
    "buf": [("buf", ["A"], "X", [])],
    "aoi21": [("aoi21", ["A1", "A2", "B1"], "Y", [])],
    "flop": [("flop", ["D", "RESET_B"], "Q", [])],
}


def unescape(name):
    return name.replace("\\", "")


HELD = ("Metal5", "TopMetal1", "TopMetal2", "Via4", "TopVia1", "TopVia2")
MAX_FANOUT = 8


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
    """Nets that carry the same signal: from the root above any buffers that
    drive this net, every net that buffers drive, each with a pin on it."""
    for _ in range(50):
        drivers = [i for i, p in nets[net] if p == "X" and masters.get(i, "").startswith("sg13g2_buf_")]
        if not drivers or (drivers[0], "A") not in pin_index:
            break
        net = pin_index[(drivers[0], "A")]
    found = [(net, None)]
    for current, _ in found:
        for instance, pin_name in nets[current]:
            if pin_name == "A" and masters.get(instance, "").startswith("sg13g2_buf_"):
                output = pin_index.get((instance, "X"))
                if output and output not in [name for name, _ in found]:
                    found.append((output, instance + "/X"))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="the revision A layout of the top")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    places, masters, nets, layers = read_def(arguments.layout)
    pin_index = {}
    for name, pins in nets.items():
        for pin in pins:
            pin_index[pin] = name

    def tap(signal, centre):
        """A pin on the copy of a signal nearest the gate whose wires keep off the held masks."""
        instance, pin_name = signal[4:].rsplit("/", 1)
        if (instance, pin_name) not in pin_index:
            sys.exit("revision_b: no net on " + signal[4:])
        net = pin_index[(instance, pin_name)]
        if signal[4:] == READ_DATA:
            return signal
        best = None
        for name, driver in copies(net, nets, masters, pin_index):
            points = [places[i] for i, _ in nets[name] if i in places]
            distance = min(math.dist(point, centre) for point in points) if points else 1e9
            held = bool(layers[name] & set(HELD))
            full = len(nets[name]) - 1 >= MAX_FANOUT
            key = (full, held, distance)
            if best is None or key < best[0]:
                best = (key, name, driver)
        (full, held, distance), name, driver = best
        if full:
            notes.append("# %s: every copy drives %d loads already" % (signal[4:], MAX_FANOUT))
        if held:
            notes.append("# %s: every copy has wires on %s" % (signal[4:], " ".join(sorted(layers[name] & set(HELD)))))
        if driver is None:
            root = [i + "/" + p for i, p in nets[name] if (i, p) == (instance, pin_name)]
            driver = root[0] if root else [i + "/" + p for i, p in nets[name]][0]
        return "pin:" + driver

    notes = []
    groups = {}
    for name, place in places.items():
        match = re.match(r"(spare_g\d+)_(\w+?)_(\d+)$", name)
        if match:
            groups.setdefault(match.group(1), {}).setdefault(match.group(2), []).append(name)
    if not groups:
        sys.exit("revision_b: no spare groups in " + arguments.layout)
    centres = {}
    for group, cells in groups.items():
        points = [places[name] for kind in cells.values() for name in kind]
        centres[group] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    taken = set()
    placed = {}
    lines = ["# Revision B, metal-only, written by flow/revision_b.py from " + arguments.layout, ""]
    lines += ["net revb_" + gate[0] for gate in GATES]
    for gate in GATES:
        name, function, inputs = gate[:3]
        sources = []
        for signal in inputs:
            if signal.startswith("pin:") and signal.endswith("/RESET_B"):
                continue
            if signal.startswith("pin:"):
                instance = signal[4:].rsplit("/", 1)[0]
                if instance not in places:
                    sys.exit("revision_b: no instance " + instance)
                sources.append(places[instance])
            elif signal in placed:
                sources.append(placed[signal])
        if len(gate) > 3:
            target = places[gate[3]] if isinstance(gate[3], str) else gate[3]
        elif sources:
            target = (sum(x for x, _ in sources) / len(sources), sum(y for _, y in sources) / len(sources))
        else:
            sys.exit("revision_b: gate %s has no placed input" % name)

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

        lines.append("")
        lines.append("# %s = %s(%s) in %s" % (name, function, ", ".join(inputs), cell))
        lines.append("connect %s/%s revb_%s" % (cell, output, name))
        for pin_name, signal in zip(pins, inputs):
            lines.append("disconnect %s/%s" % (cell, pin_name))
            if signal.startswith("pin:"):
                signal = tap(signal, centres[group])
            else:
                signal = "revb_" + signal
            lines.append("connect %s/%s %s" % (cell, pin_name, signal))
        for pin_name in high:
            lines.append("disconnect %s/%s" % (cell, pin_name))
            lines.append("connect %s/%s %s_tiehi_0_out" % (cell, pin_name, group))

    # The read data register takes the new bit
    lines += ["", "# Read data bit 11", "disconnect " + READ_DATA, "connect %s revb_read_data" % READ_DATA]

    # REVISION bit 0 moves to its tie-high cell
    loads = [(instance, pin_name) for instance, pin_name in nets.get(REVISION_LOW, []) if not instance.endswith(".u_low")]
    if not loads or REVISION_HIGH not in nets:
        sys.exit("revision_b: cannot find the loads of " + REVISION_LOW)
    lines += ["", "# REVISION[0] reads its tie-high cell"]
    for instance, pin_name in loads:
        lines.append("disconnect %s/%s" % (instance, pin_name))
        lines.append("connect %s/%s %s" % (instance, pin_name, REVISION_HIGH))

    lines[1:1] = notes
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("revision_b: %d gates in %d spare groups, written to %s" % (
        len(GATES), len({c.rsplit("_", 2)[0] for c in taken}), arguments.output))


if __name__ == "__main__":
    main()
