import sys
from collections import Counter

from model.workload import Meshlet, Workload, grid_triangles

BANKS = 8
CORNERS = 6


# PAIRS

def meshlet_pairs(local_triangles):
    """Corner local indices of each pair, three or six, in triangle order."""
    pairs = []
    for first in range(0, len(local_triangles), 2):
        corners = list(local_triangles[first])
        if first + 1 < len(local_triangles):
            corners += list(local_triangles[first + 1])
        pairs.append(corners)
    return pairs


class Entry:
    def __init__(self, number, corners):
        self.number = number
        self.index = list(corners)
        self.bank = [i % BANKS for i in corners]
        self.first_use = [corners.index(i) == c for c, i in enumerate(corners)]
        self.issued = [False] * len(corners)
        self.filled = [False] * len(corners)

    def complete(self):
        return all(self.filled)

    def fill(self, index):
        for c, i in enumerate(self.index):
            if i == index:
                self.filled[c] = True


# CYCLE MODEL

def run(pairs, window, refill_same_edge=True):
    """Edges at which each pair is read (e0) and packed (e3), with slots and regions ready and tri_ready 1.

    With refill_same_edge, the entry that is packed at an edge can take a new pair at that same edge.
    """
    entries = []
    returning = []
    read_edge = []
    pack_edge = []
    next_pair = 0
    edge = 0

    while len(pack_edge) < len(pairs):
        packed = entries[0] if entries and entries[0].complete() else None

        # bank reads, oldest entry first, lowest corner first
        issuing = []
        for bank in range(BANKS):
            for entry in entries:
                found = None
                for c in range(len(entry.index)):
                    if entry.bank[c] == bank and entry.first_use[c] and not entry.issued[c]:
                        found = c
                        break
                if found is not None:
                    issuing.append((entry, found))
                    break

        # data of the reads issued at the previous edge
        for entry, c in returning:
            entry.fill(entry.index[c])
        for entry, c in issuing:
            entry.issued[c] = True
        returning = issuing

        if packed is not None:
            entries.pop(0)
            pack_edge.append(edge)

        occupied = len(entries) if refill_same_edge or packed is None else len(entries) + 1
        if next_pair < len(pairs) and occupied < window:
            entries.append(Entry(next_pair, pairs[next_pair]))
            read_edge.append(edge)
            next_pair += 1
        edge += 1
    return read_edge, pack_edge


def triangles_per_cycle(pairs, window, refill_same_edge=True):
    read_edge, pack_edge = run(pairs, window, refill_same_edge)
    triangles = sum(2 if len(p) == CORNERS else 1 for p in pairs)
    return triangles / (pack_edge[-1] - read_edge[0])


# BANK CONFLICTS

def conflict_summary(pairs):
    """Pairs whose first-use corners need one bank more than once, and the banks that they need twice."""
    colliding = 0
    banks = Counter()
    for corners in pairs:
        distinct = list(dict.fromkeys(corners))
        load = Counter(i % BANKS for i in distinct)
        twice = [bank for bank, count in load.items() if count > 1]
        if twice:
            colliding += 1
            banks.update(twice)
    return colliding, banks


# WORKLOADS

def grid_patch():
    """The 8 x 8 vertex patch: 98 triangles, quads in row order, local indices in first-use order."""
    return Meshlet(grid_triangles(7, 7, 8))


def workload_pairs():
    pairs = []
    for meshlet in Workload().survivors():
        pairs += meshlet_pairs(meshlet.local_triangles)
    return pairs


def patch_pairs(copies=1):
    return meshlet_pairs(grid_patch().local_triangles) * copies


def main():
    goal = 1.6
    streams = [("sustained workload, surviving meshlets", workload_pairs()),
               ("grid patch 8 x 8, one meshlet", patch_pairs()),
               ("grid patch 8 x 8, 8 meshlets back to back", patch_pairs(8))]
    best = None
    for name, pairs in streams:
        colliding, banks = conflict_summary(pairs)
        print(f"{name}: {len(pairs)} pairs, {colliding} with a bank needed twice "
              f"({', '.join(f'bank {b} x{n}' for b, n in sorted(banks.items()))})")
        for refill_same_edge in (True, False):
            rates = [triangles_per_cycle(pairs, window, refill_same_edge) for window in range(1, 5)]
            label = "entry refilled at its pack edge" if refill_same_edge else "entry refilled one edge later"
            print(f"  {label:34s} " + "  ".join(f"WINDOW={w} {r:.3f}" for w, r in enumerate(rates, 1)))
            if refill_same_edge and best is None:
                best = rates
    depth = next((w for w, r in enumerate(best, 1) if r >= goal), None)
    if depth is None:
        print(f"no WINDOW from 1 to 4 reaches {goal} triangles a cycle on the sustained workload")
        return 1
    print(f"smallest WINDOW reaching {goal} on the sustained workload: {depth}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
