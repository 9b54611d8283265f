source flow/lib.tcl
source flow/route_lib.tcl
source flow/ldpc_decoder/lib.tcl
set corners {slow fast}
source flow/ldpc_decoder/setup.tcl

read_platform
read_corners $corners
read_partition_views $corners
if {[llength $timed_partitions] != [llength $partitions]} {
  error "repair needs the partitions' timing views, and only '$timed_partitions' have both corners"
}
read_db [stage_file $level clock]
set ::clock_tree_built 1
read_repair_constraints $sdc
unset_case_analysis [get_ports scan_en]
# Both corners loaded give axi_clk the slow latency up to its gate at the fast corner too, so the fast
# hold check into the AXI registers is left to the stage's timing target.
set_false_path -hold -from [get_clocks clk] -to [get_clocks axi_clk]
# Repair sees the signal layers' capacitance raised as in the partitions' flow: the top's sign-off found
# 14 pins over the slew limit (up to 337 ps) where this stage's repair had seen at most 289 ps.
set_repair_rc
set_wire_rc -clock -layer M5
set_repair_cells

# GLOBAL ROUTE
# Signals route on M2 to M7, over the partitions on M7 alone. M8 and M9 carry only the power grid.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file [report_file $level congestion.rpt] -verbose
set file [report_file $level global_route.slack.rpt]
estimate_parasitics -global_routing
set stream [open $file w]
puts $stream "global route"
close $stream
report_corner_slack $file

# REPAIR AFTER GLOBAL ROUTE
global_route -start_incremental
bar_delay_cells
spare_free repair_design -slew_margin 10 -cap_margin 10
spare_free repair_timing -setup -repair_tns 100
allow_hold_cells
spare_free repair_timing -hold -hold_margin 15
detailed_placement
global_route -end_incremental -congestion_report_file [report_file $level congestion_repair.rpt]
estimate_parasitics -global_routing
set stream [open $file a]
puts $stream "after repair"
close $stream
report_corner_slack $file
report_port_register_skew $file [signal_ports]
report_partition_clock_balance $file $partition_views

# ANTENNAS
# The kit states no antenna rules and ships no diode, so this only proves the layout clean.
repair_antennas -iterations 5 -ratio_margin 10
check_placement -verbose
save_stage $level global_route
report_check_types -max_slew -max_capacitance -max_fanout >> $file

puts [exec cat $file]
report_placed_level $level global_route

# ONE CORNER A SESSION
# Paths into the AXI registers and from the ports need a session with one corner loaded, as sign-off
# has. Each corner in turn repairs setup and hold on the saved database, which it routes again.
foreach corner {slow fast} {
  exec env REPAIR_CORNER=$corner openroad -no_init -no_splash -exit -threads $thread_count \
    -log build/$level/logs/global_route_$corner.log flow/ldpc_decoder/one_corner.tcl > /dev/null
}
