set database $::env(DATABASE)
set out $::env(OUT)
read_db $database
set block [ord::get_db_block]

# First logic cell by name
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    lappend cells [list [$inst getName] $inst]
  }
}
if {[llength $cells] == 0} {
  error "digest_test: no logic cell in $database"
}
set inst [lindex [lsort -ascii -index 0 $cells] 0 1]
set master [$inst getMaster]
set site_width [[$master getSite] getWidth]

# One site east along its row
# The cell may then overlap a neighbour or a fill cell, which the digest does not check.
lassign [$inst getLocation] x y
set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + $site_width}] $y
$inst setPlacementStatus $status
write_db $out

# Cell and master for the make target to look for
set stream [open [file rootname $out].txt w]
puts $stream "[$inst getName] [$master getName]"
close $stream
puts "digest_test: [$inst getName] ([$master getName]) moved from x $x to [expr {$x + $site_width}] at y $y, written to $out"
