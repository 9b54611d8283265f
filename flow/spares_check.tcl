source flow/lib.tcl

set level $::env(LEVEL)
set database $::env(DATABASE)
source flow/$level/setup.tcl
read_db $database

# CLUSTERS
# The plan comes again from the level's rows, fences and blockages, which no stage after the floorplan
# changes. Every planned cell must be there with its master, fixed within reach of its cluster, with
# its inputs on the cluster's tie net and, for a gate, its output open. The flops are dont_touch from
# the clock stage on, so a placed database is checked with SPARE_FLOPS_FREE set.
set reach [dbu 5.0]
set flops_held [expr {![info exists ::env(SPARE_FLOPS_FREE)]}]
set failures {}
set plan [spare_plan $spare_pitch]
set row_height [[[lindex [[block] getRows] 0] getSite] getHeight]
set width [spare_width]
set centres {}
foreach cluster $plan {
  lassign $cluster index x0 y0
  lappend centres [list $index [expr {$x0 + $width / 2}] [expr {$y0 + $row_height}]]
  set low [[block] findNet [format "spare_%02d_low" $index]]
  foreach cell $spare_cells {
    set name [spare_name $index $cell]
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
      lappend failures "$name is missing"
      continue
    }
    set master [[spare_master $cell] getName]
    if {[[$inst getMaster] getName] ne $master} {
      lappend failures "$name is a [[$inst getMaster] getName], not a $master"
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
      lappend failures "$name is [$inst getPlacementStatus], not FIRM"
    }
    lassign [$inst getLocation] x y
    if {abs($x - $x0) > $reach || abs($y - $y0) > $reach} {
      lappend failures [format "%s lies at %.3f %.3f um, away from its cluster at %.3f %.3f um" $name \
        [microns $x] [microns $y] [microns $x0] [microns $y0]]
    }
    if {([lindex $cell 0] ne "flop" || $flops_held) && ![$inst isDoNotTouch]} {
      lappend failures "$name is not dont_touch"
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[lindex $cell 0] eq "flop"} {
        if {$pin eq "D" && ($low eq "NULL" || $net ne $low)} {
          lappend failures "$name/D is not on its cluster's tie net"
        } elseif {$pin ne "D" && $net eq "NULL"} {
          lappend failures "$name/$pin is open"
        }
      } elseif {[lindex $cell 0] eq "tie"} {
        if {$low eq "NULL" || $net ne $low} {
          lappend failures "$name/$pin does not drive its cluster's tie net"
        }
      } elseif {[$iterm isInputSignal] && ($low eq "NULL" || $net ne $low)} {
        lappend failures "$name/$pin is not on its cluster's tie net"
      } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
        lappend failures "$name/$pin drives [$net getName]"
      }
    }
  }
}
set expected [expr {[llength $plan] * [llength $spare_cells]}]
set found [llength [spare_instances]]
if {$found != $expected} {
  lappend failures "$found spare cells in the database against $expected planned"
}
if {[llength $plan] == 0} {
  lappend failures "no cluster planned"
}

# REACH
# Distance from each standard cell to the centre of the nearest cluster
set farthest 0
set farthest_cell ""
set farthest_cluster ""
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] ne "CORE" || [string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest inf
  set nearest_cluster ""
  foreach centre $centres {
    set distance [expr {hypot($x - [lindex $centre 1], $y - [lindex $centre 2])}]
    if {$distance < $nearest} {
      set nearest $distance
      set nearest_cluster [lindex $centre 0]
    }
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_cell [$inst getName]
    set farthest_cluster $nearest_cluster
  }
}

# LIST
if {[info exists ::env(REPORT)]} {
  set stream [open $::env(REPORT) w]
  puts $stream "cluster\tcell\tmaster\tx_um\ty_um\torientation"
  foreach inst [lsort -command compare_names [spare_instances]] {
    lassign [$inst getLocation] x y
    puts $stream [format "%s\t%s\t%s\t%.3f\t%.3f\t%s" [lindex [split [$inst getName] _] 1] [$inst getName] \
      [[$inst getMaster] getName] [microns $x] [microns $y] [$inst getOrient]]
  }
  close $stream
}

# VERDICT
set summary [format "%d clusters, %d spare cells, farthest cell %s at %.1f um from cluster %s" [llength $plan] \
  $found $farthest_cell [microns $farthest] $farthest_cluster]
foreach failure [lrange $failures 0 19] {
  puts "FAIL spares $level: $failure"
}
if {[llength $failures] > 20} {
  puts "FAIL spares $level: [expr {[llength $failures] - 20}] more"
}
if {[llength $failures] > 0} {
  puts "FAIL spares $level ($database): $summary"
  exit 1
}
puts "PASS spares $level ($database): $summary"
