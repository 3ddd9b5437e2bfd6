#!/usr/bin/env python3
"""Checks the hand-off LEF and Liberty views against the final database and the block's own timing."""

import argparse
import bisect
import re
import sys
from pathlib import Path

import view_report
from view_lef import LEF_MUTATIONS, check_lef, mutate_lef, read_layout, read_lef
from view_report import Unreadable, read_text, report

# The block's own figures are timed as sign-off times it, with the constraints' derates and without
# clock uncertainty, at a point between the tables' steps and at the view's own limits. A table is
# read there as a timer reads it, by linear interpolation, and the tolerance covers that reading.
TOLERANCE_NS = 0.010
TRANSITION_TOLERANCE = 0.03
CAPACITANCE_TOLERANCE_PF = 0.0005
LEAKAGE_TOLERANCE = 0.005
CORNERS = {"slow_1p08V_125C": (1.08, 125.0), "fast_1p32V_m40C": (1.32, -40.0)}
SUPPLY_TYPES = {"VDD": "primary_power", "VSS": "primary_ground"}
POWER_UNITS = {"1pW": 1e-12, "1nW": 1e-9, "1uW": 1e-6, "1mW": 1e-3, "1W": 1.0}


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


def templates_of(library):
    templates = {"scalar": {"variables": [], "indices": []}}
    for node in library["groups"]:
        if node["type"] == "lu_table_template":
            variables = [node["attributes"][key] for key in ("variable_1", "variable_2") if key in node["attributes"]]
            indices = [node["attributes"][key] for key in ("index_1", "index_2") if key in node["attributes"]]
            templates[node["arguments"][0]] = {"variables": variables, "indices": indices}
    return templates


def along(index, values, at):
    if len(index) == 1:
        return values[0]
    position = max(1, min(len(index) - 1, bisect.bisect_left(index, at)))
    x0, x1, y0, y1 = index[position - 1], index[position], values[position - 1], values[position]
    return y0 + (y1 - y0) * (at - x0) / (x1 - x0)


class Table:
    """A Liberty table with its template's variables, read by linear interpolation."""

    def __init__(self, node, templates, path):
        template = templates.get(node["arguments"][0] if node["arguments"] else "scalar")
        if template is None:
            raise Unreadable(f"{path}: no template {node['arguments'][0]}")
        self.variables = template["variables"]
        self.indices = [node["attributes"].get(f"index_{count + 1}", index)
                        for count, index in enumerate(template["indices"])]
        self.values = node["attributes"].get("values", [])
        size = 1
        for index in self.indices:
            size *= len(index)
        if len(self.values) != size or len(self.indices) != len(self.variables):
            raise Unreadable(f"{path}: a {node['type']} table of {len(self.values)} values on "
                             f"{' x '.join(str(len(index)) for index in self.indices) or 'no'} index")

    def at(self, conditions):
        if not self.indices:
            return self.values[0]
        if any(variable not in conditions for variable in self.variables):
            raise Unreadable(f"a table over {' and '.join(self.variables)}, not a variable of this view")
        if len(self.indices) == 1:
            return along(self.indices[0], self.values, conditions[self.variables[0]])
        rows, columns = self.indices
        column_values = [along(columns, self.values[row * len(columns):(row + 1) * len(columns)],
                               conditions[self.variables[1]]) for row in range(len(rows))]
        return along(rows, column_values, conditions[self.variables[0]])

    def top(self, variable):
        return self.indices[self.variables.index(variable)][-1] if variable in self.variables else None


def arcs_of(pins, templates, path):
    """Timing arcs by kind, pin, related pin and edge, each a list of tables."""
    arcs = {}
    for name, pin in pins.items():
        for timing in (node for node in pin["groups"] if node["type"] == "timing"):
            kind = timing["attributes"].get("timing_type", "combinational")
            related = timing["attributes"].get("related_pin", "-")
            for node in timing["groups"]:
                if "values" not in node["attributes"]:
                    continue
                edge = "rise" if "rise" in node["type"] else "fall"
                if kind in ("setup_rising", "hold_rising") and node["type"] in ("rise_constraint", "fall_constraint"):
                    key = (kind.split("_")[0], name, related, edge)
                elif kind == "rising_edge" and node["type"] in ("cell_rise", "cell_fall"):
                    key = ("output", name, related, edge)
                elif kind == "rising_edge" and node["type"] in ("rise_transition", "fall_transition"):
                    key = ("transition", name, related, edge)
                elif kind in ("min_clock_tree_path", "max_clock_tree_path") and node["type"] in ("cell_rise", "cell_fall"):
                    key = ("tree_" + kind[:3], name, "-", edge)
                else:
                    key = ("other " + kind, name, related, edge)
                arcs.setdefault(key, []).append(Table(node, templates, path))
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
    for needed in ("setup", "hold", "output_max", "output_min", "transition_max", "transition_min", "tree_min",
                   "tree_max", "capacitance", "limit", "violations", "leakage", "port", "supply"):
        if needed not in kinds:
            raise Unreadable(f"{path}: no {needed} figures")
    if {record[1] for record in records if record[0] == "setup"} - {"limits"} == set():
        raise Unreadable(f"{path}: no figures between the tables' steps")
    return records


def check_header(label, library, cell, mode, corner):
    volts, degrees = CORNERS[corner]
    name = library["arguments"][0]
    voltage = float(library["attributes"].get("nom_voltage", "nan"))
    temperature = float(library["attributes"].get("nom_temperature", "nan"))
    units = (library["attributes"].get("time_unit"), library["attributes"].get("leakage_power_unit"))
    loads = [node["arguments"] for node in library["groups"] if node["type"] == "capacitive_load_unit"]
    report(name == f"sws_{mode}_{corner}" and cell["arguments"][0] == "sws"
           and abs(voltage - volts) < 1e-6 and abs(temperature - degrees) < 1e-6
           and units[0] == "1ns" and units[1] in POWER_UNITS and loads and loads[0][0] == "1"
           and loads[0][1].lower() == "pf",
           f"{label}: library {name}, cell {cell['arguments'][0]}, {voltage} V, {temperature} C, "
           f"time in {units[0]}, capacitance in {' '.join(loads[0]) if loads else 'no unit'}, power in {units[1]}")


def check_supplies(label, library, cell, pins, layout, corner):
    volts = CORNERS[corner][0]
    voltages = {}
    for node in library["groups"]:
        if node["type"] == "voltage_map" and len(node["arguments"]) == 2:
            voltages[node["arguments"][0]] = float(node["arguments"][1])
    supplies = {node["arguments"][0]: node for node in cell["groups"] if node["type"] == "pg_pin"}
    database = {name for name, pin in layout["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    wrong = []
    if set(supplies) != database:
        wrong.append(f"power pins {' '.join(sorted(supplies)) or 'none'}, the database's {' '.join(sorted(database))}")
    for name, kind in SUPPLY_TYPES.items():
        node = supplies.get(name)
        if node is None:
            continue
        voltage_name = node["attributes"].get("voltage_name")
        expected = volts if kind == "primary_power" else 0.0
        if node["attributes"].get("pg_type") != kind or voltage_name not in voltages \
                or abs(voltages[voltage_name] - expected) > 1e-6:
            wrong.append(f"{name} is {node['attributes'].get('pg_type')} at "
                         f"{voltages.get(voltage_name, 'no voltage')}, not {kind} at {expected:g} V")
    signals = [name for name in pins if name in database]
    if signals:
        wrong.append(f"supplies written as signal pins: {' '.join(signals)}")
    unrelated = [name for name, pin in pins.items()
                 if pin["attributes"].get("related_power_pin") != "VDD"
                 or pin["attributes"].get("related_ground_pin") != "VSS"]
    if unrelated:
        wrong.append(f"{len(unrelated)} signal pins without VDD and VSS as related supplies ({' '.join(unrelated[:3])})")
    report(not wrong, f"{label}: supplies "
           + ("; ".join(wrong) if wrong else
              f"VDD primary power at {voltages.get('VDD')} V and VSS primary ground at {voltages.get('VSS')} V, "
              f"each of {len(pins)} signal pins related to both"))


def check_liberty(mode, corner, path, timing_path, layout, max_transition):
    label = f"liberty {mode} {corner}"
    library = read_liberty(path)
    records = read_timing(timing_path)
    cells = [node for node in library["groups"] if node["type"] == "cell"]
    if len(cells) != 1:
        raise Unreadable(f"{path}: {len(cells)} cells")
    cell = cells[0]
    pins = pins_of(cell)
    templates = templates_of(library)
    check_header(label, library, cell, mode, corner)
    check_supplies(label, library, cell, pins, layout, corner)

    # signal pins as in the database
    directions = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
    signals = {name: pin for name, pin in layout["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    wrong = [name for name in signals
             if name not in pins or pins[name]["attributes"].get("direction") != directions[signals[name]["direction"]]]
    extra = sorted(set(pins) - set(layout["pins"]))
    report(not wrong and not extra,
           f"{label}: {len(pins)} signal pins, {len(signals)} in the database"
           + (f", missing or of another direction: {' '.join(sorted(wrong)[:5])}" if wrong else "")
           + (f", not in the database: {' '.join(extra[:5])}" if extra else ""))

    # input capacitance
    measured = {record[2]: record[5] for record in records if record[0] == "capacitance"}
    worst, offenders = 0.0, []
    for name, value in sorted(measured.items()):
        stated = float(pins.get(name, {"attributes": {}})["attributes"].get("capacitance", "nan"))
        difference = abs(stated - value) if stated == stated else float("inf")
        worst = max(worst, difference)
        if difference > CAPACITANCE_TOLERANCE_PF:
            offenders.append(f"{name} {stated} pF, the block {value:.5f} pF")
    report(measured and not offenders,
           f"{label}: capacitance of {len(measured)} inputs within {CAPACITANCE_TOLERANCE_PF * 1000:g} fF of the "
           f"block's pin and wire capacitance, worst {worst * 1000:.2f} fF"
           + (f"; differs at {', '.join(offenders[:5])}" if offenders else ""))

    # leakage
    unit = POWER_UNITS.get(library["attributes"].get("leakage_power_unit"), float("nan"))
    stated = float(cell["attributes"].get("cell_leakage_power", "nan")) * unit
    groups = [node for node in cell["groups"] if node["type"] == "leakage_power"]
    leakage = [record[5] for record in records if record[0] == "leakage"]
    report(len(leakage) == 1 and abs(stated - leakage[0]) <= LEAKAGE_TOLERANCE * leakage[0]
           and any(node["attributes"].get("related_pg_pin") == "VDD" for node in groups),
           f"{label}: leakage {stated * 1e6:.3f} uW in the view, {leakage[0] * 1e6 if leakage else float('nan'):.3f} uW "
           f"in the block's final layout (within {LEAKAGE_TOLERANCE * 100:g}%), "
           f"{len(groups)} leakage_power group related to VDD")

    arcs = arcs_of(pins, templates, path)

    # the late and the early clock-to-output arcs of each output, told apart by mode
    definitions = {node["arguments"][0]: {value["arguments"][0] for value in node["groups"]
                                          if value["type"] == "mode_value"}
                   for node in cell["groups"] if node["type"] == "mode_definition"}
    modes, unmoded = {}, []
    for name, pin in pins.items():
        for timing in (node for node in pin["groups"] if node["type"] == "timing"):
            if timing["attributes"].get("timing_type") != "rising_edge":
                continue
            tags = [node["arguments"] for node in timing["groups"] if node["type"] == "mode"]
            if len(tags) != 1 or len(tags[0]) != 2 or tags[0][1] not in definitions.get(tags[0][0], set()):
                unmoded.append(name)
                continue
            modes.setdefault((name, timing["attributes"].get("related_pin")), []).append(tags[0][1])
    uneven = [f"{name} to {related}: {' '.join(sorted(found))}" for (name, related), found in sorted(modes.items())
              if sorted(found) != ["early", "late"]]
    report(definitions.get("ocv") == {"early", "late"} and modes and not unmoded and not uneven,
           f"{label}: clock-to-output of {len(modes)} outputs as a late and an early arc of mode definition ocv"
           f" (defined: {' '.join(f'{key}: {sorted(value)}' for key, value in definitions.items()) or 'none'})"
           + (f"; without a defined mode: {' '.join(sorted(set(unmoded))[:5])}" if unmoded else "")
           + (f"; not one of each: {', '.join(uneven[:5])}" if uneven else ""))

    unknown = sorted({key[0][6:] for key in arcs if key[0].startswith("other")})
    report(not unknown, f"{label}: arc kinds setup_rising, hold_rising, rising_edge and clock tree paths only"
           + (f", also {' '.join(unknown)}" if unknown else ""))
    through = [record for record in records if record[0] == "through"]
    report(not through, f"{label}: no path from an input port straight to an output port"
           + (f" ({through[0][2]} from {through[0][6]})" if through else ""))

    # each input and output at its stated limit, and within the tables
    limits = {record[2]: (record[6], record[5]) for record in records if record[0] == "limit"}
    clocks = {record[3] for record in records if record[0] in ("setup", "hold", "output_max", "output_min")}
    wrong = []
    for name, pin in sorted(pins.items()):
        direction = pin["attributes"].get("direction")
        kind = "max_capacitance" if direction == "output" else "max_transition"
        value = float(pin["attributes"].get(kind, "nan"))
        if value != value:
            wrong.append(f"{name} has no {kind}")
            continue
        if direction == "output":
            tops = [table.top("total_output_net_capacitance") for key, tables in arcs.items()
                    if key[1] == name for table in tables]
            slews = [table.at({"input_net_transition": limits.get(key[2], ("", 0.0))[1],
                               "total_output_net_capacitance": value})
                     for key, tables in arcs.items() if key[0] == "transition" and key[1] == name for table in tables]
            if any(top is None or value > top + 1e-9 for top in tops):
                wrong.append(f"{name} max_capacitance {value} pF beyond its tables")
            if any(slew > max_transition + 1e-6 for slew in slews):
                wrong.append(f"{name} reaches {max(slews):.3f} ns at its max_capacitance, over {max_transition} ns")
        else:
            variable = "related_pin_transition" if name in clocks else "constrained_pin_transition"
            tops = [table.top(variable) for key, tables in arcs.items()
                    if (key[2] == name or key[1] == name) and key[0] in ("setup", "hold") for table in tables]
            if name in clocks:
                tops += [table.top("input_net_transition") for key, tables in arcs.items()
                         if (key[2] == name and key[0] in ("output", "transition")) or key[1] == name
                         for table in tables]
            if any(top is not None and value > top + 1e-9 for top in tops) or value > max_transition + 1e-9:
                wrong.append(f"{name} max_transition {value} ns beyond its tables or over {max_transition} ns")
        if limits.get(name, (kind, value))[1] != value:
            wrong.append(f"{name} was timed at {limits[name][1]}, not at its {kind} {value}")
    violations = {record[2]: record[5] for record in records if record[0] == "violations" and record[1] == "limits"}
    report(not wrong and len(violations) == 2 and not any(violations.values()),
           f"{label}: max_transition on each input and max_capacitance on each output within the tables; at them "
           f"the block has {int(violations.get('max_slew', -1))} transition and "
           f"{int(violations.get('max_capacitance', -1))} capacitance violations, and every output stays within "
           f"{max_transition} ns" + (f"; {', '.join(wrong[:5])}" if wrong else ""))

    # the block's derated figures against the tables read at the same conditions
    groups = {"setup": "setup", "hold": "hold", "output_max": "clock-to-output", "output_min": "clock-to-output",
              "transition_max": "output transition", "transition_min": "output transition",
              "tree_min": "clock tree", "tree_max": "clock tree"}
    summary = {}
    seen = set()
    points = sorted({record[1] for record in records if record[0] in groups})
    launched = {(record[1], record[2]) for record in records if record[0] in ("output_max", "output_min")}
    for kind, conditions, port, clock, edge, value, where in records:
        if kind not in groups:
            continue
        # an output that no register launches, held by a tie cell, has no arc to carry its transition
        if kind.startswith("transition") and (conditions, port) not in launched:
            continue
        if conditions == "limits":
            clock_transition = limits.get(clock if clock != "-" else port, ("", float("nan")))[1]
            if kind.startswith("transition"):
                clock_transition = max((limits[name][1] for name in clocks if name in limits), default=float("nan"))
            data_transition = limits.get(port, ("", float("nan")))[1]
            load = data_transition
        else:
            clock_transition, data_transition, load = (float(part) for part in conditions.split("/"))
        group = groups[kind]
        entry = summary.setdefault(group, {"figures": 0, "worst": 0.0, "at": "", "bad": []})
        table_kind = {"output_max": "output", "output_min": "output", "transition_max": "transition",
                      "transition_min": "transition"}.get(kind, kind)
        related = "-" if kind.startswith("tree") else clock
        candidates = [key for key in arcs if key[0] == table_kind and key[1] == port and key[3] == edge
                      and (related == "-" or key[2] == related)]
        if not candidates:
            entry["bad"].append(f"{kind} {port} {edge} to {clock}: the block has {value:.4f} ns, the view no arc")
            continue
        seen.update(candidates)
        readings = [table.at({"related_pin_transition": clock_transition,
                              "constrained_pin_transition": data_transition,
                              "input_net_transition": clock_transition,
                              "total_output_net_capacitance": load})
                    for key in candidates for table in arcs[key]]
        reading = min(readings) if kind.endswith("_min") else max(readings)
        difference = reading - value
        tolerance = TOLERANCE_NS + (TRANSITION_TOLERANCE * value if group == "output transition" else 0.0)
        entry["figures"] += 1
        if not entry["at"] or abs(difference) > abs(entry["worst"]):
            entry["worst"], entry["at"] = difference, f"{kind} {port} {edge} at {conditions}"
        if abs(difference) > tolerance:
            entry["bad"].append(f"{kind} {port} {edge} to {clock} at {conditions}: the view reads {reading:.4f} ns, "
                                f"the block {value:.4f} ns ({where})")
    for key in sorted(set(arcs) - seen):
        if not key[0].startswith("other"):
            group = {"output": "clock-to-output", "transition": "output transition"}.get(key[0], groups.get(key[0]))
            summary.setdefault(group, {"figures": 0, "worst": 0.0, "at": "", "bad": []})["bad"].append(
                f"{key[0]} {key[1]} {key[3]} to {key[2]}: the view has an arc, the block no such path")
    for group in ("setup", "hold", "clock-to-output", "output transition", "clock tree"):
        entry = summary.get(group)
        if entry is None:
            report(False, f"{label}: no {group} arc and no {group} figure")
            continue
        for line in entry["bad"][:10]:
            report(False, f"{label}: {group} {line}")
        if len(entry["bad"]) > 10:
            report(False, f"{label}: {len(entry['bad']) - 10} more {group} figures differ")
        if not entry["bad"]:
            report(entry["figures"] > 0,
                   f"{label}: {group} at {' and '.join(points)}, {entry['figures']} figures (rise and fall apart) "
                   f"within {TOLERANCE_NS * 1000:.0f} ps"
                   + (f" and {TRANSITION_TOLERANCE * 100:g}%" if group == "output transition" else "")
                   + f" of the block's derated timing, worst {entry['worst'] * 1000:+.1f} ps ({entry['at']})")


LIBERTY_MUTATIONS = ("arc", "underated", "supply-signal")


def mutate_liberty(kind, liberty_path, work, underated):
    if kind == "underated":
        if not underated:
            raise Unreadable("self-test: no Liberty without the derates given (--underated)")
        print(f"self-test: the view replaced by OpenSTA's own model without the derates, {underated}")
        return Path(underated)
    text = read_text(liberty_path)
    if kind == "arc":
        match = re.search(r'pin \(([^)]+)\) \{[^{}]*timing \(\) \{[^{}]*timing_type : setup_rising;\s*'
                          r'rise_constraint \(\w+\) \{\s*values\(((?:[^;])*)\);', text)
        if not match:
            raise Unreadable("self-test: no setup arc to change")
        changed = re.sub(r"-?\d+\.\d+", lambda number: f"{float(number.group(0)) + 0.1:.5f}", match.group(2))
        start, end = match.span(2)
        print(f"self-test: setup of {match.group(1)} rise 0.1 ns later in every entry of its table")
    else:
        match = re.search(r"pg_pin \(VDD\) \{[^{}]*\}", text)
        if not match:
            raise Unreadable("self-test: no power pin VDD to change")
        changed = "pin (VDD) {\n      direction : input;\n      capacitance : 0;\n    }"
        start, end = match.span(0)
        print("self-test: VDD written as an input pin")
    copy = Path(work) / (Path(liberty_path).stem + f"_{kind}.lib")
    copy.write_text(text[:start] + changed + text[end:])
    return copy


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", required=True)
    parser.add_argument("--layout", required=True, help="facts of scripts/layout_facts.tcl")
    parser.add_argument("--timing", nargs=4, action="append", default=[],
                        metavar=("MODE", "CORNER", "LIBERTY", "FACTS"), help="facts of scripts/port_timing.tcl")
    parser.add_argument("--mutate", choices=[*LEF_MUTATIONS, *LIBERTY_MUTATIONS], help="self-test on a deliberately wrong copy")
    parser.add_argument("--max-transition", type=float, required=True,
                        help="the block's own transition limit, ns, which the views' limits keep")
    parser.add_argument("--underated", help="a Liberty view without the derates, for the self-test")
    parser.add_argument("--work", default="build/checks/views")
    arguments = parser.parse_args()
    try:
        layout = read_layout(arguments.layout)
        lef_path = arguments.lef
        timings = arguments.timing
        if arguments.mutate:
            Path(arguments.work).mkdir(parents=True, exist_ok=True)
            if arguments.mutate in LEF_MUTATIONS:
                lef_path = mutate_lef(arguments.mutate, lef_path, layout, arguments.work)
            else:
                if not timings:
                    raise Unreadable("self-test: no Liberty view given")
                first = timings[0]
                changed = mutate_liberty(arguments.mutate, first[2], arguments.work, arguments.underated)
                timings = [[*first[:2], str(changed), first[3]]] + timings[1:]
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
            check_liberty(mode, corner, liberty, facts, layout, arguments.max_transition)
        except Unreadable as error:
            report(False, str(error))
    failures = view_report.failures
    print(f"{'FAIL' if failures else 'PASS'} views: {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
