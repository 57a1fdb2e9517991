# Detailed placement

source $::env(PROJECT_DIR)/flow/load.tcl
open_stage 3_4_resize.odb

# Space the tie cells, whose layout breaks npc.2 beside some neighbours
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Leave cells unmirrored. From one database, optimize_mirroring gave a different result
# in each session, so the layout could not be built again exactly.
detailed_placement
check_placement -verbose

# Give every new cell its supplies
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

save_stage 3_place.odb
