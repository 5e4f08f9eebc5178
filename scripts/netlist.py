# ==================================================================
# netlist.py
# Structural Verilog reader for the scan checks
# ==================================================================

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|[^\s]",
                   re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.wires = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
        if name in self.wires:
            high, low = self.wires[name]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
        return [name]


def tokens(text):
    for token in TOKEN.findall(text):
        if not token.startswith("//") and not token.startswith("/*"):
            yield token


def statements(text):
    statement = []
    for token in tokens(text):
        if token == ";":
            yield statement
            statement = []
        elif token in ("endmodule",):
            if statement:
                yield statement
            yield [token]
            statement = []
        else:
            statement.append(token)
    if statement:
        yield statement


def expression_bits(module, items):
    # A connection: a name, a bit, a constant or a concatenation, MSB first
    result = []
    index = 0
    while index < len(items):
        item = items[index]
        if item in ("{", "}", ","):
            index += 1
            continue
        if "'" in item:
            width, value = item.split("'")
            digits = value[1:]
            if value[0] in "bB" and len(digits) == int(width):
                result.extend("1'b" + digit for digit in digits)
            else:
                number = int(digits, {"h": 16, "H": 16, "d": 10, "D": 10, "b": 2, "B": 2}[value[0]])
                result.extend("1'b%d" % ((number >> bit) & 1) for bit in range(int(width) - 1, -1, -1))
            index += 1
            continue
        if index + 3 < len(items) and items[index + 1] == "[" and items[index + 3] == "]":
            result.append("%s[%s]" % (item, items[index + 2]))
            index += 4
            continue
        result.extend(module.bits(item))
        index += 1
    return result


def declaration(module, kind, items):
    width = None
    if items and items[0] == "[":
        width = (int(items[1]), int(items[3]))
        items = items[5:]
    for name in items:
        if name == ",":
            continue
        if kind == "wire":
            if width:
                module.wires[name] = width
        else:
            module.directions[name] = kind
            if width:
                module.widths[name] = width


def read(path):
    with open(path) as handle:
        text = handle.read()
    modules = {}
    module = None
    for statement in statements(text):
        if not statement:
            continue
        head = statement[0]
        if head == "module":
            module = Module(statement[1])
            module.ports = [item for item in statement[2:] if item not in ("(", ")", ",")]
            modules[module.name] = module
        elif head == "endmodule":
            module = None
        elif module is None:
            continue
        elif head in ("input", "output", "inout", "wire"):
            declaration(module, head, statement[1:])
        elif head == "assign":
            equal = statement.index("=")
            left = expression_bits(module, statement[1:equal])
            right = expression_bits(module, statement[equal + 1:])
            module.assigns.extend(zip(left, right))
        elif len(statement) > 2 and statement[2] == "(":
            cell, name = statement[0], statement[1]
            pins = {}
            index = 3
            while index < len(statement):
                if statement[index] == "." and index + 2 < len(statement):
                    pin = statement[index + 1]
                    depth = 0
                    start = index + 3
                    end = start
                    while end < len(statement):
                        if statement[end] == "(":
                            depth += 1
                        elif statement[end] == ")":
                            if depth == 0:
                                break
                            depth -= 1
                        end += 1
                    pins[pin] = expression_bits(module, statement[start:end])
                    index = end + 1
                else:
                    index += 1
            module.instances.append((cell, name, pins))
    return modules


def cell_library(path):
    # Pin directions and one-input functions from the cell models
    cells = {}
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "module":
                name = words[1]
                cells[name] = {"inputs": [], "outputs": [], "function": {}}
            elif name and words[0] in ("input", "output"):
                names = [word.strip(",;") for word in words[1:] if not word.startswith("[")]
                cells[name][words[0] + "s"].extend(names)
            elif name and words[0] == "assign":
                match = re.match(r"\s*assign\s+(\w+)\s*=\s*(~\s*)?(\w+)\s*;", line)
                if match:
                    cells[name]["function"][match.group(1)] = (match.group(3), bool(match.group(2)))
            elif words[0] == "endmodule":
                name = None
    return cells
