#!/usr/bin/env python3
# Reference model self-tests

import argparse
import pathlib
import random
import shutil
import sys
import tempfile

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import mgu_model as model
from mgu_model import LISTS, SLICES, Beat, Query

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASE_NAMES = ["workload", "random_banks", "mix", "edges", "pages", "stalls", "latency", "ahb", "reset", "review", "query_count", "query_ops", "busy_held"]

failures = []
passes = 0


def check(name, problems):
    global passes
    if isinstance(problems, bool):
        problems = [] if problems else ["condition is false"]
    if problems:
        failures.append(name)
        print(f"FAIL {name}")
        for problem in problems[:10]:
            print(f"     {problem}")
    else:
        passes += 1
        print(f"ok   {name}")


def compare(expected, actual):
    if expected == actual:
        return []
    return [f"expected {expected!r}", f"got      {actual!r}"]


def new_lists():
    return [[[] for _ in range(LISTS)] for _ in range(SLICES)]


# Merge nodes

def test_merge():
    check("union of overlapping lists", compare([1, 2, 3, 5, 6], model.union([1, 3, 5], [2, 3, 6])))
    check("intersect of overlapping lists", compare([3], model.intersect([1, 3, 5], [2, 3, 6])))
    check("union with an empty list", compare([4, 9], model.union([], [4, 9])))
    check("intersect with an empty list", compare([], model.intersect([4, 9], [])))
    check("union of equal lists", compare([7, 8], model.union([7, 8], [7, 8])))
    check("intersect of disjoint lists", compare([], model.intersect([0, 2, 4], [1, 3, 5])))

    # eight operations on one slice, worked by hand
    lists = [[1, 2, 3], [2, 3, 4], [3, 4, 5], [3, 5, 6]]
    expected = {
        0: [3],
        1: [3],
        2: [3],
        3: [3, 4],
        4: [2, 3, 5],
        5: [1, 2, 3, 4, 5],
        6: [2, 3, 4, 5, 6],
        7: [1, 2, 3, 4, 5, 6],
    }
    for op, rows in expected.items():
        check(f"slice tree, QUERY_OP {op}", compare(rows, model.slice_rows(lists, op)))

    # random lists against set arithmetic
    rng = random.Random(11)
    problems = []
    for trial in range(500):
        first = sorted(rng.sample(range(64), rng.randint(0, 20)))
        second = sorted(rng.sample(range(64), rng.randint(0, 20)))
        if model.union(first, second) != sorted(set(first) | set(second)):
            problems.append(f"union {first} {second}")
        if model.intersect(first, second) != sorted(set(first) & set(second)):
            problems.append(f"intersect {first} {second}")
    check("merge nodes against set arithmetic, 500 pairs", problems)

    # lanes follow slices
    lists = new_lists()
    lists[2][0] = [0x400, 0x401]
    lists[5][3] = [0x1A00]
    rows = model.result_rows(Query(0, 0x7, lists))
    check("result rows by lane with final beat", compare([(2, 0x400), (2, 0x401), (5, 0x1A00), (0xFF, 0)], rows))


# Payload and fills

def test_payload():
    check("payload of row 0", compare(0xFFFFFFFF_5A5AA5A5, model.payload(0)))
    check("payload of row 0x12345678", compare(0xEDCBA987_486EF3DD, model.payload(0x12345678)))
    beat = model.fill_beat(1, 2)
    rows = [(beat >> (64 * j)) & ((1 << 64) - 1) for j in range(4)]
    check("fill beat 2 of segment 1", compare([model.payload(4096 + 8 + j) for j in range(4)], rows))

    lists = new_lists()
    check("fills of an empty query", compare([], model.fill_segments(Query(0, 7, lists))))
    lists[0][0] = [5]
    check("fills of a segment 0 query", compare([0], model.fill_segments(Query(0, 7, lists))))
    lists[3][2] = [4 * 4096 + 3 * 512]
    check("fills of segments 0 and 4 only", compare([0, 4], model.fill_segments(Query(0, 7, lists))))
    lists[2][1] = [0xFFFFF * 4096 + 2 * 512 + 7]
    lists[6][0] = [2 * 4096 + 6 * 512]
    check("fills of union rows, ascending", compare([0, 2, 4, 0xFFFFF], model.fill_segments(Query(0, 7, lists))))
    check("no fill for an intersection without rows", compare([], model.fill_segments(Query(0, 0, lists))))


# List beats

def test_split():
    def shape(length):
        beats = model.split_list(0, 0, 0, list(range(length)))
        return [(beat.count, beat.last) for beat in beats]

    check("split of 0 positions", compare([(0, True)], shape(0)))
    check("split of 1 position", compare([(1, True)], shape(1)))
    check("split of 8 positions", compare([(8, True)], shape(8)))
    check("split of 9 positions", compare([(8, False), (1, True)], shape(9)))
    check("split of 16 positions", compare([(8, False), (8, True)], shape(16)))


# Beat order, hand-worked

def describe(beats):
    return [(beat.slice, beat.list, beat.positions[0] if beat.positions else None) for beat in beats]


def test_order_hand():

    # second deadlock case of the list stream: list 1 jumps ahead
    lists = new_lists()
    lists[0][0] = list(range(8, 144))
    lists[0][1] = list(range(0, 8)) + list(range(500, 508))
    ordered = model.order_beats(Query(0, 7, lists), model.Priority())
    expected = [(0, 0, 8), (0, 1, 0), (0, 2, None), (0, 3, None), (0, 1, 500)]
    expected += [(0, 0, 16 + 8 * k) for k in range(16)]
    expected += [(slice_index, list_index, None) for slice_index in range(1, SLICES) for list_index in range(LISTS)]
    check("order: sparse list sent by previous last position", compare(expected, describe(ordered)))
    check("order: checker accepts it", model.check_order(ordered))

    # segment rule: slice 0 waits at segment 2 until every other slice is at segment 1 or has ended
    far = 2 * 4096
    near = 4096 + 512
    lists = new_lists()
    lists[0][0] = list(range(0, 8)) + list(range(far, far + 16))
    lists[1][0] = list(range(512, 520)) + list(range(near, near + 16))
    ordered = model.order_beats(Query(0, 7, lists), model.Priority())
    expected = [(0, 0, 0), (0, 1, None), (0, 2, None), (0, 3, None), (0, 0, far)]
    expected += [(1, 0, 512), (1, 1, None), (1, 2, None), (1, 3, None), (1, 0, near), (1, 0, near + 8)]
    expected += [(slice_index, list_index, None) for slice_index in range(2, SLICES) for list_index in range(LISTS)]
    expected += [(0, 0, far + 8)]
    check("order: slice held one segment ahead", compare(expected, describe(ordered)))
    check("order: checker accepts it", model.check_order(ordered))

    # round robin spreads beats over slices, then lists
    lists = new_lists()
    for slice_index in range(SLICES):
        for list_index in range(LISTS):
            base = slice_index * 512 + list_index * 64
            lists[slice_index][list_index] = list(range(base, base + 16))
    ordered = model.order_beats(Query(0, 7, lists), model.RoundRobin())
    expected = [(slice_index, list_index) for list_index in range(LISTS) for slice_index in range(SLICES)]
    expected += [(slice_index, list_index) for list_index in range(LISTS) for slice_index in range(SLICES)]
    check("order: round robin over slices, then lists", compare(expected, [(beat.slice, beat.list) for beat in ordered]))


# Beat order, rule violations

def rule_flagged(beats, rule):
    problems = model.check_order(beats)
    if any(rule in problem for problem in problems):
        return []
    return [f"expected a '{rule}' violation, got {problems or 'none'}"]


def test_order_bad():
    lists = new_lists()
    lists[0][0] = list(range(0, 24))
    lists[0][1] = list(range(4, 28))
    lists[1][0] = list(range(512, 520)) + list(range(3 * 4096 + 512, 3 * 4096 + 520))
    lists[2][2] = list(range(1024, 1040))
    query = Query(0, 7, lists)
    legal = model.order_beats(query, model.RoundRobin())
    check("bad order: legal reference sequence", model.check_order(legal))

    def position(beats, slice_index, list_index, number):
        found = [i for i, beat in enumerate(beats) if (beat.slice, beat.list) == (slice_index, list_index)]
        return found[number]

    # second beat of list 0.0 before the first beat of list 0.3
    beats = list(legal)
    second = beats.pop(position(beats, 0, 0, 1))
    beats.insert(position(beats, 0, 3, 0), second)
    check("bad order: rule 2 flagged", rule_flagged(beats, "rule 2"))

    # list 0.1 (key 11) sent after list 0.0 (key 15)
    beats = list(legal)
    first = position(beats, 0, 0, 2)
    moved = beats.pop(position(beats, 0, 1, 1))
    beats.insert(first + 1, moved)
    check("bad order: rule 3 flagged", rule_flagged(beats, "rule 3"))

    # slice 1 jumps to segment 3 before slice 2 leaves segment 0
    lists_far = new_lists()
    lists_far[1][0] = list(range(512, 520)) + list(range(3 * 4096 + 512, 3 * 4096 + 528))
    lists_far[2][0] = list(range(1024, 1048))
    query_far = Query(0, 7, lists_far)
    beats = model.order_beats(query_far, model.Priority(lambda beat: (beat.slice != 1, beat.slice, beat.list)))
    check("bad order: held slice reference is legal", model.check_order(beats))
    third = beats.pop(position(beats, 1, 0, 2))
    beats.insert(position(beats, 1, 0, 1) + 1, third)
    check("bad order: rule 4 flagged", rule_flagged(beats, "rule 4"))

    # whole lists one after the other (the list-stream deadlock)
    lists_whole = new_lists()
    lists_whole[0][0] = list(range(0, 200))
    lists_whole[0][1] = list(range(200, 400))
    whole = []
    for slice_index in range(SLICES):
        for list_index in range(LISTS):
            whole += model.split_list(0, slice_index, list_index, lists_whole[slice_index][list_index])
    check("bad order: whole-list order flagged", rule_flagged(whole, "rule 2"))

    # malformed beats
    beats = list(legal)
    index = position(beats, 0, 0, 0)
    beats[index] = Beat(0, 0, 0, False, beats[index].positions[:7])
    check("bad order: short beat without tlast flagged", rule_flagged(beats, "format"))

    beats = list(legal)
    index = position(beats, 2, 2, 0)
    beats[index] = Beat(0, 2, 2, False, (1024, 1025, 1026, 1027, 1028, 1029, 1030, 5000))
    check("bad order: position in another slice flagged", rule_flagged(beats, "format"))

    beats = [beat for beat in legal if not ((beat.slice, beat.list) == (2, 2) and beat.last)]
    check("bad order: missing last beat flagged", rule_flagged(beats, "has no last beat"))

    beats = list(legal)
    beats.append(Beat(0, 3, 0, True, ()))
    check("bad order: beat after the last beat flagged", rule_flagged(beats, "after its last beat"))


# Beat order, random queries

def random_query(rng, index):
    lists = new_lists()
    span = rng.randint(1, 5)
    for slice_index in range(SLICES):
        for list_index in range(LISTS):
            segments = sorted(rng.sample(range(span), rng.randint(1, span)))
            pool = [p for segment in segments for p in model.slice_range(slice_index, segment)]
            lists[slice_index][list_index] = sorted(rng.sample(pool, rng.choice([0, 1, 7, 8, 9, 30, 70])))
    return Query(index, rng.randint(0, 7), lists)


def test_order_random():
    rng = random.Random(12)
    problems = []
    for trial in range(150):
        query = random_query(rng, trial % 4)
        choices = [
            model.RoundRobin(),
            model.RandomChoice(random.Random(trial)),
            model.Priority(),
            model.Defer([trial % SLICES], model.RandomChoice(random.Random(trial))),
        ]
        choose = choices[trial % 4]
        try:
            ordered = model.order_beats(query, choose)
        except model.OrderStuck as stuck:
            problems.append(f"trial {trial}: {stuck}")
            continue
        bad = model.check_order([Beat(0, b.slice, b.list, b.last, b.positions) for b in ordered])
        if bad:
            problems.append(f"trial {trial}: {bad[0]}")
        split = sorted(
            (beat.slice, beat.list, beat.positions)
            for slice_index in range(SLICES)
            for list_index in range(LISTS)
            for beat in model.split_list(0, slice_index, list_index, query.lists[slice_index][list_index])
        )
        if split != sorted((beat.slice, beat.list, beat.positions) for beat in ordered):
            problems.append(f"trial {trial}: beats lost or repeated")
    check("order: 150 random queries give legal, complete orders", problems)


# Case files

def read_hex(path, digits):
    problems = []
    if not path.exists():
        return None, [f"{path} missing"]
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("//") or "generated by model/gen_cases.py" not in lines[0].lower():
        problems.append(f"{path.name}: first line does not say it is generated by model/gen_cases.py")
    values = []
    terminated = False
    for number, line in enumerate(lines[1:], start=2):
        if terminated:
            problems.append(f"{path.name}:{number}: line after the terminator")
            break
        if len(line) != digits or any(c not in "0123456789ABCDEFabcdef" for c in line):
            problems.append(f"{path.name}:{number}: not {digits} hex digits: {line!r}")
            continue
        if line.upper() == "F" * digits:
            terminated = True
            continue
        values.append(int(line, 16))
    if not terminated:
        problems.append(f"{path.name}: no terminator line")
    return values, problems


def decode_beat(value):
    query = (value >> 280) & 0xFF
    tdest = (value >> 272) & 0xFF
    last = (value >> 264) & 0xFF
    count = (value >> 256) & 0xFF
    words = [(value >> (32 * i)) & model.MASK32 for i in range(8)]
    problems = []
    if tdest >= SLICES * LISTS or last > 1 or count > 8:
        problems.append(f"bad beat fields {value:072X}")
        count = min(count, 8)
    if any(words[count:]):
        problems.append(f"unused positions not zero in {value:072X}")
    return Beat(query, tdest // LISTS, tdest % LISTS, bool(last), tuple(words[:count])), problems


def check_case(directory):
    """Return the problems of one case directory."""
    problems = []
    beat_values, found = read_hex(directory / "beats.hex", 72)
    problems += found
    fill_values, found = read_hex(directory / "fills.hex", 8)
    problems += found
    ops, found = read_hex(directory / "ops.hex", 2)
    problems += found
    expect_values, found = read_hex(directory / "expect.hex", 12)
    problems += found
    if None in (beat_values, fill_values, ops, expect_values):
        return problems

    # beats in legal order
    beats = []
    for value in beat_values:
        beat, found = decode_beat(value)
        problems += found
        beats.append(beat)
    problems += model.check_order(beats)

    # rebuild each query and compare with the model
    queries = len(ops)
    if any(op > 7 for op in ops):
        problems.append("QUERY_OP above 7 in ops.hex")
    if not beats or beats[-1].query != queries - 1:
        problems.append(f"ops.hex has {queries} queries, beats.hex does not end with query {queries - 1}")
    lists = {}
    for beat in beats:
        lists.setdefault(beat.query, new_lists())[beat.slice][beat.list].extend(beat.positions)
    expected_rows = []
    expected_fills = []
    for index in range(queries):
        query = Query(index, ops[index] & 7, lists.get(index, new_lists()))
        expected_rows += [(index, lane, position) for lane, position in model.result_rows(query)]
        expected_fills += [(index, segment) for segment in model.fill_segments(query)]
    rows = [((v >> 40) & 0xFF, (v >> 32) & 0xFF, v & model.MASK32) for v in expect_values]
    if rows != expected_rows:
        mismatch = next((i for i, pair in enumerate(zip(rows, expected_rows)) if pair[0] != pair[1]), min(len(rows), len(expected_rows)))
        problems.append(f"expect.hex differs from the model at row {mismatch} ({len(rows)} rows, model {len(expected_rows)})")
    fills = [((v >> 24) & 0xFF, v & 0xFFFFF) for v in fill_values]
    if any((v >> 20) & 0xF for v in fill_values):
        problems.append("fills.hex bits 23:20 not zero")
    if fills != expected_fills:
        problems.append(f"fills.hex differs from the model: {fills[:6]} against {expected_fills[:6]}")
    return problems


def case_beats(directory):
    values, _ = read_hex(directory / "beats.hex", 72)
    return [decode_beat(value)[0] for value in values]


def case_rows(directory):
    values, _ = read_hex(directory / "expect.hex", 12)
    return [((v >> 40) & 0xFF, (v >> 32) & 0xFF, v & model.MASK32) for v in values]


def min_list_gap(beats):
    seen = {}
    gap = None
    for index, beat in enumerate(beats):
        key = (beat.query, beat.slice, beat.list)
        if key in seen:
            gap = index - seen[key] if gap is None else min(gap, index - seen[key])
        seen[key] = index
    return gap


def test_case_properties(cases):
    workload = case_beats(cases / "workload")
    rows = case_rows(cases / "workload")
    check("workload: 8192 rows, one beat a list every 4 or more", compare((8192, True), (len(rows) - 1, min_list_gap(workload) >= 4)))

    latency = case_beats(cases / "latency")
    pairs = set()
    problems = []
    for slice_index in range(8):
        slice_beats = [beat for beat in latency if beat.slice == slice_index]
        filled = [beat for beat in slice_beats if beat.positions]
        if len(filled) != 1 or filled[0] is not slice_beats[-1] or len(filled[0].positions) != 8:
            problems.append(f"slice {slice_index}: the eight positions are not in its last beat")
            continue
        for position in filled[0].positions:
            if model.segment_of(position) != 0:
                problems.append(f"slice {slice_index}: position {position:#x} not in segment 0")
            pairs.add((model.slice_of(position), model.bank_of(position)))
    slices_in_order = [beat.slice for beat in latency]
    if slices_in_order != sorted(slices_in_order):
        problems.append("slices are not sent one after another")
    if len(pairs) != 64:
        problems.append(f"{len(pairs)} slice-bank pairs, expected 64")
    check("latency: one beat of eight banks a slice, every slice-bank pair", problems)

    edges = case_beats(cases / "edges")
    lengths = {}
    for beat in edges:
        key = (beat.query, beat.slice, beat.list)
        lengths[key] = lengths.get(key, 0) + beat.count
    wanted = {0, 1, 3, 9, 129, 1000}
    check("edges: lists of 0, 1, 3, 9, 129 and 1000 positions", compare(wanted, wanted & set(lengths.values())))
    long_key = next(key for key, length in lengths.items() if length == 1000)
    indices = [i for i, beat in enumerate(edges) if (beat.query, beat.slice, beat.list) == long_key]
    check("edges: the 1000-position list goes back to back", compare(len(indices) - 1, indices[-1] - indices[0]))
    empty = [key for key in lengths if key[0] == 3]
    check("edges: query 3 has every list empty", compare((32, 0), (len(empty), sum(lengths[key] for key in empty))))

    mix = [row[2] for row in case_rows(cases / "mix") if row[1] != 0xFF]
    missing = []
    for word in range(4):
        rows = [position for position in mix if position & 3 == word]
        for bit in range(2, 32):
            values = {(position >> bit) & 1 for position in rows}
            if values != {0, 1}:
                missing.append(f"row {word} of a fill beat: bit {bit} only {sorted(values)}")
    check("mix: every position bit is 0 and 1 in rows of each fill-beat word", missing)
    fills = read_hex(cases / "mix" / "fills.hex", 8)[0]
    segments = sorted({value & 0xFFFFF for value in fills})
    check("mix: fills reach segment 0xFFFFF and skip segments", compare(
        (True, True), (0xFFFFF in segments, any(b - a > 1 for a, b in zip(segments, segments[1:])))))

    review = case_rows(cases / "review")
    counts = [sum(1 for row in review if row[0] == index and row[1] != 0xFF) for index in range(6)]
    check("review: query 4 ends at position 100, query 5 has no row", compare(
        (100, 0), (max(row[2] for row in review if row[0] == 4 and row[1] != 0xFF), counts[5])))


def test_cases(cases, regenerate):
    for name in CASE_NAMES:
        check(f"case {name}: legal order, rows and fills match the model", check_case(cases / name))

    if regenerate:
        import gen_cases
        with tempfile.TemporaryDirectory(prefix="mgu_cases_") as scratch:
            fresh = pathlib.Path(scratch)
            try:
                for name in CASE_NAMES:
                    gen_cases.write_case(fresh / name, name, gen_cases.CASES[name]())
            except (Exception, SystemExit) as error:
                check("gen_cases.py runs", [f"{type(error).__name__}: {error}"])
                return
            stale = []
            for name in CASE_NAMES:
                for file_name in ("beats.hex", "fills.hex", "ops.hex", "expect.hex"):
                    committed = cases / name / file_name
                    if not committed.exists() or committed.read_text() != (fresh / name / file_name).read_text():
                        stale.append(f"{name}/{file_name}")
            check("committed cases equal a fresh run of gen_cases.py", stale)

            # corrupt one row and one beat of a copy to see the case check fail
            broken = fresh / "mix"
            expect = (broken / "expect.hex").read_text().splitlines()
            expect[5] = expect[5][:-1] + ("0" if expect[5][-1] != "0" else "1")
            (broken / "expect.hex").write_text("\n".join(expect) + "\n")
            check("corrupted expect.hex is caught", compare(True, bool(check_case(broken))))
            shutil.copy(cases / "mix" / "expect.hex", broken / "expect.hex")
            beats = (broken / "beats.hex").read_text().splitlines()
            beats[20], beats[40] = beats[40], beats[20]
            (broken / "beats.hex").write_text("\n".join(beats) + "\n")
            check("swapped beats in beats.hex are caught", compare(True, bool(check_case(broken))))


def main():
    parser = argparse.ArgumentParser(description="Self-tests of the reference model and the bench cases.")
    parser.add_argument("--cases", type=pathlib.Path, default=ROOT / "tests" / "cases",
                        help="case directory to check (a directory other than tests/cases is not regenerated)")
    args = parser.parse_args()
    default = args.cases.resolve() == (ROOT / "tests" / "cases").resolve()

    print("merge nodes")
    test_merge()
    print("payload and fills")
    test_payload()
    print("list beats")
    test_split()
    print("beat order")
    test_order_hand()
    test_order_bad()
    test_order_random()
    print(f"cases in {args.cases}")
    test_cases(args.cases, default)
    try:
        test_case_properties(args.cases)
    except Exception as error:
        check("case properties readable", [f"{type(error).__name__}: {error}"])

    print(f"{passes} passed, {len(failures)} failed")
    if failures:
        print("MODEL TESTS FAIL")
        sys.exit(1)
    print("MODEL TESTS PASS")


if __name__ == "__main__":
    main()
