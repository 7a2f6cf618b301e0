#!/usr/bin/env python3
# ============================================================================
# eco_cell_count.py    Cells an ECO changed against its base
# ============================================================================

import argparse
import os
import re
import sys
from pathlib import Path

KIT_LEF = "platforms/asap7/lef"
KIT_LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
            "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram7_64x256.lef", "fakeregfile_128x64.lef",
            "fakeregfile_64x64.lef"]

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);\s*$")
PLACE = re.compile(r"\+\s*(PLACED|FIXED|FIRM|COVER|LOCKED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")


class CountError(Exception):
    pass


# ============================================================================
# LEF classes
# ============================================================================

def read_classes(paths):
    classes = {}
    for path in paths:
        master = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
                classes[master] = ""
            elif master and words and words[0] == "CLASS" and not classes[master]:
                classes[master] = " ".join(words[1:]).rstrip(" ;")
            elif master and len(words) >= 2 and words[0] == "END" and words[1] == master:
                master = None
    return classes


# ============================================================================
# DEF components
# ============================================================================

def read_components(path):
    components = {}
    declared = None
    inside = False
    ended = False
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            if not inside:
                found = re.match(r"^COMPONENTS\s+(\d+)\s*;", line)
                if found:
                    declared = int(found[1])
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                ended = True
                break
            if not line.strip():
                continue
            found = COMPONENT.match(line)
            place = PLACE.search(line) if found else None
            if not found or not place:
                raise CountError(f"{path}:{number}: component line not understood: {line.strip()[:80]}")
            name, master = found[1], found[2]
            components[name] = (master, int(place[2]), int(place[3]), place[4])
    if declared is None:
        raise CountError(f"{path}: no COMPONENTS section")
    if not ended:
        raise CountError(f"{path}: COMPONENTS section has no end")
    if len(components) != declared:
        raise CountError(f"{path}: {len(components)} components read, {declared} declared")
    return components


# ============================================================================
# Count
# ============================================================================

def kind_of(master, classes):
    if master not in classes:
        raise CountError(f"no LEF gives the class of {master}")
    kind = classes[master]
    if kind.startswith("CORE SPACER"):
        return "filler"
    if kind.startswith("CORE WELLTAP"):
        return "tap"
    if kind.startswith("BLOCK"):
        return "block"
    return "cell"


def count(level, base_path, eco_path, classes, limit):
    base = read_components(base_path)
    eco = read_components(eco_path)
    base_cells = sum(1 for master, *_ in base.values() if kind_of(master, classes) == "cell")
    if base_cells == 0:
        raise CountError(f"{base_path}: no standard cell")

    figures = {"added": 0, "removed": 0, "resized": 0, "moved": 0}
    examples = {kind: [] for kind in figures}

    def note(kind, name):
        figures[kind] += 1
        if len(examples[kind]) < 3:
            examples[kind].append(name)

    for name, (master, x, y, orient) in eco.items():
        if kind_of(master, classes) == "filler":
            continue
        if name not in base:
            note("added", name)
        elif base[name][0] != master:
            note("resized", name)
        elif base[name][1:] != (x, y, orient):
            note("moved", name)
    for name, (master, *_) in base.items():
        if name not in eco and kind_of(master, classes) != "filler":
            note("removed", name)

    changed = figures["added"] + figures["resized"] + figures["moved"]
    share = 100.0 * changed / base_cells
    allowed = limit * base_cells / 100.0
    for kind, value in figures.items():
        listed = f" ({', '.join(examples[kind])}{', ...' if value > len(examples[kind]) else ''})" if value else ""
        print(f"{'':8} {level:12} {kind:8} {value:6d}{listed}")
    status = "PASS" if changed <= allowed else "FAIL"
    print(f"{status:8} {level:12} {changed} cells added, resized or moved, {share:.2f}% of the base's "
          f"{base_cells} cells (limit {limit:g}%, {int(allowed)} cells); {figures['removed']} removed")
    return status == "PASS"


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Counts the cells that an ECO added, resized and moved against its base.")
    parser.add_argument("levels", nargs="+", metavar="LEVEL BASE.def ECO.def",
                        help="one or more groups of a level's name, its base DEF and its ECO DEF")
    parser.add_argument("--limit", type=float, required=True, help="percent of the base's cells")
    parser.add_argument("--lef", action="append", default=[], help="further LEF files, such as the partitions' abstracts")
    arguments = parser.parse_args()
    if len(arguments.levels) % 3:
        parser.error("levels come in groups of three: LEVEL BASE.def ECO.def")

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        print("FAIL     FLOW_HOME is not set, so the kit's LEF can't be read")
        return False
    lefs = [Path(flow_home) / KIT_LEF / name for name in KIT_LEFS] + [Path(path) for path in arguments.lef]
    missing = [str(path) for path in lefs if not path.exists()]
    if missing:
        print(f"FAIL     missing LEF: {', '.join(missing)}")
        return False
    classes = read_classes(lefs)

    passed = True
    groups = arguments.levels
    for index in range(0, len(groups), 3):
        level, base_path, eco_path = groups[index:index + 3]
        try:
            passed = count(level, base_path, eco_path, classes, arguments.limit) and passed
        except (OSError, CountError) as error:
            print(f"FAIL     {level:12} {error}")
            passed = False
    return passed


if __name__ == "__main__":
    sys.exit(0 if main() else 1)
