#!/usr/bin/env python3
"""Power split of a sign-off power report by kind of instance"""
import argparse
import csv
import sys
from pathlib import Path


def fail(message):
    print(f"power split: {message}", file=sys.stderr)
    sys.exit(1)


# Read the clock network and register groups of the power run
def read_groups(path):
    groups = {}
    finished = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "GROUP" and len(fields) == 3 and fields[1] in ("clock", "sequential"):
            groups[fields[2]] = fields[1]
        elif fields[0] == "CLOCK" and len(fields) == 4:
            continue
        elif fields == ["SCRIPT", "FINISHED"]:
            finished = True
        else:
            fail(f"{path}:{number}: unparsed line: {line}")
    if not finished:
        fail(f"{path} did not finish")
    if not groups:
        fail(f"{path} names no clock or register instance")
    return groups


# Sort an instance into its kind
def kind_of(instance, cell, groups, macro_pattern):
    if cell.startswith(macro_pattern):
        return "macros"
    if cell.startswith("ICG"):
        return "clock gates"
    group = groups.get(instance)
    if group == "sequential":
        return "registers"
    if group == "clock":
        return "clock tree"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("power_dir", type=Path, help="the power folder of a sign-off run")
    parser.add_argument("--macro", default="fakeregfile", help="cell name prefix of the macros")
    parser.add_argument("--only", type=Path, help="file of instance names, one a line, to which the split is limited")
    args = parser.parse_args()

    chosen = None
    if args.only:
        # The layout database escapes the brackets of instance names, the report does not.
        chosen = set(name.replace("\\", "") for name in args.only.read_text().split())
        if not chosen:
            fail(f"{args.only} names no instance")

    groups = read_groups(args.power_dir / "clocks.log")
    table = args.power_dir / "instances.tsv"
    if not table.is_file():
        fail(f"{table} is missing")
    columns = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    totals = {}
    counts = {}
    with table.open() as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != columns:
            fail(f"{table} has columns {reader.fieldnames}, expected {columns}")
        seen = set()
        for row in reader:
            if chosen is not None:
                if row["instance"] not in chosen:
                    continue
                seen.add(row["instance"])
            try:
                power = float(row["total_w"])
            except (TypeError, ValueError):
                fail(f"{table}: unparsed power {row['total_w']!r} of {row['instance']}")
            kind = kind_of(row["instance"], row["cell"], groups, args.macro)
            totals[kind] = totals.get(kind, 0.0) + power
            counts[kind] = counts.get(kind, 0) + 1
    if not totals:
        fail(f"{table} holds no instance")
    if chosen is not None and seen != chosen:
        missing = sorted(chosen - seen)
        fail(f"{table} lacks {len(missing)} of the chosen instances, such as {missing[0]}")

    # Report milliwatts by kind
    total = sum(totals.values())
    print(f"{'kind':<12} {'instances':>9} {'mW':>9}")
    for kind in ("registers", "clock gates", "clock tree", "logic", "macros"):
        print(f"{kind:<12} {counts.get(kind, 0):>9} {1e3 * totals.get(kind, 0.0):>9.2f}")
    print(f"{'all':<12} {sum(counts.values()):>9} {1e3 * total:>9.2f}")
    print(f"{'all but macros':<12} {'':>0} {1e3 * (total - totals.get('macros', 0.0)):>9.2f}")


if __name__ == "__main__":
    main()
