#!/usr/bin/env python3
"""Append one row to runs/runs.csv from the figures of a build.

    runs/record.py NAME STAGE [NOTE]        (BUILD=folder for another build than build/packetizer)

STAGE is the last stage that the run reached (synth, floorplan, pdn, place or
stitch). Figures that the stage does not produce are left empty; the router
has not run, so the DRC count stays empty until detailed routing is in the flow.
"""
import csv
import os
import re
import subprocess
import sys
from pathlib import Path

BUILD = Path(os.environ.get("BUILD", "build/packetizer"))
CSV = Path("runs/runs.csv")
HEADER = ["run", "commit", "stage", "cells", "cell_area_um2", "core_um", "gpl_wns_ns", "setup_wns_ns", "setup_tns_ns",
          "hold_wns_ns", "overflow_tracks", "drc", "note"]


def figures(path):
    values = {}
    if path.exists():
        for line in path.read_text().splitlines():
            words = line.split()
            if len(words) >= 2:
                values[words[0]] = " ".join(words[1:])
    return values


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    name, stage = sys.argv[1:3]
    note = sys.argv[3] if len(sys.argv) > 3 else ""
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True).stdout
    if dirty.strip():
        commit += "+changes"

    synth = (BUILD / "synth" / "synth.log").read_text() if (BUILD / "synth" / "synth.log").exists() else ""
    cells = re.search(r"^cells (\d+)", synth, re.M)
    plan = figures(BUILD / "floorplan" / "floorplan.txt")
    timing = figures(BUILD / "place" / "timing.txt") if stage in ("place", "stitch") else {}
    route = figures(BUILD / "place" / "congestion.txt") if stage in ("place", "stitch") else {}

    row = {
        "run": name,
        "commit": commit,
        "stage": stage,
        "cells": cells[1] if cells else "",
        "cell_area_um2": plan.get("scan_cell_area_um2", ""),
        "core_um": plan.get("core_um", "").replace(" ", "x"),
        "gpl_wns_ns": timing.get("placed_wns_ns", ""),
        "setup_wns_ns": timing.get("setup_wns_ns", ""),
        "setup_tns_ns": timing.get("setup_tns_ns", ""),
        "hold_wns_ns": timing.get("hold_wns_ns", ""),
        "overflow_tracks": route.get("overflow_tracks", ""),
        "drc": "",
        "note": note,
    }
    new = not CSV.exists()
    with CSV.open("a", newline="") as handle:
        if new:
            handle.write("# One row per run, appended by runs/record.py from a build or copied from a run's figures; see the .rst records\n")
        writer = csv.DictWriter(handle, fieldnames=HEADER)
        if new:
            writer.writeheader()
        writer.writerow(row)
    print(", ".join(f"{key}={value}" for key, value in row.items()))


if __name__ == "__main__":
    main()
