#!/usr/bin/env python3
import argparse
import json
import re
import sys
import tomllib
from collections import Counter
from pathlib import Path

MACRO_CELLS = ("fakeram7_128x64", "fakeram_256x64", "fakeregfile_64x64")
BLOCK_CELLS = ("tle_part",)

CATEGORIES = (
    ("macros", "macros' Liberty power"),
    ("registers", "registers"),
    ("clock_tree", "clock tree"),
    ("clock_gates", "clock gates"),
    ("logic", "logic"),
    ("repair", "repair"),
    ("hold", "hold"),
    ("physical", "fill, decaps and taps"),
)
CELL_CATEGORIES = ("registers", "clock_tree", "clock_gates", "logic", "repair", "hold", "physical")

# Cells added by the layout stages go by the names that the stages give
# them. The clock tree builder's buffers and the top's own clock branches all
# start with clk, which the idle power summary holds to the traced clock nets.
CLOCK_TREE_NAME = re.compile(r"clk")
HOLD_NAME = re.compile(r"(hold|budget_delay|port_delay)\d")
REPAIR_NAME = re.compile(r"(rebuffer|split|load_slew|max_length|wire|input|output)\d")
STANDARD_CELL = re.compile(r"([A-Za-z0-9]+)_ASAP7_75t_(L|R|SL)$")
REGISTER_CELL = re.compile(r"(DFF|SDF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE_CELL = re.compile(r"ICG")
PHYSICAL_CELL = re.compile(r"(FILLER|DECAP|TAPCELL)")


class TableError(Exception):
    pass


def category(instance, cell):
    if cell in MACRO_CELLS:
        return "macros"
    if cell in BLOCK_CELLS:
        return "block"
    match = STANDARD_CELL.match(cell)
    if not match:
        raise TableError(f"cell {cell} of {instance} is neither a macro, a block nor a standard cell")
    base = match.group(1)
    name = instance.rsplit("/", 1)[-1]
    if REGISTER_CELL.match(base):
        return "registers"
    if CLOCK_GATE_CELL.match(base):
        return "clock_gates"
    if PHYSICAL_CELL.match(base):
        return "physical"
    if CLOCK_TREE_NAME.match(name):
        return "clock_tree"
    if HOLD_NAME.match(name):
        return "hold"
    if REPAIR_NAME.match(name):
        return "repair"
    return "logic"


def read_instances(path):
    path = Path(path)
    if not path.is_file():
        raise TableError(f"missing file {path}")
    rows = []
    with path.open() as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise TableError(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                instance, cell = fields[0], fields[1]
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except (IndexError, ValueError):
                raise TableError(f"{path}:{number}: unparsed line: {line.rstrip()}") from None
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                raise TableError(f"{path}:{number}: parts do not add up to the total")
            rows.append((instance, cell, internal, switching, leakage, total))
    if not rows:
        raise TableError(f"{path}: no instances")
    return rows


def breakdown(rows):
    power = Counter()
    leakage = Counter()
    count = Counter()
    for instance, cell, _, _, leak, total in rows:
        kind = category(instance, cell)
        if kind == "block":
            if total != 0.0:
                raise TableError(f"block {instance} carries {total * 1e3:.3f} mW, which would be counted twice")
            continue
        power[kind] += total * 1e3
        leakage[kind] += leak * 1e3
        count[kind] += 1
    return power, leakage, count


def macro_estimates(limits_path):
    limits_path = Path(limits_path)
    if not limits_path.is_file():
        raise TableError(f"missing file {limits_path}")
    with limits_path.open("rb") as source:
        limits = tomllib.load(source)
    try:
        estimates = limits["power"]["macro_mw"]
    except KeyError:
        raise TableError(f"{limits_path}: no power.macro_mw table") from None
    return {cell: float(value) for cell, value in estimates.items()}


def macro_counts(rows):
    return Counter(cell for _, cell, *_ in rows if cell in MACRO_CELLS)


def estimate_total(counts, estimates, source):
    total = 0.0
    for cell, number in counts.items():
        if cell not in estimates:
            raise TableError(f"{source} gives no macro_mw for {cell}")
        total += number * estimates[cell]
    return total


def signoff_figure(report_path):
    report_path = Path(report_path)
    if not report_path.is_file():
        raise TableError(f"missing file {report_path}")
    figure = json.loads(report_path.read_text()).get("figures", {}).get("power_mw")
    if not isinstance(figure, (int, float)):
        raise TableError(f"{report_path}: no power_mw figure")
    return float(figure)


def level_figures(signoff_dir, limits_path):
    rows = read_instances(Path(signoff_dir) / "power" / "instances.tsv")
    power, leakage, count = breakdown(rows)
    counts = macro_counts(rows)
    estimates = macro_estimates(limits_path)
    return {
        "power": power,
        "leakage": leakage,
        "count": count,
        "macros": counts,
        "estimate": estimate_total(counts, estimates, limits_path),
        "estimates": estimates,
        "signoff": signoff_figure(Path(signoff_dir) / "report.json"),
    }


def print_grade(grade, part_name, part, top_name, top, parts):
    print(f"full-rate power at {grade}, TT, the bench's workload, sign-off runs {part_name} and {top_name} (mW)")
    print(f"  {'':30s} {'partition':>10s} {'top own':>10s} {'engine':>10s}   cells (partition, top)")
    rows = []
    for key, label in CATEGORIES:
        values = (part["power"][key], top["power"][key])
        rows.append((label, values, (part["count"][key], top["count"][key])))
    for label, (part_value, top_value), (part_cells, top_cells) in rows:
        print(f"  {label:30s} {part_value:10.2f} {top_value:10.2f} {parts * part_value + top_value:10.2f}"
              f"   {part_cells}, {top_cells}")
    part_cells = sum(part["power"][key] for key in CELL_CATEGORIES)
    top_cells = sum(top["power"][key] for key in CELL_CATEGORIES)
    print(f"  {'cells':30s} {part_cells:10.2f} {top_cells:10.2f} {parts * part_cells + top_cells:10.2f}")
    part_leak = sum(part["leakage"].values())
    top_leak = sum(top["leakage"].values())
    part_macro_leak = part["leakage"]["macros"]
    top_macro_leak = top["leakage"]["macros"]
    print(f"  {'leakage, all cells and macros':30s} {part_leak:10.2f} {top_leak:10.2f} {parts * part_leak + top_leak:10.2f}")
    print(f"  {'leakage of the macros':30s} {part_macro_leak:10.2f} {top_macro_leak:10.2f}"
          f" {parts * part_macro_leak + top_macro_leak:10.2f}")
    part_analysed = sum(part["power"].values())
    top_analysed = sum(top["power"].values())
    print(f"  {'analysed power':30s} {part_analysed:10.2f} {top_analysed:10.2f} {parts * part_analysed + top_analysed:10.2f}")
    print(f"  {'access estimates (macro_mw)':30s} {part['estimate']:10.2f} {top['estimate']:10.2f}"
          f" {parts * part['estimate'] + top['estimate']:10.2f}")
    for level, figures in (("partition", part), ("top", top)):
        terms = ", ".join(f"{number} {cell} at {figures['estimates'][cell]:g}" for cell, number in sorted(figures["macros"].items()))
        print(f"    {level}: {terms}")
    part_figure = part_analysed + part["estimate"]
    engine = parts * part["signoff"] + top_analysed + top["estimate"]
    print(f"  {'level figure, summed here':30s} {part_figure:10.2f} {top_analysed + top['estimate']:10.2f} {engine:10.2f}")
    print(f"  {'sign-off figure':30s} {part['signoff']:10.2f} {'':>10s} {top['signoff']:10.2f}")
    misses = []
    if abs(part_figure - part["signoff"]) > 0.01:
        misses.append(f"partition {part_figure:.2f} mW against sign-off's {part['signoff']:.2f} mW")
    if abs(engine - top["signoff"]) > 0.01:
        misses.append(f"engine {engine:.2f} mW against sign-off's {top['signoff']:.2f} mW")
    return misses


def main():
    parser = argparse.ArgumentParser(description="Full-rate power of each level by kind of cell, from sign-off's runs")
    parser.add_argument("--signoff-dir", required=True, help="folder of the sign-off runs")
    parser.add_argument("--limits-dir", required=True, help="folder of the limits files")
    parser.add_argument("--grade", nargs=3, action="append", required=True,
                        metavar=("LABEL", "PARTITION", "TOP"), help="a grade and its two configurations")
    parser.add_argument("--parts", type=int, default=4, help="placements of the partition")
    arguments = parser.parse_args()

    misses = []
    try:
        for label, part_name, top_name in arguments.grade:
            part = level_figures(Path(arguments.signoff_dir) / part_name,
                                 Path(arguments.limits_dir) / f"{part_name}.limits.toml")
            top = level_figures(Path(arguments.signoff_dir) / top_name,
                                Path(arguments.limits_dir) / f"{top_name}.limits.toml")
            misses += print_grade(label, part_name, part, top_name, top, arguments.parts)
            print()
    except TableError as error:
        print(f"ERROR: {error}")
        print("POWER BREAKDOWN FAIL")
        return 2
    for miss in misses:
        print(f"does not add up to the sign-off figure: {miss}")
    print("POWER BREAKDOWN FAIL" if misses else "POWER BREAKDOWN PASS")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
