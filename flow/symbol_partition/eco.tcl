source flow/symbol_partition/setup.tcl

# DETAILED ROUTE OF REPAIRED NETS
set route_thread_count 6
# After repair, every net is routed again from its global route (flow/partition/eco.tcl).
set eco_route_all 1
# Hold margin 10 ps, not the check partition's 15: at 15 ps hold repair put 107 cells on the routed
# partition, two of them on the 90 um wire from west_north_wr_data[5] to its port buffer, and that input
# read -58.4 ps of setup at SS once routed. At 10 ps the stage added three hold cells on the earlier build.
set eco_hold_margin 10

source flow/partition/eco.tcl
