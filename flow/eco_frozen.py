#!/usr/bin/env python3
"""Sign-off's frozen exceptions from the partition ECO's cell record."""
import argparse
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("record", type=Path, help="the stage's list of removed and added cells")
    parser.add_argument("output", type=Path)
    args = parser.parse_args()

    removed = []
    for line in args.record.read_text().splitlines():
        fields = line.replace("{", "").replace("}", "").split()
        if len(fields) != 5 or fields[0] not in ("removed", "added"):
            sys.exit(f"{args.record}: cannot read '{line}'")
        if fields[0] == "removed":
            removed.append(fields[1].replace("\\", ""))
    if not removed:
        sys.exit(f"{args.record} lists no removed cell")

    lines = [
        f"# Written by flow/eco_frozen.py from the ECO stage's record ({len(removed)} cells).",
        "[frozen]",
        "except = [",
    ]
    lines += [f'  "{name}",' for name in sorted(removed)]
    lines.append("]")
    args.output.write_text("\n".join(lines) + "\n")
    print(f"{args.output}: {len(removed)} removed cells")


if __name__ == "__main__":
    main()
