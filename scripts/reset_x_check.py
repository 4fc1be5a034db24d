#!/usr/bin/env python3
# Reset X check of lin_top in Icarus Verilog

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH_TOP = "lin_top_reset_x_tb"
BENCH_FILES = ["tb/models/fakeram_256x128.sv", "tb/models/ICGx4_ASAP7_75t_R.v", "tb/lin_top_reset_x_tb.sv"]
CHECKS = ["power_up", "core_reset", "ring_reset"]

# Gate netlists
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT_MODELS = FLOW_HOME / "platforms/asap7/verilog/stdcell"
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
KIT_MASTER = re.compile(r"^[ \t]*(\w+)_ASAP7_75t_(R|L|SL)[ \t]", re.M)
KIT_CLOCK_GATE = re.compile(r"^module ICGx4_ASAP7_75t_R\b.*?^endmodule\b[^\n]*\n", re.S | re.M)
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
BENCH_FILE = "tb/lin_top_reset_x_tb.sv"
TILE_NETLIST = "build/flow/lin_tile/results/asap7/lin_tile/base/6_final.v"

# Variant for the self-test: the fill counter of the output valid loses its reset
VARIANT_FILE = "rtl/lin_output.sv"
VARIANT_FROM = "    if (!reset_n) begin\n      fill_count <= '0;\n    end else if ("
VARIANT_TO = "    if ("

# Variant of a netlist for the self-test: the first fill counter bit takes its D from its own QN
VARIANT_FLOP = "fill_count[0]"
FLOP_STATEMENT = re.compile(r"^[ \t]*\w+[ \t]+\\(\S*" + re.escape(VARIANT_FLOP) + r"\S*)[ \t]+\((.*?)\);", re.S | re.M)

PROPERTY_BLOCK = re.compile(r"^[ \t]*property\b.*?^[ \t]*endproperty\b[^\n]*\n", re.S | re.M)
ASSERT_PROPERTY = re.compile(r"^[ \t]*(assert|assume|cover)[ \t]+property\b[^;]*;[^\n]*\n", re.M)
LEFT_ASSERTION = re.compile(
    r"^[ \t]*(property|endproperty|sequence|endsequence)\b|\b(assert|assume|cover)[ \t]+property\b", re.M)

LINE_FORMATS = [
    ("progress", re.compile(r"^reset_x: ")),
    ("unknown", re.compile(r"^X [0-9.]+ ns ")),
    ("check", re.compile(r"^CHECK (\w+) (PASS|FAIL)\b")),
    ("finish", re.compile(r"^\S+:\d+: \$finish called at \d+ \(\d+\w*\)$")),
]


def say(text):
    print(f"reset_x: {text}", flush=True)


def find_tools():
    tools = {}
    for name in ("iverilog", "vvp"):
        path = shutil.which(name)
        if path is None:
            say(f"{name} not found on PATH")
            return None
        tools[name] = path
    version = subprocess.run([tools["iverilog"], "-V"], capture_output=True, text=True, timeout=60).stdout
    match = re.search(r"Icarus Verilog version (\d+)\.", version)
    if match is None or int(match.group(1)) < 13:
        say(f"Icarus Verilog 13 or later is needed, found: {version.splitlines()[0] if version else 'no version'}")
        return None
    say(version.splitlines()[0])
    return tools


def design_files():
    try:
        return json.loads((ROOT / "designs/lin_top.json").read_text())["files"]
    except (OSError, ValueError, KeyError) as error:
        say(f"cannot read the file list of designs/lin_top.json: {error}")
        return None


def shown(path):
    path = Path(path)
    return path.relative_to(ROOT) if path.is_relative_to(ROOT) else path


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


def simulate(tools, design, bench, work, timeout, live=False):
    """Compile and run the bench; return the verdict of each check, or None when the run itself failed."""
    work.mkdir(parents=True, exist_ok=True)
    missing = [path for path in design + bench if not (ROOT / path).is_file()]
    if missing:
        say(f"missing files: {' '.join(missing)}")
        return None

    # Compile
    image = work / "sim.vvp"
    image.unlink(missing_ok=True)
    compile_log = []
    command = [tools["iverilog"], "-g2012", "-s", BENCH_TOP, "-o", str(image)] + design + bench
    say(f"compiling {len(design)} design files in {shown(work)}")
    code, expired = run_with_timeout(command, timeout, compile_log.append)
    (work / "compile.log").write_text("\n".join(compile_log) + "\n")
    if expired or code != 0 or not image.is_file():
        for line in compile_log[-20:]:
            print(line)
        say("compilation " + ("timed out" if expired else f"failed with exit code {code}"))
        return None

    # Run and read every line
    verdicts = {}
    unparsed = []
    finished = []
    sim_log = []

    def on_line(line):
        sim_log.append(line)
        for kind, pattern in LINE_FORMATS:
            match = pattern.match(line)
            if match is None:
                continue
            if kind == "check":
                verdicts[match.group(1)] = match.group(2) == "PASS"
            if kind == "finish":
                finished.append(line)
            print(line, flush=True)
            return
        unparsed.append(line)
        print(f"unparsed: {line}", flush=True)

    say("simulating")
    command = [tools["vvp"], "-n", str(image)]

    # Line-buffer vvp for a long run, which otherwise holds its lines back until the end
    if live and shutil.which("stdbuf"):
        command = [shutil.which("stdbuf"), "-oL"] + command
    code, expired = run_with_timeout(command, timeout, on_line)
    (work / "sim.log").write_text("\n".join(sim_log) + "\n")
    if expired:
        say(f"simulation timed out after {timeout} s")
        return None
    if code != 0:
        say(f"simulation crashed with exit code {code}")
        return None
    if unparsed:
        say(f"{len(unparsed)} lines of the simulation could not be read")
        return None
    if not finished:
        say("simulation ended without $finish")
        return None
    for name in CHECKS:
        if name not in verdicts:
            say(f"check {name} not reported")
            verdicts[name] = False
    return verdicts


def copy_design(rtl_files, work, variant):
    """Copy the design files for Icarus, with the self-test variant if asked; return the copies, or None."""
    copies = []
    varied = False
    for path in rtl_files:
        if not (ROOT / path).is_file():
            say(f"missing design file {path}")
            return None
        target = work / path
        target.parent.mkdir(parents=True, exist_ok=True)
        text = (ROOT / path).read_text()

        # Drop concurrent assertions, which Icarus 13 cannot parse
        text = PROPERTY_BLOCK.sub("", text)
        text = ASSERT_PROPERTY.sub("", text)
        if LEFT_ASSERTION.search(text):
            say(f"{path} holds an assertion form that this script cannot remove")
            return None

        if variant and Path(path).as_posix().endswith(VARIANT_FILE):
            if text.count(VARIANT_FROM) != 1:
                say(f"the self-test variant no longer matches {path}")
                return None
            text = text.replace(VARIANT_FROM, VARIANT_TO)
            varied = True
        target.write_text(text)
        copies.append(str(target.relative_to(ROOT)))
    if variant and not varied:
        say(f"no design file ends in {VARIANT_FILE} for the self-test variant")
        return None
    return copies


def cell_models(netlists, models, work):
    """Write models of every kit cell in the netlists, one copy of the RVT models a flavour; return the files."""
    used = set()
    for path in netlists:
        used |= set(KIT_MASTER.findall(path.read_text()))
    flavours = [flavour for flavour in FLAVOURS if any(used_flavour == flavour for _, used_flavour in used)]
    kit_files = sorted(KIT_MODELS.glob("asap7sc7p5t_*_RVT_*.v"))
    if not kit_files:
        say(f"no RVT cell models in {KIT_MODELS}")
        return None
    say(f"{len(used)} kit cells in the netlists, flavours {' '.join(flavours)}")

    # Rename the modules for each flavour. The project's own ICGx4 model replaces the kit's, to match the RTL run.
    cells = work / "cells"
    cells.mkdir(parents=True, exist_ok=True)
    gate_text = (models / "ICGx4_ASAP7_75t_R.v").read_text()
    files = []
    defined = set()
    for flavour in flavours:
        for kit_file in kit_files:
            text = KIT_CLOCK_GATE.sub("", kit_file.read_text())
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
            target = cells / kit_file.name.replace("_RVT_", f"_{FLAVOURS[flavour]}_")
            target.write_text(text)
            files.append(target)
            defined |= set(re.findall(r"^module (\w+)", text, re.M))
        target = cells / f"ICGx4_ASAP7_75t_{flavour}.v"
        target.write_text(gate_text.replace("module ICGx4_ASAP7_75t_R", f"module ICGx4_ASAP7_75t_{flavour}"))
        files.append(target)
        defined.add(f"ICGx4_ASAP7_75t_{flavour}")

    # Give taps, fillers and decaps empty modules
    physical = []
    missing = []
    for base, flavour in sorted(used):
        name = f"{base}_ASAP7_75t_{flavour}"
        if name in defined:
            continue
        if PHYSICAL_CELL.match(base):
            physical.append(name)
        else:
            missing.append(name)
    if missing:
        say(f"no model for {len(missing)} cells: {' '.join(missing)}")
        return None
    if physical:
        target = cells / "physical.v"
        target.write_text("".join(f"module {name};\nendmodule\n" for name in physical))
        files.append(target)
        say(f"empty modules for {' '.join(physical)}")
    return [str(path) for path in files]


def tie_flop(netlist, work):
    """Copy the netlist with the self-test flop's D taken from its own QN; return the copy, or None."""
    text = netlist.read_text()
    statements = list(FLOP_STATEMENT.finditer(text))
    if len(statements) != 1:
        say(f"{len(statements)} instances of {VARIANT_FLOP} in {netlist}, expected one")
        return None
    statement = statements[0]
    pins = statement.group(2)
    data = list(re.finditer(r"\.D\(([^()]*)\)", pins))
    output = re.findall(r"\.QN\(([^()]*)\)", pins)
    if len(data) != 1 or len(output) != 1 or not output[0].strip():
        say(f"cannot find the D and QN nets of {statement.group(1)}")
        return None
    start = statement.start(2) + data[0].start(1)
    end = statement.start(2) + data[0].end(1)
    work.mkdir(parents=True, exist_ok=True)
    copy = work / netlist.name
    copy.write_text(text[:start] + output[0] + text[end:])
    say(f"self-test: {statement.group(1)} takes its D from its own QN ({output[0].strip()})")
    return copy


def check_gates(options, tools):
    """Run the bench on the gate netlists, and on the self-test variant if asked; return the pass and fail counts."""
    netlist = Path(options.netlist).absolute()
    tile_netlist = Path(options.tile_netlist).absolute() if options.tile_netlist else ROOT / TILE_NETLIST
    bench = Path(options.bench).absolute() if options.bench else ROOT / BENCH_FILE
    models = bench.parent / "models"
    sram = models / "fakeram_256x128.sv"
    out = ROOT / options.out / "gate"

    # Check the inputs
    if tools is None:
        return 0, 1
    missing = [path for path in (netlist, tile_netlist, bench, sram, models / "ICGx4_ASAP7_75t_R.v") if not path.is_file()]
    if missing:
        say(f"missing files: {' '.join(map(str, missing))}")
        return 0, 1
    for path, module in ((netlist, "lin_top"), (tile_netlist, "lin_tile")):
        if not re.search(rf"^module {module}\b", path.read_text(), re.M):
            say(f"{path} holds no module {module}")
            return 0, 1
    say(f"top netlist {netlist}")
    say(f"tile netlist {tile_netlist}")
    say(f"bench {shown(bench)}")
    cells = cell_models([netlist, tile_netlist], models, out)
    if cells is None:
        return 0, 1

    # Check the netlist as it stands
    passed = 0
    failed = 0
    start = time.monotonic()
    verdicts = simulate(tools, cells + [str(tile_netlist), str(netlist)], [str(sram), str(bench)], out / "design",
                        options.timeout, live=True)
    say(f"netlist run took {time.monotonic() - start:.0f} s")
    if verdicts is None:
        failed += 1
    else:
        for name in CHECKS:
            say(f"{name}: {'passed' if verdicts[name] else 'FAILED'}")
        passed += sum(1 for name in CHECKS if verdicts[name])
        failed += sum(1 for name in CHECKS if not verdicts[name])

    # Check that the variant fails
    if options.self_test:
        start = time.monotonic()
        variant_work = out / "self_test"
        copy = tie_flop(netlist, variant_work / "netlist")
        verdicts = None
        if copy is not None:
            verdicts = simulate(tools, cells + [str(tile_netlist), str(copy)], [str(sram), str(bench)], variant_work,
                                options.timeout, live=True)
        say(f"variant run took {time.monotonic() - start:.0f} s")
        if verdicts is not None and not all(verdicts.values()):
            say("self-test: the variant fails, as it must")
            passed += 1
        else:
            say("self-test: FAILED, the variant was not caught")
            failed += 1
    return passed, failed


def main():
    parser = argparse.ArgumentParser(description="Four-state reset check of lin_top in Icarus Verilog.")
    parser.add_argument("--out", default="build/reset_x", help="scratch folder, relative to the repository")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each compile and each simulation")
    parser.add_argument("--self-test", action="store_true",
                        help="also run a copy of the RTL whose output fill counter has no reset, which must fail")
    parser.add_argument("--netlist",
                        help="gate netlist of lin_top, which is then checked instead of the RTL; with --self-test, "
                             f"a copy in which {VARIANT_FLOP} of the output takes its D from its own QN must fail")
    parser.add_argument("--tile-netlist", help=f"gate netlist of lin_tile (default: {TILE_NETLIST})")
    parser.add_argument("--bench", help=f"bench file, with the models in its models folder (default: {BENCH_FILE})")
    options = parser.parse_args()
    if not options.netlist and (options.tile_netlist or options.bench):
        parser.error("--tile-netlist and --bench need --netlist")

    # Check a gate netlist
    if options.netlist:
        passed, failed = check_gates(options, find_tools())
        print(f"{passed} passed, {failed} failed", flush=True)
        return 1 if failed or not passed else 0

    passed = 0
    failed = 0
    out = ROOT / options.out
    tools = find_tools()
    rtl_files = design_files() if tools else None
    if rtl_files is None:
        tools = None

    # Check the design as it stands
    if tools is None:
        failed += 1
    else:
        copies = copy_design(rtl_files, out / "design", False)
        verdicts = simulate(tools, copies, BENCH_FILES, out / "design", options.timeout) if copies else None
        if verdicts is None:
            failed += 1
        else:
            for name in CHECKS:
                say(f"{name}: {'passed' if verdicts[name] else 'FAILED'}")
            passed += sum(1 for name in CHECKS if verdicts[name])
            failed += sum(1 for name in CHECKS if not verdicts[name])

    # Check that the variant fails
    if options.self_test and tools is not None:
        variant_work = out / "self_test"
        say(f"self-test: {VARIANT_FILE} without the fill counter reset")
        copies = copy_design(rtl_files, variant_work, True)
        verdicts = simulate(tools, copies, BENCH_FILES, variant_work, options.timeout) if copies else None
        if verdicts is not None and not all(verdicts.values()):
            say("self-test: the variant fails, as it must")
            passed += 1
        else:
            say("self-test: FAILED, the variant was not caught")
            failed += 1

    print(f"{passed} passed, {failed} failed", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
