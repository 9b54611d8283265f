# FENCED REPAIR CELLS
# A cell that repair adds joins the fence of the cells that it connects, so that legalization keeps a
# hold cell on a fenced port path beside its registers. Placed outside the fence, its wires had to cross
# the fence's full rows, and the symbol partition's ECO route left 181 markers against the port pins at
# the die edge. Old is a dict of the cells that were there before repair; a new neighbour counts for no
# fence until it has joined one.
proc fence_new_cells {old} {
  set joined 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [[block] getInsts] {
      if {[dict exists $old [$inst getName]] || [$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
        continue
      }
      set groups {}
      set outside 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst} {
            continue
          }
          set group [$neighbour getGroup]
          if {$group ne "NULL"} {
            dict set groups [$group getName] $group
          } elseif {[dict exists $old [$neighbour getName]]} {
            set outside 1
          }
        }
      }
      if {!$outside && [dict size $groups] == 1} {
        [lindex [dict values $groups] 0] addInst $inst
        incr joined
        set changed 1
      }
    }
  }
  return $joined
}
