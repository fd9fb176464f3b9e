#!/usr/bin/env python3
"""Reads the report of make eco-measure's sign-off run and passes when every item of the named checks passed.

The measure's lane_hang run is named differently from sign-off's, so the pending rows of lane_hang's listed miss
find nothing under them and fail as stale in that run; those items (pending/...) are printed and not counted. A
check that is missing, not run or has no items fails. Prints the checks' items and figures.
"""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report.json of the measure's sign-off run")
    parser.add_argument("checks", nargs="+", help="checks that must pass, such as coverage mutants")
    args = parser.parse_args()
    try:
        with open(args.report) as channel:
            report = json.load(channel)
    except (OSError, ValueError) as error:
        print(f"eco-measure: FAIL: can't read {args.report}: {error}")
        return 1
    failed = []
    for name in args.checks:
        check = report.get("checks", {}).get(name)
        if check is None or name in report.get("not_run", []):
            failed.append(f"{name} was not run")
            continue
        items = check.get("items", [])
        if not items:
            failed.append(f"{name} has no items")
        for item in items:
            stale = item["name"].startswith("pending/")
            print(f"{name}: {item['status']:5} {item['name']}: {item['text']}{' (not counted)' if stale else ''}")
            if item["status"] != "pass" and not stale:
                failed.append(f"{name} item {item['name']} is {item['status']}")
        for figure, entry in sorted(check.get("figures", {}).items()):
            print(f"{name}: figure {figure} = {entry.get('value')}")
    for line in failed:
        print(f"eco-measure: FAIL: {line}")
    print(f"eco-measure: {'FAIL' if failed else 'PASS'} ({', '.join(args.checks)}; no sign-off)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
