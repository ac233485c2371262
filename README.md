# TRP

TRP is the tag-buffer resolve and warp packer of one tile engine of a mobile GPU. The hidden-surface
unit transfers each resolved 32x32-pixel, 4x MSAA tile into one of two identical pipes, one quad per
cycle. Each pipe splits the quads into tag groups, packs the groups into warps of up to eight quads in
a bin table of ten open warps, and sends the warps to its shader core over a 256-bit link. A node of
the configuration register ring holds the identity, control, status and fourteen event counters.
The block is one flat level in ASAP7 at 1.0 GHz, with 12 `fakeram_256x64` tag-buffer macros and
2 `fakeram7_64x256` warp-queue macros, about 44,500 placed cells on a die of 219.078 x 176.040 um.
A speed grade runs the same RTL at 1.1 GHz on a die of 220.050 x 176.850 um.

<img src="doc/trp_routed.png" width="420" alt="TRP routed (run r43): pipe 0 north, pipe 1 south, tag-buffer macros along both long edges, warp queues in the east corners, cells coloured by unit">

There are two revisions. The base revision `trp` is the RTL in `rtl/` taken to GDS by the flow in
`flow/` (layout r43). The ECO revision `trp_eco` adds the starvation rule of the TRP specification
(ECO revision): when a pipe's queue has been empty for 16 cycles, the oldest open warp holding at
least two quads closes. Its RTL and test changes are patches in `eco/`, and its layout is a scripted
stage on the routed base database that adds the rule's logic, downsizes base cells with ample slack,
each listed by name, to stay in the utilization band, and routes only the nets whose pins change
and the nets that the router's markers name. A repair stage on its routed database then swaps the
drivers of pins near the slew limit to SLVT and puts delays before endpoints near a hold miss
(layout r46).

The speed grade `trp_1100` is the base revision's RTL, without the starvation rule, laid out again
for a faster part of the GPU whose `gpu_clk` runs at 1.1 GHz (909 ps). It behaves at its ports as
the base does, cycle by cycle. What it changes is its own: the constraints
`constraints/trp_1100_func.sdc` and `trp_1100_shift.sdc` (generated from the base's by
`scripts/grade_sdc.sh`), the flow settings `grade/config.mk`, its outline `grade/outline.tcl`, a
slew repair and a route repair on its routed database (`grade/slew_pick.tcl`, `grade/slew_apply.tcl`,
`grade/route_repair.tcl`) and `signoff/trp_1100.toml`. It is built in its own flow variant by
`make grade-final` (layout r44). The base's layout timed at 909 ps missed by up to 69.7 ps (r40),
but a layout built at 909 ps closes without an RTL change (r41), so the grade keeps the base's RTL;
its synthesized netlist equals the base's but for the source paths in its attributes.

All three layouts are of the RTL of commit 89fb2f6, which mends two faults of the RTL of releases
1.2 and 1.3: the group stream lost a cycle when a link stall led into catch-up, and the counters'
control word crossed into `gpu_clk` as two independent bits. No ECO script, patch or metal change
is left that the layouts no longer need. The last release, 1.3 (commit 13d0d21), holds release
1.2's layouts r21, r35 and r42 of the RTL before 89fb2f6, with the figures that release 1.2's notes
and README give; `make signoff` at this commit no longer rebuilds them, and a checkout of 13d0d21
does.

## Targets and results

SS is 0.63 V and 100 C with 5% OCV. Each figure names the sign-off run, or the stage run, that made
it. Every layout was built stage by stage in the working checkout, at 8 threads, from the files of
the commit named here, and each sign-off run is `signoff run signoff/LEVEL.toml --record` there:
s33 on r43 (commit 89fb2f6; `make final`), s37 on r44 (commit f766735; `make grade-final` with its
second route repair) and s38 on r46 (commit e2a6822; `make eco-final` on r43, with the repair
stage on r45). None of them was rebuilt in a fresh clone. All three levels are signed off, and
`signoff run --release` passes on each (s39, s40 and s41, at commit e2a6822).

| Target | Specification | `trp` (r43) | `trp_eco` (r46) | `trp_1100` (r44) | Source |
|---|---|---|---|---|---|
| Tile of single-tag quads | at most 256 cycles | 256 | 256 | 256 | s33, s38, s37, bench `test=workload` |
| `pass_ack` after the last beat of a pass | 9 + N cycles | 11 with N = 5 | 11 | 11 | s33, s38, s37, bench `test=workload` |
| Setup slack at SS, FF | at least 0 (`trp_1100` at 909 ps) | +48.4, +219.9 ps | +28.6, +215.1 ps | +9.3, +151.0 ps | s33, s38, s37 |
| Hold slack at SS, FF | at least 0 | +25.2, +5.92 ps | +24.8, +5.79 ps | +15.2, +5.68 ps | s33, s38, s37 |
| Utilization on the routed layout | 52%, within half a point | 52.393% | 52.495% | 52.008% | s33, s38, s37 |
| Die area | at most 38,700 um2 (`trp_1100` 39,000), 1.25:1 | 38,566 um2 | 38,566 um2 | 38,916 um2 | s33, s38, s37 |
| `gpu_clk` insertion and skew at SS | at most 350 and 80 ps | 304.1 and 68.6 ps | 304.7 and 68.7 ps | 300.1 and 69.1 ps | s33, s38, s37, own check |
| Port skew | at most 50 ps (`trp_1100` 45 ps) | 28.7 ps | 28.4 ps | 26.9 ps | s33, s38, s37 |
| Clock-pin slew at TT | at most 60 ps | 47.3 ps | 47.4 ps | 52.8 ps | s33, s38, s37 |
| Static drop | at most 3% per rail | 0.73% | 0.73% | 1.06% | s33, s38, s37 |
| SLVT share | at most 35% of cells | 14.54% | 14.61% | 14.44% | s33, s38, s37, own check |
| Slew and capacitance limits | none over | pass | pass | pass | s33, s38, s37 |
| DRC, LVS, routing | none | clean | clean | clean | s33, s38, s37 |
| Coverage, mutants | 90%, 26/30 and 14/20 | 100%, 30/30 and 20/20 | 100%, 30/30 and 20/20 | 100%, 30/30 and 20/20 | s33, s38, s37 |
| Scan shift, four-state outputs after reset | every chain, none unknown | pass | pass | pass | s33, s38, s37, own checks |
| Control word crossing, one bit late | counters follow the old or the new word | pass | pass | pass | `make check-control-word` (units shared by all levels) |
| ECO patch | about 100 gates and 10 flops | | 364 gates, 28 flops, 38.7 um2 before repair (open) | | r45 patch stage, patch report |
| Existing instances changed by the ECO | at most 400 moved | | 0 moved, 0 removed, 125 resized (123 downsized for area, 2 swapped to SLVT) | | s38 `frozen` |
| Nets whose wires differ from r43 | a reason for each | | 1,501, each with its reason | | r46, `make eco-wires` |
| Nets routed again by the ECO | the patch's own | | 1,088 in the first round, 659 again in rounds 2 to 4 (r45), 5 by the repair (r46); 1,508 counted by `frozen` | | r45, r46, s38 |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 28 checks | s33, s38, s37 |

## Closed and open

The base revision `trp` is signed off on r43: s33 gives SIGNOFF PASS with 28 checks, and every own
check passes. Its setup slack at SS, +48.4 ps, is 27.1 ps above r21's; its worst path is still an
input path at the east edge (`warp1_ready` to a clock gate enable of pipe 1's queue). As in r21,
the placer puts the event counters, their hold register and the ring-side copy in one block in
pipe 1's half, and pipe 1 does not pay for it in timing (`make ring-report`, r43).

The ECO revision `trp_eco` is signed off on r46: s38 gives SIGNOFF PASS with 29 checks, and every
own check and `make eco-wires` pass. Its scripted stage needed three changes to run on the new base
(`runs/r45_eco_repair_layout.rst`): a join for a product that synthesis split over the OR groups of
its readers, masters restored before cells are held again, and a timing repair without the
split-load move. The route of r45 then left two misses under a picosecond in s36, hold at FF on a
scan link between two of the patch's new registers and the slew of four clock gate SE pins at SS.
The repair stage (`make eco-repair`, `runs/r46_eco_post_route_repair.rst`) mends both on the routed
database with one SLVT swap and two delay buffers, and routes only the delays' nets. Its thinnest
margins are hold at FF, +5.79 ps on a base scan link in pipe 1's quad FIFO, and the slew of one
patch net, 315.2 ps at SS. The patch stays about four times the requirements' estimate, for the
reason given in release 1.1's notes.

The speed grade `trp_1100` is signed off on r44: s37 gives SIGNOFF PASS with 28 checks. s34 and s35
had failed `routing` alone, on one M3 corner spacing between the `ring_clk` leaf net
`clknet_leaf_49_ring_clk` and the signal net `net7136` that the router's own check does not read.
Routing the signal net again gave the same wires; the grade's route repair routes both nets again.
Its thinnest margins in s37 are setup at SS,
+9.3 ps from the scanner's group tag to a close-register bit of pipe 1, and hold at FF, +5.68 ps on
a scan link in pipe 1's quad FIFO. Its placement misses one target of the project's floorplan
check: pipe 1's output stage registers reach 49.2 um west of the core's east edge, against 45 um.
The check lists it as a miss with its reason (`grade/floorplan_misses.txt`), since `warp1_valid`
meets timing with +85.1 ps at SS (s35), and it stands for the next placement.

Not done: no level was rebuilt in a fresh clone. The design review's statuses cite the runs that
checked them, most of them on release 1.2's layouts.

## Using the repository

The tools come from the machine: the sign-off command `signoff` (the project's sign-off, configured in
`signoff/trp.toml`, `signoff/trp_eco.toml` and `signoff/trp_1100.toml`), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7
platform, Yosys with `read_slang`, OpenROAD, Verilator and Icarus Verilog. `make model` also needs
the Debian package `rumur`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs sign-off's lock, design, bench, coverage and mutants checks on the RTL of the base and of
the speed grade, the control word bench (`make check-control-word`), checks that the grade's constraints are what `scripts/grade_sdc.sh` writes, runs
the flow of both through placement side by side with the floorplan and scan check on each placed
database and sign-off's early checks, and, for the ECO revision, the lock, design and bench checks,
the flow's synthesis and the early checks. It took 1,369 s in a fresh clone of 09fe2b0.

| Command | What it does |
|---|---|
| `make function`, `make function-eco`, `make function-grade` | sign-off lock, design, bench, coverage and mutants on the RTL of each level (the grade's bench at a 912 ps period); `make function` also runs the control word bench |
| `make check-control-word` | the ring node, the control word's synchronizer and one pipe's counters with one bit a cycle late (`tb/trp_control_tb.sv`); sign-off's bench rules keep the top-level bench from reaching inside the design, so this own bench stands in for that case |
| `make model`, `make model-eco` | the Murphi models of the transfer protocol and the bin-table pipeline (outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` | base flow stages under `build/flow`; a stage runs again when the content of its inputs changes |
| `make eco-synth`, `eco-patch`, `eco-route`, `eco-repair`, `eco-final` | the ECO revision's stages on the base revision's routed database |
| `make grade-synth`, `grade-floorplan`, `grade-place`, `grade-cts`, `grade-grt`, `grade-route`, `grade-final` | the speed grade's flow stages in the variant `trp_1100`, on a copy of the RTL in `build/grade/tree` |
| `make path-classes` | the setup paths by class at SS and FF of a sign-off run's layout and of a placed database, at 909 ps (`CLASSES_SIGNOFF`, `CLASSES_PLACED`) |
| `make signoff` | all three levels to GDS, the whole sign-off run and the own checks on each |
| `make own-checks` | scan shift, unknown outputs after reset, SLVT share, ECO room, insertion delay and skew |
| `make eco-wires` | every net whose wires differ between the two revisions, with its reason |
| `make eco-clock-report` | the clock leaves of the ECO's new flops, with arrivals, insertion delay, skew and link slack, before and after |
| `make views` | hand-off views in `build/views/<revision>` (`VIEWS_REVISION=trp`, `trp_eco` or `trp_1100`) |
| `make picture` | the layout picture of the final layout, by unit |
| `make ring-report` | where the ring-side cells lie and the per-pipe figures of the base layout, placed, globally routed and routed (after `make signoff`) |

`build/` holds every result and is not committed. Each stage's hash names the absolute path of the
stamp before it, so a checkout in another folder builds every stage again even with a copy of the
results. A detailed route peaks at about 24 GB, and the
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
