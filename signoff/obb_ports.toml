include = "signoff/obb.design.toml"

# the port eco on the base design (flow/ports.tcl): every signal port's first cell at
# its pin, the changed nets routed again. the hand-off views follow this database.
[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/9_ports.odb"
gds = "build/flow/9_ports.gds"

[frozen]
start = "build/flow/8_hold.odb"
keep = ["logic", "ports", "pins", "outline", "clock_tree"]
reason = "the eco moves port cells and repairs the paths that the move made slower; the netlist's function, the ports, their pins, the outline and the clock tree stay as released in 1.1"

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

# the eco's own bounds on the frozen figures
# one moved cell at most for each signal port that reaches a cell of its own: 1,345
[[goal]]
figure = "cells_moved"
max = 1345

# the nets whose pins the eco changed (2,673 in its shift session) and the 409 that the
# detailed router routed again around them in the run that set this bound (252 clock nets
# among them, by a comparison of the two defs): a higher count means that the router
# disturbed more of the design
[[goal]]
figure = "nets_rerouted"
max = 3082
