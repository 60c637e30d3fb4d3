include = "signoff/obb.design.toml"

# the functional eco of release 1.3 (flow/eco_func.tcl) on release 1.2's database: the
# page wait count and the register map's new version, from the patches in eco/. the
# design is the patched rtl, which make eco-source lays out in build/eco/src.
design = "eco/design.json"

[files]
synth = "build/eco/1_synth.v"
odb = "build/flow/10_func.odb"
gds = "build/flow/10_func.gds"

[frozen]
start = "build/flow/9_ports.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the eco adds the page wait count and its snapshot and changes the read data's logic, so the netlist's function changes; the ports, their pins and order, the outline and the clock tree stay as released in 1.2"

# hand-off views, copied from build/handoff by make update-views
[[rebuilt]]
committed = "views/obb.lef"
built = "build/handoff/obb.lef"

[[rebuilt]]
committed = "views/obb_slow.lib"
built = "build/handoff/obb_slow.lib"

[[rebuilt]]
committed = "views/obb_typical.lib"
built = "build/handoff/obb_typical.lib"

[[rebuilt]]
committed = "views/obb_fast.lib"
built = "build/handoff/obb_fast.lib"

# the eco's own bounds, from the patch that scripts/eco_patch.py derives before the eco
# routes (build/eco/patch.txt): 489 new cells (96 registers, 393 gates), 33 registers
# rewired, 256 cells of the old read-data and error logic freed, 489 new nets and 595
# existing nets that gain or lose a pin. the repair may add one cell on each register
# pin that the patch connects: the data inputs of the 33 rewired and 96 new registers,
# and the scan inputs of the 96 new registers and of the 96 registers that now follow
# them, 321 pins.
[[goal]]
figure = "cells_added"
max = 810

[[goal]]
figure = "cells_removed"
max = 256

# every start cell is locked while the new cells are legalized; only a cell that the
# repair resizes may move, one for each connected register pin at most
[[goal]]
figure = "cells_moved"
max = 321

# the patch's 489 new and 595 touched nets, and two for each repair cell (the net that
# it splits and its own)
[[goal]]
figure = "nets_rerouted"
max = 1726
