# TRP

TRP is the tag-buffer resolve and warp packer of one tile engine of a mobile GPU. The hidden-surface
unit transfers each resolved 32x32-pixel, 4x MSAA tile into one of two identical pipes, one quad per
cycle. Each pipe splits the quads into tag groups, packs the groups into warps of up to eight quads in
a bin table of ten open warps, and sends the warps to its shader core over a 256-bit link. A node of
the configuration register ring holds the identity, control, status and fourteen event counters.
The block is one flat level in ASAP7 at 1.0 GHz, with 12 `fakeram_256x64` tag-buffer macros and
2 `fakeram7_64x256` warp-queue macros, about 45,000 placed cells on a die of 219.078 x 176.040 um.

<img src="doc/trp_routed.png" width="420" alt="TRP routed (run r21): pipe 0 north, pipe 1 south, tag-buffer macros along both long edges, warp queues in the east corners, cells coloured by unit">

There are two revisions. The base revision `trp` is the RTL in `rtl/` taken to GDS by the flow in
`flow/` (layout r21). The ECO revision `trp_eco` adds the starvation rule of the TRP specification
(ECO revision): when a pipe's queue has been empty for 16 cycles, the oldest open warp holding at
least two quads closes. Its RTL and test changes are patches in `eco/`, and its layout is a scripted
stage on the routed base database that adds the rule's logic, downsizes a listed set of base cells
with ample slack to stay in the utilization band, and routes only the nets whose pins change
(layout r34).

## Targets and results

SS is 0.63 V and 100 C with 5% OCV. Each figure names the sign-off run, or the stage run, that made
it. Run s24 is `make signoff` in a fresh clone: `make final` built the base at commit 052717f, and
`make signoff` then ran at commit 8737ed5, which changes only the ECO stages and the wire
comparison. It rebuilt the base layout r21 to the figures of release 1.0 and built the ECO layout
r34. In that clone `lock` is not applicable, because the locked limits lie outside it.

| Target | Specification | `trp` (r21) | `trp_eco` (r34) | Source |
|---|---|---|---|---|
| Tile of single-tag quads | at most 256 cycles | 256 | 256 | s24, bench `test=workload` |
| `pass_ack` after the last beat of a pass | 9 + N cycles | 11 with N = 5 | 11 | s24, bench `test=workload` |
| Setup slack at SS, FF | at least 0 | +21.3, +205.9 ps | +5.9, +205.1 ps | s24 |
| Hold slack at SS, FF | at least 0 | +25.0, +5.36 ps | +25.2, +5.49 ps | s24 |
| Utilization on the routed layout | 52%, within half a point | 52.434% | 52.495% | s24 |
| Die area | at most 38,700 um2, 1.25:1 | 38,566 um2 | 38,566 um2 | s24 |
| `gpu_clk` insertion and skew at SS | at most 350 and 80 ps | 301.4 and 69.2 ps | 302.2 and 68.7 ps | s24, own check |
| Port skew | at most 50 ps | 27.2 ps | 27.0 ps | s24 |
| Clock-pin slew at TT | at most 60 ps | 43.2 ps | 43.3 ps | s24 |
| Static drop | at most 3% per rail | 0.73% | 0.73% | s24 |
| SLVT share | at most 35% of cells | 9.09% | 9.10% | s24, own check |
| Slew and capacitance limits | none over | pass | pass | s24 |
| DRC, LVS, routing | none | clean | clean | s24 |
| Coverage, mutants | 90%, 26/30 and 14/20 | 100%, 30/30 and 20/20 | 100%, 30/30 and 20/20 | s24 |
| Scan shift, four-state outputs after reset | every chain, none unknown | pass | pass | s24, own checks |
| ECO patch | about 100 gates and 10 flops | | 370 gates, 28 flops, 39.3 um2 before repair | r34, patch report |
| Existing instances changed by the ECO | at most 400 moved | | 0 moved, 0 removed, 303 resized (302 downsized for area, 1 swapped to SLVT) | s24 |
| Nets whose wires differ from r21 | a reason for each | | 2,669, each with a reason | r34, `make eco-wires` |
| Nets routed again by the ECO | the patch's own | | 2,682 (open, at most 2,000) | s24 |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 27 checks | SIGNOFF OPEN, 28 checks pass, goals open | s25 |

## Closed and open

The base revision `trp` is signed off, as in release 1.0. s24 rebuilt it from a fresh clone to the
same figures, and `signoff run --release` passes on it in that clone (s25, 28 checks).

The ECO revision `trp_eco` passes every sign-off check but one goal of its own, and every own
check. Its utilization is in the band (52.495%), because the patch is mapped with the kit's
small-drive cells too and the patch stage downsizes 302 base cells with ample slack, each listed
by name. The slew and capacitance misses of r33 are closed: the patch's nets are repaired to three
quarters of the limits and judged again on the global route, and a downsized cell must leave a
quarter of its drivers' capacitance limits. The setup swaps after the route now change one
existing cell instead of 102. One goal stays open in `signoff/pending`: 2,682 nets are routed
again against the goal of 2,000 set from r32, because the downsized cells' 808 nets and the base
nets that the route rounds take up at markers are routed with the patch's. So `trp_eco` is
SIGNOFF OPEN, not signed off, and `signoff run --release` fails on it (s25). Every one of the
2,669 nets whose wires differ from r21 has a reason in `make eco-wires`; seven of them kept their
wires and gained only patch rectangles that the router added beside an added or resized cell, a reason
that rests on where the rectangles lie. The patch is still about four times the requirements'
estimate of 100 gates and 10 flops, because the rule as written needs 14 registers and an
oldest-of-ten choice over the age matrix in each pipe. The causes, the attempts and the runs are
in `runs/r33_eco_area.rst` and `runs/r34_eco_margins.rst`, and release 1.1's notes say what was
run and what was not.

## Using the repository

The tools come from the machine: the sign-off command `signoff` (the project's sign-off, configured in
`signoff/trp.toml` and `signoff/trp_eco.toml`), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7
platform, Yosys with `read_slang`, OpenROAD, Verilator and Icarus Verilog. `make model` also needs
the Debian package `rumur`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs sign-off's lock, design, bench, coverage and mutants checks on the RTL, the flow through
placement, the floorplan and scan check on the placed database and sign-off's early checks, and, for
the ECO revision, the lock, design and bench checks, the flow's synthesis and the early checks.

| Command | What it does |
|---|---|
| `make function`, `make function-eco` | sign-off lock, design, bench, coverage and mutants on the RTL of either revision |
| `make model`, `make model-eco` | the Murphi models of the transfer protocol and the bin-table pipeline (outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` | base flow stages under `build/flow`; a stage runs again when the content of its inputs changes |
| `make eco-synth`, `eco-patch`, `eco-route`, `eco-final` | the ECO revision's stages on the base revision's routed database |
| `make signoff` | both revisions to GDS, the whole sign-off run and the own checks on each |
| `make own-checks` | scan shift, unknown outputs after reset, SLVT share, ECO room, insertion delay and skew |
| `make eco-wires` | every net whose wires differ between the two revisions, with its reason |
| `make eco-clock-report` | the clock leaves of the ECO's new flops, with arrivals, insertion delay, skew and link slack, before and after |
| `make views` | hand-off views in `build/views/<revision>` (`VIEWS_REVISION=trp` or `trp_eco`) |
| `make picture` | the layout picture of the final layout, by unit |

`build/` holds every result and is not committed. A detailed route peaks at about 24 GB, so two of
them, or one beside a sign-off run, must not run together on a 47 GB machine.

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking and derived sizes and budgets
- `doc/interface.rst`: ports, registers and every rule that can be seen at them
- `doc/design_review.rst`: the plan review and the cases that each test covers
- `doc/integration.rst`: the views, pins, clocks and limits that the top level needs
- `doc/release_notes.rst`: what each release contains, what was run and what was not
- `runs/`: the table of runs and a record of each run that decided something
