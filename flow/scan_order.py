#!/usr/bin/env python3
"""Order each scan chain with the clock tree (flow/scan_order.tcl calls this).

The chains keep their flops, their ports and their lengths; only the order of
the flops inside each chain changes. A link from flop A to flop B has no logic,
so its hold slack in each corner is close to

    K + early(A) - late(B) + credit(A, B)

where early and late are the clock arrivals at the two CLK pins under the
SDC's timing derates, credit is the clock reconvergence pessimism removed at
the last clock pin that the two paths share (late less early arrival there),
and K (clock-to-output plus wire less hold time and uncertainty) is fitted per
corner as the median over the chains' links as stitched. Links inside one
clock leaf share all of the tree but its last wire and always pass; a link
between leaves whose paths part near the root loses about a tenth of the
non-shared latency to the derates.

A link predicted short of the repair's target slack is charged one hold buffer
for every STEP_PS of the shortfall. Each chain is then ordered by local search
(2-opt and segment moves) for the least of

    wire + weight * buffers

from its scan_in pin to its scan_out pin, where wire is the Manhattan length
through the flop centres. The weight (um of wire per buffer) is the largest of
WEIGHTS for which the chain's wire stays within the wire limit of its stitched
order (WIRE_LIMIT, 1.08: the flow's bar is 1.10 over all chains, and
legalization moves flops after the order is chosen).

Inputs (tab-separated, with a header line), in the dump folder:
  flops.tsv  flop chain index x y leaf then early and late arrival per corner
  tree.tsv   net parent early and late arrival per corner at its driver pin
  slack.tsv  flop and hold slack at its SI per corner
  ports.tsv  die_xmax, and scan_in and scan_out pin y per chain
Output: order.tsv, one line per flop: chain, position, flop name.
"""

import argparse
import bisect
import csv
import math
import multiprocessing
import os
import statistics
import sys

CORNERS = ("fast", "slow")
STEP_PS = 30.0
WIRE_LIMIT = 1.08
WEIGHTS = (0.0, 1.0, 2.0, 3.0, 4.0, 5.0, 6.0, 7.0, 8.0, 10.0, 12.0, 14.0, 17.0, 20.0, 25.0, 30.0)
NEIGHBOURS = 24
SEGMENT = 16
PASSES = 40


def fail(message):
    raise SystemExit(f"Scan order: {message}")


def read_tsv(path):
    try:
        with open(path, newline="") as handle:
            return list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {path}: {error}")


class Design:
    def __init__(self, folder, target):
        flops = read_tsv(os.path.join(folder, "flops.tsv"))
        tree = {row["net"]: row for row in read_tsv(os.path.join(folder, "tree.tsv"))}
        slack = {row["flop"]: row for row in read_tsv(os.path.join(folder, "slack.tsv"))}
        ports = read_tsv(os.path.join(folder, "ports.tsv"))
        if not flops:
            fail("no flops in the dump")
        self.target = target
        self.name = [row["flop"] for row in flops]
        self.x = [float(row["x"]) for row in flops]
        self.y = [float(row["y"]) for row in flops]
        self.leaf = [row["leaf"] for row in flops]
        self.early = {c: [float(row[f"{c}_early"]) for row in flops] for c in CORNERS}
        self.late = {c: [float(row[f"{c}_late"]) for row in flops] for c in CORNERS}
        self.tree = {net: (row["parent"], {c: float(row[f"{c}_late"]) - float(row[f"{c}_early"]) for c in CORNERS})
                     for net, row in tree.items()}
        self.paths = {}
        for leaf in set(self.leaf):
            path = []
            net = leaf
            while net:
                if net not in self.tree:
                    fail(f"clock net {net} is not in the tree dump")
                path.append(net)
                net = self.tree[net][0]
                if len(path) > 1000:
                    fail(f"clock tree above {leaf} does not reach a root")
            self.paths[leaf] = path[::-1]
        self.credit_cache = {}
        chains = {}
        for i, row in enumerate(flops):
            chains.setdefault(int(row["chain"]), []).append((int(row["index"]), i))
        self.chains = {c: [i for _, i in sorted(members)] for c, members in sorted(chains.items())}
        for c, members in self.chains.items():
            indices = sorted(int(flops[i]["index"]) for i in members)
            if indices != list(range(len(members))):
                fail(f"chain {c} positions are not 0 to {len(members) - 1}")
        port_rows = {(row["kind"], int(row["chain"])): float(row["value"]) for row in ports}
        self.xmax = port_rows.get(("die_xmax", -1))
        if self.xmax is None:
            fail("no die edge in ports.tsv")
        self.pin_in = {}
        self.pin_out = {}
        for c in self.chains:
            if ("scan_in", c) not in port_rows or ("scan_out", c) not in port_rows:
                fail(f"no port place for chain {c}")
            self.pin_in[c] = port_rows[("scan_in", c)]
            self.pin_out[c] = port_rows[("scan_out", c)]
        # Fit K per corner over the links as stitched
        self.k = {}
        for c in CORNERS:
            residues = []
            for members in self.chains.values():
                for a, b in zip(members, members[1:]):
                    row = slack.get(self.name[b])
                    if row is None:
                        fail(f"no SI slack for {self.name[b]}")
                    residues.append(float(row[c]) - self.predicted(a, b, c, 0.0))
            self.k[c] = statistics.median(residues)

    def credit(self, leaf_a, leaf_b, corner):
        key = (leaf_a, leaf_b) if leaf_a <= leaf_b else (leaf_b, leaf_a)
        value = self.credit_cache.get(key)
        if value is None:
            common = None
            for net_a, net_b in zip(self.paths[leaf_a], self.paths[leaf_b]):
                if net_a != net_b:
                    break
                common = net_a
            if common is None:
                value = {c: 0.0 for c in CORNERS}
            else:
                value = self.tree[common][1]
            self.credit_cache[key] = value
        return value[corner]

    def predicted(self, a, b, corner, k):
        return k + self.early[corner][a] - self.late[corner][b] + self.credit(self.leaf[a], self.leaf[b], corner)

    def buffers(self, a, b):
        if self.leaf[a] == self.leaf[b]:
            return 0
        short = max(self.target - self.predicted(a, b, c, self.k[c]) for c in CORNERS)
        return math.ceil(short / STEP_PS) if short > 0 else 0

    def distance(self, a, b):
        return abs(self.x[a] - self.x[b]) + abs(self.y[a] - self.y[b])

    def wire(self, chain, order):
        length = abs(self.xmax - self.x[order[0]]) + abs(self.pin_in[chain] - self.y[order[0]])
        length += sum(self.distance(a, b) for a, b in zip(order, order[1:]))
        return length + abs(self.xmax - self.x[order[-1]])


def improve(design, chain, start, weight):
    """Local search over one chain; the ends are the chain's two ports."""
    xmax = design.xmax
    pin_in = design.pin_in[chain]
    pin_out = design.pin_out[chain]
    cache = {}

    def cost(a, b):
        key = (a, b)
        value = cache.get(key)
        if value is None:
            if a < 0:
                value = abs(xmax - design.x[b]) + abs(pin_in - design.y[b])
            elif b < 0:
                value = abs(xmax - design.x[a]) + abs(pin_out - design.y[a])
            else:
                value = design.distance(a, b) + weight * design.buffers(a, b)
            cache[key] = value
        return value

    nodes = list(start)
    by_x = sorted(nodes, key=lambda i: (design.x[i], design.y[i], i))
    xs = [design.x[i] for i in by_x]
    near = {}
    for i in nodes:
        lo = bisect.bisect_left(xs, design.x[i] - 12.0)
        hi = bisect.bisect_right(xs, design.x[i] + 12.0)
        candidates = sorted((design.distance(i, j), j) for j in by_x[lo:hi] if j != i)
        same = [j for _, j in candidates if design.leaf[j] == design.leaf[i]][:6]
        near[i] = list(dict.fromkeys([j for _, j in candidates[:NEIGHBOURS]] + same))

    path = [-1] + nodes + [-2]
    size = len(path)
    forward = [0.0] * size
    backward = [0.0] * size

    def prefix(start_at=0):
        for k in range(max(0, start_at), size - 1):
            forward[k + 1] = forward[k] + cost(path[k], path[k + 1])
            backward[k + 1] = backward[k] + cost(path[k + 1], path[k])

    prefix()
    for _ in range(PASSES):
        changed = False
        position = {v: k for k, v in enumerate(path)}
        # 2-opt: reverse path[lo..hi] so that a new edge joins a and b
        for a in nodes:
            for b in near[a]:
                i = position[a]
                j = position[b]
                if j > i + 1:
                    lo, hi = i + 1, j
                elif j < i - 1:
                    lo, hi = j, i - 1
                else:
                    continue
                old = cost(path[lo - 1], path[lo]) + cost(path[hi], path[hi + 1]) + forward[hi] - forward[lo]
                new = cost(path[lo - 1], path[hi]) + cost(path[lo], path[hi + 1]) + backward[hi] - backward[lo]
                if new < old - 1e-9:
                    path[lo:hi + 1] = path[lo:hi + 1][::-1]
                    for k in range(lo, hi + 1):
                        position[path[k]] = k
                    prefix(lo - 1)
                    changed = True
        # Segment moves: take path[i..j] (1 to SEGMENT flops, starting at a)
        # and put it, either way round, beside one of a's neighbours
        for a in nodes:
            for length in range(1, SEGMENT + 1):
                i = position[a]
                j = i + length - 1
                if j > size - 2:
                    break
                inner_f = forward[j] - forward[i]
                inner_b = backward[j] - backward[i]
                removed = cost(path[i - 1], path[i]) + cost(path[j], path[j + 1]) - cost(path[i - 1], path[j + 1])
                best = None
                for b in near[a]:
                    k = position[b]
                    for gap in (k - 1, k):
                        if gap < 0 or gap + 1 > size - 1 or i - 1 <= gap <= j:
                            continue
                        u = path[gap]
                        v = path[gap + 1]
                        ahead = cost(u, path[i]) + cost(path[j], v) - cost(u, v)
                        turned = cost(u, path[j]) + cost(path[i], v) - cost(u, v) + inner_b - inner_f
                        for added, reverse in ((ahead, False), (turned, True)):
                            gain = added - removed
                            if gain < -1e-9 and (best is None or gain < best[0]):
                                best = (gain, u, reverse)
                if best is None:
                    continue
                _, u, reverse = best
                segment = path[i:j + 1]
                if reverse:
                    segment.reverse()
                del path[i:j + 1]
                at = path.index(u) + 1
                path[at:at] = segment
                position = {v: k for k, v in enumerate(path)}
                prefix()
                changed = True
                break
        if not changed:
            break
    return path[1:-1]


def order_fixed(arguments):
    design, chain, start, weight = arguments
    order = improve(design, chain, start, weight)
    if sorted(order) != sorted(start):
        fail(f"chain {chain} lost flops in the search")
    return chain, weight, order


def order_chain(arguments):
    design, chain = arguments
    start = design.chains[chain]
    limit = WIRE_LIMIT * design.wire(chain, start)
    best = (0.0, start)
    for weight in WEIGHTS:
        order = improve(design, chain, best[1] if weight > 0 else start, weight)
        if sorted(order) != sorted(start):
            fail(f"chain {chain} lost flops in the search")
        if design.wire(chain, order) > limit:
            break
        best = (weight, order)
    return chain, best[0], best[1]


def serpentine(design, nodes, westward):
    """Order flops as the stitching stage does: columns of 2.7 um, alternating."""
    columns = {}
    for i in nodes:
        columns.setdefault(int(design.x[i] // 2.7), []).append(i)
    order = []
    northward = True
    for key in sorted(columns, reverse=westward):
        column = sorted(columns[key], key=lambda i: (design.y[i], i))
        order += column if northward else column[::-1]
        northward = not northward
    return order


def leaf_membership(design):
    """Give each clock leaf whole to one chain, keeping every chain's length.

    Each leaf goes to the chain that holds most of its flops as stitched. The
    chains are then brought back to their lengths from south to north: a chain
    with too many flops hands its northmost leaves (whole while they fit, then
    the northmost flops of one more) to the next chain, and one with too few
    takes the southmost of the next chain's. Each chain is then ordered as the
    stitching stage orders a band: west along its southern half, back east
    along its northern half.
    """
    sizes = {c: len(m) for c, m in design.chains.items()}
    owner = {}
    for c, members in design.chains.items():
        for i in members:
            owner[i] = c
    leaves = {}
    for i in sorted(owner):
        leaves.setdefault(design.leaf[i], []).append(i)
    for flops in leaves.values():
        counts = {}
        for i in flops:
            counts[owner[i]] = counts.get(owner[i], 0) + 1
        chain = min(counts, key=lambda c: (-counts[c], c))
        for i in flops:
            owner[i] = chain
    chains = sorted(sizes)

    def members(c):
        return [i for i in sorted(owner) if owner[i] == c]

    def hand_over(source, target, count, northmost):
        groups = {}
        for i in members(source):
            groups.setdefault(design.leaf[i], []).append(i)
        centre = {leaf: sum(design.y[i] for i in flops) / len(flops) for leaf, flops in groups.items()}
        for leaf in sorted(groups, key=lambda l: (-centre[l] if northmost else centre[l], l)):
            if count == 0:
                break
            flops = sorted(groups[leaf], key=lambda i: (-design.y[i] if northmost else design.y[i], i))
            for i in flops[:count]:
                owner[i] = target
            count -= min(count, len(flops))

    for c, following in zip(chains, chains[1:]):
        surplus = len(members(c)) - sizes[c]
        if surplus > 0:
            hand_over(c, following, surplus, True)
        elif surplus < 0:
            hand_over(following, c, -surplus, False)
    result = {}
    for c in chains:
        group = members(c)
        if len(group) != sizes[c]:
            fail(f"chain {c} holds {len(group)} flops after the leaves were given out, not {sizes[c]}")
        ys = sorted(design.y[i] for i in group)
        middle = ys[len(ys) // 2]
        result[c] = (serpentine(design, [i for i in group if design.y[i] < middle], True)
                     + serpentine(design, [i for i in group if design.y[i] >= middle], False))
    return result


def summary(design, chains):
    wire = 0.0
    cross = 0
    short = 0
    buffers = 0
    for chain, order in chains.items():
        wire += design.wire(chain, order)
        for a, b in zip(order, order[1:]):
            cross += design.leaf[a] != design.leaf[b]
            count = design.buffers(a, b)
            short += count > 0
            buffers += count
    return wire, cross, short, buffers


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder")
    parser.add_argument("--target", type=float, required=True, help="repair's hold target slack, ps")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--membership", choices=("stitched", "leaf"), default="stitched",
                        help="keep each chain's stitched flops, or give each clock leaf whole to one chain")
    parser.add_argument("--weight", type=float, default=None,
                        help="um of wire per predicted hold buffer; without it, the largest weight within the wire limit")
    args = parser.parse_args()
    design = Design(args.folder, args.target)
    print("Scan order: K fitted " + ", ".join(f"{c} {design.k[c]:.1f} ps" for c in CORNERS))
    before = summary(design, design.chains)
    if args.membership == "leaf":
        if args.weight is None:
            fail("--membership leaf needs --weight, since the chains' stitched wire no longer applies")
        starts = leaf_membership(design)
        function = order_fixed
        jobs = [(design, chain, starts[chain], args.weight) for chain in design.chains]
        print(f"Scan order: clock leaves given whole to chains, serpentine wire {summary(design, starts)[0]:.0f} um")
    elif args.weight is not None:
        function = order_fixed
        jobs = [(design, chain, design.chains[chain], args.weight) for chain in design.chains]
    else:
        function = order_chain
        jobs = [(design, chain) for chain in design.chains]
    if args.threads > 1:
        with multiprocessing.Pool(args.threads) as pool:
            results = pool.map(function, jobs, chunksize=1)
    else:
        results = [function(job) for job in jobs]
    chains = {chain: order for chain, _, order in results}
    after = summary(design, chains)
    for label, (wire, cross, short, buffers) in (("stitched", before), ("ordered", after)):
        print(f"Scan order: {label}: wire {wire:.0f} um, {cross} links between clock leaves, "
              f"{short} predicted short of {args.target:g} ps, {buffers} predicted hold buffers")
    for chain, weight, order in results:
        print(f"Scan order: chain {chain:2d} weight {weight:g} um per buffer, wire {design.wire(chain, order):.0f} um "
              f"against {design.wire(chain, design.chains[chain]):.0f} stitched")
    with open(os.path.join(args.folder, "order.tsv"), "w") as handle:
        handle.write("chain\tposition\tflop\n")
        for chain in sorted(chains):
            for position, i in enumerate(chains[chain]):
                handle.write(f"{chain}\t{position}\t{design.name[i]}\n")


if __name__ == "__main__":
    sys.exit(main())
