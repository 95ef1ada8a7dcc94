import re
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|\S+)\s*$")
OUTPUTS = ("Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN")
TOP_CHAIN = re.compile(r"^scan_stitch: chain (\d+), (\d+) flops, from (\S+) to (\S+)$")


class ChainError(SystemExit):
    pass


# a bus pin lists its bits from the most significant down
def pin_bits(pin, net):
    if not net.startswith("{"):
        return {pin: net.strip()}
    bits = [bit.strip() for bit in net[1:-1].split(",")]
    return {f"{pin}[{len(bits) - 1 - index}]": bit for index, bit in enumerate(bits)}


def read_netlist(path):
    text = Path(path).read_text()
    body = text[text.index(");") + 2:]
    instances = {}
    for statement in body.split(";"):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("input", "output", "wire", "inout", "assign"):
            continue
        cell, name, pins = match.groups()
        instances[name.lstrip("\\").strip()] = (
            cell, {bit: net for pin, nets in PIN.findall(pins) for bit, net in pin_bits(pin, nets).items()})
    return text, instances


def read_assigns(text):
    aliases = {}
    for statement in text.split(";"):
        match = ASSIGN.match(statement)
        if match:
            aliases.setdefault(match.group(2).strip(), []).append(match.group(1).strip())
    return aliases


def read_chains(path):
    chains = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 5 and words[0] == "chain":
            chains.append((int(words[1]), int(words[2]), words[3].replace("\\", ""), words[4].replace("\\", "")))
    return chains


def read_stitch_log(path):
    chains = []
    left = {}
    listing = False
    for line in Path(path).read_text().splitlines():
        match = TOP_CHAIN.match(line)
        if match:
            chain, length, first, last = match.groups()
            chains.append((int(chain), int(length), first.replace("\\", ""), last.replace("\\", "")))
        elif re.fullmatch(r"scan_stitch: \d+ flops off the chains:", line):
            listing = True
        elif listing and line.startswith("  ") and len(line.split()) == 2:
            name, cell = line.split()
            left[name.replace("\\", "")] = cell.strip("()")
        else:
            listing = False
    if not chains:
        raise SystemExit(f"{path}: no chains in the stitch log")
    return chains, left


def is_scan(cell):
    return cell.startswith("SDFH")


def is_buffer(cell):
    return cell.startswith(("BUF", "HB"))


def is_inverter(cell):
    return cell.startswith(("INV", "CKINV"))


class Chains:
    def __init__(self, instances, aliases=None, partitions=()):
        self.instances = instances
        self.aliases = aliases or {}
        self.partitions = set(partitions)
        self.loads = {}
        for name, (cell, pins) in instances.items():
            for pin, net in pins.items():
                if pin not in ("Y", "QN", "GCLK", "Q"):
                    self.loads.setdefault(net, []).append((name, pin))
        self.drivers = {}
        for name, (cell, pins) in instances.items():
            for pin, net in pins.items():
                if pin in OUTPUTS or (cell in self.partitions and pin.startswith("scan_out[")):
                    self.drivers[net] = (name, pin)
        self.assigned = {alias: net for net, aliases in self.aliases.items() for alias in aliases}

    # next scan input or output port behind buffers and inverters
    def follow(self, net, port):
        start = net
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, inversions = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net == port:
                found.append((None, inversions))
            for alias in self.aliases.get(net, []):
                stack.append((alias, inversions))
            for name, pin in self.loads.get(net, []):
                cell, pins = self.instances[name]
                if is_scan(cell) and pin == "SI":
                    found.append((name, inversions))
                elif cell in self.partitions and pin.startswith("scan_in["):
                    found.append((f"{name}.{pin}", inversions))
                elif (is_buffer(cell) or is_inverter(cell)) and pin == "A":
                    stack.append((pins["Y"], inversions + is_inverter(cell)))
        if len(found) != 1:
            raise ChainError(f"scan path from {start}: {len(found)} ends")
        return found[0]

    # the flops from scan_in to scan_out, each with the inversion at its scan input
    def trace_cells(self, chain):
        cells = []
        seen = set()
        inversions = 0
        net = f"scan_in[{chain}]"
        while True:
            name, added = self.follow(net, f"scan_out[{chain}]")
            inversions += added
            if name is None:
                return cells, inversions % 2 == 1
            if name not in self.instances:
                raise ChainError(f"chain {chain} enters {name}")
            if name in seen:
                raise ChainError(f"chain {chain} loops at {name}")
            seen.add(name)
            cells.append((name, inversions % 2 == 1))
            inversions += 1
            net = self.instances[name][1]["QN"]

    def trace(self, chain):
        cells, inverted = self.trace_cells(chain)
        return [name for name, _ in cells], inverted

    # the cell that drives a net, behind buffers, inverters and assigns
    def source(self, net):
        hops = 0
        while hops < 100:
            if net in self.assigned:
                net = self.assigned[net]
                continue
            if net not in self.drivers:
                return f"net {net}, which nothing drives"
            name, pin = self.drivers[net]
            cell, pins = self.instances[name]
            if not (is_buffer(cell) or is_inverter(cell)):
                return f"{cell} {name} pin {pin}" + (f" through {hops} buffer{'s' * (hops > 1)}" if hops else "")
            net = pins["A"]
            hops += 1
        return f"a loop of buffers at {net}"


def polarity(inverted):
    return "inverted" if inverted else "true"


def read_description(path):
    """Chains of a scan description: {chain: (scan_in, scan_out, length, inverted, segment, [(cell, inverted)])}."""
    if not Path(path).is_file():
        raise SystemExit(f"no scan description at {path}")
    chains = {}
    ended = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain" and len(words) == 7 and words[5] in ("true", "inverted"):
            chain = int(words[1])
            if chain in chains:
                raise SystemExit(f"{path}:{number}: chain {chain} twice")
            chains[chain] = (words[2], words[3], int(words[4]), words[5] == "inverted", words[6], [])
        elif words[0] == "cell" and len(words) == 5 and words[4] in ("true", "inverted"):
            chain, position = int(words[1]), int(words[2])
            if chain not in chains or position != len(chains[chain][5]) + 1:
                raise SystemExit(f"{path}:{number}: cell {position} of chain {chain} out of order")
            chains[chain][5].append((words[3], words[4] == "inverted"))
        elif words == ["end"]:
            ended = True
        else:
            raise SystemExit(f"{path}:{number}: unparsed line '{line}'")
    if not ended:
        raise SystemExit(f"{path} is cut short")
    for chain, (_, _, length, _, _, cells) in chains.items():
        if len(cells) != length:
            raise SystemExit(f"{path}: chain {chain} has length {length} and {len(cells)} cells")
    return chains
