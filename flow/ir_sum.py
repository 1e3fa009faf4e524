#!/usr/bin/env python3
"""Static IR drop of the tile and the top added up for each rail."""

import argparse
import json
import re
import sys

# Text of an ir item, as the sign-off run writes it: "0.61234 % (at most 1), 4.3 mV at ..."
ITEM_TEXT = re.compile(r"^(-?\d+(?:\.\d*)?(?:e[-+]?\d+)?) % \(at most ")


class Unreadable(Exception):
    pass


def rail_drops(path, design):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise Unreadable(f"{path}: {error}")
    if report.get("top") != design:
        raise Unreadable(f"{path} is a report of {report.get('top')!r}, not {design}")
    figure = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(figure, (int, float)):
        raise Unreadable(f"{path} has no figure ir_drop_pct (ir check: "
                         f"{report.get('checks', {}).get('ir', {}).get('status', 'not run')})")
    drops = {}
    for item in report["checks"]["ir"]["items"]:
        if not item["name"].startswith("drop/"):
            continue
        match = ITEM_TEXT.match(item["text"])
        if not match:
            raise Unreadable(f"{path}: unparsed ir item {item['name']}: {item['text']!r}")
        drops[item["name"][len("drop/"):]] = float(match.group(1))
    if not drops:
        raise Unreadable(f"{path}: the ir check lists no rail")
    # The figure is the worst rail, so a mismatch means the items were misread.
    if abs(max(drops.values()) - figure) > 1e-3 * max(figure, 1.0):
        raise Unreadable(f"{path}: worst rail {max(drops.values())} % but ir_drop_pct {figure} %")
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile", default="build/signoff/rxeq_tile/report.json")
    parser.add_argument("--top", default="build/signoff/rxeq_top/report.json")
    parser.add_argument("--limit", type=float, default=3.0, help="percent of the supply for each rail")
    args = parser.parse_args()

    failures = 0

    def result(name, ok, text):
        nonlocal failures
        print(f"{'PASS' if ok else 'FAIL':<6} {name:<12} {text}")
        failures += not ok

    levels = {}
    for design, path in (("rxeq_tile", args.tile), ("rxeq_top", args.top)):
        try:
            levels[design] = rail_drops(path, design)
        except (Unreadable, KeyError, TypeError) as error:
            result(f"ir_{design[5:]}", False, f"{error}" if isinstance(error, Unreadable) else f"{path}: no {error}")

    if len(levels) == 2:
        tile, top = levels["rxeq_tile"], levels["rxeq_top"]
        for rail in sorted(tile.keys() | top.keys()):
            if rail not in tile or rail not in top:
                result(f"ir_{rail}", False, f"{rail} is analysed at one level only")
                continue
            total = tile[rail] + top[rail]
            result(f"ir_{rail}", total <= args.limit,
                   f"tile {tile[rail]:.3f} % + top {top[rail]:.3f} % = {total:.3f} % of the supply "
                   f"(at most {args.limit:g} %)")

    print(f"ir_sum: {'failed' if failures else 'passed'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
