#!/usr/bin/env python3
# Clock-gated share of the flops

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
PLAIN_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
CONSTANT = re.compile(r"^\d*'")
FLOP_CELL = re.compile(r"^(DFF|SDF)\w*_ASAP7_75t_\w+$")
GATE_CELL = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
BUFFER_CELL = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER_CELL = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
MACRO_CLOCK_PIN = re.compile(r"clk$", re.IGNORECASE)


class CheckError(Exception):
    pass


def log(message):
    print(f"clock_gating_share: {message}", flush=True)


# Read pin directions, clock pins and class of each LEF master
def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            raise CheckError(f"cannot read LEF {path}: {error}")
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                master = {"class": "", "outputs": set(), "clocks": set(), "pins": set()}
                masters[words[1]] = master
                pin = None
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None and len(words) > 1:
                master["class"] = words[1]
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                master["pins"].add(pin)
            elif words[0] == "DIRECTION" and pin and len(words) > 1 and words[1] in ("OUTPUT", "INOUT"):
                master["outputs"].add(pin)
            elif words[0] == "USE" and pin and len(words) > 1 and words[1] == "CLOCK":
                master["clocks"].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
        log(f"read {path}")
    return masters


class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = ""
        self.tokens = None
        self.current = None
        self.position = 0
        self.module = None
        self.ports = {}
        self.widths = {}
        self.aliases = {}
        self.instances = []

    # Step through tokens and report errors by line
    def line_of(self, position):
        return self.text.count("\n", 0, position) + 1

    def fail(self, message):
        raise CheckError(f"cannot parse {self.path} line {self.line_of(self.position)}: {message}")

    def advance(self):
        match = next(self.tokens, None)
        if match is None:
            self.current = None
            self.position = len(self.text)
        else:
            self.current = match.group()
            self.position = match.start()
        return self.current

    def take(self, expected=None):
        token = self.current
        if token is None:
            self.fail(f"unexpected end of file, expected {expected or 'more'}")
        if expected is not None and token != expected:
            self.fail(f"expected '{expected}', found '{token}'")
        self.advance()
        return token

    def name(self):
        token = self.current
        if token is None or not (token.startswith("\\") or PLAIN_NAME.match(token)):
            self.fail(f"expected a name, found '{token}'")
        self.advance()
        if token.startswith("\\"):
            body = token[1:]
            return body if PLAIN_NAME.match(body) else token
        return token

    def number(self):
        token = self.current
        if token is None or not token.isdigit():
            self.fail(f"expected a number, found '{token}'")
        self.advance()
        return int(token)

    # Parse ranges, declarations and expressions
    def range(self):
        self.take("[")
        high = self.number()
        low = high
        if self.current == ":":
            self.take(":")
            low = self.number()
        self.take("]")
        return high, low

    def declaration(self, direction):
        bits = None
        if self.current == "[":
            bits = self.range()
        while True:
            name = self.name()
            self.widths[name] = bits
            if direction in ("input", "output", "inout"):
                self.ports[name] = direction
            if self.current == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def expand(self, name, bits):
        if bits is None:
            return [name]
        high, low = bits
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression(self):
        if self.current == "{":
            self.take("{")
            if self.current.isdigit():
                count = self.number()
                inner = self.expression()
                self.take("}")
                return inner * count
            nets = self.expression()
            while self.current == ",":
                self.take(",")
                nets += self.expression()
            self.take("}")
            return nets
        if self.current is not None and CONSTANT.match(self.current):
            token = self.take()
            return [None] * max(1, int(token.split("'")[0] or "1"))
        name = self.name()
        if self.current == "[":
            return self.expand(name, self.range())
        return self.expand(name, self.widths.get(name))

    def instance(self, cell):
        name = self.name()
        self.take("(")
        pins = {}
        while self.current != ")":
            if self.current is None:
                self.fail(f"unexpected end of file in instance {name}")
            if self.current != ".":
                self.fail(f"instance {name} connects by position, which is not supported")
            self.take(".")
            pin = self.name()
            self.take("(")
            pins[pin] = self.expression() if self.current != ")" else []
            self.take(")")
            if self.current == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.instances.append((cell, name, pins))

    # Parse the module body
    def parse(self):
        try:
            self.text = Path(self.path).read_text()
        except (OSError, UnicodeDecodeError) as error:
            raise CheckError(f"cannot read {self.path}: {error}")
        self.text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group().count("\n"), self.text, flags=re.S)
        self.text = re.sub(r"//[^\n]*", "", self.text)
        self.tokens = TOKEN.finditer(self.text)
        self.advance()

        if self.current != "module":
            self.fail(f"expected 'module', found '{self.current or 'end of file'}'")
        self.take("module")
        self.module = self.name()
        self.take("(")
        while self.current != ")":
            self.take()
        self.take(")")
        self.take(";")

        while self.current != "endmodule":
            token = self.current
            if token is None:
                self.fail("missing 'endmodule'")
            if token in ("input", "output", "inout", "wire"):
                self.take()
                self.declaration(token)
            elif token == "assign":
                self.take()
                targets = self.expression()
                self.take("=")
                sources = self.expression()
                self.take(";")
                if len(targets) != len(sources):
                    self.fail(f"assignment of {len(sources)} bits to {len(targets)}")
                for target, source in zip(targets, sources):
                    self.aliases[target] = source
            elif token == "(":
                self.fail("attributes are not supported; write the netlist without them")
            else:
                self.instance(self.name())
        self.take("endmodule")
        if self.current == "module":
            self.fail("a second module; flatten the netlist first")
        if self.current is not None:
            self.fail(f"unexpected '{self.current}' after endmodule")


# Trace a clock pin back through buffers and gates to a port
def trace(net, netlist, drivers, clock_ports, where):
    gates = []
    seen = set()
    while True:
        if net is None:
            raise CheckError(f"{where}: clock pin tied to a constant")
        if net in seen:
            raise CheckError(f"{where}: clock path loops at net {net}")
        seen.add(net)
        if net in netlist.aliases:
            net = netlist.aliases[net]
            continue
        port = net.split("[")[0]
        if netlist.ports.get(port) == "input" and net not in drivers:
            if net not in clock_ports:
                raise CheckError(f"{where}: clock traced to input port {net}, which is not a clock")
            return net, gates
        if net not in drivers:
            raise CheckError(f"{where}: clock net {net} has no driver, so it cannot be traced to a clock port")
        cell, name, pin, pins = drivers[net]
        if GATE_CELL.match(cell) and pin == "GCLK":
            gates.append(name)
            net = single(pins.get("CLK"), f"{where}: clock gate {name} pin CLK")
        elif BUFFER_CELL.match(cell) or INVERTER_CELL.match(cell):
            net = single(pins.get("A"), f"{where}: clock buffer {name} pin A")
        else:
            raise CheckError(f"{where}: clock net {net} is driven by {name} ({cell}), "
                             f"which is neither a buffer, an inverter nor a clock gate, so it cannot be traced")


def single(nets, where):
    if not nets or len(nets) != 1:
        raise CheckError(f"{where} is not connected to one net")
    return nets[0]


def percent(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else "n/a"


def measure(netlist_path, masters, clock_ports):
    log(f"reading {netlist_path}")
    netlist = Netlist(netlist_path)
    netlist.parse()
    log(f"module {netlist.module}: {len(netlist.instances)} instances, {len(netlist.ports)} ports")

    # Map each driven net to its driver
    drivers = {}
    for cell, name, pins in netlist.instances:
        master = masters.get(cell)
        if master is None:
            raise CheckError(f"instance {name} is of cell {cell}, which no LEF file defines")
        for pin, nets in pins.items():
            if pin in master["outputs"]:
                for net in nets:
                    if net is not None:
                        drivers[net] = (cell, name, pin, pins)

    # Trace every flop and macro clock pin
    flops = defaultdict(lambda: [0, 0])
    macros = defaultdict(lambda: [0, 0])
    gates_used = set()
    for cell, name, pins in netlist.instances:
        master = masters[cell]
        if master["class"] == "BLOCK":
            clock_pins = sorted(pin for pin in master["pins"] if MACRO_CLOCK_PIN.search(pin))
            if not clock_pins:
                raise CheckError(f"macro {name} ({cell}) has no clock pin")
            domains = set()
            gated = True
            for pin in clock_pins:
                net = single(pins.get(pin), f"macro {name} pin {pin}")
                domain, gates = trace(net, netlist, drivers, clock_ports, f"macro {name} pin {pin}")
                domains.add(domain)
                gated = gated and bool(gates)
                gates_used.update(gates)
            if len(domains) != 1:
                raise CheckError(f"macro {name} is clocked from {', '.join(sorted(domains))}")
            entry = macros[domains.pop()]
            entry[0] += 1
            entry[1] += int(gated)
        elif master["clocks"] and not GATE_CELL.match(cell):
            if not FLOP_CELL.match(cell):
                raise CheckError(f"instance {name} is of clocked cell {cell}, which is neither a flop nor a clock gate")
            net = single(pins.get("CLK"), f"flop {name} pin CLK")
            domain, gates = trace(net, netlist, drivers, clock_ports, f"flop {name}")
            entry = flops[domain]
            entry[0] += 1
            entry[1] += int(bool(gates))
            gates_used.update(gates)

    total = sum(entry[0] for entry in flops.values())
    if total == 0:
        raise CheckError(f"no flops found in {netlist_path}")
    gate_count = sum(1 for cell, _, _ in netlist.instances if GATE_CELL.match(cell))
    log(f"{total} flops, {sum(entry[0] for entry in macros.values())} macros, "
        f"{gate_count} clock gates, {len(gates_used)} of them in front of a flop or macro")

    # Report by clock domain
    print(f"{'clock':<12}{'flops':>8}{'gated':>8}{'share':>9}{'macros':>9}{'gated':>8}", flush=True)
    for domain in clock_ports:
        count, gated = flops[domain]
        macro_count, macro_gated = macros[domain]
        print(f"{domain:<12}{count:>8}{gated:>8}{percent(gated, count):>9}{macro_count:>9}{macro_gated:>8}", flush=True)
    gated_total = sum(entry[1] for entry in flops.values())
    macro_total = sum(entry[0] for entry in macros.values())
    macro_gated_total = sum(entry[1] for entry in macros.values())
    print(f"{'all':<12}{total:>8}{gated_total:>8}{percent(gated_total, total):>9}{macro_total:>9}{macro_gated_total:>8}",
          flush=True)
    log(f"{netlist_path}: {gated_total} of {total} flops ({percent(gated_total, total)}) are behind a clock gate")


def main():
    parser = argparse.ArgumentParser(description="Share of flops clocked through a clock gate, by clock domain")
    parser.add_argument("netlists", nargs="+", help="flat gate-level Verilog netlists")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--clock", action="append", help="clock input port (default: clk_core and clk_sched)")
    args = parser.parse_args()
    clock_ports = args.clock or ["clk_core", "clk_sched"]

    try:
        masters = read_lef(args.lef)
        for path in args.netlists:
            measure(path, masters, clock_ports)
    except CheckError as error:
        log(f"FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
