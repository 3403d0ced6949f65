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
  **SIGNOFF PASS** (run `mgu_slice_route_06`, flow of dc779b6). Its ECO
  revision is the base database, since the ECO top leaves the slice's
  port budgets unchanged, and its whole sign-off run under the ECO
  configuration ends **SIGNOFF PASS** (29 checks; `signoff run
  signoff/mgu_slice_eco.toml --record`, commit 1352232, figures in
  `runs/signoff.csv`).
- The top `mgu_top` has routed databases but no passing sign-off. Its
  last whole sign-off run ended **SIGNOFF FAIL** with every miss pending
  (run `mgu_top_route_08`, 81aa4c4). The best routed trial, `fp7` (run
  `mgu_top_route_09`), misses setup by 87.8 ps and hold by 100.9 ps at SS
  in sign-off's timing checks. Its post-route repair is now routed with
  no violation; sign-off's timing checks on it give hold -36.2 ps (SS)
  and -48.7 ps (FF) and 156 slew pins, but setup -501.1 ps on 50 list-tree
  endpoints and -146.1 ps at 44 result outputs (run `mgu_top_eco_01`,
  commit 1352232).
- The RTL changed once after the last routed top: the query sequencer now
  holds the next query until the final result beat has been taken
  (commit 53073a5), since a next query with no rows could lose its final
  beat. No routed top has that RTL yet; trial `fp9` carries it through
  its clock tree (run `mgu_top_cts_09`).
- The ECO revision's scripts (`make eco-slice`, `make eco-top`) and
  sign-off configurations exist. On trial `fp7` the top's ECO moves the
  result pins, repairs and routes globally (2.60% of its cells touched),
  but leaves the moved outputs 271.8 ps and `res_tready` 339.5 ps short
  of setup; its detailed route has not run (run `mgu_top_eco_rev_01`).

## Targets

| Target | Specification | Base revision | ECO revision | Run, commit |
|---|---|---|---|---|
| Input positions per kcycle, evenly banked | at least 8000 | 8000 | same RTL | sign-off `--only bench` on the RTL of 53073a5 |
| Gathered rows per kcycle, evenly banked | at least 8000 | 8000 | same RTL | same run |
| Rows per kcycle, uniformly random banks | stated as a figure of `QUEUE_DEPTH` | 7753 at depth 4 | same RTL | same run |
| Gather round trip, idle unit | at most 14 cycles | 13 in RTL simulation; 33 to 40 cycles from list beat to result beat | same RTL | bench `test=latency`, clean clone of 0596354 |
| Bench mutants (top, slice) | at least 85% (all), 70% (control) | top 28 of 30 and 17 of 20 (survivors in `runs/bench_mutants_01.rst`); slice 27 of 30 and 17 of 20 | same RTL | `make bench` on the RTL of 53073a5; `mgu_slice_route_06`, dc779b6 |
| Line and branch coverage | at least 90% | 99.8% of lines (956 of 958), 99.5% of branches (442 of 444) | same RTL | `make bench` on the RTL of 53073a5 |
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
| Cells touched by the ECO | slice at most 3%, top at most 15% | | slice 0%; top 2.60% (325 added, 463 resized, 2,214 moved) through global routing | `mgu_top_eco_rev_01`, 9a0e95c |
| Result pins | middle third of the south edge (base), eastern third (ECO) | in the middle third | 867 pins moved 538.9 um east on a scratch database; `res_tvalid`'s launch stays 274 um from its planned place | `result_pins.py`, `mgu_top_eco_rev_01` |
| List-input budget | 40% (base), 50% (ECO) of the period | in the constraints | in the ECO constraints; not timed on a routed ECO top | `eco/mgu_top_eco_func.sdc` |
| Top planned size | 80,000 cells, synthesis may hold 1.5 times | 80,029 cells synthesized, size check passes | same netlist | `signoff --only size` on trial `fp7`, 4d3a270 |
| Top strip | about 6:1 | 1,616.6 x 270 um (6.0:1), channels 10 um | the base outline | `mgu_top_place_06` |
| Top setup at SS after placement | no worse than -44 ps | +9.9 ps | | `mgu_top_route_09` trial `fp7`, 1ec1f36 |
| Top setup and hold after the tree | at least 0 | -64.8 ps setup, -82.0 ps hold (placement parasitics, setup repair capped at 400 moves) | | `mgu_top_cts_09` trial `fp9`, d112d3d |
| Top clock-gate leaf slew after the tree | at most 45 ps at SS (flow's aim) | 136 leaf nets over (fp7: 692) | | same |
| Top port registers' clock after the tree | at most 44.4 ps from the mean | 44.8 ps from the port registers' mean at SS on placement parasitics | clock tree frozen | same |
| Top global routing | no overflow | 0 overflow (trial `fp9`: 0, 3.5% less wire) | ECO on `fp7`: guides for every net | `mgu_top_route_09` trial `fp7`, 7c6b9ab; `mgu_top_cts_09` trial `fp9`, 57d46d0 |
| Top detailed routing | no violation | 0 violations after 17 iterations (2 h 31 min, 42.0 GB at 12 threads) | not routed | `mgu_top_route_09` trial `fp7`, 3f51e24 |
| Top setup and hold, routed (sign-off's timing checks) | at least 0 | -87.8 ps setup (SS), hold -100.9 ps (SS) and -89.2 ps (FF), 374 slew pins over; after the post-route repair -501.1 ps setup, -36.2 and -48.7 ps hold, 156 slew pins | not routed | `--only timing,placement` on `mgu_top_route_09` trial `fp7`, 160806d; `--only timing` on `mgu_top_eco_01`, 1352232 |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL, every miss pending | no run | `mgu_top_route_08`, 81aa4c4 |
| Top static IR drop | at most 2% | sign-off 7.66% VDD, 7.31% VSS (tool row); own check 1.18% VDD, 1.17% VSS | not run | `mgu_top_route_08`; `mgu_top_ir_01`, 160806d |
| Flat timing, both levels | at least 0 | func SS -281.8 ps setup, -290.9 ps hold (older top) | not run | `flow/checks/flat_timing.sh` on `mgu_top_route_07`, a60e50d |
| Scan chains | every chain passes; longest core chain within 15% of their mean | routed trial `fp7`: 10 chains pass, longest 28,576 (228% over the mean); balanced stitch on a placed top: longest 8,708 (0.03% over), traced only | not run | `tests/scan/run.sh` on `mgu_top_route_09`, 160806d; `mgu_top_scan_01`, 2c87b3a |
| Protocol models | pass, each old rule failing | pass (11.75 M and 1.28 M states) | same RTL | `make model`, 38369d8 |

The SRAM timing rests on the kit's single fakeram Liberty view with a 10%
derate, as `signoff` notes, so every SRAM path's figure is an estimate.

## Open

- **Top timing** (`signoff/pending`, rows slack, clocks, electrical): on
  the routed trial `fp7` the list tree's hop from the middle of the strip
  to its west end misses setup by 87.8 ps at SS, because the global
  router laid its 110 um repeater nets on M2; counting critical nets for
  the resistance-aware layer assignment changed no layer (run
  `mgu_top_cts_09`), so the post-route repair takes it. The list inputs
  miss hold by 100.9 ps at SS: their skid registers are clocked 89 ps
  after the reference register, and the 5% derates cost about 86 ps on
  a port path. Three tries at clocking the late port registers earlier
  missed (same run). Sign-off's clock checks have not run on a top with
  the clock gates split by span.
- **Top post-route repair** (`make top-repair`): on trial `fp7` it routes
  with no violation in 1 h 33 min at 11 threads (37.3 GB), and improves
  hold and slew, but its changes were judged on placement estimates, and
  the routed result misses setup by 501.1 ps on the list tree and 146.1 ps
  at the result outputs (run `mgu_top_eco_01`). A second round on the
  routed database's own extraction has not run, nor have sign-off's clock
  checks on it.
- **ECO revision of the top**: on trial `fp7` the script moves the pins,
  repairs within its scope and routes globally, but the result outputs
  miss setup by 271.8 ps, `res_tready` by 339.5 ps and the list inputs by
  199.4 ps at the 50% budget, with 2.60% of the cells touched against 15%
  (run `mgu_top_eco_rev_01`). Its detailed route, sign-off, equivalence
  and the result-pin check on a routed ECO top have not run.
- **Top IR drop (tool row):** sign-off takes each slice's current in at
  the slice's centre column and reports 7.66%; the project's own check
  (`make check-top-ir`) spreads it and finds 1.18% against 2%. It has run
  on the top of run `mgu_top_route_08` only.
- **Bench:** `final_hold` fails on the current RTL as a listed miss, since
  no traffic now reaches the state it was written for (the final beat
  pending while a lane holds a row), so the final-beat term of the lanes'
  next occupancy is not exercised (`runs/bench_cases_02.rst`). The probed
  runs are outside sign-off's twelve bench runs.
- **Scan:** the top's shift simulation with the balanced chains has not
  run (its Verilator model needs more than 6 GB); only the trace checked
  the new chains.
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
| `make top-repair` | Post-route repair of the top: clock leaves sized, slew, hold and bounded setup repaired on the extracted parasitics, changed nets rerouted globally, then routed in detail in a second session, final report and GDS again (has not yet completed) |
| `make top-congestion` | Global routing of the placed top, with the overflow summed by zone (spine, slices, channels) |
| `make top-timing`, `make top-paths` | Placed top's timing at SS, and its failing endpoints grouped by start and end register |
| `make check-top-ir` | The top's static drop with each slice's current spread along its supply straps, on sign-off's exported top and both levels' sign-off power tables (own stand-in for the IR tool row; about 15 minutes a net) |
| `make signoff` | Both levels from a clean checkout to GDS, whole sign-off runs with `--record`, the project's checks, the scan shift test and flat timing (not yet run through as a whole; flat timing and the scan test ran on the routed top of run `mgu_top_route_07`) |
| `make eco-slice`, `make eco-top` | The ECO revision of each level, from its routed base database (`ECO_TOP_BASE` names the top's base results folder); `make signoff-eco` signs both off with `signoff/mgu_slice_eco.toml` and `signoff/mgu_top_eco.toml` |
| `make views` | Hand-off views of both levels in one revision (`REVISION=base` or `eco`): GDS, netlist, LEF, Liberty and SPEF at SS, TT and FF, and a stand-alone SDC for each mode and corner, each view checked; `make views-slice` and `make views-top` build one level (`doc/integration.rst`) |

Make `build/` a link to a folder outside the checkout before you start, since
the flow writes several gigabytes there.

Run time, from the logs of the runs named: the slice takes about an hour
from synthesis to GDS at 6 threads, 48 minutes of it in detailed routing
(run `mgu_slice_route_06`), and its whole sign-off run about 30 minutes.
The top takes about 4 h 40 min to GDS at 12 threads: 20 minutes to the
placed database, 12 for the tree step, 1 h 40 min for global routing and
its repair, 2 h 31 min for detailed routing (42.0 GB), and 6 minutes for
the final database and GDS (run `mgu_top_route_09`). The top's whole
sign-off run took over two hours in run `mgu_top_route_08`, most of it in
the clock and constraint checks. `make signoff` therefore does not fit
one six-hour session. Each stage writes its database, and the stage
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
