"""Copy of a netlist for Verilator and yosys, its chains traced against the chain list, and cut copies.

A chain member is a scan flop (SDFH, scan input SI) or a reset flop (DFFASRHQN) behind the AO22 named after it with
"_scan_mux" (scan input B1). Instances that share a name with a net are renamed, since Verilator and yosys refuse them.
"""

import argparse
import os
import re

from cell_models import KIT_FILES

STATEMENT = re.compile(r"^[ \t]*([A-Za-z_][\w$]*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
WIRE = re.compile(r"^\s*(?:wire|input|output)\s+(?:\[[^\]]+\]\s*)?(\\\S+ |[A-Za-z_][\w$]*)\s*;", re.M)
KEYWORDS = {"module", "wire", "input", "output", "inout", "assign", "endmodule"}

# Cells that pass a scan bit on, and whether they invert it
BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")

# Port values in shift, as the flush drives them
SHIFT_PORTS = {"scan_en": 1, "scan_mode": 1, "rst_n": 1, "presetn": 1}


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


def read_functions(kit):
    """Gate-level function of each combinational kit cell, by name without its flavour suffix."""
    functions = {}
    for name in KIT_FILES:
        with open(os.path.join(kit, name)) as file:
            text = file.read()
        for module in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M):
            body = module.group(3).split("specify")[0]
            gates = [(gate, [net.strip() for net in nets.split(",")])
                     for gate, nets in re.findall(r"^\s*(and|or|not|buf)\s*\(([^)]*)\)\s*;", body, re.M)]
            outputs = re.findall(r"^\s*output\s+([^;]+);", body, re.M)
            outputs = [name.strip() for line in outputs for name in line.split(",")]
            functions[module.group(1)] = (gates, outputs)
    return functions


def evaluate(function, inputs):
    """Outputs of a cell in three-valued logic, None for unknown."""
    gates, outputs = function
    values = dict(inputs)
    values["1'b1"] = 1
    values["1'b0"] = 0
    for gate, (out, *ins) in gates:
        terms = [values.get(net) for net in ins]
        if gate == "and":
            value = 0 if 0 in terms else (1 if None not in terms else None)
        elif gate == "or":
            value = 1 if 1 in terms else (0 if None not in terms else None)
        elif gate == "not":
            value = None if terms[0] is None else 1 - terms[0]
        else:
            value = terms[0]
        values[out] = value
    return {pin: values.get(pin) for pin in outputs}


def base_cell(cell):
    return re.sub(r"_ASAP7_75t_\w+$", "", cell)


def shift_constants(instances, functions):
    """Nets held at 0 or 1 in shift: the scan_en tree, its inverters and what follows from the ports and ties."""
    loads = {}
    for inst in instances:
        for pin, net in inst.pins.items():
            loads.setdefault(net, []).append(inst)
    constants = dict(SHIFT_PORTS)
    pending = [inst for inst in instances if base_cell(inst.cell).startswith("TIE")]
    for port in SHIFT_PORTS:
        pending += loads.get(port, [])
    while pending:
        inst = pending.pop()
        function = functions.get(base_cell(inst.cell))
        if function is None:
            continue
        outputs = evaluate(function, {pin: constants.get(net) for pin, net in inst.pins.items()})
        for pin, value in outputs.items():
            net = inst.pins.get(pin)
            if value is not None and net is not None and net not in constants:
                constants[net] = value
                pending += loads.get(net, [])
    return constants


def chain_members(instances):
    """Members in file order, each with the instance and pin that take its scan input where the names give it.

    A reset flop counts where the net at its D pin, or one behind it through buffers, is the scan mux's output
    (the mux's instance or its net <flop>_scan_mux_out), since the router's repair can rebuild and rename the mux.
    """
    by_name = {inst.name: inst for inst in instances}
    drivers = {}
    for inst in instances:
        if "Y" in inst.pins:
            drivers[inst.pins["Y"]] = inst

    def behind(flop):
        mux = by_name.get(flop.name + "_scan_mux")
        net = flop.pins.get("D")
        for _ in range(8):
            if mux and net == mux.pins.get("Y"):
                return mux
            if bare(net or "") == flop.name + "_scan_mux_out":
                return "renamed"
            driver = drivers.get(net)
            if driver is None or "A" not in driver.pins or not BUFFER.match(driver.cell):
                return None
            net = driver.pins["A"]
        return None

    members = []
    for inst in instances:
        if inst.cell.startswith("SDFH"):
            members.append((inst, inst, "SI"))
        elif inst.cell.startswith("DFFASRHQN"):
            mux = behind(inst)
            if mux == "renamed":
                members.append((inst, None, None))
            elif mux is not None and mux.cell.startswith("AO22"):
                members.append((inst, mux, "B1"))

    muxes = {inst.name for inst in instances if inst.name.endswith("_scan_mux")}
    stray = sorted(muxes - {holder.name for _, holder, pin in members if pin == "B1"})
    if stray:
        raise SystemExit(f"{len(stray)} scan muxes drive no reset flop of their name, {stray[0]} the first")
    return members


def trace_chains(instances, members, rows, functions):
    """Follow each listed chain from its scan input port to its scan output port.

    A bit reaches a member where, with the shift's constants and every other input unknown, setting the bit to 0
    and to 1 and simulating forward gives the member's scan input the two values. Simulating the whole cone, not
    one cell at a time, follows a scan mux that repair rebuilt with the bit reaching it on two paths. Each member's
    entry is the first pin on its path that is not a buffer's or an inverter's, where a cut goes.
    """
    constants = shift_constants(instances, functions)
    loads = {}
    for inst in instances:
        for pin, net in inst.pins.items():
            loads.setdefault(net, []).append((inst, pin))
    member_of = {id(flop): flop for flop, _, _ in members}

    def is_scan_pin(inst, pin):
        return id(inst) in member_of and pin == ("SI" if inst.cell.startswith("SDFH") else "D")

    def simulate(net, bit):
        """Values in the cone of a net set to one bit, with the load that set each net first."""
        values = {net: bit}
        parent = {net: None}
        pending = [net]
        while pending:
            current = pending.pop()
            for inst, pin in loads.get(current, []):
                if is_scan_pin(inst, pin) or id(inst) in member_of:
                    continue
                function = functions.get(base_cell(inst.cell))
                if function is None:
                    continue
                inputs = {other: values.get(value, constants.get(value)) for other, value in inst.pins.items()}
                for output, value in evaluate(function, inputs).items():
                    target = inst.pins.get(output)
                    if value is None or target is None or target in constants:
                        continue
                    if values.get(target) != value:
                        values[target] = value
                        parent.setdefault(target, (inst, pin, current))
                        pending.append(target)
        return values, parent

    def entry_of(parent, net, last):
        """First pin on the path to a net that is not a buffer's or an inverter's, else the member's own."""
        path = [last]
        while parent.get(net) is not None:
            inst, pin, net = parent[net]
            path.append((inst, pin))
        for inst, pin in reversed(path):
            if not (BUFFER.match(inst.cell) or INVERTER.match(inst.cell)):
                return (inst, pin)
        return last

    def next_stage(net, out_port):
        """Members and the output port that a net reaches in shift, with the inversions and the entry pin."""
        low, _ = simulate(net, 0)
        high, parent = simulate(net, 1)
        found = {}
        for target in set(low) | set(high) | {net}:
            before, after = low.get(target), high.get(target)
            if before is None or after is None or before == after:
                continue
            if target == out_port:
                found[None] = (None, before, None)
            for inst, pin in loads.get(target, []):
                if is_scan_pin(inst, pin):
                    found[inst.name] = (inst, before, entry_of(parent, target, (inst, pin)))
        return list(found.values())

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
                names = ", ".join(flop.name if flop else out_port for flop, _, _ in found) or "nothing"
                at = flops[-1].name if flops else in_port
                errors.append(f"{clock} chain {in_port}: after {at} (place {len(flops)}) the scan path reaches {names}")
                break
            flop, inversions, entry = found[0]
            extra_inversions += inversions
            if flop is None:
                break
            if flop.name in placed:
                errors.append(f"{clock} chain {in_port}: {flop.name} is already on chain {placed[flop.name][0]}")
                break
            placed[flop.name] = (in_port, len(flops), entry)
            flops.append(flop)
            net = flop.pins.get("QN")
        if len(flops) != length:
            errors.append(f"{clock} chain {in_port}: {len(flops)} members traced, the chain list gives {length}")
        if extra_inversions % 2:
            errors.append(f"{clock} chain {in_port}: {extra_inversions} inversions between members, so the shifted "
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
        kind = "SDFH" if match.group(1) == "scan" else "DFFASRHQN"
        of_kind = [member for member in members if member[0].cell.startswith(kind)]
        index = int(match.group(2))
        if index >= len(of_kind):
            raise SystemExit(f"cut {spec}: the netlist has {len(of_kind)} {match.group(1)} members")
        return of_kind[index]
    for member in members:
        if member[0].name == spec:
            return member
    raise SystemExit(f"cut {spec}: no chain member of that name")


def rename_edits(text, instances):
    """Edits that rename each instance that shares its name with a net."""
    nets = {bare(match.group(1).strip()) for match in WIRE.finditer(text)}
    edits = []
    for inst in instances:
        if inst.name in nets:
            start, end = inst.name_span
            edits.append((start, end, text[start:end] + "_cell"))
    print(f"{len(edits)} instances renamed")
    return edits


def apply_edits(text, edits, output):
    # From the end, so earlier spans hold
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    with open(output, "w") as file:
        file.write(text)


def write_renamed(text, instances, output):
    apply_edits(text, rename_edits(text, instances), output)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chains", help="chain list: clock, scan input, scan output and length a line; without it the "
                        "copy only renames, as the clamp check, isolation test and reset test need")
    parser.add_argument("--cut", action="append", default=[],
                        help="tie a member's scan input low: scan:N, reset:N or an instance name")
    parser.add_argument("--cut-list", help="file for the chains that the cuts break, one scan input port a line")
    parser.add_argument("--members-of", action="append", default=[],
                        help="instance prefix whose chain members are counted; none of them fails")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/verilog/stdcell"))
    args = parser.parse_args()

    if args.chains is None and (args.cut or args.cut_list or args.members_of):
        parser.error("--cut, --cut-list and --members-of need --chains")

    with open(args.netlist) as file:
        text = file.read()
    instances = parse(text)
    if args.chains is None:
        write_renamed(text, instances, args.output)
        return
    members = chain_members(instances)
    muxed = sum(1 for flop, _, _ in members if flop.cell.startswith("DFFASRHQN"))
    renamed_muxes = sum(1 for _, holder, _ in members if holder is None)
    print(f"{len(members)} chain members: {len(members) - muxed} scan flops, {muxed} reset flops behind scan muxes "
          f"({renamed_muxes} of them rebuilt under other names)")

    # Chains against the chain list
    rows = read_chain_list(args.chains)
    listed = sum(row[3] for row in rows)
    if listed != len(members):
        raise SystemExit(f"{args.chains} lists {listed} members in {len(rows)} chains, the netlist has {len(members)}")
    functions = read_functions(args.kit)
    chains, placed, errors = trace_chains(instances, members, rows, functions)
    for error in errors[:20]:
        print(error)
    if errors:
        raise SystemExit(f"{len(errors)} chains or members differ from {args.chains}")
    print(f"{len(rows)} chains of {listed} members traced from scan input to scan output, as the chain list gives")

    # Members of named instances
    for prefix in args.members_of:
        own = [flop for flop, _, _ in members if flop.name.startswith(prefix + ".")]
        if not own:
            raise SystemExit(f"no flop under {prefix} is a chain member")
        on = sorted({placed[flop.name][0] for flop in own})
        resets = sum(flop.cell.startswith("DFFASRHQN") for flop in own)
        print(f"{prefix}: {len(own)} chain members, {resets} of them reset flops, "
              f"on chains {' '.join(on)}")

    # Renames and cuts, as edits at spans of the text
    edits = rename_edits(text, instances)

    cut_chains = []
    for spec in args.cut:
        flop = pick_cut(spec, members)[0]
        chain, place, (holder, pin) = placed[flop.name]
        if chain in cut_chains:
            raise SystemExit(f"cut {spec}: chain {chain} is cut already, so the failing chains would not tell the cuts apart")
        cut_chains.append(chain)
        pattern = re.compile(r"\." + pin + r"\(\s*[^()]*?\s*\)")
        start, end = holder.body_span
        body, count = pattern.subn(f".{pin}(1'b0)", text[start:end])
        if count != 1:
            raise SystemExit(f"cut {spec}: {holder.name} has no single {pin} pin")
        edits.append((start, end, body))
        kind = "scan flop" if flop.cell.startswith("SDFH") else "reset flop"
        print(f"cut: scan input of {flop.name} ({kind}, {holder.name} pin {pin}) tied low, place {place} of chain {chain}")
    if args.cut_list:
        with open(args.cut_list, "w") as file:
            file.writelines(chain + "\n" for chain in cut_chains)

    apply_edits(text, edits, args.output)


if __name__ == "__main__":
    main()
