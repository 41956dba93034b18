"""Cells, connections and wires of a changed DEF against its start, by layer."""

import re
import sys
from collections import defaultdict


def sections(path):
    """The DEF's COMPONENTS, NETS and SPECIALNETS entries and its VIAS."""
    text = open(path).read()
    found = {}
    for name in ("VIAS", "COMPONENTS", "NETS", "SPECIALNETS"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.S | re.M)
        if match is None:
            sys.exit(f"compare_def: {path} has no {name} section")
        body = match.group(1)
        entries = {}
        for entry in re.split(r"^\s*- ", body, flags=re.M)[1:]:
            entry = " ".join(entry.split())
            entries[entry.split()[0]] = entry
        found[name] = entries
    return found


def via_layers(vias):
    layers = {}
    for name, entry in vias.items():
        match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", entry)
        if match:
            layers[name] = set(match.groups())
        else:
            layers[name] = set(re.findall(r"\+ RECT (\S+)", entry))
    return layers


def via_of(name, layers):
    if name in layers:
        return layers[name]
    match = re.match(r"VIA(\d)(\d)", name)
    if match is None:
        sys.exit(f"compare_def: unknown via {name}")
    low, high = match.groups()
    return {f"M{low}", f"V{low}", f"M{high}"}


def pieces(entry, layers):
    """A net's connections, and its wire pieces by layer."""
    connections = sorted(re.findall(r"\( (\S+) (\S+) \)", entry.split(" + ")[0]))
    by_layer = defaultdict(list)
    for piece in re.split(r"\+ (?:ROUTED|FIXED|COVER|NOROUTE) | NEW ", entry)[1:]:
        piece = piece.split(" + ")[0].rstrip(" ;")
        words = piece.split()
        touched = {words[0]}
        for word in words[1:]:
            if re.match(r"^[A-Za-z]", word) and word not in ("RECT", "MASK", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE"):
                touched |= via_of(word, layers)
        for layer in touched:
            by_layer[layer].append(piece)
    return connections, {layer: sorted(items) for layer, items in by_layer.items()}


def main():
    start_path, final_path, report_path = sys.argv[1:4]
    start = sections(start_path)
    final = sections(final_path)
    layers = via_layers(start["VIAS"])
    layers.update(via_layers(final["VIAS"]))

    lines = []
    old_cells = start["COMPONENTS"]
    new_cells = final["COMPONENTS"]
    added = sorted(set(new_cells) - set(old_cells))
    removed = sorted(set(old_cells) - set(new_cells))
    changed = sorted(name for name in set(old_cells) & set(new_cells) if old_cells[name] != new_cells[name])
    lines.append(f"cells: {len(old_cells)} at the start, {len(new_cells)} at the end, {len(added)} added, "
                 f"{len(removed)} removed, {len(changed)} moved or changed")
    for name in added + removed + changed:
        lines.append(f"cell changed: {name}")

    old_nets = start["NETS"]
    new_nets = final["NETS"]
    touched_layers = defaultdict(set)
    rewired = []
    rerouted = []
    for name in sorted(set(old_nets) | set(new_nets)):
        old = pieces(old_nets[name], layers) if name in old_nets else ([], {})
        new = pieces(new_nets[name], layers) if name in new_nets else ([], {})
        if old[0] != new[0]:
            rewired.append(name)
        differ = sorted(layer for layer in set(old[1]) | set(new[1]) if old[1].get(layer) != new[1].get(layer))
        if differ:
            rerouted.append((name, differ))
            for layer in differ:
                touched_layers[layer].add(name)
    lines.append(f"nets: {len(old_nets)} at the start, {len(new_nets)} at the end, {len(rewired)} with other pins, "
                 f"{len(rerouted)} with other wires")
    for name in rewired:
        lines.append(f"net rewired: {name}")
    for name, differ in rerouted:
        lines.append(f"net rerouted: {name} on {' '.join(differ)}")

    special_changed = sorted(name for name in set(start["SPECIALNETS"]) | set(final["SPECIALNETS"])
                             if start["SPECIALNETS"].get(name) != final["SPECIALNETS"].get(name))
    lines.append(f"special nets changed: {len(special_changed)} {' '.join(special_changed)}".rstrip())

    def order(layer):
        return (int(layer[1:]), layer[0] == "V")
    for layer in sorted(touched_layers, key=order):
        lines.append(f"layer changed: {layer} by {len(touched_layers[layer])} nets")
    open(report_path, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines[:1] + [line for line in lines if line.startswith(("nets:", "special", "layer"))]))


if __name__ == "__main__":
    main()
