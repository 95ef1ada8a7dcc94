#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from flowlib import read_netlist  # noqa: E402

REFERENCE = re.compile(r"\s-reference_pin\s+\[get_pins\s+\{[^}]*\}\]")
DELAY = re.compile(r"^(set_input_delay|set_output_delay)\s+(-?[0-9.]+)\s+(.*)$")
CLOCK = re.compile(r"-clock\s+\[get_clocks\s+\{([^}]+)\}\]")
LIBRARY = re.compile(r"\s-library\s+\S+")

# constraints of the block that hold as written for a wrapper with the same ports
KEPT = ("set_units", "create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_max_delay", "set_false_path",
        "set_driving_cell", "set_load", "current_design")


def fail(message):
    sys.exit(f"view wrapper: {message}")


def read_references(path):
    references = {}
    ended = False
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["reference"] and words[2:] == ["none"]:
            continue
        if words[:1] == ["reference"]:
            if len(words) != 7 or words[3] != "early_ps" or words[5] != "late_ps":
                fail(f"{path}: unparsed line '{line}'")
            references[words[1]] = (float(words[4]), float(words[6]))
        elif words[:1] == ["end"]:
            ended = True
    if not ended:
        fail(f"{path} is cut short")
    if not references:
        fail(f"{path} gives no reference register")
    return references


def wrapper_netlist(netlist, module, cell):
    _, ports = read_netlist(netlist, set())
    if not ports:
        fail(f"{netlist} declares no port")
    names = [name for name, _, _, _ in ports]
    lines = [f"module {module} ({', '.join(names)});"]
    for name, direction, msb, lsb in ports:
        width = f" [{msb}:{lsb}]" if msb is not None else ""
        lines.append(f"  {direction}{width} {name};")
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    lines.append(f"  {cell} u_{cell} (\n    {connections}\n  );")
    lines.append("endmodule")
    return "\n".join(lines) + "\n", len(names)


def wrapper_constraints(sdc, references, module):
    """The block's constraints for the wrapper: a port delay that counts from a register inside the block
    counts from the clock pin instead, with that register's arrival at this corner added."""
    lines = [f"# constraints of {Path(sdc).name} for {module}, port delays moved to the clock pin"]
    moved = 0
    statements = []
    for number, line in enumerate(Path(sdc).read_text().splitlines(), 1):
        if statements and statements[-1][1].endswith("\\"):
            statements[-1] = (statements[-1][0], statements[-1][1][:-1] + " " + line.strip())
        else:
            statements.append((number, line.strip()))
    for number, text in statements:
        if not text or text.startswith("#"):
            continue
        command = text.split()[0]
        if command == "current_design":
            lines.append(f"current_design {module}")
            continue
        if command in KEPT:
            lines.append(LIBRARY.sub("", text) if command == "set_driving_cell" else text)
            continue
        if command == "set_case_analysis":
            # only the port values reach a wrapper; the block's inner pins are inside its view
            if "[get_ports" in text:
                lines.append(text)
            continue
        if command == "set_timing_derate":
            # derates on the kit's cells and wires hold for the block's arcs too; those of its own macros are inside the view
            if "get_lib_cells" not in text:
                lines.append(text)
            continue
        delay = DELAY.match(text)
        if not delay:
            fail(f"{sdc}:{number}: unparsed line '{text}'")
        kind, value, rest = delay.groups()
        if "-reference_pin" in rest:
            clock = CLOCK.search(rest)
            if not clock or clock.group(1) not in references:
                fail(f"{sdc}:{number}: no reference arrival for the clock of '{text}'")
            early, late = references[clock.group(1)]
            late_side = "-max" in rest.split()
            if kind == "set_input_delay":
                value = float(value) + (late if late_side else early)
            else:
                value = float(value) - (early if late_side else late)
            rest = REFERENCE.sub("", rest)
            moved += 1
        lines.append(f"{kind} {float(value):.4f} {rest}")
    if not moved:
        fail(f"{sdc} has no port delay that counts from a register")
    return "\n".join(lines) + "\n", moved


def main():
    parser = argparse.ArgumentParser(description="a wrapper that times a block by its own timing view")
    parser.add_argument("--netlist", required=True, help="the block's final netlist, for its ports")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--sdc", required=True, help="the block's constraints of the mode, as written after the tree")
    parser.add_argument("--block-report", required=True, help="the block's port timing report of the same corner")
    parser.add_argument("--out-netlist", required=True)
    parser.add_argument("--out-sdc", required=True)
    args = parser.parse_args()

    module = f"{args.cell}_wrapper"
    text, count = wrapper_netlist(args.netlist, module, args.cell)
    constraints, moved = wrapper_constraints(args.sdc, read_references(args.block_report), module)
    for path, content in ((args.out_netlist, text), (args.out_sdc, constraints)):
        Path(path).parent.mkdir(parents=True, exist_ok=True)
        Path(path).write_text(content)
    print(f"view wrapper: {module} with {count} ports, {moved} port delays moved to the clock pin")


if __name__ == "__main__":
    main()
