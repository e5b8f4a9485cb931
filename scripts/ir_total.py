#!/usr/bin/env python3
# Static IR drop of the flat top with the slices in place
import argparse
import json
import os
import re
import sys

RAILS = ["VDD", "VSS"]
LIMIT_PCT = 3.0
SCALE = 1.25
DROP = re.compile(r"^([0-9]+(?:\.[0-9]+)?) % ")


def fail(message):
    print(f"ir-total: FAIL {message}")
    sys.exit(2)


def rail_drops(folder):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        fail(f"no readable report {path} ({error})")
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict) or "items" not in check:
        fail(f"{path} has no ir check")
    if check.get("status") not in ("pass", "fail"):
        fail(f"{path}: the ir check did not run ({check.get('status')})")
    drops = {}
    for item in check["items"]:
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        found = DROP.match(item.get("text", ""))
        if not found:
            fail(f"{path}: unparsed item {name}: {item.get('text')!r}")
        drops[name[len("drop/"):]] = (float(found.group(1)), item["text"])
    for rail in RAILS:
        if rail not in drops:
            fail(f"{path} gives no drop on {rail}")
    return report.get("name", folder), drops


def main():
    parser = argparse.ArgumentParser(description="Add the top's drop and the worst slice's drop per rail, "
                                     "scaled to 1.25 times the virus power, against 3%.")
    parser.add_argument("top", help="sign-off output folder of the top")
    parser.add_argument("slices", nargs="+", help="sign-off output folders of the slice variants")
    args = parser.parse_args()

    # read each level's drop per rail
    top_name, top = rail_drops(args.top)
    slices = [rail_drops(folder) for folder in args.slices]
    print(f"ir-total: top {top_name}, slices {', '.join(name for name, _ in slices)}, "
          f"{SCALE} times the virus power, limit {LIMIT_PCT}%")

    # add the top and the worst slice on each rail
    over = []
    for rail in RAILS:
        slice_name, slice_drops = max(slices, key=lambda entry: entry[1][rail][0])
        top_pct = top[rail][0]
        slice_pct = slice_drops[rail][0]
        total = SCALE * (top_pct + slice_pct)
        print(f"ir-total: {rail} top {top_pct:.3f}% + {slice_name} {slice_pct:.3f}% = {top_pct + slice_pct:.3f}% "
              f"at the virus power, {total:.3f}% at {SCALE} times")
        if total > LIMIT_PCT:
            over.append(f"{rail} {total:.3f}%")

    if over:
        print(f"ir-total: FAIL over {LIMIT_PCT}%: {', '.join(over)}")
        sys.exit(1)
    print(f"ir-total: PASS both rails within {LIMIT_PCT}%")


if __name__ == "__main__":
    main()
