#!/usr/bin/env python3
"""Feed points where the chip's TopMetal2 straps cross the block's TopMetal1 supply pins, written as
the power.sources table of the sign-off configuration.

The chip grid repeats the block's own strap pattern turned by 90 degrees: horizontal TopMetal2
straps at the pitch of the block's straps, each net at the offset in y that it has in x, VSS and
VDD alternating. A pin shape gets a feed point where a chip strap of its net lies wholly across it."""

import argparse
import re
import sys
from pathlib import Path

PIN_LAYER = "TopMetal1"
NETS = ("VDD", "VSS")


def fail(message):
    print(f"feed_points.py: {message}", file=sys.stderr)
    sys.exit(1)


def read_pins(path):
    units = None
    die = None
    statements = []
    inside = False
    statement = ""
    with open(path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)]
            elif line.startswith("PINS "):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside:
                statement += line
                if line.rstrip().endswith(";"):
                    statements.append(statement)
                    statement = ""
    if units is None or die is None or not statements:
        fail(f"{path} has no units, die area or pins")

    shapes = {net: [] for net in NETS}
    for statement in statements:
        match = re.match(r"\s*- (\S+) \+ NET (\S+)", statement)
        if not match or match.group(2) not in NETS:
            continue
        net = match.group(2)
        for port in statement.split("+ PORT")[1:]:
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not place:
                fail(f"a port of pin {match.group(1)} has no position")
            if place.group(3) != "N":
                fail(f"pin {match.group(1)} has orientation {place.group(3)}, only N is read")
            origin_x, origin_y = int(place.group(1)), int(place.group(2))
            for layer, *box in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                if layer != PIN_LAYER:
                    fail(f"pin {match.group(1)} has a shape on {layer}")
                x1, y1, x2, y2 = (int(value) for value in box)
                shapes[net].append((origin_x + min(x1, x2), origin_y + min(y1, y2),
                                    origin_x + max(x1, x2), origin_y + max(y1, y2)))
    for net in NETS:
        if not shapes[net]:
            fail(f"{net} has no pin shape on {PIN_LAYER}")
    return units, die, shapes


def block_straps(die, shapes):
    """Vertical pin shapes over the whole die height, with their common width and pitch."""
    height = die[3] - die[1]
    straps = {}
    for net in NETS:
        full = sorted(box for box in set(shapes[net]) if box[1] <= die[1] and box[3] >= die[3])
        if len(full) < 2:
            fail(f"{net} has {len(full)} pin straps over the die height of {height}")
        widths = {box[2] - box[0] for box in full}
        steps = {right[0] - left[0] for left, right in zip(full, full[1:])}
        if len(widths) != 1 or len(steps) != 1:
            fail(f"{net} straps are not uniform: widths {sorted(widths)}, steps {sorted(steps)}")
        straps[net] = {"boxes": full, "width": widths.pop(), "pitch": steps.pop(), "first": (full[0][0] + full[0][2]) // 2}
    if straps["VDD"]["pitch"] != straps["VSS"]["pitch"] or straps["VDD"]["width"] != straps["VSS"]["width"]:
        fail("VDD and VSS straps differ in pitch or width")
    return straps


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", default="build/flow/results/ihp-sg13g2/sws/eco/6_final.def")
    parser.add_argument("--width", type=float, default=4.0, help="width of a chip strap on TopMetal2, um")
    parser.add_argument("--out", default="signoff/sws.sources.toml")
    args = parser.parse_args()

    units, die, shapes = read_pins(args.def_file)
    straps = block_straps(die, shapes)
    pitch = straps["VDD"]["pitch"]
    half_width = round(args.width * units) // 2

    # chip straps of each net across the die, wholly inside it
    rows = {}
    for net in NETS:
        first = die[1] + (straps[net]["first"] - die[0]) % pitch
        rows[net] = [y for y in range(first, die[3], pitch) if y - half_width >= die[1] and y + half_width <= die[3]]

    points = {}
    for net in NETS:
        found = set()
        for x1, y1, x2, y2 in set(shapes[net]):
            for y in rows[net]:
                if y1 <= y - half_width and y + half_width <= y2:
                    found.add(((x1 + x2) // 2, y))
        for box in straps[net]["boxes"]:
            if not any(box[0] <= x <= box[2] for x, _ in found):
                fail(f"{net} strap at x = {(box[0] + box[2]) / 2 / units} gets no feed point")
        points[net] = sorted(found)

    def um(value):
        return f"{value / units:g}"

    lines = [
        f"# generated by scripts/feed_points.py from {Path(args.def_file).parent.name}/{Path(args.def_file).name}, "
        f"--width {args.width:g}",
        f"# block straps: {PIN_LAYER}, vertical, {um(straps['VDD']['width'])} um wide, {um(pitch)} um pitch for each net, "
        + ", ".join(f"{net} at x = {um(straps[net]['first'])} + {um(pitch)} n (n = 0 to {len(straps[net]['boxes']) - 1})"
                    for net in NETS),
        f"# chip straps: TopMetal2, horizontal, {args.width:g} um wide, {um(pitch)} um pitch for each net, "
        + ", ".join(f"{net} at y = {um(rows[net][0])} + {um(pitch)} n (n = 0 to {len(rows[net]) - 1})" for net in NETS),
        "# " + ", ".join(f"{len(points[net])} feed points on {net}" for net in NETS),
        "[power]",
    ]
    for net in NETS:
        lines.append(f"sources.{net} = [")
        lines += [f'    ["{PIN_LAYER}", {um(x)}, {um(y)}],' for x, y in points[net]]
        lines.append("]")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:4]))


if __name__ == "__main__":
    main()
