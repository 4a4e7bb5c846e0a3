#!/usr/bin/env python3
"""Table of the flow's worst slack per scene beside sign-off's, on one layout."""
import argparse
import json
import re
import sys

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}


def flow_report(path):
    rows = {}
    with open(path) as report:
        for line in report:
            match = re.match(r"^(func|shift)_(slow|fast)\s+(\S+)\s+\S+\s+(\S+)\s+\S+$", line)
            if match:
                rows[(match[1], match[2])] = (float(match[3]), float(match[4]))
    if len(rows) != 4:
        sys.exit(f"FAIL {path}: {len(rows)} of 4 scenes")
    return rows


parser = argparse.ArgumentParser()
parser.add_argument("--level", action="append", nargs=4, metavar=("NAME", "OWN", "SIGNOFF_SPEF", "REPORT_JSON"),
                    required=True)
parser.add_argument("--before", action="append", nargs=2, metavar=("NAME", "REPORT"), default=[])
parser.add_argument("--output", required=True)
args = parser.parse_args()

before = {name: flow_report(path) for name, path in args.before}
header = ["level", "scene", "check"] + (["flow, kit Liberty"] if before else []) + \
         ["flow", "flow on sign-off's wires", "sign-off"]
rows = []
for name, own, spef_report, report_json in args.level:
    own_rows = flow_report(own)
    signoff_wire_rows = flow_report(spef_report)
    with open(report_json) as handle:
        figures = json.load(handle)["figures"]
    for mode in ("func", "shift"):
        for corner in ("slow", "fast"):
            for index, check in enumerate(("setup", "hold")):
                key = f"{check}_slack_{mode}_{CORNERS[corner]}_ns"
                if key not in figures:
                    sys.exit(f"FAIL {report_json}: no figure {key}")
                row = [name, f"{mode}_{corner}", check]
                if before:
                    row.append(f"{before[name][(mode, corner)][index]:+.3f}")
                row += [f"{own_rows[(mode, corner)][index]:+.3f}", f"{signoff_wire_rows[(mode, corner)][index]:+.3f}",
                        f"{figures[key]:+.3f}"]
                rows.append(row)

widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
rule = " ".join("=" * width for width in widths)
lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
lines += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
lines.append(rule)
with open(args.output, "w") as output:
    output.write("\n".join(lines) + "\n")
print("\n".join(lines))
