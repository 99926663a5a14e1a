#!/usr/bin/env python3
"""Compares write_timing_model's setup and hold figures with the partition's
own paths (view_checks), in the session with the constraints' derates
(derated) and without them (plain), at an ideal input edge; written by
scripts/view_derate.tcl (make view-derate). Prints figures, no verdict, and
stops on a file that it cannot read or a check without its pair."""

import re
import statistics
import sys
from pathlib import Path


def read_model(path):
    text = path.read_text()
    values = {}
    for pin in re.finditer(r'\n    pin\("?([^")]+)"?\) \{(.*?)\n    \}', text, re.S):
        for timing in re.finditer(r'timing\(\) \{(.*?)\n      \}', pin.group(2), re.S):
            body = timing.group(1)
            kind = re.search(r'timing_type : (\w+);', body)
            if not kind or kind.group(1) not in ("setup_rising", "hold_rising"):
                continue
            related = re.search(r'related_pin : "?([^";]+)"?;', body)
            if not related:
                sys.exit(f"view_derate: {path}: a {kind.group(1)} arc of {pin.group(1)} has no related pin")
            for edge in ("rise", "fall"):
                group = re.search(edge + r'_constraint\([^)]*\) \{(.*?)\}', body, re.S)
                if not group:
                    continue
                numbers = re.search(r'values\("([^"]+)"\)', group.group(1))
                if not numbers:
                    sys.exit(f"view_derate: {path}: no values in {pin.group(1)} {kind.group(1)} {edge}")
                key = (pin.group(1), related.group(1), kind.group(1).split("_")[0], edge)
                values[key] = float(numbers.group(1).split(",")[0])
    if not values:
        sys.exit(f"view_derate: {path}: no setup or hold arc")
    return values


def read_own(path):
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["pin", "clock", "check", "edge", "value"]:
        sys.exit(f"view_derate: {path}: not a view_checks table")
    values = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 5:
            sys.exit(f"view_derate: {path}:{number}: {line!r}")
        values[tuple(fields[:4])] = float(fields[4])
    if not values:
        sys.exit(f"view_derate: {path}: no rows")
    return values


def main():
    folder = Path(sys.argv[1])
    models = {}
    for session in ("derated", "plain"):
        model = models[session] = read_model(folder / f"{session}.lib")
        own = read_own(folder / f"{session}.tsv")
        missing = sorted(set(own) - set(model))
        if missing:
            sys.exit(f"view_derate: {session}: {len(missing)} own checks without a model arc, first {missing[0]}")
        for check in ("setup", "hold"):
            offsets = [model[key] - own[key] for key in own if key[2] == check]
            if not offsets:
                sys.exit(f"view_derate: {session}: no {check} check")
            for name, value in (("min", min(offsets)), ("median", statistics.median(offsets)), ("max", max(offsets))):
                print(f"FIGURE view_derate_{session}_{check}_model_less_own_{name}_ps {value:.1f}")
            print(f"FIGURE view_derate_{session}_{check}_checks {len(offsets)}")
    same = models["derated"].keys() == models["plain"].keys()
    changed = [key for key in models["derated"] if same and models["derated"][key] != models["plain"][key]]
    print(f"FIGURE view_derate_model_checks_changed_by_derate {len(changed) if same else 'unequal arc sets'}")


if __name__ == "__main__":
    main()
