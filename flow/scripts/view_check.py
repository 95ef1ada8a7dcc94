#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

KEYS = ("setup_ps", "hold_ps", "setup_no_crpr_ps", "hold_no_crpr_ps")


class Refused(Exception):
    pass


def number(text, path, line):
    if text == "none":
        return None
    try:
        return float(text)
    except ValueError:
        raise Refused(f"{path}: '{text}' is no number in '{line}'")


def read_report(path):
    """{interface: {key: slack or None}} of a port timing report, which must be whole."""
    if not Path(path).is_file():
        raise Refused(f"no report at {path}")
    interfaces = {}
    session = None
    ended = False
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "session":
            session = " ".join(words[1:])
        elif words[0] == "reference":
            continue
        elif words[0] == "interface":
            if len(words) != 4 + 2 * len(KEYS) or words[2] != "ports" or tuple(words[4::2]) != KEYS:
                raise Refused(f"{path}: unparsed line '{line}'")
            interfaces[words[1]] = {key: number(value, path, line) for key, value in zip(KEYS, words[5::2])}
        elif words[0] == "end" and session and " ".join(words[1:]) == session:
            ended = True
        else:
            raise Refused(f"{path}: unparsed line '{line}'")
    if not ended:
        raise Refused(f"{path} is cut short")
    return interfaces


def text(value):
    return "none" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser(description="a block's interface slack by its own timing view against its routed layout")
    parser.add_argument("--design", required=True)
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "BLOCK", "VIEW"),
                        help="a corner and the port timing reports of the block and of its view there")
    parser.add_argument("--interfaces", nargs="+", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rows = []
    faults = []
    try:
        for corner, block_path, view_path in args.corner:
            block = read_report(block_path)
            view = read_report(view_path)
            for interface in args.interfaces:
                for side, report in (("block", block), ("view", view)):
                    if interface not in report:
                        raise Refused(f"{corner}: the {side} report has no interface {interface}")
                for check in ("setup", "hold"):
                    own = block[interface][f"{check}_ps"]
                    apart = block[interface][f"{check}_no_crpr_ps"]
                    seen = view[interface][f"{check}_no_crpr_ps"]
                    if apart is None and seen is None:
                        verdict = "FAIL (no timed path)"
                        difference = None
                    elif apart is None or seen is None:
                        verdict = "FAIL (timed on one side only)"
                        difference = None
                    else:
                        difference = seen - apart
                        verdict = "ok" if abs(difference) <= args.tolerance else "FAIL"
                    if verdict != "ok":
                        faults.append(f"{corner} {interface} {check}")
                    rows.append((corner, interface, check, text(own), text(apart), text(seen),
                                 "none" if difference is None else f"{difference:+.1f}", verdict))
    except Refused as error:
        print(f"view check FAILED: {error}", file=sys.stderr)
        sys.exit(1)

    header = ("corner", "interface", "check", "block", "block_no_crpr", "view", "difference", "verdict")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    lines = [f"{args.design}: worst port slack of each interface by the block's own timing view against the routed block, in ps",
             "block: the routed block with its parasitics, as sign-off times it",
             "block_no_crpr: the same without the credit for the clock path that a port register shares with the register",
             "  that the budgets count from, which no register outside the block shares",
             "view: the block's Liberty view of the corner in a wrapper with the same port delays and derates",
             f"difference: view less block_no_crpr, at most {args.tolerance:.1f} ps either way",
             ""]
    for row in [header] + rows:
        lines.append("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    lines.append("")
    lines.append(f"view check: {'FAIL, ' + ', '.join(faults) if faults else 'PASS'}")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
