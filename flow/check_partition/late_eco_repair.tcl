source flow/lib.tcl
source flow/route_lib.tcl
source flow/fence.tcl
source flow/resize_fit.tcl
source flow/check_partition/setup.tcl

# TIMING ON EXTRACTED WIRES
set eco_dir $::env(ECO_DIR)
set from [expr {[info exists ::env(FROM)] ? $::env(FROM) : "route"}]
set file $eco_dir/reports/late_eco.rpt
read_platform
read_corners {slow fast}
read_db $eco_dir/$from.odb
set ::clock_tree_built 1
read_repair_constraints constraints/$level.view.sdc
set_repair_rc
set_wire_rc -clock -layer M5
set_repair_cells
set_dont_use {HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}
foreach corner {slow fast} {
  read_spef -corner $corner $eco_dir/$from.spef
}
set stream [open $file a]
puts $stream [expr {$from eq "route" ? "routed, extracted" : "second round: $from, extracted"}]
close $stream
report_corner_slack $file
report_check_types -max_slew -max_capacitance -violators > $eco_dir/reports/route.electrical.rpt
set violators [regexp -all -line {VIOLATED} [exec cat $eco_dir/reports/route.electrical.rpt]]
set setup_slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
set stream [open $file a]
puts $stream "slew and capacitance violators: $violators"
close $stream

# REPAIR
# Only where the routed ECO misses its limits or keeps less than the repair's own margins of 15 ps of
# setup and 10 ps of hold. One round on the first build's wires ended at +7.3 and +6.7 ps, so a second
# round runs on the first round's routed and extracted database. Only new and resized cells move, and
# their nets lose their wires for the detailed route that follows.
if {$setup_slack >= 15.0 && $hold_slack >= 10.0 && $violators == 0} {
  set stream [open $file a]
  puts $stream "repair: none needed"
  close $stream
  if {$from eq "route"} {
    write_db $eco_dir/eco.odb
  }
  return
}

set cells {}
foreach inst [[block] getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
# Frozen cells keep their place: repair may buffer their nets and resize a few, but every frozen cell is
# locked in legalization, since [frozen] placement counts every frozen cell that moves. (Marking the
# frozen cells dont-touch stopped hold repair: RSZ-3006, no buffer ahead of a dont-touch load.) The
# patch's own cells may move to make room for the repair's cells.
package require json
set stream [open $eco_dir/patch.json]
set patch [json::json2dict [read $stream]]
close $stream
set own {}
foreach cell [dict get $patch cells] {
  dict set own [dict get $cell name] 1
}
foreach register [dict get $patch registers] {
  if {[dict get $register added]} {
    dict set own [dict get $register name] 1
    dict set own [string map {[ \\[ ] \\]} [dict get $register name]] 1
  }
}
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
global_route -start_incremental

# A frozen cell that repair makes wider, where the sites for it are taken, gets its old master back
# (flow/resize_fit.tcl), and repair runs again with that cell dont_touch, so that it finds another
# move; hold repair, which only adds cells, runs with every frozen cell free, since a dont_touch load
# stops it (RSZ-3006). A third pass gives back what it still finds without repairing again. On the
# placed ECO with global-route parasitics, setup repair had made the frozen hold cell hold10006 a BUFx2,
# one site wider than the space beside it. Setup repair removes no buffer: in that trial's second pass
# it removed the frozen hold cell hold4942, and [frozen] placement counts a removed frozen cell.
set kept_narrow {}
set given_back 0
for {set pass 1} {$pass <= 3} {incr pass} {
  foreach name $kept_narrow {
    [[block] findInst $name] setDoNotTouch 1
  }
  bar_delay_cells
  spare_free repair_design -slew_margin 10 -cap_margin 10
  spare_free repair_timing -setup -setup_margin 15 -repair_tns 100 -skip_buffer_removal
  foreach name $kept_narrow {
    [[block] findInst $name] setDoNotTouch 0
  }
  allow_hold_cells
  spare_free repair_timing -hold -hold_margin 10 -setup_margin 15
  set reverted [revert_unfit_resizes $cells $own]
  set stream [open $file a]
  foreach item $reverted {
    lassign $item name wider old_master reason
    puts $stream "repair pass $pass: $name keeps $old_master, since $wider stands $reason"
    lappend kept_narrow $name
  }
  close $stream
  incr given_back [llength $reverted]
  if {[llength $reverted] == 0} {
    break
  }
}
if {$pass > 3} {
  set stream [open $file a]
  puts $stream "repair: the third pass gave back a wider master, and repair did not run after it"
  close $stream
}

set fenced [fence_new_cells $cells]
set locked {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && ![dict exists $own $name] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set moved_own 0
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[dict exists $own $name] && [lindex [dict get $cells $name] 1] ne [$inst getLocation]} {
    incr moved_own
  }
}

set changed {}
set resized 0
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  }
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
global_route -end_incremental -congestion_report_file $eco_dir/reports/congestion_repair.rpt
set stream [open $file a]
puts $stream "repair: [expr {[llength [[block] getInsts]] - [dict size $cells]}] cells added ($fenced in a fence), $resized resized in place ($given_back given back their old master), $moved_own of the patch's cells moved in legalization, [dict size $changed] nets routed again"
close $stream
write_db $eco_dir/repaired.odb
