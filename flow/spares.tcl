# SPARE CELLS
# One cluster, lower row first: {name master row}. Every master is the x1 cell of the L flavour.
set spare_cells {
  {flop SDFHx1 0} {xor2_0 XOR2x1 0} {xor2_1 XOR2x1 0} {nand2_0 NAND2x1 0} {nand2_1 NAND2x1 0}
  {inv_0 INVx1 0} {tie TIELOx1 0}
  {xor2_2 XOR2x1 1} {xor2_3 XOR2x1 1} {aoi22 AOI22x1 1} {oai22 OAI22x1 1} {nor2_0 NOR2x1 1}
  {nor2_1 NOR2x1 1} {inv_1 INVx1 1} {buf BUFx2 1}
}
set spare_clearance 1.0             ;# from fences and blockages
set spare_row_margin 1.0            ;# from the ends of a row
set spare_on_rows 1
set spare_reach 0.5                 ;# of a pitch, from a grid point to its cluster

proc spare_master {cell} {
  set master [[ord::get_db] findMaster [lindex $cell 1]_ASAP7_75t_L]
  if {$master eq "NULL"} {
    error "spares: no master [lindex $cell 1]_ASAP7_75t_L"
  }
  return $master
}

proc spare_name {index cell} {
  return [format "spare_%02d_%s" $index [lindex $cell 0]]
}

# Widest row of a cluster
proc spare_width {} {
  global spare_cells
  set widths {0 0}
  foreach cell $spare_cells {
    set row [lindex $cell 2]
    lset widths $row [expr {[lindex $widths $row] + [[spare_master $cell] getWidth]}]
  }
  return [tcl::mathfunc::max {*}$widths]
}

proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# A point lies over the standard-cell rows where a row holds it and no fence or blockage does.
proc over_rows {rows_at keepouts x y} {
  if {![dict exists $rows_at $y]} {
    return 0
  }
  set on_row 0
  foreach row [dict get $rows_at $y] {
    set box [$row getBBox]
    if {[$box xMin] <= $x && [$box xMax] >= $x} {
      set on_row 1
    }
  }
  foreach keepout $keepouts {
    if {[boxes_overlap [list $x $y [expr {$x + 1}] [expr {$y + 1}]] $keepout]} {
      return 0
    }
  }
  return $on_row
}

# PLAN
# Cluster sites on a grid of the given pitch, centred on the core. Where a grid point is not fit for a
# cluster, the nearest fit place within half a pitch serves, since the symbol partition's logic runs in
# channels between macro columns that no regular grid meets. A place is fit where both rows of the
# cluster run on past its ends, clear of fences and blockages and at least half a pitch from every
# other cluster. Returns {index x y lower_row upper_row} for each, in database units, in grid order.
proc spare_plan {pitch} {
  global spare_clearance spare_row_margin
  set core [[block] getCoreArea]
  set width [spare_width]
  set clearance [dbu $spare_clearance]
  set margin [dbu $spare_row_margin]
  set site_width [[[lindex [[block] getRows] 0] getSite] getWidth]
  set row_height [[[lindex [[block] getRows] 0] getSite] getHeight]

  # Rows stop at the macros' halos, so macros need no keep-out of their own.
  set keepouts {}
  foreach region [[block] getRegions] {
    foreach box [$region getBoundaries] {
      lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [[block] getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set rows_at {}
  foreach row [[block] getRows] {
    dict lappend rows_at [[$row getBBox] yMin] $row
  }
  set pairs {}
  foreach row_y [dict keys $rows_at] {
    if {[dict exists $rows_at [expr {$row_y + $row_height}]]} {
      dict set pairs $row_y 1
    }
  }

  # Offsets tried around a grid point, nearest first
  set step [dbu $pitch]
  set reach [expr {int($step * $::spare_reach)}]
  set offsets {}
  for {set dx [expr {-$reach / $site_width * $site_width}]} {$dx <= $reach} {incr dx $site_width} {
    for {set dy [expr {-$reach / $row_height * $row_height}]} {$dy <= $reach} {incr dy $row_height} {
      lappend offsets [list [expr {$dx * $dx + $dy * $dy}] $dx $dy]
    }
  }
  set offsets [lsort -integer -index 0 $offsets]

  set columns [expr {int(([$core dx] - $width) / $step) + 1}]
  set lines [expr {int(([$core dy] - 2 * $row_height) / $step) + 1}]
  set x_first [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $step) / 2}]
  set y_first [expr {[$core yMin] + ([$core dy] - ($lines - 1) * $step) / 2}]

  set plan {}
  set index 0
  for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
      set grid_x [expr {$x_first + $column * $step - $width / 2}]
      set grid_y [expr {$y_first + $line * $step}]
      set grid_x [expr {[$core xMin] + ($grid_x - [$core xMin]) / $site_width * $site_width}]
      set grid_y [expr {[$core yMin] + ($grid_y - [$core yMin]) / $row_height * $row_height}]
      if {$::spare_on_rows && ![over_rows $rows_at $keepouts [expr {$grid_x + $width / 2}] $grid_y]} {
        continue
      }
      foreach offset $offsets {
        set y0 [expr {$grid_y + [lindex $offset 2]}]
        if {![dict exists $pairs $y0]} {
          continue
        }
        set x0 [expr {$grid_x + [lindex $offset 1]}]
        set x1 [expr {$x0 + $width}]
        set rows {}
        foreach row_y [list $y0 [expr {$y0 + $row_height}]] {
          foreach row [dict get $rows_at $row_y] {
            set box [$row getBBox]
            if {[$box xMin] <= $x0 - $margin && [$box xMax] >= $x1 + $margin} {
              lappend rows $row
              break
            }
          }
        }
        if {[llength $rows] != 2} {
          continue
        }
        set footprint [list [expr {$x0 - $clearance}] [expr {$y0 - $clearance}] \
          [expr {$x1 + $clearance}] [expr {$y0 + 2 * $row_height + $clearance}]]
        set fit 1
        foreach keepout $keepouts {
          if {[boxes_overlap $footprint $keepout]} {
            set fit 0
            break
          }
        }
        foreach cluster $plan {
          if {$fit && hypot($x0 - [lindex $cluster 1], $y0 - [lindex $cluster 2]) < $reach} {
            set fit 0
          }
        }
        if {$fit} {
          lappend plan [list $index $x0 $y0 {*}$rows]
          incr index
          break
        }
      }
    }
  }
  return $plan
}

# CREATION
# Every gate input and the flop's D are tied low by the cluster's own tie cell, and gate outputs stay
# open. The flop clocks from the clock port, ahead of every clock gate, and shifts on the scan enable;
# the chain stitching joins its SI and its QN net with the other flops. Gates, tie cells and tie nets are
# dont_touch. The flops become dont_touch once the tree is built, since the tree builder stops at a
# dont_touch sink (ODB-0370). Returns the clusters.
proc spare_create {pitch clock_port scan_enable_port} {
  global spare_cells
  set clock_net [[find_port $clock_port] getNet]
  set enable_net [past_port_buffer [[find_port $scan_enable_port] getNet]]
  set plan [spare_plan $pitch]
  set held {}
  foreach cluster $plan {
    lassign $cluster index x0 y0 lower upper
    set low [odb::dbNet_create [block] [format "spare_%02d_low" $index]]
    set x {}
    dict set x 0 $x0
    dict set x 1 $x0
    foreach cell $spare_cells {
      set master [spare_master $cell]
      set inst [odb::dbInst_create [block] $master [spare_name $index $cell]]
      set row [lindex [list $lower $upper] [lindex $cell 2]]
      $inst setOrient [$row getOrient]
      $inst setLocation [dict get $x [lindex $cell 2]] [[$row getBBox] yMin]
      $inst setPlacementStatus PLACED
      dict set x [lindex $cell 2] [expr {[dict get $x [lindex $cell 2]] + [$master getWidth]}]

      switch [lindex $cell 0] {
        tie {
          [$inst findITerm L] connect $low
          lappend held $inst
        }
        flop {
          [$inst findITerm D] connect $low
          [$inst findITerm SE] connect $enable_net
          [$inst findITerm CLK] connect $clock_net
          [$inst findITerm QN] connect [odb::dbNet_create [block] [format "spare_%02d_scan" $index]]
        }
        default {
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
              $iterm connect $low
            }
          }
          lappend held $inst
        }
      }
    }
    lappend held $low
  }

  # The supply connection passes over dont_touch cells.
  global_connect
  foreach object $held {
    $object setDoNotTouch 1
  }
  puts "spares: [llength $plan] clusters of [llength $spare_cells] cells on a $pitch um grid"
  return $plan
}

proc spare_instances {{kind *}} {
  set insts {}
  foreach inst [[block] getInsts] {
    if {[string match "spare_*_$kind" [$inst getName]]} {
      lappend insts $inst
    }
  }
  return $insts
}

# Spares keep the place that the placement stage gave them.
proc spare_fix {} {
  foreach inst [spare_instances] {
    $inst setPlacementStatus FIRM
  }
}

proc spare_hold_flops {} {
  foreach inst [spare_instances flop] {
    $inst setDoNotTouch 1
  }
}

# A DEF carries no dont_touch, so a level read back from one takes it again here.
proc spare_hold_all {} {
  foreach inst [spare_instances] {
    $inst setDoNotTouch 1
  }
  foreach net [[block] getNets] {
    if {[string match spare_*_low [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
}

# Repair refuses a buffer ahead of a dont_touch load (RSZ-3006), and a spare flop sits on scan enable and
# scan data nets that repair must be able to buffer, so the spare flops are free while a repair command
# runs.
proc spare_free {args} {
  set held {}
  foreach inst [spare_instances flop] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend held $inst
    }
  }
  set code [catch {uplevel 1 $args} result options]
  foreach inst $held {
    $inst setDoNotTouch 1
  }
  return -options $options $result
}
