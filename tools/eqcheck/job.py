#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys


def strip_netlist(source, target, ports, cells):
    # scan outputs become plain wires, and cells without function go
    with open(source) as handle:
        text = handle.read()
    for port in ports:
        text = re.sub(rf"(module\s+\w+\s*\()([^;]*);", lambda match: match.group(1) + re.sub(
            rf"\s*,?\s*\b{port}\b\s*,?", lambda part: "," if part.group(0).strip().startswith(",")
            and part.group(0).strip().endswith(",") else "", match.group(2)) + ";", text, count=1)
        text = re.sub(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{port}\s*;", rf"\1wire\2 {port};", text, flags=re.M)
    pattern = "|".join(cells)
    text = re.sub(rf"^\s*(?:{pattern})\w*\s+\S+\s*\(\s*\);\s*\n", "", text, flags=re.M)
    with open(target, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--libs", required=True)
    reference = parser.add_mutually_exclusive_group(required=True)
    reference.add_argument("--rtl", help="the RTL, whose reference gatesyn writes; needs --stages")
    reference.add_argument("--reference", help="a reference netlist, registers paired by name or behaviour")
    parser.add_argument("--stages")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], help="input=value held in the check")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--drop-cells", action="append", default=["TAPCELL", "FILLER", "DECAP"])
    parser.add_argument("--threads", default="4")
    parser.add_argument("--wall", default="1200")
    parser.add_argument("--expect-difference", help="passes only when the netlists differ at a point of this name")
    args = parser.parse_args()
    if args.rtl and not args.stages:
        parser.error("--rtl needs --stages")

    # eqcheck refuses links and inputs in its own folder
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    libs = [os.path.realpath(lib) for lib in args.libs.split()]

    strip_netlist(args.netlist, os.path.join(inputs, "net.v"), args.remove_port, args.drop_cells)
    holds = ", ".join(f"{name}: {value}" for name, value in (hold.split("=") for hold in args.hold))
    if args.rtl:
        command = ["gatesyn", "ref", "--top", args.top, "--threads", args.threads, "-o", os.path.join(inputs, "ref.v"),
                   "--findings", os.path.join(inputs, "ref.findings")]
        for lib in libs:
            command += ["--lib", lib]
        for port in args.remove_port:
            command += ["--remove-port", port]
        command += [os.path.realpath(path) for path in args.rtl.split()]
        with open(os.path.join(work, "ref.log"), "w") as log:
            if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
                sys.exit(f"eqcheck job: the reference could not be written, see {work}/ref.log")

        shutil.copytree(os.path.realpath(args.stages), os.path.join(inputs, "stages"))
        job = [
            "input_paths:",
            "  - ['in/ref.v', 'in/ref.v.boxes']",
            "  - ['in/net.v', 'in/ref.v.boxes']",
            f"verilog_design1_top: '{args.top}'",
            f"verilog_design2_top: '{args.top}'",
            "liberty_files: [" + ", ".join(f"'{lib}'" for lib in libs) + "]",
            "mode: replace",
            "golden_x: free",
            "coarse_cells: true",
            "clock: [" + ", ".join(args.clock) + "]",
            "hints: ['in/stages']",
            f"budget_wall_s: {args.wall}",
            f"threads: {args.threads}",
            "report_json: 'report.json'",
            "log_file: 'eqcheck.log'",
        ]
    else:
        strip_netlist(args.reference, os.path.join(inputs, "reference.v"), args.remove_port, args.drop_cells)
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
    reference = args.reference or f"the rtl of {args.top}"
    if args.expect_difference:
        points = []
        with open(os.path.join(work, "eqcheck.log")) as handle:
            for line in handle:
                if "Found difference for PO: " in line:
                    points.append(line.split("Found difference for PO: ", 1)[1].strip())
        if result.returncode == 0:
            sys.exit(f"EQUIVALENCE SELFTEST FAILED: {args.netlist} was proved equal to {reference}")
        if not any(args.expect_difference in point for point in points):
            sys.exit(f"EQUIVALENCE SELFTEST FAILED: no difference at {args.expect_difference}, but at {points or 'none'}")
        print(f"equivalence: {args.netlist} differs from {reference}, as expected, at "
              + ", ".join(point for point in points if args.expect_difference in point))
        return
    if result.returncode != 0:
        sys.exit(f"EQUIVALENCE FAILED: eqcheck ended with {result.returncode} (only 0 is a pass), see {work}/eqcheck.log")
    print(f"equivalence: {args.netlist} equals {reference}")


if __name__ == "__main__":
    main()
