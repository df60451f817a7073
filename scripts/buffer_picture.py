"""Picture of the top's repair buffers, one colour a net group, with the partitions outlined."""

import argparse
import csv

import klayout.db as db
import klayout.lay as lay

COLOURS = {
    "plan broadcast to slices": 0xff2020,
    "plan beat": 0xff9900,
    "link state": 0xffee00,
    "route map unit outputs": 0x00dd00,
    "QM inputs": 0x00c0ff,
    "QM outputs": 0x3050ff,
    "load stream": 0xc040ff,
    "AHB": 0xff50c0,
    "test enables": 0xffffff,
    "link-down inputs": 0x00ffaa,
    "scan ports": 0x909090,
    "resets": 0xa06030,
    "others": 0x505050,
}
MARK = 1.2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--buffers", required=True, help="buffers.tsv of top_buffers.py")
    parser.add_argument("--cells", required=True, help="cells.tsv of top_nets.tcl")
    parser.add_argument("--die", required=True, nargs=2, type=float, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1000)
    args = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("lfe_top")
    outline = layout.layer(1, 0)
    top.shapes(outline).insert(db.DBox(0, 0, *args.die))
    with open(args.cells) as handle:
        for row in csv.reader(handle, delimiter="\t"):
            if row[2] == "block":
                top.shapes(outline).insert(db.DBox(*[float(value) for value in row[3:7]]))

    layers = {}
    for number, group in enumerate(COLOURS, start=10):
        layers[group] = layout.layer(number, 0)
    with open(args.buffers) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            x, y = float(row["x"]), float(row["y"])
            top.shapes(layers[row["group"]]).insert(db.DBox(x - MARK / 2, y - MARK / 2, x + MARK / 2, y + MARK / 2))

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    for group, layer in [("outline", outline), *layers.items()]:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@1"
        colour = 0xffffff if group == "outline" else COLOURS[group]
        properties.frame_color = colour
        properties.fill_color = 0x000000 if group == "outline" else colour
        properties.dither_pattern = 0
        properties.width = 2 if group == "outline" else 1
        properties.name = group
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(db.DBox(-2, -2, args.die[0] + 2, args.die[1] + 2))
    height = round(args.width * (args.die[1] + 4) / (args.die[0] + 4))
    view.save_image(args.png, args.width, height)


if __name__ == "__main__":
    main()
