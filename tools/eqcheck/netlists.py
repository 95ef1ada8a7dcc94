#!/usr/bin/env python3
import argparse
import os
import shutil
import subprocess
import sys

from job import strip_netlist


def main():
    parser = argparse.ArgumentParser(description="a netlist against a reference netlist, register by register")
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--libs", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], help="input=value held in the check")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--drop-cells", action="append", default=["TAPCELL", "FILLER", "DECAP"])
    parser.add_argument("--threads", default="4")
    parser.add_argument("--wall", default="1200")
    parser.add_argument("--expect-difference", help="passes only when the netlists differ at a point of this name")
    args = parser.parse_args()

    # eqcheck refuses links and inputs in its own folder
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    libs = [os.path.realpath(lib) for lib in args.libs.split()]
    strip_netlist(args.reference, os.path.join(inputs, "reference.v"), args.remove_port, args.drop_cells)
    strip_netlist(args.netlist, os.path.join(inputs, "net.v"), args.remove_port, args.drop_cells)

    holds = ", ".join(f"{name}: {value}" for name, value in (hold.split("=") for hold in args.hold))
    job = [
        "input_paths: ['in/reference.v', 'in/net.v']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in libs) + "]",
        "registers: paired",
        "clock: [" + ", ".join(args.clock) + "]",
        "cloned_gates: allow",
        "clock_gates: as_enables",
        f"budget_wall_s: {args.wall}",
        f"threads: {args.threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    if len(args.clock) > 1:
        job.append("control_rule: off")
    if holds:
        job.append(f"constants: {{{holds}}}")
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")

    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    if args.expect_difference:
        points = []
        with open(os.path.join(work, "eqcheck.log")) as handle:
            for line in handle:
                if "Found difference for PO: " in line:
                    points.append(line.split("Found difference for PO: ", 1)[1].strip())
        if result.returncode == 0:
            sys.exit(f"EQUIVALENCE SELFTEST FAILED: {args.netlist} was proved equal to {args.reference}")
        if not any(args.expect_difference in point for point in points):
            sys.exit(f"EQUIVALENCE SELFTEST FAILED: no difference at {args.expect_difference}, but at {points or 'none'}")
        print(f"equivalence: {args.netlist} differs from {args.reference}, as expected, at "
              + ", ".join(point for point in points if args.expect_difference in point))
        return
    if result.returncode != 0:
        sys.exit(f"EQUIVALENCE FAILED: eqcheck ended with {result.returncode} (only 0 is a pass), see {work}/eqcheck.log")
    print(f"equivalence: {args.netlist} equals {args.reference}")


if __name__ == "__main__":
    main()
