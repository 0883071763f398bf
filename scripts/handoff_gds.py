#!/usr/bin/env python3
"""Checks that a hand-off GDS has its top cell, its merged blocks and no empty cell but those allowed."""

import argparse
import re
import sys

import klayout.db as kdb


def fail(message):
    print(f"FAIL handoff gds: {message}")
    sys.exit(1)


def load(path):
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"can't read {path}: {error}")
    return layout


# A cell's own shapes by layer, its child instances and its box: equal for two copies of one layout
def signature(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = count
    box = cell.bbox()
    return {"shapes": shapes, "children": cell.child_instances(),
            "box": (box.left, box.bottom, box.right, box.top), "dbu": layout.dbu}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("top")
    parser.add_argument("--merged", action="append", default=[], metavar="CELL=GDS")
    parser.add_argument("--instances", action="append", default=[], metavar="CELL=COUNT")
    parser.add_argument("--empty", default=None, metavar="REGEX")
    arguments = parser.parse_args()

    layout = load(arguments.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.top]:
        fail(f"{arguments.gds} has top cells {tops}, expected [{arguments.top!r}]")
    top = layout.cell(arguments.top)
    if top.is_empty():
        fail(f"{arguments.top} is empty in {arguments.gds}")

    # Merged blocks
    for item in arguments.merged:
        name, _, reference_path = item.partition("=")
        cell = layout.cell(name)
        if cell is None:
            fail(f"{arguments.gds} has no cell {name}")
        if cell.is_empty():
            fail(f"{name} is empty in {arguments.gds}, so its layout was not merged")
        reference = load(reference_path)
        reference_cell = reference.cell(name)
        if reference_cell is None:
            fail(f"{reference_path} has no cell {name}")
        if signature(layout, cell) != signature(reference, reference_cell):
            fail(f"{name} in {arguments.gds} differs from {reference_path}; stream the top out again on that GDS")

    # Instances of a block in the top cell
    for item in arguments.instances:
        name, _, wanted = item.partition("=")
        cell = layout.cell(name)
        count = 0 if cell is None else sum(1 for instance in top.each_inst() if instance.cell_index == cell.cell_index())
        if count != int(wanted):
            fail(f"{arguments.top} holds {count} instances of {name}, expected {wanted}")

    # Empty cells
    allowed = re.compile(arguments.empty) if arguments.empty else None
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    refused = [name for name in empty if not (allowed and allowed.match(name))]
    if refused:
        fail(f"{len(refused)} empty cells in {arguments.gds}, among them {refused[:5]}")

    note = f", empty cells allowed: {empty}" if empty else ""
    print(f"PASS handoff gds: {arguments.gds}, top cell {arguments.top}, "
          f"merged {[item.partition('=')[0] for item in arguments.merged]}{note}")


if __name__ == "__main__":
    main()
