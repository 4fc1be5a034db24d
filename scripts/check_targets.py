#!/usr/bin/env python3
# Targets outside sign-off

import argparse
import json
import math
import os
import re
import subprocess
import sys
import threading
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TILE_RESULTS = ROOT / "build/flow/lin_tile/results/asap7/lin_tile/base"
TOP_RESULTS = ROOT / "build/flow/lin_top/results/asap7/lin_top/base"
BENCH_REPORT = ROOT / "build/signoff/lin_top.bench/report.json"
SCRATCH = ROOT / "build/targets"
OPENROAD = os.environ.get("OPENROAD_EXE", "openroad")
ITEM_TIMEOUT = 600

ITEMS = ["slvt", "utilization", "channels", "latency"]
SLVT_LIMIT = 25.0
THRESHOLD = re.compile(r"_ASAP7_75t_(L|R|SL)$")

# Fillers, decaps and taps carry no logic and are left out of the SLVT share.
# Tie cells drive nets and are counted. ASAP7 gives decaps the SPACER class.
PHYSICAL_ONLY = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL"}

# The core is cut in whole rows and sites, and one row is 0.3% of the tile's
# core, so the starting utilization is held to 58% within one point.
UTILIZATION_TARGET = 58.0
UTILIZATION_TOLERANCE = 1.0

TILE_MASTER = "lin_tile"
TILE_COLUMNS = 4
TILE_ROWS = 5
TILE_COUNT = 16
CHANNEL_LIMIT = 10.0

LATENCY_LIMIT = 8
LATENCY_FIGURES = ["bench_tune_latency_cycles", "bench_max_tune_latency_cycles"]
LATENCY_LINE = re.compile(r"^FIGURE tune_latency_cycles\b")
SWEEP_RUN = re.compile(r"^run/test=sweep\b")

TOOL_MESSAGE = re.compile(r"^\[(INFO|WARNING) [A-Z]+-\d+\]")


def say(text):
    print(f"check_targets: {text}", flush=True)


class TargetError(Exception):
    pass


# Checks, each run inside openroad -python

def read_block(path):
    import odb

    if not os.path.isfile(path):
        raise TargetError(f"{path} is missing")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        raise TargetError(f"{path} holds no design")
    return block


def slvt_share(level, path):
    print(f"slvt: reading the {level} database {path}", flush=True)
    block = read_block(path)
    counts = {"L": 0, "R": 0, "SL": 0}
    unknown = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isCore() or master.getType() in PHYSICAL_ONLY or master.isEndCap():
            continue
        match = THRESHOLD.search(master.getName())
        if match is None:
            unknown.append(master.getName())
            continue
        counts[match.group(1)] += 1
    total = sum(counts.values())
    if unknown:
        raise TargetError(f"{level}: {len(unknown)} cells of no known threshold, such as {unknown[0]}")
    if total == 0:
        raise TargetError(f"{level}: no standard cells in {path}")
    share = 100.0 * counts["SL"] / total
    print(f"slvt: {level} has {counts['SL']} SLVT, {counts['L']} LVT and {counts['R']} RVT cells", flush=True)
    return share, counts["SL"], total


def check_slvt(args):
    figures = []
    worst = 0.0
    for level, path in (("tile", args.tile_odb), ("top", args.top_odb)):
        share, slvt, total = slvt_share(level, path)
        figures.append(f"{level} {share:.2f}% ({slvt} of {total})")
        worst = max(worst, share)
    return worst <= SLVT_LIMIT, f"{', '.join(figures)}, at most {SLVT_LIMIT:.0f}% per level"


def check_utilization(args):
    floorplan_path = args.tile_floorplan
    synth_path = os.path.join(os.path.dirname(floorplan_path), "1_synth.odb")
    if not os.path.isfile(floorplan_path):
        raise TargetError(f"{floorplan_path} is missing")

    # Take the cell area from the synthesized netlist, as the floorplan step does
    print(f"utilization: reading {synth_path}", flush=True)
    synth = read_block(synth_path)
    micron = synth.getDbUnitsPerMicron()
    area = 0
    for inst in synth.getInsts():
        master = inst.getMaster()
        area += master.getWidth() * master.getHeight()
    area /= micron * micron
    if area == 0:
        raise TargetError(f"no cells in {synth_path}")

    print(f"utilization: reading {floorplan_path}", flush=True)
    floorplan = read_block(floorplan_path)
    micron = floorplan.getDbUnitsPerMicron()
    core = floorplan.getCoreArea()
    core_area = core.dx() * core.dy() / (micron * micron)
    if core_area == 0:
        raise TargetError(f"no core area in {floorplan_path}")

    utilization = 100.0 * area / core_area
    ok = abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE
    return ok, (f"{area:.1f} um2 of synthesized cells in a {core_area:.1f} um2 core is {utilization:.2f}%, "
                f"target {UTILIZATION_TARGET:.0f}% +/- {UTILIZATION_TOLERANCE:.0f} point")


def grid_index(tiles, centre, pitch):
    """Group tiles whose centres lie within half a tile of the first one in the group."""
    index = {}
    group = -1
    start = None
    for inst in sorted(tiles, key=centre):
        if start is None or centre(inst) - start > pitch / 2:
            group += 1
            start = centre(inst)
        index[inst.getName()] = group
    return index, group + 1


def check_channels(args):
    print(f"channels: reading the top database {args.top_odb}", flush=True)
    block = read_block(args.top_odb)
    micron = block.getDbUnitsPerMicron()
    tiles = [inst for inst in block.getInsts() if inst.getMaster().getName() == TILE_MASTER]
    if len(tiles) != TILE_COUNT:
        return False, f"{len(tiles)} {TILE_MASTER} instances, {TILE_COUNT} expected"

    # Place the tiles on the grid
    width = tiles[0].getMaster().getWidth()
    height = tiles[0].getMaster().getHeight()
    column_of, columns = grid_index(tiles, lambda inst: inst.getBBox().xMin() + width / 2, width)
    row_of, rows = grid_index(tiles, lambda inst: inst.getBBox().yMin() + height / 2, height)
    if (columns, rows) != (TILE_COLUMNS, TILE_ROWS):
        return False, f"tiles stand in {columns} columns and {rows} rows, {TILE_COLUMNS} by {TILE_ROWS} expected"
    places = {}
    for inst in tiles:
        place = (column_of[inst.getName()] + 1, row_of[inst.getName()] + 1)
        if place in places:
            return False, f"{inst.getName()} and {places[place].getName()} share column {place[0]} row {place[1]}"
        places[place] = inst
    print(f"channels: {len(tiles)} tiles on a grid of {columns} columns and {rows} rows", flush=True)

    # Measure the channel to the east and north neighbours
    channels = []
    for (column, row), inst in sorted(places.items()):
        box = inst.getBBox()
        east = places.get((column + 1, row))
        north = places.get((column, row + 1))
        if east:
            channels.append(((east.getBBox().xMin() - box.xMax()) / micron, f"column {column} to {column + 1} in row {row}"))
        if north:
            channels.append(((north.getBBox().yMin() - box.yMax()) / micron, f"row {row} to {row + 1} in column {column}"))
    if not channels:
        return False, "no neighbouring tiles"
    wrong = [f"{gap:.3f} um from {where}" for gap, where in channels if gap < 0 or gap > CHANNEL_LIMIT]
    gaps = [gap for gap, _ in channels]
    detail = f"{len(channels)} channels from {min(gaps):.3f} to {max(gaps):.3f} um, at most {CHANNEL_LIMIT:.0f} um"
    if wrong:
        detail += f", {len(wrong)} outside it: {', '.join(wrong[:4])}"
    return not wrong, detail


def latency_from_report(path):
    try:
        with open(path) as source:
            report = json.load(source)
    except ValueError as error:
        raise TargetError(f"{path} is not JSON: {error}")
    figures = report.get("figures", {})
    values = [figures[name] for name in LATENCY_FIGURES if name in figures]
    if not values:
        raise TargetError(f"{path} has no figure {LATENCY_FIGURES[0]}")
    if not all(isinstance(value, (int, float)) and math.isfinite(value) for value in values):
        raise TargetError(f"{path}: {LATENCY_FIGURES[0]} is not a number: {values}")
    runs = report.get("checks", {}).get("bench", {}).get("items", [])
    sweep = [run for run in runs if SWEEP_RUN.match(run.get("name", ""))]
    if not sweep:
        raise TargetError(f"{path} has no sweep run")
    if any(run.get("status") != "pass" for run in sweep):
        raise TargetError(f"the sweep run did not pass: {sweep[0].get('text', '')}")
    return max(values)


def latency_from_log(path):
    values = []
    passed = False
    with open(path) as lines:
        for line in lines:
            line = line.strip()
            if line == "BENCH PASS":
                passed = True
            if not LATENCY_LINE.match(line):
                continue
            match = re.fullmatch(r"FIGURE tune_latency_cycles (\d+)", line)
            if match is None:
                raise TargetError(f"{path}: unparsed line {line!r}")
            values.append(int(match.group(1)))
    if not values:
        raise TargetError(f"{path} has no FIGURE tune_latency_cycles line")
    if not passed:
        raise TargetError(f"{path} has no BENCH PASS line")
    return max(values)


def check_latency(args):
    path = args.bench
    if not os.path.isfile(path):
        raise TargetError(f"{path} is missing")
    print(f"latency: reading {path}", flush=True)
    cycles = latency_from_report(path) if path.endswith(".json") else latency_from_log(path)
    return cycles <= LATENCY_LIMIT, f"tuning word to coefficients in {cycles:g} cycles in every tile, at most {LATENCY_LIMIT}"


CHECKS = {"slvt": check_slvt, "utilization": check_utilization, "channels": check_channels, "latency": check_latency}


def run_check(item, args):
    try:
        ok, detail = CHECKS[item](args)
    except TargetError as error:
        ok, detail = False, str(error)
    except Exception as error:
        ok, detail = False, f"{type(error).__name__}: {error}"
    print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}", flush=True)
    return 0 if ok else 1


# Items in their own openroad processes

def run_with_timeout(command, seconds, on_line):
    process = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    expired = threading.Event()

    def kill():
        expired.set()
        process.kill()

    timer = threading.Timer(seconds, kill)
    timer.start()
    try:
        for line in process.stdout:
            on_line(line.rstrip("\n"))
        process.wait()
    finally:
        timer.cancel()
    return process.returncode, expired.is_set()


def path_options(args):
    return ["--tile-odb", args.tile_odb, "--top-odb", args.top_odb,
            "--tile-floorplan", args.tile_floorplan, "--bench", args.bench]


# A database that the reader cannot take aborts openroad, so every item runs in
# a process of its own and a crash fails that item alone.
def run_item(item, options):
    command = [OPENROAD, "-python", "-exit", "-no_init", "-no_splash", "-threads", "1",
               str(Path(__file__).resolve()), "--only", item] + options
    verdicts = []
    unexpected = []

    def on_line(line):
        if re.match(rf"^(PASS|FAIL) {item}: ", line):
            verdicts.append(line)
            return
        print(f"  {line}", flush=True)
        if not (line.startswith(f"{item}: ") or TOOL_MESSAGE.match(line)):
            unexpected.append(line)

    try:
        code, expired = run_with_timeout(command, ITEM_TIMEOUT, on_line)
    except OSError as error:
        return False, f"FAIL {item}: cannot start {OPENROAD}: {error}"
    if expired:
        return False, f"FAIL {item}: timed out after {ITEM_TIMEOUT} s"
    if len(verdicts) != 1:
        return False, f"FAIL {item}: openroad ended with status {code} and {len(verdicts)} verdicts (crash)"
    verdict = verdicts[0]
    if verdict.startswith("PASS") and (code != 0 or unexpected):
        reason = f"unexpected line {unexpected[0]!r}" if unexpected else f"status {code}"
        return False, f"FAIL {item}: passed with {reason}"
    return verdict.startswith("PASS"), verdict


def run_all(args):
    options = path_options(args)
    passed = failed = 0
    for item in args.items:
        say(item)
        ok, verdict = run_item(item, options)
        print(verdict, flush=True)
        passed += ok
        failed += not ok
    print(f"{passed} passed, {failed} failed", flush=True)
    return 1 if failed else 0


# Self-test inputs, written inside openroad -python

def write_cases(folder):
    import odb

    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    platform = Path(os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7")))
    lefs = ["asap7_tech_1x_201209.lef"] + [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL", "SRAM")]
    for name in lefs:
        if not (platform / "lef" / name).is_file():
            raise TargetError(f"{platform / 'lef' / name} is missing")

    def new_block(name):
        database = odb.dbDatabase.create()
        for lef in lefs:
            odb.read_lef(database, str(platform / "lef" / lef))
        chip = odb.dbChip.create(database, database.getTech())
        return database, odb.dbBlock.create(chip, name)

    def add_cells(database, block, master_name, count):
        master = database.findMaster(master_name)
        for index in range(count):
            odb.dbInst.create(block, master, f"u_{master_name}_{index}")

    # SLVT share of 15 in 80 cells with SLVT fillers, of 24 in 80, and a cell of the SRAM threshold
    slvt_cases = {
        "slvt_good": [("INVx1_ASAP7_75t_SL", 15), ("INVx1_ASAP7_75t_R", 63), ("TIEHIx1_ASAP7_75t_L", 2),
                      ("FILLER_ASAP7_75t_SL", 200), ("DECAPx1_ASAP7_75t_SL", 20), ("TAPCELL_ASAP7_75t_L", 10)],
        "slvt_over": [("INVx1_ASAP7_75t_SL", 24), ("INVx1_ASAP7_75t_R", 56)],
        "slvt_unknown": [("INVx1_ASAP7_75t_R", 79), ("INVx1_ASAP7_75t_SRAM", 1)],
        "slvt_empty": [("FILLER_ASAP7_75t_R", 10)],
    }
    for name, cells in slvt_cases.items():
        database, block = new_block(name)
        for master_name, count in cells:
            add_cells(database, block, master_name, count)
        odb.write_db(database, str(folder / f"{name}.odb"))

    # Synthesized cells in a square core at 58% and at 65%
    for name, utilization in (("utilization_good", 0.58), ("utilization_over", 0.65)):
        (folder / name).mkdir(exist_ok=True)
        database, block = new_block("lin_tile")
        add_cells(database, block, "DFFHQNx1_ASAP7_75t_R", 400)
        add_cells(database, block, "XOR2x2_ASAP7_75t_L", 600)
        odb.write_db(database, str(folder / name / "1_synth.odb"))
        area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts())
        side = round(math.sqrt(area / utilization))
        block.setDieArea(odb.Rect(0, 0, side + 2000, side + 2000))
        block.setCoreArea(odb.Rect(1000, 1000, side + 1000, side + 1000))
        odb.write_db(database, str(folder / name / "2_floorplan.odb"))
    (folder / "utilization_no_synth").mkdir(exist_ok=True)
    odb.write_db(database, str(folder / "utilization_no_synth/2_floorplan.odb"))

    # Tiles on the grid with 10 um channels, one moved 2 um west, one 15 um east, and one missing
    width, height, channel = 52127, 89602, 10000
    empty = {(1, 2), (2, 2), (3, 3), (3, 4)}
    places = [(column, row) for row in range(5) for column in range(4) if (column, row) not in empty]
    grid_cases = {"channels_good": {}, "channels_wide": {0: (-2000, 0)}, "channels_overlap": {4: (15000, 0)},
                  "channels_missing": None}
    for name, moves in grid_cases.items():
        database, block = new_block("lin_top")
        library = odb.dbLib.create(database, "tiles", database.getTech(), "/")
        master = odb.dbMaster.create(library, TILE_MASTER)
        master.setWidth(width)
        master.setHeight(height)
        master.setType("BLOCK")
        master.setFrozen()
        block.setDieArea(odb.Rect(0, 0, 4 * width + 54000, 5 * height + 60000))
        for phase, (column, row) in enumerate(places[:-1] if moves is None else places):
            x_move, y_move = (moves or {}).get(phase, (0, 0))
            inst = odb.dbInst.create(block, master, f"gen_tile[{phase}].u_tile")
            inst.setLocation(10000 + column * (width + channel) + x_move, 10000 + row * (height + channel) + y_move)
            inst.setPlacementStatus("FIRM")
        odb.write_db(database, str(folder / f"{name}.odb"))

    # Bench reports and logs
    def report(cycles, sweep_status="pass", figure=True):
        figures = {"bench_blocks_per_cycle": 1.0}
        if figure:
            figures.update({"bench_tune_latency_cycles": cycles, "bench_max_tune_latency_cycles": cycles})
        items = [{"name": "run/test=workload", "status": "pass", "text": "BENCH PASS"},
                 {"name": "run/test=sweep", "status": sweep_status, "text": "BENCH PASS" if sweep_status == "pass" else "BENCH FAIL"}]
        return json.dumps({"verdict": "PARTIAL", "figures": figures, "checks": {"bench": {"status": sweep_status, "items": items}}})

    (folder / "latency_good.json").write_text(report(6.0))
    (folder / "latency_over.json").write_text(report(9.0))
    (folder / "latency_no_figure.json").write_text(report(6.0, figure=False))
    (folder / "latency_sweep_failed.json").write_text(report(6.0, sweep_status="fail"))
    (folder / "latency_broken.json").write_text('{"figures": {"bench_tune_latency_cycles": 6')
    (folder / "latency_over.log").write_text("[sweep] port-to-port latency 17 cycles\nFIGURE tune_latency_cycles 9\nBENCH PASS\n")
    (folder / "latency_unparsed.log").write_text("FIGURE tune_latency_cycles six\nBENCH PASS\n")
    (folder / "not_a_database.odb").write_text("not a database\n")
    print(f"write_cases: {len(list(folder.rglob('*.*')))} files in {folder}", flush=True)
    return 0


def self_test(args):
    folder = Path(os.path.abspath(args.scratch)) / "self_test"
    say(f"self-test: writing cases in {folder}")
    lines = []
    command = [OPENROAD, "-python", "-exit", "-no_init", "-no_splash", "-threads", "1",
               str(Path(__file__).resolve()), "--write-cases", str(folder)]
    try:
        code, expired = run_with_timeout(command, ITEM_TIMEOUT, lines.append)
    except OSError as error:
        code, expired, lines = 1, False, [str(error)]
    if code != 0 or expired:
        print("\n".join(lines[-10:]))
        say("self-test: FAIL, the cases could not be written")
        print("0 passed, 1 failed", flush=True)
        return 1

    # Item, inputs in place of the defaults, verdict expected, reason expected
    good = {"tile_odb": folder / "slvt_good.odb", "top_odb": folder / "slvt_good.odb",
            "tile_floorplan": folder / "utilization_good/2_floorplan.odb", "bench": folder / "latency_good.json"}
    cases = [
        ("slvt", {}, "PASS", r"tile 18\.75% \(15 of 80\)"),
        ("slvt", {"top_odb": folder / "slvt_over.odb"}, "FAIL", r"top 30\.00% \(24 of 80\)"),
        ("slvt", {"tile_odb": folder / "slvt_unknown.odb"}, "FAIL", r"no known threshold, such as INVx1_ASAP7_75t_SRAM"),
        ("slvt", {"tile_odb": folder / "slvt_empty.odb"}, "FAIL", r"no standard cells"),
        ("slvt", {"top_odb": folder / "missing.odb"}, "FAIL", r"missing\.odb is missing"),
        ("slvt", {"top_odb": folder / "not_a_database.odb"}, "FAIL", r"\(crash\)"),
        ("utilization", {}, "PASS", r"is 58\.\d\d%"),
        ("utilization", {"tile_floorplan": folder / "utilization_over/2_floorplan.odb"}, "FAIL", r"is 65\.\d\d%"),
        ("utilization", {"tile_floorplan": folder / "utilization_no_synth/2_floorplan.odb"}, "FAIL", r"1_synth\.odb is missing"),
        ("channels", {"top_odb": folder / "channels_good.odb"}, "PASS", r"20 channels from 10\.000 to 10\.000 um"),
        ("channels", {"top_odb": folder / "channels_wide.odb"}, "FAIL", r"12\.000 um from column 1 to 2 in row 1"),
        ("channels", {"top_odb": folder / "channels_overlap.odb"}, "FAIL", r"-5\.000 um from column 1 to 2 in row 2"),
        ("channels", {"top_odb": folder / "channels_missing.odb"}, "FAIL", r"15 lin_tile instances"),
        ("latency", {}, "PASS", r"in 6 cycles"),
        ("latency", {"bench": folder / "latency_over.json"}, "FAIL", r"in 9 cycles"),
        ("latency", {"bench": folder / "latency_over.log"}, "FAIL", r"in 9 cycles"),
        ("latency", {"bench": folder / "latency_no_figure.json"}, "FAIL", r"no figure bench_tune_latency_cycles"),
        ("latency", {"bench": folder / "latency_sweep_failed.json"}, "FAIL", r"sweep run did not pass"),
        ("latency", {"bench": folder / "latency_broken.json"}, "FAIL", r"is not JSON"),
        ("latency", {"bench": folder / "latency_unparsed.log"}, "FAIL", r"unparsed line 'FIGURE tune_latency_cycles six'"),
        ("latency", {"bench": folder / "missing.json"}, "FAIL", r"missing\.json is missing"),
    ]

    passed = failed = 0
    for item, changes, expected, reason in cases:
        inputs = dict(good, **changes)
        options = [argument for name, path in inputs.items() for argument in (f"--{name.replace('_', '-')}", str(path))]
        label = ", ".join(f"{name} {Path(path).relative_to(folder)}" for name, path in changes.items()) or "good inputs"
        say(f"self-test: {item} on {label}")
        ok, verdict = run_item(item, options)
        print(verdict, flush=True)
        right = ok == (expected == "PASS") and re.search(reason, verdict) is not None
        say(f"self-test: {'as expected' if right else f'WRONG, expected {expected} matching {reason!r}'}")
        passed += right
        failed += not right
    print(f"{passed} passed, {failed} failed", flush=True)
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(
        description="Check the tile and top against the targets that sign-off does not measure: SLVT share per "
                    "level, the tile's starting utilization, channels between tiles and the tuning-word latency.",
        epilog="Run it with python3. Each item runs in openroad -python, which must be on PATH (or set OPENROAD_EXE). "
               "The SLVT share counts every standard cell except fillers, decaps and taps, and tie cells are counted. "
               "Utilization is the cell area of 1_synth.odb, read beside the floorplan database, over its core area.")
    parser.add_argument("--tile-odb", default=str(TILE_RESULTS / "6_final.odb"), help="tile database for the SLVT share")
    parser.add_argument("--top-odb", default=str(TOP_RESULTS / "6_final.odb"),
                        help="top database for the SLVT share and the channels (3_place.odb or later)")
    parser.add_argument("--tile-floorplan", default=str(TILE_RESULTS / "2_floorplan.odb"),
                        help="tile floorplan database, with 1_synth.odb in the same folder")
    parser.add_argument("--bench", default=str(BENCH_REPORT), help="sign-off report.json of a bench run, or the sweep run's log")
    parser.add_argument("--self-test", action="store_true", help="fail each item on bad inputs written in --scratch")
    parser.add_argument("--scratch", default=str(SCRATCH), help="folder for the self-test inputs")
    parser.add_argument("--items", default=",".join(ITEMS),
                        help=f"items to run, with commas between them (default {','.join(ITEMS)})")
    parser.add_argument("--only", choices=ITEMS, help=argparse.SUPPRESS)
    parser.add_argument("--write-cases", help=argparse.SUPPRESS)
    args = parser.parse_args()
    for name in ("tile_odb", "top_odb", "tile_floorplan", "bench"):
        setattr(args, name, os.path.abspath(getattr(args, name)))
    args.items = args.items.split(",")
    unknown = [item for item in args.items if item not in ITEMS]
    if unknown or not args.items:
        parser.error(f"unknown item {' '.join(unknown) or '(none)'}; the items are {' '.join(ITEMS)}")

    if args.only:
        return run_check(args.only, args)
    if args.write_cases:
        return write_cases(args.write_cases)
    if args.self_test:
        return self_test(args)
    return run_all(args)


if __name__ == "__main__":
    sys.exit(main())
