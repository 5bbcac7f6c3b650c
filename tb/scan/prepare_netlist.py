"""Copy of a netlist for Verilator and yosys, and a broken copy for the negative case.

Instances that share a name with a net are renamed, since Verilator and yosys refuse them.
With --cut N the scan input of the Nth scan flop (in file order) is tied low, so one chain is cut there.
With --chains FILE the netlist must hold as many scan flops as the chain list's chains together.
"""

import argparse
import re

INSTANCE = re.compile(r"^(\s*)([A-Za-z_][\w$]*)\s+(\\\S+ |[A-Za-z_][\w$]*)\s*\(")
WIRE = re.compile(r"^\s*(?:wire|input|output)\s+(?:\[[^\]]+\]\s*)?(\\\S+ |[A-Za-z_][\w$]*)\s*;")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--cut", type=int)
    parser.add_argument("--chains", help="chain list: clock, scan input, scan output and length on each line")
    args = parser.parse_args()

    with open(args.netlist) as file:
        lines = file.readlines()

    nets = set()
    for line in lines:
        match = WIRE.match(line)
        if match:
            nets.add(match.group(1).strip())

    renamed = 0
    scan_flops = 0
    cut_open = False
    for index, line in enumerate(lines):
        match = INSTANCE.match(line)
        if match and match.group(2) not in ("module", "wire", "input", "output", "assign"):
            name = match.group(3).strip()
            if name in nets:
                lines[index] = line.replace(name, f"{name}_cell", 1)
                renamed += 1
            if match.group(2).startswith("SDFH"):
                cut_open = scan_flops == args.cut
                if cut_open:
                    print(f"cut: scan input of {name} tied low")
                scan_flops += 1
        if cut_open and ".SI(" in lines[index]:
            lines[index] = re.sub(r"\.SI\([^)]*\)", ".SI(1'b0)", lines[index])
            cut_open = False

    if args.cut is not None and args.cut >= scan_flops:
        raise SystemExit(f"the netlist has {scan_flops} scan flops, no flop {args.cut}")
    print(f"{renamed} instances renamed, {scan_flops} scan flops")

    if args.chains:
        with open(args.chains) as file:
            rows = [line.split() for line in file if line.strip()]
        if not rows or any(len(row) != 4 or not row[3].isdigit() for row in rows):
            raise SystemExit(f"{args.chains}: lines other than 'clock scan_in scan_out length'")
        listed = sum(int(row[3]) for row in rows)
        if listed != scan_flops:
            raise SystemExit(f"{args.chains} lists {listed} scan flops in {len(rows)} chains, "
                             f"the netlist has {scan_flops}")
        print(f"{len(rows)} chains of {listed} scan flops, as the chain list gives")

    with open(args.output, "w") as file:
        file.writelines(lines)


if __name__ == "__main__":
    main()
