#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import hashlib
import io
import os
import re
import subprocess
import sys
import tkinter

PIPE_PORT = re.compile(r"^pipe(\d+)_(.+)$")
BUS_BIT = re.compile(r"^(.*)\[(\d+)\]$")
PATTERN_QUAD = re.compile(r"^pipe(\d+)_")

# DEF orientation: the offset of a pin shape's centre from its placement point.
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class ViewError(Exception):
    pass


def split_bit(name):
    match = BUS_BIT.match(name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


# LAYOUT
# Only the header and the PINS section are read.
def read_def_pins(path):
    units = None
    die = None
    design = None
    statements = []
    digest = hashlib.sha256()
    inside = False
    text = ""
    with open(path) as stream:
        for line in stream:
            if inside:
                if line.startswith("END PINS"):
                    break
                digest.update(line.encode())
                text += line
                if ";" in line:
                    statements.append(text)
                    text = ""
            elif line.startswith("DESIGN "):
                design = line.split()[1]
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [int(v) for v in re.findall(r"-?\d+", line)]
                if len(values) != 4:
                    raise ViewError(f"{path}: a DIEAREA of {len(values) // 2} points, where a rectangle was expected")
                die = values
            elif line.startswith("PINS "):
                inside = True
        else:
            raise ViewError(f"{path}: no PINS section, or no END PINS")
    if units is None or die is None or design is None:
        raise ViewError(f"{path}: no DESIGN, UNITS or DIEAREA line before the pins")

    pins = []
    for statement in statements:
        pin = parse_pin(statement, units, path)
        if pin:
            pins.append(pin)
    die = tuple(v / units for v in die)
    return {"design": design, "die": die, "pins": pins, "digest": digest.hexdigest()}


def parse_pin(statement, units, path):
    head = re.match(r"\s*-\s+(\S+)", statement)
    if not head:
        raise ViewError(f"{path}: a pin statement without a name: {statement.strip()[:80]}")
    name = head.group(1)
    direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
    use = re.search(r"\+\s+USE\s+(\w+)", statement)
    if use and use.group(1) in ("POWER", "GROUND"):
        return None
    shape = re.search(r"\+\s+LAYER\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
    place = re.search(r"\+\s+(FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
    if not direction:
        raise ViewError(f"{path}: pin {name} has no DIRECTION")
    pin = {"name": name, "direction": direction.group(1).lower(), "layer": None}
    if shape and place:
        x0, y0, x1, y1 = (int(v) for v in shape.groups()[1:])
        orientation = place.group(4)
        if orientation not in ORIENTATIONS:
            raise ViewError(f"{path}: pin {name} has orientation {orientation}")
        turn = ORIENTATIONS[orientation]
        corners = [turn(x0, y0), turn(x1, y1)]
        px, py = int(place.group(2)), int(place.group(3))
        xs = sorted(px + c[0] for c in corners)
        ys = sorted(py + c[1] for c in corners)
        pin.update(layer=shape.group(1), box=tuple(v / units for v in (xs[0], ys[0], xs[1], ys[1])),
                   x=(xs[0] + xs[1]) / 2 / units, y=(ys[0] + ys[1]) / 2 / units)
    return pin


# CONSTRAINTS
class Constraints:

    READ = ("create_clock", "create_generated_clock", "set_clock_uncertainty", "set_input_delay",
            "set_output_delay", "set_multicycle_path", "set_max_delay", "set_min_delay", "set_false_path",
            "set_driving_cell", "set_load", "set_case_analysis", "set_timing_derate", "set_propagated_clock",
            "get_ports", "get_clocks", "all_clocks", "all_inputs", "all_outputs", "get_cells", "get_pins",
            "get_nets", "get_lib_cells", "get_name", "get_full_name", "source", "at_mean_arrival",
            "mean_clock_arrival")

    def __init__(self, ports, folder):
        self.ports = ports
        self.folder = os.path.realpath(folder)
        self.clocks = {}
        self.delays = []
        self.exceptions = []
        self.electrical = []
        self.unread_files = []
        self.netlist_queries = 0
        self.quads_named = set()
        self.errors = []
        self.tcl = tkinter.Tcl()
        self.tcl.eval("rename source ::tcl_source")
        # As in the timer, a bus bit such as [*] or [3] in a bare word stands for itself.
        self.tcl.eval(r"""proc unknown {args} {
          if {[llength $args] == 1 && [regexp {^(\*|[0-9]+|[0-9]+:[0-9]+)$} [lindex $args 0]]} {
            return "\[[lindex $args 0]\]"
          }
          error "invalid command name \"[lindex $args 0]\""
        }""")
        for command in self.READ:
            self.tcl.createcommand(command, getattr(self, "cmd_" + command))

    def load(self, path):
        try:
            self.tcl.call("source", path)
        except Exception as error:
            self.errors.append(f"{path}: {error}")

    # Objects travel through Tcl as 'port:NAME' and 'clock:NAME'.
    def objects(self, values, kind=None):
        found = []
        for value in values:
            for item in self.tcl.splitlist(value):
                tag, _, name = item.partition(":")
                if tag not in ("port", "clock", "cell", "pin", "net", "lib_cell") or not name:
                    if kind == "clock":
                        tag, name = "clock", item
                    else:
                        raise tkinter.TclError(f"'{item}' is no object of the design")
                if kind and tag != kind:
                    raise tkinter.TclError(f"'{item}' is a {tag}, where a {kind} was expected")
                found.append((tag, name))
        return found

    def options(self, args, flags, valued):
        found = {}
        rest = []
        index = 0
        while index < len(args):
            word = args[index]
            if word in flags:
                found[word] = True
            elif word in valued:
                if index + 1 >= len(args):
                    raise tkinter.TclError(f"option {word} has no value")
                index += 1
                found[word] = args[index]
            elif word.startswith("-") and not re.match(r"^-\d", word):
                raise tkinter.TclError(f"option {word} is not read by the PHY view")
            else:
                rest.append(word)
            index += 1
        return found, rest

    def match_ports(self, pattern):
        quad = PATTERN_QUAD.match(pattern)
        if quad:
            self.quads_named.add(int(quad.group(1)))
        # Brackets are bus bits, never character sets.
        parts = (re.escape(part).replace(r"\?", ".") for part in pattern.split("*"))
        expression = re.compile("^" + ".*".join(parts) + "$")
        return [name for name in self.ports if expression.match(name)]

    def cmd_get_ports(self, *args):
        found, rest = self.options(args, ("-quiet", "-regexp", "-nocase"), ("-filter",))
        if "-regexp" in found or "-nocase" in found:
            raise tkinter.TclError("get_ports: -regexp and -nocase are not read by the PHY view")
        names = []
        for value in rest:
            for pattern in self.tcl.splitlist(value):
                matched = self.match_ports(pattern)
                if not matched and "-quiet" not in found:
                    self.errors.append(f"get_ports {pattern}: no port of the DEF matches")
                names.extend(matched)
        if "-filter" in found:
            filter_match = re.match(r"^\s*direction\s*==\s*(input|output|inout)\s*$", found["-filter"])
            if not filter_match:
                raise tkinter.TclError(f"get_ports: filter '{found['-filter']}' is not read by the PHY view")
            names = [n for n in names if self.ports[n] == filter_match.group(1)]
        return tuple("port:" + n for n in dict.fromkeys(names))

    def cmd_all_inputs(self, *args):
        found, _ = self.options(args, ("-no_clocks",), ())
        clock_ports = {p for clock in self.clocks.values() for p in clock["ports"]} if "-no_clocks" in found else set()
        return tuple("port:" + n for n, d in self.ports.items() if d == "input" and n not in clock_ports)

    def cmd_all_outputs(self, *args):
        return tuple("port:" + n for n, d in self.ports.items() if d == "output")

    def cmd_get_clocks(self, *args):
        found, rest = self.options(args, ("-quiet",), ())
        names = []
        for value in rest:
            for pattern in self.tcl.splitlist(value):
                matched = [n for n in self.clocks if fnmatch.fnmatchcase(n, pattern)]
                if not matched and "-quiet" not in found:
                    self.errors.append(f"get_clocks {pattern}: no clock of that name")
                names.extend(matched)
        return tuple("clock:" + n for n in names)

    def cmd_all_clocks(self, *args):
        return tuple("clock:" + n for n in self.clocks)

    # The view has no netlist: cells, pins and nets are never found.
    def cmd_get_cells(self, *args):
        self.netlist_queries += 1
        return ()

    cmd_get_pins = cmd_get_cells
    cmd_get_nets = cmd_get_cells

    def cmd_get_lib_cells(self, *args):
        return ()

    def cmd_get_name(self, value):
        return self.objects([value])[0][1]

    cmd_get_full_name = cmd_get_name

    def cmd_source(self, path):
        here = self.tcl.eval("info script")
        full = os.path.realpath(os.path.join(os.path.dirname(here), path) if here and not os.path.isabs(path) else path)
        if os.path.commonpath([full, self.folder]) != self.folder:
            self.unread_files.append(path)
            return ""
        return self.tcl.call("::tcl_source", full)

    # Port budgets against the mean clock arrival read before the clock tree, where
    # they reduce to the clock alone.
    def cmd_at_mean_arrival(self, clock):
        return ("-clock", clock)

    def cmd_mean_clock_arrival(self, *args):
        return "0.0"

    def cmd_create_clock(self, *args):
        found, rest = self.options(args, ("-add",), ("-name", "-period", "-waveform"))
        ports = [n for _, n in self.objects(rest, "port")]
        name = found.get("-name") or (ports[0] if ports else None)
        if name is None or "-period" not in found:
            raise tkinter.TclError("create_clock: no name or no period")
        period = float(found["-period"])
        self.clocks[name] = {"name": name, "kind": "clock", "period": period, "ports": ports,
                             "waveform": found.get("-waveform"), "uncertainty": {}}

    def cmd_create_generated_clock(self, *args):
        found, rest = self.options(args, ("-add", "-invert", "-combinational"),
                                   ("-name", "-source", "-master_clock", "-divide_by", "-multiply_by", "-edges"))
        if "-edges" in found or "-invert" in found:
            raise tkinter.TclError("create_generated_clock: -edges and -invert are not read by the PHY view")
        ports = [n for _, n in self.objects(rest, "port")]
        sources = [n for _, n in self.objects([found.get("-source", "")], "port")]
        name = found.get("-name") or (ports[0] if ports else None)
        master = found.get("-master_clock")
        if master is None:
            masters = [c for c in self.clocks.values() if set(sources) & set(c["ports"])]
            master = masters[0]["name"] if len(masters) == 1 else None
        if name is None or master not in self.clocks or len(sources) != 1:
            self.errors.append(f"create_generated_clock {name}: no single source port and master clock")
            return
        master_period = self.clocks[master]["period"]
        divide = int(found.get("-divide_by", 1))
        multiply = int(found.get("-multiply_by", 1))
        self.clocks[name] = {"name": name, "kind": "generated", "period": master_period * divide / multiply,
                             "ports": ports, "source": sources[0], "master": master, "divide": divide,
                             "multiply": multiply, "uncertainty": {}}

    def cmd_set_clock_uncertainty(self, *args):
        found, rest = self.options(args, ("-setup", "-hold"), ("-from", "-to", "-rise_from", "-fall_from"))
        if any(k in found for k in ("-from", "-to", "-rise_from", "-fall_from")):
            raise tkinter.TclError("set_clock_uncertainty between clocks is not read by the PHY view")
        value = float(rest[0])
        for _, name in self.objects(rest[1:], "clock"):
            if name not in self.clocks:
                continue
            for side in ("setup", "hold"):
                if f"-{side}" in found or ("-setup" not in found and "-hold" not in found):
                    self.clocks[name]["uncertainty"][side] = value

    def io_delay(self, kind, args):
        found, rest = self.options(args, ("-max", "-min", "-add_delay", "-clock_fall", "-rise", "-fall",
                                          "-network_latency_included", "-source_latency_included"),
                                   ("-clock", "-reference_pin"))
        value = float(rest[0])
        ports = [n for _, n in self.objects(rest[1:], "port")]
        sides = [s for s in ("max", "min") if f"-{s}" in found] or ["max", "min"]
        flags = sorted(k for k in found if k in ("-clock_fall", "-rise", "-fall", "-reference_pin",
                                                 "-network_latency_included", "-source_latency_included"))
        clock = found.get("-clock")
        if clock is not None:
            clock = self.objects([clock], "clock")[0][1]
            if clock not in self.clocks:
                self.errors.append(f"set_{kind}_delay -clock {clock}: no clock of that name")
        for side in sides:
            self.delays.append({"kind": kind, "clock": clock, "side": side, "value": value,
                                "ports": ports, "flags": flags})

    def cmd_set_input_delay(self, *args):
        self.io_delay("input", args)

    def cmd_set_output_delay(self, *args):
        self.io_delay("output", args)

    def exception(self, command, args):
        found, rest = self.options(args, ("-setup", "-hold", "-start", "-end", "-ignore_clock_latency"),
                                   ("-from", "-to", "-through"))
        ends = {}
        for key in ("-from", "-to", "-through"):
            if key in found:
                ends[key] = self.objects([found[key]])
        self.exceptions.append({"command": command, "options": sorted(k for k in found if k not in ends),
                                "value": rest[0] if rest else None, "ends": ends})

    def cmd_set_multicycle_path(self, *args):
        self.exception("set_multicycle_path", args)

    def cmd_set_max_delay(self, *args):
        self.exception("set_max_delay", args)

    def cmd_set_min_delay(self, *args):
        self.exception("set_min_delay", args)

    def cmd_set_false_path(self, *args):
        self.exception("set_false_path", args)

    def cmd_set_driving_cell(self, *args):
        found, rest = self.options(args, (), ("-lib_cell", "-pin"))
        self.electrical.append({"kind": "driver", "cell": found.get("-lib_cell"), "pin": found.get("-pin"),
                                "ports": [n for _, n in self.objects(rest, "port")]})

    def cmd_set_load(self, *args):
        found, rest = self.options(args, ("-pin_load", "-wire_load"), ())
        self.electrical.append({"kind": "load", "value": float(rest[0]),
                                "ports": [n for _, n in self.objects(rest[1:], "port")]})

    def cmd_set_case_analysis(self, *args):
        return ""

    def cmd_set_timing_derate(self, *args):
        return ""

    def cmd_set_propagated_clock(self, *args):
        return ""


# PHY SIDE
def number(value):
    return f"{value:.6g}"


# Patterns that match exactly the given ports, a whole bus as base[*].
def port_pattern(names, all_names):
    wanted = set(names)
    patterns = []
    buses = {}
    for name in names:
        base, bit = split_bit(name)
        buses.setdefault(base, []).append(name)
    for base, members in buses.items():
        whole = [n for n in all_names if split_bit(n)[0] == base and split_bit(n)[1] is not None]
        if len(members) > 1 and set(whole) <= wanted and len(whole) == len(members):
            patterns.append(f"{base}[*]")
        else:
            patterns.extend(members)
    return patterns


def get_ports(patterns):
    return "[get_ports {" + " ".join(patterns) + "}]"


# Each PIPE port of one quad as the PHY sees it.
def classify(constraints, quad_ports, quad, mode):
    errors = []
    clocks = {}
    forwarded = {}
    for clock in constraints.clocks.values():
        for port in clock["ports"]:
            if port in quad_ports:
                (clocks if clock["kind"] == "clock" else forwarded)[port] = clock
    for port, clock in clocks.items():
        if quad_ports[port] != "input":
            errors.append(f"{mode}: clock {clock['name']} is created on {port}, which is no input of the block")
    for port, clock in forwarded.items():
        if quad_ports[port] != "output":
            errors.append(f"{mode}: {clock['name']} is generated on {port}, which is no output of the block")
        if clock["source"] not in clocks:
            errors.append(f"{mode}: {clock['name']} at {port} is generated from {clock['source']}, "
                          f"which is no clock port of quad {quad}")
    forwarded_names = {c["name"] for c in forwarded.values()}

    delays = {}
    for delay in constraints.delays:
        for port in delay["ports"]:
            if port in quad_ports:
                delays.setdefault(port, []).append(delay)

    asynchronous = set()
    for port in quad_ports:
        bounded = any(e["command"] == "set_max_delay" and ("port", port) in e["ends"].get("-from", [])
                      for e in constraints.exceptions)
        unheld = any(e["command"] == "set_false_path" and "-hold" in e["options"]
                     and ("port", port) in e["ends"].get("-from", []) for e in constraints.exceptions)
        if bounded and unheld and port not in delays:
            asynchronous.add(port)

    rows = []
    faults = {}
    for port in sorted(quad_ports):
        direction = quad_ports[port]
        if port in clocks:
            rows.append({"port": port, "role": "clock", "clock": clocks[port]})
            continue
        if port in forwarded:
            rows.append({"port": port, "role": "forwarded", "clock": forwarded[port]})
            continue
        if port in asynchronous:
            rows.append({"port": port, "role": "asynchronous"})
            continue
        found = delays.get(port, [])
        kinds = {d["kind"] for d in found}
        references = {d["clock"] for d in found}
        flags = sorted({f for d in found for f in d["flags"]})
        sides = {d["side"]: d["value"] for d in found}
        if not found:
            fault = "no input or output delay, no clock and no asynchronous input"
        elif kinds != {"input" if direction == "input" else "output"}:
            fault = f"an {'/'.join(sorted(kinds))} delay on an {direction} of the block"
        elif len(references) != 1 or None in references:
            fault = "delays against no clock or several"
        elif flags:
            fault = f"delays with {', '.join(flags)}, which the PHY view does not turn round"
        elif next(iter(references)) not in forwarded_names:
            fault = f"delays against {next(iter(references))}, which is no forwarded clock of quad {quad}"
        elif set(sides) != {"max", "min"}:
            fault = f"no {'max' if 'max' not in sides else 'min'} delay"
        else:
            rows.append({"port": port, "role": "data", "direction": direction,
                         "clock": constraints.clocks[references.pop()], "max": sides["max"], "min": sides["min"]})
            continue
        faults.setdefault(fault, []).append(port)
    for fault, ports in faults.items():
        listed = ", ".join(ports[:4]) + (f" and {len(ports) - 4} more" if len(ports) > 4 else "")
        errors.append(f"{mode}: quad {quad}, {len(ports)} of its ports with {fault}: {listed}")

    # An exception on a forwarded clock would move the window the PHY sees.
    for exception in constraints.exceptions:
        named = {n for values in exception["ends"].values() for tag, n in values if tag == "clock"}
        if named & forwarded_names:
            errors.append(f"{mode}: {exception['command']} names {', '.join(sorted(named & forwarded_names))}, "
                          "which the PHY view does not carry over")
    return rows, errors


def sdc_text(mode, sources, layout, quads, constraints, all_names):
    lines = [
        f"# PIPE interface of {layout['design']} from the PHY's side, mode {mode}.",
        f"# Written by scripts/phy_view.py from {', '.join(sources)} and the DEF of {layout['design']}.",
        "# Ports keep the block's names. The PHY drives the block's inputs and reads its outputs.",
        "# Every window is at the block's pins, against the forwarded clock at its pin, so wires",
        "# between the PHY's pins and the block's come out of the PHY's share. Times in ps.",
        "set_units -time ps",
    ]
    notes = []
    for quad, rows in quads:
        lines += ["", f"# QUAD {quad}"]
        for row in rows:
            if row["role"] == "clock":
                clock = row["clock"]
                lines.append(f"create_clock -name {clock['name']} -period {number(clock['period'])} "
                             f"{get_ports([row['port']])}")
                lines += uncertainty_lines(clock)
        for row in rows:
            if row["role"] == "forwarded":
                clock = row["clock"]
                if clock["multiply"] == 1:
                    ratio = f"-divide_by {clock['divide']}"
                else:
                    ratio = f"-multiply_by {clock['multiply']}"
                lines.append(f"create_generated_clock -name {clock['name']} -source {get_ports([clock['source']])} "
                             f"-master_clock {clock['master']} {ratio} {get_ports([row['port']])}")
                lines += uncertainty_lines(clock)
        groups = {}
        for row in rows:
            if row["role"] == "data":
                key = (row["direction"], row["clock"]["name"], row["max"], row["min"], row["clock"]["period"])
                groups.setdefault(key, []).append(row["port"])
        for (direction, clock, late, early, period), ports in sorted(groups.items()):
            patterns = port_pattern(ports, all_names)
            # An input of the block is a PHY output, and the reverse.
            if direction == "input":
                lines.append(f"# {len(ports)} PHY outputs change no sooner than {number(early)} ps and settle "
                             f"within {number(late)} ps after {clock} rises at the pin")
                command = "set_output_delay"
            else:
                lines.append(f"# {len(ports)} PHY inputs are valid from {number(late)} ps before to "
                             f"{number(0.0 - early)} ps after {clock} rises at the pin")
                command = "set_input_delay"
            lines.append(f"{command} -clock {clock} -max {number(period - late)} {get_ports(patterns)}")
            lines.append(f"{command} -clock {clock} -min {number(0.0 - early)} {get_ports(patterns)}")
        for row in rows:
            if row["role"] == "asynchronous":
                lines.append(f"# {row['port']} is asynchronous at the block and released through its synchronizers")
                lines.append(f"set_false_path -to {get_ports([row['port']])}")

    for item in constraints.electrical:
        pipe = [p for p in item["ports"] if PIPE_PORT.match(p)]
        if not pipe:
            continue
        if item["kind"] == "driver":
            notes.append(f"The block is timed with each of its {len(pipe)} PIPE inputs driven by "
                         f"{item['cell']} (pin {item['pin']}).")
        else:
            notes.append(f"The block is timed with {number(item['value'])} fF at each of its {len(pipe)} PIPE outputs.")
    multicycles = {}
    for exception in constraints.exceptions:
        ends = [n for values in exception["ends"].values() for tag, n in values if tag == "port" and PIPE_PORT.match(n)]
        if ends and exception["command"] == "set_multicycle_path":
            clocks = [n for values in exception["ends"].values() for tag, n in values if tag == "clock"]
            key = (" ".join(exception["options"]), exception["value"], len(ends))
            multicycles.setdefault(key, []).extend(clocks)
    for (options, value, count), clocks in multicycles.items():
        notes.append(f"set_multicycle_path {options} {value}, from the {count} PIPE ports of a quad to its clock "
                     f"({', '.join(clocks)}), stays inside the block, which captures those ports on that clock.")
    for unread in constraints.unread_files:
        notes.append(f"Not read: {unread}, outside the constraints folder.")
    if constraints.netlist_queries:
        notes.append(f"{constraints.netlist_queries} queries of cells, pins or nets found nothing, "
                     "since the view reads no netlist.")
    if notes:
        lines += ["", "# NOTES"] + [f"# {note}" for note in notes]
    return "\n".join(lines) + "\n"


def uncertainty_lines(clock):
    return [f"set_clock_uncertainty -{side} {number(value)} [get_clocks {clock['name']}]"
            for side, value in sorted(clock["uncertainty"].items(), reverse=True)]


# The PHY's ports, for reading the view into a timer.
def shell_text(module, pins):
    buses = {}
    for pin in pins:
        base, bit = split_bit(pin["name"])
        buses.setdefault(base, {"direction": pin["direction"], "bits": []})["bits"].append(bit)
    lines = [f"module {module} ("]
    declarations = []
    for base, bus in buses.items():
        direction = "output" if bus["direction"] == "input" else "input"
        bits = [b for b in bus["bits"] if b is not None]
        width = f"[{max(bits)}:{min(bits)}] " if bits else ""
        declarations.append(f"  {direction} {width}{base}")
    lines.append(",\n".join(declarations))
    lines += [");", "endmodule"]
    return "\n".join(lines) + "\n"


def check_with_timer(command, liberty, shell, module, sdc, save):
    stem = os.path.splitext(os.path.basename(sdc))[0]
    script = save(f"{stem}_read.tcl", f"read_liberty {liberty}\nread_verilog {shell}\nlink_design {module}\n"
                  f"read_sdc -echo {sdc}\nreport_clock_properties\nputs \"PHY VIEW READ\"\n")
    try:
        result = subprocess.run([command, "-no_splash", "-exit", script], capture_output=True, text=True, timeout=300)
    except (OSError, subprocess.TimeoutExpired) as error:
        return [f"{sdc}: the timer did not run ({error})"]
    log = save(f"{stem}_read.log", result.stdout + result.stderr)
    errors = []
    # A generated clock on an input port has no path from its master inside the PHY's
    # netlist, so the timer warns (1062) and starts it at the pin, which is intended.
    for line in (result.stdout + result.stderr).splitlines():
        if re.search(r"\b(Error|Warning)\b", line) and "1062" not in line and "STA-1212" not in line:
            errors.append(f"{sdc}: {line.strip()}")
    if result.returncode != 0 or "PHY VIEW READ" not in result.stdout:
        errors.append(f"{sdc}: the timer stopped (exit {result.returncode}), see {log}")
    return errors


# PIN TABLES
def lane_of(name, widths, lanes):
    base, bit = split_bit(name)
    width = widths[base]
    if bit is None or width % lanes:
        return None
    return bit // (width // lanes)


# A port with its bits in lane i, such as pipe<k>_tx_data[64i+63:64i].
def generic(name, widths, lanes):
    base, _ = split_bit(name)
    base = PIPE_PORT.sub(r"pipe<k>_\2", base)
    width = widths[split_bit(name)[0]]
    if split_bit(name)[1] is None:
        return base
    if width % lanes:
        return f"{base}[{width - 1}:0]"
    per_lane = width // lanes
    if per_lane == 1:
        return f"{base}[i]"
    return f"{base}[{per_lane}i+{per_lane - 1}:{per_lane}i]"


def pin_tables(layout, quads, lanes):
    die = layout["die"]
    errors = []
    widths = {}
    for pin in layout["pins"]:
        base, _ = split_bit(pin["name"])
        widths[base] = widths.get(base, 0) + 1

    rows = []
    for quad, pins in quads:
        for pin in pins:
            if pin["layer"] is None:
                errors.append(f"{pin['name']} is not placed")
                continue
            if abs(pin["box"][0] - die[0]) > 1e-6:
                errors.append(f"{pin['name']} is not on the west edge (x {pin['box'][0]:.3f} um)")
        placed = sorted((p for p in pins if p["layer"] is not None), key=lambda p: -p["y"])
        for order, pin in enumerate(placed):
            lane = lane_of(pin["name"], widths, lanes)
            rows.append({"quad": quad, "order": order, "port": pin["name"],
                         "phy_direction": "output" if pin["direction"] == "input" else "input",
                         "group": "shared" if lane is None else f"lane {lane}", "layer": pin["layer"],
                         "x_um": f"{pin['x']:.3f}", "y_um": f"{pin['y']:.3f}",
                         "width_um": round(pin["box"][2] - pin["box"][0], 3),
                         "height_um": round(pin["box"][3] - pin["box"][1], 3)})

    # Pins of one quad run in an order that every other quad repeats.
    reference = None
    for quad, pins in quads:
        names = [PIPE_PORT.sub(r"\2", r["port"]) for r in rows if r["quad"] == quad]
        if reference is None:
            reference = (quad, names)
        elif names != reference[1]:
            errors.append(f"quad {quad}: its PIPE pins are not those of quad {reference[0]} in the same order")
    return rows, widths, errors


def summary(rows, widths, lanes, layout):
    lines = [
        "PIPE pins of the top",
        "====================",
        "",
        f"Written by ``scripts/phy_view.py`` (``make phy-view``) from the DEF of ``{layout['design']}``,",
        f"whose pins section has the SHA-256 digest ``{layout['digest'][:16]}``. The same target writes",
        "every pin with its position into ``pipe_pins.csv`` in its output folder.",
        "",
    ]
    layers = sorted({r["layer"] for r in rows})
    sizes = sorted({(r["width_um"], r["height_um"]) for r in rows})
    shapes = " or ".join(f"{w:.3f} by {h:.3f} um" for w, h in sizes)
    die = layout["die"]
    lines += [f"Every PIPE pin is a {shapes} shape on {', '.join(layers)} at the west edge (x = {die[0]:.3f} um).",
              f"The die is {die[2] - die[0]:.3f} by {die[3] - die[1]:.3f} um, and y counts from its south edge.", ""]

    lines += [".. list-table:: Pins by quad and group, north to south", "   :header-rows: 1", "",
              "   * - quad", "     - group", "     - pins", "     - northmost pin", "     - y (um)",
              "     - southmost pin", "     - y (um)", "     - closest pitch (um)"]
    groups = {}
    for row in rows:
        groups.setdefault((row["quad"], row["group"]), []).append(row)
    ordered = sorted(groups.items(), key=lambda item: (item[0][0], -float(item[1][0]["y_um"])))
    for (quad, group), members in ordered:
        ys = [float(r["y_um"]) for r in members]
        pitch = min((a - b for a, b in zip(ys, ys[1:])), default=0.0)
        lines += [f"   * - {quad}", f"     - {group}", f"     - {len(members)}",
                  f"     - ``{members[0]['port']}``", f"     - {ys[0]:.3f}",
                  f"     - ``{members[-1]['port']}``", f"     - {ys[-1]:.3f}", f"     - {pitch:.3f}"]
    lines.append("")

    # Order within a group, as runs of one bus.
    def runs(members):
        found = []
        for row in members:
            key = generic(row["port"], widths, lanes)
            if found and found[-1][0] == key:
                found[-1][1] += 1
            else:
                found.append([key, 1])
        return found

    first_quad = rows[0]["quad"]
    lane_runs = None
    same = True
    for (quad, group), members in ordered:
        if group == "shared":
            continue
        found = [k for k, _ in runs(members)]
        if lane_runs is None:
            lane_runs = runs(members)
        elif found != [k for k, _ in lane_runs]:
            same = False
    shared = runs(groups[(first_quad, "shared")]) if (first_quad, "shared") in groups else []
    scope = "every lane group of every quad" if same else f"lane 0 of quad {first_quad} (other lane groups differ)"
    lines += [f".. list-table:: Order within a lane group (lane i), north to south, in {scope}",
              "   :header-rows: 1", "", "   * - ports", "     - pins", "     - PHY direction"]
    directions = {PIPE_PORT.sub(r"pipe<k>_\2", split_bit(r["port"])[0]): r["phy_direction"] for r in rows}
    for key, count in lane_runs or []:
        lines += [f"   * - ``{key}``", f"     - {count}", f"     - {directions[key.split('[')[0]]}"]
    lines += ["", ".. list-table:: Order within the shared group, north to south", "   :header-rows: 1", "",
              "   * - ports", "     - pins", "     - PHY direction"]
    for key, count in shared:
        lines += [f"   * - ``{key}``", f"     - {count}", f"     - {directions[key.split('[')[0]]}"]
    # Bits of one bus within a group, north to south.
    falling = rising = 0
    for members in groups.values():
        previous = {}
        for row in members:
            base, bit = split_bit(row["port"])
            if bit is not None and base in previous:
                if bit < previous[base]:
                    falling += 1
                else:
                    rising += 1
            previous[base] = bit
    if rising == 0:
        lines += ["", "Within a group, the bits of a bus run from the most significant in the north to the least",
                  "significant in the south."]
    elif falling == 0:
        lines += ["", "Within a group, the bits of a bus run from the least significant in the north to the most",
                  "significant in the south."]
    else:
        lines += ["", f"Within a group, the bits of a bus run in no single order ({falling} steps down and {rising} up",
                  "from north to south)."]
    lines.append("")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="the routed DEF of the top")
    parser.add_argument("--constraints", required=True, help="the folder of the project's constraints")
    parser.add_argument("--level", default="lsp_top")
    parser.add_argument("--modes", nargs="+", default=["high", "low"])
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--out", required=True)
    parser.add_argument("--timer", help="a timer that reads the view back (OpenSTA's sta)")
    parser.add_argument("--liberty", help="a Liberty file for the timer, in the view's time unit")
    args = parser.parse_args()

    try:
        layout = read_def_pins(args.def_path)
    except (OSError, ViewError) as error:
        print(f"PHY view: {error}")
        return 1
    ports = {p["name"]: p["direction"] for p in layout["pins"]}
    os.makedirs(args.out, exist_ok=True)

    errors = []
    views = []
    for mode in args.modes:
        sdc = os.path.join(args.constraints, f"{args.level}_{mode}.sdc")
        if not os.path.isfile(sdc):
            errors.append(f"{mode}: no constraints {sdc}")
            continue
        constraints = Constraints(ports, args.constraints)
        constraints.load(sdc)
        errors += [f"{mode}: {e}" for e in constraints.errors]
        views.append((mode, sdc, constraints))

    pipe_pins = {}
    for pin in layout["pins"]:
        match = PIPE_PORT.match(pin["name"])
        if match:
            pipe_pins.setdefault(int(match.group(1)), []).append(pin)
    named = set().union(*(c.quads_named for _, _, c in views)) if views else set()
    counts = {quad: len(pipe_pins.get(quad, [])) for quad in sorted(named | set(pipe_pins))}
    for quad, count in counts.items():
        if count == 0:
            present = ", ".join(f"quad {q} {n}" for q, n in counts.items() if n)
            errors.append(f"quad {quad}: the constraints name its PIPE ports and the DEF has none of them ({present})")
    if not pipe_pins:
        errors.append(f"{args.def_path}: no PIPE pin")
    quads = sorted(pipe_pins.items())

    rows, widths, pin_errors = pin_tables(layout, quads, args.lanes)
    errors += pin_errors

    # Every file goes into the output folder by its bare name. Files of an earlier run
    # are removed first, so that a failed run leaves no view behind.
    for name in os.listdir(args.out):
        if name.startswith(f"{args.level}_phy_") or name.startswith("pipe_pins."):
            os.remove(os.path.join(args.out, name))

    def save(name, text):
        if os.path.basename(name) != name:
            raise ViewError(f"output name {name} is not a bare file name")
        path = os.path.join(args.out, name)
        with open(path, "w", newline="") as stream:
            stream.write(text)
        return path

    written = []
    for mode, sdc, constraints in views:
        if constraints.errors:
            continue
        classified = []
        for quad, pins in quads:
            quad_ports = {p["name"]: p["direction"] for p in pins}
            quad_rows, quad_errors = classify(constraints, quad_ports, quad, mode)
            errors += quad_errors
            classified.append((quad, quad_rows))
        sources = [os.path.relpath(sdc)] + [os.path.relpath(os.path.join(args.constraints, f))
                                            for f in sorted(os.listdir(args.constraints))
                                            if f.startswith(args.level) and f.endswith(".tcl")]
        written.append((f"{args.level}_phy_{mode}.sdc", sdc_text(mode, sources, layout, classified, constraints,
                                                                  list(ports))))

    all_pipe = [p for _, pins in quads for p in pins]
    if errors:
        written = []
    else:
        written = [save(name, text) for name, text in written]
        shell = save(f"{args.level}_phy_ports.v", shell_text(f"{args.level}_phy", all_pipe))
        table = io.StringIO()
        columns = ["quad", "order", "port", "phy_direction", "group", "layer", "x_um", "y_um", "width_um", "height_um"]
        writer = csv.DictWriter(table, fieldnames=columns, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
        save("pipe_pins.csv", table.getvalue())
        save("pipe_pins.rst", summary(rows, widths, args.lanes, layout))

    if args.timer and not errors:
        if not args.liberty or not os.path.isfile(args.liberty):
            errors.append(f"no Liberty file {args.liberty} for the timer")
        else:
            for path in written:
                errors += check_with_timer(args.timer, args.liberty, shell, f"{args.level}_phy", path, save)

    for error in dict.fromkeys(errors):
        print(f"FAIL {error}")
    per_quad = ", ".join(f"quad {q} {len(p)}" for q, p in quads)
    read_back = "not read back by a timer"
    if args.timer and not errors:
        read_back = f"read back by {os.path.basename(args.timer)}"
    print(f"PHY view of {layout['design']}: {len(all_pipe)} PIPE pins ({per_quad}), modes {' '.join(args.modes)}, "
          f"{read_back}; {len(dict.fromkeys(errors))} faults{'' if errors else ', in ' + args.out}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
