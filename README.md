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
its layout is a scripted stage on the routed base database (run r30). Run s17 gives SIGNOFF PASS for
it, with utilization at 52.499%, and `signoff run --release` passes on both revisions. It is still
not signed off, because one own check fails on it: in the four-state simulation after reset,
`warp0_valid` turns unknown 20 ns after the resets are released. That miss stands in
`signoff/pending`, and release 1.0 is not made.

## Targets and results

SS is 0.63 V and 100 C with 5% OCV. The `trp` figures come from s10 (layout r21) unless the run
column says otherwise, and the `trp_eco` figures from s17 (layout r30, built from the committed scripts
of the commit that records it) unless they name another run. A `trp_eco` figure marked "miss" fails its target.

| Target | Specification | `trp` measured | Run | `trp_eco` measured |
|---|---|---|---|---|
| Tile of single-tag quads at the transfer port | at most 256 cycles | 256 cycles | s10, bench `test=workload` | 256 cycles (s17, bench `test=workload`) |
| `pass_ack` after the last beat of a pass | 9 + N cycles (7 + N after cycle 0) | 11 cycles with N = 5 | s10, bench `test=workload` | 11 cycles (s17) |
| Placed cells | about 41,000 (corrected from 48,000, r02 and r07) | 40,622 at placement (r07), 44,691 routed | r07, s10 | 45,185 routed |
| Setup slack, SS and FF, both modes | at least 0 | +21.3 ps at SS, +205.9 ps at FF | s10 | +10.9 ps at SS, +205.2 ps at FF |
| Hold slack, SS and FF, both modes | at least 0, about 5 ps left at FF | +25.0 ps at SS, +5.36 ps at FF | s10 | +24.7 ps at SS, +4.5 ps at FF (miss of the 5 ps margin) |
| Utilization on the routed layout | 52%, held within half a point | 52.43% | s10 | 52.499% (s14 on r26: 52.71%) |
| Die area | at most 38,700 um2, 1.25:1 | 38,566 um2, core 214.758 x 171.720 um | s10 | 38,566 um2, the base outline |
| `gpu_clk` insertion delay at SS | at most 350 ps | 301.4 ps | s10, own check | 304.4 ps (own check) |
| `gpu_clk` skew at SS, flop and macro clock pins | at most 80 ps | 69.2 ps | s10, own check | 70.4 ps (own check) |
| Port skew | at most 50 ps | 27.2 ps | s10 | 28.3 ps |
| Clock-pin slew at TT | at most 60 ps | 43.2 ps (s07: 69.9 ps) | s10 | 43.6 ps (s13: 61.0 ps) |
| Static drop | at most 3% per rail | 0.73% | s10 | 0.73% |
| SLVT share | at most 35% of cells | 9.09% | s10, own check | 6.66% (own check) |
| Signals on M1 to M7, power on M8 and M9 | as stated | signals on M2 to M7 | s10 | signals on M2 to M7 |
| DRC, LVS, routing | none | 0 DRC markers beyond a stock block, LVS clean, no open or short | s10 | 0 DRC markers beyond a stock block, LVS clean, no open or short |
| Free rows beside each close register for the ECO | at least 80 um2 | 1,937 and 2,164 um2 | s10, own check | 1,909 and 2,146 um2 after the ECO (own check) |
| Existing instances moved by the ECO | at most 400 | not applicable | | 3 moved, 1,881 resized |
| RTL line and branch coverage | at least 90% | 100% and 100% | s10 | 100% and 100% (s17) |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 30 of 30, and 20 of 20 | s10 | 30 of 30, and 20 of 20 (s17) |
| Scan chains | eight, seven on `gpu_clk`, one on `ring_clk` | eight of 1,553 to 1,554 and 509 flops, each shifts | s10, own check | every chain shifts (own check) |
| Control outputs after reset, four-state | none unknown | none unknown | s10, own check | `warp0_valid` unknown from 20 ns after reset (own check, miss) |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | s10 | SIGNOFF PASS, 29 checks passed (s17); not signed off, because of the own check above |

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
ECO netlist at all 25,441 endpoints, and maps its gates again for area (`scripts/eco_remap.py`: 2,004
gates of 181.7 um2 become 1,301 gates of 133.5 um2). It proves the database with the patch applied
equal to the ECO netlist at every register, clock gate, macro input and output port. It gives the
new flops existing clock leaves near their place that clock no port-facing flop, at most three new
and nine flops a leaf, a scan enable buffer for each pipe's group, and stitches them after
`close_valid` in its scan chain. It spreads the new cells by a global placement with every existing
cell locked, buffers and repairs them, and routes the whole block again globally. Cells with setup
slack to spare are then sized down where they stand, to pay for the new logic, and a driver that this
leaves with a slow slew is sized up again one step at a time. A delay buffer goes before every
endpoint that holds by less than 9 ps at FF. The flow's own detailed route and fill follow, so every
signal wire differs from the base while the cells, pins and clock tree cells stay. After the route,
the LVT cells of every path with less than 5 ps of setup at SS are swapped to SLVT, which changes no
wire. The hold ECO after the route only reports, because the clock tree is frozen.

Sign-off run s17 on r30 gives SIGNOFF PASS with 29 checks passed, and `signoff run --release` passes
on it. Utilization is 52.4988%, 0.0012 points under the goal. Setup at SS is +10.9 ps after the route
swapped 89 cells to SLVT. Hold at FF is +4.5 ps, under the requested 5 ps. The own checks pass but
one. The four-state simulation after reset finds `warp0_valid` unknown from 60 ns, 20 ns after the
resets are released, which passed on r26. The area-mapped choice logic of pipe 0 reads a fill flop
without reset with no reset term ahead of it, so the unknown reaches `starve_pick[0]`, although the
two-state function is right (`signoff/pending`, `runs/s17_eco_signoff.rst`). The views written from r30 fail `check_views.py` on one value, the
hold view's clock-to-output of `scan_out[0]`, which was not traced either. `make eco-clock-report`: insertion 301.4 to 304.4 ps, skew 69.2 to
70.4 ps, `warp0_valid` setup 103.9 to 53.1 ps and `warp1_valid` 136.1 to 60.0 ps.

The runs that led here: s11 (r23) found pipe 0's new registers wired wrong, s12 (r24) failed on a
clock gate swap of the hold ECO, clock-pin slew and the new flops' scan enable slew, and s13 (r25)
on one clock pin of a flop 69 um from its leaf. s14 (r26) missed only the utilization goal, at
52.71%. r28 mapped the patch for area and recovered area from the base, and its sign-off s16 failed
on the slew that the recovery left on the scan enable and reset trees. r29 and r30 size those drivers
up again. The records are in `runs/`, r23 to r30 and s11 to s17.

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
that netlist (`make ci-eco`, 162 s on its own). The whole command took 808 s from a clean clone of revision d8a7788, with the flow on eight threads
and nothing else running.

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

`make signoff` ran once from a clean checkout (run s15, commit 2777b1f, before the leaf choice of
r26 and the area steps of r30), and not on the state that this README describes: it rebuilt both revisions to the same figures as the stage-by-stage runs, gave SIGNOFF PASS for
`trp`, and took 2 h 55 min, of which about 2 h 40 min running on cores shared with other runs (base
flow 68 minutes, ECO stages 57, both sign-off runs with their own checks 34). A detailed route peaks
at about 24 GB, so two of them, or one beside a sign-off run and its own checks, must not run
together on a 47 GB machine (run r27 was killed so).

`build/` holds every result and is not committed.

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking and derived sizes and budgets
- `doc/interface.rst`: ports, registers and every rule that can be seen at them
- `doc/design_review.rst`: the plan review and the cases that each test covers
- `doc/integration.rst`: the views, pins, clocks and limits that the top level needs
- `doc/release_notes.rst`: what release 1.0 contains, what was run and what was not
- `tests/README.rst`: the testbench runs
- `model/README.rst`: the protocol models and what they leave out
