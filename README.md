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
  threads, 41.3 GB). On it sign-off's structure and placement checks
  pass (its other checks have not run on `fp11`), and the scan shift
  test passes on all ten chains. It has not been
  repaired after routing or timed by sign-off, so no sign-off timing
  figure of the top below is of the current RTL.
- The earlier trials stay in their records: `fp10` (RTL of 13196e9,
  routed to GDS, runs `mgu_top_route_11` and `mgu_top_route_12`, with
  its first post-route repair `fp10r`, whose route was not resumed once
  the RTL changed) and the trials up to `fp9r8` before it (runs
  `mgu_top_route_08` to `mgu_top_route_10`, `mgu_top_repair_03` to
  `mgu_top_repair_06`, `mgu_top_eco_01`, `mgu_top_eco_rev_01` and
  `mgu_top_eco_rev_03`). The top's last whole sign-off run is among them
  (run `mgu_top_route_08`, **SIGNOFF FAIL**, every miss pending). Where
  the tables below give a routed top's figure, it is `fp10`'s and says
  so. The ECO revision's top script (`make eco-top`) was last run on
  `fp9r` at e3c1fbb.
- Hand-off views of the slice, both revisions, are built and checked (run
  `views_slice_01`, and again on the rebuilt slice, run
  `mgu_slice_rebuild_01`). The top's base views were built from `fp9r2`
  (RTL before 13196e9; runs `views_top_01`, `views_top_02`) and have not
  been built from `fp10`.

## Targets

| Target | Specification | Base revision | ECO revision | Run, commit |
|---|---|---|---|---|
| Input positions per kcycle, evenly banked | at least 8000 | 8000 | same RTL | sign-off `--only bench` in `.ci/run` on a clean clone of 922f46c |
| Gathered rows per kcycle, evenly banked | at least 8000 | 8000 | same RTL | same run |
| Rows per kcycle, uniformly random banks (about 1,815 rows a query in steps of 1 to 8 rows over segments 0 and 1, both resident, lists streamed) | stated as a figure of `QUEUE_DEPTH` | 6974 at depth 4, 6865 at depth 16 | same RTL | `bench_throughput_01` on the RTL of 603d68f |
| Gather round trip, idle unit | at most 14 cycles | 13 in RTL simulation; 33 + i cycles from list beat to result beat for position i of the beat, each position at its bound (the bench fails every row with the bound lowered by one, `+latency_base=32`) | same RTL | bench `test=latency`, clean clone of 0596354; the per-position bound from `signoff run --only bench` at 844dbe5 |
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
| SLVT share | at most 28% of cells | slice 10.0%; top 8.2% as routed (`fp10`, RTL of 13196e9) | not measured | `make check-slice-physical` on `mgu_slice_route_06`; `make check-top-physical` on `fp10`, `mgu_top_route_12` |
| Cells touched by the ECO | slice at most 3%, top at most 15% | | slice 0%; the top's ECO has not run on `fp10` (on `fp9r`, the RTL before 13196e9: 2.82%, through global routing) | `mgu_top_eco_rev_03`, e3c1fbb |
| Result pins | middle third of the south edge (base), eastern third (ECO) | pins in the middle third (539.2 to 1,075.7 um); on `fp10` (RTL of 13196e9) the result bank's check fails on `res_tvalid`, whose launching gate `u_result_gate/_0_` lies 274.0 um from its pin (1 of 866 bits beyond 67.4 um) | not run on `fp10` | `result_pins.py` in `make check-top-physical` on `fp10`, `mgu_top_route_12` |
| List-input budget | 40% (base), 50% (ECO) of the period | in the constraints | in the ECO constraints; not timed on `fp10` (on `fp9r`'s ECO, the RTL before 13196e9: -233.7 ps on global-route parasitics) | `eco/mgu_top_eco_func.sdc`; `mgu_top_eco_rev_03` |
| Top planned size | 80,000 cells, synthesis may hold 1.5 times | 79,895 cells synthesized (`fp11`), size check passes | same netlist | `signoff --only size` on `fp11`, `mgu_top_route_13`, 58d0e83 |
| Top strip | about 6:1 | 1,616.6 x 270 um (5.99:1), channels 9.95 um (as routed on `fp10`; `fp11` has the same outline and floorplan) | the base outline | `make check-top-physical` on `fp10`, `mgu_top_route_12` |
| Top setup at SS after placement | no worse than -44 ps | -11.7 ps on trial `fp11` (4 endpoints, TNS -31.6 ps, response spine to a request allocator's credit counter) | | `make top-timing` on `fp11`, `mgu_top_route_13`, 58d0e83 |
| Top setup and hold after the tree | at least 0 | -24.8 ps setup, -99.9 ps hold (TNS -7.46 ns) after the tree step's repair (placement parasitics) | | `mgu_top_route_13`, trial `fp11`, 58d0e83 |
| Top clock slew | at most 60 ps at TT (sign-off); 45 ps at SS at the leaves (flow's aim) | not run on `fp11`; routed `fp10` (RTL of 13196e9): 110.4 ps at TT on 179 of 28,646 clock pins (`u_req_xbar` allocator slots) | | `--only clocks` on `fp10`, `mgu_top_route_12` |
| Top port registers' clock | at most 44.4 ps from the mean | `fp11`: within 24.5 ps of the mean after the tree (placement parasitics, 201 delay buffers); routed `fp10` (RTL of 13196e9): 85.0 ps from the mean at SS, 78.0 TT, 74.1 FF (552 of 1,713 over at SS, the latest `u_list_dist/port_taken`); own check (max less min, limit 30 ps): 1,720 registers 764.8 to 911.0 ps at SS, 146.2 ps apart | clock tree frozen | `mgu_top_route_13`; `--only clocks` and `make check-top-physical` on `fp10`, `mgu_top_route_12` |
| Top global routing | no overflow | `fp11`: 0 overflow in the first route (3,584,916 um), the router's congestion warning after the slew repair's incremental routes (count not reported); setup +0.1 ps and hold -78.7 ps (TNS -163.1 ps, list-input skid registers) on the router's parasitics after repair | | `mgu_top_route_13`, trial `fp11`, 58d0e83 |
| Top detailed routing | no violation | `fp11`: 0 violations after 6 iterations (48,796 in the first), 3,351,429 um, 0 antenna violations, 2 h 7 min at 14 threads, 41.3 GB | not routed | `mgu_top_route_13`, trial `fp11`, 58d0e83 |
| Top setup and hold, routed (sign-off's timing checks) | at least 0 | not run on `fp11`; `fp10` (RTL of 13196e9): -129.4 ps setup (SS, 296 endpoints, TNS -10.96 ns), hold -79.9 ps (SS), -85.9 ps (FF), 1,031 slew pins over at SS | not routed | `--only parasitics,slack,electrical` on `fp10`, `mgu_top_route_12` |
| Top sign-off | SIGNOFF PASS | no whole run on `fp11` or `fp10`; the last, on `fp6` (the RTL before 13196e9), ended SIGNOFF FAIL with every miss pending | no run | `mgu_top_route_08`, 81aa4c4 |
| Top static IR drop | at most 2% | not run on `fp11` (on `fp10` sign-off's power check stopped at its workload, which fails on that netlist's nine unclocked registers); on `fp6` (the RTL before 13196e9) sign-off 7.66% VDD, 7.31% VSS (tool row) and own check 1.18% VDD, 1.17% VSS | not run | `mgu_top_route_08`; `mgu_top_ir_01`, 160806d |
| Flat timing, both levels | at least 0 | not run on `fp11` or `fp10`; on `fp9r6` (the RTL before 13196e9) func SS -69.4 ps setup, func FF hold -104.2 ps, and the slice pins' flat and hierarchical slacks up to about 68 ps apart | not run | `make flat-timing` on `fp9r6`, `mgu_top_repair_05`, ef42468 |
| Scan chains | every chain passes; longest core chain within 15% of their mean | `fp11`: all 10 chains pass the shift simulation (78,414 flops, 52,261 shift cycles), longest core chain 8,710 flops (0.04% above the mean); `fp10` (RTL of 13196e9): 9 of 10 chains pass (78,415 flops); chain 4 fails, since a clock-gate copy on it has its clock pin on no net; longest core chain 8,710 flops (0.04% above the mean of 8,706) | not run | `tests/scan/run.sh` on `fp11`, `mgu_top_route_13`; on `fp10`, `mgu_top_route_12` |
| Protocol models | pass, each old rule failing | pass (11.75 M and 1.28 M states) | same RTL | `make model`, 38369d8 |

The SRAM timing rests on the kit's single fakeram Liberty view with a 10%
derate, as `signoff` notes, so every SRAM path's figure is an estimate.

## Open

- **Top layout on the current RTL**: trial `fp11` is routed in detail
  with 0 violations (run `mgu_top_route_13`); its post-route repair
  (`make top-repair`), sign-off's timing and clock checks and a whole
  sign-off run are next.
- **Top timing** (`signoff/pending`, rows slack, clocks, electrical; last
  measured on `fp10`, RTL of 13196e9, run `mgu_top_route_12`): setup
  missed by 129.4 ps at SS on the list and configuration trees' east hop,
  launched under tap 7 (clock at 955.0 ps) and captured under tap 14
  (757.5 ps), through `BUFx3` repeaters driving 18 to 34 fF of routed
  wire; hold by up to 85.9 ps on the request crossbar allocators' scan
  hops; 1,031 pins over the slew limit at SS. The first session of
  `fp10`'s post-route repair took setup to 0.0 ps and hold to -6.4 ps
  with the changed nets on placement estimates (466 slew and 203 hold
  buffers, 2,313 cells changed). The earlier trials' repairs (runs
  `mgu_top_repair_03` to `mgu_top_repair_06`) reached -23.1 ps of setup
  at best, but their port alignment and leaf splits under tap 7 cost hold
  (to -211.1 ps); the skew between far taps comes from about 830 ps of
  insertion under 5% derates, which a faster trunk would shorten.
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
- **Top clocks** (last measured on `fp10`, run `mgu_top_route_12`): port registers up to
  85.0 ps from their mean at SS (552 of 1,713 over 44.4 ps; the list
  distributor late, the latest at 911.0 ps against a mean of 826.0 ps),
  and clock slew of 110.4 ps at TT on 179 pins under the request
  crossbar's allocators. The tree step had left them within 27.0 ps on
  placement parasitics, so the routed tree departs from its estimate by
  about 60 ps; the post-route repair aims them at the mean again.
- **Flat timing** has not run on `fp11` or `fp10`. On the earlier trials the slices'
  timing views hid a setup miss into slice 7's reorder buffer, and the
  slice pins' flat and hierarchical slacks differed by up to about 68 ps:
  `write_timing_model` leaves the derates out, so the slices' setup and
  hold arcs carry no OCV at the top (about 21 ps at `ret_data[1]`), and
  the views' clock-to-output tables rise about 2.7 times as steeply with
  load as the slice's own timing (runs `mgu_top_repair_04`,
  `mgu_top_repair_06`); the rest of the gap is not explained.
- **Router time and memory**: the top's detailed route took 2 h 7 min and
  41.3 GB at 14 threads on `fp11` (2 h 24 min on `fp10`) and must run alone; a post-route
  repair's route took 38 to 40 GB (runs `mgu_top_route_10`,
  `mgu_top_repair_05`). Neither a cap on glibc's arenas nor jemalloc
  lowered it. The repair's route unroutes the crossbar allocators'
  scan-flop nets first, after which DRT-1231 has not recurred.
- **ECO revision of the top**: not run on `fp11` or `fp10`. On `fp9r` (RTL before
  13196e9) the moved result outputs missed setup by 169.5 ps, `res_tready`
  by 173.9 ps and the list inputs by 233.7 ps on global-route parasitics
  (run `mgu_top_eco_rev_03`); its detailed route, equivalence and the
  slice's ECO budgets from flat timing have not run.
- **Result pins**: on `fp10` `res_tvalid`'s launching gate lies 274.0 um
  from its pin; moving it to the midpoint (tried on `fp9r8`) passed the
  check but cost 217.8 ps of setup on that output without a buffer.
- **Top IR drop (tool row):** sign-off takes each slice's current in at
  the slice's centre column and reports 7.66%, and did so again with
  sign-off 1.6d (run `mgu_top_ir_02`); the project's own check
  (`make check-top-ir`) spreads it and finds 1.18% against 2%. Both have
  run on the top of run `mgu_top_route_08` only (RTL before 13196e9).
  Tried again on `fp10` with sign-off 1.6d, the drop analysis did not
  run: sign-off's power check, which gives it the activity, stopped on
  its workload, which fails on `fp10`'s final netlist (its nine
  unclocked registers; run `mgu_top_route_13`).
- **Bench:** `final_hold` fails on the current RTL as a listed miss, since
  no traffic now reaches the state it was written for (the final beat
  pending while a lane holds a row), so the final-beat term of the lanes'
  next occupancy is not exercised (`runs/bench_cases_02.rst`). Since
  13196e9 it fails with no final beat for its query 1: query 0 ends only
  once its rows are taken, so query 1's segment, offered before that end
  against the fill rule, goes to query 0 (run `mgu_top_rtl_01`). The
  weaknesses of the four tests added at 13196e9 and the three added at
  edea52b are listed in records `mgu_top_rtl_01` and `mgu_top_rtl_02`. The probed runs are outside sign-off's twelve bench runs.
- **Scan:** on `fp11` all ten chains pass; on `fp10` nine of the ten balanced chains pass the shift
  simulation and chain 4 fails on the unclocked clock-gate copy (longest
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
post-route repair's first session takes 7 to 18 minutes, and its
detailed route 54 to 87 minutes at 14 threads (38 to 40 GB; runs
`mgu_top_repair_03` to `mgu_top_repair_06`). Sign-off's timing checks on
the top take 38 minutes at 5 jobs and its clock checks about an hour at
9 (`fp10`); the whole sign-off run took 2 h 55 min at 12 jobs in run
`mgu_top_route_08`.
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
