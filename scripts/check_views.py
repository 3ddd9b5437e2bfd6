#!/usr/bin/env python3
"""Checks the hand-off LEF and Liberty views against the final database and the block's own timing."""

import argparse
import bisect
import re
import sys
from pathlib import Path

# write_timing_model times the block without the constraints' OCV derates and without a load on an
# input port, so the block's figures are taken the same way. Clock-to-output tables are read at the
# output pin's own capacitance plus the constraints' load on the port, as a timer at the chip does.
TOLERANCE_NS = 0.010
SUPPLY_LAYER = "TopMetal1"
FREE_LAYER = "TopMetal2"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
CORNERS = {"slow_1p08V_125C": (1.08, 125.0), "fast_1p32V_m40C": (1.32, -40.0)}

failures = 0


def report(passed, text):
    global failures
    if not passed:
        failures += 1
    print(("PASS " if passed else "FAIL ") + text)


def note(text):
    print("note: " + text)


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")


# layout facts

def read_layout(path):
    layout = {"routing": [], "die": None, "pins": {}, "occupied": set()}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "routing" and len(fields) == 2:
            layout["routing"].append(fields[1])
        elif fields[0] == "die" and len(fields) == 5:
            layout["die"] = tuple(float(value) for value in fields[1:])
        elif fields[0] == "pin" and len(fields) == 9:
            name, direction, use, layer = fields[1:5]
            pin = layout["pins"].setdefault(name, {"direction": direction, "use": use, "shapes": []})
            pin["shapes"].append((layer, tuple(float(value) for value in fields[5:])))
        elif fields[0] == "occupied" and len(fields) == 3:
            layout["occupied"].add(fields[1])
        else:
            raise Unreadable(f"{path}:{number}: unexpected line: {line}")
    if layout["die"] is None or not layout["pins"] or not layout["routing"]:
        raise Unreadable(f"{path}: no outline, pins or layers")
    return layout


# LEF

def read_lef(path):
    tokens = []
    for line in read_text(path).splitlines():
        tokens.extend(line.split("#", 1)[0].replace(";", " ; ").split())
    macro = {"pins": {}, "obstructions": [], "size": None, "origin": None, "class": None, "name": None}
    position = 0

    def take(count):
        nonlocal position
        words = tokens[position:position + count]
        if len(words) < count:
            raise Unreadable(f"{path}: ends inside a statement")
        position += count
        return words

    def statement():
        nonlocal position
        words = []
        while tokens[position] != ";":
            words.append(tokens[position])
            position += 1
        position += 1
        return words

    def shapes(end_words):
        nonlocal position
        found = []
        layer = None
        while tokens[position] not in end_words:
            words = statement()
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if layer is None:
                    raise Unreadable(f"{path}: RECT before LAYER")
                found.append((layer, tuple(float(value) for value in words[1:5])))
            else:
                raise Unreadable(f"{path}: unexpected {' '.join(words)}")
        return found

    try:
        while position < len(tokens):
            word = tokens[position]
            if word == "MACRO":
                macro["name"] = take(2)[1]
                while tokens[position] != "END" or tokens[position + 1] != macro["name"]:
                    word = tokens[position]
                    if word == "PIN":
                        name = take(2)[1]
                        pin = {"direction": None, "use": None, "shapes": []}
                        while not (tokens[position] == "END" and tokens[position + 1] == name):
                            if tokens[position] == "PORT":
                                take(1)
                                pin["shapes"].extend(shapes({"END"}))
                                take(1)
                                continue
                            words = statement()
                            if words[0] == "DIRECTION":
                                pin["direction"] = words[1]
                            elif words[0] == "USE":
                                pin["use"] = words[1]
                        take(2)
                        macro["pins"][name] = pin
                    elif word == "OBS":
                        take(1)
                        macro["obstructions"].extend(shapes({"END"}))
                        take(1)
                    else:
                        words = statement()
                        if words[0] == "SIZE":
                            macro["size"] = (float(words[1]), float(words[3]))
                        elif words[0] == "FOREIGN":
                            macro["origin"] = tuple(float(value) for value in words[2:4])
                        elif words[0] == "CLASS":
                            macro["class"] = words[1]
                take(2)
            else:
                position += 1
    except (IndexError, ValueError) as error:
        raise Unreadable(f"{path}: cannot parse ({error})")
    if macro["name"] is None or macro["size"] is None:
        raise Unreadable(f"{path}: no MACRO with a SIZE")
    return macro


def edge_of(rect, die):
    x0, y0, x1, y1 = rect
    touches = []
    if abs(x0 - die[0]) < 1e-3:
        touches.append("west")
    if abs(x1 - die[2]) < 1e-3:
        touches.append("east")
    if abs(y0 - die[1]) < 1e-3:
        touches.append("south")
    if abs(y1 - die[3]) < 1e-3:
        touches.append("north")
    return "/".join(touches) if touches else "inside"


def same_rect(first, second):
    return all(abs(a - b) < 1e-3 for a, b in zip(first, second))


def covers(outer, inner):
    return (outer[0] <= inner[0] + 1e-3 and outer[1] <= inner[1] + 1e-3
            and outer[2] >= inner[2] - 1e-3 and outer[3] >= inner[3] - 1e-3)


def check_lef(lef, layout):
    die = layout["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    report(lef["name"] == "sws" and lef["class"] == "BLOCK",
           f"lef macro {lef['name']}, class {lef['class']} (sws, BLOCK)")
    report(abs(lef["size"][0] - width) < 1e-3 and abs(lef["size"][1] - height) < 1e-3
           and die[:2] == (0.0, 0.0) and lef["origin"] in (None, (0.0, 0.0)),
           f"lef size {lef['size'][0]:.3f} x {lef['size'][1]:.3f} um, database die "
           f"{width:.3f} x {height:.3f} um at ({die[0]:.3f}, {die[1]:.3f})")

    missing = sorted(set(layout["pins"]) - set(lef["pins"]))
    extra = sorted(set(lef["pins"]) - set(layout["pins"]))
    report(not missing and not extra,
           f"lef pin names: {len(lef['pins'])} in the LEF, {len(layout['pins'])} in the database"
           + (f", missing {' '.join(missing[:5])}" if missing else "")
           + (f", not in the database {' '.join(extra[:5])}" if extra else ""))

    # signal pins: direction, layer, edge and rectangle as placed
    placed = {}
    wrong = []
    for name in sorted(set(layout["pins"]) & set(lef["pins"])):
        pin, view = layout["pins"][name], lef["pins"][name]
        if name in SUPPLIES:
            continue
        if pin["direction"] != view["direction"] or (view["use"] or "SIGNAL") != pin["use"]:
            wrong.append(f"{name} is {view['direction']} {view['use']} in the LEF, "
                         f"{pin['direction']} {pin['use']} in the database")
        expected = sorted((layer, edge_of(rect, die), rect) for layer, rect in pin["shapes"])
        found = sorted((layer, edge_of(rect, die), rect) for layer, rect in view["shapes"])
        if len(expected) != len(found) or not all(
                a[0] == b[0] and a[1] == b[1] and same_rect(a[2], b[2]) for a, b in zip(expected, found)):
            wrong.append(f"{name} on " + ", ".join(f"{layer} {edge} {rect}" for layer, edge, rect in found)
                         + " in the LEF, on " + ", ".join(f"{layer} {edge} {rect}" for layer, edge, rect in expected)
                         + " in the database")
            continue
        for layer, edge, _ in expected:
            placed[(layer, edge)] = placed.get((layer, edge), 0) + 1
    for line in wrong[:10]:
        report(False, "lef pin " + line)
    if len(wrong) > 10:
        report(False, f"lef pins: {len(wrong) - 10} more pins differ")
    if not wrong:
        report(bool(placed) and all(edge in ("west", "east", "south", "north") for _, edge in placed),
               "lef signal pins on the database's layer, edge and rectangle: "
               + ", ".join(f"{count} {edge} {layer}" for (layer, edge), count in sorted(placed.items())))

    # supplies on the top layer of the block, every database shape covered
    for name, use in SUPPLIES.items():
        if name not in lef["pins"] or name not in layout["pins"]:
            report(False, f"lef supply {name} missing from the LEF or the database")
            continue
        view, pin = lef["pins"][name], layout["pins"][name]
        layers = {layer for layer, _ in view["shapes"]}
        uncovered = [rect for layer, rect in pin["shapes"]
                     if not any(layer == other and covers(box, rect) for other, box in view["shapes"])]
        outside = [rect for _, rect in view["shapes"] if not covers(die, rect)]
        report(view["use"] == use and pin["use"] == use and layers == {SUPPLY_LAYER} and not uncovered
               and not outside,
               f"lef supply {name}: USE {view['use']}, {len(view['shapes'])} rectangles on {' '.join(sorted(layers))}, "
               f"{len(pin['shapes']) - len(uncovered)} of {len(pin['shapes'])} database pin shapes covered, "
               f"{len(outside)} outside the die")

    # obstructions over the whole die on every layer that carries a shape
    obstructed = {}
    for layer, rect in lef["obstructions"]:
        obstructed.setdefault(layer, []).append(rect)
    occupied = [layer for layer in layout["routing"] if layer in layout["occupied"]]
    partial = [layer for layer, rects in obstructed.items() if not any(covers(rect, die) for rect in rects)]
    report(set(obstructed) == set(occupied) and not partial,
           f"lef obstructions on {' '.join(layer for layer in layout['routing'] if layer in obstructed)}, "
           f"database shapes on {' '.join(occupied)}"
           + (f", not over the whole die on {' '.join(partial)}" if partial else ", each over the whole die"))
    on_free = [name for name, pin in lef["pins"].items() if any(layer == FREE_LAYER for layer, _ in pin["shapes"])]
    report(FREE_LAYER not in obstructed and not on_free and FREE_LAYER not in layout["occupied"],
           f"lef {FREE_LAYER} free: no obstruction, no pin"
           + (f" (pins on it: {' '.join(on_free[:5])})" if on_free else ""))


# Liberty

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[A-Za-z0-9_.+\-\[\]!]+|[(){}:;,]', text)


def read_liberty(path):
    tokens = liberty_tokens(read_text(path))
    position = 0

    def group():
        nonlocal position
        name = tokens[position]
        arguments = []
        position += 2
        while tokens[position] != ")":
            if tokens[position] != ",":
                arguments.append(tokens[position].strip('"'))
            position += 1
        position += 1
        node = {"type": name, "arguments": arguments, "attributes": {}, "groups": []}
        if tokens[position] == ";":
            position += 1
            return node
        if tokens[position] != "{":
            raise Unreadable(f"{path}: expected a group after {name}")
        position += 1
        while tokens[position] != "}":
            key = tokens[position]
            if tokens[position + 1] == ":":
                node["attributes"][key] = tokens[position + 2].strip('"')
                position += 3
                if tokens[position] == ";":
                    position += 1
            elif tokens[position + 1] == "(":
                child = group()
                if child["type"] in ("values", "index_1", "index_2"):
                    node["attributes"][child["type"]] = [float(value) for argument in child["arguments"]
                                                         for value in argument.split(",")]
                else:
                    node["groups"].append(child)
            else:
                raise Unreadable(f"{path}: unexpected {key}")
        position += 1
        return node

    try:
        library = group()
    except (IndexError, ValueError) as error:
        raise Unreadable(f"{path}: cannot parse ({error})")
    if library["type"] != "library":
        raise Unreadable(f"{path}: no library group")
    return library


def pins_of(cell):
    pins = {}
    for node in cell["groups"]:
        if node["type"] == "pin":
            pins[node["arguments"][0]] = node
        elif node["type"] == "bus":
            for member in node["groups"]:
                if member["type"] == "pin":
                    pins[member["arguments"][0]] = member
    return pins


def interpolate(index, values, load):
    if len(index) == 1:
        return values[0]
    at = max(1, min(len(index) - 1, bisect.bisect_left(index, load)))
    x0, x1, y0, y1 = index[at - 1], index[at], values[at - 1], values[at]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def liberty_arcs(pins, loads):
    arcs = {}
    for name, pin in pins.items():
        for timing in (node for node in pin["groups"] if node["type"] == "timing"):
            kind = timing["attributes"].get("timing_type")
            related = timing["attributes"].get("related_pin", "-")
            for table in timing["groups"]:
                values = table["attributes"].get("values")
                if values is None:
                    continue
                edge = "rise" if "rise" in table["type"] else "fall"
                if kind in ("setup_rising", "hold_rising") and table["type"] in ("rise_constraint", "fall_constraint"):
                    arcs[(kind.split("_")[0], name, related, edge)] = values[0]
                elif kind == "rising_edge" and table["type"] in ("cell_rise", "cell_fall"):
                    load = float(pin["attributes"].get("capacitance", 0.0)) + loads.get(name, 0.0)
                    arcs[("output", name, related, edge)] = interpolate(
                        table["attributes"].get("index_1", [0.0]), values, load)
                elif kind in ("min_clock_tree_path", "max_clock_tree_path") and table["type"] in ("cell_rise", "cell_fall"):
                    arcs[("tree_" + kind[:3], name, "-", edge)] = values[0]
                elif table["type"] in ("rise_transition", "fall_transition"):
                    continue
                else:
                    arcs[("other " + str(kind), name, related, edge)] = values[0]
    return arcs


def read_timing(path):
    records = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 7:
            raise Unreadable(f"{path}:{number}: unexpected line: {line}")
        try:
            records.append((fields[0], fields[1], fields[2], fields[3], fields[4], float(fields[5]), fields[6]))
        except ValueError:
            raise Unreadable(f"{path}:{number}: no figure: {line}")
    kinds = {record[0] for record in records}
    for needed in ("setup", "hold", "output_max", "output_min", "tree_min", "tree_max", "load"):
        if needed not in kinds:
            raise Unreadable(f"{path}: no {needed} figures")
    return records


def check_liberty(mode, corner, path, timing_path, layout):
    label = f"liberty {mode} {corner}"
    library = read_liberty(path)
    records = read_timing(timing_path)
    cells = [node for node in library["groups"] if node["type"] == "cell"]
    if len(cells) != 1:
        raise Unreadable(f"{path}: {len(cells)} cells")
    pins = pins_of(cells[0])

    volts, degrees = CORNERS[corner]
    name = library["arguments"][0]
    voltage = float(library["attributes"].get("nom_voltage", "nan"))
    temperature = float(library["attributes"].get("nom_temperature", "nan"))
    report(name == f"sws_{mode}_{corner}" and cells[0]["arguments"][0] == "sws"
           and abs(voltage - volts) < 1e-6 and abs(temperature - degrees) < 1e-6,
           f"{label}: library {name}, cell {cells[0]['arguments'][0]}, {voltage} V, {temperature} C")

    directions = {"INPUT": "input", "OUTPUT": "output", "INOUT": "input"}
    wrong = [pin for pin in layout["pins"]
             if pin not in pins or pins[pin]["attributes"].get("direction") != directions[layout["pins"][pin]["direction"]]]
    extra = sorted(set(pins) - set(layout["pins"]))
    report(not wrong and not extra,
           f"{label}: {len(pins)} pins, {len(layout['pins'])} in the database"
           + (f", missing or of another direction: {' '.join(sorted(wrong)[:5])}" if wrong else "")
           + (f", not in the database: {' '.join(extra[:5])}" if extra else ""))

    loads = {record[2]: record[5] for record in records if record[0] == "load"}
    arcs = liberty_arcs(pins, loads)
    unknown = [key for key in arcs if key[0].startswith("other")]
    report(not unknown, f"{label}: arc kinds setup_rising, hold_rising, rising_edge and clock tree paths only"
           + (f", also {' '.join(sorted({key[0][6:] for key in unknown}))}" if unknown else ""))
    through = [record for record in records if record[0] == "through"]
    report(not through, f"{label}: no path from an input port straight to an output port"
           + (f" ({through[0][2]} from {through[0][6]})" if through else ""))

    # the block's figures under the model's conditions, against the view
    expected = {}
    for kind, conditions, port, clock, edge, value, where in records:
        if conditions != "model":
            continue
        if kind in ("setup", "hold"):
            expected.setdefault((kind, port, clock, edge), []).append((value, where))
        elif kind in ("output_max", "output_min"):
            expected.setdefault(("output", port, clock, edge), []).append((value, where))
        elif kind in ("tree_min", "tree_max"):
            expected.setdefault((kind, port, "-", edge), []).append((value, where))
    groups = {"setup": "setup", "hold": "hold", "output": "clock-to-output", "tree_min": "clock tree",
              "tree_max": "clock tree"}
    summary = {}
    for key in sorted(set(expected) | set(arcs)):
        kind, port, clock, edge = key
        if kind.startswith("other"):
            continue
        group = groups[kind]
        entry = summary.setdefault(group, {"arcs": 0, "worst": 0.0, "at": "", "bad": []})
        if key not in arcs:
            entry["bad"].append(f"{kind} {port} {edge} to {clock}: the block has {expected[key][0][0]:.4f} ns, "
                                f"the view no arc")
            continue
        if key not in expected:
            entry["bad"].append(f"{kind} {port} {edge} to {clock}: the view has {arcs[key]:.4f} ns, "
                                f"the block no such path")
            continue
        entry["arcs"] += 1
        for value, where in expected[key]:
            difference = arcs[key] - value
            if not entry["at"] or abs(difference) > abs(entry["worst"]):
                entry["worst"], entry["at"] = difference, f"{kind} {port} {edge}"
            if abs(difference) > TOLERANCE_NS:
                entry["bad"].append(f"{kind} {port} {edge} to {clock}: the view has {arcs[key]:.4f} ns, "
                                    f"the block {value:.4f} ns ({where})")
    for group in ("setup", "hold", "clock-to-output", "clock tree"):
        entry = summary.get(group)
        if entry is None:
            report(False, f"{label}: no {group} arc and no {group} figure")
            continue
        for line in entry["bad"][:10]:
            report(False, f"{label}: {line}")
        if len(entry["bad"]) > 10:
            report(False, f"{label}: {len(entry['bad']) - 10} more {group} arcs differ")
        if not entry["bad"]:
            report(entry["arcs"] > 0,
                   f"{label}: {entry['arcs']} {group} arcs (rise and fall apart) within {TOLERANCE_NS * 1000:.0f} ps of the block's, "
                   f"worst {entry['worst'] * 1000:+.1f} ps ({entry['at']})")

    # what the constraints' derates add, which the view leaves to the chip's analysis
    derated = {}
    for kind, conditions, port, clock, edge, value, where in records:
        if conditions == "derated" and kind in ("setup", "hold", "output_max", "output_min"):
            key = ("output" if kind.startswith("output") else kind, port, clock, edge)
            if key in arcs:
                difference = value - arcs[key]
                if kind not in derated or abs(difference) > abs(derated[kind][0]):
                    derated[kind] = (difference, f"{port} {edge}")
    note(f"{label}: with the constraints' derates the block's own figures differ from the view by "
         + ", ".join(f"{difference * 1000:+.0f} ps at {kind} ({where})"
                     for kind, (difference, where) in sorted(derated.items())))


def mutate_lef(lef_path, layout, work):
    lines = read_text(lef_path).splitlines(keepends=True)
    die = layout["die"]
    west = sorted(name for name, pin in layout["pins"].items()
                  if name not in SUPPLIES and edge_of(pin["shapes"][0][1], die) == "west")
    if not west:
        raise Unreadable("self-test: no pin on the west edge")
    name = west[0]
    inside = False
    for number, line in enumerate(lines):
        words = line.split()
        if words[:2] == ["PIN", name]:
            inside = True
        elif inside and words[:1] == ["RECT"]:
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            lines[number] = line.replace(" ".join(words[1:5]),
                                         f"{die[2] - (x1 - x0):g} {y0:g} {die[2]:g} {y1:g}")
            break
    moved = Path(work) / "sws_pin_moved.lef"
    moved.write_text("".join(lines))
    print(f"self-test: {name} moved from the west edge to the east edge in {moved}")
    return moved


def mutate_liberty(liberty_path, work):
    text = read_text(liberty_path)
    match = re.search(r'pin\("(\w+)"\)\s*\{[^{}]*timing\(\)\s*\{[^{}]*timing_type : setup_rising;\s*'
                      r'rise_constraint\(scalar\)\s*\{\s*values\("(-?[0-9.]+)"\)', text)
    if not match:
        raise Unreadable("self-test: no setup arc to change")
    changed = f"{float(match.group(2)) + 0.1:.5f}"
    start, end = match.span(2)
    copy = Path(work) / (Path(liberty_path).stem + "_arc_changed.lib")
    copy.write_text(text[:start] + changed + text[end:])
    print(f"self-test: setup of {match.group(1)} rise changed from {match.group(2)} to {changed} ns in {copy}")
    return copy


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", required=True)
    parser.add_argument("--layout", required=True, help="facts of scripts/layout_facts.tcl")
    parser.add_argument("--timing", nargs=4, action="append", default=[],
                        metavar=("MODE", "CORNER", "LIBERTY", "FACTS"), help="facts of scripts/port_timing.tcl")
    parser.add_argument("--mutate", choices=["pin-edge", "arc"], help="self-test on a deliberately wrong copy")
    parser.add_argument("--work", default="build/checks/views")
    arguments = parser.parse_args()
    try:
        layout = read_layout(arguments.layout)
        lef_path = arguments.lef
        timings = arguments.timing
        if arguments.mutate:
            Path(arguments.work).mkdir(parents=True, exist_ok=True)
            if arguments.mutate == "pin-edge":
                lef_path = mutate_lef(lef_path, layout, arguments.work)
            else:
                if not timings:
                    raise Unreadable("self-test: no Liberty view given")
                first = timings[0]
                timings = [[*first[:2], str(mutate_liberty(first[2], arguments.work)), first[3]]] + timings[1:]
    except Unreadable as error:
        report(False, str(error))
        return 1
    try:
        check_lef(read_lef(lef_path), layout)
    except Unreadable as error:
        report(False, str(error))
    if not timings:
        report(False, "no Liberty view given")
    for mode, corner, liberty, facts in timings:
        try:
            if corner not in CORNERS:
                raise Unreadable(f"unknown corner {corner}")
            check_liberty(mode, corner, liberty, facts, layout)
        except Unreadable as error:
            report(False, str(error))
    print(f"{'FAIL' if failures else 'PASS'} views: {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
