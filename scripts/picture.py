"""Picture of a placed level: python3 picture.py DEF PNG WIDTH LEF..."""

import os
import sys

import klayout.db as db
import klayout.lay as lay

shown = {
    "OUTLINE": "#404040",
    "PLACEMENT_BLK": "#c0c0c0",
    "Metal1": "#6a8fd8",
    "Metal4": "#d89a3a",
    "TopMetal1": "#c03030",
}

def main():
    def_file, png, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
    options = db.LoadLayoutOptions()
    # LEF paths would otherwise count from the DEF's folder
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in sys.argv[4:]]
    options.lefdef_config.produce_labels = False
    options.lefdef_config.produce_lef_labels = False
    options.lefdef_config.macro_resolution_mode = 1
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("text-visible", "false")
    view.set_config("grid-visible", "false")
    view.load_layout(def_file, options, True)
    view.max_hier()
    layers = view.begin_layers()
    while not layers.at_end():
        properties = layers.current()
        label = properties.source.split(" ")[0]
        properties.visible = label in shown
        if label in shown:
            properties.fill_color = int(shown[label][1:], 16)
            properties.frame_color = int(shown[label][1:], 16)
            properties.dither_pattern = 1 if label == "Metal1" else 5
        view.set_layer_properties(layers, properties)
        layers.next()
    box = view.cellview(0).cell.dbbox()
    view.zoom_box(box)
    height = max(1, int(width * box.height() / box.width()))
    view.save_image(png, width, height)

if __name__ == "__main__":
    main()
