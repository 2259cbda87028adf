"""Which signal nets' wires differ between two DEF files of one block.

Reads the NETS section of each file and compares each net's routing statements as written (layers,
points and vias). Prints how many nets are in both, how many have the same wires, how many differ or
lost or gained wires, and how many are only in one file. Fails when a file has no NETS section or
a net's statement does not end.
"""
import argparse
import re
import sys


def nets(path):
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.S | re.M)
    if not section:
        sys.exit(f"FAIL {path}: no NETS section")
    found = {}
    for statement in re.split(r"^\s*- ", section.group(2), flags=re.M)[1:]:
        statement = statement.strip()
        if not statement.endswith(";"):
            sys.exit(f"FAIL {path}: net statement without an end: {statement[:80]}")
        name = statement.split()[0]
        routed = statement.find("+ ROUTED")
        found[name] = "" if routed < 0 else " ".join(statement[routed:].split())
    if len(found) != int(section.group(1)):
        sys.exit(f"FAIL {path}: {len(found)} nets read, the section says {section.group(1)}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()
    before = nets(args.before)
    after = nets(args.after)
    both = before.keys() & after.keys()
    same = sum(1 for name in both if before[name] == after[name])
    changed = [name for name in both if before[name] != after[name]]
    print(f"{len(both)} nets in both files, {same} with the same wires, {len(changed)} with other wires "
          f"({sum(1 for name in changed if not after[name])} without wires after)")
    print(f"{len(before.keys() - after.keys())} nets only before, {len(after.keys() - before.keys())} only after")


if __name__ == "__main__":
    main()
