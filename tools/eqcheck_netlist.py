#!/usr/bin/env python3
import argparse
import re
import sys


def module_span(text, top):
    start = re.search(r"^\s*module\s+\\?%s\b" % re.escape(top), text, re.M)
    if not start:
        sys.exit(f"no module {top}")
    end = re.compile(r"^\s*endmodule\b", re.M).search(text, start.end())
    if not end:
        sys.exit(f"module {top} has no end")
    return start.start(), end.end()


def drop_outputs(body, ports):
    opening = body.index("(")
    closing = body.index(";")
    names = [name.strip() for name in body[opening + 1:body.rindex(")", 0, closing)].split(",")]
    rest = body[closing + 1:]
    for port in ports:
        if port not in names:
            sys.exit(f"no port {port}")
        names.remove(port)
        # The port stays as a wire, so the cells that drove it keep their net.
        rest, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port),
                              r"\g<1>wire\g<2>%s;" % port, rest, count=1, flags=re.M)
        if not count:
            sys.exit(f"no output declaration of {port}")
    return body[:opening] + "(" + ",\n    ".join(names) + ");" + rest


# The gate keeps its pins (A, B, Y) and drive and changes function alone.
FAULTS = {"AND2": "OR2"}
FAULT_CELL = re.compile(r"(%s)x[0-9]+_ASAP7_75t_[A-Z]+$" % "|".join(FAULTS))
CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
INSTANCE = re.compile(r"^\s*([\w$]+)\s+(\\\S+\s|[\w$]+)\s*\((\s*\..*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)


def nearest_gate(body):
    """The gate met first going back from the outputs through logic and flops, in port order."""
    drivers = {}
    for found in INSTANCE.finditer(body):
        cell, name, pins = found.group(1), found.group(2), found.group(3)
        connections = dict(PIN.findall(pins))
        # Registers are passed through their data input alone.
        if re.match(r"(DFF|SDF)", cell):
            inputs = [connections.get("D", "")]
        else:
            inputs = [net for pin, net in connections.items() if pin not in CELL_OUTPUTS]
        for pin, net in connections.items():
            if pin in CELL_OUTPUTS:
                drivers[net] = (cell, name.strip(), inputs, found.start(1))
    for lhs, rhs in re.findall(r"^\s*assign\s+(.*?)\s*=\s*(.*?)\s*;", body, re.M):
        drivers[lhs] = ("assign", lhs, [rhs], None)
    front = []
    for high, low, name in re.findall(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s*)?([\w$]+)\s*;", body, re.M):
        if high:
            step = 1 if int(high) >= int(low) else -1
            front += [f"{name}[{bit}]" for bit in range(int(low), int(high) + step, step)]
        else:
            front.append(name)
    seen = set(front)
    while front:
        further = []
        for net in front:
            cell, name, inputs, place = drivers.get(net, ("", "", [], None))
            if FAULT_CELL.match(cell):
                return name, place
            # Latches, clock gates and blocks end the search.
            if cell != "assign" and not re.match(r"[A-Z][A-Za-z0-9]*_ASAP7_75t_", cell):
                continue
            if re.match(r"(DH|DL|ICG|TIE)", cell):
                continue
            for each in inputs:
                if each not in seen:
                    seen.add(each)
                    further.append(each)
        front = further
    sys.exit("no AND2 gate before an output")


def change_gate(body, instance):
    if instance == "auto":
        instance, place = nearest_gate(body)
    else:
        place = None
        for found in INSTANCE.finditer(body):
            if found.group(2).strip() == instance:
                place = found.start(1)
                break
    if place is None:
        sys.exit(f"no instance {instance}")
    old = re.match(r"[\w$]+", body[place:]).group(0)
    found = FAULT_CELL.match(old)
    if not found:
        sys.exit(f"{instance} is a {old}, not an AND2 gate")
    new = FAULTS[found.group(1)] + old[len(found.group(1)):]
    print(f"fault: {instance} changed from {old} to {new}")
    return body[:place] + new + body[place + len(old):]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--drop-output", action="append", default=[])
    parser.add_argument("--fault", help="instance of an AND2 gate to turn into OR2, or auto")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    start, end = module_span(text, args.top)
    body = text[start:end]
    body = drop_outputs(body, args.drop_output)
    if args.fault:
        body = change_gate(body, args.fault)
    with open(args.output, "w") as target:
        target.write(text[:start] + body + text[end:])


if __name__ == "__main__":
    main()
