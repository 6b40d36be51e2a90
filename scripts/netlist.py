# ============================================================================
# netlist.py : structural Verilog reader for gate-level netlists
# ============================================================================
"""Modules, ports and instances of a gate-level netlist, connected by bit."""

import re

BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]")
LEAF_OUTPUTS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.port_order = []
        self.widths = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, port):
        msb, lsb = self.widths.get(port, (None, None))
        if msb is None:
            return [port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{bit}]" for bit in range(msb, lsb + step, step)]


class Instance:
    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins


def _strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def _name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token.split()[0]
    return token


def _split_top(text, separator=","):
    parts, depth, start = [], 0, 0
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            while index < len(text) and not text[index].isspace():
                index += 1
            continue
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == separator and depth == 0:
            parts.append(text[start:index])
            start = index + 1
        index += 1
    parts.append(text[start:])
    return [part.strip() for part in parts if part.strip()]


def _constant(text):
    return re.fullmatch(r"\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+", text) is not None


class Netlist:
    def __init__(self, paths):
        self.modules = {}
        for path in paths:
            self._read(path)

    # ------------------------------------------------------------------------
    # Reading
    # ------------------------------------------------------------------------

    def _read(self, path):
        with open(path) as handle:
            text = _strip_comments(handle.read())
        for found in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, flags=re.S):
            module = Module(_name(found.group(1)))
            self._body(module, found.group(2))
            if module.name in self.modules:
                raise NetlistError(f"{path}: module {module.name} defined twice")
            self.modules[module.name] = module

    def _body(self, module, body):
        statements = self._statements(body)
        header = statements.pop(0) if statements else ""
        module.port_order = [_name(port) for port in _split_top(header.strip().strip("()"))]
        for statement in statements:
            keyword = statement.split(None, 1)[0] if statement.split() else ""
            if keyword in ("input", "output", "inout", "wire"):
                found = re.match(r"(input|output|inout|wire)\s*(\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?\s*(.*)",
                                 statement, flags=re.S)
                if not found:
                    raise NetlistError(f"{module.name}: unread declaration '{statement[:80]}'")
                for net in _split_top(found.group(5)):
                    net = _name(net)
                    if found.group(2):
                        module.widths[net] = (int(found.group(3)), int(found.group(4)))
                    if keyword != "wire":
                        module.ports[net] = keyword
            elif keyword == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                module.assigns.append((left.strip(), right.strip()))
            elif keyword in ("supply0", "supply1", "tri", "reg", "timeunit", "timeprecision"):
                continue
            else:
                module.instances.append(self._instance(module, statement))

    @staticmethod
    def _statements(body):
        statements, current, index = [], [], 0
        while index < len(body):
            char = body[index]
            if char == "\\":
                end = index
                while end < len(body) and not body[end].isspace():
                    end += 1
                current.append(body[index:end])
                index = end
                continue
            if char == ";":
                statements.append("".join(current).strip())
                current = []
            else:
                current.append(char)
            index += 1
        if "".join(current).strip():
            raise NetlistError("text after the last statement: " + "".join(current).strip()[:80])
        return statements

    def _instance(self, module, statement):
        found = re.match(r"(\\\S+|[\w$]+)\s*(?:#\s*\(.*?\)\s*)?(\\\S+|[\w$\[\]]+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not found:
            raise NetlistError(f"{module.name}: unread statement '{statement[:80]}'")
        pins = {}
        for connection in _split_top(found.group(3)):
            pin = re.match(r"\.\s*(\\\S+|\w+)\s*\((.*)\)\s*$", connection, flags=re.S)
            if not pin:
                raise NetlistError(f"{module.name}: positional or unread connection '{connection[:80]}'")
            pins[_name(pin.group(1))] = pin.group(2).strip()
        return Instance(_name(found.group(1)), _name(found.group(2)), pins)

    # ------------------------------------------------------------------------
    # Bits
    # ------------------------------------------------------------------------

    def bits(self, module, expression):
        """The nets of an expression, most significant first; None for a constant bit."""
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            result = []
            for part in _split_top(expression[1:-1]):
                result.extend(self.bits(module, part))
            return result
        if _constant(expression):
            width = re.match(r"(\d+)'", expression)
            return [None] * (int(width.group(1)) if width else 1)
        if expression.startswith("\\"):
            return [_name(expression)]
        found = re.fullmatch(r"([\w$]+)\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]", expression)
        if found:
            msb, lsb = int(found.group(2)), int(found.group(3))
            step = -1 if msb >= lsb else 1
            return [f"{found.group(1)}[{bit}]" for bit in range(msb, lsb + step, step)]
        found = re.fullmatch(r"([\w$]+)\s*\[\s*(\d+)\s*\]", expression)
        if found:
            return [f"{found.group(1)}[{found.group(2)}]"]
        if expression in module.widths:
            return module.port_bits(expression)
        return [expression]

    def pin_bits(self, module, instance):
        """(pin bit, net bit) pairs of an instance, a leaf cell's buses counted from 0 at the right."""
        child = self.modules.get(instance.master)
        pairs = []
        for pin, expression in instance.pins.items():
            nets = self.bits(module, expression)
            if child is None:
                if len(nets) == 1:
                    pairs.append((pin, nets[0]))
                else:
                    top = len(nets) - 1
                    pairs.extend((f"{pin}[{top - index}]", net) for index, net in enumerate(nets))
                continue
            pin_bits = child.port_bits(pin)
            if len(pin_bits) != len(nets):
                raise NetlistError(f"{module.name}/{instance.name}.{pin}: {len(nets)} nets on {len(pin_bits)} bits")
            pairs.extend(zip(pin_bits, nets))
        return pairs

    def connections(self, module):
        """Each net's (instance, pin bit) list, and each assign as (target, source) bits."""
        loads = {}
        for instance in module.instances:
            for pin, net in self.pin_bits(module, instance):
                if net is not None:
                    loads.setdefault(net, []).append((instance, pin))
        aliases = []
        for left, right in module.assigns:
            targets, sources = self.bits(module, left), self.bits(module, right)
            if len(targets) != len(sources):
                raise NetlistError(f"{module.name}: assign {left} = {right} joins unequal widths")
            aliases.extend(zip(targets, sources))
        return loads, aliases
