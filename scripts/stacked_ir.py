"""Stacked static IR drop per rail: the top's drop at each slice's supply pins plus the slice's own worst drop."""

import argparse
import csv
import math
import os
import sys
import tomllib

# The slice's rails, and which of them is ground
RAILS = ("VDD_SW", "VSS")
GROUND = {"VSS"}
INSTANCES = ("u_slice0", "u_slice1", "u_slice2", "u_slice3")

# Supply at the typical corner that sign-off's power check uses, unless the limits set power.volts
SUPPLY_V = 0.7

# Voltages may stray this far past the rails before a file counts as malformed (V)
SLACK_V = 1e-6


class InputError(Exception):
    pass


def read_limits(path):
    """The drop limit in percent and each rail's supply in volts."""
    if not os.path.isfile(path):
        raise InputError(f"{path}: no limits file")
    with open(path, "rb") as handle:
        try:
            limits = tomllib.load(handle)
        except tomllib.TOMLDecodeError as error:
            raise InputError(f"{path}: {error}") from None
    percent = limits.get("limits", {}).get("ir_drop_pct")
    if not isinstance(percent, (int, float)) or not 0 < percent < 100:
        raise InputError(f"{path}: [limits] ir_drop_pct is missing or not a share in percent")
    volts = limits.get("power", {}).get("volts", {})
    supplies = {}
    for rail in RAILS:
        supply = volts.get(rail, SUPPLY_V)
        if not isinstance(supply, (int, float)) or supply <= 0:
            raise InputError(f"{path}: power.volts.{rail} is not a voltage")
        supplies[rail] = float(supply)
    return float(percent), supplies


def read_voltages(path, rail, supply):
    """(instance, drop in V, x, y) of each row of a voltage file. Lines that start with # are comments."""
    if not os.path.isfile(path):
        raise InputError(f"{path}: no voltage file")
    with open(path, newline="") as handle:
        numbered = [(number, line) for number, line in enumerate(handle, 1) if not line.startswith("#")]
    reader = csv.DictReader(line for _, line in numbered)
    if not reader.fieldnames or not {"Instance", "Voltage"} <= {name.strip() for name in reader.fieldnames}:
        raise InputError(f"{path}: the header has no Instance and Voltage columns")

    rows = []
    for row in reader:
        number = numbered[reader.line_num - 1][0]
        row = {key.strip(): (value or "").strip() for key, value in row.items() if key is not None}
        instance = row.get("Instance", "").replace("\\", "")
        try:
            volts = float(row.get("Voltage", ""))
        except ValueError:
            raise InputError(f"{path}:{number}: voltage {row.get('Voltage')!r} is not a number") from None
        if not instance or not math.isfinite(volts):
            raise InputError(f"{path}:{number}: no instance or no finite voltage")
        if not -SLACK_V <= volts <= supply + SLACK_V:
            raise InputError(f"{path}:{number}: {volts} V lies outside 0 to {supply} V")
        drop = volts if rail in GROUND else supply - volts
        rows.append((instance, drop, row.get("X location", "?"), row.get("Y location", "?")))
    if not rows:
        raise InputError(f"{path}: no rows")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-ir", required=True, help="the top run's ir folder (RAIL.voltage.csv)")
    parser.add_argument("--slice-ir", required=True, help="the slice run's ir folder (RAIL.voltage.csv)")
    parser.add_argument("--limits", required=True, help="the top's limits file")
    parser.add_argument("--instances", nargs="+", default=list(INSTANCES))
    arguments = parser.parse_args()

    try:
        percent, supplies = read_limits(arguments.limits)
    except InputError as error:
        print(f"stacked_ir: FAIL {error}")
        return 1

    # Each rail stands alone: a rail whose files are missing or bad fails, and the others are still reported.
    results = []
    broken = 0
    for rail in RAILS:
        try:
            supply = supplies[rail]
            own = read_voltages(os.path.join(arguments.slice_ir, f"{rail}.voltage.csv"), rail, supply)
            slice_drop = max(own, key=lambda row: row[1])
            top = read_voltages(os.path.join(arguments.top_ir, f"{rail}.voltage.csv"), rail, supply)
            rail_results = []
            for instance in arguments.instances:
                pins = [row for row in top if row[0] == instance]
                if not pins:
                    raise InputError(f"{arguments.top_ir}/{rail}.voltage.csv: no row for {instance}")
                top_drop = max(pins, key=lambda row: row[1])
                rail_results.append((rail, instance, supply, top_drop, slice_drop))
            results += rail_results
        except InputError as error:
            print(f"stacked_ir: FAIL {error}")
            broken += 1

    failures = 0
    print(f"stacked IR: limit {percent:g}% of each rail's supply")
    print(f"{'rail':8} {'instance':10} {'top mV':>8} {'slice mV':>9} {'sum mV':>8} {'limit mV':>9} {'sum %':>7}  verdict")
    for rail, instance, supply, top_drop, slice_drop in results:
        total = top_drop[1] + slice_drop[1]
        limit = supply * percent / 100
        verdict = "PASS" if total <= limit else "FAIL"
        failures += verdict == "FAIL"
        print(f"{rail:8} {instance:10} {1e3 * top_drop[1]:8.3f} {1e3 * slice_drop[1]:9.3f} {1e3 * total:8.3f} {1e3 * limit:9.3f} "
              f"{100 * total / supply:6.3f}%  {verdict}  (top at {top_drop[2]}, {top_drop[3]}; slice at {slice_drop[0]})")
    failures += broken
    print(f"stacked_ir: {'PASS' if not failures else 'FAIL'}, {len(results) - failures + broken} of {len(results)} rail and instance pairs within {percent:g}%"
          + (f"; {broken} rails could not be read" if broken else ""))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
