#!/usr/bin/env python3
# ============================================================================
# handoff_gds.py
# Top GDS with its slices, merge and check
# ============================================================================
"""usage: handoff_gds.py merge TOP_GDS SLICE_GDS OUT_GDS
       handoff_gds.py check TOP_GDS SLICE_GDS
       handoff_gds.py self-test TOP_GDS SLICE_GDS WORK_DIR

Run with $PYTHON_EXE, which has the klayout module."""

import collections
import os
import re
import sys

import klayout.db as db

TOP = "emp_top"
SLICE = "emp_slice"
SLICE_COUNT = 4

# The kit has no layout for the SRAM and the register file
ALLOWED_EMPTY = re.compile(r"fake(ram|regfile)_")

DIFF_EVENTS = [
    "on_dbu_differs", "on_cell_in_a_only", "on_cell_in_b_only", "on_cell_name_differs",
    "on_bbox_differs", "on_layer_in_a_only", "on_layer_in_b_only", "on_layer_name_differs",
    "on_instance_in_a_only", "on_instance_in_b_only", "on_polygon_in_a_only", "on_polygon_in_b_only",
    "on_box_in_a_only", "on_box_in_b_only", "on_path_in_a_only", "on_path_in_b_only",
    "on_edge_in_a_only", "on_edge_in_b_only", "on_text_in_a_only", "on_text_in_b_only",
]


def fail(message):
    print(f"gds: FAIL {message}")
    sys.exit(1)


def read(path):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    layout = db.Layout()
    layout.read(path)
    return layout


def hierarchy(layout, cell):
    return [cell.name] + [layout.cell(index).name for index in cell.called_cells()]


def content(layout, cell):
    """Shapes by layer and child instances of one cell, as counted sets."""
    shapes = {}
    for layer in layout.layer_indexes():
        found = collections.Counter(str(shape) for shape in cell.shapes(layer).each())
        if found:
            shapes[str(layout.get_info(layer))] = found
    instances = collections.Counter(
        (layout.cell(instance.cell_index).name, str(instance.dcplx_trans), instance.na, instance.nb,
         str(instance.a), str(instance.b))
        for instance in cell.each_inst())
    return shapes, instances


# ----------------------------------------------------------------------------
# Merge
# ----------------------------------------------------------------------------
def merge(top_path, slice_path, out_path):
    top = read(top_path)
    piece = read(slice_path)
    slice_cell = piece.cell(SLICE)
    if slice_cell is None:
        fail(f"{slice_path} has no cell {SLICE}")

    # The flow's GDS writer reads the slice's GDS into the kit's cells of the
    # same name and adds their shapes, so a cell under the slice can hold every
    # shape twice. Such a cell is replaced by the slice's own. Any other
    # difference stops the merge, because it would change the layout.
    equal = []
    doubled = []
    for name in hierarchy(piece, slice_cell):
        cell = top.cell(name)
        if cell is None or cell.is_empty():
            continue
        shapes, instances = content(top, cell)
        own_shapes, own_instances = content(piece, piece.cell(name))
        if (shapes, instances) == (own_shapes, own_instances):
            equal.append(name)
        elif (instances == own_instances and shapes.keys() == own_shapes.keys()
              and all(shapes[layer] == own_shapes[layer] + own_shapes[layer] for layer in shapes)):
            doubled.append(name)
        else:
            fail(f"cell {name} differs between {top_path} and {slice_path} other than by doubled shapes")

    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    top.read(slice_path, options)
    top.write(out_path)
    print(f"gds: merged {slice_path} into {top_path}: {len(equal)} cells equal, {len(doubled)} cells held "
          f"every shape twice and were replaced by the slice's own")
    if doubled:
        print(f"gds: doubled cells: {' '.join(sorted(doubled)[:8])}{' ...' if len(doubled) > 8 else ''}")


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
def problems(top, piece):
    """Every way in which the top's layout is not complete or its slice cell
    is not the slice's own."""
    found = []
    tops = [cell.name for cell in top.top_cells()]
    if tops != [TOP]:
        found.append(f"top cells are {tops}, expected [{TOP}]")
        return found
    top_cell = top.cell(TOP)

    # Slice cell and its placements
    slice_cell = top.cell(SLICE)
    if slice_cell is None or slice_cell.is_empty():
        found.append(f"cell {SLICE} is missing or empty in the top")
        return found
    placed = sum(instance.size() for instance in top_cell.each_inst() if instance.cell_index == slice_cell.cell_index())
    if placed != SLICE_COUNT:
        found.append(f"{placed} placements of {SLICE} in {TOP}, expected {SLICE_COUNT}")

    # Every cell has its layout, apart from the macros that have none in the kit
    empty = [name for name in hierarchy(top, top_cell) if top.cell(name).is_empty()]
    allowed = sorted(name for name in empty if ALLOWED_EMPTY.match(name))
    found += [f"cell {name} is empty" for name in empty if name not in allowed]
    print(f"gds: cells without layout in the kit, left empty: {' '.join(allowed)}")

    # LayoutDiff of the slice's hierarchy against the slice's own GDS. It needs
    # the same layers on both sides, and it reports shapes only in verbose mode.
    reference = piece.cell(SLICE)
    if reference is None:
        found.append(f"the slice's GDS has no cell {SLICE}")
        return found
    for layout, other in ((top, piece), (piece, top)):
        for layer in layout.layer_indexes():
            other.layer(layout.get_info(layer))
    diff = db.LayoutDiff()
    where = {"cell": "", "layer": ""}
    counts = collections.Counter()
    diff.on_begin_cell(lambda a, b: where.update(cell=(a or b).name))
    diff.on_begin_layer(lambda info, a, b: where.update(layer=str(info)))
    for event in DIFF_EVENTS:
        kind = event[3:]
        getattr(diff, event)(lambda *args, kind=kind: counts.update([(where["cell"], where["layer"], kind)]))
    if not diff.compare(slice_cell, reference, db.LayoutDiff.Verbose):
        total = sum(counts.values())
        found.append(f"{SLICE} in the top differs from the slice's GDS: {total} differences "
                     f"in {len({cell for cell, _, _ in counts})} cells")
        for (cell, layer, kind), count in counts.most_common(8):
            found.append(f"  {cell} {layer}: {count} {kind}")
        if total == 0:
            found.append("  LayoutDiff found a difference that it did not itemize")
    return found


def verdict(found, label):
    for line in found:
        print(f"gds: {line}")
    print(f"gds: {'FAIL' if found else 'PASS'} {label}")
    return not found


def check(top_path, slice_path):
    top = read(top_path)
    piece = read(slice_path)
    return verdict(problems(top, piece), f"{SLICE} in {top_path} against {slice_path}")


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
def self_test(top_path, slice_path, work):
    os.makedirs(work, exist_ok=True)
    top = read(top_path)
    piece = read(slice_path)
    results = [verdict(problems(top, piece), "good input")]

    # One shape of the slice's own cell moved by 0.1 um
    bad = read(slice_path)
    cell = bad.cell(SLICE)
    layer = next(layer for layer in bad.layer_indexes() if not cell.shapes(layer).is_empty())
    shape = next(iter(cell.shapes(layer).each()))
    print(f"gds: self-test moves {shape} on {bad.get_info(layer)} by 0.1 um")
    shape.transform(db.Trans(db.Vector(round(0.1 / bad.dbu), 0)))
    moved_path = os.path.join(work, f"{SLICE}_moved.gds")
    bad.write(moved_path)
    results.append(not verdict(problems(top, read(moved_path)), f"moved shape ({moved_path}), failure expected"))

    # The slice cell missing from the top
    top.cell(SLICE).name = f"{SLICE}_renamed"
    results.append(not verdict(problems(top, piece), "slice cell renamed in the top, failure expected"))

    print(f"gds: self-test {'PASS' if all(results) else 'FAIL'}")
    return all(results)


def main():
    if len(sys.argv) < 2:
        fail(__doc__)
    command, paths = sys.argv[1], sys.argv[2:]
    if command == "merge" and len(paths) == 3:
        merge(*paths)
        ok = True
    elif command == "check" and len(paths) == 2:
        ok = check(*paths)
    elif command == "self-test" and len(paths) == 3:
        ok = self_test(*paths)
    else:
        fail(__doc__)
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
