#!/usr/bin/env python3
# ============================================================================
# check_spares.py    Spare cells of a routed level against the plan
# ============================================================================

import argparse
import math
import os
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import (PLATFORM_LEF, STANDARD_LEFS, Report, read_def, read_lef,  # noqa: E402
                             read_pending)

# ============================================================================
# Targets
# ============================================================================

REACH_UM = 30.0
SHARE_MIN = 0.01
SPARE = re.compile(r"spare_g(\d+)_([a-z0-9]+)_(\d+)$")
TIE = re.compile(r"spare_g(\d+)_tie(\d+)$")
KINDS = ["inv", "buf", "nand2", "nor2", "aoi21", "oai21", "xor2", "mux2", "dff", "tiehi"]
LEVELS = ["scan_lane", "scan_lane_metal", "bitmap_merge", "zone_scan", "zone_scan_eco"]


def centre(component, master):
    return component["x"] + master.width / 2, component["y"] + master.height / 2


def main():
    parser = argparse.ArgumentParser(description="Holds a routed level's spare cells to the plan.")
    parser.add_argument("level", choices=LEVELS)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", default=[], help="further LEF files, such as the partitions' abstracts")
    parser.add_argument("--used", type=int, default=0, help="spares that a metal fix has taken into the logic")
    parser.add_argument("--tied", type=int, default=0, help="pins of the logic that a metal fix has tied to a spare tie cell")
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()

    report = Report(f"spares/{arguments.level}", read_pending(Path(arguments.pending)))
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        report.item("lef", False, "FLOW_HOME is not set, so the kit's LEF can't be read")
        return report.close()
    kit = Path(flow_home) / PLATFORM_LEF
    lefs = [kit / name for name in STANDARD_LEFS] + [kit / f"{name}.lef" for name in
                                                     ("fakeram7_64x256", "fakeregfile_128x64", "fakeregfile_64x64")]
    lefs += [Path(path) for path in arguments.lef]
    missing = [str(path) for path in lefs if not path.exists()]
    if missing:
        report.item("lef", False, f"missing: {', '.join(missing)}")
        return report.close()
    masters = read_lef(lefs)
    try:
        design = read_def(arguments.def_file)
    except (OSError, TypeError, ValueError) as error:
        report.item("def", False, f"{arguments.def_file} can't be read: {error}")
        return report.close()
    unknown = sorted({component["master"] for component in design.components.values()} - masters.keys())
    if unknown:
        report.item("lef", False, f"no LEF for {', '.join(unknown[:5])}")
        return report.close()

    # Cells by role
    spares, ties, placed = {}, {}, {}
    strays = []
    for name, component in design.components.items():
        master = masters[component["master"]]
        if SPARE.match(name):
            spares[name] = component
        elif TIE.match(name):
            ties[name] = component
        elif name.startswith("spare_"):
            strays.append(name)
        elif master.kind.startswith("CORE") and not master.kind.startswith(("CORE WELLTAP", "CORE SPACER")) \
                and not component["master"].startswith(("FILLER", "TAPCELL", "DECAP")):
            placed[name] = component
    report.item("names", not strays, f"{len(strays)} cells named spare_ of no known kind{': ' + ', '.join(strays[:3]) if strays else ''}")

    # Count and mix
    kinds = Counter(SPARE.match(name)[2] for name in spares)
    odd = sorted(set(kinds) - set(KINDS))
    mix = ", ".join(f"{kind} {kinds[kind]}" for kind in KINDS)
    report.item("mix", not odd and all(kinds[kind] for kind in KINDS),
                f"{mix}{'; unknown kinds ' + ', '.join(odd) if odd else ''}")
    groups = {SPARE.match(name)[1] for name in spares}
    share = len(spares) / len(placed) if placed else 0.0
    report.item("count", share >= SHARE_MIN,
                f"{len(spares)} spare cells in {len(groups)} groups, {100 * share:.2f}% of {len(placed)} placed cells "
                f"(at least {100 * SHARE_MIN:.0f}%), and {len(ties)} tie cells")

    # Every placed cell near a spare
    points = [centre(component, masters[component["master"]]) for component in spares.values()]
    bins = {}
    for x, y in points:
        bins.setdefault((int(x // REACH_UM), int(y // REACH_UM)), []).append((x, y))
    worst, worst_name = 0.0, ""
    for name, component in placed.items():
        x, y = centre(component, masters[component["master"]])
        best = math.inf
        for i in (-1, 0, 1):
            for j in (-1, 0, 1):
                for px, py in bins.get((int(x // REACH_UM) + i, int(y // REACH_UM) + j), []):
                    best = min(best, math.hypot(px - x, py - y))
        if best > worst:
            worst, worst_name = best, name
    report.item("reach", bool(points) and worst <= REACH_UM,
                f"farthest placed cell {worst:.1f} um from a spare ({worst_name}), at most {REACH_UM:g} um")

    # Inputs tied low, outputs open, flops clocked
    net_of, driver = {}, {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            net_of[instance, pin] = net
            if instance in ties and pin in ("L", "H"):
                driver[net] = instance
    loose, bad_clock, used = [], [], []
    for name, component in spares.items():
        master = masters[component["master"]]
        kind = SPARE.match(name)[2]
        signal = {pin: info for pin, info in master.pins.items() if info["use"] not in ("POWER", "GROUND")}
        if any(info["direction"] == "OUTPUT" and net_of.get((name, pin)) for pin, info in signal.items()):
            used.append(name)
            continue
        for pin, info in signal.items():
            net = net_of.get((name, pin))
            if info["direction"] == "OUTPUT":
                continue
            if kind == "dff" and pin == "CLK":
                if net is None:
                    bad_clock.append(name)
            elif net not in driver:
                loose.append(f"{name}/{pin}")
    report.item("ties", not loose,
                f"{len(loose)} inputs of unused spares not on a spare tie cell{': ' + ', '.join(loose[:3]) if loose else ''}")
    report.item("outputs", len(used) == arguments.used,
                f"{len(used)} spares drive a net, {arguments.used} expected{': ' + ', '.join(sorted(used)[:4]) if used else ''}")
    report.item("clock", not bad_clock, f"{len(bad_clock)} spare flops without a clock")
    tied = [f"{load}/{pin}" for net, instance in driver.items() for load, pin in design.nets[net]
            if not SPARE.match(load) and load != instance]
    report.item("tie_nets", len(tied) == arguments.tied,
                f"{len(tied)} pins of the logic on spare tie nets, {arguments.tied} expected"
                f"{': ' + ', '.join(tied[:3]) if tied else ''}")
    return report.close()


if __name__ == "__main__":
    sys.exit(0 if main() else 1)
