#!/usr/bin/env python3
# Strict antenna check

import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import threading
import time

try:
    import klayout.db as db
    import klayout.rdb as rdb
except ImportError as error:
    print(f"check_antenna_strict: no klayout module in {sys.executable} ({error})")
    print("ANTENNA FAIL")
    sys.exit(1)

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]

# Cumulative ratio that the deck attaches to each marker of a metal or via rule
CUMULATIVE_RATIOS = {
    "Metal1": "m1_ratio",
    "Metal2": "sum_m1_m2",
    "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
    "Via1": "sum_v1",
    "Via2": "sum_v1_v2",
    "Via3": "sum_v1_v3",
    "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1",
    "TopVia2": "sum_v1_tv2",
}

CATEGORIES = (["Ant.a", "Ant.c"]
              + [f"Ant.{rule}_{metal}" for metal in METALS for rule in ("b", "e")]
              + [f"Ant.{rule}_{via}" for via in VIAS for rule in ("d", "f")]
              + ["Ant.g", "Ant.h", "Ant.i"])

# Placements listed for a marker inside a cell that is placed more than once
PLACEMENTS_LISTED = 8


def say(message):
    print(f"check_antenna_strict: {message}", flush=True)


def stop(message):
    say(message)
    print("ANTENNA FAIL", flush=True)
    sys.exit(1)


def rewrite_deck(kit_deck, strict_deck):
    """Write the strict copy of the kit's antenna deck, failing on any rewrite that does not match."""
    folder = os.path.dirname(os.path.abspath(kit_deck))

    # The kit's deck takes a gate as protected when any diffusion is on its net, even one that only a
    # higher metal joins. The copy counts each layer's ratio as 0 only where diffusion is joined at that layer.
    rewrites = [
        ("diode flag held at 0", re.escape("area(d) > 0.16 ? 1 : 0"), lambda text: "0"),
        ("diffusion joined to each layer's nets", re.escape("{ var =>"), lambda text: '{ "d" => diode, var =>'),
        ("layer ratio 0 where diffusion is joined", re.escape("area(#{var})"),
         lambda text: f"area(d) > 0.16 ? 0 : {text}"),
        ("rule values read beside the kit's deck", r"^ *script_dir = .*$", lambda text: f"script_dir = '{folder}'"),
    ]
    with open(kit_deck, encoding="utf-8") as source:
        text = source.read()

    # Apply each rewrite exactly once
    for name, pattern, replacement in rewrites:
        rewritten, count = re.subn(pattern, lambda match: replacement(match.group(0)), text, flags=re.MULTILINE)
        if count != 1 or rewritten == text:
            stop(f"rewrite '{name}' matched {count} times in {kit_deck}, expected once")
        say(f"rewrite '{name}' applied")
        text = rewritten

    with open(strict_deck, "w", encoding="utf-8") as target:
        target.write(text)


def run_klayout(command, log_path, timeout):
    """Run KLayout with its output in a log, echo its rule steps, and return its exit status."""
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                               errors="replace", start_new_session=True)

    def copy_output():
        with open(log_path, "w", encoding="utf-8") as log:
            for line in process.stdout:
                log.write(line)
                log.flush()
                step = re.search(r" : ((Executing|Evaluating) .*)$", line)
                if step:
                    say(f"klayout: {step.group(1)}")

    reader = threading.Thread(target=copy_output)
    reader.start()
    try:
        status = process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        reader.join()
        stop(f"klayout stopped after the time-out of {timeout} s, see {log_path}")
    reader.join()
    return status


def value_text(value):
    return f"{value:.2f}" if value < 1e6 else f"{value:.4g}"


def marker_figure(report, item, category):
    """Ratio or area of a marker against its limit, as far as the report carries them."""
    tags = {}
    shape = None
    for value in item.each_value():
        if value.tag_id and value.is_float():
            tags[report.tag_name(value.tag_id)] = value.float()
        elif shape is None and value.is_polygon():
            shape = value.polygon()
        elif shape is None and value.is_box():
            shape = db.DPolygon(value.box())
        elif shape is None and value.is_edge_pair():
            shape = value.edge_pair().polygon(0)

    # Limit from the marker, else from the rule's description
    limit = tags.get("max_ratio")
    if limit is None:
        numbers = re.findall(r"(\d+(?:\.\d+)?)\D*$", category.description)
        limit = float(numbers[0]) if numbers else None
    limit_text = f", limit {limit:g}" if limit is not None else ""

    name = category.name()
    layer = name.split("_", 1)[1] if "_" in name else None
    if "ratio" in tags:
        figure = f"ratio {value_text(tags['ratio'])}{limit_text}"
    elif layer in CUMULATIVE_RATIOS and CUMULATIVE_RATIOS[layer] in tags:
        figure = f"ratio {value_text(tags[CUMULATIVE_RATIOS[layer]])}{limit_text}"
    elif name == "Ant.g" and shape is not None:
        figure = f"diode area {shape.area():.4f} um2{limit_text}"
    elif name in ("Ant.h", "Ant.i"):
        figure = "diode in the wrong well"
    else:
        figure = "ratio not in the report"
    return figure, shape


class Hierarchy:
    """Placements of a layout's cells in its top cell, read without shapes."""

    def __init__(self, gds, top):
        options = db.LoadLayoutOptions()
        options.layer_map = db.LayerMap()
        options.create_other_layers = False
        self.layout = db.Layout()
        self.layout.read(gds, options)
        self.top = self.layout.cell(top)
        self.counts = {}

    def count(self, cell):
        if cell.cell_index() == self.top.cell_index():
            return 1
        if cell.cell_index() not in self.counts:
            self.counts[cell.cell_index()] = sum(
                parent.child_inst().size() * self.count(self.layout.cell(parent.parent_cell_index()))
                for parent in cell.each_parent_inst())
        return self.counts[cell.cell_index()]

    def transformations(self, cell, limit):
        found = []

        def climb(current, trans):
            if len(found) >= limit:
                return
            if current.cell_index() == self.top.cell_index():
                found.append(trans)
                return
            for parent in current.each_parent_inst():
                for step in parent.child_inst().dcell_inst.each_cplx_trans():
                    climb(self.layout.cell(parent.parent_cell_index()), step * trans)

        climb(cell, db.DCplxTrans())
        return found


parser = argparse.ArgumentParser(description="Antenna rules with a driver or diode counted only from the layer "
                                             "that joins it")
parser.add_argument("gds")
parser.add_argument("top")
parser.add_argument("work", help="folder for the strict deck, its report and log")
parser.add_argument("threads", type=int)
parser.add_argument("--deck", help="the kit's antenna deck",
                    default=os.path.join(os.environ.get("PDK_ROOT", ""),
                                         "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"))
parser.add_argument("--timeout", type=int, default=14400, help="seconds")
arguments = parser.parse_args()

# Check the inputs
if not os.path.isfile(arguments.deck):
    stop(f"missing kit deck {arguments.deck}")
if not os.path.isfile(arguments.gds):
    stop(f"missing layout {arguments.gds}")
if arguments.threads < 1:
    stop(f"thread count {arguments.threads} is not positive")
klayout = shutil.which("klayout")
if klayout is None:
    stop("no klayout on PATH")
os.makedirs(arguments.work, exist_ok=True)

# Write the strict deck
strict_deck = os.path.join(arguments.work, "antenna_strict.drc")
say(f"writing {strict_deck} from {arguments.deck}")
rewrite_deck(arguments.deck, strict_deck)

# Run the strict deck
# A report or log left by an earlier run is removed first, so that it cannot stand in for this one.
report_path = os.path.join(arguments.work, "antenna_strict.lyrdb")
log_path = os.path.join(arguments.work, "antenna_strict.log")
for stale in (report_path, log_path):
    if os.path.exists(stale):
        os.remove(stale)
command = [klayout, "-b", "-r", strict_deck, "-rd", f"input={os.path.abspath(arguments.gds)}",
           "-rd", f"topcell={arguments.top}", "-rd", f"report={os.path.abspath(report_path)}",
           "-rd", f"threads={arguments.threads}"]
say(f"running {' '.join(command)}")
start = time.time()
status = run_klayout(command, log_path, arguments.timeout)
say(f"klayout ended with exit status {status} after {time.time() - start:.0f} s")
if status != 0:
    with open(log_path, encoding="utf-8", errors="replace") as log:
        for line in log.readlines()[-10:]:
            say(f"klayout: {line.rstrip()}")
    stop(f"klayout failed, see {log_path}")

# Make sure that the deck saw transistors
# A layout without gates, such as a GDS written without its cells' layouts, passes every antenna rule.
with open(log_path, encoding="utf-8", errors="replace") as log:
    counts = dict(re.findall(r" : (activ_drw|gatpoly_drw) has (\d+) polygons", log.read()))
for layer in ("activ_drw", "gatpoly_drw"):
    if layer not in counts:
        stop(f"no polygon count of {layer} in {log_path}")
    if int(counts[layer]) == 0:
        stop(f"no {layer} polygon in {arguments.gds}, so no transistor gate was checked")
say(f"activ_drw has {counts['activ_drw']} and gatpoly_drw {counts['gatpoly_drw']} polygons")

# Read the report
if not os.path.isfile(report_path):
    stop(f"klayout wrote no report {report_path}")
report = rdb.ReportDatabase("")
try:
    report.load(report_path)
except RuntimeError as error:
    stop(f"cannot read {report_path}: {error}")
if report.top_cell_name != arguments.top:
    stop(f"report is for top cell '{report.top_cell_name}', not {arguments.top}")
categories = {category.name(): category for category in report.each_category()}
missing = [name for name in CATEGORIES if name not in categories]
if missing:
    stop(f"report has no category {', '.join(missing)}")

# List every marker by category
markers = 0
per_category = {}
hierarchy = None
for category_name in CATEGORIES + sorted(set(categories) - set(CATEGORIES)):
    category = categories[category_name]
    items = list(report.each_item_per_category(category.rdb_id()))
    if not items:
        continue
    per_category[category_name] = len(items)
    for item in items:
        markers += 1
        figure, shape = marker_figure(report, item, category)
        if shape is None:
            say(f"{category_name} {figure}, with no shape in the report")
            continue
        center = shape.bbox().center()
        cell = report.cell_by_id(item.cell_id())
        if cell.name() == arguments.top:
            say(f"{category_name} {figure} at ({center.x:.2f}, {center.y:.2f}) um")
            continue

        # Place a marker inside a cell at each of the cell's placements
        if hierarchy is None:
            say(f"reading the cell hierarchy of {arguments.gds}")
            hierarchy = Hierarchy(arguments.gds, arguments.top)
        layout_cell = hierarchy.layout.cell(cell.name())
        where = f"in cell {cell.name()}" + (f" (variant {cell.variant()})" if cell.variant() else "")
        where += f" at ({center.x:.2f}, {center.y:.2f}) um"
        if layout_cell is None:
            say(f"{category_name} {figure} {where}, a cell not found in the layout")
            continue
        count = hierarchy.count(layout_cell)
        places = [trans * center for trans in hierarchy.transformations(layout_cell, PLACEMENTS_LISTED)]
        listed = ", ".join(f"({place.x:.2f}, {place.y:.2f})" for place in places)
        more = f" and {count - len(places)} more" if count > len(places) else ""
        say(f"{category_name} {figure} {where}, placed {count} times at {listed}{more} um")

# Verdict
if markers:
    counted = ", ".join(f"{name} {count}" for name, count in per_category.items())
    stop(f"{markers} markers in {len(per_category)} of {len(categories)} categories ({counted})")
say(f"0 markers in {len(categories)} categories: Ant.a, Ant.c, Ant.b and Ant.e on {METALS[0]} to {METALS[-1]}, "
    f"Ant.d and Ant.f on {VIAS[0]} to {VIAS[-1]}, Ant.g, Ant.h, Ant.i")
print(f"ANTENNA PASS {arguments.top}", flush=True)
