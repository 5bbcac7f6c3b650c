"""Writes the top's sign-off power sources from the floorplan's bump list and its M9 straps."""

import argparse
import os
import re
import sys
import tomllib

NETS = ("VDD_AO", "VDD_SW", "VSS")
HEADER = "column row net x_um y_um"
LAYER = "M9"


class InputError(Exception):
    pass


def read_bumps(path):
    """(line number, column, row, net, x_um, y_um) of each bump."""
    if not os.path.isfile(path):
        raise InputError(f"{path}: no bump list")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split() != HEADER.split():
        raise InputError(f"{path}:1: the header is not '{HEADER}'")

    bumps = []
    seen = {}
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 5:
            raise InputError(f"{path}:{number}: {len(fields)} fields, not 5: {line!r}")
        column, row, net, x, y = fields
        if not re.fullmatch(r"\d+", column) or not re.fullmatch(r"\d+", row):
            raise InputError(f"{path}:{number}: column and row must be whole numbers: {line!r}")
        if net not in NETS:
            raise InputError(f"{path}:{number}: net {net} is none of {', '.join(NETS)}")
        try:
            x_um = float(x)
            y_um = float(y)
        except ValueError:
            raise InputError(f"{path}:{number}: x_um and y_um must be numbers: {line!r}") from None
        place = (int(column), int(row))
        if place in seen:
            raise InputError(f"{path}:{number}: column {column} row {row} repeats line {seen[place]}")
        seen[place] = number
        bumps.append((number, int(column), int(row), net, x_um, y_um))

    for net in NETS:
        if not any(bump[3] == net for bump in bumps):
            raise InputError(f"{path}: no bump of {net}")
    return bumps


def read_straps(path):
    """Database units per um, and {net: [(x0, y0, x1, y1)]} of the M9 shapes of the supply nets."""
    if not os.path.isfile(path):
        raise InputError(f"{path}: no DEF")
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^\s*SPECIALNETS \d+ ;(.*?)^\s*END SPECIALNETS", text, re.M | re.S)
    if not units or not section:
        raise InputError(f"{path}: no UNITS or SPECIALNETS section")

    straps = {net: [] for net in NETS}
    for statement in section.group(1).split(";"):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if len(tokens) < 2 or tokens[0] != "-" or tokens[1] not in straps:
            continue
        shapes = straps[tokens[1]]
        for path_tokens in split_paths(tokens):
            shapes.extend(path_shapes(path_tokens))

    for net in NETS:
        if not straps[net]:
            raise InputError(f"{path}: {net} has no {LAYER} shape")
    return int(units.group(1)), straps


def split_paths(tokens):
    """The token lists of each routed path and rectangle of one special net."""
    paths = []
    current = None
    for index, token in enumerate(tokens):
        starts = token == "NEW" or (token in ("ROUTED", "FIXED", "COVER", "RECT") and tokens[index - 1] == "+")
        if starts:
            current = [token]
            paths.append(current)
        elif current is not None and token == "+" and index + 1 < len(tokens) and tokens[index + 1] not in ("SHAPE", "STYLE", "MASK"):
            current = None
        elif current is not None:
            current.append(token)
    return paths


def path_shapes(tokens):
    """Rectangles of one M9 path or rectangle, in database units."""
    if len(tokens) < 2 or tokens[1] != LAYER:
        return []
    points = []
    for start in [index for index, token in enumerate(tokens) if token == "("]:
        end = tokens.index(")", start)
        points.append(tokens[start + 1:end])

    if tokens[0] == "RECT":
        (x0, y0), (x1, y1) = [(int(point[0]), int(point[1])) for point in points[:2]]
        return [(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))]

    width = int(tokens[2])
    half = width // 2
    shapes = []
    last = None
    for point in points:
        x = last[0] if point[0] == "*" else int(point[0])
        y = last[1] if point[1] == "*" else int(point[1])
        if last is not None:
            if x == last[0]:
                shapes.append((x - half, min(y, last[1]), x + half, max(y, last[1])))
            elif y == last[1]:
                shapes.append((min(x, last[0]), y - half, max(x, last[0]), y + half))
            else:
                raise InputError(f"{LAYER} path from {last} to {(x, y)} is not straight")
        last = (x, y)
    return shapes


def inside(x, y, box):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def pad_points(bump, straps, units, pad_um):
    """Feed points one strap width apart along the bump's strap, within its pad."""
    number, column, row, net, x_um, y_um = bump
    x = round(x_um * units)
    y = round(y_um * units)
    under = [box for box in straps[net] if inside(x, y, box)]
    if not under:
        others = [other for other in NETS if other != net and any(inside(x, y, box) for box in straps[other])]
        where = f"on {others[0]}'s" if others else "on no"
        raise InputError(f"bump column {column} row {row} ({net} at {x_um:g}, {y_um:g} um) lies {where} {LAYER} strap")

    # Straps run north to south; the pad covers its length of the strap
    strap = under[0]
    width = strap[2] - strap[0]
    if width > strap[3] - strap[1]:
        raise InputError(f"bump column {column} row {row}: the {LAYER} shape under it runs east to west")
    half_pad = round(pad_um * units / 2)
    count = max(1, (2 * half_pad) // width)
    first = y - half_pad + width // 2
    points = []
    for step in range(count):
        point_y = first + step * width
        if any(inside(x, point_y, box) for box in straps[net]):
            points.append((x, point_y))
    return points


def write_sources(output, bumps, points, sources, pad_um):
    lines = [
        f"# Generated by scripts/power_sources.py from {sources[0]} and {sources[1]}; do not edit.",
        f"# Sign-off feeds each bump on the {LAYER} strap under its {pad_um:g} um pad, at points one strap width apart.",
        "",
        "[power.sources]",
    ]
    for net in NETS:
        lines.append(f"{net} = [")
        for bump, where in zip(bumps, points):
            if bump[3] != net:
                continue
            items = ", ".join(f'["{LAYER}", {x:.3f}, {y:.3f}]' for x, y in where)
            lines.append(f"  {items},  # column {bump[1]} row {bump[2]}")
        lines.append("]")
    text = "\n".join(lines) + "\n"

    # The file must read back as TOML with every point
    read = tomllib.loads(text)["power"]["sources"]
    for net in NETS:
        expected = sum(len(where) for bump, where in zip(bumps, points) if bump[3] == net)
        if len(read[net]) != expected:
            raise InputError(f"{output}: {net} reads back {len(read[net])} points, not {expected}")

    folder = os.path.dirname(output) or "."
    temporary = os.path.join(folder, f".{os.path.basename(output)}.new")
    with open(temporary, "w") as handle:
        handle.write(text)
    os.replace(temporary, output)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("bumps", help="the floorplan's bump list (column row net x_um y_um)")
    parser.add_argument("def_file", metavar="def", help="a DEF of the top with its supply grid")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--pad-um", type=float, default=16.0, help="pad edge length (um)")
    arguments = parser.parse_args()

    try:
        bumps = read_bumps(arguments.bumps)
        units, straps = read_straps(arguments.def_file)
        points = []
        off = []
        for bump in bumps:
            try:
                found = pad_points(bump, straps, units, arguments.pad_um)
            except InputError as error:
                off.append(str(error))
                continue
            points.append([(x / units, y / units) for x, y in found])
        if off:
            raise InputError(f"{len(off)} of {len(bumps)} bumps are off the {LAYER} straps of their nets:\n  " + "\n  ".join(off))
        write_sources(arguments.output, bumps, points, (arguments.bumps, arguments.def_file), arguments.pad_um)
    except InputError as error:
        print(f"power_sources: FAIL {error}", file=sys.stderr)
        return 1

    counts = ", ".join(f"{sum(bump[3] == net for bump in bumps)} {net}" for net in NETS)
    total = sum(len(where) for where in points)
    print(f"power_sources: {len(bumps)} bumps ({counts}), {total} points on {LAYER}, written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
