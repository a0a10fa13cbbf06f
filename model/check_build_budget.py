#!/usr/bin/env python3
# Neighbor build budget check

import argparse
import copy
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import rrf_model as model  # noqa: E402

PAIR_BUDGET = 4096


def neighbour_pairs(result):
    sectors = [model.sector_of(x, y) for x, y, _ in result.sorted_hits]
    return sum(1 for a in range(len(sectors)) for b in range(a + 1, len(sectors))
               if model.is_forward_neighbour(sectors[a], sectors[b]))


def case_names(directory):
    return sorted(name[:-len(".hits.hex")] for name in os.listdir(directory)
                  if name.endswith(".hits.hex"))


def run_case(directory, name, package):
    base = os.path.join(directory, name)
    stream = model.read_stream(base + ".hits.hex")
    config = model.read_config(base + ".cfg.hex", package)
    changes = model.read_changes(base + ".change.hex") \
        if os.path.exists(base + ".change.hex") else None
    return model.run_core(stream, config, package, changes)


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Every event of at most 4,096 neighbour pairs must be built in full "
                    "within 4,096 / COLUMNS range cycles")
    parser.add_argument("--cases", default=model.CASES_DIR, help="vector folder")
    parser.add_argument("--case", action="append", help="case to check (default: all)")
    parser.add_argument("--pair-cycles", type=int,
                        help="run the model's builder with this range-cycle limit instead")
    args = parser.parse_args(argv)

    try:
        package = model.Package()
        budget = PAIR_BUDGET // package.COLUMNS
        if args.pair_cycles is not None:
            package = copy.copy(package)
            package.PAIR_CYCLES = args.pair_cycles
            print("build-budget: model builder limited to %d range cycles" % args.pair_cycles)
        names = args.case or case_names(args.cases)
        if not names:
            raise model.ModelError("no cases in %s" % args.cases)

        print("build-budget: %d columns, budget %d range cycles for events of at most "
              "%d neighbour pairs" % (package.COLUMNS, budget, PAIR_BUDGET))
        print("%-10s %5s %5s %6s %6s %6s %6s %8s  %s"
              % ("case", "event", "hits", "pairs", "tested", "cycles", "full", "dropped",
                 "verdict"))
        checked = misses = outside = 0
        for name in names:
            core = run_case(args.cases, name, package)
            case_checked = case_misses = case_outside = 0
            for event_result in core.events:
                result = event_result.result
                pairs = neighbour_pairs(result)
                if pairs > PAIR_BUDGET:
                    case_outside += 1
                    continue
                case_checked += 1
                full = (not result.pair_capped and result.anchors_dropped == 0
                        and result.pairs_tested == pairs and result.candidates <= budget)
                case_misses += not full

                # the range cycles of the same build without the cap, which the
                # window settings do not change
                needed = result.candidates
                if not full:
                    unlimited = copy.copy(package)
                    unlimited.PAIR_CYCLES = 1 << 30
                    needed = model.run_partition(result.sorted_hits, False, core.config,
                                                 unlimited).candidates
                if not full or args.case:
                    print("%-10s %5d %5d %6d %6d %6d %6d %8d  %s"
                          % (name, event_result.event.number, result.n_hits, pairs,
                             result.pairs_tested, result.candidates, needed,
                             result.anchors_dropped, "ok" if full else "MISS"))
            print("build-budget: case %s: %d events checked, %d missed, %d above %d pairs"
                  % (name, case_checked, case_misses, case_outside, PAIR_BUDGET))
            checked += case_checked
            misses += case_misses
            outside += case_outside
    except (model.ModelError, OSError) as error:
        print("build-budget: error: %s" % error, file=sys.stderr)
        return 1

    print("build-budget: %d events checked in %d cases, %d above %d pairs left out, %d missed"
          % (checked, len(names), outside, PAIR_BUDGET, misses))
    if checked == 0:
        print("build-budget: FAIL no event within the pair budget")
        return 1
    if misses:
        print("build-budget: FAIL %d events within %d pairs are not built in full within "
              "%d range cycles" % (misses, PAIR_BUDGET, budget))
        return 1
    print("build-budget: PASS every event within %d pairs is built in full" % PAIR_BUDGET)
    return 0


if __name__ == "__main__":
    sys.exit(main())
