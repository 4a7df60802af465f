"""Analysis of the clock-layer record runs/clock-layers.rst (seventh entry), not part of the flow: colours the
trunk's conflict graph (runs/clock-layers-7.tcl) as the flow does (largest degree first), by DSatur, and finds a
largest clique, which bounds the number of groups, and so of routing sessions, from below.
    python3 runs/clock-layers-7.py <conflicts file>
"""
import sys


def read(path):
    adjacent = {}
    for line in open(path):
        names = line.split()
        if not names:
            continue
        adjacent.setdefault(names[0], set())
        for other in names[1:]:
            adjacent[names[0]].add(other)
            adjacent.setdefault(other, set()).add(names[0])
    if not adjacent:
        sys.exit("no trunk nets in " + path)
    return adjacent


def first_free(adjacent, colour, name):
    used = {colour[other] for other in adjacent[name] if other in colour}
    index = 0
    while index in used:
        index += 1
    return index


def largest_first(adjacent):
    colour = {}
    for name in sorted(adjacent, key=lambda n: (-len(adjacent[n]), n)):
        colour[name] = first_free(adjacent, colour, name)
    return max(colour.values()) + 1


def dsatur(adjacent):
    colour = {}
    while len(colour) < len(adjacent):
        name = max((n for n in adjacent if n not in colour),
                   key=lambda n: (len({colour[o] for o in adjacent[n] if o in colour}), len(adjacent[n]), n))
        colour[name] = first_free(adjacent, colour, name)
    return max(colour.values()) + 1


def largest_clique(adjacent):
    best = []

    def extend(members, candidates, excluded):
        nonlocal best
        if not candidates and not excluded:
            if len(members) > len(best):
                best = members[:]
            return
        if len(members) + len(candidates) <= len(best):
            return
        pivot = max(candidates | excluded, key=lambda n: len(adjacent[n] & candidates))
        for name in list(candidates - adjacent[pivot]):
            extend(members + [name], candidates & adjacent[name], excluded & adjacent[name])
            candidates.remove(name)
            excluded.add(name)

    extend([], set(adjacent), set())
    return sorted(best)


def main():
    adjacent = read(sys.argv[1])
    pairs = sum(len(others) for others in adjacent.values()) // 2
    print(f"trunk nets {len(adjacent)}, conflicting pairs {pairs}, "
          f"most conflicts of one net {max(len(o) for o in adjacent.values())}")
    print(f"groups, largest degree first (the flow's colouring): {largest_first(adjacent)}")
    print(f"groups, DSatur: {dsatur(adjacent)}")
    clique = largest_clique(adjacent)
    print(f"largest clique: {len(clique)} nets, so at least {len(clique)} groups")
    for name in clique:
        print("  " + name)


main()
