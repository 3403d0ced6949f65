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

The design is **not signed off**: the slice is, the top is not. The slice
`mgu_slice` is routed to GDS with no routing violation, and its whole
sign-off run ends **SIGNOFF PASS** (27 checks pass; run
`mgu_slice_route_06`, flow of commit dc779b6, pending rows removed in
commit d19ded0). Its hand-off views (GDS, LEF, Liberty by corner,
netlist, SPEF, SDC) come from that routed database (`make views`).

The top `mgu_top` is routed to GDS with no detailed-routing violation,
and its whole sign-off run is recorded in `runs/signoff.csv` (run
`mgu_top_route_08`: netlist from the RTL of commit 26cae91, flow of
commit 81aa4c4, hold repaired after the tree). It ends **SIGNOFF FAIL**,
with every failing check on the pending list or only asking for a pending
row's removal: LVS, DRC on the sampled windows, grid, placement, routing,
equivalence and structure pass; setup misses by 155.0 ps and hold by
77.2 ps at SS, and size, IR drop, port skew, clock and signal slew stay
open (`signoff/pending`). Flat timing and the scan shift test (ten chains
pass) ran on that routed top.

Run `mgu_top_route_09` (trial `fp7`: main's RTL with the placement fixes
of run `mgu_top_place_07`, new clock steps, and the flow's repair after
global routing) is routed with no violation (17 iterations, 2 h 31 min)
and streamed to GDS. Sign-off's timing and placement checks alone
(`--only timing,placement`, so no sign-off verdict) give setup -87.8 ps
at SS on 144 endpoints (the list tree's root-to-branch hop, behind
nets with up to 1.27 ns of slew), hold -100.9 ps at SS and -89.2 ps at FF
(the list inputs' skid registers, and 109 endpoints at FF), 374 pins over
the slew limit, and placement passes; the scan shift test passes on it.
Its whole sign-off run, the clock checks among it, has not been run.

Sign-off's IR drop check takes each slice's current in at the slice's
centre column, a line load that the slice does not draw: its 7.66% stays
open as a tool row. The project's own check with the slices' current
spread along their straps (`make check-top-ir`) finds 1.18% on VDD and
1.17% on VSS on the same top, against 2% (run `mgu_top_ir_01`).

The RTL is frozen at commit 2912959, with coverage in CI; the later RTL
changes, each with its report, are listed in the specification's RTL
freeze section, the newest in commits 582f0b1 and 26cae91 (the result
bank's registered row flag and final-beat flag copies). Each figure below
comes from the run and commit named in its last column.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Input positions per kcycle, evenly banked | at least 8000 | 8000 | bench `test=workload`, clean clone of 0596354 |
| Gathered rows per kcycle, evenly banked | at least 8000 | 8000 | bench `test=workload`, clean clone of 0596354 |
| Rows per kcycle, uniformly random banks | stated as a figure of `QUEUE_DEPTH` | 7753 at depth 4 | bench `test=random_banks`, clean clone of 0596354 |
| Gather round trip, idle unit | at most 14 cycles | 13 in RTL simulation; 33 to 40 cycles from list beat to result beat | bench `test=latency`, clean clone of 0596354 |
| Bench mutants (top, slice) | at least 85% (all), 70% (control) | top 28 of 30 and 17 of 20; survivors listed in `runs/bench_mutants_01.rst`; the slice's sign-off run catches 27 of 30 (all) and 17 of 20 (control) | `make bench` on the RTL of 582f0b1; `mgu_slice_route_06`, dc779b6 |
| Line and branch coverage | at least 90% | 99.8% of lines (936 of 938), 99.5% of branches (435 of 437) (top's benches, all RTL) | `make bench` on the RTL of 582f0b1 |
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS: 27 pass | `signoff run signoff/mgu_slice.toml -j 10 --record` on `mgu_slice_route_06`, dc779b6 |
| Slice setup and hold slack, every mode and corner | at least 0 | +37.1 ps setup (SS), +3.6 ps hold (FF) | same run, `runs/signoff.csv` |
| Slice routing | no overflow, no DRC | 0 overflow, 0 detailed-routing violations; sign-off DRC passes on its windows | `mgu_slice_route_06`, dc779b6 |
| Slice static IR drop | at most 1% | 0.50% VDD, 0.48% VSS | same sign-off run |
| Slice clock and signal slew | at most 60 ps (clock, TT), 320 ps (signal) | 56.8 ps clock; 0 signal pins over | same sign-off run |
| Top clock insertion, SS | (the trunk the specification plans) | registers' median 880 ps, the taps' mean register arrivals within 22 ps of each other (871 to 893 ps) once balanced | `mgu_top_cts_08` trial `fp4`, 340027b |
| Slice cells as placed | nearest 26,000 (sets `QUEUE_DEPTH`) | 20,662 at depth 4 in sign-off's count (28,425 with repair, taps aside) | same sign-off run; `make check-slice-physical` on `mgu_slice_route_06` |
| Slice utilization | 52% | 53.5% (cells, taps and SRAMs) | `make check-slice-physical` on `mgu_slice_route_06` |
| Port-register clock skew (own check) | at most 30 ps | slice 51.6 ps (insertion 253.6 to 305.3 ps at SS); sign-off's own skew check, from the mean, passes at 28.0 ps against 44.4 ps | `make check-slice-physical` on `mgu_slice_route_06` |
| SLVT share | at most 28% of cells | slice 10.0%; top 16.6% after synthesis | `make check-slice-physical` on `mgu_slice_route_06`; `mgu_top_place_06` |
| Top planned size | 32,000 cells (synthesis may hold 1.5 times) | 81,399 cells (77,160 logic) | `mgu_top_place_06`, c6fd118 |
| Top strip | about 6:1 | 1,616.6 x 270 um (6.0:1), channels 10 um (9.954 um once on the M5 tracks) | `mgu_top_place_06` |
| Top setup slack at SS after placement | no worse than -44 ps | +4.4 ps in clk_core (TNS 0); +9.9 ps on main's RTL and flow | `mgu_top_place_07` trial `pt5`, 792d944; `mgu_top_route_09` trial `fp7`, 1ec1f36 |
| Top setup and hold after the tree | at least 0 | -22.4 ps setup, TNS -1.46 ns, -104.2 ps hold (setup repair capped at 400 moves, hold repaired), placement parasitics | `mgu_top_route_09` trial `fp7`, a779404 |
| Top port registers' clock, after the tree | at most 44.4 ps from their mean | 25.8 ps at SS on placement parasitics (51.0 ps before the alignment step) | `mgu_top_route_09` trial `fp7`, a779404 |
| Top global routing | no overflow | 0 overflow over the slices' routing view; after the flow's repair on its parasitics +0.034 ps setup and -78.5 ps hold (list inputs) | `mgu_top_route_09` trial `fp7`, 7c6b9ab |
| Top detailed routing | no violation | 0 violations after 17 iterations (2 h 31 min, 42.0 GB at 12 threads) | `mgu_top_route_09` trial `fp7`, 3f51e24 |
| Top sign-off, SS setup and hold | at least 0 | -155.0 ps setup (522 endpoints), -77.2 ps hold (133 endpoints; -84.1 ps at FF); SIGNOFF FAIL with open rows | `mgu_top_route_08` whole sign-off run, 81aa4c4 |
| Top setup and hold, routed trial (sign-off's timing checks only) | at least 0 | -87.8 ps setup at SS (144 endpoints, -3.66 ns), -10.1 ps at 8 result outputs; hold -100.9 ps at SS (8 endpoints), -89.2 ps at FF (109); 374 pins over the slew limit at SS | `signoff run --only timing,placement` on `mgu_top_route_09` trial `fp7`, 160806d |
| Top static IR drop | at most 2% | sign-off 7.66% VDD, 7.31% VSS (each slice's current at its centre column; tool row); own check with the current spread 1.18% VDD, 1.17% VSS | `mgu_top_route_08` sign-off run; `make check-top-ir` (`mgu_top_ir_01`), 160806d |
| Flat timing, both levels | at least 0 | func SS: -281.8 ps setup, -290.9 ps hold; func FF: -41.9, -185.5 ps; shift: hold -155.4 (SS), -133.5 ps (FF); 46 nets without parasitics (the scan-out tail) | `flow/checks/flat_timing.sh` on `mgu_top_route_07`, a60e50d |
| Scan shift through every chain | every chain passes | slice 8 chains of 776 to 778 flops pass on the routed database of `mgu_slice_route_06`; top 10 chains (78,373 flops, the longest 28,543) pass on the routed top with the routed slices; 10 chains (78,406 flops, the longest 28,576) on the routed top of trial `fp7` | `tests/scan/run.sh`, dc779b6 (slice); `mgu_top_route_07`, a60e50d and `mgu_top_route_09`, 160806d (top) |
| Protocol models | pass, with each old rule failing | pass (11.75 M and 1.28 M states) | `make model`, 38369d8 |

The SRAM timing rests on the kit's single fakeram Liberty view with a 10%
derate, as `signoff` notes.

## Open

- **Top timing and sign-off:** the routed trial `fp7` (run
  `mgu_top_route_09`) misses setup by 87.8 ps at SS on the list tree's
  root-to-branch hop, whose nets reach 1.27 ns of slew after detailed
  routing (374 pins over 320 ps), and hold by 100.9 ps at SS and 89.2 ps
  at FF: the list inputs into the list distributor's skid registers,
  clocked about 80 ps after the port registers' mean through the clock
  gate that loads them, against inputs held from 0 ps. Moving that gate's
  clock input up the tree is the planned fix. 692 leaf nets under the
  largest clock gate (ICGx5) were over 45 ps at SS after the tree, up to
  197.1 ps. Sign-off's clock checks (port skew, clock slew) have not run
  on this trial; in run `mgu_top_route_08` the port registers lay up to
  105.0 ps from their mean against 44.4 ps and clock slew reached
  121.5 ps at TT against 60 ps. Placement varies much from run to run
  (-10.1 to -182.1 ps for one RTL across two floorplans).
- **Top IR drop (tool row):** sign-off's analysis takes each slice's
  current in at the slice's centre column (72.9 of 93 mA through the
  centre's via stacks), a line load that the slice does not draw, and
  reports 7.66%. The project's own check (`make check-top-ir`) spreads
  each slice's current over its straps by the slice's power profile and
  finds 1.18% against 2%; it stands in while the row is open. It has run
  on the top of run `mgu_top_route_08` only.
- **Top post-route repair** (`make top-repair`): on the routed trial `fp7` its
  repairs on the extracted parasitics took setup from -87.8 to -3.1 ps and
  hold from -93.0 to -49.3 ps by the resizer's own count (156 slew
  buffers, 115 hold buffers, 673 cells resized; run `mgu_top_eco_01`),
  but its detailed route has not completed: in the repair session it
  reached 45 GB and was stopped; in a session of its own (commit 5add256)
  it stopped 23 minutes in with DRT-1231 (a flop's data pin without an
  access point); the retry that now unroutes that cell's nets was
  stopped in its first iteration, so its outcome is not known. No repaired
  database has been timed yet.
- **Final beat held back** (runs `final_hold` and `final_empty`, record `runs/bench_cases_02.rst`, outside sign-off's twelve bench runs): with `res_tready` low the unit takes every beat of the next query before the final beat is offered, against the interface's limit of two, and a next query with no row then loses its final beat (QUERY_COUNT 2, one final beat). The final-beat term of the lanes' next occupancy is now exercised, in the probed bench only and with a fill the interface forbids.
- **Slice port-register clock skew** (own check): 51.6 ps against 30 ps
  (max less min); sign-off's skew check, measured from the mean, passes.
- The SRAMs stand unrotated (R0 and MY), not turned R90 and R270 as the
  architecture plan places them, because turned they leave read-data bit 0
  without pin access (review finding P1, run `mgu_slice_pinaccess_01`).
- The top synthesizes to 2.4 times its planned size. The response-crossbar
  slots and the result lane buffers, sized by review findings R5 and R4, hold
  most of its flops, and the `size` check fails.
- The scan chains of the top are unbalanced: chain 8 holds 28,543 flops and
  sets the shift time.
- Mutant survivors stay listed in `runs/bench_mutants_01.rst`, among them a
  new one in the list input's held word that the bench's list data miss.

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
| `make views` | Hand-off views of both levels in one revision (`REVISION=base` or `eco`): GDS, netlist, LEF, Liberty and SPEF at SS, TT and FF, and a stand-alone SDC for each mode and corner, each view checked; `make views-slice` and `make views-top` build one level (`doc/integration.rst`) |

Make `build/` a link to a folder outside the checkout before you start, since
the flow writes several gigabytes there.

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
