#!/usr/bin/env python3
"""Clock arrival by trunk tap, and a what-if of moving the taps' delay chains.

Reads a sign-off output folder of the top (signoff run --only clocks or
--only parasitics,slack,electrical): layout/final.def for the clock tree's
connectivity and placement, and timing/func/CORNER/sta.tsv for the register
clock arrivals ('sink' rows) and the endpoint slacks ('slack' rows). Each
register is assigned to the trunk tap (clk_trunk_tap_N) above it by walking
the clock nets up from its clock pin through buffers and gates.

Prints, for each tap, the number of registers, their mean, lowest and
highest clock arrival at the corner given, and their x span; then, if the
folder has slack rows, the worst setup (SS) and hold (SS, FF) slacks after
shifting each named tap's registers by whole delay-chain buffers, every
endpoint's worst path moved by the difference of its capture and launch
shifts (input and output ports move with the mean, from which the port
budgets count). The what-if ignores derates and wire changes; it shows
which paths use the skew between taps, not the slack a run would reach.

With --search, it also looks for the chain moves (within -4 and +6
buffers a tap) that most raise the worst of the three readings, one buffer
at a time while any move helps, and prints them with their readings.

  clock_taps_top.py SIGNOFF_DIR [--corner SS] [--shift t7=-2 t13=+1 ...] [--search]
"""
import argparse
import collections
import os
import re
import statistics
import sys

TAP = re.compile(r'clk_trunk_tap_(\d+)$')
# delay of one BUFx4 chain stage at each corner, ps (fp9r6, sign-off's SS
# and FF parasitics: 25.5 and 17.0)
STAGE_PS = {'SS': 25.5, 'FF': 17.0}


def fail(message):
    print(f'clock_taps_top: {message}', file=sys.stderr)
    sys.exit(1)


def read_def(path):
    """Placement of components, and the clock-ish connectivity: for each
    (instance, input pin A or CLK) its net, and for each net its driver
    (pin Y or GCLK)."""
    place = {}
    pin_net = {}
    driver = {}
    section = None
    net = None
    comp = re.compile(r'^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)')
    conn = re.compile(r'\(\s*(\S+)\s+(\S+)\s*\)')
    units = None
    with open(path) as f:
        for line in f:
            if units is None and line.startswith('UNITS DISTANCE MICRONS'):
                units = float(line.split()[3])
            if line.startswith('COMPONENTS'):
                section = 'comp'
                continue
            if line.startswith('NETS'):
                section = 'nets'
                continue
            if line.startswith('END '):
                section = None
                continue
            if section == 'comp':
                m = comp.match(line)
                if m:
                    place[m.group(1).replace('\\', '')] = (int(m.group(3)), int(m.group(4)))
            elif section == 'nets':
                s = line.strip()
                if s.startswith('- '):
                    net = s.split()[1].replace('\\', '')
                if s.startswith('+'):
                    continue
                for inst, pin in conn.findall(s):
                    if inst == 'PIN':
                        continue
                    inst = inst.replace('\\', '')
                    if pin in ('Y', 'GCLK'):
                        driver[net] = inst
                    elif pin in ('A', 'CLK'):
                        pin_net[(inst, pin)] = net
    if units is None or not place or not driver:
        fail(f'{path}: no units, components or nets read')
    return place, pin_net, driver, units


def tap_of(inst, pin_net, driver, memo):
    chain = []
    cur = inst
    found = None
    for _ in range(60):
        if cur in memo:
            found = memo[cur]
            break
        net = pin_net.get((cur, 'CLK')) or pin_net.get((cur, 'A'))
        if net is None or net not in driver:
            break
        cur = driver[net]
        chain.append(cur)
        m = TAP.match(cur)
        if m:
            found = 't' + m.group(1)
            break
    for c in chain:
        memo.setdefault(c, found)
    return found


def read_tsv(path):
    sinks = {}
    slacks = []
    with open(path) as f:
        for line in f:
            if line.startswith('sink\t'):
                parts = line.rstrip('\n').split('\t')
                if len(parts) != 4:
                    fail(f'{path}: sink row of {len(parts)} fields')
                if parts[1] == 'clk_core':
                    sinks[parts[2]] = float(parts[3]) * 1000.0
            elif line.startswith('slack\t'):
                parts = line.rstrip('\n').split('\t')
                if len(parts) < 7:
                    fail(f'{path}: slack row of {len(parts)} fields')
                slacks.append((parts[1], float(parts[4]) * 1000.0, parts[5], parts[6]))
    return sinks, slacks


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument('signoff_dir')
    ap.add_argument('--corner', default='SS')
    ap.add_argument('--shift', nargs='*', default=[])
    ap.add_argument('--search', action='store_true')
    args = ap.parse_args()
    d = args.signoff_dir
    place, pin_net, driver, units = read_def(os.path.join(d, 'layout', 'final.def'))
    memo = {}
    sinks, _ = read_tsv(os.path.join(d, 'timing', 'func', args.corner, 'sta.tsv'))
    if not sinks:
        fail(f'no clk_core sink rows at {args.corner}')
    by_tap = collections.defaultdict(list)
    unassigned = 0
    for pin, t in sinks.items():
        inst = pin.rsplit('/', 1)[0]
        tap = tap_of(inst, pin_net, driver, memo)
        if tap is None:
            unassigned += 1
            continue
        by_tap[tap].append((t, place.get(inst, (0, 0))[0] / units))
    mean = statistics.mean(sinks.values())
    print(f'{len(sinks)} clk_core register pins at {args.corner}, mean {mean:.1f} ps, {unassigned} under no tap')
    print(f'{"tap":>5} {"registers":>9} {"mean":>7} {"lowest":>7} {"highest":>7}   x span (um)')
    for tap in sorted(by_tap, key=lambda k: int(k[1:])):
        v = by_tap[tap]
        ts = [a for a, _ in v]
        xs = [x for _, x in v]
        print(f'{tap:>5} {len(v):9d} {statistics.mean(ts):7.1f} {min(ts):7.1f} {max(ts):7.1f}   {min(xs):.0f} to {max(xs):.0f}')
    if not args.shift and not args.search:
        return
    shift = {}
    for item in args.shift:
        m = re.match(r'^(t\d+)=([+-]?\d+)$', item)
        if not m:
            fail(f'--shift {item}: want tN=K')
        shift[m.group(1)] = int(m.group(2))
    counts = {t: len(v) for t, v in by_tap.items()}
    total = sum(counts.values())

    def domain(pin):
        if '/' not in pin:
            return 'port'
        inst = pin.rsplit('/', 1)[0]
        return tap_of(inst, pin_net, driver, memo) or 'other'

    readings = []
    for corner, kinds in (('SS', ('max', 'min')), ('FF', ('min',))):
        path = os.path.join(d, 'timing', 'func', corner, 'sta.tsv')
        _, slacks = read_tsv(path)
        if not slacks:
            fail(f'{path}: no slack rows')
        for kind in kinds:
            rows = sorted((s, domain(start), domain(end)) for k, s, end, start in slacks if k == kind)
            readings.append((corner, kind, rows[:6000]))

    def shifted(moves):
        out = []
        for corner, kind, rows in readings:
            ps = {t: k * STAGE_PS[corner] for t, k in moves.items()}
            ps['port'] = sum(ps.get(t, 0.0) * n for t, n in counts.items()) / total
            after = sorted(((s + ps.get(cap, 0.0) - ps.get(lau, 0.0)) if kind == 'max'
                            else (s - ps.get(cap, 0.0) + ps.get(lau, 0.0)), lau, cap)
                           for s, lau, cap in rows)
            out.append((corner, kind, rows[0][0], after))
        return out

    def show(moves, title):
        print(title)
        for corner, kind, before, after in shifted(moves):
            worst = after[0]
            misses = collections.Counter((a, b) for s, a, b in after if s < 0).most_common(5)
            label = 'setup' if kind == 'max' else 'hold'
            print(f'{corner} {label}: worst {before:.1f} ps now, {worst[0]:.1f} ps shifted '
                  f'(launch {worst[1]}, capture {worst[2]}); misses by launch and capture tap: {misses}')

    if args.shift:
        show(shift, 'shift ' + ' '.join(args.shift))
    if args.search:
        def score(moves):
            return min(after[0][0] for _, _, _, after in shifted(moves))
        moves = {}
        best = score(moves)
        better = True
        while better:
            better = False
            for tap in sorted(counts, key=lambda k: int(k[1:])):
                for step in (-1, 1):
                    trial = dict(moves)
                    trial[tap] = trial.get(tap, 0) + step
                    if not -4 <= trial[tap] <= 6:
                        continue
                    value = score(trial)
                    if value > best + 0.01:
                        best, moves, better = value, trial, True
        found = ' '.join(f'{t}={k:+d}' for t, k in sorted(moves.items(), key=lambda i: int(i[0][1:])) if k)
        show(moves, f'search: best moves {found or "none"}, worst reading {best:.1f} ps')

if __name__ == '__main__':
    main()
