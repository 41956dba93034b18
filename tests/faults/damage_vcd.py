#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Damaged copy of an idle dump")
parser.add_argument("fault", choices=["unparsed", "enable_high", "clock_edge"])
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--scope", help="dotted scope of the macro's level")
parser.add_argument("--macros", help="macro table of the idle power script")
parser.add_argument("--macro", help="macro whose enables are held high, or whose clock gets an edge")
arguments = parser.parse_args()

with open(arguments.source) as source:
    lines = source.read().split("\n")
header_end = next(index for index, line in enumerate(lines) if line.startswith("$enddefinitions"))

# a vector change that lost its signal code, after the first time of the window
if arguments.fault == "unparsed":
    first_time = next(index for index in range(header_end, len(lines)) if lines[index].startswith("#"))
    lines.insert(first_time + 1, "b1010")

# every enable net of one macro high from the start of the window, or one
# rising edge on its clock pin's net inside it
if arguments.fault in ("enable_high", "clock_edge"):
    nets = None
    with open(arguments.macros) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0].replace("\\", "") == arguments.macro:
                nets = [fields[5]] if arguments.fault == "clock_edge" else fields[7].split(",")
    if not nets:
        sys.exit(f"no macro {arguments.macro} in {arguments.macros}")
    codes = set()
    stack = []
    for line in lines[:header_end]:
        if line.startswith("$scope"):
            stack.append(line.split()[2].replace("\\", ""))
        elif line.startswith("$upscope"):
            stack.pop()
        elif line.startswith("$var") and ".".join(stack) == arguments.scope:
            fields = line.split()
            if fields[4].replace("\\", "") in nets:
                codes.add(fields[3])
    if len(codes) != len(nets):
        sys.exit(f"found {len(codes)} of the nets {nets} in scope {arguments.scope}")
if arguments.fault == "clock_edge":
    (code,) = codes
    times = [index for index in range(header_end, len(lines)) if lines[index].startswith("#")]
    lines.insert(times[6] + 1, f"0{code}")
    lines.insert(times[5] + 1, f"1{code}")

if arguments.fault == "enable_high":
    dump_start = next(index for index in range(header_end, len(lines)) if lines[index] == "$dumpvars")
    kept = lines[:dump_start + 1] + [f"1{code}" for code in sorted(codes)]
    for line in lines[dump_start + 1:]:
        match = re.match(r"[01xXzZ](\S+)$", line)
        if not (match and match.group(1) in codes):
            kept.append(line)
    lines = kept

with open(arguments.target, "w") as target:
    target.write("\n".join(lines))
