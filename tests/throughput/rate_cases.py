#!/usr/bin/env python3
# Cases for the random-bank rate and the port timing runs

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path.cwd()
sys.path.insert(0, str(ROOT / "model"))
import gen_cases
import mgu_model as model
from mgu_model import LISTS, SLICES, Query

SEGMENTS = (0, 1)
MAX_STEP = 8


def new_lists():
    return [[[] for _ in range(LISTS)] for _ in range(SLICES)]


# A slice's rows in segments 0 and 1, walked in steps of 1 to 8 rows, so the
# bank of each row is independent of the one before and uniform.
def stepped_rows(rng, slice_index):
    pool = [position for segment in SEGMENTS for position in model.slice_range(slice_index, segment)]
    rows = []
    index = rng.randint(1, MAX_STEP) - 1
    while index < len(pool):
        rows.append(pool[index])
        index += rng.randint(1, MAX_STEP)
    return rows


def rate_query(rng, index):
    lists = new_lists()
    for slice_index in range(SLICES):
        for position in stepped_rows(rng, slice_index):
            lists[slice_index][rng.randrange(LISTS)].append(position)
    return Query(index, 0x7, lists), model.RoundRobin()


def case_rate(seed, queries):
    rng = random.Random(seed)
    return [rate_query(rng, index) for index in range(queries)]


# Port timing: one list alone, then queries over both halves, each followed
# by a segment that waits for its half, then a query that core resets cut.
def case_ports():
    entries = []

    # Every other list ends first, so list 7.3 is offered alone and back to back.
    lists = new_lists()
    base = model.slice_range(7, 0).start
    lists[7][3] = [base + offset for offset in range(80)]
    entries.append((Query(0, 0x7, lists), model.Priority()))

    # a few rows in segments 0 and 1, or in segment 1 alone
    for index, segments in enumerate((SEGMENTS, SEGMENTS, SEGMENTS, (1,), SEGMENTS, (1,), SEGMENTS), start=1):
        lists = new_lists()
        for slice_index in range(SLICES):
            for segment in segments:
                base = model.slice_range(slice_index, segment).start
                lists[slice_index][slice_index % LISTS] += [base + 8 * slice_index + bank for bank in range(8)]
        entries.append((Query(index, 0x7, lists), model.RoundRobin()))
    return entries


def main():
    parser = argparse.ArgumentParser(description="Write the rate and port-timing cases.")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--queries", type=int, default=16)
    args = parser.parse_args()

    for name, entries in ((f"rate_seed{args.seed}", case_rate(args.seed, args.queries)), ("ports", case_ports())):
        sizes = gen_cases.write_case(args.out / name, name, entries)
        lengths = [len(positions) for query, _ in entries for lists in query.lists for positions in lists]
        print(f"{name}: {sizes['queries']} queries, {sizes['beats']} beats, {sizes['rows']} rows, "
              f"{sizes['segments']} segments, longest list {max(lengths)}")


if __name__ == "__main__":
    main()
