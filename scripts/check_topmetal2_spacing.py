#!/usr/bin/env python3
# TopMetal2 wide-line spacing check

import argparse
import os
import re
import sys
import xml.etree.ElementTree

try:
    import klayout.db as db
except ImportError as error:
    print(f"check_topmetal2_spacing: no klayout module in {sys.executable} ({error})")
    print("TOPMETAL2 FAIL")
    sys.exit(1)

# Rule TM2.bR of the kit, as the specification's Power section states it
SPACING_UM = 5.0
WIDTH_UM = 5.0
RUN_UM = 50.0

# Distance up to which the nearest wide-line neighbour is reported
SEARCH_UM = 20.0


def say(message):
    print(f"check_topmetal2_spacing: {message}", flush=True)


def stop(message):
    say(message)
    print("TOPMETAL2 FAIL", flush=True)
    sys.exit(1)


def find_layer(properties, name):
    """Return the GDS layer and datatype that the kit's layer properties give a layer name."""
    found = []
    for node in properties.iter("properties"):
        if node.findtext("name", "").strip() == name:
            match = re.match(r"^\s*(\d+)/(\d+)", node.findtext("source", ""))
            if not match:
                stop(f"cannot parse the source of {name} in the layer properties")
            found.append((int(match.group(1)), int(match.group(2))))
    if len(found) != 1:
        stop(f"the layer properties give {len(found)} entries for {name}")
    return found[0]


def run_length(pair):
    """Length over which the two edges of a pair face each other."""
    first = pair.first
    second = pair.second
    direction_x = first.p2.x - first.p1.x
    direction_y = first.p2.y - first.p1.y
    length = (direction_x ** 2 + direction_y ** 2) ** 0.5
    if length == 0:
        return 0.0

    def along(point):
        return (point.x * direction_x + point.y * direction_y) / length

    first_span = sorted((along(first.p1), along(first.p2)))
    second_span = sorted((along(second.p1), along(second.p2)))
    return max(0.0, min(first_span[1], second_span[1]) - max(first_span[0], second_span[0]))


parser = argparse.ArgumentParser(description="TopMetal2 spacing of wide lines with a long parallel run")
parser.add_argument("gds")
parser.add_argument("--top", help="top cell, needed when the file has several")
parser.add_argument("--layers", help="the kit's KLayout layer properties",
                    default=os.path.join(os.environ.get("PDK_ROOT", ""),
                                         "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
parser.add_argument("--limit", type=int, default=50, help="violations printed one by one")
arguments = parser.parse_args()

# Look up TopMetal2 and the inductor marker in the kit's layer table
# The kit's own TM2.bR check leaves out shapes under IND, so this check does the same.
if not os.path.isfile(arguments.layers):
    stop(f"missing layer properties {arguments.layers}")
try:
    properties = xml.etree.ElementTree.parse(arguments.layers).getroot()
except xml.etree.ElementTree.ParseError as error:
    stop(f"cannot parse {arguments.layers}: {error}")
metal = find_layer(properties, "TopMetal2.drawing")
inductor = find_layer(properties, "IND.drawing")
say(f"TopMetal2 is {metal[0]}/{metal[1]} and IND is {inductor[0]}/{inductor[1]} in {arguments.layers}")

# Read only those two layers
if not os.path.isfile(arguments.gds):
    stop(f"missing layout {arguments.gds}")
say(f"reading {arguments.gds}")
options = db.LoadLayoutOptions()
layer_map = db.LayerMap()
layer_map.map(db.LayerInfo(*metal), 0)
layer_map.map(db.LayerInfo(*inductor), 1)
options.layer_map = layer_map
options.create_other_layers = False
layout = db.Layout()
try:
    layout.read(arguments.gds, options)
except RuntimeError as error:
    stop(f"cannot read {arguments.gds}: {error}")

# Pick the top cell
if arguments.top:
    top = layout.cell(arguments.top)
    if top is None:
        stop(f"no cell {arguments.top} in {arguments.gds}")
else:
    tops = layout.top_cells()
    if len(tops) != 1:
        stop(f"{arguments.gds} has {len(tops)} top cells, name one with --top")
    top = tops[0]
say(f"top cell {top.name}, database unit {layout.dbu} um")

# Flatten TopMetal2 and find the wide lines
metal_index = layout.find_layer(db.LayerInfo(*metal))
inductor_index = layout.find_layer(db.LayerInfo(*inductor))
if metal_index is None:
    stop(f"no TopMetal2 layer ({metal[0]}/{metal[1]}) in {arguments.gds}")
lines = db.Region(top.begin_shapes_rec(metal_index))
lines.merge()
if lines.is_empty():
    stop(f"no TopMetal2 shape under {top.name}")
outside_inductors = lines
if inductor_index is not None:
    outside_inductors = lines - db.Region(top.begin_shapes_rec(inductor_index))


def to_dbu(microns):
    return int(round(microns / layout.dbu))


# Keep the parts of lines wider than 5 um by an opening of half the width, as the kit's rule does
half_width = to_dbu(WIDTH_UM / 2)
wide = outside_inductors.sized(-half_width).sized(half_width)
say(f"{lines.count()} TopMetal2 shapes, {wide.count()} of them with parts wider than {WIDTH_UM:g} um")

# Measure every shape against the wide lines
# The run must exceed 50 um, so the smallest projection counted is one database unit more.
min_projection = to_dbu(RUN_UM) + 1
violations = lines.separation_check(wide, to_dbu(SPACING_UM), False, db.Region.Euclidian, None,
                                    min_projection, None, False)
nearby = lines.separation_check(wide, to_dbu(SEARCH_UM), False, db.Region.Euclidian, None,
                                min_projection, None, False)

# Report each violation once and the nearest neighbour
# Two wide lines are each measured against the other, so a pair can be found in both orders.
unique = {}
for pair in violations.each():
    ends = sorted([tuple(sorted([(edge.p1.x, edge.p1.y), (edge.p2.x, edge.p2.y)]))
                   for edge in (pair.first, pair.second)])
    unique.setdefault(tuple(ends), pair)
pairs = sorted(unique.values(), key=lambda pair: (pair.distance(), pair.bbox().center().x,
                                                  pair.bbox().center().y))
for number, pair in enumerate(pairs):
    if number == arguments.limit:
        say(f"... {len(pairs) - number} more violations")
        break
    center = pair.bbox().center()
    say(f"violation at ({center.x * layout.dbu:.2f}, {center.y * layout.dbu:.2f}) um: "
        f"spacing {pair.distance() * layout.dbu:.2f} um over a run of {run_length(pair) * layout.dbu:.2f} um")
if nearby.is_empty():
    say(f"no wide line has a neighbour within {SEARCH_UM:g} um over a run of more than {RUN_UM:g} um")
else:
    closest = min(nearby.each(), key=lambda pair: pair.distance())
    center = closest.bbox().center()
    say(f"nearest wide-line neighbour with a run over {RUN_UM:g} um: {closest.distance() * layout.dbu:.2f} um "
        f"at ({center.x * layout.dbu:.2f}, {center.y * layout.dbu:.2f}) um")

if pairs:
    stop(f"violations: {len(pairs)}, where TopMetal2 is closer than {SPACING_UM:g} um to a line wider "
         f"than {WIDTH_UM:g} um over a run of more than {RUN_UM:g} um")
print(f"TOPMETAL2 PASS {top.name}", flush=True)
