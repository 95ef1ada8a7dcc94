import gzip
import re
import sys

# the head of a generator's failure message; each generator sets its own
failure_title = "FAILED"


def fail(what, lines=()):
    print(f"{failure_title}: {what}", file=sys.stderr)
    lines = list(lines)
    for line in lines[:20]:
        print(f"  {line}", file=sys.stderr)
    if len(lines) > 20:
        print(f"  ... and {len(lines) - 20} more", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}", [str(error)])


def read_settings(path):
    """The plain `set name value` lines of a settings file, as strings or lists."""
    settings = {}
    pattern = re.compile(r"^\s*set\s+(\w+)\s+(.+?)\s*$")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if not match:
                continue
            name, value = match.groups()
            if value.startswith("{") and value.endswith("}"):
                settings[name] = value[1:-1].split()
            else:
                settings[name] = value
    return settings


def number(settings, name):
    return float(settings[name])


def read_lef_macros(paths):
    """MACRO name -> (width, height, class) from LEF files."""
    macros = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        name = None
        with opener(path, "rt") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = [0.0, 0.0, ""]
                elif name and words[0] == "CLASS" and not macros[name][2]:
                    macros[name][2] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    macros[name][0] = float(words[1])
                    macros[name][1] = float(words[3])
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return {key: tuple(value) for key, value in macros.items()}


def read_pin_directions(paths):
    """(MACRO name, pin) -> direction from LEF files, each bus pin under its full name and under its bus name."""
    directions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        master = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[(master, pin)] = words[1]
                    directions[(master, pin.split("[")[0])] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|logic\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);")


def read_netlist(path, known_masters):
    """(instances as {name: master}, ports as [(name, direction, msb, lsb)]) of a flat netlist."""
    instances = {}
    ports = []
    with open(path) as handle:
        for line in handle:
            port = PORT.match(line)
            if port:
                direction, _, msb, lsb, names = port.groups()
                for name in names.split(","):
                    name = name.strip()
                    if name:
                        ports.append((name, direction, int(msb) if msb else None, int(lsb) if lsb else None))
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) in known_masters:
                instances[match.group(2).lstrip("\\")] = match.group(1)
    return instances, ports


def port_bits(ports):
    """Every port bit as (name, direction)."""
    bits = []
    for name, direction, msb, lsb in ports:
        if msb is None:
            bits.append((name, direction))
            continue
        step = -1 if msb >= lsb else 1
        for index in range(msb, lsb + step, step):
            bits.append((f"{name}[{index}]", direction))
    return bits


def snap_down(value, grid):
    return round(int(value / grid + 1e-6) * grid, 6)


def snap_up(value, grid):
    steps = int(value / grid - 1e-6)
    if steps * grid < value - 1e-9:
        steps += 1
    return round(steps * grid, 6)


def is_hold_buffer(name):
    """A hold buffer, by the name that hold repair gives the buffers it inserts, or a delay cell that the top's eco
    puts on a port path for hold."""
    return re.match(r"(hold|patch_hold|port_hold)[0-9]", name) is not None
