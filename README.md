# TRP

TRP is the tag-buffer resolve and warp packer of one tile engine of a mobile GPU. The hidden-surface
unit transfers each resolved 32x32-pixel, 4x MSAA tile into one of two identical pipes, one quad per
cycle. Each pipe splits the quads into tag groups, packs the groups into warps of up to eight quads in
a bin table of ten open warps, and sends the warps to its shader core over a 256-bit link. A node of
the configuration register ring holds the identity, control, status and fourteen event counters.
The block is one flat level in ASAP7 at 1.0 GHz, with 12 `fakeram_256x64` tag-buffer macros and
2 `fakeram7_64x256` warp-queue macros.

![TRP after placement (run r03): pipe 0 north, pipe 1 south, tag macros along both long edges, warp queues in the east corners](doc/trp_placed.png)

TRP is not signed off. The first full sign-off run (s02) ran on a layout whose detailed route was
stopped after its first pass (r11), so routing, DRC and LVS fail. Hold misses by 1 ps on two scan
endpoints, 30 pins miss the slew limit at FF, and the clock tree misses its insertion delay, skew and
port skew targets. Every miss stands in `signoff/pending` with its figure. The design is flat, so the
requirements' check of flat timing across a hierarchy does not apply.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Tile of single-tag quads at the transfer port | at most 256 cycles | 256 cycles | s02, bench `test=workload` |
| `pass_ack` after the last beat of a pass | 9 + N cycles (7 + N after cycle 0) | 11 cycles with N = 5 | s02, bench `test=workload` |
| Placed cells | about 48,000 | 40,622 with `OPEN_WARPS` = 10 at placement, 46,287 routed | r07, s02 |
| Setup slack at SS after placement, ideal clocks | at least -50 ps | +62.3 ps | r07 |
| Setup slack, SS and FF, both modes | at least 0 | +16.6 ps at SS, +188.2 ps at FF | s02 |
| Hold slack, SS and FF, both modes | at least 0 | +3.1 ps at SS, -1.0 ps at FF (2 endpoints) | s02 |
| Utilization on the routed layout | at most 52% | 50.9% | s02 |
| Outline | 1.25:1, wider east-west | core 219.024 x 175.230 um, die 223.344 x 179.550 um (40,101 um2) | r03, s02 |
| `gpu_clk` insertion delay at SS | at most 350 ps | 391.6 ps | s02, own check |
| `gpu_clk` skew at SS, flop and macro clock pins | at most 80 ps | 116.7 ps | s02, own check |
| Port skew | at most 50 ps | 69.8 ps | s02 |
| Static IR drop | at most 3% per rail | 0.88% | s02 |
| SLVT share | at most 35% of cells | 11.95% | s02, own check |
| Signals on M1 to M7, power on M8 and M9 | as stated | signals on M2 to M7 | s02 |
| DRC, LVS, router markers | none | 244, 893 shorts, 9,807 | s02 |
| RTL line and branch coverage | at least 90% | 100% and 100% | s02 |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 30 of 30, and 20 of 20 | s02 |
| Scan chains | eight, seven on `gpu_clk`, one on `ring_clk` | eight of 1,553 to 1,554 and 509 flops, each shifts | s02, own check |
| Control outputs after reset, four-state | none unknown | none unknown | s02, own check |

Each run is recorded in `runs/` (`runs/runs.csv` and one record per run). The layout of s02 was
routed from the global route of r10 after a scratch change of the clock root rule that the flow now
makes itself (r11), so `make signoff` rebuilds a layout that has not been run to the end yet.

## Using the repository

The tools come from the machine: the sign-off command `signoff` (the project's sign-off, configured in
`signoff/trp.toml`), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with
`read_slang`, OpenROAD, Verilator and Icarus Verilog. `make model` also needs the Debian package
`rumur`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs sign-off's lock, design, bench, coverage and mutants checks on the RTL, the flow through placement, the
floorplan and scan check on the placed database, and sign-off's early checks. It took 598 s and 725 s in two runs from a clean
clone on this machine, with the flow on eight threads.

| Command | What it does |
|---|---|
| `make function` | sign-off lock, design, bench, coverage and mutants |
| `make model` | the Murphi models of the transfer protocol and of the bin-table pipeline (outside CI) |
| `make cases` | writes `tests/cases` again from the reference model |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | flow stages under `build/flow`; a stage runs again when the content of its inputs changes |
| `make signoff` | the flow to GDS and the whole sign-off run |

`build/` holds every result and is not committed.

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking and derived sizes and budgets
- `doc/interface.rst`: ports, registers and every rule that can be seen at them
- `doc/design_review.rst`: the plan review and the cases that each test covers
- `tests/README.rst`: the testbench runs
- `model/README.rst`: the protocol models and what they leave out
