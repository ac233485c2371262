# TRP

TRP is the tag-buffer resolve and warp packer of one tile engine of a mobile GPU. The hidden-surface
unit transfers each resolved 32x32-pixel, 4x MSAA tile into one of two identical pipes, one quad per
cycle. Each pipe splits the quads into tag groups, packs the groups into warps of up to eight quads in
a bin table of ten open warps, and sends the warps to its shader core over a 256-bit link. A node of
the configuration register ring holds the identity, control, status and fourteen event counters.
The block is one flat level in ASAP7 at 1.0 GHz, with 12 `fakeram_256x64` tag-buffer macros and
2 `fakeram7_64x256` warp-queue macros.

![TRP routed (run r19): pipe 0 north, pipe 1 south, tag-buffer macros along both long edges, warp queues in the east corners, cells coloured by unit, pins on their edges](doc/trp_routed.png)

TRP is not signed off. The last full sign-off run, s09 (`make signoff` on the layout that the
committed flow builds, run r20, commit c80c1b6 of the flow), passes every check but one at the final
outline (die 219.078 x 176.040 um, 38,566 um2): one scan input path, `scan_in[6]` to
`u_pipe0.u_xfer.write_tile[2]`, misses hold at FF by 1.4 ps in both modes. The run before it, s08
on r19, held hold by 5.8 ps but came to 52.72% utilization against 52.5% and one M3 corner spacing
marker. Each miss stands in `signoff/pending` with its figure. The design is flat, so the
requirements' check of flat timing across a hierarchy does not apply.

The ECO revision `trp_eco` (the starvation rule) is specified, reviewed and patched in `eco/`, and
its testbench, coverage, mutants and pipeline model pass on the patched sources. Its layout stage on
the routed database is not finished, and it is not signed off.

## Targets and results

SS is 0.63 V and 100 C with 5% OCV. Figures come from s09 (layout r20, flow commit c80c1b6) unless
the run column says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Tile of single-tag quads at the transfer port | at most 256 cycles | 256 cycles | s09, bench `test=workload` |
| `pass_ack` after the last beat of a pass | 9 + N cycles (7 + N after cycle 0) | 11 cycles with N = 5 | s09, bench `test=workload` |
| Placed cells | about 41,000 (corrected from 48,000, r02 and r07) | 40,622 at placement (r07), 44,688 routed | r07, s09 |
| Setup slack, SS and FF, both modes | at least 0 | +21.9 ps at SS, +206.0 ps at FF | s09 |
| Hold slack, SS and FF, both modes | at least 0, about 5 ps left at FF | +3.6 ps at SS, -1.4 ps at FF on one path (miss); +5.8 ps at FF in s08 | s09, s08 |
| Utilization on the routed layout | 52%, held within half a point | 52.43% (s08: 52.72%) | s09, s08 |
| Die area | at most 38,700 um2, 1.25:1 | 38,566 um2, core 214.758 x 171.720 um | s09 |
| `gpu_clk` insertion delay at SS | at most 350 ps | 302.2 ps | s09, own check |
| `gpu_clk` skew at SS, flop and macro clock pins | at most 80 ps | 69.9 ps | s09, own check |
| Port skew | at most 50 ps | 28.0 ps | s09 |
| Clock-pin slew at TT | at most 60 ps | 43.2 ps (s07: 69.9 ps) | s09 |
| Static 0.73 drop | at most 3% per rail | 0.73% | s09 |
| SLVT share | at most 35% of cells | 9.09% | s09, own check |
| Signals on M1 to M7, power on M8 and M9 | as stated | signals on M2 to M7 | s09 |
| DRC, LVS, router markers | none | 0 DRC markers beyond a stock block, LVS clean, 0 router markers (s08 had one M3 corner spacing) | s09 |
| Free rows beside each close register for the ECO | at least 80 um2 | 1,937 and 2,164 um2 | s09, own check |
| RTL line and branch coverage | at least 90% | 100% and 100% | s09 |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 30 of 30, and 20 of 20 | s09 |
| Scan chains | eight, seven on `gpu_clk`, one on `ring_clk` | eight of 1,553 to 1,554 and 509 flops, each shifts | s09, own check |
| Control outputs after reset, four-state | none unknown | none unknown | s09, own check |

The worst paths of s09:

- Setup at SS: `warp0_ready` into `u_pipe0.u_warp_queue.read_pointer[5]`, +21.9 ps, then the same port into `read_pointer[6]` (+30.9 ps) and `warp1_ready` into pipe 1's queue macro (+31.3 ps).
- Hold at FF: `scan_in[6]` through its port buffer to the scan input of `u_pipe0.u_xfer.write_tile[2]`,
  -1.4 ps in both modes (the only endpoint under 0 of 24,720). The next is `u_pipe0.u_bin_table.close_data[217]` into the write data of pipe 0's queue macro, +2.9 ps.

Each run is recorded in `runs/` (`runs/runs.csv` and one record per run that decided something).
Runs r19 and r20 brought the block to the final outline, and s08 and s09 are their sign-off runs.

## Using the repository

The tools come from the machine: the sign-off command `signoff` (the project's sign-off, configured in
`signoff/trp.toml`), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with
`read_slang`, OpenROAD, Verilator and Icarus Verilog. `make model` also needs the Debian package
`rumur`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs sign-off's lock, design, bench, coverage and mutants checks on the RTL, the flow through placement, the
floorplan and scan check on the placed database, and sign-off's early checks. It took 746 s from a clean clone of the
revision 0381364, with the flow on eight threads.

| Command | What it does |
|---|---|
| `make function` | sign-off lock, design, bench, coverage and mutants |
| `make model` | the Murphi models of the transfer protocol and of the bin-table pipeline (outside CI) |
| `make cases` | writes `tests/cases` again from the reference model |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` | flow stages under `build/flow`; a stage runs again when the content of its inputs changes |
| `make signoff` | the flow to GDS, the whole sign-off run (its figures go to `runs/signoff.csv`) and the own checks |
| `make own-checks` | scan shift, unknown outputs after reset, SLVT share, ECO room, insertion delay and skew on the final layout |
| `make views` | hand-off views in `build/views/<revision>` (`VIEWS_REVISION=trp` or `trp_eco`): GDS, LEF, Liberty at SS and FF, a hold view at FF, netlists, SPEF, SDC and the pin order |
| `make picture` | the layout picture of the final layout, by unit |
| `make eco-tree`, `make function-eco` | the ECO revision's sources in `build/eco/tree`, and its function checks |

`build/` holds every result and is not committed.

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking and derived sizes and budgets
- `doc/interface.rst`: ports, registers and every rule that can be seen at them
- `doc/design_review.rst`: the plan review and the cases that each test covers
- `doc/integration.rst`: the views, pins, clocks and limits that the top level needs
- `tests/README.rst`: the testbench runs
- `model/README.rst`: the protocol models and what they leave out
