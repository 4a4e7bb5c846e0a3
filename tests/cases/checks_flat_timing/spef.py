"""Writes top.spef and lane.spef for the netlists beside it: one star of 20 ohm wires a net."""

from pathlib import Path

HERE = Path(__file__).parent


def header(design):
    return "\n".join([
        '*SPEF "IEEE 1481-1998"',
        f'*DESIGN "{design}"',
        '*DATE "unset"',
        '*VENDOR "Borage-PPU"',
        '*PROGRAM "spef.py"',
        '*VERSION "1"',
        '*DESIGN_FLOW "NETLIST_TYPE_VERILOG"',
        "*DIVIDER /",
        "*DELIMITER :",
        "*BUS_DELIMITER [ ]",
        "*T_UNIT 1 NS",
        "*C_UNIT 1 PF",
        "*R_UNIT 1 OHM",
        "*L_UNIT 1 HENRY",
        "",
        "",
    ])


def port(name, direction):
    return (name, "*P", direction)


def pin(name, direction):
    return (name, "*I", direction)


def net(name, driver, loads):
    nodes = [driver] + loads
    lines = [f"*D_NET {name} {0.002 * len(nodes):.3f}", "*CONN"]
    lines += [f"{kind} {node} {direction}" for node, kind, direction in nodes]
    lines.append("*CAP")
    lines += [f"{index} {node} 0.002" for index, (node, _, _) in enumerate(nodes, 1)]
    if loads:
        lines.append("*RES")
        lines += [f"{index} {driver[0]} {node} 20.0" for index, (node, _, _) in enumerate(loads, 1)]
    lines += ["*END", "", ""]
    return "\n".join(lines)


lanes = range(4)
top = header("borage_ppu")
top += net("clk_core", port("clk_core", "I"),
           [pin("launch_q:CLK", "I"), pin("capture_q:CLK", "I")] + [pin(f"u_lane{k}:clk_core", "I") for k in lanes])
top += net("din", port("din", "I"), [pin("launch_q:D", "I")])
top += net("one", pin("tie:L_HI", "O"), [pin("launch_q:RESET_B", "I"), pin("capture_q:RESET_B", "I")])
top += net("launch", pin("launch_q:Q", "O"), [pin(f"u_lane{k}:d", "I") for k in lanes])
top += net("lane0", pin("u_lane0:q", "O"), [pin("capture_q:D", "I")])
for k in (1, 2, 3):
    top += net(f"lane{k}", pin(f"u_lane{k}:q", "O"), [])
top += net("dout", pin("capture_q:Q", "O"), [port("dout", "O")])

lane = header("ppu_lane")
lane += net("clk_core", port("clk_core", "I"), [pin("first_q:CLK", "I"), pin("last_q:CLK", "I")])
lane += net("d", port("d", "I"), [pin("first_q:D", "I")])
lane += net("one", pin("tie:L_HI", "O"), [pin("first_q:RESET_B", "I"), pin("last_q:RESET_B", "I")])
lane += net("first", pin("first_q:Q", "O"), [pin("delay:A", "I")])
lane += net("middle", pin("delay:X", "O"), [pin("last_q:D", "I")])
lane += net("q", pin("last_q:Q", "O"), [port("q", "O")])

(HERE / "top.spef").write_text(top)
(HERE / "lane.spef").write_text(lane)
