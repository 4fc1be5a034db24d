#!/usr/bin/env python3
# Setup slack of routed netlists at another period, by stage and interface

import argparse
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import flat_timing  # noqa: E402

ROOT = flat_timing.ROOT
SCRIPT = ROOT / "scripts/retime_table.tcl"
TILE_PREFIX = re.compile(r"^gen_tile\[(\d+)\]\.u_tile/")

# Tile registers by the edge that loads them
TILE_STAGES = [
    (r"^g_coef\[\d+\]\.branch_coef_q|^bypass_q|^sign_q", "6"),
    (r"^window_q", "6"),
    (r"^u_fir/g_branch\[\d+\]\.g_partial|^u_fir/partial_sideband", "7"),
    (r"^u_fir/(filter|sideband_out)", "8"),
    (r"^u_power/g_square\[\d+\]\.|^u_power/product_sideband", "9"),
    (r"^u_power/(second_order_square|square_sideband|third_order_square|third_order_filter)", "10"),
    (r"^u_power/g_cube\[\d+\]\.|^u_power/(second_order_rows|delay_sample|delay_bypass)", "11"),
    (r"^u_power/(second_order|cube|sample_out|bypass_out)", "12"),
    (r"^u_sum/result", "13"),
]
PORT_GROUPS = ["sample_in", "tune_in", "sample_out", "scan_in", "scan_out", "ring", "result", "coef", "window",
               "tag", "advance"]


def say(text):
    print(f"retime_table: {text}", flush=True)


def tile_stage(name):
    for pattern, stage in TILE_STAGES:
        if re.search(pattern, name):
            return stage
    return None


def port_group(name):
    base = re.sub(r"\[\d+\]$", "", name)
    for group in PORT_GROUPS:
        if base.startswith(group):
            return group
    return base


def classify(start, end):
    """Name the stage or interface of one path from its start and end points."""
    start_tile = TILE_PREFIX.match(start)
    end_tile = TILE_PREFIX.match(end)
    start_local = start[start_tile.end():] if start_tile else start
    end_local = end[end_tile.end():] if end_tile else end
    start_port = "/" not in start
    end_port = "/" not in end

    # Ports of the level being timed
    if end_port:
        return f"port {port_group(end)} (output)"
    if start_port and not end_tile and "/u_icg/" not in end_local:
        return f"port {port_group(start)} (input)"

    # Scan paths, which shift mode times and func mode holds off
    if end_local.endswith("/SI") or end_local.endswith("/SE"):
        pin = "scan enable" if end_local.endswith("/SE") else "scan"
        if start_port:
            return f"port {port_group(start)} (input)"
        if end_tile and start_tile and start_tile.group(1) == end_tile.group(1):
            return f"tile {pin}"
        if end_tile:
            return f"{pin} into tile"
        return f"{pin}, own registers"

    # Paths that end in a tile
    if end_tile or tile_stage(end_local) or "/u_icg/" in end_local:
        if end_local.endswith("/ENA") or end_local.endswith("/SE"):
            from_outside = start_port or not start_tile
            return "advance" if from_outside else "tile clock gate enable"
        stage = tile_stage(end_local) or "other"
        from_outside = (start_port and not start.startswith("clk")) or (end_tile and not start_tile)
        if stage == "6" and from_outside:
            if "/" not in start and start.startswith("scan"):
                return f"port {port_group(start)} (input)"
            return "window" if end_local.startswith("window_q") else "broadcast"
        if end_tile and start_tile and start_tile.group(1) != end_tile.group(1):
            return "scan between tiles"
        if from_outside and stage != "6":
            return f"into tile stage {stage}"
        return f"tile stage {stage}"

    # Paths from a tile into the top
    if start_tile:
        return "result"

    # The top's own paths, by the unit that holds the endpoint
    unit = end.split("/")[0]
    unit = re.sub(r"\[\d+\]", "", unit)
    return f"top {unit}"


def prepare_sdc(source, period, target):
    """Copy an SDC with its core clock period set to period ps."""
    text = Path(source).read_text()
    new, count = re.subn(r"^(set clock_period )\d+(\.\d+)?$", rf"\g<1>{period}", text, flags=re.M)
    if not count:
        new, count = re.subn(r"^(create_clock -name clk -period )\d+(\.\d+)?( )", rf"\g<1>{period}\g<3>", text,
                             flags=re.M)
    if count != 1:
        raise RuntimeError(f"found {count} core clock periods in {source}, expected one")
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(new)
    return target


def run_level(level, environment, out):
    log = out / f"{level}_{environment['RETIME_DELAY']}.log"
    with open(log, "w") as writer:
        result = subprocess.run(["sta", "-no_splash", "-exit", str(SCRIPT)], env=environment, stdout=writer,
                                stderr=subprocess.STDOUT, timeout=3600)
    table = Path(environment["RETIME_TABLE"])
    lines = table.read_text().splitlines() if table.is_file() else []
    if result.returncode or not lines or not lines[-1].startswith("end\t"):
        raise RuntimeError(f"{level}: session failed, see {log}")
    say(f"{level}: {log.read_text().strip().splitlines()[-1]}")
    return lines


def read_level(level, environment, out):
    lines = Path(environment["RETIME_TABLE"]).read_text().splitlines()
    if not lines or not lines[-1].startswith("end\t"):
        raise RuntimeError(f"{level}: table incomplete")
    return lines


def summarize(level, lines, tile_filter=None):
    """Failing endpoints, WNS, TNS and worst slack of each group."""
    groups = {}
    fields_end = lines[-1].split("\t")
    unannotated = int(fields_end[2])
    for line in lines[:-1]:
        fields = line.split("\t")
        if len(fields) != 3:
            raise RuntimeError(f"{level}: unreadable line {line!r}")
        slack, start, end = float(fields[0]), fields[1], fields[2]
        name = classify(start, end)
        group = groups.setdefault(name, {"endpoints": 0, "failing": 0, "wns": None, "tns": 0.0, "worst": None,
                                         "tiles": {}})
        group["endpoints"] += 1
        if group["worst"] is None or slack < group["worst"][0]:
            group["worst"] = (slack, start, end)
        tile = TILE_PREFIX.match(end) or TILE_PREFIX.match(start)
        if tile:
            index = int(tile.group(1))
            group["tiles"][index] = min(slack, group["tiles"].get(index, slack))
        if slack < 0:
            group["failing"] += 1
            group["tns"] += slack
    return groups, unannotated


def order(name):
    stage = re.search(r"stage (\d+)", name)
    if name.startswith("tile stage"):
        return (0, int(stage.group(1)) if stage else 99, name)
    if name.startswith("into tile"):
        return (1, int(stage.group(1)) if stage else 99, name)
    for rank, label in enumerate(["broadcast", "window", "advance", "result", "scan into tile", "scan between tiles",
                                  "tile clock gate enable", "tile scan", "tile scan enable", "scan enable into tile"]):
        if name == label:
            return (2, rank, name)
    if name.startswith("top "):
        return (3, 0, name)
    return (4, 0, name)


def table_lines(level, period, check, corner, groups, unannotated):
    lines = [f"{level} at {period} ps, {check} at {corner} ({unannotated} unannotated drivers)", ""]
    lines.append(f"{'group':34s} {'endpoints':>9s} {'failing':>8s} {'WNS ps':>9s} {'TNS ps':>11s}  worst endpoint")
    for name in sorted(groups, key=order):
        group = groups[name]
        slack, start, end = group["worst"]
        lines.append(f"{name:34s} {group['endpoints']:9d} {group['failing']:8d} {slack:9.1f} {group['tns']:11.1f}  "
                     f"{end} (from {start})")
    total = sum(group["failing"] for group in groups.values())
    tns = sum(group["tns"] for group in groups.values())
    lines.append(f"{'all':34s} {sum(g['endpoints'] for g in groups.values()):9d} {total:8d} "
                 f"{min(g['worst'][0] for g in groups.values()):9.1f} {tns:11.1f}")
    lines.append("")
    return lines


def tile_lines(groups, check):
    """Worst slack of each interface group at each tile, for the flat level."""
    names = ["broadcast", "window", "advance", "result", "scan into tile"]
    lines = [f"Worst {check} slack per tile and interface (ps)", "",
             f"{'tile':6s}" + "".join(f"{name:>16s}" for name in names)]
    for index in range(16):
        cells = []
        for name in names:
            value = groups.get(name, {}).get("tiles", {}).get(index)
            cells.append(f"{value:16.1f}" if value is not None else f"{'-':>16s}")
        lines.append(f"{index:<6d}" + "".join(cells))
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--period", type=float, default=800)
    parser.add_argument("--tile-results", required=True)
    parser.add_argument("--top-results", required=True)
    parser.add_argument("--tile-views", required=True)
    parser.add_argument("--levels", default="tile,top,flat")
    parser.add_argument("--check", default="setup", choices=["setup", "hold"])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", default="build/retime")
    parser.add_argument("--tables-only", action="store_true", help="summarize the tables of an earlier run")
    arguments = parser.parse_args()

    out = ROOT / arguments.out
    out.mkdir(parents=True, exist_ok=True)
    period = f"{arguments.period:g}"
    tile_results = Path(arguments.tile_results)
    top_results = Path(arguments.top_results)
    views = Path(arguments.tile_views)
    for path in [tile_results / "6_final.v", tile_results / "6_final.spef", top_results / "6_final.v",
                 top_results / "6_final.spef", views / "lin_tile_slow.lib", views / "lin_tile_fast.lib"]:
        if not path.is_file():
            say(f"FAIL missing file {path}")
            return 1

    # Prepare the libraries, names and constraints
    corner = "SS" if arguments.check == "setup" else "FF"
    view = "slow" if arguments.check == "setup" else "fast"
    libraries = flat_timing.corner_libraries(corner, out / "lib" / corner)
    sram = [library for library in libraries if library.endswith("fakeram_256x128.lib")]
    cells = [library for library in libraries if library not in sram]
    say("escaping names of both SPEF files")
    tile_spef = flat_timing.readable_spef(tile_results / "6_final.spef", out / "spef/tile.spef")
    top_spef = flat_timing.readable_spef(top_results / "6_final.spef", out / "spef/top.spef")
    tile_sdc = prepare_sdc(ROOT / "constraints/lin_tile.func.sdc", period, out / "lin_tile.func.sdc")
    top_sdc = prepare_sdc(ROOT / "constraints/lin_top.func.sdc", period, out / "lin_top.func.sdc")
    tile_spefs = " ".join(f"gen_tile[{index}].u_tile {tile_spef}" for index in range(16))
    settings = {
        "tile": {"RETIME_LIBS": " ".join(cells), "RETIME_NETLISTS": str(tile_results / "6_final.v"),
                 "RETIME_TOP": "lin_tile", "RETIME_SPEFS": f"- {tile_spef}", "RETIME_SDC": str(tile_sdc)},
        "top": {"RETIME_LIBS": " ".join(cells + sram + [str(views / f"lin_tile_{view}.lib")]),
                "RETIME_NETLISTS": str(top_results / "6_final.v"), "RETIME_TOP": "lin_top",
                "RETIME_SPEFS": f"- {top_spef}", "RETIME_SDC": str(top_sdc)},
        "flat": {"RETIME_LIBS": " ".join(libraries),
                 "RETIME_NETLISTS": f"{tile_results / '6_final.v'} {top_results / '6_final.v'}",
                 "RETIME_TOP": "lin_top", "RETIME_SPEFS": f"- {top_spef} {tile_spefs}", "RETIME_SDC": str(top_sdc)},
    }
    levels = arguments.levels.split(",")
    threads = max(1, arguments.threads // len(levels))
    environments = {}
    for level in levels:
        environment = dict(flat_timing.os.environ)
        environment.update(settings[level])
        environment.update({"RETIME_LEVEL": level, "RETIME_TABLE": str(out / f"{level}_{arguments.check}.tsv"),
                            "RETIME_DELAY": "max" if arguments.check == "setup" else "min",
                            "RETIME_THREADS": str(threads)})
        environments[level] = environment

    # Time the levels side by side
    say(f"timing {', '.join(levels)} at {period} ps with {threads} threads each")
    runner = read_level if arguments.tables_only else run_level
    with ThreadPoolExecutor(len(levels)) as pool:
        running = {level: pool.submit(runner, level, environments[level], out) for level in levels}
    report = []
    failed = False
    for level in levels:
        try:
            lines = running[level].result()
        except (RuntimeError, subprocess.TimeoutExpired) as error:
            say(f"FAIL {error}")
            failed = True
            continue
        groups, unannotated = summarize(level, lines)
        report += table_lines(level, period, arguments.check, corner, groups, unannotated)
        if level == "flat":
            report += tile_lines(groups, arguments.check)
    (out / f"summary_{arguments.check}.rpt").write_text("\n".join(report) + "\n")
    print("\n".join(report), flush=True)
    say("FAIL" if failed else "done")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
