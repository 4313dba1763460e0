import collections
import sys
import time

import klayout.db as db

# LAYERS BELOW M2
# Names and numbers of the ASAP7 layer properties (asap7.lyp) and of the LEF/DEF
# map of the kit's KLayout technology, which adds V0.label on 29/0.
BELOW_M2 = [
    ("well", 1, 0),
    ("well.pin", 1, 251),
    ("fin", 2, 0),
    ("P_SUB.pin", 3, 251),
    ("Gate", 7, 0),
    ("Gate.label", 7, 2),
    ("Gate.net", 7, 3),
    ("Gate.pin", 7, 251),
    ("Dummy", 8, 0),
    ("GCut", 10, 0),
    ("Active", 11, 0),
    ("Nselect", 12, 0),
    ("Pselect", 13, 0),
    ("LIG", 16, 0),
    ("LIG.label", 16, 2),
    ("LIG.net", 16, 3),
    ("LIG.blockage", 16, 4),
    ("LIG.pin", 16, 251),
    ("LISD", 17, 0),
    ("LISD.label", 17, 2),
    ("LISD.net", 17, 3),
    ("LISD.blockage", 17, 4),
    ("LISD.pin", 17, 251),
    ("V0", 18, 0),
    ("V0.blockage", 18, 4),
    ("V0.pin", 18, 251),
    ("V0.label", 29, 0),
    ("M1", 19, 0),
    ("M1.label", 19, 2),
    ("M1.net", 19, 3),
    ("M1.blockage", 19, 4),
    ("M1.pin", 19, 251),
    ("SDT", 88, 0),
    ("SDT.blockage", 88, 4),
    ("SLVT", 97, 0),
    ("LVT", 98, 0),
    ("SRAMDRC", 99, 0),
    ("SRAMVT", 110, 0),
]

# Outlines have no place in the stack. A metal-only respin keeps every cell
# and the die where they are, so these are compared as well.
OUTLINES = [
    ("BOUNDARY", 100, 0),
    ("TEXT", 101, 0),
    ("DIEAREA", 235, 0),
    ("DieArea", 235, 5),
]

# M2 AND ABOVE
UPPER = []
for level in range(2, 10):
    for suffix, datatype in (("", 0), (".label", 2), (".net", 3), (".blockage", 4), (".pin", 251)):
        UPPER.append((f"M{level}{suffix}", 10 * level, datatype))
for level, number in enumerate((21, 25, 35, 45, 55, 65, 75, 85, 95), start=1):
    for suffix, datatype in (("", 0), (".blockage", 4), (".pin", 251)):
        UPPER.append((f"V{level}{suffix}", number, datatype))

# The GDS conversion writes the DEF's placement blockages on 31/0, a layer
# outside the kit's map that no mask uses, so it is left out.
UPPER.append(("PLACEMENT_BLK", 31, 0))


def present_layers(layout):
    found = set()
    for index in layout.layer_indexes():
        if any(not cell.shapes(index).is_empty() for cell in layout.each_cell()):
            info = layout.get_info(index)
            found.add((info.layer, info.datatype, info.name))
    return found


def placements(layout, top):
    """Flat number of placements of every cell under top."""
    count = collections.Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        if count[index] == 0:
            continue
        for inst in layout.cell(index).each_inst():
            count[inst.cell_index] += count[index] * inst.cell_inst.size()
    return count


def flat_shapes(layout, count, index):
    if index is None:
        return 0
    return sum(times * layout.cell(cell).shapes(index).size() for cell, times in count.items())


def flat_texts(layout, top, index):
    texts = collections.Counter()
    if index is None:
        return texts
    shapes = layout.begin_shapes(top, index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        texts[(text.string, text.x, text.y)] += 1
        shapes.next()
    return texts


def main():
    start = time.time()
    names = {"a": globals().get("a"), "b": globals().get("b"), "top": globals().get("top")}
    missing = [key for key, value in names.items() if not value]
    if missing:
        raise RuntimeError("give -rd a=A.gds -rd b=B.gds -rd top=CELL (missing " + " ".join(missing) + ")")
    threads = int(globals().get("threads", "2"))

    layouts = {}
    tops = {}
    for key in ("a", "b"):
        layout = db.Layout()
        layout.read(names[key])
        layouts[key] = layout
        tops[key] = layout.cell(names["top"])
    failures = []
    for key in ("a", "b"):
        if tops[key] is None:
            failures.append(f"top cell {names['top']} missing in {names[key]}")
    if failures:
        return failures

    if layouts["a"].dbu != layouts["b"].dbu:
        return [f"database units differ: {layouts['a'].dbu} against {layouts['b'].dbu}"]

    # UNLISTED LAYERS
    listed = {(number, datatype) for _, number, datatype in BELOW_M2 + OUTLINES + UPPER}
    for key in ("a", "b"):
        for number, datatype, name in sorted(present_layers(layouts[key])):
            if (number, datatype) not in listed:
                label = f"{number}/{datatype} {name}".strip()
                failures.append(f"layer {label} in {names[key]} is in no list")

    # XOR
    store = db.DeepShapeStore()
    store.threads = threads
    counts = {key: placements(layouts[key], tops[key]) for key in ("a", "b")}
    print(f"{'layer':<14} {'gds':>7} {'shapes_a':>10} {'shapes_b':>10} {'xor':>6}")
    for name, number, datatype in BELOW_M2 + OUTLINES:
        index = {key: layouts[key].find_layer(number, datatype) for key in ("a", "b")}
        shapes = {key: flat_shapes(layouts[key], counts[key], index[key]) for key in ("a", "b")}
        regions = {}
        for key in ("a", "b"):
            if index[key] is None:
                regions[key] = db.Region()
            else:
                regions[key] = db.Region(layouts[key].begin_shapes(tops[key], index[key]), store)
        difference = regions["a"] ^ regions["b"]
        polygons = 0
        if not difference.is_empty():
            polygons = difference.flatten().merged().count()

        # Labels are not polygons, so they are matched by string and position
        texts_a = flat_texts(layouts["a"], tops["a"], index["a"])
        texts_b = flat_texts(layouts["b"], tops["b"], index["b"])
        unmatched = sum(((texts_a - texts_b) + (texts_b - texts_a)).values())

        xor = polygons + unmatched
        status = "FAIL" if xor else "ok"
        print(f"{name:<14} {number:>3}/{datatype:<3} {shapes['a']:>10} {shapes['b']:>10} {xor:>6} {status}")
        if xor:
            failures.append(f"{name} {number}/{datatype}: {polygons} XOR polygons, {unmatched} labels in one file only")

    print(f"time {time.time() - start:.1f} s, {threads} threads")
    return failures


try:
    failures = main()
except Exception as error:
    failures = [f"{type(error).__name__}: {error}"]

for failure in failures:
    print(f"FAIL {failure}")
if failures:
    print(f"FAIL layer compare: {len(failures)} problems")
    sys.exit(1)
print("PASS layer compare: every layer below M2 is equal")
