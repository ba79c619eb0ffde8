#!/usr/bin/env python3
"""MANIFEST.csv of a hand-off folder: every file with its size and sha256."""

import csv
import sys
from pathlib import Path

from inputs import sha256

NAME = "MANIFEST.csv"


def main():
    folder = Path(sys.argv[1])
    files = sorted(path for path in folder.rglob("*") if path.is_file() and path.name != NAME)
    if not files:
        print(f"manifest: {folder} holds no file", file=sys.stderr)
        return 1
    total = 0
    with open(folder / NAME, "w", newline="") as stream:
        table = csv.writer(stream)
        table.writerow(["file", "bytes", "sha256"])
        for path in files:
            size = path.stat().st_size
            total += size
            table.writerow([path.relative_to(folder).as_posix(), size, sha256(path)])
    print(f"manifest: {len(files)} files, {total / 1e6:.1f} MB, in {folder / NAME}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
