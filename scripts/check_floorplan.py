"""Holds a placed level and the flow's settings to the specification's floorplan and scan targets."""

import argparse
import os
import re
import sys
from collections import defaultdict

# The specification's targets
TARGETS = {
    "sge_slice": {
        "utilisation": 0.63,
        "signal_layers": ["M2", "M6"],
        "supply_pin_layers": {"M7"},
        "chains": {"clk": 16},
        "chain_limit": 1400,
        "chain_balance": 0.02,
    },
    "sge_top": {
        "utilisation": 0.62,
        "signal_layers": ["M2", "M7"],
        "supply_pin_layers": {"M9"},
        "chains": {"clk": 8, "pclk": 1},
        "chain_limit": 1400,
        "chain_balance": 0.02,
        "channel": 12.0,
        "slice_orientations": ["N", "N", "FN", "FN"],
    },
}

# A memory's pins face at least this much free core (um).
PIN_ROOM = 5.0


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


def tcl_settings(path):
    """Values of the plain 'set name value' lines of a Tcl file."""
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set (\w+) (.+?)\s*$", line)
            if match:
                value = match.group(2)
                value = re.sub(r"^\[list (.*)\]$", r"\1", value)
                values[match.group(1)] = value.strip("{}\"")
    return values


def read_lef(paths):
    """Size, class and output pins of every LEF macro."""
    macros = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": (0.0, 0.0), "block": False, "outputs": set()}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macros[name]["block"] = words[1] == "BLOCK"
                elif words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                    macros[name]["outputs"].add(pin)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return macros


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = [int(value) / design["units"] for value in die.groups()]

    components = {}
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    for match in re.finditer(r"- (\S+) (\S+)(.*?);", section, re.S):
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", match.group(3))
        components[match.group(1)] = {
            "master": match.group(2),
            "placed": bool(place),
            "x": int(place.group(2)) / design["units"] if place else 0.0,
            "y": int(place.group(3)) / design["units"] if place else 0.0,
            "orient": place.group(4) if place else "N",
        }
    design["components"] = components

    pins = {}
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S).group(1)
    for match in re.finditer(r"- (\S+) \+ NET (\S+)(.*?);", section, re.S):
        body = match.group(3)
        layer = re.search(r"\+ LAYER (\S+)", body)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", body)
        use = re.search(r"\+ USE (\w+)", body)
        pins[match.group(1)] = {
            "net": match.group(2),
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(1)) / design["units"] if place else None,
            "y": int(place.group(2)) / design["units"] if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }
    design["pins"] = pins

    nets = {}
    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    for match in re.finditer(r"- (\S+)(.*?);", section.group(1) if section else "", re.S):
        head = match.group(2).split("+")[0]
        nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", head)
    design["nets"] = nets

    blockages = []
    section = re.search(r"\nBLOCKAGES \d+ ;(.*?)\nEND BLOCKAGES", text, re.S)
    if section:
        for match in re.finditer(r"- PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section.group(1), re.S):
            blockages.append([int(value) / design["units"] for value in match.groups()])
    design["blockages"] = blockages
    return design


def box_of(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def bus_order(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


class Netlist:
    """Pins on each net, drivers and the port of each net, from the DEF and the LEF's directions."""

    def __init__(self, design, macros):
        self.design = design
        self.pins_of_net = design["nets"]
        self.net_of = {}
        self.driver = {}
        self.port_of_net = {}
        for net, pins in self.pins_of_net.items():
            for component, pin in pins:
                if component == "PIN":
                    self.port_of_net[net] = pin
                    continue
                self.net_of[(component, pin)] = net
                master = design["components"].get(component, {}).get("master")
                if master in macros and pin in macros[master]["outputs"]:
                    self.driver[net] = (component, pin)

    def clock_root(self, component, pin="CLK"):
        net = self.net_of.get((component, pin))
        for _ in range(64):
            if net is None:
                return None
            if net in self.port_of_net:
                return self.port_of_net[net]
            if net not in self.driver:
                return None
            source, _ = self.driver[net]
            master = self.design["components"][source]["master"]
            if master.startswith("ICG"):
                net = self.net_of.get((source, "CLK"))
            elif re.match(r"(BUF|INV|HB)", master):
                net = self.net_of.get((source, "A"))
            else:
                return None
        return None


def check_utilisation(report, level, design, macros, setup, outline):
    x0, y0, x1, y1 = design["die"]
    cells = 0.0
    memories = 0.0
    slices = 0.0
    for component in design["components"].values():
        width, height = macros[component["master"]]["size"]
        if component["master"] == "sge_slice":
            slices += width * height
        elif macros[component["master"]]["block"]:
            memories += width * height
        elif not component["master"].startswith(("FILLER", "DECAP")):
            cells += width * height
    if level == "sge_slice":
        margin_x = float(setup["core_margin_x"])
        margin_y = float(setup["core_margin_y"])
        area = (x1 - x0 - 2 * margin_x) * (y1 - y0 - 2 * margin_y)
        where = "core"
    else:
        margin = float(setup["core_margin"])
        channels = 2 * float(outline["channel"]) * float(outline["slice_height"])
        area = (x1 - x0 - 2 * margin) * (y1 - y0 - 2 * margin) - slices - channels
        where = "top region"
    utilisation = (cells + memories) / area
    target = TARGETS[level]["utilisation"]
    # The target holds at the final layout. A level whose outline is sized for the growth of its cells through
    # repair and routing (the top's routed_growth) is judged here on its placed cells grown by that factor;
    # make measure holds the final layout to the target itself.
    growth = float(setup.get("routed_growth", "1.0"))
    grown = (cells * growth + memories) / area
    note = f", {100 * grown:.2f}% with the routed growth of {growth:g}" if growth != 1.0 else ""
    report.check("utilisation", grown >= target,
                 f"{100 * utilisation:.2f}% of the {where} ({area:.1f} um2){note}, target {100 * target:.0f}%")
    report.check("settings/utilisation", float(setup["target_utilisation"]) >= target,
                 f"the floorplan aims at {100 * float(setup['target_utilisation']):.0f}%")


def check_outline(report, level, design, outline):
    x0, y0, x1, y1 = design["die"]
    if level == "sge_slice":
        expected = (float(outline["slice_width"]), float(outline["slice_height"]))
        report.check("outline", abs(x1 - x0 - expected[0]) < 1e-3 and abs(y1 - y0 - expected[1]) < 1e-3,
                     f"{x1 - x0:.3f} x {y1 - y0:.3f} um, outline {expected[0]:.3f} x {expected[1]:.3f} um")
    else:
        report.check("outline", abs((x1 - x0) - 2 * (y1 - y0)) < 1e-3, f"{x1 - x0:.3f} x {y1 - y0:.3f} um, 2:1")


def check_macros(report, level, design, macros, setup):
    components = design["components"]
    x0, y0, x1, y1 = design["die"]
    blocks = {name: c for name, c in components.items() if macros[c["master"]]["block"]}
    boxes = {name: box_of(c, macros) for name, c in blocks.items()}

    inside = all(b[0] >= x0 and b[1] >= y0 and b[2] <= x1 and b[3] <= y1 for b in boxes.values())
    names = sorted(boxes)
    clashes = [(a, b) for i, a in enumerate(names) for b in names[i + 1:] if overlap(boxes[a], boxes[b])]
    report.check("macros/placement", inside and not clashes and all(c["placed"] for c in blocks.values()),
                 f"{len(blocks)} macros placed inside the die, {len(clashes)} overlaps")

    # Memories' pins lie on the west side in N and the east side in FN; they must face open core.
    memories = {name: c for name, c in blocks.items() if c["master"].startswith("fake")}
    if level == "sge_slice":
        core = (x0 + float(setup["core_margin_x"]), x1 - float(setup["core_margin_x"]))
    else:
        core = (x0 + float(setup["core_margin"]), x1 - float(setup["core_margin"]))
    faults = []
    for name, component in memories.items():
        box = boxes[name]
        if component["orient"] not in ("N", "FN"):
            faults.append(f"{name} in {component['orient']}")
            continue
        if component["orient"] == "N":
            room = (box[0] - PIN_ROOM, box[1], box[0], box[3])
            edge_room = box[0] - core[0]
        else:
            room = (box[2], box[1], box[2] + PIN_ROOM, box[3])
            edge_room = core[1] - box[2]
        blocked = [other for other in boxes if other != name and overlap(room, boxes[other])]
        if edge_room < PIN_ROOM or blocked:
            faults.append(f"{name} has its pins against {'the core edge' if edge_room < PIN_ROOM else blocked[0]}")
    report.check("macros/orientation", not faults,
                 f"{len(memories)} memories, pins facing {PIN_ROOM} um of core" if not faults else "; ".join(faults[:4]))

    # Keep-outs: no cell over a macro, nor in a channel
    cells = [(name, box_of(c, macros)) for name, c in components.items() if not macros[c["master"]]["block"]]
    keepouts = list(boxes.values()) + design["blockages"]
    intruders = [name for name, box in cells if any(overlap(box, keepout) for keepout in keepouts)]
    report.check("keep-outs", not intruders,
                 f"{len(keepouts)} macro and blockage areas free of cells" if not intruders
                 else f"{len(intruders)} cells inside, such as {intruders[0]}")

    if level == "sge_top":
        slices = sorted((c["x"], name) for name, c in blocks.items() if c["master"] == "sge_slice")
        order = [name for _, name in slices]
        orientations = [blocks[name]["orient"] for name in order]
        report.check("slices/order", order == [f"u_slice{index}" for index in range(4)]
                     and orientations == TARGETS[level]["slice_orientations"],
                     f"{' '.join(f'{n} {o}' for n, o in zip(order, orientations))}")
        channels = []
        for west, east in ((order[0], order[1]), (order[2], order[3])):
            gap = boxes[east][0] - boxes[west][2]
            covered = any(b[0] <= boxes[west][2] + 1e-3 and b[2] >= boxes[east][0] - 1e-3 for b in design["blockages"])
            channels.append((gap, covered))
        report.check("channels", all(gap <= TARGETS[level]["channel"] and covered for gap, covered in channels),
                     ", ".join(f"{gap:.3f} um{'' if covered else ' without a blockage'}" for gap, covered in channels)
                     + f", at most {TARGETS[level]['channel']} um")


def pin_edge(pin, die):
    x0, y0, x1, y1 = die
    distances = {"west": pin["x"] - x0, "east": x1 - pin["x"], "south": pin["y"] - y0, "north": y1 - pin["y"]}
    return min(distances, key=distances.get)


def check_pins(report, level, design, macros):
    pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    die = design["die"]
    unplaced = [name for name, pin in pins.items() if pin["x"] is None]
    report.check("pins/placed", not unplaced, f"{len(pins)} signal pins" if not unplaced else f"{unplaced[:3]} unplaced")
    if unplaced:
        return
    edge = {name: pin_edge(pin, die) for name, pin in pins.items()}

    faults = []
    if level == "sge_slice":
        for name in pins:
            if re.match(r"(wk_in|rs_out)_", name):
                wanted = "east"
            elif re.match(r"(wk_out|rs_in)_", name):
                wanted = "west"
            else:
                wanted = "north"
            if edge[name] != wanted:
                faults.append(f"{name} on the {edge[name]} edge, not {wanted}")
        partners = [("wk_in_", "wk_out_"), ("rs_out_", "rs_in_")]
        for inner, outer in partners:
            for name in pins:
                if name.startswith(inner):
                    other = outer + name[len(inner):]
                    if other in pins and abs(pins[name]["y"] - pins[other]["y"]) > 1e-3:
                        faults.append(f"{name} and {other} at different heights")
    else:
        slices = sorted((c["x"], name) for name, c in design["components"].items() if c["master"] == "sge_slice")
        spans = {name: (c_x, c_x + macros["sge_slice"]["size"][0]) for c_x, name in slices}
        west = ("pclk", "presetn", "irq", "rail_good", "scan_en", "scan_mode", "scan_in_p", "scan_out_p")
        slice_tops = max(c["y"] + macros["sge_slice"]["size"][1]
                         for c in design["components"].values() if c["master"] == "sge_slice")
        for name, pin in pins.items():
            if name.startswith("apb_") or name in west:
                if edge[name] != "west" or pin["y"] < slice_tops:
                    faults.append(f"{name} not on the west edge above the slices")
                continue
            if edge[name] != "north":
                faults.append(f"{name} on the {edge[name]} edge, not north")
                continue
            match = re.match(r"(?:axr(\d)_|scan_(?:in|out)_s(\d))", name)
            if match:
                index = match.group(1) or match.group(2)
                low, high = spans[f"u_slice{index}"]
                if not low <= pin["x"] <= high:
                    faults.append(f"{name} not above u_slice{index}")
            elif not spans["u_slice1"][1] <= pin["x"] <= spans["u_slice2"][0]:
                faults.append(f"{name} not above the spine")
        # The network's order along the north edge
        groups = ["axr0_", "axr1_", ("clk", "rst_n"), "axw_", "axr2_", "axr3_"]
        extents = []
        for group in groups:
            xs = [pin["x"] for name, pin in pins.items()
                  if (name in group if isinstance(group, tuple) else name.startswith(group))]
            extents.append((min(xs), max(xs)) if xs else None)
        for (first, second), label in zip(zip(extents, extents[1:]), zip(groups, groups[1:])):
            if first and second and first[1] >= second[0]:
                faults.append(f"{label[0]} not west of {label[1]}")
    report.check("pins/sides", not faults, f"{len(pins)} pins on their edges" if not faults else "; ".join(faults[:4]))


def check_layers(report, level, design, setup):
    low, high = TARGETS[level]["signal_layers"]
    settings = setup["signal_layers"].split()
    report.check("settings/layers", settings == [low, high], f"signals on {settings[0]} to {settings[1]}")
    number = lambda layer: int(layer[1:])
    wrong = [name for name, pin in design["pins"].items()
             if pin["use"] not in ("POWER", "GROUND") and pin["layer"]
             and not number(low) <= number(pin["layer"]) <= number(high)]
    supply = {pin["layer"] for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND")}
    report.check("pins/layers", not wrong and supply <= TARGETS[level]["supply_pin_layers"] and supply,
                 f"signal pins within {low} to {high}, supply pins on {', '.join(sorted(supply)) or 'none'}"
                 if not wrong else f"{wrong[:3]} outside {low} to {high}")


FLOP = re.compile(r"^(DFF|SDF)")
SCAN_FLOP = re.compile(r"^SDFH")
RESET_FLOP = re.compile(r"^DFFASRHQN")
SYNCHRONISER_STAGE = re.compile(r"(^|\.)u_\w+_sync\.")
# A D pin with no timed path, such as a tied one, has the slack inf.
MUX_LINE = re.compile(r"^(\S+) (\S+) (-?\d+(?:\.\d+)?|inf) (plain|mux)$")


def read_scan_muxes(report, path):
    """Decision and slack of every reset flop that the mux step saw."""
    decisions = {}
    problems = []
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        report.check("scan/mux list", False, f"{path}: {error.strerror or error}")
        return None
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = MUX_LINE.match(line.strip())
        if not match:
            problems.append(f"{path}:{number}: unparsed line '{line.strip()}'")
            continue
        name, clock, slack, decision = match.groups()
        if name in decisions:
            problems.append(f"{path}:{number}: {name} listed twice")
        decisions[name] = (clock, float(slack), decision)
    if not decisions and not problems:
        problems.append(f"{path}: lists no flop")
    report.check("scan/mux list", not problems,
                 f"{len(decisions)} reset flops in {path}" if not problems else "; ".join(problems[:4]))
    for problem in problems[4:]:
        print(f"  {problem}")
    return decisions


def check_chains(report, level, design, macros, setup, mux_list):
    components = design["components"]
    netlist = Netlist(design, macros)
    target = TARGETS[level]
    min_slack = float(setup["scan_mux_min_slack"])

    chains_setting = dict(zip(setup["scan_chains"].split()[::2], map(int, setup["scan_chains"].split()[1::2])))
    report.check("settings/scan", all(chains_setting.get(root, 0) <= count for root, count in target["chains"].items())
                 and set(chains_setting) <= set(target["chains"]) and int(setup["scan_chain_limit"]) <= target["chain_limit"],
                 f"chains {setup['scan_chains']}, at most {setup['scan_chain_limit']} flops each")

    flops = {name for name, c in components.items() if FLOP.match(c["master"])}
    scan_flops = {name for name in flops if SCAN_FLOP.match(components[name]["master"])}
    reset_flops = {name for name in flops if RESET_FLOP.match(components[name]["master"])}
    decisions = read_scan_muxes(report, mux_list)

    # Scan muxes and the scan input of every chain member
    member_faults = []
    muxes = {}
    for name, component in components.items():
        if not name.endswith("_scan_mux"):
            continue
        flop = name[:-len("_scan_mux")]
        if flop not in reset_flops or not component["master"].startswith("AO22"):
            member_faults.append(f"{name} ({component['master']}) is no AO22 ahead of a reset flop")
            continue
        output = netlist.net_of.get((name, "Y"))
        if output is None or output != netlist.net_of.get((flop, "D")):
            member_faults.append(f"{name} does not drive the D pin of {flop}")
            continue
        if netlist.net_of.get((name, "A1")) is None:
            member_faults.append(f"{name} has no functional input on A1")
        muxes[flop] = name

    scan_input = {flop: (flop, "SI") for flop in scan_flops}
    scan_input.update({flop: (mux, "B1") for flop, mux in muxes.items()})
    loads = defaultdict(list)
    for flop, pin in scan_input.items():
        net = netlist.net_of.get(pin)
        if net is not None:
            loads[net].append(flop)

    # Nets that a net reaches through repair buffers
    def through_buffers(net):
        reached = [net]
        for current in reached:
            for component, pin in netlist.pins_of_net.get(current, []):
                master = components.get(component, {}).get("master", "")
                if pin == "A" and master.startswith("BUF"):
                    output = netlist.net_of.get((component, "Y"))
                    if output and output not in reached and len(reached) < 64:
                        reached.append(output)
        return reached

    # Follow each chain from its scan input port
    chains = []
    on_chain = defaultdict(int)
    chain_faults = []
    for port, pin in sorted(design["pins"].items(), key=lambda item: bus_order(item[0])):
        if not re.match(r"scan_in(_[tp])?(\[\d+\])?$", port):
            continue
        net = pin["net"]
        members = []
        seen = set()
        out = None
        while True:
            reached = through_buffers(net)
            following = [flop for each in reached for flop in loads.get(each, [])]
            ports = [netlist.port_of_net[each] for each in reached if each in netlist.port_of_net]
            if len(following) != 1:
                out = next((name for name in ports if name.startswith("scan_out")), None)
                if len(following) > 1:
                    chain_faults.append(f"the chain from {port} forks into {following[0]} and {following[1]}")
                break
            flop = following[0]
            if flop in seen:
                chain_faults.append(f"the chain from {port} loops back to {flop}")
                break
            seen.add(flop)
            members.append(flop)
            on_chain[flop] += 1
            net = netlist.net_of.get((flop, "QN"))
        if not members:
            continue
        if out is None:
            chain_faults.append(f"the chain from {port} ends on no scan_out port")
        roots = {netlist.clock_root(flop) for flop in members}
        chains.append((port, out, len(members), roots))

    domains = defaultdict(list)
    for port, out, length, roots in chains:
        if len(roots) != 1:
            chain_faults.append(f"the chain from {port} mixes clocks {sorted(map(str, roots))}")
        for root in roots:
            domains[root].append(length)
        if length > target["chain_limit"]:
            chain_faults.append(f"the chain from {port} holds {length} flops, over {target['chain_limit']}")
    for root, lengths in domains.items():
        if len(lengths) > target["chains"].get(root, 0):
            chain_faults.append(f"{len(lengths)} chains on {root}, at most {target['chains'].get(root, 0)}")
        if max(lengths) - min(lengths) > target["chain_balance"] * max(lengths):
            chain_faults.append(f"the chains on {root} hold {min(lengths)} to {max(lengths)} flops, "
                                f"more than {100 * target['chain_balance']:g}% apart")
    twice = sorted(flop for flop, count in on_chain.items() if count > 1)
    if twice:
        chain_faults.append(f"flops on more than one chain ({len(twice)}), such as {twice[0]}")
    spans = ", ".join(f"{len(lengths)} on {root} of {min(lengths)} to {max(lengths)} flops"
                      for root, lengths in sorted(domains.items(), key=lambda item: str(item[0])))
    report.check("scan/chains", not chain_faults and bool(chains),
                 f"{spans}, at most {target['chain_limit']} and {100 * target['chain_balance']:g}% apart"
                 if not chain_faults else "; ".join(chain_faults[:4]))
    for fault in chain_faults[4:]:
        print(f"  {fault}")

    # Every flop on a chain, or off it for a listed reason
    synchronisers = {flop for flop in reset_flops if SYNCHRONISER_STAGE.search(flop)}
    plain = {}
    for flop in sorted(flops):
        listed = (decisions or {}).get(flop)
        if flop in synchronisers:
            if on_chain[flop]:
                member_faults.append(f"the synchroniser stage {flop} is on a chain")
            continue
        if on_chain[flop]:
            if flop in reset_flops and (listed is None or listed[2] != "mux"):
                member_faults.append(f"{flop} is on a chain but not listed as muxed")
            continue
        if flop in reset_flops and listed and listed[2] == "plain" and flop not in muxes:
            if listed[1] >= min_slack:
                member_faults.append(f"{flop} is left plain with {listed[1]:.1f} ps, not under {min_slack:g} ps")
            plain[flop] = listed
            continue
        reason = "behind its scan mux" if flop in muxes else f"a {components[flop]['master']}"
        member_faults.append(f"{flop} is off the chains ({reason})")
    for flop, (clock, slack, decision) in sorted((decisions or {}).items()):
        if flop not in reset_flops:
            member_faults.append(f"{flop} is listed but is no reset flop of the level")
        elif decision == "mux" and flop not in muxes:
            member_faults.append(f"{flop} is listed as muxed but has no scan mux")
        elif decision == "plain" and flop in muxes:
            member_faults.append(f"{flop} is listed as plain but has a scan mux")

    chained_scan = sum(1 for flop in scan_flops if on_chain[flop])
    chained_reset = sum(1 for flop in reset_flops if on_chain[flop])
    slacks = [slack for _, slack, _ in plain.values()]
    left = (f", {len(plain)} left plain for slack ({min(slacks):.1f} to {max(slacks):.1f} ps)" if plain
            else ", none left plain for slack")
    report.check("scan/members", not member_faults,
                 f"{chained_scan} scan flops and {chained_reset} reset flops on chains; off the chains "
                 f"{len(synchronisers)} synchroniser stages{left}"
                 if not member_faults else f"{len(member_faults)} faults: " + "; ".join(member_faults[:4]))
    for fault in member_faults[4:20]:
        print(f"  {fault}")
    for flop, (clock, slack, _) in sorted(plain.items(), key=lambda item: item[1][1]):
        print(f"  plain: {flop} {clock} {slack:.1f} ps")
    for flop in sorted(synchronisers):
        print(f"  synchroniser: {flop}")

    # Scan enables: SE and B2 reach scan_en through buffers, A2 through one inverter as well
    def enable_source(net):
        inverters = 0
        for _ in range(32):
            if net is None or net not in netlist.driver:
                break
            source, _ = netlist.driver[net]
            master = components[source]["master"]
            if master.startswith("INV"):
                inverters += 1
            elif not master.startswith("BUF"):
                break
            net = netlist.net_of.get((source, "A"))
        return netlist.port_of_net.get(net), inverters

    enable_faults = []
    shift_pins = [(flop, (flop, "SE"), 0) for flop in scan_flops]
    shift_pins += [(flop, (mux, "B2"), 0) for flop, mux in muxes.items()]
    shift_pins += [(flop, (mux, "A2"), 1) for flop, mux in muxes.items()]
    for flop, pin, wanted in sorted(shift_pins):
        port, inverters = enable_source(netlist.net_of.get(pin))
        if port != "scan_en" or inverters != wanted:
            path = f"reaches {port} through {inverters} inverter{'' if inverters == 1 else 's'}" if port \
                else "reaches no port"
            enable_faults.append(f"{pin[0]}/{pin[1]} {path}")
    report.check("scan/enables", not enable_faults,
                 f"{len(scan_flops)} SE and {len(muxes)} B2 pins on the scan_en tree, {len(muxes)} A2 pins "
                 f"through one inverter" if not enable_faults
                 else f"{len(enable_faults)} enables off the tree: " + "; ".join(enable_faults[:4]))
    for fault in enable_faults[4:20]:
        print(f"  {fault}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("def_file")
    parser.add_argument("--outline", default="build/pnr/outline.tcl")
    parser.add_argument("--setup")
    parser.add_argument("--scan-muxes", help="the mux step's list, scan_muxes.txt beside the DEF by default")
    parser.add_argument("--slice-lef", help="the slice's abstract, the one that the top's setup names by default")
    args = parser.parse_args()

    setup = tcl_settings(args.setup or f"flow/{args.level}/setup.tcl")
    outline = tcl_settings(args.outline)
    kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lefs = [os.path.join(kit, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("L", "R", "SL")]
    lefs += [os.path.join(kit, f"{name}.lef") for name in
             ("fakeram_256x128", "fakeram_256x64", "fakeram7_128x64", "fakeregfile_64x64")]
    if args.level == "sge_top":
        lefs.append(args.slice_lef or setup["slice_views"].split()[1])
    macros = read_lef(lefs)
    design = read_def(args.def_file)

    report = Report()
    print(f"{args.level}: {args.def_file}")
    check_outline(report, args.level, design, outline)
    check_utilisation(report, args.level, design, macros, setup, outline)
    check_macros(report, args.level, design, macros, setup)
    check_pins(report, args.level, design, macros)
    check_layers(report, args.level, design, setup)
    mux_list = args.scan_muxes or os.path.join(os.path.dirname(args.def_file), "scan_muxes.txt")
    check_chains(report, args.level, design, macros, setup, mux_list)
    print(f"{args.level}: {report.failures} failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
