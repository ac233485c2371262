# TRP

TRP is the tag-buffer resolve and warp packer of one tile engine of a mobile GPU. The hidden-surface
unit transfers each resolved 32x32-pixel, 4x MSAA tile into one of two identical pipes, one quad per
cycle. Each pipe splits the quads into tag groups, packs the groups into warps of up to eight quads in
a bin table of ten open warps, and sends the warps to its shader core over a 256-bit link. A node of
the configuration register ring holds the identity, control, status and fourteen event counters.
The block is one flat level in ASAP7 at 1.0 GHz, with 12 `fakeram_256x64` tag-buffer macros and
2 `fakeram7_64x256` warp-queue macros, about 45,000 placed cells on a die of 219.078 x 176.040 um.
A speed grade runs the same RTL at 1.1 GHz on a die of 220.050 x 176.850 um.

<img src="doc/trp_routed.png" width="420" alt="TRP routed (run r21): pipe 0 north, pipe 1 south, tag-buffer macros along both long edges, warp queues in the east corners, cells coloured by unit">

There are two revisions. The base revision `trp` is the RTL in `rtl/` taken to GDS by the flow in
`flow/` (layout r21). The ECO revision `trp_eco` adds the starvation rule of the TRP specification
(ECO revision): when a pipe's queue has been empty for 16 cycles, the oldest open warp holding at
least two quads closes. Its RTL and test changes are patches in `eco/`, and its layout is a scripted
stage on the routed base database that adds the rule's logic, downsizes a listed set of base cells
with ample slack to stay in the utilization band, and routes only the nets whose pins change and
the nets that the router's markers name (layout r35).

The speed grade `trp_1100` is the base revision's RTL, without the starvation rule, laid out again
for a faster part of the GPU whose `gpu_clk` runs at 1.1 GHz (909 ps). It behaves at its ports as
the base does, cycle by cycle. What it changes is its own: the constraints
`constraints/trp_1100_func.sdc` and `trp_1100_shift.sdc` (generated from the base's by
`scripts/grade_sdc.sh`), the flow settings `grade/config.mk`, its outline `grade/outline.tcl`, a
slew repair on its routed database (`grade/slew_eco.tcl`) and `signoff/trp_1100.toml`. It is built
in its own flow variant by `make grade-final` (layout r42). The base's timed at 909 ps missed by up
to 69.7 ps (r40), but a layout built at 909 ps closes without an RTL change (r41), so the grade
keeps the base's RTL; its synthesized netlist equals the base's but for the source paths in its
attributes.

## Targets and results

SS is 0.63 V and 100 C with 5% OCV. Each figure names the sign-off run, or the stage run, that made
it. Run s24 is `make signoff` in a fresh clone: `make final` built the base at commit 052717f, and
`make signoff` then ran at commit 8737ed5, which changes only the ECO stages and the wire
comparison. It rebuilt the base layout r21 to the figures of release 1.0. In the same clone,
`make signoff` at commit 8a57a30 built the ECO layout r35 (s26), with the base stages up to date by
the content of their inputs, and again at commit 0029f74 (s27), which only removes the pending
list; s28 is `signoff run --release` on each revision there. In that clone `lock` is not
applicable, because the locked limits lie outside it. The speed grade's figures are from s30,
`signoff run signoff/trp_1100.toml --record` in the working checkout, whose design and flow files
were those of commit 3d34c24, on layout r42, which `make grade-final` built stage by stage there.
In a fresh clone of 5b358bc, `make grade-final` rebuilt r42 with a `6_final.odb` equal byte for
byte, and `signoff run signoff/trp_1100.toml` there (s32) gave SIGNOFF PASS with the same figures
and its record check passing.

| Target | Specification | `trp` (r21) | `trp_eco` (r35) | `trp_1100` (r42) | Source |
|---|---|---|---|---|---|
| Tile of single-tag quads | at most 256 cycles | 256 | 256 | 256 | s24, s27, s30, bench `test=workload` |
| `pass_ack` after the last beat of a pass | 9 + N cycles | 11 with N = 5 | 11 | 11 | s24, s27, s30, bench `test=workload` |
| Setup slack at SS, FF | at least 0 (`trp_1100` at 909 ps) | +21.3, +205.9 ps | +5.8, +205.9 ps | +13.5, +153.3 ps | s24, s27, s30 |
| Hold slack at SS, FF | at least 0 | +25.0, +5.36 ps | +25.5, +5.49 ps | +17.4, +2.96 ps | s24, s27, s30 |
| Utilization on the routed layout | 52%, within half a point | 52.434% | 52.495% | 51.959% | s24, s27, s30 |
| Die area | at most 38,700 um2 (`trp_1100` 39,000), 1.25:1 | 38,566 um2 | 38,566 um2 | 38,916 um2 | s24, s27, s30 |
| `gpu_clk` insertion and skew at SS | at most 350 and 80 ps | 301.4 and 69.2 ps | 302.2 and 69.7 ps | 323.3 and 72.5 ps | s24, s27, s30, own check |
| Port skew | at most 50 ps (`trp_1100` 45 ps) | 27.2 ps | 27.3 ps | 30.8 ps | s24, s27, s30 |
| Clock-pin slew at TT | at most 60 ps | 43.2 ps | 42.9 ps | 48.1 ps | s24, s27, s30 |
| Static drop | at most 3% per rail | 0.73% | 0.73% | 0.91% | s24, s27, s30 |
| SLVT share | at most 35% of cells | 9.09% | 9.10% | 9.22% | s24, s27, s30, own check |
| Slew and capacitance limits | none over | pass | pass | pass | s24, s27, s30 |
| DRC, LVS, routing | none | clean | clean | clean | s24, s27, s30 |
| Coverage, mutants | 90%, 26/30 and 14/20 | 100%, 30/30 and 20/20 | 100%, 30/30 and 20/20 | 100%, 30/30 and 20/20 | s24, s27, s30 |
| Scan shift, four-state outputs after reset | every chain, none unknown | pass | pass | pass | s24, s27, s30, own checks |
| ECO patch | about 100 gates and 10 flops | | 370 gates, 28 flops, 39.3 um2 before repair (open) | | r35, patch report |
| Existing instances changed by the ECO | at most 400 moved | | 0 moved, 0 removed, 303 resized (302 downsized for area, 1 swapped to SLVT) | | s27 |
| Nets whose wires differ from r21 | a reason for each | | 1,656, each with a reason | | s27, `make eco-wires` |
| Nets routed again by the ECO | the patch's own | | 1,657 (at most 2,000) | | s27 |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 27 checks; release run 28 | SIGNOFF PASS, 28 checks; release run 29 | SIGNOFF PASS, 28 checks; release run 29 checks in the working checkout | s27, s28, s30, s31 |

## Closed and open

Release 1.2 is commit bfe8bb1, and the table above gives its figures. Commit 89fb2f6 changes the
RTL that all three levels share: the scanner keeps the group stream's cycle when a link stall
leads into catch-up, and the control word crosses into `gpu_clk` one bit at a time. Its layouts
are not in this commit: until a later commit gives their figures, the table and the paragraphs
below are of the layouts of release 1.2, which are of the RTL before 89fb2f6.

The base revision `trp` is signed off, as in release 1.0. s24 rebuilt it from a fresh clone to the
same figures, s27 signed it off again, and `signoff run --release` passes on it (s28, 28 checks).

The ECO revision `trp_eco` is signed off: SIGNOFF PASS in `make signoff` (s27) and in
`signoff run --release` (s28), with every own check passing. The patch stage moves and removes no
existing cell. To keep utilization in the band (52.495%) it downsizes 302 base cells with ample
slack, each listed by name, and one existing cell is swapped to SLVT after the route. 1,657 nets
are routed again, within the goal of 2,000: the patch's nets, the downsized cells' nets and the
147 base nets that the router's markers name. Every net whose wires differ from r21 has a reason
in `make eco-wires`; seven of them kept their wires and gained only patch rectangles that the
router added beside an added or resized cell, a reason that rests on where the rectangles lie.

One target stays missed: the patch is about four times the requirements' estimate (370 gates and
28 flops against about 100 and 10), because the rule as written needs 14 registers and an
oldest-of-ten choice over the age matrix in each pipe. The ECO revision's setup slack at SS,
+5.8 ps, meets its target but is thinner than the base's +21.3 ps, since the new close path runs
through the patch. The causes, the attempts and the runs are in `runs/r32_eco_contained.rst`,
`runs/r33_eco_area.rst`, `runs/r34_eco_margins.rst` and `runs/r35_eco_marker_nets.rst`, and
release 1.1's notes say what was run and what was not.

The speed grade `trp_1100` is signed off in the working checkout: SIGNOFF PASS in s30, 28 checks,
with its own checks passing. Its thinnest margins are hold at FF, +2.96 ps on a queue macro's
address pin, and setup at SS, +13.5 ps from `warp0_ready` to the queue's read pointer (r42). Its
first sign-off run, s29, failed on one pin: a scan link read 321.4 ps of slew at SS against 320 ps,
and the grade's slew repair after the hold ECO now swaps that link's driver to SLVT (281.0 ps). It
passes `signoff run --release` in the working checkout (s31, 29 checks), and its hand-off views
were written and checked there; a fresh clone rebuilt it to the same database and sign-off figures
(s32). It was released as 1.2; `make signoff` of all three levels in one fresh clone, and the
`--release` runs of `trp` and `trp_eco` with 1.2's sign-off files, were not run for it.

The layout r21 is not a mirror image in its logic: no script places the event counters, their hold
register and the ring-side copy, and the placer puts them in one block in pipe 1's half. Pipe 1
does not pay for it in timing (r36, `make ring-report`). Three placements of these cells by script
were tried and judged at placement and global route (r37 to r39, `runs/r37_ring_placement_trials.rst`);
the best made the pipes near mirror images and gained 4.7 ps of setup at the global route, but had
0.59% more wire than r21 and left pipe 1 further ahead of pipe 0, so none was taken. The layout of
both revisions stays r21, and no release followed; the specification's floorplan section describes
r21 as it is.

## Using the repository

The tools come from the machine: the sign-off command `signoff` (the project's sign-off, configured in
`signoff/trp.toml`, `signoff/trp_eco.toml` and `signoff/trp_1100.toml`), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7
platform, Yosys with `read_slang`, OpenROAD, Verilator and Icarus Verilog. `make model` also needs
the Debian package `rumur`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs sign-off's lock, design, bench, coverage and mutants checks on the RTL of the base and of
the speed grade, checks that the grade's constraints are what `scripts/grade_sdc.sh` writes, runs
the flow of both through placement side by side with the floorplan and scan check on each placed
database and sign-off's early checks, and, for the ECO revision, the lock, design and bench checks,
the flow's synthesis and the early checks. It took 1,353 s in a fresh clone of 3d34c24.

| Command | What it does |
|---|---|
| `make function`, `make function-eco`, `make function-grade` | sign-off lock, design, bench, coverage and mutants on the RTL of each level (the grade's bench at a 912 ps period) |
| `make model`, `make model-eco` | the Murphi models of the transfer protocol and the bin-table pipeline (outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` | base flow stages under `build/flow`; a stage runs again when the content of its inputs changes |
| `make eco-synth`, `eco-patch`, `eco-route`, `eco-final` | the ECO revision's stages on the base revision's routed database |
| `make grade-synth`, `grade-floorplan`, `grade-place`, `grade-cts`, `grade-grt`, `grade-route`, `grade-final` | the speed grade's flow stages in the variant `trp_1100`, on a copy of the RTL in `build/grade/tree` |
| `make path-classes` | the setup paths by class at SS and FF of a sign-off run's layout and of a placed database, at 909 ps (`CLASSES_SIGNOFF`, `CLASSES_PLACED`) |
| `make signoff` | all three levels to GDS, the whole sign-off run and the own checks on each |
| `make own-checks` | scan shift, unknown outputs after reset, SLVT share, ECO room, insertion delay and skew |
| `make eco-wires` | every net whose wires differ between the two revisions, with its reason |
| `make eco-clock-report` | the clock leaves of the ECO's new flops, with arrivals, insertion delay, skew and link slack, before and after |
| `make views` | hand-off views in `build/views/<revision>` (`VIEWS_REVISION=trp`, `trp_eco` or `trp_1100`) |
| `make picture` | the layout picture of the final layout, by unit |
| `make ring-report` | where the ring-side cells lie and the per-pipe figures of the base layout, placed, globally routed and routed (after `make signoff`) |

`build/` holds every result and is not committed. A detailed route peaks at about 24 GB, and the
ECO route's third round at about 36 GB (r34, r35), so two of them, or one beside a sign-off run,
must not run together on a 47 GB machine. Two sign-off runs beside `make views` ran out of memory
there (s27).

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking and derived sizes and budgets
- `doc/interface.rst`: ports, registers and every rule that can be seen at them
- `doc/design_review.rst`: the plan review and the cases that each test covers
- `doc/integration.rst`: the views, pins, clocks and limits that the top level needs
- `doc/release_notes.rst`: what each release contains, what was run and what was not
- `runs/`: the table of runs and a record of each run that decided something
