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

The top `mgu_top` has been routed once, dirty, to a GDS, and its first
whole sign-off run was made on it (run `mgu_top_route_07`: the tree of run
`mgu_top_route_06`, netlist from the RTL of commit c45315b, flow of
commit 6260dbe with routing by resistance). Detailed routing was capped
at two iterations and left 12,554 violations, which sign-off's LVS reads
as 725 shorts; hold repair was left out and setup repair capped, so setup
misses by 291.3 ps and hold by 290.9 ps at SS. The whole run was
stopped after 2 h 19 min inside its routing check, so it has no verdict;
every other check ran, and those of the routed top that fail stand in
`signoff/pending` with their figures. Flat
timing across both levels and the scan shift test through all ten top
chains ran on that routed top. The flow has since changed where that run
showed faults (commits 340027b, a60e50d and 4290b9d): global routing over a routing view of the
slices (no overflow, against 1,541 over their abstract), the clock tree's
taps balanced and clock gates sized, `res_tready` at the result bank's
centre, supplies tied after the tree, and the scan-out tail renamed. The
later trials of the tree (runs `mgu_top_cts_07` and `_08`) bring the top's
worst setup in `clk_core` to -138.0 ps and its total to -9.4 ns at SS with
placement parasitics; none of them was routed in detail.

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
| Top setup slack at SS after placement | no worse than -44 ps | -44.4 ps (TNS -265.2 ps, 13 endpoints), +758.8 ps on clk_fabric | `mgu_top_place_06`, c6fd118 |
| Top setup and hold after the tree | at least 0 | -316.4 ps setup (`rst_core_n` to `list_tready`; -138.0 ps in clk_core), TNS -9.4 ns, -141.9 ps hold (setup repair capped at 150 moves, no hold repair) | `mgu_top_cts_08` trial `fp4`, RTL 26cae91, flow 340027b |
| Top global routing | no overflow | 0 over the slices' routing view (1,541 over their abstract in the routed run) | `mgu_top_route_07` on the tree of `fp4`, a60e50d |
| Top detailed routing | no violation | 12,554 violations after two capped iterations (1 h 29 min, 40.7 GB at 11 threads) | `mgu_top_route_07`, 6260dbe |
| Top sign-off, SS setup and hold | at least 0 | -291.3 ps setup (1,068 endpoints), -290.9 ps hold (5,930 endpoints), no hold repair | `mgu_top_route_07` sign-off run (stopped in its routing check) |
| Flat timing, both levels | at least 0 | func SS: -281.8 ps setup, -290.9 ps hold; func FF: -41.9, -185.5 ps; shift: hold -155.4 (SS), -133.5 ps (FF); 46 nets without parasitics (the scan-out tail) | `flow/checks/flat_timing.sh` on `mgu_top_route_07`, a60e50d |
| Scan shift through every chain | every chain passes | slice 8 chains of 776 to 778 flops pass on the routed database of `mgu_slice_route_06`; top 10 chains (78,373 flops, the longest 28,543) pass on the routed top with the routed slices | `tests/scan/run.sh`, dc779b6 (slice); `mgu_top_route_07`, a60e50d (top) |
| Protocol models | pass, with each old rule failing | pass (11.75 M and 1.28 M states) | `make model`, 38369d8 |

The SRAM timing rests on the kit's single fakeram Liberty view with a 10%
derate, as `signoff` notes.

## Open

- **Top timing.** The routed top of run `mgu_top_route_07` misses setup
  by 291.3 ps (from `res_tready` to a result clock gate's enable) and hold
  by 290.9 ps at SS, without hold repair, and its port registers lie up to
  198.6 ps from their mean clock arrival against 44.4 ps. The flow's later
  trees (taps balanced, gates sized, runs `mgu_top_cts_07` and `_08`) take
  the worst setup in `clk_core` to -138.0 ps and the total to -9.4 ns at SS
  on placement parasitics; the worst of all there, -316.4 ps, is the reset
  input `rst_core_n` at the west end reaching the gated `list_tready` at
  the middle of the north edge (review finding R10). Sign-off on the
  routed top ends those reset paths at the synchronizers' bypass gates
  (+422.0 ps), and the gated outputs meet their budgets from the clock,
  so the flow's reading and sign-off's differ there. The placed top of those trials misses the -44 ps placement target
  (-95.2 ps, the core reset's column copies to the crossbars, trial `fp4`);
  run `mgu_top_place_06` measured -44.4 ps. Hold repair is still left out
  (`TOP_FIRST_PASS=1`).
- **Top routing and sign-off.** Detailed routing of run `mgu_top_route_07`
  stopped after two capped iterations with 12,554 violations, mostly on M2
  to M4 in the spine, which LVS reads as 725 shorts. That run also found
  faults that the flow now mends, but that no routed top carries yet: the
  scan-out tails named like their ports (eight loops in the netlist), the
  tree's cells with supply pins on no net (so the IR drop was not
  computed), and short rows beside the slices without taps (2,067 cells).
  The routing view of the slices now gives global routing no overflow.
  The clock-gate copies' test enables join the `scan_en` tree after it is
  buffered, and 6,027 pins miss the slew limit.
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
| `make slice-eco` | ECO on the routed slice: slow clock leaves sized up, slew repaired, changed nets rerouted, final report and GDS again (has not yet completed; the slice of run `mgu_slice_route_06` signs off without it) |
| `make top-early` | Top synthesis and early sign-off on its netlist |
| `make top-place`, `make top-late` | Top flow through placement, then to GDS (`TOP_FIRST_PASS=1` bounds repair for a first pass; `TOP_VARIANT` gives a trial its own results folder; `TOP_CLOCK_TRUNK=0` leaves the trunk out and `TOP_GRT_CUGR=1` tries the CUGR global router) |
| `make top-congestion` | Global routing of the placed top, with the overflow summed by zone (spine, slices, channels) |
| `make top-timing`, `make top-paths` | Placed top's timing at SS, and its failing endpoints grouped by start and end register |
| `make signoff` | Both levels from a clean checkout to GDS, whole sign-off runs with `--record`, the project's checks, the scan shift test and flat timing (not yet run through as a whole; flat timing and the scan test ran on the routed top of run `mgu_top_route_07`) |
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
