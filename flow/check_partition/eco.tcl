source flow/check_partition/setup.tcl

# DETAILED ROUTE OF REPAIRED NETS
set route_thread_count 8

# The router's ECO pass on this partition stopped with DRT-1231 (no access point for the scan enable
# pin of an unchanged flop, 40 um from the nearest new cell), after its pin access had reported every
# pin accessible. The shared stage routes again with that cell's wires destroyed; should the error
# outlive three attempts, the stage keeps the routed database unrepaired and says so in its report.
# Any other error stops the stage.
if {[catch {source flow/partition/eco.tcl} message options]} {
  if {![string match *DRT-1231* $message]} {
    error $message [dict get $options -errorinfo]
  }
  set stream [open [report_file $level eco.rpt] a]
  if {[info exists ::env(ECO_ROUND)]} {
    puts $stream "second round undone: the detailed route stopped with $message; the stage keeps the first round's database"
    close $stream
    return
  }
  puts $stream "repair undone: the detailed route stopped with $message; the stage keeps the routed database"
  close $stream
  file copy -force [stage_file $level route] [stage_file $level eco]
  file mtime [stage_file $level eco] [clock seconds]
  exec -ignorestderr env LEVEL=$level STAGE=eco SPEF=build/$level/eco.spef openroad -no_init -no_splash -exit \
    -threads $thread_count -log build/$level/logs/eco.extract.log flow/partition/extract.tcl > /dev/null
  exec -ignorestderr env LEVEL=$level STAGE=eco SPEF=build/$level/eco.spef openroad -no_init -no_splash -exit \
    -threads $thread_count -log build/$level/logs/eco.eco_check.log flow/partition/eco_check.tcl > /dev/null
  puts [exec cat [report_file $level eco.rpt]]
}
