"""Copy of the top's netlist in which every slice takes its reset straight from the power controller's flop.

The slices' rst_n pins leave the scan_mode mux and are driven by an inverter on the QN of u_pwr.slice_rst_n, so a
shift that moves that flop resets the slices. The flop must be on a chain, or the copy would show nothing.
"""

import argparse
import re

from prepare_netlist import chain_members, parse

SLICE = re.compile(r"^\s*sge_slice\s+\S+\s*\((.*?)\);", re.S | re.M)
RESET_PIN = re.compile(r"\.rst_n\(\s*[^()]*?\s*\)")
NET = "slice_rst_n_bypass"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as file:
        text = file.read()

    instances = parse(text)
    flops = [inst for inst in instances
             if inst.name.startswith("u_pwr.slice_rst_n$") and inst.cell.startswith("DFFASRHQN")]
    if len(flops) != 1 or "QN" not in flops[0].pins:
        raise SystemExit(f"{len(flops)} flops named u_pwr.slice_rst_n in {args.netlist}, not 1")
    flop = flops[0]
    if not any(member is flop for member, _, _ in chain_members(instances)):
        raise SystemExit("u_pwr.slice_rst_n is on no chain, so the copy would show nothing")
    flavour = flop.cell.rsplit("_", 1)[1]

    # Slice reset pins
    def reconnect(match):
        body, count = RESET_PIN.subn(f".rst_n({NET})", match.group(0))
        if count != 1:
            raise SystemExit("a slice instance without a single rst_n pin")
        return body

    text, slices = SLICE.subn(reconnect, text)
    if slices != 4:
        raise SystemExit(f"{slices} slice instances, not 4")

    # Inverter on the flop's QN, its net declared ahead of the first use
    declarations = re.search(r"^[ \t]*(input|output|wire)\b", text, flags=re.M)
    text = text[:declarations.start()] + f" wire {NET};\n" + text[declarations.start():]
    end = text.rfind("endmodule")
    text = (text[:end] + f" INVx2_ASAP7_75t_{flavour} {NET}_inverter (.A({flop.pins['QN']} ),\n    .Y({NET}));\n"
            + text[end:])

    with open(args.output, "w") as file:
        file.write(text)
    print(f"{slices} slices take rst_n from the QN of u_pwr.slice_rst_n through {NET}_inverter")


if __name__ == "__main__":
    main()
