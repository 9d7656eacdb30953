# Reader of the routed structural netlists
import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,:;]")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.nets = {}

    def bits(self, name):
        if name not in self.widths:
            return [name]
        high, low = self.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def port_direction(self, net):
        return self.ports.get(net.split("[")[0])


def tokens(text):
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return TOKEN.findall(text)


def read(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            stream = tokens(handle.read())
        position = 0
        while position < len(stream):
            if stream[position] != "module":
                position += 1
                continue
            module, position = read_module(stream, position + 1)
            modules[module.name] = module
    return modules


def read_module(stream, position):
    module = Module(stream[position])
    while stream[position] != ";":
        position += 1
    position += 1
    while stream[position] != "endmodule":
        word = stream[position]
        if word in ("input", "output", "inout", "wire"):
            position = read_declaration(module, stream, position)
        else:
            position = read_instance(module, stream, position)
    return module, position + 1


def read_declaration(module, stream, position):
    kind = stream[position]
    position += 1
    width = None
    if stream[position] == "[":
        width = (int(stream[position + 1]), int(stream[position + 3]))
        position += 5
    while stream[position] != ";":
        name = stream[position]
        if name != ",":
            if width:
                module.widths[name] = width
            if kind != "wire":
                module.ports[name] = kind
        position += 1
    return position + 1


def read_expression(module, stream, position):
    # a net, a bit or range of a bus, a constant, or a concatenation of these, MSB first
    word = stream[position]
    if word == "{":
        bits = []
        position += 1
        while stream[position] != "}":
            if stream[position] == ",":
                position += 1
                continue
            part, position = read_expression(module, stream, position)
            bits.extend(part)
        return bits, position + 1
    if word == ")":
        return [], position
    if "'" in word:
        size = int(word.split("'")[0])
        return [None] * size, position + 1
    if stream[position + 1] == "[":
        high = int(stream[position + 2])
        if stream[position + 3] == ":":
            low = int(stream[position + 4])
            step = -1 if high >= low else 1
            return [f"{word}[{index}]" for index in range(high, low + step, step)], position + 6
        return [f"{word}[{high}]"], position + 4
    return module.bits(word), position + 1


def read_instance(module, stream, position):
    cell = stream[position]
    name = stream[position + 1].lstrip("\\")
    position += 3
    pins = {}
    while stream[position] != ")":
        if stream[position] == ",":
            position += 1
            continue
        pin = stream[position + 1]
        bits, position = read_expression(module, stream, position + 3)
        pins[pin] = bits
        position += 1
    module.instances[name] = (cell, pins)
    for pin, bits in pins.items():
        for offset, net in enumerate(bits):
            if net is not None:
                module.nets.setdefault(net, []).append((name, pin, offset, len(bits)))
    return position + 2
