#!/usr/bin/env python3
"""Compares the net capacitance of two SPEF files of one layout, net by net."""
import argparse
import statistics
import sys


def load(path):
    names = {}
    total = {}
    coupling = {}
    net = None
    in_map = False
    in_cap = False
    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                if line.startswith("*") and not line.startswith(("*PORTS", "*D_NET", "*POWER", "*GROUND")):
                    key, name = line.split(None, 1)
                    names[key] = name.strip()
                    continue
                if not line.strip():
                    continue
                in_map = False
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3:
                    sys.exit("compare_spef: unparsed line in %s: %s" % (path, line.strip()))
                net = names.get(fields[1], fields[1])
                total[net] = float(fields[2])
                coupling[net] = 0.0
                in_cap = False
                continue
            if line.startswith("*CAP"):
                in_cap = True
                continue
            if line.startswith(("*RES", "*CONN", "*END")):
                in_cap = False
                continue
            if net is not None and in_cap:
                fields = line.split()
                if len(fields) == 4:
                    coupling[net] += float(fields[3])
    if not total:
        sys.exit("compare_spef: no net in %s" % path)
    return total, coupling


def summary(label, nets, first, second):
    if not nets:
        return "%-34s none" % label
    ratios = sorted(second[net] / first[net] for net in nets)
    return "%-34s %6d  %8.3f  %8.3f  %6.3f  %6.3f  %6.3f" % (
        label, len(nets), sum(first[net] for net in nets), sum(second[net] for net in nets),
        statistics.median(ratios), ratios[len(ratios) // 10], ratios[9 * len(ratios) // 10])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first", help="SPEF read as the reference")
    parser.add_argument("second")
    parser.add_argument("--min-ff", type=float, default=0.01, help="nets below this total are left out")
    args = parser.parse_args()

    first, _ = load(args.first)
    second, second_coupling = load(args.second)
    common = [net for net in first if net in second and first[net] * 1e3 >= args.min_ff]
    if not common:
        sys.exit("compare_spef: the two files share no net")
    missing = len(first) - sum(1 for net in first if net in second)

    tree = [net for net in common if net.startswith("clknet_")]
    print("nets: %d and %d, %d in both at %.3f fF or more, %d of the first missing from the second" % (
        len(first), len(second), len(common), args.min_ff, missing))
    print("coupling share of the second: %.1f%%" % (
        100.0 * sum(second_coupling[net] for net in common) / sum(second[net] for net in common)))
    print("%-34s %6s  %8s  %8s  %6s  %6s  %6s" % ("group", "nets", "first pF", "second pF", "median", "p10", "p90"))
    print(summary("all", common, first, second))
    print(summary("clock tree (clknet_*)", tree, first, second))
    print(summary("clock tree, 15 fF or more", [net for net in tree if first[net] >= 0.015], first, second))
    print(summary("clock tree, under 5 fF", [net for net in tree if first[net] < 0.005], first, second))
    print(summary("other nets, 15 fF or more", [net for net in common if net not in tree and first[net] >= 0.015],
                  first, second))
    print(summary("other nets, under 2 fF", [net for net in common if net not in tree and first[net] < 0.002],
                  first, second))


if __name__ == "__main__":
    main()
