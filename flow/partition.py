"""Readers shared by the partition's floorplan scripts and checks."""
import re

SETTING = re.compile(r"^\s*set\s+(\w+)\s+(\S+)\s*$")


def read_settings(path):
    """Plain `set NAME VALUE` lines of a Tcl settings file, numbers as floats."""
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = SETTING.match(line.split("#")[0])
            if not match:
                continue
            name, value = match.groups()
            try:
                settings[name] = float(value)
            except ValueError:
                settings[name] = value
    return settings


def read_summary(path):
    """The `name value` lines that synthesis writes beside the netlist."""
    summary = {}
    with open(path) as handle:
        for line in handle:
            name, value = line.split()
            summary[name] = float(value)
    return summary


def read_macro_sizes(paths):
    """MACRO name -> (width, height) in um from LEF files."""
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def read_lef_macros(paths):
    """MACRO name -> {"size": (w, h), "pins": {pin: [(layer, x0, y0, x1, y1), ..]}} from LEF files."""
    macros = {}
    for path in paths:
        macro = pin = layer = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO":
                    macro = {"size": (0.0, 0.0), "pins": {}}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif key == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif key == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = []
                elif key == "OBS":
                    pin = None
                elif key == "LAYER":
                    layer = words[1]
                elif key == "RECT" and pin is not None:
                    macro["pins"][pin].append((layer, *map(float, words[1:5])))
                elif key == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return macros


def _statements(handle, end):
    """Statements of a DEF section up to END <end>, each as a list of words."""
    words = []
    for line in handle:
        if line.startswith("END " + end):
            break
        words.extend(line.split())
        if words and words[-1] == ";":
            yield words[:-1]
            words = []


def _name(word):
    return word.replace("\\", "")


def read_def(path):
    """Die, rows, components, pins and nets of a placed DEF, in um."""
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "special_layers": set()}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                dbu = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) / dbu for word in words if word.lstrip("-").isdigit()]
                design["die"] = tuple(numbers[:4])
            elif words[0] == "ROW":
                x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
                design["rows"].append((words[1], x / dbu, y / dbu, (x + count * step) / dbu))
            elif words[0] == "COMPONENTS":
                for statement in _statements(handle, "COMPONENTS"):
                    component = {"master": statement[2]}
                    for at, word in enumerate(statement):
                        if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                            component["status"] = word
                            component["at"] = (float(statement[at + 2]) / dbu, float(statement[at + 3]) / dbu)
                            component["orient"] = statement[at + 5]
                    design["components"][_name(statement[1])] = component
            elif words[0] == "PINS":
                for statement in _statements(handle, "PINS"):
                    pin = {"net": _name(statement[statement.index("NET") + 1]), "shapes": []}
                    if "USE" in statement:
                        pin["use"] = statement[statement.index("USE") + 1]
                    layer = None
                    rects = []
                    for at, word in enumerate(statement):
                        if word == "LAYER":
                            layer = statement[at + 1]
                            numbers = [float(statement[at + k]) / dbu for k in (3, 4, 7, 8)]
                            rects.append((layer, *numbers))
                        elif word in ("PLACED", "FIXED", "COVER"):
                            x, y = float(statement[at + 2]) / dbu, float(statement[at + 3]) / dbu
                            pin["shapes"].extend((layer, x + x0, y + y0, x + x1, y + y1)
                                                 for layer, x0, y0, x1, y1 in rects)
                            rects = []
                    design["pins"][_name(statement[1])] = pin
            elif words[0] == "SPECIALNETS":
                for statement in _statements(handle, "SPECIALNETS"):
                    for at, word in enumerate(statement):
                        if word in ("ROUTED", "NEW", "FIXED") and at + 1 < len(statement):
                            design["special_layers"].add(statement[at + 1])
            elif words[0] == "NETS":
                for statement in _statements(handle, "NETS"):
                    terms = []
                    for at, word in enumerate(statement):
                        if word == "(":
                            terms.append((_name(statement[at + 1]), statement[at + 2]))
                    design["nets"][_name(statement[1])] = terms
    return design
