"""Placement picture for the README: every placed cell coloured by its unit, with a legend."""

import argparse
import json
import sys

import klayout.db as db
import klayout.lay as lay

# unit colours, in legend order
COLOURS = [
    ("macros", "#9a9a9a"),
    ("ingress", "#1f5fd1"),
    ("expansion", "#f08c00"),
    ("session", "#2e9e3e"),
    ("dispatch", "#d6338a"),
    ("lanes", "#f2d024"),
    ("egress", "#d62828"),
    ("control and register port", "#7b3fb5"),
    ("feed stages", "#19b5c4"),
    ("clock tree", "#202020"),
    ("spares", "#8c5a2b"),
    ("unassigned", "#ff00ff"),
]
LEGEND_WIDTH = 92.0
SWATCH = 6.0
TEXT_SIZE = 3.6


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cells", help="cell boxes by unit, written by scripts/size_breakdown.py --picture")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=800)
    arguments = parser.parse_args()

    with open(arguments.cells) as handle:
        picture = json.load(handle)
    unknown = set(picture["groups"]) - {name for name, _ in COLOURS}
    if unknown:
        print(f"no colour for {' '.join(sorted(unknown))}")
        return 1

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("erg")

    def box(values):
        return db.DBox(*values)

    # one layer a unit
    layers = {}
    for number, (name, _) in enumerate(COLOURS):
        layers[name] = layout.layer(number + 1, 0)
        for values in picture["groups"].get(name, []):
            top.shapes(layers[name]).insert(box(values))

    die = box(picture["die"])
    outline = layout.layer(100, 0)
    top.shapes(outline).insert(die)
    channel = layout.layer(101, 0)
    for region in picture["regions"]:
        for values in region["boxes"]:
            top.shapes(channel).insert(box(values))

    # legend east of the die, one swatch and name a row
    # The names are drawn as polygons, because the viewer draws texts in a fixed bitmap font.
    legend = layout.layer(102, 0)
    font = db.TextGenerator.default_generator()
    x = die.right + 6.0
    y = die.top - 10.0
    entries = [(name, layers[name]) for name, _ in COLOURS if picture["groups"].get(name)]
    entries.append(("feed channel, stage regions", channel))
    for name, layer in entries:
        top.shapes(layer).insert(db.DBox(x, y, x + SWATCH, y + SWATCH * 0.7))
        text = font.text(name, layout.dbu, TEXT_SIZE)
        text.move(db.DVector(x + SWATCH + 2.0, y).to_itype(layout.dbu))
        top.shapes(legend).insert(text)
        y -= 9.0

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()

    def show(layer, fill, frame, dither, width=0):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@1"
        properties.fill_color = int(fill[1:], 16)
        properties.frame_color = int(frame[1:], 16)
        properties.dither_pattern = dither
        properties.width = width
        view.insert_layer(view.end_layers(), properties)

    view.clear_layers()
    for name, colour in COLOURS:
        show(layers[name], colour, colour, 0)
    show(outline, "#ffffff", "#000000", 1, 1)
    show(channel, "#ffffff", "#000000", 1, 3)
    show(legend, "#000000", "#000000", 0)

    area = db.DBox(die.left - 2.0, die.bottom - 2.0, die.right + LEGEND_WIDTH, die.top + 2.0)
    height = round(arguments.width * area.height() / area.width())
    view.save_image_with_options(arguments.png, arguments.width, height, 0, 1, 0, area, False)
    print(f"{arguments.png}: {arguments.width} x {height} pixels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
