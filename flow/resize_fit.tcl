# FROZEN CELLS RESIZED IN PLACE
# Legalization after a repair of the late ECO moves only the cells that the patch and the repair added,
# so a frozen cell keeps its place whatever master repair gives it. A wider master fits only where the
# sites that it then covers lie on its row, inside its fence (outside every fence for a cell in none)
# and clear of every cell that legalization will not move. Where they do not, the cell takes its old
# master back here, since a wider cell locked in place overlaps its neighbour and legalization can't
# mend that (DPL-0033 in check_placement).
#
# Old is a dict of the cells that stood before repair, name -> {master location}; movable is a dict of
# the names among them that legalization may move. Returns {name wider_master old_master reason} for
# each cell given back its old master, in the database's order.

proc fit_box_on_rows {x0 y0 x1} {
  foreach row [[block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y0 && [$box xMin] <= $x0 && [$box xMax] >= $x1} {
      return 1
    }
  }
  return 0
}

proc fit_box_in_fences {inst x0 y0 x1 y1} {
  set group [$inst getGroup]
  if {$group ne "NULL" && [$group getRegion] ne "NULL"} {
    foreach box [[$group getRegion] getBoundaries] {
      if {[$box xMin] <= $x0 && [$box xMax] >= $x1 && [$box yMin] <= $y0 && [$box yMax] >= $y1} {
        return 1
      }
    }
    return 0
  }
  foreach region [[block] getRegions] {
    foreach box [$region getBoundaries] {
      if {$x0 < [$box xMax] && [$box xMin] < $x1 && $y0 < [$box yMax] && [$box yMin] < $y1} {
        return 0
      }
    }
  }
  return 1
}

proc revert_unfit_resizes {old movable} {
  set db [ord::get_db]
  set candidates {}
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $old $name] || [dict exists $movable $name]} {
      continue
    }
    set old_master [$db findMaster [lindex [dict get $old $name] 0]]
    if {$old_master eq "NULL"} {
      error "revert_unfit_resizes: no master [lindex [dict get $old $name] 0] for $name"
    }
    if {[[$inst getMaster] getWidth] > [$old_master getWidth]} {
      lappend candidates [list $inst $old_master]
    }
  }
  if {[llength $candidates] == 0} {
    return {}
  }

  # Cells that stay where they are, by the lower edge of their box; taller ones in a list of their own.
  set row_height [[[lindex [[block] getRows] 0] getSite] getHeight]
  set standing {}
  set tall {}
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $old $name] || [dict exists $movable $name] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box getDY] > $row_height} {
      lappend tall $inst
    } else {
      dict lappend standing [$box yMin] $inst
    }
  }

  set reverted {}
  foreach candidate $candidates {
    lassign $candidate inst old_master
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    set reason ""
    if {![fit_box_on_rows $x0 $y0 $x1]} {
      set reason "off its row"
    } elseif {![fit_box_in_fences $inst $x0 $y0 $x1 $y1]} {
      set reason "across a fence edge"
    } else {
      set others $tall
      if {[dict exists $standing $y0]} {
        lappend others {*}[dict get $standing $y0]
      }
      foreach other $others {
        if {$other eq $inst} {
          continue
        }
        set obox [$other getBBox]
        if {$x0 < [$obox xMax] && [$obox xMin] < $x1 && $y0 < [$obox yMax] && [$obox yMin] < $y1} {
          set reason "over [$other getName]"
          break
        }
      }
    }
    if {$reason ne ""} {
      set wider [[$inst getMaster] getName]
      $inst swapMaster $old_master
      lappend reverted [list [$inst getName] $wider [$old_master getName] $reason]
    }
  }
  return $reverted
}
