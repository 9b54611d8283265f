source flow/lib.tcl
source flow/route_lib.tcl

# TIMING REPAIR ON THE ROUTED PARTITION
# The routed wires are extracted with the kit's rules, and repair sees those parasitics at both corners.
# On the first routed symbol partition this read -67.3 ps of setup, +12.4 ps of hold and slews up to
# 458 ps, against sign-off's -66.9 ps, +12.4 ps and 458 ps. Cells that repair leaves unchanged keep
# their place and wires; the nets of new, resized and moved cells are routed again.
set view_sdc constraints/$level.view.sdc
set spef build/$level/route.spef
set file [report_file $level eco.rpt]
exec -ignorestderr env LEVEL=$level STAGE=route SPEF=$spef openroad -no_init -no_splash -exit \
  -threads $thread_count -log build/$level/logs/eco.route_extract.log flow/partition/extract.tcl > /dev/null

load_clocked_stage $level route {slow fast} $view_sdc
set_repair_cells
set_dont_use {HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set stream [open $file w]
puts $stream "routed, extracted"
close $stream
report_corner_slack $file
report_check_types -max_slew -max_capacitance -violators > [report_file $level route.electrical.rpt]
set stream [open $file a]
puts $stream "slew and capacitance violators: [regexp -all -line {VIOLATED} [exec cat [report_file $level route.electrical.rpt]]]"
close $stream

# The stage repairs only where the routed partition misses its limits, or keeps less than 5 ps of setup
# or 6 ps of hold: flat timing found hold inside a partition a few ps worse than alone.
set setup_slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
set violators [regexp -all -line {VIOLATED} [exec cat [report_file $level route.electrical.rpt]]]

# Nets that the detailed router left with a marker are routed again from their global routes. On both
# builds of the symbol partition one Lef58EolKeepOut marker between two read-data nets outlived all 64
# iterations of the router and the ECO stage's routing of other nets.
set marker_nets [routed_marker_nets [report_file $level route_drc.rpt]]
set stream [open $file a]
puts $stream "nets with router markers: [llength $marker_nets]"
close $stream
if {$setup_slack >= 5.0 && $hold_slack >= 6.0 && $violators == 0 && [llength $marker_nets] == 0} {
  set stream [open $file a]
  puts $stream "repair: none needed"
  close $stream
  check_grid_clear_of_macros
  save_stage $level eco
  puts [exec cat $file]
  return
}

set cells {}
foreach inst [[block] getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental
bar_delay_cells
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 15 -repair_tns 100
allow_hold_cells
repair_timing -hold -hold_margin 10 -setup_margin 15

# Only new and resized cells move in legalization.
set locked {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set changed {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name] || [dict get $cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed [$net getName] $net
      }
    }
  }
}
foreach net $marker_nets {
  dict set changed [$net getName] $net
}
foreach net [dict values $changed] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file [report_file $level congestion_eco.rpt]
set stream [open $file a]
puts $stream "repair: [expr {[llength [[block] getInsts]] - [dict size $cells]}] cells added, [dict size $changed] nets routed again"
close $stream
if {[dict size $changed] > 0} {
  set_thread_count $route_thread_count
  set retried [detailed_route_retrying 3 -output_drc [report_file $level eco_drc.rpt] -droute_end_iter 64 -verbose 1]
  set_thread_count $thread_count
  set stream [open $file a]
  puts $stream "nets routed again after DRT-1231: [llength $retried]"
  close $stream
}
check_antennas -report_file [report_file $level eco_antenna.rpt]

# POWER GRID
# The floorplan draws the grid on rows that tapcell has cut at the macros. The routed grid is checked
# again here, ahead of the finish stage.
check_grid_clear_of_macros
save_stage $level eco

# The repaired wires, extracted again
foreach script {extract eco_check} {
  exec -ignorestderr env LEVEL=$level STAGE=eco SPEF=build/$level/eco.spef openroad -no_init -no_splash -exit \
    -threads $thread_count -log build/$level/logs/eco.$script.log flow/partition/$script.tcl > /dev/null
}
puts [exec cat $file]
