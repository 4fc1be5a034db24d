# Kasolite-LIN

Kasolite-LIN is the frequency-dependent Volterra linearizer of one input channel
of an 18 GS/s instrument digitizer. In every cycle of its 1.125 GHz clock it
takes 16 samples of 12 bits and a tuning word, and returns 16 corrected samples
of 14 bits. Each sample phase has its own tile with two second-order and two
third-order branches, whose filter coefficients are interpolated from an SRAM
table in every cycle. The block is hardened in ASAP7 as 16 instances of
`lin_tile` and the top `lin_top`, which holds the tiles, three 256x128 SRAMs and
the shared logic.

![Placed top](runs/pictures/lin_top_place.png)

## Status

The tile `lin_tile` is signed off at its own level: a whole `signoff` run on the
routed upright tile of commit 74ef553 gave SIGNOFF PASS. The top `lin_top` is
placed at full size with the specification's clock, and its placed timing at SS
is within the 45 ps allowed at that stage. The top's clock tree, routing, GDS
and sign-off, flat timing across the hierarchy, the cross-hierarchy skew and the
scan shift simulation are open, so the design as a whole is not signed off.
The RTL of both levels passes all nine bench runs. Figures of the top rest on
tile views from the placed tile and on the SRAM's typical-only timing view, so
they are estimates. The figures below come from commit 74ef553.

| Item | Target | Measured | Run |
|---|---|---|---|
| Throughput | 1 block a cycle | 1.0 | bench `workload` |
| Tuning word to coefficients | 8 cycles | 6 | bench `sweep` |
| Bench runs on the RTL | all pass | 9 of 9 | `make bench` |
| Mutants caught, top | 85% and 70% | 29 of 30, 20 of 20 | `make mutants` |
| Mutants caught, tile | 85% and 70% | 29 of 30 | `make mutants` |
| RTL line and branch coverage | 90% | 100% | `make mutants` |
| Control outputs known after each reset | no X | none | `make reset-check` |
| Tile cells at synthesis | about 26,000 | 23,507 | [tile placement](runs/lin_tile_place.rst) |
| Top cells at synthesis | about 17,000 | 17,197 | [top placement](runs/lin_top_place.rst) |
| Tile starting utilization | 58% | 58.1% | [tile placement](runs/lin_tile_place.rst) |
| Tile placed setup at SS | within 45 ps of met | +40.4 ps | [tile placement](runs/lin_tile_place.rst) |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS | [tile routing](runs/lin_tile_route.rst) |
| Tile setup at SS, hold at FF, extracted | met | +11.5 ps, +6.7 ps | [tile routing](runs/lin_tile_route.rst) |
| Tile static IR drop | 1% of the 3% | 0.32% | [tile routing](runs/lin_tile_route.rst) |
| Tile clock insertion at SS, skew | allows 100 ps across the hierarchy | 173.8 ps mean, 26 ps | [tile routing](runs/lin_tile_route.rst) |
| Top placed setup at SS | within 45 ps of met | -1.9 ps | [top placement](runs/lin_top_place.rst) |
| SLVT share | 25% max per level | 1.0% tile routed, 0% top placed | stage reports |
| Channels between tiles | 10 um max | 9.758 to 9.985 um | [top placement](runs/lin_top_place.rst) |
| Outline | notched, tiles rectangular | tile 52.1 x 89.6 um, die 262.5 x 507.3 um | [top placement](runs/lin_top_place.rst) |
| Top setup and hold, signed off | met at SS and FF | open | |
| Top static IR drop | 2% of the 3% | open | |
| Core skew across the hierarchy | 100 ps | open | |
| Flat timing across the hierarchy | met | open | |

Two mutants survive and are listed, because no input can make them change an
output. At the top, bit 0 of one interpolator sum is inverted without a carry,
and the rounding shift drops that bit. In the tile, a low filter saturation
returns -8128 instead of -8192, and every filter output at or below -8128
already saturates its square to 8191 and its cube to -8192.

## Using the repository

You need OpenROAD-flow-scripts with the asap7
platform in `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD, Verilator 5,
Icarus Verilog, Python 3, and the sign-off command `signoff`, which judges every
level. Only SIGNOFF PASS from `signoff` counts as signed off.

| Command | What it does |
|---|---|
| `make test` | The CI run: model self-test, four-state reset check, bench, coverage and mutants at both levels, side by side with both levels' flows through placement, their floorplan checks and early sign-off |
| `make model-test` | Self-test of the reference model |
| `make bench` | `signoff run --only lock,design,bench` at both levels |
| `make mutants` | Coverage and mutant runs at both levels |
| `make tile-place` | `lin_tile` through synthesis, floorplan, scan and placement |
| `make tile-views` | `lin_tile` through clock tree, routing and GDS, and its abstract and Liberty views |
| `make top-place` | `lin_top` through placement, with the tile as a macro |

Builds go to `build/`. The test command of this repository is `make test`,
which `.ci/run` calls.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | Top-level testbench and the project's SRAM model |
| `model/` | Bit-exact reference model and its self-test |
| `tests/cases/` | Vectors written by the model, and inputs of the project's checks |
| `constraints/` | SDC of each level and mode |
| `flow/` | ORFS configurations, Tcl hooks and make targets |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration and the specification's limits |
| `designs/` | Design descriptions for `signoff` |
| `doc/` | Specification, interface, design review |
| `runs/` | Run table and run records |
