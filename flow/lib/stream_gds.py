import pya

# Variables from the command line: lyt, def_file, lefs, cell_gds, out
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
# The technology file names its LEF relative to the DEF's folder, which loses
# the vias for a DEF read from elsewhere, so the LEFs are given in full.
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
# Cells stay empty until their own GDS is merged in; the memories have none.
options.lefdef_config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

for path in cell_gds.split():
    layout.read(path)

# The cell libraries bring every cell; only those the design uses stay
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not cell.name.startswith("fakeram"):
        missing.append(cell.name)
if missing:
    raise RuntimeError("cells without layout: " + " ".join(sorted(missing)[:10]))

layout.write(out)
print("stream: wrote %s with top cell %s" % (out, top.name))
