#!/usr/bin/env python3
"""Delay and check ratios of the kit's standard cells between corners, the basis of the SRAM derates"""

import argparse
import gzip
import math
import os
import re
import sys

CORNERS = ("TT", "SS", "FF")
FAMILIES = ("SEQ", "INVBUF", "SIMPLE", "AO", "OA")
DELAY_TABLES = ("cell_rise", "cell_fall")
CHECK_TABLES = ("rise_constraint", "fall_constraint")
CHECK_TYPES = ("setup_rising", "setup_falling", "hold_rising", "hold_falling")


def liberty_files(lib_dir, flavour, corner):
    names = sorted(os.listdir(lib_dir))
    files = []
    for family in FAMILIES:
        pattern = re.compile(rf"^asap7sc7p5t_{family}_{flavour}_{corner}_nldm_\d+\.lib(\.gz)?$")
        found = [name for name in names if pattern.match(name)]
        if not found:
            sys.exit(f"corner ratios: no {family} Liberty for {flavour} at {corner} in {lib_dir}")
        # The flow's own files, the oldest date of each family (a later RVT FF file stands beside them)
        files.append(os.path.join(lib_dir, found[0]))
    return files


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as file:
        return file.read()


BRACES = re.compile(r"[{}]")


def group_end(text, start):
    depth = 0
    for match in BRACES.finditer(text, start):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return match.start()
    raise ValueError("unbalanced braces")


def groups(text, keyword):
    """(name, body) of each top-level group KEYWORD (NAME) { ... } in text"""
    pattern = re.compile(rf"\b{keyword}\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{{")
    position = 0
    while True:
        match = pattern.search(text, position)
        if not match:
            return
        end = group_end(text, match.end() - 1)
        yield match.group(1).strip(), text[match.end():end]
        position = end + 1


def attribute(body, name):
    match = re.search(rf"\b{name}\s*:\s*\"?([^;\"]*)\"?\s*;", body)
    return match.group(1).strip() if match else ""


NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def numbers(body, name):
    match = re.search(rf"\b{name}\s*\((.*?)\)\s*;", body, re.S)
    return [float(number) for number in NUMBER.findall(match.group(1))] if match else []


def table_values(body):
    """Values of a table with the first index of each point (the input or constrained pin's slew)"""
    values = numbers(body, "values")
    first = numbers(body, "index_1") or [0.0]
    second = numbers(body, "index_2") or [0.0]
    if len(values) != len(first) * len(second):
        sys.exit(f"corner ratios: a table of {len(values)} values has indices of {len(first)} and {len(second)}")
    return [(value, first[point // len(second)], second[point % len(second)]) for point, value in enumerate(values)]


def cell_arcs(cell_body):
    """Tables of a cell by (pin, related pin, timing type, sense, when, table), values flattened"""
    arcs = {}
    for pin, pin_body in list(groups(cell_body, "pin")) + list(groups(cell_body, "bus")):
        for _, timing in groups(pin_body, "timing"):
            key = (pin, attribute(timing, "related_pin"), attribute(timing, "timing_type") or "combinational",
                   attribute(timing, "timing_sense"), attribute(timing, "when"))
            for table in DELAY_TABLES + CHECK_TABLES:
                for _, table_body in groups(timing, table):
                    arcs[key + (table,)] = table_values(table_body)
    return arcs


def library_cells(paths, wanted):
    cells = {}
    for path in paths:
        text = read_text(path)
        for name, body in groups(text, "cell"):
            if wanted is None or name in wanted:
                cells[name] = cell_arcs(body)
    return cells


def netlist_masters(paths):
    masters = set()
    for path in paths:
        with open(path) as file:
            for match in re.finditer(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", file.read(), re.M):
                masters.add(match.group(1))
    return masters


def ratios(cells, typical, tables, types=None, least=0.0, slew_share=0.0):
    """Ratio corner/typical at every table point: (ratio, cell, arc, slew, load, typical value)

    A point counts where the typical value is larger than least and than slew_share times the input slew.
    """
    found = []
    for cell, arcs in typical.items():
        if cell not in cells:
            continue
        for key, base in arcs.items():
            if key[-1] not in tables or (types and key[2] not in types):
                continue
            other = cells[cell].get(key)
            if other is None or len(other) != len(base):
                sys.exit(f"corner ratios: {cell} {key} has no matching table at the other corner")
            for (value, slew, load), (corner_value, _, _) in zip(base, other):
                if abs(value) > least and value >= slew_share * slew:
                    found.append((corner_value / value, cell, key, slew, load, value))
    return found


def place(entry):
    ratio, cell, key, slew, load, value = entry
    return f"{ratio:.3f} ({cell} {key[0]} from {key[1]} {key[2]} {key[-1]}, {slew:g} ps, {load:g} fF, {value:.1f} ps at TT)"


def summary(label, found):
    found = sorted(found)
    if not found:
        return f"{label}: no table points"
    return (f"{label}: {len(found)} points, smallest {place(found[0])}, median {found[len(found) // 2][0]:.3f}, "
            f"largest {place(found[-1])}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="routed netlists whose cells count")
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lib/NLDM"))
    parser.add_argument("--flavours", default="LVT RVT SLVT")
    parser.add_argument("--least-check-ps", type=float, default=5.0,
                        help="checks smaller than this at TT are left out, since their ratio means nothing")
    parser.add_argument("--slew-share", type=float, default=0.5,
                        help="delay points count where the TT delay is at least this share of the input slew")
    parser.add_argument("--variation", type=float, default=0.05, help="on-chip variation added on top")
    parser.add_argument("--check-sdc", help="fail if this SDC's SRAM derates are weaker than the basis")
    parser.add_argument("--out", help="also write the summary to this file")
    arguments = parser.parse_args()

    for path in arguments.netlists:
        if not os.path.isfile(path):
            sys.exit(f"corner ratios: netlist {path} is missing")
    masters = netlist_masters(arguments.netlists)
    if not masters:
        sys.exit("corner ratios: the netlists instantiate no cell of the kit")

    # Every flavour at every corner
    by_corner = {}
    for corner in CORNERS:
        paths = [path for flavour in arguments.flavours.split() for path in
                 liberty_files(arguments.lib_dir, flavour, corner)]
        by_corner[corner] = library_cells(paths, masters)
    missing = sorted(masters - set(by_corner["TT"]))
    if missing:
        sys.exit(f"corner ratios: cells of the netlists not in the {arguments.flavours} Liberty: {' '.join(missing)}")

    lines = [f"cells: {len(masters)} masters from {' '.join(arguments.netlists)}",
             f"flavours: {arguments.flavours}",
             f"delay points: TT delay at least {arguments.slew_share:g} times the input slew"]
    typical = by_corner["TT"]
    basis = {}
    for corner in ("SS", "FF"):
        every = ratios(by_corner[corner], typical, DELAY_TABLES)
        delays = ratios(by_corner[corner], typical, DELAY_TABLES, slew_share=arguments.slew_share)
        setup = ratios(by_corner[corner], typical, CHECK_TABLES, CHECK_TYPES[:2], arguments.least_check_ps)
        hold = ratios(by_corner[corner], typical, CHECK_TABLES, CHECK_TYPES[2:], arguments.least_check_ps)
        basis[corner] = sorted(delays)
        lines.append(f"{corner}/TT delay, every point: {len(every)} points, median {sorted(every)[len(every) // 2][0]:.3f}")
        lines.append(summary(f"{corner}/TT delay", delays))
        lines.append(summary(f"{corner}/TT setup check", setup))
        lines.append(summary(f"{corner}/TT hold check", hold))

    # A known point, as a check on the parser
    arc = ("Y", "A", "combinational", "positive_unate", "", "cell_rise")
    values = []
    for corner in CORNERS:
        table = by_corner[corner].get("BUFx2_ASAP7_75t_R", {}).get(arc, [])
        values += [f"{corner} {value:.1f} ps" for value, slew, load in table if slew == 20 and load == 11.52]
    if len(values) == len(CORNERS):
        lines.append("BUFx2_ASAP7_75t_R rise at 20 ps and 11.52 fF: " + ", ".join(values))

    # Derates: the spread with the on-chip variation on top, rounded outwards to 0.01
    late_ratio = basis["SS"][-1][0]
    early_ratio = basis["FF"][0][0]
    late = math.ceil(late_ratio * (1 + arguments.variation) * 100 - 1e-9) / 100
    early = math.floor(early_ratio * (1 - arguments.variation) * 100 + 1e-9) / 100
    lines.append(f"basis: SS {late_ratio:.3f}, FF {early_ratio:.3f}; "
                 f"with {arguments.variation:.0%} variation late {late:.2f}, early {early:.2f}")

    status = 0
    if arguments.check_sdc:
        found = sdc_derates(arguments.check_sdc)
        wanted = {("late", "cell_delay"): (late, ">="), ("early", "cell_delay"): (early, "<="),
                  ("late", "cell_check"): (late, ">="), ("early", "cell_check"): (late, ">=")}
        for (side, kind), (bound, direction) in wanted.items():
            value = found.get((side, kind))
            if value is None:
                lines.append(f"FAIL {arguments.check_sdc}: no -{side} -{kind} derate on the SRAMs")
                status = 1
            elif (value < bound) if direction == ">=" else (value > bound):
                lines.append(f"FAIL {arguments.check_sdc}: -{side} -{kind} {value:g} is weaker than {bound:.2f}")
                status = 1
            else:
                lines.append(f"pass {arguments.check_sdc}: -{side} -{kind} {value:g} {direction} {bound:.2f}")

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if arguments.out:
        with open(arguments.out, "w") as file:
            file.write(text)
    return status


def sdc_derates(path):
    """SRAM derates of an SDC by (early or late, cell_delay or cell_check)"""
    found = {}
    with open(path) as file:
        for line in file:
            match = re.match(r"\s*set_timing_derate\s+-(early|late)\s+-(cell_delay|cell_check)\s+(\S+)\s+"
                             r"\[get_lib_cells \*/fake\*\]", line)
            if match:
                found[(match.group(1), match.group(2))] = float(match.group(3))
    return found


if __name__ == "__main__":
    sys.exit(main())
