# Layout pictures

import os
import pya

build_dir = "build/flow"
platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
technology = pya.Technology()
technology.load(os.path.join(build_dir, "klayout.lyt"))

# Render each stage named by -rd stages about 800 pixels wide, with the kit's layer colours
for stage in stages.split():
    view = pya.LayoutView()
    view.load_layout(os.path.join(build_dir, stage + ".def"), technology.load_layout_options, "", True)
    view.load_layer_props(os.path.join(platform_dir, "KLayout", "asap7.lyp"))
    view.max_hier()

    # Hide the power straps from M5 up, which would cover the cells
    layer = view.begin_layers()
    while not layer.at_end():
        if layer.current().source_layer >= 45:
            layer.current().visible = False
        layer.next()
    box = view.active_cellview().cell.dbbox()
    width = 800
    height = int(width * box.height() / box.width())
    path = os.path.join(build_dir, "reports", stage + ".png")
    view.zoom_box(box)
    view.save_image(path, width, height)
    print("Image: " + path + " " + str(width) + " x " + str(height))
