"""Picture of a placed level: python3 picture.py DEF PNG WIDTH LEF..."""

import os
import sys

import klayout.db as db
import klayout.lay as lay

# Fill and frame of each kind of object, drawn in this order
styles = {
    "die": ("#202020", "#202020"),
    "block": ("#d8d8d8", "#606060"),
    "memory": ("#e8a33d", "#9a6412"),
    "cell": ("#34495e", "#34495e"),
}


# Kit cells by name; anything else as large as a memory is a hardened block,
# and the rest (the grid's vias) is not drawn
def kind_of(cell):
    if cell.name.startswith("sg13g2_"):
        return None if cell.name.startswith(("sg13g2_fill", "sg13g2_decap")) else "cell"
    if cell.name.startswith("RM_"):
        return "memory"
    box = cell.dbbox()
    return "block" if min(box.width(), box.height()) > 100.0 else None


def main():
    def_file, png, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
    options = db.LoadLayoutOptions()
    # LEF paths would otherwise count from the DEF's folder
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in sys.argv[4:]]
    options.lefdef_config.macro_resolution_mode = 1
    placed = db.Layout()
    placed.read(def_file, options)
    top = placed.top_cell()

    # One box for each instance, by kind, in a layout of its own
    picture = db.Layout()
    picture.dbu = placed.dbu
    drawing = picture.create_cell(top.name)
    layers = {kind: picture.layer(index, 0) for index, kind in enumerate(styles)}
    frame = db.Region(top.bbox()) - db.Region(top.bbox().enlarged(-round(3.0 / placed.dbu)))
    drawing.shapes(layers["die"]).insert(frame)
    counts = dict.fromkeys(styles, 0)
    for instance in top.each_inst():
        kind = kind_of(instance.cell)
        if kind:
            drawing.shapes(layers[kind]).insert(instance.bbox())
            counts[kind] += 1

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(picture, False)
    for index, (kind, (fill, frame)) in enumerate(styles.items()):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{index}/0@1"
        properties.frame_color = int(frame[1:], 16)
        properties.fill_color = int(fill[1:], 16)
        properties.dither_pattern = 0
        properties.width = 2 if kind in ("die", "block") else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    box = drawing.dbbox()
    view.zoom_box(box.enlarged(box.width() * 0.01, box.height() * 0.01))
    height = max(1, int(width * box.height() / box.width()))
    view.save_image(png, width, height)
    print(f"picture: {top.name}, {counts['block']} blocks, {counts['memory']} memories, {counts['cell']} cells")


if __name__ == "__main__":
    main()
