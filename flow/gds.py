# Final GDS of the partition: the routed DEF with the kit's cell and SRAM layouts, then density fill
import os
import pya

platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
sram_dir = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_sram"
srams = ("RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist")

# Stream
#
# The LEF files are named in full, because the technology file would read
# every LEF in the DEF's folder, the partition's own abstract among them.
technology = pya.Technology()
technology.load(platform + "/sg13g2.lyt")
options = technology.load_layout_options
options.lefdef_config.map_file = platform + "/sg13g2.map"
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = [platform + "/lef/sg13g2_tech.lef", platform + "/lef/sg13g2_stdcell.lef"] + [
    sram_dir + "/lef/" + name + ".lef" for name in srams]

merged = pya.Layout()
merged.read(def_file, options)
design = merged.top_cell().name
for cell in merged.each_cell():
    if cell.name != design and not cell.name.startswith("VIA_"):
        cell.clear()
merged.read(platform + "/gds/sg13g2_stdcell.gds")
for name in srams:
    merged.read(sram_dir + "/gds/" + name + ".gds")

layout = pya.Layout()
layout.dbu = merged.dbu
top = layout.create_cell(design)
top.copy_tree(merged.cell(design))

errors = 0
for cell in layout.each_cell():
    if cell.is_empty() and not cell.name.startswith("RM_IHPSG13_1P_BITKIT"):
        print("error: cell %s has no layout" % cell.name)
        errors += 1
if errors:
    raise SystemExit(1)

# Density fill
#
# Fill follows the kit's own fill rules, inside the partition's outline less
# 1 um, so that no fill shape comes near the top's wiring outside it. Activ and
# GatPoly fill stay off every cell, and metal below Metal5 stays off the SRAMs.
um = lambda value: int(round(value / layout.dbu))


def flat(number, datatype=0):
    return pya.Region(top.begin_shapes_rec(layout.layer(number, datatype))).merged()


def grown(region, distance):
    return region.sized(um(distance))


def ring(region, distance):
    return region.sized(um(distance)) - region.sized(-um(distance))


def fill(name, number, width, height, pitch_x, pitch_y, area, origin=pya.Point(0, 0)):
    cell = layout.create_cell(name)
    box = pya.Box(0, 0, um(width), um(height))
    cell.shapes(layout.layer(number, 22)).insert(box)
    left = pya.Region()
    untouched = pya.Region()
    top.fill_region(area, cell.cell_index(), box, pya.Vector(um(pitch_x), 0), pya.Vector(0, um(pitch_y)),
                    origin, left, pya.Vector(um(pitch_x - width), um(pitch_y - height)), untouched)
    return left + untouched


outline = pya.Region(top.bbox()).sized(-um(1.0))
cells = pya.Region()
macros = pya.Region()
for instance in top.each_inst():
    if instance.cell.name.startswith("VIA_"):
        continue
    cells.insert(instance.bbox())
    if instance.cell.name.startswith("RM_IHPSG13"):
        macros.insert(instance.bbox())
cells.merge()

trans = flat(26)
no_metal_fill = flat(160)
nwell = flat(31)

activ_keepout = (cells | grown(flat(5) | flat(6), 1.1) | grown(flat(1), 0.42) | grown(trans, 1.0)
                 | ring(nwell, 1.0) | ring(flat(46, 21), 1.5) | flat(1, 23))
fill("ACTIV_FILL", 1, 3.4, 3.4, 5.0, 5.0, outline - activ_keepout)

poly_keepout = (cells | grown(flat(1) | flat(1, 22) | flat(5) | flat(6) | flat(14) | flat(7, 21) | flat(28), 1.1)
                | grown(trans, 1.1) | ring(nwell, 1.1) | flat(5, 23))
fill("GATPOLY_FILL", 5, 5.0, 1.4, 10.0, 2.5, outline - poly_keepout)

# Metal fill is the free area cut into squares 0.5 um apart and opened to the
# 1 um minimum width, with square corners (sizing mode 5). Metal4 and Metal5
# get smaller squares, because their free area would take them over the 60%
# maximum.
def squares(size, pitch):
    grid = pya.Region()
    box = top.bbox()
    for x in range(box.left, box.right, um(pitch)):
        for y in range(box.bottom, box.top, um(pitch)):
            grid.insert(pya.Box(x, y, x + um(size), y + um(size)))
    return grid


metals = (("METAL1", 8, 5.0), ("METAL2", 10, 5.0), ("METAL3", 30, 5.0), ("METAL4", 50, 4.0), ("METAL5", 67, 4.0))
for name, number, size in metals:
    keepout = (grown(flat(number) | flat(number, 2), 0.42) | grown(trans, 1.0) | flat(number, 23)
               | flat(number, 24) | no_metal_fill)
    if number != 67:
        keepout |= macros
    pieces = (outline - keepout) & squares(size, size + 0.5)
    pieces = pieces.sized(-um(0.5), -um(0.5), 5).sized(um(0.5), um(0.5), 5).merged()

    # The opening grows each part of a square back on its own. Two parts can
    # then overlap in a step narrower than 1 um, or end less than 0.42 um apart
    # across a strip of free area too thin to keep, so such pieces are dropped.
    pieces -= pieces.interacting(pieces.width_check(um(1.0)).polygons(1))
    pieces -= pieces.interacting(pieces.space_check(um(0.42)).first_edges())
    top.shapes(layout.layer(number, 22)).insert(pieces)

keepout = (grown(flat(126) | flat(126, 2), 3.0) | grown(trans, 4.9) | flat(126, 23) | flat(126, 24)
           | no_metal_fill)
fill("TOPMETAL1_FILL", 126, 5.0, 10.0, 8.05, 13.05, outline - keepout)

# TopMetal2 fill stays clear of the top's strap pairs, which follow the top's
# TopMetal2 grid from the channel below every copy in all four orientations:
# pairs every 59.4 um, one centred in the 29.82 um channel, so at half the
# channel's height below the copy's channel edge (flow/pdn_top.tcl and
# flow/floorplan_top.tcl set both figures).
strap_pair_pitch = 59.4
strap_pair_first = -29.82 / 2
strap_pair_half = 12.0
topmetal2_fill_space = 3.0
die = top.bbox()
bands = pya.Region()
centre = strap_pair_first
while centre - strap_pair_half - topmetal2_fill_space < die.height() * layout.dbu:
    reach = strap_pair_half + topmetal2_fill_space
    bands.insert(pya.Box(die.left, die.bottom + um(centre - reach), die.right, die.bottom + um(centre + reach)))
    centre += strap_pair_pitch
keepout = (grown(flat(134) | flat(134, 2), 3.0) | grown(trans, 4.9) | flat(134, 23) | flat(134, 24)
           | no_metal_fill | bands)
fill("TOPMETAL2_FILL", 134, 10.0, 7.7, 13.05, 10.75, outline - keepout, None)

# Densities over the outline, drawn and fill together
area = top.bbox().area()
for name, number in ((("Activ", 1), ("GatPoly", 5)) + tuple(metal[:2] for metal in metals)
                     + (("TopMetal1", 126), ("TopMetal2", 134))):
    covered = (flat(number) | flat(number, 22)).area()
    print("density %s %.1f%%" % (name, 100.0 * covered / area))

layout.write(gds)
