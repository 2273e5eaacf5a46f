#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

GIGATRANSFERS = {0: "2.5", 1: "5", 2: "8", 3: "16", 4: "32", 5: "64"}
NETLIST_MARKS = {"rtl": 0, "quad": 4, "top": 1, "both": 5}
QUADS = range(4)
LANES = range(16)

# Steps of a change. The table lists them by time, each quad step at the latest quad.
STEPS = (
    ("request", "request taken on ll_ctl"),
    ("tx_end", "last TX beat taken on ll_tx"),
    ("rx_drain", "last RX beat before the change on ll_rx"),
    ("tx_last_word", "last TX word at the PIPE pins"),
    ("tx_idle", "all lanes in electrical idle"),
    ("pipe_rate", "new rate at the PIPE pins"),
    ("change_ok", "PclkChangeOk on all four lanes"),
    ("pclk_stop", "last pclk pulse of the old branch"),
    ("mux_switch", "first pclk pulse of the new branch"),
    ("change_ack", "PclkChangeAck raised"),
    ("phy_status", "PhyStatus pulse"),
    ("ack_low", "PclkChangeAck lowered"),
    ("tx_restart", "ll_tx_ready back"),
    ("eieos", "first EIEOS at the new rate at the RX pins"),
    ("rx_resume", "first valid RX beat, realigned"),
    ("done", "ll_ctl_done"),
)
QUAD_STEPS = ("tx_last_word", "tx_idle", "pipe_rate", "change_ok", "pclk_stop", "mux_switch", "change_ack",
              "phy_status", "ack_low")
LINK_STEPS = ("tx_end", "rx_drain", "tx_restart", "done")

RUN = re.compile(r"^INFO run (\S+) seed (\d+) core period ([\d.]+) ns$")
CHANGE = re.compile(r"^TRACE change (\d+) from (\d+) to (\d+) at ([\d.]+)$")
STEP = re.compile(r"^TRACE step (\d+) (\w+) ([\d.]+)(?: quad (\d+))?$")
RESUME = re.compile(r"^TRACE resume (\d+) eieos ([\d.]+) latest ([\d.]+) beat ([\d.]+) cycles ([\d.]+)$")
BYTES = re.compile(r"^TRACE bytes (\d+) rate (\d+) (\d+) lane (\d+) tx (\d+) (\d+) rx (\d+) (\d+)$")


# FILE LISTS

def module_defined(path, module):
    with open(path) as netlist:
        for line in netlist:
            if line.startswith(f"module {module}("):
                return True
    return False


def flat_netlist(gatesim, module, layout):
    folder = Path(gatesim)
    netlist = folder / "flat.sv"
    models = folder / "models.sv"
    for path in (netlist, models):
        if not path.is_file():
            raise SystemExit(f"rate trace: no {path}; run sign-off's gatesim check on the final layout first")
    if not module_defined(netlist, module):
        raise SystemExit(f"rate trace: {netlist} defines no module {module}")
    if not Path(layout).is_file():
        raise SystemExit(f"rate trace: no layout {layout} to date the netlist against")
    if netlist.stat().st_mtime < Path(layout).stat().st_mtime:
        raise SystemExit(f"rate trace: {netlist} is older than {layout}; run sign-off's gatesim check again")
    source = folder / "flatten.log.cmd"
    found = re.search(r'read_verilog "([^"]+)"', source.read_text()) if source.is_file() else None
    print(f"rate trace: {module} netlist {netlist}, flattened by sign-off from {found.group(1) if found else 'an unknown file'}")
    return netlist, models


# The models of the kept kit cells, without their include of the RAM model, which is listed from the checkout.
def cell_models(models, out):
    text = "".join(line for line in Path(models).read_text().splitlines(keepends=True) if not line.startswith("`include"))
    copy = out / "cell_models.sv"
    copy.write_text(text)
    return copy


def write_files(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    design = json.loads(Path(args.design).read_text())
    rtl = list(design["files"])
    bench = list(design["bench"]["files"])
    replaced = []
    head = []
    if args.level == "rtl":
        head = [args.cells]
    if args.level in ("quad", "both"):
        netlist, models = flat_netlist(args.gatesim_quad, "lsp_quad", args.layout_quad)
        head.append(str(netlist))
        replaced.append("rtl/quad/lsp_quad.sv")
    if args.level in ("top", "both"):
        netlist, models = flat_netlist(args.gatesim_top, "lsp_top", args.layout_top)
        head.insert(0, str(netlist))
        replaced.append("rtl/top/lsp_top.sv")
    if args.level != "rtl":
        head.append(str(cell_models(models, out)))
    for name in replaced:
        if name not in rtl:
            raise SystemExit(f"rate trace: {name} is not among the design's files")
    files = head + [args.ram] + [name for name in rtl if name not in replaced] + bench
    for name in files:
        if not Path(name).is_file():
            raise SystemExit(f"rate trace: no file {name}")
    (out / "files.f").write_text("\n".join(files) + "\n")
    return 0


# TRACE

class Change:
    def __init__(self, number, old, new, at):
        self.number = number
        self.old = old
        self.new = new
        self.times = {"request": at}
        self.quads = {}  # step: {quad: time}
        self.resume = None  # (first EIEOS, latest EIEOS, beat, printed cycles)

    def latest(self, step):
        return max(self.quads[step].values())

    def spread(self, step):
        return max(self.quads[step].values()) - min(self.quads[step].values())


class Trace:
    def __init__(self, label, path):
        self.label = label
        self.path = path
        self.period = None
        self.passed = False
        self.failed_bench = False
        self.netlists = 0
        self.changes = {}
        self.bytes = {}  # (epoch, lane): (tx rate, rx rate, tx sent, tx received, rx sent, rx received)
        self.faults = []

    def fault(self, text):
        self.faults.append(text)

    def read(self):
        try:
            lines = Path(self.path).read_text(errors="replace").splitlines()
        except OSError as error:
            self.fault(f"cannot read {self.path}: {error.strerror}")
            return
        for number, line in enumerate(lines, 1):
            line = line.rstrip()
            if match := RUN.match(line):
                if match.group(1) != "workload":
                    self.fault(f"the run is {match.group(1)}, not workload")
                self.period = float(match.group(3))
            elif line == "BENCH PASS":
                self.passed = True
            elif line.startswith("BENCH FAIL"):
                self.failed_bench = True
                self.fault(line)
            elif line == "SIGNOFF netlist":
                self.netlists += 1
            elif line.startswith("TRACE"):
                self.read_trace(line, number)

    def read_trace(self, line, number):
        if match := CHANGE.match(line):
            change = int(match.group(1))
            if change in self.changes:
                self.fault(f"line {number}: change {change} starts twice")
            self.changes[change] = Change(change, int(match.group(2)), int(match.group(3)), float(match.group(4)))
        elif match := STEP.match(line):
            change = self.changes.get(int(match.group(1)))
            name, at, quad = match.group(2), float(match.group(3)), match.group(4)
            if change is None:
                self.fault(f"line {number}: a step of change {match.group(1)}, which never started")
            elif quad is None and name in LINK_STEPS:
                if name in change.times:
                    self.fault(f"line {number}: change {change.number} has {name} twice")
                change.times[name] = at
            elif quad is not None and name in QUAD_STEPS and int(quad) in QUADS:
                seen = change.quads.setdefault(name, {})
                if int(quad) in seen:
                    self.fault(f"line {number}: change {change.number} has {name} of quad {quad} twice")
                seen[int(quad)] = at
            else:
                self.fault(f"line {number}: unknown step: {line}")
        elif match := RESUME.match(line):
            change = self.changes.get(int(match.group(1)))
            if change is None:
                self.fault(f"line {number}: a resume of change {match.group(1)}, which never started")
            else:
                change.resume = tuple(float(value) for value in match.groups()[1:])
        elif match := BYTES.match(line):
            epoch, tx_rate, rx_rate, lane = (int(value) for value in match.groups()[:4])
            if lane not in LANES or (epoch, lane) in self.bytes:
                self.fault(f"line {number}: lane {lane} of epoch {epoch} is out of range or repeated")
            self.bytes[(epoch, lane)] = (tx_rate, rx_rate, *(int(value) for value in match.groups()[4:]))
        else:
            self.fault(f"line {number}: unparsed: {line}")

    def cycles(self, change, at):
        return (at - change.times["request"]) / self.period

    def judge(self, wanted, limit, marks):
        if self.period is None:
            self.fault("no 'INFO run' line with the core period")
            return []
        if not self.passed or self.failed_bench:
            self.fault("the bench did not end with BENCH PASS")
        if marks is not None and self.netlists != marks:
            self.fault(f"{self.netlists} netlist modules ran, expected {marks}")
        judged = []
        for old, new in wanted:
            found = [change for change in self.changes.values() if (change.old, change.new) == (old, new)]
            if not found:
                self.fault(f"no change from rate {old} to rate {new}")
                continue
            change = found[0]
            if self.judge_change(change, limit):
                judged.append(change)
        epochs = {}
        for change in judged:
            epochs[change.number] = change.old
            epochs[change.number + 1] = change.new
        self.lost = sum(self.judge_bytes(epochs).values())
        return judged

    def judge_change(self, change, limit):
        name = f"change {change.number} ({rate_text(change.old)} to {rate_text(change.new)})"
        missing = [step for step in LINK_STEPS if step not in change.times]
        missing += [f"{step} of quad {quad}" for step in QUAD_STEPS for quad in QUADS
                    if quad not in change.quads.get(step, {})]
        if change.resume is None:
            missing.append("resume")
        if missing:
            self.fault(f"{name}: no {', '.join(missing)} in the trace")
            return False
        first, latest, beat, printed = change.resume
        change.times["eieos"] = first
        change.times["rx_resume"] = beat
        for step in QUAD_STEPS:
            change.times[step] = change.latest(step)

        # both directions empty before the rate and pclk move
        drained = max(change.times["tx_idle"], change.times["rx_drain"])
        moved = min(min(change.quads["pipe_rate"].values()), min(change.quads["pclk_stop"].values()))
        if drained > moved:
            self.fault(f"{name}: the rate or pclk moved at {moved:.3f} ns, before both directions were empty at {drained:.3f} ns")
        for quad in QUADS:
            times = {step: change.quads[step][quad] for step in QUAD_STEPS}
            order = ("change_ok", "mux_switch", "change_ack", "phy_status", "ack_low")
            if any(times[a] > times[b] for a, b in zip(order, order[1:])) or times["pclk_stop"] >= times["mux_switch"]:
                self.fault(f"{name}: quad {quad} runs the PIPE handshake out of order "
                           + ", ".join(f"{step} {times[step]:.3f}" for step in ("pclk_stop",) + order))
        if change.times["tx_restart"] < change.times["ack_low"]:
            self.fault(f"{name}: TX restarted before every quad finished its handshake")
        if beat < first:
            self.fault(f"{name}: the first RX beat comes before the first EIEOS")
        resume = (beat - first) / self.period
        change.resume_cycles = resume
        if abs(resume - printed) > 0.06:
            self.fault(f"{name}: the bench printed {printed:.1f} resume cycles, the times give {resume:.2f}")
        if resume > limit:
            self.fault(f"{name}: valid RX data resumed {resume:.1f} cycles after the first EIEOS, over the limit of {limit}")
        return True

    def judge_bytes(self, epochs):
        lost = dict.fromkeys(epochs, 0)
        for epoch, rate in sorted(epochs.items()):
            rows = [self.bytes.get((epoch, lane)) for lane in LANES]
            if any(row is None for row in rows):
                self.fault(f"no byte count for every lane of epoch {epoch}")
                continue
            for lane, (tx_rate, rx_rate, tx_sent, tx_received, rx_sent, rx_received) in zip(LANES, rows):
                if (tx_rate, rx_rate) != (rate, rate):
                    self.fault(f"epoch {epoch} ran at TX rate {tx_rate} and RX rate {rx_rate}, expected {rate}")
                    break
                if tx_sent == 0 or rx_sent == 0:
                    self.fault(f"epoch {epoch}, lane {lane}: no byte sent (TX {tx_sent}, RX {rx_sent})")
                for direction, sent, received in (("TX", tx_sent, tx_received), ("RX", rx_sent, rx_received)):
                    if sent != received:
                        lost[epoch] += abs(sent - received)
                        self.fault(f"epoch {epoch} ({rate_text(rate)}), lane {lane}: {direction} sent {sent} bytes "
                                   f"and received {received}, {sent - received} lost")
        return lost


def rate_text(rate):
    return f"{GIGATRANSFERS.get(rate, str(rate))} GT/s"


# REPORT

def report_trace(trace, judged, limit):
    lines = [f"{trace.label}: {trace.path}, core period {trace.period} ns"]
    for change in judged:
        if not hasattr(change, "resume_cycles"):
            continue
        lines.append("")
        lines.append(f"change {change.number}, {rate_text(change.old)} to {rate_text(change.new)}, "
                     "cycles from the request (quad steps at the latest quad)")
        lines.append(f"  {'step':<14}{'cycles':>9}{'interval':>10}{'quad spread':>13}  what")
        previous = None
        for step, text in sorted(STEPS, key=lambda row: change.times[row[0]]):
            at = trace.cycles(change, change.times[step])
            interval = "" if previous is None else f"{at - previous:.1f}"
            spread = f"{change.spread(step) / trace.period:.1f}" if step in QUAD_STEPS else ""
            lines.append(f"  {step:<14}{at:>9.1f}{interval:>10}{spread:>13}  {text}")
            previous = at
        first, latest, beat, _ = change.resume
        lines.append(f"  resume {change.resume_cycles:.1f} cycles from the first EIEOS (limit {limit}), "
                     f"{(latest - first) / trace.period:.1f} cycles between the first and last lane's EIEOS")
    epochs = sorted({epoch for change in judged for epoch in (change.number, change.number + 1)})
    if epochs:
        lines.append("")
        lines.append("bytes by PIPE lane, sent and received: "
                     + ", ".join(f"epoch {epoch} at {rate_text(trace.bytes.get((epoch, 0), (None,))[0])}" for epoch in epochs))
        header = "".join(f"{'TX ' + str(epoch):>16}{'RX ' + str(epoch):>16}" for epoch in epochs)
        lines.append(f"  {'lane':<6}{header}")
        for lane in LANES:
            cells = ""
            for epoch in epochs:
                row = trace.bytes.get((epoch, lane))
                if row is None:
                    cells += f"{'-':>16}{'-':>16}"
                else:
                    cells += f"{row[2]:>8}/{row[3]:<7}{row[4]:>8}/{row[5]:<7}"
            lines.append(f"  {lane:<6}{cells}")
    return lines


def check(args):
    wanted = []
    for pair in args.changes.split(","):
        old, _, new = pair.partition(":")
        wanted.append((int(old), int(new)))
    lines = []
    summary = []
    failed = False
    for label, path in args.run:
        trace = Trace(label, path)
        trace.read()
        judged = trace.judge(wanted, args.limit, NETLIST_MARKS.get(label.split("/")[0]))
        lines += report_trace(trace, judged, args.limit) + [""]
        resumes = []
        for old, new in wanted:
            change = next((change for change in judged if (change.old, change.new) == (old, new)), None)
            resumes.append(f"{change.resume_cycles:.1f}" if change and hasattr(change, "resume_cycles") else "-")
        lost = getattr(trace, "lost", 0)
        verdict = "FAIL" if trace.faults else "PASS"
        summary.append((label, resumes, lost, verdict))
        for fault in trace.faults:
            lines.append(f"FAIL {label}: {fault}")
        failed |= bool(trace.faults)
    changes = "".join(f"{rate_text(old) + ' to ' + rate_text(new):>22}" for old, new in wanted)
    lines.append(f"{'run':<16}{changes}{'bytes lost':>12}  verdict")
    for label, resumes, lost, verdict in summary:
        lines.append(f"{label:<16}" + "".join(f"{resume:>22}" for resume in resumes) + f"{lost:>12}  {verdict}")
    lines.append(f"rate change trace: {len(summary)} runs, resume limit {args.limit} cycles: {'FAIL' if failed else 'PASS'}")
    text = "\n".join(lines)
    print(text)
    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text(text + "\n")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    files = commands.add_parser("files", help="file list of the workload run at one level")
    files.add_argument("--level", choices=("rtl", "quad", "top", "both"), required=True)
    files.add_argument("--design", default="design.json")
    files.add_argument("--cells", default="tests/reset/kit_cells.sv", help="kit cell models for the RTL run")
    files.add_argument("--ram", default="rtl/ram/fakeregfile_64x64.sv")
    files.add_argument("--gatesim-quad", default="build/signoff/lsp_quad/gatesim/final")
    files.add_argument("--gatesim-top", default="build/signoff/lsp_top/gatesim/final")
    files.add_argument("--layout-quad", default="build/lsp_quad/final.def")
    files.add_argument("--layout-top", default="build/lsp_top/final.def")
    files.add_argument("--out", required=True)
    judge = commands.add_parser("check", help="judge the traces of workload runs")
    judge.add_argument("--run", nargs=2, action="append", required=True, metavar=("LEVEL", "LOG"))
    judge.add_argument("--changes", default="2:5,5:2", help="rate codes of the changes judged, old:new")
    judge.add_argument("--limit", type=float, default=64.0, help="resume limit in core cycles")
    judge.add_argument("--out")
    args = parser.parse_args()
    return write_files(args) if args.command == "files" else check(args)


if __name__ == "__main__":
    sys.exit(main())
