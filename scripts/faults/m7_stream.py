import sys

import klayout.db as db

gds_path = sys.argv[1]
width, height = float(sys.argv[2]), float(sys.argv[3])

layout = db.Layout()
layout.dbu = 0.00025
top = layout.create_cell("obb")
m7 = layout.layer(70, 0)
m7_pin = layout.layer(70, 251)
boundary = layout.layer(235, 0)
top.shapes(boundary).insert(db.DBox(0, 0, width, height))


def track(k):
    return 0.016 + 0.064 * k


# legal 32 nm wires on the two free tracks of a corridor
for k in (3001, 3002):
    top.shapes(m7).insert(db.DBox(track(k) - 0.016, 10, track(k) + 0.016, 60))

# a wire on a reserved track, a 160 nm strap, and a pin 16 nm from a monitor wire
top.shapes(m7).insert(db.DBox(track(3000) - 0.016, 10, track(3000) + 0.016, 60))
top.shapes(m7).insert(db.DBox(track(3007) - 0.080, 10, track(3007) + 0.080, 60))
top.shapes(m7_pin).insert(db.DBox(track(3013) - 0.032, height - 0.2, track(3013), height))

layout.write(gds_path)
print(f"fault: stream {gds_path} with two legal and three illegal M7 shapes")
