#!/usr/bin/env python3
# ===========================================================================
# deck_plan.py   Which screened seeds to draw next, for the fewest draws
#                that take a revision's judged windows to a target
# ===========================================================================
#
# Reads the screen list (runs/deck_screen.txt: the windows that each
# screened seed's draw cuts) and the --list file that
# scripts/deck_windows.py wrote for a revision (the windows that its
# finished draws judged), and, with the seeds given as already drawn or
# running (--drawn), looks for the fewest further screened seeds whose
# windows take the union to --target: a greedy cover, run once by the
# largest gain and then --tries times choosing at random among the three
# largest gains, each cover pruned of seeds that it does not need. It
# prints the shortest cover found, largest gain first. It judges and
# counts nothing for the record: only a finished draw, read by
# deck_windows.py, counts. Exit code 1 on a line of either file that
# cannot be parsed, or where the screened seeds cannot reach the target.
#
# Usage: deck_plan.py --target 322 --list LIST [--drawn "N ..."] SCREEN_LIST

import argparse
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from deck_pick_map import LINE  # noqa: E402

WINDOW = re.compile(r"^\S+ window\d+\.gds (?:(\d+),(\d+) |unplaced:)")


def cover(union, candidates, target, rng, choice):
    """Seeds, in the order chosen, that take UNION to TARGET, or None."""
    have, chosen = set(union), []
    while len(have) < target:
        gains = sorted(((len(cells - have), seed) for seed, cells in candidates.items()
                        if seed not in chosen), reverse=True)
        gains = [gain for gain in gains if gain[0] > 0]
        if not gains:
            return None
        _, seed = rng.choice(gains[:choice])
        chosen.append(seed)
        have |= candidates[seed]
    for seed in sorted(chosen, key=lambda seed: len(candidates[seed])):
        rest = set(union).union(*(candidates[other] for other in chosen if other != seed))
        if len(rest) >= target:
            chosen.remove(seed)
    return chosen


def main():
    parser = argparse.ArgumentParser(description="Screened seeds to draw next.")
    parser.add_argument("--target", type=int, required=True, help="windows to reach")
    parser.add_argument("--list", required=True, help="deck_windows.py --list file of the revision")
    parser.add_argument("--drawn", default="", help="seeds drawn or running, not in the list file")
    parser.add_argument("--tries", type=int, default=400)
    parser.add_argument("screen_list")
    arguments = parser.parse_args()
    screened, union = {}, set()
    for path, pattern in ((arguments.screen_list, LINE), (arguments.list, WINDOW)):
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            if pattern is LINE and (not line.strip() or line.startswith("#")):
                continue
            match = pattern.match(line)
            if not match:
                print(f"deck_plan: FAIL, {path}:{number}: unparsed line")
                return 1
            if pattern is LINE:
                screened[int(match.group(1))] = {tuple(map(int, cell.split(","))) for cell in match.group(5).split()}
            elif match.group(1) is not None:
                union.add((int(match.group(1)), int(match.group(2))))
    drawn = {int(seed) for seed in arguments.drawn.split()}
    missing = sorted(drawn - set(screened))
    if missing:
        print(f"deck_plan: FAIL, seeds {missing} drawn but not screened")
        return 1
    for seed in drawn:
        union |= screened[seed]
    candidates = {seed: cells - union for seed, cells in screened.items() if seed not in drawn and cells - union}
    reach = set(union).union(*candidates.values())
    print(f"deck_plan: {len(union)} windows judged or being judged; {len(reach)} within reach of "
          f"{len(screened)} screened seeds; target {arguments.target}")
    if len(union) >= arguments.target:
        print("deck_plan: target held, nothing to draw")
        return 0
    if len(reach) < arguments.target:
        print(f"deck_plan: FAIL, the screened seeds reach {len(reach)} windows, not {arguments.target}")
        return 1
    rng, best = random.Random(1), None
    for attempt in range(arguments.tries + 1):
        chosen = cover(union, candidates, arguments.target, rng, 1 if attempt == 0 else 3)
        if chosen is not None and (best is None or len(chosen) < len(best)):
            best = chosen
    best.sort(key=lambda seed: -len(candidates[seed]))
    print(f"deck_plan: {len(best)} draws: " + " ".join(f"{seed}(+{len(candidates[seed])})" for seed in best))
    return 0


if __name__ == "__main__":
    sys.exit(main())
