"""Structural netlist and Liberty reader"""

import gzip
import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=#])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.port_order = []
        self.buses = {}
        self.instances = []
        self.assigns = []

    def expand_name(self, name):
        if name in self.buses:
            msb, lsb = self.buses[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


class Instance:
    def __init__(self, cell, name, line):
        self.cell = cell
        self.name = name
        self.line = line
        self.pins = {}


def constant_bits(text):
    size, _, rest = text.partition("'")
    if not rest:
        value = int(text)
        width = max(value.bit_length(), 1)
        return [f"1'b{(value >> shift) & 1}" for shift in range(width - 1, -1, -1)]
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "").lower()
    bits_per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if bits_per_digit is None:
        value = int(digits)
        bits = bin(value)[2:]
    else:
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += ("x" if digit == "x" else "z") * bits_per_digit
            else:
                bits += bin(int(digit, 16 if base == "h" else 8 if base == "o" else 2))[2:].zfill(bits_per_digit)
    width = int(size) if size else len(bits)
    bits = bits[-width:].rjust(width, "0")
    return [f"1'b{bit}" for bit in bits]


class Parser:
    def __init__(self, text, path):
        self.path = path
        self.tokens = []
        line = 1
        for match in TOKEN.finditer(text):
            kind = match.lastgroup
            value = match.group()
            if kind in ("space", "comment"):
                line += value.count("\n")
                continue
            if kind == "other":
                raise NetlistError(f"{path}:{line}: unexpected character {value!r}")
            self.tokens.append((kind, value, line))
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ("end", "", -1)

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end":
            raise NetlistError(f"{self.path}: unexpected end of file")
        if expected is not None and token[1] != expected:
            raise NetlistError(f"{self.path}:{token[2]}: expected {expected!r}, found {token[1]!r}")
        self.position += 1
        return token

    def fail(self, text):
        raise NetlistError(f"{self.path}:{self.peek()[2]}: {text}")

    def parse(self):
        modules = {}
        while self.peek()[0] != "end":
            if self.peek()[1] != "module":
                self.fail(f"expected module, found {self.peek()[1]!r}")
            module = self.module()
            if module.name in modules:
                self.fail(f"module {module.name} defined twice")
            modules[module.name] = module
        return modules

    def module(self):
        self.take("module")
        module = Module(self.take()[1].lstrip("\\"))
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                module.port_order.append(self.take()[1])
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while self.peek()[1] != "endmodule":
            keyword = self.peek()[1]
            if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module)
            elif keyword == "assign":
                self.assign(module)
            else:
                self.instance(module)
        self.take("endmodule")
        for name in module.port_order:
            if name not in module.ports:
                raise NetlistError(f"{self.path}: port {name} of {module.name} has no direction")
        return module

    def bit_range(self):
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def declaration(self, module):
        keyword = self.take()[1]
        if self.peek()[1] == "wire":
            self.take()
        span = self.bit_range() if self.peek()[1] == "[" else None
        while True:
            name = self.take()[1]
            if span is not None:
                module.buses[name] = span
            if keyword in ("input", "output", "inout"):
                module.ports[name] = keyword
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            break

    def expression(self, module):
        kind, value, line = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if kind == "number":
            self.take()
            return constant_bits(value)
        if kind in ("name", "escaped"):
            self.take()
            if self.peek()[1] == "[" and kind == "name":
                self.take("[")
                msb = int(self.take()[1])
                if self.peek()[1] == ":":
                    self.take(":")
                    lsb = int(self.take()[1])
                    self.take("]")
                    step = -1 if msb >= lsb else 1
                    return [f"{value}[{index}]" for index in range(msb, lsb + step, step)]
                self.take("]")
                return [f"{value}[{msb}]"]
            return module.expand_name(value)
        self.fail(f"cannot read the expression at {value!r}")

    def assign(self, module):
        self.take("assign")
        left = self.expression(module)
        self.take("=")
        right = self.expression(module)
        self.take(";")
        if len(left) != len(right):
            self.fail("assign with unequal widths")
        module.assigns += list(zip(left, right))

    def instance(self, module):
        cell = self.take()[1].lstrip("\\")
        if self.peek()[1] == "#":
            self.fail(f"parameters on instance of {cell} are not read")
        kind, name, line = self.take()
        instance = Instance(cell, name.lstrip("\\"), line)
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            if pin in instance.pins:
                self.fail(f"pin {pin} of {name} connected twice")
            instance.pins[pin] = bits
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(instance)


def read_netlists(paths):
    modules = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise NetlistError(f"cannot read netlist {path}: {error.strerror}")
        for name, module in Parser(text, path).parse().items():
            if name in modules:
                raise NetlistError(f"module {name} is defined in more than one netlist")
            modules[name] = module
    return modules


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.sequential = False
        self.clock_gate = False
        self.clocked_on = None
        self.next_state = None

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def buffer_kind(self):
        """'buffer' or 'inverter' for a one-input, one-output logic cell"""
        if self.sequential or self.clock_gate:
            return None
        inputs, outputs = self.inputs(), self.outputs()
        if len(inputs) != 1 or len(outputs) != 1:
            return None
        function = self.functions.get(outputs[0], "").replace(" ", "")
        while function.startswith("(") and function.endswith(")"):
            function = function[1:-1]
        if function == inputs[0]:
            return "buffer"
        if function in (f"!{inputs[0]}", f"!({inputs[0]})", f"{inputs[0]}'"):
            return "inverter"
        return None

    def and_inputs(self):
        """The two input pins of a two-input AND cell, else None"""
        if self.sequential or self.clock_gate:
            return None
        inputs, outputs = self.inputs(), self.outputs()
        if len(inputs) != 2 or len(outputs) != 1:
            return None
        function = re.sub(r"[\s()]", "", self.functions.get(outputs[0], ""))
        if sorted(re.split(r"[*&]", function)) != sorted(inputs):
            return None
        return inputs

    def samples_without(self, pin, held):
        """Whether the next state ignores pin while the pins in held keep their values"""
        if not self.next_state:
            raise NetlistError(f"cell {self.name} has no next_state to read")
        expression = boolean_expression(self.next_state, self.name)
        names = sorted(set(re.findall(r"[A-Za-z_]\w*", self.next_state)) - set(held) - {pin})
        for values in range(1 << len(names)):
            scope = {name: bool(values >> index & 1) for index, name in enumerate(names)}
            scope.update({name: bool(value) for name, value in held.items()})
            if eval(expression, {}, {**scope, pin: False}) != eval(expression, {}, {**scope, pin: True}):
                return False
        return True


def boolean_expression(text, cell):
    """A Liberty function as a Python expression: ! ' * & + | and parentheses"""
    tokens = re.findall(r"[A-Za-z_]\w*|[!'*&+|^()]|\S", text)
    out = []
    previous = None
    for token in tokens:
        operand_start = re.fullmatch(r"[A-Za-z_]\w*", token) or token in ("(", "!")
        if operand_start and previous in ("name", ")", "'"):
            out.append(" and ")
        if re.fullmatch(r"[A-Za-z_]\w*", token):
            out.append(token)
            previous = "name"
        elif token == "!":
            out.append(" not ")
            previous = "!"
        elif token == "'":
            # a postfix complement applies to the operand just before it
            if previous != "name":
                raise NetlistError(f"cannot read the function '{text}' of {cell}")
            out[-1] = f"(not {out[-1]})"
            previous = "'"
        elif token in ("*", "&"):
            out.append(" and ")
            previous = "op"
        elif token in ("+", "|"):
            out.append(" or ")
            previous = "op"
        elif token in "()":
            out.append(token)
            previous = token
        else:
            raise NetlistError(f"cannot read the function '{text}' of {cell}")
    return "".join(out)


CELL = re.compile(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)')
PIN = re.compile(r'^\s*(pin|bus)\s*\(\s*"?([\w$\[\]]+)"?\s*\)')


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        try:
            with opener(path, "rt") as handle:
                for line in handle:
                    text = line.lstrip()
                    if text.startswith("cell"):
                        match = CELL.match(line)
                        if match:
                            cell = cells.setdefault(match.group(1), Cell(match.group(1)))
                            pin = None
                            continue
                    if cell is None:
                        continue
                    if text.startswith(("pin", "bus")):
                        match = PIN.match(line)
                        if match:
                            pin = match.group(2)
                            continue
                    if text.startswith("direction") and pin is not None:
                        cell.directions[pin] = text.split(":", 1)[1].strip(" ;\n\"")
                    elif text.startswith(("function", "state_function")) and pin is not None:
                        cell.functions[pin] = text.split(":", 1)[1].strip(" ;\n\"")
                    elif re.match(r"(ff|latch|statetable)\s*\(", text):
                        cell.sequential = True
                    elif text.startswith("next_state"):
                        cell.next_state = text.split(":", 1)[1].strip(" ;\n\"")
                    elif text.startswith("clocked_on"):
                        cell.clocked_on = text.split(":", 1)[1].strip(" ;\n\"")
                    elif text.startswith("clock_gating_integrated_cell"):
                        cell.clock_gate = True
        except OSError as error:
            raise NetlistError(f"cannot read Liberty {path}: {error.strerror}")
    for cell in cells.values():
        if cell.clock_gate:
            cell.sequential = False
    return cells
