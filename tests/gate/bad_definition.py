#!/usr/bin/env python3
# Faulty chain definition copies for the gate checks

import argparse
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"bad definition: {message}")


def main():
    parser = argparse.ArgumentParser(description="Write a chain definition copy with one planted fault.")
    parser.add_argument("--swap", nargs=3, type=int, metavar=("CHAIN", "POSITION", "POSITION"),
                        help="swap the instances at two positions of a chain")
    parser.add_argument("--drop-last", type=int, metavar="CHAIN", help="leave out the last flop of a chain")
    parser.add_argument("definition")
    parser.add_argument("out")
    args = parser.parse_args()

    # Find the lines of each chain's elements
    lines = Path(args.definition).read_text().splitlines()
    chain = None
    elements = {}
    headers = {}
    for index, line in enumerate(lines):
        fields = line.split()
        if fields[:1] == ["chain"]:
            chain = int(fields[1])
            headers[chain] = index
        elif fields[:1] == ["end"]:
            chain = None
        elif chain is not None and fields and fields[0].isdigit():
            elements.setdefault(chain, {})[int(fields[0])] = index

    # Plant the fault
    if args.swap:
        chain, first, second = args.swap
        if chain not in elements or first not in elements[chain] or second not in elements[chain]:
            fail(f"chain {chain} has no positions {first} and {second}")
        a, b = elements[chain][first], elements[chain][second]
        name_a, name_b = lines[a].split()[-1], lines[b].split()[-1]
        lines[a] = lines[a][:len(lines[a]) - len(name_a)] + name_b
        lines[b] = lines[b][:len(lines[b]) - len(name_b)] + name_a
        what = f"{name_a} and {name_b} swapped in chain {chain}"
    elif args.drop_last is not None:
        chain = args.drop_last
        if chain not in elements:
            fail(f"no chain {chain}")
        last = max(elements[chain])
        if lines[elements[chain][last]].split()[1] != "flop":
            fail(f"chain {chain} does not end on a flop")
        what = f"{lines[elements[chain][last]].split()[-1]} left out of chain {chain}"
        header = lines[headers[chain]].split()
        header[5] = str(int(header[5]) - 1)
        header[9] = str(int(header[9]) - 1)
        header[11] = str(1 - int(header[11]))
        lines[headers[chain]] = " ".join(header)
        del lines[elements[chain][last]]
    else:
        fail("give --swap or --drop-last")
    print(f"bad definition: {what}")
    Path(args.out).write_text(f"# Made by tests/gate/bad_definition.py from {args.definition}: {what}\n"
                              + "\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
