# ECO layout pictures

import os
import re
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram_lef = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
wire_layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]

# Band groups as in flow/acq_top/groups.tcl, where a later prefix wins
group_prefixes = [
    ("west", ("u_registers.", "u_trigger.", "u_apb_reset.", "apb_p", "trig_")),
    ("channel 0", ("g_channel[0].", "armed[0]", "u_trigger.g_link[0].")),
    ("channel 1", ("g_channel[1].", "armed[1]", "u_trigger.g_link[1].")),
    ("centre", ("u_arbiter.", "u_disp_reset.", "axis_")),
    ("channel 2", ("g_channel[2].", "armed[2]", "u_trigger.g_link[2].")),
    ("channel 3", ("g_channel[3].", "armed[3]", "u_trigger.g_link[3].")),
]
group_colors = [0x33a02c, 0x9a5fc7, 0xb07a3a, 0x17b0c0, 0xe377c2, 0x8c9a2a]


def read_def(path):
    options = pya.LoadLayoutOptions()
    config = options.lefdef_config
    config.read_lef_with_def = False
    lefs = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
    lefs += [os.path.join(sram_lef, name) for name in sorted(os.listdir(sram_lef)) if name.startswith("RM_IHPSG13_2P_")]
    lefs += os.environ.get("EXTRA_LEFS", "").split()
    config.lef_files = lefs
    # Take the cells from the LEF. The kit's LEF names a GDS cell for every macro, and the default mode
    # leaves such cells empty.
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.instance_property_name = "name"
    config.net_property_name = "net"
    # Put the supply wiring on layers of its own, which the pictures leave out
    config.special_routing_suffix = ".SPNET"
    config.special_routing_datatype = 5
    options.lefdef_config = config
    layout = pya.Layout()
    layout.read(path, options)
    print("eco_images: read " + path)
    return layout


def layer(layout, name):
    for index in layout.layer_indexes():
        if layout.get_info(index).name == name:
            return index
    return layout.layer(pya.LayerInfo(name))


def picture_layers(layout, names):
    return {name: layout.layer(pya.LayerInfo(1000 + number, 0, name)) for number, name in enumerate(names)}


def cell_boxes(top):
    outline = layer(top.layout(), "OUTLINE")
    boxes = []
    for inst in top.each_inst():
        master = inst.cell.name
        if master.startswith("sg13g2_") and not master.startswith("sg13g2_fill_"):
            name = str(inst.property("name")).replace("\\", "")
            boxes.append((name, master, inst.cell.bbox_per_layer(outline).transformed(inst.cplx_trans)))
    return boxes


# Drop the cells and the supply via stacks, keeping the signal wires and vias
def strip_instances(top):
    doomed = [inst for inst in top.each_inst() if not re.match(r"VIA_Via\d_", inst.cell.name)]
    for inst in doomed:
        inst.delete()
    print("eco_images: %d instances dropped" % len(doomed))


def group_of(name):
    found = None
    for group, prefixes in group_prefixes:
        if name.startswith(prefixes):
            found = group
    return found


def spare_group(name):
    match = re.match(r"spare_(regs|ch\d)_", name)
    if match and "_tie_" not in name:
        return match.group(1)
    return None


def net_regions(top, nets, box):
    regions = {}
    for name in wire_layers:
        region = pya.Region()
        for shape in top.shapes(layer(top.layout(), name)).each_overlapping(box):
            if shape.property("net") in nets:
                region.insert(shape.polygon)
        regions[name] = region.merged()
    return regions


def text(cell, index, string, x, y, height, back=None, centred=False):
    # Write in capitals, the only letters of KLayout's built-in font
    dbu = cell.layout().dbu
    region = pya.TextGenerator.default_generator().text(string.upper(), dbu, height / 0.7)
    if centred:
        x -= region.bbox().width() * dbu / 2
    region.move(round(x / dbu), round(y / dbu))
    cell.shapes(index).insert(region)
    box = region.bbox().to_dtype(dbu)
    if back is not None:
        cell.shapes(back).insert(box.enlarged(0.3 * height, 0.3 * height))
    return box


def legend(cell, entries, x, y, height, label_index):
    for index, caption in entries:
        if index is not None:
            cell.shapes(index).insert(pya.DBox(x, y, x + 2 * height, y + height))
            x += 2.6 * height
        x = text(cell, label_index, caption, x, y + 0.1 * height, 0.8 * height).right + 2.5 * height


def save_picture(layout, cell, styles, box, image, width):
    view = pya.LayoutView()
    view.show_layout(layout, False)
    view.active_cellview().cell = cell
    view.clear_layers()
    for index, fill, frame, pattern in styles:
        info = layout.get_info(index)
        props = pya.LayerPropertiesNode()
        props.source = "%d/%d@1" % (info.layer, info.datatype)
        props.name = info.name
        props.fill_color = fill
        props.frame_color = frame
        props.dither_pattern = pattern
        props.width = 1
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    height = round(width * box.height() / box.width())
    view.save_image_with_options(image, width, height, 0, 1, 0, box, False)
    print("eco_images: wrote %s, %d x %d pixels" % (image, width, height))


# Read the 1.3 top
base = read_def(band_def)
dbu = base.dbu
top = base.top_cell()
boxes = cell_boxes(top)
strip_instances(top)

# Note the 1.3 wires and vias of the edited nets around the ECO region
eco_box = pya.DBox(float(globals().get("eco_x0", 100)), float(globals().get("eco_y0", 1500)),
                   float(globals().get("eco_x1", 200)), float(globals().get("eco_y1", 1670)))
search_box = eco_box.enlarged(20, 20).to_itype(dbu)
edited = set(line.strip() for line in open(edited_nets) if line.strip() and not line.startswith("#"))
edit_text = open(edits).read()
used = set(re.findall(r"^eco_connect\s+(\S+)", edit_text, re.M))
new_nets = set(re.findall(r"^eco_new_net\s+(\S+)", edit_text, re.M))
base_wires = net_regions(top, edited - new_nets, search_box)
base_vias = set()
for inst in top.each_overlapping_inst(search_box):
    base_vias.add((inst.cell.name, inst.trans.disp.x, inst.trans.disp.y))
print("eco_images: %d edited nets, %d of them new, %d spare cells in use" % (len(edited), len(new_nets), len(used)))

# Sort the cells of the band
group_names = [group for group, prefixes in group_prefixes]
layers = picture_layers(base, ["logic", "repeater", "spare", "tie", "labels"] + group_names)
for name, master, box in boxes:
    if spare_group(name):
        index = layers["spare"]
    elif name.startswith("spare_"):
        index = layers["tie"]
    elif master == "sg13g2_buf_8":
        index = layers["repeater"]
    elif group_of(name):
        index = layers[group_of(name)]
    else:
        index = layers["logic"]
    top.shapes(index).insert(box)
print("eco_images: %d cells sorted" % len(boxes))

# Cut the band into strips and stack them, west at the top
band_y0 = float(globals().get("band_y0", 1500))
band_y1 = top.dbbox().top
strips = int(globals().get("strips", 4))
strip_width = top.dbbox().width() / strips
pitch = band_y1 - band_y0 + 40
picture = base.create_cell("band_picture")
for number in range(strips):
    x0 = number * strip_width
    y0 = -number * pitch
    clip = base.clip(top.cell_index(), pya.DBox(x0, band_y0, x0 + strip_width, band_y1))
    picture.insert(pya.DCellInstArray(clip, pya.DTrans(-x0, y0 - band_y0)))
    for tick in range(int(x0 // 100 + 1) * 100, int(x0 + strip_width) + 1, 100):
        picture.shapes(layers["labels"]).insert(pya.DBox(tick - x0 - 0.7, y0 - 4, tick - x0 + 0.7, y0))
        text(picture, layers["labels"], str(tick), tick - x0, y0 - 12, 6, centred=True)
print("eco_images: band cut into %d strips" % strips)

# Name the spare groups above their strips
spare_boxes = {}
for name, master, box in boxes:
    if spare_group(name):
        spare_boxes.setdefault(spare_group(name), pya.DBox())
        spare_boxes[spare_group(name)] += box.to_dtype(dbu)
for group, box in sorted(spare_boxes.items()):
    number = int(box.center().x // strip_width)
    x = box.center().x - number * strip_width
    y = -number * pitch + band_y1 - band_y0
    marker = pya.DPolygon([pya.DPoint(x, y + 1), pya.DPoint(x - 3, y + 6), pya.DPoint(x + 3, y + 6)])
    picture.shapes(layers["labels"]).insert(marker)
    text(picture, layers["labels"], "spare_" + group, x, y + 9, 8, centred=True)

# Draw the band
bottom = -(strips - 1) * pitch - 36
entries = [(layers["logic"], "other cells")] + [(layers[group], group + " group") for group in group_names]
entries += [(layers["repeater"], "repeaters (sg13g2_buf_8)"), (layers["spare"], "spare cells"),
            (layers["tie"], "spare ties"), (None, "x in um")]
legend(picture, entries, 0, bottom, 9, layers["labels"])
styles = [(layer(base, name), 0xdddddd, 0xdddddd, 0) for name in wire_layers[1:]]
styles += [(layers["logic"], 0xd4d4d4, 0x8c8c8c, 0)]
styles += [(layers[group], color, 0x505050, 0) for group, color in zip(group_names, group_colors)]
styles += [(layers["repeater"], 0xe31a1c, 0x7a0000, 0), (layers["spare"], 0x1f3fff, 0x000070, 0),
           (layers["tie"], 0x9fb4ff, 0x3050c0, 0), (layers["labels"], 0x000000, 0x000000, 0)]
save_picture(base, picture, styles, picture.dbbox().enlarged(10, 6), band_image, int(globals().get("band_size", 4000)))

# Read the ECO top
eco = read_def(eco_def)
top = eco.top_cell()
boxes = cell_boxes(top)
strip_instances(top)
eco_new = net_regions(top, new_nets, search_box)
eco_wires = net_regions(top, edited - new_nets, search_box)

# Sort the cells of the region
layers = picture_layers(eco, ["logic", "used", "spare", "tie", "new_net", "branch", "kept", "removed", "via", "back",
                              "labels"])
for name, master, box in boxes:
    if name in used:
        index = layers["used"]
    elif spare_group(name):
        index = layers["spare"]
    elif name.startswith("spare_"):
        index = layers["tie"]
    else:
        index = layers["logic"]
    top.shapes(index).insert(box)

# Split the edited wires into new, kept and removed
for name in wire_layers:
    top.shapes(layers["new_net"]).insert(eco_new[name])
    top.shapes(layers["branch"]).insert(eco_wires[name] - base_wires[name])
    top.shapes(layers["kept"]).insert(eco_wires[name] & base_wires[name])
    top.shapes(layers["removed"]).insert(base_wires[name] - eco_wires[name])
new_vias = 0
for inst in top.each_overlapping_inst(search_box):
    if (inst.cell.name, inst.trans.disp.x, inst.trans.disp.y) not in base_vias:
        top.shapes(layers["via"]).insert(inst.bbox())
        new_vias += 1
print("eco_images: %d new vias" % new_vias)

# Cut out the region and mark the axes
picture = eco.create_cell("eco_picture")
picture.insert(pya.DCellInstArray(eco.clip(top.cell_index(), eco_box), pya.DTrans()))
picture.shapes(layers["labels"]).insert(pya.DPath(list(pya.DPolygon(eco_box).each_point_hull()) + [eco_box.p1], 0.12))
for tick in range(int(eco_box.left // 10 + 1) * 10, int(eco_box.right) + 1, 10):
    picture.shapes(layers["labels"]).insert(pya.DBox(tick - 0.1, eco_box.bottom - 1.5, tick + 0.1, eco_box.bottom))
    text(picture, layers["labels"], str(tick), tick, eco_box.bottom - 4, 1.6, centred=True)
for tick in range(int(eco_box.bottom // 10 + 1) * 10, int(eco_box.top) + 1, 10):
    picture.shapes(layers["labels"]).insert(pya.DBox(eco_box.left - 1.5, tick - 0.1, eco_box.left, tick + 0.1))
    text(picture, layers["labels"], str(tick), eco_box.left - 8.5, tick - 0.8, 1.6)

# Name the spares in use, each label on the first free spot around its cell
# A label that has to move away from its cell gets a leader line.
taken = [box.to_dtype(dbu) for name, master, box in boxes if name in used]
for name, master, box in sorted(boxes, key=lambda entry: entry[2].top, reverse=True):
    box = box.to_dtype(dbu)
    if name not in used or not eco_box.contains(box.center()):
        continue
    caption = name.replace("spare_regs_", "")
    width = 0.86 * len(caption)
    for distance in (0.6, 2.5, 4.5, 6.5):
        x, y = box.center().x, box.center().y
        spots = [pya.DBox(x - width / 2, box.top + distance, x + width / 2, box.top + distance + 1),
                 pya.DBox(x - width / 2, box.bottom - distance - 1, x + width / 2, box.bottom - distance),
                 pya.DBox(box.right + distance, y - 0.5, box.right + distance + width, y + 0.5),
                 pya.DBox(box.left - distance - width, y - 0.5, box.left - distance, y + 0.5)]
        free = [spot for spot in spots if not any(spot.enlarged(0.4, 0.4).overlaps(other) for other in taken)]
        if free:
            break
    spot = (free or spots)[0]
    taken.append(spot)
    if distance > 0.6:
        leader = pya.DPath([box.center(), spot.center()], 0.15)
        picture.shapes(layers["labels"]).insert(leader)
    text(picture, layers["labels"], caption, spot.left, spot.bottom, 1.0, layers["back"])

# Name the new wires that leave the region
exits = {}
for name in wire_layers:
    for shape in top.shapes(layer(eco, name)).each_overlapping(search_box):
        net = shape.property("net")
        if net not in edited:
            continue
        wire = pya.Region(shape.polygon)
        if net not in new_nets and (wire - base_wires[name]).is_empty():
            continue
        for side, x in (("east", eco_box.right), ("west", eco_box.left)):
            edge = pya.Region(pya.DBox(x - 0.01, eco_box.bottom, x + 0.01, eco_box.top).to_itype(dbu))
            crossing = wire & edge
            if not crossing.is_empty():
                exits[(side, net)] = crossing.bbox().to_dtype(dbu).center().y
placed = []
for (side, net), y in sorted(exits.items(), key=lambda entry: entry[1]):
    while any(abs(y - other) < 1.6 for other in placed):
        y += 0.4
    placed.append(y)
    x = eco_box.right + 0.8 if side == "east" else eco_box.left + 0.8
    text(picture, layers["labels"], net, x, y - 0.5, 1.0, layers["back"])
print("eco_images: %d new wires leave the region" % len(exits))

# Draw the region
legend(picture, [(layers["used"], "spares in use"), (layers["spare"], "spares left"), (layers["tie"], "spare ties"),
                 (layers["logic"], "other cells")],
       eco_box.left, eco_box.bottom - 9, 2, layers["labels"])
legend(picture, [(layers["new_net"], "new nets (eco_*)"), (layers["branch"], "branches and reroutes"),
                 (layers["via"], "new vias")],
       eco_box.left, eco_box.bottom - 13, 2, layers["labels"])
legend(picture, [(layers["kept"], "kept wires"), (layers["removed"], "removed wires")],
       eco_box.left, eco_box.bottom - 17, 2, layers["labels"])
styles = [(layer(eco, name), 0xe6e6e6, 0xe6e6e6, 0) for name in wire_layers]
styles += [(layers["logic"], 0xd4d4d4, 0x8c8c8c, 0), (layers["spare"], 0x9fb4ff, 0x1f3fff, 0),
           (layers["tie"], 0xdde4ff, 0x7f8fcf, 0), (layers["used"], 0x1f3fff, 0x000070, 0),
           (layers["removed"], 0x008080, 0x008080, 5), (layers["kept"], 0xff9f1c, 0xc06000, 0),
           (layers["branch"], 0x1a9850, 0x0b5a2c, 0), (layers["new_net"], 0xe0007a, 0x900050, 0),
           (layers["via"], 0x200010, 0x200010, 0), (layers["back"], 0xffffff, 0xffffff, 0),
           (layers["labels"], 0x000000, 0x000000, 0)]
save_picture(eco, picture, styles, picture.dbbox().enlarged(2, 2), eco_image, int(globals().get("eco_size", 1400)))
