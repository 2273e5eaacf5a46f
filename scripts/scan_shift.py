#!/usr/bin/env python3
import argparse
import json
import random
import re
import sys
from pathlib import Path

TOKEN = re.compile(
    r"\\(\S+)"
    r"|(//[^\n]*|/\*.*?\*/)"
    r"|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)"
    r"|(\S)",
    re.S,
)
CELL_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL|R)\b")
PHYSICAL_CELL = re.compile(r"^\s*\w+\s+\S+\s*\(\s*\)\s*;\n", re.M)

# Bench timing in tenths of a scan_clk cycle: scan_in moves at 1, scan_out is
# sampled at 4, scan_clk rises at 5 and falls at 10.
DRIVE_AT = 1
SAMPLE_AT = 4
RISE = 5
FALL = 0

KINDS = (
    ("SDFH", "flop"), ("SDFL", "flop"), ("DLL", "latch"), ("DHL", "latch"),
    ("CKINV", "inverter"), ("INV", "inverter"), ("BUF", "buffer"), ("HB", "buffer"),
    ("CKBUF", "buffer"), ("assign", "buffer"), ("ICG", "clock_gate"),
    ("AO22", "unate"), ("OR2", "unate"), ("AND2", "unate"),
)


class NetlistError(Exception):
    pass


# CELL MODELS

def model_outputs(files):
    outputs = {}
    declaration = r"\boutput\s+(?:reg\s+|logic\s+|wire\s+)?(?:\[[^\]]*\]\s*)?"
    for path in files:
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)endmodule", text, re.S | re.M):
            pins = set()
            for names in re.finditer(declaration + r"([A-Za-z_]\w*(?:\s*,\s*[A-Za-z_]\w*)*)\s*;", match.group(2)):
                pins.update(name.strip() for name in names.group(1).split(","))
            for name in re.finditer(declaration + r"([A-Za-z_]\w*)\s*[,)]", match.group(2)):
                pins.add(name.group(1))
            outputs[match.group(1)] = pins
    return outputs


def model_name(cell):
    return CELL_SUFFIX.sub("_ASAP7_75t_R", cell)


def kind_of(cell):
    for prefix, kind in KINDS:
        if cell.startswith(prefix):
            return kind
    return "other"


# NETLIST PARSER

def constant_bits(text):
    size, _, value = text.partition("'")
    value = value.lstrip("sS")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    width = int(size) if size else 32
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join("xxxx" if digit in "xX" else format(int(digit, 16), "04b") for digit in digits)
    else:
        bits = format(int(digits, 8 if base == "o" else 10), "b")
    return ["1'b" + bit.lower() for bit in bits.rjust(width, "0")[-width:]]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}  # name: direction
        self.widths = {}  # name: (msb, lsb)
        self.instances = []  # (cell, name, name as written, {pin: [net bits]})

    def bits(self, name):
        if name not in self.widths:
            return [name]
        msb, lsb = self.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def parse_netlist(text):
    stream = []
    for match in TOKEN.finditer(text):
        escaped, comment, word, number, mark = match.groups()
        if escaped is not None:
            stream.append(("id", escaped, match.group(0)))
        elif word is not None:
            stream.append(("id", word, word))
        elif number is not None:
            stream.append(("num", number, number))
        elif mark is not None:
            stream.append(("mark", mark, mark))
    stream.append(("eof", "", ""))
    position = 0
    modules = {}

    def peek():
        return stream[position]

    def take(expected=None):
        nonlocal position
        token = stream[position]
        if expected is not None and token[1] != expected:
            raise NetlistError(f"expected '{expected}' at '{token[1]}'")
        if token[0] != "eof":
            position += 1
        return token

    def take_range():
        take("[")
        msb = lsb = int(take()[1])
        if peek()[1] == ":":
            take(":")
            lsb = int(take()[1])
        take("]")
        return msb, lsb

    def expression(module):
        if peek()[1] == "{":
            take("{")
            bits = expression(module)
            while peek()[1] == ",":
                take(",")
                bits += expression(module)
            take("}")
            return bits
        if peek()[0] == "num":
            return constant_bits(take()[1])
        name = take()[1]
        if peek()[1] == "[":
            msb, lsb = take_range()
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return module.bits(name)

    while peek()[0] != "eof":
        if take()[1] != "module":
            continue
        module = Module(take()[1])
        modules[module.name] = module
        take("(")
        while peek()[1] != ")":
            token = take()
            if token[0] == "id":
                module.ports[token[1]] = "input"
        take(")")
        take(";")
        while peek()[1] != "endmodule":
            if peek()[0] == "eof":
                raise NetlistError(f"module {module.name} has no end")
            head = peek()[1]
            if head in ("input", "output", "inout", "wire"):
                take()
                width = take_range() if peek()[1] == "[" else None
                while True:
                    name = take()[1]
                    if width:
                        module.widths[name] = width
                    if head != "wire":
                        module.ports[name] = head
                    if peek()[1] != ",":
                        break
                    take(",")
                take(";")
            elif head == "assign":
                take()
                left = expression(module)
                take("=")
                right = expression(module)
                take(";")
                for target, source in zip(left, right):
                    name = f"assign_{len(module.instances)}"
                    module.instances.append(("assign", name, name, {"A": [source], "Y": [target]}))
            else:
                cell = take()[1]
                if peek()[1] == "#":
                    raise NetlistError(f"parameters on {cell} in {module.name}")
                name = take()
                take("(")
                connections = {}
                while peek()[1] != ")":
                    if peek()[1] == ",":
                        take(",")
                        continue
                    take(".")
                    pin = take()[1]
                    take("(")
                    connections[pin] = [] if peek()[1] == ")" else expression(module)
                    take(")")
                take(")")
                take(";")
                module.instances.append((cell, name[1], name[2], connections))
        take("endmodule")
    return modules


# CONNECTIVITY

class Level:
    def __init__(self, module, outputs, modules, traced):
        self.module = module
        self.loads = {}
        self.driver = {}
        self.blocks = traced
        self.clock_memo = {}
        self.port_nets = {bit for name in module.ports for bit in module.bits(name)}
        missing = set()
        for index, (cell, _, _, connections) in enumerate(module.instances):
            if not connections:
                continue
            block = modules.get(cell)
            if block is not None:
                pin_outputs = {name for name, direction in block.ports.items() if direction == "output"}
            elif cell == "assign":
                pin_outputs = {"Y"}
            else:
                pin_outputs = outputs.get(model_name(cell))
                if pin_outputs is None:
                    missing.add(cell)
                    continue
            for pin, nets in connections.items():
                pin_bits = block.bits(pin) if block is not None else [pin] * len(nets)
                for net, pin_bit in zip(nets, pin_bits):
                    if pin in pin_outputs:
                        self.driver[net] = (index, pin_bit)
                    else:
                        self.loads.setdefault(net, []).append((index, pin_bit))
        if missing:
            raise NetlistError(f"{module.name}: no model for " + ", ".join(sorted(missing)))

    def instance(self, index):
        return self.module.instances[index]

    def pin_net(self, index, pin):
        nets = self.instance(index)[3].get(pin, [])
        return nets[0] if len(nets) == 1 else None


# CHAIN TRACE

# Inversions from the scan_clk port to a clock net, over every path through buffers,
# inverters, clock gates and the non-inverting gates of the clock muxes.
def clock_parities(level, net, busy):
    if net in level.clock_memo:
        return level.clock_memo[net]
    if net == "scan_clk":
        return {0}
    if net is None or net in busy:
        return set()
    busy.add(net)
    found = set()
    driver = level.driver.get(net)
    if driver is not None:
        index = driver[0]
        kind = kind_of(level.instance(index)[0])
        if kind in ("buffer", "inverter"):
            flip = kind == "inverter"
            found = {parity ^ flip for parity in clock_parities(level, level.pin_net(index, "A"), busy)}
        elif kind == "clock_gate":
            found = set(clock_parities(level, level.pin_net(index, "CLK"), busy))
        elif kind == "unate":
            for pin in level.instance(index)[3]:
                if pin != "Y":
                    found |= clock_parities(level, level.pin_net(index, pin), busy)
    busy.discard(net)
    level.clock_memo[net] = found
    return found


def clock_parity(level, net, what):
    parities = set(clock_parities(level, net, set()))
    if len(parities) != 1:
        raise NetlistError(f"{level.module.name}: clock of {what} "
                           + ("is not reached from scan_clk" if not parities else "has both polarities"))
    return parities.pop()


# Scan inputs and scan_out ports that a net reaches through buffers and inverters.
def scan_loads(level, net):
    found = []
    seen = set()
    queue = [(net, 0)]
    while queue:
        net, parity = queue.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        if net.startswith("scan_out") and net in level.port_nets:
            found.append(("out", net, parity))
        for index, pin in level.loads.get(net, []):
            cell = level.instance(index)[0]
            kind = kind_of(cell)
            if kind == "flop" and pin == "SI":
                found.append(("flop", index, parity))
            elif kind == "latch" and pin == "D":
                found.append(("latch", index, parity))
            elif cell in level.blocks and pin.startswith("scan_in["):
                found.append(("block", (index, pin), parity))
            elif kind in ("buffer", "inverter") and pin == "A":
                queue.append((level.pin_net(index, "Y"), parity ^ (kind == "inverter")))
    return found


def describe(level, load):
    kind, item, _ = load
    if kind == "out":
        return item
    if kind == "block":
        return f"{level.instance(item[0])[1]}/{item[1]}"
    return level.instance(item)[1]


def trace_chain(level, start):
    name = level.module.name
    elements = []
    inversions = 0
    net = start
    last = start
    seen = set()
    while True:
        loads = scan_loads(level, net)
        if len(loads) != 1:
            where = ", ".join(describe(level, load) for load in loads) or "nothing"
            raise NetlistError(f"{name}: the chain from {start} reaches {where} from {last} (net {net}), "
                               f"after {len(elements)} elements")
        kind, item, parity = loads[0]
        inversions += parity
        if kind == "out":
            return {"end": item, "elements": elements, "inversions": inversions}
        if item in seen:
            raise NetlistError(f"{name}: the chain from {start} loops at net {net}")
        seen.add(item)

        if kind == "block":
            index, pin = item
            cell, instance = level.instance(index)[:2]
            inner = level.blocks[cell]["chains"].get(pin)
            if inner is None:
                raise NetlistError(f"{name}: the chain from {start} enters {instance}/{pin}, "
                                   f"which starts no chain of {cell}")
            flip = clock_parity(level, level.pin_net(index, "scan_clk"), f"{instance}/scan_clk")
            for element in inner["elements"]:
                elements.append(dict(element, name=f"{instance}/{element['name']}",
                                     clock=element["clock"] ^ flip))
            inversions += inner["inversions"]
            port = inner["end"].split("[")[0]
            offset = level.blocks[cell]["module"].bits(port).index(inner["end"])
            net = level.instance(index)[3][port][offset]
            last = f"{instance}/{inner['end']}"
            continue

        cell, instance, written = level.instance(item)[:3]
        element = {"kind": kind, "cell": cell, "name": instance, "written": written, "level": name,
                   "clock": clock_parity(level, level.pin_net(item, "CLK"), instance)}
        if kind == "flop":
            element["edge"] = "fall" if cell.startswith("SDFL") else "rise"
            inversions += 1
            net = level.pin_net(item, "QN")
        else:
            element["edge"] = "low" if cell.startswith("DLL") else "high"
            net = level.pin_net(item, "Q")
        elements.append(element)
        last = instance


def bit_index(bit):
    return int(bit[bit.index("[") + 1:-1]) if "[" in bit else 0


def trace_level(module, outputs, modules, traced):
    level = Level(module, outputs, modules, traced)
    chains = {}
    errors = []
    for bit in sorted(module.bits("scan_in"), key=bit_index):
        try:
            if not level.loads.get(bit):
                raise NetlistError(f"{module.name}: {bit} drives nothing")
            chains[bit] = trace_chain(level, bit)
        except NetlistError as error:
            errors.append(str(error))
    on_chains = sum(1 for chain in chains.values() for element in chain["elements"]
                    if element["kind"] == "flop" and element["level"] == module.name)
    scan_flops = sum(1 for instance in module.instances if kind_of(instance[0]) == "flop")
    return {"module": module, "chains": chains, "errors": errors,
            "on_chains": on_chains, "scan_flops": scan_flops}


# EXPECTED DELAY
# A flop samples before anything launched on the same edge arrives, and a latch passes
# data launched on its opening edge: the behaviour of a layout that meets hold in shift.

def next_edge(time, phase):
    return time + ((phase - time) % 10 or 10)


def expected_delay(elements):
    time = DRIVE_AT
    for element in elements:
        edge = element["edge"]
        if element["clock"]:
            edge = {"rise": "fall", "fall": "rise", "low": "high", "high": "low"}[edge]
        if element["kind"] == "flop":
            time = next_edge(time, RISE if edge == "rise" else FALL)
        else:
            opening = FALL if edge == "low" else RISE
            if (time - opening) % 10 >= 5:
                time = next_edge(time, opening)
    return (time - SAMPLE_AT) // 10 + 1


# SIMULATED COPY

# One fault in the middle of a chain, in the copy that is simulated, so that the check
# can be seen to fail: SI tied low, SI left open, or the SI nets of two neighbours swapped.
def break_netlist(text, flops, mode):
    def scan_input(element):
        found = re.search(r"\s" + re.escape(element["written"]) + r"\s*\(", text)
        if found is None:
            raise NetlistError(f"instance {element['name']} not found in the netlist text")
        end = text.index(";", found.start())
        pin = re.compile(r"\.SI\(\s*(.*?)\s*\)\s*[,)]", re.S).search(text, found.start(), end + 1)
        return pin.start(1), pin.end(1), pin.group(1)

    middle = len(flops) // 2
    first = scan_input(flops[middle])
    if mode == "tie":
        edits = [(first, "1'b0")]
        note = f"SI of {flops[middle]['name']} tied low"
    elif mode == "open":
        edits = [(first, "")]
        note = f"SI of {flops[middle]['name']} left open"
    else:
        second = scan_input(flops[middle + 1])
        edits = [(first, second[2]), (second, first[2])]
        note = f"SI of {flops[middle]['name']} and of {flops[middle + 1]['name']} swapped"
    for (start, end, _), replacement in sorted(edits, key=lambda edit: -edit[0][0]):
        text = text[:start] + replacement + text[end:]
    return text, note


def write_bench(path, module, width, cycles, pattern_file):
    connections = []
    for name, direction in module.ports.items():
        if name in ("scan_clk", "scan_in", "scan_out"):
            value = name
        elif direction != "input":
            continue
        elif name in ("scan_mode", "scan_en") or name.endswith("rst_n"):
            value = "1'b1"
        else:
            value = "'0"
        connections.append(f"    .{name} ({value})")
    connections = ",\n".join(connections)
    path.write_text(f"""`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CHAINS = {width};
  localparam int CYCLES = {cycles};

  logic              scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [CYCLES];

  {module.name} u_dut (
{connections}
  );

  // SHIFT
  // Functional clocks stay low and the resets stay released.
  initial begin
    $readmemb("{pattern_file}", pattern);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #{DRIVE_AT} scan_in = pattern[cycle];
      #{SAMPLE_AT - DRIVE_AT} $display("SO %0d %b", cycle, scan_out);
      #{RISE - SAMPLE_AT} scan_clk = 1'b1;
      #{10 - RISE} scan_clk = 1'b0;
    end
    $display("SO END");
    $finish;
  end
endmodule
""")


def prepare(args):
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    for stale in ("sim.log", "report.txt", "expected.json"):
        (out / stale).unlink(missing_ok=True)
    cell_models = sorted(str(path) for path in Path(args.cells).glob("asap7sc7p5t_*.v"))
    if not cell_models:
        raise NetlistError(f"no cell models in {args.cells}")
    extras = [str(Path(extra).resolve()) for extra in args.extra]
    outputs = model_outputs(cell_models + extras)

    texts = []
    modules = {}
    for netlist in args.netlist:
        if not Path(netlist).is_file():
            raise NetlistError(f"no netlist {netlist}")
        texts.append(Path(netlist).read_text())
        parsed = parse_netlist(texts[-1])
        if not parsed or set(parsed) & set(modules):
            raise NetlistError(f"{netlist} defines no module, or one defined before")
        if len(texts) == 1 and args.level not in parsed:
            raise NetlistError(f"no module {args.level} in {netlist}")
        modules.update(parsed)

    # Blocks first, so that the level sees their chains.
    traced = {}
    for name in [name for name in modules if name != args.level] + [args.level]:
        if "scan_in" in modules[name].ports:
            traced[name] = trace_level(modules[name], outputs, modules, dict(traced))
    level = traced[args.level]
    if level["errors"]:
        raise NetlistError("chains that do not trace\n" + "\n".join(level["errors"]))

    reported = {}
    if args.chains:
        for line in Path(args.chains).read_text().splitlines():
            match = re.match(r"\s*chain\s+\d+\s+(scan_in\[\d+\])\s+(\d+)\s+flops", line)
            if match:
                reported[match.group(1)] = int(match.group(2))

    chains = []
    bits = level["module"].bits("scan_in")
    for bit in sorted(bits, key=bit_index):
        elements = level["chains"][bit]["elements"]
        flops = [element for element in elements if element["kind"] == "flop"]
        chains.append({
            "index": bit_index(bit),
            "scan_out": level["chains"][bit]["end"],
            "flops": len(flops),
            "own_flops": sum(1 for element in flops if element["level"] == args.level),
            "reported": reported.get(bit),
            "latches": len(elements) - len(flops),
            "falling": sum(1 for element in flops if (element["edge"] == "fall") != bool(element["clock"])),
            "inverting": level["chains"][bit]["inversions"] % 2,
            "delay": expected_delay(elements),
        })

    # Simulated copies: the models' one Vt, no physical cells, and the fault if one is asked for.
    note = ""
    files = cell_models + extras
    for number, text in enumerate(texts):
        text = PHYSICAL_CELL.sub("", CELL_SUFFIX.sub("_ASAP7_75t_R", text))
        if args.break_mode and number == 0:
            for chain in chains:
                flops = [element for element in level["chains"][f"scan_in[{chain['index']}]"]["elements"]
                         if element["kind"] == "flop" and element["level"] == args.level]
                if len(flops) >= 4:
                    break
            else:
                raise NetlistError(f"{args.level}: no chain with flops of its own to break")
            text, note = break_netlist(text, flops, args.break_mode)
        copy = out / f"netlist_{number}.v"
        copy.write_text(text)
        files.append(str(copy))

    cycles = max(chain["delay"] for chain in chains) + args.margin
    generator = random.Random(args.seed)
    streams = [([0, 0, 1, 1] + [generator.randint(0, 1) for _ in range(cycles)])[:cycles] for _ in bits]
    with open(out / "pattern.mem", "w") as memory:
        for cycle in range(cycles):
            memory.write("".join(str(streams[index][cycle]) for index in reversed(range(len(bits)))) + "\n")
    write_bench(out / "scan_shift_tb.sv", level["module"], len(bits), cycles, out / "pattern.mem")
    files.append(str(out / "scan_shift_tb.sv"))
    (out / "files.f").write_text("\n".join(files) + "\n")
    (out / "expected.json").write_text(json.dumps({
        "level": args.level, "width": len(bits), "cycles": cycles, "streams": streams, "chains": chains,
        "on_chains": level["on_chains"], "scan_flops": level["scan_flops"], "break": note,
    }))
    print(f"scan shift: {args.level}, {len(chains)} chains, {level['on_chains']} of {level['scan_flops']} "
          f"scan flops of the level on chains, {cycles} cycles")
    if note:
        print(f"scan shift: fault put in the simulated copy, {note}")
    return 0


# CHECK

def check(args):
    out = Path(args.out)
    expected = json.loads((out / "expected.json").read_text())
    cycles = expected["cycles"]
    width = expected["width"]
    samples = {}
    finished = False
    log = out / "sim.log"
    if log.is_file():
        for line in log.read_text(errors="replace").splitlines():
            match = re.match(r"\s*SO (\d+) ([01xXzZ]+)\s*$", line)
            if match and len(match.group(2)) == width:
                samples[int(match.group(1))] = match.group(2).lower()
            finished |= bool(re.match(r"\s*SO END", line))
    failures = []
    if not finished or len(samples) != cycles:
        failures.append(f"the simulation ended after {len(samples)} of {cycles} cycles")

    lines = [f"scan shift of {expected['level']}: {cycles} cycles of scan_clk, {len(expected['chains'])} chains",
             "chain  scan_out      flops  latches  falling  expected  measured  compared  mismatches  X"]
    window = min(64, cycles // 2)
    for chain in expected["chains"]:
        index = chain["index"]
        got = "".join(samples.get(cycle, "x" * width)[width - 1 - index] for cycle in range(cycles))
        sent = "".join(map(str, expected["streams"][index]))
        flipped = sent.translate(str.maketrans("01", "10"))
        delay = chain["delay"]
        wanted = flipped if chain["inverting"] else sent
        compared = got[delay:]
        mismatches = sum(1 for bit, want in zip(compared, wanted) if bit in "01" and bit != want)
        unknown = sum(1 for bit in compared if bit not in "01")

        # Measured delay and polarity: where the last bits out were sent.
        tail = got[cycles - window:]
        measured = "none"
        if set(tail) <= {"0", "1"}:
            for suffix, source in (("", sent), ("/i", flipped)):
                at = source.rfind(tail, 0, cycles - window)
                if at >= 0:
                    measured = f"{cycles - window - at}{suffix}"
                    break
        wanted_delay = f"{delay}{'/i' if chain['inverting'] else ''}"
        lines.append(f"{index:5d}  {chain['scan_out']:12s}  {chain['flops']:5d}  {chain['latches']:7d}  "
                     f"{chain['falling']:7d}  {wanted_delay:>8s}  {measured:>8s}  {len(compared):8d}  "
                     f"{mismatches:10d}  {unknown}")

        name = f"chain {index}"
        if chain["scan_out"] != f"scan_out[{index}]":
            failures.append(f"{name} ends at {chain['scan_out']}")
        if chain["reported"] is not None and chain["reported"] != chain["own_flops"]:
            failures.append(f"{name} has {chain['own_flops']} flops of the level, the layout's report "
                            f"{chain['reported']}")
        if measured != wanted_delay:
            failures.append(f"{name} measured {measured}, {wanted_delay} expected")
        if mismatches or unknown:
            failures.append(f"{name}: {mismatches} mismatches, {unknown} unknown bits")
    if expected["on_chains"] != expected["scan_flops"]:
        failures.append(f"{expected['scan_flops'] - expected['on_chains']} scan flops on no chain")
    lines.append("expected and measured are in cycles, /i where scan_out is the inverse of scan_in")
    lines.append(f"{expected['on_chains']} of {expected['scan_flops']} scan flops of the level on chains")
    if expected["break"]:
        lines.append(f"fault put in the simulated copy: {expected['break']}")
    lines += failures
    lines.append(f"SCAN SHIFT {'FAIL' if failures else 'PASS'}")
    (out / "report.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="scan shift check of a level's netlist")
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare", help="trace the chains, write the testbench and its inputs")
    first.add_argument("--level", required=True)
    first.add_argument("--netlist", action="append", required=True,
                       help="the level's netlist first, then one for each block it instantiates")
    first.add_argument("--cells", required=True, help="folder of the cell models")
    first.add_argument("--extra", action="append", default=[], help="model of a macro")
    first.add_argument("--chains", required=True, help="the layout's chain report, for a cross-check")
    first.add_argument("--out", required=True)
    first.add_argument("--margin", type=int, default=100)
    first.add_argument("--seed", type=int, default=1)
    first.add_argument("--break", dest="break_mode", choices=("tie", "open", "swap"),
                       help="simulate a copy with one fault on a chain of the level")
    second = commands.add_parser("check", help="compare the simulated scan_out with the trace")
    second.add_argument("--out", required=True)
    args = parser.parse_args()
    sys.setrecursionlimit(20000)
    try:
        return prepare(args) if args.command == "prepare" else check(args)
    except (NetlistError, OSError, ValueError, KeyError) as error:
        print(f"scan shift: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
