"""A reader of flat gate-level Verilog, as the layout writes it, for tracing nets."""
import glob
import os
import re

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")
KIT_SUFFIX = re.compile(r"_ASAP7_75t_[A-Z]+$")
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")


def base_cell(cell):
    """A kit cell's name without its threshold suffix, which the models carry as _R only."""
    return KIT_SUFFIX.sub("", cell)


def tokens(text):
    for escaped, name, constant, number, other in TOKEN.findall(text):
        if escaped:
            yield ("name", escaped)
        elif name:
            yield ("name", name)
        elif constant:
            yield ("constant", constant)
        elif number:
            yield ("number", number)
        else:
            yield ("symbol", other)


def read_directions(paths):
    """Output pins of every module in Verilog model files, by cell name without its suffix."""
    outputs = {}
    for path in paths:
        with open(path) as models:
            text = models.read()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            found = set()
            mode = None
            depth = 0
            for kind, word in tokens(body):
                if kind == "symbol" and word == "[":
                    depth += 1
                elif kind == "symbol" and word == "]":
                    depth -= 1
                elif kind == "symbol" and word in ";)":
                    mode = None
                elif kind == "name" and word in ("input", "output", "inout"):
                    mode = word
                elif kind == "name" and mode == "output" and depth == 0 and word not in ("wire", "reg", "logic"):
                    found.add(word)
            outputs[base_cell(name)] = found
    return outputs


def model_files(kit_models, extra):
    files = sorted(glob.glob(os.path.join(kit_models, "*.v")))
    if not files:
        raise ValueError(f"{kit_models}: no cell models")
    return files + list(extra)


class Netlist:
    """One module of a flat netlist: its ports, instances and the driver of every net bit."""

    def __init__(self, path, module):
        self.path = path
        self.module = module
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = {}
        self._read()

    def _read(self):
        inside = False
        statement = []
        with open(self.path) as handle:
            for line in handle:
                if not inside:
                    if re.match(rf"^\s*module\s+{re.escape(self.module)}\b", line):
                        inside = True
                        statement = [line]
                        if line.rstrip().endswith(";"):
                            statement = []
                    continue
                stripped = line.strip()
                if not statement:
                    if not stripped:
                        continue
                    if stripped.startswith("endmodule"):
                        break
                    if stripped.startswith(PHYSICAL):
                        if stripped.endswith(";"):
                            continue
                statement.append(line)
                if stripped.endswith(";"):
                    self._statement("".join(statement))
                    statement = []
        if not inside:
            raise ValueError(f"{self.path}: no module {self.module}")

    def _statement(self, text):
        words = list(tokens(text))
        if not words or words[0][0] != "name":
            return
        head = words[0][1]
        if head == "module":
            return
        if head in ("input", "output", "inout", "wire"):
            width = None
            at = 1
            if words[1] == ("symbol", "["):
                width = (int(words[2][1]), int(words[4][1]))
                at = 6
            for kind, word in words[at:]:
                if kind == "name":
                    if head != "wire":
                        self.ports[word] = head
                    if width:
                        self.ranges[word] = width
            return
        if head == "assign":
            target = self._bits(words[1:words.index(("symbol", "="))])
            source = self._bits(words[words.index(("symbol", "=")) + 1:-1])
            for bit, driver in zip(target, source):
                self.assigns[bit] = driver
            return
        if head.startswith(PHYSICAL) and ("symbol", ".") not in words:
            return
        cell, name = head, words[1][1]
        connections = {}
        at = 2
        while at < len(words):
            if words[at] == ("symbol", ".") and words[at + 1][0] == "name" and words[at + 2] == ("symbol", "("):
                pin = words[at + 1][1]
                depth = 1
                end = at + 3
                while depth:
                    if words[end] == ("symbol", "("):
                        depth += 1
                    elif words[end] == ("symbol", ")"):
                        depth -= 1
                    end += 1
                connections[pin] = self._bits(words[at + 3:end - 1])
                at = end
            else:
                at += 1
        self.instances[name] = (cell, connections)

    def _bits(self, words):
        """Net bits of an expression, most significant first."""
        bits = []
        at = 0
        while at < len(words):
            kind, word = words[at]
            if kind == "name":
                if at + 1 < len(words) and words[at + 1] == ("symbol", "["):
                    high = int(words[at + 2][1])
                    if words[at + 3] == ("symbol", ":"):
                        low = int(words[at + 4][1])
                        at += 6
                    else:
                        low = high
                        at += 4
                    step = -1 if high >= low else 1
                    bits += [f"{word}[{bit}]" for bit in range(high, low + step, step)]
                    continue
                if word in self.ranges:
                    high, low = self.ranges[word]
                    step = -1 if high >= low else 1
                    bits += [f"{word}[{bit}]" for bit in range(high, low + step, step)]
                else:
                    bits.append(word)
            elif kind == "constant":
                size, value = word.split("'")
                bits += [f"'{value}"] * int(size)
            at += 1
        return bits

    def pin_bits(self, cell_outputs, block_ports):
        """(instance, pin bit) -> net, and net -> driving (instance, pin bit), for every instance."""
        self.drivers = {}
        self.pins = {}
        unknown = set()
        for name, (cell, connections) in self.instances.items():
            if cell in block_ports:
                directions, ranges = block_ports[cell]
                outputs = {pin for pin, direction in directions.items() if direction == "output"}
            else:
                outputs = cell_outputs.get(base_cell(cell))
                ranges = {}
                if outputs is None:
                    unknown.add(cell)
                    continue
            for pin, nets in connections.items():
                if pin in ranges:
                    high, low = ranges[pin]
                    step = -1 if high >= low else 1
                    names = [f"{pin}[{bit}]" for bit in range(high, low + step, step)]
                else:
                    names = [pin] if len(nets) == 1 else [f"{pin}[{len(nets) - 1 - i}]" for i in range(len(nets))]
                if len(names) != len(nets):
                    raise ValueError(f"{self.path}: {name}.{pin} has {len(nets)} bits, expected {len(names)}")
                for pin_bit, net in zip(names, nets):
                    self.pins[(name, pin_bit)] = net
                    if pin in outputs:
                        if net in self.drivers:
                            raise ValueError(f"{self.path}: net {net} has two drivers")
                        self.drivers[net] = (name, pin_bit)
        if unknown:
            raise ValueError(f"{self.path}: no model of {', '.join(sorted(unknown))}")
