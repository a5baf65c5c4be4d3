"""Reading the timing arcs of a one-cell Liberty view and looking up its tables."""

import bisect
import re
from pathlib import Path


class LibertyError(Exception):
    pass


TOKEN = re.compile(r'\s+|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


def tokens(text, path):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    found = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise LibertyError(f"{path}: unreadable text at character {position}")
        if not match.group().isspace():
            found.append(match.group())
        position = match.end()
    return found


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    return text[1:-1] if text.startswith('"') else text


def parse(text, path):
    """Returns the library group of Liberty text."""
    words = tokens(text, path)
    position = 0

    def expect(symbol):
        nonlocal position
        if position >= len(words) or words[position] != symbol:
            seen = words[position] if position < len(words) else "end of file"
            raise LibertyError(f"{path}: expected {symbol!r}, found {seen!r}")
        position += 1

    def arguments():
        nonlocal position
        expect("(")
        found = []
        while words[position] != ")":
            if words[position] != ",":
                found.append(unquote(words[position]))
            position += 1
        position += 1
        return found

    def body(group):
        nonlocal position
        expect("{")
        while position < len(words) and words[position] != "}":
            name = words[position]
            position += 1
            if words[position] == ":":
                position += 1
                group.attributes[name] = unquote(words[position])
                position += 1
                expect(";")
            elif words[position] == "(":
                values = arguments()
                if position < len(words) and words[position] == "{":
                    child = Group(name, values)
                    body(child)
                    group.groups.append(child)
                else:
                    group.complex.setdefault(name, []).append(values)
                    if position < len(words) and words[position] == ";":
                        position += 1
            else:
                raise LibertyError(f"{path}: unreadable statement at {name!r}")
        expect("}")

    if not words or words[0] != "library":
        raise LibertyError(f"{path}: no library group")
    position = 1
    library = Group("library", arguments())
    body(library)
    if position != len(words):
        raise LibertyError(f"{path}: text after the library group")
    return library


def numbers(text, path):
    try:
        return [float(value) for value in text.split(",")]
    except ValueError:
        raise LibertyError(f"{path}: {text!r} is not a list of numbers") from None


class Table:
    """A table over one or two named axes, looked up as a timer does: linear
    between its points and along its end segments beyond them."""

    def __init__(self, variables, indices, values):
        self.variables = variables
        self.indices = indices
        self.values = values

    def lookup(self, point):
        missing = [name for name in self.variables if name not in point]
        if missing:
            raise LibertyError(f"no value given for the table axis {missing[0]}")
        if len(self.variables) == 1:
            return interpolate(self.indices[0], self.values[0], point[self.variables[0]])
        rows = [interpolate(self.indices[1], row, point[self.variables[1]]) for row in self.values]
        return interpolate(self.indices[0], rows, point[self.variables[0]])


def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    segment = min(max(bisect.bisect_right(index, x) - 1, 0), len(index) - 2)
    x0, x1 = index[segment], index[segment + 1]
    y0, y1 = values[segment], values[segment + 1]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def table(group, templates, path):
    name = group.arguments[0] if group.arguments else ""
    rows = [numbers(row, path) for row in group.complex.get("values", [[]])[0]]
    if name == "scalar":
        return Table([], [], rows)
    if name not in templates:
        raise LibertyError(f"{path}: unknown table template {name}")
    variables, indices = templates[name]
    indices = list(indices)
    for axis, own in enumerate(("index_1", "index_2")):
        if own in group.complex:
            indices[axis] = numbers(group.complex[own][0][0], path)
    if len(variables) == 1:
        rows = [value for row in rows for value in row]
        fits = len(rows) == len(indices[0])
        rows = [rows]
    else:
        fits = len(rows) == len(indices[0]) and all(len(row) == len(indices[1]) for row in rows)
    if not fits:
        raise LibertyError(f"{path}: a table of template {name} does not match its axes")
    return Table(variables, indices, rows)


def read_view(path):
    """Returns the cell's name and {pin: {"direction", "capacitance", "arcs": [{"related", "type", "early", "tables"}]}}."""
    path = Path(path)
    if not path.is_file():
        raise LibertyError(f"{path}: missing")
    library = parse(path.read_text(), path)
    templates = {}
    for template in library.children("lu_table_template"):
        variables = [template.attributes[key] for key in ("variable_1", "variable_2") if key in template.attributes]
        indices = [numbers(template.complex[key][0][0], path) for key in ("index_1", "index_2") if key in template.complex]
        if len(variables) != len(indices):
            raise LibertyError(f"{path}: template {template.arguments[0]} has {len(variables)} axes and {len(indices)} indices")
        templates[template.arguments[0]] = (variables, indices)
    cells = library.children("cell")
    if len(cells) != 1:
        raise LibertyError(f"{path}: {len(cells)} cells, one expected")
    pins = {}
    groups = cells[0].children("pin") + [pin for bus in cells[0].children("bus") for pin in bus.children("pin")]
    for pin in groups:
        arcs = []
        for timing in pin.children("timing"):
            arcs.append({
                "related": timing.attributes.get("related_pin", ""),
                "type": timing.attributes.get("timing_type", "combinational"),
                "early": "sdf_cond" in timing.attributes,
                "tables": {group.kind: table(group, templates, path) for group in timing.groups},
            })
        capacitance = numbers(pin.attributes.get("capacitance", "0"), path)[0]
        pins[pin.arguments[0]] = {"direction": pin.attributes.get("direction", ""), "capacitance": capacitance, "arcs": arcs}
    return cells[0].arguments[0], pins
