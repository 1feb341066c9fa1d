# Supply connections

# Connect the cells that placement and repair added, since the flow does so only at its final report.
global_connect
