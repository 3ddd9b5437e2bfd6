#!/usr/bin/env python3
"""Floorplan generator for sws: outline from the synthesized cell area, and macro slots, keep-outs,
input-bank region and pin ranges from flow/floorplan.toml, written for the flow's hooks."""

import argparse
import fnmatch
import math
import re
import sys
import tomllib
from pathlib import Path

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78


def fail(message):
    print(f"floorplan: {message}", file=sys.stderr)
    sys.exit(1)


def snap(value, pitch):
    return round(math.floor(value / pitch + 1e-9) * pitch, 3)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def pin_edge(lef_path, master):
    """The one edge of the master (in R0) that holds every signal pin."""
    text = Path(lef_path).read_text()
    body = re.search(rf"MACRO {master}\b(.*?)END {master}\b", text, re.S)
    if not body:
        fail(f"{master} not in {lef_path}")
    width, height = lef_sizes([lef_path])[master]
    edges = set()
    for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body.group(1), re.S):
        if "USE POWER" in pin.group(2) or "USE GROUND" in pin.group(2):
            continue
        for rect in re.findall(r"RECT ([\d.\s-]+) ;", pin.group(2)):
            x1, y1, x2, y2 = map(float, rect.split())
            if y1 <= 0.0:
                edges.add("south")
            elif y2 >= height:
                edges.add("north")
            elif x1 <= 0.0:
                edges.add("west")
            elif x2 >= width:
                edges.add("east")
            else:
                edges.add("inside")
    if len(edges) != 1:
        fail(f"{master} has signal pins on {sorted(edges)}, expected one edge")
    return edges.pop()


def orientation(lef_edge, wanted):
    """LEF orientation that turns the R0 pin edge to the wanted edge, mirrored only."""
    if lef_edge == wanted:
        return "R0"
    if {lef_edge, wanted} == {"south", "north"}:
        return "MX"
    if {lef_edge, wanted} == {"east", "west"}:
        return "MY"
    fail(f"pins on the {lef_edge} edge can't face {wanted} without a rotation")


def netlist_instances(path):
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|[\w$]+)\s*\(")
    instances = []
    text = Path(path).read_text()
    for line in text.splitlines():
        match = pattern.match(line)
        if match:
            name = match.group(2)
            instances.append((match.group(1), name[1:] if name.startswith("\\") else name))
    return instances, text


def tie_loads(text):
    """Pins tied to a constant: the floorplan step gives each its own tie cell."""
    tie_nets = set(re.findall(r"\.L_(?:HI|LO)\(([^)]+)\)", text))
    count = 0
    for net in tie_nets:
        net = net.strip()
        count += len(re.findall(r"\(\s*" + re.escape(net) + r"\s*\)", text)) - 1
    return count


def cell_area(instances, sizes, master):
    area = 0.0
    counts = {"cells": 0, "buffers": 0, "flops": 0}
    for cell, _ in instances:
        if cell == master:
            continue
        counts["cells"] += 1
        if re.match(r"sg13g2_buf_\d+$", cell):
            counts["buffers"] += 1
            continue
        width, height = sizes[cell]
        if re.match(r"sg13g2_dfrbpq?_\d+$", cell):
            counts["flops"] += 1
            width, height = sizes[cell.replace("sg13g2_d", "sg13g2_sd")]
        area += width * height
    return area, counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", default="flow/floorplan.toml")
    parser.add_argument("--netlist", help="synthesized netlist; without it --cell-area is used")
    parser.add_argument("--cell-area", type=float, default=700000.0, help="um2, the estimate when no netlist is given")
    parser.add_argument("--lef", nargs="+", required=True, help="technology-free cell LEFs, SRAM included")
    parser.add_argument("--out", required=True, help="folder for sws_floorplan.mk and sws_floorplan.tcl")
    args = parser.parse_args()

    settings = tomllib.loads(Path(args.settings).read_text())
    macros = settings["macros"]
    master = macros["master"]
    sizes = lef_sizes(args.lef)
    macro_width, macro_height = sizes[master]
    macro_lef = next(path for path in args.lef if master in Path(path).read_text()[:4000] or Path(path).stem == master)
    lef_edge = pin_edge(macro_lef, master)

    # cell area
    if args.netlist:
        instances, text = netlist_instances(args.netlist)
        area, counts = cell_area(instances, sizes, master)
        ties = tie_loads(text)
        area += ties * sizes["sg13g2_tiehi"][0] * sizes["sg13g2_tiehi"][1]
        found = [name for cell, name in instances if cell == master]
        print(f"floorplan: {counts['cells']} cells, {counts['buffers']} of them buffers (left out), "
              f"{counts['flops']} flops (counted as scan flops), {ties} tied pins; cell area {area:.0f} um2")
    else:
        area = args.cell_area
        found = None
        print(f"floorplan: no netlist, cell area {area:.0f} um2 from the plan")
    macro_area = macros["count"] * macro_width * macro_height

    # outline
    outline = settings["outline"]
    core_area = (area + macro_area) / outline["utilization"]
    core_width = snap(math.sqrt(core_area * outline["aspect"]), SITE_WIDTH)
    core_height = snap(core_width / outline["aspect"], ROW_HEIGHT)
    if "core_width_um" in outline:
        print(f"floorplan: measured area gives a core of {core_width} x {core_height} um, "
              f"the frozen outline is {outline['core_width_um']} x {outline['core_height_um']} um")
        core_width = outline["core_width_um"]
        core_height = outline["core_height_um"]
    margin_x = outline["margin_x_um"]
    margin_y = outline["margin_y_um"]
    die = (0.0, 0.0, round(core_width + 2 * margin_x, 3), round(core_height + 2 * margin_y, 3))
    core = (margin_x, margin_y, round(margin_x + core_width, 3), round(margin_y + core_height, 3))
    utilization = (area + macro_area) / (core_width * core_height)
    print(f"floorplan: core {core_width} x {core_height} um, utilization {100 * utilization:.1f}% "
          f"with {macro_area:.0f} um2 of SRAM")

    # macro rows, in core coordinates then shifted
    # I0 and I1 sit side by side from the west edge, leaving the north-east corner to the ring.
    # W0 and W1 take the west and east edges, and the gap between them carries the input-bank data
    # into the band. W3 takes the south-east corner and W2 stands off it by the scan pins' gap.
    north_y = snap(core_height - macro_height, ROW_HEIGHT)
    second_y = snap(north_y - macros["channel_um"] - macro_height, ROW_HEIGHT)
    input_east_x = snap(macro_width + macros["input_gap_um"], SITE_WIDTH)
    work_east_x = snap(core_width - macro_width, SITE_WIDTH)
    south_west_x = snap(work_east_x - macros["scan_gap_um"] - macro_width, SITE_WIDTH)
    bank_gap = work_east_x - macro_width
    ring_strip = core_width - (input_east_x + macro_width)
    band = second_y - macro_height
    if bank_gap < macros["min_bank_gap_um"]:
        fail(f"only {bank_gap:.1f} um between W0 and W1; the outline needs another arrangement")
    if south_west_x < macros["min_clock_corner_um"]:
        fail(f"W2 is set in only {south_west_x:.1f} um from the clock corner")
    if ring_strip < macros["min_ring_strip_um"]:
        fail(f"only {ring_strip:.1f} um east of I1 for the ring")
    print(f"floorplan: band {band:.1f} um tall, W0/W1 gap {bank_gap:.1f} um, "
          f"clock corner {south_west_x:.1f} um, ring strip {ring_strip:.1f} um")
    rows = {"north": north_y, "second": second_y, "south": 0.0}
    columns = {
        "north": {"west": 0.0, "east": input_east_x},
        "second": {"west": 0.0, "east": work_east_x},
        "south": {"west": south_west_x, "east": work_east_x},
    }

    slots = {}
    for slot in macros["slot"]:
        x = core[0] + columns[slot["row"]][slot["column"]]
        y = core[1] + rows[slot["row"]]
        slots[slot["name"]] = {
            "instance": slot["instance"],
            "x": round(x, 3),
            "y": round(y, 3),
            "orient": orientation(lef_edge, slot["pins"]),
            "pins": slot["pins"],
            "box": (round(x, 3), round(y, 3), round(x + macro_width, 3), round(y + macro_height, 3)),
        }
    if found is not None:
        if len(found) != macros["count"]:
            fail(f"{len(found)} instances of {master} in the netlist, expected {macros['count']}")
        for name, slot in slots.items():
            matches = [instance for instance in found if fnmatch.fnmatchcase(instance, slot["instance"])]
            if len(matches) != 1:
                fail(f"slot {name} pattern {slot['instance']} matches {matches}")
            print(f"floorplan: {name} {matches[0]} at {slot['x']} {slot['y']} {slot['orient']}")

    # keep-outs: halos, thinner on the pin edge so that access registers sit at the pins
    def clip(box):
        return (max(box[0], core[0]), max(box[1], core[1]), min(box[2], core[2]), min(box[3], core[3]))

    keepouts = []
    halo = macros["halo_um"]
    pin_halo = macros["pin_edge_halo_um"]
    for slot in slots.values():
        x1, y1, x2, y2 = slot["box"]
        south = pin_halo if slot["pins"] == "south" else halo
        north = pin_halo if slot["pins"] == "north" else halo
        keepouts.append(clip((x1 - halo, y1 - south, x2 + halo, y2 + north)))
    w0, w1 = slots["W0"]["box"], slots["W1"]["box"]
    keepouts.append((w0[2], w0[1] - pin_halo, w1[0], w0[3] + halo))

    # input-bank region: the channel between the two northern rows, on whole rows
    i0, i1 = slots["I0"]["box"], slots["I1"]["box"]
    low = core[1] + math.ceil((w0[3] + halo - core[1]) / ROW_HEIGHT - 1e-9) * ROW_HEIGHT
    high = core[1] + snap(i0[1] - pin_halo - core[1], ROW_HEIGHT)
    region_boxes = [(core[0], round(low, 3), core[2], round(high, 3))]

    # pin ranges, in die coordinates along the edge
    w2, w3 = slots["W2"]["box"], slots["W3"]["box"]
    places = {
        "clock_corner": (core[0] + 2.0, core[0] + 40.0),
        "band": None,
        "ring_strip": (i1[2] + 5.0, core[2] - 5.0),
        "scan_gap": (w2[2] + 10.0, w3[0] - 10.0),
    }
    pins = []
    for group in settings["pins"]:
        side = group["side"]
        if group["place"] == "band":
            low = w2[3] + pin_halo if side == "west" else w3[3] + pin_halo
            span = (round(low + 10.0, 3), round(w0[1] - pin_halo - 10.0, 3))
        else:
            span = tuple(round(value, 3) for value in places[group["place"]])
        pins.append({"group": group["group"], "ports": group["ports"], "side": side, "span": span})

    # outputs
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "sws_floorplan.mk").write_text(
        "# generated by flow/floorplan.py from flow/floorplan.toml\n"
        f"export DIE_AREA = {' '.join(map(str, die))}\n"
        f"export CORE_AREA = {' '.join(map(str, core))}\n"
    )

    def tcl_box(box):
        return "{" + " ".join(f"{value:.3f}" for value in box) + "}"

    lines = ["# generated by flow/floorplan.py from flow/floorplan.toml", ""]
    lines.append(f"set ::sws_master {master}")
    lines.append(f"set ::sws_core {tcl_box(core)}")
    lines.append(f"set ::sws_cell_area {area:.0f}")
    lines.append("set ::sws_slots [dict create]")
    for name, slot in slots.items():
        lines.append(f"dict set ::sws_slots {name} [dict create instance {{{slot['instance']}}} "
                     f"x {slot['x']:.3f} y {slot['y']:.3f} orient {slot['orient']} pins {slot['pins']}]")
    lines.append("set ::sws_keepouts {" + " ".join(tcl_box(box) for box in keepouts) + "}")
    region = settings["region"]
    lines.append(f"set ::sws_region_name {region['name']}")
    lines.append("set ::sws_region_boxes {" + " ".join(tcl_box(box) for box in region_boxes) + "}")
    lines.append("set ::sws_region_members {" + " ".join("{" + pattern + "}" for pattern in region["members"]) + "}")
    lines.append("set ::sws_pins {}")
    edge = {"north": "top", "south": "bottom", "east": "right", "west": "left"}
    for group in pins:
        ports = " ".join(group["ports"])
        lines.append(f"lappend ::sws_pins [dict create ports {{{ports}}} "
                     f"region {edge[group['side']]}:{group['span'][0]:.3f}-{group['span'][1]:.3f}]")
    (out / "sws_floorplan.tcl").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
