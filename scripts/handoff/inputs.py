#!/usr/bin/env python3
"""Checks that every input of the hand-off exists and that sign-off ran on these databases."""

import argparse
import hashlib
import json
import sys
from pathlib import Path

LEVELS = ("hrw_slice", "hrw_top")
MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
FLAT_CORNERS = ("SS", "FF")
VIEWS = ("slow", "typical", "fast")
REPORTS = ("setup", "hold", "max_slew", "max_capacitance", "max_fanout", "max_skew", "min_period", "min_pulse_width")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 24), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice-build", type=Path, required=True)
    parser.add_argument("--top-build", type=Path, required=True)
    parser.add_argument("--signoff", type=Path, required=True)
    parser.add_argument("--flat", type=Path, required=True)
    options = parser.parse_args()

    builds = {"hrw_slice": options.slice_build, "hrw_top": options.top_build}
    flow = [options.slice_build / name for name in ("6_final.gds", "6_final.odb", "hrw_slice.lef")]
    flow += [options.slice_build / f"hrw_slice_{view}.lib" for view in VIEWS]
    flow += [options.top_build / name for name in ("6_final.gds", "6_final.odb", "3_bumps.csv")]

    # Some reports are empty when nothing is over its limit.
    signoff = []
    may_be_empty = []
    for level in LEVELS:
        folder = options.signoff / level
        signoff += [folder / "report.json", folder / "activity" / "activity.tcl"]
        signoff += [folder / "ir" / f"{rail}.voltage.csv" for rail in ("VDD", "VSS")]
        signoff += [folder / "parasitics" / f"{corner}.spef" for corner in CORNERS]
        for mode in MODES:
            for corner in CORNERS:
                timing = folder / "timing" / mode / corner
                signoff.append(timing / "effective.sdc")
                may_be_empty += [timing / f"{report}.rpt" for report in REPORTS]
    flat = [options.flat / f"flat_{mode}_{corner}.txt" for mode in MODES for corner in FLAT_CORNERS]

    missing = []
    for group, paths, how in (
            ("final database", flow, "build the flow to GDS and the slice's abstract"),
            ("sign-off output", signoff + may_be_empty, "run make signoff"),
            ("flat timing report", flat, "run make signoff, whose own checks run flat timing")):
        for path in paths:
            if not path.is_file() or (path not in may_be_empty and path.stat().st_size == 0):
                missing.append(f"handoff: no {group} {path} ({how})")
    if missing:
        print("\n".join(missing), file=sys.stderr)
        return 1

    # Sign-off records a hash of every file it read. The hand-off takes its
    # databases only where they are those that sign-off ran on.
    stale = []
    for level in LEVELS:
        report = options.signoff / level / "report.json"
        recorded = json.loads(report.read_text()).get("inputs", {})
        checked = 0
        for name, digest in recorded.items():
            parts = Path(name).parts
            if len(parts) != 3 or parts[0] != "build" or parts[1] not in builds:
                continue
            path = builds[parts[1]] / parts[2]
            if path in flow:
                checked += 1
                if sha256(path) != digest:
                    stale.append(f"handoff: {path} is not the {name} that {report} was run on")
        if checked == 0:
            stale.append(f"handoff: {report} records none of the final databases")
    if stale:
        print("\n".join(stale), file=sys.stderr)
        return 1
    print(f"handoff: {len(flow) + len(signoff) + len(may_be_empty) + len(flat)} inputs present, databases as signed off")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, json.JSONDecodeError) as error:
        print(f"handoff: {error}", file=sys.stderr)
        sys.exit(1)
