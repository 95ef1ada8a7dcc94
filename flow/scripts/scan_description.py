#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scantrace import (ChainError, Chains, polarity, read_assigns, read_chains, read_description,  # noqa: E402
                       read_netlist, read_stitch_log)


def fail(message):
    sys.exit(f"scan description: {message}")


def traced(chains, chain, length, first, last, where):
    """A chain of the netlist, held to what the stitching reported of it."""
    try:
        cells, inverted = chains.trace_cells(chain)
    except ChainError as error:
        fail(f"{where} chain {chain}: {error}")
    names = [name for name, _ in cells]
    if len(names) != length:
        fail(f"{where} chain {chain}: {len(names)} flops in the netlist, {length} in the stitch report")
    if names[0] != first or names[-1] != last:
        fail(f"{where} chain {chain}: from {names[0]} to {names[-1]} in the netlist, "
             f"from {first} to {last} in the stitch report")
    return cells, inverted


def bank_chains(arguments):
    text, instances = read_netlist(arguments.bank_netlist)
    chains = Chains(instances, read_assigns(text))
    reported = read_chains(arguments.bank_chains)
    if not reported:
        fail(f"{arguments.bank_chains} lists no chain")
    return {chain: traced(chains, chain, length, first, last, arguments.partition)
            for chain, length, first, last in reported}


def describe_bank(arguments):
    rows = {}
    for chain, (cells, inverted) in bank_chains(arguments).items():
        rows[chain] = (f"scan_in[{chain}]", f"scan_out[{chain}]", inverted, arguments.partition, cells)
    return arguments.partition, rows


def describe_top(arguments):
    text, instances = read_netlist(arguments.netlist)
    top = Chains(instances, read_assigns(text), partitions=[arguments.partition])
    reported, _ = read_stitch_log(arguments.top_chains)
    rows = {}
    for chain, length, first, last in reported:
        cells, inverted = traced(top, chain, length, first, last, "top")
        rows[chain] = (f"scan_in[{chain}]", f"scan_out[{chain}]", inverted, "top", cells)

    # each bank chain from its port of the top through the instance and back out
    inside = bank_chains(arguments)
    banks = sorted((int(re.search(r"(\d+)$", name).group(1)), name)
                   for name, (cell, _) in instances.items() if cell == arguments.partition)
    if not banks or [index for index, _ in banks] != list(range(len(banks))):
        fail(f"instances of {arguments.partition}: {[name for _, name in banks]}")
    for index, name in banks:
        for chain, (cells, inverted) in sorted(inside.items()):
            port = len(reported) + len(inside) * index + chain
            try:
                entry, before = top.follow(f"scan_in[{port}]", None)
                if entry != f"{name}.scan_in[{chain}]":
                    fail(f"scan_in[{port}] reaches {entry}, not {name}.scan_in[{chain}]")
                net = instances[name][1].get(f"scan_out[{chain}]")
                if net is None:
                    fail(f"{name}.scan_out[{chain}] is not connected")
                leaving, after = top.follow(net, f"scan_out[{port}]")
                if leaving is not None:
                    fail(f"{name}.scan_out[{chain}] reaches {leaving}, not scan_out[{port}]")
            except ChainError as error:
                fail(f"chain {port} through {name}: {error}")
            shifted = [(f"{name}/{cell}", (seen + before) % 2 == 1) for cell, seen in cells]
            rows[port] = (f"scan_in[{port}]", f"scan_out[{port}]", (inverted + before + after) % 2 == 1,
                          f"{name}/chain{chain}", shifted)
    return "ddu_top", rows


def main():
    parser = argparse.ArgumentParser(description="the scan chains of a routed level, traced in its netlist and held to "
                                     "the stitching's reports")
    parser.add_argument("level", choices=["bank", "top"])
    parser.add_argument("--netlist", help="the top's final netlist")
    parser.add_argument("--top-chains", help="the top's stitch log")
    parser.add_argument("--bank-netlist", required=True)
    parser.add_argument("--bank-chains", required=True, help="the bank's chain report")
    parser.add_argument("--partition", default="ddu_bank")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.level == "top" and not (arguments.netlist and arguments.top_chains):
        fail("the top needs --netlist and --top-chains")

    design, rows = (describe_top if arguments.level == "top" else describe_bank)(arguments)
    lines = [f"# scan chains of {design}, shifted on clk with test_mode and scan_en at 1",
             "# chain INDEX SCAN_IN SCAN_OUT LENGTH INVERSION SEGMENT: the inversion of scan_out against the bit",
             "#   shifted in LENGTH cycles before; the segment names the level, or the partition instance and its chain",
             "# cell CHAIN POSITION INSTANCE POLARITY: the flops from scan_in (position 1) to scan_out, each with",
             "#   the polarity at its scan input against scan_in"]
    for chain in sorted(rows):
        scan_in, scan_out, inverted, segment, cells = rows[chain]
        lines.append(f"chain {chain} {scan_in} {scan_out} {len(cells)} {polarity(inverted)} {segment}")
    for chain in sorted(rows):
        for position, (name, inverted) in enumerate(rows[chain][4], 1):
            lines.append(f"cell {chain} {position} {name} {polarity(inverted)}")
    lines.append("end")
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    read_description(arguments.out)
    lengths = [len(rows[chain][4]) for chain in sorted(rows)]
    print(f"scan description: {design}, {len(rows)} chain{'s' * (len(rows) != 1)} of {min(lengths)} to {max(lengths)} flops, "
          f"{sum(lengths)} in all, in {arguments.out}")


if __name__ == "__main__":
    main()
