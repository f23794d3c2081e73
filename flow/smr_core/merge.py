# smr_core GDS merge, each cell once

import re
import struct
import sys

import pya

# Run by klayout with -rd: the routed DEF (in_def), the technology file that
# names the LEFs (tech_file), its layer map (layer_map), the GDS files of the
# cells and SRAMs in order of precedence (in_files), the top cell's name
# (design_name), the SRAMs (macros), a pattern of the cells that may stay
# empty (allow_empty) and the output (out_file). With check_only=1 it only
# checks a merged file (out_file) against the SRAMs' own files.
gds_files = in_files.split()
macro_names = macros.split()
allowed_empty = re.compile(allow_empty)


def note(text):
    print(f"merge: {text}", flush=True)


errors = 0
if check_only != "1":
    # read the routed DEF, with every cell as an empty place-holder
    technology = pya.Technology()
    technology.load(tech_file)
    options = technology.load_layout_options
    options.lefdef_config.map_file = layer_map
    layout = pya.Layout()
    layout.read(in_def, options)
    top = layout.cell(design_name)
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    wanted = {cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index()}
    note(f"read {in_def}, {len(wanted)} cells wanted")

    # Fill each cell from the first GDS file that holds it, and skip its later
    # copies. The SRAM files share about 80 sub-cells, and reading them one over
    # the other adds every shape of such a cell once for each file.
    source_of = {}
    for path in gds_files:
        source = pya.Layout()
        source.read(path)
        if abs(source.dbu - layout.dbu) > 1e-9:
            sys.exit(f"merge: ERROR {path} has a grid of {source.dbu} um, the DEF {layout.dbu} um")
        taken = 0
        for index in source.each_cell_bottom_up():
            cell = source.cell(index)
            if cell.name in source_of:
                continue
            target = layout.cell(cell.name) or layout.create_cell(cell.name)
            for layer in source.layer_indexes():
                shapes = cell.shapes(layer)
                if not shapes.is_empty():
                    target.shapes(layout.layer(source.get_info(layer))).insert(shapes)
            for instance in cell.each_inst():
                array = instance.cell_inst.dup()
                array.cell_index = layout.cell(source.cell(instance.cell_index).name).cell_index()
                target.insert(array)
            source_of[cell.name] = path
            taken += 1
        note(f"{path}: {taken} cells taken, {source.cells() - taken} already there")

    # every wanted cell filled, unless it may stay empty
    for name in sorted(wanted):
        if name not in source_of and not name.startswith("VIA_"):
            note(f"ERROR no GDS holds {name}")
            errors += 1
    for cell in layout.each_cell():
        if cell.is_empty() and not allowed_empty.fullmatch(cell.name) and cell.name != design_name:
            note(f"ERROR {cell.name} is empty")
            errors += 1

    # write the top cell's tree alone
    output = pya.Layout()
    output.dbu = layout.dbu
    output.create_cell(design_name).copy_tree(top)
    output.write(out_file)
    note(f"written {out_file}, {output.cells()} cells")


# Count the structure names in the written file itself, since a reader joins
# structures of one name and would hide a second copy.
def structure_names(path):
    names = []
    with open(path, "rb") as handle:
        data = handle.read()
    position = 0
    while position + 4 <= len(data):
        length, record = struct.unpack(">HH", data[position:position + 4])
        if length < 4:
            break
        if record == 0x0606:
            names.append(data[position + 4:position + length].rstrip(b"\0").decode())
        position += length
    return names


names = structure_names(out_file)
repeated = sorted({name for name in names if names.count(name) > 1})
note(f"{len(names)} structures, {len(repeated)} names written more than once")
for name in repeated:
    note(f"ERROR {name} is written {names.count(name)} times")
errors += len(repeated)

# Compare each SRAM, flat, with its own file on every drawn layer, shape by
# shape, so that a cell held twice shows. Their shared cells differ between
# the files only in labels, pin and text shapes and the boundary layer,
# which the first file's copy then sets.
written = pya.Layout()
written.read(out_file)
for path in gds_files:
    library = pya.Layout()
    library.read(path)
    macro = next((cell for cell in library.top_cells() if cell.name in macro_names), None)
    if macro is None:
        continue
    copy = written.cell(macro.name)
    if copy is None:
        note(f"ERROR {macro.name} is not in the written layout")
        errors += 1
        continue
    differing = []
    for layer in library.layer_indexes():
        info = library.get_info(layer)
        if info.datatype != 0 or info.layer == 63:
            continue
        # Copy the shapes into flat regions: a region that only refers to
        # its layout counts every shape of that layer in the layout.
        expected = pya.Region()
        expected.insert(macro.begin_shapes_rec(layer))
        found = pya.Region()
        found.insert(copy.begin_shapes_rec(written.layer(info)))
        if expected.count() != found.count():
            differing.append(f"{info.layer}/{info.datatype} ({found.count()} shapes for {expected.count()})")
        elif not (expected ^ found).is_empty():
            differing.append(f"{info.layer}/{info.datatype}")
    if differing:
        note(f"ERROR {macro.name} differs from {path} on {', '.join(differing)}")
        errors += 1
    else:
        note(f"{macro.name} matches {path} on every drawn layer")

if errors:
    note(f"failed with {errors} errors")
    sys.exit(1)
