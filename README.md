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

FIGURES_COMMIT

| Item | Target | Measured | Run |
|---|---|---|---|
| STATUS_TABLE | | | |

## Using the repository

You need the tools of the `chip` machine: OpenROAD-flow-scripts with the asap7
platform in `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD, Verilator 5,
Icarus Verilog, Python 3, and the sign-off command `signoff`, which judges every
level. Only SIGNOFF PASS from `signoff` counts as signed off.

| Command | What it does |
|---|---|
| `make test` | The CI run: model self-test, bench and design checks at both levels, tile flow through global placement with its checks, early sign-off of both levels |
| `make model-test` | Self-test of the reference model |
| `make bench` | `signoff run --only lock,design,bench` at both levels |
| `make mutants` | Coverage and mutant runs at both levels |
| `make tile-place` | `lin_tile` through synthesis, floorplan, scan and placement |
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
