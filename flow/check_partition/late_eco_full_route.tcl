source flow/lib.tcl
source flow/route_lib.tcl
source flow/check_partition/setup.tcl

# Global and detailed route of the whole ECO placement from no wires, as the frozen partition's
# global-route and route stages do, in place of an incremental route of the changed nets.
# The patch reopens 6,763 nets among the densest cells; the incremental route of them began near
# 14,000 markers and was still at 1,095 after twelve passes, while the frozen flow's own route
# converges on this partition in about half an hour on eight threads. Every frozen cell keeps its
# place (nothing here places), and the routing layers, adjustment and thread count are the frozen
# stages' own. Timing repair on the extracted route follows in late_eco_repair.tcl.
set eco_dir $::env(ECO_DIR)
set from $::env(FROM)
set to $::env(TO)
read_platform
read_db $eco_dir/$from.odb

# Every frozen and new cell stays where the ECO placement put it.
set locked {}
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

set destroyed 0
foreach net [[block] getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}

set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
global_route -congestion_report_file $eco_dir/reports/$to.congestion.rpt -verbose

set_thread_count 8
detailed_route -output_drc $eco_dir/reports/$to.drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $eco_dir/reports/$to.antenna.rpt
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
write_db $eco_dir/$to.odb
set stream [open $eco_dir/reports/late_eco.rpt a]
puts $stream "global and detailed route of every net to $to.odb: $destroyed wires destroyed first,\
 [llength $locked] cells locked, [regexp -all -line {^\s*violation type:} [exec cat $eco_dir/reports/$to.drc.rpt]] violations"
close $stream
