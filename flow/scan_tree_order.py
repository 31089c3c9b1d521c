# Scan chain order along the clock tree

import argparse
import collections
import sys

# Grid of the space-filling curve that orders siblings, per side
CURVE_SIDE = 1024


def parse_arguments():
    parser = argparse.ArgumentParser(description="Order the scan flip-flops into balanced chains along the clock tree")
    parser.add_argument("flops", help="table of chains, ports, tree nodes and flip-flops written by scan_restitch.tcl")
    parser.add_argument("order", help="output, one line for each flip-flop: chain and instance, in shift order")
    return parser.parse_args()


def read_table(path):
    chains = 0
    ports = {}
    flops = {}
    die = None
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "chains":
            chains = int(fields[1])
        elif fields[0] == "die":
            die = tuple(float(value) for value in fields[1:5])
        elif fields[0] == "port":
            ports[int(fields[1])] = (float(fields[2]), float(fields[3]))
        elif fields[0] == "flop":
            name, x, y, domain, path, successor = fields[1:]
            flops[name] = (float(x), float(y), domain, path.split("/"), None if successor == "-" else successor)
        else:
            sys.exit(f"scan_tree_order: unknown line {line.strip()!r}")
    if die is None:
        sys.exit("scan_tree_order: the table gives no die area")
    return chains, ports, flops, die


def curve_index(x, y, die):
    # Hilbert curve index of a point on a CURVE_SIDE grid over the die
    column = min(CURVE_SIDE - 1, max(0, int((x - die[0]) / (die[2] - die[0]) * CURVE_SIDE)))
    row = min(CURVE_SIDE - 1, max(0, int((y - die[1]) / (die[3] - die[1]) * CURVE_SIDE)))
    index = 0
    side = CURVE_SIDE // 2
    while side > 0:
        right = 1 if column & side else 0
        up = 1 if row & side else 0
        index += side * side * ((3 * right) ^ up)
        if up == 0:
            if right == 1:
                column = CURVE_SIDE - 1 - column
                row = CURVE_SIDE - 1 - row
            column, row = row, column
        side //= 2
    return index


class Item:
    """Flip-flops that stay together in one chain, in this order."""

    def __init__(self, names, flop):
        self.names = names
        self.position = flop[0:2]
        self.domain = flop[2]
        self.path = flop[3]


def group_items(flops):
    # Keep each synchronizer first stage right ahead of its second, so that no chain ends on it
    leading = {flop[4]: name for name, flop in flops.items() if flop[4]}
    items = []
    for name, flop in flops.items():
        if flop[4]:
            continue
        names = [name]
        if name in leading:
            first = leading[name]
            if flops[first][2] != flop[2]:
                sys.exit(f"scan_tree_order: {first} and {name} are clocked from {flops[first][2]} and {flop[2]}")
            names.insert(0, first)
        items.append(Item(names, flop))
    return items


def tree_order(items, die):
    # Visit the tree depth first, siblings in curve order of the centre of their flip-flops, and the
    # flip-flops of one leaf in curve order of their places
    sums = collections.defaultdict(lambda: [0.0, 0.0, 0])
    for item in items:
        for depth in range(1, len(item.path) + 1):
            node = tuple(item.path[:depth])
            sums[node][0] += item.position[0]
            sums[node][1] += item.position[1]
            sums[node][2] += 1
    keys = {node: curve_index(total[0] / total[2], total[1] / total[2], die) for node, total in sums.items()}

    def key(item):
        nodes = [(keys[tuple(item.path[:depth])], item.path[depth - 1]) for depth in range(1, len(item.path) + 1)]
        return nodes + [(curve_index(*item.position, die), item.names[-1])]

    return sorted(items, key=key)


def weight(items):
    return sum(len(item.names) for item in items)


def split(items, sizes):
    # Cut the ordered items into groups of the given sizes, keeping each item whole
    groups = []
    pending = list(items)
    for size in sizes:
        group = []
        while weight(group) < size:
            if not pending:
                sys.exit(f"scan_tree_order: cannot fill a chain of {size} flip-flops")
            if weight(group) + len(pending[0].names) > size:
                # Take the next single flip-flop ahead of a pair that does not fit
                single = next((index for index, item in enumerate(pending) if len(item.names) == 1), None)
                if single is None:
                    sys.exit(f"scan_tree_order: cannot fill a chain of {size} flip-flops exactly")
                group.append(pending.pop(single))
            else:
                group.append(pending.pop(0))
        groups.append(group)
    if pending:
        sys.exit(f"scan_tree_order: {weight(pending)} flip-flops left over")
    return groups


def centre(items):
    return (sum(item.position[0] for item in items) / len(items), sum(item.position[1] for item in items) / len(items))


def leaf_changes(items):
    flops = [item.path for item in items for _ in item.names]
    return sum(1 for before, after in zip(flops, flops[1:]) if before != after)


def main():
    arguments = parse_arguments()
    chains, ports, flops, die = read_table(arguments.flops)
    if chains < 1 or sorted(ports) != list(range(chains)):
        sys.exit(f"scan_tree_order: {chains} chains but scan inputs {sorted(ports)}")
    items = group_items(flops)

    # Size the chains to within one flip-flop
    total = len(flops)
    sizes = [total // chains + (1 if chain < total % chains else 0) for chain in range(chains)]

    # Put every flip-flop of the other clocks at the head of one chain
    # A lock-up latch joins the head to the rest, so the chain changes clock once, and every scan
    # output comes from a clk flip-flop.
    domains = collections.Counter()
    for item in items:
        domains[item.domain] += len(item.names)
    main_domain = domains.most_common(1)[0][0]
    others = [domain for domain in sorted(domains) if domain != main_domain]
    if len(others) > 1:
        sys.exit(f"scan_tree_order: more than one other clock ({', '.join(others)})")
    main_items = tree_order([item for item in items if item.domain == main_domain], die)
    head = tree_order([item for item in items if item.domain != main_domain], die)

    # Give the head to the chain nearest to it
    best = None
    for chain in range(chains if head else 1):
        capacities = [size - (weight(head) if index == chain else 0) for index, size in enumerate(sizes)]
        groups = split(main_items, capacities)
        distance = 0.0
        if head:
            head_x, head_y = centre(head)
            group_x, group_y = centre(groups[chain])
            distance = abs(head_x - group_x) + abs(head_y - group_y)
        if best is None or distance < best[0]:
            best = (distance, chain, groups)
    _, head_chain, groups = best
    bodies = [(head if index == head_chain else []) + group for index, group in enumerate(groups)]

    # Give each chain the scan port nearest to its first flip-flop, west to east
    order = sorted(range(chains), key=lambda index: bodies[index][0].position[0])
    port_order = sorted(ports, key=lambda chain: ports[chain])
    with open(arguments.order, "w") as output:
        for index, chain in zip(order, port_order):
            for item in bodies[index]:
                for name in item.names:
                    output.write(f"{chain}\t{name}\n")
    changes = sum(leaf_changes(body) for body in bodies)
    print(f"scan_tree_order: {total} flip-flops in {chains} chains of {min(sizes)} to {max(sizes)}, "
          f"{weight(head)} flip-flops of {', '.join(others) or 'no other clock'} at the head of one chain, "
          f"{changes} links between leaves of the tree")


if __name__ == "__main__":
    main()
