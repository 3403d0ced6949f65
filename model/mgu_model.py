# Merge-and-gather reference model

import dataclasses

SLICES = 8
LISTS = 4
BEAT_POSITIONS = 8
SEGMENT_ROWS = 4096
SLICE_ROWS = 512
FILL_ROWS_PER_BEAT = 4
FILL_BEATS = SEGMENT_ROWS // FILL_ROWS_PER_BEAT
PAYLOAD_KEY = 0x5A5AA5A5
MASK32 = 0xFFFFFFFF
OP_INTERSECT = 0
OP_UNION = 1
OP_RESET = 0x7
FINAL_LANE = 0xFF


# Position fields

def segment_of(position):
    return position >> 12


def slice_of(position):
    return (position >> 9) & 0x7


def bank_of(position):
    return position & 0x7


def slice_range(slice_index, segment):
    base = segment * SEGMENT_ROWS + slice_index * SLICE_ROWS
    return range(base, base + SLICE_ROWS)


# Merge nodes

def intersect(first, second):
    result = []
    i = 0
    j = 0
    while i < len(first) and j < len(second):
        if first[i] == second[j]:
            result.append(first[i])
            i += 1
            j += 1
        elif first[i] < second[j]:
            i += 1
        else:
            j += 1
    return result


def union(first, second):
    result = []
    i = 0
    j = 0
    while i < len(first) and j < len(second):
        if first[i] == second[j]:
            result.append(first[i])
            i += 1
            j += 1
        elif first[i] < second[j]:
            result.append(first[i])
            i += 1
        else:
            result.append(second[j])
            j += 1
    result.extend(first[i:])
    result.extend(second[j:])
    return result


def merge(first, second, op_bit):
    if op_bit == OP_UNION:
        return union(first, second)
    return intersect(first, second)


# Slice tree and query rows

def slice_rows(lists, op):
    leaf_a = merge(lists[0], lists[1], op & 1)
    leaf_b = merge(lists[2], lists[3], (op >> 1) & 1)
    return merge(leaf_a, leaf_b, (op >> 2) & 1)


@dataclasses.dataclass
class Query:
    index: int
    op: int
    lists: list

    def validate(self):
        if not 0 <= self.op <= 7:
            raise ValueError(f"query {self.index}: QUERY_OP {self.op} out of range")
        if not 0 <= self.index < 0xFF:
            raise ValueError(f"query index {self.index} out of range")
        if len(self.lists) != SLICES or any(len(lists) != LISTS for lists in self.lists):
            raise ValueError(f"query {self.index}: needs {SLICES} x {LISTS} lists")
        for slice_index in range(SLICES):
            for list_index in range(LISTS):
                previous = -1
                for position in self.lists[slice_index][list_index]:
                    if not 0 <= position <= MASK32:
                        raise ValueError(f"query {self.index}: position {position:#x} is not 32 bits")
                    if position <= previous:
                        raise ValueError(f"query {self.index}: list {slice_index}.{list_index} not strictly ascending at {position:#x}")
                    if slice_of(position) != slice_index:
                        raise ValueError(f"query {self.index}: position {position:#x} does not belong to slice {slice_index}")
                    previous = position

    def positions(self):
        for lists in self.lists:
            for positions in lists:
                yield from positions


def query_rows(query):
    return [slice_rows(query.lists[slice_index], query.op) for slice_index in range(SLICES)]


def result_rows(query):
    """Expected result rows as (lane, position), lane by lane, then the final beat."""
    rows = []
    for lane, positions in enumerate(query_rows(query)):
        rows.extend((lane, position) for position in positions)
    rows.append((FINAL_LANE, 0))
    return rows


# Gather payload

def payload(position):
    position &= MASK32
    return ((~position & MASK32) << 32) | (position ^ PAYLOAD_KEY)


def fill_beat(segment, beat):
    data = 0
    for j in range(FILL_ROWS_PER_BEAT):
        row = segment * SEGMENT_ROWS + FILL_ROWS_PER_BEAT * beat + j
        data |= payload(row) << (64 * j)
    return data


# Page fills

def fill_segments(query):
    rows = [position for positions in query_rows(query) for position in positions]
    return sorted({segment_of(position) for position in rows})


# List beats

@dataclasses.dataclass(frozen=True)
class Beat:
    query: int
    slice: int
    list: int
    last: bool
    positions: tuple

    @property
    def tdest(self):
        return self.slice * LISTS + self.list

    @property
    def count(self):
        return len(self.positions)


def split_list(query_index, slice_index, list_index, positions):
    beats = []
    start = 0
    while True:
        chunk = tuple(positions[start:start + BEAT_POSITIONS])
        start += BEAT_POSITIONS
        last = start >= len(positions)
        beats.append(Beat(query_index, slice_index, list_index, last, chunk))
        if last:
            return beats


# Producer beat order

class OrderStuck(Exception):
    pass


def order_beats(query, choose):
    """Return the query's beats in a legal order, taking each from choose(candidates)."""
    pending = {}
    for slice_index in range(SLICES):
        for list_index in range(LISTS):
            positions = query.lists[slice_index][list_index]
            pending[slice_index, list_index] = split_list(query.index, slice_index, list_index, positions)
    previous_last = {key: None for key in pending}
    ended = set()
    total = sum(len(beats) for beats in pending.values())
    ordered = []

    def progress(slice_index):
        segments = []
        for list_index in range(LISTS):
            key = (slice_index, list_index)
            if key in ended:
                continue
            last = previous_last[key]
            segments.append(0 if last is None else segment_of(last))
        return min(segments, default=None)

    while len(ordered) < total:
        candidates = []
        for slice_index in range(SLICES):
            keys = [(slice_index, list_index) for list_index in range(LISTS)]

            # first beats of the slice
            unstarted = [key for key in keys if previous_last[key] is None and key not in ended]
            if unstarted:
                candidates.extend(pending[key][0] for key in unstarted)
                continue

            # lowest previous last position, ties allowed
            open_keys = [key for key in keys if key not in ended]
            if not open_keys:
                continue
            lowest = min(previous_last[key] for key in open_keys)
            lowest_segment = segment_of(lowest)
            others = [progress(other) for other in range(SLICES) if other != slice_index]
            if any(other is not None and lowest_segment > other + 1 for other in others):
                continue
            candidates.extend(pending[key][0] for key in open_keys if previous_last[key] == lowest)

        if not candidates:
            raise OrderStuck(f"query {query.index}: no legal beat after {len(ordered)} of {total}")

        beat = choose(candidates)
        key = (beat.slice, beat.list)
        if beat not in candidates or pending[key][0] != beat:
            raise ValueError("choice is not one of the candidates")
        pending[key].pop(0)
        ordered.append(beat)
        if beat.last:
            ended.add(key)
        else:
            previous_last[key] = beat.positions[-1]

    return ordered


# Choice policies

class RoundRobin:
    """Rotate over slices, then over the lists of a slice."""

    def __init__(self):
        self.next_slice = 0
        self.next_list = [0] * SLICES

    def __call__(self, candidates):
        for step in range(SLICES):
            slice_index = (self.next_slice + step) % SLICES
            in_slice = {beat.list: beat for beat in candidates if beat.slice == slice_index}
            if not in_slice:
                continue
            for list_step in range(LISTS):
                list_index = (self.next_list[slice_index] + list_step) % LISTS
                if list_index in in_slice:
                    self.next_slice = (slice_index + 1) % SLICES
                    self.next_list[slice_index] = (list_index + 1) % LISTS
                    return in_slice[list_index]
        raise ValueError("no candidates")


class RandomChoice:
    def __init__(self, rng):
        self.rng = rng

    def __call__(self, candidates):
        return self.rng.choice(candidates)


class Priority:
    """Take the candidate with the lowest key, by default the lowest slice and list."""

    def __init__(self, key=None):
        self.key = key or (lambda beat: (beat.slice, beat.list))

    def __call__(self, candidates):
        return min(candidates, key=self.key)


class Defer:
    """Send beats of the given slices only when no other slice has a legal beat."""

    def __init__(self, slices, then):
        self.slices = set(slices)
        self.then = then

    def __call__(self, candidates):
        preferred = [beat for beat in candidates if beat.slice not in self.slices]
        return self.then(preferred or candidates)


# Beat order checker

def check_order(beats, limit=20):
    """Return the rule violations of a beat sequence; an empty list means legal."""
    problems = []

    def report(index, text):
        if len(problems) < limit:
            problems.append(f"beat {index}: {text}")

    def finish(query_index, state, index):
        for key in sorted(state["started"]):
            if key not in state["ended"]:
                report(index, f"query {query_index}: list {key[0]}.{key[1]} has no last beat")
        for slice_index in range(SLICES):
            for list_index in range(LISTS):
                if (slice_index, list_index) not in state["started"]:
                    report(index, f"query {query_index}: list {slice_index}.{list_index} never sent")

    def new_state():
        return {"started": set(), "ended": set(), "tail": {}, "previous": {}, "slice_key": {}}

    query_index = None
    state = None
    for index, beat in enumerate(beats):

        # query sequence (the interface's beat-order rule 1; rules 2 to 4 follow)
        if beat.query != query_index:
            if query_index is not None:
                finish(query_index, state, index)
            expected = 0 if query_index is None else query_index + 1
            if beat.query != expected:
                report(index, f"query index {beat.query}, expected {expected}")
            query_index = beat.query
            state = new_state()
        key = (beat.slice, beat.list)

        # beat format
        if not (0 <= beat.slice < SLICES and 0 <= beat.list < LISTS):
            report(index, f"bad destination {beat.slice}.{beat.list}")
            continue
        if beat.count > BEAT_POSITIONS:
            report(index, f"{beat.count} positions")
        if not beat.last and beat.count != BEAT_POSITIONS:
            report(index, f"format: beat without tlast holds {beat.count} positions")
        if key in state["ended"]:
            report(index, f"format: list {key[0]}.{key[1]} sent after its last beat")
        tail = state["tail"].get(key, -1)
        for position in beat.positions:
            if position <= tail:
                report(index, f"format: position {position:#x} not above {tail:#x} in list {key[0]}.{key[1]}")
            if slice_of(position) != beat.slice:
                report(index, f"format: position {position:#x} sent to slice {beat.slice}")
            tail = position

        # within the slice
        if key in state["started"]:
            waiting = [other for other in range(LISTS) if (beat.slice, other) not in state["started"]]
            if waiting:
                report(index, f"rule 2: second beat of list {key[0]}.{key[1]} before the first beat of list {beat.slice}.{waiting[0]}")
            order_key = state["previous"].get(key, -1)
            if order_key < state["slice_key"].get(beat.slice, -1):
                report(index, f"rule 3: slice {beat.slice} key {order_key:#x} below earlier key {state['slice_key'][beat.slice]:#x}")
            state["slice_key"][beat.slice] = max(order_key, state["slice_key"].get(beat.slice, -1))
            key_segment = segment_of(order_key)
        else:
            key_segment = 0

        # between slices
        for other in range(SLICES):
            if other == beat.slice:
                continue
            segments = []
            for list_index in range(LISTS):
                other_key = (other, list_index)
                if other_key in state["ended"]:
                    continue
                previous = state["previous"].get(other_key)
                segments.append(0 if previous is None else segment_of(previous))
            if segments and key_segment > min(segments) + 1:
                report(index, f"rule 4: slice {beat.slice} at segment {key_segment} while slice {other} is at {min(segments)}")

        # list state
        state["started"].add(key)
        if beat.positions:
            state["tail"][key] = beat.positions[-1]
            state["previous"][key] = beat.positions[-1]
        if beat.last:
            state["ended"].add(key)

    if query_index is not None:
        finish(query_index, state, len(beats))
    return problems
