#!/usr/bin/env python3
"""Isolation clamp check of sge_top against its UPF."""

import argparse
import copy
import gzip
import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# UPF commands are recorded, not applied. Options are read by name; the flags below take no value.
UPF_READER = r"""
set upf_flags {-no_isolation -include_scope -update -force_function -force_isolation -diff_supply_only}
set upf_commands {}

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\" \n \\n \t \\t} $text]\""
}

proc json_list {items} {
  set words {}
  foreach item $items {
    lappend words [json_string $item]
  }
  return "\[[join $words ,]\]"
}

proc upf_record {command args} {
  global upf_flags upf_commands

  set names {}
  set options {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    if {[string index $word 0] eq "-" && ![string is double -strict $word]} {
      if {$word in $upf_flags} {
        lappend options "[json_string $word]: \[\]"
      } else {
        incr i
        lappend options "[json_string $word]: [json_list [lindex $args $i]]"
      }
    } else {
      lappend names $word
    }
  }
  lappend upf_commands "{\"command\": [json_string $command], \"names\": [json_list $names],\
    \"options\": {[join $options {, }]}}"
}

foreach command {upf_version set_design_top set_scope create_supply_port create_supply_net connect_supply_net
    create_supply_set create_power_domain add_port_state create_pst add_pst_state set_isolation
    use_interface_cell map_isolation_cell} {
  proc $command {args} "upf_record $command {*}\$args"
}

source [lindex $argv 0]
puts "\[[join $upf_commands ",\n"]\]"
"""

# Kit libraries, read from the flow's own settings
LIBRARY_LISTER = r"""
source flow/common.tcl
foreach lib $slow_libs {
  puts $lib
}
foreach macro [lsort -unique [concat $level_macros(sge_slice) $level_macros(sge_top)]] {
  puts [macro_lib $macro]
}
"""

SEQUENTIAL_RTL = re.compile(r"^\$.*(dff|dlatch)", re.IGNORECASE)

BRACE = re.compile(r"[{}]")
CELL_HEADER = re.compile(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{")

SLICE_MODULE = "sge_slice"
SLICE_DOMAIN = "PD_SW"


class CheckError(Exception):
    pass


def normal(name):
    """Hierarchical name with '.' between levels, whatever the writer used."""
    return name.strip().lstrip("\\").replace("/", ".")


def run(command, log=None, cwd=ROOT):
    result = subprocess.run(command, cwd=cwd, capture_output=True, text=True)
    if log:
        Path(log).write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise CheckError(f"{command[0]} failed (exit {result.returncode}): {(result.stderr or result.stdout)[-600:]}")
    return result.stdout


# UPF

def read_upf(path, build):
    reader = build / "upf_reader.tcl"
    reader.write_text(UPF_READER)
    commands = json.loads(run(["tclsh", str(reader), str(path)]))

    upf = {"domains": {}, "strategies": {}, "cells": {}}
    for entry in commands:
        command = entry["command"]
        options = entry["options"]
        names = entry["names"]
        if command == "create_power_domain":
            upf["domains"][names[0]] = [normal(e) for e in options.get("-elements", [])]
        elif command == "set_isolation":
            upf["strategies"][names[0]] = {
                "domain": options["-domain"][0],
                "elements": [normal(e) for e in options.get("-elements", [])],
                "none": "-no_isolation" in options,
                "clamp": options.get("-clamp_value", [None])[0],
                "signal": normal(options["-isolation_signal"][0]) if "-isolation_signal" in options else None,
                "sense": options.get("-isolation_sense", ["high"])[0],
                "location": options.get("-location", ["self"])[0],
            }
        elif command in ("use_interface_cell", "map_isolation_cell"):
            for strategy in options.get("-strategy", names[:1]):
                upf["cells"][strategy] = {
                    "lib_cells": options["-lib_cells"],
                    "inst": [normal(i) for i in options.get("-inst", [])],
                }
    return upf


# Kit cell functions from the Liberty files

class Liberty:
    def __init__(self, files):
        self.files = files
        self.pending = list(files)
        self.texts = {}
        self.cells = {}

    def text(self, path):
        if path not in self.texts:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                self.texts[path] = handle.read()
        return self.texts[path]

    @staticmethod
    def block(text, start):
        depth = 0
        for brace in BRACE.finditer(text, start):
            depth += 1 if brace.group() == "{" else -1
            if depth == 0:
                return text[start:brace.end()]
        raise CheckError("unbalanced Liberty group")

    def cell(self, name):
        """A cell's pins and state, from the first file that holds it; files are indexed as they are needed."""
        while name not in self.cells and self.pending:
            path = self.pending.pop(0)
            text = self.text(path)
            for match in CELL_HEADER.finditer(text):
                self.cells.setdefault(match.group(1), (text, match.start()))
        entry = self.cells.setdefault(name, None)
        if isinstance(entry, tuple):
            self.cells[name] = self.parse_cell(self.block(*entry))
        return self.cells[name]

    def parse_cell(self, body):
        cell = {"outputs": {}, "inputs": [], "state": None}
        for match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            pin = self.block(body, match.start())
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin)
            if direction and direction.group(1) == "output":
                cell["outputs"][match.group(1)] = function.group(1) if function else None
            elif direction and direction.group(1) == "input":
                cell["inputs"].append(match.group(1))
        state = re.search(r"\b(ff|latch)\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{", body)
        if state:
            group = self.block(body, state.start())
            next_state = re.search(r"(next_state|data_in)\s*:\s*\"([^\"]*)\"", group)
            cell["state"] = {"kind": state.group(1), "true": state.group(2), "false": state.group(3),
                             "next": next_state.group(2) if next_state else None}
        return cell


def parse_function(text):
    """Liberty function to a nested tuple: ('var', n), ('const', v), ('not', e), ('and'|'or'|'xor', a, b)."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            inner = expression()
            take()
            node = inner
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def xor_term():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def and_term():
        node = xor_term()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")", "^")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, xor_term())
        return node

    def expression():
        node = and_term()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, and_term())
        return node

    return expression()


def evaluate_function(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        value = evaluate_function(node[1], values)
        return None if value is None else 1 - value
    left = evaluate_function(node[1], values)
    right = evaluate_function(node[2], values)
    if kind == "and":
        if left == 0 or right == 0:
            return 0
        return None if None in (left, right) else 1
    if kind == "or":
        if left == 1 or right == 1:
            return 1
        return None if None in (left, right) else 0
    return None if None in (left, right) else left ^ right


# Netlist

class Design:
    """The top module of a yosys JSON netlist: drivers and loads of every bit."""

    def __init__(self, data, liberty):
        self.data = data
        self.liberty = liberty
        self.module = data["modules"]["sge_top"]
        self.cells = self.module["cells"]
        self.drivers = {}
        self.loads = {}
        self.names = {}

        for name, port in self.module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                if port["direction"] == "input":
                    self.drivers[bit] = ("port", label, None, 0)
                else:
                    self.loads.setdefault(bit, []).append(("port", label, None, 0))

        for name, cell in self.cells.items():
            directions = self.directions(cell)
            for pin, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    if directions.get(pin) == "output":
                        self.drivers[bit] = ("cell", name, pin, index)
                    else:
                        self.loads.setdefault(bit, []).append(("cell", name, pin, index))

        for name, net in self.module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                self.names.setdefault(bit, []).append(label)

    def directions(self, cell):
        if "port_directions" in cell:
            return cell["port_directions"]
        definition = self.data["modules"].get(cell["type"])
        if definition:
            return {pin: port["direction"] for pin, port in definition["ports"].items()}
        return {}

    def net_label(self, bit):
        if isinstance(bit, str):
            return f"constant {bit}"
        labels = self.names.get(bit, [])
        return min(labels, key=len) if labels else f"net {bit}"

    def bit_of(self, name):
        if not hasattr(self, "nets"):
            self.nets = {normal(net_name): net["bits"] for net_name, net in self.module["netnames"].items()}
        name = normal(name)
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        if name in self.nets:
            return self.nets[name][0]
        if match and match.group(1) in self.nets and int(match.group(2)) < len(self.nets[match.group(1)]):
            return self.nets[match.group(1)][int(match.group(2))]
        raise CheckError(f"no net named {name}")

    # Cell kinds

    def kit_cell(self, cell):
        if cell["type"].startswith("$"):
            return None
        return self.liberty.cell(cell["type"])

    def is_buffer(self, cell, pin):
        """A buffer passes one input unchanged to the given output."""
        if cell["type"] in ("$buf", "$_BUF_", "$pos"):
            return True
        kit = self.kit_cell(cell)
        if not kit or kit["state"] or len(kit["inputs"]) != 1:
            return False
        return kit["outputs"].get(pin) == kit["inputs"][0]

    def is_sequential(self, cell):
        if SEQUENTIAL_RTL.match(cell["type"]):
            return True
        kit = self.kit_cell(cell)
        return bool(kit and kit["state"])

    def register_name(self, name, cell, pin, index):
        """A register's name as the RTL gives it: yosys's $driver$ prefix and the kit flop's suffix go."""
        base = normal(name)
        if base.startswith("$driver$"):
            base = base[len("$driver$"):]
            width = len(cell["connections"][pin])
            return base if width == 1 else f"{base}[{index}]"
        return base.split("$")[0]

    # Forward trace through buffers

    def sinks(self, bit, seen=None):
        seen = seen if seen is not None else set()
        found = []
        for load in self.loads.get(bit, []):
            kind, name, pin, index = load
            if kind == "cell":
                cell = self.cells[name]
                outputs = [p for p, d in self.directions(cell).items() if d == "output"]
                if len(outputs) == 1 and self.is_buffer(cell, outputs[0]) and (name, index) not in seen:
                    seen.add((name, index))
                    found.extend(self.sinks(cell["connections"][outputs[0]][index], seen))
                    continue
            found.append(load)
        return found

    # Function of a net over its leaves (registers, ports, constants)

    def leaves(self, bit, depth=0, found=None):
        found = found if found is not None else {}
        if isinstance(bit, str):
            return found
        if depth > 40:
            raise CheckError(f"logic cone of {self.net_label(bit)} deeper than 40 cells")
        driver = self.drivers.get(bit)
        if driver is None:
            found[("undriven", bit)] = self.net_label(bit)
            return found
        kind, name, pin, index = driver
        if kind == "port":
            found[("port", name)] = name
            return found
        cell = self.cells[name]
        if self.is_sequential(cell) or cell["type"] == SLICE_MODULE:
            found[("register", name, pin, index)] = self.register_name(name, cell, pin, index)
            return found
        for input_pin, bits in cell["connections"].items():
            if self.directions(cell).get(input_pin) == "input":
                for input_bit in bits:
                    self.leaves(input_bit, depth + 1, found)
        if len(found) > 8:
            raise CheckError(f"logic cone of {self.net_label(bit)} has more than 8 inputs")
        return found

    def value(self, bit, assignment):
        """Value of a net for one assignment of its leaves (by leaf name)."""
        if isinstance(bit, str):
            return {"0": 0, "1": 1}.get(bit)
        kind, name, pin, index = self.drivers.get(bit, ("undriven", None, None, 0))
        if kind == "undriven":
            return None
        if kind == "port":
            return assignment[name]
        cell = self.cells[name]
        if self.is_sequential(cell) or cell["type"] == SLICE_MODULE:
            stored = assignment[self.register_name(name, cell, pin, index)]
            return self.register_output(cell, pin, stored)
        inputs = {p: [self.value(b, assignment) for b in bits]
                  for p, bits in cell["connections"].items() if self.directions(cell).get(p) == "input"}
        return self.cell_output(cell, pin, index, inputs)

    def register_output(self, cell, pin, stored):
        kit = self.kit_cell(cell)
        if not kit:
            return stored
        state = kit["state"]
        # A kit flop may keep the complement of its D input in its state variable.
        data_pin = next((p for p in kit["inputs"] if p in ("D", "d")), None)
        polarity = 1
        if state["next"] and data_pin:
            inputs = {p: 0 for p in kit["inputs"]}
            inputs[data_pin] = 1
            polarity = evaluate_function(parse_function(state["next"]), inputs)
        true_value = stored if polarity == 1 else 1 - stored
        values = {state["true"]: true_value, state["false"]: 1 - true_value}
        return evaluate_function(parse_function(kit["outputs"][pin]), values)

    def cell_output(self, cell, pin, index, inputs):
        kind = cell["type"]
        kit = self.kit_cell(cell)
        if kit:
            function = kit["outputs"].get(pin)
            if not function:
                raise CheckError(f"no function for {kind} pin {pin}")
            return evaluate_function(parse_function(function), {p: v[0] for p, v in inputs.items()})

        a = inputs.get("A", [])
        b = inputs.get("B", [])

        def reduce_or(values):
            return 1 if 1 in values else (None if None in values else 0)

        def reduce_and(values):
            return 0 if 0 in values else (None if None in values else 1)

        def invert(value):
            return None if value is None else 1 - value

        if kind in ("$buf", "$pos", "$_BUF_"):
            return a[index]
        if kind in ("$not", "$_NOT_"):
            return invert(a[index])
        if kind in ("$and", "$_AND_"):
            return reduce_and([a[index], b[index]])
        if kind in ("$or", "$_OR_"):
            return reduce_or([a[index], b[index]])
        if kind in ("$xor", "$_XOR_"):
            return None if None in (a[index], b[index]) else a[index] ^ b[index]
        if kind in ("$reduce_or", "$reduce_bool"):
            return reduce_or(a)
        if kind == "$reduce_and":
            return reduce_and(a)
        if kind == "$logic_not":
            return invert(reduce_or(a))
        if kind == "$logic_and":
            return reduce_and([reduce_or(a), reduce_or(b)])
        if kind == "$logic_or":
            return reduce_or([reduce_or(a), reduce_or(b)])
        if kind in ("$mux", "$_MUX_"):
            select = inputs["S"][0]
            return None if select is None else (b[index] if select else a[index])
        raise CheckError(f"cannot evaluate a {kind} cell")

    def table(self, bit, names):
        """Truth table of a net over the named leaves."""
        rows = []
        for number in range(1 << len(names)):
            assignment = {name: (number >> position) & 1 for position, name in enumerate(names)}
            rows.append(self.value(bit, assignment))
        return rows


def load_design(json_path, liberty):
    with open(json_path) as handle:
        return Design(json.load(handle), liberty)


# Elaboration

def libraries():
    result = subprocess.run(["tclsh"], input=LIBRARY_LISTER, cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(f"the kit's libraries are not found: {result.stderr.strip()}")
    return result.stdout.split()


def elaborate(design_file, netlist, build, libs):
    """Writes the top as yosys JSON: the RTL elaborated with the slices as black boxes, or the netlist."""
    files = json.loads((ROOT / design_file).read_text())["files"]
    script = [f"read_liberty -lib {lib}" for lib in libs]
    script.append("read_slang --ignore-assertions --top sge_top --blackboxed-module sge_slice " + " ".join(files))
    if netlist:
        # The RTL gives the black box its ports; the netlist then replaces the top.
        # yosys refuses an instance named like a net, which placement's buffer trees make, so those are renamed.
        readable = build / "netlist.v"
        run([sys.executable, str(ROOT / "tb/scan/prepare_netlist.py"), str(netlist), str(readable)],
            log=build / "prepare_netlist.log")
        script.append("delete sge_top")
        script.append(f"read_verilog {readable}")
    script.append("hierarchy -top sge_top")
    target = build / ("netlist.json" if netlist else "rtl.json")
    script.append(f"write_json {target}")
    (build / "elaborate.ys").write_text("\n".join(script) + "\n")
    run(["yosys", "-q", "-s", str(build / "elaborate.ys")], log=build / "elaborate.log")
    return target


# Negative cases

def mutate(data_path, upf, case, build, liberty):
    """Applies a case's change to copies of the netlist and the UPF model."""
    change = case["change"]
    data = json.loads(Path(data_path).read_text())
    module = data["modules"]["sge_top"]
    cells = {normal(name): name for name in module["cells"]}

    if "remove_clamp" in change:
        name = cells[normal(change["remove_clamp"])]
        cell = module["cells"].pop(name)
        output = cell["connections"]["Y"][0]
        data_bit = cell["connections"]["A"][0]
        for other in module["cells"].values():
            for pin, bits in other["connections"].items():
                other["connections"][pin] = [data_bit if bit == output else bit for bit in bits]
        for group in ("ports", "netnames"):
            for entry in module[group].values():
                entry["bits"] = [data_bit if bit == output else bit for bit in entry["bits"]]

    if "enable_from" in change:
        # The named register's output, found by its RTL name, as a netlist keeps no net names
        name = cells[normal(change["enable_from"]["clamp"])]
        register = normal(change["enable_from"]["register"])
        design = Design(data, liberty)
        bits = [bit for bit, (kind, cell_name, pin, index) in design.drivers.items()
                if kind == "cell" and design.is_sequential(design.cells[cell_name])
                and design.register_name(cell_name, design.cells[cell_name], pin, index) == register]
        if not bits:
            raise CheckError(f"the case names no register {register}")
        module["cells"][name]["connections"]["B"] = [bits[0]]

    upf = copy.deepcopy(upf)
    if "unname_clamp" in change:
        target = normal(change["unname_clamp"])
        for cells_entry in upf["cells"].values():
            cells_entry["inst"] = [inst for inst in cells_entry["inst"] if inst != target]

    path = build / f"case_{case['name']}.json"
    path.write_text(json.dumps(data))
    return path, upf


# The check

def check(design, reference, upf, report):
    failures = []

    def fail(text):
        failures.append(text)
        report(f"FAIL  {text}")

    # Domains
    slices = {normal(name) for name, cell in design.cells.items() if cell["type"] == SLICE_MODULE}
    switched = set(upf["domains"].get(SLICE_DOMAIN, []))
    if slices != switched:
        fail(f"{SLICE_DOMAIN} holds {sorted(switched)}, the design's {SLICE_MODULE} instances are {sorted(slices)}")

    # Strategies by element, and the enable each one names, as a function on the RTL
    by_element = {}
    for strategy_name, strategy in upf["strategies"].items():
        for element in strategy["elements"]:
            if element in by_element:
                fail(f"{element} is in {by_element[element]} and {strategy_name}")
            by_element[element] = strategy_name

    enables = {}
    for strategy_name, strategy in upf["strategies"].items():
        if strategy["none"]:
            continue
        if strategy["location"] != "parent" or strategy["domain"] != SLICE_DOMAIN:
            fail(f"{strategy_name} is not a {SLICE_DOMAIN} strategy at the parent")
        enables[strategy_name] = sorted(reference.leaves(reference.bit_of(strategy["signal"])).values())

    named = {}
    for strategy_name, entry in upf["cells"].items():
        for inst in entry["inst"]:
            named[inst] = strategy_name
    used = {}
    counts = {"clamped": 0, "chain": 0, "unloaded": 0}

    for slice_name in sorted(slices):
        cell = design.cells[next(n for n in design.cells if normal(n) == slice_name)]
        for port, bits in cell["connections"].items():
            if design.directions(cell).get(port) != "output":
                continue
            element = f"{slice_name}.{port}"
            strategy_name = by_element.get(element)
            for index, bit in enumerate(bits):
                label = f"{slice_name}/{port}" + (f"[{index}]" if len(bits) > 1 else "")
                sinks = design.sinks(bit)
                if strategy_name is None:
                    fail(f"{label}: in no isolation strategy")
                    continue
                strategy = upf["strategies"][strategy_name]

                if strategy["none"]:
                    outside = [s for s in sinks if not (s[0] == "cell" and normal(s[1]) in switched)]
                    if outside:
                        fail(f"{label}: {strategy_name} has no isolation, but it reaches "
                             f"{', '.join(s[1] + ('/' + s[2] if s[2] else '') for s in outside)}")
                        continue
                    kind = "chain" if sinks else "unloaded"
                    counts[kind] += 1
                    destination = ", ".join(f"{s[1]}/{s[2]}[{s[3]}]" for s in sinks) or "no load"
                    report(f"      {label:34} {strategy_name:13} {destination}")
                    continue

                clamps = [s for s in sinks if s[0] == "cell" and normal(s[1]) in named]
                other = [s for s in sinks if s not in clamps]
                if not sinks:
                    fail(f"{label}: no load in the top, where {strategy_name} asks for a clamp")
                    continue
                if other:
                    fail(f"{label}: reaches {', '.join(s[1] + ('/' + s[2] if s[2] else '') for s in other)} "
                         f"without a clamp that the UPF names")
                    continue
                if len({s[1] for s in clamps}) != 1:
                    fail(f"{label}: passes {len(clamps)} clamps")
                    continue

                clamp_name, data_pin = clamps[0][1], clamps[0][2]
                clamp = design.cells[clamp_name]
                if named[normal(clamp_name)] != strategy_name:
                    fail(f"{label}: clamp {clamp_name} belongs to {named[normal(clamp_name)]}, not {strategy_name}")
                    continue
                if normal(clamp_name) in used:
                    fail(f"{label}: clamp {clamp_name} also clamps {used[normal(clamp_name)]}")
                    continue
                used[normal(clamp_name)] = label
                if clamp["type"] not in upf["cells"][strategy_name]["lib_cells"]:
                    fail(f"{label}: clamp {clamp_name} is a {clamp['type']}, not a cell that the UPF lists "
                         f"({', '.join(upf['cells'][strategy_name]['lib_cells'])})")
                    continue

                # Exactly one clamp: the clamped net feeds no other clamp
                output_pin = next(p for p, d in design.directions(clamp).items() if d == "output")
                behind = [s for s in design.sinks(clamp["connections"][output_pin][0])
                          if s[0] == "cell" and normal(s[1]) in named]
                if behind:
                    fail(f"{label}: clamp {clamp_name} feeds clamp {behind[0][1]}")
                    continue

                # Enable: the same function as the UPF's isolation signal on the RTL
                enable_pins = [p for p, d in design.directions(clamp).items() if d == "input" and p != data_pin]
                if len(enable_pins) != 1:
                    fail(f"{label}: clamp {clamp_name} has {len(enable_pins)} enable pins")
                    continue
                enable_bit = clamp["connections"][enable_pins[0]][0]
                try:
                    found = sorted(design.leaves(enable_bit).values())
                    inputs = sorted(set(enables[strategy_name]) | set(found))
                    table = design.table(enable_bit, inputs)
                    wanted = reference.table(reference.bit_of(strategy["signal"]), inputs)
                except (CheckError, KeyError) as error:
                    fail(f"{label}: enable of {clamp_name} unreadable ({error})")
                    continue
                if table != wanted:
                    fail(f"{label}: clamp {clamp_name} is enabled by {design.net_label(enable_bit)} "
                         f"(from {', '.join(found)}), not by {strategy['signal']}")
                    continue

                # Clamp value with the enable active, and a transparent clamp with it inactive
                active = 0 if strategy["sense"] == "low" else 1
                kit = design.liberty.cell(clamp["type"])
                function = parse_function(kit["outputs"][output_pin])
                closed = {evaluate_function(function, {data_pin: data, enable_pins[0]: active}) for data in (0, 1)}
                transparent = all(evaluate_function(function, {data_pin: data, enable_pins[0]: 1 - active}) == data
                                  for data in (0, 1))
                if closed != {int(strategy["clamp"])} or not transparent:
                    fail(f"{label}: clamp {clamp_name} gives {sorted(closed)} when isolated, "
                         f"not the UPF's {strategy['clamp']}")
                    continue

                counts["clamped"] += 1
                report(f"      {label:34} {strategy_name:13} {clamp_name}")

    present = {normal(name) for name in design.cells}
    for inst, strategy_name in sorted(named.items()):
        if inst not in present:
            fail(f"{strategy_name} names {inst}, which is not in the design")
        elif inst not in used:
            fail(f"{strategy_name} names {inst}, which clamps no slice output")

    return failures, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--upf", default="upf/sge_top.upf")
    parser.add_argument("--design", default="designs/sge_top.json", help="design file with the RTL file list")
    parser.add_argument("--netlist", help="synthesised, placed or routed netlist of the top, the slices as instances")
    parser.add_argument("--case", help="negative case from tests/cases: the check must fail as the case says")
    parser.add_argument("--build", default="build/iso/clamps")
    arguments = parser.parse_args()

    build = ROOT / arguments.build
    build.mkdir(parents=True, exist_ok=True)
    case = json.loads((ROOT / arguments.case).read_text()) if arguments.case else None

    try:
        liberty = Liberty(libraries())
        upf = read_upf(ROOT / arguments.upf, build)
        reference = load_design(elaborate(arguments.design, None, build, liberty.files), liberty)
        design = reference
        source = "RTL"
        if arguments.netlist:
            design = load_design(elaborate(arguments.design, ROOT / arguments.netlist, build, liberty.files), liberty)
            source = arguments.netlist
        if case:
            design_path = build / ("netlist.json" if arguments.netlist else "rtl.json")
            mutated, upf = mutate(design_path, upf, case, build, liberty)
            design = load_design(mutated, liberty)
            source = f"{source} with case {case['name']}"
    except CheckError as error:
        print(f"CLAMP CHECK FAIL: {error}")
        return 1

    print(f"Clamp check of sge_top ({source}) against {arguments.upf}")
    lines = []
    failures, counts = check(design, reference, upf, lines.append)
    if not case:
        print("\n".join(lines))

    summary = (f"{counts['clamped']} clamped bits, {counts['chain']} chain bits between slices, "
               f"{counts['unloaded']} bits without load, {len(failures)} failures")

    if case:
        missing = [text for text in case["expect"] if not any(text in failure for failure in failures)]
        for failure in failures:
            print(f"FAIL  {failure}")
        if failures and not missing:
            print(f"CASE PASS {case['name']}: the check fails as expected ({summary})")
            return 0
        print(f"CASE FAIL {case['name']}: expected failures {missing or case['expect']} ({summary})")
        return 1

    if failures:
        print(f"CLAMP CHECK FAIL: {summary}")
        return 1
    print(f"CLAMP CHECK PASS: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
