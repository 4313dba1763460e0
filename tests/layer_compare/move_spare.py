import re
import sys

import klayout.db as db

ORIENTATIONS = {
    "N": db.Trans.R0,
    "S": db.Trans.R180,
    "FN": db.Trans.M90,
    "FS": db.Trans.M0,
}


def components(def_file):
    text = open(def_file).read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    placed = {}
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, x, y, orientation = match.groups()
            placed[name] = (master, int(x), int(y), orientation)
    return units, placed


def main():
    units, placed = components(def_file)
    spares = [name for name in placed if re.match(r"spare_g\d+_", name)]
    if not spares:
        raise RuntimeError("the DEF has no spare_g<N>_ components")
    spare = globals().get("spare") or spares[0]
    if spare not in placed:
        raise RuntimeError(f"{spare} is not in the DEF's components")
    master_name, x, y, orientation = placed[spare]
    if orientation not in ORIENTATIONS:
        raise RuntimeError(f"{spare} has orientation {orientation}, not a row orientation")

    layout = db.Layout()
    layout.read(gds)
    master = layout.cell(master_name)
    if master is None:
        raise RuntimeError(f"{master_name} is not in {gds}")
    boundary = layout.find_layer(100, 0)
    outline = master.bbox_per_layer(boundary) if boundary is not None else db.Box()
    if outline.empty():
        raise RuntimeError(f"{master_name} has no BOUNDARY shape")

    # DEF places the rotated outline's lower-left corner at the location
    scale = round(1.0 / (layout.dbu * units))
    rotation = db.Trans(ORIENTATIONS[orientation])
    corner = outline.transformed(rotation).p1
    expected = db.Trans(db.Vector(x * scale - corner.x, y * scale - corner.y)) * rotation

    matches = []
    for cell in layout.each_cell():
        for inst in cell.each_inst():
            if inst.cell_index == master.cell_index() and inst.size() == 1 and inst.trans == expected:
                matches.append(inst)
    if len(matches) != 1:
        raise RuntimeError(f"{len(matches)} references of {master_name} at {expected}, expected exactly 1")

    step = round(float(globals().get("dx", "0.054")) / layout.dbu)
    inst = matches[0]
    inst.transform(db.Trans(db.Vector(step, 0)))
    layout.write(out)

    drawn = []
    for index in layout.layer_indexes():
        if not layout.begin_shapes(master, index).at_end():
            info = layout.get_info(index)
            drawn.append(f"{info.layer}/{info.datatype}")
    print(f"moved {spare} ({master_name}, {orientation} at {x} {y} DEF units) from {expected} to {inst.trans}")
    print("layers " + " ".join(drawn))


try:
    main()
except Exception as error:
    print(f"FAIL move_spare: {type(error).__name__}: {error}")
    sys.exit(1)
