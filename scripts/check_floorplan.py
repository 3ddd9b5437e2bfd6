#!/usr/bin/env python3
"""Floorplan and scan check of the placed sws design against flow/floorplan.toml and the flow's
settings. Exits with 1 when any check fails."""

import argparse
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
import floorplan  # noqa: E402

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO"}
ORIENTATIONS = {"N": "R0", "FS": "MX", "FN": "MY", "S": "R180"}


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, passed, name, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failed += 1


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return [statement.strip() for statement in match.group(1).split(";")] if match else []

    components = {}
    for statement in section("COMPONENTS"):
        match = re.match(r"- (\S+) (\S+)(.*)", statement, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        components[unescape(name)] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }

    pins = {}
    for statement in section("PINS"):
        match = re.match(r"- (\S+) \+ NET (\S+)(.*)", statement, re.S)
        if not match:
            continue
        name, net, rest = match.groups()
        use = re.search(r"\+ USE (\S+)", rest)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", rest)
        pins[name] = {
            "net": net,
            "use": use.group(1) if use else "SIGNAL",
            "layers": set(re.findall(r"\+ LAYER (\S+)", rest)),
            "x": int(place.group(1)) / units if place else None,
            "y": int(place.group(2)) / units if place else None,
        }

    nets = {}
    for statement in section("NETS"):
        match = re.match(r"- (\S+)(.*)", statement, re.S)
        if not match:
            continue
        connections = re.findall(r"\( (\S+) (\S+) \)", match.group(2).split("+")[0])
        nets[unescape(match.group(1))] = [(unescape(inst), pin) for inst, pin in connections]

    layers = set(re.findall(r"(?:ROUTED|NEW|LAYER) (\w+)", text.split("SPECIALNETS", 1)[-1]))
    rows = [(int(x) / units, int(y) / units, int(count), int(step) / units)
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) \d+ ;", text, re.M)]
    return {"die": die, "components": components, "pins": pins, "nets": nets, "layers": layers, "rows": rows}


def make_variables(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)", line)
        if match:
            values[match.group(1)] = match.group(2).strip()
    return values


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--netlist", required=True, help="synthesized netlist, for the starting utilization")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    settings = tomllib.loads(Path(args.settings).read_text())
    macros = settings["macros"]
    master = macros["master"]
    sizes = floorplan.lef_sizes(args.lef)
    macro_width, macro_height = sizes[master]
    lef_edge = floorplan.pin_edge(next(path for path in args.lef if Path(path).stem == master), master)
    design = read_def(args.def_path)
    components = design["components"]
    report = Report()

    # outline and utilization
    row_boxes = [(x, y, x + count * step, y + floorplan.ROW_HEIGHT) for x, y, count, step in design["rows"]]
    core = (min(box[0] for box in row_boxes), min(box[1] for box in row_boxes),
            max(box[2] for box in row_boxes), max(box[3] for box in row_boxes))
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    aspect = core_width / core_height
    report.check(abs(aspect / settings["outline"]["aspect"] - 1) < 0.01, "outline",
                 f"core {core_width:.2f} x {core_height:.2f} um, aspect {aspect:.3f}")
    instances, text = floorplan.netlist_instances(args.netlist)
    area, _ = floorplan.cell_area(instances, sizes, master)
    area += floorplan.tie_loads(text) * sizes["sg13g2_tiehi"][0] * sizes["sg13g2_tiehi"][1]
    macro_area = macros["count"] * macro_width * macro_height
    start = (area + macro_area) / (core_width * core_height)
    report.check(abs(start - settings["outline"]["utilization"]) <= 0.01, "starting utilization",
                 f"{100 * start:.1f}% of the core, SRAMs included")
    cells = [component for component in components.values()
             if component["master"] != master and not component["master"].startswith("sg13g2_fill")]
    placed_area = sum(sizes[cell["master"]][0] * sizes[cell["master"]][1] for cell in cells)
    print(f"note placed utilization: {100 * (placed_area + macro_area) / (core_width * core_height):.1f}% "
          f"({len(cells)} cells, {placed_area:.0f} um2)")

    # macros: slots, orientation, edges
    found = {name: component for name, component in components.items() if component["master"] == master}
    report.check(len(found) == macros["count"], "macro count", f"{len(found)} of {master}")
    slots = {}
    for slot in macros["slot"]:
        matches = [name for name in found if fnmatch.fnmatchcase(name, slot["instance"])]
        if len(matches) != 1:
            report.check(False, f"macro {slot['name']}", f"{slot['instance']} matches {matches}")
            continue
        component = found[matches[0]]
        box = (component["x"], component["y"], component["x"] + macro_width, component["y"] + macro_height)
        slots[slot["name"]] = box
        wanted = floorplan.orientation(lef_edge, slot["pins"])
        report.check(ORIENTATIONS.get(component["orient"]) == wanted and component["status"] in ("FIXED", "FIRM"),
                     f"macro {slot['name']} orientation",
                     f"{matches[0]} {component['status']} {component['orient']}, pins face {slot['pins']}")
        inside = core[0] <= box[0] and core[1] <= box[1] and box[2] <= core[2] + 0.01 and box[3] <= core[3] + 0.01
        report.check(inside, f"macro {slot['name']} inside the core", f"at {box[0]:.2f} {box[1]:.2f}")
    if len(slots) == len(macros["slot"]):
        row = floorplan.ROW_HEIGHT
        north = all(core[3] - slots[name][3] < row for name in ("I0", "I1"))
        report.check(north and slots["I0"][0] < slots["I1"][0], "north row",
                     "I0 and I1 on the north edge, I0 west")
        channel = slots["I0"][1] - slots["W0"][3]
        second = (abs(slots["W0"][1] - slots["W1"][1]) < 0.01
                  and abs(channel - macros["channel_um"]) < row and slots["W0"][0] < slots["W1"][0])
        report.check(second, "second row", f"W0 west of W1, {channel:.1f} um below I0")
        gap = slots["W1"][0] - slots["W0"][2]
        report.check(gap >= macros["min_bank_gap_um"], "W0/W1 gap", f"{gap:.1f} um")
        south = all(slots[name][1] - core[1] < row for name in ("W2", "W3")) and slots["W2"][0] < slots["W3"][0]
        corner = slots["W2"][0] - core[0]
        report.check(south and corner >= macros["min_clock_corner_um"], "south row",
                     f"W2 and W3 on the south edge, W2 set in {corner:.1f} um")
        ring = core[2] - slots["I1"][2]
        report.check(ring >= macros["min_ring_strip_um"], "ring strip", f"{ring:.1f} um east of I1")
        overlap = [(a, b) for a in slots for b in slots if a < b and overlaps(slots[a], slots[b])]
        report.check(not overlap, "macro overlaps", f"{overlap or 'none'}")

    # keep-outs and the input-bank region
    if len(slots) == len(macros["slot"]):
        halo, pin_halo = macros["halo_um"], macros["pin_edge_halo_um"]
        pins_of = {slot["name"]: slot["pins"] for slot in macros["slot"]}
        keepouts = []
        for name, box in slots.items():
            south = pin_halo if pins_of[name] == "south" else halo
            north = pin_halo if pins_of[name] == "north" else halo
            keepouts.append((box[0] - halo, box[1] - south, box[2] + halo, box[3] + north))
        keepouts.append((slots["W0"][2], slots["W0"][1] - pin_halo, slots["W1"][0], slots["W0"][3] + halo))
        inside = []
        for name, cell in components.items():
            if cell["master"] == master or cell["x"] is None:
                continue
            width, height = sizes[cell["master"]]
            box = (cell["x"] + 0.001, cell["y"] + 0.001, cell["x"] + width - 0.001, cell["y"] + height - 0.001)
            if any(overlaps(box, keepout) for keepout in keepouts):
                inside.append(name)
        report.check(not inside, "keep-outs", f"{len(inside)} cells in halos or the W0/W1 gap {inside[:3]}")
        channel = (core[0], slots["W0"][3] + halo, core[2], slots["I0"][1] - pin_halo)
        members = [name for name, cell in components.items() if cell["master"] != master
                   and any(fnmatch.fnmatchcase(name, pattern) for pattern in settings["region"]["members"])]
        outside = [name for name in members
                   if not (channel[0] <= components[name]["x"] and channel[1] <= components[name]["y"]
                           and components[name]["x"] <= channel[2] and components[name]["y"] <= channel[3])]
        report.check(members and not outside, "input-bank region",
                     f"{len(members) - len(outside)} of {len(members)} members in the channel {outside[:3]}")

    # pins by edge
    die = design["die"]
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for group in settings["pins"]:
        names = [name for name in signal_pins if any(fnmatch.fnmatchcase(name, pattern) for pattern in group["ports"])]
        wrong = []
        for name in names:
            pin = signal_pins[name]
            if pin["x"] is None:
                wrong.append(f"{name} unplaced")
                continue
            side = {pin["x"] <= die[0] + 1: "west", pin["x"] >= die[2] - 1: "east",
                    pin["y"] <= die[1] + 1: "south", pin["y"] >= die[3] - 1: "north"}.get(True)
            along = pin["y"] if side in ("west", "east") else pin["x"]
            place = group["place"]
            span = None
            if len(slots) == len(macros["slot"]):
                span = {"clock_corner": (core[0], core[0] + 60.0),
                        "ring_strip": (slots["I1"][2], core[2]),
                        "scan_gap": (slots["W2"][2], slots["W3"][0]),
                        "band": (min(slots["W2"][3], slots["W3"][3]), slots["W0"][1])}[place]
            if side != group["side"] or (span and not span[0] <= along <= span[1]):
                wrong.append(f"{name} on {side} at {along:.1f}")
        report.check(names and not wrong, f"pins {group['group']}",
                     f"{len(names)} on the {group['side']} edge ({group['place']}) {wrong[:3]}")
    grouped = {name for name in signal_pins for group in settings["pins"]
               if any(fnmatch.fnmatchcase(name, pattern) for pattern in group["ports"])}
    report.check(grouped == set(signal_pins), "pin groups", f"ungrouped {sorted(set(signal_pins) - grouped)}")

    # routing layers
    routing = settings["routing"]
    config = make_variables(args.config)
    report.check(config.get("MIN_ROUTING_LAYER") == routing["min_layer"]
                 and config.get("MAX_ROUTING_LAYER") == routing["max_layer"], "routing layers",
                 f"{config.get('MIN_ROUTING_LAYER')} to {config.get('MAX_ROUTING_LAYER')}")
    used = set(design["layers"])
    for pin in design["pins"].values():
        used |= pin["layers"]
    forbidden = used & set(routing["forbidden_layers"])
    report.check(not forbidden, "forbidden layers", f"{sorted(forbidden) or 'none'} used")
    supply_layers = set()
    for pin in design["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            supply_layers |= pin["layers"]
    report.check(supply_layers == {routing["supply_pin_layer"]}, "supply pins", f"on {sorted(supply_layers)}")

    # scan chains
    scan = settings["scan"]
    sinks = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst != "PIN" and pin not in OUTPUT_PINS:
                sinks.setdefault(net, []).append((inst, pin))
    outputs = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst != "PIN" and pin in OUTPUT_PINS:
                outputs.setdefault(inst, []).append(net)
    port_of_net = {}
    for name, pin in design["pins"].items():
        port_of_net.setdefault(unescape(pin["net"]), []).append(name)
    flops = {name for name, cell in components.items() if re.match(scan["flop_masters"], cell["master"])}
    def reachable(net, seen):
        """Flop scan inputs and scan_out ports behind net, through buffers and inverters."""
        found, ports, stack = [], [], [net]
        while stack:
            net = stack.pop()
            ports += [name for name in port_of_net.get(net, []) if name.startswith("scan_out[")]
            for inst, pin in sinks.get(net, []):
                if inst in flops and pin == "SCD" and inst not in seen:
                    found.append(inst)
                elif inst not in flops and re.match(scan["pass_masters"], components[inst]["master"]):
                    stack += outputs.get(inst, [])
        return found, ports

    chains = {}
    count = scan["chains"] + scan["ring_chains"]
    for bit in range(count):
        port = f"scan_in[{bit}]"
        net = unescape(design["pins"][port]["net"]) if port in design["pins"] else None
        chain, last, seen = [], None, set()
        while net is not None:
            found, ports = reachable(net, seen)
            if len(found) == 1:
                chain.append(found[0])
                seen.add(found[0])
                net = next((net for net in outputs.get(found[0], []) if net), None)
                continue
            if not found and len(ports) == 1:
                last = ports[0]
            break
        chains[bit] = (chain, last)
    stitched = all(last == f"scan_out[{bit}]" for bit, (chain, last) in chains.items())
    report.check(stitched, "scan chains",
                 ", ".join(f"scan_in[{bit}] {len(chain)} flops to {last}" for bit, (chain, last) in chains.items()))
    on_chains = [flop for chain, _ in chains.values() for flop in chain]
    missing = flops - set(on_chains)
    report.check(not missing and len(on_chains) == len(set(on_chains)), "every flop on one chain",
                 f"{len(set(on_chains))} of {len(flops)} scan flops, {len(missing)} on none")
    ring_chain = chains.get(count - 1, ([], None))[0]
    ring = [flop for flop in flops if any(fnmatch.fnmatchcase(flop, pattern) for pattern in scan["ring_members"])]
    report.check(ring and set(ring) == set(ring_chain), "ring_clk chain",
                 f"scan_in[{count - 1}] holds {len(ring_chain)} flops, {len(ring)} ring_clk flops by name")
    ends = [chain[-1] for chain, _ in chains.values() if chain]
    bad_ends = [end for end in ends if fnmatch.fnmatchcase(end, scan["synchronizer_first_stage"])]
    report.check(not bad_ends, "chain ends", f"{bad_ends or 'no chain ends on a synchronizer first stage'}")

    print(f"{'FAIL' if report.failed else 'PASS'} check_floorplan: {report.failed} checks failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
