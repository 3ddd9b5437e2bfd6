"""The hand-off LEF against the final database: outline, pins, supplies, antenna data and obstructions."""

from pathlib import Path

from view_report import Unreadable, read_text, report

SUPPLY_LAYER = "TopMetal1"
FREE_LAYER = "TopMetal2"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
ANTENNA_KINDS = {"gate": "ANTENNAGATEAREA", "diffusion": "ANTENNADIFFAREA", "metal": "ANTENNAPARTIALMETALAREA",
                 "cut": "ANTENNAPARTIALCUTAREA"}
# antenna areas within 0.5 % or 0.01 um2, whichever is larger, and obstruction areas within 0.01 um2
ANTENNA_SHARE = 0.005
AREA_TOLERANCE = 0.01


# layout facts

def read_layout(path):
    layout = {"routing": [], "die": None, "pins": {}, "occupied": set(), "antenna": {}}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "routing" and len(fields) == 2:
            layout["routing"].append(fields[1])
        elif fields[0] == "die" and len(fields) == 5:
            layout["die"] = tuple(float(value) for value in fields[1:])
        elif fields[0] == "pin" and len(fields) == 10:
            name, direction, use, layer = fields[1:5]
            pin = layout["pins"].setdefault(name, {"direction": direction, "use": use, "shapes": [], "spacing": []})
            pin["shapes"].append((layer, tuple(float(value) for value in fields[5:9])))
            pin["spacing"].append(float(fields[9]))
        elif fields[0] == "antenna" and len(fields) == 5 and fields[2] in ANTENNA_KINDS:
            layout["antenna"].setdefault(fields[1], {}).setdefault(fields[2], {})[fields[3]] = float(fields[4])
        elif fields[0] == "occupied" and len(fields) == 3:
            layout["occupied"].add(fields[1])
        else:
            raise Unreadable(f"{path}:{number}: unexpected line: {line}")
    if layout["die"] is None or not layout["pins"] or not layout["routing"] or not layout["antenna"]:
        raise Unreadable(f"{path}: no outline, pins, layers or antenna areas")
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
                        pin = {"direction": None, "use": None, "shapes": [], "antenna": [], "order": []}
                        while not (tokens[position] == "END" and tokens[position + 1] == name):
                            if tokens[position] == "PORT":
                                take(1)
                                pin["shapes"].extend(shapes({"END"}))
                                take(1)
                                pin["order"].append("PORT")
                                continue
                            words = statement()
                            pin["order"].append(words[0])
                            if words[0].startswith("ANTENNA") and words[0] != "ANTENNAMODEL":
                                layer = words[3] if len(words) == 4 and words[2] == "LAYER" else None
                                if len(words) not in (2, 4) or (len(words) == 4 and layer is None):
                                    raise Unreadable(f"{path}: unexpected {' '.join(words)} in {name}")
                                pin["antenna"].append((words[0], float(words[1]), layer))
                            elif words[0] == "ANTENNAMODEL":
                                pin["antenna"].append((words[0], words[1], None))
                            elif words[0] == "DIRECTION":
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

    check_antenna(lef, layout)
    check_obstructions(lef, layout)


def listed(areas):
    ordered = sorted(areas.items(), key=lambda item: str(item[0]))
    return ", ".join(f"{value:.4f} um2 on {layer}" for layer, value in ordered) or "none"


def check_antenna(lef, layout):
    signals = sorted(name for name in set(layout["pins"]) & set(lef["pins"]) if name not in SUPPLIES)
    wrong = {"statements": [], **{kind: [] for kind in ANTENNA_KINDS}}
    largest = {}
    for name in signals:
        view, facts = lef["pins"][name], layout["antenna"].get(name, {})
        models = [value for keyword, value, _ in view["antenna"] if keyword == "ANTENNAMODEL"]
        order = view["order"]
        port = order.index("PORT") if "PORT" in order else len(order)
        late = [word for word in order[port:] if word.startswith("ANTENNA")]
        gates = [at for at, word in enumerate(order) if word == "ANTENNAGATEAREA"]
        model = order.index("ANTENNAMODEL") if "ANTENNAMODEL" in order else len(order)
        if models != ["OXIDE1"] or late or any(at < model for at in gates):
            wrong["statements"].append(f"{name}: ANTENNAMODEL {' '.join(models) or 'missing'}, "
                                       f"statements in the order {' '.join(order)}")
        for kind, keyword in ANTENNA_KINDS.items():
            layers = [layer for word, _, layer in view["antenna"] if word == keyword]
            stated = {layer: value for word, value, layer in view["antenna"] if word == keyword}
            expected = facts.get(kind, {})
            if kind in ("gate", "diffusion"):
                expected = {layer: value for layer, value in expected.items() if value > 0 or layer in stated}
            differs = (len(layers) != len(stated) or set(stated) != set(expected)
                       or any(abs(stated[layer] - value) > max(ANTENNA_SHARE * value, AREA_TOLERANCE)
                              for layer, value in expected.items()))
            if differs or not facts:
                wrong[kind].append(f"{name}: {listed(stated)} in the LEF, {listed(expected)} in the database")
            for layer, value in expected.items():
                if value > largest.get(kind, (-1.0, "", ""))[0]:
                    largest[kind] = (value, layer, name)

    titles = {"statements": "statements", "gate": "gate area", "diffusion": "diffusion area",
              "metal": "partial metal area", "cut": "partial cut area"}
    for kind, title in titles.items():
        for line in wrong[kind][:10]:
            report(False, f"lef antenna {title} of {line}")
        if len(wrong[kind]) > 10:
            report(False, f"lef antenna {title}: {len(wrong[kind]) - 10} more pins differ")
        if wrong[kind]:
            continue
        if kind == "statements":
            report(bool(signals), f"lef antenna statements: {len(signals)} signal pins with ANTENNAMODEL OXIDE1 "
                                  f"ahead of the gate area and every antenna statement ahead of PORT")
            continue
        value, layer, name = largest.get(kind, (0.0, "-", "-"))
        report(bool(signals), f"lef antenna {title} of {len(signals)} signal pins on the database's layers, "
                              f"within {ANTENNA_SHARE * 100:g} % or {AREA_TOLERANCE:g} um2 of the database's, "
                              f"largest {value:.4f} um2 on {layer} ({name})")


def nanometres(rect):
    return tuple(round(value * 1000) for value in rect)


def union_area(rects):
    edges = sorted({x for rect in rects for x in (rect[0], rect[2])})
    total = 0
    for left, right in zip(edges, edges[1:]):
        top = None
        for bottom, upper in sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right):
            bottom = bottom if top is None else max(bottom, top)
            if upper > bottom:
                total += (upper - bottom) * (right - left)
                top = upper
    return total


def gap(first, second):
    across = max(first[0] - second[2], second[0] - first[2], 0)
    along = max(first[1] - second[3], second[1] - first[3], 0)
    return (across * across + along * along) ** 0.5


def check_obstructions(lef, layout):
    die = nanometres(layout["die"])
    obstructed = {}
    for layer, rect in lef["obstructions"]:
        obstructed.setdefault(layer, []).append(nanometres(rect))
    occupied = [layer for layer in layout["routing"] if layer in layout["occupied"]]
    report(set(obstructed) == set(occupied),
           f"lef obstructions on {' '.join(layer for layer in layout['routing'] if layer in obstructed)}, "
           f"database shapes on {' '.join(occupied)}")
    on_free = [name for name, pin in lef["pins"].items() if any(layer == FREE_LAYER for layer, _ in pin["shapes"])]
    report(FREE_LAYER not in obstructed and not on_free and FREE_LAYER not in layout["occupied"],
           f"lef {FREE_LAYER} free: no obstruction, no pin"
           + (f" (pins on it: {' '.join(on_free[:5])})" if on_free else ""))

    # pin shapes of the database and of the LEF, each with the layer's spacing at its width
    kept = {}
    for name, pin in layout["pins"].items():
        for (layer, rect), spacing in zip(pin["shapes"], pin["spacing"]):
            kept.setdefault(layer, {})[(name, nanometres(rect))] = round(spacing * 1000)
    for name, pin in lef["pins"].items():
        for layer, rect in pin["shapes"]:
            known = kept.setdefault(layer, {})
            known.setdefault((name, nanometres(rect)), max(known.values(), default=0))

    close = []
    for layer, shapes in sorted(kept.items()):
        for rect in obstructed.get(layer, []):
            for (name, shape), spacing in shapes.items():
                distance = gap(rect, shape)
                if distance <= 0 or distance < spacing - 0.5:
                    close.append(f"{layer} obstruction {' '.join(f'{value / 1000:g}' for value in rect)} is "
                                 f"{distance / 1000:.3f} um from {name}, {spacing / 1000:g} um needed")
    for line in close[:10]:
        report(False, "lef obstruction clearance: " + line)
    if len(close) > 10:
        report(False, f"lef obstruction clearance: {len(close) - 10} more obstructions too close to a pin")
    if not close:
        spacings = {layer: " ".join(sorted({f"{value / 1000:g}" for value in shapes.values()}))
                    for layer, shapes in sorted(kept.items())}
        report(bool(kept), f"lef obstruction clearance: {sum(len(shapes) for shapes in kept.values())} pin shapes, "
                           "each at least the layer's spacing from every obstruction ("
                           + ", ".join(f"{layer} {values} um" for layer, values in spacings.items()) + ")")

    # each layer's obstruction is the die less the pins bloated by their spacing
    tolerance = AREA_TOLERANCE * 1e6
    counts = []
    cut_outs = []
    wrong = []
    for layer in (layer for layer in layout["routing"] if layer in obstructed):
        rects = obstructed[layer]
        holes = [(max(die[0], shape[0] - spacing), max(die[1], shape[1] - spacing),
                  min(die[2], shape[2] + spacing), min(die[3], shape[3] + spacing))
                 for (_, shape), spacing in kept.get(layer, {}).items()]
        outside = sum(1 for rect in rects if not covers(die, rect))
        covered = union_area(rects)
        overlap = sum((rect[2] - rect[0]) * (rect[3] - rect[1]) for rect in rects) - covered
        cut_out = union_area(holes)
        total = union_area(rects + holes)
        intrusion = covered + cut_out - total
        left_open = (die[2] - die[0]) * (die[3] - die[1]) - total
        counts.append(f"{layer} {len(rects)}")
        if holes:
            cut_outs.append(f"{layer} {len(holes)}")
        if outside or overlap > tolerance or intrusion > tolerance or abs(left_open) > tolerance:
            wrong.append(f"{layer}: {len(rects)} rectangles, {intrusion / 1e6:.3f} um2 over the {len(holes)} pin "
                         f"cut-outs, {left_open / 1e6:.3f} um2 of the rest open, {overlap / 1e6:.3f} um2 overlapping, "
                         f"{outside} outside the die")
    for line in wrong:
        report(False, "lef obstruction coverage of " + line)
    if not wrong:
        report(bool(counts), "lef obstruction coverage: the die less the pins bloated by their spacing, "
                             f"within {AREA_TOLERANCE:g} um2, in rectangles " + ", ".join(counts)
                             + ", pin shapes cut out " + ", ".join(cut_outs))


# self-test

LEF_MUTATIONS = ("pin-edge", "lef-antenna", "obstruction-pin")


def mutate_lef(kind, lef_path, layout, work):
    lines = read_text(lef_path).splitlines(keepends=True)
    die = layout["die"]
    west = sorted(name for name, pin in layout["pins"].items()
                  if name not in SUPPLIES and edge_of(pin["shapes"][0][1], die) == "west")
    if not west:
        raise Unreadable("self-test: no pin on the west edge")
    name = west[0]

    if kind == "lef-antenna":
        kept = [line for line in lines if not line.lstrip().startswith("ANTENNA")]
        copy = Path(work) / "sws_no_antenna.lef"
        copy.write_text("".join(kept))
        print(f"self-test: {len(lines) - len(kept)} antenna statements removed in {copy}")
        return copy

    if kind == "obstruction-pin":
        layer = layout["pins"][name]["shapes"][0][0]
        section = [number for number, line in enumerate(lines) if line.split() == ["OBS"]]
        if not section:
            raise Unreadable("self-test: no OBS")
        kept = lines[:section[0] + 1]
        inside = False
        for line in lines[section[0] + 1:]:
            words = line.split()
            if words[:1] in (["LAYER"], ["END"]):
                inside = words[:2] == ["LAYER", layer]
                kept.append(line)
                if inside:
                    kept.append(f"     RECT  {die[0]:g} {die[1]:g} {die[2]:g} {die[3]:g} ;\n")
            elif not inside:
                kept.append(line)
        copy = Path(work) / "sws_pin_obstructed.lef"
        copy.write_text("".join(kept))
        print(f"self-test: the {layer} obstruction over the whole die again, {name} under it, in {copy}")
        return copy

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
