#!/usr/bin/env python3
"""Scan shift simulation of the Bluffton-EOC netlist: chain trace, flush, capture."""

import argparse
import hashlib
import json
import os
import random
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RESULTS = ROOT / "build/flow/results/ihp-sg13g2/bluffton/base"
BENCH = ROOT / "tests/scan/scan_tb.sv"

CHAINS = 8
CHAINS_PER_GROUP = 2
GROUPS = 4
EXEMPT_FLOPS = ("stagger_phase", "east_div", "east_data_div", "u_sync", "u_reset_sync", "sync_stage")
SRAM = "RM_IHPSG13_1P_512x32_c2_bm_bist"


class CheckError(Exception):
    pass


def pdk_path(*parts):
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise CheckError("PDK_ROOT is not set")
    path = Path(root, "ihp-sg13g2", "libs.ref", *parts)
    if not path.exists():
        raise CheckError(f"kit file missing: {path}")
    return path


# Liberty

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s{}():;,"]+|[{}():;,]')


def read_liberty(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    position = 0

    # Groups come back as (kind, arguments, attributes, children)
    def group(kind, arguments):
        nonlocal position
        attributes = {}
        children = []
        while True:
            token = tokens[position]
            if token == "}":
                position += 1
                return (kind, arguments, attributes, children)
            name = token
            position += 1
            token = tokens[position]
            if token == ":":
                value = tokens[position + 1]
                position += 2
                if tokens[position] == ";":
                    position += 1
                attributes[name] = value.strip('"')
            elif token == "(":
                position += 1
                values = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        values.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if tokens[position] == "{":
                    position += 1
                    children.append(group(name, values))
                else:
                    if tokens[position] == ";":
                        position += 1
                    attributes.setdefault(name, values)
            elif token == ";":
                position += 1
            else:
                raise CheckError(f"{path}: unexpected Liberty token {token!r} after {name!r}")

    tokens.append("}")
    library = group("file", [])[3][0]

    cells = {}
    for kind, arguments, attributes, children in library[3]:
        if kind != "cell":
            continue
        cell = {"pins": {}, "ff": None, "latch": None, "statetable": None, "attributes": attributes}
        for child_kind, child_arguments, child_attributes, grandchildren in children:
            if child_kind == "pin":
                for name in child_arguments:
                    cell["pins"][name] = child_attributes
            elif child_kind in ("ff", "latch"):
                cell[child_kind] = dict(child_attributes, outputs=child_arguments)
            elif child_kind == "statetable":
                cell["statetable"] = {"inputs": child_arguments[0].split(), "nodes": child_arguments[1].split(),
                                      "table": child_attributes["table"]}
        cells[arguments[0]] = cell
    return cells


# Liberty functions

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&+|^])")


def parse_function(text):
    """Liberty boolean function to a tree of ('and'|'or'|'xor', a, b), ('not', a), ('pin', name), ('const', v)."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            if text[position:].strip() == "":
                break
            raise CheckError(f"Liberty function not understood: {text!r}")
        tokens.append(match.group(1))
        position = match.end()

    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = expression()
            if take() != ")":
                raise CheckError(f"unbalanced Liberty function {text!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            raise CheckError(f"Liberty function not understood: {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def product():
        node = primary()
        while True:
            token = peek()
            if token in ("*", "&"):
                take()
                node = ("and", node, primary())
            elif token is not None and (token in ("!", "(", "0", "1") or re.match(r"[A-Za-z_]", token)):
                node = ("and", node, primary())
            else:
                return node

    def exclusive():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def expression():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = expression()
    if index != len(tokens):
        raise CheckError(f"Liberty function not understood: {text!r}")
    return tree


def verilog_expression(tree):
    kind = tree[0]
    if kind == "pin":
        return tree[1]
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "not":
        return f"(~{verilog_expression(tree[1])})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog_expression(tree[1])} {operator} {verilog_expression(tree[2])})"


def evaluate_function(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate_function(tree[1], values)
    a = evaluate_function(tree[1], values)
    b = evaluate_function(tree[2], values)
    return {"and": a & b, "or": a | b, "xor": a ^ b}[kind]


class Library:
    """Cells of the standard-cell and pad Liberty files, and the SRAM's ports from its kit model."""

    def __init__(self):
        self.cells = {}
        self.cells.update(read_liberty(pdk_path("sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")))
        self.pads = read_liberty(pdk_path("sg13g2_io", "lib", "sg13g2_io_typ_1p2V_3p3V_25C.lib"))
        self.cells.update(self.pads)
        self.sram_ports = verilog_ports(pdk_path("sg13g2_sram", "verilog", f"{SRAM}.v"), SRAM)

    def directions(self, cell):
        if cell == SRAM:
            return {name: direction for name, (direction, width) in self.sram_ports.items()}
        if cell not in self.cells:
            return None
        return {name: pin.get("direction", "").strip('"') for name, pin in self.cells[cell]["pins"].items()
                if pin.get("direction", "").strip('"') in ("input", "output", "inout")}

    def single_input(self, cell):
        """1 for a buffer, -1 for an inverter, 0 otherwise, judged from the Liberty function."""
        if cell not in self.cells or cell in self.pads:
            return 0
        data = self.cells[cell]
        if data["ff"] or data["latch"] or data["statetable"]:
            return 0
        directions = self.directions(cell)
        inputs = [name for name, direction in directions.items() if direction == "input"]
        outputs = [name for name, direction in directions.items() if direction == "output"]
        if len(inputs) != 1 or len(outputs) != 1:
            return 0
        function = data["pins"][outputs[0]].get("function")
        if not function or data["pins"][outputs[0]].get("three_state"):
            return 0
        tree = parse_function(function)
        table = (evaluate_function(tree, {inputs[0]: 0}), evaluate_function(tree, {inputs[0]: 1}))
        return {(0, 1): 1, (1, 0): -1}.get(table, 0)

    def is_scan_flop(self, cell):
        ff = self.cells.get(cell, {}).get("ff")
        return bool(ff) and "SCD" in ff.get("next_state", "") and "SCE" in ff.get("next_state", "")

    def is_flop(self, cell):
        return bool(self.cells.get(cell, {}).get("ff"))

    def is_clock_gate(self, cell):
        return "clock_gating_integrated_cell" in self.cells.get(cell, {}).get("attributes", {})


def verilog_ports(path, module):
    text = Path(path).read_text()
    match = re.search(r"\bmodule\s+" + re.escape(module) + r"\b(.*?)\bendmodule", text, re.S)
    if not match:
        raise CheckError(f"{path}: module {module} not found")
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"\b(input|output|inout)\s+(?:wire\s+|reg\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", match.group(1)):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    return ports


# Cell models for Verilator

def write_models(library, netlist, path):
    """Verilog models of the cells that the netlist uses, from the Liberty functions."""
    lines = ["// Cell models from the Liberty files, for Verilator", ""]
    for cell in sorted({cell for cell, pins in netlist.instances.values()}):
        if cell == SRAM:
            lines += sram_stub(library)
            continue
        if cell not in library.cells:
            lines += passive_module(cell, netlist.unmodelled.get(cell, {}))
            continue
        data = library.cells[cell]
        directions = library.directions(cell)
        ports = sorted(directions)
        lines.append(f"module {cell} ({', '.join(ports)});")
        for name in ports:
            direction = directions[name]
            if direction == "inout":
                direction = "output" if data["pins"][name].get("function") else "input"
            lines.append(f"  {direction} {name};")
        ff = data["ff"]
        latch = data["latch"]
        table = data["statetable"]
        if ff:
            state, state_n = ff["outputs"]
            lines.append(f"  reg {state};")
            lines.append(f"  wire {state_n} = ~{state};")
            clock = verilog_expression(parse_function(ff["clocked_on"]))
            lines.append(f"  wire clock_event = {clock};")
            events = ["posedge clock_event"]
            body = []
            if "clear" in ff:
                lines.append(f"  wire clear_event = {verilog_expression(parse_function(ff['clear']))};")
                events.append("posedge clear_event")
                body.append(f"if (clear_event) {state} <= 1'b0;")
            if "preset" in ff:
                lines.append(f"  wire preset_event = {verilog_expression(parse_function(ff['preset']))};")
                events.append("posedge preset_event")
                body.append(f"if (preset_event) {state} <= 1'b1;")
            if "clear" in ff and "preset" in ff and ff.get("clear_preset_var1") != "L":
                raise CheckError(f"{cell}: clear and preset together are not modelled")
            body.append(f"{state} <= {verilog_expression(parse_function(ff['next_state']))};")
            lines.append(f"  always @({' or '.join(events)})")
            lines.append("    " + "\n    else ".join(body))
        elif latch:
            state, state_n = latch["outputs"]
            lines.append(f"  reg {state};")
            lines.append(f"  wire {state_n} = ~{state};")
            enable = verilog_expression(parse_function(latch["enable"]))
            data_in = verilog_expression(parse_function(latch["data_in"]))
            lines.append("  always_latch")
            if "clear" in latch:
                clear = verilog_expression(parse_function(latch["clear"]))
                lines.append(f"    if ({clear}) {state} = 1'b0;\n    else if ({enable}) {state} = {data_in};")
            else:
                lines.append(f"    if ({enable}) {state} = {data_in};")
        elif table:
            node = table["nodes"][0]
            lines.append(f"  reg {node};")
            rows = [row.strip() for row in table["table"].split(",") if row.strip()]
            conditions = []
            for row in rows:
                inputs, current, following = [part.split() for part in row.split(":")]
                if following[0] in ("N", "-"):
                    continue
                terms = []
                for name, value in zip(table["inputs"], inputs):
                    if value == "L":
                        terms.append(f"~{name}")
                    elif value == "H":
                        terms.append(name)
                    elif value != "-":
                        raise CheckError(f"{cell}: statetable entry {value} not modelled")
                if current[0] != "-":
                    raise CheckError(f"{cell}: statetable depends on its state")
                conditions.append((" & ".join(terms) or "1'b1", {"L": "1'b0", "H": "1'b1"}[following[0]]))
            lines.append("  always_latch")
            lines.append("    " + "\n    else ".join(f"if ({condition}) {node} = {value};"
                                                       for condition, value in conditions))
        for name in ports:
            pin = data["pins"][name]
            function = pin.get("function") or pin.get("state_function")
            if directions[name] == "input" or not function:
                continue
            if pin.get("three_state"):
                enable = verilog_expression(parse_function(pin["three_state"]))
                lines.append(f"  assign {name} = {enable} ? 1'bz : {verilog_expression(parse_function(function))};")
            else:
                lines.append(f"  assign {name} = {verilog_expression(parse_function(function))};")
        lines += ["endmodule", ""]
    Path(path).write_text("\n".join(lines))


def sram_stub(library):
    # The SRAM reads back a fixed word, since every bit that depends on it is left out of the capture check.
    lines = [f"module {SRAM} ({', '.join(sorted(library.sram_ports))});"]
    for name, (direction, width) in sorted(library.sram_ports.items()):
        vector = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"  {direction} {vector}{name};")
    for name, (direction, width) in sorted(library.sram_ports.items()):
        if direction == "output":
            word = random.Random(name).getrandbits(width)
            lines.append(f"  assign {name} = {width}'h{word:x};")
    lines += ["endmodule", ""]
    return lines


def passive_module(cell, pins):
    lines = [f"module {cell} ({', '.join(sorted(pins))});"]
    for pin, width in sorted(pins.items()):
        vector = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"  input {vector}{pin};")
    lines += ["endmodule", ""]
    return lines


# Netlist

NETLIST_TOKEN = re.compile(
    r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{}.,;:=#]")


class Netlist:
    """Flat structural Verilog: ports, instances with one net name per pin bit, and assigns."""

    def __init__(self, path, library):
        self.path = Path(path)
        self.library = library
        text = self.path.read_text()
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = NETLIST_TOKEN.findall(text)
        self.position = 0
        self.buses = {}
        self.ports = {}
        self.instances = {}
        self.assigns = []
        self.parse()
        self.connect()

    def take(self, expected=None):
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            raise CheckError(f"{self.path}: expected {expected!r}, found {token!r} near token {self.position}")
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position]

    def parse(self):
        while self.take() != "module":
            pass
        self.top = name_of(self.take())
        while self.take() != ";":
            pass
        while True:
            token = self.take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                self.declaration(token)
            elif token == "assign":
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                if len(left) != len(right):
                    raise CheckError(f"{self.path}: assign of unequal widths")
                self.assigns.append((left, right))
            else:
                self.instance(token)

    def declaration(self, kind):
        msb = lsb = None
        if self.peek() == "wire":
            self.take()
        if self.peek() == "[":
            self.take()
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
        while True:
            name = name_of(self.take())
            if msb is not None:
                self.buses[name] = (msb, lsb)
            if kind in ("input", "output", "inout"):
                self.ports[name] = kind
            token = self.take()
            if token == ";":
                return
            if token != ",":
                raise CheckError(f"{self.path}: declaration of {name} not understood")

    def expression(self):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression()
                token = self.take()
                if token == "}":
                    return bits
                if token != ",":
                    raise CheckError(f"{self.path}: concatenation not understood")
        if "'" in token:
            width, value = token.split("'")
            base = value[0].lower() if value[0] not in "sS" else value[1].lower()
            digits = value.lstrip("sS")[1:].replace("_", "")
            if any(c in "xXzZ?" for c in digits):
                raise CheckError(f"{self.path}: constant {token} has x or z bits")
            number = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
            width = int(width) if width else 32
            return [f"1'b{(number >> i) & 1}" for i in reversed(range(width))]
        name = name_of(token)
        if self.position < len(self.tokens) and self.peek() == "[" and (
                not token.startswith("\\") or name in self.buses):
            self.take()
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take()
                low = int(self.take())
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        if name in self.buses:
            msb, lsb = self.buses[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]

    def instance(self, cell):
        name = name_of(self.take())
        self.take("(")
        pins = {}
        if self.peek() == ")":
            self.take()
        else:
            while True:
                self.take(".")
                pin = self.take()
                self.take("(")
                bits = [] if self.peek() == ")" else self.expression()
                self.take(")")
                pins[pin] = bits
                token = self.take()
                if token == ")":
                    break
                if token != ",":
                    raise CheckError(f"{self.path}: connection list of {name} not understood")
        self.take(";")
        self.instances[name] = (cell, pins)

    def connect(self):
        """Driver of every net bit, as (instance, pin, bit index)."""
        self.drivers = {}
        self.unmodelled = {}
        for name, (cell, pins) in self.instances.items():
            directions = self.library.directions(cell)
            if directions is None:
                # Cells without a model, such as bond pads, count as loads only.
                self.unmodelled.setdefault(cell, {})
                for pin, bits in pins.items():
                    self.unmodelled[cell][pin] = max(len(bits), self.unmodelled[cell].get(pin, 0))
                directions = {pin: "input" for pin in pins}
            for pin, bits in pins.items():
                if pin not in directions:
                    raise CheckError(f"{self.path}: {cell} has no pin {pin}")
                if directions[pin] != "output":
                    continue
                for index, bit in enumerate(reversed(bits)):
                    if bit in self.drivers:
                        raise CheckError(f"{self.path}: net {bit} has two drivers")
                    self.drivers[bit] = (name, pin, index)
        for left, right in self.assigns:
            for target, source in zip(left, right):
                self.drivers[target] = ("assign", source, 0)

    def pin(self, instance, pin):
        cell, pins = self.instances[instance]
        bits = pins.get(pin) or []
        if len(bits) != 1:
            return None
        return bits[0]


def name_of(token):
    return token[1:] if token.startswith("\\") else token


# Chain trace

class Trace:
    """Chains walked back from each east_data pad to its west_data pad, scan flop by scan flop."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.library = netlist.library
        self.findings = []
        self.chains = []
        self.group_of_net = {}
        self.on_chain = set()
        self.gated = set()
        instances = netlist.instances
        self.scan_flops = sorted(name for name, (cell, pins) in instances.items()
                                 if self.library.is_scan_flop(cell))
        self.plain_flops = sorted(name for name, (cell, pins) in instances.items()
                                  if self.library.is_flop(cell) and not self.library.is_scan_flop(cell))
        for name in ("u_pad_test_mode", "u_pad_test_scan_en") + tuple(
                f"u_pad_{side}_data_{k}" for side in ("west", "east") for k in range(CHAINS)):
            if name not in instances:
                raise CheckError(f"{netlist.path}: pad {name} missing")
        self.scan_enable = netlist.pin("u_pad_test_scan_en", "p2c")
        self.test_mode = netlist.pin("u_pad_test_mode", "p2c")
        for k in range(CHAINS):
            self.trace_chain(k)
        self.check_coverage()

    def finding(self, check, chain, text, flops=()):
        self.findings.append({"check": check, "chain": chain, "text": text, "flops": list(flops)})

    def source(self, net):
        """First driver behind buffers, inverters and assigns, with the number of inversions modulo 2."""
        parity = 0
        for _ in range(10000):
            if net is None:
                return None, None, parity
            if net.startswith("1'b"):
                return "constant", net, parity
            driver = self.netlist.drivers.get(net)
            if driver is None:
                return None, net, parity
            instance, pin, index = driver
            if instance == "assign":
                net = pin
                continue
            cell = self.netlist.instances[instance][0]
            kind = self.library.single_input(cell)
            if kind == 0:
                return instance, pin, parity
            inputs = [name for name, direction in self.library.directions(cell).items() if direction == "input"]
            net = self.netlist.pin(instance, inputs[0])
            parity ^= kind == -1
        raise CheckError(f"buffer loop behind net {net}")

    def clock_group(self, flop):
        """Group whose mux drives the flop's clock, through buffers, clock gates and the test muxes."""
        net = self.netlist.pin(flop, "CLK")
        visited = []
        parity = 0
        covered = -1
        group = None
        while net is not None:
            if net in self.group_of_net:
                group, tail_parity, tail_gated = self.group_of_net[net]
                parity ^= tail_parity
                if tail_gated:
                    covered = len(visited) - 1
                break
            visited.append((net, parity))
            instance, pin, hop_parity = self.source(net)
            parity ^= hop_parity
            if instance is None or instance == "constant":
                break
            match = re.fullmatch(r"u_core\.u_clock_reset\.u_mux_group(\d)\.u_cell", instance)
            cell = self.netlist.instances[instance][0]
            if match and pin == "X":
                group = int(match.group(1))
                net = None
            elif re.fullmatch(r"u_core\.u_clock_reset\.u_mux_(west|spi|east_div|east_data)\.u_cell", instance):
                net = self.netlist.pin(instance, "A1")
            elif self.library.is_clock_gate(cell) and pin == "GCLK":
                net = self.netlist.pin(instance, "CLK")
                covered = len(visited) - 1
            else:
                break
        gated = covered >= 0 or (net in self.group_of_net and self.group_of_net[net][2])
        for index, (visited_net, visited_parity) in enumerate(visited):
            self.group_of_net[visited_net] = (group, parity ^ visited_parity, index <= covered)
        return group, parity, gated

    def trace_chain(self, k):
        netlist = self.netlist
        mux = f"u_core.u_test_ctrl.u_scan_out_mux{k}"
        scan_in = f"u_pad_west_data_{k}"
        if mux not in netlist.instances:
            self.finding("path", k, f"scan output mux {mux} missing")
            self.chains.append(None)
            return
        instance, pin, out_parity = self.source(netlist.pin(f"u_pad_east_data_{k}", "c2p"))
        if (instance, pin) != (mux, "X"):
            self.finding("path", k, f"east_data[{k}] is driven by {instance}/{pin}, not by {mux}")
        select = self.source(netlist.pin(mux, "S"))
        if select != ("u_pad_test_mode", "p2c", 0):
            self.finding("path", k, f"{mux} selects on {select[0]}/{select[1]}, not on test_mode")

        # Walk from the scan output to the scan input
        flops = []
        links = []
        seen = set()
        wrong_enables = []
        net = netlist.pin(mux, "A1")
        broken = False
        while True:
            instance, pin, parity = self.source(net)
            if (instance, pin) == (scan_in, "p2c"):
                links.append(parity)
                break
            cell = netlist.instances.get(instance, ("", {}))[0]
            if instance is None or not self.library.is_scan_flop(cell) or pin not in ("Q", "Q_N"):
                self.finding("path", k, f"chain {k} breaks after {len(flops)} flops at {instance}/{pin} ({cell})")
                broken = True
                break
            if instance in seen or instance in self.on_chain:
                self.finding("path", k, f"chain {k} meets {instance} twice")
                broken = True
                break
            seen.add(instance)
            flops.append(instance)
            links.append(parity ^ (pin == "Q_N"))
            enable = self.source(netlist.pin(instance, "SCE"))
            if enable != ("u_pad_test_scan_en", "p2c", 0):
                wrong_enables.append(f"{instance} takes its scan enable from {enable[0]}/{enable[1]}"
                                     + (" inverted" if enable[2] else ""))
            net = netlist.pin(instance, "SCD")
        self.on_chain.update(seen)
        if wrong_enables:
            self.finding("enable", k, f"{len(wrong_enables)} flops of chain {k}, first: {wrong_enables[0]}")

        # Positions count from the scan input
        flops.reverse()
        links.reverse()
        cumulative = []
        parity = 0
        for position in range(len(flops)):
            parity ^= links[position]
            cumulative.append(parity)
        out_parity ^= links[-1] if flops else 0
        groups = {}
        for flop in flops:
            group, clock_parity, gated = self.clock_group(flop)
            if gated:
                self.gated.add(flop)
            groups.setdefault(group, []).append(flop)
            if clock_parity:
                self.finding("group", k, f"{flop} takes an inverted clock")
        expected_group = k // CHAINS_PER_GROUP
        for group, members in groups.items():
            if group != expected_group:
                self.finding("group", k, f"{len(members)} flops of chain {k} are on group {group}, "
                                         f"not {expected_group}, first {members[0]}")
        self.chains.append(None if broken else {
            "chain": k, "group": expected_group, "flops": flops, "cumulative": cumulative,
            "out_parity": out_parity, "first": flops[0] if flops else None,
            "last": flops[-1] if flops else None})

    def check_coverage(self):
        missing = [flop for flop in self.scan_flops if flop not in self.on_chain]
        if missing:
            self.finding("coverage", None, f"{len(missing)} scan flops are on no chain, first {missing[0]}", missing)
        # Spare flops stay out of the chains by design.
        strays = [flop for flop in self.plain_flops
                  if not any(word in flop for word in EXEMPT_FLOPS) and not flop.startswith("spare_")]
        if strays:
            self.finding("coverage", None, f"{len(strays)} flops without scan are not exempt, first {strays[0]}",
                         strays)

    def summary(self):
        rows = []
        for k, chain in enumerate(self.chains):
            if chain is None:
                rows.append((k, k // CHAINS_PER_GROUP, None, None, None))
            else:
                rows.append((k, chain["group"], len(chain["flops"]), chain["first"], chain["last"]))
        return rows


# Reference from the synthesis netlist and the kit's Verilog models

X = 2
GATES = {"and": 0, "or": 1, "xor": 2, "nand": 3, "nor": 4, "xnor": 5, "buf": 6, "not": 7}
UDP_CODE = 8


def ternary_and(values):
    result = 1
    for value in values:
        if value == 0:
            return 0
        if value == X:
            result = X
    return result


def ternary_or(values):
    result = 0
    for value in values:
        if value == 1:
            return 1
        if value == X:
            result = X
    return result


def ternary_xor(values):
    result = 0
    for value in values:
        if value == X:
            return X
        result ^= value
    return result


def ternary_not(value):
    return X if value == X else 1 - value


class KitModels:
    """Gate-level function of each cell as written in the kit's Verilog models."""

    def __init__(self):
        self.primitives = {}
        udp = pdk_path("sg13g2_stdcell", "verilog", "sg13g2_udp.v").read_text()
        for name, body in re.findall(r"\bprimitive\s+(\w+)\s*\(.*?\);(.*?)\bendprimitive", udp, re.S):
            sequential = re.search(r"\breg\b", body) is not None
            rows = []
            table = re.search(r"\btable\b(.*?)\bendtable", body, re.S).group(1)
            for line in re.sub(r"//[^\n]*", "", table).split(";"):
                if line.strip():
                    rows.append(line.split(":"))
            self.primitives[name] = {"sequential": sequential, "rows": rows}
        self.modules = {}
        for path in (pdk_path("sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
                     pdk_path("sg13g2_io", "verilog", "sg13g2_io.v")):
            text = re.sub(r"//[^\n]*", "", path.read_text())
            for name, body in re.findall(r"\bmodule\s+(\w+)\s*\(.*?\);(.*?)\bendmodule", text, re.S):
                body = re.sub(r"\bspecify\b.*?\bendspecify\b", "", body, flags=re.S)
                ports = {}
                for direction, names in re.findall(r"\b(input|output|inout)\s+([^;]+);", body):
                    for port in names.split(","):
                        ports[port.strip()] = direction
                statements = []
                for target, source in re.findall(r"\bassign\s+(\w+)\s*=\s*(\w+)\s*;", body):
                    statements.append(("buf", [target, source]))
                for primitive, arguments in re.findall(r"^\s*(\w+)\s*(?:\w+\s*)?\(([^;]*)\)\s*;", body, re.M):
                    if primitive in GATES or primitive in self.primitives:
                        statements.append((primitive, [argument.strip() for argument in arguments.split(",")]))
                    elif primitive in ("bufif0", "bufif1", "notif0", "notif1"):
                        statements.append((primitive, None))
                self.modules[name] = {"ports": ports, "statements": statements}
        self.tables = {}

    def table(self, name):
        """Output of a combinational primitive for every input vector over 0, 1 and X."""
        if name in self.tables:
            return self.tables[name]
        rows = self.primitives[name]["rows"]
        width = len(rows[0][0].split())

        def lookup(vector):
            for row in rows:
                entries = row[0].split()
                if all(entry == "?" or (entry == "b" and value in "01") or entry == value
                       for entry, value in zip(entries, vector)):
                    return {"0": 0, "1": 1}.get(row[1].strip(), X)
            return X

        table = {}
        for code in range(3 ** width):
            vector = [(code // 3 ** i) % 3 for i in range(width)]
            completions = [[]]
            for value in vector:
                completions = [c + [v] for c in completions for v in ((0, 1) if value == X else (value,))]
            results = {lookup(["01"[v] for v in completion]) for completion in completions}
            table[tuple(vector)] = results.pop() if len(results) == 1 else X
        self.tables[name] = table
        return table


class Reference:
    """Ternary evaluation of the synthesis netlist: loaded state in, state after one core_clk pulse out."""

    def __init__(self, netlist, kit):
        self.netlist = netlist
        self.kit = kit
        self.ids = {"1'b0": 0, "1'b1": 1}
        self.gates = []
        self.flops = {}
        self.latches = []
        self.sram_outputs = []
        self.unknown_inputs = []
        for name, (cell, pins) in netlist.instances.items():
            self.add_instance(name, cell, pins)
        for left, right in netlist.assigns:
            for target, source in zip(left, right):
                self.gates.append((GATES["buf"], self.id(target), (self.id(source),)))
        self.order()

    def id(self, net):
        if net not in self.ids:
            self.ids[net] = len(self.ids)
        return self.ids[net]

    def add_instance(self, name, cell, pins):
        if cell == SRAM:
            for pin, bits in pins.items():
                if self.netlist.library.directions(SRAM)[pin] == "output":
                    self.sram_outputs += [self.id(bit) for bit in bits]
            return
        if cell not in self.kit.modules:
            if self.netlist.library.directions(cell) is None and not any(
                    self.netlist.drivers.get(bit, ("",))[0] == name for bits in pins.values() for bit in bits):
                return
            raise CheckError(f"kit model of {cell} missing")
        model = self.kit.modules[cell]
        ports = {}
        for port in model["ports"]:
            bits = pins.get(port)
            if bits and len(bits) == 1:
                ports[port] = bits[0]

        def net(local):
            if local in ("0", "1'b0"):
                return 0
            if local in ("1", "1'b1"):
                return 1
            if local.startswith("delayed_") and local[8:] in model["ports"]:
                local = local[8:]
            if local in ports:
                return self.id(ports[local])
            return self.id(f"{name}/{local}")

        for primitive, arguments in model["statements"]:
            if arguments is None:
                raise CheckError(f"{cell}: tristate primitive in the reference")
            if primitive in GATES:
                self.gates.append((GATES[primitive], net(arguments[0]), tuple(net(a) for a in arguments[1:])))
            elif primitive == "ihp_dff_r":
                q, notifier, clock, data, reset, xcr = arguments
                self.flops[name] = (net(q), net(clock), net(data), net(reset))
            elif primitive == "ihp_latch":
                q, notifier, enable, data = arguments
                self.latches.append((net(q), net(enable), net(data)))
            elif not self.kit.primitives[primitive]["sequential"]:
                table = self.kit.table(primitive)
                self.gates.append((UDP_CODE, net(arguments[0]), tuple(net(a) for a in arguments[1:]), table))
            else:
                raise CheckError(f"{cell}: primitive {primitive} is not modelled in the reference")

    def order(self):
        """Gates in evaluation order; flop, latch and SRAM outputs are sources."""
        driver = {}
        for index, gate in enumerate(self.gates):
            if gate[1] in driver:
                raise CheckError(f"reference net {gate[1]} has two drivers")
            driver[gate[1]] = index
        waiting = [0] * len(self.gates)
        users = {}
        for index, gate in enumerate(self.gates):
            for source in set(gate[2]):
                if source in driver:
                    waiting[index] += 1
                    users.setdefault(source, []).append(index)
        ready = [index for index, count in enumerate(waiting) if count == 0]
        ordered = []
        while ready:
            index = ready.pop()
            ordered.append(self.gates[index])
            for user in users.get(self.gates[index][1], []):
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(ordered) != len(self.gates):
            raise CheckError(f"combinational loop in the synthesis netlist ({len(self.gates) - len(ordered)} gates)")
        self.gates = ordered

    def evaluate(self, values):
        for gate in self.gates:
            code = gate[0]
            inputs = [values[source] for source in gate[2]]
            if code == 0:
                result = ternary_and(inputs)
            elif code == 1:
                result = ternary_or(inputs)
            elif code == 2:
                result = ternary_xor(inputs)
            elif code == 3:
                result = ternary_not(ternary_and(inputs))
            elif code == 4:
                result = ternary_not(ternary_or(inputs))
            elif code == 5:
                result = ternary_not(ternary_xor(inputs))
            elif code == 6:
                result = inputs[0]
            elif code == 7:
                result = ternary_not(inputs[0])
            else:
                result = gate[3][tuple(inputs)]
            values[gate[1]] = result

    def settle(self, values, state, latches):
        """Combinational values with open latches and asynchronous resets applied, to a fixed point."""
        for _ in range(20):
            for flop, (q, clock, data, reset) in self.flops.items():
                values[q] = state[flop]
            for index, (q, enable, data) in enumerate(self.latches):
                values[q] = latches[index]
            self.evaluate(values)
            changed = False
            for flop, (q, clock, data, reset) in self.flops.items():
                if values[reset] == 1 and state[flop] != 0:
                    state[flop] = 0
                    changed = True
                elif values[reset] == X and state[flop] == 1:
                    state[flop] = X
                    changed = True
            for index, (q, enable, data) in enumerate(self.latches):
                if values[enable] == 1 and latches[index] != values[data]:
                    latches[index] = values[data]
                    changed = True
                elif values[enable] == X and latches[index] != values[data] and latches[index] != X:
                    latches[index] = X
                    changed = True
            if not changed:
                return
        raise CheckError("reference does not settle")

    def capture(self, state, inputs, clock="core_clk", unknown_sram=True):
        """State after one pulse on the clock port, rising then falling, with every input held."""
        values = [X] * len(self.ids)
        values[0] = 0
        values[1] = 1
        for net in self.sram_outputs:
            values[net] = X if unknown_sram else 0
        for net, value in inputs.items():
            values[self.id(net)] = value
        state = dict(state)
        latches = [X] * len(self.latches)
        clock_net = self.id(clock)

        values[clock_net] = 0
        self.settle(values, state, latches)
        for level in (1, 0):
            before = list(values)
            values[clock_net] = level
            # Clocks move first, so open latches see the old state and flops sample their old data.
            self.settle(values, dict(state), list(latches))
            updates = {}
            for flop, (q, clock_id, data, reset) in self.flops.items():
                old, new = before[clock_id], values[clock_id]
                if old == 1 or new == 0:
                    continue
                if old == 0 and new == 1:
                    updates[flop] = before[data]
                elif before[data] != state[flop]:
                    updates[flop] = X
            state.update(updates)
            self.settle(values, state, latches)
        return state


# Verilator model

def build_model(netlist, work, jobs, log):
    """Verilator build of the netlist with the Liberty cell models, reused while its sources are unchanged."""
    work.mkdir(parents=True, exist_ok=True)
    models = work / "cells.v"
    write_models(netlist.library, netlist, models)
    digest = hashlib.sha256()
    for path in (netlist.path, models, BENCH):
        digest.update(Path(path).read_bytes())
    key = digest.hexdigest()[:16]
    binary = work / "obj_dir" / "Vscan_tb"
    stamp = work / "obj_dir" / "sources.sha"
    if binary.exists() and stamp.exists() and stamp.read_text() == key:
        log(f"{work.name}: model is up to date")
        return binary
    if shutil.which("verilator") is None:
        raise CheckError("verilator is not on PATH")
    shutil.rmtree(work / "obj_dir", ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "--top-module", "scan_tb", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-LATCH", "-Wno-TIMESCALEMOD",
               "--output-split", "20000", "-j", str(jobs), "--Mdir", str(work / "obj_dir"),
               # The bench runs for seconds, so unoptimized C++ halves the build time at little cost.
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               str(BENCH), str(models), str(netlist.path)]
    started = time.time()
    with open(work / "verilator.log", "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not binary.exists():
        raise CheckError(f"Verilator build failed, see {work / 'verilator.log'}")
    stamp.write_text(key)
    log(f"{work.name}: Verilator build took {time.time() - started:.0f} s")
    return binary


def simulate(binary, commands, work, expected_strobes):
    command_file = work / "commands.txt"
    strobe_file = work / "strobes.txt"
    command_file.write_text("\n".join(commands) + "\n")
    strobe_file.unlink(missing_ok=True)
    result = subprocess.run([str(binary), f"+commands={command_file}", f"+strobes={strobe_file}"],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=600)
    (work / "simulation.log").write_text(result.stdout)
    if result.returncode != 0 or not strobe_file.exists():
        raise CheckError(f"simulation failed, see {work / 'simulation.log'}")
    lines = strobe_file.read_text().split()
    if len(lines) < 2 or lines[-2] != "end" or int(lines[-1]) != expected_strobes:
        raise CheckError(f"simulation ended early: {len(lines)} lines in {strobe_file}")
    values = []
    for line in lines[:-2]:
        if not re.fullmatch(r"[0-9a-f]{2}", line):
            raise CheckError(f"strobe {line!r} is not a byte (x or z on east_data)")
        values.append(int(line, 16))
    return values


# Tester program

FLUSH_HEAD = [0, 1] * 16 + [0, 0, 1, 1] * 8


class Plan:
    """Scan-in streams, loaded states and capture inputs of one run, and the command file that applies them."""

    def __init__(self, chains, patterns, flush_bits, seed):
        rng = random.Random(seed)
        self.chains = chains
        lengths = [len(chain["flops"]) for chain in chains]
        longest = max(lengths)
        self.loads = []
        self.inputs = []
        for _ in range(patterns):
            self.loads.append([[rng.getrandbits(1) for _ in chain["flops"]] for chain in chains])
            self.inputs.append({"west_data": rng.getrandbits(8), "vector": rng.getrandbits(21) & ~(1 << 16)})
        self.vector = rng.getrandbits(21) & ~(1 << 16)

        # Segment j ends with the load of pattern j and starts by unloading pattern j - 1.
        self.segments = []
        for index in range(patterns + 1):
            head = flush_bits if index in (0, patterns) else 0
            length = longest + head
            streams = []
            for k, chain in enumerate(chains):
                stream = [rng.getrandbits(1) for _ in range(length)]
                if head:
                    stream[:len(FLUSH_HEAD)] = FLUSH_HEAD
                if index < patterns:
                    size = lengths[k]
                    for position in range(size):
                        stream[length - 1 - position] = self.loads[index][k][position] ^ chain["cumulative"][position]
                streams.append(stream)
            self.segments.append({"length": length, "streams": streams})

    def commands(self):
        lines = [f"i {self.vector:x}", "r 0", "e 1"]
        for index, segment in enumerate(self.segments):
            if index > 0:
                inputs = self.inputs[index - 1]
                lines += [f"i {inputs['vector']:x}", f"d {inputs['west_data']:x}", "e 0", "c 0", "e 1"]
            for cycle in range(segment["length"]):
                byte = sum(segment["streams"][k][cycle] << k for k in range(len(self.chains)))
                lines.append(f"s {byte:x}")
            lines.append("p 0")
        return lines

    def strobe_count(self):
        return sum(segment["length"] + 1 for segment in self.segments)

    def port_values(self, index):
        inputs = self.inputs[index]
        vector = inputs["vector"]
        values = {"rst_n": 1, "test_mode": 1, "test_scan_en": 0, "west_clk": 0, "spi_sclk": 0,
                  "west_frame": (vector >> 20) & 1, "spi_mosi": (vector >> 19) & 1, "spi_cs_n": (vector >> 18) & 1,
                  "east_busy": (vector >> 17) & 1, "test_bist_en": (vector >> 16) & 1}
        for bit in range(16):
            values[f"test_spare[{bit}]"] = (vector >> bit) & 1
        for bit in range(8):
            values[f"west_data[{bit}]"] = (inputs["west_data"] >> bit) & 1
        return values


# Expectations and comparison

def name_findings(trace, reference, renamed=None):
    """Every scan flop must be a flop of the synthesis netlist under the same name, and the reverse.

    A metal-only ECO builds a new register from a spare flop of another name; renamed maps the synthesis name to
    that flop, which must then be a plain flop off the chains, so the reference leaves it unknown."""
    renamed = renamed or {}
    missing = [flop for flop in trace.scan_flops if flop not in reference.flops]
    extra = [flop for flop in reference.flops if flop not in trace.scan_flops and flop not in trace.plain_flops
             and renamed.get(re.sub(r"\$_[A-Z0-9_]+_$", "", flop)) not in trace.plain_flops]
    if not missing and not extra:
        return []
    return [{"check": "names", "chain": None, "flops": missing + extra,
             "text": f"{len(missing)} scan flops missing there{', first ' + missing[0] if missing else ''}; "
                     f"{len(extra)} of its flops missing here{', first ' + extra[0] if extra else ''}"}]


def expected_captures(plan, reference, trace, log):
    """Captured state of every scan flop for each pattern, 0, 1 or X, from the synthesis netlist."""
    flops = [flop for chain in trace.chains for flop in chain["flops"]]
    captures = []
    for index in range(len(plan.loads)):
        state = {flop: X for flop in reference.flops}
        for k, chain in enumerate(trace.chains):
            for position, flop in enumerate(chain["flops"]):
                state[flop] = plan.loads[index][k][position]
        captures.append(reference.capture(state, plan.port_values(index)))
    log(f"reference: {len(captures)} captures of {len(flops)} scan flops from {reference.netlist.path.name}")
    return captures


def exclusion_causes(plan, reference, trace):
    """Unknown captured bits of the first pattern, by cause: SRAM data, flops off the chains, or both."""
    state = {flop: X for flop in reference.flops}
    for k, chain in enumerate(trace.chains):
        for position, flop in enumerate(chain["flops"]):
            state[flop] = plan.loads[0][k][position]
    ports = plan.port_values(0)
    full = reference.capture(state, ports)
    sram_only = reference.capture({flop: (0 if value == X else value) for flop, value in state.items()}, ports)
    state_only = reference.capture(state, ports, unknown_sram=False)
    causes = {"SRAM data": 0, "flops off the chains": 0, "both together": 0}
    examples = {}
    for flop in trace.on_chain:
        if full[flop] != X:
            continue
        if sram_only[flop] == X:
            cause = "SRAM data"
        elif state_only[flop] == X:
            cause = "flops off the chains"
        else:
            cause = "both together"
        causes[cause] += 1
        examples.setdefault(cause, flop)
    return causes, examples


def compare(plan, trace, captures, strobes):
    """Every strobe against its expectation; flush covers reset and shifted data, capture the unloads."""
    results = {k: {"flush": 0, "flush_bad": [], "capture": 0, "capture_bad": [], "excluded": 0, "length": None}
               for k in range(len(trace.chains))}
    offset = 0
    for index, segment in enumerate(plan.segments):
        length = segment["length"]
        for k, chain in enumerate(trace.chains):
            size = len(chain["flops"])
            cumulative = chain["cumulative"]
            out_parity = chain["out_parity"]
            result = results[k]
            observed = [(strobes[offset + n] >> k) & 1 for n in range(length + 1)]
            for n in range(length + 1):
                if n < size:
                    position = size - 1 - n
                    value = 0 if index == 0 else captures[index - 1][chain["flops"][position]]
                    if value != X:
                        value ^= cumulative[size - 1] ^ cumulative[position] ^ out_parity
                    kind = "flush" if index == 0 else "capture"
                    where = (index, n, chain["flops"][position])
                else:
                    value = segment["streams"][k][n - size] ^ cumulative[size - 1] ^ out_parity
                    kind = "flush"
                    where = (index, n, f"scan-in bit {n - size}")
                if value == X:
                    result["excluded"] += 1
                    continue
                result[kind] += 1
                if observed[n] != value:
                    result[kind + "_bad"].append(where)
            if index == 0:
                result["length"] = measured_length(observed, segment["streams"][k],
                                                   cumulative[size - 1] ^ out_parity)
        offset += length + 1
    return results


def measured_length(observed, stream, parity):
    """Shift cycles from scan input to scan output that explain the first segment, or None."""
    matches = []
    for delay in range(1, len(stream) - len(FLUSH_HEAD)):
        if all(observed[n] == stream[n - delay] ^ parity for n in range(delay, len(observed))):
            matches.append(delay)
    return matches[0] if len(matches) == 1 else None


# Planted faults

class NetlistText:
    """Pin-level edits on the text of a netlist."""

    def __init__(self, path):
        self.text = Path(path).read_text()
        self.edits = []

    def span(self, instance):
        token = re.escape("\\" + instance) + r"\s" if re.search(r"[^A-Za-z0-9_]", instance) else \
            r"\b" + re.escape(instance) + r"\b"
        match = re.search(r"(?m)^\s*([A-Za-z_]\w*)\s+" + token + r"\s*\(", self.text)
        if not match:
            raise CheckError(f"instance {instance} not found in the netlist text")
        end = self.text.index(");", match.end())
        return match, end

    def pin_match(self, instance, pin):
        match, end = self.span(instance)
        found = re.compile(r"\." + pin + r"\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)").search(self.text, match.end(), end)
        if not found:
            raise CheckError(f"{instance} has no pin {pin} in the netlist text")
        return found

    def pin_text(self, instance, pin):
        return self.pin_match(instance, pin).group(1)

    def set_pins(self, changes):
        """changes: (instance, pin, text) applied together, so that swaps read the old texts."""
        spans = []
        for instance, pin, text in changes:
            found = self.pin_match(instance, pin)
            spans.append((found.start(1), found.end(1), text))
        for start, end, text in sorted(spans, reverse=True):
            self.text = self.text[:start] + text + self.text[end:]

    def swap(self, first, second, pin):
        a = self.pin_text(first, pin)
        b = self.pin_text(second, pin)
        self.set_pins([(first, pin, b), (second, pin, a)])

    def drop_scan(self, instance, plain_cell):
        """The flop becomes a plain flop: new cell name, no SCD and SCE."""
        for pin in ("SCD", "SCE"):
            found = self.pin_match(instance, pin)
            start = found.start()
            end = found.end()
            tail = re.match(r"\s*,", self.text[end:])
            if tail:
                end += tail.end()
            else:
                head = re.search(r",\s*$", self.text[:start])
                start = head.start()
            self.text = self.text[:start] + self.text[end:]
        match, _ = self.span(instance)
        self.text = self.text[:match.start(1)] + plain_cell + self.text[match.end(1):]

    def rename(self, instance, new_name):
        match, _ = self.span(instance)
        start = self.text.index(instance, match.end(1))
        self.text = self.text[:start] + new_name + self.text[start + len(instance):]

    def write(self, path):
        Path(path).parent.mkdir(parents=True, exist_ok=True)
        Path(path).write_text(self.text)


def trace_faults(trace, path, netlist_path):
    """Netlist with one fault per trace finding, and the findings that each must raise."""
    chains = trace.chains
    text = NetlistText(netlist_path)
    faults = []

    def middle(k, shift=0):
        return chains[k]["flops"][len(chains[k]["flops"]) // 2 + shift]

    text.swap(middle(0), middle(1), "SCD")
    faults.append(("scan inputs of chains 0 and 1 swapped at their middle flops", "path", 0, "u_pad_west_data_1"))
    faults.append(("", "path", 1, "u_pad_west_data_0"))

    text.swap(middle(2), middle(2, 5), "SCD")
    loop = [middle(2, shift) for shift in range(5)]
    faults.append(("scan inputs of two flops of chain 2, five apart, swapped into a loop", "coverage", None, loop))

    text.set_pins([(middle(4), "SCE", text.pin_text("u_core.u_test_ctrl.u_scan_out_mux4", "S"))])
    faults.append(("scan enable of a chain 4 flop taken from test_mode", "enable", 4, middle(4)))

    text.set_pins([(middle(6), "CLK", text.pin_text(middle(4, 3), "CLK"))])
    faults.append(("clock of a chain 6 flop taken from a group 2 flop", "group", 6, middle(6)))

    text.drop_scan(middle(7), "sg13g2_dfrbpq_1")
    faults.append(("a chain 7 flop left without scan", "path", 7, "sg13g2_dfrbpq_1"))
    faults.append(("", "coverage", None, "flops without scan are not exempt"))

    renamed = chains[3]["flops"][0]
    text.rename(renamed, renamed + "_renamed")
    faults.append(("first flop of chain 3 renamed", "names", None, [renamed + "_renamed", renamed]))
    text.write(path)
    return faults


def shift_fault(trace, path, netlist_path):
    """Netlist with a chain 0 flop, past the middle, on the clock of a group 1 flop."""
    chain0 = trace.chains[0]["flops"]
    moved = next(flop for flop in chain0[len(chain0) // 2:] if flop not in trace.gated)
    donor = next(flop for flop in trace.chains[2]["flops"] if flop not in trace.gated)
    text = NetlistText(netlist_path)
    text.set_pins([(moved, "CLK", text.pin_text(donor, "CLK"))])
    text.write(path)
    return moved


def capture_fault(trace, captures, path, netlist_path):
    """Netlist with the D inputs of two chain 5 flops swapped."""
    text = NetlistText(netlist_path)
    # The pair must capture different known values on clocks without a gate, so that the swap shows.
    chain5 = [flop for flop in trace.chains[5]["flops"] if flop not in trace.gated and captures[0][flop] != X]
    first = chain5[len(chain5) // 2]
    second = next(flop for flop in chain5 if captures[0][flop] not in (X, captures[0][first])
                  and text.pin_text(flop, "D") != text.pin_text(first, "D"))
    text.swap(first, second, "D")
    text.write(path)
    return first, second


# Fault outcomes

def finding_matches(finding, check, chain, expected):
    if finding["check"] != check or finding["chain"] != chain:
        return False
    if isinstance(expected, str):
        return expected in finding["text"]
    return set(expected) <= set(finding["flops"])


def judge_trace_faults(faults, findings):
    rows = []
    description = ""
    for text, check, chain, expected in faults:
        description = text or description
        caught = any(finding_matches(finding, check, chain, expected) for finding in findings)
        rows.append({"fault": description, "check": check, "chain": chain, "caught": caught})
    return rows


def judge_shift_fault(moved, findings, results, lengths):
    """The moved flop must fail group, flush, length and capture on chain 0, and leave the other shifts alone."""
    chain0 = results[0]
    others = [k for k in results if k != 0]
    return [
        {"fault": f"chain 0 flop {moved} on a group 1 clock", "check": "group (trace)",
         "caught": [(f["check"], f["chain"]) for f in findings] == [("group", 0)]},
        {"fault": "same", "check": "flush", "caught": bool(chain0["flush_bad"])},
        {"fault": "same", "check": f"length ({chain0['length']} simulated for {lengths[0]} traced)",
         "caught": chain0["length"] == lengths[0] - 1},
        {"fault": "same", "check": "capture", "caught": bool(chain0["capture_bad"])},
        {"fault": "same", "check": "flush and length pass on chains 1 to 7",
         "caught": all(not results[k]["flush_bad"] and results[k]["length"] == lengths[k] for k in others)}]


def judge_capture_fault(pair, findings, results, lengths):
    """The swapped pair must fail capture on exactly those two bits and nothing else."""
    chain5 = results[5]
    first_pattern = {flop for segment, n, flop in chain5["capture_bad"] if segment == 1}
    every_pattern = {flop for segment, n, flop in chain5["capture_bad"]}
    others = [k for k in results if k != 5]
    return [
        {"fault": f"chain 5 flops {' and '.join(pair)} with swapped D", "check": "capture, on exactly the pair",
         "caught": first_pattern == set(pair) and every_pattern <= set(pair)},
        {"fault": "same", "check": "trace, flush and length pass; capture passes on the other chains",
         "caught": not findings and all(not results[k]["flush_bad"] and results[k]["length"] == lengths[k]
                                        for k in results)
                   and all(not results[k]["capture_bad"] for k in others)}]


# Report

def chain_table(trace, results):
    lines = ["chain  group  traced  simulated  flush bits  bad  capture bits  bad  excluded  first flop / last flop"]
    for k, chain in enumerate(trace.chains):
        if chain is None:
            lines.append(f"{k:<5}  {k // CHAINS_PER_GROUP:<5}  broken")
            continue
        result = results.get(k) if results else None
        if result is None:
            lines.append(f"{k:<5}  {chain['group']:<5}  {len(chain['flops']):<6}  not simulated")
        else:
            simulated = result["length"] if result["length"] is not None else "none"
            lines.append(f"{k:<5}  {chain['group']:<5}  {len(chain['flops']):<6}  {simulated!s:<9}  "
                         f"{result['flush']:<10}  {len(result['flush_bad']):<3}  {result['capture']:<12}  "
                         f"{len(result['capture_bad']):<3}  {result['excluded']:<8}  {chain['first']}")
        lines.append(" " * 94 + f"{chain['last']}")
    return lines


def chain_failures(trace, results):
    failures = []
    for k, chain in enumerate(trace.chains):
        result = results[k]
        if result["length"] != len(chain["flops"]):
            failures.append(f"chain {k}: simulated length {result['length']}, traced {len(chain['flops'])}")
        for kind in ("flush", "capture"):
            bad = result[kind + "_bad"]
            if bad:
                segment, n, where = bad[0]
                failures.append(f"chain {k}: {len(bad)} {kind} mismatches, first in segment {segment} "
                                f"strobe {n} ({where})")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", default=str(RESULTS / "6_final.v"))
    parser.add_argument("synthesis", nargs="?", default=str(RESULTS / "1_2_yosys.v"))
    parser.add_argument("--work", default=str(ROOT / "build/scansim"))
    parser.add_argument("--patterns", type=int, default=8)
    parser.add_argument("--flush-bits", type=int, default=256)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--renamed", help="file of lines 'REGISTER NETLIST_FLOP' for registers built from spares, "
                        "the register named as in the synthesis netlist without Yosys's suffix")
    args = parser.parse_args()
    renamed = {}
    if args.renamed:
        for line in Path(args.renamed).read_text().splitlines():
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"{args.renamed}: unreadable line '{line}'")
            renamed[fields[0]] = fields[1]
        if not renamed:
            sys.exit(f"{args.renamed}: no registers")
    args.renamed_map = renamed

    started = time.time()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    report = []

    def log(text):
        line = f"[{time.time() - started:6.1f} s] {text}"
        print(line, flush=True)
        report.append(line)

    verdict = {"netlist": args.netlist, "synthesis": args.synthesis, "pass": False}
    try:
        verdict.update(run(args, work, log))
    except CheckError as error:
        log(f"ERROR {error}")
        verdict["error"] = str(error)
    verdict["seconds"] = round(time.time() - started)
    log(f"SCAN SIM {'PASS' if verdict['pass'] else 'FAIL'} in {verdict['seconds']} s")
    (work / "report.txt").write_text("\n".join(report) + "\n")
    (work / "report.json").write_text(json.dumps(verdict, indent=1, default=list) + "\n")
    return 0 if verdict["pass"] else 1


def run(args, work, log):
    for path in (args.netlist, args.synthesis, BENCH):
        if not Path(path).exists():
            raise CheckError(f"{path} does not exist")
    # Three Verilator builds run side by side with the reference in the main thread.
    jobs = max(1, (args.threads - 1) // 3)
    library = Library()
    kit = KitModels()
    netlist = Netlist(args.netlist, library)
    unmodelled = ", ".join(f"{cell} ({sum(1 for c, p in netlist.instances.values() if c == cell)})"
                           for cell in sorted(netlist.unmodelled))
    log(f"netlist {netlist.path}: {len(netlist.instances)} instances; without a model, taken as loads only: "
        f"{unmodelled or 'none'}")
    trace = Trace(netlist)
    synthesis = Netlist(args.synthesis, library)
    reference = Reference(synthesis, kit)
    findings = trace.findings + name_findings(trace, reference, args.renamed_map)
    log(f"trace: {len(trace.scan_flops)} scan flops, {len(trace.plain_flops)} flops without scan "
        f"(all exempt: stagger divider, east dividers, synchronizers, spare cells), {len(trace.gated)} scan flops behind clock "
        f"gates; {len(trace.on_chain)} on the chains")
    for finding in findings:
        log(f"FINDING {finding['check']}: {finding['text']}")
    outcome = {"findings": findings, "chains": [None if c is None else {
        "chain": c["chain"], "group": c["group"], "length": len(c["flops"]), "first": c["first"],
        "last": c["last"], "inversions": sum(c["cumulative"]) + c["out_parity"]} for c in trace.chains]}
    if any(chain is None for chain in trace.chains):
        for line in chain_table(trace, None):
            log(line)
        raise CheckError("a chain is broken, so nothing is simulated")

    plan = Plan(trace.chains, args.patterns, args.flush_bits, args.seed)
    pool = ThreadPoolExecutor(max_workers=3)
    model = pool.submit(build_model, netlist, work / "netlist", jobs, log)
    captures = expected_captures(plan, reference, trace, log)
    causes, examples = exclusion_causes(plan, reference, trace)
    unknown = sum(causes.values())
    log(f"excluded from the capture check in pattern 0: {unknown} of {len(trace.on_chain)} scan flops, unknown "
        f"in the reference: " + ", ".join(f"{count} from {cause}" + (f" (e.g. {examples[cause]})"
                                                                  if cause in examples else "")
                                           for cause, count in causes.items()))
    outcome["excluded_pattern0"] = causes
    unknown_counts = [sum(1 for flop in trace.on_chain if capture[flop] == X) for capture in captures]
    never = sorted(flop for flop in trace.on_chain if all(capture[flop] == X for capture in captures))
    log(f"unknown scan flops per pattern: {min(unknown_counts)} to {max(unknown_counts)}; unknown in every "
        f"pattern: {len(never)}, listed in excluded.txt")
    (work / "excluded.txt").write_text("".join(f"{flop}\n" for flop in never))
    outcome["excluded_per_pattern"] = unknown_counts

    # Faults
    faults = work / "faults"
    moved = shift_fault(trace, faults / "shift_fault.v", args.netlist)
    shift_netlist = Netlist(faults / "shift_fault.v", library)
    shift_model = pool.submit(build_model, shift_netlist, faults / "shift", jobs, log)
    pair = capture_fault(trace, captures, faults / "capture_fault.v", args.netlist)
    capture_netlist = Netlist(faults / "capture_fault.v", library)
    capture_model = pool.submit(build_model, capture_netlist, faults / "capture", jobs, log)
    planted = trace_faults(trace, faults / "trace_faults.v", args.netlist)
    faulty_trace = Trace(Netlist(faults / "trace_faults.v", library))
    trace_rows = judge_trace_faults(planted, faulty_trace.findings + name_findings(faulty_trace, reference, args.renamed_map))

    # Netlist under test
    commands = plan.commands()
    strobes = simulate(model.result(), commands, work / "netlist", plan.strobe_count())
    results = compare(plan, trace, captures, strobes)
    cycles = sum(segment["length"] for segment in plan.segments)
    log(f"simulation: {cycles} shift cycles, {args.patterns} captures, {len(strobes)} strobes")
    for line in chain_table(trace, results):
        log(line)
    for group in range(GROUPS):
        members = [chain for chain in trace.chains if chain["group"] == group]
        log(f"group {group}: chains {' and '.join(str(chain['chain']) for chain in members)}, "
            f"{sum(len(chain['flops']) for chain in members)} flops")
    compared = sum(result["capture"] for result in results.values())
    excluded = sum(result["excluded"] for result in results.values())
    log(f"capture check: {compared} unloaded bits compared, {excluded} left out as unknown")
    failures = chain_failures(trace, results)
    for failure in failures:
        log(f"FAIL {failure}")
    outcome["results"] = {k: {key: (len(value) if isinstance(value, list) else value)
                              for key, value in result.items()} for k, result in results.items()}

    # Faulty netlists, each simulated against its own trace
    lengths = [len(chain["flops"]) for chain in trace.chains]
    rows = list(trace_rows)
    details = []
    for name, netlist_of_fault, built, judge, planted_fault in (
            ("shift", shift_netlist, shift_model, judge_shift_fault, moved),
            ("capture", capture_netlist, capture_model, judge_capture_fault, pair)):
        fault_trace = Trace(netlist_of_fault)
        if any(chain is None for chain in fault_trace.chains):
            raise CheckError(f"{name} fault netlist has a broken chain")
        fault_strobes = simulate(built.result(), commands, faults / name, plan.strobe_count())
        fault_results = compare(plan, fault_trace, captures, fault_strobes)
        rows += judge(planted_fault, fault_trace.findings, fault_results, lengths)
        for k, result in fault_results.items():
            for kind in ("flush", "capture"):
                if result[kind + "_bad"]:
                    segment, n, where = result[kind + "_bad"][0]
                    details.append(f"  {name} fault, chain {k} {kind}: {len(result[kind + '_bad'])} mismatches, "
                                   f"first in segment {segment} strobe {n} ({where})")
    pool.shutdown()
    log(f"planted faults in {faults}, each of which must fail its check:")
    for row in rows:
        chain = f" chain {row['chain']}" if row.get("chain") is not None else ""
        log(f"  {'failed as planted' if row['caught'] else 'NOT CAUGHT'}: {row['check']}{chain}: {row['fault']}")
    for line in details:
        log(line)
    outcome["faults"] = rows
    outcome["pass"] = not findings and not failures and all(row["caught"] for row in rows)
    return outcome


if __name__ == "__main__":
    sys.exit(main())
