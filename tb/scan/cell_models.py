"""Cell models of every threshold flavour for a Verilator run of a netlist.

The kit's behavioural models cover the RVT cells alone, and Verilator reads no UDP tables.
The combinational models of the kit and the sequential models of this folder are written once
for each flavour, renamed, into one file outside the repository.
"""

import argparse
import os
import re

KIT_FILES = [
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
]

FLAVOURS = ["R", "L", "SL"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--own", default=os.path.join(os.path.dirname(__file__), "seq_cells.v"))
    parser.add_argument("--netlist", action="append", default=[], help="netlist whose kit cells must all have a model")
    args = parser.parse_args()

    text = ""
    for name in KIT_FILES:
        with open(os.path.join(args.kit, name)) as file:
            text += file.read() + "\n"

    # UDPs are read by none of the kept models.
    text = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.S | re.M)

    with open(args.own) as file:
        text += file.read() + "\n"

    models = "".join(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}") for flavour in FLAVOURS)

    defined = set(re.findall(r"^\s*module\s+(\w+)", models, flags=re.M))
    for netlist in args.netlist:
        with open(netlist) as file:
            used = set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", file.read(), flags=re.M))
        missing = sorted(used - defined)
        if missing:
            raise SystemExit(f"no model for {len(missing)} cells of {netlist}: {' '.join(missing[:10])}")
        print(f"{len(used)} kinds of kit cell in {netlist}, each with a model")

    with open(args.output, "w") as file:
        file.write("`timescale 1ns/1ps\n")
        file.write(models)


if __name__ == "__main__":
    main()
