#!/usr/bin/env python3
"""Writes the register, port and clamp lists of the isolation bench from the elaborated RTL or the top's netlist."""

import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

from check_clamps import Liberty, elaborate as elaborate_top, libraries, load_design, normal, read_upf, run  # noqa: E402

REGISTERS = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce", "$dffsr",
             "$dffsre"}
UNRESET_REGISTERS = {"$dff", "$dffe"}
CONTROL_OUTPUT = re.compile(r"(valid|ready|last|irq|pslverr)$")
MACRO = re.compile(r"^fake(ram7?|regfile)_(\d+)x(\d+)$")
SLICES = ("u_slice0", "u_slice1", "u_slice2", "u_slice3")

# Netlist registers: yosys's cell kind stays in the instance name. Those without reset hold data.
UNRESET_NETLIST = re.compile(r"\$_DFFE?_[PN]{1,2}_$")
ISOLATION_STRATEGY = "ISO_SW"


def elaborate(top, files, libs, build):
    """yosys JSON of one level; the top holds the slices as black boxes."""
    boxes = "--blackboxed-module sge_slice " if top == "sge_top" else ""
    script = [f"read_liberty -lib {lib}" for lib in libs]
    script.append(f"read_slang --ignore-assertions --top {top} {boxes}" + " ".join(files))
    script.append(f"write_json {build / (top + '.json')}")
    (build / f"{top}.ys").write_text("\n".join(script) + "\n")
    run(["yosys", "-q", "-s", str(build / f"{top}.ys")], log=build / f"{top}.log")
    return json.loads((build / (top + ".json")).read_text())["modules"][top]


def state(module):
    """Registers, register arrays and SRAM models of one level, as hierarchical names."""
    registers = sorted({name[len("$driver$"):] for name, cell in module["cells"].items()
                        if cell["type"] in REGISTERS and name.startswith("$driver$")})
    unnamed = [name for name, cell in module["cells"].items()
               if cell["type"] in REGISTERS and not name.startswith("$driver$")]
    if unnamed:
        raise SystemExit(f"registers without a name: {unnamed[:5]}")
    arrays = sorted((name, memory["size"]) for name, memory in module.get("memories", {}).items())
    macros = []
    for name, cell in sorted(module["cells"].items()):
        match = MACRO.match(cell["type"])
        if match:
            output = "rdata_out" if match.group(1) == "regfile" else "rd_out"
            macros.append((name, int(match.group(2)), output))
    return registers, arrays, macros


def deposit(prefix, registers, arrays, macros, value):
    """Statements that load every register, array word and SRAM word below prefix with value."""
    forces = []
    releases = []
    for name in registers:
        forces.append(f"    force {prefix}.{name} = type({prefix}.{name})'('{value});")
        releases.append(f"    release {prefix}.{name};")
    for name, size in arrays:
        for index in range(size):
            path = f"{prefix}.{name}[{index}]"
            forces.append(f"    force {path} = type({path})'('{value});")
            releases.append(f"    release {path};")
    lines = forces + releases
    for name, words, output in macros:
        path = f"{prefix}.{name}"
        lines.append(f"    force {path}.{output} = '{value};")
        lines.append(f"    release {path}.{output};")
        lines.append(f"    for (int word = 0; word < {words}; word++) begin")
        lines.append(f"      {path}.mem[word] = '{value};")
        lines.append("    end")
    return lines


def reference(name):
    """A netlist instance as the bench names it: an escaped identifier where the name needs one."""
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return f"dut.{name}"
    return f"dut.\\{name} "


def netlist_lists(netlist, design_file, libs, build):
    """Isolation register, sequential cells, SRAMs, clamps and outputs of the top's netlist."""
    liberty = Liberty(libs)
    design = load_design(elaborate_top(design_file, netlist, build, libs), liberty)
    upf = read_upf(ROOT / "upf/sge_top.upf", build)

    registers = []
    macros = []
    for name, cell in sorted(design.cells.items()):
        kind = cell["type"]
        match = MACRO.match(kind)
        if match:
            output = "rdata_out" if match.group(1) == "regfile" else "rd_out"
            macros.append((name, int(match.group(2)), output))
        elif kind == "sge_slice":
            continue
        elif liberty.cell(kind) is None:
            raise SystemExit(f"{name}: no Liberty cell {kind}")
        elif kind.startswith("ICG"):
            registers.append((name, "enable_latch", None, True))
        elif design.is_sequential(cell):
            outputs = list(liberty.cell(kind)["outputs"])
            if len(outputs) != 1:
                raise SystemExit(f"{name}: {kind} has outputs {outputs}")
            zero = design.register_output(cell, outputs[0], 0)
            registers.append((name, outputs[0], zero, not UNRESET_NETLIST.search(name)))

    # The UPF's isolation signal, a register of the top
    strategy = upf["strategies"][ISOLATION_STRATEGY]
    active = 0 if strategy["sense"] == "low" else 1
    drivers = [(name, pin) for name, pin, _, _ in registers
               if design.register_name(name, design.cells[name], pin, 0) == strategy["signal"]]
    if len(drivers) != 1:
        raise SystemExit(f"{len(drivers)} netlist registers hold {strategy['signal']}")
    name, pin = drivers[0]
    isolation = (reference(name) + f".{pin}", design.register_output(design.cells[name], pin, active))

    # Every clamp that the UPF names; the bench fails on those missing.
    cells = {normal(name): name for name in design.cells}
    clamps = []
    missing = []
    for entry in upf["cells"].values():
        for inst in entry["inst"]:
            if inst not in cells:
                print(f"the netlist has no clamp {inst}")
                missing.append(inst)
                continue
            cell = design.cells[cells[inst]]
            output = next(pin for pin, direction in design.directions(cell).items() if direction == "output")
            clamps.append((cells[inst], output))

    outputs = [name for name, port in design.module["ports"].items() if port["direction"] == "output"]
    return isolation, registers, macros, sorted(clamps), missing, outputs


def netlist_top_lines(netlist, design_file, libs, build):
    """The bench's top lists from a netlist: every sequential cell is a register."""
    signal, registers, macros, clamps, missing, outputs = netlist_lists(netlist, design_file, libs, build)
    isolation = ["function automatic bit isolation_on();",
                 f"  return {signal[0]} === 1'b{signal[1]};",
                 "endfunction", ""]

    # Clock-gate latches load while the clock is low, so they take no start value.
    lines = ["task automatic top_state_zero();"]
    forces = [f"    force {reference(name)}.{pin} = 1'b{zero};" for name, pin, zero, _ in registers if zero is not None]
    releases = [f"    release {reference(name)}.{pin};" for name, pin, zero, _ in registers if zero is not None]
    lines += forces + releases
    for name, words, output in macros:
        path = reference(name)
        lines += [f"    force {path}.{output} = '0;", f"    release {path}.{output};",
                  f"    for (int word = 0; word < {words}; word++) begin", f"      {path}.mem[word] = '0;", "    end"]
    lines += ["endtask", ""]

    items = [(f"{name}.{pin}", f"{reference(name)}.{pin}", control) for name, pin, _, control in registers]
    for name, words, output in macros:
        items.append((f"{name}.{output}", f"{reference(name)}.{output}", False))
        items += [(f"{name}.mem[{word}]", f"{reference(name)}.mem[{word}]", False) for word in range(words)]
    items += [(name, f"dut.{name}", bool(CONTROL_OUTPUT.search(name))) for name in outputs]

    lines += [f"localparam int TOP_ITEMS = {len(items)};", "",
              "function automatic void top_unknown(ref bit unknown [TOP_ITEMS]);"]
    lines += [f"  unknown[{index}] = $isunknown({expression});" for index, (_, expression, _) in enumerate(items)]
    lines += ["endfunction", ""]
    lines += item_tables([(name, control) for name, _, control in items])

    lines += ["function automatic int clamps_open(input bit show);", "  int count;", "  count = 0;"]
    for name, output in clamps:
        lines.append(f"  count += note({reference(name)}.{output} !== 1'b0, \"{name}\", show);")
    lines += ["  return count;", "endfunction", ""]

    counts = {"TOP_REGISTERS": len(registers), "TOP_CONTROL_ITEMS": sum(control for _, _, control in items),
              "TOP_ARRAY_WORDS": 0, "TOP_SRAMS": len(macros), "TOP_OUTPUTS": len(outputs), "CLAMPS": len(clamps),
              "CLAMPS_MISSING": len(missing)}
    return isolation, lines, counts


def item_tables(items):
    """Names and control flags of the checked items."""
    lines = ["string top_item_names [TOP_ITEMS] = '{"]
    lines += [f"  \"{name}\"," for name, _ in items[:-1]] + [f"  \"{items[-1][0]}\"", "};", ""]

    flags = [str(int(control)) for _, control in items]
    lines.append("bit top_item_control [TOP_ITEMS] = '{")
    lines += ["  " + ", ".join(flags[start:start + 40]) + ("," if start + 40 < len(flags) else "")
              for start in range(0, len(flags), 40)]
    lines += ["};", ""]
    return lines


def rtl_top_lines(top):
    """The bench's top lists from the elaborated RTL."""
    top_registers, top_arrays, top_macros = state(top)
    top_kinds = {name[len("$driver$"):]: cell["type"] for name, cell in top["cells"].items()
                 if name.startswith("$driver$")}
    top_outputs = [name for name, port in top["ports"].items() if port["direction"] == "output"]
    clamps = sorted(name for name, cell in top["cells"].items() if cell["type"] == "AND2x2_ASAP7_75t_R"
                    and name.startswith("u_iso."))

    # The UPF's isolation signal
    isolation = ["function automatic bit isolation_on();",
                 "  return dut.u_pwr.iso_n === 1'b0;",
                 "endfunction", ""]

    # The top starts from zero, so that every unknown in it comes from a slice
    lines = ["task automatic top_state_zero();"]
    lines += deposit("dut", top_registers, top_arrays, top_macros, "0")
    lines += ["endtask", ""]

    # Unknown top registers, array words, SRAM words and outputs, one item each
    # Control items are registers with a reset and the valid, ready, last and interrupt outputs.
    items = [(name, top_kinds[name] not in UNRESET_REGISTERS) for name in top_registers]
    items += [(f"{name}[{word}]", False) for name, size in top_arrays for word in range(size)]
    for name, words, output in top_macros:
        items.append((f"{name}.{output}", False))
        items += [(f"{name}.mem[{word}]", False) for word in range(words)]
    items += [(name, bool(CONTROL_OUTPUT.search(name))) for name in top_outputs]

    lines += [f"localparam int TOP_ITEMS = {len(items)};", "",
              "function automatic void top_unknown(ref bit unknown [TOP_ITEMS]);"]
    index = 0
    for name in top_registers:
        lines.append(f"  unknown[{index}] = $isunknown(dut.{name});")
        index += 1
    for name, size in top_arrays:
        lines += [f"  for (int word = 0; word < {size}; word++) begin",
                  f"    unknown[{index} + word] = $isunknown(dut.{name}[word]);",
                  "  end"]
        index += size
    for name, words, output in top_macros:
        lines.append(f"  unknown[{index}] = $isunknown(dut.{name}.{output});")
        lines += [f"  for (int word = 0; word < {words}; word++) begin",
                  f"    unknown[{index + 1} + word] = $isunknown(dut.{name}.mem[word]);",
                  "  end"]
        index += 1 + words
    for name in top_outputs:
        lines.append(f"  unknown[{index}] = $isunknown(dut.{name});")
        index += 1
    lines += ["endfunction", ""]
    lines += item_tables(items)

    # Clamp outputs that are not 0 (scan_mode is 0 in this bench)
    lines += ["function automatic int clamps_open(input bit show);", "  int count;", "  count = 0;"]
    for name in clamps:
        lines.append(f"  count += note(dut.{name}.Y !== 1'b0, \"{name}\", show);")
    lines += ["  return count;", "endfunction", ""]

    counts = {"TOP_REGISTERS": len(top_registers), "TOP_CONTROL_ITEMS": sum(control for _, control in items),
              "TOP_ARRAY_WORDS": sum(size for _, size in top_arrays), "TOP_SRAMS": len(top_macros),
              "TOP_OUTPUTS": len(top_outputs), "CLAMPS": len(clamps), "CLAMPS_MISSING": 0}
    return isolation, lines, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="designs/sge_top.json")
    parser.add_argument("--netlist", help="netlist of the top, with the slices as instances of sge_slice")
    parser.add_argument("--out", default="build/iso/iso_design.svh")
    arguments = parser.parse_args()

    out = ROOT / arguments.out
    build = out.parent / "elaboration"
    build.mkdir(parents=True, exist_ok=True)
    files = json.loads((ROOT / arguments.design).read_text())["files"]
    libs = libraries()

    if arguments.netlist:
        isolation, top_lines, counts = netlist_top_lines(ROOT / arguments.netlist, arguments.design, libs, build)
        source = f"the RTL and {arguments.netlist}"
    else:
        isolation, top_lines, counts = rtl_top_lines(elaborate("sge_top", files, libs, build))
        source = "the RTL"
    slice_module = elaborate("sge_slice", files, libs, build)

    slice_registers, slice_arrays, slice_macros = state(slice_module)
    slice_outputs = [name for name, port in slice_module["ports"].items() if port["direction"] == "output"]

    lines = [f"// Generated by tb/iso/gen_iso_lists.py from {source}; do not edit.", ""]
    lines += isolation

    # Rail off: every slice register and SRAM word unknown, every slice output unknown
    lines.append("task automatic slices_unpowered();")
    for slice_name in SLICES:
        lines += deposit(f"dut.{slice_name}", slice_registers, slice_arrays, slice_macros, "x")
    for slice_name in SLICES:
        for port in slice_outputs:
            lines.append(f"    force dut.{slice_name}.{port} = 'x;")
    lines += ["endtask", ""]

    lines.append("task automatic slices_powered();")
    for slice_name in SLICES:
        for port in slice_outputs:
            lines.append(f"    release dut.{slice_name}.{port};")
    lines += ["endtask", ""]

    lines += top_lines

    lines += [f"localparam int {name} = {counts[name]};"
              for name in ("TOP_REGISTERS", "TOP_CONTROL_ITEMS", "TOP_ARRAY_WORDS", "TOP_SRAMS", "TOP_OUTPUTS")]
    lines += [f"localparam int SLICE_REGISTERS = {len(slice_registers)};",
              f"localparam int SLICE_ARRAY_WORDS = {sum(size for _, size in slice_arrays)};",
              f"localparam int SLICE_SRAMS = {len(slice_macros)};",
              f"localparam int CLAMPS = {counts['CLAMPS']};",
              f"localparam int CLAMPS_MISSING = {counts['CLAMPS_MISSING']};"]

    out.write_text("\n".join(lines) + "\n")
    print(f"{out.relative_to(ROOT)}: {counts['TOP_REGISTERS']} top registers, {len(slice_registers)} slice registers, "
          f"{counts['CLAMPS']} clamps")


if __name__ == "__main__":
    main()
