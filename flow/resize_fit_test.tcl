# Test of revert_unfit_resizes (flow/resize_fit.tcl) on a routed database with no fillers: two frozen
# buffers are made one size wider, one against an abutting neighbour and one with free sites beside it.
# check_placement must fail with the first widened, the step must give back only the first, and
# check_placement must then pass.
source flow/lib.tcl
source flow/resize_fit.tcl
read_db $::env(DATABASE)
set db [ord::get_db]
set narrow [$db findMaster BUFx2_ASAP7_75t_R]
set wide [$db findMaster BUFx3_ASAP7_75t_R]
set extra [expr {[$wide getWidth] - [$narrow getWidth]}]

set old {}
set by_row {}
foreach inst [[block] getInsts] {
  dict set old [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  set box [$inst getBBox]
  if {[$box getDY] <= [[[lindex [[block] getRows] 0] getSite] getHeight]} {
    dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}

# The first BUFx2 in name order whose right neighbour abuts it, and the first with room for the wider
# cell before its right neighbour and on its row
set blocked NULL
set free NULL
foreach y [lsort -integer [dict keys $by_row]] {
  set cells [lsort -integer -index 0 [dict get $by_row $y]]
  for {set i 0} {$i < [llength $cells] - 1} {incr i} {
    lassign [lindex $cells $i] x0 x1 inst
    if {[$inst getMaster] ne $narrow || [$inst getGroup] ne "NULL"} {
      continue
    }
    set next [lindex [lindex $cells [expr {$i + 1}]] 0]
    if {$blocked eq "NULL" && $next == $x1} {
      set blocked $inst
    } elseif {$free eq "NULL" && $next >= $x1 + $extra && [fit_box_on_rows $x0 $y [expr {$x1 + $extra}]]} {
      set free $inst
    }
  }
}
if {$blocked eq "NULL" || $free eq "NULL"} {
  error "resize_fit_test: no abutting or no free BUFx2 found"
}
puts "resize_fit_test: [$blocked getName] abuts its neighbour, [$free getName] has room"

$blocked swapMaster $wide
$free swapMaster $wide
if {[catch {check_placement} message]} {
  puts "resize_fit_test: check_placement failed with both widened ($message)"
} else {
  puts "FAIL resize_fit_test: check_placement passed with [$blocked getName] widened against its neighbour"
  exit 1
}

set reverted [revert_unfit_resizes $old {}]
foreach item $reverted {
  puts "resize_fit_test: given back: $item"
}
set names [lmap item $reverted {lindex $item 0}]
if {$names ne [list [$blocked getName]]} {
  puts "FAIL resize_fit_test: gave back {$names}, not [$blocked getName] alone"
  exit 1
}
if {[$blocked getMaster] ne $narrow || [$free getMaster] ne $wide} {
  puts "FAIL resize_fit_test: masters [[$blocked getMaster] getName] and [[$free getMaster] getName] after the step"
  exit 1
}
check_placement
puts "PASS resize_fit_test: [$blocked getName] given back BUFx2, [$free getName] kept BUFx3, check_placement passed"
