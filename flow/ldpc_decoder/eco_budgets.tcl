source flow/lib.tcl
source flow/route_lib.tcl
source flow/ldpc_decoder/lib.tcl
source flow/ldpc_decoder/budgets.tcl
set corners {slow}
source flow/ldpc_decoder/setup.tcl

# PARTITION OUTPUT HOLD BUDGETS AT SS
# The ECO stage's first session (flow/ldpc_decoder/eco.tcl starts it): on the routed, extracted top at
# SS alone, the partition outputs that feed the top's cells are held to their budgets
# (add_partition_output_hold_budgets), and hold repair adds delay on the top's side where less than
# 5 ps is left, with a margin of 10 ps. The top's registers are clocked later than the partitions' at
# SS, so the budgets bind there; the session at FF that follows checks them at FF. New and changed
# cells' nets are routed globally here and in detail at the end of the stage. Writes OUT.
set spef $::env(SPEF)
set out $::env(OUT)
set file [report_file $level eco.rpt]

read_platform
read_corners $corners
read_partition_views $corners
if {[llength $timed_partitions] != [llength $partitions]} {
  error "the budgets need the partitions' timing views, and only '$timed_partitions' have one for $corners"
}
read_db [stage_file $level route]
set ::clock_tree_built 1
read_spef $spef
read_repair_constraints $sdc
unset_case_analysis [get_ports scan_en]
set budget_pins [add_partition_output_hold_budgets $partition_views slow]
set_repair_rc
set_wire_rc -clock -layer M5
set_repair_cells

set hold_slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] min]]
set stream [open $file w]
puts $stream "routed, extracted, SS alone, with [llength $budget_pins] partition output hold budgets"
puts $stream [format "slow min worst_slack_ps %.1f" $hold_slack]
close $stream
report_checks -path_delay min -digits 1 -group_path_count 20 > [report_file $level eco.slow.before.rpt]

set changed {}
if {$hold_slack < 5.0} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  set cells {}
  foreach inst [[block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  global_route -start_incremental
  allow_hold_cells
  spare_free repair_timing -hold -hold_margin 10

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
  foreach net [dict values $changed] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file [report_file $level congestion_eco_budgets.rpt]
  set stream [open $file a]
  puts $stream "budget repair: [expr {[llength [[block] getInsts]] - [dict size $cells]}] cells added, [dict size $changed] nets to route again"
  puts $stream [format "after repair, the new nets estimated: slow min worst_slack_ps %.1f" \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] min]]]
  close $stream
} else {
  set stream [open $file a]
  puts $stream "budget repair: none needed"
  close $stream
}
write_db $out
set stream [open $out.nets w]
puts $stream [join [lsort [dict keys $changed]] \n]
close $stream
