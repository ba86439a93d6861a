"""Layout picture of the final GDS."""

import sys

import klayout.lay as lay


def main(gds, layer_properties, png, width):
    # Load the layout with the platform's layer colours
    print(f"reading {gds}")
    view = lay.LayoutView()
    view.load_layout(gds, True)
    view.load_layer_props(layer_properties)
    view.max_hier()
    view.zoom_fit()

    # Show the signal metals M2 to M7 and hide the rest
    # ASAP7 numbers its metals 20, 30 and so on up to 70 for M7.
    # Each gets a plain colour, darker for the upper layers that carry the
    # buses across the SRAM columns.
    colours = {20: 0xd0d8e0, 30: 0xb8d8b0, 40: 0xf0c890, 50: 0xc0a8e0, 60: 0x2a9d8f, 70: 0xc0392b}
    layer = view.begin_layers()
    while not layer.at_end():
        node = layer.current()
        node.visible = node.source_layer in colours and node.source_datatype == 0
        if node.visible:
            node.fill_color = colours[node.source_layer]
            node.frame_color = colours[node.source_layer]
            node.dither_pattern = 0
        view.set_layer_properties(layer, node)
        layer.next()

    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")

    box = view.active_cellview().cell.dbbox()
    height = int(width * box.height() / box.width())
    view.save_image(png, width, height)
    print(f"wrote {png} ({width} x {height})")


if __name__ == "__main__":
    if len(sys.argv) != 5:
        sys.exit("usage: gds_picture.py GDS LYP PNG WIDTH")
    main(sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4]))
