# Whistler-MGU

Whistler-MGU is the position-list merge-and-gather unit of a query accelerator,
built in the ASAP7 kit at 1.125 GHz. It merges sorted lists of 32-bit row
positions by intersection or union in eight slices and gathers one 64-bit
payload row for each surviving position from banked page memory. The unit is
two levels: the slice `mgu_slice` (nine SRAMs, placed eight times) and the top
`mgu_top` (list distributor, request and response crossbars, page-fill
distributor, result assembly and an AHB-Lite register file).

![Slice after global routing](runs/mgu_slice_route_03.png)

The slice after global routing (run `mgu_slice_route_03`): the page bank's
two facing pairs of SRAMs at the west end and the list and reorder buffers at
the east end, all unrotated, with their pins towards channels of logic.

## Status

The design is **not signed off**, and no level has been routed to GDS. The
RTL of both levels, the testbench, the protocol models, the constraints and
the flow of both levels through placement are in place, and the slice
closes timing at global routing. Its detailed routing has not been run to its end (10,174 violations after the first iteration), so
every sign-off check that needs a routed database is open and listed in
`signoff/pending`, and no whole sign-off run has been recorded. The RTL is
frozen at commit 2912959, with coverage of 99.8% of lines and 99.5% of
branches in CI; later RTL changes are listed with their reasons in the
specification's RTL freeze section. The figures below come from the runs and commits named in the
last column.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Input positions per kcycle, evenly banked | at least 8000 | 8000 | bench `test=workload`, 4488a61 |
| Gathered rows per kcycle, evenly banked | at least 8000 | 8000 | bench `test=workload`, 4488a61 |
| Rows per kcycle, uniformly random banks | stated as a figure of `QUEUE_DEPTH` | 7753 at depth 4 | bench `test=random_banks`, 4488a61 |
| Gather round trip, idle unit | at most 14 cycles | 13 in RTL simulation; 33 to 40 cycles from list beat to result beat | bench `test=latency`, 4488a61 |
| Bench mutants (top, slice) | 85% of 30, 70% of 20 | 28 and 27 of 30, 17 and 17 of 20 | `signoff run --only lock,design,bench,mutants` in a clean clone of 4488a61, `runs/bench_mutants_01.rst` |
| Slice cells as placed | nearest 26,000 (sets `QUEUE_DEPTH`) | 22,666 at depth 4 | `mgu_slice_route_03`, 4efcb8c |
| Slice setup slack at SS | no worse than -44 ps after placement | 0.0 ps after placement, +18.3 ps after the tree, +1.0 ps at global routing (hold +10.0 ps) | `mgu_slice_route_03`, 4efcb8c |
| Slice utilization | 52% | 48.9% after placement, 54.3% at global routing | `mgu_slice_route_03`, 4efcb8c |
| Slice routing | no overflow, no DRC | no global-routing overflow; detailed routing unfinished (10,174 violations after its first iteration) | `mgu_slice_route_03`, 4efcb8c |
| SLVT share | at most 28% of cells | 9.3% (slice, after the tree), 0% (top) | `mgu_slice_route_03`, `mgu_top_place_04` |
| Top planned size | 32,000 cells (synthesis may hold 1.5 times) | 81,419 cells (76,957 logic) | `mgu_top_place_04` |
| Top strip | about 6:1 | 1,616.6 x 270 um (6.0:1), channels 10 um | `mgu_top_place_04` |
| Top setup slack at SS after placement | no worse than -44 ps | -334.5 ps (TNS -33.9 ns), +670.1 ps on clk_fabric | `mgu_top_place_04`, flow of 347dd98 on the RTL of 22 Dec 03:54 |
| Scan shift through every chain | every chain passes | slice 8 x 774 flops, top 10 chains (77,705 flops) pass | `tests/scan/run.sh` on the tree database of `mgu_slice_cts_01` and the placed database of `mgu_top_place_03` |
| Clocks, modes, port budgets, derates | locked limits | early sign-off PARTIAL with no failure on the slice | `signoff run --early` on `mgu_slice_route_03`'s placed database |
| Protocol models | pass, with each old rule failing | pass (11.75 M and 1.28 M states) | `make model`, 38369d8 |

Figures from runs before routing are estimates. The SRAM timing rests on the
kit's single fakeram Liberty view with a 10% derate. Run `mgu_top_place_04`
used a netlist synthesized from the working tree before the last top RTL
commit (38a0a2d), whose own placement on the earlier floorplan gave
-248.3 ps.

## Open

- The slice's detailed routing has not been run to its end, so there is no
  GDS, hand-off view, whole sign-off run or flat timing yet. The
  project's own checks (`make check-slice-physical check-top-physical
  flat-timing scan-test`) are written and have been seen failing on bad
  inputs, but have not run on final databases.
- The SRAMs stand unrotated (R0 and MY), not turned R90 and R270 as the
  architecture plan places them, because turned they leave read-data bit 0
  without pin access (review finding P1, run `mgu_slice_pinaccess_01`).
- The slice's clock skew is about 250 ps, and about 5,500 cells of hold
  repair take its utilization from 49% to 54%.
- The top synthesizes to 2.4 times its planned size. The response-crossbar
  slots and the result lane buffers, sized by review findings R5 and R4, hold
  most of its flops, and the `size` check fails.
- The top misses setup after placement by 334.5 ps: the lane buffers' counts
  to the result bank, which now sits at the pin midpoints, the list
  distributor's credit update, one fill root, a slice reset and the result
  pins' output budget (run `mgu_top_place_04`). The top has not been
  detail-placed or routed.
- The scan chains of the top are unbalanced: chain 8 holds 28,457 flops and
  sets the shift time.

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
| `make top-early` | Top synthesis and early sign-off on its netlist |
| `make top-place`, `make top-late` | Top flow through placement, then to GDS |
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
