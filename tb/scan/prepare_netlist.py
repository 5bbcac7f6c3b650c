"""Copy of a netlist for Verilator and yosys, its chains traced against the chain list, and cut copies.

A chain member is a scan flop (SDFH, scan input SI) or a reset flop (DFFASRHQN) whose D pin is driven by the AO22
named after it with "_scan_mux" (scan input B1). Instances that share a name with a net are renamed, since
Verilator and yosys refuse them.
"""

import argparse
import re

STATEMENT = re.compile(r"^[ \t]*([A-Za-z_][\w$]*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
WIRE = re.compile(r"^\s*(?:wire|input|output)\s+(?:\[[^\]]+\]\s*)?(\\\S+ |[A-Za-z_][\w$]*)\s*;", re.M)
KEYWORDS = {"module", "wire", "input", "output", "inout", "assign", "endmodule"}

# Cells that pass a scan bit on, and whether they invert it
BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")


class Instance:
    def __init__(self, cell, name, pins, name_span, body_span):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.name_span = name_span
        self.body_span = body_span


def bare(name):
    return name[1:] if name.startswith("\\") else name


def parse(text):
    instances = []
    for match in STATEMENT.finditer(text):
        cell, name = match.group(1), match.group(2)
        if cell in KEYWORDS:
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        instances.append(Instance(cell, bare(name), pins, match.span(2), match.span(3)))
    return instances


def chain_members(instances):
    """Members in file order, each with the instance and pin that take its scan input."""
    by_name = {inst.name: inst for inst in instances}
    drivers = {}
    for inst in instances:
        if "Y" in inst.pins:
            drivers[inst.pins["Y"]] = inst

    # The router's repair can put buffers or a pair of inverters between a scan mux and its flop.
    def behind(net, mux):
        inversions = 0
        for _ in range(8):
            if net == mux.pins.get("Y"):
                return inversions % 2 == 0
            driver = drivers.get(net)
            if driver is None or "A" not in driver.pins:
                return False
            if INVERTER.match(driver.cell):
                inversions += 1
            elif not BUFFER.match(driver.cell):
                return False
            net = driver.pins["A"]
        return False

    members = []
    for inst in instances:
        if inst.cell.startswith("SDFH"):
            members.append((inst, inst, "SI"))
        elif inst.cell.startswith("DFFASRHQN"):
            mux = by_name.get(inst.name + "_scan_mux")
            if mux and mux.cell.startswith("AO22") and behind(inst.pins.get("D"), mux):
                members.append((inst, mux, "B1"))

    muxes = {inst.name for inst in instances if inst.name.endswith("_scan_mux")}
    stray = sorted(muxes - {holder.name for _, holder, pin in members if pin == "B1"})
    if stray:
        raise SystemExit(f"{len(stray)} scan muxes drive no reset flop of their name, {stray[0]} the first")
    return members


def trace_chains(instances, members, rows):
    """Follow each listed chain from its scan input port to its scan output port."""
    loads = {}
    for inst in instances:
        for pin, net in inst.pins.items():
            loads.setdefault(net, []).append((inst, pin))
    entry = {(id(holder), pin): flop for flop, holder, pin in members}

    def next_stage(net, out_port):
        """Members and the output port that a net reaches through buffers and inverters, with the inversions."""
        found = []
        seen = set()
        pending = [(net, 0)]
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net == out_port:
                found.append((None, inversions))
            for inst, pin in loads.get(net, []):
                if (id(inst), pin) in entry:
                    found.append((entry[(id(inst), pin)], inversions))
                elif pin == "A" and "Y" in inst.pins and BUFFER.match(inst.cell):
                    pending.append((inst.pins["Y"], inversions))
                elif pin == "A" and "Y" in inst.pins and INVERTER.match(inst.cell):
                    pending.append((inst.pins["Y"], inversions + 1))
        return found

    chains = []
    errors = []
    placed = {}
    for clock, in_port, out_port, length in rows:
        flops = []
        extra_inversions = 0
        net = in_port
        while True:
            found = next_stage(net, out_port)
            if len(found) != 1:
                names = ", ".join(flop.name if flop else out_port for flop, _ in found) or "nothing"
                at = flops[-1].name if flops else in_port
                errors.append(f"{clock} chain {in_port}: after {at} (place {len(flops)}) the scan path reaches {names}")
                break
            flop, inversions = found[0]
            extra_inversions += inversions
            if flop is None:
                break
            if flop.name in placed:
                errors.append(f"{clock} chain {in_port}: {flop.name} is already on chain {placed[flop.name][0]}")
                break
            placed[flop.name] = (in_port, len(flops))
            flops.append(flop)
            net = flop.pins.get("QN")
        if len(flops) != length:
            errors.append(f"{clock} chain {in_port}: {len(flops)} members traced, the chain list gives {length}")
        if extra_inversions % 2:
            errors.append(f"{clock} chain {in_port}: {extra_inversions} inverters between members, so the shifted "
                          "bits leave with the other polarity than the flush expects")
        chains.append((clock, in_port, flops))

    off_chain = [flop.name for flop, _, _ in members if flop.name not in placed]
    if off_chain:
        errors.append(f"{len(off_chain)} chain members on no listed chain, {off_chain[0]} the first")
    return chains, placed, errors


def read_chain_list(path):
    rows = []
    with open(path) as file:
        for line in file:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 4 or not fields[3].isdigit():
                raise SystemExit(f"{path}: '{line.strip()}' is not 'clock scan_in scan_out length'")
            rows.append((fields[0], fields[1], fields[2], int(fields[3])))
    if not rows:
        raise SystemExit(f"{path}: no chains")
    return rows


def pick_cut(spec, members):
    """A member by KIND:INDEX (scan or reset, in file order among that kind) or by instance name."""
    match = re.fullmatch(r"(scan|reset):(\d+)", spec)
    if match:
        kind = "SI" if match.group(1) == "scan" else "B1"
        of_kind = [member for member in members if member[2] == kind]
        index = int(match.group(2))
        if index >= len(of_kind):
            raise SystemExit(f"cut {spec}: the netlist has {len(of_kind)} {match.group(1)} members")
        return of_kind[index]
    for member in members:
        if member[0].name == spec:
            return member
    raise SystemExit(f"cut {spec}: no chain member of that name")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chains", required=True, help="chain list: clock, scan input, scan output and length a line")
    parser.add_argument("--cut", action="append", default=[],
                        help="tie a member's scan input low: scan:N, reset:N or an instance name")
    parser.add_argument("--cut-list", help="file for the chains that the cuts break, one scan input port a line")
    parser.add_argument("--members-of", action="append", default=[],
                        help="instance prefix whose chain members are counted; none of them fails")
    args = parser.parse_args()

    with open(args.netlist) as file:
        text = file.read()
    instances = parse(text)
    members = chain_members(instances)
    muxed = sum(1 for member in members if member[2] == "B1")
    print(f"{len(members)} chain members: {len(members) - muxed} scan flops, {muxed} reset flops behind scan muxes")

    # Chains against the chain list
    rows = read_chain_list(args.chains)
    listed = sum(row[3] for row in rows)
    if listed != len(members):
        raise SystemExit(f"{args.chains} lists {listed} members in {len(rows)} chains, the netlist has {len(members)}")
    chains, placed, errors = trace_chains(instances, members, rows)
    for error in errors[:20]:
        print(error)
    if errors:
        raise SystemExit(f"{len(errors)} chains or members differ from {args.chains}")
    print(f"{len(rows)} chains of {listed} members traced from scan input to scan output, as the chain list gives")

    # Members of named instances
    for prefix in args.members_of:
        own = [(flop, pin) for flop, _, pin in members if flop.name.startswith(prefix + ".")]
        if not own:
            raise SystemExit(f"no flop under {prefix} is a chain member")
        on = sorted({placed[flop.name][0] for flop, _ in own})
        print(f"{prefix}: {len(own)} chain members, {sum(pin == 'B1' for _, pin in own)} of them reset flops, "
              f"on chains {' '.join(on)}")

    # Renames and cuts, as edits at spans of the text
    nets = {bare(match.group(1).strip()) for match in WIRE.finditer(text)}
    edits = []
    renamed = 0
    for inst in instances:
        if inst.name in nets:
            start, end = inst.name_span
            edits.append((start, end, text[start:end] + "_cell"))
            renamed += 1
    print(f"{renamed} instances renamed")

    cut_chains = []
    for spec in args.cut:
        flop, holder, pin = pick_cut(spec, members)
        chain, place = placed[flop.name]
        if chain in cut_chains:
            raise SystemExit(f"cut {spec}: chain {chain} is cut already, so the failing chains would not tell the cuts apart")
        cut_chains.append(chain)
        pattern = re.compile(r"\." + pin + r"\(\s*[^()]*?\s*\)")
        start, end = holder.body_span
        body, count = pattern.subn(f".{pin}(1'b0)", text[start:end])
        if count != 1:
            raise SystemExit(f"cut {spec}: {holder.name} has no single {pin} pin")
        edits.append((start, end, body))
        kind = "scan flop, SI" if pin == "SI" else "reset flop, scan mux B1"
        print(f"cut: scan input of {flop.name} ({kind}) tied low, place {place} of chain {chain}")
    if args.cut_list:
        with open(args.cut_list, "w") as file:
            file.writelines(chain + "\n" for chain in cut_chains)

    # Edits from the end, so earlier spans hold
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    with open(args.output, "w") as file:
        file.write(text)


if __name__ == "__main__":
    main()
