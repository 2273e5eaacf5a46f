#!/usr/bin/env python3
"""Port buffers of the top's ports that run straight to a hardened block's pin.

Sign-off reads each quad by its abstract, so a top port wired to a quad pin meets
no buffer there. This check follows such ports into the quad's own netlist and
passes when the top's net joins the port to one block pin and nothing else, and
the block's net at that pin joins it to one buffer pin (A for an input, Y for an
output) and nothing else, or is an input that the block does not read.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\\\S+\s|[A-Za-z_]\w*)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*\d+\s*:\s*\d+\s*\])?\s*(.+?)\s*$", re.S)
KEYWORDS = {"module", "endmodule", "wire", "input", "output", "inout", "assign", "reg", "supply0", "supply1"}


def statements(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return [s for s in text.split(";") if s.strip()]


def bits(range_text, name):
    if not range_text:
        return [name]
    high, low = (int(v) for v in re.findall(r"\d+", range_text))
    step = -1 if high >= low else 1
    return [f"{name}[{i}]" for i in range(high, low + step, step)]


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name


class Netlist:
    """Ports and pin connections, bit by bit, of the one module of a flat netlist."""

    def __init__(self, path, module, widths=None):
        self.ports = {}
        self.buses = {}
        self.pins = {}
        text = open(path).read()
        match = re.search(r"\bmodule\s+" + re.escape(module) + r"\b(.*?)\bendmodule\b", text, re.S)
        if not match:
            raise SystemExit(f"port buffers: no module {module} in {path}")
        for statement in statements(match.group(1)):
            port = PORT.match(statement)
            if port:
                for name in port.group(3).split(","):
                    self.buses[clean(name)] = bits(port.group(2), clean(name))
                    for bit in self.buses[clean(name)]:
                        self.ports[bit] = port.group(1)
                continue
            instance = INSTANCE.match(statement)
            if not instance or instance.group(1) in KEYWORDS:
                continue
            cell, name = instance.group(1), clean(instance.group(2))
            for pin, net in CONNECTION.findall(instance.group(3)):
                pin_bits = (widths or {}).get((cell, clean(pin)), [clean(pin)])
                net_bits = self.expand(net)
                if len(net_bits) != len(pin_bits):
                    if widths and (cell, clean(pin)) in widths:
                        raise SystemExit(f"port buffers: {name}/{clean(pin)} has {len(pin_bits)} bits "
                                         f"and its connection {len(net_bits)}")
                    # A bus pin of another cell: its bits count as loads, unnamed.
                    pin_bits = [clean(pin)] * len(net_bits)
                for pin_bit, net_bit in zip(pin_bits, net_bits):
                    if net_bit:
                        self.pins.setdefault(net_bit, []).append((cell, name, pin_bit))

    def expand(self, net):
        """Bits of a connection, most significant first: a net, a bit, a bus or a concatenation."""
        net = net.strip()
        if net.startswith("{"):
            return [b for part in net[1:-1].split(",") for b in self.expand(part)]
        net = clean(net)
        if not net:
            return []
        return self.buses.get(net, [net])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="the top's netlist")
    parser.add_argument("--top-module", default="lsp_top")
    parser.add_argument("--block", required=True, help="the hardened block's netlist")
    parser.add_argument("--block-module", default="lsp_quad")
    parser.add_argument("--buffers", default=r"^BUFx", help="cells that count as buffers")
    args = parser.parse_args()

    block = Netlist(args.block, args.block_module)
    widths = {(args.block_module, name): bus for name, bus in block.buses.items()}
    top = Netlist(args.top, args.top_module, widths)
    buffer_cell = re.compile(args.buffers)
    if not top.ports or not block.ports:
        raise SystemExit("port buffers: a netlist has no ports")

    checked = 0
    faults = []
    unread = []
    for port, direction in sorted(top.ports.items()):
        connections = top.pins.get(port, [])
        on_block = [c for c in connections if c[0] == args.block_module]
        if not on_block:
            continue
        checked += 1
        if len(connections) != 1:
            faults.append(f"{port}: the top's net has {len(connections)} pins beside the port")
            continue
        _, instance, pin = on_block[0]
        if block.ports.get(pin) != direction:
            faults.append(f"{port}: {instance}/{pin} is no {direction} of {args.block_module}")
            continue
        inside = block.pins.get(pin, [])
        if not inside and direction == "input":
            unread.append(port)
            continue
        wanted = "A" if direction == "input" else "Y"
        if len(inside) != 1 or not buffer_cell.search(inside[0][0]) or inside[0][2] != wanted:
            found = ", ".join(f"{c}/{p}" for c, _, p in inside) or "nothing"
            faults.append(f"{port}: {instance}/{pin} meets {found} inside {args.block_module}")

    for fault in faults:
        print(f"FAIL {fault}")
    if checked == 0:
        print("FAIL no top port runs to a pin of the block")
        return 1
    print(f"port buffers: {checked} ports run straight to {args.block_module} pins, "
          f"{checked - len(faults) - len(unread)} meet a buffer there, {len(unread)} are inputs "
          f"that the block does not read, {len(faults)} do not")
    return 1 if faults or checked == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
