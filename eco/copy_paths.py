#!/usr/bin/env python3
"""Point a patched copy's design.json at the copy, since sign-off reads paths from the project's root."""
import argparse
import json
import os
import sys


def prefixed(path, prefix):
    if os.path.isabs(path):
        return path
    return os.path.join(prefix, path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="the copy's design.json, rewritten in place")
    parser.add_argument("prefix", help="the copy's folder, relative to the project's root")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    for key in ("files", "inc"):
        design[key] = [prefixed(path, args.prefix) for path in design[key]]
    for key in ("files", "inc", "data"):
        design["bench"][key] = [prefixed(path, args.prefix) for path in design["bench"][key]]
    if design.get("model"):
        design["model"] = prefixed(design["model"], args.prefix)

    for path in design["files"] + design["bench"]["files"]:
        if not os.path.isfile(path):
            sys.exit(f"copy_paths: {path} does not exist")

    with open(args.design, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
