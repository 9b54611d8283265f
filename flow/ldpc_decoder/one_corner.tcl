source flow/lib.tcl
source flow/route_lib.tcl
source flow/ldpc_decoder/lib.tcl
set corners [list $::env(REPAIR_CORNER)]
source flow/ldpc_decoder/setup.tcl

read_platform
read_corners $corners
read_partition_views $corners
if {[llength $timed_partitions] != [llength $partitions]} {
  error "repair needs the partitions' timing views, and only '$timed_partitions' have one for $corners"
}
read_db [stage_file $level global_route]
set ::clock_tree_built 1
read_repair_constraints $sdc
unset_case_analysis [get_ports scan_en]
add_shift_axi_hold_budgets
set_repair_rc
set_wire_rc -clock -layer M5
set_repair_cells

# GLOBAL ROUTE
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route
estimate_parasitics -global_routing
set file [report_file $level global_route.slack.rpt]
set stream [open $file a]
puts $stream "$corners alone, before its repair"
close $stream
report_worst_slack -max -digits 1 >> $file
report_worst_slack -min -digits 1 >> $file
report_checks -path_delay max -digits 1 > [report_file $level global_route.$corners.before.rpt]

# REPAIR
# This session holds one corner, so axi_clk takes that corner's latency up to its gate. The two-corner
# session left hold from clk to axi_clk out, and it read setup from dec_ready 16 ps better than this
# one, because the port delays count from a register's clock arrival.
global_route -start_incremental
bar_delay_cells
spare_free repair_timing -setup -repair_tns 100
allow_hold_cells
spare_free repair_timing -hold -hold_margin 15
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
set stream [open $file a]
puts $stream "$corners alone, after its repair"
close $stream
report_worst_slack -max -digits 1 >> $file
report_tns -max -digits 1 >> $file
report_worst_slack -min -digits 1 >> $file
report_tns -min -digits 1 >> $file
check_placement -verbose
save_stage $level global_route
report_placed_level $level global_route
