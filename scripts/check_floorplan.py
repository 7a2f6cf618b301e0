#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py    Placed level held to floorplan and scan targets
# ============================================================================

import argparse
import fnmatch
import os
import re
import subprocess
import sys
from pathlib import Path

# ============================================================================
# Targets
# ============================================================================

UTILIZATION_BAND = (45.0, 55.0)
CHANNEL_MOST_UM = 12.0
FACING_STRIP_UM = 10.0
CLOCK_PIN_CENTRE_SHARE = 0.10
LEGAL_ORIENTATIONS = {"N": "R0", "FN": "MY"}
PAGE_PIN_SPREAD_UM = 10.0
SPARE_PREFIX = "spare_"

# Pin sides: each rule is (side, patterns, low, high), the span in um along
# the edge that every pin must lie in (None for the whole edge)
TARGETS = {
    "scan_lane": {
        "kind": "partition",
        "top_layer": "M6",
        "chains": 4,
        "chain_most_flops": 1320,
        "pin_sides": [
            ("north", ["page_valid", "page_buffer", "page_data", "page_last", "dispatch_*", "cfg_*"], None, None),
            ("south", ["link_*", "done_*", "clk", "scan_*"], None, None),
        ],
    },
    "bitmap_merge": {
        "kind": "partition",
        "top_layer": "M6",
        "chains": 4,
        "chain_most_flops": 1320,
        "pin_sides": [
            ("west", ["link_*"], None, None),
            ("east", ["out_*"], None, None),
            ("south", ["clk", "scan_*"], None, None),
        ],
    },
    "zone_scan": {
        "kind": "top",
        "top_layer": "M7",
        "chains": 4,
        "chain_most_flops": 1395,
        "pin_sides": [
            ("north", ["hdr_*", "fetch_*"], 0.0, 40.0),
            ("north", ["page_*"], None, None),
            ("east", ["bmp_*"], None, None),
            ("west", ["ahb_*", "hresetn", "clk", "hclk", "rst_n", "scan_en", "test_mode"], None, None),
            ("south", ["scan_in*", "scan_out*"], None, None),
        ],
        "bitmap_pin_centre_share": 0.5,
        "south_keepout_share": 0.2,
    },
    "zone_scan_eco": {
        "kind": "top",
        "settings": "zone_scan",
        "top_layer": "M7",
        "chains": 4,
        "chain_most_flops": 1395,
        "pin_sides": [
            ("north", ["hdr_*", "fetch_*"], 0.0, 40.0),
            ("north", ["page_*"], None, None),
            ("south", ["bmp_*"], None, None),
            ("west", ["ahb_*", "hresetn", "clk", "hclk", "rst_n", "scan_en", "test_mode"], None, None),
            ("south", ["scan_in*", "scan_out*"], None, None),
        ],
        "south_keepout_share": 0.2,
        "late_change": True,
    },
}

PLATFORM_LEF = "platforms/asap7/lef"
STANDARD_LEFS = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
                 "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef"]
BLOCKS = ["scan_lane", "bitmap_merge"]


# ============================================================================
# Report
# ============================================================================

class Report:
    def __init__(self, level, pending):
        self.level = level
        self.pending = pending
        self.used = set()
        self.judged = set()
        self.counts = {"PASS": 0, "FAIL": 0, "PENDING": 0}

    def item(self, name, passed, text):
        key = f"check_floorplan/{self.level}/{name}"
        self.judged.add(key)
        status = "PASS" if passed else "FAIL"
        if not passed and key in self.pending:
            status = "PENDING"
            self.used.add(key)
        self.counts[status] += 1
        print(f"{status:8} {name:22} {text}")

    def note(self, text):
        print(f"{'NOTE':8} {text}")

    def close(self):
        for key in sorted(set(self.pending) - self.used):
            if key in self.judged:
                self.counts["FAIL"] += 1
                print(f"{'FAIL':8} {'pending':22} signoff/pending lists {key}, under which nothing fails")
        print(f"check_floorplan {self.level}: {self.counts['PASS']} items passed, {self.counts['FAIL']} failed, "
              f"{self.counts['PENDING']} pending")
        return self.counts["FAIL"] == 0


def read_pending(path):
    rows = {}
    if path.exists():
        for line in path.read_text().splitlines():
            words = line.split(None, 1)
            if words and not words[0].startswith("#") and ":" not in words[0]:
                rows[words[0]] = words[1] if len(words) > 1 else ""
    return rows


# ============================================================================
# Flow settings
# ============================================================================

SETTINGS_DUMP = r"""
set flow_dir [file dirname [lindex $argv 0]]
source [lindex $argv 0]
foreach name {die_width die_height core_margin macro_halo signal_layers clock_layers
              grid_top_layer grid_pin_layer pin_layers scan_chains} {
    if {[info exists $name]} { puts "value\t$name\t[set $name]" }
}
if {[info exists pin_regions]} {
    foreach {side patterns span} $pin_regions { puts "region\t$side\t[join $patterns { }]\t[join $span { }]" }
}
if {[info exists macro_rows]} {
    foreach {master places} $macro_rows {
        foreach place $places {
            set at {}
            foreach word [lrange $place 0 end-1] {
                lappend at [expr {[string is double -strict $word] ? [format %.2f $word] : $word}]
            }
            puts "macro\t$master\t[join $at _]\t[lindex $place end]"
        }
    }
}
"""


def read_settings(path):
    run = subprocess.run(["tclsh", "/dev/stdin", str(path)], input=SETTINGS_DUMP, text=True, capture_output=True)
    if run.returncode:
        raise RuntimeError(f"tclsh could not read {path}: {run.stderr.strip()}")
    settings = {"regions": [], "macros": []}
    for line in run.stdout.splitlines():
        kind, *fields = line.split("\t")
        if kind == "value":
            settings[fields[0]] = fields[1]
        elif kind == "region":
            settings["regions"].append(fields)
        elif kind == "macro":
            settings["macros"].append(fields)
    return settings


def layer_number(name):
    found = re.fullmatch(r"M(\d+)", name.strip())
    if not found:
        raise ValueError(f"{name} is no metal layer")
    return int(found[1])


def highest_layer(text):
    return max(layer_number(word) for word in re.split(r"[\s\-]+", text.strip()) if word)


# ============================================================================
# LEF
# ============================================================================

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = self.height = 0.0
        self.pins = {}
        self.pin_x = []


def read_lef(paths):
    masters = {}
    for path in paths:
        master, pin = None, None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = masters.setdefault(words[1], Master(words[1]))
            elif master is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == master.name:
                master, pin = None, None
            elif words[0] == "CLASS" and pin is None:
                master.kind = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                master.width, master.height = float(words[1]), float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
                master.pins[pin] = {"use": "SIGNAL", "direction": ""}
            elif pin and words[0] == "USE":
                master.pins[pin]["use"] = words[1]
            elif pin and words[0] == "DIRECTION":
                master.pins[pin]["direction"] = words[1]
            elif pin and words[0] == "RECT" and master.pins[pin]["use"] not in ("POWER", "GROUND"):
                master.pin_x.append((float(words[1]) + float(words[3])) / 2)
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


# ============================================================================
# DEF
# ============================================================================

class Design:
    def __init__(self):
        self.units = 1000
        self.die = (0, 0, 0, 0)
        self.rows = []
        self.components = {}
        self.pins = {}
        self.special = {}
        self.nets = {}
        self.routed_layers = {}


def sections(text):
    for found in re.finditer(r"^(COMPONENTS|PINS|SPECIALNETS|NETS)\s+\d+\s*;(.*?)^END \1", text, re.S | re.M):
        yield found[1], found[2]


def statements(body):
    for part in re.split(r";\s*\n", body):
        part = part.strip()
        if part.startswith("-"):
            yield part[1:].strip()


def read_def(path):
    design = Design()
    text = Path(path).read_text(errors="replace")
    design.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design.die = tuple(int(value) / design.units for value in die.groups())
    for found in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = found.groups()
        design.rows.append((int(x) / design.units, int(y) / design.units, int(count_x) * int(step_x) / design.units))
    for kind, body in sections(text):
        for statement in statements(body):
            if kind == "COMPONENTS":
                words = statement.split()
                place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
                design.components[words[0]] = {
                    "master": words[1],
                    "status": place[1] if place else "UNPLACED",
                    "x": int(place[2]) / design.units if place else None,
                    "y": int(place[3]) / design.units if place else None,
                    "orient": place[4] if place else None,
                }
            elif kind == "PINS":
                name = statement.split()[0]
                place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
                design.pins[name] = {
                    "net": (re.search(r"\+\s*NET\s+(\S+)", statement) or [None, name])[1],
                    "special": "+ SPECIAL" in statement,
                    "layers": re.findall(r"\+\s*LAYER\s+(\S+)", statement),
                    "x": int(place[2]) / design.units if place else None,
                    "y": int(place[3]) / design.units if place else None,
                }
            else:
                name = statement.split()[0]
                connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
                target = design.special if kind == "SPECIALNETS" else design.nets
                target[name] = [(instance, pin) for instance, pin in connections if not re.fullmatch(r"-?\d+", instance)]
                layers = set(re.findall(r"(?:ROUTED|FIXED|COVER|NEW)\s+(M\d+)", statement))
                if layers:
                    design.routed_layers[name] = layers
    return design


# ============================================================================
# Geometry
# ============================================================================

def footprint(component, master):
    width, height = master.width, master.height
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def core_box(design):
    if not design.rows:
        return design.die
    row_height = 0.27
    return (min(row[0] for row in design.rows), min(row[1] for row in design.rows),
            max(row[0] + row[2] for row in design.rows), max(row[1] for row in design.rows) + row_height)


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def side_of(design, x, y):
    left, bottom, right, top = design.die
    distances = {"west": x - left, "east": right - x, "south": y - bottom, "north": top - y}
    return min(distances, key=distances.get)


def matches(name, patterns):
    base = name.split("[")[0].replace("\\", "")
    return any(fnmatch.fnmatchcase(base, pattern) or fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


# ============================================================================
# Checks
# ============================================================================

def check_settings(report, target, settings):
    most = target["top_layer"]
    for name in ("signal_layers", "clock_layers", "grid_top_layer", "grid_pin_layer", "pin_layers"):
        if name not in settings:
            report.item(f"settings/{name}", False, "not set in the flow's level settings")
            continue
        highest = highest_layer(settings[name])
        report.item(f"settings/{name}", highest <= layer_number(most), f"{settings[name]} (highest at most {most})")
    chains = settings.get("scan_chains")
    report.item("settings/scan_chains", chains is not None and int(chains) == target["chains"],
                f"{chains} chains set (the plan has {target['chains']})")
    for master, place, orient in settings["macros"]:
        report.item(f"settings/macro/{place}", orient in LEGAL_ORIENTATIONS.values(), f"{master} at {place} is {orient} (R0 or MY)")


def check_utilization(report, target, design, masters):
    core = core_box(design)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for component in design.components.values():
        master = masters[component["master"]]
        if master.name in BLOCKS or master.kind.startswith("CORE SPACER"):
            continue
        used += master.width * master.height
    if target["kind"] == "top":
        core_area -= sum(masters[component["master"]].width * masters[component["master"]].height
                         for component in design.components.values() if component["master"] in BLOCKS)
    share = 100.0 * used / core_area if core_area else 0.0
    low, high = UTILIZATION_BAND
    text = f"{share:.1f}% of the core ({used:.0f} of {core_area:.0f} um2, cells, taps and macros)"
    if target["kind"] == "top":
        report.note(f"utilization of the top's own area {text.replace('the core', 'the core less the partitions')}; "
                    "the band binds partitions only")
    else:
        report.item("utilization", low <= share <= high, f"{text}, band {low:g} to {high:g}%")


def check_channels(report, target, design, masters):
    if target["kind"] != "top":
        report.note("channel widths are judged at the top, where the partitions stand")
        return
    blocks = sorted((footprint(component, masters[component["master"]]), name)
                    for name, component in design.components.items() if component["master"] in BLOCKS)
    if not blocks:
        report.item("channels", False, "no partition instance is placed")
        return
    left, bottom, right, top = design.die
    widths = {"north": top - max(box[3] for box, _ in blocks), "south": min(box[1] for box, _ in blocks) - bottom,
              "east": right - max(box[2] for box, _ in blocks)}
    for (first, first_name), (second, second_name) in zip(blocks, blocks[1:]):
        widths[f"{first_name} to {second_name}"] = second[0] - first[2]
    for name, width in widths.items():
        report.item(f"channel/{name.split()[0]}", width <= CHANNEL_MOST_UM, f"{name} {width:.2f} um (at most {CHANNEL_MOST_UM:g})")


def check_macros(report, design, masters, settings):
    core = core_box(design)
    halo = float(settings.get("macro_halo", 0.0))
    macros = {name: component for name, component in design.components.items()
              if masters[component["master"]].kind.startswith("BLOCK")}
    if not macros:
        report.item("macros", False, "no macro is placed")
        return
    boxes = {name: footprint(component, masters[component["master"]]) for name, component in macros.items()}
    cells = [(footprint(component, masters[component["master"]]), name, masters[component["master"]])
             for name, component in design.components.items()
             if name not in macros and component["x"] is not None and masters[component["master"]].kind.startswith("CORE")]
    grid = 0.001
    for name, component in sorted(macros.items()):
        master, box = masters[component["master"]], boxes[name]
        label = name.replace("\\", "")
        orient = LEGAL_ORIENTATIONS.get(component["orient"])
        if master.name not in BLOCKS:
            report.item("macro/orientation", orient is not None, f"{label} is {component['orient']} (R0 or MY)")
        inside = core[0] - grid <= box[0] and box[2] <= core[2] + grid and core[1] - grid <= box[1] and box[3] <= core[3] + grid
        on_grid = all(abs(value / grid - round(value / grid)) < 1e-6 for value in box[:2])
        crossed = [other for other in boxes if other != name and overlap(box, boxes[other])]
        report.item("macro/legal", component["status"] == "FIXED" and inside and on_grid and not crossed,
                    f"{label}: {component['status']}, {'inside' if inside else 'outside'} the core, "
                    f"{'on' if on_grid else 'off'} the grid, overlapping {len(crossed)} macros")
        kept = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        intruders = [cell for cell_box, cell, cell_master in cells
                     if "WELLTAP" not in cell_master.kind and overlap(cell_box, kept)]
        report.item("keepout/halo", not intruders, f"{label}: {len(intruders)} cells within its {halo:g} um halo")
        if orient is None or not master.pin_x or master.name in BLOCKS:
            continue
        pins_west = sum(master.pin_x) / len(master.pin_x) < master.width / 2
        pins_west = pins_west if orient == "R0" else not pins_west
        if pins_west:
            strip = (box[0] - halo - FACING_STRIP_UM, box[1], box[0] - halo, box[3])
        else:
            strip = (box[2] + halo, box[1], box[2] + halo + FACING_STRIP_UM, box[3])
        logic = sum(1 for cell_box, _, cell_master in cells if "WELLTAP" not in cell_master.kind and overlap(cell_box, strip))
        blocked = [other for other in boxes if other != name and overlap(strip, boxes[other])]
        room = strip[0] >= core[0] - grid and strip[2] <= core[2] + grid
        report.item("macro/facing", logic > 0 and not blocked and room,
                    f"{label}: pins {'west' if pins_west else 'east'}, {logic} cells within {FACING_STRIP_UM:g} um of them"
                    f"{', facing another macro' if blocked else ''}{'' if room else ', facing the core edge'}")


def check_supplies(report, design, masters):
    wildcard = {pin for connections in design.special.values() for instance, pin in connections if instance == "*"}
    explicit = {(instance, pin) for connections in design.special.values() for instance, pin in connections}
    loose = []
    for name, component in design.components.items():
        for pin, facts in masters[component["master"]].pins.items():
            if facts["use"] in ("POWER", "GROUND") and pin not in wildcard and (name, pin) not in explicit:
                loose.append(f"{name}/{pin}")
    report.item("supplies", not loose and bool(design.special),
                f"{len(loose)} supply pins on no supply net{': ' + ', '.join(loose[:3]) if loose else ''}")


def check_pins(report, target, design, masters, base=None):
    signal = {name: pin for name, pin in design.pins.items() if not pin["special"]}
    unplaced = sorted(name for name, pin in signal.items() if pin["x"] is None)
    report.item("pins/placed", not unplaced and bool(signal), f"{len(unplaced)} of {len(signal)} signal pins unplaced")
    for side, patterns, low, high in target["pin_sides"]:
        chosen = {name: pin for name, pin in signal.items() if matches(name, patterns) and pin["x"] is not None}
        along = {name: (pin["x"] if side in ("north", "south") else pin["y"]) for name, pin in chosen.items()}
        wrong = sorted(name for name, pin in chosen.items() if side_of(design, pin["x"], pin["y"]) != side
                       or low is not None and not low <= along[name] <= high)
        span = "" if low is None else f" within {low:g} to {high:g} um"
        report.item(f"pins/{side}", chosen and not wrong,
                    f"{len(chosen) - len(wrong)} of {len(chosen)} pins of {' '.join(patterns)} on the {side} edge{span}"
                    f"{': ' + ', '.join(wrong[:3]) if wrong else ''}")
    clock = signal.get("clk")
    if target["kind"] == "partition" and clock and clock["x"] is not None:
        middle = (design.die[0] + design.die[2]) / 2
        slack = CLOCK_PIN_CENTRE_SHARE * (design.die[2] - design.die[0])
        report.item("pins/clock", side_of(design, clock["x"], clock["y"]) == "south" and abs(clock["x"] - middle) <= slack,
                    f"clk at x {clock['x']:.2f} um, within {slack:.1f} um of the south edge's middle ({middle:.2f})")
    if target["kind"] == "top":
        lanes = {name: footprint(component, masters[component["master"]]) for name, component in design.components.items()
                 if name in ("u_lane1", "u_lane2")}
        page = [pin["x"] for name, pin in signal.items() if matches(name, ["page_*"]) and pin["x"] is not None]
        mean = sum(page) / len(page) if page else float("nan")
        if len(lanes) == 2:
            centre = (lanes["u_lane1"][2] + lanes["u_lane2"][0]) / 2
            report.item("pins/page_centre", bool(page) and abs(mean - centre) <= PAGE_PIN_SPREAD_UM,
                        f"page_ pins centred at x {mean:.1f} um, over the gap between u_lane1 and u_lane2 at {centre:.1f}"
                        f" (within {PAGE_PIN_SPREAD_UM:g})")
        else:
            report.item("pins/page_centre", False, "u_lane1 and u_lane2 are not both placed")
        high = design.die[2]
        low = high - target["south_keepout_share"] * (design.die[2] - design.die[0])
        inside = sorted(name for name, pin in signal.items() if pin["x"] is not None
                        and side_of(design, pin["x"], pin["y"]) == "south" and low <= pin["x"] <= high)
        if target.get("late_change"):
            check_late_pins(report, design, signal, base, low, high, inside)
            return
        bitmap = [pin["y"] for name, pin in signal.items() if matches(name, ["bmp_*"]) and pin["y"] is not None]
        middle = (design.die[1] + design.die[3]) * target["bitmap_pin_centre_share"]
        mean = sum(bitmap) / len(bitmap) if bitmap else float("nan")
        report.item("pins/bitmap_centre", bool(bitmap) and abs(mean - middle) <= 0.1 * (design.die[3] - design.die[1]),
                    f"bmp_ pins centred at y {mean:.1f} um (edge middle {middle:.1f})")
        report.item("keepout/south_east", not inside,
                    f"{len(inside)} pins in the east fifth of the south edge, x {low:.1f} to {high:.1f} um"
                    f"{': ' + ', '.join(inside[:3]) if inside else ''}")


# The late change's bitmap bus on the east fifth of the south edge, in the
# base's order round the south-east corner, and every other pin where the
# base has it
def check_late_pins(report, design, signal, base, low, high, inside):
    bitmap = sorted(name for name in signal if matches(name, ["bmp_*"]))
    strays = [name for name in inside if name not in bitmap]
    away = [name for name in bitmap if name not in inside]
    report.item("pins/bitmap_south", bool(bitmap) and not away and not strays,
                f"{len(bitmap) - len(away)} of {len(bitmap)} bmp_ pins and {len(strays)} others in the east fifth "
                f"of the south edge, x {low:.1f} to {high:.1f} um{': ' + ', '.join((away + strays)[:3]) if away or strays else ''}")
    if base is None:
        report.item("pins/unmoved", False, "no base DEF given (--base), so the other pins can't be compared")
        return
    base_signal = {name: pin for name, pin in base.pins.items() if not pin["special"]}
    if set(base_signal) != set(signal):
        report.item("pins/unmoved", False, f"ports differ from the base: "
                    f"{', '.join(sorted(set(base_signal) ^ set(signal))[:3])}")
        return
    moved = sorted(name for name in signal if name not in bitmap
                   and (signal[name]["x"], signal[name]["y"], signal[name]["layers"])
                   != (base_signal[name]["x"], base_signal[name]["y"], base_signal[name]["layers"]))
    report.item("pins/unmoved", not moved, f"{len(moved)} of {len(signal) - len(bitmap)} other pins moved from the base"
                f"{': ' + ', '.join(moved[:3]) if moved else ''}")
    east_order = sorted(bitmap, key=lambda name: (-base_signal[name]["y"], name))
    south_order = sorted(bitmap, key=lambda name: (signal[name]["x"], name))
    report.item("pins/bitmap_order", east_order == south_order,
                "bmp_ pins keep the base's east edge order round the south-east corner" if east_order == south_order
                else f"bmp_ order differs from the base's, first at {next(a for a, b in zip(east_order, south_order) if a != b)}")


def check_layers(report, target, design):
    most = layer_number(target["top_layer"])
    high_pins = sorted(name for name, pin in design.pins.items() if any(layer_number(layer) > most for layer in pin["layers"]))
    report.item("layers/pins", not high_pins,
                f"{len(high_pins)} pins above {target['top_layer']}{': ' + ', '.join(high_pins[:3]) if high_pins else ''}")
    high_wires = sorted(name for name, layers in design.routed_layers.items() if any(layer_number(layer) > most for layer in layers))
    report.item("layers/wires", not high_wires,
                f"{len(high_wires)} nets with wires above {target['top_layer']}{': ' + ', '.join(high_wires[:3]) if high_wires else ''}")


def check_chains(report, target, design, masters):
    driver_of, net_of = {}, {}
    inputs = {pin["net"]: name for name, pin in design.pins.items() if name.startswith("scan_in")}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            net_of[instance, pin] = net
            if instance != "PIN" and masters[design.components[instance]["master"]].pins.get(pin, {}).get("direction") == "OUTPUT":
                driver_of[net] = (instance, pin)
    # Spare flops stay off the chains until a metal fix uses one
    spares = {name for name, component in design.components.items()
              if component["master"].startswith("SDFH") and name.startswith(SPARE_PREFIX)}
    flops = {name for name, component in design.components.items()
             if component["master"].startswith("SDFH")} - spares
    plain = sorted(name for name, component in design.components.items()
                   if re.match(r"(DFF|DHL|DLL)", component["master"]))
    report.item("scan/flops", not plain and bool(flops),
                f"{len(flops)} scan flops, {len(spares)} spare flops off the chains, "
                f"{len(plain)} flops without scan{': ' + ', '.join(plain[:3]) if plain else ''}")

    def trace(net):
        """The chain's flops from its scan output back to its scan input, and how it begins."""
        flops_on, seen = [], set()
        while True:
            if net in inputs:
                return flops_on, f"starts at {inputs[net]}"
            if net not in driver_of:
                return flops_on, f"net {net} has no driver"
            instance, pin = driver_of[net]
            master = design.components[instance]["master"]
            if instance in seen:
                return flops_on, f"loops at {instance}"
            seen.add(instance)
            if master in BLOCKS:
                return flops_on, "comes from a partition"
            if master.startswith("SDFH") and pin == "QN":
                flops_on.append(instance)
                net = net_of.get((instance, "SI"))
            elif re.match(r"(BUF|INV|HB)", master):
                net = net_of.get((instance, "A"))
            else:
                return flops_on, f"{instance} ({master}) drives it"
            if net is None:
                return flops_on, f"{instance} has an open scan input"

    chains, notes, reached = [], [], set()
    ordered = sorted(design.pins, key=lambda text: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)])
    for name in ordered:
        if not name.startswith("scan_out"):
            continue
        flops_on, start = trace(design.pins[name]["net"])
        if start == "comes from a partition":
            continue
        notes.append(f"{name}: {len(flops_on)} flops, {start}")
        if start.startswith("starts at") and flops_on:
            chains.append((name, flops_on))
            reached.update(flops_on)
    report.item("scan/chains", len(chains) == target["chains"],
                f"{len(chains)} stitched chains of the level's own flops (the plan has {target['chains']})"
                f"{'; ' + '; '.join(notes[:4]) if notes and len(chains) != target['chains'] else ''}")
    longest = max((len(flops_on) for _, flops_on in chains), default=0)
    most = target["chain_most_flops"]
    report.item("scan/length", bool(chains) and longest <= most, f"longest chain {longest} flops (at most {most})")
    missed = sorted(flops - reached)
    report.item("scan/coverage", bool(flops) and not missed,
                f"{len(missed)} of {len(flops)} scan flops on no chain{': ' + ', '.join(missed[:3]) if missed else ''}")
    first_stages = [name for name, flops_on in chains if "stage_first" in flops_on[0]]
    report.item("scan/ends", bool(chains) and not first_stages,
                f"{len(first_stages)} of {len(chains)} chains end on a synchronizer's first stage")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Holds a placed level and its flow settings to the floorplan and scan targets.")
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_file", help="placed DEF; without it only the flow's settings are judged")
    parser.add_argument("--settings", help="the flow's level settings (default flow/LEVEL.tcl)")
    parser.add_argument("--lef", action="append", default=[], help="further LEF files, such as the partitions' abstracts at the top")
    parser.add_argument("--base", help="the base revision's DEF, against which the late change's pins are compared")
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()

    level, target = arguments.level, TARGETS[arguments.level]
    report = Report(level, read_pending(Path(arguments.pending)))
    settings_path = Path(arguments.settings or f"flow/{target.get('settings', level)}.tcl")
    try:
        settings = read_settings(settings_path)
    except (OSError, RuntimeError) as error:
        report.item("settings", False, str(error))
        settings = {"regions": [], "macros": []}
    else:
        check_settings(report, target, settings)

    if not arguments.def_file:
        report.note("no placed DEF given, so utilization, channels, keep-outs, pins, macros, supplies, layers and chains were not judged")
        return report.close()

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
    unplaced = sorted(name for name, component in design.components.items() if component["x"] is None)
    report.item("placed", not unplaced, f"{len(unplaced)} of {len(design.components)} instances unplaced")

    check_utilization(report, target, design, masters)
    check_channels(report, target, design, masters)
    check_macros(report, design, masters, settings)
    check_supplies(report, design, masters)
    base = None
    if arguments.base:
        try:
            base = read_def(arguments.base)
        except (OSError, TypeError, ValueError) as error:
            report.item("def", False, f"{arguments.base} can't be read: {error}")
            return report.close()
    check_pins(report, target, design, masters, base)
    check_layers(report, target, design)
    check_chains(report, target, design, masters)
    return report.close()


if __name__ == "__main__":
    sys.exit(0 if main() else 1)
