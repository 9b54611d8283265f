# Writes the frozen top's core area in database units to OUT/logs/core.txt (for eco_top.tcl).
source flow/lib.tcl
read_platform
read_db build/ldpc_decoder/finish.odb
set core [[block] getCoreArea]
set stream [open $::env(OUT)/logs/core.txt w]
puts $stream [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
close $stream
