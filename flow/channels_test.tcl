source flow/lib.tcl

# Bad input for the top-channel target: the top's database with the symbol partition moved 2.016 um
# east (a multiple of the placement grid), so that its west channels are 14.004 um wide. flow/targets.tcl
# must fail it; the Makefile's channels_test target runs both and checks that it does.
set out $::env(OUT)
read_db [stage_file ldpc_decoder $::env(STAGE)]
set symbol {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] eq "symbol_partition"} {
    lappend symbol $inst
  }
}
if {[llength $symbol] != 1} {
  error "channels_test: [llength $symbol] symbol partitions in the database"
}
lassign [[lindex $symbol 0] getLocation] x y
set status [[lindex $symbol 0] getPlacementStatus]
[lindex $symbol 0] setPlacementStatus PLACED
[lindex $symbol 0] setLocation [expr {$x + [dbu 2.016]}] $y
[lindex $symbol 0] setPlacementStatus $status
write_db $out
puts "channels_test: u_symbol moved from [microns $x] to [microns [expr {$x + [dbu 2.016]}]] um, written to $out"
