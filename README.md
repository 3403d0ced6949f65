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
netlist, SPEF, SDC) come from that routed database (`make views`). The top
`mgu_top` is placed, has its clock tree (a trunk of the project's own) and
is globally routed (run `mgu_top_route_05`, flow of commit 77438c2), with
1,503 overflow on nets that the global router takes over a slice, where it
counts no M7 capacity; detailed routing was not started, so there is no
routed top, no top GDS and no whole sign-off run of the top. After its tree
the top misses setup by 357.7 ps (TNS -21.5 ns) and hold by 249.7 ps with
repair capped (run `mgu_top_route_06`, on the routed slice's views), worst
from the reset input to the gated ready and valid outputs across the strip. The RTL
is frozen at commit 2912959, with coverage of 99.8% of lines and 99.5% of
branches in CI; the later RTL changes, each with its report, are listed in
the specification's RTL freeze section. The top's netlist in runs
`mgu_top_route_05` and `_06` was synthesized from the RTL of a clean clone
of commit c45315b (81,496 cells, 77,231 of them logic, by
`flow/scripts/cells_top.py`). Each figure below comes from the run and
commit named in its last column; the newest are the slice's runs
`mgu_slice_route_05` and `_06`, the top's runs `mgu_top_route_05` and `_06`,
and the bench, mutant and early runs in a clean clone of commit 0596354.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Input positions per kcycle, evenly banked | at least 8000 | 8000 | bench `test=workload`, clean clone of 0596354 |
| Gathered rows per kcycle, evenly banked | at least 8000 | 8000 | bench `test=workload`, clean clone of 0596354 |
| Rows per kcycle, uniformly random banks | stated as a figure of `QUEUE_DEPTH` | 7753 at depth 4 | bench `test=random_banks`, clean clone of 0596354 |
| Gather round trip, idle unit | at most 14 cycles | 13 in RTL simulation; 33 to 40 cycles from list beat to result beat | bench `test=latency`, clean clone of 0596354 |
| Bench mutants (top, slice) | 26 of 30, 14 of 20 | both pass; survivors listed in `runs/bench_mutants_01.rst`; the slice's sign-off run catches 27 of 30 (all) and 17 of 20 (control) | `make bench bench-slice` in a clean clone of 0596354; `mgu_slice_route_06`, dc779b6 |
| Line and branch coverage | at least 90% | 99.8% of lines, 99.5% of branches (top's benches, all RTL) | `signoff run --only coverage`, 2912959 |
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS: 27 pass | `signoff run signoff/mgu_slice.toml -j 10 --record` on `mgu_slice_route_06`, dc779b6 |
| Slice setup and hold slack, every mode and corner | at least 0 | +37.1 ps setup (SS), +3.6 ps hold (FF) | same run, `runs/signoff.csv` |
| Slice routing | no overflow, no DRC | 0 overflow, 0 detailed-routing violations; sign-off DRC passes on its windows | `mgu_slice_route_06`, dc779b6 |
| Slice static IR drop | at most 1% | 0.50% VDD, 0.48% VSS | same sign-off run |
| Slice clock and signal slew | at most 60 ps (clock, TT), 320 ps (signal) | 56.8 ps clock; 0 signal pins over | same sign-off run |
| Top clock insertion, SS | (the trunk the specification plans) | registers' median 866 ps (107 to 1,072 ps) with the trunk, against 1,035 ps without | `mgu_top_route_05`, 77438c2 |
| Slice cells as placed | nearest 26,000 (sets `QUEUE_DEPTH`) | 20,662 at depth 4 in sign-off's count (28,425 with repair, taps aside) | same sign-off run; `make check-slice-physical` on `mgu_slice_route_06` |
| Slice utilization | 52% | 53.5% (cells, taps and SRAMs) | `make check-slice-physical` on `mgu_slice_route_06` |
| Port-register clock skew (own check) | at most 30 ps | slice 51.6 ps (insertion 253.6 to 305.3 ps at SS); sign-off's own skew check, from the mean, passes at 28.0 ps against 44.4 ps | `make check-slice-physical` on `mgu_slice_route_06` |
| SLVT share | at most 28% of cells | slice 10.0%; top 16.6% after synthesis | `make check-slice-physical` on `mgu_slice_route_06`; `mgu_top_place_06` |
| Top planned size | 32,000 cells (synthesis may hold 1.5 times) | 81,399 cells (77,160 logic) | `mgu_top_place_06`, c6fd118 |
| Top strip | about 6:1 | 1,616.6 x 270 um (6.0:1), channels 10 um (9.954 um once on the M5 tracks) | `mgu_top_place_06` |
| Top setup slack at SS after placement | no worse than -44 ps | -44.4 ps (TNS -265.2 ps, 13 endpoints), +758.8 ps on clk_fabric | `mgu_top_place_06`, c6fd118 |
| Top setup and hold after the tree | at least 0 | -357.7 ps setup (TNS -21.5 ns), -249.7 ps hold (setup repair capped at 150 moves, no hold repair) | `mgu_top_route_06` (routed slice's views), 6260dbe |
| Top global routing | no overflow | 1,503 overflow, all on spine-to-north nets over a slice; kept for detailed routing | `mgu_top_route_05`, 77438c2 |
| Scan shift through every chain | every chain passes | slice 8 chains of 776 to 778 flops pass on the routed database of `mgu_slice_route_06`; top 10 chains (77,705 flops) on the placed database of `mgu_top_place_03` | `tests/scan/run.sh`, dc779b6 (slice) |
| Protocol models | pass, with each old rule failing | pass (11.75 M and 1.28 M states) | `make model`, 38369d8 |

The SRAM timing rests on the kit's single fakeram Liberty view with a 10%
derate, as `signoff` notes.

## Open

- **Top timing.** With the trunk, the top's registers are clocked at 866 ps
  (median, SS); the clock gates are clocked 80 to 130 ps ahead of their
  registers, and the eight slice pins arrive within 8 ps of their aim (run
  `mgu_top_route_06`, on the routed slice's views). The worst miss, -357.7
  ps, is the reset input `rst_core_n` at the west end reaching the gated
  output `list_tready` at the middle of the north edge (review finding R10)
  through about 650 ps of repeated wire, against one core period less the
  output's 40% budget; `res_tvalid` (-322.8 ps) and `fill_tready` (-223.1
  ps) likewise. That path's budget needs a reason and a bench check of its
  own, which it does not have yet. In `clk_core`, 134 endpoints lie below
  -44 ps, worst -280.5 ps: 63 from the input `res_tready`, which crosses
  from the pin to the result register bank midway between the base and ECO
  pins after its 40% budget (an RTL register stage at the pins is the
  change this calls for, not yet made), and 40 at clock-gate enables and
  credits in the list distributor. Hold repair is still left out of the
  top's passes (`TOP_FIRST_PASS=1`).
- **Top routing and sign-off.** Global routing completes with 1,503
  overflow on nets from the spine to the north channel that the global
  router takes over a slice: it counts no M7 capacity over the slices,
  although the slice's abstract blocks M1 to M6 only (measured in run
  `mgu_top_route_05`); OpenROAD's other global router (`TOP_GRT_CUGR=1`)
  routes over the slices on M7 but leaves 46,137 nets with overflow on the
  whole top. Detailed routing was not started, so there is no routed top,
  top GDS, hand-off view of the top, whole sign-off run of the top, flat
  timing or top scan test on a final netlist.
- **Slice port-register clock skew** (own check): 51.6 ps against 30 ps
  (max less min); sign-off's skew check, measured from the mean, passes.
- The SRAMs stand unrotated (R0 and MY), not turned R90 and R270 as the
  architecture plan places them, because turned they leave read-data bit 0
  without pin access (review finding P1, run `mgu_slice_pinaccess_01`).
- The top synthesizes to 2.4 times its planned size. The response-crossbar
  slots and the result lane buffers, sized by review findings R5 and R4, hold
  most of its flops, and the `size` check fails.
- The scan chains of the top are unbalanced: chain 8 holds 28,457 flops and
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
| `make slice-eco` | ECO on the routed slice: slow clock leaves sized up, slew repaired, changed nets rerouted, final report and GDS again (has not yet completed; the slice of run `mgu_slice_route_06` signs off without it) |
| `make top-early` | Top synthesis and early sign-off on its netlist |
| `make top-place`, `make top-late` | Top flow through placement, then to GDS (`TOP_FIRST_PASS=1` bounds repair for a first pass; `TOP_VARIANT` gives a trial its own results folder; `TOP_CLOCK_TRUNK=0` leaves the trunk out and `TOP_GRT_CUGR=1` tries the CUGR global router) |
| `make top-congestion` | Global routing of the placed top, with the overflow summed by zone (spine, slices, channels) |
| `make top-timing`, `make top-paths` | Placed top's timing at SS, and its failing endpoints grouped by start and end register |
| `make signoff` | Both levels from a clean checkout to GDS, whole sign-off runs with `--record`, the project's checks, the scan shift test and flat timing (not yet run through) |
| `make views` | The slice's hand-off views (GDS, LEF, Liberty by corner, netlist, SPEF, SDC) |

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
