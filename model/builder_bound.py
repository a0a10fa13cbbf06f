#!/usr/bin/env python3
# Neighbor build: range cycles against the best grouping

import argparse
import os
import random
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_build_budget as budget  # noqa: E402
import rrf_model as model  # noqa: E402


def candidates_of(sectors, first, last):
    """Range candidates of a group of consecutive anchors, when only the hits that
    neighbour one of its anchors are streamed."""
    anchor_sectors = set(sectors[first:last + 1])
    return sum(1 for j in range(last + 1, len(sectors))
               if any(model.is_forward_neighbour(s, sectors[j]) for s in anchor_sectors))


def best_consecutive(sectors, columns):
    """Fewest range candidates over every split of the sorted hits into groups of 1 to
    COLUMNS consecutive anchors."""
    n = len(sectors)
    best = [0] + [None] * n
    for end in range(1, n + 1):
        for size in range(1, min(columns, end) + 1):
            cost = best[end - size] + candidates_of(sectors, end - size, end - 1)
            if best[end] is None or cost < best[end]:
                best[end] = cost
    return best[n]


def candidates_of_set(sectors, anchors):
    """Range candidates of a group of anchors anywhere in the sorted order."""
    members = set(anchors)
    return sum(1 for j in range(len(sectors)) if j not in members
               and any(a < j and model.is_forward_neighbour(sectors[a], sectors[j]) for a in anchors))


def sector_packing(sectors, columns):
    """Full groups inside each sector, then the leftover anchors of every sector packed in
    sector order by the best split into groups of 1 to COLUMNS."""
    by_sector = {}
    for index, sector in enumerate(sectors):
        by_sector.setdefault(sector, []).append(index)
    total = 0
    leftover = []
    for sector in sorted(by_sector):
        members = by_sector[sector]
        full = len(members) // columns * columns
        for first in range(0, full, columns):
            total += candidates_of_set(sectors, members[first:first + columns])
        leftover += members[full:]
    best = [0] + [None] * len(leftover)
    for end in range(1, len(leftover) + 1):
        for size in range(1, min(columns, end) + 1):
            cost = best[end - size] + candidates_of_set(sectors, leftover[end - size:end])
            if best[end] is None or cost < best[end]:
                best[end] = cost
    return total + best[len(leftover)]


def floor_any(sectors, columns):
    """Lower bound for any grouping in which each hit is an anchor once: a hit is tested
    against at most COLUMNS - 1 earlier neighbours in its own group's anchor cycles, and
    against at most COLUMNS anchors each time it is streamed."""
    total = 0
    for b in range(len(sectors)):
        earlier = sum(1 for a in range(b) if model.is_forward_neighbour(sectors[a], sectors[b]))
        total += -(-max(0, earlier - (columns - 1)) // columns)
    return total


def pairs_of(sectors):
    return sum(1 for b in range(len(sectors)) for a in range(b)
               if model.is_forward_neighbour(sectors[a], sectors[b]))


def uniform_sectors(rng, hits):
    return sorted(model.sector_of(rng.randrange(1024), rng.randrange(1024)) for _ in range(hits))


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Range cycles of the builder's schedule, two candidates a cycle, against "
                    "the best split into consecutive groups and a floor for any grouping, "
                    "both at one candidate a cycle")
    parser.add_argument("--cases", default=model.CASES_DIR, help="vector folder")
    parser.add_argument("--case", action="append", help="case to read (default: all)")
    parser.add_argument("--random", type=int, default=200,
                        help="uniform 256-hit events to draw (default 200)")
    parser.add_argument("--seed", type=int, default=1, help="seed of the uniform events")
    parser.add_argument("--columns", type=int, help="columns of the uniform events' builder "
                        "(default: the package's)")
    args = parser.parse_args(argv)

    package = model.Package()
    if args.columns:
        package.COLUMNS = args.columns
    columns = package.COLUMNS
    limit = budget.PAIR_BUDGET // columns
    print("builder-bound: %d columns, %d range cycles for events of at most %d neighbour pairs"
          % (columns, limit, budget.PAIR_BUDGET))
    print("builder-bound: the schedule streams two candidates a cycle; the other groupings "
          "are figured at one a cycle")

    # Every case event within the pair budget, at the package's columns
    names = [] if args.columns else args.case or budget.case_names(args.cases)
    if names:
        print("%-10s %5s %5s %6s %9s %6s %6s" % ("case", "event", "hits", "pairs", "schedule",
                                                  "best", "floor"))
    for name in names:
        core = budget.run_case(args.cases, name, package)
        for event_result in core.events:
            result = event_result.result
            sectors = [model.sector_of(x, y) for x, y, _ in result.sorted_hits]
            pairs = pairs_of(sectors)
            if pairs > budget.PAIR_BUDGET or len(sectors) < 2 * columns:
                continue
            unlimited = model.Package()
            unlimited.PAIR_CYCLES = 1 << 30
            schedule = model.run_partition(result.sorted_hits, False, core.config,
                                           unlimited).candidates
            best = best_consecutive(sectors, columns)
            if schedule > limit or best > limit:
                print("%-10s %5d %5d %6d %9d %6d %6d"
                      % (name, event_result.event.number, len(sectors), pairs, schedule, best,
                         floor_any(sectors, columns)))

    # Uniform events: the builder's schedule depends on positions only through the sectors
    rng = random.Random(args.seed)
    config = model.Config.default(package)
    unlimited = model.Package()
    unlimited.COLUMNS = columns
    unlimited.PAIR_CYCLES = 1 << 30
    rows = []
    for _ in range(args.random):
        hits = [(rng.randrange(1024), rng.randrange(1024), 0) for _ in range(package.MAX_HITS)]
        ordered = sorted(hits, key=lambda hit: model.sector_of(hit[0], hit[1]))
        sectors = [model.sector_of(x, y) for x, y, _ in ordered]
        if pairs_of(sectors) > budget.PAIR_BUDGET:
            continue
        schedule = model.run_partition(hits, False, config, unlimited).candidates
        rows.append((schedule, best_consecutive(sectors, columns), sector_packing(sectors, columns),
                     floor_any(sectors, columns)))
    if not rows:
        print("builder-bound: error: no uniform event within the pair budget", file=sys.stderr)
        return 1

    print("builder-bound: %d uniform events of %d hits within %d pairs (seed %d)"
          % (len(rows), package.MAX_HITS, budget.PAIR_BUDGET, args.seed))
    titles = ("schedule, two a cycle", "best consecutive, one", "sector packing, one",
              "floor, one a cycle")
    for column, title in enumerate(titles):
        values = [row[column] for row in rows]
        over = sum(1 for value in values if value > limit)
        print("builder-bound: %-22s median %5d  max %5d  over %d: %d of %d"
              % (title, statistics.median(values), max(values), limit, over, len(values)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
