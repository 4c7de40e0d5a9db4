#!/usr/bin/env python3
"""Assembled GDS check"""

import argparse
import collections
import hashlib
import sys

import klayout.db as db


def signature(layout, cell):
    """The cell's own shapes by layer and its instances, each as a digest of their sorted text."""
    shapes = {}
    for layer in layout.layer_indexes():
        texts = sorted(str(shape) for shape in cell.shapes(layer).each())
        if texts:
            info = layout.get_info(layer)
            shapes[(info.layer, info.datatype)] = (len(texts), hashlib.sha1("\n".join(texts).encode()).hexdigest())
    texts = sorted(f"{instance.cell.name} {instance.cplx_trans} {instance.size()}" for instance in cell.each_inst())
    instances = (len(texts), hashlib.sha1("\n".join(texts).encode()).hexdigest())
    box = cell.bbox()
    return (box.left, box.bottom, box.right, box.top), shapes, instances


parser = argparse.ArgumentParser()
parser.add_argument("assembled")
parser.add_argument("partition_gds")
parser.add_argument("--top", default="exedra_lsh")
parser.add_argument("--partition", default="lsh_table")
parser.add_argument("--copies", type=int, default=4)
arguments = parser.parse_args()
failures = []

# Read both layouts
assembled = db.Layout()
assembled.read(arguments.assembled)
partition = db.Layout()
partition.read(arguments.partition_gds)
print(f"assembled_gds: read {arguments.assembled} ({assembled.cells()} cells)")

# Find the top cell
top_names = [cell.name for cell in assembled.top_cells()]
if top_names != [arguments.top]:
    failures.append(f"top cells are {top_names}, expected {arguments.top} alone")

# Count the partition's cell definitions
# A second copy of the partition would carry a suffixed name, such as lsh_table$1 or lsh_table_1.
definitions = [cell.name for cell in assembled.each_cell()
               if cell.name == arguments.partition or cell.name.startswith(arguments.partition + "$")
               or cell.name.startswith(arguments.partition + "_")]
print(f"assembled_gds: partition definitions {definitions}")
if definitions != [arguments.partition]:
    failures.append(f"expected exactly one definition of {arguments.partition}, found {definitions}")

# Count the references to it
cell = assembled.cell(arguments.partition)
if cell is not None:
    references = collections.Counter()
    for parent in cell.each_parent_inst():
        references[assembled.cell(parent.parent_cell_index()).name] += parent.inst().size()
    print(f"assembled_gds: {arguments.partition} referenced {dict(references)}")
    if dict(references) != {arguments.top: arguments.copies}:
        failures.append(f"expected {arguments.copies} references from {arguments.top}, found {dict(references)}")

    # Compare the cell with the partition's own GDS
    # Its own shapes and its instances are compared, which a cell from another run of the partition
    # would not match. The kit's cells below it are left out, because the merge that assembles the
    # layout adds their shapes from each GDS that it reads, so they hold every shape twice.
    own = partition.top_cell()
    if own is None or own.name != arguments.partition:
        failures.append(f"{arguments.partition_gds} has no single top cell {arguments.partition}")
    else:
        expected = signature(partition, own)
        found = signature(assembled, cell)
        print(f"assembled_gds: {arguments.partition} holds {sum(count for count, _ in found[1].values())} "
              f"shapes and {found[2][0]} instances, against {sum(count for count, _ in expected[1].values())} "
              f"and {expected[2][0]} in {arguments.partition_gds}")
        for label, want, have in zip(("bounding box", "shapes", "instances"), expected, found):
            if want != have:
                failures.append(f"{arguments.partition} differs from {arguments.partition_gds} in its {label}")

# Report
for failure in failures:
    print(f"assembled_gds: FAIL {failure}")
if failures:
    sys.exit(1)
print("assembled_gds: PASS")
