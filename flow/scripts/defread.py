import re


class Design:
    def __init__(self):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_layers = set()
        self.net_layers = set()


def tokens_of(text):
    return re.findall(r"\(|\)|;|[^\s();]+", text)


def read_def(path):
    """Die, rows, placed components, pins, nets and wiring layers of a DEF file."""
    with open(path) as handle:
        return read_def_text(handle.read())


def read_def_text(text):
    design = Design()
    words = tokens_of(text)
    index = 0
    section = None
    count = len(words)

    def statement(start):
        end = start
        while end < count and words[end] != ";":
            end += 1
        return words[start:end], end + 1

    while index < count:
        word = words[index]
        if section is None:
            if word == "UNITS":
                parts, index = statement(index)
                design.units = float(parts[3])
            elif word == "DIEAREA":
                parts, index = statement(index)
                numbers = [float(value) / design.units for value in parts if re.fullmatch(r"-?\d+", value)]
                xs, ys = numbers[0::2], numbers[1::2]
                design.die = (min(xs), min(ys), max(xs), max(ys))
            elif word == "ROW":
                parts, index = statement(index)
                x, y = float(parts[3]) / design.units, float(parts[4]) / design.units
                sites_x = int(parts[7])
                sites_y = int(parts[9])
                step_x = float(parts[11]) / design.units
                design.rows.append((parts[1], parts[2], x, y, sites_x * step_x, sites_y, parts[5]))
            elif word in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = word
                _, index = statement(index)
            else:
                index += 1
            continue
        if word == "END" and index + 1 < count and words[index + 1] == section:
            section = None
            index += 2
            continue
        if word != "-":
            index += 1
            continue
        parts, index = statement(index)
        name = parts[1].replace("\\", "")
        if section == "COMPONENTS":
            master = parts[2]
            place = None
            orientation = None
            for at, part in enumerate(parts):
                if part in ("PLACED", "FIXED", "COVER") and parts[at + 1] == "(":
                    place = (float(parts[at + 2]) / design.units, float(parts[at + 3]) / design.units, part)
                    orientation = parts[at + 5]
            design.components[name] = (master, place, orientation)
        elif section == "PINS":
            pin = {"net": None, "use": "SIGNAL", "layers": [], "place": None, "orientation": "N", "direction": None}
            for at, part in enumerate(parts):
                if part == "NET":
                    pin["net"] = parts[at + 1].replace("\\", "")
                elif part == "USE":
                    pin["use"] = parts[at + 1]
                elif part == "DIRECTION":
                    pin["direction"] = parts[at + 1]
                elif part == "LAYER":
                    box = [float(value) / design.units for value in (parts[at + 3], parts[at + 4], parts[at + 7], parts[at + 8])]
                    pin["layers"].append((parts[at + 1], box))
                elif part in ("PLACED", "FIXED", "COVER") and parts[at + 1] == "(":
                    pin["place"] = (float(parts[at + 2]) / design.units, float(parts[at + 3]) / design.units)
                    pin["orientation"] = parts[at + 5]
            design.pins.setdefault(name, []).append(pin)
        elif section == "NETS":
            connections = []
            at = 2
            while at < len(parts) and parts[at] == "(":
                connections.append((parts[at + 1].replace("\\", ""), parts[at + 2]))
                at += 4
            design.nets[name] = connections
            for at, part in enumerate(parts):
                if part in ("ROUTED", "NEW", "FIXED", "COVER") and at + 1 < len(parts):
                    design.net_layers.add(parts[at + 1])
        elif section == "SPECIALNETS":
            for at, part in enumerate(parts):
                if part in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and at + 1 < len(parts):
                    design.special_layers.add(parts[at + 1])
    return design
