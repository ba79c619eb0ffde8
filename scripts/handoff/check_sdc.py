#!/usr/bin/env python3
"""Fails on a hand-off SDC that reads another file or names a path."""

import re
import sys
from pathlib import Path

# Hierarchical names hold slashes too, but never start with one.
OUTSIDE = [
    (re.compile(r"^\s*(source|read_sdc|include)\b"), "reads another file"),
    (re.compile(r"(^|[\s\"{\[])/[A-Za-z_.]"), "names an absolute path"),
    (re.compile(r"\.(sdc|tcl|lib|v|spef)\b(?![\w\[])"), "names a file"),
    (re.compile(r"\$::env|\$env\(|\[exec\b|\bat_mean_arrival\b"), "needs the environment or a procedure"),
]


def main():
    failures = 0
    for name in sys.argv[1:]:
        path = Path(name)
        text = path.read_text()
        if "create_clock" not in text:
            print(f"check_sdc: {path} creates no clock", file=sys.stderr)
            failures += 1
        for number, line in enumerate(text.splitlines(), start=1):
            if line.lstrip().startswith("#"):
                continue
            for pattern, reason in OUTSIDE:
                if pattern.search(line):
                    print(f"check_sdc: {path} line {number} {reason}: {line.strip()[:120]}", file=sys.stderr)
                    failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except OSError as error:
        print(f"check_sdc: {error}", file=sys.stderr)
        sys.exit(1)
