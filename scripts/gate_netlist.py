# ==============================================================================
# gate_netlist.py  Flat gate netlist reader with pin directions
# ==============================================================================

import re
from collections import defaultdict

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")
DECLARATION = {"input", "output", "inout", "wire"}


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    for found in TOKEN.finditer(text):
        escaped, word, constant, number, mark = found.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif word is not None:
            yield ("name", word)
        elif constant is not None:
            yield ("constant", constant)
        elif number is not None:
            yield ("number", int(number))
        else:
            yield ("mark", mark)


class Netlist:
    """One flat module: ports, instances, and the pins on every net."""

    def __init__(self, path, cell_models):
        self.directions = read_directions(cell_models)
        self.ports = {}
        self.widths = {}
        self.cells = {}
        self.pins = defaultdict(dict)
        self.driver = {}
        self.loads = defaultdict(list)
        self.read(path)

    def read(self, path):
        stream = list(tokens(open(path).read()))
        position = 0

        def take(expected=None):
            nonlocal position
            kind, value = stream[position]
            if expected is not None and value != expected:
                raise SystemExit(f"{path}: '{expected}' expected, '{value}' found at token {position}")
            position += 1
            return value

        def peek():
            return stream[position][1] if position < len(stream) else None

        def bits(name):
            if name in self.widths:
                high, low = self.widths[name]
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            return [name]

        def expression():
            if peek() == "{":
                take("{")
                found = expression()
                while peek() == ",":
                    take(",")
                    found += expression()
                take("}")
                return found
            kind, value = stream[position]
            take()
            if kind == "constant":
                return [f"constant:{value}"]
            if peek() == "[":
                take("[")
                index = take()
                take("]")
                return [f"{value}[{index}]"]
            return bits(value)

        take("module")
        self.name = take()
        while take() != ";":
            pass
        while peek() != "endmodule":
            word = take()
            if word in DECLARATION:
                if peek() == "[":
                    take("[")
                    high = take()
                    take(":")
                    low = take()
                    take("]")
                    width = (high, low)
                else:
                    width = None
                while True:
                    name = take()
                    if width:
                        self.widths[name] = width
                    if word != "wire":
                        self.ports[name] = word
                    if take() == ";":
                        break
            elif word == "assign":
                raise SystemExit(f"{path}: a continuous assignment, which a layout netlist should not hold")
            else:
                cell, instance = word, take()
                if cell not in self.directions:
                    raise SystemExit(f"{path}: no model for cell {cell} of {instance}")
                self.cells[instance] = cell
                take("(")
                while peek() != ")":
                    take(".")
                    pin = take()
                    take("(")
                    nets = expression() if peek() != ")" else []
                    take(")")
                    if peek() == ",":
                        take(",")
                    width = len(nets)
                    names = [pin] if width == 1 else [f"{pin}[{width - 1 - index}]" for index in range(width)]
                    for pin_name, net in zip(names, nets):
                        self.connect(instance, pin_name, net)
                take(")")
                take(";")
        take("endmodule")
        if position != len(stream):
            raise SystemExit(f"{path}: more than one module, a flat netlist is expected")
        for name, direction in self.ports.items():
            for net in bits(name):
                if direction == "input":
                    self.driver[net] = ("port", net)
                else:
                    self.loads[net].append(("port", net))

    def connect(self, instance, pin, net):
        self.pins[instance][pin] = net
        direction = self.directions[self.cells[instance]].get(pin.split("[")[0])
        if direction == "output":
            if net in self.driver:
                raise SystemExit(f"net {net} has two drivers: {self.driver[net]} and {instance}/{pin}")
            self.driver[net] = (instance, pin)
        elif direction == "input":
            self.loads[net].append((instance, pin))
        else:
            raise SystemExit(f"pin {pin} of {self.cells[instance]} has no direction")


def read_directions(paths):
    directions = {}
    for path in paths:
        text = re.sub(r"//[^\n]*", " ", open(path, errors="replace").read())
        for module in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.DOTALL):
            pins = directions.setdefault(module[1], {})
            for direction, names in re.findall(r"\b(input|output|inout)\b\s*(?:\[[^\]]*\])?\s*([^;]*);", module[2]):
                for name in re.split(r"[,\s]+", names.strip()):
                    if name:
                        pins[name] = direction
    return directions
