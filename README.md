# TRP

TRP is the tag-buffer resolve and warp packer of one tile engine of a mobile GPU. The hidden-surface
unit transfers each resolved 32x32-pixel, 4x MSAA tile into one of two identical pipes, one quad per
cycle. Each pipe splits the quads into tag groups, packs the groups into warps of up to eight quads in
a bin table of ten open warps, and sends the warps to its shader core over a 256-bit link. A node of
the configuration register ring holds the identity, control, status and fourteen event counters.
The block is one flat level in ASAP7 at 1.0 GHz, with 12 `fakeram_256x64` tag-buffer macros and
2 `fakeram7_64x256` warp-queue macros.

![TRP routed (run r21): pipe 0 north, pipe 1 south, tag-buffer macros along both long edges, warp queues in the east corners, cells coloured by unit, pins on their edges](doc/trp_routed.png)

The base revision `trp` is signed off: run s10 (`signoff run signoff/trp.toml` on the layout r21
that the committed flow builds) gives SIGNOFF PASS, 28 checks passed, and every own check passes. The
die is 219.078 x 176.040 um (38,566 um2), the core 214.758 x 171.720 um, utilization 52.43%. The
design is flat, so the requirements' check of flat timing across a hierarchy does not apply.

The ECO revision `trp_eco` (the starvation rule) is specified, reviewed and patched in `eco/`, and
its layout is a scripted stage on the routed base database (run r31). It is signed off too: one
`make signoff` from a clean checkout of commit 9186bd9 (run s18) rebuilt both revisions to GDS and
gave SIGNOFF PASS on each, with every own check passing on each, in 2 h 37 min. `signoff run
--release` then passed on each revision's rebuilt layout (28 checks passed on `trp`, 29 on
`trp_eco`). `signoff/pending` is empty.

## Targets and results

SS is 0.63 V and 100 C with 5% OCV. The `trp` figures come from s10 (layout r21) unless the run
column says otherwise; s18 rebuilt r21 from a clean checkout of commit 9186bd9 to the same figures. The
`trp_eco` figures come from s18 (layout r31, rebuilt there from that commit) unless they name another run.

| Target | Specification | `trp` measured | Run | `trp_eco` measured |
|---|---|---|---|---|
| Tile of single-tag quads at the transfer port | at most 256 cycles | 256 cycles | s10, bench `test=workload` | 256 cycles (bench `test=workload`) |
| `pass_ack` after the last beat of a pass | 9 + N cycles (7 + N after cycle 0) | 11 cycles with N = 5 | s10, bench `test=workload` | 11 cycles |
| Placed cells | about 41,000 (corrected from 48,000, r02 and r07) | 40,622 at placement (r07), 44,691 routed | r07, s10 | 45,146 routed |
| Setup slack, SS and FF, both modes | at least 0 | +21.3 ps at SS, +205.9 ps at FF | s10 | +7.2 ps at SS, +203.5 ps at FF |
| Hold slack, SS and FF, both modes | at least 0, about 5 ps left at FF | +25.0 ps at SS, +5.36 ps at FF | s10 | +23.6 ps at SS, +5.35 ps at FF |
| Utilization on the routed layout | 52%, held within half a point | 52.43% | s10 | 52.498% (s14 on r26: 52.71%) |
| Die area | at most 38,700 um2, 1.25:1 | 38,566 um2, core 214.758 x 171.720 um | s10 | 38,566 um2, the base outline |
| `gpu_clk` insertion delay at SS | at most 350 ps | 301.4 ps | s10, own check | 303.0 ps (own check) |
| `gpu_clk` skew at SS, flop and macro clock pins | at most 80 ps | 69.2 ps | s10, own check | 70.8 ps (own check) |
| Port skew | at most 50 ps | 27.2 ps | s10 | 28.6 ps |
| Clock-pin slew at TT | at most 60 ps | 43.2 ps (s07: 69.9 ps) | s10 | 44.9 ps (s13: 61.0 ps) |
| Static drop | at most 3% per rail | 0.73% | s10 | 0.73% |
| SLVT share | at most 35% of cells | 9.09% | s10, own check | 6.81% (own check) |
| Signals on M1 to M7, power on M8 and M9 | as stated | signals on M2 to M7 | s10 | signals on M2 to M7 |
| DRC, LVS, routing | none | 0 DRC markers beyond a stock block, LVS clean, no open or short | s10 | 0 DRC markers beyond a stock block, LVS clean, no open or short |
| Free rows beside each close register for the ECO | at least 80 um2 | 1,937 and 2,164 um2 | s10, own check | 1,910 and 2,145 um2 after the ECO (own check) |
| Existing instances moved by the ECO | at most 400 | not applicable | | 2 moved, 1,978 resized |
| RTL line and branch coverage | at least 90% | 100% and 100% | s10 | 100% and 100% |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 30 of 30, and 20 of 20 | s10 | 30 of 30, and 20 of 20 |
| Scan chains | eight, seven on `gpu_clk`, one on `ring_clk` | eight of 1,553 to 1,554 and 509 flops, each shifts | s10, own check | every chain shifts (own check) |
| Control outputs after reset, four-state | none unknown | none unknown | s10, own check | none unknown (own check) |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed (s18: 27, lock not applicable in that clone) | s10 | SIGNOFF PASS, 28 checks passed, lock not applicable in that clone (s18); lock passes in the working checkout |

The worst paths of s10:

- Setup at SS: `warp0_ready` into `u_pipe0.u_warp_queue.read_pointer[5]`, +21.3 ps.
- Hold at FF, both modes: `u_pipe0.u_bin_table.close_data[199]` into the write data of pipe 0's
  queue macro, +5.36 ps, then `close_data[210]` there and a scan link in pipe 1's warp queue (+5.6 ps).
  The hold ECO of r21 put a delay buffer before the first scan input of `scan_in[6]`, which missed by
  1.4 ps in s09, and before two queue write-data pins.

Each run is recorded in `runs/` (`runs/runs.csv` and one record per run that decided something).
Runs r19 to r21 brought the block to the final outline and closed it; s08 to s10 are their sign-off runs.

## ECO revision

The ECO revision `trp_eco` adds the starvation rule of the TRP specification (ECO revision): when a
pipe's queue has been empty for 16 cycles, the oldest open warp that holds at least two quads closes.
Its RTL, reference model, pipeline model and testbench changes are patches in `eco/`, applied to a
copy by `make eco-tree`. On the patched sources all 12 testbench runs pass, coverage is 100% of lines
and branches, and the mutants are caught 30 of 30 and 20 of 20 (`make function-eco`). CI runs its lock,
design and bench checks and sign-off's early checks on its synthesized netlist.

The layout stages run on the routed database of r21 (`make eco-synth eco-patch eco-route eco-final`).
The patch stage computes a functional patch from the netlist difference, which ABC finds equal to the
ECO netlist at all 25,441 endpoints, and maps its gates again for area (`scripts/eco_remap.py`), with
the base gates that feed the patch alone wherever that makes no output deeper. The mapping is kept
four-state safe: the reset bench of the `x_after_reset` check runs on the base database with the
copied gates (`scripts/eco_xtrace.py`), and an output that the mapping leaves unknown on those samples
where the copied gates are known keeps its copied gates. In r31 that took 2,074 gates of 186.6 um2 to
1,307 gates of 136.0 um2, kept the copied gates of two outputs, and removed 107 base gates; the bench
then passes on the new plan's gate netlist, and fails on r30's. The stage proves the database with the
patch applied equal to the ECO netlist at every register, clock gate, macro input and output port. It
gives the new flops existing clock leaves near their place that clock no port-facing flop, at most
three new and nine flops a leaf, a scan enable buffer for each pipe's group, and stitches them after
`close_valid` in its scan chain. It spreads the new cells by a global placement with every existing
cell locked, buffers and repairs them, and routes the whole block again globally. Cells with setup
slack to spare are then sized down where they stand, to pay for the new logic, except registers,
clock gates, macros, clock-net cells and the cells on port nets, and a driver that this leaves with a
slow slew is sized up again one step at a time. A delay buffer goes before every endpoint that holds
by less than 9 ps at FF. The flow's own detailed route and fill follow, so every signal wire differs
from the base while the cells, pins and clock tree cells stay. After the route, the LVT cells of every
path with less than 5 ps of setup at SS are swapped to SLVT, which changes no wire (201 cells in r31).
The hold ECO after the route only reports, because the clock tree is frozen.

Sign-off run s18 on r31 gives SIGNOFF PASS with 28 checks passed, and every own check passes.
Utilization is 52.4980%, 0.002 points under the goal. The worst paths:

- Setup at SS: `u_pipe1.u_scanner.grp_tag[5]` into `u_pipe1.u_bin_table.close_data[174]`, +7.2 ps.
- Hold at FF: `u_pipe1.u_bin_table.close_data[170]` into the write data of pipe 1's queue macro,
  +5.35 ps.

![trp_eco routed (run r31, drawn by `make picture PICTURE_DB=<ECO results>/6_final.odb`): the base outline, macros and pins, cells coloured by unit, where the patch's new cells take the unit of the logic that they connect to](doc/trp_eco_routed.png)

The views of r31 pass `scripts/check_views.py` (`make views VIEWS_REVISION=trp_eco`). `make
eco-clock-report`: insertion 301.4 to 302.9 ps, skew 69.2 to 70.8 ps, `warp0_valid` setup 103.9 to
72.0 ps and `warp1_valid` 136.1 to 60.4 ps.

What stays open or weak:

- The remap's four-state comparison covers the samples of the reset bench (resets, then idle inputs),
  not every state. A stimulus that reaches other states could still find an output that the mapping
  leaves unknown where the copied gates are known.
- Review finding E5 is met in part: the clock tree is frozen, so no leaf buffer is resized, and one
  leaf of pipe 0 moves by 10.6 ps, over the 10 ps of the fix.
- The patch holds 1,307 gates and 28 flops, about 13 times the requirements' estimate of 100 gates and
  10 flops, because flat synthesis leaves no net of the old close select and the close-word mux is
  built again.
- Utilization is 0.002 points under its goal, so any later change to the ECO revision has almost no
  area to spend.
- The FF Liberty view carries the latest clock-to-output, so the top judges hold from the hold view
  `*_FF_min.lib` or from flat timing (TRP integration guide).
- The Murphi models (`make model`, outside CI) were not run again on this state.

The runs that led here: s11 (r23) found pipe 0's new registers wired wrong, s12 (r24) failed on a
clock gate swap of the hold ECO, clock-pin slew and the new flops' scan enable slew, and s13 (r25)
on one clock pin of a flop 69 um from its leaf. s14 (r26) missed only the utilization goal, at
52.71%. r28 mapped the patch for area and recovered area from the base, and its sign-off s16 failed
on the slew that the recovery left on the scan enable and reset trees. r29 and r30 size those drivers
up again; s17 on r30 passed the command, but the four-state check after reset failed (`warp0_valid`
unknown 20 ns after reset, from an area-mapped gate that read a flop without reset ahead of the reset
term), and the views failed `check_views.py` on `scan_out[0]`, whose port buffer the recovery had
taken from BUFx24 to BUFx2. r31 mends both. The records are in `runs/`, r23 to r31 and s11 to s18.

## Using the repository

The tools come from the machine: the sign-off command `signoff` (the project's sign-off, configured in
`signoff/trp.toml`), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with
`read_slang`, OpenROAD, Verilator and Icarus Verilog. `make model` also needs the Debian package
`rumur`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs sign-off's lock, design, bench, coverage and mutants checks on the RTL, the flow through placement, the
floorplan and scan check on the placed database, and sign-off's early checks. For the ECO revision it runs the
lock, design and bench checks on the patched sources, the flow's synthesis of them and sign-off's early checks on
that netlist (`make ci-eco`, 162 s on its own). The whole command took 808 s from a clean clone of revision de1f569, with the flow on eight threads,
beside a six-minute view run for part of it.

| Command | What it does |
|---|---|
| `make function` | sign-off lock, design, bench, coverage and mutants |
| `make model` | the Murphi models of the transfer protocol and of the bin-table pipeline (outside CI) |
| `make cases` | writes `tests/cases` again from the reference model |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` | flow stages under `build/flow`; a stage runs again when the content of its inputs changes |
| `make signoff` | both revisions to GDS, the whole sign-off run on each (figures to `runs/signoff.csv`) and the own checks on each |
| `make own-checks` | scan shift, unknown outputs after reset, SLVT share, ECO room, insertion delay and skew on the final layout |
| `make views` | hand-off views in `build/views/<revision>` (`VIEWS_REVISION=trp` or `trp_eco`): GDS, LEF, Liberty at SS and FF, a hold view at FF, netlists, SPEF, SDC and the pin order |
| `make picture` | the layout picture of the final layout, by unit |
| `make eco-tree`, `make function-eco` | the ECO revision's sources in `build/eco/tree`, and its function checks |
| `make eco-synth`, `eco-patch`, `eco-route`, `eco-final` | the ECO revision's layout stages on the base revision's routed database |
| `make eco-clock-report` | the clock leaves of the ECO's new flops, with arrivals, insertion delay, skew and `warp{p}_valid` slack, before and after |

`make signoff` from a clean checkout of commit 9186bd9 (run s18) took 2 h 37 min, on cores shared
with one stage-by-stage detailed route for its first hour: base flow 76 minutes (6 of them held
stopped, so that two detailed routes did not run at once), ECO stages 58, both sign-off runs with
their own checks 33. It rebuilt both layouts to the figures of the stage-by-stage runs. A detailed
route peaks at about 24 GB, so two of them, or one beside a sign-off run and its own checks, must not
run together on a 47 GB machine (run r27 was killed so).

`build/` holds every result and is not committed.

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking and derived sizes and budgets
- `doc/interface.rst`: ports, registers and every rule that can be seen at them
- `doc/design_review.rst`: the plan review and the cases that each test covers
- `doc/integration.rst`: the views, pins, clocks and limits that the top level needs
- `doc/release_notes.rst`: what release 1.0 contains, what was run and what was not
- `tests/README.rst`: the testbench runs
- `model/README.rst`: the protocol models and what they leave out
