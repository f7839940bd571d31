# ======================================================================
# drop_image.py
# KLayout picture of a level's static IR drop from the sign-off node voltages
# ======================================================================
# Reads the VDD and VSS node voltages that 'signoff run' writes
# (ir/VDD.voltage.csv and ir/VSS.voltage.csv), bins the standard-cell nodes
# into square tiles and colours each tile by its worst drop, in percent of
# the supply. The two rails are drawn side by side over the outlines of the
# macros from the plan records of flow/plan_dump.tcl. Nodes of a hardened
# partition, which sign-off reads as one point, are listed in the legend and
# not binned.
#
# klayout -zz -r flow/drop_image.py -rd ir_dir=DIR -rd plan_file=PLAN
#         -rd image=PNG -rd width=PIXELS -rd supply=VOLTS

import csv
import os

import pya

TILE_UM = 4.0
GAP_UM = 20.0
BANDS = [(0.5, 0x2C7BB6), (1.0, 0x74ADD1), (1.6, 0xABD9E9), (2.4, 0xFDAE61),
         (3.2, 0xF46D43), (None, 0xA50026)]
PARTITIONS = ("u_parser",)

supply_v = float(supply)  # noqa: F821

# ---- plan records ----------------------------------------------------
die = None
macros = []
with open(plan_file) as plan:  # noqa: F821
    for line in plan:
        fields = line.split()
        if fields and fields[0] == "die":
            die = pya.DBox(*map(float, fields[1:5]))
        elif fields and fields[0] == "macro":
            macros.append((fields[1], pya.DBox(*map(float, fields[3:7]))))
if die is None:
    raise RuntimeError(f"{plan_file}: no die record")  # noqa: F821


# ---- node voltages ---------------------------------------------------
def read_rail(rail):
    path = os.path.join(ir_dir, f"{rail}.voltage.csv")  # noqa: F821
    tiles = {}
    points = []
    rows = 0
    with open(path) as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = (supply_v - volts if rail == "VDD" else volts) / supply_v * 100.0
            x = float(row["X location"])
            y = float(row["Y location"])
            rows += 1
            if row["Instance"].startswith(PARTITIONS):
                points.append((row["Instance"], x, y, drop))
                continue
            key = (int(x // TILE_UM), int(y // TILE_UM))
            tiles[key] = max(tiles.get(key, 0.0), drop)
    if rows == 0:
        raise RuntimeError(f"{path}: no node")
    return tiles, points


def band(drop):
    for index, (limit, _) in enumerate(BANDS):
        if limit is None or drop < limit:
            return index
    return len(BANDS) - 1


layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("DROP")
band_layers = [layout.layer(100 + index, 0) for index in range(len(BANDS))]
outline_layer = layout.layer(1, 0)
text_layer = layout.layer(2, 0)

legend = []
for offset, rail in enumerate(("VDD", "VSS")):
    tiles, points = read_rail(rail)
    shift = offset * (die.width() + GAP_UM)
    for (tx, ty), drop in tiles.items():
        box = pya.DBox(tx * TILE_UM + shift, ty * TILE_UM, (tx + 1) * TILE_UM + shift, (ty + 1) * TILE_UM)
        top.shapes(band_layers[band(drop)]).insert(box)
    top.shapes(outline_layer).insert(pya.DPath([pya.DPoint(die.left + shift, die.bottom),
                                                pya.DPoint(die.right + shift, die.bottom),
                                                pya.DPoint(die.right + shift, die.top),
                                                pya.DPoint(die.left + shift, die.top),
                                                pya.DPoint(die.left + shift, die.bottom)], 0.6))
    for name, box in macros:
        moved = box.moved(shift, 0)
        top.shapes(outline_layer).insert(pya.DPath([moved.p1, pya.DPoint(moved.right, moved.bottom), moved.p2,
                                                    pya.DPoint(moved.left, moved.top), moved.p1], 0.4))
    worst = max(tiles.values())
    top.shapes(text_layer).insert(pya.DText(f"{rail}: cells worst {worst:.2f} %",
                                            pya.DTrans(pya.DVector(die.left + shift, die.top + 6))))
    legend.append(f"{rail} cells worst {worst:.2f} %")
    for name, x, y, drop in points:
        legend.append(f"{rail} {name} node ({x:.1f}, {y:.1f}) {drop:.2f} %")
    print(f"{rail}: {len(tiles)} tiles, cells worst {worst:.2f} %, {len(points)} partition nodes")

y = -12.0
for index, (limit, _) in enumerate(BANDS):
    low = 0.0 if index == 0 else BANDS[index - 1][0]
    text = f"{low:.1f} to {limit:.1f} %" if limit is not None else f"over {low:.1f} %"
    top.shapes(band_layers[index]).insert(pya.DBox(die.left, y - 3, die.left + 6, y + 3))
    top.shapes(text_layer).insert(pya.DText(text, pya.DTrans(pya.DVector(die.left + 9, y - 3))))
    y -= 9.0
for line in legend:
    top.shapes(text_layer).insert(pya.DText(line, pya.DTrans(pya.DVector(die.width() + GAP_UM, y + 9 * len(BANDS) - 3))))
    y -= 9.0

view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
styles = [(100 + number, colour, 0) for number, (_, colour) in enumerate(BANDS)]
styles += [(1, 0x000000, 1), (2, 0x000000, 1)]
for number, colour, hollow in styles:
    props = pya.LayerPropertiesNode()
    props.source = f"{number}/0"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = hollow
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "0")
view.set_config("cell-box-visible", "false")
canvas = pya.DBox(die.left - 5, y - 5, 2 * die.width() + GAP_UM + 5, die.top + 25)
height = int(int(width) * canvas.height() / canvas.width())  # noqa: F821
view.save_image_with_options(image, int(width), height, 0, 1, 0, canvas, False)  # noqa: F821
print(f"{image}: {width} x {height} pixels")  # noqa: F821
