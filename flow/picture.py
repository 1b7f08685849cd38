"""usage: picture.py [--size=PIXELS] OUT.png DEF LEF..."""

import sys

import klayout.db as db
import klayout.lay as lay

# frame colour, fill colour and dither pattern (1 hollow, 2 solid, 5 sparse) by layer name
STYLES = {
    "OUTLINE": (0x505050, 0xb0b0b0, 5),
    "PLACEMENT_BLK": (0xc00000, 0xff8080, 9),
    "Metal5": (0x00a0a0, 0x00c0c0, 5),
    "TopMetal1": (0xd06000, 0xf08020, 5),
    "TopMetal2": (0xa00000, 0xd04040, 5),
    "TopMetal2.PIN": (0x000000, 0x404040, 2),
}


def main():
    args = sys.argv[1:]
    size = 2000
    if args and args[0].startswith("--size="):
        size = int(args.pop(0).split("=", 1)[1])
    out, def_file, lefs = args[0], args[1], args[2:]

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE (500/0)"
    config.produce_via_geometry = False
    config.macro_resolution_mode = 1

    view = lay.LayoutView()
    view.load_layout(def_file, options, True)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    view.set_config("text-visible", "false")
    view.clear_layers()

    layout = view.cellview(0).layout()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name not in STYLES:
            continue
        frame, fill, dither = STYLES[info.name]
        props = lay.LayerPropertiesNode()
        props.source = f"{info.layer}/{info.datatype}@1"
        props.frame_color = frame
        props.fill_color = fill
        props.dither_pattern = dither
        view.insert_layer(view.end_layers(), props)

    view.zoom_fit()
    view.save_image(out, size, size)


if __name__ == "__main__":
    main()
