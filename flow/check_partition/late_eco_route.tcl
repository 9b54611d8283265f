source flow/lib.tcl
source flow/route_lib.tcl
source flow/check_partition/setup.tcl

# Detailed route of the ECO's changed nets, in a session without timing libraries to keep the
# memory low, on the frozen route's eight threads
set eco_dir $::env(ECO_DIR)
set from $::env(FROM)
set to $::env(TO)
read_platform
read_db $eco_dir/$from.odb
set_thread_count 8

# DRT-1231
# On the fourth build the route stopped in its second pass with DRT-1231 at an unchanged flop's scan-in
# pin. A second route in the same session, with that flop's wires destroyed, got past the pin but began
# from 18,365 markers (13,958 in the first) and stalled near 5,700 after ten passes. So each attempt has
# a session of its own: the cells named in $to.destroy (one a line, written by the attempts before)
# lose the wires of their signal nets first, and an attempt that stops with DRT-1231 adds its cell to
# that file and fails, for the Makefile to start the next.
set destroy_file $eco_dir/reports/$to.destroy
set destroyed 0
if {[file exists $destroy_file]} {
  set stream [open $destroy_file]
  set names [split [string trim [read $stream]] \n]
  close $stream
  foreach name $names {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
      set inst [[block] findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
      error "late_eco_route: cell $name of $destroy_file not in the design"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
  }
}
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $eco_dir/reports/$to.drc.rpt -droute_end_iter 64 -verbose 1} message options]
set output [utl::teeStringEnd]
if {$failed} {
  if {$message eq "DRT-1231" && [regexp {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $output -> pin]} {
    set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set stream [open $destroy_file a]
    puts $stream $name
    close $stream
    error "late_eco_route: DRT-1231 at $pin; its cell goes to $destroy_file for the next attempt"
  }
  return -options $options $message
}
check_antennas -report_file $eco_dir/reports/$to.antenna.rpt
write_db $eco_dir/$to.odb
set stream [open $eco_dir/reports/late_eco.rpt a]
puts $stream "detailed route to $to.odb: [regexp -all -line {^\s*violation type:} [exec cat $eco_dir/reports/$to.drc.rpt]] violations"
puts $stream "nets whose wires were destroyed after DRT-1231: $destroyed"
close $stream
