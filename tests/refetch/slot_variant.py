#!/usr/bin/env python3
# ============================================================================
# slot_variant.py
# Inverts one slot's compare in the state gate's enable
# ============================================================================
import argparse
import sys

LINE = "        any_filling = any_filling || slot_state[p][c] == FILLING;\n"


def main():
    parser = argparse.ArgumentParser(
        description="Writes a scoreboard whose dropped-fetch term reads one slot inverted.")
    parser.add_argument("scoreboard", help="copy of rtl/swc_scoreboard.sv, changed in place")
    parser.add_argument("port", type=int, choices=range(8))
    parser.add_argument("slot", type=int, choices=range(6))
    args = parser.parse_args()

    with open(args.scoreboard, encoding="utf-8") as handle:
        text = handle.read()
    if text.count(LINE) != 1:
        sys.exit(f"slot_variant: the any_filling compare is not found once in {args.scoreboard}")

    inverted = (f"        any_filling = any_filling || ((p == {args.port} && c == {args.slot})\n"
                "                                      ? slot_state[p][c] != FILLING\n"
                "                                      : slot_state[p][c] == FILLING);\n")
    with open(args.scoreboard, "w", encoding="utf-8") as handle:
        handle.write(text.replace(LINE, inverted))


if __name__ == "__main__":
    main()
