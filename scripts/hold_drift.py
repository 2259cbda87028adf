"""Change in hold slack at FF from the tree stage to the routed database, by endpoint class.

Reads two files of scripts/hold_endpoints.tcl (endpoint, class, slack in ps), the tree stage's and
the routed one's, and prints for each class the endpoints found in both, the mean change and the
5th percentile and the worst (most negative) change. Only endpoints under the window at the tree
stage count, since repair sets those and the others cannot become misses by a drift this size.
"""
import argparse
import sys


def read(path):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"FAIL {path}:{number}: not 'endpoint class slack': {line.rstrip()}")
            try:
                slacks[fields[0]] = (fields[1], float(fields[2]))
            except ValueError:
                sys.exit(f"FAIL {path}:{number}: slack is not a number: {line.rstrip()}")
    if not slacks:
        sys.exit(f"FAIL {path}: no endpoints")
    return slacks


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tree")
    parser.add_argument("routed")
    parser.add_argument("--window", type=float, default=30.0, help="tree-stage slack under which an endpoint counts (ps)")
    args = parser.parse_args()
    tree = read(args.tree)
    routed = read(args.routed)
    changes = {}
    missing = 0
    for end, (cls, slack) in tree.items():
        if slack >= args.window:
            continue
        if end not in routed:
            missing += 1
            continue
        changes.setdefault(cls, []).append(routed[end][1] - slack)
    print(f"Endpoints under {args.window:.0f} ps at the tree stage; change in hold slack to the routed database (ps)")
    print(f"{'class':<11} {'endpoints':>9} {'mean':>7} {'5th pct':>8} {'1st pct':>8} {'worst':>7}")
    every = []
    for cls in sorted(changes):
        values = changes[cls]
        every += values
        print(f"{cls:<11} {len(values):>9} {sum(values) / len(values):>+7.2f} {percentile(values, 0.05):>+8.2f} "
              f"{percentile(values, 0.01):>+8.2f} {min(values):>+7.2f}")
    if not every:
        sys.exit("FAIL no endpoint under the window in both files")
    print(f"{'all':<11} {len(every):>9} {sum(every) / len(every):>+7.2f} {percentile(every, 0.05):>+8.2f} "
          f"{percentile(every, 0.01):>+8.2f} {min(every):>+7.2f}")
    # An endpoint under the window at the tree stage that the routed file does not list stands above
    # that file's limit, so it only gained; it is counted, not timed.
    print(f"{missing} endpoints under the window at the tree stage stand above the routed file's limit")


if __name__ == "__main__":
    main()
