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
(layout r33).

## Targets and results

SS is 0.63 V and 100 C with 5% OCV. Each figure names the sign-off run, or the stage run, that made
it. Runs s21 and s22 ran in one clean clone: `make signoff` at commit efbc9d1 rebuilt the base
layout r21 and signed it off (s21), and the ECO half of `make signoff` then ran again at commit
0d4e59a, which changes only the ECO stages, and rebuilt the ECO layout r33 (s22). In that clone
`lock` is not applicable, because the locked limits lie outside it.

| Target | Specification | `trp` (r21) | `trp_eco` (r33) | Source |
|---|---|---|---|---|
| Tile of single-tag quads | at most 256 cycles | 256 | 256 | s21, s22, bench `test=workload` |
| `pass_ack` after the last beat of a pass | 9 + N cycles | 11 with N = 5 | 11 | s21, s22, bench `test=workload` |
| Setup slack at SS, FF | at least 0 | +21.3, +205.9 ps | +19.4, +205.9 ps | s21, s22 |
| Hold slack at SS, FF | at least 0 | +25.0, +5.36 ps | +24.8, +5.60 ps | s21, s22 |
| Utilization on the routed layout | 52%, within half a point | 52.434% | 52.495% | s21, s22 |
| Die area | at most 38,700 um2, 1.25:1 | 38,566 um2 | 38,566 um2 | s21, s22 |
| `gpu_clk` insertion and skew at SS | at most 350 and 80 ps | 301.4 and 69.2 ps | 302.3 and 68.9 ps | s21, s22, own check |
| Port skew | at most 50 ps | 27.2 ps | 27.3 ps | s21, s22 |
| Clock-pin slew at TT | at most 60 ps | 43.2 ps | 43.5 ps | s21, s22 |
| Static drop | at most 3% per rail | 0.73% | 0.73% | s21, s22 |
| SLVT share | at most 35% of cells | 9.09% | 9.29% | s21, s22, own check |
| DRC, LVS, routing | none | clean | clean | s21, s22 |
| Coverage, mutants | 90%, 26/30 and 14/20 | 100%, 30/30 and 20/20 | 100%, 30/30 and 20/20 | s21, s22 |
| Scan shift, four-state outputs after reset | every chain, none unknown | pass | pass | s21, s22, own checks |
| ECO patch | about 100 gates and 10 flops | | 370 gates, 28 flops, 39.3 um2 | r33, patch report |
| Existing instances changed by the ECO | at most 400 moved | | 0 moved, 0 removed, 339 resized (237 downsized for area, 102 swapped to SLVT) | s22 |
| Nets routed again by the ECO | the patch's own | | 2,541 (open, at most 2,000) | s22 |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 27 checks | SIGNOFF FAIL, 26 checks pass, electrical and goals open | s21, s22 |

## Closed and open

The base revision `trp` is signed off, as in release 1.0. s21 rebuilt it from a clean checkout to
the same figures, and `signoff run --release` passes on it in that clone (s23, 28 checks).

The ECO revision `trp_eco` is not signed off. Its utilization is now in the band (52.495%), because
the patch is mapped with the kit's small-drive cells too (39.3 um2 against 48.2 in r32) and the
patch stage downsizes 237 base cells with ample slack, each listed by name. Three misses stand in
`signoff/pending` with their cause. Three pins of one new small-drive cell's net read 346.9 ps of
slew at SS against 320, and one downsized base cell (`_50002_`) drives 24.47 fF at FF against
23.04, because the patch's repair and the downsizing judged on placement wires and on the base's
parasitics, and the routed nets came out longer. The downsized cells' nets are routed again with
the patch's, so 2,541 nets are routed again against the goal of 2,000. Every other check passes,
the own checks pass, and the views pass their check. Of the 2,527 nets whose wires differ from
r21, five base nets have no reason known, each one patch rectangle that the router added to a kept
wire (`signoff/pending`). The patch is still about four times the requirements' estimate of 100
gates and 10 flops, because the rule as written needs 14 registers and an oldest-of-ten choice over
the age matrix in each pipe. `signoff run --release` fails on this layout (s23) on the same misses. The causes, the
attempts and the first run of this change are in `runs/r33_eco_area.rst`, and release 1.1's notes
say what was run and what was not.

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
