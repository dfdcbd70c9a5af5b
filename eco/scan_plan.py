"""Scan chain plan of the scan ECO"""

import sys

LIMIT_UM = 10.0
# A hop between two clock regions sees the skew between their gates in shift, so a new crossing counts as this much wire.
CROSSING_UM = 20.0
# A flop that takes over a longer hop slows by about this much per um of added wire (u_ted/power[17] lost 31 ps for 88 um), and
# must keep this much setup slack at its output.
PS_PER_UM = 0.5
KEEP_PS = 15.0


def read_flops(path):
    flops = {}
    chains = {}
    with open(path) as table:
        for line in table:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 11:
                raise SystemExit(f"unparsed flop row: {line!r}")
            name, x, y, head_x, head_y, slack, root, region, port, chain, position = fields
            flops[name] = dict(x=float(x), y=float(y), head_x=float(head_x), head_y=float(head_y), slack=float(slack), root=root,
                               region=region, port=port == "1")
            chains.setdefault(int(chain), []).append((int(position), name))
    ordered = []
    for index in sorted(chains):
        positions = [p for p, _ in sorted(chains[index])]
        if positions != list(range(len(positions))):
            raise SystemExit(f"chain {index} has gaps in its positions")
        ordered.append([n for _, n in sorted(chains[index])])
    if sorted(chains) != list(range(len(ordered))):
        raise SystemExit("chain numbers are not consecutive")
    return flops, ordered


def distance(flops, a, b):
    return abs(flops[a]["x"] - flops[b]["x"]) + abs(flops[a]["y"] - flops[b]["y"])


def hop_distance(flops, a, b):
    """From a to b's scan input, or to the hold buffer in front of it if that lies farther."""
    to_head = abs(flops[a]["x"] - flops[b]["head_x"]) + abs(flops[a]["y"] - flops[b]["head_y"])
    return max(distance(flops, a, b), to_head)


def hop_cost(flops, a, b):
    if a is None or b is None:
        return 0.0
    cost = distance(flops, a, b)
    if flops[a]["region"] != flops[b]["region"]:
        cost += CROSSING_UM
    return cost


def nearest_in_region(flops, by_region, name):
    best = None
    for other in by_region[flops[name]["region"]]:
        if other != name:
            d = distance(flops, name, other)
            if best is None or d < best[0]:
                best = (d, other)
    return best


def hop_ok(flops, by_region, a, b):
    """A port register a may feed b if b is close, or is the nearest flop of a's region when none is close."""
    if b is None or not flops[a]["port"]:
        return True
    d = hop_distance(flops, a, b)
    if d <= LIMIT_UM:
        return True
    nearest = nearest_in_region(flops, by_region, a)
    return nearest is not None and nearest[0] > LIMIT_UM and d <= nearest[0] + 1e-6


def violations(flops, by_region, chains):
    found = []
    for index, chain in enumerate(chains):
        for position in range(len(chain) - 1):
            if not hop_ok(flops, by_region, chain[position], chain[position + 1]):
                found.append((index, position))
    return found




def places(chains):
    return {name: (index, position) for index, chain in enumerate(chains) for position, name in enumerate(chain)}


# Each move takes one flop out of its chain and puts it right after another flop, and the old neighbours join up. That changes three scan
# connections and no cell. Moves are chosen greedily, fewest long port-register hops first, then least added wire.
def main():
    if len(sys.argv) != 4:
        sys.exit("usage: scan_plan.py FLOPS_TSV CHAINS_OUT MOVES_OUT")
    flops_path, chains_out, moves_out = sys.argv[1:4]
    flops, chains = read_flops(flops_path)
    by_region = {}
    for name, flop in flops.items():
        by_region.setdefault(flop["region"], []).append(name)
    nearest = {}

    def long_hop(a, b):
        """(1, excess) for a port register's hop that breaks the rule, else (0, 0)."""
        if a is None or b is None or not flops[a]["port"]:
            return 0, 0.0
        d = hop_distance(flops, a, b)
        if d <= LIMIT_UM:
            return 0, 0.0
        if a not in nearest:
            nearest[a] = nearest_in_region(flops, by_region, a)
        if nearest[a] is not None and nearest[a][0] > LIMIT_UM and d <= nearest[a][0] + 1e-6:
            return 0, 0.0
        return 1, d - LIMIT_UM

    def move(chains, place, f, a):
        """Take flop f out of its place and put it right after flop a: (change of long hops, of their excess, added wire, new chains,
        f's old neighbours), or None where the move is not allowed."""
        if f == a or flops[f]["root"] != flops[a]["root"]:
            return None
        f_index, f_position = place[f]
        a_index, a_position = place[a]
        f_chain, a_chain = chains[f_index], chains[a_index]
        # Chain ends stay where they are, so no scan-in or scan-out connection changes.
        if f_position == 0 or f_position == len(f_chain) - 1 or a_position == len(a_chain) - 1:
            return None
        before = f_chain[f_position - 1]
        after = f_chain[f_position + 1]
        a_next = a_chain[a_position + 1]
        if a == before or a_next == f:
            return None
        removed = [(before, f), (f, after), (a, a_next)]
        made = [(before, after), (a, f), (f, a_next)]
        # Keep the functional paths of every flop whose hop grows
        for (source, old_next), (_, new_next) in zip(sorted(removed), sorted(made)):
            growth = hop_distance(flops, source, new_next) - hop_distance(flops, source, old_next)
            if flops[source]["slack"] - PS_PER_UM * max(0.0, growth) < KEEP_PS:
                return None
        count = sum(long_hop(x, y)[0] for x, y in made) - sum(long_hop(x, y)[0] for x, y in removed)
        excess = sum(long_hop(x, y)[1] for x, y in made) - sum(long_hop(x, y)[1] for x, y in removed)
        added = sum(hop_cost(flops, x, y) for x, y in made) - sum(hop_cost(flops, x, y) for x, y in removed)
        trial = [list(c) for c in chains]
        trial[f_index].pop(f_position)
        trial[a_index].insert(trial[a_index].index(a) + 1, f)
        return count, round(excess, 3), added, trial, before, after

    def candidates(chains, place, r, n):
        """Three kinds of move: a flop near r goes between r and n; n goes after a flop near it; r goes before a flop near it."""
        found = []
        for other in flops:
            if distance(flops, r, other) <= LIMIT_UM:
                found.append((other, r))
                o_index, o_position = place[other]
                if o_position > 0:
                    found.append((r, chains[o_index][o_position - 1]))
            if distance(flops, n, other) <= 2 * LIMIT_UM:
                found.append((n, other))
        return found

    def long_hops(chains):
        return [(chain[p], chain[p + 1]) for chain in chains for p in range(len(chain) - 1) if long_hop(chain[p], chain[p + 1])[0]]

    moves = []
    for _ in range(1000):
        hops = long_hops(chains)
        if not hops:
            break
        place = places(chains)
        # One move that lowers the count of long hops, or keeps it and shortens their excess; the least added wire among the best.
        best = None
        for r, n in hops:
            for f, a in candidates(chains, place, r, n):
                result = move(chains, place, f, a)
                if result is None or (result[0], result[1]) >= (0, 0):
                    continue
                key = (result[0], result[1], result[2], f, a)
                if best is None or key < best[0]:
                    best = (key, [(r, n, f, a, result)])
        # Failing that, two moves, the first of which adds no long hop.
        if best is None:
            for r, n in hops:
                for f, a in candidates(chains, place, r, n):
                    first = move(chains, place, f, a)
                    if first is None or first[0] > 0:
                        continue
                    after_first = first[3]
                    place_first = places(after_first)
                    for r2, n2 in long_hops(after_first):
                        for f2, a2 in candidates(after_first, place_first, r2, n2):
                            second = move(after_first, place_first, f2, a2)
                            if second is None:
                                continue
                            count = first[0] + second[0]
                            excess = round(first[1] + second[1], 3)
                            if (count, excess) >= (0, 0):
                                continue
                            key = (count, excess, first[2] + second[2], f, a, f2, a2)
                            if best is None or key < best[0]:
                                best = (key, [(r, n, f, a, first), (r2, n2, f2, a2, second)])
        if best is None:
            for r, n in hops:
                print(f"stuck: {r} -> {n} {distance(flops, r, n):.1f} um")
            write_outputs(chains_out, moves_out, flops, chains, moves)
            raise SystemExit(f"no move shortens any of {len(hops)} long hops")
        for r, n, f, a, result in best[1]:
            _, _, added, trial, before, after = result
            moves.append(f"{r}\t{n}\t{distance(flops, r, n):.1f}\t{f}\t{a}\t{before}\t{after}\t{added:.1f}")
            chains = trial
    else:
        raise SystemExit("the plan did not settle in 1000 moves")
    if long_hops(chains) or violations(flops, by_region, chains):
        raise SystemExit("the plan left long hops")
    write_outputs(chains_out, moves_out, flops, chains, moves)
    print(f"{len(moves)} moves; every output-port register now ends its chain or hops at most {LIMIT_UM} um")


def write_outputs(chains_out, moves_out, flops, chains, moves):
    with open(chains_out, "w") as out:
        for index, chain in enumerate(chains):
            out.write(f"chain {index} clock {flops[chain[0]]['root']} length {len(chain)}\n")
            for name in chain:
                out.write(name + "\n")
    with open(moves_out, "w") as out:
        out.write("# port register\tits next flop\thop um\tmoved flop\tput after\tmoved flop's old predecessor\tand successor\tadded wire um (a new region crossing counts %g um)\n" % CROSSING_UM)
        for move in moves:
            out.write(move + "\n")


if __name__ == "__main__":
    main()
