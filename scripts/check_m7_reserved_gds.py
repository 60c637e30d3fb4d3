import re
import sys

import klayout.db as db


def fail(message):
    print(f"FAIL gds: {message}")
    sys.exit(1)


if len(sys.argv) != 5:
    fail("usage: check_m7_reserved_gds.py GDS LYT WEST_UM EAST_UM")
gds_path, lyt_path = sys.argv[1], sys.argv[2]
west, east = float(sys.argv[3]), float(sys.argv[4])

# M7 layer number from the platform's layer map
with open(lyt_path) as lyt:
    match = re.search(r"'M7 : (\d+)/\d+'", lyt.read())
if not match:
    fail(f"no M7 entry in {lyt_path}")
m7_number = int(match.group(1))

layout = db.Layout()
try:
    layout.read(gds_path)
except RuntimeError as error:
    fail(f"{gds_path} cannot be read: {error}")
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{gds_path} has {len(tops)} top cells")
top = tops[0]

# shapes of every M7 datatype, pins included (texts carry no metal)
metal = db.Region()
datatypes = []
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer == m7_number:
        datatypes.append(str(info))
        metal.insert(db.Region(top.begin_shapes_rec(index)))
metal.merge()

# reserved windows, as in the database check
um = round(1 / layout.dbu)
first = round((west + 0.016) * um)
pitch = round(0.192 * um)
half_width = round(0.016 * um)
narrow_reach = half_width + round(0.032 * um)
wide_reach = half_width + round(0.072 * um)
box = top.bbox()
south, north = box.bottom - um, box.top + um
narrow_windows = db.Region()
wide_windows = db.Region()
centre = first
while centre < round(east * um):
    narrow_windows.insert(db.Box(centre - narrow_reach, south, centre + narrow_reach, north))
    wide_windows.insert(db.Box(centre - wide_reach, south, centre + wide_reach, north))
    centre += pitch

# opening by 17 nm removes every part of 34 nm or less, so only wide parts remain
shrink = round(0.017 * um)
wide_metal = metal.sized(-shrink).sized(shrink)
offences = (metal & narrow_windows) + (wide_metal & wide_windows)
offences.merge()

if offences.count():
    first_box = sorted(polygon.bbox() for polygon in offences.each())[0]
    fail(f"{offences.count()} M7 areas on reserved tracks, first at x {first_box.left / um:.3f} "
         f"to {first_box.right / um:.3f} um, y {first_box.bottom / um:.3f} um")
print(f"PASS gds: {metal.count()} M7 polygons on {', '.join(datatypes) or 'no datatype'}, "
      f"none within {narrow_windows.count()} reserved windows")
