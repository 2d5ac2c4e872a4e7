#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the layout of every cell merged in, then check the result against the DEF."""

import argparse
import collections
import os
import re
import sys
import tempfile
import time

import klayout.db as db

VIA_PREFIX = "VIA_"
PIN_DATATYPE = 251
OUTLINE = (235, 0)


def fail(message):
    print(f"merge_gds: {message}", file=sys.stderr)
    sys.exit(1)


def section(text, name):
    start = re.search(rf"^\s*{name}\s+\d+\s*;", text, re.M)
    if not start:
        return ""
    end = re.compile(rf"^\s*END\s+{name}\b", re.M).search(text, start.end())
    return text[start.end():end.start() if end else len(text)]


def read_def(path):
    """The figures of the DEF that the GDS must repeat."""
    with open(path) as file:
        text = file.read()

    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M).group(1)
    units = int(re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M).group(1))
    die_text = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M | re.S).group(1)
    points = [tuple(map(int, point)) for point in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die_text)]
    die = db.Box(*points[0], *points[1]) if len(points) == 2 else db.Polygon([db.Point(*point) for point in points]).bbox()

    masters = collections.Counter(re.findall(r"^\s*-\s+\S+\s+(\S+)", section(text, "COMPONENTS"), re.M))

    pins = {}
    for entry in section(text, "PINS").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if match:
            pins[match.group(1).replace("\\", "")] = match.group(2).replace("\\", "")

    return design, units, die, masters, pins, text


def read_lefs(paths):
    """Each macro's box in um, from its SIZE and ORIGIN."""
    boxes = {}
    for path in paths:
        with open(path) as file:
            text = file.read()
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
            origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
            x, y = map(float, origin.groups()) if origin else (0.0, 0.0)
            if size:
                boxes[name] = db.DBox(-x, -y, float(size.group(1)) - x, float(size.group(2)) - y)
    return boxes


def count_def_vias(text):
    """Via placements in the routed nets, by the DEF's grammar: a via name follows a point, and DO n BY m repeats it.
    A via that no LEF or VIAS section defines is counted too, so that its loss shows."""
    via = re.compile(r"\)\s+(?:MASK\s+\S+\s+)?([^\s()+;]+)(?:\s+DO\s+(\d+)\s+BY\s+(\d+))?")
    count = 0
    for name in ("SPECIALNETS", "NETS"):
        for match in via.finditer(section(text, name)):
            if match.group(1) in ("NEW", "RECT", "VIRTUAL"):
                continue
            count += int(match.group(2)) * int(match.group(3)) if match.group(2) else 1
    return count


def placements(cell):
    found = collections.Counter()
    for instance in cell.each_inst():
        trans = instance.trans
        key = (instance.cell.name, trans.rot, trans.disp.x, trans.disp.y)
        if instance.is_complex():
            key += (str(instance.cplx_trans),)
        if instance.is_regular_array():
            key += (str(instance.a), str(instance.b), instance.na, instance.nb)
        found[key] += 1
    return found


def same_cell(first, second, known=None):
    """Whether two cells, in two layouts, hold the same shapes, labels and placements, through their hierarchy."""
    known = {} if known is None else known
    key = (first.name, second.name)
    if key in known:
        return known[key]
    layers = {(info.layer, info.datatype) for cell in (first, second) for info in cell.layout().layer_infos()}
    same = placements(first) == placements(second)
    for layer, datatype in layers if same else ():
        indexes = [cell.layout().find_layer(layer, datatype) for cell in (first, second)]
        shapes = [cell.shapes(index) if index is not None else db.Shapes() for cell, index in zip((first, second), indexes)]
        texts = [sorted(str(text) for text in db.Texts(each).each()) for each in shapes]
        if texts[0] != texts[1] or not (db.Region(shapes[0]) ^ db.Region(shapes[1])).is_empty():
            same = False
            break
    for child in first.each_child_cell() if same else ():
        cell = first.layout().cell(child)
        if not same_cell(cell, second.layout().cell(cell.name), known):
            same = False
            break
    known[key] = same
    return same


def instance_counts(cell):
    counts = collections.Counter()
    for instance in cell.each_inst():
        counts[instance.cell.name] += instance.size()
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lyt", required=True, help="the kit's KLayout technology, for its layer map")
    parser.add_argument("--lef", nargs="+", action="extend", default=[], help="technology LEF first")
    parser.add_argument("--gds", nargs="+", action="extend", default=[], help="cell layouts, the first holder of a cell wins")
    parser.add_argument("--black-box", nargs="+", action="extend", default=[], help="macros that have no layout")
    args = parser.parse_args()
    start = time.time()

    # Inputs
    missing = [path for path in [args.def_file, args.lyt, *args.lef, *args.gds] if not os.path.isfile(path)]
    if missing:
        fail("missing input: " + " ".join(missing))
    if os.path.exists(args.out):
        os.remove(args.out)

    design, def_units, die, masters, pins, def_text = read_def(args.def_file)
    macro_boxes = read_lefs(args.lef)
    def_vias = count_def_vias(def_text)
    del def_text

    # Layer map and reader settings of the kit
    technology = db.Technology()
    technology.load(os.path.abspath(args.lyt))
    options = technology.load_layout_options
    config = options.lefdef_config

    # The .lyt names its LEF relative to the DEF's folder, and a LEF that is not found only drops
    # the vias with a warning. Every LEF is given here with its full path instead.
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.paths_relative_to_cwd = True
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.via_cellname_prefix = VIA_PREFIX
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_pins = True
    config.pins_suffix = ".PIN"
    config.pins_datatype = PIN_DATATYPE

    # Metal fill goes on the drawn layers, where the DRC deck reads it
    config.produce_fills = True
    config.fills_suffix = ""
    config.fills_datatype = 0
    options.lefdef_config = config

    # Routed layout, with every cell an empty placeholder
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(design)
    if top is None:
        fail(f"the DEF holds no cell {design}")
    read_time = time.time() - start

    # Cell layouts
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    source_of, libraries = {}, {}
    for path in args.gds:
        library = libraries[path] = db.Layout()
        library.read(path)
        if abs(library.dbu - layout.dbu) > 1e-9:
            fail(f"{path} has a unit of {library.dbu} um, the kit's is {layout.dbu} um")
        needed = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell() and library.has_cell(cell.name)]

        # A cell that is already drawn and differs under the same name (a DEF via of another
        # level, say) is renamed in this file, so that neither copy replaces the other.
        renamed = []
        for cell in library.each_cell():
            drawn = layout.cell(cell.name)
            if drawn is not None and not drawn.is_ghost_cell() and not same_cell(drawn, cell):
                renamed.append(cell.name)
        if renamed:
            tops = library.top_cells()
            suffix = tops[0].name if len(tops) == 1 else os.path.splitext(os.path.basename(path))[0]
            for name in renamed:
                library.rename_cell(library.cell(name).cell_index(), f"{name}_{suffix}")
            handle, copy = tempfile.mkstemp(suffix=".gds")
            os.close(handle)
            library.write(copy)
            layout.read(copy, merge)
            os.remove(copy)
            print(f"  renamed {len(renamed)} cells of {path} that differ from those drawn: {' '.join(sorted(renamed)[:5])}")
        else:
            layout.read(path, merge)
        for name in needed:
            source_of[name] = path
        print(f"  {len(needed):5d} cells from {path}")

    # Cells with no layout: black boxes are kept as empty cells, anything else fails
    unresolved = sorted(cell.name for cell in layout.each_cell() if cell.is_ghost_cell() and cell.name in masters)
    boxes = [name for name in unresolved if name in args.black_box]
    for name in boxes:
        layout.cell(name).ghost_cell = False
        print(f"  black box, no layout: {name} ({masters[name]} placed)")
    faults = [name for name in unresolved if name not in args.black_box]
    if faults:
        fail("no layout for " + ", ".join(f"{name} ({masters[name]} placed)" for name in faults))
    for name in args.black_box:
        if name in source_of:
            print(f"  {name} was named a black box but has a layout in {source_of[name]}")

    # Only the design's own tree is kept
    while True:
        unused = [cell.cell_index() for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
        if not unused:
            break
        layout.delete_cells(unused)

    save = technology.save_layout_options
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    layout.write(args.out, save)
    merge_time = time.time() - start - read_time
    del layout

    # Result read afresh and held to the DEF
    result = db.Layout()
    result.read(args.out)
    scale = round(1 / (result.dbu * def_units))
    tops = [cell.name for cell in result.top_cells()]
    gds_top = result.cell(design)
    failed = []

    def check(ok, message):
        print(f"{'PASS' if ok else 'FAIL'} {message}")
        if not ok:
            failed.append(message)

    check(tops == [design], f"top cell {design}, alone: {' '.join(tops)}")
    if gds_top is None:
        fail("no top cell in the GDS")

    placed = instance_counts(gds_top)
    cells = {name: count for name, count in placed.items() if not name.startswith(VIA_PREFIX) or name in masters}
    differing = sorted(name for name in set(masters) | set(cells) if masters[name] != cells.get(name, 0))
    check(not differing, f"cells {sum(cells.values())} of {len(cells)} masters, DEF {sum(masters.values())} of {len(masters)}"
          + (f"; differ: {' '.join(differing[:5])}" if differing else ""))

    outline = result.find_layer(*OUTLINE)
    outline_box = db.Region(gds_top.shapes(outline)).bbox() if outline is not None else db.Box()
    die_box = die * scale
    check(outline_box == die_box, f"die {die_box.to_dtype(result.dbu)} um, outline in the GDS {outline_box.to_dtype(result.dbu)} um")

    gds_vias = sum(count for name, count in placed.items() if name.startswith(VIA_PREFIX) and name not in masters)
    check(gds_vias == def_vias, f"vias {gds_vias}, DEF {def_vias}")

    labels = collections.defaultdict(list)
    pin_shapes = collections.defaultdict(db.Region)
    for index in result.layer_indexes():
        info = result.get_info(index)
        for shape in gds_top.shapes(index).each():
            if shape.is_text():
                labels[shape.text.string.replace("\\", "")].append((info.layer, shape.text.trans.disp))
            elif info.datatype == PIN_DATATYPE:
                pin_shapes[info.layer].insert(shape.polygon)
    unlabelled = []
    for pin, net in pins.items():
        spots = labels.get(pin, []) + labels.get(net, [])
        if not any(pin_shapes[layer].interacting(db.Region(db.Box(point, point).enlarged(1))).count() for layer, point in spots):
            unlabelled.append(pin)
    check(not unlabelled, f"pins {len(pins) - len(unlabelled)} of {len(pins)} with a shape on datatype {PIN_DATATYPE} and a label"
          + (f"; missing: {' '.join(unlabelled[:5])}" if unlabelled else ""))

    empty = sorted(name for name in cells if name not in args.black_box and result.cell(name).bbox().empty())
    check(not empty, "every cell but the black boxes has a layout" + (f"; empty: {' '.join(empty[:5])}" if empty else ""))

    unlike = []
    for path, library in libraries.items():
        unlike += [name for name, source in source_of.items()
                   if source == path and not same_cell(result.cell(name), library.cell(name))]
    check(not unlike, f"cells drawn as in their source, {len(source_of)} compared" + (f"; unlike: {' '.join(unlike[:5])}" if unlike else ""))

    # A hardened level's GDS carries its die outline, which must be its abstract's box
    outlined = {name: db.Region(result.cell(name).shapes(outline)).bbox().to_dtype(result.dbu)
                for name in source_of if outline is not None and not result.cell(name).shapes(outline).is_empty()}
    unfit = [f"{name} {box} um against {macro_boxes.get(name)} um in its LEF"
             for name, box in outlined.items() if box != macro_boxes.get(name)]
    check(not unfit, f"outlines of {len(outlined)} hardened cells match their LEF" + (f"; differ: {' '.join(unfit[:3])}" if unfit else ""))

    # A level placed with a stale abstract shows as overlapping partitions
    hardened = [(f"{instance.cell.name} at {instance.dcplx_trans.disp}", instance.dcplx_trans * outlined[instance.cell.name])
                for instance in gds_top.each_inst() if instance.cell.name in outlined]
    die_um = die_box.to_dtype(result.dbu)
    clashes = [name for name, box in hardened if not die_um.contains(box.p1) or not die_um.contains(box.p2)]
    clashes += [f"{first} and {second}" for index, (first, box) in enumerate(hardened) for second, other in hardened[index + 1:]
                if (box & other).area() > 0]
    check(not clashes, f"{len(hardened)} hardened instances inside the die and apart" + (f"; not: {', '.join(clashes[:3])}" if clashes else ""))

    # Figures
    shapes = collections.Counter()
    for index in result.layer_indexes():
        info = result.get_info(index)
        count = sum(cell.shapes(index).size() for cell in result.each_cell())
        if count:
            shapes[f"{info.layer}/{info.datatype}"] = count
    print(f"cells in the GDS {result.cells()}, shapes {sum(shapes.values())} in {len(shapes)} layers")
    ordered = sorted(shapes.items(), key=lambda item: tuple(map(int, item[0].split("/"))))
    print("shapes by layer: " + " ".join(f"{layer}:{count}" for layer, count in ordered))
    print(f"time: DEF {read_time:.1f} s, merge and write {merge_time:.1f} s, check {time.time() - start - read_time - merge_time:.1f} s")

    if failed:
        os.replace(args.out, args.out + ".bad")
        fail(f"{len(failed)} checks failed, the GDS is kept as {args.out}.bad")
    print(f"merge_gds: {args.out} written")


if __name__ == "__main__":
    main()
