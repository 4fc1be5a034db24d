#!/usr/bin/env python3
"""Hand-off checks of lin_top"""

import argparse
import bisect
import hashlib
import importlib.util
import os
import re
import shutil
import sys
import tempfile
import tkinter
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Frozen outline of the top, um
DIE = (262.496, 507.303)
NOTCH = (65.624, 169.101)

CORNERS = ("slow", "typical", "fast")

# Operating point of each corner's Liberty: SS from the specification, TT and
# FF as the kit's libraries give them
OPERATING_POINTS = {"slow": (0.63, 100.0), "typical": (0.70, 25.0), "fast": (0.77, 0.0)}

# Edge of each top port, as the specification places them
EDGES = [
    (r"sample_in(\[\d+\])?|sample_in_valid", "west"),
    (r"sample_out(\[\d+\])?|sample_out_valid", "east"),
    (r"ring_\w+(\[\d+\])?", "north"),
    (r"clk|rst_n|tune_in\[\d+\]|scan_en|scan_in\[\d+\]|scan_out\[\d+\]", "south"),
]

# Pins leave a vertical edge on a horizontal layer and the other way round
EDGE_DIRECTIONS = {"west": "HORIZONTAL", "east": "HORIZONTAL", "north": "VERTICAL", "south": "VERTICAL"}
SIGNAL_LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")
SUPPLY_LAYERS = ("M9",)
METAL_LAYERS = tuple(f"M{index}" for index in range(1, 10))

SDC_LEVELS = ("lin_top", "lin_tile")
MODES = ("func", "shift")

TOLERANCE = 0.0005

# Splits Tcl lists for the SDC records
LISTS = tkinter.Tcl()


class CheckError(Exception):
    pass


def say(text):
    print(f"check_handoff: {text}", flush=True)


# RTL ports

def read_rtl_ports(path, module):
    text = re.sub(r"//[^\n]*", "", Path(path).read_text())
    header = re.search(rf"\bmodule\s+{module}\b.*?\((.*?)\);", text, re.S)
    if not header:
        raise CheckError(f"{path}: no port list of module {module}")
    ports = {}
    for declaration in header.group(1).split(","):
        declaration = " ".join(declaration.split())
        if not declaration:
            continue
        match = re.fullmatch(r"(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", declaration)
        if not match:
            raise CheckError(f"{path}: can't read the port declaration '{declaration}'")
        direction, msb, lsb, name = match.groups()
        ports[name] = (direction, None if msb is None else (int(msb), int(lsb)))
    return ports


def port_bits(ports):
    bits = {}
    for name, (direction, bounds) in ports.items():
        if bounds is None:
            bits[name] = direction
        else:
            for index in range(min(bounds), max(bounds) + 1):
                bits[f"{name}[{index}]"] = direction
    return bits


# Liberty

class Group:
    def __init__(self, kind, name, line):
        self.kind = kind
        self.name = name
        self.line = line
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


LIBERTY_TOKENS = re.compile(r"""
    (?P<space>[ \t\r]+|\\\n)
  | (?P<newline>\n)
  | (?P<open>(?P<group>[\w.]+)\s*\((?P<group_args>[^()]*)\)\s*\{)
  | (?P<close>\})
  | (?P<complex>(?P<complex_name>[\w.]+)\s*\((?P<complex_args>[^()]*)\)\s*;)
  | (?P<simple>(?P<simple_name>[\w.]+)\s*:\s*(?P<value>"[^"]*"|[^;\n]*?)\s*(?:;|(?=\n)))
""", re.X)


def parse_liberty(path):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), Path(path).read_text(), flags=re.S)
    root = Group("file", "", 0)
    stack = [root]
    position = 0
    line = 1
    while position < len(text):
        match = LIBERTY_TOKENS.match(text, position)
        if not match:
            snippet = text[position:position + 40].split("\n")[0]
            raise CheckError(f"{path}:{line}: can't read '{snippet}'")
        if match.group("open"):
            group = Group(match.group("group"), match.group("group_args").strip().strip('"'), line)
            stack[-1].groups.append(group)
            stack.append(group)
        elif match.group("close"):
            if len(stack) == 1:
                raise CheckError(f"{path}:{line}: unmatched closing brace")
            stack.pop()
        elif match.group("complex"):
            stack[-1].attributes.setdefault(match.group("complex_name"), []).append(match.group("complex_args"))
        elif match.group("simple"):
            stack[-1].attributes[match.group("simple_name")] = match.group("value").strip('"')
        line += match.group(0).count("\n")
        position = match.end()
    if len(stack) != 1:
        raise CheckError(f"{path}: {len(stack) - 1} groups left open at the end")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise CheckError(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def numbers(text):
    return [float(value) for value in re.split(r"[,\s\"]+", text) if value]


def liberty_cell(library, name):
    cells = [cell for cell in library.find("cell") if cell.name == name]
    if len(cells) != 1:
        raise CheckError(f"library {library.name} has {len(cells)} cells {name}")
    return cells[0]


def liberty_pins(library, cell):
    types = {group.name: group.attributes for group in library.find("type")}
    pins = {}
    buses = {}
    for pin in cell.find("pin"):
        pins[pin.name] = pin
    for bus in cell.find("bus"):
        bus_type = types.get(bus.attributes.get("bus_type"))
        if bus_type is None:
            raise CheckError(f"bus {bus.name} has no type")
        buses[bus.name] = (int(bus_type["bit_from"]), int(bus_type["bit_to"]), int(bus_type["bit_width"]))
        for pin in bus.find("pin"):
            pins[pin.name] = pin
    return pins, buses


def table_value(group, attribute, templates, index=None):
    tables = [table for table in group.groups if table.kind == attribute]
    if not tables:
        return None
    table = tables[0]
    values = numbers(" ".join(table.attributes.get("values", [])))
    if not values:
        raise CheckError(f"{attribute} at line {table.line} has no values")
    if len(values) == 1 or index is None:
        return max(values)
    axis = table.attributes.get("index_1") or templates.get(table.name, {}).get("index_1")
    if not axis:
        raise CheckError(f"{attribute} at line {table.line} has no index_1")
    axis = numbers(" ".join(axis))
    if len(axis) != len(values):
        raise CheckError(f"{attribute} at line {table.line} has {len(values)} values for {len(axis)} indices")
    place = min(max(bisect.bisect_left(axis, index), 1), len(axis) - 1)
    low, high = axis[place - 1], axis[place]
    return values[place - 1] + (values[place] - values[place - 1]) * (index - low) / (high - low)


# LEF

def parse_lef(path):
    statements = []
    for number, line in enumerate(Path(path).read_text().split("\n"), 1):
        line = line.split("#", 1)[0].strip()
        if line:
            statements.append((number, line))
    macro = None
    context = []
    layer = None
    pin = None

    def fail(number, line):
        raise CheckError(f"{path}:{number}: can't read '{line}'")

    for number, line in statements:
        words = line.rstrip(";").split()
        top = context[-1] if context else None
        if top is None:
            if words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and line.endswith(";"):
                continue
            if words == ["UNITS"]:
                context.append("UNITS")
                continue
            if words[0] == "MACRO" and len(words) == 2 and macro is None:
                macro = {"name": words[1], "size": None, "pins": {}, "obstructions": {}}
                context.append("MACRO")
                continue
            if words == ["END", "LIBRARY"]:
                context.append("DONE")
                continue
            fail(number, line)
        elif top == "UNITS":
            if words == ["END", "UNITS"]:
                context.pop()
            elif words[:2] != ["DATABASE", "MICRONS"]:
                fail(number, line)
        elif top == "MACRO":
            if words[0] in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE") and line.endswith(";"):
                continue
            if words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) == 2:
                pin = {"direction": None, "use": None, "shapes": []}
                if words[1] in macro["pins"]:
                    fail(number, line)
                macro["pins"][words[1]] = pin
                context.append(("PIN", words[1]))
            elif words == ["OBS"]:
                context.append("OBS")
                layer = None
            elif words == ["END", macro["name"]]:
                context.pop()
            else:
                fail(number, line)
        elif isinstance(top, tuple):
            if words[0] == "DIRECTION" and len(words) == 2:
                pin["direction"] = words[1]
            elif words[0] == "USE" and len(words) == 2:
                pin["use"] = words[1]
            elif words[0] in ("SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAPARTIALMETALAREA") and line.endswith(";"):
                continue
            elif words == ["PORT"]:
                context.append("PORT")
                layer = None
            elif words == ["END", top[1]]:
                context.pop()
            else:
                fail(number, line)
        elif top in ("PORT", "OBS"):
            if words[0] == "LAYER" and len(words) == 2 and line.endswith(";"):
                layer = words[1]
            elif words[0] == "RECT" and len(words) == 5 and layer and line.endswith(";"):
                rect = tuple(float(value) for value in words[1:])
                if top == "PORT":
                    pin["shapes"].append((layer, rect))
                else:
                    macro["obstructions"].setdefault(layer, []).append(rect)
            elif words == ["END"]:
                context.pop()
            else:
                fail(number, line)
        else:
            fail(number, line)
    if context != ["DONE"] or macro is None:
        raise CheckError(f"{path}: ends without END LIBRARY after one MACRO")
    return macro


def layer_directions():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set, so the kit's layer directions can't be read")
    path = Path(flow_home) / "platforms/asap7/lef/asap7_tech_1x_201209.lef"
    text = path.read_text()
    directions = {}
    for name, body in re.findall(r"^LAYER\s+(\w+)\s*\n(.*?)^END\s+\1", text, re.S | re.M):
        match = re.search(r"^\s*DIRECTION\s+(\w+)", body, re.M)
        if match:
            directions[name] = match.group(1)
    missing = [name for name in METAL_LAYERS if name not in directions]
    if missing:
        raise CheckError(f"{path}: no direction for {' '.join(missing)}")
    return directions


# SDC, evaluated in Tcl with stand-in commands that record every constraint,
# so that variables, loops and conditions read as the timer reads them. An
# unknown command stops the evaluation and fails the check. There is no
# netlist here, so an object query returns its kind and its patterns, and a
# count of cells that the constraints test for a netlist is not judged.

SDC_STUBS = r"""
proc objects {kind values} { return [list $kind [concat {*}$values]] }
proc get_ports {args} { objects ports $args }
proc get_pins {args} { objects pins $args }
proc get_cells {args} { objects cells $args }
proc get_clocks {args} { objects clocks $args }
proc get_lib_cells {args} { objects lib_cells $args }
proc all_clocks {} { objects clocks * }
proc all_inputs {args} { objects inputs $args }
proc all_outputs {} { objects outputs {} }
proc at_mean_arrival {clock} { list -clock $clock }
proc source {path} { lappend ::sources $path }
foreach command {create_clock set_clock_uncertainty set_timing_derate set_driving_cell set_load
    set_case_analysis set_input_delay set_output_delay set_max_delay set_false_path} {
  proc $command {args} "lappend ::records \[list $command {*}\$args\]"
}
set ::records {}
set ::sources {}
"""


def evaluate_sdc(path, signoff_mode=None):
    interpreter = tkinter.Tcl()
    interpreter.eval(SDC_STUBS)
    interpreter.eval("array unset ::env SIGNOFF_MODE")
    if signoff_mode:
        interpreter.call("set", "::env(SIGNOFF_MODE)", signoff_mode)
    try:
        interpreter.call("set", "::sdc_text", Path(path).read_text())
        interpreter.eval("eval $::sdc_text")
    except tkinter.TclError as error:
        raise CheckError(f"{path}: {error}") from None
    records = [list(interpreter.splitlist(record)) for record in interpreter.splitlist(interpreter.eval("set ::records"))]
    sources = list(interpreter.splitlist(interpreter.eval("set ::sources")))
    return records, sources


def split_options(words, flags):
    options = {}
    rest = []
    index = 0
    while index < len(words):
        word = words[index]
        if word in flags:
            options[word] = True
        elif word.startswith("-") and not re.fullmatch(r"-?[\d.]+", word):
            options[word] = words[index + 1]
            index += 1
        else:
            rest.append(word)
        index += 1
    return options, rest


def objects_of(text):
    kind, *rest = LISTS.splitlist(text)
    return kind, list(LISTS.splitlist(rest[0])) if rest else []


def pattern_matches(pattern, name):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def port_budgets(records, bits):
    """Budgets, periods and uncertainties of the ports from evaluated constraints"""
    clocks = {}
    uncertainty = {}
    budgets = {}
    max_delays = {}
    no_hold = set()
    load = None

    def ports_in(text):
        kind, patterns = objects_of(text)
        if kind != "ports":
            return []
        return [bit for bit in bits if any(pattern_matches(pattern, bit) for pattern in patterns)]

    for command, *words in records:
        if command == "create_clock":
            options, rest = split_options(words, ())
            clocks[options["-name"]] = float(options["-period"])
        elif command == "set_clock_uncertainty":
            options, rest = split_options(words, ("-setup", "-hold"))
            side = "setup" if "-setup" in options else "hold"
            for clock in objects_of(rest[1])[1]:
                uncertainty[(clock, side)] = float(rest[0])
        elif command in ("set_input_delay", "set_output_delay"):
            options, rest = split_options(words, ("-max", "-min"))
            sides = [side for side in ("max", "min") if f"-{side}" in options] or ["max", "min"]
            for bit in ports_in(rest[1]):
                entry = budgets.setdefault(bit, {"clock": options["-clock"], "kind": command[4:-6]})
                if entry["clock"] != options["-clock"]:
                    raise CheckError(f"{bit} has budgets on two clocks")
                for side in sides:
                    entry[side] = float(rest[0])
        elif command == "set_max_delay":
            options, rest = split_options(words, ("-ignore_clock_latency",))
            for bit in ports_in(options.get("-from", "none {}")):
                max_delays[bit] = float(rest[0])
        elif command == "set_false_path":
            options, rest = split_options(words, ("-hold", "-setup"))
            if "-hold" in options:
                no_hold.update(ports_in(options.get("-from", "none {}")))
        elif command == "set_load":
            load = float(words[0])
    for key in list(uncertainty):
        if key[0] == "*":
            for clock in clocks:
                uncertainty.setdefault((clock, key[1]), uncertainty[key])
    return clocks, uncertainty, budgets, max_delays, no_hold, load


def mean_arrivals(path):
    """Mean clock arrivals and reference pins from a stand-alone SDC's header"""
    arrivals = {}
    references = {}
    for line in Path(path).read_text().split("\n"):
        match = re.fullmatch(r"#\s+(\w+)((?:\s+\w+\s+-?[\d.]+){3})\s+reference\s+(\S+)", line)
        if match:
            figures = match.group(2).split()
            arrivals[match.group(1)] = {figures[index]: float(figures[index + 1]) for index in range(0, 6, 2)}
            references[match.group(1)] = match.group(3)
        match = re.fullmatch(r"#\s+(\w+) has no register at a mean arrival in this mode, .*", line)
        if match:
            references[match.group(1)] = None
    if not references:
        raise CheckError(f"{path}: no mean clock arrival in the header")
    for clock, figures in arrivals.items():
        if set(figures) != set(CORNERS):
            raise CheckError(f"{path}: mean arrival of {clock} is not given at {' '.join(CORNERS)}")
    return arrivals, references


# Checks

class Checks:
    def __init__(self, handoff):
        self.handoff = Path(handoff)
        self.results = []
        self.libraries = {}

    def verdict(self, name, ok, detail):
        self.results.append((name, ok, detail))
        say(f"{'pass' if ok else 'FAIL'}  {name}: {detail}")

    def run(self, name, function):
        try:
            function(name)
        except CheckError as error:
            self.verdict(name, False, str(error))
        except (OSError, KeyError, ValueError, IndexError, tkinter.TclError) as error:
            self.verdict(name, False, f"could not run: {type(error).__name__} {error}")

    def path(self, level, name):
        path = self.handoff / level / name
        if not path.is_file() or path.stat().st_size == 0:
            raise CheckError(f"{path} is missing or empty")
        return path

    def all(self):
        self.rtl = port_bits(read_rtl_ports(ROOT / "rtl/lin_top.sv", "lin_top"))
        say(f"rtl/lin_top.sv: {len(self.rtl)} port bits")
        self.run("manifest", self.check_manifest)
        self.run("lef_ports", self.check_lef_ports)
        self.run("lef_outline", self.check_lef_outline)
        self.run("lef_edges", self.check_lef_edges)
        for corner in CORNERS:
            self.run(f"liberty_ports/{corner}", lambda name, corner=corner: self.check_liberty_ports(name, corner))
            self.run(f"liberty_clocks/{corner}", lambda name, corner=corner: self.check_liberty_clocks(name, corner))
            self.run(f"liberty_timing/{corner}", lambda name, corner=corner: self.check_liberty_timing(name, corner))
        for level in SDC_LEVELS:
            for mode in MODES:
                self.run(f"sdc/{level}/{mode}", lambda name, level=level, mode=mode: self.check_sdc(name, level, mode))
        return self.results

    def check_manifest(self, name):
        path = self.path(".", "MANIFEST.toml")
        with open(path, "rb") as file:
            entries = tomllib.load(file).get("file", [])
        listed = {}
        for entry in entries:
            for key in ("path", "level", "corner", "commit", "run", "sha256"):
                if key not in entry:
                    raise CheckError(f"{path}: entry {entry.get('path', '?')} has no {key}")
            listed[entry["path"]] = entry["sha256"]
        present = sorted(str(file.relative_to(self.handoff)) for file in self.handoff.rglob("*")
                         if file.is_file() and file.name != "MANIFEST.toml")
        unlisted = [file for file in present if file not in listed]
        missing = [file for file in listed if file not in present]
        changed = [file for file in present if file in listed and sha256(self.handoff / file) != listed[file]]
        problems = [f"{label}: {' '.join(files[:4])}" for label, files in
                    (("not listed", unlisted), ("listed but missing", missing), ("checksum differs", changed)) if files]
        self.verdict(name, not problems, "; ".join(problems) or f"{len(present)} files, every checksum equal")

    def top_lef(self):
        macro = parse_lef(self.path("lin_top", "lin_top.lef"))
        if macro["name"] != "lin_top":
            raise CheckError(f"the abstract's macro is {macro['name']}")
        return macro

    def check_lef_ports(self, name):
        macro = self.top_lef()
        problems = []
        signals = {pin: data for pin, data in macro["pins"].items() if data["use"] not in ("POWER", "GROUND")}
        for bit, direction in self.rtl.items():
            if bit not in signals:
                problems.append(f"{bit} missing")
            elif signals[bit]["direction"] != direction.upper():
                problems.append(f"{bit} is {signals[bit]['direction']}, not {direction}")
        problems += [f"{pin} is not a port of the RTL" for pin in signals if pin not in self.rtl]
        for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
            pin = macro["pins"].get(supply)
            if not pin or pin["use"] != use:
                problems.append(f"{supply} missing or not {use}")
            elif {layer for layer, rect in pin["shapes"]} - set(SUPPLY_LAYERS) or not pin["shapes"]:
                problems.append(f"{supply} has shapes off {'/'.join(SUPPLY_LAYERS)}")
        self.verdict(name, not problems, "; ".join(problems[:6]) or
                     f"{len(signals)} signal pins equal to the RTL's ports, VDD and VSS on M9")

    def check_lef_outline(self, name):
        macro = self.top_lef()
        width, height = DIE
        notch_x, notch_y = width - NOTCH[0], height - NOTCH[1]
        problems = []
        if not macro["size"] or any(abs(a - b) > TOLERANCE for a, b in zip(macro["size"], DIE)):
            problems.append(f"size {macro['size']} is not {width} x {height}")
        body_area = width * height - NOTCH[0] * NOTCH[1]
        for layer in METAL_LAYERS:
            rects = macro["obstructions"].get(layer, [])
            if not rects:
                problems.append(f"{layer} has no obstruction")
                continue
            inside = all(x0 >= -TOLERANCE and y0 >= -TOLERANCE and x1 <= width + TOLERANCE and y1 <= height + TOLERANCE
                         for x0, y0, x1, y1 in rects)
            in_notch = [rect for rect in rects if rect[2] > notch_x + TOLERANCE and rect[3] > notch_y + TOLERANCE]
            area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in rects)
            if not inside:
                problems.append(f"{layer} obstruction leaves the outline")
            if in_notch:
                problems.append(f"{layer} obstruction {in_notch[0]} enters the notch")
            elif abs(area - body_area) > 0.01:
                problems.append(f"{layer} obstructions cover {area:.3f} um2, not the body's {body_area:.3f} um2")
        self.verdict(name, not problems, "; ".join(problems[:6]) or
                     f"{width} x {height} um, M1 to M9 blocked over the body and free in the "
                     f"{NOTCH[0]} x {NOTCH[1]} um notch at the northeast corner")

    def check_lef_edges(self, name):
        macro = self.top_lef()
        directions = layer_directions()
        width, height = DIE
        notch_x, notch_y = width - NOTCH[0], height - NOTCH[1]
        problems = []
        counts = {}
        for pin, data in macro["pins"].items():
            if data["use"] in ("POWER", "GROUND"):
                continue
            edge = next((edge for pattern, edge in EDGES if re.fullmatch(pattern, pin)), None)
            if edge is None:
                problems.append(f"{pin} has no edge in the specification")
                continue
            if len(data["shapes"]) != 1:
                problems.append(f"{pin} has {len(data['shapes'])} shapes")
                continue
            layer, (x0, y0, x1, y1) = data["shapes"][0]
            touches = {"west": abs(x0) < TOLERANCE, "east": abs(x1 - width) < TOLERANCE and y1 <= notch_y + TOLERANCE,
                       "south": abs(y0) < TOLERANCE, "north": abs(y1 - height) < TOLERANCE and x1 <= notch_x + TOLERANCE}
            if not touches[edge]:
                problems.append(f"{pin} at ({x0}, {y0}) is not on the {edge} edge")
            if layer not in SIGNAL_LAYERS or directions.get(layer) != EDGE_DIRECTIONS[edge]:
                problems.append(f"{pin} on {layer} can't leave the {edge} edge")
            counts[(edge, layer)] = counts.get((edge, layer), 0) + 1
        summary = ", ".join(f"{count} {edge} on {layer}" for (edge, layer), count in sorted(counts.items()))
        self.verdict(name, not problems, "; ".join(problems[:6]) or summary)

    def top_liberty(self, corner):
        if corner not in self.libraries:
            library = parse_liberty(self.path("lin_top", f"lin_top_{corner}.lib"))
            self.libraries[corner] = (library, liberty_cell(library, "lin_top"))
        return self.libraries[corner]

    def check_liberty_ports(self, name, corner):
        library, cell = self.top_liberty(corner)
        pins, buses = liberty_pins(library, cell)
        problems = []
        for bit, direction in self.rtl.items():
            if bit not in pins:
                problems.append(f"{bit} missing")
            elif pins[bit].attributes.get("direction") != direction:
                problems.append(f"{bit} is {pins[bit].attributes.get('direction')}, not {direction}")
        problems += [f"{pin} is not a port of the RTL" for pin in pins if pin not in self.rtl]
        for bus, (bit_from, bit_to, bit_width) in buses.items():
            indices = [int(bit[len(bus) + 1:-1]) for bit in self.rtl if bit.startswith(bus + "[")]
            if not indices or (max(bit_from, bit_to), min(bit_from, bit_to), bit_width) != (max(indices), min(indices), len(indices)):
                problems.append(f"bus {bus} is [{bit_from}:{bit_to}] of {bit_width}, not as the RTL")
        voltage, temperature = OPERATING_POINTS[corner]
        found = (float(library.attributes.get("nom_voltage", "nan")), float(library.attributes.get("nom_temperature", "nan")))
        if found != (voltage, temperature):
            problems.append(f"operating point {found[0]} V {found[1]} C, not {voltage} V {temperature} C")
        self.verdict(name, not problems, "; ".join(problems[:6]) or
                     f"{len(pins)} pins and {len(buses)} buses equal to the RTL's ports, {voltage} V {temperature:g} C")

    def func_budgets(self):
        records, sources = evaluate_sdc(ROOT / "constraints/lin_top.func.sdc", "func")
        return port_budgets(records, self.rtl)

    def check_liberty_clocks(self, name, corner):
        library, cell = self.top_liberty(corner)
        pins, buses = liberty_pins(library, cell)
        clocks = port_budgets(evaluate_sdc(ROOT / "constraints/lin_top.func.sdc", "func")[0], self.rtl)[0]
        arrivals, references = mean_arrivals(self.path("lin_top", "lin_top.func.sdc"))
        problems = []
        marked = sorted(pin for pin, group in pins.items() if group.attributes.get("clock") == "true")
        if marked != sorted(clocks):
            problems.append(f"clock pins {' '.join(marked) or 'none'}, not {' '.join(sorted(clocks))}")
        details = []
        for clock in clocks:
            pin = pins.get(clock)
            if pin is None:
                continue
            tree = {}
            for timing in pin.find("timing"):
                kind = timing.attributes.get("timing_type")
                if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                    tree[kind] = [table_value(timing, table, {}) for table in ("cell_rise", "cell_fall")]
            if len(tree) != 2:
                problems.append(f"{clock} has no insertion delay")
                continue
            if clock not in arrivals:
                problems.append(f"the stand-alone SDC gives no mean arrival of {clock}")
                continue
            mean = arrivals[clock][corner]
            low, high = min(tree["min_clock_tree_path"]), max(tree["max_clock_tree_path"])
            if not low <= mean <= high:
                problems.append(f"{clock} mean arrival {mean} ps lies outside the insertion delay {low:.1f} to {high:.1f} ps")
            details.append(f"{clock} insertion {low:.1f} to {high:.1f} ps, mean {mean} ps")
        self.verdict(name, not problems, "; ".join(problems[:6]) or ", ".join(details))

    def check_liberty_timing(self, name, corner):
        library, cell = self.top_liberty(corner)
        pins, buses = liberty_pins(library, cell)
        templates = {template.name: template.attributes for template in library.find("lu_table_template")}
        clocks, uncertainty, budgets, max_delays, no_hold, load = self.func_budgets()
        arrivals, references = mean_arrivals(self.path("lin_top", "lin_top.func.sdc"))
        if load is None:
            raise CheckError("the constraints set no output load")
        worst = {}
        problems = []
        for bit, budget in sorted(budgets.items()):
            clock = budget["clock"]
            pin = pins.get(bit)
            if pin is None:
                problems.append(f"{bit} missing")
                continue
            arcs = {}
            for timing in pin.find("timing"):
                arcs.setdefault(timing.attributes.get("timing_type"), []).append(timing)
            related = {timing.attributes.get("related_pin") for group in arcs.values() for timing in group}
            if related != {clock}:
                problems.append(f"{bit} is timed from {' '.join(sorted(related)) or 'nothing'}, its budget from {clock}")
                continue
            if clock not in arrivals:
                raise CheckError(f"the stand-alone SDC gives no mean arrival of {clock}")
            # Each view times from the edge at the clock pin, and a budget counts
            # from the mean arrival at the registers after that edge. A reset's
            # bound replaces its period.
            mean = arrivals[clock][corner]
            period = max_delays.get(bit, clocks[clock])
            slacks = {}
            if budget["kind"] == "input":
                setup = [table_value(timing, table, templates) for timing in arcs.get("setup_rising", [])
                         for table in ("rise_constraint", "fall_constraint")]
                hold = [table_value(timing, table, templates) for timing in arcs.get("hold_rising", [])
                        for table in ("rise_constraint", "fall_constraint")]
                setup = [value for value in setup if value is not None]
                hold = [value for value in hold if value is not None]
                if not setup:
                    problems.append(f"{bit} has no setup arc")
                    continue
                slacks["input setup"] = period - uncertainty[(clock, "setup")] - budget["max"] - mean - max(setup)
                if bit not in no_hold:
                    if not hold:
                        problems.append(f"{bit} has no hold arc")
                        continue
                    slacks["input hold"] = mean + budget["min"] - max(hold) - uncertainty[(clock, "hold")]
            else:
                delays = [table_value(timing, table, templates, load) for timing in arcs.get("rising_edge", [])
                          for table in ("cell_rise", "cell_fall")]
                delays = [value for value in delays if value is not None]
                if not delays:
                    problems.append(f"{bit} has no clock-to-output arc")
                    continue
                # The output arcs are the late ones only, so output hold is not checked
                slacks["output setup"] = period + mean - uncertainty[(clock, "setup")] - budget["max"] - max(delays)
            for kind, slack in slacks.items():
                key = (kind, clock)
                if key not in worst or slack < worst[key][0]:
                    worst[key] = (slack, bit)
                if slack < 0:
                    problems.append(f"{kind} of {bit} misses its budget by {-slack:.1f} ps")
        unbudgeted = sorted(bit for bit in self.rtl if bit not in budgets and bit not in clocks)
        summary = ", ".join(f"{kind} {clock} {slack:+.1f} ps ({bit})" for (kind, clock), (slack, bit) in sorted(worst.items()))
        if len(problems) > 6:
            problems = problems[:6] + [f"and {len(problems) - 6} more"]
        self.verdict(name, not problems, "; ".join(problems) or
                     f"worst {summary}; no budget in the sign-off mode: {' '.join(unbudgeted) or 'none'}")

    def check_sdc(self, name, level, mode):
        path = self.path(level, f"{level}.{mode}.sdc")
        text = path.read_text()
        problems = []
        for outside in ("source ", "::env(", "/opt/signoff", "at_mean_arrival", "mean_clock_arrival", "::clock_port_driver"):
            if outside in text:
                problems.append(f"still needs '{outside.strip()}'")
        if not re.search(r"^# Generated by .*\n# .*Don't edit\.", text, re.M):
            problems.append("no generated-file header")
        records, sources = evaluate_sdc(path)
        committed, committed_sources = evaluate_sdc(ROOT / f"constraints/{level}.{mode}.sdc", mode)
        arrivals, references = mean_arrivals(path)
        stripped = []
        referenced = 0
        for record in records:
            if record[0] in ("set_input_delay", "set_output_delay"):
                options, rest = split_options(record[1:], ("-max", "-min"))
                if options.get("-clock") not in references:
                    problems.append(f"{record[0]} {record[-1]} counts from {options.get('-clock')}, which the header doesn't give")
                elif "-reference_pin" not in options:
                    if references[options["-clock"]] is not None:
                        problems.append(f"{record[0]} {record[-1]} has no reference pin")
                else:
                    kind, pins = objects_of(options["-reference_pin"])
                    if kind != "pins" or pins != [references.get(options["-clock"])]:
                        problems.append(f"{record[0]} {record[-1]} refers to {pins}, not the header's register")
                    referenced += 1
                    index = record.index("-reference_pin")
                    record = record[:index] + record[index + 2:]
            stripped.append(record)
        if sources:
            problems.append(f"sources {' '.join(sources)}")
        if stripped != committed:
            difference = next(((a, b) for a, b in zip(stripped, committed) if a != b), (len(stripped), len(committed)))
            problems.append(f"differs from constraints/{level}.{mode}.sdc as sign-off reads it, first at {difference}")
        origins = " and ".join(f"{clock} at {pin if pin else 'its pin'}" for clock, pin in references.items())
        self.verdict(name, not problems, "; ".join(problems[:6]) or
                     f"{len(records)} constraints equal to the committed ones, {referenced} budgets from {origins}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def summary(results):
    failed = [name for name, ok, detail in results if not ok]
    say(f"{len(results) - len(failed)} passed, {len(failed)} failed")
    return failed


# Self-test on bad copies of the views

def self_test(handoff):
    spec = importlib.util.spec_from_file_location("handoff_faults", ROOT / "tests/cases/handoff_faults.py")
    faults = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(faults)
    handoff = Path(handoff)
    for level in ("lin_top", "lin_tile"):
        if not (handoff / level).is_dir():
            raise CheckError(f"{handoff / level} is missing")

    def copy(target):
        for source in handoff.rglob("*"):
            if source.is_file():
                destination = target / source.relative_to(handoff)
                destination.parent.mkdir(parents=True, exist_ok=True)
                if source.stat().st_size > 5_000_000:
                    destination.symlink_to(source.resolve())
                else:
                    shutil.copyfile(source, destination)

    with tempfile.TemporaryDirectory(prefix="check_handoff_") as work:
        work = Path(work)
        say("== clean copy")
        clean_dir = work / "clean"
        copy(clean_dir)
        clean = {name: ok for name, ok, detail in Checks(clean_dir).all()}
        failures = []
        for fault in faults.FAULTS:
            say(f"== fault {fault.name}: {fault.description}")
            target = work / fault.name
            copy(target)
            fault.apply(target)
            results = {name: ok for name, ok, detail in Checks(target).all()}
            hit = sorted(name for name in results if name.startswith(fault.fails) and not results[name])
            if not any(clean.get(name) for name in hit):
                failures.append(fault.name)
                if not hit:
                    say(f"fault {fault.name}: {fault.fails} did not fail")
                else:
                    say(f"fault {fault.name}: {' '.join(hit)} failed on the clean copy too, so the fault proves nothing")
            else:
                say(f"fault {fault.name}: caught by {' '.join(hit)}")
    say(f"self-test: {len(faults.FAULTS) - len(failures)} of {len(faults.FAULTS)} faults caught")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", default=ROOT / "build/handoff", type=Path)
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if not arguments.handoff.is_dir():
        say(f"{arguments.handoff} is missing; make handoff writes it")
        say("HANDOFF CHECK FAIL")
        return 1
    try:
        if arguments.self_test:
            failed = self_test(arguments.handoff)
            say("HANDOFF SELF-TEST " + ("FAIL" if failed else "PASS"))
        else:
            say(f"checking {arguments.handoff}")
            failed = summary(Checks(arguments.handoff).all())
            say("HANDOFF CHECK " + ("FAIL" if failed else "PASS"))
    except CheckError as error:
        say(str(error))
        say("HANDOFF CHECK FAIL")
        return 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
