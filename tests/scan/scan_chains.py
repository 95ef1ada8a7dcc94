import argparse
import re
import sys
from pathlib import Path

CELLS = Path("/opt/orfs/flow/platforms/asap7/verilog/stdcell")
CELL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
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

    def trace(self, chain):
        flops = []
        inversions = 0
        net = f"scan_in[{chain}]"
        while True:
            name, added = self.follow(net, f"scan_out[{chain}]")
            inversions += added
            if name is None:
                return flops, inversions % 2 == 1
            if name not in self.instances:
                raise ChainError(f"chain {chain} enters {name}")
            if name in flops:
                raise ChainError(f"chain {chain} loops at {name}")
            flops.append(name)
            inversions += 1
            net = self.instances[name][1]["QN"]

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


def write_libraries(out, *netlists):
    # the platform models name the regular flavour only
    flavours = sorted({cell.rsplit("_", 1)[1] for instances in netlists for cell, _ in instances.values()
                       if "_ASAP7_75t_" in cell} - {"R"})
    libraries = [str(CELLS / name) for name in CELL_FILES]
    for flavour in flavours:
        copy = out / f"cells_{flavour}.v"
        copy.write_text("".join(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", (CELLS / name).read_text())
                                for name in CELL_FILES))
        libraries.append(str(copy))
    (out / "libraries.f").write_text("".join(f"-v {library}\n" for library in libraries))


def kept_reasons(path):
    reasons = {}
    if path and Path(path).exists():
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] in ("kept", "unswapped"):
                reasons[words[1].replace("\\", "")] = (
                    "asynchronous clear, no scan twin in the kit" if words[0] == "kept" else "not swapped to a scan flop")
    return reasons


def prepare(arguments):
    text, instances = read_netlist(arguments.netlist)
    chains = Chains(instances)
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    write_libraries(out, instances)

    plusargs = []
    for chain, length, first, last in read_chains(arguments.chains):
        flops, inverted = chains.trace(chain)
        ends = "" if flops and flops[0] == first and flops[-1] == last else ", ends differ from the report"
        print(f"chain {chain}: report {length} flops, netlist {len(flops)} flops, "
              f"{'inverted' if inverted else 'true'} at scan_out{ends}")
        plusargs += [f"+length{chain}={length}", f"+inverted{chain}={int(inverted)}"]
    (out / "plusargs").write_text("\n".join(plusargs) + "\n")

    reasons = kept_reasons(arguments.scan_report)
    unscanned = sorted((name, cell) for name, (cell, _) in instances.items()
                       if cell.startswith(("DFF", "DHL", "DLL", "SDF")) and not is_scan(cell))
    print(f"unscanned flops: {len(unscanned) or 'none'}")
    for name, cell in unscanned:
        print(f"  {name} {cell}: {reasons.get(name, 'no reason in the scan report')}")
    gates = sum(cell.startswith("ICG") for cell, _ in instances.values())
    if gates:
        print(f"clock gates, not on the chains: {gates}")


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


def left_reason(cell):
    if cell.startswith("DFFASR"):
        return "asynchronous clear, the kit has no scan twin"
    return "left off by the stitch"


def unscanned_flops(instances):
    return sorted((name, cell) for name, (cell, _) in instances.items()
                  if cell.startswith(("DFF", "DHL", "DLL", "SDF")) and not is_scan(cell))


def prepare_top(arguments):
    text, instances = read_netlist(arguments.netlist)
    bank_text, bank_instances = read_netlist(arguments.bank_netlist)
    top = Chains(instances, read_assigns(text), partitions=[arguments.partition])
    bank = Chains(bank_instances, read_assigns(bank_text))
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    write_libraries(out, instances, bank_instances)

    top_chains, left = read_stitch_log(arguments.top_chains)
    bank_chains = read_chains(arguments.bank_chains)
    plusargs = []
    on_chains = set()
    faults = 0

    def expect(chain, label, length, inverted, problem=None):
        nonlocal faults
        plusargs.extend([f"+length{chain}={length}", f"+inverted{chain}={int(inverted)}", f"+label{chain}={label}"])
        if problem:
            plusargs.append(f"+traced{chain}=0")
            faults += 1

    # top chains
    for chain, length, first, last in top_chains:
        try:
            flops, inverted = top.trace(chain)
        except ChainError as error:
            print(f"chain {chain} (top chain {chain}): report {length} flops, netlist trace fails: {error}")
            expect(chain, f"top.chain.{chain}", length, length % 2, error)
            continue
        on_chains.update(flops)
        ends = "" if flops and flops[0] == first and flops[-1] == last else ", ends differ from the stitch log"
        print(f"chain {chain} (top chain {chain}): report {length} flops, netlist {len(flops)} flops, "
              f"{'inverted' if inverted else 'true'} at scan_out{ends}")
        expect(chain, f"top.chain.{chain}", length, inverted)

    # bank chains, traced once in the bank's netlist
    inside = {}
    bank_on_chains = set()
    for chain, length, first, last in bank_chains:
        try:
            flops, inverted = bank.trace(chain)
            inside[chain] = (flops, inverted, None)
            bank_on_chains.update(flops)
        except ChainError as error:
            inside[chain] = ([], False, str(error))

    banks = sorted((int(re.search(r"(\d+)$", name).group(1)), name)
                   for name, (cell, _) in instances.items() if cell == arguments.partition)
    if [index for index, _ in banks] != list(range(len(banks))) or not banks:
        raise SystemExit(f"instances of {arguments.partition}: {[name for _, name in banks]}")

    # each bank chain from its top port through the instance and back to the top
    for index, name in banks:
        for chain, length, first, last in bank_chains:
            port = len(top_chains) + len(bank_chains) * index + chain
            label = f"{name} chain {chain}"
            problems = []
            inversions = 0
            try:
                entry, added = top.follow(f"scan_in[{port}]", None)
                inversions += added
                if entry != f"{name}.scan_in[{chain}]":
                    problems.append(f"scan_in[{port}] reaches {entry}, not {name}.scan_in[{chain}]")
            except ChainError as error:
                problems.append(str(error))
            flops, inverted, error = inside[chain]
            if error:
                problems.append(f"inside the bank, {error}")
            elif not (flops and flops[0] == first and flops[-1] == last):
                problems.append("inside the bank, the ends differ from the chain report")
            inversions += inverted
            net = instances[name][1].get(f"scan_out[{chain}]")
            try:
                if net is None:
                    raise ChainError(f"{name}.scan_out[{chain}] is not connected")
                leaving, added = top.follow(net, f"scan_out[{port}]")
                inversions += added
                if leaving is not None:
                    problems.append(f"{name}.scan_out[{chain}] reaches {leaving}, not scan_out[{port}]")
            except ChainError:
                problems.append(f"{name}.scan_out[{chain}] reaches no scan output; "
                                f"scan_out[{port}] comes from {top.source(f'scan_out[{port}]')}")
            if problems:
                print(f"chain {port} ({label}): report {length} flops, netlist trace fails: {'; '.join(problems)}")
            else:
                print(f"chain {port} ({label}): report {length} flops, netlist {len(flops)} flops, "
                      f"{'inverted' if inversions % 2 else 'true'} at scan_out")
            expect(port, f"{name}.chain.{chain}", length, inversions % 2 if not problems else length % 2, problems)
    (out / "plusargs").write_text("\n".join(plusargs) + "\n")

    # flops and scan flops left off the chains
    unscanned = unscanned_flops(instances)
    print(f"top flops off the chains: {len(unscanned) or 'none'}")
    for name, cell in unscanned:
        reason = left_reason(left[name]) if name in left else "not in the stitch log's list"
        print(f"  {name} {cell}: {reason}")
    reasons = kept_reasons(arguments.bank_scan_report)
    unscanned = unscanned_flops(bank_instances)
    print(f"bank flops off the chains: {len(unscanned) or 'none'}")
    for name, cell in unscanned:
        print(f"  {name} {cell}: {reasons.get(name, 'no reason in the scan report')}")
    for level, netlist, members in (("top", instances, on_chains), ("bank", bank_instances, bank_on_chains)):
        stray = sorted(name for name, (cell, _) in netlist.items() if is_scan(cell) and name not in members)
        if stray:
            print(f"{level} scan flops on no traced chain: {len(stray)}, such as {stray[0]}")
    gates = sum(cell.startswith("ICG") for cell, _ in instances.values())
    bank_gates = sum(cell.startswith("ICG") for cell, _ in bank_instances.values())
    print(f"clock gates, not on the chains: {gates} at the top, {bank_gates} in each bank")
    print(f"chains that the netlist trace fails: {faults or 'none'}")


def swap(arguments):
    text, instances = read_netlist(arguments.netlist)
    chains = Chains(instances, read_assigns(text))
    first, _ = chains.trace(0)
    second, _ = chains.trace(1)
    one, other = first[len(first) // 4], second[3 * len(second) // 4]
    nets = instances[one][1]["SI"], instances[other][1]["SI"]

    def rewire(name, net):
        nonlocal text
        escaped = ("\\" + name + " ") if not re.fullmatch(r"[A-Za-z_]\w*", name) else name + " "
        start = text.index(escaped)
        end = text.index(";", start)
        pins = text[start:end]
        text = text[:start] + re.sub(r"\.SI\s*\([^()]*\)", lambda _: f".SI({net})", pins) + text[end:]

    rewire(one, nets[1])
    rewire(other, nets[0])
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text(text)
    print(f"swapped the scan inputs of {one} (chain 0) and {other} (chain 1)")


def main():
    parser = argparse.ArgumentParser(description="scan chains of a stitched netlist")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("prepare")
    command.add_argument("netlist")
    command.add_argument("--chains", required=True)
    command.add_argument("--scan-report")
    command.add_argument("--out", required=True)
    command.set_defaults(run=prepare)
    command = commands.add_parser("prepare-top")
    command.add_argument("netlist")
    command.add_argument("--bank-netlist", required=True)
    command.add_argument("--partition", default="ddu_bank")
    command.add_argument("--top-chains", required=True, help="the top's stitch log")
    command.add_argument("--bank-chains", required=True)
    command.add_argument("--bank-scan-report")
    command.add_argument("--out", required=True)
    command.set_defaults(run=prepare_top)
    command = commands.add_parser("swap")
    command.add_argument("netlist")
    command.add_argument("--out", required=True)
    command.set_defaults(run=swap)
    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    sys.exit(main())
