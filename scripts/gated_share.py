#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
FLOP = re.compile(r"(DFF|SDF|DHL|DLL)")
MACRO_CLOCKS = ("clk", "wclk", "rclk")


def main():
    parser = argparse.ArgumentParser(description="Clock gates of a netlist and the share of clock pins behind one")
    parser.add_argument("--level", required=True)
    parser.add_argument("netlist")
    arguments = parser.parse_args()
    try:
        with open(arguments.netlist) as source:
            text = source.read()
    except OSError as error:
        print(f"ERROR: {error}")
        return 2

    cells = {}
    outputs = {}
    loads = {}
    clock_pins = []
    for cell, name, body in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        cells[name] = cell
        for pin, net in CONNECTION.findall(body):
            net = net.strip()
            if not net:
                continue
            if pin in ("Y", "GCLK"):
                outputs[name] = net
            else:
                loads.setdefault(net, []).append((name, pin))
            if (FLOP.match(cell) and pin == "CLK") or (cell.startswith("fake") and pin in MACRO_CLOCKS):
                clock_pins.append((name, pin))

    gates = [name for name, cell in cells.items() if cell.startswith("ICG")]
    if not gates or not clock_pins:
        print(f"ERROR: no clock gate or no clock pin in {arguments.netlist}")
        return 2

    # every pin behind a gate, through the buffers of the gated branches
    gated = set()
    for gate in gates:
        nets = [outputs[gate]] if gate in outputs else []
        while nets:
            for name, pin in loads.get(nets.pop(), ()):
                if cells[name].startswith("BUF") and name in outputs:
                    nets.append(outputs[name])
                else:
                    gated.add((name, pin))

    registers = [pin for pin in clock_pins if not cells[pin[0]].startswith("fake")]
    macros = [pin for pin in clock_pins if cells[pin[0]].startswith("fake")]
    behind = lambda pins: sum(pin in gated for pin in pins)
    print(f"{arguments.level}: {len(gates)} clock gates")
    print(f"{arguments.level}: register clock pins behind a gate: {behind(registers)} of {len(registers)}"
          f" ({100.0 * behind(registers) / len(registers):.1f}%)")
    if macros:
        print(f"{arguments.level}: macro clock pins behind a gate: {behind(macros)} of {len(macros)}")
    total = registers + macros
    print(f"{arguments.level}: all register and macro clock pins behind a gate: {behind(total)} of {len(total)}"
          f" ({100.0 * behind(total) / len(total):.1f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
