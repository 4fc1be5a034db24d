# Kasolite-LIN

Kasolite-LIN is the frequency-dependent Volterra linearizer of one input channel
of an 18 GS/s instrument digitizer. In every cycle of its 1.125 GHz clock it
takes 16 samples of 12 bits and a tuning word, and returns 16 corrected samples
of 14 bits. Each sample phase has its own tile with two second-order and two
third-order branches, whose filter coefficients are interpolated from an SRAM
table in every cycle. The block is hardened in ASAP7 as 16 instances of
`lin_tile` and the top `lin_top`, which holds the tiles, three 256x128 SRAMs and
the shared logic.

![Routed top](runs/pictures/lin_top_routed.png)

## Status

The RTL of both levels is frozen at commit 38f0c34, and so are the outlines
that the tile's starting utilization of 58% gives: the tile is 52.127 x 89.602
um, and the die is 262.496 x 507.303 um with its northeast notch of 65.624 x
169.101 um. Later changes go to the flow and its scripts only.

Both levels are routed to GDS, and a whole `signoff` run has been made on each,
in both modes. The tile is signed off: its whole run on the build of commit
9d7fbf2 gave SIGNOFF PASS with the figures below, the same as on every build
since commit cfa475c. The tile's flow now also balances its gated clock
subtrees, which narrows the spread of its registers' clock arrivals from 26.0
to 17.1 ps at SS, and that tile passed a whole run of its own
([tile clock balancing](runs/lin_tile_clock_balance.rst)). The top has not
been built on the balanced tile yet.

The top is not signed off. Its open items stand in `signoff/pending` with
their figures. The top's routed figures in the table come from the build of
commit 977c682 with the RTL of commit 38f0c34, recorded in
[top routing](runs/lin_top_route.rst). Since then the top's flow has a planned
clock tree, buffered scan ports, a denser M8 grid, repair against the tiles'
input edge limit, and a timing ECO that the finishing stages read
([clock tree](runs/lin_top_clock.rst), [inter-tile nets](runs/lin_top_nets.rst)).
On the build of commit 9d7fbf2 that flow stood at +17.7 ps setup at SS and
+19.4 ps hold at FF on the global routes with no overflow, and no tile input
over 196 ps of edge, against 1,427 over 320 ps before. Its detailed routing
ended clean after five passes in 142 minutes, and the flow's extraction read
-26.1 ps setup and -0.7 ps hold. The ECO's router then reported 435,152
violations at 30% of its first pass over 103 rerouted nets and was stopped,
so the finishing stages and the top's sign-off run were not reached
([closure](runs/lin_top_closure.rst)). Since that build the flow mends slow
clock leaves at the depth of the rest, which took nine registers from up to
627.7 ps to 561.3 ps on the same global routes, and names the clock tree's
nets apart from their buffers, which had made the extracted SPEF drop the
trunk's parasitics. Neither change has been taken through routing. Figures
from the top's own run rest on the tile's Liberty views and on the SRAM's
typical-only timing view, so they are estimates. Flat timing, which reads
every tile's netlist and parasitics, gives the figures that include the inside
of the tiles.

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
| Top cells at synthesis | about 17,000 | 17,073 | [top placement](runs/lin_top_place.rst) |
| Tile starting utilization | 58% | 58.1% | [tile placement](runs/lin_tile_place.rst) |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS | [tile routing](runs/lin_tile_route.rst) |
| Tile setup at SS, hold at FF, extracted | met | +11.2 ps, +7.9 ps | [tile clock balancing](runs/lin_tile_clock_balance.rst) |
| Tile static IR drop | 1% of the 3% | 0.32% | [tile routing](runs/lin_tile_route.rst) |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL: slack, electrical and port skew open, sdc passed alone after a fix | [top routing](runs/lin_top_route.rst) |
| Top setup at SS, hold at FF, extracted | met | -16.4 ps, -11.0 ps | [top routing](runs/lin_top_route.rst) |
| Top static IR drop from the bumps | 2% of the 3% | 1.99% VDD, 1.55% VSS | [top routing](runs/lin_top_route.rst) |
| Core skew across the hierarchy | 100 ps | 118.2 ps at SS, 93.3 ps at FF | `make clock-skew`, [top routing](runs/lin_top_route.rst) |
| Flat timing across the hierarchy | met | broadcast setup -130.6 ps at SS (tile 13), hold -11.0 ps at FF | `make flat-timing`, [top routing](runs/lin_top_route.rst) |
| Scan chains flushed | every chain | 4 of 4 tile, 17 of 17 top, on the routed netlists | `make scan-shift` |
| SLVT share | 25% max per level | 1.0% tile, 0% top | `make check-targets` on the routed levels |
| Channels between tiles | 10 um max | 9.758 to 9.985 um | `make check-targets` |
| Outline | notched, tiles rectangular | tile 52.1 x 89.6 um, die 262.5 x 507.3 um | [top placement](runs/lin_top_place.rst) |

The misses of the routed top had two causes. The tile's views set no limit on
the edge at their input pins, so no repair saw broadcast and window nets that
reached the tiles with edges of up to 1.2 ns, and the views, whose setup at a
pin is a single value, hid what such an edge costs inside the tile. Flat
timing read up to -130.6 ps there. The stock clock tree put the top's clock
gates on one macro tree with the tiles, and the gated branches then spread
over 118 ps after extraction. Both are addressed in the flow described above.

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
| `make top-grt` | `lin_top` through the planned clock tree and global routing with its repair, on the routed tile's views |
| `make top-final` | `lin_top` through detailed routing, the timing ECO, fill and GDS |
| `make top-eco` | Timing ECO on the extracted routes of the top, which legalizes only new and resized cells and routes only the nets they touch |
| `make signoff` | Both levels from a clean checkout to GDS, `signoff` on each (the tile's beside the top's flow), the project's own checks below with their self-tests, and the hand-off views with their checks. It takes more than six hours at 8 threads, most of it in the top's repair on the global routes and its detailed routing, which alone ran over two hours on the last build |
| `make scan-shift` | Flushes a pattern through every scan chain of both routed netlists (`scan-shift-self-test` cuts one) |
| `make flat-timing` | Flat timing of the top with every tile's netlist and parasitics at its instance |
| `make clock-skew` | Core clock skew over the registers of the top and all 16 tiles, from flat arrivals |
| `make check-targets` | SLVT share, tile utilization, channels and tuning-word latency |
| `make handoff-views` | The text views of both levels (abstract, Liberty a corner, stand-alone constraints) in `build/handoff`, which need no sign-off run |
| `make handoff` | GDS, abstract, Liberty, netlist, parasitics a corner, stand-alone constraints, bump map and a manifest of both levels in `build/handoff` |
| `make handoff-check` | Checks the top's hand-off LEF, Liberty and SDC against the RTL's ports, the frozen outline, the pin edges and the budgets (`handoff-check-self-test` plants faults) |
| `make release` | Copies the text views and the manifest from `build/handoff` into `release/` |

Builds go to `build/`. The test command of this repository is `make test`,
which `.ci/run` calls.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | Top-level testbench, scan shift benches and the project's cell and SRAM models |
| `model/` | Bit-exact reference model and its self-test |
| `tests/cases/` | Vectors written by the model, and inputs of the project's checks |
| `constraints/` | SDC of each level and mode |
| `flow/`, `mk/` | ORFS configurations, Tcl hooks and make targets |
| `scripts/` | The project's own checks (reset, targets, scan shift, flat timing and skew) |
| `signoff/` | Sign-off configuration and the specification's limits |
| `designs/` | Design descriptions for `signoff` |
| `doc/` | Specification, interface, design review, integration notes |
| `runs/` | Run table and run records |
