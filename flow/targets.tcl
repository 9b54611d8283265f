source flow/lib.tcl

set level $::env(LEVEL)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "finish"}]
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : [stage_file $level $stage]}]

set failures 0
proc verdict {name passed detail} {
  global failures
  puts [format "%s %-34s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr failures
  }
}

if {![file readable $database]} {
  verdict "database $level" 0 "cannot read $database"
  exit 1
}
read_db $database
if {[[block] getName] ne $level} {
  verdict "database $level" 0 "$database holds [[block] getName], not $level"
  exit 1
}

# SPECIFICATION TARGETS
# Utilization counts standard cells with taps, without fill and decap, plus macros, over the core, as
# the floorplan check and the stage reports do. The target sizes the core for the synthesized netlist,
# so it is judged on the floorplan, within a point either way. Later stages print their figure only,
# since the repair, clock and hold buffers come on top.
set utilization_target [dict create check_partition 54.0 symbol_partition 48.0]
set utilization_margin 1.0            ;# points either way, at the floorplan
set aspect_target 2.0                 ;# long edge over short edge
set aspect_tolerance 0.02             ;# share of the target
set channel_limit 12.0
set slvt_limit 25.0

set die [[block] getDieArea]
set core [[block] getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]

# CELLS
set cells 0
set slvt 0
set cell_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}

# UTILIZATION AND OUTLINE
if {[dict exists $utilization_target $level]} {
  set target [dict get $utilization_target $level]
  set core_area [expr {$core_width * $core_height}]
  set utilization [expr {100.0 * ($cell_area + [macro_area]) / $core_area}]
  set rounded [expr {round(10 * $utilization) / 10.0}]
  set detail [format "%.1f%% at the %s stage (%.1f%% to %.1f%% at the floorplan), %.0f um2 of cells and %.0f um2 of macros in %.0f um2 of core" \
    $utilization $stage [expr {$target - $utilization_margin}] [expr {$target + $utilization_margin}] $cell_area [macro_area] $core_area]
  if {$stage eq "floorplan"} {
    verdict "utilization $level" [expr {abs($rounded - $target) <= $utilization_margin}] $detail
  } else {
    puts [format "INFO %-34s %s" "utilization $level" $detail]
  }

  # Sides that carry signal pins
  set pin_sides {}
  foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$bterm getBBox]
    set side [expr {[$box xMax] >= [$die xMax] ? "east" : [$box xMin] <= [$die xMin] ? "west" :
                    [$box yMin] <= [$die yMin] ? "south" : "north"}]
    dict incr pin_sides $side
  }

  # The check-node outline needs its one pin edge long. The symbol partition is upright, twice as tall
  # as it is wide.
  set long [expr {max($core_width, $core_height)}]
  set short [expr {min($core_width, $core_height)}]
  set aspect [expr {$long / $short}]
  set long_sides [expr {$core_height >= $core_width ? {east west} : {north south}}]
  if {$level eq "check_partition"} {
    set shape_ok [expr {[dict size $pin_sides] == 1 && [lindex [dict keys $pin_sides] 0] in $long_sides}]
    set shape "signal pins on [join [dict keys $pin_sides] { and }], long sides [join $long_sides { and }]"
  } else {
    set shape_ok [expr {$core_height > $core_width}]
    set shape [expr {$shape_ok ? "upright" : "lying on its long side"}]
  }
  verdict "outline $level" [expr {$shape_ok && abs($aspect - $aspect_target) <= $aspect_tolerance * $aspect_target}] \
    [format "core %.3f x %.3f um, %.3f:1 (%.1f:1 +- %.0f%%), %s" $core_width $core_height $aspect \
      $aspect_target [expr {100 * $aspect_tolerance}] $shape]
}

# SLVT
# Every cell of the level but blocks, fill, decap and taps counts. A partition's cells count at its own level.
if {$cells == 0} {
  verdict "slvt $level" 0 "no standard cells in $database"
} else {
  set share [expr {100.0 * $slvt / $cells}]
  verdict "slvt $level" [expr {$share <= $slvt_limit}] \
    [format "%.1f%% (at most %.0f%%), %d of %d cells" $share $slvt_limit $slvt $cells]
}

# TOP CHANNELS
# A channel is the gap between two facing partition edges, or between a partition edge and the die edge
# or a macro edge that faces it (see the specification's Floorplan). Parts of the gap that another
# block or a row of top logic covers do not count, so the top's own placement region is no channel.
# A channel's width is its shorter dimension.
#
# The centre column above the symbol partition is no channel but an open area that the outlines leave:
# two check-node partitions stacked on each side set the die's height, and the top's logic and staging
# stand south of the symbol partition. It is derived from the outlines here, between the east edge of
# the west check-node column and the west edge of the east one, from the symbol partition's north edge
# to the die's north edge. A gap inside it is reported with the column and not judged as a channel;
# every other gap is.
proc box_of {object} {
  set box [$object getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Turns a box so that the side faces east: x runs across the channel and y along it.
proc turned {box side} {
  lassign $box x0 y0 x1 y1
  switch $side {
    east  { return [list $x0 $y0 $x1 $y1] }
    west  { return [list [expr {-$x1}] $y0 [expr {-$x0}] $y1] }
    north { return [list $y0 $x0 $y1 $x1] }
    south { return [list [expr {-$y1}] $x0 [expr {-$y0}] $x1] }
  }
}

proc unturned {box side} {
  lassign $box x0 y0 x1 y1
  switch $side {
    east  { return [list $x0 $y0 $x1 $y1] }
    west  { return [list [expr {-$x1}] $y0 [expr {-$x0}] $y1] }
    north { return [list $y0 $x0 $y1 $x1] }
    south { return [list $y0 [expr {-$x1}] $y1 [expr {-$x0}]] }
  }
}

# Parts of the span lo..hi that no covering interval hides.
proc free_spans {lo hi covers} {
  set spans {}
  set start $lo
  foreach cover [lsort -real -index 0 $covers] {
    lassign $cover c0 c1
    if {$c0 > $start} {
      lappend spans [list $start [expr {min($c0, $hi)}]]
    }
    set start [expr {max($start, $c1)}]
    if {$start >= $hi} {
      break
    }
  }
  if {$start < $hi} {
    lappend spans [list $start $hi]
  }
  set kept {}
  foreach span $spans {
    if {[lindex $span 1] - [lindex $span 0] > 0.001} {
      lappend kept $span
    }
  }
  return $kept
}

if {$level eq "ldpc_decoder"} {
  set partitions {}
  set obstacles {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set name [string map {\\ {}} [$inst getName]]
      lappend obstacles [list $name [box_of $inst]]
      if {[$master getName] ni $macro_masters} {
        lappend partitions [list $name [box_of $inst]]
      }
    }
  }
  foreach row [[block] getRows] {
    lappend obstacles [list "top rows" [box_of $row]]
  }
  set die_box [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]

  # CENTRE COLUMN
  set symbol_boxes {}
  set west_edges {}
  set east_edges {}
  lassign $die_box die_x0 die_y0 die_x1 die_y1
  foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "symbol_partition"} {
      lappend symbol_boxes [box_of $inst]
    } elseif {$master eq "check_partition"} {
      lassign [box_of $inst] x0 y0 x1 y1
      if {abs($x0 - $die_x0) < 0.001} {
        lappend west_edges $x1
      } elseif {abs($x1 - $die_x1) < 0.001} {
        lappend east_edges $x0
      }
    }
  }
  set column {}
  if {[llength $symbol_boxes] == 1 && [llength $west_edges] == 2 && [llength $east_edges] == 2} {
    set column [list [tcl::mathfunc::max {*}$west_edges] [lindex $symbol_boxes 0 3] \
      [tcl::mathfunc::min {*}$east_edges] $die_y1]
  }
  proc inside_column {strip column} {
    if {![llength $column]} {
      return 0
    }
    lassign $strip x0 y0 x1 y1
    lassign $column cx0 cy0 cx1 cy1
    return [expr {$x0 >= $cx0 - 0.001 && $y0 >= $cy0 - 0.001 && $x1 <= $cx1 + 0.001 && $y1 <= $cy1 + 0.001}]
  }

  set channels {}
  set open {}
  foreach partition $partitions {
    lassign $partition name box
    foreach side {east west north south} {
      lassign [turned $box $side] ax0 ay0 ax1 ay1
      set die_face [lindex [turned $die_box $side] 2]
      set partners [list [list "die $side edge" [list $die_face $ay0 [expr {$die_face + 1}] $ay1]]]
      foreach other $obstacles {
        if {[lindex $other 0] ne $name && [lindex $other 0] ne "top rows"} {
          lappend partners [list [lindex $other 0] [turned [lindex $other 1] $side]]
        }
      }
      foreach partner $partners {
        lassign $partner partner_name partner_box
        lassign $partner_box bx0 by0 bx1 by1
        set gap [expr {$bx0 - $ax1}]
        set lo [expr {max($ay0, $by0)}]
        set hi [expr {min($ay1, $by1)}]
        if {$gap <= 0.001 || $hi - $lo <= 0.001} {
          continue
        }
        set covers {}
        foreach other $obstacles {
          lassign $other other_name other_box
          if {$other_name eq $name || $other_name eq $partner_name} {
            continue
          }
          lassign [turned $other_box $side] cx0 cy0 cx1 cy1
          if {$cx0 < $bx0 - 0.001 && $cx1 > $ax1 + 0.001 && $cy0 < $hi && $cy1 > $lo} {
            lappend covers [list $cy0 $cy1]
          }
        }
        foreach span [free_spans $lo $hi $covers] {
          set length [expr {[lindex $span 1] - [lindex $span 0]}]
          set strip [unturned [list $ax1 [lindex $span 0] $bx0 [lindex $span 1]] $side]
          set key [lmap value $strip {format %.3f $value}]
          if {[inside_column $strip $column]} {
            dict set open $key [list $name $partner_name $gap $length [expr {min($gap, $length)}] $key]
          } else {
            dict set channels $key [list $name $partner_name $gap $length [expr {min($gap, $length)}] $key]
          }
        }
      }
    }
  }

  # What stands in the column: cells by kind, rows, and supply straps by layer.
  if {[llength $column]} {
    lassign $column cx0 cy0 cx1 cy1
    set kinds {}
    foreach inst [[block] getInsts] {
      lassign [box_of $inst] x0 y0 x1 y1
      if {$x1 > $cx0 + 0.001 && $x0 < $cx1 - 0.001 && $y1 > $cy0 + 0.001 && $y0 < $cy1 - 0.001} {
        set master [$inst getMaster]
        set kind [expr {[$master isFiller] ? "fill" : [string match DECAP* [$master getName]] ? "decap" :
          [$master isBlock] ? "block" : "logic"}]
        dict incr kinds $kind
      }
    }
    set rows 0
    foreach row [[block] getRows] {
      lassign [box_of $row] x0 y0 x1 y1
      if {$x1 > $cx0 + 0.001 && $x0 < $cx1 - 0.001 && $y1 > $cy0 + 0.001 && $y0 < $cy1 - 0.001} {
        incr rows
      }
    }
    set straps {}
    foreach net [[block] getNets] {
      if {[$net getSigType] ni {POWER GROUND}} {
        continue
      }
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          if {[$wire isVia]} {
            continue
          }
          lassign [lmap value [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]] {microns $value}] x0 y0 x1 y1
          if {$x1 > $cx0 + 0.001 && $x0 < $cx1 - 0.001 && $y1 > $cy0 + 0.001 && $y0 < $cy1 - 0.001} {
            dict incr straps [[$wire getTechLayer] getName]
          }
        }
      }
    }
    set contents [expr {[dict size $kinds] ? [join [lmap {kind count} $kinds {format "%d %s" $count $kind}] ", "] : "no cell"}]
    puts [format "     centre column (open area, no channel): %.3f x %.3f um, %.0f um2, at %s; %s, %d rows; supply straps %s" \
      [expr {$cx1 - $cx0}] [expr {$cy1 - $cy0}] [expr {($cx1 - $cx0) * ($cy1 - $cy0)}] \
      [lmap value $column {format %.3f $value}] $contents $rows \
      [expr {[dict size $straps] ? [join [lmap {layer count} $straps {format "%s %d" $layer $count}] ", "] : "none"}]]
    foreach gap [dict values $open] {
      lassign $gap from to gap_width length width strip
      puts [format "     in the column: %s to %s, %.3f um by %.3f um, at %s" $from $to $gap_width $length $strip]
    }
  }

  if {[llength $partitions] != 5} {
    verdict "channels $level" 0 "found [llength $partitions] partitions, expected 5"
  } elseif {![llength $column]} {
    verdict "channels $level" 0 "no centre column: expected one symbol partition and two check-node partitions on each die edge"
  } elseif {[dict size $channels] == 0} {
    verdict "channels $level" 0 "no channel found around the partitions"
  } else {
    set sorted [lsort -real -decreasing -index 4 [dict values $channels]]
    foreach channel $sorted {
      lassign $channel from to gap length width strip
      puts [format "     channel %s to %s: %.3f um wide, %.3f um long, at %s" $from $to $width \
        [expr {max($gap, $length)}] $strip]
    }
    lassign [lindex $sorted 0] from to gap length width strip
    verdict "channels $level" [expr {$width <= $channel_limit}] \
      [format "widest %.3f um (at most %.0f um), %s to %s at %s" $width $channel_limit $from $to $strip]
  }
}

if {$failures > 0} {
  puts "targets $level ($database): $failures failed"
  exit 1
}
puts "targets $level ($database): all passed"
