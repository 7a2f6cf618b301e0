#!/usr/bin/env python3
# ============================================================================
# slvt_share.py    Share of SLVT cells in placed DEF files
# ============================================================================
#
# Usage: scripts/slvt_share.py --limit PERCENT DEF..
# Standard cells are counted by the flavour suffix of their master (_R, _L,
# _SL). Taps, fillers and decaps carry no logic and are left out, and so are
# macros and partitions, whose masters have no suffix.

import argparse
import re
import sys

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
STANDARD = re.compile(r"_ASAP7_75t_([A-Z]+)$")


def count_flavours(path):
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError("no COMPONENTS section")
    declared = int(section.group(1))
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)
    if len(components) != declared:
        raise ValueError(f"{len(components)} components read, {declared} declared")

    counts = {name: 0 for name in FLAVOURS.values()}
    physical = others = 0
    for _, master in components:
        suffix = STANDARD.search(master)
        if PHYSICAL.match(master):
            physical += 1
        elif suffix is None:
            others += 1
        elif suffix.group(1) in FLAVOURS:
            counts[FLAVOURS[suffix.group(1)]] += 1
        else:
            raise ValueError(f"master {master} has no known flavour")
    return counts, physical, others


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share in percent")
    parser.add_argument("defs", nargs="+")
    arguments = parser.parse_args()

    failures = 0
    print(f"{'DEF':48} {'RVT':>7} {'LVT':>7} {'SLVT':>7} {'cells':>7} {'SLVT %':>7}  verdict")
    for path in arguments.defs:
        try:
            counts, physical, others = count_flavours(path)
        except (OSError, ValueError) as error:
            print(f"{path:48} cannot be read: {error}")
            failures += 1
            continue
        cells = sum(counts.values())
        if cells == 0:
            print(f"{path:48} holds no standard cell")
            failures += 1
            continue
        share = 100.0 * counts["SLVT"] / cells
        verdict = "PASS" if share <= arguments.limit else f"FAIL over {arguments.limit:g}%"
        failures += verdict != "PASS"
        print(f"{path:48} {counts['RVT']:7d} {counts['LVT']:7d} {counts['SLVT']:7d} {cells:7d} "
              f"{share:7.2f}  {verdict}  ({physical} physical, {others} macros and blocks left out)")

    if failures:
        print(f"slvt_share: {failures} of {len(arguments.defs)} layouts fail")
        return 1
    print(f"slvt_share: all {len(arguments.defs)} layouts at or under {arguments.limit:g}% SLVT")
    return 0


if __name__ == "__main__":
    sys.exit(main())
