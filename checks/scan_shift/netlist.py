"""Reader for the flat gate-level netlists that synthesis and layout write."""

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def plain(name):
    """Instance name without the escape, as the chain record spells it once its backslashes go."""
    return name[1:] if name.startswith("\\") else name


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Netlist:
    def __init__(self, path):
        self.instances = {}
        self.ports = {}
        self.assigns = []
        self.loads = {}
        self.drivers = {}
        self.parse(tokens(open(path).read()))
        for instance in self.instances.values():
            for pin, net in instance.pins.items():
                self.loads.setdefault(net, []).append((instance, pin))

    def parse(self, words):
        position = 0

        def expression():
            nonlocal position
            if words[position] == "{":
                depth = 0
                while True:
                    word = words[position]
                    position += 1
                    depth += {"{": 1, "}": -1}.get(word, 0)
                    if depth == 0:
                        return None
            name = words[position]
            position += 1
            if position < len(words) and words[position] == "[":
                index = words[position + 1]
                position += 3
                return f"{name}[{index}]"
            return name

        while position < len(words):
            word = words[position]
            if word in ("input", "output", "inout", "wire"):
                position += 1
                width = None
                if words[position] == "[":
                    width = (int(words[position + 1]), int(words[position + 3]))
                    position += 5
                while words[position] != ";":
                    if words[position] != ",":
                        if word != "wire":
                            self.ports[words[position]] = (word, width)
                    position += 1
                position += 1
            elif word == "assign":
                position += 1
                target = expression()
                position += 1
                source = expression()
                self.assigns.append((target, source))
                while words[position] != ";":
                    position += 1
                position += 1
            elif word in ("module", "endmodule"):
                while position < len(words) and words[position] not in (";", "endmodule"):
                    position += 1
                position += 1
            elif re.match(r"[A-Za-z_\\]", word) and position + 2 < len(words) and words[position + 2] == "(":
                instance = Instance(word, words[position + 1])
                position += 3
                while words[position] != ")":
                    if words[position] == ".":
                        pin = words[position + 1]
                        position += 3
                        if words[position] == ")":
                            net = None
                        else:
                            net = expression()
                        if net is not None:
                            instance.pins[pin] = net
                        position += 1
                    else:
                        position += 1
                position += 2
                self.instances[plain(instance.name)] = instance
            else:
                position += 1

    def port_bits(self, name):
        direction, width = self.ports[name]
        if width is None:
            return [name]
        low, high = sorted(width)
        return [f"{name}[{bit}]" for bit in range(low, high + 1)]
