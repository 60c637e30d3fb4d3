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
reason = "the eco adds the page wait count and its snapshot and changes the read data's logic, so the netlist's function changes; the ports, their pins and order, the outline and the clock tree stay as released in 1.2, except the 96 new registers, which are new sinks on existing leaves of the tree"
except = [
    "u_control.page_wait_count[0]$_SDFF_PN0_",
    "u_control.page_wait_count[1]$_SDFF_PN0_",
    "u_control.page_wait_count[2]$_SDFF_PN0_",
    "u_control.page_wait_count[3]$_SDFF_PN0_",
    "u_control.page_wait_count[4]$_SDFF_PN0_",
    "u_control.page_wait_count[5]$_SDFF_PN0_",
    "u_control.page_wait_count[6]$_SDFF_PN0_",
    "u_control.page_wait_count[7]$_SDFF_PN0_",
    "u_control.page_wait_count[8]$_SDFF_PN0_",
    "u_control.page_wait_count[9]$_SDFF_PN0_",
    "u_control.page_wait_count[10]$_SDFF_PN0_",
    "u_control.page_wait_count[11]$_SDFF_PN0_",
    "u_control.page_wait_count[12]$_SDFF_PN0_",
    "u_control.page_wait_count[13]$_SDFF_PN0_",
    "u_control.page_wait_count[14]$_SDFF_PN0_",
    "u_control.page_wait_count[15]$_SDFF_PN0_",
    "u_control.page_wait_count[16]$_SDFF_PN0_",
    "u_control.page_wait_count[17]$_SDFF_PN0_",
    "u_control.page_wait_count[18]$_SDFF_PN0_",
    "u_control.page_wait_count[19]$_SDFF_PN0_",
    "u_control.page_wait_count[20]$_SDFF_PN0_",
    "u_control.page_wait_count[21]$_SDFF_PN0_",
    "u_control.page_wait_count[22]$_SDFF_PN0_",
    "u_control.page_wait_count[23]$_SDFF_PN0_",
    "u_control.page_wait_count[24]$_SDFF_PN0_",
    "u_control.page_wait_count[25]$_SDFF_PN0_",
    "u_control.page_wait_count[26]$_SDFF_PN0_",
    "u_control.page_wait_count[27]$_SDFF_PN0_",
    "u_control.page_wait_count[28]$_SDFF_PN0_",
    "u_control.page_wait_count[29]$_SDFF_PN0_",
    "u_control.page_wait_count[30]$_SDFF_PN0_",
    "u_control.page_wait_count[31]$_SDFF_PN0_",
    "u_control.u_status_cdc.held_word[96]$_DFF_P_",
    "u_control.u_status_cdc.held_word[97]$_DFF_P_",
    "u_control.u_status_cdc.held_word[98]$_DFF_P_",
    "u_control.u_status_cdc.held_word[99]$_DFF_P_",
    "u_control.u_status_cdc.held_word[100]$_DFF_P_",
    "u_control.u_status_cdc.held_word[101]$_DFF_P_",
    "u_control.u_status_cdc.held_word[102]$_DFF_P_",
    "u_control.u_status_cdc.held_word[103]$_DFF_P_",
    "u_control.u_status_cdc.held_word[104]$_DFF_P_",
    "u_control.u_status_cdc.held_word[105]$_DFF_P_",
    "u_control.u_status_cdc.held_word[106]$_DFF_P_",
    "u_control.u_status_cdc.held_word[107]$_DFF_P_",
    "u_control.u_status_cdc.held_word[108]$_DFF_P_",
    "u_control.u_status_cdc.held_word[109]$_DFF_P_",
    "u_control.u_status_cdc.held_word[110]$_DFF_P_",
    "u_control.u_status_cdc.held_word[111]$_DFF_P_",
    "u_control.u_status_cdc.held_word[112]$_DFF_P_",
    "u_control.u_status_cdc.held_word[113]$_DFF_P_",
    "u_control.u_status_cdc.held_word[114]$_DFF_P_",
    "u_control.u_status_cdc.held_word[115]$_DFF_P_",
    "u_control.u_status_cdc.held_word[116]$_DFF_P_",
    "u_control.u_status_cdc.held_word[117]$_DFF_P_",
    "u_control.u_status_cdc.held_word[118]$_DFF_P_",
    "u_control.u_status_cdc.held_word[119]$_DFF_P_",
    "u_control.u_status_cdc.held_word[120]$_DFF_P_",
    "u_control.u_status_cdc.held_word[121]$_DFF_P_",
    "u_control.u_status_cdc.held_word[122]$_DFF_P_",
    "u_control.u_status_cdc.held_word[123]$_DFF_P_",
    "u_control.u_status_cdc.held_word[124]$_DFF_P_",
    "u_control.u_status_cdc.held_word[125]$_DFF_P_",
    "u_control.u_status_cdc.held_word[126]$_DFF_P_",
    "u_control.u_status_cdc.held_word[127]$_DFF_P_",
    "u_control.status_held[96]$_SDFF_PP0_",
    "u_control.status_held[97]$_SDFF_PP0_",
    "u_control.status_held[98]$_SDFF_PP0_",
    "u_control.status_held[99]$_SDFF_PP0_",
    "u_control.status_held[100]$_SDFF_PP0_",
    "u_control.status_held[101]$_SDFF_PP0_",
    "u_control.status_held[102]$_SDFF_PP0_",
    "u_control.status_held[103]$_SDFF_PP0_",
    "u_control.status_held[104]$_SDFF_PP0_",
    "u_control.status_held[105]$_SDFF_PP0_",
    "u_control.status_held[106]$_SDFF_PP0_",
    "u_control.status_held[107]$_SDFF_PP0_",
    "u_control.status_held[108]$_SDFF_PP0_",
    "u_control.status_held[109]$_SDFF_PP0_",
    "u_control.status_held[110]$_SDFF_PP0_",
    "u_control.status_held[111]$_SDFF_PP0_",
    "u_control.status_held[112]$_SDFF_PP0_",
    "u_control.status_held[113]$_SDFF_PP0_",
    "u_control.status_held[114]$_SDFF_PP0_",
    "u_control.status_held[115]$_SDFF_PP0_",
    "u_control.status_held[116]$_SDFF_PP0_",
    "u_control.status_held[117]$_SDFF_PP0_",
    "u_control.status_held[118]$_SDFF_PP0_",
    "u_control.status_held[119]$_SDFF_PP0_",
    "u_control.status_held[120]$_SDFF_PP0_",
    "u_control.status_held[121]$_SDFF_PP0_",
    "u_control.status_held[122]$_SDFF_PP0_",
    "u_control.status_held[123]$_SDFF_PP0_",
    "u_control.status_held[124]$_SDFF_PP0_",
    "u_control.status_held[125]$_SDFF_PP0_",
    "u_control.status_held[126]$_SDFF_PP0_",
    "u_control.status_held[127]$_SDFF_PP0_"
]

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
# rewired, 256 cells of the old read-data and error logic freed, 489 new nets and 596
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

# the patch's 489 new and 596 touched nets, and two for each repair cell (the net that
# it splits and its own). the bound does not count the unchanged nets that the route
# frees after a marker against a changed net, nor net20987, which the stage routes
# again on purpose (runs/13-functional-eco.rst); the route-diff check counts those.
# before the patterns changed after run 77, the patch touched 595 nets and the bound was 1,726.
[[goal]]
figure = "nets_rerouted"
max = 1727
