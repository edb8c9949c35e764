#!/usr/bin/env python3
# ============================================================================
# def_compare.py    untouched nets of a result against the start
# ============================================================================

import argparse
import sys

from def_nets import Design

TOOL = "def_compare"


def words(lines):
    return " ".join(lines).split()


def main():
    parser = argparse.ArgumentParser(description="Fail unless every untouched net is exactly as it was.")
    parser.add_argument("--start", required=True, help="DEF before the edit")
    parser.add_argument("--result", required=True, help="DEF after the route")
    parser.add_argument("--touched", required=True, help="touched nets, one a line")
    parser.add_argument("--spliced", help="spliced DEF, which the result must equal in every net")
    args = parser.parse_args()

    start = Design(args.start)
    result = Design(args.result)
    with open(args.touched) as handle:
        touched = {line.strip() for line in handle if line.strip()}

    problems = []
    for kind, before, after in (("special net", start.special, result.special), ("net", start.nets, result.nets)):
        kept = [name for name in before if name not in touched]
        for name in kept:
            if name not in after:
                problems.append(f"{kind} {name} is missing")
            elif words(before[name]) != words(after[name]):
                problems.append(f"{kind} {name} differs")
        for name in after:
            if name not in before and name not in touched:
                problems.append(f"{kind} {name} is new but not touched")
        print(f"{TOOL}: {len(kept)} untouched {kind}s compared")

    if args.spliced:
        spliced = Design(args.spliced)
        for name in touched:
            if words(spliced.nets.get(name, [])) != words(result.nets.get(name, [])):
                problems.append(f"touched net {name} differs from the spliced wiring")
        print(f"{TOOL}: {len(touched)} touched nets compared with {args.spliced}")

    for line in problems[:40]:
        print(f"{TOOL}: {line}")
    if problems:
        print(f"{TOOL}: FAIL, {len(problems)} differences between {args.start} and {args.result}")
        sys.exit(1)
    print(f"{TOOL}: PASS, every untouched net of {args.result} is as in {args.start}")


if __name__ == "__main__":
    main()
