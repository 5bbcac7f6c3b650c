"""Picture of a placed level from its DEF: cells coloured by unit, memories, slices, channels and pins."""

import argparse
import re
from collections import defaultdict

import klayout.db as db
import klayout.lay as lay

# Colours by the instance's first name, in the order of the data flow
UNIT_COLOURS = {
    "u_walker": 0x4C72B0,
    "u_table": 0xDD8452,
    "u_adder": 0x55A868,
    "u_chain": 0xC44E52,
    "u_r_slice": 0x8172B3,
    "u_ar_slice": 0x8172B3,
    "u_axr0": 0x8172B3,
    "u_axr1": 0x8172B3,
    "u_axr2": 0x8172B3,
    "u_axr3": 0x8172B3,
    "u_iso": 0x937860,
    "u_out": 0x55A868,
    "u_desc": 0x4C72B0,
    "u_dispatch": 0xC44E52,
    "u_axw": 0xDD8452,
    "u_apb": 0xDA8BC3,
    "u_regs": 0xDA8BC3,
    "u_pwr": 0xCCB974,
    "u_cg_slice0": 0x000000,
    "u_cg_slice1": 0x000000,
    "u_cg_slice2": 0x000000,
    "u_cg_slice3": 0x000000,
    "u_cg_axr": 0x000000,
    "scan_en_tree": 0x64B5CD,
}
OTHER_CELL = 0xB0B0B0
MEMORY = 0xE8E86A
SLICE = 0xD9E4F0
BLOCKAGE = 0x404040
PIN = 0xFF0000


def lef_sizes(paths):
    """Width and height (um) of every LEF macro, and whether it is a block."""
    sizes = {}
    for path in paths:
        name = None
        block = False
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    block = False
                elif words[0] == "CLASS" and name and words[1] == "BLOCK":
                    block = True
                elif words[0] == "SIZE" and name:
                    sizes[name] = (float(words[1]), float(words[3]), block)
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    if name in sizes:
                        sizes[name] = (sizes[name][0], sizes[name][1], block)
                    name = None
    return sizes


def read_def(path):
    """Die, components, placement blockages and pin places of a DEF (database units)."""
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = []
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    for match in re.finditer(r"- (\S+) (\S+)(.*?);", section, re.S):
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", match.group(3))
        if place:
            components.append((match.group(1), match.group(2), int(place.group(1)), int(place.group(2)), place.group(3)))
    blockages = []
    found = re.search(r"\nBLOCKAGES \d+ ;(.*?)\nEND BLOCKAGES", text, re.S)
    if found:
        for match in re.finditer(r"- PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", found.group(1), re.S):
            blockages.append([int(value) for value in match.groups()])
    pins = []
    found = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    for match in re.finditer(r"- (\S+) \+ NET (.*?);", found.group(1), re.S):
        body = match.group(2)
        if "USE POWER" in body or "USE GROUND" in body:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", body)
        if place:
            pins.append((int(place.group(1)), int(place.group(2))))
    return units, die, components, blockages, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    units, die, components, blockages, pins = read_def(args.def_file)

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("PICTURE")
    layers = {}

    def layer_for(colour):
        if colour not in layers:
            layers[colour] = layout.layer(len(layers) + 1, 0)
        return layers[colour]

    shapes = defaultdict(list)
    shapes[0x000001].append(db.Box(*die))
    for x0, y0, x1, y1 in blockages:
        shapes[BLOCKAGE].append(db.Box(x0, y0, x1, y1))
    for name, master, x, y, orient in components:
        if master not in sizes or master.startswith("TAPCELL"):
            continue
        width, height, block = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        box = db.Box(x, y, x + round(width * units), y + round(height * units))
        if master == "sge_slice":
            shapes[SLICE].append(box)
        elif block:
            shapes[MEMORY].append(box)
        else:
            unit = re.split(r"[./]", name)[0]
            if unit.startswith("scan_en_tree"):
                unit = "scan_en_tree"
            shapes[UNIT_COLOURS.get(unit, OTHER_CELL)].append(box)
    half = round(0.6 * units)
    for x, y in pins:
        shapes[PIN].append(db.Box(x - half, y - half, x + half, y + half))

    for colour in [0x000001, SLICE, MEMORY, BLOCKAGE, OTHER_CELL] + sorted(set(UNIT_COLOURS.values())) + [PIN]:
        for box in shapes.get(colour, []):
            top.shapes(layer_for(colour)).insert(box)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    colour_of = {index: colour for colour, index in layers.items()}
    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current().dup()
        colour = colour_of[layout.find_layer(properties.source_layer, 0)]
        if colour == 0x000001:
            properties.fill_color = 0xFFFFFF
            properties.frame_color = 0x000000
            properties.transparent = True
        else:
            properties.fill_color = colour
            properties.frame_color = colour
        properties.dither_pattern = 0
        properties.width = 1
        view.set_layer_properties(layer, properties)
        layer.next()
    view.zoom_fit()
    aspect = (die[3] - die[1]) / (die[2] - die[0])
    view.save_image(args.png, args.width, round(args.width * aspect))


if __name__ == "__main__":
    main()
