#!/usr/bin/env python3
"""Block's share of the IR-drop budget, from a sign-off report."""

import argparse
import json
import math
import re
import sys

SHARE_PCT = 2.0
PERCENT = re.compile(r"^ir_drop(_\w+)?_pct$")
MILLIVOLTS = re.compile(r"^ir_drop(_\w+)?_mv$")
NET_ITEM = re.compile(r"^drop/(\S+)$")
LEADING = re.compile(r"^\s*([-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?)\s*%")


def section(data, *keys):
    for key in keys:
        data = data.get(key) if isinstance(data, dict) else None
    return data if isinstance(data, dict) else {}


def figures(report, pattern):
    """Matching figures of the report, else of its ir check, which wraps each value in a record."""
    found = {}
    for place in (section(report, "checks", "ir", "figures"), section(report, "figures")):
        for name, value in place.items():
            if pattern.match(name):
                found[name] = value.get("value") if isinstance(value, dict) else value
    return found


def net_drops(report):
    """Drop of each supply net, from the leading figure of the ir check's drop/NET items."""
    items = section(report, "checks", "ir").get("items")
    found = {}
    for item in items if isinstance(items, list) else []:
        name = NET_ITEM.match(str(item.get("name", ""))) if isinstance(item, dict) else None
        if name:
            number = LEADING.match(str(item.get("text", "")))
            found[f"drop/{name.group(1)}"] = float(number.group(1)) if number else item.get("text")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", nargs="?", default="build/signoff/packetizer/report.json")
    path = parser.parse_args().report

    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"FAIL ir_share: cannot read {path}: {error}")
        return 1
    if not isinstance(report, dict):
        print(f"FAIL ir_share: {path} is no sign-off report")
        return 1
    print(f"report: {path}, sign-off verdict {report.get('verdict', 'unknown')}")

    drops = figures(report, PERCENT)
    if not drops:
        ran = "ir" in section(report, "checks")
        print("FAIL ir_share: no ir_drop_pct figure" + ("" if ran else " (the report has no ir check)"))
        return 1

    failures = 0
    for name, value in sorted(drops.items()) + sorted(net_drops(report).items()):
        # JSON true and false load as bool, which Python counts as int.
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            print(f"FAIL {name:<20} {value!r} is not a number")
            failures += 1
            continue
        passed = value <= SHARE_PCT
        print(f"{'PASS' if passed else 'FAIL'} {name:<20} {value:.3f}% of the supply (at most {SHARE_PCT}%)")
        failures += not passed
    for name, value in sorted(figures(report, MILLIVOLTS).items()):
        print(f"     {name:<20} {value:.1f} mV" if isinstance(value, float) else f"     {name:<20} {value!r}")

    print(f"ir_share: {failures} FAIL" if failures else "ir_share: all PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
