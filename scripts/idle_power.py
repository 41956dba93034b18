#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

from power_breakdown import (CATEGORIES, CELL_CATEGORIES, TableError, breakdown, category, macro_estimates,
                             read_instances)

SCALAR_CHANGE = re.compile(r"([01xXzZ])(\S+)$")
VECTOR_CHANGE = re.compile(r"[bB]([01xXzZ]+) (\S+)$")
VARIABLE = re.compile(r"\$var \w+ (\d+) (\S+) (\S+)(?: \[(\d+)(?::(\d+))?\])? \$end$")


def plain(name):
    return name.replace("\\", "")


# signals of the chosen scopes of a dump, read strictly
class Dump:
    def __init__(self, path, scopes):
        self.path = Path(path)
        if not self.path.is_file():
            raise TableError(f"missing file {self.path}")
        self.scopes = set(scopes)
        self.signals = {scope: {} for scope in scopes}
        self.widths = {}
        self.timescale_ps = None
        self.start = None
        self.end = None
        self.unknown_changes = 0
        self.unknown_at_start = 0

    def read_header(self, lines):
        stack = []
        for number, line in lines:
            if line.startswith("$scope"):
                fields = line.split()
                if len(fields) != 4 or fields[3] != "$end":
                    raise TableError(f"{self.path}:{number}: unparsed line: {line}")
                stack.append(plain(fields[2]))
            elif line.startswith("$upscope"):
                stack.pop()
            elif line.startswith("$var"):
                match = VARIABLE.match(line)
                if not match:
                    raise TableError(f"{self.path}:{number}: unparsed line: {line}")
                width, code, name, high, low = match.groups()
                self.widths[code] = int(width)
                scope = ".".join(stack)
                if scope in self.scopes:
                    name = plain(name)
                    if high is not None and int(width) > 1:
                        low = int(low if low is not None else high)
                        for bit in range(int(width)):
                            self.signals[scope][f"{name}[{low + bit if int(high) >= low else low - bit}]"] = (code, bit)
                    else:
                        self.signals[scope][name] = (code, None)
            elif line.startswith("$timescale"):
                match = re.match(r"\$timescale\s+(\d+)\s*(fs|ps|ns)\s+\$end$", line)
                if not match:
                    raise TableError(f"{self.path}:{number}: unparsed line: {line}")
                self.timescale_ps = int(match.group(1)) * {"fs": 1e-3, "ps": 1.0, "ns": 1e3}[match.group(2)]
            elif line.startswith("$enddefinitions"):
                return
            elif line.startswith(("$date", "$version", "$comment")):
                continue
            else:
                raise TableError(f"{self.path}:{number}: unparsed line: {line}")
        raise TableError(f"{self.path}: no end of definitions")

    def find(self, scope, name):
        try:
            return self.signals[scope][plain(name)]
        except KeyError:
            raise TableError(f"{self.path}: no signal {name} in scope {scope}") from None

    # Each group of enables counts the cycles in which one of them is high
    # just before the rising edge of the clock.
    def sample(self, clock, enables, edges):
        watched = {clock[0]} | {code for group in enables.values() for code, _ in group}
        edge_groups = {}
        for group, (code, bit) in edges.items():
            edge_groups.setdefault(code, []).append((group, bit))
        values = {}
        before = {}
        cycles = 0
        busy = Counter()
        rises = Counter()
        rising = False
        initial = False

        def count_cycle():
            for group, members in enables.items():
                if any(bit_of(before.get(code), bit) == "1" for code, bit in members):
                    busy[group] += 1

        with self.path.open() as source:
            lines = ((number, line.strip()) for number, line in enumerate(source, start=1))
            self.read_header(lines)
            for number, line in lines:
                if not line:
                    continue
                if line.startswith("#"):
                    if not line[1:].isdigit():
                        raise TableError(f"{self.path}:{number}: unparsed line: {line}")
                    if rising:
                        cycles += 1
                        count_cycle()
                    rising = False
                    if self.start is None:
                        self.start = int(line[1:])
                    self.end = int(line[1:])
                    before = {code: values.get(code) for code in watched}
                    continue
                if line == "$dumpvars":
                    initial = True
                    continue
                if line == "$end" and initial:
                    initial = False
                    continue
                match = SCALAR_CHANGE.match(line) or VECTOR_CHANGE.match(line)
                if not match:
                    raise TableError(f"{self.path}:{number}: unparsed line: {line}")
                value, code = match.groups()
                if code not in self.widths:
                    raise TableError(f"{self.path}:{number}: unknown signal code {code}")
                value = value.lower()
                unknown = "x" in value or "z" in value
                if initial:
                    self.unknown_at_start += unknown
                elif unknown or re.search("[xz]", values.get(code) or ""):
                    self.unknown_changes += 1
                if code == clock[0] and bit_of(values.get(code), clock[1]) == "0" and bit_of(value, clock[1]) == "1":
                    rising = True
                if not initial:
                    for group, bit in edge_groups.get(code, ()):
                        if bit_of(values.get(code), bit) != "1" and bit_of(value, bit) == "1":
                            rises[group] += 1
                values[code] = value
        if rising:
            cycles += 1
            count_cycle()
        if self.start is None or self.timescale_ps is None:
            raise TableError(f"{self.path}: no time or no timescale")
        return cycles, busy, rises


def bit_of(value, bit):
    if value is None:
        return None
    if bit is None:
        return value[-1]
    return value[-1 - bit] if bit < len(value) else value[0] if value[0] in "xz" else "0"


def read_macros(path):
    path = Path(path)
    if not path.is_file():
        raise TableError(f"missing file {path}")
    macros = {}
    with path.open() as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "clock_pin", "clock_toggles_per_s", "clock_source", "clock_net", "enable_pins",
                      "enable_nets"]:
            raise TableError(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 8 or fields[4] != "vcd":
                raise TableError(f"{path}:{number}: unparsed line, or a clock without simulated activity: {line.rstrip()}")
            instance, cell, pin, density, _, clock_net, pins, nets = fields
            entry = macros.setdefault(instance, {"cell": cell, "clocks": {}, "clock_nets": {},
                                                 "enables": list(zip(pins.split(","), nets.split(",")))})
            entry["clocks"][pin] = float(density)
            entry["clock_nets"][pin] = clock_net
    if not macros:
        raise TableError(f"{path}: no macros")
    return macros


def read_clock_cells(path):
    path = Path(path)
    if not path.is_file():
        raise TableError(f"missing file {path}")
    cells = {}
    with path.open() as table:
        if table.readline().rstrip("\n") != "instance\tcell\trole":
            raise TableError(f"{path}: unexpected header")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or fields[2] not in ("buffer", "gate"):
                raise TableError(f"{path}:{number}: unparsed line: {line.rstrip()}")
            cells[plain(fields[0])] = fields[2]
    return cells


# Both power summaries find the clock tree by name, so the names are held to
# the clock network that the power script traced.
def check_clock_names(level, rows, clock_cells):
    by_name = {plain(instance) for instance, cell, *_ in rows if category(instance, cell) == "clock_tree"}
    gates = {plain(instance) for instance, cell, *_ in rows if category(instance, cell) == "clock_gates"}
    traced = {instance for instance, role in clock_cells.items() if role == "buffer"}
    traced_gates = {instance for instance, role in clock_cells.items() if role == "gate"}
    problems = [f"{level}: {name} is named as a clock tree cell but drives no clock net" for name in sorted(by_name - traced)]
    problems += [f"{level}: {name} buffers a clock net but is not named as a clock tree cell" for name in sorted(traced - by_name)]
    problems += [f"{level}: clock gate {name} is not on the clock network" for name in sorted(gates - traced_gates)]
    if problems:
        raise TableError("; ".join(problems[:10]) + (f"; and {len(problems) - 10} more" if len(problems) > 10 else ""))
    return len(traced), len(traced_gates)


def main():
    parser = argparse.ArgumentParser(description="Idle power of the engine from the idle bench's activity")
    parser.add_argument("--grade", required=True, help="label of the speed grade")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--window-cycles", type=int, required=True)
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--top-scope", required=True, help="scope of the top in the dump, dotted")
    parser.add_argument("--part-scope", required=True, help="the partition instance whose figure counts")
    parser.add_argument("--part-instances", nargs="+", required=True, help="every partition instance of the top")
    parser.add_argument("--tables", required=True, help="folder of the power script's tables")
    parser.add_argument("--top-limits", required=True)
    parser.add_argument("--part-limits", required=True)
    parser.add_argument("--engine-bound-mw", type=float, required=True)
    parser.add_argument("--macro-bound-mw", type=float, required=True)
    arguments = parser.parse_args()

    try:
        return summarise(arguments)
    except (TableError, OSError) as error:
        print(f"ERROR: {error}")
        print("IDLE POWER FAIL")
        return 2


def summarise(arguments):
    tables = Path(arguments.tables)
    parts = len(arguments.part_instances)
    levels = {
        "top": {"scopes": [arguments.top_scope], "limits": arguments.top_limits},
        "part": {"scopes": [f"{arguments.top_scope}.{name}" for name in arguments.part_instances],
                 "limits": arguments.part_limits},
    }
    counted_part = f"{arguments.top_scope}.{arguments.part_scope}"
    if counted_part not in levels["part"]["scopes"]:
        raise TableError(f"{arguments.part_scope} is not among the partition instances")

    # power tables of both levels
    for name, level in levels.items():
        level["rows"] = read_instances(tables / f"{name}_instances.tsv")
        level["power"], level["leakage"], level["count"] = breakdown(level["rows"])
        level["macros"] = read_macros(tables / f"{name}_macros.tsv")
        level["clock_cells"] = check_clock_names(name, level["rows"], read_clock_cells(tables / f"{name}_clock_cells.tsv"))
        level["estimates"] = macro_estimates(level["limits"])
        macro_rows = {plain(instance): (total, leakage) for instance, cell, _, _, leakage, total in level["rows"]
                      if category(instance, cell) == "macros"}
        if set(macro_rows) != set(map(plain, level["macros"])):
            raise TableError(f"{name}: the macro table and the power table name different macros")
        for instance, macro in level["macros"].items():
            macro["liberty_mw"] = macro_rows[plain(instance)][0] * 1e3
            macro["leakage_mw"] = macro_rows[plain(instance)][1] * 1e3
            if macro["cell"] not in level["estimates"]:
                raise TableError(f"{level['limits']} gives no macro_mw for {macro['cell']}")

    # enables of every macro in every scope, sampled at the rising edges of clk
    dump = Dump(arguments.vcd, levels["top"]["scopes"] + levels["part"]["scopes"])
    with dump.path.open() as source:
        dump.read_header((number, line.strip()) for number, line in enumerate(source, start=1))
    clock = dump.find(arguments.top_scope, "clk")
    groups = {}
    edges = {}
    for name, level in levels.items():
        for scope in level["scopes"]:
            for instance, macro in level["macros"].items():
                groups[(scope, plain(instance))] = [dump.find(scope, net) for _, net in macro["enables"]]
                for pin, net in macro["clock_nets"].items():
                    edges[(scope, plain(instance), pin)] = dump.find(scope, net)
    cycles, busy, rises = dump.sample(clock, groups, edges)
    duration_ps = (dump.end - dump.start) * dump.timescale_ps
    expected_ps = arguments.window_cycles * arguments.period_ns * 1e3
    if cycles != arguments.window_cycles or abs(duration_ps - expected_ps) > 1.0:
        raise TableError(f"{dump.path}: {cycles} clk cycles in {duration_ps:.0f} ps, expected {arguments.window_cycles}"
                         f" in {expected_ps:.0f} ps")
    if dump.unknown_changes:
        raise TableError(f"{dump.path}: {dump.unknown_changes} changes to or from an unknown value in the window")

    print(f"idle power at {arguments.grade} (clk {arguments.period_ns} ns), TT, extracted parasitics, "
          f"{cycles} cycles from {dump.start * dump.timescale_ps / 1e3:.3f} ns")
    print(f"  signals unknown and steady through the window: {dump.unknown_at_start}")
    for name, level in levels.items():
        buffers, gates = level["clock_cells"]
        print(f"  {name}: clock network traced, {buffers} buffers and {gates} clock gates, named as the rule gives")

    # Every macro's share is taken from the dump. The clock toggles and the
    # Liberty power are the analysed level's, so they are shown for the top
    # and the counted partition only.
    print("memory macros: clock toggles a cycle, share of cycles with ce, ren or wen high, power (mW)")
    print(f"  {'macro':56s} {'clock toggles':>20s} {'share':>6s} {'Liberty':>8s} {'estimate':>9s}")
    for name, level in levels.items():
        level["macro_mw"] = {}
        for scope in level["scopes"]:
            analysed = scope in (arguments.top_scope, counted_part)
            liberty = estimate = 0.0
            for instance, macro in sorted(level["macros"].items()):
                share = busy[(scope, plain(instance))] / cycles
                toggles = ", ".join(f"{pin} {density * arguments.period_ns * 1e-9:.2f}"
                                    for pin, density in sorted(macro["clocks"].items()))
                access = level["estimates"][macro["cell"]] * share
                label = plain(instance) if scope == arguments.top_scope else f"{scope.rsplit('.', 1)[-1]}/{plain(instance)}"
                if analysed:
                    print(f"  {label:56s} {toggles:>20s} {share:6.3f} {macro['liberty_mw']:8.3f} {access:9.3f}")
                else:
                    print(f"  {label:56s} {'':>20s} {share:6.3f} {'':>8s} {access:9.3f}")
                liberty += macro["liberty_mw"]
                estimate += access
            level["macro_mw"][scope] = (liberty, estimate)

    # figures of each level and of the engine
    top = levels["top"]
    part = levels["part"]
    figures = {}
    for name, level, scope in (("top", top, arguments.top_scope), ("part", part, counted_part)):
        liberty, estimate = level["macro_mw"][scope]
        cells = {key: level["power"][key] for key in CELL_CATEGORIES}
        figures[name] = {
            "macros' Liberty power": liberty,
            "macros' access estimate": estimate,
            **{label: cells[key] for key, label in CATEGORIES if key in cells},
            "cells": sum(cells.values()),
            "total": liberty + estimate + sum(cells.values()),
            "of which leakage": sum(level["leakage"].values()),
            "of which the macros' leakage": level["leakage"]["macros"],
        }
    print(f"idle power by level (mW), the partition as {arguments.part_scope}")
    print(f"  {'':30s} {'partition':>10s} {'top own':>10s} {'engine':>10s}")
    for label in figures["top"]:
        top_value = figures["top"][label]
        part_value = figures["part"][label]
        print(f"  {label:30s} {part_value:10.3f} {top_value:10.3f} {top_value + parts * part_value:10.3f}")

    engine = figures["top"]["total"] + parts * figures["part"]["total"]
    macros = (figures["top"]["macros' Liberty power"] + figures["top"]["macros' access estimate"]
              + parts * (figures["part"]["macros' Liberty power"] + figures["part"]["macros' access estimate"]))
    count = len(top["macros"]) + parts * len(part["macros"])
    failures = []
    if engine > arguments.engine_bound_mw:
        failures.append(f"engine {engine:.2f} mW, at most {arguments.engine_bound_mw:.1f} mW")
    if macros > arguments.macro_bound_mw:
        failures.append(f"{count} macros {macros:.2f} mW, at most {arguments.macro_bound_mw:.1f} mW")

    # The macro bound alone would let about 20 clock edges pass, so every
    # memory clock pin must also show none in the window.
    edged = {key: value for key, value in rises.items() if value}
    print(f"memory clock pins: {len(edges)} in {len(levels['top']['scopes']) + parts} scopes, "
          f"{sum(edged.values())} rising edges in the window at {len(edged)} of them")
    for (scope, instance, pin), value in sorted(edged.items())[:10]:
        print(f"  {scope}.{instance}/{pin}: {value} rising edges")
    if edged:
        failures.append(f"{sum(edged.values())} memory clock edges at {len(edged)} pins")
    if failures:
        print(f"IDLE POWER FAIL at {arguments.grade}: " + ", ".join(failures))
        return 1
    print(f"IDLE POWER PASS at {arguments.grade}: engine {engine:.2f} mW (at most {arguments.engine_bound_mw:.1f}),"
          f" {count} macros {macros:.2f} mW (at most {arguments.macro_bound_mw:.1f})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
