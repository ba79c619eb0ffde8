#!/usr/bin/env python3
"""Sign-off's power-virus activity of both levels, with a note on the window it covers."""

import argparse
import json
import shutil
import sys
from pathlib import Path

LEVELS = ("hrw_slice", "hrw_top")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", type=Path)
    parser.add_argument("out", type=Path)
    parser.add_argument("--period-ns", type=float, default=0.943)
    options = parser.parse_args()

    options.out.mkdir(parents=True, exist_ok=True)
    lines = []
    for level in LEVELS:
        figures = json.loads((options.signoff / level / "report.json").read_text()).get("figures", {})
        start = figures.get("bench_virus_start_ns")
        end = figures.get("bench_virus_end_ns")
        if not isinstance(start, (int, float)) or not isinstance(end, (int, float)) or end <= start:
            raise ValueError(f"{options.signoff / level / 'report.json'} gives no power-virus window")
        source = options.signoff / level / "activity" / "activity.tcl"
        shutil.copyfile(source, options.out / f"{level}.activity.tcl")
        cycles = round((end - start) / options.period_ns)
        lines.append(f"{level}.activity.tcl: {start:.2f} to {end:.2f} ns of the bench's workload run, {cycles} cycles at {options.period_ns * 1000:.0f} ps")

    (options.out / "README.txt").write_text(
        "Power-virus activity of the final netlists, in the form that sign-off's power and IR analysis\n"
        "read. Each file sets the toggle rate (transitions per second) and the share of time at 1 of\n"
        "every pin and port, over the bench's steady window of the power virus: every slice at full\n"
        "rate with 64-byte frames and four copies each, every copy with the longest head and the\n"
        "trailer, and random payload. Source it in OpenROAD once the netlist or database is loaded.\n\n"
        + "\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, json.JSONDecodeError) as error:
        print(f"activity: {error}", file=sys.stderr)
        sys.exit(1)
