#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import glob
import os
import re
import subprocess
import sys
import time

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")


class CheckError(Exception):
    pass


def select(name, index):
    # An escaped name can hold brackets itself, so its bits are kept apart by a space.
    return f"{name} [{index}]" if name.startswith("\\") else f"{name}[{index}]"


def say(message):
    print(f"scan: {message}", flush=True)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def read_models(paths):
    """Return the pin directions of every cell model and whether it has a clock edge."""
    models = {}
    declaration = re.compile(r"\b(input|output|inout)\b\s*(?:reg|wire|logic)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]*);")
    for path in paths:
        with open(path) as file:
            text = strip_comments(file.read())
        for match in re.finditer(r"\bmodule\s+([^\s(;#]+)\s*(?:#\s*\(.*?\)\s*)?(?:\((.*?)\))?\s*;(.*?)\bendmodule", text, re.S):
            name, _, body = match.groups()
            pins = {}
            for direction, msb, lsb, names in declaration.findall(match.group(0)):
                width = abs(int(msb) - int(lsb)) + 1 if msb else 1
                for pin in names.split(","):
                    pin = pin.strip().split("=")[0].strip()
                    if pin:
                        pins[pin] = (direction, width)
            models[name] = {"pins": pins, "clocked": "posedge" in body}
    return models


class Netlist:
    """A flat gate-level netlist: instances, ports and the nets that join them."""

    def __init__(self, path, top, models):
        with open(path) as file:
            self.tokens = TOKEN.findall(strip_comments(file.read()))
        self.position = 0
        self.models = models
        self.ports = {}
        self.vectors = {}
        self.instances = {}
        self.aliases = []
        self.parse(top)
        self.connect()

    # token reader
    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise CheckError("netlist ends early")
        if expected is not None and token != expected:
            raise CheckError(f"expected '{expected}' and found '{token}' at token {self.position}")
        self.position += 1
        return token

    def skip_to(self, token):
        while self.take() != token:
            pass

    def parse(self, top):
        while self.peek() is not None:
            if self.take() != "module":
                continue
            name = self.take()
            if name == top:
                self.parse_module()
                return
            self.skip_to("endmodule")
        raise CheckError(f"no module {top} in the netlist")

    def parse_module(self):
        self.skip_to(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return
            if token in ("input", "output", "inout", "wire", "reg", "logic", "tri"):
                self.parse_declaration(token)
            elif token == "assign":
                left = self.parse_expression()
                self.take("=")
                right = self.parse_expression()
                self.take(";")
                if len(left) != len(right):
                    raise CheckError(f"assign of {len(right)} bits to {len(left)} bits")
                self.aliases.extend(zip(left, right))
            elif token in ("supply0", "supply1", "parameter", "localparam", "specify"):
                self.skip_to(";")
            else:
                self.parse_instance(token)

    def parse_declaration(self, kind):
        if self.peek() in ("wire", "reg", "logic"):
            self.take()
        width = None
        if self.peek() == "[":
            self.take()
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            width = (msb, lsb)
        while True:
            name = self.take()
            if width:
                self.vectors[name] = width
            if kind in ("input", "output", "inout"):
                self.ports[name] = kind
            if self.take() == ";":
                return

    def bits(self, name):
        if name not in self.vectors:
            return [name]
        msb, lsb = self.vectors[name]
        step = -1 if msb >= lsb else 1
        return [select(name, index) for index in range(msb, lsb + step, step)]

    def parse_expression(self):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.parse_expression())
                if self.take() == "}":
                    return bits
        if "'" in token:
            size, value = token.split("'")
            value = value.lstrip("sS")
            base, digits = value[0].lower(), value[1:].replace("_", "").lower()
            if base != "b":
                digits = bin(int(digits, {"d": 10, "h": 16, "o": 8}[base]))[2:]
            width = int(size) if size else len(digits)
            digits = digits.rjust(width, "0")[-width:]
            return [f"1'b{digit}" for digit in digits]
        if self.peek() == "[":
            self.take()
            first = int(self.take())
            if self.peek() == ":":
                self.take()
                last = int(self.take())
                self.take("]")
                step = -1 if first >= last else 1
                return [select(token, index) for index in range(first, last + step, step)]
            self.take("]")
            return [select(token, first)]
        return self.bits(token)

    def parse_instance(self, cell):
        if self.peek() == "#":
            self.take()
            self.take("(")
            depth = 1
            while depth:
                token = self.take()
                depth += {"(": 1, ")": -1}.get(token, 0)
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.parse_expression() if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        if cell not in self.models:
            raise CheckError(f"instance {name} is of cell {cell}, which has no model")
        self.instances[name] = (cell, pins)

    # net building
    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def connect(self):
        self.parent = {}
        for left, right in self.aliases:
            left_root, right_root = self.find(left), self.find(right)
            if left_root != right_root:
                self.parent[left_root] = right_root
        self.drivers = {}
        self.loads = {}
        for port, direction in self.ports.items():
            for bit in self.bits(port):
                table = self.drivers if direction == "input" else self.loads
                table.setdefault(self.find(bit), []).append(("port", bit))
        for name, (cell, pins) in self.instances.items():
            directions = self.models[cell]["pins"]
            for pin, bits in pins.items():
                if pin not in directions:
                    raise CheckError(f"instance {name} ({cell}) has no pin {pin}")
                direction, width = directions[pin]
                if not bits:
                    continue
                if len(bits) != width:
                    raise CheckError(f"pin {name}/{pin} takes {width} bits and is given {len(bits)}")
                for index, bit in enumerate(bits):
                    pin_bit = pin if width == 1 else f"{pin}[{width - 1 - index}]"
                    table = self.loads if direction == "input" else self.drivers
                    table.setdefault(self.find(bit), []).append((name, pin_bit))
        for bit in list(self.loads) + list(self.drivers):
            if bit.startswith("1'b"):
                self.drivers.setdefault(bit, []).append(("constant", bit))

    def output_net(self, name):
        cell, pins = self.instances[name]
        for pin, bits in pins.items():
            if self.models[cell]["pins"][pin][0] == "output" and bits:
                return self.find(bits[0])
        return None

    def input_net(self, name, pin):
        bits = self.instances[name][1].get(pin, [])
        return self.find(bits[0]) if bits else None

    def describe(self, net):
        names = [bit for bit, root in self.parent.items() if root == net and not bit.startswith("1'b")]
        return " = ".join([net] + names[:2])


def is_scan_flop(netlist, cell):
    pins = netlist.models[cell]["pins"]
    return "SI" in pins and "SE" in pins and ("QN" in pins or "Q" in pins)


def scan_loads(netlist, net, inverted, chain):
    """Follow a net through buffers and inverters to the scan inputs and scan outputs it reaches."""
    reached = []
    pending = [(net, inverted)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            raise CheckError(f"chain {chain}: net {netlist.describe(net)} has {len(drivers)} drivers: "
                             + ", ".join(f"{name}/{pin}" for name, pin in drivers[:4]))
        for name, pin in netlist.loads.get(net, []):
            if name == "port":
                if pin.startswith("scan_out["):
                    reached.append(("port", pin, inverted))
                continue
            cell = netlist.instances[name][0]
            if pin == "SI" and is_scan_flop(netlist, cell):
                reached.append(("flop", name, inverted))
            elif BUFFER.match(cell) or INVERTER.match(cell):
                output = netlist.output_net(name)
                if output is not None:
                    pending.append((output, inverted ^ bool(INVERTER.match(cell))))
    return reached


def enable_source(netlist, net):
    """Trace a scan enable back through buffers and inverter pairs to its port."""
    inverted = False
    for _ in range(64):
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            return None
        name, pin = drivers[0]
        if name == "port":
            return None if inverted else pin
        if name == "constant":
            return None
        cell = netlist.instances[name][0]
        if not (BUFFER.match(cell) or INVERTER.match(cell)):
            return None
        inverted ^= bool(INVERTER.match(cell))
        net = netlist.input_net(name, "A")
    return None


def trace_chains(netlist, chains):
    """Return each chain as its flops, with the inversion from scan_in to scan_out."""
    traced = []
    on_chain = set()
    if netlist.ports.get("scan_in") != "input" or netlist.ports.get("scan_out") != "output":
        raise CheckError("the netlist has no scan_in and scan_out ports")
    for chain in range(chains):
        port = f"scan_in[{chain}]"
        net = netlist.find(port)
        inverted = False
        flops = []
        while True:
            reached = scan_loads(netlist, net, inverted, chain)
            if not reached:
                last = flops[-1] if flops else port
                raise CheckError(f"chain {chain} is cut after {len(flops)} flops: {last} reaches no scan input or scan_out")
            if len(reached) > 1:
                raise CheckError(f"chain {chain} forks after {len(flops)} flops into "
                                 + ", ".join(entry[1] for entry in reached[:4]))
            kind, name, inverted = reached[0]
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    raise CheckError(f"chain {chain} ends on {name}")
                break
            if name in on_chain:
                raise CheckError(f"chain {chain} meets {name} a second time")
            if enable_source(netlist, netlist.input_net(name, "SE")) != "scan_en":
                raise CheckError(f"chain {chain}: SE of {name} is not driven from scan_en")
            on_chain.add(name)
            flops.append(name)
            pins = netlist.models[netlist.instances[name][0]]["pins"]
            output = "QN" if "QN" in pins else "Q"
            inverted ^= output == "QN"
            net = netlist.input_net(name, output)
            if net is None:
                raise CheckError(f"chain {chain} is cut at {name}: its {output} is open")
        if not flops:
            raise CheckError(f"chain {chain} has no flop")
        traced.append((flops, inverted))
        say(f"chain {chain}: {len(flops)} flops, {'inverting' if inverted else 'not inverting'}, "
            f"first {flops[0]}, last {flops[-1]}")
    return traced, on_chain


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--cells", action="append", default=[], help="cell models, Verilog (repeatable)")
    parser.add_argument("--work", default=os.path.join(PROJECT, "build", "checks", "scan"))
    parser.add_argument("--top", default="soria_mdr")
    parser.add_argument("--chains", type=int, default=9)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for the simulation")
    arguments = parser.parse_args()
    start = time.time()

    # Read the models and the netlist
    testbench = os.path.join(PROJECT, "tb", "scan_shift_tb.sv")
    models = arguments.cells + sorted(glob.glob(os.path.join(PROJECT, "sim", "models", "*.v")))
    for path in [arguments.netlist, testbench] + models:
        if not os.path.isfile(path):
            raise CheckError(f"no file {path}")
    say(f"reading {len(models)} model files")
    cells = read_models(models)
    say(f"reading {arguments.netlist}")
    netlist = Netlist(arguments.netlist, arguments.top, cells)
    say(f"{len(netlist.instances)} instances, {len(netlist.ports)} ports")

    # Trace the chains
    traced, on_chain = trace_chains(netlist, arguments.chains)
    scan_flops = [name for name, (cell, _) in netlist.instances.items() if is_scan_flop(netlist, cell)]
    plain_flops = [name for name, (cell, _) in netlist.instances.items()
                   if cells[cell]["clocked"] and not is_scan_flop(netlist, cell) and not cell.startswith("fakeram")]
    off_chain = [name for name in scan_flops if name not in on_chain]
    if plain_flops:
        raise CheckError(f"{len(plain_flops)} flops have no scan input, first {plain_flops[0]}")
    if off_chain:
        raise CheckError(f"{len(off_chain)} scan flops are on no chain, first {off_chain[0]}")
    say(f"every one of {len(scan_flops)} scan flops is on a chain")

    # Check that every clock gate passes its clock in shift
    gates = [name for name, (cell, _) in netlist.instances.items() if {"GCLK", "SE"} <= set(cells[cell]["pins"])]
    for name in gates:
        if enable_source(netlist, netlist.input_net(name, "SE")) != "scan_en":
            raise CheckError(f"clock gate {name} has its SE not on scan_en")
    say(f"every one of {len(gates)} clock gates has SE on scan_en")

    # Simulate the shift
    # The testbench sends a 16-bit marker and then 0011 repeated, so the longest chain gets its
    # length plus the marker and eight repeats.
    longest = max(len(flops) for flops, _ in traced)
    shifts = longest + 48
    os.makedirs(arguments.work, exist_ok=True)
    program = os.path.join(arguments.work, "scan_shift.vvp")
    log_path = os.path.join(arguments.work, "scan_shift.log")
    command = ["iverilog", "-g2012", "-o", program, "-s", "scan_shift_tb", testbench, arguments.netlist] + models
    say("compiling with iverilog")
    compiled = subprocess.run(command, capture_output=True, text=True)
    if compiled.returncode != 0:
        raise CheckError("iverilog failed: " + (compiled.stderr or compiled.stdout).strip()[-2000:])
    say(f"shifting {shifts} cycles at 200 MHz, log in {log_path}")
    try:
        with open(log_path, "w") as log:
            simulated = subprocess.run(["vvp", "-n", program, f"+shifts={shifts}"], stdout=log,
                                       stderr=subprocess.STDOUT, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"simulation ran past {arguments.timeout} s")
    with open(log_path) as log:
        lines = log.read().splitlines()
    if simulated.returncode != 0 or f"scan: simulation done after {shifts} shifts" not in lines:
        raise CheckError(f"simulation did not finish, see {log_path}")

    # Compare each output with its input, delayed by the chain length
    inputs = {}
    outputs = {}
    for line in lines:
        match = re.match(r"scan: shift (\d+) in ([01xz]+)(?: out ([01xz]+))?$", line)
        if match:
            shift = int(match.group(1))
            inputs[shift] = match.group(2)[::-1]
            if match.group(3):
                outputs[shift] = match.group(3)[::-1]
    if len(inputs) != shifts + 1 or len(outputs) != shifts:
        raise CheckError(f"simulation log has {len(outputs)} of {shifts} shifts")
    failures = 0
    for chain, (flops, inverted) in enumerate(traced):
        length = len(flops)
        sent = "".join(inputs[shift][chain] for shift in range(shifts + 1))
        received = "".join(outputs[shift][chain] for shift in range(1, shifts + 1))
        flip = {"0": "1", "1": "0"} if inverted else {"0": "0", "1": "1"}
        expected = "".join(flip[bit] for bit in sent)
        compared = shifts - length + 1
        wrong = [shift for shift in range(length, shifts + 1) if received[shift - 1] != expected[shift - length]]
        marker = expected[:16]
        found = received.find(marker)
        arrival = "never" if found < 0 else f"after {found + 1} shifts"
        if wrong:
            failures += 1
            first = wrong[0]
            say(f"FAIL chain {chain}: {length} flops, marker {arrival}, {len(wrong)} of {compared} bits wrong, "
                f"first at shift {first} (got {received[first - 1]}, expected {expected[first - length]})")
        else:
            say(f"ok   chain {chain}: {length} flops, marker {arrival}, {compared} bits match")
    seconds = time.time() - start
    if failures:
        say(f"FAIL, {failures} of {len(traced)} chains do not shift ({seconds:.0f} s)")
        return 1
    say(f"PASS, {len(traced)} chains of {len(on_chain)} flops shift their pattern out after exactly their length ({seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        say(f"FAIL, {error}")
        sys.exit(1)
