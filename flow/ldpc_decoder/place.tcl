source flow/lib.tcl
source flow/scan.tcl
source flow/ldpc_decoder/setup.tcl
source flow/ldpc_decoder/picture.tcl

read_platform
read_corner slow
read_db [stage_file $level floorplan]
read_sdc $sdc
set_platform_rc
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDFL* ICGx*DC*}

# GLOBAL PLACEMENT
# Signals route on M2 to M7 at the top, clocks from M4.
set_routing_layers -signal M2-M7 -clock M4-M7

# The default bin grid follows the average cell over the whole die. Its bins of half a micron left the
# density field too weak to push cells off the staging row, and the placer diverged. Bins of about 5 um
# converge.
global_placement -timing_driven -routability_driven -density $placement_density -pad_left 1 -pad_right 1 \
  -bin_grid_count $placement_bins

# TIE CELLS
# Synthesis leaves one tie cell for each constant, so the macros' write masks formed nets of over a
# thousand pins across the block. Each load gets a tie cell of its own beside it.
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_R/H
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_R/L

# SPARE CELLS
spare_create $spare_pitch clk scan_en

# SCAN CHAINS
# The top's flops join each chain at its tail, between the scan output of the last partition on it
# and the scan output port, so that every partition scan pin keeps the net that the RTL gives it.
# Every chain takes an equal share of the flops in a slice of the die from west to east and runs
# through it from north to south, towards the port.
set flops {}
foreach inst [scan_flops] {
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}
set flops [lsort -integer -index 1 $flops]
set chain_count [llength [lsearch -all [lmap bterm [[block] getBTerms] {port_name $bterm}] scan_in*]]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * [llength $flops] / $chain_count}]
  set last [expr {($chain + 1) * [llength $flops] / $chain_count - 1}]
  set slice [lsort -integer -decreasing -index 2 [lrange $flops $first $last]]

  set port_driver [net_driver [[find_port "scan_out\[$chain\]"] getNet]]
  if {$port_driver eq "NULL" || ![regexp {^BUF} [[[$port_driver getInst] getMaster] getName]]} {
    error "scan_out\[$chain\] has no port buffer"
  }
  set port_pin [[$port_driver getInst] findITerm A]
  set previous_net [$port_pin getNet]
  set partition_pin [net_driver $previous_net]
  if {$partition_pin eq "NULL" || ![[[$partition_pin getInst] getMaster] isBlock] ||
      ![string match scan_out* [[$partition_pin getMTerm] getName]]} {
    error "scan_out\[$chain\] is not driven by a partition"
  }
  $port_pin disconnect
  foreach entry $slice {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $previous_net
    set previous_net [[$inst findITerm QN] getNet]
  }
  $port_pin connect $previous_net
  puts "scan: [[$partition_pin getInst] getName] through [llength $slice] flops to scan_out\[$chain\]"
}

# REPAIR AND LEGALIZATION
# Design repair runs with the scan enable free, so that it buffers the enable's net for shift. Timing
# repair and the reports hold it low, as the functional mode does.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_pin_swap
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
mirror_cells
check_placement -verbose
spare_fix
foreach net {VDD VSS} {
  check_power_grid -net $net -dont_require_terminals -error_file [report_file $level grid_$net.rpt]
}

save_stage $level place

# REPORTS
estimate_parasitics -placement
set file [report_file $level place.timing.rpt]
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 1 > $file
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -digits 1 >> $file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file

set file [report_file $level place.slack.rpt]
set stream [open $file w]
puts $stream "partitions with timing views: [expr {[llength $timed_partitions] ? $timed_partitions : "none"}]"
close $stream
report_worst_slack -max -digits 1 >> $file
report_tns -max -digits 1 >> $file
report_worst_slack -min -digits 1 >> $file
puts [exec cat $file]

report_placed_level $level place
save_picture [report_file $level place.png]
