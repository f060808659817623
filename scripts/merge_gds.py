"""Stream a routed DEF to GDS with the layouts of its cells and macros, in KLayout."""

import sys

import pya

# metal layers whose pin shapes the top cell also needs as drawing
PIN_LAYERS = (67, 68, 69, 70, 71, 72)
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20


def main():
    technology = pya.Technology()
    technology.load(tech)
    options = technology.load_layout_options
    # The technology names its LEF relative to the DEF's folder, and a DEF
    # read elsewhere would lose its vias, so the LEF files are given in full.
    options.lefdef_config.lef_files = lefs.split()
    options.lefdef_config.read_lef_with_def = False

    layout = pya.Layout()
    layout.read(in_def, options)
    top_cell = layout.cell(top)
    if top_cell is None:
        print(f"merge_gds: the DEF has no cell {top}")
        return 1

    # the abstracts from LEF make way for the cells' own layouts
    for cell in layout.each_cell():
        if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in gds.split():
        layout.read(path)

    merged = pya.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(top).copy_tree(top_cell)
    merged_top = merged.cell(top)

    errors = 0
    for cell in merged.each_cell():
        if cell.is_empty():
            print(f"merge_gds: cell {cell.name} has no layout")
            errors += 1
        elif cell.name != top and cell.parent_cells() == 0:
            print(f"merge_gds: cell {cell.name} is placed nowhere")
            errors += 1

    # The top's pins are written on the pin datatype alone, and wires that
    # meet them need the drawing too.
    copied = 0
    for layer in PIN_LAYERS:
        pin = merged.find_layer(layer, PIN_DATATYPE)
        if pin is None:
            continue
        drawing = merged.layer(layer, DRAWING_DATATYPE)
        for shape in merged_top.shapes(pin).each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                merged_top.shapes(drawing).insert(shape)
                copied += 1
    print(f"merge_gds: {copied} pin shapes copied to the drawing datatype")
    if copied == 0:
        print("merge_gds: the top cell has no pin shapes")
        errors += 1

    merged.write(out)
    print(f"merge_gds: wrote {out} with {merged.cells()} cells, {errors} errors")
    return 1 if errors else 0


sys.exit(main())
