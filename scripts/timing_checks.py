#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from pathlib import Path

CORNERS = ("SS", "FF")
SKEW_LIMIT_PS = 60.0
CROSS_LEVEL_SKEW_LIMIT_PS = 120.0
INSERTION_LIMIT_PS = {"core_clk": 650.0, "pclk": 450.0}
SLVT_LIMIT_PCT = 35.0


class CheckError(Exception):
    pass


def read_table(path, columns):
    """Rows of a tab-separated file whose header must hold the given columns."""
    if not path.is_file():
        raise CheckError(f"missing {path}")
    lines = path.read_text().splitlines()
    if not lines:
        raise CheckError(f"empty {path}")
    header = lines[0].split("\t")
    if header[: len(columns)] != list(columns):
        raise CheckError(f"{path}: header {header} is not {list(columns)}")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise CheckError(f"{path}:{number}: {len(fields)} fields, expected {len(header)}")
        rows.append(dict(zip(header, fields)))
    return rows


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise CheckError(f"{where}: '{text}' is not a number") from None


def session(folder, mode, corner):
    """The folder of a finished session and its run time."""
    path = folder / f"{mode}_{corner}"
    end = path / "end.txt"
    if not end.is_file():
        raise CheckError(f"session {mode} at {corner} did not finish: no {end}")
    match = re.search(r"complete in ([0-9.]+) s", end.read_text())
    if not match:
        raise CheckError(f"{end}: no completion line")
    return path, float(match.group(1))


def part_of(pin, design):
    match = re.match(r"(u_quad\d+)/", pin)
    return match.group(1) if match else design


def domain_of(clock):
    """Domain and quad index of a clock: generated clocks join their source's domain."""
    if clock == "core_clk":
        return "core_clk"
    match = re.fullmatch(r"(max_pclk|pclk_div2_?|pclk_fwd|pclk)(\d*)", clock)
    if match:
        return "pclk" + match.group(2)
    return clock


def insertion_limit(domain):
    return INSERTION_LIMIT_PS.get(re.sub(r"\d+$", "", domain))


def emit(lines, out):
    text = "\n".join(lines) + "\n"
    if out:
        Path(out).parent.mkdir(parents=True, exist_ok=True)
        Path(out).write_text(text)
    print(text, end="")


# FLAT TIMING

def endpoint_kind(pin):
    return re.sub(r"\[\d+\]", "[*]", pin)


def quad_exceptions(path, mode, quads):
    """Pins of each exception that the quad's constraints give, by copy, and the copies that differ."""
    rows = read_table(path / "quad_exceptions.tsv", ("quad", "mode", "exception", "pins"))
    if not rows:
        raise CheckError(f"{path}/quad_exceptions.tsv lists no exception")
    counts = {}
    for row in rows:
        if row["mode"] != mode:
            raise CheckError(f"{path}/quad_exceptions.tsv: mode {row['mode']} in a {mode} session")
        pins = number(row["pins"], f"{path}/quad_exceptions.tsv {row['quad']} {row['exception']}")
        counts.setdefault(row["exception"], {})[row["quad"]] = int(pins)
    problems = []
    for exception, pins in counts.items():
        values = [pins.get(quad, 0) for quad in quads]
        if min(values) == 0 or len(set(values)) > 1:
            problems.append(f"{mode} exception {exception} differs between copies ("
                            + ", ".join(f"{quad} {value}" for quad, value in zip(quads, values)) + ")")
    return counts, problems


def quad_case(path, mode, quads):
    """Test pins of the copies whose case value is not the one the quad's constraints give."""
    rows = read_table(path / "quad_case.tsv", ("quad", "pin", "expected", "found"))
    found = {row["quad"] for row in rows}
    missing = [quad for quad in quads if quad not in found]
    if missing:
        raise CheckError(f"{path}/quad_case.tsv: no test pin of {' '.join(missing)}")
    return [f"{mode} {row['quad']}/{row['pin']} at {row['found']}, its own constraints give {row['expected']}"
            for row in rows if row["found"] != row["expected"]]


def flat(args):
    folder = Path(args.dir)
    lines = [f"flat timing of {folder.name}: setup at SS, hold at FF, slack in ps"]
    lines += [f"note: {note}" for note in args.note]
    failures = []
    times = []
    lines.append(f"{'mode':6} {'group':14} {'setup wns':>10} {'tns':>10} {'ends':>5}"
                 f" {'hold wns':>10} {'tns':>10} {'ends':>5}")
    crossings = []
    exceptions = {}
    kinds = {}
    for mode in args.modes:
        results = {}
        for corner, check in zip(CORNERS, ("setup", "hold")):
            path, seconds = session(folder, mode, corner)
            times.append((mode, corner, seconds))
            rows = read_table(path / "failing.tsv", ("slack_ps", "start_clock", "end_clock", "startpoint", "endpoint"))
            for row in rows:
                slack = number(row["slack_ps"], f"{path}/failing.tsv")
                kind = kinds.setdefault((mode, check, endpoint_kind(row["endpoint"])), [0, slack, row])
                kind[0] += 1
                if slack < kind[1]:
                    kind[1:] = [slack, row]
            rows = read_table(path / "slack.tsv", ("check", "group", "wns_ps", "tns_ps", "failing"))
            if not rows:
                raise CheckError(f"{path}/slack.tsv lists no path group")
            for row in rows:
                if row["check"] != check:
                    raise CheckError(f"{path}/slack.tsv: {row['check']} check at {corner}")
                results.setdefault(row["group"], {})[check] = row
                if row["wns_ps"] != "none":
                    wns = number(row["wns_ps"], f"{path}/slack.tsv {row['group']}")
                    if wns < 0:
                        failures.append(f"{mode} {check} {row['group']} {wns:.1f} ps")
            if args.quads:
                rows = read_table(path / "crossing.tsv",
                                  ("quad", "slack_ps", "start_clock", "end_clock", "startpoint", "endpoint"))
                found = {row["quad"] for row in rows}
                for quad in args.quads:
                    if quad not in found:
                        raise CheckError(f"{path}/crossing.tsv: no path through {quad}")
                for row in rows:
                    crossings.append((number(row["slack_ps"], f"{path}/crossing.tsv"), mode, check, row))
                counts, problems = quad_exceptions(path, mode, args.quads)
                exceptions[mode] = counts
                failures += problems + quad_case(path, mode, args.quads)
        for group, checks in results.items():
            cells = []
            for check in ("setup", "hold"):
                row = checks.get(check)
                if row is None:
                    raise CheckError(f"{mode}: group {group} has no {check} line")
                cells += [row["wns_ps"], row["tns_ps"], row["failing"]]
            if cells[0] == cells[3] == "none":
                continue
            lines.append(f"{mode:6} {group:14} {cells[0]:>10} {cells[1]:>10} {cells[2]:>5}"
                         f" {cells[3]:>10} {cells[4]:>10} {cells[5]:>5}")
    if args.quads:
        lines.append("")
        lines.append("worst paths through a quad boundary, by mode and check")
        for mode in args.modes:
            for check in ("setup", "hold"):
                chosen = sorted((item for item in crossings if item[1] == mode and item[2] == check),
                                key=lambda item: item[0])[: args.paths]
                for slack, _, _, row in chosen:
                    lines.append(f"{mode:6} {check:5} {slack:8.1f} {row['start_clock']}>{row['end_clock']}"
                                 f" {row['startpoint']} -> {row['endpoint']}")
    if args.quads:
        lines.append("")
        lines.append("exceptions of the quad's own constraints, pins on each copy (" + " ".join(args.quads) + ")")
        for mode in args.modes:
            for exception, pins in exceptions.get(mode, {}).items():
                lines.append(f"{mode:6} {exception:22} " + " ".join(f"{pins.get(quad, 0):7d}" for quad in args.quads))
    lines.append("")
    lines.append("failing endpoints by kind, worst first, bit and lane indices starred"
                 " (clock-gating checks are judged by the clock report)")
    if not kinds:
        lines.append("none")
    for mode in args.modes:
        for check in ("setup", "hold"):
            chosen = sorted(((key[2], value) for key, value in kinds.items() if key[:2] == (mode, check)),
                            key=lambda item: item[1][1])
            for kind, (count, slack, row) in chosen[: args.kinds]:
                lines.append(f"{mode:6} {check:5} {slack:8.1f} {count:5d}  {row['startpoint']} -> {kind}")
            if len(chosen) > args.kinds:
                lines.append(f"{mode:6} {check:5} and {len(chosen) - args.kinds} more kinds")
    lines.append("")
    lines.append("session times: " + ", ".join(f"{mode} {corner} {seconds:.0f} s" for mode, corner, seconds in times))
    if failures:
        lines.append(f"FAIL: {len(failures)} failure(s): " + "; ".join(failures))
    else:
        lines.append("PASS: no negative slack, and every copy constrained as the quad alone")
    emit(lines, args.out)
    return 1 if failures else 0


# CLOCK TREES AND GATING CHECKS

def owned_sinks(rows, exclude):
    """Pins of each clock; a pin that several clocks reach counts with the one that reaches fewest."""
    pins = {}
    ports = []
    for row in rows:
        if row["clock"] == "port":
            ports.append(row)
            continue
        cell = row["pin"].rsplit("/", 1)[0]
        if any(fnmatch.fnmatchcase(cell, pattern) for pattern in exclude):
            continue
        if row["arrival_ps"] == "-":
            continue
        pins.setdefault(row["clock"], {})[row["pin"]] = number(row["arrival_ps"], row["pin"])
    taken = set()
    owned = {}
    for clock in sorted(pins, key=lambda name: len(pins[name])):
        owned[clock] = {pin: time for pin, time in pins[clock].items() if pin not in taken}
        taken.update(owned[clock])
    return owned, ports


def clocks(args):
    folder = Path(args.dir)
    limits = (f"skew {SKEW_LIMIT_PS:.0f} ps per clock and level, core_clk {CROSS_LEVEL_SKEW_LIMIT_PS:.0f} ps"
              f" across levels, insertion pclk {INSERTION_LIMIT_PS['pclk']:.0f} / core_clk"
              f" {INSERTION_LIMIT_PS['core_clk']:.0f} ps")
    lines = [f"clock trees of {folder.name}: {limits}"]
    lines += [f"note: {note}" for note in args.note]
    lines.append(f"{'mode':5} {'corner':6} {'level':9} {'clock':12} {'sinks':>6} {'first':>7} {'last':>7}"
                 f" {'skew':>6} {'limit':>6}  result")
    gating_lines = [f"clock-gating checks of {folder.name}, slack in ps",
                    f"{'mode':5} {'corner':6} {'gate':58} {'pin':7} {'clock':12} {'setup':>8} {'hold':>8}  driver"]
    failures = []
    gate_worst = {}
    for mode in args.modes:
        for corner in CORNERS:
            path, _ = session(folder, mode, corner)
            rows = read_table(path / "sinks.tsv", ("clock", "pin", "arrival_ps"))
            owned, ports = owned_sinks(rows, args.exclude)
            if not owned:
                raise CheckError(f"{path}/sinks.tsv: no clocked register")
            if "core_clk" not in owned:
                raise CheckError(f"{path}/sinks.tsv: no core_clk register")
            groups = {}
            for clock, pins in owned.items():
                if clock == "scan_clk":
                    continue
                for pin, time in pins.items():
                    groups.setdefault((part_of(pin, folder.name), clock), []).append(time)
            if args.quads:
                core = [time for pin, time in owned["core_clk"].items()]
                groups[("levels", "core_clk")] = core
            for (part, clock), times in sorted(groups.items()):
                first, last = min(times), max(times)
                skew = last - first
                limit = CROSS_LEVEL_SKEW_LIMIT_PS if part == "levels" else SKEW_LIMIT_PS
                result = []
                if skew > limit:
                    result.append("skew over")
                    failures.append(f"{mode} {corner} {part} {clock} skew {skew:.1f} ps")
                insertion = insertion_limit(domain_of(clock))
                if insertion is not None and last > insertion:
                    result.append(f"insertion over {insertion:.0f}")
                    failures.append(f"{mode} {corner} {part} {clock} insertion {last:.1f} ps")
                lines.append(f"{mode:5} {corner:6} {part:9} {clock:12} {len(times):6d} {first:7.1f} {last:7.1f}"
                             f" {skew:6.1f} {limit:6.0f}  {' '.join(result) or 'ok'}")
            for row in ports:
                lines.append(f"{mode:5} {corner:6} {'port':9} {row['pin']:12} {'':6} {'':7}"
                             f" {number(row['arrival_ps'], row['pin']):7.1f}")

            rows = read_table(path / "gating.tsv", ("gate", "pin", "clock", "setup_ps", "hold_ps", "driver"))
            if not rows:
                raise CheckError(f"{path}/gating.tsv lists no gate")
            listed = {row["gate"] for row in rows}
            cells = read_table(path / "clock_cells.tsv", ("cell", "ref"))
            if not cells:
                raise CheckError(f"{path}/clock_cells.tsv lists no cell on a clock")
            for cell in cells:
                if cell["cell"].rsplit("/", 1)[0] not in listed:
                    failures.append(f"{mode} {corner} {cell['cell']} ({cell['ref']}) passes a clock"
                                    f" and is not in the gate list")
            for row in rows:
                gate = row["gate"]
                kind = re.sub(r"\[\d+\]", "[*]", re.sub(r"^u_quad\d+/", "u_quad*/", gate))
                worst = gate_worst.setdefault((mode, corner, kind), [0, float("inf"), float("inf"), ""])
                worst[0] += 1
                if row["clock"] == "missing":
                    failures.append(f"{mode} {corner} gate {gate} not in the netlist")
                    worst[3] = "missing"
                elif row["clock"] == "none":
                    if row["pin"] == "-":
                        failures.append(f"{mode} {corner} gate {gate} has no gating check")
                        worst[3] = "no check"
                    else:
                        worst[3] = f"no check, held {row['pin']}"
                elif row["driver"].endswith("/GCLK"):
                    # The other branch's gated clock, which the timer takes for a gating signal.
                    worst[3] = f"{row['pin']} from a gated clock, not judged"
                else:
                    for index, column in ((1, "setup_ps"), (2, "hold_ps")):
                        if row[column] == "-":
                            continue
                        slack = number(row[column], f"{path}/gating.tsv {gate}")
                        worst[index] = min(worst[index], slack)
                        if slack < 0:
                            failures.append(f"{mode} {corner} gate {gate}/{row['pin']} {column[:-3]} {slack:.1f} ps")
                gating_lines.append(f"{mode:5} {corner:6} {gate:58} {row['pin']:7} {row['clock']:12}"
                                    f" {row['setup_ps']:>8} {row['hold_ps']:>8}  {row['driver']}")
    lines.append("")
    lines.append("clock-gating checks, worst slack of each gate (every gate in gating_report.txt)")
    lines.append(f"{'mode':5} {'corner':6} {'gate':52} {'count':>5} {'setup':>8} {'hold':>8}")
    for (mode, corner, kind), (count, setup, hold, note) in gate_worst.items():
        setup_text = "-" if setup == float("inf") else f"{setup:.1f}"
        hold_text = "-" if hold == float("inf") else f"{hold:.1f}"
        lines.append(f"{mode:5} {corner:6} {kind:52} {count:5d} {setup_text:>8} {hold_text:>8}  {note}")
    if failures:
        lines.append(f"FAIL: {len(failures)} breach(es): " + "; ".join(failures[:20]))
    else:
        lines.append("PASS: skew, insertion and clock-gating checks within their limits")
    gating_path = Path(args.out).with_name("gating_report.txt") if args.out else None
    if gating_path:
        gating_path.write_text("\n".join(gating_lines) + "\n")
    emit(lines, args.out)
    return 1 if failures else 0


# UTILIZATION AND VT

def vt(args):
    path = Path(args.figures)
    if not path.is_file():
        raise CheckError(f"missing {path}")
    figures = {}
    for line in path.read_text().splitlines():
        match = re.match(r"(.+?)\s{2,}(.+)$", line.strip())
        if match:
            figures[match.group(1)] = match.group(2).split()

    def values(label, count):
        if label not in figures:
            raise CheckError(f"{path}: no line '{label}'")
        fields = figures[label]
        if len(fields) != count:
            raise CheckError(f"{path}: '{label}' has {len(fields)} values, expected {count}")
        return [number(field, f"{path} {label}") for field in fields]

    (core,) = values("core area um2", 1)
    macros, macro_area = values("macros count area", 2)
    fillers, filler_area = values("fill and tap count area", 2)
    logic, logic_area = values("logic cells count area", 2)
    flavours = {flavour: values(f"vt {flavour} count area", 2) for flavour in ("L", "R", "SL", "other")}
    if core <= 0 or logic <= 0:
        raise CheckError(f"{path}: no core area or no logic cell")
    if sum(count for count, _ in flavours.values()) != logic:
        raise CheckError(f"{path}: the Vt counts do not add up to {logic:.0f} cells")

    slvt_count = 100.0 * flavours["SL"][0] / logic
    slvt_area = 100.0 * flavours["SL"][1] / logic_area
    lines = [f"utilization and Vt of {figures.get('layout', ['?'])[0]}"]
    lines.append(f"core area                 {core:12.1f} um2")
    lines.append(f"macros                    {macros:12.0f} cells {macro_area:12.1f} um2")
    lines.append(f"logic cells               {logic:12.0f} cells {logic_area:12.1f} um2")
    lines.append(f"fill and taps             {fillers:12.0f} cells {filler_area:12.1f} um2")
    lines.append(f"utilization, fill and taps  {100.0 * (logic_area + macro_area + filler_area) / core:6.1f} %")
    lines.append(f"utilization, logic          {100.0 * (logic_area + macro_area) / core:6.1f} %")
    if macro_area > 0:
        lines.append(f"logic over the free area    {100.0 * logic_area / (core - macro_area):6.1f} %")
    lines.append(f"{'Vt':6} {'cells':>8} {'count %':>8} {'area um2':>10} {'area %':>8}")
    for flavour, (count, area) in flavours.items():
        lines.append(f"{flavour:6} {count:8.0f} {100.0 * count / logic:8.1f} {area:10.1f} {100.0 * area / logic_area:8.1f}")
    flow = Path(args.flow_figures) if args.flow_figures else None
    if flow and flow.is_file():
        match = re.search(r"SLVT share\s+([0-9.]+)", flow.read_text())
        if match:
            lines.append(f"the flow's report gives an SLVT share of {match.group(1)} % by count")
    failed = slvt_count > SLVT_LIMIT_PCT
    lines.append(f"{'FAIL' if failed else 'PASS'}: SLVT {slvt_count:.1f} % of cells by count ({slvt_area:.1f} % by area),"
                 f" limit {SLVT_LIMIT_PCT:.0f} %")
    emit(lines, args.out)
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Judge the timing sessions and layout figures of the own checks.")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("flat")
    command.add_argument("--dir", required=True)
    command.add_argument("--modes", nargs="+", required=True)
    command.add_argument("--quads", nargs="*", default=[])
    command.add_argument("--paths", type=int, default=3)
    command.add_argument("--kinds", type=int, default=12)
    command.add_argument("--note", action="append", default=[])
    command.add_argument("--out")

    command = commands.add_parser("clocks")
    command.add_argument("--dir", required=True)
    command.add_argument("--modes", nargs="+", required=True)
    command.add_argument("--quads", nargs="*", default=[])
    command.add_argument("--exclude", action="append", default=[])
    command.add_argument("--note", action="append", default=[])
    command.add_argument("--out")

    command = commands.add_parser("vt")
    command.add_argument("--figures", required=True)
    command.add_argument("--flow-figures")
    command.add_argument("--note", action="append", default=[])
    command.add_argument("--out")

    args = parser.parse_args()
    try:
        status = {"flat": flat, "clocks": clocks, "vt": vt}[args.command](args)
    except CheckError as error:
        print(f"FAIL: {error}")
        status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
