#!/usr/bin/env python3
"""Feed points of the static IR analysis, where the chip's TopMetal2 straps cross a level's TopMetal1 straps.

usage: scripts/power_sources.py DEF OUTPUT.toml
"""

import re
import sys

# The chip's straps, as the integration notes assume them: a VDD and VSS pair every 200 um, VDD
# centered 50 um and VSS 150 um above each multiple of 200 um, counted from the level's origin.
PITCH = 200.0
OFFSET = {"POWER": 50.0, "GROUND": 150.0}


def supply_straps(def_path):
    """Vertical TopMetal1 segments of each supply net, as {net: (use, [(x, y0, y1), ...])}."""
    units = 1000.0
    straps = {}
    net = None
    use = None
    in_special = False
    with open(def_path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "SPECIALNETS":
                in_special = True
            elif words[:2] == ["END", "SPECIALNETS"]:
                in_special = False
            elif in_special and words[0] == "-":
                net = words[1]
                straps[net] = [None, []]
            if not in_special or net is None:
                continue
            found = re.search(r"\+ USE (POWER|GROUND)", line)
            if found:
                straps[net][0] = found.group(1)
            stripe = re.search(r"(?:ROUTED|NEW) TopMetal1 \d+ .*\( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)", line)
            if stripe:
                x0, y0, x1, y1 = stripe.groups()
                if x1 in ("*", x0):
                    straps[net][1].append((int(x0) / units, int(y0) / units, int(y1) / units))
    return {name: (kind, segments) for name, (kind, segments) in straps.items() if kind}


def crossings(kind, segments):
    points = set()
    for x, y0, y1 in segments:
        low, high = min(y0, y1), max(y0, y1)
        k = int(low // PITCH) - 1
        while k * PITCH + OFFSET[kind] <= high:
            y = k * PITCH + OFFSET[kind]
            if y >= low:
                points.add((round(x, 3), round(y, 3)))
            k += 1
    return sorted(points)


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip())
    def_path, output = sys.argv[1:]
    straps = supply_straps(def_path)
    lines = [
        f"# Written by scripts/power_sources.py from {def_path}",
        "# The chip's TopMetal2 straps, a VDD and VSS pair every 200 um, feed the level here.",
        "[power]",
    ]
    for name in sorted(straps):
        kind, segments = straps[name]
        points = crossings(kind, segments)
        if not points:
            sys.exit(f"{def_path}: no TopMetal1 strap of {name} meets a TopMetal2 strap")
        body = ",\n  ".join(f'["TopMetal1", {x:.3f}, {y:.3f}]' for x, y in points)
        lines.append(f"sources.{name} = [\n  {body},\n]")
    with open(output, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
