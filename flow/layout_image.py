# Picture of a placed design, run by 'make place-image':
# klayout -zz -r flow/layout_image.py -rd def_file=... -rd lefs="..." -rd out=...
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_special_routing = False
options.lefdef_config.produce_routing = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
options.lefdef_config.produce_blockages = True

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()

# Cell outlines, SRAM obstructions and the M7 bands; no supply grid
shown = ("OUTLINE", "M3.OBS", "M7.BLK")
colours = {"OUTLINE": 0x3050b0, "M3.OBS": 0x808080, "M7.BLK": 0xe08020}
layout = view.active_cellview().layout()
view.clear_layers()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    name = info.name
    if name not in shown:
        continue
    props = pya.LayerPropertiesNode()
    props.source = f"{info.layer}/{info.datatype}@1"
    props.fill_color = colours[name]
    props.frame_color = colours[name]
    props.dither_pattern = {"OUTLINE": 1, "M3.OBS": 0, "M7.BLK": 9}[name]
    props.transparent = name != "M3.OBS"
    view.insert_layer(view.end_layers(), props)

view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(out, 900, 620)
