# Kasolite-LIN

Kasolite-LIN is the frequency-dependent Volterra linearizer of one input channel
of an 18 GS/s instrument digitizer. In every cycle of its 1.125 GHz clock it
takes 16 samples of 12 bits and a tuning word, and returns 16 corrected samples
of 14 bits. Each sample phase has its own tile with two second-order and two
third-order branches, whose filter coefficients are interpolated from an SRAM
table in every cycle. The block is hardened in ASAP7 as 16 instances of
`lin_tile` and the top `lin_top`, which holds the tiles, three 256x128 SRAMs and
the shared logic.

![Routed top of release 1.2](runs/pictures/lin_top_1_2_routed.png)

## Status

Release 1.2 is the current release, meant to replace release 1.1. It has
release 1.1's function, ports, outline, pins and tile, and its table SRAMs'
enable comes from a register on `clk`, so that a core reset at any instant
leaves the table as it was. In releases 1.0 and 1.1 the enable followed the
asynchronous core reset and could change inside the macros' setup and hold
window (case S1 of the [design review](doc/design_review.rst), and the
errata in the [release notes](doc/release_notes.rst)). The reset ports'
constraints now reach only their synchronizers (case S2). The top is laid
out again from the patched RTL by the release flow; the tile is release
1.0's, rebuilt with the same views.

The figures below come from the build of commit c72ca57 (top and tile
flows at 8 threads; the top's stages up to detailed routing ran at commit
1b0463e, whose scripts for them are the same) and the sign-off run
`lin_top.full` with `--record` on it, beside the tile's `lin_tile.full` from
the build of commit 722cb3e, whose tile is the same byte for byte.
`signoff run signoff/lin_top.toml` gave SIGNOFF PASS with 30 checks passed,
and the tile gave SIGNOFF PASS with 29. The run with `--release` on the same database (`lin_top.release`) gave SIGNOFF PASS with 31 checks passed, the record among them.

| Item | Target | Measured | Run |
|---|---|---|---|
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 passed | `lin_top.full`, [run record](runs/release_1_2_top.rst) |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed, setup +11.2 ps, hold +7.9 ps | `lin_tile.full` |
| Top setup at SS, hold at FF, extracted | met | +10.09 ps, +4.04 ps in sign-off | `lin_top.full` |
| Clock slew at registers, TT | 60 ps | 42.1 ps | `lin_top.full` |
| Flat timing across the hierarchy | met | met at every tile; worst setup +10.1 ps (inside the top), tile inputs +13.7 ps (tile 3 `advance`), broadcast +14.3 ps (tile 13); hold +7.9 ps at FF | `make flat-timing` |
| Core skew across the hierarchy | 100 ps | 59.2 ps at SS, 37.4 ps at FF over 20,427 registers | `make clock-skew` |
| Top static IR drop from the bumps | 2% of the 3% | 1.06% VDD, 1.05% VSS | `lin_top.full` |
| Power at TT, sustained workload | reported | 140.1 mW | `lin_top.full` |
| Bench, gate-level runs | all pass | 16 of 16, 24 of 24; `core_reset` and `clip_reset` lower `rst_n` between `clk` edges, and the SRAM model checks that its enable moves only at a `clk` edge | `lin_top.full` |
| Coverage, mutants | 90%; 85% and 70% | 100% of lines and branches; 29 of 30 (2 equivalent) and 19 of 20 | `lin_top.full` |
| Enable check on the SRAM model | fails without the mend | fails `core_reset` (`ce_in` changed at 3864.750 ns, between rising edges of clk) and `clip_reset` without the RTL patch, passes with it | bench, [run record](runs/release_1_2_top.rst) |
| Top cells at synthesis, wire | reported | 17,325 cells, 517,805 um, 0 routing violations | `lin_top.full` |
| Abstract (LEF) | equal to release 1.1's | equal, byte for byte | `cmp` |
| Port budgets on the hand-off's Liberty views | met | worst output setup +13.0 ps at SS (`sample_out[198]`), input hold +44.7 ps at FF | `make handoff-check` |

The checks of the project on the routed top passed: the four-state reset
check on the netlist, scan shift of all 21 chains with its self-test, flat
timing with its self-test, clock skew, targets, power at each corner, and
the hand-off check (17 of 17, its self-test 23 of 23 faults). Open: `make
signoff` in one go on this build, and the grade (below).

## Earlier releases

Release 1.1, commit 50c26c9, added the clip flag `CLIP` as a functional ECO
on the routed top of release 1.0, and release 1.0, commit 623c079, is the
first hardened block. Both are signed off (SIGNOFF PASS with `--release`) and
stay as released in `release/1.0` and `release/1.1`, with the SRAM enable
fault of case S1. Their figures are in the [release notes](doc/release_notes.rst).
The build no longer makes them: `make signoff` at commit 7b9cddf rebuilt both
in one go in 5 h 4 min with their figures and route checksum
([run record](runs/make_signoff_7b9cddf.rst)), and the ECO's stages stay in
`mk/eco.mk`, outside the build, with their [record](runs/eco_clip_flag.rst).

At the top, two mutants survive the testbench of releases 1.1 and 1.2
(release 1.0's only the first), because no input that keeps to the ring
protocol can make them change an output. Bit 0 of one interpolator sum
inverted without a carry is dropped by the rounding shift.
`clear_failed` in the ring node stuck at 0 acts, as sign-off draws it, only
on the clear's own `ring_err` term, because synthesis folds the `ring_ack`
term's `!clear_failed` into the synchronized core reset; when a core reset
overtakes a clear, the held `CLIP` write is taken again at the same edge and
refused with `ring_err`. In the tile, a low filter saturation that
returns -8128 instead of -8192 survives, because every filter output at or
below -8128 already saturates its square and its cube. See the [integration notes](doc/integration.rst).

## Release 2.0, the 1.25 GHz grade

The grade is built by `make signoff-1250` from the frozen RTL, the patches
of releases 1.1 and 1.2 and the grade's own patches in `eco/grade_1250/`,
with its own constraints and flow settings ([specification](doc/specification.rst),
1.25 GHz grade). The top's figures below come from the build of commit
ae9eb4c's sources and scripts (its ECO ran at c72ca57, whose ECO script is
the same), with release 1.2's patches and reset constraints, and the
sign-off run `lin_top_1250.full` with `--record` on it; the tile's come
from `lin_tile_1250.full` with `--record` on commit 7d7b49c, and the tile,
which release 1.2 leaves unchanged, gave the same figures again on commit
722cb3e (SIGNOFF OPEN, 25 passed, open only on the bench race). The grade
is not signed off, and `make signoff` has not yet run in one go with it.

| Item | Target | Measured | Run |
|---|---|---|---|
| Tile setup at SS, hold at FF, extracted | met | +6.4 ps, +7.6 ps | `lin_tile_1250.full`, [tile record](runs/grade_1250_tile.rst) |
| Tile sign-off | SIGNOFF PASS | SIGNOFF OPEN: every layout, timing, power and IR check passes; bench race open | `lin_tile_1250.full` |
| Tile power at TT | reported | 7.741 mW (release 1.0: 6.130 mW) | `lin_tile_1250.full` |
| Top setup at SS, hold at FF, extracted | met | +10.77 ps, +8.04 ps in sign-off | `lin_top_1250.full`, [top record](runs/grade_1250_top.rst) |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 24 passed; `clocks` failed only on a pending row of the earlier layout under which nothing fails now (removed; worst clock slew 48.8 ps at TT); bench race and `levels` open | `lin_top_1250.full` |
| Flat timing at 800 ps | met | met at every tile; worst setup +7.9 ps (`tune_in[9]`), tile inputs +24.9 ps (tile 3 advance); hold +7.0 ps at FF | `make grade-checks` |
| Core skew across the hierarchy | 100 ps | 73.1 ps at SS, 44.2 ps at FF | `make grade-checks` |
| Scan chains flushed, reset check on the netlist | every chain, no X | pass, pass | `make grade-checks` |
| Targets, power corners | met; reported | SLVT 0.56% tile, 0.60% top, channels, latency 6; top 148.5, 171.4, 217.9 mW at SS, TT, FF | `make grade-check-targets`, `make power-corners` |
| Abstracts (LEF) of both levels | equal to release 1.1's | equal, byte for byte | `make grade-lef-check` |
| Bench at 800 ps | all pass | 14 of 16 items; `core_reset` and `clip_reset` fail on a race of the fixed bench at exactly 800 ps (design review G6) | `lin_top_1250.full` |

Open: the bench race and, behind it, coverage, mutants, gate-level runs
and the `levels` check at 800 ps (`signoff/pending`), a sign-off run of
the top without the removed row, the hand-off manifest, the second pass of
the tile input budgets, and `make signoff` in one go. `release/2.0` holds
the grade's text views of this layout, without a manifest.

## Using the repository

You need OpenROAD-flow-scripts with the asap7
platform in `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD, Verilator 5,
Icarus Verilog, Python 3, and the sign-off command `signoff`, which judges every
level. Only SIGNOFF PASS from `signoff` counts as signed off.

| Command | What it does |
|---|---|
| `make test` | The CI run: model self-test, four-state reset check, bench, coverage and mutants at both levels, side by side with both levels' flows through placement, their floorplan checks and early sign-off, and with the grade's bench, coverage, mutants, tile placement and early sign-off of both levels (`make grade-ci`). `.ci/run` passed on commit 454c8fa from a clean clone with an empty HOME in 30 min (and on c9f5cda in 67 min, beside the top's routing and sign-off runs) |
| `make source` | Release 1.2's sources in `build/src`: the frozen RTL, model, bench and vectors with the patches of releases 1.1 (`eco/*.patch`) and 1.2 (`eco/release_1.2/`) applied |
| `make model-test` | Self-test of the reference model, as patched |
| `make bench` | `signoff run --only lock,design,bench` at both levels |
| `make mutants` | Coverage and mutant runs at both levels |
| `make tile-place` | `lin_tile` through synthesis, floorplan, scan and placement |
| `make tile-views` | `lin_tile` through clock tree, routing and GDS, and its abstract and Liberty views |
| `make top-place` | `lin_top` through placement, with the tile as a macro |
| `make top-grt` | `lin_top` through the planned clock tree and global routing with its repair, on the routed tile's views |
| `make top-final` | `lin_top` through detailed routing, the timing ECO, fill and GDS |
| `make top-eco` | Timing ECO on the extracted routes of the top, by swaps between RVT and LVT cells that keep every wire |
| `make signoff` | Both levels of release 1.2 from a clean checkout to GDS, `signoff` on each (the tile's beside the top's flow), the project's own checks below with their self-tests, and the hand-off views with their checks, with the grade (`make signoff-1250`) beside them |
| `make scan-shift` | Flushes a pattern through every scan chain of both routed netlists (`scan-shift-self-test` cuts one) |
| `make flat-timing` | Flat timing of the top with every tile's netlist and parasitics at its instance |
| `make clock-skew` | Core clock skew over the registers of the top and all 16 tiles, from flat arrivals |
| `make check-targets` | SLVT share, tile utilization, channels and tuning-word latency |
| `make power-corners` | Power of both levels at SS, TT and FF at the sustained workload, from the activity and parasitics of each level's sign-off run |
| `make handoff-views` | The text views of both levels (abstract, Liberty a corner, stand-alone constraints) in `build/handoff`, which need no sign-off run |
| `make handoff` | GDS, abstract, Liberty, netlist, parasitics a corner, stand-alone constraints, bump map and a manifest of both levels in `build/handoff` |
| `make handoff-check` | Checks the top's hand-off LEF, Liberty and SDC against the RTL's ports, the frozen outline, the pin edges and the budgets (`handoff-check-self-test` plants faults) |
| `make release` | Copies the text views and the manifest from `build/handoff` into `release/1.2`, and the tile's views into `release/lin_tile` |
| `make grade-retime` | The release's routed levels timed at 800 ps by stage and interface ([record](runs/grade_1250_retime.rst), made on release 1.1) |
| `make grade-verify` | The grade's model self-test, bench, coverage and mutants at both levels |
| `make grade-tile-views`, `make grade-top-final` | The grade's tile and top through every stage, on the release flows with the grade's settings |
| `make signoff-1250` | The grade alone: both levels, their sign-off, `make grade-checks` at 800 ps, hand-off and the LEF comparison |
| `make grade-checks` | Flat timing, skew, scan shift, reset check, targets and power of the grade at 800 ps |
| `make grade-release` | The grade's text views into `release/2.0` |

Builds go to `build/`. The test command of this repository is `make test`,
which `.ci/run` calls. Release 1.1's ECO stages (`mk/eco.mk`, `make eco-final`,
`signoff-eco`, `eco-checks`, `eco-handoff`) and release 1.0's top flow from
the unpatched RTL are no longer part of the build. Both run at commit
7b9cddf, whose `make signoff` rebuilt them in one go.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file, as frozen for release 1.0 |
| `eco/` | Patches to the frozen sources: release 1.1's in the folder itself, release 1.2's and the grade's in subfolders |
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
