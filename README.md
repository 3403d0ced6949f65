# Whistler-MGU

Whistler-MGU is the position-list merge-and-gather unit of a query accelerator,
built in the ASAP7 kit at 1.125 GHz. It merges sorted lists of 32-bit row
positions by intersection or union in eight slices and gathers one 64-bit
payload row for each surviving position from banked page memory. The unit is
two levels: the slice `mgu_slice` (nine SRAMs, placed eight times) and the top
`mgu_top` (list distributor, request and response crossbars, page-fill
distributor, result assembly and an AHB-Lite register file).

![Placed slice at QUEUE_DEPTH 4](runs/mgu_slice_place_03.png)

The placed slice (run `mgu_slice_place_03`): the page-bank row faces south
into the bank band, and the list buffers and reorder buffer face north into
the merge logic.

## Status

The design is **not signed off**. The RTL of both levels, the testbench, the
protocol models, the constraints and the flow of both levels through global
placement are in place. The slice meets the placement-stage timing goal; the
top does not. Nothing has been routed, so every sign-off check that needs a
routed database is open and listed in `signoff/pending`. The figures below
come from the runs and commits named in the last column.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Input positions per kcycle, evenly banked | at least 8000 | 8000 | bench `test=workload`, b3aaf44 |
| Gathered rows per kcycle, evenly banked | at least 8000 | 8000 | bench `test=workload`, b3aaf44 |
| Rows per kcycle, uniformly random banks | stated as a figure of `QUEUE_DEPTH` | 7753 at depth 4 | bench `test=random_banks`, b3aaf44 |
| Gather round trip, idle unit | at most 14 cycles | 13 in RTL simulation (`req_` to `bank_` 4, to `rsp_` 3, to `ret_` 4, to the reorder write 2); 33 to 40 cycles from list beat to result beat | bench `test=latency`, b3aaf44 |
| Bench mutants (top, slice) | 85% of 30, 70% of 20 | 27 and 29 of 30, 17 and 17 of 20 | CI on b3aaf44, `runs/bench_mutants_01.rst` |
| Slice cells as placed | nearest 26,000 (sets `QUEUE_DEPTH`) | 24,344 at depth 4 (32,995 at 8) | `mgu_slice_place_03`, 40d2223 |
| Slice setup slack at SS after placement | no worse than -44 ps | -8.7 ps (TNS -60.9 ps) | `mgu_slice_place_03`, 40d2223 |
| Slice utilization | 52% | 49.5% after placement | `mgu_slice_place_03`, 40d2223 |
| SLVT share | at most 28% of cells | 9.8% (slice) | `mgu_slice_place_03`, 40d2223 |
| Top planned size | 32,000 cells (synthesis may hold 1.5 times) | 85,841 cells (81,383 logic) | `mgu_top_place_03`, ea5c0aa |
| Top strip | about 6:1 | 1,616.6 x 270 um (6.0:1), channels 10 um | `mgu_top_place_03`, ea5c0aa |
| Top setup slack at SS after placement | no worse than -44 ps | -803.5 ps on `scan_out` in functional mode, -378.8 ps on functional paths, +714.4 ps on clk_fabric | `mgu_top_place_03`, ea5c0aa |
| Clocks, modes, port budgets, derates | locked limits | early sign-off PARTIAL with no failure on both levels | CI on b3aaf44 |
| Protocol models | pass, with each old rule failing | pass (11.75 M and 1.28 M states) | `make model`, 38369d8 |

Figures from runs before routing are estimates. The SRAM timing rests on the
kit's single fakeram Liberty view with a 10% derate.

## Open

- The top synthesizes to 2.4 times its planned size. The response-crossbar
  slots (70 bits, two per source at each of eight allocators) and the result
  lane buffers hold 60% of its flops. The `size` check fails until they are
  reduced.
- The top misses setup after placement (run `mgu_top_place_03`). The
  broadcast tree took its total negative slack from -387 ns to -69 ns; what
  is left is the functional-mode budget of the `scan_out` pins, the
  placement of the tree's copies, and the logic depth of the response
  allocator's select and of the query and page-owner compares. Buffering put
  cells over the slices in run `mgu_top_place_02`, so detail placement did
  not finish.
- No level has detailed routing, a GDS or a full sign-off run yet. The
  slice's clock tree and global routing have been run (runs
  `mgu_slice_cts_01` and `mgu_slice_route_01`): setup is -13.8 ps after the
  tree and its repair but -321.4 ps at global routing, where the bank's
  response path crosses both SRAM rows three times; bit 0 of every SRAM turned
  R90 or R270 has no pin access beside the first M4 ground strap (DRT-0073);
  and the clock gates get a tree apart from the registers.
- Scan: the slice has eight chains; the top's chains 8 and 9 are stitched by
  location, and chain 8 holds 25,340 flops.

## Using the repository

You need the installed `signoff` command (the project's sign-off), OpenROAD
with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator and Python 3.
`make model` also needs `rumur` (Debian package).

| Command | What it does |
|---|---|
| `make ci` | The test command that `.ci/run` calls: model self-checks, `signoff run --only lock,design,bench,mutants` on both levels, the slice flow through global placement with its placed checks, `signoff run --early` on both levels and the floorplan check |
| `make cases` | Regenerates `tests/cases` from the reference model |
| `make model` | Runs the Murphi protocol models (outside CI, about 8 minutes) |
| `make slice-place` | Slice flow through global placement |
| `make top-early` | Top synthesis and early sign-off on its netlist |

Make `build/` a link to a folder outside the checkout before you start, since
the flow writes several gigabytes there.

## Documents

- `doc/specification.rst`: the plan, with floorplan, clocking and the
  derivation of the main sizes and margins.
- `doc/interface.rst`: ports, registers and protocols.
- `doc/design_review.rst`: the review table.
- `doc/protocol_models.rst`: the Murphi models and what they found.
- `runs/`: one record for each run that decided something, and
  `runs/runs.csv`.
