# Kasolite-LIN

Release 2.0 is the 1.25 GHz grade of the same block (800 ps at SS), a
drop-in part with release 1.1's function, ports, outline, pins and
abstracts. It is built and routed at both levels but is not signed off: see
[Release 2.0](#release-20-the-125-ghz-grade) below. Release 1.1, commit 50c26c9, adds a clip flag to the register ring as an ECO
on the routed top of release 1.0 and is signed off ([release notes](doc/release_notes.rst),
[ECO record](runs/eco_clip_flag.rst)). Release 1.0, commit 623c079, is signed
off at both levels and stays as released.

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

Release 1.0 is commit 623c079. Both levels are signed off: `signoff run
--release` gave SIGNOFF PASS on `lin_tile` and on `lin_top`, in both modes, on
that commit, and nothing stands in `signoff/pending`. The views that a chip
team integrates against are in `release/`, and the
[release notes](doc/release_notes.rst) list what is closed and open.

Release 1.1 adds the register `CLIP` at ring address 0x0C, a sticky flag
that a valid output block at either rail of the 14-bit output sets, so that
firmware can mark an overrange sweep. The change is made as a functional ECO
on the routed top of release 1.0: the RTL, model and testbench changes are
patches in `eco/`, and `mk/eco.mk` synthesizes the patched RTL, copies the
changed cones into the release database, places the new cells with every
existing cell kept in place, joins the new flops to existing clock leaves and
scan chains, routes, swaps Vt, fills and writes the GDS. The route is the
guided route of case E8 of the [design review](doc/design_review.rst): the
held-net route's first clean splice gives the changed nets' topology, and the
flow's detailed router draws the whole top along it and the release's global
routes of the unchanged nets, with every rule between every pair of nets.

Release 1.1 is the database of try 8 of the ECO (stage scripts of commit
42c8100). `signoff run signoff/lin_top_eco.toml --release` gave SIGNOFF PASS
on it (run `lin_top_eco.release`), and so did the run with `--record` (run
`lin_top_eco.full`): setup +15.15 ps, hold +6.16 ps, 140.339 mW, IR drop
1.245%, 539,377 um of wire, 707 cells added, 34 removed and none moved, and
routing, LVS and DRC clean. `make eco-checks` passed on it: flat timing, core
skew (71.7 ps at SS, 47.5 ps at FF), scan shift, the four-state reset check
on the netlist, the targets and the power corners. The LEF of release 1.1
equals release 1.0's, and the tile's views are unchanged. The patched bench
passed its 16 items with 100% line and branch coverage, 29 of 30 mutants
caught (2 more proved equivalent) and 19 of 20 control mutants (run
`lin_top_eco.full`; the survivors are listed below). Try 6 passed sign-off
and missed the core skew target (case E11 of the
[design review](doc/design_review.rst)), and try 7 missed one slew limit
that the Vt-swap session could not see (case E12); the record gives each
try.

The RTL of both levels is frozen at commit 38f0c34, and so are the outlines
that the tile's starting utilization of 58% gives: the tile is 52.127 x 89.602
um, and the die is 262.496 x 507.303 um with its northeast notch of 65.624 x
169.101 um. Later changes went to the flow and its scripts only, and release
1.1's change to the RTL is a patch in `eco/` that make applies to a copy.

The first table below gives release 1.0's figures. They come from the build of its release commit (the top from its
global-route step on the flow of commit 1d66031, its ECO and finishing on
623c079, the tile of [tile clock balancing](runs/lin_tile_clock_balance.rst))
and from the two `--release` runs, `lin_tile.full` and `lin_top.release`, unless
the table names another run ([closure](runs/lin_top_closure.rst)). Figures
from the top's own run rest on the tile's Liberty views and on the SRAM's
typical-only timing view, so they are estimates. Flat timing, which reads
every tile's netlist and parasitics, gives the figures that include the
inside of the tiles.

`make signoff` also builds and signs off the ECO of release 1.1. From a clean
clone of commit 7b9cddf (release 1.1's stage scripts and views) with an empty
`build/`, it ran in one go in 5 h 4 min on 2026-12-24 and every step passed
([run record](runs/make_signoff_7b9cddf.rst)): release 1.0's steps with the
figures below, the ECO as try 8 (the same route checksum and swaps), the
ECO's sign-off (SIGNOFF PASS, 32 passed, with `rebuilt` and `record`),
`make eco-checks` and the ECO's hand-off. An earlier one-go run, from commit
42c8100, failed only `rebuilt`, because that commit still held try 6's views
([run record](runs/make_signoff_42c8100.rst)). Before that, its release 1.0 steps ran from
a clean clone of commit b2e4539 on 2026-12-23: every step passed in 1 h 57 min
at 8 threads with the figures below. `make signoff`, which rebuilds all of
this from a clean checkout in one go, also ran on commit 80a7b98, whose flow, scripts, constraints and RTL are the
release commit's: every step passed in 2 h 40 min at 8 threads, and every
figure below came out equal to the release build's
([clean run](runs/make_signoff_80a7b98.rst)). `runs/signoff.csv` holds that
run's figures, written by a `signoff run --record` of each level on its
databases.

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
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, `--release` on commit 623c079 | [closure](runs/lin_top_closure.rst) |
| Tile setup at SS, hold at FF, extracted | met | +11.2 ps, +7.9 ps | [tile clock balancing](runs/lin_tile_clock_balance.rst) |
| Tile static IR drop | 1% of the 3% | 0.32% | `lin_tile.full` |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, `--release` on commit 623c079 (run `lin_top.release`) | [closure](runs/lin_top_closure.rst) |
| Top setup at SS, hold at FF, extracted | met | +12.7 ps, +3.5 ps in sign-off | [closure](runs/lin_top_closure.rst) |
| Top static IR drop from the bumps | 2% of the 3% | 1.24% VDD, 1.05% VSS | [closure](runs/lin_top_closure.rst) |
| Core skew across the hierarchy | 100 ps | 74.5 ps at SS, 49.2 ps at FF | `make clock-skew`, [closure](runs/lin_top_closure.rst) |
| Flat timing across the hierarchy | met | met at every tile; worst setup +11.2 ps at SS, tile inputs +14.7 ps (tile 13 broadcast); hold +3.5 ps at FF | `make flat-timing`, [closure](runs/lin_top_closure.rst) |
| Scan chains flushed | every chain | 21 of 21 (4 tile, 17 top), on the routed netlists | `make scan-shift` |
| SLVT share | 25% max per level | 0.25% tile, 0% top | `make check-targets` on the routed levels |
| Channels between tiles | 10 um max | 9.758 to 9.985 um | `make check-targets` |
| Outline | notched, tiles rectangular | tile 52.1 x 89.6 um, die 262.5 x 507.3 um | [top placement](runs/lin_top_place.rst) |

Release 1.1's figures, from try 8 of the ECO on the release 1.0 top (stage
scripts of commit 42c8100, [ECO record](runs/eco_clip_flag.rst)):

| Item | Target | Measured | Run |
|---|---|---|---|
| ECO sign-off | SIGNOFF PASS | SIGNOFF PASS, with `--release` and with `--record` | `lin_top_eco.release`, `lin_top_eco.full` |
| Top setup at SS, hold at FF, extracted | met | +15.15 ps, +6.16 ps in sign-off | `lin_top_eco.full` |
| Flat timing across the hierarchy | met | met at every tile; worst setup +11.2 ps at SS, hold +6.2 ps at FF | `make eco-checks` (flat-timing) |
| Core skew across the hierarchy | 100 ps | 71.7 ps at SS, 47.5 ps at FF | `make eco-checks` (clock-skew) |
| Top static IR drop from the bumps | 2% of the 3% | 1.245% VDD, 1.055% VSS | `lin_top_eco.full` |
| Power at TT, sustained workload | reported | 140.339 mW | `lin_top_eco.full` |
| Cells added, removed, moved (goals) | at most 726, 34, 0 | 707, 34, 0 | `lin_top_eco.full` (frozen, goals) |
| Nets rerouted (goal) | at most 29,068 | 14,123 | `lin_top_eco.full` (frozen, goals) |
| Patched bench, coverage | all pass, 90% | 16 of 16, 100% line and branch | `lin_top_eco.full` |
| Mutants caught, patched top | 85% and 70% | 29 of 30 (2 equivalent), 19 of 20 | `lin_top_eco.full` |
| Scan chains flushed | every chain | 21 of 21 on the ECO netlist | `make eco-checks` (scan-shift) |
| Control outputs known after each reset, ECO netlist | no X | none | `make eco-checks` (reset-check-gate) |
| Hand-off views and their check | LEF and tile views unchanged | LEF equal to 1.0's, tile views unchanged, 17 of 17 items | `make eco-handoff eco-handoff-check eco-release` |

The first routed top (commit 977c682) missed flat broadcast setup by up to
130.6 ps and core skew by 18 ps. Its tile views set no limit on the edge at
their inputs, so no repair saw nets that reached the tiles with edges of up to
1.2 ns, and the stock clock tree spread its gated branches over 118 ps. The
views now limit the edge to 150 ps, the top's clock tree is planned, the
global-route step repairs slew, setup and hold once more after its hold
repair, and the ECO gives the paths into the tiles 45 ps of setup margin on
the views, which flat timing reads up to 37.6 ps more pessimistically. The top
draws 140.1 mW at TT at the sustained workload (`make power-corners` gives SS
and FF, see the [integration notes](doc/integration.rst)).

Two mutants survive and are listed, because no input can make them change an
output. At the top, bit 0 of one interpolator sum is inverted without a carry,
and the rounding shift drops that bit. In the tile, a low filter saturation
returns -8128 instead of -8192, and every filter output at or below -8128
already saturates its square to 8191 and its cube to -8192. The patched
bench of release 1.1 leaves the first of them and one in the clip clear
(`clear_failed` stuck at 0), which only a ring master that drops its request
during a clear could show (see the [integration notes](doc/integration.rst)).

## Release 2.0, the 1.25 GHz grade

The grade is built by `make signoff-1250` from the frozen RTL, release 1.1's
patches and the grade's own patches in `eco/grade_1250/`, with its own
constraints and flow settings ([specification](doc/specification.rst),
1.25 GHz grade). The figures below come from the build of commit a31ab1d's
sources (tile from c96e9ce's), and the sign-off runs
`lin_tile_1250.full` and `lin_top_1250.full` with `--record` on commit
7d7b49c. The grade is not signed off, and `make signoff` has not yet run
in one go with it.

| Item | Target | Measured | Run |
|---|---|---|---|
| Tile setup at SS, hold at FF, extracted | met | +6.4 ps, +7.6 ps | `lin_tile_1250.full`, [tile record](runs/grade_1250_tile.rst) |
| Tile sign-off | SIGNOFF PASS | SIGNOFF OPEN: every layout, timing, power and IR check passes; bench race open | `lin_tile_1250.full` |
| Tile power at TT | reported | 7.741 mW (release 1.0: 6.130 mW) | `lin_tile_1250.full` |
| Top setup at SS, hold at FF, extracted | met | +20.9 ps, +8.1 ps in sign-off | `lin_top_1250.full`, [top record](runs/grade_1250_top.rst) |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL: ring clock slew 63.6 ps at TT on 3 pins (limit 60), levels to be run again after the tile's run; bench race open | `lin_top_1250.full` |
| Flat timing at 800 ps | met | met at every tile; worst setup +3.7 ps (`tune_in[14]`), tile inputs +14.1 ps (tile 3 advance); hold +7.0 ps at FF | `make flat-timing` with the grade's SDC |
| Core skew across the hierarchy | 100 ps | 75.8 ps at SS, 45.2 ps at FF | `make clock-skew` |
| Scan chains flushed, reset check on the netlist | every chain, no X | pass, pass | `make scan-shift`, `make reset-check-gate` |
| Abstracts (LEF) of both levels | equal to release 1.1's | equal, byte for byte | `make grade-lef-check` |
| SLVT share | 25% max per level | 0.6% tile, 0.6% top | flow reports |
| Bench at 800 ps | all pass | 14 of 16 items; `core_reset` and `clip_reset` fail on a race of the fixed bench at exactly 800 ps (design review G6) | `lin_top_1250.full` |

Open: the bench race and, behind it, coverage, mutants and gate-level runs
at 800 ps (`signoff/pending`), the ring clock slew at TT, the top's
`levels` check, the power corners and check-targets runs, the hand-off
manifest, the second pass of the tile input budgets, and `make signoff` in
one go with the grade beside releases 1.0 and 1.1. `release/2.0` holds the
grade's text views without a manifest.

## Using the repository

You need OpenROAD-flow-scripts with the asap7
platform in `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD, Verilator 5,
Icarus Verilog, Python 3, and the sign-off command `signoff`, which judges every
level. Only SIGNOFF PASS from `signoff` counts as signed off.

| Command | What it does |
|---|---|
| `make test` | The CI run: model self-test, four-state reset check, bench, coverage and mutants at both levels, side by side with both levels' flows through placement, their floorplan checks and early sign-off, and with the grade's bench, coverage, mutants, tile placement and early sign-off of both levels (`make grade-ci`) |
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
