"""Picture of an ECO on a routed level, its new cells and the wires of its
new and changed nets drawn over the level:
python3 eco_picture.py DEF PNG WIDTH CELLS NETS LEF..."""

import os
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture import kind_of, styles  # noqa: E402

eco_styles = {
    "wire": ("#e02020", "#e02020"),
    "eco cell": ("#ff00ff", "#900090"),
}

# New cells are a few microns wide, so each gets a marker of this size
MARKER_UM = 14.0


# Names without the escapes that DEF and the database may add
def plain(name):
    return name.strip().replace("\\", "")


# The reader gives each instance its name as a property of key 1
def instance_name(layout, instance):
    if not instance.prop_id:
        return None
    values = [value for key, value in layout.properties(instance.prop_id) if key in (1, "inst")]
    return plain(values[0]) if values else None


def main():
    def_file, png, width, cells_file, nets_file = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4], sys.argv[5]
    with open(cells_file) as cells:
        new_cells = {plain(line) for line in cells if line.strip()}
    with open(nets_file) as nets:
        eco_nets = {plain(line) for line in nets if line.strip()}

    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in sys.argv[6:]]
    options.lefdef_config.macro_resolution_mode = 1
    options.lefdef_config.produce_net_names = True
    options.lefdef_config.net_property_name = "net"
    options.lefdef_config.produce_inst_names = True
    placed = db.Layout()
    placed.read(def_file, options)
    top = placed.top_cell()

    picture = db.Layout()
    picture.dbu = placed.dbu
    drawing = picture.create_cell(top.name)
    all_styles = {**styles, **eco_styles}
    layers = {kind: picture.layer(index, 0) for index, kind in enumerate(all_styles)}
    frame = db.Region(top.bbox()) - db.Region(top.bbox().enlarged(-round(3.0 / placed.dbu)))
    drawing.shapes(layers["die"]).insert(frame)

    # Released cells by kind, and the new ones as markers
    counts = dict.fromkeys(all_styles, 0)
    marker = round(MARKER_UM / 2 / placed.dbu)
    found = set()
    for instance in top.each_inst():
        name = instance_name(placed, instance)
        if name in new_cells:
            centre = instance.bbox().center()
            drawing.shapes(layers["eco cell"]).insert(db.Box(centre.x - marker, centre.y - marker, centre.x + marker, centre.y + marker))
            found.add(name)
            continue
        kind = kind_of(instance.cell)
        if kind:
            drawing.shapes(layers[kind]).insert(instance.bbox())
            counts[kind] += 1
    missing = new_cells - found
    if missing:
        sys.exit(f"eco_picture: {len(missing)} new cells not in {def_file}, such as {sorted(missing)[0]}")

    # Wires of the ECO's nets on every routing layer
    wired = set()
    for layer_index in placed.layer_indexes():
        for shape in top.shapes(layer_index).each():
            net = shape.property("net")
            if net is not None and plain(net) in eco_nets and (shape.is_path() or shape.is_box() or shape.is_polygon()):
                drawing.shapes(layers["wire"]).insert(shape.polygon)
                wired.add(plain(net))
    counts["eco cell"] = len(found)
    counts["wire"] = len(wired)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(picture, False)
    for index, (kind, (fill, frame_color)) in enumerate(all_styles.items()):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{index}/0@1"
        properties.frame_color = int(frame_color[1:], 16)
        properties.fill_color = int(fill[1:], 16)
        properties.dither_pattern = 0
        properties.width = 3 if kind in ("die", "block", "wire", "eco cell") else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    box = drawing.dbbox()
    view.zoom_box(box.enlarged(box.width() * 0.01, box.height() * 0.01))
    height = max(1, int(width * box.height() / box.width()))
    view.save_image(png, width, height)
    print(f"eco_picture: {top.name}, {counts['eco cell']} new cells, wires of {counts['wire']} of {len(eco_nets)} nets drawn")


if __name__ == "__main__":
    main()
