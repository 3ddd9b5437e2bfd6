#!/usr/bin/env python3
"""Share of flop clock edges that the clock gates hold off during the sign-off workload, from the
activity and the final netlist of one sign-off run folder. Prints reStructuredText tables."""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

GATE_CELL = "sg13g2_slgcp_1"
FLOP_CELL = re.compile(r"sg13g2_s?df")
MACRO_CELL = re.compile(r"RM_IHPSG13_")
# clock tree cells, input pin to output pin
PASS_CELLS = {re.compile(r"sg13g2_(buf|dlygate\w*)_\d+"): ("A", "X"), re.compile(r"sg13g2_inv_\d+"): ("A", "Y")}
CLOCK_PORTS = ("clk", "ring_clk")


def fail(message):
    print(f"clock_gating.py: {message}", file=sys.stderr)
    sys.exit(1)


def unescape(name):
    return name.strip().lstrip("\\").replace("\\", "")


def read_netlist(path):
    text = Path(path).read_text()
    cells = {}
    loads = defaultdict(list)
    drivers = {}
    statement = re.compile(r"^\s*((?:sg13g2|RM_IHPSG13)\w*)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
    for master, name, body in statement.findall(text):
        name = unescape(name)
        cells[name] = master
        for pin, net in re.findall(r"\.(\w+)\(((?:\\\S+ )|[^()]*)\)", body):
            net = unescape(net)
            if not net:
                continue
            if pin in ("X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO") or pin.startswith("A_DOUT"):
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    if not cells:
        fail(f"no cells in {path}")
    return cells, loads, drivers


def read_activity(path):
    activity = {}
    line_format = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    for line in Path(path).read_text().splitlines():
        match = line_format.match(line)
        if match:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"no activity in {path}")
    return activity


def through(master):
    for pattern, pins in PASS_CELLS.items():
        if pattern.fullmatch(master):
            return pins
    return None


def reach(net, cells, loads, output_net):
    """Flops, macros and clock gates that a clock net reaches through buffers and inverters."""
    found = {"flops": [], "macros": [], "gates": [], "other": []}
    pending, seen = [net], set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads[net]:
            master = cells[name]
            pins = through(master)
            if pins and pin == pins[0]:
                if (name, pins[1]) in output_net:
                    pending.append(output_net[(name, pins[1])])
            elif master == GATE_CELL and pin == "CLK":
                found["gates"].append(name)
            elif FLOP_CELL.match(master) and pin == "CLK":
                found["flops"].append(name)
            elif MACRO_CELL.match(master) and pin.endswith("CLK"):
                found["macros"].append(name)
            else:
                found["other"].append(f"{name}/{pin}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("run", help="sign-off run folder, with activity/, layout/ and report.json")
    args = parser.parse_args()
    run = Path(args.run)

    cells, loads, drivers = read_netlist(run / "layout" / "final.v")
    activity = read_activity(run / "activity" / "activity.tcl")
    report = json.loads((run / "report.json").read_text())
    figures = report.get("figures", {})
    for figure in ("power_mw", "clock_power_mw"):
        if figures.get(figure) is None:
            fail(f"report.json of {run} has no {figure}")

    # net of each output pin
    output_net = {driver: net for net, driver in drivers.items()}

    # every clock sink, from the clock ports down through the gates
    gates = {}
    roots = {}
    for port in CLOCK_PORTS:
        if port not in loads:
            fail(f"clock port {port} drives nothing")
        roots[port] = reach(port, cells, loads, output_net)
        for gate in roots[port]["gates"]:
            net = output_net.get((gate, "GCLK"))
            if net is None:
                fail(f"{gate} drives no net")
            gates[gate] = reach(net, cells, loads, output_net) | {"clock": port}
            if gates[gate]["gates"]:
                fail(f"{gate} clocks another gate, whose duty would be relative to it")
    for name, found in list(roots.items()) + list(gates.items()):
        if found["other"]:
            fail(f"clock of {name} reaches {len(found['other'])} other pins, first {found['other'][:3]}")

    flops = {name for name, master in cells.items() if FLOP_CELL.match(master)}
    clocked = [flop for found in list(roots.values()) + list(gates.values()) for flop in found["flops"]]
    if len(clocked) != len(set(clocked)) or set(clocked) != flops:
        fail(f"{len(flops)} flops in the netlist, {len(set(clocked))} reached from the clock ports")
    if len(gates) != sum(1 for master in cells.values() if master == GATE_CELL):
        fail("a clock gate is not reached from the clock ports")

    # enable duty: clock edges passed over clock edges received
    rows = []
    for gate, found in sorted(gates.items()):
        try:
            edges_in = activity[f"{gate}.CLK"][0]
            edges_out = activity[f"{gate}.GCLK"][0]
            enable_high = activity[f"{gate}.GATE"][1]
        except KeyError as missing:
            fail(f"no activity for {missing}")
        if edges_in <= 0:
            fail(f"{gate} receives no clock edge")
        unit, _, short = gate.removesuffix(".gate_cell").rpartition(".")
        rows.append({"unit": unit, "gate": short, "flops": len(found["flops"]), "macros": len(found["macros"]),
                     "duty": edges_out / edges_in, "enable_high": enable_high, "clock": found["clock"]})

    core_flops = len(roots["clk"]["flops"]) + sum(row["flops"] for row in rows if row["clock"] == "clk")
    gated_flops = sum(row["flops"] for row in rows if row["clock"] == "clk")
    suppressed = sum(row["flops"] * (1 - row["duty"]) for row in rows if row["clock"] == "clk")
    mismatch = max(abs(row["duty"] - row["enable_high"]) for row in rows)

    print(f"Run folder {run.name}: {len(gates)} clock gates, {len(flops)} flops.\n")
    table([("unit", 34), ("gate", 28), ("flops", 12), ("enabled cycles (%)", 18)],
          [(f"``{row['unit']}``", f"``{row['gate']}``",
            str(row["flops"]) + (f" + {row['macros']} SRAM" if row["macros"] else ""),
            f"{100 * row['duty']:.2f}") for row in rows])

    units = defaultdict(lambda: [0, 0, 0.0])
    for row in rows:
        units[row["unit"]][0] += 1
        units[row["unit"]][1] += row["flops"]
        units[row["unit"]][2] += row["flops"] * (1 - row["duty"])
    table([("unit", 34), ("gates", 6), ("gated flops", 12), ("flop edges held off (%)", 23)],
          [(f"``{unit}``", str(count), str(unit_flops), f"{100 * held / unit_flops:.1f}")
           for unit, (count, unit_flops, held) in sorted(units.items())])

    for port in CLOCK_PORTS:
        print(f"{port}: {len(roots[port]['flops'])} flops and {len(roots[port]['macros'])} SRAMs ungated, "
              f"{len(roots[port]['gates'])} gates")
    print(f"clk flops: {core_flops}, of which {gated_flops} behind a gate")
    print(f"flop clock edges held off: {100 * suppressed / core_flops:.1f}% of all clk flops, "
          f"{100 * suppressed / gated_flops:.1f}% of the gated flops")
    print(f"enabled cycles against the time GATE is high: at most {100 * mismatch:.3f}% apart")
    print(f"clock power: {figures['clock_power_mw']:.2f} mW of {figures['power_mw']:.2f} mW, "
          f"{100 * figures['clock_power_mw'] / figures['power_mw']:.1f}%")


def table(columns, rows):
    rule = "  ".join("=" * width for _, width in columns)
    print(rule)
    print("  ".join(title.ljust(width) for title, width in columns).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(cell.ljust(width) for cell, (_, width) in zip(row, columns)).rstrip())
    print(rule + "\n")

if __name__ == "__main__":
    main()
