import argparse
import re
import sys
from pathlib import Path

CELLS = Path("/opt/orfs/flow/platforms/asap7/verilog/stdcell")
CELL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def read_netlist(path):
    text = Path(path).read_text()
    body = text[text.index(");") + 2:]
    instances = {}
    for statement in body.split(";"):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("input", "output", "wire", "inout", "assign"):
            continue
        cell, name, pins = match.groups()
        instances[name.lstrip("\\").strip()] = (cell, {pin: net.strip() for pin, net in PIN.findall(pins)})
    return text, instances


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
    def __init__(self, instances):
        self.instances = instances
        self.loads = {}
        for name, (cell, pins) in instances.items():
            for pin, net in pins.items():
                if pin not in ("Y", "QN", "GCLK", "Q"):
                    self.loads.setdefault(net, []).append((name, pin))

    # next scan input or output port behind buffers and inverters
    def follow(self, net, port):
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
            for name, pin in self.loads.get(net, []):
                cell, pins = self.instances[name]
                if is_scan(cell) and pin == "SI":
                    found.append((name, inversions))
                elif (is_buffer(cell) or is_inverter(cell)) and pin == "A":
                    stack.append((pins["Y"], inversions + is_inverter(cell)))
        if len(found) != 1:
            raise SystemExit(f"scan path from {net}: {len(found)} ends")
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
            if name in flops:
                raise SystemExit(f"chain {chain} loops at {name}")
            flops.append(name)
            inversions += 1
            net = self.instances[name][1]["QN"]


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

    # the platform models name the regular flavour only
    flavours = sorted({cell.rsplit("_", 1)[1] for cell, _ in instances.values() if "_ASAP7_75t_" in cell} - {"R"})
    libraries = [str(CELLS / name) for name in CELL_FILES]
    for flavour in flavours:
        copy = out / f"cells_{flavour}.v"
        copy.write_text("".join(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", (CELLS / name).read_text())
                                for name in CELL_FILES))
        libraries.append(str(copy))
    (out / "libraries.f").write_text("".join(f"-v {library}\n" for library in libraries))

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


def swap(arguments):
    text, instances = read_netlist(arguments.netlist)
    chains = Chains(instances)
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
    command = commands.add_parser("swap")
    command.add_argument("netlist")
    command.add_argument("--out", required=True)
    command.set_defaults(run=swap)
    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    sys.exit(main())
