# Steps after the clock tree, from the saved tree

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_cts_tree.odb 3_place.sdc
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
set ::env(IPE_CTS_RESUME) 1
source $::env(POST_CTS_TCL)
orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
