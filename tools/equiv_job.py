#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def quoted(values):
    return "[" + ", ".join(f"'{value}'" for value in values) + "]"


def remove_outputs(text, top, ports):
    # The layout writes the module header as one port a line, then one declaration a port.
    header = re.search(rf"module\s+{re.escape(top)}\s*\((.*?)\);", text, re.S)
    if not header:
        raise ValueError(f"the netlist has no module {top}")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            raise ValueError(f"the module {top} has no port {port}")
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
    for port in ports:
        declaration = re.compile(rf"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;", re.M)
        text, count = declaration.subn(rf"\1wire\2{port};", text, count=1)
        if count != 1:
            raise ValueError(f"the netlist declares no output {port}")
    return text


def rename_instances(text, path):
    # Each instance of the CSV's first column takes the name of its second, as an escaped identifier.
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0] != "instance,register":
        raise ValueError(f"{path} does not begin with the header instance,register")
    for line in lines[1:]:
        fields = line.split(",")
        if len(fields) != 2 or not all(fields):
            raise ValueError(f"{path}: unparsed line {line!r}")
        instance, register = fields
        pattern = re.compile(rf"^(\s*\S+\s+){re.escape(instance)}(\s*\()", re.M)
        text, count = pattern.subn(lambda match: f"{match.group(1)}\\{register} {match.group(2)}", text)
        if count != 1:
            raise ValueError(f"the netlist has {count} instances named {instance}")
    return text


def main():
    parser = argparse.ArgumentParser(description="Writes an eqcheck job and the netlist copy that it reads.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--reference", required=True, help="reference written by gatesyn ref, one folder below")
    parser.add_argument("--netlist", required=True, help="netlist of the layout")
    parser.add_argument("--copy", required=True, help="the copy to compare, one folder below the job")
    parser.add_argument("--remove-port", nargs="*", default=[], help="outputs that the reference leaves out")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--clock", nargs="+", required=True)
    parser.add_argument("--constant", nargs="*", default=[], help="NAME=VALUE")
    parser.add_argument("--budget", type=int, required=True, help="wall seconds")
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--job", required=True)
    parser.add_argument("--rename", help="CSV of instances of the netlist and the register names that they take")
    args = parser.parse_args()

    job = Path(args.job)
    try:
        text = remove_outputs(Path(args.netlist).read_text(), args.top, args.remove_port)
        if args.rename:
            text = rename_instances(text, args.rename)
        Path(args.copy).write_text(text)
    except (OSError, ValueError) as error:
        print(f"ERROR: {error}")
        return 2

    reference = Path(args.reference).relative_to(job.parent)
    copy = Path(args.copy).relative_to(job.parent)
    boxes = f"{reference}.boxes"
    constants = ", ".join(f"{name}: {value}" for name, value in (c.split("=") for c in args.constant))
    lines = [
        "input_paths:",
        f"  - {quoted([reference, boxes])}",
        f"  - {quoted([copy, boxes])}",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(Path(lib).resolve() for lib in args.lib)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
        "no_guess: true",
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    if constants:
        lines.append(f"constants: {{{constants}}}")
    # With two clocks the pulse guard has to be off; crossings are left to the sign-off's own check.
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    job.write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
