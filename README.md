# Whistler-MGU

Whistler-MGU is the position-list merge-and-gather unit of a query accelerator,
built in the ASAP7 kit at 1.125 GHz. It merges sorted lists of 32-bit row
positions by intersection or union in eight slices and gathers one 64-bit
payload row for each surviving position from banked page memory. The unit is
two levels: the slice `mgu_slice` (nine SRAMs, placed eight times) and the top
`mgu_top` (list distributor, request and response crossbars, page-fill
distributor, result assembly and an AHB-Lite register file).

![Routed slice](runs/mgu_slice_route_04.png)

The routed slice (run `mgu_slice_route_04`), drawn on M4 and M6: the page
bank's two facing pairs of SRAMs at the west end and the list and reorder
buffers at the east end, all unrotated, with their pins towards channels of
logic.

## Status

The design is **not signed off**. The slice `mgu_slice` is routed to GDS
with no routing violation, and its whole sign-off run ends **SIGNOFF OPEN**
(24 checks pass; static IR drop, clock slew and signal slew are open). The
top `mgu_top` is placed, has its clock tree and is globally routed (run
`mgu_top_route_04`), with 1,502 overflow on nine nets that the router takes
over a slice; its detailed routing was stopped in its first iteration, so there
is no routed top, no top GDS and no whole sign-off run of the top. After its
tree the top misses setup by 386.4 ps and hold by 223.0 ps with repair
capped (278.6 ps setup with the flow's latest changes, trial t2 of that
run), mostly at the enables of clock gates that the tree clocks early. The
RTL is frozen at commit 2912959, with coverage of 99.8% of lines and 99.5%
of branches in CI; the later RTL changes, each with its report, are listed
in the specification's RTL freeze section. The top's netlist in these runs was
synthesized from the RTL of commit c6fd118; the assertion-only changes of
commit 1fcdfe2 give a netlist of 97 more cells (81,496) on synthesis today.
Each figure below comes from the run and commit named in its last column;
the newest are the top's runs `mgu_top_route_02` to `_04` on the flow of
files committed in ef8e46d, the slice's sign-off run on the files of commit
acd188e and the bench, mutant and early runs in a clean clone of commit
0596354.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Input positions per kcycle, evenly banked | at least 8000 | 8000 | bench `test=workload`, clean clone of 0596354 |
| Gathered rows per kcycle, evenly banked | at least 8000 | 8000 | bench `test=workload`, clean clone of 0596354 |
| Rows per kcycle, uniformly random banks | stated as a figure of `QUEUE_DEPTH` | 7753 at depth 4 | bench `test=random_banks`, clean clone of 0596354 |
| Gather round trip, idle unit | at most 14 cycles | 13 in RTL simulation; 33 to 40 cycles from list beat to result beat | bench `test=latency`, clean clone of 0596354 |
| Bench mutants (top, slice) | 26 of 30, 14 of 20 | both pass; survivors listed in `runs/bench_mutants_01.rst` | `make bench bench-slice` in a clean clone of 0596354 |
| Line and branch coverage | at least 90% | 99.8% of lines, 99.5% of branches (top's benches, all RTL) | `signoff run --only coverage`, 2912959 |
| Slice sign-off | SIGNOFF PASS | SIGNOFF OPEN: 24 pass; open ir, clocks, electrical | `signoff run signoff/mgu_slice.toml --record` on `mgu_slice_route_04`, acd188e |
| Slice setup and hold slack, every mode and corner | at least 0 | +9.1 ps setup, +0.4 ps hold | same run, `runs/signoff.csv` |
| Slice routing | no overflow, no DRC | 0 overflow, 0 detailed-routing violations; sign-off DRC passes on its windows | `mgu_slice_route_04`, 4efcb8c |
| Slice static IR drop | at most 1% | 1.70% VDD, 1.35% VSS | same sign-off run |
| Slice cells as placed | nearest 26,000 (sets `QUEUE_DEPTH`) | 20,598 placed at depth 4 (29,870 with repair, taps aside) | same sign-off run, `mgu_slice_route_04` |
| Slice utilization | 52% | 54.3% (cells, taps and SRAMs) | `make check-slice-physical` on `mgu_slice_route_04` |
| Port-register clock skew (own check) | at most 30 ps | slice 85.7 ps (insertion 236.5 to 322.2 ps at SS) | `make check-slice-physical` on `mgu_slice_route_04` |
| SLVT share | at most 28% of cells | slice 9.2%; top 16.6% after synthesis | `make check-slice-physical`; `mgu_top_place_06` |
| Top planned size | 32,000 cells (synthesis may hold 1.5 times) | 81,399 cells (77,160 logic) | `mgu_top_place_06`, c6fd118 |
| Top strip | about 6:1 | 1,616.6 x 270 um (6.0:1), channels 10 um (9.954 um once on the M5 tracks) | `mgu_top_place_06` |
| Top setup slack at SS after placement | no worse than -44 ps | -44.4 ps (TNS -265.2 ps, 13 endpoints), +758.8 ps on clk_fabric | `mgu_top_place_06`, c6fd118 |
| Top setup and hold after the tree | at least 0 | -386.4 ps setup (TNS -44.3 ns), -223.0 ps hold (setup repair capped at 150 moves, no hold repair); -278.6 ps setup (TNS -20.3 ns) with the tree kept from repair | `mgu_top_route_04` and its trial t2, flow files of ef8e46d |
| Top global routing | no overflow | 1,502 overflow, all on nine spine-to-north nets over a slice; kept for detailed routing | `mgu_top_route_04`, flow files of ef8e46d |
| Scan shift through every chain | every chain passes | slice 8 chains of 774 to 776 flops pass on the routed netlist; top 10 chains (77,705 flops) on the placed database of `mgu_top_place_03` | `tests/scan/run.sh` |
| Protocol models | pass, with each old rule failing | pass (11.75 M and 1.28 M states) | `make model`, 38369d8 |

The SRAM timing rests on the kit's single fakeram Liberty view with a 10%
derate, as `signoff` notes.

## Open

- **Top clock tree.** The tree builder's tree over the strip is 26 buffers
  deep (registers at about 1,035 ps). Clock gates are split by place and the
  slices' pins are hung on the built tree by their own drivers, but the
  builder still clocks the gates ahead of the registers that drive their
  enables, so the enables of the result assembly's and list distributor's
  gates miss setup by up to 351 ps (trial t2 of run `mgu_top_route_04`), and
  the end slices' pins arrive up to 285 ps late. The trunk of the project's
  own that the specification plans is not built. Leaving those gates out in
  synthesis (`CLOCK_GATE_EXCLUDE`, a trial setting) gave no gain.
- **Top routing and sign-off.** Global routing completes with 1,502
  overflow on nine nets from the spine to the north channel that the router
  takes over a slice; why it sees no capacity there on M7 is not known. The
  first detailed-routing iteration reached 40% in 54 minutes at 13 threads,
  with 33,056 violations and rising and 35 GB of memory, and was stopped
  (run `mgu_top_route_04`), so there is no routed top, top GDS, hand-off
  view of the top, whole sign-off run of the top, flat timing or top scan
  test on a final netlist. Hold repair is still left out of the top's
  passes (`TOP_FIRST_PASS=1`).
- **Slice IR drop** (1.70% against 1%) needs more M5 and M6 straps over the
  list buffers' SRAM row, and a new route.
- **Slice slew**: 19 clock pins at 75.8 ps against 60 ps (TT) and 11 to 23
  data pins up to 341 ps against 320 ps, all in the page bank. The ECO stage
  written for them (`make slice-eco`) did not converge in three tries: the
  last stopped in its third routing iteration on DRT-1231 at a pin of an
  untouched net, after 1,304 and 971 violations (`runs/mgu_slice_eco_01.rst`).
- **Slice port-register clock skew** (own check): 85.7 ps against 30 ps.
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
| `make slice-eco` | ECO on the routed slice: slow clock leaves sized up, slew repaired, changed nets rerouted, final report and GDS again (has not yet completed) |
| `make top-early` | Top synthesis and early sign-off on its netlist |
| `make top-place`, `make top-late` | Top flow through placement, then to GDS (`TOP_FIRST_PASS=1` bounds repair for a first pass; `TOP_VARIANT` gives a trial its own results folder) |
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
