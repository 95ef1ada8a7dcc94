#!/usr/bin/env python3
import argparse
import sys


def read_clock_report(path):
    """The register line of the first scene, and the sram lines, of a clock report."""
    registers = None
    srams = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["scene"] and registers is None:
                registers = dict(zip(words[2::2], words[3::2]))
            elif words[:1] == ["sram"]:
                srams.append((words[2], words[3]))
    if registers is None:
        sys.exit(f"insertion: {path} gives no clock arrival")
    return registers, srams


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--corner", nargs=2, action="append", metavar=("NAME", "REPORT"), required=True)
    args = parser.parse_args()

    rows = [(name, *read_clock_report(path)) for name, path in args.corner]
    print(f"{args.design}: clock insertion delay from the clk pin to the register clock pins, in ps")
    print("(each pin midway between its early and late arrival, with 5% derates, extracted parasitics, mode func)")
    print()
    print(f"{'corner':8}{'registers':>10}{'mean':>8}{'min':>8}{'max':>8}{'skew':>8}{'latest':>8}")
    for name, registers, _ in rows:
        print(f"{name:8}{registers['registers']:>10}{registers['mean_ps']:>8}{registers['min_ps']:>8}"
              f"{registers['max_ps']:>8}{registers['skew_ps']:>8}{registers['latest_ps']:>8}")
    print()
    print("sram clock pins, which hang on the register tree:")
    for name, _, srams in rows:
        print(f"{name:8}" + "  ".join(f"{pin} {time}" for pin, time in srams))


if __name__ == "__main__":
    main()
