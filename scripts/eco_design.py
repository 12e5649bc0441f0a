#!/usr/bin/env python3
# ============================================================================
# eco_design.py
# Design description of a patched copy
# ============================================================================
"""Writes the design JSON of a patched copy of the sources.

Files that the patches changed or added are named in the copy, the others
at their place in the project, so that unchanged units keep their paths.
"""
import argparse
import filecmp
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--copy", required=True, help="root of the patched copy")
    parser.add_argument("--root", required=True, help="project root")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    copy = os.path.abspath(args.copy)
    root = os.path.abspath(args.root)
    with open(os.path.join(copy, "design.json")) as handle:
        design = json.load(handle)

    changed = []

    def place(path):
        original = os.path.join(root, path)
        patched = os.path.join(copy, path)
        if not os.path.isfile(patched):
            sys.exit(f"eco_design: {path} is not in the copy")
        if os.path.isfile(original) and filecmp.cmp(original, patched, shallow=False):
            return path
        changed.append(path)
        return os.path.relpath(patched, root)

    design["files"] = [place(path) for path in design["files"]]
    design["bench"]["files"] = [place(path) for path in design["bench"]["files"]]
    if not changed:
        sys.exit("eco_design: the patches change no listed file")

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    for path in changed:
        print(f"eco_design: {path} from the copy")


if __name__ == "__main__":
    main()
