#!/usr/bin/env python3
# ============================================================================
# stamp.py
# Rewrites a stage's input digest when it changes
# ============================================================================
import argparse
import hashlib
import os
import sys


def script_lines(path):
    """Lines of a settings file, Tcl script or SDC that a tool acts on."""
    kept = []
    continued = False
    with open(path, encoding="utf-8", errors="surrogateescape") as handle:
        for line in handle:
            line = line.rstrip()
            comment = line.lstrip().startswith("#")
            # A "#" line after a backslash, or one that ends in a backslash,
            # is part of a command in Tcl or of a logical line in make, so it
            # is kept as content.
            if continued or not (comment or not line) or line.endswith("\\"):
                kept.append(line)
            continued = line.endswith("\\")
    return "\n".join(kept).encode("utf-8", "surrogateescape")


def digest(args):
    total = hashlib.sha256()
    for kind, paths in (("script", args.script), ("data", args.data)):
        for path in paths:
            if not os.path.isfile(path):
                sys.exit(f"stamp: missing input {path}")
            if kind == "script":
                content = script_lines(path)
            else:
                with open(path, "rb") as handle:
                    content = handle.read()
            total.update(f"{kind} {os.path.abspath(path)}\n".encode())
            total.update(hashlib.sha256(content).hexdigest().encode() + b"\n")
    for value in args.value:
        total.update(f"value {value}\n".encode())
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("--script", nargs="*", default=[])
    parser.add_argument("--data", nargs="*", default=[])
    parser.add_argument("--value", nargs="*", default=[])
    parser.add_argument("--adopt", action="store_true")
    args = parser.parse_args()

    new = digest(args) + "\n"
    old = None
    if os.path.isfile(args.stamp):
        with open(args.stamp) as handle:
            old = handle.read()
    if new == old:
        return

    os.makedirs(os.path.dirname(os.path.abspath(args.stamp)), exist_ok=True)
    with open(args.stamp + ".tmp", "w") as handle:
        handle.write(new)
    os.replace(args.stamp + ".tmp", args.stamp)

    # Adopting dates a first stamp at the epoch, so that results kept from
    # before the stamps existed are taken as made from these inputs.
    if old is None and args.adopt:
        os.utime(args.stamp, (0, 0))
        print(f"stamp: {args.stamp} adopted")
    else:
        print(f"stamp: {args.stamp} {'written' if old is None else 'changed'}")


if __name__ == "__main__":
    main()
