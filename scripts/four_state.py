#!/usr/bin/env python3
import argparse
import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default="build/checks/four_state")
    parser.add_argument("--mutate", action="store_true",
                        help="self-test: drop the reset of sws_out_stream's count register in a copy of the RTL")
    args = parser.parse_args()

    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
    models = [pdk / "sg13g2_stdcell/verilog/sg13g2_stdcell.v", pdk / "sg13g2_stdcell/verilog/sg13g2_udp.v",
              pdk / "sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v",
              pdk / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    design = json.loads((ROOT / "design.json").read_text())
    sources = [ROOT / name for name in design["files"]]
    bench = ROOT / "tb/four_state_tb.sv"
    for path in models + sources + [bench]:
        if not path.exists():
            fail(f"missing {path}")
    for tool in ["iverilog", "vvp"]:
        if not shutil.which(tool):
            fail(f"missing tool {tool}")
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    if args.mutate:
        copy = work / "rtl"
        copy.mkdir(exist_ok=True)
        patched = []
        for source in sources:
            text = source.read_text()
            if source.name == "sws_out_stream.sv":
                cut = text.replace("      count <= 2'd0;\n", "", 1)
                if cut == text:
                    fail("self-test patch found no reset of count in sws_out_stream.sv")
                text = cut
                print(f"self-test input: {copy / source.name} without the reset of its count register")
            (copy / source.name).write_text(text)
            patched.append(copy / source.name)
        sources = patched

    # RTL with the kit's cell and SRAM models
    simulation = work / "four_state.vvp"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "four_state_tb", "-o", str(simulation), str(bench)]
    command += [str(path) for path in sources + models]
    print("run:", " ".join(command))
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode:
        print("\n".join(line for line in (result.stdout + result.stderr).splitlines() if "error" in line)[:3000])
        fail("iverilog")
    command = ["vvp", "-n", str(simulation)]
    print("run:", " ".join(command))
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        fail("simulation timed out")
    output = result.stdout + result.stderr
    (work / "simulation.log").write_text(output)
    print("\n".join(line for line in output.splitlines() if not line.startswith("tb/")))
    print("checked: s_axis_tready, m_axis_tvalid, m_axis_tlast, ring_sdo, scan_out every cycle, "
          "m_axis_tdata only while m_axis_tvalid is high")
    if result.returncode or "PASS no control output unknown" not in output:
        fail("four-state simulation")


if __name__ == "__main__":
    main()
