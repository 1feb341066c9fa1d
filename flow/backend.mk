# Firebrickle-IPE settings from the clock tree on

# Clock tree
# Scan stitching and the SRAM clock pins are handled around the tree builder, and the SDC is read
# again once the tree is built, so the tree stage repairs timing in its own hook.
export PRE_CTS_TCL = $(CURDIR)/flow/cts_pre.tcl
export POST_CTS_TCL = $(CURDIR)/flow/cts_post.tcl
export IPE_SDC = $(CURDIR)/constraints/ipe_func.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL
export SKIP_REPORT_METRICS = 1
# CTS_TRUNK=1 builds the scripted trunk (flow/cts_trunk.tcl) and runs the tree builder below its taps
export CTS_TRUNK ?= 0

# Global routing
# The router's own repair is skipped. Slews are repaired once the tree is built (cts_post.tcl),
# which r04 lacked when it missed Liberty's 320 ps limit at 224 pins (r05a), and the router's
# repair of setup and hold with global-route parasitics would add about an hour to the run.
export SKIP_INCREMENTAL_REPAIR = 1

# Detailed routing
export DETAILED_ROUTE_END_ITERATION = 64

# Final report
export PRE_FINAL_REPORT_TCL = $(CURDIR)/flow/final_report.tcl
