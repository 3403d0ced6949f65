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
  `mgu_slice_rebuild_01`, and again with the RTL of 58d0e83, since the
  slice's bench compiles two top files that it changed: 29 checks, run
  `mgu_top_route_14`).
- The top `mgu_top` is built from the RTL of 58d0e83 as trial `fp11`
  (flow of 5f3ec48): the mends of records `mgu_top_rtl_01` (a query ends
  only once its result registers are empty, CFG_CURRENT falls with a
  QUERY_OP write, the merge operations are fixed at the handshake of a
  query's first list beat, the core reset reaches the register file
  through one clocked value) and `mgu_top_rtl_02` (CORE_RESET holds
  through a fabric reset, BUSY holds while a next query's first beat
  waits). `fp11` is synthesized (79,895 cells, sign-off's size check
  passes), placed (-11.7 ps setup at SS on placement parasitics), clocked
  (port registers within 24.5 ps of the mean, setup -24.8 ps and hold
  -99.9 ps after the tree's repair) and routed globally (run
  `mgu_top_route_13`: setup +0.1 ps and hold -78.7 ps on the router's
  parasitics), then routed in detail with 0 violations (2 h 7 min at 14
  threads, 41.3 GB). Its whole sign-off run as routed, with no
  post-route repair, ends **SIGNOFF OPEN** (run `mgu_top_route_14`, RTL
  and configuration of 58d0e83): 25 checks pass, among them bench,
  coverage, mutants, gatesim, equiv, rtl, crossings, grid, power, drc,
  lvs, routing and levels; open are slack (setup -63.6 ps at SS, hold
  -86.3 ps at SS at the list inputs), clocks (port registers 77.0 ps
  from the mean, clock slew 91.2 ps at TT), electrical (955 slew pins
  over at SS) and ir (the tool row, 7.66%). Every miss is a pending
  row. The scan shift test passes on all ten chains. Its post-route
  repair `fp11r` ran its first session (-9.0 ps setup and -12.9 ps hold
  with the changed nets on placement estimates); its detailed route
  stopped at a pin without access (DRT-1231) in a result lane's stage
  and was not run again, so no repaired top has been timed.
- The earlier trials stay in their records: `fp10` (RTL of 13196e9,
  routed to GDS, runs `mgu_top_route_11` and `mgu_top_route_12`, with
  its first post-route repair `fp10r`, whose route was not resumed once
  the RTL changed) and the trials up to `fp9r8` before it (runs
  `mgu_top_route_08` to `mgu_top_route_10`, `mgu_top_repair_03` to
  `mgu_top_repair_06`, `mgu_top_eco_01`, `mgu_top_eco_rev_01` and
  `mgu_top_eco_rev_03`), with the whole sign-off run of `fp6` (run
  `mgu_top_route_08`, **SIGNOFF FAIL**, every miss pending). The ECO
  revision's top script (`make eco-top`) was last run on
  `fp9r` at e3c1fbb.
- Hand-off views of the slice, both revisions, are built and checked (run
  `views_slice_01`, and again on the rebuilt slice, run
  `mgu_slice_rebuild_01`). The top's base views were built from `fp9r2`
  (RTL before 13196e9; runs `views_top_01`, `views_top_02`) and have not
  been built from `fp10` or `fp11`.

## Targets

| Target | Specification | Base revision | ECO revision | Run, commit |
|---|---|---|---|---|
| Input positions per kcycle, evenly banked | at least 8000 | 8000 | same RTL | whole sign-off run on `fp11`, `mgu_top_route_14`, 58d0e83 |
| Gathered rows per kcycle, evenly banked | at least 8000 | 8000 | same RTL | same run |
| Rows per kcycle, uniformly random banks (about 1,815 rows a query in steps of 1 to 8 rows over segments 0 and 1, both resident, lists streamed) | stated as a figure of `QUEUE_DEPTH` | 6974 at depth 4, 6865 at depth 16 | same RTL | `bench_throughput_01` on the RTL of 603d68f |
| Gather round trip, idle unit | at most 14 cycles | 13 in RTL simulation; 33 + i cycles from list beat to result beat for position i of the beat, each position at its bound (the bench fails every row with the bound lowered by one, `+latency_base=32`) | same RTL | bench `test=latency`, clean clone of 0596354; the per-position bound from `signoff run --only bench` at 844dbe5 |
| Bench mutants (top, slice) | at least 85% (all), 70% (control) | top 28 of 30 and 17 of 20 (survivors printed by sign-off; earlier ones in `runs/bench_mutants_01.rst`); slice 27 of 30 and 17 of 20 | same RTL | whole sign-off run on `fp11`, `mgu_top_route_14`, 58d0e83 (the same survivors as `.ci/run` at 922f46c); `mgu_slice_route_06`, dc779b6 |
| Line and branch coverage | at least 90% | 99.8% of lines (976 of 978), 99.6% of branches (449 of 451) | same RTL | `.ci/run` on a clean clone of 922f46c; the same 99.8% and 99.6% in the whole sign-off run of `mgu_top_route_14`, 58d0e83 |
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | SIGNOFF PASS, 29 checks (frozen and goals among them) | `mgu_slice_route_06`, dc779b6; `signoff/mgu_slice_eco.toml --record`, 1352232 |
| Slice setup and hold, every mode and corner | at least 0 | +37.1 ps setup (SS), +3.6 ps hold (FF) | the base database | `mgu_slice_route_06` |
| Slice routing | no overflow, no DRC | 0 overflow, 0 violations, sign-off DRC passes | the base database | `mgu_slice_route_06` |
| Slice static IR drop | at most 1% | 0.50% VDD, 0.48% VSS | the base database | `mgu_slice_route_06` |
| Slice clock and signal slew | at most 60 ps (clock, TT), 320 ps (signal) | 56.8 ps clock, 0 signal pins over | the base database | `mgu_slice_route_06` |
| Slice outline | at most 16,900 um2 | 16,595.5 um2 | the base outline | `mgu_slice_route_06` |
| Slice cells as placed | nearest 26,000 | 20,662 at depth 4 (28,425 with repair, taps aside) | no cell changed | `mgu_slice_route_06`; `mgu_top_eco_rev_01` |
| Slice utilization | 52% | 53.5% | the base database | `make check-slice-physical` on `mgu_slice_route_06` |
| Slice port registers' clock (own check) | at most 30 ps apart | 51.6 ps (253.6 to 305.3 ps at SS); sign-off's check from the mean passes at 28.0 ps | the base database | same |
| SLVT share | at most 28% of cells | slice 10.0%; top 8.5% as routed (`fp11`) | not measured | `make check-slice-physical` on `mgu_slice_route_06`; `make check-top-physical` on `fp11`, `mgu_top_route_14` |
| Cells touched by the ECO | slice at most 3%, top at most 15% | | slice 0%; the top's ECO has not run on `fp10` (on `fp9r`, the RTL before 13196e9: 2.82%, through global routing) | `mgu_top_eco_rev_03`, e3c1fbb |
| Result pins | middle third of the south edge (base), eastern third (ECO) | pins in the middle third (539.2 to 1,075.7 um); on `fp11` the result bank's check fails on `res_tvalid`, whose launching gate `u_result_gate/_0_` lies 275.2 um from its pin (1 of 866 bits beyond 67.4 um) | not run on `fp10` | `result_pins.py` in `make check-top-physical` on `fp11`, `mgu_top_route_14` |
| List-input budget | 40% (base), 50% (ECO) of the period | in the constraints | in the ECO constraints; not timed on `fp10` (on `fp9r`'s ECO, the RTL before 13196e9: -233.7 ps on global-route parasitics) | `eco/mgu_top_eco_func.sdc`; `mgu_top_eco_rev_03` |
| Top planned size | 80,000 cells, synthesis may hold 1.5 times | 79,895 cells synthesized (`fp11`), size check passes | same netlist | `signoff --only size` on `fp11`, `mgu_top_route_13`, 58d0e83 |
| Top strip | about 6:1 | 1,616.6 x 270 um (5.99:1), channels 9.95 um (as routed on `fp11`) | the base outline | `make check-top-physical` on `fp11`, `mgu_top_route_14` |
| Top setup at SS after placement | no worse than -44 ps | -11.7 ps on trial `fp11` (4 endpoints, TNS -31.6 ps, response spine to a request allocator's credit counter) | | `make top-timing` on `fp11`, `mgu_top_route_13`, 58d0e83 |
| Top setup and hold after the tree | at least 0 | -24.8 ps setup, -99.9 ps hold (TNS -7.46 ns) after the tree step's repair (placement parasitics) | | `mgu_top_route_13`, trial `fp11`, 58d0e83 |
| Top clock slew | at most 60 ps at TT (sign-off); 45 ps at SS at the leaves (flow's aim) | routed `fp11`: 91.2 ps at TT on 66 of 28,656 clock pins (worst `u_lin_tree/g_branch[3].copy_data[14]`) | | whole sign-off run on `fp11`, `mgu_top_route_14` |
| Top port registers' clock | at most 44.4 ps from the mean | routed `fp11`: 77.0 ps from the mean at SS, 60.7 TT, 50.3 FF (376, 166 and 15 of 1,713 over; the latest `u_fill_dist/pin_user[4]` at 912.3 ps against a mean of 835.3 ps at SS), 24.5 ps after the tree, on placement parasitics; own check (max less min, limit 30 ps): 1,720 registers 812.6 to 917.9 ps at SS, 105.3 ps apart | clock tree frozen | whole sign-off run and `make check-top-physical` on `fp11`, `mgu_top_route_14`; `mgu_top_route_13` |
| Top global routing | no overflow | `fp11`: 0 overflow in the first route (3,584,916 um), the router's congestion warning after the slew repair's incremental routes (count not reported); setup +0.1 ps and hold -78.7 ps (TNS -163.1 ps, list-input skid registers) on the router's parasitics after repair | | `mgu_top_route_13`, trial `fp11`, 58d0e83 |
| Top detailed routing | no violation | `fp11`: 0 violations after 6 iterations (48,796 in the first), 3,351,429 um, 0 antenna violations, 2 h 7 min at 14 threads, 41.3 GB | not routed | `mgu_top_route_13`, trial `fp11`, 58d0e83 |
| Top setup and hold, routed (sign-off's timing checks) | at least 0 | `fp11`, no post-route repair: setup -63.6 ps at SS (71 endpoints, TNS -1.305 ns, list tree's hop to `g_branch[0]`); hold -86.3 ps at SS, -76.5 TT, -70.0 FF (39, 107 and 362 endpoints; list inputs into `u_list_dist/skid_beat`); 955 pins over the slew limit at SS, 145 at TT, 123 at FF | not routed | whole sign-off run on `fp11`, `mgu_top_route_14` |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN on `fp11` (no post-route repair): 25 checks pass; open slack, clocks, electrical and ir, each a pending row | no run | `mgu_top_route_14`, 58d0e83 |
| Top static IR drop | at most 2% | `fp11`: sign-off 7.66% VDD, 7.31% VSS (53.6 mV at slice 7; tool row: each slice's current enters at its centre); own check not run on `fp11` (on `fp6`, the RTL before 13196e9: 1.18% VDD, 1.17% VSS, where sign-off read the same 7.66% and 7.31%) | not run | `mgu_top_route_14`; `mgu_top_ir_01`, 160806d |
| Flat timing, both levels | at least 0 | `fp11`: func SS setup -63.6 ps and hold -91.6 ps (list inputs), func FF hold -70.9 ps, shift SS hold -38.6 ps and shift FF -43.1 ps (`fill_tuser[3]` to `u_fill_dist/pin_user[3]`); the slice pins' flat and hierarchical slacks differ by up to 107.7 ps (setup at `u_slice_2/ret_data[45]`, 333.2 ps flat) | not run | `make flat-timing` on `fp11`, `mgu_top_route_14` |
| Scan chains | every chain passes; longest core chain within 15% of their mean | `fp11`: all 10 chains pass the shift simulation (78,414 flops, 52,261 shift cycles), longest core chain 8,710 flops (0.04% above the mean); `fp10` (RTL of 13196e9): 9 of 10 chains pass (78,415 flops); chain 4 fails, since a clock-gate copy on it has its clock pin on no net; longest core chain 8,710 flops (0.04% above the mean of 8,706) | not run | `tests/scan/run.sh` on `fp11`, `mgu_top_route_13`; on `fp10`, `mgu_top_route_12` |
| Protocol models | pass, each old rule failing | pass (11.75 M and 1.28 M states) | same RTL | `make model`, 38369d8 |

The SRAM timing rests on the kit's single fakeram Liberty view with a 10%
derate, as `signoff` notes, so every SRAM path's figure is an estimate.

## Open

- **Top layout on the current RTL**: trial `fp11` is routed and signed
  off whole as routed (run `mgu_top_route_14`, **SIGNOFF OPEN**). Its
  post-route repair `fp11r` has its first session's database
  (`6_repair_grt.odb`); its detailed route stopped with DRT-1231 at
  `u_result/g_lane[0].u_stage/data_out[87]`'s scan input, the first such
  stop outside the crossbars' allocators, and is to run again with that
  pin in `REPAIR_ROUTE_UNROUTE`, then be signed off whole.
- **Top timing** (`signoff/pending`, rows slack, electrical; `fp11`, run
  `mgu_top_route_14`): setup missed by 63.6 ps at SS on the list tree's
  hop from `u_lin_tree/root_data` (launched under tap 7 at 949.1 ps) to
  `g_branch[0].copy_data` (captured under tap 1 at 763.5 ps), through
  `BUFx2` and `BUFx3` repeaters of up to 223 ps a stage; hold by 86.3 ps
  at SS at the list inputs' skid registers (`list_tkeep[18]` to
  `u_list_dist/skid_beat[10]`): the input's minimum delay counts from a
  reference register clocked at 782.3 ps, the skid register is clocked at
  924.3 ps, and the data path takes 67 ps. The global route's hold repair
  could not move that endpoint (-78.7 ps from its tenth iteration); the
  post-route repair's first session took it to -12.9 ps on its estimates.
  955 pins are over the slew limit at SS. The skew between far taps,
  under about 830 ps of insertion with 5% derates, is the common cause of
  the setup misses, as on the earlier trials.
- **Clock pins on no net**: on `fp10` the tree builder left one clock-gate
  copy's `CLK` on no net (nine registers unclocked, scan chain 4 broken),
  although it had counted the pin among tap 8's sinks; its cause inside
  the tree builder was not traced. `flow/scripts/clock_sink_check.tcl`
  joins such pins to the nearest leaf net after the tree and in the
  post-route repair; on `fp11` it found none after the tree.
- **Global route's hold repair** now repairs hold to no margin
  (`TOP_GRT_HOLD_MARGIN`, 5f3ec48): on `fp10`, to the flow's 10 ps, it
  spent 46 of its 70 minutes on endpoints between 0 and that margin with
  the total slack unchanged, and its move cap did not bind.
- **Top clocks** (`signoff/pending`, row clocks; `fp11`, run
  `mgu_top_route_14`): port registers up to 77.0 ps from their mean at
  SS (376 of 1,713 over 44.4 ps; the latest `u_fill_dist/pin_user[4]` at
  912.3 ps against a mean of 835.3 ps), and clock slew of 91.2 ps at TT
  on 66 pins (the worst under the list tree's east branch,
  `u_lin_tree/g_branch[3]`). The tree step had left
  the port registers within 24.5 ps on placement parasitics, so the
  routed tree departs from its estimate by about 50 ps; the post-route
  repair aims them at the mean again.
- **Flat timing** (`make flat-timing` on `fp11`, run `mgu_top_route_14`)
  agrees with sign-off's setup at SS (-63.6 ps) and finds hold 5.3 ps
  worse at the list inputs (-91.6 ps at SS). The slice pins' flat and
  hierarchical slacks differ by up to 107.7 ps, on setup paths with over
  230 ps of slack (slice 2's `ret_data`, the slices' `lin_data`):
  `write_timing_model` leaves the derates out, so the slices' arcs carry
  no OCV at the top, and the views' clock-to-output tables rise more
  steeply with load than the slice's own timing (runs
  `mgu_top_repair_04`, `mgu_top_repair_06`); the rest of the gap is not
  explained.
- **Router time and memory**: the top's detailed route took 2 h 7 min and
  41.3 GB at 14 threads on `fp11` (2 h 24 min on `fp10`) and must run alone; a post-route
  repair's route took 38 to 40 GB (runs `mgu_top_route_10`,
  `mgu_top_repair_05`). Neither a cap on glibc's arenas nor jemalloc
  lowered it. The repair's route unroutes the crossbar allocators'
  scan-flop nets first; on `fp11r` it still stopped once with DRT-1231,
  late in its third iteration, about 1 h 33 min in, on a result lane's scan flop
  (run `mgu_top_route_14`).
- **ECO revision of the top**: not run on `fp11`. On `fp9r` (RTL before
  13196e9) the moved result outputs missed setup by 169.5 ps, `res_tready`
  by 173.9 ps and the list inputs by 233.7 ps on global-route parasitics
  (run `mgu_top_eco_rev_03`); its detailed route, equivalence and the
  slice's ECO budgets from flat timing have not run.
- **Result pins**: on `fp11` `res_tvalid`'s launching gate lies 275.2 um
  from its pin; moving it to the midpoint (tried on `fp9r8`) passed the
  check but cost 217.8 ps of setup on that output without a buffer.
- **Top IR drop (tool row):** sign-off takes each slice's current in at
  the slice's centre column and reports 7.66% on VDD and 7.31% on VSS on
  `fp11` with sign-off 1.6d (run `mgu_top_route_14`), the figures it gave
  on `fp6` (run `mgu_top_route_08`); the project's own check
  (`make check-top-ir`) spreads the current over the slice's straps and
  found 1.18% against 2% on `fp6` (run `mgu_top_ir_01`, RTL before
  13196e9). It has not run on `fp11`.
- **Bench:** `final_hold` fails on the current RTL as a listed miss, since
  no traffic now reaches the state it was written for (the final beat
  pending while a lane holds a row), so the final-beat term of the lanes'
  next occupancy is not exercised (`runs/bench_cases_02.rst`). Since
  13196e9 it fails with no final beat for its query 1: query 0 ends only
  once its rows are taken, so query 1's segment, offered before that end
  against the fill rule, goes to query 0 (run `mgu_top_rtl_01`). The
  weaknesses of the four tests added at 13196e9 and the three added at
  edea52b are listed in records `mgu_top_rtl_01` and `mgu_top_rtl_02`. The probed runs are outside sign-off's twelve bench runs.
- **Scan:** on `fp11` all ten chains pass the shift simulation (longest
  core chain 8,710 flops). The stitch by place joins slice 7's chain end to a top register about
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
| `make top-repair` | Post-route repair of the top: clock pins left on no net joined to the nearest leaf net, clock leaves sized, slow leaves split into copies of their driver by place, slow clock nets and slow long signal nets routed again (the signal nets on M4 to M7), port registers aimed at the clock's mean as sign-off measures it (a clock cell is hung one level up only within 20 um of its new net), delay moved from below to above clock gates whose enables miss setup, early capture clocks of failing paths delayed (optionally the result outputs' launching cells placed at their midpoint, TOP_REPAIR_RESULT_PLACE = 1), hold buffers with slack to spare taken back, small repeaters on failing hops sized up, then slew, hold and bounded setup repaired on the extracted parasitics with changed nets estimated from placement, changed nets rerouted globally (`make top-repair-grt`), then routed in detail in a second session with the final report and GDS again (`make top-repair-route`); it may run again on its own routed result (trials `fp9r`, `fp9r2` of run `mgu_top_repair_03`, `fp9r4` of run `mgu_top_repair_04`) |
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
The top takes about 4 h 55 min to GDS: on trial `fp11` (run
`mgu_top_route_13`) synthesis 3 minutes, floorplan and placement 14
minutes, the tree 27 minutes and global routing with its repair 1 h 56
min at 8 threads (56 minutes of it in slew repair, 27 in hold repair),
detailed routing 2 h 7 min at 14 threads (41.3 GB, and it must run
alone), and the final database and GDS about 7 minutes (`fp10`, run
`mgu_top_route_12`). The
post-route repair's first session takes 7 to 18 minutes (12 on `fp11r`), and its
detailed route 54 to 87 minutes at 14 threads (38 to 40 GB; runs
`mgu_top_repair_03` to `mgu_top_repair_06`); on `fp11r` its first two
iterations took 1 h 21 min (39.4 GB, run `mgu_top_route_14`). The whole
sign-off run of the top took 2 h 36 min at 14 jobs (`fp11`, run
`mgu_top_route_14`), its timing checks ending after 46 minutes and its
clock checks after 1 h 31 min.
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
