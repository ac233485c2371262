# TRP

TRP is the tag-buffer resolve and warp packer of one tile engine of a mobile GPU. The hidden-surface
unit transfers each resolved 32x32-pixel, 4x MSAA tile into one of two identical pipes, one quad per
cycle. Each pipe splits the quads into tag groups, packs the groups into warps of up to eight quads in
a bin table of ten open warps, and sends the warps to its shader core over a 256-bit link. A node of
the configuration register ring holds the identity, control, status and fourteen event counters.
The block is one flat level in ASAP7 at 1.0 GHz, with 12 `fakeram_256x64` tag-buffer macros and
2 `fakeram7_64x256` warp-queue macros.

![TRP after placement (run r03): pipe 0 north, pipe 1 south, tag macros along both long edges, warp queues in the east corners](doc/trp_placed.png)

TRP is not signed off. The layout has a clock tree and a global route without overflow (r10).
Detailed routing, GDS and the whole sign-off run are open, and the clock tree misses its insertion
delay and skew targets.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Tile of single-tag quads at the transfer port | at most 256 cycles | 256 cycles | sign-off bench, `test=workload` |
| `pass_ack` after the last beat of a pass | 9 + N cycles (7 + N after cycle 0) | 11 cycles with N = 5 | sign-off bench, `test=workload` |
| Placed cells | about 48,000 | 40,622 with `OPEN_WARPS` = 10, 46,287 after the tree and repair | r07, r10 |
| Setup slack at SS after placement, ideal clocks | at least -50 ps | +62.3 ps | r07 |
| Utilization | 52% on the routed layout | 48.9% at placement, 50.9% after global route | r07, r10 |
| Outline | 1.25:1, wider east-west | core 219.024 x 175.230 um, die 223.344 x 179.550 um (40,100 um2) | r03 |
| RTL line and branch coverage | at least 90% | 100% and 100% | `make function`, sign-off coverage |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 30 of 30, and 20 of 20 | `make function`, sign-off mutants |
| Setup and hold at SS and FF, func mode, global-route estimate | no negative slack | setup +14.2 ps at SS, hold -2.8 ps at FF | r10 |
| `gpu_clk` insertion delay and skew at SS | at most 350 ps and 80 ps | 431 ps and 118 ps | r09, r10 |
| Static IR drop | 3% per rail | not run | |
| SLVT share | at most 35% of cells | 12.0% | r10 |
| DRC and LVS | clean | not run | |

Each run is recorded in `runs/` (`runs/runs.csv` and one record per run).

## Using the repository

The tools come from the machine: the sign-off command `signoff` (the project's sign-off, configured in
`signoff/trp.toml`), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with
`read_slang`, OpenROAD, Verilator and Icarus Verilog. `make model` also needs the Debian package
`rumur`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs sign-off's lock, design, bench, coverage and mutants checks on the RTL, the flow through placement, the
floorplan and scan check on the placed database, and sign-off's early checks. It takes about
15 minutes on eight threads.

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
