#!/usr/bin/env python3
"""Reference model of a Carline-TLE lookup, and the generator of the tree files in tests/cases.

Release 1.1 compared keys unsigned and release 1.2 compares them as two's-complement signed
integers. Both orders are modelled. `cases` writes tree_a.hex, tree_b.hex and lookups_a.hex in
unsigned order, as release 1.1 reads them, and tree_signed.hex, tree_signed_b.hex and
lookups_signed.hex in signed order.
"""

import argparse
import bisect
import pathlib
import random
import sys

LEVELS = 11
NODES = (1 << LEVELS) - 1
LEAF_LEVEL = LEVELS - 1
FIRST_LEAF = (1 << LEAF_LEVEL) - 1
KEY_MASK = 0xFFFFFFFF
SIGN_BIT = 1 << 31
KEY_MIN = 0x80000000
KEY_MAX = 0x7FFFFFFF

# in-order ranks of the fixed keys of the signed tree
RANK_MIN = 0
RANK_MINUS_ONE = NODES // 2 - 1
RANK_ZERO = NODES // 2
RANK_MAX = NODES - 1

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"


def level_of(node):
    return (node + 1).bit_length() - 1


def partition_of(node):
    """Partition that holds a node of level 2 or below."""
    while node > 6:
        node = (node - 1) // 2
    return node - 3


def signed_value(key):
    return key - (1 << 32) if key & SIGN_BIT else key


def in_order_rank(node):
    level = level_of(node)
    position = node - ((1 << level) - 1)
    return (2 * position + 1) * (1 << (LEAF_LEVEL - level)) - 1


class Tree:
    def __init__(self, keys, values, signed=False):
        assert len(keys) == NODES and len(values) == NODES
        self.keys = list(keys)
        self.values = list(values)
        self.signed = signed

    def order(self, key):
        """Number that orders a 32-bit key in this tree's key order."""
        return signed_value(key) if self.signed else key

    def lookup(self, key):
        """Walk from the root: (hit, value, node, partition)."""
        node = 0
        partition = None
        while True:
            level = level_of(node)
            node_key = self.keys[node]
            if key == node_key:
                if level == 0:
                    partition = 0
                elif level == 1:
                    partition = 0 if node == 1 else 2
                elif partition is None:
                    partition = partition_of(node)
                return True, self.values[node], node, partition
            if level == 2:
                partition = node - 3
            right = self.order(key) > self.order(node_key)
            if level == LEAF_LEVEL:
                return False, int(right), node, partition
            node = 2 * node + 1 + int(right)

    def sorted_keys(self):
        order = sorted(range(NODES), key=in_order_rank)
        return [self.keys[n] for n in order], order

    def sorted_order(self):
        """Order numbers of the keys in order, and their nodes, kept for the tree as it is now."""
        state = (tuple(self.keys), self.signed)
        if getattr(self, "_sorted_state", None) != state:
            keys, order = self.sorted_keys()
            self._sorted = ([self.order(k) for k in keys], order)
            self._sorted_state = state
        return self._sorted


def make_tree(seed, signed=False):
    """Keys spread evenly over the 32-bit range in order, with jitter."""
    rng = random.Random(seed)
    spacing = 1 << (32 - LEVELS)
    offset = SIGN_BIT if signed else 0
    by_rank = [((rank + 1) * spacing + rng.randrange(-spacing // 4, spacing // 4) - offset) & KEY_MASK
               for rank in range(NODES)]
    keys = [by_rank[in_order_rank(n)] for n in range(NODES)]
    values = [rng.getrandbits(32) for _ in range(NODES)]
    return Tree(keys, values, signed)


def node_of_rank(rank):
    return next(n for n in range(NODES) if in_order_rank(n) == rank)


def make_signed_tree(seed):
    """A signed tree that holds both ends of the key range, with 0 at the root and -1 just below it."""
    tree = make_tree(seed, signed=True)
    fixed = {RANK_MIN: KEY_MIN, RANK_MINUS_ONE: KEY_MASK, RANK_ZERO: 0, RANK_MAX: KEY_MAX}
    for rank, key in fixed.items():
        tree.keys[node_of_rank(rank)] = key
    return tree


def make_trees(seed):
    first = make_tree(seed)
    second = make_tree(seed + 1)
    separate(first, second)
    return first, second


def make_signed_trees(seed):
    first = make_signed_tree(seed + 2)
    second = make_tree(seed + 3, signed=True)
    separate(first, second)
    return first, second


def separate(first, second):
    """Every node of the reload differs from the first tree, so a stray lookup in a half-written tree shows."""
    for n in range(NODES):
        if second.keys[n] == first.keys[n]:
            second.keys[n] = (second.keys[n] + 1) & KEY_MASK
        if second.values[n] == first.values[n]:
            second.values[n] ^= 1


def check_keys(tree):
    """Keys equal to every node and one below and above it where that does not wrap, and the two ends of the range."""
    if not tree.signed:
        keys = [0, KEY_MASK]
        for n in range(NODES):
            keys += [tree.keys[n] - 1, tree.keys[n], tree.keys[n] + 1]
        return keys
    keys = [KEY_MIN, KEY_MAX]
    for n in range(NODES):
        key = tree.keys[n]
        if key != KEY_MIN:
            keys.append((key - 1) & KEY_MASK)
        keys.append(key)
        if key != KEY_MAX:
            keys.append((key + 1) & KEY_MASK)
    return keys


def tree_lines(tree, name, seed):
    lines = [f"// {name}: generated by model/tle_model.py cases --seed {seed}, not edited by hand",
             "// one node a line in heap order, {key, value}"]
    lines += [f"{k:08x}_{v:08x}" for k, v in zip(tree.keys, tree.values)]
    return lines


def check_lines(tree, name, seed):
    lines = [f"// lookups in {name}: generated by model/tle_model.py cases --seed {seed}, not edited by hand",
             "// {key, hit, value, node, partition} a line"]
    for key in check_keys(tree):
        hit, value, node, partition = tree.lookup(key)
        lines.append(f"{key:08x}_{int(hit):x}_{value:08x}_{node:03x}_{partition:x}")
    return lines


def case_files(seed):
    first, second = make_trees(seed)
    signed_first, signed_second = make_signed_trees(seed)
    return {
        "tree_a.hex": tree_lines(first, "tree_a.hex", seed),
        "tree_b.hex": tree_lines(second, "tree_b.hex", seed),
        "lookups_a.hex": check_lines(first, "tree_a.hex", seed),
        "tree_signed.hex": tree_lines(signed_first, "tree_signed.hex", seed),
        "tree_signed_b.hex": tree_lines(signed_second, "tree_signed_b.hex", seed),
        "lookups_signed.hex": check_lines(signed_first, "tree_signed.hex", seed),
    }


def brute_force(tree, key):
    """The same result from the sorted key list, without walking the tree."""
    ordered, order = tree.sorted_order()
    index = bisect.bisect_left(ordered, tree.order(key))
    if index < NODES and ordered[index] == tree.order(key):
        node = order[index]
        return True, tree.values[node], node
    # in a complete tree the in-order neighbours alternate between level 10 and the levels above
    below = order[index - 1] if index > 0 else None
    above = order[index] if index < NODES else None
    leaf = below if below is not None and below >= FIRST_LEAF else above
    return False, int(tree.order(key) > tree.order(tree.keys[leaf])), leaf


def walk_failures(tree, keys):
    for key in keys:
        hit, value, node, partition = tree.lookup(key)
        if (hit, value, node) != brute_force(tree, key):
            return [f"key {key:08x}: walk and sorted search differ"]
        if not 0 <= partition <= 3:
            return [f"key {key:08x}: no partition"]
    return []


def case_failures(tree, expected):
    return [f"key {key:08x}: {tree.lookup(key)} against {result}" for key, result in expected if tree.lookup(key) != result]


def spread_failures(tree, rng):
    counts = [0] * 4
    for _ in range(40000):
        counts[tree.lookup(rng.getrandbits(32))[3]] += 1
    if max(counts) - min(counts) > 1000:
        return [f"partition shares {counts} are uneven"]
    return []


def unsigned_failures(seed):
    failures = []
    first, second = make_trees(seed)

    # trees sorted and spread
    for tree in (first, second):
        ordered, _ = tree.sorted_keys()
        if any(b <= a for a, b in zip(ordered, ordered[1:])) or ordered[0] <= 0 or ordered[-1] >= KEY_MASK:
            failures.append("tree keys are not strictly increasing in order")
    if any(a == b for a, b in zip(first.keys, second.keys)):
        failures.append("reload tree repeats a key of the first tree")

    # walk against brute force
    rng = random.Random(seed)
    failures += walk_failures(first, check_keys(first) + [rng.getrandbits(32) for _ in range(20000)])

    # fixed cases of the lookup rules
    failures += case_failures(first, [
        (first.keys[0], (True, first.values[0], 0, 0)),
        (first.keys[1], (True, first.values[1], 1, 0)),
        (first.keys[2], (True, first.values[2], 2, 2)),
        (first.keys[3], (True, first.values[3], 3, 0)),
        (first.keys[6], (True, first.values[6], 6, 3)),
        (first.keys[FIRST_LEAF] - 1, (False, 0, FIRST_LEAF, 0)),
        (first.keys[FIRST_LEAF] + 1, (False, 1, FIRST_LEAF, 0)),
        (KEY_MASK, (False, 1, NODES - 1, 3)),
        (0, (False, 0, FIRST_LEAF, 0)),
    ])

    failures += spread_failures(first, rng)
    return failures


def signed_failures(seed):
    failures = []
    first, second = make_signed_trees(seed)

    # trees sorted by signed value, the first one crossing zero with both ends of the range
    for tree in (first, second):
        ordered = [signed_value(k) for k in tree.sorted_keys()[0]]
        if any(b <= a for a, b in zip(ordered, ordered[1:])):
            failures.append("signed tree keys are not strictly increasing in signed order")
        if ordered[0] >= 0 or ordered[-1] < 0:
            failures.append("signed tree keys do not cross zero")
    for key in (KEY_MIN, KEY_MAX, KEY_MASK, 0):
        if key not in first.keys:
            failures.append(f"signed tree lacks key {key:08x}")
    if any(a == b for a, b in zip(first.keys, second.keys)):
        failures.append("signed reload tree repeats a key of the first tree")

    # walk against brute force
    rng = random.Random(seed + 2)
    keys = check_keys(first) + [rng.getrandbits(32) for _ in range(20000)]
    failures += walk_failures(first, keys)

    # fixed cases around zero and at the ends of the range
    minus_one = node_of_rank(RANK_MINUS_ONE)
    above_zero = node_of_rank(RANK_ZERO + 1)
    low_leaf = FIRST_LEAF + 100
    high_leaf = NODES - 100
    failures += case_failures(first, [
        (0, (True, first.values[0], 0, 0)),
        (KEY_MASK, (True, first.values[minus_one], minus_one, 1)),
        (KEY_MIN, (True, first.values[FIRST_LEAF], FIRST_LEAF, 0)),
        (KEY_MAX, (True, first.values[NODES - 1], NODES - 1, 3)),
        (first.keys[1], (True, first.values[1], 1, 0)),
        (first.keys[2], (True, first.values[2], 2, 2)),
        (1, (False, 0, above_zero, 2)),
        (0xFFFFFFFE, (False, 0, minus_one, 1)),
        (KEY_MIN + 1, (False, 1, FIRST_LEAF, 0)),
        (KEY_MAX - 1, (False, 0, NODES - 1, 3)),
        (first.keys[low_leaf] - 1, (False, 0, low_leaf, 0)),
        (first.keys[low_leaf] + 1, (False, 1, low_leaf, 0)),
        (first.keys[high_leaf] - 1, (False, 0, high_leaf, 3)),
        (first.keys[high_leaf] + 1, (False, 1, high_leaf, 3)),
    ])
    if first.keys[low_leaf] & SIGN_BIT == 0 or first.keys[high_leaf] & SIGN_BIT:
        failures.append("fixed miss cases are not on both sides of zero")

    # the unsigned order walks the same tree elsewhere, and bit 31 inverted maps signed order onto it
    unsigned = Tree(first.keys, first.values)
    if unsigned.lookup(0xFFFFFFFE) == first.lookup(0xFFFFFFFE):
        failures.append("signed and unsigned order agree on key fffffffe")
    encoded = Tree([k ^ SIGN_BIT for k in first.keys], first.values)
    for key in keys:
        if encoded.lookup(key ^ SIGN_BIT) != first.lookup(key):
            failures.append(f"key {key:08x}: signed walk and unsigned walk of the encoded key differ")
            break

    failures += spread_failures(first, rng)
    return failures


def self_test(seed, files):
    failures = unsigned_failures(seed) + signed_failures(seed)

    # committed files match the generator
    for name, lines in case_files(seed).items():
        path = files / name
        if not path.exists():
            failures.append(f"{path} is missing")
        elif path.read_text().splitlines() != lines:
            failures.append(f"{path} differs from the generator's output")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("command", choices=["cases", "check", "lookup"])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--dir", type=pathlib.Path, default=CASES)
    parser.add_argument("--signed", action="store_true", help="look up in tree_signed instead of tree_a")
    parser.add_argument("keys", nargs="*", help="hexadecimal keys to look up in tree_a")
    args = parser.parse_intermixed_args()

    if args.command == "cases":
        args.dir.mkdir(parents=True, exist_ok=True)
        for name, lines in case_files(args.seed).items():
            (args.dir / name).write_text("\n".join(lines) + "\n")
        return 0

    if args.command == "lookup":
        first, _ = make_signed_trees(args.seed) if args.signed else make_trees(args.seed)
        for text in args.keys:
            hit, value, node, partition = first.lookup(int(text, 16) & KEY_MASK)
            print(f"key {text} hit {int(hit)} value {value:08x} node {node} partition {partition}")
        return 0

    failures = self_test(args.seed, args.dir)
    for failure in failures:
        print(f"FAIL {failure}")
    print("lookup model: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
