source flow/lib.tcl
source flow/route_lib.tcl

set view_sdc constraints/$level.view.sdc
load_clocked_stage $level clock {slow fast} $view_sdc
set_repair_cells
# Hold repair takes one cell type for every fix. Given HB4xp67, it put 80 ps at FF, and 187 ps at SS, on
# port inputs that lacked 22 ps, and those paths then missed setup at sign-off: only the smallest stays.
set_dont_use {HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}

# GLOBAL ROUTE
# Signals stay on M2 to M6, below the supply pins on the M6 straps.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 $route_layer_adjustment
global_route -congestion_report_file [report_file $level congestion.rpt] {*}$global_route_options -verbose
set file [report_file $level global_route.slack.rpt]
estimate_parasitics -global_routing
set stream [open $file w]
puts $stream "global route"
close $stream
report_corner_slack $file

# REPAIR AFTER GLOBAL ROUTE
# Margins over the global-route estimate: on the first routed partitions, sign-off's extraction found
# 3 to 57 ps less setup slack and slews up to 43% over the limit on nets that repair here saw within it.
# Hold repair may not spend the setup margin.
set setup_margin 40
set hold_margin 15
global_route -start_incremental
bar_delay_cells
spare_free repair_design -slew_margin 25 -cap_margin 20
spare_free repair_timing -setup -setup_margin $setup_margin -repair_tns 100
allow_hold_cells
spare_free repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
global_route -end_incremental -congestion_report_file [report_file $level congestion_repair.rpt]
estimate_parasitics -global_routing
set stream [open $file a]
puts $stream "after repair"
close $stream
report_corner_slack $file

# ANTENNAS
# The kit states no antenna rules and ships no diode, so this only proves the layout clean.
repair_antennas -iterations 5 -ratio_margin 10
check_placement -verbose
save_stage $level global_route
report_placed_level $level global_route
puts [exec cat $file]
