#!/usr/bin/env python3
# ============================================================================
# netlist.py : structural Verilog and Liberty readers for the checks
# ============================================================================

import os
import re

PDK_ROOT  = os.environ.get("PDK_ROOT", "/opt/pdk")
CELL_LIB  = f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM      = "RM_IHPSG13_1P_512x64_c2_bm_bist"
SRAM_LIB  = f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/{SRAM}_typ_1p20V_25C.lib"

CONST0 = "1'b0"
CONST1 = "1'b1"
CONSTX = "1'bx"


class NetlistError(Exception):
    pass


# ============================================================================
# Liberty
# ============================================================================

class Cell:
    def __init__(self, name):
        self.name     = name
        self.inputs   = []
        self.outputs  = []
        self.function = {}
        self.flop     = False
        self.latch    = False
        self.gate     = False

    @property
    def kind(self):
        if self.flop:
            return "flop"
        if self.latch or self.gate:
            return "latch"
        if len(self.outputs) == 1 and not self.inputs:
            value = self.function.get(self.outputs[0], "")
            return {"1": "tie1", "0": "tie0"}.get(value, "other")
        if len(self.outputs) == 1 and len(self.inputs) == 1:
            value = self.function.get(self.outputs[0], "").replace(" ", "")
            if value == self.inputs[0]:
                return "buffer"
            if value in (f"!{self.inputs[0]}", f"{self.inputs[0]}'", f"!({self.inputs[0]})"):
                return "inverter"
        return "logic"


def _groups(text, start, end):
    """Top-level groups between start and end as (type, name, body_start, body_end)."""
    pattern = re.compile(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
    position = start
    while True:
        match = pattern.search(text, position, end)
        if not match:
            return
        depth = 1
        index = match.end()
        while depth and index < end:
            character = text[index]
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
            index += 1
        yield match.group(1), match.group(2), match.end(), index - 1
        position = index


def _attribute(text, name):
    match = re.search(rf"\b{name}\s*:\s*\"?([^\";]*)\"?\s*;", text)
    return match.group(1).strip() if match else None


def read_liberty(path, cells=None):
    if not os.path.isfile(path):
        raise NetlistError(f"cannot read Liberty file {path}")
    text  = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    cells = {} if cells is None else cells
    library = next(_groups(text, 0, len(text)), None)
    if library is None:
        raise NetlistError(f"no library group in {path}")
    for group, name, start, end in _groups(text, library[2], library[3]):
        if group != "cell":
            continue
        cell = Cell(name)
        if re.search(r"clock_gating_integrated_cell", text[start:end]):
            cell.gate = True
        for kind, pin, pin_start, pin_end in _groups(text, start, end):
            if kind in ("ff", "ff_bank"):
                cell.flop = True
            elif kind in ("latch", "latch_bank", "statetable"):
                cell.latch = True
            elif kind in ("pin", "bus"):
                own = text[pin_start:pin_end]
                direction = _attribute(own, "direction")
                base = pin.split("[")[0]
                if direction == "output" and base not in cell.outputs:
                    cell.outputs.append(base)
                    function = _attribute(own, "function")
                    if function is not None:
                        cell.function[base] = function
                elif direction == "input" and base not in cell.inputs:
                    cell.inputs.append(base)
        cells[name] = cell
    return cells


def read_cells():
    cells = read_liberty(CELL_LIB)
    read_liberty(SRAM_LIB, cells)
    return cells


# ============================================================================
# Structural Verilog
# ============================================================================

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_$][\w$]*)
  | (?P<symbol>[()\[\]{},;:.=#])
""", re.S | re.X)


def tokenize(text):
    position = 0
    tokens   = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"unexpected text on line {line}: {text[position:position + 30]!r}")
        kind = match.lastgroup
        if kind not in ("space", "comment", "attribute"):
            tokens.append((kind, match.group(kind)))
        position = match.end()
    return tokens


def constant_bits(text):
    match = re.fullmatch(r"(\d*)'[sS]?([bBhHdD])([0-9a-fA-FxXzZ_]+)", text)
    if not match:
        value = int(text)
        return [CONST1 if value >> bit & 1 else CONST0 for bit in reversed(range(32))]
    width = int(match.group(1)) if match.group(1) else 32
    base  = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "d":
        bits = bin(int(digits))[2:]
    else:
        step = 1 if base == "b" else 4
        bits = ""
        for digit in digits:
            if digit in "xz":
                bits += "x" * step
            else:
                bits += bin(int(digit, 16 if base == "h" else 2))[2:].zfill(step)
    bits = bits.rjust(width, "0")[-width:]
    return [{"0": CONST0, "1": CONST1}.get(bit, CONSTX) for bit in bits]


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name      = name
        self.ports     = []
        self.direction = {}
        self.ranges    = {}
        self.instances = {}
        self.assigns   = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction):
        return [bit for port in self.ports if self.direction.get(port) == direction
                for bit in self.bits(port)]


class Parser:
    def __init__(self, tokens):
        self.tokens   = tokens
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index][1] if index < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise NetlistError("unexpected end of netlist")
        value = self.tokens[self.position][1]
        if expected is not None and value != expected:
            raise NetlistError(f"expected {expected!r}, found {value!r} near token {self.position}")
        self.position += 1
        return value

    def skip_to(self, symbol):
        while self.take() != symbol:
            pass

    def identifier(self):
        value = self.take()
        return value[1:] if value.startswith("\\") else value

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take("{")
            if self.tokens[self.position][0] == "number" and self.peek(1) == "{":
                count = int(self.take())
                inner = self.expression(module)
                self.take("}")
                return inner * count
            bits = self.expression(module)
            while self.peek() == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        if self.tokens[self.position][0] == "number":
            return constant_bits(self.take())
        name = self.identifier()
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return module.bits(name)

    def module(self):
        self.take("module")
        module = Module(self.identifier())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token in ("input", "output", "inout", "wire", ","):
                    continue
                if token == "[":
                    self.position -= 1
                    self.range()
                    continue
                module.ports.append(token[1:] if token.startswith("\\") else token)
            self.take(")")
        self.take(";")
        while True:
            token = self.peek()
            if token == "endmodule":
                self.take()
                return module
            if token in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                self.take()
                span = self.range() if self.peek() == "[" else None
                names = [self.identifier()]
                while self.peek() == ",":
                    self.take(",")
                    names.append(self.identifier())
                self.take(";")
                for name in names:
                    if span is not None:
                        module.ranges[name] = span
                    if token in ("input", "output", "inout"):
                        module.direction[name] = token
                        if name not in module.ports:
                            module.ports.append(name)
                continue
            if token == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    right = ([CONST0] * len(left) + right)[-len(left):]
                module.assigns.extend(zip(left, right))
                continue
            if token in ("parameter", "localparam", "defparam", "specify", "initial", "always"):
                raise NetlistError(f"{token} in module {module.name} is not structural")
            cell = self.identifier()
            if self.peek() == "#":
                self.take("#")
                self.take("(")
                depth = 1
                while depth:
                    value = self.take()
                    depth += {"(": 1, ")": -1}.get(value, 0)
            instance = Instance(cell, self.identifier())
            self.take("(")
            while self.peek() != ")":
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take(".")
                pin = self.identifier()
                self.take("(")
                bits = [] if self.peek() == ")" else self.expression(module)
                self.take(")")
                instance.pins[pin] = bits
            self.take(")")
            self.take(";")
            module.instances[instance.name] = instance


def read_verilog(path):
    if not os.path.isfile(path):
        raise NetlistError(f"cannot read netlist {path}")
    parser  = Parser(tokenize(open(path).read()))
    modules = {}
    while parser.position < len(parser.tokens):
        token = parser.peek()
        if token == "module":
            module = parser.module()
            modules[module.name] = module
        elif token == "`timescale":
            parser.take()
        else:
            raise NetlistError(f"unexpected {token!r} outside a module in {path}")
    if not modules:
        raise NetlistError(f"no module in {path}")
    return modules


# ============================================================================
# Connectivity of one flat module
# ============================================================================

class Connectivity:
    """Drivers and loads of every net bit, with assigns merged."""

    def __init__(self, module, cells, black_boxes=False):
        self.module  = module
        self.cells   = dict(cells)
        self.parent  = {}
        for left, right in module.assigns:
            self.union(left, right)
        self.drivers = {}
        self.loads   = {}
        for port in module.ports:
            for index, bit in enumerate(module.bits(port)):
                endpoint = ("port", port, index)
                if module.direction.get(port) == "input":
                    self.drivers.setdefault(self.find(bit), []).append(endpoint)
                else:
                    self.loads.setdefault(self.find(bit), []).append(endpoint)
        for instance in module.instances.values():
            cell = self.cells.get(instance.cell)
            if cell is None and not black_boxes:
                raise NetlistError(f"instance {instance.name} is a {instance.cell}, which no library defines")
            if cell is None:
                # A black box drives nothing that can be traced through it
                cell = self.cells[instance.cell] = Cell(instance.cell)
            for pin, bits in instance.pins.items():
                width = len(bits)
                for index, bit in enumerate(bits):
                    endpoint = (instance.name, pin, width - 1 - index)
                    net = self.find(bit)
                    if pin in cell.outputs:
                        self.drivers.setdefault(net, []).append(endpoint)
                    else:
                        self.loads.setdefault(net, []).append(endpoint)

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        # A constant stays the name of its set
        if second.startswith("1'b"):
            first, second = second, first
        self.parent[second] = first

    def net(self, instance, pin, index=0):
        bits = self.module.instances[instance].pins.get(pin, [])
        if not bits:
            return None
        return self.find(bits[len(bits) - 1 - index])

    def kind(self, instance):
        if instance == "port":
            return "port"
        return self.cells[self.module.instances[instance].cell].kind
