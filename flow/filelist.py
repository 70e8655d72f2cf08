#!/usr/bin/env python3
"""Writes the RTL file list and fails when a unit's top module is missing from the tree."""

import re
import subprocess
import sys
from pathlib import Path

UNITS = {
    "cmx_top": "rtl/top",
    "cmx_clocks": "rtl/top",
    "cmx_resets": "rtl/top",
    "cmx_link_rx": "rtl/link",
    "cmx_link_tx": "rtl/link",
    "cmx_core": "rtl/core",
    "cmx_compress_engine": "rtl/compress",
    "cmx_decompress_engine": "rtl/decompress",
    "cmx_sdram_ctrl": "rtl/sdram",
    "cmx_mgmt": "rtl/mgmt",
}


# A packed range between a parameter's type and its name (parameter [15:0] INIT)
LIBRARY_RANGE = r"(?:\[[^]]*\]\s*)?"


def library_parameters():
    datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True,
                            check=True).stdout.strip()
    text = "".join(f.read_text() for f in sorted(Path(datdir, "ecp5").glob("*.v*")))
    known, bodies = {}, {}
    for module, body in re.findall(r"^module\s+(\w+)(.*?)endmodule", text, re.MULTILINE | re.DOTALL):
        known.setdefault(module, set()).update(
            re.findall(rf"parameter\s+(?:\w+\s+)?{LIBRARY_RANGE}(\w+)\s*=", body))
        bodies[module] = bodies.get(module, "") + body
    return known, bodies


def primitives(script):
    """Simulation models of the ECP5 cells, which synthesis takes as black boxes.

    The black box instances carry every parameter of the model, local ones too, so
    those that the library cell lacks are removed by the script written here.
    """
    known, bodies = library_parameters()
    lines, commands = [], []
    for model in sorted(Path("sim/ecp5").glob("*.*v")):
        text = model.read_text()
        lines.append(str(model))
        for module in re.findall(r"^\s*module\s+(\w+)", text, re.MULTILINE):
            if module not in known:
                sys.exit(f"filelist: {module} of {model} is not an ECP5 library cell")
            lines.append(f"--blackboxed-module {module}")
            for name in sorted(set(re.findall(r"(?:local)?param(?:eter)?\s+(?:\w+\s+)?(?:\[[^]]*\]\s*)?(\w+)\s*=", text))):
                if name not in known[module]:
                    # A name that the library cell mentions is one of its parameters that
                    # was not parsed, and unsetting it would change the cell.
                    if re.search(rf"\b{name}\b", bodies[module]):
                        sys.exit(f"filelist: parameter {name} of {module} not understood in the library")
                    commands.append(f"setparam -unset {name} t:{module}")
    Path(script).write_text("\n".join(commands) + "\n")
    print("\n".join(lines))


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "--primitives":
        primitives(sys.argv[2])
        return
    if len(sys.argv) != 1:
        sys.exit("usage: filelist.py [--primitives SCRIPT]")
    files = sorted(Path("rtl").glob("*/*.sv"))
    defined = {m for f in files
               for m in re.findall(r"^\s*module\s+(\w+)", f.read_text(), re.MULTILINE)}
    missing = [f"{unit} ({folder})" for unit, folder in UNITS.items() if unit not in defined]
    if missing:
        sys.exit(f"filelist: FAIL, no module for {', '.join(missing)}")

    # Packages first, the shared one ahead of the others
    files.sort(key=lambda f: (f.name != "cmx_pkg.sv", not f.name.endswith("_pkg.sv"), str(f)))
    print("\n".join(str(f) for f in files))


if __name__ == "__main__":
    main()
