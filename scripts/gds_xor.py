#!/usr/bin/env python3
"""XOR of two layouts, layer by layer, over the whole hierarchy of their top cells.

usage: gds_xor.py FIRST SECOND [THREADS]

Prints the XOR shape count and the text count of each layer and fails unless both layouts hold the
same cells and layers, every XOR is empty and every layer carries the same texts.
"""

import sys

import klayout.db as db


def texts(layout, top, layer):
    found = []
    for shape in top.begin_shapes_rec(layer):
        if shape.shape().is_text():
            text = shape.shape().text.transformed(shape.trans())
            found.append((text.string, text.x, text.y))
    return sorted(found)


def main(first_path, second_path, threads):
    layouts = []
    for path in (first_path, second_path):
        layout = db.Layout()
        layout.read(path)
        if len(layout.top_cells()) != 1:
            sys.exit(f"{path}: {len(layout.top_cells())} top cells")
        layouts.append(layout)
    first, second = layouts

    failures = []
    if first.dbu != second.dbu:
        failures.append(f"database units {first.dbu} and {second.dbu}")
    first_top, second_top = first.top_cell(), second.top_cell()
    if first_top.name != second_top.name:
        failures.append(f"top cells {first_top.name} and {second_top.name}")

    first_cells = {cell.name for cell in first.each_cell()}
    second_cells = {cell.name for cell in second.each_cell()}
    for name in sorted(first_cells ^ second_cells):
        failures.append(f"cell {name} only in {first_path if name in first_cells else second_path}")

    first_layers = {(info.layer, info.datatype): index for index, info in zip(first.layer_indexes(), first.layer_infos())}
    second_layers = {(info.layer, info.datatype): index for index, info in zip(second.layer_indexes(), second.layer_infos())}
    for key in sorted(set(first_layers) ^ set(second_layers)):
        failures.append(f"layer {key[0]}/{key[1]} only in {first_path if key in first_layers else second_path}")

    print(f"{'layer':>8} {'shapes':>10} {'xor':>6} {'texts':>6}")
    total = 0
    for key in sorted(set(first_layers) & set(second_layers)):
        first_region = db.Region(first_top.begin_shapes_rec(first_layers[key]))
        second_region = db.Region(second_top.begin_shapes_rec(second_layers[key]))
        first_region.merged_semantics = True
        second_region.merged_semantics = True
        first_region.threads = threads
        xor = first_region ^ second_region
        count = xor.count()
        total += count
        first_texts = texts(first, first_top, first_layers[key])
        second_texts = texts(second, second_top, second_layers[key])
        print(f"{key[0]:>5}/{key[1]:<2} {first_region.count():>10} {count:>6} {len(first_texts):>6}")
        if count:
            failures.append(f"layer {key[0]}/{key[1]}: {count} XOR shapes, first at {xor[0].bbox()}")
        if first_texts != second_texts:
            failures.append(f"layer {key[0]}/{key[1]}: texts differ ({len(first_texts)} and {len(second_texts)})")

    print(f"cells {len(first_cells)} and {len(second_cells)}, layers {len(first_layers)} and {len(second_layers)}, "
          f"XOR shapes {total}")
    for failure in failures:
        print(f"differs: {failure}")
    if failures:
        sys.exit(1)
    print("layouts equal")


if __name__ == "__main__":
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2], int(sys.argv[3]) if len(sys.argv) == 4 else 4)
