import re
import pya

# run-time copy of the platform's technology, with absolute LEF paths and the fill layers
with open(platform_tech) as source:
    tech_text = source.read()
lef_list = "".join(f"<lef-files>{path}</lef-files>" for path in lefs.split())
tech_text = re.sub(r"<lef-files>.*?</lef-files>", lef_list, tech_text, count=1)
fill_layers = {"met1": 36, "met2": 41, "met3": 34, "met4": 51, "met5": 59}
fill_map = "".join(f";'{metal}.FILL : {number}/28'" for metal, number in fill_layers.items())
tech_text = tech_text.replace("')</layer-map>", "'" + fill_map + ")</layer-map>", 1)
with open(tech_copy, "w") as target:
    target.write(tech_text)

technology = pya.Technology()
technology.load(tech_copy)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# the kit's layouts replace the abstract views of every cell and macro
masters = {layout.cell(index).name for index in top.called_cells()}
found = set()
for path in gds.split():
    library = pya.Layout()
    library.read(path)
    for cell in library.each_cell():
        if cell.name in masters and cell.name not in found:
            target = layout.cell(cell.name)
            target.clear()
            target.copy_tree(cell)
            found.add(cell.name)
missing = sorted(name for name in masters - found if not name.startswith("VIA_") and not name.startswith(top.name))
if missing:
    raise RuntimeError("no layout for " + " ".join(missing))

# Pins are drawn on datatype 16 only, so they are copied to the drawing datatype, where the
# wires of a level above end on them.
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == 16:
        drawing = layout.layer(info.layer, 20)
        top.shapes(drawing).insert(top.shapes(index))

# The GDS carries no dates, so that a layout built again is the same file to the byte.
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(out, options)
print(f"streamed {top.name}: {len(found)} cells from the kit's layouts")
