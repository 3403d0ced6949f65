# Whistler-MGU

Whistler-MGU is the position-list merge-and-gather unit of a query accelerator,
built in the ASAP7 kit at 1.125 GHz. It merges sorted lists of 32-bit row
positions by intersection or union in eight slices and gathers one 64-bit
payload row for each surviving position from banked page memory. The unit is
two levels: the slice `mgu_slice` (nine SRAMs, placed eight times) and the top
`mgu_top` (list distributor, request and response crossbars, page-fill
distributor, result assembly and an AHB-Lite register file).

![Routed slice](runs/mgu_slice_route_06.png)

The routed slice (run `mgu_slice_route_06`), drawn on M4 and M6: the page
bank's two facing pairs of SRAMs at the west end and the list and reorder
buffers at the east end, all unrotated, with their pins towards channels of
logic.

## Status

The design is **not signed off**: the slice is, in both revisions, and
the top is not, in either. Figures below come
from the run and commit named in the last column; main's newest commit
does not change them unless a row names it.

- The slice `mgu_slice` is routed to GDS and its whole sign-off run ends
  **SIGNOFF PASS** (run `mgu_slice_route_06`, flow of dc779b6; built
  again from the committed flow with the same result and passing its
  whole sign-off again, 28 checks, run `mgu_slice_rebuild_01`, 13196e9). Its ECO
  revision is the base database, since the ECO top leaves the slice's
  port budgets unchanged, and its whole sign-off run under the ECO
  configuration ends **SIGNOFF PASS** (29 checks; `signoff run
  signoff/mgu_slice_eco.toml --record`, commit 1352232, figures in
  `runs/signoff.csv`; again on the rebuilt slice, run
  `mgu_slice_rebuild_01`).
- The top's RTL changed at 13196e9: a query ends only once its result
  registers are empty, CFG_CURRENT falls with a QUERY_OP write, the merge
  operations are fixed at the handshake of a query's first list beat (or
  of the previous query's final beat, for a beat held until then), and
  the register file reads the core reset through a plain synchronizer
  (run `mgu_top_rtl_01`). The top is being built again from synthesis as
  trial `fp10` (run `mgu_top_route_11`): placed, clocked and routed
  globally with 0 overflow, setup met (+0.1 ps) and hold -30.2 ps on the
  global route's parasitics, not yet routed in detail. Every top figure
  below that names an earlier trial comes from the RTL before 13196e9.
- The top `mgu_top` has routed databases but no passing sign-off. Its
  last whole sign-off run ended **SIGNOFF FAIL** with every miss pending
  (run `mgu_top_route_08`, 81aa4c4). The best routed top is now `fp9r2`
  (run `mgu_top_repair_03`): the frozen RTL's routed trial `fp9` (run
  `mgu_top_route_10`) after two post-route repairs, each routed in detail
  with 0 violations. In sign-off's timing checks (constraints of 1946333)
  it misses setup by 34.1 ps at SS (76 endpoints, the list tree's east
  hop; -47.6 ps before the functional mode declared setup through the
  slices' scan outputs false, with the proof `make check-scan-si`), 14 result outputs by up to
  5.4 ps, hold by 4.1 ps at SS and 33.5 ps at FF (list inputs into the
  skid registers), and has 64 pins over the slew limit at SS. `fp9` before
  any repair missed setup by 117.7 ps and had 1,026 slew pins over.
  Sign-off's clock checks on it fail on the port clock pins (79.8 ps from
  their mean at SS) and clock slew (92.2 ps at TT on 35 pins); flat timing
  finds -69.3 ps of setup into slice 7. A whole sign-off run has not run
  on it.
- Route 09's trial `fp7` (old RTL) and its post-route repair stay on record
  (runs `mgu_top_route_09`, `mgu_top_eco_01`); the repair's setup of
  -501.1 ps came from changed nets timed with no wire, which the repair
  now estimates from placement.
- The ECO revision's scripts (`make eco-slice`, `make eco-top`) and
  sign-off configurations exist. On the routed `fp9r` the top's ECO moves
  the result pins, repairs and routes globally with the long result nets
  on M4 to M7 (2.82% of its cells touched); on the global route's
  parasitics the moved outputs still miss setup by 169.5 ps,
  `res_tready` by 173.9 ps and the list inputs by 233.7 ps; its detailed
  route has not run (run `mgu_top_eco_rev_03`).
- Hand-off views of the slice, both revisions, are built and checked (run
  `views_slice_01`, and again on the rebuilt slice, run
  `mgu_slice_rebuild_01`). The top's base views, from `fp9r2` (not signed
  off), are built: LEF, Liberty and the functional SDCs pass their checks
  (run `views_top_01`), and so do the shift-mode stand-alone SDCs since the
  shift constraints declare the resets' combinational paths to the outputs
  false (they were 26 to 70 ps apart from the project's constraints, which
  `-ignore_clock_latency` read differently; run `views_top_02`, 74e1a0e).
- Two more post-route repairs in `fp9`'s line were routed in detail with
  0 violations (run `mgu_top_repair_05`): `fp9r5` (from `fp9r2`) and
  `fp9r6` (from `fp9r5`). They aim the port registers at the clock's mean
  as sign-off measures it, split slow clock leaves into copies of their
  driver, and move or add clock delay for failing gates and capture
  registers. The route now unroutes the crossbar allocators' scan-flop
  nets before its first pass, after which neither route met DRT-1231
  (1 h 10 min and 1 h 12 min at 14 threads, 38.4 and 38.8 GB). In
  sign-off's timing checks they are worse than `fp9r2`: `fp9r6` misses
  setup by 44.3 ps at SS (69 endpoints, the list tree's east hop, launched
  under tap 7 at 972.6 ps against a capture at 738.8 ps), hold by 79.1 ps
  at SS, 81.5 ps at TT and 94.5 ps at FF (list inputs and scan hops into
  the list distributor's registers under tap 7), and has 58 slew pins at
  SS; `fp9r5` missed setup by 44.6 ps and hold by 162.4 ps at FF. The
  cause is tap 7's tree: the alignment hung list-input clock gates from
  their leaf buffers onto branch nets, whose new routes ran on M4 and M5
  with a detour (538.8 ps of clock slew on `fp9r5`); `fp9r6` routed 32
  such nets again, resistance-aware, and halved the hold miss, but a leaf
  buffer there still takes 169 ps. Sign-off's clock checks on `fp9r6`:
  193 of 1,712 port registers over 44.4 ps from the mean (1,250 on
  `fp9r2`), the worst 174.1 ps late at SS (`u_list_dist/head_beat[15]`,
  under tap 7), and clock slew 81.8 ps at TT on 1 pin (35 on `fp9r2`).
  The scan shift test passes
  on `fp9r6` (10 chains), and `make check-scan-si` passes on it.
- `fp9r7` (run `mgu_top_repair_06`) repeats `fp9r5`'s repair of `fp9r2`
  with hang-ups refused beyond 20 um of the new net; routed with 0
  violations (1 h 25 min at 14 threads, 39.8 GB). In sign-off's timing
  checks it has the best setup so far, -23.1 ps at SS on 33 endpoints
  (25 of them `res_tready` into the result lanes' gate enables; the list
  tree's east hop no longer misses), but misses hold by 135.3 ps at SS,
  129.4 at TT and 127.4 at FF in the list distributor, whose clocks pass
  tap 7's branch net under `clkbuf_3_1__f` (17 loads, 92 fF; a leaf buffer
  at its far end takes 223.1 ps), and has 154 slew pins at SS. Sign-off's
  `sdc` and `exceptions` checks pass on it with the changed shift
  constraints (21 and 3 items).
- `fp9r8` (run `mgu_top_repair_06`), a repair of `fp9r7` that also split
  slow branch nets of the tree, routed slow long signal nets again on M4 to
  M7 and moved `res_tvalid`'s launching AND to its midpoint, routed with
  0 violations (1 h 27 min, 39.8 GB) and passes `result_pins.py` for the
  first time, but is worse in sign-off's timing: setup -34.8 ps at SS,
  `res_tvalid` -217.8 ps (the moved AND's 277 um net to its pin buffer
  was left unbuffered), hold -211.1 ps at SS and -196.8 ps at FF in the
  crossbars under the branch nets' copies, 115 slew pins at SS (154 on
  `fp9r7`). Sign-off's clock checks on it: 618 of 1,712 port registers
  over 44.4 ps from the mean (169.3 ps at SS, `u_list_dist/head_beat[43]`),
  clock slew 73.1 ps at TT on 1 pin. The scan shift test passes on it
  (10 chains). The branch split and the result move are now off by
  default.

## Targets

| Target | Specification | Base revision | ECO revision | Run, commit |
|---|---|---|---|---|
| Input positions per kcycle, evenly banked | at least 8000 | 8000 | same RTL | sign-off `--only bench` in `.ci/run` on a clean clone of 922f46c |
| Gathered rows per kcycle, evenly banked | at least 8000 | 8000 | same RTL | same run |
| Rows per kcycle, uniformly random banks (about 1,815 rows a query in steps of 1 to 8 rows over segments 0 and 1, both resident, lists streamed) | stated as a figure of `QUEUE_DEPTH` | 6974 at depth 4, 6865 at depth 16 | same RTL | `bench_throughput_01` on the RTL of 603d68f |
| Gather round trip, idle unit | at most 14 cycles | 13 in RTL simulation; 33 + i cycles from list beat to result beat for position i of the beat, each position at its bound (the bench fails every row with the bound lowered by one, `+latency_base=32`) | same RTL | bench `test=latency`, clean clone of 0596354; the per-position bound from `signoff run --only bench` at ceeb177 with the bench of the next commit |
| Bench mutants (top, slice) | at least 85% (all), 70% (control) | top 28 of 30 and 17 of 20 (survivors printed by sign-off; earlier ones in `runs/bench_mutants_01.rst`); slice 27 of 30 and 17 of 20 | same RTL | `.ci/run` on a clean clone of 922f46c; `mgu_slice_route_06`, dc779b6 |
| Line and branch coverage | at least 90% | 99.8% of lines (976 of 978), 99.6% of branches (449 of 451) | same RTL | `.ci/run` on a clean clone of 922f46c |
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | SIGNOFF PASS, 29 checks (frozen and goals among them) | `mgu_slice_route_06`, dc779b6; `signoff/mgu_slice_eco.toml --record`, 1352232 |
| Slice setup and hold, every mode and corner | at least 0 | +37.1 ps setup (SS), +3.6 ps hold (FF) | the base database | `mgu_slice_route_06` |
| Slice routing | no overflow, no DRC | 0 overflow, 0 violations, sign-off DRC passes | the base database | `mgu_slice_route_06` |
| Slice static IR drop | at most 1% | 0.50% VDD, 0.48% VSS | the base database | `mgu_slice_route_06` |
| Slice clock and signal slew | at most 60 ps (clock, TT), 320 ps (signal) | 56.8 ps clock, 0 signal pins over | the base database | `mgu_slice_route_06` |
| Slice outline | at most 16,900 um2 | 16,595.5 um2 | the base outline | `mgu_slice_route_06` |
| Slice cells as placed | nearest 26,000 | 20,662 at depth 4 (28,425 with repair, taps aside) | no cell changed | `mgu_slice_route_06`; `mgu_top_eco_rev_01` |
| Slice utilization | 52% | 53.5% | the base database | `make check-slice-physical` on `mgu_slice_route_06` |
| Slice port registers' clock (own check) | at most 30 ps apart | 51.6 ps (253.6 to 305.3 ps at SS); sign-off's check from the mean passes at 28.0 ps | the base database | same |
| SLVT share | at most 28% of cells | slice 10.0%; top 16.6% after synthesis | not measured | same; `mgu_top_place_06` |
| Cells touched by the ECO | slice at most 3%, top at most 15% | | slice 0%; top 2.82% (236 added, 279 resized, 2,960 moved) through global routing on `fp9r` | `mgu_top_eco_rev_03`, e3c1fbb |
| Result pins | middle third of the south edge (base), eastern third (ECO) | in the middle third; bank at the pins' midpoints passes on `fp9r8` (worst bit +11.6 um), where `res_tvalid`'s AND was moved, at a cost of 217.8 ps of setup on that output; fails on the others (`res_tvalid` 276.6 um) | 867 pins moved 538.9 um east on a scratch database; `res_tvalid`'s launch stays 274 um from its planned place | `result_pins.py`, `mgu_top_eco_rev_01`; on `fp9r8`, `mgu_top_repair_06` |
| List-input budget | 40% (base), 50% (ECO) of the period | in the constraints | in the ECO constraints; -233.7 ps setup on `fp9r`'s ECO on global-route parasitics (-36.4 ps before hold repair, which costs SS twice what it mends at FF) | `eco/mgu_top_eco_func.sdc`; `mgu_top_eco_rev_03` |
| Top planned size | 80,000 cells, synthesis may hold 1.5 times | 80,029 cells synthesized, size check passes | same netlist | `signoff --only size` on trial `fp7`, 4d3a270 |
| Top strip | about 6:1 | 1,616.6 x 270 um (6.0:1), channels 10 um | the base outline | `mgu_top_place_06` |
| Top setup at SS after placement | no worse than -44 ps | -100.1 ps on trial `fp10` (4 endpoints, the list tree's west hop); +9.9 ps on `fp7` with the RTL before 13196e9 | | `mgu_top_route_11`, 13196e9; `mgu_top_route_09`, 1ec1f36 |
| Top setup and hold after the tree | at least 0 | -64.8 ps setup, -82.0 ps hold (placement parasitics, setup repair capped at 400 moves) | | `mgu_top_cts_09` trial `fp9`, d112d3d |
| Top clock slew | at most 60 ps at TT (sign-off); 45 ps at SS at the leaves (flow's aim) | after the tree 136 leaf nets over 45 ps at SS (fp7: 692); routed `fp9`: 133.2 ps at TT on 346 of 28,648 clock pins (route 08: 2,276); `fp9r2`: 92.2 ps on 35 pins; `fp9r6`: 81.8 ps on 1 pin | | `mgu_top_cts_09`; `--only clocks` on `mgu_top_route_10`, 418ba92, and on `mgu_top_repair_03`, e3c1fbb; `--only clocks` on `fp9r6`, `mgu_top_repair_05`, ef42468 |
| Top port registers' clock | at most 44.4 ps from the mean | 44.8 ps after the tree (placement parasitics); routed `fp9`: 83.3 ps at SS (518 of 1,712 over); `fp9r2`: 79.8 ps at SS, 66.0 TT, 61.7 FF (1,250 over at SS). The mean is that of all 28,656 register clock pins (829.5 ps at SS), and the port registers lay 789.8 to 909.3 ps, as a group about 52 ps late of it, because the earlier alignment aimed them at their own latest; the repair of `fp9r4` aims them at the mean and left them within 29.2 ps on placement estimates (not routed); routed `fp9r6`: 193 of 1,712 over, 174.1 ps at SS, 156.0 TT, 143.8 FF, all late under tap 7 | clock tree frozen | `mgu_top_cts_09`; `--only clocks` on `mgu_top_route_10`, 418ba92, and on `mgu_top_repair_03` trial `fp9r2`, e3c1fbb; own reading and `mgu_top_repair_04`, 09dfee9; `--only clocks` on `fp9r6`, `mgu_top_repair_05`, ef42468 |
| Top global routing | no overflow | 0 overflow on trial `fp9` (3,588,981 um; setup +0.061 ps and hold +8.4 ps on the router's parasitics after repair) | ECO on `fp7`: guides for every net | `mgu_top_route_10` trial `fp9`, bfcab1b; ECO: `mgu_top_eco_rev_01` |
| Top detailed routing | no violation | 0 violations: `fp9` after 6 iterations (1 h 46 min, 41.5 GB at 14 threads); its repairs `fp9r` (1 h 09 min, 38.5 GB), `fp9r2` (53.7 min, 38.2 GB), `fp9r5` (1 h 10 min, 38.4 GB) and `fp9r6` (1 h 12 min, 38.8 GB), the last two with the allocators' scan-flop nets unrouted first | not routed | `mgu_top_route_10`, 761c3a2; `mgu_top_repair_03`, 984eabd and e3c1fbb; `mgu_top_repair_05`, 147fb6a and ef42468 |
| Top setup and hold, routed (sign-off's timing checks) | at least 0 | `fp9r2` (best): -34.1 ps setup (SS, 76 endpoints, the list tree's hop; -47.6 ps on 78 before the functional constraints declared setup through the slices' scan outputs false), 14 outputs by up to 5.4 ps, hold -4.1 ps (SS), -18.8 ps (TT), -33.5 ps (FF), 64 slew pins over at SS; `fp9r6`: -44.3 ps setup (69 endpoints), hold -79.1 / -81.5 / -94.5 ps, 58 slew pins (`fp9r5`: -44.6 ps, hold to -162.4 ps, 148); `fp9r7`: -23.1 ps setup (33 endpoints, best so far), hold -135.3 / -129.4 / -127.4 ps, 154 slew pins; `fp9r8`: -34.8 ps setup, `res_tvalid` -217.8 ps, hold -211.1 / -199.5 / -196.8 ps, 115 slew pins; `fp9` before repair: -117.7 ps, 1,026 slew pins | not routed | `--only parasitics,slack,electrical`: `fp9r2` in `mgu_top_repair_04`, 1946333; `fp9r5`, `fp9r6` in `mgu_top_repair_05`, 147fb6a and ef42468; `fp9r7`, `fp9r8` in `mgu_top_repair_06`, f25aae2 and a34d2dc; `mgu_top_route_10`, 418ba92 |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL, every miss pending | no run | `mgu_top_route_08`, 81aa4c4 |
| Top static IR drop | at most 2% | sign-off 7.66% VDD, 7.31% VSS (tool row; the same with sign-off 1.6d on the repaired `fp7`); own check 1.18% VDD, 1.17% VSS | not run | `mgu_top_route_08`; `mgu_top_ir_02`, bfcab1b; `mgu_top_ir_01`, 160806d |
| Flat timing, both levels | at least 0 | `fp9r2`: func SS -69.3 ps setup (response crossbar into slice 7's reorder buffer; -47.6 ps with the slices' views), -17.5 ps hold; func FF hold -42.4 ps; shift SS and FF hold -7.8 and -15.6 ps; slice pins flat against hierarchical fail (10,466 slacks over 5 ps, up to about 68 ps on `ret_data`); `fp9r6`: func SS -69.4 ps setup (the same path), -79.1 ps hold; func FF hold -104.2 ps; shift SS and FF hold -1.3 and -35.1 ps; slice pins flat against hierarchical fail (10,350 slacks over 5 ps at func SS) | not run | `make flat-timing` on `mgu_top_repair_03`, e3c1fbb; on `fp9r6`, `mgu_top_repair_05`, ef42468 |
| Scan chains | every chain passes; longest core chain within 15% of their mean | 10 chains pass on `fp9`'s routed database and its tree database, on `fp9r2` and on `fp9r6` (78,406 flops); longest core chain 8,708 flops (0.03% above the mean of 8,706) | not run | `tests/scan/run.sh` on `mgu_top_route_10`, 418ba92; `make scan-test` on `fp9r2`, `mgu_top_repair_04`, 09dfee9, and on `fp9r6`, `mgu_top_repair_05`, ef42468 |
| Protocol models | pass, each old rule failing | pass (11.75 M and 1.28 M states) | same RTL | `make model`, 38369d8 |

The SRAM timing rests on the kit's single fakeram Liberty view with a 10%
derate, as `signoff` notes, so every SRAM path's figure is an estimate.

## Open

- **Top rebuild on the mended RTL** (trial `fp10`, run `mgu_top_route_11`):
  its detailed route, sign-off and post-route repairs have not run. The
  hold repair at global route is meant to stop after 500 moves, but the
  resizer's `-max_iterations` does not bind its hold loop, which spent
  70 minutes and 483 buffers with its worst endpoint held at -30.2 ps.
- **Top timing** (`signoff/pending`, rows slack, clocks, electrical): the
  routed `fp9r2` is still the best in slack: setup misses by 34.1 ps at
  SS, worst on the list tree's east hop (launched under tap 7 about 120 ps
  after its capture under tap 13), then `res_tready` into the result
  lanes' clock-gate enables, whose gates take their clock about 110 ps
  before the mean; 14 result outputs miss by up to 5.4 ps; hold misses by
  33.5 ps at FF on the list inputs into the skid registers; 64 pins are
  over the slew limit at SS (runs `mgu_top_repair_03`,
  `mgu_top_repair_04`). Its later repairs `fp9r5` and `fp9r6` lost slack
  under tap 7 (run `mgu_top_repair_05`): on `fp9r6` setup -44.3 ps (the
  same hop, its launch now at 972.6 ps), `res_tready` -28.7 ps, hold
  -79.1 ps at SS and -94.5 ps at FF in the list distributor, 58 slew pins
  (`place48686` and slot entries of the response crossbar, 0.558 ns).
  `fp9r7` (run `mgu_top_repair_06`, hang-ups refused beyond 20 um) has the
  best setup, -23.1 ps, but misses hold by 135.3 ps in the list
  distributor behind a slow branch net of tap 7 (`clkbuf_3_1__f`, 92 fF);
  splitting branch nets in `fp9r8` made hold worse (-211.1 ps in the
  crossbars). The tap means themselves lie 747 to 869 ps at SS on `fp9r2`
  (the trunk's second level out of balance after routing), and moving the
  taps' delay chains would gain about 10 ps on a what-if reading, since
  the skew between taps is used in both directions; the misses between
  far taps come from about 830 ps of insertion under 5% derates, which a
  faster trunk would shorten.
- **Top clocks**: on `fp9r2` sign-off's clock checks find the port clock
  pins 79.8 ps from their mean at SS (1,250 of 1,712 over) and clock slew
  92.2 ps at TT on 35 pins (run `mgu_top_repair_03`). Sign-off measures
  the 1,712 port registers against the mean of all the clock's registers
  (829.5 ps on `fp9r2`), and the earlier alignment had delayed them
  towards their own latest, about 52 ps late of it (run
  `mgu_top_repair_04`). The repair now aims them at that mean and splits
  slow leaves into copies of their driver. On `fp9r6` (run
  `mgu_top_repair_05`) 193 port registers stay over (174.1 ps at SS,
  156.0 ps at TT, 143.8 ps at FF, all late, in the list distributor under
  tap 7) and one clock pin is over the slew limit (81.8 ps at TT).
- **Flat timing**: on `fp9r2` the slices' timing views hide a setup miss
  into slice 7's reorder buffer (-69.3 ps flat), and the slice pins' flat
  and hierarchical slacks differ by up to about 68 ps on `ret_data`. Part
  of the cause is found: `write_timing_model` leaves the derates out (the
  slow view written with and without them is the same to the last digit),
  so at the top the slices' setup and hold arcs carry no OCV for their
  internal clock and data paths, about 21 ps at `ret_data[1]` in the
  views' favour (run `mgu_top_repair_04`). The gap goes by direction
  (inputs 25 to 50 ps less setup slack flat, outputs 22 to 34 ps more
  setup and 28 to 36 ps less hold slack flat, on `fp9r6`), and on the
  outputs' side the views' clock-to-output tables rise about 2.7 times as
  steeply with the load as the slice's own timing does behind its output
  wire (44 ps against 16 ps from 1.4 to 18 fF at `u_slice_7/lane_data[0]`,
  run `mgu_top_repair_06`); the inputs' remainder is not explained.
- **Top post-route repair** (`make top-repair-grt`, `make top-repair-route`):
  after the alignment to the mean, a second reading of the constraints
  aborted OpenSTA (ORD-2018), so the repair keeps the written reference
  of the port budgets (2.0 ps from sign-off's choice on `fp9r6`). Its
  alignment hangs late gates one level up the tree, which on `fp9r5` put
  list-input gates 130 um from their new driver; the repair now routes
  slow clock nets again, resistance-aware and estimated on M6, and refuses
  a hang that puts a cell more than 20 um from its new net (101 refused on
  `fp9r7`, which then leaves late port registers late). The repair's
  estimate of the port registers does not survive the route: on `fp9r7`
  it left 17 over 44.4 ps, and the routed database had 382 over (worst
  165.4 ps, the list distributor behind tap 7's slow branch net). The
  useful-skew step now says why it leaves a gate (the result lanes' gates
  were refused on their scan inputs' hold alone, which it now leaves to
  the hold repair). `make signoff` runs the repair four times, as `fp9r6`
  was made, but with one commit's flow; that sequence has not been run.
- **Long hops on M4 to M7**: the global route types the long
  point-to-point nets on paths short of setup as clock nets, so that they
  take M4 to M7 (on `fp9`'s tree: M2's demand -5.8%, M6's +35.5%, no
  overflow). The post-route repairs of `fp9r` and `fp9r2` did so for the
  nets they rerouted (about 2,500 each); no trial has been routed from the
  tree with it (`fp9` was routed without it).
- **Router memory**: the top's detailed route needs about 41 GB at 12 or 14
  threads, and the post-route repair's route 38 GB. Neither a cap on
  glibc's arenas (five times slower) nor jemalloc (the same growth)
  lowered it, so the memory is the router's own data; the route runs
  alone (runs `mgu_top_route_10`, `mgu_top_repair_03`).
  The repair's routes of `fp9r` and `fp9r4` stopped with DRT-1231 on SE
  and D pins of the crossbar allocators' scan flops whose nets had kept
  their wires; each retry starts from the first iteration. The route now
  unroutes every signal net of those 13,080 flops before its first pass
  (about 25,000 nets), and `fp9r5` and `fp9r6` routed without a stop (run
  `mgu_top_repair_05`). The router's cause is not known.
- **ECO revision of the top**: on the routed `fp9r`, with the long
  result nets on M4 to M7, the result outputs miss setup by 169.5 ps,
  `res_tready` by 173.9 ps and the list inputs by 233.7 ps on the global
  route's parasitics, with 2.82% of the cells touched against 15% (run
  `mgu_top_eco_rev_03`; the first attempt, on placement estimates, read
  -314.3 and -390.9 ps). `res_tready` feeds clock-gate enables clocked
  about 300 ps before the port registers, and the frozen tree keeps them
  in place. Its detailed route, sign-off, equivalence and the result-pin
  check on a routed ECO top have not run, nor the derivation of the
  slice's ECO budgets from flat timing of the ECO top.
- **Top IR drop (tool row):** sign-off takes each slice's current in at
  the slice's centre column and reports 7.66%, and did so again with
  sign-off 1.6d (run `mgu_top_ir_02`); the project's own check
  (`make check-top-ir`) spreads it and finds 1.18% against 2%. It has run
  on the top of run `mgu_top_route_08` only.
- **Bench:** `final_hold` fails on the current RTL as a listed miss, since
  no traffic now reaches the state it was written for (the final beat
  pending while a lane holds a row), so the final-beat term of the lanes'
  next occupancy is not exercised (`runs/bench_cases_02.rst`). Since
  13196e9 it fails with no final beat for its query 1: query 0 ends only
  once its rows are taken, so query 1's segment, offered before that end
  against the fill rule, goes to query 0 (run `mgu_top_rtl_01`). The
  weaknesses of the four tests added at 13196e9 are listed in that run's
  record. The probed
  runs are outside sign-off's twelve bench runs.
- **Scan:** the balanced chains pass the shift simulation on `fp9`'s tree
  and routed databases and on `fp9r2` (10 chains, longest 8,708 flops).
  The stitch by place joins slice 7's chain end to a top register about
  1.2 ns of path away; the functional mode declares setup through the
  slices' scan outputs false (proved by `make check-scan-si`), and the
  shift mode times those links at its own clock.
- **Slice port-register clock** (own check, `slice_port_skew`): 51.6 ps
  against 30 ps; sign-off's check from the mean passes.
- **SRAM orientation** (`macro_orientation`): the SRAMs stand portrait, not
  landscape as the architecture plan places them, because turned they lose
  pin access (review finding P1, run `mgu_slice_pinaccess_01`).
- Mutant survivors stay listed in `runs/bench_mutants_01.rst`.

## Using the repository

You need the installed `signoff` command (the project's sign-off), OpenROAD
with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator and Python 3.
`make model` also needs `rumur` (Debian package).

| Command | What it does |
|---|---|
| `make ci` | The test command that `.ci/run` calls: model self-checks, `signoff run --only lock,design,bench,mutants,coverage` on both levels, the slice flow through global placement with its placed checks, `signoff run --early` on both levels and the floorplan check |
| `make cases` | Regenerates `tests/cases` from the reference model |
| `make model` | Runs the Murphi protocol models (outside CI, about 8 minutes) |
| `make slice-place` | Slice flow through global placement |
| `make slice-late` | Slice stages from the placed database to GDS |
| `make slice-ir-estimate` | Static IR estimate of the placed slice, optionally on a grid rebuilt from `IR_PDN` |
| `make slice-repair` | Post-route repair of the slice: slow clock leaves sized up, slew repaired, changed nets rerouted, final report and GDS again (has not yet completed; the slice of run `mgu_slice_route_06` signs off without it) |
| `make top-early` | Top synthesis and early sign-off on its netlist |
| `make top-place`, `make top-late` | Top flow through placement, then to GDS (`TOP_FIRST_PASS=1` bounds repair for a first pass; `TOP_VARIANT` gives a trial its own results folder; `TOP_CLOCK_TRUNK=0` leaves the trunk out and `TOP_GRT_CUGR=1` tries the CUGR global router) |
| `make top-repair` | Post-route repair of the top: clock leaves sized, slow leaves split into copies of their driver by place, slow clock nets and slow long signal nets routed again (the signal nets on M4 to M7), port registers aimed at the clock's mean as sign-off measures it (a clock cell is hung one level up only within 20 um of its new net), delay moved from below to above clock gates whose enables miss setup, early capture clocks of failing paths delayed (optionally the result outputs' launching cells placed at their midpoint, TOP_REPAIR_RESULT_PLACE = 1), hold buffers with slack to spare taken back, small repeaters on failing hops sized up, then slew, hold and bounded setup repaired on the extracted parasitics with changed nets estimated from placement, changed nets rerouted globally (`make top-repair-grt`), then routed in detail in a second session with the final report and GDS again (`make top-repair-route`); it may run again on its own routed result (trials `fp9r`, `fp9r2` of run `mgu_top_repair_03`, `fp9r4` of run `mgu_top_repair_04`) |
| `make top-congestion` | Global routing of the placed top, with the overflow summed by zone (spine, slices, channels) |
| `make top-timing`, `make top-paths` | Placed top's timing at SS, and its failing endpoints grouped by start and end register |
| `make check-scan-si` | Proof of the functional mode's setup false path through the slices' scan outputs: the constraints hold `scan_en` at 0, those outputs reach only scan inputs enabled from `scan_en`, and the scan flop's Liberty next state ignores SI with SE at 0 |
| `make check-top-ir` | The top's static drop with each slice's current spread along its supply straps, on sign-off's exported top and both levels' sign-off power tables (own stand-in for the IR tool row; about 15 minutes a net) |
| `make signoff` | Both levels from a clean checkout to GDS, the top's post-route repair, whole sign-off runs with `--record`, the project's checks, the scan shift test and flat timing (not yet run through as a whole; flat timing, the scan test and the top's checks ran on the routed top of run `mgu_top_route_10`) |
| `make eco-slice`, `make eco-top` | The ECO revision of each level, from its routed base database (`ECO_TOP_BASE` names the top's base results folder); `make signoff-eco` signs both off with `signoff/mgu_slice_eco.toml` and `signoff/mgu_top_eco.toml` |
| `make views` | Hand-off views of both levels in one revision (`REVISION=base` or `eco`): GDS, netlist, LEF, Liberty and SPEF at SS, TT and FF, and a stand-alone SDC for each mode and corner, each view checked; `make views-slice` and `make views-top` build one level (`doc/integration.rst`) |

Make `build/` a link to a folder outside the checkout before you start, since
the flow writes several gigabytes there.

Run time, from the logs of the runs named: the slice takes about an hour
from synthesis to GDS at 6 threads, 48 minutes of it in detailed routing
(run `mgu_slice_route_06`), and its whole sign-off run about 30 minutes.
The top takes about 4 h 40 min to GDS: in run `mgu_top_route_10`
(trial `fp9`) global routing and its repair took 2 h 20 min (the hold
part is now capped), detailed routing 1 h 46 min at 14 threads (41.5 GB,
and it must run alone), and the final database and GDS 5 minutes; run
`mgu_top_route_09` gives 20 minutes to the placed database and 12 for the
tree step. The post-route repair's first session takes 7 to 18 minutes,
and its detailed route 54 to 69 minutes at 14 threads (38.5 GB; run
`mgu_top_repair_03`). Sign-off's
timing checks on the top take 24 minutes and its clock checks 55 minutes
(`fp9`); the whole sign-off run took over two hours in run
`mgu_top_route_08`, most of it in the clock and constraint checks.
`make signoff` therefore does not fit one six-hour session. Each stage writes its database, and the stage
targets (`make top-cts`, `make top-grt`, `make top-route` and so on) each
start from the one before, so a build can go on stage by stage in the
next session; `make signoff` itself starts from the beginning.

Where `signoff` does not measure a target (utilization, SLVT share, channel
width, strip aspect, clock skew at the port registers, result pin positions,
scan chains, flat timing), the project's own scripts in `flow/checks` and
`tests/scan` do; `doc/integration.rst` describes them.

## Documents

- `doc/specification.rst`: the plan, with floorplan, clocking and the
  derivation of the main sizes and margins.
- `doc/interface.rst`: ports, registers and protocols.
- `doc/design_review.rst`: the review table.
- `doc/protocol_models.rst`: the Murphi models and what they found.
- `runs/`: one record for each run that decided something, and
  `runs/runs.csv`.
