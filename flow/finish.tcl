source flow/load.tcl
read_db build/flow/5_route.odb
source flow/settings.tcl

# rows and supplies
# filler went in before detailed routing, so here the rows are only checked
check_placement -verbose
global_connect

# database, def and constraints
# the sdc is written with its port budgets anchored to the built tree, so that it
# reads without at_mean_arrival
write_db build/flow/6_final.odb
write_def build/flow/6_final.def
set ::clock_tree_built 1
read_sdc constraints/obb_func.sdc
write_sdc build/flow/6_final.sdc

# gds
set stream_def build/flow/6_final.def
set stream_gds build/flow/6_final.gds
source flow/stream.tcl
