import argparse
import os
import re
import sys
from pathlib import Path

CELLS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
CELL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "flow" / "scripts"))
from scantrace import (ChainError, Chains, is_scan, read_assigns, read_description, read_netlist,  # noqa: E402
                       read_stitch_log)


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


def expected(description, chain):
    if chain not in description:
        raise SystemExit(f"the scan description has no chain {chain}")
    _, _, length, inverted, _, cells = description[chain]
    return length, inverted, [name for name, _ in cells]


def compared(flops, inverted, length, expected_inverted, cells):
    if flops == cells and inverted == expected_inverted:
        return ""
    if len(flops) != length:
        return f", {len(flops)} flops in the netlist"
    return ", the netlist differs from the description"


def prepare(arguments):
    text, instances = read_netlist(arguments.netlist)
    chains = Chains(instances)
    description = read_description(arguments.description)
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    write_libraries(out, instances)

    plusargs = []
    for chain in sorted(description):
        length, inverted, cells = expected(description, chain)
        try:
            flops, traced = chains.trace(chain)
            found = compared(flops, traced, length, inverted, cells)
        except ChainError as error:
            found = f", netlist trace fails: {error}"
        print(f"chain {chain}: description {length} flops, {'inverted' if inverted else 'true'} at scan_out{found}")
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
    description = read_description(arguments.description)
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    write_libraries(out, instances, bank_instances)

    _, left = read_stitch_log(arguments.top_chains)
    top_chains = sorted(chain for chain, row in description.items() if row[4] == "top")
    bank_chains = sorted({int(row[4].rsplit("chain", 1)[1]) for row in description.values() if row[4] != "top"})
    plusargs = []
    on_chains = set()
    faults = 0
    described = set()

    def expect(chain, label, problem=None):
        nonlocal faults
        length, inverted, _ = expected(description, chain)
        described.add(chain)
        plusargs.extend([f"+length{chain}={length}", f"+inverted{chain}={int(inverted)}", f"+label{chain}={label}"])
        if problem:
            plusargs.append(f"+traced{chain}=0")
            faults += 1

    # top chains
    for chain in top_chains:
        length, inverted, cells = expected(description, chain)
        try:
            flops, traced = top.trace(chain)
        except ChainError as error:
            print(f"chain {chain} (top chain {chain}): description {length} flops, netlist trace fails: {error}")
            expect(chain, f"top.chain.{chain}", error)
            continue
        on_chains.update(flops)
        print(f"chain {chain} (top chain {chain}): description {length} flops, "
              f"{'inverted' if inverted else 'true'} at scan_out{compared(flops, traced, length, inverted, cells)}")
        expect(chain, f"top.chain.{chain}")

    # bank chains, traced once in the bank's netlist
    inside = {}
    bank_on_chains = set()
    for chain in bank_chains:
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
        for chain in bank_chains:
            port = len(top_chains) + len(bank_chains) * index + chain
            label = f"{name} chain {chain}"
            length, expected_inverted, cells = expected(description, port)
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
                print(f"chain {port} ({label}): description {length} flops, netlist trace fails: {'; '.join(problems)}")
            else:
                found = compared([f"{name}/{flop}" for flop in flops], inversions % 2 == 1, length, expected_inverted,
                                 cells)
                print(f"chain {port} ({label}): description {length} flops, "
                      f"{'inverted' if expected_inverted else 'true'} at scan_out{found}")
            expect(port, f"{name}.chain.{chain}", problems)
    extra = sorted(set(description) - described)
    if extra:
        raise SystemExit(f"the scan description has chains that the top does not reach: {extra}")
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


def corrupt(arguments):
    description = read_description(arguments.description)
    lines = Path(arguments.description).read_text().splitlines()
    short, flipped = 2, 3
    if short not in description or flipped not in description:
        raise SystemExit(f"{arguments.description} has no chains {short} and {flipped}")
    length = description[short][2]
    out = []
    for line in lines:
        words = line.split()
        if words[:2] == ["chain", str(short)]:
            words[4] = str(length - 1)
        elif words[:2] == ["chain", str(flipped)]:
            words[5] = "true" if words[5] == "inverted" else "inverted"
        elif words[:3] == ["cell", str(short), str(length)]:
            continue
        out.append(" ".join(words) if words[:1] == ["chain"] else line)
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text("\n".join(out) + "\n")
    read_description(arguments.out)
    print(f"chain {short} one flop short and chain {flipped} of the other inversion in {arguments.out}")


def main():
    parser = argparse.ArgumentParser(description="scan chains of a stitched netlist")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("prepare")
    command.add_argument("netlist")
    command.add_argument("--description", required=True, help="the scan description whose chains the bench expects")
    command.add_argument("--scan-report")
    command.add_argument("--out", required=True)
    command.set_defaults(run=prepare)
    command = commands.add_parser("prepare-top")
    command.add_argument("netlist")
    command.add_argument("--bank-netlist", required=True)
    command.add_argument("--partition", default="ddu_bank")
    command.add_argument("--description", required=True, help="the scan description whose chains the bench expects")
    command.add_argument("--top-chains", required=True, help="the top's stitch log, for the flops it left off")
    command.add_argument("--bank-scan-report")
    command.add_argument("--out", required=True)
    command.set_defaults(run=prepare_top)
    command = commands.add_parser("corrupt", help="a description with chain 2 one flop short and chain 3 "
                                  "of the other inversion")
    command.add_argument("description")
    command.add_argument("--out", required=True)
    command.set_defaults(run=corrupt)
    command = commands.add_parser("swap")
    command.add_argument("netlist")
    command.add_argument("--out", required=True)
    command.set_defaults(run=swap)
    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    sys.exit(main())
