#!/usr/bin/env python3

import argparse
import math
import re
import sys
from pathlib import Path

CORNER_KIND = {"SS": "setup", "FF": "hold"}
PHYSICAL_SECTIONS = ["placement", "macros", "supply", "grid", "routes", "drc"]
TIMING_SECTIONS = ["sdc", "unconstrained", "slack"]
OR_GATE = "u_clkgen/u_pclk_or/u_cell/"
FAILING_SHOWN = 5


class ReportError(Exception):
    pass


class Findings:
    def __init__(self):
        self.items = {}
        self.notes = []
        self.slack = {}

    def note(self, text):
        if text not in self.notes:
            self.notes.append(text)

    def add(self, item, detail):
        details = self.items.setdefault(item, [])
        if detail not in details:
            details.append(detail)


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise ReportError(f"{where}: '{text}' is no number") from None
    if math.isnan(value):
        raise ReportError(f"{where}: '{text}' is no number")
    return value


def whole(text, where):
    if not re.fullmatch(r"[0-9]+", text):
        raise ReportError(f"{where}: '{text}' is no count")
    return int(text)


def read_report(path, level, part, mode, corner):
    """Header fields and {section: (heading fields, [line fields])} of one report."""
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    lines = path.read_text().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines:
        raise ReportError(f"{path}: empty")
    header = lines[0].split("\t")
    if len(header) != 6 or header[0] != "layout_check":
        raise ReportError(f"{path}:1: unread header")
    if header[1:5] != [level, part, mode, corner]:
        raise ReportError(f"{path}:1: header is for {' '.join(header[1:5])}, not {level} {part} {mode} {corner}")
    if lines[-1] != "end":
        raise ReportError(f"{path}: no end line, the session stopped early")
    sections = {}
    index = 1
    while index < len(lines) - 1:
        fields = lines[index].split("\t")
        if fields[0] != "section" or len(fields) < 3:
            raise ReportError(f"{path}:{index + 1}: expected a section heading, found '{lines[index]}'")
        count = whole(fields[-1], f"{path}:{index + 1}")
        name = fields[1]
        if name in sections:
            raise ReportError(f"{path}:{index + 1}: section {name} given twice")
        body = lines[index + 1:index + 1 + count]
        if len(body) != count or index + 1 + count > len(lines) - 1:
            raise ReportError(f"{path}:{index + 1}: section {name} is cut short")
        sections[name] = (fields[2:-1], [(index + 2 + offset, line.split("\t")) for offset, line in enumerate(body)])
        index += 1 + count
    return header[5], sections


def take_errors(path, sections):
    """Steps that could not run, reported in any section, leave the lines that did."""
    errors = []
    for name, (heading, lines) in sections.items():
        kept = []
        for line_number, fields in lines:
            if fields[0] == "error":
                errors.append(f"{path}:{line_number}: {name}: {' '.join(fields[1:])}")
            else:
                kept.append((line_number, fields))
        sections[name] = (heading, kept)
    return errors


def require(sections, names, path):
    for name in names:
        if name not in sections:
            raise ReportError(f"{path}: section {name} missing")
    extra = sorted(set(sections) - set(names))
    if extra:
        raise ReportError(f"{path}: unexpected sections {' '.join(extra)}")


def fields_of(line_number, fields, size, path):
    if len(fields) != size:
        raise ReportError(f"{path}:{line_number}: expected {size} fields, found {len(fields)}: {' '.join(fields)}")
    return fields


# DRC REPORT
def read_drc(path, expected):
    """{(type, layer): count} from the router's violation report."""
    if not path.is_file():
        raise ReportError(f"{path}: router violation report missing")
    kinds = {}
    current = None
    total = 0
    for line_number, line in enumerate(path.read_text().split("\n"), 1):
        if not line.strip():
            continue
        match = re.match(r"violation type:\s*(.+?)\s*$", line)
        if match:
            if current is not None:
                raise ReportError(f"{path}:{line_number}: violation without a layer before it")
            current = match.group(1).replace(" ", "_")
            total += 1
            continue
        if not line[0].isspace() or current is None:
            raise ReportError(f"{path}:{line_number}: unread line '{line}'")
        match = re.search(r"on Layer (\S+)", line)
        if match:
            key = (current, match.group(1))
            kinds[key] = kinds.get(key, 0) + 1
            current = None
    if current is not None:
        raise ReportError(f"{path}: last violation has no layer")
    if total != expected:
        raise ReportError(f"{path}: {total} violations, the session counted {expected}")
    return kinds


# PHYSICAL
def judge_physical(path, sections, findings, reports, failed):
    require(sections, PHYSICAL_SECTIONS, path)

    for line_number, fields in sections["placement"][1]:
        if fields[0] == "region":
            _, region, detail = fields_of(line_number, fields, 3, path)
            findings.add(f"placement/region/{region}", detail)
            continue
        fields_of(line_number, fields, 2, path)
        if fields[0] != "check_placement":
            raise ReportError(f"{path}:{line_number}: unread placement line")
        detail = fields[1]
        placement_file = reports / "layout_check_placement.rpt"
        if placement_file.is_file():
            detail += f" (faults in {placement_file})"
        findings.add("placement/check_placement", detail)

    for line_number, fields in sections["macros"][1]:
        _, inst, master, status, orient, x, y, problems = fields_of(line_number, fields, 8, path)
        if fields[0] != "macro":
            raise ReportError(f"{path}:{line_number}: unread macro line")
        number(x, f"{path}:{line_number}")
        number(y, f"{path}:{line_number}")
        if problems == "ok":
            continue
        for problem in problems.split(","):
            kind, _, other = problem.partition(":")
            findings.add(f"macro/{inst}/{kind}",
                         f"{master} {status} {orient} at ({x}, {y}) um" + (f": {other}" if other else ""))

    supply_nets = 0
    for line_number, fields in sections["supply"][1]:
        kind = fields[0]
        if kind == "pins":
            _, net, sig_type, count = fields_of(line_number, fields, 4, path)
            supply_nets += 1
            if whole(count, f"{path}:{line_number}") == 0:
                findings.add(f"supply/{net}", f"{sig_type} net with no supply pin on it")
        elif kind == "unconnected":
            _, inst, pin, sig_type = fields_of(line_number, fields, 4, path)
            findings.add(f"supply/{inst}/{pin}", f"{sig_type} pin on no net")
        elif kind == "wrong_net":
            _, inst, pin, sig_type, net = fields_of(line_number, fields, 5, path)
            findings.add(f"supply/{inst}/{pin}", f"{sig_type} pin on net {net}")
        else:
            raise ReportError(f"{path}:{line_number}: unread supply line")
    if supply_nets == 0:
        findings.add("supply/none", "the layout has no supply net")

    unreached = {}
    for line_number, fields in sections["grid"][1]:
        if fields[0] == "unreached":
            _, inst, pin, net = fields_of(line_number, fields, 4, path)
            unreached.setdefault(net, []).append(f"{inst}/{pin}")
            continue
        _, net, state, messages = fields_of(line_number, fields, 4, path)
        if fields[0] != "grid" or state not in ("ok", "fault"):
            raise ReportError(f"{path}:{line_number}: unread grid line")
        if state == "fault":
            error_file = reports / f"layout_check_grid_{net}.rpt"
            detail = messages or "grid check failed"
            if error_file.is_file():
                detail += f" (faults in {error_file})"
            findings.add(f"grid/{net}", detail)
    for net, pins in sorted(unreached.items()):
        findings.add(f"grid/{net}/unreached", f"{len(pins)} supply pins touch no shape of the grid: "
                     + ", ".join(pins[:FAILING_SHOWN]))

    routed = None
    wiring = None
    extraction = []
    for line_number, fields in sections["routes"][1]:
        kind = fields[0]
        if kind == "unrouted":
            findings.add(f"route/unrouted/{fields_of(line_number, fields, 2, path)[1]}", "net with pins and no wire")
        elif kind == "routed":
            routed = whole(fields_of(line_number, fields, 2, path)[1], f"{path}:{line_number}")
        elif kind == "wiring":
            wiring = whole(fields_of(line_number, fields, 2, path)[1], f"{path}:{line_number}")
            if wiring:
                findings.add("route/wiring", f"{wiring} opens, dead ends or rings in the wires (see the physical log)")
        elif kind == "note":
            extraction.append(fields_of(line_number, fields, 2, path)[1])
        else:
            raise ReportError(f"{path}:{line_number}: unread routes line")
    for message in extraction[:FAILING_SHOWN]:
        findings.note(f"extraction: {message}")
    if len(extraction) > FAILING_SHOWN:
        findings.note(f"extraction: {len(extraction) - FAILING_SHOWN} more warnings in the physical log")
    if routed is None:
        raise ReportError(f"{path}: routes section lacks the routed count")

    drc_lines = sections["drc"][1]
    if not drc_lines and "drc" in failed:
        return
    if len(drc_lines) != 1:
        raise ReportError(f"{path}: drc section holds {len(drc_lines)} lines, not 1")
    line_number, fields = drc_lines[0]
    _, count, drc_file = fields_of(line_number, fields, 3, path)
    # Read beside the report, wherever the session wrote it.
    drc_file = reports / Path(drc_file).name
    for (kind, layer), violations in sorted(read_drc(drc_file, whole(count, f"{path}:{line_number}")).items()):
        findings.add(f"drc/{kind}/{layer}", f"{violations} router violations (see {drc_file})")


# TIMING
def judge_timing(path, sections, mode, corner, findings):
    require(sections, TIMING_SECTIONS, path)

    for line_number, fields in sections["sdc"][1]:
        if fields[0] == "miss":
            _, command, pattern, filter_text = fields_of(line_number, fields, 4, path)
            detail = f"{command} {pattern}" + (f" -filter {{{filter_text}}}" if filter_text else "") + " finds nothing"
            findings.add(f"sdc/{mode}/{command}/{pattern}", detail)
        elif fields[0] == "message":
            findings.add(f"sdc/{mode}/message", fields_of(line_number, fields, 2, path)[1])
        else:
            raise ReportError(f"{path}:{line_number}: unread sdc line")

    for line_number, fields in sections["unconstrained"][1]:
        _, name = fields_of(line_number, fields, 2, path)
        if fields[0] == "endpoint":
            findings.add(f"unconstrained/{mode}/{name}", "unconstrained endpoint")
        elif fields[0] == "clock_output":
            findings.note(f"{mode}: {name} carries a clock out and is no data endpoint")
        elif fields[0] == "unread_input":
            findings.note(f"{mode}: input {name} has no timed load")
        elif fields[0] == "block_reset":
            findings.note(f"{mode}: {name} is a block's reset input, timed inside the block")
        elif fields[0] == "synchronizer":
            findings.note(f"{mode}: {name} is a synchronizer's first stage, untimed from an asynchronous input")
        else:
            raise ReportError(f"{path}:{line_number}: unread unconstrained line")

    heading, lines = sections["slack"]
    kind = CORNER_KIND[corner]
    if heading != [kind]:
        raise ReportError(f"{path}: slack section is for {' '.join(heading)}, not {kind}")
    groups = {}
    failing = {}
    worst = None
    for line_number, fields in lines:
        where = f"{path}:{line_number}"
        if fields[0] == "group":
            _, group, wns, tns, count = fields_of(line_number, fields, 5, path)
            groups[group] = (None if wns == "none" else number(wns, where), number(tns, where), whole(count, where))
        elif fields[0] == "failing":
            _, group, endpoint, slack = fields_of(line_number, fields, 4, path)
            failing.setdefault(group, []).append((endpoint, number(slack, where)))
        elif fields[0] == "worst":
            worst = number(fields_of(line_number, fields, 2, path)[1], where)
        else:
            raise ReportError(f"{path}:{line_number}: unread slack line")
    timed = [values[0] for values in groups.values() if values[0] is not None]
    if not timed or worst is None:
        raise ReportError(f"{path}: no path was timed")
    if abs(min(timed) - worst) > 0.01:
        raise ReportError(f"{path}: worst slack {worst} is in no path group (groups give {min(timed)})")
    for group, (wns, tns, count) in groups.items():
        if group in failing and any(slack > 0 for _, slack in failing[group]):
            raise ReportError(f"{path}: group {group} lists a failing endpoint with positive slack")
        if wns is None or wns >= 0:
            continue
        # The router's timer infers a gating check where the pclk OR joins the two
        # gated branches, one of which is held closed in each mode. Sign-off's timer
        # infers none there, so this alone is shown as a note.
        ends = [endpoint for endpoint, _ in failing.get(group, [])]
        if group == "gated clock" and ends and all(end.startswith(OR_GATE) for end in ends):
            findings.note(f"{mode} {corner}: inferred gating check at {', '.join(ends)}, {wns:.1f} ps, not judged")
            continue
        shown = ", ".join(f"{endpoint} {slack:.2f}" for endpoint, slack in failing.get(group, [])[:FAILING_SHOWN])
        item = f"slack/{mode}/{corner}/{kind}/{group.replace(' ', '_')}"
        findings.add(item, f"wns {wns:.2f} ps, tns {tns:.2f} ps, {count} endpoints: {shown}")
        findings.slack[item] = (wns, count, [endpoint for endpoint, _ in failing.get(group, [])])


# PENDING
def glob_pattern(text):
    return re.compile("".join(".*" if char == "*" else re.escape(char) for char in text) + r"\Z")


# A row that lists slack must bound it in its reason, for example
# "layout bound: endpoints u_ahb_regs/*, worst -80.0 ps, margin 5.0 ps", so that a
# new miss elsewhere, or a worse one, is not taken by a row written for another.
BOUND = re.compile(r"layout bound: endpoints ([^,]+), worst (-?[0-9]+(?:\.[0-9]+)?) ps, "
                   r"margin ([0-9]+(?:\.[0-9]+)?) ps")


def outside_bound(row, slack):
    """Why a slack finding is not within its row's bound, or None."""
    match = BOUND.search(row["reason"])
    if not match:
        return f"row {row['key']} gives no layout bound for slack"
    patterns = [glob_pattern(text) for text in match.group(1).split()]
    worst, margin = float(match.group(2)), float(match.group(3))
    wns, count, endpoints = slack
    if len(endpoints) != count:
        return f"{count} failing endpoints but {len(endpoints)} listed, so the bound can't be held"
    strays = [end for end in endpoints if not any(pattern.match(end) for pattern in patterns)]
    if strays:
        return f"{len(strays)} failing endpoints outside row {row['key']}: " + ", ".join(strays[:FAILING_SHOWN])
    if wns < worst - margin:
        return f"wns {wns:.2f} ps is below row {row['key']}'s bound of {worst - margin:.2f} ps"
    return None


# Sign-off's checks that cover each kind of finding, so that a row of signoff/pending
# for that check lists the finding too. A slack finding is taken by the sign-off item
# kind/mode/corner.
SIGNOFF_CHECKS = {"slack": "slack", "drc": "drc", "route": "routing", "macro": "macros", "supply": "grid",
                  "grid": "grid", "placement": "placement", "sdc": "sdc", "unconstrained": "constrained"}


def signoff_item(item):
    parts = item.split("/")
    if parts[0] == "slack":
        return f"{parts[3]}/{parts[1]}/{parts[2]}"
    return "/".join(parts[1:])


def read_signoff_rows(path, level):
    rows = []
    for line in path.read_text().split("\n"):
        parts = line.split(None, 1)
        if not parts or line.lstrip().startswith("#"):
            continue
        names = parts[0].split(":", 2)
        if len(names) < 2 or names[1] not in SIGNOFF_CHECKS.values() or not glob_pattern(names[0]).match(level):
            continue
        rows.append({"key": parts[0], "check": names[1], "item": glob_pattern(names[2] if len(names) == 3 else "*"),
                     "reason": parts[1].strip() if len(parts) > 1 else ""})
    return rows


def read_pending(path, level):
    """Layout rows that may apply to the level: (key, level part, item pattern, reason)."""
    if not path.is_file():
        raise ReportError(f"{path}: pending list missing")
    rows = []
    for line_number, line in enumerate(path.read_text().split("\n"), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        parts = line.split(None, 1)
        key = parts[0]
        names = key.split(":", 2)
        if len(names) < 2 or names[1] != "layout":
            continue
        if len(parts) < 2 or not parts[1].strip():
            raise ReportError(f"{path}:{line_number}: row {key} gives no reason")
        if not glob_pattern(names[0]).match(level):
            continue
        item = names[2] if len(names) == 3 else "*"
        rows.append({"key": key, "level": names[0], "item": glob_pattern(item), "text": item,
                     "reason": parts[1].strip(), "used": False})
    return rows


def main():
    # Exit 1 on a miss not listed, on a layout row of the level that lists nothing,
    # and on a report, section or line that is missing or can't be read.
    parser = argparse.ArgumentParser(description="Judges a level's layout check reports against signoff/pending.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--reports", required=True, type=Path)
    parser.add_argument("--pending", required=True, type=Path)
    parser.add_argument("--modes", default="high low shift")
    parser.add_argument("--show", type=int, default=30, help="lines shown of each kind of finding")
    parser.add_argument("--findings", type=Path, help="file of every finding; default beside the reports")
    arguments = parser.parse_args()

    level = arguments.level
    findings = Findings()
    errors = []
    stages = set()
    expected = [("physical", "physical", "SS")]
    expected += [("timing", mode, corner) for corner in CORNER_KIND for mode in arguments.modes.split()]
    for part, mode, corner in expected:
        name = "physical" if part == "physical" else f"{mode}_{corner}"
        path = arguments.reports / f"layout_check_{name}.txt"
        try:
            stage, sections = read_report(path, level, part, mode, corner)
            stages.add(stage)
            taken = take_errors(path, sections)
            errors += taken
            failed = {error.split(": ")[1] for error in taken}
            if part == "physical":
                judge_physical(path, sections, findings, arguments.reports, failed)
            else:
                judge_timing(path, sections, mode, corner, findings)
        except ReportError as error:
            errors.append(str(error))
    if len(stages) > 1:
        errors.append(f"the reports are of different layouts: {' '.join(sorted(stages))}")

    try:
        rows = read_pending(arguments.pending, level)
        signoff_rows = read_signoff_rows(arguments.pending, level)
    except ReportError as error:
        errors.append(str(error))
        rows = []
        signoff_rows = []

    # Rows without a wildcard are looked up by item, the others tried in order.
    exact = {}
    wildcards = []
    for row in rows:
        if "*" in row["text"]:
            wildcards.append(row)
        else:
            exact.setdefault(row["text"], row)

    # Every line goes to the findings file; the output shows the first few of each kind.
    lines = []
    misses = 0
    listed = 0
    for item in sorted(findings.items):
        key = f"{level}:layout:{item}"
        detail = "; ".join(findings.items[item])
        row = exact.get(item) or next((row for row in wildcards if row["item"].match(item)), None)
        check = SIGNOFF_CHECKS.get(item.split("/")[0])
        signoff_row = next((candidate for candidate in signoff_rows if candidate["check"] == check
                            and candidate["item"].match(signoff_item(item))), None)
        taken = row or signoff_row
        why = outside_bound(taken, findings.slack[item]) if taken and item in findings.slack else None
        if row:
            row["used"] = True
        if taken and not why:
            listed += 1
            lines.append(("OPEN", item, f"OPEN   {key}  {detail}  [pending {taken['key']}: {taken['reason']}]"))
        else:
            misses += 1
            lines.append(("MISS", item, f"MISS   {key}  {detail}" + (f"  [{why}]" if why else "")))
    stale = 0
    for row in rows:
        if not row["used"]:
            if "*" in row["level"]:
                findings.note(f"pending row {row['key']} lists nothing that fails at {level}")
            else:
                stale += 1
                lines.append(("STALE", "", f"STALE  {row['key']}  nothing fails under this row: remove it"))
    lines += [("note", "", f"note   {note}") for note in findings.notes]
    lines += [("ERROR", "", f"ERROR  {error}") for error in errors]

    findings_file = arguments.findings or arguments.reports / "layout_check_findings.txt"
    findings_file.write_text("".join(text + "\n" for _, _, text in lines))
    shown = {}
    for state, item, text in lines:
        kind = (state, item.split("/")[0])
        shown[kind] = shown.get(kind, 0) + 1
        if shown[kind] <= arguments.show:
            print(text)
    for (state, kind), count in sorted(shown.items()):
        if count > arguments.show:
            print(f"{state:<6} ... {count - arguments.show} more under {kind}/ in {findings_file}")

    print(f"layout check of {level}: {misses} unlisted, {listed} pending, {stale} stale rows, {len(errors)} errors, "
          f"from {len(stages)} layout{'s' if len(stages) != 1 else ''} ({' '.join(sorted(stages)) or 'none read'})")
    if misses or stale or errors:
        print("LAYOUT CHECK FAIL")
        return 1
    print("LAYOUT CHECK OPEN" if listed else "LAYOUT CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
