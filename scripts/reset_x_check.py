#!/usr/bin/env python3
# Reset X check of lin_top in Icarus Verilog

import argparse
import json
import re
import shutil
import subprocess
import sys
import threading
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH_TOP = "lin_top_reset_x_tb"
BENCH_FILES = ["tb/models/fakeram_256x128.sv", "tb/models/ICGx4_ASAP7_75t_R.v", "tb/lin_top_reset_x_tb.sv"]
CHECKS = ["power_up", "core_reset", "ring_reset"]

# Variant for the self-test: the fill counter of the output valid loses its reset
VARIANT_FILE = "rtl/lin_output.sv"
VARIANT_FROM = "    if (!reset_n) begin\n      fill_count <= '0;\n    end else if ("
VARIANT_TO = "    if ("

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


def simulate(tools, rtl_files, work, timeout):
    """Compile and run the bench; return the verdict of each check, or None when the run itself failed."""
    work.mkdir(parents=True, exist_ok=True)
    missing = [path for path in rtl_files + BENCH_FILES if not (ROOT / path).is_file()]
    if missing:
        say(f"missing files: {' '.join(missing)}")
        return None

    # Compile
    image = work / "sim.vvp"
    image.unlink(missing_ok=True)
    compile_log = []
    command = [tools["iverilog"], "-g2012", "-s", BENCH_TOP, "-o", str(image)] + rtl_files + BENCH_FILES
    say(f"compiling {len(rtl_files)} design files in {work.relative_to(ROOT)}")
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
    code, expired = run_with_timeout([tools["vvp"], "-n", str(image)], timeout, on_line)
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

        if variant and path == VARIANT_FILE:
            if text.count(VARIANT_FROM) != 1:
                say(f"the self-test variant no longer matches {VARIANT_FILE}")
                return None
            text = text.replace(VARIANT_FROM, VARIANT_TO)
        target.write_text(text)
        copies.append(str(target.relative_to(ROOT)))
    return copies


def main():
    parser = argparse.ArgumentParser(description="Four-state reset check of lin_top in Icarus Verilog.")
    parser.add_argument("--out", default="build/reset_x", help="scratch folder, relative to the repository")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each compile and each simulation")
    parser.add_argument("--self-test", action="store_true",
                        help="also run a copy of the RTL whose output fill counter has no reset, which must fail")
    options = parser.parse_args()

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
        verdicts = simulate(tools, copies, out / "design", options.timeout) if copies else None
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
        verdicts = simulate(tools, copies, variant_work, options.timeout) if copies else None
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
