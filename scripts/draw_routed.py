#!/usr/bin/env python3
"""Pictures of a routed Larimar-UMH: the layout and its wire density."""

import argparse
import sys

import klayout.db as kdb
import klayout.lay as klay

METALS = (("M2", 20, 0x3060c0), ("M3", 30, 0x30a040), ("M4", 40, 0xc08020),
          ("M5", 50, 0xa040a0), ("M6", 60, 0x20a0a0), ("M7", 70, 0xc03030))
TILE = 10.0


def save(layout, styles, path, width, height):
    view = klay.LayoutView()
    index = view.show_layout(layout, False)
    for layer, fill, pattern in styles:
        node = klay.LayerPropertiesNode()
        node.source = "%d/0@%d" % (layer, index + 1)
        node.fill_color = fill
        node.frame_color = fill
        node.dither_pattern = pattern
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.zoom_fit()
    view.save_image(path, width, height)
    print("Wrote %s" % path, flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--layout", required=True)
    parser.add_argument("--density", required=True)
    arguments = parser.parse_args()

    print("Reading %s" % arguments.gds, flush=True)
    layout = kdb.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    if top is None:
        print("DRAW FAIL no top cell", flush=True)
        return 1

    # Measure the metal area of M2 to M7 in each tile
    box = top.dbbox()
    columns = int(box.width() / TILE) + 1
    rows = int(box.height() / TILE) + 1
    density = kdb.Layout()
    density.dbu = 0.001
    cell = density.create_cell("density")
    bins = [density.layer(100 + step, 0) for step in range(5)]
    area = [[0.0] * rows for _ in range(columns)]
    for _, layer, _ in METALS:
        index = layout.find_layer(layer, 0)
        if index is None:
            print("DRAW FAIL layer %d/0 is missing" % layer, flush=True)
            return 1
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            shape = shapes.shape().dbbox().transformed(shapes.dtrans())
            for column in range(max(0, int((shape.left - box.left) / TILE)), min(columns, int((shape.right - box.left) / TILE) + 1)):
                for row in range(max(0, int((shape.bottom - box.bottom) / TILE)), min(rows, int((shape.top - box.bottom) / TILE) + 1)):
                    tile = kdb.DBox(box.left + column * TILE, box.bottom + row * TILE,
                                    box.left + (column + 1) * TILE, box.bottom + (row + 1) * TILE)
                    overlap = tile & shape
                    if not overlap.empty():
                        area[column][row] += overlap.area()
            shapes.next()
    worst = 0.0
    counts = [0] * 5
    tile_area = TILE * TILE * len(METALS)
    for column in range(columns):
        for row in range(rows):
            tile = kdb.DBox(box.left + column * TILE, box.bottom + row * TILE,
                            box.left + (column + 1) * TILE, box.bottom + (row + 1) * TILE)
            share = area[column][row] / tile_area
            worst = max(worst, share)
            step = min(4, int(share / 0.1))
            counts[step] += 1
            cell.shapes(bins[step]).insert(tile)
    print("Metal share of M2 to M7 per %.0f um tile: worst %.1f%%" % (TILE, 100 * worst), flush=True)
    for step, count in enumerate(counts):
        print("  %2d%% to %s: %d tiles" % (10 * step, "%d%%" % (10 * step + 10) if step < 4 else "100%", count), flush=True)
    colours = (0xe8f0ff, 0xa8c8f0, 0x60a060, 0xe0a030, 0xd03020)
    save(density, [(100 + step, colours[step], 0) for step in range(5)], arguments.density, 800, 700)

    # Draw the signal metals over the cell outlines last
    # The view takes the layout over and frees it when it closes.
    styles = [(layer, colour, 1) for _, layer, colour in METALS]
    save(layout, styles, arguments.layout, 1000, 880)
    return 0


if __name__ == "__main__":
    sys.exit(main())
