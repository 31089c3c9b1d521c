# Scan chain order by location

import argparse
import collections
import sys

# Height of a serpentine band, eight placement rows
BAND_UM = 2.16

# Length of a segment of a strip, in which the flip-flops of one clock gate are chained together
SEGMENT_UM = 30.0


class Item:
    """Flip-flops that must stay together in one chain, in this order."""

    def __init__(self, names, x, y, domain, gate):
        self.names = names
        self.position = (x, y)
        self.domain = domain
        self.gate = gate


def parse_arguments():
    parser = argparse.ArgumentParser(description="Order the scan flip-flops into balanced chains by location")
    parser.add_argument("flops", help="table of chains, ports and flip-flops written by scan_stitch.tcl")
    parser.add_argument("order", help="output, one line for each flip-flop: chain and instance, in shift order")
    return parser.parse_args()


def read_table(path):
    chains = 0
    ports = {}
    flops = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "chains":
            chains = int(fields[1])
        elif fields[0] == "port":
            ports[int(fields[1])] = float(fields[2])
        elif fields[0] == "flop":
            name, x, y, domain, gate, successor = fields[1:]
            flops[name] = (float(x), float(y), domain, gate, None if successor == "-" else successor)
    return chains, ports, flops


def group_items(flops):
    # Keep each synchronizer first stage right ahead of its second, so that no chain ends on it
    leading = {successor: name for name, (_, _, _, _, successor) in flops.items() if successor}
    items = []
    for name, (x, y, domain, gate, successor) in flops.items():
        if successor:
            continue
        names = [name]
        if name in leading:
            first = leading[name]
            if flops[first][2] != domain:
                sys.exit(f"scan_chains: {first} and {name} are clocked from {flops[first][2]} and {domain}")
            names.insert(0, first)
        items.append(Item(names, x, y, domain, gate))
    return items


def weight(items):
    return sum(len(item.names) for item in items)


def west_to_east(item):
    return item.position


def split(items, sizes, key):
    # Fill each group in the order of key; an item that would overflow one waits for the next
    pending = collections.deque(sorted(items, key=key))
    groups = []
    for size in sizes:
        group = []
        taken = 0
        deferred = []
        while taken < size:
            if not pending:
                sys.exit(f"scan_chains: cannot fill a group of {size} flip-flops exactly")
            item = pending.popleft()
            if taken + len(item.names) > size:
                deferred.append(item)
                continue
            group.append(item)
            taken += len(item.names)
        pending.extendleft(reversed(deferred))
        groups.append(group)
    if pending:
        sys.exit(f"scan_chains: {weight(pending)} flip-flops left over")
    return groups


def sweep(items, along, forward):
    # Visit bands across the axis along, turning back at the end of each band
    across = 1 - along
    bands = collections.defaultdict(list)
    for item in items:
        bands[int(item.position[along] // BAND_UM)].append(item)
    order = []
    for turn, band in enumerate(sorted(bands, reverse=not forward)):
        order += sorted(bands[band], key=lambda item: item.position[across], reverse=turn % 2 == 1)
    return order


def by_gate(items, forward):
    # Run along a half strip segment by segment; in each segment chain the flip-flops of one clock
    # gate after another, turning back between gates, so that a link changes subtree only between
    # gates rather than at every neighbour of another gate.
    segments = collections.defaultdict(list)
    for item in items:
        segments[int(item.position[1] // SEGMENT_UM)].append(item)
    order = []
    direction = forward
    for segment in sorted(segments, reverse=not forward):
        gates = collections.defaultdict(list)
        for item in segments[segment]:
            gates[item.gate].append(item)
        mean_y = {gate: sum(item.position[1] for item in members) / len(members) for gate, members in gates.items()}
        for gate in sorted(gates, key=lambda name: (mean_y[name], name), reverse=not forward):
            order += sweep(gates[gate], 1, direction)
            direction = not direction
    return order


def gate_changes(order):
    return sum(1 for before, after in zip(order, order[1:]) if before.gate != after.gate)


def main():
    arguments = parse_arguments()
    chains, ports, flops = read_table(arguments.flops)
    if chains < 1 or sorted(ports) != list(range(chains)):
        sys.exit(f"scan_chains: {chains} chains but scan inputs {sorted(ports)}")
    items = group_items(flops)

    # Size the chains to within one flip-flop
    total = len(flops)
    sizes = [total // chains + (1 if strip < total % chains else 0) for strip in range(chains)]

    # Split the die into strips from west to east
    strips = split(items, sizes, west_to_east)

    # Give every other clock domain the head of the chain whose strip holds most of it
    # A lock-up latch joins the head to the rest, so the chain changes clock once. The other clock
    # takes the head rather than the tail, so that every scan output comes from a clk flip-flop.
    domains = collections.Counter()
    for item in items:
        domains[item.domain] += len(item.names)
    main_domain = domains.most_common(1)[0][0]
    heads = {}
    for domain in sorted(domains, key=lambda name: -domains[name]):
        if domain == main_domain:
            continue
        members = [item for item in items if item.domain == domain]
        free = [index for index in range(chains) if index not in heads]
        if not free:
            sys.exit("scan_chains: more clock domains than chains")
        strip = max(free, key=lambda index: weight([item for item in strips[index] if item.domain == domain]))
        if weight(members) > sizes[strip]:
            sys.exit(f"scan_chains: {weight(members)} flip-flops on {domain} do not fit in one chain")
        heads[strip] = sweep(members, 0, True)

    # Split the main domain again around the heads
    capacities = [size - weight(heads.get(strip, [])) for strip, size in enumerate(sizes)]
    strips = split([item for item in items if item.domain == main_domain], capacities, west_to_east)

    # Run north through the west half of each strip and back south through the east half
    bodies = []
    for strip in strips:
        west, east = split(strip, [weight(strip) // 2, weight(strip) - weight(strip) // 2], west_to_east)
        bodies.append(by_gate(west, True) + by_gate(east, False))
    changes = sum(gate_changes(body) for body in bodies)
    plain = 0
    for strip in strips:
        west, east = split(strip, [weight(strip) // 2, weight(strip) - weight(strip) // 2], west_to_east)
        plain += gate_changes(sweep(west, 1, True) + sweep(east, 1, False))

    # Number the strips as the scan inputs lie along the edge
    chain_of_strip = sorted(ports, key=lambda chain: ports[chain])
    with open(arguments.order, "w") as output:
        for strip, body in enumerate(bodies):
            for item in heads.get(strip, []) + body:
                for name in item.names:
                    output.write(f"{chain_of_strip[strip]}\t{name}\n")
    print(f"scan_chains: {total} flip-flops in {chains} chains of {min(sizes)} to {max(sizes)}, "
          f"{len(heads)} of them headed by the flip-flops of another clock, "
          f"{changes} links between clock gates ({plain} in a plain serpentine)")


if __name__ == "__main__":
    main()
