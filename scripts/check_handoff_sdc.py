"""Checks that a hand-off folder's SDC files stand alone: each sources only files inside the folder, and none
calls the sign-off helper's at_mean_arrival."""

import argparse
import os
import re
import sys

SOURCE = re.compile(r"(?:^|[\s;\[])source\s+(?:-encoding\s+\S+\s+)?(\S+)")


def findings(path, shown, folder):
    """Faults of one SDC, as lines for the report."""
    faults = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if text.startswith("#"):
                continue
            if "at_mean_arrival" in text:
                faults.append(f"{shown}:{number}: calls at_mean_arrival")
            for match in SOURCE.finditer(text):
                target = match.group(1).strip("{}\"")
                if re.search(r"[$\[]", target):
                    faults.append(f"{shown}:{number}: sources {target}, which can't be resolved")
                    continue
                resolved = os.path.realpath(os.path.join(os.path.dirname(path), target))
                if os.path.commonpath([resolved, folder]) != folder:
                    faults.append(f"{shown}:{number}: sources {target}, outside the folder")
                elif not os.path.isfile(resolved):
                    faults.append(f"{shown}:{number}: sources {target}, which is missing")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="+")
    args = parser.parse_args()

    status = 0
    for folder in args.folders:
        root = os.path.realpath(folder)
        files = sorted(name for name in os.listdir(root) if name.endswith(".sdc")) if os.path.isdir(root) else []
        if not files:
            print(f"check_handoff_sdc: FAIL {folder}: no SDC")
            status = 1
            continue
        faults = []
        for name in files:
            faults += findings(os.path.join(root, name), os.path.join(folder, name), root)
        for fault in faults:
            print(f"check_handoff_sdc: FAIL {fault}")
        if faults:
            status = 1
        else:
            print(f"check_handoff_sdc: PASS {folder}: {len(files)} SDC files, each standing alone")
    return status


if __name__ == "__main__":
    sys.exit(main())
