#!/usr/bin/env python3
"""Compare flat and hierarchical slack at the slice pins.

Reads the tables that flat_timing.tcl writes in its flat and hierarchical
sessions (instance, pin, direction, setup slack, hold slack; "none" where
no path passes) and fails where the two differ by more than the limit at
any pin that both time, or where a pin is in one table only; a slack that
one session times and the other doesn't is listed. The
hierarchical session takes the slice from its timing view, so a difference
points at the view, the partition budgets or the clock arrival at the pin.
"""

import argparse
import sys


def read_table(path):
    table = {}
    try:
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                fields = line.split()
                if not fields:
                    continue
                if len(fields) != 5:
                    raise ValueError(f"{path}:{number}: expected 5 fields, found {len(fields)}")
                inst, pin, direction, setup, hold = fields
                values = []
                for text in (setup, hold):
                    if text == "none":
                        values.append(None)
                    else:
                        values.append(float(text))
                table[(inst, pin)] = (direction, values[0], values[1])
    except OSError as error:
        raise ValueError(f"cannot read {path}: {error}")
    if not table:
        raise ValueError(f"{path} holds no slice pin")
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--hier", required=True)
    parser.add_argument("--limit", type=float, default=5.0, help="ps")
    parser.add_argument("--label", default="slice pins")
    parser.add_argument("--buses", action="store_true",
                        help="also print flat less hierarchical slack by bus and check (mean, lowest, highest)")
    args = parser.parse_args()
    try:
        flat = read_table(args.flat)
        hier = read_table(args.hier)
    except ValueError as error:
        print(f"{args.label}: FAIL {error}")
        return 1

    missing = sorted(set(flat) ^ set(hier))
    differences = []
    one_sided = []
    compared = {"setup": 0, "hold": 0}
    by_bus = {}
    for key in sorted(set(flat) & set(hier)):
        for index, check in ((1, "setup"), (2, "hold")):
            a = flat[key][index]
            b = hier[key][index]
            if a is None and b is None:
                continue
            if a is None or b is None:
                one_sided.append((key, check, a, b))
                continue
            compared[check] += 1
            difference = a - b
            bus = (check, flat[key][0], key[1].split("[")[0])
            by_bus.setdefault(bus, []).append(difference)
            if abs(difference) > args.limit:
                differences.append((abs(difference), key, check, a, b, flat[key][0]))

    print(f"{args.label}: {len(flat)} pins flat, {len(hier)} hierarchical; "
          f"{compared['setup']} setup and {compared['hold']} hold slacks compared, limit {args.limit} ps")
    status = 0
    if missing:
        status = 1
        print(f"{args.label}: FAIL {len(missing)} pins in one table only, such as {missing[:3]}")
    if one_sided:
        # A path that one session times and the other doesn't is a
        # difference of model, not of figure: the clock pins carry data
        # slack in the timing view only, and the view's scan arcs ignore
        # the mode's case analysis. They are listed, not failed.
        print(f"{args.label}: note: {len(one_sided)} slacks timed in one session only, such as:")
        for key, check, a, b in one_sided[:5]:
            print(f"  {key[0]}/{key[1]} {check}: flat {a}, hierarchical {b}")
    if differences:
        status = 1
        differences.sort(reverse=True)
        print(f"{args.label}: FAIL {len(differences)} slacks differ by more than {args.limit} ps; worst:")
        for size, key, check, a, b, direction in differences[:10]:
            print(f"  {key[0]}/{key[1]} ({direction}) {check}: flat {a:.1f}, hierarchical {b:.1f} ps")
    if args.buses:
        print(f"{args.label}: flat less hierarchical slack by check, direction and bus (ps):")
        for bus in sorted(by_bus, key=lambda b: sum(by_bus[b]) / len(by_bus[b])):
            values = by_bus[bus]
            print(f"  {bus[0]:5s} {bus[1]:6s} {bus[2]:16s} {len(values):5d} pins, mean {sum(values) / len(values):+7.1f}, "
                  f"lowest {min(values):+7.1f}, highest {max(values):+7.1f}")
    if status == 0:
        print(f"{args.label}: PASS")
    return status


if __name__ == "__main__":
    sys.exit(main())
