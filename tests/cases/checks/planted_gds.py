import pya

# Run as klayout -zz -rd out_dir=FOLDER -r tests/cases/checks/planted_gds.py
for name, filled in (("top_merged", True), ("top_empty", False), ("part", True)):
    layout = pya.Layout()
    layer = layout.layer(19, 0)
    part = layout.create_cell("rbf_part")
    if filled:
        part.shapes(layer).insert(pya.Box(0, 0, 1000, 1000))
    if name.startswith("top"):
        top = layout.create_cell("kahayan_rbf")
        top.shapes(layer).insert(pya.Box(0, 0, 2000, 2000))
        top.insert(pya.CellInstArray(part.cell_index(), pya.Trans()))
    layout.write(f"{out_dir}/{name}.gds")
