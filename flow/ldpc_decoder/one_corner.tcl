source flow/lib.tcl
source flow/route_lib.tcl
source flow/ldpc_decoder/lib.tcl
set corners [list $::env(REPAIR_CORNER)]
set mode func
if {[info exists ::env(REPAIR_MODE)]} {
  set mode $::env(REPAIR_MODE)
}
if {$mode ni {func shift}} {
  error "REPAIR_MODE is $mode, which is no mode"
}
source flow/ldpc_decoder/setup.tcl

read_platform
read_corners $corners
read_partition_views $corners
if {[llength $timed_partitions] != [llength $partitions]} {
  error "repair needs the partitions' timing views, and only '$timed_partitions' have one for $corners"
}
read_db [stage_file $level global_route]
set ::clock_tree_built 1
# Shift mode holds the enable high, and the AXI registers run on clk through the opened divider gate,
# with the AXI inputs' budgets counted from clk's mean arrival. In the func session they count from
# axi_clk's, and the top's sign-off on the fourth build's views found hold from s_axi_rready to
# u_axi_registers.read_response 1 ps short in shift at FF alone. Shift is timed at 100 MHz, so its
# session repairs hold only.
if {$mode eq "shift"} {
  read_sdc constraints/$level.shift.sdc
} else {
  read_repair_constraints $sdc
  unset_case_analysis [get_ports scan_en]
}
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
puts $stream "$corners alone, $mode mode, before its repair"
close $stream
report_worst_slack -max -digits 1 >> $file
report_worst_slack -min -digits 1 >> $file
report_checks -path_delay max -digits 1 > [report_file $level global_route.$corners.$mode.before.rpt]

# REPAIR
# This session holds one corner, so axi_clk takes that corner's latency up to its gate. The two-corner
# session left hold from clk to axi_clk out, and it read setup from dec_ready 16 ps better than this
# one, because the port delays count from a register's clock arrival.
global_route -start_incremental
if {$mode eq "func"} {
  bar_delay_cells
  repair_timing -setup -repair_tns 100
}
allow_hold_cells
repair_timing -hold -hold_margin 15
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
set stream [open $file a]
puts $stream "$corners alone, $mode mode, after its repair"
close $stream
report_worst_slack -max -digits 1 >> $file
report_tns -max -digits 1 >> $file
report_worst_slack -min -digits 1 >> $file
report_tns -min -digits 1 >> $file
check_placement -verbose
save_stage $level global_route
report_placed_level $level global_route
