#!/usr/bin/env python3
import argparse
import os
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MARKER = "1110010110000111"
PATTERN_LENGTH = 200
PROBES = 16


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def run(command, log, **options):
    print("run:", " ".join(str(part) for part in command))
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, **options)
    return result.returncode


def verilog_name(name):
    return "\\" + name.replace("\\", "") + " "


def read_chains(path):
    chains = {}
    for line in Path(path).read_text().splitlines():
        bit, kind, *rest = line.split(" ", 2)
        chain = chains.setdefault(int(bit), {"flops": [], "end": None})
        if kind == "end":
            inverted, _, end = rest[0].partition(" ")
            chain["end"] = end or None
            chain["end_inverted"] = int(inverted)
        else:
            chain["flops"].append((rest[0].replace("\\", ""), int(kind)))
    return chains


def instance_pattern(name):
    return re.compile(r"(sg13g2_sdf\w+\s+" + re.escape(verilog_name(name)) + r"\s*\()(.*?)(\);)", re.S)


def pin_net(body, pin):
    found = re.search(r"\." + pin + r"\((.*?)\)\s*(?:,|$)", body, re.S)
    return found.group(1) if found else None


def set_pin(text, name, pin, net):
    pattern = instance_pattern(name)
    found = pattern.search(text)
    body = re.sub(r"\." + pin + r"\(.*?\)(\s*(?:,|$))", lambda m: f".{pin}({net})" + m.group(1), found.group(2),
                  count=1, flags=re.S)
    return text[:found.start(2)] + body + text[found.end(2):]


# self-test inputs: one link cut, or two flops of one chain changing places with the chain kept whole
def mutate(text, chains, kind, bit):
    flops = [name for name, _ in chains[bit]["flops"]]
    if len(flops) < 8:
        fail(f"chain {bit} is too short to mutate")
    body = {}

    def pins(name):
        if name not in body:
            found = instance_pattern(name).search(text)
            if not found:
                fail(f"{name} not found in the netlist")
            body[name] = found.group(2)
        return body[name]

    if kind == "cut":
        name = flops[len(flops) // 2]
        print(f"self-test input: chain {bit} cut at {name} (SCD tied low)")
        return set_pin(text, name, "SCD", "1'b0")

    # pick two flops whose links in and out are direct nets
    def direct(i):
        return 0 < i < len(flops) - 1 and pin_net(pins(flops[i]), "Q") == pin_net(pins(flops[i + 1]), "SCD")

    first = next(i for i in range(len(flops) // 4, len(flops)) if direct(i) and direct(i - 1))
    second = next(i for i in range(first + 3, len(flops)) if direct(i) and direct(i - 1))
    a, b = flops[first], flops[second]
    a_in, b_in = pin_net(pins(a), "SCD"), pin_net(pins(b), "SCD")
    a_out, b_out = pin_net(pins(a), "Q"), pin_net(pins(b), "Q")
    print(f"self-test input: chain {bit} positions {first} and {second} swapped ({a}, {b})")
    text = set_pin(text, a, "SCD", b_in)
    text = set_pin(text, b, "SCD", a_in)
    text = set_pin(text, flops[first + 1], "SCD", b_out)
    return set_pin(text, flops[second + 1], "SCD", a_out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", default=str(ROOT / "build/flow/results/ihp-sg13g2/sws/base/3_place.odb"))
    parser.add_argument("--work", default="build/checks/scan")
    parser.add_argument("--mutate", choices=["cut", "swap"])
    parser.add_argument("--mutate-chain", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
    cells = pdk / "sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    primitives = pdk / "sg13g2_stdcell/verilog/sg13g2_udp.v"
    sram = pdk / "sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
    sram_core = pdk / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    for path in [Path(args.db), cells, primitives, sram, sram_core, ROOT / "tb/scan_shift_tb.sv"]:
        if not path.exists():
            fail(f"missing {path}")
    for tool in ["openroad", "iverilog", "vvp"]:
        if not shutil.which(tool):
            fail(f"missing tool {tool}")
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # netlist and chain order from the database
    print(f"read {args.db}")
    environment = dict(os.environ, SCAN_DB=args.db, SCAN_NETLIST=str(work / "sws_scan.v"),
                       SCAN_CHAINS=str(work / "chains.txt"))
    code = run(["openroad", "-no_init", "-exit", "-threads", "1", ROOT / "scripts/scan_shift.tcl"],
               work / "chains.log", env=environment)
    print((work / "chains.log").read_text().split("Using 1 thread(s).")[-1].strip())
    if code:
        fail("chain trace in the database")
    chains = read_chains(work / "chains.txt")
    if sorted(chains) != list(range(9)):
        fail(f"chains found: {sorted(chains)}")
    lengths = {bit: len(chain["flops"]) for bit, chain in chains.items()}
    print("chain lengths from the database: " + ", ".join(f"{bit}: {length}" for bit, length in lengths.items()))
    netlist = work / "sws_scan.v"
    if args.mutate:
        text = mutate(netlist.read_text(), chains, args.mutate, args.mutate_chain)
        netlist = work / f"sws_scan_{args.mutate}.v"
        netlist.write_text(text)

    # IHP's flop models have no delay from CLK to Q, so a flop behind a clock gate would see its
    # neighbour's new value. A run-time copy gives every sequential output 100 ps.
    model = cells.read_text()
    model = model.replace("buf (Q, int_fwire_IQ);", "buf #0.1 (Q, int_fwire_IQ);")
    model = model.replace("buf (Q_N, int_fwire_IQN);", "buf #0.1 (Q_N, int_fwire_IQN);")
    (work / "sg13g2_stdcell_delayed.v").write_text(model)

    # patterns: marker then random bits, one column a chain
    generator = random.Random(args.seed)
    cycles = max(lengths.values()) + PATTERN_LENGTH
    streams = {bit: [int(c) for c in MARKER] + [generator.randint(0, 1) for _ in range(cycles + 1 - len(MARKER))]
               for bit in range(9)}
    with open(work / "patterns.mem", "w") as handle:
        for t in range(cycles + 1):
            handle.write("".join(str(streams[bit][t]) for bit in reversed(range(9))) + "\n")

    with open(work / "scan_shift_probes.svh", "w") as handle:
        handle.write("task automatic write_probes(integer file);\n")
        for bit in range(9):
            for name, _ in chains[bit]["flops"]:
                handle.write(f'  $fwrite(file, "%b\\n", dut.{verilog_name(name)}.Q);\n')
        handle.write("endtask\n")

    # simulation
    simulation = work / "scan_shift.vvp"
    code = run(["iverilog", "-g2012", "-DFUNCTIONAL", "-I", work, "-s", "scan_shift_tb", "-o", simulation,
                ROOT / "tb/scan_shift_tb.sv", netlist, work / "sg13g2_stdcell_delayed.v", primitives,
                sram, sram_core], work / "compile.log")
    if code:
        print("\n".join(line for line in (work / "compile.log").read_text().splitlines() if "error" in line)[:3000])
        fail("iverilog")
    code = run(["vvp", "-n", simulation, f"+patterns={work / 'patterns.mem'}", f"+cycles={cycles}",
                f"+probes={PROBES}", f"+out={work / 'scan_out.txt'}", f"+probe={work / 'probes.txt'}"], work / "simulation.log",
               timeout=1800)
    log = (work / "simulation.log").read_text()
    if code or "DONE" not in log:
        print(log[-3000:])
        fail("simulation did not finish")
    print(f"simulated {cycles} shift cycles of {netlist.name} in Icarus, scan_mode = 1, scan_en = 1, resets high")

    # scan_out against the patterns
    samples = (work / "scan_out.txt").read_text().split()
    probed = (work / "probes.txt").read_text().split()
    flop_count = sum(lengths.values())
    if len(probed) != PROBES * flop_count:
        fail(f"{len(probed)} probe values, {PROBES * flop_count} expected")
    blocks = [probed[k * flop_count:(k + 1) * flop_count] for k in range(PROBES)]
    offset = 0
    failed = False
    for bit in range(9):
        chain = chains[bit]
        length = lengths[bit]
        stream = streams[bit]
        end_inverted = chain["end_inverted"]
        seen = [sample[8 - bit] for sample in samples]
        marker = "".join(str(int(c) ^ end_inverted) for c in MARKER)
        text = "".join(seen)
        measured = text.find(marker)
        wrong = [t for t in range(length, len(seen)) if seen[t] != str(stream[t - length] ^ end_inverted)]
        unknown = [t for t in range(length, len(seen)) if seen[t] in "xz"]
        misplaced = set()
        for k, block in enumerate(blocks):
            edges = cycles - PROBES + 1 + k
            held = block[offset:offset + length]
            misplaced |= {name for i, ((name, inverted), value) in enumerate(zip(chain["flops"], held))
                          if value != str(stream[edges - 1 - i] ^ inverted)}
        offset += length
        misplaced = sorted(misplaced)
        status = "pass" if not wrong and not misplaced and measured == length else "FAIL"
        print(f"{status} chain {bit}: {length} flops, marker out after {measured} shifts, "
              f"{len(wrong)} of {len(seen) - length} bits wrong ({len(unknown)} unknown), "
              f"{len(misplaced)} flops holding a wrong bit")
        if misplaced:
            print(f"  first: {misplaced[:3]}")
        failed |= status != "pass"
    if failed:
        fail("scan shift")
    print("PASS scan shift through 9 chains")


if __name__ == "__main__":
    main()
