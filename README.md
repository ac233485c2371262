# TRP

TRP is the tag-buffer resolve and warp packer of one tile engine of a mobile GPU. The hidden-surface
unit transfers each resolved 32x32-pixel, 4x MSAA tile into one of two identical pipes, one quad per
cycle. Each pipe splits the quads into tag groups, packs the groups into warps of up to eight quads in
a bin table of ten open warps, and sends the warps to its shader core over a 256-bit link. A node of
the configuration register ring holds the identity, control, status and fourteen event counters.
The block is one flat level in ASAP7 at 1.0 GHz, with 12 `fakeram_256x64` tag-buffer macros and
2 `fakeram7_64x256` warp-queue macros.

![TRP after placement (run r03): pipe 0 north, pipe 1 south, tag macros along both long edges, warp queues in the east corners](doc/trp_placed.png)

TRP is not signed off. The last full sign-off run (s07, from `make signoff`) passes every check but
one: 11 flop clock pins behind one bin-table entry clock gate reach 69.9 ps of slew at TT, against
60 ps. That miss stands in `signoff/pending` with its figure. The design is flat, so the
requirements' check of flat timing across a hierarchy does not apply.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Tile of single-tag quads at the transfer port | at most 256 cycles | 256 cycles | s07, bench `test=workload` |
| `pass_ack` after the last beat of a pass | 9 + N cycles (7 + N after cycle 0) | 11 cycles with N = 5 | s07, bench `test=workload` |
| Placed cells | about 48,000 | 40,622 with `OPEN_WARPS` = 10 at placement, 43,503 routed | r07, s07 |
| Setup slack at SS after placement, ideal clocks | at least -50 ps | +62.3 ps | r07 |
| Setup slack, SS and FF, both modes | at least 0 | +11.3 ps at SS, +193.6 ps at FF | s07 |
| Hold slack, SS and FF, both modes | at least 0 | +18.1 ps at SS, +1.2 ps at FF | s07 |
| Utilization on the routed layout | at most 52% | 50.0% | s07 |
| Outline | 1.25:1, wider east-west | core 219.024 x 175.230 um, die 223.344 x 179.550 um (40,101 um2) | r03, s07 |
| `gpu_clk` insertion delay at SS | at most 350 ps | 303.6 ps | s07, own check |
| `gpu_clk` skew at SS, flop and macro clock pins | at most 80 ps | 67.1 ps | s07, own check |
| Port skew | at most 50 ps | 34.2 ps | s07 |
| Clock-pin slew at TT | at most 60 ps | 69.9 ps on 11 of 11,385 pins (miss) | s07 |
| Static IR drop | at most 3% per rail | 0.88% | s07 |
| SLVT share | at most 35% of cells | 9.02% | s07, own check |
| Signals on M1 to M7, power on M8 and M9 | as stated | signals on M2 to M7 | s07 |
| DRC, LVS, router markers | none | 0 DRC markers beyond a stock block, LVS clean, 0 router markers | s07 |
| Free rows beside each close register for the ECO | at least 80 um2 | 1,680 and 2,095 um2 | s07, own check |
| RTL line and branch coverage | at least 90% | 100% and 100% | s07 |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 30 of 30, and 20 of 20 | s07 |
| Scan chains | eight, seven on `gpu_clk`, one on `ring_clk` | eight of 1,553 to 1,554 and 509 flops, each shifts | s07, own check |
| Control outputs after reset, four-state | none unknown | none unknown | s07, own check |

Each run is recorded in `runs/` (`runs/runs.csv` and one record per run that decided something).
The flow's stages from placement to the ECO are described in runs r12 to r17, and the layout of
s07 is what `make signoff` builds from a clean checkout.

## Using the repository

The tools come from the machine: the sign-off command `signoff` (the project's sign-off, configured in
`signoff/trp.toml`), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with
`read_slang`, OpenROAD, Verilator and Icarus Verilog. `make model` also needs the Debian package
`rumur`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs sign-off's lock, design, bench, coverage and mutants checks on the RTL, the flow through placement, the
floorplan and scan check on the placed database, and sign-off's early checks. It took 721 s from a clean clone of the
revision that ran s07, with the flow on eight threads.

| Command | What it does |
|---|---|
| `make function` | sign-off lock, design, bench, coverage and mutants |
| `make model` | the Murphi models of the transfer protocol and of the bin-table pipeline (outside CI) |
| `make cases` | writes `tests/cases` again from the reference model |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` | flow stages under `build/flow`; a stage runs again when the content of its inputs changes |
| `make signoff` | the flow to GDS, the whole sign-off run (its figures go to `runs/signoff.csv`) and the own checks |
| `make own-checks` | scan shift, unknown outputs after reset, SLVT share, ECO room, insertion delay and skew on the final layout |
| `make views` | hand-off views of the final layout in `build/views`: GDS, LEF, Liberty at SS and FF, netlists, SPEF and SDC |

`build/` holds every result and is not committed.

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking and derived sizes and budgets
- `doc/interface.rst`: ports, registers and every rule that can be seen at them
- `doc/design_review.rst`: the plan review and the cases that each test covers
- `doc/integration.rst`: the views, pins, clocks and limits that the top level needs
- `tests/README.rst`: the testbench runs
- `model/README.rst`: the protocol models and what they leave out
