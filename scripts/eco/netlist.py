"""Flat gate-level netlists, cell functions and bit-parallel simulation for the metal-only ECO."""

import gzip
import hashlib
import re

WIDTH = 1024
MASK = (1 << WIDTH) - 1

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


class Library:
    """Pin directions and output functions of the standard cells."""

    def __init__(self, paths):
        self.inputs = {}
        self.outputs = {}
        for path in paths:
            self._read(path)

    def _read(self, path):
        cell = None
        pin = None
        direction = None
        depth = 0
        with open_text(path) as handle:
            for line in handle:
                text = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", text)
                if match:
                    cell = match.group(1)
                    self.inputs.setdefault(cell, [])
                    self.outputs.setdefault(cell, {})
                    continue
                match = re.match(r"pin\s*\(\s*\"?([\w]+)\"?\s*\)", text)
                if match and cell:
                    pin = match.group(1)
                    direction = None
                    continue
                match = re.match(r"direction\s*:\s*(\w+)", text)
                if match and pin:
                    direction = match.group(1)
                    if direction == "input" and pin not in self.inputs[cell]:
                        self.inputs[cell].append(pin)
                    elif direction == "output":
                        self.outputs[cell].setdefault(pin, None)
                    continue
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", text)
                if match and pin and direction == "output":
                    self.outputs[cell][pin] = match.group(1)

    def has(self, cell):
        return cell in self.outputs

    def sequential(self, cell):
        return bool(SEQUENTIAL.match(cell))


def compile_function(text):
    """Liberty function text to a Python expression over pin variables."""
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "MASK", expression)
    return compile(expression, text, "eval")


def _stream(name, salt):
    digest = b""
    counter = 0
    while len(digest) * 8 < WIDTH:
        digest += hashlib.sha256(f"{name}/{salt}/{counter}".encode()).digest()
        counter += 1
    return int.from_bytes(digest[: WIDTH // 8], "little")


def variable(name):
    """Deterministic random bits for a free variable. A quarter of the states each holds the
    variable at 1 with a chance of 1/2, 1/8, 7/8 and 1/32, so that a wide AND or OR of
    registers, such as a count at zero, takes both values somewhere."""
    quarter = WIDTH // 4
    lanes = (1 << quarter) - 1
    words = [_stream(name, salt) for salt in range(5)]
    half = words[0]
    eighth = words[0] & words[1] & words[2]
    seven_eighths = words[0] | words[1] | words[2]
    thirty_second = words[0] & words[1] & words[2] & words[3] & words[4]
    value = 0
    for index, word in enumerate((half, eighth, seven_eighths, thirty_second)):
        value |= ((word >> (index * quarter)) & lanes) << (index * quarter)
    return value


class Netlist:
    def __init__(self, path, library):
        self.library = library
        self.ports = {}
        self.instances = {}
        self.assigns = []
        self._parse(open(path).read())
        self._index()

    @staticmethod
    def _name(token):
        token = token.strip()
        if token.startswith("\\"):
            return token[1:].strip()
        return token

    def _bits(self, expression, widths):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            bits = []
            for part in self._split(expression[1:-1]):
                bits.extend(self._bits(part, widths))
            return bits
        match = re.match(r"^(\d+)'b([01xz]+)$", expression)
        if match:
            return ["1'b" + digit for digit in match.group(2)]
        if expression.startswith("\\"):
            return [self._name(expression)]
        match = re.match(r"^([\w$.]+)\s*\[(\d+)\]$", expression)
        if match:
            return [f"{match.group(1)}[{match.group(2)}]"]
        match = re.match(r"^([\w$.]+)\s*\[(\d+):(\d+)\]$", expression)
        if match:
            high, low = int(match.group(2)), int(match.group(3))
            step = -1 if high >= low else 1
            return [f"{match.group(1)}[{index}]" for index in range(high, low + step, step)]
        if expression in widths:
            high, low = widths[expression]
            step = -1 if high >= low else 1
            return [f"{expression}[{index}]" for index in range(high, low + step, step)]
        return [expression]

    @staticmethod
    def _split(text):
        parts = []
        depth = 0
        current = ""
        escaped = False
        for char in text:
            if escaped:
                current += char
                if char == " ":
                    escaped = False
                continue
            if char == "\\":
                escaped = True
                current += char
                continue
            if char in "{(":
                depth += 1
            elif char in "})":
                depth -= 1
            if char == "," and depth == 0:
                parts.append(current)
                current = ""
            else:
                current += char
        if current.strip():
            parts.append(current)
        return parts

    def _parse(self, text):
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";", text.index("module")) + 1 : text.rindex("endmodule")]
        widths = {}
        statements = []
        current = ""
        escaped = False
        for char in body:
            if escaped:
                current += char
                if char in " \n\t":
                    escaped = False
                continue
            if char == "\\":
                escaped = True
            if char == ";":
                statements.append(current.strip())
                current = ""
            else:
                current += char
        for statement in statements:
            statement = " ".join(statement.split())
            match = re.match(r"^(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement)
            if match:
                names = [self._name(name) for name in self._split(match.group(5))]
                for name in names:
                    if match.group(2):
                        widths[name] = (int(match.group(3)), int(match.group(4)))
                    if match.group(1) != "wire":
                        self.ports[name] = (match.group(1), widths.get(name))
                continue
            match = re.match(r"^assign\s+(.*?)\s*=\s*(.*)$", statement)
            if match:
                left = self._bits(match.group(1), widths)
                right = self._bits(match.group(2), widths)
                self.assigns.extend(zip(left, right))
                continue
            match = re.match(r"^([\w$]+)\s+(\\\S+|[\w$.\[\]]+)\s*\((.*)\)$", statement)
            if not match:
                raise ValueError(f"unparsed statement: {statement[:120]}")
            cell, name, connections = match.group(1), self._name(match.group(2)), match.group(3)
            pins = {}
            for connection in self._split(connections):
                pin_match = re.match(r"^\s*\.(\w+)\s*\((.*)\)\s*$", connection, flags=re.S)
                if not pin_match:
                    raise ValueError(f"unparsed connection of {name}: {connection[:80]}")
                pins[pin_match.group(1)] = self._bits(pin_match.group(2), widths)
            self.instances[name] = (cell, pins)
        self.widths = widths

    def port_bits(self, name):
        direction, width = self.ports[name]
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def _index(self):
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            known = self.library.has(cell)
            outputs = self.library.outputs.get(cell, {})
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    if known:
                        is_output = pin in outputs
                    else:
                        is_output = None
                    if is_output:
                        self.driver[bit] = (name, pin, index)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin, index))
        # a macro's pin drives a net that nothing else drives
        for bit, loads in self.loads.items():
            if bit in self.driver:
                continue
            for name, pin, index in loads:
                if not self.library.has(self.instances[name][0]):
                    self.driver[bit] = (name, pin, index)
                    break
        self.alias = {}
        for left, right in self.assigns:
            self.alias[left] = right
        for name, (direction, _) in self.ports.items():
            if direction == "input":
                for bit in self.port_bits(name):
                    self.driver[bit] = ("port", name, 0)

    def registers(self):
        return {name for name, (cell, _) in self.instances.items() if cell.startswith(("DFF", "SDF"))}


class Simulator:
    """Random-pattern values of every net, with registers, macro outputs and inputs as free variables."""

    def __init__(self, netlist, held=None, states=None, macros=()):
        self.netlist = netlist
        self.library = netlist.library
        self.held = held or {}
        self.states = states or {}
        self.macros = set(macros)
        self.values = {}
        self.functions = {}

    def state(self, register):
        if register in self.states:
            return self.states[register]
        return variable("state:" + register)

    def value(self, bit):
        stack = [bit]
        while stack:
            net = stack[-1]
            if net in self.values:
                stack.pop()
                continue
            result, needed = self._try(net)
            if needed:
                stack.extend(needed)
                continue
            self.values[net] = result
            stack.pop()
        return self.values[bit]

    def _try(self, net):
        if net == "1'b0":
            return 0, None
        if net == "1'b1":
            return MASK, None
        if net in self.held:
            return self.held[net], None
        if net in self.netlist.alias:
            source = self.netlist.alias[net]
            if source in self.values:
                return self.values[source], None
            return None, [source]
        driver = self.netlist.driver.get(net)
        if driver is None:
            return variable("undriven:" + net), None
        name, pin, index = driver
        if name == "port":
            return variable("port:" + net), None
        cell, pins = self.netlist.instances[name]
        if not self.library.has(cell):
            return variable(f"macro:{name}/{pin}/{len(pins[pin]) - 1 - index}"), None
        if self.library.sequential(cell):
            if pin == "QN":
                return MASK ^ self.state(name), None
            if pin in ("Q", "IQ"):
                return self.state(name), None
            return variable(f"clock:{name}/{pin}"), None
        function = self.library.outputs[cell][pin]
        if function is None:
            return variable(f"opaque:{name}/{pin}"), None
        inputs = {}
        needed = []
        for input_pin in self.library.inputs[cell]:
            bits = pins.get(input_pin)
            if not bits:
                inputs[input_pin] = 0
                continue
            source = bits[0]
            if source in self.values:
                inputs[input_pin] = self.values[source]
            else:
                needed.append(source)
        if needed:
            return None, needed
        code = self.functions.get(function)
        if code is None:
            code = compile_function(function)
            self.functions[function] = code
        return eval(code, {"MASK": MASK}, inputs) & MASK, None

    def next_state(self, register):
        """The data pin of a register with scan held off."""
        cell, pins = self.netlist.instances[register]
        return self.value(pins["D"][0])


def function_terms(text):
    """Liberty function text to a prefix tree: ('not', a), ('and', a, b), ('xor', a, b), ('or', a, b) or a pin."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!()*+^&|~01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def unary():
        token = take()
        if token in ("!", "~"):
            return ("not", unary())
        if token == "(":
            value = either()
            take()
            return value
        if token == "1":
            return ("true",)
        if token == "0":
            return ("false",)
        return token

    def both():
        value = unary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in (")", "+", "|", "^")):
            if peek() in ("*", "&"):
                take()
            value = ("and", value, unary())
        return value

    def exclusive():
        value = both()
        while peek() == "^":
            take()
            value = ("xor", value, both())
        return value

    def either():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = ("or", value, exclusive())
        return value

    return either()


def smt_quote(name):
    return "|" + name.replace("|", "_").replace("\\", "_") + "|"


class Formula:
    """SMT-LIB definitions of nets of a netlist over its registers, ports and macro pins."""

    def __init__(self, netlist, prefix, states=None, held=None):
        self.netlist = netlist
        self.library = netlist.library
        self.prefix = prefix
        self.states = states or {}
        self.held = held or {}
        self.names = {}
        self.lines = []
        self.free = set()

    def free_variable(self, name):
        self.free.add(name)
        return smt_quote(name)

    def state(self, register):
        return self.free_variable("state:" + self.states.get(register, register))

    def net(self, bit):
        stack = [bit]
        while stack:
            net = stack[-1]
            if net in self.names:
                stack.pop()
                continue
            result, needed = self._define(net)
            if needed:
                stack.extend(needed)
                continue
            self.names[net] = result
            stack.pop()
        return self.names[bit]

    def _define(self, net):
        if net == "1'b0":
            return "false", None
        if net == "1'b1":
            return "true", None
        if net in self.held:
            return ("true" if self.held[net] else "false"), None
        if net in self.netlist.alias:
            source = self.netlist.alias[net]
            return (self.names[source], None) if source in self.names else (None, [source])
        driver = self.netlist.driver.get(net)
        if driver is None:
            return self.free_variable(f"undriven:{self.prefix}:{net}"), None
        name, pin, index = driver
        if name == "port":
            return self.free_variable("port:" + net), None
        cell, pins = self.netlist.instances[name]
        if not self.library.has(cell):
            return self.free_variable(f"macro:{name}/{pin}/{len(pins[pin]) - 1 - index}"), None
        if self.library.sequential(cell):
            if pin == "QN":
                return f"(not {self.state(name)})", None
            if pin in ("Q", "IQ"):
                return self.state(name), None
            return self.free_variable(f"clock:{name}/{pin}"), None
        function = self.library.outputs[cell][pin]
        inputs = {}
        needed = []
        for input_pin in self.library.inputs[cell]:
            bits = pins.get(input_pin)
            if not bits:
                inputs[input_pin] = "false"
                continue
            if bits[0] in self.names:
                inputs[input_pin] = self.names[bits[0]]
            else:
                needed.append(bits[0])
        if needed:
            return None, needed

        def build(term):
            if isinstance(term, str):
                return inputs[term]
            if term[0] in ("true", "false"):
                return term[0]
            if term[0] == "not":
                return f"(not {build(term[1])})"
            return f"({term[0]} {build(term[1])} {build(term[2])})"

        symbol = smt_quote(f"{self.prefix}:{net}")
        self.lines.append(f"(define-fun {symbol} () Bool {build(function_terms(function))})")
        return symbol, None

    def register_next(self, register):
        cell, pins = self.netlist.instances[register]
        return self.net(pins["D"][0])


def prove_equal(pairs, formulas, solver="z3", timeout=600):
    """True when every pair of SMT terms is equal for all free variables, False when one is not;
    an unknown answer raises."""
    import subprocess
    free = set()
    lines = ["(set-logic QF_UF)"]
    for formula in formulas:
        free |= formula.free
    for name in sorted(free):
        lines.append(f"(declare-fun {smt_quote(name)} () Bool)")
    for formula in formulas:
        lines.extend(formula.lines)
    differences = [f"(not (= {left} {right}))" for left, right in pairs]
    if not differences:
        return True
    lines.append(f"(assert (or {' '.join(differences)}))" if len(differences) > 1 else f"(assert {differences[0]})")
    lines.append("(check-sat)")
    result = subprocess.run([solver, "-in", f"-T:{timeout}"], input="\n".join(lines) + "\n",
                            capture_output=True, text=True)
    answer = result.stdout.strip().splitlines()[-1] if result.stdout.strip() else ""
    if answer == "unsat":
        return True
    if answer == "sat":
        return False
    raise RuntimeError(f"the solver gave no answer ({answer or result.stderr.strip()[:200]})")
