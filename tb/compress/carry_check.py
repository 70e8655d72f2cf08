#!/usr/bin/env python3
"""Proves that the CCU2C simulation model gives the outputs of the Yosys library cell.

Every parameter set of a CCU2C that the RTL instantiates, as found in the synthesized
netlist, is checked over all inputs with the SAT solver of Yosys.
"""

import argparse
import json
import subprocess
import sys
from pathlib import Path

PORTS_IN = ["CIN", "A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1"]
PORTS_OUT = ["S0", "S1", "COUT"]


def parameter_sets(netlist):
    design = json.load(open(netlist))
    sets = set()
    for module in design["modules"].values():
        for name, cell in module["cells"].items():
            if cell["type"] != "CCU2C" or not name.endswith(".ccu"):
                continue
            p = cell["parameters"]
            sets.add((int(p["INIT0"], 2), p["INJECT1_0"].strip(), int(p["INIT1"], 2), p["INJECT1_1"].strip()))
    return sorted(sets)


def check_top(sets):
    lines = ["module carry_check (input logic [8:0] in, output logic [%d:0] differ);" % (len(sets) - 1)]
    for number, (init0, inject0, init1, inject1) in enumerate(sets):
        params = (f"#(.INIT0(16'h{init0:04X}), .INJECT1_0(\"{inject0}\"), "
                  f".INIT1(16'h{init1:04X}), .INJECT1_1(\"{inject1}\"))")
        for side, module in (("library", "library_ccu2c"), ("model", "CCU2C")):
            ports = ", ".join([f".{p}(in[{i}])" for i, p in enumerate(PORTS_IN)]
                              + [f".{p}({side}_{number}[{i}])" for i, p in enumerate(PORTS_OUT)])
            lines.append(f"  wire [2:0] {side}_{number};")
            lines.append(f"  {module} {params} {side}{number} ({ports});")
        lines.append(f"  assign differ[{number}] = library_{number} != model_{number};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--model", default="sim/ecp5/CCU2C.sv")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    sets = parameter_sets(args.netlist)
    if not sets:
        sys.exit("carry_check: FAIL, no CCU2C instance of the RTL in the netlist")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    (work / "carry_check.sv").write_text(check_top(sets))
    script = (f"read_verilog +/ecp5/common_sim.vh +/ecp5/ccu2c_sim.vh; rename CCU2C library_ccu2c; "
              f"read_verilog -sv {Path(args.model).resolve()} {(work / 'carry_check.sv').resolve()}; "
              f"hierarchy -top carry_check; proc; flatten; opt_clean; "
              f"sat -prove differ 0 -verify -show-inputs")
    result = subprocess.run(["yosys", "-q", "-l", str(work / "carry_check.log"), "-p", script],
                            capture_output=True, text=True)
    log_path = work / "carry_check.log"
    log = log_path.read_text() if log_path.exists() else ""
    if "model found: FAIL" in log:
        sys.exit(f"carry_check: FAIL, the model differs from the library cell ({log_path})")
    if result.returncode != 0:
        print(result.stderr[-2000:])
        sys.exit(f"carry_check: FAIL, Yosys stopped ({log_path})")
    if "SAT proof finished - no model found: SUCCESS!" not in log:
        sys.exit(f"carry_check: FAIL, no finished proof in {work / 'carry_check.log'}")
    for init0, inject0, init1, inject1 in sets:
        print(f"carry_check: INIT0 {init0:04X} {inject0:3} INIT1 {init1:04X} {inject1:3} equal")
    print(f"carry_check: {len(sets)} parameter sets, PASS")


if __name__ == "__main__":
    main()
