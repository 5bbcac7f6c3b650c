"""Copy of a Verilog netlist whose top module lacks the given output ports."""

import argparse
import re


def header_end(lines, start):
    for index in range(start, len(lines)):
        if ");" in lines[index]:
            return index
    raise SystemExit(f"no end of the module header after line {start + 1}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as file:
        lines = file.readlines()

    start = next(
        (index for index, line in enumerate(lines) if re.match(rf"\s*module\s+\\?{re.escape(args.top)}\b", line)),
        None,
    )
    if start is None:
        raise SystemExit(f"no module {args.top} in {args.netlist}")
    end = header_end(lines, start)

    # Port list
    header = "".join(lines[start:end + 1])
    open_at = header.index("(")
    close_at = header.rindex(")")
    names = [name.strip() for name in header[open_at + 1:close_at].split(",")]
    kept = [name for name in names if name not in args.port]
    missing = set(args.port) - set(names)
    if missing:
        raise SystemExit(f"{args.top} has no port {', '.join(sorted(missing))}")
    header = header[:open_at + 1] + ",\n    ".join(kept) + header[close_at:]

    # Declarations become wires, so the nets stay inside the module.
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)(\S+)\s*;")
    dropped = set()
    body = lines[end + 1:]
    for index, line in enumerate(body):
        if re.match(r"\s*endmodule\b", line):
            break
        match = declaration.match(line)
        if match and match.group(3) in args.port:
            body[index] = f"{match.group(1)}wire{match.group(2)}{match.group(3)};\n"
            dropped.add(match.group(3))
    if dropped != set(args.port):
        raise SystemExit(f"no output declaration of {', '.join(sorted(set(args.port) - dropped))}")

    with open(args.output, "w") as file:
        file.writelines(lines[:start])
        file.write(header + "\n" if not header.endswith("\n") else header)
        file.writelines(body)


if __name__ == "__main__":
    main()
