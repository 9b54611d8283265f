source flow/lib.tcl
source flow/route_lib.tcl
source flow/fence.tcl

# TIMING REPAIR ON THE ROUTED PARTITION
# The routed wires are extracted with the kit's rules, and repair sees those parasitics at both corners.
# On the first routed symbol partition this read -67.3 ps of setup, +12.4 ps of hold and slews up to
# 458 ps, against sign-off's -66.9 ps, +12.4 ps and 458 ps. Cells that repair leaves unchanged keep
# their place and wires; the nets of new, resized and moved cells are routed again.
# A second round starts from the first round's database and extraction, where the first left the
# partition below its margins: hold cells placed on estimated wires lost up to 7 ps once routed.
set view_sdc constraints/$level.view.sdc
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set from [lindex {route eco} [expr {$round - 1}]]
set spef build/$level/$from.spef
set file [report_file $level eco.rpt]
file delete build/$level/eco.round2
if {$round == 1} {
  exec -ignorestderr env LEVEL=$level STAGE=route SPEF=$spef openroad -no_init -no_splash -exit \
    -threads $thread_count -log build/$level/logs/eco.route_extract.log flow/partition/extract.tcl > /dev/null
}

load_clocked_stage $level $from {slow fast} $view_sdc
set_repair_cells
set_dont_use {HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
if {$round == 1} {
  set stream [open $file w]
  puts $stream "routed, extracted"
  close $stream
  report_corner_slack $file
} else {
  set stream [open $file a]
  puts $stream "second round"
  close $stream
}
report_check_types -max_slew -max_capacitance -violators > [report_file $level $from.electrical.rpt]
set violators [regexp -all -line {VIOLATED} [exec cat [report_file $level $from.electrical.rpt]]]
if {$round == 1} {
  set stream [open $file a]
  puts $stream "slew and capacitance violators: $violators"
  close $stream
}

# The stage repairs only where the routed partition misses its limits, or keeps less than 5 ps of setup
# or 6 ps of hold: flat timing found hold inside a partition a few ps worse than alone.
set setup_slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]

# Nets that the detailed router left with a marker are routed again from their global routes, with every
# net that has a pin or an M1 to M7 guide within 0.5 um of a marker. On three builds of the symbol
# partition Lef58EolKeepOut markers at one register file's read-data pins outlived all 64 iterations of
# the router, and on the third the ECO stage's routing of the marker's own four nets left both.
proc marker_boxes {report} {
  set stream [open $report]
  set text [read $stream]
  close $stream
  set markers [regexp -all -line {^\s*violation type:} $text]
  set boxes {}
  foreach {line x1 y1 x2 y2 layer} [regexp -all -inline -line \
      {^\s*bbox = \(\s*(\S+),\s*(\S+)\s*\) - \(\s*(\S+),\s*(\S+)\s*\) on Layer (\S+)\s*$} $text] {
    lappend boxes [list $x1 $y1 $x2 $y2 $layer]
  }
  if {[llength $boxes] != $markers} {
    error "marker_boxes: $markers markers but [llength $boxes] boxes in $report"
  }
  return $boxes
}

proc nets_near_markers {report margin} {
  set windows {}
  foreach box [marker_boxes $report] {
    lassign $box x1 y1 x2 y2
    lappend windows [list [expr {[ord::microns_to_dbu $x1] - [ord::microns_to_dbu $margin]}] \
      [expr {[ord::microns_to_dbu $y1] - [ord::microns_to_dbu $margin]}] \
      [expr {[ord::microns_to_dbu $x2] + [ord::microns_to_dbu $margin]}] \
      [expr {[ord::microns_to_dbu $y2] + [ord::microns_to_dbu $margin]}]]
  }
  set nets {}
  if {[llength $windows] == 0} {
    return $nets
  }
  foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set near 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      foreach window $windows {
        lassign $window wx1 wy1 wx2 wy2
        if {[$box xMin] <= $wx2 && [$box xMax] >= $wx1 && [$box yMin] <= $wy2 && [$box yMax] >= $wy1} {
          set near 1
          break
        }
      }
      if {$near} {
        break
      }
    }
    if {!$near} {
      foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        foreach window $windows {
          lassign $window wx1 wy1 wx2 wy2
          if {[$box xMin] <= $wx2 && [$box xMax] >= $wx1 && [$box yMin] <= $wy2 && [$box yMax] >= $wy1} {
            set near 1
            break
          }
        }
        if {$near} {
          break
        }
      }
    }
    if {$near} {
      lappend nets $net
    }
  }
  return $nets
}

set marker_nets {}
set drc_report [report_file $level [lindex {route_drc.rpt eco_drc.rpt} [expr {$round - 1}]]]
if {$round == 1 || [file exists $drc_report]} {
  set marker_nets [routed_marker_nets $drc_report]
  foreach net [nets_near_markers $drc_report 0.5] {
    if {$net ni $marker_nets} {
      lappend marker_nets $net
    }
  }
}
set stream [open $file a]
puts $stream "nets at router markers, with their neighbours: [llength $marker_nets]"
close $stream
if {$setup_slack >= 5.0 && $hold_slack >= 6.0 && $violators == 0 && [llength $marker_nets] == 0} {
  set stream [open $file a]
  puts $stream "repair: none needed"
  close $stream
  if {$round == 1} {
    check_grid_clear_of_macros
    save_stage $level eco
    file copy -force $spef build/$level/eco.spef
  }
  puts [exec cat $file]
  return
}

set cells {}
foreach inst [[block] getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental
bar_delay_cells
spare_free repair_design -slew_margin 10 -cap_margin 10
spare_free repair_timing -setup -setup_margin 15 -repair_tns 100
allow_hold_cells
# Hold cells timed on estimated wires lost 2 to 5 ps once routed: with a margin of 10 ps the check
# partition's rounds ended at +5.7 and +7.5 ps, so the margin is 15 ps and a second round is the fallback.
# A level may set its own (eco_hold_margin).
if {![info exists eco_hold_margin]} {
  set eco_hold_margin 15
}
spare_free repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 15

set fenced [fence_new_cells $cells]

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
puts $stream "repair: [expr {[llength [[block] getInsts]] - [dict size $cells]}] cells added ($fenced in a fence), [dict size $changed] nets routed again"
close $stream
# A level that sets eco_route_all routes every net again from its global route once repair has changed
# anything, as its route stage does. On the symbol partition with spares, the incremental route of the
# repaired nets stopped at DRT-1231 on an unchanged flop's scan enable pin in two builds, and then left
# 175 markers on the new cells' nets through 64 passes and two routes of their neighbours.
set routed_all 0
if {[info exists eco_route_all] && $eco_route_all && [dict size $changed] > 0} {
  foreach net [[block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr routed_all
    }
  }
  set stream [open $file a]
  puts $stream "every net routed again from its global route: $routed_all nets"
  close $stream
}
if {[dict size $changed] > 0} {
  set_thread_count $route_thread_count
  set retried [detailed_route_retrying 3 -output_drc [report_file $level eco_drc.rpt] -droute_end_iter 64 -verbose 1]
  # Markers that outlive the route take their neighbours within 1 um, then 2 um, to a route of their own.
  foreach margin {1.0 2.0} {
    set near [nets_near_markers [report_file $level eco_drc.rpt] $margin]
    if {[llength $near] == 0} {
      break
    }
    foreach net $near {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    set stream [open $file a]
    puts $stream "markers left: [llength [marker_boxes [report_file $level eco_drc.rpt]]]; [llength $near] nets within $margin um routed again"
    close $stream
    lappend retried {*}[detailed_route_retrying 3 -output_drc [report_file $level eco_drc.rpt] -droute_end_iter 64 \
      -verbose 1]
  }
  set_thread_count $thread_count
  set stream [open $file a]
  puts $stream "markers left after the ECO route: [llength [marker_boxes [report_file $level eco_drc.rpt]]]"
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
    -threads $thread_count -log build/$level/logs/eco.$script.$round.log flow/partition/$script.tcl > /dev/null
}

# SECOND ROUND
set stream [open $file]
set text [read $stream]
close $stream
# The Makefile starts the second round in a session of its own when this file exists: started from
# this session, which still holds the first round's router, it ran out of memory.
set setup_slack [lindex [regexp -all -inline -line {^slow max worst_slack_ps (\S+)} $text] end]
set hold_slack [lindex [regexp -all -inline -line {^fast min worst_slack_ps (\S+)} $text] end]
set violators [lindex [regexp -all -inline -line {^slew and capacitance violators: (\d+)} $text] end]
if {$round == 1 && ($setup_slack < 5.0 || $hold_slack < 6.0 || $violators > 0)} {
  set stream [open build/$level/eco.round2 w]
  close $stream
}
puts [exec cat $file]
