#!/usr/bin/env python3
"""Copy of a top netlist with one isolation clamp taken out and its data input wired to its output."""

import argparse
import re
import sys

# One instance, from its cell name to the closing ");"
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+ |[A-Za-z_][\w$]*)\s*\((.*?)\);\s*$", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+ |[^()\s]+)\s*\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--clamp", required=True, help="clamp instance, with '/' or '.' between levels")
    parser.add_argument("--data-pin", default="A")
    parser.add_argument("--output-pin", default="Y")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()

    wanted = arguments.clamp.replace("/", ".")
    found = [match for match in INSTANCE.finditer(text) if match.group(2).strip().lstrip("\\") == wanted]
    if len(found) != 1:
        sys.exit(f"{len(found)} instances named {wanted} in {arguments.netlist}")
    match = found[0]
    pins = {pin: net for pin, net in PIN.findall(match.group(3))}
    if arguments.data_pin not in pins or arguments.output_pin not in pins:
        sys.exit(f"{wanted} has pins {sorted(pins)}")

    # The bridge replaces the cell where it stood. An escaped net keeps the space that ends its name.
    bridge = f" assign {pins[arguments.output_pin]} = {pins[arguments.data_pin]} ;"
    text = text[:match.start()] + bridge + text[match.end():]

    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"{wanted}: {match.group(1)} taken out, "
          f"{pins[arguments.output_pin].strip()} driven by {pins[arguments.data_pin].strip()}")


if __name__ == "__main__":
    main()
